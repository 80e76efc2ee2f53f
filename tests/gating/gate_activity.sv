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

  // every edge that the gate passes or stops must agree with the enable that it latched
  bit     pulse_seen = 1'b0;
  bit     pulse_due = 1'b0;
  bit     judge_pulse = 1'b0;
  longint disagreements = 0;

  // The latch holds the enable that was there at the rising edge, so each edge is judged by the values seen
  // here, before the registers behind the enable load.
  always @(posedge clk) begin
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
    if (judge_pulse && pulse_seen != pulse_due)
      disagreements++;
    judge_pulse = 1'b0;
    pulse_seen = 1'b0;
  end

  final
    $display("gate activity: %m: %0d frames, %0d cycles, %0d closed, %0d busy, %0d edges against the enable",
             frames, cycles, closed, busy_cycles, disagreements);

endmodule

bind dba_clock_gate dba_gate_activity u_activity (
  .clk         (u_cell.CLK),
  .gate        (u_cell.GATE),
  .test_enable (u_cell.SCE),
  .clk_gated   (u_cell.GCLK)
);
