Capture mode
============

Release 1.2 times the capture cycle of a scan test as a mode of its own (specification, section Timing of the
test modes). Two questions decided the plan: whether scan_en can be timed as an input in capture, which makes
every scan flop's SCE pin and every clock gate's test enable the end of a port path, and how many hold cells the
paths between trees that capture times for the first time would need.

Trial on the release 1.1 layout
-------------------------------

The sign-off command's timing checks (``--only clocks,slack,constrained,exceptions,sdc``, then ``crossings`` and
``electrical``) ran on the routed release 1.1 layout of commit 0b28758 with a third mode added, once with scan_en
free in capture and once with it held at 0. Both passed, with the same figures but for the scan_en paths::

    setup/capture/ss_100C_1v60      20.53 ns, scan_en to u_core.u_grant_bank0.address1[0]$_DFF_P_/SCE
    hold/capture/ff_n40C_1v95       0.12499 ns, hwdata[8] to u_ahb.wdata_sample[8]$_DFF_P_/D
    port_skew/capture/ss_100C_1v60/test_clk   0.14529 ns (at most 1.5), 0 of 5492 port registers over
    crossings    9 of 9 items passed

With scan_en free, all 5,492 scan flops became port registers and stayed within 0.145 ns of the mean at ss. The
four gates, whose clock pins sit 1.5 to 2.0 ns ahead of the registers, are not counted among them, which settled
review finding D5. The worst capture hold at ff was the AHB write data path that limits func and shift as well,
and no path between trees came near it. Capture therefore times scan_en as an input at the port budget, and the
alternative of a case on scan_en with dead test_clk cycles and a check of the project's own was dropped.

Layout with capture in the flow
-------------------------------

The flow then loaded the three modes at every stage after placement, with scan_en timed in capture and the test
controls' fanout repaired and sized before each stage's timing repair (review finding D1). The tree stage sized
221 test-control buffers up to drive 4 before its repair, where release 1.1 sized 792 after it, and the sizing
after global routing passed one delay cell that hold repair had put on a test-control net::

    test controls: 221 buffers and inverters sized up to drive 4, 0 delay cells passed     (tree stage)
    [INFO RSZ-0032] Inserted 226 hold buffers.
    test controls: 2 buffers and inverters sized up to drive 4, 1 delay cells passed       (global route)
    [INFO RSZ-0032] Inserted 149 hold buffers.

Capture added no hold cells. The repairs inserted 375 hold buffers against 384 in release 1.1, the layout has 37
fewer placed cells, and no hold miss between trees was left to fix. The func setup slack fell from +1.229 to
+1.041 ns at ss, on a path in grant lane 0's multiplier (``s1_factor`` to ``s2_product_high``). The flow repairs
no positive slack, so the figure follows where the repairs' cells land, and both changes of this release move
them: the capture scenes in every repair and the test-control repair ahead of timing repair. Which of the two
moved this path was not separated. Power is unchanged.

.. list-table:: Release 1.1 and the first sign-off run with capture (sign-off figures, flow figures where named)
   :header-rows: 1

   * - figure
     - release 1.1
     - with capture
   * - placed cells, cell area
     - 34,166, 373,633 um2
     - 34,129, 372,795 um2
   * - utilization, routed (flow)
     - 48.08%
     - 48.06%
   * - hold buffers inserted (tree stage, global route)
     - 228, 156
     - 226, 149
   * - setup at ss, func
     - +1.229 ns
     - +1.041 ns
   * - worst hold or removal at ff, every mode (the sign-off figure)
     - +0.125 ns, hold in shift
     - +0.116 ns, removal at hresetn in func
   * - setup and hold in capture, ss and ff
     - not timed
     - +19.820 ns (scan_en to the search gate's SCE) at ss, +0.122 ns at ff
   * - workload power at tt
     - 75.011 mW
     - 75.009 mW
   * - timed endpoints
     - 25,808
     - 43,604

The first full sign-off run on this layout passed every check but the record, whose figures were those of
release 1.1::

    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL dba (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` now holds the figures of that run (commit 1a0f3f7). The project's own checks passed on its
SPEFs, with the clock measurement, the gating checks and the clock-pair table in capture and the negative tests
of the clock measurement and the gating checks added to ``make signoff``.
