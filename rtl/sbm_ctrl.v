// Command sequencer

module sbm_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Intake
    input  wire         intake_cmd_valid,
    output wire         intake_cmd_ready,
    input  wire [35:0]  intake_cmd_data,
    input  wire         intake_mv_valid,
    output wire         intake_mv_ready,
    input  wire         intake_mv_parity,
    input  wire [115:0] intake_mv_data,
    input  wire         intake_start_seen,

    // Temporal unit
    input  wire         col_room,

    // Register file
    input  wire         reg_enable,
    input  wire [31:0]  reg_pic_size,
    input  wire [31:0]  reg_pic_config,
    input  wire [15:0]  reg_pic_poc,
    input  wire [14:0]  bank0_config,
    input  wire [29:0]  bank0_long_term,
    input  wire [239:0] bank0_poc_l0,
    input  wire [239:0] bank0_poc_l1,
    input  wire         bank0_loaded,
    input  wire [14:0]  bank1_config,
    input  wire [29:0]  bank1_long_term,
    input  wire [239:0] bank1_poc_l0,
    input  wire [239:0] bank1_poc_l1,
    input  wire         bank1_loaded,
    output wire [1:0]   bank_clear,
    output wire [4:0]   ctrl_err_event,
    output wire         status_picture_open,
    output wire [15:0]  cu_count,

    // Front-end status
    input  wire         rec_valid,
    input  wire         rec_room,
    input  wire [2:0]   rec_cu_type,
    input  wire [2:0]   rec_cand,
    input  wire [2:0]   rec_log2w,
    input  wire [2:0]   rec_log2h,
    input  wire         fetch_idle,
    input  wire         commit_idle,
    input  wire         commit_older_done,
    input  wire         commit_lookup_ok,
    input  wire         copy_idle,

    // Picture context
    output wire         pic_open,
    output wire         pic_parity,
    output wire [11:0]  pic_w4,
    output wire [11:0]  pic_h4,
    output wire [1:0]   pic_ctu_code,
    output wire         pic_affine,
    output wire         pic_six,
    output wire         pic_sbtmvp,
    output wire         pic_temporal,
    output wire         pic_prof_off,
    output wire [2:0]   pic_max_cand,
    output wire [15:0]  pic_poc,
    output wire         pic_start,

    // CTU context
    output wire         ctu_start,
    output wire [7:0]   ctu_col,
    output wire [7:0]   ctu_row,
    output wire         ctu_avail_left,
    output wire         ctu_avail_above_left,
    output wire         ctu_avail_above,
    output wire         ctu_avail_above_right,
    output wire         ctu_right_same_subpic,

    // Slice context
    output wire         sl_b,
    output wire         sl_col_from_l0,
    output wire [3:0]   sl_col_ref_idx,
    output wire         sl_no_backward,
    output wire [14:0]  sl_lt_l0,
    output wire [14:0]  sl_lt_l1,
    output wire [239:0] sl_poc_l0,
    output wire [239:0] sl_poc_l1,

    // CU issue
    output wire         cu_start,
    output wire         cu_start_merge,
    output wire [2:0]   cu_type,
    output wire [10:0]  cu_x4,
    output wire [10:0]  cu_y4,
    output wire [2:0]   cu_log2w,
    output wire [2:0]   cu_log2h,
    output wire [2:0]   cu_merge_idx,
    output wire         cu_dmvr,
    output wire [115:0] cu_mv0,
    output wire [111:0] cu_mv1,
    output wire [5:0]   cu_diag,
    output wire [6:0]   cu_diag_a1,
    output wire [7:0]   cu_edges
);

    localparam TYPE_PICTURE = 4'd0;
    localparam TYPE_CTU = 4'd1;
    localparam TYPE_SUBBLOCK = 3'd2;
    localparam TYPE_AFFINE_AMVP = 3'd3;
    localparam TYPE_REGULAR = 3'd4;
    localparam TYPE_GPM = 3'd5;

    // Picture context registers
    reg         pic_open_q;
    reg         pic_parity_q;
    reg [11:0]  pic_w4_q;
    reg [11:0]  pic_h4_q;
    reg [1:0]   pic_ctu_code_q;
    reg         pic_affine_q;
    reg         pic_six_q;
    reg         pic_sbtmvp_q;
    reg         pic_temporal_q;
    reg         pic_prof_off_q;
    reg [2:0]   pic_max_cand_q;
    reg [15:0]  pic_poc_q;
    reg         pic_start_q;

    // CTU context registers
    reg         ctu_start_q;
    reg         ctu_valid_q;
    reg [7:0]   ctu_col_q;
    reg [7:0]   ctu_row_q;
    reg [4:0]   ctu_flags_q;

    // Slice context registers
    reg         sl_b_q;
    reg [14:9]  sl_config_q;
    reg [29:0]  sl_long_term_q;
    reg [239:0] sl_poc_l0_q;
    reg [239:0] sl_poc_l1_q;

    // CTU start waiting to be applied
    // Its position is that of the latest CTU start taken, and its bank select
    // is a copy of the slice select below, so neither is stored twice.
    reg         pending_valid_q;
    reg [4:0]   pending_flags_q;
    reg         pending_first_q;
    wire [16:0] slice_select;
    wire        pending_bank = slice_select[16];

    // Latest CTU start taken, for position checks
    reg         latest_valid_q;
    reg [7:0]   latest_col_q;
    reg [7:0]   latest_row_q;

    // Next CU slot
    reg         slot_valid_q;
    reg         slot_checked_q;
    reg         slot_good_q;
    reg [2:0]   slot_type_q;
    reg [10:0]  slot_x4_q;
    reg [10:0]  slot_y4_q;
    reg [2:0]   slot_log2w_q;
    reg [2:0]   slot_log2h_q;
    reg [2:0]   slot_merge_q;
    reg         slot_dmvr_q;
    reg [1:0]   slot_need_q;
    reg [1:0]   slot_have_q;
    reg [115:0] slot_mv0_q;
    reg [111:0] slot_mv1_q;
    reg [5:0]   slot_h4_q;
    reg [11:0]  slot_x_end_q;
    reg [11:0]  slot_y_end_q;
    reg [5:0]   slot_diag_q;
    reg [7:0]   slot_col_q;
    reg [7:0]   slot_row_q;
    reg         slot_size_ok_q;
    reg [6:0]   slot_diag_a1_q;
    reg [7:0]   slot_edges_q;

    // Slot position in its CTU
    // A CTU is at least 8 units wide, so the position and end in the CTU have
    // the low three bits of those in the picture, and only the upper bits are
    // stored.
    reg [4:3]   slot_x_rel_hi_q;
    reg [4:3]   slot_y_rel_hi_q;
    reg [6:3]   slot_xr_end_hi_q;
    reg [6:3]   slot_yr_end_hi_q;
    wire [4:0]  slot_x_rel = {slot_x_rel_hi_q, slot_x4_q[2:0]};
    wire [4:0]  slot_y_rel = {slot_y_rel_hi_q, slot_y4_q[2:0]};
    wire [6:0]  slot_xr_end = {slot_xr_end_hi_q, slot_x_end_q[2:0]};
    wire [6:0]  slot_yr_end = {slot_yr_end_hi_q, slot_y_end_q[2:0]};

    // Issued CU
    reg         busy_q;
    reg         cu_start_q;
    reg         cu_start_merge_q;
    reg [2:0]   cu_type_q;
    reg [10:0]  cu_x4_q;
    reg [10:0]  cu_y4_q;
    reg [2:0]   cu_log2w_q;
    reg [2:0]   cu_log2h_q;
    reg [2:0]   cu_merge_q;
    reg         cu_dmvr_q;
    reg [115:0] cu_mv0_q;
    reg [111:0] cu_mv1_q;
    reg [5:0]   cu_diag_q;
    reg [6:0]   cu_diag_a1_q;
    reg [7:0]   cu_edges_q;

    // Waits, events and counters
    reg         hold_above_q;
    reg         hold_right_q;
    reg [1:0]   clear_first_q;
    reg [1:0]   clear_second_q;
    reg [2:0]   event_first_q;
    reg [2:0]   event_second_q;
    reg [15:0]  cu_count_q;

    // CTU size of the open picture
    wire [5:0] ctu_size4 = (pic_ctu_code_q == 2'd0) ? 6'd8 : ((pic_ctu_code_q == 2'd1) ? 6'd16 : 6'd32);
    wire [4:0] ctu_mask = ctu_size4[4:0] - 5'd1;

    // Decode the command at the head of the intake
    wire [3:0]  head_code = intake_cmd_data[3:0];
    wire        head_picture = head_code == TYPE_PICTURE;
    wire        head_ctu = head_code == TYPE_CTU;
    wire        head_cu = (head_code >= 4'd2) & (head_code <= 4'd6);
    wire        head_reserved = head_code >= 4'd7;
    wire [10:0] head_x4 = intake_cmd_data[14:4];
    wire [10:0] head_y4 = intake_cmd_data[25:15];
    wire [2:0]  head_log2w = intake_cmd_data[28:26];
    wire [2:0]  head_log2h = intake_cmd_data[31:29];

    // Block sizes in 4-sample units, zero for a size out of range
    function [5:0] size4;
        input [2:0] log2_size;
        begin
            case (log2_size)
                3'd2: size4 = 6'd1;
                3'd3: size4 = 6'd2;
                3'd4: size4 = 6'd4;
                3'd5: size4 = 6'd8;
                3'd6: size4 = 6'd16;
                3'd7: size4 = 6'd32;
                default: size4 = 6'd0;
            endcase
        end
    endfunction

    // Position of a CU command relative to its CTU
    wire [5:0]  head_w4 = size4(head_log2w);
    wire [5:0]  head_h4 = size4(head_log2h);
    wire [4:0]  head_x_rel = head_x4[4:0] & ctu_mask;
    wire [4:0]  head_y_rel = head_y4[4:0] & ctu_mask;
    wire [6:0]  head_xr_end = {2'b00, head_x_rel} + {1'b0, head_w4};
    wire [6:0]  head_yr_end = {2'b00, head_y_rel} + {1'b0, head_h4};
    wire [7:0]  head_col = (pic_ctu_code_q == 2'd0) ? head_x4[10:3] : ((pic_ctu_code_q == 2'd1) ? {1'b0, head_x4[10:4]} : {2'b00, head_x4[10:5]});
    wire [7:0]  head_row = (pic_ctu_code_q == 2'd0) ? head_y4[10:3] : ((pic_ctu_code_q == 2'd1) ? {1'b0, head_y4[10:4]} : {2'b00, head_y4[10:5]});
    wire        head_subblock_size = (head_log2w >= 3'd3) & (head_log2h >= 3'd3);
    wire        head_amvp_size = (head_log2w >= 3'd4) & (head_log2h >= 3'd4);
    wire        head_size_ok = (head_w4 != 6'd0) & (head_h4 != 6'd0) & ((head_code[2:0] != TYPE_SUBBLOCK) | head_subblock_size) & ((head_code[2:0] != TYPE_AFFINE_AMVP) | head_amvp_size);

    // Motion beats that each CU type pulls
    wire [1:0] head_need = (head_code[2:0] == TYPE_AFFINE_AMVP) ? 2'd2 : (((head_code[2:0] == TYPE_REGULAR) | (head_code[2:0] == TYPE_GPM)) ? 2'd1 : 2'd0);

    // Check the slot CU against the picture and its CTU
    wire slot_in_picture = (slot_x_end_q <= pic_w4_q) & (slot_y_end_q <= pic_h4_q);
    wire slot_in_ctu = latest_valid_q & (slot_col_q == latest_col_q) & (slot_row_q == latest_row_q) & (slot_xr_end <= {1'b0, ctu_size4}) & (slot_yr_end <= {1'b0, ctu_size4});
    wire slot_good = slot_size_ok_q & slot_in_picture & slot_in_ctu;
    wire [6:0] slot_diag_a1 = {slot_diag_q[5], slot_diag_q} - {1'b0, slot_h4_q};
    wire [7:0] slot_edges;

    assign slot_edges[0] = slot_x4_q != 11'd0;
    assign slot_edges[1] = slot_y4_q != 11'd0;
    assign slot_edges[2] = slot_x_end_q < pic_w4_q;
    assign slot_edges[3] = slot_y_end_q < pic_h4_q;
    assign slot_edges[4] = slot_x_rel == 5'd0;
    assign slot_edges[5] = slot_y_rel == 5'd0;
    assign slot_edges[6] = slot_xr_end == {1'b0, ctu_size4};
    assign slot_edges[7] = slot_yr_end == {1'b0, ctu_size4};

    // Pull motion beats for the slot CU
    wire drop_beats = ~pic_open_q & ~intake_start_seen;
    wire pull_beat = slot_valid_q & (slot_have_q != slot_need_q);
    wire beat_taken = intake_mv_valid & pull_beat;
    wire beat_parity_ok = intake_mv_parity == pic_parity_q;
    wire slot_ready = slot_valid_q & slot_checked_q & (slot_have_q == slot_need_q);
    wire slot_discard = slot_ready & ~slot_good_q;

    // Apply a pending CTU start once no CU is in flight
    // A CTU start waits for room for two expected fields, as a CTU without
    // CUs, or the end of a picture, passes no record that would wait for it.
    wire rec_seen = ~busy_q | rec_valid;
    wire bank_ready = pending_bank ? (bank1_loaded & ~bank_clear[1]) : (bank0_loaded & ~bank_clear[0]);
    wire copy_ready = copy_idle & ~ctu_start_q;
    wire apply_ctu = pending_valid_q & rec_seen & copy_ready & col_room & (~pending_first_q | bank_ready);
    wire overlap_above = ctu_valid_q & (latest_col_q == ctu_col_q);
    wire overlap_right = ctu_valid_q & (latest_col_q == ctu_col_q - 8'd1);

    // Issue the slot CU
    // A record in the issue cycle reloads the bypass register at once, so the
    // writer must already be idle. After an SbTMVP or GPM CU, lookups wait until
    // its entries are written, because the bypass holds no per-4x4 motion. An
    // 8x8 SbTMVP CU has one motion, which its record carries, so it is exempt.
    wire rec_single = (rec_log2w == 3'd3) & (rec_log2h == 3'd3);
    wire rec_special = rec_valid & (((rec_cu_type == TYPE_SUBBLOCK) & (rec_cand == 3'd0) & ~rec_single) | (rec_cu_type == TYPE_GPM));
    wire commit_ok = rec_valid ? commit_idle : commit_older_done;
    wire slot_at_top = slot_edges_q[5];
    wire slot_at_corner = slot_edges_q[5] & slot_edges_q[6];
    wire hold_above = hold_above_q | (apply_ctu & overlap_above);
    wire hold_right = hold_right_q | (apply_ctu & overlap_right);
    wire lookup_held = (hold_above & slot_at_top) | (hold_right & slot_at_corner);
    wire lookup_ok = (rec_valid ? ~rec_special : commit_lookup_ok) & ~lookup_held;
    wire ctu_ok = ~pending_valid_q | apply_ctu;
    wire issue = slot_ready & slot_good_q & rec_seen & rec_room & ctu_ok & commit_ok & fetch_idle & ((slot_type_q != TYPE_SUBBLOCK) | lookup_ok);

    // Take or drop the head command
    wire idle_all = ~busy_q & ~pending_valid_q & ~slot_valid_q & fetch_idle & commit_idle & copy_ready;
    wire take_picture = intake_cmd_valid & head_picture & reg_enable & idle_all;
    wire take_ctu = intake_cmd_valid & pic_open_q & head_ctu & ~pending_valid_q & ~slot_valid_q;
    wire take_cu = intake_cmd_valid & pic_open_q & head_cu & ~slot_valid_q;
    wire drop_command = intake_cmd_valid & ((~pic_open_q & ~head_picture) | (pic_open_q & head_reserved));

    assign intake_cmd_ready = take_picture | take_ctu | take_cu | drop_command;
    assign intake_mv_ready = drop_beats | pull_beat;

    // Picture context
    always @(posedge clk) begin
        if (!rst_n) begin
            pic_open_q <= 1'b0;
            pic_parity_q <= 1'b0;
            pic_start_q <= 1'b0;
            pic_ctu_code_q <= 2'd0;
        end else begin
            pic_start_q <= take_picture;
            if (take_picture) begin
                pic_open_q <= 1'b1;
                pic_parity_q <= intake_cmd_data[4];
                pic_ctu_code_q <= (reg_pic_config[1:0] == 2'd3) ? 2'd2 : reg_pic_config[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (take_picture) begin
            pic_w4_q <= reg_pic_size[11:0];
            pic_h4_q <= reg_pic_size[27:16];
            pic_affine_q <= reg_pic_config[2];
            pic_six_q <= reg_pic_config[3];
            pic_sbtmvp_q <= reg_pic_config[4];
            pic_temporal_q <= reg_pic_config[5];
            pic_prof_off_q <= reg_pic_config[6];
            pic_poc_q <= reg_pic_poc;
        end
    end

    // Read a zero candidate count as one and cap it at the list size
    always @(posedge clk) begin
        if (take_picture) begin
            if (reg_pic_config[10:8] == 3'd0) begin
                pic_max_cand_q <= 3'd1;
            end else if (reg_pic_config[10:8] > 3'd5) begin
                pic_max_cand_q <= 3'd5;
            end else begin
                pic_max_cand_q <= reg_pic_config[10:8];
            end
        end
    end

    // Pending CTU start and the latest one taken
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_valid_q <= 1'b0;
            latest_valid_q <= 1'b0;
        end else begin
            if (take_ctu) begin
                pending_valid_q <= 1'b1;
            end else if (apply_ctu) begin
                pending_valid_q <= 1'b0;
            end
            if (take_picture) begin
                latest_valid_q <= 1'b0;
            end else if (take_ctu) begin
                latest_valid_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (take_ctu) begin
            pending_flags_q <= intake_cmd_data[24:20];
            pending_first_q <= intake_cmd_data[26];
            latest_col_q <= intake_cmd_data[11:4];
            latest_row_q <= intake_cmd_data[19:12];
        end
    end

    // CTU context
    always @(posedge clk) begin
        if (!rst_n) begin
            ctu_start_q <= 1'b0;
            ctu_valid_q <= 1'b0;
        end else begin
            ctu_start_q <= apply_ctu;
            if (take_picture) begin
                ctu_valid_q <= 1'b0;
            end else if (apply_ctu) begin
                ctu_valid_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (apply_ctu) begin
            ctu_col_q <= latest_col_q;
            ctu_row_q <= latest_row_q;
            ctu_flags_q <= pending_flags_q;
        end
    end

    // Copy the slice bank at the first CTU of a slice
    // The bank select reaches all 525 bits of the slice context, so each group
    // of 32 bits gets its own copy, taken with the CTU command and kept apart
    // in synthesis. The load follows the late record valid through apply_ctu,
    // so the context is clock gated. The reference counts (bank bits 8:1)
    // are not used by the core and are not copied.
    genvar g;

    wire [524:0] bank0_slice = {bank0_poc_l1, bank0_poc_l0, bank0_long_term, bank0_config};
    wire [524:0] bank1_slice = {bank1_poc_l1, bank1_poc_l0, bank1_long_term, bank1_config};
    wire [524:0] slice_next;
    wire         slice_clk;

    generate
        for (g = 0; g < 17; g = g + 1) begin : g_slice_select
            reg select_q;

            (* keep *)
            always @(posedge clk) begin
                if (take_ctu) begin
                    select_q <= intake_cmd_data[25];
                end
            end

            assign slice_select[g] = select_q;
        end

        for (g = 0; g < 525; g = g + 1) begin : g_slice_bit
            assign slice_next[g] = slice_select[g / 32] ? bank1_slice[g] : bank0_slice[g];
        end
    endgenerate

    sbm_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      ((apply_ctu & pending_first_q) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
    );

    always @(posedge slice_clk) begin
        sl_b_q <= slice_next[0];
        sl_config_q <= slice_next[14:9];
        sl_long_term_q <= slice_next[44:15];
        sl_poc_l0_q <= slice_next[284:45];
        sl_poc_l1_q <= slice_next[524:285];
    end

    // Hold lookups of line-buffer columns that the copy still has to write
    // This happens only in a picture or tile one or two CTUs wide. A finished CTU
    // directly above holds the whole above row of the new CTU, and one above and
    // to the right holds only what the top-right CU reads.
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_above_q <= 1'b0;
            hold_right_q <= 1'b0;
        end else if (apply_ctu) begin
            hold_above_q <= overlap_above;
            hold_right_q <= overlap_right;
        end else if (copy_ready) begin
            hold_above_q <= 1'b0;
            hold_right_q <= 1'b0;
        end
    end

    // Next CU slot
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid_q <= 1'b0;
            slot_checked_q <= 1'b0;
            slot_have_q <= 2'd0;
        end else begin
            if (take_cu) begin
                slot_valid_q <= 1'b1;
                slot_checked_q <= 1'b0;
                slot_have_q <= 2'd0;
            end else begin
                if (issue | slot_discard) begin
                    slot_valid_q <= 1'b0;
                end
                if (slot_valid_q) begin
                    slot_checked_q <= 1'b1;
                end
                if (beat_taken & beat_parity_ok) begin
                    slot_have_q <= slot_have_q + 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (take_cu) begin
            slot_type_q <= head_code[2:0];
            slot_x4_q <= head_x4;
            slot_y4_q <= head_y4;
            slot_log2w_q <= head_log2w;
            slot_log2h_q <= head_log2h;
            slot_merge_q <= intake_cmd_data[34:32];
            slot_dmvr_q <= intake_cmd_data[35];
            slot_need_q <= head_need;
            slot_h4_q <= head_h4;
            slot_x_rel_hi_q <= head_x_rel[4:3];
            slot_y_rel_hi_q <= head_y_rel[4:3];
            slot_x_end_q <= {1'b0, head_x4} + {6'd0, head_w4};
            slot_y_end_q <= {1'b0, head_y4} + {6'd0, head_h4};
            slot_xr_end_hi_q <= head_xr_end[6:3];
            slot_yr_end_hi_q <= head_yr_end[6:3];
            slot_diag_q <= {1'b0, head_x_rel} - {1'b0, head_y_rel};
            slot_col_q <= head_col;
            slot_row_q <= head_row;
            slot_size_ok_q <= head_size_ok;
        end
    end

    always @(posedge clk) begin
        if (slot_valid_q & ~slot_checked_q) begin
            slot_good_q <= slot_good;
            slot_diag_a1_q <= slot_diag_a1;
            slot_edges_q <= slot_edges;
        end
    end

    // Store pulled beats in order
    always @(posedge clk) begin
        if (take_cu) begin
            slot_mv0_q <= 116'd0;
            slot_mv1_q <= 112'd0;
        end else if (beat_taken & beat_parity_ok) begin
            if (slot_have_q == 2'd0) begin
                slot_mv0_q <= intake_mv_data;
            end else begin
                slot_mv1_q <= intake_mv_data[111:0];
            end
        end
    end

    // Issued CU
    // cu_start_q is kept apart from the beat load copies below, which have the
    // same input.
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            cu_start_q <= 1'b0;
            cu_start_merge_q <= 1'b0;
        end else begin
            cu_start_q <= issue;
            cu_start_merge_q <= issue & (slot_type_q == TYPE_SUBBLOCK);
            if (issue) begin
                busy_q <= 1'b1;
            end else if (rec_valid) begin
                busy_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            cu_type_q <= slot_type_q;
            cu_x4_q <= slot_x4_q;
            cu_y4_q <= slot_y4_q;
            cu_log2w_q <= slot_log2w_q;
            cu_log2h_q <= slot_log2h_q;
            cu_merge_q <= slot_merge_q;
            cu_dmvr_q <= slot_dmvr_q & (slot_type_q == TYPE_REGULAR);
            cu_diag_q <= slot_diag_q;
            cu_diag_a1_q <= slot_diag_a1_q;
            cu_edges_q <= slot_edges_q;
        end
    end

    // Load the motion beats a cycle after the issue
    // The slot keeps them until then, and the list builder reads them no
    // earlier than the cycle after cu_start. The issue decision comes late, so
    // it reaches the 228 beat bits through registered copies, one per group of
    // up to 32 bits, kept apart in synthesis. Only the beat bits that the list
    // builder reads are kept (115:0 of the first, 111:0 of the second).
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_beat_load
            reg load_q;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    load_q <= 1'b0;
                end else begin
                    load_q <= issue;
                end
            end

            if (g < 4) begin : g_first
                localparam TOP = (g == 3) ? 115 : 32 * g + 31;

                always @(posedge clk) begin
                    if (load_q) begin
                        cu_mv0_q[TOP:32 * g] <= slot_mv0_q[TOP:32 * g];
                    end
                end
            end else begin : g_second
                localparam TOP = (g == 7) ? 111 : 32 * (g - 4) + 31;

                always @(posedge clk) begin
                    if (load_q) begin
                        cu_mv1_q[TOP:32 * (g - 4)] <= slot_mv1_q[TOP:32 * (g - 4)];
                    end
                end
            end
        end
    endgenerate

    // CUs taken since the picture start
    always @(posedge clk) begin
        if (!rst_n) begin
            cu_count_q <= 16'd0;
        end else if (take_picture) begin
            cu_count_q <= 16'd0;
        end else if (take_cu) begin
            cu_count_q <= cu_count_q + 16'd1;
        end
    end

    // Stretch bank clears and error events to two cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_first_q <= 2'b00;
            clear_second_q <= 2'b00;
            event_first_q <= 3'b000;
            event_second_q <= 3'b000;
        end else begin
            clear_first_q[0] <= apply_ctu & pending_first_q & ~pending_bank;
            clear_first_q[1] <= apply_ctu & pending_first_q & pending_bank;
            clear_second_q <= clear_first_q;
            event_first_q[0] <= drop_command & pic_open_q & head_reserved;
            event_first_q[1] <= slot_discard;
            event_first_q[2] <= beat_taken & ~beat_parity_ok;
            event_second_q <= event_first_q;
        end
    end

    assign bank_clear = clear_first_q | clear_second_q;
    assign ctrl_err_event[0] = event_first_q[0] | event_second_q[0];
    assign ctrl_err_event[1] = 1'b0;
    assign ctrl_err_event[2] = event_first_q[1] | event_second_q[1];
    assign ctrl_err_event[3] = event_first_q[2] | event_second_q[2];
    assign ctrl_err_event[4] = 1'b0;
    assign status_picture_open = pic_open_q;
    assign cu_count = cu_count_q;

    assign pic_open = pic_open_q;
    assign pic_parity = pic_parity_q;
    assign pic_w4 = pic_w4_q;
    assign pic_h4 = pic_h4_q;
    assign pic_ctu_code = pic_ctu_code_q;
    assign pic_affine = pic_affine_q;
    assign pic_six = pic_six_q;
    assign pic_sbtmvp = pic_sbtmvp_q;
    assign pic_temporal = pic_temporal_q;
    assign pic_prof_off = pic_prof_off_q;
    assign pic_max_cand = pic_max_cand_q;
    assign pic_poc = pic_poc_q;
    assign pic_start = pic_start_q;

    assign ctu_start = ctu_start_q;
    assign ctu_col = ctu_col_q;
    assign ctu_row = ctu_row_q;
    assign ctu_avail_left = ctu_flags_q[0];
    assign ctu_avail_above_left = ctu_flags_q[1];
    assign ctu_avail_above = ctu_flags_q[2];
    assign ctu_avail_above_right = ctu_flags_q[3];
    assign ctu_right_same_subpic = ctu_flags_q[4];

    assign sl_b = sl_b_q;
    assign sl_col_from_l0 = sl_config_q[9];
    assign sl_col_ref_idx = sl_config_q[13:10];
    assign sl_no_backward = sl_config_q[14];
    assign sl_lt_l0 = sl_long_term_q[14:0];
    assign sl_lt_l1 = sl_long_term_q[29:15];
    assign sl_poc_l0 = sl_poc_l0_q;
    assign sl_poc_l1 = sl_poc_l1_q;

    assign cu_start = cu_start_q;
    assign cu_start_merge = cu_start_merge_q;
    assign cu_type = cu_type_q;
    assign cu_x4 = cu_x4_q;
    assign cu_y4 = cu_y4_q;
    assign cu_log2w = cu_log2w_q;
    assign cu_log2h = cu_log2h_q;
    assign cu_merge_idx = cu_merge_q;
    assign cu_dmvr = cu_dmvr_q;
    assign cu_mv0 = cu_mv0_q;
    assign cu_mv1 = cu_mv1_q;
    assign cu_diag = cu_diag_q;
    assign cu_diag_a1 = cu_diag_a1_q;
    assign cu_edges = cu_edges_q;

endmodule
