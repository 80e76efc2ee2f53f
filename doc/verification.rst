Verification
============

The RTL of ``dba`` is verified by one self-checking testbench, ``dba_tb``. It drives only the ports of
``dba`` and compares each map structure and each register that it reads with a reference model of the
specification. The sign-off command builds it with Verilator and runs it in three checks: bench, mutants and
coverage. The netlists and the layout are covered by the project checks (section Project checks) and by
the logic group of the sign-off command. The testbench does not look inside the design, and it neither reads
nor writes files.

Testbench
---------

The testbench is made of three files, compiled in this order after the SRAM models of ``tb/sram``:
``model/dba_model_pkg.sv`` (reference model), ``tb/dba_tb_pkg.sv`` (register map and types) and
``tb/dba_tb.sv`` (top). Its stimulus comes from an internal xorshift generator seeded by ``+seed=N`` (default 1),
so a run does not depend on ``$urandom`` or on the reseeding of a simulator. ``+trace`` prints frame starts,
map outcomes and map completions.

Clocks and power-up
~~~~~~~~~~~~~~~~~~~

clk_core runs at ``+period_ns`` (12.86 ns unless given) and hclk at 20 ns. test_clk runs at 50 ns in the
test_clock run only. test_mode, scan_en and scan_in stay at 0 in every other run. The testbench keeps its own
copy of the clock divider, updated from clk_core, frame_sync and rst_core_n as the specification, section
Clocks, describes. The upstream words, map_ready and the sampling of the map port are all timed from that copy.

Every reset port is high at time 0 and falls 1 ns later. A netlist started from random flop states acts on an
asynchronous reset only at its edge, and the clk_us and clk_map domains are reset by nothing else while their
clocks are stopped, so each reset must have a real falling edge. No output is judged before a reset has acted.
The map port checks start after the releases, and the map side counts as in reset until the copy of the
rst_map_n synchronizer in the testbench has seen rst_map_n high at two clk_map edges after the divider starts.

Stimulus
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port or interface
     - drive
   * - frame_sync
     - A one-cycle pulse every 9,720 clk_core cycles, started by each run after provisioning and stopped by
       rst_core_n. A pulse is not driven within 14 cycles of an rst_core_n release, and the testbench fails
       itself if its schedule would do so.
   * - upstream port
     - One word per clk_us cycle. A random value is driven from a quarter period after each clk_us edge and the
       real word only from a quarter period before the next edge, so a capture at any other clk_core edge
       takes corrupt data. The first us_sof comes 160 words after the divider starts (2,180 words in the
       realign run). Intervals follow the last complete map received, one per structure with the window of
       that structure, and carry a load set for each allocation. Each run adds further intervals. Invalid words may
       appear in gaps and inside intervals that do not follow a map.
   * - map port
     - map_ready patterns: held high, random single-cycle lows, bursts of 40 high cycles in 50, forced low,
       and low from the last structure of a map.
   * - AHB-Lite
     - Pipelined NONSEQ transfers with or without idle cycles between them, IDLE cycles with random hsel,
       transfers to a second slave that inserts wait states on hready, and transfers cancelled by hresetn.
   * - background traffic
     - In the workload run one access is in flight at all times: SLA reads and rewrites of the same value,
       GRANT and HISTORY reads, settings and counter reads, and second-slave transfers.

Reference model
~~~~~~~~~~~~~~~

The model follows the specification, sections Frame of work and Allocation rules. At each frame start it flips
the usage tables, then computes the update sweep, bursts, capacity, level search and final grants, and builds
the map structure by structure with its CRC-8, drops and overfull flag. The model searches with 16 candidates a
pass while the RTL uses 32. Because the total ``S(L)`` does not fall as ``L`` grows, both find the same largest
level, and the model still checks the search of the RTL.

Around the model the testbench keeps copies of the parts that decide when things happen:

* The monitor copy turns the words that are taken into interval records, frame ends and protocol errors, and
  holds a copy of the rst_us_n synchronizer. Words at the first two clk_us edges of an assertion may or may not
  be taken. Words are ignored from the third edge and taken again from the third edge after release. A us_end
  with no open interval gives no record and widens the window allowed for PROTOCOL.
