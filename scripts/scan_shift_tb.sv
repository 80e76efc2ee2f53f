`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chain_list::*;

  localparam realtime HALF_PERIOD = 25.0;
  localparam int FLUSH_EDGES = LONGEST + 4;
  localparam int RANDOM_EDGES = 2 * LONGEST + 4;
  localparam int REPORTED = 3;

  typedef enum {ZEROS, ONES, RANDOM} pattern_t;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_us_n = 1'b0;
  logic        rst_map_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic        us_valid = 1'b0;
  logic [15:0] us_class = '0;
  logic [8:0]  us_alloc = '0;
  logic        us_start = 1'b0;
  logic        us_end = 1'b0;
  logic        us_sof = 1'b0;
  logic        map_valid;
  logic        map_ready = 1'b1;
  logic [63:0] map_data;
  logic        map_first;
  logic        map_last;
  logic        frame_sync = 1'b0;
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  dba dut (.*);

  logic state [CHAINS][LONGEST];

  scan_chain_probes probes (.state(state));

  // The resets stay asserted at the ports for the whole run, so that every chain
  // shifts only because test_mode holds them off. The functional clocks keep
  // running to show that the test muxes shut them out.
  initial forever #6.43 clk_core = ~clk_core;
  initial forever #10.0 hclk = ~hclk;

  logic history [CHAINS][$];
  int   edges = 0;
  int   measured [CHAINS];
  int   zeros_bad [CHAINS];
  int   ones_bad [CHAINS];
  int   random_bad [CHAINS];
  int   order_bad [CHAINS];
  int   shown [CHAINS];
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40];
  endfunction

  function automatic logic expected_out(int chain);
    if (edges < LENGTH[chain])
      return 1'bx;
    return history[chain][edges - LENGTH[chain]];
  endfunction

  function automatic void note(int chain, string what);
    if (shown[chain] < REPORTED)
      $display("chain %0d: %s", chain, what);
    shown[chain]++;
  endfunction

  // flop p from scan_in holds the bit applied p edges ago
  function automatic void check_order(int chain);
    for (int position = 0; position < LENGTH[chain] && position < edges; position++) begin
      logic wanted;
      wanted = history[chain][edges - 1 - position];
      if (state[chain][position] !== wanted) begin
        order_bad[chain]++;
        note(chain, $sformatf("edge %0d, flop %0d holds %b, expected %b", edges, position, state[chain][position],
                              wanted));
      end
    end
  endfunction

  // one test_clk cycle: scan_in changes at the falling edge, scan_out is read a
  // half period after the rising edge
  task automatic shift(pattern_t pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic value;
      case (pattern)
        ZEROS: value = 1'b0;
        ONES: value = 1'b1;
        default: value = random_bit();
      endcase
      scan_in[PORT[chain]] = value;
      history[chain].push_back(value);
    end
    #(HALF_PERIOD);
    test_clk = 1'b1;
    edges++;
    #(HALF_PERIOD);
    test_clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      logic wanted;
      seen = scan_out[PORT[chain]];
      wanted = expected_out(chain);
      if (pattern == ZEROS && measured[chain] == 0 && seen === 1'b0)
        measured[chain] = edges;
      if (seen !== wanted) begin
        case (pattern)
          ZEROS: zeros_bad[chain]++;
          ONES: ones_bad[chain]++;
          default: random_bad[chain]++;
        endcase
        note(chain, $sformatf("edge %0d, scan_out[%0d] is %b, expected %b", edges, PORT[chain], seen, wanted));
      end
      check_order(chain);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("scan_seed=%d", seed))
      random_state = random_state ^ 64'(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      zeros_bad[chain] = 0;
      ones_bad[chain] = 0;
      random_bad[chain] = 0;
      order_bad[chain] = 0;
      shown[chain] = 0;
    end

    #(2 * HALF_PERIOD);
    repeat (FLUSH_EDGES) shift(ZEROS);
    repeat (FLUSH_EDGES) shift(ONES);
    repeat (RANDOM_EDGES) shift(RANDOM);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("RESULT chain %0d port %0d length %0d measured %0d zeros %0d ones %0d random %0d order %0d",
               chain, PORT[chain], LENGTH[chain], measured[chain], zeros_bad[chain], ones_bad[chain],
               random_bad[chain], order_bad[chain]);
    $display("RESULT edges %0d", edges);
    $finish;
  end

endmodule
