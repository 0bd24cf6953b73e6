// Ingest port. A beat taken into the port registers goes on to the plane
// writer in the next cycle, since ready is only high while the engine can take
// that beat. Framing counts beats from the first beat of a job and checks plane
// order, ingest_last, die and parity. After a plane-order error the beats up to
// the next ingest_last are taken and dropped, which realigns to codewords.
module rre_ingest (
  input  logic         clk,
  input  logic         rst,

  input  logic         ingest_valid,
  input  logic [127:0] ingest_data,
  input  logic [5:0]   ingest_die,
  input  logic [3:0]   ingest_plane,
  input  logic         ingest_last,
  input  logic [3:0]   ingest_parity,
  output logic         ingest_ready,

  input  logic         start_allow,

  output logic         beat_valid,
  output logic [11:0]  beat_index,
  output logic [127:0] beat_data,
  output logic         beat_end,
  output logic         job_start,
  output logic [5:0]   job_die,
  output logic         job_error
);

  localparam logic [11:0] LAST_INDEX = 12'd2559;

  // Port registers
  logic         ready;
  logic         ingest_take;
  logic         port_valid;
  logic [127:0] port_data;
  logic [5:0]   port_die;
  logic [3:0]   port_plane;
  logic         port_last;
  logic [3:0]   port_parity;

  assign ingest_ready = ready & ~rst;
  assign ingest_take = ingest_valid & ingest_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ingest_take;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ingest_data;
    port_die <= ingest_die;
    port_plane <= ingest_plane;
    port_last <= ingest_last;
    port_parity <= ingest_parity;
  end

  // Beat checks
  logic        open;
  logic [11:0] index;
  logic        discard;
  logic        at_last_index;
  logic        parity_error;
  logic        plane_error;
  logic        die_error;
  logic        last_error;
  logic        beat_error;
  logic        finish;

  assign at_last_index = (index == LAST_INDEX);

  always_comb begin
    parity_error = 1'b0;
    for (int word = 0; word < 4; word++) begin
      parity_error = parity_error | (^{port_data[32*word +: 32], port_parity[word]});
    end
  end

  assign plane_error = (port_plane != index[11:8]);
  assign die_error = open & (port_die != job_die);
  assign last_error = port_last ^ at_last_index;
  assign beat_error = ~discard & (parity_error | plane_error | die_error | last_error);

  // A plane-order error on the 2,560th beat keeps the job open until ingest_last
  assign finish = port_last | (~discard & ~plane_error & at_last_index);

  // Framing
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      index <= 12'd0;
      discard <= 1'b0;
    end else if (port_valid) begin
      if (finish) begin
        open <= 1'b0;
        index <= 12'd0;
        discard <= 1'b0;
      end else begin
        open <= 1'b1;
        index <= index + 12'd1;
        discard <= discard | plane_error;
      end
    end
  end

  // Job die and error flag
  always_ff @(posedge clk) begin
    if (rst) begin
      job_die <= 6'd0;
      job_error <= 1'b0;
    end else if (job_start) begin
      job_die <= port_die;
      job_error <= beat_error;
    end else if (port_valid) begin
      job_error <= job_error | beat_error;
    end
  end

  // Ready falls as the beat that ends a job is taken, whether it carries
  // ingest_last or is a 2,560th beat of the last plane, so the next job's first
  // beat waits at the port. Both cases are decoded from the port in the cycle of
  // the transfer. A 2,560th beat of another plane is a plane-order error, which
  // keeps the job open, so ready stays high.
  logic open_next;
  logic discard_next;
  logic index_is_2558;
  logic job_full;

  assign open_next = port_valid ? ~finish : open;
  assign discard_next = port_valid ? (~finish & (discard | plane_error)) : discard;
  assign index_is_2558 = (index == LAST_INDEX - 12'd1);
  assign job_full = ((at_last_index & ~port_valid) | (index_is_2558 & port_valid))
                  & (ingest_plane == LAST_INDEX[11:8]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (ingest_take & ingest_last) begin
      ready <= 1'b0;
    end else if (open_next) begin
      ready <= discard_next | ~(ingest_take & job_full);
    end else begin
      ready <= start_allow & ~job_start;
    end
  end

  // To the plane writer
  assign job_start = port_valid & ~open;
  assign beat_valid = port_valid & ~discard;
  assign beat_index = index;
  assign beat_data = port_data;
  assign beat_end = port_valid & finish;

endmodule
