DBA engine specification
========================

The DBA engine is the traffic-monitoring dynamic bandwidth allocation engine of one GPON port of the OLT chip.
It watches the upstream bursts, keeps per-allocation usage, and once per 125 us frame recomputes the grants of
all 512 allocations and streams the resulting bandwidth map to the downstream framer. The block is hardened once
in sky130hd and placed four times on the chip. It is one layout level named ``dba``, synthesized and laid out
flat, with its units kept as modules in the RTL.

The port list, register map and the outcome of every conflict at a port or table are in the interface description.
This document gives the function, the frame schedule, the table formats, the clocking, the resets, the floorplan
and the test structure.

Units and sizes
---------------

Upstream time is counted in words of 8 bytes, the width of one upstream word. Every grant quantity (assured
rate, maximum, minimum grant, burst overhead, reserve, floor, demand, grant and level) is a whole number of words,
so every allocation interval starts and ends on an upstream word boundary. Byte counts of the burst monitor are
the only quantities kept in bytes.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - allocations
     - 512, index 0 to 511; bank ``b`` holds the allocations whose index has bit 0 equal to ``b``
   * - upstream frame
     - 19,440 bytes, 2,430 words at clk_us, 9,720 clk_core cycles
   * - grant and level range
     - 0 to 4,095 words (12 bits, 8-byte resolution over 0 to 32,760 bytes)
   * - byte counters in the usage table
     - 15 bits, saturating at 32,767
   * - candidates per search pass (``CANDIDATES``)
     - 32; the RTL accepts 8, 16 and 32

The number of candidates was chosen after trial synthesis and placement of the whole block, to come nearest
the planned 34,000 placed cells (without taps, fill and decaps). The run record of that choice gives the
counts: 21,677 placed cells with 8 candidates, 25,062 with 16 and 32,604 with 32. With 32 candidates the search
still takes three passes, so the latency is the same as with 16.

Frame of work
-------------

Normal operation per frame is a fixed sequence. The sequencer starts it when the frame-end record of the
upstream frame reaches the core (the *frame start* below).

1. The accumulator drains, and the usage tables flip: the table that collected the frame becomes the
   *measured* table and the other one, already clear, becomes *current* for the next frame's records.
2. Update sweep. Both lanes sweep their bank (256 steps, one allocation of each bank per step). Each reads
   usage, SLA, grant state and history, computes the allocation's floor, demand and history, and writes grant
   state and history back. Demand and floor also feed the first search pass.
3. The measured usage table is cleared through its port 0 while the later passes run.
4. Further search passes, each a sweep of demand and floor from grant state.
5. Final sweep. Grants are capped at the level, written back, and handed to the map builder in index order.
   The map builder sends one structure per clk_map cycle while map_ready is high.

With 16 or 32 candidates there are three passes, of which the first is folded into the update sweep. The frame
latency is measured from the clk_us edge that samples the first word of the next frame (us_valid and us_sof
high) to the clk_map edge at which the last structure of the map is accepted. It is at most 2,400 clk_core
cycles with map_ready held high and the register interface busy. The sequencer gives the register interface at
most one table slot in 16 during a sweep. A bus access to a table during a sweep still completes with at most 20
hclk wait states, also back to back with other transfers and with both lanes sweeping (the interface
description, section AHB-Lite slave, derives the figure).

Settings snapshot
~~~~~~~~~~~~~~~~~

At each frame start the sequencer copies the settings registers (ENABLE, FEC, IDLE, MIN_GRANT, OVERHEAD,
RESERVE, FACTOR and ALLOC_BASE) into a snapshot that the whole computation and its map use. A bus write to a setting
therefore takes effect from the next frame start. SLA words are read once per frame, in the update sweep, so a
bus write to an SLA word takes effect from the first update sweep that reads that word after the write, and a
frame never mixes two provisionings of one allocation.

When the snapshot has ENABLE low, the frame start only flips the usage tables and clears the measured one. No
sweep runs and no map is sent.

Allocation rules
----------------

The rules below give each allocation's values for one frame. ``u`` is the allocation's usage word in the
measured table, ``s`` its SLA word, ``g`` the value field of its grant state word as left by the previous frame
(its last final grant), and ``h`` its history. Divisions are of non-negative integers and round down.

Floor
  ``floor = max(assured, MIN_GRANT, 1)`` for an enabled allocation, 0 otherwise. Every enabled allocation is
  granted at least its floor, so it always has a window in which its usage can be seen.

Demand of an enabled allocation
  With ``r`` the received bytes and ``d`` the idle bytes of ``u``:

  * If ``u`` has its seen flag set and ``(8 << IDLE) * d < r + d``, the allocation is *busy*: it left less than
    the idle share that IDLE selects of its window idle, and its grant is multiplied:
    ``x = (g * factor[class] + 7) / 8``, where ``factor`` is in eighths. IDLE is the two-bit field of CTRL, taken
    from the snapshot, so both lanes use one value through a frame.
  * Otherwise the grant steps down. An allocation with no record in the frame (seen flag clear) counts as
    wholly idle, with ``r = 0``. The target is ``t = max(floor, (r + r / 4 + 7) / 8)``, which leaves about a
    fifth of the window idle at the measured load. Then ``x = g - (g - t) / 2`` when ``g > t``, else ``x = g``.
  * ``demand = max(floor, min(maximum, x))``.

  The idle share is taken against the allocation's own intervals in the measured frame, because the grant in
  force in that frame was computed two frames earlier. A source of steady load therefore does not oscillate. A
  grant above ``t`` steps down and settles at ``t`` or ``t + 1``. A grant that is not busy and lies below ``t``
  keeps its value (``x = g``). A source of ``r`` bytes a frame is not busy from the smallest grant of at least
  ``(1 << IDLE) * r / ((8 << IDLE) - 1)`` words, so a grant that a multiplication or a congested frame leaves
  between that value and ``t`` stays there. The range widens as IDLE rises. A source that was busy in the windows
  of two frames is multiplied twice, because the frame measured after the first multiplication still ran in the
  old windows. With 400 bytes a frame and a factor of 2 (``t`` = 63), a grant of 29 words in force for two frames
  gives 58, then 116, because the next measured frame still ran in 29-word windows, and then steps down through
  90, 77, 70, 67 and 65 to 64. At IDLE 3 a grant of 26 words gives 52, then 104, and steps down through 84, 74,
  69, 66 and 65 to 64. With a factor of 9/8 at IDLE 3, where the source is busy below 51 words, a grant of 40
  words in force for two frames gives 45, 51 and 58, and 58 is kept.

  No value of IDLE makes a grant of ``t`` or ``t + 1`` busy, because the step-down target leaves about a fifth
  of the window idle, more than the largest busy share of an eighth. A share above a fifth would have no steady
  grant: with a quarter, a source of 400 bytes a frame has target 63 words and 104 idle bytes, counts as busy
  (416 < 504), doubles to 126 and, since the next measured frame still ran in 63-word windows, to 252 words,
  steps down to 65 and is multiplied again, forever.

  .. list-table:: Busy test by IDLE
     :header-rows: 1

     * - IDLE
       - busy when
       - idle share
     * - 0 (reset)
       - ``8 * d < r + d``
       - under an eighth
     * - 1
       - ``16 * d < r + d``
       - under a sixteenth
     * - 2
       - ``32 * d < r + d``
       - under a thirty-second
     * - 3
       - ``64 * d < r + d``
       - under a sixty-fourth

Demand of a disabled allocation
  Demand, floor and the grant are 0, and the allocation gets no structure.

History
  The history keeps an exponential average of received bytes with four fraction bits:
  ``h' = h + ((16 * r) - h) / 8`` (signed, rounding toward minus infinity), for enabled allocations in every
  frame that is not held; disabled allocations keep theirs.

Bursts and capacity
  An enabled allocation *starts a new burst* when it is the first enabled allocation in index order or its ONU
  differs from that of the previous enabled allocation. ``bursts`` is the number of such allocations. The
  frame's grant capacity is ``C = 2430 - RESERVE - bursts * OVERHEAD`` words, and 0 if that is negative.

Level search
  For a level ``L`` the total is ``S(L) = sum over enabled allocations of floor + min(demand - floor, L)``. The
  search finds the largest ``L`` in 0 to 4,095 with ``S(L) <= C``. When the total demand fits, this is
  4,095 and every allocation gets its demand. When even the floors exceed ``C`` there is none: ``L`` is 0, the
  frame is *overfull*, and the map builder drops allocations as described below.

  The 12 bits of ``L`` are decided most significant first, ``k = log2(CANDIDATES)`` bits per pass (the last
  pass takes what is left). In a pass that decides ``b`` bits below position ``p``, the candidates are
  ``c_j = base + j * 2**p`` for ``j = 0 .. 2**b - 1``, and ``base`` becomes the largest ``c_j`` with
  ``S(c_j) <= C``. ``base`` starts at 0 and is the level after the last pass. With 32 candidates the passes
  decide bits 11 to 7, 6 to 2 and 1 to 0; with 16 they decide bits 11 to 8, 7 to 4 and 3 to 0; with 8 there
  are four passes of three bits.

Final grant
  ``grant = floor + min(demand - floor, L)`` for an enabled allocation and 0 for a disabled one. It is written
  to the value field of grant state.

