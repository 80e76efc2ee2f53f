module dba_gate_activity (
  input logic clk,
  input logic gate,
  input logic test_enable,
  input logic clk_gated
);

  logic rst_n;
  logic frame_start;
  logic busy;

  // The frame and the reset are read through upward references into dba, so that the one monitor serves every
  // gate wherever it sits.
  assign rst_n = u_core.u_sequencer.rst_n;
  assign frame_start = u_core.u_sequencer.frame_start;
  assign busy = u_core.u_sequencer.st_running;

  // cycles of whole frames, from the first frame start after reset to the last one
  bit     in_frame = 1'b0;
  longint frame_cycles = 0;
  longint frame_closed = 0;
  longint frame_busy = 0;
  longint frames = 0;
  longint cycles = 0;
  longint closed = 0;
  longint busy_cycles = 0;

  // every edge of the run, from power-up on
  longint run_edges = 0;
  longint run_passed = 0;

  // every edge that the gate passes or stops must agree with the enable that it latched
  bit     pulse_seen = 1'b0;
  bit     pulse_due = 1'b0;
  bit     judge_pulse = 1'b0;
  longint disagreements = 0;

  // The latch holds the enable that was there at the rising edge, so each edge is judged by the values seen
  // here, before the registers behind the enable load.
  always @(posedge clk) begin
    run_edges++;
    pulse_due = !(gate === 1'b0 && test_enable === 1'b0);
    if (rst_n !== 1'b1) begin
      in_frame = 1'b0;
    end else if (frame_start === 1'b1) begin
      if (in_frame) begin
        frames++;
        cycles += frame_cycles;
        closed += frame_closed;
        busy_cycles += frame_busy;
      end
      in_frame = 1'b1;
      frame_cycles = 0;
      frame_closed = 0;
      frame_busy = 0;
    end
    if (in_frame) begin
      frame_cycles++;
      frame_closed += !pulse_due;
      frame_busy += (busy === 1'b1);
    end
    judge_pulse = in_frame;
  end

  always @(posedge clk_gated)
    pulse_seen = 1'b1;

  // the gated edge follows the clock's by a few deltas, so it is looked for half a cycle later
  always @(negedge clk) begin
    run_passed += pulse_seen;
    if (judge_pulse && pulse_seen != pulse_due)
      disagreements++;
    judge_pulse = 1'b0;
    pulse_seen = 1'b0;
  end

  final begin
    $display("gate activity: %m: %0d frames, %0d cycles, %0d closed, %0d busy, %0d edges against the enable",
             frames, cycles, closed, busy_cycles, disagreements);
    $display("gate run: %m: %0d edges, %0d passed", run_edges, run_passed);
  end

endmodule

// edges of one SRAM port over the whole run: selected, closing (the first after a run of selected edges),
// in reset and neither, and passed by the port's gate
module dba_port_activity #(parameter string GATE = "") (
  input logic clk,
  input logic rst_n,
  input logic select_n,
  input logic clk_gated
);

  longint edges = 0;
  longint selected = 0;
  longint closing = 0;
  longint in_reset = 0;
  longint passed = 0;
  bit     was_selected = 1'b0;
  bit     pulse_seen = 1'b0;

  // select_n is read before the pin driver loads, so it is the select that the macro takes at this edge
  always @(posedge clk) begin
    edges++;
    if (select_n === 1'b0)
      selected++;
    else if (was_selected)
      closing++;
    else if (rst_n !== 1'b1)
      in_reset++;
    was_selected = (select_n === 1'b0);
  end

  always @(posedge clk_gated)
    pulse_seen = 1'b1;

  always @(negedge clk) begin
    passed += pulse_seen;
    pulse_seen = 1'b0;
  end

  final
    $display("port activity: %s: %0d edges, %0d selected, %0d closing, %0d in reset, %0d passed",
             GATE, edges, selected, closing, in_reset, passed);

endmodule

bind dba_clock_gate dba_gate_activity u_activity (
  .clk         (u_cell.CLK),
  .gate        (u_cell.GATE),
  .test_enable (u_cell.SCE),
  .clk_gated   (u_cell.GCLK)
);


// The ports are reached by name from dba_core, so that a wrapper whose module a test has renamed is still
// counted.
module dba_sram_port_activity;

  dba_port_activity #("u_core.u_sla_bank0.u_gate0") u_sla_bank0_0 (
    u_sla_bank0.clk, u_sla_bank0.rst_n, u_sla_bank0.select0_n, u_sla_bank0.clk0_gated);
  dba_port_activity #("u_core.u_sla_bank0.u_gate1") u_sla_bank0_1 (
    u_sla_bank0.clk, u_sla_bank0.rst_n, u_sla_bank0.select1_n, u_sla_bank0.clk1_gated);
  dba_port_activity #("u_core.u_sla_bank1.u_gate0") u_sla_bank1_0 (
    u_sla_bank1.clk, u_sla_bank1.rst_n, u_sla_bank1.select0_n, u_sla_bank1.clk0_gated);
  dba_port_activity #("u_core.u_sla_bank1.u_gate1") u_sla_bank1_1 (
    u_sla_bank1.clk, u_sla_bank1.rst_n, u_sla_bank1.select1_n, u_sla_bank1.clk1_gated);
  dba_port_activity #("u_core.u_grant_bank0.u_gate0") u_grant_bank0_0 (
    u_grant_bank0.clk, u_grant_bank0.rst_n, u_grant_bank0.select0_n, u_grant_bank0.clk0_gated);
  dba_port_activity #("u_core.u_grant_bank0.u_gate1") u_grant_bank0_1 (
    u_grant_bank0.clk, u_grant_bank0.rst_n, u_grant_bank0.select1_n, u_grant_bank0.clk1_gated);
  dba_port_activity #("u_core.u_grant_bank1.u_gate0") u_grant_bank1_0 (
    u_grant_bank1.clk, u_grant_bank1.rst_n, u_grant_bank1.select0_n, u_grant_bank1.clk0_gated);
  dba_port_activity #("u_core.u_grant_bank1.u_gate1") u_grant_bank1_1 (
    u_grant_bank1.clk, u_grant_bank1.rst_n, u_grant_bank1.select1_n, u_grant_bank1.clk1_gated);
  dba_port_activity #("u_core.u_history_bank0.u_gate0") u_history_bank0_0 (
    u_history_bank0.clk, u_history_bank0.rst_n, u_history_bank0.select0_n, u_history_bank0.clk0_gated);
  dba_port_activity #("u_core.u_history_bank0.u_gate1") u_history_bank0_1 (
    u_history_bank0.clk, u_history_bank0.rst_n, u_history_bank0.select1_n, u_history_bank0.clk1_gated);
  dba_port_activity #("u_core.u_history_bank1.u_gate0") u_history_bank1_0 (
    u_history_bank1.clk, u_history_bank1.rst_n, u_history_bank1.select0_n, u_history_bank1.clk0_gated);
  dba_port_activity #("u_core.u_history_bank1.u_gate1") u_history_bank1_1 (
    u_history_bank1.clk, u_history_bank1.rst_n, u_history_bank1.select1_n, u_history_bank1.clk1_gated);
  dba_port_activity #("u_core.u_usage_even.u_gate0") u_usage_even_0 (
    u_usage_even.clk, u_usage_even.rst_n, u_usage_even.select0_n, u_usage_even.clk0_gated);
  dba_port_activity #("u_core.u_usage_even.u_gate1") u_usage_even_1 (
    u_usage_even.clk, u_usage_even.rst_n, u_usage_even.select1_n, u_usage_even.clk1_gated);
  dba_port_activity #("u_core.u_usage_odd.u_gate0") u_usage_odd_0 (
    u_usage_odd.clk, u_usage_odd.rst_n, u_usage_odd.select0_n, u_usage_odd.clk0_gated);
  dba_port_activity #("u_core.u_usage_odd.u_gate1") u_usage_odd_1 (
    u_usage_odd.clk, u_usage_odd.rst_n, u_usage_odd.select1_n, u_usage_odd.clk1_gated);

endmodule

bind dba_core dba_sram_port_activity u_port_activity ();
