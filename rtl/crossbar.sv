// Output crossbar and agent tap

module crossbar (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [7:0][7:0]      select,
    input  logic [7:0]           agent_select,
    input  logic                 request_take,
    input  logic [7:0][137:0]    read_data,
    output logic [7:0][137:0]    switch_flit,
    output logic [79:0]          request_payload,
    output logic                 request_data_valid
);

    logic [7:0][7:0] select_read;
    logic [7:0][7:0] select_data;
    logic [7:0]      agent_read;
    logic [7:0]      agent_data;
    logic            take_read;
    logic            take_data;

    // Delay selects to the read data cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_read <= '0;
            select_data <= '0;
            agent_read <= '0;
            agent_data <= '0;
            take_read <= 1'b0;
            take_data <= 1'b0;
        end else begin
            select_read <= select;
            select_data <= select_read;
            agent_read <= agent_select;
            agent_data <= agent_read;
            take_read <= request_take;
            take_data <= take_read;
        end
    end

    // Select one input per output
    always_comb begin
        for (int o = 0; o < 8; o++) begin
            switch_flit[o] = '0;
            for (int i = 0; i < 8; i++) begin
                switch_flit[o] = switch_flit[o] | ({138{select_data[o][i]}} & read_data[i]);
            end
        end
    end

    // Tap request payload for the agent
    always_comb begin
        request_payload = '0;
        for (int i = 0; i < 8; i++) begin
            request_payload = request_payload | ({80{agent_data[i]}} & read_data[i][79:0]);
        end
    end

    assign request_data_valid = take_data;

endmodule
