// Switch tile testbench

module switch_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 40;

  localparam logic [15:0] MGMT_ID = 16'h0000;
  localparam logic [15:0] DOWN_RANGE = 16'h0010;
  localparam logic [15:0] UP_ENTRY = 16'h0020;
  localparam logic [15:0] FLIT_COUNT = 16'h0030;
  localparam logic [15:0] DROP_COUNT = 16'h0040;
  localparam logic [15:0] ERROR_FLAGS = 16'h0041;
  localparam logic [7:0] READ = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  logic [137:0] flit_in[8];
  logic [4:0] credit_in[8];
  wire [137:0] flit_out[8];
  wire [4:0] credit_out[8];

  switch_tile dut (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .flit_in_0   (flit_in[0]),
      .credit_out_0(credit_out[0]),
      .flit_out_0  (flit_out[0]),
      .credit_in_0 (credit_in[0]),
      .flit_in_1   (flit_in[1]),
      .credit_out_1(credit_out[1]),
      .flit_out_1  (flit_out[1]),
      .credit_in_1 (credit_in[1]),
      .flit_in_2   (flit_in[2]),
      .credit_out_2(credit_out[2]),
      .flit_out_2  (flit_out[2]),
      .credit_in_2 (credit_in[2]),
      .flit_in_3   (flit_in[3]),
      .credit_out_3(credit_out[3]),
      .flit_out_3  (flit_out[3]),
      .credit_in_3 (credit_in[3]),
      .flit_in_4   (flit_in[4]),
      .credit_out_4(credit_out[4]),
      .flit_out_4  (flit_out[4]),
      .credit_in_4 (credit_in[4]),
      .flit_in_5   (flit_in[5]),
      .credit_out_5(credit_out[5]),
      .flit_out_5  (flit_out[5]),
      .credit_in_5 (credit_in[5]),
      .flit_in_6   (flit_in[6]),
      .credit_out_6(credit_out[6]),
      .flit_out_6  (flit_out[6]),
      .credit_in_6 (credit_in[6]),
      .flit_in_7   (flit_in[7]),
      .credit_out_7(credit_out[7]),
      .flit_out_7  (flit_out[7]),
      .credit_in_7 (credit_in[7])
  );

  tile_model model;
  tile_scoreboard scoreboard;
  link_partner partner[8];

  string test_name;
  string stepping;
  int unsigned seed;
  real period_ns;
  int unsigned cycle = 0;
  int unsigned reset_from = 0;
  int unsigned reset_to = 12;
  int reset_length = 0;
  bit rst_driven = 1'b0;
  bit tile_code = 1'b0;
  bit started = 1'b0;
  logic [137:0] last_flit[8];
  bit last_known[8];
  int unsigned cut_at[8];
  bit idle_noise = 1'b1;
  int request_vc[8];
  int unsigned packet_count = 0;
  int mgmt_port = 0;

  bit measuring = 1'b0;
  int unsigned window_cycles = 0;
  int unsigned window_flits[8];
  int unsigned out_cycles[int][$];
  bit tracking = 1'b0;
  int out_sources[int][$];
  bit watching[8];
  int watched_vcs[int][$];
  int unsigned watched_cycles[int][$];
  int watched_credit_vcs[int][$];
  int unsigned watched_credit_cycles[int][$];
  tile_packet timed[int];

  // Generate the clock at the period signoff passes
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    for (int p = 0; p < 8; p++) begin
      flit_in[p] = '0;
      credit_in[p] = 5'b11111;
    end
  end

  // Run one cycle of the link partners
  always @(negedge core_clk) begin
    if (started) begin
      cycle++;
      tile_model::now = cycle;
      observe();
      feed();
      drive();
      if (cycle > WATCHDOG_CYCLES) begin
        tile_model::error("watchdog: run did not finish");
        finish();
      end
      if (tile_model::error_count >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", tile_model::error_count);
        finish();
      end
    end
  end

  function automatic void observe();
    bit code_now;

    // rst_n as sampled at the edge that began this cycle
    code_now = !rst_driven;
    if (code_now && !tile_code) begin
      $display("[%0d] tile reset starts", cycle);
      scoreboard.tile_reset();
      model.reset();
      timed.delete();
    end
    if (!code_now && tile_code) $display("[%0d] tile link-reset code ends", cycle);

    for (int p = 0; p < 8; p++) begin
      logic [4:0] credit;
      logic [137:0] flit;
      int source;

      if (partner[p].in_reset(cycle) && !partner[p].in_reset(cycle - 1)) begin
        $display("[%0d] partner %0d enters reset", cycle, p);
        scoreboard.partner_reset_input(p, partner[p].current);
        cut_at[p] = cycle + 6;
        for (int v = 0; v < 6; v++) timed.delete(p * 6 + v);
      end
      if (cut_at[p] == cycle) scoreboard.partner_reset_output(p);
      partner[p].update(cycle, code_now);

      credit = credit_out[p];
      if (cycle > 1 && $isunknown(credit)) begin
        tile_model::error($sformatf("credit_out_%0d is unknown (%b)", p, credit));
      end else if (cycle > 1 && code_now) begin
        if (credit != 5'b11111) tile_model::error($sformatf("credit_out_%0d is %b during reset, expected the link-reset code", p, credit));
      end else if (cycle > 1 && !credit[0]) begin
        if (credit != 5'b00000) tile_model::error($sformatf("credit_out_%0d is %b without a credit", p, credit));
      end else if (cycle > 1 && credit[4:1] > 4'd5) begin
        tile_model::error($sformatf("credit_out_%0d carries VC %0d outside reset", p, credit[4:1]));
      end else if (cycle > 1) begin
        partner[p].take_credit(cycle, credit);
        note_credit(p, credit);
      end

      flit = flit_out[p];
      if (cycle <= 1) continue;
      if ($isunknown(flit[134])) begin
        tile_model::error($sformatf("flit_out_%0d valid bit is unknown", p));
      end else if (flit[134]) begin
        if (code_now) begin
          tile_model::error($sformatf("flit_out_%0d valid during reset: %s", p, tile_scoreboard::describe(flit)));
        end else if ($isunknown(flit)) begin
          tile_model::error($sformatf("flit_out_%0d has unknown bits: %b", p, flit));
        end else begin
          scoreboard.check_out(p, flit);
          source = source_port(flit);
          if (tracking) out_sources[p].push_back(source);
          if (source < 8 && watching[source]) begin
            watched_vcs[source].push_back(scoreboard.by_tag[flit[127:96]].vc);
            watched_cycles[source].push_back(cycle);
          end
          partner[p].take_flit(cycle, flit);
          model.flit_count[p]++;
          out_cycles[p].push_back(cycle);
          if (measuring) window_flits[p]++;
        end
        last_flit[p] = flit;
        last_known[p] = 1'b1;
      end else if (last_known[p]) begin
        logic [137:0] held;
        held = last_flit[p];
        held[134] = 1'b0;
        if (flit !== held) begin
          tile_model::error($sformatf("idle flit_out_%0d does not hold the last flit\n  expected %s\n  seen     %s", p,
                                      tile_scoreboard::describe(held), tile_scoreboard::describe(flit)));
          last_flit[p] = flit;
        end
      end
    end
    if (measuring) window_cycles++;
    tile_code = code_now;
  endfunction

  function automatic void drive();
    rst_n = !(cycle >= reset_from && cycle < reset_to);
    rst_driven = rst_n;

    // Check every tile reset the bench drives
    if (!rst_n) begin
      reset_length++;
    end else begin
      if (reset_length > 0 && reset_length < 8) begin
        tile_model::error($sformatf("bench held rst_n low for %0d cycles, at least 8 required", reset_length));
      end
      reset_length = 0;
    end
    for (int p = 0; p < 8; p++) begin
      logic [137:0] flit;
      tile_packet packet;
      int index;
      bit forced;

      credit_in[p] = partner[p].next_credit(cycle);
      model.error_flags |= partner[p].take_flag();
      if (partner[p].next_flit(cycle, flit, packet, index, forced)) begin
        flit_in[p] = flit;
        if (!forced) scoreboard.sent(p, packet, index, flit);
        if (!forced) time_request(p, packet, index);
        model.error_flags |= partner[p].take_flag();
        if (rst_n) model.arrive_head(flit);
      end else begin
        // Idle inputs carry noise except in the power run
        if (idle_noise) begin
          flit_in[p][127:0] = model.random_payload();
          flit_in[p][137:128] = 10'(model.random());
        end
        flit_in[p][134] = 1'b0;
      end
    end
  endfunction

  // Time a request that is alone on its VC, so that the next credit of that VC is its own
  function automatic void time_request(int port, tile_packet packet, int index);
    int v;
    bit alone;
    if (packet.kind != tile_packet::AGENT || index != 0) return;
    v = packet.vc;
    alone = partner[port].link_down(cycle) ? partner[port].early_used[v] == 1 : partner[port].credits[v] == 4;
    if (alone) timed[port * 6 + v] = packet;
  endfunction

  function automatic void note_credit(int port, logic [4:0] credit);
    int key;
    key = port * 6 + int'(credit[4:1]);
    if (timed.exists(key) && cycle >= timed[key].sent_cycle[0] + 3) begin
      timed[key].credit_cycle = cycle;
      timed.delete(key);
    end
    if (watching[port]) begin
      watched_credit_vcs[port].push_back(int'(credit[4:1]));
      watched_credit_cycles[port].push_back(cycle);
    end
  endfunction

  // Wait for whole cycles
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic finish();
    $display("FIGURE cycles %0d", cycle);
    if (tile_model::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", tile_model::error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Build packets
  function automatic tile_packet data_packet(int port, int vc, logic [11:0] dpid, logic [11:0] spid, int length);
    tile_packet packet;
    packet = new(port, vc);
    packet.id = ++packet_count;
    for (int n = 0; n < length; n++) begin
      logic [127:0] payload;
      bit poison;
      logic [1:0] qos;
      payload = model.random_payload();
      payload[127:96] = scoreboard.new_tag();
      if (n == 0) begin
        payload[11:0] = dpid;
        payload[23:12] = spid;
      end
      poison = model.below(4) == 0;
      qos = 2'(model.random());
      packet.flits.push_back(tile_packet::make_flit(payload, n == 0, n == length - 1, vc, poison, qos));
    end
    return packet;
  endfunction

  function automatic tile_packet request_packet(int port, int vc, logic [7:0] opcode, logic [15:0] address,
                                                logic [31:0] data);
    tile_packet packet;
    logic [127:0] payload;
    logic [11:0] requester;
    requester = 12'(12'h800 + port * 16 + model.below(16));
    payload = {scoreboard.new_tag(), 16'(model.random()), data, address, opcode, requester, model.mgmt_id};
    packet = new(port, vc);
    packet.id = ++packet_count;
    packet.flits.push_back(tile_packet::make_flit(payload, 1'b1, 1'b1, vc, 1'b0, 2'(model.random())));
    return packet;
  endfunction

  function automatic void send(tile_packet packet);
    partner[packet.port].enqueue(packet);
  endfunction

  // Choose IDs that route a packet to one output
  function automatic bit aim(int port, int vc, int target, output logic [11:0] dpid, output logic [11:0] spid);
    for (int attempt = 0; attempt < 400; attempt++) begin
      logic [137:0] flit;
      int kind;
      int out_port;
      int out_vc;
      dpid = 12'(model.random());
      spid = 12'(model.random());
      if (model.range_enabled(target)) begin
        int unsigned low;
        int unsigned high;
        low = model.down_range[target][11:0];
        high = model.down_range[target][27:16];
        if (high >= low) dpid = 12'(model.between(low, high));
      end else begin
        int entries[$];
        for (int h = 0; h < 8; h++) begin
          if (model.up_entry[h][31] && int'(model.up_entry[h][2:0]) == target) entries.push_back(h);
        end
        if (entries.size() > 0) begin
          int h;
          h = entries[model.below(entries.size())];
          spid[2:0] = spid[2:0] ^ 3'(tile_model::hash(dpid, spid)) ^ 3'(h);
        end
      end
      flit = tile_packet::make_flit({104'b0, spid, dpid}, 1'b1, 1'b1, vc, 1'b0, 2'b00);
      model.route(port, flit, kind, out_port, out_vc);
      if (kind == tile_packet::ROUTED && out_port == target) return 1;
    end
    tile_model::error($sformatf("bench found no ID that routes port %0d VC %0d to port %0d", port, vc, target));
    return 0;
  endfunction

  function automatic tile_packet aimed_packet(int port, int vc, int target, int length);
    logic [11:0] dpid;
    logic [11:0] spid;
    void'(aim(port, vc, target, dpid, spid));
    return data_packet(port, vc, dpid, spid, length);
  endfunction

  // Predict the route of a packet before it is sent
  function automatic void expect_kind(tile_packet packet, int kind, string what);
    int predicted;
    int out_port;
    int out_vc;
    model.route(packet.port, packet.flits[0], predicted, out_port, out_vc);
    if (predicted != kind) tile_model::error($sformatf("bench case '%s' does not give the intended route", what));
  endfunction

  // Management requests
  function automatic tile_packet post(int port, int vc, logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
    tile_packet packet;
    packet = request_packet(port, vc, opcode, address, data);
    send(packet);
    return packet;
  endfunction

  task automatic await(tile_packet packet, int limit = 400);
    int waited;
    waited = 0;
    while (!packet.answered && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!packet.answered) begin
      tile_model::error($sformatf("no response to management request %0d from port %0d (opcode %02h address %04h)",
                                  packet.id, packet.port, packet.flits[0][31:24], packet.flits[0][47:32]));
    end
  endtask

  task automatic await_all(tile_packet packets[$]);
    foreach (packets[n]) await(packets[n], 600);
  endtask

  task automatic access(logic [7:0] opcode, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                        output logic [7:0] status);
    tile_packet packet;
    int port;
    port = mgmt_port;
    mgmt_port = (mgmt_port + 1) % 8;
    packet = post(port, request_vc[port], opcode, address, data);
    await(packet);
    value = packet.response[79:48];
    status = packet.response[31:24];
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    logic [7:0] status;
    access(WRITE, address, data, value, status);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    access(READ, address, 32'h0, value, status);
  endtask

  // Read every status register back
  task automatic check_status(string where);
    logic [31:0] value;
    for (int p = 0; p < 8; p++) read_register(FLIT_COUNT + 16'(p), value);
    read_register(DROP_COUNT, value);
    read_register(ERROR_FLAGS, value);
    $display("[%0d] %s: status read back, DROP_COUNT %0d, ERROR_FLAGS %08h", cycle, where, model.drop_count,
             model.error_flags);
  endtask

  // Load the route tables through management writes
  task automatic configure(logic [31:0] ranges[8], logic [31:0] entries[8]);
    for (int p = 0; p < 8; p++) begin
      await(post(p, request_vc[p], WRITE, DOWN_RANGE + 16'(p), ranges[p]));
      await(post(p, request_vc[p], WRITE, UP_ENTRY + 16'(p), entries[p]));
    end
    $display("[%0d] route tables written", cycle);
  endtask

  // Down ports 0 to 5, up ports 6 and 7
  task automatic configure_standard();
    logic [31:0] ranges[8];
    logic [31:0] entries[8];
    for (int p = 0; p < 8; p++) begin
      ranges[p] = 0;
      if (p < 6) ranges[p] = {1'b1, 3'b0, 12'(12'h100 * (p + 1) + 12'hff), 4'b0, 12'(12'h100 * (p + 1))};
      entries[p] = {1'b1, 28'b0, 3'(6 + p % 2)};
      request_vc[p] = (p < 6) ? 0 : 1;
    end
    configure(ranges, entries);
  endtask

  // Wait until every flit, credit and response is accounted for
  task automatic drain(string where, int limit = 1500);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      @(posedge core_clk);
      waited++;
      done = scoreboard.pending() == 0;
      for (int p = 0; p < 8; p++) begin
        if (!partner[p].idle() || !partner[p].settled()) done = 0;
      end
    end
    if (!done) begin
      tile_model::error($sformatf("%s: traffic did not drain in %0d cycles", where, limit));
      scoreboard.report_pending();
      for (int p = 0; p < 8; p++) begin
        if (!partner[p].settled() || !partner[p].idle()) begin
          $display("  port %0d idle %0b credits (partner/tile/occupancy):%s", p, partner[p].idle(),
                   partner[p].credit_state());
        end
      end
    end else begin
      $display("[%0d] %s: drained, %0d flits and %0d responses checked", cycle, where, scoreboard.routed_seen,
               scoreboard.responses_seen);
    end
  endtask

  // Reset the tile for a number of cycles from the next cycle
  task automatic reset_tile(int length, output int unsigned high_cycle);
    reset_from = cycle + 1;
    reset_to = cycle + 1 + length;
    high_cycle = reset_to;
  endtask

  // Throughput windows
  task automatic measure(int cycles);
    foreach (window_flits[p]) window_flits[p] = 0;
    window_cycles = 0;
    measuring = 1;
    wait_cycles(cycles);
    measuring = 0;
  endtask

  function automatic string rate(int unsigned flits, int unsigned cycles, int digits = 2);
    real value;
    value = real'(flits) / real'(cycles);
    return (digits == 3) ? $sformatf("%0.3f", value) : $sformatf("%0.2f", value);
  endfunction

  // Keep one packet waiting on each legal VC of each input
  bit feeding = 1'b0;
  int feed_vcs[int][$];
  int feed_targets[int][$];
  int feed_lengths[$];
  int feed_gap = 0;

  function automatic void feed();
    if (!feeding) return;
    for (int p = 0; p < 8; p++) begin
      if (tile_code || partner[p].in_reset(cycle)) continue;
      for (int n = 0; n < feed_vcs[p].size(); n++) begin
        int v;
        v = feed_vcs[p][n];
        if (partner[p].queued(v) == 0 && feed_targets[p].size() > 0) begin
          tile_packet packet;
          int target;
          int length;
          target = feed_targets[p][model.below(feed_targets[p].size())];
          // Down-phase VCs only reach ports with an enabled range
          if (v % 2 == 1 && !model.range_enabled(target)) continue;
          length = feed_lengths[model.below(feed_lengths.size())];
          packet = aimed_packet(p, v, target, length);
          packet.gap = (feed_gap > 0) ? int'(model.below(feed_gap + 1)) : 0;
          send(packet);
        end
      end
    end
  endfunction

  // Legal phases: down ports take up-phase VCs in, up ports down-phase
  task automatic feed_standard(int first_up);
    for (int p = 0; p < 8; p++) begin
      feed_vcs[p].delete();
      feed_targets[p].delete();
      for (int v = 0; v < 6; v++) begin
        if ((v % 2 == 0) == (p < first_up)) feed_vcs[p].push_back(v);
      end
      for (int q = 0; q < 8; q++) begin
        if (q == p) continue;
        if (p < first_up || q < first_up) feed_targets[p].push_back(q);
      end
    end
  endtask

  // Throughput of the whole tile
  task automatic run_workload();
    real flits_per_cycle;
    int unsigned total;

    idle_noise = 0;
    configure_standard();
    drain("configuration");
    feed_standard(6);
    feed_lengths = '{1, 5};
    feeding = 1;
    $display("[%0d] workload: uniform random load, partners return credits 3 cycles after each flit", cycle);
    wait_cycles(300);
    $display("[%0d] workload: measuring 2000 cycles", cycle);
    measure(2000);
    feeding = 0;
    total = 0;
    foreach (window_flits[p]) total += window_flits[p];
    for (int p = 0; p < 8; p++) begin
      $display("  flit_out_%0d: %s flits per cycle", p, rate(window_flits[p], window_cycles));
    end
    flits_per_cycle = real'(total) / real'(window_cycles);
    $display("[%0d] workload: %0d flits in %0d cycles", cycle, total, window_cycles);
    $display("FIGURE flits_per_cycle %0.2f", flits_per_cycle);
    if (flits_per_cycle < 5.0) tile_model::error($sformatf("tile carries %0.3f flits per cycle, at least 5 required",
                                                           flits_per_cycle));
    drain("workload");
    check_status("workload");
  endtask

  // Uncontested latency and turnaround
  task automatic run_latency();
    tile_packet packet;
    int unsigned release_cycle;
    int unsigned expected_cycle;

    configure_standard();
    drain("configuration");
    scoreboard.latency_min = 1 << 30;
    scoreboard.latency_max = 0;
    for (int p = 0; p < 8; p++) begin
      partner[p].credit_delay_min = 1 << 30;
      partner[p].credit_delay_max = 0;
    end

    // Send single flits from every input to every legal output
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        if (q == p || (p >= 6 && q >= 6)) continue;
        packet = aimed_packet(p, model.random_vc(p >= 6), q, 1);
        send(packet);
        wait_cycles(12);
      end
    end
    $display("[%0d] latency: single flits between all port pairs done", cycle);

    // Send a five-flit packet back to back
    packet = aimed_packet(3, 4, 7, 5);
    send(packet);
    wait_cycles(20);
    packet = aimed_packet(7, 3, 0, 5);
    send(packet);
    wait_cycles(20);
    drain("latency");

    $display("[%0d] latency: port to port %0d to %0d cycles, flit to credit %0d to %0d cycles", cycle,
             scoreboard.latency_min, scoreboard.latency_max, partner_delay_min(), partner_delay_max());
    $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
    if (scoreboard.latency_min != 5 || scoreboard.latency_max != 5) begin
      tile_model::error($sformatf("uncontested latency %0d to %0d cycles, 5 expected", scoreboard.latency_min,
                                  scoreboard.latency_max));
    end
    if (partner_delay_min() != 3 || partner_delay_max() != 3) begin
      tile_model::error($sformatf("uncontested flit to credit turnaround %0d to %0d cycles, 3 expected",
                                  partner_delay_min(), partner_delay_max()));
    end

    // Release one credit to a waiting flit
    partner[2].hold[1] = 1;
    for (int n = 0; n < 6; n++) send(aimed_packet(6, 1, 2, 1));
    wait_cycles(40);
    if (out_cycles[2].size() == 0) tile_model::error("no flit reached port 2");
    partner[2].hold_one_release(cycle, 1, release_cycle);
    wait_cycles(20);
    expected_cycle = release_cycle + 5;
    if (out_cycles[2][$] != expected_cycle) begin
      tile_model::error($sformatf("credit on credit_in_2 in cycle %0d let the waiting flit out in cycle %0d, expected %0d",
                                  release_cycle, out_cycles[2][$], expected_cycle));
    end else begin
      $display("[%0d] latency: credit to flit %0d cycles", cycle, out_cycles[2][$] - release_cycle);
    end
    partner[2].release_vc(cycle, 1);
    drain("credit to flit");
    check_status("latency");
  endtask

  function automatic int partner_delay_min();
    int value;
    value = 1 << 30;
    foreach (partner[p]) if (partner[p].credit_delay_min < value) value = partner[p].credit_delay_min;
    return value;
  endfunction

  function automatic int partner_delay_max();
    int value;
    value = 0;
    foreach (partner[p]) if (partner[p].credit_delay_max > value) value = partner[p].credit_delay_max;
    return value;
  endfunction

  // Stream on one or more VCs of one input to one output
  task automatic stream(string label, int port, int vc_mask, int target, int length, int cycles, real expected,
                        output real measured);
    for (int p = 0; p < 8; p++) begin
      feed_vcs[p].delete();
      feed_targets[p].delete();
    end
    for (int v = 0; v < 6; v++) begin
      if (vc_mask[v]) feed_vcs[port].push_back(v);
    end
    feed_targets[port].push_back(target);
    feed_lengths.delete();
    feed_lengths.push_back(length);
    feeding = 1;
    wait_cycles(100);
    measure(cycles);
    feeding = 0;
    measured = real'(window_flits[target]) / real'(window_cycles);
    $display("[%0d] %s: %0d flits on flit_out_%0d in %0d cycles, %0.3f per cycle (spec %0.3f)", cycle, label,
             window_flits[target], target, window_cycles, measured, expected);
    if (window_flits[target] + 1 < int'(expected * real'(window_cycles))) begin
      tile_model::error($sformatf("%s carries %0.3f flits per cycle, spec %0.3f", label, measured, expected));
    end
    drain(label);
  endtask

  task automatic run_one_vc();
    real measured;
    real lowest;
    configure_standard();
    drain("configuration");
    stream("one VC, single-flit packets", 6, 'b10, 2, 1, 800, 0.625, measured);
    lowest = measured;
    stream("one VC, five-flit packets", 7, 'b1000, 4, 5, 800, 0.625, measured);
    if (measured < lowest) lowest = measured;
    stream("one VC turning down", 0, 'b1, 3, 1, 800, 0.625, measured);
    if (measured < lowest) lowest = measured;
    stream("one VC going up", 5, 'b10000, 6, 1, 800, 0.625, measured);
    if (measured < lowest) lowest = measured;
    $display("FIGURE one_vc_flits_per_cycle %0.3f", lowest);
    check_status("one_vc");
  endtask

  task automatic run_two_vc();
    real measured;
    real lowest;
    configure_standard();
    drain("configuration");
    stream("two VCs, single-flit packets", 6, 'b1010, 2, 1, 400, 1.0, measured);
    lowest = measured;
    stream("two VCs, five-flit packets", 7, 'b101000, 5, 5, 400, 1.0, measured);
    if (measured < lowest) lowest = measured;
    stream("three VCs going up", 1, 'b10101, 7, 1, 400, 1.0, measured);
    if (measured < lowest) lowest = measured;
    $display("FIGURE two_vc_flits_per_cycle %0.3f", lowest);
    check_status("two_vc");
  endtask

  // Route tables with overlaps, boundaries and turns
  task automatic routing_traffic(int first_up, int packets_per_port);
    int boundaries[$];
    for (int p = 0; p < 8; p++) begin
      if (!model.range_enabled(p)) continue;
      boundaries.push_back(model.down_range[p][11:0]);
      boundaries.push_back(model.down_range[p][27:16]);
      boundaries.push_back(model.down_range[p][11:0] - 1);
      boundaries.push_back(model.down_range[p][27:16] + 1);
    end
    for (int p = 0; p < 8; p++) begin
      for (int n = 0; n < packets_per_port; n++) begin
        tile_packet packet;
        int vc;
        int length;
        vc = 2 * int'(model.below(3)) + ((p < first_up) ? 0 : 1);
        length = int'(model.between(1, 5));
        if (model.below(3) == 0) begin
          logic [11:0] dpid;
          dpid = 12'(boundaries[model.below(boundaries.size())]);
          if (dpid == model.mgmt_id) dpid = 12'h7ff;
          packet = data_packet(p, vc, dpid, 12'(model.random()), length);
        end else begin
          int target;
          target = int'(model.below(8));
          if (target == p || (p >= first_up && target >= first_up)) target = (p + 1 + int'(model.below(first_up - 1))) % first_up;
          packet = aimed_packet(p, vc, target, length);
        end
        packet.gap = int'(model.below(3));
        send(packet);
      end
    end
  endtask

  task automatic run_routing();
    logic [31:0] ranges[8];
    logic [31:0] entries[8];

    // Overlapping ranges, a one-ID range and a disabled range
    ranges = '{32'h81ff_0100, 32'h82ff_0200, 32'h83ff_0280, 32'h8400_0400, 32'h05ff_0500, 0, 0, 0};
    entries = '{32'h8000_0004, 32'h8000_0005, 32'h8000_0006, 32'h8000_0007, 32'h8000_0004, 32'h8000_0005,
                32'h8000_0006, 32'h8000_0007};
    for (int p = 0; p < 8; p++) request_vc[p] = (p < 4) ? 0 : 1;
    configure(ranges, entries);
    drain("configuration A");

    // Interleave two packets on two VCs of one input
    send(aimed_packet(7, 3, 0, 5));
    send(aimed_packet(7, 5, 1, 5));
    drain("interleaved VCs of one input");
    send(aimed_packet(2, 0, 6, 5));
    send(aimed_packet(2, 2, 0, 5));
    send(aimed_packet(2, 4, 3, 5));
    drain("interleaved VCs turning down and going up");
    routing_traffic(4, 40);
    drain("routing A");
    check_status("routing A");

    // Rewrite the tables and route again
    ranges = '{32'h83ff_0380, 0, 32'h82ff_0200, 32'h8000_0000, 32'h85ff_0500, 0, 0, 0};
    entries = '{32'h8000_0007, 32'h8000_0006, 32'h8000_0005, 32'h8000_0001, 32'h8000_0007, 32'h8000_0006,
                32'h8000_0005, 32'h8000_0001};
    for (int p = 0; p < 8; p++) request_vc[p] = (p == 0 || p == 2 || p == 3 || p == 4) ? 0 : 1;
    configure(ranges, entries);
    drain("configuration B");
    routing_traffic_b();
    drain("routing B");
    check_status("routing B");

    routing_down_6_7();
    configure_standard();
    drain("standard configuration");
    check_status("routing");
  endtask

  // Check the route of a directed case before sending it, with a target of -1 for a drop
  function automatic void range_case(int port, int vc, logic [11:0] dpid, int length, int target, string what);
    tile_packet packet;
    logic [11:0] spid;
    int kind;
    int out_port;
    int out_vc;
    spid = (target >= 0 && target < 4) ? spid_for(dpid, target) : 12'(model.random());
    packet = data_packet(port, vc, dpid, spid, length);
    model.route(port, packet.flits[0], kind, out_port, out_vc);
    if ((target < 0) ? kind != tile_packet::DROPPED : (kind != tile_packet::ROUTED || out_port != target)) begin
      tile_model::error($sformatf("bench case '%s' does not give the intended route", what));
    end
    packet.gap = int'(model.below(2));
    send(packet);
  endfunction

  // Read DROP_COUNT and the down-phase miss flag after a group of cases
  task automatic expect_outcome(int unsigned earlier, int drops, bit miss, string what);
    logic [31:0] value;
    expect_drops(earlier, drops, what);
    read_register(ERROR_FLAGS, value);
    $display("[%0d] routing: %s, DROP_COUNT %0d, ERROR_FLAGS %08h", cycle, what, model.drop_count, value);
    if (value[16] !== (miss && model.stepping_b)) begin
      tile_model::error($sformatf("ERROR_FLAGS bit 16 is %0b after %s, expected %0b in stepping %s", value[16], what,
                                  miss && model.stepping_b, stepping.toupper()));
    end
  endtask

  // Down ports 4 to 7, up ports 0 to 3
  task automatic routing_down_6_7();
    logic [31:0] ranges[8];
    logic [31:0] entries[8];
    logic [11:0] edges[4] = '{12'h3ff, 12'h600, 12'h6ff, 12'h800};
    int unsigned drops;

    // Range 5 lies inside range 7 and wins there as the lower port. Disabled range 3 covers both edges of ranges 6
    // and 7, so a tile that ignored the enable bit would turn the edge cases down to port 3.
    ranges = '{0, 0, 0, 32'h07ff_0300, 32'h81ff_0100, 32'h878f_0780, 32'h85ff_0400, 32'h87ff_0700};
    entries = '{32'h8000_0000, 32'h8000_0001, 32'h8000_0002, 32'h8000_0003, 32'h8000_0000, 32'h8000_0001,
                32'h8000_0002, 32'h8000_0003};
    for (int p = 0; p < 8; p++) request_vc[p] = (p < 4) ? 1 : 0;
    configure(ranges, entries);
    drain("configuration C");
    write_register(ERROR_FLAGS, 32'h0001_0000);

    // Inside ranges 6 and 7 from every input
    drops = model.drop_count;
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < 8; p++) begin
        int target;
        tile_packet packet;
        target = (p == 6) ? 7 : (p == 7) ? 6 : 6 + int'(model.below(2));
        packet = aimed_packet(p, model.random_vc(p < 4), target, int'(model.between(1, 5)));
        packet.gap = int'(model.below(3));
        send(packet);
      end
    end
    range_case(0, 1, 12'h400, 2, 6, "base of range 6");
    range_case(1, 3, 12'h5ff, 1, 6, "limit of range 6");
    range_case(2, 5, 12'h700, 5, 7, "base of range 7");
    range_case(3, 1, 12'h7ff, 3, 7, "limit of range 7");
    range_case(4, 0, 12'h5ff, 1, 6, "limit of range 6, turning down");
    range_case(5, 2, 12'h700, 4, 7, "base of range 7, turning down");
    range_case(6, 4, 12'h7ff, 1, 7, "limit of range 7, turning down");
    range_case(7, 0, 12'h400, 5, 6, "base of range 6, turning down");
    range_case(0, 3, 12'h77f, 1, 7, "below range 5 inside range 7");
    range_case(2, 1, 12'h790, 2, 7, "above range 5 inside range 7");
    range_case(1, 5, 12'h785, 1, 5, "range 5 inside range 7");
    range_case(6, 2, 12'h780, 3, 5, "base of range 5 inside range 7");
    drain("inside ranges 6 and 7");
    expect_outcome(drops, 0, 0, "inside ranges 6 and 7");

    // One below each base and one above each limit, going up
    drops = model.drop_count;
    foreach (edges[e]) begin
      for (int p = 4; p < 8; p++) begin
        range_case(p, model.random_vc(0), edges[e], int'(model.between(1, 5)), (p + e) % 4,
                   $sformatf("ID %03h from port %0d going up", edges[e], p));
      end
    end
    drain("edges of ranges 6 and 7 going up");
    expect_outcome(drops, 0, 0, "edges of ranges 6 and 7 going up");

    // U-turns at ports 6 and 7, and at port 5 inside range 7, with traffic to both ports beside them
    drops = model.drop_count;
    range_case(6, 0, 12'h400, 1, -1, "U-turn at the base of range 6");
    range_case(6, 2, 12'h5ff, 3, -1, "U-turn at the limit of range 6");
    range_case(6, 4, 12'h4c3, 5, -1, "U-turn inside range 6");
    range_case(6, 1, 12'h512, 1, -1, "down-phase U-turn inside range 6");
    range_case(7, 0, 12'h7ff, 2, -1, "U-turn at the limit of range 7");
    range_case(5, 2, 12'h785, 1, -1, "U-turn at port 5 inside range 7");
    for (int p = 0; p < 4; p++) send(aimed_packet(p, model.random_vc(1), 6 + p % 2, 5));
    drain("U-turns");
    expect_outcome(drops, 6, 0, "U-turns");

    // Down-phase heads outside every enabled range
    drops = model.drop_count;
    range_case(0, 1, 12'h3ff, 1, -1, "down phase one below range 6");
    range_case(1, 3, 12'h600, 5, -1, "down phase one above range 6");
    range_case(2, 5, 12'h6ff, 2, -1, "down phase one below range 7");
    range_case(3, 1, 12'h800, 1, -1, "down phase one above range 7");
    range_case(0, 3, 12'h650, 3, -1, "down phase in disabled range 3");
    for (int p = 0; p < 4; p++) send(aimed_packet(p, model.random_vc(1), 7 - p % 2, 2));
    drain("down-phase misses");
    expect_outcome(drops, 5, 1, "down-phase misses");
  endtask

  // Down ports 0, 2, 3 and 4 in the second table set
  task automatic routing_traffic_b();
    int down[4] = '{0, 2, 3, 4};
    int up[4] = '{1, 5, 6, 7};
    for (int n = 0; n < 30; n++) begin
      foreach (down[i]) begin
        int p;
        int target;
        int vc;
        int length;
        tile_packet packet;
        p = down[i];
        target = (model.below(2) == 0) ? 1 : 0;
        target = (target == 1) ? up[model.below(4)] : down[model.below(4)];
        if (target == p) target = up[model.below(4)];
        vc = model.random_vc(0);
        length = int'(model.between(1, 5));
        packet = aimed_packet(p, vc, target, length);
        packet.gap = int'(model.below(2));
        send(packet);
      end
      foreach (up[i]) begin
        int p;
        int vc;
        int target;
        int length;
        tile_packet packet;
        p = up[i];
        vc = model.random_vc(1);
        target = down[model.below(4)];
        length = int'(model.between(1, 5));
        packet = aimed_packet(p, vc, target, length);
        send(packet);
      end
    end
  endtask

  // Unroutable packets
  task automatic drop_case(int port, int vc, logic [11:0] dpid, logic [11:0] spid, int length, string what);
    tile_packet packet;
    packet = data_packet(port, vc, dpid, spid, length);
    expect_kind(packet, tile_packet::DROPPED, what);
    send(packet);
  endtask

  function automatic logic [11:0] spid_for(logic [11:0] dpid, int entry);
    logic [11:0] spid;
    spid = 12'(model.random());
    spid[2:0] = spid[2:0] ^ 3'(tile_model::hash(dpid, spid)) ^ 3'(entry);
    return spid;
  endfunction

  task automatic run_drop();
    logic [31:0] ranges[8];
    logic [31:0] entries[8];
    logic [31:0] value;
    tile_packet packet;

    // Empty tables drop everything but management requests
    for (int p = 0; p < 8; p++) begin
      logic [11:0] dpid;
      dpid = 12'(model.between(12'h010, 12'hefe));
      drop_case(p, 2 * (p % 3), dpid, 12'(model.random()), 1, "empty up table");
    end
    wait_cycles(20);
    for (int p = 0; p < 8; p += 2) begin
      logic [11:0] dpid;
      dpid = 12'(model.between(12'h010, 12'hefe));
      drop_case(p, 2 * (p % 3) + 1, dpid, 12'(model.random()), 5, "empty tables, five flits");
    end
    drain("empty tables");
    read_register(DROP_COUNT, value);
    $display("[%0d] drop: empty tables, DROP_COUNT %0d", cycle, value);

    ranges = '{32'h81ff_0100, 32'h82ff_0200, 32'h83ff_0300, 32'h04ff_0400, 0, 0, 0, 0};
    entries = '{32'h8000_0001, 32'h8000_0006, 32'h0000_0007, 32'h8000_0005, 32'h8000_0003, 32'h8000_0006,
                32'h8000_0007, 32'h8000_0002};
    for (int p = 0; p < 8; p++) request_vc[p] = (p < 3) ? 0 : 1;
    configure(ranges, entries);
    drain("configuration");

    // Each rule that makes a packet unroutable
    drop_case(4, 0, 12'h900, spid_for(12'h900, 0), 1, "entry naming a down port");
    drop_case(4, 2, 12'h901, spid_for(12'h901, 7), 3, "entry naming a down port");
    drop_case(3, 4, 12'h902, spid_for(12'h902, 2), 1, "invalid entry");
    drop_case(5, 0, 12'habc, spid_for(12'habc, 3), 2, "up U-turn");
    drop_case(6, 2, 12'h4a0, spid_for(12'h4a0, 1), 1, "up U-turn");
    drop_case(1, 0, 12'h250, 12'(model.random()), 4, "down U-turn");
    drop_case(0, 2, 12'h100, 12'(model.random()), 1, "down U-turn at base");
    drop_case(6, 1, 12'h900, 12'(model.random()), 1, "down phase outside ranges");
    drop_case(7, 3, 12'h450, 12'(model.random()), 5, "down phase in a disabled range");
    drop_case(7, 5, 12'h0ff, 12'(model.random()), 1, "down phase below the first range");
    drop_case(5, 1, 12'h3ff + 12'h1, 12'(model.random()), 1, "down phase above the last range");
    drop_case(3, 0, model.mgmt_id, 12'(model.random()), 2, "management ID, two flits");
    drop_case(3, 2, model.mgmt_id, 12'(model.random()), 1, "management ID, response class");
    drop_case(4, 5, model.mgmt_id, 12'(model.random()), 1, "management ID, snoop class");

    // Routable packets beside them
    packet = data_packet(4, 4, 12'h910, spid_for(12'h910, 4), 3);
    expect_kind(packet, tile_packet::ROUTED, "entry naming a port with a disabled range");
    send(packet);
    packet = data_packet(6, 1, 12'h150, 12'(model.random()), 2);
    expect_kind(packet, tile_packet::ROUTED, "down phase in range");
    send(packet);
    packet = data_packet(5, 2, 12'h777, spid_for(12'h777, 1), 5);
    expect_kind(packet, tile_packet::ROUTED, "up entry");
    send(packet);
    drain("unroutable cases");
    read_register(DROP_COUNT, value);
    $display("[%0d] drop: unroutable cases, DROP_COUNT %0d", cycle, value);

    // Drops on every input in the same cycle
    for (int p = 0; p < 8; p++) begin
      logic [11:0] dpid;
      dpid = 12'hd00 + 12'(p);
      packet = data_packet(p, (p < 3) ? 0 : 1, dpid, spid_for(dpid, 2), 5);
      expect_kind(packet, tile_packet::DROPPED, "same-cycle drop");
      packet.start = cycle + 4;
      send(packet);
    end
    drain("same-cycle drops");
    check_status("drop");
  endtask

  // Management agent
  task automatic expect_status(logic [7:0] opcode, logic [15:0] address, logic [31:0] data, logic [7:0] status);
    logic [31:0] value;
    logic [7:0] seen;
    access(opcode, address, data, value, seen);
    if (seen != status) begin
      tile_model::error($sformatf("opcode %02h address %04h gave status %02h, expected %02h", opcode, address, seen,
                                  status));
    end
  endtask

  task automatic run_mgmt();
    logic [31:0] value;
    tile_packet packets[$];
    logic [15:0] unmapped[$];
    logic [7:0] opcodes[$];

    for (int p = 0; p < 8; p++) request_vc[p] = p % 2;

    // Reset values of every register
    expect_status(READ, MGMT_ID, 0, 8'h81);
    for (int p = 0; p < 8; p++) begin
      expect_status(READ, DOWN_RANGE + 16'(p), 0, 8'h81);
      expect_status(READ, UP_ENTRY + 16'(p), 0, 8'h81);
    end
    check_status("reset values");
    if (model.stepping_c) class_rule_register();

    // Write ones and patterns to the read-write registers
    for (int p = 0; p < 8; p++) begin
      expect_status(WRITE, DOWN_RANGE + 16'(p), 32'hffff_ffff, 8'h82);
      expect_status(READ, DOWN_RANGE + 16'(p), 0, 8'h81);
      expect_status(WRITE, UP_ENTRY + 16'(p), 32'hffff_ffff, 8'h82);
      expect_status(READ, UP_ENTRY + 16'(p), 0, 8'h81);
    end
    for (int p = 0; p < 8; p++) begin
      expect_status(WRITE, DOWN_RANGE + 16'(p), model.random(), 8'h82);
      expect_status(WRITE, UP_ENTRY + 16'(p), model.random(), 8'h82);
    end
    for (int p = 0; p < 8; p++) begin
      expect_status(READ, DOWN_RANGE + 16'(p), 0, 8'h81);
      expect_status(READ, UP_ENTRY + 16'(p), 0, 8'h81);
    end
    $display("[%0d] mgmt: read-write registers done", cycle);

    // Read-only registers refuse writes
    expect_status(WRITE, FLIT_COUNT + 16'd3, 32'h1234_5678, 8'he0);
    expect_status(WRITE, DROP_COUNT, 32'hffff_ffff, 8'he0);
    expect_status(WRITE, ERROR_FLAGS, 32'hffff_ffff, 8'h82);
    check_status("read-only writes");

    // Unknown opcodes and unmapped addresses
    opcodes = '{8'h00, 8'h03, 8'h81, 8'h82, 8'hff};
    foreach (opcodes[n]) expect_status(opcodes[n], DOWN_RANGE + 16'd1, 32'h8abc_0123, 8'he0);
    unmapped = '{16'h0001, 16'h000f, 16'h0018, 16'h001f, 16'h0028, 16'h0038, 16'h0042, 16'h0050, 16'h0110, 16'h8010,
                 16'h8000, 16'h4020, 16'hffff};
    foreach (unmapped[n]) begin
      expect_status(WRITE, unmapped[n], 32'h8555_0555, 8'he0);
      expect_status(READ, unmapped[n], 0, 8'he0);
    end
    expect_status(READ, DOWN_RANGE, 0, 8'h81);
    expect_status(READ, DOWN_RANGE + 16'd1, 0, 8'h81);
    expect_status(READ, UP_ENTRY, 0, 8'h81);
    expect_status(READ, MGMT_ID, 0, 8'h81);
    $display("[%0d] mgmt: error status cases done", cycle);

    // Clear the tables before the ID moves
    for (int p = 0; p < 8; p++) begin
      expect_status(WRITE, DOWN_RANGE + 16'(p), 0, 8'h82);
      expect_status(WRITE, UP_ENTRY + 16'(p), 0, 8'h82);
    end

    // Move the management ID
    expect_status(WRITE, MGMT_ID, 32'hffff_f5a5, 8'h82);
    expect_status(READ, MGMT_ID, 0, 8'h81);
    begin
      tile_packet packet;
      packet = data_packet(2, 0, 12'hfff, 12'h123, 1);
      packet.flits[0][47:24] = {16'h0000, READ};
      expect_kind(packet, tile_packet::DROPPED, "old management ID");
      send(packet);
    end

    // Only request-class single flits reach the agent
    expect_status(WRITE, DOWN_RANGE + 16'd2, 32'h85ff_0500, 8'h82);
    for (int v = 0; v < 6; v++) begin
      tile_packet packet;
      packet = request_packet(4, v, READ, MGMT_ID, 0);
      if (v < 2) begin
        send(packet);
        await(packet);
      end else begin
        expect_kind(packet, tile_packet::DROPPED, "management ID on a class other than request");
        send(packet);
      end
    end
    begin
      tile_packet packet;
      packet = request_packet(5, 0, READ, MGMT_ID, 0);
      packet.flits[0][129] = 1'b0;
      packet.flits.push_back(tile_packet::make_flit({32'(scoreboard.new_tag()), 96'h0}, 1'b0, 1'b1, 0, 1'b0, 2'b00));
      expect_kind(packet, tile_packet::DROPPED, "two-flit management packet");
      send(packet);
    end
    drain("management classes");
    check_status("management classes");

    // Requests that meet at the agent
    packets.delete();
    packets.push_back(post(2, 0, READ, UP_ENTRY + 16'd3, 0));
    packets.push_back(post(5, 1, READ, DOWN_RANGE + 16'd2, 0));
    packets.push_back(post(3, 0, READ, MGMT_ID, 0));
    packets.push_back(post(3, 1, WRITE, UP_ENTRY + 16'd6, 32'h8000_0003));
    packets.push_back(post(7, 1, READ, DOWN_RANGE + 16'd5, 0));
    await_all(packets);
    $display("[%0d] mgmt: five requests at once answered", cycle);

    // Every port on both request VCs
    packets.delete();
    for (int p = 0; p < 8; p++) begin
      packets.push_back(post(p, 0, READ, UP_ENTRY + 16'(p), 0));
      packets.push_back(post(p, 1, READ, DOWN_RANGE + 16'(7 - p), 0));
    end
    await_all(packets);
    drain("all ports");

    // Flit counters after traffic on every output
    expect_status(WRITE, MGMT_ID, 32'h0000_0fff, 8'h82);
    configure_standard();
    drain("configuration");
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        int vc;
        int length;
        if (q == p || (p >= 6 && q >= 6)) continue;
        vc = model.random_vc(p >= 6);
        length = int'(model.between(1, 5));
        send(aimed_packet(p, vc, q, length));
      end
    end
    drain("counted traffic");
    down_phase_miss();
    near_misses();
    mgmt_id_bits();
    poisoned_requests();
    check_status("mgmt");
  endtask

  // Bit 31 of MGMT_ID, which only stepping C keeps, and bits 30 to 12, which no stepping keeps
  task automatic mgmt_id_bits();
    logic [31:0] value;
    logic [7:0] status;

    expect_status(WRITE, MGMT_ID, 32'hffff_ffff, 8'h82);
    expect_mgmt_id(model.stepping_c ? 32'h8000_0fff : 32'h0000_0fff,
                   $sformatf("write of ffffffff in stepping %s", stepping.toupper()));
    expect_status(WRITE, MGMT_ID, 32'h0000_0fff, 8'h82);
    expect_mgmt_id(32'h0000_0fff, "reset value restored");
    if (!model.stepping_c) return;

    // Read the bit back with a new ID. The scoreboard compares the whole response with the model as well.
    expect_status(WRITE, MGMT_ID, 32'h8000_0123, 8'h82);
    access(READ, MGMT_ID, 0, value, status);
    $display("[%0d] mgmt: MGMT_ID read after a write of 80000123, status %02h, read data %08h", cycle, status, value);
    if (status !== 8'h81 || value !== 32'h8000_0123) begin
      tile_model::error($sformatf("MGMT_ID read after a write of 80000123 gave status %02h and data %08h, expected 81 and 80000123",
                                  status, value));
    end
    expect_status(WRITE, MGMT_ID, 32'h0000_0fff, 8'h82);
    expect_mgmt_id(32'h0000_0fff, "reset value restored after 80000123");
  endtask

  // A write and a read with the poison bit set, on disabled range 7
  task automatic poisoned_requests();
    tile_packet write;
    tile_packet read;

    write = request_packet(3, 0, WRITE, DOWN_RANGE + 16'd7, 32'h0abc_0123);
    write.flits[0][135] = 1'b1;
    send(write);
    await(write);
    read = request_packet(6, 1, READ, DOWN_RANGE + 16'd7, 0);
    read.flits[0][135] = 1'b1;
    send(read);
    await(read);
    $display("[%0d] mgmt: poisoned write of DOWN_RANGE_7 gave status %02h, poisoned read gave status %02h and data %08h",
             cycle, write.response[31:24], read.response[31:24], read.response[79:48]);
    if (write.response[31:24] !== 8'h82) begin
      tile_model::error($sformatf("poisoned write gave status %02h, expected 82", write.response[31:24]));
    end
    if (read.response[31:24] !== 8'h81 || read.response[79:48] !== 32'h0abc_0123) begin
      tile_model::error($sformatf("poisoned read of DOWN_RANGE_7 gave status %02h and data %08h, expected 81 and 0abc0123",
                                  read.response[31:24], read.response[79:48]));
    end
    if (write.response[135] !== 1'b0 || read.response[135] !== 1'b0) begin
      tile_model::error("response to a poisoned request has poison set");
    end
    expect_status(WRITE, DOWN_RANGE + 16'd7, 0, 8'h82);
  endtask

  // Read the down-phase miss flag, which stepping A never sets
  task automatic expect_miss(bit set, string what, int input_error = -1);
    logic [31:0] value;
    bit expected;
    expected = set && model.stepping_b;
    read_register(ERROR_FLAGS, value);
    $display("[%0d] mgmt: %s, ERROR_FLAGS %08h", cycle, what, value);
    if (value[16] !== expected) begin
      tile_model::error($sformatf("ERROR_FLAGS bit 16 is %0b after %s, expected %0b in stepping %s", value[16], what,
                                  expected, stepping.toupper()));
    end
    if (input_error >= 0 && value[input_error] !== 1'b1) begin
      tile_model::error($sformatf("ERROR_FLAGS bit %0d is %0b after %s, expected 1", input_error, value[input_error],
                                  what));
    end
  endtask

  task automatic expect_drops(int unsigned earlier, int count, string what);
    logic [31:0] value;
    read_register(DROP_COUNT, value);
    if (value != earlier + count) begin
      tile_model::error($sformatf("DROP_COUNT rose by %0d after %s, expected %0d", value - earlier, what, count));
    end
  endtask

  // Down-phase heads outside every enabled range under the standard tables
  task automatic down_phase_miss();
    tile_packet packets[$];
    tile_packet packet;
    int unsigned drops;

    // Each case that must leave the flag clear starts from a clear flag, so that a wrong set is blamed on its own case
    write_register(ERROR_FLAGS, 32'h0001_0000);

    // Requests from above on VC 1, with MGMT_ID outside every range
    packets.delete();
    packets.push_back(post(6, 1, READ, MGMT_ID, 0));
    packets.push_back(post(7, 1, WRITE, UP_ENTRY + 16'd2, model.up_entry[2]));
    packets.push_back(post(6, 1, WRITE, DOWN_RANGE + 16'd7, 32'h0000_0000));
    packets.push_back(post(7, 1, READ, ERROR_FLAGS, 0));
    await_all(packets);
    expect_miss(0, "requests on VC 1 from ports 6 and 7");

    // Down U-turns on VC 1 and VC 3
    write_register(ERROR_FLAGS, 32'h0001_0000);
    drops = model.drop_count;
    drop_case(3, 1, 12'h450, 12'(model.random()), 2, "down U-turn on VC 1");
    drop_case(2, 3, 12'h3ff, 12'(model.random()), 1, "down U-turn on VC 3 at the limit");
    drain("down U-turns");
    expect_drops(drops, 2, "down U-turns");
    expect_miss(0, "down U-turns");

    // Up-phase drops
    write_register(ERROR_FLAGS, 32'h0001_0000);
    write_register(UP_ENTRY + 16'd5, 32'h0000_0007);
    drops = model.drop_count;
    drop_case(6, 0, 12'h900, spid_for(12'h900, 0), 1, "up U-turn");
    drop_case(7, 2, 12'h901, spid_for(12'h901, 1), 3, "up U-turn");
    drop_case(0, 4, 12'h902, spid_for(12'h902, 5), 1, "invalid up entry");
    drain("up-phase drops");
    expect_drops(drops, 3, "up-phase drops");
    expect_miss(0, "up U-turns and an invalid up entry");
    write_register(UP_ENTRY + 16'd5, 32'h8000_0007);

    // Packets to MGMT_ID that the agent does not take
    write_register(ERROR_FLAGS, 32'h0001_0000);
    drops = model.drop_count;
    drop_case(6, 5, model.mgmt_id, 12'(model.random()), 1, "management ID on VC 5");
    packet = request_packet(7, 1, READ, MGMT_ID, 0);
    packet.flits[0][129] = 1'b0;
    packet.flits.push_back(tile_packet::make_flit({32'(scoreboard.new_tag()), 96'h0}, 1'b0, 1'b1, 1, 1'b0, 2'b00));
    expect_kind(packet, tile_packet::DROPPED, "two-flit management packet on VC 1");
    send(packet);
    drain("management ID drops");
    expect_drops(drops, 2, "management ID drops");
    expect_miss(0, "management ID drops on VC 5 and VC 1");

    // A misrouted head for a full VC is an input error, never routed, but still sets the flag
    write_register(ERROR_FLAGS, 32'h0001_0000);
    partner[1].hold[1] = 1;
    for (int n = 0; n < 10; n++) send(aimed_packet(6, 1, 1, 1));
    wait_cycles(80);
    if (partner[6].credits[1] != 0 || partner[6].current[1] != null || partner[6].queued(1) != 0) begin
      tile_model::error("bench: input 6 VC 1 did not fill");
    end
    drops = model.drop_count;
    partner[6].force_flit(cycle + 1, tile_packet::make_flit({32'(scoreboard.new_tag()), 84'h0, 12'h900}, 1'b1, 1'b1,
                                                            1, 1'b0, 2'b00), 32'h0000_4000);
    wait_cycles(10);
    partner[1].release_vc(cycle, 1);
    drain("misrouted head for a full VC");
    expect_drops(drops, 0, "misrouted head for a full VC");
    expect_miss(1, "misrouted head for a full VC", 14);

    // A misrouted packet sets the flag and is dropped
    write_register(ERROR_FLAGS, 32'h0001_0000);
    drops = model.drop_count;
    drop_case(7, 3, 12'h900, 12'(model.random()), 3, "down phase outside every range");
    drain("down-phase miss");
    expect_drops(drops, 1, "down-phase miss");
    expect_miss(1, "down-phase miss");

    // Only a write with bit 16 set clears it
    write_register(ERROR_FLAGS, 32'hfffe_ffff);
    expect_miss(1, "write of 0 to bit 16");
    packets.delete();
    packets.push_back(post(6, 1, READ, DOWN_RANGE + 16'd1, 0));
    packets.push_back(post(7, 1, WRITE, ERROR_FLAGS, 32'h0000_0000));
    await_all(packets);
    expect_miss(1, "requests from above while set");
    write_register(ERROR_FLAGS, 32'h0001_0000);
    expect_miss(0, "write of 1 to bit 16");

    // Set it again on VC 5 for the final read-back
    drop_case(1, 5, 12'h0ff, 12'(model.random()), 1, "down phase below the first range");
    drain("down-phase miss on VC 5");
    expect_miss(1, "down-phase miss on VC 5");
  endtask

  // Send heads one bit away from MGMT_ID, with exact requests beside them
  task automatic near_miss(int offset, string what);
    tile_packet requests[$];
    int unsigned drops;
    int unsigned responses;
    int down;
    int up;
    int dropped;
    bit miss;

    write_register(ERROR_FLAGS, 32'h0001_0000);
    drops = model.drop_count;
    responses = scoreboard.responses_seen;
    down = 0;
    up = 0;
    dropped = 0;
    miss = 0;

    // Each bit goes in on VC 0 and VC 1 and on one other VC, from three inputs that move on with the bit
    for (int k = 0; k < 12; k++) begin
      logic [11:0] dpid;
      dpid = model.mgmt_id ^ (12'd1 << k);
      for (int n = 0; n < 3; n++) begin
        tile_packet packet;
        int port;
        int vc;
        int kind;
        int out_port;
        int out_vc;
        port = (k + offset + 3 * n) % 8;
        vc = (n < 2) ? n : 2 + k % 4;
        packet = data_packet(port, vc, dpid, spid_for(dpid, (k + n) % 8), 1);
        packet.flits[0][47:24] = {MGMT_ID, READ};
        model.route(port, packet.flits[0], kind, out_port, out_vc);
        if (kind == tile_packet::ROUTED && out_vc % 2 == 1) down++;
        if (kind == tile_packet::ROUTED && out_vc % 2 == 0) up++;
        if (kind == tile_packet::DROPPED) dropped++;
        if (vc % 2 == 1 && model.down_port(dpid) < 0) miss = 1;
        send(packet);
      end

      // Queue exact requests behind the first six bits
      if (k == 5) begin
        for (int n = 0; n < 4; n++) begin
          int port;
          port = (offset + 2 * n) % 8;
          requests.push_back(post(port, n % 2, READ, (n == 0) ? MGMT_ID : DOWN_RANGE + 16'(port), 0));
        end
      end
    end
    $display("[%0d] mgmt: %s, %0d heads turn down, %0d go up, %0d drop, %0d exact requests", cycle, what, down, up,
             dropped, requests.size());
    if (down == 0 || up == 0 || dropped == 0 || !miss) begin
      tile_model::error($sformatf("bench: %s do not cover every route", what));
    end

    await_all(requests);
    drain(what);
    if (scoreboard.responses_seen - responses != requests.size()) begin
      tile_model::error($sformatf("%0d responses after %s, expected %0d, so a near miss reached the agent",
                                  scoreboard.responses_seen - responses, what, requests.size()));
    end
    expect_drops(drops, dropped, what);
    expect_miss(miss, what);
  endtask

  // Near misses of a mostly-ones, a mostly-zeros and a mixed MGMT_ID
  task automatic near_misses();
    logic [31:0] ranges[8];
    logic [31:0] entries[8];

    // Drop some up-phase heads on invalid entry 3 and on entry 5, which names down port 2
    entries = '{32'h8000_0006, 32'h8000_0007, 32'h8000_0006, 32'h0000_0007, 32'h8000_0006, 32'h8000_0002,
                32'h8000_0007, 32'h8000_0007};

    // Take bits 6 to 11 of 0xFFF into ranges 0 to 4. Disabled range 5 covers bits 0 to 5.
    ranges = '{32'h87ff_07ff, 32'h8dff_0bff, 32'h8eff_0e00, 32'h8f7f_0f40, 32'h8fbf_0f80, 32'h0ffe_0fc0, 0, 0};
    configure(ranges, entries);
    drain("near-miss tables for 0xFFF");
    near_miss(0, "near misses of MGMT_ID 0xFFF");

    // Take 0x400 itself and bits 0 to 5, 7, 8 and 10 into ranges 0 to 4
    expect_status(WRITE, MGMT_ID, 32'h0000_0400, 8'h82);
    ranges = '{32'h840f_03f0, 32'h843f_0410, 32'h84ff_0480, 32'h85ff_0500, 32'h800f_0000, 32'h07ff_0440, 0, 0};
    configure(ranges, entries);
    drain("near-miss tables for 0x400");
    near_miss(3, "near misses of MGMT_ID 0x400");

    // Use the standard tables, which take bits 8, 9 and 10 of 0x0A5
    expect_status(WRITE, MGMT_ID, 32'h0000_00a5, 8'h82);
    configure_standard();
    drain("standard configuration");
    near_miss(5, "near misses of MGMT_ID 0x0A5");

    // Restore the reset ID
    expect_status(WRITE, MGMT_ID, 32'h0000_0fff, 8'h82);
    $display("[%0d] mgmt: near misses done", cycle);
  endtask

  // Credit errors and input errors
  task automatic run_credit();
    logic [31:0] value;
    real measured;
    int bad_vc[8] = '{7, 9, 11, 13, 15, 13, 11, 9};

    configure_standard();
    drain("configuration");

    // Back-to-back use of one counter
    stream("back-to-back credits", 6, 'b10, 2, 5, 200, 0.625, measured);

    // A credit that lifts a full counter above 5 is ignored
    partner[3].force_credit(cycle + 2, 5'b00011, 32'h0000_0008);
    wait_cycles(10);
    partner[3].hold[1] = 1;
    for (int n = 0; n < 7; n++) send(aimed_packet(6, 1, 3, 1));
    wait_cycles(60);
    if (partner[3].held[1] != 5) begin
      tile_model::error($sformatf("port 3 took %0d flits on VC 1 with 5 credits", partner[3].held[1]));
    end
    partner[3].release_vc(cycle, 1);
    drain("counter overflow");
    $display("[%0d] credit: overflowing credit ignored", cycle);

    // Credits with VC 6 to 14
    partner[0].force_credit(cycle + 1, 5'b01101, 32'h0000_0001);
    partner[4].force_credit(cycle + 1, 5'b01111, 32'h0000_0010);
    partner[5].force_credit(cycle + 2, 5'b11101, 32'h0000_0020);
    wait_cycles(10);

    // Flits with VC 6 or above
    partner[1].force_flit(cycle + 1, tile_packet::make_flit({32'(scoreboard.new_tag()), 96'h0}, 1'b1, 1'b1, 6, 1'b0,
                                                            2'b00), 32'h0000_0200);
    partner[2].force_flit(cycle + 2, tile_packet::make_flit({32'(scoreboard.new_tag()), 96'h0}, 1'b1, 1'b1, 15, 1'b0,
                                                            2'b00), 32'h0000_0400);

    // Send an odd bad VC into every input in one cycle
    foreach (bad_vc[p]) begin
      logic [11:0] dpid;
      dpid = (p % 2 == 0) ? 12'(12'h0f0 + p) : 12'(12'hb00 + 12'h40 * p);
      if (model.down_port(dpid) >= 0 || dpid == model.mgmt_id) begin
        tile_model::error($sformatf("bench: DPID %03h for port %0d is not a down-phase miss", dpid, p));
      end
      partner[p].force_flit(cycle + 4, tile_packet::make_flit({32'(scoreboard.new_tag()), 84'h0, 12'(12'h8c0 + p), dpid},
                                                              1'b1, 1'b1, bad_vc[p], 1'b0, 2'b00), 32'h0000_0100 << p);
    end
    wait_cycles(10);
    send(aimed_packet(0, 0, 1, 3));
    send(aimed_packet(4, 2, 5, 2));
    send(aimed_packet(5, 4, 7, 1));
    send(aimed_packet(1, 2, 6, 1));
    send(aimed_packet(2, 0, 7, 2));
    drain("bad VC fields");
    read_register(ERROR_FLAGS, value);
    $display("[%0d] credit: ERROR_FLAGS %08h after bad VC fields", cycle, value);
    if (value[16] !== model.stepping_b) begin
      tile_model::error($sformatf("ERROR_FLAGS bit 16 is %0b after odd bad VC fields outside every range, expected %0b in stepping %s",
                                  value[16], model.stepping_b, stepping.toupper()));
    end

    // Clear bit 15 alone, because the full VC below must set it again on its own
    write_register(ERROR_FLAGS, 32'h0000_8000);

    // A flit for a VC whose five entries are in use
    partner[4].hold[1] = 1;
    for (int n = 0; n < 10; n++) send(aimed_packet(7, 1, 4, 1));
    wait_cycles(80);
    if (partner[7].credits[1] != 0 || partner[7].current[1] != null || partner[7].queued(1) != 0) begin
      tile_model::error("input 7 VC 1 did not fill");
    end
    partner[7].force_flit(cycle + 1, tile_packet::make_flit({32'(scoreboard.new_tag()), 84'h0, 12'h400}, 1'b1, 1'b1,
                                                            1, 1'b0, 2'b00), 32'h0000_8000);
    wait_cycles(10);
    partner[4].release_vc(cycle, 1);
    drain("full VC");
    read_register(ERROR_FLAGS, value);

    // Clear flags with write-one-to-clear
    write_register(ERROR_FLAGS, 32'hffff_0208);
    read_register(ERROR_FLAGS, value);
    write_register(ERROR_FLAGS, 32'h0001_ffff);
    read_register(ERROR_FLAGS, value);
    $display("[%0d] credit: flags cleared, ERROR_FLAGS %08h", cycle, value);

    // A clear that meets new errors leaves the flag set
    for (int n = 0; n < 80; n++) partner[0].force_credit(cycle + 2 + n, 5'b10011, 32'h0000_0001);
    wait_cycles(20);
    write_register(ERROR_FLAGS, 32'h0000_0001);
    wait_cycles(80);
    read_register(ERROR_FLAGS, value);
    if (!value[0]) tile_model::error("ERROR_FLAGS bit 0 clear although errors went on during the clear");
    write_register(ERROR_FLAGS, 32'h0000_0001);
    read_register(ERROR_FLAGS, value);
    drain("credit");
    check_status("credit");
  endtask

  // Reset of the tile in mid-traffic
  task automatic run_reset();
    int unsigned high;
    tile_packet packet;
    tile_packet inbound;
    tile_packet outbound;
    int unsigned seen;

    configure_standard();
    drain("configuration");
    if (model.stepping_c) begin
      write_mgmt_id(1, 32'h8000_0fff, "CLASS_RR set before the tile reset");
      class_check();
    end

    // Fill VC 1 at partner 2 and keep it full across the reset
    partner[2].hold[1] = 1;
    for (int n = 0; n < 5; n++) send(aimed_packet(7, 1, 2, 1));
    for (int n = 0; n < 100 && partner[2].held[1] < 5; n++) wait_cycles(1);

    // Background load and two slow packets, one each way
    feed_standard(6);
    feed_vcs[0].delete();
    feed_vcs[6].delete();
    feed_lengths = '{1, 5};
    feed_gap = 2;
    feeding = 1;
    wait_cycles(60);
    inbound = aimed_packet(0, 0, 3, 5);
    inbound.gap = 6;
    send(inbound);
    outbound = aimed_packet(6, 3, 4, 5);
    outbound.gap = 6;
    send(outbound);
    wait_cycles(20);
    half_sent(inbound, outbound, "tile reset");
    if (partner[2].held[1] != 5) tile_model::error($sformatf("partner 2 holds %0d flits on VC 1, 5 expected",
                                                             partner[2].held[1]));

    // Flits and credits during reset must be ignored
    packet = aimed_packet(5, 0, 1, 1);
    partner[5].force_flit(cycle + 3, packet.flits[0], 0);
    partner[3].force_credit(cycle + 4, 5'b00111, 0);
    reset_tile(10, high);
    packet = aimed_packet(5, 2, 2, 1);
    partner[5].force_flit(high - 1, packet.flits[0], 0);
    partner[4].force_credit(high - 1, 5'b00011, 0);
    packet = aimed_packet(6, 1, 1, 1);
    partner[6].force_flit(high - 1, packet.flits[0], 0);
    feeding = 0;
    $display("[%0d] reset: tile reset with traffic in flight, rst_n high in cycle %0d", cycle, high);
    wait_cycles(12);
    for (int p = 0; p < 8; p++) partner[p].clear_queues();
    configure_standard();

    // VC 1 at port 2 has no free entry, so the tile must wait for released entries
    for (int n = 0; n < 6; n++) send(aimed_packet(6, 1, 2, 1));

    // Port 4 starts from its free-entry credits alone
    partner[4].hold[1] = 1;
    for (int n = 0; n < 7; n++) send(aimed_packet(7, 1, 4, 1));
    wait_cycles(60);
    seen = partner[4].held[1];
    if (seen != 5) tile_model::error($sformatf("port 4 took %0d flits on VC 1 after reset, 5 free-entry credits", seen));
    if (partner[2].held[1] != 5) tile_model::error("partner 2 received flits on VC 1 without a credit");
    $display("[%0d] reset: counters after reset respected", cycle);
    partner[2].release_vc(cycle, 1);
    partner[4].release_vc(cycle, 1);
    drain("after reset");
    if (model.stepping_c) begin
      expect_mgmt_id(32'h0000_0fff, "tile reset in mid-traffic, CLASS_RR cleared");
      class_check();
    end

    // Traffic after reset
    feeding = 1;
    feed_gap = 0;
    wait_cycles(150);
    feeding = 0;
    drain("traffic after reset");
    check_status("reset");
  endtask

  // Check that a reset will cut both packets
  function automatic void half_sent(tile_packet inbound, tile_packet outbound, string what);
    $display("[%0d] %s: %0d of 5 flits sent in on port %0d, %0d of 5 seen out on port %0d", cycle, what, inbound.sent,
             inbound.port, outbound.seen, outbound.out_port);
    if (inbound.sent == 0 || inbound.done_sending() || outbound.seen == 0 || outbound.seen == 5) begin
      tile_model::error($sformatf("bench: packets not half sent at the %s", what));
    end
  endfunction

  // Partner resets
  task automatic partner_reset(int port, int unsigned first, int unsigned last);
    partner[port].code_from = first;
    partner[port].code_until = last;
  endtask

  task automatic run_link_reset();
    int unsigned high;
    tile_packet inbound;
    tile_packet outbound;
    tile_packet request;
    tile_packet probe;

    configure_standard();
    drain("configuration");

    // One packet each way with partner 3 when it resets
    inbound = aimed_packet(3, 0, 1, 5);
    inbound.gap = 10;
    send(inbound);
    outbound = aimed_packet(7, 1, 3, 5);
    outbound.gap = 10;
    send(outbound);

    // A response stuck behind a full VC at port 5
    partner[5].hold[3] = 1;
    for (int n = 0; n < 5; n++) send(aimed_packet(6, 3, 5, 1));
    wait_cycles(14);
    request = post(5, 0, READ, UP_ENTRY + 16'd1, 0);
    wait_cycles(20);
    if (request.answered) tile_model::error("response on port 5 went out although VC 3 had no credit");
    half_sent(inbound, outbound, "partner 3 reset");
    partner_reset(3, cycle + 1, cycle + 12);
    partner_reset(5, cycle + 1, cycle + 10);
    wait_cycles(2);

    // Queue flits toward port 3 while it is in reset
    send(aimed_packet(6, 1, 3, 2));
    wait_cycles(30);
    if (request.answered) tile_model::error("discarded response appeared on port 5");
    probe = post(1, 0, READ, MGMT_ID, 0);
    await(probe);
    drain("partner reset while the tile runs");
    $display("[%0d] link_reset: %0d packet closed with a poisoned tail, DROP_COUNT %0d", cycle, scoreboard.closes_seen,
             model.drop_count);
    if (scoreboard.closes_seen != 1) tile_model::error("the packet cut by the partner reset was not closed");
    check_status("partner reset while the tile runs");
    if (model.stepping_c) class_rule_link_resets();

    // Partner code ending before, with and after the tile's own
    feed_standard(6);
    feed_lengths = '{1, 5};
    feed_gap = 1;
    feeding = 1;
    wait_cycles(50);
    partner_reset(0, cycle + 1, cycle + 12);
    reset_tile(14, high);
    partner_reset(1, cycle + 3, high);
    partner_reset(2, cycle + 6, high + 6);
    feeding = 0;
    $display("[%0d] link_reset: tile reset with partner 0 ending early, 1 together and 2 late", cycle);
    wait_cycles(16);
    for (int p = 0; p < 8; p++) partner[p].clear_queues();
    wait_cycles(10);
    configure_standard();
    drain("after the three cases");
    feeding = 1;
    wait_cycles(150);
    feeding = 0;
    drain("link_reset");
    check_status("link_reset");

    // Reset edges: staggered codes, drains across a release, minimum lengths
    run_reset_edges();

    open_management_packets();
    response_at_code_edge();
    if (model.stepping_c) class_rule_unseen_write();
    check_status("link_reset cases");
  endtask

  // A head to MGMT_ID on VC 0 without its tail
  function automatic tile_packet open_request(int port);
    tile_packet packet;
    packet = request_packet(port, 0, READ, MGMT_ID, 0);
    packet.flits[0][129] = 1'b0;
    packet.flits.push_back(tile_packet::make_flit({32'(scoreboard.new_tag()), 96'h0}, 1'b0, 1'b1, 0, 1'b0, 2'b00));
    expect_kind(packet, tile_packet::DROPPED, "head without tail to MGMT_ID");
    return packet;
  endfunction

  // Heads to MGMT_ID without a tail are dropped, whether the tail comes late or a partner reset adds it
  task automatic open_management_packets();
    tile_packet packet;
    int unsigned drops;
    int unsigned responses;

    // Send the tail 20 cycles after the head
    drops = model.drop_count;
    responses = scoreboard.responses_seen;
    packet = open_request(2);
    packet.gap = 20;
    send(packet);
    drain("head to MGMT_ID with a late tail");
    $display("[%0d] link_reset: head to MGMT_ID on port 2 VC 0 in cycle %0d, tail in cycle %0d, %0d responses",
             cycle, packet.sent_cycle[0], packet.sent_cycle[$], scoreboard.responses_seen - responses);
    if (scoreboard.responses_seen != responses) tile_model::error("the agent answered a head to MGMT_ID without tail");
    expect_drops(drops, 1, "a head to MGMT_ID with a late tail");

    // Reset partner 2 before it sends the tail
    drops = model.drop_count;
    responses = scoreboard.responses_seen;
    packet = open_request(2);
    packet.gap = 60;
    send(packet);
    for (int n = 0; n < 50 && packet.sent == 0; n++) wait_cycles(1);
    partner_reset(2, cycle + 3, cycle + 12);
    wait_cycles(30);
    drain("head to MGMT_ID closed by a partner reset");
    $display("[%0d] link_reset: head to MGMT_ID on port 2 VC 0 in cycle %0d, partner 2 reset from cycle %0d, %0d of 2 flits sent, %0d responses",
             cycle, packet.sent_cycle[0], partner[2].code_from, packet.sent, scoreboard.responses_seen - responses);
    if (packet.sent != 1) tile_model::error("bench: partner 2 sent the tail before its reset");
    if (scoreboard.responses_seen != responses) begin
      tile_model::error("the agent answered a head to MGMT_ID closed by a partner reset");
    end
    expect_drops(drops, 1, "a head to MGMT_ID closed by a partner reset");
  endtask

  // Move partner 5's code around the cycle in which the agent's response would be granted. The grant cycle is
  // taken from a probe, with a flit leaving 3 cycles after its grant.
  task automatic response_at_code_edge();
    tile_packet probe;
    int unsigned latency;

    probe = request_packet(5, 0, READ, UP_ENTRY + 16'd2, 0);
    probe.start = cycle + 2;
    send(probe);
    await(probe);
    latency = probe.response_cycle - probe.sent_cycle[0];
    drain("response probe on port 5");
    for (int early = 0; early < 3; early++) begin
      tile_packet request;
      int unsigned drops;
      int unsigned grant;
      int unsigned first;
      bit sent;

      // Start the code in the grant cycle or one or two cycles before it. The tile sees it one cycle
      // later and never grants a response in a cycle in which it sees the code.
      drops = model.drop_count;
      request = request_packet(5, 0, READ, UP_ENTRY + 16'd2, 0);
      request.start = cycle + 4;
      send(request);
      grant = request.start + latency - 3;
      first = grant - early;
      sent = early == 0;
      partner_reset(5, first, first + 9);
      wait_for_cycle(grant + 20);
      $display("[%0d] link_reset: response grant due in cycle %0d, partner 5 code from cycle %0d, tile sees it from %0d, response %s",
               cycle, grant, first, first + 1,
               request.answered ? $sformatf("in cycle %0d", request.response_cycle) : "discarded");
      if (request.sent_cycle.size() == 0 || request.sent_cycle[0] != request.start) begin
        tile_model::error("bench: the request on port 5 did not enter in its cycle");
      end
      if (sent && !request.answered) begin
        tile_model::error($sformatf("response due in cycle %0d, before the tile sees partner 5's code, was not sent", grant));
      end else if (sent && request.response_cycle != grant + 3) begin
        tile_model::error($sformatf("response on port 5 in cycle %0d, expected %0d", request.response_cycle, grant + 3));
      end
      if (!sent && request.answered) begin
        tile_model::error($sformatf("response on port 5 in cycle %0d although the tile saw partner 5's code from cycle %0d, by its grant",
                                    request.response_cycle, first + 1));
      end
      drain("response at the code edge");
      expect_drops(drops, sent ? 0 : 1, sent ? "a response granted before the code is seen" :
                   "a response due when the code is seen");
    end
  endtask

  // A write of CLASS_RR granted while the tile sees partner 5's code sends no credit, and a read through port 1
  // shows the bit
  task automatic class_rule_unseen_write();
    tile_packet write;
    tile_packet read;
    int unsigned drops;
    int unsigned first;
    int unsigned last;
    int credit_vcs[$];
    int unsigned credit_cycles[$];

    expect_mgmt_id(32'h0000_0fff, "before a write unseen at the ports");
    drops = model.drop_count;
    write = request_packet(5, 0, WRITE, MGMT_ID, 32'h8000_0fff);
    write.start = cycle + 4;
    send(write);
    first = write.start + 1;
    last = first + 9;
    partner_reset(5, first, last);
    watched_credit_vcs[5] = {};
    watched_credit_cycles[5] = {};
    watching[5] = 1;
    wait_for_cycle(last + 2);
    watching[5] = 0;

    // Look at credits up to the second cycle after the code, before the free-entry credits may start
    $display("[%0d] link_reset: CLASS_RR write on port 5 entered in cycle %0d, partner 5 code in cycles %0d to %0d, %0d credits on credit_out_5 up to cycle %0d",
             cycle, write.sent_cycle[0], first, last, watched_credit_cycles[5].size(), last + 2);
    if (write.sent_cycle.size() == 0 || write.sent_cycle[0] != write.start) begin
      tile_model::error("bench: the write on port 5 did not enter in its cycle");
    end
    credit_vcs = watched_credit_vcs[5];
    credit_cycles = watched_credit_cycles[5];
    foreach (credit_cycles[k]) begin
      if (credit_cycles[k] <= first) continue;
      tile_model::error($sformatf("credit for VC %0d on credit_out_5 in cycle %0d, while the tile saw partner 5's code or within 2 cycles of its end",
                                  credit_vcs[k], credit_cycles[k]));
    end
    drain("write unseen at the ports");
    if (write.answered) tile_model::error("response to the write granted during partner 5's code appeared on port 5");
    expect_drops(drops, 1, "the write granted while the tile saw partner 5's code");

    // Read the bit through port 1, then check the rule
    read = post(1, 0, READ, MGMT_ID, 0);
    await(read);
    $display("[%0d] link_reset: MGMT_ID read through port 1 gives %08h, E = %0d", cycle, read.response[79:48],
             read.executed());
    if (read.response[79:48] !== 32'h8000_0fff) begin
      tile_model::error($sformatf("MGMT_ID reads %08h through port 1 after the write unseen at the ports, expected 80000fff",
                                  read.response[79:48]));
    end
    class_check();
    write_mgmt_id(1, 32'h0000_0fff, "CLASS_RR cleared after the write unseen at the ports");
  endtask

  // Accesses in the first cycle after reset
  task automatic run_first_cycle();
    int unsigned high;
    tile_packet requests[$];
    tile_packet data[$];
    int flits_before;

    partner_reset(4, cycle + 1, cycle + 10);
    partner_reset(5, cycle + 1, cycle + 10);
    wait_cycles(4);
    reset_tile(10, high);
    for (int p = 0; p < 4; p++) partner_reset(p, cycle + 2, high);

    // Partner 0 and 1 together, 4 early, 6 and 7 not in reset
    requests.push_back(request_packet(0, 0, READ, MGMT_ID, 0));
    requests.push_back(request_packet(4, 0, READ, DOWN_RANGE + 16'd3, 0));
    requests.push_back(request_packet(7, 1, WRITE, UP_ENTRY + 16'd5, 32'h8000_0006));
    data.push_back(data_packet(6, 1, 12'h234, 12'h055, 1));
    data.push_back(data_packet(2, 2, 12'h975, 12'h0aa, 1));
    foreach (requests[n]) begin
      tile_packet packet;
      packet = requests[n];
      packet.early = 1;
      packet.start = high;
      send(packet);
    end
    foreach (data[n]) begin
      tile_packet packet;
      packet = data[n];
      packet.early = 1;
      packet.start = high;
      send(packet);
    end
    for (int p = 0; p < 8; p++) begin
      partner[p].credit_delay_min = 1 << 30;
      partner[p].credit_delay_max = 0;
    end
    wait_cycles(14);
    wait_cycles(10);
    foreach (data[n]) begin
      tile_packet packet;
      int p;
      packet = data[n];
      p = packet.port;
      if (packet.sent_cycle.size() == 0 || packet.sent_cycle[0] != high) begin
        tile_model::error($sformatf("bench did not send the first-cycle flit on port %0d", p));
      end
      if (partner[p].credit_delay_min != 3 || partner[p].credit_delay_max != 3) begin
        tile_model::error($sformatf("credit for the first-cycle flit on port %0d after %0d cycles, 3 expected", p,
                                    partner[p].credit_delay_max));
      end
    end
    await_all(requests);
    $display("[%0d] first_cycle: requests sent in cycle %0d answered in cycles %0d, %0d and %0d", cycle, high,
             requests[0].response_cycle, requests[1].response_cycle, requests[2].response_cycle);
    drain("first cycle");
    check_status("first cycle");

    // Normal traffic to every port after the mixed restart
    configure_standard();
    drain("configuration");
    feed_standard(6);
    feed_lengths = '{1, 5};
    feeding = 1;
    wait_cycles(150);
    feeding = 0;
    drain("first_cycle");
    check_status("first_cycle");
    if (model.stepping_c) class_rule_first_cycle();
  endtask

  // Input port of a flit seen on an output, 8 for a response or an added tail
  function automatic int source_port(logic [137:0] flit);
    int unsigned tag;
    tag = flit[127:96];
    if (tag != 0 && scoreboard.by_tag.exists(tag)) return scoreboard.by_tag[tag].port;
    return 8;
  endfunction

  // Draw an output that VC v of input p can reach under the standard tables
  function automatic int any_target(int p, int v);
    int target;
    target = int'(model.below(8));
    while (target == p || (v % 2 == 1 && target >= 6)) target = int'(model.below(8));
    return target;
  endfunction

  // Every input VC filled to its five entries
  task automatic fill_every_vc();
    for (int q = 0; q < 8; q++) begin
      for (int w = 0; w < 6; w++) partner[q].hold[w] = 1;
    end
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 6; v++) begin
        for (int n = 0; n < 6; n++) begin
          int target;
          int length;
          target = any_target(p, v);
          length = (n % 2 == 0) ? 5 : int'(model.between(1, 3));
          send(aimed_packet(p, v, target, length));
        end
      end
    end
    wait_cycles(150);

    // Five flits without a credit back means five entries in use
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 6; v++) begin
        if (partner[p].credits[v] != 0) begin
          tile_model::error($sformatf("bench: input %0d VC %0d holds %0d of its 5 entries", p, v,
                                      5 - partner[p].credits[v]));
        end
      end
    end
    $display("[%0d] all_vcs: all 48 input VCs hold five flits", cycle);
    for (int q = 0; q < 8; q++) begin
      for (int w = 0; w < 6; w++) partner[q].release_vc(cycle, w);
    end
    drain("every VC full");
  endtask

  // Random load on all six VCs of every input
  task automatic load_every_vc(int cycles);
    for (int p = 0; p < 8; p++) begin
      feed_vcs[p].delete();
      feed_targets[p].delete();
      for (int v = 0; v < 6; v++) feed_vcs[p].push_back(v);
      for (int q = 0; q < 8; q++) if (q != p) feed_targets[p].push_back(q);
    end
    feed_lengths = '{1, 2, 5};
    feed_gap = 0;
    feeding = 1;
    wait_cycles(cycles);
    feeding = 0;
    drain("all six VCs");
  endtask

  // Register patterns through the request tap of every port
  task automatic tap_patterns();
    logic [31:0] patterns[4] = '{32'hffff_ffff, 32'h0000_0000, 32'haaaa_aaaa, 32'h5555_5555};
    for (int p = 0; p < 8; p++) begin
      foreach (patterns[n]) begin
        await(post(p, p % 2, WRITE, DOWN_RANGE + 16'(p), patterns[n]));
        await(post(p, 1 - p % 2, READ, DOWN_RANGE + 16'(p), 0));
        await(post(p, p % 2, WRITE, UP_ENTRY + 16'(7 - p), patterns[n]));
        await(post(p, 1 - p % 2, READ, UP_ENTRY + 16'(7 - p), 0));
      end
      await(post(p, p % 2, WRITE, MGMT_ID, 32'hffff_ffff));
      await(post(p, p % 2, WRITE, ERROR_FLAGS, 32'hffff_ffff));
    end
    $display("[%0d] all_vcs: ones, zeros and alternating patterns from every port", cycle);
  endtask

  // Single-flit packets back to back on one VC of one input, to two down ports in turn, so that each head arrives
  // in the cycle in which the packet before it leaves its VC and takes a route of its own. Each input VC in turn.
  task automatic back_to_back_routes();
    for (int p = 0; p < 8; p++) begin
      int targets[2];
      targets[0] = (p + 1) % 6;
      targets[1] = (p + 2) % 6;
      for (int v = 0; v < 6; v++) begin
        tile_packet packets[$];
        bit done;
        for (int n = 0; n < 4; n++) begin
          packets.push_back(aimed_packet(p, v, targets[n % 2], 1));
          send(packets[n]);
        end
        done = 0;
        for (int n = 0; n < 60 && !done; n++) begin
          wait_cycles(1);
          done = 1;
          foreach (packets[k]) if (packets[k].seen != 1) done = 0;
        end
      end
    end
    drain("routes back to back");
  endtask

  // A data flit and a request back to back on one VC
  task automatic back_to_back_requests();
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 2; v++) begin
        tile_packet request;
        send(aimed_packet(p, v, any_target(p, v), 1));
        request = post(p, v, READ, UP_ENTRY + 16'(p), 0);
        await(request);
        request = post(p, v, READ, DOWN_RANGE + 16'(p), 0);
        send(aimed_packet(p, v, any_target(p, v), 1));
        await(request);
        send(aimed_packet(p, v, any_target(p, v), 3));
        request = post(p, v, READ, MGMT_ID, 0);
        await(request);
      end
    end
    drain("requests behind data");
  endtask

  // Round-robin service of one output under full contention
  task automatic fairness(int target);
    int contenders[$];
    int sources[$];
    int last_seen[int];
    int worst;
    for (int p = 0; p < 8; p++) begin
      feed_vcs[p].delete();
      feed_targets[p].delete();
      if (p == target) continue;
      contenders.push_back(p);
      feed_vcs[p].push_back(2 * (p % 3) + ((target < 6) ? 1 : 0));
      feed_targets[p].push_back(target);
    end
    feed_lengths = '{1};
    feed_gap = 0;
    feeding = 1;
    wait_cycles(60);
    out_sources[target].delete();
    tracking = 1;
    wait_cycles(140);
    tracking = 0;
    feeding = 0;
    sources = out_sources[target];

    // Every contender is served once in each turn of the pointer
    foreach (contenders[n]) last_seen[contenders[n]] = -1;
    worst = 0;
    foreach (sources[k]) begin
      int source;
      source = sources[k];
      if (!last_seen.exists(source)) continue;
      if (k - last_seen[source] - 1 > worst) worst = k - last_seen[source] - 1;
      last_seen[source] = k;
    end
    foreach (contenders[n]) begin
      int gap;
      gap = sources.size() - last_seen[contenders[n]] - 1;
      if (gap > worst) worst = gap;
    end
    $display("[%0d] all_vcs: flit_out_%0d, %0d flits from %0d inputs, at most %0d others between two of one input",
             cycle, target, sources.size(), contenders.size(), worst);
    if (worst > contenders.size() - 1) begin
      tile_model::error($sformatf("flit_out_%0d: an input waited %0d grants with %0d inputs contending", target, worst,
                                  contenders.size()));
    end
    drain("fairness");
  endtask

  // Grant order of one input whose VCs each hold five flits, with one credit a cycle for each from the release on,
  // and the cycle of each choice from first_grant on. A request for the agent on agent_vc (-1 for none) needs no
  // credit and can be chosen from cycle agent_ready.
  function automatic void predict_order(int vcs[$], int last_grant, int unsigned first_grant, int agent_vc,
                                        int unsigned agent_ready, output int order[$],
                                        output int unsigned choices[$], output bit sure);
    int left[6];
    int credits[6];
    int pointer;
    int remaining;
    order.delete();
    choices.delete();
    foreach (left[v]) begin
      left[v] = 0;
      credits[v] = 0;
    end
    foreach (vcs[n]) left[vcs[n]] = 5;
    remaining = 5 * vcs.size();
    if (agent_vc >= 0) begin
      left[agent_vc] = 1;
      remaining++;
    end
    pointer = last_grant;
    sure = 1;
    for (int t = 0; remaining > 0 && t < 5 * vcs.size() + 20; t++) begin
      bit ready[6];
      bit known;
      foreach (ready[v]) begin
        if (t < 5 && left[v] > 0) credits[v]++;
        ready[v] = left[v] > 0 && credits[v] > 0;
      end
      if (agent_vc >= 0) ready[agent_vc] = left[agent_vc] > 0 && first_grant + t >= agent_ready;

      // Stepping B, and stepping C with CLASS_RR at 0, offer no request VC while a response VC is ready
      if (model.response_first(first_grant + t, known) && (ready[2] || ready[3])) begin
        ready[0] = 0;
        ready[1] = 0;
      end
      if (!known) sure = 0;
      for (int step = 1; step <= 6; step++) begin
        int v;
        v = (pointer + step) % 6;
        if (!ready[v]) continue;
        order.push_back(v);
        choices.push_back(first_grant + t);
        left[v]--;
        credits[v]--;
        remaining--;
        pointer = v;
        break;
      end
    end
  endfunction

  function automatic string vc_list(int vcs[$]);
    string text;
    text = "";
    foreach (vcs[n]) text = {text, $sformatf(" %0d", vcs[n])};
    return text;
  endfunction

  // Inputs of the next class-order round, one entry for each waiting VC
  int lane_port[$];
  int lane_vc[$];
  int lane_target[$];
  int warm_vc[int];
  int warm_target[int];
  int release_delay[int];
  int unsigned release_cycle[int];

  // A MGMT_ID write sent into the round, offset cycles after the first release
  tile_packet rule_write;
  int rule_write_offset;

  // A write on another input that enters ahead of rule_write and keeps the agent busy
  tile_packet lead_write;
  int lead_write_offset;

  // Add an input to the next class-order round, its outputs released delay cycles after the first
  function automatic void order_lane(int port, int vcs[$], int targets[$], int last_vc, int last_target,
                                     int delay = 0);
    foreach (vcs[n]) begin
      lane_port.push_back(port);
      lane_vc.push_back(vcs[n]);
      lane_target.push_back(targets[n]);
    end
    warm_vc[port] = last_vc;
    warm_target[port] = last_target;
    release_delay[port] = delay;
  endfunction

  // Run the round that order_lane set up. The round runs in a process of its own and the caller waits for it,
  // because each call of a task is expanded where it stands and the compiled bench grows with every call.
  bit order_asked = 1'b0;

  task automatic class_order();
    order_asked = 1;
    wait (!order_asked);
  endtask

  initial begin
    forever begin
      wait (order_asked);
      order_round();
      order_asked = 0;
    end
  end

  // Classes meeting at several inputs at once. Each waiting VC holds five flits for an output of its own, and the
  // outputs get their credits back in the same cycles. No two VCs of a round may share an output, because a partner
  // returns one credit a cycle and an input that loses an output to another input leaves its order.
  task automatic order_round();
    int ports[$];
    int out_vc[$];
    int longest;
    int latest;
    int write_port;
    tile_packet warm[$];
    bit full;

    foreach (warm_vc[p]) ports.push_back(p);
    foreach (lane_target[n]) begin
      for (int k = 0; k < n; k++) begin
        if (lane_target[k] == lane_target[n]) tile_model::error($sformatf("bench: two class-order VCs share output %0d",
                                                                          lane_target[n]));
      end
    end

    // Fill the partner entries that the waiting flits will need
    foreach (lane_port[n]) begin
      tile_packet packet;
      int kind;
      int out_port;
      int vc;
      packet = aimed_packet(lane_port[n], lane_vc[n], lane_target[n], 1);
      model.route(lane_port[n], packet.flits[0], kind, out_port, vc);
      out_vc.push_back(vc);
      partner[lane_target[n]].hold[vc] = 1;
      send(packet);
      for (int k = 1; k < 5; k++) send(aimed_packet(lane_port[n], lane_vc[n], lane_target[n], 1));
    end
    full = 0;
    for (int n = 0; n < 100 && !full; n++) begin
      wait_cycles(1);
      full = 1;
      foreach (lane_port[k]) if (partner[lane_target[k]].held[out_vc[k]] != 5) full = 0;
    end
    if (!full) tile_model::error("bench: the partners did not fill for the class order");

    // Set each pointer with one last grant before the release
    foreach (ports[n]) begin
      warm.push_back(aimed_packet(ports[n], warm_vc[ports[n]], warm_target[ports[n]], 1));
      send(warm[n]);
    end
    full = 0;
    for (int n = 0; n < 50 && !full; n++) begin
      wait_cycles(1);
      full = 1;
      foreach (warm[k]) if (warm[k].seen == 0) full = 0;
    end
    if (!full) tile_model::error("bench: a flit that sets the pointer did not leave");

    // Five flits wait on each VC
    foreach (lane_port[n]) begin
      for (int k = 0; k < 5; k++) send(aimed_packet(lane_port[n], lane_vc[n], lane_target[n], 1));
    end
    full = 0;
    for (int n = 0; n < 100 && !full; n++) begin
      wait_cycles(1);
      full = 1;
      foreach (ports[k]) if (!partner[ports[k]].idle()) full = 0;
      foreach (lane_port[k]) if (partner[lane_port[k]].credits[lane_vc[k]] != 0) full = 0;
    end
    wait_cycles(5);
    if (!full) tile_model::error("bench: the input VCs did not fill for the class order");

    // Release every output in the same cycle, or each input's after its own delay
    longest = 0;
    latest = 0;
    foreach (ports[n]) begin
      int count;
      watched_vcs[ports[n]] = {};
      watched_cycles[ports[n]] = {};
      watched_credit_vcs[ports[n]] = {};
      watched_credit_cycles[ports[n]] = {};
      watching[ports[n]] = 1;
      count = 0;
      foreach (lane_port[k]) if (lane_port[k] == ports[n]) count++;
      if (count > longest) longest = count;
      if (release_delay[ports[n]] > latest) latest = release_delay[ports[n]];
    end
    if (lead_write != null) begin
      lead_write.start = cycle + lead_write_offset;
      send(lead_write);
    end
    if (rule_write != null) begin
      rule_write.start = cycle + rule_write_offset;
      send(rule_write);
    end
    write_port = (rule_write != null) ? rule_write.port : -1;
    for (int delay = 0; delay <= latest; delay++) begin
      foreach (ports[n]) if (release_delay[ports[n]] == delay) release_cycle[ports[n]] = cycle;
      foreach (lane_port[n]) if (release_delay[lane_port[n]] == delay) partner[lane_target[n]].release_vc(cycle, out_vc[n]);
      if (delay < latest) wait_cycles(1);
    end
    wait_cycles(20 + 5 * longest);
    foreach (ports[n]) watching[ports[n]] = 0;
    if (rule_write != null) begin
      await(rule_write);
      if (rule_write.sent_cycle.size() == 0 || rule_write.sent_cycle[0] != rule_write.start) begin
        tile_model::error("bench: the MGMT_ID write of the class order did not enter in its cycle");
      end
    end

    // Compare each input with the allocation rules
    foreach (ports[n]) begin
      int port;
      int vcs[$];
      int expected[$];
      int seen[$];
      int unsigned seen_cycles[$];
      int all_credits[$];
      int unsigned all_credit_cycles[$];
      int credit_vcs[$];
      int unsigned credit_cycles[$];
      int unsigned first_grant;
      int agent;
      int choice_vcs[$];
      int unsigned choices[$];
      int unsigned expected_cycles[$];
      int unsigned agent_ready;
      bit sure;
      port = ports[n];
      foreach (lane_port[k]) if (lane_port[k] == port) vcs.push_back(lane_vc[k]);
      seen = watched_vcs[port];
      seen_cycles = watched_cycles[port];

      // The first credit reaches the outputs in the cycle after the release, and its choice follows 2 cycles later.
      // A write on this input is chosen like its flits but leaves no flit.
      first_grant = release_cycle[port] + 3;
      agent = (port == write_port) ? rule_write.vc : -1;
      agent_ready = (agent >= 0) ? rule_write.start + 2 : 0;

      // The agent serves the lead write until its response is granted, at E + 1 at the earliest, so the write
      // behind it cannot be chosen before then
      if (agent >= 0 && lead_write != null && lead_write.executed() + 1 > agent_ready) begin
        agent_ready = lead_write.executed() + 1;
      end
      predict_order(vcs, warm_vc[port], first_grant, agent, agent_ready, choice_vcs, choices, sure);
      foreach (choice_vcs[k]) begin
        if (choice_vcs[k] == agent) continue;
        expected.push_back(choice_vcs[k]);
        expected_cycles.push_back(choices[k] + 3);
      end
      $display("[%0d] %s: input %0d VCs%s released %s after a grant on VC %0d, stepping %s, order%s", cycle, test_name,
               port, vc_list(vcs), (release_delay[port] > 0) ? $sformatf("%0d cycles late", release_delay[port]) :
               "together", warm_vc[port], stepping.toupper(), vc_list(seen));
      if (model.stepping_c) class_rule_note(port, vcs.size(), first_grant);
      if (!sure) begin
        tile_model::error($sformatf("bench: CLASS_RR changed at an unknown cycle while input %0d was in its class order",
                                    port));
      end
      if (seen != expected) begin
        tile_model::error($sformatf("input %0d granted its VCs in the order%s, expected%s", port, vc_list(seen),
                                    vc_list(expected)));
      end
      foreach (seen_cycles[k]) begin
        if (agent < 0 && k > 0 && seen_cycles[k] != seen_cycles[k - 1] + 1) begin
          tile_model::error($sformatf("input %0d: flit %0d of the class order left %0d cycles after the one before, 1 expected",
                                      port, k + 1, seen_cycles[k] - seen_cycles[k - 1]));
          break;
        end
      end

      // Each flit leaves 3 cycles after its choice
      foreach (seen_cycles[k]) begin
        if (k < expected_cycles.size() && seen_cycles[k] != expected_cycles[k]) begin
          tile_model::error($sformatf("input %0d: flit %0d of the class order left in cycle %0d, expected %0d (choice in cycle %0d)",
                                      port, k + 1, seen_cycles[k], expected_cycles[k], expected_cycles[k] - 3));
          break;
        end
      end

      // Each choice returns its credit in the next cycle
      all_credits = watched_credit_vcs[port];
      all_credit_cycles = watched_credit_cycles[port];
      foreach (all_credits[k]) begin
        if (all_credits[k] != agent && !(all_credits[k] inside {vcs})) continue;
        credit_vcs.push_back(all_credits[k]);
        credit_cycles.push_back(all_credit_cycles[k]);
      end
      if (credit_vcs != choice_vcs) begin
        tile_model::error($sformatf("input %0d returned credits on credit_out_%0d for VCs%s, expected%s", port, port,
                                    vc_list(credit_vcs), vc_list(choice_vcs)));
      end else begin
        foreach (credit_cycles[k]) begin
          if (credit_cycles[k] != choices[k] + 1) begin
            tile_model::error($sformatf("input %0d: credit %0d of the class order (VC %0d) in cycle %0d, expected %0d",
                                        port, k + 1, credit_vcs[k], credit_cycles[k], choices[k] + 1));
            break;
          end
        end
      end
    end

    lane_port.delete();
    lane_vc.delete();
    lane_target.delete();
    warm_vc.delete();
    warm_target.delete();
    release_delay.delete();
    rule_write = null;
    rule_write_offset = 0;
    lead_write = null;
    lead_write_offset = 0;
    drain("class order");
  endtask

  // Print the value of CLASS_RR over the choices of one input, and the choice from which a new value holds
  function automatic void class_rule_note(int port, int lanes, int unsigned first_grant);
    bit sure;
    bit first;
    string text;
    first = model.class_rr_at(first_grant, sure);
    text = $sformatf("CLASS_RR %0d", first);
    for (int t = 1; t < 5 * lanes; t++) begin
      bit value;
      value = model.class_rr_at(first_grant + t, sure);
      if (value != first) begin
        text = $sformatf("CLASS_RR %0d for choices 1 to %0d (cycles %0d to %0d), %0d from choice %0d (cycle %0d, E + 1)",
                         first, t, first_grant, first_grant + t - 1, value, t + 1, first_grant + t);
        break;
      end
    end
    $display("[%0d] %s: input %0d, outputs released in cycle %0d, %s", cycle, test_name, port, release_cycle[port], text);
  endfunction

  // Heads stored behind a waiting flit on every VC of input 0. In each batch a head for port 4 waits for a credit on
  // each VC and four heads queue behind it in the buffer. On VCs 0, 2 and 4 they go up to port 7 in the first two
  // batches and turn down to port 3 in the last two; on VCs 1, 3 and 5 they go down to port 3. One more flit after
  // each batch moves the entries on by one, so every entry of every VC holds a stored head of each kind its VC allows.
  task automatic stored_heads();
    bit full;
    string what;

    for (int batch = 0; batch < 4; batch++) begin
      // Fill VCs 1, 3 and 5 of partner 4 from input 1
      for (int w = 1; w < 6; w += 2) begin
        partner[4].hold[w] = 1;
        for (int n = 0; n < 5; n++) send(aimed_packet(1, w, 4, 1));
      end
      full = 0;
      for (int n = 0; n < 100 && !full; n++) begin
        wait_cycles(1);
        full = partner[4].held[1] == 5 && partner[4].held[3] == 5 && partner[4].held[5] == 5;
      end
      if (!full) tile_model::error("bench: partner 4 did not fill VCs 1, 3 and 5");

      // A head for port 4 waits on each VC of input 0 and four heads are stored behind it
      for (int v = 0; v < 6; v++) begin
        send(aimed_packet(0, v, 4, 1));
        for (int n = 0; n < 4; n++) send(aimed_packet(0, v, (v % 2 == 0 && batch < 2) ? 7 : 3, 1));
      end
      full = 0;
      for (int n = 0; n < 100 && !full; n++) begin
        wait_cycles(1);
        full = partner[0].idle();
        for (int v = 0; v < 6; v++) if (partner[0].credits[v] != 0) full = 0;
      end
      if (!full) tile_model::error("bench: the VCs of input 0 did not fill for the stored heads");
      for (int w = 1; w < 6; w += 2) partner[4].release_vc(cycle, w);
      drain("stored heads");

      for (int v = 0; v < 6; v++) send(aimed_packet(0, v, (v % 2 == 0) ? 7 : 3, 1));
      drain("stored heads, one more flit");
      if (batch < 2) what = "up";
      else what = "down";
      $display("[%0d] all_vcs: input 0, four heads stored behind a waiting head on each VC, %s on VCs 0, 2 and 4",
               cycle, what);
    end
  endtask

  // Partner 7 resets while entries of every input VC are in use, five times with the counts moved on by one VC, so
  // that each VC goes through the reset with 1 to 5 entries in use
  task automatic reset_with_entries_used();
    int occupied[$];
    for (int round = 0; round < 5; round++) begin
      occupied.delete();
      for (int v = 0; v < 6; v++) occupied.push_back((v + round) % 5 + 1);
      for (int v = 0; v < 6; v++) begin
        partner[v].hold[(v / 2) * 2 + 1] = 1;
        for (int n = 0; n < 5 + occupied[v]; n++) send(aimed_packet(7, v, v, 1));
      end
      wait_cycles(60);
      for (int v = 0; v < 6; v++) begin
        if (partner[7].credits[v] != 5 - occupied[v] || partner[7].queued(v) != 0) begin
          tile_model::error($sformatf("bench: input 7 VC %0d not at %0d entries in use", v, occupied[v]));
        end
      end
      partner_reset(7, cycle + 1, cycle + 10);
      wait_cycles(30);

      // One credit for each free entry, and none for the entries still in use
      for (int v = 0; v < 6; v++) begin
        if (partner[7].returned[v] != 5 - occupied[v]) begin
          tile_model::error($sformatf("port 7 VC %0d: %0d free-entry credits after the partner reset with %0d of 5 %s",
                                      v, partner[7].returned[v], occupied[v], "entries in use"));
        end
      end
      $display("[%0d] all_vcs: partner 7 reset with%s entries in use on VCs 0 to 5", cycle, vc_list(occupied));
      for (int v = 0; v < 6; v++) partner[v].release_vc(cycle, (v / 2) * 2 + 1);
      drain("free-entry credits");
    end
  endtask

  // Heads wait for credits on every VC of every other input while their output link resets. Each waits behind a
  // packet of its VC that has left, so the link reset finds no packet in progress on that VC.
  task automatic head_waits_across_link_reset();
    tile_packet leaving[$];
    tile_packet waiting[$];
    bit full;
    bit left;

    // Fill the three VCs of partner 2 that packets turning down to it use
    for (int w = 1; w < 6; w += 2) begin
      partner[2].hold[w] = 1;
      for (int n = 0; n < 5; n++) send(aimed_packet(0, w, 2, 1));
    end
    full = 0;
    for (int n = 0; n < 100 && !full; n++) begin
      wait_cycles(1);
      full = partner[2].held[1] == 5 && partner[2].held[3] == 5 && partner[2].held[5] == 5;
    end
    if (!full) tile_model::error("bench: partner 2 did not fill VCs 1, 3 and 5");

    for (int p = 0; p < 8; p++) begin
      if (p == 2) continue;
      for (int v = 0; v < 6; v++) begin
        tile_packet packet;
        packet = aimed_packet(p, v, (p == 4) ? 5 : 4, 2);
        send(packet);
        leaving.push_back(packet);
        packet = aimed_packet(p, v, 2, 2);
        send(packet);
        waiting.push_back(packet);
      end
    end
    left = 0;
    for (int n = 0; n < 300 && !left; n++) begin
      wait_cycles(1);
      left = 1;
      foreach (leaving[k]) if (leaving[k].seen != 2) left = 0;
    end
    wait_cycles(10);
    if (!left) tile_model::error("bench: the packets ahead of the waiting heads did not leave");
    foreach (waiting[n]) begin
      if (waiting[n].seen != 0) tile_model::error("bench: a waiting packet reached port 2 without a credit");
    end
    partner_reset(2, cycle + 1, cycle + 10);
    wait_cycles(30);
    drain("heads waiting across a link reset");

    // No waiting packet was being sent, so the link reset drops none of them
    foreach (waiting[n]) begin
      if (waiting[n].seen != 2) begin
        tile_model::error($sformatf("packet %0d from input %0d VC %0d: %0d of 2 flits reached port 2 after its partner reset",
                                    waiting[n].id, waiting[n].port, waiting[n].vc, waiting[n].seen));
      end
    end
    $display("[%0d] all_vcs: partner 2 reset while %0d heads waited for it on VCs 0 to 5 of 7 inputs", cycle,
             waiting.size());
  endtask

  // Partner 6 resets with a packet open on every VC
  task automatic close_every_vc();
    tile_packet inbound[$];
    int unsigned closes;
    int expected;
    int target[6];

    // Turn VC 2 down to the port of VC 3, so that one of the two heads waits for the output VC and still holds its
    // flits when the partner resets
    foreach (target[v]) target[v] = any_target(6, v);
    target[2] = target[3];
    for (int v = 0; v < 6; v++) begin
      tile_packet packet;
      packet = aimed_packet(6, v, target[v], 5);
      packet.gap = 5 + 2 * v;
      send(packet);
      inbound.push_back(packet);
    end
    wait_cycles(22);
    closes = scoreboard.closes_seen;
    partner_reset(6, cycle + 1, cycle + 10);
    wait_cycles(3);
    expected = 0;
    foreach (inbound[n]) if (inbound[n].closing) expected++;
    wait_cycles(30);
    drain("packets closed on every VC");
    $display("[%0d] all_vcs: partner 6 reset, %0d of %0d packets closed with a poisoned tail", cycle,
             scoreboard.closes_seen - closes, expected);
    if (expected == 0) tile_model::error("bench: no packet open at the partner 6 reset");
    if (scoreboard.closes_seen - closes != expected) begin
      tile_model::error($sformatf("%0d packets closed, %0d expected", scoreboard.closes_seen - closes, expected));
    end
  endtask

  // Tile reset with partner codes around its end and a response pending
  task automatic reset_boundaries();
    int unsigned high;
    tile_packet request;
    tile_packet first;

    partner[5].hold[3] = 1;
    for (int n = 0; n < 5; n++) send(aimed_packet(6, 3, 5, 1));
    for (int n = 0; n < 100 && partner[5].held[3] < 5; n++) wait_cycles(1);
    request = post(5, 0, READ, UP_ENTRY + 16'd1, 0);
    wait_cycles(20);
    if (request.answered) tile_model::error("response on port 5 went out although VC 3 had no credit");

    reset_tile(12, high);
    for (int p = 0; p < 5; p++) partner_reset(p, cycle + 3, high - 2 + p);
    first = request_packet(6, 1, READ, MGMT_ID, 0);
    first.early = 1;
    first.start = high;
    send(first);
    $display("[%0d] all_vcs: tile reset, partner codes end 2 and 1 cycles before, with, and 1 and 2 cycles after its own",
             cycle);
    wait_cycles(40);
    partner[5].release_vc(cycle, 3);
    await(first);
    drain("reset boundaries");
    check_status("reset boundaries");
  endtask

  // Class order at every input. A grant on VC 0 before the release puts VC 1 first in round-robin order and VC 0
  // last. Every input waits on VC 1 and on VC 0 in turn, once behind VC 2 alone and once behind VC 3 alone.
  task automatic class_orders();
    // Request VC first after a response or snoop grant
    class_check();

    // VC 1 first
    order_lane(0, '{1, 3}, '{3, 4}, 0, 7);
    order_lane(1, '{1, 3}, '{5, 0}, 0, 6);
    order_lane(2, '{1, 2}, '{1, 6}, 0, 7);
    order_lane(3, '{1, 2}, '{2, 7}, 0, 6);
    class_order();
    order_lane(4, '{1, 3}, '{0, 1}, 0, 7);
    order_lane(5, '{1, 3}, '{2, 3}, 0, 6);
    order_lane(6, '{1, 2}, '{4, 7}, 0, 7);
    order_lane(7, '{1, 2}, '{5, 6}, 0, 6);
    class_order();

    // VC 0 last
    order_lane(0, '{0, 2}, '{5, 6}, 0, 7);
    order_lane(1, '{0, 2}, '{4, 7}, 0, 6);
    order_lane(2, '{0, 3}, '{0, 3}, 0, 7);
    order_lane(3, '{0, 3}, '{1, 2}, 0, 6);
    class_order();
    order_lane(4, '{0, 2}, '{2, 6}, 0, 7);
    order_lane(5, '{0, 2}, '{3, 7}, 0, 6);
    order_lane(6, '{0, 3}, '{0, 1}, 0, 7);
    order_lane(7, '{0, 3}, '{4, 5}, 0, 6);
    class_order();
  endtask

  // One class-order round at inputs 0 and 6
  task automatic class_check();
    order_lane(0, '{0, 2}, '{3, 6}, 2, 7);
    order_lane(6, '{1, 3, 5}, '{1, 2, 4}, 5, 0);
    class_order();
  endtask

  // Write MGMT_ID through one port
  task automatic write_mgmt_id(int port, logic [31:0] data, string what);
    tile_packet packet;
    packet = post(port, request_vc[port], WRITE, MGMT_ID, data);
    await(packet);
    $display("[%0d] %s: %s, MGMT_ID written with %08h through port %0d, executed in cycle %0d", cycle, test_name, what,
             data, port, packet.executed());
  endtask

  task automatic expect_mgmt_id(logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(MGMT_ID, value);
    $display("[%0d] %s: %s, MGMT_ID reads %08h", cycle, test_name, what, value);
    if (value !== expected) begin
      tile_model::error($sformatf("MGMT_ID reads %08h after %s, expected %08h", value, what, expected));
    end
  endtask

  // Check when a MGMT_ID write sent into a class-order round took effect
  function automatic void rule_landed(tile_packet packet, int port, string what);
    int choice;
    if (packet.executed() == 0) begin
      tile_model::error($sformatf("bench: no credit seen for the MGMT_ID write %s", what));
      return;
    end
    choice = int'(packet.executed() + 1) - int'(release_cycle[port] + 3) + 1;
    $display("[%0d] %s: write %s entered in cycle %0d, credit in cycle %0d, E = %0d, response in cycle %0d, new rule from choice %0d of input %0d",
             cycle, test_name, what, packet.sent_cycle[0], packet.credit_cycle, packet.executed(),
             packet.response_cycle, choice, port);
    if (choice < 2 || choice > 9) begin
      tile_model::error($sformatf("bench: the write %s took effect outside the class order of input %0d", what, port));
    end
    if (packet.response_cycle < packet.executed() + 4) begin
      tile_model::error($sformatf("response to the write %s left in cycle %0d, before E + 4 = %0d", what,
                                  packet.response_cycle, packet.executed() + 4));
    end
  endfunction

  // CLASS_RR switched in mid-traffic through an input without response-class load. The write enters in the cycle
  // after the release, so the agent executes it while the other inputs are in the middle of their class order.
  task automatic rule_switch_quiet();
    tile_packet write;

    // Switch the bit from 0 to 1 through port 7
    $display("[%0d] all_vcs: CLASS_RR 0 to 1 through port 7 while inputs 0, 1 and 2 run their class order", cycle);
    order_lane(0, '{1, 3}, '{3, 4}, 0, 7);
    order_lane(1, '{0, 2}, '{5, 6}, 0, 6);
    order_lane(2, '{1, 3}, '{1, 0}, 0, 7);
    write = request_packet(7, 1, WRITE, MGMT_ID, {1'b1, 19'b0, model.mgmt_id});
    rule_write = write;
    rule_write_offset = 1;
    class_order();
    rule_landed(write, 0, "through port 7");

    // Switch it back through port 2
    $display("[%0d] all_vcs: CLASS_RR 1 to 0 through port 2 while inputs 3, 5 and 6 run their class order", cycle);
    order_lane(3, '{1, 2}, '{0, 7}, 0, 6);
    order_lane(5, '{0, 3}, '{1, 4}, 0, 6);
    order_lane(6, '{0, 2}, '{3, 5}, 0, 7);
    write = request_packet(2, 0, WRITE, MGMT_ID, {1'b0, 19'b0, model.mgmt_id});
    rule_write = write;
    rule_write_offset = 1;
    class_order();
    rule_landed(write, 3, "through port 2");
  endtask

  // First and last response-class credit of an input in the last class-order round
  function automatic void response_credits(int port, output int unsigned first, output int unsigned last);
    int credit_vcs[$];
    int unsigned credit_cycles[$];
    credit_vcs = watched_credit_vcs[port];
    credit_cycles = watched_credit_cycles[port];
    first = 0;
    last = 0;
    foreach (credit_vcs[k]) begin
      if (credit_vcs[k] != 2 && credit_vcs[k] != 3) continue;
      if (first == 0) first = credit_cycles[k];
      last = credit_cycles[k];
    end
  endfunction

  // A write on input 4 enters as VCs 2 and 3 of input 4 become ready, and must wait until neither is. Inputs 1 and
  // 2 are released 10 cycles later, so the write takes effect in the middle of their class order.
  task automatic rule_write_held();
    tile_packet write;
    int unsigned first_response;
    int unsigned last_response;

    $display("[%0d] all_vcs: CLASS_RR 0 to 1 through input 4 while its VCs 2 and 3 are ready", cycle);
    order_lane(4, '{2, 3}, '{6, 0}, 0, 7);
    order_lane(1, '{1, 3}, '{3, 5}, 0, 6, 10);
    order_lane(2, '{0, 2}, '{1, 7}, 0, 7, 10);
    write = request_packet(4, 0, WRITE, MGMT_ID, {1'b1, 19'b0, model.mgmt_id});
    rule_write = write;
    rule_write_offset = 1;
    class_order();

    // Compare the write's credit with those of VCs 2 and 3
    response_credits(4, first_response, last_response);
    $display("[%0d] all_vcs: input 4 response-class credits in cycles %0d to %0d, write entered in cycle %0d, its credit in cycle %0d",
             cycle, first_response, last_response, write.sent_cycle[0], write.credit_cycle);
    if (first_response == 0 || write.sent_cycle[0] + 3 > first_response) begin
      tile_model::error("bench: the write on input 4 did not wait in its buffer while the response class was ready");
    end
    if (write.credit_cycle == 0) begin
      tile_model::error("bench: no credit seen for the write on input 4");
    end else if (write.credit_cycle <= last_response) begin
      tile_model::error($sformatf("write on input 4 taken while VC 2 or 3 of input 4 was ready: its credit in cycle %0d, the last response-class credit in cycle %0d",
                                  write.credit_cycle, last_response));
    end else if (write.credit_cycle != last_response + 1) begin
      tile_model::error($sformatf("write on input 4: credit in cycle %0d, expected %0d, the cycle after the last response-class credit",
                                  write.credit_cycle, last_response + 1));
    end
    rule_landed(write, 1, "held on input 4");
  endtask

  // With CLASS_RR at 1 a write on input 4 meets round-robin and is taken between the flits of VCs 2 and 3. It
  // clears the bit, which inputs 1 and 2 see in the middle of their class order.
  task automatic rule_write_round_robin();
    tile_packet write;
    int unsigned first_response;
    int unsigned last_response;

    $display("[%0d] all_vcs: CLASS_RR 1 to 0 through input 4 while its VCs 2 and 3 are ready", cycle);
    order_lane(4, '{2, 3}, '{6, 0}, 0, 7);
    order_lane(1, '{1, 3}, '{3, 5}, 0, 6, 2);
    order_lane(2, '{0, 2}, '{1, 7}, 0, 7, 2);
    write = request_packet(4, 0, WRITE, MGMT_ID, {1'b0, 19'b0, model.mgmt_id});
    rule_write = write;
    rule_write_offset = 1;
    class_order();

    // Compare the write's credit with those of VCs 2 and 3
    response_credits(4, first_response, last_response);
    $display("[%0d] all_vcs: input 4 response-class credits in cycles %0d to %0d, write entered in cycle %0d, its credit in cycle %0d",
             cycle, first_response, last_response, write.sent_cycle[0], write.credit_cycle);
    if (write.credit_cycle <= first_response || write.credit_cycle >= last_response) begin
      tile_model::error($sformatf("write on input 4 with CLASS_RR at 1: credit in cycle %0d, expected between the response-class credits in cycles %0d and %0d",
                                  write.credit_cycle, first_response, last_response));
    end
    rule_landed(write, 1, "on input 4 with CLASS_RR at 1");
  endtask

  // With CLASS_RR at 1, a write that sets it again enters input 4 while the agent serves a write through quiet port
  // 7 that clears it. The write on input 4 then meets the rule of 0 and must wait until VCs 2 and 3 of input 4 are
  // no longer ready. Inputs 1 and 2 are released 10 cycles late and see the bit return to 1 in their class order.
  task automatic rule_cleared_while_waiting();
    tile_packet clear;
    tile_packet write;
    int unsigned first_response;
    int unsigned last_response;

    write_mgmt_id(0, 32'h8000_0123, "CLASS_RR set before the write that waits");
    $display("[%0d] all_vcs: CLASS_RR 1 to 0 through port 7 while a write of 1 waits on input 4 behind VCs 2 and 3",
             cycle);
    order_lane(4, '{2, 3}, '{6, 0}, 0, 7);
    order_lane(1, '{1, 3}, '{2, 3}, 0, 6, 10);
    order_lane(2, '{0, 2}, '{1, 5}, 0, 7, 10);
    clear = request_packet(7, 1, WRITE, MGMT_ID, 32'h0000_0123);
    write = request_packet(4, 0, WRITE, MGMT_ID, 32'h8000_0123);
    lead_write = clear;
    lead_write_offset = 1;
    rule_write = write;
    rule_write_offset = 2;
    class_order();
    await(clear);

    // Check that the write on input 4 waited under both values
    response_credits(4, first_response, last_response);
    $display("[%0d] all_vcs: clearing write entered port 7 in cycle %0d, E = %0d; write on input 4 entered in cycle %0d, its credit in cycle %0d, E = %0d",
             cycle, clear.sent_cycle[0], clear.executed(), write.sent_cycle[0], write.credit_cycle, write.executed());
    $display("[%0d] all_vcs: input 4 response-class credits in cycles %0d to %0d", cycle, first_response,
             last_response);
    if (clear.sent_cycle.size() == 0 || clear.sent_cycle[0] != clear.start || clear.executed() == 0) begin
      tile_model::error("bench: the clearing write on port 7 did not enter in its cycle or returned no credit");
    end else if (write.sent_cycle[0] + 2 > clear.executed()) begin
      tile_model::error("bench: the write on input 4 was not in its buffer while CLASS_RR was 1");
    end
    if (first_response == 0 || first_response > clear.executed() + 1) begin
      tile_model::error("bench: VCs 2 and 3 of input 4 were not ready when CLASS_RR went to 0");
    end
    if (write.credit_cycle == 0) begin
      tile_model::error("bench: no credit seen for the write on input 4");
    end else if (write.credit_cycle <= last_response) begin
      tile_model::error($sformatf("write on input 4 taken while VC 2 or 3 of input 4 was ready after CLASS_RR went to 0 in cycle %0d: its credit in cycle %0d, the last response-class credit in cycle %0d",
                                  clear.executed() + 1, write.credit_cycle, last_response));
    end else if (write.credit_cycle != last_response + 1) begin
      tile_model::error($sformatf("write on input 4: credit in cycle %0d, expected %0d, the cycle after the last response-class credit",
                                  write.credit_cycle, last_response + 1));
    end
    rule_landed(write, 1, "held on input 4 after the bit was cleared");
    expect_mgmt_id(32'h8000_0123, "write held on input 4 after the bit was cleared");
  endtask

  // CLASS_RR at every input with both values, switched in mid-traffic, and a write held back by the class rule
  task automatic class_rule_cases();
    // Write MGMT_ID as stepping B firmware does, with 0 in the unlisted bits
    write_mgmt_id(0, 32'h0000_0123, "stepping B firmware");
    expect_mgmt_id(32'h0000_0123, "stepping B firmware");
    configure_standard();
    drain("stepping B firmware");
    $display("[%0d] all_vcs: class order at every input with CLASS_RR 0", cycle);
    class_orders();

    rule_switch_quiet();
    rule_write_held();
    expect_mgmt_id(32'h8000_0123, "write held on input 4");
    rule_write_round_robin();
    expect_mgmt_id(32'h0000_0123, "write on input 4 with CLASS_RR at 1");
    rule_cleared_while_waiting();
    write_mgmt_id(0, 32'h0000_0fff, "reset value restored");
  endtask

  // CLASS_RR kept through partner 3's reset in mid-packet, and set by a write whose response partner 5's reset
  // discards
  task automatic class_rule_link_resets();
    tile_packet inbound;
    tile_packet outbound;
    tile_packet write;
    int unsigned drops;

    // Reset partner 3 in mid-packet with the bit at 1
    write_mgmt_id(1, 32'h8000_0fff, "CLASS_RR set before partner 3 resets");
    inbound = aimed_packet(3, 0, 1, 5);
    inbound.gap = 10;
    send(inbound);
    outbound = aimed_packet(7, 1, 3, 5);
    outbound.gap = 10;
    send(outbound);
    wait_cycles(34);
    half_sent(inbound, outbound, "partner 3 reset with CLASS_RR at 1");
    partner_reset(3, cycle + 1, cycle + 12);
    wait_cycles(30);
    drain("partner 3 reset with CLASS_RR at 1");
    expect_mgmt_id(32'h8000_0fff, "partner 3 reset in mid-packet, CLASS_RR kept");
    class_check();

    // Set the bit with a write whose response waits for VC 3 of port 5
    write_mgmt_id(1, 32'h0000_0fff, "CLASS_RR cleared");
    partner[5].hold[3] = 1;
    for (int n = 0; n < 5; n++) send(aimed_packet(6, 3, 5, 1));
    for (int n = 0; n < 100 && partner[5].held[3] < 5; n++) wait_cycles(1);
    write = post(5, 0, WRITE, MGMT_ID, 32'h8000_0fff);
    wait_cycles(20);
    if (write.answered) tile_model::error("response on port 5 went out although VC 3 had no credit");
    if (write.executed() == 0) tile_model::error("bench: the write on port 5 was not taken before its partner reset");
    drops = model.drop_count;
    partner_reset(5, cycle + 1, cycle + 10);
    wait_cycles(30);
    if (write.answered) tile_model::error("discarded response appeared on port 5");
    drain("write response discarded");
    $display("[%0d] link_reset: write of CLASS_RR executed in cycle %0d, its response discarded by the partner 5 reset",
             cycle, write.executed());
    expect_drops(drops, 1, "the discarded write response");
    expect_mgmt_id(32'h8000_0fff, "discarded write response, the write took effect");
    class_check();
    check_status("CLASS_RR across link resets");
  endtask

  // A write of CLASS_RR and a read of MGMT_ID in the first cycle after a tile reset, from the bit at 0. The agent
  // takes them in either order, so the read must match the order that their credits show.
  task automatic class_rule_first_cycle();
    int unsigned high;
    tile_packet write;
    tile_packet read;
    tile_packet behind;
    logic [31:0] expected;

    // Send a write and a read in the first cycle, and a read behind the write
    reset_tile(10, high);
    for (int p = 0; p < 8; p++) partner_reset(p, cycle + 2, high);
    write = request_packet(2, 0, WRITE, MGMT_ID, 32'h8000_0fff);
    behind = request_packet(2, 0, READ, MGMT_ID, 0);
    read = request_packet(3, 0, READ, MGMT_ID, 0);
    write.early = 1;
    write.start = high;
    behind.early = 1;
    behind.start = high;
    read.early = 1;
    read.start = high;
    send(write);
    send(behind);
    send(read);
    $display("[%0d] first_cycle: tile reset, CLASS_RR write on port 2 and MGMT_ID read on port 3 in cycle %0d", cycle,
             high);
    await(write);
    await(read);
    await(behind);

    // Match the read to the order of execution
    expected = (read.executed() > write.executed()) ? 32'h8000_0fff : 32'h0000_0fff;
    $display("[%0d] first_cycle: write executed in cycle %0d, read in cycle %0d and read %08h, read behind the write %08h",
             cycle, write.executed(), read.executed(), read.response[79:48], behind.response[79:48]);
    if (write.sent_cycle[0] != high || read.sent_cycle[0] != high) begin
      tile_model::error("bench: the first-cycle requests were not sent in the first cycle");
    end
    if (write.executed() == 0 || read.executed() == 0) begin
      tile_model::error("bench: no credit seen for a first-cycle request");
    end else if (write.credit_cycle != high + 3 && read.credit_cycle != high + 3) begin
      tile_model::error($sformatf("first-cycle requests returned credits in cycles %0d and %0d, one in cycle %0d expected",
                                  write.credit_cycle, read.credit_cycle, high + 3));
    end
    if (read.response[79:48] !== expected) begin
      tile_model::error($sformatf("MGMT_ID read in the first cycle gave %08h, expected %08h from the order of execution",
                                  read.response[79:48], expected));
    end
    if (behind.response[79:48] !== 32'h8000_0fff) begin
      tile_model::error($sformatf("MGMT_ID read behind the first-cycle write gave %08h, expected 80000fff",
                                  behind.response[79:48]));
    end

    // Check the rule that the write set
    configure_standard();
    drain("configuration");
    class_check();
    check_status("CLASS_RR in the first cycle");
  endtask

  // CLASS_RR in bit 31 of MGMT_ID, bits 30 to 12 reading 0
  task automatic class_rule_register();
    logic [31:0] written[6] = '{32'h8000_0fff, 32'hffff_ffff, 32'h7fff_ffff, 32'h0000_0123, 32'h8000_0123,
                                32'h0000_0fff};
    logic [31:0] expected[6] = '{32'h8000_0fff, 32'h8000_0fff, 32'h0000_0fff, 32'h0000_0123, 32'h8000_0123,
                                 32'h0000_0fff};
    expect_mgmt_id(32'h0000_0fff, "reset, stepping B's value");
    foreach (written[n]) begin
      expect_status(WRITE, MGMT_ID, written[n], 8'h82);
      expect_mgmt_id(expected[n], $sformatf("write of %08h", written[n]));
    end
  endtask

  task automatic run_all_vcs();
    if (model.stepping_c) expect_mgmt_id(32'h0000_0fff, "reset, stepping B's value");
    tap_patterns();
    if (model.stepping_c) expect_mgmt_id(32'h8000_0fff, "all-ones writes, CLASS_RR 1");
    check_status("request tap");
    configure_standard();
    drain("configuration");
    fill_every_vc();
    load_every_vc(300);
    back_to_back_requests();
    back_to_back_routes();
    fairness(7);
    fairness(0);
    fairness(3);
    if (model.stepping_c) $display("[%0d] all_vcs: class order at every input with CLASS_RR 1", cycle);
    class_orders();
    if (model.stepping_c) class_rule_cases();
    stored_heads();
    reset_with_entries_used();
    head_waits_across_link_reset();
    close_every_vc();
    check_status("link resets on every VC");
    reset_boundaries();
    configure_standard();
    drain("configuration");
    load_every_vc(150);
    check_status("all_vcs");
  endtask

  // Wait until a cycle has passed
  task automatic wait_for_cycle(int unsigned target);
    while (cycle < target) @(posedge core_clk);
  endtask

  // Every input streams single flits on one VC to an output of its own
  task automatic one_vc_each(int cycles);
    int target[8] = '{6, 7, 3, 4, 5, 2, 0, 1};
    for (int p = 0; p < 8; p++) begin
      feed_vcs[p].delete();
      feed_targets[p].delete();
      feed_vcs[p].push_back((p < 6) ? 0 : 1);
      feed_targets[p].push_back(target[p]);
    end
    feed_lengths = '{1};
    feed_gap = 0;
    feeding = 1;
    wait_cycles(cycles);
    feeding = 0;
  endtask

  localparam int NO_RESET = 99;

  // Tile reset with partner codes ending before, with and after its own
  task automatic staggered_release(int offset[8]);
    int unsigned high;
    string text;

    feed_standard(6);
    feed_lengths = '{1, 5};
    feed_gap = 0;
    feeding = 1;
    wait_cycles(40);
    reset_tile(12, high);
    text = "";
    for (int p = 0; p < 8; p++) begin
      if (offset[p] == NO_RESET) continue;
      partner_reset(p, cycle + 1, high + offset[p]);
      text = {text, $sformatf(" %0d:%0d", p, offset[p])};
    end
    feeding = 0;
    $display("[%0d] reset_edges: tile code ends in cycle %0d, partner codes end offset by (port:cycles)%s", cycle,
             high + 1, text);
    wait_cycles(24);
    for (int p = 0; p < 8; p++) partner[p].clear_queues();
    configure_standard();
    drain("staggered release, configuration");

    // Stream on one VC per input, then on every legal VC
    one_vc_each(150);
    drain("staggered release, one VC per input");
    feed_standard(6);
    feed_lengths = '{1, 5};
    feeding = 1;
    wait_cycles(150);
    feeding = 0;
    drain("staggered release, every VC");
    check_status("staggered release");
  endtask

  // Partner 3 resets while four of its flits wait in input 3, and they are granted around the end of its code
  task automatic partner_release_while_draining(int offset);
    int unsigned first;
    int unsigned finish;
    int unsigned opened;
    int previous[6];
    int unsigned arrival[$];
    int arrival_vc[$];
    int unsigned grant[$];
    int outs;
    int folded;
    string text;

    // Fill VC 1 at partner 5, then queue four flits behind it in input 3 VC 0
    partner[5].hold[1] = 1;
    for (int n = 0; n < 5; n++) send(aimed_packet(3, 0, 5, 1));
    for (int n = 0; n < 100 && partner[5].held[1] < 5; n++) wait_cycles(1);
    send(aimed_packet(3, 0, 5, 1));
    send(aimed_packet(3, 0, 5, 2));
    send(aimed_packet(3, 0, 5, 1));
    for (int n = 0; n < 100 && !(partner[3].idle() && partner[3].credits[0] == 1); n++) wait_cycles(1);
    if (partner[5].held[1] != 5 || partner[3].credits[0] != 1) begin
      tile_model::error("bench: four flits of partner 3 do not wait in input 3 VC 0");
    end
    outs = out_cycles[5].size();
    wait_cycles(4);

    // Release partner 5 so that the first grant falls offset cycles after the code ends
    first = cycle + 1;
    finish = first + 10;
    opened = finish + offset - 3;
    partner_reset(3, first, finish - 1);
    wait_for_cycle(first);
    previous = '{0, 0, 0, 0, 0, 0};
    while (cycle < finish + 40) begin
      @(posedge core_clk);
      if (cycle == opened) partner[5].release_vc(cycle, 1);
      for (int v = 0; v < 6; v++) begin
        if (partner[3].returned[v] != previous[v]) begin
          arrival.push_back(cycle);
          arrival_vc.push_back(v);
          previous[v] = partner[3].returned[v];
        end
      end
    end

    // A flit leaves 3 cycles after its grant
    for (int n = outs; n < out_cycles[5].size(); n++) grant.push_back(out_cycles[5][n] - 3);
    if (grant.size() != 4 || grant[0] != finish + offset) begin
      tile_model::error($sformatf("port 5: %0d flits, the first granted in cycle %0d, 4 expected from cycle %0d %s %0d",
                                  grant.size(), (grant.size() > 0) ? grant[0] : 0, finish + offset,
                                  "after the credit in cycle", finish + offset - 2));
    end
    folded = 0;
    text = "";
    foreach (grant[n]) begin
      if (grant[n] <= finish) folded++;
      text = {text, $sformatf(" %0d", int'(grant[n] - finish))};
    end

    // No credit in the 2 cycles after the end, then one in every cycle until all 30 are back
    if (arrival.size() != 30) begin
      tile_model::error($sformatf("port 3: %0d credits in the 40 cycles after its code ended in cycle %0d, 30 expected",
                                  arrival.size(), finish));
    end
    foreach (arrival[n]) begin
      if (arrival[n] != finish + 2 + n) begin
        tile_model::error($sformatf("port 3: credit %0d of 30 (VC %0d) in cycle %0d, expected in cycle %0d (code end + %0d)",
                                    n + 1, arrival_vc[n], arrival[n], finish + 2 + n, n + 2));
        break;
      end
    end

    // The credit of a grant after the end is sent in the next cycle, ahead of the free-entry credits
    foreach (grant[n]) begin
      bit found;
      if (grant[n] <= finish) continue;
      found = 0;
      foreach (arrival[k]) if (arrival[k] == grant[n] + 1 && arrival_vc[k] == 0) found = 1;
      if (!found) begin
        tile_model::error($sformatf("port 3: no credit on VC 0 in cycle %0d for the grant in cycle %0d", grant[n] + 1,
                                    grant[n]));
      end
    end
    drain("partner release while draining");

    // Every entry comes back exactly once
    for (int v = 0; v < 6; v++) begin
      if (partner[3].returned[v] != 5 || partner[3].credits[v] != 5) begin
        tile_model::error($sformatf("port 3 VC %0d: %0d credits after the code, counter %0d, 5 expected", v,
                                    partner[3].returned[v], partner[3].credits[v]));
      end
    end
    $display("[%0d] reset_edges: partner 3 code ends in cycle %0d, grants at%s, %0d %s %0d to %0d", cycle, finish, text,
             folded, "in the free-entry count, credits in cycles", (arrival.size() > 0) ? arrival[0] : 0,
             (arrival.size() > 0) ? arrival[$] : 0);
  endtask

  // The tile resets alone while partner 4 holds five responses and frees three around the end of the tile's code
  task automatic tile_release_while_draining(int offset);
    int unsigned high;
    int unsigned finish;
    int unsigned released;
    tile_packet requests[$];
    int answered;

    partner[4].hold[3] = 1;
    for (int n = 0; n < 5; n++) requests.push_back(post(4, 0, READ, MGMT_ID, 0));
    await_all(requests);
    if (partner[4].held[3] != 5) begin
      tile_model::error($sformatf("bench: partner 4 holds %0d responses on VC 3, 5 expected", partner[4].held[3]));
    end
    requests.delete();

    // Requests that reach the agent once the tile is out of reset
    reset_tile(10, high);
    finish = high + 1;
    for (int n = 0; n < 5; n++) begin
      tile_packet packet;
      packet = request_packet(4, 0, READ, ERROR_FLAGS, 0);
      packet.start = finish;
      send(packet);
      requests.push_back(packet);
    end

    // Free held entries in cycles finish + offset to finish + offset + 2
    while (cycle < finish + offset + 1) begin
      @(posedge core_clk);
      if (cycle + 1 >= finish + offset) partner[4].hold_one_release(cycle, 3, released);
    end
    wait_cycles(80);
    answered = 0;
    foreach (requests[n]) if (requests[n].answered) answered++;
    if (answered != 3) begin
      tile_model::error($sformatf("port 4: %0d responses on VC 3 after the tile reset, 3 entries free at the partner",
                                  answered));
    end
    $display("[%0d] reset_edges: tile code ends in cycle %0d, partner 4 frees 3 of 5 entries from offset %0d, %0d %s",
             cycle, finish, offset, answered, "responses sent");
    partner[4].release_vc(cycle, 3);
    await_all(requests);
  endtask

  // Partner 1 resets for exactly 8 cycles, starting shift cycles after the grant of a five-flit packet's head
  task automatic short_partner_code(int shift);
    tile_packet packet;
    int unsigned head_grant;
    int unsigned first;
    int unsigned drops;
    int outs;

    drops = model.drop_count;
    outs = out_cycles[1].size();
    packet = aimed_packet(6, 1, 1, 5);
    send(packet);
    for (int n = 0; n < 50 && packet.sent_cycle.size() == 0; n++) wait_cycles(1);
    if (packet.sent_cycle.size() == 0) begin
      tile_model::error("bench: partner 6 did not send the packet to port 1");
      return;
    end

    // Flit n is granted 2 cycles after it enters
    head_grant = packet.sent_cycle[0] + 2;
    first = head_grant + shift;
    partner_reset(1, first, first + 7);
    wait_cycles(30);
    for (int n = 1; n < packet.sent; n++) begin
      if (packet.sent_cycle[n] != packet.sent_cycle[0] + n) begin
        tile_model::error("bench: packet to port 1 not sent back to back");
      end
    end
    if (out_cycles[1].size() <= outs || out_cycles[1][outs] != head_grant + 3) begin
      tile_model::error($sformatf("bench: head of the packet to port 1 did not leave in cycle %0d", head_grant + 3));
    end
    $display("[%0d] reset_edges: partner 1 code in cycles %0d to %0d, head granted in cycle %0d, %0d of 5 flits out, %s %0d, %0d dropped",
             cycle, first, first + 7, head_grant, packet.seen, "the last in cycle",
             (out_cycles[1].size() > outs) ? out_cycles[1][$] : 0, model.drop_count - drops);

    // The next packet on that output VC must start with its head
    send(aimed_packet(6, 1, 1, 5));
    send(aimed_packet(0, 0, 1, 3));
    drain("8-cycle partner code");
  endtask

  // Partner 7 is in mid-packet on VC 1 and port 7 takes a packet on VC 2
  function automatic bit half_open();
    return partner[7].current[1] != null && partner[7].current[1].sent inside {[1:3]} && scoreboard.open[7][2] != null;
  endfunction

  // A reset of exactly 8 cycles while partner 7 streams into the tile and port 7 takes five-flit packets
  task automatic short_tile_reset();
    int unsigned high;
    int unsigned start;
    tile_packet rest;
    tile_packet next;

    for (int p = 0; p < 8; p++) begin
      feed_vcs[p].delete();
      feed_targets[p].delete();
    end
    feed_vcs[7].push_back(1);
    feed_targets[7].push_back(2);
    feed_vcs[0].push_back(2);
    feed_targets[0].push_back(7);
    feed_lengths = '{5};
    feed_gap = 0;
    feeding = 1;
    wait_cycles(40);
    for (int n = 0; n < 100 && !half_open(); n++) wait_cycles(1);
    reset_tile(8, high);
    start = cycle + 1;
    feeding = 0;
    if (!half_open()) tile_model::error("bench: no packet half sent each way at the 8-cycle tile reset");

    // The partner's flits already on their way arrive for 5 cycles after it sees the code
    rest = aimed_packet(7, 1, 2, 5);
    next = aimed_packet(7, 3, 2, 2);
    for (int n = 0; n < 4; n++) partner[7].force_flit(start + 1 + n, rest.flits[n + 1], 0);
    for (int n = 0; n < 2; n++) partner[7].force_flit(start + 5 + n, next.flits[n], 0);
    $display("[%0d] reset_edges: tile reset of 8 cycles from cycle %0d, partner 7 flits in flight to cycle %0d", cycle,
             start, start + 6);
    wait_cycles(20);
    for (int p = 0; p < 8; p++) partner[p].clear_queues();
    configure_standard();
    drain("8-cycle tile reset, configuration");
    feeding = 1;
    wait_cycles(100);
    feeding = 0;
    drain("8-cycle tile reset");
    check_status("8-cycle tile reset");
  endtask

  // Partner 2 stays in reset while the agent holds a response for it
  task automatic agent_past_port_in_reset();
    int targets[5] = '{1, 3, 4, 6, 7};
    tile_packet stuck;
    tile_packet probe;
    tile_packet data[$];
    int unsigned first;
    int unsigned last;
    int unsigned drops;
    int delivered;

    // A response to port 2 waits for VC 3
    partner[2].hold[3] = 1;
    for (int n = 0; n < 5; n++) send(aimed_packet(6, 3, 2, 1));
    for (int n = 0; n < 100 && partner[2].held[3] < 5; n++) wait_cycles(1);
    stuck = post(2, 0, READ, UP_ENTRY + 16'd1, 0);
    wait_cycles(20);
    if (stuck.answered) tile_model::error("response on port 2 went out although VC 3 had no credit");
    if (partner[2].credits[0] != 5) tile_model::error("bench: the request on port 2 has not left its buffer");
    drops = model.drop_count;

    first = cycle + 1;
    last = first + 399;
    partner_reset(2, first, last);
    $display("[%0d] reset_edges: partner 2 in reset from cycle %0d to %0d with a response pending", cycle, first, last);
    wait_cycles(20);

    // A request on port 0 is answered while port 2 is in reset
    probe = post(0, 0, READ, DROP_COUNT, 0);
    await(probe, 100);
    if (probe.answered && probe.response[79:48] != drops + 1) begin
      tile_model::error($sformatf("DROP_COUNT %0d with partner 2 in reset, %0d expected with the discarded response",
                                  probe.response[79:48], drops + 1));
    end

    // Requests from port 0 reach the healthy ports
    for (int n = 0; n < 15; n++) begin
      tile_packet packet;
      packet = aimed_packet(0, 0, targets[n % 5], (n % 3 == 0) ? 5 : 1);
      send(packet);
      data.push_back(packet);
    end
    delivered = 0;
    for (int n = 0; n < 200 && delivered < data.size(); n++) begin
      wait_cycles(1);
      delivered = 0;
      foreach (data[k]) if (data[k].seen == data[k].flits.size()) delivered++;
    end
    if (delivered != data.size()) begin
      tile_model::error($sformatf("%0d of %0d packets from port 0 delivered while partner 2 was in reset", delivered,
                                  data.size()));
    end
    probe = post(1, 0, READ, ERROR_FLAGS, 0);
    await(probe, 100);
    if (cycle >= last) tile_model::error("bench: partner 2 left reset before the checks ended");
    $display("[%0d] reset_edges: partner 2 still in reset, request on port 0 answered, %0d packets delivered, DROP_COUNT %0d",
             cycle, delivered, model.drop_count);

    // Port 2 after its code ends
    wait_for_cycle(last + 4);
    probe = post(2, 0, READ, MGMT_ID, 0);
    await(probe);
    foreach (targets[n]) begin
      send(aimed_packet(2, 0, targets[n], 2));
      send(aimed_packet(targets[n], (targets[n] < 6) ? 0 : 1, 2, 3));
    end
    drain("port 2 after a long reset");
  endtask

  task automatic run_reset_edges();
    int offset[8];

    configure_standard();
    drain("configuration");

    // Codes 1 to 3 cycles apart, each port both ways
    offset = '{-3, -2, -1, 1, 2, 3, 0, NO_RESET};
    staggered_release(offset);
    offset = '{3, 2, 1, -1, -2, -3, NO_RESET, 0};
    staggered_release(offset);

    // Partner released while its flits are granted
    for (int shift = -3; shift <= 3; shift++) partner_release_while_draining(shift);
    check_status("partner release while draining");

    // Partner codes of exactly 8 cycles from before the head's grant to the tail's
    for (int shift = -1; shift <= 4; shift++) short_partner_code(shift);
    check_status("8-cycle partner code");

    agent_past_port_in_reset();
    check_status("agent with a port in reset");

    // Tile released while the partner frees its entries
    for (int shift = -3; shift <= 3; shift++) tile_release_while_draining(shift);
    check_status("tile release while draining");

    configure_standard();
    drain("configuration");
    short_tile_reset();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stepping=%s", stepping)) stepping = "a";
    stepping = stepping.tolower();
    model = new(seed);
    model.stepping_b = stepping == "b" || stepping == "c";
    model.stepping_c = stepping == "c";
    scoreboard = new(model);
    for (int p = 0; p < 8; p++) begin
      partner[p] = new(p);
      partner[p].code_from = 0;
      partner[p].code_until = 12;
      last_known[p] = 0;
      cut_at[p] = 0;
      request_vc[p] = 0;
      out_cycles[p] = {};
      out_sources[p] = {};
      feed_vcs[p] = {};
      feed_targets[p] = {};
    end
    $display("switch_tile_tb: test %s, stepping %s, seed %0d, clock period %0.3f ns", test_name, stepping.toupper(),
             seed, period_ns);
    if (stepping != "a" && stepping != "b" && stepping != "c") begin
      tile_model::error($sformatf("unknown stepping %s, a, b or c expected", stepping));
    end
    started = 1;

    // Leave the power-up reset together with every partner
    wait_cycles(16);
    $display("[%0d] out of reset", cycle);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "one_vc": run_one_vc();
      "two_vc": run_two_vc();
      "routing": run_routing();
      "drop": run_drop();
      "mgmt": run_mgmt();
      "credit": run_credit();
      "reset": run_reset();
      "link_reset": run_link_reset();
      "first_cycle": run_first_cycle();
      "all_vcs": run_all_vcs();
      default: tile_model::error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(5);
    finish();
  end

endmodule
