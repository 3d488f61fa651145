// Subblock merge list builder

module sbm_list_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         pic_affine,
    input  wire         pic_six,
    input  wire         pic_sbtmvp,
    input  wire         pic_temporal,
    input  wire [2:0]   pic_max_cand,
    input  wire [15:0]  pic_poc,
    input  wire         sl_b,
    input  wire         sl_col_from_l0,
    input  wire [3:0]   sl_col_ref_idx,
    input  wire [14:0]  sl_lt_l0,
    input  wire [14:0]  sl_lt_l1,
    input  wire [239:0] sl_poc_l0,
    input  wire [239:0] sl_poc_l1,

    input  wire         cu_start,
    input  wire [2:0]   cu_type,
    input  wire [10:0]  cu_x4,
    input  wire [10:0]  cu_y4,
    input  wire [2:0]   cu_log2w,
    input  wire [2:0]   cu_log2h,
    input  wire [2:0]   cu_merge_idx,
    input  wire         cu_dmvr,
    input  wire [115:0] cu_mv0,
    input  wire [111:0] cu_mv1,

    input  wire         nb_valid,
    input  wire         nb_last,
    input  wire [3:0]   nb_sel,
    input  wire         nb_avail,
    input  wire         nb_above,
    input  wire [2:0]   nb_type,
    input  wire [7:0]   nb_dx,
    input  wire [6:0]   nb_dy,
    input  wire [2:0]   nb_log2w,
    input  wire [2:0]   nb_log2h,
    input  wire [1:0]   nb_pred,
    input  wire [3:0]   nb_ref0,
    input  wire [3:0]   nb_ref1,
    input  wire [2:0]   nb_bcw,
    input  wire [1:0]   nb_fb,
    input  wire         nb_six,
    input  wire [35:0]  nb_mv0,
    input  wire [35:0]  nb_mv1,
    input  wire [107:0] nb_cp0,
    input  wire [107:0] nb_cp1,

    output reg          temp_mv_valid,
    output reg  [35:0]  temp_mv,
    input  wire         centre_valid,
    input  wire [1:0]   centre_pred,
    input  wire         corner_valid,
    input  wire [1:0]   corner_pred,
    input  wire [35:0]  corner_mv0,
    input  wire [35:0]  corner_mv1,
    input  wire         centre_idle,
    input  wire         col_room,

    input  wire         rec_room,
    output wire         rec_valid,
    output reg  [2:0]   rec_cu_type,
    output reg  [10:0]  rec_x4,
    output reg  [10:0]  rec_y4,
    output reg  [2:0]   rec_log2w,
    output reg  [2:0]   rec_log2h,
    output reg  [2:0]   rec_cand,
    output reg  [2:0]   rec_index,
    output reg  [2:0]   rec_comb,
    output reg          rec_six,
    output reg  [1:0]   rec_pred,
    output reg  [3:0]   rec_ref0,
    output reg  [3:0]   rec_ref1,
    output reg  [2:0]   rec_bcw,
    output wire [107:0] rec_cp0,
    output wire [107:0] rec_cp1,
    output reg  [87:0]  rec_gpm,
    output reg          rec_dmvr,
    output reg  [7:0]   rec_dist0,
    output reg  [7:0]   rec_dist1,
    output reg          rec_lt0,
    output reg          rec_lt1,
    output wire         err_bad_index
);

    // Neighbour beats
    localparam [3:0] SEL_A0 = 4'd0;
    localparam [3:0] SEL_A1 = 4'd1;
    localparam [3:0] SEL_A2 = 4'd2;
    localparam [3:0] SEL_B0 = 4'd3;
    localparam [3:0] SEL_B1 = 4'd4;
    localparam [3:0] SEL_B2 = 4'd5;
    localparam [3:0] SEL_B3 = 4'd6;
    localparam [3:0] SEL_BL = 4'd7;
    localparam [3:0] SEL_BR = 4'd8;

    // Candidate types on the record
    localparam [2:0] CAND_SBTMVP = 3'd0;
    localparam [2:0] CAND_LEFT = 3'd1;
    localparam [2:0] CAND_ABOVE = 3'd2;
    localparam [2:0] CAND_CONSTRUCTED = 3'd3;
    localparam [2:0] CAND_ZERO = 3'd4;
    localparam [2:0] CAND_AMVP = 3'd5;

    genvar k;

    // CU in flight

    reg  busy;
    reg  rec_pending;
    reg  generation;
    wire merge_cu = (cu_type == 3'd2);
    wire beat = nb_valid & busy & merge_cu;

    // Hold the record until the CU's last beat, so that no beat of it is left for the next CU
    reg  beats_done;

    // An 8x8 SbTMVP record also waits for the centre vectors, which commit stores as its motion
    reg  centre_asked;
    reg  rec_single;
    wire single_ready = ~rec_single | (centre_asked & centre_idle);

    assign rec_valid = rec_pending & beats_done & rec_room & col_room & single_ready;

    // CU size in 4x4 units
    wire [7:0] w4 = 8'd1 << (cu_log2w - 3'd2);
    wire [7:0] h4 = 8'd1 << (cu_log2h - 3'd2);

    // Register the CU size for the neighbour beats
    // The first beat arrives three cycles after cu_start, and the size reaches
    // the vector engine's point through the beat's offsets.
    // Only bits 6:0 of the neighbour offsets are used, so bit 7 is not
    // stored.
    reg [6:0] beat_w4;
    reg [6:0] beat_h4;

    always @(posedge clk) begin
        if (cu_start) begin
            beat_w4 <= w4[6:0];
            beat_h4 <= h4[6:0];
        end
    end

    // Position of each neighbour 4x4 relative to the CU, in 4x4 units
    reg [7:0] rel_x;
    reg [7:0] rel_y;

    always @(*) begin
        rel_x = 8'd0;
        rel_y = 8'hff;
        case (nb_sel)
            SEL_A0: begin
                rel_x = 8'hff;
                rel_y = {1'b0, beat_h4};
            end
            SEL_A1: begin
                rel_x = 8'hff;
                rel_y = {1'b0, beat_h4} - 8'd1;
            end
            SEL_A2: begin
                rel_x = 8'hff;
                rel_y = 8'd0;
            end
            SEL_B0: begin
                rel_x = {1'b0, beat_w4};
            end
            SEL_B1: begin
                rel_x = {1'b0, beat_w4} - 8'd1;
            end
            SEL_B2: begin
                rel_x = 8'hff;
            end
            default: begin
                rel_x = 8'd0;
            end
        endcase
    end

    wire is_a0 = beat & (nb_sel == SEL_A0);
    wire is_a1 = beat & (nb_sel == SEL_A1);
    wire is_a2 = beat & (nb_sel == SEL_A2);
    wire is_b0 = beat & (nb_sel == SEL_B0);
    wire is_b1 = beat & (nb_sel == SEL_B1);
    wire is_b2 = beat & (nb_sel == SEL_B2);
    wire is_b3 = beat & (nb_sel == SEL_B3);
    wire is_bl = beat & (nb_sel == SEL_BL);
    wire is_br = beat & (nb_sel == SEL_BR);

    wire nb_affine = nb_avail & (nb_type == 3'd2);
    wire nb_affine_here = nb_affine & ~nb_above;

    // Affine owners of the inherited candidates

    reg         left_found;
    reg         above_done;
    reg         above_found;

    reg [107:0] left_cp0;
    reg [107:0] left_cp1;
    reg [7:0]   left_dx;
    reg [6:0]   left_dy;
    reg [2:0]   left_log2w;
    reg [2:0]   left_log2h;
    reg         left_six;
    reg [1:0]   left_pred;
    reg [3:0]   left_ref0;
    reg [3:0]   left_ref1;
    reg [2:0]   left_bcw;

    reg [71:0]  above_cp0;
    reg [71:0]  above_cp1;
    reg [71:0]  above_cp2;
    reg [7:0]   above_dx;
    reg [6:0]   above_dy;
    reg [2:0]   above_log2w;
    reg [2:0]   above_log2h;
    reg         above_six;
    reg         above_row;
    reg [1:0]   above_fb;
    reg [1:0]   above_pred;
    reg [3:0]   above_ref0;
    reg [3:0]   above_ref1;
    reg [2:0]   above_bcw;

    // Take the first affine owner of A0, A1 and of B0, B1, B2
    // A1 arrives before A0, so an affine A0 replaces an A1 owner already loaded.
    wire        load_left = (is_a0 | is_a1) & nb_affine;
    wire        left_final = is_a0 & (nb_affine | left_found);
    wire        left_final_six = nb_affine ? nb_six : left_six;
    wire        load_above = (is_b0 | ((is_b1 | is_b2) & ~above_found)) & nb_affine;

    // Gate the owner registers, whose first two above points may also come from the bottom 4x4s
    wire left_clk;
    wire above_clk;
    wire above_left_clk;
    wire above_right_clk;
    wire load_bottom_left = is_bl & above_row;
    wire load_bottom_right = is_br & above_row;

    sbm_clock_gate u_left_gate (
        .clk         (clk),
        .enable      (load_left | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (left_clk)
    );

    sbm_clock_gate u_above_gate (
        .clk         (clk),
        .enable      (load_above | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (above_clk)
    );

    sbm_clock_gate u_above_left_gate (
        .clk         (clk),
        .enable      (load_above | load_bottom_left | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (above_left_clk)
    );

    sbm_clock_gate u_above_right_gate (
        .clk         (clk),
        .enable      (load_above | load_bottom_right | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (above_right_clk)
    );

    always @(posedge left_clk) begin
        left_cp0 <= nb_cp0;
        left_cp1 <= nb_cp1;
        left_dx <= nb_dx;
        left_dy <= nb_dy;
        left_log2w <= nb_log2w;
        left_log2h <= nb_log2h;
        left_six <= nb_six;
        left_pred <= nb_pred;
        left_ref0 <= nb_ref0;
        left_ref1 <= nb_ref1;
        left_bcw <= nb_bcw;
    end

    always @(posedge above_clk) begin
        above_cp2 <= {nb_cp1[107:72], nb_cp0[107:72]};
        above_dx <= nb_dx;
        above_dy <= nb_dy;
        above_log2w <= nb_log2w;
        above_log2h <= nb_log2h;
        above_six <= nb_six;
        above_row <= nb_above;
        above_fb <= nb_fb;
        above_pred <= nb_pred;
        above_ref0 <= nb_ref0;
        above_ref1 <= nb_ref1;
        above_bcw <= nb_bcw;
    end

    always @(posedge above_left_clk) begin
        above_cp0 <= load_above ? {nb_cp1[35:0], nb_cp0[35:0]} : {nb_mv1, nb_mv0};
    end

    always @(posedge above_right_clk) begin
        above_cp1 <= load_above ? {nb_cp1[71:36], nb_cp0[71:36]} : {nb_mv1, nb_mv0};
    end

    // Unpack the owners' models per list
    wire [107:0] left_model_l0 = left_cp0;
    wire [107:0] left_model_l1 = left_cp1;
    wire [107:0] above_model_l0 = {above_cp2[35:0], above_cp1[35:0], above_cp0[35:0]};
    wire [107:0] above_model_l1 = {above_cp2[71:36], above_cp1[71:36], above_cp0[71:36]};

    // Constructed corners, each from the first available neighbour of its group

    reg        cp1_done;
    reg        cp1_avail;
    reg [1:0]  cp1_pred;
    reg [3:0]  cp1_ref0;
    reg [3:0]  cp1_ref1;
    reg [2:0]  cp1_bcw;
    reg        cp1_ready;
    reg [71:0] cp1_mv;

    reg        cp2_done;
    reg        cp2_avail;
    reg [1:0]  cp2_pred;
    reg [3:0]  cp2_ref0;
    reg [3:0]  cp2_ref1;
    reg [2:0]  cp2_bcw;
    reg        cp2_ready;
    reg [71:0] cp2_mv;

    reg        cp3_done;
    reg        cp3_avail;
    reg [1:0]  cp3_pred;
    reg [3:0]  cp3_ref0;
    reg [3:0]  cp3_ref1;
    reg        cp3_ready;
    reg [71:0] cp3_mv;

    reg        cp4_done;
    reg [1:0]  cp4_pred;
    reg [71:0] cp4_mv;

    // B0 is held until B1 shows whether it is used, and A0 is taken only when A1 is missing
    wire take_cp1 = ((is_b2 | is_b3) & nb_avail & ~cp1_done) | (is_a2 & ~cp1_done);
    wire take_cp2 = is_b0 | (is_b1 & nb_avail);
    wire take_cp3 = is_a1 | (is_a0 & ~cp3_avail);

    // Affine owners in the horizon need their 4x4 vector computed
    wire job_cp1 = take_cp1 & nb_affine_here;
    wire job_cp2 = is_b1 & nb_affine_here;
    wire job_cp3 = take_cp3 & nb_affine_here;
    wire defer_cp2 = is_b1 & ~nb_avail & cp2_avail & ~cp2_ready;

    // Vector engine on neighbour beats

    wire       vector_issue = job_cp1 | job_cp2 | job_cp3;
    wire [1:0] vector_target = job_cp3 ? 2'd3 : (job_cp2 ? 2'd2 : 2'd1);

    // Point the 4x4 within its owner in two-sample units, at its centre when the list fell back
    wire [7:0] beat_inner_x = rel_x - nb_dx;
    wire [7:0] beat_inner_y = rel_y - {nb_dy[6], nb_dy};
    wire [7:0] beat_odd_x = {beat_inner_x[6:0], 1'b1};
    wire [7:0] beat_odd_y = {beat_inner_y[6:0], 1'b1};
    wire [7:0] beat_centre_x = 8'd1 << (nb_log2w - 3'd2);
    wire [7:0] beat_centre_y = 8'd1 << (nb_log2h - 3'd2);
    wire [1:0] beat_inner_unused = {beat_inner_x[7], beat_inner_y[7]};

    wire        vector_valid;
    wire [2:0]  vector_result_tag;
    wire [35:0] vector_l0;
    wire [35:0] vector_l1;

    sbm_extrap #(
        .TAG_BITS (3)
    ) u_extrap_vector (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue        (vector_issue),
        .issue_tag    ({generation, vector_target}),
        .model_l0     (nb_cp0),
        .model_l1     (nb_cp1),
        .model_log2w  (nb_log2w),
        .model_log2h  (nb_log2h),
        .model_six    (nb_six),
        .point_unit   (1'b0),
        .point_x0     (nb_fb[0] ? beat_centre_x : beat_odd_x),
        .point_y0     (nb_fb[0] ? beat_centre_y : beat_odd_y),
        .point_x1     (nb_fb[1] ? beat_centre_x : beat_odd_x),
        .point_y1     (nb_fb[1] ? beat_centre_y : beat_odd_y),
        .result_valid (vector_valid),
        .result_tag   (vector_result_tag),
        .result_l0    (vector_l0),
        .result_l1    (vector_l1)
    );

    // Inherit engine on the owner registers

    // Order jobs by the B0 vector, then left and above corners
    reg  [6:0] pending_job;
    reg  [5:0] done_corner;
    reg        job_issue;
    reg  [3:0] job_tag;
    reg  [107:0] job_model_l0;
    reg  [107:0] job_model_l1;
    reg  [2:0] job_log2w;
    reg  [2:0] job_log2h;
    reg        job_six;
    reg        job_unit;
    reg  [7:0] job_x0;
    reg  [7:0] job_y0;
    reg  [7:0] job_x1;
    reg  [7:0] job_y1;

    // Queue corners 0 and 1, and corner 2 for a six-parameter owner
    wire [6:0] queue_job = {{3{load_above & ~nb_above & pic_affine}} & {nb_six, 2'b11}, 4'd0} |
                           {{3{load_bottom_right & pic_affine}} & {above_six, 2'b11}, 4'd0} |
                           {3'd0, {3{left_final & pic_affine}} & {left_final_six, 2'b11}, 1'b0} |
                           {6'd0, defer_cp2};
    wire [6:0] pick = pending_job & ~(pending_job - 7'd1);
    wire       pick_above = pick[0] | (pick[6:4] != 3'd0);
    wire       pick_vector = pick[0];
    wire [1:0] pick_corner = pick_vector ? 2'd3 : ((pick[2] | pick[5]) ? 2'd1 : ((pick[3] | pick[6]) ? 2'd2 : 2'd0));

    // Point the corners in four-sample units
    // An owner above the CTU row is referred to the CU's top edge, as its bottom 4x4s define the model.
    wire [7:0] pick_dx = pick_above ? above_dx : left_dx;
    wire [7:0] pick_dy = pick_above ? (above_row ? 8'd0 : {above_dy[6], above_dy}) : {left_dy[6], left_dy};
    wire [7:0] corner_x = (pick_corner == 2'd1) ? (w4 - pick_dx) : (8'd0 - pick_dx);
    wire [7:0] corner_y = (pick_corner == 2'd2) ? (h4 - pick_dy) : (8'd0 - pick_dy);

    // Point the held vector at B0 in two-sample units
    wire [7:0] held_inner_x = w4 - above_dx;
    wire [7:0] held_inner_y = 8'hff - {above_dy[6], above_dy};
    wire [7:0] held_odd_x = {held_inner_x[6:0], 1'b1};
    wire [7:0] held_odd_y = {held_inner_y[6:0], 1'b1};
    wire [2:0] pick_log2w = pick_above ? above_log2w : left_log2w;
    wire [2:0] pick_log2h = pick_above ? above_log2h : left_log2h;
    wire [1:0] pick_fb = above_fb;
    wire [7:0] held_centre_x = 8'd1 << (pick_log2w - 3'd2);
    wire [7:0] held_centre_y = 8'd1 << (pick_log2h - 3'd2);
    wire [1:0] held_inner_unused = {held_inner_x[7], held_inner_y[7]};

    always @(posedge clk) begin
        if (!rst_n) begin
            job_issue <= 1'b0;
        end else begin
            job_issue <= (pending_job != 7'd0) & ~cu_start;
        end
    end

    // Copy the owner choice and the load for the model registers
    // Both reach all 216 model bits, so each group of 36 bits gets its own
    // copy, loaded from the next pending jobs and kept apart in synthesis.
    wire [6:0] pending_next = (pending_job & ~pick) | queue_job;
    wire       next_pick_above = pending_next[0] | ((pending_next[3:0] == 4'd0) & (pending_next[6:4] != 3'd0));

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_model_load
            reg load_q;
            reg above_q;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n | cu_start) begin
                    load_q <= 1'b0;
                    above_q <= 1'b0;
                end else begin
                    load_q <= pending_next != 7'd0;
                    above_q <= next_pick_above;
                end
            end

            if (k < 3) begin : g_list0
                always @(posedge clk) begin
                    if (load_q) begin
                        job_model_l0[36 * k +: 36] <= above_q ? above_model_l0[36 * k +: 36] : left_model_l0[36 * k +: 36];
                    end
                end
            end else begin : g_list1
                always @(posedge clk) begin
                    if (load_q) begin
                        job_model_l1[36 * (k - 3) +: 36] <= above_q ? above_model_l1[36 * (k - 3) +: 36] : left_model_l1[36 * (k - 3) +: 36];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (pending_job != 7'd0) begin
            job_tag <= {generation, pick_above, pick_corner};
            job_log2w <= pick_log2w;
            job_log2h <= pick_log2h;
            job_six <= pick_above ? (above_six & (pick_vector | ~above_row)) : left_six;
            job_unit <= ~pick_vector;
            job_x0 <= pick_vector ? (pick_fb[0] ? held_centre_x : held_odd_x) : corner_x;
            job_y0 <= pick_vector ? (pick_fb[0] ? held_centre_y : held_odd_y) : corner_y;
            job_x1 <= pick_vector ? (pick_fb[1] ? held_centre_x : held_odd_x) : corner_x;
            job_y1 <= pick_vector ? (pick_fb[1] ? held_centre_y : held_odd_y) : corner_y;
        end
    end

    wire        inherit_valid;
    wire [3:0]  inherit_tag;
    wire [35:0] inherit_l0;
    wire [35:0] inherit_l1;

    sbm_extrap u_extrap_inherit (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue        (job_issue),
        .issue_tag    (job_tag),
        .model_l0     (job_model_l0),
        .model_l1     (job_model_l1),
        .model_log2w  (job_log2w),
        .model_log2h  (job_log2h),
        .model_six    (job_six),
        .point_unit   (job_unit),
        .point_x0     (job_x0),
        .point_y0     (job_y0),
        .point_x1     (job_x1),
        .point_y1     (job_y1),
        .result_valid (inherit_valid),
        .result_tag   (inherit_tag),
        .result_l0    (inherit_l0),
        .result_l1    (inherit_l1)
    );

    // Results of an earlier CU still in an engine carry the other generation and are dropped
    wire inherit_current = inherit_valid & (inherit_tag[3] == generation);
    wire inherit_corner_result = inherit_current & (inherit_tag[1:0] != 2'd3);
    wire held_cp2 = inherit_current & (inherit_tag[2:0] == 3'b111);
    wire vector_current = vector_valid & (vector_result_tag[2] == generation);
    wire vector_cp1 = vector_current & (vector_result_tag[1:0] == 2'd1);
    wire vector_cp2 = (vector_current & (vector_result_tag[1:0] == 2'd2)) | held_cp2;
    wire vector_cp3 = vector_current & (vector_result_tag[1:0] == 2'd3);

    // Vector of a corner, from whichever engine computed it
    wire [71:0] cp2_result = held_cp2 ? {inherit_l1, inherit_l0} : {vector_l1, vector_l0};
    wire [71:0] cp3_result = {vector_l1, vector_l0};

    wire [2:0] done_index = inherit_tag[2] ? (3'd3 + {1'b0, inherit_tag[1:0]}) : {1'b0, inherit_tag[1:0]};
    wire [5:0] done_bit = 6'd1 << done_index;

    // Inherited control points, a corner per register group
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_inherit
            reg  [71:0] left_cp;
            reg  [71:0] above_cp;
            wire        left_corner_clk;
            wire        above_corner_clk;
            wire        left_corner_load = inherit_corner_result & ~inherit_tag[2] & (inherit_tag[1:0] == k);
            wire        above_corner_load = inherit_corner_result & inherit_tag[2] & (inherit_tag[1:0] == k);

            sbm_clock_gate u_left_corner_gate (
                .clk         (clk),
                .enable      (left_corner_load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (left_corner_clk)
            );

            sbm_clock_gate u_above_corner_gate (
                .clk         (clk),
                .enable      (above_corner_load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (above_corner_clk)
            );

            always @(posedge left_corner_clk) begin
                left_cp <= {inherit_l1, inherit_l0};
            end

            always @(posedge above_corner_clk) begin
                above_cp <= {inherit_l1, inherit_l0};
            end
        end
    endgenerate

    // A corner arriving now is in its register when the record reads it a cycle later
    wire [5:0] done_now = done_corner | ({6{inherit_corner_result}} & done_bit);
    wire left_ready = done_now[0] & done_now[1] & (done_now[2] | ~left_six);
    wire above_ready = done_now[3] & done_now[4] & (done_now[5] | ~above_six);

    // Corner registers

    wire load_cp1_vector = (take_cp1 & ~nb_affine_here) | vector_cp1;
    wire load_cp2_vector = (take_cp2 & ~nb_affine_here) | vector_cp2;
    wire load_cp3_vector = (take_cp3 & ~nb_affine_here) | vector_cp3;
    wire cp1_vector_clk;
    wire cp2_vector_clk;
    wire cp3_vector_clk;
    wire cp4_vector_clk;

    sbm_clock_gate u_cp1_gate (
        .clk         (clk),
        .enable      (load_cp1_vector | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cp1_vector_clk)
    );

    sbm_clock_gate u_cp2_gate (
        .clk         (clk),
        .enable      (load_cp2_vector | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cp2_vector_clk)
    );

    sbm_clock_gate u_cp3_gate (
        .clk         (clk),
        .enable      (load_cp3_vector | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cp3_vector_clk)
    );

    sbm_clock_gate u_cp4_gate (
        .clk         (clk),
        .enable      (corner_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cp4_vector_clk)
    );

    always @(posedge cp1_vector_clk) begin
        cp1_mv <= vector_cp1 ? {vector_l1, vector_l0} : {nb_mv1, nb_mv0};
    end

    always @(posedge cp2_vector_clk) begin
        cp2_mv <= vector_cp2 ? cp2_result : {nb_mv1, nb_mv0};
    end

    always @(posedge cp3_vector_clk) begin
        cp3_mv <= vector_cp3 ? cp3_result : {nb_mv1, nb_mv0};
    end

    always @(posedge cp4_vector_clk) begin
        cp4_mv <= {corner_mv1, corner_mv0};
    end

    always @(posedge clk) begin
        if (take_cp1) begin
            cp1_pred <= nb_pred;
            cp1_ref0 <= nb_ref0;
            cp1_ref1 <= nb_ref1;
            cp1_bcw <= nb_bcw;
        end
        if (take_cp2) begin
            cp2_pred <= nb_pred;
            cp2_ref0 <= nb_ref0;
            cp2_ref1 <= nb_ref1;
            cp2_bcw <= nb_bcw;
        end
        if (take_cp3) begin
            cp3_pred <= nb_pred;
            cp3_ref0 <= nb_ref0;
            cp3_ref1 <= nb_ref1;
        end
        if (corner_valid) begin
            cp4_pred <= corner_pred;
        end
    end

    // SbTMVP tempMv from A1

    wire sbt_enabled = pic_sbtmvp & pic_temporal;

    // POCs by reference index, index 15 reading as zero
    wire [255:0] poc_table_l0 = {16'd0, sl_poc_l0};
    wire [255:0] poc_table_l1 = {16'd0, sl_poc_l1};
    wire [15:0]  lt_table_l0 = {1'b0, sl_lt_l0};
    wire [15:0]  lt_table_l1 = {1'b0, sl_lt_l1};

    // Take the collocated list from the flag in every slice type
    // A P slice whose reference lists are in the picture header inherits the
    // picture's flag, so it can name its collocated picture in L1.
    reg  [15:0] col_poc;
    wire        col_from_l1 = ~sl_col_from_l0;

    always @(posedge clk) begin
        col_poc <= col_from_l1 ? poc_table_l1[16 * sl_col_ref_idx +: 16] : poc_table_l0[16 * sl_col_ref_idx +: 16];
    end

    // Mark the reference indices that hold the collocated picture
    // The marks are a cycle behind col_poc and two behind the slice context.
    // That context changes only at a CTU start, at least three cycles before
    // the next A1 beat.
    // Index 15 holds a zero POC in both lists, so one mark serves both.
    reg [15:0] col_match_l0;
    reg [14:0] col_match_l1_low;
    wire [15:0] col_match_l1 = {col_match_l0[15], col_match_l1_low};

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_col_match
            always @(posedge clk) begin
                col_match_l0[k] <= poc_table_l0[16 * k +: 16] == col_poc;
            end

            if (k < 15) begin : g_l1
                always @(posedge clk) begin
                    col_match_l1_low[k] <= poc_table_l1[16 * k +: 16] == col_poc;
                end
            end
        end
    endgenerate

    // L0 is tried first, L1 only in B slices
    wire a1_col_l0 = nb_avail & nb_pred[0] & col_match_l0[nb_ref0];
    wire a1_col_l1 = nb_avail & nb_pred[1] & sl_b & col_match_l1[nb_ref1];
    wire a1_wait = is_a1 & sbt_enabled & nb_affine_here & (a1_col_l0 | a1_col_l1);
    wire a1_send = is_a1 & sbt_enabled & ~a1_wait;

    reg  temp_wait;
    reg  temp_from_l0;

    always @(posedge clk) begin
        if (!rst_n) begin
            centre_asked <= 1'b0;
        end else if (cu_start) begin
            centre_asked <= 1'b0;
        end else if (temp_mv_valid) begin
            centre_asked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            temp_mv_valid <= 1'b0;
            temp_wait <= 1'b0;
        end else begin
            temp_mv_valid <= a1_send | (temp_wait & vector_cp3);
            if (a1_wait) begin
                temp_wait <= 1'b1;
            end else if (vector_cp3 | cu_start) begin
                temp_wait <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (a1_wait) begin
            temp_from_l0 <= a1_col_l0;
        end
        if (a1_send) begin
            temp_mv <= a1_col_l0 ? nb_mv0 : (a1_col_l1 ? nb_mv1 : 36'd0);
        end else if (temp_wait & vector_cp3) begin
            temp_mv <= temp_from_l0 ? vector_l0 : vector_l1;
        end
    end

    // Per-CU progress

    reg        sbt_done;
    reg        sbt_avail;
    reg        decided;
    reg  [9:0] chosen;
    reg        finish_started;
    reg        finish_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            left_found <= 1'b0;
            above_done <= 1'b0;
            above_found <= 1'b0;
            cp1_done <= 1'b0;
            cp1_avail <= 1'b0;
            cp1_ready <= 1'b0;
            cp2_done <= 1'b0;
            cp2_avail <= 1'b0;
            cp2_ready <= 1'b0;
            cp3_done <= 1'b0;
            cp3_avail <= 1'b0;
            cp3_ready <= 1'b0;
            cp4_done <= 1'b0;
            pending_job <= 7'd0;
            done_corner <= 6'd0;
            sbt_done <= 1'b0;
            sbt_avail <= 1'b0;
        end else if (cu_start) begin
            busy <= 1'b1;
            left_found <= 1'b0;
            above_done <= 1'b0;
            above_found <= 1'b0;
            cp1_done <= 1'b0;
            cp1_avail <= 1'b0;
            cp1_ready <= 1'b0;
            cp2_done <= 1'b0;
            cp2_avail <= 1'b0;
            cp2_ready <= 1'b0;
            cp3_done <= 1'b0;
            cp3_avail <= 1'b0;
            cp3_ready <= 1'b0;
            cp4_done <= 1'b0;
            pending_job <= 7'd0;
            done_corner <= 6'd0;
            sbt_done <= 1'b0;
            sbt_avail <= 1'b0;
        end else begin
            if (rec_valid) begin
                busy <= 1'b0;
            end

            // Inherited owners
            if (load_left) begin
                left_found <= 1'b1;
            end
            if (load_above) begin
                above_found <= 1'b1;
            end
            if (load_above | is_b2) begin
                above_done <= 1'b1;
            end

            // Queue engine jobs once their owner is in its registers
            pending_job <= pending_next;
            if (inherit_corner_result) begin
                done_corner <= done_corner | done_bit;
            end

            // Corners
            if (take_cp1) begin
                cp1_done <= 1'b1;
                cp1_avail <= nb_avail;
                cp1_ready <= ~nb_affine_here;
            end else if (vector_cp1) begin
                cp1_ready <= 1'b1;
            end
            if (take_cp2) begin
                cp2_avail <= nb_avail;
                cp2_ready <= ~nb_affine_here;
            end else if (vector_cp2) begin
                cp2_ready <= 1'b1;
            end
            if (is_b1) begin
                cp2_done <= 1'b1;
            end
            if (take_cp3) begin
                cp3_avail <= nb_avail;
                cp3_ready <= ~nb_affine_here;
            end else if (vector_cp3) begin
                cp3_ready <= 1'b1;
            end
            if (is_a0) begin
                cp3_done <= 1'b1;
            end
            if (corner_valid) begin
                cp4_done <= 1'b1;
            end

            // SbTMVP centre
            if (centre_valid) begin
                sbt_done <= 1'b1;
                sbt_avail <= (centre_pred != 2'd0);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            generation <= 1'b0;
            beats_done <= 1'b0;
        end else if (cu_start) begin
            generation <= ~generation;
            beats_done <= ~merge_cu;
        end else if (beat & nb_last) begin
            beats_done <= 1'b1;
        end
    end

    // List entries

    // Settle entries on the temporal unit's pulses, which come from flops
    wire [1:0] cp4_use = corner_valid ? corner_pred : cp4_pred;
    wire       cp4_avail = (cp4_use != 2'd0);
    wire       cp4_known = cp4_done | corner_valid;
    wire       sbt_known = sbt_done | centre_valid;
    wire       sbt_found = centre_valid ? (centre_pred != 2'd0) : sbt_avail;

    // A list is used when every corner uses it with one reference index
    wire [1:0] use_c1 = cp1_pred & cp2_pred & cp3_pred &
                        {(cp1_ref1 == cp2_ref1) & (cp1_ref1 == cp3_ref1), (cp1_ref0 == cp2_ref0) & (cp1_ref0 == cp3_ref0)};
    wire [1:0] use_c2 = cp1_pred & cp2_pred & cp4_use &
                        {(cp1_ref1 == cp2_ref1) & (cp1_ref1 == 4'd0), (cp1_ref0 == cp2_ref0) & (cp1_ref0 == 4'd0)};
    wire [1:0] use_c3 = cp1_pred & cp3_pred & cp4_use &
                        {(cp1_ref1 == cp3_ref1) & (cp1_ref1 == 4'd0), (cp1_ref0 == cp3_ref0) & (cp1_ref0 == 4'd0)};
    wire [1:0] use_c4 = cp2_pred & cp3_pred & cp4_use &
                        {(cp2_ref1 == cp3_ref1) & (cp2_ref1 == 4'd0), (cp2_ref0 == cp3_ref0) & (cp2_ref0 == 4'd0)};
    wire [1:0] use_c5 = cp1_pred & cp2_pred & {cp1_ref1 == cp2_ref1, cp1_ref0 == cp2_ref0};
    wire [1:0] use_c6 = cp1_pred & cp3_pred & {cp1_ref1 == cp3_ref1, cp1_ref0 == cp3_ref0};

    // A combination is settled once every corner is known, or once one of them is known to be missing
    wire gone1 = cp1_done & ~cp1_avail;
    wire gone2 = cp2_done & ~cp2_avail;
    wire gone3 = cp3_done & ~cp3_avail;
    wire gone4 = cp4_known & ~cp4_avail;
    wire six_on = pic_affine & pic_six;

    wire [8:0] entry_known;
    wire [8:0] entry_avail;

    assign entry_known[0] = ~sbt_enabled | sbt_known;
    // A0 is the last beat of both the left owner's search and CP3's, so
    // cp3_done also marks the left owner as known.
    assign entry_known[1] = ~pic_affine | cp3_done;
    assign entry_known[2] = ~pic_affine | above_done;
    assign entry_known[3] = ~six_on | (cp1_done & cp2_done & cp3_done) | gone1 | gone2 | gone3;
    assign entry_known[4] = ~six_on | (cp1_done & cp2_done & cp4_known) | gone1 | gone2 | gone4;
    assign entry_known[5] = ~six_on | (cp1_done & cp3_done & cp4_known) | gone1 | gone3 | gone4;
    assign entry_known[6] = ~six_on | (cp2_done & cp3_done & cp4_known) | gone2 | gone3 | gone4;
    assign entry_known[7] = ~pic_affine | (cp1_done & cp2_done) | gone1 | gone2;
    assign entry_known[8] = ~pic_affine | (cp1_done & cp3_done) | gone1 | gone3;

    wire all1 = cp1_done & cp1_avail;
    wire all2 = cp2_done & cp2_avail;
    wire all3 = cp3_done & cp3_avail;
    wire all4 = cp4_known & cp4_avail;

    assign entry_avail[0] = sbt_enabled & sbt_known & sbt_found;
    assign entry_avail[1] = pic_affine & left_found;
    assign entry_avail[2] = pic_affine & above_found;
    assign entry_avail[3] = six_on & all1 & all2 & all3 & (use_c1 != 2'd0);
    assign entry_avail[4] = six_on & all1 & all2 & all4 & (use_c2 != 2'd0);
    assign entry_avail[5] = six_on & all1 & all3 & all4 & (use_c3 != 2'd0);
    assign entry_avail[6] = six_on & all2 & all3 & all4 & (use_c4 != 2'd0);
    assign entry_avail[7] = pic_affine & all1 & all2 & (use_c5 != 2'd0);
    assign entry_avail[8] = pic_affine & all1 & all3 & (use_c6 != 2'd0);

    // Index beyond the list takes the last entry
    wire       bad_index = (cu_merge_idx >= pic_max_cand);
    wire [2:0] target = bad_index ? (pic_max_cand - 3'd1) : cu_merge_idx;

    // Find the target-th available entry once every entry before it is settled
    reg [9:0] pick_entry;
    reg [3:0] count;
    reg       settled;
    integer   j;

    always @(*) begin
        pick_entry = 10'd0;
        count = 4'd0;
        settled = 1'b1;
        for (j = 0; j < 9; j = j + 1) begin
            settled = settled & entry_known[j];
            if (settled & entry_avail[j] & (count == {1'b0, target}) & (pick_entry == 10'd0)) begin
                pick_entry[j] = 1'b1;
            end
            count = count + {3'd0, entry_avail[j]};
        end
        if (settled & (pick_entry == 10'd0)) begin
            pick_entry[9] = 1'b1;
        end
    end

    wire decide = busy & merge_cu & ~decided & (pick_entry != 10'd0);

    // Rotation for combination 6

    reg         rotate_started;
    reg         rotate_mid;
    reg         rotate_ready;
    reg  [71:0] rotate_base;
    reg  [127:0] rotate_diff;
    reg  [71:0] rotate_mv;

    wire rotate_go = busy & pic_affine & all1 & all3 & cp1_ready & cp3_ready & ~rotate_started;

    always @(posedge clk) begin
        if (!rst_n) begin
            rotate_started <= 1'b0;
            rotate_mid <= 1'b0;
            rotate_ready <= 1'b0;
        end else if (cu_start) begin
            rotate_started <= 1'b0;
            rotate_mid <= 1'b0;
            rotate_ready <= 1'b0;
        end else begin
            if (rotate_go) begin
                rotate_started <= 1'b1;
            end
            rotate_mid <= rotate_go;
            if (rotate_mid) begin
                rotate_ready <= 1'b1;
            end
        end
    end

    // Shift the corner differences by 7 + log2w - log2h
    wire [3:0]   rotate_amount = 4'd7 + {1'b0, cu_log2w} - {1'b0, cu_log2h};
    wire [127:0] rotate_diff_next;
    wire [71:0]  rotate_next;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_rotate_diff
            wire [17:0] p1_x = cp1_mv[36 * k + 17 : 36 * k];
            wire [17:0] p1_y = cp1_mv[36 * k + 35 : 36 * k + 18];
            wire [17:0] p3_x = cp3_mv[36 * k + 17 : 36 * k];
            wire [17:0] p3_y = cp3_mv[36 * k + 35 : 36 * k + 18];
            wire [18:0] diff_x = {p3_y[17], p3_y} - {p1_y[17], p1_y};
            wire [18:0] diff_y = {p1_x[17], p1_x} - {p3_x[17], p3_x};

            assign rotate_diff_next[64 * k + 31 : 64 * k] = {{13{diff_x[18]}}, diff_x} << rotate_amount;
            assign rotate_diff_next[64 * k + 63 : 64 * k + 32] = {{13{diff_y[18]}}, diff_y} << rotate_amount;
        end
    endgenerate

    always @(posedge clk) begin
        if (rotate_go) begin
            rotate_diff <= rotate_diff_next;
            rotate_base <= cp1_mv;
        end
        if (rotate_mid) begin
            rotate_mv <= rotate_next;
        end
    end

    // Add CP1, round half toward zero and clip
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_rotate_sum
            wire [17:0] base = rotate_base[18 * k + 17 : 18 * k];
            wire [31:0] total = {{7{base[17]}}, base, 7'd63} + rotate_diff[32 * k + 31 : 32 * k];
            wire [24:0] high = total[31:7];
            wire        bump = high[24] & (&total[6:0]);
            wire [17:0] bumped = high[17:0] + 18'd1;
            wire        above = ~high[24] & (high[23:17] != 7'd0);
            wire        below = high[24] & (high[23:17] != 7'h7f);

            assign rotate_next[18 * k + 17 : 18 * k] = above ? 18'h1ffff : (below ? 18'h20000 : (bump ? bumped : high[17:0]));
        end
    endgenerate

    // Decision and record

    reg  [1:0] sbt_pred;

    always @(posedge clk) begin
        if (centre_valid) begin
            sbt_pred <= centre_pred;
        end
    end

    // Data of the chosen entry is in
    wire chosen_ready = chosen[0] | chosen[9] |
                        (chosen[1] & left_ready) |
                        (chosen[2] & above_ready) |
                        (chosen[3] & cp1_ready & cp2_ready & cp3_ready) |
                        (chosen[4] & cp1_ready & cp2_ready & cp4_done) |
                        (chosen[5] & cp1_ready & cp3_ready & cp4_done) |
                        (chosen[6] & cp2_ready & cp3_ready & cp4_done) |
                        (chosen[7] & cp1_ready & cp2_ready) |
                        (chosen[8] & (rotate_mid | rotate_ready));

    // Wait for the CU's own corner lookup even when the list is settled without it, so that
    // a late result is never taken for the next CU
    wire finish_go = busy & decided & ~finish_started & (~merge_cu | (chosen_ready & cp4_known));

    always @(posedge clk) begin
        if (!rst_n) begin
            decided <= 1'b0;
            finish_started <= 1'b0;
            finish_load <= 1'b0;
            rec_pending <= 1'b0;
        end else begin
            if (cu_start) begin
                decided <= ~merge_cu;
                finish_started <= 1'b0;
            end else begin
                if (decide) begin
                    decided <= 1'b1;
                end
                if (finish_go) begin
                    finish_started <= 1'b1;
                end
            end
            finish_load <= finish_go;
            if (finish_load) begin
                rec_pending <= 1'b1;
            end else if (rec_valid) begin
                rec_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (cu_start) begin
            chosen <= 10'd0;
        end else if (decide) begin
            chosen <= pick_entry;
        end
    end

    // Combination fields of the chosen entry
    wire [2:0] combination = chosen[3] ? 3'd1 : (chosen[4] ? 3'd2 : (chosen[5] ? 3'd3 : (chosen[6] ? 3'd4 : (chosen[7] ? 3'd5 : 3'd6))));
    wire [1:0] combination_use = chosen[3] ? use_c1 : (chosen[4] ? use_c2 : (chosen[5] ? use_c3 : (chosen[6] ? use_c4 : (chosen[7] ? use_c5 : use_c6))));
    wire [3:0] first_ref0 = chosen[6] ? cp2_ref0 : cp1_ref0;
    wire [3:0] first_ref1 = chosen[6] ? cp2_ref1 : cp1_ref1;
    wire [2:0] first_bcw = chosen[6] ? cp2_bcw : cp1_bcw;
    wire       constructed = (chosen[8:3] != 6'd0);

    // Record fields of every CU type
    reg [2:0] next_cand;
    reg [2:0] next_comb;
    reg       next_six;
    reg [1:0] next_pred;
    reg [3:0] next_ref0;
    reg [3:0] next_ref1;
    reg [2:0] next_bcw;
    reg       next_list_a;
    reg       next_list_b;
    reg [3:0] next_ref_a;
    reg [3:0] next_ref_b;
    reg       next_use_a;
    reg       next_use_b;

    wire [3:0] amvp_ref0 = cu_mv0[111:108];
    wire [3:0] amvp_ref1 = cu_mv1[111:108];
    wire [3:0] regular_ref0 = cu_mv0[75:72];
    wire [3:0] regular_ref1 = cu_mv0[79:76];

    always @(*) begin
        next_cand = 3'd0;
        next_comb = 3'd0;
        next_six = 1'b0;
        next_pred = 2'd0;
        next_ref0 = 4'd15;
        next_ref1 = 4'd15;
        next_bcw = 3'd0;
        next_list_a = 1'b0;
        next_list_b = 1'b1;
        next_ref_a = 4'd0;
        next_ref_b = 4'd0;
        next_use_a = 1'b0;
        next_use_b = 1'b0;
        case (cu_type)
            3'd2: begin
                if (chosen[0]) begin
                    next_cand = CAND_SBTMVP;
                    next_pred = sbt_pred;
                    next_ref0 = sbt_pred[0] ? 4'd0 : 4'd15;
                    next_ref1 = sbt_pred[1] ? 4'd0 : 4'd15;
                    next_use_a = 1'b1;
                    next_use_b = sl_b;
                end else if (chosen[1]) begin
                    next_cand = CAND_LEFT;
                    next_six = left_six;
                    next_pred = left_pred;
                    next_ref0 = left_ref0;
                    next_ref1 = left_ref1;
                    next_bcw = left_bcw;
                end else if (chosen[2]) begin
                    next_cand = CAND_ABOVE;
                    next_six = above_six;
                    next_pred = above_pred;
                    next_ref0 = above_ref0;
                    next_ref1 = above_ref1;
                    next_bcw = above_bcw;
                end else if (constructed) begin
                    next_cand = CAND_CONSTRUCTED;
                    next_comb = combination;
                    next_six = (chosen[6:3] != 4'd0);
                    next_pred = combination_use;
                    next_ref0 = combination_use[0] ? first_ref0 : 4'd15;
                    next_ref1 = combination_use[1] ? first_ref1 : 4'd15;
                    next_bcw = (combination_use == 2'd3) ? first_bcw : 3'd0;
                end else begin
                    next_cand = CAND_ZERO;
                    next_pred = {sl_b, 1'b1};
                    next_ref0 = 4'd0;
                    next_ref1 = sl_b ? 4'd0 : 4'd15;
                end
                if (~chosen[0]) begin
                    next_ref_a = next_ref0;
                    next_ref_b = next_ref1;
                    next_use_a = next_pred[0];
                    next_use_b = next_pred[1];
                end
            end
            3'd3: begin
                next_cand = CAND_AMVP;
                next_six = cu_mv0[112];
                next_pred = {amvp_ref1 != 4'd15, amvp_ref0 != 4'd15};
                next_ref0 = amvp_ref0;
                next_ref1 = amvp_ref1;
                next_bcw = cu_mv0[115:113];
                next_ref_a = amvp_ref0;
                next_ref_b = amvp_ref1;
                next_use_a = next_pred[0];
                next_use_b = next_pred[1];
            end
            3'd4: begin
                next_pred = {regular_ref1 != 4'd15, regular_ref0 != 4'd15};
                next_ref0 = regular_ref0;
                next_ref1 = regular_ref1;
                next_bcw = cu_mv0[82:80];
                next_ref_a = regular_ref0;
                next_ref_b = regular_ref1;
                next_use_a = next_pred[0];
                next_use_b = next_pred[1];
            end
            3'd5: begin
                next_list_a = cu_mv0[40];
                next_list_b = cu_mv0[81];
                next_ref_a = cu_mv0[39:36];
                next_ref_b = cu_mv0[80:77];
                next_use_a = 1'b1;
                next_use_b = 1'b1;
            end
            default: begin
                next_cand = 3'd0;
            end
        endcase
    end

    // Derived control points of combinations 2, 3 and 4, all three from the corner registers
    wire [79:0] derive2;
    wire [79:0] derive3;
    wire [79:0] derive4;

    generate
        for (k = 0; k < 12; k = k + 1) begin : g_derive
            wire [17:0] p = (k < 8) ? cp4_mv[18 * (k % 4) + 17 : 18 * (k % 4)] : cp2_mv[18 * (k % 4) + 17 : 18 * (k % 4)];
            wire [17:0] q = (k < 8) ? cp1_mv[18 * (k % 4) + 17 : 18 * (k % 4)] : cp3_mv[18 * (k % 4) + 17 : 18 * (k % 4)];
            wire [17:0] r = (k < 4) ? cp2_mv[18 * (k % 4) + 17 : 18 * (k % 4)] : ((k < 8) ? cp3_mv[18 * (k % 4) + 17 : 18 * (k % 4)] : cp4_mv[18 * (k % 4) + 17 : 18 * (k % 4)]);
            // Add P + Q - R through one carry-save row, with the +1 of -R in the free carry bit
            wire [19:0] p_wide = {{2{p[17]}}, p};
            wire [19:0] q_wide = {{2{q[17]}}, q};
            wire [19:0] r_inverse = ~{{2{r[17]}}, r};
            wire [19:0] save_sum = p_wide ^ q_wide ^ r_inverse;
            wire [18:0] save_carry = (p_wide[18:0] & q_wide[18:0]) | (p_wide[18:0] & r_inverse[18:0]) | (q_wide[18:0] & r_inverse[18:0]);
            wire [19:0] total = save_sum + {save_carry, 1'b1};

            if (k < 4) begin : g_two
                assign derive2[20 * k + 19 : 20 * k] = total;
            end else if (k < 8) begin : g_three
                assign derive3[20 * (k - 4) + 19 : 20 * (k - 4)] = total;
            end else begin : g_four
                assign derive4[20 * (k - 8) + 19 : 20 * (k - 8)] = total;
            end
        end
    endgenerate

    wire [79:0] derive_next = chosen[4] ? derive2 : (chosen[5] ? derive3 : derive4);

    // Record fields, derived point and references
    reg [79:0] derived;
    reg        use_a;
    reg        use_b;
    reg        rec_bad;

    always @(posedge clk) begin
        if (finish_go) begin
            rec_cu_type <= cu_type;
            rec_x4 <= cu_x4;
            rec_y4 <= cu_y4;
            rec_log2w <= cu_log2w;
            rec_log2h <= cu_log2h;
            rec_cand <= next_cand;
            rec_index <= merge_cu ? target : 3'd0;
            rec_comb <= next_comb;
            rec_six <= next_six;
            rec_pred <= next_pred;
            rec_ref0 <= next_ref0;
            rec_ref1 <= next_ref1;
            rec_bcw <= next_bcw;
            rec_gpm <= (cu_type == 3'd5) ? cu_mv0[87:0] : 88'd0;
            rec_dmvr <= (cu_type == 3'd4) & cu_dmvr;
            rec_bad <= merge_cu & bad_index;
            rec_single <= merge_cu & chosen[0] & (cu_log2w == 3'd3) & (cu_log2h == 3'd3);
            derived <= derive_next;
            use_a <= next_use_a;
            use_b <= next_use_b;
        end
    end

    // Control points of the chosen entry
    wire [107:0] left_l0 = {left_six ? g_inherit[2].left_cp[35:0] : 36'd0, g_inherit[1].left_cp[35:0], g_inherit[0].left_cp[35:0]};
    wire [107:0] left_l1 = {left_six ? g_inherit[2].left_cp[71:36] : 36'd0, g_inherit[1].left_cp[71:36], g_inherit[0].left_cp[71:36]};
    wire [107:0] above_l0 = {above_six ? g_inherit[2].above_cp[35:0] : 36'd0, g_inherit[1].above_cp[35:0], g_inherit[0].above_cp[35:0]};
    wire [107:0] above_l1 = {above_six ? g_inherit[2].above_cp[71:36] : 36'd0, g_inherit[1].above_cp[71:36], g_inherit[0].above_cp[71:36]};

    // Clip the derived point to 18 bits
    wire [71:0] derived_clipped;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_derive_clip
            wire [19:0] total = derived[20 * k + 19 : 20 * k];
            wire        above = ~total[19] & (total[18:17] != 2'd0);
            wire        below = total[19] & (total[18:17] != 2'b11);

            assign derived_clipped[18 * k + 17 : 18 * k] = above ? 18'h1ffff : (below ? 18'h20000 : total[17:0]);
        end
    endgenerate

    // Place the corners of the combination
    wire [71:0]  built_cp0 = chosen[6] ? derived_clipped : cp1_mv;
    wire [71:0]  built_cp1 = chosen[5] ? derived_clipped : (chosen[8] ? rotate_mv : cp2_mv);
    wire [71:0]  built_cp2 = chosen[4] ? derived_clipped : ((chosen[3] | chosen[5] | chosen[6]) ? cp3_mv : 72'd0);
    wire [107:0] built_l0 = {built_cp2[35:0], built_cp1[35:0], built_cp0[35:0]};
    wire [107:0] built_l1 = {built_cp2[71:36], built_cp1[71:36], built_cp0[71:36]};

    // An affine AMVP CU of the four-parameter model has no third control point
    wire [107:0] amvp_l0 = {rec_six ? cu_mv0[107:72] : 36'd0, cu_mv0[71:0]};
    wire [107:0] amvp_l1 = {rec_six ? cu_mv1[107:72] : 36'd0, cu_mv1[71:0]};

    reg [107:0] next_cp0;
    reg [107:0] next_cp1;

    always @(*) begin
        next_cp0 = 108'd0;
        next_cp1 = 108'd0;
        case (rec_cu_type)
            3'd2: begin
                if (chosen[1]) begin
                    next_cp0 = left_l0;
                    next_cp1 = left_l1;
                end else if (chosen[2]) begin
                    next_cp0 = above_l0;
                    next_cp1 = above_l1;
                end else if (constructed) begin
                    next_cp0 = built_l0;
                    next_cp1 = built_l1;
                end
            end
            3'd3: begin
                next_cp0 = amvp_l0;
                next_cp1 = amvp_l1;
            end
            3'd4: begin
                next_cp0 = {72'd0, cu_mv0[35:0]};
                next_cp1 = {72'd0, cu_mv0[71:36]};
            end
            default: begin
                next_cp0 = 108'd0;
            end
        endcase
    end

    // Candidate registers, placed as bit slices
    reg  [107:0] cand_cp0_q;
    reg  [107:0] cand_cp1_q;
    wire         cand_clk;

    sbm_clock_gate u_cand_gate (
        .clk         (clk),
        .enable      (finish_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cand_clk)
    );

    always @(posedge cand_clk) begin
        cand_cp0_q <= rec_pred[0] ? next_cp0 : 108'd0;
        cand_cp1_q <= rec_pred[1] ? next_cp1 : 108'd0;
    end

    assign rec_cp0 = cand_cp0_q;
    assign rec_cp1 = cand_cp1_q;

    // POC distances of the two references, clipped to eight bits
    // Copy the chosen references for the POC lookups
    // Each index selects among 32 POCs, so each group of four POC bits gets
    // its own copy of the list and index, kept apart in synthesis. The last
    // copy also selects the long-term flags.
    wire [15:0] poc_a;
    wire [15:0] poc_b;
    wire [4:0]  long_term_select_a;
    wire [4:0]  long_term_select_b;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_poc_select
            reg [4:0] select_a_q;
            reg [4:0] select_b_q;

            (* keep *)
            always @(posedge clk) begin
                if (finish_go) begin
                    select_a_q <= {next_list_a, next_ref_a};
                    select_b_q <= {next_list_b, next_ref_b};
                end
            end

            assign poc_a[4 * k +: 4] = select_a_q[4] ? poc_table_l1[16 * select_a_q[3:0] + 4 * k +: 4] : poc_table_l0[16 * select_a_q[3:0] + 4 * k +: 4];
            assign poc_b[4 * k +: 4] = select_b_q[4] ? poc_table_l1[16 * select_b_q[3:0] + 4 * k +: 4] : poc_table_l0[16 * select_b_q[3:0] + 4 * k +: 4];

            if (k == 3) begin : g_long_term
                assign long_term_select_a = select_a_q;
                assign long_term_select_b = select_b_q;
            end
        end
    endgenerate

    wire        lt_a = long_term_select_a[4] ? lt_table_l1[long_term_select_a[3:0]] : lt_table_l0[long_term_select_a[3:0]];
    wire        lt_b = long_term_select_b[4] ? lt_table_l1[long_term_select_b[3:0]] : lt_table_l0[long_term_select_b[3:0]];
    wire [15:0] distance_a = pic_poc - poc_a;
    wire [15:0] distance_b = pic_poc - poc_b;
    wire        a_above = ~distance_a[15] & (distance_a[14:7] != 8'd0);
    wire        a_below = distance_a[15] & (distance_a[14:7] != 8'hff);
    wire        b_above = ~distance_b[15] & (distance_b[14:7] != 8'd0);
    wire        b_below = distance_b[15] & (distance_b[14:7] != 8'hff);

    always @(posedge clk) begin
        if (finish_load) begin
            rec_dist0 <= ~use_a ? 8'd0 : (a_above ? 8'h7f : (a_below ? 8'h80 : distance_a[7:0]));
            rec_dist1 <= ~use_b ? 8'd0 : (b_above ? 8'h7f : (b_below ? 8'h80 : distance_b[7:0]));
            rec_lt0 <= use_a & lt_a;
            rec_lt1 <= use_b & lt_b;
        end
    end

    assign err_bad_index = rec_valid & rec_bad;

endmodule
