// Neighbour fetch

module sbm_nbr_fetch (
    input  wire         clk,
    input  wire         rst_n,

    // CU issue
    input  wire         cu_start_merge,
    input  wire [10:0]  cu_x4,
    input  wire [10:0]  cu_y4,
    input  wire [2:0]   cu_log2w,
    input  wire [2:0]   cu_log2h,
    input  wire [5:0]   cu_diag,
    input  wire [6:0]   cu_diag_a1,
    input  wire [7:0]   cu_edges,

    // CTU context
    input  wire [1:0]   pic_ctu_code,
    input  wire         ctu_avail_left,
    input  wire         ctu_avail_above_left,
    input  wire         ctu_avail_above,
    input  wire         ctu_avail_above_right,

    // Horizon
    input  wire [5:0]   horizon_base_lookup,
    output wire         lookup_read,
    output wire [5:0]   lookup_word,
    input  wire [254:0] horizon_rdata,
    output wire [6:0]   next_row_index,
    input  wire [5:0]   row_value,

    // Line buffer
    output wire         lookup_lb_read,
    output wire [10:0]  lookup_lb_entry,
    input  wire [100:0] lb_rdata,
    input  wire [100:0] saved0,
    input  wire [100:0] saved1,

    // Last committed CU
    input  wire         bypass_hit_enable,
    input  wire [10:0]  bypass_x4,
    input  wire [10:0]  bypass_y4,
    input  wire [11:0]  bypass_x_end,
    input  wire [11:0]  bypass_y_end,
    input  wire [254:0] bypass_record,

    // Neighbour stream
    output wire         nb_valid,
    output wire         nb_last,
    output wire [3:0]   nb_sel,
    output wire         nb_avail,
    output wire         nb_above,
    output wire [2:0]   nb_type,
    output wire [7:0]   nb_dx,
    output wire [6:0]   nb_dy,
    output wire [2:0]   nb_log2w,
    output wire [2:0]   nb_log2h,
    output wire [1:0]   nb_pred,
    output wire [3:0]   nb_ref0,
    output wire [3:0]   nb_ref1,
    output wire [2:0]   nb_bcw,
    output wire [1:0]   nb_fb,
    output wire         nb_six,
    output wire [35:0]  nb_mv0,
    output wire [35:0]  nb_mv1,
    output wire [107:0] nb_cp0,
    output wire [107:0] nb_cp1,

    output wire         fetch_idle
);

    // Data sources
    localparam SOURCE_HORIZON = 3'd0;
    localparam SOURCE_BYPASS = 3'd1;
    localparam SOURCE_LINEBUF = 3'd2;
    localparam SOURCE_SAVED0 = 3'd3;
    localparam SOURCE_SAVED1 = 3'd4;

    // Neighbour select codes in beat order A1, A0, B0, B1, B2, B3, A2
    // A1 leads, so that the SbTMVP lookup, which needs its vector, starts a cycle earlier.
    localparam [27:0] BEAT_SEL = {4'd2, 4'd6, 4'd5, 4'd4, 4'd3, 4'd0, 4'd1};

    // Column (left, first, last, right) and row (below, bottom, top, above) of each neighbour
    localparam [13:0] BEAT_COLUMN = {2'd0, 2'd1, 2'd0, 2'd2, 2'd3, 2'd0, 2'd0};
    localparam [13:0] BEAT_ROW = {2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd0, 2'd1};

    // Per-neighbour state, captured when the CU starts
    // Values that neighbours share are stored once. B2's diagonal is the CU's
    // own, whose bit 6 repeats its sign, and A2's is two below B3's, so it has
    // the same low bit. B0 to B3 share one corner row, B3 shares B1's
    // availability and A2 shares A1's. The low bits of the row positions are
    // those of the corner rows, and the first column and the top row have no
    // bit 11.
    reg [6:0]   diag_q [0:3];
    reg [5:0]   diag_b2_q;
    reg [6:0]   diag_b3_q;
    reg [6:1]   diag_a2_hi_q;
    reg [5:0]   row_a1_q;
    reg [5:0]   row_a0_q;
    reg [4:0]   row_top_q;
    reg [5:0]   row_a2_q;
    reg [4:0]   ok_q;
    reg         at_left_q;
    reg         at_top_q;
    reg [11:0]  x_left_q;
    reg [10:0]  x_first_q;
    reg [11:0]  x_last_q;
    reg [11:0]  x_right_q;
    reg [11:3]  y_below_hi_q;
    reg [11:1]  y_bottom_hi_q;
    reg [10:3]  y_top_hi_q;
    reg [11:1]  y_above_hi_q;
    // The horizon base is a multiple of 8 (sbm_horizon), so only its bits
    // 5:3 are kept.
    reg [2:0]   base_hi_q;
    wire [5:0]  base_q = {base_hi_q, 3'd0};

    // Neighbour view of the state, in beat order
    wire [6:0]  neighbour_diag [0:6];
    wire [5:0]  neighbour_row [0:6];
    wire [6:0]  neighbour_ok = {ok_q[0], ok_q[3], ok_q};
    wire [6:0]  neighbour_left = {at_left_q, 1'b0, at_left_q, 1'b0, 1'b0, at_left_q, at_left_q};
    wire [6:0]  neighbour_top = {1'b0, {4{at_top_q}}, 2'b00};
    wire [6:0]  neighbour_lb = {1'b0, at_top_q, at_top_q & ~at_left_q, at_top_q, at_top_q, 2'b00};
    wire [11:0] xpos [0:3];
    wire [11:0] ypos [0:3];

    assign neighbour_diag[0] = diag_q[0];
    assign neighbour_diag[1] = diag_q[1];
    assign neighbour_diag[2] = diag_q[2];
    assign neighbour_diag[3] = diag_q[3];
    assign neighbour_diag[4] = {diag_b2_q[5], diag_b2_q};
    assign neighbour_diag[5] = diag_b3_q;
    assign neighbour_diag[6] = {diag_a2_hi_q, diag_b3_q[0]};
    assign neighbour_row[0] = row_a1_q;
    assign neighbour_row[1] = row_a0_q;
    assign neighbour_row[2] = {1'b0, row_top_q};
    assign neighbour_row[3] = {1'b0, row_top_q};
    assign neighbour_row[4] = {1'b0, row_top_q};
    assign neighbour_row[5] = {1'b0, row_top_q};
    assign neighbour_row[6] = row_a2_q;
    assign xpos[0] = x_left_q;
    assign xpos[1] = {1'b0, x_first_q};
    assign xpos[2] = x_last_q;
    assign xpos[3] = x_right_q;
    assign ypos[0] = {y_below_hi_q, row_a1_q[2:0]};
    assign ypos[1] = {y_bottom_hi_q, row_a0_q[0]};
    assign ypos[2] = {1'b0, y_top_hi_q, row_top_q[2:0]};
    assign ypos[3] = {y_above_hi_q, row_a2_q[0]};

    // Read sequencing
    reg         read_active_q;
    reg [3:0]   read_beat_q;
    reg         decide_valid_q;
    reg [3:0]   decide_beat_q;
    reg         select_valid_q;
    reg [3:0]   select_beat_q;
    // Kept in binary: synthesis must not re-encode it, so that the netlist's
    // register bits keep the meaning of the RTL's (sign-off's RTL comparison
    // pairs registers by name).
    (* fsm_encoding = "none" *)
    reg [2:0]   select_source_q;
    reg         select_pre_q;

    // Above owner that needs its two end vectors
    reg         found_q;
    reg         found_above_q;
    reg         found_saved_q;
    reg [10:0]  found_x4_q;
    reg [2:0]   found_log2w_q;
    reg         extra_q;
    reg         extra_saved_q;
    reg [10:0]  extra_left_q;
    reg [10:0]  extra_right_q;

    // Output beat
    reg         nb_valid_q;
    reg         nb_last_q;
    reg [3:0]   nb_sel_q;
    reg         nb_avail_q;
    reg         nb_above_q;
    reg [2:0]   nb_type_q;
    reg [7:0]   nb_dx_q;
    reg [6:0]   nb_dy_q;
    reg [2:0]   nb_log2w_q;
    reg [2:0]   nb_log2h_q;
    reg [1:0]   nb_pred_q;
    reg [3:0]   nb_ref0_q;
    reg [3:0]   nb_ref1_q;
    reg [2:0]   nb_bcw_q;
    reg [1:0]   nb_fb_q;
    reg         nb_six_q;
    reg [35:0]  nb_mv0_q;
    reg [35:0]  nb_mv1_q;
    reg [107:0] nb_cp0_q;
    reg [107:0] nb_cp1_q;

    genvar  g;

    wire start = cu_start_merge;

    // CU geometry in 4-sample units
    wire [4:0] ctu_mask = (pic_ctu_code == 2'd0) ? 5'd7 : ((pic_ctu_code == 2'd1) ? 5'd15 : 5'd31);
    wire [5:0] width4 = 6'd1 << (cu_log2w - 3'd2);
    wire [5:0] height4 = 6'd1 << (cu_log2h - 3'd2);
    wire [4:0] y_rel = cu_y4[4:0] & ctu_mask;

    // Picture and CTU edges from the sequencer
    wire left_in = cu_edges[0];
    wire top_in = cu_edges[1];
    wire right_in = cu_edges[2];
    wire bottom_in = cu_edges[3];
    wire at_left = cu_edges[4];
    wire at_top = cu_edges[5];
    wire at_right = cu_edges[6];
    wire at_bottom = cu_edges[7];

    // Diagonals of the seven neighbours
    wire [7:0] diag = {{2{cu_diag[5]}}, cu_diag};
    wire [7:0] start_diag [0:6];

    assign start_diag[0] = {cu_diag_a1[6], cu_diag_a1};
    assign start_diag[1] = diag - {2'b00, height4} - 8'd1;
    assign start_diag[2] = diag + {2'b00, width4} + 8'd1;
    assign start_diag[3] = diag + {2'b00, width4};
    assign start_diag[4] = diag;
    assign start_diag[5] = diag + 8'd1;
    assign start_diag[6] = diag - 8'd1;

    // Corner row that holds each neighbour, one above its own row
    wire [5:0] start_row [0:6];

    assign start_row[0] = {1'b0, y_rel} + height4;
    assign start_row[1] = {1'b0, y_rel} + height4 + 6'd1;
    assign start_row[2] = {1'b0, y_rel};
    assign start_row[3] = {1'b0, y_rel};
    assign start_row[4] = {1'b0, y_rel};
    assign start_row[5] = {1'b0, y_rel};
    assign start_row[6] = {1'b0, y_rel} + 6'd1;

    // Inside the picture and in an available CTU
    wire [6:0] start_ok;
    wire left_ctu_ok = ~at_left | ctu_avail_left;
    wire above_ctu_ok = ~at_top | ctu_avail_above;

    assign start_ok[0] = left_in & left_ctu_ok;
    assign start_ok[1] = left_in & bottom_in & ~at_bottom & left_ctu_ok;
    assign start_ok[2] = top_in & right_in & (at_top ? (at_right ? ctu_avail_above_right : ctu_avail_above) : ~at_right);
    assign start_ok[3] = top_in & above_ctu_ok;
    assign start_ok[4] = left_in & top_in & (at_left ? (at_top ? ctu_avail_above_left : ctu_avail_left) : above_ctu_ok);
    assign start_ok[5] = top_in & above_ctu_ok;
    assign start_ok[6] = left_in & left_ctu_ok;

    // Column and row candidates of the neighbours
    wire [11:0] x_left = {1'b0, cu_x4} - 12'd1;
    wire [11:0] x_first = {1'b0, cu_x4};
    wire [11:0] x_last = {1'b0, cu_x4} + {6'd0, width4} - 12'd1;
    wire [11:0] x_right = {1'b0, cu_x4} + {6'd0, width4};
    wire [11:0] y_below = {1'b0, cu_y4} + {6'd0, height4};
    wire [11:0] y_bottom = {1'b0, cu_y4} + {6'd0, height4} - 12'd1;
    wire [11:0] y_top = {1'b0, cu_y4};
    wire [11:0] y_above = {1'b0, cu_y4} - 12'd1;

    // Capture the neighbours when the CU starts
    always @(posedge clk) begin
        if (start) begin
            diag_q[0] <= start_diag[0][6:0];
            diag_q[1] <= start_diag[1][6:0];
            diag_q[2] <= start_diag[2][6:0];
            diag_q[3] <= start_diag[3][6:0];
            diag_b2_q <= start_diag[4][5:0];
            diag_b3_q <= start_diag[5][6:0];
            diag_a2_hi_q <= start_diag[6][6:1];
            row_a1_q <= start_row[0];
            row_a0_q <= start_row[1];
            row_top_q <= start_row[2][4:0];
            row_a2_q <= start_row[6];
            base_hi_q <= horizon_base_lookup[5:3];
            ok_q <= start_ok[4:0];
            at_left_q <= at_left;
            at_top_q <= at_top;
            x_left_q <= x_left;
            x_first_q <= x_first[10:0];
            x_last_q <= x_last;
            x_right_q <= x_right;
            y_below_hi_q <= y_below[11:3];
            y_bottom_hi_q <= y_bottom[11:1];
            y_top_hi_q <= y_top[10:3];
            y_above_hi_q <= y_above[11:1];
        end
    end

    // Issue one read a cycle
    // The A1 address goes to the SRAM in the start cycle, so its data is on the
    // macro outputs in the next cycle and its beat leaves two cycles later.
    wire        read_neighbour = read_active_q & (read_beat_q <= 4'd6);
    wire        read_extra = read_active_q & (read_beat_q >= 4'd7) & extra_q;
    wire [2:0]  read_index = read_neighbour ? read_beat_q[2:0] : 3'd0;
    wire [10:0] extra_column = (read_beat_q == 4'd7) ? extra_left_q : extra_right_q;

    assign lookup_read = start | read_neighbour;
    assign lookup_word = start ? (cu_diag_a1[5:0] + horizon_base_lookup) : (neighbour_diag[read_index][5:0] + base_q);
    assign lookup_lb_read = (read_neighbour & neighbour_lb[read_index]) | (read_extra & ~extra_saved_q);
    assign lookup_lb_entry = read_extra ? extra_column : xpos[BEAT_COLUMN[2 * read_index +: 2]][10:0];

    // Follow A2 with two more reads for an affine owner above the CTU row
    always @(posedge clk) begin
        if (!rst_n) begin
            read_active_q <= 1'b0;
            read_beat_q <= 4'd0;
        end else if (start) begin
            read_active_q <= 1'b1;
            read_beat_q <= 4'd1;
        end else if (read_active_q) begin
            read_beat_q <= read_beat_q + 4'd1;
            if ((read_beat_q == 4'd8) | ((read_beat_q == 4'd7) & ~extra_q)) begin
                read_active_q <= 1'b0;
            end
        end
    end

    // Decide the source of each neighbour the cycle after its read
    wire        decide_neighbour = decide_beat_q <= 4'd6;
    wire [2:0]  decide_index = decide_neighbour ? decide_beat_q[2:0] : 3'd0;
    wire [11:0] decide_x = xpos[BEAT_COLUMN[2 * decide_index +: 2]];
    wire [11:0] decide_y = ypos[BEAT_ROW[2 * decide_index +: 2]];
    // The row above the CTU always comes from the line buffer, even when the
    // last CU of a CTU directly above is still in the bypass register.
    wire        decide_inside = bypass_hit_enable & ~neighbour_top[decide_index] & (decide_x >= {1'b0, bypass_x4}) & (decide_x < bypass_x_end) & (decide_y >= {1'b0, bypass_y4}) & (decide_y < bypass_y_end);
    wire        decide_above = row_value == 6'd0;
    wire        decide_decoded = decide_inside | (row_value == neighbour_row[decide_index]);
    reg  [2:0]  decide_source;

    // Form the row lookup of the next decided neighbour
    // The horizon registers the index, so it is formed a cycle ahead from the
    // beat that the decide stage takes next. A CU start decides A1 next, from
    // the diagonal that is captured in the same cycle.
    wire [3:0]  next_decide_beat = start ? 4'd0 : read_beat_q;
    wire [2:0]  next_decide_index = (next_decide_beat <= 4'd6) ? next_decide_beat[2:0] : 3'd0;
    wire [6:0]  next_decide_diag = start ? cu_diag_a1 : neighbour_diag[next_decide_index];

    assign next_row_index = next_decide_diag + 7'd32;

    always @(*) begin
        if (~decide_neighbour) begin
            if (~extra_saved_q) begin
                decide_source = SOURCE_LINEBUF;
            end else if (decide_beat_q == 4'd7) begin
                decide_source = SOURCE_SAVED1;
            end else begin
                decide_source = SOURCE_SAVED0;
            end
        end else if (decide_inside) begin
            decide_source = SOURCE_BYPASS;
        end else if (decide_above) begin
            decide_source = neighbour_left[decide_index] ? SOURCE_SAVED0 : SOURCE_LINEBUF;
        end else begin
            decide_source = SOURCE_HORIZON;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            decide_valid_q <= 1'b0;
            select_valid_q <= 1'b0;
        end else begin
            decide_valid_q <= start | read_neighbour | read_extra;
            select_valid_q <= decide_valid_q;
        end
    end

    always @(posedge clk) begin
        decide_beat_q <= next_decide_beat;
        select_beat_q <= decide_beat_q;
        select_source_q <= decide_source;
        select_pre_q <= ~decide_neighbour | (neighbour_ok[decide_index] & decide_decoded);
    end

    // Copy the source flags for the wide data selects
    // The control points and vectors take several hundred bits through the
    // source select, so each group of 36 bits gets its own copy of the flags,
    // kept apart in synthesis. The vector selects fall back to the line
    // buffer, so that source needs no flag there.
    localparam FLAG_HORIZON = 0;
    localparam FLAG_BYPASS = 1;
    localparam FLAG_SAVED0 = 2;
    localparam FLAG_SAVED1 = 3;

    wire [4:0]   source_flags_next = 5'd1 << decide_source;
    wire [3:0]   vector_flags_next = {source_flags_next[SOURCE_SAVED1], source_flags_next[SOURCE_SAVED0], source_flags_next[SOURCE_BYPASS], source_flags_next[SOURCE_HORIZON]};
    wire [5:0]   point_bypass;
    wire [7:0]   vector_flags;

    generate
        for (g = 0; g < 6; g = g + 1) begin : g_point_source
            reg bypass_q;

            (* keep *)
            always @(posedge clk) begin
                bypass_q <= source_flags_next[SOURCE_BYPASS];
            end

            assign point_bypass[g] = bypass_q;
        end

        for (g = 0; g < 2; g = g + 1) begin : g_vector_source
            reg [3:0] flags_q;

            (* keep *)
            always @(posedge clk) begin
                flags_q <= vector_flags_next;
            end

            assign vector_flags[4 * g +: 4] = flags_q;
        end
    endgenerate

    // Select the data in horizon record or line-buffer entry form
    wire         select_record_form = (select_source_q == SOURCE_HORIZON) | (select_source_q == SOURCE_BYPASS);
    wire [38:0]  record = (select_source_q == SOURCE_BYPASS) ? bypass_record[38:0] : horizon_rdata[38:0];
    wire [100:0] entry = (select_source_q == SOURCE_SAVED0) ? saved0 : ((select_source_q == SOURCE_SAVED1) ? saved1 : lb_rdata);
    wire [71:0]  entry_vectors_unused = entry[74:3];
    wire [2:0]   select_type = select_record_form ? record[2:0] : entry[2:0];
    wire         select_neighbour = select_beat_q <= 4'd6;
    wire         select_inter = (select_type >= 3'd1) & (select_type <= 3'd4);
    wire         select_avail = select_pre_q & (select_inter | ~select_neighbour);
    wire         record_affine = record[2:0] == 3'd2;
    wire [6:0]   record_dx = record[9:3] - cu_x4[6:0];
    wire [6:0]   record_dy = record[16:10] - cu_y4[6:0];
    wire [7:0]   entry_dx = entry[93:86] - cu_x4[7:0];
    // Index the select table through a mux, as the read and decide stages do.
    // With the register as its direct index, synthesis moves the register
    // behind the table and stores the looked-up code in extra flops.
    wire [2:0]   select_index = select_neighbour ? select_beat_q[2:0] : 3'd0;
    wire [3:0]   select_sel = select_neighbour ? BEAT_SEL[4 * select_index +: 4] : select_beat_q;
    wire         select_last = (select_beat_q == 4'd8) | ((select_beat_q == 4'd6) & ~extra_q);

    // Take control points from the record and vectors from either form
    wire [107:0] point0_next;
    wire [107:0] point1_next;
    wire [35:0]  vector0_next;
    wire [35:0]  vector1_next;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_point
            assign point0_next[36 * g +: 36] = point_bypass[g] ? bypass_record[39 + 36 * g +: 36] : horizon_rdata[39 + 36 * g +: 36];
            assign point1_next[36 * g +: 36] = point_bypass[3 + g] ? bypass_record[147 + 36 * g +: 36] : horizon_rdata[147 + 36 * g +: 36];
        end

        for (g = 0; g < 2; g = g + 1) begin : g_vector
            wire [3:0]  flags = vector_flags[4 * g +: 4];
            wire [35:0] from_record = flags[FLAG_BYPASS] ? bypass_record[39 + 36 * g +: 36] : horizon_rdata[39 + 36 * g +: 36];
            wire [35:0] from_saved = flags[FLAG_SAVED0] ? saved0[3 + 36 * g +: 36] : saved1[3 + 36 * g +: 36];
            wire [35:0] from_entry = (flags[FLAG_SAVED0] | flags[FLAG_SAVED1]) ? from_saved : lb_rdata[3 + 36 * g +: 36];
            wire [35:0] vector = (flags[FLAG_HORIZON] | flags[FLAG_BYPASS]) ? from_record : from_entry;

            if (g == 0) begin : g_list0
                assign vector0_next = vector;
            end else begin : g_list1
                assign vector1_next = vector;
            end
        end
    endgenerate

    // Note the first available affine neighbour above
    wire         above_candidate = select_valid_q & (select_beat_q >= 4'd2) & (select_beat_q <= 4'd4) & select_avail & (select_type == 3'd2) & ~found_q;
    wire         found_now = found_q | above_candidate;
    wire         found_above_now = found_q ? found_above_q : ~select_record_form;
    wire         found_saved_now = found_q ? found_saved_q : (select_source_q == SOURCE_SAVED0);
    wire [10:0]  found_x4_now = found_q ? found_x4_q : entry[96:86];
    wire [2:0]   found_log2w_now = found_q ? found_log2w_q : entry[99:97];
    wire [5:0]   found_width4 = 6'd1 << (found_log2w_q - 3'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            found_q <= 1'b0;
            extra_q <= 1'b0;
        end else if (start) begin
            found_q <= 1'b0;
            extra_q <= 1'b0;
        end else begin
            if (above_candidate) begin
                found_q <= 1'b1;
            end
            if (select_valid_q & (select_beat_q == 4'd4)) begin
                extra_q <= found_now & found_above_now;
            end
        end
    end

    always @(posedge clk) begin
        if (above_candidate) begin
            found_above_q <= found_above_now;
            found_saved_q <= found_saved_now;
            found_x4_q <= found_x4_now;
            found_log2w_q <= found_log2w_now;
        end
        if (select_valid_q & (select_beat_q == 4'd4)) begin
            extra_saved_q <= found_saved_now;
            extra_left_q <= found_x4_now;
        end
        if (read_active_q & (read_beat_q == 4'd7)) begin
            extra_right_q <= found_x4_q + {5'd0, found_width4} - 11'd1;
        end
    end

    // Output beat, zero apart from the select when unavailable
    // The control points and vectors are registered as selected and zeroed at
    // the output by registered flags, because the availability comes late from
    // the beat's own type and would otherwise reach all 288 bits.
    wire point_keep_next = select_avail & select_record_form & record_affine;
    wire vector_keep_next = select_avail & ~(select_record_form & record_affine);
    wire [5:0] point_keep;
    wire [1:0] vector_keep;

    generate
        for (g = 0; g < 6; g = g + 1) begin : g_point_keep
            reg keep_q;

            (* keep *)
            always @(posedge clk) begin
                keep_q <= point_keep_next;
            end

            assign point_keep[g] = keep_q;
        end

        for (g = 0; g < 2; g = g + 1) begin : g_vector_keep
            reg keep_q;

            (* keep *)
            always @(posedge clk) begin
                keep_q <= vector_keep_next;
            end

            assign vector_keep[g] = keep_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            nb_valid_q <= 1'b0;
            nb_last_q <= 1'b0;
        end else begin
            nb_valid_q <= select_valid_q;
            nb_last_q <= select_valid_q & select_last;
        end
    end

    always @(posedge clk) begin
        nb_sel_q <= select_sel;
        nb_avail_q <= select_valid_q & select_avail;
        nb_above_q <= select_valid_q & select_avail & ~select_record_form;
        nb_type_q <= select_avail ? select_type : 3'd0;
        nb_mv0_q <= vector0_next;
        nb_mv1_q <= vector1_next;
        nb_cp0_q <= point0_next;
        nb_cp1_q <= point1_next;
        if (~select_avail) begin
            nb_dx_q <= 8'd0;
            nb_dy_q <= 7'd0;
            nb_log2w_q <= 3'd0;
            nb_log2h_q <= 3'd0;
            nb_pred_q <= 2'd0;
            nb_ref0_q <= 4'd0;
            nb_ref1_q <= 4'd0;
            nb_bcw_q <= 3'd0;
            nb_fb_q <= 2'd0;
            nb_six_q <= 1'b0;
        end else if (select_record_form) begin
            nb_dx_q <= {record_dx[6], record_dx};
            nb_dy_q <= record_dy;
            nb_log2w_q <= record[19:17];
            nb_log2h_q <= record[22:20];
            nb_pred_q <= record[24:23];
            nb_ref0_q <= record[28:25];
            nb_ref1_q <= record[32:29];
            nb_bcw_q <= record[35:33];
            nb_fb_q <= record[37:36];
            nb_six_q <= record[38];
        end else begin
            nb_dx_q <= entry_dx;
            nb_dy_q <= 7'd0;
            nb_log2w_q <= entry[99:97];
            nb_log2h_q <= 3'd0;
            nb_pred_q <= {entry[82:79] != 4'd15, entry[78:75] != 4'd15};
            nb_ref0_q <= entry[78:75];
            nb_ref1_q <= entry[82:79];
            nb_bcw_q <= entry[85:83];
            nb_fb_q <= 2'd0;
            nb_six_q <= entry[100];
        end
    end

    assign fetch_idle = ~(start | read_active_q | decide_valid_q | select_valid_q);

    assign nb_valid = nb_valid_q;
    assign nb_last = nb_last_q;
    assign nb_sel = nb_sel_q;
    assign nb_avail = nb_avail_q;
    assign nb_above = nb_above_q;
    assign nb_type = nb_type_q;
    assign nb_dx = nb_dx_q;
    assign nb_dy = nb_dy_q;
    assign nb_log2w = nb_log2w_q;
    assign nb_log2h = nb_log2h_q;
    assign nb_pred = nb_pred_q;
    assign nb_ref0 = nb_ref0_q;
    assign nb_ref1 = nb_ref1_q;
    assign nb_bcw = nb_bcw_q;
    assign nb_fb = nb_fb_q;
    assign nb_six = nb_six_q;
    assign nb_mv0 = nb_mv0_q & {36{vector_keep[0]}};
    assign nb_mv1 = nb_mv1_q & {36{vector_keep[1]}};
    assign nb_cp0 = nb_cp0_q & {{36{point_keep[2]}}, {36{point_keep[1]}}, {36{point_keep[0]}}};
    assign nb_cp1 = nb_cp1_q & {{36{point_keep[5]}}, {36{point_keep[4]}}, {36{point_keep[3]}}};

endmodule
