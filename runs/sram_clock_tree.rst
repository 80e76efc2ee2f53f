SRAM clock gates in the tree
============================

Release 1.6 clocks each SRAM port through a gate of its own, sixteen gates in all, two in each table wrapper.
They sit in the clock root fence beside the four older gates (run record Clock gates in the tree), and each
drives one macro pin up to 1,900 um away. Every macro pin must stay within the 3.5 ns insertion limit at ss once
the metal fill of the finishing stage adds its 0.15 ns, so the macro pins were held to 3.30 ns on the flow's own
extraction, and the domain skew to 0.6 ns with the macro pins counted as sinks. Each run below is the whole flow
on 8 threads, judged at the tree stage and after global routing, and measured at ss on the flow's extraction
(``make -f tools/flow.mk clock-spef``, then ``clocks``, ``gate-tree`` and ``sram-paths`` with
``CLOCK_SPEF_SLOW=build/flow/clocks/slow.spef CLOCK_SPEF_FAST=build/flow/clocks/fast.spef``) unless stated.

The builder's own branches
--------------------------

The first run took the flow as it stood (``make synth place``, then ``make final``). The 37 cells of the root (661
um2) filled 73% of the fence of 30 um, against 33% with the four older gates, so the fence was made 40 um square
for the later runs, which it fills to 41% (``make place``). The builder balanced each SRAM branch in ``clkbuf_8``
stages ahead of the gate and reached each pin, up to 1,914 um from its gate, with two or three cells. It also
sized the gates of the two farthest pins, the clk1 pins of the history banks, down to ``sdlclkp_1`` (``make -f
tools/flow.mk gate-tree``). The macro pins read 2.888 to 3.224 ns at the tree stage (``clocks`` on ``4_cts.odb``)
and 2.977 to 3.371 ns routed::

    func  slow  clk_core insertion behind u_core.u_history_bank0.u_gate1.u_cell, 0 flops, 1 macro pins  3.371 to 3.371
    func  slow  clock slew at register and macro clock pins, 5530 pins, 0 over    0.262 at u_core.u_grant_bank1.u_ram/clk1

The clk1 pin of history bank 0 missed 3.30 ns, and a macro pin had the worst clock-pin slew of the layout.

Buffers at the pins
-------------------

A ``clkbuf_8`` was then put on each gate's net 10 um outside the face that holds the pin, before the tree. After
design repair the global route was left two tracks over at the mouth of the AHB gap, and the ``grt`` target
stopped. The tightest area there, in the search logic above the gap, read 100 to 104% in every run of this record,
so an edge one track over comes and goes with small changes. Of four trials, each in a build folder of its own
(``FLOW_BUILD``), the fence of 40 um without the buffers, the buffers 30 um off the face and ``clkbuf_16`` as the
buffer routed clean, and the buffers with the fence of 30 um left one edge a track over. At 30 um the buffer
stands beyond the fences along the face, and that offset was kept. The builder still drove some of these buffers
from a ``clkbuf_8`` over most of a millimetre, with 0.377 ns of slew at ss at the far end, and the trial with
``clkbuf_16`` as the pin buffer read 0.402 ns there, over the limit of 0.40 ns (``clocks`` in each trial's
folder).

Kept branches
-------------

``flow/cts_setup.tcl`` now builds the sixteen branches before the tree and marks them and the gates
``dont_touch``. Pairs of ``clkinv_16`` run from the gate, evenly spaced at most 500 um apart, along a path that
leaves the band through the free column nearest to the pin buffer, 52 inverters in all (ten branches of four and
six of two). The worst clock slew was again at the input of a lane gate's first inverter (0.328 ns), and the macro
pins read 2.901 to 3.185 ns. The builder still balances each branch in whole ``clkbuf_8`` steps of about 0.2 ns,
and the latest pins came 0.093 ns after the mean of the flops.

Branches moved up
-----------------

