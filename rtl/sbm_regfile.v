// Register file

module sbm_regfile (
    input  wire         reg_clk,
    input  wire         reg_rst_n,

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

    output wire         reg_enable,
    output wire [31:0]  reg_pic_size,
    output wire [31:0]  reg_pic_config,
    output wire [15:0]  reg_pic_poc,
    output wire [14:0]  bank0_config,
    output wire [29:0]  bank0_long_term,
    output wire [239:0] bank0_poc_l0,
    output wire [239:0] bank0_poc_l1,
    output wire         bank0_loaded,
    output wire [14:0]  bank1_config,
    output wire [29:0]  bank1_long_term,
    output wire [239:0] bank1_poc_l0,
    output wire [239:0] bank1_poc_l1,
    output wire         bank1_loaded,

    input  wire [1:0]   bank_clear,
    input  wire [4:0]   err_event,
    input  wire         status_picture_open,
    input  wire         status_core_reset,
    input  wire [15:0]  cu_count
);

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // Hold the address and data of one write and the address of one read
    // Readies leave reset high, so that a transfer can happen at the first
    // edge after it. The top masks them with the reset while it is asserted.
    reg        aw_full_q;
    reg [9:0]  aw_addr_q;
    reg        w_full_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;
    reg        ar_full_q;
    reg [9:0]  ar_addr_q;
    reg        awready_q;
    reg        wready_q;
    reg        arready_q;
    // The block answers only OKAY and SLVERR, which differ in bit 1 of the
    // response, so only that bit is stored.
    reg        bvalid_q;
    reg        bresp_error_q;
    reg        rvalid_q;
    reg        rresp_error_q;
    reg [31:0] rdata_q;

    wire aw_take = axil_awvalid && awready_q;
    wire w_take = axil_wvalid && wready_q;
    wire ar_take = axil_arvalid && arready_q;

    // Serve a complete write before a held read
    wire do_write = aw_full_q && w_full_q;
    wire do_read = ar_full_q && !do_write;

    wire aw_full_next = aw_take || (aw_full_q && !do_write);
    wire w_full_next = w_take || (w_full_q && !do_write);
    wire ar_full_next = ar_take || (ar_full_q && !do_read);
    wire bvalid_next = do_write || (bvalid_q && !axil_bready);
    wire rvalid_next = do_read || (rvalid_q && !axil_rready);

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            aw_full_q <= 1'b0;
            w_full_q <= 1'b0;
            ar_full_q <= 1'b0;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            arready_q <= 1'b1;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            aw_full_q <= aw_full_next;
            w_full_q <= w_full_next;
            ar_full_q <= ar_full_next;
            awready_q <= !aw_full_next && !bvalid_next;
            wready_q <= !w_full_next && !bvalid_next;
            arready_q <= !ar_full_next && !rvalid_next;
            bvalid_q <= bvalid_next;
            rvalid_q <= rvalid_next;
        end
    end

    always @(posedge reg_clk) begin
        if (aw_take)
            aw_addr_q <= axil_awaddr[11:2];
        if (w_take) begin
            w_data_q <= axil_wdata;
            w_strb_q <= axil_wstrb;
        end
        if (ar_take)
            ar_addr_q <= axil_araddr[11:2];
    end

    // Decode the write
    wire        write_global = do_write && (aw_addr_q[9:3] == 7'd0);
    wire        write_control = write_global && (aw_addr_q[2:0] == 3'd0);
    wire        write_error = write_global && (aw_addr_q[2:0] == 3'd2);
    wire        write_pic_size = write_global && (aw_addr_q[2:0] == 3'd4);
    wire        write_pic_config = write_global && (aw_addr_q[2:0] == 3'd5);
    wire        write_pic_poc = write_global && (aw_addr_q[2:0] == 3'd6);
    wire        write_bank = do_write && (aw_addr_q[9:6] == 4'd1);
    wire        write_bank_index = aw_addr_q[5];
    wire [4:0]  write_bank_word = aw_addr_q[4:0];

    // Control and picture registers
    reg        enable_q;
    reg [4:0]  error_q;
    reg [11:0] pic_width_q;
    reg [11:0] pic_height_q;
    reg [9:0]  pic_config_q;
    reg [15:0] pic_poc_q;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            enable_q <= 1'b0;
            pic_width_q <= 12'd0;
            pic_height_q <= 12'd0;
            pic_config_q <= 10'd0;
            pic_poc_q <= 16'd0;
        end else begin
            if (write_control && w_strb_q[0])
                enable_q <= w_data_q[0];
            if (write_pic_size) begin
                pic_width_q <= sbm_merge12(pic_width_q, w_data_q[11:0], w_strb_q[1:0]);
                pic_height_q <= sbm_merge12(pic_height_q, w_data_q[27:16], w_strb_q[3:2]);
            end
            if (write_pic_config) begin
                if (w_strb_q[0])
                    pic_config_q[6:0] <= w_data_q[6:0];
                if (w_strb_q[1])
                    pic_config_q[9:7] <= w_data_q[10:8];
            end
            if (write_pic_poc)
                pic_poc_q <= sbm_merge16(pic_poc_q, w_data_q[15:0], w_strb_q[1:0]);
        end
    end

    // Error bits: a core event sets, a written one clears, and the event wins
    wire [4:0] error_clear = (write_error && w_strb_q[0]) ? w_data_q[4:0] : 5'd0;

    always @(posedge reg_clk) begin
        if (!reg_rst_n)
            error_q <= 5'd0;
        else
            error_q <= (error_q & ~error_clear) | err_event;
    end

    // Slice banks
    reg  [1:0]   loaded_q;
    reg  [29:0]  bank_config_q;
    reg  [59:0]  bank_long_term_q;
    reg  [479:0] bank_poc_l0_q;
    reg  [479:0] bank_poc_l1_q;
    wire [1:0]   bank_mapped;
    wire [1:0]   bank_locked;
    wire [63:0]  bank_read;

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire selected = write_bank && (write_bank_index == b);
            wire write_config = selected && (write_bank_word == 5'd0) && !loaded_q[b];
            wire write_loaded = selected && (write_bank_word == 5'd1) && w_strb_q[0];
            wire write_long_term = selected && (write_bank_word == 5'd2) && !loaded_q[b];

            // Loaded flag, the core's clear wins
            always @(posedge reg_clk) begin
                if (!reg_rst_n)
                    loaded_q[b] <= 1'b0;
                else if (bank_clear[b])
                    loaded_q[b] <= 1'b0;
                else if (write_loaded)
                    loaded_q[b] <= w_data_q[0];
            end

            always @(posedge reg_clk) begin
                if (!reg_rst_n) begin
                    bank_config_q[15 * b +: 15] <= 15'd0;
                    bank_long_term_q[30 * b +: 30] <= 30'd0;
                end else begin
                    if (write_config) begin
                        if (w_strb_q[0])
                            bank_config_q[15 * b +: 8] <= w_data_q[7:0];
                        if (w_strb_q[1])
                            bank_config_q[15 * b + 8 +: 7] <= w_data_q[14:8];
                    end
                    if (write_long_term) begin
                        if (w_strb_q[0])
                            bank_long_term_q[30 * b +: 8] <= w_data_q[7:0];
                        if (w_strb_q[1])
                            bank_long_term_q[30 * b + 8 +: 7] <= w_data_q[14:8];
                        if (w_strb_q[2])
                            bank_long_term_q[30 * b + 15 +: 8] <= w_data_q[23:16];
                        if (w_strb_q[3])
                            bank_long_term_q[30 * b + 23 +: 7] <= w_data_q[30:24];
                    end
                end
            end

            // Reference POCs, two a register; entry 15 has no reference
            for (k = 0; k < 15; k = k + 1) begin : g_entry
                wire [4:0] word_l0 = 5'd4 + k / 2;
                wire [4:0] word_l1 = 5'd12 + k / 2;
                wire       write_l0 = selected && (write_bank_word == word_l0) && !loaded_q[b];
                wire       write_l1 = selected && (write_bank_word == word_l1) && !loaded_q[b];
                wire [15:0] data = w_data_q[16 * (k % 2) +: 16];
                wire [1:0]  strobe = w_strb_q[2 * (k % 2) +: 2];

                always @(posedge reg_clk) begin
                    if (!reg_rst_n) begin
                        bank_poc_l0_q[240 * b + 16 * k +: 16] <= 16'd0;
                        bank_poc_l1_q[240 * b + 16 * k +: 16] <= 16'd0;
                    end else begin
                        if (write_l0)
                            bank_poc_l0_q[240 * b + 16 * k +: 16] <= sbm_merge16(bank_poc_l0_q[240 * b + 16 * k +: 16], data, strobe);
                        if (write_l1)
                            bank_poc_l1_q[240 * b + 16 * k +: 16] <= sbm_merge16(bank_poc_l1_q[240 * b + 16 * k +: 16], data, strobe);
                    end
                end
            end

            // Decode a bank word for reads and responses
            wire [4:0]   word = aw_addr_q[4:0];
            wire [4:0]   read_word = ar_addr_q[4:0];
            wire [255:0] poc_l0 = {16'd0, bank_poc_l0_q[240 * b +: 240]};
            wire [255:0] poc_l1 = {16'd0, bank_poc_l1_q[240 * b +: 240]};
            reg  [31:0]  read_value;

            assign bank_mapped[b] = (word != 5'd3) && (word < 5'd20);
            assign bank_locked[b] = loaded_q[b] && (word != 5'd1);

            always @(*) begin
                case (read_word)
                    5'd0:    read_value = {17'd0, bank_config_q[15 * b +: 15]};
                    5'd1:    read_value = {31'd0, loaded_q[b]};
                    5'd2:    read_value = {1'b0, bank_long_term_q[30 * b + 15 +: 15], 1'b0, bank_long_term_q[30 * b +: 15]};
                    5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11:
                             read_value = poc_l0[32 * (read_word - 5'd4) +: 32];
                    5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd19:
                             read_value = poc_l1[32 * (read_word - 5'd12) +: 32];
                    default: read_value = 32'd0;
                endcase
            end

            assign bank_read[32 * b +: 32] = read_value;
        end
    endgenerate

    // Answer the write
    wire write_in_bank = (aw_addr_q[9:6] == 4'd1);
    wire write_mapped = ((aw_addr_q[9:3] == 7'd0) && (aw_addr_q[2:0] != 3'd7))
                     || (write_in_bank && bank_mapped[aw_addr_q[5]]);
    wire write_refused = !write_mapped || (write_in_bank && bank_locked[aw_addr_q[5]]);

    // The responses are reset to OKAY, so that no response output is unknown
    // after reset, even before the first transfer.
    always @(posedge reg_clk) begin
        if (!reg_rst_n)
            bresp_error_q <= 1'b0;
        else if (do_write)
            bresp_error_q <= write_refused;
    end

    // Answer the read
    reg  [31:0] read_global;
    wire        read_in_bank = (ar_addr_q[9:6] == 4'd1);
    wire        read_bank_mapped = (ar_addr_q[4:0] != 5'd3) && (ar_addr_q[4:0] < 5'd20);
    wire        read_mapped = ((ar_addr_q[9:3] == 7'd0) && (ar_addr_q[2:0] != 3'd7))
                           || (read_in_bank && read_bank_mapped);

    always @(*) begin
        case (ar_addr_q[2:0])
            3'd0:    read_global = {31'd0, enable_q};
            3'd1:    read_global = {28'd0, status_core_reset, loaded_q[1], loaded_q[0], status_picture_open};
            3'd2:    read_global = {27'd0, error_q};
            3'd3:    read_global = {16'd0, cu_count};
            3'd4:    read_global = {4'd0, pic_height_q, 4'd0, pic_width_q};
            3'd5:    read_global = {21'd0, pic_config_q[9:7], 1'b0, pic_config_q[6:0]};
            3'd6:    read_global = {16'd0, pic_poc_q};
            default: read_global = 32'd0;
        endcase
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n)
            rresp_error_q <= 1'b0;
        else if (do_read)
            rresp_error_q <= !read_mapped;
    end

    always @(posedge reg_clk) begin
        if (do_read) begin
            if (!read_mapped)
                rdata_q <= 32'd0;
            else if (read_in_bank)
                rdata_q <= bank_read[32 * ar_addr_q[5] +: 32];
            else
                rdata_q <= read_global;
        end
    end

    // Ports
    assign axil_awready = awready_q;
    assign axil_wready = wready_q;
    assign axil_arready = arready_q;
    assign axil_bvalid = bvalid_q;
    assign axil_bresp = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
    assign axil_rvalid = rvalid_q;
    assign axil_rresp = rresp_error_q ? RESP_SLVERR : RESP_OKAY;
    assign axil_rdata = rdata_q;

    assign reg_enable = enable_q;
    assign reg_pic_size = {4'd0, pic_height_q, 4'd0, pic_width_q};
    assign reg_pic_config = {21'd0, pic_config_q[9:7], 1'b0, pic_config_q[6:0]};
    assign reg_pic_poc = pic_poc_q;
    assign bank0_config = bank_config_q[14:0];
    assign bank0_long_term = bank_long_term_q[29:0];
    assign bank0_poc_l0 = bank_poc_l0_q[239:0];
    assign bank0_poc_l1 = bank_poc_l1_q[239:0];
    assign bank0_loaded = loaded_q[0];
    assign bank1_config = bank_config_q[29:15];
    assign bank1_long_term = bank_long_term_q[59:30];
    assign bank1_poc_l0 = bank_poc_l0_q[479:240];
    assign bank1_poc_l1 = bank_poc_l1_q[479:240];
    assign bank1_loaded = loaded_q[1];

    // Merge bytes under their strobes
    function [15:0] sbm_merge16;
        input [15:0] old;
        input [15:0] data;
        input [1:0]  strobe;
        begin
            sbm_merge16 = {strobe[1] ? data[15:8] : old[15:8], strobe[0] ? data[7:0] : old[7:0]};
        end
    endfunction

    function [11:0] sbm_merge12;
        input [11:0] old;
        input [11:0] data;
        input [1:0]  strobe;
        begin
            sbm_merge12 = {strobe[1] ? data[11:8] : old[11:8], strobe[0] ? data[7:0] : old[7:0]};
        end
    endfunction

endmodule
