// Vector component decompression

module sbm_mv_decompress (
    input  wire [9:0]  code,
    output wire [20:0] value
);

    wire [3:0]  exponent;
    wire [5:0]  mantissa;
    wire [6:0]  significand;
    wire [3:0]  shift;
    wire [20:0] widened;

    assign exponent = code[3:0];
    assign mantissa = code[9:4];

    // Restore the leading bit unless the exponent is zero
    assign significand = (exponent == 4'd0) ? {mantissa[5], mantissa} : {mantissa[5], ~mantissa[5], mantissa[4:0]};
    assign shift = (exponent == 4'd0) ? 4'd0 : exponent - 4'd1;

    assign widened = {{14{significand[6]}}, significand};
    assign value = widened << shift;

endmodule
