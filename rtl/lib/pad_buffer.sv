// Buffer beside an input pad, so that every data pad of a lane sees the same load.
module pad_buffer (
    input  logic pad_in,
    output logic core_out
);

    (* dont_touch = "true" *)
    sg13g2_buf_4 u_cell (
        .A (pad_in),
        .X (core_out)
    );

endmodule
