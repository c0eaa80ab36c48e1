// Link partner model

typedef class tile_packet;
typedef class tile_model;

class link_partner;

  int port;

  // Queues indexed by VC are associative arrays because Verilator 5.046 drops entries of queues held in
  // fixed arrays and selected by a variable.

  // sending side
  tile_packet queue[int][$];
  tile_packet current[6];
  int credits[6];
  int unsigned fresh[int][$];
  int unsigned next_send[6];
  int pointer;
  int use_delay;
  bit enabled;
  int early_used[6];
  logic [137:0] forced_flit[$];
  int unsigned forced_flit_cycle[$];
  int unsigned forced_flit_flag[$];
  int unsigned sent_at[int][$];
  int credit_delay_min;
  int credit_delay_max;

  // receiving side
  int occupancy[6];
  int tile_credits[6];
  int unsigned maturing[int][$];
  int turnaround;
  bit hold[6];
  int held[6];
  int unsigned free_cycle[$];
  int free_vc[$];
  int unsigned due_cycle[$];
  int due_vc[$];
  int owed_vc[$];
  int unsigned owed_from;
  bit open[6];
  int returned[6];
  logic [4:0] forced_credit[$];
  int unsigned forced_credit_cycle[$];
  int unsigned forced_credit_flag[$];
  int unsigned pending_flag;

  // link state
  int unsigned code_from;
  int unsigned code_until;
  bit tile_code;
  int unsigned own_reset_start;
  int unsigned quiet_until;
  int unsigned credit_from;
  int code_length;

  function new(int port);
    this.port = port;
    pointer = 0;
    use_delay = 5;
    turnaround = 3;
    enabled = 1;
    code_from = 1;
    code_until = 0;
    tile_code = 0;
    own_reset_start = 0;
    quiet_until = 0;
    credit_from = 0;
    code_length = 0;
    owed_from = 0;
    credit_delay_min = 1 << 30;
    credit_delay_max = 0;
    pending_flag = 0;
    for (int v = 0; v < 6; v++) begin
      queue[v] = {};
      maturing[v] = {};
      fresh[v] = {};
      sent_at[v] = {};
      credits[v] = 0;
      next_send[v] = 0;
      early_used[v] = 0;
      occupancy[v] = 0;
      tile_credits[v] = 0;
      hold[v] = 0;
      held[v] = 0;
      current[v] = null;
      open[v] = 0;
      returned[v] = 0;
    end
  endfunction

  function bit in_reset(int unsigned cycle);
    return cycle >= code_from && cycle <= code_until;
  endfunction

  function bit link_down(int unsigned cycle);
    return tile_code || in_reset(cycle);
  endfunction

  function void fail(string message);
    tile_model::error($sformatf("port %0d: %s", port, message));
  endfunction

  // Clear sending state
  function void clear_sender();
    for (int v = 0; v < 6; v++) begin
      credits[v] = 0;
      fresh[v].delete();
      sent_at[v].delete();
      current[v] = null;
      returned[v] = 0;
    end
  endfunction

  // Clear receiving state
  function void clear_receiver();
    for (int v = 0; v < 6; v++) begin
      occupancy[v] = 0;
      tile_credits[v] = 0;
      maturing[v].delete();
      held[v] = 0;
      hold[v] = 0;
      open[v] = 0;
    end
    free_cycle.delete();
    free_vc.delete();
    due_cycle.delete();
    due_vc.delete();
    owed_vc.delete();
  endfunction

  function void fill_credits();
    for (int v = 0; v < 6; v++) begin
      credits[v] = 5 - early_used[v];
      early_used[v] = 0;
      fresh[v].delete();
    end
  endfunction

  // Follow both link-reset codes
  function void update(int unsigned cycle, bit tile_code_now);
    bit own_now;
    bit own_before;
    bit tile_rise;
    bit tile_fall;

    own_now = in_reset(cycle);
    own_before = cycle > 0 && in_reset(cycle - 1);
    tile_rise = tile_code_now && !tile_code;
    tile_fall = !tile_code_now && tile_code;
    tile_code = tile_code_now;

    if (tile_rise) begin
      clear_sender();
      due_cycle.delete();
      due_vc.delete();
      owed_vc.delete();
      for (int v = 0; v < 6; v++) begin
        tile_credits[v] = 0;
        maturing[v].delete();
        open[v] = 0;
      end
    end

    if (own_now && !own_before) begin
      own_reset_start = cycle;
      clear_sender();
      clear_receiver();
    end

    // The tile sees a code end a cycle late, so a flit within 4 cycles or a credit within 2 of it was granted earlier
    if (tile_fall || (!own_now && own_before)) begin
      quiet_until = cycle + 3;
      credit_from = cycle + 2;
    end

    if (tile_fall) begin
      if (own_now) begin
        // Wait for the own code to end
      end else if (own_before) begin
        fill_credits();
        for (int v = 0; v < 6; v++) begin
          tile_credits[v] = 5;
          maturing[v].delete();
        end
      end else begin
        fill_credits();
        for (int v = 0; v < 6; v++) begin
          for (int n = 0; n < 5 - occupancy[v]; n++) owed_vc.push_back(v);
        end
        owed_from = cycle + 2;
      end
    end else if (!own_now && own_before && !tile_code_now) begin
      for (int v = 0; v < 6; v++) begin
        tile_credits[v] = 5;
        maturing[v].delete();
      end
    end
  endfunction

  // Receive a credit from the tile
  function void take_credit(int unsigned cycle, logic [4:0] credit);
    int v;
    if (!credit[0]) return;
    v = int'(credit[4:1]);
    if (in_reset(cycle) || tile_code) begin
      if (in_reset(cycle) && cycle > own_reset_start + 4) fail($sformatf("credit VC %0d while the partner is in reset", v));
      return;
    end
    if (v > 5) return;
    if (cycle < credit_from) begin
      fail($sformatf("credit on VC %0d %0d cycles after a link-reset code ended, first allowed 2 cycles after", v,
                     cycle - credit_from + 2));
    end
    credits[v]++;
    returned[v]++;
    if (credits[v] > 5) begin
      fail($sformatf("credit on VC %0d lifts the partner's counter above 5 (no flit of that VC was outstanding)", v));
      credits[v] = 5;
      return;
    end
    fresh[v].push_back(cycle + use_delay);
    if (sent_at[v].size() > 0) begin
      int delay;
      delay = int'(cycle - sent_at[v].pop_front());
      if (delay < credit_delay_min) credit_delay_min = delay;
      if (delay > credit_delay_max) credit_delay_max = delay;
    end
  endfunction

  // Receive a flit from the tile
  function void take_flit(int unsigned cycle, logic [137:0] flit);
    int v;
    if (in_reset(cycle)) begin
      if (cycle > own_reset_start + 5) fail("valid flit more than 5 cycles into the partner's link reset");
      return;
    end
    if (tile_code) return;
    v = int'(flit[133:130]);
    if (v > 5) begin
      fail($sformatf("flit with VC %0d", v));
      return;
    end
    if (cycle <= quiet_until) begin
      fail($sformatf("flit on VC %0d %0d cycles after a link-reset code ended, granted before the tile saw the end", v,
                     cycle - quiet_until + 3));
    end
    if (occupancy[v] >= 5) fail($sformatf("flit on VC %0d while all 5 of the partner's entries are in use", v));

    // Packets on one VC follow each other whole
    if (flit[128] && open[v]) fail($sformatf("head on VC %0d while a packet is still open", v));
    if (!flit[128] && !open[v]) fail($sformatf("%s flit on VC %0d without its head", flit[129] ? "tail" : "body", v));
    open[v] = !flit[129];

    while (maturing[v].size() > 0 && maturing[v][0] <= cycle) begin
      void'(maturing[v].pop_front());
      tile_credits[v]++;
    end
    if (tile_credits[v] <= 0) begin
      fail($sformatf("flit on VC %0d with no credit returned at least 5 cycles before (partner buffer overrun)", v));
      return;
    end
    tile_credits[v]--;
    occupancy[v]++;
    if (hold[v]) begin
      held[v]++;
    end else begin
      free_cycle.push_back(cycle + turnaround);
      free_vc.push_back(v);
    end
  endfunction

  // Free held entries one per cycle
  function void release_vc(int unsigned cycle, int v);
    hold[v] = 0;
    for (int n = 0; n < held[v]; n++) begin
      free_cycle.push_back(cycle + 1 + n);
      free_vc.push_back(v);
    end
    held[v] = 0;
  endfunction

  // Free one held entry in the next cycle
  function void hold_one_release(int unsigned cycle, int v, output int unsigned release_cycle);
    release_cycle = cycle + 1;
    if (held[v] == 0) begin
      fail($sformatf("no entry held on VC %0d", v));
      return;
    end
    held[v]--;
    free_cycle.push_back(release_cycle);
    free_vc.push_back(v);
  endfunction

  // Queue a flit or credit that ignores the protocol
  function void force_flit(int unsigned cycle, logic [137:0] flit, int unsigned flag);
    forced_flit.push_back(flit);
    forced_flit_cycle.push_back(cycle);
    forced_flit_flag.push_back(flag);
  endfunction

  function void force_credit(int unsigned cycle, logic [4:0] credit, int unsigned flag);
    forced_credit.push_back(credit);
    forced_credit_cycle.push_back(cycle);
    forced_credit_flag.push_back(flag);
  endfunction

  function int unsigned take_flag();
    int unsigned flag;
    flag = pending_flag;
    pending_flag = 0;
    return flag;
  endfunction

  // Drive the credit bus for one cycle
  function logic [4:0] next_credit(int unsigned cycle);
    int n;

    n = 0;
    while (n < free_cycle.size()) begin
      if (free_cycle[n] <= cycle) begin
        occupancy[free_vc[n]]--;
        // An entry freed before the free-entry credits start is one of them
        if (!link_down(cycle) && cycle < owed_from) begin
          owed_vc.push_back(free_vc[n]);
        end else if (!link_down(cycle)) begin
          due_cycle.push_back(cycle);
          due_vc.push_back(free_vc[n]);
        end
        free_cycle.delete(n);
        free_vc.delete(n);
      end else begin
        n++;
      end
    end

    if (in_reset(cycle)) begin
      code_length++;
      return 5'b11111;
    end
    if (code_length > 0 && code_length < 8) fail($sformatf("bench drove a link-reset code of %0d cycles, at least 8 required",
                                                           code_length));
    code_length = 0;

    if (forced_credit.size() > 0 && forced_credit_cycle[0] <= cycle) begin
      void'(forced_credit_cycle.pop_front());
      pending_flag |= forced_credit_flag.pop_front();
      return forced_credit.pop_front();
    end

    if (tile_code) return 5'b00000;

    for (n = 0; n < due_cycle.size(); n++) begin
      if (due_cycle[n] <= cycle) begin
        int v;
        v = due_vc[n];
        due_cycle.delete(n);
        due_vc.delete(n);
        maturing[v].push_back(cycle + 5);
        if (tile_credits[v] + maturing[v].size() > 5) fail($sformatf("bench returned a sixth credit on VC %0d", v));
        return {4'(v), 1'b1};
      end
    end

    // Free-entry credits fill the cycles without a credit of a freed entry
    if (owed_vc.size() > 0 && cycle >= owed_from) begin
      int v;
      v = owed_vc.pop_front();
      maturing[v].push_back(cycle + 5);
      if (tile_credits[v] + maturing[v].size() > 5) fail($sformatf("bench returned a sixth credit on VC %0d", v));
      return {4'(v), 1'b1};
    end
    return 5'b00000;
  endfunction

  // Drive the flit bus for one cycle
  function bit next_flit(int unsigned cycle, output logic [137:0] flit, output tile_packet packet,
                         output int index, output bit forced);
    packet = null;
    index = 0;
    forced = 0;
    flit = '0;

    if (forced_flit.size() > 0 && forced_flit_cycle[0] <= cycle) begin
      void'(forced_flit_cycle.pop_front());
      pending_flag |= forced_flit_flag.pop_front();
      flit = forced_flit.pop_front();
      forced = 1;
      return 1;
    end

    // Send a first-cycle packet ahead of the credit state
    for (int v = 0; v < 6; v++) begin
      if (current[v] == null && queue[v].size() > 0 && queue[v][0].early && queue[v][0].start <= cycle) begin
        packet = queue[v].pop_front();
        index = 0;
        flit = packet.flits[0];
        packet.sent = 1;
        packet.sent_cycle.push_back(cycle);
        if (link_down(cycle)) early_used[v]++;
        else credits[v]--;
        sent_at[v].push_back(cycle);
        return 1;
      end
    end

    if (!enabled || link_down(cycle)) return 0;

    for (int v = 0; v < 6; v++) begin
      while (fresh[v].size() > 0 && fresh[v][0] <= cycle) void'(fresh[v].pop_front());
    end

    for (int step = 1; step <= 6; step++) begin
      int v;
      v = (pointer + step) % 6;
      if (current[v] == null && (queue[v].size() == 0 || queue[v][0].start > cycle || queue[v][0].early)) continue;
      if (credits[v] - fresh[v].size() <= 0) continue;
      if (cycle < next_send[v]) continue;
      if (current[v] == null) current[v] = queue[v].pop_front();
      packet = current[v];
      if (packet == null) begin
        fail("internal: no packet to send");
        return 0;
      end
      index = packet.sent;
      flit = packet.flits[index];
      packet.sent++;
      packet.sent_cycle.push_back(cycle);
      credits[v]--;
      sent_at[v].push_back(cycle);
      if (packet.done_sending()) begin
        current[v] = null;
        next_send[v] = cycle + 1;
      end else begin
        next_send[v] = cycle + 1 + packet.gap;
      end
      pointer = v;
      return 1;
    end
    return 0;
  endfunction

  function void enqueue(tile_packet packet);
    queue[packet.vc].push_back(packet);
  endfunction

  function int queued(int v);
    return queue[v].size();
  endfunction

  function void clear_queues();
    for (int v = 0; v < 6; v++) queue[v].delete();
  endfunction

  function bit idle();
    for (int v = 0; v < 6; v++) begin
      if (current[v] != null || queue[v].size() > 0) return 0;
    end
    return forced_flit.size() == 0;
  endfunction

  function bit settled();
    for (int v = 0; v < 6; v++) begin
      if (credits[v] != 5 || tile_credits[v] + maturing[v].size() != 5 || occupancy[v] != 0) return 0;
    end
    return 1;
  endfunction

  function string credit_state();
    string text;
    text = "";
    for (int v = 0; v < 6; v++) begin
      text = {text, $sformatf(" vc%0d:%0d/%0d/%0d", v, credits[v], tile_credits[v] + maturing[v].size(), occupancy[v])};
    end
    return text;
  endfunction

endclass
