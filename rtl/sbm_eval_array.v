// Evaluation array

module sbm_eval_array #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         rec_valid,
    output wire         rec_room,
    input  wire [2:0]   rec_cu_type,
    input  wire [10:0]  rec_x4,
    input  wire [10:0]  rec_y4,
    input  wire [2:0]   rec_log2w,
    input  wire [2:0]   rec_log2h,
    input  wire [2:0]   rec_cand,
    input  wire [2:0]   rec_index,
    input  wire [2:0]   rec_comb,
    input  wire         rec_six,
    input  wire [1:0]   rec_pred,
    input  wire [3:0]   rec_ref0,
    input  wire [3:0]   rec_ref1,
    input  wire [2:0]   rec_bcw,
    input  wire [107:0] rec_cp0,
    input  wire [107:0] rec_cp1,
    input  wire [87:0]  rec_gpm,
    input  wire         rec_dmvr,
    input  wire [7:0]   rec_dist0,
    input  wire [7:0]   rec_dist1,
    input  wire         rec_lt0,
    input  wire         rec_lt1,
    input  wire         pic_parity,
    input  wire         pic_prof_off,

    input  wire         sbt_valid,
    input  wire         sbt_ready,
    output wire         sbt_ready_eval,
    input  wire [1:0]   sbt_pred,
    input  wire [35:0]  sbt_mv0,
    input  wire [35:0]  sbt_mv1,

    output wire         sb_tvalid,
    input  wire         sb_tready,
    output wire [663:0] sb_tdata,
    output wire         sb_tuser,
    output wire         sb_tlast,

    output wire         tmv_tvalid,
    input  wire         tmv_tready,
    output wire [127:0] tmv_tdata,
    output wire         tmv_tlast
);

    // Lanes that get work
    // One 8x8 block a step is the most that the temporal port can take, so
    // lanes beyond four would never be used and are not built.
    localparam LANE_COUNT = (LANES > 4) ? 4 : LANES;
    localparam [2:0] WINDOW_MAX = LANE_COUNT[2:0];

    localparam [2:0] TYPE_SUBBLOCK = 3'd2;
    localparam [2:0] TYPE_AMVP = 3'd3;
    localparam [2:0] TYPE_GPM = 3'd5;

    // Record fields as stored
    localparam F_TYPE = 0;
    localparam F_CAND = 3;
    localparam F_X4 = 6;
    localparam F_Y4 = 17;
    localparam F_LOG2W = 28;
    localparam F_LOG2H = 31;
    localparam F_INDEX = 34;
    localparam F_COMB = 37;
    localparam F_SIX = 40;
    localparam F_PRED = 41;
    localparam F_REF0 = 43;
    localparam F_REF1 = 47;
    localparam F_BCW = 51;
    localparam F_DMVR = 54;
    localparam F_DIST0 = 55;
    localparam F_DIST1 = 63;
    localparam F_LT0 = 71;
    localparam F_LT1 = 72;
    localparam F_PARITY = 73;
    localparam F_PROF_OFF = 74;
    localparam F_CP0 = 75;
    localparam F_CP1 = 183;
    localparam RECORD_BITS = 291;

    wire advance;

    // ------------------------------------------------------------------
    // Record queue
    // ------------------------------------------------------------------

    // Keep only what the outputs use
    // A GPM record keeps its beat where control points would be, and a list
    // that a CU does not use keeps zero control points.
    wire         rec_subblock = (rec_cu_type == TYPE_SUBBLOCK) && (rec_cand == 3'd0);
    wire         rec_gpm_type = (rec_cu_type == TYPE_GPM);
    wire [107:0] rec_cp0_kept = sbm_keep_cps(rec_cp0, rec_pred[0] && !rec_subblock, rec_six);
    wire [107:0] rec_cp1_kept = sbm_keep_cps(rec_cp1, rec_pred[1] && !rec_subblock, rec_six);
    wire [107:0] rec_cp0_stored = rec_gpm_type ? {20'd0, rec_gpm} : rec_cp0_kept;

    wire [RECORD_BITS-1:0] rec_word = {
        rec_cp1_kept, rec_cp0_stored, pic_prof_off, pic_parity, rec_lt1, rec_lt0,
        rec_dist1, rec_dist0, rec_dmvr, rec_bcw, rec_ref1, rec_ref0, rec_pred, rec_six,
        rec_comb, rec_index, rec_log2h, rec_log2w, rec_y4, rec_x4, rec_cand, rec_cu_type
    };

    reg  [1:0] entry_valid_q;
    reg  [1:0] entry_prepped_q;
    reg  [1:0] entry_issued_q;
    reg        write_ptr_q;
    reg        prep_ptr_q;
    reg        issue_ptr_q;

    wire [RECORD_BITS-1:0] record [0:1];
    wire [191:0] gradient [0:1];
    wire [127:0] base [0:1];
    wire [1:0]   fallback [0:1];
    wire [1:0]   prof [0:1];

    wire [1:0] prep_done;
    wire [1:0] retire;
    wire [1:0] issue_done;
    wire [1:0] gradient_load;
    wire [1:0] decide_load;
    wire [1:0] base_load;
    wire [191:0] gradient_value;
    wire [191:0] gradient_write;
    wire [3:0]   decide_value;
    wire [127:0] base_value;

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            wire write = rec_valid && (write_ptr_q == e);

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid_q[e] <= 1'b0;
                    entry_prepped_q[e] <= 1'b0;
                    entry_issued_q[e] <= 1'b0;
                end else if (write) begin
                    entry_valid_q[e] <= 1'b1;
                    entry_prepped_q[e] <= 1'b0;
                    entry_issued_q[e] <= 1'b0;
                end else begin
                    if (retire[e])
                        entry_valid_q[e] <= 1'b0;
                    if (prep_done[e])
                        entry_prepped_q[e] <= 1'b1;
                    if (issue_done[e])
                        entry_issued_q[e] <= 1'b1;
                end
            end

            // Record and the values set up from it
            wire record_clk;
            wire gradient_clk;
            wire base_clk;
            reg  [RECORD_BITS-1:0] record_q;
            reg  [191:0] gradient_q;
            reg  [127:0] base_q;
            reg  [1:0]   fallback_q;
            reg  [1:0]   prof_q;

            sbm_clock_gate u_record_gate (
                .clk         (clk),
                .enable      (write || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            sbm_clock_gate u_gradient_gate (
                .clk         (clk),
                .enable      (gradient_load[e] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (gradient_clk)
            );

            sbm_clock_gate u_base_gate (
                .clk         (clk),
                .enable      (base_load[e] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (base_clk)
            );

            always @(posedge record_clk) begin
                record_q <= rec_word;
            end

            always @(posedge gradient_clk) begin
                gradient_q <= gradient_write;
            end

            always @(posedge base_clk) begin
                base_q <= base_value;
            end

            always @(posedge clk) begin
                if (decide_load[e]) begin
                    fallback_q <= decide_value[1:0];
                    prof_q <= decide_value[3:2];
                end
            end

            assign record[e] = record_q;
            assign gradient[e] = gradient_q;
            assign base[e] = base_q;
            assign fallback[e] = fallback_q;
            assign prof[e] = prof_q;
        end
    endgenerate

    assign rec_room = !(entry_valid_q[0] && entry_valid_q[1]);

    always @(posedge clk) begin
        if (!rst_n)
            write_ptr_q <= 1'b0;
        else if (rec_valid)
            write_ptr_q <= !write_ptr_q;
    end

    // ------------------------------------------------------------------
    // Set-up of each record
    // ------------------------------------------------------------------

    localparam [2:0] PREP_IDLE = 3'd0;
    localparam [2:0] PREP_GRADIENT = 3'd1;
    localparam [2:0] PREP_MAGNITUDE = 3'd2;
    localparam [2:0] PREP_SUM = 3'd3;
    localparam [2:0] PREP_DECIDE = 3'd4;
    localparam [2:0] PREP_BASE = 3'd5;
    localparam [2:0] PREP_LINE = 3'd6;

    reg  [2:0] prep_state_q;

    wire [RECORD_BITS-1:0] prep_record = record[prep_ptr_q];
    wire [191:0] prep_gradient = gradient[prep_ptr_q];
    wire [1:0]   prep_fallback = fallback[prep_ptr_q];
    wire [2:0]   prep_type = prep_record[F_TYPE +: 3];
    wire         prep_affine = sbm_affine(prep_record[F_TYPE +: 3], prep_record[F_CAND +: 3]);
    wire         prep_waiting = entry_valid_q[prep_ptr_q] && !entry_prepped_q[prep_ptr_q];
    wire         prep_subblock = (prep_type == TYPE_SUBBLOCK) || (prep_type == TYPE_AMVP);
    wire [2:0]   prep_log2w = prep_record[F_LOG2W +: 3];
    wire [2:0]   prep_log2h = prep_record[F_LOG2H +: 3];
    wire         prep_six = prep_record[F_SIX];
    wire [1:0]   prep_pred = prep_record[F_PRED +: 2];
    wire [1:0]   prep_keep = prep_pred & {2{prep_affine}};

    wire prep_finish = ((prep_state_q == PREP_IDLE) && prep_waiting && !prep_subblock && (prep_type != TYPE_GPM))
                    || (prep_state_q == PREP_BASE)
                    || (prep_state_q == PREP_LINE);

    always @(posedge clk) begin
        if (!rst_n) begin
            prep_state_q <= PREP_IDLE;
            prep_ptr_q <= 1'b0;
        end else begin
            case (prep_state_q)
                PREP_IDLE: begin
                    if (prep_waiting && prep_subblock)
                        prep_state_q <= PREP_GRADIENT;
                    else if (prep_waiting && (prep_type == TYPE_GPM))
                        prep_state_q <= PREP_LINE;
                end
                PREP_GRADIENT: prep_state_q <= PREP_MAGNITUDE;
                PREP_MAGNITUDE: prep_state_q <= PREP_SUM;
                PREP_SUM: prep_state_q <= PREP_DECIDE;
                PREP_DECIDE: prep_state_q <= PREP_BASE;
                default: prep_state_q <= PREP_IDLE;
            endcase
            if (prep_finish)
                prep_ptr_q <= !prep_ptr_q;
        end
    end

    assign prep_done = {prep_finish && prep_ptr_q, prep_finish && !prep_ptr_q};

    // Hold the GPM line inputs for one cycle before the line is computed
    reg [5:0] prep_partition_q;
    reg [2:0] prep_line_log2w_q;
    reg [2:0] prep_line_log2h_q;

    always @(posedge clk) begin
        if (prep_state_q == PREP_IDLE) begin
            prep_partition_q <= prep_record[F_CP0 + 82 +: 6];
            prep_line_log2w_q <= prep_log2w;
            prep_line_log2h_q <= prep_log2h;
        end
    end

    // Work registers of the set-up
    reg [1:0]   prep_equal_q;
    reg [111:0] prep_magnitude_q;
    reg [59:0]  prep_sum_q;

    wire [1:0]   cps_equal;
    wire [111:0] magnitude_value;
    wire [59:0]  sum_value;
    wire [50:0]  gpm_line;

    genvar x;
    generate
        for (x = 0; x < 2; x = x + 1) begin : g_list
            wire [107:0] cps = prep_record[(x == 0 ? F_CP0 : F_CP1) +: 108];
            wire [95:0]  stored = prep_gradient[96 * x +: 96];
            wire         fallback_list = prep_fallback[x];

            // Take differences of the control points
            wire signed [18:0] right_x = sbm_difference(cps[53:36], cps[17:0]);
            wire signed [18:0] right_y = sbm_difference(cps[71:54], cps[35:18]);
            wire signed [18:0] rotated = sbm_difference(cps[35:18], cps[71:54]);
            wire signed [18:0] lower_x = sbm_difference(cps[89:72], cps[17:0]);
            wire signed [18:0] lower_y = sbm_difference(cps[107:90], cps[35:18]);

            // Scale them to gradients
            wire [2:0]         width_shift = 3'd7 - prep_log2w;
            wire [2:0]         height_shift = 3'd7 - prep_log2h;
            wire signed [23:0] hor_x = sbm_widen(right_x) <<< width_shift;
            wire signed [23:0] ver_x = sbm_widen(right_y) <<< width_shift;
            wire signed [23:0] hor_y = prep_six ? sbm_widen(lower_x) <<< height_shift : sbm_widen(rotated) <<< width_shift;
            wire signed [23:0] ver_y = prep_six ? sbm_widen(lower_y) <<< height_shift : hor_x;

            assign gradient_value[96 * x +: 96] = prep_keep[x] ? {ver_y, hor_y, ver_x, hor_x} : 96'd0;
            assign cps_equal[x] = (cps[35:0] == cps[71:36]) && (!prep_six || (cps[35:0] == cps[107:72]));

            // Measure the reference block spread
            wire signed [23:0] stored_hor_x = stored[23:0];
            wire signed [23:0] stored_ver_x = stored[47:24];
            wire signed [23:0] stored_hor_y = stored[71:48];
            wire signed [23:0] stored_ver_y = stored[95:72];
            wire signed [24:0] spread_a = sbm_widen25(stored_hor_x) + 25'sd2048;
            wire signed [24:0] spread_e = sbm_widen25(stored_ver_y) + 25'sd2048;

            assign magnitude_value[56 * x +: 56] = {sbm_magnitude(spread_e), sbm_magnitude(sbm_widen25(stored_ver_x)),
                                                    sbm_magnitude(sbm_widen25(stored_hor_y)), sbm_magnitude(spread_a)};

            // Reduce the spreads to block sizes in 8-sample units
            wire [13:0] magnitude_a = prep_magnitude_q[56 * x +: 14];
            wire [13:0] magnitude_b = prep_magnitude_q[56 * x + 14 +: 14];
            wire [13:0] magnitude_c = prep_magnitude_q[56 * x + 28 +: 14];
            wire [13:0] magnitude_e = prep_magnitude_q[56 * x + 42 +: 14];
            wire [14:0] spread_width = {1'b0, magnitude_a} + {1'b0, magnitude_b};
            wire [14:0] spread_height = {1'b0, magnitude_c} + {1'b0, magnitude_e};
            wire [17:0] fraction_unused = {spread_height[8:0], spread_width[8:0]};

            assign sum_value[30 * x +: 30] = {sbm_limit(magnitude_e[13:9], 5'd10), sbm_limit(magnitude_b[13:9], 5'd10),
                                              sbm_limit(magnitude_c[13:9], 5'd10), sbm_limit(magnitude_a[13:9], 5'd10),
                                              sbm_limit6(spread_height[14:9]), sbm_limit6(spread_width[14:9])};

            // Decide the fallback
            // Sizes were limited to the first value that fails, so the
            // products below stay small.
            wire [4:0] width_both = prep_sum_q[30 * x +: 5];
            wire [4:0] height_both = prep_sum_q[30 * x + 5 +: 5];
            wire [4:0] width_hor = prep_sum_q[30 * x + 10 +: 5];
            wire [4:0] height_hor = prep_sum_q[30 * x + 15 +: 5];
            wire [4:0] width_ver = prep_sum_q[30 * x + 20 +: 5];
            wire [4:0] height_ver = prep_sum_q[30 * x + 25 +: 5];
            wire [9:0] area_both = ({5'd0, width_both} + 10'd9) * ({5'd0, height_both} + 10'd9);
            wire [9:0] area_hor = ({5'd0, width_hor} + 10'd9) * ({5'd0, height_hor} + 10'd9);
            wire [9:0] area_ver = ({5'd0, width_ver} + 10'd9) * ({5'd0, height_ver} + 10'd9);
            wire       spread_over = (prep_pred == 2'b11) ? (area_both > 10'd225) : ((area_hor > 10'd165) || (area_ver > 10'd165));
            wire       fallback_now = prep_keep[x] && spread_over;

            assign decide_value[x] = fallback_now;
            assign decide_value[2 + x] = prep_keep[x] && !prep_record[F_PROF_OFF] && !fallback_now && !prep_equal_q[x];

            // Base of the first 4x4, or of the centre in fallback
            // The +64 of the rounding rides in the base.
            wire signed [31:0] column_term_x = fallback_list ? sbm_widen32(stored_hor_x) <<< (prep_log2w - 3'd1) : sbm_widen32(stored_hor_x) <<< 1;
            wire signed [31:0] row_term_x = fallback_list ? sbm_widen32(stored_hor_y) <<< (prep_log2h - 3'd1) : sbm_widen32(stored_hor_y) <<< 1;
            wire signed [31:0] column_term_y = fallback_list ? sbm_widen32(stored_ver_x) <<< (prep_log2w - 3'd1) : sbm_widen32(stored_ver_x) <<< 1;
            wire signed [31:0] row_term_y = fallback_list ? sbm_widen32(stored_ver_y) <<< (prep_log2h - 3'd1) : sbm_widen32(stored_ver_y) <<< 1;
            wire signed [31:0] base_x = sbm_scaled(cps[17:0]) + column_term_x + row_term_x;
            wire signed [31:0] base_y = sbm_scaled(cps[35:18]) + column_term_y + row_term_y;

            assign base_value[64 * x +: 64] = {base_y, base_x};
        end
    endgenerate

    assign gradient_load = {2{(prep_state_q == PREP_GRADIENT) || (prep_state_q == PREP_LINE)}} & {prep_ptr_q, !prep_ptr_q};
    assign decide_load = {2{prep_state_q == PREP_DECIDE}} & {prep_ptr_q, !prep_ptr_q};
    assign base_load = {2{prep_state_q == PREP_BASE}} & {prep_ptr_q, !prep_ptr_q};

    assign gradient_write = (prep_state_q == PREP_LINE) ? {141'd0, gpm_line} : gradient_value;

    always @(posedge clk) begin
        if (prep_state_q == PREP_GRADIENT)
            prep_equal_q <= cps_equal;
        if (prep_state_q == PREP_MAGNITUDE)
            prep_magnitude_q <= magnitude_value;
        if (prep_state_q == PREP_SUM)
            prep_sum_q <= sum_value;
    end

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    // A CU is walked in steps: windows of up to four 4x4s inside one 8x8
    // block for subblock merge and affine AMVP CUs, one picture-aligned 8x8
    // point for every other CU.
    wire [RECORD_BITS-1:0] issue_record = record[issue_ptr_q];
    wire [2:0]  issue_type = issue_record[F_TYPE +: 3];
    wire [2:0]  issue_log2w = issue_record[F_LOG2W +: 3];
    wire [2:0]  issue_log2h = issue_record[F_LOG2H +: 3];
    wire        issue_x_odd = issue_record[F_X4];
    wire        issue_y_odd = issue_record[F_Y4];
    wire        issue_affine = sbm_affine(issue_type, issue_record[F_CAND +: 3]);
    wire        issue_sb = (issue_type == TYPE_SUBBLOCK) || (issue_type == TYPE_AMVP);
    wire        issue_sbt = issue_sb && !issue_affine;
    wire        issue_gpm = (issue_type == TYPE_GPM);
    wire        cu_ready = entry_valid_q[issue_ptr_q] && entry_prepped_q[issue_ptr_q] && !entry_issued_q[issue_ptr_q];

    // Size of the CU in 8x8 blocks
    wire [2:0]  column_log = (issue_log2w > 3'd2) ? issue_log2w - 3'd3 : 3'd0;
    wire [2:0]  row_log = (issue_log2h > 3'd2) ? issue_log2h - 3'd3 : 3'd0;
    wire [3:0]  block_log = {1'b0, column_log} + {1'b0, row_log};
    wire [7:0]  last_block = ~(8'hff << block_log);
    wire        has_points = ((issue_log2w > 3'd2) || !issue_x_odd) && ((issue_log2h > 3'd2) || !issue_y_odd);
    wire [1:0]  point_quadrant = {issue_y_odd, issue_x_odd};

    // Window of the next step
    // An 8x8 CU with four lanes gets a step of its own for the header,
    // because its only window also ends its beat.
    reg  [9:0]  seq_index_q;
    reg         seq_started_q;

    wire        header_step = issue_sb && (block_log == 4'd0) && (LANE_COUNT == 4) && !seq_started_q;
    wire [2:0]  window_room = 3'd4 - {1'b0, seq_index_q[1:0]};
    wire [2:0]  window_lanes = (window_room > WINDOW_MAX) ? WINDOW_MAX : window_room;
    wire [2:0]  window_count = header_step ? 3'd0 : (issue_sb ? window_lanes : {2'd0, has_points});
    wire [9:0]  window_start = issue_sb ? seq_index_q : {seq_index_q[7:0], point_quadrant};
    wire        block_ends = ({1'b0, seq_index_q[1:0]} + window_count) == 3'd4;
    wire        window_last = issue_sb ? (block_ends && (window_start[9:2] == last_block))
                                       : (!has_points || (seq_index_q[7:0] == last_block));

    // Take an SbTMVP beat with the window that ends its block
    wire        needs_beat = issue_sbt && (window_count != 3'd0);
    wire        consume = needs_beat && block_ends;
    wire        fire = advance && cu_ready && (!needs_beat || (sbt_valid && (!consume || sbt_ready)));

    assign sbt_ready_eval = advance && cu_ready && consume;
    assign issue_done = {fire && window_last && issue_ptr_q, fire && window_last && !issue_ptr_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_index_q <= 10'd0;
            seq_started_q <= 1'b0;
            issue_ptr_q <= 1'b0;
        end else if (fire) begin
            seq_started_q <= !window_last;
            if (window_last)
                seq_index_q <= 10'd0;
            else if (issue_sb)
                seq_index_q <= seq_index_q + {7'd0, window_count};
            else
                seq_index_q <= seq_index_q + 10'd1;
            if (window_last)
                issue_ptr_q <= !issue_ptr_q;
        end
    end

    // ------------------------------------------------------------------
    // Step pipeline
    // ------------------------------------------------------------------

    wire pipe_clk;

    sbm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // Issued step
    reg        p0_valid_q;
    reg        p0_tag_q;
    reg        p0_affine_q;
    reg        p0_sb_q;
    reg        p0_sbt_q;
    reg        p0_gpm_q;
    reg        p0_first_q;
    reg        p0_last_q;
    reg [9:0]  p0_start_q;
    reg [2:0]  p0_count_q;
    reg [2:0]  p0_column_log_q;
    reg [7:0]  p0_last_block_q;
    reg        p0_points_q;
    reg [1:0]  p0_point_quadrant_q;
    reg [1:0]  p0_beat_pred_q;
    reg [71:0] p0_beat_mv_q;

    always @(posedge pipe_clk) begin
        p0_valid_q <= rst_n && fire;
        p0_tag_q <= issue_ptr_q;
        p0_affine_q <= issue_affine;
        p0_sb_q <= issue_sb;
        p0_sbt_q <= issue_sbt;
        p0_gpm_q <= issue_gpm;
        p0_first_q <= !seq_started_q;
        p0_last_q <= window_last;
        p0_start_q <= window_start;
        p0_count_q <= window_count;
        p0_column_log_q <= column_log;
        p0_last_block_q <= last_block;
        p0_points_q <= has_points;
        p0_point_quadrant_q <= point_quadrant;
        p0_beat_pred_q <= sbt_pred;
        p0_beat_mv_q <= {sbt_pred[1] ? sbt_mv1 : 36'd0, sbt_pred[0] ? sbt_mv0 : 36'd0};
    end

    // Place the step in its block
    wire [RECORD_BITS-1:0] p0_record = record[p0_tag_q];
    wire [7:0]  p0_block = p0_start_q[9:2];
    wire [3:0]  p0_column = p0_block[3:0] & ~(4'hf << p0_column_log_q);
    reg  [3:0]  p0_row;

    always @(*) begin
        case (p0_column_log_q)
            3'd0:    p0_row = p0_block[3:0];
            3'd1:    p0_row = p0_block[4:1];
            3'd2:    p0_row = p0_block[5:2];
            3'd3:    p0_row = p0_block[6:3];
            default: p0_row = p0_block[7:4];
        endcase
    end
    wire [1:0]  p0_point_lane = p0_point_quadrant_q - p0_start_q[1:0];
    wire        p0_has_point = p0_points_q && ({1'b0, p0_point_lane} < p0_count_q);
    wire        p0_point_last = p0_sb_q ? (p0_block == p0_last_block_q) : p0_last_q;
    wire        p0_new_block = (p0_start_q[1:0] == 2'd0) && (p0_block != 8'd0);

    // Look up the GPM motion of the point
    // The line of the split was set up from the record and is registered
    // in the entry, so only the per-4x4 half of the lookup is on this path.
    wire [1:0]  gpm_pred;
    wire [7:0]  gpm_refs_unused;
    wire [35:0] gpm_mv0;
    wire [35:0] gpm_mv1;
    wire        gpm_second0;
    wire        gpm_second1;

    sbm_gpm_motion u_gpm_motion (
        .log2w   (prep_line_log2w_q),
        .log2h   (prep_line_log2h_q),
        .sub_x   ({p0_column, p0_record[F_X4]}),
        .sub_y   ({p0_row, p0_record[F_Y4]}),
        .gpm     ({prep_partition_q, p0_record[F_CP0 +: 82]}),
        .line_in (gradient[p0_tag_q][50:0]),
        .pred    (gpm_pred),
        .mv0     (gpm_mv0),
        .mv1     (gpm_mv1),
        .ref0    (gpm_refs_unused[3:0]),
        .ref1    (gpm_refs_unused[7:4]),
        .second0 (gpm_second0),
        .second1 (gpm_second1),
        .line    (gpm_line)
    );

    // Step with its motion
    reg        p1_valid_q;
    reg        p1_tag_q;
    reg        p1_affine_q;
    reg        p1_sb_q;
    reg        p1_sbt_q;
    reg        p1_first_q;
    reg        p1_last_q;
    reg [2:0]  p1_slot_q;
    reg [2:0]  p1_count_q;
    reg [1:0]  p1_quadrant_q;
    reg        p1_new_block_q;
    reg        p1_row_start_q;
    reg        p1_has_point_q;
    reg [1:0]  p1_point_lane_q;
    reg [3:0]  p1_column_q;
    reg [3:0]  p1_row_q;
    reg        p1_point_last_q;
    reg [1:0]  p1_pred_q;
    reg [1:0]  p1_from_second_q;
    reg [71:0] p1_motion_q;

    always @(posedge pipe_clk) begin
        p1_valid_q <= rst_n && p0_valid_q;
        p1_tag_q <= p0_tag_q;
        p1_affine_q <= p0_affine_q;
        p1_sb_q <= p0_sb_q;
        p1_sbt_q <= p0_sbt_q;
        p1_first_q <= p0_first_q;
        p1_last_q <= p0_last_q;
        p1_slot_q <= p0_start_q[2:0];
        p1_count_q <= p0_count_q;
        p1_quadrant_q <= p0_start_q[1:0];
        p1_new_block_q <= p0_new_block;
        p1_row_start_q <= (p0_column == 4'd0);
        p1_has_point_q <= p0_has_point;
        p1_point_lane_q <= p0_point_lane;
        p1_column_q <= p0_column;
        p1_row_q <= p0_row;
        p1_point_last_q <= p0_point_last;
        if (p0_sbt_q) begin
            p1_pred_q <= p0_beat_pred_q;
            p1_from_second_q <= 2'b10;
            p1_motion_q <= p0_beat_mv_q;
        end else if (p0_gpm_q) begin
            p1_pred_q <= gpm_pred;
            p1_from_second_q <= {gpm_second1, gpm_second0};
            p1_motion_q <= {gpm_mv1, gpm_mv0};
        end else begin
            p1_pred_q <= p0_record[F_PRED +: 2];
            p1_from_second_q <= 2'b10;
            p1_motion_q <= {p0_record[F_CP1 +: 36], p0_record[F_CP0 +: 36]};
        end
    end

    // Block corners
    // top_q holds the unrounded value at the top-left 4x4 of the step's
    // block and row_q the one at the first block of its row, both with the
    // +64 of the rounding. A block to the right adds 8 * dHorX, a new row
    // 8 * dHorY (and likewise for y). Any other CU loads its motion here.
    wire [191:0] p1_gradient = gradient[p1_tag_q];
    wire [1:0]   p1_fallback = fallback[p1_tag_q];
    wire [127:0] p1_base = base[p1_tag_q];
    reg  [127:0] top_q;
    reg  [127:0] row_q;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_corner
            wire               moving = p1_affine_q && !p1_fallback[c / 2];
            wire signed [23:0] step_column = moving ? p1_gradient[96 * (c / 2) + 24 * (c % 2) +: 24] : 24'sd0;
            wire signed [23:0] step_row = moving ? p1_gradient[96 * (c / 2) + 48 + 24 * (c % 2) +: 24] : 24'sd0;
            wire signed [31:0] from = p1_row_start_q ? row_q[32 * c +: 32] : top_q[32 * c +: 32];
            wire signed [23:0] step = p1_row_start_q ? step_row : step_column;
            wire signed [31:0] next = from + $signed({{5{step[23]}}, step, 3'd0});
            wire        [17:0] motion = p1_motion_q[18 * c +: 18];

            always @(posedge pipe_clk) begin
                if (p1_valid_q) begin
                    if (!p1_affine_q) begin
                        top_q[32 * c +: 32] <= {{7{motion[17]}}, motion, 7'd64};
                    end else if (p1_first_q) begin
                        top_q[32 * c +: 32] <= p1_base[32 * c +: 32];
                        row_q[32 * c +: 32] <= p1_base[32 * c +: 32];
                    end else if (p1_new_block_q) begin
                        top_q[32 * c +: 32] <= next;
                        if (p1_row_start_q)
                            row_q[32 * c +: 32] <= next;
                    end
                end
            end
        end
    endgenerate

    // Step in the lanes
    reg        s1_valid_q;
    reg        s1_tag_q;
    reg        s1_affine_q;
    reg        s1_sb_q;
    reg        s1_sbt_q;
    reg        s1_first_q;
    reg        s1_last_q;
    reg [2:0]  s1_slot_q;
    reg [2:0]  s1_count_q;
    reg [1:0]  s1_quadrant_q;
    reg        s1_has_point_q;
    reg [1:0]  s1_point_lane_q;
    reg [3:0]  s1_column_q;
    reg [3:0]  s1_row_q;
    reg        s1_point_last_q;
    reg [1:0]  s1_pred_q;
    reg [1:0]  s1_from_second_q;

    always @(posedge pipe_clk) begin
        s1_valid_q <= rst_n && p1_valid_q;
        s1_tag_q <= p1_tag_q;
        s1_affine_q <= p1_affine_q;
        s1_sb_q <= p1_sb_q;
        s1_sbt_q <= p1_sbt_q;
        s1_first_q <= p1_first_q;
        s1_last_q <= p1_last_q;
        s1_slot_q <= p1_slot_q;
        s1_count_q <= p1_count_q;
        s1_quadrant_q <= p1_quadrant_q;
        s1_has_point_q <= p1_has_point_q;
        s1_point_lane_q <= p1_point_lane_q;
        s1_column_q <= p1_column_q;
        s1_row_q <= p1_row_q;
        s1_point_last_q <= p1_point_last_q;
        s1_pred_q <= p1_pred_q;
        s1_from_second_q <= p1_from_second_q;
    end

    // Steps inside the block for each lane
    wire [191:0] s1_gradient = gradient[s1_tag_q];
    wire [1:0]   s1_fallback = fallback[s1_tag_q];
    wire [95:0]  lane_column_step;
    wire [95:0]  lane_row_step;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_lane_step
            wire moving = s1_affine_q && !s1_fallback[c / 2];
            assign lane_column_step[24 * c +: 24] = moving ? s1_gradient[96 * (c / 2) + 24 * (c % 2) +: 24] : 24'd0;
            assign lane_row_step[24 * c +: 24] = moving ? s1_gradient[96 * (c / 2) + 48 + 24 * (c % 2) +: 24] : 24'd0;
        end
    endgenerate

    // Lanes
    wire [LANE_COUNT*36-1:0] lane_mv0;
    wire [LANE_COUNT*36-1:0] lane_mv1;

    genvar l;
    generate
        for (l = 0; l < LANE_COUNT; l = l + 1) begin : g_lane
            wire [1:0] quadrant = s1_quadrant_q + l[1:0];

            sbm_eval_lane #(
                .QUADRANT ((LANE_COUNT == 4) ? l : 4)
            ) u_lane (
                .clk         (clk),
                .enable      (advance || !rst_n),
                .scan_en     (scan_en),
                .quadrant    (quadrant),
                .top_left    (top_q),
                .column_step (lane_column_step),
                .row_step    (lane_row_step),
                .mv0         (lane_mv0[36 * l +: 36]),
                .mv1         (lane_mv1[36 * l +: 36])
            );
        end
    endgenerate

    // Step control beside the lanes
    reg        s2_valid_q;
    reg        s2_tag_q;
    reg        s2_sb_q;
    reg        s2_sbt_q;
    reg        s2_first_q;
    reg        s2_last_q;
    reg [2:0]  s2_slot_q;
    reg [2:0]  s2_count_q;
    reg        s2_has_point_q;
    reg [1:0]  s2_point_lane_q;
    reg [3:0]  s2_column_q;
    reg [3:0]  s2_row_q;
    reg        s2_point_last_q;
    reg [1:0]  s2_pred_q;
    reg [1:0]  s2_from_second_q;

    reg        s3_valid_q;
    reg        s3_tag_q;
    reg        s3_sb_q;
    reg        s3_sbt_q;
    reg        s3_first_q;
    reg        s3_last_q;
    reg [2:0]  s3_slot_q;
    reg [2:0]  s3_count_q;
    reg        s3_has_point_q;
    reg [1:0]  s3_point_lane_q;
    reg [3:0]  s3_column_q;
    reg [3:0]  s3_row_q;
    reg        s3_point_last_q;
    reg [1:0]  s3_pred_q;
    reg [1:0]  s3_from_second_q;

    always @(posedge pipe_clk) begin
        s2_valid_q <= rst_n && s1_valid_q;
        s2_tag_q <= s1_tag_q;
        s2_sb_q <= s1_sb_q;
        s2_sbt_q <= s1_sbt_q;
        s2_first_q <= s1_first_q;
        s2_last_q <= s1_last_q;
        s2_slot_q <= s1_slot_q;
        s2_count_q <= s1_count_q;
        s2_has_point_q <= s1_has_point_q;
        s2_point_lane_q <= s1_point_lane_q;
        s2_column_q <= s1_column_q;
        s2_row_q <= s1_row_q;
        s2_point_last_q <= s1_point_last_q;
        s2_pred_q <= s1_pred_q;
        s2_from_second_q <= s1_from_second_q;

        s3_valid_q <= rst_n && s2_valid_q;
        s3_tag_q <= s2_tag_q;
        s3_sb_q <= s2_sb_q;
        s3_sbt_q <= s2_sbt_q;
        s3_first_q <= s2_first_q;
        s3_last_q <= s2_last_q;
        s3_slot_q <= s2_slot_q;
        s3_count_q <= s2_count_q;
        s3_has_point_q <= s2_has_point_q;
        s3_point_lane_q <= s2_point_lane_q;
        s3_column_q <= s2_column_q;
        s3_row_q <= s2_row_q;
        s3_point_last_q <= s2_point_last_q;
        s3_pred_q <= s2_pred_q;
        s3_from_second_q <= s2_from_second_q;
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    wire [RECORD_BITS-1:0] s3_record = record[s3_tag_q];
    wire [191:0] s3_gradient = gradient[s3_tag_q];
    wire [1:0]   s3_fallback = fallback[s3_tag_q];
    wire [1:0]   s3_prof = prof[s3_tag_q];
    wire [1:0]   s3_cu_pred = s3_record[F_PRED +: 2];

    assign retire = {advance && s3_valid_q && s3_last_q && s3_tag_q, advance && s3_valid_q && s3_last_q && !s3_tag_q};

    // Header of a subblock merge or affine AMVP CU
    wire [463:0] header = {
        s3_gradient,
        s3_record[F_CP1 +: 108],
        s3_record[F_CP0 +: 108],
        1'b0,
        s3_prof,
        s3_fallback,
        s3_record[F_BCW +: 3],
        s3_cu_pred[1] ? s3_record[F_REF1 +: 4] : 4'd15,
        s3_cu_pred[0] ? s3_record[F_REF0 +: 4] : 4'd15,
        s3_cu_pred,
        s3_record[F_SIX],
        s3_record[F_COMB +: 3],
        s3_record[F_INDEX +: 3],
        s3_record[F_CAND +: 3],
        s3_record[F_LOG2H +: 3],
        s3_record[F_LOG2W +: 3],
        s3_record[F_Y4 +: 11],
        s3_record[F_X4 +: 11]
    };

    // Reference indices and BcwIdx of the step's records
    wire [3:0]  record_ref0 = !s3_pred_q[0] ? 4'd15 : (s3_sbt_q ? 4'd0 : s3_record[F_REF0 +: 4]);
    wire [3:0]  record_ref1 = !s3_pred_q[1] ? 4'd15 : (s3_sbt_q ? 4'd0 : s3_record[F_REF1 +: 4]);
    wire [2:0]  record_bcw = s3_sbt_q ? 3'd0 : s3_record[F_BCW +: 3];

    wire sb_room;
    wire tmv_room;

    assign advance = sb_room && tmv_room;

    sbm_out_packer #(
        .LANES (LANE_COUNT)
    ) u_out_packer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .take        (advance && s3_valid_q && s3_sb_q),
        .first       (s3_first_q),
        .last        (s3_last_q),
        .slot        (s3_slot_q),
        .count       (s3_count_q),
        .lane_mv0    (lane_mv0),
        .lane_mv1    (lane_mv1),
        .record_tail ({record_bcw, record_ref1, record_ref0}),
        .header      (header),
        .room        (sb_room),
        .sb_tvalid   (sb_tvalid),
        .sb_tready   (sb_tready),
        .sb_tdata    (sb_tdata),
        .sb_tuser    (sb_tuser),
        .sb_tlast    (sb_tlast)
    );

    // Position of the point in 8x8 units
    wire [9:0] point_x8 = s3_record[F_X4 + 1 +: 10] + {9'd0, s3_record[F_X4]} + {6'd0, s3_column_q};
    wire [9:0] point_y8 = s3_record[F_Y4 + 1 +: 10] + {9'd0, s3_record[F_Y4]} + {6'd0, s3_row_q};

    sbm_tmv_packer #(
        .LANES (LANE_COUNT)
    ) u_tmv_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .advance        (advance),
        .take           (advance && s3_valid_q && s3_has_point_q),
        .lane_mv0       (lane_mv0),
        .lane_mv1       (lane_mv1),
        .point_lane     (s3_point_lane_q),
        .pred           (s3_pred_q),
        .l0_from_second (s3_from_second_q[0]),
        .l1_from_second (s3_from_second_q[1]),
        .x8             (point_x8),
        .y8             (point_y8),
        .last           (s3_point_last_q),
        .dist0          (s3_record[F_DIST0 +: 8]),
        .dist1          (s3_record[F_DIST1 +: 8]),
        .lt0            (s3_record[F_LT0]),
        .lt1            (s3_record[F_LT1]),
        .dmvr           (s3_record[F_DMVR]),
        .parity         (s3_record[F_PARITY]),
        .room           (tmv_room),
        .tmv_tvalid     (tmv_tvalid),
        .tmv_tready     (tmv_tready),
        .tmv_tdata      (tmv_tdata),
        .tmv_tlast      (tmv_tlast)
    );

    // ------------------------------------------------------------------
    // Arithmetic helpers
    // ------------------------------------------------------------------

    // Affine expansion: affine AMVP, or subblock merge other than SbTMVP
    function sbm_affine;
        input [2:0] cu_type;
        input [2:0] cand;
        begin
            sbm_affine = (cu_type == TYPE_AMVP) || ((cu_type == TYPE_SUBBLOCK) && (cand != 3'd0));
        end
    endfunction

    // Control points of a list, zero when unused, third one zero for four parameters
    function [107:0] sbm_keep_cps;
        input [107:0] cps;
        input         used;
        input         six;
        begin
            if (!used)
                sbm_keep_cps = 108'd0;
            else if (!six)
                sbm_keep_cps = {36'd0, cps[71:0]};
            else
                sbm_keep_cps = cps;
        end
    endfunction

    function signed [18:0] sbm_difference;
        input [17:0] minuend;
        input [17:0] subtrahend;
        begin
            sbm_difference = $signed({minuend[17], minuend}) - $signed({subtrahend[17], subtrahend});
        end
    endfunction

    function signed [23:0] sbm_widen;
        input signed [18:0] value;
        begin
            sbm_widen = {{5{value[18]}}, value};
        end
    endfunction

    function signed [24:0] sbm_widen25;
        input signed [23:0] value;
        begin
            sbm_widen25 = {value[23], value};
        end
    endfunction

    function signed [31:0] sbm_widen32;
        input signed [23:0] value;
        begin
            sbm_widen32 = {{8{value[23]}}, value};
        end
    endfunction

    // A control point component in 1/2048 sample, with the rounding offset
    function signed [31:0] sbm_scaled;
        input [17:0] value;
        begin
            sbm_scaled = {{7{value[17]}}, value, 7'd64};
        end
    endfunction

    // Magnitude, held at 16383: any larger value already fails both limits
    function [13:0] sbm_magnitude;
        input signed [24:0] value;
        reg   [24:0] absolute;
        begin
            absolute = value[24] ? -value : value;
            sbm_magnitude = (absolute > 25'd16383) ? 14'h3fff : absolute[13:0];
        end
    endfunction

    function [4:0] sbm_limit;
        input [4:0] value;
        input [4:0] limit;
        begin
            sbm_limit = (value > limit) ? limit : value;
        end
    endfunction

    function [4:0] sbm_limit6;
        input [5:0] value;
        begin
            sbm_limit6 = (value > 6'd17) ? 5'd17 : value[4:0];
        end
    endfunction

endmodule
