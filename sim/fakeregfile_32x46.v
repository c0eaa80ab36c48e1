// Buffer macro model

// Replaces the kit's model, which ORs writes into the array and has no mask.
// Reads are registered on rclk and hold their value while ren_in is low.
module fakeregfile_32x46 (
    output reg [45:0] rdata_out,
    input      [4:0]  raddr_in,
    input             ren_in,
    input      [45:0] wdata_in,
    input      [4:0]  waddr_in,
    input             wen_in,
    input      [45:0] wmask_in,
    input             rclk,
    input             wclk
);

    reg [45:0] memory [0:31];

    // Write masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read one word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
