`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 12.86;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime TEST_PERIOD = 50.0;
  localparam int SYNC_PERIOD = 2000;
  localparam int FRAME_WORDS = 700;
  localparam int ALLOCATIONS = 8;
  localparam int WATCHED = 17;
  localparam int REPORTED = 5;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_us_n = 1'b1;
  logic        rst_map_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic        us_valid = 1'b0;
  logic [15:0] us_class = '0;
  logic [8:0]  us_alloc = '0;
  logic        us_start = 1'b0;
  logic        us_end = 1'b0;
  logic        us_sof = 1'b0;
  logic        map_valid;
  logic        map_ready = 1'b0;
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
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  dba dut (.*);

  // hready follows hreadyout, as on a bus with this one slave. An unknown
  // hreadyout is reported and not fed back.
  assign hready = hreadyout !== 1'b0;

  // clocks
  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    #7.0;
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  longint cycle = 0;
  always @(posedge clk_core) cycle++;

  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // watched outputs
  wire [WATCHED-1:0] watched = {scan_out, hresp, hreadyout, map_last, map_first, map_valid};
  bit  [WATCHED-1:0] armed = '0;
  realtime           armed_at [WATCHED];
  int                unknown [WATCHED];
  realtime           first_unknown [WATCHED];
  realtime           last_unknown [WATCHED];
  string             scan_domain [12];
  bit                chains_unread = 1'b0;

  function automatic string watched_name(int index);
    case (index)
      0: return "map_valid";
      1: return "map_first";
      2: return "map_last";
      3: return "hreadyout";
      4: return "hresp";
      default: return $sformatf("scan_out[%0d]", index - 5);
    endcase
  endfunction

  function automatic void check_watched();
    for (int index = 0; index < WATCHED; index++) begin
      if (armed[index] && $isunknown(watched[index])) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index]++;
        last_unknown[index] = $realtime;
        if (unknown[index] <= REPORTED)
          $display("%t: %s is %b", $realtime, watched_name(index), watched[index]);
      end
    end
  endfunction

  // A value is judged 0.1 ns after it changes, once the zero-delay cells of a
  // netlist have settled, so that a delta-cycle glitch is not counted.
  always @(watched or armed) begin
    #0.1;
    check_watched();
  end

  function automatic void arm(string domain);
    for (int index = 0; index < WATCHED; index++) begin
      bit hit;
      case (index)
        0, 1, 2: hit = domain == "clk_map";
        3, 4: hit = domain == "hclk";
        default: hit = domain == scan_domain[index - 5];
      endcase
      if (hit && !armed[index]) begin
        armed[index] = 1'b1;
        armed_at[index] = $realtime;
      end
    end
  endfunction

  // Each scan_out bit is judged from the release of the domain of its chain.
  // Without a chain list (the RTL ties scan_out low) every bit follows clk_core.
  function automatic void read_chains();
    string path;
    int    handle;
    string line;
    int    index;
    string domain;
    int    length;
    int    port_in;
    int    port_out;
    foreach (scan_domain[port])
      scan_domain[port] = "clk_core";
    if (!$value$plusargs("chains=%s", path))
      return;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot read the chain list %s", path);
      chains_unread = 1'b1;
      return;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %s %d scan_in[%d] scan_out[%d]", index, domain, length, port_in, port_out) == 5
          && port_out >= 0 && port_out < 12)
        scan_domain[port_out] = domain;
    end
    $fclose(handle);
  endfunction

  // resets, release of each domain and frame_sync
  longint  sync_cycle;
  realtime release_core;
  realtime release_hclk;
  realtime release_map;
  realtime release_us;
  bit      hclk_released = 1'b0;
  bit      divider_started = 1'b0;

  initial begin
    $timeformat(-9, 2, " ns", 12);
    read_chains();
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_us_n = 1'b0;
    rst_map_n = 1'b0;
    hresetn = 1'b0;

    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    release_core = $realtime;
    arm("clk_core");

    @(posedge hclk);
    #2.0;
    hresetn = 1'b1;
    release_hclk = $realtime;
    hclk_released = 1'b1;
    arm("hclk");

    // the divider starts on the first frame_sync 14 or more cycles after release
    wait (cycle >= 30);
    @(negedge clk_core);
    frame_sync = 1'b1;
    @(posedge clk_core);
    sync_cycle = cycle;
    @(negedge clk_core);
    frame_sync = 1'b0;
    divider_started = 1'b1;

    // clk_map rises at the first and third edges after the pulse is seen, and
    // clk_us at the first and fifth
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    release_map = $realtime;
    arm("clk_map");
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    release_us = $realtime;
    arm("clk_us");

    repeat (34) @(negedge clk_core);
    rst_us_n = 1'b1;
    rst_map_n = 1'b1;
  end

  // A frame_sync period of a multiple of four cycles meets the count at 0, so
  // the divider never realigns.
  initial begin
    wait (divider_started);
    forever begin
      wait (cycle == sync_cycle + SYNC_PERIOD - 1);
      @(negedge clk_core);
      frame_sync = 1'b1;
      @(posedge clk_core);
      sync_cycle = cycle;
      @(negedge clk_core);
      frame_sync = 1'b0;
    end
  end

  // map_ready stays low until well after the release, where an output
  // register without reset would hold its unknown start value
  initial begin
    wait (divider_started);
    repeat (100) @(negedge clk_core);
    forever begin
      map_ready = (random32() % 4) != 0;
      @(negedge clk_core);
    end
  end

  // A word is held for four clk_core cycles, so that exactly one clk_us edge
  // takes it while the divider runs without realignment.
  task automatic upstream_word(bit valid, bit sof, bit start, bit finish, int alloc);
    us_valid = valid;
    us_sof = sof;
    us_start = start;
    us_end = finish;
    us_alloc = 9'(alloc);
    us_class = valid ? 16'(random32()) : '0;
    repeat (4) @(negedge clk_core);
  endtask

  int frames_sent = 0;

  initial begin
    wait (divider_started);
    repeat (80) @(negedge clk_core);
    forever begin
      int words;
      upstream_word(1'b1, 1'b1, 1'b0, 1'b0, 0);
      words = 1;
      for (int alloc = 0; alloc < ALLOCATIONS; alloc++) begin
        upstream_word(1'b1, 1'b0, 1'b1, 1'b0, alloc);
        repeat (3) upstream_word(1'b1, 1'b0, 1'b0, 1'b0, alloc);
        upstream_word(1'b1, 1'b0, 1'b0, 1'b1, alloc);
        words += 5;
      end
      for (; words < FRAME_WORDS; words++)
        upstream_word(1'b0, 1'b0, 1'b0, 1'b0, 0);
      frames_sent++;
    end
  end

  // bus master
  int bus_okay = 0;
  int bus_error = 0;

  task automatic bus(bit write, bit [13:0] addr, bit [31:0] data);
    @(posedge hclk);
    #2.0;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = 3'd2;
    @(posedge hclk);
    #2.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    for (int wait_state = 0; wait_state < 200; wait_state++) begin
      @(posedge hclk);
      if (hreadyout === 1'b1)
        break;
    end
    if (hresp === 1'b1)
      bus_error++;
    else
      bus_okay++;
  endtask

  initial begin
    wait (hclk_released);
    // the core is still clearing its tables, so this one gets ERROR
    bus(1'b0, 14'h2020, '0);
    wait (cycle >= 800);
    for (int alloc = 0; alloc < ALLOCATIONS; alloc++)
      bus(1'b1, 14'(4 * alloc), {1'b1, 2'(alloc), 7'(alloc), 10'(40 + 10 * alloc), 12'd200});
    bus(1'b1, 14'h2000, 32'd1);
    forever begin
      repeat (200) @(posedge hclk);
      bus(1'b0, 14'h2020, '0);
      bus(1'b0, 14'h2040, '0);
    end
  end

  // activity
  int maps_started = 0;
  int maps_ended = 0;
  int valid_rises = 0;

  always @(posedge (map_valid === 1'b1 && map_first === 1'b1)) maps_started++;
  always @(posedge (map_valid === 1'b1 && map_last === 1'b1)) maps_ended++;
  always @(posedge (map_valid === 1'b1)) valid_rises++;

  // end of the run
  initial begin
    longint run_cycles;
    int     failures;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 14000;
    wait (cycle == run_cycles);
    check_watched();

    failures = int'(chains_unread);
    for (int index = 0; index < WATCHED; index++) begin
      if (!armed[index]) begin
        $display("%s was never judged", watched_name(index));
        failures++;
      end else if (unknown[index] != 0) begin
        $display("%s unknown at %0d checks from %t to %t (judged from %t)", watched_name(index), unknown[index],
                 first_unknown[index], last_unknown[index], armed_at[index]);
        failures++;
      end
    end
    $display("released: clk_core %t, hclk %t, clk_map %t, clk_us %t", release_core, release_hclk, release_map,
             release_us);
    $display("activity: %0d clk_core cycles, %0d upstream frames, %0d maps started and %0d ended",
             run_cycles, frames_sent, maps_started, maps_ended);
    $display("activity: %0d rises of map_valid, %0d bus transfers OKAY and %0d ERROR", valid_rises, bus_okay,
             bus_error);
    if (maps_ended == 0 || bus_okay == 0 || bus_error == 0) begin
      $display("the run did not exercise every watched output");
      failures++;
    end

    if (failures != 0) begin
      $error("xcheck found %0d problems", failures);
      $display("xcheck: FAIL");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
