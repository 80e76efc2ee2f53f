First full sign-off
===================

The whole sign-off ran on the routed layout of commit 5c92fd6 (clock trees with inverters, chains ending on
reset flops), in both modes at ss, tt and ff, with the workload's activity for power and 4 mW in each SRAM for
IR drop, and recorded its figures in ``runs/signoff.csv``. It passed every check that applies. The layout was
the flow's own output, copied aside so that the run read one consistent set of files (run folder
``build/signoff/snap3``).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  crossings    7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   19 of 19 items passed, 241 s
    PASS  corners      12 of 12 items passed, 242 s
    PASS  slack        42 of 42 items passed, 242 s
    PASS  placement    4 of 4 items passed, 277 s
    PASS  grid         7 of 7 items passed, 299 s
    PASS  routing      6 of 6 items passed, 330 s
    PASS  exceptions   3 of 3 items passed, 348 s
    PASS  constrained  19 of 19 items passed, 348 s
    PASS  clocks       19 of 19 items passed, 350 s
    PASS  sdc          22 of 22 items passed, 352 s
    PASS  gatesim      22 of 22 items passed, 400 s
    PASS  coverage     3 of 3 items passed, 404 s
    PASS  macros       11 of 11 items passed, 410 s
    PASS  power        4 of 4 items passed, 413 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 604 s
    PASS  lvs          11 of 11 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1402 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dba: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The notes that qualify these verdicts are few. Paths through the SRAM pins, the power (88.0 mW) and the IR drop
(4.3 mV, 0.24% of the supply) rest on the SRAMs' typical views and are estimates. The density rules were not
run, and the SRAMs are black boxes in DRC and LVS. Equivalence compares with scan_en at 0, and the scan paths
are covered by the project's shift simulation instead. In the RTL comparison 10 of 17,547 compare points (the
burst overhead product of the sequencer) rest on 20,000 random cycles. Eight mutants survived, each studied in
the verification document, section Mutant survivors.

.. list-table:: Before and after the clock tree with inverters
   :header-rows: 1

   * - figure
     - run snap2 (buffers only)
     - run snap3 (inverters)
   * - verdict
     - FAIL (record only)
     - PASS
   * - setup slack at ss
     - +0.940 ns
     - +1.012 ns
   * - hold slack at ff
     - +0.123 ns
     - +0.133 ns
   * - clk_core mean arrival at ss
     - 3.87 ns
     - 3.23 ns
   * - placed cells
     - 34,083
     - 34,337
   * - power
     - 89.5 mW
     - 88.0 mW

Run snap2 failed only ``record``, because ``runs/signoff.csv`` did not exist yet. Its clock tree missed the
project's insertion target for clk_core, which the sign-off command does not judge. The design is one flat
level, so flat timing across a hierarchy does not apply.

``make signoff`` then ran from a clean checkout of commit 9c00ae2. It rebuilt the layout to the same DEF, passed
the project's own checks and gave the same verdict with ``record`` compared as well::

    own checks passed: clocks clock-pairs scan-shift xcheck check
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
