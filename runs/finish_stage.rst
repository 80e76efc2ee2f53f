Finishing stage
===============

Release 1.4 adds spare cells, decaps and metal fill as a stage on the routed release 1.3 database (final DEF
sha256 aaeba47cbe8d, rebuilt by make from the frozen sources and the change's patches). The stage (``flow/finish``)
was brought up in trials on that database, each run as ``make -f tools/finish.mk finish-layout`` and judged
by ``scripts/layer_density.py`` on its GDS. Trials 1 to 3 ran before the plan was written into the specification;
they fixed faults of the scripts and sized the plan. The figures of trials 4 to 8 are the density measurement's.

Trials 1 to 3
-------------

Trial 1 stopped at the placement check after the decaps::

    [WARNING DPL-0011] Padding check failed (27).
     DECAP_ROW_11_730940
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The gap search took each instance's box, but the tie cells keep one site of padding on each side, and 27 decaps
abutted a conb_1. The occupied intervals of the tie cells now include their padding. The same log showed only the
63 tie nets to route: the spare flops' clock pins carry the signal type CLOCK and had been skipped, so no flop was
connected. Clock pins are now taken too. Trial 2 then routed 113 nets (63 tie nets and 50 leaf nets, since some
clusters share their nearest leaf) and stopped at the first fill shape, whose creation call needs the mask and
OPC arguments. Trial 3 wrote a GDS whose top cell was larger than the die (2,504.0 x 1,822.27 um): 9,696 fill
shapes lay beyond the north and east edges, because the keep-off ring blocked only the band inside the outline.
Everything outside the outline is now blocked as well.

Trial 4
-------

The first complete stage. Decaps at an FOM aim of 36% on 90% of the filler space, fill planned to the middle of
38% and 56% per tile:

.. list-table::
   :header-rows: 1

   * - layer
     - lowest window
     - windows out of range
   * - FOM
     - 22.6%
     - 255
   * - li1
     - 36.1%
     - 0
   * - met1
     - 33.8%
     - 5
   * - met2
     - 26.5%
     - 154
   * - met3, met4, met5
     - 38.7%, 45.1%, 52.2%
     - 0

``signoff run signoff/dba_finish.toml --only frozen,structure,placement,routing,antenna,macros,grid`` passed all
seven checks on this layout, the routing check's trace included (no short from the fill over the SRAMs on met3
to met5). The stage's extraction with the kit's maximum RC rules, with and without the fill, gave 383.3 pF and
460.1 pF of net capacitance (+20%, up to +65% on one net): the extraction takes the fill for grounded metal. A
second ``--only parasitics,slack,power,electrical,clocks`` run passed and gave setup +1.040 ns at ss in func and
75.42 mW, the figures of release 1.3 less the spares' effect: the sign-off command's extraction does not see the
fill.

Trials 5 and 6
--------------

To spend less capacitance, each tile now starts at the low aim of its layer and takes more only where a window
is short, the first pass keeps 0.4 um (met1, met2) and 0.8 um (met3, met4) from other metal and the track bars
0.2 um. Trial 5 lost the met1 bars between the rails: a bar exactly at its spacing touched its keep-out, and the
candidate test takes touching for interacting. Its met1 windows fell to 24.5% in the plan, and the run was
stopped. Keep-outs are now sized one database unit short of the spacing. Trial 6 also put decaps of the fd
library (decap_6, 4 and 3) at the ends of gaps, on 95% of the filler space, at an FOM aim of 38%:

.. list-table::
   :header-rows: 1

   * - layer
     - lowest window
     - windows out of range
   * - FOM
     - 24.1%
     - 226
   * - li1
     - 37.5%
     - 0
   * - met1
     - 29.8%
     - 78
   * - met2
     - 26.2%
     - 172
   * - met3, met4, met5
     - 37.6%, 38.7%, 47.4%
     - 0

The net capacitance rose by 17.2% at ss and 9.0% at ff. A third pass of track bars at the minimum spacing (0.14 um
on met1 and met2), tried in the plan alone on this layout, would have raised the lowest met1 window to 33.5% and
met2 to 26.6%, still short, for 0.94 million more shapes beside the wires. It was not taken.

Trials 7 and 8
--------------