After the tree, ``flow/cts_repair.tcl`` moves the clock pin of each SRAM gate whose macro pin arrives after the
mean of the clk_core flops up past the buffer that drives it, as long as that holds. The mean is taken over the
late arrivals of every scene, which test_clk in shift at ss sets for flops and macro pins alike::

    clock root: 16 SRAM clock branches built with 52 inverters
    SRAM branches: 9 gates moved up past a buffer, flop mean 3.498 ns

Every macro pin now arrives before the flop mean, by 0.032 to 0.296 ns, and the latest at 3.071 ns, with 0.23 ns
in hand against 3.30 ns. The layout below is that of this run. A build on 4 threads gave the same DEF after every
stage, from placement to the final one (sha256 7061b9777865), so ``NUM_CORES`` is pinned at 8 in
``flow/config.mk`` and no longer read from the environment.

Final layout
------------

The sign-off figures come from
``signoff run signoff/dba.toml --only slack,electrical,clocks -j 8 --out build/signoff/partial``, which passed all
three checks (112 items) in 4 minutes, and from the same targets as above with that run's SPEFs. The release 1.5
column holds the figures of its record. The column of the release 1.5 RTL is the unchanged RTL of that release
through this flow, built from the sources of commit 306a129 in a folder of its own, and gives the figures that
the record does not hold.

.. list-table:: Before and after, ss unless stated (ns)
   :header-rows: 1

   * - figure
     - release 1.5, sign-off
     - release 1.5 RTL, flow
     - release 1.6, flow
     - release 1.6, sign-off
   * - clk_core insertion, flops and macro pins
     - 2.943 to 3.244
     - 2.769 to 3.078
     - 2.807 to 3.206
     - 2.821 to 3.229
   * - macro pins
     -
     - 2.769 to 2.958
     - 2.807 to 3.071
     - 2.821 to 3.092
   * - macro pins against the mean of the flops
     -
     - -0.225 to -0.036
     - -0.296 to -0.032
     - -0.319 to -0.048
   * - skew of the flops, with the macro pins
     - 0.257, 0.301
     - 0.252, 0.308
     - 0.336, 0.399
     - 0.293, 0.408
   * - worst SRAM read setup, func
     -
     - +4.991
     - +4.711
     - +4.768
   * - worst hold into an SRAM pin, func at ff
     -
     - +0.138
     - +0.157
     - +0.180
   * - setup, func, shift, capture
     - +1.040, +22.325, +19.813
     - +0.895, +22.418, +17.573
     - +0.980, +22.155, +15.218
     - +1.031, +22.537, +14.968
   * - hold at ff, func, shift, capture
     - +0.116, +0.124, +0.124
     - +0.103, +0.097, +0.097
     - +0.136, +0.136, +0.136
     - +0.138, +0.138, +0.138
   * - clock-pin slew at tt (ps)
     - 134.3
     - 135.8
     - 129.7
     - 122.7
   * - crossing skew, clk_core to clk_map, clk_map to clk_core, clk_us to clk_core
     -
     - +0.171, -0.095, -0.207
     - +0.048, -0.048, -0.123
     - -0.037, -0.036, -0.093

The flow's setup, hold and slew are those of the stage reports (``build/flow/reports/final_*.txt``). The skew
across all flops on test_clk is 0.336 ns (0.293 ns at sign-off), and the 120 gating checks of the twenty gates
in func and capture at ss and ff pass (``make -f tools/flow.mk gating-checks``).