* The sequencer copy takes a frame end 6 clk_core cycles after the us_sof edge and makes the missing-frame start
  10,240 cycles after the last frame start, held and missed ones included. An overrun does not restart that
  count. A frame end is an overrun while a computation is certain to run, or within 470 cycles of a frame start
  with ENABLE low.
* A bus write to an SLA word that lands between the us_sof edge and the compute point can give up to eight
  outcomes. The map that is received decides which one stands, and a frame must not mix two provisionings of
  one allocation.

The testbench fails itself when a frame end would meet a boundary whose outcome it cannot predict: 470 to 600
cycles after a frame start with ENABLE low, within 900 cycles after the last structure of a map, near the abandon
point, or within 100 cycles of the missing-frame start.

Comparison
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - check
   * - map structures
     - Each structure must equal the model's next structure, in order. An offered structure must stay unchanged
       until taken, and the outputs change only at clk_map edges. map_first and map_last must mark the first
       and last structure, and the framer drops a map that shows map_first before map_last.
   * - rst_map_n at the map port
     - The reset acts at the third clk_map edge after rst_map_n falls. The framer still takes a structure at
       that edge, and map_valid must be low after it and after every edge up to the second edge after release.
   * - test mode
     - In the test_clock run the map outputs may change only at rising test_clk edges.
   * - registers
     - STATUS, LEVEL, BURSTS, the settings, FRAMES, DROPPED, OVERFULL, REALIGNS, ABANDONED, MISSED, OVERRUNS,
       PROTOCOL and RECORDS against the model. Counts that move while they are read must lie in their window.
       Reset values, unused bits and read-only registers are checked in the bus run.
   * - LATENCY_LAST and LATENCY_MAX
     - LATENCY_LAST must lie in a window. It is 0 after rst_core_n. A map received whole sets its upper bound
       to the cycles from the frame start seen by the testbench to the last structure taken, plus 4, and its
       lower bound to 400 below that when map_ready stayed high, else 1. An abandoned map and a frame with no
       structure leave the window as it was, and the window is not checked while a map is in progress.
       LATENCY_MAX must not be below LATENCY_LAST.
   * - ABANDONED, DROPPED, OVERFULL
     - An rst_map_n counts as an abandonment only while grants of the map remain to be handed over. The last
       grant leaves at the end of the final sweep, so a reset with every structure but the last taken is still
       an abandonment, and a reset with the map_last structure on the port is not. An abandonment before the
       drop point of the map adds nothing to DROPPED, while OVERFULL still counts the frame.
   * - grant state and history
     - Read over the bus and compared with the model at the ends of runs, for the allocations that each run
       names.
   * - AHB responses
     - Read data and OKAY or ERROR against the interface description, section AHB-Lite slave. Every ERROR must
       show both cycles (hreadyout low with hresp high, then both high).

A failed check prints ``BENCH FAIL`` with its reason, and a run stops after 20 failures. A run that passes
prints a summary line, a counts line and ``BENCH PASS``. Each run has a cycle watchdog.

The workload run prints ``FIGURE map_latency_cycles N``, the worst of its six frames from the us_sof edge to
the acceptance of the last structure of the map, in clk_core cycles. The sign-off command records it as
``bench_map_latency_cycles``. The specification, section Frame of work, bounds it to 2,400 cycles.

Runs
----

