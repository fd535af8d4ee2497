// Pixel-to-bank latency and port behaviour in reset, on the whole block
`timescale 1ns/1ps

module latency_tb;

  localparam [3:0] NODE = 4'h5;
  localparam integer LATENCY = 13;
  localparam integer LATENCY_LIMIT = 14;

  // Every beam lands +0.25 px in x and +0.5 px in y, so each beat writes two rows of different parity
  // in one pass and never meets a bank conflict.
  localparam [15:0] OFFSET_X = 16'd1024;
  localparam [15:0] OFFSET_Y = 16'd2048;

  // The ID of the release under test, release 1.0's unless +block_id gives another
  logic [31:0] block_id;

  initial begin
    if (!$value$plusargs("block_id=%h", block_id))
      block_id = 32'h5052_4D01;
  end

  // clocks
  real period_ns;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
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
  reg out_ready;
  wire [79:0] out_dose;
  wire out_row_last;
  wire out_stripe_last;

  reg trace_valid = 1'b0;
  wire trace_ready;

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
    .trace_x(16'd0),
    .trace_y(16'd0),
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

  // Probes inside the block
  wire core_reset = dut.rst;
  wire ring_reset = dut.ring_rst;
  wire full_hold = dut.hold;
  wire conflict_hold = dut.chold;
  wire [7:0] bank_write = {
    dut.g_bank[7].u_bank.u_ram.u_macro.wen_in,
    dut.g_bank[6].u_bank.u_ram.u_macro.wen_in,
    dut.g_bank[5].u_bank.u_ram.u_macro.wen_in,
    dut.g_bank[4].u_bank.u_ram.u_macro.wen_in,
    dut.g_bank[3].u_bank.u_ram.u_macro.wen_in,
    dut.g_bank[2].u_bank.u_ram.u_macro.wen_in,
    dut.g_bank[1].u_bank.u_ram.u_macro.wen_in,
    dut.g_bank[0].u_bank.u_ram.u_macro.wen_in
  };

  // No transfer into logic in reset
  always @(posedge clk) begin
    if (core_reset && pix_valid && pix_ready)
      fail("pixel beat accepted while the core is in reset");
    if (core_reset && trace_valid && trace_ready)
      fail("trace sample accepted while the core is in reset");
    if (core_reset && out_valid && out_ready)
      fail("output beat sent while the core is in reset");
  end

  always @(posedge ring_clk) begin
    if (ring_reset && ring_out_valid)
      fail("ring frame passed on while the ring is in reset");
  end

  // Latency of every beat
  // Every beat writes, and writes leave the banks in the order that the beats came in, so each edge
  // with a bank write closes the oldest beat in flight. Its latency must be LATENCY edges plus the
  // edges that it spent under a full hold, and a beat that met no hold is the case that the
  // requirement limits.
  integer accept_edge [$];
  integer held_edges [$];
  integer edge_count = 0;
  integer beats_measured = 0;
  integer beats_unheld = 0;
  integer longest_unheld = 0;

  always @(posedge clk) begin : latency_check
    integer index;
    integer latency;

    edge_count = edge_count + 1;

    if (conflict_hold)
      fail("conflict hold in a run built to have none");

    if (full_hold) begin
      for (index = 0; index < held_edges.size(); index = index + 1)
        held_edges[index] = held_edges[index] + 1;
    end

    if (bank_write != 8'd0) begin
      if (accept_edge.size() == 0) begin
        fail($sformatf("edge %0d: bank write %b with no beat in flight", edge_count, bank_write));
      end else begin
        latency = edge_count - accept_edge[0];
        beats_measured = beats_measured + 1;
        if (held_edges[0] == 0) begin
          beats_unheld = beats_unheld + 1;
          if (latency > longest_unheld)
            longest_unheld = latency;
        end
        if (latency != LATENCY + held_edges[0])
          fail($sformatf("edge %0d: latency %0d with %0d held edges", edge_count, latency, held_edges[0]));
        void'(accept_edge.pop_front());
        void'(held_edges.pop_front());
      end
    end

    if (accept_edge.size() > 0 && edge_count - accept_edge[0] - held_edges[0] > LATENCY) begin
      fail($sformatf("edge %0d: no bank write for the beat accepted at edge %0d", edge_count, accept_edge[0]));
      void'(accept_edge.pop_front());
      void'(held_edges.pop_front());
    end

    // Beats still inside the block when the reset acts are lost.
    if (core_reset) begin
      accept_edge.delete();
      held_edges.delete();
    end

    if (pix_valid && pix_ready) begin
      accept_edge.push_back(edge_count);
      held_edges.push_back(0);
    end
  end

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

  task automatic ring_write(input [11:0] offset, input [31:0] data);
    bit acked;
    reg [31:0] read_data;
    integer tries;
    tries = 0;
    acked = 1'b0;
    while (!acked && tries < 1000) begin
      ring_frame(1'b1, offset, data, acked, read_data);
      tries = tries + 1;
    end
    if (!acked)
      fail($sformatf("ring write to 0x%03h never acknowledged", offset));
  endtask

  task automatic ring_read(input [11:0] offset, output [31:0] data);
    bit acked;
    integer tries;
    tries = 0;
    acked = 1'b0;
    while (!acked && tries < 1000) begin
      ring_frame(1'b0, offset, 32'd0, acked, data);
      tries = tries + 1;
    end
    if (!acked)
      fail($sformatf("ring read of 0x%03h never acknowledged", offset));
  endtask

  task automatic load_map(input bit map);
    integer word;
    integer part;
    for (word = 0; word < 64; word = word + 1)
      for (part = 0; part < 8; part = part + 1)
        ring_write({1'b1, map, 1'b0, word[5:0], part[2:0]}, {OFFSET_Y, OFFSET_X});
  endtask

  // Pixel source
  // Beats carry nonzero doses in every lane, so every beat writes. The beat counter follows the
  // block's own, which a core reset sets back to the first beat of a row.
  integer beat = 0;
  integer rows_left = 0;
  integer beat_gap = 0;
  integer gap_left = 0;
  bit streaming = 1'b0;

  task automatic next_beat();
    integer lane;
    for (lane = 0; lane < 8; lane = lane + 1)
      pix_dose[8*lane +: 8] = 8'd1 + 8'($urandom_range(0, 254));
    pix_row_last = (beat % 64) == 63;
    pix_stripe_last = pix_row_last && rows_left == 1;
  endtask

  always @(negedge clk) begin
    if (core_reset) begin
      beat = 0;
      gap_left = 0;
    end
    pix_valid = streaming && rows_left > 0 && gap_left == 0;
    if (pix_valid)
      next_beat();
  end

  always @(posedge clk) begin
    if (pix_valid && pix_ready) begin
      beat = beat + 1;
      gap_left = beat_gap;
      if (beat % 64 == 0)
        rows_left = rows_left - 1;
    end else if (gap_left > 0) begin
      gap_left = gap_left - 1;
    end
  end

  task automatic send_stripe(input integer rows, input integer gap);
    beat = 0;
    beat_gap = gap;
    rows_left = rows;
    streaming = 1'b1;
    wait (rows_left == 0);
    streaming = 1'b0;
  endtask

  // Output side
  // With throttle set, out_ready drops in about one cycle in three, which holds the beats in flight.
  integer rows_out = 0;
  integer stripes_out = 0;
  bit throttle = 1'b0;

  always @(negedge clk)
    out_ready = !throttle || $urandom_range(0, 2) != 0;

  always @(posedge clk) begin
    if (out_valid && out_ready && out_row_last)
      rows_out = rows_out + 1;
    if (out_valid && out_ready && out_stripe_last)
      stripes_out = stripes_out + 1;
  end

  task automatic expect_rows(input integer rows, input integer stripes);
    integer waited;
    waited = 0;
    while ((rows_out < rows || stripes_out < stripes) && waited < 2000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (rows_out != rows || stripes_out != stripes)
      fail($sformatf("%0d rows in %0d stripes out, expected %0d in %0d", rows_out, stripes_out, rows, stripes));
  endtask

  // First transfers after a core reset
  bit check_first_core = 1'b0;
  bit was_in_reset = 1'b0;

  always @(posedge clk) begin
    if (check_first_core && was_in_reset && !core_reset) begin
      if (!(pix_valid && pix_ready))
        fail("no pixel beat accepted in the first cycle after the core reset");
      if (!(trace_valid && trace_ready))
        fail("no trace sample accepted in the first cycle after the core reset");
      check_first_core = 1'b0;
    end
    was_in_reset = core_reset;
  end

  // Ring traffic across a ring reset
  // A read of ID is offered in every ring cycle. In the first cycle after the reset ends it must be
  // passed on and served.
  bit ring_polling = 1'b0;
  bit ring_was_in_reset = 1'b0;
  bit ring_first_pending = 1'b0;
  integer ring_first_checks = 0;

  always @(negedge ring_clk) begin
    if (ring_first_pending) begin
      if (!(ring_out_valid && ring_out_ack && ring_out_data == block_id))
        fail("ID read in the first ring cycle after the ring reset not served");
      ring_first_checks = ring_first_checks + 1;
      ring_first_pending = 1'b0;
    end
    if (ring_polling) begin
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_addr = {NODE, 12'h000};
      ring_in_data = 32'd0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_polling && ring_was_in_reset && !ring_reset)
      ring_first_pending = 1'b1;
    ring_was_in_reset = ring_reset;
  end

  // Sequence
  initial begin : run
    reg [31:0] status;

    // Both resets from time 0, with rst_n held six ring cycles so that the core sees both at
    // once. Map 1 is then loaded and swapped in, and keeps serving through the core reset below.
    #20;
    ring_rst_n = 1'b1;
    #40;
    rst_n = 1'b1;
    trace_valid = 1'b1;
    load_map(1'b1);
    ring_write(12'h002, 32'd1);
    status = 32'd0;
    while (status[4:0] != 5'b10001)
      ring_read(12'h001, status);

    // Isolated beats, one row of them
    send_stripe(1, 20);
    expect_rows(1, 1);

    // Back-to-back rows
    send_stripe(5, 0);
    expect_rows(6, 2);
    if (beats_unheld < 384)
      fail($sformatf("only %0d beats measured without a hold", beats_unheld));

    // Core reset in mid-stripe, asserted 0.2 ns before an edge and released off the edge. The
    // source keeps offering beats throughout, and after the reset it sends a new stripe of three
    // rows from its first beat.
    fork
      send_stripe(4, 0);
      begin
        repeat (100) @(posedge clk);
        #(period_ns - 0.2);
        rst_n = 1'b0;
        wait (core_reset);
        rows_out = 0;
        stripes_out = 0;
        rows_left = 3;
        repeat (3) @(posedge clk);
        #0.3;
        check_first_core = 1'b1;
        rst_n = 1'b1;
      end
    join
    expect_rows(3, 1);
    if (check_first_core)
      fail("the first cycle after the core reset was not checked");

    // A 3 ns ring reset in the middle of ring and pixel traffic, with backpressure
    rows_out = 0;
    stripes_out = 0;
    ring_polling = 1'b1;
    throttle = 1'b1;
    fork
      send_stripe(6, 0);
      begin
        repeat (20) @(posedge ring_clk);
        #2.1;
        ring_rst_n = 1'b0;
        #3;
        ring_rst_n = 1'b1;
        repeat (10) @(posedge ring_clk);
      end
    join
    ring_polling = 1'b0;
    throttle = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    expect_rows(6, 1);
    if (ring_first_checks != 1)
      fail("the first ring cycle after the ring reset was not checked");

    repeat (20) @(posedge clk);
    $display("latency: %0d beats measured, %0d without a hold, longest %0d edges (limit %0d)", beats_measured, beats_unheld, longest_unheld, LATENCY_LIMIT);
    if (beats_measured - beats_unheld < 50)
      fail("too few held beats to check the latency under a hold");
    if (longest_unheld > LATENCY_LIMIT)
      fail("latency above the limit");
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
