Chain ends
==========

The unknown-output check of the final netlist failed on six scan outputs. In func every chain still drives its
``scan_out`` from the last flop, and nine of the twelve chains ended on a flop without reset. Six of those
flops hold an unknown value from power-up until the logic first writes them, which in the check's run took up
to 37.6 us::

    scan_out[1] unknown at 48 checks from    193.00 ns to  34534.20 ns (judged from    192.90 ns)
    scan_out[5] unknown at 51 checks from    193.00 ns to  37623.03 ns (judged from    192.90 ns)
    scan_out[7] unknown at 26 checks from    193.00 ns to  12394.20 ns (judged from    192.90 ns)

The other three (two SRAM address registers and an AHB sample register) are written before the check first
looks at them, so they passed by chance of the stimulus.

``scan_chains.tcl`` now ends every chain on a flop with an asynchronous reset or set. After the flops of a
domain are ordered along the curve and cut into chains, the last flop of each chain with such a pin, whose pin
is not tied off, moves to the end. A synchronizer second stage moves together with its first stage, so a first
stage is still followed at once by the flop it feeds and never ends a chain. Domains, chain lengths and the
order of all other flops are unchanged. ``check_chains.tcl`` now also fails a chain that ends on a flop without
such a pin, or on a synchronizer first stage.

.. list-table:: Last flop of each chain
   :header-rows: 1

   * - chain
     - before
     - after
   * - 0
     - ``u_core.u_usage_even.address1[1]``
     - ``u_core.u_usage_even.select1_n`` (set)
   * - 1
     - ``u_core.u_search.capped1[15][10]``
     - ``u_core.u_search.excess_copy0[7][1]``
   * - 2, 3, 4
     - ``u_core.u_search.sum[17][2]``, ``sum[7][1]``, ``sum[1][14]``
     - ``u_core.u_search.excess_copy1[7][9]``, ``excess_copy0[0][2]``, ``excess_copy0[6][11]``
   * - 5
     - ``u_core.g_lane[1].u_lane.s1_limit[6]``
     - ``u_core.u_history_bank1.select1_n`` (set)
   * - 6
     - ``u_registers.set_reserve[10]``
     - unchanged
   * - 7
     - ``u_registers.bus_rdata[1]``
     - ``u_registers.counters[245]``
   * - 8
     - ``u_core.u_history_bank0.address1[0]``
     - ``u_core.u_grant_bank0.select1_n`` (set)
   * - 9, 10
     - ``u_map_builder.map_data[60]``, ``u_clocks.u_core_us_reset.second_stage``
     - unchanged
   * - 11
     - ``u_ahb.size_sample[0]``
     - ``u_ahb.hreadyout`` (set)

The moved flops lay close to the end of their chains. The hop from the new last flop to the one before it is
10 to 907 um, and the wire between neighbours over all chains grew from 372 to 385 mm, measured on the two
placements. Because the scan inputs of a few flops moved, placement and everything after it changed. The flow
ran through to the final layout together with the tree change of the run record Inverters in the clock tree.

.. list-table:: Checks of the final layout
   :header-rows: 1

   * - check
     - before
     - after
   * - unknown-output check, RTL and final netlist
     - RTL passes, netlist fails on ``scan_out`` 1 to 5 and 7
     - both pass
   * - shift simulation of the twelve chains
     - passes
     - passes, 5,492 flops
   * - chain check on the final database
     - 12 chains passed
     - 12 chains passed
   * - chain check of the old chains against the new rule
     -
     - 9 chains fail, for example ``ends on u_core.u_search.sum[17][2]$_DFF_P_, which has no asynchronous reset``
   * - equivalence of the placed netlist with the RTL
     - exit 0
     - exit 0
   * - sign-off ``crossings``
     - 7 of 7
     - 7 of 7

The netlist checks of the "before" column ran on a route of the old placement with the old chains, since the
final layout of that time had since been overwritten.

::

    netlist: PASS
    xcheck: PASS
    12 chains, 5492 flops, seed 1, simulated in 3 s
    scan shift: PASS
    12 chains passed, 0 failed

Four chains end on a flop with an asynchronous set, which starts at 1. The specification asks only that no chain
end on a synchronizer first stage, so the new rule is proposed for its section Test. The unknown-output check
runs one stimulus, so a chain end that an unknown value reaches later in some other sequence would not be seen.
