// Four-state reset bench for the gate netlist

`timescale 1ns/1ps

module four_state_tb;

  localparam real HALF_PERIOD_NS = 0.5555;
  localparam int REGISTER_SYNC_CYCLES = 5;
  localparam int MAX_REPORTED = 4;

  // DUT ports, every input at a known value
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic mv_valid = 1'b0;
  logic mv_ready;
  logic [127:0] mv_data = '0;
  logic sb_tvalid;
  logic sb_tready = 1'b0;
  logic [663:0] sb_tdata;
  logic sb_tuser;
  logic sb_tlast;
  logic col_tvalid = 1'b0;
  logic col_tready;
  logic [127:0] col_tdata = '0;
  logic col_tlast = 1'b0;
  logic tmv_tvalid;
  logic tmv_tready = 1'b0;
  logic [127:0] tmv_tdata;
  logic tmv_tlast;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sbm dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .sb_tvalid(sb_tvalid),
    .sb_tready(sb_tready),
    .sb_tdata(sb_tdata),
    .sb_tuser(sb_tuser),
    .sb_tlast(sb_tlast),
    .col_tvalid(col_tvalid),
    .col_tready(col_tready),
    .col_tdata(col_tdata),
    .col_tlast(col_tlast),
    .tmv_tvalid(tmv_tvalid),
    .tmv_tready(tmv_tready),
    .tmv_tdata(tmv_tdata),
    .tmv_tlast(tmv_tlast),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs, two bits each, core domain first
  localparam int OUTPUTS = 12;

  wire [2*OUTPUTS-1:0] control = {
    1'b0, cmd_ready, 1'b0, mv_ready, 1'b0, col_tready, 1'b0, sb_tvalid, 1'b0, tmv_tvalid,
    1'b0, axil_awready, 1'b0, axil_wready, 1'b0, axil_bvalid, axil_bresp,
    1'b0, axil_arready, 1'b0, axil_rvalid, axil_rresp
  };

  function automatic string name_of(input int i);
    case (i)
      0: return "cmd_ready";
      1: return "mv_ready";
      2: return "col_tready";
      3: return "sb_tvalid";
      4: return "tmv_tvalid";
      5: return "axil_awready";
      6: return "axil_wready";
      7: return "axil_bvalid";
      8: return "axil_bresp";
      9: return "axil_arready";
      10: return "axil_rvalid";
      default: return "axil_rresp";
    endcase
  endfunction

  // Responses may be anything in reset; handshakes must be low
  function automatic bit is_handshake(input int i);
    return i != 8 && i != 11;
  endfunction

  int reset_cycles = 16;
  int run_cycles = 300;
  int cycle = 0;
  int errors = 0;
  int unknown [OUTPUTS];
  int not_low_in_reset [OUTPUTS];
  int first_unknown [OUTPUTS];
  int data_unknown = 0;

  // Run clk and reg_clk with coinciding rising edges
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end
  end

  // Check the control outputs at every falling edge of clk
  task automatic check_outputs(input bit in_reset);
    logic [1:0] value;
    for (int i = 0; i < OUTPUTS; i++) begin
      value = control[2 * (OUTPUTS - 1 - i) +: 2];
      if (in_reset) begin
        if (is_handshake(i) && value[0] !== 1'b0) begin
          not_low_in_reset[i]++;
          if (not_low_in_reset[i] <= MAX_REPORTED)
            $display("  cycle %0d: %s is %b in reset", cycle, name_of(i), value[0]);
        end
      end else if ((^value) === 1'bx) begin
        unknown[i]++;
        if (unknown[i] == 1) first_unknown[i] = cycle;
        if (unknown[i] <= MAX_REPORTED)
          $display("  cycle %0d: %s is %b", cycle, name_of(i), value);
      end
    end
    if (!in_reset && (^{sb_tdata, sb_tuser, sb_tlast, tmv_tdata, tmv_tlast, axil_rdata}) === 1'bx) data_unknown++;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      not_low_in_reset[i] = 0;
      first_unknown[i] = -1;
    end
    $display("four-state: both resets asserted for %0d clk cycles, then %0d cycles idle", reset_cycles,
             run_cycles);

    // Hold both resets; the register domain is in reset from its second reg_clk edge
    repeat (reset_cycles) begin
      @(negedge clk);
      cycle++;
      if (cycle > REGISTER_SYNC_CYCLES) check_outputs(1'b1);
    end

    // Release both resets between edges
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("four-state: resets released at %0t ps, cycle %0d", $time, cycle);

    repeat (run_cycles) begin
      @(negedge clk);
      cycle++;
      check_outputs(1'b0);
      if (cycle % 100 == 0) $display("four-state: cycle %0d", cycle);
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0 || not_low_in_reset[i] != 0) begin
        errors++;
        $display("  %s: unknown in %0d cycles after the release (first %0d), not low in %0d cycles of reset",
                 name_of(i), unknown[i], first_unknown[i], not_low_in_reset[i]);
      end
    end
    $display("four-state: %0d control outputs checked in %0d cycles of reset and %0d after, %0d failed",
             OUTPUTS, reset_cycles - REGISTER_SYNC_CYCLES, run_cycles, errors);
    $display("four-state: data outputs (not checked) had an unknown bit in %0d of %0d cycles after the release",
             data_unknown, run_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
