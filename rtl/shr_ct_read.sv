// The corner-turn reader walks the candidate columns of every full bank in
// ascending order and gathers each column through a transposing register,
// subtracting the common mode of each strip's group as the sample words
// arrive. A look-ahead stage takes the next column from the remaining map with
// a find-first-set, so skipped columns cost no cycle. Two column registers let
// the next column fill while zero suppression still holds the previous one, and
// an end token closes each bank before it is released.
module shr_ct_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,

    input  logic         bank_full,
    input  logic         full_bank,
    input  logic [63:0]  full_map,
    input  logic [5:0]   full_tag,
    input  logic [3:0]   full_flags,
    output logic         bank_release,
    output logic         release_bank,

    output logic         bank0_read_select,
    output logic [8:0]   bank0_read_address,
    input  logic [63:0]  bank0_read_data,
    output logic         bank1_read_select,
    output logic [8:0]   bank1_read_address,
    input  logic [63:0]  bank1_read_data,

    output logic         column_valid,
    input  logic         column_ready,
    output logic         column_end,
    output logic [5:0]   column_index,
    output logic [359:0] column_samples,
    output logic [53:0]  column_threshold,
    output logic [5:0]   column_tag,
    output logic [3:0]   column_flags,

    output logic         scan_active,
    output logic         scan_which,
    output logic [63:0]  scan_remaining,
    output logic         scan_start,
    output logic [1:0]   read_next,
    input  logic         drop_valid,
    input  logic [63:0]  drop_columns,
    input  logic         drop_bank,

    output logic         idle
);

    // Steps 0 to 5 read the sample words of a column
    localparam logic [3:0] STEP_LAST_SAMPLE = 4'd5;
    localparam logic [3:0] STEP_THRESHOLD   = 4'd6;
    localparam logic [3:0] STEP_CM_LOW      = 4'd8;
    localparam logic [3:0] STEP_CM_HIGH     = 4'd9;

    logic [1:0]   bank_owned;
    logic         scan_valid;
    logic         scan_bank;
    logic [63:0]  scan_map;
    logic         wait_valid;
    logic         wait_bank;
    logic [63:0]  wait_map;
    logic         full_to_scan;
    logic         promote;
    logic [5:0]   tag0;
    logic [5:0]   tag1;
    logic [3:0]   flags0;
    logic [3:0]   flags1;

    logic [7:0]   group_any;
    logic [7:0]   first_group;
    logic [7:0]   group_lowest [8];
    logic [63:0]  lowest;
    logic [5:0]   lowest_index;
    logic         pick;
    logic         pick_end;
    logic [63:0]  live_map;
    logic [63:0]  incoming_map;
    logic [63:0]  scan_drop;
    logic         scan_drop_valid;

    logic         next_valid;
    logic         next_end;
    logic         next_bank;
    logic [5:0]   next_index;
    logic [8:0]   next_first_strip;
    logic [3:0]   next_group [6];
    logic [5:0]   next_parity;
    logic         next_straddle;
    logic         next_fetch_low;

    logic         current_valid;
    logic         current_started;
    logic         current_end;
    logic         current_bank;
    logic [5:0]   current_index;
    logic [3:0]   current_low_group;
    logic [3:0]   current_high_group;
    logic         current_straddle;
    logic [5:0]   current_parity;
    logic [3:0]   step;
    logic [3:0]   step_after;
    logic [8:0]   issue_address;
    logic         issue;
    logic         issue_read;
    logic         column_start;
    logic         current_done;
    logic         column_load;
    logic [1:0]   outstanding;
    logic         last_group_valid;
    logic [3:0]   last_group;

    logic         read_select0;
    logic         read_select1;
    logic [8:0]   read_address;

    logic         a_valid;
    logic         a_end;
    logic         a_bank;
    logic [3:0]   a_step;
    logic         a_entry;
    logic         b_valid;
    logic         b_end;
    logic         b_bank;
    logic [3:0]   b_step;
    logic         b_entry;
    logic         c_valid;
    logic         c_end;
    logic         c_bank;
    logic [3:0]   c_step;
    logic         c_entry;

    logic [5:0]   info_index;
    logic [5:0]   info_parity;
    logic [59:0]  cm_entry0;
    logic [59:0]  cm_entry1;
    logic [9:0]   cm_field0;
    logic [9:0]   cm_field1;
    logic [59:0]  cm_row;
    logic [5:0]   mask;

    logic [63:0]  bank0_data;
    logic [63:0]  bank1_data;
    logic [63:0]  read_data;
    logic [10:0]  difference [6];
    logic [9:0]   corrected [6];
    logic         b_sample;
    logic         c_sample;
    logic         c_threshold;
    logic         c_cm;
    logic [5:0]   row_write;
    logic         fill_set;

    logic         fill_complete;
    logic         fill_end;
    logic         fill_bank;
    logic [5:0]   fill_index;
    logic [359:0] fill_samples;
    logic [53:0]  fill_threshold;

    logic         out_valid;
    logic         out_end;
    logic         out_bank;
    logic [5:0]   out_index;
    logic [359:0] out_samples;
    logic [53:0]  out_threshold;
    logic         transfer;
    logic         accept;
    logic         release_now;

    // Full banks, scanned in the order they arrive. A waiting bank moves up in
    // the cycle after the end token of the bank before it was picked, which keeps
    // the map's zero detect off the load enables of both maps.
    assign full_to_scan = bank_full & ~scan_valid & ~wait_valid;
    assign promote = ~scan_valid & wait_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_owned <= 2'b00;
            scan_valid <= 1'b0;
            scan_bank <= 1'b0;
            wait_valid <= 1'b0;
            wait_bank <= 1'b0;
        end else begin
            if (bank_full)
                bank_owned[full_bank] <= 1'b1;
            if (release_now)
                bank_owned[out_bank] <= 1'b0;

            if (full_to_scan | promote)
                scan_valid <= 1'b1;
            else if (pick & pick_end)
                scan_valid <= 1'b0;

            if (full_to_scan)
                scan_bank <= full_bank;
            else if (promote)
                scan_bank <= wait_bank;

            if (bank_full & ~full_to_scan)
                wait_valid <= 1'b1;
            else if (promote)
                wait_valid <= 1'b0;

            if (bank_full & ~full_to_scan)
                wait_bank <= full_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (bank_full & ~full_bank) begin
            tag0 <= full_tag;
            flags0 <= full_flags;
        end
        if (bank_full & full_bank) begin
            tag1 <= full_tag;
            flags1 <= full_flags;
        end
    end

    // The map being scanned loses its lowest bit at every pick, and a map loses every column that the
    // qualifier drops, also in the cycle that it arrives from the writer.
    assign incoming_map = full_map & ~(drop_columns & {64{drop_valid & (drop_bank == full_bank)}});
    assign scan_drop_valid = drop_valid & (drop_bank == scan_bank);
    assign scan_drop = drop_columns & {64{scan_drop_valid}};

    always_ff @(posedge clk) begin
        if (full_to_scan)
            scan_map <= incoming_map;
        else if (promote)
            scan_map <= wait_map;
        else if (pick | scan_drop_valid)
            scan_map <= scan_map & ~(lowest & {64{pick}}) & ~scan_drop;

        if (bank_full & ~full_to_scan)
            wait_map <= incoming_map;
    end

    assign live_map = scan_map;

    // Find first set, in eight groups of eight columns
    assign pick_end = live_map == 64'd0;
    assign pick = scan_valid & (~next_valid | column_load);

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            group_any[k] = live_map[8*k +: 8] != 8'd0;
            group_lowest[k] = live_map[8*k +: 8] & (~live_map[8*k +: 8] + 8'd1);
        end
        first_group = group_any & (~group_any + 8'd1);
        for (int k = 0; k < 8; k++) begin
            lowest[8*k +: 8] = group_lowest[k] & {8{first_group[k]}};
        end
    end

    always_comb begin
        lowest_index = 6'd0;
        for (int i = 0; i < 64; i++) begin
            lowest_index = lowest_index | ({6{lowest[i]}} & 6'(i));
        end
    end

    // Next column
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_valid <= 1'b0;
        else if (pick)
            next_valid <= 1'b1;
        else if (column_load)
            next_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (pick) begin
            next_end <= pick_end;
            next_bank <= scan_bank;
            next_index <= lowest_index;
        end
    end

    // Groups of the next column
    assign next_first_strip = {1'b0, next_index, 2'b00} + {2'b00, next_index, 1'b0};
    assign next_straddle = next_group[5] != next_group[0];
    assign next_fetch_low = ~last_group_valid | (last_group != next_group[0]);

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            next_group[j] = 4'((next_first_strip + 9'(j)) >> 5);
            next_parity[j] = next_group[j][0];
        end
    end

    // Current column
    assign issue = current_valid & (current_started | (outstanding != 2'd2));
    assign issue_read = issue & ~current_end;
    assign column_start = issue & ~current_started;
    assign current_done = issue & (current_end | (step == STEP_LAST_SAMPLE));
    assign column_load = next_valid & (~current_valid | current_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_started <= 1'b0;
            step <= 4'd0;
            last_group_valid <= 1'b0;
        end else begin
            if (column_load)
                current_valid <= 1'b1;
            else if (current_done)
                current_valid <= 1'b0;

            if (column_load)
                current_started <= 1'b0;
            else if (issue)
                current_started <= 1'b1;

            if (column_load & next_fetch_low)
                step <= STEP_CM_LOW;
            else if (column_load & next_straddle)
                step <= STEP_CM_HIGH;
            else if (column_load)
                step <= STEP_THRESHOLD;
            else if (issue_read)
                step <= step_after;

            if (column_load)
                last_group_valid <= ~next_end;
        end
    end

    always_ff @(posedge clk) begin
        if (column_load) begin
            current_end <= next_end;
            current_bank <= next_bank;
            current_index <= next_index;
            current_low_group <= next_group[0];
            current_high_group <= next_group[5];
            current_straddle <= next_straddle;
            current_parity <= next_parity;
        end
        if (column_load & ~next_end)
            last_group <= next_group[5];
    end

    always_comb begin
        case (step)
            STEP_CM_LOW:    step_after = current_straddle ? STEP_CM_HIGH : STEP_THRESHOLD;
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

    // Columns and end tokens between their first read and zero suppression.
    // A column starts only while fewer than two are counted, because the one
    // being filled must never overwrite one that still waits for the output.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            outstanding <= 2'd0;
        else if (column_start & ~accept)
            outstanding <= outstanding + 2'd1;
        else if (~column_start & accept)
            outstanding <= outstanding - 2'd1;
    end

    // Read requests
    // The selects enable the banks, so their reset is synchronous and they change only at clock edges.
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            read_select0 <= 1'b0;
            read_select1 <= 1'b0;
        end else begin
            read_select0 <= issue_read & ~current_bank;
            read_select1 <= issue_read & current_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_read)
            read_address <= issue_address;
    end

    assign bank0_read_select = read_select0;
    assign bank0_read_address = read_address & {9{read_select0}};
    assign bank1_read_select = read_select1;
    assign bank1_read_address = read_address & {9{read_select1}};

    // Step of each read until its data arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            a_valid <= issue;
            b_valid <= a_valid;
            c_valid <= b_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            a_end <= current_end;
            a_bank <= current_bank;
            a_step <= step;
            a_entry <= (step == STEP_CM_HIGH) ? current_high_group[0] : current_low_group[0];
        end
        if (a_valid) begin
            b_end <= a_end;
            b_bank <= a_bank;
            b_step <= a_step;
            b_entry <= a_entry;
        end
        if (b_valid) begin
            c_end <= b_end;
            c_bank <= b_bank;
            c_step <= b_step;
            c_entry <= b_entry;
        end
    end

    assign b_sample = b_valid & ~b_end & (b_step <= STEP_LAST_SAMPLE);
    assign c_sample = c_valid & ~c_end & (c_step <= STEP_LAST_SAMPLE);
    assign c_threshold = c_valid & ~c_end & (c_step == STEP_THRESHOLD);
    assign c_cm = c_valid & ~c_end & c_step[3];

    // Column index and group parities are taken from the current column while
    // its threshold read is one stage from the data. The current column cannot
    // move on before its six sample reads have been issued.
    always_ff @(posedge clk) begin
        if (b_valid & ~b_end & (b_step == STEP_THRESHOLD)) begin
            info_index <= current_index;
            info_parity <= current_parity;
        end
    end

    // Common-mode cache, one entry per group parity. Columns ascend, so a
    // group's word is read once per bank, and the next column's words arrive
    // only after the last row of this one has taken its common mode.
    // The qualifier's reads of a bank also reach its capture register, so the data is held off outside the
    // reader's own reads to keep the transposing register's inputs still.
    shr_isolation #(.WIDTH(64)) u_bank0_data (
        .enable   (c_valid & ~c_bank),
        .data     (bank0_read_data),
        .isolated (bank0_data)
    );

    shr_isolation #(.WIDTH(64)) u_bank1_data (
        .enable   (c_valid & c_bank),
        .data     (bank1_read_data),
        .isolated (bank1_data)
    );

    assign read_data = bank0_data | bank1_data;

    always_ff @(posedge clk) begin
        if (c_cm & ~c_entry)
            cm_entry0 <= read_data[59:0];
        if (c_cm & c_entry)
            cm_entry1 <= read_data[59:0];
    end

    // Common mode of each strip, one stage ahead of its sample word
    always_comb begin
        case (b_step[2:0])
            3'd0:    cm_field0 = cm_entry0[9:0];
            3'd1:    cm_field0 = cm_entry0[19:10];
            3'd2:    cm_field0 = cm_entry0[29:20];
            3'd3:    cm_field0 = cm_entry0[39:30];
            3'd4:    cm_field0 = cm_entry0[49:40];
            default: cm_field0 = cm_entry0[59:50];
        endcase
        case (b_step[2:0])
            3'd0:    cm_field1 = cm_entry1[9:0];
            3'd1:    cm_field1 = cm_entry1[19:10];
            3'd2:    cm_field1 = cm_entry1[29:20];
            3'd3:    cm_field1 = cm_entry1[39:30];
            3'd4:    cm_field1 = cm_entry1[49:40];
            default: cm_field1 = cm_entry1[59:50];
        endcase
    end

    always_ff @(posedge clk) begin
        if (b_sample) begin
            for (int j = 0; j < 6; j++) begin
                cm_row[10*j +: 10] <= info_parity[j] ? cm_field1 : cm_field0;
            end
        end
    end

    // Subtract, saturate and mask
    always_comb begin
        for (int j = 0; j < 6; j++) begin
            difference[j] = {read_data[10*j+9], read_data[10*j +: 10]} - {cm_row[10*j+9], cm_row[10*j +: 10]};
            if (mask[j])
                corrected[j] = 10'd0;
            else if (difference[j][10] != difference[j][9])
                corrected[j] = difference[j][10] ? 10'h200 : 10'h1ff;
            else
                corrected[j] = difference[j][9:0];
        end
    end

    // Transposing register
    always_comb begin
        for (int s = 0; s < 6; s++) begin
            row_write[s] = c_sample & (c_step[2:0] == 3'(s));
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 6; s++) begin
            if (row_write[s]) begin
                for (int j = 0; j < 6; j++) begin
                    fill_samples[60*j+10*s +: 10] <= corrected[j];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (c_threshold) begin
            for (int j = 0; j < 6; j++) begin
                mask[j] <= read_data[10*j+9];
                fill_threshold[9*j +: 9] <= read_data[10*j +: 9];
            end
            fill_index <= info_index;
        end
        if (c_threshold | (c_valid & c_end)) begin
            fill_end <= c_end;
            fill_bank <= c_bank;
        end
    end

    assign fill_set = c_valid & (c_end | (c_step == STEP_LAST_SAMPLE));
    assign accept = out_valid & column_ready;
    assign transfer = fill_complete & (~out_valid | accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_complete <= 1'b0;
        else if (fill_set)
            fill_complete <= 1'b1;
        else if (transfer)
            fill_complete <= 1'b0;
    end

    // Column held for zero suppression
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_end <= 1'b0;
            out_bank <= 1'b0;
        end else begin
            if (transfer)
                out_valid <= 1'b1;
            else if (accept)
                out_valid <= 1'b0;

            if (transfer) begin
                out_end <= fill_end;
                out_bank <= fill_bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (transfer & ~fill_end) begin
            out_index <= fill_index;
            out_samples <= fill_samples;
            out_threshold <= fill_threshold;
        end
    end

    assign column_valid = out_valid;
    assign column_end = out_end;
    assign column_index = out_index;
    assign column_samples = out_samples;
    assign column_threshold = out_threshold;
    assign column_tag = out_bank ? tag1 : tag0;
    assign column_flags = out_bank ? flags1 : flags0;

    // Release once the end token is taken
    assign release_now = accept & out_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_release <= 1'b0;
            release_bank <= 1'b0;
        end else begin
            bank_release <= release_now;
            if (release_now)
                release_bank <= out_bank;
        end
    end

    assign idle = (bank_owned == 2'b00) & ~bank_release;

    // Scan state for the qualifier, and the banks read in the next cycle
    assign scan_active = scan_valid;
    assign scan_which = scan_bank;
    assign scan_remaining = scan_map;
    assign scan_start = full_to_scan | promote;
    assign read_next = {issue_read & current_bank, issue_read & ~current_bank};

    // Checks
    // With scan_mode high the asynchronous clears release before the synchronous ones, so a read select may
    // still be high for the edge after a short reset
    bank0_read_while_full: assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n) bank0_read_select |-> bank_owned[0]);
    bank1_read_while_full: assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n) bank1_read_select |-> bank_owned[1]);
    full_bank_was_free: assert property (@(posedge clk) disable iff (!rst_n) bank_full |-> ~bank_owned[full_bank] & ~wait_valid);
    fill_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n) (c_valid & ~c_cm) |-> ~fill_complete | transfer);

endmodule
