Pins, names and utilization of release 1.6
==========================================

The layout of the SRAM clock tree (run record SRAM clock gates in the tree) passed the slack, electrical and
clocks checks of the sign-off command, and its first release run at commit 85fb5b4 then failed on three causes
that those checks do not see. This record gives each cause, its fix and the trials that decided the placement
density. Each trial is ``make final`` on 8 threads in the working build, followed by the finishing stage (``make -f
tools/finish.mk finish-layout``) where the utilization with the spares was wanted, and by ``signoff run
signoff/dba.toml --only ...`` for the checks named.

First release run
-----------------

``make signoff`` in a clean checkout of commit 85fb5b4, with the locked files beside it and an empty HOME, started
at 13:59 and was stopped at 14:26, during the finishing stage, once the sign-off of the routed layout had failed::

    ERROR rtl          0 of 1 items passed, 20 s
            error run: yosys exited with 1: .../layout/final.v:126389: ERROR: Cannot add cell
            `\u_core.u_grant_bank0.u_ram_clk0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 246 s
            fail ss_100C_1v60: 63 of 36423 loaded nets have no or partial parasitics (unrouted or open?):
            u_core.u_grant_bank0.u_ram_clk0_stage1, ...
    SIGNOFF FAIL dba (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen,
    power, ir, parasitics, goals, record

The branch cells of the SRAM clock tree were created with a net of the cell's own name, so the written netlist
held a wire and a cell of one name, which the netlist reader refuses, and every check that reads the netlist
failed with it. The branch nets' parasitics were read as partial for the same reason. The nets now take the
cell's name with ``_net`` (``flow/cts_setup.tcl``). With the names fixed, the frozen check then failed on the
pins (``--only rtl,structure,parasitics,frozen``)::

    FAIL  frozen       3 of 5 items passed, 43 s
            fail pins: 145 changes: clk_core (was met2 1323.12 1802.875 1323.26 1803.36, is met2 1330.48 1802.875
            1330.62 1803.36), ...
            fail pin_order: 133 changes: ...

The pin placer follows the placement, and the new netlist moved 145 of the 219 signal pins along their edges. The
chip keeps release 1.2's pins, so ``flow/reference_pins.tcl``, sourced at the end of the pin constraints, now fixes
every signal pin on the layer and shape that the committed reference (``flow/reference/dba_release_1_2_pins.def``)
gives it, before the placer runs. A first version moved the pins after the placer, in the step's closing hook,
which runs after the step has written its database, and changed nothing. ``place_pin`` rounds the reference's
0.485 um pin lengths, so the shapes are drawn with the database's own calls.

Utilization
-----------

The routed utilization must stay within 48% +/- 0.25 points with the spares of the finishing stage counted
(specification, section Finishing stage). The first layout read 48.21% routed, and the finishing stage's 63
clusters (5,439 um2) took it to 48.33%, which the floorplan check of the finished layout failed. With release 1.2's
pins the routed layout alone read 48.29%. Against release 1.2's layout (372,795 um2 of cells) the new one had
383,074 um2: 8,907 um2 more of the buffers that the timing-driven placer adds on long nets, 1,841 um2 of SRAM
branch cells, 360 um2 of gates and 283 um2 of flops.

.. list-table:: Trials on the utilization, release 1.2's pins unless stated
   :header-rows: 1

   * - trial
     - routed utilization
     - setup at ss, flow
     - global route
     - outcome
   * - placer's pins, PLACE_DENSITY 0.45 (first layout)
     - 48.21%
     - +0.980 ns
     - clean
     - 48.33% with the spares
   * - placer's pins, area recovery (``repair_timing -recover_power 100``) after global routing
     - 48.18%
     - +0.180 ns
     - clean
     - dropped: 0.03 points for 0.8 ns of slack
   * - release 1.2's pins, PLACE_DENSITY 0.45
     - 48.29%
     - +0.980 ns
     - clean
     - over the band before the spares
   * - the placer's repairs not kept (``GPL_KEEP_OVERFLOW`` 0)
     - not reached
     -
     - one edge over
     - dropped: the later repairs inserted 6,936 and 11,173 buffers
   * - PLACE_DENSITY 0.55
     - 48.18%
     - +0.926 ns
     - clean
     - about 48.30% with the spares
   * - PLACE_DENSITY 0.57, 0.58, 0.60, 0.63, 0.65 (0.56 and 0.57 to global route only)
     - not reached
     -
     - one edge over at 0.58 to 0.65, by one track at the AHB gap mouth or the level search
     - dropped
   * - PLACE_DENSITY 0.62
     - 48.12%
     - +0.671 ns
     - clean
     - 48.24% with 61 spare clusters, kept

A denser placement shortens the nets that the timing-driven placer buffers. At 0.62 the placement holds 33,948
cells (375,375 um2), the finishing stage places 61 clusters (27 grid, 32 face, 2 cover; 732 cells, 5,266 um2,
worst distance from a logic cell 293 um), and the finished layout reads 48.24%, 0.01 points under the top of the
band. The global route is clean, but the AHB gap mouth, which reads 100% to 104% full in every run, stays the place
where a small change of the placement leaves one edge over by one track.

Slew
----

On the layout at 0.62 the sign-off command's electrical check failed on four pins
(``--only rtl,structure,crossings,frozen,parasitics,slack,electrical,clocks,power``)::

    FAIL  electrical   25 of 28 items passed, 108 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer15319/A 0.4055 ns (at most 0.4),
            load_slew18208/A 0.4052 ns (at most 0.4)

The four pins are on a buffer tree of the scan outputs' test_mode gates, whose slew the flow's estimates held
under 0.4 ns. A slew margin in the design repair of the test controls before the tree and routing moved the
placement and left the AHB gap mouth one track over again, and one in the repair before global routing found
nothing on the placement estimate. The design repair that runs on the global routes now keeps a 10% slew margin
(``SLEW_MARGIN``, set in ``flow/route_setup.tcl`` so that it acts on that step alone). It resized 9 cells and
inserted 8 buffers, the global route stayed clean, and the checks passed (``--only electrical,slack,frozen``)::

    PASS  frozen       5 of 5 items passed, 38 s
    PASS  electrical   28 of 28 items passed, 107 s
    PASS  slack        60 of 60 items passed, 107 s
    figures: period_ns=12.86 setup_slack_ns=0.73285 hold_slack_ns=0.11244

The same layout gave a workload power of 50.097 mW at tt in the partial run before the slew fix, against the
plan's 50.11 mW, and its macro pins read 2.830 to 3.153 ns at ss on the flow's extraction (``make -f tools/flow.mk
clock-spef clocks``), with a domain skew of 0.416 ns with the macro pins counted. The routed layout at commit
570c99e reads 33,941 cells and 48.12%, and 48.24% with the spares.
