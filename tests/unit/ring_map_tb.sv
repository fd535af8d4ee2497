// Unit bench of the ring node, both clock-domain crossings, the map loader and the input stage
`timescale 1ns/1ps

module ring_map_tb;

  localparam [3:0]  NODE = 4'h6;
  localparam [31:0] BLOCK_ID = 32'h5052_4D01;
  localparam [11:0] MAP_STATUS = 12'h001;
  localparam [11:0] SWAP = 12'h002;
  localparam [11:0] CLAMP_X = 12'h010;
  localparam integer MIRROR_AGE = 150;

  // clocks
  // Eleven core periods are 9.999 ns, so the clocks slide past each other by 1 ps a ring
  // cycle and one run sweeps about half a core period. +phase_ps sets the ring clock's start
  // to reach the other phases. A test that needs a ring edge at a given place against clk
  // sets ring_slip, which stretches one low phase of ring_clk.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  integer phase_ps;
  real ring_slip = 0.0;

  initial begin
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 3217;
    end
    #(phase_ps * 0.001);
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
      if (ring_slip > 0.0) begin
        #(ring_slip);
        ring_slip = 0.0;
      end
    end
  end

  // resets
  reg  rst_n = 1'b0;
  reg  ring_rst_n = 1'b0;
  reg  test_mode = 1'b0;
  wire rst;
  wire ring_rst;

  prm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  prm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // ring master
  reg         in_valid = 1'b0;
  reg         in_write = 1'b0;
  reg         in_ack = 1'b0;
  reg  [15:0] in_addr = 16'h0;
  reg  [31:0] in_data = 32'h0;
  wire        out_valid;
  wire        out_write;
  wire        out_ack;
  wire [15:0] out_addr;
  wire [31:0] out_data;

  // pixel side
  // The input stage counts the beats of a row and reads the map word of the beat it counts.
  // The bench sets pix_row_last on beat 63 and marks a stripe's end there.
  reg        pix_valid = 1'b0;
  reg        stripe_mark = 1'b0;
  wire       pix_ready;
  wire [5:0] beat_word;
  wire       pix_row_last = beat_word == 6'd63;
  wire       pix_stripe_last = stripe_mark && pix_row_last;
  wire       accept = pix_valid && pix_ready;
  wire       stripe_open;
  wire       accept_stripe_end;
  wire       map_rd;
  wire       map_block;
  integer    accept_count = 0;
  reg  [5:0] accepted_word;

  always @(posedge clk) begin
    if (accept) begin
      accept_count <= accept_count + 1;
      accepted_word <= beat_word;
    end
  end

  // core counters
  reg  [27:0]  status_count;
  wire [287:0] status;

  always @(posedge clk) begin
    if (rst) begin
      status_count <= 28'd0;
    end else begin
      status_count <= status_count + 28'd1;
    end
  end

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_status
      assign status[32*i +: 32] = {i[3:0], status_count};
    end
  endgenerate

  // design under test
  wire         cmd_valid;
  wire         cmd_ready;
  wire         cmd_swap;
  wire         cmd_map;
  wire [5:0]   cmd_word;
  wire [2:0]   cmd_part;
  wire [31:0]  cmd_data;
  wire         serve_map;
  wire         swap_pending;
  wire         ring_rst_seen;
  wire         ring_rst_core;
  wire [255:0] map_word;

  prm_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_node_id   (NODE),
    .ring_in_valid  (in_valid),
    .ring_in_write  (in_write),
    .ring_in_ack    (in_ack),
    .ring_in_addr   (in_addr),
    .ring_in_data   (in_data),
    .ring_out_valid (out_valid),
    .ring_out_write (out_write),
    .ring_out_ack   (out_ack),
    .ring_out_addr  (out_addr),
    .ring_out_data  (out_data),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_swap       (cmd_swap),
    .cmd_map        (cmd_map),
    .cmd_word       (cmd_word),
    .cmd_part       (cmd_part),
    .cmd_data       (cmd_data),
    .status         (status),
    .serve_map      (serve_map),
    .swap_pending   (swap_pending),
    .ring_rst_seen  (ring_rst_seen),
    .ring_rst_core  (ring_rst_core)
  );

  prm_input u_input (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_dose          (64'd0),
    .pix_row_last      (pix_row_last),
    .pix_stripe_last   (pix_stripe_last),
    .hold              (1'b0),
    .chold             (1'b0),
    .map_block         (map_block),
    .map_rd            (map_rd),
    .map_rd_word       (beat_word),
    .stripe_open       (stripe_open),
    .accept_stripe_end (accept_stripe_end),
    .s1n_valid         (),
    .s1n_first         (),
    .s1n_row_id        (),
    .s1_valid          (),
    .s1_dose           (),
    .s1_first          (),
    .s1_srow0          (),
    .s1_move           (),
    .v2                (),
    .v3                (),
    .v4                (),
    .v5                (),
    .v6                (),
    .t7_valid          (),
    .t7_k              (),
    .t7_row_id         (),
    .t7_row_first      (),
    .t7_row_last       (),
    .t7_stripe_last    (),
    .t7_srow0          (),
    .t7_srow1          (),
    .k0_6              (),
    .k63_6             (),
    .srow0_6           (),
    .srow1_6           (),
    .mark_err          ()
  );

  prm_map u_map (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .map_rd            (map_rd),
    .map_rd_word       (beat_word),
    .map_word          (map_word),
    .stripe_open       (stripe_open),
    .accept_stripe_end (accept_stripe_end),
    .map_block         (map_block),
    .serve_map         (serve_map),
    .swap_pending      (swap_pending),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_swap          (cmd_swap),
    .cmd_map           (cmd_map),
    .cmd_word          (cmd_word),
    .cmd_part          (cmd_part),
    .cmd_data          (cmd_data),
    .ring_rst_seen     (ring_rst_seen),
    .ring_rst_core     (ring_rst_core)
  );

  // result counting
  integer passed = 0;
  integer failed = 0;

  // The monitors are armed once both resets have reached every register.
  bit monitors_on = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL at %t: %s", $realtime, what);
    end
  endtask

  // Monitors only report failures, so they do not swamp the count of directed checks.
  task automatic expect_always(input bit condition, input string what);
    if (!condition) begin
      failed = failed + 1;
      $display("FAIL at %t: %s", $realtime, what);
    end
  endtask

  // pass-through monitor
  reg        seen_valid = 1'b0;
  reg        seen_write;
  reg        seen_ack;
  reg [15:0] seen_addr;
  reg [31:0] seen_data;
  reg        seen_rst = 1'b1;

  always @(posedge ring_clk) begin
    seen_valid <= in_valid;
    seen_write <= in_write;
    seen_ack <= in_ack;
    seen_addr <= in_addr;
    seen_data <= in_data;
    seen_rst <= ring_rst;
  end

  always @(negedge ring_clk) begin
    if (!monitors_on) begin
    end else if (ring_rst || seen_rst) begin
      expect_always(!out_valid, "ring_out_valid during ring reset");
    end else begin
      expect_always(out_valid == seen_valid, "frame valid not passed on");
      if (seen_valid) begin
        expect_always(out_write == seen_write && out_addr == seen_addr, "frame write or address changed");
        if (seen_ack || seen_addr[15:12] != NODE) begin
          expect_always(out_ack == seen_ack && out_data == seen_data, "foreign or acked frame changed");
        end
        if (seen_write || !out_ack) begin
          expect_always(out_data == seen_data, "data changed without a read ack");
        end
        expect_always(out_ack || !seen_ack, "ack dropped");
      end
    end
  end

  // command scoreboard
  // Every command pushed at the ring side must come out at the core side, once and in
  // order. When the core side sees a ring reset, the commands not yet taken are dropped.
  reg [42:0] pushed [$];
  integer    taken_count = 0;
  integer    dropped_count = 0;
  wire       take = cmd_valid && cmd_ready;

  always @(posedge ring_clk) begin
    if (u_ring.push) begin
      pushed.push_back(u_ring.push_word);
    end
  end

  always @(posedge clk) begin
    if (monitors_on) begin
      expect_always(!(take && rst), "command taken while the core is in reset");
    end
    if (monitors_on && take) begin
      if (pushed.size() == 0) begin
        expect_always(1'b0, "command taken that was never pushed (replay)");
      end else begin
        expect_always(pushed[0] == {cmd_swap, cmd_map, cmd_word, cmd_part, cmd_data}, "command out of order or corrupted");
        void'(pushed.pop_front());
        taken_count = taken_count + 1;
      end
    end
    if (monitors_on && ring_rst_seen) begin
      dropped_count = dropped_count + pushed.size();
      pushed.delete();
    end
  end

  // swap monitor
  // serve_map may change only at an edge with no stripe open and no beat accepted, or at
  // the edge that accepts a stripe end, and never while the loader writes a macro. In reset
  // it may change only when both domains are in reset, and then to map 0. The core learns of
  // the ring reset through a synchronizer, so the ring reset counts for three core edges
  // after it has ended.
  reg       swap_edge_ok;
  reg       swap_edge_rst;
  reg       swap_edge_both;
  reg       last_serve = 1'b0;
  reg [2:0] ring_rst_recent = 3'b000;
  integer   swap_count = 0;

  always @(posedge clk) begin
    swap_edge_ok <= (accept_stripe_end || (!stripe_open && !accept)) && !(u_map.write0 || u_map.write1);
    swap_edge_rst <= rst;
    swap_edge_both <= rst && (ring_rst || ring_rst_recent != 3'b000);
    ring_rst_recent <= {ring_rst_recent[1:0], ring_rst};
  end

  always @(negedge clk) begin
    if (monitors_on && serve_map !== last_serve) begin
      if (swap_edge_both) begin
        expect_always(serve_map == 1'b0, "both resets must serve map 0");
      end else if (swap_edge_rst) begin
        expect_always(1'b0, "a core reset alone changed the serving map");
      end else begin
        expect_always(swap_edge_ok, "swap applied inside a stripe or with the loader busy");
        swap_count = swap_count + 1;
      end
      last_serve = serve_map;
    end
  end

  // map read monitor
  reg [255:0] read_expect;
  reg         read_seen = 1'b0;
  integer     block_count = 0;

  function automatic [255:0] macro_word(input bit map, input [5:0] word);
    macro_word = map ? u_map.u_map1.u_macro.mem[word] : u_map.u_map0.u_macro.mem[word];
  endfunction

  always @(posedge clk) begin
    if (accept) begin
      read_expect <= macro_word(serve_map, beat_word);
      read_seen <= 1'b1;
    end
    if (monitors_on && map_block && !rst) begin
      block_count = block_count + 1;
    end
    if (monitors_on) begin
      expect_always(!((u_map.read0 && u_map.write0) || (u_map.read1 && u_map.write1)), "map macro read and written in one cycle");
    end
  end

  always @(negedge clk) begin
    if (read_seen) begin
      expect_always(map_word === read_expect, "map word differs from the macro word read at accept");
    end
  end

  // mirror monitor
  // The nine mirror words must always come from one snapshot.
  always @(negedge ring_clk) begin
    if (monitors_on && u_ring.mirror_valid) begin
      for (int n = 0; n < 9; n = n + 1) begin
        expect_always(u_ring.mirror[32*n +: 28] == u_ring.mirror[27:0] && u_ring.mirror[32*n+28 +: 4] == n, "mirror words from different snapshots");
      end
    end
  end

  // ring access
  // Each call starts at a falling ring_clk edge and returns one cycle later with the frame
  // as it left the node, so back-to-back calls put back-to-back frames on the ring.
  task automatic frame(input bit write, input [15:0] addr, input [31:0] data, input bit ack_in, output bit acked, output [31:0] read_data);
    if (ring_clk) begin
      @(negedge ring_clk);
    end
    in_valid = 1'b1;
    in_write = write;
    in_ack = ack_in;
    in_addr = addr;
    in_data = data;
    @(negedge ring_clk);
    acked = out_valid && out_ack;
    read_data = out_data;
    in_valid = 1'b0;
    in_ack = 1'b0;
  endtask

  task automatic read_reg(input [11:0] offset, output bit acked, output [31:0] data);
    frame(1'b0, {NODE, offset}, 32'h0, 1'b0, acked, data);
  endtask

  task automatic write_reg(input [11:0] offset, input [31:0] data, output bit acked);
    reg [31:0] unused;
    frame(1'b1, {NODE, offset}, data, 1'b0, acked, unused);
  endtask

  function automatic [11:0] map_offset(input bit map, input [5:0] word, input [2:0] part);
    map_offset = {1'b1, map, 1'b0, word, part};
  endfunction

  task automatic status_read(output [31:0] data);
    bit acked;
    read_reg(MAP_STATUS, acked, data);
    check(acked, "MAP_STATUS read acked");
    expect_always(data[31:5] == 27'd0, "MAP_STATUS bits above 4 set");
    expect_always(data[4] || data[1:0] == 2'b00, "MAP_STATUS bits 0 and 1 set before the first refresh");
  endtask

  // Polls MAP_STATUS until bit 4 shows a refreshed status.
  task automatic status_valid_read(output [31:0] data);
    integer tries;
    tries = 0;
    status_read(data);
    while (!data[4] && tries < 40) begin
      status_read(data);
      tries = tries + 1;
    end
    check(data[4], "MAP_STATUS bit 4 set by a refresh");
  endtask

  // The first mirror read acked after a reset must hold a count taken after that reset:
  // at least 1 after a core reset, and at least the count when ring_rst fell after a ring
  // reset.
  reg [27:0] fresh_floor = 28'd0;

  always @(negedge rst) begin
    fresh_floor = 28'd1;
  end

  always @(negedge ring_rst) begin
    fresh_floor = status_count;
  end

  // Polls the mirror until it acks and returns the number of ring cycles it took.
  task automatic wait_mirror(output integer cycles);
    bit        acked;
    reg [31:0] data;
    cycles = 0;
    acked = 1'b0;
    while (!acked && cycles < 60) begin
      read_reg(CLAMP_X, acked, data);
      cycles = cycles + 1;
    end
    check(acked, "mirror refreshed within 60 ring cycles");
    check(data[27:0] >= fresh_floor && data[27:0] <= status_count, "first mirror read after a reset is fresh");
  endtask

  task automatic check_mirror_read(input [3:0] index, input [31:0] data);
    reg [27:0] count;
    count = data[27:0];
    check(data[31:28] == index, "mirror word index");
    check(count <= status_count && status_count - count <= MIRROR_AGE, "mirror word is a recent snapshot");
  endtask

  // map words
  reg [255:0] expected_map [0:1][0:63];

  function automatic [31:0] part_value(input bit map, input [5:0] word, input [2:0] part, input [7:0] salt);
    part_value = {salt, 1'b0, map, word, 5'd0, part, 8'hA5} ^ {word, part, map, 22'h2A5C3};
  endfunction

  task automatic write_part(input bit map, input [5:0] word, input [2:0] part, input [31:0] data, input bit expect_ack, input string what);
    bit acked;
    write_reg(map_offset(map, word, part), data, acked);
    check(acked == expect_ack, what);
    if (acked) begin
      expected_map[map][word][32*part +: 32] = data;
    end
  endtask

  // Writes all eight parts in the given order, back to back, and expects every ack.
  task automatic load_word(input bit map, input [5:0] word, input [7:0] salt, input [23:0] order);
    for (int n = 0; n < 8; n = n + 1) begin
      write_part(map, word, order[3*n +: 3], part_value(map, word, order[3*n +: 3], salt), 1'b1, "map part acked");
    end
  endtask

  task automatic check_macro(input bit map, input [5:0] word, input string what);
    repeat (20) @(negedge clk);
    check(macro_word(map, word) === expected_map[map][word], what);
    @(negedge ring_clk);
  endtask

  // Offers beats from the input stage's next word on, back to back, and returns at the falling
  // edge after the given word has been accepted. With last set, word 63 ends the stripe.
  task automatic send_beat(input [5:0] word, input bit last);
    integer earlier;
    pix_valid = 1'b1;
    stripe_mark = last;
    do begin
      earlier = accept_count;
      @(negedge clk);
    end while (accept_count == earlier || accepted_word != word);
    pix_valid = 1'b0;
    stripe_mark = 1'b0;
  endtask

  task automatic wait_swap_done(input bit serve);
    reg [31:0] data;
    integer    tries;
    tries = 0;
    data = 32'h2;
    while ((!data[4] || data[1] || data[0] != serve) && tries < 40) begin
      status_read(data);
      tries = tries + 1;
    end
    check(data[1:0] == {1'b0, serve}, "swap completed as seen from the ring");
    check(serve_map == serve && !swap_pending, "core serves the swapped map");
  endtask

  // resets
  task automatic core_reset_on;
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_off;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Counts edges from the falling rst_n to rst rising and from rst_n rising to rst falling.
  task automatic check_core_reset_timing;
    integer edges;
    @(negedge clk);
    rst_n = 1'b0;
    edges = 0;
    while (!rst && edges < 10) begin
      @(posedge clk);
      #0.01;
      edges = edges + 1;
    end
    check(edges == 2, "core rst rises after the second edge");
    repeat (5) @(negedge clk);
    check(!cmd_ready && !accept, "no core transfer while in reset");
    rst_n = 1'b1;
    edges = 0;
    while (rst && edges < 10) begin
      @(posedge clk);
      #0.01;
      edges = edges + 1;
    end
    check(edges == 4, "core rst falls after the fourth edge");

    // in test mode the reset acts at once and is still released through the synchronizer
    @(negedge clk);
    test_mode = 1'b1;
    #0.1;
    rst_n = 1'b0;
    #0.01;
    check(rst, "test_mode asserts the core reset without an edge");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    #0.01;
    check(rst, "test_mode release waits for the synchronizer");
    edges = 0;
    while (rst && edges < 10) begin
      @(posedge clk);
      #0.01;
      edges = edges + 1;
    end
    check(edges == 4, "core rst falls after the fourth edge in test mode");
    test_mode = 1'b0;
  endtask

  // An ID read stays on the ring for the whole reset and must never come out.
  task automatic check_ring_reset_timing;
    integer    edges;
    bit        acked;
    reg [31:0] data;
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_write = 1'b0;
    in_addr = {NODE, 12'h000};
    in_data = 32'h0;
    ring_rst_n = 1'b0;
    edges = 0;
    while (!ring_rst && edges < 10) begin
      @(posedge ring_clk);
      #0.01;
      edges = edges + 1;
    end
    check(edges == 2, "ring_rst rises after the second edge");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    edges = 0;
    while (ring_rst && edges < 10) begin
      @(posedge ring_clk);
      #0.01;
      edges = edges + 1;
    end
    check(edges == 4, "ring_rst falls after the fourth edge");
    @(negedge ring_clk);
    check(!out_valid, "no frame leaves the node from the reset");
    read_reg(12'h000, acked, data);
    check(acked && data == BLOCK_ID, "ID read in the first cycle after ring reset");
    read_reg(CLAMP_X, acked, data);
    check(!acked, "mirror read refused before the first refresh");
  endtask

  // A short ring_rst_n pulse placed offset ns after a rising ring_clk edge.
  task automatic ring_pulse(input real offset, input real width);
    @(posedge ring_clk);
    #(offset);
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
  endtask

  // The FIFO and both gather states must be empty once a ring reset is over.
  task automatic check_ring_reset_cleared;
    reg [31:0] data;
    status_read(data);
    check(data[2] == 1'b0, "ring gather state cleared");
    check(u_map.part_mask == 8'h00, "core gather state cleared");
    check(u_ring.wr_gray == u_ring.rd_gray && !cmd_valid, "FIFO empty on both sides");
    check(pushed.size() == 0, "no command left over from before the ring reset");
  endtask

  // A ring reset of two ring cycles, then a core reset of two ring cycles whose rst_n falls
  // delay ring cycles after ring_rst_n rose. The ring node serves an ID read as soon as its
  // reset has ended. Once both domains run, MAP_STATUS must show the expected serving map
  // with no swap pending, and the next beat must read that map.
  task automatic ring_then_core_reset(input real delay, input bit overlap, input bit serve);
    bit        acked;
    reg [31:0] data;
    integer    cycles;
    realtime   fall;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    fork
      begin
        #(delay * 10.0);
        rst_n = 1'b0;
        fall = $realtime;
        @(posedge rst);
        check(ring_rst == overlap, $sformatf("ring reset %s when the core reset starts %.1f ring cycles after ring_rst_n rose", overlap ? "still on" : "over", delay));
        #(20.0 - ($realtime - fall));
        rst_n = 1'b1;
      end
      begin
        while (ring_rst) begin
          @(negedge ring_clk);
        end
        read_reg(12'h000, acked, data);
        check(acked && data == BLOCK_ID, "ID read in the first cycle after the ring reset");
      end
    join
    while (rst || ring_rst) begin
      @(negedge ring_clk);
    end
    repeat (2) @(negedge ring_clk);
    wait_mirror(cycles);
    status_valid_read(data);
    check(data == {27'd0, 1'b1, 3'b000, serve}, $sformatf("MAP_STATUS reads 0x1%0d after a core reset %.1f ring cycles after ring_rst_n rose", serve, delay));
    @(negedge clk);
    send_beat(6'd0, 1'b0);
    check(serve_map == serve && !swap_pending && map_word === expected_map[serve][0], $sformatf("first beat after a core reset %.1f ring cycles after ring_rst_n rose reads map %0d", delay, serve));
  endtask

  // Stretches the next low phase of ring_clk so that the rising edge after it comes the given
  // fraction of a core period before a rising clk edge.
  task automatic align_ring_edge(input real fraction);
    realtime ring_edge;
    realtime core_edge;
    real     offset;
    @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge clk);
    core_edge = $realtime;
    offset = core_edge - fraction * 0.909 - (ring_edge + 10.0);
    ring_slip = offset - $floor(offset / 0.909) * 0.909;
  endtask

  // Stripe s, one row, is sent up to beat 62. A SWAP is acked at a ring edge, and stripe s's
  // last beat is accepted at the core edge that comes distance core periods later, with stripe
  // s+1's first beat offered back to back. The swap must serve stripe s+1 from its first beat.
  task automatic swap_before_stripe_end(input real distance);
    bit      acked;
    bit      old_map;
    realtime ack_time;
    integer  edges;
    integer  earlier;
    old_map = serve_map;
    edges = $floor(distance) + 1;
    @(negedge clk);
    send_beat(6'd62, 1'b0);
    check(stripe_open && beat_word == 6'd63 && !swap_pending, "stripe open with its last beat held back");
    align_ring_edge(distance - $floor(distance));
    @(negedge ring_clk);
    fork
      write_reg(SWAP, 32'h1, acked);
      begin
        @(posedge ring_clk);
        ack_time = $realtime;
        repeat (edges - 1) begin
          @(posedge clk);
        end
        #0.01;
        earlier = accept_count;
        pix_valid = 1'b1;
        stripe_mark = 1'b1;
        @(posedge clk);
        check($realtime - ack_time > (distance - 0.01) * 0.909 && $realtime - ack_time < (distance + 0.01) * 0.909, $sformatf("stripe's last beat accepted %.2f core periods after the swap's ack", distance));
        #0.01;
        stripe_mark = 1'b0;
        check(accept_count == earlier + 1 && accepted_word == 6'd63 && !stripe_open, "stripe's last beat accepted at the planned edge");
        @(negedge clk);
        check(map_word === expected_map[old_map][63], "stripe's last beat reads the old map");
        do begin
          earlier = accept_count;
          @(negedge clk);
        end while (accept_count == earlier);
        pix_valid = 1'b0;
        check(accepted_word == 6'd0 && map_word === expected_map[!old_map][0], $sformatf("next stripe's first beat reads the new map, swap acked %.2f core cycles before the last beat", distance));
        check(serve_map == !old_map && !swap_pending, $sformatf("swap taken for the next stripe, acked %.2f core cycles before the last beat", distance));
      end
    join
    check(acked, "swap acked before the stripe's last beat");
    send_beat(6'd63, 1'b1);
    wait_swap_done(!old_map);
  endtask

  // Stripe s, one row, is sent up to beat 62, and its last beat is accepted at a planned edge
  // with stripe s+1's first beat offered back to back. An rst_n pulse between two edges, the
  // shortest core reset, makes rst rise delay edges after that edge, so the reset starts inside
  // the four turnaround cycles. The reset clears the turnaround, and the first beat must be
  // accepted at the first edge after rst falls.
  task automatic reset_in_turnaround(input integer delay);
    integer earlier;
    integer edges;
    string  unit;
    if (delay == 1) begin
      unit = "cycle";
    end else begin
      unit = "cycles";
    end
    @(negedge clk);
    send_beat(6'd62, 1'b0);
    check(stripe_open && beat_word == 6'd63 && !swap_pending, "stripe open with its last beat held back");
    fork
      begin
        repeat (delay + 1) @(negedge clk);
        rst_n = 1'b0;
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge clk);
        check(pix_ready && !rst, "pix_ready high before the stripe's last beat");
        earlier = accept_count;
        pix_valid = 1'b1;
        stripe_mark = 1'b1;
        @(posedge clk);
        #0.01;
        stripe_mark = 1'b0;
        check(accept_count == earlier + 1 && accepted_word == 6'd63 && !stripe_open, "stripe's last beat accepted at the planned edge");

        // reset placement and length
        earlier = accept_count;
        edges = 0;
        while (!rst && edges < 10) begin
          @(posedge clk);
          #0.01;
          edges = edges + 1;
        end
        check(edges == delay, $sformatf("core rst rises %0d edges after the stripe's last beat", delay));
        edges = 0;
        while (rst && edges < 10) begin
          @(posedge clk);
          #0.01;
          edges = edges + 1;
        end
        check(edges == 2, "short rst_n pulse gives two edges in reset");
        check(accept_count == earlier, "no beat accepted in the turnaround or the core reset");

        // first edge after the reset
        earlier = accept_count;
        @(posedge clk);
        #0.01;
        check(accept_count == earlier + 1 && accepted_word == 6'd0, $sformatf("next stripe's first beat accepted at the first edge after a core reset starting %0d %s after the stripe's last beat", delay, unit));
        edges = 0;
        while (accept_count == earlier && edges < 10) begin
          @(posedge clk);
          #0.01;
          edges = edges + 1;
        end
        pix_valid = 1'b0;
      end
    join
    send_beat(6'd63, 1'b1);
  endtask

  // ---------------------------------------------------------------- test sequence
  bit        acked;
  reg [31:0] data;
  reg [31:0] last_count;
  integer    cycles;
  integer    earlier;
  integer    dropped_before;
  real       offsets [0:5];
  real       widths [0:5];
  real       delays [0:7];

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("ring_map_tb: ring clock phase %0d ps", phase_ps);

    // test mode asserts both resets before any clock edge
    #0.2;
    test_mode = 1'b1;
    #0.01;
    check(rst === 1'b1 && ring_rst === 1'b1, "test_mode asserts both resets at once");
    test_mode = 1'b0;

    // power-up reset, both together and rst_n held six ring cycles
    repeat (6) @(negedge ring_clk);
    monitors_on = 1'b1;
    core_reset_off;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (ring_rst) begin
      @(negedge ring_clk);
    end
    read_reg(12'h000, acked, data);
    check(acked && data == BLOCK_ID, "ID read in the first cycle after power-up reset");
    read_reg(CLAMP_X, acked, data);
    check(!acked, "mirror not acked before the first refresh");
    wait_mirror(cycles);
    $display("ring_map_tb: first mirror refresh after %0d ring cycles", cycles + 2);

    // register reads and acks
    read_reg(12'h000, acked, data);
    check(acked && data == BLOCK_ID, "ID read");
    read_reg(MAP_STATUS, acked, data);
    check(acked && data == 32'h10, "MAP_STATUS after reset: status valid, map 0, no swap pending");
    read_reg(SWAP, acked, data);
    check(!acked, "SWAP is not readable");
    write_reg(12'h000, 32'h1234, acked);
    check(!acked, "ID is not writable");
    write_reg(CLAMP_X, 32'h1234, acked);
    check(!acked, "mirror is not writable");
    read_reg(12'h003, acked, data);
    check(!acked, "unused offset 0x003");
    read_reg(12'h00F, acked, data);
    check(!acked, "unused offset 0x00F");
    read_reg(12'h019, acked, data);
    check(!acked, "unused offset 0x019");
    read_reg(map_offset(1'b1, 6'd1, 3'd0), acked, data);
    check(!acked, "map is not readable");
    write_reg(map_offset(1'b1, 6'd1, 3'd0) | 12'h200, 32'h1, acked);
    check(!acked, "map offset with bit 9 set");
    for (int n = 0; n < 9; n = n + 1) begin
      read_reg(CLAMP_X + n, acked, data);
      check(acked, "mirror read acked");
      check_mirror_read(n, data);
    end
    read_reg(CLAMP_X, acked, data);
    last_count = data;
    repeat (7) @(negedge ring_clk);
    read_reg(CLAMP_X, acked, data);
    check(acked && data[27:0] > last_count[27:0], "mirror refreshes continuously");
    check(pushed.size() == 0 && taken_count == 0, "no command from refused writes");

    // frames for other nodes and frames already acked
    frame(1'b0, {NODE ^ 4'h1, 12'h000}, 32'hCAFE_0001, 1'b0, acked, data);
    check(!acked && data == 32'hCAFE_0001, "other node's read passes unchanged");
    frame(1'b1, {NODE ^ 4'h8, map_offset(1'b1, 6'd2, 3'd0)}, 32'hCAFE_0002, 1'b0, acked, data);
    check(!acked && data == 32'hCAFE_0002, "other node's write passes unchanged");
    frame(1'b0, {NODE, 12'h000}, 32'hCAFE_0003, 1'b1, acked, data);
    check(acked && data == 32'hCAFE_0003, "acked read passes unchanged");
    frame(1'b1, {NODE, map_offset(1'b1, 6'd2, 3'd0)}, 32'hCAFE_0004, 1'b1, acked, data);
    check(acked && data == 32'hCAFE_0004, "acked write passes unchanged");
    status_read(data);
    check(data[2] == 1'b0 && pushed.size() == 0 && taken_count == 0, "passed frames leave no state");

    // map word gather, with a repeated part and refused writes in between
    write_part(1'b1, 6'd5, 3'd3, part_value(1'b1, 6'd5, 3'd3, 8'h11), 1'b1, "first part acked");
    status_read(data);
    check(data[2] == 1'b1, "MAP_STATUS shows a word partly gathered");
    write_part(1'b1, 6'd6, 3'd0, 32'h0BAD_0006, 1'b0, "other word refused while one is partly gathered");
    write_part(1'b0, 6'd5, 3'd0, 32'h0BAD_0005, 1'b0, "serving map refused");
    write_reg(SWAP, 32'h1, acked);
    check(!acked, "swap refused while a word is partly gathered");
    write_part(1'b1, 6'd5, 3'd2, 32'h0BAD_0002, 1'b1, "part acked");
    write_part(1'b1, 6'd5, 3'd0, part_value(1'b1, 6'd5, 3'd0, 8'h11), 1'b1, "part acked");
    write_part(1'b1, 6'd5, 3'd7, part_value(1'b1, 6'd5, 3'd7, 8'h11), 1'b1, "part acked");
    write_part(1'b1, 6'd5, 3'd2, part_value(1'b1, 6'd5, 3'd2, 8'h11), 1'b1, "repeated part acked");
    write_part(1'b1, 6'd5, 3'd1, part_value(1'b1, 6'd5, 3'd1, 8'h11), 1'b1, "part acked");
    write_part(1'b1, 6'd5, 3'd6, part_value(1'b1, 6'd5, 3'd6, 8'h11), 1'b1, "part acked");
    write_part(1'b1, 6'd5, 3'd5, part_value(1'b1, 6'd5, 3'd5, 8'h11), 1'b1, "part acked");
    check(macro_word(1'b1, 6'd5) !== expected_map[1][5], "word not written before its last part");
    write_part(1'b1, 6'd5, 3'd4, part_value(1'b1, 6'd5, 3'd4, 8'h11), 1'b1, "last part acked");
    status_read(data);
    check(data[2] == 1'b0, "gather state clear after the last part");
    check_macro(1'b1, 6'd5, "map 1 word 5 written whole, repeated part overwritten");

    // back-to-back loads
    load_word(1'b1, 6'd0, 8'h22, {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0});
    load_word(1'b1, 6'd63, 8'h33, {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7});
    check_macro(1'b1, 6'd0, "map 1 word 0");
    check_macro(1'b1, 6'd63, "map 1 word 63");
    write_part(1'b0, 6'd7, 3'd0, 32'h0BAD_0007, 1'b0, "serving map refused");

    // swap at once with no stripe open
    earlier = block_count;
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked");
    write_part(1'b0, 6'd9, 3'd0, 32'h0BAD_0009, 1'b0, "map 0 refused while the swap is pending");
    write_part(1'b1, 6'd9, 3'd0, 32'h0BAD_0009, 1'b0, "map 1 refused while the swap is pending");
    status_read(data);
    check(data[1] == 1'b1, "MAP_STATUS shows the swap pending");
    write_reg(SWAP, 32'h1, acked);
    check(!acked, "second swap refused while one is pending");
    wait_swap_done(1'b1);
    check(swap_count == 1 && block_count > earlier, "swap applied with the input blocked");
    write_part(1'b1, 6'd9, 3'd0, 32'h0BAD_0009, 1'b0, "map 1 now serves and is refused");

    // reads of the serving map
    @(negedge clk);
    send_beat(6'd5, 1'b0);
    check(map_word === expected_map[1][5], "beat reads map 1 word 5");
    send_beat(6'd0, 1'b0);
    check(map_word === expected_map[1][0], "beat reads map 1 word 0");
    send_beat(6'd63, 1'b0);
    check(map_word === expected_map[1][63], "beat reads map 1 word 63");
    check(stripe_open, "stripe open");

    // load the other map while the stripe runs, with the capture register holding a word
    @(negedge ring_clk);
    load_word(1'b0, 6'd9, 8'h44, {3'd3, 3'd5, 3'd7, 3'd1, 3'd0, 3'd2, 3'd4, 3'd6});
    check_macro(1'b0, 6'd9, "map 0 word 9 loaded during a stripe");
    check(map_word === expected_map[1][63], "capture register holds the beat's word");

    // swap pending until the stripe ends
    @(negedge ring_clk);
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked inside a stripe");
    repeat (30) @(negedge ring_clk);
    status_read(data);
    check(data[1:0] == 2'b11, "swap still pending inside the stripe");
    check(serve_map && swap_pending, "core keeps serving map 1");
    write_part(1'b0, 6'd10, 3'd0, 32'h0BAD_000A, 1'b0, "map write refused while the swap waits");
    @(negedge clk);
    send_beat(6'd0, 1'b0);
    check(map_word === expected_map[1][0], "beat inside the stripe reads map 1");
    send_beat(6'd63, 1'b1);
    check(map_word === expected_map[1][63], "stripe's last beat reads map 1");
    check(!serve_map, "swap applied at the stripe's last beat");
    send_beat(6'd9, 1'b0);
    check(map_word === expected_map[0][9], "next stripe's beat 9 reads map 0");
    wait_swap_done(1'b0);
    check(swap_count == 2, "two swaps");

    // a swap request with data bit 0 clear does nothing
    write_reg(SWAP, 32'h0, acked);
    check(acked, "swap write with bit 0 clear acked");
    repeat (10) @(negedge ring_clk);
    status_read(data);
    check(data[1:0] == 2'b00 && swap_count == 2, "no swap from bit 0 clear");

    // end the stripe, then swap back to map 1 at once
    @(negedge clk);
    send_beat(6'd63, 1'b1);
    check(!stripe_open, "stripe closed");
    @(negedge ring_clk);
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked between stripes");
    wait_swap_done(1'b1);

    // a word finished across a core reset lands in the map that is not serving
    @(negedge ring_clk);
    for (int n = 0; n < 7; n = n + 1) begin
      write_part(1'b0, 6'd20, n, part_value(1'b0, 6'd20, n, 8'h55), 1'b1, "map 0 part acked");
    end
    repeat (3) @(negedge ring_clk);
    check(u_map.part_mask == 8'h7F, "seven parts delivered to the core");
    rst_n = 1'b0;
    write_part(1'b0, 6'd20, 3'd7, part_value(1'b0, 6'd20, 3'd7, 8'h55), 1'b1, "last part acked as the core reset starts");
    repeat (4) @(negedge ring_clk);
    check(cmd_valid && !take, "core reset pauses the FIFO read side");
    status_read(data);
    check(data[4:3] == 2'b01, "MAP_STATUS shows the core in reset and no valid status");
    read_reg(CLAMP_X, acked, data);
    check(!acked, "mirror read refused while the core is in reset");
    write_part(1'b0, 6'd21, 3'd0, 32'h0BAD_0015, 1'b0, "map write refused while the core is in reset");
    write_reg(SWAP, 32'h1, acked);
    check(!acked, "swap refused while the core is in reset");
    repeat (6) @(negedge ring_clk);
    check(serve_map, "map 1 still serves during the core reset");
    @(negedge clk);
    pix_valid = 1'b1;
    rst_n = 1'b1;
    while (rst) begin
      @(posedge clk);
      #0.01;
    end
    earlier = accept_count;
    @(posedge clk);
    check(take, "waiting command taken in the first cycle after the core reset");
    #0.01;
    check(accept_count == earlier + 1, "beat accepted in the first cycle after the core reset");
    @(negedge clk);
    check(serve_map && map_word === expected_map[1][0], "map 1 still serves after the core reset");
    @(negedge clk);
    pix_valid = 1'b0;
    check_macro(1'b0, 6'd20, "map 0 word 20 written after the core reset");
    check(u_map.part_mask == 8'h00, "core gather state empty");
    wait_mirror(cycles);
    read_reg(CLAMP_X, acked, data);
    check(acked && data[27:0] <= status_count, "first mirror read after the core reset is fresh");
    status_valid_read(data);
    check(data[4:0] == 5'b10001, "MAP_STATUS shows map 1 serving after the core reset");

    // a core reset in the middle of a map load
    write_part(1'b0, 6'd30, 3'd0, part_value(1'b0, 6'd30, 3'd0, 8'h66), 1'b1, "part acked");
    write_part(1'b0, 6'd30, 3'd1, part_value(1'b0, 6'd30, 3'd1, 8'h66), 1'b1, "part acked");
    write_part(1'b0, 6'd30, 3'd2, part_value(1'b0, 6'd30, 3'd2, 8'h66), 1'b1, "part acked");
    write_part(1'b0, 6'd30, 3'd3, part_value(1'b0, 6'd30, 3'd3, 8'h66), 1'b1, "part acked");
    rst_n = 1'b0;
    write_part(1'b0, 6'd30, 3'd4, part_value(1'b0, 6'd30, 3'd4, 8'h66), 1'b1, "part acked as the core reset starts");
    write_part(1'b0, 6'd30, 3'd5, part_value(1'b0, 6'd30, 3'd5, 8'h66), 1'b1, "part acked before the ring sees the core reset");
    write_part(1'b0, 6'd30, 3'd6, part_value(1'b0, 6'd30, 3'd6, 8'h66), 1'b0, "part refused once the ring sees the core reset");
    repeat (8) @(negedge ring_clk);
    check(u_map.part_mask == 8'h0F, "parts 4 and 5 wait while the core is in reset");
    check(cmd_valid && !u_ring.fifo_empty, "two commands held in the FIFO");
    core_reset_off;
    repeat (10) @(negedge clk);
    check(u_map.part_mask == 8'h3F, "acked parts delivered after the release");
    @(negedge ring_clk);
    wait_mirror(cycles);
    status_valid_read(data);
    check(data[4:0] == 5'b10101, "MAP_STATUS keeps the partly gathered word through the core reset");
    write_part(1'b0, 6'd30, 3'd6, part_value(1'b0, 6'd30, 3'd6, 8'h66), 1'b1, "part acked after the refresh");
    write_part(1'b0, 6'd30, 3'd7, part_value(1'b0, 6'd30, 3'd7, 8'h66), 1'b1, "last part acked");
    check_macro(1'b0, 6'd30, "map 0 word 30 complete across the core reset");
    check(pushed.size() == 0, "every acked command delivered");

    // a swap pending in an open stripe takes effect as the core leaves a reset
    @(negedge clk);
    send_beat(6'd5, 1'b0);
    check(stripe_open, "stripe open");
    @(negedge ring_clk);
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked inside the stripe");
    repeat (10) @(negedge ring_clk);
    check(serve_map && swap_pending, "swap pending in the core");
    earlier = swap_count;
    core_reset_on;
    repeat (6) @(negedge ring_clk);
    check(serve_map && swap_pending, "core reset keeps the serving map and the pending swap");
    core_reset_off;
    while (rst) begin
      @(negedge clk);
    end
    @(negedge clk);
    #0.1;
    check(!serve_map && !swap_pending && swap_count == earlier + 1, "pending swap applied in the first cycle after the core reset");
    wait_swap_done(1'b0);

    // a swap pending in an open stripe is kept through a ring reset
    @(negedge clk);
    send_beat(6'd9, 1'b0);
    check(stripe_open, "stripe open");
    @(negedge ring_clk);
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked inside the stripe");
    repeat (10) @(negedge ring_clk);
    check(!serve_map && swap_pending, "swap pending in the core");
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (!ring_rst_n || ring_rst) begin
      @(negedge ring_clk);
    end
    status_read(data);
    check(data[4] == 1'b0 && data[1:0] == 2'b00, "MAP_STATUS bits 0, 1 and 4 read 0 before the refresh");
    wait_mirror(cycles);
    status_valid_read(data);
    check(data[4:0] == 5'b10010, "MAP_STATUS shows the swap still pending after the ring reset");
    check(!serve_map && swap_pending, "ring reset keeps the serving map and the pending swap");
    @(negedge clk);
    send_beat(6'd63, 1'b1);
    check(serve_map && !swap_pending, "swap kept through the ring reset applied at the stripe end");
    wait_swap_done(1'b1);

    // both resets together put map 0 in service and drop a partly gathered word
    for (int n = 0; n < 3; n = n + 1) begin
      write_part(1'b0, 6'd23, n, 32'h0BAD_0017, 1'b1, "map 0 part acked");
    end
    expected_map[0][23] = macro_word(1'b0, 6'd23);
    earlier = taken_count;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_reset_off;
    while (ring_rst || rst) begin
      @(negedge ring_clk);
    end
    check(!serve_map && !swap_pending, "both resets put map 0 in service");
    wait_mirror(cycles);
    status_valid_read(data);
    check(data[4:0] == 5'b10000, "MAP_STATUS after both resets");
    check(u_map.part_mask == 8'h00, "both resets clear the core gather state");
    check_macro(1'b0, 6'd23, "partly gathered word never written");

    // both resets together also drop a pending swap
    @(negedge clk);
    send_beat(6'd0, 1'b0);
    load_word(1'b1, 6'd24, 8'hAA, {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0});
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked inside the stripe");
    repeat (10) @(negedge ring_clk);
    check(!serve_map && swap_pending, "swap pending in the core");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_reset_off;
    while (ring_rst || rst) begin
      @(negedge ring_clk);
    end
    repeat (20) @(negedge clk);
    check(!serve_map && !swap_pending, "both resets drop the pending swap");
    wait_mirror(cycles);
    status_valid_read(data);
    check(data[4:0] == 5'b10000, "MAP_STATUS after both resets with a swap pending");

    // short core reset pulses at several ring phases
    // Reads in the two or three ring cycles before the ring can know of the pulse may still
    // return the old snapshot. Once a read has been refused, every acked read must come from
    // after the pulse, so its count cannot exceed the core's count since the release.
    for (int p = 0; p < 4; p = p + 1) begin
      integer refused;
      integer fresh;
      @(posedge ring_clk);
      #(1.3 + 2.6 * p);
      rst_n = 1'b0;
      #0.5;
      rst_n = 1'b1;
      refused = 0;
      fresh = 0;
      for (int n = 0; n < 40; n = n + 1) begin
        read_reg(CLAMP_X, acked, data);
        if (!acked) begin
          refused = refused + 1;
        end else if (data[27:0] <= status_count) begin
          fresh = fresh + 1;
        end else if (refused > 0) begin
          check(1'b0, "stale mirror read acked after a short core reset");
        end
      end
      check(refused > 0 && fresh > 0, "short core reset seen by the ring and mirror refreshed");
    end

    // core reset port timing
    check_core_reset_timing;
    repeat (3) @(negedge ring_clk);
    wait_mirror(cycles);

    // ring reset port timing
    check_ring_reset_timing;
    @(negedge ring_clk);
    wait_mirror(cycles);
    check_ring_reset_cleared;

    // short ring reset pulses at several phases, in the middle of map loads
    offsets[0] = 0.02;
    offsets[1] = 1.7;
    offsets[2] = 4.2;
    offsets[3] = 6.9;
    offsets[4] = 9.6;
    offsets[5] = 9.98;
    widths[0] = 0.2;
    widths[1] = 0.8;
    widths[2] = 2.5;
    widths[3] = 4.9;
    widths[4] = 0.5;
    widths[5] = 12.0;
    for (int p = 0; p < 6; p = p + 1) begin
      dropped_before = dropped_count;
      @(negedge ring_clk);

      // Odd passes hold the core in reset, so commands wait in the FIFO when the ring reset
      // arrives and must never come out.
      if (p % 2 == 1) begin
        rst_n = 1'b0;
      end
      fork
        begin
          repeat (2) @(negedge ring_clk);
          ring_pulse(offsets[p], widths[p]);
        end
      join_none
      for (int n = 0; n < 8 && !ring_rst; n = n + 1) begin
        write_reg(map_offset(1'b1, 6'd40 + p, n), part_value(1'b1, 6'd40 + p, n, 8'h77), acked);
      end
      while (!ring_rst) begin
        @(negedge ring_clk);
      end
      while (ring_rst) begin
        @(negedge ring_clk);
      end
      read_reg(12'h000, acked, data);
      check(acked && data == BLOCK_ID, "ID read in the first cycle after a ring reset pulse");
      read_reg(CLAMP_X, acked, data);
      check(!acked, "mirror read refused in the cycle after");
      if (p % 2 == 1) begin
        repeat (4) @(negedge ring_clk);
        core_reset_off;
        check(dropped_count > dropped_before, "commands waiting in the FIFO dropped");
      end
      @(negedge ring_clk);
      wait_mirror(cycles);
      check_ring_reset_cleared;
      load_word(1'b1, 6'd50 + p, 8'h88, {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0});
      check_macro(1'b1, 6'd50 + p, "word loaded after a ring reset pulse");
    end

    // core reset a few ring cycles after a ring reset, with map 1 serving
    // The core reset is one domain's alone, so map 1 keeps serving.
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked with no stripe open");
    wait_swap_done(1'b1);
    load_word(1'b0, 6'd0, 8'hC0, {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7});
    load_word(1'b0, 6'd63, 8'hC3, {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0});
    check_macro(1'b0, 6'd0, "map 0 word 0");
    check_macro(1'b0, 6'd63, "map 0 word 63");
    delays[0] = 4.0;
    delays[1] = 4.5;
    delays[2] = 5.2;
    delays[3] = 5.8;
    delays[4] = 6.3;
    delays[5] = 6.9;
    delays[6] = 7.5;
    delays[7] = 8.0;
    for (int p = 0; p < 8; p = p + 1) begin
      if (!serve_map) begin
        write_reg(SWAP, 32'h1, acked);
        check(acked, "swap acked with no stripe open");
        wait_swap_done(1'b1);
      end
      status_valid_read(data);
      check(data == 32'h11 && !stripe_open, "MAP_STATUS reads 0x11 before the ring reset");
      ring_then_core_reset(delays[p], 1'b0, 1'b1);
      send_beat(6'd63, 1'b1);
    end

    // resets whose in-reset periods overlap
    // They put map 0 in service when map 1 serves, and drop a swap to map 1 that is pending.
    if (!serve_map) begin
      write_reg(SWAP, 32'h1, acked);
      check(acked, "swap acked with no stripe open");
      wait_swap_done(1'b1);
    end
    ring_then_core_reset(1.0, 1'b1, 1'b0);
    write_reg(SWAP, 32'h1, acked);
    check(acked, "swap acked inside the stripe");
    repeat (10) @(negedge ring_clk);
    check(!serve_map && swap_pending && stripe_open, "swap to map 1 pending in the core");
    ring_then_core_reset(3.0, 1'b1, 1'b0);
    send_beat(6'd63, 1'b1);

    // swap acked just before a stripe's last beat, next stripe back to back
    // The ack-to-accept distance runs from 0.3 to 4.05 core cycles in quarter steps.
    for (int p = 0; p < 16; p = p + 1) begin
      swap_before_stripe_end(0.3 + 0.25 * p);
    end

    // short core reset inside the turnaround after a stripe's last beat
    // rst rises at the edge that accepts the last beat or up to three edges later.
    for (int p = 0; p < 4; p = p + 1) begin
      reset_in_turnaround(p);
    end

    // final state
    repeat (20) @(negedge ring_clk);
    check(pushed.size() == 0, "no command left in flight");
    $display("ring_map_tb: %0d commands taken, %0d dropped by ring resets, %0d swaps", taken_count, dropped_count, swap_count);
    $display("ring_map_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ring_map_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("ring_map_tb: watchdog expired");
    $finish;
  end

endmodule
