// Core side of the register port. A request from reg_clk is synchronized, its
// held address, write flag and data are captured, and the access is served from
// the register file or the reference store. The acknowledge and read-data
// registers have no reset, so a core reset never cuts a handshake short: the
// acknowledge falls only when the synchronized request falls.
module rre_registers #(
  parameter int NUM_BINS = 8
) (
  input  logic        clk,
  input  logic        rst,

  // Crossing from reg_clk
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Status
  input  logic        clearing,
  input  logic        job_in_flight,
  input  logic [15:0] jobs_finished,
  input  logic [15:0] jobs_errored,

  // Settings
  output logic [23:0] bin_table,
  output logic [15:0] min_flips,
  output logic [7:0]  sense_step,
  output logic [1:0]  blend_shift,

  // Reference store
  output logic        access_start,
  output logic        access_write,
  output logic [5:0]  access_die,
  output logic        access_half,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4152_5200 + 32'(NUM_BINS);

  // Entry ns of the reset table is ns, capped at the last bin
  function automatic logic [23:0] default_table();
    logic [23:0] table_value;
    for (int ns = 0; ns < 8; ns++) begin
      table_value[3*ns +: 3] = (ns < NUM_BINS) ? 3'(ns) : 3'(NUM_BINS - 1);
    end
    return table_value;
  endfunction

  localparam logic [23:0] DEFAULT_TABLE = default_table();

  // Request synchronizer, not reset
  logic request_sync;

  rre_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Access sequence
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    REFERENCE
  } state_t;

  state_t      state;
  logic        serve;
  logic        finish;
  logic        dropped;
  logic [7:0]  access_address;
  logic        local_write;
  logic [31:0] local_read;
  logic [31:0] result;

  assign serve = ~rst & (state == IDLE) & request_sync & ~acknowledge & ~clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (serve) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (access_address[7]) begin
            state <= REFERENCE;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (access_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held request fields, taken once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (serve) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  assign access_die = access_address[6:1];
  assign access_half = access_address[0];
  assign access_start = (state == DECODE) & access_address[7];

  // A request that falls while its access is under way gets no acknowledge
  always_ff @(posedge clk) begin
    if (serve) begin
      dropped <= 1'b0;
    end else if (~request_sync) begin
      dropped <= 1'b1;
    end
  end

  assign finish = ~rst & ~dropped & (((state == DECODE) & ~access_address[7]) | ((state == REFERENCE) & access_done));

  // Acknowledge and read data, not reset
  always_ff @(posedge clk) begin
    if (~request_sync) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end
  end

  always_comb begin
    local_read = 32'd0;
    case (access_address)
      8'h00: local_read = ID_VALUE;
      8'h01: local_read = {8'd0, bin_table};
      8'h02: local_read = {16'd0, min_flips};
      8'h03: local_read = {24'd0, sense_step};
      8'h04: local_read = {30'd0, blend_shift};
      8'h05: local_read = {30'd0, job_in_flight, 1'b0};
      8'h06: local_read = {jobs_errored, jobs_finished};
      default: local_read = 32'd0;
    endcase
  end

  assign result = access_write ? 32'd0 : (access_address[7] ? access_rdata : local_read);

  always_ff @(posedge clk) begin
    if (request_sync & finish) begin
      read_data <= result;
    end
  end

  // Settings registers
  assign local_write = (state == DECODE) & access_write & ~access_address[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_table <= DEFAULT_TABLE;
      min_flips <= 16'd256;
      sense_step <= 8'd8;
      blend_shift <= 2'd1;
    end else if (local_write) begin
      case (access_address)
        8'h01: bin_table <= access_wdata[23:0];
        8'h02: min_flips <= access_wdata[15:0];
        8'h03: sense_step <= access_wdata[7:0];
        8'h04: blend_shift <= access_wdata[1:0];
        default: ;
      endcase
    end
  end

endmodule
