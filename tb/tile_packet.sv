// Switch tile packet

class tile_packet;

  // route outcomes
  localparam int ROUTED = 0;
  localparam int DROPPED = 1;
  localparam int AGENT = 2;

  int unsigned id;
  int port;
  int vc;
  logic [137:0] flits[$];
  int gap;
  int unsigned start;
  bit early;

  int sent;
  int seen;
  int kind;
  int out_port;
  int out_vc;
  int unsigned sent_cycle[$];

  bit cut;
  bit closing;
  bit need_added;

  bit answered;
  logic [137:0] response;
  int unsigned response_cycle;
  int unsigned credit_cycle;

  function new(int port, int vc);
    this.port = port;
    this.vc = vc;
    gap = 0;
    start = 0;
    early = 0;
    sent = 0;
    seen = 0;
    kind = ROUTED;
    out_port = -1;
    out_vc = -1;
    cut = 0;
    closing = 0;
    need_added = 0;
    answered = 0;
    credit_cycle = 0;
  endfunction

  static function logic [137:0] make_flit(logic [127:0] payload, bit head, bit tail, int vc, bit poison,
                                          logic [1:0] qos);
    return {qos, poison, 1'b1, 4'(vc), tail, head, payload};
  endfunction

  function bit done_sending();
    return sent == flits.size();
  endfunction

  // The agent executes a request 2 cycles after its credit, 0 while that credit is unseen
  function int unsigned executed();
    return (credit_cycle > 0) ? credit_cycle + 2 : 0;
  endfunction

endclass
