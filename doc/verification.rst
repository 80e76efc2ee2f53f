Verification
============

The RTL of ``dba`` is verified by one self-checking testbench, ``dba_tb``. It drives only the ports of ``dba`` and
compares each map structure and each register that it reads with a reference model of the specification. The
sign-off command builds it with Verilator and runs it in four checks: bench, mutants and coverage on the RTL, and
gatesim on the synthesized and final netlists. The netlists and the layout are also covered by the project checks
(section Project checks) and by the logic group of the sign-off command, and the twenty clock gates by the checks of
section Clock gating. The testbench does not look inside the design, and it neither reads nor writes files. It holds
the cases of the idle threshold of release 1.3 and of the abandonment term of release 1.5 (section Runs).

Release 1.6 drives the two clock pins of each of the eight SRAM macros through a clock gate. A gate that stops the
edge after an access leaves that access open in the macro, which no port and no pin comparison shows. The SRAM
models of the testbench therefore fail a run on such an open access (section SRAM models), and the table wrappers
assert that every selected edge of a port is followed by a passed one (section Clock gating).

Unless another run is named, the function figures of this document come from two runs of the sign-off command on the
release 1.6 sources, the RTL of commit 8891290 with the SRAM models described here::

    signoff run signoff/dba.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench
    signoff run signoff/dba.toml --only mutants -j 4 --out build/signoff/mutants

The figures of the clock gates come from the targets of ``tools/gating.mk`` and ``tools/variants.mk`` that each
section names, run with ``make -f`` on the same sources. Figures of release 1.1 come from its release run,
``make signoff`` from a clean checkout of commit 0b28758 (run record Release 1.1 sign-off), and figures of release
1.0 from its release run at commit fd29545 (run record Release sign-off).

Testbench
---------

The testbench is made of three files, compiled in this order after the SRAM models of ``tb/sram``:
``model/dba_model_pkg.sv`` (reference model), ``tb/dba_tb_pkg.sv`` (register map and types) and ``tb/dba_tb.sv``
(top). Its stimulus comes from an internal xorshift generator seeded by ``+seed=N`` (default 1), so a run does not
depend on ``$urandom`` or on the reseeding of a simulator. ``+trace`` prints frame starts, map outcomes and map
completions.

Clocks and power-up
~~~~~~~~~~~~~~~~~~~

clk_core runs at ``+period_ns`` (12.86 ns unless given) and hclk at 20 ns. test_clk runs at 50 ns in the test_clock
run only. test_mode, scan_en and scan_in stay at 0 in every other run. The testbench keeps its own copy of the clock
divider, updated from clk_core, frame_sync and rst_core_n as the specification, section Clocks, describes. The
upstream words, map_ready and the sampling of the map port are all timed from that copy.

Every reset port is high at time 0 and falls 1 ns later. A netlist started from random flop states acts on an
asynchronous reset only at its edge, and the clk_us and clk_map domains are reset by nothing else while their clocks
are stopped, so each reset must have a real falling edge. No output is judged before a reset has acted. The map port
checks start after the releases, and the map side counts as in reset until the copy of the rst_map_n synchronizer in
the testbench has seen rst_map_n high at two clk_map edges after the divider starts.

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

The model follows the specification, sections Frame of work and Allocation rules. At each frame start it flips the
usage tables, then computes the update sweep, bursts, capacity, level search and final grants, and builds the map
structure by structure with its CRC-8, drops and overfull flag. The model searches with 16 candidates a pass while
the RTL uses 32. Because the total ``S(L)`` does not fall as ``L`` grows, both find the same largest level, and the
model still checks the search of the RTL. The model also holds the record queue of the burst monitor (the
specification, section Burst monitor).

The model's settings hold IDLE (reset 0), taken into the snapshot at frame start, and its busy test is
``(8 << IDLE) * d < r + d``. Every CTRL write of the testbench sets the model's IDLE, and every CTRL read expects
``{IDLE, FEC, ENABLE}``. The model has no notion of an abandoned map, which the testbench predicts on its own
(section Cases of the abandonment term).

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

The testbench fails itself when a frame end would meet a boundary whose outcome it cannot predict: 470 to 600 cycles
after a frame start with ENABLE low, within 900 cycles after the last structure of a map that the two rules above
leave open, near the abandon point, or within 100 cycles of the missing-frame start. It also fails when an interval
record is taken in the last 6 cycles before a missing-frame start, since the record then reaches the next frame's
table, and when rst_us_n meets a record held back in the monitor.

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

A failed check prints ``BENCH FAIL`` with its reason, and a run stops after 20 failures. A run that passes prints a
summary line, a counts line and ``BENCH PASS``. Each run has a cycle watchdog.

The workload run prints ``FIGURE map_latency_cycles N``, the worst of its six frames from the us_sof edge to the
acceptance of the last structure of the map, in clk_core cycles. The sign-off command records it as
``bench_map_latency_cycles``. The specification, section Frame of work, bounds it to 2,400 cycles.

The workload run also prints ``workload: engine busy P% of each frame (5 frames, N STATUS samples)``. While the six
maps run, the testbench reads STATUS over the bus again as soon as its previous read has ended, queued with the
background traffic, which gives about one sample every 63 clk_core cycles. A sample is bit 0 at the cycle in which
its transfer was accepted. P is the share of the cycles from the first us_sof edge of the run to the sixth in which
bit 0 was high, with each step between two samples split evenly between them. Bit 0 is high from the cycle in which
the core takes a frame end until the final sweep has written back the last allocation (the specification, section
Status of a frame). In the workload that span holds the update sweep, the two further search passes and the final
sweep, which hands the map over as it goes, with map_ready high and one bus access always in flight. It leaves out
what runs between computations as well: the accumulator, the frame timer and the register interface on clk_core, and
the map side on clk_map, which sends the last structures a few cycles after their hand-over. The run fails with
fewer than 500 samples, or when a sample shows bit 0 high more than 2,400 cycles after the us_sof edge of its frame.
The release 1.6 bench check gives 19.0% (772 samples), about 1,850 of the 9,720 cycles of a frame, as releases 1.0
and 1.1 did, and ``bench_map_latency_cycles`` of 1,870. Workload runs in the simulator with seeds 1 to 8, made
outside the sign-off command on the testbench of commit a99e498, gave 18.7% to 19.2%.

SRAM models
~~~~~~~~~~~

``tb/sram`` holds a model of each of the kit's two macros, ``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``. The sign-off command takes them for the bench, mutants, coverage and gatesim
checks, and the project's scan shift and unknown-output checks simulate them with the kit's cell models. Each port
takes its pins at a rising edge of its own clock pin. Port 0 writes at the falling edge, and a read drives dout
unknown 1 ns after the edge and the word 3 ns after the falling edge.

An access holds its row from its selected edge until the next rising edge of that port's clock pin, as the kit's
macro keeps the word line on until then. Behind a clock gate that edge can come many cycles later. The models fail
the run with ``$error`` when port 0 writes a row that port 1 holds open, and when port 1 reads a row that an open
write of port 0 holds. The message names the macro instance, the two ports, the row and the times of both edges, for
example::

    dba_tb.dut.u_core.u_usage_even.u_ram: port 0 writes row 510 at 170182.81 ns while port 1 holds it open since 163611.35 ns

