// Round-robin arbiter

module rr_arbiter #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    input  logic             advance,
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:0] priority_mask;
    logic [WIDTH-1:0] masked_request;
    logic [WIDTH-1:0] masked_grant;
    logic [WIDTH-1:0] plain_grant;
    logic [WIDTH-1:0] next_mask;
    logic             masked_any;

    assign masked_request = request & priority_mask;
    assign masked_any = |masked_request;

    // Pick lowest request, above the pointer first
    for (genvar k = 0; k < WIDTH; k++) begin : g_bit
        if (k == 0) begin : g_first
            assign masked_grant[k] = masked_request[k];
            assign plain_grant[k] = request[k];
            assign next_mask[k] = 1'b0;
        end else begin : g_rest
            assign masked_grant[k] = masked_request[k] & ~|masked_request[k-1:0];
            assign plain_grant[k] = request[k] & ~|request[k-1:0];
            assign next_mask[k] = |grant[k-1:0];
        end
    end

    assign grant = masked_grant | (plain_grant & {WIDTH{~masked_any}});

    // Move pointer past a used grant
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= '1;
        end else if (advance) begin
            priority_mask <= next_mask;
        end
    end

endmodule
