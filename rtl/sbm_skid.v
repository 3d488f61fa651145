// Two-entry skid buffer

module sbm_skid #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg [WIDTH-1:0] head_q;
    reg             head_valid_q;
    reg [WIDTH-1:0] spare_q;
    reg             spare_valid_q;
    reg             ready_q;

    wire take = in_valid & ready_q;
    wire head_free = ~head_valid_q | out_ready;
    wire spare_valid_next = ~head_free & (spare_valid_q | take);

    // Head entry, refilled from the spare entry first
    always @(posedge clk) begin
        if (head_free) begin
            head_q <= spare_valid_q ? spare_q : in_data;
        end
    end

    // Spare entry
    always @(posedge clk) begin
        if (~spare_valid_q) begin
            spare_q <= in_data;
        end
    end

    // Occupancy and ready
    // Ready resets high because the buffer is empty. The top gates it with the
    // synchronized reset, so a transfer can happen on the first edge after release.
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
            ready_q <= 1'b1;
        end else begin
            if (head_free) begin
                head_valid_q <= spare_valid_q | take;
            end
            spare_valid_q <= spare_valid_next;
            ready_q <= ~spare_valid_next;
        end
    end

    assign in_ready = ready_q;
    assign out_valid = head_valid_q;
    assign out_data = head_q;

endmodule
