// Calibration maps in ping-pong: the map loader fills the map that is not serving, and the
// serving map is read for every accepted beat.
//
// Ring commands bring one 32-bit part at a time. We gather the eight parts of a word and write
// it whole in the cycle after its last part. A swap waits in swap_pending until no stripe is
// open, or until the edge that accepts the stripe's last beat, and the map word of a beat is
// kept in a capture register for as long as stage 1 holds it.
module prm_map (
  input          clk,
  input          rst,
  input          scan_en,
  input          map_rd,
  input  [5:0]   map_rd_word,
  output [255:0] map_word,
  input          stripe_open,
  input          accept_stripe_end,
  output         map_block,
  output         serve_map,
  output         swap_pending,
  input          cmd_valid,
  output         cmd_ready,
  input          cmd_swap,
  input          cmd_map,
  input  [5:0]   cmd_word,
  input  [2:0]   cmd_part,
  input  [31:0]  cmd_data,
  input          ring_rst_seen,
  input          ring_rst_core
);

  // command intake
  // The read side of the ring FIFO pauses while the core is in reset, and waiting commands
  // are taken after the release.
  assign cmd_ready = !rst && !ring_rst_seen;

  wire take = cmd_valid && cmd_ready;
  wire take_part = take && !cmd_swap;
  wire take_swap = take && cmd_swap;

  // word gather
  reg  [7:0]   part_mask;
  reg          gather_map;
  reg  [5:0]   gather_word;
  wire [255:0] gather_data;
  reg          write_pending;

  wire [7:0] part_bit = 8'b1 << cmd_part;
  wire [7:0] mask_next = part_mask | part_bit;
  wire       word_done = &mask_next;

  always @(posedge clk) begin
    if (ring_rst_seen) begin
      part_mask <= 8'h00;
      write_pending <= 1'b0;
    end else if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= take_part && word_done;
      if (take_part) begin
        part_mask <= word_done ? 8'h00 : mask_next;
      end
    end
  end

  wire gather_gclk;

  prm_clock_gate u_cg_gather (
    .clk     (clk),
    .en      (take_part),
    .test_en (scan_en),
    .gclk    (gather_gclk)
  );

  always @(posedge gather_gclk) begin
    gather_map <= cmd_map;
    gather_word <= cmd_word;
  end

  // one gate a part, so the other parts need no hold multiplexers
  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_part
      reg  [31:0] value;
      wire        part_gclk;

      prm_clock_gate u_cg_part (
        .clk     (clk),
        .en      (take_part && (cmd_part == part)),
        .test_en (scan_en),
        .gclk    (part_gclk)
      );

      always @(posedge part_gclk) begin
        value <= cmd_data;
      end

      assign gather_data[32*part +: 32] = value;
    end
  endgenerate

  // serving map and swap
  reg serve_q;
  reg pending_q;

  wire swap_now = pending_q && (!stripe_open || accept_stripe_end);

  // The serving map is control state written over the ring, so a reset of either domain alone
  // keeps it, and a swap already taken still happens. Only both resets together, as at power-up,
  // put map 0 in service with no swap pending. Both means that the two in-reset periods overlap,
  // with the ring's taken through its synchronizer, not the FIFO handshake's longer level.
  wire both_in_reset = rst && ring_rst_core;

  always @(posedge clk) begin
    if (both_in_reset) begin
      serve_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (!rst) begin
      if (swap_now) begin
        serve_q <= !serve_q;
      end
      if (take_swap) begin
        pending_q <= 1'b1;
      end else if (swap_now) begin
        pending_q <= 1'b0;
      end
    end
  end

  assign serve_map = serve_q;
  assign swap_pending = pending_q;

  assign map_block = pending_q && !stripe_open;

  // macro ports
  wire write0 = write_pending && !gather_map;
  wire write1 = write_pending && gather_map;
  wire read0 = map_rd && !serve_q;
  wire read1 = map_rd && serve_q;

  wire [255:0] rdata0;
  wire [255:0] rdata1;

  prm_map_ram u_map0 (
    .clk   (clk),
    .ce    (read0 || write0),
    .we    (write0),
    .addr  (write0 ? gather_word : map_rd_word),
    .wdata (gather_data),
    .rdata (rdata0)
  );

  prm_map_ram u_map1 (
    .clk   (clk),
    .ce    (read1 || write1),
    .we    (write1),
    .addr  (write1 ? gather_word : map_rd_word),
    .wdata (gather_data),
    .rdata (rdata1)
  );

  // read capture
  reg         read_last;
  reg         read_map;
  reg [255:0] map_capture;

  always @(posedge clk) begin
    read_last <= map_rd;
    read_map <= serve_q;
  end

  wire [255:0] read_data = read_map ? rdata1 : rdata0;

  wire capture_gclk;

  prm_clock_gate u_cg_capture (
    .clk     (clk),
    .en      (read_last),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always @(posedge capture_gclk) begin
    map_capture <= read_data;
  end

  assign map_word = read_last ? read_data : map_capture;

endmodule