.. list-table:: Macro clock pins at ss (ns), and against the mean of the flops
   :header-rows: 1

   * - pin
     - first run, flow
     - release 1.6, flow
     - release 1.6, sign-off
   * - ``usage_even`` clk0, clk1
     - 3.095, 3.044
     - 2.975 (-0.127), 2.912 (-0.191)
     - 2.972 (-0.168), 2.954 (-0.186)
   * - ``usage_odd`` clk0, clk1
     - 3.003, 3.168
     - 2.943 (-0.160), 2.888 (-0.215)
     - 2.968 (-0.172), 2.920 (-0.220)
   * - ``sla_bank0`` clk0, clk1
     - 3.073, 3.024
     - 2.893 (-0.210), 2.918 (-0.185)
     - 2.893 (-0.247), 2.954 (-0.186)
   * - ``sla_bank1`` clk0, clk1
     - 3.035, 3.014
     - 2.838 (-0.265), 3.071 (-0.032)
     - 2.835 (-0.305), 3.092 (-0.048)
   * - ``grant_bank0`` clk0, clk1
     - 2.995, 3.181
     - 3.059 (-0.043), 2.926 (-0.177)
     - 3.056 (-0.084), 2.964 (-0.176)
   * - ``grant_bank1`` clk0, clk1
     - 2.977, 3.196
     - 3.058 (-0.045), 2.926 (-0.177)
     - 3.057 (-0.083), 2.947 (-0.192)
   * - ``history_bank0`` clk0, clk1
     - 3.131, 3.371
     - 2.841 (-0.262), 2.993 (-0.110)
     - 2.843 (-0.297), 3.016 (-0.123)
   * - ``history_bank1`` clk0, clk1
     - 3.040, 3.192
     - 2.807 (-0.296), 2.969 (-0.133)
     - 2.821 (-0.319), 2.973 (-0.167)

The flop mean is 3.103 ns on the flow's extraction and 3.140 ns at sign-off. Each pin comes from the
``sinks_func_slow.csv`` of its ``clocks`` run.

Enable paths
------------

Each SRAM gate's enable is the OR of its port's select, the select's copy one cycle later and the core reset,
from flops beside the macro to the GATE pin in the root fence. The latest leg is the core reset, which leaves
its synchronizer at 3.14 ns and crosses the reset's buffer tree. Against the gate's clock one period later, the
enable has 10.51 ns from that clock edge to the gate (12.86 ns less the gate's 0.43 ns of setup and 0.39 ns of
uncertainty, with the gate's clock 1.64 ns ahead of the flop's and 0.10 ns of common path back), and it takes
6.90 ns (``report_checks`` to the GATE pin in a session loaded by ``scripts/clock_load.tcl`` in func at ss).

.. list-table:: Worst slack of the SRAM gates' enables (ns, ``gating-checks``)
   :header-rows: 1

   * - mode
     - setup at ss
     - hold at ff
   * - func
     - +3.604 (``u_history_bank1.u_gate0``)
     - +0.612 (``u_grant_bank0.u_gate0``)
   * - capture
     - +44.036, and +15.230 at the test enable
     - +0.612, and +4.124 at the test enable

With the sign-off run's SPEFs they read +3.671 ns and +0.653 ns in func. The register gate's enable also takes
the core reset, whose buffer tree now also reaches the sixteen SRAM enables, and its slack fell from +4.516 ns
to +2.170 ns at ss.

Changes and what is left
------------------------

Against the release 1.5 RTL in the same flow, the flops behind the four older gates arrive about 0.15 ns after the
ungated ones (3.112 to 3.206 ns against 2.869 to 3.044 ns), and the skew of the flops grew from 0.252 to 0.336 ns.
Setup in capture fell from +17.573 to +15.218 ns at ss. Its worst path is scan_en to the test enable of the search
gate, 11 ns through the test controls' buffer tree, which design repair builds anew in each stage, and it keeps 15
ns in hand. The routed utilization is 48.21%, within 0.04 points of the upper bound of the floorplan check.

``make flowcheck``, ``make flowcheck-tests`` (20 passed), ``make equiv``, ``make -f tools/flow.mk check``,
``check-final``, ``chains``, ``scan-shift``, ``clocks``, ``gating-checks``, ``clocks-tests`` (27 passed) and
``gating-checks-tests`` (9 passed) pass on this layout, the global route leaves no overflow and the router reports
no violation. The clock measurement now also judges the skew of clk_core with its macro pins, which the domain
skew limit of 0.01 ns in ``clocks-tests`` fails at both corners.

Not run on this layout: the whole sign-off (its power goal among them), the finishing stage and its fill timing,
so that the 0.15 ns of fill is the release 1.5 figure and not measured here, the hand-off and chip-level runs,
``xcheck``, the gating comparison and the gate activity.
