// Reference model of the strip hit reconstructor's processing, one event at a time
`timescale 1ns/1ps

package shr_model_pkg;

  localparam int STRIPS = 384;
  localparam int SAMPLES = 6;
  localparam int BEATS = STRIPS * SAMPLES;
  localparam int GROUPS = 12;
  localparam int HYPOTHESES = 64;

  typedef struct packed {
    bit        last;
    bit [63:0] data;
  } record_t;

  function automatic int sat10(int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Unpacks a trailer into its fields for messages
  function automatic string describe(record_t record);
    if (record.last)
      return $sformatf("trailer tag %0d hits %0d sent %0d dropped %0d flags %b rest %h",
                       record.data[61:56], record.data[55:47], record.data[46:38],
                       record.data[37:29], record.data[28:25],
                       {record.data[63:62], record.data[24:0]});
    return $sformatf("cluster type %b tag %0d position %0d time %0d charge %0d size %0d chi2 %0d",
                     record.data[63:62], record.data[61:56], record.data[55:43],
                     record.data[42:37], record.data[36:21], record.data[20:16],
                     record.data[15:0]);
  endfunction

  class shr_model;

    // Tables and settings, as software wrote them
    bit [31:0] pedestal_word [512];
    bit [47:0] template_word [4][256];
    bit [31:0] threshold = 32'h0000_0C0C;
    bit [31:0] window = 32'h0000_3F00;
    bit [31:0] template_set = 32'h0;

    // One event in beat order
    bit [15:0] beat_data [BEATS];
    bit [2:0]  beat_user [BEATS];
    bit        beat_last [BEATS];

    // Intermediate values of the last event
    int x [STRIPS][SAMPLES];
    int y [STRIPS][SAMPLES];
    int common_mode [GROUPS][SAMPLES];
    int common_sum [GROUPS][SAMPLES];
    int common_count [GROUPS][SAMPLES];
    int zs_threshold [STRIPS];
    int cm_threshold [STRIPS];
    bit masked [STRIPS];
    bit is_hit [STRIPS];
    int score [STRIPS];
    int amplitude [STRIPS];
    int hypothesis [STRIPS];
    int chi2 [STRIPS];

    // Results of the last event
    bit [3:0] flags;
    int hits;
    int sent;
    int dropped;
    record_t records [$];

    function int coefficient(int set, int h, int sample);
      bit [47:0] word;
      bit [7:0] field;
      word = template_word[h % 4][16 * set + h / 4];
      field = word[8 * sample +: 8];
      return int'($signed(field));
    endfunction

    function void framing();
      int strip;
      flags = 4'b0;
      for (int n = 0; n < BEATS; n++) begin
        strip = n % STRIPS;
        if (beat_user[n][2] != (n == 0))
          flags[0] = 1'b1;
        if (beat_last[n] != (n == BEATS - 1))
          flags[1] = 1'b1;
        if (int'(beat_user[n][1:0]) != strip / 128)
          flags[2] = 1'b1;
        if (beat_data[n][15:10] != 6'b0)
          flags[3] = 1'b1;
      end
    endfunction

    function void correct();
      int zs_k;
      int cm_k;
      int noise;
      zs_k = int'(threshold[5:0]);
      cm_k = int'(threshold[13:8]);

      // pedestal and thresholds
      for (int i = 0; i < STRIPS; i++) begin
        noise = int'(pedestal_word[i][17:10]);
        masked[i] = pedestal_word[i][31];
        zs_threshold[i] = (zs_k * noise) >>> 2;
        if (zs_threshold[i] > 511)
          zs_threshold[i] = 511;
        cm_threshold[i] = (cm_k * noise) >>> 2;
        if (cm_threshold[i] > 511)
          cm_threshold[i] = 511;
        for (int s = 0; s < SAMPLES; s++)
          x[i][s] = sat10(int'(beat_data[STRIPS * s + i][9:0]) - int'(pedestal_word[i][9:0]));
      end

      // common mode per group and sample
      for (int c = 0; c < GROUPS; c++) begin
        for (int s = 0; s < SAMPLES; s++) begin
          common_sum[c][s] = 0;
          common_count[c][s] = 0;
        end
      end
      for (int i = 0; i < STRIPS; i++) begin
        for (int s = 0; s < SAMPLES; s++) begin
          if (!masked[i] && x[i][s] <= cm_threshold[i]) begin
            common_sum[i / 32][s] += x[i][s];
            common_count[i / 32][s]++;
          end
        end
      end
      for (int c = 0; c < GROUPS; c++)
        for (int s = 0; s < SAMPLES; s++)
          common_mode[c][s] = (common_count[c][s] == 0) ? 0 : common_sum[c][s] / common_count[c][s];

      // corrected samples
      for (int i = 0; i < STRIPS; i++)
        for (int s = 0; s < SAMPLES; s++)
          y[i][s] = masked[i] ? 0 : sat10(x[i][s] - common_mode[i / 32][s]);
    endfunction

    function bit passes(int i);
      int peak;
      bit over;
      peak = 0;
      for (int s = 1; s < SAMPLES; s++)
        if (y[i][s] > y[i][peak])
          peak = s;
      if (peak < 1 || peak > 4)
        return 1'b0;
      over = 1'b0;
      for (int s = 0; s <= 3; s++)
        if (y[i][s] > zs_threshold[i] && y[i][s + 1] > zs_threshold[i] && y[i][s + 2] > zs_threshold[i])
          over = 1'b1;
      return over;
    endfunction

    function void fit(int i);
      int set;
      int best;
      int best_h;
      int dot;
      longint energy;
      longint residual;
      set = int'(template_set[4 * (i / 128) +: 4]);
      best = 0;
      best_h = 0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        dot = 0;
        for (int s = 0; s < SAMPLES; s++)
          dot += y[i][s] * coefficient(set, h, s);
        if (h == 0 || dot > best) begin
          best = dot;
          best_h = h;
        end
      end
      energy = 0;
      for (int s = 0; s < SAMPLES; s++)
        energy += longint'(y[i][s]) * longint'(y[i][s]);
      residual = energy - ((longint'(best) * longint'(best)) >>> 14);
      if (residual < 0)
        residual = 0;
      if (residual > 65535)
        residual = 65535;
      score[i] = best;
      hypothesis[i] = best_h;
      amplitude[i] = clamp((best + 64) >>> 7, 0, 4095);
      chi2[i] = int'(residual);
    endfunction

    function void close_cluster(bit [5:0] tag, int first, int size, int charge, int moment, int timing,
                                int largest_chi2);
      int position;
      int cluster_time;
      record_t record;
      position = 16 * first + ((charge == 0) ? 0 : (16 * moment) / charge);
      cluster_time = (charge == 0) ? 0 : timing / charge;
      if (cluster_time >= int'(window[5:0]) && cluster_time <= int'(window[13:8])) begin
        record.last = 1'b0;
        record.data = {2'b01, tag, 13'(position), 6'(cluster_time), 16'(charge), 5'(size),
                       16'(largest_chi2)};
        records.push_back(record);
        sent++;
      end else begin
        dropped++;
      end
    endfunction

    function void cluster(bit [5:0] tag);
      bit open;
      int first;
      int last;
      int size;
      int charge;
      int moment;
      int timing;
      int largest_chi2;
      open = 1'b0;
      first = 0;
      last = 0;
      size = 0;
      charge = 0;
      moment = 0;
      timing = 0;
      largest_chi2 = 0;
      for (int i = 0; i < STRIPS; i++) begin
        if (!is_hit[i])
          continue;
        if (!(open && i == last + 1 && size < 16)) begin
          if (open)
            close_cluster(tag, first, size, charge, moment, timing, largest_chi2);
          open = 1'b1;
          first = i;
          size = 0;
          charge = 0;
          moment = 0;
          timing = 0;
          largest_chi2 = 0;
        end
        size++;
        charge += amplitude[i];
        moment += amplitude[i] * (i - first);
        timing += amplitude[i] * hypothesis[i];
        if (chi2[i] > largest_chi2)
          largest_chi2 = chi2[i];
        last = i;
      end
      if (open)
        close_cluster(tag, first, size, charge, moment, timing, largest_chi2);
    endfunction

    // Fills records with the event's cluster records and its trailer
    function void run(bit [5:0] tag);
      record_t trailer;
      records.delete();
      hits = 0;
      sent = 0;
      dropped = 0;
      framing();
      correct();
      for (int i = 0; i < STRIPS; i++) begin
        is_hit[i] = passes(i);
        score[i] = 0;
        hypothesis[i] = 0;
        amplitude[i] = 0;
        chi2[i] = 0;
        if (is_hit[i]) begin
          hits++;
          fit(i);
        end
      end
      cluster(tag);
      trailer.last = 1'b1;
      trailer.data = {2'b10, tag, 9'(hits), 9'(sent), 9'(dropped), flags, 25'b0};
      records.push_back(trailer);
    endfunction

  endclass

endpackage
