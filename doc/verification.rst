Verification
============

The RTL of ``dba`` is verified by one self-checking testbench, ``dba_tb``. It drives only the ports of
``dba`` and compares each map structure and each register that it reads with a reference model of the
specification. The sign-off command builds it with Verilator and runs it in four checks: bench, mutants and
coverage on the RTL, and gatesim on the synthesized and final netlists. The netlists and the layout are also
covered by the project checks (section Project checks) and by the logic group of the sign-off command, and the
clock gates of release 1.1 by the checks of section Clock gating. The testbench does not look inside the
design, and it neither reads nor writes files. It is unchanged from release 1.0 to release 1.2, and release 1.3
patches it (section Release 1.3).

The figures in this document come from the release 1.1 run, ``make signoff`` from a clean checkout of commit
0b28758 (sign-off folder ``build/signoff/dba``), which the run record Release 1.1 sign-off describes, unless
another run is named. Figures of release 1.0 come from its release run at commit fd29545 (run record Release
sign-off).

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
       appear in gaps and inside intervals that do not follow a map. A run can make a frame longer or drop its
       us_sof word, carry an interval on without us_start across a frame start, and put a word of its own
       (us_sof, or a one-word interval) at a chosen clk_us edge outside the planned intervals.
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
level, and the model still checks the search of the RTL. The model also holds the record queue of the burst
monitor (the specification, section Burst monitor).

Around the model the testbench keeps copies of the parts that decide when things happen:

* The monitor copy turns the words that are taken into interval records, frame ends and protocol errors, and
  holds a copy of the rst_us_n synchronizer. Words at the first two clk_us edges of an assertion may or may not
  be taken. Words are ignored from the third edge and taken again from the third edge after release. A us_end
  with no open interval gives no record and widens the window allowed for PROTOCOL. In every clk_us cycle the
  copy steps the model's record queue, which drops the interval of a us_sof word that finds a record held back
  and lets at most 15 protocol errors wait. A frame end sent from behind is taken one clk_us cycle later.
* The sequencer copy takes a frame end 6 clk_core cycles after the us_sof edge and makes the missing-frame start
  10,240 cycles after the last frame start, held and missed ones included. An overrun does not restart that
  count. A frame end is an overrun while a computation is certain to run, or within 470 cycles of a frame start
  with ENABLE low. After the last structure of an overfull map, a computation is certain to run for one cycle
  per allocation index after the drop point, less 40. A computation whose map was received whole with map_ready
  high has certainly ended 2,400 cycles after its us_sof edge.
* A bus write to an SLA word that lands between the us_sof edge and the compute point can give up to eight
  outcomes. The map that is received decides which one stands, and a frame must not mix two provisionings of
  one allocation.

The testbench fails itself when a frame end would meet a boundary whose outcome it cannot predict: 470 to 600
cycles after a frame start with ENABLE low, within 900 cycles after the last structure of a map that the two
rules above leave open, near the abandon point, or within 100 cycles of the missing-frame start. It also fails
when an interval record is taken in the last 6 cycles before a missing-frame start, since the record then
reaches the next frame's table, and when rst_us_n meets a record held back in the monitor.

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
     - In the test_clock run the map and AHB outputs may change only at rising test_clk edges.
   * - registers
     - STATUS, LEVEL, BURSTS, the settings, FRAMES, DROPPED, OVERFULL, REALIGNS, ABANDONED, MISSED, OVERRUNS,
       PROTOCOL and RECORDS against the model. Counts that move while they are read must lie in their window.
       Reset values, unused bits and read-only registers are checked in the bus run. STATUS bits 3 and 4 must
       read 1 while the copy of the divider is stopped. A read issued in the first 32 cycles after it starts is
       not judged on them, and later reads must show the testbench's own rst_map_n and rst_us_n.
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

The workload run also prints ``workload: engine busy P% of each frame (5 frames, N STATUS samples)``. While the
six maps run, the testbench reads STATUS over the bus again as soon as its previous read has ended, queued with
the background traffic, which gives about one sample every 63 clk_core cycles. A sample is bit 0 at the cycle
in which its transfer was accepted. P is the share of the cycles from the first us_sof edge of the run to the
sixth in which bit 0 was high, with each step between two samples split evenly between them. Bit 0 is high from
the cycle in which the core takes a frame end until the final sweep has written back the last allocation (the
specification, section Status of a frame). In the workload that span holds the update sweep, the two further
search passes and the final sweep, which hands the map over as it goes, with map_ready high and one bus access
always in flight. It leaves out what runs between computations as well: the accumulator, the frame timer and
the register interface on clk_core, and the map side on clk_map, which sends the last structures a few cycles
after their hand-over. The run fails with fewer than 500 samples, or when a sample shows bit 0 high more than
2,400 cycles after the us_sof edge of its frame. The release 1.1 run gives 19.0% (772 samples), about 1,850
of the 9,720 cycles of a frame, as release 1.0 did. Workload runs in the simulator with seeds 1 to 8, made
outside the sign-off command on the testbench of commit a99e498, gave 18.7% to 19.2%.

Runs
----

Each run is one plusargs entry of design.json. Findings are those of the design review. Cycles are clk_core
cycles of simulated time, from the summary lines of the release 1.1 run, and equal those of release 1.0.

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
       maps, the registers after each map, and grant state and history of 16 allocations at the end. STATUS
       read throughout for the busy share, with bit 0 never high 2,400 cycles after us_sof.
     - R2, R5
     - 65,992
   * - ``+test=bus``
     - Register reset values, unused bits and read-only registers. ERROR for hsize 0, 1 and 3, for unaligned
       and unmapped addresses, and for grant state and history writes while running and just after ENABLE
       falls. Back-to-back pipelined reads and writes with and without idle cycles and second-slave wait
       states. No missing-frame start in 17,000 cycles before the first frame. An odd allocation disabled
       inside an ONU. Grant state and history writes while stopped and their effect on the held first frame.
       STATUS bit 0 during a computation, bit 5 after the stop, and counters cleared on write. In the last
       frame, table accesses back to back from us_sof to the end of the map, GRANT reads alone for the first
       300 cycles after the frame start (the update sweep) and then GRANT, HISTORY and SLA reads and SLA
       rewrites. Each must end within 20 wait states, and at least 40 must fall in the computation. The
       release 1.1 run made 82 such accesses, 78 in the computation, with at most 16 wait states.
     - R3, R5
     - 59,831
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
       counts the frame and DROPPED adds nothing. The offered structure is held. STATUS bit 0 is low about 600
       cycles after the abandon point, and the capped write-back of the last 8 allocations is read back. The next map completes within its abandon limit, then a clean map.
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
     - A structure held on the map port by map_ready low, then test_mode high and scan_en low with test_clk
       running. The structure stays offered, also through rst_core_n and hresetn low, which leave hrdata,
       hreadyout and hresp as they were. map_valid falls at the third rising test_clk edge of rst_map_n, and the
       map and AHB outputs change only at rising test_clk edges. Then the four resets, test_clk stopped low,
       test_mode low, a power-up, and a whole map with its registers, grant state and history.
     - none
     - 7,167
   * - ``+test=limits``
     - 66 allocations. STATUS 0x38 after rst_core_n and while the divided clocks are stopped, bit 4 low within
       32 cycles of the divider start, and bit 3 high until rst_map_n rises. A us_sof word with a one-word
       interval and another right after it (the second interval dropped as a protocol error, the second frame
       end an overrun), and 20 one-word frames that each open an interval (15 of 20 protocol errors counted,
       20 overruns). A 4,200-word interval in a 4,400-word frame (received count at 32,767, history read back)
       and a 4,330-word interval across a us_sof word with us_valid low (idle count at 32,767), each with a
       missing-frame start. One-word records up to 6 cycles before a missing-frame start, so that the sequencer
       waits for the last one. A frame overfull from about the 38th allocation: STATUS bit 0 high after the last
       structure and low within 2,400 cycles of us_sof, a frame end 100 cycles after the last structure (an
       overrun) and one 2,440 cycles after us_sof (a frame start).
     - none
     - 124,859

Findings R10 to R12 are layout findings and have no run (section Not covered).

Each check that came with the limits run, the test_clock run and the busy share was seen to fail with the
simulator on an edited copy of the RTL, in runs limits, test_clock and workload made outside the sign-off command
on the testbench of commit a99e498. The edits were byte counts that wrap instead of stopping at 32,767
(HISTORY[70] differs), no protocol error for the dropped interval, a count of waiting errors that wraps at 16, the
map-side reset synchronizer or hresetn not held by test_mode (outputs change away from a test_clk edge), STATUS
bit 4 reset to 0, STATUS bit 0 low in the tail of an overfull frame, and a computation held until 2,500 cycles
after its frame start (bit 0 high past 2,400). The check on records before a missing-frame start fails when the
limits run places them 8 cycles later. The wait-state bound of the bus run fails on mutant 106 in the release
1.1 run (section Mutants).

