// Collocated vector POC scaling

module sbm_poc_scale (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [7:0]  col_distance,
    input  wire [15:0] cur_distance,
    input  wire        long_term,
    input  wire [20:0] mv_x,
    input  wire [20:0] mv_y,
    output wire [35:0] mv_out
);

    genvar i;
    genvar j;

    // Gate the pipeline on its advance
    wire gated_clk;

    sbm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Build the reciprocal table for every td
    wire [15:0] recip [0:255];

    generate
        for (i = 0; i < 256; i = i + 1) begin : g_recip
            localparam integer TD = (i < 128) ? i : i - 256;
            localparam integer MAG = (TD < 0) ? -TD : TD;
            localparam integer TX = (TD == 0) ? 0 : (16384 + (MAG >> 1)) / TD;
            assign recip[i] = TX[15:0];
        end
    endgenerate

    // Clip tb and compare the distances
    wire       cur_above = ~cur_distance[15] & (cur_distance[14:7] != 8'd0);
    wire       cur_below = cur_distance[15] & (cur_distance[14:7] != 8'hff);
    wire [7:0] tb = cur_above ? 8'h7f : (cur_below ? 8'h80 : cur_distance[7:0]);
    wire       equal = (cur_distance == {{8{col_distance[7]}}, col_distance});

    // Encode tb as radix-4 digits
    wire [11:0] tb_digits;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_tb_digit
            wire high = tb[2 * j + 1];
            wire mid = tb[2 * j];
            wire low = (j == 0) ? 1'b0 : tb[2 * j - 1];
            assign tb_digits[3 * j] = mid ^ low;
            assign tb_digits[3 * j + 1] = (high & ~mid & ~low) | (~high & mid & low);
            assign tb_digits[3 * j + 2] = high & ~(mid & low);
        end
    endgenerate

    // Stage 1 registers
    reg [15:0] s1_tx;
    reg [11:0] s1_tb_digits;
    reg        s1_keep;
    reg [20:0] s1_mv_x;
    reg [20:0] s1_mv_y;

    always @(posedge gated_clk) begin
        s1_tx <= recip[col_distance];
        s1_tb_digits <= tb_digits;
        s1_keep <= long_term | equal;
        s1_mv_x <= mv_x;
        s1_mv_y <= mv_y;
    end

    // Form tb * tx multiples
    wire [23:0] tx_wide = {{8{s1_tx[15]}}, s1_tx};
    wire [23:0] factor_multiple [0:3];
    wire [23:0] factor_row [0:4];

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_factor_multiple
            wire        one = s1_tb_digits[3 * j];
            wire        two = s1_tb_digits[3 * j + 1];
            wire        neg = s1_tb_digits[3 * j + 2];
            wire [23:0] magnitude = two ? (tx_wide << 1) : (one ? tx_wide : 24'd0);
            assign factor_multiple[j] = (neg ? ~magnitude : magnitude) << (2 * j);
        end
    endgenerate

    // Place each negation bit in the free low bits of the next row
    assign factor_row[0] = factor_multiple[0];
    assign factor_row[1] = factor_multiple[1] | {23'd0, s1_tb_digits[2]};
    assign factor_row[2] = factor_multiple[2] | {21'd0, s1_tb_digits[5], 2'd0};
    assign factor_row[3] = factor_multiple[3] | {19'd0, s1_tb_digits[8], 4'd0};

    // Add the rounding offset of 32 and the last negation bit
    assign factor_row[4] = {17'd0, s1_tb_digits[11], 6'b100000};

    // Reduce five rows to two
    wire [23:0] factor_s1 = factor_row[0] ^ factor_row[1] ^ factor_row[2];
    wire [23:0] factor_c1 = ((factor_row[0] & factor_row[1]) | (factor_row[0] & factor_row[2]) | (factor_row[1] & factor_row[2])) << 1;
    wire [23:0] factor_s2 = factor_s1 ^ factor_c1 ^ factor_row[3];
    wire [23:0] factor_c2 = ((factor_s1 & factor_c1) | (factor_s1 & factor_row[3]) | (factor_c1 & factor_row[3])) << 1;
    wire [23:0] factor_s3 = factor_s2 ^ factor_c2 ^ factor_row[4];
    wire [23:0] factor_c3 = ((factor_s2 & factor_c2) | (factor_s2 & factor_row[4]) | (factor_c2 & factor_row[4])) << 1;

    // Stage 2 registers
    // Carry bits 4 and 2:0 are always zero, so they and the sum bits 2:0,
    // which then cannot carry, are not stored.
    reg [23:3] s2_factor_sum_hi;
    reg [23:5] s2_factor_carry_hi;
    reg        s2_factor_carry_3;
    reg        s2_keep;
    reg [20:0] s2_mv_x;
    reg [20:0] s2_mv_y;

    always @(posedge gated_clk) begin
        s2_factor_sum_hi <= factor_s3[23:3];
        s2_factor_carry_hi <= factor_c3[23:5];
        s2_factor_carry_3 <= factor_c3[3];
        s2_keep <= s1_keep;
        s2_mv_x <= s1_mv_x;
        s2_mv_y <= s1_mv_y;
    end

    // Resolve, shift by six and clip to the distScaleFactor range
    wire [17:0] factor_shifted;
    wire [2:0]  factor_fraction_unused;

    assign {factor_shifted, factor_fraction_unused} = s2_factor_sum_hi + {s2_factor_carry_hi, 1'b0, s2_factor_carry_3};

    wire        factor_above = ~factor_shifted[17] & (factor_shifted[16:12] != 5'd0);
    wire        factor_below = factor_shifted[17] & (factor_shifted[16:12] != 5'h1f);
    wire [12:0] factor = factor_above ? 13'h0fff : (factor_below ? 13'h1000 : factor_shifted[12:0]);

    // Encode the factor as radix-4 digits
    wire [20:0] factor_digits;

    generate
        for (j = 0; j < 7; j = j + 1) begin : g_factor_digit
            wire high = (j == 6) ? factor[12] : factor[2 * j + 1];
            wire mid = factor[2 * j];
            wire low = (j == 0) ? 1'b0 : factor[2 * j - 1];
            assign factor_digits[3 * j] = mid ^ low;
            assign factor_digits[3 * j + 1] = (high & ~mid & ~low) | (~high & mid & low);
            assign factor_digits[3 * j + 2] = high & ~(mid & low);
        end
    endgenerate

    // Stage 3 registers
    // The top digit reads the factor's sign as two of its bits, so it is
    // never two and its flag for two (bit 19) is not stored.
    reg [17:0] s3_factor_digits_low;
    reg [1:0]  s3_factor_digits_top;
    wire [20:0] s3_factor_digits = {s3_factor_digits_top[1], 1'b0, s3_factor_digits_top[0], s3_factor_digits_low};
    reg        s3_factor_negative;
    reg        s3_keep;
    reg [20:0] s3_mv_x;
    reg [20:0] s3_mv_y;

    always @(posedge gated_clk) begin
        s3_factor_digits_low <= factor_digits[17:0];
        s3_factor_digits_top <= {factor_digits[20], factor_digits[18]};
        s3_factor_negative <= factor[12];
        s3_keep <= s2_keep;
        s3_mv_x <= s2_mv_x;
        s3_mv_y <= s2_mv_y;
    end

    // Multiply each component into carry-save form
    wire [67:0] product_sum;
    wire [67:0] product_carry;
    wire [35:0] kept;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_component
            wire [20:0] mv = (i == 0) ? s3_mv_x : s3_mv_y;
            wire [33:0] mv_wide = {{13{mv[20]}}, mv};
            wire [33:0] multiple [0:6];
            wire [33:0] row [0:7];

            for (j = 0; j < 7; j = j + 1) begin : g_multiple
                wire        one = s3_factor_digits[3 * j];
                wire        two = s3_factor_digits[3 * j + 1];
                wire        neg = s3_factor_digits[3 * j + 2];
                wire [33:0] magnitude = two ? (mv_wide << 1) : (one ? mv_wide : 34'd0);
                assign multiple[j] = (neg ? ~magnitude : magnitude) << (2 * j);
            end

            // Place each negation bit in the free low bits of the next row
            assign row[0] = multiple[0];

            for (j = 1; j < 7; j = j + 1) begin : g_row
                assign row[j] = multiple[j] | ({33'd0, s3_factor_digits[3 * j - 1]} << (2 * j - 2));
            end

            // Round half toward zero with the product sign known from the operands
            wire product_negative = s3_factor_negative ^ mv[20];

            assign row[7] = {21'd0, s3_factor_digits[20], 4'd0, product_negative ? 8'd128 : 8'd127};

            // Reduce eight rows to two
            wire [33:0] a_s = row[0] ^ row[1] ^ row[2];
            wire [33:0] a_c = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
            wire [33:0] b_s = row[3] ^ row[4] ^ row[5];
            wire [33:0] b_c = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
            wire [33:0] d_s = a_s ^ a_c ^ b_s;
            wire [33:0] d_c = ((a_s & a_c) | (a_s & b_s) | (a_c & b_s)) << 1;
            wire [33:0] e_s = b_c ^ row[6] ^ row[7];
            wire [33:0] e_c = ((b_c & row[6]) | (b_c & row[7]) | (row[6] & row[7])) << 1;
            wire [33:0] f_s = d_s ^ d_c ^ e_s;
            wire [33:0] f_c = ((d_s & d_c) | (d_s & e_s) | (d_c & e_s)) << 1;

            assign product_sum[34 * i + 33 : 34 * i] = f_s ^ f_c ^ e_c;
            assign product_carry[34 * i + 33 : 34 * i] = ((f_s & f_c) | (f_s & e_c) | (f_c & e_c)) << 1;

            // Clip the unscaled vector for the kept path
            wire keep_above = ~mv[20] & (mv[19:17] != 3'd0);
            wire keep_below = mv[20] & (mv[19:17] != 3'h7);

            assign kept[18 * i + 17 : 18 * i] = keep_above ? 18'h1ffff : (keep_below ? 18'h20000 : mv[17:0]);
        end
    endgenerate

    // Stage 4 registers
    // Carry bits 1:0 of each component are always zero, so they and the sum
    // bits 1:0, which then cannot carry, are not stored.
    reg [63:0] s4_sum;
    reg [63:0] s4_carry;
    reg [35:0] s4_kept;
    reg        s4_keep;

    always @(posedge gated_clk) begin
        s4_sum <= {product_sum[67:36], product_sum[33:2]};
        s4_carry <= {product_carry[67:36], product_carry[33:2]};
        s4_kept <= kept;
        s4_keep <= s3_keep;
    end

    // Resolve, shift by eight and clip
    wire [25:0] high_x;
    wire [25:0] high_y;
    wire [5:0]  fraction_x_unused;
    wire [5:0]  fraction_y_unused;

    assign {high_x, fraction_x_unused} = s4_sum[31:0] + s4_carry[31:0];
    assign {high_y, fraction_y_unused} = s4_sum[63:32] + s4_carry[63:32];

    wire        above_x = ~high_x[25] & (high_x[24:17] != 8'd0);
    wire        below_x = high_x[25] & (high_x[24:17] != 8'hff);
    wire        above_y = ~high_y[25] & (high_y[24:17] != 8'd0);
    wire        below_y = high_y[25] & (high_y[24:17] != 8'hff);
    wire [17:0] clipped_x = above_x ? 18'h1ffff : (below_x ? 18'h20000 : high_x[17:0]);
    wire [17:0] clipped_y = above_y ? 18'h1ffff : (below_y ? 18'h20000 : high_y[17:0]);

    assign mv_out = s4_keep ? s4_kept : {clipped_y, clipped_x};

endmodule
