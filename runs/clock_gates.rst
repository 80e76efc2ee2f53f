Clock gates in the tree
=======================

Release 1.1 adds four clock gates to the clk_core tree (specification, section Power and clock gating). In
release 1.0 clk_core arrived at 2.955 to 3.296 ns at ss against the 3.5 ns target, and the kit's gate alone
takes 0.35 to 0.42 ns, so the tree had to be built around the gates. Ideas were judged at the tree stage on the
placement of the same netlist, held there to 3.25 ns for every register, and counted as an attempt at the target
only on a routed and extracted layout. The first routed attempt met it.

Gates next to their registers
-----------------------------

The first gated netlist (search and lanes, three gates) went through the flow unchanged. The placer put each
gate near the middle of its registers, and the tree builder took each gate's clock pin as a sink and balanced
every branch, gated or not, against the latest gated one::

    [INFO CTS-0901]  Latency 3401.7 - 3581.7 ps, skew 180.0 ps, largest slew at a register 164.5 ps
    func   slow    clk_core insertion, 5073 flops, 16 macro pins   3.368 to 3.516 (late 3.691)   3.500  FAIL

Release 1.0 read 3.139 to 3.236 ns in the builder's own estimate on the same flow. The gates' clock pins arrived
at 1.89 to 2.20 ns, each gate took 0.36 to 0.51 ns, and each subtree still had to reach registers up to 700 um
away. The lanes spread over 1,400 um of the band, so their subtrees were as deep as the trunk's, and the gate
came on top. This idea was stopped at the tree stage.

Gates at the root
-----------------

The gates were then placed in the clock root fence beside the core test mux (``CLOCK_GATE_CELLS`` in
``flow/config.mk``, added to ``CLOCK_ROOT_CELLS``), and ``flow/cts_setup.tcl`` keeps them on the mux output
net with the divider flops, so the trunk buffer takes only the ungated registers. Each gate now stands where
the trunk buffer stands, and its subtree is built and balanced against the trunk's. On the same flow the tree
stage read 2.974 to 3.171 ns, and the routed layout 2.905 to 3.229 ns on extracted wires, with setup +0.958 ns
at ss and hold +0.126 ns at ff. The builder put 0.7 to 1.0 ns of delay ahead of the gates, so every gated
subtree came out shallower than the trunk's.

Two changes came with the full netlist of four gates. Global routing left one met1 edge at the corner of the AHB
gap mouth over by one track (capacity 17, usage 18, at 1,393.8 to 1,400.7 um by 448.5 to 455.4 um), so met1 now keeps
35% of its tracks back in global routing instead of 40%. One SRAM-face fence of three rows had no room left for
its address flop once repair had made it a ``sdfxtp_4`` and added an inverter (DPL-0036), so every fence is now at
least four rows deep.

The kept structure
------------------

The figures below are those of the release 1.1 layout, built by ``make signoff`` at commit 0b28758 (the same
final layout as the full sign-off run just before it). The gate figures at ss come from ``scripts/gate_tree.tcl``
with the sign-off run's SPEF, the insertion ranges from the clock measurement of the release run.

.. list-table:: Clock gates of the release 1.1 layout, func at ss
   :header-rows: 1

   * - gate
     - position (um)
     - arrival at CLK, at GCLK (ns)
     - registers, tree cells behind it
     - levels behind it
   * - ``u_core.u_search_gate``
     - 1,343.2, 889.4
     - 1.420, 1.780
     - 2,100, 85
     - 5
   * - ``u_core.g_lane[0].u_gate``
     - 1,342.7, 886.7
     - 1.850, 2.210
     - 406, 24
     - 4
   * - ``u_core.g_lane[1].u_gate``
     - 1,343.7, 900.3
     - 1.850, 2.210
     - 405, 27
     - 4
   * - ``u_registers.u_register_gate``
     - 1,338.6, 897.6
     - 1.630, 1.980
     - 449, 25
     - 4

The core mux output sits at about 0.75 ns, so the builder spent 0.67 to 1.10 ns ahead of the gates. That delay
runs in every cycle. The search subtree has one level more than the others because it holds 2,100 registers,
but it lies around the root and is the earliest gate.

.. list-table:: Before and after, func at ss unless stated
   :header-rows: 1

   * - figure
     - release 1.0 (commit fd29545)
     - release 1.1
   * - clk_core insertion, tree stage
     - 2.918 to 3.042 ns
     - 2.946 to 3.069 ns
   * - clk_core insertion, routed and extracted
     - 2.955 to 3.296 ns
     - 2.902 to 3.139 ns
   * - ungated registers, routed
     - 2.955 to 3.296 ns (all)
     - 2.902 to 3.139 ns (1,713 flops, 16 macro pins)
   * - gated registers, routed
     - none
     - 3.071 to 3.136 ns (3,360 flops)
   * - skew within clk_core
     - 0.271 ns
     - 0.187 ns
   * - skew across all sinks in shift
     - 0.300 ns
     - 0.284 ns
   * - tree cells of all clocks (power breakdown's clock network)
     - 384
     - 593
   * - clock network power at tt, workload
     - 11.225 mW
     - 7.201 mW

Gating checks
-------------

The enable of each gate is timed against the gate's own clock pin, in func at ss and ff on the sign-off run's
SPEFs (``make -f tools/flow.mk gating-checks``). Every check passes, with the lane gates' enable the latest at
ff and the register gate's the latest at ss::

    PASS func ss u_core.g_lane[0].u_gate.u_cell setup 6.322 hold 2.577
    PASS func ss u_core.u_search_gate.u_cell setup 5.915 hold 3.027
    PASS func ss u_registers.u_register_gate.u_cell setup 4.752 hold 3.065
    PASS func ff u_core.g_lane[0].u_gate.u_cell setup 10.380 hold 0.908
    PASS func ff u_core.u_search_gate.u_cell setup 10.231 hold 1.073
    PASS func ff u_registers.u_register_gate.u_cell setup 10.033 hold 1.084

The enables leave registers at about 3 ns and reach gates whose clock pins sit at 1.4 to 1.9 ns, so hold has
the difference in hand and setup most of a period.

The gating checks are the kit's setup and hold arcs of GATE against CLK in the Liberty of ``sdlclkp``. The
gates' test enable, scan_en, is held by case analysis in every mode and is not timed.