Each run is one plusargs entry of design.json. Findings are those of the design review. Cycles are clk_core
cycles of simulated time, from the summary lines of sign-off run ``bench11``.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - plusargs
     - checks
     - findings
     - cycles
   * - ``+test=workload``
     - 512 enabled allocations on 64 ONUs (assured 4 words on every fourth, minimum grant 2 words, overhead
       2, reserve 16), congested from the third frame, map_ready high and the bus busy. Every structure of 6
       maps, the registers after each map, and grant state and history of 16 allocations at the end.
     - R2, R5
     - 66,002
   * - ``+test=bus``
     - Register reset values, unused bits and read-only registers. ERROR for hsize 0, 1 and 3, for unaligned
       and unmapped addresses, and for grant state and history writes while running and just after ENABLE
       falls. Back-to-back pipelined reads and writes with and without idle cycles and second-slave wait
       states. No missing-frame start in 17,000 cycles before the first frame. An odd allocation disabled
       inside an ONU. Grant state and history writes while stopped and their effect on the held first frame.
       STATUS bit 0 during a computation, bit 5 after the stop, and counters cleared on write.
     - R3, R5
     - 59,828
   * - ``+test=map``
     - 100 allocations. Random single-cycle ready lows and 40-of-50 lows. rst_map_n in mid-map just after a
       clk_map edge, with both grant crossing entries full just before a clk_map edge, in the launch cycle of
       the grant crossing, and with only the map_last structure left on the port (not abandoned, LATENCY_LAST
       updated), each followed by a clean map. rst_map_n held low between maps with STATUS bit 3. All grant
       state and history at the end.
     - R5, R7, S5
     - 107,974
   * - ``+test=stall``
     - map_ready low for 200 us from the tenth structure, in frames whose minimum grant of 40 words overfills
       the map from its 56th structure. The abandonment is counted 8,192 cycles after the frame start, OVERFULL
       counts the frame and DROPPED adds nothing. The offered structure is held. The capped write-back of the
       last 8 allocations is read back. The next map completes within its abandon limit, then a clean map.
     - S3
     - 34,795
   * - ``+test=realign``
     - 200 allocations, frame_sync moved by +1, +2, +3 and -1 cycles while maps stream and records flow.
       Every structure, REALIGNS and RECORDS.
     - R8
     - 65,285
   * - ``+test=usage``
     - Allocation 40 busy with 9,000 bytes, then silent for 8 frames without its grant growing. A steady
       400-byte source (allocation 41) from a 63-word window with 125 words just computed, settling at 63 or
       64 words. 60 back-to-back one-word records of allocations 42 and 46 in runs of two and three. A
       600-word sparse interval. Protocol errors from us_start and us_sof in an open interval. Intervals on the
       us_sof word with overhead 0, and touching intervals of one ONU.
     - R1, R4, S1
     - 102,401
   * - ``+test=floors``
     - 64 allocations (16 assured, 48 best effort with minimum grant 6 words) and a capacity 100 words above
       the floors, congested with nothing dropped. Minimum grant raised to 9 words, overfull with drops
       counted. RESERVE of 2,500 words, capacity 0 and no map. A 60-word frame with ENABLE low whose end meets
       the clearing (overrun), with STATUS read as 0x26 during the clearing. A frame with FEC. A lost us_sof
       (missing-frame start), a short frame whose end meets the held computation (overrun), then a 3,300-word
       frame whose end comes after the next missing-frame start.
     - R2
     - 100,542
   * - ``+test=provision``
     - SLA writes 20, 250 and 420 cycles after us_sof (either provisioning, not mixed). An ONU change 800 and
       1,300 cycles after us_sof (old provisioning in this frame). An OVERHEAD write during the passes (next
       frame). A grant state write while running (ERROR, unchanged). An allocation re-enabled early in a frame.
       A one-word interval on every us_sof word and one on the word after it.
     - R3, S2
     - 54,233
   * - ``+test=upstream_reset``
     - rst_us_n of minimum length asserted 0.1 ns before a clk_us edge and in each of the four clk_core cycles
       of a record transfer, with a one-word record on every word. It checks the held next frame, no spurious
       frame end, PROTOCOL exactly and the RECORDS window. Then a minimum-length rst_us_n over us_sof
       (missing-frame start, then a held frame), and rst_us_n held for 1 ms with a held map at every
       10,240-cycle timeout and STATUS bit 4.
     - R9, S4, S6
     - 160,632
   * - ``+test=resets``
     - Random inputs with no reset, then all four resets together at their minimum lengths. The first access
       is refused while the tables clear, and an access is timed against the 512-cycle clear. Each reset alone
       in mid-traffic: rst_map_n in mid-map, rst_us_n in mid-interval and at the second and third clk_us edges
       after release (the third is taken), hresetn in each of 10 hclk cycles of a write followed by an access in
       the first hclk cycle after release (old or new data, no replay, neighbours unchanged), rst_core_n in each
       of 10 hclk cycles of a write (ERROR while clearing, never performed or replayed), in mid-map just after a
       clk_map edge, and 0.1 ns before a clk_us edge with records in flight. All four resets together in mid-map
       with a write in flight, and rst_us_n with rst_map_n. Each restart begins with a held frame.
     - R6, R7, R9
     - 147,753
   * - ``+test=test_clock``
     - A structure held on the map port by map_ready low, then test_mode high with test_clk running. The
       structure stays offered, map_valid falls at the third rising test_clk edge of rst_map_n, and the map
       outputs change only at rising test_clk edges.
     - none
     - 2,363

