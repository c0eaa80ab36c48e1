// Output VC credit and ownership state

module output_vc_state #(
    parameter int NUM_VC = 6
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [4:0]        credit_in,
    input  logic [NUM_VC-1:0] grant_vc,
    input  logic              grant_tail,
    input  logic              counters_full_ok,
    input  logic              return_ok,
    output logic [NUM_VC-1:0] credit_ok,
    output logic [NUM_VC-1:0] free,
    output logic              link_down,
    output logic              link_return,
    output logic              credit_error
);

    logic [4:0]              credit_q;
    logic                    link_code_q;
    logic                    link_code_d;
    logic                    link_end;
    logic [NUM_VC-1:0]       credit_select;
    logic                    credit_bad_vc;
    logic [NUM_VC-1:0]       overflow;
    logic [NUM_VC-1:0][4:0]  count;
    logic [NUM_VC-1:0][4:0]  count_next;
    logic [NUM_VC-1:0]       free_next;

    // Register credit next to the pin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 5'd0;
        end else begin
            credit_q <= credit_in;
        end
    end

    // Watch for the link-reset code, in reset too
    always_ff @(posedge clk) begin
        link_code_q <= credit_in == 5'b11111;
        link_code_d <= link_code_q;
    end

    assign link_down = link_code_q;
    assign link_end = link_code_d & ~link_code_q;
    assign link_return = link_end & return_ok;

    // Decode the credit
    for (genvar w = 0; w < NUM_VC; w++) begin : g_select
        assign credit_select[w] = credit_q[0] & (credit_q[4:1] == 4'(w));
    end

    assign credit_bad_vc = credit_q[0] & (credit_q[4:1] >= 4'(NUM_VC)) & (credit_q[4:1] != 4'd15);

    // Counters are thermometer coded, so a grant or credit only shifts them.
    // Precompute both grant outcomes, then select by the grant.
    always_comb begin
        for (int w = 0; w < NUM_VC; w++) begin
            logic [4:0] grant_count;
            logic [4:0] hold_count;

            grant_count = credit_select[w] ? count[w] : {1'b0, count[w][4:1]};
            hold_count = credit_select[w] ? {count[w][3:0], 1'b1} : count[w];
            overflow[w] = credit_select[w] & count[w][4] & ~grant_vc[w];

            if (link_down) begin
                count_next[w] = 5'b00000;
                free_next[w] = 1'b1;
            end else if (link_end & counters_full_ok) begin
                count_next[w] = 5'b11111;
                free_next[w] = 1'b1;
            end else begin
                count_next[w] = grant_vc[w] ? grant_count : hold_count;
                free_next[w] = grant_vc[w] ? grant_tail : free[w];
            end
        end
    end

    // Credit available is the lowest counter bit
    for (genvar w = 0; w < NUM_VC; w++) begin : g_credit_ok
        assign credit_ok[w] = count[w][0];
    end

    // Update counters and ownership
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
            free <= '1;
            credit_error <= 1'b0;
        end else begin
            count <= count_next;
            free <= free_next;
            credit_error <= credit_bad_vc | (|overflow);
        end
    end

endmodule
