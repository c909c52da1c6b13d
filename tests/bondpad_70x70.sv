// Bond pad, a cell of the layout with no function.
module bondpad_70x70 (
    input wire pad
);
endmodule
