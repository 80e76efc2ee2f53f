Metal-only change
=================

The abandonment term of release 1.5 is made as a stage on the finished release 1.4 database (final DEF sha256
c83fcbadb765, rebuilt by make from the frozen sources). The stage's plan finds the term's gate in the release 1.4
netlist and rebuilds its input from spare gates of the nearest cluster. The stage then moves the pins, trims the
stubs that the moved pins leave, routes the changed nets on met1 to met3 with every other net held, mends the
fill and writes the layout. Two plans and two forms of the stage were tried before the first sign-off run of the
change.

Plan
----

``make metal-plan`` compares the next-state functions of a synthesis of the release 1.5 sources with those of the
release 1.4 netlist and finds eight registers of the sequencer that differ, all through one net::

    plan: 8 registers of the sequencer differ; every one reads _05311_, the output of _19541_ (sky130_fd_sc_hd__o32a_2)
    plan: the new term at _05311_ gives all 8 their new next state
    plan: cluster spare_g25, 73 um from _19541_; next spare_g15 at 224 um
    plan: the edited netlist equals the new synthesis at every register by random patterns, and by proof at the 8 that differed

The first plan rebuilt the o32a's inputs A2 and A3 as ``o21ai(!gx_valid, handed_over, nand2(!all_processed,
!dropping))`` through the cluster's buf_4, and took ``handed_over`` from ``net11016`` (inv_6), whose pins lie about
190 um south of the cluster. Its planned loads left out the pins of the existing nets. With them, and with the
wire at 0.22 fF/um (0.214 over the signal nets of the finished layout at ss), the branch gives 0.379 ns at ss on
``net11016`` and 0.357 ns on the best net of the complement (``_02514_``, or2_4), both over the plan's limit of
0.32 ns. The second plan therefore takes the crossing's ready and last terms, whose nets pass beside the cluster:
``nand2(o21ai(!gx_ready, !gx_last, gx_valid), nand2(!all_processed, !dropping))`` through the buf_4, with every
changed net at 0.306 ns or less in the plan (specification, section Metal-only change of release 1.5).

Trial 1
-------

The first plan's edits, with the changed nets routed in the finishing stage's scratch session at a top layer of
met3. The routing redid two nets whole::

    [WARNING DRT-9675] 2 nets have wire above the top routing layer and are routed anew

``net3508`` and ``net18441`` lose one of the term gate's pins and have met4 with via3 in release 1.4 (34 um and two
via3, 43.8 um and five via3), which the change may not alter, so the stage's wiring comparison stopped it. Top
layer met4 with a per-net range of met1 to met3 kept ``net3508``'s met4, but the router took away the via3 of the
stub that ``net18441`` gives up and put new met4 on ``net11016``. The rest of the stage, run on a copy past the
failure, showed a setup change of -0.125 ns in func at ss through ``net11016`` (0.829 ns against 0.954 ns) and
0.342 ns of slew on that net at ss (372 um, 110 fF).

Trial 2
-------

The second plan's edits, with the stubs of the moved pins trimmed by the stage itself (``flow/metal/trim.py``)
back to a branch, another pin or a via3, which stays as a dangling stub, and the scratch route at top layer met4
with the changed nets held to met1 to met3. A routing blockage over a held net's met4 counts as a short, so the
blockages on met4 and via3 cover only the free space, clear of every existing shape by the layer's spacing, and
the router, which takes away a via3 with nothing below it, gets the stub of ``net18441`` as blockage and has it
put back after the route. Trimming the met3 of that stub as well broke the met3 minimum area, so it stays as
release 1.4 has it. The trimmed elements:

.. list-table::
   :header-rows: 1

   * - net
     - pin given up
     - removed
   * - ``net18441``
     - ``_19541_/A2``
     - the mcon, the via and the met2 up to 1120.98 um, the via2; the met3, the via3 and the met4 trunk stay
   * - ``net3508``
     - ``_19541_/A3``
     - the mcon, two met1 pieces, the via and the met2 up to the via2 at (1503.51, 1119.62), where the driver's
       met3 turns up to the met4
   * - ``spare_g25_tie``
     - eight spare inputs
     - seven mcons and four met1 pieces (66 elements to 54)

``make -f tools/metal.mk metal-layout`` ran in 6 min 35 s, and a second run gave the same DEF (sha256
d1f8146a93fc). The wiring comparison with release 1.4 found every net but the ten changed ones identical, the
via3-and-above wiring of ``net3508`` and ``net18441`` equal to release 1.4's, and met4 and met5 fill unchanged. The
router's report holds the same three met1 spacing faults on untouched nets as release 1.4's, and the design-rule
check around the changed nets found none above li1.

