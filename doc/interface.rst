DBA engine interface
====================

This is what the block shows at its ports and registers: the ports, the register map, the protocol of each
interface, and the outcome wherever two requests meet on one address or resource. The function behind it is in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - clk_core
     - in
     - 1
     -
     - north
     - 77.76 MHz core clock
   * - hclk
     - in
     - 1
     -
     - north
     - 50 MHz AHB clock, asynchronous
   * - test_clk
     - in
     - 1
     -
     - north
     - 20 MHz scan shift clock
   * - rst_core_n
     - in
     - 1
     - async
     - north
     - core reset, also resets the divided domains
   * - rst_us_n
     - in
     - 1
     - async
     - north
     - upstream side reset
   * - rst_map_n
     - in
     - 1
     - async
     - north
     - map side reset
   * - test_mode
     - in
     - 1
     - static
     - north
     - 1 in scan test: test_clk drives every tree, rst_core_n and hresetn held inactive
   * - scan_en
     - in
     - 1
     - test_clk
     - north
     - scan enable, 0 whenever test_mode is 0
   * - scan_in
     - in
     - 12
     - test_clk
     - north
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - test_clk
     - north
     - scan chain outputs
   * - us_valid
     - in
     - 1
     - clk_us
     - west
     - an upstream word is present
   * - us_class
     - in
     - 16
     - clk_us
     - west
     - class code of each byte: 01 GEM data, 10 GEM idle, 00 and 11 other
   * - us_alloc
     - in
     - 9
     - clk_us
     - west
     - allocation index, read on the us_start word
   * - us_start
     - in
     - 1
     - clk_us
     - west
     - first word of an allocation interval
   * - us_end
     - in
     - 1
     - clk_us
     - west
     - last word of an allocation interval
   * - us_sof
     - in
     - 1
     - clk_us
     - west
     - first word of an upstream frame
   * - map_valid
     - out
     - 1
     - clk_map
     - east
     - a structure is offered
   * - map_ready
     - in
     - 1
     - clk_map
     - east
     - the framer takes the offered structure
   * - map_data
     - out
     - 64
     - clk_map
     - east
     - allocation structure
   * - map_first
     - out
     - 1
     - clk_map
     - east
     - first structure of a map
   * - map_last
     - out
     - 1
     - clk_map
     - east
     - last structure of a map
   * - frame_sync
     - in
     - 1
     - clk_core
     - south
     - 8 kHz frame sync, one clk_core cycle high
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - AHB reset, asserted asynchronously, released synchronously to hclk
   * - hsel, htrans[1:0], hready
     - in
     - 1, 2, 1
     - hclk
     - south
     - AHB-Lite transfer control
   * - haddr
     - in
     - 14
     - hclk
     - south
     - byte address
   * - hwrite, hsize[2:0]
     - in
     - 1, 3
     - hclk
     - south
     - direction and size
   * - hwdata
     - in
     - 32
     - hclk
     - south
     - write data
   * - hrdata
     - out
     - 32
     - hclk
     - south
     - read data
   * - hreadyout, hresp
     - out
     - 1, 1
     - hclk
     - south
     - transfer done and error response

.. list-table:: Modes
   :header-rows: 1

   * - test_mode
     - scan_en
     - mode
     - behaviour
   * - 0
     - 0
     - func
     - normal operation
   * - 1
     - 1
     - shift
     - the scan chains shift on rising test_clk edges
   * - 1
     - 0
     - capture
     - every register loads its functional next state on a rising test_clk edge, and outputs change only
       there. rst_us_n and rst_map_n act at the third rising test_clk edge. Maps, records and counters are
       not defined.
   * - 0
     - 1
     - not allowed
     -

test_mode changes only while test_clk is low. To return to func, the four resets are asserted before test_mode
falls and released after it as at power-up.

Every output comes straight from a flop, and every input goes straight into a flop, with two exceptions that
the handshakes need: map_ready drives the load enable of the map output registers, and hsel, htrans and hready
reach the hreadyout flop through a small decode.

Upstream port
-------------

A word is taken on a rising clk_us edge with us_valid high; the other inputs are ignored while it is low. An
interval runs from a us_start word to a us_end word of the same allocation, both inclusive, and the framer keeps
intervals on word boundaries (every grant is a whole number of words). Words outside intervals are not counted.
us_sof marks the first word of a frame, and ends the previous one. Words are ignored while rst_us_n or rst_core_n
is low, from the third clk_us edge after rst_us_n falls, where its synchronizer acts, to the third clk_us edge
after it rises.