Held frame
  A frame whose upstream records were lost (see Resets and Missing frame ends) is *held*: its measured table is
  discarded, the history is unchanged, and ``demand = max(floor, min(maximum, g))`` with floor and maximum from
  the current SLA. Search, final grant and map follow the normal rules.

Map
  The map builder keeps a pointer ``p`` in words, 0 at the start of each map. For each enabled allocation in
  index order, ``p`` first grows by OVERHEAD if the allocation starts a new burst. If ``p + grant`` then exceeds
  ``2430 - RESERVE``, this allocation and every later one of the frame are dropped, and the frame counts as
  overfull. Otherwise one structure is sent with ``start = 8 * p`` and ``stop = 8 * (p + grant) - 1`` in bytes,
  and ``p`` grows by ``grant``. The map never extends past byte ``19,439 - 8 * RESERVE``. The first structure of
  a map carries map_first and the last one map_last (one structure carries both if it is alone). A frame with no
  structure to send sends nothing.

Allocation structure
  Each structure is one 64-bit word on map_data:

  .. list-table::
     :header-rows: 1

     * - bits
       - field
       - value
     * - 63:52
       - Alloc-ID
       - ``{ALLOC_BASE[2:0], index[8:0]}``
     * - 51:40
       - flags
       - bit 49 is FEC from the snapshot; the other flag bits are 0
     * - 39:24
       - start
       - first byte of the interval
     * - 23:8
       - stop
       - last byte of the interval
     * - 7:0
       - CRC-8
       - over bits 63:8, most significant bit first, polynomial x^8 + x^2 + x + 1, initial value 0

Busy test in the lanes
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Registers of the idle threshold
   :header-rows: 1

   * - register
     - clock
     - function
   * - ``u_registers.set_idle[1:0]``
     - clk_core behind the register gate, as the other settings
     - IDLE, CTRL bits 3:2, cleared by rst_core_n
   * - ``u_core.u_sequencer.idle_select[1:0]``
     - clk_core, the sequencer's ungated clock, as the rest of the snapshot
     - snapshot of IDLE at frame start, cleared by rst_core_n
   * - ``u_core.g_lane[0:1].u_lane.s1_busy``
     - clk_core behind the lane's gate
     - the busy test, with the idle bytes shifted left by ``idle_select``
   * - ``u_registers.bus_rdata[3:2]``
     - clk_core behind the register gate
     - IDLE when CTRL is read

The busy test sits in the lane's first stage, behind the registered usage read and the window adder (``r + d``).
IDLE is constant through a frame, so the shift is selected by the snapshot register and never lies on the path
through the adder. The shift acts on the idle bytes alone, in parallel with the adder, so the path through the
adder gains no level of logic and only the comparator is wider (21 bits against the 18 of a fixed eighth). The
slowest path to ``s1_busy`` starts at the usage table select ``current_table``, which steers both the received
and the idle bytes into the adder. On the release 1.2 layout, with the parasitics of its sign-off run at ss in
func (run record Release 1.2 sign-off), that path had +1.569 ns of setup slack in lane 1 and +3.330 ns in lane 0.

Table formats
-------------

All eight tables are the kit's 1rw1r OpenRAM macros, port 0 read-write and port 1 read-only, each behind a
wrapper. The SLA, grant state and history tables are banked by allocation index bit 0 (word address
``index[8:1]``). The two usage tables are not banked: each holds all 512 allocations of every other frame.

.. list-table:: SLA word (bus-written provisioning)
   :header-rows: 1

   * - bits
     - field
   * - 31
     - enable
   * - 30:29
     - class (selects one of the four factors)
   * - 28:22
     - ONU
   * - 21:12
     - assured, words
   * - 11:0
     - maximum, words

.. list-table:: Grant state word
   :header-rows: 1

   * - bits
     - field
   * - 31:26
     - 0
   * - 25
     - starts a new burst
   * - 24
     - enabled
   * - 23:12
     - floor, words
   * - 11:0
     - value: demand from the update sweep to the final sweep, the final grant afterwards

.. list-table:: History word
   :header-rows: 1

   * - bits
     - field
   * - 31:19
     - 0
   * - 18:0
     - average received bytes per frame, with four fraction bits

A bus write of a grant state or history word stores all 32 bits. The bits that the two formats above give as 0
read back as written until the engine's next write-back of the word, and the engine does not use them.

.. list-table:: Usage word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - seen: at least one record of the allocation was added in the frame
   * - 30
     - 0
   * - 29:15
     - idle bytes, saturating at 32,767
   * - 14:0
     - received bytes, saturating at 32,767

The measured table is cleared in the
frame in which it was read, and waits about 9,000 cycles before it becomes current again, so every entry starts
each frame at zero. After rst_core_n the sequencer writes zero to every word of all eight tables (512 cycles)
before it accepts a table access, a record or a frame start.

Grant state and history are written by the bus only while the engine is stopped (the snapshot has ENABLE low
and no computation is running), because a bus write between a lane's read and its write-back would be lost. No
port writes a word in the same cycle as the other port reads it: a bus access waits one cycle when its word is
the one that a lane reads or writes in that cycle.

Burst monitor
-------------

The upstream port carries one 64-bit word per clk_us cycle in which us_valid is high. The monitor sees only the
two-bit class code of each byte (``us_class[2*i+1:2*i]`` for byte ``i``): 01 is GEM data, 10 is GEM idle, 00 and
11 are other bytes. An allocation interval runs from a word with us_start to a word with us_end, both inclusive
(one word may carry both). us_alloc is read on the us_start word. Only bytes inside intervals are counted:
GEM data bytes as received and GEM idle bytes as idle, 15 bits each, saturating.

At us_end the monitor emits one interval record ``{alloc, received, idle}``. A us_start inside an open interval
discards the open interval and counts a protocol error. us_sof marks the first word of a frame. It ends the
previous frame: an open interval is discarded and counted as a protocol error, and a frame-end record is
emitted. The first frame end after the upstream side leaves reset carries the *held* mark, since the frame was
seen only in part (after rst_core_n, unless the core drops it in its table clearing: section Frame end during a
computation). A us_sof word may also start an interval.

A word with us_valid low is not taken, even when it carries us_sof. It neither ends the frame nor touches an open
interval, which goes on to its us_end word. An interval has no length limit, and each of its two counts stops at
32,767 bytes. An interval of more than 4,096 words therefore reaches that limit in the monitor. Such an interval
needs a frame of more than 4,096 words, or a us_sof word with us_valid low inside it. Its record is added to the
usage table that is current when the record arrives, where the counts stop at 32,767 as well.

The monitor sends one record per clk_us cycle and can hold one more back. A us_sof word that also carries a whole
interval (us_start and us_end) gives two records, the frame end first, and the monitor falls one record behind.
It catches up in the first clk_us cycle that adds no record. If a us_sof word with a whole interval comes while
the monitor is behind, that interval is discarded and counted as a protocol error. The monitor stays behind only
while every word gives a record, and a frame of 2,430 words has at most 512 intervals, so frames of the normal
length never lose an interval. Protocol errors are sent in clk_us cycles that carry no record. Up to 15 can wait,
and an error that finds 15 waiting is not counted. An error in a clk_us cycle that carries no record is counted
even when 15 wait, because one of them is sent in that cycle.

Records cross into clk_core one per clk_us cycle at most, in order. A record reaches the core six clk_core cycles
after the clk_us edge that samples its last word, or ten when it was held back. The accumulator adds each
interval record to the allocation's word in the usage table that is current in that cycle (received and idle
saturate, seen is set) with a read-modify-write that forwards between back-to-back records of one allocation,
so two records of one allocation in consecutive clk_us cycles are both added.

Frame sequencing and its exceptions
-----------------------------------

Missing frame ends
  After the first frame start since rst_core_n, the sequencer counts clk_core cycles from each frame start,
  held ones included. If no frame start has followed after 10,240 cycles (about 5% over a frame), it makes a
  held frame start on its own, which flips the usage tables like any other, and counts a missed frame end. A
  frame end ignored as an overrun does not restart the count. A long rst_us_n therefore still gives one map
  with held grants in every frame.

  A usage table is therefore current for at most 10,240 cycles (2,560 upstream words). A record carries the
  bytes of its whole interval, though, so an interval of more than 4,096 words still reaches the limit of
  32,767 bytes (section Burst monitor). Frames of 2,430 words have no such interval.

Frame end during a computation
  A frame-end record that arrives while a computation is still running, or while a frame with ENABLE low is still
  clearing its measured table, is counted as an overrun and otherwise ignored: the tables do not flip, and the
  records of the next frame add to the same table. With ENABLE low and the accumulator idle, a frame end that
  reaches the core up to 515 clk_core cycles after the frame start is an overrun, and one at 516 starts a frame
  (one drain cycle, longer while the accumulator still adds a record, then 512 clearing cycles). Records and frame
  ends that arrive while the tables are cleared after rst_core_n are dropped without a count. A frame end dropped
  in the clearing takes its held mark with it, so the next frame is computed from the records that arrived after
  the clearing. A computation lasts until the final sweep has written back the last allocation (Status of a frame
  below). Frames much shorter than 2,430 words, down to a single word, therefore end in overruns.

