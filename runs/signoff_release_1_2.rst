Release 1.2 sign-off
====================

``make signoff`` ran in a clean checkout of commit 30ae74d, with the locked limits beside the checkout as CI has
them and an empty HOME. It rebuilt the layout from the RTL to GDS with the three modes in the flow, gave SIGNOFF
PASS in func, shift and capture at ss, tt and ff with the lock check and the power goal, and then passed the
project's own checks on the sign-off run's own SPEFs. ``make handoff``, the hand-off tests, ``make chip-sta``
with its tests and ``signoff run signoff/dba.toml --release`` followed on the same build. The final DEF (sha256
7297ad19575d) equals that of the first sign-off run with capture (run record Capture mode), so every figure of
``runs/signoff.csv`` came out again and the record check passed.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 104 s
    PASS  electrical   28 of 28 items passed, 320 s
    PASS  corners      15 of 15 items passed, 325 s
    PASS  slack        60 of 60 items passed, 327 s
    PASS  clocks       24 of 24 items passed, 402 s
    PASS  sdc          31 of 31 items passed, 403 s
    PASS  lvs          11 of 11 items passed, 790 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity clocks-tests gating-checks-tests

The lock check, which the release 1.1 run could not make for want of the locked files, passed here with every
locked file equal and no pending row outside the locked list. Capture adds 18 slack items (six kinds at three
corners), and every one is positive::

    setup/capture/ss_100C_1v60   19.82 ns, scan_en to u_core.u_search_gate.u_cell/SCE
    hold/capture/ff_n40C_1v95    0.12203 ns, hwdata[6] to u_ahb.wdata_sample[6]$_DFF_P_/D
    port_skew/capture/ss_100C_1v60/test_clk   0.12781 ns (at most 1.5), 0 of 5492 port registers over

.. list-table:: Hand-off and chip-level runs on the same build
   :header-rows: 1

   * - step
     - result
   * - ``make handoff``
     - 14 passed, 0 failed (the new rule on the test ports' arcs included)
   * - ``make -f tools/flow.mk handoff-tests``
     - 20 passed, 0 failed
   * - ``make chip-sta``
     - 6 passed, 0 failed (func, shift and capture at ss and ff, four copies)
   * - ``make chip-sta-tests``
     - 16 passed, 0 failed

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.1 (commit 0b28758)
     - release 1.2 (commit 30ae74d)
   * - workload power at tt
     - 75.011 mW
     - 75.009 mW
   * - setup at ss, func, shift, capture
     - +1.229, +22.348 ns, not timed
     - +1.041, +22.326, +19.820 ns
   * - hold and removal at ff, func, shift, capture
     - +0.145, +0.125 ns, not timed
     - +0.116, +0.122, +0.122 ns
   * - clk_core insertion at ss
     - 2.902 to 3.139 ns
     - 2.939 to 3.177 ns
   * - skew in clk_core, crossing, across all sinks in the test modes at ss
     - 0.187, 0.120, 0.284 ns
     - 0.193, 0.113, 0.250 ns
   * - routed utilization
     - 48.08%
     - 48.06%
   * - placed cells, cell area
     - 34,166, 373,633 um2
     - 34,129, 372,795 um2
   * - IR drop
     - 0.21% (3.86 mV)
     - 0.21% (3.86 mV)
   * - timed endpoints, exceptions
     - 25,808, 10
     - 43,604, 11

The func figures moved with the new layout (run record Capture mode).
The worst func figure at ff is now the removal check of the AHB response register's clear from hresetn
(+0.116 ns), and the worst func hold is +0.145 ns. The eleventh exception is capture's case analysis on
test_mode. The SRAM figures rest on typical views and the 4 mW a macro of the limits, so the power, IR drop and
every path through an SRAM pin are estimates.

Release bars
------------

``signoff run signoff/dba.toml --release -j 8 --out build/signoff/release`` ran once, on the same build after
the hand-off steps, and gave the same verdict as the ordinary run, the lock check included::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 132 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  slack        60 of 60 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 623 s
    PASS  lvs          11 of 11 items passed, 874 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dba: 30 passed; not applicable: frozen, rebuilt, levels, faults

The crossings check searched func and capture. In capture the hclk handshake and the upstream and map reset
synchronizers are on test_clk with the rest, and no crossing entry was needed for them. The six mutant
survivors are those of release 1.1 (verification document, section Mutants), since the RTL did not change.
The open items stand in ``tb/pending`` under the project's own keys (SRAM views, metal fill), which leave the
verdict as it is.

The hand-off SDCs of this build name commit 30ae74d with uncommitted changes. The only change in that
checkout was ``doc/clock_pairs.rst``, which the clock-pair table of ``make signoff`` writes before the
hand-off runs.

Commit b4c1c25 corrected a comment in the tool layer's make include, which the layout's stage digests read.
``make -f tools/flow.mk final`` at that commit rebuilt the layout from the floorplan on and gave the same final
DEF (sha256 7297ad19575d). The sign-off command was not run again on that rebuild.

What was not run on this build: the flow checks and their tests and the equivalence of the placed netlist,
which ``make ci`` runs and which passed at commit 5a20b9c (the same layout inputs) in a clean clone with an
empty HOME in 8 minutes 43 seconds.