Results
-------

The release 1.1 run rebuilt the layout from the RTL to GDS and ran the sign-off command on it, which ended in
SIGNOFF PASS with 29 checks passed. Lock, frozen, rebuilt, levels and faults had nothing to judge. The project's
own checks followed on the same layout and ended with ``own checks passed: clocks clock-pairs gating-checks
chains scan-shift xcheck check-final gating-compare gate-activity`` (section Project checks). The earlier
sign-off runs of the gated layout and what they failed on are described in the run record Release 1.1 sign-off.

The report lists ``tb/dba_tb.sv`` of sha256 62510adcfa43, ``tb/dba_tb_pkg.sv`` of a65c2e4e765e,
``model/dba_model_pkg.sv`` of 8921ac76cab0 and ``design.json`` of 11fc80aaa817. The testbench and the model are
those of release 1.0, and design.json differs from it only in listing ``rtl/dba_clock_gate.sv``. The RTL last
changed in commit ba3bc02, with the clock gates.

.. list-table:: Function checks of the release 1.1 run
   :header-rows: 1
   :widths: 14 86

   * - check
     - result
   * - lock, design
     - Lock not applicable, because the clean checkout has no locked files beside it. Design pass, 14 of 14
       items (12 runs, at most 12).
   * - bench
     - Pass, 17 of 17 items. All twelve runs end in ``BENCH PASS``. The runs applied 12.86 ns to clk_core,
       20.0 ns to hclk and 50.0 ns to test_clk, as design.json states. ``bench_map_latency_cycles`` is 1,870,
       and the twelve runs took 14.1 s together (``rtl_simulation_s``) against a budget of 40 s.
   * - gatesim
     - Pass, 24 of 24 items. All twelve runs pass on the synthesized and on the final netlist, each from three
       random starts and from all ones.
   * - coverage
     - Pass, 3 of 3 items. Lines 100 % (1,005 of 1,005) and branches 100 % (433 of 433), at least 90 % each. No
       exclusion is used.
   * - mutants
     - Pass, 2 of 2 items. All modules 93.333 % (28 of 30, at least 85 %), control logic 80 % (16 of 20, at
       least 70 %). One further mutant of each draw (22 and 105) was proved equivalent and replaced.
   * - structure
     - Pass, 7 of 7 items. One listed unread input (htrans[0]).
   * - equiv
     - Pass, 6 of 6 items. The final netlist equals the synthesized one (5,494 registers, 101 outputs, 460
       macro inputs), compared with scan_en at 0 and without scan_out.
   * - rtl
     - Pass, 7 of 7 items. The final netlist matches the RTL on 101 outputs and 5,652 of 5,662 register next
       states by proof. The other 10, among them bits 10 to 12 of ``u_core.u_sequencer.overhead_total``, rest
       on 64 random runs of 20,000 cycles with no difference. scan_en is held at 0 and scan_out is not
       compared.
   * - crossings
     - Pass, 7 of 7 items. Every crossing of func has an entry: the release of rst_core_n (6 crossings), the
       rst_us_n synchronizer (2), the synchronizer of ``u_ahb.bus_req`` (3) and the data qualified by
       ``u_ahb.bus_write`` (45) and ``u_registers.bus_rdata`` (37). Shift was not searched.
   * - goals
     - Pass, 4 of 4 items. ``bench_map_latency_cycles`` is 1,870, at most 2,400, the die area of 4,454,660 um2
       lies within 4,431,000 to 4,476,000 um2, and ``power_mw`` is 75.011, at most 80.0 (the goal of release
       1.1).

The size, placement, antenna, parasitics, electrical, corners, slack, grid, constrained, exceptions, clocks, sdc,
macros, power, routing, ir, lvs, drc and record checks passed as well, with the figures of the run record Release
1.1 sign-off.

Mutants
~~~~~~~

The release 1.1 run gives 44 mutants caught, 2 proved equivalent and 6 survivors, with the verdict of each in
``build/signoff/dba/mutants/mutants.csv``. Release 1.0 gave 43, 2 and 7. The draws now include the clock gates.
Mutant 14, the enable of the register gate inverted at the GATE pin of its cell, is caught by the test_clock
run. The mutants below survived earlier mutants runs and are caught by checks or changes made since. The run
named is the one that ``mutants.csv`` of the release 1.1 run gives as failing. With mutant 14 added to the draw
of all modules, mutants 15, 17 and 18 of release 1.0 are numbered 16, 18 and 19.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - caught by
   * - 7
     - hresp low in the first ERROR cycle
     - test_clock run, by the two-cycle ERROR check
   * - 16
     - clk_us inverted at its buffer
     - test_clock run, whose last map differs from the model. The real upstream word is driven only in a
       narrow window before each clk_us edge, so a capture two clk_core cycles late takes random bits.
   * - 18
     - test clock path into the clk_map mux stuck at 0
     - test_clock run, since map_valid stays high after the third test_clk edge of rst_map_n
   * - 19
     - test clock inverted at the input of the clk_map delay line
     - test_clock run, since the map outputs change away from a rising test_clk edge
   * - 94
     - accumulator forwards between records of different allocations
     - provision run (HISTORY read back at the end). The back-to-back one-word records of allocations 42
       and 46 in the usage run were added for it.
   * - 100
     - ``state == FINAL`` stuck at 0 in ``sweep_active``, so that the final sweep is not counted as a sweep
     - test_clock run, whose watchdog expires with no structure taken. ``sweep_active`` is also a term of the
       compute enable, so the mutant closes the lane and search gates in FINAL, and the final sweep never
       ends. In release 1.0 the signal served only the bus slots. A table access takes about 18.7 clk_core
       cycles of handshake, so the limit of one slot in 16 never binds, and the mutant survived there.
   * - 106
     - bubble hold counter never stops at 0
     - bus run, by the wait-state bound of table accesses during a sweep. A bubble can start only once in 16
       cycles, so back-to-back GRANT reads in the update sweep take up to 26 wait states against the limit of
       20. The mutant survived the first full sign-off run (commit 9c00ae2), which had no such bound.

Six mutants survive, those of release 1.0 without mutant 100, and the reasons for accepting them still hold.
Each was studied against the specification and the interface description, and none is visible at the ports in
a simulation without delays. Only mutant 8 lies in logic behind a clock gate (the counters). Each outcome below
was established by reading the RTL against the specification. None was proved, and no trial run was made for
them beyond the bench runs that left them alive.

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
   * - 98, 102, 103
     - record capture enabled in every clk_core cycle instead of after the clk_us edge
     - Not visible. The launch registers change only at clk_us edges, so a capture in any clk_core cycle takes
       the value that the enabled capture takes. With delays, the extra capture at the clk_us edge is covered
       by the hold check from clk_us to clk_core, which passes with +0.240 ns at ff in the release 1.1 run
       (Clock pairs). Accepted.
   * - 109
     - hrdata loaded whenever the acknowledge is high
     - Not visible. The core holds its read data while the acknowledge is high, and hrdata is defined only in
       the last cycle of a read. Accepted.

Coverage
~~~~~~~~

The release 1.1 run reaches every line (1,005 of 1,005) and every branch (433 of 433) of the RTL, with no
exclusion. The counts are those of release 1.0. The first full sign-off run (commit 9c00ae2), with eleven runs
and no limits run, left three branches and four lines of ``rtl/dba_burst_monitor.sv`` unreached. In the
coverage files that the release 1.1 run keeps for each run (``build/signoff/dba/coverage/line0``), the places
below are reached by the limits run alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - place
     - what reaches it
   * - ``rtl/dba_burst_monitor.sv``, branches at lines 108 and 109 (saturation)
     - The 4,200-word interval (received bytes) and the interval across a us_sof word with us_valid low (idle
       bytes)
   * - ``rtl/dba_burst_monitor.sv``, lines 131 to 134 and the branch at line 131
     - The us_sof word with a one-word interval right after another, and the one-word frames
   * - ``rtl/dba_sequencer.sv``, branch at line 156 (the update sweep waits)
     - The record still on its way into the old table at the missing-frame start. Before, only a background
       table access of the workload run that met a frame start by chance reached it, and the STATUS reads of
       the busy share took the place of that access.

One point in constant functions is not counted by the check.

Clock gating
------------

Release 1.1 gates the clocks of the level search, the two grant lanes and the stored registers of the register
interface (the specification, section Power and clock gating). The bench, gatesim, mutants and coverage checks
run on the gated RTL and its netlists like any other logic. Three of the project's own checks cover what the
bench cannot see: whether gating changes anything that leaves the block or reaches an SRAM, whether each gate is
closed for as long as the power goal counts on, and whether each enable, and in capture each test enable, meets
setup and hold at its gate.

Gating comparison
~~~~~~~~~~~~~~~~~

