// Zero suppression applies the hit rule to the six strips of a column in one
// cycle and then pushes the hits that passed, lowest strip first, one a cycle.
// The column is taken only after its last hit has been pushed. An end token
// closes the event with its hit count once every hit of the event has left.
module shr_zero_suppress (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         column_valid,
    output logic         column_ready,
    input  logic         column_end,
    input  logic [5:0]   column_index,
    input  logic [359:0] column_samples,
    input  logic [53:0]  column_threshold,
    input  logic [5:0]   column_tag,
    input  logic [3:0]   column_flags,

    output logic         hit_valid,
    input  logic         hit_ready,
    output logic [5:0]   hit_tag,
    output logic [8:0]   hit_strip,
    output logic [59:0]  hit_samples,

    output logic         end_valid,
    input  logic         end_ready,
    output logic [5:0]   end_tag,
    output logic [8:0]   end_hits,
    output logic [3:0]   end_flags,

    output logic         idle
);

    logic [9:0]  sample [6][6];
    logic [8:0]  threshold [6];
    logic [5:0]  over [6];
    logic [5:0]  strip_hit;
    logic        run;
    logic        first_peak;
    logic        last_peak;

    logic        busy;
    logic [5:0]  pending;
    logic [5:0]  lowest;
    logic [2:0]  lowest_index;
    logic        evaluate;
    logic        emit;
    logic        hit_free;
    logic        end_take;
    logic [8:0]  strip_base;
    logic [8:0]  emit_strip;
    logic [59:0] emit_samples;
    logic [8:0]  hit_count;

    // Signed compare by flipping the sign bits
    function automatic logic at_least(input logic [9:0] left, input logic [9:0] right);
        at_least = {~left[9], left[8:0]} >= {~right[9], right[8:0]};
    endfunction

    // Hit rule
    always_comb begin
        for (int j = 0; j < 6; j++) begin
            threshold[j] = column_threshold[9*j +: 9];
            for (int s = 0; s < 6; s++) begin
                sample[j][s] = column_samples[60*j+10*s +: 10];
                over[j][s] = ~sample[j][s][9] & (sample[j][s][8:0] > threshold[j]);
            end
        end

        for (int j = 0; j < 6; j++) begin
            run = (over[j][0] & over[j][1] & over[j][2])
                | (over[j][1] & over[j][2] & over[j][3])
                | (over[j][2] & over[j][3] & over[j][4])
                | (over[j][3] & over[j][4] & over[j][5]);
            first_peak = 1'b1;
            for (int s = 1; s < 6; s++) begin
                first_peak = first_peak & at_least(sample[j][0], sample[j][s]);
            end
            last_peak = 1'b1;
            for (int s = 0; s < 5; s++) begin
                last_peak = last_peak & ~at_least(sample[j][s], sample[j][5]);
            end
            strip_hit[j] = run & ~first_peak & ~last_peak;
        end
    end

    // Column handshake
    assign hit_free = ~hit_valid | hit_ready;
    assign evaluate = column_valid & ~column_end & ~busy;
    assign emit = busy & (pending != 6'd0) & hit_free;
    assign end_take = column_valid & column_end & ~busy & (~end_valid | end_ready) & hit_free;
    assign lowest = pending & (~pending + 6'd1);
    assign column_ready = end_take | (busy & ((pending & ~lowest) == 6'd0) & ((pending == 6'd0) | hit_free));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pending <= 6'd0;
        end else begin
            if (evaluate)
                busy <= 1'b1;
            else if (column_ready)
                busy <= 1'b0;

            if (evaluate)
                pending <= strip_hit;
            else if (emit)
                pending <= pending & ~lowest;
        end
    end

    // Hit selection
    always_comb begin
        lowest_index = 3'd0;
        emit_samples = 60'd0;
        for (int j = 0; j < 6; j++) begin
            lowest_index = lowest_index | ({3{lowest[j]}} & 3'(j));
            emit_samples = emit_samples | ({60{lowest[j]}} & column_samples[60*j +: 60]);
        end
    end

    assign strip_base = {1'b0, column_index, 2'b00} + {2'b00, column_index, 1'b0};
    assign emit_strip = strip_base + {6'd0, lowest_index};

    // Hit register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hit_valid <= 1'b0;
        else if (emit)
            hit_valid <= 1'b1;
        else if (hit_ready)
            hit_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            hit_tag <= column_tag;
            hit_strip <= emit_strip;
            hit_samples <= emit_samples;
        end
    end

    // Hits of the event
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hit_count <= 9'd0;
        else if (end_take)
            hit_count <= 9'd0;
        else if (emit)
            hit_count <= hit_count + 9'd1;
    end

    // End record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            end_valid <= 1'b0;
        else if (end_take)
            end_valid <= 1'b1;
        else if (end_ready)
            end_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (end_take) begin
            end_tag <= column_tag;
            end_hits <= hit_count;
            end_flags <= column_flags;
        end
    end

    assign idle = ~busy & ~hit_valid & ~end_valid;

    // The hit register holds the previous hit of the event while the next one
    // is loaded, so ascending order is checked at the load.
    hits_ascending: assert property (@(posedge clk) disable iff (!rst_n) (emit & (hit_count != 9'd0)) |-> (emit_strip > hit_strip));

endmodule