Abandoned maps
  Grants of a map remain to be handed over from the start of the final sweep until the sweep has passed the
  drop point or its last allocation, and after that while the pending register or the hand-over register of
  the grant crossing holds a grant. A last grant that the crossing takes in the current cycle counts as handed
  over. If the map side is in reset (rst_map_n) while grants remain, or the frame reaches 8,192 cycles after its
  frame start while grants remain, the map is abandoned: the core hands over nothing more of that frame, empties
  its side of the grant crossing, and finishes the capped write-back of every remaining allocation at full
  speed. The abandonment is counted, and DROPPED counts no further allocation of that frame.

  In the sequencer the condition is one term, evaluated in the final sweep (state FINAL)::

    grants_remain = (!all_processed && !dropping) || pending_valid || (gx_valid && !handed_over)

  ``all_processed`` is set once the sweep has taken its last allocation and ``dropping`` once it has taken the
  drop point. ``pending_valid`` and ``gx_valid`` mark the pending register and the hand-over register of the
  grant crossing, and ``handed_over`` (``gx_valid && gx_ready && gx_last``) is the crossing's take of the last
  grant. The map is abandoned when ``grants_remain`` is high and either ``map_in_reset`` is high or the frame
  timer has reached 8,192. As long as the map is not abandoned, the sweep's takes, its result queue and DROPPED
  go on.

  The sequencer cannot know before the drop point that no structure will follow, so a map that turns out empty
  is abandoned all the same when the map side is reset or the limit is reached before its sweep has passed the
  drop point. This holds for an overfull frame whose first enabled allocation already passes the capacity, and
  for a frame with ENABLE high and every allocation disabled.

  Once no grant remains, neither a map-side reset nor the limit has any effect on the frame. The final sweep of
  an overfull frame goes on over the allocations after the drop point, and DROPPED counts each of them as the
  sweep passes it. When the last grant is taken in the cycle in which the frame reaches 8,192 cycles, the map is
  complete and LATENCY_LAST takes that cycle. A structure already offered on the map port stays offered until
  it is accepted. The next map starts with map_first, and a framer that sees map_first before map_last drops
  the unfinished map.

Status of a frame
  STATUS bit 0 is high from the start of a frame whose snapshot has ENABLE high until its work ends, and the
  engine is *stopped* (bit 5) when the snapshot has ENABLE low and no computation runs. The work ends when the
  final sweep has written back the last allocation. In an overfull frame the sweep goes on after the last
  structure over the allocations that follow the drop point, at most one allocation per clk_core cycle, so bit
  0 stays high after the map has ended (for about 600 cycles when the drop point is early). With map_ready held
  high, the work of every frame, overfull or not, ends within 2,400 clk_core cycles of the clk_us edge that
  samples its us_sof word. An abandoned map ends it within 600 cycles of the abandon point. A frame end that
  comes earlier is an overrun, so frames of 2,430 words never overrun. LEVEL, BURSTS and STATUS
  bits 1 and 2 change when the search of a computed frame ends, and a frame with ENABLE low leaves them as they
  were. A frame is overfull when its floors exceed its capacity, which are exactly the frames in which the map
  drops an allocation, and it is counted even if its map is later abandoned. LATENCY_LAST counts from the cycle
  in which the core takes the frame end (or makes the missing-frame start) to the hand-over of the last grant
  into the grant crossing. A frame with no structure, or an abandoned map, leaves it unchanged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - drives
   * - clk_core
     - port clk_core (chip PON clock synthesizer)
     - 12.86 ns
     - sequencer, lanes, level search, accumulator, tables, registers
   * - clk_map
     - divide by 2 of clk_core
     - 25.72 ns
     - map builder, receiving side of the grant crossing
   * - clk_us
     - divide by 4 of clk_core
     - 51.44 ns
     - burst monitor, sending side of the record crossing
   * - hclk
     - port hclk
     - 20.0 ns
     - AHB side of the register interface, asynchronous to the others
   * - test_clk
     - port test_clk
     - 50.0 ns
     - every register in scan shift and capture

The divider is two flops clocked from the root of the clk_core tree. Read together as ``{us, map}`` they count
down 3, 2, 1, 0, so clk_map rises on the edges into 3 and 1 and clk_us on the edge into 3, and both rise together
with clk_core. Each divided clock is buffered after its flop, and the generated clock is defined on that buffer.

After rst_core_n the divider stays stopped with both clocks low until the first frame_sync that comes at
least 14 clk_core cycles after rst_core_n rises; one in the first 14 cycles may or may not start it. The
clk_us and clk_map domains leave reset at the second edge of their own clock after the divider starts, so the
framer must not start an interval or a frame in the first eight clk_us cycles. frame_sync is a
one-cycle pulse at 8 kHz, sampled by clk_core: the count is 0 in the cycle in which the sampled pulse is seen,
so clk_us rises on the next clk_core edge. A later frame_sync that finds the count at another value ``c`` is
counted as a realignment and holds the count at 0 for ``4 - c`` extra cycles, which lengthens a low phase and
never shortens one. Every crossing enable decodes a count other than 0, qualified by "not holding", so no enable
repeats.

All transfers among clk_core, clk_map and clk_us are flop to flop and are timed at their nearest edges, with no
false or multicycle path. Both sides of a crossing act on an enable decoded from the divider count: the core
captures from clk_us and from clk_map in the cycle after the divided clock rises, and the grant crossing launches
toward clk_map at the end of that same cycle, at a clk_core edge on which clk_map does not rise. No transfer
among the three clocks therefore changes at an edge that its receiver samples. hclk is the only asynchronous clock. The register interface crosses it by a four-phase
request and acknowledge handshake (interface description, section AHB-Lite slave).

Modes
  In ``func`` test_mode and scan_en are 0. In ``shift`` both are 1, and test_clk drives all four trees through
  the test muxes, with the dividers bypassed. The test path into each divided and hclk mux carries a delay
  matched to the divider's clock-to-output and buffer, so the trees stay balanced in both modes. In shift mode
  every asynchronous reset is held inactive by test_mode.

  test_mode high with scan_en low is the capture cycle of a scan test (``capture``). The clocks are those of
  shift, and every register loads its functional next state at a rising test_clk edge, so every output changes
  only at such an edge and a structure offered on the map port stays offered while map_ready is low. test_mode
  holds rst_core_n and hresetn inactive whatever scan_en is, while rst_us_n and rst_map_n still act through
  their synchronizers, at the third rising test_clk edge. What the engine computes with test_mode high is not
  defined, since every domain runs on the one clock. scan_en is 0 whenever test_mode is 0.

  test_mode changes only while test_clk is low. To return to func, rst_core_n, rst_us_n, rst_map_n and hresetn
  are asserted before test_mode falls and released after it as at power-up, and nothing of the state left by
  test mode is kept.

  Each of the three is a timing mode of its own (section Test, Timing of the test modes).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - scope
     - assertion and release
     - minimum length
   * - rst_core_n
     - clk_core domain, divider, clk_map and clk_us domains
     - asynchronous assertion; released through two flops on clk_core; the divided clocks stop low while it is
       low and start at the first frame_sync after release
     - 2 clk_core cycles
   * - rst_us_n
     - burst monitor, sending side of the record crossing
     - synchronized on clk_us in both directions through two flops, then a synchronous reset
     - 3 clk_us cycles
   * - rst_map_n
     - map builder, receiving side of the grant crossing
     - synchronized on clk_map in both directions through two flops, then a synchronous reset
     - 3 clk_map cycles
   * - hresetn
     - AHB side of the register interface
     - asynchronous assertion; its release is timed against hclk like any AHB input (AHB-Lite deasserts it
       synchronously), so no synchronizer is needed
     - 2 hclk cycles

rst_us_n and rst_map_n are synchronized at assertion too, so that the launching registers of each crossing and
the logic that feeds them change only on their own clock edge, and never inside the other side's capture window.
In the clock cycle in which the synchronized reset takes effect, the launching registers clear and the side's
in-reset flag rises together. Each receiver ignores a crossing while the sender's in-reset flag is high, and
returns its own position and sequence state to their reset values. rst_core_n also resets the clk_us and clk_map
domains, asynchronously, since the divided clocks stop.

What each reset alone does:

* rst_core_n: the engine stops, the tables are cleared after release, settings (IDLE included), their snapshot
  and counters return to their reset values, and the AHB side answers every access with ERROR at once until the clearing ends. STATUS bits 3
  and 4 read 1, since the clk_map and clk_us sides stay in reset while the divided clocks are stopped. With
  rst_map_n and rst_us_n high, both bits fall within eight clk_us cycles of the first rising clk_us edge after
  the divider starts. For rst_map_n (rst_us_n) alone, bit 3 (4) follows at the first clk_core edge after the
  clk_map (clk_us) edge at which the synchronized reset acts, and after the edge at which it ends.
* rst_us_n: from the third clk_us edge after rst_us_n falls, where the synchronized reset acts, the monitor
  drops the interval in progress and every record of the interrupted frame. The next frame end carries the held
  mark, so that frame's grants are held. Words are taken again from the third clk_us edge after release.
* rst_map_n: map_valid is low from the third clk_map edge after rst_map_n falls, where the synchronized reset
  acts, until the third clk_map edge after release. If grants of the map in progress remain, the map is
  abandoned as described under Abandoned maps, and the next map starts with map_first. Structures are offered
  again from the third clk_map edge after release.
* hresetn: a bus request in flight is cancelled on the AHB side and never replayed. A write that the core had
  already taken before the reset is kept; one it had not taken is lost. The slave serves an access in the first
  hclk cycle after release.

