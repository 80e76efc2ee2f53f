Release 1.6 runs
================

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

Beside it, on the same build (``after.sh`` of the release checkout), ``signoff run signoff/dba.toml --release -j 4``
gave SIGNOFF PASS (31 passed). ``make handoff`` passed (14 passed, abstract equal to release 1.2's outline and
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

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 570c99e in 529 s, and at c70544d in 590 s.
