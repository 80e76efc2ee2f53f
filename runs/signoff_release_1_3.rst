Release 1.3 sign-off
====================

``make signoff`` ran in a clean checkout of commit 36eff12, with the locked files beside the checkout as CI has
them and an empty HOME. It rebuilt the release 1.2 layout from the RTL to GDS, whose final DEF (sha256
7297ad19575d) equals release 1.2's, gave SIGNOFF PASS on it, and passed the project's own checks on that run's
SPEFs. It then applied the patches of ``eco/``, synthesized the patched RTL with the frozen script, ran the change's
stage on the routed release 1.2 database, gave SIGNOFF PASS on the change's configuration, and passed the own
checks of the change on that run's SPEFs. ``make handoff``, ``make handoff-tests``, ``make chip-sta`` and ``make
chip-sta-tests`` followed on the change's views of the same build, and ``signoff run --release`` ran once on each
configuration. The change's final DEF (sha256 aaeba47cbe8d) equals that of its first full sign-off run (run record
Idle-threshold change), so the recorded figures came out again and both record checks passed.

::

    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  slack        60 of 60 items passed, 178 s
    PASS  frozen       7 of 7 items passed, 198 s
            note: placement: frozen.except allows 147 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  drc          3 of 3 items passed, 1143 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba_eco: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the change passed: eco-except-check eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift eco-xcheck eco-check-final eco-gating-compare eco-gate-activity

The change's goals hold its size within the bounds of the plan, and its frozen check keeps the ports, pins, pin
order, outline, placement and clock tree of release 1.2 but for the listed exceptions::

    power_mw 75.028 (at most 80)
    cells_added 405 (at most 420)
    cells_removed 147 (at most 160)
    cells_resized 0 (at most 0)
    cells_moved 0 (at most 0)
    nets_rerouted 936 (at most 1250)

The worst slacks of the change are within 7 ps of release 1.2's, and the setup and capture paths are the same::

    setup/func/ss_100C_1v60      1.0399 ns, u_core.g_lane[0].u_lane.s1_factor[6]$_DFF_P_/Q to u_core.g_lane[0].u_lane.s2_product_h...
    hold/func/ff_n40C_1v95       0.14543 ns, scan_in[5] to u_core.g_lane[1].u_lane.s3_multiplied[10]$_DFF_P_/SCD
    setup/capture/ss_100C_1v60   19.814 ns, scan_en to u_core.u_search_gate.u_cell/SCE
    hold/capture/ff_n40C_1v95    0.12276 ns, hwdata[6] to u_ahb.wdata_sample[6]$_DFF_P_/D

.. list-table:: Hand-off and chip-level runs on the change's views of the same build
   :header-rows: 1

   * - step
     - result
   * - ``make handoff``
     - hand-off check 14 passed, 0 failed; abstract equal to release 1.2's (size and 221 pins with their shapes,
       directions, uses and antenna data)
   * - ``make handoff-tests``
     - 20 passed, 0 failed; abstract comparison tests 7 passed, 0 failed
   * - ``make chip-sta``
     - 6 passed, 0 failed: func, shift and capture at ss and ff over four copies (1,596, 1,688 and 1,696 port
       paths); capture at ff worst hold +0.128 ns on the map outputs
   * - ``make chip-sta-tests``
     - 16 passed, 0 failed

The own checks of the change measured clk_core insertion of 2.942 to 3.183 ns at ss over 5,077 flops and 16 SRAM
clock pins (3.5 ns), skew 0.197 ns in clk_core and 0.249 ns across all 5,496 sinks in shift and capture, crossing
skew at most 0.117 ns, and the gates' enables with at least +4.537 ns of setup at ss and +0.904 ns of hold at ff
in func, and +19.699 ns of setup at the test enables in capture. The chain check and the scan shift went through
twelve chains, the longest of 565 flops, and the four-state check passed on the patched RTL and on the change's
netlist.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 36eff12 in 449 s, with the function checks of
both configurations side by side and the test of the patched bench on the frozen RTL, while the release run shared
the machine. Release 1.2's CI took 8 min 43 s.

The release runs (``signoff run signoff/dba.toml --release`` and ``signoff run signoff/dba_eco.toml --release``, side
by side at seven threads each) passed on the same build with the same figures::

    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dba_eco: 31 passed; not applicable: rebuilt, levels, faults

The clock-pair tables ``doc/clock_pairs.rst`` and ``doc/clock_pairs_eco.rst`` are the ones that this run wrote.

Not run here: the negative tests of the clock measurement and the gating checks on the change's layout, whose
checkers are those of release 1.2 and whose tests ran on the release 1.2 layout in the same run.
