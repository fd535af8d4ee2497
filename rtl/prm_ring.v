// Register ring node with the block's registers, and both crossings between ring_clk and clk.
//
// Every frame passes through one register stage. We ack a frame for this node when we take a
// write or supply read data. Map parts and swap requests cross to the core through a
// four-entry FIFO with Gray pointers, and the core counters come back as a snapshot that a
// toggle handshake refreshes every few ring cycles. The ring side keeps its own view of the
// gather and swap state, so every ack is decided within one ring cycle.
module prm_ring (
  input          ring_clk,
  input          ring_rst,
  input  [3:0]   ring_node_id,
  input          ring_in_valid,
  input          ring_in_write,
  input          ring_in_ack,
  input  [15:0]  ring_in_addr,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output         ring_out_write,
  output         ring_out_ack,
  output [15:0]  ring_out_addr,
  output [31:0]  ring_out_data,
  input          clk,
  input          rst,
  input          scan_en,
  output         cmd_valid,
  input          cmd_ready,
  output         cmd_swap,
  output         cmd_map,
  output [5:0]   cmd_word,
  output [2:0]   cmd_part,
  output [31:0]  cmd_data,
  input  [287:0] status,
  input          serve_map,
  input          swap_pending,
  output         ring_rst_seen,
  output         ring_rst_core
);

  localparam [31:0] BLOCK_ID = 32'h5052_4D01;

  // ---------------------------------------------------------------- ring_clk domain

  // reset handshake, ring side
  // A ring reset first halts the write side and raises fifo_req. Only when the core side
  // reports that its read side is held (core_seen) do we clear the write pointer, and the
  // request drops one ring cycle later, so the core side never leaves reset while its
  // synchronizer still shows the old pointer. The ring side runs again once core_seen falls.
  reg  fifo_req;
  reg  fifo_cleared;
  wire core_seen;

  wire side_clear = fifo_req && !fifo_cleared && core_seen;
  wire ring_hold = ring_rst || fifo_req || fifo_cleared;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      fifo_req <= 1'b1;
      fifo_cleared <= 1'b0;
    end else if (side_clear) begin
      fifo_cleared <= 1'b1;
    end else if (fifo_req && fifo_cleared) begin
      fifo_req <= 1'b0;
    end else if (fifo_cleared && !core_seen) begin
      fifo_cleared <= 1'b0;
    end
  end

  // synchronizers into ring_clk
  wire       core_in_reset;
  wire       mirror_ack;
  wire [2:0] rd_gray_ring;
  reg        core_reset_flag;
  reg        core_fifo_rst;
  reg        mirror_ack_q;
  reg  [2:0] rd_gray;

  prm_sync u_sync_core_reset (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_reset_flag),
    .q   (core_in_reset)
  );

  prm_sync u_sync_seen (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_fifo_rst),
    .q   (core_seen)
  );

  prm_sync u_sync_mirror_ack (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (mirror_ack_q),
    .q   (mirror_ack)
  );

  prm_sync #(.WIDTH(3)) u_sync_rd_gray (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (rd_gray),
    .q   (rd_gray_ring)
  );

  // status mirror, ring side
  // A round starts by toggling mirror_req and ends when the core's toggle comes back, which
  // is when the held snapshot is copied. A round that saw the core in reset does not count
  // as a refresh, so mirror reads stay unacked until a round that began after the release.
  // The first round after a ring reset ends at once and is dirty, because mirror_dirty
  // resets to 1.
  reg         mirror_req;
  reg         mirror_dirty;
  reg         mirror_valid;
  reg [287:0] mirror;
  reg         snap_serve;
  reg         snap_pending;
  reg         snap_taken;
  reg [290:0] snapshot;

  wire mirror_done = (mirror_ack == mirror_req);

  always @(posedge ring_clk) begin
    if (ring_hold) begin
      mirror_req <= 1'b0;
      mirror_dirty <= 1'b1;
      mirror_valid <= 1'b0;
      snap_serve <= 1'b0;
      snap_pending <= 1'b0;
      snap_taken <= 1'b0;
    end else begin
      if (mirror_done) begin
        mirror_req <= !mirror_req;
      end
      mirror_dirty <= mirror_done ? core_in_reset : (mirror_dirty || core_in_reset);
      if (core_in_reset) begin
        mirror_valid <= 1'b0;
      end else if (mirror_done) begin
        mirror_valid <= !mirror_dirty;
      end
      // A dirty round may carry a snapshot from before either reset, or from power-up, so
      // only a clean round updates the swap state and the serving map.
      if (mirror_done && !mirror_dirty && !core_in_reset) begin
        snap_taken <= snapshot[290];
        snap_pending <= snapshot[289];
        snap_serve <= snapshot[288];
      end
    end
  end

  wire mirror_gclk;

  prm_clock_gate u_cg_mirror (
    .clk     (ring_clk),
    .en      (mirror_done),
    .test_en (scan_en),
    .gclk    (mirror_gclk)
  );

  always @(posedge mirror_gclk) begin
    mirror <= snapshot[287:0];
  end

  // frame decode
  wire        frame_here = !ring_rst && ring_in_valid && !ring_in_ack && (ring_in_addr[15:12] == ring_node_id);
  wire [11:0] offset = ring_in_addr[11:0];
  wire        read_frame = frame_here && !ring_in_write;
  wire        write_frame = frame_here && ring_in_write;

  wire       read_id = read_frame && (offset == 12'h000);
  wire       read_status = read_frame && (offset == 12'h001);
  wire       read_mirror = read_frame && (offset[11:4] == 8'h01) && (offset[3:0] <= 4'h8);
  wire       write_swap = write_frame && (offset == 12'h002);
  wire       write_map = write_frame && offset[11] && !offset[9];
  wire       part_map = offset[10];
  wire [5:0] part_word = offset[8:3];
  wire [2:0] part_index = offset[2:0];

  // gather and swap state, ring view
  reg  [7:0] gather_mask;
  reg        gather_map;
  reg  [5:0] gather_word;
  reg        swap_sent;
  reg  [2:0] wr_bin;
  reg  [2:0] wr_gray;

  // The read side stops only for a core reset, which the ring learns of within three ring
  // cycles, so the FIFO does not fill in normal operation. The full check still guards it.
  wire fifo_full = (wr_gray == {~rd_gray_ring[2:1], rd_gray_ring[0]});
  wire mirror_ok = mirror_valid && !core_in_reset;
  wire link_ok = mirror_ok && !fifo_full;
  wire swap_busy = (swap_sent != snap_taken) || snap_pending;
  wire gather_busy = |gather_mask;
  wire same_word = (gather_map == part_map) && (gather_word == part_word);

  // ack rules
  // Commands also wait for a refreshed mirror after either reset, because the serving map
  // and the swap state reach the ring only through the snapshot.
  wire swap_ack = write_swap && link_ok && !swap_busy && !gather_busy;
  wire map_ack = write_map && link_ok && !swap_busy && (part_map != snap_serve) && (!gather_busy || same_word);
  wire read_ack = read_id || read_status || (read_mirror && mirror_ok);
  wire frame_ack = read_ack || swap_ack || map_ack;
  wire push_swap = swap_ack && ring_in_data[0];
  wire push = map_ack || push_swap;

  wire [7:0] gather_next = gather_mask | (8'b1 << part_index);

  always @(posedge ring_clk) begin
    if (ring_hold) begin
      gather_mask <= 8'h00;
      swap_sent <= 1'b0;
    end else begin
      if (map_ack) begin
        gather_mask <= (&gather_next) ? 8'h00 : gather_next;
      end
      if (push_swap) begin
        swap_sent <= !swap_sent;
      end
    end
  end

  wire gather_gclk;

  prm_clock_gate u_cg_gather (
    .clk     (ring_clk),
    .en      (map_ack),
    .test_en (scan_en),
    .gclk    (gather_gclk)
  );

  always @(posedge gather_gclk) begin
    gather_map <= part_map;
    gather_word <= part_word;
  end

  // FIFO write side
  wire [171:0] fifo_words;
  wire [42:0]  push_word = {push_swap, part_map, part_word, part_index, ring_in_data};
  wire [2:0]   wr_next = wr_bin + 3'd1;

  always @(posedge ring_clk) begin
    if (side_clear) begin
      wr_bin <= 3'd0;
      wr_gray <= 3'd0;
    end else if (push) begin
      wr_bin <= wr_next;
      wr_gray <= wr_next ^ (wr_next >> 1);
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      reg  [42:0] word;
      wire        entry_gclk;

      prm_clock_gate u_cg_entry (
        .clk     (ring_clk),
        .en      (push && (wr_bin[1:0] == entry)),
        .test_en (scan_en),
        .gclk    (entry_gclk)
      );

      always @(posedge entry_gclk) begin
        word <= push_word;
      end

      assign fifo_words[43*entry +: 43] = word;
    end
  endgenerate

  // read data
  reg [31:0] mirror_word;

  always @(*) begin
    case (offset[3:0])
      4'h0:    mirror_word = mirror[31:0];
      4'h1:    mirror_word = mirror[63:32];
      4'h2:    mirror_word = mirror[95:64];
      4'h3:    mirror_word = mirror[127:96];
      4'h4:    mirror_word = mirror[159:128];
      4'h5:    mirror_word = mirror[191:160];
      4'h6:    mirror_word = mirror[223:192];
      4'h7:    mirror_word = mirror[255:224];
      default: mirror_word = mirror[287:256];
    endcase
  end

  // The serving map and the swap state are only known from a refresh, so they read 0 until one.
  wire [31:0] map_status = {27'd0, mirror_ok, core_in_reset, gather_busy, swap_busy && mirror_ok, snap_serve && mirror_ok};
  wire [31:0] read_data = read_id ? BLOCK_ID : (read_status ? map_status : mirror_word);

  // pass-through stage
  reg        out_valid_q;
  reg        out_write_q;
  reg        out_ack_q;
  reg [15:0] out_addr_q;
  reg [31:0] out_data_q;

  always @(posedge ring_clk) begin
    out_valid_q <= ring_in_valid && !ring_rst;
  end

  wire frame_gclk;

  prm_clock_gate u_cg_frame (
    .clk     (ring_clk),
    .en      (ring_in_valid),
    .test_en (scan_en),
    .gclk    (frame_gclk)
  );

  always @(posedge frame_gclk) begin
    out_addr_q <= ring_in_addr;
    out_data_q <= read_ack ? read_data : ring_in_data;
  end

  // write and ack are control outputs, so they are reset and never unknown
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      out_write_q <= 1'b0;
      out_ack_q <= 1'b0;
    end else if (ring_in_valid) begin
      out_write_q <= ring_in_write;
      out_ack_q <= ring_in_ack || frame_ack;
    end
  end

  // The frame registered at the edge that asserts ring_rst must not leave the node, so the
  // valid output is also gated by ring_rst itself.
  assign ring_out_valid = out_valid_q && !ring_rst;
  assign ring_out_write = out_write_q;
  assign ring_out_ack = out_ack_q;
  assign ring_out_addr = out_addr_q;
  assign ring_out_data = out_data_q;

  // ---------------------------------------------------------------- clk domain

  // synchronizers into clk
  // They have no reset, because the core side must answer a ring reset even while the core
  // itself is in reset.
  wire       reset_seen_core;
  wire       req_core;
  wire       mirror_req_core;
  wire [2:0] wr_gray_core;

  prm_sync u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (fifo_req),
    .q   (req_core)
  );

  prm_sync u_sync_mirror_req (
    .clk (clk),
    .rst (1'b0),
    .d   (mirror_req),
    .q   (mirror_req_core)
  );

  prm_sync #(.WIDTH(3)) u_sync_wr_gray (
    .clk (clk),
    .rst (1'b0),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  prm_sync u_sync_reset_seen (
    .clk (clk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (reset_seen_core)
  );

  // The serving map's rule for both resets reads the ring reset itself. The handshake level
  // core_fifo_rst stays up for some ring cycles after the ring reset has ended, so a core reset
  // in that time would be taken for both.
  prm_sync u_sync_ring_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_rst_core)
  );

  // core reset indication
  // A core reset can be shorter than a ring cycle, so its flag stays up until the ring side
  // has shown that it saw it.
  always @(posedge clk) begin
    if (rst) begin
      core_reset_flag <= 1'b1;
    end else if (reset_seen_core) begin
      core_reset_flag <= 1'b0;
    end
  end

  // reset handshake, core side
  always @(posedge clk) begin
    core_fifo_rst <= req_core;
  end

  assign ring_rst_seen = core_fifo_rst;

  // FIFO read side
  // The core reset leaves the pointers and the output register alone, so commands acked
  // before it are delivered after the release.
  reg  [2:0]  rd_bin;
  reg         cmd_valid_q;
  reg  [42:0] cmd_q;
  reg         swap_taken;

  wire [2:0] rd_next = rd_bin + 3'd1;
  wire       fifo_empty = (rd_gray == wr_gray_core);
  wire       pop = !core_fifo_rst && !fifo_empty && (!cmd_valid_q || cmd_ready);
  wire       take = cmd_valid_q && cmd_ready;

  always @(posedge clk) begin
    if (core_fifo_rst) begin
      rd_bin <= 3'd0;
      rd_gray <= 3'd0;
      cmd_valid_q <= 1'b0;
      swap_taken <= 1'b0;
    end else begin
      if (pop) begin
        rd_bin <= rd_next;
        rd_gray <= rd_next ^ (rd_next >> 1);
      end
      if (pop) begin
        cmd_valid_q <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid_q <= 1'b0;
      end
      if (take && cmd_q[42]) begin
        swap_taken <= !swap_taken;
      end
    end
  end

  wire cmd_gclk;

  prm_clock_gate u_cg_cmd (
    .clk     (clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (cmd_gclk)
  );

  always @(posedge cmd_gclk) begin
    cmd_q <= fifo_words[43*rd_bin[1:0] +: 43];
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_swap = cmd_q[42];
  assign cmd_map = cmd_q[41];
  assign cmd_word = cmd_q[40:35];
  assign cmd_part = cmd_q[34:32];
  assign cmd_data = cmd_q[31:0];

  // status mirror, core side
  wire capture = !core_fifo_rst && (mirror_req_core != mirror_ack_q);

  always @(posedge clk) begin
    if (core_fifo_rst) begin
      mirror_ack_q <= 1'b0;
    end else begin
      mirror_ack_q <= mirror_req_core;
    end
  end

  wire snapshot_gclk;

  prm_clock_gate u_cg_snapshot (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always @(posedge snapshot_gclk) begin
    snapshot <= {swap_taken, swap_pending, serve_map, status};
  end

endmodule
