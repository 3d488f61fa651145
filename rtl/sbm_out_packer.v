// Subblock output packer

module sbm_out_packer #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 take,
    input  wire                 first,
    input  wire                 last,
    input  wire [2:0]           slot,
    input  wire [2:0]           count,
    input  wire [LANES*36-1:0]  lane_mv0,
    input  wire [LANES*36-1:0]  lane_mv1,
    input  wire [10:0]          record_tail,
    input  wire [463:0]         header,
    output wire                 room,

    output wire                 sb_tvalid,
    input  wire                 sb_tready,
    output wire [663:0]         sb_tdata,
    output wire                 sb_tuser,
    output wire                 sb_tlast
);

    // Records that a beat can leave waiting for a later step
    // Positions at or above HOLD are always filled by the step that ends
    // their beat, so they need no register.
    localparam HOLD = (8 % LANES == 0) ? 8 - LANES : 7;

    // Place the step's records in the beat
    wire [7:0]   written;
    wire [663:0] records;

    // With four lanes every step is a whole 8x8 block, so each position
    // always takes the same lane.
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_position
            if (LANES == 4) begin : g_block
                assign written[p] = (slot[2] == p[2]) && (count != 3'd0);
                assign records[83 * p +: 83] = written[p] ? {record_tail, lane_mv1[36 * (p % 4) +: 36], lane_mv0[36 * (p % 4) +: 36]} : 83'd0;
            end else begin : g_window
                wire [3:0] lane = {1'b0, p[2:0]} - {1'b0, slot};
                assign written[p] = !lane[3] && (lane[2:0] < count);
                assign records[83 * p +: 83] = written[p] ? {record_tail, sbm_pick(lane_mv1, lane[2:0]), sbm_pick(lane_mv0, lane[2:0])} : 83'd0;
            end
        end
    endgenerate

    // Assemble the beat
    // A step that ends its beat is known from the step alone, so the held
    // records and the pushed word are selected without the late take.
    wire         header_push = take && first;
    wire         beat_ends = (count != 3'd0) && (last || ({1'b0, slot} + {1'b0, count} == 4'd8));
    wire         beat_push = take && beat_ends;
    wire         hold_load = take && (count != 3'd0) && !beat_ends;
    wire [663:0] beat;
    reg  [83*HOLD-1:0] held_q;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_beat
            if (p < HOLD) begin : g_held
                wire [82:0] waiting = first ? 83'd0 : held_q[83 * p +: 83];
                assign beat[83 * p +: 83] = written[p] ? records[83 * p +: 83] : waiting;
            end else begin : g_direct
                assign beat[83 * p +: 83] = records[83 * p +: 83];
            end
        end
    endgenerate

    // Hold the records of an unfinished beat
    // A finished beat leaves zeros, so the next beat starts empty.
    wire held_clk;

    sbm_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (hold_load || beat_push || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_q <= beat_ends ? {83*HOLD{1'b0}} : beat[83*HOLD-1:0];
    end

    // Two-entry output skid register
    // out_data_q drives the port. skid_data_q takes a beat only while the
    // port holds one, and room tells the lanes that one more beat fits.
    wire         push = header_push || beat_push;
    wire [665:0] push_word = first ? {1'b1, 1'b0, 200'd0, header} : {1'b0, last, beat};

    // With four lanes, records 5 to 7 of a beat come from one step and share
    // their tail (reference indices and BcwIdx), which is zero in a header,
    // so the skid register stores record 5's tail only.
    localparam SKID_BITS = (LANES == 4) ? 642 : 664;

    reg          out_valid_q;
    reg          skid_valid_q;
    reg  [663:0] out_data_q;
    reg          out_user_q;
    reg          out_last_q;
    reg  [SKID_BITS-1:0] skid_data_q;
    reg          skid_user_q;
    reg          skid_last_q;
    wire [SKID_BITS-1:0] skid_data_next;
    wire [663:0] skid_word;

    generate
        if (LANES == 4) begin : g_skid_shared
            assign skid_data_next = {push_word[652:581], push_word[569:0]};
            assign skid_word = {skid_data_q[497:487], skid_data_q[641:570], skid_data_q[497:487], skid_data_q[569:0]};
        end else begin : g_skid_whole
            assign skid_data_next = push_word[663:0];
            assign skid_word = skid_data_q;
        end
    endgenerate

    wire pop = out_valid_q && sb_tready;
    wire out_from_push = push && (!out_valid_q || pop);
    wire out_from_skid = pop && skid_valid_q;
    wire skid_from_push = push && out_valid_q && !pop;

    wire skid_valid_next = skid_from_push || (skid_valid_q && !pop);

    // Keep skid_valid_q apart from its copies below, as a slice flop of its own
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            out_valid_q <= out_from_push || out_from_skid || (out_valid_q && !pop);
            skid_valid_q <= skid_valid_next;
        end
    end

    // Copy the skid state for the port data select
    // While the skid register is full the port register can only load from it,
    // so the skid state selects the data and sb_tready only enables the load.
    // Each group of 32 data bits gets its own copy, kept apart in synthesis.
    wire [20:0] skid_select;

    generate
        for (p = 0; p < 21; p = p + 1) begin : g_skid_select
            reg select_q;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    select_q <= 1'b0;
                end else begin
                    select_q <= skid_valid_next;
                end
            end

            assign skid_select[p] = select_q;
        end
    endgenerate

    wire out_clk;
    wire skid_clk;

    sbm_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_from_push || out_from_skid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    sbm_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_from_push || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge out_clk) begin
        out_user_q <= skid_valid_q ? skid_user_q : push_word[665];
        out_last_q <= skid_valid_q ? skid_last_q : push_word[664];
    end

    generate
        for (p = 0; p < 664; p = p + 1) begin : g_out_bit
            always @(posedge out_clk) begin
                out_data_q[p] <= skid_select[p / 32] ? skid_word[p] : push_word[p];
            end
        end
    endgenerate

    always @(posedge skid_clk) begin
        skid_data_q <= skid_data_next;
        skid_user_q <= push_word[665];
        skid_last_q <= push_word[664];
    end

    assign room = !skid_valid_q;
    assign sb_tvalid = out_valid_q;
    assign sb_tdata = out_data_q;
    assign sb_tuser = out_user_q;
    assign sb_tlast = out_last_q;

    // Select one lane's vector pair
    function [35:0] sbm_pick;
        input [LANES*36-1:0] vectors;
        input [2:0]          lane;
        integer l;
        begin
            sbm_pick = 36'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (lane == l[2:0])
                    sbm_pick = vectors[36 * l +: 36];
            end
        end
    endfunction

endmodule
