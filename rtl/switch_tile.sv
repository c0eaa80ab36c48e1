// Switch tile top

module switch_tile #(
    parameter int NUM_VC = 6
) (
    input  logic [137:0] flit_in_0,
    output logic [4:0]   credit_out_0,
    output logic [137:0] flit_out_0,
    input  logic [4:0]   credit_in_0,
    input  logic [137:0] flit_in_1,
    output logic [4:0]   credit_out_1,
    output logic [137:0] flit_out_1,
    input  logic [4:0]   credit_in_1,
    input  logic [137:0] flit_in_2,
    output logic [4:0]   credit_out_2,
    output logic [137:0] flit_out_2,
    input  logic [4:0]   credit_in_2,
    input  logic [137:0] flit_in_3,
    output logic [4:0]   credit_out_3,
    output logic [137:0] flit_out_3,
    input  logic [4:0]   credit_in_3,
    input  logic [137:0] flit_in_4,
    output logic [4:0]   credit_out_4,
    output logic [137:0] flit_out_4,
    input  logic [4:0]   credit_in_4,
    input  logic [137:0] flit_in_5,
    output logic [4:0]   credit_out_5,
    output logic [137:0] flit_out_5,
    input  logic [4:0]   credit_in_5,
    input  logic [137:0] flit_in_6,
    output logic [4:0]   credit_out_6,
    output logic [137:0] flit_out_6,
    input  logic [4:0]   credit_in_6,
    input  logic [137:0] flit_in_7,
    output logic [4:0]   credit_out_7,
    output logic [137:0] flit_out_7,
    input  logic [4:0]   credit_in_7,
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Link buses
    logic [7:0][137:0]              flit_in_bus;
    logic [7:0][4:0]                credit_out_bus;
    logic [7:0][137:0]              flit_out_bus;
    logic [7:0][4:0]                credit_in_bus;

    // Input VC fronts
    logic [7:0][NUM_VC-1:0]         vc_present;
    logic [7:0][NUM_VC-1:0]         vc_head;
    logic [7:0][NUM_VC-1:0]         vc_tail;
    logic [7:0][NUM_VC-1:0]         vc_mark;
    logic [7:0][NUM_VC-1:0][7:0]    vc_port;
    logic [7:0][NUM_VC-1:0]         vc_down;
    logic [7:0][NUM_VC-1:0]         vc_agent;
    logic [7:0][NUM_VC-1:0]         vc_drop;

    // Output VC state
    logic [7:0][NUM_VC-1:0]         credit_ok;
    logic [7:0][NUM_VC-1:0]         free;
    logic [7:0]                     link_down;
    logic [7:0]                     link_return;
    logic [7:0]                     credit_error;

    // Grants
    logic [7:0][NUM_VC-1:0]         vc_pick;
    logic [7:0]                     input_granted;
    logic [7:0][7:0]                output_select;
    logic [7:0]                     response_select;
    logic [7:0]                     output_valid;
    logic [7:0][NUM_VC-1:0]         output_vc;
    logic [7:0]                     output_head;
    logic [7:0]                     output_tail;
    logic [7:0]                     output_mark;
    logic [7:0]                     agent_select;

    // Data path
    logic [7:0][137:0]              read_data;
    logic [7:0][137:0]              switch_flit;
    logic [7:0]                     flit_sent;
    logic [7:0]                     packet_dropped;
    logic [7:0]                     input_error;

    // Config agent
    logic                           request_ready;
    logic                           request_take;
    logic [2:0]                     request_port;
    logic                           request_vc;
    logic                           request_data_valid;
    logic [79:0]                    request_payload;
    logic                           response_valid;
    logic [2:0]                     response_port;
    logic [2:0]                     response_vc;
    logic                           response_grant;
    logic [137:0]                   response_flit;
    logic [11:0]                    mgmt_id;
    logic [7:0][11:0]               down_base;
    logic [7:0][11:0]               down_limit;
    logic [7:0]                     down_enable;
    logic [7:0][2:0]                up_port;
    logic [7:0]                     up_valid;

    // Own reset history
    logic                           reset_seen;
    logic                           reset_seen_d1;
    logic                           reset_seen_d2;
    logic                           counters_full_ok;
    logic                           return_ok;

    // Connect pins
    assign flit_in_bus[0] = flit_in_0;
    assign credit_in_bus[0] = credit_in_0;
    assign credit_out_0 = credit_out_bus[0];
    assign flit_out_0 = flit_out_bus[0];

    assign flit_in_bus[1] = flit_in_1;
    assign credit_in_bus[1] = credit_in_1;
    assign credit_out_1 = credit_out_bus[1];
    assign flit_out_1 = flit_out_bus[1];

    assign flit_in_bus[2] = flit_in_2;
    assign credit_in_bus[2] = credit_in_2;
    assign credit_out_2 = credit_out_bus[2];
    assign flit_out_2 = flit_out_bus[2];

    assign flit_in_bus[3] = flit_in_3;
    assign credit_in_bus[3] = credit_in_3;
    assign credit_out_3 = credit_out_bus[3];
    assign flit_out_3 = flit_out_bus[3];

    assign flit_in_bus[4] = flit_in_4;
    assign credit_in_bus[4] = credit_in_4;
    assign credit_out_4 = credit_out_bus[4];
    assign flit_out_4 = flit_out_bus[4];

    assign flit_in_bus[5] = flit_in_5;
    assign credit_in_bus[5] = credit_in_5;
    assign credit_out_5 = credit_out_bus[5];
    assign flit_out_5 = flit_out_bus[5];

    assign flit_in_bus[6] = flit_in_6;
    assign credit_in_bus[6] = credit_in_6;
    assign credit_out_6 = credit_out_bus[6];
    assign flit_out_6 = flit_out_bus[6];

    assign flit_in_bus[7] = flit_in_7;
    assign credit_in_bus[7] = credit_in_7;
    assign credit_out_7 = credit_out_bus[7];
    assign flit_out_7 = flit_out_bus[7];

    assign scan_out = '0;

    // Track own reset code for the end of a partner's code
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
            reset_seen_d1 <= 1'b1;
            reset_seen_d2 <= 1'b1;
        end else begin
            reset_seen <= 1'b0;
            reset_seen_d1 <= reset_seen;
            reset_seen_d2 <= reset_seen_d1;
        end
    end

    // A partner code that ended during own reset leaves the counters at 0.
    // One that ended with own code returns no free-entry credits.
    assign counters_full_ok = ~reset_seen_d1;
    assign return_ok = ~reset_seen_d1 & ~reset_seen_d2;

    // Ports
    for (genvar n = 0; n < 8; n++) begin : g_port
        input_unit #(
            .PORT   (n),
            .NUM_VC (NUM_VC)
        ) u_input (
            .clk            (core_clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .flit_in        (flit_in_bus[n]),
            .credit_out     (credit_out_bus[n]),
            .mgmt_id        (mgmt_id),
            .down_base      (down_base),
            .down_limit     (down_limit),
            .down_enable    (down_enable),
            .up_port        (up_port),
            .up_valid       (up_valid),
            .link_down      (link_down),
            .link_return    (link_return[n]),
            .vc_present     (vc_present[n]),
            .vc_head        (vc_head[n]),
            .vc_tail        (vc_tail[n]),
            .vc_mark        (vc_mark[n]),
            .vc_port        (vc_port[n]),
            .vc_down        (vc_down[n]),
            .vc_agent       (vc_agent[n]),
            .vc_drop        (vc_drop[n]),
            .vc_pick        (vc_pick[n]),
            .pick_granted   (input_granted[n]),
            .read_data      (read_data[n]),
            .packet_dropped (packet_dropped[n]),
            .input_error    (input_error[n])
        );

        output_vc_state #(
            .NUM_VC (NUM_VC)
        ) u_credit (
            .clk              (core_clk),
            .rst_n            (rst_n),
            .credit_in        (credit_in_bus[n]),
            .grant_vc         (output_vc[n]),
            .grant_tail       (output_tail[n]),
            .counters_full_ok (counters_full_ok),
            .return_ok        (return_ok),
            .credit_ok        (credit_ok[n]),
            .free             (free[n]),
            .link_down        (link_down[n]),
            .link_return      (link_return[n]),
            .credit_error     (credit_error[n])
        );

        output_unit #(
            .NUM_VC (NUM_VC)
        ) u_output (
            .clk            (core_clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .grant_valid    (output_valid[n]),
            .grant_vc       (output_vc[n]),
            .grant_head     (output_head[n]),
            .grant_tail     (output_tail[n]),
            .grant_mark     (output_mark[n]),
            .grant_response (response_select[n]),
            .switch_flit    (switch_flit[n]),
            .response_flit  (response_flit),
            .flit_out       (flit_out_bus[n]),
            .flit_sent      (flit_sent[n])
        );
    end

    // Allocation
    switch_allocator #(
        .NUM_VC (NUM_VC)
    ) u_allocator (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .vc_present      (vc_present),
        .vc_head         (vc_head),
        .vc_tail         (vc_tail),
        .vc_mark         (vc_mark),
        .vc_port         (vc_port),
        .vc_down         (vc_down),
        .vc_agent        (vc_agent),
        .vc_drop         (vc_drop),
        .credit_ok       (credit_ok),
        .free            (free),
        .link_down       (link_down),
        .request_ready   (request_ready),
        .response_valid  (response_valid),
        .response_port   (response_port),
        .response_vc     (response_vc),
        .request_take    (request_take),
        .request_port    (request_port),
        .request_vc      (request_vc),
        .response_grant  (response_grant),
        .agent_select    (agent_select),
        .vc_pick         (vc_pick),
        .input_granted   (input_granted),
        .output_select   (output_select),
        .response_select (response_select),
        .output_valid    (output_valid),
        .output_vc       (output_vc),
        .output_head     (output_head),
        .output_tail     (output_tail),
        .output_mark     (output_mark)
    );

    // Crossbar
    crossbar u_crossbar (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .select             (output_select),
        .agent_select       (agent_select),
        .request_take       (request_take),
        .read_data          (read_data),
        .switch_flit        (switch_flit),
        .request_payload    (request_payload),
        .request_data_valid (request_data_valid)
    );

    // Config agent
    config_agent u_agent (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .request_ready      (request_ready),
        .request_take       (request_take),
        .request_port       (request_port),
        .request_vc         (request_vc),
        .request_data_valid (request_data_valid),
        .request_payload    (request_payload),
        .response_valid     (response_valid),
        .response_port      (response_port),
        .response_vc        (response_vc),
        .response_grant     (response_grant),
        .response_flit      (response_flit),
        .mgmt_id            (mgmt_id),
        .down_base          (down_base),
        .down_limit         (down_limit),
        .down_enable        (down_enable),
        .up_port            (up_port),
        .up_valid           (up_valid),
        .flit_sent          (flit_sent),
        .packet_dropped     (packet_dropped),
        .credit_error       (credit_error),
        .input_error        (input_error),
        .link_down          (link_down)
    );

endmodule
