// Behavioural models of the kit cells that the RTL instantiates, for our own simulations

// Latch-based clock gate: the enable is taken while CLK is low and held while it is high
module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
