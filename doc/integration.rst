DBA engine integration
======================

The DBA engine ``dba`` is handed to the chip as one hard block, laid out flat in sky130hd with its eight SRAMs,
and placed four times on the OLT chip, once for each GPON port. Every copy is the same GDS cell, abstract and
set of timing views. Each copy has its own clock, reset, frame_sync, AHB, upstream, map and scan connections,
and its supply is taken from the ends of its met5 straps on the west and east edges.

Release 1.6 is a new layout from the RTL on the outline, pins, macro placement and power grid of release 1.2,
with the finishing stage of release 1.4 on top: 63 clusters of spare cells for metal-only changes (section Spare
cells), decaps in the rows, and metal fill on met1 to met5 (section Fill and density). Its RTL holds the
programmable idle threshold of release 1.3 (CTRL bits 3:2) and the corrected count of abandoned maps of release
1.5 (specification, section Abandoned maps), and adds a clock gate at each of the 16 SRAM clock pins (section SRAM
clock gates). The outline, the signal pins with their shapes, directions and uses, and the supply pins are those
of release 1.2, and ``make handoff`` fails if the abstract differs from them. Every cell, wire, chain and timing
view is new, so the chip must take all the views of release 1.6 together. The hand-off views and the four-copy
timing are built from the finished layout in ``build/finish``.

Releases 1.3 to 1.5 were changes on the release 1.2 layout: the idle threshold as an engineering change (release
1.3), the finishing stage (release 1.4) and the abandonment term as a metal-only change with four spare gates
(release 1.5). Chip software that reads the counters of releases 1.3 and 1.4 should know that they count a
map-side reset, or the 8,192-cycle limit, after the last hand-over of an overfull map as an abandonment, so that
ABANDONED is one too high and DROPPED misses the allocations that the final sweep had not yet passed. Releases 1.5
and 1.6 count none of these (specification, section Release history).

Release 1.2 adds a third timing mode, capture, for the capture cycle of a scan test (sections Modes and Capture
cycle). In capture test_mode is held high and scan_en is timed as an input against test_clk. The mode is carried
through the block's constraints, the layout flow, the hand-off views and the timing of four copies. The RTL, the
outline, the supply pins, the port budgets and the edge of every signal pin are those of release 1.1. The figures
come from the release 1.2 run, ``make signoff`` in a clean checkout of commit 30ae74d with the locked limits beside
it and an empty HOME (``build/flow/def/6_final.def`` of sha256 7297ad19575d, 34,129 placed cells), followed on the
same build by ``make handoff``, ``make -f tools/flow.mk handoff-tests``, ``make chip-sta`` and ``make
chip-sta-tests``, as the run record Release 1.2 sign-off describes. The sign-off command gave SIGNOFF PASS, and the
hand-off check, the hand-off tests, the four-copy timing and its tests passed (14, 20, 6 and 16 passed).

* The pin positions come from ``build/flow/def/6_final.def``, the power and the IR drop from
  ``build/signoff/dba/power`` and ``build/signoff/dba/ir``, and the clock measurement from
  ``build/flow/clocks/clock_tree.txt``.
* The views, the pin timing and the hand-off check come from ``build/handoff``, and the hand-off tests write to
  ``build/handoff-tests``.
* The four-copy timing comes from ``build/chip-sta`` (section Chip-level constraints).

Release 1.1 added four clock gates at the root of the clk_core tree (section Clocks) and moved the signal pins
along their edges (section Pins), with the outline, the supply pins, the port budgets and the two modes of release
1.0. Its figures come from the release 1.1 run, ``make signoff`` from a clean checkout of commit 0b28758 (final DEF
of sha256 d961745d97a9, 34,166 placed cells) with the same four steps after it on the same build (run record
Release 1.1 sign-off). The hand-off check, the hand-off tests, the four-copy timing and its tests passed there with
13, 15, 4 and 9 passed.

Figures of release 1.0 come from its release run at commit fd29545 (run record Release sign-off) and from its
hand-off run at commit b7a6592, on the layout at the fixed outline of commit 9cc165f (final DEF of sha256
dd7b4bb0e004, 34,131 placed cells), which the run record Four copies timed with the chip constraints describes.

Placement on the chip
---------------------

.. list-table:: Outline
   :header-rows: 1

   * - quantity
     - value
   * - outline (LEF ``SIZE``, GDS cell box, DEF die)
     - 2,470.2 x 1,803.36 um, 4.455 mm2
   * - four copies, outlines only
     - 17.82 mm2
   * - core inside the outline
     - 2,465.6 x 1,797.92 um (5,360 sites by 661 rows), 2.3 um margin at the west and east edges, 2.72 um at the
       north and south edges
   * - site and row height
     - ``unithd``, 0.46 x 2.72 um

A copy may be placed in R0, MX, MY or R180. It must not be turned by 90 degrees, because its signal pins on
met2 and met3 and its met5 straps would then run across the chip's preferred directions. MY swaps the west and
east edges, so the upstream port faces east, and MX swaps the north and south edges. Section Four copies gives
the arrangement on the chip and the channels between the copies.

Each copy's origin must lie on a multiple of 0.92 um in x and 2.72 um in y. The block's tracks start at the
platform's offsets from its own origin (met2 at 0.23 um with a pitch of 0.46 um, met4 at 0.46 um with 0.92 um,
met1 at 0.17 um with 0.34 um, met3 at 0.34 um with 0.68 um), so on that grid every pin lies on a track of the
chip. The outline is 2,685 times 0.92 um wide and 663 rows high, so mirrored copies stay on the same tracks.

Pins
----

Signal pins lie on the outline, on met2 at the north and south edges and on met3 at the west and east edges.
Within each span the order is that of the pin placer and not that of the names, and the pin placer sets the
positions anew in each layout. The abstract gives every pin's rectangle.

.. list-table:: Signal pins in R0, positions from the block's origin, final DEF of the release 1.2 run
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
     - ports
   * - west
     - met3
     - y 1,042.0 to 1,098.0
     - 29
     - ``us_alloc``, ``us_class``, ``us_start``, ``us_end``, ``us_sof``, ``us_valid``
   * - east
     - met3
     - y 1,225.6 to 1,317.0
     - 68
     - ``map_valid``, ``map_ready``, ``map_last``, ``map_first`` (1,225.6 to 1,229.9), then ``map_data``
       (1,231.0 to 1,317.0)
   * - south
     - met2
     - x 1,174.1 to 1,485.2
     - 90
     - AHB (``h*`` but ``hclk``), ``frame_sync``
   * - north
     - met2
     - x 1,223.8 to 1,450.2
     - 32
     - ``clk_core``, ``hclk``, ``test_clk``, the resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Pins on met3 are 0.8 um deep and 0.3 um wide, and pins on met2 are 0.485 um deep and 0.14 um wide. The
clock pins sit near the middle of the north edge (clk_core at x 1,323.2 um, test_clk at 1,335.2 um, hclk at
1,324.1 um), above the 127 um gap in the north SRAM row (x 1,273.3 to 1,400.7 um) that leads to the block's
clock root.

In release 1.0 the upstream pins lay at y 483.0 to 522.7 um, the map pins at 483.0 to 574.4 um with map_data first,
the south pins at x 1,174.1 to 1,499.9 um, clk_core at 1,346.2 um and test_clk at 1,347.1 um. The spans and clock
pin positions of release 1.1 are those of the table, and the hand-off views of releases 1.1 and 1.2 carry them.

Power
-----

The block's grid has met1 rails, met4 straps and met5 straps. Only met5 reaches the outline, and its
horizontal straps end on the west and east edges, where the chip's met5 rings join them. Those strap ends are
the block's only supply pins.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - strap ends
     - y of the lower edge of the straps (um, R0)
     - size
   * - VDD
     - 66 on the west edge, 66 on the east edge
     - 29.12 + 27.2 k, k = 0 to 65
     - 1.6 x 1.6 um on met5
   * - VSS
     - 66 on the west edge, 66 on the east edge
     - 15.52 + 27.2 k, k = 0 to 65
     - 1.6 x 1.6 um on met5