The comparison (``gating-compare``) compiles two copies of the RTL into one top that has the ports of ``dba``.
In the open copy the GATE pin of every gate cell is tied to 1, while the cells stay in place, so both copies
have the same clock path and differ only in the enables. The gated copy drives the outputs, and the testbench
runs on it unchanged. The check runs all twelve runs of design.json in the simulator and fails when design.json
lists another number of runs.

At every falling edge of clk_core, hclk and test_clk the top compares the copies. Registers are not compared,
since a register behind a closed gate may hold a value that its open twin has replaced and that nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - signals
     - compared
   * - outputs of ``dba``
     - at every sample
   * - csb0, web0 and csb1 of the eight SRAMs
     - at every sample
   * - addr0
     - while csb0 of the gated copy is not 1
   * - wmask0 and din0
     - while csb0 and web0 of the gated copy are both not 1
   * - addr1
     - while csb1 of the gated copy is not 1

The comparison is four-state, so an unknown value on one side only counts as a mismatch. A run passes when the
simulator exits 0, the bench prints ``BENCH PASS`` and no ``BENCH FAIL``, and the top reports at least one sample
and no mismatch. In the release 1.1 run all twelve runs passed, in 7 s together.

.. list-table:: Samples of the gating comparison, release 1.1 run
   :header-rows: 1

   * - run
     - samples
     - run
     - samples
   * - workload
     - 108,423
     - provision
     - 89,103
   * - bus
     - 98,300
     - upstream_reset
     - 263,918
   * - map
     - 177,401
     - resets
     - 242,756
   * - stall
     - 57,166
     - test_clock
     - 11,789
   * - realign
     - 107,261
     - limits
     - 205,143
   * - usage
     - 168,243
     - floors
     - 165,190

The negative tests (``gating-compare-tests``) edit the compute enable of the gated copy only and run the whole
comparison on each edit. They run in ``make ci`` and are not part of ``make signoff``. The results below are
those of the release 1.1 RTL, which has not changed since the tests were added.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - compute enable
     - expected
     - result
   * - as it is
     - pass
     - 12 runs pass
   * - also low in FINAL once the final sweep has issued and nothing is in flight (control case)
     - pass
     - 12 runs pass
   * - the same one cycle earlier, while the last result of the final sweep is still in flight
     - mismatches
     - Mismatches in all 12 runs, the first at csb0 and web0 of ``u_grant_bank0`` (gated 00, open 11 or 10).
       The bench fails in all 12.
   * - without the ``frame_start`` term, so that the gates open one cycle late
     - mismatches
     - Mismatches in 11 runs, the first at csb1 of ``u_grant_bank0`` (gated 0, open 1). The bench itself
       passes 5 of them (bus, usage, provision, upstream_reset and resets). test_clock computes a single frame
       after its last reset, so the stale pass counter never shows, and it passes.

One cycle early, the gates stop the edge that retires the last result of the final sweep, and the grant banks
see a write that the open copy does not make. Without ``frame_start`` the search keeps its pass counter and level
from the frame before, and the gated copy reads the grant banks for a pass that the open copy does not run. The
last case shows why the comparison is needed: in five runs the bench sees nothing wrong.

Gate activity
~~~~~~~~~~~~~

The activity check (``gate-activity``) runs the workload in the simulator with a monitor bound into every
instance of ``dba_clock_gate``. At each rising clock edge the monitor reads GATE and SCE at the cell, the values
that its latch holds for that edge, and counts the edge as closed when both are 0. It counts the clk_core cycles
from the first frame start after reset to the last frame start of the run, so only whole frames count. Half a
cycle after each edge it also checks that the cell passed the edge exactly when the latched enable was high.

The check fails when a gate is closed for less than 80% of the counted cycles, when fewer than 3 frames were
counted, when a cell passed or stopped an edge against its latched enable, when one of the four gates of
``CLOCK_GATE_CELLS`` is not reported, or when the workload does not end in ``BENCH PASS``. The bound lies just
below the closed shares that the power estimate of the specification uses.

.. list-table:: Gate activity, release 1.1 run (5 frames, 48,600 cycles, engine busy 19.1%, bench 19.0%)
   :header-rows: 1

   * - gate
     - closed cycles
     - closed share
   * - ``u_core.g_lane[0].u_gate``
     - 39,322
     - 80.9%
   * - ``u_core.g_lane[1].u_gate``
     - 39,322
     - 80.9%
   * - ``u_core.u_search_gate``
     - 39,322
     - 80.9%
   * - ``u_registers.u_register_gate``
     - 40,888
     - 84.1%

The compute gates are open in as many cycles as the engine is busy (9,278), so their closed share stands 0.9
points above the bound and moves with the load of the workload. The negative test (``gate-activity-tests``, in
``make ci``) ties the enable of ``u_search_gate`` to 1. The check then fails on ``u_core.u_search_gate`` alone,
closed 0.0%, with the other gates as before, and passes on the unedited RTL.

Gating checks
~~~~~~~~~~~~~

The gating checks (``gating-checks``) time the enable of each gate at its GATE pin against the rising edge at
its CLK pin, setup and hold, in func and in capture at ss and at ff. Capture times scan_en as an input at the
port budget (the specification, section Timing of the test modes), so there the checks also time the test enable
at the SCE pin, which must be driven from scan_en. They load the final database with the mode's SDC and
propagated clocks and, under ``make signoff``, the SPEFs that the sign-off command extracted. A session fails
when its SPEF is missing or leaves a pin on a timed net without parasitics, when the layout has no clock tree,
when its gates are not exactly the four of ``CLOCK_GATE_CELLS``, when the timer has no setup or no hold path that
ends at a gate, or when a slack is negative.

.. list-table:: Slack at the gates, first sign-off run with mode capture (ns)
   :header-rows: 1

   * - gate
     - pin, mode
     - setup at ss
     - hold at ss
     - setup at ff
     - hold at ff
   * - ``u_core.g_lane[0].u_gate.u_cell``
     - GATE, func
     - 6.848
     - 2.560
     - 10.523
     - 0.901
   * -
     - GATE, capture
     - 42.874
     - 2.560
     - 46.592
     - 0.901
   * -
     - SCE, capture
     - 20.115
     - 6.988
     - 25.479
     - 2.419
   * - ``u_core.g_lane[1].u_gate.u_cell``
     - GATE, func
     - 6.848
     - 2.560
     - 10.524
     - 0.901
   * -
     - GATE, capture
     - 42.874
     - 2.560
     - 46.592
     - 0.901
   * -
     - SCE, capture
     - 20.115
     - 6.988
     - 25.479
     - 2.419
   * - ``u_core.u_search_gate.u_cell``
     - GATE, func
     - 6.442
     - 3.009
     - 10.374
     - 1.066
   * -
     - GATE, capture
     - 42.468
     - 3.009
     - 46.443
     - 1.066
   * -
     - SCE, capture
     - 19.709
     - 7.438
     - 25.330
     - 2.584
   * - ``u_registers.u_register_gate.u_cell``
     - GATE, func
     - 4.543
     - 3.061
     - 9.943
     - 1.083
   * -
     - GATE, capture
     - 40.785
     - 3.061
     - 46.219
     - 1.083
   * -
     - SCE, capture
     - 19.910
     - 7.215
     - 25.404
     - 2.502

Hold is wide because the gates sit at the root of the clk_core tree, where the edge arrives at ss 1.2 to 1.7 ns
before it reaches the registers that launch the enables. The GATE pins have the same hold slack in capture as in
func. Setup at GATE has the 50 ns period of test_clk in capture, and the SCE pins have the least setup slack of
the capture checks, because scan_en may change up to 20.0 ns after the mean test_clk arrival at the registers.

The negative tests (``gating-checks-tests``) run the whole target once for each case below. The edited layouts
are copies of the final database with parasitics estimated from their placement (Tools, section Clock gating). A
case passes when the target fails with the expected lines in its output, or passes on a good input. The tests
run among the own checks of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - input
     - expected
     - result
   * - final database with the extracted SPEFs
     - pass
     - passes
   * - final database with parasitics estimated from the placement
     - pass
     - passes
   * - eight delay cells (``dlygate4sd3_1``) between the enable net and the GATE pin of the register gate
     - setup fails in func at ss
     - setup -4.571 ns at ss, and passes at ff
   * - register gate renamed to ``u_registers.u_spare_gate.u_cell``
     - every session fails
     - the renamed gate is not in ``CLOCK_GATE_CELLS``, and no gate matches the register gate
   * - second lane gate removed
     - every session fails
     - 3 clock gates in the layout, 4 expected
   * - SCE pin of the search gate moved onto the test_mode net
     - capture fails at that pin
     - no setup or hold path at ss and ff, driven from test_mode and not from scan_en
   * - capture SDC with scan_en held low by case analysis
     - capture fails at every SCE pin
     - no setup or hold path at any SCE pin, at ss and ff
   * - capture SDC with a scan_en budget of 45 ns
     - setup fails at every SCE pin at ss
     - setup -4.885 to -5.291 ns at ss
   * - SPEF at ss that does not exist
     - the corner fails
     - the missing SPEF is named

