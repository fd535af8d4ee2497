// Self-checking top-level testbench of prm, one run a plusarg (+test=NAME)

`timescale 1ns/1ps

module prm_tb;

  localparam int LANES = 8;
  localparam int NODE_ID = 3;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SAMPLES = 1024;
  localparam int MAX_IMAGES = 8;
  localparam int MAX_STRIPES = 64;

  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.217;

  // Reset edge counts at the ports: no transfer from this edge after assertion
  // through RESET_LAST_BLOCKED edges after release, and a transfer is possible
  // at the edge after that. A ring frame taken at RESET_LAST_BLOCKED after
  // release is cleared too, so ring_out_valid stays low one edge longer.
  localparam int RESET_FIRST_BLOCKED = 3;
  localparam int RESET_LAST_BLOCKED = 4;
  localparam int MIRROR_AGE_RING_CYCLES = 8;

  // MAP_STATUS bit 4 must be set within this many ring cycles of the later release.
  localparam int REFRESH_RING_CYCLES = 16;
  localparam int REFRESH_FRAMES = 24;

  // At power-up rst_n is released exactly the documented minimum after both resets fell.
  localparam int POWER_UP_RING_CYCLES = 5;

  // The ring domain sees the core reset through synchronizers, so frames for core
  // registers are only held to "no ack" once the reset has lasted this long.
  localparam real CORE_RESET_SEEN_NS = 40.0;

  // Inputs change this long after the clock edge. Flops behind the latch clock
  // gates are evaluated after same-edge assignments in some simulators, and would
  // then take the new value.
  localparam real DRIVE_NS = 0.1;

  localparam real IDLE_NS = 2500.0;
  localparam int DRAIN_CYCLES = 300;
  localparam longint STUCK_CYCLES = 60000;
  localparam int RING_RETRIES = 400;

  // ring registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_MAP_STATUS = 12'h001;
  localparam logic [11:0] REG_SWAP = 12'h002;
  localparam logic [11:0] REG_CLAMP_X = 12'h010;
  localparam logic [11:0] REG_CLAMP_Y = 12'h011;
  localparam logic [11:0] REG_DROPPED = 12'h012;
  localparam logic [11:0] REG_MARK_ERRORS = 12'h013;
  localparam logic [11:0] REG_ROWS_OUT = 12'h014;
  localparam logic [11:0] REG_CONFLICT_CYCLES = 12'h015;
  localparam logic [11:0] REG_UNDERFLOW_CYCLES = 12'h016;
  localparam logic [11:0] REG_BACKPRESSURE_CYCLES = 12'h017;
  localparam logic [11:0] REG_SLOT_CYCLES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5052_4D01;

  // Ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic pix_valid = 1'b0;
  wire pix_ready;
  logic [63:0] pix_dose = '0;
  logic pix_row_last = 1'b0;
  logic pix_stripe_last = 1'b0;

  wire out_valid;
  logic out_ready = 1'b0;
  wire [79:0] out_dose;
  wire out_row_last;
  wire out_stripe_last;

  logic trace_valid = 1'b0;
  wire trace_ready;
  logic [15:0] trace_x = '0;
  logic [15:0] trace_y = '0;

  logic [3:0] ring_node_id = 4'(NODE_ID);
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  prm dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .ring_node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks

  real period_ns = 0.909;
  real clk_high_ns = 0.454;
  real clk_low_ns = 0.455;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at a phase that is no multiple of the core period.
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  longint cycle = 0;
  longint progress_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Verdict

  string test_name = "";
  int error_count = 0;

  int refresh_worst = -1;
  int refresh_count = 0;

  task automatic finish_run();
    $display("RUN %s cycles %0d", test_name, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (refresh_count > 0)
      $display("FIGURE status_refresh_ring_cycles %0d", refresh_worst);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $error("%s: %s (at %0t ps, cycle %0d)", test_name, message, $time, cycle);
    if (error_count >= 20)
      finish_run();
  endtask

  // Case data

  logic [67:0] beat_mem [MAX_BEATS];
  logic [31:0] sample_mem [MAX_SAMPLES];
  logic [255:0] map_mem [MAX_IMAGES * 64];
  logic [83:0] out_mem [MAX_BEATS];

  string case_name = "";
  int n_beats = 0;
  int n_samples = 0;
  int n_stripes = 0;
  int n_images = 0;
  int n_outs = 0;
  int meta_clamp_x = 0;
  int meta_clamp_y = 0;
  int meta_dropped = 0;
  int meta_mark_errors = 0;
  int meta_rows_out = 0;
  int meta_passes = -1;

  int stripe_first_beat [MAX_STRIPES];
  int stripe_last_beat [MAX_STRIPES];
  int outs_in_first_stripe = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Heavy tasks run in one process each and are handed their work, so that the
  // compiled bench holds one copy of each.
  string load_name = "";
  int load_request = 0;
  int load_served = 0;

  task automatic load_case(input string name);
    load_name = name;
    load_request++;
    wait (load_served == load_request);
  endtask

  initial forever begin
    wait (load_served != load_request);
    read_case(load_name);
    load_served = load_request;
  end

  task automatic read_case(input string name);
    string folder;
    string key;
    int value;
    int fd;
    int code;
    if (name == "whole_pixel") begin
      make_whole_pixel_case();
      index_case(name);
      return;
    end
    folder = {"tests/cases/", name};
    case_name = name;
    n_beats = -1;
    n_samples = -1;
    n_stripes = -1;
    n_images = -1;
    n_outs = -1;
    meta_clamp_x = -1;
    meta_clamp_y = -1;
    meta_dropped = -1;
    meta_mark_errors = -1;
    meta_rows_out = -1;
    meta_passes = -1;

    fd = $fopen({folder, "/meta.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, "/meta.txt"});
      finish_run();
    end
    while (!$feof(fd)) begin
      key = "";
      code = $fscanf(fd, "%s %d\n", key, value);
      if (code == 2) begin
        case (key)
          "beats": n_beats = value;
          "samples": n_samples = value;
          "stripes": n_stripes = value;
          "images": n_images = value;
          "outs": n_outs = value;
          "clamp_x": meta_clamp_x = value;
          "clamp_y": meta_clamp_y = value;
          "dropped": meta_dropped = value;
          "mark_errors": meta_mark_errors = value;
          "rows_out": meta_rows_out = value;
          "passes": meta_passes = value;
          default: ;
        endcase
      end
    end
    $fclose(fd);

    if (n_beats < 64 || n_samples < 1 || n_stripes < 1 || n_images < 1 || n_outs < 0 ||
        meta_clamp_x < 0 || meta_clamp_y < 0 || meta_dropped < 0 || meta_mark_errors < 0 || meta_rows_out < 0) begin
      fail({"incomplete meta.txt in ", folder});
      finish_run();
    end
    if (n_beats > MAX_BEATS || n_outs > MAX_BEATS || n_samples > MAX_SAMPLES || n_images > MAX_IMAGES ||
        n_stripes > MAX_STRIPES) begin
      fail({"case too large for the bench: ", name});
      finish_run();
    end
    if (!file_exists({folder, "/beats.hex"}) || !file_exists({folder, "/trace.hex"}) ||
        !file_exists({folder, "/maps.hex"}) || !file_exists({folder, "/out.hex"})) begin
      fail({"missing vector file in ", folder});
      finish_run();
    end

    $readmemh({folder, "/beats.hex"}, beat_mem, 0, n_beats - 1);
    $readmemh({folder, "/trace.hex"}, sample_mem, 0, n_samples - 1);
    $readmemh({folder, "/maps.hex"}, map_mem, 0, n_images * 64 - 1);
    if (n_outs > 0)
      $readmemh({folder, "/out.hex"}, out_mem, 0, n_outs - 1);
    index_case(name);
  endtask

  // Stripes by the block's own rule: 64 beats a row, stripe_last on beat 63
  task automatic index_case(input string name);
    int first;
    int count;
    count = 0;
    first = 0;
    for (int beat = 0; beat < n_beats; beat++) begin
      if (beat % 64 == 63 && beat_mem[beat][65]) begin
        stripe_first_beat[count] = first;
        stripe_last_beat[count] = beat;
        count++;
        first = beat + 1;
      end
    end
    if (first != n_beats || n_beats % 64 != 0)
      fail({"case does not end on a stripe boundary: ", name});
    if (count != n_stripes)
      fail($sformatf("case %s: %0d stripes in beats.hex, %0d in meta.txt", name, count, n_stripes));
    if (n_samples != n_beats / 64)
      fail($sformatf("case %s: %0d samples for %0d rows", name, n_samples, n_beats / 64));

    outs_in_first_stripe = n_outs;
    for (int index = n_outs - 1; index >= 0; index--)
      if (out_mem[index][81])
        outs_in_first_stripe = index + 1;
  endtask

  // Case made by the bench: whole-pixel offsets and stage errors
  // With every offset and sample a whole number of pixels, each pixel lands exactly on one
  // point with a share of 16 times its dose, so the expected output is the clipped sum of the
  // doses that land there. In some pairs of beats of the eight-row stripe the x offsets
  // gather up to four pixels onto one point, which drives accumulators past 8192, and both
  // beats of the pair update one word. Four one-row stripes run back to back at
  // full rate and must meet the slot hold; their y offsets all clamp to +2 px, so each beat
  // takes one pass. The eight-row stripe spreads y over -2 to +2 px and takes up to three
  // passes a beat. Lane 1 of every even beat lies 9 or 10 px west and is clamped.
  localparam int WHOLE_STRIPES = 5;
  localparam int WHOLE_ROWS = 12;
  localparam int WHOLE_DEEP_ROWS = 8;

  int whole_stripe_rows [WHOLE_STRIPES] = '{1, 1, 1, 1, WHOLE_DEEP_ROWS};
  int whole_error_x [WHOLE_STRIPES] = '{0, -1, 1, -2, -1};
  int whole_error_y [WHOLE_STRIPES] = '{4, 4, 5, 4, 0};

  bit [31:0] whole_seed = 32'h2545_f491;

  function automatic int whole_random(input int range);
    whole_seed = whole_seed * 32'd1103515245 + 32'd12345;
    return int'(whole_seed[30:16]) % range;
  endfunction

  function automatic int clip_two(input int value);
    return value > 2 ? 2 : (value < -2 ? -2 : value);
  endfunction

  task automatic make_whole_pixel_case();
    int offset_x [512];
    int offset_y [512];
    int far_x [5] = '{3, -3, 7, -8, -8};
    int gather_even [8] = '{2, 0, 0, -1, -2, 1, 2, 2};
    int gather_odd [8] = '{1, 0, -1, -2, 2, 1, 0, -1};
    int gather_two [2] = '{0, -1};
    int mode;
    int far_y [3] = '{3, -8, 7};
    int sum [WHOLE_DEEP_ROWS][512];
    int beat;
    int row;
    int out;
    int draw;

    case_name = "whole_pixel";
    n_beats = 64 * WHOLE_ROWS;
    n_samples = WHOLE_ROWS;
    n_stripes = WHOLE_STRIPES;
    n_images = 1;
    n_outs = 64 * WHOLE_ROWS;
    meta_clamp_x = 0;
    meta_clamp_y = 0;
    meta_dropped = 0;
    meta_mark_errors = 0;
    meta_rows_out = WHOLE_ROWS;
    meta_passes = 0;
    whole_seed = 32'h2545_f491;

    // beam offsets in pixels, mostly within 2 px
    for (int beam = 0; beam < 512; beam++) begin
      if (beam % 16 == 0)
        mode = whole_random(4);
      draw = whole_random(16);
      offset_x[beam] = draw < 11 ? draw % 5 - 2 : far_x[draw - 11];
      if (mode == 1 || mode == 2)
        offset_x[beam] = ((beam / 8) % 2 == 0 ? gather_even[beam % 8] : gather_odd[beam % 8]) - whole_error_x[WHOLE_STRIPES - 1];
      if (mode == 3 && draw < 14)
        offset_x[beam] = gather_two[beam % 2] - whole_error_x[WHOLE_STRIPES - 1];
      draw = whole_random(16);
      offset_y[beam] = draw < 13 ? draw % 5 - 2 : far_y[draw - 13];
      if (beam % 8 == 1 && (beam / 8) % 2 == 0)
        offset_x[beam] = -8;
    end
    for (int word = 0; word < 64; word++)
      for (int lane = 0; lane < 8; lane++)
        map_mem[word][32 * lane +: 32] = {16'(offset_y[8 * word + lane] * 4096), 16'(offset_x[8 * word + lane] * 4096)};

    beat = 0;
    row = 0;
    out = 0;
    for (int stripe = 0; stripe < WHOLE_STRIPES; stripe++) begin
      int rows;
      rows = whole_stripe_rows[stripe];
      for (int stripe_row = 0; stripe_row < rows; stripe_row++)
        for (int column = 0; column < 512; column++)
          sum[stripe_row][column] = 0;

      for (int stripe_row = 0; stripe_row < rows; stripe_row++) begin
        sample_mem[row] = {16'(whole_error_x[stripe] * 4096), 16'(whole_error_y[stripe] * 4096)};
        row++;
        for (int k = 0; k < 64; k++) begin
          logic [63:0] doses;
          bit touched [-2:2];
          int rows_a;
          int rows_b;
          for (int relative = -2; relative <= 2; relative++)
            touched[relative] = 1'b0;
          for (int lane = 0; lane < 8; lane++) begin
            int column;
            int dose;
            int total_x;
            int total_y;
            int point_column;
            int point_row;
            column = 8 * k + lane;
            dose = whole_random(8) == 0 ? 0 : 128 + whole_random(128);
            doses[8 * lane +: 8] = 8'(dose);
            total_x = offset_x[column] + whole_error_x[stripe];
            total_y = offset_y[column] + whole_error_y[stripe];
            if (clip_two(total_x) != total_x)
              meta_clamp_x++;
            if (clip_two(total_y) != total_y)
              meta_clamp_y++;
            point_column = column + clip_two(total_x);
            point_row = stripe_row + clip_two(total_y);
            if (dose == 0)
              continue;
            if (point_column < 0 || point_column > 511 || point_row < 0) begin
              meta_dropped++;
              continue;
            end
            touched[clip_two(total_y)] = 1'b1;
            if (point_row >= rows)
              meta_dropped++;
            else
              sum[point_row][point_column] += dose;
          end
          rows_a = int'(touched[-2]) + int'(touched[0]) + int'(touched[2]);
          rows_b = int'(touched[-1]) + int'(touched[1]);
          meta_passes += rows_a > rows_b ? (rows_a > 1 ? rows_a : 1) : (rows_b > 1 ? rows_b : 1);
          beat_mem[beat] = {2'b00, k == 63 && stripe_row == rows - 1, k == 63, doses};
          beat++;
        end
      end

      // output rows, each point min(1023, sum of doses)
      for (int stripe_row = 0; stripe_row < rows; stripe_row++)
        for (int m = 0; m < 64; m++) begin
          logic [79:0] values;
          for (int lane = 0; lane < 8; lane++)
            values[10 * lane +: 10] = 10'(sum[stripe_row][8 * m + lane] > 1023 ? 1023 : sum[stripe_row][8 * m + lane]);
          out_mem[out] = {2'b00, m == 63 && stripe_row == rows - 1, m == 63, values};
          out++;
        end
    end
  endtask

  // Expected counters since the last core reset

  int expect_clamp_x = 0;
  int expect_clamp_y = 0;
  int expect_dropped = 0;
  int expect_mark_errors = 0;
  int expect_rows_out = 0;
  int expect_extra_passes = 0;

  task automatic clear_expected_counters();
    expect_clamp_x = 0;
    expect_clamp_y = 0;
    expect_dropped = 0;
    expect_mark_errors = 0;
    expect_rows_out = 0;
    expect_extra_passes = 0;
  endtask

  // Resets and their edge counts

  int core_fall_count = 0;
  int core_rise_count = 0;
  int ring_fall_count = 0;
  int ring_rise_count = 0;
  int reset_events = 0;
  int ring_reset_events = 0;
  realtime core_reset_since = 0.0;

  // Ring edges so far, and their number at the latest release of either reset
  int ring_edge = 0;
  int release_ring_edge = 0;

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_fall_count++;
    reset_events++;
    core_reset_since = $realtime;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise_count++;
    release_ring_edge = ring_edge;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_fall_count++;
    reset_events++;
    ring_reset_events++;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_rise_count++;
    release_ring_edge = ring_edge;
  endtask

  task automatic core_reset_pulse(input real width_ns);
    core_reset_assert();
    #(width_ns);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse(input real width_ns);
    ring_reset_assert();
    #(width_ns);
    ring_reset_release();
  endtask

  // Core ports: transfers, reset window, output comparison

  int core_assert_edges = 0;
  int core_release_edges = -1;
  int core_fall_seen = 0;
  int core_rise_seen = 0;
  int first_pix_edge = 0;
  int first_trace_edge = 0;
  bit core_settled = 1'b0;
  bit core_started = 1'b0;

  bit out_expected = 1'b0;
  int out_index = 0;
  bit out_waiting = 1'b0;
  logic [81:0] out_offered = '0;

  always @(posedge clk) begin
    bit blocked;
    bit pix_fire;
    bit trace_fire;
    bit out_fire;

    if (core_fall_seen != core_fall_count) begin
      core_fall_seen = core_fall_count;
      core_assert_edges = 0;
      core_release_edges = -1;
      core_settled = 1'b0;
    end
    if (core_rise_seen != core_rise_count) begin
      core_rise_seen = core_rise_count;
      if (core_release_edges < 0)
        core_release_edges = 0;
      first_pix_edge = 0;
      first_trace_edge = 0;
    end
    core_assert_edges++;
    if (core_release_edges >= 0)
      core_release_edges++;
    blocked = core_assert_edges >= RESET_FIRST_BLOCKED &&
              (core_release_edges < 0 || core_release_edges <= RESET_LAST_BLOCKED);
    if (core_release_edges > RESET_LAST_BLOCKED) begin
      core_settled = 1'b1;
      core_started = 1'b1;
    end

    pix_fire = pix_valid && pix_ready === 1'b1;
    trace_fire = trace_valid && trace_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready;

    if (core_settled && $isunknown({pix_ready, trace_ready, out_valid}))
      fail($sformatf("control output unknown after reset: pix_ready %b, trace_ready %b, out_valid %b",
                     pix_ready, trace_ready, out_valid));

    if (blocked && pix_fire)
      fail("pixel beat taken while the core is in reset");
    if (blocked && trace_fire)
      fail("trace sample taken while the core is in reset");
    if (blocked && out_fire)
      fail("output beat given while the core is in reset");

    if (pix_fire && core_release_edges > 0 && first_pix_edge == 0)
      first_pix_edge = core_release_edges;
    if (trace_fire && core_release_edges > 0 && first_trace_edge == 0)
      first_trace_edge = core_release_edges;

    if (pix_fire || trace_fire || out_fire)
      progress_cycle = cycle;

    // an offered output beat stays, unchanged, until it is taken
    if (out_waiting && !blocked &&
        (out_valid !== 1'b1 || {out_stripe_last, out_row_last, out_dose} !== out_offered))
      fail($sformatf("output beat %h withdrawn or changed before it was taken", out_offered));

    // an output beat refused at one edge holds the pipeline from the next cycle on
    if (out_waiting && pix_ready !== 1'b0)
      fail("pix_ready high in the cycle after an output beat was refused");
    out_waiting = core_started && !blocked && out_valid === 1'b1 && !out_ready;
    out_offered = {out_stripe_last, out_row_last, out_dose};

    if (out_fire) begin
      if (!out_expected)
        fail($sformatf("output beat with no case running: %h", {out_stripe_last, out_row_last, out_dose}));
      else if (out_index >= n_outs)
        fail($sformatf("output beat %0d beyond the %0d of case %s", out_index, n_outs, case_name));
      else if ({out_stripe_last, out_row_last, out_dose} !== out_mem[out_index][81:0])
        fail($sformatf("pass %0d, case %s, output beat %0d (row %0d, beat %0d): got %h, expected %h",
                       pass_serial, case_name, out_index, out_index / 64, out_index % 64,
                       {out_stripe_last, out_row_last, out_dose}, out_mem[out_index][81:0]));
      out_index++;
    end
  end

  // Ring: frames, results and the ring reset window

  bit [7:0] ring_tag = 8'd0;
  bit [7:0] ring_in_tag = 8'd0;
  bit result_done [256];
  bit result_valid [256];
  bit result_ack [256];
  logic [31:0] result_data [256];
  int result_edge [256];

  int ring_assert_edges = 0;
  int ring_release_edges = -1;
  int ring_fall_seen = 0;
  int ring_rise_seen = 0;

  bit captured_valid = 1'b0;
  bit captured_write = 1'b0;
  bit captured_ack = 1'b0;
  logic [15:0] captured_addr = '0;
  logic [31:0] captured_data = '0;
  logic [3:0] captured_node = '0;
  bit [7:0] captured_tag = 8'd0;
  bit captured_core_held = 1'b0;
  int captured_edge = 0;
  bit ring_started = 1'b0;

  function automatic bit ackable(input bit write, input logic [11:0] offset);
    if (!write)
      return offset == REG_ID || offset == REG_MAP_STATUS || (offset >= REG_CLAMP_X && offset <= REG_SLOT_CYCLES);
    return offset == REG_SWAP || (offset[11] && !offset[9]);
  endfunction

  // Rules for every MAP_STATUS value served. Bit 4 is the ack condition of the counters,
  // which never ack while the core is in reset, so bits 3 and 4 cannot both be set.
  task automatic check_status_bits(input logic [31:0] status);
    if (status[31:5] !== '0)
      fail($sformatf("MAP_STATUS %h has bits set above bit 4", status));
    if (status[4] === 1'b0 && status[1:0] !== 2'b00)
      fail($sformatf("MAP_STATUS %b shows the map state before the first refresh", status[4:0]));
    if (status[4] === 1'b1 && status[3] === 1'b1)
      fail($sformatf("MAP_STATUS %b shows the status valid with the core in reset", status[4:0]));
    if ($isunknown(status))
      fail($sformatf("MAP_STATUS %h unknown", status));
  endtask

  function automatic bit core_register(input bit write, input logic [11:0] offset);
    if (!write)
      return offset >= REG_CLAMP_X && offset <= REG_SLOT_CYCLES;
    return offset == REG_SWAP || (offset[11] && !offset[9]);
  endfunction

  always @(posedge ring_clk) begin
    bit blocked;
    bit loss_allowed;
    bit for_node;

    ring_edge++;
    if (captured_valid)
      result_edge[captured_tag] = captured_edge;
    if (ring_fall_seen != ring_fall_count) begin
      ring_fall_seen = ring_fall_count;
      ring_assert_edges = 0;
      ring_release_edges = -1;
    end
    if (ring_rise_seen != ring_rise_count) begin
      ring_rise_seen = ring_rise_count;
      if (ring_release_edges < 0)
        ring_release_edges = 0;
    end
    ring_assert_edges++;
    if (ring_release_edges >= 0)
      ring_release_edges++;
    blocked = ring_assert_edges >= RESET_FIRST_BLOCKED &&
              (ring_release_edges < 0 || ring_release_edges <= RESET_LAST_BLOCKED + 1);
    loss_allowed = blocked;

    for_node = captured_valid && captured_addr[15:12] == captured_node && !captured_ack;
    if (ring_release_edges > RESET_LAST_BLOCKED + 1)
      ring_started = 1'b1;

    if (!ring_started) begin
      if (blocked && ring_out_valid !== 1'b0)
        fail("ring_out_valid not low while the ring is in reset");
      if (captured_valid) begin
        result_valid[captured_tag] = 1'b0;
        result_ack[captured_tag] = 1'b0;
        result_done[captured_tag] = 1'b1;
      end
    end else if (ring_out_valid === 1'b1) begin
      if (blocked)
        fail("ring frame given while the ring is in reset");
      if (!captured_valid) begin
        fail($sformatf("ring frame out of an empty slot: addr %h", ring_out_addr));
      end else begin
        if (ring_out_addr !== captured_addr || ring_out_write !== captured_write)
          fail($sformatf("ring frame header changed: addr %h write %b became addr %h write %b",
                         captured_addr, captured_write, ring_out_addr, ring_out_write));
        if (!for_node) begin
          if (ring_out_ack !== captured_ack || ring_out_data !== captured_data)
            fail($sformatf("frame not for this node changed: addr %h ack %b data %h became ack %b data %h",
                           captured_addr, captured_ack, captured_data, ring_out_ack, ring_out_data));
        end else if (ring_out_ack !== 1'b1) begin
          if (ring_out_ack !== 1'b0 || ring_out_data !== captured_data)
            fail($sformatf("refused frame changed: addr %h data %h became ack %b data %h",
                           captured_addr, captured_data, ring_out_ack, ring_out_data));
        end else begin
          if (captured_write && ring_out_data !== captured_data)
            fail($sformatf("acknowledged write changed its data: addr %h", captured_addr));
          if (!ackable(captured_write, captured_addr[11:0]))
            fail($sformatf("ack for a frame that no register takes: addr %h write %b", captured_addr, captured_write));
          if (captured_core_held && core_register(captured_write, captured_addr[11:0]))
            fail($sformatf("core register frame acknowledged while the core is in reset: addr %h", captured_addr));
          if (captured_write)
            progress_cycle = cycle;
          if (!captured_write && captured_addr[11:0] == REG_MAP_STATUS)
            check_status_bits(ring_out_data);
        end
        result_valid[captured_tag] = 1'b1;
        result_ack[captured_tag] = ring_out_ack === 1'b1 && for_node;
        result_data[captured_tag] = ring_out_data;
        result_done[captured_tag] = 1'b1;
      end
    end else begin
      if (ring_out_valid !== 1'b0 && !loss_allowed)
        fail("ring_out_valid unknown");
      if (captured_valid && !loss_allowed)
        fail($sformatf("ring frame lost: addr %h", captured_addr));
      if (captured_valid) begin
        result_valid[captured_tag] = 1'b0;
        result_ack[captured_tag] = 1'b0;
        result_data[captured_tag] = 'x;
        result_done[captured_tag] = 1'b1;
      end
    end

    captured_valid = ring_in_valid;
    captured_write = ring_in_write;
    captured_ack = ring_in_ack;
    captured_addr = ring_in_addr;
    captured_data = ring_in_data;
    captured_node = ring_node_id;
    captured_tag = ring_in_tag;
    captured_core_held = !rst_n && $realtime - core_reset_since >= CORE_RESET_SEEN_NS;
    captured_edge = ring_edge;
  end

  // Ring master: bursts of back-to-back frames, one frame a ring cycle

  localparam int MAX_FRAMES = 32;

  logic request_write [MAX_FRAMES];
  logic request_ack [MAX_FRAMES];
  logic [15:0] request_addr [MAX_FRAMES];
  logic [31:0] request_data [MAX_FRAMES];
  bit response_valid [MAX_FRAMES];
  bit response_ack [MAX_FRAMES];
  logic [31:0] response_data [MAX_FRAMES];
  int response_edge [MAX_FRAMES];
  int ring_users = 0;
  bit opt_ring_noise = 1'b0;

  int burst_count = 0;
  int burst_request = 0;
  int burst_served = 0;

  task automatic ring_burst(input int count);
    ring_users++;
    if (ring_users > 1)
      fail("two bench processes drive the ring at once");
    burst_count = count;
    burst_request++;
    wait (burst_served == burst_request);
    ring_users--;
  endtask

  initial forever begin
    wait (burst_served != burst_request);
    run_burst(burst_count);
    burst_served = burst_request;
  end

  task automatic run_burst(input int count);
    bit [7:0] tags [MAX_FRAMES];
    for (int index = 0; index < count; index++) begin
      @(posedge ring_clk);
      ring_tag = ring_tag + 8'd1;
      tags[index] = ring_tag;
      result_done[ring_tag] = 1'b0;
      ring_in_valid <= #(DRIVE_NS) 1'b1;
      ring_in_write <= #(DRIVE_NS) request_write[index];
      ring_in_ack <= #(DRIVE_NS) request_ack[index];
      ring_in_addr <= #(DRIVE_NS) request_addr[index];
      ring_in_data <= #(DRIVE_NS) request_data[index];
      ring_in_tag <= #(DRIVE_NS) ring_tag;
    end
    @(posedge ring_clk);
    ring_in_valid <= #(DRIVE_NS) 1'b0;
    if (opt_ring_noise) begin
      ring_in_write <= #(DRIVE_NS) 1'($urandom);
      ring_in_ack <= #(DRIVE_NS) 1'($urandom);
      ring_in_addr <= #(DRIVE_NS) 16'($urandom);
      ring_in_data <= #(DRIVE_NS) $urandom;
    end
    repeat (2) @(posedge ring_clk);
    for (int index = 0; index < count; index++) begin
      if (!result_done[tags[index]])
        fail("ring frame result missing");
      response_valid[index] = result_valid[tags[index]];
      response_ack[index] = result_ack[tags[index]];
      response_data[index] = result_data[tags[index]];
      response_edge[index] = result_edge[tags[index]];
    end
  endtask

  function automatic logic [15:0] node_addr(input logic [11:0] offset);
    return {4'(NODE_ID), offset};
  endfunction

  task automatic set_frame(input int index, input bit write, input logic [15:0] addr, input logic [31:0] data);
    request_write[index] = write;
    request_ack[index] = 1'b0;
    request_addr[index] = addr;
    request_data[index] = data;
  endtask

  task automatic ring_read(input logic [11:0] offset, output bit valid, output bit ack, output logic [31:0] data);
    set_frame(0, 1'b0, node_addr(offset), $urandom);
    ring_burst(1);
    valid = response_valid[0];
    ack = response_ack[0];
    data = response_data[0];
  endtask

  task automatic ring_write(input logic [11:0] offset, input logic [31:0] data, output bit ack);
    set_frame(0, 1'b1, node_addr(offset), data);
    ring_burst(1);
    ack = response_ack[0];
  endtask

  // Reads a register until it is acknowledged.
  logic [11:0] register_offset = '0;
  logic [31:0] register_data = '0;
  int register_request = 0;
  int register_served = 0;

  task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
    register_offset = offset;
    register_request++;
    wait (register_served == register_request);
    data = register_data;
  endtask

  initial forever begin
    logic [31:0] data;
    wait (register_served != register_request);
    poll_register(register_offset, data);
    register_data = data;
    register_served = register_request;
  end

  task automatic poll_register(input logic [11:0] offset, output logic [31:0] data);
    bit valid;
    bit ack;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      ring_read(offset, valid, ack, data);
      if (ack)
        return;
      repeat (3) @(posedge ring_clk);
    end
    fail($sformatf("register %h never acknowledged", offset));
    data = 'x;
  endtask

  task automatic expect_write_refused(input logic [11:0] offset, input logic [31:0] data, input string what);
    bit ack;
    ring_write(offset, data, ack);
    if (ack)
      fail({"write acknowledged although it must be refused: ", what});
  endtask

  // Reads MAP_STATUS until bit 4 shows that the serving map and swap bits are valid.
  task automatic read_status(output logic [31:0] status);
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      read_register(REG_MAP_STATUS, status);
      if (status[4] === 1'b1)
        return;
      repeat (2) @(posedge ring_clk);
    end
    fail("MAP_STATUS bit 4 never set");
  endtask

  // Bits 0 and 1 are compared only once bit 4 is set, unless bit 4 is expected low.
  task automatic expect_status(input logic [4:0] expected, input logic [4:0] mask, input string what);
    logic [31:0] status;
    if (expected[4] && mask[4])
      read_status(status);
    else
      read_register(REG_MAP_STATUS, status);
    if ((status[4:0] & mask) !== (expected & mask))
      fail($sformatf("MAP_STATUS %b, expected %b under mask %b: %s", status[4:0], expected, mask, what));
  endtask

  // Refresh after a reset
  // Frames from index first on are MAP_STATUS reads, one a ring cycle, started at most a few
  // cycles after the later release. A frame registered at edge E shows the status left by
  // edge E-1, so the refresh completed at that edge of the first read with bit 4 set after
  // the last one with bit 4 clear.
  task automatic note_refresh(input int first, input int count, input string what);
    int done_index;
    int cycles;
    bit seen_clear;
    done_index = -1;
    seen_clear = 1'b0;
    for (int index = first; index < count; index++) begin
      if (!response_valid[index] || !response_ack[index] || response_data[index][4] !== 1'b1) begin
        seen_clear = 1'b1;
        done_index = -1;
      end else if (done_index < 0) begin
        done_index = index;
      end
    end
    if (!seen_clear) begin
      fail({"MAP_STATUS bit 4 never read clear after ", what});
      return;
    end
    if (done_index < 0) begin
      fail($sformatf("MAP_STATUS bit 4 still clear %0d ring cycles after %s",
                     response_edge[count - 1] - release_ring_edge, what));
      return;
    end
    cycles = response_edge[done_index] - 1 - release_ring_edge;
    $display("status refresh after %s: %0d ring cycles", what, cycles);
    refresh_count++;
    if (cycles > refresh_worst)
      refresh_worst = cycles;
    if (cycles > REFRESH_RING_CYCLES)
      fail($sformatf("status refreshed %0d ring cycles after %s, more than %0d", cycles, what, REFRESH_RING_CYCLES));
  endtask

  task automatic measure_refresh(input string what);
    for (int index = 0; index < REFRESH_FRAMES; index++)
      set_frame(index, 1'b0, node_addr(REG_MAP_STATUS), $urandom);
    ring_burst(REFRESH_FRAMES);
    note_refresh(0, REFRESH_FRAMES, what);
  endtask

  // Maps over the ring

  function automatic logic [11:0] map_offset(input int map, input int word, input int part);
    return 12'h800 | 12'(map << 10) | 12'(word << 3) | 12'(part);
  endfunction

  function automatic logic [31:0] map_part(input int image, input int word, input int part);
    return map_mem[image * 64 + word][32 * part +: 32];
  endfunction

  // Noise frames for other nodes, or already acknowledged
  task automatic noise_frame(input int index);
    logic [3:0] node;
    node = 4'($urandom);
    if (node == 4'(NODE_ID))
      node = node + 4'd1;
    request_write[index] = 1'($urandom);
    request_data[index] = $urandom;
    if ($urandom % 2 == 1) begin
      request_ack[index] = 1'b0;
      request_addr[index] = {node, 12'($urandom)};
    end else begin
      request_ack[index] = 1'b1;
      request_addr[index] = node_addr(($urandom % 2 == 1) ? REG_SWAP : 12'($urandom));
      if (request_addr[index][11:0] == REG_SWAP)
        request_data[index] = 32'd1;
    end
  endtask

  // Writes the given parts of one word, again until every one is acknowledged.
  // Returns without success when an abort intervenes, or when the count of ring resets
  // differs from ring_resets before an attempt or after one.
  bit pass_abort = 1'b0;

  int word_map = 0;
  int word_index = 0;
  logic [7:0] word_parts = '0;
  int word_image = 0;
  bit word_poison = 1'b0;
  int word_ring_resets = 0;
  bit word_ok = 1'b0;
  int word_request = 0;
  int word_served = 0;

  task automatic write_word(input int map, input int word, input logic [7:0] parts,
                            input int image, input bit poison, output bit ok);
    write_load_word(map, word, parts, image, poison, ring_reset_events, ok);
  endtask

  // A word of a map load, which counts the ring resets from the start of the load
  task automatic write_load_word(input int map, input int word, input logic [7:0] parts,
                                 input int image, input bit poison, input int ring_resets,
                                 output bit ok);
    word_map = map;
    word_index = word;
    word_parts = parts;
    word_image = image;
    word_poison = poison;
    word_ring_resets = ring_resets;
    word_request++;
    wait (word_served == word_request);
    ok = word_ok;
  endtask

  initial forever begin
    bit ok;
    wait (word_served != word_request);
    send_word(word_map, word_index, word_parts, word_image, word_poison, word_ring_resets, ok);
    word_ok = ok;
    word_served = word_request;
  end

  task automatic send_word(input int map, input int word, input logic [7:0] parts,
                           input int image, input bit poison, input int ring_resets,
                           output bit ok);
    logic [7:0] missing;
    int part_of [16];
    int count;
    missing = parts;
    ok = 1'b0;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      if (pass_abort || ring_reset_events != ring_resets)
        return;
      count = 0;
      for (int part = 0; part < 8; part++) begin
        if (opt_ring_noise && part == word % 8) begin
          noise_frame(count);
          part_of[count] = -1;
          count++;
        end
        if (missing[part]) begin
          set_frame(count, 1'b1, node_addr(map_offset(map, word, part)),
                    poison ? ~map_part(image, word, part) : map_part(image, word, part));
          part_of[count] = part;
          count++;
        end
      end
      ring_burst(count);

      // A ring reset after the word's last frame has left the node still drops the
      // gathered parts, although every one of them was acknowledged.
      if (pass_abort || ring_reset_events != ring_resets)
        return;
      for (int index = 0; index < count; index++)
        if (part_of[index] >= 0 && response_ack[index])
          missing[part_of[index]] = 1'b0;
      if (missing == 8'd0) begin
        ok = 1'b1;
        return;
      end
      repeat (3) @(posedge ring_clk);
    end
    fail($sformatf("map %0d word %0d: parts %b never acknowledged", map, word, missing));
  endtask

  // A load stops at the first ring reset after its start, wherever it falls.
  task automatic load_image(input int image, input int map, output bit ok);
    int ring_resets;
    ring_resets = ring_reset_events;
    for (int word = 0; word < 64; word++) begin
      write_load_word(map, word, 8'hff, image, 1'b0, ring_resets, ok);
      if (!ok || ring_reset_events != ring_resets) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  realtime swap_ack_time [MAX_IMAGES];
  bit swap_acked [MAX_IMAGES];
  bit image_live [MAX_IMAGES];
  string serving_name = "";

  task automatic request_swap(output bit ok);
    bit ack;
    int ring_resets;
    ring_resets = ring_reset_events;
    ok = 1'b0;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      if (pass_abort || ring_reset_events != ring_resets)
        return;
      ring_write(REG_SWAP, 32'd1, ack);
      if (pass_abort || ring_reset_events != ring_resets)
        return;
      if (ack) begin
        ok = 1'b1;
        return;
      end
      repeat (3) @(posedge ring_clk);
    end
    fail("swap request never acknowledged");
  endtask

  // Waits until the status is valid and no swap is pending.
  task automatic wait_status_settled(output logic [31:0] status);
    for (int attempt = 0; attempt < 20 * RING_RETRIES; attempt++) begin
      read_register(REG_MAP_STATUS, status);
      if (status[4] && !status[1])
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail("swap still pending or core in reset after a long wait");
  endtask

  // Loads image into the map that is not serving and swaps it in. A reset on the
  // way starts the attempt again, because acknowledged writes may then be lost.
  int install_which = 0;
  int install_request = 0;
  int install_served = 0;

  task automatic install_image(input int image);
    install_which = image;
    install_request++;
    wait (install_served == install_request);
  endtask

  initial forever begin
    wait (install_served != install_request);
    install(install_which);
    install_served = install_request;
  end

  task automatic install(input int image);
    logic [31:0] status;
    int target;
    int resets;
    bit ok;
    string name;
    name = $sformatf("%s/%0d", case_name, image);
    if (serving_name == name) begin
      image_live[image] = 1'b1;
      return;
    end
    serving_name = "";
    for (int attempt = 0; attempt < 8 && !pass_abort; attempt++) begin
      resets = reset_events;
      if (attempt > 0)
        repeat (20) @(posedge ring_clk);
      wait_status_settled(status);
      target = status[0] ? 0 : 1;
      load_image(image, target, ok);
      if (!ok || resets != reset_events)
        continue;
      request_swap(ok);
      if (!ok || resets != reset_events)
        continue;
      swap_ack_time[image] = $realtime;
      swap_acked[image] = 1'b1;
      for (int poll = 0; poll < 20 * RING_RETRIES && !pass_abort; poll++) begin
        read_register(REG_MAP_STATUS, status);
        if ((status[4] && status[0] == target[0] && !status[1]) || resets != reset_events)
          break;
        repeat (4) @(posedge ring_clk);
      end
      if (resets != reset_events || pass_abort)
        continue;
      if (status[0] != target[0] || status[1])
        fail($sformatf("image %0d never became the serving map", image));
      image_live[image] = 1'b1;
      serving_name = name;
      return;
    end
    if (!pass_abort)
      fail($sformatf("image %0d could not be installed", image));
  endtask

  // Pass options and state

  bit opt_gaps = 1'b0;
  int opt_out_mode = 0;
  int trace_late [MAX_SAMPLES];
  bit opt_idle_pause = 1'b0;
  bit opt_back_to_back = 1'b0;
  bit opt_custom_ring = 1'b0;
  bit hold_stripe_end [MAX_STRIPES];
  bit release_stripe_end [MAX_STRIPES];

  int gap_pattern [11] = '{1, 0, 2, 0, 0, 3, 0, 1, 0, 0, 2};

  bit stripe_started [MAX_STRIPES];
  bit stripe_ended [MAX_STRIPES];
  realtime stripe_first_time [MAX_STRIPES];
  realtime stripe_last_time [MAX_STRIPES];
  realtime stripe_offer_time [MAX_STRIPES];
  int beats_accepted = 0;
  int samples_accepted = 0;
  bit trace_quiet = 1'b0;
  bit idle_done = 1'b0;
  int longest_refusal = 0;

  realtime load_start_ns = 0.0;
  realtime load_end_ns = 0.0;
  realtime idle_start_ns = 0.0;
  realtime idle_end_ns = 0.0;

  int sustained_beats = 0;
  int sustained_cycles = 0;

  task automatic clear_options();
    opt_gaps = 1'b0;
    opt_out_mode = 0;
    opt_idle_pause = 1'b0;
    opt_back_to_back = 1'b0;
    opt_custom_ring = 1'b0;
    opt_ring_noise = 1'b0;
    for (int row = 0; row < MAX_SAMPLES; row++)
      trace_late[row] = 0;
    for (int stripe = 0; stripe < MAX_STRIPES; stripe++) begin
      hold_stripe_end[stripe] = 1'b0;
      release_stripe_end[stripe] = 1'b0;
    end
  endtask

  task automatic begin_pass();
    for (int stripe = 0; stripe < MAX_STRIPES; stripe++) begin
      stripe_started[stripe] = 1'b0;
      stripe_ended[stripe] = 1'b0;
    end
    for (int image = 0; image < MAX_IMAGES; image++) begin
      image_live[image] = 1'b0;
      swap_acked[image] = 1'b0;
    end
    beats_accepted = 0;
    samples_accepted = 0;
    trace_quiet = 1'b0;
    idle_done = 1'b0;
    pass_abort = 1'b0;
    out_index = 0;
    out_expected = 1'b1;
  endtask

  // Pixel source

  function automatic bit beat_may_go(input int beat, input int stripe);
    int image;
    image = stripe < n_images ? stripe : n_images - 1;
    if (beat == stripe_first_beat[stripe]) begin
      if (stripe == 1 && opt_idle_pause && !idle_done)
        return 1'b0;
      if (image_live[image])
        return 1'b1;
      return opt_back_to_back && stripe > 0 && image == stripe && swap_acked[image] &&
             stripe_ended[stripe - 1] && stripe_last_time[stripe - 1] > swap_ack_time[image];
    end
    if (beat == stripe_last_beat[stripe] && hold_stripe_end[stripe] && !release_stripe_end[stripe])
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic pixel_driver();
    int beat;
    int stripe;
    int gap;
    int refusal;
    int offered;
    beat = 0;
    offered = -1;
    stripe = 0;
    gap = 0;
    refusal = 0;
    pix_valid <= #(DRIVE_NS) 1'b0;
    while (!pass_abort && beat < n_beats) begin
      @(posedge clk);
      if (pass_abort)
        break;
      if (pix_valid && pix_ready !== 1'b1) begin
        refusal++;
        if (refusal > longest_refusal)
          longest_refusal = refusal;
      end
      if (pix_valid && pix_ready === 1'b1) begin
        refusal = 0;
        if (beat == stripe_first_beat[stripe]) begin
          stripe_started[stripe] = 1'b1;
          stripe_first_time[stripe] = $realtime;
        end
        if (stripe == 0 && beat == stripe_first_beat[0] + (stripe_last_beat[0] + 1) / 4)
          load_start_ns = $realtime;
        if (stripe == 0 && beat == stripe_first_beat[0] + 3 * (stripe_last_beat[0] + 1) / 4)
          load_end_ns = $realtime;
        if (beat == stripe_last_beat[stripe]) begin
          stripe_last_time[stripe] = $realtime;
          stripe_ended[stripe] = 1'b1;
          stripe++;
        end
        beat++;
        beats_accepted = beat;
        gap = opt_gaps ? gap_pattern[beat % 11] : 0;
      end
      if (beat < n_beats && gap == 0 && beat_may_go(beat, stripe)) begin
        if (offered != beat && beat == stripe_first_beat[stripe])
          stripe_offer_time[stripe] = $realtime;
        offered = beat;
        pix_valid <= #(DRIVE_NS) 1'b1;
        pix_dose <= #(DRIVE_NS) beat_mem[beat][63:0];
        pix_row_last <= #(DRIVE_NS) beat_mem[beat][64];
        pix_stripe_last <= #(DRIVE_NS) beat_mem[beat][65];
      end else begin
        pix_valid <= #(DRIVE_NS) 1'b0;
        offered = -1;
        if (gap > 0)
          gap--;
      end
    end
    pix_valid <= #(DRIVE_NS) 1'b0;
  endtask

  // Metrology source: one sample a row, kept ahead unless a row asks for it late.
  // trace_late[r] = L offers sample r L-1 cycles after the edge that takes
  // row r's first beat, so it arrives L cycles after that beat.

  task automatic trace_driver();
    int sample;
    int beats_seen;
    int edge_count;
    int row_edge [MAX_SAMPLES];
    sample = 0;
    beats_seen = 0;
    edge_count = 0;
    trace_valid <= #(DRIVE_NS) 1'b0;
    while (!pass_abort && sample < n_samples) begin
      @(posedge clk);
      if (pass_abort)
        break;
      edge_count++;
      if (pix_valid && pix_ready === 1'b1) begin
        if (beats_seen % 64 == 0)
          row_edge[beats_seen / 64] = edge_count;
        beats_seen++;
      end
      if (trace_valid && trace_ready === 1'b1) begin
        sample++;
        samples_accepted = sample;
      end
      if (sample < n_samples &&
          (trace_valid && trace_ready !== 1'b1 ||
           !trace_quiet && (trace_late[sample] == 0 ||
                            beats_seen > 64 * sample && edge_count - row_edge[sample] >= trace_late[sample] - 1))) begin
        trace_valid <= #(DRIVE_NS) 1'b1;
        trace_x <= #(DRIVE_NS) sample_mem[sample][31:16];
        trace_y <= #(DRIVE_NS) sample_mem[sample][15:0];
      end else begin
        trace_valid <= #(DRIVE_NS) 1'b0;
      end
    end
    trace_valid <= #(DRIVE_NS) 1'b0;
  endtask

  // Blanker: out_ready patterns
  //   0 always ready
  //   1 one cycle low after every fifth beat, so over 64 drops every beat phase of a row
  //   2 20 to 50 cycles low after every thirteenth beat, every phase modulo 8
  //   3 low one cycle in four at random

  task automatic out_driver();
    int taken;
    int low_left;
    taken = 0;
    low_left = 0;
    out_ready <= #(DRIVE_NS) 1'b1;
    while (!pass_abort && out_index < n_outs) begin
      @(posedge clk);
      if (pass_abort)
        break;
      if (out_valid === 1'b1 && out_ready) begin
        taken++;
        if (opt_out_mode == 1 && taken % 5 == 0)
          low_left = 1;
        if (opt_out_mode == 2 && taken % 13 == 0)
          low_left = 20 + 5 * ((taken / 13) % 7);
      end
      if (opt_out_mode == 3)
        out_ready <= #(DRIVE_NS) ($urandom % 4) != 0;
      else if (low_left > 0) begin
        out_ready <= #(DRIVE_NS) 1'b0;
        low_left--;
      end else
        out_ready <= #(DRIVE_NS) 1'b1;
    end
    out_ready <= #(DRIVE_NS) 1'b1;
  endtask

  task automatic ring_master();
    for (int image = 0; image < n_images && !pass_abort; image++) begin
      if (image_live[image])
        continue;
      if (image > 0)
        wait (stripe_started[image - 1] || pass_abort);
      install_image(image);
    end
  endtask

  // Stage turnaround of the workload: after stripe 0 has fully drained, every
  // input rests for IDLE_NS with the clocks running.
  task automatic idle_pause();
    if (!opt_idle_pause || n_stripes < 2)
      return;
    wait (stripe_ended[0] || pass_abort);
    wait (out_index >= outs_in_first_stripe || pass_abort);
    if (n_images > 1)
      wait (image_live[1] || pass_abort);
    if (pass_abort)
      return;
    trace_quiet = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (out_valid !== 1'b0)
      fail("output still valid at the start of the idle window");
    idle_start_ns = $realtime;
    #(IDLE_NS);
    @(posedge clk);
    idle_end_ns = $realtime;
    trace_quiet = 1'b0;
    idle_done = 1'b1;
  endtask

  // Each source and sink of a pass runs in its own process, started by pass_serial.
  int pass_serial = 0;
  int pixel_serial = 0;
  int trace_serial = 0;
  int out_serial = 0;
  int idle_serial = 0;
  int master_serial = 0;

  initial forever begin
    wait (pixel_serial != pass_serial);
    pixel_driver();
    pixel_serial = pass_serial;
  end

  initial forever begin
    wait (trace_serial != pass_serial);
    trace_driver();
    trace_serial = pass_serial;
  end

  initial forever begin
    wait (out_serial != pass_serial);
    out_driver();
    out_serial = pass_serial;
  end

  initial forever begin
    wait (idle_serial != pass_serial);
    idle_pause();
    idle_serial = pass_serial;
  end

  initial forever begin
    wait (master_serial != pass_serial);
    if (!opt_custom_ring)
      ring_master();
    master_serial = pass_serial;
  end

  task automatic start_traffic();
    pass_serial++;
  endtask

  task automatic wait_traffic();
    wait (pixel_serial == pass_serial && trace_serial == pass_serial && out_serial == pass_serial &&
          idle_serial == pass_serial && master_serial == pass_serial);
  endtask

  task automatic pass_traffic();
    start_traffic();
    wait_traffic();
  endtask

  int finish_request = 0;
  int finish_served = 0;

  task automatic finish_pass();
    finish_request++;
    wait (finish_served == finish_request);
  endtask

  initial forever begin
    wait (finish_served != finish_request);
    close_pass();
    finish_served = finish_request;
  end

  task automatic close_pass();
    int cycles;
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (pix_ready !== 1'b1)
      fail({"pix_ready still low after case ", case_name, " drained"});
    if (out_index != n_outs)
      fail($sformatf("case %s: %0d of %0d output beats", case_name, out_index, n_outs));
    out_expected = 1'b0;
    expect_clamp_x += meta_clamp_x;
    expect_clamp_y += meta_clamp_y;
    expect_dropped += meta_dropped;
    expect_mark_errors += meta_mark_errors;
    expect_rows_out += meta_rows_out;
    if (meta_passes >= 0)
      expect_extra_passes += meta_passes - n_beats;
    for (int stripe = 0; stripe < n_stripes; stripe++) begin
      cycles = $rtoi((stripe_last_time[stripe] - stripe_first_time[stripe]) / period_ns + 0.5) + 1;
      sustained_cycles += cycles;
      sustained_beats += stripe_last_beat[stripe] - stripe_first_beat[stripe] + 1;
    end
  endtask

  task automatic run_pass(input string name);
    load_case(name);
    begin_pass();
    pass_traffic();
    if (!pass_abort)
      finish_pass();
  endtask

  // Counters over the ring, against the sums of the cases since the last core reset

  task automatic check_counter(input logic [11:0] offset, input int expected, input string name);
    logic [31:0] value;
    read_register(offset, value);
    if (value !== 32'(expected))
      fail($sformatf("counter %s is %0d, expected %0d", name, value, expected));
  endtask

  task automatic check_counters();
    int expected [5];
    string name [5] = '{"CLAMP_X", "CLAMP_Y", "DROPPED", "MARK_ERRORS", "ROWS_OUT"};
    repeat (MIRROR_AGE_RING_CYCLES) @(posedge ring_clk);
    expected = '{expect_clamp_x, expect_clamp_y, expect_dropped, expect_mark_errors, expect_rows_out};
    for (int index = 0; index < 5; index++)
      check_counter(REG_CLAMP_X + 12'(index), expected[index], name[index]);
  endtask

  logic [31:0] conflict_cycles = 0;
  logic [31:0] underflow_cycles = 0;
  logic [31:0] backpressure_cycles = 0;
  logic [31:0] slot_cycles = 0;

  bit stall_counters_read = 1'b0;

  task automatic read_stall_counters();
    stall_counters_read = 1'b1;
    read_register(REG_CONFLICT_CYCLES, conflict_cycles);
    read_register(REG_UNDERFLOW_CYCLES, underflow_cycles);
    read_register(REG_BACKPRESSURE_CYCLES, backpressure_cycles);
    read_register(REG_SLOT_CYCLES, slot_cycles);
    $display("stall cycles: conflict %0d, underflow %0d, backpressure %0d, slot %0d (extra passes in the cases %0d)",
             conflict_cycles, underflow_cycles, backpressure_cycles, slot_cycles, expect_extra_passes);
  endtask

  // One conflict cycle for each extra pass, and more only while a full hold keeps a beat in the merge
  task automatic check_conflict_cycles();
    if (underflow_cycles == 0 && backpressure_cycles == 0 && slot_cycles == 0 && conflict_cycles != 32'(expect_extra_passes))
      fail($sformatf("CONFLICT_CYCLES %0d, expected one per extra pass, %0d", conflict_cycles, expect_extra_passes));
    if (conflict_cycles < 32'(expect_extra_passes))
      fail($sformatf("CONFLICT_CYCLES %0d below the %0d extra passes", conflict_cycles, expect_extra_passes));
  endtask

  function automatic real sustained_rate();
    if (sustained_cycles == 0)
      return 0.0;
    return 8.0 * sustained_beats / sustained_cycles;
  endfunction

  // Start of every run

  // Both resets fall together at time 0. The ring is released first, and rst_n is held for
  // exactly the minimum of five ring cycles, so the core still sees both resets at once.
  task automatic start_up();
    clear_options();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_since = 0.0;
    repeat (3) @(posedge ring_clk);
    #(1.3);
    ring_reset_release();
    #(POWER_UP_RING_CYCLES * 2.0 * RING_HALF_NS - $realtime);
    core_reset_release();
    measure_refresh("power-up");
    expect_status(5'b10000, 5'b11111, "power-up, map 0 serving and no swap pending");
  endtask

  // Runs

  task automatic test_workload();
    opt_idle_pause = 1'b1;
    run_pass("workload");
    read_stall_counters();
    $display("FIGURE sustained_pixels_per_cycle %0.3f", sustained_rate());
    $display("FIGURE sustained_lane_pct %0.2f", 100.0 * sustained_rate() / LANES);
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    if (idle_end_ns - idle_start_ns < 2000.0)
      fail("idle window shorter than 2 us");
  endtask

  task automatic test_steady();
    run_pass("steady");
    read_stall_counters();
    $display("steady: %0d beats in %0d cycles, %0.3f pixels a cycle", sustained_beats, sustained_cycles, sustained_rate());
    if (sustained_rate() < 7.3)
      fail($sformatf("sustained rate %0.3f pixels a cycle, below 7.3", sustained_rate()));
  endtask

  task automatic test_conflict();
    run_pass("conflict");
    read_stall_counters();
    $display("conflict: longest pix_ready refusal %0d cycles", longest_refusal);
    if (longest_refusal > 64)
      fail($sformatf("pix_ready stayed low for %0d cycles under conflicts alone", longest_refusal));
  endtask

  task automatic test_clamp_edge();
    run_pass("clamp_edge");
    read_stall_counters();
    check_conflict_cycles();
    run_pass("whole_pixel");
    read_stall_counters();
    if (slot_cycles == 0)
      fail("no slot hold in one-row stripes back to back at full rate");
  endtask

  task automatic test_short();
    run_pass("short");
    repeat (500) begin
      @(posedge clk);
      if (pix_ready !== 1'b1 || trace_ready !== 1'b1 || out_valid !== 1'b0) begin
        fail("block not idle after the last short stripe");
        break;
      end
    end
  endtask

  task automatic test_stalls();
    // pixel gaps, late samples and a long underflow
    opt_gaps = 1'b1;
    trace_late[0] = 1;
    trace_late[1] = 2;
    trace_late[3] = 1;
    trace_late[4] = 300;
    trace_late[5] = 3;
    run_pass("small");

    // single-cycle backpressure at every beat phase
    clear_options();
    opt_out_mode = 1;
    run_pass("small");
    clear_options();
    opt_out_mode = 1;
    opt_gaps = 1'b1;
    run_pass("small");

    // long backpressure, then random backpressure with a late sample
    clear_options();
    opt_out_mode = 2;
    opt_gaps = 1'b1;
    run_pass("small");
    clear_options();
    opt_out_mode = 3;
    trace_late[2] = 1;
    trace_late[5] = 60;
    run_pass("small");

    read_stall_counters();
    if (underflow_cycles < 250)
      fail($sformatf("UNDERFLOW_CYCLES %0d after a sample held back 300 cycles", underflow_cycles));
    if (backpressure_cycles < 100)
      fail($sformatf("BACKPRESSURE_CYCLES %0d after long out_ready drops", backpressure_cycles));
  endtask

  task automatic test_maps();
    bit ok;
    logic [31:0] status;
    load_case("maps");
    opt_custom_ring = 1'b1;
    opt_back_to_back = 1'b1;
    hold_stripe_end[0] = 1'b1;
    hold_stripe_end[1] = 1'b1;
    begin_pass();
    fork
      pass_traffic();
      begin
        // image 0 swaps in at once, no stripe being open
        install_image(0);
        expect_status(5'b10001, 5'b11111, "after the first swap");

        // stripe 0 is held open while image 1 goes into map 0
        wait (stripe_started[0]);
        expect_write_refused(map_offset(1, 5, 2), ~map_part(0, 5, 2), "write to the serving map");
        for (int word = 0; word < 64; word++) begin
          if (word == 7) begin
            write_word(0, word, 8'h0f, 1, 1'b0, ok);
            expect_write_refused(REG_SWAP, 32'd1, "swap while a word is partly gathered");
            expect_write_refused(map_offset(0, 8, 0), map_part(1, 8, 0), "write to a second word while one is partly gathered");
            expect_status(5'b10101, 5'b11111, "with a word partly gathered");
            write_word(0, word, 8'hf0, 1, 1'b0, ok);
          end else
            write_word(0, word, 8'hff, 1, 1'b0, ok);
        end
        expect_status(5'b10001, 5'b11111, "after image 1 is loaded");
        request_swap(ok);
        swap_ack_time[1] = $realtime;
        swap_acked[1] = 1'b1;

        // load at once: both maps refuse while the swap is pending
        for (int part = 0; part < 8; part++)
          expect_write_refused(map_offset(0, 0, part), ~map_part(2, 0, part), "write to the map about to serve");
        expect_write_refused(map_offset(1, 0, 0), map_part(2, 0, 0), "write to the serving map while a swap is pending");
        expect_write_refused(REG_SWAP, 32'd1, "second swap while one is pending");
        expect_status(5'b10011, 5'b11111, "with the swap pending in an open stripe");
        if (stripe_ended[0])
          fail("stripe 0 ended while it was held open");
        release_stripe_end[0] = 1'b1;

        // swap between back-to-back stripes 0 and 1, then image 2 into map 1
        wait_status_settled(status);
        if (status[0] !== 1'b0)
          fail("map 0 is not serving after the end of stripe 0");
        image_live[1] = 1'b1;
        if (stripe_ended[1])
          fail("stripe 1 ended while it was held open");
        // The last beat of stripe 1 follows the swap's acknowledge at once, with
        // the swap perhaps still in the crossing.
        load_image(2, 1, ok);
        set_frame(0, 1'b1, node_addr(REG_SWAP), 32'd1);
        set_frame(1, 1'b0, node_addr(REG_MAP_STATUS), 32'd0);
        ring_burst(2);
        if (!response_ack[0])
          fail("swap for image 2 refused");
        swap_ack_time[2] = $realtime;
        swap_acked[2] = 1'b1;
        release_stripe_end[1] = 1'b1;
        if (!response_ack[1] || response_data[1][4:0] !== 5'b10010)
          fail($sformatf("MAP_STATUS %b in the frame right after the swap, expected 10010", response_data[1][4:0]));
        wait_status_settled(status);
        if (status[0] !== 1'b1)
          fail("map 1 is not serving after the end of stripe 1");
        image_live[2] = 1'b1;
      end
    join
    finish_pass();
    for (int stripe = 1; stripe < 3; stripe++)
      if (stripe_offer_time[stripe] != stripe_last_time[stripe - 1])
        fail($sformatf("stripe %0d was not offered right behind stripe %0d", stripe, stripe - 1));
  endtask

  // Writes the inverted image into every word of a map that is not serving, so a pass
  // served from it cannot match the case.
  task automatic spoil_map(input int map);
    bit ok;
    for (int word = 0; word < 64; word++) begin
      write_word(map, word, 8'hff, 0, 1'b1, ok);
      if (!ok) begin
        fail($sformatf("map %0d could not be spoiled", map));
        return;
      end
    end
  endtask

  task automatic test_reset_core();
    bit ok;
    bit valid;
    bit ack;
    logic [31:0] data;
    logic [31:0] status;
    int serving;
    int spare;
    real pulse_width [5] = '{0.15, 0.4, 0.8, 1.6, 3.5};
    real pulse_phase [5] = '{9.8, 0.2, 2.6, 5.1, 7.4};

    // small in one map, then its image also in the other
    run_pass("small");
    read_status(status);
    serving = status[0];
    spare = 1 - serving;
    load_image(0, spare, ok);
    if (!ok)
      fail("map load between passes stopped");

    // core reset in mid-traffic, with a swap pending in the open stripe
    clear_options();
    opt_gaps = 1'b1;
    begin_pass();
    image_live[0] = 1'b1;
    fork
      pass_traffic();
      begin
        wait (stripe_started[0]);
        request_swap(ok);
        if (!ok)
          fail("swap refused in the open stripe");
        expect_status({4'b1001, serving[0]}, 5'b11111, "swap pending in the open stripe");
        wait (out_index >= 150 || beats_accepted == n_beats);
        if (beats_accepted == n_beats)
          fail("case ended before the core reset");
        @(posedge ring_clk);
        #(2.5);
        core_reset_assert();
        repeat (6) @(posedge ring_clk);
        expect_status(5'b01000, 5'b11011, "core held in reset");
        ring_read(REG_CLAMP_X, valid, ack, data);
        if (ack)
          fail("mirror read acknowledged while the core is in reset");
        expect_write_refused(REG_SWAP, 32'd1, "swap while the core is in reset");
        expect_write_refused(map_offset(spare, 0, 0), map_part(0, 0, 0), "map write while the core is in reset");
        pass_abort = 1'b1;
      end
    join
    pass_abort = 1'b0;
    clear_expected_counters();

    // The next pass is offered before the release. The pending swap takes effect in the
    // first cycle out of reset, with pix_ready low, so the first beat enters one edge later
    // than the first sample.
    clear_options();
    begin_pass();
    image_live[0] = 1'b1;
    fork
      pass_traffic();
      begin
        repeat (3) @(posedge clk);
        #(period_ns * 0.5);
        core_reset_release();
        repeat (RESET_LAST_BLOCKED + 4) @(posedge clk);
        if (first_pix_edge != RESET_LAST_BLOCKED + 2)
          fail($sformatf("first beat after the core reset taken at edge %0d, expected %0d", first_pix_edge, RESET_LAST_BLOCKED + 2));
        if (first_trace_edge != RESET_LAST_BLOCKED + 1)
          fail($sformatf("first sample after the core reset taken at edge %0d, expected %0d", first_trace_edge, RESET_LAST_BLOCKED + 1));
      end
    join
    finish_pass();
    expect_status({4'b1000, spare[0]}, 5'b11111, "the swap pending at the core reset has taken effect");
    serving_name = "small/0";

    // the map that served before the reset is spoiled, so only the swapped map can pass
    spoil_map(serving);
    run_pass("small");

    // quiet core resets keep the serving map
    for (int pulse = 0; pulse < 5; pulse++) begin
      @(posedge ring_clk);
      #(pulse_phase[pulse]);
      core_reset_pulse(pulse == 0 ? 60.0 : pulse_width[pulse]);
      measure_refresh($sformatf("a core reset of %0.2f ns", pulse == 0 ? 60.0 : pulse_width[pulse]));
      expect_status({4'b1000, spare[0]}, 5'b11111, "serving map kept through a core reset");
    end
    clear_expected_counters();

    // A core reset before the first row is out leaves rows 0 and 1 written in the banks.
    // The next pass must find every word of them cleared.
    clear_options();
    begin_pass();
    image_live[0] = 1'b1;
    fork
      pass_traffic();
      begin
        wait (beats_accepted >= 150);
        if (out_index != 0)
          fail("output began before the early core reset");
        #(period_ns * 0.4);
        core_reset_assert();
        repeat (4) @(posedge clk);
        pass_abort = 1'b1;
      end
    join
    pass_abort = 1'b0;
    #(period_ns * 0.3);
    core_reset_release();
    measure_refresh("a core reset in the third row");
    clear_expected_counters();
    run_pass("small");

    // short pulses at several phases of ring_clk while map writes cross; every
    // acknowledged write must still land
    fork
      load_image(0, serving, ok);
      for (int pulse = 0; pulse < 5; pulse++) begin
        repeat (60) @(posedge ring_clk);
        #(pulse_phase[pulse]);
        core_reset_pulse(pulse_width[pulse]);
      end
    join
    clear_expected_counters();
    if (!ok)
      fail("map load across core reset pulses stopped");
    expect_status({4'b1000, spare[0]}, 5'b11111, "after core reset pulses");
    request_swap(ok);
    wait_status_settled(status);
    if (status[0] !== serving[0])
      fail($sformatf("map %0d not serving after the swap", serving));
    run_pass("small");
  endtask

  // Ring reset placed from the frames of a map load
  // Frames are driven just after a ring_clk edge and registered by the node at the next one.
  // Within a word, the reset falls half a ring cycle after the node has registered part 3.
  // Between words, it falls half a ring cycle after the node has passed on part 7, with no
  // frame on ring_in and the next word's first frame still to come.
  string reset_placement_name [2] = '{"within a word", "between two words"};

  task automatic ring_reset_in_load(input int map, input int word, input bit between_words,
                                    input real width_ns);
    logic [15:0] addr;
    bit [7:0] tag;
    addr = node_addr(map_offset(map, word, between_words ? 7 : 3));
    forever begin
      do begin
        @(posedge ring_clk);
        tag = ring_in_tag;
      end while (!(ring_in_valid === 1'b1 && ring_in_write === 1'b1 && ring_in_addr === addr));
      if (!between_words)
        break;

      // a refused part 7 is sent again, and the reset waits for the attempt that completes the word
      @(posedge ring_clk);
      #(RING_HALF_NS);
      if (result_done[tag] && result_ack[tag])
        break;
    end
    if (between_words) begin
      if (ring_in_valid !== 1'b0)
        fail("ring reset between words placed with a frame on ring_in");
    end else begin
      #(RING_HALF_NS);
      if (ring_in_valid !== 1'b1 || ring_in_addr[15:3] !== addr[15:3])
        fail("ring reset within a word placed without the word's frames on ring_in");
    end
    $display("ring reset %s: map %0d word %0d, falls at %0.1f ns with %0d of %0d output beats taken",
             reset_placement_name[between_words], map, word, $realtime, out_index, n_outs);
    ring_reset_assert();
    #(width_ns);
    ring_reset_release();
  endtask

  task automatic test_reset_ring();
    bit ok;
    bit valid;
    bit ack;
    logic [31:0] data;
    logic [31:0] status;
    int serving;
    int spare;
    real pulse_width [5] = '{0.3, 1.0, 2.5, 6.0, 12.0};
    real pulse_phase [5] = '{0.05, 0.2, 0.45, 0.7, 0.85};

    // ring reset in mid-traffic, with map writes in flight
    // The reset is placed from the load's own frames, once while a word's frames are on the
    // ring and once in the gap between two words, so it does not move with the core period.
    opt_gaps = 1'b1;
    opt_out_mode = 3;
    load_case("small");
    for (int placement = 0; placement < 2; placement++) begin
      begin_pass();
      fork
        pass_traffic();
        begin
          wait (image_live[0]);
          read_status(status);
          serving = status[0];
          spare = 1 - serving;
          // The reset outlasts the burst in flight, so the ring is free at its end.
          fork
            load_image(0, spare, ok);
            ring_reset_in_load(spare, placement == 0 ? 4 : 5, placement == 1, 150.0);
          join
          if (ok)
            fail($sformatf("map load went on through a ring reset %s", reset_placement_name[placement]));
          if (out_index >= n_outs)
            fail("case ended before the ring reset was over");
          repeat (3) @(posedge ring_clk);
          set_frame(0, 1'b0, node_addr(REG_ID), 32'h0);
          for (int index = 1; index < REFRESH_FRAMES; index++)
            set_frame(index, 1'b0, node_addr(REG_MAP_STATUS), 32'h0);
          ring_burst(REFRESH_FRAMES);
          if (!response_valid[0] || !response_ack[0] || response_data[0] !== ID_VALUE)
            fail($sformatf("ID read in the first ring cycle after the ring reset %s failed",
                           reset_placement_name[placement]));
          note_refresh(1, REFRESH_FRAMES, {"a ring reset ", reset_placement_name[placement]});
          expect_status({4'b1000, serving[0]}, 5'b11111,
                        {"serving map kept through the ring reset ", reset_placement_name[placement]});
        end
      join
      finish_pass();
      check_counters();
    end

    // a swap pending in the open stripe is kept through a ring reset
    clear_options();
    hold_stripe_end[0] = 1'b1;
    begin_pass();
    fork
      pass_traffic();
      begin
        wait (stripe_started[0]);
        load_image(0, spare, ok);
        request_swap(ok);
        if (!ok)
          fail("swap refused in the open stripe");
        expect_status({4'b1001, serving[0]}, 5'b11111, "swap pending in the open stripe");
        @(posedge clk);
        #(period_ns * 0.4);
        ring_reset_pulse(25.0);
        measure_refresh("a ring reset with a swap pending");
        expect_status({4'b1001, serving[0]}, 5'b11111, "swap still pending after the ring reset");
        if (stripe_ended[0])
          fail("stripe ended while it was held open");
        release_stripe_end[0] = 1'b1;
        wait_status_settled(status);
        if (status[0] !== spare[0])
          fail("the swap kept through the ring reset did not take effect at the stripe end");
      end
    join
    finish_pass();

    // the map that served before is spoiled, so only the swapped map can pass
    spoil_map(serving);
    run_pass("small");
    serving = spare;
    spare = 1 - serving;

    // quiet ring reset, then a mirror read in the first cycle after it
    @(posedge clk);
    #(period_ns * 0.6);
    ring_reset_pulse(42.0);
    repeat (3) @(posedge ring_clk);
    ring_read(REG_ROWS_OUT, valid, ack, data);
    if (!valid)
      fail("mirror read in the first ring cycle after the ring reset lost");
    if (ack && data !== 32'(expect_rows_out))
      fail($sformatf("mirror read acknowledged with stale data %0d after the ring reset", data));
    check_counters();

    // short pulses at several phases of clk; a partly gathered word must not
    // return from the crossing after any of them
    load_image(0, spare, ok);
    if (!ok)
      fail("map load stopped");
    for (int pulse = 0; pulse < 5; pulse++) begin
      int word;
      word = 9 + 11 * pulse;
      write_word(spare, word, 8'h0f, 0, 1'b1, ok);
      @(posedge clk);
      #(period_ns * pulse_phase[pulse]);
      ring_reset_pulse(pulse_width[pulse]);
      measure_refresh($sformatf("a ring reset of %0.1f ns", pulse_width[pulse]));
      expect_status({4'b1000, serving[0]}, 5'b11111, "after a ring reset pulse");
      write_word(spare, word, 8'hf0, 0, 1'b0, ok);
      write_word(spare, word, 8'h0f, 0, 1'b0, ok);
      if (!ok)
        fail("word rewrite after a ring reset pulse failed");
    end
    request_swap(ok);
    wait_status_settled(status);
    if (status[0] !== spare[0])
      fail("spare map not serving after the swap");
    run_pass("small");
  endtask

  task automatic test_ring();
    bit valid;
    bit ack;
    logic [31:0] data;
    logic [11:0] unmapped [10] = '{12'h003, 12'h004, 12'h00f, 12'h019, 12'h01f, 12'h100, 12'h7ff, 12'ha00, 12'hbff, 12'he00};

    // register map after reset
    read_register(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
    expect_status(5'b10000, 5'b11111, "after reset");
    check_counters();
    for (int offset = 32'(REG_CONFLICT_CYCLES); offset <= 32'(REG_SLOT_CYCLES); offset++) begin
      read_register(12'(offset), data);
      if (data !== 32'd0)
        fail($sformatf("register %h reads %0d after reset", offset, data));
    end

    // nothing else acknowledges
    for (int index = 0; index < 10; index++) begin
      ring_read(unmapped[index], valid, ack, data);
      if (ack)
        fail($sformatf("read of unmapped offset %h acknowledged", unmapped[index]));
      expect_write_refused(unmapped[index], $urandom, "write to an unmapped offset");
    end
    ring_read(REG_SWAP, valid, ack, data);
    if (ack)
      fail("read of SWAP acknowledged");
    ring_read(map_offset(1, 3, 4), valid, ack, data);
    if (ack)
      fail("read of a map word acknowledged");
    expect_write_refused(REG_ID, 32'h1234_5678, "write to ID");
    expect_write_refused(REG_MAP_STATUS, 32'h1, "write to MAP_STATUS");
    expect_write_refused(REG_ROWS_OUT, 32'h7, "write to a counter");

    // frames for other nodes or already acknowledged pass unchanged
    for (int node = 0; node < 16; node++) begin
      if (node == NODE_ID)
        continue;
      set_frame(0, 1'b0, {4'(node), REG_ID}, $urandom);
      set_frame(1, 1'b1, {4'(node), REG_SWAP}, 32'd1);
      set_frame(2, 1'b1, {4'(node), map_offset(1, node, 0)}, $urandom);
      ring_burst(3);
      if (response_ack[0] || response_ack[1] || response_ack[2])
        fail($sformatf("frame for node %0d acknowledged", node));
    end
    for (int index = 0; index < 4; index++) begin
      set_frame(index, index[0], node_addr(index[0] ? REG_SWAP : REG_ID), index[0] ? 32'd1 : $urandom);
      request_ack[index] = 1'b1;
    end
    ring_burst(4);
    expect_status(5'b10000, 5'b11111, "after acknowledged swap frames passed by");

    // back-to-back reads of every register
    for (int index = 0; index < 11; index++)
      set_frame(index, 1'b0, node_addr(index < 2 ? 12'(index) : REG_CLAMP_X + 12'(index - 2)), $urandom);
    ring_burst(11);
    for (int index = 0; index < 11; index++)
      if (!response_ack[index])
        fail($sformatf("back-to-back read %0d not acknowledged", index));
    if (response_data[0] !== ID_VALUE)
      fail("back-to-back ID read wrong");

    // gather state and refusals around one word
    load_case("small");
    expect_write_refused(map_offset(0, 0, 0), map_part(0, 0, 0), "write to the serving map 0");
    begin
      bit ok;
      write_word(1, 0, 8'h01, 0, 1'b0, ok);
      expect_status(5'b10100, 5'b11111, "one part gathered");
      expect_write_refused(REG_SWAP, 32'd1, "swap with a word partly gathered");
      expect_write_refused(map_offset(1, 1, 0), map_part(0, 1, 0), "write to another word");
      expect_write_refused(map_offset(0, 0, 1), map_part(0, 0, 1), "write to the same word of the other map");
      write_word(1, 0, 8'h04, 0, 1'b0, ok);
      write_word(1, 0, 8'h04, 0, 1'b0, ok);
      expect_status(5'b10100, 5'b11111, "a part written twice");
      write_word(1, 0, 8'hfa, 0, 1'b0, ok);
      expect_status(5'b10000, 5'b11111, "word complete");

      // a status read on the edge after a write shows the write on bit 2
      for (int part = 0; part < 8; part++) begin
        set_frame(0, 1'b1, node_addr(map_offset(1, 1, part)), map_part(0, 1, part));
        set_frame(1, 1'b0, node_addr(REG_MAP_STATUS), 32'd0);
        ring_burst(2);
        if (!response_ack[0] || !response_ack[1] || response_data[1][4:0] !== (part < 7 ? 5'b10100 : 5'b10000))
          fail($sformatf("part %0d and the status read behind it: ack %b %b, status %b",
                         part, response_ack[0], response_ack[1], response_data[1][4:0]));
      end

      // SWAP with data bit 0 clear is acknowledged and does nothing
      ring_write(REG_SWAP, 32'hffff_fffe, ok);
      if (!ok)
        fail("SWAP with data 0 refused");
      repeat (20) @(posedge ring_clk);
      expect_status(5'b10000, 5'b11111, "after a SWAP with data 0");
    end

    // a case with noise frames between the map writes
    opt_ring_noise = 1'b1;
    run_pass("small");
    opt_ring_noise = 1'b0;
  endtask

  // Watchdog

  initial begin
    forever begin
      @(posedge clk);
      if (cycle - progress_cycle > STUCK_CYCLES) begin
        fail($sformatf("no progress for %0d cycles (case %s: %0d beats, %0d samples, %0d outputs)",
                       STUCK_CYCLES, case_name, beats_accepted, samples_accepted, out_index));
        finish_run();
      end
    end
  end

  initial begin
    #(2_000_000.0);
    fail("run longer than 2 ms");
    finish_run();
  end

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    start_up();
    case (test_name)
      "workload": test_workload();
      "steady": test_steady();
      "conflict": test_conflict();
      "clamp_edge": test_clamp_edge();
      "short": test_short();
      "stalls": test_stalls();
      "marks": run_pass("marks");
      "maps": test_maps();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "overhang": run_pass("overhang");
      default: begin
        fail({"unknown run ", test_name});
        finish_run();
      end
    endcase
    if (!stall_counters_read)
      read_stall_counters();
    check_conflict_cycles();
    check_counters();
    finish_run();
  end

endmodule
