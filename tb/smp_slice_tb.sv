// ===========================================================================
// smp_slice_tb.sv  Self-checking testbench of the sampler slice
// ===========================================================================

module smp_slice_tb;
  // Delays here are in ns whatever unit the RTL is built with
  timeunit 1ns;
  timeprecision 1ps;

  import smp_model_pkg::*;

  // =========================================================================
  // Clocks, resets and ports
  // =========================================================================
  logic         clk                  = 1'b0;
  logic         ring_clk             = 1'b0;
  logic         rst_n                = 1'b0;
  logic         fsw_rst_n            = 1'b0;
  logic         ring_rst_n           = 1'b0;

  logic         req_valid            = 1'b0;
  logic         req_ready;
  logic [95:0]  req_data             = '0;
  logic         res_valid;
  logic         res_ready            = 1'b0;
  logic [39:0]  res_data;

  logic         tile_ar_valid;
  logic         tile_ar_ready        = 1'b0;
  logic [39:0]  tile_ar_addr;
  logic         tile_r_valid         = 1'b0;
  logic         tile_r_ready;
  logic [255:0] tile_r_data          = '0;
  logic [1:0]   tile_r_resp          = '0;
  logic         tile_r_last          = 1'b0;

  logic         fsw_in_valid         = 1'b0;
  logic [287:0] fsw_in_data          = '0;
  logic         fsw_out_valid;
  logic [287:0] fsw_out_data;

  logic         ring_in_valid        = 1'b0;
  logic [55:0]  ring_in_data         = '0;
  logic         ring_out_valid;
  logic [55:0]  ring_out_data;

  logic         bist_hold            = 1'b0;
  logic         bist_drained;
  logic         bist_sel             = 1'b0;
  logic         bist_start           = 1'b0;
  logic [2:0]   bist_elem            = '0;
  logic         bist_busy;
  logic [15:0]  bist_fail;

  logic         scan_en              = 1'b0;
  logic         test_mode            = 1'b0;
  logic [7:0]   scan_in              = '0;
  logic [7:0]   scan_out;

  // Only the queue-depth script sets this define, since sign-off may not set parameters
