// Route compute

module route_compute #(
    parameter int PORT = 0
) (
    input  logic [11:0]      dpid,
    input  logic [11:0]      spid,
    input  logic [3:0]       vc,
    input  logic             head,
    input  logic             tail,
    input  logic [11:0]      mgmt_id,
    input  logic [7:0][11:0] down_base,
    input  logic [7:0][11:0] down_limit,
    input  logic [7:0]       down_enable,
    input  logic [7:0][2:0]  up_port,
    input  logic [7:0]       up_valid,
    output logic [2:0]       port,
    output logic             down,
    output logic             agent,
    output logic             drop
);

    (* keep *) logic mgmt_hit;
    logic       single_request;
    logic [7:0] in_range;
    (* keep *) logic any_range;
    // Kept for the stepping B drop flag
    /* verilator lint_off UNUSEDSIGNAL */
    logic       down_outside_ranges;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0] range_port;
    logic [2:0] hash;
    logic [2:0] up_choice;
    logic       up_usable;

    // Match management ID
    assign mgmt_hit = dpid == mgmt_id;
    assign single_request = head & tail & (vc[3:1] == 3'd0);

    // Check down ranges
    for (genvar p = 0; p < 8; p++) begin : g_range
        assign in_range[p] = down_enable[p] & (dpid >= down_base[p]) & (dpid <= down_limit[p]);
    end

    assign any_range = |in_range;
    assign down_outside_ranges = vc[0] & ~any_range;

    // Pick lowest port in range
    always_comb begin
        range_port = 3'd0;
        for (int p = 7; p >= 0; p--) begin
            if (in_range[p]) begin
                range_port = 3'(p);
            end
        end
    end

    // Hash into up table
    assign hash = dpid[2:0] ^ dpid[5:3] ^ dpid[8:6] ^ dpid[11:9]
                ^ spid[2:0] ^ spid[5:3] ^ spid[8:6] ^ spid[11:9];
    assign up_choice = up_port[hash];
    assign up_usable = ~vc[0] & up_valid[hash] & ~down_enable[up_choice] & (up_choice != 3'(PORT));

    // Apply rules in order
    always_comb begin
        port = 3'd0;
        down = 1'b0;
        agent = 1'b0;
        drop = 1'b0;
        if (mgmt_hit) begin
            agent = single_request;
            drop = ~single_request;
        end else if (any_range) begin
            port = range_port;
            down = 1'b1;
            drop = range_port == 3'(PORT);
        end else if (up_usable) begin
            port = up_choice;
        end else begin
            drop = 1'b1;
        end
    end

endmodule
