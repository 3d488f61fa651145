// CU commit

module sbm_commit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   pic_ctu_code,
    input  wire         pic_start,
    input  wire         ctu_start,
    input  wire [5:0]   horizon_base,

    // CU record
    input  wire         rec_valid,
    input  wire [2:0]   rec_cu_type,
    input  wire [10:0]  rec_x4,
    input  wire [10:0]  rec_y4,
    input  wire [2:0]   rec_log2w,
    input  wire [2:0]   rec_log2h,
    input  wire [2:0]   rec_cand,
    input  wire         rec_six,
    input  wire [1:0]   rec_pred,
    input  wire [3:0]   rec_ref0,
    input  wire [3:0]   rec_ref1,
    input  wire [2:0]   rec_bcw,
    input  wire [107:0] rec_cp0,
    input  wire [107:0] rec_cp1,
    input  wire [87:0]  rec_gpm,

    // Centre motion of an 8x8 SbTMVP CU, valid with its record
    input  wire [35:0]  centre_mv0,
    input  wire [35:0]  centre_mv1,

    // SbTMVP subblock motion
    input  wire         sbt_valid,
    input  wire         sbt_ready,
    input  wire         sbt_last,
    input  wire [1:0]   sbt_pred,
    input  wire [35:0]  sbt_mv0,
    input  wire [35:0]  sbt_mv1,
    output wire         sbt_ready_commit,

    // Last committed CU for the next lookup
    output wire         bypass_hit_enable,
    output wire [10:0]  bypass_x4,
    output wire [10:0]  bypass_y4,
    output wire [11:0]  bypass_x_end,
    output wire [11:0]  bypass_y_end,
    output wire [254:0] bypass_record,

    // Horizon writes
    output wire         write_valid,
    output wire [5:0]   write_word,
    output wire [254:0] write_data,
    output wire         write_current,
    output wire [6:0]   write_row_index,
    output wire [5:0]   write_row_value,
    input  wire         write_grant,

    // Copy of the finished CTU's bottom row
    input  wire         copy_pending,
    input  wire [5:0]   copy_first_word,
    input  wire [5:0]   copy_ptr,
    input  wire [5:0]   copy_count,

    // Status for the sequencer and the copy
    output wire         commit_idle,
    output wire         commit_older_done,
    output wire         commit_lookup_ok,
    output wire         commit_old_pending
);

    localparam OWNER_REGULAR = 3'd1;
    localparam OWNER_AFFINE = 3'd2;
    localparam OWNER_SBTMVP = 3'd3;
    localparam OWNER_GPM = 3'd4;
    localparam OWNER_INTRA = 3'd5;

    // Bypass register
    reg         bypass_valid_q;
    reg         bypass_untaken_q;
    reg         bypass_hit_q;
    reg         bypass_special_q;
    reg         bypass_stream_q;
    reg [10:0]  bypass_x4_q;
    reg [10:0]  bypass_y4_q;
    reg [11:0]  bypass_x_end_q;
    reg [11:0]  bypass_y_end_q;
    reg [4:0]   bypass_w4_q;
    reg [5:0]   bypass_h4_q;
    // The record's position (bits 16:3) is that of bypass_x4_q and
    // bypass_y4_q, and its fallback flags (bits 37:36) are zero until they
    // are added at the output, so neither is stored with the record. A CTU
    // is at least 8 units wide, so the position in the CTU has the low three
    // bits of the position in the picture.
    reg [254:38] bypass_record_hi_q;
    reg [35:17] bypass_record_mid_q;
    reg [2:0]   bypass_owner_q;
    wire [254:0] bypass_record_q = {bypass_record_hi_q, 2'b00, bypass_record_mid_q, bypass_y4_q[6:0], bypass_x4_q[6:0], bypass_owner_q};
    reg [4:3]   bypass_x_rel_hi_q;
    reg [4:3]   bypass_y_rel_hi_q;
    wire [4:0]  bypass_x_rel_q = {bypass_x_rel_hi_q, bypass_x4_q[2:0]};
    wire [4:0]  bypass_y_rel_q = {bypass_y_rel_hi_q, bypass_y4_q[2:0]};
    // The horizon base is a multiple of 8 (sbm_horizon), so the bypass and
    // writer copies keep only its bits 5:3.
    reg [2:0]   bypass_base_hi_q;
    wire [5:0]  bypass_base_q = {bypass_base_hi_q, 3'd0};
    reg         bypass_current_q;
    reg [1:0]   bypass_seq_q;
    reg [1:0]   bypass_fallback_q;
    reg         bypass_fallback_valid_q;

    // Fallback pipeline
    reg         stage_a_valid_q;
    reg [1:0]   stage_a_seq_q;
    reg         stage_a_affine_q;
    reg         stage_a_six_q;
    reg [1:0]   stage_a_pred_q;
    reg [2:0]   stage_a_shift_w_q;
    reg [2:0]   stage_a_shift_h_q;
    reg [75:0]  stage_a_grad0_q;
    reg [75:0]  stage_a_grad1_q;
    reg         stage_b_valid_q;
    reg [1:0]   stage_b_seq_q;
    reg         stage_b_affine_q;
    reg         stage_b_six_q;
    reg [1:0]   stage_b_pred_q;
    reg [95:0]  stage_b_part0_q;
    reg [95:0]  stage_b_part1_q;
    reg         stage_c_valid_q;
    reg [1:0]   stage_c_seq_q;
    reg         stage_c_affine_q;
    reg [1:0]   stage_c_pred_q;
    reg [29:0]  stage_c_terms0_q;
    reg [29:0]  stage_c_terms1_q;

    // Writer
    // The writer's record also keeps no fallback flags, and the owner and
    // the low bits of the position in the CTU are read from it.
    reg         writer_busy_q;
    reg [254:38] writer_record_hi_q;
    reg [35:0]  writer_record_lo_q;
    wire [254:0] writer_record_q = {writer_record_hi_q, 2'b00, writer_record_lo_q};
    wire [2:0]  writer_owner = writer_record_lo_q[2:0];
    reg         writer_stream_q;
    reg [4:3]   writer_x_rel_hi_q;
    reg [4:3]   writer_y_rel_hi_q;
    wire [4:0]  writer_x_rel_q = {writer_x_rel_hi_q, writer_record_lo_q[5:3]};
    wire [4:0]  writer_y_rel_q = {writer_y_rel_hi_q, writer_record_lo_q[12:10]};
    reg [4:0]   writer_w4_q;
    reg [4:0]   writer_h4_q;
    reg [2:0]   writer_base_hi_q;
    wire [5:0]  writer_base_q = {writer_base_hi_q, 3'd0};
    reg         writer_current_q;
    reg [1:0]   writer_seq_q;
    reg [1:0]   writer_fallback_q;
    reg         writer_fallback_valid_q;
    reg         writer_jobs_done_q;
    reg         line_ready_q;
    reg         gpm_ready_q;
    reg [4:0]   enum_x_q;
    reg [4:0]   enum_y_q;
    reg [6:0]   enum_diag_q;

    // SbTMVP beats and their edge entries
    reg [3:0]   sbt_col_q;
    reg [3:0]   sbt_row_q;
    reg         sbt_done_q;
    reg  [1:0]  sbt_pass_q;

    // Queue of edge beats
    // A bottom-row beat gives two horizon jobs (three at the corner) and the
    // port takes one a cycle, so the bottom row of a 128-wide CU, with the
    // right-column beat before it, leaves up to ten beats unwritten. The queue
    // holds them while the stream goes on at one beat a cycle.
    localparam EDGE_DEPTH = 10;
    localparam EDGE_BITS = 74;
    reg [3:0]   edge_write_q;
    reg [3:0]   edge_read_q;
    reg [3:0]   edge_count_q;
    reg         edge_valid_q;
    reg         edge_full_q;
    wire [EDGE_DEPTH * EDGE_BITS - 1:0] edge_beats;

    // Position of the beat at the queue head, which the edge order gives
    // Kept in binary: synthesis must not re-encode it, so that the netlist's
    // register bits keep the meaning of the RTL's (sign-off's RTL comparison
    // pairs registers by name).
    (* fsm_encoding = "none" *)
    reg [1:0]   head_kind_q;
    reg [1:0]   head_index_q;
    reg [3:0]   head_col_q;
    reg [3:0]   head_row_q;

    // Job and write stages
    reg         job_valid_q;
    reg [4:0]   job_y_q;
    reg [1:0]   job_pred_q;
    reg [35:0]  job_mv0_q;
    reg [35:0]  job_mv1_q;
    reg [6:0]   job_diag_q;
    reg         store_valid_q;
    reg [254:0] store_data_q;
    reg [6:0]   store_row_index_q;
    reg [5:0]   store_row_value_q;
    reg         store_blocked_q;
    // The word and the row index have the diagonal's low three bits, as the
    // horizon base is a multiple of 8.
    reg [5:3]   store_word_hi_q;
    wire [5:0]  store_word_q = {store_word_hi_q, store_row_index_q[2:0]};

    // Owner type of the record
    reg [2:0] rec_owner;

    always @(*) begin
        case (rec_cu_type)
            3'd2: rec_owner = (rec_cand == 3'd0) ? OWNER_SBTMVP : OWNER_AFFINE;
            3'd3: rec_owner = OWNER_AFFINE;
            3'd4: rec_owner = OWNER_REGULAR;
            3'd5: rec_owner = OWNER_GPM;
            3'd6: rec_owner = OWNER_INTRA;
            default: rec_owner = 3'd0;
        endcase
    end

    // Horizon record of the CU
    wire         rec_affine = rec_owner == OWNER_AFFINE;
    wire         rec_regular = rec_owner == OWNER_REGULAR;
    wire         rec_gpm_owner = rec_owner == OWNER_GPM;
    wire         rec_sbtmvp = rec_owner == OWNER_SBTMVP;
    wire         rec_single = rec_sbtmvp & (rec_log2w == 3'd3) & (rec_log2h == 3'd3);
    wire [1:0]   rec_used = (rec_affine | rec_regular | rec_sbtmvp) ? rec_pred : 2'b00;
    wire [107:0] rec_list0 = rec_used[0] ? rec_cp0 : 108'd0;
    wire [107:0] rec_list1 = rec_used[1] ? rec_cp1 : 108'd0;
    reg  [215:0] rec_payload;

    always @(*) begin
        if (rec_affine) begin
            rec_payload = {rec_list1, rec_list0};
        end else if (rec_regular) begin
            rec_payload = {144'd0, rec_list1[35:0], rec_list0[35:0]};
        end else if (rec_single) begin
            rec_payload = {144'd0, rec_used[1] ? centre_mv1 : 36'd0, rec_used[0] ? centre_mv0 : 36'd0};
        end else if (rec_gpm_owner) begin
            rec_payload = {128'd0, rec_gpm};
        end else begin
            rec_payload = 216'd0;
        end
    end

    wire [254:0] rec_record = {rec_payload, rec_affine & rec_six, 2'b00, (rec_affine | rec_regular) ? rec_bcw : 3'd0, rec_used[1] ? rec_ref1 : 4'd15, rec_used[0] ? rec_ref0 : 4'd15, rec_used, rec_log2h, rec_log2w, rec_y4[6:0], rec_x4[6:0], rec_owner};

    // Geometry of the CU in 4-sample units
    wire [4:0] ctu_mask = (pic_ctu_code == 2'd0) ? 5'd7 : ((pic_ctu_code == 2'd1) ? 5'd15 : 5'd31);
    wire [5:0] rec_w4 = 6'd1 << (rec_log2w - 3'd2);
    wire [5:0] rec_h4 = 6'd1 << (rec_log2h - 3'd2);

    // Bypass register, loaded the cycle after the record
    always @(posedge clk) begin
        if (!rst_n) begin
            bypass_valid_q <= 1'b0;
            bypass_untaken_q <= 1'b0;
            bypass_seq_q <= 2'd0;
        end else begin
            if (pic_start) begin
                bypass_valid_q <= 1'b0;
            end else if (rec_valid) begin
                bypass_valid_q <= 1'b1;
            end
            if (rec_valid) begin
                bypass_untaken_q <= 1'b1;
                bypass_seq_q <= bypass_seq_q + 2'd1;
            end else if (~writer_busy_q) begin
                bypass_untaken_q <= 1'b0;
            end
        end
    end

    // Gate the registers that take the record
    // The record's valid comes late from the list builder and reaches some
    // 470 bits here and in fallback stage A.
    wire record_clk;

    sbm_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (rec_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        bypass_hit_q <= rec_regular | rec_affine | rec_single | (rec_owner == OWNER_INTRA);
        bypass_special_q <= (rec_sbtmvp & ~rec_single) | rec_gpm_owner;
        bypass_stream_q <= rec_sbtmvp & ~rec_single;
        bypass_record_hi_q <= rec_record[254:38];
        bypass_record_mid_q <= rec_record[35:17];
        bypass_owner_q <= rec_record[2:0];
        bypass_x4_q <= rec_x4;
        bypass_y4_q <= rec_y4;
        bypass_x_end_q <= {1'b0, rec_x4} + {6'd0, rec_w4};
        bypass_y_end_q <= {1'b0, rec_y4} + {6'd0, rec_h4};
        bypass_x_rel_hi_q <= rec_x4[4:3] & ctu_mask[4:3];
        bypass_y_rel_hi_q <= rec_y4[4:3] & ctu_mask[4:3];
        bypass_w4_q <= rec_w4[4:0];
        bypass_h4_q <= rec_h4;
        bypass_base_hi_q <= horizon_base[5:3];
    end

    // Control-point differences of one list, in the record cycle
    function [75:0] differences;
        input [107:0] points;
        reg [18:0] x0;
        reg [18:0] y0;
        reg [18:0] x1;
        reg [18:0] y1;
        reg [18:0] x2;
        reg [18:0] y2;
        begin
            x0 = {points[17], points[17:0]};
            y0 = {points[35], points[35:18]};
            x1 = {points[53], points[53:36]};
            y1 = {points[71], points[71:54]};
            x2 = {points[89], points[89:72]};
            y2 = {points[107], points[107:90]};
            differences = {y2 - y0, x2 - x0, y1 - y0, x1 - x0};
        end
    endfunction

    // Gradients plus the 2048 offset, kept as magnitude parts
    // Each part is a sign and the low 23 bits of the value inverted by it,
    // whose top bit is always zero.
    function [95:0] gradients;
        input [75:0] diff;
        input [2:0] shift_w;
        input [2:0] shift_h;
        reg [23:0] hor_x;
        reg [23:0] ver_x;
        reg [23:0] hor_y;
        reg [23:0] ver_y;
        begin
            hor_x = ({{5{diff[18]}}, diff[18:0]} << shift_w) + 24'd2048;
            ver_x = {{5{diff[37]}}, diff[37:19]} << shift_w;
            hor_y = {{5{diff[56]}}, diff[56:38]} << shift_h;
            ver_y = ({{5{diff[75]}}, diff[75:57]} << shift_h) + 24'd2048;
            gradients = {ver_y[23], ver_y[22:0] ^ {23{ver_y[23]}}, hor_y[23], hor_y[22:0] ^ {23{hor_y[23]}}, ver_x[23], ver_x[22:0] ^ {23{ver_x[23]}}, hor_x[23], hor_x[22:0] ^ {23{hor_x[23]}}};
        end
    endfunction

    // Block-size terms (bx - 9) of one list, saturated at 31
    function [4:0] saturate;
        input [15:0] value;
        begin
            saturate = (value[15:5] != 11'd0) ? 5'd31 : value[4:0];
        end
    endfunction

    function [29:0] size_terms;
        input [95:0] part;
        input six;
        reg [23:0] a_mag;
        reg [23:0] c_mag;
        reg [23:0] b_mag;
        reg [23:0] e_mag;
        reg [24:0] ab_sum;
        reg [24:0] ce_sum;
        begin
            a_mag = {1'b0, part[22:0]} + {23'd0, part[23]};
            c_mag = {1'b0, part[46:24]} + {23'd0, part[47]};
            b_mag = six ? ({1'b0, part[70:48]} + {23'd0, part[71]}) : c_mag;
            e_mag = six ? ({1'b0, part[94:72]} + {23'd0, part[95]}) : a_mag;
            ab_sum = {1'b0, a_mag} + {1'b0, b_mag};
            ce_sum = {1'b0, c_mag} + {1'b0, e_mag};
            size_terms = {saturate({1'b0, e_mag[23:9]}), saturate({1'b0, b_mag[23:9]}), saturate({1'b0, c_mag[23:9]}), saturate({1'b0, a_mag[23:9]}), saturate(ab_sum[24:9]), saturate(ce_sum[24:9])};
        end
    endfunction

    // Largest n with (m + 9) * (n + 9) within the limit, or none
    function within_225;
        input [4:0] m;
        input [4:0] n;
        begin
            case (m)
                5'd0: within_225 = n <= 5'd16;
                5'd1: within_225 = n <= 5'd13;
                5'd2: within_225 = n <= 5'd11;
                5'd3: within_225 = n <= 5'd9;
                5'd4: within_225 = n <= 5'd8;
                5'd5: within_225 = n <= 5'd7;
                5'd6: within_225 = n <= 5'd6;
                5'd7: within_225 = n <= 5'd5;
                5'd8: within_225 = n <= 5'd4;
                5'd9: within_225 = n <= 5'd3;
                5'd10: within_225 = n <= 5'd2;
                5'd11: within_225 = n <= 5'd2;
                5'd12: within_225 = n <= 5'd1;
                5'd13: within_225 = n <= 5'd1;
                5'd14: within_225 = n == 5'd0;
                5'd15: within_225 = n == 5'd0;
                5'd16: within_225 = n == 5'd0;
                default: within_225 = 1'b0;
            endcase
        end
    endfunction

    function within_165;
        input [4:0] m;
        input [4:0] n;
        begin
            case (m)
                5'd0: within_165 = n <= 5'd9;
                5'd1: within_165 = n <= 5'd7;
                5'd2: within_165 = n <= 5'd6;
                5'd3: within_165 = n <= 5'd4;
                5'd4: within_165 = n <= 5'd3;
                5'd5: within_165 = n <= 5'd2;
                5'd6: within_165 = n <= 5'd2;
                5'd7: within_165 = n <= 5'd1;
                5'd8: within_165 = n == 5'd0;
                5'd9: within_165 = n == 5'd0;
                default: within_165 = 1'b0;
            endcase
        end
    endfunction

    // Fallback of one list from its size terms
    function fallback;
        input [29:0] terms;
        input both;
        begin
            if (both) begin
                fallback = ~within_225(terms[9:5], terms[4:0]);
            end else begin
                fallback = ~(within_165(terms[14:10], terms[19:15]) & within_165(terms[24:20], terms[29:25]));
            end
        end
    endfunction

    // Fallback stage A, in the record cycle
    // The flags must be ready for the next CU's first beat three cycles after the
    // record, so the differences are taken straight from the record inputs.
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_a_valid_q <= 1'b0;
            stage_b_valid_q <= 1'b0;
            stage_c_valid_q <= 1'b0;
        end else begin
            stage_a_valid_q <= rec_valid;
            stage_b_valid_q <= stage_a_valid_q;
            stage_c_valid_q <= stage_b_valid_q;
        end
    end

    always @(posedge record_clk) begin
        stage_a_seq_q <= bypass_seq_q + 2'd1;
        stage_a_affine_q <= rec_affine;
        stage_a_six_q <= rec_six;
        stage_a_pred_q <= rec_pred;
        stage_a_shift_w_q <= 3'd7 - rec_log2w;
        stage_a_shift_h_q <= 3'd7 - rec_log2h;
        stage_a_grad0_q <= differences(rec_cp0);
        stage_a_grad1_q <= differences(rec_cp1);
    end

    // Fallback stage B: shifted gradients
    always @(posedge clk) begin
        stage_b_seq_q <= stage_a_seq_q;
        stage_b_affine_q <= stage_a_affine_q;
        stage_b_six_q <= stage_a_six_q;
        stage_b_pred_q <= stage_a_pred_q;
        stage_b_part0_q <= gradients(stage_a_grad0_q, stage_a_shift_w_q, stage_a_shift_h_q);
        stage_b_part1_q <= gradients(stage_a_grad1_q, stage_a_shift_w_q, stage_a_shift_h_q);
    end

    // Fallback stage C: magnitudes and size terms
    always @(posedge clk) begin
        stage_c_seq_q <= stage_b_seq_q;
        stage_c_affine_q <= stage_b_affine_q;
        stage_c_pred_q <= stage_b_pred_q;
        stage_c_terms0_q <= size_terms(stage_b_part0_q, stage_b_six_q);
        stage_c_terms1_q <= size_terms(stage_b_part1_q, stage_b_six_q);
    end

    // Fallback stage D: the limit tables
    wire       both_lists = stage_c_pred_q == 2'b11;
    wire [1:0] fallback_now;

    assign fallback_now[0] = stage_c_affine_q & stage_c_pred_q[0] & fallback(stage_c_terms0_q, both_lists);
    assign fallback_now[1] = stage_c_affine_q & stage_c_pred_q[1] & fallback(stage_c_terms1_q, both_lists);

    wire fallback_for_bypass = stage_c_valid_q & (stage_c_seq_q == bypass_seq_q);
    wire fallback_for_writer = stage_c_valid_q & (stage_c_seq_q == writer_seq_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            bypass_fallback_valid_q <= 1'b0;
        end else if (rec_valid) begin
            bypass_fallback_valid_q <= 1'b0;
        end else if (fallback_for_bypass) begin
            bypass_fallback_valid_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (fallback_for_bypass) begin
            bypass_fallback_q <= fallback_now;
        end
    end

    wire [1:0] bypass_fallback = fallback_for_bypass ? fallback_now : bypass_fallback_q;

    // Writer takes the bypass CU as soon as it is free
    // The sequencer issues a CU only when the writer holds nothing older than the
    // bypass CU, so the next record never overwrites an untaken bypass CU.
    wire writer_load = bypass_untaken_q & ~writer_busy_q;
    wire writer_sbtmvp = writer_stream_q;
    wire writer_gpm = writer_owner == OWNER_GPM;

    // Mark the held CUs that belong to the current CTU
    // A flag cleared at each CTU start cannot alias, unlike an epoch bit, when the
    // writer is still on a CU from two CTUs back.
    always @(posedge clk) begin
        if (!rst_n) begin
            bypass_current_q <= 1'b0;
            writer_current_q <= 1'b0;
        end else begin
            if (ctu_start) begin
                bypass_current_q <= 1'b0;
            end else if (rec_valid) begin
                bypass_current_q <= 1'b1;
            end
            if (writer_load) begin
                writer_current_q <= bypass_current_q & ~ctu_start;
            end else if (ctu_start) begin
                writer_current_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (writer_load) begin
            writer_record_hi_q <= bypass_record_q[254:38];
            writer_record_lo_q <= bypass_record_q[35:0];
            writer_stream_q <= bypass_stream_q;
            writer_x_rel_hi_q <= bypass_x_rel_hi_q;
            writer_y_rel_hi_q <= bypass_y_rel_hi_q;
            writer_w4_q <= bypass_w4_q;
            writer_h4_q <= bypass_h4_q[4:0];
            writer_base_hi_q <= bypass_base_hi_q;
            writer_seq_q <= bypass_seq_q;
        end
    end

    always @(posedge clk) begin
        if (writer_load) begin
            writer_fallback_q <= bypass_fallback;
        end else if (fallback_for_writer & ~writer_fallback_valid_q) begin
            writer_fallback_q <= fallback_now;
        end
    end

    // Edge entries that one SbTMVP beat gives
    wire [3:0] sbt_last_col = writer_w4_q[4:1] - 4'd1;
    wire [3:0] sbt_last_row = writer_h4_q[4:1] - 4'd1;
    wire       sbt_at_col = sbt_col_q == sbt_last_col;
    wire       sbt_at_row = sbt_row_q == sbt_last_row;
    wire       sbt_edge = sbt_at_col | sbt_at_row;
    wire       sbt_active = writer_busy_q & writer_sbtmvp & ~sbt_done_q;
    wire       sbt_passing = sbt_pass_q != 2'd0;
    wire       sbt_take = sbt_valid & sbt_ready & sbt_active & ~sbt_passing;

    // Let the streams of 8x8 SbTMVP CUs pass to the evaluation side
    // Their records carried the motion already. Streams come in record order, and
    // such a record only follows once its centre lookup has left the temporal
    // pipeline, so at most three of these streams are outstanding: one in each
    // of the pipeline's two output entries and one behind them.
    always @(posedge clk) begin
        if (!rst_n) begin
            sbt_pass_q <= 2'd0;
        end else begin
            sbt_pass_q <= sbt_pass_q + {1'b0, rec_valid & rec_single} - {1'b0, sbt_valid & sbt_ready & sbt_last & sbt_passing};
        end
    end

    assign sbt_ready_commit = sbt_passing | (sbt_active & (~edge_full_q | ~sbt_edge));

    // Next job: bottom row left to right, then the right column upwards
    wire [4:0] last_x = writer_w4_q[4:0] - 5'd1;
    wire       enum_last = (enum_x_q == last_x) & (enum_y_q == 5'd0);
    reg  [4:0] head_x;
    reg  [4:0] head_y;

    always @(*) begin
        case (head_kind_q)
            2'd0: begin
                head_x = writer_w4_q[4:0] - 5'd1;
                head_y = {head_row_q, head_index_q[0]};
            end
            2'd1: begin
                head_x = {head_col_q, head_index_q[0]};
                head_y = writer_h4_q[4:0] - 5'd1;
            end
            default: begin
                head_x = (head_index_q == 2'd0) ? (writer_w4_q[4:0] - 5'd2) : (writer_w4_q[4:0] - 5'd1);
                head_y = (head_index_q == 2'd2) ? (writer_h4_q[4:0] - 5'd2) : (writer_h4_q[4:0] - 5'd1);
            end
        endcase
    end

    wire head_last_job = (head_kind_q == 2'd2) ? (head_index_q == 2'd2) : (head_index_q == 2'd1);
    wire job_available = writer_busy_q & (writer_sbtmvp ? edge_valid_q : ~writer_jobs_done_q) & (~writer_gpm | line_ready_q);
    wire job_to_write = job_valid_q & writer_fallback_valid_q & (~writer_gpm | gpm_ready_q) & (~store_valid_q | write_grant);
    wire job_load = job_available & (~job_valid_q | job_to_write);

    // Hold the first job of a GPM CU until its split line is in its register
    always @(posedge clk) begin
        if (!rst_n) begin
            line_ready_q <= 1'b0;
        end else begin
            line_ready_q <= ~writer_load;
        end
    end

    // Writer state
    always @(posedge clk) begin
        if (!rst_n) begin
            writer_busy_q <= 1'b0;
            writer_fallback_valid_q <= 1'b0;
            writer_jobs_done_q <= 1'b0;
            sbt_done_q <= 1'b0;
            job_valid_q <= 1'b0;
            store_valid_q <= 1'b0;
        end else if (writer_load) begin
            writer_busy_q <= 1'b1;
            writer_fallback_valid_q <= bypass_fallback_valid_q | fallback_for_bypass;
            writer_jobs_done_q <= 1'b0;
            sbt_done_q <= 1'b0;
        end else begin
            if (fallback_for_writer) begin
                writer_fallback_valid_q <= 1'b1;
            end
            if (job_load & ~writer_sbtmvp & enum_last) begin
                writer_jobs_done_q <= 1'b1;
            end
            if (sbt_take & sbt_last) begin
                sbt_done_q <= 1'b1;
            end
            if (job_load) begin
                job_valid_q <= 1'b1;
            end else if (job_to_write) begin
                job_valid_q <= 1'b0;
            end
            if (job_to_write) begin
                store_valid_q <= 1'b1;
            end else if (write_grant) begin
                store_valid_q <= 1'b0;
            end
            if (writer_busy_q & ~job_valid_q & ~store_valid_q & (writer_sbtmvp ? (sbt_done_q & ~edge_valid_q) : writer_jobs_done_q)) begin
                writer_busy_q <= 1'b0;
            end
        end
    end

    // Enumeration position and its diagonal
    always @(posedge clk) begin
        if (writer_load) begin
            enum_x_q <= 5'd0;
            enum_y_q <= bypass_h4_q[4:0] - 5'd1;
            enum_diag_q <= {2'd0, bypass_x_rel_q} - {2'd0, bypass_y_rel_q} - {1'd0, bypass_h4_q} + 7'd1;
        end else if (job_load & ~writer_sbtmvp) begin
            enum_diag_q <= enum_diag_q + 7'd1;
            if (enum_x_q == last_x) begin
                enum_y_q <= enum_y_q - 5'd1;
            end else begin
                enum_x_q <= enum_x_q + 5'd1;
            end
        end
    end

    // SbTMVP beat position
    always @(posedge clk) begin
        if (writer_load) begin
            sbt_col_q <= 4'd0;
            sbt_row_q <= 4'd0;
        end else if (sbt_take) begin
            if (sbt_at_col) begin
                sbt_col_q <= 4'd0;
                sbt_row_q <= sbt_row_q + 4'd1;
            end else begin
                sbt_col_q <= sbt_col_q + 4'd1;
            end
        end
    end

    // Push each edge beat, pop the head with its last job
    // The push follows the stream handshake and the pop the horizon grant, both
    // late, so the flags are formed from compares on the registered count.
    wire edge_push = sbt_take & sbt_edge;
    wire edge_pop = job_load & writer_sbtmvp & head_last_job;
    wire edge_one = edge_count_q == 4'd1;
    wire edge_almost_full = edge_count_q == EDGE_DEPTH - 1;
    wire [3:0] edge_write_next = (edge_write_q == EDGE_DEPTH - 1) ? 4'd0 : edge_write_q + 4'd1;
    wire [3:0] edge_read_next = (edge_read_q == EDGE_DEPTH - 1) ? 4'd0 : edge_read_q + 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            edge_write_q <= 4'd0;
            edge_read_q <= 4'd0;
            edge_count_q <= 4'd0;
            edge_valid_q <= 1'b0;
            edge_full_q <= 1'b0;
        end else begin
            if (edge_push) begin
                edge_write_q <= edge_write_next;
            end
            if (edge_pop) begin
                edge_read_q <= edge_read_next;
            end
            edge_count_q <= edge_count_q + {3'd0, edge_push} - {3'd0, edge_pop};
            edge_valid_q <= edge_push | (edge_valid_q & ~(edge_one & edge_pop));
            edge_full_q <= (edge_almost_full & edge_push & ~edge_pop) | (edge_full_q & ~edge_pop);
        end
    end

    // Store each edge beat in its queue entry
    // Only the entry at the write pointer is clocked, so the late push reaches
    // one clock gate instead of every data bit.
    genvar e;

    generate
        for (e = 0; e < EDGE_DEPTH; e = e + 1) begin : g_edge
            reg [EDGE_BITS - 1:0] beat_q;
            wire entry_clk;

            sbm_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((edge_push & (edge_write_q == e)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat_q <= {sbt_pred, sbt_mv1, sbt_mv0};
            end

            // Keep the entry only where the read pointer selects it
            assign edge_beats[e * EDGE_BITS +: EDGE_BITS] = {EDGE_BITS{edge_read_q == e}} & beat_q;
        end
    endgenerate

    // Select the head entry
    reg [EDGE_BITS - 1:0] head_beat;
    integer n;

    always @(*) begin
        head_beat = {EDGE_BITS{1'b0}};
        for (n = 0; n < EDGE_DEPTH; n = n + 1) begin
            head_beat = head_beat | edge_beats[n * EDGE_BITS +: EDGE_BITS];
        end
    end

    wire [1:0]  head_pred = head_beat[73:72];
    wire [35:0] head_mv1 = head_beat[71:36];
    wire [35:0] head_mv0 = head_beat[35:0];

    // Step the head through the edge beats in raster order
    // The right column comes first, one beat a row, then the bottom row from
    // the left, and the last beat is the corner.
    wire [3:0] load_last_col = bypass_w4_q[4:1] - 4'd1;
    wire       load_one_row = bypass_h4_q[5:1] == 5'd1;
    wire       load_one_col = bypass_w4_q[4:1] == 4'd1;
    wire [3:0] head_col_next = head_col_q + 4'd1;
    wire [3:0] head_row_next = head_row_q + 4'd1;
    wire       head_right = head_kind_q == 2'd0;
    wire       head_enter_row = head_row_next == sbt_last_row;
    wire       head_one_col = sbt_last_col == 4'd0;

    always @(posedge clk) begin
        if (writer_load) begin
            head_row_q <= 4'd0;
            head_col_q <= load_one_row ? 4'd0 : load_last_col;
            head_kind_q <= ~load_one_row ? 2'd0 : (load_one_col ? 2'd2 : 2'd1);
            head_index_q <= 2'd0;
        end else if (job_load & writer_sbtmvp) begin
            head_index_q <= head_last_job ? 2'd0 : head_index_q + 2'd1;
            if (head_last_job & head_right) begin
                head_row_q <= head_row_next;
                if (head_enter_row) begin
                    head_col_q <= 4'd0;
                    head_kind_q <= head_one_col ? 2'd2 : 2'd1;
                end
            end else if (head_last_job) begin
                head_col_q <= head_col_next;
                if (head_col_next == sbt_last_col) begin
                    head_kind_q <= 2'd2;
                end
            end
        end
    end

    // Job stage
    wire [6:0] head_diag = {2'd0, writer_x_rel_q} - {2'd0, writer_y_rel_q} + {2'd0, head_x} - {2'd0, head_y};

    // Gate the job stage, whose load also follows the horizon grant
    wire job_clk;

    sbm_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (job_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always @(posedge job_clk) begin
        job_y_q <= writer_sbtmvp ? head_y : enum_y_q;
        job_diag_q <= writer_sbtmvp ? head_diag : enum_diag_q;
        job_pred_q <= head_pred;
        job_mv0_q <= head_mv0;
        job_mv1_q <= head_mv1;
    end

    // Stored motion of one 4x4 of a GPM CU
    wire [1:0]  gpm_pred;
    wire [35:0] gpm_mv0;
    wire [35:0] gpm_mv1;
    wire [3:0]  gpm_ref0;
    wire [3:0]  gpm_ref1;
    wire [50:0] gpm_line;
    reg  [50:0] gpm_line_q;
    wire [27:0] gpm_offset;
    reg  [27:0] gpm_offset_q;

    sbm_gpm_motion #(
        .OFFSET_REGISTERED (1)
    ) u_gpm_motion (
        .log2w      (writer_record_q[19:17]),
        .log2h      (writer_record_q[22:20]),
        .sub_x      (enum_x_q),
        .sub_y      (enum_y_q),
        .gpm        (writer_record_q[126:39]),
        .weights_in (gpm_line_q[49:42]),
        .offset_in  (gpm_offset_q),
        .bounds_in  ({gpm_line_q[50], gpm_line_q[41:0]}),
        .pred       (gpm_pred),
        .mv0        (gpm_mv0),
        .mv1        (gpm_mv1),
        .ref0       (gpm_ref0),
        .ref1       (gpm_ref1),
        .second0    (),
        .second1    (),
        .line       (gpm_line),
        .offset     (gpm_offset)
    );

    // The split line is fixed for the CU, so register it once
    always @(posedge clk) begin
        gpm_line_q <= gpm_line;
    end

    // Add the point's terms while the job loads, from the enumeration position
    // The whole lookup does not fit the job's cycle, so its first sum is
    // registered with the job.
    always @(posedge job_clk) begin
        gpm_offset_q <= gpm_offset;
    end

    // Register the GPM motion of the job
    // The rest of the lookup fills the job's cycle, so a GPM job waits a
    // cycle in the job stage for these registers.
    reg [1:0]  gpm_pred_q;
    reg [35:0] gpm_mv0_q;
    reg [35:0] gpm_mv1_q;
    reg [3:0]  gpm_ref0_q;
    reg [3:0]  gpm_ref1_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            gpm_ready_q <= 1'b0;
        end else begin
            gpm_ready_q <= job_valid_q & ~job_load;
        end
    end

    always @(posedge clk) begin
        if (job_valid_q & writer_gpm) begin
            gpm_pred_q <= gpm_pred;
            gpm_mv0_q <= gpm_mv0;
            gpm_mv1_q <= gpm_mv1;
            gpm_ref0_q <= gpm_ref0;
            gpm_ref1_q <= gpm_ref1;
        end
    end

    // Entry of the job: word, corner row and record
    wire [1:0]   job_motion_pred = writer_gpm ? gpm_pred_q : job_pred_q;
    wire [35:0]  job_motion_mv0 = writer_gpm ? gpm_mv0_q : job_mv0_q;
    wire [35:0]  job_motion_mv1 = writer_gpm ? gpm_mv1_q : job_mv1_q;
    wire [3:0]   job_ref0 = ~job_motion_pred[0] ? 4'd15 : (writer_gpm ? gpm_ref0_q : 4'd0);
    wire [3:0]   job_ref1 = ~job_motion_pred[1] ? 4'd15 : (writer_gpm ? gpm_ref1_q : 4'd0);
    wire [35:0]  job_vector0 = job_motion_pred[0] ? job_motion_mv0 : 36'd0;
    wire [35:0]  job_vector1 = job_motion_pred[1] ? job_motion_mv1 : 36'd0;
    wire [254:0] job_record_motion = {144'd0, job_vector1, job_vector0, 6'd0, job_ref1, job_ref0, job_motion_pred, writer_record_q[22:0]};
    wire [254:0] job_record_whole = {writer_record_q[254:38], writer_fallback_q, writer_record_q[35:0]};

    // Write stage
    // Its load follows the horizon grant, which comes late from the lookups,
    // so the stage is clock gated rather than enabled bit by bit.
    wire store_clk;

    sbm_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (job_to_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always @(posedge store_clk) begin
        store_word_hi_q <= job_diag_q[5:3] + writer_base_hi_q;
        store_row_index_q <= job_diag_q[6:0] + 7'd32;
        store_row_value_q <= {1'b0, writer_y_rel_q} + {1'b0, job_y_q} + 6'd1;
        store_data_q <= (writer_gpm | writer_sbtmvp) ? job_record_motion : job_record_whole;
    end

    // Hold back a write over a word that the copy has not read yet
    // A registered check is safe because a waiting entry can only go from blocked
    // to free, as the copy pointer only advances within a CTU.
    wire [5:0] blocked_word = job_to_write ? (job_diag_q[5:0] + writer_base_q) : store_word_q;
    wire [5:0] copy_offset = blocked_word - copy_first_word;
    wire       blocked = writer_current_q & copy_pending & (copy_offset >= copy_ptr) & (copy_offset < copy_count);

    always @(posedge clk) begin
        store_blocked_q <= blocked;
    end

    assign write_valid = store_valid_q & ~store_blocked_q;
    assign write_word = store_word_q;
    assign write_data = store_data_q;
    assign write_current = writer_current_q;
    assign write_row_index = store_row_index_q;
    assign write_row_value = store_row_value_q;

    // Bypass outputs
    assign bypass_hit_enable = bypass_valid_q & bypass_hit_q;
    assign bypass_x4 = bypass_x4_q;
    assign bypass_y4 = bypass_y4_q;
    assign bypass_x_end = bypass_x_end_q;
    assign bypass_y_end = bypass_y_end_q;
    assign bypass_record = {bypass_record_q[254:38], bypass_fallback, bypass_record_q[35:0]};

    // Status
    wire writer_on_bypass = writer_busy_q & (writer_seq_q == bypass_seq_q);

    assign commit_idle = ~bypass_untaken_q & ~writer_busy_q;
    assign commit_older_done = ~writer_busy_q | writer_on_bypass;
    assign commit_lookup_ok = ~(bypass_valid_q & bypass_special_q & (bypass_untaken_q | writer_on_bypass));
    assign commit_old_pending = (bypass_untaken_q & ~bypass_current_q) | (writer_busy_q & ~writer_current_q);

endmodule
