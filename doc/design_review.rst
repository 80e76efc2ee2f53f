Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and worked only
from the requirements and the plan. Each finding below is a case that fails on the plan as first written,
with the fix that the specification now carries and the bench run or layout run that covers it. A second
reading of the plan gave the cases S1 to S6. Bench runs are named by their plusargs (``+test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a 2-bit frame tag in each ping-pong usage table, allocation 40 records 9,000 bytes in frame 100 and
       goes dark; frame 104 reads the stale entry as current and multiplies its grant. 19,000 bytes in each of
       two frames wrap a 15-bit count to 5,232.
     - high
     - The measured table is cleared through port 0 while the passes run, so no tag is needed. Counts
       saturate, and a seen flag marks an allocation without a record.
     - ``usage`` (allocation 40 silent for eight frames); ``limits`` (an interval longer than 4,096 words stops at
       32,767 bytes in the monitor and in the table)
   * - R2
     - 128 allocations assured 60 and 384 best-effort ones with a 48-word minimum: the search finds L = 24, but
       the floors need 26,112 bytes against 18,416, and about 150 allocations are dropped every frame.
     - high
     - The floor, max(assured, minimum, 1 word), is formed once and used in the candidate sums, the fit test
       and the final cap.
     - ``floors``, ``workload``
   * - R3
     - A bus write raises allocation 37's assured rate during pass 2, and the final cap grants 4,000 bytes more
       than the capacity. A bus write to grant state between a lane's read and its write-back is lost.
     - high
     - SLA words are read once, in the update sweep, and demand and floor are kept in grant state. Grant state
       and history are written by the bus only while the engine is stopped (ERROR otherwise).
     - ``provision``, ``bus``
   * - R4
     - A steady 400-byte source with 500 bytes in force and 1,000 just computed is multiplied to 2,000 because
       its idle share was taken against the new grant, and the grant oscillates.
     - medium
     - The idle share is taken against received plus idle bytes of the allocation's own intervals in the
       measured frame, and the step-down target leaves about a fifth of the window idle.
     - ``usage`` (steady 400-byte source)
   * - R5
     - With every input registered, an AHB read completes with stale hrdata, and map_ready low for single
       cycles loses one structure and repeats the next. A registered ready halves the map rate (latency about
       2,950 cycles).
     - high
     - map_ready drives the map output registers' load enable, and hsel, htrans and hready reach the
       hreadyout flop through a small decode.
     - ``map``, ``bus``, ``workload`` (map_latency_cycles)
   * - R6
     - Toggle handshakes lose parity on a one-side reset: rst_core_n alone replays the last write, hresetn
       alone invents an access.
     - high
     - Four-phase level handshake, each reset forcing only its own level low; the AHB side waits for the
       acknowledge low, the core acts only on a rising request, ERROR while the core is in reset or clearing.
     - ``resets``
   * - R7
     - rst_map_n after 200 structures leaves the framer with an open map while the core resumes at about
       allocation 210, and two ONUs transmit at once.
     - high
     - map_first marks each map's first structure, a framer drops a map that sees map_first before map_last,
       the core abandons the rest of the frame, and the builder starts a map only on an entry marked first.
     - ``resets``, ``map``
   * - R8
     - A frame_sync at count 3 holds the enable "count = 3" for three cycles with no clk_us edge, so one
       record is added three times or one frame end flips the tables three times.
     - medium
     - The divider starts at the first frame_sync, realigns by holding the count at 0, which no enable
       decodes, and records carry a sequence bit.
     - ``realign``
   * - R9
     - rst_us_n falling in the setup window of the core's capture credits a record to the wrong allocation;
       hresetn clearing the address register while the core copies it lands a write on another entry.
     - medium
     - Launching registers are reset synchronously on their own clock, the AHB holding registers have no
       reset, and each receiver ignores a crossing while the sender is in reset.
     - ``upstream_reset``, ``resets``
   * - R10
     - A dout pin facing the edge channel sees 98 to 140 fF against its 27.6 fF limit, and blocked channels
       leave no room for address drivers near their 0.04 ns pins.
     - high
     - Channels and gaps are placeable, halos stay under 10 um, capture flops lie within 100 um of each dout
       pin and drivers within 70 um of each address and mask pin; those pins are held to the SDC's
       transition.
     - floorplan check in CI (pin distances, halos, channels); sign-off's electrical check at ss
   * - R11
     - In shift, test_clk reaches the divided muxes without the divider's clock-to-output and buffer (1.07 ns
       at ss), so crossing skew in shift exceeds 0.7 ns.
     - medium
     - The divider is clocked from the root, and the test path into each divided and hclk mux carries a
       matched delay (three delay buffers, 1.02 ns at ss and 0.35 ns at ff).
     - ``make clocks`` on the routed layout, both modes at both corners (crossing skew and shift skew)
   * - R12
     - About 36,000 tap cells roughly equal the cell estimate, so placed instances would be 62,000 to 69,000
       against "about 34,000 as placed".
     - medium
     - The 34,000 counts placed cells without taps, fill and decaps (sign-off's placed_cells); the limits'
       ceiling applies to the synthesized netlist.
     - runs table (placed_cells and taps apart)
   * - S1
     - Allocations 10 and 11 of one ONU touch with grants of 100 and 60 bytes, so one upstream word holds
       bytes of both, and the port cannot describe it.
     - high
     - Every grant quantity is a whole number of 8-byte words, so every interval starts and ends on a word
       boundary.
     - ``usage`` (touching intervals of one ONU)
   * - S2
     - Software moves allocation 21 to another ONU after the update sweep; rereading the SLA in the final
       sweep would build three bursts against a capacity computed for one.
     - high
     - The update sweep stores "enabled" and "starts a new burst" in grant state, and the map builder uses
       only those.
     - ``provision`` (ONU change after the update sweep)
   * - S3
     - A framer reset holds map_ready low for 200 us; the next frame end finds uncapped demands in grant
       state.
     - high
     - The map is abandoned 8,192 cycles after the frame start, the capped write-back completes without
       hand-over, and the offered structure stays until accepted.
     - ``stall``
   * - S4
     - rst_us_n low for 1 ms stops every map, because the frame start comes from the monitor's frame-end
       record.
     - high
     - The sequencer makes a held frame start when no frame end arrives within 10,240 cycles, and the first
       frame end after rst_us_n is marked held.
     - ``upstream_reset`` (1 ms reset, and a minimum-length reset over us_sof)
   * - S5
     - rst_map_n with both grant crossing entries full leaves two old grants that the next map sends first.
     - high
     - While the core sees the map side in reset it empties the crossing and returns its position to reset.
     - ``map`` (reset with both crossing entries full)
   * - S6
     - rst_us_n asserted just before a clk_us edge changes the launching registers' inputs in their setup
       window, and a mixed record can read as a frame end.
     - medium
     - rst_us_n and rst_map_n are synchronized at assertion too; the launching registers clear and the
       in-reset flag rises in the same clock cycle.
     - ``upstream_reset`` (minimum-length reset 0.1 ns before a clk_us edge and in each cycle of a record
       transfer)

Release 1.1
-----------

The plan of the clock gating (specification, section Power and clock gating) was reviewed in the same way,
by a reviewer who had no part in it and worked from the requirements, the change request and the
specification alone. Findings C1 to C8 are that review's. C9 was found by the bench on the first gated RTL,
before the review, and C10 on the first trial layout. The comparison is the gating comparison of the
verification document, which runs the gated RTL against the same RTL with every gate held open over all
twelve bench runs.

.. list-table:: Findings on the clock gating
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Release 1.0's subtree below the trunk took 2.256 ns routed. A gate of 0.5 ns in front of an equally
       deep subtree gives 0.74 + 0.5 + 2.256 = 3.496 ns, 4 ps inside the target, and the 0.254 ns that
       release 1.0 grew from the tree stage to the release run would take a tree that just meets 3.25 ns at
       that stage to 3.504 ns.
     - medium
     - The gates sit at the root, and no gated subtree is deeper than the trunk's. The budget gives the gate
       0.35 to 0.42 ns at its real load, and only the routed, extracted figure counts as an attempt.
     - run record Clock gates in the tree; the clock measurement of the sign-off run
   * - C2
     - The power estimate prices each gate at a 60 fF load, while the budget has it drive a subtree root
       like the trunk buffer. Either a driver stage follows the gate (0.74 + 0.42 + 0.3 + 2.256 =
       3.716 ns), or the delay figure does not apply.
     - medium
     - The tree builder puts a subtree root behind each gate and balances the branches. The measured gate
       loads, delays and the gates' own power come from the layout and the sign-off run's power table.
     - run record Clock gates in the tree; power breakdown of the release 1.1 sign-off run
   * - C3
     - With ENABLE low the plan said that the gates opened for "a few cycles" of DRAIN and FINISH, while
       FINISH waits about 512 cycles for the measured table's clearing.
     - medium
     - The compute enable is high only in DRAIN, the sweeps, FINAL and the frame-start cycle, so FINISH is
       closed. The clearing counter and address are in the sequencer, on the free clock.
     - gating comparison over all runs; gate activity check
   * - C4
     - A GRANT read decoded with the last step of the final sweep takes a bubble that reaches the write-back
       eight cycles later. If the bubble were held in a gated lane stage, the read would never be served
       once the gate closed.
     - medium
     - No fault in the RTL: the bubble and its slot are held by the core's table access logic on the free
       clock, and FINAL ends only with nothing in flight. The specification now says so.
     - gating comparison over the bus run, which accesses the tables during sweeps
   * - C5
     - The SRAM figure adds the 4 mW a macro of the limits to the 26.493 mW of their Liberty views, so the
       percentages of the saving depend on that basis.
     - low
     - The specification states that every power figure and the 80.0 mW goal are on the basis of the
       sign-off command's power figure.
     - power check of the sign-off run
   * - C6
     - The estimate named an over-count of about 0.4 mW from data activity but did not subtract it, and the
       counters' closed share of "about 95%" could not be checked.
     - low
     - The estimate subtracts it (about 77.1 mW). The closed share of each gate is measured in the workload
       by the gate activity check, against the share that the verification document states.
     - gate activity check
   * - C7
     - Behind the root and a gate of 0.35 to 0.5 ns, the shallow search subtree would arrive more than 0.6 ns
       before the latest register, so it needs padding.
     - low
     - The tree builder puts the delay ahead of the search gate, where it runs in every cycle. The
       specification says so, and the measured power includes it.
     - clock measurement (skew within clk_core); power check
   * - C8
     - The 67 settings registers were left ungated "against the complexity of a second bus-driven enable",
       although by the plan's own figures they draw about 0.25 mW and are idle over 99% of the time.
     - low
     - The register gate clocks the settings, the counters, the latency maximum and the held request and
       response (449 registers), on the exact conditions under which they load.
     - bench runs bus and limits; gating comparison; gate activity check
   * - C9
     - The bus run read FACTOR as 0 after reset, not 0x10101010. The synchronized reset starts low without a
       falling edge in simulation, so the settings behind a closed gate never took their reset values.
     - high
     - Every gate is open while rst_core_n holds the domain in reset, so the registers behind it also
       reset at a clock edge.
     - bench run bus; gate-level runs of the sign-off command from random and all-ones starts
   * - C10
     - With the gates placed next to their registers, the tree builder balanced every register to the
       latest gated branch, and clk_core insertion read 3.368 to 3.516 ns at the tree stage.
     - high
     - The gates moved to the root fence, on the core mux output ahead of the trunk: 2.974 to 3.171 ns at
       the tree stage on the same flow.
     - run record Clock gates in the tree

Release 1.2
-----------

The plan of the capture mode (specification, sections Modes and Timing of the test modes) had one review by
reading, whose findings are D1 to D5. G1 and G2 are findings of a review of release 1.1 that came with it.

.. list-table:: Findings on the capture mode
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The flow gave both test ports one level a mode, so capture (test_mode 1, scan_en free) could not be
       listed, and a level of 1 would have timed a second shift. The flow sized scan_en's fanout after each
       stage's last timing repair (792 cells at the tree stage in release 1.1), and that sizing stopped at a
       delay cell, so hold repair on scan_en in capture would have been undone or left half sized.
     - medium
     - Each mode lists the level of each port that it holds. The test controls' fanout is repaired and sized
       before the timing repair of each stage, and the sizing passes through delay cells without resizing
       them. test_mode is still constant in every mode, scan_en only in func and shift.
     - stage reports of every mode; the sign-off run's electrical and slack checks in capture
   * - D2
     - The tree builder pads a changed delay line again, and the hclk handshake runs both ways (bus_req,
       bus_addr, bus_wdata and bus_write toward the core, bus_ack, core_ready, bus_rdata and bus_error back),
       so a tree move that helps hold one way hurts the other and is redone by the next build.
     - medium
     - Hold misses between trees in capture are fixed by delay on the data path, by the flow's hold repair.
     - sign-off slack in capture at ss and ff; clock-pair table, capture section
   * - D3
     - The func reset exception carried into capture makes rst_us_n and rst_map_n asynchronous there, and no
       crossing entry covers capture, so the crossings check fails. Not carrying it leaves the integration
       notes wrong, which said that the resets need no clock relation at the chip.
     - medium
     - Capture times both resets as inputs at the port budget against test_clk with no exception, and the
       integration notes say that the chip must drive them within that budget, or hold them, during a scan
       test.
     - sign-off crossings, constrained and slack checks in capture
   * - D4
     - The chip model wires scan_en to the copies as a static pin, so a capture view that times scan_en fails
       the chip's timing on a setup arc with no timed path.
     - low
     - The chip's capture SDC gives scan_en an input delay against test_clk, and a chip test drops it.
     - ``make chip-sta`` in capture; chip tests
   * - D5
     - With scan_en free in capture, the four gates' test enables become port-path endpoints, and their clock
       pins sit 1.5 to 2.0 ns ahead of the registers' mean at ss, outside the 1.5 ns window of the port
       registers if the sign-off command counts them.
     - open, settled by trial
     - A trial of the sign-off timing with capture on the routed layout of release 1.1 passed the clocks check
       (port skew 0.145 ns at ss over 5,492 port registers), so the gates are not counted, and scan_en is
       timed in capture.
     - trial run, run record Capture mode; sign-off clocks check in capture
   * - G1
     - The gating checks of release 1.1 had no negative test, so a check that never fails could not be told
       from one that passes.
     - medium
     - Each gating check is shown to fail on a bad input: an enable delayed past the gate's setup, and a
       layout without one of the four gates.
     - gating check tests
   * - G2
     - The release run of release 1.1 was made in a checkout with no locked files beside it, so its verdict
       lists the lock check as not applicable.
     - low
     - The release run of release 1.2 is made from a clean checkout with the locked files beside it, as CI has
       them.
     - release run record of release 1.2

Release 1.3
-----------

The plan of the idle-threshold change (specification, sections Allocation rules and Engineering change of
release 1.3) had one review by reading, whose findings are E1 to E5.

.. list-table:: Findings on the idle-threshold change
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A busy share above a fifth has no steady grant. With a quarter, a source of 400 bytes a frame has target
       63 words and 104 idle bytes, counts as busy (416 < 504), doubles to 126 and then 252 words, steps down to
       65 and is multiplied again, forever.
     - high
     - The shares are an eighth and below (IDLE 0 to 3), under the fifth that the step-down target leaves idle.
     - ``usage``: a steady source settles between ``t`` and ``t + 1`` at each IDLE value
   * - E2
     - The bench has twelve runs, the most that the sign-off command takes, so a new run fails the design check.
     - high
     - The new cases go into the usage, bus and resets runs.
     - sign-off design and bench checks of the change's configuration
   * - E3
     - The bus run writes ones to CTRL and expects 0x3, which the patched RTL reads as 0xF.
     - medium
     - The patched testbench expects 0xF. This is the one release 1.2 check that changes.
     - ``bus``; the bench of release 1.2 fails on the patched RTL at that check alone
   * - E4
     - The frozen check's placement item fails on any start cell that the change removes or that legalization
       moves after a resize, and its clock-tree item on a new sink or clock buffer.
     - high
     - The stage locks every start cell and leaves it untouched, so none is moved or resized. The removed cells
       and the four new flops stand in the except list of the frozen table, grouped by cause, and the goals of
       the configuration bound every count.
     - sign-off frozen and goals checks of the change
   * - E5
     - The four new flops make the clk_core chains longer than the 564 shift edges that the integration notes
       give the chip, and the chain list of the frozen layout is one flop short for the change.
     - medium
     - The new flops go into clk_core chains only, the chains of 563 flops first. The stage writes its own
       chain list, which the chain check, the scan shift and the four-state check of the change read, and the
       integration notes give the new lengths.
     - chain check and scan shift on the change's layout; integration notes, section Scan chains

Release 1.4
-----------

The plan of the finishing stage (specification, section Finishing stage of release 1.4) had one review by reading,
whose findings are F1 to F4.

.. list-table:: Findings on the spare cells, decaps and fill
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A spare flop with a tied clock pin is an unclocked register pin to the timer, so 27 of them fail the
       constrained check in every mode.
     - high
     - Each spare flop is clocked from the nearest ungated clk_core leaf net, held in reset by its tie cell, and
       excepted in the frozen table as a new sink of the tree.
     - sign-off constrained and frozen checks of the stage; spare check (every spare flop on a clock net)
   * - F2
     - Decaps are about 85% li1. With 40% cell cover and decaps in 95% of the free sites a window reaches about
       71% li1, over the 60% maximum, which the sign-off deck's whole-die figure (about 54%) does not show.
     - high
     - Decaps are budgeted per 70 um tile against both FOM and li1, with the kit's ef decap of 52% li1 where FOM
       is wanted and the fd decaps only where li1 is short. Windows that cannot meet FOM beside the SRAMs are
       listed with their figure.
     - density measurement of every window on the final GDS
   * - F3
     - The platform's fill rules put no met1 fill between the 2.72 um rails and bring met5 to about 26% against
       45%.
     - high
     - Shapes and spacing are chosen per layer: met1 bars between the rails, met2 bars on the tracks, both
       clipped to the minimum spacing beside other metal, and met5 bars along the straps. Every window of met1 to
       met5 is in range (lowest met1 36.5%, met5 47.4%); FOM, which no metal fill reaches, stays listed.
     - density measurement and fill-rule check on the final GDS
   * - F4
     - A grid over the logic band alone leaves the capture flops and address drivers along the macro faces up to
       about 560 um from a spare, and a gate on an SRAM pin net must sit within about 70 um of it.
     - medium
     - Clusters also stand at every macro face, in a fence of the face where one has room outside the spans
       under the start's met1 (28 faces) and just outside the fences otherwise (4), and coverage is measured as
       Manhattan distance from every logic cell.
     - spare check (one cluster for each macro face, worst distance)

Release 1.5
-----------

The plan of the metal-only change (specification, section Metal-only change of release 1.5) had one review by
reading, whose findings are M1 to M4.

.. list-table:: Findings on the metal-only change of the abandonment term
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - No cell may be added or resized, so nothing repairs a slow net. A cone halfway between two clusters is
       about 280 um from a spare, and the wire there and back is about 49 fF. At ss a nor2_1 then rises in about
       1.5 ns, inv_1, nand2_1 and mux2_1 give 0.6 to 0.7 ns, o21ai_1 and a21oi_1 pass their own maximum load,
       and an sdfrtp_1 that gains such a branch gives about 0.75 ns, against the limit of 0.40 ns.
     - high
     - The rewiring and its cluster are chosen by the slew at ss of every changed net on its planned route, with
       20% margin (0.32 ns). The term gate lies 73 um from cluster spare_g25, whose nand2 and o21ai build the
       new term beside its buf_4, and the buf_4 drives the long wire to the gate. Each existing net that gains a
       branch was chosen among the nets of its function by its driver's slew with the branch.
     - the plan's slew table; sign-off electrical and timing checks of the change at ss and ff in every mode;
       the stage's report of the changed nets
   * - M2
     - An overfull frame whose first enabled allocation already passes the capacity has no structure. A
       map-side reset during its final sweep, before the drop point, still finds grants to come, so the map is
       abandoned and ABANDONED counts one although no structure was ever sent. A frame with ENABLE high and
       every allocation disabled behaves the same. The sequencer cannot know earlier that no structure will come.
     - medium
     - The specification defines remaining grants by the sweep's progress and the two registers, so such a map
       counts as abandoned, and the model and testbench follow that definition.
     - the testbench's empty-map reset cases
   * - M3
     - Releases 1.3 and 1.4 also stop DROPPED at a reset after the last hand-over. In a frame of 300 enabled
       allocations with ten-word floors the map holds 243 structures and 57 are dropped, and a reset 20 cycles
       after the last hand-over leaves DROPPED at about 21, so "DROPPED counts the same allocations" was wrong.
     - medium
     - The specification states what releases 1.3 and 1.4 count (ABANDONED one too many, DROPPED short), as do
       the integration notes. The reset cases use a drop point with many enabled allocations after it, and
       check DROPPED.
     - the testbench's reset cases around the last hand-over, which fail on the release 1.4 RTL on both counters
   * - M4
     - The 8,192-cycle limit can fall in the cycle in which the crossing takes the last grant. LATENCY_LAST is
       then set while the old term still sees a grant in the hand-over register, so the map is counted as
       abandoned and the crossing flushed, although the map is complete.
     - medium
     - A last grant handed over in the current cycle counts as done, one more input of the term. The limit is
       tested in the cycle before, of and after the last hand-over.
     - the testbench's limit cases, with map_ready held low so that the last hand-over falls in each of those
       cycles

Release 1.6
-----------

The plan of the SRAM clock gates (specification, section SRAM clock gates) had one review by reading, whose
findings are G1 to G4 of this section. They are not the G1 and G2 of section Release 1.2, and other documents
cite them with this section's title.

.. list-table:: Findings on the SRAM clock gates
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The kit's macro stores csb at the rising edge and keeps its word line on (clock low, select stored)
       until the port's next rising edge. A gate that passes only selected edges leaves the access open. After
       one usage record, port 0 writes the new sum into the row that port 1 still holds open, and each frame's
       clearing writes word 510 on port 0 while port 1 still holds it from lane 0's read.
     - high
     - Each gate also passes the one edge after each run of selected edges: the enable is the select of the
       pin driver ORed with a copy of it one cycle later, from a flop on the free clock that resets to
       deselected.
     - the open-access check of the macro models and the wrappers' assertion in every bench run; the gate
       variants target, on which both fail with the closing term removed from one gate
   * - G2
     - rst_core_n in mid-sweep sets the pin drivers deselected and closes the gate at once, so an access stays
       open through the reset and the 512 clearing cycles, which then write into it. Power-up and scan exit
       leave the macro's select flops anywhere.
     - high
     - Every SRAM gate is open while rst_core_n is asserted, so the deselected pin drivers close any access.
       A scan test must be followed by rst_core_n before functional use (integration notes, section SRAM clock
       gates).
     - the wrapper assertion in the bench's resets run; the gate variants target, whose wrapper reset bench
       fails on both checks with the reset term removed (no bench run holds a reset during an open port 1
       access, verification document, section Weaknesses)
   * - G3
     - The release 1.5 tree reaches its sinks at 2.947 to 3.245 ns at ss (3.107 to 3.387 ns with the fill
       seen), and a gate at a single pin adds 0.27 to 0.35 ns, so a gate beside its pin lands at about 3.52 to
       3.60 ns against 3.5 ns. A sink insertion delay given to the builder only delays every register.
     - medium
     - The 16 gates stand in the clock root fence with the four older ones, each with a subtree of its own to
       its macro pin, built and balanced against the trunk.
     - the clock measurement of the own checks on the routed and finished layouts (macro pins counted as
       sinks), with the fill seen on the finished one; the gating checks of all 20 gates
   * - G4
     - The macro models act only at edges, the kit model's collision warning needs a clk1 edge, the lockstep
       run agrees in either model and the activity check measures only closed time, so a gate that misses the
       closing edge passes every planned check.
     - medium
     - The macro models hold an access open from its selected edge to that port's next rising edge and fail a
       run on a write into a row that the other port holds open or a read of a row that an open write holds.
       The wrappers assert that each selected edge is followed by a passed edge. Each check is seen to fail
       once.
     - the gate variants target (``make gate-variants``), outside CI