All 9 cases passed on the layout of the first sign-off run with mode capture with its extracted SPEFs, and on the
release 1.1 layout with its own.

Weaknesses
~~~~~~~~~~

* The comparison is a simulation on the stimulus of the bench, not a proof. A state that the twelve runs do not
  reach is not compared, and the equivalence checks of the sign-off command compare the netlists with the gated
  RTL, so they say nothing about the gating itself.
* The reset term of the compute enable (``!rst_n``) is not seen by the comparison. Every reset register behind
  the lane and search gates also resets asynchronously in the RTL, so both copies agree with or without the
  term. The reset term of the register enable is caught by the bench alone, through the FACTOR read after reset
  in the bus run (finding C9 of the design review).
* The closing side has little slack, about 13 cycles a frame. The control case above closes the gates 12 cycles
  a frame earlier than the enable does and still passes (the activity check on it, run outside the sign-off
  command, counts 60 more closed cycles over the five frames, 81.0%), and closing one cycle earlier than the
  control case fails all twelve runs. A change to FINAL or to the lanes' pipeline must therefore be run through
  the comparison.

Project checks
--------------

The project's own checks and their negative tests are make targets of ``tools/flow.mk``. The tool notes
(Tools, sections Steps and Make targets) give the programs behind each one. A negative test passes only when
the check fails on the edited input for the expected reason and passes on the unedited one.

``make signoff`` builds the layout, runs the sign-off command on it, and then runs eleven of the checks on the
same layout: clocks, clock-pairs, gating-checks, chains, scan-shift, xcheck, check-final, gating-compare,
gate-activity, clocks-tests and gating-checks-tests. They run even when the sign-off command fails, and each runs
even when an earlier one failed. The last two are the negative tests of the clock measurement, the clock pairs
and the gating checks, so these are shown to fail on bad inputs made from the layout being signed off. The flow
checks with their negative tests, and equivalence, run in ``make ci`` on the placed layout, as do the gating
comparison and the gate activity with their negative tests (target ``gating``). The hand-off check and the
four-copy timing run with ``make handoff`` and ``make chip-sta``, and their negative tests with the targets
``handoff-tests`` and ``chip-sta-tests``.

The results of the clock trees, the clock pairs and the gating checks, and those of their negative tests, come
from the first sign-off run with mode capture, on the layout of commit 1a0f3f7. The sign-off command failed
there only in its record check, which compares the figures with those of release 1.1, and ``make own-checks``
then ran on the same layout with the SPEFs that the sign-off command had extracted. The flow checks and their
tests ran on the placed database of the same flow, and the hand-off check and the four-copy timing on the
hand-off views of its final layout. The negative tests of these two ran on views built with mode capture from
the release 1.1 layout. The results of the scan chains, the scan shift, the unknown outputs, the floorplan, the
gating comparison and the gate activity are those of the release 1.1 run.

The results of equivalence, and those of the scan shift, unknown-output and floorplan tests, are still those of
release 1.0 and have not been repeated on a later layout. They come from runs on the databases and netlists of
an earlier build of commit a28e4c1 with the final DEF of release 1.0 (sha256 dd7b4bb0e004), made from a clean
copy of that commit with 2 threads (the follow-up runs). The floorplan tests need no layout and ran on the same
copy. The tests of the gating comparison and the gate activity ran on the release 1.1 RTL (section Clock
gating).

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - check (target)
     - what it shows
     - negative tests
     - result
   * - clock trees (``clocks``)
     - Insertion, skew, crossing skew, test_clk skew and slew at ss and ff in func, shift and capture, against
       the specification, section Floorplan, with the slew judged for each kind of pin as well. Every register
       and SRAM clock pin and every clock gate is traced back to a root, test_clk must reach every clock pin in
       shift and capture, and the insertion behind each gate is shown apart.
     - Placed database, a moved sink, tighter skew and slew limits, a SPEF without the nets of the tree,
       missing inputs, a gated register cut off from its gate, a gate cut off from its registers, a gate output
       on a signal net, shift and capture SDCs without test_clk and a capture SDC with test_mode low
       (``clocks-tests``, with the clock pairs below). 27 of 27 pass.
     - All 144 figures pass. At ss, clk_core insertion is 2.939 to 3.177 ns, of which the registers behind
       the gates take 3.094 to 3.151 ns, the worst domain skew 0.193 ns (clk_core), the worst crossing skew
       0.113 ns (+0.113 from clk_core to clk_map, -0.113 from clk_us to clk_core), the test_clk skew 0.250 ns
       in shift and in capture and the worst clock slew 0.306 ns.
   * - clock pairs (``clock-pairs``)
     - Worst setup and hold slack of each ordered pair of related clocks at ss and ff, in func and shift, and in
       capture of each ordered pair of the register groups of the four functional trees, all on test_clk,
       written as the document Clock pairs. Ideal clocks, a clock net without parasitics, a clock missing from
       a mode, a register on no functional tree and a missing result fail, and no table is written.
     - Placed database, a SPEF without the nets of the tree at ss and at ff, missing inputs, a func and a
       capture session without their setup results at ff, shift and capture SDCs without test_clk and hclk
       left out of the scan domains (``clocks-tests``). On the tree database both tables must have every
       column and row.
     - Every pair that has paths has positive slack. The worst are setup 1.039 ns at ss, from clk_core to
       clk_core in func, and hold 0.147 ns at ff, from clk_core to clk_core in func, from test_clk to itself in
       shift and within the clk_core group in capture. Between two groups in capture the worst are setup
       44.261 ns at ss (clk_core to hclk) and hold 0.193 ns at ff (hclk to clk_core).
   * - scan chains (``chains``)
     - Each chain of the chain list is followed through the final database from its scan_in port, across
       buffers and inverters, flop by flop in the listed order. It must not be inverted or forked, must not
       end on a synchronizer first stage, and must reach scan_out through an AND gate whose other input
       comes from test_mode.
     - Not scripted. The gate input moved to the scan_en net failed chain 3 (run record Fixed outline), and
       the first two flops of chain 0 swapped failed chain 0 (run record Scan, clock root and ports), each on
       the layout of its time.
     - 12 chains passed, 0 failed.
   * - scan shift (``scan-shift``)
     - Zeros, ones and random streams shift through every chain at its listed length in shift mode, with the
       resets held low and the functional clocks running.
     - Two flops swapped, a scan input cut, a chain list one flop short (``scan-shift-tests``). 3 of 3 pass on
       the final netlist of release 1.0 in the follow-up runs.
     - Final netlist passes, 12 chains and 5,492 flops.
   * - unknown outputs (``xcheck``)
     - From an unknown start, map_valid, map_first, map_last, hreadyout, hresp and scan_out stay known once
       their domain has left reset.
     - RTL with map_valid left without reset must fail on map_valid alone (``xcheck-tests``). 2 of 2 pass on
       the RTL of release 1.0 in the follow-up runs.
     - RTL and final netlist pass, each with 4 maps and 85 bus transfers OKAY and 1 ERROR.
   * - floorplan (``check``, ``check-final``)
     - The rules of the specification, section Floorplan, and the scan swap on the floorplan and placed DEFs.
       ``check-final`` also holds the utilization of the routed DEF (cells, taps and macros over the core) to
       48.0% +/- 0.25 points.
     - Fourteen small DEFs or settings with one fault each, among them missing cells for the routed
       utilization, and one without (``scripts/test_check_floorplan.py``). 15 of 15 pass (release 1.0).
     - ``check-final``: 107 rules passed, 0 failed. Routed utilization 48.08% (cells 373,633 um2, taps
       44,419 um2 and macros 1,713,352 um2 over a core of 4,432,952 um2).
   * - flow checks (``flowcheck``)
     - SDC names and constrained endpoints of the func, shift and capture SDCs, macro placement, supply pins
       and both grids on the placed database.
     - SDCs, DEFs and databases with one fault each, among them a capture SDC naming a port that does not
       exist and one without its output delays, and the four unedited inputs (``flowcheck-tests``). 20 of 20
       pass.
     - Pass, 9 layout rules and 3 rules for each SDC. Before commit 64440fe the supply pin rule found the 48
       supply pins of the twelve ``scan_out_gate_*`` cells unconnected on the placed database, and 16 of the
       then 17 negative tests passed.
   * - equivalence (``equiv``)
     - The placed netlist equals the RTL with scan_en and test_mode at 0 and scan_out removed.
     - One gate changed by hand (``xor2_1`` to ``or2_1``) was found different on an earlier placed netlist
       (Tools, section Equivalence). This case is not scripted.
     - Release 1.0: equivalent in the follow-up runs (5,494 registers, 8 SRAMs at their pins), in 7 s.
   * - gating comparison (``gating-compare``)
     - The gated RTL and a copy with every gate held open give the same outputs and SRAM inputs in all twelve
       bench runs (section Clock gating).
     - Three edited compute enables, one of them a control case that must pass
       (``gating-compare-tests``). 4 of 4 pass.
     - 12 of 12 runs pass with no mismatch.
   * - gate activity (``gate-activity``)
     - Each gate is closed for at least 80% of the whole frames of the workload, and passes an edge only when
       its latched enable is high.
     - The search gate's enable tied to 1 (``gate-activity-tests``). 2 of 2 pass.
     - Pass. Lanes and search closed 80.9%, register gate 84.1%.
   * - gating checks (``gating-checks``)
     - Setup and hold of each gate's enable at its GATE pin in func and capture, and of its test enable at its
       SCE pin in capture, at ss and ff on the sign-off run's parasitics. The gates must be exactly the four
       of ``CLOCK_GATE_CELLS``, and each SCE pin must be driven from scan_en.
     - A delayed enable, a renamed and a removed gate, an SCE pin on the test_mode net, a capture SDC that
       holds scan_en low or gives it 45 ns, a missing SPEF, and two good inputs (``gating-checks-tests``,
       section Gating checks). 9 of 9 pass.
     - 4 gates pass in both modes at both corners. The worst are setup 4.543 ns at ss in func and hold
       0.901 ns at ff, and at the SCE pins setup 19.709 ns at ss and hold 2.419 ns at ff.
   * - hand-off check (``handoff-check``)
     - 14 rules on the GDS, abstract, netlist, SPEFs, timing models and SDCs of the hand-off in func, shift
       and capture at ss, tt and ff. Among them, each Liberty times the test ports that its mode leaves free,
       and no other (scan_en in capture only), and each corner's SDC gives the port slacks of the block's own
       SDC.
     - The views as built, 16 copies with one fault each (among them a shift Liberty in place of the capture
       one and the reverse, and a capture SDC without the input delays of scan_en), and three trial routes of
       the abstract in a small top (``handoff-tests``). 20 of 20 pass.
     - 14 of 14 rules pass. The hand-off SDCs give the block's port slacks within 0.5 ps at every corner
       (398 port slacks in func, 422 in shift, 424 in capture).
   * - four-copy timing (``chip-sta``)
     - Four copies of the hand-off views in a small top, timed with the chip SDCs of func, shift and capture at
       ss and ff.
     - The func SDC without each of its six multicycles, with map_ready misspelt and with frame_sync without
       an input delay, the capture SDC without each of its two case analyses and two input delays of scan_en,
       without any delay on scan_en and with scan_en misspelt, and both as written (``chip-sta-tests``). 16 of
       16 pass.
     - 6 of 6 sessions pass. In capture each copy has 424 port paths, with worst setup +19.695 ns at ss (clocks
       and test pins) and hold +0.128 ns at ff (map outputs).

