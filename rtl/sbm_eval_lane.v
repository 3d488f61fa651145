// Evaluation lane

module sbm_eval_lane #(
    parameter QUADRANT = 4
) (
    input  wire         clk,
    input  wire         enable,
    input  wire         scan_en,
    input  wire [1:0]   quadrant,
    input  wire [127:0] top_left,
    input  wire [95:0]  column_step,
    input  wire [95:0]  row_step,
    output wire [35:0]  mv0,
    output wire [35:0]  mv1
);

    wire lane_clk;

    sbm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Place the 4x4 in its 8x8 block
    // A lane with a fixed quadrant drops the additions it never makes.
    wire [1:0] used_quadrant = (QUADRANT < 4) ? QUADRANT[1:0] : quadrant;

    reg [71:0] result_q;

    // Evaluate L0 x, L0 y, L1 x and L1 y
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_component
            wire signed [31:0] corner = top_left[32 * c +: 32];
            wire signed [23:0] step_right = column_step[24 * c +: 24];
            wire signed [23:0] step_down = row_step[24 * c +: 24];
            wire signed [31:0] right = used_quadrant[0] ? $signed({{6{step_right[23]}}, step_right, 2'b00}) : 32'sd0;
            wire signed [31:0] down = used_quadrant[1] ? $signed({{6{step_down[23]}}, step_down, 2'b00}) : 32'sd0;
            wire signed [31:0] value = corner + right + down;

            // Keep the part above the rounding point
            reg signed [24:0] rounded_q;
            reg               tie_q;

            always @(posedge lane_clk) begin
                rounded_q <= value[31:7];
                tie_q <= (value[6:0] == 7'd0);
            end

            // Take a tie of a value of zero or more back down, then clip
            // The corner carries the +64 of the rounding, so such a tie comes
            // out one too high.
            wire               positive_tie = tie_q && !rounded_q[24] && (rounded_q != 25'sd0);
            wire signed [24:0] rounded = rounded_q - {24'd0, positive_tie};

            always @(posedge lane_clk) begin
                result_q[18 * c +: 18] <= sbm_clip18(rounded);
            end
        end
    endgenerate

    assign mv0 = result_q[35:0];
    assign mv1 = result_q[71:36];

    // Clip to the 18-bit vector range
    function [17:0] sbm_clip18;
        input signed [24:0] value;
        begin
            if (value > 25'sd131071)
                sbm_clip18 = 18'h1ffff;
            else if (value < -25'sd131072)
                sbm_clip18 = 18'h20000;
            else
                sbm_clip18 = value[17:0];
        end
    endfunction

endmodule
