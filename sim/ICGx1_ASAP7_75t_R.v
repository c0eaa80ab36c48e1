// Clock gate cell model

// Behavioural model of the kit's integrated clock gate for simulation.
// The enable latch is transparent while CLK is low.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    // Latch enable while clock is low
    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