Findings R10 to R12 are layout findings and have no run (section Not covered).

Results
-------

All figures below come from the sign-off runs named in the first column, whose folders are under ``build``.
Run ``bench11`` used the RTL, model, testbench and design.json of commit 9861c92, which are unchanged at
a4dc39c. The mutants and coverage runs used the same RTL, model and testbench with the ten runs that
design.json held before the test_clock run was added (test_clk period null). Run ``snap1`` used the sources of
a4dc39c and the first routed layout, copied to ``build/snap1``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - run
     - check
     - result
   * - ``signoff/bench11``
     - lock, design
     - Pass, 2 of 2 and 14 of 14 items (11 runs, at most 12).
   * - ``signoff/bench11``
     - bench
     - Pass, 16 of 16 items. All eleven runs end in ``BENCH PASS``. The runs applied 12.86 ns to clk_core,
       20.0 ns to hclk and 50.0 ns to test_clk, as design.json states. ``bench_map_latency_cycles`` is 1,870,
       and the eleven runs took 10.7 s together (``rtl_simulation_s``) against a budget of 40 s.
   * - ``bench-signoff/mutants``
     - mutants
     - Pass. All modules 86.667 % (26 of 30, at least 85 %), control logic 70 % (14 of 20, at least 70 %).
       One further mutant of each draw was proved equivalent and replaced.
   * - ``bench-signoff/coverage``
     - coverage
     - Pass. Lines 99.602 % (1,001 of 1,005) and branches 99.307 % (430 of 433), at least 90 % each. No
       exclusion is used.
   * - ``signoff/snap1``
     - structure
     - Pass, 7 of 7 items. One listed unread input (htrans[0]).
   * - ``signoff/snap1``
     - equiv
     - Pass, 6 of 6 items. The final netlist equals the synthesized one (5,494 registers, 101 outputs, 460
       macro inputs), compared with scan_en at 0 and without scan_out.
   * - ``signoff/snap1``
     - rtl
     - Pass, 7 of 7 items. The final netlist matches the RTL on 101 outputs and 5,652 of 5,662 register next
       states by proof. The other 10, among them bits 10 to 12 of ``u_core.u_sequencer.overhead_total``, rest
       on 64 random runs of 20,000 cycles with no difference. scan_en is held at 0 and scan_out is not
       compared.
   * - ``signoff/snap1``
     - crossings
     - Fail, 6 of 7 items. One crossing has no entry, from ``u_ahb.size_sample[0]`` (hclk) to
       ``scan_out[11]`` (reported on clk_core). This is open.

The checks of ``snap1`` not listed (size and the timing, layout and decks groups) passed, and frozen had
nothing to judge. ``snap1`` therefore ends in FAIL because of the crossings check alone. The other runs end in
PARTIAL, since each ran only some checks. None of them ran the gatesim check or the goals check, which holds
``bench_map_latency_cycles`` to 2,400.

Outside the sign-off command every run also passed from random starts with Verilator (seeds 1, 2, 3, 4 and
77, and all ones) and in four-state simulation with the simulator. Those runs were made on a working copy of
the testbench before its last change for commit 9861c92 and have not been repeated on the committed
testbench, so they are not counted as results.

Mutants
~~~~~~~

Three mutants that had survived an earlier mutants run were answered with new checks and are caught in
``bench-signoff/mutants``. The run named is the one that failed.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - caught by
   * - 7
     - hresp low in the first ERROR cycle
     - stall run, by the two-cycle ERROR check
   * - 15
     - clk_us inverted at its buffer
     - stall run, by the narrow window of the real upstream word, since a capture two clk_core cycles late
       takes random bits
   * - 94
     - accumulator forwards between records of different allocations
     - provision run (HISTORY read back at the end). The back-to-back one-word records of allocations 42
       and 46 in the usage run were added for it.