The clock measurement, the clock pairs and the gating checks, with the reference case of the gating tests, read
the final database with the SPEFs that the sign-off command extracted at the kit's maximum and minimum RC
corners (``build/signoff/dba/parasitics/ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef``), so they time the
parasitics that sign-off timed. The stage digests of the layout leave out the settings that name the inputs and
outputs of checks and hand-off steps, so these calls and ``make handoff`` no longer rebuild the layout. In the
release 1.1 run every own check judged the final DEF that the sign-off command had checked (sha256
d961745d97a9). In release 1.0 the SPEF names on the make command line entered the digests, and each such call
rebuilt the layout from the floorplan on, with the same final DEF each time.

The ``scan_out_gate_*`` cells are inserted when the chains are stitched after global placement. Their supply
pins were left unconnected until the final step, which the flow check of the placed database reported, while
the sign-off lvs check passed on the final GDS. Since commit 64440fe the stitching applies the grid's global
connections to them. The final DEF is unchanged by it (sha256 dd7b4bb0e004), and ``make ci`` passes at commit
fd29545.

Each scan output reaches its port through an AND gate with test_mode (the specification, section Test), so in
func the scan outputs stay low whatever their last flop holds. The chain check shows the gate on every chain,
and the unknown-output check passes on the final netlist. Before the gate, chains that ended on flops loading
table or read data left scan_out 5 and 11 unknown after reset (run record Fixed outline).

Not covered
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - counters stopping at 2^32 - 1
     - Not reachable in simulation time.
   * - R10, R11 and R12
     - Layout, clock tree and cell count findings, which have no bench run. In the release 1.1 run they are
       covered by the floorplan check (470 capture flops within 100 um of their dout pins, 164 address and mask
       drivers within 70 um of their pins) and the electrical check of the sign-off command, 19 of 19 items
       (R10), by the clock measurement in both modes at ss and ff (R11), and by 34,166 placed cells with taps
       counted apart (R12).
   * - timing in simulation
     - The gatesim check runs the synthesized and final netlists without cell or wire delays, so timing is
       covered by static timing alone (mutants 98, 102 and 103).
   * - shift, and rst_us_n in test mode
     - The RTL has no scan chains, so the test_clock run holds scan_en low with test_mode high (capture).
       Shift itself is checked on the netlist by the scan shift check. No port shows the upstream side while
       test_mode is high, so rst_us_n in test mode is not checked. The run catches mutants 18 and 19 (section
       Mutants).
   * - unknown values in the bench runs
     - The sign-off command runs the testbench in Verilator, which has two states. Unknown values are covered
       by the unknown-output check with its own stimulus, and a dependence on the start state by the gatesim
       runs from random starts and from all ones.
   * - frame_sync within 14 cycles of an rst_core_n release
     - The outcome is not defined, so it is not driven.
   * - one table slot in 16 during a sweep
     - Never binds with a single AHB master. Mutant 100, which leaves the final sweep out of the slot count, is
       caught only because the same signal opens the compute gates (section Mutants).
   * - gating outside the bench's stimulus
     - The gating comparison is a simulation of the twelve bench runs (section Clock gating).

Release 1.3
-----------

The idle threshold of release 1.3 changes the testbench and the reference model by patches on the frozen files
(``eco/idle_threshold_tb.patch``, ``eco/idle_threshold_model.patch``), written from the specification by an
engineer who did not write the RTL patch. ``eco/design.json`` runs them on the patched RTL with the same twelve
runs. The model's settings gain IDLE (reset 0), taken into the snapshot at frame start, and its busy test becomes
``(8 << IDLE) * d < r + d``. Every CTRL write of the testbench sets the model's IDLE, and every CTRL read expects
``{IDLE, FEC, ENABLE}``. The one release 1.2 check that changes is the bus run's write of ones to CTRL, which now
reads back 0xF (finding E3 of the design review).

.. list-table:: New cases
   :header-rows: 1
   :widths: 12 88

   * - run
     - case
   * - usage
     - Allocations 64 to 79 get the same fixed record in every frame. For each threshold (8, 16, 32 and 64 times
       the idle bytes) each lane has one allocation just busy (``r + d = T * d + 1``) and one just not busy
       (``r + d = T * d``), with 1 to 5 idle bytes and a maximum of 27 words. They are checked at IDLE 0 in frames
       8 and 9 and at IDLE 1, 2 and 3 for four frames each: a busy allocation doubles or sits at its maximum, any
       other keeps or lowers its grant, and every structure equals the model's.
   * - usage
     - Allocations 80 and 81 are never busy. Their idle counts (4,096 and 2,048 bytes) put the threshold product
       into bits 18 and 17 at IDLE 3, so a product cut short would read them as busy.
   * - usage
     - Steady sources 38 (even lane) and 41 (odd lane) settle at IDLE 0, then at each later IDLE value their load
       drops so that the target falls by 3 words. Each steps down twice and must then hold one grant for three
       frames, between ``t`` and ``t + 1`` (finding E1). Allocation 38 was a default allocation in release 1.2.
   * - usage
     - After IDLE 3 the loads of allocations 38 and 41 rise to 480 and 400 bytes, which lifts their targets to 75
       and 63 words, above the settled grants of 67 and 55 words. Neither grant is busy, so each must keep its
       value for three frames (``x = g``, the specification, section Allocation rules).
   * - bus
     - CTRL written with IDLE 0 to 3 and ones in the unused bits reads back ``{IDLE, FEC, ENABLE}`` exactly.
   * - bus
     - Allocations 200 and 201 are busy at IDLE 0 and not at IDLE 3. A write of 0xD lands 20 clk_core cycles
       after us_sof (the bench fails itself if it ends later than 60 cycles after). CTRL reads 0xD at once, both
       allocations are still busy in the running frame, and neither is busy in the next.
   * - resets
     - With IDLE 2 set, CTRL reads 0x9 after hresetn, after rst_map_n and after rst_us_n, and the maps after
       those resets treat allocations 504 and 505, busy only below IDLE 2, as not busy. After the rst_core_n
       trials CTRL reads 0.

The watchdogs of five runs were raised for the longer runs: bus from 75,000 to 120,000 cycles, map from 112,000
to 150,000, usage from 112,000 to 280,000, resets from 150,000 to 210,000 and floors from 120,000 to 135,000.

