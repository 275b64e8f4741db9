// ===========================================================================
// smp_top_tb.sv  Self-checking testbench of the sampler top level
// ===========================================================================

`timescale 1ns/1ps

module smp_top_tb;

  import smp_top_bench_pkg::*;

  // =========================================================================
  // Clocks
  // =========================================================================
  real  clk_period  = 1.0;
  real  clk_nominal = 1.0;
  logic clk         = 1'b0;
  logic clk_run     = 1'b1;
  logic ring_clk    = 1'b0;
  logic tck         = 1'b0;
  logic tck_run     = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_nominal = clk_period;
    forever begin
      if (!clk_run && !clk)
        wait (clk_run);
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The ring and TAP clocks are a few parts per million off their nominal
  // periods, so their edges sweep every phase of clk during a run.
  initial begin
    #3.71;
    forever #5.001 ring_clk = ~ring_clk;
  end

  initial begin
    #7.13;
    forever begin
      if (!tck_run && !tck)
        wait (tck_run);
      #20.003;
      tck = ~tck;
    end
  end

  // =========================================================================
  // Ports
  // =========================================================================
  logic         rst_n          = 1'b0;
  logic         fsw_rst_n      = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         trst_n         = 1'b1;

  logic [7:0]   req_valid      = '0;
  logic [7:0]   req_ready;
  logic [767:0] req_data       = '0;
  logic [7:0]   res_valid;
  logic [7:0]   res_ready      = '0;
  logic [319:0] res_data;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [2:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         fsw_in_valid   = 1'b0;
  logic [287:0] fsw_in_data    = '0;
  logic         fsw_out_valid;
  logic [287:0] fsw_out_data;

  logic         ring_in_valid  = 1'b0;
  logic [55:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [55:0]  ring_out_data;

  logic         tms            = 1'b1;
  logic         tdi            = 1'b0;
  logic         tdo;

  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  smp_top dut (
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
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .fsw_in_valid   (fsw_in_valid),
    .fsw_in_data    (fsw_in_data),
    .fsw_out_valid  (fsw_out_valid),
    .fsw_out_data   (fsw_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Tile memory on the AXI port
  // =========================================================================
  int   mem_arready_pct = 100;
  int   mem_gap_pct     = 0;
  int   mem_latency_min = 8;
  int   mem_latency_max = 24;
  int   mem_switch_pct  = 0;
  int   mem_error_pct   = 0;
  int   mem_stray_pct   = 0;
  logic mem_keep        = 1'b0;
  int   mem_errors;

  smp_top_axi_memory u_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .arvalid          (axi_arvalid),
    .arready          (axi_arready),
    .araddr           (axi_araddr),
    .arid             (axi_arid),
    .arlen            (axi_arlen),
    .arsize           (axi_arsize),
    .arburst          (axi_arburst),
    .rvalid           (axi_rvalid),
    .rready           (axi_rready),
    .rdata            (axi_rdata),
    .rid              (axi_rid),
    .rresp            (axi_rresp),
    .rlast            (axi_rlast),
    .arready_pct      (mem_arready_pct),
    .gap_pct          (mem_gap_pct),
    .latency_min      (mem_latency_min),
    .latency_max      (mem_latency_max),
    .switch_pct       (mem_switch_pct),
    .error_pct        (mem_error_pct),
    .stray_pct        (mem_stray_pct),
    .keep_on_reset    (mem_keep),
    .errors           (mem_errors)
  );

  // =========================================================================
  // Error reporting
  // =========================================================================
  int     errors            = 0;
  string  test              = "workload";
  logic   judging           = 1'b0;
  longint edge_count        = 0;
  longint core_release_edge = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %t [%s] %s", $realtime, test, message);
  endfunction

  function automatic void note(input string message);
    $display("%t [%s] %s", $realtime, test, message);
  endfunction

  function automatic logic chance(input int percent);
    return percent > 0 && (percent >= 100 || $urandom_range(99, 0) < percent);
  endfunction

  // =========================================================================
  // Tiles and expected results
  // =========================================================================
  // The rip-map of each slot's current tile lives outside the class, so that
  // the model reads it without a copy through a class handle for every pixel.
  // A sample's value is worked out when it is taken, so a load may overwrite
  // its slot's map at once.
  smp_model_pkg::ripmap_t maps [SLICES * 4];

  class tile_record;
    logic [29:0] tile;
    logic        done;
    logic        fault;

    function new(input logic [29:0] tile_address);
      tile  = tile_address;
      done  = 1'b0;
      fault = 1'b0;
    endfunction
  endclass

  function automatic void build_map(input int index, input logic [29:0] tile);
    smp_model_pkg::tile_t pixels;
    logic [31:0]          word;
    for (int row = 0; row < 16; row++)
      for (int column = 0; column < 16; column++) begin
        word                = tile_pixel(tile, row, column);
        pixels[row][column] = word[29:0];
      end
    smp_model_pkg::build_ripmap(pixels, maps[index]);
  endfunction

  class expectation;
    logic [95:0] request;
    tile_record  record;
    logic [29:0] value;
    longint      accepted;
  endclass

  // Slot contents in request order, as the slice executes them
  tile_record  slot_record   [SLICES][4];
  logic [29:0] slot_address  [SLICES][4];
  logic        slot_written  [SLICES][4];

  expectation  expected      [SLICES][$];
  tile_record  awaiting_ar   [SLICES][$];
  tile_record  in_flight     [SLICES];
  int          beats_taken   [SLICES];

  // Counts since the last core reset, for the registers
  int          results_seen  [SLICES];
  int          builds_seen   [SLICES];
  int          strays_taken  = 0;
  int          faults_seen   = 0;
  int          status_seen   [4];
  int          interleaves   = 0;
  int          last_rid      = -1;

  function automatic void clear_slice_state();
    for (int k = 0; k < SLICES; k++) begin
      for (int s = 0; s < 4; s++) begin
        slot_record[k][s]  = null;
        slot_address[k][s] = '0;
        slot_written[k][s] = 1'b0;
      end
      expected[k].delete();
      awaiting_ar[k].delete();
      in_flight[k]    = null;
      beats_taken[k]  = 0;
      results_seen[k] = 0;
      builds_seen[k]  = 0;
    end
  endfunction

  // Leaving BIST marks every slot never loaded
  function automatic void clear_slots();
    for (int k = 0; k < SLICES; k++)
      for (int s = 0; s < 4; s++)
        slot_record[k][s] = null;
  endfunction

  // =========================================================================
  // Request generator
  // =========================================================================
  logic [95:0] directed      [SLICES][$];
  logic        gen_on        [SLICES];
  int          gen_gap_pct   = 0;
  int          gen_load_pct  = 0;
  int          gen_every     = 0;
  int          gen_count     [SLICES];
  int          gen_target    [SLICES];
  int          gen_avoid     [SLICES];
  logic [7:0]  gen_tag       [SLICES];
  int          loads_sent    [SLICES];
  int          samples_sent  [SLICES];
  longint      load_edges    [SLICES][$];
  logic        first_accept  [SLICES];

  function automatic logic [15:0] random_coordinate();
    case ($urandom_range(9, 0))
      0:       return 16'($urandom_range(300, 0));
      1:       return 16'($urandom_range(4400, 3800));
      2:       return 16'($urandom);
      default: return 16'($urandom_range(4095, 0));
    endcase
  endfunction

  function automatic logic [15:0] random_extent();
    case ($urandom_range(7, 0))
      0:       return 16'($urandom_range(255, 0));
      1:       return 16'($urandom_range(511, 256));
      2:       return 16'($urandom_range(1023, 512));
      3:       return 16'($urandom_range(2047, 1024));
      4:       return 16'($urandom_range(4095, 2048));
      5:       return 16'($urandom_range(65535, 4096));
      6:       return 16'(32'h1 << $urandom_range(15, 7));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [29:0] random_tile();
    logic [31:0] value;
    value = $urandom;
    return value[29:0];
  endfunction

  function automatic logic [95:0] random_sample(input int k, input int slot);
    gen_tag[k] = gen_tag[k] + 8'd1;
    return sample_request(2'(slot), gen_tag[k], random_coordinate(), random_coordinate(),
                          random_extent(), random_extent(), 21'($urandom));
  endfunction

  function automatic logic [95:0] next_generated(input int k);
    int slot;
    if (gen_every > 0 && gen_count[k] >= gen_every) begin
      gen_count[k]  = 0;
      slot          = gen_target[k];
      gen_avoid[k]  = slot;
      gen_target[k] = (slot + 1) % 4;
      return load_request(2'(slot), random_tile(), $urandom);
    end
    if (gen_every == 0 && chance(gen_load_pct))
      return load_request(2'($urandom_range(3, 0)), random_tile(), $urandom);
    gen_count[k]++;
    do
      slot = $urandom_range(3, 0);
    while (slot == gen_avoid[k]);
    return random_sample(k, slot);
  endfunction

  // A request has been taken by the slice
  function automatic void accept(input int k, input logic [95:0] request, input longint at_edge);
    tile_record  record;
    expectation  entry;
    int          slot;
    int          map;
    logic [29:0] tile;
    slot = int'(request[94:93]);
    if (first_accept[k]) begin
      first_accept[k] = 1'b0;
      if (at_edge != core_release_edge + 3)
        fail($sformatf("slice %0d took its first request at edge %0d after release, not the fourth",
                       k, at_edge - core_release_edge + 1));
    end
    tile = request[39:10];
    map  = 4 * k + slot;
    if (request[95]) begin
      build_map(map, tile);
      record                = new(tile);
      slot_record[k][slot]  = record;
      slot_address[k][slot] = tile;
      slot_written[k][slot] = 1'b1;
      awaiting_ar[k].push_back(record);
      load_edges[k].push_back(at_edge);
      loads_sent[k]++;
    end else begin
      entry          = new;
      entry.request  = request;
      entry.record   = slot_record[k][slot];
      entry.accepted = at_edge;
      entry.value    = '0;
      if (entry.record != null)
        entry.value = smp_model_pkg::filter_sample(maps[map], request[15:0], request[31:16],
                                                   request[47:32], request[63:48]);
      expected[k].push_back(entry);
      samples_sent[k]++;
    end
  endfunction

  function automatic void check_result(input int k, input logic [39:0] result, input longint at_edge);
    expectation  entry;
    logic [39:0] want;
    if (expected[k].size() == 0) begin
      fail($sformatf("slice %0d gave result %h with no sample outstanding", k, result));
      return;
    end
    entry = expected[k].pop_front();
    if (entry.record == null)
      want = {entry.request[71:64], STATUS_EMPTY, 30'd0};
    else if (!entry.record.done) begin
      fail($sformatf("slice %0d returned tag %h before the build of slot %0d ended", k, entry.request[71:64],
                     entry.request[94:93]));
      want = result;
    end else if (entry.record.fault)
      want = {entry.request[71:64], STATUS_FETCH, 30'd0};
    else
      want = {entry.request[71:64], STATUS_OK, entry.value};
    if (result !== want)
      fail($sformatf("slice %0d result for request %h (accepted at edge %0d): got tag %h status %0d channels %0d %0d %0d, want tag %h status %0d channels %0d %0d %0d",
                     k, entry.request, entry.accepted, result[39:32], result[31:30], result[29:20], result[19:10], result[9:0],
                     want[39:32], want[31:30], want[29:20], want[19:10], want[9:0]));
    status_seen[result[31:30]]++;
    results_seen[k]++;
  endfunction

  // =========================================================================
  // Core-clock side of the bench
  // =========================================================================
  int           core_low          = 0;
  int           core_high         = 0;
  int           fsw_low           = 0;
  int           fsw_high          = 0;
  longint       fsw_release_edge  = 0;

  int           res_ready_pct     [SLICES];
  logic         res_stall         [SLICES];

  logic [7:0]   next_req_valid    = '0;
  logic [767:0] next_req_data     = '0;
  logic [7:0]   next_res_ready    = '0;
  logic         next_fsw_valid    = 1'b0;
  logic [287:0] next_fsw_data     = '0;

  // Frame-store bus: every write must leave exactly ten edges after it entered
  int           fsw_rate_pct      = 100;
  logic         fsw_on            = 1'b1;
  logic [31:0]  fsw_sequence      = 32'd0;
  logic         fsw_in_history    [64];
  logic [287:0] fsw_data_history  [64];
  logic         fsw_optional      [64];
  longint       fsw_sequence_edge [256];
  int           fsw_writes_seen   = 0;
  int           fsw_latency_min   = 1000;
  int           fsw_latency_max   = 0;

  // Outputs as they stood at the falling edge
  logic [7:0]   held_req_ready;
  logic [7:0]   held_res_valid;
  logic [319:0] held_res_data;
  logic [56:0]  held_ar;
  logic         held_rready;
  logic         held_fsw_valid;
  logic [287:0] held_fsw_data;

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      gen_on[k]        = 1'b0;
      gen_count[k]     = 0;
      gen_target[k]    = 0;
      gen_avoid[k]     = 4;
      gen_tag[k]       = 8'(k * 32);
      loads_sent[k]    = 0;
      samples_sent[k]  = 0;
      first_accept[k]  = 1'b0;
      res_ready_pct[k] = 100;
      res_stall[k]     = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      fsw_in_history[i]   = 1'b0;
      fsw_data_history[i] = '0;
      fsw_optional[i]     = 1'b0;
    end
    for (int i = 0; i < 4; i++)
      status_seen[i] = 0;
    clear_slice_state();
  end

  always @(posedge clk) begin : core_edge
    longint      this_edge;
    int          low_index;
    int          high_index;
    logic        quiet;
    logic        fsw_quiet;
    logic        fsw_mark;
    int          source;
    int          latency;
    int          id;

    this_edge  = edge_count + 1;
    edge_count <= this_edge;

    // Reset windows: a domain is quiet from the fourth edge after its reset
    // is asserted (the second, plus the synchronizer's one spare edge) until
    // the third edge after release
    low_index  = rst_n ? 0 : core_low + 1;
    high_index = rst_n ? core_high + 1 : 0;
    core_low   <= low_index;
    core_high  <= high_index;
    quiet      = (!rst_n && low_index >= (test_mode ? 2 : 4)) || (rst_n && high_index <= (test_mode ? 1 : 3) && this_edge > 3);
    if (rst_n && high_index == 1) begin
      core_release_edge = this_edge;
      clear_slice_state();
    end

    low_index  = fsw_rst_n ? 0 : fsw_low + 1;
    high_index = fsw_rst_n ? fsw_high + 1 : 0;
    fsw_low    <= low_index;
    fsw_high   <= high_index;
    fsw_quiet  = (!fsw_rst_n && low_index >= (test_mode ? 2 : 4)) ||
                 (fsw_rst_n && high_index <= (test_mode ? 1 : 3) && this_edge > 3);
    if (fsw_rst_n && high_index == 1)
      fsw_release_edge = this_edge;
    fsw_mark = !fsw_rst_n && low_index == 1;

    if (quiet && (req_ready != 8'd0 || res_valid != 8'd0 || axi_arvalid || axi_rready))
      fail($sformatf("core outputs not quiet in reset: req_ready %b res_valid %b arvalid %b rready %b",
                     req_ready, res_valid, axi_arvalid, axi_rready));
    if (fsw_quiet && fsw_out_valid)
      fail("fsw_out_valid is 1 while the bus is in reset");

    // No output may move between the falling edge and the next rising edge,
    // except that test_mode lets a reset through at once
    if (judging && !test_mode) begin
      if (req_ready !== held_req_ready || res_valid !== held_res_valid || res_data !== held_res_data)
        fail("request or result port changed between clock edges");
      if ({axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst} !== held_ar)
        fail($sformatf("read address channel changed between clock edges: %h at the falling edge, %h now",
                       held_ar, {axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst}));
      if (axi_rready !== held_rready)
        fail("axi_rready changed between clock edges, so it is not registered");
      if (fsw_out_valid !== held_fsw_valid || fsw_out_data !== held_fsw_data)
        fail("frame-store output changed between clock edges");
    end

    // ---------------------------------------------------------------------
    // Read channels
    // ---------------------------------------------------------------------
    if (!rst_n || !judging) begin
      for (int k = 0; k < SLICES; k++) begin
        in_flight[k]   = null;
        beats_taken[k] = 0;
      end
      strays_taken = 0;
      last_rid     = -1;
    end else begin
      if (axi_rvalid && axi_rready) begin
        id = int'(axi_rid);
        if (in_flight[id] == null)
          strays_taken++;
        else begin
          if (last_rid >= 0 && last_rid != id && in_flight[last_rid] != null)
            interleaves++;
          last_rid = id;
          beats_taken[id]++;
          if (axi_rresp != 2'd0)
            in_flight[id].fault = 1'b1;
          if (beats_taken[id] == 32) begin
            in_flight[id].done = 1'b1;
            if (in_flight[id].fault)
              faults_seen++;
            builds_seen[id]++;
            in_flight[id]   = null;
            beats_taken[id] = 0;
          end
        end
      end
      if (axi_arvalid && axi_arready) begin
        id = int'(axi_arid);
        if (awaiting_ar[id].size() == 0)
          fail($sformatf("tile fetch for slice %0d addr %h with no load waiting", id, axi_araddr));
        else begin
          in_flight[id]   = awaiting_ar[id].pop_front();
          beats_taken[id] = 0;
          if (axi_araddr[39:10] !== in_flight[id].tile)
            fail($sformatf("tile fetch for slice %0d addr %h, want tile %h", id, axi_araddr, in_flight[id].tile));
        end
      end
    end

    // ---------------------------------------------------------------------
    // Results, then requests
    // ---------------------------------------------------------------------
    for (int k = 0; k < SLICES; k++) begin
      if (res_valid[k] && res_ready[k] && judging)
        check_result(k, res_data[40*k +: 40], this_edge);
      next_res_ready[k] = !res_stall[k] && chance(res_ready_pct[k]);
    end

    for (int k = 0; k < SLICES; k++) begin
      if (req_valid[k] && req_ready[k] && rst_n)
        accept(k, req_data[96*k +: 96], this_edge);
      if (!rst_n)
        next_req_valid[k] = 1'b0;
      else if (!req_valid[k] || req_ready[k]) begin
        next_req_valid[k] = 1'b0;
        if (directed[k].size() > 0) begin
          next_req_valid[k]           = 1'b1;
          next_req_data[96*k +: 96] = directed[k].pop_front();
        end else if (gen_on[k] && !chance(gen_gap_pct)) begin
          next_req_valid[k]           = 1'b1;
          next_req_data[96*k +: 96] = next_generated(k);
        end
      end
    end

    // ---------------------------------------------------------------------
    // Frame-store bus
    // ---------------------------------------------------------------------
    fsw_in_history[this_edge % 64]   = fsw_in_valid;
    fsw_data_history[this_edge % 64] = fsw_in_data;
    fsw_optional[this_edge % 64]     = !fsw_rst_n;
    if (fsw_in_valid)
      fsw_sequence_edge[fsw_in_data[7:0]] = this_edge;
    if (fsw_mark)
      for (int i = 0; i < 64; i++)
        if (fsw_in_history[i])
          fsw_optional[i] = 1'b1;

    if (judging && this_edge > 12) begin
      source = int'((this_edge - 10) % 64);
      if (fsw_out_valid) begin
        latency = int'(this_edge - fsw_sequence_edge[fsw_out_data[7:0]]);
        if (latency < fsw_latency_min)
          fsw_latency_min = latency;
        if (latency > fsw_latency_max)
          fsw_latency_max = latency;
      end
      if (fsw_optional[source]) begin
        if (fsw_out_valid && fsw_out_data !== fsw_data_history[source])
          fail("frame-store write changed while its reset was taking effect");
      end else if (fsw_out_valid !== fsw_in_history[source])
        fail($sformatf("fsw_out_valid is %b at edge %0d, but fsw_in_valid was %b ten edges earlier",
                       fsw_out_valid, this_edge, fsw_in_history[source]));
      else if (fsw_out_valid && fsw_out_data !== fsw_data_history[source])
        fail($sformatf("frame-store write %h arrived as %h", fsw_data_history[source][31:0], fsw_out_data[31:0]));
      if (fsw_out_valid)
        fsw_writes_seen++;
    end

    next_fsw_valid = fsw_on && fsw_rst_n && this_edge + 1 >= fsw_release_edge + 3 && chance(fsw_rate_pct);
    if (next_fsw_valid) begin
      fsw_sequence  = fsw_sequence + 1;
      next_fsw_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      next_fsw_data[31:0] = fsw_sequence;
    end
  end

  // Inputs change on the falling edge, after the outputs have been noted
  always @(negedge clk) begin
    held_req_ready = req_ready;
    held_res_valid = res_valid;
    held_res_data  = res_data;
    held_ar        = {axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst};
    held_rready    = axi_rready;
    held_fsw_valid = fsw_out_valid;
    held_fsw_data  = fsw_out_data;

    req_valid     <= next_req_valid;
    req_data      <= next_req_data;
    res_ready     <= next_res_ready;
    fsw_in_valid  <= next_fsw_valid;
    if (next_fsw_valid)
      fsw_in_data <= next_fsw_data;
  end

  // =========================================================================
  // Stream port rules
  // =========================================================================
  for (genvar k = 0; k < SLICES; k++) begin : g_port_rules
    ap_result_hold: assert property (@(posedge clk) disable iff (!rst_n)
      (res_valid[k] && !res_ready[k]) |=> (res_valid[k] && $stable(res_data[40*k +: 40])))
      else fail($sformatf("res_valid[%0d] dropped or res_data changed before res_ready", k));

    mp_request_hold: assume property (@(posedge clk) disable iff (!rst_n)
      (req_valid[k] && !req_ready[k]) |=> (req_valid[k] && $stable(req_data[96*k +: 96])))
      else fail($sformatf("the bench withdrew request %0d", k));
  end

  ap_address_hold: assert property (@(posedge clk) disable iff (!rst_n)
    (axi_arvalid && !axi_arready) |=>
    (axi_arvalid && $stable({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst})))
    else fail("axi_arvalid dropped or the address changed before axi_arready");

  ap_address_fields: assert property (@(posedge clk) disable iff (!rst_n)
    axi_arvalid |-> (axi_arlen == 8'd31 && axi_arsize == 3'd5 && axi_arburst == 2'd1 && axi_araddr[9:0] == 10'd0))
    else fail($sformatf("tile fetch len %0d size %0d burst %0d addr %h", axi_arlen, axi_arsize, axi_arburst, axi_araddr));

  mp_data_hold: assume property (@(posedge clk) disable iff (!rst_n)
    (axi_rvalid && !axi_rready) |=> (axi_rvalid && $stable({axi_rdata, axi_rid, axi_rresp, axi_rlast})))
    else fail("the tile memory withdrew a beat");

  // =========================================================================
  // Register ring, outside side
  // =========================================================================
  longint      ring_edge_count   = 0;
  int          ring_low          = 0;
  int          ring_high         = 0;
  longint      ring_release_edge = 0;

  logic [55:0] ring_queue        [$];
  int          ring_noise_pct    = 0;
  logic        next_ring_valid   = 1'b0;
  logic [55:0] next_ring_data    = '0;
  logic        pass_due          = 1'b0;
  logic [55:0] pass_packet       = '0;
  int          passes_checked    = 0;
  int          ring_expecting    = 0;
  logic [55:0] ring_answers      [$];
  logic        held_ring_valid;
  logic [55:0] held_ring_data;
  logic        ring_trace        = 1'b0;

  function automatic logic [55:0] random_passing_packet();
    logic [4:0] block;
    do
      block = 5'($urandom);
    while (block == RING_BLOCK);
    if ($urandom_range(9, 0) == 0)
      return {2'b10, 1'($urandom), RING_BLOCK, 4'($urandom), 12'($urandom), 32'($urandom)};
    return {$urandom_range(1, 0) == 1, 1'b0, 1'($urandom), block, 4'($urandom), 12'($urandom), 32'($urandom)};
  endfunction

  always @(posedge ring_clk) begin : ring_edge
    longint this_edge;
    int     low_index;
    int     high_index;
    logic   quiet;
    logic   tolerant;

    this_edge       = ring_edge_count + 1;
    ring_edge_count <= this_edge;
    if (ring_trace)
      $display("RING %t edge %0d rst %b in %b %h out %b %h due %b", $realtime, this_edge, ring_rst_n, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data, pass_due);
    low_index       = ring_rst_n ? 0 : ring_low + 1;
    high_index      = ring_rst_n ? ring_high + 1 : 0;
    ring_low        <= low_index;
    ring_high       <= high_index;
    quiet           = (!ring_rst_n && low_index >= (test_mode ? 2 : 4)) ||
                      (ring_rst_n && high_index <= (test_mode ? 1 : 3) && this_edge > 3);
    tolerant        = !ring_rst_n || high_index <= 3;
    if (ring_rst_n && high_index == 1)
      ring_release_edge = this_edge;

    if (quiet && ring_out_valid)
      fail("ring_out_valid is 1 while the ring is in reset");
    if (judging && !test_mode && (ring_out_valid !== held_ring_valid || ring_out_data !== held_ring_data))
      fail("ring output changed between ring clock edges");

    // Packets for other blocks leave after exactly one register
    if (!judging)
      ;
    else if (pass_due && !tolerant) begin
      passes_checked++;
      if (!ring_out_valid || ring_out_data !== pass_packet)
        fail($sformatf("passing packet %h left as valid %b data %h", pass_packet, ring_out_valid, ring_out_data));
    end else if (ring_out_valid && !(pass_due && tolerant)) begin
      if (ring_expecting > 0) begin
        ring_answers.push_back(ring_out_data);
        ring_expecting--;
      end else if (!tolerant)
        fail($sformatf("ring packet %h left with no access outstanding", ring_out_data));
    end

    // A packet that arrives as the ring reset is asserted may still pass
    pass_due    = ring_in_valid && (ring_is_response(ring_in_data) || ring_block(ring_in_data) != RING_BLOCK);
    pass_packet = ring_in_data;

    next_ring_valid = 1'b0;
    if (ring_rst_n && this_edge + 1 >= ring_release_edge + 3) begin
      if (ring_queue.size() > 0) begin
        next_ring_valid = 1'b1;
        next_ring_data  = ring_queue.pop_front();
      end else if (chance(ring_noise_pct)) begin
        next_ring_valid = 1'b1;
        next_ring_data  = random_passing_packet();
      end
    end
  end

  always @(negedge ring_clk) begin
    held_ring_valid = ring_out_valid;
    held_ring_data  = ring_out_data;
    ring_in_valid   <= next_ring_valid;
    ring_in_data    <= next_ring_data;
  end

  // One outside access; got is 0 when no answer came
  task automatic ring_access(input logic write, input logic [3:0] stop, input logic [11:0] address,
                             input logic [31:0] data, output logic got, output logic error,
                             output logic [31:0] read_data);
    logic [55:0] answer;
    int          waited;
    while (ring_expecting > 0)
      @(posedge ring_clk);
    ring_answers.delete();
    ring_expecting = 1;
    ring_queue.push_back(ring_request(write, RING_BLOCK, stop, address, data));
    // A ring reset loses the pending request without an answer
    waited = 0;
    while (ring_answers.size() == 0 && waited < 400 && !(!ring_rst_n && ring_low >= 4)) begin
      @(posedge ring_clk);
      waited++;
    end
    got       = ring_answers.size() > 0;
    answer    = got ? ring_answers.pop_front() : '0;
    error     = answer[54];
    read_data = answer[31:0];
    ring_expecting = 0;
    if (got && answer[55:32] !== {1'b1, answer[54], write, RING_BLOCK, stop, address})
      fail($sformatf("ring answer %h does not repeat the request %h", answer,
                     ring_request(write, RING_BLOCK, stop, address, data)));
  endtask

  // A second request while the first is pending is answered at once with an error
  task automatic ring_double(input logic [3:0] stop, input logic [11:0] address, input logic [31:0] value);
    logic [55:0] first;
    logic [55:0] second;
    int          waited;
    while (ring_expecting > 0)
      @(posedge ring_clk);
    ring_answers.delete();
    ring_expecting = 2;
    first  = ring_request(1'b0, RING_BLOCK, stop, address, 32'd0);
    second = ring_request(1'b0, RING_BLOCK, SPINE_STOP, REG_ID, 32'hFFFF_FFFF);
    ring_queue.push_back(first);
    ring_queue.push_back(second);
    waited = 0;
    while (ring_answers.size() < 2 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_expecting = 0;
    if (ring_answers.size() < 2)
      fail($sformatf("%0d answers to two requests in a row", ring_answers.size()));
    else begin
      if (ring_answers[0] !== {2'b11, second[53:32], 32'd0})
        fail($sformatf("second request in a row answered %h, want an error at once", ring_answers[0]));
      if (ring_answers[1] !== {2'b10, first[53:32], value})
        fail($sformatf("first request in a row answered %h, want data %h", ring_answers[1], value));
    end
  endtask

  // An access that must succeed or fail as stated
  task automatic ring_expect(input logic write, input logic [3:0] stop, input logic [11:0] address,
                             input logic [31:0] data, input logic want_error, input logic [31:0] want_data,
                             input logic [31:0] mask);
    logic        got;
    logic        error;
    logic [31:0] read_data;
    ring_access(write, stop, address, data, got, error, read_data);
    if (!got)
      fail($sformatf("no answer on the outside ring to %s of stop %0d addr %h", write ? "write" : "read", stop, address));
    else if (error !== want_error)
      fail($sformatf("outside ring %s of stop %0d addr %h: err %b, want %b", write ? "write" : "read", stop,
                     address, error, want_error));
    else if (!write && ((read_data & mask) !== (want_data & mask)))
      fail($sformatf("outside ring read of stop %0d addr %h gave %h, want %h (mask %h)", stop, address,
                     read_data, want_data, mask));
    else if (want_error && read_data !== 32'd0)
      fail($sformatf("failed access to stop %0d addr %h answered data %h, want 0", stop, address, read_data));
  endtask

  // =========================================================================
  // JTAG
  // =========================================================================
  tap_state_t tap_state = TAP_RESET;
  event       tap_update;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TAP_RESET;
    else begin
      if (judging && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      if (tap_next(tap_state, tms) == TAP_UPDATE_DR)
        -> tap_update;
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // One TCK cycle, entered just after a falling edge
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic tap_moves(input logic [15:0] moves, input int count);
    logic ignored;
    for (int i = 0; i < count; i++)
      tap_clock(moves[i], 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    tap_moves(16'b0111111, 7);
    if (tap_state != TAP_IDLE)
      fail($sformatf("five TMS ones did not lead to Run-Test/Idle (bench state %s)", tap_state.name()));
  endtask

  // Shift count bits from Shift-xR, leaving through Exit1 and Update into Run-Test/Idle
  task automatic tap_shift(input logic [127:0] data_in, input int count, output logic [127:0] data_out);
    logic bit_out;
    logic ignored;
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      tap_clock(i == count - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [127:0] captured;
    if (tap_state != TAP_IDLE)
      fail($sformatf("bench TAP sequence began in %s", tap_state.name()));
    tap_moves(16'b0011, 4);
    tap_shift({124'd0, code}, 4, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR loaded %b, IEEE 1149.1 wants 01 in its two low bits", captured[3:0]));
  endtask

  task automatic tap_dr(input logic [127:0] data_in, input int count, output logic [127:0] data_out);
    if (tap_state != TAP_IDLE)
      fail($sformatf("bench TAP sequence began in %s", tap_state.name()));
    tap_moves(16'b001, 3);
    tap_shift(data_in, count, data_out);
  endtask

  task automatic tap_idle(input int cycles);
    tap_moves(16'd0, cycles);
  endtask

  // RING_ACCESS scan: bit 56 shifted in as 1 sends the packet at Update-DR,
  // provided that the same scan's capture read busy as 0. The capture holds
  // the answer to the last packet sent.
  task automatic tap_ring_scan(input logic send, input logic [55:0] request, output logic busy,
                               output logic [55:0] answer);
    logic [127:0] captured;
    tap_dr({71'd0, send, request}, 57, captured);
    busy   = captured[56];
    answer = captured[55:0];
  endtask

  // Poll with scans that send nothing until the access in flight has ended
  task automatic tap_ring_wait(output logic busy, output logic [55:0] answer);
    int polls;
    polls = 0;
    do begin
      tap_idle(12);
      tap_ring_scan(1'b0, 56'd0, busy, answer);
      polls++;
    end while (busy && polls < 6);
    if (busy)
      fail("TAP ring access still busy after six polls");
  endtask

  task automatic tap_ring_check(input logic [55:0] answer, input logic [55:0] request, input logic want_error,
                                input logic [31:0] want_data);
    if (answer[55:32] !== {1'b1, want_error, request[53:32]})
      fail($sformatf("TAP ring access to stop %0d addr %h answered %h, want err %b", request[47:44], request[43:32],
                     answer, want_error));
    else if (!request[53] && !want_error && answer[31:0] !== want_data)
      fail($sformatf("TAP ring read of stop %0d addr %h gave %h, want %h", request[47:44], request[43:32],
                     answer[31:0], want_data));
  endtask

  // One access through the TAP, with its answer checked
  task automatic tap_ring_expect(input logic [55:0] request, input logic want_error, input logic [31:0] want_data);
    logic        busy;
    logic [55:0] answer;
    tap_ring_scan(1'b1, request, busy, answer);
    if (busy)
      fail("TAP ring access sent while busy");
    tap_ring_wait(busy, answer);
    tap_ring_check(answer, request, want_error, want_data);
  endtask

  // A list of reads through the TAP; each sending scan captures the answer to
  // the read before it
  task automatic tap_ring_reads(input logic [3:0] stops [$], input logic [11:0] addresses [$],
                                input logic [31:0] values [$]);
    logic        busy;
    logic [55:0] answer;
    logic [55:0] request;
    logic [55:0] previous;
    tap_ir(IR_RING_ACCESS);
    foreach (stops[i]) begin
      request = ring_request(1'b0, RING_BLOCK, stops[i], addresses[i], 32'd0);
      tap_ring_scan(1'b1, request, busy, answer);
      if (busy)
        fail($sformatf("TAP ring access to stop %0d still busy after 12 TCK cycles", previous[47:44]));
      if (i > 0)
        tap_ring_check(answer, previous, 1'b0, values[i-1]);
      previous = request;
      tap_idle(12);
    end
    tap_ring_wait(busy, answer);
    tap_ring_check(answer, previous, 1'b0, values[values.size() - 1]);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    wait (rst_n);
  endtask

  task automatic fsw_reset(input int cycles);
    @(negedge clk);
    fsw_rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    fsw_rst_n <= 1'b1;
    wait (fsw_rst_n);
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n <= 1'b1;

    // Return only once the release has landed. A caller that starts a ring
    // access in the same time step would otherwise still see the reset low.
    wait (ring_rst_n);
  endtask

  task automatic tap_trst(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  task automatic wait_edges(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    wait (rst_n);
    @(posedge clk);
    wait (edge_count >= core_release_edge + 4);
  endtask

  // Outputs are judged only once every reset has acted, since the design
  // may start from any state
  task automatic power_on();
    rst_n      = 1'b0;
    fsw_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    tms        = 1'b1;
    #1;
    trst_n     = 1'b0;
    #25;
    trst_n     = 1'b1;
    repeat (8) @(negedge ring_clk);
    repeat (2) @(negedge clk);
    judging    = 1'b1;
    rst_n      <= 1'b1;
    fsw_rst_n  <= 1'b1;
    ring_rst_n <= 1'b1;
    wait_core_ready();
    repeat (4) @(posedge ring_clk);
    @(negedge tck);
    tap_moves(16'b0, 1);
  endtask

  // =========================================================================
  // Traffic control
  // =========================================================================
  task automatic traffic(input logic on);
    for (int k = 0; k < SLICES; k++)
      gen_on[k] = on;
  endtask

  function automatic logic all_quiet();
    for (int k = 0; k < SLICES; k++)
      if (expected[k].size() > 0 || awaiting_ar[k].size() > 0 || in_flight[k] != null ||
          directed[k].size() > 0 || req_valid[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // Stop new requests and wait for every result and build
  task automatic drain(input int limit);
    int waited;
    traffic(1'b0);
    waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_quiet())
      for (int k = 0; k < SLICES; k++)
        if (expected[k].size() > 0 || awaiting_ar[k].size() > 0 || in_flight[k] != null || directed[k].size() > 0)
          fail($sformatf("slice %0d did not drain in %0d cycles: %0d results, %0d fetches waiting, burst %s, beats %0d",
                         k, limit, expected[k].size(), awaiting_ar[k].size(), in_flight[k] == null ? "none" : "open",
                         beats_taken[k]));
    repeat (40) @(posedge clk);
  endtask

  // Four fresh tiles in every slice
  task automatic load_all_slots(input int slice_mask);
    for (int k = 0; k < SLICES; k++)
      if (slice_mask[k])
        for (int s = 0; s < 4; s++)
          directed[k].push_back(load_request(2'(s), random_tile(), $urandom));
  endtask

  task automatic sample_slots(input int k, input int count);
    for (int i = 0; i < count; i++)
      directed[k].push_back(random_sample(k, i % 4));
  endtask

  // Registers of an idle slice, as the bench expects them
  task automatic check_idle_slice(input int k);
    logic [31:0] status;
    status = 32'h0000_0400;
    for (int s = 0; s < 4; s++)
      if (slot_record[k][s] != null)
        status[2*s +: 2] = slot_record[k][s].fault ? SLOT_FAULT : SLOT_READY;
    ring_expect(1'b0, 4'(k), REG_ID, 32'd0, 1'b0, SLICE_ID, 32'hFFFF_FFFF);
    ring_expect(1'b0, 4'(k), REG_STATUS, 32'd0, 1'b0, status, 32'h0000_0FFF);
    ring_expect(1'b0, 4'(k), REG_SAMPLES, 32'd0, 1'b0, 32'(results_seen[k]), 32'hFFFF_FFFF);
    ring_expect(1'b0, 4'(k), REG_BUILDS, 32'd0, 1'b0, 32'(builds_seen[k]), 32'hFFFF_FFFF);
    for (int s = 0; s < 4; s++)
      if (slot_written[k][s])
        ring_expect(1'b0, 4'(k), REG_SLOT_ADDR + 12'(s), 32'd0, 1'b0, {2'b00, slot_address[k][s]}, 32'hFFFF_FFFF);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  longint test_limit_ns = 60000;

  `include "smp_top_tests.svh"

  task automatic finish_run();
    if (mem_errors > 0)
      fail($sformatf("the tile memory saw %0d protocol errors", mem_errors));
    if (fsw_writes_seen == 0)
      fail("no frame-store write was checked");
    $display("results by status: ok %0d, empty %0d, fetch error %0d, parity %0d; %0d faulted builds, %0d stray beats taken, %0d interleaved beats, %0d frame-store writes, %0d passing ring packets",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], faults_seen, strays_taken, interleaves,
             fsw_writes_seen, passes_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    test_limit_ns = limit_for(test);
    ring_trace    = $test$plusargs("ring_trace");
    power_on();
    case (test)
      "workload":     test_workload();
      "axi_errors":   test_axi_errors();
      "reset_core":   test_reset_core();
      "reset_fsw":    test_reset_fsw();
      "reset_ring":   test_reset_ring();
      "tap": begin
        test_tap();
        test_trst_ring();
      end
      "ring":         test_ring();
      "bist":         test_bist();
      "backpressure": test_backpressure();
      "resets_min":   test_resets_min();
      "idle":         test_idle();
      "two_of_eight": test_two_of_eight();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(test_limit_ns * 1ns);
    fail($sformatf("watchdog: the run did not end within %0d ns", test_limit_ns));
    finish_run();
  end

endmodule