Two kinds of overlap are not judged. Accesses that open at the same edge are left alone, because the design keeps a
write and a read of one word in the same cycle apart by itself (specification, section Table formats) and in shift
every scan pattern selects both ports of every macro at once. A scratch copy of the models that judged them as well
passed all twelve runs of the bench in the simulator, and failed the scan shift check on the placed netlist of the
same sources with 3,802 messages, the first on row 0 of ``u_usage_even`` at the zeros pattern. A port that has not
had a rising edge since power-up holds nothing either, because the gatesim check starts the netlists from random
states and from all ones, and the resets run drives random inputs before its first reset. A first version of the
check that took the power-up state of a port as an open access failed the gatesim check in the resets run, on the
synthesized and the final netlist, from two random starts and from all ones::

    dba_tb.dut.u_u_core.u_grant_bank0.u_ram: port 0 writes row 4 at 70.73 ns while port 1 holds it open since 0.00 ns

An unknown select or row judges nothing, so the four-state checks, which start from unknown values, see no message
before reset has acted.

The models are plain Verilog. On the release 1.6 RTL the bench check passes with them (section Results), and so do
the checks that simulate the netlists, with no open-access message. On a layout of the release 1.6 sources built
with ``make -f tools/flow.mk place final NUM_CORES=4``,
``signoff run signoff/dba.toml --only gatesim -j 4 --out build/signoff/gatesim`` passed 24 of 24 items in 203 s, all
twelve runs on the synthesized and the final netlist, each from three random starts and from all ones.
``make -f tools/flow.mk scan-shift xcheck DFT_THREADS=4`` on the same layout shifted 5,512 flops through 12 chains
of the final netlist and passed on the RTL and on that netlist, and the negative tests of both pass as well.

In Verilator the messages were seen in a trial of the sign-off command's bench check (``signoff run`` with
``--only bench`` on a copy of ``signoff/dba.toml`` whose design description names the RTL of the ``unclosed``
variants of section SRAM clock gates). With the wrapper assertions taken out, all twelve runs fail on the open
access of ``u_usage_even`` at the same times as in the simulator. With them in, all twelve fail on the assertion of
its port 1.

Runs
----

Each run is one plusargs entry of design.json. Findings are those of the design review. Cycles are clk_core cycles
of simulated time, from the summary lines of the bench check, 1,450,955 in all. The bench check gives 25.3 s of
simulation for the twelve runs (``rtl_simulation_s``), against the 40 s that the sign-off command allows. The cases
that releases 1.3 and 1.5 added to the runs are listed in the two sections after the table.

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
     - 98,708
   * - ``+test=map``
     - 100 allocations. Random single-cycle ready lows and 40-of-50 lows. rst_map_n in mid-map just after a
       clk_map edge, with both grant crossing entries full just before a clk_map edge, in the launch cycle of
       the grant crossing, and with only the map_last structure left on the port (not abandoned, LATENCY_LAST
       updated), each followed by a clean map. rst_map_n held low between maps with STATUS bit 3. All grant
       state and history at the end.
     - R5, R7, S5
     - 181,383
   * - ``+test=stall``
     - map_ready low for 200 us from the tenth structure, in frames whose minimum grant of 40 words overfills
       the map from its 56th structure. The abandonment is counted 8,192 cycles after the frame start, OVERFULL
       counts the frame and DROPPED adds nothing. The offered structure is held. STATUS bit 0 is low about 600
       cycles after the abandon point, and the capped write-back of the last 8 allocations is read back.
       The next map completes within its abandon limit, then a clean map.
     - S3
     - 83,397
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
     - 248,091
   * - ``+test=floors``
     - 64 allocations (16 assured, 48 best effort with minimum grant 6 words) and a capacity 100 words above
       the floors, congested with nothing dropped. Minimum grant raised to 9 words, overfull with drops
       counted. RESERVE of 2,500 words, capacity 0 and no map. A 60-word frame with ENABLE low whose end meets
       the clearing (overrun), with STATUS read as 0x26 during the clearing. A frame with FEC. A lost us_sof
       (missing-frame start), a short frame whose end meets the held computation (overrun), then a 3,300-word
       frame whose end comes after the next missing-frame start.
     - R2
     - 146,823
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
     - Random inputs with no reset, then all four resets together, rst_core_n, rst_us_n and rst_map_n at their
       minimum lengths and hresetn for one hclk cycle, half its minimum. The first access is refused while the
       tables clear, and an access is timed against the 512-cycle clear. Each reset alone in mid-traffic: rst_map_n
       in mid-map, rst_us_n in mid-interval and at the second and third clk_us edges after release (the third is
       taken), hresetn for one hclk cycle in each of 10 hclk cycles of a write followed by an access in the first
       hclk cycle after release (old or new data, no replay, neighbours unchanged), rst_core_n in each of 10 hclk
       cycles of a write (ERROR while clearing, never performed or replayed), in mid-map just after a clk_map edge,
       and 0.1 ns before a clk_us edge with records in flight. All four resets together in mid-map with a write in
       flight, and rst_us_n with rst_map_n. Each restart begins with a held frame.
     - R6, R7, R9
     - 214,385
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

Each check that came with the limits run, the test_clock run and the busy share was seen to fail with the simulator
on an edited copy of the RTL, in runs limits, test_clock and workload made outside the sign-off command on the
testbench of commit a99e498. The edits were byte counts that wrap instead of stopping at 32,767 (HISTORY[70]
differs), no protocol error for the dropped interval, a count of waiting errors that wraps at 16, the map-side reset
synchronizer or hresetn not held by test_mode (outputs change away from a test_clk edge), STATUS bit 4 reset to 0,
STATUS bit 0 low in the tail of an overfull frame, and a computation held until 2,500 cycles after its frame start
(bit 0 high past 2,400). The check on records before a missing-frame start fails when the limits run places them 8
cycles later. The wait-state bound of the bus run fails on mutant 106 of the release 1.1 draw (section Mutants).

Cases of the idle threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the field IDLE to CTRL, the threshold of the busy test in the lanes (specification, section
Allocation rules). The one check of release 1.2 that changes is the bus run's write of ones to CTRL, which now reads
back 0xF (finding E3 of the design review). The last seven rows were added for mutants that survived the first draws
on the changed modules (section History of the function checks).

