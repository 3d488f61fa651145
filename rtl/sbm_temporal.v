// Temporal unit

module sbm_temporal (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         pic_open,
    input  wire         start_seen,
    input  wire         pic_parity,
    input  wire [11:0]  pic_w4,
    input  wire [11:0]  pic_h4,
    input  wire [1:0]   pic_ctu_code,
    input  wire         pic_affine,
    input  wire         pic_six,
    input  wire         pic_temporal,
    input  wire [15:0]  pic_poc,
    input  wire         pic_start,

    input  wire         ctu_start,
    input  wire [7:0]   ctu_col,
    input  wire [7:0]   ctu_row,
    input  wire         ctu_right_same_subpic,

    input  wire         sl_b,
    input  wire         sl_col_from_l0,
    input  wire         sl_no_backward,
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

    input  wire         temp_mv_valid,
    input  wire [35:0]  temp_mv,
    output reg          centre_valid,
    output reg  [1:0]   centre_pred,
    output reg          corner_valid,
    output reg  [1:0]   corner_pred,
    output reg  [35:0]  corner_mv0,
    output reg  [35:0]  corner_mv1,
    output wire         centre_idle,
    output wire [35:0]  centre_mv0,
    output wire [35:0]  centre_mv1,
    output wire         col_room,

    input  wire         rec_valid,
    input  wire [2:0]   rec_cu_type,
    input  wire [2:0]   rec_cand,

    input  wire         col_tvalid,
    output wire         col_tready,
    input  wire [127:0] col_tdata,
    input  wire         col_tlast,

    output wire         sbt_valid,
    input  wire         sbt_ready,
    output wire         sbt_last,
    output wire [1:0]   sbt_pred,
    output wire [35:0]  sbt_mv0,
    output wire [35:0]  sbt_mv1,

    output reg          err_parity,
    output reg          err_col_order
);

    // Request kinds
    localparam [1:0] KIND_CENTRE = 2'd1;
    localparam [1:0] KIND_CORNER = 2'd2;
    localparam [1:0] KIND_STREAM = 2'd3;

    // Slice lists beyond reference index 0 are not used here
    wire [13:0]  lt_l0_rest_unused = sl_lt_l0[14:1];
    wire [13:0]  lt_l1_rest_unused = sl_lt_l1[14:1];
    wire [223:0] poc_l0_rest_unused = sl_poc_l0[239:16];
    wire [223:0] poc_l1_rest_unused = sl_poc_l1[239:16];

    // Only the entry, its position and its parity are read from a col_ beat
    wire [42:0]  col_beat_unused = {col_tdata[127:86], col_tdata[84]};

    // Context of the CU in the front end

    // Positions and sizes in samples are multiples of 4, so their bits 1:0
    // are not stored.
    reg [12:2] lk_x_cb_hi;
    reg [12:2] lk_y_cb_hi;
    reg [13:2] lk_x_br_hi;
    reg [13:2] lk_y_br_hi;
    reg [12:2] lk_x_cen_hi;
    reg [12:2] lk_y_cen_hi;
    reg [13:2] lk_pic_w_hi;
    reg [13:2] lk_pic_h_hi;
    wire [12:0] lk_x_cb = {lk_x_cb_hi, 2'd0};
    wire [12:0] lk_y_cb = {lk_y_cb_hi, 2'd0};
    wire [13:0] lk_x_br = {lk_x_br_hi, 2'd0};
    wire [13:0] lk_y_br = {lk_y_br_hi, 2'd0};
    wire [12:0] lk_x_cen = {lk_x_cen_hi, 2'd0};
    wire [12:0] lk_y_cen = {lk_y_cen_hi, 2'd0};
    wire [13:0] lk_pic_w = {lk_pic_w_hi, 2'd0};
    wire [13:0] lk_pic_h = {lk_pic_h_hi, 2'd0};
    reg [2:0]  lk_log2w;
    reg [2:0]  lk_log2h;
    // A CTU's position and size are multiples of 32 samples, so only bits
    // 13:5 of its corners are stored.
    reg [13:5] lk_x_ctb_hi;
    reg [13:5] lk_y_ctb_hi;
    wire [13:0] lk_x_ctb = {lk_x_ctb_hi, 5'd0};
    wire [13:0] lk_y_ctb = {lk_y_ctb_hi, 5'd0};
    reg [13:5] lk_x_right_hi;
    reg [13:5] lk_y_end_hi;
    wire [13:0] lk_x_right = {lk_x_right_hi, 5'd0};
    wire [13:0] lk_y_end = {lk_y_end_hi, 5'd0};
    reg [1:0]  lk_code;
    reg        lk_right_same;
    reg        lk_b;
    reg        lk_no_backward;
    reg        lk_col_from_l0;
    reg [15:0] lk_cur_diff0;
    reg [15:0] lk_cur_diff1;
    reg        lk_lt0;
    reg        lk_lt1;
    // Both clip limits are the last sample of a 4x4, so bits 1:0 of the
    // maxima are always set.
    reg [13:2] lk_x_max_hi;
    reg [13:2] lk_y_max_hi;
    wire [13:0] lk_x_max = {lk_x_max_hi, 2'b11};
    wire [13:0] lk_y_max = {lk_y_max_hi, 2'b11};

    wire [3:0]  ctu_shift = 4'd5 + {2'd0, pic_ctu_code};
    wire [13:0] ctu_size = 14'd32 << pic_ctu_code;
    wire [13:0] x_ctb_now = {6'd0, ctu_col} << ctu_shift;
    wire [13:0] y_ctb_now = {6'd0, ctu_row} << ctu_shift;
    wire [10:0] cu_w4 = 11'd1 << (cu_log2w - 3'd2);
    wire [10:0] cu_h4 = 11'd1 << (cu_log2h - 3'd2);

    always @(posedge clk) begin
        lk_x_cb_hi <= cu_x4;
        lk_y_cb_hi <= cu_y4;
        lk_x_br_hi <= {1'b0, cu_x4} + {1'b0, cu_w4};
        lk_y_br_hi <= {1'b0, cu_y4} + {1'b0, cu_h4};
        lk_x_cen_hi <= cu_x4 + (cu_w4 >> 1);
        lk_y_cen_hi <= cu_y4 + (cu_h4 >> 1);
        lk_log2w <= cu_log2w;
        lk_log2h <= cu_log2h;
        lk_x_ctb_hi <= x_ctb_now[13:5];
        lk_y_ctb_hi <= y_ctb_now[13:5];
        lk_x_right_hi <= x_ctb_now[13:5] + ctu_size[13:5];
        lk_y_end_hi <= y_ctb_now[13:5] + ctu_size[13:5];
        lk_pic_w_hi <= pic_w4;
        lk_pic_h_hi <= pic_h4;
        lk_code <= pic_ctu_code;
        lk_right_same <= ctu_right_same_subpic;
        lk_b <= sl_b;
        lk_no_backward <= sl_no_backward;
        lk_col_from_l0 <= sl_col_from_l0;
        lk_cur_diff0 <= pic_poc - sl_poc_l0[15:0];
        lk_cur_diff1 <= pic_poc - sl_poc_l1[15:0];
        lk_lt0 <= sl_lt_l0[0];
        lk_lt1 <= sl_lt_l1[0];
    end

    // Clip bounds
    // The right limit reaches three samples into the right CTU when it is in the same subpicture.
    wire [13:0] x_limit = lk_right_same ? (lk_x_right + 14'd3) : (lk_x_right - 14'd1);
    wire [13:0] y_limit = lk_y_end - 14'd1;
    wire [13:0] pic_w_last = lk_pic_w - 14'd1;
    wire [13:0] pic_h_last = lk_pic_h - 14'd1;

    always @(posedge clk) begin
        lk_x_max_hi <= (x_limit < pic_w_last) ? x_limit[13:2] : pic_w_last[13:2];
        lk_y_max_hi <= (y_limit < pic_h_last) ? y_limit[13:2] : pic_h_last[13:2];
    end

    // Bank contents

    reg       bank_valid [0:1];
    reg       bank_loaded [0:1];
    reg       bank_old [0:1];
    reg [7:0] bank_col [0:1];
    reg [7:0] bank_row [0:1];
    reg       bank_parity [0:1];

    // Stream context, copied when an SbTMVP CU's record leaves
    reg        stream_active;
    reg        stream_old;
    reg [7:0]  st_col;
    reg [7:0]  st_row;
    reg        st_parity;

    wire       stream_start = rec_valid & (rec_cu_type == 3'd2) & (rec_cand == 3'd0);

    // Fields of the current CTU and of the stream still expected on col_
    // A bank serves a CTU only once the queue holds no later copy of its
    // field, so a copy loaded early may be replaced until then.
    reg        cur_wait;
    reg [1:0]  cur_slot;
    reg        right_wait;
    reg [1:0]  right_slot;
    reg        st_cur_wait;
    reg [1:0]  st_cur_slot;
    reg        st_right_wait;
    reg [1:0]  st_right_slot;

    // Match every bank against the CTUs that lookups and the stream use
    // The right column has nine bits, so column 255 has no right neighbour.
    wire [8:0] ctu_col_next = {1'b0, ctu_col} + 9'd1;
    wire [8:0] st_col_next = {1'b0, st_col} + 9'd1;
    wire [1:0] holds_cur;
    wire [1:0] holds_right;
    wire [1:0] holds_st_cur;
    wire [1:0] holds_st_right;
    wire [1:0] serves_now;
    wire [1:0] serves_stream;
    wire [1:0] needed;

    // A read held in stage 1 during a stall repeats every cycle, so its bank stays in use
    wire [1:0] reading_now;

    genvar b;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_match
            wire same_row_now = bank_valid[b] & ~bank_old[b] & (bank_row[b] == ctu_row) & (bank_parity[b] == pic_parity);
            wire same_row_stream = bank_valid[b] & (bank_old[b] == stream_old) & (bank_row[b] == st_row) & (bank_parity[b] == st_parity);
            assign holds_cur[b] = same_row_now & (bank_col[b] == ctu_col);
            assign holds_right[b] = same_row_now & ({1'b0, bank_col[b]} == ctu_col_next);
            assign holds_st_cur[b] = same_row_stream & (bank_col[b] == st_col);
            assign holds_st_right[b] = same_row_stream & ({1'b0, bank_col[b]} == st_col_next);
            assign serves_now[b] = (holds_cur[b] & ~cur_wait) | (holds_right[b] & ~right_wait);
            assign serves_stream[b] = stream_active & ((holds_st_cur[b] & ~st_cur_wait) | (holds_st_right[b] & ~st_right_wait));
            assign needed[b] = serves_now[b] | serves_stream[b] | reading_now[b];
        end
    endgenerate

    // Register the read hits, since a bank changes only when no one needs it
    reg [1:0] hit_cur;
    reg [1:0] hit_right;
    reg [1:0] hit_st_cur;
    reg [1:0] hit_st_right;

    always @(posedge clk) begin
        hit_cur <= holds_cur & {bank_loaded[1], bank_loaded[0]} & {2{~cur_wait}};
        hit_right <= holds_right & {bank_loaded[1], bank_loaded[0]} & {2{~right_wait}};
        hit_st_cur <= holds_st_cur & {bank_loaded[1], bank_loaded[0]} & {2{~st_cur_wait}};
        hit_st_right <= holds_st_right & {bank_loaded[1], bank_loaded[0]} & {2{~st_right_wait}};
    end

    // Count the CTU columns of the picture for the right neighbour's check
    // The picture context changes only at a picture start, at least two cycles
    // before the next CTU start, so the count comes from registers. The sample
    // position of a 128x128 CTU column wraps in 14 bits, so that column is
    // compared modulo 128.
    reg [9:0] column_limit;
    reg       column_wrap;

    always @(posedge clk) begin
        case (pic_ctu_code)
            2'd0: column_limit <= {1'b0, pic_w4[11:3]} + {9'd0, pic_w4[2:0] != 3'd0};
            2'd1: column_limit <= {2'd0, pic_w4[11:4]} + {9'd0, pic_w4[3:0] != 4'd0};
            default: column_limit <= {3'd0, pic_w4[11:5]} + {9'd0, pic_w4[4:0] != 5'd0};
        endcase
        column_wrap <= pic_ctu_code == 2'd2;
    end

    // Fields expected on col_

    // The two queues below are kept as registers. As memories, synthesis
    // would copy their read pointers into the read ports.
    (* mem2reg *)
    reg [18:0] expect_entry [0:3];
    reg [3:0]  expect_stale;
    reg [1:0]  expect_read;
    reg [1:0]  expect_write;
    reg [2:0]  expect_count;
    reg [7:0]  held_col;
    reg [7:0]  held_row;
    reg        held_parity;
    reg        held_valid;

    // Skip the CTU's own field when the previous CTU start already asked for it as its right neighbour
    wire        already_held = held_valid & (held_col == ctu_col) & (held_row == ctu_row) & (held_parity == pic_parity);
    wire [8:0]  right_column = column_wrap ? {2'd0, ctu_col_next[6:0]} : ctu_col_next;
    wire        right_inside = {1'b0, right_column} < column_limit;
    wire        push_cur = ctu_start & pic_temporal & ~already_held;
    wire        push_right = ctu_start & pic_temporal & right_inside;
    wire [18:0] cur_field = {pic_parity, pic_ctu_code, ctu_row, ctu_col};
    wire [18:0] right_field = {pic_parity, pic_ctu_code, ctu_row, ctu_col_next[7:0]};
    wire [1:0]  right_write = push_cur ? (expect_write + 2'd1) : expect_write;
    wire        expect_pop;

    // Note which expected field each CTU use is waiting for
    wire        cur_arrives = expect_pop & (expect_read == cur_slot);
    wire        right_arrives = expect_pop & (expect_read == right_slot);
    wire        st_cur_arrives = expect_pop & (expect_read == st_cur_slot);
    wire        st_right_arrives = expect_pop & (expect_read == st_right_slot);
    wire        cur_wait_next = cur_wait & ~cur_arrives;
    wire        right_wait_next = right_wait & ~right_arrives;

    assign col_room = (expect_count <= 3'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            expect_read <= 2'd0;
            expect_write <= 2'd0;
            expect_count <= 3'd0;
            held_valid <= 1'b0;
        end else begin
            if (push_cur & push_right) begin
                expect_entry[expect_write] <= cur_field;
                expect_entry[expect_write + 2'd1] <= right_field;
                expect_write <= expect_write + 2'd2;
            end else if (push_cur) begin
                expect_entry[expect_write] <= cur_field;
                expect_write <= expect_write + 2'd1;
            end else if (push_right) begin
                expect_entry[expect_write] <= right_field;
                expect_write <= expect_write + 2'd1;
            end
            if (expect_pop) begin
                expect_read <= expect_read + 2'd1;
            end
            expect_count <= expect_count + {2'd0, push_cur} + {2'd0, push_right} - {2'd0, expect_pop};
            if (pic_start) begin
                held_valid <= 1'b0;
            end else if (ctu_start & pic_temporal) begin
                held_valid <= push_right;
                held_col <= ctu_col_next[7:0];
                held_row <= ctu_row;
                held_parity <= pic_parity;
            end
        end
    end

    // Retire the expected fields of earlier pictures
    // Their fields still arrive and are consumed, but no bank of this picture
    // takes them, whatever their parity.
    always @(posedge clk) begin
        if (!rst_n) begin
            expect_stale <= 4'd0;
        end else if (pic_start) begin
            expect_stale <= 4'hF;
        end else begin
            if (push_cur) begin
                expect_stale[expect_write] <= 1'b0;
            end
            if (push_right) begin
                expect_stale[right_write] <= 1'b0;
            end
        end
    end

    // Follow the fields that the current CTU and the stream wait for
    always @(posedge clk) begin
        if (!rst_n) begin
            cur_wait <= 1'b0;
            right_wait <= 1'b0;
            st_cur_wait <= 1'b0;
            st_right_wait <= 1'b0;
        end else begin
            if (ctu_start) begin
                cur_wait <= push_cur | (pic_temporal & already_held & right_wait_next);
                right_wait <= push_right;
            end else begin
                cur_wait <= cur_wait_next;
                right_wait <= right_wait_next;
            end
            if (stream_start) begin
                st_cur_wait <= cur_wait_next;
                st_right_wait <= right_wait_next;
            end else begin
                st_cur_wait <= st_cur_wait & ~st_cur_arrives;
                st_right_wait <= st_right_wait & ~st_right_arrives;
            end
        end
    end

    always @(posedge clk) begin
        if (ctu_start) begin
            cur_slot <= push_cur ? expect_write : right_slot;
            right_slot <= right_write;
        end
    end

    // col_ skid buffer

    (* mem2reg *)
    reg [85:0] skid_entry [0:1];
    reg        skid_read;
    reg        skid_write;
    reg [1:0]  skid_count;
    reg        col_ready_q;
    wire       skid_pop;
    wire       skid_push = col_tvalid & col_ready_q;
    wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    assign col_tready = col_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_read <= 1'b0;
            skid_write <= 1'b0;
            skid_count <= 2'd0;
            col_ready_q <= 1'b1;
        end else begin
            if (skid_push) begin
                skid_entry[skid_write] <= {col_tlast, col_tdata[85], col_tdata[83:0]};
                skid_write <= ~skid_write;
            end
            if (skid_pop) begin
                skid_read <= ~skid_read;
            end
            skid_count <= skid_count_next;
            col_ready_q <= (skid_count_next != 2'd2);
        end
    end

    // Field intake

    wire [85:0] head = skid_entry[skid_read];
    wire        head_valid = (skid_count != 2'd0);
    wire [63:0] head_data = head[63:0];
    wire [9:0]  head_x8 = head[73:64];
    wire [9:0]  head_y8 = head[83:74];
    wire        head_parity = head[84];
    wire        head_last = head[85];

    wire [18:0] field = expect_entry[expect_read];
    wire [7:0]  field_col = field[7:0];
    wire [7:0]  field_row = field[15:8];
    wire [1:0]  field_code = field[17:16];
    wire        field_parity = field[18];
    wire        field_stale = expect_stale[expect_read];
    wire        field_pending = (expect_count != 3'd0);

    // Position of the entry in the expected field
    wire [3:0]  field_shift = 4'd2 + {2'd0, field_code};
    wire [9:0]  head_ctu_x = head_x8 >> field_shift;
    wire [9:0]  head_ctu_y = head_y8 >> field_shift;
    wire        head_inside = (head_ctu_x == {2'd0, field_col}) & (head_ctu_y == {2'd0, field_row});
    wire [7:0]  head_addr = (field_code == 2'd2) ? {head_y8[3:0], head_x8[3:0]} :
                            ((field_code == 2'd1) ? {2'd0, head_y8[2:0], head_x8[2:0]} : {4'd0, head_y8[1:0], head_x8[1:0]});

    // Keep a field only while the current CTU or the stream can use it
    wire        field_same_now = ~field_stale & (field_row == ctu_row) & (field_parity == pic_parity);
    wire        field_same_stream = (field_stale == stream_old) & (field_row == st_row) & (field_parity == st_parity);
    wire        field_needed = (field_same_now & ((field_col == ctu_col) | ({1'b0, field_col} == ctu_col_next))) |
                               (stream_active & field_same_stream & ((field_col == st_col) | ({1'b0, field_col} == st_col_next)));

    // Skip a field that a bank already holds
    wire [1:0]  bank_has_field;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_has_field
            assign bank_has_field[b] = bank_valid[b] & (bank_old[b] == field_stale) & (bank_col[b] == field_col) & (bank_row[b] == field_row) & (bank_parity[b] == field_parity);
        end
    endgenerate

    wire        field_keep = field_needed & (bank_has_field == 2'd0);

    reg         load_active;
    reg         skip_active;
    reg         load_bank;
    wire        free0 = ~needed[0];
    wire        free1 = ~needed[1];
    wire        free_any = free0 | free1;
    wire        free_bank = ~free0;

    // Decide once for each field, at its first entry, whether a bank takes it
    // Entries are held after a transferred picture start until the core
    // takes it, since the sender may already be sending that picture's fields.
    wire        drop_closed = head_valid & ~pic_open & ~start_seen;
    wire        judge = head_valid & pic_open & field_pending;
    wire        drop_parity = judge & (head_parity != field_parity);
    wire        drop_order = judge & (head_parity == field_parity) & ~head_inside;
    wire        accept = judge & (head_parity == field_parity) & head_inside;
    wire        field_begin = accept & ~load_active & ~skip_active;
    wire        start_load = field_begin & field_keep & free_any;
    wire        wait_bank = field_begin & field_keep & ~free_any;
    wire        start_skip = field_begin & ~field_keep;
    wire        write_entry = accept & (load_active | start_load);
    wire        write_bank = load_active ? load_bank : free_bank;

    assign skid_pop = drop_closed | drop_parity | drop_order | (accept & ~wait_bank);
    assign expect_pop = accept & ~wait_bank & head_last;

    // Register the bank write so that the SRAM pins are driven from flops
    reg        wr_valid;
    reg        wr_bank;
    reg        wr_last;
    reg [7:0]  wr_addr;
    reg [63:0] wr_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            skip_active <= 1'b0;
            wr_valid <= 1'b0;
            err_parity <= 1'b0;
            err_col_order <= 1'b0;
        end else begin
            if (start_load & ~head_last) begin
                load_active <= 1'b1;
                load_bank <= free_bank;
            end else if (expect_pop) begin
                load_active <= 1'b0;
            end
            if (start_skip & ~head_last) begin
                skip_active <= 1'b1;
            end else if (expect_pop) begin
                skip_active <= 1'b0;
            end
            wr_valid <= write_entry;
            err_parity <= drop_parity;
            err_col_order <= drop_order;
        end
    end

    always @(posedge clk) begin
        if (write_entry) begin
            wr_bank <= write_bank;
            wr_last <= head_last;
            wr_addr <= head_addr;
            wr_data <= head_data;
        end
    end

    // Track bank contents
    // A picture start retires both banks, because parity alone cannot tell a
    // field of this picture from one of an earlier picture. A retired bank, or
    // one loaded from a retired expectation, serves only the stream of the
    // previous picture's last CU and is dropped after it.
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_content
            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_valid[b] <= 1'b0;
                    bank_loaded[b] <= 1'b0;
                    bank_old[b] <= 1'b0;
                end else begin
                    if (pic_start) begin
                        bank_old[b] <= 1'b1;
                    end else if (start_load & (free_bank == b)) begin
                        bank_old[b] <= field_stale;
                    end
                    if (start_load & (free_bank == b)) begin
                        bank_valid[b] <= 1'b1;
                        bank_loaded[b] <= 1'b0;
                    end else if (bank_old[b] & ~stream_active & ~reading_now[b]) begin
                        bank_valid[b] <= 1'b0;
                    end else if (wr_valid & wr_last & (wr_bank == b)) begin
                        bank_loaded[b] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (start_load & (free_bank == b)) begin
                    bank_col[b] <= field_col;
                    bank_row[b] <= field_row;
                    bank_parity[b] <= field_parity;
                end
            end
        end
    endgenerate

    // Lookup pipeline control

    reg        r1_valid;
    reg [1:0]  r1_kind;
    reg        r1_last;
    reg        r1_bank;
    reg [7:0]  r1_addr;
    reg        r2_valid;
    reg [1:0]  r2_kind;
    reg        r2_last;
    reg        r3_valid;
    reg [1:0]  r3_kind;
    reg        r3_last;
    reg [1:0]  r3_found;
    reg        r4_valid;
    reg [1:0]  r4_kind;
    reg        r4_last;
    reg [1:0]  r4_found;
    reg        r5_valid;
    reg [1:0]  r5_kind;
    reg        r5_last;
    reg [1:0]  r5_found;
    reg        r6_valid;
    reg [1:0]  r6_kind;
    reg        r6_last;
    reg [1:0]  r6_found;
    reg        out_valid;
    reg        spare_valid;

    // Stall the pipeline only when a stream beat in the last stage finds both output entries full
    // A waiting beat of an 8x8 SbTMVP CU then holds up none of the next CU's lookups.
    // The stall comes from flops, so sbt_ready, which arrives late from commit
    // and the evaluation side, steers only the two output entries.
    wire advance = ~(spare_valid & r6_valid & (r6_kind == KIND_STREAM));

    assign reading_now = {r1_valid & r1_bank, r1_valid & ~r1_bank};

    // Lookup requests

    // Corner request, prepared the cycle after the CU starts
    reg        corner_prep;
    reg        corner_req_valid;
    reg        corner_req_right;
    reg [7:0]  corner_req_addr;

    wire       corner_inside = (lk_x_br < lk_pic_w) & (lk_y_br < lk_pic_h) & (lk_y_br < lk_y_end);
    wire       corner_right = (lk_x_br >= lk_x_right);
    wire       corner_wanted = pic_temporal & pic_affine & pic_six & corner_inside & (lk_right_same | ~corner_right);
    wire [3:0] corner_x8 = lk_x_br[6:3];
    wire [3:0] corner_y8 = lk_y_br[6:3];
    wire [7:0] corner_addr = (lk_code == 2'd2) ? {corner_y8[3:0], corner_x8[3:0]} :
                             ((lk_code == 2'd1) ? {2'd0, corner_y8[2:0], corner_x8[2:0]} : {4'd0, corner_y8[1:0], corner_x8[1:0]});

    // Round tempMv into the centre and subblock base points
    reg        centre_a_valid;
    reg [15:0] centre_a_x;
    reg [15:0] centre_a_y;
    // The subblock base and the centre are whole 4x4s apart, so they share
    // bits 1:0, which only the centre stores.
    reg [15:2] lk_x_sb_hi;
    reg [15:2] lk_y_sb_hi;
    wire [15:0] lk_x_sb = {lk_x_sb_hi, centre_a_x[1:0]};
    wire [15:0] lk_y_sb = {lk_y_sb_hi, centre_a_y[1:0]};

    wire [19:0] mv_x_wide = {{2{temp_mv[17]}}, temp_mv[17:0]};
    wire [19:0] mv_y_wide = {{2{temp_mv[35]}}, temp_mv[35:18]};
    wire [19:0] offset_x = {16'd0, temp_mv[17], {3{~temp_mv[17]}}};
    wire [19:0] offset_y = {16'd0, temp_mv[35], {3{~temp_mv[35]}}};
    wire [12:0] lk_x_sb_point = lk_x_cb + 13'd4;
    wire [12:0] lk_y_sb_point = lk_y_cb + 13'd4;
    wire [15:0] centre_x_next;
    wire [15:0] centre_y_next;
    wire [15:0] base_x_next;
    wire [15:0] base_y_next;
    wire [3:0]  centre_x_fraction_unused;
    wire [3:0]  centre_y_fraction_unused;
    wire [3:0]  base_x_fraction_unused;
    wire [3:0]  base_y_fraction_unused;

    assign {centre_x_next, centre_x_fraction_unused} = {3'd0, lk_x_cen, 4'd0} + mv_x_wide + offset_x;
    assign {centre_y_next, centre_y_fraction_unused} = {3'd0, lk_y_cen, 4'd0} + mv_y_wide + offset_y;
    assign {base_x_next, base_x_fraction_unused} = {3'd0, lk_x_sb_point, 4'd0} + mv_x_wide + offset_x;
    assign {base_y_next, base_y_fraction_unused} = {3'd0, lk_y_sb_point, 4'd0} + mv_y_wide + offset_y;

    // Stream context
    reg [15:0] st_x_sb;
    reg [15:0] st_y_sb;
    reg [13:5] st_x_ctb_hi;
    reg [13:5] st_y_ctb_hi;
    wire [13:0] st_x_ctb = {st_x_ctb_hi, 5'd0};
    wire [13:0] st_y_ctb = {st_y_ctb_hi, 5'd0};
    reg [13:2] st_x_max_hi;
    reg [13:2] st_y_max_hi;
    wire [13:0] st_x_max = {st_x_max_hi, 2'b11};
    wire [13:0] st_y_max = {st_y_max_hi, 2'b11};
    reg [13:5] st_x_right_hi;
    wire [13:0] st_x_right = {st_x_right_hi, 5'd0};
    reg [1:0]  st_code;
    reg [3:0]  st_w_last;
    reg [3:0]  st_h_last;
    reg        st_b;
    reg        st_no_backward;
    reg [15:0] st_cur_diff0;
    reg [15:0] st_cur_diff1;
    reg        st_lt0;
    reg        st_lt1;

    // Stream positions
    reg        gen_active;
    reg [3:0]  gen_i;
    reg [3:0]  gen_j;
    reg        sa_valid;
    reg [15:0] sa_x;
    reg [15:0] sa_y;
    reg        sa_last;
    reg        stream_req_valid;
    reg        stream_req_right;
    reg [7:0]  stream_req_addr;
    reg        stream_req_last;
    reg        centre_req_valid;
    reg        centre_req_right;
    reg [7:0]  centre_req_addr;

    // Clip a point and address its 8x8 entry, shared by stream and centre
    wire [15:0] clip_x = stream_active ? sa_x : centre_a_x;
    wire [15:0] clip_y = stream_active ? sa_y : centre_a_y;
    wire [13:0] clip_x_low = stream_active ? st_x_ctb : lk_x_ctb;
    wire [13:0] clip_y_low = stream_active ? st_y_ctb : lk_y_ctb;
    wire [13:0] clip_x_high = stream_active ? st_x_max : lk_x_max;
    wire [13:0] clip_y_high = stream_active ? st_y_max : lk_y_max;
    wire [13:0] clip_x_right = stream_active ? st_x_right : lk_x_right;
    wire [1:0]  clip_code = stream_active ? st_code : lk_code;
    wire        x_below = clip_x[15] | (clip_x[14:0] < {1'b0, clip_x_low});
    wire        x_above = ~clip_x[15] & (clip_x[14:0] > {1'b0, clip_x_high});
    wire        y_below = clip_y[15] | (clip_y[14:0] < {1'b0, clip_y_low});
    wire        y_above = ~clip_y[15] & (clip_y[14:0] > {1'b0, clip_y_high});
    wire [13:0] x_clipped = x_below ? clip_x_low : (x_above ? clip_x_high : clip_x[13:0]);
    wire [13:0] y_clipped = y_below ? clip_y_low : (y_above ? clip_y_high : clip_y[13:0]);
    wire        clip_right = (x_clipped >= clip_x_right);
    wire [3:0]  clip_x8 = x_clipped[6:3];
    wire [3:0]  clip_y8 = y_clipped[6:3];
    wire [9:0]  clip_y_rest_unused = {y_clipped[13:7], y_clipped[2:0]};
    wire [7:0]  clip_addr = (clip_code == 2'd2) ? {clip_y8[3:0], clip_x8[3:0]} :
                            ((clip_code == 2'd1) ? {2'd0, clip_y8[2:0], clip_x8[2:0]} : {4'd0, clip_y8[1:0], clip_x8[1:0]});

    // Grant one request a cycle, stream first, then corner, then centre
    wire [1:0] stream_hits = stream_req_right ? hit_st_right : hit_st_cur;
    wire [1:0] corner_hits = corner_req_right ? hit_right : hit_cur;
    wire [1:0] centre_hits = centre_req_right ? hit_right : hit_cur;
    wire       stream_ok = stream_req_valid & (stream_hits != 2'd0);
    wire       corner_ok = corner_req_valid & (corner_hits != 2'd0);
    wire       centre_ok = centre_req_valid & ~stream_active & (centre_hits != 2'd0);
    wire       grant_stream = advance & stream_ok;
    wire       grant_corner = advance & ~stream_ok & corner_ok;
    wire       grant_centre = advance & ~stream_ok & ~corner_ok & centre_ok;
    wire       grant = grant_stream | grant_corner | grant_centre;
    wire [1:0] grant_kind = stream_ok ? KIND_STREAM : (corner_ok ? KIND_CORNER : KIND_CENTRE);
    wire [1:0] grant_hits = stream_ok ? stream_hits : (corner_ok ? corner_hits : centre_hits);

    // Read bank 1 only when bank 0 does not hold the CTU
    wire       grant_bank = ~grant_hits[0];
    wire       grant_hits_unused = grant_hits[1];
    wire [7:0] grant_addr = stream_ok ? stream_req_addr : (corner_ok ? corner_req_addr : centre_req_addr);
    wire       grant_last = stream_ok & stream_req_last;

    wire       sa_taken = sa_valid & (~stream_req_valid | grant_stream);
    wire       centre_clip = ~stream_active & centre_a_valid & ~centre_req_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            corner_prep <= 1'b0;
            corner_req_valid <= 1'b0;
            centre_a_valid <= 1'b0;
            centre_req_valid <= 1'b0;
            stream_active <= 1'b0;
            stream_old <= 1'b0;
            gen_active <= 1'b0;
            sa_valid <= 1'b0;
            stream_req_valid <= 1'b0;
        end else begin
            corner_prep <= cu_start & (cu_type == 3'd2);

            // Corner request
            if (corner_prep) begin
                corner_req_valid <= corner_wanted;
            end else if (grant_corner) begin
                corner_req_valid <= 1'b0;
            end

            // Centre request
            if (temp_mv_valid) begin
                centre_a_valid <= 1'b1;
            end else if (centre_clip) begin
                centre_a_valid <= 1'b0;
            end
            if (centre_clip) begin
                centre_req_valid <= 1'b1;
            end else if (grant_centre) begin
                centre_req_valid <= 1'b0;
            end

            // Stream positions
            if (stream_start) begin
                stream_active <= 1'b1;
                gen_active <= 1'b1;
            end else if (grant_stream & stream_req_last) begin
                stream_active <= 1'b0;
            end
            if (pic_start) begin
                stream_old <= 1'b1;
            end else if (stream_start) begin
                stream_old <= 1'b0;
            end
            if (gen_active & (~sa_valid | sa_taken) & (gen_i == st_w_last) & (gen_j == st_h_last)) begin
                gen_active <= 1'b0;
            end
            if (gen_active & (~sa_valid | sa_taken)) begin
                sa_valid <= 1'b1;
            end else if (sa_taken) begin
                sa_valid <= 1'b0;
            end
            if (sa_taken) begin
                stream_req_valid <= 1'b1;
            end else if (grant_stream) begin
                stream_req_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (corner_prep) begin
            corner_req_right <= corner_right;
            corner_req_addr <= corner_addr;
        end
        if (temp_mv_valid) begin
            centre_a_x <= centre_x_next;
            centre_a_y <= centre_y_next;
            lk_x_sb_hi <= base_x_next[15:2];
            lk_y_sb_hi <= base_y_next[15:2];
        end
        if (centre_clip) begin
            centre_req_right <= clip_right;
            centre_req_addr <= clip_addr;
        end
        if (stream_start) begin
            gen_i <= 4'd0;
            gen_j <= 4'd0;
        end else if (gen_active & (~sa_valid | sa_taken)) begin
            sa_x <= st_x_sb + {9'd0, gen_i, 3'd0};
            sa_y <= st_y_sb + {9'd0, gen_j, 3'd0};
            sa_last <= (gen_i == st_w_last) & (gen_j == st_h_last);
            if (gen_i == st_w_last) begin
                gen_i <= 4'd0;
                gen_j <= gen_j + 4'd1;
            end else begin
                gen_i <= gen_i + 4'd1;
            end
        end
        if (sa_taken) begin
            stream_req_right <= clip_right;
            stream_req_addr <= clip_addr;
            stream_req_last <= sa_last;
        end
    end

    // Copy the CU context for its stream
    // The block count of a 128-wide CU wraps to 0 in four bits, so only the count minus one is kept.
    wire [3:0] blocks_w = 4'd1 << (lk_log2w - 3'd3);
    wire [3:0] blocks_h = 4'd1 << (lk_log2h - 3'd3);
    wire       stream_clk;

    sbm_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (stream_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    always @(posedge stream_clk) begin
        st_x_sb <= lk_x_sb;
        st_y_sb <= lk_y_sb;
        st_x_ctb_hi <= lk_x_ctb_hi;
        st_y_ctb_hi <= lk_y_ctb_hi;
        st_x_max_hi <= lk_x_max_hi;
        st_y_max_hi <= lk_y_max_hi;
        st_x_right_hi <= lk_x_right_hi;
        st_code <= lk_code;
        st_w_last <= blocks_w - 4'd1;
        st_h_last <= blocks_h - 4'd1;
        st_b <= lk_b;
        st_no_backward <= lk_no_backward;
        st_cur_diff0 <= lk_cur_diff0;
        st_cur_diff1 <= lk_cur_diff1;
        st_lt0 <= lk_lt0;
        st_lt1 <= lk_lt1;
        st_col <= ctu_col;
        st_row <= ctu_row;
        st_parity <= pic_parity;
        st_cur_slot <= cur_slot;
        st_right_slot <= right_slot;
    end

    // Collocated banks

    wire [63:0] bank_rdata [0:1];
    wire [1:0]  bank_write;
    wire [1:0]  bank_read;
    wire [7:0]  read_addr = advance ? grant_addr : r1_addr;

    // Write the bank being loaded, and repeat a held read while the pipeline stalls
    assign bank_write = {wr_valid & wr_bank, wr_valid & ~wr_bank};
    assign bank_read = advance ? {grant & grant_bank, grant & ~grant_bank} : {r1_valid & r1_bank, r1_valid & ~r1_bank};

    sbm_sram_colbank u_colbank0 (
        .clk   (clk),
        .ce    (bank_write[0] | bank_read[0]),
        .we    (bank_write[0]),
        .addr  (bank_write[0] ? wr_addr : read_addr),
        .wdata (wr_data),
        .rdata (bank_rdata[0])
    );

    sbm_sram_colbank u_colbank1 (
        .clk   (clk),
        .ce    (bank_write[1] | bank_read[1]),
        .we    (bank_write[1]),
        .addr  (bank_write[1] ? wr_addr : read_addr),
        .wdata (wr_data),
        .rdata (bank_rdata[1])
    );

    // Lookup pipeline

    wire pipe_busy = grant | r1_valid | r2_valid | r3_valid | r4_valid | r5_valid | r6_valid;
    wire pipe_enable = advance & pipe_busy;
    wire pipe_clk;

    sbm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // Read the entry and decode it for both target lists
    // Bits 63:61 of an entry are reserved and not stored.
    reg [60:0] entry_q;

    wire        entry_inter = entry_q[0];
    wire        use0 = entry_q[1];
    wire        use1 = entry_q[31];
    wire        is_stream = (r2_kind == KIND_STREAM);
    wire        sb_flag = (r2_kind != KIND_CORNER);
    wire        ctx_b = is_stream ? st_b : lk_b;
    wire        ctx_no_backward = is_stream ? st_no_backward : lk_no_backward;
    wire [15:0] ctx_cur_diff0 = is_stream ? st_cur_diff0 : lk_cur_diff0;
    wire [15:0] ctx_cur_diff1 = is_stream ? st_cur_diff1 : lk_cur_diff1;
    wire        ctx_lt0 = is_stream ? st_lt0 : lk_lt0;
    wire        ctx_lt1 = is_stream ? st_lt1 : lk_lt1;

    // Pick the source list per target list
    // Only the corner reads the collocated list flag, and the corner always
    // belongs to the CU in the front end.
    wire src0_l1 = sb_flag ? ~use0 : (~use0 | (use1 & ~ctx_no_backward & lk_col_from_l0));
    wire src1_l1 = sb_flag ? use1 : (~use0 | (use1 & (ctx_no_backward | lk_col_from_l0)));
    wire has0 = sb_flag ? (use0 | (ctx_no_backward & use1)) : (use0 | use1);
    wire has1 = sb_flag ? (use1 | (ctx_no_backward & use0)) : (use0 | use1);
    wire src0_lt = src0_l1 ? entry_q[32] : entry_q[2];
    wire src1_lt = src1_l1 ? entry_q[32] : entry_q[2];
    wire found0 = entry_inter & has0 & (src0_lt == ctx_lt0);
    wire found1 = entry_inter & has1 & (src1_lt == ctx_lt1) & ctx_b;

    wire [9:0]  code0_x = src0_l1 ? entry_q[42:33] : entry_q[12:3];
    wire [9:0]  code0_y = src0_l1 ? entry_q[52:43] : entry_q[22:13];
    wire [7:0]  dist0 = src0_l1 ? entry_q[60:53] : entry_q[30:23];
    wire [9:0]  code1_x = src1_l1 ? entry_q[42:33] : entry_q[12:3];
    wire [9:0]  code1_y = src1_l1 ? entry_q[52:43] : entry_q[22:13];
    wire [7:0]  dist1 = src1_l1 ? entry_q[60:53] : entry_q[30:23];
    wire [20:0] col0_x;
    wire [20:0] col0_y;
    wire [20:0] col1_x;
    wire [20:0] col1_y;
    wire [5:0]  entry_rest_unused = {bank_rdata[1][63:61], bank_rdata[0][63:61]};

    sbm_mv_decompress u_decompress0_x (.code(code0_x), .value(col0_x));
    sbm_mv_decompress u_decompress0_y (.code(code0_y), .value(col0_y));
    sbm_mv_decompress u_decompress1_x (.code(code1_x), .value(col1_x));
    sbm_mv_decompress u_decompress1_y (.code(code1_y), .value(col1_y));

    // Scale for reference index 0 of each list
    wire [35:0] scaled0;
    wire [35:0] scaled1;

    sbm_poc_scale u_scale0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (pipe_enable),
        .col_distance (dist0),
        .cur_distance (ctx_cur_diff0),
        .long_term    (ctx_lt0),
        .mv_x         (col0_x),
        .mv_y         (col0_y),
        .mv_out       (scaled0)
    );

    sbm_poc_scale u_scale1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (pipe_enable),
        .col_distance (dist1),
        .cur_distance (ctx_cur_diff1),
        .long_term    (ctx_lt1),
        .mv_x         (col1_x),
        .mv_y         (col1_y),
        .mv_out       (scaled1)
    );

    // Stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
            r4_valid <= 1'b0;
            r5_valid <= 1'b0;
            r6_valid <= 1'b0;
        end else if (advance) begin
            r1_valid <= grant;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            r4_valid <= r3_valid;
            r5_valid <= r4_valid;
            r6_valid <= r5_valid;
        end
    end

    // Stage contents
    always @(posedge pipe_clk) begin
        r1_kind <= grant_kind;
        r1_last <= grant_last;
        r1_bank <= grant_bank;
        r1_addr <= grant_addr;
        r2_kind <= r1_kind;
        r2_last <= r1_last;
        entry_q <= r1_bank ? bank_rdata[1][60:0] : bank_rdata[0][60:0];
        r3_kind <= r2_kind;
        r3_last <= r2_last;
        r3_found <= {found1, found0};
        r4_kind <= r3_kind;
        r4_last <= r3_last;
        r4_found <= r3_found;
        r5_kind <= r4_kind;
        r5_last <= r4_last;
        r5_found <= r4_found;
        r6_kind <= r5_kind;
        r6_last <= r5_last;
        r6_found <= r5_found;
    end

    // Results

    wire [35:0] result0 = r6_found[0] ? scaled0 : 36'd0;
    wire [35:0] result1 = r6_found[1] ? scaled1 : 36'd0;
    wire        r6_stream = r6_valid & (r6_kind == KIND_STREAM);
    wire        r6_centre = r6_valid & (r6_kind == KIND_CENTRE);
    wire        r6_corner = r6_valid & (r6_kind == KIND_CORNER);

    reg        out_last;
    reg [1:0]  out_pred;
    reg [35:0] out_mv0;
    reg [35:0] out_mv1;
    reg        spare_last;
    reg [1:0]  spare_pred;
    reg [35:0] spare_mv0;
    reg [35:0] spare_mv1;
    reg [1:0]  centre_hold_pred;
    reg [35:0] centre_hold_mv0;
    reg [35:0] centre_hold_mv1;

    // A subblock with no motion of its own takes the centre's
    wire        beat_own = r6_found != 2'd0;
    wire [1:0]  beat_pred = beat_own ? r6_found : centre_hold_pred;
    wire [35:0] beat_mv0 = beat_own ? result0 : centre_hold_mv0;
    wire [35:0] beat_mv1 = beat_own ? result1 : centre_hold_mv1;

    // Two-entry stream output
    // out_* drives the sbt stream, and the spare entry takes a beat that
    // leaves the pipeline while the stream holds one. While the spare entry is
    // full the output entry can only load from it, so its state selects the
    // data.
    wire push = advance & r6_stream;
    wire pop = out_valid & sbt_ready;
    wire out_load = (push & (~out_valid | pop)) | (pop & spare_valid);
    wire spare_load = push & out_valid & ~pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            out_valid <= push | spare_valid | (out_valid & ~pop);
            spare_valid <= spare_load | (spare_valid & ~pop);
        end
    end

    wire out_clk;
    wire spare_clk;

    sbm_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    sbm_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge out_clk) begin
        out_last <= spare_valid ? spare_last : r6_last;
        out_pred <= spare_valid ? spare_pred : beat_pred;
        out_mv0 <= spare_valid ? spare_mv0 : beat_mv0;
        out_mv1 <= spare_valid ? spare_mv1 : beat_mv1;
    end

    always @(posedge spare_clk) begin
        spare_last <= r6_last;
        spare_pred <= beat_pred;
        spare_mv0 <= beat_mv0;
        spare_mv1 <= beat_mv1;
    end

    always @(posedge pipe_clk) begin
        if (r6_centre) begin
            centre_hold_pred <= r6_found;
            centre_hold_mv0 <= result0;
            centre_hold_mv1 <= result1;
        end
    end

    // Give the centre vectors of the latest lookup once no centre lookup is in flight
    // The list builder's record waits on this, and the record reaches the issue
    // and the bypass registers of other units, so the state is followed a
    // cycle ahead and centre_idle comes from a flop.
    wire centre_in_stages = (r1_valid & (r1_kind == KIND_CENTRE)) | (r2_valid & (r2_kind == KIND_CENTRE)) |
                            (r3_valid & (r3_kind == KIND_CENTRE)) | (r4_valid & (r4_kind == KIND_CENTRE)) |
                            (r5_valid & (r5_kind == KIND_CENTRE));
    wire centre_in_pipe_next = advance ? (grant_centre | centre_in_stages) : (centre_in_stages | r6_centre);
    wire centre_busy_next = temp_mv_valid | centre_clip | (centre_a_valid & ~centre_clip) | (centre_req_valid & ~grant_centre) | centre_in_pipe_next;
    reg  centre_busy_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            centre_busy_q <= 1'b0;
        end else begin
            centre_busy_q <= centre_busy_next;
        end
    end

    assign centre_idle = ~centre_busy_q;
    assign centre_mv0 = centre_hold_mv0;
    assign centre_mv1 = centre_hold_mv1;

    assign sbt_valid = out_valid;
    assign sbt_last = out_last;
    assign sbt_pred = out_pred;
    assign sbt_mv0 = out_mv0;
    assign sbt_mv1 = out_mv1;

    // Report the centre as soon as it is decoded, the corner once it is scaled
    wire corner_none = corner_prep & ~corner_wanted;

    always @(posedge clk) begin
        if (!rst_n) begin
            centre_valid <= 1'b0;
            corner_valid <= 1'b0;
        end else begin
            centre_valid <= advance & r2_valid & (r2_kind == KIND_CENTRE);
            corner_valid <= corner_none | (advance & r6_corner);
        end
    end

    always @(posedge clk) begin
        if (advance & r2_valid & (r2_kind == KIND_CENTRE)) begin
            centre_pred <= {found1, found0};
        end
        if (corner_none) begin
            corner_pred <= 2'd0;
            corner_mv0 <= 36'd0;
            corner_mv1 <= 36'd0;
        end else if (advance & r6_corner) begin
            corner_pred <= r6_found;
            corner_mv0 <= result0;
            corner_mv1 <= result1;
        end
    end

endmodule
