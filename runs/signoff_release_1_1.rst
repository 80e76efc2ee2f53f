Release 1.1 sign-off
====================

``make signoff`` ran from a clean checkout of commit 0b28758 with an empty HOME. It rebuilt the gated layout at
the fixed outline from the RTL to GDS, gave SIGNOFF PASS with the power goal of release 1.1, and then passed the
project's own checks on the sign-off run's own SPEFs. ``make handoff``, the hand-off tests, ``make chip-sta``
with its tests and ``signoff run signoff/dba.toml --release`` followed on the same build. The layout is the one
that the full sign-off run just before it had passed (power 75.011 mW, the same figures to the last digit), and
the figures of ``runs/signoff.csv`` come from that run.

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  bench        17 of 17 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        42 of 42 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 300 s
    PASS  clocks       19 of 19 items passed, 301 s
    PASS  power        4 of 4 items passed, 355 s
    PASS  ir           2 of 2 items passed, 512 s
    PASS  mutants      2 of 2 items passed, 522 s
    PASS  lvs          11 of 11 items passed, 744 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity

The clean checkout stands without the locked files beside it, so the lock check had nothing to compare there.
In the working checkout ``signoff lock`` passes, with every locked file equal and no pending row outside the
locked list.

.. list-table:: Hand-off and chip-level runs on the same build
   :header-rows: 1

   * - step
     - result
   * - ``make handoff``
     - 13 passed, 0 failed
   * - ``make -f tools/flow.mk handoff-tests``
     - 15 passed, 0 failed
   * - ``make chip-sta``
     - 4 passed, 0 failed (func and shift at ss and ff, four copies)
   * - ``make chip-sta-tests``
     - 9 passed, 0 failed

How the first runs failed
-------------------------

The first full sign-off of the four-gate layout failed ``electrical`` once::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

The resize stage gave every input a buffer of its own but left the outputs to repair, which had buffered every
scan output of release 1.0 by chance and left scan_out[3], behind its test_mode gate, without one.
``flow/port_buffers.tcl`` now gives every output a buffer of its own as well. The next run failed on slew::

    fail slew/func/ss_100C_1v60: 4 pins over; worst scan_out[6] 0.6519 ns (at most 0.4)

The new output buffers stood beside their drivers and drove the whole wire to the pin. They now sit at their
pins, where repair can still buffer the wire in front of them. The run after that found one more slew::

    fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer23730/A 0.4805 ns (at most 0.4)

That was a ``buf_1`` of the scan_en fanout driving 125 um. The flow's estimate put it at 0.31 ns, and a slew
margin of 20% in the test controls' design repair did not reach it. Every buffer and inverter of the fanout of
scan_en and test_mode is now made drive 4 at least after each design repair of the test nets (792 cells at the
tree stage, 3 after global routing). The controls are constant in every mode, so the larger cells cost no
timing. With that, sign-off passed.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.0 (commit fd29545)
     - release 1.1 (commit 0b28758)
   * - workload power at tt
     - 88.334 mW
     - 75.011 mW
   * - clock network, registers (power breakdown)
     - 11.225, 17.548 mW
     - 7.201, 8.229 mW
   * - setup at ss, hold at ff
     - +1.287, +0.114 ns
     - +1.229, +0.125 ns
   * - clk_core insertion at ss
     - 2.955 to 3.296 ns
     - 2.902 to 3.139 ns
   * - skew in clk_core, crossing, shift at ss
     - 0.271, 0.111, 0.300 ns
     - 0.187, 0.120, 0.284 ns
   * - routed utilization
     - 48.04%
     - 48.08%
   * - placed cells, cell area
     - 34,131, 371,755 um2
     - 34,166, 373,633 um2
   * - IR drop
     - 0.23% (4.19 mV)
     - 0.21% (3.86 mV)
   * - mutants caught (all, control)
     - 28 of 30, 15 of 20
     - 28 of 30, 16 of 20

The power goal of 80.0 mW is met with 5.0 mW in hand, 2 mW better than the estimate from the release 1.0 table
(about 77.1 mW), because the gated subtrees stop every tree cell below each gate. The clock network is
3.9 mW smaller although it now has 593 cells against 384, most of them behind the gates. The SRAM figure
(58.493 mW) is unchanged and rests on typical views and the 4 mW a macro that the limits state, so the power and
IR figures are estimates.

Release bars
------------

``signoff run signoff/dba.toml --release -j 8 --out build/signoff/release`` ran once, on the same build after
the hand-off steps, and gave the same verdict with the same notes as the ordinary run::

    PASS  mutants      2 of 2 items passed, 543 s
    PASS  lvs          11 of 11 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

What was not run on this build: the negative tests of the own checks (they run in ``make ci``, or on their own
targets), the flow checks and the equivalence of the placed netlist (``make ci``, which passed at commit 0b28758
in a clean clone with an empty HOME in about nine minutes), and the tests of the clock measurement, whose last
run was on an earlier gated layout.

The project's open items stand in ``tb/pending`` under keys of its own (SRAM views, metal fill, capture
timing). A second ``--release`` run on the same build with that list in place gave the same SIGNOFF PASS, so
rows of the project's own keys leave the verdict as it is.