Floorplan
---------

The outline is a rectangle of 2,470.2 x 1,803.36 um (4.455 mm2, aspect 1.37), and the core lies 2.3 um inside it
at the west and east edges and 2.72 um at the north and south edges (2,465.6 x 1,797.92 um, 5,360 sites by 661
rows). It was fixed at RTL freeze for 48% utilization from the areas measured on the routed layout of the first
full sign-off run (commit 9c00ae2), with utilization taken as cells, taps and macros over the core, without fill
and decaps.

.. list-table:: Areas behind the outline
   :header-rows: 1

   * - item
     - measured (first full sign-off run)
     - in the fixed outline
   * - macros (six at 479.78 x 397.5 um, two at 683.1 x 416.54 um)
     - 1,713,352 um2
     - 1,713,352 um2
   * - placed standard cells, without taps, fill and decaps
     - 369,531 um2 (34,337 cells)
     - 369,531 um2
   * - taps, 1.63% of the core outside the macros
     - 40,498 um2
     - about 44,300 um2
   * - core
     - 4,197,650 um2
     - 4,432,952 um2
   * - utilization
     - 50.6%
     - 48.0%

The width of the die is the sum of the macro rows, the two 50 um edge channels, two 60 um gaps and the widened
gap of each row. The first outline kept the width of the measured layout (2,442.6 um, with 100 um gaps) and put
the extra height into the logic band, and global routing then overflowed in the AHB gap of the south row, whose
vertical tracks carry the whole AHB bus. The fixed outline is 27.6 um wider and 19 um lower at the same area, and
the extra width widens the AHB gap and the clock gap of the north row to 127 um (run record Fixed outline).

Two rows of four macros lie along the north and south edges, with a placeable channel of about 50 um between
each macro and the edge and at least 60 um between macros. A logic band of 874 um runs between the rows.
Bank 1 macros and the odd usage table are in the north row, facing lane 1; bank 0 macros and the even usage
table are in the south row, facing lane 0. The usage tables sit at the west end beside the accumulator and the
burst monitor, and the map builder sits at the east end. Every macro has pins on all four faces, so halos on pin
faces stay under 10 um and the channels and gaps stay placeable: each read-data capture flop lies within 100 um
of its dout pin, and each address and mask driver within 70 um of its pin. Soft blockages keep other logic out of
the gap mouths.

Pins: the upstream port on the west edge, the map port on the east edge, AHB and frame_sync on the south edge
(through a widened gap in the south row), and clocks, resets and test ports on the north edge (through a gap in
the north row to the clock root in the middle of the logic band, where the test muxes and divider sit).

Power: met1 followpins, met4 vertical straps and met5 horizontal straps, with a macro grid of met5 straps across
each SRAM's met4 supply pins. Signals use met1 to met4. The met5 straps end at the west and east edges, where the
chip's met5 rings join them, and the block's supply pins are those strap ends. Static IR drop is held to 3% per
rail with that feed and 4 mW in each SRAM.

Clock tree targets at the slow corner: insertion from the pin at most 3.5 ns for clk_core and 4.0 ns for the
divided clocks; skew at most 0.6 ns within a domain and 0.7 ns between clk_core and a divided clock at crossing
flops. In shift and capture every register is on test_clk, so 0.6 ns holds across all four trees.

Test
----

Every register except the divider flops is replaced by a scan flop after the floorplan. The chains are stitched
by placement after global placement, one functional clock domain per chain, at most 600 flops each, and never
ending on a synchronizer's first stage. Each chain reaches its scan_out port through an AND gate with test_mode,
so the scan outputs stay low in functional mode as in the RTL and show nothing of the last flop, which may hold
unknown data after reset. The RTL declares twelve chains (scan_in and scan_out, 12 bits each, the
outputs tied low until stitching). Chains 0 to 8 hold the clk_core registers, chain 9 the clk_map registers,
chain 10 the clk_us registers and chain 11 the hclk registers. The registers behind the four clock gates shift
through their gates, whose test enable is scan_en (section Power and clock gating), and the SRAM gates pass every
shift edge to the macros in the same way (section SRAM clock gates).

Timing of the test modes
~~~~~~~~~~~~~~~~~~~~~~~~

A scan test runs on test_clk alone, at the 50.0 ns period of the limits, with test_mode held high for the whole
test. Every shift edge and every capture edge is a rising test_clk edge, and each reaches every register through
its own tree: clk_core's through the core test mux, the other three through a matched delay line and their test
mux. Both test modes are timed with the same clock, uncertainty (1.5 ns setup, 0.05 ns hold) and port budgets
(20.0 ns in and out against the mean test_clk arrival, 0 ns early).

.. list-table:: Timing modes
   :header-rows: 1

   * - mode
     - case analysis
     - timed
   * - func
     - test_mode 0, scan_en 0
     - the functional paths on clk_core, clk_map, clk_us and hclk, with the exceptions of section Clocks
   * - shift
     - test_mode 1, scan_en 1
     - the chains from scan_in through every scan flop to scan_out, the gates held open
   * - capture
     - test_mode 1
     - every functional path on test_clk, scan_en into every scan flop and clock gate, and the chains

test_mode is static through a test, so it stays a case in both test modes. scan_en is not. It falls after the
last shift edge and rises after the capture edge, so its change must reach every scan flop's SCE pin and every
gate's test enable (SCE) between two edges. Capture therefore times scan_en as an input at the port budget,
with no case analysis on it, and with it the chains' own paths, which are those of shift. The test program can
change scan_en at any point from the edge that ends a shift or a capture until 20.0 ns after that edge's mean
arrival at the block's registers, and needs no dead cycle. A trial of the sign-off timing with this mode on the routed layout of release 1.1 gave +20.53 ns of
setup at ss on the worst scan_en path (to an SCE pin), and the gates' clock pins, 1.5 to 2.0 ns ahead of the
registers, are not counted among the port registers whose arrival must lie near the mean. The alternative,
scan_en held by case in both test modes and bounded by dead cycles with a check of the project's own, was not
needed.

Capture times paths that neither func nor shift times:

* The transfers among clk_core, clk_map and clk_us, which func times at their nearest edges, become single-cycle
  paths of one clock between trees whose insertions differ by the match of the delay lines.
* The hclk handshake, both ways (bus_req, bus_addr, bus_wdata and bus_write toward the core, bus_ack,
  core_ready, bus_rdata and bus_error back), and the two-flop synchronizers on it. The bound and the hold false
  path of func rest on hclk being asynchronous, which does not hold with one clock, so capture has neither.
* rst_us_n and rst_map_n into their synchronizers, as inputs at the budget with no exception. rst_core_n and
  hresetn are held inactive by test_mode and time nothing.
* The SRAM pins, on test_clk at both edges of the macros' clock as in func.
* The divider flops. They are not scan flops, and their reset is held inactive while test_mode is high. Their
  inputs come from the divider's scan flops, and their outputs reach only the deselected inputs of the clk_map
  and clk_us test muxes, so they are endpoints alone.
* The enable (GATE) and test enable (SCE) of every clock gate, as clock-gating checks at the gate's clock pin.
* Every input and output against test_clk.

Capture has no timing exception. A hold miss between two trees is fixed by delay on its data path, never by
moving a tree or a delay line, because the tree builder balances the functional trees first and pads the test
branches afterwards, so a moved delay line is undone by the next build, and because the hclk handshake runs
both ways, so a tree move that helps one direction hurts the other.

The flow loads all three modes at every stage after placement. test_mode is held in every mode, and scan_en in
func and shift only. Design repair of the test controls' fanout runs with both free before the timing repair
of each stage, so that hold repair in capture sees the final buffers on scan_en, and the sizing of that fanout
passes through any delay cell that hold repair has put on it.

Power and clock gating
----------------------

Release 1.1 stops the clocks of four register groups whenever they have no work, using the kit's integrated
clock gate ``sdlclkp`` behind the wrapper ``dba_clock_gate``. The gate latches its enable while the clock is low
and passes the next rising edge only if the enable (or the test enable, scan_en) was high. Gating changes no
cycle at any port or table pin. Every gated register loads on every edge while its gate is open, so a gated
register differs from its ungated twin only in holding a value that nothing reads.

.. list-table:: Gated groups
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_core.u_search_gate``
     - the level search, 2,100
     - ``compute_clock_en``
   * - ``u_core.g_lane[0].u_gate``, ``u_core.g_lane[1].u_gate``
     - each grant lane, 405 and 406
     - ``compute_clock_en``
   * - ``u_registers.u_register_gate``
     - the register interface's held request and response (78), settings (67), nine event counters (288)
       and latency maximum (16), 449 in all
     - ``register_clock_en``

Every gate is open while rst_core_n holds the clk_core domain in reset. The reset registers behind a gate clear
at once without a clock, but they then also take their reset values at a clock edge, as every other register
of the block does, which simulation at time zero relies on.

Compute enable
~~~~~~~~~~~~~~

