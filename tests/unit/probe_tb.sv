// Bank port use, trace buffer level at stripe ends and idle lane registers, probed inside the block
`timescale 1ns/1ps

module probe_tb;

  // +bad=NAME spoils one input or expectation (collision, retire_count, extra_sample, idle_beat) so
  // that each check can be seen to fail.

  localparam [3:0] NODE = 4'h5;
  localparam integer MAX_BEATS = 8192;
  localparam integer MAX_SAMPLES = 256;
  localparam integer MAX_STRIPES = 8;
  localparam integer DRAIN_CYCLES = 200;
  localparam integer QUIET_CYCLES = 1000;
  localparam real MIN_RATE = 7.3;

  // A retired row is read out as 128 words, 16 from every bank.
  localparam integer WORDS_PER_ROW = 128;

  string bad;

  // clocks
  real period_ns = 0.909;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  initial forever begin
    #(period_ns / 2.0) clk = 1'b1;
    #(period_ns / 2.0) clk = 1'b0;
  end

  initial begin
    #3.217;
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
    end
  end

  // block
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  reg pix_valid = 1'b0;
  wire pix_ready;
  reg [63:0] pix_dose = 64'd0;
  reg pix_row_last = 1'b0;
  reg pix_stripe_last = 1'b0;

  wire out_valid;
  reg out_ready = 1'b1;
  wire [79:0] out_dose;
  wire out_row_last;
  wire out_stripe_last;

  reg trace_valid = 1'b0;
  wire trace_ready;
  reg [15:0] trace_x = 16'd0;
  reg [15:0] trace_y = 16'd0;

  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg [15:0] ring_in_addr = 16'd0;
  reg [31:0] ring_in_data = 32'd0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  prm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_dose(pix_dose),
    .pix_row_last(pix_row_last),
    .pix_stripe_last(pix_stripe_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_dose(out_dose),
    .out_row_last(out_row_last),
    .out_stripe_last(out_stripe_last),
    .trace_valid(trace_valid),
    .trace_ready(trace_ready),
    .trace_x(trace_x),
    .trace_y(trace_y),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(NODE),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(1'b0),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  // Case files
  reg [67:0] beat_mem [0:MAX_BEATS-1];
  reg [31:0] sample_mem [0:MAX_SAMPLES-1];
  reg [255:0] map_mem [0:63];
  reg [83:0] out_mem [0:MAX_BEATS-1];

  string case_name;
  integer n_beats = 0;
  integer n_samples = 0;
  integer n_stripes = 0;
  integer n_outs = 0;
  integer samples_through [0:MAX_STRIPES-1];

  task automatic read_meta(input string folder);
    integer file;
    integer value;
    string key;
    file = $fopen({folder, "/meta.txt"}, "r");
    if (file == 0) begin
      fail({"no meta.txt in ", folder});
      return;
    end
    while ($fscanf(file, "%s %d", key, value) == 2) begin
      if (key == "beats") n_beats = value;
      if (key == "samples") n_samples = value;
      if (key == "stripes") n_stripes = value;
      if (key == "outs") n_outs = value;
    end
    $fclose(file);
  endtask

  // Samples that may be offered while stripe s is open: one a row, up to the stripe's last row
  task automatic count_rows();
    integer beat;
    integer stripe;
    integer rows;
    stripe = 0;
    rows = 0;
    for (beat = 0; beat < n_beats; beat = beat + 1) begin
      if (beat_mem[beat][64])
        rows = rows + 1;
      if (beat_mem[beat][65]) begin
        samples_through[stripe] = rows;
        stripe = stripe + 1;
      end
    end
    if (stripe != n_stripes || rows != n_samples)
      fail($sformatf("case %s: %0d stripes and %0d rows in beats.hex, meta says %0d and %0d samples",
                     case_name, stripe, rows, n_stripes, n_samples));
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name};
    n_beats = 0;
    read_meta(folder);
    if (n_beats == 0 || n_beats > MAX_BEATS || n_samples > MAX_SAMPLES || n_stripes > MAX_STRIPES) begin
      fail($sformatf("case %s cannot be run (beats %0d, samples %0d, stripes %0d)", name, n_beats, n_samples, n_stripes));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/beats.hex"}, beat_mem, 0, n_beats - 1);
    $readmemh({folder, "/trace.hex"}, sample_mem, 0, n_samples - 1);
    $readmemh({folder, "/maps.hex"}, map_mem, 0, 63);
    $readmemh({folder, "/out.hex"}, out_mem, 0, n_outs - 1);
    count_rows();
  endtask

  // Ring frames
  task automatic ring_frame(input bit write, input [11:0] offset, input [31:0] data, output bit acked, output [31:0] read_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = {NODE, offset};
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    acked = ring_out_valid && ring_out_ack && ring_out_addr == {NODE, offset};
    read_data = ring_out_data;
  endtask

  task automatic ring_access(input bit write, input [11:0] offset, input [31:0] data, output [31:0] read_data);
    bit acked;
    integer tries;
    tries = 0;
    acked = 1'b0;
    while (!acked && tries < 1000) begin
      ring_frame(write, offset, data, acked, read_data);
      tries = tries + 1;
    end
    if (!acked)
      fail($sformatf("ring access to 0x%03h never acknowledged", offset));
  endtask

  // Loads the case's map image into the map that is not serving and swaps it in.
  task automatic install_map();
    reg [31:0] status;
    reg [31:0] unused;
    bit target;
    integer word;
    integer part;
    integer polls;

    status = 32'd0;
    while (!status[4])
      ring_access(1'b0, 12'h001, 32'd0, status);
    target = !status[0];

    for (word = 0; word < 64; word = word + 1)
      for (part = 0; part < 8; part = part + 1)
        ring_access(1'b1, {1'b1, target, 1'b0, word[5:0], part[2:0]}, map_mem[word][32*part +: 32], unused);
    ring_access(1'b1, 12'h002, 32'd1, unused);

    polls = 0;
    status = 32'd0;
    while (!(status[4] && !status[1] && status[0] == target) && polls < 200) begin
      ring_access(1'b0, 12'h001, 32'd0, status);
      polls = polls + 1;
    end
    if (polls >= 200)
      fail($sformatf("case %s: map %0d never took over", case_name, target));
  endtask

  // Pixel and trace sources
  // The trace is offered ahead of the pixels, but only the samples of stripes that have started, so
  // the buffer runs empty at every stripe end when the block takes exactly one sample a row. With
  // +bad=extra_sample one more sample is offered once the last stripe of the short case has started.
  bit streaming = 1'b0;
  integer beat = 0;
  integer sample = 0;
  integer stripe = 0;
  integer first_accept = -1;
  integer last_accept = -1;
  integer edge_count = 0;

  function automatic integer sample_limit();
    integer limit;
    limit = stripe < n_stripes ? samples_through[stripe] : n_samples;
    if (bad == "extra_sample" && case_name == "short" && stripe >= n_stripes - 1)
      limit = limit + 1;
    return limit;
  endfunction

  always @(negedge clk) begin
    pix_valid = streaming && beat < n_beats;
    if (pix_valid) begin
      pix_dose = beat_mem[beat][63:0];
      pix_row_last = beat_mem[beat][64];
      pix_stripe_last = beat_mem[beat][65];
    end

    trace_valid = streaming && sample < sample_limit();
    if (trace_valid)
      {trace_x, trace_y} = sample < n_samples ? sample_mem[sample] : sample_mem[n_samples - 1];
  end

  // R3: trace buffer level at each stripe end
  // The count is read at the edge that takes the beat with pix_stripe_last, before that edge updates it.
  integer boundary_count [$];

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (pix_valid && pix_ready) begin
      if (first_accept < 0)
        first_accept = edge_count;
      last_accept = edge_count;
      if (pix_stripe_last) begin
        boundary_count.push_back(dut.u_trace.count);
        $display("%s stripe %0d ends at beat %0d with %0d samples in the trace buffer",
                 case_name, stripe, beat, dut.u_trace.count);
        stripe = stripe + 1;
      end
      beat = beat + 1;
    end
    if (trace_valid && trace_ready)
      sample = sample + 1;
  end

  // Output beats against out.hex
  integer out_index = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_index >= n_outs)
        fail($sformatf("case %s: output beat %0d beyond the %0d expected", case_name, out_index, n_outs));
      else if ({out_stripe_last, out_row_last, out_dose} !== out_mem[out_index][81:0])
        fail($sformatf("case %s: output beat %0d is %h, expected %h", case_name, out_index,
                       {out_stripe_last, out_row_last, out_dose}, out_mem[out_index][81:0]));
      out_index = out_index + 1;
    end
  end

  // R1: bank port use
  // The retire reads through the port only when the pipeline leaves it free, and it clears words with
  // the fresh bits, so every write is expected to come from stage 13.
  bit counting = 1'b0;
  integer pipe_reads [0:7];
  integer retire_reads [0:7];
  integer pipe_writes [0:7];
  integer retire_writes [0:7];
  integer collisions = 0;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_port
      wire ren = dut.g_bank[bank].u_bank.u_ram.u_macro.ren_in;
      wire wen = dut.g_bank[bank].u_bank.u_ram.u_macro.wen_in;
      wire [6:0] raddr = dut.g_bank[bank].u_bank.u_ram.u_macro.raddr_in;
      wire [6:0] waddr = dut.g_bank[bank].u_bank.u_ram.u_macro.waddr_in;
      wire pipe_read = dut.g_bank[bank].u_bank.pipe_read;
      wire stage13 = dut.g_bank[bank].u_bank.s13_valid;

      always @(posedge clk) begin
        if (rst_n && ren === 1'b1 && wen === 1'b1 && raddr == waddr) begin
          collisions = collisions + 1;
          fail($sformatf("bank %0d: address %0d read and written at one edge", bank, raddr));
        end
        if (counting) begin
          if (ren === 1'b1 && pipe_read === 1'b1)
            pipe_reads[bank] = pipe_reads[bank] + 1;
          if (ren === 1'b1 && pipe_read !== 1'b1)
            retire_reads[bank] = retire_reads[bank] + 1;
          if (wen === 1'b1 && stage13 === 1'b1)
            pipe_writes[bank] = pipe_writes[bank] + 1;
          if (wen === 1'b1 && stage13 !== 1'b1)
            retire_writes[bank] = retire_writes[bank] + 1;
        end
      end

      // With +bad=collision the read port of bank 3 is pointed at the word being written.
      initial begin
        if ($test$plusargs("bad=collision") && bank == 3) begin
          #1000;
          force dut.g_bank[bank].u_bank.u_ram.ren = 1'b1;
          force dut.g_bank[bank].u_bank.u_ram.raddr = dut.g_bank[bank].u_bank.s13_addr;
        end
      end
    end
  endgenerate

  task automatic report_ports(input integer rows);
    integer b;
    integer retire_total;
    integer expected_retire;
    real rate;
    retire_total = 0;
    $display("bank  pipe reads  retire reads  pipe writes  retire writes  reads/beat  writes/beat");
    for (b = 0; b < 8; b = b + 1) begin
      $display("%4d  %10d  %12d  %11d  %13d  %10.3f  %11.3f", b, pipe_reads[b], retire_reads[b],
               pipe_writes[b], retire_writes[b], real'(pipe_reads[b] + retire_reads[b]) / n_beats,
               real'(pipe_writes[b] + retire_writes[b]) / n_beats);
      retire_total = retire_total + retire_reads[b];
      if (retire_writes[b] != 0)
        fail($sformatf("bank %0d: %0d writes outside stage 13", b, retire_writes[b]));
    end

    expected_retire = WORDS_PER_ROW * rows;
    if (bad == "retire_count")
      expected_retire = expected_retire + 1;
    if (retire_total != expected_retire)
      fail($sformatf("%0d retire reads over %0d rows, expected %0d", retire_total, rows, expected_retire));

    rate = 8.0 * n_beats / (last_accept - first_accept + 1);
    $display("FIGURE sustained_pixels_per_cycle %0.3f (%0d beats in %0d cycles)", rate, n_beats, last_accept - first_accept + 1);
    if (rate < MIN_RATE)
      fail($sformatf("sustained rate %0.3f pixels a cycle, below %0.1f", rate, MIN_RATE));
  endtask

  // R6: lane data registers of stages 2 to 7
  bit quiet = 1'b0;
  integer lane_changes = 0;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_quiet
      wire [39:0] stage2 = {dut.g_lane[lane].u_lane.dose2, dut.g_lane[lane].u_lane.offset_x, dut.g_lane[lane].u_lane.offset_y};
      wire [31:0] stage3 = {dut.g_lane[lane].u_lane.dose3, dut.g_lane[lane].u_lane.disp_x, dut.g_lane[lane].u_lane.disp_y,
                            dut.g_lane[lane].u_lane.sticky_x, dut.g_lane[lane].u_lane.sticky_y};
      wire [23:0] stage4 = {dut.g_lane[lane].u_lane.dose4, dut.g_lane[lane].u_lane.dx4, dut.g_lane[lane].u_lane.dy4,
                            dut.g_lane[lane].u_lane.clamp_x4, dut.g_lane[lane].u_lane.clamp_y4};
      wire [48:0] stage5 = {dut.g_lane[lane].u_lane.dose5, dut.g_lane[lane].u_lane.w0, dut.g_lane[lane].u_lane.w1,
                            dut.g_lane[lane].u_lane.w2, dut.g_lane[lane].u_lane.w3, dut.g_lane[lane].u_lane.dxi5,
                            dut.g_lane[lane].u_lane.dyi5, dut.g_lane[lane].u_lane.clamp_x5, dut.g_lane[lane].u_lane.clamp_y5};
      wire [55:0] stage6 = {dut.g_lane[lane].u_lane.share0, dut.g_lane[lane].u_lane.share1, dut.g_lane[lane].u_lane.share2,
                            dut.g_lane[lane].u_lane.share3, dut.g_lane[lane].u_lane.dxi6, dut.g_lane[lane].u_lane.dyi6,
                            dut.g_lane[lane].u_lane.clamp_x6, dut.g_lane[lane].u_lane.clamp_y6};
      wire [58:0] stage7 = {dut.g_lane[lane].u_lane.l7_share, dut.g_lane[lane].u_lane.l7_dxi, dut.g_lane[lane].u_lane.l7_dyi,
                            dut.g_lane[lane].u_lane.l7_clamp_x, dut.g_lane[lane].u_lane.l7_clamp_y, dut.g_lane[lane].u_lane.l7_drop_n};
      wire [260:0] state = {stage2, stage3, stage4, stage5, stage6, stage7};
      reg [260:0] held;
      bit armed = 1'b0;

      always @(negedge clk) begin
        if (quiet && armed && state !== held) begin
          lane_changes = lane_changes + 1;
          fail($sformatf("lane %0d: data registers changed in the idle window (%h to %h)", lane, held, state));
        end
        held = state;
        armed = quiet;
      end
    end
  endgenerate

  // With +bad=idle_beat the short case's last beat and last sample are sent again in the middle of
  // its idle window.
  task automatic idle_window();
    integer cycle;
    quiet = 1'b1;
    lane_changes = 0;
    for (cycle = 0; cycle < QUIET_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      if (bad == "idle_beat" && case_name == "short" && cycle == QUIET_CYCLES / 2) begin
        beat = n_beats - 1;
        sample = n_samples - 1;
        streaming = 1'b1;
        wait (beat == n_beats);
        streaming = 1'b0;
      end
    end
    @(negedge clk);
    quiet = 1'b0;
    $display("%s: %0d lane register changes in %0d idle cycles", case_name, lane_changes, QUIET_CYCLES);
  endtask

  // One case from the map load to the end of its idle window
  task automatic run_case(input string name, input bit count_ports);
    integer b;
    integer waited;
    integer boundaries_before;
    load_case(name);
    install_map();

    beat = 0;
    sample = 0;
    stripe = 0;
    out_index = 0;
    first_accept = -1;
    last_accept = -1;
    boundaries_before = boundary_count.size();
    for (b = 0; b < 8; b = b + 1) begin
      pipe_reads[b] = 0;
      retire_reads[b] = 0;
      pipe_writes[b] = 0;
      retire_writes[b] = 0;
    end

    @(negedge clk);
    counting = count_ports;
    streaming = 1'b1;

    waited = 0;
    while (out_index < n_outs && waited < 4 * n_beats + 5000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    streaming = 1'b0;
    counting = 1'b0;

    if (out_index != n_outs)
      fail($sformatf("case %s: %0d of %0d output beats", name, out_index, n_outs));
    if (beat != n_beats || sample != n_samples)
      fail($sformatf("case %s: %0d of %0d beats and %0d of %0d samples taken", name, beat, n_beats, sample, n_samples));
    if (boundary_count.size() - boundaries_before != n_stripes)
      fail($sformatf("case %s: %0d stripe ends seen, expected %0d", name, boundary_count.size() - boundaries_before, n_stripes));
    if (pix_ready !== 1'b1)
      fail($sformatf("case %s: pix_ready low after the drain", name));

    if (count_ports)
      report_ports(n_samples);

    idle_window();
  endtask

  // Sequence
  initial begin : run
    integer index;
    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    #20;
    ring_rst_n = 1'b1;
    #40;
    rst_n = 1'b1;

    run_case("steady", 1'b1);
    run_case("short", 1'b0);

    // Every stripe end of both cases must find the same number of samples waiting.
    for (index = 1; index < boundary_count.size(); index = index + 1)
      if (boundary_count[index] != boundary_count[0])
        fail($sformatf("stripe end %0d finds %0d samples in the trace buffer, the first found %0d",
                       index, boundary_count[index], boundary_count[0]));
    if (boundary_count.size() != 4)
      fail($sformatf("%0d stripe ends seen, expected 4", boundary_count.size()));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
