// Command and motion intake

module sbm_intake (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,
    input  wire         mv_valid,
    output wire         mv_ready,
    input  wire [127:0] mv_data,

    output wire         intake_cmd_valid,
    input  wire         intake_cmd_ready,
    output wire [35:0]  intake_cmd_data,
    output wire         intake_mv_valid,
    input  wire         intake_mv_ready,
    output wire         intake_mv_parity,
    output wire [115:0] intake_mv_data,
    output wire         intake_start_seen
);

    reg start_seen_q;

    // Keep only the fields that the core reads
    // Command bits 63:36 and beat bits 126:116 carry no field and are zero by
    // the formats, so the skid buffers do not store them.
    wire [27:0] cmd_reserved_unused = cmd_data[63:36];
    wire [10:0] mv_reserved_unused = mv_data[126:116];

    sbm_skid #(
        .WIDTH (36)
    ) u_cmd_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (cmd_valid),
        .in_ready  (cmd_ready),
        .in_data   (cmd_data[35:0]),
        .out_valid (intake_cmd_valid),
        .out_ready (intake_cmd_ready),
        .out_data  (intake_cmd_data)
    );

    sbm_skid #(
        .WIDTH (117)
    ) u_mv_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (mv_valid),
        .in_ready  (mv_ready),
        .in_data   ({mv_data[127], mv_data[115:0]}),
        .out_valid (intake_mv_valid),
        .out_ready (intake_mv_ready),
        .out_data  ({intake_mv_parity, intake_mv_data})
    );

    // Note a picture start entering since reset
    always @(posedge clk) begin
        if (!rst_n) begin
            start_seen_q <= 1'b0;
        end else if (cmd_valid & cmd_ready & (cmd_data[3:0] == 4'd0)) begin
            start_seen_q <= 1'b1;
        end
    end

    assign intake_start_seen = start_seen_q;

endmodule