The sequencer decodes ``compute_clock_en``, which is high in the states DRAIN, SWEEP, WAIT and FINAL, in the
cycle in which ``frame_start`` is decoded (the idle sequencer's frame-end record or timeout of that cycle), and
in reset. The enable therefore opens in the frame-start cycle, so the edge at its end, at which the sequencer
leaves IDLE and the search clears its pass, level and overfull registers, reaches the search. A decode of the
sequencer state alone would open one edge late: with 32 candidates, a computed frame followed by a congested
one would then run a fourth pass on the old level.

The enable falls in the first cycle of FINISH, and the last edge passed is the one into FINISH. FINAL ends only
when no step is in flight, the last grant has been handed over or abandoned and nothing is pending, so by then
every valid bit and write strobe of the lanes is low, and every pulse of the search (pass_done, search_done,
the drain line) has been low since the last pass. Every gated register then holds the value that its ungated
twin would reload. FINISH waits for the clearing of the measured usage table, whose counter and address are in
the sequencer and run on the free clock.

The enable is combinational from the sequencer state, the record crossing's output registers, the frame timer
and the synchronized reset. It is timed as a clock-gating check at each gate.

Special cases, each of which must leave no gated register without an edge that it needs:

* rst_core_n clears the sequencer to CLEAR and every reset register of the groups, and the gates stay open
  while it is asserted. The enable is low through the 512 clearing cycles after release and opens with the
  first frame start. The registers without reset (candidates, caps, sums, fit flags, the lane stages) are
  loaded before they are read, as in release 1.0.
* rst_us_n and rst_map_n change no core state directly. A map side in reset abandons the final sweep, which
  ends FINAL once nothing is in flight, with the gates open all the way.
* A missing frame end starts the frame from the timer, which is part of ``frame_start``.
* A frame end that arrives while the sequencer is not in IDLE is an overrun and starts nothing, so the gates
  stay as the running frame needs them.
* With the snapshot's ENABLE low the sequencer passes DRAIN to FINISH, and the gates are open only in the
  frame-start cycle and DRAIN.
* A bus access to a table during a sweep takes a bubble in the lanes' issue. The bubble and the slot that it
  frees are kept by the core's table access logic (``u_core``, free clock), and no gated register carries it.

Register enable
~~~~~~~~~~~~~~~

``register_clock_en`` is the OR of the take and respond strobes of the core-side access sequence, the register
write strobe, the nine counter events, the latency event and reset. These are exactly the conditions under
which a held request, a response, a setting, a counter or the latency maximum can change, so the gated
registers are the same registers as before with their enables moved into the clock.

Groups left ungated
~~~~~~~~~~~~~~~~~~~

.. list-table:: Registers left on the free clock, release 1.0 sign-off run
   :header-rows: 1

   * - unit
     - registers
     - power (mW)
     - reason
   * - sequencer
     - 465
     - 1.742
     - the frame timer counts in every cycle, and the snapshot, status, clearing and map hand-over are spread
       over the frame
   * - register interface, access state and request synchronizer
     - 8
     - 0.03
     - too few to pay for a gate
   * - SRAM wrappers
     - 882
     - 2.770
     - each wrapper's pin drivers and read capture serve the bus, the accumulator, the clearing and the lanes.
       Release 1.6 gates the macros' clock pins instead (section SRAM clock gates).
   * - accumulator
     - 171
     - 0.544
     - it takes a record in any clk_us cycle, and its enable would have to come from the crossing a cycle
       earlier than the record itself
   * - map builder
     - 107
     - 0.167
     - a clk_map group whose saving is under 0.15 mW, while a gate in the clk_map tree would move the crossing
       skew
   * - crossings, monitor, AHB side, reset synchronizers, the core's table access
     - 499
     - 1.189
     - they take transfers or accesses in any cycle of their own clock, in small groups spread over the die

Clocks and gates
~~~~~~~~~~~~~~~~

The kit's gate takes 0.35 to 0.42 ns from CLK to GCLK at ss at the loads of a subtree root, and clk_core
insertion at ss in release 1.0 was 2.955 to 3.296 ns against the 3.5 ns target. A gate added below the tree
would push every register behind it past that target, and the tree builder balances the rest against the
latest branch. The four gates are therefore placed in the clock root fence beside the core test mux, on the
mux output net with the two divider flops, ahead of the trunk buffer. Each gate drives a subtree of its own
that the tree builder builds and balances against the trunk's subtree, so the gate's delay is spent where the
ungated registers spend the trunk buffer's and the first levels below it.

.. list-table:: Insertion budget at ss, clk_core, from the pin
   :header-rows: 1

   * - stage
     - ungated registers
     - gated registers
   * - pin to core mux output (release run, arrival at the divider flops)
     - 0.74 ns
     - 0.74 ns
   * - trunk buffer, or the balancing delay in front of a gate and the gate
     - about 0.3 ns (clkbuf_16)
     - 0.35 to 0.42 ns for the gate, and whatever delay the builder puts in front of it
   * - subtree to the register pins
     - the rest
     - the rest
   * - limit at the tree stage, placement wires
     - 3.25 ns
     - 3.25 ns
   * - limit on the routed and extracted layout
     - 3.5 ns
     - 3.5 ns

Every gated subtree is no deeper than the trunk's subtree, which reaches both ends of the die, so no gated
register sets the insertion. The search lies in the middle of the band around the root and needs fewer levels,
and the builder delays the search gate's branch ahead of the gate to keep the search within the 0.6 ns skew
of the domain. That delay runs in every cycle. The tree stage holds every register to 3.25 ns. In release 1.0
the tree read 3.042 ns at that stage, 3.213 ns routed on the same placement and 3.296 ns in the release run, so
a tree that reaches 3.25 ns at that stage can still miss on the routed layout, and only the routed, extracted
figure counts. The measured structure and figures are in the run record Clock gates in the tree.

The enable of each gate is launched by clk_core registers at about 3 ns and must settle before the next rising
edge at the gate's clock pin, which is at 0.74 ns or later, so it has about 12.86 + 0.74 - 3 - 0.39 ns (the
setup uncertainty) less its logic and wire. Hold at the gate is met by the same latency difference.

Test
~~~~

Each gate's test enable is scan_en, so in mode shift every gated register is clocked by test_clk through its
gate and shifts like the rest. The gate's latch is not a scan element. In capture (test_mode high, scan_en low)
a gate follows its functional enable, so a gated register captures only when the loaded state has the
sequencer in DRAIN, a sweep or FINAL, a frame start decoded, or an access step, a register write or an event. After rst_core_n
every enable is known (high during reset, then decoded from reset registers), so the gates' outputs are known
from the first low phase of clk_core and the four-state check holds.

Power
~~~~~

The figures come from the release run of release 1.0 (``runs/signoff_release.rst``). That run simulates the
workload in mode func and prices its activity on the final layout at tt 1.80 V 25 C with extracted
parasitics. ``scripts/power_breakdown.py`` reads the per-instance power table of the run together with the
final netlist and the tt Liberty files, and sorts every instance into one group. The clock network contains
every cell that drives a net between a clock port and the clock pins of the registers and SRAMs, apart from
the clock gates, which form a group of their own. The registers are the other flip-flops, and the logic is
every other standard cell. The figure of each group is its internal and switching power, and leakage is summed
apart. Glitch power is left out, because the activity comes from a simulation without delays. The script fails
on a missing file or a statement that it cannot read.

.. list-table:: Power of the workload, release 1.0 sign-off run
   :header-rows: 1

   * - group
     - instances
     - power (mW)
     - share
   * - clock network
     - 384
     - 11.225
     - 12.7%
   * - gates
     - 0
     - 0
     - 0%
   * - registers
     - 5,492
     - 17.548
     - 19.9%
   * - logic
     - 28,255
     - 0.975
     - 1.1%
   * - SRAMs
     - 8
     - 58.493
     - 66.2%
   * - leakage, all instances
     - 34,139
     - 0.093
     - 0.1%
   * - total
     - 34,139
     - 88.334
     - 100%

The SRAM figure is the 26.493 mW of the macros' Liberty views plus the 4 mW a macro that the limits state for
them (32 mW), so it is an estimate. The sign-off command adds the stated power to the Liberty figure in the
same way, and every power figure and share of this section is on that basis, as is the goal below.

The engine is busy (STATUS bit 0 high) for 19.0% of each frame in the workload, from the line ``workload:
engine busy`` of the workload run, which samples STATUS 772 times. Counted in every cycle of the workload's
five whole frames (48,600 cycles), the compute gates are closed for 80.9% of the cycles and the register gate
for 84.1%. The register gate opens at each record and frame event and at each step of the workload's bus
accesses, which go on through the frame. The gate activity check of the verification document requires every
gate to be closed for at least 80% of the workload's whole frames.

The saving is estimated from the same table by counting only what stops: the gated registers, and the cells of
the release tree whose whole fan-out is gated registers, each over the share of the workload in which its gate
is closed. The trunk, the root levels and every tree cell that also clocks an ungated register keep running.
Each gate runs in every cycle and draws about 4.8 uW at tt (internal power of ``sdlclkp_4`` with a 60 fF load,
from the tt Liberty). ``scripts/power_breakdown.py`` makes the estimate with the options ``--gated`` (register
patterns), ``--closed``, ``--gate-count`` and ``--gate-uw``.

