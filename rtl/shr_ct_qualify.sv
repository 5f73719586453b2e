// The column qualifier applies the hit rule to candidate columns ahead of the reader, in the bank cycles that
// neither the writer nor the reader uses, and marks the columns that it passes without a hit, so that the reader
// leaves them out. We split the columns into four segments of 16. While a bank fills, the qualifier walks up
// through the columns whose last common mode is written, and from each column with a hit it goes on at the
// bottom of the next segment. While the reader scans the bank, it walks down each segment from the top to its
// first column with a hit, from the segment of the upward walk's last hit upwards. Once both walks are through,
// the reader meets at most 15 unmarked columns without a hit between two columns that hold one.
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
    output logic [63:0]  filled_skip,

    // Bank being scanned
    input  logic         scan_valid,
    input  logic         scan_bank,
    input  logic [63:0]  scan_map,
    input  logic [63:0]  scan_lowest,
    input  logic         scan_start,
    input  logic [1:0]   read_next,
    output logic [63:0]  scan_skip,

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
    localparam logic [3:0] STEP_CM          = 4'd8;

    typedef enum logic [1:0] {
        WALK_NONE,
        WALK_UP,
        WALK_DOWN
    } walk_t;

    // Walks
    walk_t        walk;
    logic         walk_bank;
    logic         up_done;
    logic [6:0]   up_from;
    logic [6:0]   down_below;
    logic [4:0]   up_edge [4];
    logic [4:0]   down_edge [4];
    logic [3:0]   segment_done;
    logic [2:0]   up_reached;
    logic [3:0]   filled_done;
    logic [3:0]   handed_done;
    logic [63:0]  down_open;
    logic [3:0]   segment_open;
    logic [3:0]   segment_first;
    logic [63:0]  first_segment;
    logic         drained;
    logic         down_end;
    logic [63:0]  final_mask;
    logic [63:0]  up_mask;
    logic [63:0]  down_mask;
    logic [63:0]  up_candidates;
    logic [63:0]  down_candidates;
    logic         up_wanted;
    logic         down_wanted;
    logic         up_abort;
    logic         down_abort;
    logic         abort;
    logic         start_up;
    logic         start_down;
    logic [5:0]   up_index;
    logic [5:0]   down_index;

    // Column being issued
    // A column that spans two groups is read in two passes, one for the strips of each group, so that one
    // common-mode word at a time is enough.
    logic         current_valid;
    logic [5:0]   current_index;
    logic [8:0]   current_first_strip;
    logic [3:0]   current_low_group;
    logic [3:0]   current_high_group;
    logic         current_straddle;
    logic         pass;
    logic [3:0]   step;
    logic [3:0]   step_after;
    logic [3:0]   pass_group;
    logic [8:0]   issue_address;
    logic         port_free;
    logic         issue;
    logic         column_issued;
    logic         next_wanted;
    logic [5:0]   next_index;
    logic [8:0]   next_first_strip;
    logic [3:0]   next_low_group;
    logic [3:0]   next_high_group;
    logic         cache_valid;
    logic [3:0]   cache_group;
    logic         cache_hit;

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
    logic         a_pass;
    logic         b_pass;
    logic         c_pass;

    // Data
    logic [63:0]  read_data;
    logic [59:0]  cm_word;
    logic [9:0]   cm_field;
    logic [5:0]   data_index;
    logic [8:0]   data_first_strip;
    logic         data_straddle;
    logic         d_valid;
    logic [2:0]   d_sample;
    logic         d_pass;
    logic [59:0]  sample_word;
    logic [5:0]   low_strips;
    logic [5:0]   update;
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
    assign up_mask = up_from[6] ? 64'd0 : ~64'd0 << up_from[5:0];
    assign down_mask = down_below[6] ? ~64'd0 : ~(~64'd0 << down_below[5:0]);
    assign up_candidates = write_map & final_mask & up_mask;

    // Columns of the scan bank that the reader has still to pick, that no walk has passed and whose segment
    // has found no hit. The downward walk takes the lowest segment that has any.
    always_comb begin
        for (int c = 0; c < 64; c++) begin
            down_open[c] = scan_map[c] & ~scan_lowest[c] & ~scan_skip[c] & ~segment_done[c / 16];
        end
        for (int k = 0; k < 4; k++) begin
            segment_open[k] = down_open[16*k +: 16] != 16'd0;
        end
        segment_first = segment_open & (~segment_open + 4'd1);
        for (int c = 0; c < 64; c++) begin
            first_segment[c] = segment_first[c / 16];
        end
    end

    assign down_candidates = down_open & first_segment & down_mask;

    always_comb begin
        up_index = 6'd0;
        for (int c = 63; c >= 0; c--) begin
            if (up_candidates[c])
                up_index = 6'(c);
        end
        down_index = 6'd0;
        for (int c = 0; c < 64; c++) begin
            if (down_candidates[c])
                down_index = 6'(c);
        end
    end

    assign up_wanted = ~up_done & (up_candidates != 64'd0);
    assign down_wanted = scan_valid & (down_candidates != 64'd0);
    assign wake = up_wanted | down_wanted;

    // A walk ends when its bank changes hands, and the downward walk also yields to the upward one, which
    // has the harder deadline.
    assign up_abort = (walk == WALK_UP) & bank_full;
    assign down_abort = (walk == WALK_DOWN) & (scan_start | ~scan_valid | (scan_bank != walk_bank) | up_wanted);
    assign abort = up_abort | down_abort | ((walk != WALK_NONE) & decide & decide_hit);
    assign start_up = (walk == WALK_NONE) & up_wanted & ~bank_full;
    assign start_down = (walk == WALK_NONE) & ~up_wanted & down_wanted & ~scan_start;

    // The upward walk has bounded the hit columns of every segment below that of its last hit from below, so
    // only the segments from there upwards need a downward walk. The one with the last hit always has it,
    // which also takes the columns behind the event's last hit out of the reader's way.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            filled_done[k] = 3'(k + 1) < up_reached;
        end
    end

    // A downward walk that has decided its last column ends, so that the next segment starts from its top
    assign drained = ~current_valid & ~a_valid & ~b_valid & ~c_valid & ~d_valid & ~decide;
    assign down_end = (walk == WALK_DOWN) & drained & ~down_wanted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk <= WALK_NONE;
            walk_bank <= 1'b0;
            up_done <= 1'b0;
            up_from <= 7'd0;
            down_below <= 7'd64;
            segment_done <= 4'd0;
            up_reached <= 3'd0;
            handed_done <= 4'd0;
        end else begin
            if (abort | down_end)
                walk <= WALK_NONE;
            else if (start_up)
                walk <= WALK_UP;
            else if (start_down)
                walk <= WALK_DOWN;

            if (start_up)
                walk_bank <= final_bank;
            else if (start_down)
                walk_bank <= scan_bank;

            if (bank_full)
                up_done <= 1'b0;
            else if ((walk == WALK_UP) & decide & decide_hit & (decide_index[5:4] == 2'd3))
                up_done <= 1'b1;

            // The upward walk moves on as each column starts, and from a column with a hit to the bottom of the
            // next segment. Nothing of it survives a hand-over.
            if (bank_full)
                up_from <= 7'd0;
            else if ((walk == WALK_UP) & decide & decide_hit)
                up_from <= {1'b0, decide_index[5:4] + 2'd1, 4'd0};
            else if ((start_up | (walk == WALK_UP)) & column_issued & next_wanted)
                up_from <= {1'b0, next_index} + 7'd1;

            // Each downward walk starts from the top of its segment. An interrupted one starts there again and
            // finds its undecided columns still open.
            if (scan_start | abort | down_end)
                down_below <= 7'd64;
            else if ((start_down | (walk == WALK_DOWN)) & column_issued & next_wanted)
                down_below <= {1'b0, next_index};

            // Segments whose hit columns the upward walk already bounded from below need no downward walk
            if (bank_full)
                up_reached <= 3'd0;
            else if ((walk == WALK_UP) & decide & decide_hit)
                up_reached <= {1'b0, decide_index[5:4]} + 3'd1;

            if (bank_full)
                handed_done <= filled_done;

            if (scan_start)
                segment_done <= bank_full ? filled_done : handed_done;
            else if ((walk == WALK_DOWN) & decide & decide_hit)
                segment_done[decide_index[5:4]] <= 1'b1;
        end
    end

    // Columns passed without a hit
    // Within a segment the upward walk passes a run from the bottom and the downward walk one from the top, so
    // each segment keeps the edge of its run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                up_edge[k] <= 5'd0;
                down_edge[k] <= 5'd16;
            end
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (bank_full)
                    up_edge[k] <= 5'd0;
                else if ((walk == WALK_UP) & decide & ~decide_hit & (decide_index[5:4] == 2'(k)))
                    up_edge[k] <= {1'b0, decide_index[3:0]} + 5'd1;

                if (scan_start)
                    down_edge[k] <= 5'd16;
                else if ((walk == WALK_DOWN) & decide & ~decide_hit & (decide_index[5:4] == 2'(k)))
                    down_edge[k] <= {1'b0, decide_index[3:0]};
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 64; c++) begin
            filled_skip[c] = 5'(c % 16) < up_edge[c / 16];
            scan_skip[c] = 5'(c % 16) >= down_edge[c / 16];
        end
    end

    // Next column of the walk, taken when the one before has issued its last read
    assign next_wanted = ~abort & (start_up | start_down | ((walk == WALK_UP) & up_wanted) | ((walk == WALK_DOWN) & down_wanted));
    assign next_index = (start_up | (walk == WALK_UP)) ? up_index : down_index;
    assign next_first_strip = {1'b0, next_index, 2'b00} + {2'b00, next_index, 1'b0};
    assign next_low_group = next_first_strip[8:5];
    assign next_high_group = 4'((next_first_strip + 9'd5) >> 5);
    assign cache_hit = cache_valid & ~start_up & ~start_down & (cache_group == next_low_group);

    // Reads go out in the cycles that the writer and the reader leave free
    assign port_free = walk_bank ? ~(write_next[1] | read_next[1]) : ~(write_next[0] | read_next[0]);
    assign issue = current_valid & port_free & ~abort;
    assign column_issued = ~current_valid | (issue & (step == STEP_LAST_SAMPLE) & (pass | ~current_straddle));
    assign current_first_strip = {1'b0, current_index, 2'b00} + {2'b00, current_index, 1'b0};
    assign current_low_group = current_first_strip[8:5];
    assign current_high_group = 4'((current_first_strip + 9'd5) >> 5);
    assign pass_group = pass ? current_high_group : current_low_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            pass <= 1'b0;
            step <= 4'd0;
            cache_valid <= 1'b0;
        end else begin
            if (abort)
                current_valid <= 1'b0;
            else if (column_issued)
                current_valid <= next_wanted;

            if (column_issued)
                pass <= 1'b0;
            else if (issue & (step == STEP_LAST_SAMPLE))
                pass <= 1'b1;

            if (column_issued & next_wanted)
                step <= cache_hit ? STEP_THRESHOLD : STEP_CM;
            else if (issue)
                step <= step_after;

            // Common-mode words belong to one bank
            if (start_up | start_down)
                cache_valid <= 1'b0;
            else if (issue & (step == STEP_CM))
                cache_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (column_issued & next_wanted) begin
            current_index <= next_index;
            current_straddle <= next_high_group != next_low_group;
        end
        if (issue & (step == STEP_CM))
            cache_group <= pass_group;
    end

    // The second pass reads no thresholds
    always_comb begin
        case (step)
            STEP_CM:             step_after = pass ? 4'd0 : STEP_THRESHOLD;
            STEP_THRESHOLD:      step_after = 4'd0;
            STEP_LAST_SAMPLE:    step_after = STEP_CM;
            default:             step_after = step + 4'd1;
        endcase
    end

    always_comb begin
        case (step)
            STEP_CM:        issue_address = {5'b11100, pass_group};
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
            a_pass <= pass;
        end
        if (a_valid) begin
            b_step <= a_step;
            b_pass <= a_pass;
        end
        if (b_valid) begin
            c_step <= b_step;
            c_pass <= b_pass;
        end
    end

    // Every read of a walk goes to its bank. The other reads' data is held off, so that the logic below
    // switches only for the walk.
    assign read_data = (bank1_read_data & {64{c_valid & walk_bank}}) | (bank0_read_data & {64{c_valid & ~walk_bank}});

    // Common-mode word, the column's thresholds and masks, and each sample word for the stage after
    // The column being issued is still the threshold's, since its six samples follow.
    always_ff @(posedge clk) begin
        if (c_valid & (c_step == STEP_CM))
            cm_word <= read_data[59:0];
        if (c_valid & (c_step == STEP_THRESHOLD)) begin
            for (int j = 0; j < 6; j++) begin
                threshold[j] <= read_data[10*j +: 9];
                mask[j] <= read_data[10*j+9];
            end
            data_index <= current_index;
        end
        if (c_valid & (c_step <= STEP_LAST_SAMPLE)) begin
            sample_word <= read_data[59:0];
            d_sample <= c_step[2:0];
            d_pass <= c_pass;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            d_valid <= 1'b0;
        else
            d_valid <= c_valid & (c_step <= STEP_LAST_SAMPLE) & ~abort;
    end

    // Strips of the pass
    assign data_first_strip = {1'b0, data_index, 2'b00} + {2'b00, data_index, 1'b0};
    assign data_straddle = 4'((data_first_strip + 9'd5) >> 5) != data_first_strip[8:5];

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            low_strips[j] = 4'((data_first_strip + 9'(j)) >> 5) == data_first_strip[8:5];
            update[j] = d_pass ? ~low_strips[j] : low_strips[j];
        end
    end

    // Subtract, saturate and mask, as the reader does
    always_comb begin
        case (d_sample)
            3'd0:    cm_field = cm_word[9:0];
            3'd1:    cm_field = cm_word[19:10];
            3'd2:    cm_field = cm_word[29:20];
            3'd3:    cm_field = cm_word[39:30];
            3'd4:    cm_field = cm_word[49:40];
            default: cm_field = cm_word[59:50];
        endcase
        for (int j = 0; j < 6; j++) begin
            difference[j] = {sample_word[10*j+9], sample_word[10*j +: 10]} - {cm_field[9], cm_field};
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
            if (sample_valid & update[j]) begin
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

    // Verdict of a column after the last sample of its last pass
    // A strip of the other pass keeps its state and is judged at that pass's last sample.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            decide <= 1'b0;
        else
            decide <= sample_valid & (d_sample == 3'd5) & (d_pass | ~data_straddle);
    end

    always_ff @(posedge clk) begin
        if (sample_valid & (d_sample == 3'd5) & d_pass)
            decide_hit <= decide_hit | ((strip_hit & update) != 6'd0);
        else if (sample_valid & (d_sample == 3'd5))
            decide_hit <= (strip_hit & update) != 6'd0;
        if (sample_valid & (d_sample == 3'd5) & (d_pass | ~data_straddle))
            decide_index <= data_index;
    end

    assign idle = (walk == WALK_NONE) & ~current_valid & ~select0 & ~select1 & ~a_valid & ~b_valid & ~c_valid
                  & ~d_valid & ~decide;

    // Checks
    up_walk_in_filling_bank: assert property (@(posedge clk) disable iff (!rst_n) ((walk == WALK_UP) & ~bank_full) |-> (walk_bank == final_bank));

endmodule
