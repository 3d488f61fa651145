// Line buffer

module sbm_linebuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   pic_ctu_code,
    input  wire         pic_start,
    input  wire         ctu_start,
    input  wire [7:0]   ctu_col,
    input  wire [7:0]   ctu_row,
    input  wire         ctu_avail_above_left,
    input  wire [11:0]  pic_w4,
    input  wire [11:0]  pic_h4,
    input  wire [5:0]   horizon_base,
    input  wire         commit_old_pending,

    // Neighbour lookups
    input  wire         lookup_lb_read,
    input  wire [10:0]  lookup_lb_entry,
    output wire [100:0] lb_rdata,
    output wire [100:0] saved0,
    output wire [100:0] saved1,

    // Horizon reads of the copy
    output wire         copy_read,
    output wire [5:0]   copy_word,
    input  wire         copy_grant,
    input  wire [254:0] horizon_rdata,
    output wire         copy_pending,
    output wire [5:0]   copy_first_word,
    output wire [5:0]   copy_ptr,
    output wire [5:0]   copy_count,

    output wire         copy_idle
);

    localparam TAG_NONE = 2'd0;
    localparam TAG_SAVED0 = 2'd1;
    localparam TAG_SAVED1 = 2'd2;

    // Read pipeline
    reg          read_d1_q;
    reg  [1:0]   read_bank_d1_q;
    reg          read_half_d1_q;
    reg  [1:0]   read_tag_d1_q;
    reg  [1:0]   read_tag_d2_q;
    reg  [201:0] bank_data_q [0:3];

    // Saved above-row entries
    reg          saved_need_q;
    reg          saved_second_q;
    reg          saved_done_q;
    reg  [10:0]  saved_entry_q;
    reg  [100:0] saved0_q;
    reg  [100:0] saved1_q;

    // Copy control
    reg          old_valid_q;
    reg  [7:0]   current_col_q;
    reg  [7:0]   current_row_q;
    // CTU positions are multiples of 8 units, so only bits 10:3 of the old
    // CTU's position are kept.
    reg  [10:3]  old_x4_hi_q;
    wire [10:0]  old_x4_q = {old_x4_hi_q, 3'd0};
    reg          copy_pending_q;
    reg          copy_reading_q;
    // The horizon base and the CTU width are multiples of 8 words, so the
    // first copy word is one above a multiple of 8: only bits 5:3 are kept.
    reg  [2:0]   copy_first_word_hi_q;
    wire [5:0]   copy_first_word_q = {copy_first_word_hi_q, 3'd1};
    reg  [5:0]   copy_ptr_q;
    // The copy count is always even.
    reg  [5:1]   copy_count_hi_q;
    wire [5:0]   copy_count_q = {copy_count_hi_q, 1'b0};
    reg          outstanding_q;
    reg          grant_d1_q;
    reg          grant_d2_q;
    reg  [4:0]   grant_index_d1_q;
    reg  [4:0]   grant_index_d2_q;

    // Read buffer, issue stage and collect stage of the conversion
    // The owner's row (record bits 16:10) is not needed for the copy, so it
    // is not stored.
    reg          buffer_valid_q;
    reg  [254:17] buffer_record_hi_q;
    reg  [9:0]   buffer_record_lo_q;
    wire [254:0] buffer_record_q = {buffer_record_hi_q, 7'd0, buffer_record_lo_q};
    reg  [4:0]   buffer_index_q;
    reg          issue_valid_q;
    reg  [254:17] issue_record_hi_q;
    reg  [9:0]   issue_record_lo_q;
    wire [254:0] issue_record_q = {issue_record_hi_q, 7'd0, issue_record_lo_q};
    reg  [4:0]   issue_index_q;
    reg  [2:0]   issue_count_q;
    reg          collect_valid_q;
    reg          collect_affine_q;
    reg  [28:0]  collect_fields_q;
    reg  [71:0]  collect_vectors_q;
    reg  [4:0]   collect_index_q;

    // Affine vector pipeline with one component a pass
    // Results go to one of two registers by entry parity, so the collect stage can
    // wait for one entry while the issue stage starts the next.
    reg          pass1_valid_q;
    reg  [1:0]   pass1_comp_q;
    reg          pass1_parity_q;
    reg  [17:0]  pass1_base_q;
    reg  [18:0]  pass1_grad1_q;
    reg  [18:0]  pass1_grad2_q;
    reg  [7:0]   pass1_xpos_q;
    reg  [7:0]   pass1_ypos_q;
    reg  [2:0]   pass1_shift1_q;
    reg  [2:0]   pass1_shift2_q;
    reg          pass1_used_q;
    reg          pass2_valid_q;
    reg  [1:0]   pass2_comp_q;
    reg          pass2_parity_q;
    reg  [17:0]  pass2_base_q;
    reg  [26:0]  pass2_prod1_q;
    reg  [26:0]  pass2_prod2_q;
    reg  [2:0]   pass2_shift1_q;
    reg  [2:0]   pass2_shift2_q;
    reg          pass2_used_q;
    reg          pass3_valid_q;
    reg  [1:0]   pass3_comp_q;
    reg          pass3_parity_q;
    reg  [31:0]  pass3_sum_q;
    reg          pass3_used_q;
    reg  [71:0]  result_even_q;
    reg  [71:0]  result_odd_q;
    reg  [2:0]   result_count_even_q;
    reg  [2:0]   result_count_odd_q;

    // Pair of entries for one word
    // A pair starts at an even entry, and an entry fills the low 101 bits of
    // its half word.
    reg          pair_valid_q;
    reg  [100:0] pair_low_q;
    reg  [100:0] pair_high_q;
    reg  [10:1]  pair_entry_q;

    wire [255:0] bank_rdata [0:3];

    genvar b;
    genvar c;

    // CTU size of the picture
    wire [5:0]  ctu_size4 = (pic_ctu_code == 2'd0) ? 6'd8 : ((pic_ctu_code == 2'd1) ? 6'd16 : 6'd32);
    wire [10:0] ctu_first_x4 = (pic_ctu_code == 2'd0) ? {ctu_col, 3'd0} : ((pic_ctu_code == 2'd1) ? {ctu_col[6:0], 4'd0} : {ctu_col[5:0], 5'd0});
    wire [10:0] current_x4 = (pic_ctu_code == 2'd0) ? {current_col_q, 3'd0} : ((pic_ctu_code == 2'd1) ? {current_col_q[6:0], 4'd0} : {current_col_q[5:0], 5'd0});
    wire [10:0] current_y4 = (pic_ctu_code == 2'd0) ? {current_row_q, 3'd0} : ((pic_ctu_code == 2'd1) ? {current_row_q[6:0], 4'd0} : {current_row_q[5:0], 5'd0});

    // Copy only what the next CTU row of this picture can read
    // Parts of a CTU outside the picture were never written, so they are skipped.
    wire [11:0] columns_left = pic_w4 - {1'b0, current_x4};
    wire [5:0]  copy_columns = (columns_left < {6'd0, ctu_size4}) ? {columns_left[5:1] + {4'd0, columns_left[0]}, 1'b0} : ctu_size4;
    wire        row_below = ({1'b0, current_y4} + {6'd0, ctu_size4}) < pic_h4;

    // Lookups first, then saved-entry reads, then copy writes
    wire        saved_read = saved_need_q & ~lookup_lb_read;
    wire        read_now = lookup_lb_read | saved_read;
    wire [10:0] read_entry = lookup_lb_read ? lookup_lb_entry : saved_entry_q;
    wire        write_now = pair_valid_q & saved_done_q & ~read_now;
    wire [10:0] write_entry = {pair_entry_q, 1'b0};
    wire [7:0]  bank_addr = read_now ? read_entry[10:3] : write_entry[10:3];
    wire [1:0]  active_bank = read_now ? read_entry[2:1] : write_entry[2:1];

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            sbm_sram_linebuf u_linebuf_bank (
                .clk   (clk),
                .ce    ((read_now | write_now) & (active_bank == b)),
                .we    (write_now & (active_bank == b)),
                .addr  (bank_addr),
                .wdata ({27'd0, pair_high_q, 27'd0, pair_low_q}),
                .rdata (bank_rdata[b])
            );

            // Register the read bank before the select
            always @(posedge clk) begin
                if (read_d1_q & (read_bank_d1_q == b)) begin
                    bank_data_q[b] <= {bank_rdata[b][228:128], bank_rdata[b][100:0]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_d1_q <= 1'b0;
        end else begin
            read_d1_q <= read_now;
        end
    end

    always @(posedge clk) begin
        read_bank_d1_q <= read_entry[2:1];
        read_half_d1_q <= read_entry[0];
        read_tag_d1_q <= lookup_lb_read ? TAG_NONE : (saved_read ? (saved_second_q ? TAG_SAVED1 : TAG_SAVED0) : TAG_NONE);
        read_tag_d2_q <= read_d1_q ? read_tag_d1_q : TAG_NONE;
    end

    // Select the entry with one-hot flags over bank and half
    // The select reaches every entry bit of all four banks, so each group of
    // entry bits gets its own copy of the flags, kept apart in synthesis.
    wire [7:0]  read_select_next = 8'd1 << {read_bank_d1_q, read_half_d1_q};
    wire [31:0] read_select;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_read_select
            reg [7:0] select_q;

            (* keep *)
            always @(posedge clk) begin
                select_q <= read_select_next;
            end

            assign read_select[8 * c +: 8] = select_q;
        end

        for (c = 0; c < 101; c = c + 1) begin : g_entry_bit
            wire [7:0] select = read_select[8 * (c / 26) +: 8];
            wire [7:0] candidates = {bank_data_q[3][101 + c], bank_data_q[3][c], bank_data_q[2][101 + c], bank_data_q[2][c],
                                     bank_data_q[1][101 + c], bank_data_q[1][c], bank_data_q[0][101 + c], bank_data_q[0][c]};

            assign lb_rdata[c] = |(select & candidates);
        end
    endgenerate

    // Save the above-left entry and its owner's first column
    // The copy overwrites both, but the first CU of the new CTU can still read them
    // as B2 and as the two end vectors of an inherited candidate. Skip the reads
    // when the above-left CTU is unavailable, so that no unwritten entry is read.
    always @(posedge clk) begin
        if (!rst_n) begin
            saved_need_q <= 1'b0;
            saved_second_q <= 1'b0;
            saved_done_q <= 1'b1;
        end else if (ctu_start) begin
            saved_need_q <= ctu_avail_above_left;
            saved_second_q <= 1'b0;
            saved_done_q <= ~ctu_avail_above_left;
        end else begin
            if (saved_read) begin
                saved_need_q <= 1'b0;
            end
            if (read_tag_d2_q == TAG_SAVED0) begin
                saved_need_q <= 1'b1;
                saved_second_q <= 1'b1;
            end
            if (read_tag_d2_q == TAG_SAVED1) begin
                saved_done_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (ctu_start) begin
            saved_entry_q <= ctu_first_x4 - 11'd1;
        end else if (read_tag_d2_q == TAG_SAVED0) begin
            saved_entry_q <= lb_rdata[96:86];
        end
        if (read_tag_d2_q == TAG_SAVED0) begin
            saved0_q <= lb_rdata;
        end
        if (read_tag_d2_q == TAG_SAVED1) begin
            saved1_q <= lb_rdata;
        end
    end

    assign saved0 = saved0_q;
    assign saved1 = saved1_q;

    // Start copying the finished CTU's bottom row at the next CTU start
    wire pipeline_empty = ~outstanding_q & ~buffer_valid_q & ~issue_valid_q & ~collect_valid_q & ~pair_valid_q;
    wire copy_done = copy_reading_q & (copy_ptr_q == copy_count_q) & pipeline_empty;

    always @(posedge clk) begin
        if (!rst_n) begin
            old_valid_q <= 1'b0;
            copy_pending_q <= 1'b0;
            copy_reading_q <= 1'b0;
        end else if (pic_start) begin
            old_valid_q <= 1'b0;
        end else if (ctu_start) begin
            old_valid_q <= 1'b1;
            copy_pending_q <= old_valid_q & row_below;
            copy_reading_q <= 1'b0;
        end else begin
            if (copy_pending_q & ~copy_reading_q & ~commit_old_pending) begin
                copy_reading_q <= 1'b1;
            end
            if (copy_done) begin
                copy_pending_q <= 1'b0;
                copy_reading_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (ctu_start) begin
            current_col_q <= ctu_col;
            current_row_q <= ctu_row;
            old_x4_hi_q <= current_x4[10:3];
            copy_first_word_hi_q <= horizon_base[5:3] - ctu_size4[5:3];
            copy_count_hi_q <= copy_columns[5:1];
        end
    end

    // Read the bottom row in order, one read in flight
    assign copy_read = copy_reading_q & (copy_ptr_q != copy_count_q) & ~outstanding_q & ~buffer_valid_q;
    assign copy_word = copy_first_word_q + copy_ptr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_ptr_q <= 6'd0;
            outstanding_q <= 1'b0;
            grant_d1_q <= 1'b0;
            grant_d2_q <= 1'b0;
        end else begin
            if (ctu_start) begin
                copy_ptr_q <= 6'd0;
            end else if (copy_grant) begin
                copy_ptr_q <= copy_ptr_q + 6'd1;
            end
            if (copy_grant) begin
                outstanding_q <= 1'b1;
            end else if (grant_d2_q) begin
                outstanding_q <= 1'b0;
            end
            grant_d1_q <= copy_grant;
            grant_d2_q <= grant_d1_q;
        end
    end

    always @(posedge clk) begin
        grant_index_d1_q <= copy_ptr_q[4:0];
        grant_index_d2_q <= grant_index_d1_q;
    end

    assign copy_pending = copy_pending_q;
    assign copy_first_word = copy_first_word_q;
    assign copy_ptr = copy_ptr_q;
    assign copy_count = copy_count_q;
    assign copy_idle = ~copy_pending_q & saved_done_q;

    // Stage movements
    wire [2:0] collect_count = collect_index_q[0] ? result_count_odd_q : result_count_even_q;
    wire       collect_done = collect_valid_q & (~collect_affine_q | (collect_count == 3'd4));
    wire       collect_leave = collect_done & (collect_index_q[0] | ~pair_valid_q);
    wire       issue_affine = issue_record_q[2:0] == 3'd2;
    wire       issue_leave = issue_valid_q & (~collect_valid_q | collect_leave) & (~issue_affine | (issue_count_q == 3'd4));
    wire       issue_load = buffer_valid_q & (~issue_valid_q | issue_leave);

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid_q <= 1'b0;
            issue_valid_q <= 1'b0;
            collect_valid_q <= 1'b0;
        end else begin
            if (grant_d2_q) begin
                buffer_valid_q <= 1'b1;
            end else if (issue_load) begin
                buffer_valid_q <= 1'b0;
            end
            if (issue_load) begin
                issue_valid_q <= 1'b1;
            end else if (issue_leave) begin
                issue_valid_q <= 1'b0;
            end
            if (issue_leave) begin
                collect_valid_q <= 1'b1;
            end else if (collect_leave) begin
                collect_valid_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (grant_d2_q) begin
            buffer_record_hi_q <= horizon_rdata[254:17];
            buffer_record_lo_q <= horizon_rdata[9:0];
            buffer_index_q <= grant_index_d2_q;
        end
    end

    // Gate the issue stage, whose load waits on the collect stage
    wire issue_clk;

    sbm_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_record_hi_q <= buffer_record_hi_q;
        issue_record_lo_q <= buffer_record_lo_q;
        issue_index_q <= buffer_index_q;
    end

    // Line-buffer entry fields of the issue stage
    wire [2:0]  issue_type = issue_record_q[2:0];
    wire [10:0] issue_owner_x4 = {old_x4_q[10:7], issue_record_q[9:3]};
    wire [2:0]  issue_log2w = issue_record_q[19:17];
    wire [2:0]  issue_log2h = issue_record_q[22:20];
    wire        issue_six = issue_record_q[38];
    wire [6:0]  issue_column = old_x4_q[6:0] + {2'd0, issue_index_q} - issue_record_q[9:3];
    wire [28:0] issue_fields = {issue_affine & issue_six, issue_log2w, issue_owner_x4, issue_record_q[35:25], issue_type};

    always @(posedge clk) begin
        if (issue_leave) begin
            collect_affine_q <= issue_affine;
            collect_fields_q <= issue_fields;
            collect_vectors_q <= issue_record_q[110:39];
            collect_index_q <= issue_index_q;
        end
    end

    // Operands of one component pass
    // Bit 1 of the pass selects the list and bit 0 the vertical component.
    wire [1:0]   issue_comp = issue_count_q[1:0];
    wire [107:0] issue_points = issue_comp[1] ? issue_record_q[254:147] : issue_record_q[146:39];
    wire [18:0]  point0_x = {issue_points[17], issue_points[17:0]};
    wire [18:0]  point0_y = {issue_points[35], issue_points[35:18]};
    wire [18:0]  point1_x = {issue_points[53], issue_points[53:36]};
    wire [18:0]  point1_y = {issue_points[71], issue_points[71:54]};
    wire [18:0]  point2_x = {issue_points[89], issue_points[89:72]};
    wire [18:0]  point2_y = {issue_points[107], issue_points[107:90]};
    wire         issue_fallback = issue_comp[1] ? issue_record_q[37] : issue_record_q[36];
    wire         issue_used = issue_comp[1] ? issue_record_q[24] : issue_record_q[23];
    wire [18:0]  issue_grad1 = issue_comp[0] ? (point1_y - point0_y) : (point1_x - point0_x);
    wire [18:0]  issue_grad2_six = issue_comp[0] ? (point2_y - point0_y) : (point2_x - point0_x);
    wire [18:0]  issue_grad2_four = issue_comp[0] ? (point1_x - point0_x) : (point0_y - point1_y);
    wire [7:0]   issue_xpos = issue_fallback ? (8'd1 << (issue_log2w - 3'd1)) : {1'b0, issue_column[4:0], 2'b10};
    wire [7:0]   issue_ypos = issue_fallback ? (8'd1 << (issue_log2h - 3'd1)) : ((8'd1 << issue_log2h) - 8'd2);
    wire         issue = issue_valid_q & issue_affine & (issue_count_q != 3'd4);

    always @(posedge clk) begin
        if (issue_load) begin
            issue_count_q <= 3'd0;
        end else if (issue) begin
            issue_count_q <= issue_count_q + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pass1_valid_q <= 1'b0;
            pass2_valid_q <= 1'b0;
            pass3_valid_q <= 1'b0;
        end else begin
            pass1_valid_q <= issue;
            pass2_valid_q <= pass1_valid_q;
            pass3_valid_q <= pass2_valid_q;
        end
    end

    always @(posedge clk) begin
        pass1_comp_q <= issue_comp;
        pass1_parity_q <= issue_index_q[0];
        pass1_base_q <= issue_comp[0] ? point0_y[17:0] : point0_x[17:0];
        pass1_grad1_q <= issue_grad1;
        pass1_grad2_q <= issue_six ? issue_grad2_six : issue_grad2_four;
        pass1_xpos_q <= issue_xpos;
        pass1_ypos_q <= issue_ypos;
        pass1_shift1_q <= 3'd7 - issue_log2w;
        pass1_shift2_q <= issue_six ? (3'd7 - issue_log2h) : (3'd7 - issue_log2w);
        pass1_used_q <= issue_used;
    end

    // Products of the gradients with the 4x4 centre
    always @(posedge clk) begin
        pass2_comp_q <= pass1_comp_q;
        pass2_parity_q <= pass1_parity_q;
        pass2_base_q <= pass1_base_q;
        pass2_prod1_q <= {{8{pass1_grad1_q[18]}}, pass1_grad1_q} * {19'd0, pass1_xpos_q};
        pass2_prod2_q <= {{8{pass1_grad2_q[18]}}, pass1_grad2_q} * {19'd0, pass1_ypos_q};
        pass2_shift1_q <= pass1_shift1_q;
        pass2_shift2_q <= pass1_shift2_q;
        pass2_used_q <= pass1_used_q;
    end

    // Sum of the scaled base and the two terms
    always @(posedge clk) begin
        pass3_comp_q <= pass2_comp_q;
        pass3_parity_q <= pass2_parity_q;
        pass3_sum_q <= {{7{pass2_base_q[17]}}, pass2_base_q, 7'd0} + ({{5{pass2_prod1_q[26]}}, pass2_prod1_q} << pass2_shift1_q) + ({{5{pass2_prod2_q[26]}}, pass2_prod2_q} << pass2_shift2_q);
        pass3_used_q <= pass2_used_q;
    end

    // Round and clip to 18 bits, zero for an unused list
    wire [31:0] round_sum = pass3_sum_q + (pass3_sum_q[31] ? 32'd64 : 32'd63);
    wire [24:0] rounded = round_sum[31:7];
    wire        clip_high = ~rounded[24] & (rounded[23:17] != 7'd0);
    wire        clip_low = rounded[24] & (rounded[23:17] != 7'h7f);
    wire [17:0] clipped = clip_high ? 18'h1ffff : (clip_low ? 18'h20000 : rounded[17:0]);
    wire [17:0] component = pass3_used_q ? clipped : 18'd0;

    // Write each component slot with a constant index
    // A part-select write with a variable index becomes a shift with a negative
    // amount in the Yosys netlist, which Verilator simulates wrongly.
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_component
            always @(posedge clk) begin
                if (pass3_valid_q & ~pass3_parity_q & (pass3_comp_q == c)) begin
                    result_even_q[18 * c +: 18] <= component;
                end
                if (pass3_valid_q & pass3_parity_q & (pass3_comp_q == c)) begin
                    result_odd_q[18 * c +: 18] <= component;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (issue_load & ~buffer_index_q[0]) begin
            result_count_even_q <= 3'd0;
        end else if (pass3_valid_q & ~pass3_parity_q) begin
            result_count_even_q <= result_count_even_q + 3'd1;
        end
        if (issue_load & buffer_index_q[0]) begin
            result_count_odd_q <= 3'd0;
        end else if (pass3_valid_q & pass3_parity_q) begin
            result_count_odd_q <= result_count_odd_q + 3'd1;
        end
    end

    // Complete line-buffer entry
    wire [71:0]  collect_result = collect_index_q[0] ? result_odd_q : result_even_q;
    wire [71:0]  collect_vectors = collect_affine_q ? collect_result : collect_vectors_q;
    wire [100:0] collect_entry = {collect_fields_q[28:11], collect_fields_q[10:3], collect_vectors, collect_fields_q[2:0]};
    wire [10:0]  collect_entry_index = old_x4_q + {6'd0, collect_index_q};

    // Pair the entries for one word
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid_q <= 1'b0;
        end else if (collect_leave & collect_index_q[0]) begin
            pair_valid_q <= 1'b1;
        end else if (write_now) begin
            pair_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (collect_leave) begin
            if (collect_index_q[0]) begin
                pair_high_q <= collect_entry;
            end else begin
                pair_low_q <= collect_entry;
                pair_entry_q <= collect_entry_index[10:1];
            end
        end
    end

endmodule
