// Switch tile output unit

module output_unit #(
    parameter int NUM_VC = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         grant_valid,
    input  logic [NUM_VC-1:0] grant_vc,
    input  logic         grant_head,
    input  logic         grant_tail,
    input  logic         grant_mark,
    input  logic         grant_response,
    input  logic [137:0] switch_flit,
    input  logic [137:0] response_flit,
    output logic [137:0] flit_out,
    output logic         flit_sent
);

    logic [3:0]   grant_vc_number;
    logic         read_valid;
    logic [3:0]   read_vc;
    logic         read_head;
    logic         read_tail;
    logic         read_mark;
    logic         read_response;
    logic         data_valid;
    logic [3:0]   data_vc;
    logic         data_head;
    logic         data_tail;
    logic         data_mark;
    logic         data_response;
    // Valid bit comes from its own reset flop
    /* verilator lint_off UNUSEDSIGNAL */
    logic [137:0] assembled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         out_valid;
    logic [2:0]   out_upper;
    logic [133:0] out_lower;
    logic         send;
    logic         output_clk;

    // Encode allocated output VC
    always_comb begin
        grant_vc_number = 4'd0;
        for (int w = 0; w < NUM_VC; w++) begin
            if (grant_vc[w]) begin
                grant_vc_number = grant_vc_number | 4'(w);
            end
        end
    end

    // Carry grant flags beside the macro read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= grant_valid;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_vc <= grant_vc_number;
        read_head <= grant_head;
        read_tail <= grant_tail;
        read_mark <= grant_mark;
        read_response <= grant_response;
        data_vc <= read_vc;
        data_head <= read_head;
        data_tail <= read_tail;
        data_mark <= read_mark;
        data_response <= read_response;
    end

    // Rebuild flit with its output VC and flags
    always_comb begin
        if (data_response) begin
            assembled = response_flit;
        end else begin
            assembled = switch_flit;
            assembled[128] = data_head;
            assembled[129] = data_tail;
            assembled[133:130] = data_vc;
            assembled[135] = switch_flit[135] | data_mark;
        end
    end

    // Load output register, data bank only with a flit.
    // A flit in the pipe when reset starts is never sent, so its data must not load.
    assign send = data_valid & rst_n;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= data_valid;
        end
    end

    always_ff @(posedge output_clk) begin
        out_upper <= assembled[137:135];
        out_lower <= assembled[133:0];
    end

    assign flit_out = {out_upper, out_valid, out_lower};
    assign flit_sent = data_valid;

endmodule
