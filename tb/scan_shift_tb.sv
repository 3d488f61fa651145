// Scan shift bench for the gate netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int REGISTER_CHAIN = 15;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORTED = 4;
  localparam real HALF_PERIOD_NS = 5.0;

  // DUT ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  // Chain table traced from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int margin = 256;

  bit stream [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int errors = 0;
  int total_cycles = 0;

  function automatic bit next_bit(int chain);
    logic [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[0];
  endfunction

  // Shift a random stream into every chain and compare each scan_out
  task automatic shift_phase(input string name, input bit core_clock, input bit register_clock,
                             input bit reset_level);
    bit checked [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    logic [15:0] held;
    int cycles;
    bit expected;

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = (c == REGISTER_CHAIN) ? register_clock : core_clock;
      compared[c] = 0;
      mismatches[c] = 0;
      if (checked[c] && length[c] + margin > cycles) cycles = length[c] + margin;
    end
    if (cycles >= MAX_CYCLES) begin
      $display("BENCH FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("phase %s: %0d cycles, clk %s, reg_clk %s, resets %s", name, cycles,
             core_clock ? "running" : "stopped", register_clock ? "running" : "stopped",
             reset_level ? "released" : "asserted");

    // Settle the resets with both clocks low
    rst_n = reset_level;
    reg_rst_n = reset_level;
    scan_in = '0;
    #(2 * HALF_PERIOD_NS);
    held = scan_out;

    for (int n = 1; n <= cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stream[c][n] = next_bit(c);
        scan_in[c] = stream[c][n];
      end
      #(HALF_PERIOD_NS);
      clk = core_clock;
      reg_clk = register_clock;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      reg_clk = 1'b0;

      if (n % 500 == 0) $display("  cycle %0d of %0d", n, cycles);

      // Compare after rising edge n: bit n - length + 1 has crossed every flop
      for (int c = 0; c < CHAINS; c++) begin
        if (!checked[c]) begin
          if (scan_out[c] !== held[c]) begin
            mismatches[c]++;
            if (mismatches[c] <= MAX_REPORTED)
              $display("  chain %0d: scan_out changed at cycle %0d while its clock was stopped", c, n);
          end
        end else if (length[c] > 0 && n >= length[c]) begin
          expected = stream[c][n - length[c] + 1] ^ inverted[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= MAX_REPORTED)
              $display("  chain %0d: cycle %0d scan_out %b, expected %b", c, n, scan_out[c], expected);
          end
        end
      end
    end
    total_cycles += cycles;

    for (int c = 0; c < CHAINS; c++) begin
      if (checked[c] && length[c] == 0) begin
        $display("  chain %0d: not traced, not checked", c);
      end else if (checked[c]) begin
        $display("  chain %0d: length %0d, %0d bits compared, %0d mismatches", c, length[c], compared[c],
                 mismatches[c]);
      end else if (mismatches[c] != 0) begin
        $display("  chain %0d: changed %0d times with its clock stopped", c, mismatches[c]);
      end
      if (mismatches[c] != 0) errors++;
      if (checked[c] && length[c] > 0 && compared[c] < margin) errors++;
    end
  endtask

  initial begin
    // Read the chain table
    void'($value$plusargs("margin=%d", margin));
    for (int c = 0; c < CHAINS; c++) begin
      int chain_length;
      int chain_inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", c), chain_inverted)) begin
        $display("BENCH FAIL: no +length%0d or +inverted%0d", c, c);
        $finish;
      end
      length[c] = chain_length;
      inverted[c] = chain_inverted[0];
      state[c] = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
    end

    // Shift each clock alone, then both in phase as the tester runs them
    shift_phase("core", 1'b1, 1'b0, 1'b1);
    shift_phase("register", 1'b0, 1'b1, 1'b1);
    shift_phase("both clocks in reset", 1'b1, 1'b1, 1'b0);

    $display("FIGURE scan_shift_cycles %0d", total_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
