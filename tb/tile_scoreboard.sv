// Switch tile scoreboard

typedef class tile_packet;
typedef class tile_model;

class tile_scoreboard;

  tile_model model;
  tile_packet by_tag[int unsigned];
  int by_tag_index[int unsigned];
  int unsigned order[int][$];
  tile_packet open[8][6];
  tile_packet requests[int][$];
  int unsigned next_tag;

  int latency_min;
  int latency_max;
  int unsigned routed_seen;
  int unsigned responses_seen;
  int unsigned closes_seen;

  function new(tile_model model);
    this.model = model;
    next_tag = 1;
    latency_min = 1 << 30;
    latency_max = 0;
    routed_seen = 0;
    responses_seen = 0;
    closes_seen = 0;
    for (int p = 0; p < 8; p++) begin
      requests[p] = {};
      for (int v = 0; v < 6; v++) order[p * 6 + v] = {};
    end
  endfunction

  function int unsigned new_tag();
    return next_tag++;
  endfunction

  static function string describe(logic [137:0] flit);
    return $sformatf("qos=%0d poison=%0b valid=%0b vc=%0d tail=%0b head=%0b payload=%032h", flit[137:136],
                     flit[135], flit[134], flit[133:130], flit[129], flit[128], flit[127:0]);
  endfunction

  // Record a flit sent into the tile
  function void sent(int port, tile_packet packet, int index, logic [137:0] flit);
    int unsigned tag;
    tag = flit[127:96];
    if (index == 0) begin
      int kind;
      int out_port;
      int out_vc;
      model.route(port, flit, kind, out_port, out_vc);
      packet.kind = kind;
      packet.out_port = out_port;
      packet.out_vc = out_vc;
      if (kind == tile_packet::DROPPED) model.drop_count++;
      if (kind == tile_packet::AGENT) requests[port].push_back(packet);
    end
    if (packet.kind == tile_packet::ROUTED && !packet.cut) begin
      by_tag[tag] = packet;
      by_tag_index[tag] = index;
      order[port * 6 + packet.vc].push_back(tag);
    end
  endfunction

  // Check one flit leaving the tile
  function void check_out(int port, logic [137:0] flit);
    int unsigned tag;
    int w;
    tag = flit[127:96];
    w = int'(flit[133:130]);
    if (w > 5) begin
      model.error($sformatf("flit_out_%0d carries VC %0d: %s", port, w, describe(flit)));
      return;
    end
    if (tag != 0 && by_tag.exists(tag)) check_data(port, flit, by_tag[tag], by_tag_index[tag]);
    else if (tag == 0 && flit[128]) check_response(port, flit);
    else if (tag == 0) check_added(port, flit);
    else model.error($sformatf("flit_out_%0d: flit that was never sent in: %s", port, describe(flit)));
  endfunction

  function void check_data(int port, logic [137:0] flit, tile_packet packet, int index);
    logic [137:0] expected;
    int unsigned tag;
    int w;
    bit closed_here;

    tag = flit[127:96];
    w = int'(flit[133:130]);
    expected = packet.flits[index];
    expected[133:130] = 4'(packet.out_vc);
    closed_here = 0;

    if (port != packet.out_port) begin
      model.error($sformatf("flit %0d of packet %0d (in port %0d VC %0d) on flit_out_%0d, expected flit_out_%0d", index,
                            packet.id, packet.port, packet.vc, port, packet.out_port));
    end
    if (packet.closing && index == packet.sent - 1 && flit == (expected | (138'b1 << 129) | (138'b1 << 135))) begin
      closed_here = 1;
    end else if (flit != expected) begin
      model.error($sformatf("flit_out_%0d differs from the flit sent in (packet %0d flit %0d)\n  expected %s\n  seen     %s",
                            port, packet.id, index, describe(expected), describe(flit)));
    end

    // Check order within the input VC
    if (order[packet.port * 6 + packet.vc].size() == 0 || order[packet.port * 6 + packet.vc][0] != tag) begin
      int position;
      position = -1;
      for (int n = 0; n < order[packet.port * 6 + packet.vc].size(); n++) begin
        if (order[packet.port * 6 + packet.vc][n] == tag) position = n;
      end
      if (position < 0) begin
        model.error($sformatf("flit_out_%0d: flit %0d of packet %0d is duplicated or was not expected", port, index,
                              packet.id));
        return;
      end
      model.error($sformatf("flit_out_%0d: flit %0d of packet %0d overtook %0d older flits of input %0d VC %0d", port,
                            index, packet.id, position, packet.port, packet.vc));
      order[packet.port * 6 + packet.vc].delete(position);
    end else begin
      void'(order[packet.port * 6 + packet.vc].pop_front());
    end

    // Check that the output VC carries one packet at a time
    if (flit[128]) begin
      if (open[port][w] != null) begin
        model.error($sformatf("flit_out_%0d: head of packet %0d on VC %0d still held by packet %0d", port, packet.id,
                              w, open[port][w].id));
      end
    end else if (open[port][w] != packet) begin
      model.error($sformatf("flit_out_%0d: body flit of packet %0d on VC %0d, which is not open for it", port,
                            packet.id, w));
    end
    packet.seen++;
    if (flit[129]) begin
      open[port][w] = null;
      if (closed_here) closes_seen++;
    end else begin
      open[port][w] = packet;
      if (packet.closing && packet.seen == packet.sent) packet.need_added = 1;
    end

    begin
      int latency;
      latency = int'(tile_model::now - packet.sent_cycle[index]);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    routed_seen++;
  endfunction

  // Check an added poisoned tail
  function void check_added(int port, logic [137:0] flit);
    logic [137:0] expected;
    int w;
    w = int'(flit[133:130]);
    if (open[port][w] == null || !open[port][w].need_added) begin
      model.error($sformatf("flit_out_%0d: flit with no tag and no head that closes no packet: %s", port,
                            describe(flit)));
      return;
    end
    expected = tile_packet::make_flit(128'b0, 1'b0, 1'b1, w, 1'b1, 2'b00);
    if (flit != expected) begin
      model.error($sformatf("flit_out_%0d: added closing flit\n  expected %s\n  seen     %s", port,
                            describe(expected), describe(flit)));
    end
    open[port][w] = null;
    closes_seen++;
  endfunction

  // Check a management response
  function void check_response(int port, logic [137:0] flit);
    logic [137:0] expected;
    tile_packet request;
    int chosen;
    int w;
    w = int'(flit[133:130]);
    chosen = -1;

    // Match the exact response first, then one on the wrong VC, then the oldest on this VC
    for (int n = 0; n < requests[port].size() && chosen < 0; n++) begin
      request = requests[port][n];
      if (model.predict(request.flits[0], flit[79:48]) == flit) chosen = n;
    end
    for (int n = 0; n < requests[port].size() && chosen < 0; n++) begin
      request = requests[port][n];
      expected = model.predict(request.flits[0], flit[79:48]);
      if (expected[127:0] == flit[127:0]) chosen = n;
    end
    for (int n = 0; n < requests[port].size() && chosen < 0; n++) begin
      request = requests[port][n];
      if ((request.vc == 0 && w == 3) || (request.vc == 1 && w == 2)) chosen = n;
    end
    if (chosen < 0) begin
      model.error($sformatf("flit_out_%0d: response that matches no request: %s", port, describe(flit)));
      return;
    end

    request = requests[port][chosen];
    requests[port].delete(chosen);
    expected = model.predict(request.flits[0], flit[79:48]);
    model.apply(request.flits[0], request.executed(), request.sent_cycle[0]);
    if (flit != expected) begin
      model.error($sformatf("flit_out_%0d: response to packet %0d (request on VC %0d)\n  expected %s\n  seen     %s",
                            port, request.id, request.vc, describe(expected), describe(flit)));
    end
    if (open[port][w] != null) begin
      model.error($sformatf("flit_out_%0d: response on VC %0d while packet %0d holds it", port, w, open[port][w].id));
    end
    request.answered = 1;
    request.response = flit;
    request.response_cycle = tile_model::now;
    responses_seen++;
  endfunction

  // Forget everything inside the tile
  function void tile_reset();
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 6; v++) begin
        order[p * 6 + v].delete();
        open[p][v] = null;
      end
      requests[p].delete();
    end
  endfunction

  // Expect packets cut by a partner reset to be closed
  function void partner_reset_input(int port, tile_packet current[6]);
    for (int v = 0; v < 6; v++) begin
      tile_packet packet;
      packet = current[v];
      if (packet == null || packet.sent == 0 || packet.done_sending()) continue;
      if (packet.kind != tile_packet::ROUTED || packet.cut) continue;
      packet.closing = 1;
      if (packet.seen == packet.sent) packet.need_added = 1;
    end
  endfunction

  // Drop what the tile was sending to a partner in reset
  function void partner_reset_output(int port);
    for (int w = 0; w < 6; w++) begin
      tile_packet packet;
      packet = open[port][w];
      if (packet == null) continue;
      model.drop_count++;
      packet.cut = 1;
      for (int n = order[packet.port * 6 + packet.vc].size() - 1; n >= 0; n--) begin
        if (by_tag[order[packet.port * 6 + packet.vc][n]] == packet) order[packet.port * 6 + packet.vc].delete(n);
      end
      open[port][w] = null;
    end

    // A request whose response is discarded has still been executed
    while (requests[port].size() > 0) begin
      tile_packet request;
      request = requests[port].pop_front();
      model.apply(request.flits[0], request.executed(), request.sent_cycle[0]);
      model.drop_count++;
    end
  endfunction

  function int unsigned pending();
    int unsigned count;
    count = 0;
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 6; v++) begin
        count += order[p * 6 + v].size();
        if (open[p][v] != null) count++;
      end
      count += requests[p].size();
    end
    return count;
  endfunction

  // Report what never left the tile
  function void report_pending();
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < 6; v++) begin
        if (order[p * 6 + v].size() > 0) begin
          tile_packet packet;
          packet = by_tag[order[p * 6 + v][0]];
          model.error($sformatf("%0d flits from input %0d VC %0d never left, first of packet %0d to port %0d VC %0d",
                                order[p * 6 + v].size(), p, v, packet.id, packet.out_port, packet.out_vc));
        end
        if (open[p][v] != null) begin
          model.error($sformatf("packet %0d left open on flit_out_%0d VC %0d", open[p][v].id, p, v));
        end
      end
      if (requests[p].size() > 0) model.error($sformatf("%0d management requests from port %0d got no response",
                                                        requests[p].size(), p));
    end
  endfunction

endclass