.. list-table:: Outcomes at the upstream port
   :header-rows: 1

   * - case
     - outcome
   * - us_start and us_end on one word
     - a one-word interval, one record
   * - us_start while an interval is open
     - the open interval is discarded without a record, a protocol error is counted, and the new one starts
   * - us_sof while an interval is open
     - as above, then the frame ends
   * - us_sof with us_valid low
     - the word is not taken, so the frame does not end and an open interval goes on
   * - us_sof, us_start and us_end on one word
     - a frame end and then a one-word interval of the new frame, two records, and the monitor falls one record
       behind until a clk_us cycle without a record
   * - us_sof with a whole interval while the monitor is one record behind (two such words in a row, for
       example)
     - the frame ends, and the interval is discarded and counted as a protocol error
   * - protocol errors while every clk_us cycle carries a record
     - up to 15 wait and are counted later, and an error that finds 15 waiting is not counted
   * - a protocol error in a clk_us cycle that carries no record while 15 wait
     - counted, because one of the waiting errors is sent in that cycle
   * - a frame end within a computation, as after a one-word frame
     - an overrun (section Requests that meet)
   * - two records of one allocation in consecutive clk_us cycles
     - both are added
   * - an interval of more than 4,096 words (a frame of more than 4,096 words, or us_sof with us_valid low
       inside the interval)
     - each count stops at 32,767 bytes, in the record and in the usage table
   * - a frame with no record of an enabled allocation
     - the allocation counts as wholly idle and steps down
   * - first frame end after rst_us_n or rst_core_n
     - held: the frame's records are discarded and its grants are held. After rst_core_n a frame end that
       arrives while the core clears its tables is dropped with its held mark, and the next frame is computed
       from the records that arrived after the clearing
   * - us_end with no open interval (an interval that began before rst_us_n)
     - no record; it may or may not count as a protocol error
   * - words at the first two clk_us edges after rst_us_n falls
     - may or may not be taken, since the reset is still in its synchronizer

Map port
--------

map_valid, map_data, map_first and map_last come from the output registers, which load while map_ready is high
or map_valid is low. An offered structure stays unchanged until the clk_map edge at which map_ready is high, so
one structure can leave in every clk_map cycle while map_ready stays high. map_ready low for any number of
cycles neither loses nor repeats a structure.

.. list-table:: Outcomes at the map port
   :header-rows: 1

   * - case
     - outcome
   * - map_ready low for single cycles
     - structures leave in order, each exactly once
   * - map_ready low past the abandon point (8,192 clk_core cycles after the frame start)
     - if grants of the map remain (specification, section Abandoned maps), the map is abandoned and counted;
       the structure on the port stays offered until accepted, and the structures already inside the map
       builder follow it; the rest of the frame is not sent, and the next map starts with map_first; a last
       grant taken by the crossing in the cycle that reaches the abandon point completes the map
   * - rst_map_n during a map
     - map_valid falls at the third clk_map edge after rst_map_n falls, where its synchronizer acts (a structure
       taken before that edge counts as sent) and stays low until the third clk_map edge after release; if
       grants of the map remain, the map is abandoned and counted, even one that then turns out empty; once
       none remains, the reset is not counted and DROPPED goes on counting the allocations after the drop point;
       the next map starts with map_first and holds only its own frame's grants
   * - floors that do not fit
     - the map stops before the first allocation that would pass the frame's end; that one and every later one
       are dropped and counted, and the frame is counted as overfull
   * - no enabled allocation
     - no map

AHB-Lite slave
--------------

The slave takes 32-bit accesses (hsize 2) to word-aligned addresses. An access is selected on an hclk edge with
hsel, htrans[1] and hready high; the address and control are then held in registers without reset, and hwdata
is taken in the first data-phase cycle. Every access goes to the core through a four-phase handshake: the AHB
side raises a request level, the core performs the access on the request's rising edge and raises an
acknowledge level, the AHB side completes the transfer and lowers the request, and the core lowers the
acknowledge. The AHB side starts a request only after it has seen the acknowledge low. Address and data stay
unchanged while the request is high. A transfer therefore takes several wait states (section Wait states below).

ERROR is the AHB-Lite two-cycle response: hreadyout low with hresp high, then hreadyout high with hresp high.

.. list-table:: Responses
   :header-rows: 1

   * - access
     - response
   * - IDLE or BUSY transfer
     - OKAY with no wait state; SEQ is served like NONSEQ
   * - hsize other than 2, or haddr[1:0] not 0
     - one wait state with hresp OKAY, then the two-cycle ERROR, with no request to the core
   * - any access while the core is in reset or clearing its tables
     - two wait states with hresp OKAY, then the two-cycle ERROR, with no request to the core
   * - address outside the map, or a write to grant state or history while the engine is not stopped
     - ERROR after the handshake, since the core decodes these; the engine state is taken once, when the
       core decodes the access
   * - any other access
     - OKAY after the handshake; hrdata is valid in the last cycle of a read that ends OKAY

Wait states
~~~~~~~~~~~

