// The project's own test model of the LVT AO21x1 gate that the log writer and FIFO instantiate.
module AO21x1_ASAP7_75t_L (
    input  A1,
    input  A2,
    input  B,
    output Y
);

    assign Y = (A1 & A2) | B;

endmodule
