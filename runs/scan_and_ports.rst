Scan, clock root and ports
==========================

Stitching the chains after the first global placement gave twelve chains, nine of 563 or 564 flops on clk_core
and one each on clk_map (116), clk_us (163) and hclk (140). The 5,492 scan flops fit the twelve ports with 1,708
places to spare, so the port count stands. The chain check on the final database passes all twelve, and fails
chain 0 on a copy with its first two flops swapped.

While the clock root was being placed, the delay lines of the test clock turned out to be missing from the
placed netlist. Timing repair in the floorplan step removes buffers, and the nine ``clkdlybuf4s15_1`` cells were
taken as such, so in shift the divided and bus trees would have started about 1 ns early. The hand-made clock
cells are now ``dont_touch`` from the floorplan on. The divider flops are left free, since a fixed flop stops
the tree builder.

.. list-table:: Clock root cells after placement
   :header-rows: 1

   * - 
     - before
     - after
   * - cells in the root fence
     - 8 (muxes, divider flops and buffers)
     - 17 (with the delay lines)
   * - test and core muxes
     - two at the north edge (y = 1,719 um), two at y = 776 um
     - all four at the root, (1,323, 862) um

The first sign-off run on a routed layout failed ``electrical`` on one port:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: map_ready

Port buffering had put a buffer on ``map_ready``, but global placement replaced it by an inverter and design
repair then took that out. ``port_buffers.tcl`` now gives each input without a buffer of its own a ``buf_4`` at
the start of design repair, 26 in the next run, and keeps all port buffers from then on. The next run passed
``electrical`` with 19 of 19 items.

After the test controls were made free for design repair, ``scan_en`` drives its 5,492 scan enables through a
tree. On the final wires its slew and that of ``test_mode`` stay within 0.40 ns with case analysis and without
it (``slew_violations_test_free 0`` in every final report). On the global routes one leaf net of the ``scan_en``
tree read 0.41 ns at ss, with its twelve scan enables, when case analysis was lifted. It was not repaired.

One run failed legalization, because repair grew an address driver to a ``bufinv_16`` in a fence of 16 by 8 um,
and no row piece between the taps held it. ``fence_members.tcl`` now lets the largest drivers of a fence go
above 35% fill (three after global placement and one after repair in the next run), and the capture flop and
driver distances still pass.
