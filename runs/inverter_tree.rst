Inverters in the clock tree
===========================

The clk_core tree took 3.15 ns at ss from the core mux to one of its latest registers, through the trunk
buffer, six levels of ``clkbuf_16`` and a leaf buffer. Each stage took 0.26 to 0.45 ns, and the last six cells
before the register lay in a patch of 170 by 80 um, as levels stacked to even out the branches. Built from
``clkbuf_16`` alone, even a clk_core tree that was not balanced to the divided trees arrived at 3.35 to
3.52 ns. The number of stages, and not the divider path, set the insertion (run records Shorter delay lines and
Divider path cells).

An inverter does the work of one buffer stage at a third to a half of its delay, so that a pair of inverters
costs about as much as one ``clkbuf_16``.

.. list-table:: Stage delay at ss with a 0.15 ns input edge (ns)
   :header-rows: 1

   * - cell
     - 20 fF
     - 100 fF
     - 200 fF
   * - ``clkbuf_16``
     - 0.296
     - 0.369
     - 0.461
   * - ``clkbuf_8``
     - 0.296
     - 0.426
     - 0.608
   * - ``clkinv_16``
     - 0.105
     - 0.174
     - 0.252
   * - ``clkinv_8``
     - 0.115
     - 0.225
     - 0.354

The tree is now built from a cell list with ``clkinv_16``, ``clkinv_8``, ``clkbuf_16`` and ``clkbuf_8``
(``CTS_BUFFERS`` in ``config.mk``). The builder pairs the inverters, and sign-off's equivalence check of the
final netlist confirms that every register keeps its clock edge. The tree of the final layout holds 72
``clkinv_16``, 36 ``clkinv_8``, 49 ``clkbuf_16`` (the trunk and the hclk port buffer among them) and 317
``clkbuf_8``. The settings were compared at the tree stage on one placement, before the scan chains were
changed.

.. list-table:: Clock tree stage, placement wires, mid arrivals at ss
   :header-rows: 1

   * - cells and settings
     - clk_core
     - latest divided register
     - skew in shift
     - largest slew at a register
   * - ``clkbuf_16``, 1,000 um between cells (before)
     - 3.569 to 3.741 ns
     - 3.734 ns
     - 0.216 ns
     - 162 ps
   * - the same, divided branches not balanced
     - 3.348 to 3.522 ns
     - 4.053 ns
     - 0.885 ns
     - 161 ps
   * - the same, ``clkbuf_16`` leaves, 32 sinks within 150 um
     - 3.400 to 3.601 ns
     - 3.766 ns
     - 0.203 ns
     - 218 ps
   * - inverters, 1,000 um between cells (kept)
     - 2.918 to 3.042 ns
     - 3.182 ns
     - 0.244 ns
     - 153 ps
   * - inverters, 600 um between cells
     - 2.963 to 3.097 ns
     - 3.248 ns
     - 0.214 ns
     - 194 ps
   * - inverters with ``clkinv_4`` and ``clkbuf_4`` as well
     - 3.027 to 3.122 ns
     - 3.173 ns
     - 0.184 ns
     - 189 ps
   * - inverters, 24 sinks within 120 um
     - 2.890 to 3.032 ns
     - 3.116 ns
     - 0.277 ns
     - 194 ps

The divided trees gained as much as clk_core, so the builder still balances all three and the delay lines stay
matched. The kept setting gave the sharpest edges of the inverter trees, and its route on that placement read
2.885 to 3.213 ns for clk_core at ss on extracted wires.

The first sign-off run of the full flow failed ``electrical`` on the hclk port net. With inverters allowed,
the builder had left the 850 um from the hclk pin to its mux without a buffer, and sign-off's extraction read
0.4041 ns of slew at ``u_clocks.u_hclk_mux.u_cell/A0``, against 0.347 ns in the flow. ``cts_setup.tcl`` now
puts a ``clkbuf_16`` on the net of each port in ``CLOCK_PORT_BUFFERS`` (hclk) before the tree. At the pin it
left one gcell edge at the mouth of the AHB gap a track over in global routing. Midway between the pin and the
mux, at the mouth of the clock gap, it routed clean and sign-off passed ``electrical``. hclk now arrives 0.12 ns
later, and it has no insertion target.

.. list-table:: Final layout, extracted wires, ss unless stated
   :header-rows: 1

   * - figure
     - limit
     - before
     - after
   * - clk_core insertion, flow
     - 3.5 ns
     - 3.566 to 3.868 ns
     - 2.956 to 3.255 ns
   * - clk_core mean arrival, sign-off
     -
     - 3.87 ns
     - 3.23 ns
   * - clk_map and clk_us insertion
     - 4.0 ns
     - 3.697 to 3.764, 3.664 to 3.782 ns
     - 3.033 to 3.131, 3.097 to 3.280 ns
   * - skew within clk_core, clk_map, clk_us, hclk
     - 0.6 ns
     - 0.295, 0.067, 0.117, 0.046 ns
     - 0.262, 0.097, 0.183, 0.034 ns
   * - crossing skew at ss, clk_core to clk_map, clk_map to clk_core, clk_us to clk_core
     - 0.7 ns
     - -0.071, +0.062, -0.182 ns
     - -0.162, +0.161, -0.203 ns
   * - the same at ff
     - 0.7 ns
     - -0.103, +0.102, +0.035 ns
     - -0.153, +0.150, +0.031 ns
   * - skew across all sinks in shift, ss and ff
     - 0.6 ns
     - 0.437, 0.145 ns
     - 0.379, 0.109 ns
   * - worst clock net slew
     - 0.40 ns
     - 0.316 ns
     - 0.292 ns
   * - clock-pin slew at typical, flow and sign-off
     - 150 ps
     - 113, 101 ps
     - 132, 121 ps
   * - setup WNS, flow and sign-off
     -
     - +0.850, +0.940 ns
     - +0.961, +1.012 ns
   * - hold at ff, flow and sign-off
     -
     - +0.123, +0.123 ns
     - +0.144, +0.133 ns

The "after" column is the full flow with the scan chains of the run record Chain ends as well, so its placement
differs from that of the table above. The clock measurement ended with::

    func   slow    clk_core insertion, 5073 flops, 16 macro pins  2.956 to 3.255 (late 3.417)  3.500  PASS
    func   slow    clk_map insertion, 116 flops                   3.033 to 3.131 (late 3.287)  4.000  PASS
    func   slow    clk_us insertion, 163 flops                    3.097 to 3.280 (late 3.444)  4.000  PASS
    shift  slow    test_clk skew across all sinks, 5492 flops     0.379                        0.600  PASS
    all 54 figures within their limits

clk_core has 0.24 ns in hand in the flow and 0.27 ns at sign-off. Earlier runs moved the tree by about 0.2 ns
between placements that differed only a little, so the margin covers one such swing and not much more. The
clock-pin slew at typical kept 18 ps in the flow and 29 ps at sign-off.

Sign-off passed on the final layout in three partial runs: the timing checks (``parasitics``, ``slack``,
``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``), the layout checks (``placement``,
``antenna``, ``grid``, ``macros``, ``routing``, ``corners``), ``structure``, ``equiv``, ``crossings`` and the
decks (``lvs`` in 712 s, ``drc`` in 1,325 s, density not checked). The function checks, ``size``, ``rtl``,
``gatesim``, ``power`` and ``ir`` were not run on this layout, and the power of the inverter tree was not
compared with that of the buffer tree.
