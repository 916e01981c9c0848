// The project's own test models of the ICGx1 clock gates, for which the kit has no Verilog.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched <= ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule

// The SLVT twin, which the repair after routing may swap in, behaves alike.
module ICGx1_ASAP7_75t_SL (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    ICGx1_ASAP7_75t_L lvt (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