Results of the patched bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``signoff run signoff/dba_eco.toml --only design,bench,mutants,coverage -j 4`` after
``make eco-sources``, at commit 84f3163, on the testbench patch with the cases of section Mutant draws on the
changed modules. On the patched RTL all twelve runs pass in 18.7 s together (``rtl_simulation_s``; 18.9 s before
the floors case of the third run). The same command on the patch before those cases gave 12.2 s on the same
machine, and the release run of the change gave 15.8 s. The usage,
bus, resets, map and floors runs also pass with seeds 2 to 7, in runs of the simulator made outside the sign-off
command on the bench as it builds it, and the floors run with the third run's case passes with seeds 1 to 7. Coverage reaches 1,008 of 1,008 lines and 433 of 433 branches. The mutant
check passes with 28 of 30 and 16 of 20 in control logic caught (one more in each proved to change no output).
Its survivors are mutants 8, 9, 98, 102, 103 and 108, which release 1.2 has as well (section Mutants). The
default draw puts no mutant into the new logic, and the draws of section Mutant draws on the changed modules do.

``make eco-bench-frozen`` on the patch with the cases of section Mutant draws on the changed modules ends with 24
checks passed and none failed. On the frozen RTL the patched bench fails in three runs, and passes the other
nine::

    bus     setting 2000 after writing ones (2000): expected 0000000f, read 00000003
    usage   map 11 structure 32: expected id 240 ... stop 2919 crc b8, seen id 240 ... stop 3039 crc 99
            (allocation 64 still busy at IDLE 1: 24 words in place of 9)
    resets  CTRL after hresetn (2000): expected 00000009, read 00000001

The release 1.2 bench on the patched RTL fails only at the bus run's read-back of CTRL (expected 0x3, read 0xF),
which is finding E3.

Weaknesses of the new cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A grant that is not busy and lies below ``t`` keeps its value (``x = g``), in release 1.2 as well, and a steady
  source settles between ``t`` and ``t + 1`` only when its grant comes down from above. The specification,
  section Allocation rules, said that every steady source settles there and now states both cases. The usage run
  checks settling from above at each IDLE value and a grant kept below a raised target at IDLE 3. A grant that a
  multiplication lands below ``t`` (26 words doubled to 52 with 400 bytes a frame at IDLE 3) and one that a
  congested frame caps there are not run.
* Bits 19 and 20 of the threshold product are not reached. They need 8,192 or more idle bytes of one allocation
  in one frame, which the frame has no room for beside the other intervals.
* The exact boundaries are tested with small counts only (at most 5 idle and 127 received bytes), so that every
  target stays below the maximum. Large counts are tested through the two wide allocations, on the side that is
  never busy.
* The write of IDLE in mid-frame is tested once, from 0 to 3, early in the update sweep. The cycle at which a write
  near a frame start takes effect is free in the interface description and is not checked, and a write during
  the final sweep cannot be told apart, because the busy test runs only in the update sweep.
* Whether rst_core_n clears the snapshot of IDLE cannot be seen at the ports, because the first frame after
  rst_core_n is held. The CTRL read-back shows that rst_core_n clears IDLE itself.

Mutant draws on the changed modules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw of the change's configuration falls on all modules and puts no mutant into the logic of release
1.3. Four further draws keep every module that the change leaves as it is free of mutants, so that each draw of 30
and 20 falls into the five modules that the RTL patch changes: ``dba``, ``dba_core``, ``dba_grant_lane``,
``dba_registers`` and ``dba_sequencer``. Their configuration is ``signoff/dba_eco_mutants.toml``, which includes
the limits of the specification and names ``eco/design.json``. It has one ``[[mutants.keep]]`` entry, with its
reason, for each unchanged module that the changed ones instantiate:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - kept module
     - instantiated by
   * - ``dba_ahb_slave``, ``dba_burst_monitor``, ``dba_clocks``, ``dba_grant_crossing``, ``dba_map_builder``,
       ``dba_record_crossing``
     - ``dba``. The buffers, divider, muxes, delay lines and reset synchronizers inside ``dba_clocks`` and the
       CRC inside ``dba_map_builder`` stay unmutated with them.
   * - ``dba_level_search``, ``dba_usage_accumulator``, ``dba_sram_256x32``, ``dba_sram_512x32``
     - ``dba_core``
   * - ``dba_clock_gate``
     - ``dba_core`` (lanes and search) and ``dba_registers``
   * - ``dba_sync``
     - ``dba_registers`` (the synchronizers of the bus handshake)

``make eco-mutants`` writes the patched sources and then runs ``signoff run signoff/dba_eco_mutants.toml --only
mutants --seed N -j 4`` for the seeds 105, 166, 170 and 253, each into ``build/signoff/eco-mutants-N``. It fails
when a draw fails, and it is not part of ``make ci``. The four draws took 14 min 52 s and 13 min 5 s in the two
runs below.

The seeds were chosen among 1 to 399 from the draw of each seed, listed outside the project without running the
bench. Each of the four puts three to six mutants onto the lines that the RTL patch changes (the CTRL write,
read-back and reset of ``set_idle``, the snapshot ``idle_select``, and ``idle_scaled`` and the busy test in the
lanes), and together they reach all three parts. They hold 17 such mutants, 7 in the CTRL field, 4 in the snapshot
and 6 in the lanes (5 of them in lane 0).

.. list-table:: Draws on the changed modules, ``make eco-mutants``
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - seed
     - release 1.3 logic, caught of drawn
     - all modules, first run
     - control, first run
     - all modules, with the new cases
     - control, with the new cases
   * - 105
     - 4 of 4
     - 25 of 30 (fail)
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - 166
     - 2 of 3
     - 23 of 30 (fail)
     - 17 of 20
     - 23 of 30 (fail); 24 of 30 (fail) in the third run
     - 18 of 20
   * - 170
     - 4 of 4
     - 27 of 30
     - 16 of 20
     - 28 of 30
     - 18 of 20
   * - 253
     - 6 of 6
     - 28 of 30
     - 16 of 20
     - 30 of 30
     - 16 of 20

The first run is ``make eco-mutants`` on the testbench patch before the cases below. It left 30 survivors over the
four draws and failed the bar of 85% over all modules with seeds 105 and 166. The second run is the same command
on the patch with those cases. Every count is from ``build/signoff/eco-mutants-N/mutants/mutants.csv`` of the run.
Mutants proved equivalent and replaced were, over all modules and in control logic, 1 and 0 with seed 105, 1 and 3
with 166, 1 and 0 with 170, and 0 and 1 with 253, in both runs. The second run left 22 survivors, and seed 166
still failed the bar with 23 of 30. The third run (``make eco-mutants`` at commit 84f3163, about 12 minutes for
the four draws) adds the floors case for mutant 26 of seed 166 below. It catches that mutant and changes no other
verdict, so 21 survivors are left, and seed 166 fails the bar with 24 of 30, since no port test reaches any of
its six survivors over all modules (below).
So ``make eco-mutants`` ends in an error, as it must while a draw fails. The mutants of the release 1.3 logic were
all caught in the first run, by the test_clock, bus, provision, usage and workload runs, except mutant 25 of seed
166, ``idle_select`` never reset, which no port shows (section Weaknesses of the new cases, last item).

The survivors of the first run below got a new case, and the second run catches each of them, as the third run
does mutant 26 of seed 166, a survivor of the second (mutants with their seed):

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - change
     - case and run that catches it
   * - 3 (105)
     - bit 1 of the lane 0 ceiling stuck at 0
     - usage: the threshold allocations have a maximum of 27 words, where every other maximum of the bench has
       bit 1 clear. Busy allocations sit at the maximum.
   * - 27 (105)
     - bit 0 of RESERVE lost in the map's room
     - floors: an overfull frame with RESERVE 1,893 (odd) leaves 8 words at the first dropped allocation of 9
       words. The map must hold 57 structures.
   * - 107 (166)
     - abandonment refused while the last grant waits in the hand-over register
     - map: map_ready low from the fifth structure before the end of a map, then rst_map_n after the final sweep.
       The last grant is not handed over, so the map counts as abandoned.
   * - 26 (166)
     - bit 4 of the snapshot of RESERVE inverted in every cycle outside a frame start
     - floors: an overfull frame at RESERVE 1,893 with SLA word 200 written back unchanged during the update
       sweep. The room of the final sweep and the search's capacity are loaded a fixed even number of cycles
       after the frame start, plus one for each bubble in the lanes' issue. The write's bubble makes that number
       odd, so the mutant reads a reserve 16 words higher and the map holds 56 structures in place of 57 (third
       run).
   * - 7 (170)
     - bit 6 of the overhead lost in a structure's start
     - provision: OVERHEAD 69 in place of 5 for the later frames
   * - 101 (170)
     - the grant queue does not shift its third entry of lane 1
     - map: one more map with map_ready low 40 cycles in 50, at the end of the run, when the grants of the run
       differ. The two earlier maps with such lows did not catch it.
   * - 108 (170)
     - records accepted while the tables clear after rst_core_n
     - resets: frame_sync starts 20 cycles after an rst_core_n release, with the first us_sof 700 words later, and
       40 one-word records arrive while the tables clear. They must be dropped without a count (RECORDS reads 0
       after the first frame). The testbench now drives a scheduled word also before the first us_sof.
   * - 18 (253)
     - an allocation that does not fit does not start the drop
     - floors: an overfull frame with RESERVE 1,902 drops the first allocation of an ONU (11 words with its
       overhead) with 10 words left. The next one (9 words) would fit and must be dropped as well, so the map
       holds 56 structures.
   * - 22 (253)
     - address bit 9 ignored in the register decode
     - bus: ERROR is also expected at 0x2080, 0x2200, 0x2400, 0x2800 and 0x3000, one address bit above the
       register words each

