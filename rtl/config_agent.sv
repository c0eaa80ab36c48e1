// Config agent

module config_agent (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    output logic              request_ready,
    input  logic              request_take,
    input  logic [2:0]        request_port,
    input  logic              request_vc,
    input  logic              request_data_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [79:0]       request_payload,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic              response_valid,
    output logic [2:0]        response_port,
    output logic [2:0]        response_vc,
    input  logic              response_grant,
    output logic [137:0]      response_flit,

    output logic [11:0]       mgmt_id,
    output logic [7:0][11:0]  down_base,
    output logic [7:0][11:0]  down_limit,
    output logic [7:0]        down_enable,
    output logic [7:0][2:0]   up_port,
    output logic [7:0]        up_valid,

    input  logic [7:0]        flit_sent,
    input  logic [7:0]        packet_dropped,
    input  logic [7:0]        credit_error,
    input  logic [7:0]        input_error,
    input  logic [7:0]        link_down
);

    localparam logic [7:0]  OPCODE_READ   = 8'h01;
    localparam logic [7:0]  OPCODE_WRITE  = 8'h02;

    localparam logic [15:0] ADDRESS_MGMT_ID     = 16'h0000;
    localparam logic [15:0] ADDRESS_DOWN_RANGE  = 16'h0010;
    localparam logic [15:0] ADDRESS_UP_ENTRY    = 16'h0020;
    localparam logic [15:0] ADDRESS_FLIT_COUNT  = 16'h0030;
    localparam logic [15:0] ADDRESS_DROP_COUNT  = 16'h0040;
    localparam logic [15:0] ADDRESS_ERROR_FLAGS = 16'h0041;

    // Sequence one request at a time

    logic awaiting;
    logic executing;
    logic link_lost;
    logic take;
    logic capture;
    logic link_down_here;
    logic discard;

    assign take           = request_ready & request_take;
    assign capture        = awaiting & request_data_valid;
    assign link_down_here = link_down[response_port];

    // The link-reset code seen at any time after the take discards the
    // response, even when the code has already ended by the time it is built.
    assign discard = (executing & (link_lost | link_down_here))
                   | (response_valid & link_down_here & ~response_grant);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_ready  <= 1'b1;
            awaiting       <= 1'b0;
            executing      <= 1'b0;
            response_valid <= 1'b0;
            link_lost      <= 1'b0;
        end else begin
            request_ready  <= (request_ready & ~request_take) | discard
                            | (response_valid & response_grant);
            awaiting       <= take | (awaiting & ~request_data_valid);
            executing      <= capture;
            response_valid <= (executing & ~discard)
                            | (response_valid & ~response_grant & ~link_down_here);
            if (take)
                link_lost <= link_down[request_port];
            else if (!request_ready)
                link_lost <= link_lost | link_down_here;
        end
    end

    // Capture the arrival port and reply VC
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_port <= '0;
            response_vc   <= 3'd3;
        end else if (take) begin
            response_port <= request_port;
            response_vc   <= request_vc ? 3'd2 : 3'd3;
        end
    end

    // Register the request payload. It arrives late in its cycle, so it goes
    // straight into registers and is decoded in the next cycle. Its DPID is
    // not kept because route compute has already matched it to MGMT_ID.
    logic        request_clk;
    logic [11:0] request_spid;
    logic [7:0]  request_opcode;
    logic [15:0] request_address;
    // Write data bits 30 to 28 belong to no register field
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] write_data;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_spid    <= request_payload[23:12];
        request_opcode  <= request_payload[31:24];
        request_address <= request_payload[47:32];
        write_data      <= request_payload[79:48];
    end

    // Decode the address

    logic       select_mgmt_id;
    logic [7:0] select_down_range;
    logic [7:0] select_up_entry;
    logic [7:0] select_flit_count;
    logic       select_drop_count;
    (* keep *) logic select_error_flags;
    logic       address_known;
    logic       address_writable;
    (* keep *) logic is_read;
    logic       is_write;

    assign select_mgmt_id     = request_address == ADDRESS_MGMT_ID;
    assign select_drop_count  = request_address == ADDRESS_DROP_COUNT;
    assign select_error_flags = request_address == ADDRESS_ERROR_FLAGS;

    for (genvar p = 0; p < 8; p++) begin : g_select
        assign select_down_range[p] = request_address == ADDRESS_DOWN_RANGE + 16'(p);
        assign select_up_entry[p]   = request_address == ADDRESS_UP_ENTRY + 16'(p);
        assign select_flit_count[p] = request_address == ADDRESS_FLIT_COUNT + 16'(p);
    end

    assign address_writable = select_mgmt_id | (|select_down_range) | (|select_up_entry)
                            | select_error_flags;
    assign address_known    = address_writable | (|select_flit_count) | select_drop_count;

    assign is_read  = request_opcode == OPCODE_READ;
    assign is_write = request_opcode == OPCODE_WRITE;

    // Form the write enables

    logic       write_enable;
    logic       write_mgmt_id;
    logic [7:0] write_down_range;
    logic [7:0] write_up_entry;
    (* keep *) logic flags_write;
    logic [15:0] error_clear;

    assign write_enable     = executing & is_write;
    assign write_mgmt_id    = write_enable & select_mgmt_id;
    assign write_down_range = {8{write_enable}} & select_down_range;
    assign write_up_entry   = {8{write_enable}} & select_up_entry;
    assign flags_write      = write_enable & select_error_flags;
    assign error_clear      = {16{flags_write}} & write_data[15:0];

    // Hold the route tables

    logic mgmt_clk;

    clock_gate u_mgmt_gate (
        .clk         (clk),
        .enable      (write_mgmt_id | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mgmt_clk)
    );

    always_ff @(posedge mgmt_clk) begin
        if (!rst_n)
            mgmt_id <= 12'hFFF;
        else
            mgmt_id <= write_data[11:0];
    end

    for (genvar p = 0; p < 8; p++) begin : g_down
        logic        table_clk;
        logic [11:0] base;
        logic [11:0] limit;
        logic        enable;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_down_range[p] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (table_clk)
        );

        always_ff @(posedge table_clk) begin
            if (!rst_n) begin
                base   <= '0;
                limit  <= '0;
                enable <= 1'b0;
            end else begin
                base   <= write_data[11:0];
                limit  <= write_data[27:16];
                enable <= write_data[31];
            end
        end

        assign down_base[p]   = base;
        assign down_limit[p]  = limit;
        assign down_enable[p] = enable;
    end

    for (genvar h = 0; h < 8; h++) begin : g_up
        logic       table_clk;
        logic [2:0] port;
        logic       valid;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_up_entry[h] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (table_clk)
        );

        always_ff @(posedge table_clk) begin
            if (!rst_n) begin
                port  <= '0;
                valid <= 1'b0;
            end else begin
                port  <= write_data[2:0];
                valid <= write_data[31];
            end
        end

        assign up_port[h]  = port;
        assign up_valid[h] = valid;
    end

    // Register the status events. The counters and flags take each event one
    // cycle late, so their timing is not tied to the tile's allocator.
    logic [7:0] flit_events;
    logic [8:0] drop_events;
    logic [7:0] credit_events;
    logic [7:0] input_events;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_events   <= '0;
            drop_events   <= '0;
            credit_events <= '0;
            input_events  <= '0;
        end else begin
            flit_events   <= flit_sent;
            drop_events   <= {discard, packet_dropped};
            credit_events <= credit_error;
            input_events  <= input_error;
        end
    end

    // Count flits per output

    logic [7:0][31:0] flit_count;

    for (genvar p = 0; p < 8; p++) begin : g_flit_count
        logic        count_clk;
        logic [15:0] count_low;
        logic [15:0] count_high;
        logic        low_full;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (flit_events[p] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        // Split the counter into halves. The carry into the upper half is a
        // flag registered one count ahead, so neither incrementer is longer
        // than 16 bits and the read value never lags.
        always_ff @(posedge count_clk) begin
            if (!rst_n) begin
                count_low  <= '0;
                count_high <= '0;
                low_full   <= 1'b0;
            end else begin
                count_low  <= count_low + 16'd1;
                count_high <= count_high + 16'(low_full);
                low_full   <= count_low == 16'hFFFE;
            end
        end

        assign flit_count[p] = {count_high, count_low};
    end

    // Count dropped packets, summing the events of a cycle one stage ahead
    // of the adder
    logic        drop_pending;
    logic [3:0]  drop_increment;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_pending   <= 1'b0;
            drop_increment <= '0;
        end else begin
            drop_pending   <= |drop_events;
            drop_increment <= 4'($countones(drop_events));
        end
    end

    logic        drop_clk;
    logic [31:0] drop_count;

    clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (drop_pending | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
    );

    always_ff @(posedge drop_clk) begin
        if (!rst_n)
            drop_count <= '0;
        else
            drop_count <= drop_count + 32'(drop_increment);
    end

    // Keep the error flags. A flag is set after its clear, so an error that
    // meets the clear leaves it set.
    logic [7:0]  credit_flags;
    logic [7:0]  input_flags;
    logic        reserved_flag;
    logic [31:0] error_flags;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_flags <= '0;
            input_flags  <= '0;
        end else begin
            credit_flags <= (credit_flags & ~error_clear[7:0]) | credit_events;
            input_flags  <= (input_flags & ~error_clear[15:8]) | input_events;
        end
    end

    assign reserved_flag = 1'b0;
    assign error_flags   = {15'd0, reserved_flag, input_flags, credit_flags};

    // Select the read data

    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        if (select_mgmt_id)
            read_data |= {20'd0, mgmt_id};
        for (int p = 0; p < 8; p++) begin
            if (select_down_range[p])
                read_data |= {down_enable[p], 3'd0, down_limit[p], 4'd0, down_base[p]};
            if (select_up_entry[p])
                read_data |= {up_valid[p], 28'd0, up_port[p]};
            if (select_flit_count[p])
                read_data |= flit_count[p];
        end
        if (select_drop_count)
            read_data |= drop_count;
        if (select_error_flags)
            read_data |= error_flags;
    end

    // Register the response

    logic        response_clk;
    logic        read_done;
    logic        write_done;
    logic        request_failed;
    logic [31:0] response_data;
    logic [2:0]  flit_vc;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (executing),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        read_done      <= is_read & address_known;
        write_done     <= is_write & address_writable;
        request_failed <= ~((is_read & address_known) | (is_write & address_writable));
        response_data  <= is_read ? read_data : '0;
        flit_vc        <= response_vc;
    end

    // Build the response flit. The reply SPID is the live MGMT_ID register,
    // which already holds this request's write and cannot change before the
    // next request. The VC field comes from its own copy, because the next
    // request can be taken, and response_vc reloaded, while the output unit
    // still reads this flit.
    logic [7:0]  response_status;
    logic [79:0] response_payload;

    assign response_status  = {1'b1, request_failed, request_failed, 3'd0, write_done, read_done};
    assign response_payload = {response_data, request_address, response_status, mgmt_id, request_spid};

    assign response_flit = {2'b00, 1'b0, 1'b1, {1'b0, flit_vc}, 1'b1, 1'b1, 48'd0, response_payload};

endmodule