.. list-table:: Saving estimated from the release 1.0 power table
   :header-rows: 1

   * - gated group
     - closed share
     - registers (mW)
     - tree cells with wholly gated fan-out (mW)
     - gates (mW)
     - saving (mW)
   * - search and lanes
     - 80.9%
     - 9.437 (2,911)
     - 3.049 (85 cells)
     - 0.014
     - 10.09
   * - register interface
     - 84.1%
     - 1.667 (449)
     - 0.217 (6 cells)
     - 0.005
     - 1.58
   * - data activity of the computing cycles, which gating does not remove
     -
     -
     -
     -
     - -0.4
   * - total
     -
     -
     -
     -
     - 11.3

The data activity is judged from flops of the same cells that seldom change, which draw about 3.1 uW each at
the clk_core rate from their clock alone. The estimate gives about 77.1 mW against the goal of 80.0 mW. It is
low in one respect: the release tree mixed gated and ungated registers under most leaf cells, so only 91 of its
cells count, while the gated subtrees of release 1.1 stop every cell below each gate. It leaves out the delay
that the builder puts ahead of a gate, which runs in every cycle. The goal of release 1.1 is 80.0 mW of
workload power at tt in the sign-off run, a goal of the project's sign-off configuration, and the measured
breakdown of release 1.1 is in the run record of its sign-off run.

SRAM clock gates
----------------

Release 1.6 gates the clock pins of the eight SRAMs. The macros' Liberty views charge internal power on every
edge of clk0 and clk1, selected or not: 9.59 pJ an edge for a port of the 1 kbyte macro and 13.81 pJ for the
2 kbyte macro, which is 1.491 and 2.148 mW a port at 77.76 MHz with two edges a cycle. In the release 1.5 workload
this is 26.49 mW of the 58.59 mW charged to the SRAMs, the other 32 mW being the 4 mW a macro that the limits
state.

Each table wrapper drives clk0 and clk1 through a gate of its own (``u_gate0``, ``u_gate1``, the kit's
``sdlclkp_4`` behind ``dba_clock_gate``). The pin drivers and the read capture registers stay on the free clock.

.. list-table:: Enable of the gate of port N (0 or 1)
   :header-rows: 1

   * - term
     - source
     - edges that it passes
   * - ``!selectN_n``
     - the pin driver of csbN, loaded from the port enable at the edge before
     - every selected edge
   * - ``selectedN_d``
     - a flop on the free clock that loads ``!selectN_n`` and resets to deselected
     - the edge after each run of selected edges, at which the macro takes csbN high and ends the access
   * - ``!rst_n``
     - the clk_core reset of the core
     - every edge while rst_core_n is asserted and for the two cycles of its synchronizer
   * - ``scan_en``, the test enable
     - the port
     - every edge of a scan shift

The macro stores csb at the rising edge and keeps the word line on until that port's next rising edge. A gate
that passed only the selected edges would leave each access open: after a usage record, port 0 would write the
new sum into the row that port 1 still holds open, and each frame's clearing would write word 510 on port 0 while
port 1 still holds it from lane 0's read (design review, section Release 1.6, G1). The closing term passes the
one edge that ends the access. A reset in mid-sweep sets the pin drivers deselected at once, and power-up or the
end of a scan test leaves the macro's stored select anywhere, so every SRAM gate is open while the reset is
asserted and the deselected pin drivers close whatever access is left (G2). Each wrapper asserts that a selected
edge that its gate passes is followed by a passed edge of the same port.

Edges and saving
~~~~~~~~~~~~~~~~

The figures below count the workload run from power-up to its end, 65,992 clk_core edges, which is the run that
the sign-off command prices (``make -f tools/gating.mk gate-activity``, the whole-run table of the gate activity
check). Passed edges are the selected edges, the closing edges and the 11 edges of the reset. The planned share
of a port is its closed share here, and the gate activity check holds each SRAM gate to that share less ten
points over the workload's whole frames (verification document, section Clock gating).

.. list-table:: Edges of each SRAM port in the workload run
   :header-rows: 1

   * - table
     - port
     - selected
     - closing
     - passed
     - closed share
     - saving (mW)
   * - ``u_sla_bank0``, ``u_sla_bank1``
     - 0
     - 1,138 and 1,161
     - 627 and 650
     - 1,776 and 1,822
     - 97.3% and 97.2%
     - 1.451 and 1.450
   * - ``u_grant_bank0``, ``u_grant_bank1``
     - 0
     - 3,854 and 3,860
     - 1,782 and 1,790
     - 5,647 and 5,661
     - 91.4% each
     - 1.364 and 1.363
   * - ``u_history_bank0``, ``u_history_bank1``
     - 0
     - 1,930 and 1,918
     - 151 and 159
     - 2,092 and 2,088
     - 96.8% each
     - 1.444 each
   * - ``u_sla_bank0``, ``u_sla_bank1``, ``u_history_bank0``, ``u_history_bank1``
     - 1
     - 1,536 each
     - 38 each
     - 1,585 each
     - 97.6% each
     - 1.456 each
   * - ``u_grant_bank0``, ``u_grant_bank1``
     - 1
     - 6,144 each
     - 1,586 each
     - 7,741 each
     - 88.3% each
     - 1.316 each
   * - ``u_usage_even``
     - 0 and 1
     - 4,105 and 2,057
     - 1,310 and 1,309
     - 5,426 and 3,377
     - 91.8% and 94.9%
     - 1.971 and 2.038
   * - ``u_usage_odd``
     - 0 and 1
     - 3,840 and 1,792
     - 1,043 and 1,042
     - 4,894 and 2,845
     - 92.6% and 95.7%
     - 1.988 and 2.055
   * - total
     -
     -
     -
     -
     -
     - 25.03

The saving of a port is its closed share times its per-port power. The gates and the closing flops run in every
cycle: 16 gates at about 3.8 uW and 16 flops at about 3.3 uW at tt (the release 1.5 power table's figures for the
same cells), 0.11 mW in all. The tree cells between each gate and its macro pin run only on passed edges and are
left out, as is the saving of the release 1.5 tree cells that drove the macro pins, which now stop with them.