.. list-table:: Cases of the idle threshold
   :header-rows: 1
   :widths: 12 88

   * - run
     - case
   * - usage
     - Allocations 64 to 79 get the same fixed record in every frame. For each threshold (8, 16, 32 and 64 times
       the idle bytes) each lane has one allocation just busy (``r + d = T * d + 1``) and one just not busy
       (``r + d = T * d``), with 1 to 5 idle bytes and a maximum of 27 words, the only maximum of the bench with
       bit 1 set. They are checked at IDLE 0 in frames 8 and 9 and at IDLE 1, 2 and 3 for four frames each: a
       busy allocation doubles or sits at its maximum, any other keeps or lowers its grant, and every structure
       equals the model's.
   * - usage
     - Allocations 80 and 81 are never busy. Their idle counts (4,096 and 2,048 bytes) put the threshold product
       into bits 18 and 17 at IDLE 3, so a product cut short would read them as busy.
   * - usage
     - Steady sources 38 (even lane) and 41 (odd lane) settle at IDLE 0, then at each later IDLE value their load
       drops so that the target falls by 3 words. Each steps down twice and must then hold one grant for three
       frames, between ``t`` and ``t + 1`` (finding E1).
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
   * - floors
     - An overfull frame with RESERVE 1,893 (odd) leaves 8 words at the first dropped allocation of 9 words, and
       the map must hold 57 structures. SLA word 200 is written back unchanged during the update sweep of such a
       frame, so that the bubble of the write makes the number of cycles from the frame start to the load of
       the room odd.
   * - floors
     - An overfull frame with RESERVE 1,902 drops the first allocation of an ONU (11 words with its overhead)
       with 10 words left. The next one (9 words) would fit and must be dropped as well, so the map holds 56
       structures.
   * - map
     - map_ready low from the fifth structure before the end of a map, then rst_map_n after the final sweep. The
       last grant is not handed over, so the map counts as abandoned.
   * - map
     - One more map with map_ready low 40 cycles in 50 at the end of the run, when the grants of the run differ.
   * - provision
     - OVERHEAD 69 in place of 5 for the later frames.
   * - resets
     - frame_sync starts 20 cycles after an rst_core_n release, with the first us_sof 700 words later, and 40
       one-word records arrive while the tables clear. They must be dropped without a count (RECORDS reads 0
       after the first frame). The testbench drives a scheduled word also before the first us_sof.
   * - bus
     - ERROR is also expected at 0x2080, 0x2200, 0x2400, 0x2800 and 0x3000, one address bit above the register
       words each.

The watchdogs of five runs were raised for the longer runs: bus from 75,000 to 120,000 cycles, map from 112,000 to
150,000, usage from 112,000 to 280,000, resets from 150,000 to 210,000 and floors from 120,000 to 135,000.

Cases of the abandonment term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the sequencer's abandonment term (specification, section Abandoned maps). The cases sit in the
map, stall and floors runs, since the bench is at the twelve runs that the sign-off command takes. Each clears
ABANDONED, DROPPED and OVERFULL before it and checks them, LATENCY_LAST and the map port after it (structures
received, map_first and map_last, and whether the framer model drops the map).