No test at the ports reaches the survivors below. They need counts that the simulation cannot reach, change only
timing that the interface description leaves free or power, give the same value, or change a value that a later
step overwrites before it is used. Each reason was established by reading the RTL and the testbench against the
specification, as the last column says. None of them was proved: the sign-off command's proof, which replaces a
mutant that changes no output, replaced none of them, and the project made no proof of its own for them. None
rests on a trial run alone.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mutant
     - change
     - why no port shows it
   * - 14 (105), 23 (166)
     - counters wrap at their largest value, bit 16 of OVERFULL stuck at 0
     - Need 2^32 events, or 65,536 overfull frames, as mutant 8 of section Mutants. Established by reading the
       counter widths.
   * - 21 (105), 12 (166)
     - slot timer open outside sweeps only, or always open
     - One table slot in 16 never binds with a single AHB master, since an access reaches the core at least 18
       cycles after the one before it was served and the timer runs for 15 (section Not covered). Established
       by reading the handshake's synchronizers and the slot timer.
   * - 105 (170)
     - bubble hold counter ends after one cycle
     - A waiting GRANT or HISTORY read then puts further bubbles into the lanes' issue. The read is still served
       when the first bubble reaches the write-back, and the extra bubbles only lengthen the sweep by a few
       cycles. Established by reading the bubble path of the lanes.
   * - 19, 95 (166)
     - write conflict test inverted, or never true
     - Every write during a sweep is served in the cycle of its bubble, in which the lanes issue nothing, because
       the bubble hold and the slot timer have run out before the next access arrives. Established by reading.
   * - 90, 102 (253)
     - bank port seen busy for SLA and HISTORY accesses, and an access served again while in service
     - Accesses wait for a bubble or are repeated with the same address and data. A repeated read returns the
       word of a later cycle, which the interface description leaves free during a computation, and the wait
       stays within the 20 wait states that the bus run checks. Established by reading, with the bus run's
       wait-state figures.
   * - 100 (253)
     - ``sweep_active`` always high
     - Opens the compute gates and the slot rules outside sweeps, where the lanes issue nothing. It changes power,
       which the gating checks of section Clock gating cover, and nothing at the ports. Established by reading
       the slot rules.
   * - 102 (105)
     - the hand-over register counted as busy while empty and the crossing full
     - A structure waits one cycle longer in the pending register. The same structures reach the port in the
       same order, and LATENCY_LAST stays inside its window. Established by reading the hand-over logic.
   * - 101 (105)
     - room updated for disabled allocations and after the drop
     - A disabled allocation has grant 0 and starts no burst in every frame, held ones included, because the
       update sweep writes both from the SLA table before the final sweep reads them. After the drop the room is
       not read again. Established by reading.
   * - 6 (166)
     - bit 11 of the lane 0 floor stuck at 0
     - Floors have 10 bits. A bus write of a grant state word while stopped can set bit 11, but the next update
       sweep rewrites it before the final sweep reads it. Established by reading.
   * - 24 (170)
     - ``g >= t`` in place of ``g > t`` for the step-down
     - At ``g = t`` the step-down subtracts ``(g - t) / 2 = 0``, so the grant is the same. Established by
       reading the arithmetic.
   * - 23 (105), 14 and 25 (166)
     - ``ev_latency``, the snapshot of FACTOR and ``idle_select`` never reset
     - The snapshot is loaded at every frame start before a computation reads it, and ``ev_latency`` takes the
       handover flag, which its reset clears, at the first clk_core edge of the reset. The core stays in reset
       for at least two edges after release. Established by reading the reset synchronizer and the snapshot.
   * - 12 (170)
     - ``read_valid`` of lane 0 never reset
     - The lanes take the synchronized core reset, whose release follows rst_core_n by two clk_core edges, and
       their clock gates are open while it is low. The sequencer is in CLEAR then, so ``issue`` is 0 and the
       three-stage pipeline shifts in zeros. An rst_core_n of its minimum length (2 clk_core cycles) holds at
       least one edge, and with the two release edges the pipeline is empty at release, as with its reset. Only
       a shorter pulse could leave a valid bit, and the gate stays closed after release until the frame start.
       Established by reading.

These survivors stay open:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mutant
     - change
     - reason
   * - 106 (170), 92 (253)
     - abandonment delayed until the hand-over register holds a grant, and refused after the drop point of an
       overfull map
     - A reset of the map side after the last hand-over of an overfull map, while the final sweep still passes
       the allocations after the drop point, is counted as an abandonment by the release 1.3 RTL and not by the
       mutants, which behave as release 1.5 does. The release 1.3 bench drives no rst_map_n there; the release 1.5
       bench does (section Release 1.5).
   * - 91 (166)
     - the held request address loaded at every edge of the register clock
     - The AHB side holds the address while the request is high. A write cut by hresetn could land at the address
       of the next transfer only if the core took it after the cut, the next address phase came and a counter
       event clocked the registers, all before the write is served, about two clk_core cycles. A trial with a
       record on every clk_us edge during the ten hresetn trials of the resets run did not catch it. That trial
       run is the only evidence, so the mutant stays open rather than unreachable.

Release 1.4
-----------

Release 1.4 changes no function: its RTL, reference model and testbench are those of release 1.3, with the
patches in ``eco/``. The finishing stage adds spare cells, decaps and fill to the release 1.3 layout, and is
verified on the finished layout by these checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it holds, and its negative tests
   * - sign-off equiv, rtl, frozen (``signoff/dba_finish.toml``)
     - The finished netlist equals the patched RTL with scan_en at 0. The spares add no logic, and the frozen
       check keeps every start cell's place, the logic and the clock tree, the spare flops excepted as new sinks.
   * - scan shift and four-state check on the finished netlist
     - Every chain shifts as the chain list gives it, and no control output is unknown after reset. The spare
       flops are on no chain and their outputs are open.
   * - spare check (``scripts/check_spares.py``)
     - Every cluster is present and complete, every spare input is on its own cluster's tie net, every output
       is open, every spare flop is on a clock net with other flops, every cluster lies within 40 um of its
       planned place, each macro face has one, and the worst Manhattan distance from a logic cell to a cluster
       is within 315 um. ``tests/spares/run.py`` makes a copy of the layout with one fault each (a cell missing,
       an output wired, an input open, a flop unclocked, a cell moved 1 mm, three grid clusters dropped from the
       plan) and sees each fail on its rule.
   * - density measurement (``scripts/layer_density.py``)
     - Every 700 um window of FOM, li1 and met1 to met5 on the final GDS. ``scripts/test_layer_density.py``
       holds it to cells of known density, a window short of its minimum, one over its maximum, datatypes that
       must not count and unreadable inputs (13 passed).
   * - fill-rule check (``scripts/check_fill.py``)
     - Width, area and spacing of every fill shape, to other fill and to drawn metal with the SRAMs flattened,
       and the keep-off from the outline. ``scripts/test_check_fill.py`` sees each bad kind fail on its rule (30
       passed).
   * - scratch DEF writer of the stage's routing (``flow/finish/hold_nets.py``)
     - The special wiring of every held net covers exactly the metal of its regular wiring, with its vias and
       patches, and the changed nets keep theirs. ``tests/finish/test_hold_nets.py`` holds it to a small DEF
       whose metal is worked out by hand, and sees a diagonal segment, a masked wire, a layer that is no routing
       layer, a changed net missing from the DEF and a changed net left unrouted each stop it (14 passed). Its
       first run failed on a path that ends in a via, which the script took for a via inside a path; the fix
       leaves the stage's scratch DEF unchanged, since the router writes each via as an element of its own. The
       sign-off frozen check counts the nets that the stage reroutes (111, the fill among them), and its routing
       and drc checks judge the routed nets against the true wires of the held ones.


Release 1.5
-----------

