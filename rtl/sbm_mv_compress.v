// Vector compression

module sbm_mv_compress (
    input  wire [17:0] value,
    output reg  [9:0]  code
);

    // Find the leading bit of the magnitude
    wire        negative = value[17];
    wire [16:0] magnitude = value[16:0] ^ {17{negative}};
    reg  [4:0]  leading;
    integer     b;

    always @(*) begin
        leading = 5'd0;
        for (b = 0; b < 17; b = b + 1) begin
            if (magnitude[b])
                leading = b[4:0];
        end
    end

    // Round to a 6-bit mantissa
    // The sum may wrap at 18 bits, because only bits scale to scale + 6 of
    // it are kept.
    wire [3:0]  scale = leading[3:0] - 4'd5;
    wire [17:0] half = ({14'd0, 4'd1} << scale) >> 1;
    wire [17:0] sum = value + half;
    wire [6:0]  shifted = sum[{1'b0, scale} +: 7];
    wire [1:0]  overflow = shifted[6:5] ^ {2{negative}};
    wire [3:0]  exponent = scale + {2'd0, overflow};

    always @(*) begin
        if (leading < 5'd5)
            code = {value[5:0], 4'd0};
        else
            code = {negative, shifted[4:0], exponent};
    end

endmodule
