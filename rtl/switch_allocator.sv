// VC and switch allocator

module switch_allocator #(
    parameter int NUM_VC = 6
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // Input VC fronts
    input  logic [7:0][NUM_VC-1:0]      vc_present,
    input  logic [7:0][NUM_VC-1:0]      vc_head,
    input  logic [7:0][NUM_VC-1:0]      vc_tail,
    input  logic [7:0][NUM_VC-1:0]      vc_mark,
    input  logic [7:0][NUM_VC-1:0][7:0] vc_port,
    input  logic [7:0][NUM_VC-1:0]      vc_down,
    input  logic [7:0][NUM_VC-1:0]      vc_agent,
    input  logic [7:0][NUM_VC-1:0]      vc_drop,

    // Output VC state
    input  logic [7:0][NUM_VC-1:0]      credit_ok,
    input  logic [7:0][NUM_VC-1:0]      free,
    input  logic [7:0]                  link_down,

    // Config agent
    input  logic                        request_ready,
    input  logic                        response_valid,
    input  logic [2:0]                  response_port,
    input  logic [2:0]                  response_vc,
    output logic                        request_take,
    output logic [2:0]                  request_port,
    output logic                        request_vc,
    output logic                        response_grant,
    output logic [7:0]                  agent_select,

    // Grants
    output logic [7:0][NUM_VC-1:0]      vc_pick,
    output logic [7:0]                  input_granted,
    output logic [7:0][7:0]             output_select,
    output logic [7:0]                  response_select,
    output logic [7:0]                  output_valid,
    output logic [7:0][NUM_VC-1:0]      output_vc,
    output logic [7:0]                  output_head,
    output logic [7:0]                  output_tail,
    output logic [7:0]                  output_mark
);

    logic [7:0][NUM_VC-1:0] head_ok;
    logic [7:0][7:0]        pick_port;
    logic [7:0]             pick_agent;
    logic [7:0]             pick_drop;
    logic [7:0][NUM_VC-1:0] pick_vc;
    logic [7:0]             pick_head;
    logic [7:0]             pick_tail;
    logic [7:0]             pick_mark;
    logic [7:0]             pick_request_vc;
    logic [NUM_VC-1:0]      response_vc_select;
    logic [7:0]             response_ready;
    logic [7:0][8:0]        output_grant;

    // Head needs a free output VC with a credit
    assign head_ok = credit_ok & free;

    // Input stage
    for (genvar i = 0; i < 8; i++) begin : g_input
        logic [NUM_VC-1:0][7:0] target_ok;
        logic [NUM_VC-1:0]      output_ok;
        (* dont_touch *) logic [NUM_VC-1:0] vc_ready;

        // Check each VC against its output VC
        always_comb begin
            for (int v = 0; v < NUM_VC; v++) begin
                for (int o = 0; o < 8; o++) begin
                    case ({vc_down[i][v], vc_head[i][v]})
                        2'b00: target_ok[v][o] = credit_ok[o][v & ~1];
                        2'b01: target_ok[v][o] = head_ok[o][v & ~1];
                        2'b10: target_ok[v][o] = credit_ok[o][v | 1];
                        default: target_ok[v][o] = head_ok[o][v | 1];
                    endcase
                end
                output_ok[v] = |(vc_port[i][v] & target_ok[v]);
            end
        end

        assign vc_ready = vc_present[i] & (vc_drop[i] | (vc_agent[i] & {NUM_VC{request_ready}}) | output_ok);

        rr_arbiter #(
            .WIDTH (NUM_VC)
        ) u_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (vc_ready),
            .advance (input_granted[i]),
            .grant   (vc_pick[i])
        );

        // Describe the picked VC
        always_comb begin
            pick_port[i] = '0;
            pick_vc[i] = '0;
            for (int v = 0; v < NUM_VC; v++) begin
                pick_port[i] = pick_port[i] | ({8{vc_pick[i][v]}} & vc_port[i][v]);
                pick_vc[i][v & ~1] = pick_vc[i][v & ~1] | (vc_pick[i][v] & ~vc_down[i][v]);
                pick_vc[i][v | 1] = pick_vc[i][v | 1] | (vc_pick[i][v] & vc_down[i][v]);
            end
        end

        assign pick_agent[i] = |(vc_pick[i] & vc_agent[i]);
        assign pick_drop[i] = |(vc_pick[i] & vc_drop[i]);
        assign pick_head[i] = |(vc_pick[i] & vc_head[i]);
        assign pick_tail[i] = |(vc_pick[i] & vc_tail[i]);
        assign pick_mark[i] = |(vc_pick[i] & vc_mark[i]);
        assign pick_request_vc[i] = vc_pick[i][1];
    end

    // Agent response as ninth requester
    for (genvar w = 0; w < NUM_VC; w++) begin : g_response_vc
        assign response_vc_select[w] = response_vc == 3'(w);
    end

    // Output stage
    for (genvar o = 0; o < 8; o++) begin : g_output
        logic [8:0] request;

        assign response_ready[o] = response_valid & (response_port == 3'(o)) & ~link_down[o]
                                 & |(response_vc_select & head_ok[o]);

        for (genvar i = 0; i < 8; i++) begin : g_request
            assign request[i] = pick_port[i][o];
        end

        assign request[8] = response_ready[o];

        rr_arbiter #(
            .WIDTH (9)
        ) u_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (request),
            .advance (|request),
            .grant   (output_grant[o])
        );

        assign output_select[o] = output_grant[o][7:0];
        assign response_select[o] = output_grant[o][8];
        assign output_valid[o] = |output_grant[o];

        // Describe the winner
        always_comb begin
            output_vc[o] = {NUM_VC{output_grant[o][8]}} & response_vc_select;
            output_head[o] = output_grant[o][8];
            output_tail[o] = output_grant[o][8];
            output_mark[o] = 1'b0;
            for (int i = 0; i < 8; i++) begin
                output_vc[o] = output_vc[o] | ({NUM_VC{output_grant[o][i]}} & pick_vc[i]);
                output_head[o] = output_head[o] | (output_grant[o][i] & pick_head[i]);
                output_tail[o] = output_tail[o] | (output_grant[o][i] & pick_tail[i]);
                output_mark[o] = output_mark[o] | (output_grant[o][i] & pick_mark[i]);
            end
        end
    end

    // Management request stage
    rr_arbiter #(
        .WIDTH (8)
    ) u_agent_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (pick_agent),
        .advance (request_take),
        .grant   (agent_select)
    );

    assign request_take = |pick_agent;
    assign request_vc = |(agent_select & pick_request_vc);

    always_comb begin
        request_port = 3'd0;
        for (int i = 0; i < 8; i++) begin
            if (agent_select[i]) begin
                request_port = request_port | 3'(i);
            end
        end
    end

    assign response_grant = |response_select;

    // Grant used by each input
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            input_granted[i] = pick_drop[i] | agent_select[i];
            for (int o = 0; o < 8; o++) begin
                input_granted[i] = input_granted[i] | output_select[o][i];
            end
        end
    end

endmodule