The fill lost 18, 81 and 40 shapes on met1, met2 and met3 within the layers' largest pass spacing of the new metal,
and the refill added 20, 57 and 18. Four tiles stay a little under their release 1.4 fill area, each with every
candidate used: met1 (21,16) 958.3 to 955.2 um2 and (21,17) 1,479.3 to 1,476.8 um2, met2 (21,16) 1,737.2 to
1,689.8 um2, met3 (21,16) 1,187.6 to 1,174.4 um2. Every metal window stays in range.

.. list-table:: Stage timing on its own extraction (``make -f tools/metal.mk metal-reports``), equal to release 1.4's
   :header-rows: 1

   * - mode
     - setup at ss (ns)
     - hold at ss (ns)
     - setup at ff (ns)
     - hold at ff (ns)
   * - func
     - +0.954
     - +0.387
     - +5.369
     - +0.149
   * - shift
     - +22.373
     - +0.496
     - +22.845
     - +0.149
   * - capture
     - +19.282
     - +0.496
     - +22.845
     - +0.149

.. list-table:: Changed nets in func at ss on the stage's extraction (``make -f tools/metal.mk metal-nets``) against
   the plan
   :header-rows: 1

   * - net
     - driver
     - planned route (um), slew (ns)
     - routed length (um), capacitance (fF), slew (ns)
   * - ``_02510_``
     - inv_2
     - 25, 0.306
     - 132.5, 38.5, 0.285
   * - ``net15727``
     - buf_4
     - 55, 0.271
     - 202.1, 56.9, 0.259
   * - ``net18441``
     - inv_4
     - 31, 0.252
     - 177.4, 48.4, 0.213
   * - ``net3508``
     - inv_2
     - 27, 0.284
     - 116.0, 32.4, 0.240
   * - ``net23787``
     - inv_1
     - 14, 0.150
     - 16.0, 8.9, 0.130
   * - ``metal_grants_remain_buffered``
     - buf_4
     - 187, 0.217
     - 78.7, 21.8, 0.116
   * - ``metal_grants_remain``
     - nand2_1
     - 12, 0.122
     - 9.4, 4.9, 0.106
   * - ``metal_no_grant_held``
     - o21ai_1
     - 7, 0.205
     - 6.5, 4.1, 0.198
   * - ``metal_sweep_passed``
     - nand2_1
     - 5, 0.102
     - 3.6, 3.4, 0.094
   * - ``spare_g25_tie``
     - conb_1
     - none
     - 68.8, 54.3, 0.004 at the worst load

The planned route is the branch alone, the routed length the whole net. The mask comparison of the trial's GDS
with release 1.4's (``scripts/compare_masks.py``, 6 minutes with four threads) passed: mcon 0.289 um2, met1 9.660
um2, via 0.360 um2, met2 32.750 um2, via2 0.520 um2 and met3 5.879 um2 of XOR, fill included, and nothing on any
other layer or datatype.

Sign-off of trial 2
-------------------

``signoff run signoff/dba_metal.toml -j 10`` on trial 2's layout (41 minutes) passed 29 checks, among them
frozen (ports, pins, pin order, outline, placement, clock tree, base layers, and via3, met4, via4 and met5 with no
change), equiv, rtl, lvs, drc, antenna, electrical, slack and clocks, and gave SIGNOFF FAIL on two::

    FAIL  goals        8 of 9 items passed, 0 s
            fail cells_removed: 65747 (at most 0)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dba_metal: run once with --record, and commit it

The configuration's figures were then recorded in ``runs/signoff.csv`` from this run's report
(``scripts/record_figures.py --name dba_metal``). The 65,747 cells are exactly the ef decaps of release 1.4
(``sky130_ef_sc_hd__decap_12``, which has no Liberty view), and they stand in both DEFs under the same names, masters
and places, which the stage's wiring comparison confirms for all 307,131 components. The frozen check's own
placement and base_layers items found no change, and a trial with ``except = ["DECAP_ROW_*"]`` failed with
``frozen.except names that match no change: DECAP_ROW_*`` while the figure stayed at 65,747. The figure thus counts
cells that its own items find unchanged, so it stands in ``tb/pending`` as a fault of the command, with the
stage's component comparison in its place, and the goal of 0 is kept. The own checks of the change's layout
(``make -f tools/metal.mk metal-own-checks`` on this run's extraction) passed but for the density measurement,
which fails on the FOM windows of release 1.4 alone.
