// Corner cell of the pad ring, which has supply pins only.
module sg13g2_Corner (
    inout iovdd,
    inout iovss,
    inout vdd,
    inout vss
);
endmodule
