// Amla-RRE top-level self-checking testbench
`timescale 1ns/1ps

module amla_rre_tb;

  // Case storage, sized for the largest case
  localparam int MaxJobs = 48;
  localparam int MaxBeats = MaxJobs * 2600;
  localparam int MaxLines = MaxJobs * 256;
  localparam int JobBeats = 2560;
  localparam int OutBeats = 256;

  // Register map
  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrBinTable = 8'h01;
  localparam logic [7:0] AddrMinFlips = 8'h02;
  localparam logic [7:0] AddrSenseStep = 8'h03;
  localparam logic [7:0] AddrBlendShift = 8'h04;
  localparam logic [7:0] AddrStatus = 8'h05;
  localparam logic [7:0] AddrJobCount = 8'h06;
  localparam logic [7:0] AddrReference = 8'h80;
  localparam logic [31:0] IdBase = 32'h4152_5200;

  // Waits that end a run when the design stops answering
  localparam int IngestStallLimit = 8000;
  localparam int ProgressLimit = 8000;
  localparam int AckLimit = 200;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

  logic ingest_valid = 1'b0;
  logic [127:0] ingest_data = '0;
  logic [5:0] ingest_die = '0;
  logic [3:0] ingest_plane = '0;
  logic ingest_last = 1'b0;
  logic [3:0] ingest_parity = '0;
  wire ingest_ready;

  wire decoder_valid;
  wire [383:0] decoder_data;
  wire [7:0] decoder_beat;
  wire [5:0] decoder_die;
  wire decoder_error;
  logic decoder_ready = 1'b1;

  logic [271:0] program_in = '0;
  wire [271:0] program_out;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire offset_valid;
  wire [5:0] offset_die;
  wire [15:0] offset_center;
  wire offset_error;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  amla_rre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ingest_valid(ingest_valid),
    .ingest_data(ingest_data),
    .ingest_die(ingest_die),
    .ingest_plane(ingest_plane),
    .ingest_last(ingest_last),
    .ingest_parity(ingest_parity),
    .ingest_ready(ingest_ready),
    .decoder_valid(decoder_valid),
    .decoder_data(decoder_data),
    .decoder_beat(decoder_beat),
    .decoder_die(decoder_die),
    .decoder_error(decoder_error),
    .decoder_ready(decoder_ready),
    .program_in(program_in),
    .program_out(program_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .offset_valid(offset_valid),
    .offset_die(offset_die),
    .offset_center(offset_center),
    .offset_error(offset_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 1.237;
  int core_high_ps = 471;
  int core_low_ps = 472;

  // Case data
  logic [95:0] job_mem[MaxJobs];
  logic [159:0] beat_mem[MaxBeats];
  logic [399:0] line_mem[MaxLines];
  logic [31:0] offset_mem[MaxJobs];
  logic [63:0] reference_mem[MaxJobs];
  logic [63:0] preload_mem[64];
  logic [31:0] meta_mem[2];
  logic [31:0] num_bins_mem[1];
  int case_jobs = 0;
  int case_beats = 0;
  int job_first[MaxJobs + 1];
  int previous_same_die[MaxJobs];
  int num_bins = 8;

  // Core-domain state. The bench keeps its own copy of the three-flop reset
  // synchronizer to know when the ports must be quiet.
  logic [2:0] core_sync_model = 3'b000;
  longint core_cycle = 0;
  int core_run_count = 0;
  logic core_reset_acted = 1'b0;
  realtime core_reset_on_time = 0.0;
  realtime core_reset_off_time = 0.0;
  logic edge_decoder_ready = 1'b1;
  logic [271:0] program_history[2];
  int program_edges = 0;

  // Expected outputs of the job stream in flight
  int expect_line = 0;
  int expect_line_end = 0;
  int expect_offset = 0;
  int expect_offset_end = 0;
  int play_job = 0;
  int progress_count = 0;
  int jobs_since_reset = 0;
  int errors_since_reset = 0;
  longint first_beat_cycle[MaxJobs];
  longint last_beat_cycle[MaxJobs];
  longint offset_cycle[MaxJobs];
  longint last_line_cycle[MaxJobs];
  logic first_taken[MaxJobs];
  logic last_taken[MaxJobs];
  logic settings_done[MaxJobs];

  // Plays: one stream of case jobs at a time. A core reset ends a play, and
  // every process of an older play stops at its next step.
  int play_id = 0;
  logic play_abort = 1'b0;
  logic play_outputs_done = 1'b0;
  logic play_host_done = 1'b0;
  logic play_ingest_done = 1'b0;
  logic play_readback = 1'b1;
  logic ingest_immediate = 1'b0;
  logic backpressure_mode = 1'b0;

  // Settings registers as the bench last left them
  logic settings_known = 1'b0;
  logic [31:0] settings_now[4];

  // One beat of a job held back until a register request is up
  int align_job = -1;
  int align_beat = 0;
  int align_delay = 0;
  int align_mark = 0;
  logic align_waiting = 1'b0;

  // Register-domain state
  logic [2:0] reg_sync_model = 3'b000;
  logic reg_reset_acted = 1'b0;
  logic edge_reg_req = 1'b0;
  logic seen_reg_ack = 1'b0;
  logic [31:0] seen_reg_rdata = '0;
  logic reg_seen_valid = 1'b0;
  logic reg_seen_req = 1'b0;
  logic reg_seen_reset = 1'b0;
  realtime host_raise_time = 0.0;
  int host_raise_count = 0;
  logic host_busy = 1'b0;
  logic host_hold = 1'b0;
  logic host_abandoned = 1'b0;

  // Random numbers from our own generator, so that runs repeat on any simulator
  logic [31:0] prng = 32'h1234_5679;
  logic [31:0] bus_prng = 32'h8765_4321;
  int fail_count = 0;
  logic verbose = 1'b0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] random_word();
    prng = next_random(prng);
    return prng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Failure reporting
  function automatic string now_text();
    return $sformatf("t=%0.3fns cycle=%0d", $realtime, core_cycle);
  endfunction

  task automatic fail(input string message);
    fail_count++;
    $display("BENCH FAIL %s %s", now_text(), message);
    if (fail_count >= 10) begin
      $display("BENCH FAIL stopped after %0d failures", fail_count);
      $finish;
    end
  endtask

  // A hang ends the run at once, since nothing after it can be judged. The
  // caller is held here, as $finish only takes effect once it yields.
  task automatic hang(input string message);
    fail_count++;
    $display("BENCH FAIL %s %s", now_text(), message);
    $display("BENCH FAIL state: job %0d, decoder line %0d of %0d, offset %0d of %0d, ingest_ready %0b, reg_ack %0b",
             play_job, expect_line, expect_line_end, expect_offset, expect_offset_end, ingest_ready, reg_ack);
    $finish;
    forever #1;
  endtask

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_low_ps / 1000.0);
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  endtask

  // Moves off a reg_clk rising edge by at least 100 ps before a register-domain pin changes
  task automatic avoid_reg_edge();
    realtime phase;
    phase = $realtime - reg_phase_ns;
    phase = phase - reg_period_ns * $floor(phase / reg_period_ns);
    if (phase < 0.1) #(0.1 - phase);
    else if (phase > reg_period_ns - 0.1) #(reg_period_ns - phase + 0.1);
  endtask

  // Case fields
  function automatic int job_beats(input int job);
    return int'(job_mem[job][95:80]);
  endfunction

  function automatic logic [5:0] job_die(input int job);
    return job_mem[job][5:0];
  endfunction

  function automatic logic job_error(input int job);
    return offset_mem[job][24];
  endfunction

  function automatic logic [23:0] default_table();
    logic [23:0] table_value;
    for (int state = 0; state < 8; state++)
      table_value[3*state +: 3] = 3'(state < num_bins ? state : num_bins - 1);
    return table_value;
  endfunction

  function automatic logic [31:0] setting_value(input int job, input int index);
    case (index)
      0: return {8'b0, job_mem[job][63:40]};
      1: return {16'b0, job_mem[job][39:24]};
      2: return {24'b0, job_mem[job][23:16]};
      default: return {30'b0, job_mem[job][9:8]};
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(input int index);
    case (index)
      0: return {8'b0, default_table()};
      1: return 32'd256;
      2: return 32'd8;
      default: return 32'd1;
    endcase
  endfunction

  function automatic logic [31:0] id_value();
    return IdBase + 32'(num_bins);
  endfunction

  task automatic load_case(input string name);
    string directory;
    int sum;
    int line_count;
    directory = {"tests/cases/", name, "/"};
    meta_mem[0] = '1;
    meta_mem[1] = '1;
    $readmemh({directory, "meta.hex"}, meta_mem);
    if (meta_mem[0] == '1 || meta_mem[1] == '1) hang($sformatf("case %s: meta.hex missing or short", name));
    case_jobs = int'(meta_mem[0]);
    case_beats = int'(meta_mem[1]);
    if (case_jobs < 1 || case_jobs > MaxJobs || case_beats > MaxBeats)
      hang($sformatf("case %s: %0d jobs and %0d beats do not fit the bench", name, case_jobs, case_beats));
    line_count = case_jobs * OutBeats;

    // Sentinels show a short file, since no valid line has its top bits set
    job_mem[case_jobs - 1] = '1;
    beat_mem[case_beats - 1] = '1;
    line_mem[line_count - 1] = '1;
    offset_mem[case_jobs - 1] = '1;
    $readmemh({directory, "jobs.hex"}, job_mem);
    $readmemh({directory, "beats.hex"}, beat_mem);
    $readmemh({directory, "decoder.hex"}, line_mem);
    $readmemh({directory, "offset.hex"}, offset_mem);
    $readmemh({directory, "reference.hex"}, reference_mem);
    $readmemh({directory, "preload.hex"}, preload_mem);
    if (job_mem[case_jobs - 1] == '1 || beat_mem[case_beats - 1] == '1 ||
        line_mem[line_count - 1] == '1 || offset_mem[case_jobs - 1] == '1)
      hang($sformatf("case %s: a file is shorter than meta.hex says", name));

    // Job boundaries and the sequencer's order per die
    sum = 0;
    for (int job = 0; job < case_jobs; job++) begin
      job_first[job] = sum;
      sum += job_beats(job);
      previous_same_die[job] = -1;
      for (int earlier = 0; earlier < job; earlier++)
        if (job_die(earlier) == job_die(job)) previous_same_die[job] = earlier;
    end
    job_first[case_jobs] = sum;
    if (sum != case_beats)
      hang($sformatf("case %s: jobs.hex counts %0d beats, meta.hex %0d", name, sum, case_beats));

    // The expected files agree with each other
    for (int job = 0; job < case_jobs; job++) begin
      for (int beat = 0; beat < OutBeats; beat++) begin
        logic [399:0] line;
        line = line_mem[job * OutBeats + beat];
        if (line[391:384] != 8'(beat) || line[397:392] != job_die(job) || line[398] != job_error(job))
          hang($sformatf("case %s: decoder.hex line %0d does not match job %0d", name, job * OutBeats + beat, job));
      end
      if (offset_mem[job][21:16] != job_die(job))
        hang($sformatf("case %s: offset.hex line %0d has the wrong die", name, job));
    end
    $display("case %s: %0d jobs, %0d beats", name, case_jobs, case_beats);
  endtask

  // Core-domain monitor

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_sync_model <= {core_sync_model[1:0], ~core_rst_n};
    if (core_sync_model[1] && !core_sync_model[2]) core_reset_on_time <= $realtime;
    if (!core_sync_model[1] && core_sync_model[2]) core_reset_off_time <= $realtime;
    if (core_sync_model[1]) core_run_count <= 0;
    else if (core_run_count < 1_000_000) core_run_count <= core_run_count + 1;
    edge_decoder_ready <= decoder_ready;
    program_history[1] <= program_history[0];
    program_history[0] <= program_in;
    if (program_edges < 4) program_edges <= program_edges + 1;
  end

  // Samples from the last falling edge, which the DUT showed at the rising edge since
  logic seen_valid = 1'b0;
  logic seen_decoder_valid = 1'b0;
  logic [399:0] seen_decoder = '0;
  logic seen_offset_valid = 1'b0;
  logic [31:0] seen_offset = '0;

  function automatic string line_difference(input logic [399:0] got, input logic [399:0] want);
    int lanes;
    int first_lane;
    if (got[398:384] != want[398:384])
      return $sformatf("error/die/beat %0b/%0d/%0d, expected %0b/%0d/%0d",
                       got[398], got[397:392], got[391:384], want[398], want[397:392], want[391:384]);
    lanes = 0;
    first_lane = 0;
    for (int lane = 127; lane >= 0; lane--) begin
      if (got[3*lane +: 3] != want[3*lane +: 3]) begin
        lanes++;
        first_lane = lane;
      end
    end
    return $sformatf("%0d lanes differ, first lane %0d {rel,hard} %0d, expected %0d",
                     lanes, first_lane, got[3*first_lane +: 3], want[3*first_lane +: 3]);
  endfunction

  task automatic take_line(input logic [399:0] got);
    int job;
    if (expect_line >= expect_line_end) begin
      fail($sformatf("decoder beat %0d of die %0d taken with no job expecting it", got[391:384], got[397:392]));
      return;
    end
    job = expect_line / OutBeats;
    if (got[398:0] != line_mem[expect_line][398:0])
      fail($sformatf("decoder beat %0d of job %0d (die %0d): %s", expect_line % OutBeats, job,
                     job_die(job), line_difference(got, line_mem[expect_line])));
    if (expect_line % OutBeats == OutBeats - 1) last_line_cycle[job] = core_cycle;
    expect_line++;
    progress_count++;
  endtask

  task automatic take_offset(input logic [31:0] got);
    int job;
    if (expect_offset >= expect_offset_end) begin
      fail($sformatf("offset update for die %0d with no job expecting it", got[21:16]));
      return;
    end
    job = expect_offset;
    if (got[24:0] != offset_mem[job][24:0])
      fail($sformatf("offset of job %0d: die %0d center %0d error %0b, expected die %0d center %0d error %0b",
                     job, got[21:16], $signed(got[15:0]), got[24], offset_mem[job][21:16],
                     $signed(offset_mem[job][15:0]), offset_mem[job][24]));
    offset_cycle[job] = core_cycle;
    expect_offset++;
    jobs_since_reset++;
    if (got[24]) errors_since_reset++;
    progress_count++;
  endtask

  always @(negedge core_clk) begin
    logic [399:0] decoder_now;
    logic [31:0] offset_now;
    decoder_now = {1'b0, decoder_error, decoder_die, decoder_beat, decoder_data};
    offset_now = {7'b0, offset_error, 2'b0, offset_die, offset_center};

    // Transfers at the rising edge just passed
    if (seen_valid) begin
      if (seen_decoder_valid && edge_decoder_ready) take_line(seen_decoder);
      if (seen_offset_valid) take_offset(seen_offset);

      if (seen_decoder_valid && !edge_decoder_ready && !core_sync_model[2]) begin
        assert (decoder_valid)
        else $error("decoder_valid fell before its beat was taken (%s)", now_text());
        assert (!decoder_valid || decoder_now == seen_decoder)
        else $error("decoder beat changed while waiting for decoder_ready (%s)", now_text());
      end
      assert (!(seen_offset_valid && offset_valid))
      else $error("offset_valid high for more than one cycle (%s)", now_text());
    end

    // Reset entry and exit, and the jobs that a reset drops. A beat offered
    // before the reset acted is still taken at the edge where it acts.
    if (core_sync_model[2]) begin
      core_reset_acted = 1'b1;
      expect_line_end = expect_line;
      expect_offset_end = expect_offset;
      jobs_since_reset = 0;
      errors_since_reset = 0;
    end

    // Ports quiet in reset and during the reference clear
    if (core_reset_acted) begin
      if (core_sync_model[2]) begin
        assert (!ingest_ready && !decoder_valid && !offset_valid)
        else $error("core in reset but ingest_ready %0b decoder_valid %0b offset_valid %0b (%s)",
                    ingest_ready, decoder_valid, offset_valid, now_text());
      end
      else if (core_run_count < 64) begin
        assert (!ingest_ready)
        else $error("ingest_ready high %0d cycles after the core reset, inside the reference clear (%s)",
                    core_run_count, now_text());
      end
      if (decoder_valid && !core_sync_model[2] && expect_line >= expect_line_end)
        fail("decoder_valid high with no job in flight");
    end

    // Program-data bus, two edges and no reset
    if (program_edges >= 3 && program_out != program_history[1])
      fail("program_out is not program_in from two edges before");

    seen_decoder_valid = decoder_valid;
    seen_decoder = decoder_now;
    seen_offset_valid = offset_valid;
    seen_offset = offset_now;
    seen_valid = core_reset_acted;
  end

  // Program-data bus stimulus
  always @(negedge core_clk) begin
    for (int word = 0; word < 9; word++) begin
      bus_prng = next_random(bus_prng);
      if (word < 8) program_in[32*word +: 32] = bus_prng;
      else program_in[271:256] = bus_prng[15:0];
    end
  end

  // Decoder backpressure, with a long stall at the tail of each output pass
  // but the second, which runs without any. Each stalled pass is also held
  // three beats before its end, once every read is out, while STATUS is read.
  int stall_left = 0;
  int stalled_job = -1;
  int probed_job = -1;
  logic status_probe = 1'b0;

  // Tail stall: decoder_ready stays high except on the first job's beat 255,
  // which is held for TailStall cycles
  localparam int TailStall = 1000;
  logic tail_mode = 1'b0;
  logic tail_held = 1'b0;
  int tail_left = 0;
  longint tail_cycle = 0;

  always @(negedge core_clk) begin
    if (tail_mode) begin
      if (tail_left > 0) begin
        tail_left--;
        tail_held = tail_left > 0;
        decoder_ready = !tail_held;
      end
      else if (tail_cycle == 0 && decoder_valid && decoder_beat == 8'd255) begin
        tail_cycle = core_cycle;
        tail_held = 1'b1;
        tail_left = TailStall;
        decoder_ready = 1'b0;
      end
      else decoder_ready = 1'b1;
    end
    else if (status_probe) decoder_ready = 1'b0;
    else if (!backpressure_mode || expect_line / OutBeats == 1) decoder_ready = 1'b1;
    else if (expect_line % OutBeats == OutBeats - 3 && probed_job != expect_line / OutBeats) begin
      probed_job = expect_line / OutBeats;
      status_probe = 1'b1;
      decoder_ready = 1'b0;
    end
    else if (stall_left > 0) begin
      decoder_ready = 1'b0;
      stall_left--;
    end
    else if (expect_line % OutBeats >= 249 - (expect_line / OutBeats) % 3 * 3 &&
             stalled_job != expect_line / OutBeats) begin
      stalled_job = expect_line / OutBeats;
      stall_left = random_range(300, 500);
      decoder_ready = 1'b0;
    end
    else decoder_ready = random_word() % 8 < 5;
  end

  // The job is still in flight while its last beats wait for the decoder
  always @(posedge status_probe) begin
    expect_register(AddrStatus, 32'd2, "decoder stalled before the last three beats of a job");
    status_probe = 1'b0;
  end

  // Register-domain monitor

  always @(posedge reg_clk) begin
    reg_sync_model <= {reg_sync_model[1:0], ~reg_rst_n};
    edge_reg_req <= reg_req;
  end

  always @(negedge reg_clk) begin
    if (reg_sync_model[2]) begin
      reg_reset_acted = 1'b1;
      host_abandoned = 1'b0;
    end
    if (reg_reset_acted) begin
      if (reg_sync_model[2]) begin
        assert (!reg_ack)
        else $error("reg_ack high while the register port is in reset (%s)", now_text());
      end
      if (reg_seen_valid && reg_ack && !seen_reg_ack) begin
        // The host drops its request when reg_rst_n falls, and an ack already
        // on its way may still arrive before the synchronized reset gates it
        assert (edge_reg_req || host_abandoned)
        else $error("reg_ack rose with no reg_req (%s)", now_text());

        // A request raised while the core was in reset waits for the clear
        if (core_reset_acted && host_raise_time >= core_reset_on_time &&
            (core_sync_model[2] || $realtime < core_reset_off_time + 63.0 * period_ns))
          fail("register request served during a core reset or the reference clear");
      end
      if (reg_seen_valid && !reg_ack && seen_reg_ack && !reg_sync_model[2]) begin
        assert (!edge_reg_req)
        else $error("reg_ack fell while reg_req was high (%s)", now_text());
      end
      if (reg_seen_valid && reg_ack && seen_reg_ack) begin
        assert (reg_rdata == seen_reg_rdata)
        else $error("reg_rdata changed while reg_ack was high (%s)", now_text());
      end
    end
    if (verbose && (reg_ack != seen_reg_ack || edge_reg_req != reg_seen_req || reg_sync_model[2] != reg_seen_reset))
      $display("reg %s: req %0b ack %0b rdata 0x%08h addr 0x%02h write %0b in reset %0b",
               now_text(), edge_reg_req, reg_ack, reg_rdata, reg_addr, reg_write, reg_sync_model[2]);
    reg_seen_req = edge_reg_req;
    reg_seen_reset = reg_sync_model[2];
    seen_reg_ack = reg_ack;
    seen_reg_rdata = reg_rdata;
    reg_seen_valid = reg_reset_acted;
  end

  // Register host

  function automatic logic play_gone(input int owner);
    return owner >= 0 && (play_abort || owner != play_id);
  endfunction

  // One four-phase access. Dropped is set when a register-port reset cuts it,
  // or when the play that owns it ends before it starts. An immediate access
  // goes ahead of a hold and raises its request without waiting for an edge.
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic dropped,
                            input int owner = -1, input logic immediate = 1'b0);
    int waited;
    read_data = '0;
    dropped = 1'b0;
    forever begin
      if (!host_busy && (immediate || !host_hold)) break;
      if (play_gone(owner)) begin
        dropped = 1'b1;
        return;
      end
      @(negedge reg_clk);
    end
    host_busy = 1'b1;

    if (immediate) avoid_reg_edge();
    else @(negedge reg_clk);
    while (!reg_rst_n) @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    reg_req = 1'b1;
    host_raise_time = $realtime;
    host_raise_count++;
    if (verbose) $display("host raises %s of 0x%02h %s", write ? "write" : "read", address, now_text());

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        dropped = 1'b1;
        host_abandoned = 1'b1;
        break;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        break;
      end
      if (++waited > AckLimit)
        hang($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", address));
    end

    // The bus may change freely once the request is down
    reg_req = 1'b0;
    reg_write = random_word() % 2 == 0;
    reg_addr = 8'(random_word());
    reg_wdata = random_word();

    if (!dropped) begin
      waited = 0;
      while (reg_ack && reg_rst_n) begin
        @(negedge reg_clk);
        if (++waited > AckLimit) hang($sformatf("reg_ack stayed high after the access to 0x%02h", address));
      end
    end
    host_busy = 1'b0;
  endtask

  // Firmware repeats an access that a register-port reset dropped
  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data, input int owner = -1);
    logic [31:0] ignored;
    logic dropped;
    for (int attempt = 0; attempt < 50; attempt++) begin
      reg_access(1'b1, address, data, ignored, dropped, owner);
      if (!dropped || play_gone(owner)) return;
    end
    hang($sformatf("write to 0x%02h dropped 50 times", address));
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data, input int owner = -1);
    logic dropped;
    for (int attempt = 0; attempt < 50; attempt++) begin
      reg_access(1'b0, address, '0, data, dropped, owner);
      if (!dropped || play_gone(owner)) return;
    end
    hang($sformatf("read of 0x%02h dropped 50 times", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read_word(address, got);
    if (got != want) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, got, want));
  endtask

  function automatic logic [7:0] reference_address(input int die, input int half);
    return AddrReference | 8'(die * 2 + half);
  endfunction

  task automatic read_reference(input int die, output logic [63:0] word, input int owner = -1);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_word(reference_address(die, 0), low, owner);
    reg_read_word(reference_address(die, 1), high, owner);
    word = {high, low};
  endtask

  task automatic write_reference(input int die, input logic [63:0] word);
    reg_write_word(reference_address(die, 0), word[31:0]);
    reg_write_word(reference_address(die, 1), word[63:32]);
  endtask

  task automatic expect_reference(input int die, input logic [63:0] want, input string what);
    logic [63:0] got;
    read_reference(die, got);
    if (got != want) fail($sformatf("%s: reference word of die %0d is 0x%016h, expected 0x%016h", what, die, got, want));
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Ingest driver

  // Idle cycles carry noise, which the port must ignore
  task automatic idle_ingest();
    logic [31:0] noise;
    ingest_valid = 1'b0;
    for (int word = 0; word < 4; word++) ingest_data[32*word +: 32] = random_word();
    noise = random_word();
    ingest_die = noise[5:0];
    ingest_plane = noise[9:6];
    ingest_last = noise[10];
    ingest_parity = noise[14:11];
  endtask

  // Offers one beat and holds it until it is taken. ingest_ready does not
  // depend on ingest_valid, so its value now tells whether the next rising
  // edge takes the beat.
  task automatic send_beat(input int index, input int owner, output logic taken, output int waited);
    logic [159:0] beat;
    logic will_take;
    beat = beat_mem[index];
    ingest_data = beat[127:0];
    ingest_parity = beat[131:128];
    ingest_die = beat[141:136];
    ingest_plane = beat[147:144];
    ingest_last = beat[148];
    ingest_valid = 1'b1;
    taken = 1'b0;
    waited = 0;
    forever begin
      will_take = ingest_ready;
      @(negedge core_clk);
      if (will_take) begin
        taken = 1'b1;
        break;
      end
      if (play_gone(owner)) break;
      if (++waited > IngestStallLimit) hang($sformatf("ingest_ready low for %0d cycles", waited));
    end
    progress_count++;
  endtask

  function automatic int extra_gap(input int beat);
    if (!backpressure_mode) return 0;
    if (beat == 1300) return 150;
    if (beat >= 768 && random_word() % 32 == 0) return random_range(1, 8);
    return 0;
  endfunction

  task automatic play_ingest(input int owner, input int first, input int last);
    logic taken;
    int waited;
    logic ready_dropped;
    if (!ingest_immediate) @(negedge core_clk);
    ingest_immediate = 1'b0;
    for (int job = first; job < last && !play_gone(owner); job++) begin
      play_job = job;

      // Settings written, and one retry per die outstanding
      while (!settings_done[job] ||
             (previous_same_die[job] >= first && expect_offset <= previous_same_die[job])) begin
        if (play_gone(owner)) break;
        idle_ingest();
        @(negedge core_clk);
      end

      for (int beat = 0; beat < job_beats(job) && !play_gone(owner); beat++) begin
        int index;
        int gap;
        index = job_first[job] + beat;
        gap = int'(beat_mem[index][159:152]) + extra_gap(beat);
        repeat (gap) begin
          idle_ingest();
          @(negedge core_clk);
        end
        if (job == align_job && beat == align_beat) begin
          idle_ingest();
          align_waiting = 1'b1;
          wait (host_raise_count > align_mark);
          align_waiting = 1'b0;
          repeat (align_delay + 1) @(negedge core_clk);
        end
        send_beat(index, owner, taken, waited);
        if (!taken) break;

        // Once a job's first beat is in, ingest_ready stays high up to the
        // beat that ends it, even past the 2,560th after a plane-order error
        if (beat > 0 && waited > 0 && !ready_dropped) begin
          ready_dropped = 1'b1;
          fail($sformatf("ingest_ready low inside job %0d (die %0d) with its beat %0d offered",
                         job, job_die(job), beat));
        end

        if (beat == 0) begin
          ready_dropped = 1'b0;
          first_beat_cycle[job] = core_cycle;
          first_taken[job] = 1'b1;
          expect_line_end = (job + 1) * OutBeats;
          expect_offset_end = job + 1;
        end
        last_beat_cycle[job] = core_cycle;
        if (beat == job_beats(job) - 1) last_taken[job] = 1'b1;
      end
    end
    idle_ingest();
    if (owner == play_id) play_ingest_done = 1'b1;
  endtask

  task automatic write_settings(input int job, input int owner);
    for (int index = 0; index < 4; index++) begin
      if (!(settings_known && settings_now[index] == setting_value(job, index))) begin
        reg_write_word(AddrBinTable + 8'(index), setting_value(job, index), owner);
        if (play_gone(owner)) return;
        settings_now[index] = setting_value(job, index);
      end
    end
    settings_known = 1'b1;
  endtask

  task automatic check_job_reference(input int job, input int owner);
    logic [63:0] got;
    read_reference(job_die(job), got, owner);
    if (play_gone(owner)) return;
    if (got != reference_mem[job])
      fail($sformatf("reference word of die %0d after job %0d is 0x%016h, expected 0x%016h",
                     job_die(job), job, got, reference_mem[job]));
  endtask

  // Settings for the next job go in once this job's first beat is taken, and
  // the word of the job before is read back, its write-back being done by then
  task automatic play_host(input int owner, input int first, input int last);
    write_settings(first, owner);
    if (!play_gone(owner)) settings_done[first] = 1'b1;
    for (int job = first; job < last && !play_gone(owner); job++) begin
      wait (first_taken[job] || play_gone(owner));
      if (play_gone(owner)) break;
      if (job + 1 < last) begin
        // In the tail stall the next job's settings go in after this job's
        // last read, which has been issued once beat 255 waits at the port
        if (tail_mode) begin
          wait (tail_held || play_gone(owner));
          expect_register(AddrStatus, 32'd2, "beat 255 waiting, next job not started");
        end
        write_settings(job + 1, owner);
        if (play_gone(owner)) break;
        settings_done[job + 1] = 1'b1;
      end
      if (play_readback && job > first) check_job_reference(job - 1, owner);
    end
    wait (play_outputs_done || play_gone(owner));
    if (play_readback && !play_gone(owner)) check_job_reference(last - 1, owner);
    if (owner == play_id) play_host_done = 1'b1;
  endtask

  task automatic play_watch(input int owner, input int last);
    int mark;
    longint since;
    mark = progress_count;
    since = core_cycle;
    forever begin
      @(negedge core_clk);
      if (play_gone(owner)) break;
      if (expect_line >= last * OutBeats && expect_offset >= last) begin
        play_outputs_done = 1'b1;
        break;
      end
      if (progress_count != mark || !decoder_ready) begin
        mark = progress_count;
        since = core_cycle;
      end
      else if (core_cycle - since > ProgressLimit) begin
        hang($sformatf("no beat or offset for %0d cycles", ProgressLimit));
      end
    end
  endtask

  // Starts jobs first to last - 1 on the ports
  task automatic start_play(input int first, input int last);
    play_id++;
    play_abort = 1'b0;
    play_outputs_done = 1'b0;
    play_host_done = 1'b0;
    play_ingest_done = 1'b0;
    for (int job = first; job < last; job++) begin
      settings_done[job] = 1'b0;
      first_taken[job] = 1'b0;
      last_taken[job] = 1'b0;
      offset_cycle[job] = 0;
      last_line_cycle[job] = 0;
    end
    expect_line = first * OutBeats;
    expect_line_end = first * OutBeats;
    expect_offset = first;
    expect_offset_end = first;
    play_job = first;

    // Settings that already hold need no write, so a first beat can go at once
    settings_done[first] = settings_known;
    for (int index = 0; index < 4; index++)
      if (settings_now[index] != setting_value(first, index)) settings_done[first] = 1'b0;

    fork
      play_ingest(play_id, first, last);
      play_host(play_id, first, last);
      play_watch(play_id, last);
    join_none
  endtask

  task automatic finish_play();
    wait ((play_host_done && play_ingest_done) || play_abort);
  endtask

  task automatic play(input int first, input int last);
    start_play(first, last);
    finish_play();
    if (play_abort) fail("play cut short");
  endtask

  // Written through the register port after a clear, before the first job
  task automatic write_preload();
    for (int die = 0; die < 64; die++)
      if (preload_mem[die] != 0) write_reference(die, preload_mem[die]);
  endtask

  task automatic check_job_count(input string what);
    expect_register(AddrJobCount, {16'(errors_since_reset), 16'(jobs_since_reset)}, what);
  endtask

  // Resets

  // Asserted just after a falling edge, so that no rising edge of the
  // domain's own clock sees the pin change
  task automatic assert_core_reset();
    @(negedge core_clk);
    #(period_ns * 0.1);
    core_rst_n = 1'b0;
    play_abort = 1'b1;
    if (verbose) $display("core_rst_n low %s", now_text());
  endtask

  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #(period_ns * 0.1);
    core_rst_n = 1'b1;
    if (verbose) $display("core_rst_n high %s", now_text());
    settings_known = 1'b1;
    for (int index = 0; index < 4; index++) settings_now[index] = setting_reset(index);
  endtask

  task automatic core_reset_pulse(input int cycles);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  task automatic assert_reg_reset();
    avoid_reg_edge();
    reg_rst_n = 1'b0;
    if (verbose) $display("reg_rst_n low %s", now_text());
  endtask

  task automatic release_reg_reset(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    if (verbose) $display("reg_rst_n high %s", now_text());
  endtask

  // Waits out the synchronizer and the reference clear
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_sync_model[2] || !core_rst_n || core_run_count < 3) @(negedge core_clk);
    while (!ingest_ready) begin
      @(negedge core_clk);
      if (++waited > 200) hang("ingest_ready did not rise after the reference clear");
    end
  endtask

  task automatic power_on_reset(input int core_cycles, input int reg_cycles);
    fork
      release_core_reset(core_cycles);
      release_reg_reset(reg_cycles);
    join
    wait_core_ready();
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read_word(AddrId, id);
    if (id[31:8] != IdBase[31:8] || id[7:0] < 4 || id[7:0] > 8) hang($sformatf("ID reads 0x%08h", id));
    num_bins = int'(id[7:0]);
    for (int index = 0; index < 4; index++) settings_now[index] = setting_reset(index);
    settings_known = 1'b1;
    if (num_bins != int'(num_bins_mem[0]))
      hang($sformatf("the design has %0d bins but the cases were made for %0d", num_bins, num_bins_mem[0]));
  endtask

  // Workload and data runs

  task automatic run_workload();
    longint job_cycles;
    longint offset_latency;
    power_on_reset(10, 10);
    read_id();
    write_preload();
    play(0, case_jobs);
    check_job_count("after the workload");

    job_cycles = 0;
    offset_latency = 0;
    for (int job = 0; job < case_jobs; job++) begin
      if (job_beats(job) == JobBeats && !job_error(job)) begin
        if (last_line_cycle[job] - first_beat_cycle[job] > job_cycles)
          job_cycles = last_line_cycle[job] - first_beat_cycle[job];
        if (offset_cycle[job] - last_beat_cycle[job] > offset_latency)
          offset_latency = offset_cycle[job] - last_beat_cycle[job];
      end
    end

    // Final words, and a few dies that no job touched
    for (int die = 0; die < 64; die++) begin
      logic [63:0] want;
      logic used;
      want = preload_mem[die];
      used = 1'b0;
      for (int job = 0; job < case_jobs; job++)
        if (job_die(job) == 6'(die)) begin
          want = reference_mem[job];
          used = 1'b1;
        end
      if (used || die % 16 == 1) expect_reference(die, want, "end of the workload");
    end

    $display("FIGURE job_cycles %0d", job_cycles);
    $display("FIGURE offset_latency_cycles %0d", offset_latency);
  endtask

  task automatic run_backpressure();
    logic changed;
    changed = 1'b0;
    for (int job = 1; job < case_jobs; job++)
      if (job_mem[job][63:40] != job_mem[job - 1][63:40] && job_die(job) != job_die(job - 1)) changed = 1'b1;
    if (!changed) fail("the backpressure case has no table and die change between two jobs");
    power_on_reset(10, 10);
    read_id();
    write_preload();
    backpressure_mode = 1'b1;
    play(0, case_jobs);
    backpressure_mode = 1'b0;
    check_job_count("after the backpressure run");
  endtask

  // The next job must start a few cycles after the last read, while the
  // decoder still holds the job's last beat. The first two jobs of the case
  // change both the bin table and the die.
  localparam int ReadyAfterTail = 4;

  task automatic run_tail_stall();
    longint ready_cycle;
    if (case_jobs < 2 || job_mem[1][63:40] == job_mem[0][63:40] || job_die(1) == job_die(0))
      fail("the tail stall case has no table and die change between its first two jobs");
    power_on_reset(10, 10);
    read_id();
    write_preload();
    tail_mode = 1'b1;
    start_play(0, 2);

    // Read 255 has been issued by the time beat 254 is taken, so ready is
    // timed from that edge, which also brings beat 255 to the port
    wait (last_taken[0]);
    while (!ingest_ready) @(negedge core_clk);
    ready_cycle = core_cycle;
    wait (tail_cycle != 0);
    if (verbose) $display("tail stall: beat 254 taken at cycle %0d, ingest_ready high from cycle %0d",
                          tail_cycle, ready_cycle);
    if (ready_cycle > tail_cycle + ReadyAfterTail)
      fail($sformatf("ingest_ready rose %0d cycles after beat 254 of job 0 was taken, expected %0d at most while beat 255 waits",
                     ready_cycle - tail_cycle, ReadyAfterTail));

    wait (first_taken[1]);
    if (!tail_held) fail("the first beat of job 1 waited until the decoder took beat 255 of job 0");
    else begin
      expect_register(AddrStatus, 32'd2, "job 1 started, beat 255 of job 0 still waiting");
      if (!tail_held) fail("the decoder stall ended before STATUS was read");
    end

    finish_play();
    tail_mode = 1'b0;
    expect_register(AddrStatus, 32'd0, "after the tail stall");
    check_job_count("after the tail stall");
  endtask

  task automatic run_plain(input string what);
    power_on_reset(10, 10);
    read_id();
    write_preload();
    play(0, case_jobs);
    check_job_count({"after the ", what, " run"});
  endtask

  task automatic run_malformed();
    logic errored;
    errored = 1'b0;
    for (int job = 0; job + 1 < case_jobs; job++)
      if (job_error(job) && !job_error(job + 1)) errored = 1'b1;
    if (!errored) fail("the malformed case has no errored job followed by a good one");

    // Errored jobs leave their die's word alone
    for (int job = 0; job < case_jobs; job++) begin
      if (job_error(job)) begin
        logic [63:0] old_word;
        old_word = preload_mem[job_die(job)];
        for (int earlier = 0; earlier < job; earlier++)
          if (job_die(earlier) == job_die(job)) old_word = reference_mem[earlier];
        if (reference_mem[job] != old_word) fail($sformatf("case: errored job %0d changes its word", job));
      end
    end
    run_plain("malformed");
  endtask

  // Registers

  task automatic check_register_map();
    logic [7:0] unlisted[14];
    logic [63:0] words[8];

    // Reset values
    expect_register(AddrId, id_value(), "reset value");
    expect_register(AddrBinTable, {8'b0, default_table()}, "reset value");
    expect_register(AddrMinFlips, 32'd256, "reset value");
    expect_register(AddrSenseStep, 32'd8, "reset value");
    expect_register(AddrBlendShift, 32'd1, "reset value");
    expect_register(AddrStatus, 32'd0, "idle");
    expect_register(AddrJobCount, 32'd0, "reset value");
    expect_reference(0, 64'd0, "after the clear");
    expect_reference(63, 64'd0, "after the clear");

    // Read-write registers keep only their own bits
    reg_write_word(AddrBinTable, 32'hFFFF_FFFF);
    reg_write_word(AddrMinFlips, 32'hFFFF_FFFF);
    reg_write_word(AddrSenseStep, 32'hFFFF_FFFF);
    reg_write_word(AddrBlendShift, 32'hFFFF_FFFF);
    expect_register(AddrBinTable, 32'h00FF_FFFF, "all ones written");
    expect_register(AddrMinFlips, 32'h0000_FFFF, "all ones written");
    expect_register(AddrSenseStep, 32'h0000_00FF, "all ones written");
    expect_register(AddrBlendShift, 32'h0000_0003, "all ones written");
    reg_write_word(AddrBinTable, 32'h5A53_9C6A);
    reg_write_word(AddrMinFlips, 32'h1234_A5C3);
    reg_write_word(AddrSenseStep, 32'hFFFF_FF5A);
    reg_write_word(AddrBlendShift, 32'hFFFF_FFF2);
    expect_register(AddrBinTable, 32'h0053_9C6A, "pattern written");
    expect_register(AddrMinFlips, 32'h0000_A5C3, "pattern written");
    expect_register(AddrSenseStep, 32'h0000_005A, "pattern written");
    expect_register(AddrBlendShift, 32'h0000_0002, "pattern written");

    // Read-only registers ignore writes
    reg_write_word(AddrId, ~id_value());
    reg_write_word(AddrStatus, 32'hFFFF_FFFF);
    reg_write_word(AddrJobCount, 32'hFFFF_FFFF);
    expect_register(AddrId, id_value(), "ID written");
    expect_register(AddrStatus, 32'd0, "STATUS written");
    expect_register(AddrJobCount, 32'd0, "JOB_COUNT written");

    // Unlisted addresses, among them aliases of the listed ones
    unlisted = '{8'h07, 8'h08, 8'h09, 8'h0F, 8'h10, 8'h11, 8'h20, 8'h22, 8'h40, 8'h41,
                 8'h43, 8'h44, 8'h7E, 8'h7F};
    foreach (unlisted[index]) begin
      reg_write_word(unlisted[index], random_word() | 32'h1);
      expect_register(unlisted[index], 32'd0, "unlisted address");
    end
    expect_register(AddrBinTable, 32'h0053_9C6A, "after writes to unlisted addresses");
    expect_register(AddrMinFlips, 32'h0000_A5C3, "after writes to unlisted addresses");
    expect_register(AddrSenseStep, 32'h0000_005A, "after writes to unlisted addresses");
    expect_register(AddrBlendShift, 32'h0000_0002, "after writes to unlisted addresses");

    // Reference words, whole and by halves
    for (int slot = 0; slot < 8; slot++) begin
      words[slot] = {random_word(), random_word()};
      write_reference(slot * 9, words[slot]);
    end
    reg_write_word(reference_address(9, 0), 32'hC0DE_0009);
    words[1][31:0] = 32'hC0DE_0009;
    reg_write_word(reference_address(18, 1), 32'hC0DE_0018);
    words[2][63:32] = 32'hC0DE_0018;
    for (int slot = 0; slot < 8; slot++) expect_reference(slot * 9, words[slot], "written through the port");
    expect_reference(1, 64'd0, "beside a written word");
    expect_reference(62, 64'd0, "beside a written word");
  endtask

  int meet_register_first = 0;
  int meet_engine_first = 0;

  // One registers-case job, with a read timed against the engine's read at
  // the first beat and a write timed against its write-back. A negative
  // last_offset holds the last beat back until the write is requested.
  task automatic registers_job(input int job, input int first_delay, input int last_offset);
    int die;
    int half;
    logic [63:0] old_word;
    logic [63:0] after_job;
    logic [63:0] got;
    logic [63:0] cut_word;
    logic [31:0] value;
    die = int'(job_die(job));
    half = job % 2;
    old_word = preload_mem[die];
    after_job = reference_mem[job];
    cut_word = after_job;
    cut_word[32*half +: 32] = after_job[32*half +: 32] ^ 32'hA5A5_5A5A;

    write_settings(job, -1);
    align_job = job;
    align_beat = 0;
    align_delay = first_delay;
    align_mark = host_raise_count;
    start_play(job, job + 1);
    wait (align_waiting);
    reg_read_word(reference_address(die, half), value);
    if (value != old_word[32*half +: 32])
      fail($sformatf("read of die %0d half %0d at the job's first beat gave 0x%08h, expected 0x%08h",
                     die, half, value, old_word[32*half +: 32]));
    align_job = -1;

    // Mid-job: status, stray settings, then the job's own settings again
    wait (first_taken[job]);
    expect_register(AddrStatus, 32'd2, "during a job");
    reg_write_word(AddrBinTable, random_word());
    reg_write_word(AddrMinFlips, random_word());
    reg_write_word(AddrSenseStep, random_word());
    reg_write_word(AddrBlendShift, random_word());
    settings_known = 1'b0;
    write_settings(job, -1);

    // The write-back follows the last beat by a fixed count, so we time the write from there
    if (last_offset < 0) begin
      align_delay = -last_offset - 1;
      align_mark = host_raise_count;
      align_beat = job_beats(job) - 1;
      align_job = job;
      wait (align_waiting);
    end
    else begin
      wait (last_taken[job]);
      repeat (last_offset) @(negedge core_clk);
    end
    begin
      logic dropped;
      reg_access(1'b1, reference_address(die, half), cut_word[32*half +: 32], value, dropped, -1, 1'b1);
    end
    align_job = -1;
    if (verbose) $display("write-back test: last beat at %0d, offset at %0d, write acknowledged at %0d",
                          last_beat_cycle[job], offset_cycle[job], core_cycle);

    finish_play();
    read_reference(die, got);
    if (got == after_job) meet_register_first++;
    else if (got == cut_word) meet_engine_first++;
    else fail($sformatf("die %0d word after a write near the write-back is 0x%016h, expected 0x%016h or 0x%016h",
                        die, got, after_job, cut_word));
    write_reference(die, after_job);
    expect_reference(die, after_job, "restored after the write-back test");
  endtask

  task automatic run_registers();
    power_on_reset(10, 10);
    read_id();
    check_register_map();

    // A core reset returns the settings and clears the store
    core_reset_pulse(4);
    wait_core_ready();
    expect_register(AddrBinTable, {8'b0, default_table()}, "after a core reset");
    expect_register(AddrMinFlips, 32'd256, "after a core reset");
    expect_register(AddrSenseStep, 32'd8, "after a core reset");
    expect_register(AddrBlendShift, 32'd1, "after a core reset");
    for (int slot = 0; slot < 8; slot++) expect_reference(slot * 9, 64'd0, "after a core reset");

    // Register accesses swept across the engine's reads and write-backs
    play_readback = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        core_reset_pulse(4);
        wait_core_ready();
      end
      write_preload();
      for (int job = 0; job < case_jobs; job++) begin
        int step;
        step = pass * case_jobs + job + int'(seed);
        registers_job(job, (step * 5) % 12, (step * 7) % 24 - 8);
      end
      check_job_count("after the register jobs");
    end
    play_readback = 1'b1;
    $display("write-back meetings: register write first %0d, engine first %0d",
             meet_register_first, meet_engine_first);
  endtask

  // Reset runs. Every job of these cases has its own die and the reset
  // settings, so a job cut by a core reset is sent again whole.

  int resume_job = 0;

  task automatic cut_traffic(input logic core_cut, input logic reg_cut, input int beats_in,
                             input int lines_in, input int core_cycles, input int reg_cycles);
    logic [31:0] id;
    logic dropped;
    int job;

    // The cut point: some cycles into a job's ingest, or some beats into its output pass
    if (!core_cut) resume_job = play_job;
    if (lines_in > 0)
      wait (expect_line >= resume_job * OutBeats + lines_in || play_outputs_done);
    else
      wait ((first_taken[resume_job] && core_cycle >= first_beat_cycle[resume_job] + beats_in) ||
            play_outputs_done);
    host_hold = 1'b1;
    wait (!host_busy);

    fork
      if (core_cut) begin
        assert_core_reset();
        release_core_reset(core_cycles);
      end
      if (reg_cut) begin
        assert_reg_reset();
        release_reg_reset(reg_cycles);
      end
    join

    // An ingest beat and a register request in the first cycle after the reset
    if (core_cut) begin
      job = expect_line / OutBeats;
      if (job >= case_jobs) job = case_jobs - 1;
      resume_job = job;
      ingest_immediate = 1'b1;
      start_play(job, case_jobs);
    end
    reg_access(1'b0, AddrId, '0, id, dropped, -1, 1'b1);
    host_hold = 1'b0;
    if (dropped || id != id_value()) fail($sformatf("first read after the reset gave 0x%08h", id));
    if (core_cut) expect_reference(int'(job_die(resume_job)), 64'd0, "after a core reset");
  endtask

  // A core reset at a given cycle of one register access
  task automatic core_reset_in_access(input int delay, input int kind);
    logic [31:0] value;
    logic [31:0] written;
    int mark;
    written = 32'(1000 + delay);
    mark = host_raise_count;
    fork
      begin
        case (kind)
          0: begin
            reg_read_word(AddrId, value);
            if (value != id_value()) fail($sformatf("ID read across a core reset gave 0x%08h", value));
          end
          1: begin
            reg_write_word(AddrMinFlips, written);
            reg_read_word(AddrMinFlips, value);
            if (value != written && value != 32'd256)
              fail($sformatf("MIN_FLIPS written 0x%08h across a core reset reads 0x%08h", written, value));
            settings_known = 1'b0;
          end
          default: begin
            reg_read_word(reference_address(delay % 64, delay % 2), value);
            if (value != 0) fail($sformatf("reference read across a core reset gave 0x%08h", value));
          end
        endcase
      end
      begin
        wait (host_raise_count > mark);
        repeat (delay) @(negedge core_clk);
        core_reset_pulse(4);
      end
    join
    wait_core_ready();
  endtask

  // A register-port reset at a given cycle of one write, then a read of
  // another register raised in the first cycle after the reset
  task automatic reg_reset_in_access(input int delay, input logic also_core);
    logic [31:0] value;
    logic dropped;
    logic [31:0] sense_before;
    logic [31:0] sense_new;
    int mark;
    sense_before = settings_now[2];
    sense_new = {24'b0, 8'(delay * 7 + 3)};
    mark = host_raise_count;
    fork
      reg_access(1'b1, AddrSenseStep, sense_new, value, dropped);
      begin
        wait (host_raise_count > mark);
        repeat (delay) @(negedge core_clk);
        fork
          begin
            assert_reg_reset();
            release_reg_reset(8);
          end
          if (also_core) core_reset_pulse(4);
        join
      end
    join

    reg_access(1'b0, AddrMinFlips, '0, value, dropped, -1, 1'b1);
    if (dropped) fail("the first access after a register-port reset was dropped");
    else if (value != settings_now[1])
      fail($sformatf("first read after a register-port reset gave 0x%08h, expected MIN_FLIPS 0x%08h",
                     value, settings_now[1]));

    reg_read_word(AddrSenseStep, value);
    if (also_core && value != sense_new && value != 32'd8)
      fail($sformatf("SENSE_STEP is 0x%08h after a write cut by both resets", value));
    if (!also_core && value != sense_new && value != sense_before)
      fail($sformatf("SENSE_STEP is 0x%08h after a write cut by a register-port reset, expected 0x%08h or 0x%08h",
                     value, sense_before, sense_new));
    settings_now[2] = value;
    if (also_core) wait_core_ready();
  endtask

  task automatic run_reset(input logic core_cut, input logic reg_cut);
    // Minimum-length resets from a random start
    power_on_reset(core_cut ? 4 : 6, reg_cut ? 8 : 10);
    read_id();

    // Cuts in mid-ingest and in the output pass, then the rest of the case
    resume_job = 0;
    start_play(0, case_jobs);
    cut_traffic(core_cut, reg_cut, random_range(20, 2400), 0, 4, 8);
    cut_traffic(core_cut, reg_cut, 0, random_range(1, 250), 4 + random_range(0, 4), 8 + random_range(0, 4));
    if (!core_cut) begin
      cut_traffic(1'b0, 1'b1, random_range(20, 2000), 0, 4, 8);
      cut_traffic(1'b0, 1'b1, 0, random_range(1, 250), 4, 8);
    end
    finish_play();
    if (play_abort) fail("the case did not finish after the resets");
    check_job_count("after the resets");

    // Every core cycle of a register access
    for (int delay = 0; delay < 60; delay++) begin
      if (reg_cut) reg_reset_in_access(delay, core_cut);
      else core_reset_in_access(delay, delay % 3);
    end
  endtask

  // Main

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    verbose = $test$plusargs("verbose");
    core_high_ps = int'($floor(period_ns * 1000.0 + 0.5)) / 2;
    core_low_ps = int'($floor(period_ns * 1000.0 + 0.5)) - core_high_ps;

    // The register clock's phase differs with the seed and drifts against the core clock
    reg_phase_ns = 0.5 + 0.001 * real'((seed * 7919 + 1237) % 4000);
    prng = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
    if (prng == 0) prng = 32'h1;
    $display("test %s, case %s, seed %0d, core period %0.3f ns, reg_clk phase %0.3f ns",
             test_name, case_name, seed, period_ns, reg_phase_ns);

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    num_bins_mem[0] = '1;
    $readmemh("tests/cases/num_bins.txt", num_bins_mem);
    load_case(case_name);

    // Watchdog, at about twice the longest run
    watchdog_ns = period_ns * real'(40_000 + 8000 * case_jobs);
    fork
      begin
        #(watchdog_ns);
        hang($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "valley": run_plain("valley");
      "registers": run_registers();
      "tail_stall": run_tail_stall();
      "reset_core": run_reset(1'b1, 1'b0);
      "reset_reg": run_reset(1'b0, 1'b1);
      "reset_both": run_reset(1'b1, 1'b1);
      default: hang($sformatf("unknown test %s", test_name));
    endcase

    wait_core_cycles(20);
    $display("test %s ended after %0d core cycles", test_name, core_cycle);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d failures", fail_count);
    $finish;
  end

endmodule
