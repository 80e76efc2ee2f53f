Release 1.5 runs
================

Release run at commit 6ed29a9
-----------------------------

``make signoff`` ran in a clean checkout of commit 6ed29a9, with the locked files beside it and an empty HOME
(``SIGNOFF_CORES=12`` in the environment), from 08:19 to 11:15. It rebuilt the release 1.2 layout (final DEF
sha256 7297ad19575d), the release 1.3 layout (aaeba47cbe8d) and the finished release 1.4 layout (c83fcbadb765),
each equal to its release (``sha256sum -c flow/release_defs.sha256`` gave OK for all three), and built the
metal-only stage of release 1.5 on them (final DEF sha256 d1f8146a93fc, equal to trial 2 of the run record
Metal-only change)::

    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests
    SIGNOFF PASS dba_eco: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the change passed: eco-except-check eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift eco-xcheck eco-check-final eco-gating-compare eco-gate-activity
    SIGNOFF PASS dba_finish: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the finished layout failed: finish-density
    PASS  frozen       11 of 11 items passed, 541 s
    PASS  lvs          11 of 11 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 2101 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail cells_removed: 65747 (at most 0) [open: tool: the frozen check of the release 1.5 ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN dba_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    own checks of the change's layout failed: metal-density

``make signoff`` ended with exit 2 after 10,596 s. The density measurements of releases 1.4 and 1.5 fail on the
same 227 FOM windows over the macro rows (``tb/pending``, metal-fill), and the sign-off of release 1.5 is open on
the command's fault. Every other own check passed: on release 1.5 the clock measurement in three modes, the
clock-pair table, the gating checks, twelve chains equal to release 1.4's, scan shift, the four-state check, the
floorplan check (48.23% utilization), the gating comparison, gate activity, the fill-rule check, the spare check
with the four used spares and its tests (10 passed), the mask comparison and its tests on the release GDS (4
passed: a met4 shape moved, a li1 shape widened and a li1 label renamed all failed it), and the stage's script
tests (9 passed).

The release 1.5 layout's sign-off figures equal those of release 1.4 but for the power (75.415 mW against
75.414 mW) and the wire length (2,129,195 um): setup +1.040, +22.325 and +19.814 ns at ss, hold +0.116, +0.124
and +0.124 ns at ff, clock-pin slew 134 ps at tt, IR drop 0.21%, utilization 48.23%, 35,131 placed cells, no DRC
marker, 18,805 synthesized cells for the release 1.5 sources. The frozen check found no change of ports, pins, pin
order, outline, placement, clock tree, base layers, via3, met4, via4 or met5, and gave 0 cells added, resized
and moved, 11 nets rerouted, and 65,747 cells removed, the ef decaps that its placement item finds in place
(``tb/pending``, a fault of the command). The stage's wiring comparison found all 307,131 components, every
untouched net and the met4 and met5 fill equal to release 1.4's, and the changed nets' wiring on via3 and above
unchanged. The changed nets reach at most 0.285 ns of slew at ss (``_02510_``, inv_2), against 0.40 ns.

The mask comparison with release 1.4's GDS (``make -f tools/metal.mk metal-masks``)::

    changed masks:
      mcon                 0.289000 um2  may change  67/44
      met1                 9.660200 um2  may change  36/28 68/20
      met2                32.750000 um2  may change  41/28 69/20
      met3                 5.878800 um2  may change  34/28 70/20
      via                  0.360000 um2  may change  68/44
      via2                 0.520000 um2  may change  69/44

    PASS: no mask differs but mcon, met1, via, met2, via2, met3

``make metal-fill-timing`` gave the fill's effect on the stage's extraction, the same as release 1.4's: -0.253 ns
of setup at ss in func (+0.984 to +0.731 ns) and -0.506 ns in capture, +19.6% of net capacitance at ss
(``doc/fill_timing_metal.rst``).

Beside the run, from 10:18: ``make handoff`` 14 passed, 0 failed, with the abstract equal to release 1.2's;
``make handoff-tests`` 20 and 7 passed, 0 failed; ``make chip-sta`` 6 passed, 0 failed; ``make chip-sta-tests``
16 passed, 0 failed; ``make -f tools/metal.mk metal-image`` drew ``doc/images/dba_metal_change.png``. ``signoff run signoff/dba_metal.toml --release -j 6``
(46 minutes) gave SIGNOFF FAIL dba_metal, 30 passed, failed goals: a release takes no open item, and the
command's count of removed cells stays open.
The clock-pair tables and the spare map are from this run. CI passed at commit 1afd972 in 890 s before the run, and at commit 1d96f48, which records the run, in 851 s.
