// Esterhazy-SBM top

module sbm #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         reg_clk,
    input  wire         rst_n,
    input  wire         reg_rst_n,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    input  wire         mv_valid,
    output wire         mv_ready,
    input  wire [127:0] mv_data,

    output wire         sb_tvalid,
    input  wire         sb_tready,
    output wire [663:0] sb_tdata,
    output wire         sb_tuser,
    output wire         sb_tlast,

    input  wire         col_tvalid,
    output wire         col_tready,
    input  wire [127:0] col_tdata,
    input  wire         col_tlast,

    output wire         tmv_tvalid,
    input  wire         tmv_tready,
    output wire [127:0] tmv_tdata,
    output wire         tmv_tlast,

    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [11:0]  axil_awaddr,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    output wire [1:0]   axil_bresp,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    input  wire [11:0]  axil_araddr,
    output wire         axil_rvalid,
    input  wire         axil_rready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Reset synchronizers
    wire core_rst_n;
    wire reg_rst_sync_n;

    sbm_reset_sync u_core_reset (
        .clk(clk),
        .rst_pin_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(core_rst_n)
    );

    sbm_reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_pin_n(reg_rst_n),
        .test_mode(test_mode),
        .rst_sync_n(reg_rst_sync_n)
    );

    // Unit interconnect
    wire sbt_ready;
    wire [4:0] err_event;
    wire status_core_reset;
    wire [14:0] bank0_config;
    wire bank0_loaded;
    wire [29:0] bank0_long_term;
    wire [239:0] bank0_poc_l0;
    wire [239:0] bank0_poc_l1;
    wire [14:0] bank1_config;
    wire bank1_loaded;
    wire [29:0] bank1_long_term;
    wire [239:0] bank1_poc_l0;
    wire [239:0] bank1_poc_l1;
    wire [1:0] bank_clear;
    wire bypass_hit_enable;
    wire [254:0] bypass_record;
    wire [10:0] bypass_x4;
    wire [11:0] bypass_x_end;
    wire [10:0] bypass_y4;
    wire [11:0] bypass_y_end;
    wire centre_idle;
    wire [35:0] centre_mv0;
    wire [35:0] centre_mv1;
    wire [1:0] centre_pred;
    wire centre_valid;
    wire col_room;
    wire commit_idle;
    wire commit_lookup_ok;
    wire commit_old_pending;
    wire commit_older_done;
    wire [5:0] copy_count;
    wire [5:0] copy_first_word;
    wire copy_grant;
    wire copy_idle;
    wire copy_pending;
    wire [5:0] copy_ptr;
    wire copy_read;
    wire [5:0] copy_word;
    wire [35:0] corner_mv0;
    wire [35:0] corner_mv1;
    wire [1:0] corner_pred;
    wire corner_valid;
    wire [4:0] ctrl_err_event;
    wire ctu_avail_above;
    wire ctu_avail_above_left;
    wire ctu_avail_above_right;
    wire ctu_avail_left;
    wire [7:0] ctu_col;
    wire ctu_right_same_subpic;
    wire [7:0] ctu_row;
    wire ctu_start;
    wire [15:0] cu_count;
    wire [5:0] cu_diag;
    wire [6:0] cu_diag_a1;
    wire cu_dmvr;
    wire [7:0] cu_edges;
    wire [2:0] cu_log2h;
    wire [2:0] cu_log2w;
    wire [2:0] cu_merge_idx;
    wire [115:0] cu_mv0;
    wire [111:0] cu_mv1;
    wire cu_start;
    wire cu_start_merge;
    wire [2:0] cu_type;
    wire [10:0] cu_x4;
    wire [10:0] cu_y4;
    wire err_bad_index;
    wire err_col_order;
    wire err_parity;
    wire eval_sb_tvalid_q;
    wire eval_tmv_tvalid_q;
    wire fetch_idle;
    wire [5:0] horizon_base;
    wire [5:0] horizon_base_lookup;
    wire [254:0] horizon_rdata;
    wire [35:0] intake_cmd_data;
    wire intake_cmd_ready;
    wire intake_cmd_ready_q;
    wire intake_cmd_valid;
    wire [115:0] intake_mv_data;
    wire intake_mv_parity;
    wire intake_mv_ready;
    wire intake_mv_ready_q;
    wire intake_mv_valid;
    wire intake_start_seen;
    wire [100:0] lb_rdata;
    wire [10:0] lookup_lb_entry;
    wire lookup_lb_read;
    wire lookup_read;
    wire [5:0] lookup_word;
    wire nb_above;
    wire nb_avail;
    wire [2:0] nb_bcw;
    wire [107:0] nb_cp0;
    wire [107:0] nb_cp1;
    wire [7:0] nb_dx;
    wire [6:0] nb_dy;
    wire [1:0] nb_fb;
    wire nb_last;
    wire [2:0] nb_log2h;
    wire [2:0] nb_log2w;
    wire [35:0] nb_mv0;
    wire [35:0] nb_mv1;
    wire [1:0] nb_pred;
    wire [3:0] nb_ref0;
    wire [3:0] nb_ref1;
    wire [3:0] nb_sel;
    wire nb_six;
    wire [2:0] nb_type;
    wire nb_valid;
    wire [6:0] next_row_index;
    wire pic_affine;
    wire [1:0] pic_ctu_code;
    wire [11:0] pic_h4;
    wire [2:0] pic_max_cand;
    wire pic_open;
    wire pic_parity;
    wire [15:0] pic_poc;
    wire pic_prof_off;
    wire pic_sbtmvp;
    wire pic_six;
    wire pic_start;
    wire pic_temporal;
    wire [11:0] pic_w4;
    wire [2:0] rec_bcw;
    wire [2:0] rec_cand;
    wire [2:0] rec_comb;
    wire [107:0] rec_cp0;
    wire [107:0] rec_cp1;
    wire [2:0] rec_cu_type;
    wire [7:0] rec_dist0;
    wire [7:0] rec_dist1;
    wire rec_dmvr;
    wire [87:0] rec_gpm;
    wire [2:0] rec_index;
    wire [2:0] rec_log2h;
    wire [2:0] rec_log2w;
    wire rec_lt0;
    wire rec_lt1;
    wire [1:0] rec_pred;
    wire [3:0] rec_ref0;
    wire [3:0] rec_ref1;
    wire rec_room;
    wire rec_six;
    wire rec_valid;
    wire [10:0] rec_x4;
    wire [10:0] rec_y4;
    wire reg_enable;
    wire [31:0] reg_pic_config;
    wire [15:0] reg_pic_poc;
    wire [31:0] reg_pic_size;
    wire regfile_arready_q;
    wire regfile_awready_q;
    wire regfile_bvalid_q;
    wire regfile_rvalid_q;
    wire regfile_wready_q;
    wire [5:0] row_value;
    wire [100:0] saved0;
    wire [100:0] saved1;
    wire sbt_last;
    wire [35:0] sbt_mv0;
    wire [35:0] sbt_mv1;
    wire [1:0] sbt_pred;
    wire sbt_ready_commit;
    wire sbt_ready_eval;
    wire sbt_valid;
    wire sl_b;
    wire sl_col_from_l0;
    wire [3:0] sl_col_ref_idx;
    wire [14:0] sl_lt_l0;
    wire [14:0] sl_lt_l1;
    wire sl_no_backward;
    wire [239:0] sl_poc_l0;
    wire [239:0] sl_poc_l1;
    wire status_picture_open;
    wire [35:0] temp_mv;
    wire temp_mv_valid;
    wire temporal_col_tready_q;
    wire write_current;
    wire [254:0] write_data;
    wire write_grant;
    wire [6:0] write_row_index;
    wire [5:0] write_row_value;
    wire write_valid;
    wire [5:0] write_word;

    sbm_intake u_intake (
        .clk(clk),
        .rst_n(core_rst_n),
        .cmd_valid(cmd_valid),
        .cmd_ready(intake_cmd_ready_q),
        .cmd_data(cmd_data),
        .mv_valid(mv_valid),
        .mv_ready(intake_mv_ready_q),
        .mv_data(mv_data),
        .intake_cmd_valid(intake_cmd_valid),
        .intake_cmd_ready(intake_cmd_ready),
        .intake_cmd_data(intake_cmd_data),
        .intake_mv_valid(intake_mv_valid),
        .intake_mv_ready(intake_mv_ready),
        .intake_mv_parity(intake_mv_parity),
        .intake_mv_data(intake_mv_data),
        .intake_start_seen(intake_start_seen)
    );

    sbm_ctrl u_ctrl (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .intake_cmd_valid(intake_cmd_valid),
        .intake_cmd_ready(intake_cmd_ready),
        .intake_cmd_data(intake_cmd_data),
        .intake_mv_valid(intake_mv_valid),
        .intake_mv_ready(intake_mv_ready),
        .intake_mv_parity(intake_mv_parity),
        .intake_mv_data(intake_mv_data),
        .intake_start_seen(intake_start_seen),
        .col_room(col_room),
        .reg_enable(reg_enable),
        .reg_pic_size(reg_pic_size),
        .reg_pic_config(reg_pic_config),
        .reg_pic_poc(reg_pic_poc),
        .bank0_config(bank0_config),
        .bank0_long_term(bank0_long_term),
        .bank0_poc_l0(bank0_poc_l0),
        .bank0_poc_l1(bank0_poc_l1),
        .bank0_loaded(bank0_loaded),
        .bank1_config(bank1_config),
        .bank1_long_term(bank1_long_term),
        .bank1_poc_l0(bank1_poc_l0),
        .bank1_poc_l1(bank1_poc_l1),
        .bank1_loaded(bank1_loaded),
        .bank_clear(bank_clear),
        .ctrl_err_event(ctrl_err_event),
        .status_picture_open(status_picture_open),
        .cu_count(cu_count),
        .rec_valid(rec_valid),
        .rec_room(rec_room),
        .rec_cu_type(rec_cu_type),
        .rec_cand(rec_cand),
        .rec_log2w(rec_log2w),
        .rec_log2h(rec_log2h),
        .fetch_idle(fetch_idle),
        .commit_idle(commit_idle),
        .commit_older_done(commit_older_done),
        .commit_lookup_ok(commit_lookup_ok),
        .copy_idle(copy_idle),
        .pic_open(pic_open),
        .pic_parity(pic_parity),
        .pic_w4(pic_w4),
        .pic_h4(pic_h4),
        .pic_ctu_code(pic_ctu_code),
        .pic_affine(pic_affine),
        .pic_six(pic_six),
        .pic_sbtmvp(pic_sbtmvp),
        .pic_temporal(pic_temporal),
        .pic_prof_off(pic_prof_off),
        .pic_max_cand(pic_max_cand),
        .pic_poc(pic_poc),
        .pic_start(pic_start),
        .ctu_start(ctu_start),
        .ctu_col(ctu_col),
        .ctu_row(ctu_row),
        .ctu_avail_left(ctu_avail_left),
        .ctu_avail_above_left(ctu_avail_above_left),
        .ctu_avail_above(ctu_avail_above),
        .ctu_avail_above_right(ctu_avail_above_right),
        .ctu_right_same_subpic(ctu_right_same_subpic),
        .sl_b(sl_b),
        .sl_col_from_l0(sl_col_from_l0),
        .sl_col_ref_idx(sl_col_ref_idx),
        .sl_no_backward(sl_no_backward),
        .sl_lt_l0(sl_lt_l0),
        .sl_lt_l1(sl_lt_l1),
        .sl_poc_l0(sl_poc_l0),
        .sl_poc_l1(sl_poc_l1),
        .cu_start(cu_start),
        .cu_start_merge(cu_start_merge),
        .cu_type(cu_type),
        .cu_x4(cu_x4),
        .cu_y4(cu_y4),
        .cu_log2w(cu_log2w),
        .cu_log2h(cu_log2h),
        .cu_merge_idx(cu_merge_idx),
        .cu_dmvr(cu_dmvr),
        .cu_mv0(cu_mv0),
        .cu_mv1(cu_mv1),
        .cu_diag(cu_diag),
        .cu_diag_a1(cu_diag_a1),
        .cu_edges(cu_edges)
    );

    sbm_nbr_fetch u_fetch (
        .clk(clk),
        .rst_n(core_rst_n),
        .cu_start_merge(cu_start_merge),
        .cu_x4(cu_x4),
        .cu_y4(cu_y4),
        .cu_log2w(cu_log2w),
        .cu_log2h(cu_log2h),
        .cu_diag(cu_diag),
        .cu_diag_a1(cu_diag_a1),
        .cu_edges(cu_edges),
        .pic_ctu_code(pic_ctu_code),
        .ctu_avail_left(ctu_avail_left),
        .ctu_avail_above_left(ctu_avail_above_left),
        .ctu_avail_above(ctu_avail_above),
        .ctu_avail_above_right(ctu_avail_above_right),
        .horizon_base_lookup(horizon_base_lookup),
        .lookup_read(lookup_read),
        .lookup_word(lookup_word),
        .horizon_rdata(horizon_rdata),
        .next_row_index(next_row_index),
        .row_value(row_value),
        .lookup_lb_read(lookup_lb_read),
        .lookup_lb_entry(lookup_lb_entry),
        .lb_rdata(lb_rdata),
        .saved0(saved0),
        .saved1(saved1),
        .bypass_hit_enable(bypass_hit_enable),
        .bypass_x4(bypass_x4),
        .bypass_y4(bypass_y4),
        .bypass_x_end(bypass_x_end),
        .bypass_y_end(bypass_y_end),
        .bypass_record(bypass_record),
        .nb_valid(nb_valid),
        .nb_last(nb_last),
        .nb_sel(nb_sel),
        .nb_avail(nb_avail),
        .nb_above(nb_above),
        .nb_type(nb_type),
        .nb_dx(nb_dx),
        .nb_dy(nb_dy),
        .nb_log2w(nb_log2w),
        .nb_log2h(nb_log2h),
        .nb_pred(nb_pred),
        .nb_ref0(nb_ref0),
        .nb_ref1(nb_ref1),
        .nb_bcw(nb_bcw),
        .nb_fb(nb_fb),
        .nb_six(nb_six),
        .nb_mv0(nb_mv0),
        .nb_mv1(nb_mv1),
        .nb_cp0(nb_cp0),
        .nb_cp1(nb_cp1),
        .fetch_idle(fetch_idle)
    );

    sbm_horizon u_horizon (
        .clk(clk),
        .rst_n(core_rst_n),
        .pic_ctu_code(pic_ctu_code),
        .pic_start(pic_start),
        .ctu_start(ctu_start),
        .horizon_base(horizon_base),
        .horizon_base_lookup(horizon_base_lookup),
        .lookup_read(lookup_read),
        .lookup_word(lookup_word),
        .next_row_index(next_row_index),
        .row_value(row_value),
        .write_valid(write_valid),
        .write_word(write_word),
        .write_data(write_data),
        .write_current(write_current),
        .write_row_index(write_row_index),
        .write_row_value(write_row_value),
        .write_grant(write_grant),
        .copy_read(copy_read),
        .copy_word(copy_word),
        .copy_grant(copy_grant),
        .horizon_rdata(horizon_rdata)
    );

    sbm_linebuf u_linebuf (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pic_ctu_code(pic_ctu_code),
        .pic_start(pic_start),
        .ctu_start(ctu_start),
        .ctu_col(ctu_col),
        .ctu_row(ctu_row),
        .ctu_avail_above_left(ctu_avail_above_left),
        .pic_w4(pic_w4),
        .pic_h4(pic_h4),
        .horizon_base(horizon_base),
        .commit_old_pending(commit_old_pending),
        .lookup_lb_read(lookup_lb_read),
        .lookup_lb_entry(lookup_lb_entry),
        .lb_rdata(lb_rdata),
        .saved0(saved0),
        .saved1(saved1),
        .copy_read(copy_read),
        .copy_word(copy_word),
        .copy_grant(copy_grant),
        .horizon_rdata(horizon_rdata),
        .copy_pending(copy_pending),
        .copy_first_word(copy_first_word),
        .copy_ptr(copy_ptr),
        .copy_count(copy_count),
        .copy_idle(copy_idle)
    );

    sbm_commit u_commit (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pic_ctu_code(pic_ctu_code),
        .pic_start(pic_start),
        .ctu_start(ctu_start),
        .horizon_base(horizon_base),
        .rec_valid(rec_valid),
        .rec_cu_type(rec_cu_type),
        .rec_x4(rec_x4),
        .rec_y4(rec_y4),
        .rec_log2w(rec_log2w),
        .rec_log2h(rec_log2h),
        .rec_cand(rec_cand),
        .rec_six(rec_six),
        .rec_pred(rec_pred),
        .rec_ref0(rec_ref0),
        .rec_ref1(rec_ref1),
        .rec_bcw(rec_bcw),
        .rec_cp0(rec_cp0),
        .rec_cp1(rec_cp1),
        .rec_gpm(rec_gpm),
        .centre_mv0(centre_mv0),
        .centre_mv1(centre_mv1),
        .sbt_valid(sbt_valid),
        .sbt_ready(sbt_ready),
        .sbt_last(sbt_last),
        .sbt_pred(sbt_pred),
        .sbt_mv0(sbt_mv0),
        .sbt_mv1(sbt_mv1),
        .sbt_ready_commit(sbt_ready_commit),
        .bypass_hit_enable(bypass_hit_enable),
        .bypass_x4(bypass_x4),
        .bypass_y4(bypass_y4),
        .bypass_x_end(bypass_x_end),
        .bypass_y_end(bypass_y_end),
        .bypass_record(bypass_record),
        .write_valid(write_valid),
        .write_word(write_word),
        .write_data(write_data),
        .write_current(write_current),
        .write_row_index(write_row_index),
        .write_row_value(write_row_value),
        .write_grant(write_grant),
        .copy_pending(copy_pending),
        .copy_first_word(copy_first_word),
        .copy_ptr(copy_ptr),
        .copy_count(copy_count),
        .commit_idle(commit_idle),
        .commit_older_done(commit_older_done),
        .commit_lookup_ok(commit_lookup_ok),
        .commit_old_pending(commit_old_pending)
    );

    sbm_list_builder u_list_builder (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pic_affine(pic_affine),
        .pic_six(pic_six),
        .pic_sbtmvp(pic_sbtmvp),
        .pic_temporal(pic_temporal),
        .pic_max_cand(pic_max_cand),
        .pic_poc(pic_poc),
        .sl_b(sl_b),
        .sl_col_from_l0(sl_col_from_l0),
        .sl_col_ref_idx(sl_col_ref_idx),
        .sl_lt_l0(sl_lt_l0),
        .sl_lt_l1(sl_lt_l1),
        .sl_poc_l0(sl_poc_l0),
        .sl_poc_l1(sl_poc_l1),
        .cu_start(cu_start),
        .cu_type(cu_type),
        .cu_x4(cu_x4),
        .cu_y4(cu_y4),
        .cu_log2w(cu_log2w),
        .cu_log2h(cu_log2h),
        .cu_merge_idx(cu_merge_idx),
        .cu_dmvr(cu_dmvr),
        .cu_mv0(cu_mv0),
        .cu_mv1(cu_mv1),
        .nb_valid(nb_valid),
        .nb_last(nb_last),
        .nb_sel(nb_sel),
        .nb_avail(nb_avail),
        .nb_above(nb_above),
        .nb_type(nb_type),
        .nb_dx(nb_dx),
        .nb_dy(nb_dy),
        .nb_log2w(nb_log2w),
        .nb_log2h(nb_log2h),
        .nb_pred(nb_pred),
        .nb_ref0(nb_ref0),
        .nb_ref1(nb_ref1),
        .nb_bcw(nb_bcw),
        .nb_fb(nb_fb),
        .nb_six(nb_six),
        .nb_mv0(nb_mv0),
        .nb_mv1(nb_mv1),
        .nb_cp0(nb_cp0),
        .nb_cp1(nb_cp1),
        .temp_mv_valid(temp_mv_valid),
        .temp_mv(temp_mv),
        .centre_valid(centre_valid),
        .centre_pred(centre_pred),
        .corner_valid(corner_valid),
        .corner_pred(corner_pred),
        .corner_mv0(corner_mv0),
        .corner_mv1(corner_mv1),
        .centre_idle(centre_idle),
        .col_room(col_room),
        .rec_room(rec_room),
        .rec_valid(rec_valid),
        .rec_cu_type(rec_cu_type),
        .rec_x4(rec_x4),
        .rec_y4(rec_y4),
        .rec_log2w(rec_log2w),
        .rec_log2h(rec_log2h),
        .rec_cand(rec_cand),
        .rec_index(rec_index),
        .rec_comb(rec_comb),
        .rec_six(rec_six),
        .rec_pred(rec_pred),
        .rec_ref0(rec_ref0),
        .rec_ref1(rec_ref1),
        .rec_bcw(rec_bcw),
        .rec_cp0(rec_cp0),
        .rec_cp1(rec_cp1),
        .rec_gpm(rec_gpm),
        .rec_dmvr(rec_dmvr),
        .rec_dist0(rec_dist0),
        .rec_dist1(rec_dist1),
        .rec_lt0(rec_lt0),
        .rec_lt1(rec_lt1),
        .err_bad_index(err_bad_index)
    );

    sbm_temporal u_temporal (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pic_open(pic_open),
        .start_seen(intake_start_seen),
        .pic_parity(pic_parity),
        .pic_w4(pic_w4),
        .pic_h4(pic_h4),
        .pic_ctu_code(pic_ctu_code),
        .pic_affine(pic_affine),
        .pic_six(pic_six),
        .pic_temporal(pic_temporal),
        .pic_poc(pic_poc),
        .pic_start(pic_start),
        .ctu_start(ctu_start),
        .ctu_col(ctu_col),
        .ctu_row(ctu_row),
        .ctu_right_same_subpic(ctu_right_same_subpic),
        .sl_b(sl_b),
        .sl_col_from_l0(sl_col_from_l0),
        .sl_no_backward(sl_no_backward),
        .sl_lt_l0(sl_lt_l0),
        .sl_lt_l1(sl_lt_l1),
        .sl_poc_l0(sl_poc_l0),
        .sl_poc_l1(sl_poc_l1),
        .cu_start(cu_start),
        .cu_type(cu_type),
        .cu_x4(cu_x4),
        .cu_y4(cu_y4),
        .cu_log2w(cu_log2w),
        .cu_log2h(cu_log2h),
        .temp_mv_valid(temp_mv_valid),
        .temp_mv(temp_mv),
        .centre_valid(centre_valid),
        .centre_pred(centre_pred),
        .corner_valid(corner_valid),
        .corner_pred(corner_pred),
        .corner_mv0(corner_mv0),
        .corner_mv1(corner_mv1),
        .centre_idle(centre_idle),
        .centre_mv0(centre_mv0),
        .centre_mv1(centre_mv1),
        .col_room(col_room),
        .rec_valid(rec_valid),
        .rec_cu_type(rec_cu_type),
        .rec_cand(rec_cand),
        .col_tvalid(col_tvalid),
        .col_tready(temporal_col_tready_q),
        .col_tdata(col_tdata),
        .col_tlast(col_tlast),
        .sbt_valid(sbt_valid),
        .sbt_ready(sbt_ready),
        .sbt_last(sbt_last),
        .sbt_pred(sbt_pred),
        .sbt_mv0(sbt_mv0),
        .sbt_mv1(sbt_mv1),
        .err_parity(err_parity),
        .err_col_order(err_col_order)
    );

    sbm_eval_array #(
        .LANES(LANES)
    ) u_eval_array (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .rec_valid(rec_valid),
        .rec_room(rec_room),
        .rec_cu_type(rec_cu_type),
        .rec_x4(rec_x4),
        .rec_y4(rec_y4),
        .rec_log2w(rec_log2w),
        .rec_log2h(rec_log2h),
        .rec_cand(rec_cand),
        .rec_index(rec_index),
        .rec_comb(rec_comb),
        .rec_six(rec_six),
        .rec_pred(rec_pred),
        .rec_ref0(rec_ref0),
        .rec_ref1(rec_ref1),
        .rec_bcw(rec_bcw),
        .rec_cp0(rec_cp0),
        .rec_cp1(rec_cp1),
        .rec_gpm(rec_gpm),
        .rec_dmvr(rec_dmvr),
        .rec_dist0(rec_dist0),
        .rec_dist1(rec_dist1),
        .rec_lt0(rec_lt0),
        .rec_lt1(rec_lt1),
        .pic_parity(pic_parity),
        .pic_prof_off(pic_prof_off),
        .sbt_valid(sbt_valid),
        .sbt_ready(sbt_ready),
        .sbt_ready_eval(sbt_ready_eval),
        .sbt_pred(sbt_pred),
        .sbt_mv0(sbt_mv0),
        .sbt_mv1(sbt_mv1),
        .sb_tvalid(eval_sb_tvalid_q),
        .sb_tready(sb_tready),
        .sb_tdata(sb_tdata),
        .sb_tuser(sb_tuser),
        .sb_tlast(sb_tlast),
        .tmv_tvalid(eval_tmv_tvalid_q),
        .tmv_tready(tmv_tready),
        .tmv_tdata(tmv_tdata),
        .tmv_tlast(tmv_tlast)
    );

    sbm_regfile u_regfile (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_sync_n),
        .axil_awvalid(axil_awvalid),
        .axil_awready(regfile_awready_q),
        .axil_awaddr(axil_awaddr),
        .axil_wvalid(axil_wvalid),
        .axil_wready(regfile_wready_q),
        .axil_wdata(axil_wdata),
        .axil_wstrb(axil_wstrb),
        .axil_bvalid(regfile_bvalid_q),
        .axil_bready(axil_bready),
        .axil_bresp(axil_bresp),
        .axil_arvalid(axil_arvalid),
        .axil_arready(regfile_arready_q),
        .axil_araddr(axil_araddr),
        .axil_rvalid(regfile_rvalid_q),
        .axil_rready(axil_rready),
        .axil_rdata(axil_rdata),
        .axil_rresp(axil_rresp),
        .reg_enable(reg_enable),
        .reg_pic_size(reg_pic_size),
        .reg_pic_config(reg_pic_config),
        .reg_pic_poc(reg_pic_poc),
        .bank0_config(bank0_config),
        .bank0_long_term(bank0_long_term),
        .bank0_poc_l0(bank0_poc_l0),
        .bank0_poc_l1(bank0_poc_l1),
        .bank0_loaded(bank0_loaded),
        .bank1_config(bank1_config),
        .bank1_long_term(bank1_long_term),
        .bank1_poc_l0(bank1_poc_l0),
        .bank1_poc_l1(bank1_poc_l1),
        .bank1_loaded(bank1_loaded),
        .bank_clear(bank_clear),
        .err_event(err_event),
        .status_picture_open(status_picture_open),
        .status_core_reset(status_core_reset),
        .cu_count(cu_count)
    );


    // Join the SbTMVP stream readies
    assign sbt_ready = sbt_ready_commit & sbt_ready_eval;

    // Stretch single-cycle events for reg_clk
    // Every reg_clk edge falls on a clk edge, so an event held for two clk
    // cycles is always seen by the register file.
    reg  bad_index_q;
    reg  parity_q;
    reg  col_order_q;
    always @(posedge clk) begin
        if (!core_rst_n) begin
            bad_index_q <= 1'b0;
            parity_q <= 1'b0;
            col_order_q <= 1'b0;
        end else begin
            bad_index_q <= err_bad_index;
            parity_q <= err_parity;
            col_order_q <= err_col_order;
        end
    end

    assign err_event[0] = ctrl_err_event[0];
    assign err_event[1] = ctrl_err_event[1] | err_bad_index | bad_index_q;
    assign err_event[2] = ctrl_err_event[2];
    assign err_event[3] = ctrl_err_event[3] | err_parity | parity_q;
    assign err_event[4] = ctrl_err_event[4] | err_col_order | col_order_q;

    // Report the core reset to the register file
    assign status_core_reset = ~core_rst_n;

    // Close the ports during reset
    // Each handshake output is gated by its domain's synchronized reset, one
    // gate after its flop, so no transfer is offered or taken in reset.
    assign cmd_ready = intake_cmd_ready_q & core_rst_n;
    assign mv_ready = intake_mv_ready_q & core_rst_n;
    assign col_tready = temporal_col_tready_q & core_rst_n;
    assign sb_tvalid = eval_sb_tvalid_q & core_rst_n;
    assign tmv_tvalid = eval_tmv_tvalid_q & core_rst_n;
    assign axil_awready = regfile_awready_q & reg_rst_sync_n;
    assign axil_wready = regfile_wready_q & reg_rst_sync_n;
    assign axil_bvalid = regfile_bvalid_q & reg_rst_sync_n;
    assign axil_arready = regfile_arready_q & reg_rst_sync_n;
    assign axil_rvalid = regfile_rvalid_q & reg_rst_sync_n;

    // Scan outputs until chain insertion
    assign scan_out = 16'd0;

endmodule
