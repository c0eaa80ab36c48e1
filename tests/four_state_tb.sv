// Four-state reset harness

`timescale 1ns/1ps

module four_state_tb;

    localparam int PORTS = 8;
    localparam int RESET_CYCLES = 12;
    localparam int CHECK_AFTER = 8;
    localparam int IDLE_CYCLES = 60;
    localparam int TAIL_CYCLES = 300;
    localparam logic [11:0] MGMT_ID = 12'hfff;
    localparam logic [11:0] SPID = 12'h100;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic [137:0] flit_in [PORTS];
    logic [137:0] flit_out [PORTS];
    logic [4:0] credit_in [PORTS];
    logic [4:0] credit_out [PORTS];

    switch_tile dut (
        .flit_in_0 (flit_in[0]), .credit_out_0 (credit_out[0]), .flit_out_0 (flit_out[0]), .credit_in_0 (credit_in[0]),
        .flit_in_1 (flit_in[1]), .credit_out_1 (credit_out[1]), .flit_out_1 (flit_out[1]), .credit_in_1 (credit_in[1]),
        .flit_in_2 (flit_in[2]), .credit_out_2 (credit_out[2]), .flit_out_2 (flit_out[2]), .credit_in_2 (credit_in[2]),
        .flit_in_3 (flit_in[3]), .credit_out_3 (credit_out[3]), .flit_out_3 (flit_out[3]), .credit_in_3 (credit_in[3]),
        .flit_in_4 (flit_in[4]), .credit_out_4 (credit_out[4]), .flit_out_4 (flit_out[4]), .credit_in_4 (credit_in[4]),
        .flit_in_5 (flit_in[5]), .credit_out_5 (credit_out[5]), .flit_out_5 (flit_out[5]), .credit_in_5 (credit_in[5]),
        .flit_in_6 (flit_in[6]), .credit_out_6 (credit_out[6]), .flit_out_6 (flit_out[6]), .credit_in_6 (credit_in[6]),
        .flit_in_7 (flit_in[7]), .credit_out_7 (credit_out[7]), .flit_out_7 (flit_out[7]), .credit_in_7 (credit_in[7]),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #0.5555 core_clk = ~core_clk;

    // Partners reset with the tile and return each credit 3 cycles after its flit
    logic partner_code = 1'b0;
    logic [4:0] returned [PORTS][3];

    always @(posedge core_clk) begin
        partner_code <= !rst_n;
        for (int port = 0; port < PORTS; port++) begin
            returned[port][0] <= (flit_out[port][134] === 1'b1) ? {flit_out[port][133:130], 1'b1} : 5'd0;
            returned[port][1] <= returned[port][0];
            returned[port][2] <= returned[port][1];
        end
    end

    always_comb begin
        for (int port = 0; port < PORTS; port++) begin
            credit_in[port] = partner_code ? 5'b11111 : returned[port][2];
        end
    end

    function automatic logic [137:0] make_flit(logic [3:0] vc, logic head, logic tail, logic [127:0] payload);
        return {2'b00, 1'b0, 1'b1, vc, tail, head, payload};
    endfunction

    function automatic logic [127:0] request(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
        return {48'd0, data, address, opcode, SPID, MGMT_ID};
    endfunction

    task automatic send(int port, logic [137:0] flit);
        flit_in[port] = flit;
        @(negedge core_clk);
        flit_in[port] = '0;
    endtask

    // Count unknown control outputs once reset has been held for 8 cycles
    int reset_edges = 0;
    int checked = 0;
    int unknown = 0;
    int flits = 0;
    int credits = 0;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            reset_edges <= reset_edges + 1;
        end
    end

    always @(negedge core_clk) begin
        if (reset_edges >= CHECK_AFTER) begin
            checked++;
            if ($isunknown(scan_out)) begin
                unknown++;
                if (unknown <= 5) $display("four-state: scan_out is %b at %0t", scan_out, $time);
            end
            for (int port = 0; port < PORTS; port++) begin
                if ($isunknown(credit_out[port]) || $isunknown(flit_out[port][134])) begin
                    unknown++;
                    if (unknown <= 5) begin
                        $display("four-state: port %0d credit_out %b, flit_out valid %b at %0t", port, credit_out[port],
                                 flit_out[port][134], $time);
                    end
                end
                if (rst_n && flit_out[port][134] === 1'b1) flits++;
                if (rst_n && credit_out[port] !== 5'b11111 && credit_out[port][0] === 1'b1) credits++;
            end
        end
    end

    initial begin
        for (int port = 0; port < PORTS; port++) begin
            flit_in[port] = '0;
        end

        // Hold reset with idle inputs
        $display("four-state: reset held for %0d cycles, checks from cycle %0d", RESET_CYCLES, CHECK_AFTER);
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (IDLE_CYCLES) @(negedge core_clk);
        $display("four-state: %0d idle cycles after reset, %0d unknown so far", IDLE_CYCLES, unknown);

        // Enable a down range 0x200 to 0x20f on port 3 and read the drop count
        send(0, make_flit(4'd0, 1'b1, 1'b1, request(8'h02, 16'h0013, {1'b1, 3'b0, 12'h20f, 4'b0, 12'h200})));
        repeat (20) @(negedge core_clk);
        send(1, make_flit(4'd0, 1'b1, 1'b1, request(8'h01, 16'h0040, 32'd0)));

        // Send a few packets down to port 3 and one that is dropped
        send(0, make_flit(4'd0, 1'b1, 1'b1, {104'd0, SPID, 12'h205}));
        send(0, make_flit(4'd0, 1'b1, 1'b0, {104'd0, SPID, 12'h20a}));
        send(0, make_flit(4'd0, 1'b0, 1'b0, 128'h1234));
        send(0, make_flit(4'd0, 1'b0, 1'b1, 128'h5678));
        send(5, make_flit(4'd2, 1'b1, 1'b1, {104'd0, 12'h105, 12'h201}));
        send(6, make_flit(4'd4, 1'b1, 1'b1, {104'd0, 12'h106, 12'h7ff}));
        $display("four-state: traffic sent, %0d unknown so far", unknown);

        repeat (TAIL_CYCLES) @(negedge core_clk);
        $display("four-state: %0d cycles checked, %0d flits and %0d credits out, %0d unknown control outputs",
                 checked, flits, credits, unknown);
        if (unknown != 0) $error("four-state: control outputs were unknown");
        if (flits == 0 || credits == 0) $error("four-state: no traffic came out");
        $finish;
    end

endmodule