The chip must join every strap end of both edges. The block's drop is held to its limit with the feed at all
264 ends (the specification, section Floorplan), so a strap end left open moves its current onto its
neighbours. The signal pins lie on met3 between y 1,042 and 1,098 um on the west edge and between 1,225 and
1,317 um on the east edge, so the chip's ring must leave met3 free in front of them for the port wires.

Static IR drop is limited to 3% of the supply on each rail (54 mV at 1.80 V), and that limit covers the whole
path from the chip's supply to the cells inside each copy. The block's own part is its drop from the strap ends,
with 4 mW in each SRAM. The chip may use on each rail what the block leaves of the 3%, from its supply to every
strap end of every copy.

.. list-table:: Drop and current of one copy, release 1.2 run
   :header-rows: 1

   * - rail
     - block's own drop
     - left to the chip
     - current, west and east edge
     - largest strap end
   * - VDD
     - 3.70 mV (0.205%)
     - 50.3 mV
     - 20.5 mA, 21.1 mA
     - 1.52 mA
   * - VSS
     - 3.86 mV (0.214%)
     - 50.1 mV
     - 20.8 mA, 20.9 mA
     - 1.34 mA

The run drew 75.0 mW from the workload at tt and 1.80 V (``power_mw`` of 75.009), against 75.011 mW in release 1.1
and 88.3 mW in release 1.0. The largest drop lies at the SRAM ``u_core.u_sla_bank0.u_ram`` on VDD and at
``u_core.u_sla_bank1.u_ram`` on VSS. The drop is that of the sign-off command's ir check, and the currents are
summed from the met5 segments at the strap ends in its current files (``build/signoff/dba/ir/VDD.current.csv`` and
``VSS.current.csv``). Release 1.1 gave the same drops and currents at the precision shown. In release 1.0 the drop
was 4.08 mV on VDD and 4.19 mV on VSS, and the largest edge current 24.9 mA. The SRAM views are typical only, so
the power, the currents and the drop are estimates.

``scripts/power_breakdown.py`` sorts the per-instance power table of the run
(``build/signoff/dba/power/instances.tsv``) into the groups of the specification, section Power and clock
gating. Each group gives its internal and switching power, and leakage is summed apart. The SRAM figure holds
the 4 mW a macro that the limits state besides their Liberty power.

.. list-table:: Power of the workload at tt by group, mW (instances)
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
     - release 1.2
   * - clock network
     - 11.225 (384)
     - 7.201 (593)
     - 7.213 (591)
   * - clock gates
     - 0 (0)
     - 0.015 (4)
     - 0.015 (4)
   * - registers
     - 17.548 (5,492)
     - 8.229 (5,460)
     - 8.229 (5,460)
   * - logic
     - 0.975 (28,255)
     - 0.979 (28,109)
     - 0.965 (28,074)
   * - SRAMs
     - 58.493 (8)
     - 58.493 (8)
     - 58.494 (8)
   * - leakage, all instances
     - 0.093
     - 0.093
     - 0.093
   * - total
     - 88.334 (34,139)
     - 75.011 (34,174)
     - 75.009 (34,137)

The saving of 13.3 mW comes from the registers behind the gates and the subtrees below them. In release 1.1 the
script also counts the cells that drive the gates' enables into the clock network, because they reach a gate input:
32 flops and 100 small logic cells, about 0.12 mW. Release 1.2 changes no group by more than 0.014 mW.

Keep-outs
---------

The abstract obstructs li1, met1 to met5, nwell and pwell over the whole outline, less the pin shapes. The chip
routes nothing across a copy, so the wires between copies, ports and framers run in channels around them.

The chip's rows must stop at least one row height (2.72 um) from every edge of a copy. A cell in a row that
touches the north or south edge reaches 0.24 um into the block with its rails. In the trial route of the
hand-off tests, 22 antenna diodes that the router put against the north and south edges gave 44 shorts with the
obstructions (one on li1 and one on met1 at each diode) without the halo, and none with it.

Spare cells
-----------

The finishing stage places 63 clusters of spare cells in release 1.6 for changes that are made in the metal
layers alone. Each cluster holds two each of nand2_1, nor2_1 and inv_1, one each of mux2_1, a21oi_1, o21ai_1 and
buf_4, one sdfrtp_1 and the conb_1 whose low output holds every spare input of the cluster (86.3 um2). Outputs are
open. Each spare flop is clocked from the ungated clk_core leaf net nearest to it and held in reset, and lies on
no scan chain. 27 clusters stand on a grid of 9 x 3 over the logic band, 32 at the eight SRAMs' faces (one for
each face; 30 in a fence of the face, and 2 just outside the fences, where no fence of the face had room), and 4
cover what the grid and the faces leave beyond about 300 um. A grid or cover cluster whose point has too little
room moves to the nearest point within 100 um that has it. No spare lies under another net's met1, so a pin of
a spare can be reached from met1 without moving a wire of the block. The worst Manhattan distance from a logic
cell to the centre of the nearest cluster is 296 um, at (707, 1786). Release 1.4 placed 62 clusters on its
layout by the same rules.

A metal-only change takes a spare gate by cutting its input from the cluster's tie net and wiring it to the nets
of the change, and wires its open output. A gate on an SRAM pin net should come from the cluster of that macro
face. A spare flop is used by cutting D, and RESET_B or SCE as needed, from the tie net. Its clock pin is already
on a leaf of the clk_core tree, so it needs no new clock wiring, but it stays off the scan chains unless the
change also restitches a chain, and the test program must then count it. The tie nets and the spare flops' clock
connections are the only wires of the spares.

.. image:: images/dba_spares.png
   :width: 640
   :alt: the 63 spare clusters of release 1.6, highlighted over the finished layout

The picture is drawn by ``make -f tools/finish.mk finish-image`` (with IMAGE_PIXELS=900 in the environment) and
reduced to 64 colours, as the README's picture to 256 colours.

.. include:: spare_map.rst

SRAM clock gates
----------------

Release 1.6 stops the clock pins of the eight SRAMs whenever a port has no access (specification, section SRAM
clock gates). Each of the 16 macro clock pins has a clock gate of its own, open for each selected edge of its port,
for the edge after each run of them, which ends the access in the macro, and while rst_core_n is asserted. The
macros' clock pins then see 2.4% to 11.7% of the clk_core edges in the workload, and the plan estimates the
workload power at tt at 50.1 mW for the routed layout and 50.5 mW for the finished one, against 75.4 mW for
release 1.5. The goals of the sign-off configurations are 52.6 and 53.0 mW.

The 16 gates stand in the clock root fence in the middle of the logic band, with the four older gates, and each
drives a subtree of its own across the band to its macro pin. The fence grows from 30 to 40 um for them (section
Clocks).
A macro pin's insertion at ss is budgeted at 0.74 ns to the core mux, 0.35 to 0.42 ns through its gate and the
rest in its subtree, within 3.35 ns on the sign-off extraction and 3.5 ns with the fill seen, and the macro pins
count as sinks of clk_core within its 0.6 ns skew. Each gate's enable comes from three flops in its wrapper at the
macro face and crosses the band to the fence, with about 9.7 ns of the clk_core period for its logic and wire.

The chip sees these changes:

* The macro clock pins are behind gates, so the SRAM paths, the timing views and the power of release 1.6 are
  the new layout's. The gates pass every edge in scan shift (scan_en high).
* In capture each SRAM gate follows its functional enable from the loaded pin drivers and closing flops. The
  SRAMs still give unknown data until they are written, as before.
* After a scan test the macros hold the select of the last shift edge, and after power-up an unknown one.
  rst_core_n must be asserted before functional use in either case, so that the open gates give each macro a
  deselected edge (design review, section Release 1.6, G2). Its minimum length is unchanged (interface
  description, section Reset minimum lengths).
* The 16 closing flops are scan flops on the clk_core chains, so the chains and the shift length change
  (section Scan chains).
* The outline, the pins, their shapes, directions and uses, and the supply pins are those of release 1.2. The
  abstract's antenna figures are those of the new layout's wiring.

Clocks
------

The chip drives three clocks into each copy. The block makes clk_map and clk_us itself by dividing clk_core by 2
and 4, so the chip supplies no divided clock.

