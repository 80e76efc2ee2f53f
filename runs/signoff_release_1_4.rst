Release 1.4 runs
================

Release run at commit 84f3163
-----------------------------

``make signoff`` ran in a clean checkout of commit 84f3163, with the locked files beside it and an empty HOME
(``SIGNOFF_CORES=12`` in the environment), from 00:25 to 02:27. This commit carries the clipped met1 and met2
fill of trial 20 (run record Finishing stage) and the floors case of the third mutant run (verification
document, section Release 1.3). It rebuilt the release 1.2 layout (final DEF sha256 7297ad19575d) and the release
1.3 layout (aaeba47cbe8d), both equal to their releases, and the finishing stage on them (c83fcbadb765, equal to
trial 20), and gave SIGNOFF PASS on all three::

    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests
    SIGNOFF PASS dba_eco: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the change passed: eco-except-check eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift eco-xcheck eco-check-final eco-gating-compare eco-gate-activity
    PASS  frozen       8 of 8 items passed, 551 s
    PASS  lvs          11 of 11 items passed, 1414 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba_finish: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the finished layout failed: finish-density

``make signoff`` ended with exit 2 after 7,288 s, because the density measurement fails on the FOM windows over
the macro rows (``tb/pending``, metal-fill). Every other own check of the finished layout passed, the fill-rule
check with 305,963 met1 and 730,035 met2 shapes among them. The density measurement::

    layer    whole      rule  lowest  at (um)       highest  at (um)         outside
    FOM      28.9%  33%-57%   24.1%  (70, 1120)      43.2%  (1750, 490)    227/459
    li1      40.2%  35%-60%   38.1%  (1750, 70)      55.0%  (560, 630)       0/459
    met1     40.3%  35%-60%   36.5%  (1400, 1120)    53.8%  (1540, 490)      0/459
    met2     40.0%  35%-60%   35.4%  (840, 70)       53.1%  (1680, 560)      0/459
    met3     39.0%  35%-60%   36.5%  (910, 420)      40.4%  (770, 1120)      0/459
    met4     39.0%  35%-60%   38.7%  (140, 1050)     39.2%  (840, 560)       0/459
    met5     48.2%  45%-76%   47.4%  (560, 0)        49.5%  (70, 840)        0/459

The sign-off figures of the finished layout equal those of the run at 658bb8f below, since the sign-off
extraction does not see the fill: power 75.414 mW, setup +1.040, +22.325 and +19.814 ns at ss, hold +0.116,
+0.124 and +0.124 ns at ff, clock-pin slew 134 ps at tt, utilization 48.23%, 744 cells added, 111 nets
rerouted, no DRC marker. ``make finish-fill-timing`` (part of ``make signoff``) gave the fill's effect on the
stage's extraction: -0.253 ns of setup at ss in func and -0.506 ns in capture, +19.6% of net capacitance at ss
(``doc/fill_timing.rst``).

Beside the run: ``make handoff`` 14 passed, 0 failed, abstract equal to release 1.2's; ``make handoff-tests``
20 and 7 passed, 0 failed; ``make chip-sta`` 6 passed, 0 failed; ``make chip-sta-tests`` 16 passed, 0 failed;
``make -f tools/finish.mk finish-reports`` wrote the stage's timing; ``signoff run signoff/dba_finish.toml
--release -j 6`` gave SIGNOFF PASS dba_finish, 31 passed. The clock-pair tables, ``doc/fill_timing.rst`` and the
pictures ``doc/images/dba_routed.png`` and ``doc/images/dba_spares.png`` (``make -f tools/finish.mk
finish-image``, scaled to 1,400 pixels) are from this run. CI passed at commit d7b7220 in 832 s beside the run.

A first start of this run at commit bcf09fd, with the fill but without the floors case, was stopped by hand
during the sign-off of release 1.2 once the case had been written, and restarted at 84f3163.

Release run at commit 658bb8f
-----------------------------

This run's finished layout had the fill of trial 10, with 84 met1 and 201 met2 windows short.

``make signoff`` ran in a clean checkout of commit 658bb8f, with the locked files beside it as CI has them and
an empty HOME (``SIGNOFF_CORES=12`` in the environment), from 20:59 to 22:40. It rebuilt the release 1.2 layout
from the RTL to GDS (final DEF sha256 7297ad19575d), the release 1.3 layout on it (aaeba47cbe8d), both equal to
their releases, and the finishing stage on that (1bdbc6280e3e, equal to the scratch build of trial 19), and gave
SIGNOFF PASS on all three::

    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests
    SIGNOFF PASS dba_eco: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the change passed: eco-except-check eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift eco-xcheck eco-check-final eco-gating-compare eco-gate-activity
    PASS  frozen       8 of 8 items passed
    PASS  lvs          11 of 11 items passed, 1268 s
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba_finish: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the finished layout failed: finish-density

``make signoff`` therefore ended with exit 2: the density measurement fails on the windows over the macro rows,
as listed (``tb/pending``, metal-fill), and every other own check of the finished layout passed: clock
measurement, clock pairs, gating checks, twelve chains, scan shift, four-state check, floorplan check, gating
comparison, gate activity, fill rules, spares and the spare check's tests (8 passed). ``make finish-fill-timing``
then wrote ``doc/fill_timing.rst``.

