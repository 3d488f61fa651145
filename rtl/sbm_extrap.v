// Affine model extrapolation engine

module sbm_extrap #(
    parameter TAG_BITS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         issue,
    input  wire [TAG_BITS-1:0] issue_tag,
    input  wire [107:0] model_l0,
    input  wire [107:0] model_l1,
    input  wire [2:0]   model_log2w,
    input  wire [2:0]   model_log2h,
    input  wire         model_six,
    input  wire         point_unit,
    input  wire [7:0]   point_x0,
    input  wire [7:0]   point_y0,
    input  wire [7:0]   point_x1,
    input  wire [7:0]   point_y1,
    output wire         result_valid,
    output wire [TAG_BITS-1:0] result_tag,
    output wire [35:0]  result_l0,
    output wire [35:0]  result_l1
);

    genvar k;
    genvar j;
    genvar c;

    // Track jobs through the stages
    reg s1_valid;
    reg s2_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
        end
    end

    // Gate the data stages while idle
    wire gated_clk;

    sbm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (issue | s1_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Shift gradients by 8 - log2 size, taken modulo 8, plus one for four-sample points
    wire [2:0] shift_w = 3'd0 - model_log2w + {2'd0, point_unit};
    wire [2:0] shift_h = 3'd0 - model_log2h + {2'd0, point_unit};
    wire [2:0] shift_b = model_six ? shift_h : shift_w;

    // Gradients and point digits
    wire [99:0] grad_a_next;
    wire [99:0] grad_b_next;
    wire [71:0] base_next;
    wire [23:0] digits_x_next;
    wire [23:0] digits_y_next;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_list
            wire [107:0] model = (k == 0) ? model_l0 : model_l1;
            wire [7:0]   point_x = (k == 0) ? point_x0 : point_x1;
            wire [7:0]   point_y = (k == 0) ? point_y0 : point_y1;
            wire [17:0]  cp0_x = model[17:0];
            wire [17:0]  cp0_y = model[35:18];
            wire [17:0]  cp1_x = model[53:36];
            wire [17:0]  cp1_y = model[71:54];
            wire [17:0]  cp2_x = model[89:72];
            wire [17:0]  cp2_y = model[107:90];

            // Take differences, rotating for the four-parameter model
            wire [18:0] diff_ax = {cp1_x[17], cp1_x} - {cp0_x[17], cp0_x};
            wire [18:0] diff_ay = {cp1_y[17], cp1_y} - {cp0_y[17], cp0_y};
            wire [17:0] minuend_bx = model_six ? cp2_x : cp0_y;
            wire [17:0] subtrahend_bx = model_six ? cp0_x : cp1_y;
            wire [17:0] minuend_by = model_six ? cp2_y : cp1_x;
            wire [17:0] subtrahend_by = model_six ? cp0_y : cp0_x;
            wire [18:0] diff_bx = {minuend_bx[17], minuend_bx} - {subtrahend_bx[17], subtrahend_bx};
            wire [18:0] diff_by = {minuend_by[17], minuend_by} - {subtrahend_by[17], subtrahend_by};

            assign grad_a_next[50 * k + 24 : 50 * k] = {{6{diff_ax[18]}}, diff_ax} << shift_w;
            assign grad_a_next[50 * k + 49 : 50 * k + 25] = {{6{diff_ay[18]}}, diff_ay} << shift_w;
            assign grad_b_next[50 * k + 24 : 50 * k] = {{6{diff_bx[18]}}, diff_bx} << shift_b;
            assign grad_b_next[50 * k + 49 : 50 * k + 25] = {{6{diff_by[18]}}, diff_by} << shift_b;
            assign base_next[36 * k + 35 : 36 * k] = {cp0_y, cp0_x};

            // Encode the points as radix-4 digits
            for (j = 0; j < 4; j = j + 1) begin : g_digit
                wire high_x = point_x[2 * j + 1];
                wire mid_x = point_x[2 * j];
                wire low_x = (j == 0) ? 1'b0 : point_x[2 * j - 1];
                wire high_y = point_y[2 * j + 1];
                wire mid_y = point_y[2 * j];
                wire low_y = (j == 0) ? 1'b0 : point_y[2 * j - 1];
                assign digits_x_next[12 * k + 3 * j] = mid_x ^ low_x;
                assign digits_x_next[12 * k + 3 * j + 1] = (high_x & ~mid_x & ~low_x) | (~high_x & mid_x & low_x);
                assign digits_x_next[12 * k + 3 * j + 2] = high_x & ~(mid_x & low_x);
                assign digits_y_next[12 * k + 3 * j] = mid_y ^ low_y;
                assign digits_y_next[12 * k + 3 * j + 1] = (high_y & ~mid_y & ~low_y) | (~high_y & mid_y & low_y);
                assign digits_y_next[12 * k + 3 * j + 2] = high_y & ~(mid_y & low_y);
            end
        end
    endgenerate

    reg [TAG_BITS-1:0] s1_tag;
    reg [99:0] s1_grad_a;
    reg [99:0] s1_grad_b;
    reg [71:0] s1_base;
    reg [23:0] s1_digits_x;
    reg [23:0] s1_digits_y;

    always @(posedge gated_clk) begin
        s1_tag <= issue_tag;
        s1_grad_a <= grad_a_next;
        s1_grad_b <= grad_b_next;
        s1_base <= base_next;
        s1_digits_x <= digits_x_next;
        s1_digits_y <= digits_y_next;
    end

    // Partial products in carry-save form
    wire [131:0] sum_next;
    wire [131:0] carry_next;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_product
            wire [11:0] digits_a = s1_digits_x[12 * (c / 2) + 11 : 12 * (c / 2)];
            wire [11:0] digits_b = s1_digits_y[12 * (c / 2) + 11 : 12 * (c / 2)];
            wire [24:0] grad_a_short = s1_grad_a[25 * c + 24 : 25 * c];
            wire [24:0] grad_b_short = s1_grad_b[25 * c + 24 : 25 * c];
            wire [17:0] base = s1_base[18 * c + 17 : 18 * c];
            wire [32:0] grad_a = {{8{grad_a_short[24]}}, grad_a_short};
            wire [32:0] grad_b = {{8{grad_b_short[24]}}, grad_b_short};
            wire [32:0] row [0:9];
            wire [32:0] signed_a [0:3];
            wire [32:0] signed_b [0:3];

            // Select each digit's multiple and invert negative ones
            for (j = 0; j < 4; j = j + 1) begin : g_multiple
                wire [32:0] magnitude_a = digits_a[3 * j + 1] ? (grad_a << 1) : (digits_a[3 * j] ? grad_a : 33'd0);
                wire [32:0] magnitude_b = digits_b[3 * j + 1] ? (grad_b << 1) : (digits_b[3 * j] ? grad_b : 33'd0);
                assign signed_a[j] = (digits_a[3 * j + 2] ? ~magnitude_a : magnitude_a) << (2 * j);
                assign signed_b[j] = (digits_b[3 * j + 2] ? ~magnitude_b : magnitude_b) << (2 * j);
            end

            // Place each negation bit in the free low bits of the next row
            assign row[0] = signed_a[0];
            assign row[1] = signed_a[1] | {32'd0, digits_a[2]};
            assign row[2] = signed_a[2] | {30'd0, digits_a[5], 2'd0};
            assign row[3] = signed_a[3] | {28'd0, digits_a[8], 4'd0};
            assign row[4] = signed_b[0];
            assign row[5] = signed_b[1] | {32'd0, digits_b[2]};
            assign row[6] = signed_b[2] | {30'd0, digits_b[5], 2'd0};
            assign row[7] = signed_b[3] | {28'd0, digits_b[8], 4'd0};
            assign row[8] = {{8{base[17]}}, base, digits_a[11], 6'b111111};
            assign row[9] = {26'd0, digits_b[11], 6'd0};

            // Reduce ten rows to two, the last a single bit
            wire [32:0] a_s = row[0] ^ row[1] ^ row[2];
            wire [32:0] a_c = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
            wire [32:0] b_s = row[3] ^ row[4] ^ row[5];
            wire [32:0] b_c = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
            wire [32:0] c_s = row[6] ^ row[7] ^ row[8];
            wire [32:0] c_c = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;
            wire [32:0] d_s = a_s ^ a_c ^ b_s;
            wire [32:0] d_c = ((a_s & a_c) | (a_s & b_s) | (a_c & b_s)) << 1;
            wire [32:0] e_s = b_c ^ c_s ^ c_c;
            wire [32:0] e_c = ((b_c & c_s) | (b_c & c_c) | (c_s & c_c)) << 1;
            wire [32:0] f_s = d_s ^ d_c ^ e_s;
            wire [32:0] f_c = ((d_s & d_c) | (d_s & e_s) | (d_c & e_s)) << 1;
            wire [32:0] g_s = f_s ^ f_c ^ e_c;
            wire [32:0] g_c = ((f_s & f_c) | (f_s & e_c) | (f_c & e_c)) << 1;

            assign sum_next[33 * c + 32 : 33 * c] = g_s ^ g_c ^ row[9];
            assign carry_next[33 * c + 32 : 33 * c] = ((g_s & g_c) | (g_s & row[9]) | (g_c & row[9])) << 1;
        end
    endgenerate

    // Carry bits 2:0 of each component are always zero, so they are not
    // stored.
    reg [TAG_BITS-1:0] s2_tag;
    reg [131:0] s2_sum;
    reg [119:0] s2_carry;

    always @(posedge gated_clk) begin
        s2_tag <= s1_tag;
        s2_sum <= sum_next;
        s2_carry <= {carry_next[131:102], carry_next[98:69], carry_next[65:36], carry_next[32:3]};
    end

    // Resolve, round half toward zero and clip
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_resolve
            wire [32:0] total = s2_sum[33 * c + 32 : 33 * c] + {s2_carry[30 * c + 29 : 30 * c], 3'd0};
            wire [25:0] high = total[32:7];

            // Add one more to a negative half, since the offset of 63 rounds halves down
            wire        bump = high[25] & (&total[6:0]);
            wire [17:0] bumped = high[17:0] + 18'd1;

            // The bump never moves a value across a clip limit, so the limits use the unbumped value
            wire        above = ~high[25] & (high[24:17] != 8'd0);
            wire        below = high[25] & (high[24:17] != 8'hff);
            wire [17:0] clipped = above ? 18'h1ffff : (below ? 18'h20000 : (bump ? bumped : high[17:0]));

            if (c < 2) begin : g_l0
                assign result_l0[18 * c + 17 : 18 * c] = clipped;
            end else begin : g_l1
                assign result_l1[18 * (c - 2) + 17 : 18 * (c - 2)] = clipped;
            end
        end
    endgenerate

    assign result_valid = s2_valid;
    assign result_tag = s2_tag;

endmodule