.. list-table:: Clock pins, capacitance from the ss views of the release 1.2 run
   :header-rows: 1

   * - pin
     - frequency
     - period
     - capacitance
     - notes
   * - clk_core
     - 77.76 MHz
     - 12.86 ns
     - 41.9 fF
     - from the chip's PON clock synthesizer
   * - hclk
     - 50 MHz
     - 20.0 ns
     - 64.8 fF
     - asynchronous to clk_core
   * - test_clk
     - 20 MHz
     - 50.0 ns
     - 45.2 fF
     - scan test only (shift and capture)

Each clock pin must be driven from one of the chip's clock buffers. The block was closed with a ``clkbuf_8``
driving each clock pin and a transition limit of 0.40 ns at every pin, and the views carry the same limit.

The dividers start at the first frame_sync that comes at least 14 clk_core cycles after rst_core_n rises, and
a later frame_sync realigns them (the specification, section Clocks). frame_sync is a one-cycle pulse at 8 kHz,
sampled by clk_core, and the count is 0 in the cycle in which the sampled pulse is seen. The chip's upstream
and downstream framers must keep a copy of the same divider, started and realigned by the same pulse in the
same clk_core cycle, because the upstream and map ports are timed on clk_us and clk_map. The pulse must reach
all four copies and the framers' dividers in the same clk_core cycle.

The block contains twenty integrated clock gates (``sky130_fd_sc_hd__sdlclkp_4``) at the root of the clk_core
tree. They sit in the clock root fence on the output of the core test mux, beside the divider flops. Four gate the
two grant lanes and the level search (2,911 registers) and the stored registers of the register interface (449),
each with a subtree of its own that the tree builder balanced against the ungated trunk. The other sixteen, from
release 1.6, gate the SRAM clock pins, each through a branch of its own to its macro pin (section SRAM clock
gates). The fence is 40 um square from release 1.6 (30 um before), which the 37 root cells fill to 41%. The gates'
test enable is scan_en, which matters for the chip's scan test:

* In shift, scan_en holds every gate open, so the gated registers shift on test_clk like the rest, in the
  chains of section Modes. The gates' latches are on no chain.
* In capture (test_mode high, scan_en low at the capture edge), each gate follows its functional enable, which
  is decoded from the state that the chains have loaded. A gated register takes the capture edge only when that
  state opens its gate (the specification, section Power and clock gating), so the chip's pattern generation
  must model the four gates and their latches. Mode capture times scan_en into each gate's test enable as well
  as into the scan flops.
* In func, scan_en must stay at 0 as before. The gates then open in reset, while the engine computes, and on
  register accesses and counter events.

.. list-table:: Insertion from the clock pin in the hand-off views, earliest, mean and latest (ns)
   :header-rows: 1

   * - clock
     - mode
     - ss
     - tt
     - ff
   * - clk_core
     - func
     - 2.723, 2.882, 2.939
     - 1.513, 1.580, 1.642
     - 1.033, 1.072, 1.126
   * - clk_map
     - func
     - 2.887, 2.909, 2.968
     - 1.522, 1.547, 1.572
     - 1.011, 1.035, 1.047
   * - clk_us
     - func
     - 2.781, 2.900, 2.911
     - 1.454, 1.533, 1.542
     - 0.959, 1.022, 1.029
   * - hclk
     - func
     - 1.542, 1.547, 1.578
     - 0.844, 0.847, 0.853
     - 0.568, 0.576, 0.579
   * - test_clk
     - shift
     - 2.980, 3.145, 3.269
     - 1.660, 1.730, 1.789
     - 1.128, 1.174, 1.227
   * - test_clk
     - capture
     - 2.980, 3.145, 3.269
     - 1.660, 1.730, 1.789
     - 1.128, 1.174, 1.227

These figures are mid arrivals at the registers, counted from a sharp edge at the pin with each corner's SPEF,
as the model sessions of ``make handoff`` report them (``build/handoff/reports/model_MODE_CORNER.txt``). They
leave out the two divider flops and the SRAM clock pins. clk_map and clk_us include the divider flop and its
buffer.

The clock measurement of the release 1.2 run (``build/flow/clocks/clock_tree.txt``) gives the range over the
registers and SRAM clock pins, timed with the parasitics that the sign-off command extracted, and the sign-off
command's clocks check gives the mean arrival at the registers.

.. list-table:: Insertion from the clock pin in the release 1.2 run (ns)
   :header-rows: 1

   * - clock
     - mode
     - ss, range
     - ss, mean
     - tt, mean
     - ff, range
     - ff, mean
   * - clk_core
     - func
     - 2.939 to 3.177
     - 3.105
     - 1.722
     - 1.126 to 1.238
     - 1.171
   * - clk_map
     - func
     - 3.090 to 3.192
     - 3.108
     - 1.673
     - 1.103 to 1.143
     - 1.121
   * - clk_us
     - func
     - 2.987 to 3.143
     - 3.099
     - 1.662
     - 1.050 to 1.116
     - 1.110
   * - hclk
     - func
     - 1.876 to 1.930
     - 1.879
     - 1.040
     - 0.702 to 0.709
     - 0.705
   * - test_clk
     - shift
     - 3.205 to 3.499
     - 3.376
     - 1.868
     - 1.214 to 1.333
     - 1.266
   * - test_clk
     - capture
     - 3.205 to 3.499
     - 3.376
     - 1.868
     - 1.214 to 1.333
     - 1.266

clk_core stays within its insertion target of 3.5 ns at ss (latest late arrival 3.336 ns), with a skew of 0.193 ns
within the domain. The registers behind the gates arrive at 3.094 to 3.151 ns at ss, inside the range of the
ungated ones, so no gated branch sets the insertion. test_clk reaches every register and SRAM clock pin through the
same trees in shift and in capture, and the two modes measure alike. The measurement gave clk_core 2.902 to
3.139 ns at ss in release 1.1 and 2.955 to 3.296 ns in release 1.0.

The chip must balance the flops that drive and receive each copy's ports against these figures, that is to
the arrival at the block's clock pin plus the mean insertion of the port's clock. The views ask for hold times
at the pins of up to a few nanoseconds after the clk_core edge at the pin (table below), because the block's own
registers see that edge about 3.0 ns later at ss. A chip flop clocked much earlier than the block's registers
misses hold at these pins.

The timing views have no clk_map or clk_us of their own, so every upstream and map pin is related to clk_core.
At the chip the framers' divided clocks are generated clocks of clk_core, and these paths need the multicycles
of the clock that captures or launches them inside the block.

.. list-table:: Multicycles of the port paths at the chip
   :header-rows: 1

   * - pins
     - from
     - to
     - setup
     - hold
   * - ``us_*``
     - the framer's clk_us
     - clk_core
     - ``set_multicycle_path 4 -setup -end``
     - ``set_multicycle_path 3 -hold -end``
   * - map_ready
     - the framer's clk_map
     - clk_core
     - ``set_multicycle_path 2 -setup -end``
     - ``set_multicycle_path 1 -hold -end``
   * - ``map_valid``, ``map_data``, ``map_first``, ``map_last``
     - clk_core
     - the framer's clk_map
     - ``set_multicycle_path 2 -setup -start``
     - ``set_multicycle_path 1 -hold -start``

Without them the chip would time the upstream port against one clk_core period, and the map port against a
clk_core edge on which clk_map does not rise. The chip SDC of mode func carries all six, and the negative tests
of the four-copy run report each one that is left out (section Chip-level constraints).

.. list-table:: Checks and delays at the pins in func, hand-off views of the release 1.2 run (ns)
   :header-rows: 1

   * - pins
     - related pin
     - setup, hold at ss
     - setup, hold at ff
     - clock to output at ss
     - clock to output at ff
   * - ``us_*``
     - clk_core
     - -0.88, 2.11
     - -0.38, 0.77
     -
     -
   * - map_ready
     - clk_core
     - 1.62, 1.85
     - 0.45, 0.72
     -
     -
   * - ``map_valid``, ``map_data``, ``map_first``, ``map_last``
     - clk_core
     -
     -
     - 3.98 to 4.42
     - 1.38 to 1.50
   * - frame_sync
     - clk_core
     - -0.83, 1.71
     - -0.43, 0.73
     -
     -
   * - AHB inputs
     - hclk
     - 0.85, 1.13
     - 0.32, 0.39
     -
     -
   * - hrdata, hreadyout, hresp
     - hclk
     -
     -
     - 2.89 to 3.75
     - 1.03 to 1.30

