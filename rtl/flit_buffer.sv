// Input flit buffer

module flit_buffer (
    input  logic         clk,
    input  logic         write_enable,
    input  logic [4:0]   write_address,
    input  logic [137:0] write_data,
    input  logic         read_enable,
    input  logic [4:0]   read_address,
    output logic [137:0] read_data
);

    // Split flit over three macros
    for (genvar k = 0; k < 3; k++) begin : g_slice
        sram_32x46 u_ram (
            .clk           (clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data[46*k +: 46]),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[46*k +: 46])
        );
    end

endmodule
