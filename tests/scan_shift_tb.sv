// Scan shift harness

`timescale 1ns/10ps

module scan_shift_tb;

    // Chain lengths and inversions traced from the netlist under test
    `include "scan_chains.svh"

    localparam int EXTRA = 64;
    localparam real HALF_PERIOD = 5.0;

    logic core_clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [137:0] flit_in_0 = '0, flit_in_1 = '0, flit_in_2 = '0, flit_in_3 = '0;
    logic [137:0] flit_in_4 = '0, flit_in_5 = '0, flit_in_6 = '0, flit_in_7 = '0;
    logic [4:0] credit_in_0 = '0, credit_in_1 = '0, credit_in_2 = '0, credit_in_3 = '0;
    logic [4:0] credit_in_4 = '0, credit_in_5 = '0, credit_in_6 = '0, credit_in_7 = '0;
    logic [137:0] flit_out_0, flit_out_1, flit_out_2, flit_out_3;
    logic [137:0] flit_out_4, flit_out_5, flit_out_6, flit_out_7;
    logic [4:0] credit_out_0, credit_out_1, credit_out_2, credit_out_3;
    logic [4:0] credit_out_4, credit_out_5, credit_out_6, credit_out_7;

    switch_tile dut (.*);

    always #(HALF_PERIOD) core_clk = ~core_clk;

    // Give each chain its own bit sequence
    function automatic logic pattern(int chain, int index);
        logic [31:0] value;
        value = (32'(index) + 32'd1) * 32'h9e3779b9 ^ (32'(chain) + 32'd7) * 32'h85ebca6b;
        value = value ^ (value >> 15);
        value = value * 32'h2c1b3c6d;
        value = value ^ (value >> 12);
        return value[9];
    endfunction

    int compared [CHAINS];
    int mismatches [CHAINS];
    int early [CHAINS];
    int passing;

    initial begin
        $display("scan shift: %0d chains, %0d to %0d flops, scan_en high, 100 MHz", CHAINS, SHORTEST, LONGEST);
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern(chain, 0);
        end

        for (int edges = 1; edges < LONGEST + EXTRA; edges++) begin
            @(posedge core_clk);
            #1;

            // Compare each output with the bit shifted in LENGTH edges earlier
            for (int chain = 0; chain < CHAINS; chain++) begin
                // Every flop starts unknown in four states, so the chain's end must still be X one edge before its length
                if (edges == LENGTH[chain] - 1 && !$isunknown(scan_out[chain])) begin
                    early[chain]++;
                end
                if (edges >= LENGTH[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern(chain, edges - LENGTH[chain]) ^ INVERT[chain])) begin
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern(chain, edges);
            end
            if (edges % 100 == 0) begin
                $display("scan shift: %0d edges", edges);
            end
        end

        // Report each chain
        passing = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && early[chain] == 0 && compared[chain] >= EXTRA) begin
                passing++;
                $display("chain %0d: %0d flops, %s, %0d bits compared, pass", chain, LENGTH[chain],
                         INVERT[chain] ? "inverting" : "not inverting", compared[chain]);
            end else begin
                $error("chain %0d: %0d flops, %0d of %0d bits wrong%s", chain, LENGTH[chain], mismatches[chain],
                       compared[chain], early[chain] ? ", output known before the chain length" : "");
            end
        end
        $display("scan shift: %0d of %0d chains shift correctly", passing, CHAINS);
        $finish;
    end

endmodule