The bench places a map-side reset relative to the last hand-over from the ports alone. map_ready is held low six
structures before the end of an overfull map, which fills the port, the map builder, both crossing entries and the
hand-over register, and the final sweep waits at the drop point with the last grant pending. When map_ready rises a
quarter period after the clk_map edge of cycle E, the last grant is handed over in cycle E+6, which a temporary
probe in a scratch copy of the RTL confirmed (the bench does not read the design's inside). The synchronized
rst_map_n acts at the third clk_map edge after it falls, so the cases set the edge at which it acts to H-2, H and
H+2 for a hand-over in cycle H. The crossing is never ready while the core sees the map side in reset, so no reset
can be seen in the hand-over cycle itself, and the case "at the hand-over" is one in which the core sees the reset
in the cycle after it.

.. list-table:: Cases of the abandonment term, with ABANDONED, DROPPED, OVERFULL and LATENCY_LAST after each
   :header-rows: 1
   :widths: 10 60 30

   * - run
     - case
     - expected
   * - map
     - rst_map_n acting 2 cycles before the last hand-over
     - 1, 1, 1, unchanged
   * - map
     - rst_map_n acting at the last hand-over
     - 0, 59, 1, 1,108 cycles
   * - map
     - rst_map_n acting 2 cycles after the last hand-over
     - 0, 59, 1, 1,108 cycles
   * - stall
     - last hand-over 2 cycles after the limit
     - 1, 0, 1, unchanged
   * - stall
     - last hand-over in the cycle of the limit
     - 0, 54, 1, 8,192 cycles
   * - stall
     - last hand-over 2 cycles before the limit
     - 0, 54, 1, 8,190 cycles
   * - stall
     - map_ready still low at the limit, and the rest of the frame not sent
     - 1, 0, 1, unchanged
   * - floors
     - reset during the sweep of an empty overfull map (RESERVE 2,500, first enabled allocation past the
       capacity), before the drop point
     - 1, 0, 1, unchanged
   * - floors
     - reset during the sweep of a frame with ENABLE high and every allocation disabled
     - 1, 0, 0, unchanged

The empty-map resets fall as soon as STATUS bit 2 shows that the frame's search has ended, about 200 cycles before
the sweep would reach the drop point. Three more cases were added for mutants that survived the first draws on the
sequencer: a floors frame of 404 words of floors against a capacity of 400 with OVERHEAD 3, whose overhead total of
24 words has bit 3 set, with allocations 202 and 203 disabled and their SLA words naming other ONUs, so that the
burst of ONU 0 goes on over them (floors run), and RESERVE written 300 cycles after a us_sof, which must wait for
the next frame start (map run).

Weaknesses of these cases
~~~~~~~~~~~~~~~~~~~~~~~~~

* A grant that is not busy and lies below ``t`` keeps its value (``x = g``), in release 1.2 as well, and a steady
  source settles between ``t`` and ``t + 1`` only when its grant comes down from above. The usage run checks
  settling from above at each IDLE value and a grant kept below a raised target at IDLE 3. A grant multiplied
  from below ``t`` (with 400 bytes a frame at IDLE 3: with a factor of 2 from 26 words, 52, then 104, then down
  to 64; with a factor of 9/8 from 40 words, 45, 51 and 58, kept) and a grant that a congested frame caps between
  the busy bound and ``t`` are not run.
* Bits 19 and 20 of the threshold product are not reached. They need 8,192 or more idle bytes of one allocation
  in one frame, which the frame has no room for beside the other intervals.
* The exact boundaries are tested with small counts only (at most 5 idle and 127 received bytes), so that every
  target stays below the maximum. Large counts are tested through the two wide allocations, on the side that is
  never busy.
* The write of IDLE in mid-frame is tested once, from 0 to 3, early in the update sweep. The cycle at which a write
  near a frame start takes effect is free in the interface description and is not checked, and a write during
  the final sweep cannot be told apart, because the busy test runs only in the update sweep.
* Whether rst_core_n clears the snapshot of IDLE cannot be seen at the ports. The first frame after rst_core_n
  is held, or, when its held frame end arrives in the table clearing and is dropped with its mark, computed
  with a snapshot taken at its own frame start, after rst_core_n has cleared CTRL. The CTRL read-back shows that
  rst_core_n clears IDLE itself.
* The reset and limit cases of the abandonment term rest on the pipeline depth between the sweep and the port
  (six structures, hand-over in cycle E+6). A legal change to the crossing or the map builder would make them
  fail on counts rather than with a message that names the cause.
* The bench runs with seed 1 alone.
* The older abandonment cases do not check that the rest of the frame is not sent. Only the case with map_ready
  still low at the limit does.

Results
-------

The two runs of the sign-off command named at the top of this document end in SIGNOFF PARTIAL, with every check that
they ran passed. The bench check took 91 s, the coverage check 90 s and the mutant check 388 s (6 min 30 s for the
run) with four jobs.

.. list-table:: Function checks of release 1.6
   :header-rows: 1
   :widths: 14 86

   * - check
     - result
   * - lock
     - Pass, 3 of 3 items. None of the 5 locked files is missing or changed, and the configuration includes the
       locked limits.
   * - design
     - Pass, 14 of 14 items (12 runs, at most 12).
   * - bench
     - Pass, 17 of 17 items. All twelve runs end in ``BENCH PASS``, with no message of the wrapper assertions
       or the SRAM models. The runs applied 12.86 ns to clk_core, 20.0 ns to hclk and 50.0 ns to test_clk, as
       design.json states. ``bench_map_latency_cycles`` is 1,870, and the twelve runs took 25.3 s together
       (``rtl_simulation_s``).
   * - coverage
     - Pass, 3 of 3 items. Lines 100% (1,022 of 1,022) and branches 100% (437 of 437), at least 90% each. No
       exclusion is used.
   * - mutants
     - Pass, 2 of 2 items. All modules 86.667% (26 of 30, at least 85%), control logic 80% (16 of 20, at least
       70%). One further mutant of the control draw (105, ``u_monitor.word_valid`` never reset) was proved to
       change no output and replaced.

The gatesim check passed on a layout of the release 1.6 sources built in a working copy (section SRAM models). The
logic, layout and timing checks need the release layout of release 1.6 and were not run for this document. Their
results for earlier releases are in the run records Release 1.1 sign-off to Release 1.5 runs.

Mutants
~~~~~~~

The mutant check of release 1.6 leaves eight survivors, whose verdicts are in
``build/signoff/mutants/mutants/mutants.csv``. The draws now reach the SRAM wrappers' gate enables, and mutant 15 is
one of them. Six of the survivors are those of release 1.1 under the numbers of this draw.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no run fails, and how it was established
   * - 8
     - bit 30 of the counter limit inverted (``counters[k] != '1``)
     - A counter would need 2^30 events. Established by reading the counter widths.
   * - 9
     - bit 5 of the clearing address inverted at port 0 of the SLA banks
     - The clearing still writes each of the 256 words, in another order, and the bus gets ERROR while the
       tables clear, so no access meets it. Port 1 is idle through the clearing, so the open-access check of
       the SRAM models has nothing to judge. Established by reading.
   * - 15
     - the reset term of the port 1 gate of ``u_usage_even`` stuck at 1
     - The gate stays open, which changes no pin of the macro and no output, only power. The gate activity
       check sees it: the activity test with this change (``make -f tools/gating.mk gate-activity-tests``, case
       "reset term of the port 1 gate of u_usage_even stuck at 1") fails on ``u_core.u_usage_even.u_gate1``
       alone, closed 0.0% against its limit of 84.9%. Established by that trial run.
   * - 23
     - bit 3 of the constant 0 inverted in the default write of ``candidate[5]`` of the level search
     - At every pass start the same edge writes the candidate of the running pass over the default, since the
       pass counter is 0 at the first pass start of a frame and 1 or 2 at the others. The mutated netlist of
       the check (``build/signoff/mutants/mutants/mutated.v``) shows the default write
       ``candidate[5] <= {8'h00, m, 3'h0}`` under the pass start, ``m`` being the mutated bit, followed by the
       three pass writes. Established by reading the RTL and that netlist.
   * - 98, 102, 103
     - record capture enabled in every clk_core cycle instead of after the clk_us edge
     - The launch registers change only at clk_us edges, so a capture in any clk_core cycle takes the value
       that the enabled capture takes. With delays, the extra capture at the clk_us edge is covered by the hold
       check from clk_us to clk_core, which passed with +0.240 ns at ff in the release 1.1 run (document Clock
       pairs). Established by reading.
   * - 108
     - hrdata loaded whenever the acknowledge is high
     - The core holds its read data while the acknowledge is high, and hrdata is defined only in the last cycle
       of a read. Established by reading.

None of the survivors was proved to change no output. The sign-off command's proof replaced mutant 105 alone. Mutant
15 is the only survivor on a gate enable. The one other mutant of the draw on a gate enable, mutant 17 (the register
gate's enable inverted at its GATE pin), is caught by the test_clock run.

Earlier mutant checks left survivors that later checks or cases catch. In the numbers of the release 1.1 draw,
mutants 7, 16, 18 and 19 are caught by the test_clock run (the two-cycle ERROR check, the timing of the upstream
word and the map outputs at rising test_clk edges), mutant 94 (forwarding between records of different allocations)
by the provision run, mutant 100 (the final sweep left out of ``sweep_active``) through the compute gates, which
then stop the final sweep, and mutant 106 (the bubble hold counter never stopping) by the wait-state bound of the
bus run, as the mutant file of the release 1.1 run gives.

Coverage
~~~~~~~~

The coverage check of release 1.6 reaches every line (1,022 of 1,022) and every branch (437 of 437) of the RTL, with
no exclusion. One point in constant functions is not counted. The first full sign-off run (commit 9c00ae2), with
eleven runs and no limits run, left three branches and four lines of ``rtl/dba_burst_monitor.sv`` unreached. In the
coverage files of the release 1.1 run, the places below were reached by the limits run alone (line numbers of that
release).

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

Clock gating
------------

Twenty clock gates stop clocks that have no work, each the kit's ``sdlclkp_4`` behind the wrapper ``dba_clock_gate``
with scan_en as its test enable (the specification, section Power and clock gating). Release 1.1 gates the level
search, the two grant lanes and the stored registers of the register interface. Release 1.6 adds a gate at each
clock pin of the eight SRAM macros, ``u_gate0`` and ``u_gate1`` in each table wrapper. The bench, gatesim, mutants
and coverage checks run on the gated RTL and its netlists like any other logic. The checks below cover what the
ports do not show.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - check
     - where it runs
     - what it shows
   * - wrapper assertions ``a_port0_closed`` and ``a_port1_closed``
     - every bench run
     - Every selected edge of an SRAM port is followed by a passed edge of that port.
   * - open-access check of the SRAM models
     - every bench run
     - No write meets a row that the other port holds open, and no read a row that an open write holds
       (section SRAM models).
   * - SRAM gate variants
     - ``make -f tools/variants.mk gate-variants``, not in ``make ci``
     - Both checks above fail on an SRAM gate without its closing term and on SRAM gates without their reset
       term, the second through the wrapper's own reset bench (section SRAM clock gates).
   * - gating comparison
     - ``gating-compare``
     - The gated RTL and a copy with all twenty gates held open give the same outputs and SRAM pins in all
       twelve runs.
   * - gate activity
     - ``gate-activity``
     - Each gate is closed for at least its share of the workload's whole frames.
   * - gating checks
     - ``gating-checks``, on a layout
     - Each enable, and in capture each test enable, meets setup and hold at its gate.

SRAM clock gates
~~~~~~~~~~~~~~~~

The enable of an SRAM port's gate is the OR of three terms: the select (``!select0_n``, the pin driver of csb), the
select of the edge before (``selected0_d``, a flop on the free clock that resets to deselected) and the reset
(``!rst_n``). The gate thus passes every selected edge, the edge after each run of selected edges, which closes the
access in the macro, and every edge while the core reset is asserted, which closes an access that a reset, power-up
or scan left open. Without the closing term, port 0 of a usage table would write a new sum into a row that port 1
still holds open, and each frame's clearing would write word 510 on port 0 while port 1 still holds it. Without the
reset term, a reset during a sweep would leave an access open for the 512 clearing cycles to write into. The macro
models act only at edges, and the gating comparison compares the macro pins, so without the checks below neither
would see a gate that misses the closing edge.

Each wrapper asserts that a port selected at an edge that its gate passes (enable or scan_en high) has its next edge
passed as well, with the message ``port N was selected at a passed edge and its next edge is stopped``. The
assertions and the open-access check of the models run in every run of the bench, in Verilator and in the simulator,
and none fires on the release 1.6 RTL.

``make -f tools/variants.mk gate-variants`` (``tests/gates/variants.py``) copies ``rtl/`` into
``build/gate-variants`` for each case below and runs all twelve runs of design.json on each copy in the simulator,
two at a time on four threads each. A copy without assertions has the two assertions of each wrapper taken out. A
case that expects the assertion passes when some run fails, some failing run prints an assertion first, every
assertion names a changed gate and every failing run prints the assertion or the open-access message. A case that
expects the open-access check passes when some run fails through it, no assertion fires and every failing run prints
it. The RTL case must pass every run with neither message. The target fails unless every case ends as it expects.

The closing term is taken out of the port 1 gate of ``u_usage_even`` alone (``VARIANTS_UNCLOSED``), in a copy of its
wrapper's module that only this table instantiates. The variant follows the hazard described above for the usage
tables, and of the two the even table's port 1 is hit first: the first frame start makes the even table the measured
one, the update sweep ends with a read of word 510 on port 1, and the clearing of the same frame writes word 510 on
port 0 511 cycles later (at 163,611.35 ns and 170,182.81 ns in the workload run). The odd table's port 1 is hit
later in ten runs and first only in the provision run, where a record's new sum meets the open read at 28,182.69 ns.
The grant banks' port 1 meets the same kind of write earlier, the lanes' write-back of word 255 at 163,714.23 ns in
the workload run, as the survey below shows. Setting ``VARIANTS_UNCLOSED`` runs the target on another port.

The reset term is taken out of all sixteen enables. No run of the bench asserts rst_core_n while a port 1 access is
open. The one reset that meets an open access is an rst_core_n during an SLA write of the bus in the resets run,
which leaves port 0 of ``u_sla_bank1`` open until the clearing's first write on that port closes it. The assertion
of that port sees it, and the bench itself passes. Without the assertions no run of the bench leaves a port 1
access open across a reset for the clearing to meet, so the open-access check cannot fire there (section
Weaknesses). The target therefore also runs a bench of the 256-word wrapper alone on each copy
(``tests/gates/sram_reset_tb.sv``, top ``sram_reset_tb``, run ``wrapper_reset``): a port 1 read of row 7,
rst_core_n just after the edge that takes it, then port 0 writes of rows 0 to 15, as the clearing makes them. The
copy without the reset term fails it on the assertion of port 1 and, without the assertions, with ``port 0 writes
row 7 at 165.00 ns while port 1 holds it open since 45.00 ns``. The RTL as it is passes it.

.. list-table:: SRAM gate variants, ``make -f tools/variants.mk gate-variants VARIANTS_JOBS=3`` (5 cases of
   12 bench runs and the wrapper bench in 40 s)
   :header-rows: 1
   :widths: 26 12 62

   * - case
     - expected
     - result
   * - RTL as it is
     - pass
     - 12 runs and the wrapper bench pass
   * - ``u_usage_even`` port 1 without its closing term
     - assertion
     - 12 of 12 bench runs fail, each first on the assertion of ``u_usage_even`` port 1. The open-access check
       fires as well, 1,292 times in the workload run. The wrapper bench passes, since its wrapper is unchanged.
   * - the same without assertions
     - open access
     - 12 of 12 runs fail, each first on port 0 of ``u_usage_even`` writing row 510 while port 1 holds it (at
       170,182.81 ns in the workload run). Every run still prints ``BENCH PASS``.
   * - every SRAM gate without its reset term
     - assertion
     - The resets run fails on the assertion of ``u_sla_bank1`` port 0 at 1,599,571.81 ns, the rst_core_n in an
       SLA write, and the wrapper bench on the assertion of port 1. The other eleven runs pass.
   * - the same without assertions
     - open access
     - The wrapper bench fails on port 0 writing row 7 while port 1 holds it. All twelve bench runs pass.

``make -f tools/variants.mk gate-variants-survey`` takes the closing term out of each of the sixteen ports in turn,
with and without the assertions (32 cases, 7 min 19 s with the mutant check beside it). The assertions catch every
port, in all twelve runs but for port 1 of ``u_usage_odd``, which passes the test_clock run. Without the assertions
the open-access check sees twelve of the sixteen ports.

.. list-table:: One port without its closing term, ``make -f tools/variants.mk gate-variants-survey``
   :header-rows: 1
   :widths: 24 12 12 52

   * - port
     - runs failing with assertions
     - runs failing without
     - first open access without assertions
   * - ``u_sla_bank0`` and ``u_sla_bank1``, port 0
     - 12
     - 12
     - port 1 reads a word that a bus write holds (row 12 at 160,422.07 ns and row 92 at 286,450.07 ns in the
       workload run)
   * - ``u_sla_bank0`` and ``u_sla_bank1``, port 1
     - 12
     - 0
     - none
   * - ``u_grant_bank0`` and ``u_grant_bank1``, port 0
     - 12
     - 12
     - port 1 reads row 255 (292,082.75 ns and 667,093.21 ns in the workload run)
   * - ``u_grant_bank0`` and ``u_grant_bank1``, port 1
     - 12
     - 12
     - port 0 writes row 255 (163,714.23 ns in the workload run)
   * - ``u_history_bank0`` and ``u_history_bank1``, port 0
     - 12
     - 10
     - port 1 reads row 255 (not in the workload run, first at 22,627.17 ns in the test_clock run)
   * - ``u_history_bank0`` and ``u_history_bank1``, port 1
     - 12
     - 1
     - port 0 writes row 255 (288,661.99 ns in the workload run, the only run)
   * - ``u_usage_even`` and ``u_usage_odd``, port 0
     - 12
     - 0
     - none
   * - ``u_usage_even``, port 1
     - 12
     - 12
     - port 0 writes row 510 (170,182.81 ns in the workload run)
   * - ``u_usage_odd``, port 1
     - 11
     - 11
     - port 0 writes row 510 (295,182.01 ns in the workload run), a new sum on row 330 first in the provision
       run (28,182.69 ns)

A port 0 whose own next access closes its open one is seen by the assertion alone, as is a port 1 whose open row no
later write of port 0 meets.

Gating comparison
~~~~~~~~~~~~~~~~~

The comparison (``make -f tools/gating.mk gating-compare``) compiles two copies of the RTL into one top that has the
ports of ``dba``. In the open copy the GATE pin of every gate cell is tied to 1, while the cells stay in place, so
both copies have the same clock path and differ only in the enables. The gated copy drives the outputs, and the
testbench runs on it unchanged. The check runs all twelve runs of design.json in the simulator and fails when
design.json lists another number of runs.

Every gate cell of the open copy reports at the end of each run whether its GATE pin is held at 1. The check prints
the gates held open and fails when a gate is not held, when the runs hold different gates, when a pattern of
``CLOCK_GATE_CELLS`` matches no held gate or a held gate matches no pattern, or when the number held is not
``GATING_GATE_COUNT`` (20). On release 1.6 all twenty gates are held open in every run: the search gate, the two
lane gates, the register gate and ``u_gate0`` and ``u_gate1`` of each of the eight tables.

At every falling edge of clk_core, hclk and test_clk the top compares the copies. Registers are not compared, since
a register behind a closed gate may hold a value that its open twin has replaced and that nothing reads.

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
and no mismatch. All twelve runs pass, in 17 s together. The SRAM pins are the same in both copies whenever the
enables are, so the comparison says nothing about the clock pins of the macros (section SRAM clock gates).

.. list-table:: Samples of the gating comparison, ``make -f tools/gating.mk gating-compare``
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
     - 162,175
     - upstream_reset
     - 263,918
   * - map
     - 298,010
     - resets
     - 352,234
   * - stall
     - 137,019
     - test_clock
     - 11,789
   * - realign
     - 107,261
     - limits
     - 205,143
   * - usage
     - 407,613
     - floors
     - 241,228

The negative tests (``make -f tools/gating.mk gating-compare-tests``) edit the compute enable of the gated copy only
and run the whole comparison on each edit. A further case runs it with the gates of the open copy left on their
enables, and three more judge the gates held open in the runs of the RTL against gate lists that the RTL does not
match. The tests run in ``make ci`` and are not part of ``make signoff``. All 9 cases pass, in 1 min 32 s.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - compute enable or gate list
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
       passes 4 of them (bus, usage, upstream_reset and resets). test_clock computes a single frame after its
       last reset, so the stale pass counter never shows, and it passes.
   * - open copy with the GATE pins on their enables again
     - not held open
     - Every run reports all 20 gates as not held open, with no mismatch.
   * - gate list of ``CLOCK_GATE_CELLS``, 20 gates
     - pass
     - passes
   * - gate list without the SRAM gates
     - fail
     - fails, 16 gates held open that the list does not name
   * - gate list with ``u_core.u_spare_gate.u_cell`` added
     - fail
     - fails, no gate held open for that pattern
   * - 21 gates expected
     - fail
     - fails, 20 gates held open

One cycle early, the gates stop the edge that retires the last result of the final sweep, and the grant banks see a
write that the open copy does not make. Without ``frame_start`` the search keeps its pass counter and level from the
frame before, and the gated copy reads the grant banks for a pass that the open copy does not run. The last of these
cases shows why the comparison is needed: in four runs the bench sees nothing wrong. The release 1.1 RTL gave the
same results, with the bench passing in the provision run as well.

Gate activity
~~~~~~~~~~~~~

The activity check (``make -f tools/gating.mk gate-activity``) runs the workload in the simulator with a monitor
bound into every instance of ``dba_clock_gate``. At each rising clock edge the monitor reads GATE and SCE at the
cell, the values that its latch holds for that edge, and counts the edge as closed when both are 0. It counts the
clk_core cycles from the first frame start after reset to the last frame start of the run, so only whole frames
count. Half a cycle after each edge it also checks that the cell passed the edge exactly when the latched enable was
high.

Each SRAM gate has a limit of its own, in the table ``tests/gating/sram_gate_limits.csv`` (``GATING_SRAM_LIMITS``, a
header line ``gate,closed_min_percent`` and one row for each gate), and the four older gates share
``GATING_CLOSED_MIN`` (80%). The limits of the table are the closed shares of the whole run below less ten points.

The check fails when a gate is closed for less than its limit, when an SRAM gate of ``SRAM_GATE_CELLS`` has no row,
when a row names no SRAM gate of the run, cannot be read, lies above 100% or comes twice, when fewer than 3 frames
were counted, when a cell passed or stopped an edge against its latched enable, when a gate of ``CLOCK_GATE_CELLS``
is not reported or the number reported is not 20, or when the workload does not end in ``BENCH PASS``. It passes on
release 1.6, with 20 gates reported and 5 frames (48,600 cycles) counted. The engine is busy for 19.1% of the
counted cycles (bench 19.0%).

.. list-table:: Gate activity over the whole frames, ``make -f tools/gating.mk gate-activity``
   :header-rows: 1

   * - gate
     - closed cycles
     - closed share
     - limit
   * - ``u_core.g_lane[0].u_gate``, ``u_core.g_lane[1].u_gate``, ``u_core.u_search_gate``
     - 39,322
     - 80.9%
     - 80%
   * - ``u_registers.u_register_gate``
     - 40,888
     - 84.1%
     - 80%
   * - ``u_core.u_sla_bank0.u_gate0``
     - 47,944
     - 98.7%
     - 87.3%
   * - ``u_core.u_sla_bank0.u_gate1``, ``u_core.u_sla_bank1.u_gate1``
     - 47,288
     - 97.3%
     - 87.6%
   * - ``u_core.u_sla_bank1.u_gate0``
     - 47,888
     - 98.5%
     - 87.2%
   * - ``u_core.u_grant_bank0.u_gate0``
     - 44,312
     - 91.2%
     - 81.4%
   * - ``u_core.u_grant_bank1.u_gate0``
     - 44,291
     - 91.1%
     - 81.4%
   * - ``u_core.u_grant_bank0.u_gate1``, ``u_core.u_grant_bank1.u_gate1``
     - 42,159
     - 86.7%
     - 78.3%
   * - ``u_core.u_history_bank0.u_gate0``
     - 47,322
     - 97.4%
     - 86.8%
   * - ``u_core.u_history_bank1.u_gate0``
     - 47,336
     - 97.4%
     - 86.8%
   * - ``u_core.u_history_bank0.u_gate1``, ``u_core.u_history_bank1.u_gate1``
     - 47,288
     - 97.3%
     - 87.6%
   * - ``u_core.u_usage_even.u_gate0``
     - 44,228
     - 91.0%
     - 81.8%
   * - ``u_core.u_usage_even.u_gate1``
     - 45,764
     - 94.2%
     - 84.9%
   * - ``u_core.u_usage_odd.u_gate0``
     - 45,004
     - 92.6%
     - 82.6%
   * - ``u_core.u_usage_odd.u_gate1``
     - 46,028
     - 94.7%
     - 85.7%

The compute gates are open in as many cycles as the engine is busy (9,278), so their closed share stands 0.9 points
above the bound and moves with the load of the workload.

The same run counts every edge from power-up to the end of the workload run (65,992 clk_core edges). For each SRAM
port it counts the selected edges (csb low at the edge), the closing edges (the first edge after a run of selected
edges), the other edges while the core reset is asserted, and the edges that the gate passed. A monitor bound into
``dba_core`` reaches the eight wrappers by name, so a wrapper that a test gives a module of its own is still
counted. These figures are printed and not judged, apart from the gate's and the port's count of passed edges, which
must agree. On every port the passed edges are exactly the selected, closing and reset edges.

.. list-table:: Edges of the SRAM ports over the whole workload run, ``make -f tools/gating.mk gate-activity``
   :header-rows: 1
   :widths: 40 8 10 10 10 10 12

   * - table
     - port
     - selected
     - closing
     - in reset
     - passed
     - closed share
   * - ``u_sla_bank0``
     - 0
     - 1,138
     - 627
     - 11
     - 1,776
     - 97.3%
   * - ``u_sla_bank1``
     - 0
     - 1,161
     - 650
     - 11
     - 1,822
     - 97.2%
   * - ``u_sla_bank0``, ``u_sla_bank1``, ``u_history_bank0``, ``u_history_bank1``
     - 1
     - 1,536
     - 38
     - 11
     - 1,585
     - 97.6%
   * - ``u_grant_bank0``
     - 0
     - 3,854
     - 1,782
     - 11
     - 5,647
     - 91.4%
   * - ``u_grant_bank1``
     - 0
     - 3,860
     - 1,790
     - 11
     - 5,661
     - 91.4%
   * - ``u_grant_bank0``, ``u_grant_bank1``
     - 1
     - 6,144
     - 1,586
     - 11
     - 7,741
     - 88.3%
   * - ``u_history_bank0``
     - 0
     - 1,930
     - 151
     - 11
     - 2,092
     - 96.8%
   * - ``u_history_bank1``
     - 0
     - 1,918
     - 159
     - 11
     - 2,088
     - 96.8%
   * - ``u_usage_even``
     - 0
     - 4,105
     - 1,310
     - 11
     - 5,426
     - 91.8%
   * - ``u_usage_even``
     - 1
     - 2,057
     - 1,309
     - 11
     - 3,377
     - 94.9%
   * - ``u_usage_odd``
     - 0
     - 3,840
     - 1,043
     - 11
     - 4,894
     - 92.6%
   * - ``u_usage_odd``
     - 1
     - 1,792
     - 1,042
     - 11
     - 2,845
     - 95.7%

Over the same 65,992 edges the lane and search gates pass 11,145 (closed 83.1%) and the register gate 9,651 (closed
85.4%).

The negative tests (``make -f tools/gating.mk gate-activity-tests``, in ``make ci``) run the check on the RTL, on a
copy with the enable of ``u_search_gate`` tied to 1 and on a copy in which the reset term of the port 1 gate of
``u_usage_even`` is stuck at 1 (the change of mutant 15). They then judge the run of the RTL with seven bad copies
of the table of limits. All 11 cases pass, in about 4 s.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - input
     - result
   * - RTL and table as they are
     - passes
   * - ``u_search_gate`` held open
     - fails on ``u_core.u_search_gate`` alone, closed 0.0%
   * - port 1 gate of ``u_usage_even`` held open
     - fails on ``u_core.u_usage_even.u_gate1`` alone, closed 0.0% against 84.9%
   * - limit of ``u_core.u_sla_bank0.u_gate0`` raised to 99.9%
     - fails on that gate, closed 98.7%
   * - row of ``u_core.u_sla_bank0.u_gate1`` missing
     - fails, no closed-share limit for that gate
   * - row for ``u_core.u_spare_bank.u_gate0``
     - fails, a limit for a gate that is not an SRAM gate of the run
   * - limit ``eighty``
     - fails, the line cannot be read
   * - limit of 180%
     - fails, the limit is above 100%
   * - a row twice
     - fails, two limits for the gate
   * - no header line
     - fails on the table

Gating checks
~~~~~~~~~~~~~

The figures below are those of the four gates of release 1.1. On release 1.6 the checks count the twenty gates
of ``CLOCK_GATE_CELLS`` (``GATE_CHECK_COUNT`` 20), and in the own checks of its release run (``make signoff`` at
commit 62de076, on the sign-off SPEFs) every one of the 120 pin checks passed. The sixteen SRAM gates had at least
+4.524 ns of setup at ss and +0.648 ns of hold at ff at their GATE pins in func, and at least +18.062 ns of setup at
ss and +0.648 ns of hold at ff in capture.

The gating checks (``gating-checks``) time the enable of each gate at its GATE pin against the rising edge at its
CLK pin, setup and hold, in func and in capture at ss and at ff. Capture times scan_en as an input at the port
budget (the specification, section Timing of the test modes), so there the checks also time the test enable at the
SCE pin, which must be driven from scan_en. They load the final database with the mode's SDC and propagated clocks
and, under ``make signoff``, the SPEFs that the sign-off command extracted. A session fails when its SPEF is missing
or leaves a pin on a timed net without parasitics, when the layout has no clock tree, when its gates are not exactly
those of ``CLOCK_GATE_CELLS``, ``GATE_CHECK_COUNT`` of them, when the timer has no setup or no hold path that ends
at a gate, or when a slack is negative.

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
func. Setup at GATE has the 50 ns period of test_clk in capture, and the SCE pins have the least setup slack of the
capture checks, because scan_en may change up to 20.0 ns after the mean test_clk arrival at the registers.

The negative tests (``gating-checks-tests``) run the whole target once for each case below. The edited layouts are
copies of the final database with parasitics estimated from their placement (Tools, section Clock gating). A case
passes when the target fails with the expected lines in its output, or passes on a good input. The tests run among
the own checks of ``make signoff``.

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
* The closing side of the compute gates has little slack, about 13 cycles a frame. The control case above closes
  the gates 12 cycles a frame earlier than the enable does and still passes (the activity check on it, run
  outside the sign-off command on the release 1.1 RTL, counted 60 more closed cycles over the five frames,
  81.0%), and closing one cycle earlier than the control case fails all twelve runs. A change to FINAL or to the
  lanes' pipeline must therefore be run through the comparison.
* No run of the bench asserts rst_core_n while a port 1 access is open, which is where the reset term of the
  SRAM gates matters. A reset during a sweep is not run. The assertions see the missing reset term in the
  resets run alone, through a port 0 write, and the open-access check does not see it in any run of the bench.
  Only the wrapper's own reset bench of ``gate-variants`` shows it to that check. A case with rst_core_n during
  the update sweep, while the lanes read on port 1, would close the gap in the bench. The bench is locked, so the
  case has not been added.
* Without the assertions, a missing closing term on four of the sixteen ports (port 1 of the SLA banks, port 0
  of the usage tables) would pass every run of the bench, because no later access meets the open row, and on
  port 1 of the history banks it fails the workload run alone (the survey above). The assertions catch them.
* The open-access check does not judge a read and a write of one row that open at the same edge, nor an access
  held since power-up. The design's own rule keeps the first apart, and the bench passes with them judged
  (section SRAM models), but no check holds that rule.
* The limits of the SRAM gates are the shares of this one workload run less ten points. A workload with other
  table traffic moves them.

Project checks
--------------

The project's own checks and their negative tests are make targets of ``tools/flow.mk``, and the SRAM gate variants
those of ``tools/variants.mk``. The tool notes (Tools, sections Steps and Make targets) give the programs behind
each one. A negative test passes only when the check fails on the edited input for the expected reason and passes on
the unedited one.

``make signoff`` builds the layout, runs the sign-off command on it, and then runs eleven of the checks on the same
layout: clocks, clock-pairs, gating-checks, chains, scan-shift, xcheck, check-final, gating-compare, gate-activity,
clocks-tests and gating-checks-tests. They run even when the sign-off command fails, and each runs even when an
earlier one failed. The last two are the negative tests of the clock measurement, the clock pairs and the gating
checks, so these are shown to fail on bad inputs made from the layout being signed off. The flow checks with their
negative tests, and equivalence, run in ``make ci`` on the placed layout, as do the gating comparison and the gate
activity with their negative tests (target ``gating``). The hand-off check and the four-copy timing run with
``make handoff`` and ``make chip-sta``, and their negative tests with the targets ``handoff-tests`` and
``chip-sta-tests``.

The results of the clock trees, the clock pairs and the gating checks, and those of their negative tests, come from
the first sign-off run with mode capture, on the layout of commit 1a0f3f7. The sign-off command failed there only in
its record check, which compares the figures with those of release 1.1, and ``make own-checks`` then ran on the same
layout with the SPEFs that the sign-off command had extracted. The flow checks and their tests ran on the placed
database of the same flow, and the hand-off check and the four-copy timing on the hand-off views of its final
layout. The negative tests of these two ran on views built with mode capture from the release 1.1 layout. The
results of the scan chains and the floorplan are those of the release 1.1 run. The gating comparison, the gate
activity and the SRAM gate variants, with their tests, ran on the release 1.6 RTL, and the scan shift and the
unknown outputs, with their tests, on the RTL and the final netlist of a layout of the release 1.6 sources
(``make -f tools/flow.mk place final NUM_CORES=4``, then each target with ``DFT_THREADS=4``).

The results of equivalence and of the floorplan tests are still those of release 1.0 and have not been repeated on a
later layout. They come from runs on the databases and netlists of an earlier build of commit a28e4c1 with the final
DEF of release 1.0 (sha256 dd7b4bb0e004), made from a clean copy of that commit with 2 threads (the follow-up runs).
The floorplan tests need no layout and ran on the same copy.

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
       the final netlist of release 1.6.
     - Final netlist of release 1.6 passes, 12 chains and 5,512 flops, with the open-access check of the SRAM
       models silent. The final netlist of release 1.1 passed with 12 chains and 5,492 flops.
   * - unknown outputs (``xcheck``)
     - From an unknown start, map_valid, map_first, map_last, hreadyout, hresp and scan_out stay known once
       their domain has left reset.
     - RTL with map_valid left without reset must fail on map_valid alone (``xcheck-tests``). 2 of 2 pass on
       the RTL of release 1.6.
     - RTL and final netlist of release 1.6 pass, as those of release 1.1 did, each with 4 maps and 85 bus
       transfers OKAY and 1 ERROR.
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
     - The gated RTL and a copy with all twenty gates held open give the same outputs and SRAM inputs in all
       twelve bench runs, and the open copy holds exactly the gates of ``CLOCK_GATE_CELLS`` (section Clock
       gating).
     - Three edited compute enables, one of them a control case that must pass, an open copy whose gates are
       not held, and three gate lists that the RTL does not match (``gating-compare-tests``). 9 of 9 pass.
     - 12 of 12 runs pass with no mismatch, 20 gates held open.
   * - gate activity (``gate-activity``)
     - Each gate is closed for at least its share of the whole frames of the workload (80% for the four older
       gates, a share of its own for each SRAM gate), and passes an edge only when its latched enable is high.
     - The search gate's enable tied to 1, the port 1 gate of ``u_usage_even`` held open, and seven bad tables
       of limits (``gate-activity-tests``). 11 of 11 pass.
     - Pass, 20 gates. Lanes and search closed 80.9%, register gate 84.1%, SRAM gates 86.7% to 98.7%.
   * - SRAM gate variants (``gate-variants``, not in ``make ci`` or ``make signoff``)
     - An SRAM gate without its closing term, and the SRAM gates without their reset term, fail the bench
       through the wrapper assertions and, with those taken out, through the open-access check of the SRAM
       models (section SRAM clock gates).
     - The RTL as it is must pass every run.
     - Fails. 4 of 5 cases end as expected, in 55 s. The reset term without assertions is not seen by the
       open-access check in any run (section SRAM clock gates).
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

The clock measurement, the clock pairs and the gating checks, with the reference case of the gating tests, read the
final database with the SPEFs that the sign-off command extracted at the kit's maximum and minimum RC corners
(``build/signoff/dba/parasitics/ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef``), so they time the parasitics that
sign-off timed. The stage digests of the layout leave out the settings that name the inputs and outputs of checks
and hand-off steps, so these calls and ``make handoff`` no longer rebuild the layout. In the release 1.1 run every
own check judged the final DEF that the sign-off command had checked (sha256 d961745d97a9). In release 1.0 the SPEF
names on the make command line entered the digests, and each such call rebuilt the layout from the floorplan on,
with the same final DEF each time.

The ``scan_out_gate_*`` cells are inserted when the chains are stitched after global placement. Their supply pins
were left unconnected until the final step, which the flow check of the placed database reported, while the sign-off
lvs check passed on the final GDS. Since commit 64440fe the stitching applies the grid's global connections to them.
The final DEF is unchanged by it (sha256 dd7b4bb0e004), and ``make ci`` passes at commit fd29545.

Each scan output reaches its port through an AND gate with test_mode (the specification, section Test), so in func
the scan outputs stay low whatever their last flop holds. The chain check shows the gate on every chain, and the
unknown-output check passes on the final netlist. Before the gate, chains that ended on flops loading table or read
data left scan_out 5 and 11 unknown after reset (run record Fixed outline).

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
       test_mode is high, so rst_us_n in test mode is not checked. The run catches mutants 18 and 19 of the
       release 1.1 draw (section Mutants).
   * - unknown values in the bench runs
     - The sign-off command runs the testbench in Verilator, which has two states. Unknown values are covered
       by the unknown-output check with its own stimulus, and a dependence on the start state by the gatesim
       runs from random starts and from all ones.
   * - an acknowledge of a request cancelled by hresetn that falls late
     - The simulations carry no wire delay, so the core's acknowledge of a cancelled request always falls before
       the AHB side's first sample for a new request, even with hresetn held for one hclk cycle, as the resets
       run holds it. The minimum of two hclk cycles (interface description, section Reset minimum lengths)
       covers the request and acknowledge paths that the constraints allow; no bench run or check shows it.
   * - frame_sync within 14 cycles of an rst_core_n release
     - The outcome is not defined, so it is not driven.
   * - one table slot in 16 during a sweep
     - Never binds with a single AHB master. Mutant 100 of the release 1.1 draw, which leaves the final sweep out of
       the slot count, is caught only because the same signal opens the compute gates (section Mutants).
   * - gating outside the bench's stimulus
     - The gating comparison is a simulation of the twelve bench runs (section Clock gating).
   * - rst_core_n with an SRAM port 1 access open
     - No bench run drives it, so in the bench only the wrapper assertion sees a missing reset term of the
       SRAM gates. The wrapper's own reset bench in ``gate-variants`` shows it to the open-access check
       (section SRAM clock gates).
   * - the SRAM gates on a layout
     - The clock measurement and the gating checks ran on the routed and finished layouts of the release 1.6 run
       (section Gating checks, run record Release 1.6 runs). The timing of the macros themselves rests on their
       typical views.

Release 1.4
-----------

Release 1.4 changes no function: its RTL, reference model and testbench are those of release 1.3. The finishing
stage adds spare cells, decaps and fill to the release 1.3 layout, and is verified on the finished layout by these
checks.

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

History of the function checks
------------------------------

Releases 1.3 and 1.5 were verified on patched copies of the sources, before release 1.6 took their changes into the
sources themselves. For release 1.3 (the idle threshold), four mutant draws confined to the five changed modules,
with seeds 105, 166, 170 and 253, found survivors that the last seven cases of section Cases of the idle threshold
now catch. The draw of seed 166 stayed at 24 of 30 over all modules, under the bar, with six survivors that no port
test reaches. The patched testbench failed on the frozen RTL in the bus, usage and resets runs and passed the other
nine. For release 1.5 (the abandonment term), four draws confined to the sequencer, with seeds 1 to 4, passed both
bars, and the survivors of earlier draws got the cases named at the end of section Cases of the abandonment term.
Its testbench failed on the release 1.4 RTL in exactly the map and stall runs. The run records Idle-threshold
change, Release 1.3 sign-off, Metal-only change and Release 1.5 runs describe those releases.

Open items
----------

These points are not settled by the specification or the interface description. Each row gives the reading that the
testbench uses until the point is settled.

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
