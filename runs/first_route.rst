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
     - 33,657
     - 358,142
     - +1.143 ns, 0
     - -0.203, +0.268 ns
     - -0.065, +0.041 ns
     -
     - 21 s
   * - clock tree and repair
     - 34,343
     - 368,473
     - +0.965 ns, 0
     - +0.473, +0.407 ns
     - +0.151, +0.142 ns
     -
     - 21 s
   * - global route and repair
     - 34,627
     - 369,752
     - +0.671 ns, 0
     - +0.472, +0.472 ns
     - +0.153, +0.153 ns
     - 0
     - 14 s
   * - detailed route, fill, final
     - 34,677
     - 369,901
     - +0.936 ns, 0
     - +0.488, +0.488 ns
     - +0.152, +0.152 ns
     - 0, 0
     - 20 s

All stages have 32,367 taps. Placement is timed with ideal clocks, the tree on placement wires, the global
route on its routes and the last stage on extracted wires, one mode and one corner a session. Areas count the
cells without taps and filler, as sign-off does; utilization, with taps and macros, rises from 50.3% to 50.6%.

::

    final_slow.txt        setup_wns_ns 0.936   hold_worst_ns 0.488   slew_violations 0
    final_fast.txt        setup_wns_ns 5.332   hold_worst_ns 0.152
    final_shift_fast.txt  setup_wns_ns 22.806  hold_worst_ns 0.152
    final_typ.txt         clock_pin_slew_ps 115.0

Sign-off was run on this layout for the layout and timing checks:

::

    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    figures: ... setup_slack_ns=0.88602 hold_slack_ns=0.14457

.. list-table:: Flow against sign-off, final layout
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup slack at ss
     - +0.936 ns
     - +0.886 ns
   * - hold slack at ff, func and shift
     - +0.152 ns
     - +0.145 ns
   * - clk_core mean arrival at ss
     - 3.65 ns
     - 3.92 ns
   * - clock-pin slew at typical
     - 115 ps
     - 103 ps

The run before this one failed ``electrical`` on the port buffer of ``map_ready``, which the run record Scan,
clock root and ports describes. It also had clk_core at 3.75 ns at sign-off, against 3.92 ns here: the tree
moves by some 0.2 ns between placements that differ only in a few port buffers.

The decks then passed on the GDS, in 21 minutes for both:

::

    PASS  lvs          11 of 11 items passed, 652 s
    PASS  drc          3 of 3 items passed, 1282 s
            note: density was not checked

Failed: clk_core misses its insertion target of 3.5 ns (run record Clock tree). Not run on this layout:
``power`` and ``ir``, the equivalence and RTL checks on the final netlist, and the shift simulation of the
chains. The density rules were not checked, and no metal fill was added. The sign-off antenna check did not see the SRAM inputs, since the
configuration names the kit's LEF and not the copy with antenna areas that the layout was made with.
