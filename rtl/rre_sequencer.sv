// Job sequencer. A job runs from its first beat, through the histogram and the
// valley search, to the output pass, and the next job may start only once the
// pass has issued its last read, that read's beat has left the classifier and
// the valley compare, and the offset update and reference write-back are out.
// Beats still waiting for the decoder stay in the formatter's buffer. It also
// takes the job settings snapshot, drives the offset port and counts finished
// and errored jobs.
module rre_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        clearing,
  input  logic        job_start,
  input  logic [5:0]  job_die,
  input  logic        job_error,
  output logic        start_allow,
  output logic        job_busy,

  // Job settings
  input  logic [23:0] bin_table,
  input  logic [15:0] min_flips,
  input  logic [7:0]  sense_step,
  input  logic [1:0]  blend_shift,
  output logic [23:0] job_bin_table,
  output logic [15:0] job_min_flips,
  output logic [7:0]  job_sense_step,
  output logic [1:0]  job_blend_shift,

  // Reference read for the job die
  output logic        engine_read,

  // Valley search and output pass
  input  logic        valley_start,
  input  logic        offset_ready,
  input  logic [15:0] center,
  input  logic        pass_done,

  // Offset port
  output logic        offset_valid,
  output logic [5:0]  offset_die,
  output logic [15:0] offset_center,
  output logic        offset_error,

  output logic [15:0] jobs_finished,
  output logic [15:0] jobs_errored
);

  // Job phases
  logic pass_issued;
  logic pass_settled;
  logic offset_sent;
  logic job_release;
  logic busy_next;

  // pass_settled is high from the third cycle after the last read. The next
  // job's first beat is taken two cycles after the release at the earliest and
  // its snapshot a cycle later, when the last read's beat has left the
  // classifier (two cycles after the read) and the valley compare (three).
  assign job_release = pass_settled & offset_sent;
  assign busy_next = job_start | (job_busy & ~job_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_busy <= 1'b0;
      start_allow <= 1'b0;
      pass_issued <= 1'b0;
      pass_settled <= 1'b0;
      offset_sent <= 1'b0;
    end else begin
      job_busy <= busy_next;
      start_allow <= ~clearing & ~busy_next;
      if (job_start) begin
        pass_issued <= 1'b0;
        pass_settled <= 1'b0;
        offset_sent <= 1'b0;
      end else begin
        pass_issued <= pass_issued | pass_done;
        pass_settled <= pass_issued;
        offset_sent <= offset_sent | offset_ready;
      end
    end
  end

  // Reference read, the cycle after the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_read <= 1'b0;
    end else begin
      engine_read <= job_start;
    end
  end

  // Settings snapshot
  logic snapshot_clk;

  rre_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    job_bin_table <= bin_table;
    job_min_flips <= min_flips;
    job_sense_step <= sense_step;
    job_blend_shift <= blend_shift;
  end

  // Offset port. The valley search's own output registers drive the valid and
  // the center, to keep the last sense beat within 16 cycles of the update. Die
  // and error flag are final once the histogram is done.
  assign offset_valid = offset_ready & ~rst;
  assign offset_center = center;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_die <= 6'd0;
      offset_error <= 1'b0;
    end else if (valley_start) begin
      offset_die <= job_die;
      offset_error <= job_error;
    end
  end

  // Job counters
  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_finished <= 16'd0;
      jobs_errored <= 16'd0;
    end else if (offset_ready) begin
      jobs_finished <= jobs_finished + 16'd1;
      jobs_errored <= jobs_errored + {15'd0, job_error};
    end
  end

endmodule
