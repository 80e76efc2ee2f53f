Clock tree
==========

The first tree, built with the stock settings on the stitched placement, put clk_core at 4.1 to 4.2 ns at ss
against the 3.5 ns of the specification (section Clocks). The builder made 11 to 12 levels, several of them
single buffers of small drive on long wires, and it balanced the divided trees against clk_core, so that all
three arrived together. The settings below were tried on the same placement, before repair, one run each.

.. list-table:: Tree latency at ss as the builder estimates it, clk_core with the divided trees
   :header-rows: 1

   * - settings
     - levels
     - latency
     - kept
   * - stock
     - 11 to 12
     - 4.12 to 4.23 ns
     - no
   * - ``clkbuf_16`` as root and tree buffer
     - 9 to 11
     - 3.50 to 3.64 ns
     - no
   * - 600 um between buffers
     - 12 to 15
     - 3.58 to 3.66 ns
     - no
   * - ``clkbuf_16`` and 1,000 um between buffers
     - 9 to 11
     - 3.50 to 3.65 ns
     - no
   * - the same, with clusters of 48 sinks over 250 um
     - 9 to 10
     - 3.47 to 3.63 ns, leaves at 262 ps
     - no
   * - the same, with a skew limit of 0.4 ns
     - 10 to 12
     - 3.74 to 3.95 ns
     - no
   * - divided branches not balanced
     - 9 to 17
     - clk_core 3.10 to 3.24 ns, clk_us 3.87 to 3.89 ns
     - no
   * - a chain of ``clkbuf_16`` to each divided cluster
     - 
     - 4.09 to 4.39 ns
     - no
   * - ``clkinv_16``, ``clkinv_8``, ``clkbuf_16`` and ``clkbuf_8`` as the cell list, 1,000 um between cells
     - 8 to 9
     - 2.98 to 3.18 ns
     - yes

The last row was run later, on the placement of the first routed layout.

Leaving the divided branches unbalanced brought clk_core under 3.5 ns, but left 0.79 ns between clk_core and
clk_us and about 1.0 ns across all registers in shift, over both skew targets. An own chain of buffers towards
the clusters of the divided clocks added levels, since the builder still put a root buffer at each mux and three
levels after the chain. The clock root itself was kept. The trunk buffer after the core mux holds the dividers
on the mux output, which is the same latency as the builder's own first level but leaves the divider on the root
net.

With only the functional SDC loaded, the builder left test_clk to repair, and the trees were balanced for the
functional clocks alone. Loading both modes before the tree made it build the test_clk net too, with delay on
its branches, and balance all four trees for shift:

::

    func  clk_core   n=5073 min 3.535 max 3.642
    func  clk_map    n= 116 min 3.576 max 3.665
    func  clk_us     n= 163 min 3.531 max 3.607
    shift hclk       n= 140 min 3.985 max 3.989
    shift clk_core   n=5073 min 3.958 max 4.065
    shift clk_us     n= 163 min 3.818 max 3.894

The first repair after the tree read the shift SDC before the shift scenes existed, so the shift port budgets
counted from zero and not from the tree. Repair saw 3.77 ns of hold to mend at the first flop of the clk_us
chain, put in 625 hold buffers, and brought the scan input of the hclk chain within 0.01 ns of its 12.86 ns
bound in func. ``modes.tcl`` now makes a mode's scenes before it reads the mode's SDC.

.. list-table:: Repair after the tree, both modes, placement wires
   :header-rows: 1

   * - 
     - shift SDC read first
     - scenes made first
   * - worst hold before repair
     - -3.77 ns
     - -0.58 ns
   * - hold buffers
     - 625
     - 275
   * - worst setup after repair
     - +0.01 ns
     - +1.22 ns
   * - worst hold after repair
     - -0.08 ns
     - +0.15 ns

The tree of the final layout meets every target of the specification (section Floorplan). clk_core arrives at
2.96 to 3.26 ns at ss in the flow's extraction and at a mean of 3.23 ns at sign-off, and the divided clocks
within 3.28 ns. The crossing skew is at most 0.20 ns, and the skew across all registers in shift 0.38 ns.

Three changes were tried against the clk_core miss of 0.37 ns. Shortening the delay lines, so that clk_core
would lead the divided clocks, changed nothing in func, because the builder balances the functional trees first
and takes up the difference on the test_clk branches (run record Shorter delay lines). Stronger cells on the
divider path were slower or at most 8 ps faster, and only a ``mux2_8`` as core mux gained 0.05 ns (run record
Divider path cells). Both left the cause in place, which was the number of ``clkbuf_16`` stages in every tree.
Allowing inverters in the tree took all trees about 0.6 ns shorter, and the builder still balances the divided
trees with clk_core, so the delay lines stay matched (run record Inverters in the clock tree). That tree needed
a buffer on the hclk port net, which the builder had left without one.

The crossing skew is now judged at the registers on either end of each crossing path, at ss and ff.