The plan had put low-li1 decaps (12 sites) into every tile's budget, but about 150,000 um2 of it found no gap of
12 sites. In trial 7 such a budget also took the smaller high-li1 decaps: 178 FOM windows stayed short, but li1
then reached 61.9% in 50 windows. In trial 8 only tiles whose windows stay under 50% li1 in the plan may do so:
FOM is short in 227 windows again, with the same lowest window of 24.1%, and li1 lies between 37.8% and 54.0%.
Trial 8 is the layout of release 1.4.

The decap budget fills 95% of the filler space in every tile in all three budgets (aims of 36%, 38% and 40% give
the same plan). The windows that are short of FOM near the macro rows pull the decaps into every tile they share
with the logic band, and the band itself needs most of its free sites as decaps to reach 33% FOM, since its cells
give about 15%.

Own checks of trial 8 and the clock keep-out (trials 9 and 10)
---------------------------------------------------------------

The own checks of trial 8 (``make -f tools/finish.mk finish-own-checks``, on the stage's extraction, which sees
the fill) failed the clock measurement at ss in func::

    func  slow  clk_core insertion, 5140 flops, 16 macro pins  0.889 to 3.587 (late 3.767)  3.500  FAIL
    func  slow  clk_core skew, 5140 flops                      2.698                        0.600  FAIL

Two causes. The spare flop of the grid cluster next to the clock root had joined the root net, which also clocks
the divider flops, at 0.889 ns. The walk now takes only leaf nets that drive register clock pins alone. And the
fill, taken for grounded metal, had raised the whole tree: the release 1.3 layout measures 2.986 to 3.183 ns on
the same rules. Fill now keeps clear of the clock nets' wires. Trial 9 kept it 1.0 um from them on their own
layer and off a band 0.5 um wider than them on the layers above and below: the insertion came back to 2.861 to
3.180 ns, but met3 fell short in 38 windows (32.8%) and met5 in 123 (38.6%), near the clock root and the macro
rows. With the same-layer spacing alone and short met5 bars beside the long ones (trial 10, planned on trial 9's
placed layout first), the insertion is 3.091 to 3.382 ns, every clock check passes, and met3 to met5 are in range
in every window:

.. list-table::
   :header-rows: 1

   * - layer
     - lowest window
     - windows out of range
   * - FOM
     - 24.1%
     - 227
   * - li1
     - 37.8%
     - 0
   * - met1
     - 29.7%
     - 84
   * - met2
     - 25.3%
     - 201
   * - met3, met4, met5
     - 36.5%, 38.7%, 47.4%
     - 0

First full sign-off run (trial 10)
----------------------------------

``signoff run signoff/dba_finish.toml -j 8`` on trial 10 passed every check but LVS::

    FAIL  lvs  11 of 12 items passed, 1280 s
          fail opens: 1 opens: VDD is in 271 pieces, the smallest with ANTENNA_17/VPB (1337.22, 156.40)
          note: black boxes, not checked inside: sky130_ef_sc_hd__decap_12, sky130_sram_1kbyte_1rw1r_32x256_8, ...

The antenna diode sits between two ef decaps with no tap between them. The LVS takes the ef decap as a black box,
so it does not see the n-well that the decap's layout carries from edge to edge, and the well of that stretch is
untied. An fd decap has 97% li1 against the ef decap's 52%, and a plan with fd decaps alone under the li1 maximum
leaves 422 of the 459 windows under 33% FOM, so the ef decaps stay. From trial 11 the stage makes each ef decap
that closes a stretch of row without a tap an fd decap of the same width.

Trials 11 to 13 and the sign-off drc check
------------------------------------------

Trial 11 made 4,001 of the 69,758 ef decaps fd decaps and raised the highest li1 window from 54.0% to 55.0%. A
whole sign-off run on it (``signoff run signoff/dba_finish.toml -j 12``) passed LVS (12 of 12 items) and every
other check that ended, but failed the supply check: 131,514 well pins of ef decaps were on no net, since the
stage had taken them off the supplies for its own extraction. They now stay on the supplies in the database, and
only the sessions that extract take them off.

