diff -ru a/tb/dba_tb.sv b/tb/dba_tb.sv
--- a/tb/dba_tb.sv
+++ b/tb/dba_tb.sv
@@ -2392,8 +2392,197 @@
     check_registers("frame after the IDLE write");
   endtask
 
+  // ABANDONED, DROPPED and OVERFULL of one case count from zero
+  task automatic clear_map_counts();
+    reg_write(ADDR_ABANDONED, 32'h0);
+    reg_write(ADDR_DROPPED, 32'h0);
+    reg_write(ADDR_OVERFULL, 32'h0);
+  endtask
+
+  task automatic check_map_counts(string where, int abandoned, int dropped, int overfull, int latency);
+    bit [31:0] value[4];
+    string names[4];
+    int expected[4];
+    names = '{"ABANDONED", "DROPPED", "OVERFULL", "LATENCY_LAST"};
+    expected = '{abandoned, dropped, overfull, latency};
+    reg_read(ADDR_ABANDONED, value[0]);
+    reg_read(ADDR_DROPPED, value[1]);
+    reg_read(ADDR_OVERFULL, value[2]);
+    reg_read(ADDR_LATENCY_LAST, value[3]);
+    $display("%s: ABANDONED %0d, DROPPED %0d, OVERFULL %0d, LATENCY_LAST %0d", where, value[0], value[1], value[2],
+             value[3]);
+    foreach (value[i])
+      if (int'(value[i]) != expected[i])
+        fail($sformatf("%s: %s expected %0d, read %0d", where, names[i], expected[i], value[i]));
+  endtask
+
+  // map_ready falls six structures before the end of an overfull map. the map port, the map builder's entry,
+  // both crossing entries and the hand-over register then fill, and the final sweep waits at the drop point
+  // with the last grant pending. map_ready raised after the clk_map edge of cycle E frees a crossing entry:
+  // the crossing takes the grant before the last in cycle E + 4, the sweep passes the drop point in the same
+  // cycle, and the last grant is handed over in cycle E + 6.
+  localparam int STALL_STRUCTURES = 6;
+  localparam int LAST_HANDOVER_DELAY = 6;
+
+  task automatic stall_at_drop_point(expected_map entry);
+    hold_last = 1'b1;
+    hold_count = STALL_STRUCTURES;
+    while (!ready_force_low)
+      @(core_edge);
+    hold_last = 1'b0;
+    hold_count = 1;
+    if (entry.received != entry.candidates[0].structures.size() - STALL_STRUCTURES || !entry.candidates[0].overfull)
+      fail("bench: map_ready did not fall six structures before the end of an overfull map");
+  endtask
+
+  task automatic raise_ready_after(longint rise_edge);
+    while (cycle < rise_edge - 2)
+      @(map_edge_event);
+    if (cycle != rise_edge - 2)
+      fail($sformatf("bench: clk_map edge expected in cycle %0d, seen in %0d", rise_edge - 2, cycle));
+    ready_force_low = 1'b0;
+  endtask
+
+  // the synchronized rst_map_n acts at the third clk_map edge after the fall, and the core sees it one cycle later
+  task automatic map_reset_acting_at(longint acts);
+    while (cycle < acts - 6)
+      @(map_edge_event);
+    if (cycle != acts - 6)
+      fail($sformatf("bench: clk_map edge expected in cycle %0d, seen in %0d", acts - 6, cycle));
+    #(quarter);
+    rst_map_n = 1'b0;
+    reset_change_cycle = cycle;
+    repeat (6)
+      @(core_edge);
+    #(quarter);
+    rst_map_n = 1'b1;
+    reset_change_cycle = cycle;
+  endtask
+
+  // rst_map_n at its minimum length, acting at the clk_map edge that opens the cycle `offset` cycles from the
+  // last hand-over. acting at the edge before, the core sees the reset while the last grant still waits, and
+  // the map is abandoned after the sweep has passed the drop point, which DROPPED counts. from the hand-over's
+  // own edge on, no grant remains: the map is cut at the port but complete in the core.
+  task automatic map_reset_at_handover(int offset);
+    expected_map entry;
+    dba_frame frame;
+    longint rise_edge;
+    longint handover;
+    bit [31:0] latency_before;
+    int structures;
+    int kept;
+    string where;
+    where = $sformatf("rst_map_n acting %0d cycles from the last hand-over", offset);
+    clear_map_counts();
+    reg_read(ADDR_LATENCY_LAST, latency_before);
+    wait_sof();
+    entry = maps[$];
+    stall_at_drop_point(entry);
+    frame = entry.candidates[0];
+    structures = frame.structures.size();
+    wait_cycles(200);
+    @(map_edge_event);
+    rise_edge = cycle + 2;
+    handover = rise_edge + LAST_HANDOVER_DELAY;
+    raise_ready_after(rise_edge);
+    if (offset < 0) begin
+      expect_abandon(1'b1, 1'b1);
+      expected_dropped++;
+    end else begin
+      entry.cut = 1'b1;
+      entry.may_abandon = 1'b1;
+      latency_known = 1'b1;
+      latency_high = int'(handover - entry.start_cycle);
+      latency_low = latency_high;
+    end
+    map_reset_acting_at(handover + offset);
+
+    // the framer takes the structure offered at the edge where the reset acts, and nothing after it
+    kept = structures - 3 + offset / 2;
+    wait_until(handover + 40);
+    if (entry.received != kept || entry.complete)
+      fail($sformatf("%s: %0d of %0d structures taken, %0d expected", where, entry.received, structures, kept));
+    wait_until(handover + 800);
+    if (offset < 0)
+      check_map_counts(where, 1, 1, 1, latency_before);
+    else
+      check_map_counts(where, 0, frame.dropped, 1, latency_high);
+    check_registers(where);
+  endtask
+
+  // map_ready low from six structures before the end, so that the last hand-over falls `offset` cycles from the
+  // frame's 8,192nd cycle. a last grant still waiting at the limit is abandoned with the sweep short of the drop
+  // point; one taken in that cycle or before completes the map. map_ready still low at the limit and raised a
+  // clk_map cycle or more after it finds the crossing emptied, so only the map port and the map builder's entry
+  // follow.
+  task automatic limit_at_handover(int offset);
+    expected_map entry;
+    dba_frame frame;
+    longint handover;
+    bit [31:0] latency_before;
+    int structures;
+    int taken;
+    string where;
+    where = $sformatf("last hand-over %0d cycles from the abandon point", offset);
+    clear_map_counts();
+    reg_read(ADDR_LATENCY_LAST, latency_before);
+    wait_sof();
+    entry = maps[$];
+    stall_at_drop_point(entry);
+    frame = entry.candidates[0];
+    structures = frame.structures.size();
+    handover = entry.start_cycle + ABANDON_CYCLES + offset;
+    if (offset > 0)
+      expect_abandon(1'b1, 1'b1);
+    raise_ready_after(handover - LAST_HANDOVER_DELAY);
+    wait_until(entry.sof_cycle + ABANDON_CYCLES + 700);
+    if (offset > 0) begin
+      // the grant before the last is taken at the limit, and reaches the map builder ahead of the flush
+      if (offset != 2 && offset < 8)
+        fail($sformatf("bench: no structure count for a hand-over %0d cycles after the limit", offset));
+      taken = (offset == 2) ? structures - 1 : structures - STALL_STRUCTURES + 2;
+      if (entry.received != taken || entry.complete)
+        fail($sformatf("%s: %0d of %0d structures taken, %0d expected", where, entry.received, structures, taken));
+      check_map_counts(where, 1, 0, 1, latency_before);
+    end else begin
+      if (!entry.complete)
+        fail($sformatf("%s: map of %0d structures not complete, %0d taken", where, structures, entry.received));
+      latency_high = ABANDON_CYCLES + offset;
+      latency_low = latency_high;
+      check_map_counts(where, 0, frame.dropped, 1, latency_high);
+    end
+    check_registers(where);
+  endtask
+
+  // STATUS bit 2 takes the frame's overfull flag where its search ends and the final sweep begins. rst_map_n
+  // falls at once and acts within a few clk_map cycles, long before the sweep reaches an enabled allocation.
+  task automatic map_reset_in_final_sweep(bit overfull, string where);
+    expected_map entry;
+    bit [31:0] value;
+    bit [31:0] latency_before;
+    longint accepted;
+    clear_map_counts();
+    reg_read(ADDR_LATENCY_LAST, latency_before);
+    wait_sof();
+    entry = maps[$];
+    accepted = structures_accepted;
+    do
+      reg_read(ADDR_STATUS, value);
+    while (value[2] != overfull && cycle < entry.sof_cycle + COMPUTE_CYCLES);
+    if (value[2] != overfull)
+      fail($sformatf("bench: STATUS bit 2 did not turn %0d in the frame", overfull));
+    expect_abandon(1'b1, 1'b1);
+    pulse_map_reset(3, quarter);
+    wait_until(entry.sof_cycle + 3000);
+    if (structures_accepted != accepted)
+      fail($sformatf("%s: %0d structures on the map port", where, structures_accepted - accepted));
+    check_map_counts(where, 1, 0, int'(overfull), latency_before);
+    check_registers(where);
+  endtask
+
   task automatic run_map();
-    watchdog_cycles = 150000;
+    int dropped_maps;
+    watchdog_cycles = 200000;
     power_up();
     provision(0, 100, 3, 2, 60, 40, 37);
     write_settings(run_settings(0, 1, 100, 2));
@@ -2505,11 +2694,38 @@
     wait_next_map();
     check_registers("map_ready bursts on unequal grants");
     check_tables(0, 100, "map run end");
+
+    // RESERVE written during a computation waits for the next frame start
+    ready_mode = READY_HIGH;
+    reg_write(ADDR_MIN_GRANT, 32'd10);
+    wait_sof();
+    wait_cycles(300);
+    reg_write(ADDR_RESERVE, 32'd2000);
+    wait_map_done();
+    if (maps[$].received != 100)
+      fail($sformatf("map of %0d structures in the frame in which RESERVE was written, 100 expected",
+                     maps[$].received));
+    check_registers("RESERVE written in mid-frame");
+
+    // rst_map_n around the last hand-over of an overfull map of 41 structures and 59 dropped allocations
+    dropped_maps = framer_dropped_maps;
+    map_reset_at_handover(-2);
+    map_reset_at_handover(0);
+    map_reset_at_handover(2);
+    reg_write(ADDR_MIN_GRANT, 32'd0);
+    reg_write(ADDR_RESERVE, 32'd100);
+    clear_map_counts();
+    wait_next_map();
+    if (framer_dropped_maps != dropped_maps + 3)
+      fail($sformatf("framer dropped %0d maps cut around the last hand-over, 3 expected",
+                     framer_dropped_maps - dropped_maps));
+    check_registers("map after the resets around the last hand-over");
   endtask
 
   task automatic run_stall();
     longint stall_start;
-    watchdog_cycles = 60000;
+    int dropped_maps;
+    watchdog_cycles = 100000;
     power_up();
     provision(0, 64, 4, 2, 40, 30, 20);
     write_settings(run_settings(0, 2, 200, 4));
@@ -2533,6 +2749,21 @@
     check_registers("first map after the stall");
     wait_next_map();
     check_registers("stall run end");
+
+    // the abandon point around the last hand-over of an overfull map of 10 structures and 54 dropped allocations
+    reg_write(ADDR_RESERVE, 32'd2000);
+    dropped_maps = framer_dropped_maps;
+    limit_at_handover(2);
+    limit_at_handover(0);
+    limit_at_handover(-2);
+    limit_at_handover(400);
+    reg_write(ADDR_RESERVE, 32'd200);
+    clear_map_counts();
+    wait_next_map();
+    if (framer_dropped_maps != dropped_maps + 2)
+      fail($sformatf("framer dropped %0d maps around the abandon point, 2 expected",
+                     framer_dropped_maps - dropped_maps));
+    check_registers("map after the abandon point cases");
   endtask
 
   task automatic run_realign();
@@ -2774,7 +3005,7 @@
   task automatic run_floors();
     longint start;
     int id;
-    watchdog_cycles = 135000;
+    watchdog_cycles = 180000;
     power_up();
     for (int i = 200; i < 264; i++) begin
       write_sla(i, sla((i - 200) / 8, (i % 4 == 0) ? 8 : 0, 250, i % 4));
@@ -2876,6 +3107,27 @@
     wait_next_map();
     check_registers("floors run end");
     check_tables(200, 64, "floors run end");
+
+    // rst_map_n in the final sweep of maps that turn out empty: the first enabled allocation past the capacity,
+    // and ENABLE high with every allocation disabled
+    reg_write(ADDR_RESERVE, 32'd2500);
+    map_reset_in_final_sweep(1'b1, "rst_map_n before the drop point of an empty map");
+
+    // floors of 404 words against a capacity of 400, whose overhead of 24 words has bit 3 set. allocations 202
+    // and 203 form a step of two disabled allocations whose SLA words name other ONUs, and the burst of ONU 0
+    // goes on over them.
+    reg_write(ADDR_OVERHEAD, 32'd3);
+    write_sla(202, sla(30, 0, 0));
+    write_sla(203, sla(31, 0, 0));
+    reg_write(ADDR_RESERVE, 32'd2006);
+    wait_next_map();
+    if (!last_frame.overfull || last_frame.level != 0 || last_frame.bursts != 8)
+      fail("bench: floors of 404 words in 8 bursts do not overfill a capacity of 400");
+    check_registers("capacity four words under the floors");
+    for (int i = 200; i < 264; i++)
+      write_sla(i, 32'h0);
+    reg_write(ADDR_RESERVE, 32'd1898);
+    map_reset_in_final_sweep(1'b0, "rst_map_n in the final sweep with every allocation disabled");
   endtask
 
   task automatic run_provision();
@@ -3054,7 +3306,7 @@
     longint edge_number;
     longint released;
     longint accepted;
-    watchdog_cycles = 210000;
+    watchdog_cycles = 240000;
 
     // random start, then every reset together at its minimum length
     scramble(400);
@@ -3230,6 +3482,16 @@
     check_registers("rst_us_n with rst_map_n");
     wait_next_map();
     check_registers("resets run end");
+
+    // rst_core_n in the cycle after a missing-frame start, while its event is on the way to MISSED
+    drop_next_sof = 1'b1;
+    wait_sof();
+    wait_until(last_start_cycle + TIMEOUT_CYCLES);
+    if (!maps[$].missed || maps[$].start_cycle != cycle)
+      fail("bench: no missing-frame start in the planned cycle");
+    core_reset_at(0, quarter);
+    wait_core_ready(1'b1);
+    restart_small();
   endtask
 
   // a us_sof word at a later clk_us edge, outside the planned intervals
