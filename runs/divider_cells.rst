Divider path cells
==================

The divided clocks leave the core mux through a divider flop, its buffer and their own mux before their trees
start. On the routed layout this took 1.30 ns at ss (late arrival), and the clk_core tree was balanced to it.

.. list-table:: Late arrival of clk_map at ss, routed layout before the change
   :header-rows: 1

   * - pin
     - cell
     - arrival (ns)
   * - ``u_clocks.u_divider.u_map_flop/CLK``
     - ``dfrtp_1``
     - 0.879
   * - ``u_clocks.u_divider.u_map_flop/Q``
     - ``dfrtp_1``
     - 1.612
   * - ``u_clocks.u_map_buffer.u_cell/X``
     - ``clkbuf_2``
     - 1.826
   * - ``u_clocks.u_map_mux.u_cell/X``
     - ``mux2_4``
     - 2.178

Each of the three cells was swapped in turn for its neighbours in the kit on the routed database, with the
extracted wires of that layout, and the late arrival of clk_map at its mux output was timed again at ss. The
core mux was tried as well, since it lies on the path of every clock.

.. list-table:: Late arrival at the clk_map mux output, ss, one cell changed at a time
   :header-rows: 1

   * - cell
     - as built
     - alternatives
   * - divider flop
     - ``dfrtp_1``, 2.178 ns
     - ``dfrtp_2`` 2.201, ``dfrtp_4`` 2.314 ns
   * - divider buffer
     - ``clkbuf_2``, 2.178 ns
     - ``clkbuf_1`` 2.211, ``clkbuf_4`` 2.212, ``clkbuf_8`` 2.217, ``buf_2`` 2.170 ns
   * - divided mux
     - ``mux2_4``, 2.178 ns
     - ``mux2_1`` 2.217, ``mux2_2`` 2.221, ``mux2_8`` 2.170 ns
   * - core mux
     - ``mux2_4``, 2.178 ns (root 0.878 ns)
     - ``mux2_2`` 2.258 (0.928), ``mux2_8`` 2.105 ns (0.826 ns)

Every stage of the divider path drives 5 to 16 fF inside the root fence, where a larger cell's own delay
outweighs its drive. ``dfrtp_4`` is 0.14 ns slower than ``dfrtp_1`` at this load. The best choice for each
cell gains 8 ps. Only the core mux gains more, 0.05 ns on every clock and 0.07 ns on the divided ones, because
it drives the trunk buffer and both dividers from the slow edge of the clock pin's long wire. All four muxes
share one wrapper, so ``mux2_8`` would go into every one of them.

Faster cells exist only among the inverting ones (``mux2i_4`` takes 0.24 ns against 0.53 ns for ``mux2_4`` at
5 fF). They would put an inverted clock on each root, where the constraints and the flow scripts take the
buffer and mux outputs as the clock. None of these changes was made. The tree with inverters reached the target
with 0.24 ns to spare (run record Inverters in the clock tree), and 0.05 ns did not justify a change of the
clock wrappers and a new synthesis.

Only the timing of the routed database was run, without building a tree or routing again.