The table gives the worst pin of each group at the first entry of each table of the views, with a sharp edge and
the pin's own load. In func the scan outputs have no arc, because test_mode holds them low. In shift and capture
every port is related to test_clk, and the views of the two modes differ only at scan_en. The shift views have no
arc there, because the mode holds scan_en at 1, while the capture views carry a setup and a hold check against
test_clk (setup 5.43 ns and hold 2.23 ns at ss, 1.92 ns and 0.89 ns at ff). The delay arcs of the views do not
carry the SDC's derates of 5%, while their setup and hold checks do. Clock to output in the views is therefore
shorter than in the block's own derated timing by about the late derate, and the chip must apply its own derates to
the block's arcs.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - scope
     - assertion and release
     - minimum low time
   * - rst_core_n
     - clk_core, the dividers, clk_map and clk_us
     - asynchronous assertion, released through two flops on clk_core, the divided clocks stop low while it is
       low
     - 2 clk_core cycles (25.7 ns)
   * - rst_us_n
     - burst monitor and the sending side of the record crossing
     - synchronized on clk_us in both directions
     - 3 clk_us cycles (154.3 ns)
   * - rst_map_n
     - map builder and the receiving side of the grant crossing
     - synchronized on clk_map in both directions
     - 3 clk_map cycles (77.2 ns)
   * - hresetn
     - AHB side of the register interface
     - asynchronous assertion, released on an hclk edge as AHB-Lite requires
     - 2 hclk cycles (40.0 ns)

The divided clocks count from the first frame_sync after rst_core_n, so rst_us_n and rst_map_n must be counted
in cycles of the running divided clocks. The framer must not start an interval or a frame in the first eight
clk_us cycles after the divider starts. In func, rst_core_n, rst_us_n and rst_map_n need no clock relation at
the chip. Inside the block the path from each of these pins to its synchronizers is held to one clk_core period.
hresetn is an AHB input and has the AHB budget. While test_mode is high, rst_core_n and hresetn have no effect.
rst_us_n and rst_map_n still act through their synchronizers, which run on test_clk in a scan test, so during a
test the chip must either hold them high or drive them within the test budget against test_clk (section Capture
cycle). What
each reset does alone and together is given in the specification, section Resets, and in the interface
description, section Requests that meet.

Port budgets
------------

The block's SDCs give the chip a share of each period at every port, counted from the mean arrival of the
port's clock at the block's registers. An input may arrive at the pin up to its input delay after that edge, and
an output leaves the chip its output delay before the next one. Every minimum is 0, so no input may change
before the clock edge at the block's registers.

.. list-table:: Budgets of the chip in func
   :header-rows: 1

   * - interface
     - ports
     - clock, period
     - input delay
     - output delay
   * - upstream (west)
     - ``us_valid``, ``us_class[15:0]``, ``us_alloc[8:0]``, ``us_start``, ``us_end``, ``us_sof``
     - clk_us, 51.44 ns
     - 23.1 ns
     -
   * - map (east)
     - ``map_ready`` in, ``map_valid``, ``map_data[63:0]``, ``map_first``, ``map_last`` out
     - clk_map, 25.72 ns
     - 12.9 ns
     - 12.9 ns
   * - frame sync (south)
     - ``frame_sync``
     - clk_core, 12.86 ns
     - 5.1 ns
     -
   * - AHB-Lite (south)
     - ``hresetn``, ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready`` in, ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out
     - hclk, 20.0 ns
     - 8.0 ns
     - 9.0 ns
   * - scan (north)
     - ``scan_in[11:0]``, ``scan_out[8:0]``
     - clk_core, 12.86 ns
     - 5.144 ns
     - 5.144 ns
   * - scan (north)
     - ``scan_out[9]``, ``scan_out[10]``, ``scan_out[11]``
     - clk_map, clk_us, hclk
     -
     - 10.288, 20.576, 8.0 ns

test_mode holds every scan output low in func, so the scan budgets of that mode time nothing. They are kept so
that every port has a budget in every mode.

In shift and capture every port has 20.0 ns of the 50.0 ns test_clk period, in and out. The block was closed with a
``buf_4`` driving each data input, a ``clkbuf_8`` at each clock pin and 20 fF on each output, so the chip's
drivers must be as strong and its loads no larger, and every pin must see 0.40 ns of transition at most.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core with the divided clk_map and clk_us, and hclk
   * - shift
     - 1
     - 1
     - test_clk on all four trees, the dividers bypassed, the asynchronous resets held inactive
   * - capture
     - 1
     - timed input, 0 at the capture edge
     - as in shift, with rst_us_n and rst_map_n acting through their synchronizers

test_mode is static and is held by the chip for the whole of a mode. Each copy has twelve chains (scan_in and
scan_out 0 to 11, section Scan chains), so the four copies bring 48 chains to the chip's test controller. test_mode
high with scan_en low is the capture cycle of a scan test (the specification, section Modes), in which the clock
gates follow their functional enables (section Clocks). Each of the three modes has its own constraints and timing
views.

Scan chains
-----------

Each chain runs from scan_in[N] to scan_out[N] through the registers of one clock domain, in the order of the chain
list that the layout writes (``build/flow/scan/chains.txt``, the same list in ``build/finish/scan/chains.txt`` for
the finished layout). The 63 spare flops of release 1.6 are on no chain: their scan enable, scan input and data
input are tied low and they are held in reset, so they neither shift nor capture. A chain of N flops is loaded or
unloaded with N test_clk edges.

.. list-table:: Flops on each chain
   :header-rows: 1

   * - chains
     - clock
     - release 1.2
     - release 1.3
     - release 1.6
   * - 0, 3, 6
     - clk_core
     - 563 each
     - 564, 565, 564
     - 565, 566, 566
   * - 1, 2, 4, 5, 7, 8
     - clk_core
     - 564 each
     - 564 each
     - 566 each
   * - 9
     - clk_map
     - 116
     - 116
     - 116
   * - 10
     - clk_us
     - 163
     - 163
     - 163
   * - 11
     - hclk
     - 140
     - 140
     - 140

In release 1.3 the four new flops (``u_registers.set_idle[1:0]`` and ``u_core.u_sequencer.idle_select[1:0]``) are
stitched into the three chains of 563 flops, two of them into chain 3. The clk_core chains then hold 5,077 flops,
and the longest, chain 3, holds 565, so the test program needs 565 shift edges to load or unload a pattern, one
more than in release 1.2. Release 1.6 is a new layout, whose chains are stitched anew by placement: the clk_core
chains hold 5,093 flops with the 16 closing flops of the SRAM gates, chain 0 holds 565 and every other clk_core
chain 566, so the test program needs 566 shift edges, and the order of the flops on each chain is that of
``build/flow/scan/chains.txt`` of the release run.

Capture cycle
-------------

A scan test runs on test_clk alone. Every shift edge and every capture edge is a rising test_clk edge, and the
block times every path among its registers, its SRAMs, its clock gates and its ports on that one clock in mode
capture, including the transfers that cross between its functional clocks in func. The test program must keep
this order:

1. With test_clk low, test_mode rises, and it stays high until the test ends. rst_core_n and hresetn are then
   ignored. rst_us_n and rst_map_n are held high, or driven by the test controller within the test budget.
2. scan_en rises, and the chains are loaded with at most 566 test_clk edges (565 in releases 1.3 to 1.5, 564 in
   release 1.2).
3. scan_en falls after the last shift edge. It is an input of mode capture with the port budget (not before
   the edge, and at most 20.0 ns after the mean arrival of test_clk at the block's registers), so the capture
   edge may be the next test_clk edge, and no dead cycle is needed.
4. One or more capture edges follow with scan_en low. Every register loads its functional next state, and each
   clock gate passes an edge only where the loaded state opens it.
5. scan_en rises after the last capture edge, with the same budget, and the chains are unloaded while the next
   pattern is loaded.
6. To return to func, the resets are asserted before test_mode falls and released after it, as at power-up.

The chip's capture constraints give scan_en an input delay against test_clk, and test_mode stays a case (section
Four copies). In capture a rst_us_n or rst_map_n that falls acts at the third rising test_clk edge, as it does
at the third edge of its own clock in func.

