// Temporal output packer

module sbm_tmv_packer #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 advance,
    input  wire                 take,
    input  wire [LANES*36-1:0]  lane_mv0,
    input  wire [LANES*36-1:0]  lane_mv1,
    input  wire [1:0]           point_lane,
    input  wire [1:0]           pred,
    input  wire                 l0_from_second,
    input  wire                 l1_from_second,
    input  wire [9:0]           x8,
    input  wire [9:0]           y8,
    input  wire                 last,
    input  wire [7:0]           dist0,
    input  wire [7:0]           dist1,
    input  wire                 lt0,
    input  wire                 lt1,
    input  wire                 dmvr,
    input  wire                 parity,
    output wire                 room,

    output wire                 tmv_tvalid,
    input  wire                 tmv_tready,
    output wire [127:0]         tmv_tdata,
    output wire                 tmv_tlast
);

    wire stage_clk;

    sbm_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Take the motion of the 4x4 at the point
    reg        point_valid_q;
    reg [35:0] point_mv0_q;
    reg [35:0] point_mv1_q;
    reg [1:0]  point_pred_q;
    reg [7:0]  point_dist0_q;
    reg [7:0]  point_dist1_q;
    reg [1:0]  point_lt_q;
    reg [21:0] point_place_q;
    reg        point_last_q;

    always @(posedge stage_clk) begin
        point_valid_q <= rst_n && take;
        point_mv0_q <= sbm_pick(lane_mv0, point_lane);
        point_mv1_q <= sbm_pick(lane_mv1, point_lane);
        point_pred_q <= pred;
        point_dist0_q <= pred[0] ? (l0_from_second ? dist1 : dist0) : 8'd0;
        point_dist1_q <= pred[1] ? (l1_from_second ? dist1 : dist0) : 8'd0;
        point_lt_q <= {pred[1] && (l1_from_second ? lt1 : lt0), pred[0] && (l0_from_second ? lt1 : lt0)};
        point_place_q <= {parity, dmvr, y8, x8};
        point_last_q <= last;
    end

    // Compress the vectors
    wire [9:0] l0_x;
    wire [9:0] l0_y;
    wire [9:0] l1_x;
    wire [9:0] l1_y;

    sbm_mv_compress u_compress_l0_x (.value(point_mv0_q[17:0]), .code(l0_x));
    sbm_mv_compress u_compress_l0_y (.value(point_mv0_q[35:18]), .code(l0_y));
    sbm_mv_compress u_compress_l1_x (.value(point_mv1_q[17:0]), .code(l1_x));
    sbm_mv_compress u_compress_l1_y (.value(point_mv1_q[35:18]), .code(l1_y));

    // Build the entry
    // The entry's reserved bits 63:61 are zero, so they are not stored and
    // are added at the port.
    reg        entry_valid_q;
    reg [82:0] entry_q;
    reg        entry_last_q;

    always @(posedge stage_clk) begin
        entry_valid_q <= rst_n && point_valid_q;
        entry_q <= {point_place_q,
                    point_dist1_q, l1_y, l1_x, point_lt_q[1], point_pred_q[1],
                    point_dist0_q, l0_y, l0_x, point_lt_q[0], point_pred_q[0],
                    point_pred_q != 2'd0};
        entry_last_q <= point_last_q;
    end

    // Two-entry output register
    // tmv_data_q drives the port. spare_data_q takes an entry only while the
    // port holds one, and room tells the pipeline that one more entry fits.
    wire push = advance && entry_valid_q;

    reg        out_valid_q;
    reg        spare_valid_q;
    reg [82:0] tmv_data_q;
    reg        tmv_last_q;
    reg [82:0] spare_data_q;
    reg        spare_last_q;

    wire pop = out_valid_q && tmv_tready;
    wire out_from_push = push && (!out_valid_q || pop);
    wire out_from_spare = pop && spare_valid_q;
    wire spare_from_push = push && out_valid_q && !pop;

    wire spare_valid_next = spare_from_push || (spare_valid_q && !pop);

    // Keep spare_valid_q apart from its copies below, as room comes from it
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            out_valid_q <= out_from_push || out_from_spare || (out_valid_q && !pop);
            spare_valid_q <= spare_valid_next;
        end
    end

    // Copy the spare state for the port data select
    // While the spare register is full the port register can only load from
    // it, so the spare state selects the data and tmv_tready only enables the
    // load. Each group of 32 data bits gets its own copy, kept apart in
    // synthesis.
    wire [2:0] spare_select;

    genvar g;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_spare_select
            reg select_q;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    select_q <= 1'b0;
                end else begin
                    select_q <= spare_valid_next;
                end
            end

            assign spare_select[g] = select_q;
        end
    endgenerate

    wire out_clk;
    wire spare_clk;

    sbm_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_from_push || out_from_spare || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    sbm_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_from_push || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge out_clk) begin
        tmv_data_q[31:0] <= spare_select[0] ? spare_data_q[31:0] : entry_q[31:0];
        tmv_data_q[60:32] <= spare_select[1] ? spare_data_q[60:32] : entry_q[60:32];
        tmv_data_q[82:61] <= spare_select[2] ? spare_data_q[82:61] : entry_q[82:61];
        tmv_last_q <= spare_valid_q ? spare_last_q : entry_last_q;
    end

    always @(posedge spare_clk) begin
        spare_data_q <= entry_q;
        spare_last_q <= entry_last_q;
    end

    assign room = !spare_valid_q;
    assign tmv_tvalid = out_valid_q;
    assign tmv_tdata = {42'd0, tmv_data_q[82:61], 3'd0, tmv_data_q[60:0]};
    assign tmv_tlast = tmv_last_q;

    // Select one lane's vector pair
    function [35:0] sbm_pick;
        input [LANES*36-1:0] vectors;
        input [1:0]          lane;
        integer l;
        begin
            sbm_pick = 36'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (lane == l[1:0])
                    sbm_pick = vectors[36 * l +: 36];
            end
        end
    endfunction

endmodule
