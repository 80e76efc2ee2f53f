module dba #(parameter int CANDIDATES = 32) (
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        test_clk,
  input  logic        rst_core_n,
  input  logic        rst_us_n,
  input  logic        rst_map_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  input  logic        us_valid,
  input  logic [15:0] us_class,
  input  logic [8:0]  us_alloc,
  input  logic        us_start,
  input  logic        us_end,
  input  logic        us_sof,
  output logic        map_valid,
  input  logic        map_ready,
  output logic [63:0] map_data,
  output logic        map_first,
  output logic        map_last,
  input  logic        frame_sync,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp
);

  typedef struct packed {
    logic [11:0] scan_out;
    logic        map_valid;
    logic [63:0] map_data;
    logic        map_first;
    logic        map_last;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
  } ports_t;

  typedef struct packed {
    logic        select0_n;
    logic        write0_n;
    logic [3:0]  mask0;
    logic [8:0]  address0;
    logic [31:0] data0;
    logic        select1_n;
    logic [8:0]  address1;
  } sram_pins_t;

  // both copies
  ports_t open_ports;

  dba_gated #(.CANDIDATES(CANDIDATES)) u_gated (.*);

  dba_open #(.CANDIDATES(CANDIDATES)) u_open (
    .*,
    .scan_out  (open_ports.scan_out),
    .map_valid (open_ports.map_valid),
    .map_data  (open_ports.map_data),
    .map_first (open_ports.map_first),
    .map_last  (open_ports.map_last),
    .hrdata    (open_ports.hrdata),
    .hreadyout (open_ports.hreadyout),
    .hresp     (open_ports.hresp)
  );

  ports_t gated_ports;

  assign gated_ports = '{scan_out, map_valid, map_data, map_first, map_last, hrdata, hreadyout, hresp};

  // pins of the eight SRAM macros
  localparam int MACROS = 8;

  const string macro_names [MACROS] = '{"u_sla_bank0", "u_sla_bank1", "u_grant_bank0", "u_grant_bank1",
                                        "u_history_bank0", "u_history_bank1", "u_usage_even", "u_usage_odd"};

  sram_pins_t gated_pins [MACROS];
  sram_pins_t open_pins [MACROS];

`define DBA_SRAM_PINS(copy, macro) '{ \
    select0_n: copy.u_core.macro.u_ram.csb0, \
    write0_n:  copy.u_core.macro.u_ram.web0, \
    mask0:     copy.u_core.macro.u_ram.wmask0, \
    address0:  9'(copy.u_core.macro.u_ram.addr0), \
    data0:     copy.u_core.macro.u_ram.din0, \
    select1_n: copy.u_core.macro.u_ram.csb1, \
    address1:  9'(copy.u_core.macro.u_ram.addr1)}

  assign gated_pins[0] = `DBA_SRAM_PINS(u_gated, u_sla_bank0);
  assign gated_pins[1] = `DBA_SRAM_PINS(u_gated, u_sla_bank1);
  assign gated_pins[2] = `DBA_SRAM_PINS(u_gated, u_grant_bank0);
  assign gated_pins[3] = `DBA_SRAM_PINS(u_gated, u_grant_bank1);
  assign gated_pins[4] = `DBA_SRAM_PINS(u_gated, u_history_bank0);
  assign gated_pins[5] = `DBA_SRAM_PINS(u_gated, u_history_bank1);
  assign gated_pins[6] = `DBA_SRAM_PINS(u_gated, u_usage_even);
  assign gated_pins[7] = `DBA_SRAM_PINS(u_gated, u_usage_odd);

  assign open_pins[0] = `DBA_SRAM_PINS(u_open, u_sla_bank0);
  assign open_pins[1] = `DBA_SRAM_PINS(u_open, u_sla_bank1);
  assign open_pins[2] = `DBA_SRAM_PINS(u_open, u_grant_bank0);
  assign open_pins[3] = `DBA_SRAM_PINS(u_open, u_grant_bank1);
  assign open_pins[4] = `DBA_SRAM_PINS(u_open, u_history_bank0);
  assign open_pins[5] = `DBA_SRAM_PINS(u_open, u_history_bank1);
  assign open_pins[6] = `DBA_SRAM_PINS(u_open, u_usage_even);
  assign open_pins[7] = `DBA_SRAM_PINS(u_open, u_usage_odd);

`undef DBA_SRAM_PINS

  // comparison
  longint samples = 0;
  longint mismatches = 0;
  realtime first_seen [string];

  function automatic void differ(string clock, string what, string gated, string open);
    mismatches++;
    if (!first_seen.exists(what))
      first_seen[what] = $realtime;
    if (mismatches == 1)
      $error("gating compare: %s differs at the falling edge of %s, gated %s, open %s", what, clock, gated, open);
  endfunction

  // An idle port's address, mask and data are not compared, because the macro ignores them. A select that is
  // unknown counts as selected.
  function automatic void compare(string clock);
    samples++;
    if (gated_ports !== open_ports)
      differ(clock, "ports", $sformatf("%p", gated_ports), $sformatf("%p", open_ports));

    for (int i = 0; i < MACROS; i++) begin
      sram_pins_t gated = gated_pins[i];
      sram_pins_t open = open_pins[i];

      if ({gated.select0_n, gated.write0_n} !== {open.select0_n, open.write0_n})
        differ(clock, {macro_names[i], " csb0 web0"}, $sformatf("%b", {gated.select0_n, gated.write0_n}),
               $sformatf("%b", {open.select0_n, open.write0_n}));
      if (gated.select1_n !== open.select1_n)
        differ(clock, {macro_names[i], " csb1"}, $sformatf("%b", gated.select1_n), $sformatf("%b", open.select1_n));

      if (gated.select0_n !== 1'b1 && gated.address0 !== open.address0)
        differ(clock, {macro_names[i], " addr0"}, $sformatf("%h", gated.address0), $sformatf("%h", open.address0));
      if (gated.select0_n !== 1'b1 && gated.write0_n !== 1'b1 && {gated.mask0, gated.data0} !== {open.mask0, open.data0})
        differ(clock, {macro_names[i], " wmask0 din0"}, $sformatf("%h", {gated.mask0, gated.data0}),
               $sformatf("%h", {open.mask0, open.data0}));
      if (gated.select1_n !== 1'b1 && gated.address1 !== open.address1)
        differ(clock, {macro_names[i], " addr1"}, $sformatf("%h", gated.address1), $sformatf("%h", open.address1));
    end
  endfunction

  always @(negedge clk_core)
    compare("clk_core");

  always @(negedge hclk)
    compare("hclk");

  always @(negedge test_clk)
    compare("test_clk");

  final begin
    foreach (first_seen[what])
      $display("gating compare: %s first differs at %0t", what, first_seen[what]);
    $display("gating compare: %0d samples, %0d mismatches", samples, mismatches);
  end

endmodule

// every gate cell of the open copy reports whether its GATE pin is held at 1
module dba_gate_held_open (
  input logic gate
);

  final
    $display("gating compare: %s %m", (gate === 1'b1) ? "held open" : "not held open");

endmodule

bind dba_clock_gate_open dba_gate_held_open u_held (.gate(u_cell.GATE));
