Release 1.6 runs
================

Release run at commit 62de076
-----------------------------

``make signoff`` ran in a clean checkout of commit 62de076, with the locked files beside it and an empty HOME
(``SIGNOFF_CORES=12``), from 17:24 to 18:12. The routed layout is that of the run at commit 9dde134 below (final DEF
sha256 2cc85ce1b388), and the finishing stage, with the mended spare plan, gave final DEF sha256 9decb10d1a34,
equal to the working build's::

    SIGNOFF PASS dba: 31 passed; not applicable: rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests
    SIGNOFF PASS dba_finish: 31 passed; not applicable: rebuilt, levels, faults
    FOM      28.9%  33%-57%   24.1%  (70, 1120)      43.2%  (1750, 490)    225/459
    own checks of the finished layout failed: finish-density

``make signoff`` ended with exit 2 after 2,874 s, on the density measurement alone: 225 FOM windows over the
macro rows (``tb/pending``, metal-fill); every li1 and met1 to met5 window is in range. The density measurement is
one of the project's own checks, so release 1.6 is not signed off. The spare check passed every
rule (63 clusters of 27 grid, 32 face and 4 cover, every cluster within 40 um of its plan, worst distance from a
logic cell 296 um) and its tests (8 passed), and the finished layout's clock measurement, clock pairs, gating
checks, chains, scan shift, four-state check, floorplan check (48.24%) and fill-rule check passed. Beside it on the
same build, ``signoff run signoff/dba.toml --release -j 4`` and ``signoff run signoff/dba_finish.toml --release -j
4`` each gave SIGNOFF PASS (31 passed), ``make handoff`` 14 passed
(abstract equal to release 1.2's outline and pins), ``make handoff-tests`` 20 and 7 passed, ``make chip-sta`` 6
passed (worst hold +0.038 ns at ff in shift and capture, +0.072 ns in func; worst setup +8.937 ns in func at ss) and
``make chip-sta-tests`` 16 passed.

.. list-table:: Figures of the release run at commit 62de076
   :header-rows: 1

   * - figure
     - routed (``dba``)
     - finished (``dba_finish``)
   * - workload power at tt
     - 50.092 mW (goal 52.6 mW)
     - 50.490 mW (goal 53.0 mW)
   * - setup at ss, func, shift, capture
     - +0.733, +22.316, +16.930 ns
     - +0.733, +22.320, +16.962 ns (the sign-off extraction does not see the fill)
   * - hold at ff, every mode
     - +0.112 ns
     - +0.112 ns
   * - placed cells and cell area
     - 33,941 and 375,292 um2
     - 34,697 and 380,731 um2 (63 spare clusters)
   * - utilization (floorplan check)
     - 48.12%
     - 48.24%
   * - clk_core insertion at ss, macro pins, skew with them (own clock measurement)
     - 2.855 to 3.278 ns, 2.855 to 3.177 ns, 0.423 ns
     - with the fill seen: 2.946 to 3.382 ns, 2.946 to 3.252 ns, 0.436 ns
   * - IR drop, clock-pin slew at tt
     - 0.13% (2.38 mV), 111 ps
     - 0.13% (2.39 mV), 131 ps
   * - fill's effect at ss on the stage's extraction (``doc/fill_timing.rst``)
     -
     - setup -0.088 ns func, -0.706 ns capture; net capacitance +17.7%

Against release 1.5, whose macro pins read 2.947 to 3.104 ns at ss with a domain skew of 0.298 ns with them, the
macro pins now read 2.855 to 3.177 ns (0.423 ns). The worst SRAM read setup at ss is +4.785 ns against +4.812 ns,
and the worst macro input hold at ff +0.144 ns against +0.158 ns (``make -f tools/flow.mk sram-paths`` on each
release's sign-off SPEFs).

The clock measurement with the fill seen ran as ``make -f tools/finish.mk layout-clocks`` on the release build's
``finish.odb`` with ``CHECKED_CLOCK_SPEF_SLOW`` and ``CHECKED_CLOCK_SPEF_FAST`` set to the SPEFs of its ``make
finish-fill-timing`` (filled_slow.spef, filled_fast.spef): all 246 figures within their limits. The clock-pair
tables ``doc/clock_pairs.rst`` and ``doc/clock_pairs_finish.rst``, the spare map ``doc/spare_map.rst`` and the
fill-timing table ``doc/fill_timing.rst`` come from this run.

Release run at commit 9dde134
-----------------------------

``make signoff`` ran in a clean checkout of commit 9dde134, with the locked files beside it and an empty HOME
(``SIGNOFF_CORES=12`` in the environment), from 16:13 to 17:10. It built the layout from the RTL (final DEF
sha256 2cc85ce1b388, equal to that of the working build at commit 570c99e, whose sign-off runs wrote the record
``runs/signoff.csv``), signed it off, ran the own checks, built the finishing stage on it (final DEF sha256
ac3911470fec, equal to the working build's) and signed that off::

    SIGNOFF PASS dba: 31 passed; not applicable: rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests
    SIGNOFF PASS dba_finish: 31 passed; not applicable: rebuilt, levels, faults
    FAIL  every cluster within 40 um of its planned place: spare_g14 56 um from its planned place
    FAIL: 226 windows outside their layer's range
    own checks of the finished layout failed: finish-density finish-spares finish-spares-tests

``make signoff`` ended with exit 2 after 3,459 s. Both configurations passed every check of the sign-off
command, the lock, the frozen checks against release 1.2's outline, pins and macros and against the routed
layout, the power goals and the record among them. The own checks of the routed layout all passed. On the
finished layout the density measurement failed on the 226 FOM windows over the macro rows (``tb/pending``,
metal-fill), as on releases 1.4 and 1.5, and the spare check failed one rule: the legalization of the finishing
stage moved the tie cell of grid cluster ``spare_g14`` 92.9 um, since no place was free nearer
(``DPL-9537``, 31 cells moved over 12 rows), so the cluster's cells lie 56 um from its planned place against the
check's 40 um. The spare check's tests failed with it, on their first case, the layout as built; their seven
bad inputs failed as they must. Every other cluster is complete and in place, and the coverage rule holds (293
um). The clock measurement, clock pairs, gating checks of the 20 gates, chains, scan shift, four-state check and
floorplan check (48.24% utilization) of the finished layout passed, and the fill-rule check passed.

Beside it, on the same build, ``signoff run signoff/dba.toml --release -j 4`` gave SIGNOFF PASS (31 passed), and
``signoff run signoff/dba_finish.toml --release -j 4`` gave SIGNOFF PASS (31 passed). ``make handoff`` passed (14 passed, abstract equal to release 1.2's outline and
pins), and ``make handoff-tests`` passed (20 and 7 passed). ``make chip-sta`` failed: four of its six sessions
passed, and the hold of the four copies' map_data outputs into the chip's receiving flops failed at ff in shift
and capture, by up to 0.018 ns, on 10 bits of each copy::

    capture ff: u_dba0/map_data[40] hold slack -0.018 ns
    chip_sta: 4 passed, 2 failed

``make chip-sta-tests`` gave 15 passed and 1 failed, the capture SDC as it stands, on the same hold; each of its
edited constraints failed as it must. The copies launch map_data at 1.420 ns after test_clk at ff (the hand-off model's minimum clock to output),
while the top's delay chain, which ``scripts/chip_sta.py`` sizes for the mean insertion of the copies' registers at
ss, clocks the chip's map flops at 1.624 ns. The block meets its own port budget there (hold +0.112 ns in the
sign-off run), and the miss is that of the modelled chip clock tree, which the release 1.5 views met.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - routed (``dba``)
     - finished (``dba_finish``)
   * - workload power at tt
     - 50.092 mW (goal 52.6 mW)
     - 50.481 mW (goal 53.0 mW)
   * - setup at ss, func, shift, capture
     - +0.733, +22.316, +16.930 ns
     - +0.733, +22.320, +16.962 ns (the sign-off extraction does not see the fill)
   * - hold at ff, every mode
     - +0.112 ns
     - +0.112 ns
   * - placed cells and cell area
     - 33,941 and 375,292 um2
     - 34,673 and 380,559 um2 (61 spare clusters)
   * - wire length
     - 2,056,910 um
     - 2,063,150 um
   * - utilization (floorplan check)
     - 48.12%
     - 48.24%
   * - clk_core insertion at ss, macro pins, skew with them (own clock measurement)
     - 2.855 to 3.278 ns, 2.855 to 3.177 ns, 0.423 ns
     - with the fill seen: 2.946 to 3.383 ns, 2.946 to 3.252 ns, 0.437 ns
   * - IR drop, clock-pin slew at tt
     - 0.13% (2.38 mV), 111 ps
     - 0.13% (2.39 mV), 132 ps
   * - fill's effect at ss on the stage's extraction (``doc/fill_timing.rst``)
     -
     - setup -0.089 ns func, -0.707 ns capture; net capacitance +17.7%

The clock measurement with the fill seen ran in the working build, whose finished DEF equals the release's, as
``make -f tools/finish.mk layout-clocks`` with ``CHECKED_CLOCK_SPEF_SLOW`` and ``CHECKED_CLOCK_SPEF_FAST`` set to
the SPEFs of ``make finish-fill-timing`` (filled_slow.spef, filled_fast.spef): all 246 figures within their
limits. The release's clock-pair tables are ``doc/clock_pairs.rst`` and ``doc/clock_pairs_finish.rst``, and its
spare map ``doc/spare_map.rst``.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 570c99e in 529 s, at c70544d in 590 s,
and at 82eee5b, after the fixes, in 406 s.

Fixes after the release run
---------------------------

Two of the misses above were mended after the release run, and each fix was checked on the release's own
layout or views, not yet in a release run.

The four-copy top's delay chains were sized with the small cells rounded to the nearest count, which put the
chip's flops up to half a cell after the copies' mean insertion. A chip flop clocked later than the copies'
registers loses hold against their earliest outputs at ff, so ``scripts/chip_sta.py`` now stops each chain short
of the need (commit 3b61c49). On a copy of the release run's hand-off views, ``scripts/chip_sta.py`` with the chip
SDCs passed all six sessions (test chain 6 cells in place of 7, divider 2 in place of 3, AHB 3 in place of 4;
worst hold +0.038 ns at ff in shift and capture and +0.072 ns in func, worst setup +8.941 ns in func at ss), and
``tests/chip/run.py`` passed 16 of 16 cases.

The spare plan placed each grid cluster at its grid point whatever the room there. With the placement at density
0.62 the rows round ``spare_g14`` had too few free sites, and legalization moved its tie cell 92.9 um. The plan now
moves a grid or cover cluster to the nearest point, on a 10 um grid out to 100 um, whose 40 um square holds twice
the cluster's area of open sites outside the keep-out under the start's met1 (commit 62de076). On the same routed
layout in the working build, ``make -f tools/finish.mk finish-layout`` then placed 63 clusters (27 grid, 32 face,
4 cover; 756 cells, 5,439 um2) with no legalization warning, the spare check passed every rule (every cluster
within 40 um of its plan, worst distance from a logic cell 296 um), and the floorplan check read 48.24%. The
release run at commit 62de076 above confirmed both.
