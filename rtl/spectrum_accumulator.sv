// Spectrum accumulator top level.
module spectrum_accumulator #(
  parameter int NUM_BINS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        spec_tvalid,
  output logic        spec_tready,
  input  logic [63:0] spec_tdata,
  input  logic        spec_tlast,
  input  logic [31:0] spec_tuser,

  input  logic        meta_valid,
  output logic        meta_ready,
  input  logic [95:0] meta_data,

  output logic        readout_tvalid,
  input  logic        readout_tready,
  output logic [63:0] readout_tdata,
  output logic        readout_tlast,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  // Each reset is asserted at once only in its own domain. The APB interface sees rst_n
  // through a plain synchronizer, so the handshake never changes between clock edges.
  logic core_rst_n;
  logic apb_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // SCAN
  // The chains are stitched by the flow.
  assign scan_out = 8'd0;

  // APB SIDE
  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  apb_interface u_apb_interface (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .rst_n          (rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // REGISTERS
  logic        enable;
  logic [7:0]  roi_length;
  logic [23:0] cal_c0;
  logic [23:0] cal_c1;
  logic [15:0] cal_c2;
  logic [25:0] bin_origin;
  logic [15:0] bin_scale;
  logic [15:0] shot_limit;
  logic [15:0] id_window;
  logic        roi_written;
  logic        readout_pending;
  logic        readout_started;
  logic        status_idle;
  logic        status_active;
  logic        status_frame_open;
  logic        status_clearing;
  logic        status_readout_busy;
  logic [7:0]  count_event;

  register_file #(
    .NUM_BINS (NUM_BINS)
  ) u_register_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_addr        (request_addr),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .enable              (enable),
    .roi_length          (roi_length),
    .cal_c0              (cal_c0),
    .cal_c1              (cal_c1),
    .cal_c2              (cal_c2),
    .bin_origin          (bin_origin),
    .bin_scale           (bin_scale),
    .shot_limit          (shot_limit),
    .id_window           (id_window),
    .roi_written         (roi_written),
    .readout_pending     (readout_pending),
    .readout_started     (readout_started),
    .status_idle         (status_idle),
    .status_active       (status_active),
    .status_frame_open   (status_frame_open),
    .status_clearing     (status_clearing),
    .status_readout_busy (status_readout_busy),
    .count_event         (count_event)
  );

  // CONTROL
  logic       slot;
  logic       fill_start;
  logic       clear_all;
  logic [3:0] lane_fill_busy;
  logic [3:0] lane_busy;
  logic       input_open;
  logic       input_finish;
  logic       metadata_empty;
  logic       spectrum_idle;
  logic       pair_enable;
  logic       flush_words;
  logic       flush_frames;
  logic       frame_open;
  logic       matcher_cmd_valid;
  logic [9:0] matcher_cmd_addr;
  logic       readout_start;
  logic       readout_busy;
  logic       sequencer_cmd_valid;
  logic [9:0] sequencer_cmd_addr;
  logic       lane_cmd_valid;
  logic       lane_cmd_clear;
  logic [9:0] lane_cmd_addr;

  accumulator_control u_accumulator_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .enable              (enable),
    .roi_written         (roi_written),
    .readout_pending     (readout_pending),
    .readout_started     (readout_started),
    .status_idle         (status_idle),
    .status_active       (status_active),
    .status_frame_open   (status_frame_open),
    .status_clearing     (status_clearing),
    .status_readout_busy (status_readout_busy),
    .slot                (slot),
    .fill_start          (fill_start),
    .clear_all           (clear_all),
    .lane_fill_busy      (lane_fill_busy),
    .lane_busy           (lane_busy),
    .input_open          (input_open),
    .input_finish        (input_finish),
    .metadata_empty      (metadata_empty),
    .spectrum_idle       (spectrum_idle),
    .pair_enable         (pair_enable),
    .flush_words         (flush_words),
    .flush_frames        (flush_frames),
    .frame_open          (frame_open),
    .matcher_cmd_valid   (matcher_cmd_valid),
    .matcher_cmd_addr    (matcher_cmd_addr),
    .readout_start       (readout_start),
    .readout_busy        (readout_busy),
    .sequencer_cmd_valid (sequencer_cmd_valid),
    .sequencer_cmd_addr  (sequencer_cmd_addr),
    .lane_cmd_valid      (lane_cmd_valid),
    .lane_cmd_clear      (lane_cmd_clear),
    .lane_cmd_addr       (lane_cmd_addr)
  );

  // METADATA PATH
  logic        word_valid;
  logic [95:0] word;
  logic        queue_pop;
  logic        queue_valid;
  logic [31:0] queue_id;
  logic [4:0]  queue_bin;
  logic [25:0] queue_delay;
  logic        queue_out_of_range;

  metadata_input u_metadata_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .meta_valid (meta_valid),
    .meta_ready (meta_ready),
    .meta_data  (meta_data),
    .input_open (input_open),
    .empty      (metadata_empty),
    .word_valid (word_valid),
    .word       (word),
    .queue_pop  (queue_pop)
  );

  delay_correction #(
    .NUM_BINS (NUM_BINS)
  ) u_delay_correction (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cal_c0             (cal_c0),
    .cal_c1             (cal_c1),
    .cal_c2             (cal_c2),
    .bin_origin         (bin_origin),
    .bin_scale          (bin_scale),
    .word_valid         (word_valid),
    .word               (word),
    .queue_pop          (queue_pop),
    .queue_valid        (queue_valid),
    .queue_id           (queue_id),
    .queue_bin          (queue_bin),
    .queue_delay        (queue_delay),
    .queue_out_of_range (queue_out_of_range)
  );

  // SPECTRUM PATH
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [4:0]  beat_row;
  logic        beat_in_roi;
  logic        beat_error;
  logic [31:0] beat_id;

  spectrum_input u_spectrum_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .spec_tvalid  (spec_tvalid),
    .spec_tready  (spec_tready),
    .spec_tdata   (spec_tdata),
    .spec_tlast   (spec_tlast),
    .spec_tuser   (spec_tuser),
    .row_count    (roi_length[7:2]),
    .input_open   (input_open),
    .input_finish (input_finish),
    .idle         (spectrum_idle),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_row     (beat_row),
    .beat_in_roi  (beat_in_roi),
    .beat_error   (beat_error),
    .beat_id      (beat_id)
  );

  // PAIRING
  logic [63:0]         cmd_sample;
  logic [NUM_BINS-1:0] bin_full;
  logic                add_valid;
  logic [4:0]          add_bin;
  logic [25:0]         add_delay;

  shot_matcher #(
    .NUM_BINS (NUM_BINS)
  ) u_shot_matcher (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slot               (slot),
    .pair_enable        (pair_enable),
    .flush_words        (flush_words),
    .flush_frames       (flush_frames),
    .id_window          (id_window),
    .frame_open         (frame_open),
    .queue_valid        (queue_valid),
    .queue_id           (queue_id),
    .queue_bin          (queue_bin),
    .queue_delay        (queue_delay),
    .queue_out_of_range (queue_out_of_range),
    .queue_pop          (queue_pop),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_row           (beat_row),
    .beat_in_roi        (beat_in_roi),
    .beat_error         (beat_error),
    .beat_id            (beat_id),
    .cmd_valid          (matcher_cmd_valid),
    .cmd_addr           (matcher_cmd_addr),
    .cmd_sample         (cmd_sample),
    .bin_full           (bin_full),
    .add_valid          (add_valid),
    .add_bin            (add_bin),
    .add_delay          (add_delay),
    .count_event        (count_event)
  );

  // LANES
  logic [3:0]  lane_read_valid;
  logic [31:0] lane_read_sum [4];
  logic [47:0] lane_read_square [4];

  accumulator_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot        (slot),
    .cmd_valid   (lane_cmd_valid),
    .cmd_clear   (lane_cmd_clear),
    .cmd_addr    (lane_cmd_addr),
    .cmd_sample  (cmd_sample[15:0]),
    .fill_start  (fill_start),
    .fill_busy   (lane_fill_busy[0]),
    .read_valid  (lane_read_valid[0]),
    .read_sum    (lane_read_sum[0]),
    .read_square (lane_read_square[0]),
    .busy        (lane_busy[0])
  );

  accumulator_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot        (slot),
    .cmd_valid   (lane_cmd_valid),
    .cmd_clear   (lane_cmd_clear),
    .cmd_addr    (lane_cmd_addr),
    .cmd_sample  (cmd_sample[31:16]),
    .fill_start  (fill_start),
    .fill_busy   (lane_fill_busy[1]),
    .read_valid  (lane_read_valid[1]),
    .read_sum    (lane_read_sum[1]),
    .read_square (lane_read_square[1]),
    .busy        (lane_busy[1])
  );

  accumulator_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot        (slot),
    .cmd_valid   (lane_cmd_valid),
    .cmd_clear   (lane_cmd_clear),
    .cmd_addr    (lane_cmd_addr),
    .cmd_sample  (cmd_sample[47:32]),
    .fill_start  (fill_start),
    .fill_busy   (lane_fill_busy[2]),
    .read_valid  (lane_read_valid[2]),
    .read_sum    (lane_read_sum[2]),
    .read_square (lane_read_square[2]),
    .busy        (lane_busy[2])
  );

  accumulator_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot        (slot),
    .cmd_valid   (lane_cmd_valid),
    .cmd_clear   (lane_cmd_clear),
    .cmd_addr    (lane_cmd_addr),
    .cmd_sample  (cmd_sample[63:48]),
    .fill_start  (fill_start),
    .fill_busy   (lane_fill_busy[3]),
    .read_valid  (lane_read_valid[3]),
    .read_sum    (lane_read_sum[3]),
    .read_square (lane_read_square[3]),
    .busy        (lane_busy[3])
  );

  // BIN STATISTICS
  logic        stat_read_clear;
  logic [4:0]  stat_read_bin;
  logic [15:0] stat_count;
  logic [41:0] stat_delay_sum;

  bin_statistics #(
    .NUM_BINS (NUM_BINS)
  ) u_bin_statistics (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .add_valid      (add_valid),
    .add_bin        (add_bin),
    .add_delay      (add_delay),
    .shot_limit     (shot_limit),
    .bin_full       (bin_full),
    .clear_all      (clear_all),
    .read_clear     (stat_read_clear),
    .read_bin       (stat_read_bin),
    .read_count     (stat_count),
    .read_delay_sum (stat_delay_sum)
  );

  // READOUT
  readout_sequencer #(
    .NUM_BINS (NUM_BINS)
  ) u_readout_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (readout_start),
    .row_count        (roi_length[7:2]),
    .busy             (readout_busy),
    .slot             (slot),
    .cmd_valid        (sequencer_cmd_valid),
    .cmd_addr         (sequencer_cmd_addr),
    .lane_read_valid  (lane_read_valid),
    .lane_read_sum    (lane_read_sum),
    .lane_read_square (lane_read_square),
    .stat_read_clear  (stat_read_clear),
    .stat_read_bin    (stat_read_bin),
    .stat_count       (stat_count),
    .stat_delay_sum   (stat_delay_sum),
    .readout_tvalid   (readout_tvalid),
    .readout_tready   (readout_tready),
    .readout_tdata    (readout_tdata),
    .readout_tlast    (readout_tlast)
  );

endmodule