Ten mutants survive. Each was studied against the specification and the interface description.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - mutant
     - change
     - outcome
   * - 8
     - counter limit changed in bit 30
     - Unreachable, since a counter would need 2^30 events. Accepted.
   * - 9
     - clearing address bit 5 inverted for the SLA table
     - No effect. The clearing still writes every word, and no access can meet it because the bus gets ERROR
       while the tables clear. Accepted.
   * - 17, 18
     - test clock path into the clk_map mux stuck or inverted
     - The test_clock run was added for them. The mutants check has not been run again with eleven runs, so
       it is not yet shown that they are caught.
   * - 98, 102, 103
     - record capture enabled in every clk_core cycle instead of after the clk_us edge
     - Not visible in a simulation without delays. The launch registers change only at clk_us edges, so every
       capture sees the same value one cycle later. Accepted.
   * - 100
     - final sweep not counted as a sweep for the bus slots
     - Not visible. A table access takes about 18.7 clk_core cycles of handshake, so the limit of one slot in
       16 never binds, and the slot that the mutant leaves out only moves timing. Accepted.
   * - 106
     - bubble hold counter never stops at 0
     - Only delays some bus slots, a change of timing that no documented bound catches. Accepted.
   * - 109
     - hrdata loaded whenever the acknowledge is high
     - Not visible. The core holds its read data while the acknowledge is high, and hrdata is defined only in
       the last cycle of a read. Accepted.

Coverage
~~~~~~~~

Three branches and four lines, all in ``rtl/dba_burst_monitor.sv``, were not reached. Both need stimulus outside
a valid upstream frame, and neither is excluded.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - place
     - what reaches it
   * - branches at lines 108 and 109 (saturation)
     - One interval of more than 4,096 words, from an upstream frame longer than that or an interval open
       across a lost us_sof (section Open items)
   * - lines 131 to 134 and the branch at line 131
     - Two us_sof words in a row that both carry a one-word interval, that is a one-word frame (section Open
       items)

One point in constant functions is not counted by the check.

Project checks
--------------

The project's own checks and their negative tests are make targets of ``tools/flow.mk``. The tool notes
(Tools, sections Steps and Make targets) give the programs behind each one. A negative test passes only when
the check fails on the edited input for the expected reason and passes on the unedited one.

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - check (target)
     - what it shows
     - negative tests
     - result
   * - scan shift (``scan-shift``)
     - Zeros, ones and random streams shift through every chain at its listed length in shift mode, with the
       resets held low and the functional clocks running.
     - Two flops swapped, a scan input cut, a chain list one flop short (``scan-shift-tests``). 3 of 3 pass.
     - Final netlist passes, 12 chains and 5,492 flops.
   * - unknown outputs (``xcheck``)
     - From an unknown start, map_valid, map_first, map_last, hreadyout, hresp and scan_out stay known once
       their domain has left reset.
     - RTL with map_valid left without reset must fail on map_valid alone (``xcheck-tests``). 2 of 2 pass.
     - RTL passes. Final netlist fails (below).
   * - clock trees (``clocks``)
     - Insertion, skew, crossing skew, shift skew and slew at ss and ff in both modes, against the
       specification, section Floorplan.
     - Placed database, a moved sink, a tighter limit, a SPEF without the nets of the tree, missing inputs, and the
       clock pairs on good and bad inputs (``clocks-tests``). 13 of 13 pass.
     - On the routed layout of Tools, section Clock measurement, clk_core insertion at ss is 3.633 to
       3.914 ns and fails 3.5 ns. Every other figure passes.
   * - flow checks (``flowcheck``)
     - SDC names, constrained endpoints, macro placement, supply pins and both grids on the placed database.
     - SDCs, DEFs and databases with one fault each, and the three unedited inputs (``flowcheck-tests``).
       17 of 17 pass.
     - Pass on the placed layout.
   * - floorplan (``check``)
     - The rules of the specification, section Floorplan, and the scan swap on the floorplan and placed DEFs.
     - Twelve small DEFs or settings with one fault each and one without (``scripts/test_check_floorplan.py``).
       13 of 13 pass.
     - 106 rules passed, 0 failed on the placed DEF of ``build/flow``.
   * - equivalence (``equiv``)
     - The placed netlist equals the RTL with scan_en and test_mode at 0 and scan_out removed.
     - One gate changed by hand (``xor2_1`` to ``or2_1``) was found different. This case is not scripted.
     - Equivalent (5,493 registers, 8 SRAMs at their pins, 101 outputs).

The floorplan results come from a run on the placed DEF in ``build/flow``. The other results are those
recorded in Tools, Scan shift check and Unknown-output check.

