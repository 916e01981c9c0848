// The project's own test model of the LVT AND2x2 gate that the log writer instantiates.
module AND2x2_ASAP7_75t_L (
    input  A,
    input  B,
    output Y
);

    assign Y = A & B;

endmodule
