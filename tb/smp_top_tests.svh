// ===========================================================================
// smp_top_tests.svh  Runs of the top-level testbench
// ===========================================================================

  // Simulated time each run may take before the watchdog stops it
  function automatic longint limit_for(input string name);
    case (name)
      "workload":     return 20_000;
      "axi_errors":   return 130_000;
      "reset_core":   return 60_000;
      "reset_fsw":    return 10_000;
      "reset_ring":   return 40_000;
      "tap":          return 110_000;
      "ring":         return 70_000;
      "bist":         return 70_000;
      "backpressure": return 20_000;
      "resets_min":   return 1_800_000;
      "idle":         return 20_000;
      "two_of_eight": return 20_000;
      default:        return 10_000;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------
  function automatic logic builds_pending();
    for (int k = 0; k < SLICES; k++)
      if (awaiting_ar[k].size() > 0 || in_flight[k] != null)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic directed_empty();
    for (int k = 0; k < SLICES; k++)
      if (directed[k].size() > 0 || req_valid[k] && req_data[96*k+95])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_builds(input int limit);
    int waited;
    waited = 0;
    while (!(builds_pending() == 1'b0 && directed_empty()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (builds_pending())
      fail($sformatf("tile fetches still open after %0d cycles", limit));
  endtask

  // Loads in the first cycle after a core reset, then samples of the new tile
  // and of a slot that the reset emptied
  task automatic first_cycle_loads();
    for (int k = 0; k < SLICES; k++) begin
      directed[k].delete();
      directed[k].push_back(load_request(2'd0, random_tile(), $urandom));
      for (int i = 0; i < 6; i++)
        directed[k].push_back(random_sample(k, 0));
      directed[k].push_back(random_sample(k, 1));
      first_accept[k] = 1'b1;
    end
  endtask

  // Wait for a burst that has delivered at least 12 beats; returns its slice
  task automatic wait_mid_burst(output int slice);
    int waited;
    slice  = -1;
    waited = 0;
    while (slice < 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
      for (int k = 0; k < SLICES; k++)
        if (in_flight[k] != null && beats_taken[k] >= 12 && beats_taken[k] < 30)
          slice = k;
    end
    if (slice < 0)
      fail("no burst reached its twelfth beat");
  endtask

  task automatic random_traffic(input int load_pct, input int gap_pct);
    gen_every    = 0;
    gen_load_pct = load_pct;
    gen_gap_pct  = gap_pct;
    for (int k = 0; k < SLICES; k++)
      gen_avoid[k] = 4;
    traffic(1'b1);
  endtask

  task automatic spine_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    ring_expect(1'b0, SPINE_STOP, address, 32'd0, 1'b0, value, mask);
  endtask

  // IDCODE straight after Test-Logic-Reset, with exactly TMS 0, 1, 0, 0
  task automatic idcode_from_reset();
    logic [127:0] captured;
    tap_moves(16'b0010, 4);
    if (tap_state != TAP_SHIFT_DR)
      fail($sformatf("TMS 0,1,0,0 from Test-Logic-Reset left the bench TAP in %s", tap_state.name()));
    tap_shift(128'd0, 32, captured);
    if (captured[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE after reset read %h, want %h", captured[31:0], TAP_IDCODE));
  endtask

  // BIST status through the TAP: bit 0 running, 1 done, 2 failed
  task automatic bist_status(output logic [7:0] status);
    logic [127:0] captured;
    tap_dr(128'd0, 8, captured);
    status = captured[7:0];
  endtask

  // ---------------------------------------------------------------------------
  // workload: every slice sampling at full rate, a tile rebuilt every 1,024
  // samples, the bus busy every cycle
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int     base     [SLICES];
    longint start;
    int     rate;
    int     lowest;
    int     steady;
    int     first;

    mem_latency_min = 16;
    mem_latency_max = 32;
    fsw_rate_pct    = 100;

    load_all_slots(8'hFF);
    random_traffic(0, 0);
    wait_builds(3000);
    wait_edges(300);

    // Steady rate, with no build running
    note("Steady rate, with no build running");
    for (int k = 0; k < SLICES; k++)
      base[k] = samples_sent[k];
    start = edge_count;
    wait_edges(1000);
    steady = 1000;
    for (int k = 0; k < SLICES; k++) begin
      rate = int'((samples_sent[k] - base[k]) * 1000 / (edge_count - start));
      if (rate < steady)
        steady = rate;
    end
    $display("FIGURE steady_rate_milli %0d", steady);
    if (steady < 1000)
      fail($sformatf("steady rate %0d samples per 1,000 cycles, want 1000", steady));

    // Rebuild every 1,024 samples, one slot building while three serve
    note("Rebuild every 1,024 samples, one slot building while three serve");
    for (int k = 0; k < SLICES; k++) begin
      gen_count[k]  = 1024;
      gen_target[k] = 0;
      base[k]       = load_edges[k].size();
    end
    gen_every = 1024;
    $display("FIGURE full_load_from_ns %0d", longint'($realtime));
    for (int k = 0; k < SLICES; k++)
      while (load_edges[k].size() < base[k] + 4)
        @(posedge clk);
    $display("FIGURE full_load_to_ns %0d", longint'($realtime));
    lowest = 1000;
    for (int k = 0; k < SLICES; k++) begin
      first = base[k] + 1;
      rate  = int'(longint'(3 * 1024 * 1000) / (load_edges[k][first + 2] - load_edges[k][first - 1]));
      $display("slice %0d: %0d samples per 1,000 cycles while rebuilding", k, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE refill_rate_milli %0d", lowest);
    if (lowest < 800)
      fail($sformatf("refill rate %0d samples per 1,000 cycles, want 800 or more", lowest));
    gen_every = 0;
    drain(6000);

    $display("FIGURE bus_latency_cycles %0d", fsw_latency_max);
    if (fsw_latency_min != 10 || fsw_latency_max != 10)
      fail($sformatf("frame-store latency %0d to %0d cycles, want exactly 10", fsw_latency_min, fsw_latency_max));
  endtask

  // ---------------------------------------------------------------------------
  // axi_errors: error responses, beats with an ID that has no burst, and
  // bursts of several slices interleaved on R; counters past 16 bits
  // ---------------------------------------------------------------------------
  task automatic test_axi_errors();
    logic        got;
    logic        error;
    logic [31:0] value;

    mem_arready_pct = 70;
    mem_gap_pct     = 15;
    mem_latency_min = 2;
    mem_latency_max = 60;
    mem_switch_pct  = 50;
    mem_error_pct   = 35;
    mem_stray_pct   = 3;

    load_all_slots(8'hFF);
    random_traffic(8, 10);
    wait_edges(3000);
    mem_stray_pct = 0;
    drain(6000);

    if (faults_seen == 0 || status_seen[STATUS_FETCH] == 0)
      fail($sformatf("%0d faulted builds and %0d fetch-error results: the run did not exercise errors",
                     faults_seen, status_seen[STATUS_FETCH]));
    if (interleaves == 0)
      fail("no two bursts were interleaved on R");
    if (strays_taken == 0)
      fail("no beat with an unknown ID was taken");

    // Sticky error bit and count of dropped beats, then write one to clear
    note("Sticky error bit and count of dropped beats, then write one to clear");
    spine_expect(SPINE_STATUS, 32'h1, 32'h1);
    spine_expect(SPINE_DROPPED, 32'(strays_taken), 32'hFFFF_FFFF);
    ring_expect(1'b1, SPINE_STOP, SPINE_STATUS, 32'h1, 1'b0, 32'd0, 32'd0);
    spine_expect(SPINE_STATUS, 32'h0, 32'h1);
    spine_expect(SPINE_DROPPED, 32'(strays_taken), 32'hFFFF_FFFF);

    // A faulted slot reloads cleanly, and slot states follow in STATUS
    note("A faulted slot reloads cleanly, and slot states follow in STATUS");
    mem_error_pct = 100;
    directed[5].push_back(load_request(2'd2, random_tile(), $urandom));
    sample_slots(5, 8);
    drain(3000);
    check_idle_slice(5);
    mem_error_pct = 0;
    directed[5].push_back(load_request(2'd2, random_tile(), $urandom));
    sample_slots(5, 8);
    drain(3000);
    for (int k = 0; k < SLICES; k++)
      check_idle_slice(k);

    // Slice 0's SAMPLES and the spine's DROPPED counted past 65,535, a
    // sample and a dropped beat in almost every cycle. The core reset first
    // empties every slot, so that the samples need no filtering.
    note("SAMPLES and DROPPED counted past their low 16 bits");
    core_reset(16);
    wait_core_ready();
    fsw_on           = 1'b0;
    mem_stray_pct    = 100;
    mem_gap_pct      = 0;
    gen_every        = 0;
    gen_load_pct     = 0;
    gen_gap_pct      = 0;
    gen_avoid[0]     = 4;
    gen_on[0]        = 1'b1;
    res_ready_pct[0] = 100;
    while ((results_seen[0] < 65_560 || strays_taken < 65_560) && edge_count < 200_000)
      @(posedge clk);
    mem_stray_pct = 0;
    drain(3000);
    if (results_seen[0] < 65_560 || strays_taken < 65_560)
      fail($sformatf("only %0d samples and %0d dropped beats before the counters were read", results_seen[0],
                     strays_taken));
    check_idle_slice(0);
    spine_expect(SPINE_DROPPED, 32'(strays_taken), 32'hFFFF_FFFF);
  endtask

  // A spine read with rst_n asserted for 200 cycles, offset ns after the
  // read is queued. It ends with the spine's ID before the reset can have
  // reached the ring master, or with an error and data 0. Either answer
  // must come while the reset is still asserted, since the ring master sees
  // the spine go into reset within a few ring_clk cycles.
  task automatic spine_reset_access(input int offset);
    logic        got;
    logic        error;
    logic [31:0] value;
    realtime     asserted;
    realtime     answered;
    fork
      begin
        ring_access(1'b0, SPINE_STOP, REG_ID, 32'd0, got, error, value);
        answered = $realtime;
      end
      begin
        #(offset * 1ns);
        fork
          core_reset(200);
          begin
            @(negedge rst_n);
            asserted = $realtime;
          end
        join
      end
    join
    if (!got)
      fail($sformatf("no answer to a spine read with the core reset %0d ns after it", offset));
    else if (error ? value !== 32'd0 : value !== SPINE_ID)
      fail($sformatf("spine read with the core reset %0d ns after it answered err %b data %h", offset, error, value));
    else if (answered > asserted + 150.0)
      fail($sformatf("spine read answered (err %b) %0.1f ns after rst_n was asserted, as the reset ended",
                     error, answered - asserted));
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // reset_core: rst_n alone with bursts outstanding, loads in the first cycle
  // after; the bus keeps its ten cycles through it; rst_n across a spine
  // register access
  // ---------------------------------------------------------------------------
  task automatic test_reset_core();
    int slice;
    int dropped;

    mem_latency_min = 10;
    mem_latency_max = 30;
    mem_gap_pct     = 10;
    load_all_slots(8'hFF);
    random_traffic(6, 5);

    // A fabric that resets with ARESETn
    note("A fabric that resets with ARESETn");
    wait_mid_burst(slice);
    $display("core reset with slice %0d at beat %0d", slice, beats_taken[slice]);
    core_reset(20);
    first_cycle_loads();
    wait_edges(60);
    for (int k = 0; k < SLICES; k++)
      if (first_accept[k])
        fail($sformatf("slice %0d never took its first request after the reset", k));
    wait_edges(1500);

    // A fabric that keeps sending the old beats after the reset: the top
    // must drop them as beats with no burst outstanding
    note("A fabric that keeps sending the old beats after the reset: the top must drop them as beats with no burst outstanding");
    mem_keep = 1'b1;
    wait_mid_burst(slice);
    $display("core reset with slice %0d at beat %0d, old beats follow", slice, beats_taken[slice]);
    core_reset(20);
    first_cycle_loads();
    wait_edges(200);
    mem_keep = 1'b0;
    wait_edges(1000);
    drain(6000);
    if (strays_taken == 0)
      fail("no old beat arrived after the reset");
    dropped = strays_taken;
    spine_expect(SPINE_STATUS, 32'h1, 32'h1);
    spine_expect(SPINE_DROPPED, 32'(dropped), 32'hFFFF_FFFF);
    for (int k = 0; k < SLICES; k++)
      check_idle_slice(k);

    // Each cycle of a spine register access, with the core reset. The reset
    // is swept across the packet's return from the slices, the spine's
    // request and its acknowledge, so that some accesses see the spine go
    // into reset while they wait for it.
    note("Core reset in each cycle of a spine register access");
    for (int offset = 80; offset <= 140; offset += 2)
      spine_reset_access(offset);
  endtask

  // ---------------------------------------------------------------------------
  // reset_fsw: fsw_rst_n alone in mid-stream, then a write at exactly the
  // first accepted edge
  // ---------------------------------------------------------------------------
  task automatic test_reset_fsw();
    load_all_slots(8'hFF);
    random_traffic(4, 30);
    fsw_rate_pct = 100;
    wait_edges(300);
    fsw_reset(6);
    wait_edges(150);
    fsw_reset(5);
    wait_edges($urandom_range(40, 10));
    fsw_rate_pct = 60;
    fsw_reset(9);
    wait_edges(150);
    drain(4000);
    if (fsw_latency_min != 10 || fsw_latency_max != 10)
      fail($sformatf("frame-store latency %0d to %0d cycles, want exactly 10", fsw_latency_min, fsw_latency_max));
  endtask

  // ---------------------------------------------------------------------------
  // reset_ring: ring_rst_n alone in mid-access, then an access at the first
  // cycle after
  // ---------------------------------------------------------------------------
  task automatic test_reset_ring();
    logic         got;
    logic         error;
    logic [31:0]  value;
    logic         busy;
    logic [55:0]  answer;
    logic [55:0]  request;

    load_all_slots(8'hFF);
    random_traffic(3, 20);
    ring_noise_pct = 20;

    // Slice state lives on clk and must survive a ring reset
    note("Slice state lives on clk and must survive a ring reset");
    ring_expect(1'b1, 4'd1, REG_CONTROL, 32'd0, 1'b0, 32'd0, 32'd0);
    ring_expect(1'b0, 4'd1, REG_CONTROL, 32'd0, 1'b0, 32'd0, 32'h1);

    // TAP and outside accesses in flight when the reset comes: the outside
    // request is lost, the TAP access ends with an error
    note("TAP and outside accesses in flight when the reset comes: the outside request is lost, the TAP access ends with an error");
    tap_ir(IR_RING_ACCESS);
    request = ring_request(1'b0, RING_BLOCK, 4'd2, REG_ID, 32'd0);
    fork
      tap_ring_scan(1'b1, request, busy, answer);
      begin
        @(tap_update);
        repeat (2) @(posedge ring_clk);
        fork
          ring_access(1'b0, 4'd6, REG_STATUS, 32'd0, got, error, value);
          begin
            repeat (2) @(posedge ring_clk);
            ring_reset(6);
          end
        join
      end
    join
    if (got)
      fail("the outside request pending at the ring reset was answered");
    ring_expect(1'b0, 4'd5, REG_ID, 32'd0, 1'b0, SLICE_ID, 32'hFFFF_FFFF);
    if (ring_edge_count > ring_release_edge + 60)
      fail("the first outside access after the ring reset took too long");

    tap_ring_wait(busy, answer);
    tap_ring_check(answer, request, 1'b1, 32'd0);
    tap_ring_expect(ring_request(1'b0, RING_BLOCK, 4'd3, REG_ID, 32'd0), 1'b0, SLICE_ID);

    ring_expect(1'b0, 4'd1, REG_CONTROL, 32'd0, 1'b0, 32'd0, 32'h1);
    ring_expect(1'b1, 4'd1, REG_CONTROL, 32'd1, 1'b0, 32'd0, 32'd0);

    // A second reset with only passing packets on the ring
    note("A second reset with only passing packets on the ring");
    ring_reset(5);
    ring_expect(1'b0, 4'd7, REG_ID, 32'd0, 1'b0, SLICE_ID, 32'hFFFF_FFFF);
    ring_noise_pct = 0;
    drain(4000);
  endtask

  // ---------------------------------------------------------------------------
  // tap: IDCODE and BYPASS, trst_n with TCK stopped and TMS high, then
  // exactly TMS 0, 1, 0, 0 to Shift-DR
  // ---------------------------------------------------------------------------
  task automatic test_tap();
    logic [127:0] captured;
    logic [127:0] pattern;
    logic [3:0]   unused [2];

    // The TAP needs no clk until its ring access, so clk stands still to
    // keep the run short
    fsw_on  = 1'b0;
    wait_edges(20);
    clk_run = 1'b0;

    // trst_n with tck stopped
    note("trst_n with tck stopped");
    tck_run = 1'b0;
    wait (!tck);
    #100;
    tms = 1'b1;
    tap_trst(10.0);
    #30;
    tms = 1'b0;
    tck_run = 1'b1;
    @(posedge tck);
    @(negedge tck);
    if (tap_state != TAP_IDLE)
      fail($sformatf("bench TAP in %s after the first TCK edge", tap_state.name()));
    tap_moves(16'b001, 3);
    tap_shift(128'd0, 32, captured);
    if (captured[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE after trst_n read %h, want %h", captured[31:0], TAP_IDCODE));

    // BYPASS and the codes that select it
    note("BYPASS and the codes that select it");
    pattern = {$urandom, $urandom, $urandom, $urandom};
    unused  = '{4'b0000, 4'b1010};
    tap_ir(IR_BYPASS);
    tap_dr(pattern, 40, captured);
    if (captured[39:0] !== {pattern[38:0], 1'b0})
      fail($sformatf("BYPASS shifted %h out of %h", captured[39:0], pattern[39:0]));
    foreach (unused[i]) begin
      tap_ir(unused[i]);
      tap_dr(pattern, 20, captured);
      if (captured[19:0] !== {pattern[18:0], 1'b0})
        fail($sformatf("instruction %b does not select BYPASS: %h out of %h", unused[i], captured[19:0], pattern[19:0]));
    end

    // IDCODE by instruction, 32 bits long
    note("IDCODE by instruction, 32 bits long");
    tap_ir(IR_IDCODE);
    tap_dr(pattern, 64, captured);
    if (captured[63:0] !== {pattern[31:0], TAP_IDCODE})
      fail($sformatf("IDCODE register shifted %h", captured[63:0]));

    // Five TMS ones select IDCODE again
    note("Five TMS ones select IDCODE again");
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_dr(128'd0, 32, captured);
    if (captured[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE after TMS reset read %h", captured[31:0]));

    // Capture-IR straight to Exit1-IR and Update-IR, with no shift. Only the
    // two low bits of the capture are specified, so the instruction that
    // results is IDCODE or one that selects BYPASS.
    note("Capture-IR straight to Exit1-IR and Update-IR");
    tap_ir(IR_BYPASS);
    tap_moves(16'b1011, 4);
    if (tap_state != TAP_EXIT1_IR)
      fail($sformatf("TMS 1,1,0,1 from Run-Test/Idle left the bench TAP in %s", tap_state.name()));
    tap_moves(16'b01, 2);
    tap_dr(pattern, 64, captured);
    if (captured[63:0] !== {pattern[31:0], TAP_IDCODE} && captured[63:0] !== {pattern[62:0], 1'b0})
      fail($sformatf("after a Capture-IR with no shift the data register shifted %h, neither IDCODE nor BYPASS",
                     captured[63:0]));

    // Pause-DR in the middle of a scan keeps the data
    note("Pause-DR in the middle of a scan keeps the data");
    tap_ir(IR_IDCODE);
    tap_moves(16'b001, 3);
    for (int i = 0; i < 10; i++) begin
      logic bit_out;
      tap_clock(i == 9, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_moves(16'b0100, 4);
    if (tap_state != TAP_SHIFT_DR)
      fail("Pause-DR path did not return to Shift-DR");
    for (int i = 10; i < 32; i++) begin
      logic bit_out;
      tap_clock(i == 31, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_moves(16'b01, 2);
    if (captured[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE through Pause-DR read %h", captured[31:0]));

    // Pause-IR in the middle of an instruction scan, and a data scan that
    // leaves Capture-DR straight for Exit1-DR
    note("Pause-IR in the middle of an instruction scan");
    tap_ir(IR_BYPASS);
    tap_moves(16'b0011, 4);
    for (int i = 0; i < 2; i++) begin
      logic bit_out;
      tap_clock(i == 1, IR_IDCODE[i], bit_out);
    end
    tap_moves(16'b0100, 4);
    if (tap_state != TAP_SHIFT_IR)
      fail("Pause-IR path did not return to Shift-IR");
    for (int i = 2; i < 4; i++) begin
      logic bit_out;
      tap_clock(i == 3, IR_IDCODE[i], bit_out);
    end
    tap_moves(16'b01, 2);
    tap_moves(16'b01101, 5);
    tap_dr(128'd0, 32, captured);
    if (captured[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE loaded through Pause-IR read %h", captured[31:0]));

    // trst_n in the middle of a scan, with tck running
    note("trst_n in the middle of a scan, with tck running");
    tap_ir(IR_BYPASS);
    tap_moves(16'b001, 3);
    tap_moves(16'd0, 5);
    tms = 1'b1;
    #3;
    tap_trst(10.0);
    @(negedge tck);
    idcode_from_reset();

    // Register lengths: BIST access 8 bits, ring access 57 bits
    note("Register lengths: BIST access 8 bits, ring access 57 bits");
    clk_run = 1'b1;
    fsw_on  = 1'b1;
    tap_ir(IR_BIST_ACCESS);
    tap_dr({112'd0, 8'h00, 8'h5A}, 16, captured);
    if (captured[15:8] !== 8'h5A)
      fail($sformatf("BIST_ACCESS register is not 8 bits long (%h)", captured[15:0]));
    if (captured[7:0] !== 8'h00)
      fail($sformatf("BIST status %h before any BIST run", captured[7:0]));
    tap_ir(IR_RING_ACCESS);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_dr({14'd0, 1'b1, ring_request(1'b0, RING_BLOCK, SPINE_STOP, REG_ID, 32'd0), pattern[56:0]}, 114, captured);
    if (captured[113:57] !== pattern[56:0])
      fail($sformatf("RING_ACCESS register is not 57 bits long"));
    tap_ring_wait(captured[56], captured[55:0]);
    tap_ring_check(captured[55:0], ring_request(1'b0, RING_BLOCK, SPINE_STOP, REG_ID, 32'd0), 1'b0, SPINE_ID);
  endtask

  // ---------------------------------------------------------------------------
  // ring: outside ring and TAP accesses together, slice and spine registers,
  // packets for other blocks passing through
  // ---------------------------------------------------------------------------
  task automatic test_ring();
    logic [3:0]  stops     [$];
    logic [11:0] addresses [$];
    logic [31:0] values    [$];

    load_all_slots(8'hFF);
    for (int k = 0; k < SLICES; k++)
      sample_slots(k, 20);
    drain(4000);
    ring_noise_pct = 15;

    stops     = '{4'd7, SPINE_STOP, 4'd5};
    addresses = '{REG_ID, REG_ID, REG_SLOT_ADDR + 12'd2};
    values    = '{SLICE_ID, SPINE_ID, {2'b00, slot_address[5][2]}};

    note("Outside ring and TAP accesses together, with the slices idle");
    fork
      tap_ring_reads(stops, addresses, values);
      begin
        for (int k = 0; k < SLICES; k++)
          ring_expect(1'b0, 4'(k), REG_ID, 32'd0, 1'b0, SLICE_ID, 32'hFFFF_FFFF);
        check_idle_slice(0);
        check_idle_slice(7);
        ring_expect(1'b0, 4'd3, REG_CONTROL, 32'd0, 1'b0, 32'd1, 32'hFFFF_FFFF);
        ring_expect(1'b1, 4'd3, REG_CONTROL, 32'd0, 1'b0, 32'd0, 32'd0);
        ring_expect(1'b0, 4'd3, REG_CONTROL, 32'd0, 1'b0, 32'd0, 32'hFFFF_FFFF);
        ring_expect(1'b1, 4'd3, REG_CONTROL, 32'd1, 1'b0, 32'd0, 32'd0);
        ring_expect(1'b0, 4'd3, REG_CONTROL, 32'd0, 1'b0, 32'd1, 32'hFFFF_FFFF);
        ring_expect(1'b0, 4'd5, 12'h006, 32'd0, 1'b1, 32'd0, 32'd0);
        ring_expect(1'b0, 4'd5, 12'hFFF, 32'd0, 1'b1, 32'd0, 32'd0);
        ring_expect(1'b1, 4'd5, REG_ID, 32'h1234_5678, 1'b1, 32'd0, 32'd0);
        ring_expect(1'b1, 4'd5, REG_SAMPLES, 32'h0, 1'b1, 32'd0, 32'd0);
        spine_expect(REG_ID, SPINE_ID, 32'hFFFF_FFFF);
        spine_expect(SPINE_STATUS, 32'd0, 32'h0000_000F);
        spine_expect(SPINE_DROPPED, 32'd0, 32'hFFFF_FFFF);
        for (int i = 0; i < 4; i++)
          spine_expect(SPINE_BIST + 12'(i), 32'd0, 32'hFFFF_FFFF);
        ring_expect(1'b0, SPINE_STOP, 12'h003, 32'd0, 1'b1, 32'd0, 32'd0);
        ring_expect(1'b1, SPINE_STOP, REG_ID, 32'd0, 1'b1, 32'd0, 32'd0);
        ring_expect(1'b0, 4'd9, REG_ID, 32'd0, 1'b1, 32'd0, 32'd0);
      end
    join

    note("Two requests in consecutive cycles");
    ring_double(4'd2, REG_ID, SLICE_ID);
    ring_double(SPINE_STOP, REG_ID, SPINE_ID);

    note("Accesses while the slices work");
    random_traffic(4, 10);
    stops     = '{4'd6};
    addresses = '{REG_CONTROL};
    values    = '{32'd1};
    fork
      tap_ring_reads(stops, addresses, values);
      for (int i = 0; i < 8; i++)
        ring_expect(1'b0, 4'(i), REG_CONTROL, 32'd0, 1'b0, 32'd1, 32'hFFFF_FFFF);
    join

    note("A slice or the spine with its clk domain in reset answers with an error");
    fork
      core_reset(700);
      begin
        wait_edges(40);
        ring_expect(1'b0, 4'd4, REG_ID, 32'd0, 1'b1, 32'd0, 32'd0);
        ring_expect(1'b0, SPINE_STOP, REG_ID, 32'd0, 1'b1, 32'd0, 32'd0);
      end
    join
    random_traffic(4, 10);
    ring_expect(1'b0, 4'd4, REG_ID, 32'd0, 1'b0, SLICE_ID, 32'hFFFF_FFFF);
    spine_expect(REG_ID, SPINE_ID, 32'hFFFF_FFFF);
    wait_edges(500);
    ring_noise_pct = 0;
    drain(4000);
    check_idle_slice(4);

    // Writing 1 to STATUS bit 11 with no parity error seen leaves it clear
    note("STATUS bit 11 written with 1 while clear");
    ring_expect(1'b1, 4'd4, REG_STATUS, 32'h800, 1'b0, 32'd0, 32'd0);
    check_idle_slice(4);
  endtask

  // ---------------------------------------------------------------------------
  // bist: BIST through the TAP in mid-traffic; every fail flag 0, and every
  // slot empty afterwards
  // ---------------------------------------------------------------------------
  longint bist_started = 0;

  task automatic bist_start();
    logic [127:0] captured;
    tap_ir(IR_BIST_ACCESS);
    tap_dr(128'h01, 8, captured);
    bist_started = edge_count;
    clear_slots();
  endtask

  // Poll until done and not running; returns the last status. The six
  // elements keep every engine busy for 2,561 cycles, so done may not show
  // earlier.
  task automatic bist_wait(output logic [7:0] status, output logic running_seen);
    int     polls;
    longint polled;
    running_seen = 1'b0;
    polls        = 0;
    do begin
      tap_idle(10);
      polled = edge_count;
      bist_status(status);
      if (status[1] && polled + 200 < bist_started + 2561)
        fail($sformatf("BIST done within %0d cycles of its start, under the 2,561 cycles of its elements",
                       polled + 200 - bist_started));
      if (status[0])
        running_seen = 1'b1;
      polls++;
    end while (!(status[1] && !status[0]) && polls < 200);
    note($sformatf("BIST status %b after %0d polls", status[2:0], polls));
    if (!status[1])
      fail($sformatf("BIST did not finish (status %b)", status[2:0]));
    if (status[2])
      fail("BIST reported a failure");
  endtask

  task automatic test_bist();
    logic [7:0]   status;
    logic         running_seen;

    load_all_slots(8'hFF);
    random_traffic(3, 0);
    wait_edges(600);

    // Loads and samples in flight as BIST starts
    note("Loads and samples in flight as BIST starts");
    traffic(1'b0);
    for (int k = 0; k < SLICES; k++) begin
      directed[k].push_back(load_request(2'($urandom_range(3, 0)), random_tile(), $urandom));
      sample_slots(k, 12);
    end
    while (req_valid != 8'd0 || directed[0].size() > 0 || directed[7].size() > 0)
      @(posedge clk);
    bist_start();

    // Requests during BIST wait for its end and find every slot empty
    note("Requests during BIST wait for its end and find every slot empty");
    wait_edges(300);
    for (int k = 0; k < SLICES; k++)
      sample_slots(k, 2);
    bist_wait(status, running_seen);
    if (!running_seen)
      fail("BIST never reported running");

    drain(4000);
    spine_expect(SPINE_STATUS, 32'b0100, 32'b1110);
    for (int i = 0; i < 4; i++)
      spine_expect(SPINE_BIST + 12'(i), 32'd0, 32'hFFFF_FFFF);
    check_idle_slice(6);
    if (status_seen[STATUS_EMPTY] < 2 * SLICES)
      fail($sformatf("only %0d results with status 1 after BIST", status_seen[STATUS_EMPTY]));

    // A TAP reset during a run does not stop it
    note("A TAP reset during a run does not stop it");
    load_all_slots(8'h0F);
    drain(3000);
    bist_start();
    tap_idle(20);
    tms = 1'b1;
    tap_trst(10.0);
    @(negedge tck);
    idcode_from_reset();
    tap_ir(IR_BIST_ACCESS);
    bist_wait(status, running_seen);

    // A core reset during a run ends it, and clears its results
    note("A core reset during a run ends it, and clears its results");
    bist_start();
    tap_idle(20);
    bist_status(status);
    if (!status[0])
      fail($sformatf("BIST not running 20 TCK cycles after its start (status %b)", status[2:0]));
    core_reset(20);
    wait_core_ready();
    tap_idle(4);
    bist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("BIST status %b after a core reset, want 000", status[2:0]));
    spine_expect(SPINE_STATUS, 32'b0000, 32'b1110);
    for (int i = 0; i < 4; i++)
      spine_expect(SPINE_BIST + 12'(i), 32'd0, 32'hFFFF_FFFF);
    for (int k = 0; k < SLICES; k += 3)
      ring_expect(1'b0, 4'(k), REG_STEALS, 32'd0, 1'b0, 32'd0, 32'hFFFF_FFFF);

    // Fresh tiles after BIST
    note("Fresh tiles after BIST");
    load_all_slots(8'hFF);
    for (int k = 0; k < SLICES; k++)
      sample_slots(k, 40);
    drain(4000);
    check_idle_slice(3);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: random res_ready, arready and beat gaps; a stalled result
  // port does not block the shared read channel
  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    int     others;
    int     waited;
    tile_record record;

    mem_arready_pct = 40;
    mem_gap_pct     = 40;
    mem_latency_min = 0;
    mem_latency_max = 80;
    mem_switch_pct  = 30;
    for (int k = 0; k < SLICES; k++)
      res_ready_pct[k] = $urandom_range(90, 20);
    load_all_slots(8'hFF);
    random_traffic(6, 30);
    wait_edges(2500);

    // Slice 0 stops taking results while its own build and the others run
    note("Slice 0 stops taking results while its own build and the others run");
    gen_on[0] = 1'b0;
    while (req_valid[0] || expected[0].size() > 0 || awaiting_ar[0].size() > 0 || in_flight[0] != null)
      @(posedge clk);
    res_stall[0] = 1'b1;
    directed[0].push_back(load_request(2'd2, random_tile(), $urandom));
    sample_slots(0, 40);
    for (int k = 1; k < SLICES; k++)
      directed[k].push_back(load_request(2'd1, random_tile(), $urandom));
    while (awaiting_ar[0].size() == 0 && in_flight[0] == null)
      @(posedge clk);
    record = (in_flight[0] != null) ? in_flight[0] : awaiting_ar[0][0];
    others = 0;
    for (int k = 1; k < SLICES; k++)
      others += builds_seen[k];
    waited = 0;
    while (!record.done && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!record.done)
      fail("a stalled result port held back its own tile fetch");
    wait_edges(600);
    for (int k = 1; k < SLICES; k++)
      others -= builds_seen[k];
    if (others > -7)
      fail($sformatf("only %0d builds of other slices ended while slice 0 was stalled", -others));
    res_stall[0] = 1'b0;
    gen_on[0]    = 1'b1;
    wait_edges(800);
    for (int k = 0; k < SLICES; k++)
      res_ready_pct[k] = 100;
    drain(6000);
  endtask

  // ---------------------------------------------------------------------------
  // resets_min: every reset at its minimum length, alone and together, from
  // a random point of traffic, and in each cycle of a TAP-to-ring handshake
  // ---------------------------------------------------------------------------
  // ring_rst_n in chosen ring_clk cycles of TAP ring accesses. Each sending
  // scan captures the answer to the access before it. With far set the
  // accesses go to stop 9, which the ring master answers with an error
  // without reaching clk; otherwise they read slice IDs and end with an error
  // if the reset cut them.
  task automatic handshake_sweep(input int first, input int last, input int step, input logic far);
    logic        busy;
    logic [55:0] answer;
    logic [55:0] request;
    logic [55:0] previous;
    logic        check;

    check = 1'b0;
    tap_ir(IR_RING_ACCESS);
    for (int offset = first; offset <= last; offset += step) begin
      request = ring_request(1'b0, RING_BLOCK, far ? 4'd9 : 4'(offset % 8), REG_ID, 32'd0);
      fork
        begin
          @(tap_update);
          repeat (offset) @(posedge ring_clk);
          ring_reset(4);
        end
        tap_ring_scan(1'b1, request, busy, answer);
      join
      if (busy)
        fail($sformatf("TAP ring access before offset %0d still busy", offset));
      else if (check)
        tap_ring_check(answer, previous, answer[54] || far, answer[54] ? 32'd0 : SLICE_ID);
      previous = request;
      check    = 1'b1;
      tap_idle(10);
    end
    if (check) begin
      tap_ring_wait(busy, answer);
      tap_ring_check(answer, previous, answer[54] || far, answer[54] ? 32'd0 : SLICE_ID);
    end
  endtask

  // trst_n across a TAP ring access. ring_rises keeps the recent ring_clk
  // rising edges, against which each cut is judged.
  realtime ring_rises [$];

  always @(posedge ring_clk) begin
    ring_rises.push_back($realtime);
    if (ring_rises.size() > 100)
      void'(ring_rises.pop_front());
  end

  // RING_ACCESS scan that waits in Pause-DR, so that the edge leaving
  // Update-DR can be placed at a chosen time after a ring_clk rising edge.
  // Returns at that edge, with tck high.
  task automatic tap_ring_scan_at(input logic [55:0] request, input real phase, output logic busy,
                                  output logic [55:0] answer, output realtime update_time);
    logic [56:0] data_in;
    logic        bit_out;
    logic        ignored;

    data_in = {1'b1, request};
    tap_moves(16'b001, 3);
    for (int i = 0; i < 57; i++) begin
      tap_clock(i == 56, data_in[i], bit_out);
      if (i < 56)
        answer[i] = bit_out;
      else
        busy = bit_out;
    end
    tap_clock(1'b0, 1'b0, ignored);

    // Stop tck low in Pause-DR and restart it from a ring_clk edge
    tck_run = 1'b0;
    @(negedge tck);
    @(posedge ring_clk);
    #(phase * 1ns);
    tck_run = 1'b1;
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tms = 1'b0;
    @(posedge tck);
    update_time = $realtime;
  endtask

  // Outcome that the rule allows for a request up from rise to cut
  typedef enum int {MUST_RUN, MAY_RUN, MUST_NOT_RUN} trst_rule_t;

  function automatic trst_rule_t trst_rule(input realtime rise, input realtime cut);
    realtime margin;
    logic    held_at_edge;
    logic    near_edge;

    // ring_req rises at the tck edge that leaves Update-DR and falls with
    // trst_n. The ring master samples it through two flops on ring_clk, so a
    // request that was up at some ring_clk rising edge is taken and must run
    // whole, and one that was up at none must not run. The 1 ns margin each
    // side of an edge allows for the netlist's delays, and there either
    // outcome is right, but only whole.
    margin       = 1.0;
    held_at_edge = 1'b0;
    near_edge    = 1'b0;
    foreach (ring_rises[i]) begin
      if (ring_rises[i] >= rise + margin && ring_rises[i] <= cut - margin)
        held_at_edge = 1'b1;
      if (ring_rises[i] > rise - margin && ring_rises[i] < cut + margin)
        near_edge = 1'b1;
    end
    if (held_at_edge)
      return MUST_RUN;
    if (near_edge)
      return MAY_RUN;
    return MUST_NOT_RUN;
  endfunction

  task automatic trst_sweep();
    real         phases        [3];
    real         delays        [$];
    real         tck_period;
    real         busy_bound;
    real         length;
    realtime     rise;
    realtime     cut;
    realtime     previous_rise;
    trst_rule_t  rule;
    logic [55:0] request;
    logic [55:0] read_request;
    logic [55:0] answer;
    logic        busy;
    logic        got           [SLICES];
    logic        error         [SLICES];
    logic [31:0] control       [SLICES];
    logic        ran;
    logic        pending;
    logic [31:0] pending_value;
    int          target;
    int          first_target;
    int          point;
    int          errors_before;
    int          runs          [3];
    int          ran_runs      [3];
    int          totals        [3];
    int          ran_totals    [3];

    // Update-DR at these times after a ring_clk rising edge, so that the
    // next edge comes 0.5 ns (inside the margin), 3.8 and 7.2 ns after the
    // request rises. With cuts on whole ns the three give a grid of 0.3 to
    // 0.4 ns against the edges.
    phases = '{9.5, 6.2, 2.8};

    // Finely through the first four ring_clk cycles, then once a tck cycle
    // until after the response is latched and busy has fallen
    for (int d = 1; d <= 40; d++)
      delays.push_back(real'(d));
    for (int k = 1; k <= 13; k++)
      delays.push_back(40.006 * k + ((k % 2) ? 10.0 : 30.0));

    // A request still in the synchronizer is taken within three ring_clk
    // cycles of trst_n (30 ns). Its trip round the loop then takes about 26
    // ring_clk cycles: the stop's 8 with a 1 ns clk, 9 more for its two
    // clk-side handshake legs of up to three 16 ns cycles, and 9 registers
    // round the loop. Ack and busy fall two cycles later, and busy reaches
    // the TAP through two tck flops and the capture edge (120 ns). That is
    // about 430 ns, which 600 ns covers with margin.
    busy_bound = 600.0;

    // clk runs at 16 ns, and only while an access may need it, to save time
    clk_period = 16.0;
    @(posedge tck);
    previous_rise = $realtime;
    @(posedge tck);
    tck_period = $realtime - previous_rise;
    @(negedge tck);

    clk_run = 1'b1;
    for (int k = 0; k < SLICES; k++)
      ring_expect(1'b0, 4'(k), REG_CONTROL, 32'd0, 1'b0, 32'd1, 32'hFFFF_FFFF);
    tap_ir(IR_RING_ACCESS);
    clk_run = 1'b0;

    foreach (totals[i]) begin
      totals[i]     = 0;
      ran_totals[i] = 0;
    end
    pending      = 1'b0;
    point        = 0;
    first_target = $urandom_range(SLICES - 1, 0);
    foreach (phases[p]) begin
      foreach (runs[i]) begin
        runs[i]     = 0;
        ran_runs[i] = 0;
      end
      errors_before = errors;
      foreach (delays[j]) begin

        // Swept write of 0 into one CONTROL, every other one holding 1. A
        // cleared packet (a read of slice 0 register 0) or one cut short
        // leaves the target at 1, and a packet with stop bits of another
        // slice clears that slice's CONTROL.
        target  = (first_target + point) % SLICES;
        request = ring_request(1'b1, RING_BLOCK, 4'(target), REG_CONTROL, 32'd0);
        tap_ring_scan_at(request, phases[p], busy, answer, rise);
        clk_run = 1'b1;
        if (busy)
          fail($sformatf("TAP busy at the swept write of point %0d", point));
        else if (pending)
          tap_ring_check(answer, read_request, 1'b0, pending_value);

        // trst_n, held 10 ns unless its release would fall just before a
        // tck rising edge
        #(delays[j] * 1ns);
        tms    = 1'b1;
        cut    = $realtime;
        length = 10.0;
        for (realtime rising = rise; rising < cut + 20.0; rising += tck_period)
          if (rising > cut + 7.0 && rising < cut + 13.0)
            length = rising + 3.0 - cut;
        tap_trst(length);
        rule = trst_rule(rise, cut);

        fork
          // TAP back to RING_ACCESS. The cut access must have ended by the
          // bound, and the response register must still read 0, since the
          // response of a cut access is discarded. A read of the target is
          // then sent.
          begin
            @(negedge tck);
            tap_moves(16'b0, 1);
            tap_ir(IR_RING_ACCESS);
            while ($realtime < cut + busy_bound)
              tap_idle(1);
            read_request = ring_request(1'b0, RING_BLOCK, 4'(target), REG_CONTROL, 32'd0);
            tap_ring_scan(1'b1, read_request, busy, answer);
            if (answer !== 56'd0)
              fail($sformatf("first RING_ACCESS capture after trst_n %0.3f ns after ring_req rose read %h, want 0",
                             cut - rise, answer));
            if (busy) begin
              fail($sformatf("TAP busy %0.1f ns after trst_n, over the bound of %0.1f ns", $realtime - cut,
                             busy_bound));
              tap_ring_wait(busy, answer);
              tap_ring_scan(1'b1, read_request, busy, answer);
            end
          end

          // Every CONTROL over the outside ring. These reads start after the
          // three cycles in which the master can still take the request, so
          // they queue behind the cut access.
          begin
            repeat (4) @(posedge ring_clk);
            for (int k = 0; k < SLICES; k++)
              ring_access(1'b0, 4'(k), REG_CONTROL, 32'd0, got[k], error[k], control[k]);
          end
        join

        // Outcome against the rule
        ran = 1'b0;
        for (int k = 0; k < SLICES; k++)
          if (!got[k] || error[k])
            fail($sformatf("outside read of slice %0d CONTROL: answer %b, err %b", k, got[k], error[k]));
          else if (k == target && control[k] === 32'd0)
            ran = 1'b1;
          else if (control[k] !== 32'd1)
            fail($sformatf("slice %0d CONTROL reads %h after trst_n %0.3f ns after ring_req rose, with the write for slice %0d",
                           k, control[k], cut - rise, target));
        if (rule == MUST_RUN && !ran)
          fail($sformatf("trst_n %0.3f ns after ring_req rose: the write to slice %0d CONTROL did not run, though ring_req was up at a ring_clk edge",
                         cut - rise, target));
        if (rule == MUST_NOT_RUN && ran)
          fail($sformatf("trst_n %0.3f ns after ring_req rose: the write to slice %0d CONTROL ran, though ring_req was up at no ring_clk edge",
                         cut - rise, target));
        runs[rule]++;
        if (ran)
          ran_runs[rule]++;
        pending       = 1'b1;
        pending_value = ran ? 32'd0 : 32'd1;

        // Every CONTROL back to 1, queued behind the TAP read
        fork
          tap_idle(12);
          begin
            repeat (4) @(posedge ring_clk);
            for (int k = 0; k < SLICES; k++)
              if (got[k] && control[k] !== 32'd1)
                ring_expect(1'b1, 4'(k), REG_CONTROL, 32'd1, 1'b0, 32'd0, 32'd0);
          end
        join
        clk_run = 1'b0;
        point++;
      end

      $display("trst_n sweep: update %0.1f ns after a ring_clk edge, %0d points: %0d must run (%0d ran), %0d either (%0d ran), %0d must not run (%0d ran), %0d errors",
               phases[p], delays.size(), runs[MUST_RUN], ran_runs[MUST_RUN], runs[MAY_RUN], ran_runs[MAY_RUN],
               runs[MUST_NOT_RUN], ran_runs[MUST_NOT_RUN], errors - errors_before);
      foreach (runs[i]) begin
        totals[i]     += runs[i];
        ran_totals[i] += ran_runs[i];
      end
    end

    clk_run = 1'b1;
    tap_ring_wait(busy, answer);
    tap_ring_check(answer, read_request, 1'b0, pending_value);
    $display("trst_n sweep: %0d points, %0d ran and %0d did not; must run %0d, either %0d (%0d ran), must not run %0d",
             point, ran_totals[0] + ran_totals[1] + ran_totals[2], point - ran_totals[0] - ran_totals[1] - ran_totals[2],
             totals[MUST_RUN], totals[MAY_RUN], ran_totals[MAY_RUN], totals[MUST_NOT_RUN]);
    clk_period = clk_nominal;
  endtask

  task automatic test_resets_min();

    load_all_slots(8'hFF);
    random_traffic(5, 10);
    ring_noise_pct = 10;

    // Core reset alone
    note("Core reset alone");
    wait_edges($urandom_range(900, 300));
    core_reset(16);
    first_cycle_loads();
    wait_edges(400);

    // Frame-store reset alone
    note("Frame-store reset alone");
    wait_edges($urandom_range(200, 20));
    fsw_reset(4);
    wait_edges(100);

    // Ring reset alone, and an access at the first cycle after
    note("Ring reset alone, and an access at the first cycle after");
    ring_reset(4);
    ring_expect(1'b0, 4'd3, REG_ID, 32'd0, 1'b0, SLICE_ID, 32'hFFFF_FFFF);

    // trst_n alone, with TCK running
    note("trst_n alone, with TCK running");
    tap_ir(IR_BYPASS);
    tms = 1'b1;
    #($urandom_range(8, 1) * 1ns);
    tap_trst(10.0);
    @(negedge tck);
    idcode_from_reset();

    // All four together from a random point
    note("All four together from a random point");
    wait_edges($urandom_range(500, 100));
    tms = 1'b1;
    fork
      begin
        core_reset(16);
        first_cycle_loads();
      end
      begin
        #($urandom_range(8, 0) * 1ns);
        fsw_reset(4);
      end
      begin
        #($urandom_range(8, 0) * 1ns);
        ring_reset(4);
      end
      begin
        @(negedge tck);
        #($urandom_range(8, 1) * 1ns);
        tap_trst(10.0);
      end
    join
    ring_expect(1'b0, 4'd6, REG_ID, 32'd0, 1'b0, SLICE_ID, 32'hFFFF_FFFF);
    @(negedge tck);
    idcode_from_reset();
    wait_edges(300);

    // test_mode passes every reset straight through, so the ports go quiet
    // at the first edges. Clock gates are open in test_mode, so the design
    // is reset normally before it works again.
    note("test_mode passes every reset straight through");
    drain(4000);
    @(negedge clk);
    test_mode = 1'b1;
    wait_edges(4);
    fork
      core_reset(6);
      fsw_reset(4);
      ring_reset(4);
    join
    wait_edges(20);
    @(negedge clk);
    test_mode = 1'b0;
    wait_edges(4);
    fork
      core_reset(16);
      fsw_reset(4);
      ring_reset(4);
    join
    wait_core_ready();

    // Each cycle of a TAP-to-ring handshake, with the ring side and then the
    // TAP side reset. To keep the run short, clk stands still while the ring
    // side is swept with accesses that do not reach it, and runs at 16 ns
    // during the TAP side's accesses only.
    note("Each cycle of a TAP-to-ring handshake, with the ring side and then the TAP side reset");
    drain(4000);
    fsw_on  = 1'b0;
    wait_edges(20);
    clk_run = 1'b0;
    handshake_sweep(0, 39, 1, 1'b1);
    trst_sweep();
    fsw_on = 1'b1;
    handshake_sweep(8, 16, 8, 1'b0);
    tap_ring_expect(ring_request(1'b0, RING_BLOCK, SPINE_STOP, REG_ID, 32'd0), 1'b0, SPINE_ID);
    random_traffic(5, 10);
    wait_edges(200);

    ring_noise_pct = 0;
    drain(4000);
    check_idle_slice(2);
  endtask

  // ---------------------------------------------------------------------------
  // idle and two_of_eight: activity for the partial-load power figures, with
  // the window printed as figures
  // ---------------------------------------------------------------------------
  task automatic test_idle();
    load_all_slots(8'hFF);
    for (int k = 0; k < SLICES; k++)
      sample_slots(k, 16);
    drain(4000);
    fsw_on = 1'b0;
    wait_edges(50);
    note("Clock running, tiles held, no requests, bus and ring quiet");
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    wait_edges(2000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
  endtask

  task automatic test_two_of_eight();
    load_all_slots(8'h42);
    drain(3000);
    fsw_on = 1'b0;
    note("Slices 1 and 6 sampling and rebuilding, the others idle, the bus quiet");
    gen_every = 1024;
    for (int k = 0; k < SLICES; k++) begin
      gen_count[k]  = 1024;
      gen_target[k] = 0;
    end
    gen_on[1] = 1'b1;
    gen_on[6] = 1'b1;
    wait_edges(300);
    $display("FIGURE busy_from_ns %0d", longint'($realtime));
    wait_edges(3000);
    $display("FIGURE busy_to_ns %0d", longint'($realtime));
    gen_every = 0;
    drain(4000);
  endtask

  // ---------------------------------------------------------------------------
  // tap, continued: trst_n after the edge that enters Update-DR of a TAP
  // ring write, with tck stopped low, at several delays
  // ---------------------------------------------------------------------------
  task automatic trst_after_ring_update(input int slice, input real delay_ns);
    logic [55:0]  request;
    logic [127:0] captured;
    logic         bit_out;
    logic         busy;
    logic [55:0]  answer;

    note($sformatf("trst_n %0.1f ns after tck stops, in the update of a write to slice %0d CONTROL", delay_ns,
                   slice));
    request = ring_request(1'b1, RING_BLOCK, 4'(slice), REG_CONTROL, 32'd0);
    tap_ir(IR_RING_ACCESS);
    tap_moves(16'b001, 3);
    captured = '0;
    for (int i = 0; i < 57; i++) begin
      tap_clock(i == 56, i == 56 ? 1'b1 : request[i], bit_out);
      captured[i] = bit_out;
    end
    if (captured[56] !== 1'b0)
      fail("Capture-DR of the write read busy 1");

    // The edge that leaves Exit1-DR loads the packet, and tck stops low
    // after it
    tms = 1'b1;
    @(posedge tck);
    tck_run = 1'b0;
    @(negedge tck);
    if (tap_state != TAP_UPDATE_DR)
      fail($sformatf("bench TAP in %s where Update-DR was due", tap_state.name()));

    #(delay_ns);
    tap_trst(20.0);
    #50;
    tck_run = 1'b1;
    tap_moves(16'b1, 1);
    if (tap_state != TAP_RESET)
      fail($sformatf("bench TAP in %s after trst_n and one TMS 1", tap_state.name()));
    idcode_from_reset();

    // No request was raised, so the ring side shows no access
    tap_ir(IR_RING_ACCESS);
    tap_ring_scan(1'b0, 56'd0, busy, answer);
    if (busy !== 1'b0 || answer !== 56'd0)
      fail($sformatf("first ring capture after trst_n read busy %b and %h, want 0 and 0", busy, answer));

    // The write must not have reached the slice
    ring_expect(1'b0, 4'(slice), REG_CONTROL, 32'd0, 1'b0, 32'd1, 32'hFFFF_FFFF);
  endtask

  task automatic test_trst_ring();
    real delays [4];
    int  slices [4];

    // clk runs at 16 ns to keep the run short, since the TAP scans take
    // thousands of clk cycles and no access here waits on clk for long
    clk_period = 16.0;
    delays     = '{1.0, 7.5, 19.0, 30.0};
    slices     = '{2, 5, 0, 7};
    foreach (delays[i])
      trst_after_ring_update(slices[i], delays[i]);

    // The TAP ring path works again
    note("TAP ring write after the resets");
    tap_ring_expect(ring_request(1'b1, RING_BLOCK, 4'd5, REG_CONTROL, 32'd0), 1'b0, 32'd0);
    ring_expect(1'b0, 4'd5, REG_CONTROL, 32'd0, 1'b0, 32'd0, 32'hFFFF_FFFF);
    ring_expect(1'b1, 4'd5, REG_CONTROL, 32'd1, 1'b0, 32'd0, 32'd0);
    clk_period = clk_nominal;
  endtask
