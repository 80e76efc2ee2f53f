Idle-threshold change
=====================

The idle threshold of release 1.3 was made as a stage on the routed release 1.2 database (final DEF sha256
7297ad19575d, rebuilt by make from the frozen sources). The stage's plan compares the next-state functions of a
synthesis of the patched RTL with those of the database's netlist, copies the cones of the changed and new
registers, drops the dead cells and stitches the four new flops. The stage then places the new cells among
locked start cells, repairs only the changed nets and routes them incrementally. Three trials of the stage were
judged by the sign-off command's layout, logic and timing checks (``--only``, in a trial copy of the change's
configuration with the plan's except list), before the bench patches were ready.

Plan
----

The comparison found the four new flops and four changed registers and nothing else::

    plan: 4 new registers, 4 changed, 212 cone cells added, 147 cells removed, 399 nets touched
    plan: u_registers.bus_rdata[2]$_DFFE_PP_/D by copy, 20 cells
    plan: u_registers.bus_rdata[3]$_DFFE_PP_/D by copy, 17 cells
    plan: u_core.g_lane[0].u_lane.s1_busy$_DFF_P_/D by copy, 92 cells
    plan: u_core.g_lane[1].u_lane.s1_busy$_DFF_P_/D by copy, 97 cells

The old busy test had been reduced by synthesis to ``7 * d < r``, which shares nothing with the new comparator, so
both busy cones are copied whole with their window adders. An OR patch on the old read data and an AND patch on
the old busy flag exist, but each costs more cells than the copy.

Trial 1
-------

Stage in 54 s. Sign-off checks that failed::

    grid         1166460 supply pins are on no net of their kind: FILLER_0_0/VGND, ...
    parasitics   19 of 36017 loaded nets have no or partial parasitics: clknet_leaf_8__00514_, eco_net_0, ...
    electrical   slew/func/ss_100C_1v60: 6 pins over; worst eco_cell_139/A1 0.4059 ns (at most 0.4)
    power, ir    the parasitics do not fit the layout (net u_registers.set_idle\[0\]$_DFFE_PP0P_ not found)
    lvs          499535 shapes of the database are missing from the GDS
    equiv        4 of 5498 registers' next states differ from the synthesised netlist: u_registers.bus_rdata[2],
                 u_registers.bus_rdata[3], u_registers.set_idle[0], u_registers.set_idle[1]

Causes: the new flops and their outputs were made with plain brackets in their names, where the database keeps
the brackets of escaped Verilog names escaped; the nets that the edits changed before the router's incremental
window opened got no global route, so the detailed router left them unrouted; the GDS merge used the frozen
layout's technology file, whose LEF paths are relative to the frozen DEF's folder; the fillers were placed after
the supply connection. Fixes: escaped names, one incremental window from before the edits to the end of repair,
a technology file of the change's own, a supply connection after the fillers.

Trial 2
-------

grid still failed (the supply nets were held untouched along with the unchanged signal nets, so the supply
connection skipped them), electrical read 0.4216 ns at eco_cell_122/Y against 0.40 ns, and equiv still found
``bus_rdata[2]`` and ``bus_rdata[3]`` different. The plan matched nets of the new netlist to nets of the database
by random simulation alone. With another seed, one pattern of 4,096 told the copied read-data cone from the
synthesized one, so one reused net differed from its partner on a rare address. The plan now draws its patterns
with biased shares of ones (so that decodes of many bits are hit), never reuses a net that is nearly constant, and
proves every reused net equal with the SMT solver, barring a refuted pair and planning again. In the first round
5 of 159 pairs were refuted, and the second round's 154 pairs were all proved. The repair of the new nets runs
again on their global routes, with 20% margin on slew and load, because the placement estimate had read
0.39 ns where the extraction gave 0.42 ns.

Trial 3
-------

Every check that ran passed: frozen, equiv, rtl, grid, parasitics, electrical, power, ir, lvs, drc, slack,
placement, routing, antenna and clocks (goals failed only for want of the bench's latency figure, since the
bench was not run)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 147 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

.. list-table:: Release 1.2 and the change (sign-off figures; trial 3)
   :header-rows: 1

   * - figure
     - release 1.2
     - trial 1
     - trial 3
   * - cells added, removed, resized, moved
     - 
     - 372, 147, 0, 0
     - 405, 147, 0, 0
   * - nets rerouted
     - 
     - 1,136
     - 1,171
   * - placed cells, cell area
     - 34,129, 372,795 um2
     - 
     - 34,387, 374,936 um2
   * - utilization
     - 48.06%
     - 
     - 48.11%
   * - setup at ss (func, shift, capture)
     - +1.041, +22.326, +19.820 ns
     - 
     - +1.040, +22.324, +19.814 ns
   * - hold at ff (func, shift and capture)
     - +0.116, +0.122 ns
     - 
     - +0.116, +0.123 ns
   * - workload power at tt
     - 75.009 mW
     - 
     - 75.029 mW
   * - clock-pin slew at tt
     - 128 ps
     - 
     - 134 ps

The 405 added cells are the 212 copied cone cells, the four new flops, 188 buffers of design repair (167 on the
placement, 21 on the global routes) and one hold buffer. About 70 of the buffers follow copied cells of the
smallest drive, and about 40 sit on start nets whose unchanged drivers now reach a far new load. The new flops
went into chains 3, 6 and 0 (563 flops each) and chain 3 again, which now holds 565.
The clock-pin slew at tt rose from 128 to 134 ps (limit 150 ps), and the worst pin is now the clock pin of the new
flop ``u_registers.set_idle[0]``, which its leaf reaches with a longer wire than the start's sinks.

Not checked in the trials: the bench, coverage, mutants and gatesim, whose patches came later, and the project's
own checks on the change's layout.

Abstract and the first full run
-------------------------------

The comparison of the change's abstract with release 1.2's failed on the layout of trial 3: the pins
``us_class[2]``, ``[6]``, ``[9]`` and ``[15]`` kept their shapes, but their antenna data moved from met3 to met4.
None of these nets belongs to the change. The stage had repaired antennas on global routes, which the session
draws anew for every net, and those of the unchanged nets differ from their wires, so the repair found about 250
violations, gave those nets jumpers and had them rerouted. The stage now routes the changed nets first and repairs
antennas on the routed wires, after ``check_antennas``, which finds none on the start's wires. The abstract then
equalled release 1.2's, and the rerouted nets fell from 1,171 to 936 with the same cells::

    size 2470.2 by 1803.36 um and 221 pins with their shapes, directions, uses and antenna data as in the reference
    lef compare: PASS

The first full sign-off run of the change's configuration (``signoff run signoff/dba_eco.toml --record``, with the
patched bench) then gave SIGNOFF PASS, 30 checks passed, and wrote the change's rows of ``runs/signoff.csv``. Its
figures are those of the release run (run record Release 1.3 sign-off). The own checks of the change passed on its
SPEFs in 59 s, and the chain check and scan shift went through 5,496 flops on twelve chains.

.. image:: ../doc/images/dba_eco_added.png
   :width: 640
   :alt: cells added by the change, highlighted over the release 1.3 layout

The picture shows the 405 cells that the change added, highlighted among the start's cells
(``make -f tools/eco.mk eco-image``). The new flops sit at the centre of gravity of their cones: the CTRL flops at
(1,355, 952) and (1,367, 952) um, the snapshot flops at (1,191, 998) and (1,226, 985) um.
