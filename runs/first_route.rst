First route to GDS
==================

The flow now runs from the netlist to the GDS in one make call (``final``), with the chains stitched, the clock
tree built for both modes and the routing clean. This is the run that the sign-off configuration reads:
``build/flow/def/6_final.def``, ``build/flow/gds/dba.gds`` and ``build/flow/final/dba.v``.

.. list-table:: Stages, 8 threads
   :header-rows: 1

   * - stage
     - placed cells
     - area (um2)
     - setup WNS, TNS at ss
     - hold at ss, func and shift
     - hold at ff, func and shift
     - overflow, DRC
     - time
   * - placement
     - 33,053
     - 356,698
     - +0.829 ns, 0
     - -0.246, +0.280 ns
     - -0.080, +0.045 ns
     -
     - 19 s
   * - clock tree and repair
     - 33,734
     - 368,016
     - +0.910 ns, 0
     - +0.452, +0.363 ns
     - +0.150, +0.147 ns
     -
     - 24 s
   * - global route and repair
     - 34,023
     - 371,687
     - +0.940 ns, 0
     - +0.481, +0.496 ns
     - +0.151, +0.105 ns
     - 0
     - 19 s
   * - detailed route, fill, final
     - 34,083
     - 371,863
     - +0.850 ns, 0
     - +0.440, +0.440 ns
     - +0.123, +0.123 ns
     - 0, 0
     - 25 s

All stages have 32,367 taps. Placement is timed with ideal clocks, the tree on placement wires, the global route
on its routes and the last stage on extracted wires, one mode and one corner a session. Areas count the cells
without taps and filler, as sign-off does. Utilization, with taps and macros, rises from 50.3% to 50.6%. The
last row's time covers the detailed route (5 s), filler cells (1 s), the final database (6 s) and the GDS merge
(13 s).

::

    final_slow.txt        setup_wns_ns 0.850   hold_worst_ns 0.440   slew_violations 0
    final_fast.txt        setup_wns_ns 5.290   hold_worst_ns 0.123
    final_shift_fast.txt  setup_wns_ns 22.757  hold_worst_ns 0.123
    final_typ.txt         clock_pin_slew_ps 112.8

Sign-off was run on this layout for the layout and timing checks:

::

    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    figures: ... setup_slack_ns=0.94046 hold_slack_ns=0.12275

.. list-table:: Flow against sign-off, final layout
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup slack at ss
     - +0.850 ns
     - +0.940 ns
   * - hold slack at ff, func and shift
     - +0.123 ns
     - +0.123 ns
   * - clk_core arrival at ss
     - 3.43 to 3.73 ns
     - 3.87 ns (mean)
   * - clock-pin slew at typical
     - 113 ps
     - 101 ps

The decks and the logic checks passed on the same layout, the decks in 24 minutes:

::

    PASS  lvs          11 of 11 items passed, 751 s
    PASS  drc          3 of 3 items passed, 1438 s
            note: density was not checked
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  crossings    7 of 7 items passed, 52 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  exceptions   3 of 3 items passed, 220 s
    PASS  sdc          22 of 22 items passed, 220 s

This run followed a change of the functional SDC that times each scan output on the clock of its chain. The
netlist from synthesis was the same, but placement and everything after it moved. A later run of the whole flow
from the same sources gave a byte-identical final DEF.

An earlier run failed ``electrical`` on the port buffer of ``map_ready``, which the run record Scan, clock root
and ports describes. clk_core arrived at 3.75, 3.92 and 3.87 ns at sign-off in the last three runs, so the tree
moves by some 0.2 ns between placements that differ only a little.

clk_core misses its insertion target of 3.5 ns (run record Clock tree). ``power``, ``ir``, the RTL check of the
final netlist and the shift simulation of the chains were not run. The density rules were not checked, and no
metal fill was added.