The finished layout's figures (sign-off extraction, which does not see the fill): power 75.414 mW; setup
+1.040, +22.325 and +19.814 ns at ss in func, shift and capture; hold +0.302, +0.411 and +0.411 ns at ss and
+0.116, +0.124 and +0.124 ns at ff; clock-pin slew at tt 134 ps, at ss 0.223 ns at ``spare_g18_flop1``; IR drop
0.21% (3.87 mV); 35,131 placed cells and 380,288 um2 of cells, utilization 48.23%; 744 cells added, none
removed, resized or moved, 111 nets rerouted; no DRC marker; frame latency 1,870 cycles. The own clock
measurement on the run's SPEFs: clk_core insertion 2.947 to 3.245 ns at ss, skew 0.259 ns at ss and 0.121 ns at
ff, clk_map 3.091 to 3.194 ns, clk_us 2.999 to 3.152 ns, crossing skew 0.119 ns at worst, skew across all sinks
0.259 ns in shift and capture. The spare check: 62 clusters, 744 cells, worst distance 292 um at
``rebuffer16658`` (54, 1769). The density measurement: 227 windows under 33% FOM (lowest 24.1%), 84 under 35%
met1 (29.7%), 201 under 35% met2 (25.3%), every li1, met3, met4 and met5 window in range.

Beside the run, once the finished layout's sign-off had started:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make handoff``
     - hand-off check 14 passed, 0 failed; abstract equal to release 1.2's (size and 221 pins with their shapes,
       directions, uses and antenna data)
   * - ``make handoff-tests``
     - 20 passed, 0 failed; abstract comparison tests 7 passed, 0 failed
   * - ``make chip-sta``
     - 6 passed, 0 failed: func, shift and capture at ss and ff over four copies; capture at ff worst hold
       +0.104 ns on the map outputs
   * - ``make chip-sta-tests``
     - 16 passed, 0 failed
   * - ``make -f tools/finish.mk finish-reports``
     - the stage's timing in func, shift and capture at ss, tt and ff in ``build/finish/reports``
   * - ``signoff run signoff/dba_finish.toml --release -j 6``
     - SIGNOFF PASS dba_finish: 31 passed; not applicable: rebuilt, levels, faults

The clock-pair tables ``doc/clock_pairs.rst``, ``doc/clock_pairs_eco.rst`` and ``doc/clock_pairs_finish.rst``,
the spare map ``doc/spare_map.rst`` and ``doc/fill_timing.rst`` are those of this run, and the pictures
``doc/images/dba_routed.png`` and ``doc/images/dba_spares.png`` were drawn from its finished layout by ``make -f
tools/finish.mk finish-image`` after it. CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit
f78cab0 in 699 s and at commit 658bb8f in 662 s, each beside a release run.

Release run at commit f78cab0
-----------------------------

``make signoff`` in a clean checkout of commit f78cab0, with the locked files beside it and an empty HOME,
rebuilt the release 1.2 and 1.3 layouts (final DEF sha256 7297ad19575d and aaeba47cbe8d) and the finishing stage
(7588d97b4caf), and gave SIGNOFF PASS on all three configurations::

    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dba_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dba_finish: 31 passed; not applicable: rebuilt, levels, faults

The own checks of releases 1.2 and 1.3 passed. Those of the finished layout failed the clock measurement and the
density measurement::

    func     slow    clk_core insertion, 5139 flops, 16 macro pins    1.919 to 3.245 (late 3.407)   3.500  PASS
    func     slow    clk_core skew, 5139 flops                        1.326                         0.600  FAIL
    own checks of the finished layout failed: eco-clocks finish-density