`ifdef SMP_SLICE_FETCH_QUEUE_DEPTH
  smp_slice #(.FETCH_QUEUE_DEPTH(`SMP_SLICE_FETCH_QUEUE_DEPTH)) dut (
`else
  smp_slice dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .fsw_rst_n      (fsw_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .tile_ar_valid  (tile_ar_valid),
    .tile_ar_ready  (tile_ar_ready),
    .tile_ar_addr   (tile_ar_addr),
    .tile_r_valid   (tile_r_valid),
    .tile_r_ready   (tile_r_ready),
    .tile_r_data    (tile_r_data),
    .tile_r_resp    (tile_r_resp),
    .tile_r_last    (tile_r_last),
    .fsw_in_valid   (fsw_in_valid),
    .fsw_in_data    (fsw_in_data),
    .fsw_out_valid  (fsw_out_valid),
    .fsw_out_data   (fsw_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .bist_hold      (bist_hold),
    .bist_drained   (bist_drained),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_elem      (bist_elem),
    .bist_busy      (bist_busy),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Run settings
  // =========================================================================
  string        test_name            = "";
  int           seed                 = 1;
  real          clk_period           = 1.0;
  real          ring_period          = 10.0;
  int           watchdog             = 100000;
  int           errors               = 0;
  bit           finished             = 1'b0;

  // Reset lengths of the interface, in cycles of each domain
  localparam int CORE_RESET_MIN = 16;
  localparam int FSW_RESET_MIN  = 4;
  localparam int RING_RESET_MIN = 4;

  // Builder bounds with every beat offered back to back
  localparam int ABSORB_LIMIT    = 75;
  localparam int READY_LOW_LIMIT = 10;

  // Ring registers
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CONTROL   = 12'h001;
  localparam logic [11:0] REG_STATUS    = 12'h002;
  localparam logic [11:0] REG_SAMPLES   = 12'h003;
  localparam logic [11:0] REG_BUILDS    = 12'h004;
  localparam logic [11:0] REG_STEALS    = 12'h005;
  localparam logic [11:0] REG_SLOT_ADDR = 12'h008;
  localparam logic [31:0] SLICE_ID      = 32'h534D_5001;

  // =========================================================================
  // Random numbers
  // =========================================================================
  logic [31:0]  random_state         = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  // =========================================================================
  // Stimulus values
  // =========================================================================
  // Tile content follows from its address, and the top nibble picks a pattern
  function automatic pixel_t tile_pixel(input logic [39:0] addr, input int x, input int y);
    logic [31:0] hash;
    int          odd;
    hash = mix32({2'b00, addr[39:10]} ^ (32'(y * 16 + x) * 32'h9e37_79b1));
    odd  = (x + y) % 2;
    case (addr[39:36])
      4'hf:    return pixel_of(1023, 1023, 1023);
      4'he:    return '0;
      4'hd:    return pixel_of(odd * 1023, (1 - odd) * 1023, odd * 1023);
      4'hc:    return pixel_of(64 * x, 64 * y, 32 * (x + y));
      default: return hash[29:0];
    endcase
  endfunction

  function automatic void make_tile(input logic [39:0] addr, output tile_t tile);
    for (int y = 0; y < TILE_SIZE; y++)
      for (int x = 0; x < TILE_SIZE; x++)
        tile[y][x] = tile_pixel(addr, x, y);
  endfunction

  function automatic logic [39:0] random_tile_address();
    logic [39:0] addr;
    addr = {8'(random32()), random32()};
    case (random_below(10))
      0: addr[39:36] = 4'hf;
      1: addr[39:36] = 4'hd;
      2: addr[39:36] = 4'hc;
      3: addr[39:36] = 4'he;
      default: ;
    endcase
    return addr;
  endfunction

  function automatic logic [15:0] random_coordinate();
    case (random_below(10))
      0:       return 16'(random_below(256));
      1:       return 16'(16'h0f00 + random_below(512));
      2:       return 16'(random32());
      default: return 16'(random_below(16'h1001));
    endcase
  endfunction

  function automatic logic [15:0] random_extent();
    int band;
    band = random_below(7);
    if (chance(8))
      return (band == 6) ? 16'hffff : 16'(1 << (band + 7));
    case (band)
      0:       return 16'(random_below(256));
      5:       return 16'(4096 + random_below(61440));
      6:       return 16'(random_below(65536));
      default: return 16'((1 << (band + 7)) + random_below(1 << (band + 7)));
    endcase
  endfunction

  // Reserved and unused request bits carry junk, which the slice ignores
  function automatic logic [95:0] random_sample(input logic [1:0] slot);
    logic [95:0] word;
    word        = sample_request(slot, 8'(random32()), random_coordinate(), random_coordinate(),
                                 random_extent(), random_extent());
    word[92:72] = 21'(random32());
    return word;
  endfunction

  function automatic logic [95:0] make_load(input logic [1:0] slot, input logic [39:0] addr);
    logic [95:0] word;
    word        = load_request(slot, addr);
    word[92:40] = {21'(random32()), random32()};
    word[9:0]   = 10'(random32());
    return word;
  endfunction

  // =========================================================================
  // Reporting
  // =========================================================================
  int           core_cycle           = 0;
  int           ring_cycle           = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %s cycle %0d ring %0d: %s", test_name, core_cycle, ring_cycle, message);
  endfunction


  // =========================================================================
  // Request, result and fetch bookkeeping
  // =========================================================================
  typedef struct {
    logic [95:0] word;
    logic [31:0] error_beats;
    int          beat_delay;
  } request_item_t;

  typedef struct {
    logic [39:0] result;
    int          request_cycle;
    int          first_valid;
  } expected_t;

  typedef struct {
    logic [39:0] addr;
    logic [31:0] error_beats;
    int          beat_delay;
  } fetch_t;

  slice_model     model = new();
  request_item_t  request_queue [$];
  request_item_t  presented;
  expected_t      expected [$];
  fetch_t         fetch_plan [$];

  // Request generator
  localparam int GEN_NONE     = 0;
  localparam int GEN_STEADY   = 1;
  localparam int GEN_REFILL   = 2;
  localparam int GEN_RANDOM   = 3;
  int           gen_mode             = GEN_NONE;
  int           gen_left             = 0;
  int           gen_samples          = 0;
  int           gen_period           = 0;
  int           gen_load_pct         = 8;
  int           gen_error_pct        = 10;
  logic [3:0]   gen_slots            = 4'hf;

  // Knobs
  int           req_gap_pct          = 0;
  int           res_ready_pct        = 100;
  int           ar_ready_pct         = 100;
  int           beat_gap_pct         = 0;
  int           beat_latency         = 4;
  int           fsw_mode             = 1;
  int           ring_gap_pct         = 0;
  bit           requester_resets     = 1'b0;
  bit           expect_first_request = 1'b0;

  // Figures and counters
  int           results_done         = 0;
  int           samples_taken        = 0;
  int           loads_taken          = 0;
  int           fetches_done         = 0;
  int           builds_since_reset   = 0;
  int           samples_since_reset  = 0;
  int           bus_writes           = 0;
  int           latency_max          = 0;
  int           latency_min          = 1 << 30;
  int           latency_count        = 0;
  int           absorb_max           = 0;
  int           result_cycle_log [$];
  bit           log_results          = 1'b0;

  // Burst being served
  bit           burst_active         = 1'b0;
  logic [39:0]  burst_addr           = '0;
  logic [31:0]  burst_errors         = '0;
  int           burst_beat           = 0;
  int           beat_wait            = 0;
  bit           beat_taken           = 1'b0;
  int           burst_start          = 0;
  int           first_beat_cycle     = 0;
  int           beats_taken          = 0;
  bit           burst_gapped         = 1'b0;
  int           ready_low_run        = 0;
  int           ready_low_max        = 0;
  tile_t        burst_tile;

  // Reset shadows: the same two-edge synchronizer as the slice's
  bit           core_sync1           = 1'b1;
  bit           core_sync2           = 1'b1;
  bit           core_checks          = 1'b0;
  bit           core_was_live        = 1'b0;
  int           core_release_edges   = 0;
  bit           fsw_sync1            = 1'b1;
  bit           fsw_sync2            = 1'b1;
  bit           fsw_checks           = 1'b0;
  int           fsw_release_edges    = 0;
  bit           fsw_send_ok          = 1'b0;
  bit           fsw_prev_valid       = 1'b0;
  logic [287:0] fsw_prev_data        = '0;
  logic [287:0] fsw_last_data        = '0;
  bit           fsw_data_known       = 1'b0;
  bit           request_taken        = 1'b0;
  bit           gates_were_on        = 1'b0;

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) begin
      $display("%s: %0d cycles, %0d results, %0d fetches, %0d bus writes checked", test_name, core_cycle, results_done, fetches_done, bus_writes);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = mix32(32'(seed) ^ 32'h9e37_79b9) | 32'h1;
    ring_period  = 10.0 + 0.013 * (seed % 4);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock starts at an odd phase, so the two clocks drift.
  initial begin
    #(3.37);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // =========================================================================
  // Core clock domain: sample at the edge, drive a quarter cycle later
  // =========================================================================
  initial begin
    forever begin
      @(posedge clk);
      core_monitor();
      #(clk_period * 0.25);
      core_drive();
    end
  end

  function automatic void flush_core();
    expected.delete();
    fetch_plan.delete();
    model.reset();
    burst_active        = 1'b0;
    builds_since_reset  = 0;
    samples_since_reset = 0;
  endfunction

  function automatic void take_request(input request_item_t item);
    request_t    request;
    tile_t       tile;
    expected_t   entry;
    fetch_t      fetch;
    request = decode_request(item.word);
    if (request.load) begin
      make_tile(request.addr, tile);
      model.load(request.slot, request.addr, tile, item.error_beats != 0);
      fetch.addr        = request.addr;
      fetch.error_beats = item.error_beats;
      fetch.beat_delay  = item.beat_delay;
      fetch_plan.push_back(fetch);
      loads_taken++;
    end else begin
      entry.result        = model.sample(item.word);
      entry.request_cycle = core_cycle;
      entry.first_valid   = -1;
      expected.push_back(entry);
      samples_taken++;
    end
  endfunction

  function automatic string describe_result(input logic [39:0] word);
    return $sformatf("tag %02h status %0d c2 %0d c1 %0d c0 %0d", word[39:32], word[31:30], word[29:20], word[19:10], word[9:0]);
  endfunction

  task automatic core_monitor();
    bit core_live;
    bit fsw_live;
    int latency;
    core_cycle++;
    // In test mode the resets bypass their synchronizers
    core_live = test_mode ? rst_n : core_sync2;
    fsw_live  = test_mode ? fsw_rst_n : fsw_sync2;
    if (!core_sync2)
      core_checks = 1'b1;
    if (!fsw_sync2)
      fsw_checks = 1'b1;
    if (rst_n)
      core_release_edges++;
    else
      core_release_edges = 0;
    request_taken = 1'b0;
    beat_taken    = 1'b0;

    if (core_checks) begin
      // Ports of a domain in reset
      if (!core_live) begin
        if (core_was_live)
          flush_core();
        if (req_ready || res_valid || tile_ar_valid || tile_r_ready)
          fail($sformatf("core in reset drives req_ready %b res_valid %b tile_ar_valid %b tile_r_ready %b",
                         req_ready, res_valid, tile_ar_valid, tile_r_ready));
      end
      if (req_ready && rst_n && core_release_edges < 4)
        fail($sformatf("req_ready at edge %0d after the core reset rose", core_release_edges));
      if (expect_first_request && core_release_edges == 4) begin
        expect_first_request = 1'b0;
        if (!(req_valid && req_ready))
          fail("the request held since the reset was not taken at the fourth edge");
      end

      // Requests
      if (req_valid && req_ready) begin
        request_taken = 1'b1;
        take_request(presented);
      end

      // No request is taken while bist_hold is 1
      if (req_ready && bist_hold)
        fail("req_ready while bist_hold is 1");

      // Results
      if (res_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("result with none expected: %s", describe_result(res_data)));
        end else begin
          if (expected[0].first_valid < 0) begin
            expected[0].first_valid = core_cycle - 1;
            latency = expected[0].first_valid - expected[0].request_cycle;
            latency_count++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency < latency_min)
              latency_min = latency;
          end
          if (res_ready) begin
            if (res_data !== expected[0].result)
              fail($sformatf("result %0d is %s, expected %s", results_done, describe_result(res_data),
                             describe_result(expected[0].result)));
            void'(expected.pop_front());
            results_done++;
            samples_since_reset++;
            if (log_results)
              result_cycle_log.push_back(core_cycle);
          end
        end
      end

      // Beat ready is 0 outside a burst and never low for long inside one
      if (rst_n && core_live) begin
        if (tile_r_ready && !burst_active && !tile_ar_valid)
          fail("tile_r_ready is 1 with no burst outstanding");
        if (burst_active && !tile_r_ready)
          ready_low_run++;
        else
          ready_low_run = 0;
        if (ready_low_run > ready_low_max)
          ready_low_max = ready_low_run;
        if (ready_low_run == READY_LOW_LIMIT + 1)
          fail($sformatf("tile_r_ready low for more than %0d cycles in a burst", READY_LOW_LIMIT));
      end else begin
        ready_low_run = 0;
      end

      // Tile fetches
      if (tile_ar_valid && tile_ar_ready) begin
        if (burst_active)
          fail("tile fetch issued while a burst is outstanding");
        if (fetch_plan.size() == 0) begin
          fail($sformatf("tile fetch of %h with no load outstanding", tile_ar_addr));
        end else begin
          if (tile_ar_addr !== fetch_plan[0].addr)
            fail($sformatf("tile fetch of %h, expected %h", tile_ar_addr, fetch_plan[0].addr));
          burst_active = 1'b1;
          burst_addr   = fetch_plan[0].addr;
          burst_errors = fetch_plan[0].error_beats;
          burst_beat   = 0;
          beat_wait    = (fetch_plan[0].beat_delay >= 0) ? fetch_plan[0].beat_delay : random_below(beat_latency + 1);
          burst_start  = core_cycle;
          burst_gapped = 1'b0;
          make_tile(burst_addr, burst_tile);
          void'(fetch_plan.pop_front());
          fetches_done++;
        end
      end

      // Tile beats
      if (tile_r_valid && tile_r_ready) begin
        beat_taken = 1'b1;
        beats_taken++;
        if (burst_beat == 0)
          first_beat_cycle = core_cycle;
        burst_beat++;
        if (burst_beat == TILE_BEATS) begin
          burst_active    = 1'b0;
          builds_since_reset++;
          if (core_cycle - first_beat_cycle > absorb_max)
            absorb_max = core_cycle - first_beat_cycle;
          if (!burst_gapped && core_cycle - first_beat_cycle > ABSORB_LIMIT)
            fail($sformatf("32 beats offered back to back took %0d cycles", core_cycle - first_beat_cycle));
        end
      end

      // Drained means no result and no burst outstanding
      if (core_live && bist_drained) begin
        if (expected.size() != 0 && expected[0].request_cycle < core_cycle - 2)
          fail("bist_drained with a result outstanding");
        if (burst_active && burst_start < core_cycle - 2)
          fail("bist_drained with a burst outstanding");
      end
    end

    // Frame-store bus stage
    if (fsw_checks) begin
      if (!fsw_live) begin
        if (fsw_out_valid)
          fail("fsw_out_valid during the frame-store reset");
        fsw_data_known = 1'b0;
      end else begin
        if (fsw_out_valid !== fsw_prev_valid)
          fail($sformatf("fsw_out_valid is %b one cycle after fsw_in_valid %b", fsw_out_valid, fsw_prev_valid));
        if (fsw_prev_valid) begin
          if (fsw_out_data !== fsw_prev_data)
            fail("fsw_out_data differs from the write one cycle earlier");
          fsw_last_data  = fsw_prev_data;
          fsw_data_known = 1'b1;
          bus_writes++;
        end else if (gates_were_on) begin
          if (fsw_out_data !== fsw_prev_data)
            fail("with the clock gates on, the bus stage did not take data without valid");
          fsw_last_data  = fsw_prev_data;
          fsw_data_known = 1'b1;
        end else if (fsw_data_known && fsw_out_data !== fsw_last_data) begin
          fail("the bus stage did not hold its data");
        end
      end
    end
    fsw_prev_valid = fsw_in_valid;
    fsw_prev_data  = fsw_in_data;
    gates_were_on  = scan_en || test_mode;

    // Shadow synchronizers and the first edges after a release
    core_was_live = core_live;
    core_sync2    = core_sync1;
    core_sync1    = rst_n;
    if (fsw_rst_n)
      fsw_release_edges++;
    else
      fsw_release_edges = 0;
    fsw_sync2   = fsw_sync1;
    fsw_sync1   = fsw_rst_n;
    fsw_send_ok = fsw_sync2 && (!fsw_rst_n || fsw_release_edges >= 3);

    if (core_cycle > watchdog && !finished) begin
      fail($sformatf("watchdog after %0d cycles", watchdog));
      finish_run();
    end
    if (errors >= 20 && !finished)
      finish_run();
  endtask

  function automatic bit next_request(output request_item_t item);
    logic [1:0] slot;
    item.error_beats = '0;
    item.beat_delay  = -1;
    if (request_queue.size() != 0) begin
      item = request_queue.pop_front();
      return 1'b1;
    end
    if (gen_mode == GEN_NONE || gen_left == 0)
      return 1'b0;
    gen_left--;
    case (gen_mode)
      GEN_STEADY: begin
        do
          slot = 2'(random_below(4));
        while (!gen_slots[slot]);
        item.word = random_sample(slot);
      end
      GEN_REFILL: begin
        // A tile load every 1,024 samples, for a slot that the period leaves alone
        if (gen_samples % 1024 == 0 && gen_samples / 1024 != gen_period) begin
          gen_period = gen_samples / 1024;
          item.word  = make_load(2'(gen_period % 4), random_tile_address());
          gen_left++;
        end else begin
          slot = 2'((gen_period % 4 + 1 + random_below(3)) % 4);
          item.word = random_sample(slot);
          gen_samples++;
        end
      end
      default: begin
        slot = 2'(random_below(4));
        if (chance(gen_load_pct)) begin
          item.word = make_load(slot, random_tile_address());
          if (chance(gen_error_pct))
            item.error_beats = 32'(1) << random_below(32);
        end else begin
          item.word = random_sample(slot);
        end
      end
    endcase
    return 1'b1;
  endfunction

  task automatic core_drive();
    request_item_t item;

    // Requests hold until taken
    if (requester_resets && !rst_n) begin
      req_valid = 1'b0;
    end else if (!req_valid || request_taken) begin
      req_valid = 1'b0;
      req_data  = {random32(), random32(), random32()};
      if (!chance(req_gap_pct) && next_request(item)) begin
        presented = item;
        req_valid = 1'b1;
        req_data  = item.word;
      end
    end

    res_ready = chance(res_ready_pct);

    // Tile memory, reset with the core as the fabric's read side
    if (!rst_n) begin
      tile_ar_ready = 1'b0;
      tile_r_valid  = 1'b0;
      burst_active  = 1'b0;
    end else begin
      tile_ar_ready = chance(ar_ready_pct);
      if (beat_taken) begin
        tile_r_valid = 1'b0;
        beat_wait    = chance(beat_gap_pct) ? 1 + random_below(4) : 0;
        if (beat_wait != 0)
          burst_gapped = 1'b1;
      end
      if (burst_active && !tile_r_valid) begin
        if (beat_wait > 0) begin
          beat_wait--;
        end else begin
          tile_r_valid = 1'b1;
          tile_r_data  = tile_beat(burst_tile, burst_beat, 16'(random32()));
          tile_r_resp  = burst_errors[burst_beat] ? ((burst_beat % 2 == 1) ? 2'b10 : 2'b11) : 2'b00;
          tile_r_last  = (burst_beat == TILE_BEATS - 1);
        end
      end
      if (!tile_r_valid) begin
        tile_r_data = {8{random32()}};
        tile_r_resp = 2'(random32());
        tile_r_last = 1'(random32());
      end
    end

    // Frame-store writes
    fsw_in_valid = 1'b0;
    fsw_in_data  = {9{random32()}};
    if (fsw_send_ok)
      fsw_in_valid = (fsw_mode == 1) || (fsw_mode == 2 && chance(50));
  endtask

  // =========================================================================
  // Ring clock domain
  // =========================================================================
  typedef struct {
    int          due;
    logic [55:0] packet;
  } ring_expect_t;

  logic [55:0]  ring_tx [$];
  ring_expect_t ring_expect [$];
  bit           ring_sync1           = 1'b1;
  bit           ring_sync2           = 1'b1;
  bit           ring_checks          = 1'b0;
  int           ring_release_edges   = 0;
  bit           ring_send_ok         = 1'b0;
  bit           access_pending       = 1'b0;
  bit           access_sent          = 1'b0;
  bit           access_done          = 1'b0;
  bit           access_dropped       = 1'b0;
  int           access_sent_cycle    = 0;
  logic [55:0]  access_request       = '0;
  logic [55:0]  access_response      = '0;
  int           passed_packets       = 0;

  function automatic logic [55:0] ring_forward(input logic [55:0] packet);
    logic [55:0] result;
    result = packet;
    if (!packet[55] && packet[47:44] != 4'd0)
      result[47:44] = packet[47:44] - 4'd1;
    return result;
  endfunction

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_monitor();
      #(ring_period * 0.25);
      ring_drive();
    end
  end

  task automatic ring_monitor();
    bit           ring_live;
    ring_expect_t entry;
    ring_cycle++;
    ring_live = ring_sync2;
    if (!ring_sync2)
      ring_checks = 1'b1;
    if (ring_rst_n)
      ring_release_edges++;
    else
      ring_release_edges = 0;

    if (ring_checks) begin
      if (!ring_live) begin
        if (ring_out_valid)
          fail("ring_out_valid during the ring reset");
        ring_expect.delete();
        ring_tx.delete();
        if (access_pending) begin
          access_dropped = 1'b1;
          access_pending = 1'b0;
        end
      end else begin
        if (ring_expect.size() != 0 && ring_expect[0].due == ring_cycle) begin
          entry = ring_expect.pop_front();
          if (!ring_out_valid || ring_out_data !== entry.packet)
            fail($sformatf("ring passed %b %h, expected %h", ring_out_valid, ring_out_data, entry.packet));
          passed_packets++;
        end else if (ring_out_valid) begin
          if (access_pending && access_sent) begin
            access_response = ring_out_data;
            if (ring_out_data[55:44] !== {1'b1, ring_out_data[54], access_request[53:48], 4'd0} ||
                ring_out_data[43:32] !== access_request[43:32])
              fail($sformatf("ring response %h to request %h", ring_out_data, access_request));
            if ((ring_out_data[54] || access_request[53]) && ring_out_data[31:0] !== 32'd0)
              fail($sformatf("ring response %h to a write or with an error carries data", ring_out_data));
            access_done    = 1'b1;
            access_pending = 1'b0;
          end else begin
            fail($sformatf("ring packet %h with none expected", ring_out_data));
          end
        end
        if (access_pending && access_sent && ring_cycle - access_sent_cycle > 60) begin
          fail($sformatf("no ring response to %h", access_request));
          access_pending = 1'b0;
          access_dropped = 1'b1;
        end
      end

      // What the stop took at this edge
      if (ring_in_valid) begin
        if (!ring_live)
          fail("ring packet sent to a stop in reset");
        if (!ring_in_data[55] && ring_in_data[47:44] == 4'd0 && access_pending && access_sent) begin
          entry.due    = ring_cycle + 1;
          entry.packet = {2'b11, ring_in_data[53:44], ring_in_data[43:32], 32'd0};
          ring_expect.push_back(entry);
        end else if (!ring_in_data[55] && ring_in_data[47:44] == 4'd0) begin
          if (!access_pending)
            fail("ring request for this stop with no access open");
          access_sent       = 1'b1;
          access_sent_cycle = ring_cycle;
        end else begin
          entry.due    = ring_cycle + 1;
          entry.packet = ring_forward(ring_in_data);
          ring_expect.push_back(entry);
        end
      end
    end

    ring_sync2   = ring_sync1;
    ring_sync1   = ring_rst_n;
    ring_send_ok = ring_sync2 && ring_rst_n && ring_release_edges >= 3;
  endtask

  task automatic ring_drive();
    ring_in_valid = 1'b0;
    ring_in_data  = {24'(random32()), random32()};
    if (ring_send_ok && ring_tx.size() != 0 && !chance(ring_gap_pct)) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_tx.pop_front();
    end
  endtask

  // =========================================================================
  // Port rules
  // =========================================================================
  wire core_live_now = rst_n && core_sync2 && core_checks;

  // Outputs of the slice
  property p_res_hold;
    @(posedge clk) disable iff (!core_live_now)
      res_valid && !res_ready |=> res_valid && $stable(res_data);
  endproperty
  ap_res_hold: assert property (p_res_hold) else fail("res_valid dropped or res_data changed before res_ready");

  property p_ar_hold;
    @(posedge clk) disable iff (!core_live_now)
      tile_ar_valid && !tile_ar_ready |=> tile_ar_valid && $stable(tile_ar_addr);
  endproperty
  ap_ar_hold: assert property (p_ar_hold) else fail("tile_ar_valid dropped or tile_ar_addr changed before tile_ar_ready");

  // Inputs driven by this bench
  property p_req_hold;
    @(posedge clk) disable iff (!core_checks || requester_resets)
      req_valid && !req_ready |=> req_valid && $stable(req_data);
  endproperty
  mp_req_hold: assume property (p_req_hold) else fail("bench dropped a request before req_ready");

  property p_beat_hold;
    @(posedge clk) disable iff (!core_live_now)
      tile_r_valid && !tile_r_ready |=> tile_r_valid && $stable(tile_r_data) && $stable(tile_r_resp) && $stable(tile_r_last);
  endproperty
  mp_beat_hold: assume property (p_beat_hold) else fail("bench dropped a tile beat before tile_r_ready");

  property p_sel_rise;
    @(posedge clk) disable iff (!core_live_now)
      $rose(bist_sel) |-> bist_drained;
  endproperty
  mp_sel_rise: assume property (p_sel_rise) else fail("bist_sel rose while the slice was not drained");

  property p_fsw_quiet;
    @(posedge clk) disable iff (!fsw_checks)
      fsw_in_valid |-> fsw_rst_n ? fsw_release_edges >= 3 : fsw_sync2;
  endproperty
  mp_fsw_quiet: assume property (p_fsw_quiet) else fail("bench wrote to the bus before the fourth edge after fsw_rst_n");

  cp_res_stall:  cover property (@(posedge clk) res_valid && !res_ready);
  cp_beat_stall: cover property (@(posedge clk) tile_r_valid && !tile_r_ready);
  cp_req_stall:  cover property (@(posedge clk) req_valid && !req_ready);

  // =========================================================================
  // Scenario helpers
  // =========================================================================
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(clk_period * 0.1);
  endtask

  task automatic ring_step(input int count = 1);
    repeat (count) @(posedge ring_clk);
    #(ring_period * 0.1);
  endtask

  function automatic void send(input logic [95:0] word, input logic [31:0] error_beats = '0, input int beat_delay = -1);
    request_item_t item;
    item.word        = word;
    item.error_beats = error_beats;
    item.beat_delay  = beat_delay;
    request_queue.push_back(item);
  endfunction

  function automatic void send_samples(input int count, input logic [3:0] slots = 4'hf);
    logic [1:0] slot;
    for (int i = 0; i < count; i++) begin
      do
        slot = 2'(random_below(4));
      while (!slots[slot]);
      send(random_sample(slot));
    end
  endfunction

  function automatic bit core_busy();
    return request_queue.size() != 0 || req_valid || (gen_mode != GEN_NONE && gen_left != 0) ||
           expected.size() != 0 || fetch_plan.size() != 0 || burst_active;
  endfunction

  // Wait until every request has completed and the slice says it is drained
  task automatic wait_idle(input int limit = 20000);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 8) begin
      step();
      waited++;
      if (!core_busy() && bist_drained)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d requests, %0d results, %0d fetches outstanding, burst %b, drained %b",
                       limit, request_queue.size(), expected.size(), fetch_plan.size(), burst_active, bist_drained));
        return;
      end
    end
  endtask

  task automatic wait_drained(input int limit = 20000);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 8 && waited <= limit) begin
      step();
      waited++;
      if (expected.size() == 0 && fetch_plan.size() == 0 && !burst_active && bist_drained)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 8)
      fail("the slice did not drain under bist_hold");
  endtask

  task automatic wait_results(input int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || req_valid || expected.size() != 0 || (gen_mode != GEN_NONE && gen_left != 0)) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("results outstanding at the end of a step");
        return;
      end
    end
  endtask

  task automatic wait_beats(input int count);
    int target;
    int waited;
    target = beats_taken + count;
    waited = 0;
    while (beats_taken < target && waited < 5000) begin
      step();
      waited++;
    end
    if (beats_taken < target)
      fail("tile beats were not taken");
  endtask

  // Resets are asserted and released between clock edges
  task automatic core_reset(input int length);
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 1'b1;
  endtask

  task automatic fsw_reset(input int length);
    @(posedge clk);
    #(clk_period * 0.5);
    fsw_rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * 0.5);
    fsw_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    #(ring_period * 0.5);
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #(ring_period * 0.5);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_all(input bit shortest);
    fork
      begin
        repeat (shortest ? CORE_RESET_MIN : CORE_RESET_MIN + 4) @(posedge clk);
        #(clk_period * 0.5);
        rst_n = 1'b1;
      end
      begin
        repeat (shortest ? FSW_RESET_MIN : FSW_RESET_MIN + 4) @(posedge clk);
        #(clk_period * 0.5);
        fsw_rst_n = 1'b1;
      end
      begin
        repeat (shortest ? RING_RESET_MIN : RING_RESET_MIN + 1) @(posedge ring_clk);
        #(ring_period * 0.5);
        ring_rst_n = 1'b1;
      end
    join
    ring_step(4);
    step(4);
    if (!core_checks || !fsw_checks || !ring_checks)
      fail("a reset did not take effect at start");
  endtask

  // One ring access of this stop; dropped when the ring resets under it
  task automatic ring_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output bit error, output logic [31:0] read_data, output bit dropped);
    int waited;
    while (access_pending || !ring_send_ok)
      ring_step();
    access_request  = {1'b0, 1'b0, write, 5'(random32()), 4'd0, addr, data};
    access_sent     = 1'b0;
    access_done     = 1'b0;
    access_dropped  = 1'b0;
    access_pending  = 1'b1;
    ring_tx.push_back(access_request);
    waited = 0;
    while (!access_done && !access_dropped && waited < 200) begin
      ring_step();
      waited++;
    end
    if (!access_done && !access_dropped) begin
      fail($sformatf("ring access %h never answered", access_request));
      access_pending = 1'b0;
      access_dropped = 1'b1;
    end
    error     = access_response[54];
    read_data = access_response[31:0];
    dropped   = access_dropped;
  endtask

  task automatic ring_read(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit dropped;
    ring_access(1'b0, addr, random32(), error, value, dropped);
    if (dropped || error)
      fail($sformatf("read of register %h failed (error %b, dropped %b)", addr, error, dropped));
  endtask

  task automatic ring_check(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    ring_read(addr, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, value, want, mask));
  endtask

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data);
    bit          error;
    bit          dropped;
    logic [31:0] value;
    ring_access(1'b1, addr, data, error, value, dropped);
    if (dropped || error)
      fail($sformatf("write of register %h failed (error %b, dropped %b)", addr, error, dropped));
  endtask

  task automatic ring_refused(input bit write, input logic [11:0] addr);
    bit          error;
    bit          dropped;
    logic [31:0] value;
    ring_access(write, addr, random32(), error, value, dropped);
    if (dropped || !error || value !== 32'd0)
      fail($sformatf("%s of register %h answered error %b data %h, expected an error with data 0",
                     write ? "write" : "read", addr, error, value));
  endtask

  function automatic logic [7:0] model_slot_states();
    logic [7:0] states;
    for (int s = 0; s < SLOTS; s++)
      states[2*s +: 2] = model.state[s];
    return states;
  endfunction

  task automatic load_all_slots(input logic [3:0] slots = 4'hf);
    for (int s = 0; s < SLOTS; s++)
      if (slots[s])
        send(make_load(2'(s), random_tile_address()));
    wait_idle();
  endtask

  // One march element, with the busy time of the specification's table
  task automatic bist_element(input int element, input logic [15:0] want_fail, input bit restart = 1'b0);
    int busy_cycles;
    int want_cycles;
    bist_elem  = 3'(element);
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    bist_elem  = 3'(random32());
    if (!bist_busy)
      fail($sformatf("bist_busy did not rise after the start of element %0d", element));
    busy_cycles = 0;
    while (bist_busy && busy_cycles < 3000) begin
      if (restart && busy_cycles == 100)
        bist_start = 1'b1;
      step();
      bist_start = 1'b0;
      busy_cycles++;
    end
    want_cycles = (element == 0) ? 256 : (element >= 5) ? 257 : 512;
    if (busy_cycles != want_cycles)
      fail($sformatf("march element %0d busy for %0d cycles, expected %0d", element, busy_cycles, want_cycles));
    step(2);
    if (bist_fail !== want_fail)
      fail($sformatf("bist_fail %h after element %0d, expected %h", bist_fail, element, want_fail));
  endtask

  // =========================================================================
  // Runs
  // =========================================================================
  // Sustained sampling; a tile rebuilt every 1,024 samples; bus busy
  task automatic run_workload();
    int first;
    int last;
    int rate;
    int steals;
    logic [31:0] value;
    fsw_mode = 1;
    load_all_slots();

    // Between refills
    log_results = 1'b1;
    result_cycle_log.delete();
    gen_mode = GEN_STEADY;
    gen_left = 3000;
    wait_results();
    gen_mode = GEN_NONE;
    first = result_cycle_log[500];
    last  = result_cycle_log[2500];
    if (result_cycle_log.size() < 3000 || last <= first) begin
      fail("too few results to measure the steady rate");
      return;
    end
    rate = (1000 * 2000) / (last - first);
    $display("FIGURE steady_rate_milli %0d", rate);
    if (rate < 1000)
      fail($sformatf("steady rate of %0d samples per 1,000 cycles is under 1,000", rate));

    // With a rebuild every 1,024 samples
    result_cycle_log.delete();
    latency_max = 0;
    gen_samples = 0;
    gen_period  = -1;
    gen_mode    = GEN_REFILL;
    gen_left    = 9 * 1024 + 9;
    $display("FIGURE full_load_from_ns %0d", longint'($realtime));
    fork
      begin
        wait (gen_left == 0);
        $display("FIGURE full_load_to_ns %0d", longint'($realtime));
      end
    join_none
    wait_results(40000);
    gen_mode = GEN_NONE;
    first = result_cycle_log[1024];
    last  = result_cycle_log[8 * 1024];
    if (result_cycle_log.size() < 9 * 1024 || last <= first) begin
      fail("too few results to measure the refill rate");
      return;
    end
    rate = (1000 * 7 * 1024) / (last - first);
    $display("FIGURE refill_rate_milli %0d", rate);
    if (rate < 800)
      fail($sformatf("refill rate of %0d samples per 1,000 cycles is under 800", rate));
    $display("FIGURE backlog_latency_cycles %0d", latency_max);
    $display("FIGURE build_absorb_cycles %0d", absorb_max);
    log_results = 1'b0;
    wait_idle();

    ring_read(REG_STEALS, value);
    steals = int'(value);
    ring_read(REG_BUILDS, value);
    if (int'(value) != builds_since_reset)
      fail($sformatf("BUILDS reads %0d after %0d builds", value, builds_since_reset));
    if (value != 0)
      $display("FIGURE build_steal_cycles %0d", steals / int'(value));
    if (steals < 61 * 8)
      fail($sformatf("STEALS reads %0d over %0d builds in continuous sampling", steals, value));
  endtask

  // Random samples with no refill writes and no back-pressure
  task automatic run_latency();
    fsw_mode = 2;
    load_all_slots(4'b0111);
    latency_max   = 0;
    latency_min   = 1 << 30;
    latency_count = 0;
    req_gap_pct   = 40;
    send_samples(1500);
    wait_results();
    req_gap_pct = 0;
    send_samples(1500);
    wait_results();
    $display("FIGURE max_latency_cycles %0d", latency_max);
    if (latency_min != latency_max)
      fail($sformatf("latency ranged from %0d to %0d cycles without refills or back-pressure", latency_min, latency_max));
    if (latency_max > 22)
      fail($sformatf("latency of %0d cycles is over the limit of 22", latency_max));
    wait_idle();
  endtask

  // Slot states and the order of loads and samples
  task automatic run_slots();
    logic [39:0] tile_b;
    int          mark;
    int          done_before;
    fsw_mode = 2;

    // Never loaded
    send_samples(8);
    wait_results();

    // A sample waits for the build of its slot
    send(make_load(2'd0, random_tile_address()), '0, 300);
    send(random_sample(2'd0));
    send(random_sample(2'd1));
    wait_idle();

    // A sample to another slot runs during a build
    send(make_load(2'd1, random_tile_address()), '0, 400);
    mark = core_cycle;
    done_before = results_done;
    send_samples(40, 4'b0001);
    while (results_done < done_before + 40 && core_cycle < mark + 2000)
      step();
    if (fetches_done == 0 || burst_beat != 0 || !burst_active)
      fail("samples to a ready slot waited for the build of another slot");
    wait_idle();

    // Sample, load and sample of one slot in a row
    for (int round = 0; round < 6; round++) begin
      tile_b = random_tile_address();
      send(random_sample(2'd0));
      send(make_load(2'd0, tile_b), '0, random_below(20));
      send(random_sample(2'd0));
      send(random_sample(2'd0));
      if (round % 2 == 1)
        send(make_load(2'd0, random_tile_address()));
    end
    wait_idle();

    // A load while a build runs waits for it
    send(make_load(2'd2, random_tile_address()), '0, 200);
    send(make_load(2'd3, random_tile_address()), '0, 0);
    send_samples(30);
    wait_idle();

    // Fault and recovery
    send(make_load(2'd2, random_tile_address()), 32'h0000_1000);
    send_samples(20, 4'b0100);
    send(make_load(2'd2, random_tile_address()));
    send_samples(20, 4'b0100);
    wait_idle();

    // Result back-pressure during a build never stops the beats
    res_ready_pct = 0;
    mark = beats_taken;
    send(make_load(2'd3, random_tile_address()), '0, 100);
    send_samples(60, 4'b0011);
    step(400);
    if (beats_taken != mark + TILE_BEATS)
      fail($sformatf("%0d beats taken while results were stalled, expected %0d", beats_taken - mark, TILE_BEATS));
    if (bist_drained)
      fail("bist_drained with results held in the slice");
    res_ready_pct = 100;
    wait_idle();

    // Random order over all slots
    gen_mode      = GEN_RANDOM;
    gen_load_pct  = 8;
    gen_left      = 1500;
    res_ready_pct = 80;
    wait_idle(40000);
  endtask


  // A build while another slot is sampled in every cycle
  task automatic run_steals();
    logic [31:0] value;
    logic [1:0]  slot_load;
    logic [1:0]  slot_other;
    logic [1:0]  slot_sampled;
    int          steals;
    int          builds;
    fsw_mode = 2;
    load_all_slots();
    ring_read(REG_STEALS, value);
    steals = int'(value);
    for (int round = 0; round < 12; round++) begin
      slot_load    = 2'(round % 4);
      slot_other   = 2'((round % 4 + 2) % 4);
      slot_sampled = 2'((round % 4 + 1 + 2 * random_below(2)) % 4);
      builds       = 1 + round % 2;

      // Beats back to back while the stream keeps the queues full
      send(make_load(slot_load, random_tile_address()), '0, random_below(6));
      if (builds == 2)
        send(make_load(slot_other, random_tile_address()), '0, random_below(6));
      gen_slots = 4'b0001 << slot_sampled;
      gen_mode  = GEN_STEADY;
      gen_left  = 100000;
      wait_beats(TILE_BEATS * builds);

      // The build ends while the stream still runs
      step(64);
      ring_check(REG_STATUS, {23'd0, 1'b0, model_slot_states()}, 32'h0000_01ff);
      if (gen_left == 0 || expected.size() == 0)
        fail("the sample stream stopped before the status read");
      gen_left = 0;

      // Then the loaded slot returns its new tile
      send_samples(16, 4'b0001 << slot_load);
      if (builds == 2)
        send_samples(16, 4'b0001 << slot_other);
      wait_idle();

      // Only the last build ran under the stream
      ring_read(REG_STEALS, value);
      if (int'(value) - steals < 61 || int'(value) - steals > 256)
        fail($sformatf("%0d cycles stolen by a build under a sample in every cycle", int'(value) - steals));
      steals = int'(value);
    end
    gen_mode  = GEN_NONE;
    gen_slots = 4'hf;
    $display("steals: tile_r_ready low for %0d cycles in a row at most, 32 beats taken within %0d cycles", ready_low_max, absorb_max);
  endtask

  // Random back-pressure on every port
  task automatic run_backpressure();
    fsw_mode      = 2;
    load_all_slots();
    gen_mode      = GEN_RANDOM;
    gen_load_pct  = 6;
    gen_error_pct = 10;
    for (int phase = 0; phase < 5; phase++) begin
      req_gap_pct   = random_below(60);
      res_ready_pct = 20 + random_below(80);
      ar_ready_pct  = 10 + random_below(90);
      beat_gap_pct  = random_below(70);
      beat_latency  = random_below(40);
      gen_left      = 1000;
      while (gen_left != 0) begin
        step(50);
        if (chance(10)) begin
          res_ready_pct = 0;
          step(random_below(200));
          res_ready_pct = 50;
        end
      end
    end
    res_ready_pct = 100;
    wait_idle(40000);
  endtask

  // Error responses on chosen beats
  task automatic run_axi_error();
    logic [31:0] masks [8];
    fsw_mode = 2;
    masks = '{32'h0000_0001, 32'h8000_0000, 32'h0001_0000, 32'hffff_ffff,
              32'h0000_0002, 32'h4000_0000, 32'h0000_0400, 32'h0010_0000};
    load_all_slots();
    for (int i = 0; i < 8; i++) begin
      beat_gap_pct = (i % 2) * 40;
      send(make_load(2'(i % 4), random_tile_address()), masks[i], random_below(30));
      send_samples(30);
      wait_idle();
      ring_check(REG_STATUS, {24'd0, model_slot_states()}, 32'h0000_00ff);
      send_samples(20);
      send(make_load(2'(i % 4), random_tile_address()));
      send_samples(20);
      wait_idle();
    end

    // Faults mixed into random traffic
    gen_mode      = GEN_RANDOM;
    gen_load_pct  = 10;
    gen_error_pct = 50;
    gen_left      = 2000;
    beat_gap_pct  = 20;
    res_ready_pct = 70;
    wait_idle(40000);
    ring_check(REG_STATUS, {24'd0, model_slot_states()}, 32'h0000_00ff);
  endtask

  // Core reset alone: mid-traffic and mid-burst, bus running through it
  task automatic run_reset_core();
    fsw_mode = 1;
    for (int round = 0; round < 4; round++) begin
      load_all_slots();
      gen_mode      = GEN_RANDOM;
      gen_load_pct  = 5;
      gen_left      = 100000;
      res_ready_pct = 70 + 10 * round;
      step(200 + random_below(300));

      // The held request is taken at the fourth edge after release
      expect_first_request = 1'b1;
      core_reset(CORE_RESET_MIN + random_below(8));
      step(6);
      if (expect_first_request)
        fail("no request after the core reset");
      gen_left = 400;
      wait_idle(20000);

      // Mid-burst, then a load in the first cycle after release
      requester_resets = 1'b1;
      send(make_load(2'(round), random_tile_address()), '0, 0);
      send_samples(20);
      beat_gap_pct = 30;
      wait_beats(12);
      core_reset(CORE_RESET_MIN);
      request_queue.delete();
      send(make_load(2'(round), random_tile_address()), '0, 0);
      send_samples(30, 4'b0001 << round);
      expect_first_request = 1'b1;
      step(6);
      if (expect_first_request)
        fail("no load after the core reset");
      requester_resets = 1'b0;
      beat_gap_pct = 0;
      wait_idle();
      send_samples(40);
      wait_idle();
    end

    // Reset with results held back
    load_all_slots();
    res_ready_pct = 0;
    send_samples(60);
    step(100);
    core_reset(CORE_RESET_MIN);
    res_ready_pct = 100;
    step(8);
    send_samples(20);
    wait_idle();
  endtask

  // Frame-store reset alone while the core samples
  task automatic run_reset_fsw();
    fsw_mode = 1;
    load_all_slots();
    gen_mode      = GEN_RANDOM;
    gen_load_pct  = 4;
    gen_left      = 100000;
    res_ready_pct = 90;
    for (int round = 0; round < 12; round++) begin
      step(20 + random_below(60));
      fsw_mode = (round % 3 == 2) ? 2 : 1;
      fsw_reset(FSW_RESET_MIN + random_below(3) * (round % 2));
      step(10);
      if (bus_writes == 0)
        fail("no bus writes");
    end
    gen_left = 0;
    wait_idle();

    // test_mode turns every clock gate on, so the stage takes data without
    // valid. scan_en is left low: in the scan netlist it also shifts every
    // flop's scan input, so the ports would show chain data; the scan shift
    // simulation covers the gates in shift.
    fsw_mode  = 2;
    test_mode = 1'b1;
    step(12);

    // In test mode a reset reaches the ports at once
    fsw_mode = 1;
    step(3);
    if (!req_ready || !fsw_out_valid)
      fail("req_ready or fsw_out_valid low before the test-mode reset");
    #(clk_period * 0.4);
    rst_n     = 1'b0;
    fsw_rst_n = 1'b0;
    #(clk_period * 0.1);
    if (req_ready || fsw_out_valid)
      fail("with test_mode at 1, rst_n and fsw_rst_n did not reach the ports at once");
    step(CORE_RESET_MIN);
    test_mode = 1'b0;
    step(2);
    #(clk_period * 0.4);
    rst_n     = 1'b1;
    fsw_rst_n = 1'b1;
    step(8);
    load_all_slots(4'b0011);
    send_samples(40);
    wait_idle();
  endtask

  // Ring reset alone during accesses
  task automatic run_reset_ring();
    bit          error;
    bit          dropped;
    logic [31:0] value;
    fsw_mode = 2;
    load_all_slots();
    gen_mode      = GEN_RANDOM;
    gen_load_pct  = 4;
    gen_left      = 100000;
    res_ready_pct = 90;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        ring_access(1'b0, REG_ID, random32(), error, value, dropped);
        begin
          ring_step(offset);
          ring_reset(RING_RESET_MIN + offset % 3);
        end
      join
      if (!dropped && (error || value !== SLICE_ID))
        fail($sformatf("ring access around a ring reset answered error %b data %h", error, value));

      // First access the ring master may make after the release
      ring_check(REG_ID, SLICE_ID);
      ring_write(REG_CONTROL, {31'd0, offset[0]});
      ring_check(REG_CONTROL, {31'd0, offset[0]}, 32'h1);
    end
    ring_write(REG_CONTROL, 32'd1);
    gen_left = 0;
    wait_idle();
  endtask

  // Minimum reset lengths, alone, together, and through a ring handshake
  task automatic run_resets_min();
    bit          error;
    bit          dropped;
    logic [31:0] value;
    fsw_mode = 1;
    load_all_slots();
    ring_check(REG_ID, SLICE_ID);

    // Each alone, then all together, in random traffic
    gen_mode      = GEN_RANDOM;
    gen_load_pct  = 5;
    gen_left      = 100000;
    res_ready_pct = 80;
    for (int round = 0; round < 8; round++) begin
      step(100 + random_below(200));
      case (round % 4)
        0: core_reset(CORE_RESET_MIN);
        1: fsw_reset(FSW_RESET_MIN);
        2: ring_reset(RING_RESET_MIN);
        default: begin
          fork
            core_reset(CORE_RESET_MIN);
            begin
              step(random_below(8));
              fsw_reset(FSW_RESET_MIN);
            end
            ring_reset(RING_RESET_MIN);
          join
        end
      endcase
      step(10);
      ring_step(4);
      ring_check(REG_ID, SLICE_ID);
    end
    gen_left = 0;
    wait_idle();

    // Core reset in each cycle of a ring access
    for (int offset = 0; offset < 90; offset += 1) begin
      fork
        ring_access(offset % 2, REG_CONTROL, 32'd1, error, value, dropped);
        begin
          step(offset);
          core_reset(CORE_RESET_MIN);
        end
      join
      if (dropped)
        fail("ring access dropped by a core reset");
      if (!error && offset % 2 == 0 && value !== 32'd1)
        fail($sformatf("CONTROL reads %h around a core reset", value));
      ring_step(4);
      ring_check(REG_CONTROL, 32'd1, 32'h1);
    end

    // Ring reset in each clk cycle of a ring access
    for (int offset = 0; offset < 90; offset += 1) begin
      fork
        ring_access(1'b0, REG_ID, random32(), error, value, dropped);
        begin
          step(offset);
          ring_reset(RING_RESET_MIN);
        end
      join
      if (!dropped && (error || value !== SLICE_ID))
        fail($sformatf("ring access around a ring reset answered error %b data %h", error, value));
      ring_check(REG_ID, SLICE_ID);
    end

    // A core reset shorter than the ring side can see must not hang an access
    for (int offset = 0; offset < 90; offset += 3) begin
      fork
        ring_access(1'b0, REG_ID, random32(), error, value, dropped);
        begin
          step(offset);
          core_reset(3);
        end
      join
      if (dropped || (!error && value !== SLICE_ID))
        fail($sformatf("ring access around a short core reset answered error %b data %h", error, value));
      ring_step(4);
      ring_check(REG_ID, SLICE_ID);
    end

    // The slice still samples
    load_all_slots();
    send_samples(100);
    wait_idle();
  endtask

  logic [11:0] read_only [9] = '{REG_ID, REG_SAMPLES, REG_BUILDS, REG_STEALS,
                                 REG_SLOT_ADDR, REG_SLOT_ADDR + 12'd1, REG_SLOT_ADDR + 12'd2, REG_SLOT_ADDR + 12'd3,
                                 REG_ID};
  logic [11:0] unmapped [8]  = '{12'h006, 12'h007, 12'h00c, 12'h00f, 12'h010, 12'h0ff, 12'h800, 12'hfff};

  // Registers over the ring, pass-through packets, access during core reset
  task automatic run_ring();
    logic [55:0] packet;
    logic [31:0] value;
    fsw_mode = 2;
    ring_check(REG_ID, SLICE_ID);
    ring_check(REG_CONTROL, 32'd1);
    ring_check(REG_STATUS, 32'h0000_0400);
    ring_check(REG_SAMPLES, 32'd0);
    ring_check(REG_BUILDS, 32'd0);
    ring_check(REG_STEALS, 32'd0);

    // Control
    ring_write(REG_CONTROL, 32'd0);
    ring_check(REG_CONTROL, 32'd0);
    ring_write(REG_CONTROL, 32'hffff_ffff);
    ring_check(REG_CONTROL, 32'd1);
    ring_write(REG_STATUS, 32'h0000_0800);
    ring_check(REG_STATUS, 32'h0000_0400);

    // Read-only and unmapped registers
    foreach (read_only[i]) begin
      ring_refused(1'b1, read_only[i]);
    end
    foreach (unmapped[i]) begin
      ring_refused(1'b0, unmapped[i]);
      ring_refused(1'b1, unmapped[i]);
    end
    ring_check(REG_ID, SLICE_ID);

    // Slot states, addresses and counters
    send(make_load(2'd0, 40'h12_3456_7800), '0, 400);
    send(make_load(2'd2, 40'h00_0000_0400), 32'h0000_0010);
    step(40);
    ring_check(REG_STATUS, 32'h0000_0101, 32'h0000_05ff);
    send_samples(12, 4'b1110);
    wait_idle();
    ring_check(REG_STATUS, {21'd0, 1'b1, 2'b00, model_slot_states()}, 32'h0000_07ff);
    ring_check(REG_SLOT_ADDR + 0, 32'h048d_159e);
    ring_check(REG_SLOT_ADDR + 2, 32'h0000_0001);
    ring_check(REG_SAMPLES, 32'(samples_since_reset));
    ring_check(REG_BUILDS, 32'd2);
    for (int s = 0; s < SLOTS; s++)
      send(make_load(2'(s), random_tile_address()));
    send_samples(200);
    wait_idle();
    for (int s = 0; s < SLOTS; s++)
      ring_check(REG_SLOT_ADDR + 12'(s), {2'b00, model.address[s][39:10]});
    ring_check(REG_SAMPLES, 32'(samples_since_reset));
    ring_check(REG_BUILDS, 32'(builds_since_reset));
    foreach (read_only[i]) begin
      ring_refused(1'b1, read_only[i]);
    end
    ring_check(REG_SAMPLES, 32'(samples_since_reset));

    // Packets for other stops and responses pass in one cycle
    for (int half = 0; half < 2; half++) begin
      ring_gap_pct = 50 * half;
      for (int i = 0; i < 100; i++) begin
        packet     = {24'(random32()), random32()};
        packet[55] = chance(30);
        if (!packet[55] && packet[47:44] == 4'd0)
          packet[47:44] = 4'(1 + random_below(15));
        ring_tx.push_back(packet);
      end
      while (ring_tx.size() != 0)
        ring_step();
      ring_step(3);
    end
    ring_gap_pct = 0;
    if (passed_packets < 200)
      fail($sformatf("%0d of 200 packets passed the stop", passed_packets));

    // A request that arrives while one is held is refused at once
    for (int i = 0; i < 6; i++) begin
      access_sent = 1'b0;
      fork
        ring_check(REG_ID, SLICE_ID);
        begin
          while (!access_sent)
            ring_step();
          ring_step(i);
          ring_tx.push_back({1'b0, 1'b0, 1'(i), 5'(random32()), 4'd0, REG_CONTROL, random32()});
        end
      join
    end
    ring_check(REG_CONTROL, 32'd1);

    // Accesses while the core is in reset are refused
    fork
      core_reset(600);
      begin
        step(30);
        ring_refused(1'b0, REG_ID);
        ring_refused(1'b1, REG_CONTROL);
        ring_refused(1'b0, REG_STATUS);
      end
    join
    step(4);
    value = '0;
    for (int tries = 0; tries < 6 && value !== SLICE_ID; tries++) begin
      bit error;
      bit dropped;
      ring_access(1'b0, REG_ID, 32'd0, error, value, dropped);
    end
    if (value !== SLICE_ID)
      fail("ring accesses still refused after the core reset");
    ring_check(REG_CONTROL, 32'd1);
    ring_check(REG_STATUS, 32'h0000_0400);
    ring_check(REG_SAMPLES, 32'd0);
  endtask


  // BIST requested in mid-traffic
  task automatic run_bist();
    int offered;
    fsw_mode = 1;
    for (int round = 0; round < 2; round++) begin
      load_all_slots();
      gen_mode      = GEN_RANDOM;
      gen_load_pct  = 5;
      gen_left      = 100000;
      res_ready_pct = 60;
      beat_gap_pct  = 30;
      send(make_load(2'd3, random_tile_address()), '0, 50);
      step(60 + random_below(40));

      // Hold, and keep offering requests
      bist_hold = 1'b1;
      step(3);
      offered = samples_taken + loads_taken;
      wait_drained();
      gen_left = 0;
      if (samples_taken + loads_taken != offered)
        fail("requests taken during bist_hold");
      ring_check(REG_STATUS, 32'h0000_0400, 32'h0000_0700);
      step(1);
      bist_sel = 1'b1;
      step(4);
      ring_check(REG_STATUS, 32'h0000_0200, 32'h0000_03ff);

      // Out-of-order elements make every bank fail
      if (round == 0) begin
        bist_element(0, 16'h0000);
        bist_element(2, 16'hffff);
        bist_element(5, 16'hffff);
        bist_sel = 1'b0;
        step(4);
        bist_sel = 1'b1;
        step(4);
        if (bist_fail !== 16'h0000)
          fail($sformatf("bist_fail %h after bist_sel rose", bist_fail));
      end

      // March C-, a start while busy ignored, codes 6 and 7 read zeros
      for (int element = 0; element < 6; element++)
        bist_element(element, 16'h0000, element == 3);
      bist_element(6 + round, 16'h0000);
      bist_sel = 1'b0;
      model.clear_slots();
      step(4);
      bist_hold = 1'b0;
      res_ready_pct = 100;
      beat_gap_pct  = 0;

      // Every slot is empty, then loads work again
      for (int s = 0; s < SLOTS; s++)
        send(random_sample(2'(s)));
      wait_idle();
      ring_check(REG_STATUS, {21'd0, 1'b1, 2'b00, model_slot_states()}, 32'h0000_07ff);
      load_all_slots(4'b0101);
      send_samples(100);
      wait_idle();
    end
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    #(0.01);
    case (test_name)
      "workload":     watchdog = 60000;
      "backpressure": watchdog = 120000;
      "resets_min":   watchdog = 80000;
      default:        watchdog = 50000;
    endcase
    start_all(test_name == "resets_min");
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "slots":        run_slots();
      "backpressure": run_backpressure();
      "steals":       run_steals();
      "axi_error":    run_axi_error();
      "reset_core":   run_reset_core();
      "reset_fsw":    run_reset_fsw();
      "reset_ring":   run_reset_ring();
      "resets_min":   run_resets_min();
      "ring":         run_ring();
      "bist":         run_bist();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase
    wait_idle();
    finish_run();
  end

endmodule
