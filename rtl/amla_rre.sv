// Amla-RRE read-retry engine, top level
module amla_rre #(
  parameter int NUM_BINS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // West, ingest
  input  logic         ingest_valid,
  input  logic [127:0] ingest_data,
  input  logic [5:0]   ingest_die,
  input  logic [3:0]   ingest_plane,
  input  logic         ingest_last,
  input  logic [3:0]   ingest_parity,
  output logic         ingest_ready,

  // East, decoder
  output logic         decoder_valid,
  output logic [383:0] decoder_data,
  output logic [7:0]   decoder_beat,
  output logic [5:0]   decoder_die,
  output logic         decoder_error,
  input  logic         decoder_ready,

  // North and south, program-data bus
  input  logic [271:0] program_in,
  output logic [271:0] program_out,

  // North, register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // South, sequencer offset port
  output logic         offset_valid,
  output logic [5:0]   offset_die,
  output logic [15:0]  offset_center,
  output logic         offset_error,

  // Scan, with chains stitched into the netlist by the flow
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst;
  logic reg_rst;

  rre_reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .rst     (core_rst)
  );

  rre_reset_sync u_reg_reset_sync (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .rst     (reg_rst)
  );

  assign scan_out = 16'd0;

  // Program-data bus
  rre_program_bus u_program_bus (
    .clk         (core_clk),
    .program_in  (program_in),
    .program_out (program_out)
  );

  // Ingest
  logic         start_allow;
  logic         beat_valid;
  logic [11:0]  beat_index;
  logic [127:0] beat_data;
  logic         beat_end;
  logic         job_start;
  logic [5:0]   job_die;
  logic         job_error;

  rre_ingest u_ingest (
    .clk           (core_clk),
    .rst           (core_rst),
    .ingest_valid  (ingest_valid),
    .ingest_data   (ingest_data),
    .ingest_die    (ingest_die),
    .ingest_plane  (ingest_plane),
    .ingest_last   (ingest_last),
    .ingest_parity (ingest_parity),
    .ingest_ready  (ingest_ready),
    .start_allow   (start_allow),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_end      (beat_end),
    .job_start     (job_start),
    .job_die       (job_die),
    .job_error     (job_error)
  );

  // Plane writer and plane array
  logic          compare_ready;
  logic          read_allow;
  logic          read_issue;
  logic          pass_done;
  logic [9:0]    chip_enable;
  logic [9:0]    write_enable;
  logic [7:0]    address;
  logic [127:0]  write_data;
  logic          hist_valid;
  logic          hist_last;
  logic [2:0]    hist_interval;
  logic [127:0]  curr;
  logic          format_valid;
  logic [7:0]    format_beat;
  logic [5:0]    format_die;
  logic          format_error;
  logic [1279:0] plane_data;
  logic          plane_data_valid;

  rre_plane_writer u_plane_writer (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_end      (beat_end),
    .job_die       (job_die),
    .job_error     (job_error),
    .pass_start    (compare_ready),
    .read_allow    (read_allow),
    .read_issue    (read_issue),
    .pass_done     (pass_done),
    .chip_enable   (chip_enable),
    .write_enable  (write_enable),
    .address       (address),
    .write_data    (write_data),
    .hist_valid    (hist_valid),
    .hist_last     (hist_last),
    .hist_interval (hist_interval),
    .curr          (curr),
    .format_valid  (format_valid),
    .format_beat   (format_beat),
    .format_die    (format_die),
    .format_error  (format_error)
  );

  rre_plane_array u_plane_array (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .chip_enable      (chip_enable),
    .write_enable     (write_enable),
    .address          (address),
    .write_data       (write_data),
    .plane_data       (plane_data),
    .plane_data_valid (plane_data_valid)
  );

  // Bin classifier, shared by the histogram and the formatter
  logic [23:0]  job_bin_table;
  logic [383:0] lane_bin;

  rre_bin_classifier #(
    .NUM_BINS (NUM_BINS)
  ) u_bin_classifier (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .load      (plane_data_valid),
    .bin_table (job_bin_table),
    .lower     (plane_data[127:0]),
    .middle    (plane_data[255:128]),
    .upper     (plane_data[383:256]),
    .lane_bin  (lane_bin)
  );

  // Histogram
  logic [NUM_BINS*6*16-1:0] counts;
  logic                     histogram_done;

  rre_histogram #(
    .NUM_BINS (NUM_BINS)
  ) u_histogram (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .clear       (job_start),
    .in_valid    (hist_valid),
    .in_last     (hist_last),
    .in_interval (hist_interval),
    .plane_data  (plane_data),
    .curr        (curr),
    .lane_bin    (lane_bin),
    .counts      (counts),
    .done        (histogram_done)
  );

  // Valley search and tracking
  logic [15:0]           job_min_flips;
  logic [7:0]            job_sense_step;
  logic [1:0]            job_blend_shift;
  logic [63:0]           tracked_word;
  logic [NUM_BINS*8-1:0] compare_valley;
  logic [63:0]           new_word;
  logic                  word_write;
  logic [15:0]           center;
  logic                  offset_ready;

  rre_valley #(
    .NUM_BINS (NUM_BINS)
  ) u_valley (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .start          (histogram_done),
    .counts         (counts),
    .min_flips      (job_min_flips),
    .sense_step     (job_sense_step),
    .blend_shift    (job_blend_shift),
    .tracked_word   (tracked_word),
    .job_error      (job_error),
    .compare_valley (compare_valley),
    .compare_ready  (compare_ready),
    .new_word       (new_word),
    .word_write     (word_write),
    .center         (center),
    .offset_ready   (offset_ready)
  );

  // Merge formatter and decoder port
  logic drained;

  rre_formatter #(
    .NUM_BINS (NUM_BINS)
  ) u_formatter (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (format_valid),
    .in_beat        (format_beat),
    .in_die         (format_die),
    .in_error       (format_error),
    .plane_data     (plane_data),
    .lane_bin       (lane_bin),
    .compare_valley (compare_valley),
    .read_issue     (read_issue),
    .read_allow     (read_allow),
    .decoder_valid  (decoder_valid),
    .decoder_data   (decoder_data),
    .decoder_beat   (decoder_beat),
    .decoder_die    (decoder_die),
    .decoder_error  (decoder_error),
    .decoder_ready  (decoder_ready),
    .drained        (drained)
  );

  // Sequencer and offset port
  logic        clearing;
  logic        job_busy;
  logic        job_in_flight;
  logic        engine_read;
  logic [15:0] jobs_finished;
  logic [15:0] jobs_errored;
  logic [23:0] bin_table;
  logic [15:0] min_flips;
  logic [7:0]  sense_step;
  logic [1:0]  blend_shift;

  rre_sequencer u_sequencer (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .clearing        (clearing),
    .job_start       (job_start),
    .job_die         (job_die),
    .job_error       (job_error),
    .start_allow     (start_allow),
    .job_busy        (job_busy),
    .bin_table       (bin_table),
    .min_flips       (min_flips),
    .sense_step      (sense_step),
    .blend_shift     (blend_shift),
    .job_bin_table   (job_bin_table),
    .job_min_flips   (job_min_flips),
    .job_sense_step  (job_sense_step),
    .job_blend_shift (job_blend_shift),
    .engine_read     (engine_read),
    .valley_start    (histogram_done),
    .offset_ready    (offset_ready),
    .center          (center),
    .pass_done       (pass_done),
    .offset_valid    (offset_valid),
    .offset_die      (offset_die),
    .offset_center   (offset_center),
    .offset_error    (offset_error),
    .jobs_finished   (jobs_finished),
    .jobs_errored    (jobs_errored)
  );

  // Reference store
  logic        access_start;
  logic        access_write;
  logic [5:0]  access_die;
  logic        access_half;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  rre_reference u_reference (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .engine_die   (job_die),
    .engine_read  (engine_read),
    .tracked_word (tracked_word),
    .engine_write (word_write),
    .engine_word  (new_word),
    .access_start (access_start),
    .access_write (access_write),
    .access_die   (access_die),
    .access_half  (access_half),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // Registers and the crossing from reg_clk
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  // STATUS bit 1: a job is in flight from its first beat until its last
  // decoder beat is taken, which may be after the next job has started.
  assign job_in_flight = job_busy | ~drained;

  rre_registers #(
    .NUM_BINS (NUM_BINS)
  ) u_registers (
    .clk             (core_clk),
    .rst             (core_rst),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .clearing        (clearing),
    .job_in_flight   (job_in_flight),
    .jobs_finished   (jobs_finished),
    .jobs_errored    (jobs_errored),
    .bin_table       (bin_table),
    .min_flips       (min_flips),
    .sense_step      (sense_step),
    .blend_shift     (blend_shift),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_die      (access_die),
    .access_half     (access_half),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  rre_register_port u_register_port (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

endmodule
