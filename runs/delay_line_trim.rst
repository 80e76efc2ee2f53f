Shorter delay lines
===================

clk_core missed its insertion target of 3.5 ns because the tree builder balanced it to the divided trees. The
idea under test was that the builder balances the trees for shift, where test_clk reaches the divided muxes
through the delay lines. A delay line shorter than the divider path would then leave the functional divided
trees later than clk_core by the difference, which the 0.7 ns crossing budget allows.

The third ``clkdlybuf4s15_1`` of each delay line (0.31 ns of the 1.02 ns at ss) was taken out of the placed
database, and the tree was built again with the settings of that time (``clkbuf_16`` root and tree buffers,
1,000 um between them). The RTL was not changed. The clock measurement on the tree database, with placement
wires, showed the functional trees unchanged and every register in shift later::

    three stages  func   slow  clk_core insertion, 5073 flops, 16 macro pins  3.569 to 3.741 (late 3.928)  FAIL
                  shift  slow  test_clk insertion, 5492 flops, 16 macro pins  4.036 to 4.289 (late 4.503)  info
    two stages    func   slow  clk_core insertion, 5073 flops, 16 macro pins  3.577 to 3.750 (late 3.937)  FAIL
                  shift  slow  test_clk insertion, 5492 flops, 16 macro pins  4.175 to 4.400 (late 4.620)  info

.. list-table:: Clock tree stage, placement wires, mid arrivals at ss
   :header-rows: 1

   * - figure
     - three stages
     - two stages
   * - clk_core insertion, func
     - 3.569 to 3.741 ns
     - 3.577 to 3.750 ns
   * - clk_map and clk_us insertion, func
     - 3.639 to 3.708, 3.630 to 3.734 ns
     - 3.644 to 3.711, 3.635 to 3.738 ns
   * - clk_core registers in shift
     - 4.087 to 4.209 ns
     - 4.223 to 4.348 ns
   * - skew across all sinks in shift
     - 0.216 ns
     - 0.177 ns

The builder balances the clk_core net in func, with the divided trees as branches behind the dividers, and
only then builds the test_clk net, whose four sinks are the core mux and the three delay lines. It pads the
branches of test_clk to match the trees below them, and it made up the 0.31 ns taken from the delay lines with
more padding there. In shift the clk_core registers moved 0.13 ns later and the divided ones 0.18 to 0.23 ns
later, while the functional trees stayed where they were. Trimming the delay lines therefore cannot let
clk_core lead. The delay lines keep three stages, and finding R11 of the design review stands as written.

Only the tree stage was run. Routing, extraction and sign-off were not run on this variant.