Wait states are counted as the hclk cycles in which hreadyout is low, from the hclk edge that takes the address
phase. The first cycle of an ERROR response, in which hreadyout is low as well, is part of the response and is not
counted as a wait state. With clk_core at 77.76 MHz and hclk at 50 MHz, an access that ends OKAY while no sweep
runs takes the wait states below. A transfer that follows another handshake back to back takes one more, because
its request waits until the AHB side sees the previous acknowledge low.

.. list-table::
   :header-rows: 1

   * - access
     - after an idle cycle
     - back to back
   * - register
     - 6 or 7
     - 7 or 8
   * - table
     - 10
     - 11

During a sweep the core serves a table access within 8 clk_core cycles of taking it. A GRANT read whose bank
port is held by the lanes' write-back puts a bubble into the lanes' issue and is served when the bubble reaches
the grant write-back, 8 cycles later. A HISTORY read during the update sweep is served in the same way after 4
cycles. SLA reads and writes are served at once, a write together with a bubble so that it cannot meet the
lanes' read of the same word. The limit of one table slot in 16 clk_core cycles adds nothing, because a table
access reaches the core at least 18 cycles after the one before it was served.

The worst case is a GRANT read that needs a bubble, back to back with another handshake. Its request rises 3
hclk cycles after the address phase. The core then needs at most 4 clk_core cycles to synchronize and decode the
request, 8 to reach the port and 5 more to raise the acknowledge, 17 cycles (218.6 ns) in all, so the acknowledge
is first sampled within 11 hclk cycles of the request. hreadyout rises 2 hclk cycles later, after 3 + 11 + 2 = 16
wait states. Each of the four synchronizer crossings of the handshake (request and acknowledge, rising and
falling) may take one more edge of its receiving clock, which adds at most one hclk cycle each. A table access
during a sweep is therefore guaranteed to complete with at most 20 wait states.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000 to 0x07FC
     - SLA[i]
     - RW
     - 0
     - SLA word of allocation ``i`` at ``4 * i``
   * - 0x0800 to 0x0FFC
     - GRANT[i]
     - R, W when stopped
     - 0
     - grant state word of allocation ``i``
   * - 0x1000 to 0x17FC
     - HISTORY[i]
     - R, W when stopped
     - 0
     - history word of allocation ``i``
   * - 0x2000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE, bit 1 FEC, bits 3:2 IDLE (busy threshold, specification section Allocation rules)
   * - 0x2004
     - MIN_GRANT
     - RW
     - 0
     - bits 9:0, minimum grant in words
   * - 0x2008
     - OVERHEAD
     - RW
     - 0
     - bits 7:0, burst overhead in words
   * - 0x200C
     - RESERVE
     - RW
     - 0
     - bits 11:0, words kept free at the end of each frame
   * - 0x2010
     - FACTOR
     - RW
     - 0x10101010
     - class factors in eighths, class ``c`` in bits ``8c+7:8c``
   * - 0x2014
     - ALLOC_BASE
     - RW
     - 0
     - bits 2:0, Alloc-ID bits 11:9
   * - 0x2020
     - STATUS
     - R
     - 0x38
     - bit 0 computation running, bit 1 last frame congested (``L`` below 4,095), bit 2 last frame overfull,
       bit 3 map side in reset, bit 4 upstream side in reset, bit 5 engine stopped
   * - 0x2024
     - LEVEL
     - R
     - 0
     - bits 11:0, level of the last frame
   * - 0x2028
     - BURSTS
     - R
     - 0
     - bits 9:0, bursts of the last frame
   * - 0x202C
     - LATENCY_LAST
     - R
     - 0
     - bits 15:0, clk_core cycles from the last frame start to the hand-over of its last grant; an abandoned
       map and a frame with no structure leave it unchanged
   * - 0x2030
     - LATENCY_MAX
     - R, write clears
     - 0
     - bits 15:0, the largest LATENCY_LAST since it was cleared
   * - 0x2040
     - FRAMES
     - R, write clears
     - 0
     - frame starts, held ones included
   * - 0x2044
     - DROPPED
     - R, write clears
     - 0
     - allocations dropped from maps, each counted as the final sweep passes it, until the map is abandoned
   * - 0x2048
     - OVERFULL
     - R, write clears
     - 0
     - overfull frames
   * - 0x204C
     - REALIGNS
     - R, write clears
     - 0
     - frame_sync realignments of the divider
   * - 0x2050
     - ABANDONED
     - R, write clears
     - 0
     - abandoned maps (a map-side reset or the 8,192-cycle limit while grants of the map remain)
   * - 0x2054
     - MISSED
     - R, write clears
     - 0
     - frame starts made by the sequencer for a missing frame end
   * - 0x2058
     - OVERRUNS
     - R, write clears
     - 0
     - frame ends ignored during a computation
   * - 0x205C
     - PROTOCOL
     - R, write clears
     - 0
     - upstream protocol errors
   * - 0x2060
     - RECORDS
     - R, write clears
     - 0
     - interval records added

