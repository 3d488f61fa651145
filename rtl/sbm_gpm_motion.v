// GPM stored motion of one 4x4

module sbm_gpm_motion #(
    parameter OFFSET_REGISTERED = 0
) (
    input  wire [2:0]  log2w,
    input  wire [2:0]  log2h,
    input  wire [4:0]  sub_x,
    input  wire [4:0]  sub_y,
    input  wire [87:0] gpm,
    input  wire [7:0]  weights_in,
    input  wire [27:0] offset_in,
    input  wire [42:0] bounds_in,
    output wire [1:0]  pred,
    output wire [35:0] mv0,
    output wire [35:0] mv1,
    output wire [3:0]  ref0,
    output wire [3:0]  ref1,
    output wire        second0,
    output wire        second1,
    output wire [50:0] line,
    output wire [27:0] offset
);

    // Beat fields
    wire [35:0] first_mv = gpm[35:0];
    wire [3:0]  first_ref = gpm[39:36];
    wire        first_list = gpm[40];
    wire [35:0] second_mv = gpm[76:41];
    wire [3:0]  second_ref = gpm[80:77];
    wire        second_list = gpm[81];
    wire [5:0]  partition = gpm[87:82];

    // Look up angle and distance of the partition index
    reg [4:0] angle;
    reg [1:0] distance;

    always @(*) begin
        case (partition)
            6'd0:  begin angle = 5'd0;  distance = 2'd1; end
            6'd1:  begin angle = 5'd0;  distance = 2'd3; end
            6'd2:  begin angle = 5'd2;  distance = 2'd0; end
            6'd3:  begin angle = 5'd2;  distance = 2'd1; end
            6'd4:  begin angle = 5'd2;  distance = 2'd2; end
            6'd5:  begin angle = 5'd2;  distance = 2'd3; end
            6'd6:  begin angle = 5'd3;  distance = 2'd0; end
            6'd7:  begin angle = 5'd3;  distance = 2'd1; end
            6'd8:  begin angle = 5'd3;  distance = 2'd2; end
            6'd9:  begin angle = 5'd3;  distance = 2'd3; end
            6'd10: begin angle = 5'd4;  distance = 2'd0; end
            6'd11: begin angle = 5'd4;  distance = 2'd1; end
            6'd12: begin angle = 5'd4;  distance = 2'd2; end
            6'd13: begin angle = 5'd4;  distance = 2'd3; end
            6'd14: begin angle = 5'd5;  distance = 2'd0; end
            6'd15: begin angle = 5'd5;  distance = 2'd1; end
            6'd16: begin angle = 5'd5;  distance = 2'd2; end
            6'd17: begin angle = 5'd5;  distance = 2'd3; end
            6'd18: begin angle = 5'd8;  distance = 2'd1; end
            6'd19: begin angle = 5'd8;  distance = 2'd3; end
            6'd20: begin angle = 5'd11; distance = 2'd0; end
            6'd21: begin angle = 5'd11; distance = 2'd1; end
            6'd22: begin angle = 5'd11; distance = 2'd2; end
            6'd23: begin angle = 5'd11; distance = 2'd3; end
            6'd24: begin angle = 5'd12; distance = 2'd0; end
            6'd25: begin angle = 5'd12; distance = 2'd1; end
            6'd26: begin angle = 5'd12; distance = 2'd2; end
            6'd27: begin angle = 5'd12; distance = 2'd3; end
            6'd28: begin angle = 5'd13; distance = 2'd0; end
            6'd29: begin angle = 5'd13; distance = 2'd1; end
            6'd30: begin angle = 5'd13; distance = 2'd2; end
            6'd31: begin angle = 5'd13; distance = 2'd3; end
            6'd32: begin angle = 5'd14; distance = 2'd0; end
            6'd33: begin angle = 5'd14; distance = 2'd1; end
            6'd34: begin angle = 5'd14; distance = 2'd2; end
            6'd35: begin angle = 5'd14; distance = 2'd3; end
            6'd36: begin angle = 5'd16; distance = 2'd1; end
            6'd37: begin angle = 5'd16; distance = 2'd3; end
            6'd38: begin angle = 5'd18; distance = 2'd1; end
            6'd39: begin angle = 5'd18; distance = 2'd2; end
            6'd40: begin angle = 5'd18; distance = 2'd3; end
            6'd41: begin angle = 5'd19; distance = 2'd1; end
            6'd42: begin angle = 5'd19; distance = 2'd2; end
            6'd43: begin angle = 5'd19; distance = 2'd3; end
            6'd44: begin angle = 5'd20; distance = 2'd1; end
            6'd45: begin angle = 5'd20; distance = 2'd2; end
            6'd46: begin angle = 5'd20; distance = 2'd3; end
            6'd47: begin angle = 5'd21; distance = 2'd1; end
            6'd48: begin angle = 5'd21; distance = 2'd2; end
            6'd49: begin angle = 5'd21; distance = 2'd3; end
            6'd50: begin angle = 5'd24; distance = 2'd1; end
            6'd51: begin angle = 5'd24; distance = 2'd3; end
            6'd52: begin angle = 5'd27; distance = 2'd1; end
            6'd53: begin angle = 5'd27; distance = 2'd2; end
            6'd54: begin angle = 5'd27; distance = 2'd3; end
            6'd55: begin angle = 5'd28; distance = 2'd1; end
            6'd56: begin angle = 5'd28; distance = 2'd2; end
            6'd57: begin angle = 5'd28; distance = 2'd3; end
            6'd58: begin angle = 5'd29; distance = 2'd1; end
            6'd59: begin angle = 5'd29; distance = 2'd2; end
            6'd60: begin angle = 5'd29; distance = 2'd3; end
            6'd61: begin angle = 5'd30; distance = 2'd1; end
            6'd62: begin angle = 5'd30; distance = 2'd2; end
            default: begin angle = 5'd30; distance = 2'd3; end
        endcase
    end

    // Look up the displacement of each direction
    wire [4:0] angle_y = angle + 5'd8;
    wire [3:0] weight_x = sbm_displacement(angle);
    wire [3:0] weight_y = sbm_displacement(angle_y);

    // Place the split line
    wire        flip = (angle >= 5'd13) && (angle <= 5'd27);
    wire        split_vertical = (angle[3:0] == 4'd8) || ((angle[3:0] != 4'd0) && (log2h >= log2w));
    wire        split_down = angle[4];
    wire [5:0]  width_part = {distance, 4'd0} >> (3'd7 - log2w);
    wire [5:0]  height_part = {distance, 4'd0} >> (3'd7 - log2h);
    wire signed [10:0] shift_x = split_vertical ? 11'sd0 : $signed({4'd0, width_part, 1'b0});
    wire signed [10:0] shift_y = split_vertical ? $signed({4'd0, height_part, 1'b0}) : 11'sd0;
    wire signed [10:0] corner_x = 11'sd5 - $signed(11'd1 << log2w);
    wire signed [10:0] corner_y = 11'sd5 - $signed(11'd1 << log2h);
    wire signed [10:0] start_x = split_down ? corner_x - shift_x : corner_x + shift_x;
    wire signed [10:0] start_y = split_down ? corner_y - shift_y : corner_y + shift_y;
    wire signed [13:0] line_offset = sbm_scale(start_x, weight_x) + sbm_scale(start_y, weight_y);

    // Turn the line into bounds on eight times the point's displacement
    // A point with displacement v has motionIdx = 8 * v + line_offset, so the
    // three comparisons become bounds on 8 * v and each 4x4 needs one addition.
    // The two lower bounds are kept one lower, in place of the one that their
    // comparisons would subtract.
    wire signed [13:0] near_high = 14'sd31 - line_offset;
    wire signed [13:0] near_low = -14'sd32 - line_offset;
    wire signed [13:0] above_low = 14'sd0 - line_offset;

    assign line = {flip, weight_x, weight_y, near_high, near_low, above_low};

    // Read the line back
    // The whole lookup does not fit one cycle, so the caller registers the
    // line: its weights (line bits 49:42) arrive on weights_in, its flip and
    // bounds (line bits 50 and 41:0) on bounds_in.
    wire [3:0]         used_weight_x = weights_in[7:4];
    wire [3:0]         used_weight_y = weights_in[3:0];
    wire               used_flip = bounds_in[42];
    wire signed [13:0] used_near_high = bounds_in[41:28];
    wire signed [13:0] used_near_low = bounds_in[27:14];
    wire signed [13:0] used_above_low = bounds_in[13:0];

    // Form minus eight times each term as an inverted value and a carry
    wire [13:0] lower_x = sbm_lower(sub_x, used_weight_x);
    wire [13:0] lower_y = sbm_lower(sub_y, used_weight_y);
    wire [13:0] carry_xy = {13'd0, sbm_lower_carry(used_weight_x)} + {13'd0, sbm_lower_carry(used_weight_y)};

    // Compare the point with the three bounds, one sum each
    // With OFFSET_REGISTERED, a caller that cannot fit the lookup in one cycle
    // takes the point's terms on offset, in carry-save form, and gives them
    // back a cycle later on offset_in. Otherwise each bound takes the terms
    // in one sum.
    wire [13:0] high_margin;
    wire [13:0] low_margin;
    wire [13:0] above_margin;

    generate
        if (OFFSET_REGISTERED) begin : g_registered
            wire [27:0] high_terms = sbm_carry_save(used_near_high, offset_in[13:0], offset_in[27:14]);
            wire [27:0] low_terms = sbm_carry_save(used_near_low, offset_in[13:0], offset_in[27:14]);
            wire [27:0] above_terms = sbm_carry_save(used_above_low, offset_in[13:0], offset_in[27:14]);

            assign offset = sbm_carry_save(lower_x, lower_y, carry_xy);
            assign high_margin = high_terms[13:0] + high_terms[27:14];
            assign low_margin = low_terms[13:0] + low_terms[27:14];
            assign above_margin = above_terms[13:0] + above_terms[27:14];
        end else begin : g_whole
            wire [27:0] offset_in_unused = offset_in;

            assign offset = 28'd0;
            assign high_margin = used_near_high + lower_x + lower_y + carry_xy;
            assign low_margin = used_near_low + lower_x + lower_y + carry_xy;
            assign above_margin = used_above_low + lower_x + lower_y + carry_xy;
        end
    endgenerate
    wire [38:0] margin_unused = {high_margin[12:0], low_margin[12:0], above_margin[12:0]};

    // Classify the 4x4
    wire near_line = !high_margin[13] && low_margin[13];
    wire on_second = !above_margin[13] ? !used_flip : used_flip;
    wire use_both = near_line && (first_list != second_list);
    wire use_first = !near_line && !on_second;

    // Route the partitions to their lists
    wire first_l0 = (use_first || use_both) && !first_list;
    wire first_l1 = (use_first || use_both) && first_list;
    wire second_l0 = !use_first && !second_list;
    wire second_l1 = !use_first && second_list;

    assign pred = {first_l1 || second_l1, first_l0 || second_l0};
    assign mv0 = first_l0 ? first_mv : (second_l0 ? second_mv : 36'd0);
    assign mv1 = first_l1 ? first_mv : (second_l1 ? second_mv : 36'd0);
    assign ref0 = first_l0 ? first_ref : (second_l0 ? second_ref : 4'd15);
    assign ref1 = first_l1 ? first_ref : (second_l1 ? second_ref : 4'd15);
    assign second0 = second_l0;
    assign second1 = second_l1;

    // Reduce three 14-bit addends to a sum and a carry word
    function [27:0] sbm_carry_save;
        input [13:0] a;
        input [13:0] b;
        input [13:0] c;
        reg   [12:0] majority;
        begin
            majority = (a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]);
            sbm_carry_save = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    // Minus eight times a 4x4 index times a displacement, less its carry
    function [13:0] sbm_lower;
        input [4:0] index;
        input [3:0] weight;
        reg   [13:0] scaled;
        begin
            scaled = {6'd0, index, 3'd0} << (weight[2:0] - 3'd1);
            if (weight[2:0] == 3'd0)
                sbm_lower = 14'd0;
            else if (weight[3])
                sbm_lower = scaled;
            else
                sbm_lower = ~scaled;
        end
    endfunction

    function sbm_lower_carry;
        input [3:0] weight;
        begin
            sbm_lower_carry = (weight[2:0] != 3'd0) && !weight[3];
        end
    endfunction

    // Displacement as a sign and a shift code: 0 for zero, k for 1 << (k - 1)
    function [3:0] sbm_displacement;
        input [4:0] index;
        begin
            case (index)
                5'd0, 5'd1, 5'd2, 5'd3:        sbm_displacement = 4'b0100;
                5'd4, 5'd5:                    sbm_displacement = 4'b0011;
                5'd6:                          sbm_displacement = 4'b0010;
                5'd7:                          sbm_displacement = 4'b0001;
                5'd8:                          sbm_displacement = 4'b0000;
                5'd9:                          sbm_displacement = 4'b1001;
                5'd10:                         sbm_displacement = 4'b1010;
                5'd11, 5'd12:                  sbm_displacement = 4'b1011;
                5'd13, 5'd14, 5'd15, 5'd16:    sbm_displacement = 4'b1100;
                5'd17, 5'd18, 5'd19:           sbm_displacement = 4'b1100;
                5'd20, 5'd21:                  sbm_displacement = 4'b1011;
                5'd22:                         sbm_displacement = 4'b1010;
                5'd23:                         sbm_displacement = 4'b1001;
                5'd24:                         sbm_displacement = 4'b0000;
                5'd25:                         sbm_displacement = 4'b0001;
                5'd26:                         sbm_displacement = 4'b0010;
                5'd27, 5'd28:                  sbm_displacement = 4'b0011;
                default:                       sbm_displacement = 4'b0100;
            endcase
        end
    endfunction

    // Multiply by a displacement
    function signed [13:0] sbm_scale;
        input signed [10:0] value;
        input [3:0] weight;
        reg signed [13:0] shifted;
        begin
            shifted = $signed({{3{value[10]}}, value}) <<< (weight[2:0] - 3'd1);
            if (weight[2:0] == 3'd0)
                sbm_scale = 14'sd0;
            else if (weight[3])
                sbm_scale = -shifted;
            else
                sbm_scale = shifted;
        end
    endfunction

endmodule