Release 1.5 changes the sequencer's abandonment term (specification, section Abandoned maps). The RTL patch
``eco/abandonment_rtl.patch`` and the testbench patch ``eco/abandonment_tb.patch`` apply after the release 1.3
patches. The reference model has no abandonment and needs no patch. The new cases sit in the map, stall and
floors runs, since the bench is at the twelve runs that the sign-off command takes, and each clears ABANDONED,
DROPPED and OVERFULL before it and checks them, LATENCY_LAST and the map port after it (structures received,
map_first and map_last, and whether the framer model drops the map).

The bench places a map-side reset relative to the last hand-over from the ports alone. map_ready is held low six
structures before the end of an overfull map, which fills the port, the map builder, both crossing entries and the
hand-over register, and the final sweep waits at the drop point with the last grant pending. When map_ready
rises a quarter period after the clk_map edge of cycle E, the last grant is handed over in cycle E+6, which a
temporary probe in a scratch copy of the RTL confirmed (the bench does not read the design's inside). The
synchronized rst_map_n acts at the third clk_map edge after it falls, so the cases set the edge at which it acts
to H-2, H and H+2 for a hand-over in cycle H. The crossing is never ready while the core sees the map side in
reset, so no reset can be seen in the hand-over cycle itself, and the case "at the hand-over" is one in which the
core sees the reset in the cycle after it.

.. list-table:: New cases (release 1.5 RTL; ABANDONED, DROPPED, OVERFULL, LATENCY_LAST; the release 1.4 RTL where it
   differs)
   :header-rows: 1
   :widths: 8 34 26 32

   * - run
     - case
     - release 1.5
     - release 1.4 and map port
   * - map
     - rst_map_n acting 2 cycles before the last hand-over
     - 1, 1, 1, unchanged
     - the same; 37 of 41 structures, the framer drops the map
   * - map
     - rst_map_n acting at the last hand-over
     - 0, 59, 1, 1,108 cycles
     - 1 and 3; 38 of 41 structures, map cut by the reset
   * - map
     - rst_map_n acting 2 cycles after the last hand-over
     - 0, 59, 1, 1,108 cycles
     - 1 and 5; 39 of 41 structures
   * - stall
     - last hand-over 2 cycles after the limit
     - 1, 0, 1, unchanged
     - the same; 9 of 10 structures
   * - stall
     - last hand-over in the cycle of the limit
     - 0, 54, 1, 8,192 cycles
     - 1 and 2; the map complete with map_last
   * - stall
     - last hand-over 2 cycles before the limit
     - 0, 54, 1, 8,190 cycles
     - 1 and 4; the map complete
   * - stall
     - map_ready still low at the limit
     - 1, 0, 1, unchanged
     - the same; 6 of 10 structures, the rest of the frame not sent
   * - floors
     - reset during the sweep of an empty overfull map (RESERVE 2,500, first enabled allocation past the
       capacity), before the drop point
     - 1, 0, 1, unchanged
     - the same; nothing on the port
   * - floors
     - reset during the sweep of a frame with ENABLE high and every allocation disabled
     - 1, 0, 0, unchanged
     - the same; nothing on the port

The empty-map resets fall as soon as STATUS bit 2 shows that the frame's search has ended, about 200 cycles
before the sweep would reach the drop point. ``make eco-bench-frozen`` runs the release 1.5 bench on the release
1.4 RTL as well as the release 1.3 bench on the frozen RTL. On the release 1.4 RTL exactly the map and stall runs
fail, and each of the four cases of the change fails its own checks there (four failed checks each, on ABANDONED
and DROPPED among them), while the other ten runs pass (28 passed, 0 failed, 3.5 minutes, run at commit 3746b9e).
The bench of release 1.5 takes 21.3 s of simulation over its twelve runs (19.2 s for release 1.3), 1.45 million
cycles in all.

Mutant draws on the sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-mutants`` (outside CI) runs four draws with ``signoff/dba_metal_mutants.toml``, seeds 1 to 4. A kept
module keeps the modules inside it, and the top cannot be kept, so the configuration keeps the thirteen modules
that ``dba`` and ``dba_core`` instantiate beside the sequencer, and the draws fall into the sequencer and into the
logic of ``dba`` and ``dba_core``. Each seed puts mutants into the abandonment logic. Each draw took 2.7 to 3.6
minutes with four jobs. The figures are those of the draws on the final patch.

.. list-table::
   :header-rows: 1

   * - seed
     - over all (bar 26 of 30)
     - control logic (bar 14 of 20)
     - mutants in the abandonment logic
   * - 1
     - 28
     - 18
     - 5 and 21 caught; 95 survives (below)
   * - 2
     - 29
     - 19
     - 20 (``gx_flush`` stuck at 0), 27, 92 and 94 caught
   * - 3
     - 26
     - 19
     - 4, 10, 13, 20 and 25 (``!handed_over`` stuck at 1) caught; 23 proved equivalent by the command
   * - 4
     - 26
     - 17
     - 10, 11, 24 (``!handed_over`` inverted) and 103 caught

Four survivors of earlier draws got cases in the patch, and the final draws catch them: mutant 24 of seed 1
(bit 3 of the overhead total lost; a floors frame of 404 words of floors against a capacity of 400 with OVERHEAD
3), mutant 96 of seed 2 (the burst chain takes a disabled allocation's ONU; allocations 202 and 203 disabled with
other ONU numbers), mutant 91 of seed 2 (the RESERVE snapshot follows the register in mid-frame; RESERVE written
300 cycles after a frame start) and ``gx_flush`` stuck at 0 (the case with map_ready still low at the limit).

The survivors below were established by reading the RTL against the specification, except where the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - mutant (seed)
     - why no port shows it
   * - 22 (1)
     - The lane writes bits 31:26 of a grant state word as constant 0.
   * - 95 (1)
     - ``take`` needs a non-empty queue, and the queue is empty in every state but FINAL.
   * - 101 (1)
     - The register keeps its clock during reset. rst_core_n lasts at least two cycles with the clock running, and
       in reset its next value (a frame start without a frame end) is 0.
   * - 22 (2)
     - ``gx_first`` is read only with ``gx_valid``, is loaded with it, and the reset clears ``gx_valid``.
   * - 17 (3)
     - In the RTL the gated registers reset asynchronously.
   * - 24 and 101 (3)
     - Extra idle reads on a usage table port do not change the lane's capture, and nothing else reads that port
       between the capture and its use (also checked against the SRAM model).
   * - 3 and 98 (4)
     - One extra zero write to word 0 at the end of the clearing.
   * - 25 (4)
     - The timer saturates earlier, but only while it is not armed.
   * - 8 (3)
     - The clearing counter with bit 4 inverted still writes each of the 512 words once in 512 steps, in another
       order. Established by enumerating the sequence.
   * - 16 (1), 99 (2), 21 (3), 109 (4), 18 (4)
     - Timing only: an extra bubble outside a sweep (the handshake keeps the next access more than nine cycles
       away, an estimate from the handshake that was not measured), extra bubbles in the lanes' issue, a sweep
       that starts a few cycles earlier, a read that waits one cycle. The results are the same, and the
       specification bounds these timings without fixing them.
   * - 1 (4)
     - The compute gate stays open. Established by reading and by the passing draw, not proved; the gating checks
       of section Clock gating cover such a gate.

Mutant 96 of seed 4 gives the register interface a table slot every 8 cycles in place of 16 (specification,
section Frame of work). As for mutants 21 (seed 105) and 12 (seed 166) of release 1.3, neither limit binds with
a single AHB master, since an access reaches the core at least 18 cycles after the one before it was served, and
the interface description states that the limit adds nothing at the ports. Established by reading; the bench
checks the bound of 20 wait states, which the mutant keeps.

Weaknesses of the new cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The reset and limit cases rest on the pipeline depth between the sweep and the port (six structures, hand-over
  in cycle E+6). A legal change to the crossing or the map builder would make them fail on counts rather than
  with a message that names the cause.
* Coverage and gate-level simulation of the new bench run only in the sign-off runs, and the bench runs with
  seed 1 alone.
* The older abandonment cases do not check that the rest of the frame is not sent; only the new case with
  map_ready still low at the limit does.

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
   * - worked case of finding R2
     - The case in the design review needs 26,112 bytes of floors against a capacity of 18,416, so the fixed
       engine must flag it as overfull as well.
     - The floors and workload runs keep the pattern of the case with numbers scaled so that the floors fit.
       Raising the minimum grant to 9 words in the floors run shows the overfull path.
   * - rst_map_n and the 8,192-cycle limit after the last hand-over of an overfull map, releases 1.3 and 1.4
     - The RTL of releases 1.3 and 1.4 counts a reset of the map side, or the limit, after the last hand-over
       while the final sweep still passes the allocations after the drop point, and stops DROPPED there; release
       1.5 corrects this (section Release 1.5). Mutants 106 (seed 170) and 92 (seed 253) of section Mutant draws
       on the changed modules behave as release 1.5 does.
     - The release 1.3 bench does not drive these cases; the release 1.5 bench does, and fails on the release
       1.4 RTL there.
