// Strip hit reconstructor, top level

module shr (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Scan chains are stitched by the flow, which connects these ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [15:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // The fit result and the template memories are built for four lanes
  localparam int LANES = 4;
  localparam int UNITS = 11 + LANES;
  localparam int QUALIFY_UNIT = 10 + LANES;

  // Core reset
  logic rst_n;
  logic sync_rst_n;

  // Settings and status
  logic        run;
  logic [5:0]  zs_k;
  logic [5:0]  cm_k;
  logic [5:0]  window_low;
  logic [5:0]  window_high;
  logic [11:0] template_set;
  logic        counters_clear;
  logic        count_event;
  logic        count_hit;
  logic        count_cluster;
  logic        count_stall;
  logic        count_error;
  logic [5:0]  fit_latency_max;
  logic        input_active;
  logic        input_waiting;
  logic        output_blocked;
  logic [UNITS-1:0] unit_idle;

  // Input to pedestal
  logic        beat_valid;
  logic [8:0]  beat_strip;
  logic [2:0]  beat_sample;
  logic [9:0]  beat_adc;
  logic        beat_first;
  logic        beat_last;
  logic [5:0]  beat_tag;
  logic [3:0]  beat_flags;

  // Pedestal to common mode and writer
  logic        px_valid;
  logic [8:0]  px_strip;
  logic [2:0]  px_sample;
  logic [9:0]  px_value;
  logic        px_mask;
  logic        px_over;
  logic [8:0]  px_threshold;
  logic        px_first;
  logic        px_last;
  logic [5:0]  px_tag;
  logic [3:0]  px_flags;

  // Common mode to writer
  logic        cm_valid;
  logic [3:0]  cm_group;
  logic [2:0]  cm_sample;
  logic [9:0]  cm_value;
  logic        cm_last;

  // Bank hand-over
  logic        bank_free;
  logic        bank_full;
  logic        full_bank;
  logic [63:0] full_map;
  logic [5:0]  full_tag;
  logic [3:0]  full_flags;
  logic        bank_release;
  logic        release_bank;

  // Column qualifier
  logic [3:0]  final_count;
  logic        final_bank;
  logic [1:0]  write_next;
  logic        scan_active;
  logic        scan_which;
  logic [63:0] scan_remaining;
  logic        scan_start;
  logic [1:0]  read_next;
  logic        drop_valid;
  logic [63:0] drop_columns;
  logic        drop_bank;
  logic        qualify_wake;

  // Reader to zero suppression
  logic         column_valid;
  logic         column_ready;
  logic         column_end;
  logic [5:0]   column_index;
  logic [359:0] column_samples;
  logic [53:0]  column_threshold;
  logic [5:0]   column_tag;
  logic [3:0]   column_flags;

  // Zero suppression to hit queue and clustering
  logic        hit_valid;
  logic        hit_ready;
  logic [5:0]  hit_tag;
  logic [8:0]  hit_strip;
  logic [59:0] hit_samples;
  logic        end_valid;
  logic        end_ready;
  logic [5:0]  end_tag;
  logic [8:0]  end_hits;
  logic [3:0]  end_flags;

  // Hit queue to fit
  logic        queue_valid;
  logic        queue_pop;
  logic [5:0]  queue_tag;
  logic [8:0]  queue_strip;
  logic [59:0] queue_samples;
  logic        fit_start;
  logic [3:0]  fit_set;

  // Lanes
  logic [LANES-1:0]    lane_done;
  logic [21*LANES-1:0] lane_score;
  logic [4*LANES-1:0]  lane_index;
  logic [LANES-1:0]    template_select;
  logic [7:0]          template_address [LANES];
  logic [47:0]         template_read_data [LANES];

  // Fit result to clustering
  logic        result_valid;
  logic        result_ready;
  logic [5:0]  result_tag;
  logic [8:0]  result_strip;
  logic [11:0] result_amplitude;
  logic [5:0]  result_time;
  logic [15:0] result_chi2;

  // Clustering to output
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        record_last;

  // APB handshake
  logic        apb_request;
  logic [15:0] apb_address;
  logic [31:0] apb_write_data;
  logic        apb_write;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        core_error;

  // Unit clocks behind the coarse gates
  logic        clk_pedestal;
  logic        clk_common_mode;
  logic        clk_ct_write;
  logic        clk_ct_read;
  logic        clk_ct_qualify;
  logic        clk_zero_suppress;
  logic        clk_hit_queue;
  logic [LANES-1:0] clk_fit_lane;
  logic        clk_fit_result;
  logic        clk_cluster;
  logic        clk_output;

  // Memory users
  logic        ped_select;
  logic [8:0]  ped_address;
  logic [31:0] ped_read_data;
  logic        bank0_write_select;
  logic [8:0]  bank0_write_address;
  logic [63:0] bank0_write_data;
  logic [63:0] bank0_write_mask;
  logic        bank1_write_select;
  logic [8:0]  bank1_write_address;
  logic [63:0] bank1_write_data;
  logic [63:0] bank1_write_mask;
  logic        bank0_read_select;
  logic [8:0]  bank0_read_address;
  logic [63:0] bank0_read_data;
  logic        bank1_read_select;
  logic [8:0]  bank1_read_address;
  logic [63:0] bank1_read_data;
  logic        qualify0_read_select;
  logic [8:0]  qualify0_read_address;
  logic        qualify1_read_select;
  logic [8:0]  qualify1_read_address;
  logic        ped_table_select;
  logic [3:0]  template_table_select;
  logic        table_write;
  logic [8:0]  table_address;
  logic [47:0] table_write_data;
  logic [47:0] table_write_mask;

  assign scan_out = 8'd0;

  // Core reset
  // One synchronizer decides every core reset. The asynchronous clears and the APB slave take its output
  // through the scan bypass, while the synchronous clears and the gate enables' reset terms take it without,
  // so that a pulse shorter than a cycle with scan_mode high still clears them (design review row S16).
  shr_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (rst_n),
    .rst_n_sync (sync_rst_n)
  );

  // Coarse clock gates
  // Each unit's clock runs while the unit holds work or while its input offers some. A unit only changes
  // state on such a cycle, so gating it elsewhere saves the tree below the unit's fine gates at idle and
  // partial load. The units that drive macro inputs from synchronously reset flops also clock during a core
  // reset, so that those flops clear.
  shr_clock_gate u_gate_pedestal (
    .clk         (clk_core),
    .enable      (beat_valid | ~unit_idle[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_pedestal)
  );

  shr_clock_gate u_gate_common_mode (
    .clk         (clk_core),
    .enable      (px_valid | ~unit_idle[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_common_mode)
  );

  shr_clock_gate u_gate_ct_write (
    .clk         (clk_core),
    .enable      (px_valid | cm_valid | bank_release | ~unit_idle[3] | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ct_write)
  );

  shr_clock_gate u_gate_ct_read (
    .clk         (clk_core),
    .enable      (bank_full | ~unit_idle[4] | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ct_read)
  );

  shr_clock_gate u_gate_ct_qualify (
    .clk         (clk_core),
    .enable      (qualify_wake | bank_full | scan_start | ~unit_idle[QUALIFY_UNIT] | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ct_qualify)
  );

  shr_clock_gate u_gate_zero_suppress (
    .clk         (clk_core),
    .enable      (column_valid | ~unit_idle[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_zero_suppress)
  );

  // The queue's registers change only on a push or a pop
  shr_clock_gate u_gate_hit_queue (
    .clk         (clk_core),
    .enable      ((hit_valid & hit_ready) | queue_pop),
    .test_enable (scan_en),
    .gated_clk   (clk_hit_queue)
  );

  shr_clock_gate u_gate_fit_lane0 (
    .clk         (clk_core),
    .enable      (fit_start | ~unit_idle[10] | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fit_lane[0])
  );

  shr_clock_gate u_gate_fit_lane1 (
    .clk         (clk_core),
    .enable      (fit_start | ~unit_idle[11] | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fit_lane[1])
  );

  shr_clock_gate u_gate_fit_lane2 (
    .clk         (clk_core),
    .enable      (fit_start | ~unit_idle[12] | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fit_lane[2])
  );

  shr_clock_gate u_gate_fit_lane3 (
    .clk         (clk_core),
    .enable      (fit_start | ~unit_idle[13] | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fit_lane[3])
  );

  shr_clock_gate u_gate_fit_result (
    .clk         (clk_core),
    .enable      (queue_valid | counters_clear | count_hit | ~unit_idle[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_fit_result)
  );

  shr_clock_gate u_gate_cluster (
    .clk         (clk_core),
    .enable      (result_valid | end_valid | ~unit_idle[8]),
    .test_enable (scan_en),
    .gated_clk   (clk_cluster)
  );

  shr_clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (record_valid | ~unit_idle[9]),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // Input
  shr_input u_input (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .sync_rst_n    (sync_rst_n),
    .run           (run),
    .bank_free     (bank_free),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_strip    (beat_strip),
    .beat_sample   (beat_sample),
    .beat_adc      (beat_adc),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_tag      (beat_tag),
    .beat_flags    (beat_flags),
    .count_stall   (count_stall),
    .count_error   (count_error),
    .input_active  (input_active),
    .input_waiting (input_waiting),
    .idle          (unit_idle[0])
  );

  // Pedestal
  shr_pedestal u_pedestal (
    .clk           (clk_pedestal),
    .rst_n         (rst_n),
    .sync_rst_n    (sync_rst_n),
    .zs_k          (zs_k),
    .cm_k          (cm_k),
    .beat_valid    (beat_valid),
    .beat_strip    (beat_strip),
    .beat_sample   (beat_sample),
    .beat_adc      (beat_adc),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_tag      (beat_tag),
    .beat_flags    (beat_flags),
    .ped_select    (ped_select),
    .ped_address   (ped_address),
    .ped_read_data (ped_read_data),
    .px_valid      (px_valid),
    .px_strip      (px_strip),
    .px_sample     (px_sample),
    .px_value      (px_value),
    .px_mask       (px_mask),
    .px_over       (px_over),
    .px_threshold  (px_threshold),
    .px_first      (px_first),
    .px_last       (px_last),
    .px_tag        (px_tag),
    .px_flags      (px_flags),
    .idle          (unit_idle[1])
  );

  // Common mode
  shr_common_mode u_common_mode (
    .clk       (clk_common_mode),
    .rst_n     (rst_n),
    .px_valid  (px_valid),
    .px_strip  (px_strip),
    .px_sample (px_sample),
    .px_value  (px_value),
    .px_mask   (px_mask),
    .px_over   (px_over),
    .cm_valid  (cm_valid),
    .cm_group  (cm_group),
    .cm_sample (cm_sample),
    .cm_value  (cm_value),
    .cm_last   (cm_last),
    .idle      (unit_idle[2])
  );

  // Corner-turn writer
  shr_ct_write u_ct_write (
    .clk                 (clk_ct_write),
    .rst_n               (rst_n),
    .sync_rst_n          (sync_rst_n),
    .px_valid            (px_valid),
    .px_strip            (px_strip),
    .px_sample           (px_sample),
    .px_value            (px_value),
    .px_mask             (px_mask),
    .px_threshold        (px_threshold),
    .px_first            (px_first),
    .px_last             (px_last),
    .px_tag              (px_tag),
    .px_flags            (px_flags),
    .cm_valid            (cm_valid),
    .cm_group            (cm_group),
    .cm_sample           (cm_sample),
    .cm_value            (cm_value),
    .cm_last             (cm_last),
    .bank0_write_select  (bank0_write_select),
    .bank0_write_address (bank0_write_address),
    .bank0_write_data    (bank0_write_data),
    .bank0_write_mask    (bank0_write_mask),
    .bank1_write_select  (bank1_write_select),
    .bank1_write_address (bank1_write_address),
    .bank1_write_data    (bank1_write_data),
    .bank1_write_mask    (bank1_write_mask),
    .bank_free           (bank_free),
    .bank_full           (bank_full),
    .full_bank           (full_bank),
    .full_map            (full_map),
    .full_tag            (full_tag),
    .full_flags          (full_flags),
    .bank_release        (bank_release),
    .release_bank        (release_bank),
    .final_count         (final_count),
    .final_bank          (final_bank),
    .write_next          (write_next),
    .drop_valid          (drop_valid),
    .drop_columns        (drop_columns),
    .drop_bank           (drop_bank),
    .idle                (unit_idle[3])
  );

  // Corner-turn reader
  shr_ct_read u_ct_read (
    .clk                (clk_ct_read),
    .rst_n              (rst_n),
    .sync_rst_n         (sync_rst_n),
    .bank_full          (bank_full),
    .full_bank          (full_bank),
    .full_map           (full_map),
    .full_tag           (full_tag),
    .full_flags         (full_flags),
    .bank_release       (bank_release),
    .release_bank       (release_bank),
    .bank0_read_select  (bank0_read_select),
    .bank0_read_address (bank0_read_address),
    .bank0_read_data    (bank0_read_data),
    .bank1_read_select  (bank1_read_select),
    .bank1_read_address (bank1_read_address),
    .bank1_read_data    (bank1_read_data),
    .column_valid       (column_valid),
    .column_ready       (column_ready),
    .column_end         (column_end),
    .column_index       (column_index),
    .column_samples     (column_samples),
    .column_threshold   (column_threshold),
    .column_tag         (column_tag),
    .column_flags       (column_flags),
    .scan_active        (scan_active),
    .scan_which         (scan_which),
    .scan_remaining     (scan_remaining),
    .scan_start         (scan_start),
    .read_next          (read_next),
    .drop_valid         (drop_valid),
    .drop_columns       (drop_columns),
    .drop_bank          (drop_bank),
    .idle               (unit_idle[4])
  );

  // Column qualifier
  shr_ct_qualify u_ct_qualify (
    .clk                (clk_ct_qualify),
    .rst_n              (rst_n),
    .sync_rst_n         (sync_rst_n),
    .final_count        (final_count),
    .final_bank         (final_bank),
    .write_map          (full_map),
    .write_next         (write_next),
    .bank_full          (bank_full),
    .scan_valid         (scan_active),
    .scan_bank          (scan_which),
    .scan_map           (scan_remaining),
    .scan_start         (scan_start),
    .read_next          (read_next),
    .drop_valid         (drop_valid),
    .drop_columns       (drop_columns),
    .drop_bank          (drop_bank),
    .bank0_read_select  (qualify0_read_select),
    .bank0_read_address (qualify0_read_address),
    .bank0_read_data    (bank0_read_data),
    .bank1_read_select  (qualify1_read_select),
    .bank1_read_address (qualify1_read_address),
    .bank1_read_data    (bank1_read_data),
    .wake               (qualify_wake),
    .idle               (unit_idle[QUALIFY_UNIT])
  );

  // Zero suppression
  shr_zero_suppress u_zero_suppress (
    .clk              (clk_zero_suppress),
    .rst_n            (rst_n),
    .column_valid     (column_valid),
    .column_ready     (column_ready),
    .column_end       (column_end),
    .column_index     (column_index),
    .column_samples   (column_samples),
    .column_threshold (column_threshold),
    .column_tag       (column_tag),
    .column_flags     (column_flags),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_tag          (hit_tag),
    .hit_strip        (hit_strip),
    .hit_samples      (hit_samples),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_tag          (end_tag),
    .end_hits         (end_hits),
    .end_flags        (end_flags),
    .idle             (unit_idle[5])
  );

  // Hit queue
  shr_hit_queue u_hit_queue (
    .clk           (clk_hit_queue),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_tag       (hit_tag),
    .hit_strip     (hit_strip),
    .hit_samples   (hit_samples),
    .queue_valid   (queue_valid),
    .queue_pop     (queue_pop),
    .queue_tag     (queue_tag),
    .queue_strip   (queue_strip),
    .queue_samples (queue_samples),
    .idle          (unit_idle[6])
  );

  // Fit lanes
  shr_fit_lane #(
    .LANE (0)
  ) u_fit_lane0 (
    .clk                (clk_fit_lane[0]),
    .rst_n              (rst_n),
    .sync_rst_n         (sync_rst_n),
    .fit_start          (fit_start),
    .fit_set            (fit_set),
    .queue_samples      (queue_samples),
    .template_select    (template_select[0]),
    .template_address   (template_address[0]),
    .template_read_data (template_read_data[0]),
    .lane_done          (lane_done[0]),
    .lane_score         (lane_score[20:0]),
    .lane_index         (lane_index[3:0]),
    .idle               (unit_idle[10])
  );

  shr_fit_lane #(
    .LANE (1)
  ) u_fit_lane1 (
    .clk                (clk_fit_lane[1]),
    .rst_n              (rst_n),
    .sync_rst_n         (sync_rst_n),
    .fit_start          (fit_start),
    .fit_set            (fit_set),
    .queue_samples      (queue_samples),
    .template_select    (template_select[1]),
    .template_address   (template_address[1]),
    .template_read_data (template_read_data[1]),
    .lane_done          (lane_done[1]),
    .lane_score         (lane_score[41:21]),
    .lane_index         (lane_index[7:4]),
    .idle               (unit_idle[11])
  );

  shr_fit_lane #(
    .LANE (2)
  ) u_fit_lane2 (
    .clk                (clk_fit_lane[2]),
    .rst_n              (rst_n),
    .sync_rst_n         (sync_rst_n),
    .fit_start          (fit_start),
    .fit_set            (fit_set),
    .queue_samples      (queue_samples),
    .template_select    (template_select[2]),
    .template_address   (template_address[2]),
    .template_read_data (template_read_data[2]),
    .lane_done          (lane_done[2]),
    .lane_score         (lane_score[62:42]),
    .lane_index         (lane_index[11:8]),
    .idle               (unit_idle[12])
  );

  shr_fit_lane #(
    .LANE (3)
  ) u_fit_lane3 (
    .clk                (clk_fit_lane[3]),
    .rst_n              (rst_n),
    .sync_rst_n         (sync_rst_n),
    .fit_start          (fit_start),
    .fit_set            (fit_set),
    .queue_samples      (queue_samples),
    .template_select    (template_select[3]),
    .template_address   (template_address[3]),
    .template_read_data (template_read_data[3]),
    .lane_done          (lane_done[3]),
    .lane_score         (lane_score[83:63]),
    .lane_index         (lane_index[15:12]),
    .idle               (unit_idle[13])
  );

  // Fit result
  shr_fit_result u_fit_result (
    .clk              (clk_fit_result),
    .rst_n            (rst_n),
    .template_set     (template_set),
    .queue_valid      (queue_valid),
    .queue_pop        (queue_pop),
    .queue_tag        (queue_tag),
    .queue_strip      (queue_strip),
    .queue_samples    (queue_samples),
    .fit_start        (fit_start),
    .fit_set          (fit_set),
    .lane_done        (lane_done),
    .lane_score       (lane_score),
    .lane_index       (lane_index),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_tag       (result_tag),
    .result_strip     (result_strip),
    .result_amplitude (result_amplitude),
    .result_time      (result_time),
    .result_chi2      (result_chi2),
    .count_hit        (count_hit),
    .counters_clear   (counters_clear),
    .fit_latency_max  (fit_latency_max),
    .idle             (unit_idle[7])
  );

  // Clustering
  shr_cluster u_cluster (
    .clk              (clk_cluster),
    .rst_n            (rst_n),
    .window_low       (window_low),
    .window_high      (window_high),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_tag       (result_tag),
    .result_strip     (result_strip),
    .result_amplitude (result_amplitude),
    .result_time      (result_time),
    .result_chi2      (result_chi2),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_tag          (end_tag),
    .end_hits         (end_hits),
    .end_flags        (end_flags),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_data      (record_data),
    .record_last      (record_last),
    .count_cluster    (count_cluster),
    .count_event      (count_event),
    .idle             (unit_idle[8])
  );

  // Output
  shr_output u_output (
    .clk            (clk_output),
    .rst_n          (rst_n),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_data    (record_data),
    .record_last    (record_last),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .output_blocked (output_blocked),
    .idle           (unit_idle[9])
  );

  // APB slave
  shr_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .core_rst_n     (rst_n),
    .scan_mode      (scan_mode),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_request    (apb_request),
    .apb_address    (apb_address),
    .apb_write_data (apb_write_data),
    .apb_write      (apb_write),
    .core_ack       (core_ack),
    .core_read_data (core_read_data),
    .core_error     (core_error)
  );

  // Registers
  shr_regs #(
    .UNITS (UNITS)
  ) u_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .sync_rst_n            (sync_rst_n),
    .apb_request           (apb_request),
    .apb_address           (apb_address),
    .apb_write_data        (apb_write_data),
    .apb_write             (apb_write),
    .core_ack              (core_ack),
    .core_read_data        (core_read_data),
    .core_error            (core_error),
    .run                   (run),
    .zs_k                  (zs_k),
    .cm_k                  (cm_k),
    .window_low            (window_low),
    .window_high           (window_high),
    .template_set          (template_set),
    .counters_clear        (counters_clear),
    .count_event           (count_event),
    .count_hit             (count_hit),
    .count_cluster         (count_cluster),
    .count_stall           (count_stall),
    .count_error           (count_error),
    .fit_latency_max       (fit_latency_max),
    .input_active          (input_active),
    .input_waiting         (input_waiting),
    .output_blocked        (output_blocked),
    .unit_idle             (unit_idle),
    .ped_table_select      (ped_table_select),
    .template_table_select (template_table_select),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_write_mask      (table_write_mask),
    .ped_read_data         (ped_read_data),
    .template0_read_data   (template_read_data[0]),
    .template1_read_data   (template_read_data[1]),
    .template2_read_data   (template_read_data[2]),
    .template3_read_data   (template_read_data[3])
  );

  // Pedestal table
  // Every user drives zeros while its select is low, so the requests of one macro are joined with an OR.
  // SHR_MEMORY_PAIRS builds the table and both banks from pairs of 256-word macros, which read in about
  // 1.3 ns less at the slow corner, for the 150 MHz derivative.
