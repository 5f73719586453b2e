// The column qualifier applies the hit rule to candidate columns ahead of the reader, in the bank cycles that
// neither the writer nor the reader uses, and clears the map bit of every column that it finds without a hit,
// so that the reader leaves the column out. Each bank gets one walk that goes up through all its candidate
// columns. It starts while the bank fills, as the groups' last common mode is written, and goes on from the
// same column while the reader scans the bank.
module shr_ct_qualify (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,

    // Bank being filled
    input  logic [3:0]   final_count,
    input  logic         final_bank,
    input  logic [63:0]  write_map,
    input  logic [1:0]   write_next,
    input  logic         bank_full,

    // Bank being scanned
    input  logic         scan_valid,
    input  logic         scan_bank,
    input  logic [63:0]  scan_map,
    input  logic         scan_start,
    input  logic [1:0]   read_next,

    // Column found without a hit
    output logic         drop_valid,
    output logic [63:0]  drop_columns,
    output logic         drop_bank,

    output logic         bank0_read_select,
    output logic [8:0]   bank0_read_address,
    input  logic [63:0]  bank0_read_data,
    output logic         bank1_read_select,
    output logic [8:0]   bank1_read_address,
    input  logic [63:0]  bank1_read_data,

    output logic         wake,
    output logic         idle
);

    localparam logic [3:0] STEP_LAST_SAMPLE = 4'd5;
    localparam logic [3:0] STEP_THRESHOLD   = 4'd6;
    localparam logic [3:0] STEP_CM_LOW      = 4'd8;
    localparam logic [3:0] STEP_CM_HIGH     = 4'd9;

    typedef enum logic [1:0] {
        WALK_NONE,
        WALK_FILL,
        WALK_SCAN
    } walk_t;

    // Walks
    walk_t        walk;
    logic         walk_bank;
    logic [6:0]   fill_from;
    logic [6:0]   fill_decided;
    logic [6:0]   scan_from;
    logic [6:0]   wait_from;
    logic [6:0]   handed_from;
    logic         to_scan;
    logic         to_wait;
    logic [63:0]  final_mask;
    logic [63:0]  fill_mask;
    logic [63:0]  scan_mask;
    logic [63:0]  fill_candidates;
    logic [63:0]  scan_candidates;
    logic         fill_wanted;
    logic         scan_wanted;
    logic         fill_abort;
    logic         scan_abort;
    logic         abort;
    logic         start_fill;
    logic         start_scan;
    logic         walk_end;
    logic         drained;
    logic [5:0]   fill_lowest;
    logic [5:0]   scan_lowest;
    logic [5:0]   fill_index;
    logic [5:0]   scan_index;

    // Column being issued
    // The common-mode words of both groups that a column spans are kept, one for each group parity, so a
    // column is read in one pass.
    logic         current_valid;
    logic [5:0]   current_index;
    logic [8:0]   current_first_strip;
    logic [3:0]   current_low_group;
    logic [3:0]   current_high_group;
    logic         current_need_high;
    logic [3:0]   step;
    logic [3:0]   step_after;
    logic [8:0]   issue_address;
    logic         port_free;
    logic         issue;
    logic         column_issued;
    logic         next_wanted;
    logic [5:0]   next_index;
    logic [8:0]   next_first_strip;
    logic [3:0]   next_low_group;
    logic [3:0]   next_high_group;
    logic         next_need_low;
    logic         next_need_high;
    logic [1:0]   cache_valid;
    logic [3:0]   cache_group [2];

    // Reads in flight
    logic         select0;
    logic         select1;
    logic [8:0]   address;
    logic         a_valid;
    logic         b_valid;
    logic         c_valid;
    logic [3:0]   a_step;
    logic [3:0]   b_step;
    logic [3:0]   c_step;
    logic         a_entry;
    logic         b_entry;
    logic         c_entry;

    // Data
    logic [63:0]  bank0_data;
    logic [63:0]  bank1_data;
    logic [63:0]  read_data;
    logic [59:0]  cm_data;
    logic [59:0]  threshold_data;
    logic [59:0]  cm_entry0;
    logic [59:0]  cm_entry1;
    logic [9:0]   cm_field0;
    logic [9:0]   cm_field1;
    logic [5:0]   data_index;
    logic [8:0]   data_first_strip;
    logic [8:0]   strip;
    logic [5:0]   parity;
    logic         d_valid;
    logic [2:0]   d_sample;
    logic [59:0]  sample_word;
    logic [8:0]   threshold [6];
    logic [5:0]   mask;
    logic [10:0]  difference [6];
    logic [9:0]   value [6];

    // Hit rule, one sample at a time
    // top holds the largest sample so far and first_peak whether sample 0 still is, so the rule needs one
    // value per strip.
    logic [9:0]   top [6];
    logic [5:0]   first_peak;
    logic [5:0]   over1;
    logic [5:0]   over2;
    logic [5:0]   run;
    logic [5:0]   over;
    logic [5:0]   run_now;
    logic [5:0]   top_ge;
    logic [5:0]   strip_hit;
    logic         sample_valid;
    logic         decide;
    logic         decide_hit;
    logic [5:0]   decide_index;

    function automatic logic at_least(input logic [9:0] left, input logic [9:0] right);
        at_least = {~left[9], left[8:0]} >= {~right[9], right[8:0]};
    endfunction

    // Columns whose groups have their last common mode written
    always_comb begin
        for (int c = 0; c < 64; c++) begin
            final_mask[c] = final_count > 4'((6 * c + 5) / 32);
        end
    end

    // Candidates of each walk
    // The scan bank's map has lost every column that the reader has picked or that a walk has dropped, so
    // below scan_from it holds only columns with a hit.
    assign fill_mask = fill_from[6] ? 64'd0 : ~64'd0 << fill_from[5:0];
    assign scan_mask = scan_from[6] ? 64'd0 : ~64'd0 << scan_from[5:0];
    assign fill_candidates = write_map & final_mask & fill_mask;
    assign scan_candidates = scan_map & scan_mask & {64{scan_valid}};

    always_comb begin
        fill_lowest = 6'd0;
        for (int c = 63; c >= 0; c--) begin
            if (fill_candidates[c])
                fill_lowest = 6'(c);
        end
        scan_lowest = 6'd0;
        for (int c = 63; c >= 0; c--) begin
            if (scan_candidates[c])
                scan_lowest = 6'(c);
        end
    end

    assign wake = (fill_candidates != 64'd0) | (scan_candidates != 64'd0);

    // Each walk's next column is chosen a cycle ahead, which keeps the search off the paths into the column
    // being issued. A column takes at least seven cycles, so the choice is never older than the walk's own
    // progress. It can name a column that the reader has just picked, which then costs the walk its reads and
    // nothing else. A bank that changes hands clears its choice.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_wanted <= 1'b0;
            scan_wanted <= 1'b0;
        end else begin
            fill_wanted <= (fill_candidates != 64'd0) & ~bank_full;
            scan_wanted <= (scan_candidates != 64'd0) & ~scan_start;
        end
    end

    always_ff @(posedge clk) begin
        fill_index <= fill_lowest;
        scan_index <= scan_lowest;
    end

    // Hand-over
    // A bank that the reader takes at once keeps its walk, which goes on from the same column. One that must
    // wait for the reader loses the columns in flight and starts again from the first column not decided.
    assign to_scan = bank_full & ~scan_valid;
    assign to_wait = bank_full & scan_valid;
    assign handed_from = ((walk == WALK_FILL) & to_wait) ? fill_decided : fill_from;

    // The scan walk has the nearer deadline, so a fill walk gives way to it between columns
    assign fill_abort = (walk == WALK_FILL) & to_wait;
    assign scan_abort = (walk == WALK_SCAN) & (scan_start | ~scan_valid | (scan_bank != walk_bank));
    assign abort = fill_abort | scan_abort;
    assign start_scan = (walk == WALK_NONE) & scan_wanted & ~scan_start;
    assign start_fill = (walk == WALK_NONE) & ~scan_wanted & fill_wanted & ~bank_full;
    assign drained = ~current_valid & ~a_valid & ~b_valid & ~c_valid & ~d_valid & ~decide;
    assign walk_end = drained & (((walk == WALK_SCAN) & ~scan_wanted) | ((walk == WALK_FILL) & scan_wanted & ~bank_full));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk <= WALK_NONE;
            walk_bank <= 1'b0;
            fill_from <= 7'd0;
            fill_decided <= 7'd0;
            scan_from <= 7'd0;
            wait_from <= 7'd0;
        end else begin
            if (abort | walk_end)
                walk <= WALK_NONE;
            else if ((walk == WALK_FILL) & to_scan)
                walk <= WALK_SCAN;
            else if (start_scan)
                walk <= WALK_SCAN;
            else if (start_fill)
                walk <= WALK_FILL;

            if (start_scan)
                walk_bank <= scan_bank;
            else if (start_fill)
                walk_bank <= final_bank;

            // Each walk moves on as a column starts
            if (bank_full)
                fill_from <= 7'd0;
            else if ((start_fill | (walk == WALK_FILL)) & column_issued & next_wanted)
                fill_from <= {1'b0, next_index} + 7'd1;

            if (bank_full)
                fill_decided <= 7'd0;
            else if ((walk == WALK_FILL) & decide & ~abort)
                fill_decided <= {1'b0, decide_index} + 7'd1;

            if (scan_start)
                scan_from <= bank_full ? handed_from : wait_from;
            else if ((start_scan | (walk == WALK_SCAN)) & column_issued & next_wanted)
                scan_from <= {1'b0, next_index} + 7'd1;

            if (to_wait)
                wait_from <= handed_from;
        end
    end

    // Columns found without a hit
    assign drop_valid = decide & ~decide_hit & ~abort;
    assign drop_bank = walk_bank;

    always_comb begin
        for (int c = 0; c < 64; c++) begin
            drop_columns[c] = drop_valid & (decide_index == 6'(c));
        end
    end

    // Next column of the walk, taken when the one before has issued its last read
    assign next_wanted = ~abort & (start_scan | start_fill | ((walk == WALK_SCAN) & scan_wanted)
                                   | ((walk == WALK_FILL) & fill_wanted & ~scan_wanted));
    assign next_index = (start_fill | (walk == WALK_FILL)) ? fill_index : scan_index;
    assign next_first_strip = {1'b0, next_index, 2'b00} + {2'b00, next_index, 1'b0};
    assign next_low_group = next_first_strip[8:5];
    assign next_high_group = 4'((next_first_strip + 9'd5) >> 5);

    // A walk that starts finds no word of its bank kept
    assign next_need_low = start_fill | start_scan | ~cache_valid[next_low_group[0]]
                           | (cache_group[next_low_group[0]] != next_low_group);
    assign next_need_high = (next_high_group != next_low_group)
                            & (start_fill | start_scan | ~cache_valid[next_high_group[0]]
                               | (cache_group[next_high_group[0]] != next_high_group));

    // Reads go out in the cycles that the writer and the reader leave free
    assign port_free = walk_bank ? ~(write_next[1] | read_next[1]) : ~(write_next[0] | read_next[0]);
    assign issue = current_valid & port_free & ~abort;
    assign column_issued = ~current_valid | (issue & (step == STEP_LAST_SAMPLE));
    assign current_first_strip = {1'b0, current_index, 2'b00} + {2'b00, current_index, 1'b0};
    assign current_low_group = current_first_strip[8:5];
    assign current_high_group = 4'((current_first_strip + 9'd5) >> 5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            step <= 4'd0;
            cache_valid <= 2'b00;
        end else begin
            if (abort)
                current_valid <= 1'b0;
            else if (column_issued)
                current_valid <= next_wanted;

            if (column_issued & next_wanted)
                step <= next_need_low ? STEP_CM_LOW : (next_need_high ? STEP_CM_HIGH : STEP_THRESHOLD);
            else if (issue)
                step <= step_after;

            // Common-mode words belong to one bank
            if (start_fill | start_scan)
                cache_valid <= 2'b00;
            else if (issue & (step == STEP_CM_LOW))
                cache_valid[current_low_group[0]] <= 1'b1;
            else if (issue & (step == STEP_CM_HIGH))
                cache_valid[current_high_group[0]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (column_issued & next_wanted) begin
            current_index <= next_index;
            current_need_high <= next_need_high;
        end
        if (issue & (step == STEP_CM_LOW))
            cache_group[current_low_group[0]] <= current_low_group;
        if (issue & (step == STEP_CM_HIGH))
            cache_group[current_high_group[0]] <= current_high_group;
    end

    always_comb begin
        case (step)
            STEP_CM_LOW:    step_after = current_need_high ? STEP_CM_HIGH : STEP_THRESHOLD;
            STEP_CM_HIGH:   step_after = STEP_THRESHOLD;
            STEP_THRESHOLD: step_after = 4'd0;
            default:        step_after = step + 4'd1;
        endcase
    end

    always_comb begin
        case (step)
            STEP_CM_LOW:    issue_address = {5'b11100, current_low_group};
            STEP_CM_HIGH:   issue_address = {5'b11100, current_high_group};
            STEP_THRESHOLD: issue_address = {3'b110, current_index};
            default:        issue_address = {step[2:0], current_index};
        endcase
    end

    // Read requests
    // The selects enable the banks, so their reset is synchronous and they change only at clock edges.
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            select0 <= 1'b0;
            select1 <= 1'b0;
        end else begin
            select0 <= issue & ~walk_bank;
            select1 <= issue & walk_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (issue)
            address <= issue_address;
    end

    assign bank0_read_select = select0;
    assign bank0_read_address = address & {9{select0}};
    assign bank1_read_select = select1;
    assign bank1_read_address = address & {9{select1}};

    // Step of each read until its data arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            a_valid <= issue;
            b_valid <= a_valid & ~abort;
            c_valid <= b_valid & ~abort;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            a_step <= step;
            a_entry <= (step == STEP_CM_HIGH) ? current_high_group[0] : current_low_group[0];
        end
        if (a_valid) begin
            b_step <= a_step;
            b_entry <= a_entry;
        end
        if (b_valid) begin
            c_step <= b_step;
            c_entry <= b_entry;
        end
    end

    // Every read of a walk goes to its bank. The reader's reads of the same bank are held off, so that the
    // logic below switches only for the walk, and the words read once a column or less take their data
    // through a gate of their own, so that the sample reads leave their inputs still.
    shr_isolation #(.WIDTH(64)) u_bank0_data (
        .enable   (c_valid & ~walk_bank),
        .data     (bank0_read_data),
        .isolated (bank0_data)
    );

    shr_isolation #(.WIDTH(64)) u_bank1_data (
        .enable   (c_valid & walk_bank),
        .data     (bank1_read_data),
        .isolated (bank1_data)
    );

    assign read_data = bank0_data | bank1_data;

    shr_isolation #(.WIDTH(60)) u_cm_data (
        .enable   (c_step[3]),
        .data     (read_data[59:0]),
        .isolated (cm_data)
    );

    shr_isolation #(.WIDTH(60)) u_threshold_data (
        .enable   (c_step == STEP_THRESHOLD),
        .data     (read_data[59:0]),
        .isolated (threshold_data)
    );

    // Common-mode words, the column's thresholds and masks, and each sample word for the stage after
    // The column being issued is still the threshold's, since its six samples follow.
    always_ff @(posedge clk) begin
        if (c_valid & c_step[3] & ~c_entry)
            cm_entry0 <= cm_data;
        if (c_valid & c_step[3] & c_entry)
            cm_entry1 <= cm_data;
        if (c_valid & (c_step == STEP_THRESHOLD)) begin
            for (int j = 0; j < 6; j++) begin
                threshold[j] <= threshold_data[10*j +: 9];
                mask[j] <= threshold_data[10*j+9];
            end
            data_index <= current_index;
        end
        if (c_valid & (c_step <= STEP_LAST_SAMPLE)) begin
            sample_word <= read_data[59:0];
            d_sample <= c_step[2:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            d_valid <= 1'b0;
        else
            d_valid <= c_valid & (c_step <= STEP_LAST_SAMPLE) & ~abort;
    end

    // Group parity of each strip
    assign data_first_strip = {1'b0, data_index, 2'b00} + {2'b00, data_index, 1'b0};

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            strip = data_first_strip + 9'(j);
            parity[j] = strip[5];
        end
    end

    // Subtract, saturate and mask, as the reader does
    always_comb begin
        case (d_sample)
            3'd0:    cm_field0 = cm_entry0[9:0];
            3'd1:    cm_field0 = cm_entry0[19:10];
            3'd2:    cm_field0 = cm_entry0[29:20];
            3'd3:    cm_field0 = cm_entry0[39:30];
            3'd4:    cm_field0 = cm_entry0[49:40];
            default: cm_field0 = cm_entry0[59:50];
        endcase
        case (d_sample)
            3'd0:    cm_field1 = cm_entry1[9:0];
            3'd1:    cm_field1 = cm_entry1[19:10];
            3'd2:    cm_field1 = cm_entry1[29:20];
            3'd3:    cm_field1 = cm_entry1[39:30];
            3'd4:    cm_field1 = cm_entry1[49:40];
            default: cm_field1 = cm_entry1[59:50];
        endcase
        for (int j = 0; j < 6; j++) begin
            difference[j] = {sample_word[10*j+9], sample_word[10*j +: 10]}
                            - (parity[j] ? {cm_field1[9], cm_field1} : {cm_field0[9], cm_field0});
            if (mask[j])
                value[j] = 10'd0;
            else if (difference[j][10] != difference[j][9])
                value[j] = difference[j][10] ? 10'h200 : 10'h1ff;
            else
                value[j] = difference[j][9:0];
        end
    end

    // Hit rule
    assign sample_valid = d_valid & ~abort;

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            over[j] = ~value[j][9] & (value[j][8:0] > threshold[j]);
            run_now[j] = run[j] | (over[j] & over1[j] & over2[j]);
            top_ge[j] = at_least(top[j], value[j]);
            strip_hit[j] = run_now[j] & ~(first_peak[j] & top_ge[j]) & top_ge[j];
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 6; j++) begin
            if (sample_valid) begin
                if (d_sample == 3'd0) begin
                    top[j] <= value[j];
                    first_peak[j] <= 1'b1;
                    over1[j] <= over[j];
                    over2[j] <= 1'b0;
                    run[j] <= 1'b0;
                end else begin
                    if (!top_ge[j]) begin
                        top[j] <= value[j];
                        first_peak[j] <= 1'b0;
                    end
                    over1[j] <= over[j];
                    over2[j] <= over1[j];
                    run[j] <= run_now[j];
                end
            end
        end
    end

    // Verdict of a column after its last sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            decide <= 1'b0;
        else
            decide <= sample_valid & (d_sample == 3'd5);
    end

    always_ff @(posedge clk) begin
        if (sample_valid & (d_sample == 3'd5)) begin
            decide_hit <= strip_hit != 6'd0;
            decide_index <= data_index;
        end
    end

    assign idle = (walk == WALK_NONE) & ~current_valid & ~select0 & ~select1 & ~a_valid & ~b_valid & ~c_valid
                  & ~d_valid & ~decide;

    // Checks
    fill_walk_in_filling_bank: assert property (@(posedge clk) disable iff (!rst_n) ((walk == WALK_FILL) & ~bank_full) |-> (walk_bank == final_bank));

endmodule
