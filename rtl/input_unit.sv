// Switch tile input unit

module input_unit #(
    parameter int PORT = 0,
    parameter int NUM_VC = 6
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Link
    input  logic [137:0]           flit_in,
    output logic [4:0]             credit_out,

    // Route tables
    input  logic [11:0]            mgmt_id,
    input  logic [7:0][11:0]       down_base,
    input  logic [7:0][11:0]       down_limit,
    input  logic [7:0]             down_enable,
    input  logic [7:0][2:0]        up_port,
    input  logic [7:0]             up_valid,

    // Link state of every output
    input  logic [7:0]             link_down,
    input  logic                   link_return,

    // Allocator
    output logic [NUM_VC-1:0]      vc_present,
    output logic [NUM_VC-1:0]      vc_head,
    output logic [NUM_VC-1:0]      vc_tail,
    output logic [NUM_VC-1:0]      vc_mark,
    output logic [NUM_VC-1:0][7:0] vc_port,
    output logic [NUM_VC-1:0]      vc_down,
    output logic [NUM_VC-1:0]      vc_agent,
    output logic [NUM_VC-1:0]      vc_drop,
    input  logic [NUM_VC-1:0]      vc_pick,
    input  logic                   pick_granted,

    // Buffer read and status
    output logic [137:0]           read_data,
    output logic                   packet_dropped,
    output logic                   input_error
);

    localparam int DEPTH = 5;

    // Input register
    logic                  in_valid;
    logic [2:0]            in_upper;
    logic [133:0]          in_lower;
    logic [137:0]          in_flit;
    logic                  input_clk;

    // Arrival
    (* keep *) logic [3:0] in_vc;
    logic [NUM_VC-1:0]     in_vc_select;
    logic [NUM_VC-1:0]     full;
    logic                  accept;
    logic                  arrival_error;
    logic [2:0]            route_port;
    logic                  route_down;
    logic                  route_agent;
    logic                  route_drop;
    logic [7:0]            route_port_select;

    // Close on link reset
    logic                  close_active;
    logic                  close_write;
    logic                  close_mark;
    logic [3:0]            close_vc;

    // Buffer write
    logic [NUM_VC-1:0]     write_select;
    logic                  write_enable;
    logic [4:0]            write_address;
    logic [137:0]          write_data;
    (* keep *) logic       write_head;
    logic                  write_tail;
    logic                  write_mark;

    // Per-VC state
    logic [NUM_VC-1:0][DEPTH-1:0] count;
    logic [NUM_VC-1:0]            present;
    logic [NUM_VC-1:0][DEPTH-1:0] read_pointer;
    logic [NUM_VC-1:0][DEPTH-1:0] write_pointer;
    logic [NUM_VC-1:0]            front_head;
    logic [NUM_VC-1:0]            front_tail;
    logic [NUM_VC-1:0][7:0]       front_port;
    logic [NUM_VC-1:0]            front_down;
    logic [NUM_VC-1:0]            front_agent;
    logic [NUM_VC-1:0]            front_drop;
    logic [NUM_VC-1:0]            in_progress;
    logic [NUM_VC-1:0]            open_packet;
    logic [NUM_VC-1:0]            close_select;
    logic [NUM_VC-1:0][2:0]       pending;

    // Per-entry flags and stored routes
    logic [NUM_VC-1:0][DEPTH-1:0]      entry_head;
    logic [NUM_VC-1:0][DEPTH-1:0]      entry_tail;
    logic [NUM_VC-1:0][DEPTH-1:0]      entry_mark;
    logic [NUM_VC-1:0][DEPTH-1:0][2:0] entry_port;
    logic [NUM_VC-1:0][DEPTH-1:0]      entry_down;
    logic [NUM_VC-1:0][DEPTH-1:0]      entry_agent;
    logic [NUM_VC-1:0][DEPTH-1:0]      entry_drop;

    // Next state
    logic [NUM_VC-1:0]            vc_grant;
    logic [NUM_VC-1:0][DEPTH-1:0] count_next;
    logic [NUM_VC-1:0][DEPTH-1:0] read_pointer_next;
    logic [NUM_VC-1:0][DEPTH-1:0] write_pointer_next;
    logic [NUM_VC-1:0]            front_head_next;
    logic [NUM_VC-1:0]            front_tail_next;
    logic [NUM_VC-1:0][7:0]       front_port_next;
    logic [NUM_VC-1:0]            front_down_next;
    logic [NUM_VC-1:0]            front_agent_next;
    logic [NUM_VC-1:0]            front_drop_next;
    logic [NUM_VC-1:0]            in_progress_next;
    logic [NUM_VC-1:0]            open_next;
    logic [NUM_VC-1:0]            close_select_next;
    logic [NUM_VC-1:0][2:0]       pending_now;
    logic [NUM_VC-1:0][2:0]       pending_next;
    logic [NUM_VC-1:0]            pending_select;
    logic                         pending_any;
    logic [4:0]                   credit_next;
    logic [4:0]                   read_address_next;
    logic                         read_address_enable;
    logic [4:0]                   read_address;
    logic                         read_enable;

    // Entry address of VC slot
    function automatic logic [4:0] entry_address(input int vc, input logic [DEPTH-1:0] pointer);
        logic [4:0] address;
        address = '0;
        for (int k = 0; k < DEPTH; k++) begin
            if (pointer[k]) begin
                address = address | 5'(DEPTH * vc + k);
            end
        end
        return address;
    endfunction

    // Binary number of a one-hot VC
    function automatic logic [3:0] vc_number(input logic [NUM_VC-1:0] select);
        logic [3:0] number;
        number = '0;
        for (int v = 0; v < NUM_VC; v++) begin
            if (select[v]) begin
                number = number | 4'(v);
            end
        end
        return number;
    endfunction

    // Free entries of a thermometer-coded occupancy
    function automatic logic [2:0] free_entries(input logic [DEPTH-1:0] occupancy);
        logic [2:0] result;
        result = 3'(DEPTH);
        for (int k = 0; k < DEPTH; k++) begin
            if (occupancy[k]) begin
                result = 3'(DEPTH - 1 - k);
            end
        end
        return result;
    endfunction

    // Lowest set bit
    function automatic logic [NUM_VC-1:0] lowest(input logic [NUM_VC-1:0] bits);
        logic [NUM_VC-1:0] result;
        logic              found;
        result = '0;
        found = 1'b0;
        for (int v = 0; v < NUM_VC; v++) begin
            result[v] = bits[v] & ~found;
            found = found | bits[v];
        end
        return result;
    endfunction

    // Register flit next to the pin, data bank only with a flit
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (flit_in[134]),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= flit_in[134];
        end
    end

    always_ff @(posedge input_clk) begin
        in_upper <= flit_in[137:135];
        in_lower <= flit_in[133:0];
    end

    assign in_flit = {in_upper, in_valid, in_lower};

    // Check arriving flit
    assign in_vc = in_flit[133:130];

    for (genvar v = 0; v < NUM_VC; v++) begin : g_arrival
        assign in_vc_select[v] = in_vc == 4'(v);
        assign present[v] = count[v][0];
        assign full[v] = count[v][DEPTH-1];
    end

    assign accept = in_valid & |in_vc_select & ~|(in_vc_select & full);
    assign arrival_error = in_valid & ~accept;

    // Route heads as they leave the input register
    route_compute #(
        .PORT (PORT)
    ) u_route (
        .dpid        (in_flit[11:0]),
        .spid        (in_flit[23:12]),
        .vc          (in_vc),
        .head        (in_flit[128]),
        .tail        (in_flit[129]),
        .mgmt_id     (mgmt_id),
        .down_base   (down_base),
        .down_limit  (down_limit),
        .down_enable (down_enable),
        .up_port     (up_port),
        .up_valid    (up_valid),
        .port        (route_port),
        .down        (route_down),
        .agent       (route_agent),
        .drop        (route_drop)
    );

    for (genvar o = 0; o < 8; o++) begin : g_route_port
        assign route_port_select[o] = ~route_agent & ~route_drop & (route_port == 3'(o));
    end

    // Close one open packet per cycle while the partner is in reset.
    // No flit arrives then, so an added tail can use the write port.
    assign close_active = link_down[PORT] & ~in_valid & |close_select;
    assign close_write = close_active & ~|(close_select & present);
    assign close_mark = close_active & |(close_select & present);
    assign close_vc = vc_number(close_select);

    // Write flit or added tail
    assign write_select = ({NUM_VC{in_valid}} & in_vc_select & ~full) | ({NUM_VC{close_write}} & close_select);
    assign write_enable = accept | close_write;
    assign write_head = in_valid & in_flit[128];
    assign write_tail = ~in_valid | in_flit[129];
    assign write_mark = ~in_valid;

    always_comb begin
        write_address = '0;
        for (int v = 0; v < NUM_VC; v++) begin
            if (write_select[v]) begin
                write_address = write_address | entry_address(v, write_pointer[v]);
            end
        end
    end

    always_comb begin
        if (in_valid) begin
            write_data = in_flit;
        end else begin
            write_data = '0;
            write_data[129] = 1'b1;
            write_data[133:130] = close_vc;
            write_data[134] = 1'b1;
            write_data[135] = 1'b1;
        end
    end

    flit_buffer u_buffer (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // Present fronts to the allocator
    assign vc_present = present & ~close_select;
    assign vc_head = front_head;
    assign vc_tail = front_tail;
    assign vc_port = front_port;
    assign vc_down = front_down;
    assign vc_agent = front_agent;
    assign vc_drop = front_drop;

    for (genvar v = 0; v < NUM_VC; v++) begin : g_mark
        assign vc_mark[v] = |(entry_mark[v] & read_pointer[v]);
    end

    assign vc_grant = vc_pick & {NUM_VC{pick_granted}};

    // Next VC state: build both grant outcomes, then select by the grant
    always_comb begin
        for (int v = 0; v < NUM_VC; v++) begin
            logic [DEPTH-1:0] next_read;
            logic             several;
            logic             written;
            logic             marked;
            logic             converted;
            logic             entry_is_head;
            logic [2:0]       entry_port_number;
            logic             entry_routed;
            logic [7:0]       entry_port_select;
            logic             arrival_front;
            logic [DEPTH-1:0] hold_count;
            logic             hold_head;
            logic             hold_tail;
            logic [7:0]       hold_port;
            logic             hold_down;
            logic             hold_agent;
            logic             hold_drop;
            logic [DEPTH-1:0] grant_count;
            logic             grant_head;
            logic             grant_tail;
            logic [7:0]       grant_port;
            logic             grant_down;
            logic             grant_agent;
            logic             grant_drop;

            next_read = {read_pointer[v][DEPTH-2:0], read_pointer[v][DEPTH-1]};
            several = count[v][1];
            written = write_select[v];
            marked = close_mark & close_select[v];
            converted = in_progress[v] & |(front_port[v] & link_down);

            // Next stored entry
            entry_is_head = |(entry_head[v] & next_read);
            entry_port_number = '0;
            for (int k = 0; k < DEPTH; k++) begin
                entry_port_number = entry_port_number | ({3{next_read[k]}} & entry_port[v][k]);
            end
            entry_routed = ~|(entry_drop[v] & next_read) & ~|(entry_agent[v] & next_read);
            for (int o = 0; o < 8; o++) begin
                entry_port_select[o] = entry_routed & (entry_port_number == 3'(o));
            end

            // Without a grant the front changes only when a flit lands in an empty VC
            arrival_front = ~present[v] & written;
            hold_count = written ? {count[v][DEPTH-2:0], 1'b1} : count[v];
            hold_head = arrival_front ? write_head : front_head[v];
            hold_tail = arrival_front ? write_tail : (front_tail[v] | (marked & ~several));
            if (arrival_front & write_head) begin
                hold_port = route_port_select;
                hold_down = route_down;
                hold_agent = route_agent;
                hold_drop = route_drop;
            end else begin
                hold_port = converted ? 8'd0 : front_port[v];
                hold_down = front_down[v];
                hold_agent = front_agent[v];
                hold_drop = front_drop[v] | converted;
            end

            // With a grant the next stored entry or the arriving flit comes to the front.
            // A VC that empties keeps its route for the rest of its packet, so only a
            // head written to this VC replaces it.
            grant_count = written ? count[v] : {1'b0, count[v][DEPTH-1:1]};
            grant_head = several ? entry_is_head : write_head;
            grant_tail = several ? |(entry_tail[v] & next_read) : write_tail;
            if (several & entry_is_head) begin
                grant_port = entry_port_select;
                grant_down = |(entry_down[v] & next_read);
                grant_agent = |(entry_agent[v] & next_read);
                grant_drop = |(entry_drop[v] & next_read);
            end else if (~several & written & write_head) begin
                grant_port = route_port_select;
                grant_down = route_down;
                grant_agent = route_agent;
                grant_drop = route_drop;
            end else begin
                grant_port = converted ? 8'd0 : front_port[v];
                grant_down = front_down[v];
                grant_agent = front_agent[v];
                grant_drop = front_drop[v] | converted;
            end

            write_pointer_next[v] = written ? {write_pointer[v][DEPTH-2:0], write_pointer[v][DEPTH-1]} : write_pointer[v];
            open_next[v] = written ? ~write_tail : (open_packet[v] & ~marked);

            count_next[v] = vc_grant[v] ? grant_count : hold_count;
            read_pointer_next[v] = vc_grant[v] ? next_read : read_pointer[v];
            in_progress_next[v] = vc_grant[v] ? ~front_tail[v] : in_progress[v];
            front_head_next[v] = vc_grant[v] ? grant_head : hold_head;
            front_tail_next[v] = vc_grant[v] ? grant_tail : hold_tail;
            front_port_next[v] = vc_grant[v] ? grant_port : hold_port;
            front_down_next[v] = vc_grant[v] ? grant_down : hold_down;
            front_agent_next[v] = vc_grant[v] ? grant_agent : hold_agent;
            front_drop_next[v] = vc_grant[v] ? grant_drop : hold_drop;
        end
    end

    // Pick next VC to close
    assign close_select_next = link_down[PORT] ? lowest(open_next) : '0;

    // Free-entry credits after the partner leaves reset
    always_comb begin
        for (int v = 0; v < NUM_VC; v++) begin
            pending_now[v] = link_return ? free_entries(count[v]) : pending[v];
        end
    end

    always_comb begin
        logic [NUM_VC-1:0] nonzero;
        for (int v = 0; v < NUM_VC; v++) begin
            nonzero[v] = pending_now[v] != 3'd0;
        end
        pending_select = lowest(nonzero);
        pending_any = |nonzero;
    end

    always_comb begin
        for (int v = 0; v < NUM_VC; v++) begin
            logic [2:0] pending_sent;
            pending_sent = pending_select[v] ? pending_now[v] - 3'd1 : pending_now[v];
            if (link_down[PORT]) begin
                pending_next[v] = 3'd0;
            end else begin
                pending_next[v] = pick_granted ? pending_now[v] : pending_sent;
            end
        end
    end

    // Credit from the grant first, else a free-entry credit
    always_comb begin
        if (link_down[PORT]) begin
            credit_next = 5'd0;
        end else if (pick_granted) begin
            credit_next = {vc_number(vc_pick), 1'b1};
        end else if (pending_any) begin
            credit_next = {vc_number(pending_select), 1'b1};
        end else begin
            credit_next = 5'd0;
        end
    end

    // Read address of the picked VC
    always_comb begin
        read_address_next = '0;
        for (int v = 0; v < NUM_VC; v++) begin
            if (vc_pick[v]) begin
                read_address_next = read_address_next | entry_address(v, read_pointer[v]);
            end
        end
    end

    assign read_address_enable = pick_granted & ~|(vc_pick & front_drop);

    // Update VC state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
            for (int v = 0; v < NUM_VC; v++) begin
                read_pointer[v] <= DEPTH'(1);
                write_pointer[v] <= DEPTH'(1);
            end
            front_head <= '0;
            front_tail <= '0;
            front_port <= '0;
            front_down <= '0;
            front_agent <= '0;
            front_drop <= '0;
            in_progress <= '0;
            open_packet <= '0;
            close_select <= '0;
            pending <= '0;
        end else begin
            count <= count_next;
            read_pointer <= read_pointer_next;
            write_pointer <= write_pointer_next;
            front_head <= front_head_next;
            front_tail <= front_tail_next;
            front_port <= front_port_next;
            front_down <= front_down_next;
            front_agent <= front_agent_next;
            front_drop <= front_drop_next;
            in_progress <= in_progress_next;
            open_packet <= open_next;
            close_select <= close_select_next;
            pending <= pending_next;
        end
    end

    // Store entry flags, mark the newest flit of a closed packet
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_head <= '0;
            entry_tail <= '0;
            entry_mark <= '0;
        end else begin
            for (int v = 0; v < NUM_VC; v++) begin
                for (int k = 0; k < DEPTH; k++) begin
                    if (write_select[v] & write_pointer[v][k]) begin
                        entry_head[v][k] <= write_head;
                        entry_tail[v][k] <= write_tail;
                        entry_mark[v][k] <= write_mark;
                    end else if (close_mark & close_select[v] & write_pointer[v][(k + 1) % DEPTH]) begin
                        entry_tail[v][k] <= 1'b1;
                        entry_mark[v][k] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int v = 0; v < NUM_VC; v++) begin
            for (int k = 0; k < DEPTH; k++) begin
                if (write_select[v] & write_pointer[v][k] & write_head) begin
                    entry_port[v][k] <= route_port;
                    entry_down[v][k] <= route_down;
                    entry_agent[v][k] <= route_agent;
                    entry_drop[v][k] <= route_drop;
                end
            end
        end
    end

    // Grant registers: read address, credit and status pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_address <= '0;
            read_enable <= 1'b0;
            credit_out <= 5'b11111;
            packet_dropped <= 1'b0;
            input_error <= 1'b0;
        end else begin
            read_address <= read_address_next;
            read_enable <= read_address_enable;
            credit_out <= credit_next;
            packet_dropped <= |(vc_grant & front_drop & front_tail);
            input_error <= arrival_error;
        end
    end

endmodule
