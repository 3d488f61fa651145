// Esterhazy-SBM top-level testbench

`timescale 1ns/1ps

module sbm_tb;

  // case storage limits
  localparam int MAX_PICTURES = 64;
  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_MV = 16384;
  localparam int MAX_COL = 65536;
  localparam int MAX_SB = 32768;
  localparam int MAX_TMV = 65536;
  localparam int MAX_REG_WRITES = 4096;
  localparam int BANK_LOAD_WRITES = 19;
  localparam int MAX_LOADS = 256;
  localparam int MAX_HEADERS = 8192;

  // run limits
  localparam int AXIL_TIMEOUT = 2000;
  localparam int MAX_REPORTED = 40;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_CU_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h010;
  localparam logic [11:0] ADDR_PIC_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_PIC_POC = 12'h018;
  localparam logic [11:0] ADDR_BANK0 = 12'h100;
  localparam logic [11:0] ADDR_BANK1 = 12'h180;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // DUT ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = 64'd0;

  logic mv_valid = 1'b0;
  wire mv_ready;
  logic [127:0] mv_data = 128'd0;

  wire sb_tvalid;
  logic sb_tready = 1'b0;
  wire [663:0] sb_tdata;
  wire sb_tuser;
  wire sb_tlast;

  logic col_tvalid = 1'b0;
  wire col_tready;
  logic [127:0] col_tdata = 128'd0;
  logic col_tlast = 1'b0;

  wire tmv_tvalid;
  logic tmv_tready = 1'b0;
  wire [127:0] tmv_tdata;
  wire tmv_tlast;

  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = 12'd0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = 32'd0;
  logic [3:0] axil_wstrb = 4'd0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = 12'd0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  sbm dut (
    .clk (clk),
    .reg_clk (reg_clk),
    .rst_n (rst_n),
    .reg_rst_n (reg_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data (cmd_data),
    .mv_valid (mv_valid),
    .mv_ready (mv_ready),
    .mv_data (mv_data),
    .sb_tvalid (sb_tvalid),
    .sb_tready (sb_tready),
    .sb_tdata (sb_tdata),
    .sb_tuser (sb_tuser),
    .sb_tlast (sb_tlast),
    .col_tvalid (col_tvalid),
    .col_tready (col_tready),
    .col_tdata (col_tdata),
    .col_tlast (col_tlast),
    .tmv_tvalid (tmv_tvalid),
    .tmv_tready (tmv_tready),
    .tmv_tdata (tmv_tdata),
    .tmv_tlast (tmv_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata (axil_wdata),
    .axil_wstrb (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata (axil_rdata),
    .axil_rresp (axil_rresp),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run options
  string test_name = "";
  string case_list = "";
  string case_dir = "tests/cases";
  string case_name = "";
  int seed = 1;
  longint max_cycles = 64'd3000000;
  int max_errors = 200;
  int stall_limit = 20000;
  int gap_percent = 0;
  int ready_percent = 100;
  bit backpressure = 1'b0;
  bit base_backpressure = 1'b0;
  int register_resets = 0;
  bit axil_random = 1'b0;
  bit skip_flags = 1'b0;
  int lanes = 4;

  // clocks
  real period_ns = 1.111;
  int period_ps = 1111;
  int high_ps = 555;
  int low_ps = 556;
  logic reg_phase = 1'b0;
  real skew_ns = 0.111;
  realtime rise_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    skew_ns = period_ps * 0.1 / 1000.0;

    // Raise reg_clk in the same step as clk so that no process sees one edge before the other.
    forever begin
      #(low_ps / 1000.0);
      reg_phase = ~reg_phase;
      rise_time = $realtime;
      clk = 1'b1;
      reg_clk = reg_phase;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // reference synchronizers
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic core_seen_reset = 1'b0;
  logic reg_sync1 = 1'b1;
  logic reg_sync2 = 1'b1;
  logic reg_seen_reset = 1'b0;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    if (!core_sync2) core_seen_reset <= 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_sync1 <= reg_rst_n;
    reg_sync2 <= reg_sync1;
    if (!reg_sync2) reg_seen_reset <= 1'b1;
  end

  wire core_active = core_seen_reset && core_sync2;
  wire reg_active = reg_seen_reset && reg_sync2;

  // error count
  int errors = 0;
  bit finishing = 1'b0;

  int other_errors = 0;
  int mismatches = 0;

  function automatic void fail(input string message);
    errors++;
    other_errors++;
    if (other_errors <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (other_errors == MAX_REPORTED + 1) begin
      $display("ERROR further errors of this kind are counted, not printed");
    end
  endfunction

  // Count a beat mismatch apart, so that it cannot hide the other errors.
  int pic_mismatches [0:MAX_PICTURES];

  function automatic bit mismatch(input int p, input string message);
    errors++;
    mismatches++;
    pic_mismatches[p]++;
    if (mismatches <= MAX_REPORTED || pic_mismatches[p] <= 4) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (mismatches == MAX_REPORTED + 1) begin
      $display("ERROR further beat mismatches are counted, and printed only for the first four of a picture");
    end
    return pic_mismatches[p] <= 4;
  endfunction

  task automatic end_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("run %s: %0d core cycles, %0d beat mismatches, %0d other errors", test_name, cycle, mismatches, other_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // case data
  logic [127:0] meta_mem [0:MAX_PICTURES];
  logic [43:0] reg_mem [0:MAX_REG_WRITES-1];
  logic [43:0] bank_mem [0:BANK_LOAD_WRITES*MAX_LOADS-1];
  logic [63:0] cmd_mem [0:MAX_COMMANDS-1];
  logic [127:0] mv_mem [0:MAX_MV-1];
  logic [128:0] col_mem [0:MAX_COL-1];
  logic [665:0] sb_mem [0:MAX_SB-1];
  logic [128:0] tmv_mem [0:MAX_TMV-1];
  logic [31:0] err_mem [0:MAX_PICTURES-1];

  int pictures = 0;
  int n_cmd [0:MAX_PICTURES-1];
  int n_mv [0:MAX_PICTURES-1];
  int n_col [0:MAX_PICTURES-1];
  int n_sb [0:MAX_PICTURES-1];
  int n_tmv [0:MAX_PICTURES-1];
  int n_loads [0:MAX_PICTURES-1];
  int n_regs [0:MAX_PICTURES-1];
  int last_field [0:MAX_PICTURES-1];
  int second_field [0:MAX_PICTURES-1];
  int pic_flags [0:MAX_PICTURES-1];
  int cmd0 [0:MAX_PICTURES];
  int mv0 [0:MAX_PICTURES];
  int col0 [0:MAX_PICTURES];
  int sb0 [0:MAX_PICTURES];
  int tmv0 [0:MAX_PICTURES];
  int load0 [0:MAX_PICTURES];
  int reg0 [0:MAX_PICTURES];

  // slice bank load pairing
  int load_bank [0:MAX_LOADS-1];
  int load_command [0:MAX_LOADS-1];
  int load_previous [0:MAX_LOADS-1];

  // sender and receiver progress
  int cmd_sent = 0;
  int mv_sent = 0;
  int col_sent = 0;
  int sb_got = 0;
  int tmv_got = 0;
  int pic_go = 0;
  bit pic_started [0:MAX_PICTURES-1];
  bit pic_reset [0:MAX_PICTURES-1];
  bit pic_lost [0:MAX_PICTURES-1];
  bit regs_written [0:MAX_PICTURES-1];
  bit regs_done [0:MAX_PICTURES-1];
  longint last_progress = 0;
  bit watch_stall = 1'b0;

  // output holds and limits
  bit hold_sb = 1'b0;
  bit hold_tmv = 1'b0;
  int hold_command = -1;
  bit hold_release = 1'b0;
  int sb_barrier = -1;

  // figures
  longint pic_first_header [0:MAX_PICTURES-1];
  longint pic_last_header [0:MAX_PICTURES-1];
  int pic_headers [0:MAX_PICTURES-1];
  longint open_header_cycle = 0;
  bit open_header_big = 1'b0;
  longint affine128_cycles = -1;
  bit open_sbtmvp = 1'b0;
  bit open_rate_check = 1'b0;
  logic [27:0] open_header_shape = 28'd0;
  longint sbtmvp128_cycles = -1;
  int rate_checks = 0;
  longint header_queue_cycle [0:MAX_HEADERS-1];
  logic [21:0] header_queue_position [0:MAX_HEADERS-1];
  int header_queue_head = 0;
  int header_queue_tail = 0;
  longint latency_first = -1;
  longint latency_min = -1;
  longint latency_max = -1;

  // register shadow, indexed by word address
  logic [31:0] shadow [0:1023];

  // field extraction
  function automatic longint field_value(input logic [665:0] beat, input int lsb, input int width, input bit is_signed);
    logic [665:0] shifted;
    logic [63:0] raw;
    longint value;
    shifted = beat >> lsb;
    raw = shifted[63:0];
    if (width < 64) raw = raw & ((64'd1 << width) - 64'd1);
    value = longint'(raw);
    if (is_signed && width < 64 && raw[width-1]) value = value - (longint'(1) << width);
    return value;
  endfunction

  // Compare one named field and print it when it differs.
  int field_lines = 0;

  function automatic int compare_field(input string prefix, input string name, input int lsb, input int width, input bit is_signed,
                                       input logic [665:0] expected, input logic [665:0] got);
    longint e;
    longint g;
    e = field_value(expected, lsb, width, is_signed);
    g = field_value(got, lsb, width, is_signed);
    if (e != g) begin
      field_lines++;
      if (field_lines <= 12) begin
        $display("    %s%s [%0d:%0d] expected %0d (0x%0h) got %0d (0x%0h)", prefix, name, lsb + width - 1, lsb,
                 e, field_value(expected, lsb, width, 1'b0), g, field_value(got, lsb, width, 1'b0));
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic void close_fields();
    if (field_lines > 12) $display("    and %0d more fields differ", field_lines - 12);
    field_lines = 0;
  endfunction

  // Decompress a 10-bit temporal vector component for display.
  function automatic longint decompress(input logic [9:0] code);
    logic [5:0] mantissa;
    logic [3:0] exponent;
    longint m;
    mantissa = code[9:4];
    exponent = code[3:0];
    m = longint'($signed(mantissa));
    if (exponent == 0) return m;
    return (m ^ 64'sd32) <<< (exponent - 1);
  endfunction

  function automatic int compare_temporal_vector(input string prefix, input string name, input int lsb,
                                                 input logic [665:0] expected, input logic [665:0] got);
    logic [9:0] e;
    logic [9:0] g;
    e = expected[lsb +: 10];
    g = got[lsb +: 10];
    if (e != g) begin
      field_lines++;
      if (field_lines <= 12) begin
        $display("    %s%s [%0d:%0d] expected code 0x%03h (%0d) got code 0x%03h (%0d)", prefix, name, lsb + 9, lsb,
                 e, decompress(e), g, decompress(g));
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic int compare_header(input logic [665:0] e, input logic [665:0] g);
    int n;
    string cp;
    n = 0;
    n += compare_field("", "x4", 0, 11, 0, e, g);
    n += compare_field("", "y4", 11, 11, 0, e, g);
    n += compare_field("", "log2_width", 22, 3, 0, e, g);
    n += compare_field("", "log2_height", 25, 3, 0, e, g);
    n += compare_field("", "candidate_type", 28, 3, 0, e, g);
    n += compare_field("", "merge_index", 31, 3, 0, e, g);
    n += compare_field("", "combination", 34, 3, 0, e, g);
    n += compare_field("", "six_parameter", 37, 1, 0, e, g);
    n += compare_field("", "l0_used", 38, 1, 0, e, g);
    n += compare_field("", "l1_used", 39, 1, 0, e, g);
    n += compare_field("", "l0_ref_idx", 40, 4, 0, e, g);
    n += compare_field("", "l1_ref_idx", 44, 4, 0, e, g);
    n += compare_field("", "bcw_idx", 48, 3, 0, e, g);
    n += compare_field("", "l0_fallback", 51, 1, 0, e, g);
    n += compare_field("", "l1_fallback", 52, 1, 0, e, g);
    n += compare_field("", "l0_prof", 53, 1, 0, e, g);
    n += compare_field("", "l1_prof", 54, 1, 0, e, g);
    n += compare_field("", "unassigned", 55, 1, 0, e, g);
    for (int list = 0; list < 2; list++) begin
      for (int k = 0; k < 3; k++) begin
        cp = $sformatf("l%0d_cp%0d", list, k);
        n += compare_field(cp, "_x", 56 + 108 * list + 36 * k, 18, 1, e, g);
        n += compare_field(cp, "_y", 74 + 108 * list + 36 * k, 18, 1, e, g);
      end
      cp = $sformatf("l%0d_", list);
      n += compare_field(cp, "dHorX", 272 + 96 * list, 24, 1, e, g);
      n += compare_field(cp, "dVerX", 296 + 96 * list, 24, 1, e, g);
      n += compare_field(cp, "dHorY", 320 + 96 * list, 24, 1, e, g);
      n += compare_field(cp, "dVerY", 344 + 96 * list, 24, 1, e, g);
    end
    for (int lsb = 464; lsb < 664; lsb += 50) begin
      n += compare_field("", "zero", lsb, 50, 0, e, g);
    end
    return n;
  endfunction

  function automatic int compare_records(input logic [665:0] e, input logic [665:0] g);
    int n;
    string r;
    n = 0;
    for (int k = 0; k < 8; k++) begin
      r = $sformatf("record%0d.", k);
      n += compare_field(r, "l0_mv_x", 83 * k, 18, 1, e, g);
      n += compare_field(r, "l0_mv_y", 83 * k + 18, 18, 1, e, g);
      n += compare_field(r, "l1_mv_x", 83 * k + 36, 18, 1, e, g);
      n += compare_field(r, "l1_mv_y", 83 * k + 54, 18, 1, e, g);
      n += compare_field(r, "l0_ref_idx", 83 * k + 72, 4, 0, e, g);
      n += compare_field(r, "l1_ref_idx", 83 * k + 76, 4, 0, e, g);
      n += compare_field(r, "bcw_idx", 83 * k + 80, 3, 0, e, g);
    end
    return n;
  endfunction

  function automatic int compare_temporal(input logic [665:0] e, input logic [665:0] g);
    int n;
    n = 0;
    n += compare_field("", "inter", 0, 1, 0, e, g);
    n += compare_field("", "l0_used", 1, 1, 0, e, g);
    n += compare_field("", "l0_long_term", 2, 1, 0, e, g);
    n += compare_temporal_vector("", "l0_mv_x", 3, e, g);
    n += compare_temporal_vector("", "l0_mv_y", 13, e, g);
    n += compare_field("", "l0_poc_distance", 23, 8, 1, e, g);
    n += compare_field("", "l1_used", 31, 1, 0, e, g);
    n += compare_field("", "l1_long_term", 32, 1, 0, e, g);
    n += compare_temporal_vector("", "l1_mv_x", 33, e, g);
    n += compare_temporal_vector("", "l1_mv_y", 43, e, g);
    n += compare_field("", "l1_poc_distance", 53, 8, 1, e, g);
    n += compare_field("", "entry_zero", 61, 3, 0, e, g);
    n += compare_field("", "x8", 64, 10, 0, e, g);
    n += compare_field("", "y8", 74, 10, 0, e, g);
    n += compare_field("", "dmvr_refined", 84, 1, 0, e, g);
    n += compare_field("", "parity", 85, 1, 0, e, g);
    n += compare_field("", "zero", 86, 42, 0, e, g);
    n += compare_field("", "tlast", 128, 1, 0, e, g);
    return n;
  endfunction

  function automatic int picture_of(input int index, input bit temporal);
    for (int p = 0; p < pictures; p++) begin
      if (index < (temporal ? tmv0[p + 1] : sb0[p + 1])) return p;
    end
    return pictures;
  endfunction

  function automatic string beat_kind(input logic header);
    string kind;
    kind = header ? "header beat" : "subblock beat";
    return kind;
  endfunction

  // Traffic that never stalls the outputs or spaces the inputs
  function automatic bit full_rate_traffic();
    return ready_percent >= 100 && gap_percent == 0 && !backpressure;
  endfunction

  // Check a square SbTMVP CU of 32x32 or more against one 8x8 block a step.
  // Three lanes take two steps a block, as two lanes do.
  function automatic void check_sbtmvp_rate(input longint span);
    int log2_width;
    int log2_height;
    int blocks;
    int limit;
    log2_width = int'(open_header_shape[24:22]);
    log2_height = int'(open_header_shape[27:25]);
    if (log2_width == 7 && log2_height == 7 && open_rate_check && span > sbtmvp128_cycles) sbtmvp128_cycles = span;
    if (!open_rate_check || log2_width != log2_height || log2_width < 5) return;
    blocks = 1 << (2 * (log2_width - 3));
    limit = blocks * ((4 + lanes - 1) / lanes);
    rate_checks++;
    $display("SbTMVP CU %0dx%0d at x4 %0d, y4 %0d: %0d cycles from header to last beat, limit %0d at %0d lanes",
             1 << log2_width, 1 << log2_height, open_header_shape[10:0], open_header_shape[21:11], span, limit, lanes);
    if (span > limit) begin
      fail($sformatf("SbTMVP CU %0dx%0d at x4 %0d, y4 %0d took %0d cycles from header to last beat, more than %0d",
                     1 << log2_width, 1 << log2_height, open_header_shape[10:0], open_header_shape[21:11], span, limit));
    end
  endfunction

  // sb_ receiver
  bit sb_held = 1'b0;
  logic [665:0] sb_held_beat = '0;
  int sb_cu = 0;

  always @(posedge clk) begin
    logic [665:0] beat;
    logic [665:0] expected;
    int p;
    int differences;
    beat = {sb_tuser, sb_tlast, sb_tdata};
    if (!core_active) begin
      sb_held = 1'b0;
    end else begin
      if (sb_held && !sb_tvalid) begin
        fail("sb_tvalid fell before its beat transferred");
      end else if (sb_held && beat != sb_held_beat) begin
        fail("sb_ beat changed while sb_tvalid was held without sb_tready");
      end

      if (sb_tvalid && sb_tready) begin
        last_progress = cycle;
        sb_held = 1'b0;
        if (sb_barrier >= 0 && sb_got >= sb_barrier) begin
          fail($sformatf("sb_ beat %0d left before the held CTU start's slice bank was loaded again", sb_got));
        end
        if (sb_got >= sb0[pictures]) begin
          fail($sformatf("extra sb_ beat after the %0d expected (tuser %0d, tlast %0d, x4 %0d, y4 %0d)",
                         sb0[pictures], sb_tuser, sb_tlast, sb_tdata[10:0], sb_tdata[21:11]));
        end else begin
          expected = sb_mem[sb_got];
          p = picture_of(sb_got, 1'b0);
          if (expected[665]) sb_cu++;

          // Record the figures of this beat.
          if (sb_tuser) begin
            if (pic_headers[p] == 0) pic_first_header[p] = cycle;
            pic_last_header[p] = cycle;
            pic_headers[p]++;
            open_header_cycle = cycle;
            open_header_big = (sb_tdata[24:22] == 3'd7) && (sb_tdata[27:25] == 3'd7) && (sb_tdata[30:28] != 3'd0);
            open_sbtmvp = (sb_tdata[30:28] == 3'd0);
            open_header_shape = sb_tdata[27:0];
            open_rate_check = pic_flags[p][5] && full_rate_traffic();
            while (header_queue_head != header_queue_tail) begin
              if (header_queue_position[header_queue_head % MAX_HEADERS] == sb_tdata[21:0]) begin
                longint latency;
                latency = cycle - header_queue_cycle[header_queue_head % MAX_HEADERS];
                if (latency_first < 0) latency_first = latency;
                if (latency_min < 0 || latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
                header_queue_head++;
                break;
              end
              header_queue_head++;
            end
          end
          if (sb_tlast && open_header_big) begin
            if (cycle - open_header_cycle > affine128_cycles) affine128_cycles = cycle - open_header_cycle;
            open_header_big = 1'b0;
          end
          if (sb_tlast && open_sbtmvp) begin
            check_sbtmvp_rate(cycle - open_header_cycle);
            open_sbtmvp = 1'b0;
          end

          // Compare the beat bit for bit.
          if (beat != expected) begin
            if (mismatch(p, $sformatf("sb_ beat %0d of picture %0d (CU %0d of the run, %s) differs from the expected beat",
                                   sb_got - sb0[p], p + 1, sb_cu, beat_kind(expected[665])))) begin
              differences = compare_field("", "tuser", 665, 1, 0, expected, beat);
              differences += compare_field("", "tlast", 664, 1, 0, expected, beat);
              if (expected[665]) differences += compare_header(expected, beat);
              else differences += compare_records(expected, beat);
              close_fields();
            end
          end
          sb_got++;
          if (sb_got == sb0[p + 1]) begin
            $display("picture %0d: all %0d sb_ beats received at cycle %0d", p + 1, n_sb[p], cycle);
          end
        end
      end else begin
        sb_held = sb_tvalid;
        sb_held_beat = beat;
      end
    end
  end

  // tmv_ receiver
  bit tmv_held = 1'b0;
  logic [128:0] tmv_held_beat = '0;

  always @(posedge clk) begin
    logic [128:0] beat;
    logic [128:0] expected;
    int p;
    int differences;
    beat = {tmv_tlast, tmv_tdata};
    if (!core_active) begin
      tmv_held = 1'b0;
    end else begin
      if (tmv_held && !tmv_tvalid) begin
        fail("tmv_tvalid fell before its beat transferred");
      end else if (tmv_held && beat != tmv_held_beat) begin
        fail("tmv_ beat changed while tmv_tvalid was held without tmv_tready");
      end

      if (tmv_tvalid && tmv_tready) begin
        last_progress = cycle;
        tmv_held = 1'b0;
        if (tmv_got >= tmv0[pictures]) begin
          fail($sformatf("extra tmv_ beat after the %0d expected (x8 %0d, y8 %0d, tlast %0d)",
                         tmv0[pictures], tmv_tdata[73:64], tmv_tdata[83:74], tmv_tlast));
        end else begin
          expected = tmv_mem[tmv_got];
          p = picture_of(tmv_got, 1'b1);
          if (beat != expected) begin
            if (mismatch(p, $sformatf("tmv_ beat %0d of picture %0d (x8 %0d, y8 %0d expected) differs from the expected beat",
                                   tmv_got - tmv0[p], p + 1, expected[73:64], expected[83:74]))) begin
              differences = compare_temporal({537'd0, expected}, {537'd0, beat});
              close_fields();
            end
          end
          tmv_got++;
          if (tmv_got == tmv0[p + 1]) begin
            $display("picture %0d: all %0d tmv_ beats received at cycle %0d", p + 1, n_tmv[p], cycle);
          end
        end
      end else begin
        tmv_held = tmv_tvalid;
        tmv_held_beat = beat;
      end
    end
  end

  // core reset outputs
  int core_reset_reports = 0;

  always @(posedge clk) begin
    if (!core_sync2) begin
      if (cmd_ready || mv_ready || col_tready || sb_tvalid || tmv_tvalid) begin
        core_reset_reports++;
        if (core_reset_reports <= 4) begin
          fail($sformatf("core port handshake output high in reset: cmd_ready %0d mv_ready %0d col_tready %0d sb_tvalid %0d tmv_tvalid %0d",
                         cmd_ready, mv_ready, col_tready, sb_tvalid, tmv_tvalid));
        end
      end
    end
  end

  // AXI4-Lite monitor
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_held = 1'b0;
  logic [1:0] b_held_resp = 2'd0;
  bit r_held = 1'b0;
  logic [33:0] r_held_beat = 34'd0;
  int reg_reset_reports = 0;

  always @(posedge reg_clk) begin
    if (!reg_sync2) begin
      if (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid) begin
        reg_reset_reports++;
        if (reg_reset_reports <= 4) begin
          fail($sformatf("AXI4-Lite handshake output high in reset: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
        end
      end
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end else if (reg_active) begin
      if (b_held && (!axil_bvalid || axil_bresp != b_held_resp)) begin
        fail("bvalid fell or bresp changed before bready");
      end
      if (r_held && (!axil_rvalid || {axil_rresp, axil_rdata} != r_held_beat)) begin
        fail("rvalid fell or rdata changed before rready");
      end
      if (axil_awvalid && axil_awready) aw_count++;
      if (axil_wvalid && axil_wready) w_count++;
      if (axil_arvalid && axil_arready) ar_count++;
      if (axil_bvalid && (b_count >= aw_count || b_count >= w_count)) begin
        fail("bvalid without a write address and data taken");
      end
      if (axil_rvalid && r_count >= ar_count) begin
        fail("rvalid without a read address taken");
      end
      if (axil_bvalid && axil_bready) b_count++;
      if (axil_rvalid && axil_rready) r_count++;
      b_held = axil_bvalid && !axil_bready;
      b_held_resp = axil_bresp;
      r_held = axil_rvalid && !axil_rready;
      r_held_beat = {axil_rresp, axil_rdata};
    end
  end

  // input handshake progress
  always @(posedge clk) begin
    if (core_active && ((cmd_valid && cmd_ready) || (mv_valid && mv_ready) || (col_tvalid && col_tready))) begin
      last_progress = cycle;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (!finishing && cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed its limit of %0d cycles", max_cycles));
      report_state();
      end_run();
    end
    if (!finishing && watch_stall && cycle - last_progress > longint'(stall_limit)) begin
      fail($sformatf("watchdog: no transfer on cmd_, mv_, col_, sb_ or tmv_ for %0d cycles", stall_limit));
      report_state();
      end_run();
    end
    if (!finishing && errors > max_errors) begin
      $display("stopping after %0d errors", errors);
      end_run();
    end
  end

  function automatic void report_state();
    $display("state: commands %0d of %0d, mv_ %0d of %0d, col_ %0d of %0d, sb_ %0d of %0d, tmv_ %0d of %0d, pictures released %0d",
             cmd_sent, cmd0[pictures], mv_sent, mv0[pictures], col_sent, col0[pictures],
             sb_got, sb0[pictures], tmv_got, tmv0[pictures], pic_go);
    $display("state: cmd_valid %0d cmd_ready %0d mv_valid %0d mv_ready %0d col_tvalid %0d col_tready %0d sb_tvalid %0d sb_tready %0d tmv_tvalid %0d tmv_tready %0d",
             cmd_valid, cmd_ready, mv_valid, mv_ready, col_tvalid, col_tready, sb_tvalid, sb_tready, tmv_tvalid, tmv_tready);
  endfunction

  // output readiness
  int sb_phase_left = 0;
  int sb_phase = 0;
  int tmv_phase_left = 0;
  int tmv_phase = 0;

  function automatic int next_phase_length(input int phase);
    case (phase)
      0: return $urandom_range(20, 200);
      1: return $urandom_range(50, 300);
      default: return $urandom_range(100, 500);
    endcase
  endfunction

  function automatic logic phase_ready(input int phase);
    case (phase)
      0: return 1'b1;
      1: return $urandom_range(0, 1) == 1;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (hold_sb || hold_tmv) begin
      sb_tready <= !hold_sb;
      tmv_tready <= !hold_tmv;
    end else if (backpressure) begin
      if (sb_phase_left == 0) begin
        sb_phase = $urandom_range(0, 2);
        sb_phase_left = next_phase_length(sb_phase);
      end
      sb_phase_left--;
      sb_tready <= phase_ready(sb_phase);
      if (tmv_phase_left == 0) begin
        tmv_phase = $urandom_range(0, 2);
        tmv_phase_left = next_phase_length(tmv_phase);
      end
      tmv_phase_left--;
      tmv_tready <= phase_ready(tmv_phase);
    end else begin
      sb_tready <= $urandom_range(1, 100) <= ready_percent;
      tmv_tready <= $urandom_range(1, 100) <= ready_percent;
    end
  end

  // AXI4-Lite master
  bit axil_busy = 1'b0;

  // Step off a rising edge before driving, so that the DUT samples the old value there.
  task automatic align();
    if ($realtime == rise_time) #(skew_ns);
  endtask

  task automatic axil_lock();
    align();
    while (axil_busy) begin
      @(posedge reg_clk);
      #(skew_ns);
    end
    axil_busy = 1'b1;
  endtask

  task automatic axil_unlock();
    axil_busy = 1'b0;
  endtask

  // Draw a response delay when the run asks for one.
  function automatic int response_delay();
    return axil_random ? $urandom_range(0, 3) : 0;
  endfunction

  task automatic axil_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int address_lead, output logic [1:0] resp, output bit ok);
    int waited;
    int delay;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit b_seen;
    logic [1:0] b_resp;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    ok = 1'b1;
    resp = 2'b11;

    // Offer address and data, one ahead of the other by address_lead cycles.
    if (address_lead >= 0) begin
      axil_awaddr = addr;
      axil_awvalid = 1'b1;
    end
    if (address_lead <= 0) begin
      axil_wdata = data;
      axil_wstrb = strb;
      axil_wvalid = 1'b1;
    end
    while (!(aw_done && w_done)) begin
      @(posedge reg_clk);
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;
      #(skew_ns);
      waited++;
      if (aw_fire) begin
        aw_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (address_lead > 0 && waited == address_lead) begin
        axil_wdata = data;
        axil_wstrb = strb;
        axil_wvalid = 1'b1;
      end
      if (address_lead < 0 && waited == -address_lead) begin
        axil_awaddr = addr;
        axil_awvalid = 1'b1;
      end
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to 0x%03h: address or data never taken", addr));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        ok = 1'b0;
        return;
      end
    end

    // Take the response.
    delay = response_delay();
    axil_bready = (delay == 0);
    waited = 0;
    forever begin
      @(posedge reg_clk);
      b_fire = axil_bvalid && axil_bready;
      b_seen = axil_bvalid;
      b_resp = axil_bresp;
      #(skew_ns);
      waited++;
      if (b_fire) begin
        resp = b_resp;
        break;
      end
      if (b_seen) begin
        if (delay > 0) delay--;
        if (delay == 0) axil_bready = 1'b1;
      end
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to 0x%03h: no response", addr));
        ok = 1'b0;
        break;
      end
    end
    axil_bready = 1'b0;
  endtask

  task automatic axil_read_raw(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit ok);
    int waited;
    int delay;
    bit ar_fire;
    bit r_fire;
    bit r_seen;
    logic [33:0] r_beat;
    waited = 0;
    ok = 1'b1;
    data = 32'd0;
    resp = 2'b11;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    do begin
      @(posedge reg_clk);
      ar_fire = axil_arvalid && axil_arready;
      #(skew_ns);
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of 0x%03h: address never taken", addr));
        axil_arvalid = 1'b0;
        ok = 1'b0;
        return;
      end
    end while (!ar_fire);
    axil_arvalid = 1'b0;

    delay = response_delay();
    axil_rready = (delay == 0);
    waited = 0;
    forever begin
      @(posedge reg_clk);
      r_fire = axil_rvalid && axil_rready;
      r_seen = axil_rvalid;
      r_beat = {axil_rresp, axil_rdata};
      #(skew_ns);
      waited++;
      if (r_fire) begin
        data = r_beat[31:0];
        resp = r_beat[33:32];
        break;
      end
      if (r_seen) begin
        if (delay > 0) delay--;
        if (delay == 0) axil_rready = 1'b1;
      end
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of 0x%03h: no response", addr));
        ok = 1'b0;
        break;
      end
    end
    axil_rready = 1'b0;
  endtask

  // Offer a write and a read in the same cycle and take both responses.
  task automatic axil_write_and_read(input logic [11:0] addr, input logic [31:0] value,
                                     output logic [1:0] resp, output logic [31:0] data, output logic [1:0] read_resp);
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit b_done;
    bit r_done;
    logic [1:0] b_resp;
    logic [33:0] r_beat;
    int waited;
    b_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    resp = 2'b11;
    read_resp = 2'b11;
    data = 32'd0;
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    axil_wdata = value;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    while (!(b_done && r_done) && waited < AXIL_TIMEOUT) begin
      @(posedge reg_clk);
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;
      ar_fire = axil_arvalid && axil_arready;
      b_fire = axil_bvalid && axil_bready;
      r_fire = axil_rvalid && axil_rready;
      b_resp = axil_bresp;
      r_beat = {axil_rresp, axil_rdata};
      #(skew_ns);
      waited++;
      if (aw_fire) axil_awvalid = 1'b0;
      if (w_fire) axil_wvalid = 1'b0;
      if (ar_fire) axil_arvalid = 1'b0;
      if (b_fire) begin
        b_done = 1'b1;
        resp = b_resp;
        axil_bready = 1'b0;
      end
      if (r_fire) begin
        r_done = 1'b1;
        data = r_beat[31:0];
        read_resp = r_beat[33:32];
        axil_rready = 1'b0;
      end
    end
    if (!(b_done && r_done)) fail("read and write waiting together: no response to both");
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Hold the first request's response for a few cycles and offer the second request meanwhile.
  task automatic axil_overlap(input bit first_write, input logic [11:0] first_addr, input logic [31:0] first_value,
                              input bit second_write, input logic [11:0] second_addr, input logic [31:0] second_value,
                              output logic [31:0] first_data, output logic [1:0] first_resp,
                              output logic [31:0] second_data, output logic [1:0] second_resp);
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit b_seen;
    bit r_seen;
    bit first_done;
    bit second_done;
    bit second_offered;
    logic [1:0] b_resp;
    logic [33:0] r_beat;
    int held;
    int waited;
    first_done = 1'b0;
    second_done = 1'b0;
    second_offered = 1'b0;
    first_data = 32'd0;
    second_data = 32'd0;
    first_resp = 2'b11;
    second_resp = 2'b11;
    held = 0;
    waited = 0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    if (first_write) begin
      axil_awaddr = first_addr;
      axil_awvalid = 1'b1;
      axil_wdata = first_value;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
    end else begin
      axil_araddr = first_addr;
      axil_arvalid = 1'b1;
    end
    while (!(first_done && second_done) && waited < AXIL_TIMEOUT) begin
      @(posedge reg_clk);
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;
      ar_fire = axil_arvalid && axil_arready;
      b_fire = axil_bvalid && axil_bready;
      r_fire = axil_rvalid && axil_rready;
      b_seen = axil_bvalid;
      r_seen = axil_rvalid;
      b_resp = axil_bresp;
      r_beat = {axil_rresp, axil_rdata};
      #(skew_ns);
      waited++;
      if (aw_fire) axil_awvalid = 1'b0;
      if (w_fire) axil_wvalid = 1'b0;
      if (ar_fire) axil_arvalid = 1'b0;

      // Match each response to its request, in order on each channel
      if (b_fire) begin
        if (first_write && !first_done) begin
          first_done = 1'b1;
          first_resp = b_resp;
        end else begin
          second_done = 1'b1;
          second_resp = b_resp;
        end
        axil_bready = 1'b0;
      end
      if (r_fire) begin
        if (!first_write && !first_done) begin
          first_done = 1'b1;
          first_data = r_beat[31:0];
          first_resp = r_beat[33:32];
        end else begin
          second_done = 1'b1;
          second_data = r_beat[31:0];
          second_resp = r_beat[33:32];
        end
        axil_rready = 1'b0;
      end

      // Offer the second request once the first response waits, and take that response six cycles later.
      if (!first_done && (first_write ? b_seen : r_seen)) begin
        if (!second_offered) begin
          second_offered = 1'b1;
          if (second_write) begin
            axil_awaddr = second_addr;
            axil_awvalid = 1'b1;
            axil_wdata = second_value;
            axil_wstrb = 4'hF;
            axil_wvalid = 1'b1;
          end else begin
            axil_araddr = second_addr;
            axil_arvalid = 1'b1;
          end
        end
        held++;
        if (held >= 6) begin
          if (first_write) axil_bready = 1'b1;
          else axil_rready = 1'b1;
        end
      end
      if (first_done && !second_done) begin
        if (second_write) axil_bready = 1'b1;
        else axil_rready = 1'b1;
      end
    end
    if (!(first_done && second_done)) begin
      string missing;
      missing = first_done ? "second" : "first";
      fail($sformatf("%s of 0x%03h offered while the %s response of 0x%03h waited: no response to the %s request",
                     access_kind(second_write), second_addr, access_kind(first_write), first_addr, missing));
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  function automatic string access_kind(input bit write);
    string kind;
    kind = write ? "write" : "read";
    return kind;
  endfunction

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    bit ok;
    axil_lock();
    axil_write_raw(addr, data, strb, 0, resp, ok);
    axil_unlock();
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ok;
    axil_lock();
    axil_read_raw(addr, data, resp, ok);
    axil_unlock();
  endtask

  // register map
  function automatic int reg_kind(input logic [11:0] addr);
    logic [11:0] a;
    logic [11:0] offset;
    a = {addr[11:2], 2'b00};
    case (a)
      ADDR_CONTROL, ADDR_PIC_SIZE, ADDR_PIC_CONFIG, ADDR_PIC_POC: return 1;
      ADDR_STATUS, ADDR_CU_COUNT: return 2;
      ADDR_ERROR: return 3;
      default: ;
    endcase
    if (a >= ADDR_BANK0 && a < ADDR_BANK1 + 12'h080) begin
      offset = a & 12'h07F;
      if (offset == 12'h004) return 5;
      if (offset == 12'h000 || offset == 12'h008) return 4;
      if (offset >= 12'h010 && offset <= 12'h04C) return 4;
    end
    return 0;
  endfunction

  function automatic logic [31:0] reg_mask(input logic [11:0] addr);
    logic [11:0] a;
    logic [11:0] offset;
    a = {addr[11:2], 2'b00};
    case (a)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_STATUS: return 32'h0000_000F;
      ADDR_ERROR: return 32'h0000_001F;
      ADDR_CU_COUNT: return 32'h0000_FFFF;
      ADDR_PIC_SIZE: return 32'h0FFF_0FFF;
      ADDR_PIC_CONFIG: return 32'h0000_077F;
      ADDR_PIC_POC: return 32'h0000_FFFF;
      default: ;
    endcase
    if (reg_kind(a) == 4 || reg_kind(a) == 5) begin
      offset = a & 12'h07F;
      if (offset == 12'h000) return 32'h0000_7FFF;
      if (offset == 12'h004) return 32'h0000_0001;
      if (offset == 12'h008) return 32'h7FFF_7FFF;

      // Word 7 of each POC list has no entry 15.
      if (offset == 12'h02C || offset == 12'h04C) return 32'h0000_FFFF;
      return 32'hFFFF_FFFF;
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] bytes;
    int index;
    index = int'(addr[11:2]);
    bytes = strobe_mask(strb);
    shadow[index] = ((shadow[index] & ~bytes) | (data & bytes)) & reg_mask(addr);
  endfunction

  // Write a register, check its response and keep the shadow.
  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input logic [1:0] expected_resp, input string what);
    logic [1:0] resp;
    axil_write(addr, data, strb, resp);
    if (resp != expected_resp) begin
      fail($sformatf("%s: write 0x%08h to 0x%03h (strobes %b) answered %b, expected %b", what, data, addr, strb, resp, expected_resp));
    end
    if (resp == RESP_OKAY && (reg_kind(addr) == 1 || reg_kind(addr) == 4 || reg_kind(addr) == 5)) begin
      shadow_write(addr, data, strb);
    end
  endtask

  task automatic read_checked(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] care,
                              input logic [1:0] expected_resp, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp != expected_resp || ((data ^ expected) & care) != 0) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h (%b), expected 0x%08h (%b) in bits 0x%08h",
                     what, addr, data, resp, expected, expected_resp, care));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    axil_read(ADDR_STATUS, status, resp);
    if (resp != RESP_OKAY) fail($sformatf("STATUS read answered %b", resp));
  endtask

  task automatic wait_reg_cycles(input int n);
    repeat (n) @(posedge reg_clk);
    #(skew_ns);
  endtask

  task automatic wait_core_cycles(input int n);
    repeat (n) @(posedge clk);
    #(skew_ns);
  endtask

  // Drive a reset pin just after a rising edge of its clock.
  task automatic set_pin_after_edge(input bit core, input logic level);
    if (core) @(posedge clk);
    else @(posedge reg_clk);
    #(period_ps * 0.1 / 1000.0);
    if (core) rst_n = level;
    else reg_rst_n = level;
  endtask

  // Apply both resets and wait until both domains run.
  task automatic reset_both();
    @(posedge reg_clk);
    #(period_ps * 0.1 / 1000.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg_cycles(8);
    @(posedge reg_clk);
    #(period_ps * 0.1 / 1000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (core_active && reg_active);
    wait_reg_cycles(2);
    for (int i = 0; i < 1024; i++) shadow[i] = 32'd0;
  endtask

  // case loading
  function automatic int count_lines(input string path);
    int fd;
    int n;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    n = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) != " " && line.getc(i) != "\n" && line.getc(i) != "\r" && line.getc(i) != "\t") begin
          n++;
          break;
        end
      end
    end
    $fclose(fd);
    return n;
  endfunction

  // Check a case file's line count and read it.
  function automatic bit check_file(input string name, input int expected, input int limit);
    string path;
    int lines;
    path = {case_dir, "/", case_name, "/", name};
    lines = count_lines(path);
    if (expected == 0 && lines <= 0) return 1'b1;
    if (lines < 0) begin
      fail($sformatf("case %s: %s is missing", case_name, path));
      return 1'b0;
    end
    if (lines != expected) begin
      fail($sformatf("case %s: %s has %0d lines, meta.hex gives %0d", case_name, name, lines, expected));
      return 1'b0;
    end
    if (expected > limit) begin
      fail($sformatf("case %s: %s has %0d lines, the bench holds %0d", case_name, name, lines, limit));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(output bit ok);
    string path;
    int lines;
    logic [127:0] entry;
    ok = 1'b1;
    path = {case_dir, "/", case_name, "/meta.hex"};
    lines = count_lines(path);
    if (lines < 1) begin
      fail($sformatf("case %s: %s is missing or empty", case_name, path));
      ok = 1'b0;
      return;
    end
    if (lines > MAX_PICTURES + 1) begin
      fail($sformatf("case %s: meta.hex has %0d lines, the bench holds %0d pictures", case_name, lines, MAX_PICTURES));
      ok = 1'b0;
      return;
    end
    $readmemh(path, meta_mem, 0, lines - 1);
    pictures = int'(meta_mem[0][15:0]);
    if (pictures < 1 || pictures > MAX_PICTURES || lines != pictures + 1) begin
      fail($sformatf("case %s: meta.hex gives %0d pictures in %0d lines", case_name, pictures, lines));
      ok = 1'b0;
      return;
    end

    // Split the streams by picture.
    cmd0[0] = 0;
    mv0[0] = 0;
    col0[0] = 0;
    sb0[0] = 0;
    tmv0[0] = 0;
    load0[0] = 0;
    reg0[0] = 0;
    for (int p = 0; p < pictures; p++) begin
      entry = meta_mem[p + 1];
      n_cmd[p] = int'(entry[15:0]);
      n_mv[p] = int'(entry[31:16]);
      n_col[p] = int'(entry[47:32]);
      n_sb[p] = int'(entry[63:48]);
      n_tmv[p] = int'(entry[79:64]);
      n_loads[p] = int'(entry[95:80]);
      n_regs[p] = int'(entry[111:96]);
      pic_flags[p] = skip_flags ? 0 : int'(entry[127:112]);
      cmd0[p + 1] = cmd0[p] + n_cmd[p];
      mv0[p + 1] = mv0[p] + n_mv[p];
      col0[p + 1] = col0[p] + n_col[p];
      sb0[p + 1] = sb0[p] + n_sb[p];
      tmv0[p + 1] = tmv0[p] + n_tmv[p];
      load0[p + 1] = load0[p] + n_loads[p];
      reg0[p + 1] = reg0[p] + n_regs[p];
    end
    if (load0[pictures] > MAX_LOADS) begin
      fail($sformatf("case %s: %0d bank loads, the bench holds %0d", case_name, load0[pictures], MAX_LOADS));
      ok = 1'b0;
      return;
    end

    ok &= check_file("cmd.hex", cmd0[pictures], MAX_COMMANDS);
    ok &= check_file("mv.hex", mv0[pictures], MAX_MV);
    ok &= check_file("col.hex", col0[pictures], MAX_COL);
    ok &= check_file("sb.hex", sb0[pictures], MAX_SB);
    ok &= check_file("tmv.hex", tmv0[pictures], MAX_TMV);
    ok &= check_file("regs.hex", reg0[pictures], MAX_REG_WRITES);
    ok &= check_file("banks.hex", load0[pictures] * BANK_LOAD_WRITES, BANK_LOAD_WRITES * MAX_LOADS);
    ok &= check_file("err.hex", pictures, MAX_PICTURES);
    if (!ok) return;

    if (cmd0[pictures] > 0) $readmemh({case_dir, "/", case_name, "/cmd.hex"}, cmd_mem, 0, cmd0[pictures] - 1);
    if (mv0[pictures] > 0) $readmemh({case_dir, "/", case_name, "/mv.hex"}, mv_mem, 0, mv0[pictures] - 1);
    if (col0[pictures] > 0) $readmemh({case_dir, "/", case_name, "/col.hex"}, col_mem, 0, col0[pictures] - 1);
    if (sb0[pictures] > 0) $readmemh({case_dir, "/", case_name, "/sb.hex"}, sb_mem, 0, sb0[pictures] - 1);
    if (tmv0[pictures] > 0) $readmemh({case_dir, "/", case_name, "/tmv.hex"}, tmv_mem, 0, tmv0[pictures] - 1);
    if (reg0[pictures] > 0) $readmemh({case_dir, "/", case_name, "/regs.hex"}, reg_mem, 0, reg0[pictures] - 1);
    if (load0[pictures] > 0) begin
      $readmemh({case_dir, "/", case_name, "/banks.hex"}, bank_mem, 0, load0[pictures] * BANK_LOAD_WRITES - 1);
    end
    $readmemh({case_dir, "/", case_name, "/err.hex"}, err_mem, 0, pictures - 1);

    // Find the first beats of each picture's second and last fields
    for (int p = 0; p < pictures; p++) begin
      last_field[p] = col0[p];
      second_field[p] = col0[p + 1];
      for (int i = col0[p + 1] - 2; i >= col0[p]; i--) begin
        if (col_mem[i][128]) second_field[p] = i + 1;
      end
      for (int i = col0[p]; i + 1 < col0[p + 1]; i++) begin
        if (col_mem[i][128]) last_field[p] = i + 1;
      end
      if ((pic_flags[p][4] && n_col[p] == 0) || (pic_flags[p][6] && second_field[p] >= col0[p + 1])) begin
        fail($sformatf("case %s: picture %0d sends a field late but has no such field", case_name, p + 1));
        ok = 1'b0;
      end
    end

    // Check every bank load and pair it with the CTU start that copies it.
    for (int l = 0; l < load0[pictures]; l++) begin
      logic [43:0] first;
      logic [43:0] last;
      first = bank_mem[l * BANK_LOAD_WRITES];
      last = bank_mem[l * BANK_LOAD_WRITES + BANK_LOAD_WRITES - 1];
      load_bank[l] = int'(first[39]);
      load_command[l] = -1;
      load_previous[l] = -1;
      for (int k = 0; k < l; k++) begin
        if (load_bank[k] == load_bank[l]) load_previous[l] = k;
      end
      for (int w = 0; w < BANK_LOAD_WRITES; w++) begin
        logic [43:0] write;
        write = bank_mem[l * BANK_LOAD_WRITES + w];
        if (write[43:40] != 4'h1 || write[39] != first[39] || reg_kind(write[43:32]) < 4) begin
          fail($sformatf("case %s: bank load %0d writes 0x%03h, outside bank %0d", case_name, l, write[43:32], load_bank[l]));
          ok = 1'b0;
        end
      end
      if (last[38:32] != 7'h04 || last[31:0] != 32'd1) begin
        fail($sformatf("case %s: bank load %0d does not end by setting SLICE_LOADED", case_name, l));
        ok = 1'b0;
      end
    end
    for (int i = 0; i < cmd0[pictures]; i++) begin
      if (cmd_mem[i][3:0] == 4'd1 && cmd_mem[i][26]) begin
        for (int l = 0; l < load0[pictures]; l++) begin
          if (load_bank[l] == int'(cmd_mem[i][25]) && load_command[l] < 0) begin
            load_command[l] = i;
            break;
          end
        end
      end
    end

    $display("case %s: %0d pictures, %0d commands, %0d mv_ beats, %0d col_ beats, %0d sb_ beats, %0d tmv_ beats, %0d bank loads",
             case_name, pictures, cmd0[pictures], mv0[pictures], col0[pictures], sb0[pictures], tmv0[pictures], load0[pictures]);
  endtask

  // Reset every per-case counter.
  task automatic clear_progress();
    cmd_sent = 0;
    mv_sent = 0;
    col_sent = 0;
    sb_got = 0;
    tmv_got = 0;
    sb_cu = 0;
    pic_go = 0;
    hold_command = -1;
    hold_release = 1'b0;
    register_resets = 0;
    backpressure = base_backpressure;
    sb_barrier = -1;
    header_queue_head = 0;
    header_queue_tail = 0;
    for (int p = 0; p < MAX_PICTURES; p++) begin
      pic_started[p] = 1'b0;
      pic_reset[p] = 1'b0;
      pic_lost[p] = 1'b0;
      regs_written[p] = 1'b0;
      regs_done[p] = 1'b0;
      pic_mismatches[p] = 0;
      pic_headers[p] = 0;
      pic_first_header[p] = 0;
      pic_last_header[p] = 0;
    end
  endtask

  // command sender
  task automatic send_commands();
    bit taken;
    longint taken_cycle;
    for (int p = 0; p < pictures; p++) begin
      wait (pic_go > p);
      $display("picture %0d: sending %0d commands from cycle %0d", p + 1, n_cmd[p], cycle);
      for (int i = cmd0[p]; i < cmd0[p + 1]; i++) begin
        if (i == hold_command) begin
          wait (hold_release);
        end

        // Hold CU commands until every col_ beat of the picture has transferred
        if (pic_flags[p][5] && cmd_mem[i][3:0] >= 4'd2 && cmd_mem[i][3:0] <= 4'd6 && col_sent < col0[p + 1]) begin
          wait (col_sent >= col0[p + 1]);
          $display("picture %0d: all %0d col_ beats transferred at cycle %0d, CU commands follow", p + 1, n_col[p], cycle);
        end
        if (gap_percent > 0 && $urandom_range(1, 100) <= gap_percent) begin
          wait_core_cycles($urandom_range(1, 8));
        end
        align();
        cmd_data = cmd_mem[i];
        cmd_valid = 1'b1;
        do begin
          @(posedge clk);
          taken = cmd_ready && core_active;
          taken_cycle = cycle;
          #(skew_ns);
        end while (!taken);
        cmd_valid = 1'b0;

        // Note the transfer for the mv_ and col_ senders and for the latency figure.
        if (cmd_mem[i][3:0] == 4'd0 && !pic_started[p]) pic_started[p] = 1'b1;
        if (cmd_mem[i][3:0] == 4'd2 || cmd_mem[i][3:0] == 4'd3) begin
          header_queue_cycle[header_queue_tail % MAX_HEADERS] = taken_cycle;
          header_queue_position[header_queue_tail % MAX_HEADERS] = cmd_mem[i][25:4];
          header_queue_tail++;
        end
        cmd_sent = i + 1;
      end
      if (!pic_started[p]) pic_started[p] = 1'b1;
    end
  endtask

  // mv_ sender
  task automatic send_mv();
    bit taken;
    for (int p = 0; p < pictures; p++) begin
      for (int i = mv0[p]; i < mv0[p + 1]; i++) begin
        wait (pic_started[p]);
        if (gap_percent > 0 && $urandom_range(1, 100) <= gap_percent) begin
          wait_core_cycles($urandom_range(1, 8));
        end
        align();
        mv_data = mv_mem[i];
        mv_valid = 1'b1;
        do begin
          @(posedge clk);
          taken = mv_ready && core_active;
          #(skew_ns);
        end while (!taken);
        mv_valid = 1'b0;
        mv_sent = i + 1;
      end
    end
  endtask

  // col_ sender
  task automatic send_col();
    bit taken;
    for (int p = 0; p < pictures; p++) begin
      for (int i = col0[p]; i < col0[p + 1]; i++) begin
        wait (pic_started[p]);

        // Send the last field late, once the next picture runs
        if (pic_flags[p][4] && i == last_field[p]) begin
          int delay;
          wait ((p + 1 >= pictures || pic_started[p + 1]) && sb_got >= sb0[p + 1] && tmv_got >= tmv0[p + 1]);
          delay = $urandom_range(600, 1000);
          $display("picture %0d: outputs complete and the next picture start transferred at cycle %0d, last field held %0d more cycles",
                   p + 1, cycle, delay);
          wait_core_cycles(delay);
          $display("picture %0d: last field of %0d col_ beats sent from cycle %0d", p + 1, col0[p + 1] - i, cycle);
        end

        // Send the second field late
        if (pic_flags[p][6] && i == second_field[p]) begin
          int delay;
          delay = $urandom_range(600, 1000);
          $display("picture %0d: first field sent by cycle %0d, second field held %0d cycles", p + 1, cycle, delay);
          wait_core_cycles(delay);
        end

        // Leave col_ empty for a while at each picture and at some CTU ends.
        if ((base_backpressure || pic_flags[p][2]) && (i == col0[p] || (col_mem[i - 1][128] && $urandom_range(1, 100) <= 30))) begin
          wait_core_cycles($urandom_range(100, 500));
        end
        if (gap_percent > 0 && $urandom_range(1, 100) <= gap_percent) begin
          wait_core_cycles($urandom_range(1, 8));
        end
        align();
        col_tdata = col_mem[i][127:0];
        col_tlast = col_mem[i][128];
        col_tvalid = 1'b1;
        do begin
          @(posedge clk);
          taken = col_tready && core_active;
          #(skew_ns);
        end while (!taken);
        col_tvalid = 1'b0;
        col_sent = i + 1;
      end
    end
  endtask

  // Write one bank load once its bank reads unloaded.
  task automatic write_load(input int l, input int p, output bit done);
    logic [31:0] status;
    int polls;
    done = 1'b0;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[1 + load_bank[l]]) break;
      if (pic_lost[p]) return;
      polls++;
      if (polls > 100000) begin
        fail($sformatf("slice bank %0d never read unloaded for bank load %0d", load_bank[l], l));
        return;
      end
      wait_reg_cycles(4);
    end
    for (int w = 0; w < BANK_LOAD_WRITES; w++) begin
      logic [43:0] write;
      write = bank_mem[l * BANK_LOAD_WRITES + w];
      write_checked(write[43:32], write[31:0], 4'hF, RESP_OKAY, $sformatf("bank load %0d", l));
    end
    done = 1'b1;
  endtask

  // Wait until a picture's inputs have gone and its outputs have arrived.
  task automatic wait_picture(input int p);
    wait (cmd_sent >= cmd0[p + 1] && mv_sent >= mv0[p + 1] && col_sent >= (pic_flags[p][4] ? last_field[p] : col0[p + 1]));
    wait ((sb_got >= sb0[p + 1] && tmv_got >= tmv0[p + 1]) || pic_lost[p]);
    wait_core_cycles(64);
  endtask

  // Check and clear ERROR after a picture.
  task automatic finish_picture(input int p);
    logic [31:0] error_value;
    logic [31:0] count;
    logic [1:0] resp;
    int cus;
    wait_picture(p);
    axil_read(ADDR_ERROR, error_value, resp);
    if (resp != RESP_OKAY) fail($sformatf("ERROR read answered %b", resp));
    if (pic_lost[p]) begin
      $display("picture %0d: ERROR 0x%02h after the core reset, not compared", p + 1, error_value);
    end else if (pic_reset[p]) begin
      if ((error_value & ~err_mem[p]) != 0) begin
        fail($sformatf("picture %0d: ERROR 0x%02h after the register reset has bits outside the expected 0x%02h",
                       p + 1, error_value, err_mem[p]));
      end else begin
        $display("picture %0d: ERROR 0x%02h after the register reset, within the expected 0x%02h", p + 1, error_value, err_mem[p]);
      end
    end else if (error_value != err_mem[p]) begin
      fail($sformatf("picture %0d: ERROR 0x%02h, expected 0x%02h", p + 1, error_value, err_mem[p]));
    end else begin
      $display("picture %0d: ERROR 0x%02h as expected", p + 1, error_value);
    end
    if (error_value != 0) write_checked(ADDR_ERROR, error_value, 4'hF, RESP_OKAY, "ERROR clear");
    if (pic_lost[p]) recover_core_reset();

    // Check CU_COUNT, which counts dropped CUs too.
    if (!pic_reset[p]) begin
      cus = 0;
      for (int i = cmd0[p]; i < cmd0[p + 1]; i++) begin
        if (cmd_mem[i][3:0] >= 4'd2 && cmd_mem[i][3:0] <= 4'd6) cus++;
      end
      axil_read(ADDR_CU_COUNT, count, resp);
      if (count != (cus & 32'hFFFF) || resp != RESP_OKAY) begin
        fail($sformatf("picture %0d: CU_COUNT 0x%04h, expected %0d CUs", p + 1, count, cus));
      end
    end
    $display("picture %0d done at cycle %0d: %0d commands, %0d sb_ beats, %0d tmv_ beats",
             p + 1, cycle, n_cmd[p], n_sb[p], n_tmv[p]);
  endtask

  task automatic write_picture_registers(input int first, input int last);
    logic [31:0] data;
    for (int i = first; i < last; i++) begin
      data = reg_mem[i][31:0];

      // Keep CONTROL.enable clear for a picture that sets it late
      for (int p = 0; p < pictures; p++) begin
        if (i >= reg0[p] && i < reg0[p + 1] && pic_flags[p][3] && reg_mem[i][43:32] == ADDR_CONTROL) data = 32'd0;
      end
      write_checked(reg_mem[i][43:32], data, 4'hF, RESP_OKAY, "picture register");
    end
  endtask

  // Set CONTROL.enable 1,500 cycles after the first CTU start of each picture that holds it clear.
  task automatic enable_late();
    int first;
    logic [31:0] status;
    for (int p = 0; p < pictures; p++) begin
      if (!pic_flags[p][3]) continue;
      first = cmd0[p + 1];
      for (int i = cmd0[p + 1] - 1; i >= cmd0[p]; i--) begin
        if (cmd_mem[i][3:0] == 4'd1) first = i;
      end
      if (first >= cmd0[p + 1]) begin
        fail($sformatf("picture %0d holds CONTROL.enable clear but has no CTU start", p + 1));
        continue;
      end
      wait (cmd_sent > first);
      $display("picture %0d: first CTU start transferred at cycle %0d with CONTROL.enable clear", p + 1, cycle);
      wait_core_cycles(1500);
      if (p == 0) begin
        read_status(status);
        if (status[0]) fail($sformatf("picture 1: STATUS 0x%01h, the picture start was taken while CONTROL.enable was clear", status));
      end
      $display("picture %0d: %0d of %0d col_ beats transferred, CONTROL.enable set at cycle %0d",
               p + 1, col_sent - col0[p], n_col[p], cycle);
      write_checked(ADDR_CONTROL, 32'd1, 4'hF, RESP_OKAY, "CONTROL enable");
    end
  endtask

  // Check every register against the shadow, or against zero when cleared.
  task automatic check_registers(input bit cleared, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] expected;
    for (int a = 0; a < 12'h200; a += 4) begin
      int kind;
      kind = reg_kind(a[11:0]);
      if (kind == 1 || kind == 4 || (cleared && kind == 5)) begin
        axil_read(a[11:0], data, resp);
        expected = cleared ? 32'd0 : shadow[a / 4];
        if (data != expected || resp != RESP_OKAY) begin
          fail($sformatf("%s: register 0x%03h reads 0x%08h (%b), expected 0x%08h", what, a, data, resp, expected));
        end
      end
    end
  endtask

  // Core reset in the middle of a picture.
  task automatic core_reset_in_picture(input int p);
    int middle;
    int waited;
    logic [31:0] status;
    logic [1:0] resp;
    bit offered;
    middle = cmd0[p] + n_cmd[p] / 2;
    if (n_cmd[p] < 6) begin
      fail($sformatf("picture %0d is too short for a core reset in mid-traffic", p + 1));
      return;
    end
    wait (cmd_sent >= middle);

    // Hold sb_ until a beat waits there, then tmv_ as well.
    hold_sb = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!sb_tvalid && waited < 2000);
    #(skew_ns);
    hold_tmv = 1'b1;
    waited = 0;
    while (!sb_tvalid && !tmv_tvalid && waited < 2000) begin
      @(posedge clk);
      waited++;
      #(skew_ns);
    end
    if (!sb_tvalid && !tmv_tvalid) begin
      fail($sformatf("picture %0d: no output beat to hold at the core reset", p + 1));
    end
    wait_core_cycles(4);
    $display("core reset at cycle %0d: sb_tvalid %0d, tmv_tvalid %0d held, cmd_valid %0d, command %0d of picture %0d offered",
             cycle, sb_tvalid, tmv_tvalid, cmd_valid, cmd_sent - cmd0[p] + 1, p + 1);
    if (!cmd_valid) fail("no command offered at the core reset's assertion edge");

    set_pin_after_edge(1'b1, 1'b0);
    wait_core_cycles(3);

    // Give up the rest of the picture's outputs.
    pic_reset[p] = 1'b1;
    pic_lost[p] = 1'b1;
    sb_got = sb0[p + 1];
    tmv_got = tmv0[p + 1];
    header_queue_head = header_queue_tail;

    // Check that the register file sees the core in reset.
    wait_core_cycles(8);
    axil_read(ADDR_STATUS, status, resp);
    if (!status[3]) fail($sformatf("STATUS 0x%01h during the core reset, core in reset expected", status));
    wait_core_cycles(16);

    // Release with a command waiting for the first cycle.
    set_pin_after_edge(1'b1, 1'b1);
    @(posedge clk);
    @(posedge clk);
    offered = cmd_valid;
    @(posedge clk);
    $display("core reset released at cycle %0d, command offered in the first cycle: %0d, taken: %0d", cycle, offered, cmd_ready);
    if (!offered) fail("no command offered in the first cycle after the core reset");
    hold_sb = 1'b0;
    hold_tmv = 1'b0;
    wait_core_cycles(16);
    axil_read(ADDR_STATUS, status, resp);
    if (status[3] || status[0]) fail($sformatf("STATUS 0x%01h after the core reset, expected no picture open and the core running", status));
  endtask

  // Register reset in the middle of a picture, with a write in flight.
  task automatic register_reset_in_picture(input int p, input int next_load, input bit written [0:MAX_LOADS-1]);
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    logic [2:0] expected_loaded;
    int polls;
    int hold_headers;
    int barrier;
    bit done;
    bit ok;
    bit w_fire;
    bit b_fire;
    bit outstanding [0:MAX_LOADS-1];

    // Wait until only the loads behind the held command stay loaded.
    wait (cmd_sent == hold_command);
    expected_loaded = 3'd0;
    for (int l = 0; l < next_load; l++) begin
      outstanding[l] = written[l] && (load_command[l] < 0 || load_command[l] >= hold_command);
      if (outstanding[l]) expected_loaded[1 + load_bank[l]] = 1'b1;
    end
    polls = 0;
    forever begin
      read_status(status);
      if (status[2:1] == expected_loaded[2:1]) break;
      polls++;
      if (polls > 20000) begin
        fail($sformatf("picture %0d: STATUS 0x%01h before the register reset, banks 0x%01h expected loaded", p + 1, status, expected_loaded));
        break;
      end
      wait_reg_cycles(4);
    end

    // Issue a write and drop the pin while it is in flight.
    axil_lock();
    $display("register reset at cycle %0d with a PIC_POC write in flight, command %0d of picture %0d held, banks 0x%01h loaded",
             cycle, hold_command - cmd0[p] + 1, p + 1, expected_loaded[2:1]);
    axil_awaddr = ADDR_PIC_POC;
    axil_awvalid = 1'b1;
    polls = 0;
    do begin
      @(posedge reg_clk);
      ok = axil_awready;
      #(skew_ns);
      polls++;
    end while (!ok && polls < AXIL_TIMEOUT);
    axil_awvalid = 1'b0;
    axil_wdata = 32'h0000_5A5A;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    reg_rst_n = 1'b0;

    // Withdraw the write once the slave is in reset, as a master in the same reset would.
    repeat (2) begin
      @(posedge reg_clk);
      w_fire = axil_wvalid && axil_wready;
      b_fire = axil_bvalid && axil_bready;
      #(skew_ns);
      if (w_fire) axil_wvalid = 1'b0;
      if (b_fire) axil_bready = 1'b0;
      if (w_fire || b_fire) $display("register reset: write %s before the reset acted", b_fire ? "answered" : "data taken");
    end
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;

    // Let the held command go once the register file is in reset, so that its bank is unloaded.
    hold_release = 1'b1;
    wait_reg_cycles(10);

    // Release and read CONTROL in the first cycle.
    set_pin_after_edge(1'b0, 1'b1);
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(skew_ns);
    axil_read_raw(ADDR_CONTROL, data, resp, ok);
    if (data != 0 || resp != RESP_OKAY) fail($sformatf("CONTROL reads 0x%08h (%b) in the first cycle after the register reset", data, resp));
    axil_unlock();
    $display("register reset released, first read answered at cycle %0d", cycle);

    // Check that every register was cleared and the picture goes on.
    read_checked(ADDR_STATUS, 32'h1, 32'hF, RESP_OKAY, "STATUS after the register reset");
    read_checked(ADDR_ERROR, 32'h0, ~err_mem[p], RESP_OKAY, "ERROR after the register reset");
    check_registers(1'b1, "after the register reset");
    for (int i = 0; i < 1024; i++) shadow[i] = 32'd0;

    // Hold back the held CTU start's outputs until its bank is loaded again.
    barrier = -1;
    if (hold_command < cmd0[p + 1] && cmd_mem[hold_command][3:0] == 4'd1) begin
      for (int l = 0; l < next_load; l++) begin
        if (outstanding[l] && load_command[l] == hold_command) begin
          hold_headers = 0;
          for (int i = cmd0[p]; i < hold_command; i++) begin
            if (cmd_mem[i][3:0] == 4'd2 || cmd_mem[i][3:0] == 4'd3) hold_headers++;
          end
          barrier = sb0[p + 1];
          for (int b = sb0[p]; b < sb0[p + 1]; b++) begin
            if (sb_mem[b][665]) begin
              if (hold_headers == 0) begin
                barrier = b;
                break;
              end
              hold_headers--;
            end
          end
        end
      end
    end
    if (barrier >= 0) begin
      sb_barrier = barrier;
      $display("bank of the held CTU start cleared: sb_ beat %0d of picture %0d must wait for its reload",
               barrier - sb0[p], p + 1);
      wait_core_cycles(300);
      sb_barrier = -1;
    end

    // Restore the picture registers and the cleared loads.
    write_picture_registers(0, reg0[p + 1]);
    for (int l = 0; l < next_load; l++) begin
      if (outstanding[l]) begin
        write_load(l, p, done);
        $display("bank load %0d written again after the register reset", l);
      end
    end
  endtask

  // Register side of a case: picture registers, bank loads, ERROR checks.
  task automatic drive_registers();
    bit done;
    bit written [0:MAX_LOADS-1];
    int next_load;
    int middle;
    for (int l = 0; l < MAX_LOADS; l++) written[l] = 1'b0;
    for (int p = 0; p < pictures; p++) begin
      if (p > 0) finish_picture(p - 1);
      if (!regs_written[p]) begin
        regs_written[p] = 1'b1;
        write_picture_registers(reg0[p], reg0[p + 1]);
        regs_done[p] = 1'b1;
      end
      wait (regs_done[p]);

      // Hold the first first-of-slice CTU start of the second half, if any.
      if (pic_flags[p][1]) begin
        middle = cmd0[p] + n_cmd[p] / 2;
        hold_command = middle;
        for (int i = middle; i < cmd0[p + 1]; i++) begin
          if (cmd_mem[i][3:0] == 4'd1 && cmd_mem[i][26]) begin
            hold_command = i;
            break;
          end
        end
      end
      backpressure = base_backpressure || pic_flags[p][2];
      pic_go = p + 1;

      if (pic_flags[p][1]) begin
        register_resets++;

        // Write the loads that need no command behind the hold.
        next_load = load0[p];
        while (next_load < load0[p + 1]) begin
          int previous;
          previous = load_previous[next_load];
          if (previous >= 0 && (load_command[previous] < 0 || load_command[previous] >= hold_command)) break;
          write_load(next_load, p, done);
          written[next_load] = done;
          next_load++;
        end
        pic_reset[p] = 1'b0;
        register_reset_in_picture(p, next_load, written);
        pic_reset[p] = 1'b1;
        for (int l = next_load; l < load0[p + 1]; l++) write_load(l, p, done);
      end else begin
        for (int l = load0[p]; l < load0[p + 1]; l++) begin
          write_load(l, p, done);
          written[l] = done;
          if (!done) break;
        end
      end
    end
    finish_picture(pictures - 1);
    if (test_name == "reset_reg" && register_resets == 0) begin
      fail($sformatf("case %s has no picture flagged for a register reset", case_name));
    end
  endtask

  // Write the next picture's registers while this one runs, once its start has been taken.
  // The intake holds two commands, so a start is taken once three later commands have
  // transferred. Pictures with a reset keep the registers written after the picture.
  task automatic write_next_registers();
    int start;
    for (int p = 0; p + 1 < pictures; p++) begin
      start = -1;
      for (int i = cmd0[p]; i < cmd0[p + 1]; i++) begin
        if (cmd_mem[i][3:0] == 4'd0) begin
          start = i;
          break;
        end
      end
      if (start < 0 || start + 4 > cmd0[p + 1] || pic_flags[p][1:0] != 0 || pic_flags[p + 1][1:0] != 0) continue;
      wait (cmd_sent >= start + 4);
      if (regs_written[p + 1]) continue;
      regs_written[p + 1] = 1'b1;
      write_picture_registers(reg0[p + 1], reg0[p + 2]);
      regs_done[p + 1] = 1'b1;
      $display("picture %0d: registers written at cycle %0d, while picture %0d runs", p + 2, cycle, p + 1);
    end
  endtask

  // Undo what a core reset left in the register file.
  task automatic recover_core_reset();
    logic [31:0] status;
    check_registers(1'b0, "after the core reset");
    read_status(status);
    if (status[1]) write_checked(ADDR_BANK0 + 12'h004, 32'd0, 4'hF, RESP_OKAY, "bank 0 unload");
    if (status[2]) write_checked(ADDR_BANK1 + 12'h004, 32'd0, 4'hF, RESP_OKAY, "bank 1 unload");
  endtask

  // Apply a core reset in every picture flagged for one.
  task automatic run_core_resets();
    int resets;
    resets = 0;
    for (int p = 0; p < pictures; p++) begin
      if (pic_flags[p][0]) begin
        wait (pic_go > p && pic_started[p]);
        core_reset_in_picture(p);
        resets++;
      end
    end
    if (test_name == "reset_core" && resets == 0) begin
      fail($sformatf("case %s has no picture flagged for a core reset", case_name));
    end
  endtask

  // Run one case to its end.
  task automatic run_case();
    bit ok;
    load_case(ok);
    if (!ok) return;
    clear_progress();
    reset_both();
    last_progress = cycle;
    watch_stall = 1'b1;
    fork
      send_commands();
      send_mv();
      send_col();
      drive_registers();
      run_core_resets();
      write_next_registers();
      enable_late();
    join
    watch_stall = 1'b0;

    // Watch for beats beyond the expected ones.
    wait_core_cycles(300);
    if (sb_got != sb0[pictures]) fail($sformatf("case %s: %0d of %0d sb_ beats received", case_name, sb_got, sb0[pictures]));
    if (tmv_got != tmv0[pictures]) fail($sformatf("case %s: %0d of %0d tmv_ beats received", case_name, tmv_got, tmv0[pictures]));
    $display("case %s done at cycle %0d: %0d sb_ and %0d tmv_ beats compared", case_name, cycle, sb_got, tmv_got);
  endtask

  // figures
  task automatic print_figures();
    longint span;
    longint gaps;
    span = 0;
    gaps = 0;
    for (int p = 0; p < pictures; p++) begin
      if (pic_headers[p] > 1) begin
        span += pic_last_header[p] - pic_first_header[p];
        gaps += longint'(pic_headers[p]) - 1;
      end
    end
    if (test_name == "workload") begin
      if (gaps > 0) begin
        $display("FIGURE cu8x8_cycles %0.2f", real'(span) / real'(gaps));
      end else begin
        fail("workload: fewer than two CUs gave a header beat, no throughput figure");
      end
    end
    if (test_name == "sbtmvp128") begin
      if (sbtmvp128_cycles >= 0) begin
        $display("FIGURE sbtmvp128_cycles %0d", sbtmvp128_cycles);
      end else begin
        fail("sbtmvp128: no 128x128 SbTMVP CU completed at full rate, no figure");
      end
      if (rate_checks < 3) fail($sformatf("sbtmvp128: %0d SbTMVP CUs of 32x32 or more checked, 3 expected", rate_checks));
    end
    if (test_name == "affine128") begin
      if (affine128_cycles >= 0) begin
        $display("FIGURE affine128_cycles %0d", affine128_cycles);
      end else begin
        fail("affine128: no 128x128 affine CU completed, no figure");
      end
    end
    if (latency_first >= 0 && (test_name == "workload" || test_name == "directed")) begin
      $display("FIGURE header_latency_cycles %0d", latency_min);
      $display("command to header latency: first CU %0d, least %0d, most %0d cycles", latency_first, latency_min, latency_max);
    end
  endtask

  // register test
  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected_resp, input string what);
    write_checked(addr, data, strb, expected_resp, what);
  endtask

  task automatic check_shadow(input logic [11:0] addr, input string what);
    read_checked(addr, shadow[addr[11:2]], 32'hFFFF_FFFF, reg_kind(addr) == 0 ? RESP_SLVERR : RESP_OKAY, what);
  endtask

  task automatic send_command_now(input logic [63:0] command);
    bit taken;
    align();
    cmd_data = command;
    cmd_valid = 1'b1;
    do begin
      @(posedge clk);
      taken = cmd_ready && core_active;
      #(skew_ns);
    end while (!taken);
    cmd_valid = 1'b0;
  endtask

  task automatic run_axil();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    logic [1:0] read_resp;
    logic [11:0] addr;
    logic [3:0] strb;
    bit ok;
    int polls;
    logic [11:0] unmapped [0:11];

    pictures = 1;
    cmd0[0] = 0;
    cmd0[1] = 0;
    mv0[1] = 0;
    col0[1] = 0;
    sb0[0] = 0;
    sb0[1] = 0;
    tmv0[0] = 0;
    tmv0[1] = 0;
    clear_progress();
    axil_random = 1'b1;
    reset_both();

    // Check every register's reset value.
    $display("axil: reset values");
    for (int a = 0; a < 12'h200; a += 4) begin
      if (reg_kind(a[11:0]) != 0) read_checked(a[11:0], 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "reset value");
    end

    // Write and read back every read-write register, whole and by byte.
    $display("axil: read-write registers, byte strobes and ignored address bits");
    for (int a = 0; a < 12'h200; a += 4) begin
      if (reg_kind(a[11:0]) == 1 || reg_kind(a[11:0]) == 4) begin
        value = $urandom;
        expect_write(a[11:0], value, 4'hF, RESP_OKAY, "full write");
        check_shadow(a[11:0], "full write read-back");
        value = $urandom;
        strb = 4'($urandom_range(1, 14));
        addr = a[11:0] | 12'($urandom_range(0, 3));
        expect_write(addr, value, strb, RESP_OKAY, "strobed write");
        check_shadow(a[11:0] | 12'($urandom_range(0, 3)), "strobed write read-back");

        // Invert every byte under alternate strobes, so that each lane is left out once.
        expect_write(a[11:0], ~shadow[a / 4], 4'b0101, RESP_OKAY, "write of bytes 0 and 2");
        check_shadow(a[11:0], "bytes 1 and 3 kept");
        expect_write(a[11:0], ~shadow[a / 4], 4'b1010, RESP_OKAY, "write of bytes 1 and 3");
        check_shadow(a[11:0], "bytes 0 and 2 kept");
      end
    end

    // Check that read-only registers ignore writes.
    $display("axil: read-only registers");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "STATUS write");
    read_checked(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after a write");
    expect_write(ADDR_CU_COUNT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "CU_COUNT write");
    read_checked(ADDR_CU_COUNT, 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "CU_COUNT after a write");

    // Check that unmapped addresses answer SLVERR, read zero and change nothing.
    $display("axil: unmapped addresses");
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h020;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h10C;
    unmapped[4] = 12'h150;
    unmapped[5] = 12'h17C;
    unmapped[6] = 12'h18C;
    unmapped[7] = 12'h1D0;
    unmapped[8] = 12'h1FC;
    unmapped[9] = 12'h200;
    unmapped[10] = 12'h904;
    unmapped[11] = 12'hFFC;
    for (int i = 0; i < 12; i++) begin
      read_checked(unmapped[i], 32'd0, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped read");
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write");
      read_checked(unmapped[i], 32'd0, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped read after a write");
    end
    for (int a = 0; a < 12'h200; a += 4) begin
      if (reg_kind(a[11:0]) == 1 || reg_kind(a[11:0]) == 4) check_shadow(a[11:0], "after unmapped writes");
    end

    // Offer a read and a write of one register together.
    $display("axil: read and write waiting together");
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      addr = i[0] ? ADDR_PIC_SIZE : ADDR_BANK1 + 12'h018;
      axil_lock();
      axil_write_and_read(addr, value, resp, data, read_resp);
      axil_unlock();
      shadow_write(addr, value, 4'hF);
      if (resp != RESP_OKAY || read_resp != RESP_OKAY || data != shadow[addr[11:2]]) begin
        fail($sformatf("read and write of 0x%03h together: read 0x%08h (%b), write answered %b, expected the new value 0x%08h",
                       addr, data, read_resp, resp, shadow[addr[11:2]]));
      end
    end

    // Send address and data in either order.
    $display("axil: address and data in either order");
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      addr = (i < 2) ? ADDR_PIC_POC : ADDR_BANK0 + 12'h010 + 12'(4 * i);
      axil_lock();
      axil_write_raw(addr, value, 4'hF, i[0] ? 3 : -3, resp, ok);
      axil_unlock();
      if (resp != RESP_OKAY) fail($sformatf("write with address and data apart answered %b", resp));
      shadow_write(addr, value, 4'hF);
      check_shadow(addr, "address and data apart");
    end

    // Offer a read or write while the response of another waits, in all four pairings.
    $display("axil: a second request while a response waits");
    for (int i = 0; i < 4; i++) begin
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [31:0] first_data;
      logic [31:0] second_data;
      logic [1:0] first_resp;
      logic [1:0] second_resp;
      first_value = $urandom;
      second_value = $urandom;
      axil_lock();
      axil_overlap(i[1], ADDR_PIC_POC, first_value, i[0], ADDR_PIC_SIZE, second_value,
                   first_data, first_resp, second_data, second_resp);
      axil_unlock();
      if (first_resp != RESP_OKAY || (!i[1] && first_data != shadow[ADDR_PIC_POC / 4])) begin
        fail($sformatf("PIC_POC %s with its response held: 0x%08h (%b), expected 0x%08h (OKAY)",
                       access_kind(i[1]), first_data, first_resp, i[1] ? 32'd0 : shadow[ADDR_PIC_POC / 4]));
      end
      if (second_resp != RESP_OKAY || (!i[0] && second_data != shadow[ADDR_PIC_SIZE / 4])) begin
        fail($sformatf("PIC_SIZE %s offered during a held response: 0x%08h (%b), expected 0x%08h (OKAY)",
                       access_kind(i[0]), second_data, second_resp, i[0] ? 32'd0 : shadow[ADDR_PIC_SIZE / 4]));
      end
      if (i[1]) shadow_write(ADDR_PIC_POC, first_value, 4'hF);
      if (i[0]) shadow_write(ADDR_PIC_SIZE, second_value, 4'hF);
      check_shadow(ADDR_PIC_POC, "PIC_POC after a held response");
      check_shadow(ADDR_PIC_SIZE, "PIC_SIZE after a held response");
    end

    // Load bank 0 and check that its registers then refuse writes.
    $display("axil: slice bank loaded bits");
    expect_write(ADDR_BANK0 + 12'h004, 32'd1, 4'h0, RESP_OKAY, "SLICE_LOADED without strobes");
    read_checked(ADDR_STATUS, 32'd0, 32'h6, RESP_OKAY, "STATUS after a write without strobes");
    expect_write(ADDR_BANK0 + 12'h004, 32'd1, 4'h1, RESP_OKAY, "SLICE_LOADED set");
    read_checked(ADDR_STATUS, 32'h2, 32'h6, RESP_OKAY, "STATUS with bank 0 loaded");
    read_checked(ADDR_BANK0 + 12'h004, 32'd1, 32'hFFFF_FFFF, RESP_OKAY, "SLICE_LOADED read");
    for (int a = 0; a < 12'h080; a += 4) begin
      if (reg_kind(ADDR_BANK0 + a[11:0]) == 4) begin
        expect_write(ADDR_BANK0 + a[11:0], $urandom, 4'hF, RESP_SLVERR, "write to a loaded bank");
        check_shadow(ADDR_BANK0 + a[11:0], "loaded bank unchanged");
      end
    end
    expect_write(ADDR_BANK1 + 12'h008, 32'h1234_5678, 4'hF, RESP_OKAY, "write to the unloaded bank");
    check_shadow(ADDR_BANK1 + 12'h008, "unloaded bank written");
    expect_write(ADDR_BANK0 + 12'h004, 32'd0, 4'hF, RESP_OKAY, "SLICE_LOADED clear");
    read_checked(ADDR_STATUS, 32'd0, 32'h6, RESP_OKAY, "STATUS after the clear");
    expect_write(ADDR_BANK0 + 12'h000, 32'h0000_2A55, 4'hF, RESP_OKAY, "write after the clear");
    check_shadow(ADDR_BANK0 + 12'h000, "bank written after the clear");

    // Keep a picture start waiting while CONTROL.enable is clear.
    $display("axil: CONTROL.enable, ERROR and the core's clear of loaded");
    expect_write(ADDR_CONTROL, 32'd0, 4'hF, RESP_OKAY, "CONTROL clear");
    expect_write(ADDR_PIC_SIZE, {4'd0, 12'd32, 4'd0, 12'd32}, 4'hF, RESP_OKAY, "PIC_SIZE");
    expect_write(ADDR_PIC_CONFIG, 32'h0000_0101, 4'hF, RESP_OKAY, "PIC_CONFIG");
    expect_write(ADDR_PIC_POC, 32'd8, 4'hF, RESP_OKAY, "PIC_POC");
    send_command_now(64'h0);
    wait_core_cycles(64);
    read_checked(ADDR_STATUS, 32'h0, 32'h1, RESP_OKAY, "STATUS with a picture start and enable clear");
    expect_write(ADDR_CONTROL, 32'd1, 4'hF, RESP_OKAY, "CONTROL enable");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) fail("picture start not taken after CONTROL.enable was set");

    // Raise bad_command and bad_position, then clear them one strobe at a time.
    send_command_now(64'h7);
    send_command_now({28'd0, 1'b0, 3'd0, 3'd3, 3'd3, 11'd0, 11'd0, 4'd6});
    wait_core_cycles(64);
    read_checked(ADDR_ERROR, 32'h5, 32'hFFFF_FFFF, RESP_OKAY, "ERROR after a reserved command and a CU before any CTU start");
    expect_write(ADDR_ERROR, 32'h5, 4'h0, RESP_OKAY, "ERROR write without strobes");
    read_checked(ADDR_ERROR, 32'h5, 32'hFFFF_FFFF, RESP_OKAY, "ERROR after a write without strobes");
    expect_write(ADDR_ERROR, 32'h4, 4'h1, RESP_OKAY, "ERROR clear of bad_position");
    read_checked(ADDR_ERROR, 32'h1, 32'hFFFF_FFFF, RESP_OKAY, "ERROR after one bit cleared");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFE, 4'hF, RESP_OKAY, "ERROR write of zero to bad_command");
    read_checked(ADDR_ERROR, 32'h1, 32'hFFFF_FFFF, RESP_OKAY, "ERROR after writing zero to a set bit");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "ERROR clear");
    read_checked(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "ERROR after the clear");

    // Open a second picture and hold a first-of-slice CTU start on unloaded bank 1.
    send_command_now({59'd0, 1'b1, 4'd0});
    read_checked(ADDR_CU_COUNT, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CU_COUNT after a picture start");
    expect_write(ADDR_BANK1 + 12'h004, 32'd0, 4'hF, RESP_OKAY, "SLICE_LOADED of bank 1 clear");
    send_command_now({37'd0, 1'b1, 1'b1, 1'b1, 4'd0, 8'd0, 8'd0, 4'd1});
    wait_core_cycles(100);
    read_checked(ADDR_STATUS, 32'h1, 32'h7, RESP_OKAY, "STATUS with a CTU start waiting on bank 1");
    expect_write(ADDR_BANK1 + 12'h000, 32'h0000_0003, 4'hF, RESP_OKAY, "SLICE_CONFIG of bank 1");
    expect_write(ADDR_BANK1 + 12'h010, 32'h0000_0007, 4'hF, RESP_OKAY, "SLICE_L0_POC 0 of bank 1");
    expect_write(ADDR_BANK1 + 12'h004, 32'd1, 4'hF, RESP_OKAY, "SLICE_LOADED of bank 1 set");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[2] && polls < 200);
    if (status[2]) fail("bank 1 stayed loaded after a CTU start that names it");
    shadow[(ADDR_BANK1 + 12'h004) / 4] = 32'd0;
    read_checked(ADDR_BANK1 + 12'h004, 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "SLICE_LOADED after the core's copy");
    check_shadow(ADDR_BANK1 + 12'h000, "bank 1 kept after the copy");

    // Send one intra CU and expect its temporal entry.
    tmv_mem[0] = {1'b1, 42'd0, 1'b1, 1'b0, 10'd0, 10'd0, 64'd0};
    tmv0[1] = 1;
    n_tmv[0] = 1;
    send_command_now({28'd0, 1'b0, 3'd0, 3'd3, 3'd3, 11'd0, 11'd0, 4'd6});
    wait_core_cycles(200);
    if (tmv_got != 1) fail("no temporal entry for the intra CU");
    read_checked(ADDR_CU_COUNT, 32'h1, 32'hFFFF_FFFF, RESP_OKAY, "CU_COUNT after one CU");
    read_checked(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "ERROR after a valid CU");

    // Check that a register reset clears everything.
    $display("axil: register reset");
    set_pin_after_edge(1'b0, 1'b0);
    wait_reg_cycles(6);
    set_pin_after_edge(1'b0, 1'b1);
    wait (reg_active);
    check_registers(1'b1, "after a register reset");
    read_checked(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "ERROR after a register reset");
    read_checked(ADDR_STATUS, 32'h1, 32'hF, RESP_OKAY, "STATUS after a register reset, picture still open");
    wait_core_cycles(200);
  endtask

  // Split the case list at commas.
  function automatic int next_case(input int start, output string name);
    int i;
    i = start;
    while (i < case_list.len() && case_list.getc(i) != ",") i++;
    name = case_list.substr(start, i - 1);
    return i + 1;
  endfunction

  initial begin
    int position;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_list)) case_list = test_name;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 64'd3000000;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 200;
    skip_flags = $test$plusargs("skip_flags");
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 4;
    if (lanes < 1 || lanes > 4) begin
      fail($sformatf("+lanes=%0d: the RTL builds 1 to 4 lanes", lanes));
      lanes = 4;
    end

    // Choose the traffic of the run.
    case (test_name)
      "workload", "affine128", "sbtmvp128", "temporal", "reset_core", "reset_reg": begin
        gap_percent = 0;
        ready_percent = 100;
      end
      "backpressure": begin
        gap_percent = 20;
        base_backpressure = 1'b1;
      end
      "axil": begin
        gap_percent = 0;
        ready_percent = 100;
      end
      default: begin
        gap_percent = 10;
        ready_percent = 75;
      end
    endcase
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    $display("run %s: clock period %0d ps, register clock period %0d ps, seed %0d", test_name, period_ps, 2 * period_ps, seed);

    for (int i = 0; i < 1024; i++) shadow[i] = 32'd0;
    for (int p = 0; p <= MAX_PICTURES; p++) begin
      cmd0[p] = 0;
      mv0[p] = 0;
      col0[p] = 0;
      sb0[p] = 0;
      tmv0[p] = 0;
      load0[p] = 0;
      reg0[p] = 0;
    end

    if (test_name == "axil") begin
      run_axil();
    end else begin
      position = 0;
      while (position < case_list.len() && errors <= max_errors) begin
        position = next_case(position, case_name);
        $display("case %s: start at cycle %0d", case_name, cycle);
        run_case();
        print_figures();
      end
    end

    // Check that every AXI4-Lite request taken since the last register reset was answered.
    if (aw_count != b_count || w_count != b_count || ar_count != r_count) begin
      fail($sformatf("AXI4-Lite requests without a response: %0d write addresses, %0d write data, %0d write responses, %0d read addresses, %0d read responses",
                     aw_count, w_count, b_count, ar_count, r_count));
    end
    end_run();
  end

endmodule