The unknown-output check fails on the final netlist because scan_out bits 1 to 5 and 7 stay unknown for 12 to
38 us after reset. Those six chains end on flops without reset (``u_core.u_search.sum``,
``u_core.u_search.capped1``, ``s1_limit`` of lane 1 and ``u_registers.bus_rdata``), which take a known value
only when the engine or the bus first uses them. map_valid, map_first, map_last, hreadyout and hresp stay
known. This is open.

Not covered
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - saturation at 32,767 bytes
     - Unreachable from the ports according to the specification, section Missing frame ends, which holds a
       usage table to 20,480 bytes of one class. A single interval longer than 4,096 words still reaches the
       limit of the monitor (section Open items).
   * - counters stopping at 2^32 - 1
     - Not reachable in simulation time.
   * - R10, R11 and R12
     - Layout, clock tree and cell count findings. They are covered by the floorplan check and the electrical
       check of the sign-off command (R10), the clock measurement in both modes (R11), and the placed cell
       counts with taps apart in the run records (R12).
   * - gate-level simulation
     - The gatesim check of the sign-off command has not been run yet on any netlist.
   * - unknown scan_out bits on the final netlist
     - The unknown-output check fails, as described in section Project checks. The testbench does not read
       scan_out.
   * - test mode with scan_en low
     - The test_clock run checks only the clocking of the map side and rst_map_n, because the specification
       describes test_mode high only together with scan_en high (section Open items). Shift itself is checked
       on the netlist by the scan shift check, since the RTL has no chains. Whether the run catches mutants 17
       and 18 has not been measured.
   * - frame_sync within 14 cycles of an rst_core_n release
     - The outcome is not defined, so it is not driven.
   * - STATUS bits 3 and 4 after rst_core_n, before the first map
     - Not defined while the divided clocks are stopped, so they are masked until the first map completes.
   * - one table slot in 16 during a sweep
     - Never binds with a single AHB master (mutant 100).
   * - one-word frames
     - Outside a valid frame, and the outcome is not documented (section Open items).

Open items
----------

These points are not settled by the specification or the interface description. Each row gives the reading
that the testbench uses until the point is settled.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - item
     - why it is open
     - reading in the testbench
   * - intervals longer than 4,096 words
     - The specification, section Missing frame ends, treats the saturation as unreachable, but a record
       carries the bytes of its whole interval, and the interface description, section Upstream port, puts no
       limit on the length of an interval. An interval of more than 4,096 words (a frame longer than that, or an
       interval open across a us_sof word with us_valid low) reaches 32,767 bytes in the monitor and adds them
       to the table.
     - The saturation is left unchecked as a guard. If such intervals are legal, one interval of 4,200 words in
       a 4,400-word frame would check the outcome with the existing framer.
   * - worked case of finding R2
     - The case in the design review needs 26,112 bytes of floors against a capacity of 18,416, so the fixed
       engine must flag it as overfull as well.
     - The floors and workload runs keep the pattern of the case with numbers scaled so that the floors fit.
       Raising the minimum grant to 9 words in the floors run shows the overfull path.
   * - work after the last structure
     - The documents bound the map latency but not the work that follows the last hand-over. In an overfull
       frame the final sweep continues over the remaining allocations after the drop point, which takes the RTL
       up to about 700 clk_core cycles. A frame end in that time is an overrun, and STATUS bit 0 is still high.
     - The first 900 cycles after the last structure of a map are uncertain. No frame end is placed there, and
       registers are read only after them.
   * - one-word frames
     - A us_sof word that carries a whole interval gives two records in one clk_us cycle, which the monitor
       sends in two cycles. If the next word is again a us_sof with a whole interval, the RTL drops that
       interval and counts a protocol error. The documents give no minimum frame length.
     - Not tested. One-word intervals are placed on the us_sof word and on the word after it, but not on two
       us_sof words in a row.
   * - test mode with scan_en low
     - The interface description, section Ports, says that test_mode high makes test_clk drive every tree. The
       specification, section Clocks, describes only func (both low) and shift (both high).
     - The test_clock run holds scan_en low with test_mode high, so that the RTL and a netlist with scan flops
       behave alike, and checks only the map side.
   * - STATUS bits 3 and 4 before the first map after rst_core_n
     - Neither document says what they show while the divided clocks are stopped.
     - Both bits are masked until the first map after rst_core_n is complete.
