// Switch tile reference model

class tile_model;

  static int error_count = 0;
  static int unsigned now = 0;

  logic [11:0] mgmt_id;
  logic [31:0] down_range[8];
  logic [31:0] up_entry[8];
  int unsigned flit_count[8];
  int unsigned drop_count;
  logic [31:0] error_flags;
  bit loose_counters;
  // Stepping B's changes, which stepping C keeps
  bit stepping_b;
  bit stepping_c;

  // CLASS_RR and the first input-stage choice that uses each value
  bit class_rr;
  int unsigned rule_from[$];
  int unsigned rule_earliest[$];
  bit rule_value[$];

  int unsigned state;

  function new(int unsigned seed);
    state = seed * 32'h9e3779b9 + 32'h6d2b79f5;
    if (state == 0) state = 1;
    loose_counters = 0;
    stepping_b = 0;
    stepping_c = 0;
    class_rr = 0;
    reset();
  endfunction

  static function void error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", now, message);
  endfunction

  function void reset();
    mgmt_id = 12'hfff;
    foreach (down_range[p]) down_range[p] = 0;
    foreach (up_entry[h]) up_entry[h] = 0;
    foreach (flit_count[p]) flit_count[p] = 0;
    drop_count = 0;
    error_flags = 0;
    if (class_rr) begin
      class_rr = 0;
      note_rule(now, now);
    end
  endfunction

  // Draw pseudo-random numbers
  function int unsigned random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int unsigned below(int unsigned limit);
    return random() % limit;
  endfunction

  function int unsigned between(int unsigned low, int unsigned high);
    return low + random() % (high - low + 1);
  endfunction

  function logic [127:0] random_payload();
    logic [127:0] value;
    for (int n = 0; n < 4; n++) value[32 * n +: 32] = random();
    return value;
  endfunction

  // Draw an up-phase or down-phase VC of a random class
  function int random_vc(bit down);
    return 2 * int'(below(3)) + int'(down);
  endfunction

  static function int hash(logic [11:0] dpid, logic [11:0] spid);
    logic [2:0] value;
    value = dpid[2:0] ^ dpid[5:3] ^ dpid[8:6] ^ dpid[11:9] ^ spid[2:0] ^ spid[5:3] ^ spid[8:6] ^ spid[11:9];
    return int'(value);
  endfunction

  // Range and table helpers
  function bit range_enabled(int p);
    return down_range[p][31];
  endfunction

  function bit in_range(int p, logic [11:0] dpid);
    return down_range[p][31] && dpid >= down_range[p][11:0] && dpid <= down_range[p][27:16];
  endfunction

  function int down_port(logic [11:0] dpid);
    for (int p = 0; p < 8; p++) begin
      if (in_range(p, dpid)) return p;
    end
    return -1;
  endfunction

  // Bit 16 of ERROR_FLAGS exists in steppings B and C
  function logic [31:0] flag_mask();
    return stepping_b ? 32'h0001_ffff : 32'h0000_ffff;
  endfunction

  // Flag an odd-VC head that no enabled range takes. The bench calls this for every flit the tile samples out of
  // reset, because a head discarded as an input error sets bit 16 too.
  function void arrive_head(logic [137:0] flit);
    logic [11:0] dpid;
    int vc;
    if (!flit[134] || !flit[128]) return;
    dpid = flit[11:0];
    vc = int'(flit[133:130]);
    if (stepping_b && vc % 2 == 1 && dpid != mgmt_id && down_port(dpid) < 0) error_flags[16] = 1'b1;
  endfunction

  // Route one head flit
  function void route(int in_port, logic [137:0] flit, output int kind, output int out_port, output int out_vc);
    logic [11:0] dpid;
    logic [11:0] spid;
    int vc;
    int message_class;
    int target;
    logic [31:0] entry;

    dpid = flit[11:0];
    spid = flit[23:12];
    vc = int'(flit[133:130]);
    message_class = vc / 2;
    kind = tile_packet::DROPPED;
    out_port = -1;
    out_vc = -1;

    if (dpid == mgmt_id) begin
      if (flit[128] && flit[129] && message_class == 0) kind = tile_packet::AGENT;
      return;
    end

    target = down_port(dpid);
    if (target >= 0) begin
      if (target != in_port) begin
        kind = tile_packet::ROUTED;
        out_port = target;
        out_vc = message_class * 2 + 1;
      end
      return;
    end

    if (vc % 2 == 0) begin
      entry = up_entry[hash(dpid, spid)];
      target = int'(entry[2:0]);
      if (entry[31] && !range_enabled(target) && target != in_port) begin
        kind = tile_packet::ROUTED;
        out_port = target;
        out_vc = message_class * 2;
      end
    end
  endfunction

  // Register map
  static function bit mapped(logic [15:0] address);
    return address == 16'h0000 || (address >= 16'h0010 && address <= 16'h0017) ||
           (address >= 16'h0020 && address <= 16'h0027) || (address >= 16'h0030 && address <= 16'h0037) ||
           address == 16'h0040 || address == 16'h0041;
  endfunction

  static function bit counter(logic [15:0] address);
    return (address >= 16'h0030 && address <= 16'h0037) || address == 16'h0040;
  endfunction

  function logic [31:0] read_value(logic [15:0] address);
    if (address == 16'h0000) return {stepping_c && class_rr, 19'b0, mgmt_id};
    if (address >= 16'h0010 && address <= 16'h0017) return down_range[address[2:0]];
    if (address >= 16'h0020 && address <= 16'h0027) return up_entry[address[2:0]];
    if (address >= 16'h0030 && address <= 16'h0037) return flit_count[address[2:0]];
    if (address == 16'h0040) return drop_count;
    if (address == 16'h0041) return error_flags & flag_mask();
    return 0;
  endfunction

  // Execute one request
  function void execute(logic [7:0] opcode, logic [15:0] address, logic [31:0] data, output logic [7:0] status,
                        output logic [31:0] value);
    status = 8'he0;
    value = 0;
    if (!mapped(address)) return;
    if (opcode == 8'h01) begin
      status = 8'h81;
      value = read_value(address);
    end else if (opcode == 8'h02) begin
      if (address == 16'h0000) begin
        mgmt_id = data[11:0];
        if (stepping_c) class_rr = data[31];
        status = 8'h82;
      end else if (address >= 16'h0010 && address <= 16'h0017) begin
        down_range[address[2:0]] = data & 32'h8fff0fff;
        status = 8'h82;
      end else if (address >= 16'h0020 && address <= 16'h0027) begin
        up_entry[address[2:0]] = data & 32'h80000007;
        status = 8'h82;
      end else if (address == 16'h0041) begin
        error_flags &= ~(data & flag_mask());
        status = 8'h82;
      end
    end
  endfunction

  // Predict the response to a request without applying it
  function logic [137:0] predict(logic [137:0] request, logic [31:0] seen_data);
    logic [7:0] opcode;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0] status;
    logic [31:0] value;
    logic [11:0] identity;
    logic [127:0] payload;
    int response_vc;

    opcode = request[31:24];
    address = request[47:32];
    data = request[79:48];
    status = 8'he0;
    value = 0;
    identity = mgmt_id;
    if (mapped(address) && opcode == 8'h01) begin
      status = 8'h81;
      value = read_value(address);
      if (loose_counters && counter(address)) value = seen_data;
    end else if (mapped(address) && opcode == 8'h02 && !counter(address)) begin
      status = 8'h82;
      if (address == 16'h0000) identity = data[11:0];
    end
    response_vc = (request[133:130] == 0) ? 3 : 2;
    payload = {48'b0, value, address, status, identity, request[23:12]};
    return tile_packet::make_flit(payload, 1'b1, 1'b1, response_vc, 1'b0, 2'b00);
  endfunction

  // Apply a request that the tile has answered, or whose response a link reset discarded. Without a known execution
  // cycle E the new class rule is only certain from 3 cycles before the response, because it leaves after E + 3.
  function void apply(logic [137:0] request, int unsigned executed = 0, int unsigned arrived = 0);
    logic [7:0] status;
    logic [31:0] value;
    bit previous;
    previous = class_rr;
    execute(request[31:24], request[47:32], request[79:48], status, value);
    if (class_rr == previous) return;
    if (executed > 0) note_rule(executed + 1, executed + 1);
    else note_rule(now - 3, arrived + 6);
  endfunction

  // Record a change of CLASS_RR, certain from one cycle and possible from an earlier one
  function void note_rule(int unsigned from, int unsigned earliest);
    rule_from.push_back(from);
    rule_earliest.push_back(earliest);
    rule_value.push_back(class_rr);
  endfunction

  // Value of CLASS_RR for an input-stage choice in one cycle
  function bit class_rr_at(int unsigned choice, output bit sure);
    bit value;
    value = 0;
    sure = 1;
    foreach (rule_from[k]) begin
      if (rule_from[k] <= choice) value = rule_value[k];
      else if (rule_earliest[k] <= choice) sure = 0;
    end
    return value;
  endfunction

  // Response class first in stepping B, and in stepping C with CLASS_RR at 0
  function bit response_first(int unsigned choice, output bit sure);
    sure = 1;
    if (!stepping_b) return 0;
    if (!stepping_c) return 1;
    return !class_rr_at(choice, sure);
  endfunction

endclass