`ifdef SHR_MEMORY_PAIRS
  shr_sram_pair_512x32 u_ped_table (
`else
  shr_sram_512x32 u_ped_table (
`endif
    .clk        (clk_core),
    .scan_en    (scan_en),
    .select     (ped_select | ped_table_select),
    .write      (table_write & ped_table_select),
    .address    (ped_address | table_address),
    .write_data (table_write_data[31:0]),
    .write_mask (table_write_mask[31:0]),
    .read_data  (ped_read_data)
  );

  // Corner-turn banks
`ifdef SHR_MEMORY_PAIRS
  shr_sram_pair_512x64 u_ct_bank0 (
`else
  shr_sram_512x64 u_ct_bank0 (
`endif
    .clk        (clk_core),
    .scan_en    (scan_en),
    .select     (bank0_write_select | bank0_read_select | qualify0_read_select),
    .write      (bank0_write_select),
    .address    (bank0_write_address | bank0_read_address | qualify0_read_address),
    .write_data (bank0_write_data),
    .write_mask (bank0_write_mask),
    .read_data  (bank0_read_data)
  );

`ifdef SHR_MEMORY_PAIRS
  shr_sram_pair_512x64 u_ct_bank1 (
`else
  shr_sram_512x64 u_ct_bank1 (
`endif
    .clk        (clk_core),
    .scan_en    (scan_en),
    .select     (bank1_write_select | bank1_read_select | qualify1_read_select),
    .write      (bank1_write_select),
    .address    (bank1_write_address | bank1_read_address | qualify1_read_address),
    .write_data (bank1_write_data),
    .write_mask (bank1_write_mask),
    .read_data  (bank1_read_data)
  );

  // Template memories, one per lane
  shr_sram_256x48 u_template0 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .select     (template_select[0] | template_table_select[0]),
    .write      (table_write & template_table_select[0]),
    .address    (template_address[0] | table_address[7:0]),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (template_read_data[0])
  );

  shr_sram_256x48 u_template1 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .select     (template_select[1] | template_table_select[1]),
    .write      (table_write & template_table_select[1]),
    .address    (template_address[1] | table_address[7:0]),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (template_read_data[1])
  );

  shr_sram_256x48 u_template2 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .select     (template_select[2] | template_table_select[2]),
    .write      (table_write & template_table_select[2]),
    .address    (template_address[2] | table_address[7:0]),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (template_read_data[2])
  );

  shr_sram_256x48 u_template3 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .select     (template_select[3] | template_table_select[3]),
    .write      (table_write & template_table_select[3]),
    .address    (template_address[3] | table_address[7:0]),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (template_read_data[3])
  );

endmodule
