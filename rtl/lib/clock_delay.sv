// Delay cell in the forwarded clock branch, standing for a register's clock-to-output.
module clock_delay (
    input  logic clk_in,
    output logic clk_out
);

    (* dont_touch = "true" *)
    sg13g2_dlygate4sd1_1 u_cell (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