The early sink was ``spare_g14_flop1``, which the stage had clocked from the net of the two lane gates (run record
Finishing stage, trial 19). The hand-off check (14 passed, abstract equal to release 1.2's), its tests, the
four-copy timing and its tests and the stage's timing reports passed beside the run. The run was stopped in the
fill-timing step, and the stage and the spare check were corrected at commits b5ed282 and 658bb8f.

A first start of the release run at 658bb8f gave make's ``SIGNOFF_CORES`` on its command line. A setting on the
command line enters the digests of the layout stages, so the hand-off step started beside the finished layout's
sign-off, which has no such setting, rebuilt every layout while the sign-off read them (the rebuilt DEFs were
not compared). That run was stopped and started again with the setting in the environment.

First release run (commits fd00c4c and 5372642)
-----------------------------------------------

``make signoff`` ran in a clean checkout of commit fd00c4c, with the locked files beside the checkout as CI has
them and an empty HOME. It rebuilt the release 1.2 layout from the RTL to GDS (final DEF sha256 7297ad19575d)
and the release 1.3 layout on it (aaeba47cbe8d), both equal to their releases, gave SIGNOFF PASS on both and
passed the own checks of both on the runs' SPEFs::

    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests
    SIGNOFF PASS dba_eco: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the change passed: eco-except-check eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift eco-xcheck eco-check-final eco-gating-compare eco-gate-activity

It then built the finishing stage, whose sign-off run did not end (the drc check, below), and the hand-off check
on it failed the comparison of the abstract on two pins (run record Finishing stage, trials 11 to 13). The run was
stopped there. The same checkout was then brought forward to commit 0bb61a0 and later to 5372642 (``git pull
--ff-only``). The commits after fd00c4c change only the finishing stage, its checks and make include, the power
breakdown and documents, so the release 1.2 and 1.3 layouts and their runs stand. ``make finish-layout`` rebuilt
the finishing stage (final DEF sha256 4f66a0f350f3, equal at both commits; the later one writes the netlist
without the ef decaps), and on it ran:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/dba_finish.toml --only`` every check but drc and record, ``-j 8`` (at 0bb61a0)
     - 28 passed; goals failed on nets_rerouted (181, at most 150); drc and record not run
   * - ``make -f tools/finish.mk finish-own-checks`` on that run's SPEFs (at 5372642)
     - all passed but the density measurement, which fails on the windows over the macro rows: clocks
       (clk_core insertion 2.943 to 3.244 ns at ss, skew 0.257 ns), clock pairs, gating checks, twelve chains
       (the longest 565 flops), scan shift, four-state check, floorplan check (routed utilization 48.23%),
       gating comparison, gate activity, the kit's decks (no marker), fill rules, spares (63 clusters, worst
       distance 294 um) and the spare check's tests (7 passed)
   * - ``make finish-fill-timing``
     - passed: the table ``doc/fill_timing.rst``
   * - ``make -f tools/finish.mk finish-reports``
     - the stage's timing in func, shift and capture at ss, tt and ff in ``build/finish/reports``
   * - ``make handoff``
     - hand-off check 14 passed, 0 failed; abstract equal to release 1.2's (size and 221 pins with their shapes,
       directions, uses and antenna data)
   * - ``make handoff-tests``
     - 20 passed, 0 failed; abstract comparison tests 7 passed, 0 failed
   * - ``make chip-sta``
     - 6 passed, 0 failed: func, shift and capture at ss and ff over four copies (1,596, 1,688 and 1,696 port
       paths); capture at ff worst hold +0.104 ns on the map outputs
   * - ``make chip-sta-tests``
     - 16 passed, 0 failed

The sign-off run of the finished layout::

    PASS  lock, design, size, structure, equiv, bench, crossings, antenna, grid, parasitics, electrical, slack,
          power, corners, placement, macros, gatesim, coverage, exceptions, clocks, constrained, sdc, frozen, ir,
          mutants, routing, rtl, lvs
    FAIL  goals        8 of 9 items passed
            fail nets_rerouted: 181 (at most 150)
    SIGNOFF FAIL dba_finish (not signed off): 28 passed; failed: goals; not applicable: rebuilt, levels, faults; not run: drc, record

Its figures: power 75.423 mW, setup +1.040 ns (func, ss), +22.325 and +19.813 ns (shift, capture), hold +0.116 ns
(func, ff, the removal at hresetn), +0.124 ns (shift and capture), clock-pin slew at tt 134.3 ps, IR drop 0.21%
(3.87 mV), 35,143 placed cells, 756 cells added, none removed, resized or moved.

Why drc and record did not run then
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drc check of the whole run on trial 11 had been stopped after 70 minutes in its first step, before the kit's
deck. That step compares the outline of every cell that the check takes as a black box with the outline of every
other, in a Python loop, and the check takes the 65,757 ef decaps for black boxes: 4.3 billion comparisons for
each of six layers, at about 4 us each, more than a day. The record check compares a whole run's figures with
``runs/signoff.csv``, which can only be written by a whole run that ends. Both stay open in ``tb/pending`` with a
'tool:' reason, and ``signoff run --release`` was not run. The kit's KLayout DRC deck (with ``feol``, ``beol`` and
``offgrid``) and its density deck, run on the finished GDS by ``finish-kit-drc`` among the own checks, stand in for
drc: the main deck checked 236 rules and found no marker, and the density deck found none, with clear areas of at
least 52% on every metal (about 25 minutes for the main deck and 3 for the density deck, on eight threads).

What else was open then
~~~~~~~~~~~~~~~~~~~~~~~

The density measurement of the own checks fails, as planned, on the windows over the macro rows (227 under 33%
FOM, 84 under 35% met1, 201 under 35% met2; every li1, met3, met4 and met5 window in range). The bound on rerouted
nets was missed because the router moved the wires of 68 nets off the cells of the spare clusters, which the plan
did not count. Both stand in ``tb/pending``.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 4d69b93 in 701 s, at commit 0bb61a0 in
716 s and at commit 3c277a2 in 700 s, each beside a release run on the same machine.

The clock-pair tables ``doc/clock_pairs.rst`` and ``doc/clock_pairs_eco.rst`` are those that the release run at
fd00c4c wrote, and ``doc/clock_pairs_finish.rst`` and ``doc/spare_map.rst`` those of the own checks of the finished
layout at 5372642.
