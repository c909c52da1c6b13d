// Behavioural models of the standard cells that the clock and reset wrappers place by hand.
module sg13g2_mux2_2 (
    input  logic A0,
    input  logic A1,
    input  logic S,
    output logic X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_dlygate4sd1_1 (
    input  logic A,
    output logic X
);

    assign X = A;

endmodule