The run's drc check did not end. Before it runs the kit's deck it compares the outline of every cell that it
takes as a black box with the outline of every other, in a Python loop, and it takes the 65,757 ef decaps as black
boxes (the platform's LEF gives the ef decap the class BLOCK). That is 4.3 billion comparisons for each of six
layers, at about 4 us each on this machine, so the check would need more than a day. It was stopped after 70
minutes in that step. The item stays open with a 'tool:' reason in ``tb/pending``, and the kit's KLayout DRC and
density decks, run on the GDS with the check's switches (``make -f tools/finish.mk finish-kit-drc``), stand in.
No whole sign-off run of the finished layout can end, so its record check has no figures either.

The release run at commit fd00c4c then failed the comparison of the abstract with release 1.2's on two pins::

    FAIL pin hwdata[6]: ANTENNAMAXAREACAR 8.526209 LAYER met2, ... in place of ANTENNAMAXAREACAR 8.504835 ...
    FAIL pin hwdata[9]: ANTENNAMAXAREACAR 5.773334 LAYER met2, ... in place of ANTENNAMAXAREACAR 5.756364 ...

The cover cluster at the south edge sat on the AHB pins, and the router moved the met1 wires of hwdata[6] and
hwdata[9] round its cells. Trial 12 held every other net untouched while routing, which did not keep the router
from moving wires that a new cell covers (120 nets differed from the start's, hwdata[6] and hwdata[9] among them).
Trial 13 keeps the cover clusters 20 um inside the outline.

Trials 14 to 19: routing with every other net held, the drc check and the spare flops' clock
-------------------------------------------------------------------------------------------

The router moves the wires of nets next to new cells whatever their wire type or flags, and the bound of 150
rerouted nets was missed by the 68 nets that it moved off the spare cells. From trial 14 the stage routes in a
scratch session (``flow/finish/route.tcl``): ``flow/finish/hold_nets.py`` writes every net but the changed ones as
a special net whose special wires have the shapes of its wires, so the router takes them as fixed metal and
routes the changed nets alone, whose routing is then taken back into the stage's DEF. The first session writes the
spares' layout, the scratch session routes, and a third session reads the result and adds the decaps.

Trial 14 stopped in the scratch session: the router found no access point for 128 pins of spare cells
(``spare_g15_flop1/CLK`` the first). Those pins lay under met1 wires of held nets, and the 68 nets of the earlier
trials were the router clearing the way into them. From trial 15 the plan lists, for each row, the spans where the
start's signal met1 (wires, patches and the met1 pads of vias, widened by 0.3 um) lies between the rails: 11,376
spans, 370,673 um of row length. While the spares are placed, the free sites in those spans take temporary fill
cells (100,360 of them), which are removed after the placement. Trial 15 then stopped in the detailed placement,
which found a fence with more cells than free sites (48 sites short): the fences along the macro faces have little
free space outside the spans.

Trial 16 measures each fence's free area outside the spans, and a face cluster whose face has no fence with twice
the cluster's area stands beside its face, out of the fences: four faces (grant bank 0 south, history bank 1
north, SLA bank 0 south, usage odd north). With the fences chosen so, the coverage needs three cover clusters in
place of four, so the plan has 62 clusters (27 grid, 32 face, 3 cover) and 744 cells. The scratch session routed
the 110 changed nets, but the leaf nets had lost their wires and were routed anew. With the router's antenna cure
on, it put jumpers on 22 of them and a diode on one; with the cure off, the antenna check found those 22 nets over
the rule on met3 (side-area ratio up to 1,267 against 400), which their release 1.3 wiring is not. The same runs
showed that a patch grown by one database unit lies off the 5 nm grid (3,348 markers in the scratch), so odd
patches now grow by 5 nm, and that ``read_def -incremental`` takes no wires into a loaded database, so the third
session reads the whole DEF with the routing spliced in.

Trial 17 keeps the leaf nets' wires, so the router adds only the branch to each spare flop, and leaves the
router's antenna cure on, whose diodes would join the layout (none were added). The scratch session routed the
62 tie nets and 48 leaf nets with no violation and no antenna violation; three spacing markers on converted
patches of held nets stay in the scratch alone. The DEF of the spares' layout with that routing differs from the
start's in exactly those 110 nets. A whole sign-off run of trial 17 (``signoff run signoff/dba_finish.toml -D
finish=... -j 8``, a scratch build folder) then failed the supply and placement checks and could not run the IR
check: the third session reads the spares' layout from DEF, which holds no supply connection rules, so the decaps,
fillers and spares stayed off the supplies; and the sign-off's copy of the cell LEF (below) gave the ef decap its
class but not its site. Trial 18 gives the third session the floorplan's connection rules, and the LEF copy the
kit's header of the cell.

