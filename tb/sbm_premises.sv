// Premise checkers of the surviving mutants

// Record reference indices
// The record's reference-index registers are loaded when the list builder
// finishes a CU and read when the record leaves. In every cycle between the
// two, the value they would load must equal the value they hold, and no
// second finish may come first.
module sbm_record_refs_premise (
    input wire       clk,
    input wire       rst_n,
    input wire       finish_go,
    input wire       rec_valid,
    input wire [3:0] next_ref0,
    input wire [3:0] next_ref1,
    input wire [3:0] rec_ref0,
    input wire [3:0] rec_ref1
);

    bit          pending = 0;
    int unsigned age;
    longint      records = 0;
    longint      held = 0;
    int unsigned longest = 0;
    longint      failures = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 0;
        end else begin
            // Compare the register with its input while the record waits
            if (pending) begin
                assert (next_ref0 == rec_ref0 && next_ref1 == rec_ref1) else begin
                    failures++;
                    $error("PREMISE FAIL record_refs: record input %0d/%0d differs from held %0d/%0d, %0d cycles after the finish",
                           next_ref0, next_ref1, rec_ref0, rec_ref1, age + 1);
                end
                assert (!finish_go || rec_valid) else begin
                    failures++;
                    $error("PREMISE FAIL record_refs: a CU finished before the previous record left");
                end
            end

            // Count each record that leaves after its finish
            if (pending && rec_valid) begin
                records++;
                if (age > 1) begin
                    held++;
                end
                if (age + 1 > longest) begin
                    longest = age + 1;
                end
            end

            if (finish_go) begin
                pending <= 1;
                age <= 0;
            end else if (pending && rec_valid) begin
                pending <= 0;
            end else if (pending) begin
                age <= age + 1;
            end
        end
    end

    final begin
        $display("PREMISE record_refs %m: records %0d, held past the earliest cycle %0d, longest finish to leave %0d cycles, failures %0d",
                 records, held, longest, failures);
    end

endmodule

// Line-buffer copy results
// An even entry waits in the collect stage while the pair before it is not
// yet written, and reads its result register when it leaves. An affine even
// entry arrives at least two cycles after that pair is complete, and the next
// odd entry's first result is written three cycles after the even entry
// arrives. A pair that never waits WAIT_LIMIT cycles in a row for its write
// therefore lets the even entry leave first. The second assertion checks the
// case itself: no odd result is written while an affine even entry waits.
module sbm_linebuf_results_premise #(
    parameter int WAIT_LIMIT = 5
) (
    input wire       clk,
    input wire       rst_n,
    input wire       collect_valid_q,
    input wire [4:0] collect_index_q,
    input wire       collect_affine_q,
    input wire       collect_leave,
    input wire       pair_valid_q,
    input wire       write_now,
    input wire       pass1_valid_q,
    input wire       pass1_parity_q,
    input wire       pass2_valid_q,
    input wire       pass2_parity_q,
    input wire       pass3_valid_q,
    input wire       pass3_parity_q
);

    wire even_waiting = collect_valid_q & ~collect_index_q[0];
    wire pair_waiting = pair_valid_q & ~write_now;
    wire affine_leave = even_waiting & collect_affine_q & collect_leave;

    int unsigned run = 0;
    bit          entry_counted = 0;
    longint      waits = 0;
    int unsigned longest = 0;
    longint      behind = 0;
    longint      affine_behind = 0;
    longint      close[0:2] = '{0, 0, 0};
    longint      failures = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            run <= 0;
            entry_counted <= 0;
        end else begin
            // Time each pair's wait for its write
            if (pair_waiting) begin
                assert (run + 1 < WAIT_LIMIT) else begin
                    failures++;
                    $error("PREMISE FAIL linebuf_results: a pair waited %0d cycles in a row for its write", run + 1);
                end
                if (run == 0) begin
                    waits++;
                end
                if (run + 1 > longest) begin
                    longest = run + 1;
                end
                run <= run + 1;
            end else begin
                run <= 0;
            end

            // Count even entries that find the pair unwritten
            if (even_waiting & pair_valid_q & ~entry_counted) begin
                behind++;
                if (collect_affine_q) begin
                    affine_behind++;
                end
            end
            entry_counted <= even_waiting & ~collect_leave & (entry_counted | pair_valid_q);

            // Count affine even entries that leave with an odd result one to three cycles away
            if (affine_leave & pass3_valid_q & pass3_parity_q) begin
                close[0]++;
            end else if (affine_leave & pass2_valid_q & pass2_parity_q) begin
                close[1]++;
            end else if (affine_leave & pass1_valid_q & pass1_parity_q) begin
                close[2]++;
            end

            // An odd result written now would replace the waiting even entry's one
            assert (!(pass3_valid_q & pass3_parity_q & even_waiting & collect_affine_q & ~collect_leave)) else begin
                failures++;
                $error("PREMISE FAIL linebuf_results: an odd entry's result was written while affine even entry %0d waited",
                       collect_index_q);
            end
        end
    end

    final begin
        $display("PREMISE linebuf_results %m: pairs that waited %0d, longest %0d cycles (limit %0d), even entries behind an unwritten pair %0d (affine %0d), affine even entries leaving with an odd result 1, 2 and 3 cycles away %0d %0d %0d, failures %0d",
                 waits, longest, WAIT_LIMIT, behind, affine_behind, close[0], close[1], close[2], failures);
    end

endmodule

bind sbm_list_builder sbm_record_refs_premise u_record_refs_premise (
    .clk       (clk),
    .rst_n     (rst_n),
    .finish_go (finish_go),
    .rec_valid (rec_valid),
    .next_ref0 (next_ref0),
    .next_ref1 (next_ref1),
    .rec_ref0  (rec_ref0),
    .rec_ref1  (rec_ref1)
);

bind sbm_linebuf sbm_linebuf_results_premise u_linebuf_results_premise (
    .clk              (clk),
    .rst_n            (rst_n),
    .collect_valid_q  (collect_valid_q),
    .collect_index_q  (collect_index_q),
    .collect_affine_q (collect_affine_q),
    .collect_leave    (collect_leave),
    .pair_valid_q     (pair_valid_q),
    .write_now        (write_now),
    .pass1_valid_q    (pass1_valid_q),
    .pass1_parity_q   (pass1_parity_q),
    .pass2_valid_q    (pass2_valid_q),
    .pass2_parity_q   (pass2_parity_q),
    .pass3_valid_q    (pass3_valid_q),
    .pass3_parity_q   (pass3_parity_q)
);
