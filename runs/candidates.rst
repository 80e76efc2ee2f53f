Candidates per pass
===================

The number of level-search candidates sets most of the block's size, and the specification asks for the
value between 8 and 32 that comes nearest 34,000 placed cells (without taps, fill and decaps). The whole
block was synthesized and placed three times with only the ``CANDIDATES`` default changed, on the same
floorplan rules and constraints, with four threads each.

.. list-table:: Trial placement, functional mode, ideal clocks
   :header-rows: 1

   * - CANDIDATES
     - synthesized cells
     - placed cells
     - taps
     - core area (mm2)
     - utilization
     - setup WNS at ss (ns)
     - worst hold at ff (ns)
   * - 8
     - 12,357
     - 21,677
     - 29,991
     - 4.02
     - 49.65%
     - +0.662
     - -0.024
   * - 16
     - 14,558
     - 25,062
     - 30,783
     - 4.08
     - 49.76%
     - +0.666
     - -0.060
   * - 32
     - 18,947
     - 32,604
     - 32,367
     - 4.20
     - 50.19%
     - +0.964
     - +0.041

32 candidates come nearest the planned size, 1,396 cells short, and were chosen. The search still takes three
passes (five, five and two bits), so the frame latency does not change. Placement and repair nearly double
the synthesized count because the SDC's design transition limit of 0.40 ns, which the SRAM address and mask
pins need, buffers most nets of the fanout-heavy search. Hold is not repaired at this stage and is left for
after the clock tree.

The figures come from ``make -f tools/flow.mk place report`` on the RTL of the commit that adds this record,
with the default changed in a scratch copy for 8 and 32. The clock tree, routing and scan stitching were not
run.
