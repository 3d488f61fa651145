// Reset synchronizer

module sbm_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1_q;
    reg stage2_q;

    // Sample the pin on both edges of the reset
    always @(posedge clk) begin
        stage1_q <= rst_pin_n;
        stage2_q <= stage1_q;
    end

    // Bypass in test mode so scan controls the reset
    assign rst_sync_n = test_mode ? rst_pin_n : stage2_q;

endmodule