CTRL bits 3:2 (IDLE) read back as written. Only rst_core_n clears them; hresetn, rst_us_n and rst_map_n leave
them as they are.

A higher IDLE counts fewer allocations as busy. The grant of a steady source that comes down from above settles
at ``t`` or ``t + 1`` words, and a grant below ``t`` that is not busy is kept as it is, at every IDLE value
(specification, section Allocation rules).

Counters are 32 bits and stop at their largest value. Writes to the read-only registers STATUS, LEVEL, BURSTS and
LATENCY_LAST are ignored with OKAY. Unused bits of the registers read 0. Any other address gets ERROR. A bus
write of a GRANT or HISTORY word stores all 32 bits: the bits that the word's format gives as 0 (specification,
section Table formats) read back as written until the engine's next write-back of the word, and the engine does
not use them.

STATUS bit 0 stays high until the final sweep has written back the last allocation. In an overfull frame the
sweep still passes the allocations after the drop point once the last structure has been handed over, at most one
per clk_core cycle, so bit 0 falls well after the map has ended. With map_ready held high it falls within 2,400
clk_core cycles of the clk_us edge that samples us_sof.
STATUS bits 3 and 4 read 1 from rst_core_n on, because the map and upstream sides stay in reset while the divided
clocks are stopped. With rst_map_n and rst_us_n high, both fall within eight clk_us cycles of the first rising
clk_us edge after frame_sync starts the divider. For rst_map_n (rst_us_n) alone, bit 3 (4) follows at the first
clk_core edge after the clk_map (clk_us) edge at which the synchronized reset acts, and after the edge at which it
ends.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bus and lane on one SLA, grant state or history word in one cycle
     - the lane goes first and the bus access waits one cycle: a bus write lands after the lane's read, a bus
       read returns the word before the lane's write-back of that cycle
   * - bus write to an SLA word during a frame's computation
     - used from the first update sweep that reads the word after the write; whether that is the running frame
       or the next one depends on the cycle, and is free; a frame never mixes the old and new word
   * - bus write to a setting during a computation
     - used from the next frame start; a write of IDLE in mid-frame leaves both lanes on the snapshot's value
       until the frame ends, and CTRL reads the new value at once
   * - bus write to grant state or history while the engine runs
     - ERROR, nothing changes
   * - bus read of grant state or history during a computation
     - returns the word as it stands in that cycle; whether that is before or after the lane's write-back is free
   * - bus write clearing a counter in the cycle in which it counts
     - the counter is cleared and that count is lost
   * - frame end while a computation runs, also after the last structure of an overfull map until STATUS bit 0
       falls
     - ignored and counted as an overrun; the records of the next frame add to the same table
   * - no frame end 10,240 clk_core cycles after the last frame start
     - a held frame starts, counted as missed
   * - frame_sync when the divider count is not 0
     - the count is held at 0 for the missing cycles, counted as a realignment; no crossing enable repeats
   * - rst_core_n with a bus request in flight
     - if the AHB side has already seen the acknowledge, the transfer ends OKAY with the core's data; otherwise
       the AHB side answers ERROR and lowers its request, and the core, out of reset, acts only on a new rising
       request, so the access is neither performed nor replayed
   * - hresetn with a bus request in flight
     - the request level falls; a write that the core had taken stays (the core completes it without an
       acknowledge), one that it had not is never performed, and no access is replayed or invented
   * - each reset together with the others
     - each side behaves as for its own reset; the engine resumes when the last one has ended and the divider
       has seen frame_sync

Reset minimum lengths
---------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - rst_core_n
     - 2 clk_core cycles
     - asserted asynchronously everywhere; the release synchronizer needs two edges
   * - rst_us_n
     - 3 clk_us cycles
     - two synchronizer edges while low, plus one for an edge that falls inside the low time
   * - rst_map_n
     - 3 clk_map cycles
     - as for rst_us_n
   * - hresetn
     - 2 hclk cycles (40.0 ns)
     - asserted asynchronously, released on an hclk edge as AHB-Lite requires. The acknowledge of a request that
       the reset cancels must have fallen before the first acknowledge sample that a new request reads, at the
       second hclk edge after release. The core may still answer the cancelled request at the edge at which its
       synchronized request falls, and its acknowledge then falls at most three clk_core periods (38.6 ns) after
       the request's fall reaches the core's synchronizer. With two cycles that sample comes at least 72 ns after
       the assertion (the release up to 8 ns after its hclk edge), which covers the request and acknowledge paths
       within the one clk_core period that the constraints allow each. With one cycle (52 ns) the new access could
       end with the cancelled read's data, or a write end OKAY before the core has taken it.