.. list-table:: Registers that hold unknown values in capture
   :header-rows: 1

   * - registers
     - why
     - known again
   * - the read capture registers of the eight SRAM wrappers (``port0_rdata`` and ``port1_rdata``, 64 in each
       wrapper) and what they feed
     - the SRAMs are on no chain, and their arrays and read data hold what the last access left, unknown from
       power-up
     - once the pattern has written the word that it reads, in an earlier capture cycle of the same test
   * - the divider flops ``u_clocks.u_divider.u_map_flop`` and ``u_us_flop``
     - they are on no chain, and their reset is held inactive while test_mode is high
     - after the first test_clk edge, and their outputs reach only the deselected inputs of the test muxes
   * - the latches of the four clock gates
     - they are on no chain
     - transparent while test_clk is low, so they follow the loaded state before each capture edge

Every other register holds what the chains loaded, so pattern generation must model the SRAMs as unknown
sources and the four gates with their latches.

Four copies
-----------

Arrangement
~~~~~~~~~~~

The four copies stand in one column, copy 0 (port 0) at the south, between the upstream framer on the west and
the downstream framer on the east. Each copy then has its upstream edge toward the upstream framer and its map
edge toward the downstream framer. Copies 0 and 2 are placed in MX and copies 1 and 3 in R0. The AHB edges
(south in R0, with frame_sync) of copies 0 and 1 face each other across channel B, and those of copies 2 and 3
across channel D. The clock edges (north in R0, with the resets and scan) of copies 1 and 2 face each other across
channel C, and those of copies 0 and 3 face channels A and E at the ends of the column.

::

    north
       upstream  | west |  channel E   clocks and scan of copy 3         | east |  downstream
       framer    |      |  copy 3      R0                                |      |  framer
                 |      |  channel D   AHB and frame_sync of copies 2, 3 |      |
                 |      |  copy 2      MX                                |      |
                 |  (*) |  channel C   clocks and scan of copies 1, 2    |      |
                 |      |  copy 1      R0                                |      |
                 |      |  channel B   AHB and frame_sync of copies 0, 1 |      |
                 |      |  copy 0      MX                                |      |
                 |      |  channel A   clocks and scan of copy 0         |      |
    south

    (*) frame_sync flop, clock roots and AHB fabric

The frame_sync flop, the root buffers of clk_core, hclk and test_clk, the AHB fabric's ports for the four copies
and the ends of the 48 scan chains sit at the west end of channel C, in the middle of the column. The chip brings
its bus, clk_core from the PON clock synthesizer, hclk, test_clk and the test controller's wires to that point, so
the upstream framer must leave a gap there.

.. list-table:: Origins from the lower-left corner of the arrangement (um)
   :header-rows: 1

   * - copy
     - orientation (DEF)
     - x
     - y
   * - 3
     - R0 (N)
     - 88.32
     - 5,671.20
   * - 2
     - MX (FS)
     - 88.32
     - 3,775.36
   * - 1
     - R0 (N)
     - 88.32
     - 1,920.32
   * - 0
     - MX (FS)
     - 88.32
     - 24.48

An origin is the lower-left corner of the placed outline, as DEF gives it. The corner of the arrangement (the
west side of the west channel and the south side of channel A) must lie on the chip's grid of 0.92 um in x and
2.72 um in y, and every origin then does too. The arrangement takes 2,601.76 x 7,499.04 um (19.51 mm2), 9.5%
more than the four outlines.

In MX a pin of the west or east edge at y from the origin in R0 moves to H - y, where H is the outline height. The
upstream pins of copies 0 and 2 therefore lie between H - 1,098.0 and H - 1,042.0 um above their origins
(705.4 to 761.4 um), and those of copies 1 and 3 between 1,042.0 and 1,098.0 um. The framers should place the
pins of each port in line with those of its copy, so that the port wires cross the vertical channels straight on
met3.

Channels
~~~~~~~~

The chip routes nothing across a copy, so every wire between the copies, the framers and the chip's logic runs
in the channels. Along a horizontal channel the wires run on met3 (pitch 0.68 um) and along a vertical channel
on met2 (0.46 um), the preferred directions of the platform. met1 is left to the cells of the channel rows, and
met4 to crossings and the supply. A channel is as wide as its tracks plus one row height (2.72 um) at each copy
edge it touches (section Keep-outs), rounded up to whole rows in y and to 0.92 um in x, so that the copies stay
on the grid.

.. list-table:: Channel widths
   :header-rows: 1

   * - channel
     - between
     - wires along it
     - tracks (um)
     - width (um)
   * - A, E
     - the chip and copy 0 (copy 3)
     - 32, the north-edge pins of one copy
     - 21.76
     - 24.48 (9 rows)
   * - B, D
     - copies 0 and 1 (2 and 3)
     - 125: 54 AHB inputs shared by both copies, hsel and the 34 AHB outputs of each copy, frame_sync
     - 85.00
     - 92.48 (34 rows)
   * - C
     - copies 1 and 2
     - 66: the 32 north-edge pins of each copy, frame_sync and clk_core to the downstream framer
     - 44.88
     - 51.68 (19 rows)
   * - west
     - the upstream framer and the copies
     - 186 beside copies 1 and 2: 125 to channel B or D, 32 to channel A or E, the 29 upstream wires of the copy
     - 85.56
     - 88.32
   * - east
     - the copies and the downstream framer
     - 68, the map wires of one copy
     - 31.28
     - 43.24, set by the supply rings

The shared AHB inputs are hresetn, haddr, htrans, hwrite, hsize, hwdata and hready, which fork to both copies
in the channel. The upstream and map wires are counted in the vertical channels so that the wires of one copy
can jog there when the framer's pins do not line up. Besides wires, the channels hold rows of chip cells one row
from the copies (repeaters, the frame_sync tree and the shared logic in channel C) and the chip's met5 supply.

Frame sync distribution
~~~~~~~~~~~~~~~~~~~~~~~

