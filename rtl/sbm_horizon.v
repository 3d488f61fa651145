// Horizon store

module sbm_horizon (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   pic_ctu_code,
    input  wire         pic_start,
    input  wire         ctu_start,

    // Word of diagonal zero
    output wire [5:0]   horizon_base,
    output wire [5:0]   horizon_base_lookup,

    // Neighbour lookups
    input  wire         lookup_read,
    input  wire [5:0]   lookup_word,
    input  wire [6:0]   next_row_index,
    output wire [5:0]   row_value,

    // Commit writes
    input  wire         write_valid,
    input  wire [5:0]   write_word,
    input  wire [254:0] write_data,
    input  wire         write_current,
    input  wire [6:0]   write_row_index,
    input  wire [5:0]   write_row_value,
    output wire         write_grant,

    // Line-buffer copy reads
    input  wire         copy_read,
    input  wire [5:0]   copy_word,
    output wire         copy_grant,

    output wire [254:0] horizon_rdata
);

    // The base advances by the CTU width in 4-sample columns (8, 16 or 32
    // words), so it is always a multiple of 8 and only bits 5:3 are stored.
    reg  [2:0]   base_q;
    reg  [2:0]   base_next_q;
    reg  [389:0] rows_q;
    reg          read_d1_q;
    reg  [254:0] rdata_q;
    wire [255:0] ram_rdata;

    genvar i;

    wire [2:0] ctu_size32 = (pic_ctu_code == 2'd0) ? 3'd1 : ((pic_ctu_code == 2'd1) ? 3'd2 : 3'd4);

    // Advance the base by the CTU width at each CTU start
    always @(posedge clk) begin
        if (!rst_n) begin
            base_q <= 3'd0;
            base_next_q <= 3'd0;
        end else if (pic_start) begin
            base_q <= 3'd0;
            base_next_q <= ctu_size32;
        end else if (ctu_start) begin
            base_q <= base_next_q;
            base_next_q <= base_next_q + ctu_size32;
        end
    end

    // A lookup in the CTU start cycle already uses the new base
    // In a 128x128 CTU diagonals 32 and -32 share a word. Diagonal 32 is never
    // written, so its above-row entry always comes from the line buffer.
    assign horizon_base = {base_q, 3'd0};
    assign horizon_base_lookup = {ctu_start ? base_next_q : base_q, 3'd0};

    // Corner rows, one per diagonal from -32 to 32, reset to the empty CTU
    generate
        for (i = 0; i < 65; i = i + 1) begin : g_row
            always @(posedge clk) begin
                if (ctu_start) begin
                    rows_q[6 * i +: 6] <= (i < 32) ? (6'd32 - i[5:0]) : 6'd0;
                end else if (write_grant & write_current & (write_row_index == i)) begin
                    rows_q[6 * i +: 6] <= write_row_value;
                end
            end
        end
    endgenerate

    // Look up the row of the index given a cycle earlier
    // The index selects among 65 rows, so each value bit gets its own copy of
    // the registered index, kept apart in synthesis.
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_row_value
            reg [6:0] index_q;

            (* keep *)
            always @(posedge clk) begin
                index_q <= next_row_index;
            end

            assign row_value[i] = (index_q <= 7'd64) ? rows_q[6 * index_q + i] : 1'b0;
        end
    endgenerate

    // Lookups first, then commit writes, then copy reads
    assign write_grant = write_valid & ~lookup_read;
    assign copy_grant = copy_read & ~lookup_read & ~write_grant;

    wire       ram_ce = lookup_read | write_grant | copy_grant;
    wire [5:0] ram_addr = lookup_read ? lookup_word : (write_grant ? write_word : copy_word);

    sbm_sram_horizon u_horizon (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (write_grant),
        .addr  (ram_addr),
        .wdata ({1'b0, write_data}),
        .rdata (ram_rdata)
    );

    // Register the read data before any logic
    always @(posedge clk) begin
        if (!rst_n) begin
            read_d1_q <= 1'b0;
        end else begin
            read_d1_q <= lookup_read | copy_grant;
        end
    end

    always @(posedge clk) begin
        if (read_d1_q) begin
            rdata_q <= ram_rdata[254:0];
        end
    end

    assign horizon_rdata = rdata_q;

endmodule