.. list-table:: Workload power at tt, estimate and goal
   :header-rows: 1

   * - layout
     - release 1.3 or 1.5 figure
     - estimate for release 1.6
     - goal (estimate and a tenth of the saving)
   * - routed (``signoff/dba.toml``)
     - 75.03 mW (release 1.3)
     - 75.03 - 25.03 + 0.11 = 50.11 mW
     - 52.6 mW
   * - finished (``signoff/dba_finish.toml``)
     - 75.41 mW (release 1.5; the spare flops' clocks add 0.39 mW)
     - 50.50 mW
     - 53.0 mW

Clock tree and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

A gate beside its macro pin cannot meet the insertion limit. The release 1.5 tree reached its sinks at 2.947 to
3.245 ns at ss (3.107 to 3.387 ns with the fill seen), and a gate at a single pin adds 0.27 to 0.35 ns, which lands
at about 3.52 to 3.60 ns against 3.5 ns. A sink insertion delay given to the tree builder would only delay every
register (design review, section Release 1.6, G3). The 16 gates therefore stand in the clock root fence with the
four older gates, on the core mux output beside the divider flops, and each drives a subtree of its own to its
macro pin, which the tree builder builds and balances against the trunk as it does the older gates' subtrees. The
fence grows for the 16 gates (integration notes, section SRAM clock gates).

.. list-table:: Insertion budget of a macro pin at ss, clk_core, from the pin
   :header-rows: 1

   * - stage
     - budget
   * - pin to the core mux output
     - 0.74 ns
   * - gate, at the load of its subtree's first stage
     - 0.35 to 0.42 ns
   * - subtree across the band to the macro pin, up to about 1,200 um
     - the rest, balanced against the trunk
   * - limit on the routed layout with the sign-off extraction, which does not see the fill
     - 3.35 ns
   * - limit with the fill seen, which adds about 0.15 ns (finishing stage of release 1.4)
     - 3.5 ns

The macro pins count as sinks of clk_core in the clock measurement, as they did before, with the domain's
0.6 ns skew.

The enable is launched by the wrapper's flops at the macro face, at about 3.0 to 3.3 ns at ss, and runs through
one OR of three inputs and up to about 1,200 um of wire to the gate's GATE pin in the fence. It must settle before
the next rising edge at the gate's clock pin, which is at about 0.74 ns, so its budget is about 12.86 + 0.74 - 3.3
- 0.386 (the setup uncertainty) - 0.2 (the latch's setup), 9.7 ns, for the logic and the wire. Hold at the gate
is met by the same difference of latency, since the launch at the leaf comes after the gate's clock at the root.
Both are timed as the clock-gating checks of each gate in func and capture, at ss and ff.

Reset, power-up and test
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - SRAM gates
   * - rst_core_n asserted, and two cycles after its release
     - open; the pin drivers are deselected, so each macro takes one deselected edge and closes any access
   * - after power-up, before rst_core_n
     - unknown; the macros' stored selects are unknown as well, and rst_core_n must be asserted before the first
       access, as for every other register of the core
   * - scan shift (scan_en high)
     - open through the test enable; the macros see a shift edge with whatever select the pin drivers hold
   * - capture (test_mode high, scan_en low)
     - each gate follows its functional enable from the loaded pin drivers and closing flops; the reset term is
       not active, since test_mode holds the reset synchronizer released, and the SRAMs give unknown data until
       written
   * - after a scan test
     - the macros' stored selects are those of the last shift edge, so rst_core_n must be asserted before
       functional use (integration notes, section SRAM clock gates)

RTL freeze
----------

The RTL was frozen after the first full sign-off run, whose layout gave SIGNOFF PASS. Its files last changed in
commit 827ee71, and the freeze is declared in the commit that records that run. A later change to the RTL needs a
reason from a report, a review or a failing test.

Release 1.1 changed the RTL for the clock gating of section Power and clock gating, after the review of its plan
(design review, section Release 1.1), and for the findings C3, C8 and C9 of that review. Its files last changed
in commit ba3bc02. Every bench run of release 1.0 passes unchanged on it.

Release 1.2 froze the RTL again (commit 4ff4141). Releases 1.3 and 1.5 left its files unchanged and kept their
changes, the idle threshold and the corrected abandonment term, as patches that make applied to a copy, because
their layouts were built on the routed release 1.2 layout and make had to rebuild that layout exactly.

Release 1.6 builds its layout anew from the RTL, so the changes of releases 1.3 and 1.5 are folded into the
sources, in that order (commit 306a129). The testbench and the reference model then equal the files that the
sign-off command locks. Release 1.6 also changes the RTL for the clock gates at the SRAM clock pins (section Power
and clock gating), in the table wrappers and the core. Its files last changed in commit 3f82830.

Finishing stage
---------------

The finishing stage adds spare cells, decaps and metal fill to the routed layout, as the last stage of the flow
(``flow/finish``). The spares let later changes be made in the metal layers alone, and the decaps and fill raise
the layer densities toward the kit's rules. The stage starts from the flow's final database (``6_final.odb``), and
its sign-off configuration holds the result to that layout. The function, the ports and pins, the outline, the
place of every routed cell and the buffers of the clock tree stay as routing left them, so the abstract keeps the
routed layout's outline and pins, which are release 1.2's. The stage runs in this order: spare cells and their
placement, routing of the tie nets and of the spare flops' clocks, decaps and plain fill in the rows, supply
connection of the cells, antenna check, metal fill, supply connection of the fill. Its plan
(``flow/finish/plan.py``) reads the routed DEF and the density of the routed GDS in 70 um tiles.

The rules of this section hold for every routed layout, and the stage derives its counts from the layout that it
starts from. The figures given here come from the stage on the release 1.4 layout, in its release run (``make
signoff`` at commit 84f3163, run record Release 1.4 runs) and, where a trial is named, in run record Finishing
stage. On the release 1.6 layout the stage places 63 clusters (27 grid, 32 face, 4 cover; 756 cells,
5,439 um2, worst distance from a logic cell 296 um), routes 115 changed nets, places 70,133 ef decap_12 (2,992 of
them made fd decaps for the taps), 77,499 decap_8, 3,459 decap_6, 4,187 decap_4 and 15,663 decap_3, and draws
2,087,715 metal fill shapes. The finished layout has 225 windows short of FOM and every other layer's window in
range (run record Release 1.6 runs). A grid or cover cluster whose point holds less than twice the cluster's area
of open sites in a 40 um square moves to the nearest point, on a 10 um grid out to 100 um, that does, so that
legalization keeps its cells together.

Spare cells
~~~~~~~~~~~

.. list-table:: One spare cluster
   :header-rows: 1

   * - cells
     - area (um2)
   * - two each of nand2_1, nor2_1 and inv_1
     - 22.5
   * - mux2_1, a21oi_1, o21ai_1 and buf_4
     - 28.8
   * - sdfrtp_1, the scan flop with reset that the design uses
     - 31.3
   * - conb_1, whose low output holds every input of the cluster
     - 3.8
   * - total, 12 cells
     - 86.3

The clusters stand in three groups:

* A grid of 9 columns by 3 rows over the logic band between the two macro rows, 274 um apart in x from
  x = 139 um and 291 um apart in y from y = 609 um (27 clusters).
* One cluster for each macro face, where the capture flops and the address drivers sit. Every face of the eight
  SRAMs carries fences, so these are 32 clusters. Each goes into the fence of its face that lies nearest the
  middle of the face and has free sites for twice its area outside the keep-out (below), and joins that fence's
  group. Four faces have no such fence (grant bank 0 south, history bank 1 north, SLA bank 0 south and usage odd
  north): their clusters stand at the middle of the fence nearest the face's middle, out of the fences, and the
  placer puts them just outside.
* One more cluster wherever a logic cell would still be more than 300 um of Manhattan distance from a cluster.
  The plan adds three, in the channels between the macros at the north and south edges, each kept 20 um inside
  the outline, clear of the pins and their wires.

The 62 clusters hold 744 cells and 5,353 um2. In the plan the worst Manhattan distance from a logic cell to the
nearest cluster is 294 um, at the north-west corner beyond the usage table. A gate on an SRAM pin net must sit
within about 70 um of the pin, so a metal-only change on such a net uses the cluster of that face.

Every input of a cluster, the flop's D, SCD, SCE and RESET_B among them, is tied to the low output of the
cluster's conb_1, so the spare flop is held in reset. Outputs stay open. A flop with a tied clock pin is an
unclocked register pin to the timer, so each spare flop is clocked from the ungated clk_core leaf net with the
flop clock pin nearest to it. Those nets are found by a walk from the clk_core port through buffers, inverters,
delay cells and the clock mux, which stops at the clock gates and at flops, so that no spare flop sits behind a
clock gate or on a divided clock. A leaf net drives register clock pins only, which leaves out the root net that
also clocks the divider flops and the nets that clock the clock gates, which lie a whole gated branch ahead of
the registers. The spare flops are new sinks of the clock tree and lie on no scan chain. The
tie cells get the kit's placement padding of one site on each side.

The fillers are removed, every existing cell is locked, and the detailed placer puts the spares into free sites
near their planned places. A spare pin under another net's met1 would leave the router no way into it but to move
that net's wire, so the plan lists, for each row, the spans where the start's signal met1 (wires, patches and the
met1 pads of vias, widened by 0.3 um) lies between the rails. While the spares are placed, the free sites in those
spans hold temporary fill cells, which are removed afterwards, and the stage stops if a spare lies in such a span.

Only the 62 tie nets and the leaf nets that gained a spare flop are routed. The router moves the wires of other
nets that block a new pin, whatever their flags, so the routing runs in a scratch session in which every other net
is a special net whose special wires have the shapes of its wires (``flow/finish/hold_nets.py``). The router takes
those as fixed metal of other nets. The leaf nets keep their wires and gain only the branch to their spare flop,
and the router's antenna cure may add jumpers on the changed nets and diodes, which would join the layout. The
changed nets' routing then replaces theirs in the spares' DEF, from which the next session goes on. Nothing is
repaired, so the spares stay as placed. The spares count as placed cells: 5,353 um2 over the core of 4,432,952 um2
raise the routed utilization by 0.12 points, from 48.11% to about 48.23%, within 48% +/- 0.25 points.

Decaps and plain fill
~~~~~~~~~~~~~~~~~~~~~

The kit's density rules are judged in windows of 700 x 700 um stepped by 70 um, so a window is 10 x 10 tiles of
the grid that starts at the die's lower-left corner. Filler space gets decaps where FOM needs them and plain fill
cells elsewhere. Two decaps of the kit serve, and decaps count neither as placed cells nor toward utilization.

.. list-table:: Decaps, shares of the cell's area
   :header-rows: 1

   * - cell
     - li1
     - FOM
     - used for
   * - sky130_ef_sc_hd__decap_12 (12 sites)
     - 52%
     - 50%
     - FOM at little li1
   * - sky130_fd_sc_hd__decap_8 (8 sites), and decap_6, 4 and 3 at the ends of gaps
     - 87% to 95%
     - 42% to 48%
     - li1 where a window is short of it
   * - sky130_fd_sc_hd__decap_12 (12 sites)
     - 97%
     - 50%
     - in place of an ef decap that would leave a stretch of well without a tap
   * - sky130_fd_sc_hd__fill_1 to fill_8, the plain fill
     - 12.5% (the rails)
     - none
     - the rest

A decap of the fd library in every free site would put li1 near 70% in the logic band, over its maximum of 60%,
while the whole-die figure that the sign-off deck judges stays near 54%. The plan therefore budgets the decap area
of each tile. First, the window furthest under 38% FOM gets the decap area that it lacks, shared among its tiles
by their free area, until every window reaches 38% or its tiles are full (95% of the filler space, the rest being
gaps too short for a decap). Then, where a window is under 39% li1, decaps of low li1 in its tiles are traded for
decaps of high li1. Windows overlap, so each step also helps the neighbours. The stage places the decaps in the
row gaps of each tile until the tile's budget of each kind is spent, leaves the fences to plain fill, and fills
the rest with plain fill cells. Where a gap is too short for a low-li1 decap, a tile whose windows all stay under
50% li1 in the plan may spend its low-li1 budget on the smaller decaps.

The platform's cell LEF gives the ef decap the class BLOCK and no site, where the kit's own LEF of the ef cells
gives it CORE SPACER and the site unithd. A sign-off that reads the platform's class takes the ef decap for a black
box: its LVS does not see the n-well inside it, and each row's well is cut at every ef decap. The stage therefore
walks each row after placing the decaps and makes each ef decap that closes a stretch of row without a tap an fd
decap_12 of the same width, which joins the stretch to the next one. That costs li1 but no FOM. The stage's
sign-off reads the ef decap with the kit's class and site (integration notes, section Fill and density), so it
checks the cell inside like any other; the swap stays, so that the layout also passes
where the platform's class is read.

The macros bound what the rows can do. An SRAM averages about 10% FOM and 16% li1 over its outline (10.1% and 15.1%
for the 1 kbyte macros, 10.9% and 18.5% for the 2 kbyte ones, measured on the final GDS of trial 20 of the run
record), and a window near the macro rows is up to 58% SRAM. Even with decaps in every free site such a window
stays under 33% FOM. These windows are listed as open (``tb/pending``) with their figure.

Metal fill
~~~~~~~~~~

Fill goes only on layers and in areas that the abstract already obstructs: met1 to met5 over the whole outline,
less the pin shapes. The abstract and the LEF therefore stay those of the routed layout. Fill is planned on the GDS
of the placed layout (``flow/finish/fill.py``), in two passes per layer. The first places large shapes where the
layer is open, kept well clear of other metal. The second places narrow bars where the layer is crowded, each kept
clear of the first pass's shapes. On met3 to met5 a bar of the second pass is taken whole or not at all. On met1
and met2 the bars are clipped: every bar is cut where it comes within the spacing of other metal, and each piece
that keeps the layer's minimum width (0.14 um) and an area of at least 0.0835 um2 (above met1's 0.083 and met2's
0.0676) is taken; a piece that is not a rectangle is dropped. Of the candidates, each tile keeps just enough to
bring its windows to the aim, the first pass's shapes before the second's, spread evenly over the tile. The
extraction takes fill for grounded metal, so every point of density above the aim costs wire capacitance.

.. list-table:: Fill shapes (um)
   :header-rows: 1

   * - layer
     - first pass
     - second pass
     - kept from other metal
     - aim
   * - met1
     - bars 4.0 x 1.64, one in each row between the rails, every 4.3
     - five bars 4.86 x 0.28 in each row between the rails, 0.14 apart, every 5.0, clipped
     - 0.3, then 0.14
     - 38% to 56%
   * - met2
     - squares of 2.0, every 2.3
     - bars 0.32 x 4.86 on the vertical tracks (every 0.46), every 5.0, clipped
     - 0.3, then 0.14
     - 38% to 56%
   * - met3
     - squares of 2.0, every 2.6
     - bars 2.0 x 0.3 on the horizontal tracks, every 2.4
     - 0.8, then 0.3
     - 38% to 56%
   * - met4
     - squares of 2.0, every 2.6
     - bars 0.5 x 2.0 on the vertical tracks, every 2.4
     - 0.8, then 0.3
     - 38% to 56%
   * - met5
     - two bars of 20 x 3.15 between each pair of straps, 4.75 apart, every 21.6
     - the same bars 4.0 long, every 5.6
     - 2.0
     - 48% to 72%

The platform's fill (3 um squares kept 3 um from other metal and 70 um from the outline) puts no met1 fill between
the rails, which are 0.48 um wide every 2.72 um, and brings met5 to about 26% beside its 1.6 um straps every
13.6 um. The met1 fill therefore sits between the rails, and the met5 bars run along the straps, two to each 12 um
gap. The second pass reaches the crowded logic band, where the first pass finds little room. Between fill shapes
of one pass and of two passes the spacing is at least the layer's minimum (0.14 um on met1 and met2, 0.3 um on
met3 and met4, 1.6 um on met5), and every shape has at least the layer's minimum width and area. Every fill edge
lies on the 5 nm manufacturing grid: the patterns do, and a clipped piece ends at the spacing from a drawn edge,
which does too.