A whole sign-off run of trial 18 (``signoff run signoff/dba_finish.toml -D finish=... -j 12``, scratch build
folder, commit 03d687a) passed every check but record, which found no rows of ``dba_finish`` in
``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 495 s
    PASS  lvs          11 of 11 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1973 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dba_finish (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its figures: cells added 744, removed, resized and moved 0, nets rerouted 111 (the 62 tie nets, 48 leaf nets and
the fill, which the check counts as one net), utilization 48.23%, power 75.414 mW, setup +1.040 ns and hold
+0.116 ns, clock-pin slew 134 ps at tt, no DRC marker. ``scripts/record_figures.py --name dba_finish`` wrote its
recorded figures into ``runs/signoff.csv``. The hand-off check on the same build passed (14 passed, 0 failed,
abstract equal to release 1.2's).

Trial 19: the clock of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run at commit f78cab0 (run record Release 1.4 runs) gave SIGNOFF PASS on the finished layout, but
the clock measurement of its own checks failed: clk_core skew 1.326 ns at ss against 0.6 ns, and the same in
shift and capture. ``spare_g14_flop1`` had an insertion of 1.919 ns against 3.0 to 3.2 ns for the other flops: the
stage had clocked it from ``clknet_leaf_2__00515_``, the net that clocks the two lane gates, a whole gated branch
ahead of the registers. The walk that finds the leaf nets took the clock gates for registers, since the database
calls them sequential and their clock pin is named CLK, and trial 18's cluster had a lane gate for its nearest
clock pin. From trial 19 no net that feeds a clock gate is a leaf, and the spare check holds every spare flop to a
leaf net with other flops and no clock gate, with a negative test that moves a spare flop onto a clock gate's net
(8 passed); the old rule had passed the layout of f78cab0, and the new one fails it. ``spare_g14_flop1`` is now
on ``clknet_leaf_86_clk_core_trunk22453``, the same 110 nets are routed, and the own checks of trial 19 on the
stage's own extraction, which sees the fill, passed but for the density measurement: clk_core insertion 3.095 to
3.376 ns at ss (late 3.544 ns), skew 0.225 ns at ss and 0.115 ns at ff.

The sign-off drc check on the ef decaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check took the ef decaps for black boxes because the platform's merged cell LEF gives
sky130_ef_sc_hd__decap_12 the class BLOCK, with no site. The kit's own LEF of the ef cells gives it CORE SPACER,
SYMMETRY X Y R90 and SITE unithd. The sign-off configuration of the stage now names its cell LEF
(``[platform] lef``): a copy of the platform's, written at build time by ``scripts/kit_lef_class.py``, which
gives each cell that the platform calls a block and the kit a core cell the kit's header, and changes nothing
else. The checks then read the ef decap as the row cell that it is, check it inside like every other cell, and
take only the SRAMs for black boxes. A run of the drc and LVS checks on the trial 13 layout with that copy
(class only) passed both: LVS 11 of 11 items in 923 s and drc 3 of 3 items in 1,685 s, no marker, the SRAMs
the only black boxes.

Trial 20: clipped met1 and met2 fill
------------------------------------

The figures behind the met1 and met2 misses did not show a bound. On the GDS of the release 1.4 layout at commit
658bb8f, the window at (1400, 1103) um is 51.8% SRAM at 15.1% met1, and beside the SRAMs met1 was 22.9% drawn and
23.7% fill, while 57.5% of that area lay more than 0.14 um from any drawn met1. On met2 the window at (840, 70) um
had 22.3% fill beside the SRAMs against 69.1% free. The fill was short, not the room: a bar of the second pass was
dropped whole when any part of it came within 0.2 um of other metal, and the first pass's shapes needed a clear
area of several microns.

Each variant below was planned alone (``flow/finish/fill.py`` with ``--layers met1 met2``) on the placed GDS of
that layout, and judged by the planner's lowest window, which had equalled the density measurement's on every
earlier trial:

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - plan
     - change to the met1 and met2 passes
     - met1
     - met2
   * - release
     - as in trial 10
     - 29.7%
     - 25.3%
   * - 1
     - a third pass of bars 0.2 (met1) and 0.3 um (met2) wide on the tracks, 2.0 um long, clipped at 0.2 um
     - 33.4%
     - 27.6%
   * - A
     - the third pass clipped at 0.14 um
     - 33.9%
     - 28.0%
   * - B
     - A with the track bars of the second pass left out
     - 34.2%
     - 33.8%
   * - C
     - B with met1 bars aligned to the rows (five of 0.28 um between the rails) and met2 bars 0.32 um wide
     - 34.8%
     - 34.9%
   * - E
     - C with bars 4.86 um long every 5.0 um and pieces down to 0.0835 um2
     - 35.0%
     - 34.9%
   * - F
     - E without the first pass
     - 35.3%
     - 34.9%
   * - G
     - E with a denser first pass: met1 bars 4.0 x 1.64 um kept 0.3 um from other metal, met2 squares of 2.0 um
       every 2.3 um
     - 36.5%
     - 35.4%

Variant D (C kept 0.2 um from other metal) gave 33.3% and 31.2%. The first variants with continuous bars were
stopped before they ended: a bar longer than the tile border could be clipped against metal that its tile does
not see. The bars are therefore 4.86 um long, under the 6.28 um border. In plan 1 the keep-out was also one
database unit short, as for the whole-shape passes, which would put a clipped edge off the 5 nm grid; the stage
clips at the full spacing.

Trial 20 is plan G in the stage (commit 7ea4053), run as ``make -f tools/finish.mk finish-layout`` on the release
build of commit 658bb8f, which redid only the fill plan, the fill session and the GDS. Its own checks
(``make -f tools/finish.mk finish-own-checks``) passed but for the density measurement, which now fails on FOM
alone:

.. list-table::
   :header-rows: 1

   * - layer
     - lowest window
     - windows out of range
   * - FOM
     - 24.1%
     - 227
   * - li1
     - 38.1%
     - 0
   * - met1
     - 36.5%
     - 0
   * - met2
     - 35.4%
     - 0
   * - met3, met4, met5
     - 36.5%, 38.7%, 47.4%
     - 0

The fill-rule check passed (305,963 met1 and 730,035 met2 shapes, against 322,124 and 1,230,054), every fill
coordinate lies on the 5 nm grid, and the clock measurement on the stage's extraction, which sees the fill, gave
clk_core insertion 3.107 to 3.387 ns at ss (3.095 to 3.376 ns in trial 19) and skew 0.224 ns. ``make -f
tools/finish.mk finish-fill-timing`` gave a setup change of -0.253 ns in func and -0.506 ns in capture at ss
(-0.235 and -0.420 ns in trial 19), and 19.6% more net capacitance at ss (16.6%).

What stays short
----------------

The short windows of FOM all cover the macro rows. An SRAM averages about 10% FOM over its outline (10.1% for
the 1 kbyte macros, 10.9% for the 2 kbyte ones, measured on the final GDS of trial 20 over the eight macro
outlines), and such a window is up to 58% SRAM. The three attempts on FOM (trials 4, 6 and 8: the first budget,
the smaller decaps at the ends of gaps, the low-li1 budget taken by small decaps) left the lowest window at 22.6%,
24.1% and 24.1%. A decap in every free site of those windows would give at most about 25% in the plan. FOM stays
listed in ``tb/pending`` (metal-fill) with this figure. The block draws no diffusion outside its cells, and the
rows have no free site left: every gap holds a decap or a plain fill cell.

The floorplan sets a bound that no fill reaches. A computation over the 459 windows of the release 1.4 layout
(macro outlines from its DEF, SRAM FOM as measured above, FOM of each 70 um tile from ``scripts/layer_density.py
--tiles-csv`` on its GDS) puts the SRAMs at their measured FOM and every other point of the window at the 57%
maximum. 44 windows stay under 33% that way, the lowest at 30.4% (the window at (70, 1120) um, 57.8% SRAM), where
the layout gives 24.1%. Nor would another arrangement of the macros meet the rule. The block has 28.9% FOM over
its area and 40.4% outside the macros, and a 2 kbyte macro of 683 x 417 um lies, wherever it is placed, at least
630 x 417 um inside one window of the 70 um grid, 53.6% of it, which leaves that window at most 32.3% even at 57%
elsewhere. What remains is for the chip: SRAM views that carry their own diffusion fill, or a waiver of the FOM
rule over the macros.

Met1 and met2 took four attempts: trial 4 with the first pass at 0.3 um and track bars at 0.14 um, trial 6 with
0.4 um and 0.2 um, and a third pass of track bars at 0.14 um in the plan left met1 at 33.8%, 29.8% and 33.5% and
met2 at 26.5%, 26.2% and 26.6%; the clipped bars of trial 20 reach 36.5% and 35.4%. Not tried: fill on met1 and
met2 inside the SRAMs, whose wiring uses those layers and whose views know of no fill.