One flop on clk_core at the west end of channel C launches frame_sync. A buffer tree carries it to the frame_sync
pins of the four copies (in channels B and D, 1,322.27 um east of each copy's origin) and to the start inputs of
both framers' dividers. Each branch is a single-cycle path on clk_core with no exception, so all six endpoints
take the pulse on the same clk_core edge as long as each meets setup and hold. The short branches (the upstream
framer's, next to the flop) are padded to the delay of the longest, so that all endpoints keep the same margins.

The budget is the block's input delay of frame_sync, 5.1 ns of the 12.86 ns period, counted from the mean
clk_core arrival at the copies' registers. The launch flop must be clocked at that arrival (section Clocks), and
the clk_core skew between the flop, the copies' registers and the framers' divider flops comes out of the same
5.1 ns.

.. list-table:: Budget of the frame_sync tree at ss
   :header-rows: 1

   * - item
     - value
   * - input delay of frame_sync
     - 5.1 ns
   * - setup uncertainty of clk_core (3%), late derate
     - 0.386 ns, 5%
   * - launch flop (``dfxtp_4``), clock to output
     - 0.66 ns
   * - one stage, ``buf_8`` driving 0.5 mm of met3 and the next ``buf_8``
     - 0.44 ns, 0.30 ns transition
   * - longest wire within the budget
     - 8.8 stages, about 4.4 mm
   * - longest branch of the arrangement
     - 3.25 mm, 7 stages
   * - flop to pin on that branch
     - 3.72 ns, 4.29 ns with uncertainty and derate
   * - left of the budget
     - 0.81 ns

The stage delays come from the kit's ss Liberty (``sky130_fd_sc_hd__ss_100C_1v60``) with the platform's met3
capacitance of 0.215 fF/um. The wire's resistance adds less than 10 ps to a stage, and the 0.81 ns left covers a
fifth more wire capacitance than the platform's figure. The longest branch runs from the west end of channel C
down the west channel beside copy 1 and along channel B to copies 0 and 1, or up to channel D for copies 2 and 3.
The branch to the downstream framer crosses channel C (2.56 mm).

The views ask less than this budget for setup. Their hold times at the frame_sync pin (section Clocks) are shorter
than the mean insertion of clk_core at ss and at ff, so a launch flop clocked with the copies' registers meets hold
with no added delay.

Supply of four copies
~~~~~~~~~~~~~~~~~~~~~

Each copy takes its supply from the chip's met5 rings at its west and east edges. Section Power gives the current
of one copy and the share of the 3% that is left to the chip on each rail. That share applies at every strap end of
every copy, while the chip's shared supply carries all four copies at once. The four copies draw 167 mA on each
rail, 82 to 83 mA from the west rings and 83 to 85 mA from the east rings.

One ring for each rail runs along the west side of the column and one along the east side. The strap ends of VDD
and VSS alternate every 13.6 um on the same met5 edge, so only the ring next to the edge meets its strap ends on
met5. The strap ends of the other rail reach their ring through met4 under the first ring, with via4 at both ends.
The chip's met5 straps in channels A to E join the west and east rings of each rail and feed them from the chip's
grid.

Currents add wherever copies share a ring. A segment of length L fed at both ends, with a current I drawn evenly
along it, drops I x R / 8 at its middle, where R = 0.0285 ohm x L / W for met5 of width W. With a feed in every
channel, a segment carries the current of one copy edge (21.1 mA, the larger edge current of the release 1.2 run)
over one outline height. Fed only at the ends of the column, it carries the edge currents of four copies over the
whole column, and its drop is about 17 times larger.

.. list-table:: Drop at the middle of a ring segment, currents of the release 1.2 run
   :header-rows: 1

   * - ring width
     - fed in every channel (L = 1,803.36 um, 21.1 mA)
     - fed at the ends of the column only (L = 7,499.04 um, 84.5 mA)
   * - 10 um
     - 13.6 mV
     - 226 mV
   * - 20 um
     - 6.8 mV
     - 113 mV
   * - 30 um
     - 4.5 mV
     - 75 mV

The rings should be at least 20 um wide and fed in every channel. They then take 6.8 mV of the 50.1 mV left to the
chip, and 43.3 mV remain for the chip's grid from its supply to the channel straps. With the currents of release
1.0 they took 8.0 mV of 49.8 mV.

Fill and density
~~~~~~~~~~~~~~~~

From release 1.4 the block carries its own fill: decaps and plain fill cells in the rows, and metal fill on met1
to met5 (specification, section Finishing stage of release 1.4). The abstract obstructs every layer over the whole
outline, and the chip's fill step must treat each outline as a blockage on every layer that it fills (diffusion,
poly, li1 and met1 to met5), because fill there would land on the block's own shapes and fill, which the abstract
hides. The block keeps its metal fill 1.5 um inside the outline on met1 to met4 and 3.2 um on met5, so the chip's
wires and fill may come up to the outline at their own spacing from it.

The kit's density rules are judged in windows of 700 x 700 um stepped by 70 um: FOM 33% to 57%, li1 and met1 to
met4 35% to 60%, met5 45% to 76%. Its KLayout deck (``libs.tech/klayout/drc/met_min_ca_density.lydrc``), which the
sign-off command runs with ``[decks] density``, judges the whole die only. ``scripts/layer_density.py`` measures
every window of FOM (diff, tap and FOM fill), li1 and met1 to met5 on a GDS, drawn and pin datatypes and the
layer's fill, prints the whole-die density and the worst window of each layer, and exits 1 when any window is out
of range (2 when the GDS can't be measured). ``scripts/test_layer_density.py`` holds it to cells of known density
and to bad inputs (13 passed, 0 failed). On the unfilled release 1.3 GDS it fails on every window of every layer.

.. list-table:: Density of the block in 700 um windows (459 windows)
   :header-rows: 1

   * - layer
     - rule
     - release 1.3, whole die
     - release 1.3, worst window
     - release 1.4, whole die
     - release 1.4, lowest window
     - release 1.4, highest window
     - release 1.4, windows out of range
   * - FOM
     - 33% to 57%
     - 7.7%
     - 0.6%
     - 28.9%
     - 24.1%
     - 43.2%
     - 227
   * - li1
     - 35% to 60%
     - 14.0%
     - 7.2%
     - 40.2%
     - 38.1%
     - 55.0%
     - 0
   * - met1
     - 35% to 60%
     - 20.5%
     - 16.5%
     - 40.3%
     - 36.5%
     - 53.8%
     - 0
   * - met2
     - 35% to 60%
     - 10.2%
     - 1.3%
     - 40.0%
     - 35.4%
     - 53.1%
     - 0
   * - met3
     - 35% to 60%
     - 5.1%
     - 1.1%
     - 39.0%
     - 36.5%
     - 40.4%
     - 0
   * - met4
     - 35% to 60%
     - 10.6%
     - 6.9%
     - 39.0%
     - 38.7%
     - 39.2%
     - 0
   * - met5
     - 45% to 76%
     - 11.7%
     - 11.7%
     - 48.2%
     - 47.4%
     - 49.5%
     - 0

Every window meets the rule on li1 and met1 to met5. The windows that stay short of FOM lie over the macro rows.
An SRAM averages about 10% FOM over its outline (10.1% for the 1 kbyte macros, 10.9% for the 2 kbyte ones), and
a window there is up to 58% SRAM. With the SRAMs at those figures and every other point of a window at the 57%
maximum, 44 of the 459 windows still stay under 33%, the lowest at 30.4% (the window at (70, 1120) um, 57.8%
SRAM), so no cell or fill that the block may draw can bring them into range. These windows are listed as open
(``tb/pending``, metal-fill).

No other arrangement of the macros at this size can meet the rule either. The block as a whole has 28.9% FOM
with its decaps, and its area outside the macros 40.4%. A 2 kbyte macro is 683 x 417 um, and the windows step by
70 um, so whatever its place, one window holds at least 630 x 417 um of it, 53.6% of the window. Even at 57%
everywhere else that window reaches only 32.3% FOM. The chip can meet the rule over the block only with SRAM
views that carry their own diffusion fill, or with a waiver of the FOM rule over the macros of each outline. The chip's density check will report them whatever the chip fills, since the chip cannot fill over a
copy. They need a waiver of the FOM rule over the macro rows of each outline, or SRAM views that carry their own
diffusion fill. Met1 and met2 reach 35% there only with fill clipped to the minimum spacing beside the wires
(specification, section Metal fill). That fill adds capacitance that the sign-off extraction does not see, and
that the hand-off views carry (section Hand-off views; the README gives the fill's effect on slack).

The fill-rule check ``scripts/check_fill.py`` holds every fill shape to its layer's width, area and spacing rules
(li.1, li.3, li.6, m1.1 to m5.4 with the wide-metal spacings) against other fill and all drawn metal, and to the
keep-off from the outline, because the sign-off DRC deck does not read the fill layers and the sign-off LVS
checks them only for shorts. ``scripts/test_check_fill.py`` holds it to good fill and to each bad kind (30
passed, 0 failed).

The rows hold the kit's sky130_ef_sc_hd__decap_12. The platform's merged cell LEF gives it the class BLOCK and no
site, where the kit's own LEF of the ef cells gives it CORE SPACER and the site unithd. A tool that reads the
platform's LEF takes each of the block's ef decaps for a macro. The block's own sign-off reads a copy of the
platform's LEF with the kit's header for that cell (``scripts/kit_lef_class.py``), and a chip flow that reads the
block's GDS with the platform's LEF should do the same.

Chip-level constraints
~~~~~~~~~~~~~~~~~~~~~~

The constraints of a top with the four copies (instances u_dba0 to u_dba3) are
``constraints/chip/dba_x4_func.sdc``, ``constraints/chip/dba_x4_shift.sdc`` and
``constraints/chip/dba_x4_capture.sdc``, one for each mode, and the copies are timed with the hand-off views of
the same mode. They are arranged by clock:

* clk_core is created at the chip's source and reaches the four clk_core pins, the frame_sync flop and the
  framers' flops. The upstream framer's clk_us (clk_core divided by 4) and the downstream framer's clk_map
  (divided by 2) are generated clocks of clk_core on the framers' divider flops.
* The upstream and map pins of each copy carry the multicycles of section Clocks, each with its reason beside it.
* frame_sync is a single-cycle path on clk_core.
* The AHB pins are timed on hclk, which is asynchronous to clk_core.
* In shift and capture, test_clk drives the test_clk pins of the four copies, and every port of a copy is timed
  against it. clk_core and hclk are held at 0.
* test_mode and scan_en each run from one chip pin to all four copies. Both are held at 0 in func and at 1 in
  shift. In capture test_mode is held at 1, and scan_en has an input delay on test_clk of 20.0 ns ``-max`` and
  0.3 ns ``-min``, counted from the clock at the chip's flops that drive the scan chains.

The copies' capture views carry a setup and a hold check at scan_en and no arc at test_mode (section Clocks). The
``-min`` of 0.3 ns on scan_en is that of the chip's other inputs. The hold slack at scan_en is +0.493 ns at ff
(table below), so a ``-min`` of 0.0 would still meet hold.

The four-copy run times the copies in a small top, ``dba_x4``, in which flops of the chip drive and sample every
data pin and chains of delay cells stand for the chip's clock tree (run record Four copies timed with the chip
constraints). ``make chip-sta`` runs it on the views in ``build/handoff``. From release 1.3 the target first brings
those views up to date from the change's layout in ``build/eco``, so HANDOFF and ECO_BUILD must be given together
when the views come from another layout. The figures below come from ``make chip-sta`` and its tests in the release
1.2 run (``build/chip-sta``), on the views that ``make handoff`` built there.

In func, each copy holds its scan outputs low, and its func views have no arc to them, so the func SDC puts case
analysis 0 on the copies' scan_out pins. Without it the chip's flops that sample them were 48 unconstrained
endpoints (12 for each copy).

.. list-table:: Port paths of each copy in the four-copy run, worst slack over the four copies and its port group
   :header-rows: 1

   * - mode, corner
     - paths a copy
     - setup (ns)
     - hold (ns)
     - result
   * - func ss
     - 399
     - +9.012 (resets)
     - +0.673 (map outputs)
     - pass
   * - func ff
     - 399
     - +11.187 (resets)
     - +0.166 (map outputs)
     - pass
   * - shift ss
     - 422
     - +43.102 (map_ready)
     - +0.775 (map outputs)
     - pass
   * - shift ff
     - 422
     - +46.654 (map_ready)
     - +0.128 (map outputs)
     - pass
   * - capture ss
     - 424
     - +19.695 (scan_en)
     - +0.775 (map outputs)
     - pass
   * - capture ff
     - 424
     - +25.278 (scan_en)
     - +0.128 (map outputs)
     - pass

Every port path of every copy is timed, no endpoint is unconstrained and no constraint matches nothing. The copies
differ by at most 6 ps, and only at the reset and scan pins. Capture times the same port paths as shift with the
same slacks, and adds the two paths from scan_en to each copy (setup and hold), which set its worst setup at ss and
ff. The smallest hold slacks are those of the map outputs in every mode at ff, where the delay chains of the top
clock the capturing flops of the chip up to 0.07 ns later than the mean arrival at the copies' registers.

The negative tests (``make chip-sta-tests``) time func and capture at ss and ff with each chip SDC as it stands and
edited. The unedited SDCs pass. In func each of the six multicycles is left out in turn, map_ready is misspelt in
its multicycles, and frame_sync loses its input delay. In capture each of the two case analyses and each of the two
input delays of scan_en is left out in turn, both input delays of scan_en are left out together, and scan_en is
misspelt in its input delays. Every edit fails both corners with a problem line naming it, for example
``u_dba0/map_data[0] hold slack -12.046 ns`` without the hold multicycle of the map outputs and
``u_dba0/scan_en has a setup arc in its view but no timed path`` without the ``-max`` input delay of scan_en. All
16 cases passed.

Hand-off views
--------------

``make handoff`` brings the finished layout up to date (``finish-layout``, which brings the routed layout up to
date first), builds the views from it in ``build/handoff`` and checks them. The GDS holds the spares, the decaps
and the fill, the netlist holds the spares, and the SPEF and timing models come from an extraction that sees the
fill as grounded metal. It then compares the abstract with the outline and pins of release 1.2, which
``flow/reference/dba_release_1_2_pins.def`` holds (written by ``scripts/reference_pins.py`` from release 1.2's
final DEF, with the eight macros, which the sign-off command's frozen check needs in a start). The comparison
(``scripts/compare_lef.py``) fails when the sizes differ, when a pin is missing or added, or when a pin differs in
a shape, its direction or its use. The reference holds no antenna data, so the abstract's antenna figures, which
follow the new wiring, are not compared. ``make -f tools/flow.mk handoff`` builds and checks the views of the
routed layout without the finishing stage. ``make -f tools/flow.mk handoff-views`` builds the views in HANDOFF
from the layout in FLOW_BUILD (``build/flow`` unless given) as it stands, and ``handoff-check`` builds them and
runs the check. The views are rebuilt when the content of the final database, GDS or netlist, of the mode SDCs, of
the Liberty files, of the RC rules or of the hand-off scripts changes. The tools that run each step are listed in
Tools, sections Steps and Make targets.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dba.gds``
     - the flow's merged GDS, with the pin shapes copied from datatype 16 to the drawing datatype 20
   * - ``dba.lef``
     - abstract, ``CLASS BLOCK``, pins with antenna data, obstructions over the outline less the pin shapes
   * - ``dba.v``
     - final netlist without physical cells
   * - ``lib/dba_MODE_CORNER.lib``
     - timing model of mode func, shift or capture at corner ss, tt or ff, cell ``dba``, library
       ``dba_MODE_CORNER``
   * - ``sdc/dba_MODE_CORNER.sdc``
     - plain SDC of mode func, shift or capture at corner ss, tt or ff, without ``set_driving_cell``, with every
       port budget resolved to a number at that corner
   * - ``sdc/dba_MODE.sdc``
     - copy of the file of the corner that binds the mode's port paths, ss for func and ff for shift and capture
   * - ``spef/dba_CORNER.spef``
     - parasitics of the final layout at the corner's RC
   * - ``reports/model_MODE_CORNER.txt``, ``reports/check.txt``
     - insertion and slack of each model's session, and the check's result

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - RC
   * - ss
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - the kit's maximum rules
   * - tt
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - the kit's nominal rules
   * - ff
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - the kit's minimum rules

Each SPEF is extracted in a session of its own, and each model is written in a session that loads only its
corner's Liberty and reads that corner's SPEF. With several corners loaded, every model would get the slow
clock to output, which hides hold at the chip. In the release 1.4 views the clock to output of map_valid at the
smallest load is 4.247 ns in the ss model, 2.196 ns in the tt model and 1.426 ns in the ff model. The SRAMs have only a typical view, which every corner reads
with twice the cell derate.

Each hand-off SDC is written by ``flow/handoff_sdc.tcl`` from the block's SDC of its mode, in a session that
reads the final database with the corner's Liberty and SPEF. It leaves out ``set_driving_cell``, because a
driving cell at the clock pins would be counted into every arc of the model. Every port budget is written as a
number. Input ``-max`` and output ``-min`` delays count from the late clock arrival at the register nearest the
mean arrival, and the others from its early arrival, less the arrival at the clock's source for clk_map and
clk_us. A comment above each group names that register and its arrival. At ss in func, for example, frame_sync
gets ``-max`` 8.125 ns, the budget of 5.1 ns plus the late arrival of 3.025 ns. The files use no procedure or
variable, so they read in any SDC reader. Because the arrivals differ by corner, each model is written from the
file of its own corner. ``dba_MODE.sdc`` is meant for a tool that takes one SDC a mode. func binds at ss, where
the budgets divide the periods. shift and capture bind at ff, where hold is tightest, because their setup has
ample slack at every corner. The sign-off command's worst setup slack at ss was 22.326 ns in shift and 19.820 ns
in capture, where the path runs from scan_en to the test enable of a clock gate. No source latency is set in the
model sessions, because a source latency of 0 on the generated clocks would drop the divider path from clk_map
and clk_us.

``scripts/check_handoff.py`` passes when every rule below holds, and prints one line a rule. In the release 1.2 run
it gave 14 passed, 0 failed. The comparison of the SDCs covered 398 port slacks in func, 422 in shift and 424 in
capture at each corner, with a largest difference of 0.5 ps. The func views have no arc at scan_out, and only the
capture views have arcs at scan_en.

.. list-table::
   :header-rows: 1

   * - rule
     - fails when
   * - every file present and non-empty
     - a file of the table above is missing or empty
   * - LEF pins equal the netlist ports
     - a port of ``dba.v`` has no LEF pin, a signal pin has no port, or their directions differ
   * - LEF size equals the die
     - ``SIZE`` differs from ``DIEAREA`` of ``6_final.def``
   * - LEF signal pins on met1 to met4 at the outline
     - a signal pin shape lies on another layer or off the outline
   * - LEF supply pins on met5 at the west and east edges
     - VDD or VSS is missing, has the wrong ``USE``, has a shape off met5 or off those edges, or lacks strap
       ends on one of them
   * - LEF obstructions cover the outline but the pins
     - an obstruction overlaps a pin of its layer, or obstructions and pins leave part of the outline open on
       a layer that has obstructions
   * - each Liberty has every port with its direction
     - a model lacks the cell, a port or a direction of the netlist, has a pin more, or shares its library name
   * - each Liberty is of its corner
     - a model's nominal voltage or temperature is not that of its corner
   * - each Liberty times the test ports that its mode leaves free, and no other
     - a model lacks test_mode or scan_en, has an arc at a test port that the block's SDC of its mode holds by
       case analysis, or lacks a setup or a hold check against the mode's clock at one that the SDC leaves free
       (scan_en in capture)
   * - each SPEF has every port with its direction
     - a SPEF names another design, or its ports differ from the netlist's
   * - no SDC sets a driving cell, each creates a clock
     - a hand-off SDC has ``set_driving_cell`` or no ``create_clock``
   * - each SDC is plain SDC with its budgets as numbers
     - a hand-off SDC has Tcl beyond SDC (``source``, ``set``, ``proc``, ``expr``, a variable), an object query
       that SDC does not define, a generated clock on a pin that the block's SDC does not name, a port delay not
       counted from a clock, or no comment giving the arrival its budgets count from, or ``dba_MODE.sdc`` equals
       the file of no corner
   * - GDS top cell, outline and pin shapes on the drawing datatype
     - the top cell is not ``dba`` alone, its box is not the die, or a pin shape on datatype 16 of li1 to met5
       has no drawing shape under it
   * - each corner's SDC gives the port slacks of the block's own SDC
     - timed on the hand-off netlist and SPEF of the corner, a port slack with the corner's hand-off SDC differs
       by more than 3 ps from the slack with the block's own SDC (without ``set_driving_cell``), or a port is
       timed in one session only

``make -f tools/flow.mk handoff-tests`` runs ``tests/handoff/run.py``. It links the hand-off views into a
folder for each case, replaces one file, runs the check and passes when the expected rules fail, or when
nothing fails for the unedited set. It then places the abstract in a small top and routes every pin to a port
of its own. The runner ends with ``N passed, N failed``, and gave 20 passed, 0 failed in the release 1.2 run.

.. list-table:: Cases of the hand-off tests
   :header-rows: 1

   * - input
     - rules that failed
   * - views as built
     - none
   * - LEF without the pin map_ready
     - LEF pins, LEF obstructions
   * - LEF one site wider than the die
     - LEF size
   * - LEF without the strap ends of VSS on the east edge
     - LEF supply pins, LEF obstructions
   * - abstract as the router writes it, pins under the obstructions
     - LEF obstructions
   * - func Liberty at ss with hresp an input
     - Liberty ports
   * - tt Liberty in place of the ff one
     - Liberty ports (library name), Liberty corner
   * - the block's func SDC in place of the hand-off one
     - SDC, plain SDC
   * - empty SPEF at tt
     - files, SPEF
   * - merged GDS before the pin shapes are copied
     - GDS (the pin shapes of met2 and met3 have no drawing copy)
   * - func SDC at ss with the upstream budget 0.5 ns later
     - plain SDC (``dba_func.sdc`` is now the file of no corner), SDC slacks (us_alloc[0] setup slack +24.613
       against +25.113 ns with the block's SDC)
   * - shift SDC of ss in place of the one of ff
     - plain SDC, SDC slacks (frame_sync hold slack +2.105 against +0.233 ns at ff)
   * - shift Liberty in place of the capture one at ff
     - Liberty ports (library name), Liberty test ports (scan_en has no setup or hold arc to test_clk)
   * - capture Liberty in place of the shift one at ss
     - Liberty ports (library name), Liberty test ports (scan_en is held in shift but has 2 arcs)
   * - capture Liberty of tt in place of the one of ff
     - Liberty ports (library name), Liberty corner
   * - capture SDC at ss without the input delays of scan_en
     - SDC slacks (scan_en timed in one session only, for setup and for hold)
   * - capture SDC of ss in place of the one of ff
     - plain SDC (``dba_capture.sdc`` is now the file of no corner), SDC slacks (frame_sync hold slack +2.105
       against +0.233 ns at ff)
   * - abstract in R0 and in MX, row halo of 2.72 um
     - 219 of 219 nets routed, no violation
   * - abstract in R0 without a row halo
     - 219 of 219 nets routed, 44 shorts at the block's edge, as expected

``make handoff-tests`` runs the same cases on the release 1.3 views in ``build/handoff``. Its merged GDS before the
pin shapes are copied is made from the change's GDS by taking the drawing copies of the pin shapes out again
(``tests/handoff/unpinned_gds.py``). It then runs ``tests/lef/run.py``, which edits the change's abstract and
passes when the comparison with the release 1.2 abstract fails on every edit and passes on the abstract as built.

.. list-table:: Cases of the abstract comparison's tests
   :header-rows: 1

   * - change's abstract
     - comparison fails on
   * - as built
     - nothing
   * - map_ready one met3 track along the east edge
     - the pin's shapes
   * - without the pin hresp
     - a missing pin
   * - one site wider
     - the size
   * - scan_en an output
     - the pin's direction
   * - antenna gate area of frame_sync doubled
     - the pin's antenna data
   * - a copy of test_mode named spare_in
     - an added pin

Status
------

Release 1.6 is not signed off: the density measurement of the finished layout, one of the project's own checks,
fails on the FOM windows over the macro rows (first item below). The sign-off command gives SIGNOFF PASS on the
routed and on the finished layout of release 1.6, and its views passed the hand-off check and tests (run record
Release 1.6 runs). The figures of sections SRAM clock gates, Spare cells and Scan chains, and the density of
section Fill and density where it names release 1.6, are those of the release 1.6 run, ``make signoff`` at commit
62de076. The pins, the supply pins, the port budgets and the outline are release 1.2's and unchanged. The other
figures of this document, but where a section says otherwise, are those of the release 1.2 layout, built by ``make
signoff`` at commit 30ae74d: the clock insertion, power and timing of release 1.6 are in the README and its run
record. The open items that touch the chip are these:

* The block carries its own decaps and fill, and every window meets the kit's density rules on li1 and met1 to
  met5. Windows over the macro rows stay under the minimum on FOM (section Fill and density).
* The chip's tree must clock the flops that take the copies' outputs no later than the copies' mean insertion.
  The four-copy timing of the first release run, whose delay chains could pass it, missed hold by up to 0.018 ns
  at ff in shift and capture on 10 map_data outputs of each copy (earliest 1.420 ns after test_clk at ff); with
  the chains stopped short of it, every session passes (worst hold +0.038 ns).
* rst_core_n must be asserted after a scan test and after power-up before functional use (section SRAM clock
  gates).
* Paths through the SRAM pins, the power and the IR drop rest on the SRAMs' typical views and are estimates.

The hand-off views themselves have these limits:

* Sign-off does not compare a block's timing views with its layout. The hand-off check compares each hand-off
  SDC with the block's own on the hand-off netlist and SPEF, but no flat timing of a chip top with the block's
  netlist and SPEF has been run against the views.
* The delay arcs carry no derate (section Clocks).
* The four-copy top has no wires and no clock tree, and its tt views were not timed.
* The abstract was routed only in a small top with one copy, and the met5 strap ends were not joined there.
* The arrangement of four copies, its channels, the frame_sync tree and the rings are derived in section Four
  copies and have not been laid out, routed or timed.
* The Liberty ``area`` of the cell is its cells' area (2.09 mm2), not that of the outline.