The windows over the macro rows decide met1 and met2. An SRAM averages about 19% met1 and met2 over its outline
(17.6% and 17.4% for the 1 kbyte macros, 22.0% for the 2 kbyte ones, trial 20), so a window that is 58% SRAM needs
about 57% of these layers beside the macros. Bars taken whole at 0.2 um from other metal left the worst windows at
29.7% met1 and 25.3% met2 (trial 10). Clipped at the minimum spacing, with the denser first pass where the layer
is open, they reach 36.5% and 35.4% (trial 20), for 19.6% more net capacitance at ss than without fill, against
16.6% before.

The extraction takes fill for grounded metal, and the clk_core insertion at ss has little room under its
limit of 3.5 ns. Fill therefore keeps 1.0 um from the wires of every clock net on their own layer. Keeping it
also off a band over and under those wires on the next layers held the insertion at its value without fill, but
left met3 and met5 short in windows near the clock root and the macro rows (run record Finishing stage).

Fill on met1 and met2 stays off the SRAMs, whose own wiring uses those layers and whose timing views know of no
fill beside their bit and word lines. On met3, met4 and met5, where the SRAMs have only their supply and pin
wiring, fill also covers the macros, kept clear of their shapes like any other metal. Without it a window that
is 58% SRAM could not reach 35% on met3 and met4.

Keep-off from the outline: 1.5 um on met1 to met4 and 3.2 um on met5. A copy stands in channels of at least
24.5 um (integration notes, section Four copies), the chip's rows stop one row height (2.72 um) from every copy
edge, and the chip's wires keep their minimum spacing from the abstract's obstructions, which cover the whole
outline. A chip shape at the edge is then at least its spacing plus the keep-off from any fill, and the keep-off
is larger than every spacing rule of its layer, wide metal included.

The fill-rule check (``scripts/check_fill.py``) holds every fill shape to the kit's width, area and spacing rules
of its layer, against other fill and against all drawn metal of the layer, since the sign-off DRC deck does not
read the fill layers and the sign-off LVS checks them for shorts only. The density measurement
(``scripts/layer_density.py``) reads the final GDS and judges every window of FOM, li1 and met1 to met5.

Size of the stage
~~~~~~~~~~~~~~~~~

.. list-table:: Size of the stage on the release 1.4 layout (frozen check of its release run)
   :header-rows: 1

   * - item
     - plan
     - bound in the stage's sign-off configuration
     - release 1.4 layout
   * - cells added: the spares
     - 744 (62 clusters of 12; 756 in the first plan, 63 clusters)
     - 800
     - 744
   * - start cells removed, resized or moved
     - 0, every start cell is locked and nothing is repaired
     - 0
     - 0
   * - nets rerouted: tie nets and clock leaf nets with a spare flop
     - at most 124 (62 and at most 62)
     - 150
     - 111: 62 tie nets, 48 clock leaf nets and the fill, which the frozen check counts as one net

The bound on rerouted nets was set from the plan before the first run of the stage and is kept. Until the
routing held every other net (run record Finishing stage, trials 14 to 18), the router also moved 68 neighbouring
nets and the stage rerouted 181.

Release history
---------------

Each release is the layout and sign-off that ``make signoff`` built at the release's commit. A release is rebuilt
with ``git checkout`` of its commit and then ``make signoff`` in a clean checkout. At releases 1.3, 1.4 and 1.5
this also rebuilds the earlier layouts that the release starts from. The figures of each release are in the run
record named in the table.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - change
     - sign-off
     - run record
   * - 1.0
     - fd29545
     - first signed-off layout at the fixed outline
     - SIGNOFF PASS
     - Release sign-off
   * - 1.1
     - 0b28758
     - clock gating of the level search, the grant lanes and the register interface
     - SIGNOFF PASS
     - Release 1.1 sign-off
   * - 1.2
     - 30ae74d
     - the capture cycle of a scan test as a third timing mode
     - SIGNOFF PASS
     - Release 1.2 sign-off
   * - 1.3
     - 36eff12
     - the programmable idle threshold (CTRL bits 3:2), as an engineering change on the routed release 1.2 layout
     - SIGNOFF PASS
     - Release 1.3 sign-off
   * - 1.4
     - 84f3163
     - spare cells, decaps and metal fill, as a finishing stage on the routed release 1.3 layout
     - not signed off: SIGNOFF PASS, FOM density target missed
     - Release 1.4 runs
   * - 1.5
     - 6ed29a9
     - the corrected abandonment term, as a metal-only change on the release 1.4 layout
     - not signed off: SIGNOFF OPEN through a fault of the sign-off command, FOM density target missed
     - Release 1.5 runs
   * - 1.6
     - 62de076
     - a new layout from the RTL on release 1.2's outline, pins, macro placement and power grid, with release
       1.4's finishing stage on top, from sources that hold the changes of releases 1.3 and 1.5, and a clock gate
       at each of the 16 SRAM clock pins
     - not signed off: SIGNOFF PASS on the routed and the finished layout, FOM density target missed
     - Release 1.6 runs

The density target that releases 1.4, 1.5 and 1.6 miss is every 700 um window in range. The windows over the
macro rows stay under the FOM minimum (section Decaps and plain fill). The density measurement is one of the
project's own checks of ``make signoff``, and the target stays missed after three attempts, so none of the three
releases is signed off. Release 1.5 gave SIGNOFF OPEN because the
frozen check of its configuration counted the 65,747 unchanged ef decaps of release 1.4 as removed cells, while
the placement and base-layer items of the same run found them in place.

With IDLE at 0 the busy test is that of releases 1.0 to 1.2. Releases 1.0 to 1.4 abandon a map on a map-side
reset or the 8,192-cycle limit while ``!all_processed || pending_valid || gx_valid`` holds. They therefore also
count an abandonment when the reset or the limit comes after the last hand-over of an overfull map, or in the
cycle of the last hand-over, and DROPPED then lacks the dropped allocations that the sweep had not yet passed.
