// Berneray-PRM pixel remapper, one channel
module prm #(
  parameter LANES = 8
) (
  input clk,
  input rst_n,

  input pix_valid,
  output pix_ready,
  input [63:0] pix_dose,
  input pix_row_last,
  input pix_stripe_last,

  output out_valid,
  input out_ready,
  output [79:0] out_dose,
  output out_row_last,
  output out_stripe_last,

  input trace_valid,
  output trace_ready,
  input [15:0] trace_x,
  input [15:0] trace_y,

  input ring_clk,
  input ring_rst_n,
  input [3:0] ring_node_id,
  input ring_in_valid,
  input ring_in_write,
  input ring_in_ack,
  input [15:0] ring_in_addr,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output ring_out_write,
  output ring_out_ack,
  output [15:0] ring_out_addr,
  output [31:0] ring_out_data,

  input scan_en,
  input test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0] scan_out
);

  // Scan chains are stitched in the layout, which drives scan_out from the
  // last flop of each chain and reads scan_in there.
  assign scan_out = 16'd0;

  // Resets
  wire rst;
  wire ring_rst;

  prm_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  prm_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

  // Holds
  wire hold;
  wire hold_merge;
  wire hold_north;
  wire hold_south;
  wire chold;

  // Input stage and tags
  wire map_block;
  wire map_rd;
  wire [5:0] map_rd_word;
  wire stripe_open;
  wire accept_stripe_end;
  wire s1n_valid;
  wire s1n_first;
  wire [11:0] s1n_row_id;
  wire s1_valid;
  wire [63:0] s1_dose;
  wire s1_first;
  wire s1_srow0;
  wire s1_move;
  wire v2;
  wire v3;
  wire v4;
  wire v5;
  wire v6;
  wire t7_valid;
  wire [5:0] t7_k;
  wire [11:0] t7_row_id;
  wire t7_row_last;
  wire t7_stripe_last;
  wire t7_srow0;
  wire t7_srow1;
  wire k0_6;
  wire k63_6;
  wire srow0_6;
  wire srow1_6;
  wire mark_err;

  prm_input u_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_dose(pix_dose),
    .pix_row_last(pix_row_last),
    .pix_stripe_last(pix_stripe_last),
    .hold(hold),
    .chold(chold),
    .map_block(map_block),
    .map_rd(map_rd),
    .map_rd_word(map_rd_word),
    .stripe_open(stripe_open),
    .accept_stripe_end(accept_stripe_end),
    .s1n_valid(s1n_valid),
    .s1n_first(s1n_first),
    .s1n_row_id(s1n_row_id),
    .s1_valid(s1_valid),
    .s1_dose(s1_dose),
    .s1_first(s1_first),
    .s1_srow0(s1_srow0),
    .s1_move(s1_move),
    .v2(v2),
    .v3(v3),
    .v4(v4),
    .v5(v5),
    .v6(v6),
    .t7_valid(t7_valid),
    .t7_k(t7_k),
    .t7_row_id(t7_row_id),
    .t7_row_first(),
    .t7_row_last(t7_row_last),
    .t7_stripe_last(t7_stripe_last),
    .t7_srow0(t7_srow0),
    .t7_srow1(t7_srow1),
    .k0_6(k0_6),
    .k63_6(k63_6),
    .srow0_6(srow0_6),
    .srow1_6(srow1_6),
    .mark_err(mark_err)
  );

  // Trace buffer and broadcast
  wire avail_next;
  wire [26:0] bc_base_x;
  wire [26:0] bc_base_y;
  wire [16:0] bc_delta_x;
  wire [16:0] bc_delta_y;

  prm_trace u_trace (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .trace_valid(trace_valid),
    .trace_ready(trace_ready),
    .trace_x(trace_x),
    .trace_y(trace_y),
    .hold(hold),
    .chold(chold),
    .s1_move(s1_move),
    .s1_valid(s1_valid),
    .s1_first(s1_first),
    .s1_srow0(s1_srow0),
    .avail_next(avail_next),
    .bc_base_x(bc_base_x),
    .bc_base_y(bc_base_y),
    .bc_delta_x(bc_delta_x),
    .bc_delta_y(bc_delta_y)
  );

  // Calibration maps
  wire [255:0] map_word;
  wire serve_map;
  wire swap_pending;
  wire cmd_valid;
  wire cmd_ready;
  wire cmd_swap;
  wire cmd_map;
  wire [5:0] cmd_word;
  wire [2:0] cmd_part;
  wire [31:0] cmd_data;
  wire ring_rst_seen;
  wire ring_rst_core;

  prm_map u_map (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .map_rd(map_rd),
    .map_rd_word(map_rd_word),
    .map_word(map_word),
    .stripe_open(stripe_open),
    .accept_stripe_end(accept_stripe_end),
    .map_block(map_block),
    .serve_map(serve_map),
    .swap_pending(swap_pending),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_swap(cmd_swap),
    .cmd_map(cmd_map),
    .cmd_word(cmd_word),
    .cmd_part(cmd_part),
    .cmd_data(cmd_data),
    .ring_rst_seen(ring_rst_seen),
    .ring_rst_core(ring_rst_core)
  );

  // Remap lanes
  wire [48*LANES-1:0] l7_share;
  wire [3*LANES-1:0] l7_dxi;
  wire [3*LANES-1:0] l7_dyi;
  wire [LANES-1:0] l7_clamp_x;
  wire [LANES-1:0] l7_clamp_y;
  wire [3*LANES-1:0] l7_drop_n;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      prm_lane #(
        .LANE(lane)
      ) u_lane (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .hold(hold),
        .chold(chold),
        .s1_move(s1_move),
        .s1_dose(s1_dose[8*lane +: 8]),
        .map_ox(map_word[32*lane +: 16]),
        .map_oy(map_word[32*lane+16 +: 16]),
        .bc_base_x(bc_base_x),
        .bc_base_y(bc_base_y),
        .bc_delta_x(bc_delta_x),
        .bc_delta_y(bc_delta_y),
        .v2(v2),
        .v3(v3),
        .v4(v4),
        .v5(v5),
        .v6(v6),
        .k0_6(k0_6),
        .k63_6(k63_6),
        .srow0_6(srow0_6),
        .srow1_6(srow1_6),
        .l7_share(l7_share[48*lane +: 48]),
        .l7_dxi(l7_dxi[3*lane +: 3]),
        .l7_dyi(l7_dyi[3*lane +: 3]),
        .l7_clamp_x(l7_clamp_x[lane]),
        .l7_clamp_y(l7_clamp_y[lane]),
        .l7_drop_n(l7_drop_n[3*lane +: 3])
      );
    end
  endgenerate

  // Merge crossbar
  wire [7:0] req_valid;
  wire [55:0] req_addr;
  wire [479:0] req_upd;
  wire x_valid;
  wire [11:0] x_row_id;
  wire x_row_last;
  wire x_stripe_last;
  wire x_srow0;
  wire x_srow1;
  wire ovh_drop_valid;
  wire [11:0] ovh_drop_n;

  prm_merge u_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(hold_merge),
    .chold(chold),
    .t7_valid(t7_valid),
    .t7_k(t7_k),
    .t7_row_id(t7_row_id),
    .t7_row_last(t7_row_last),
    .t7_stripe_last(t7_stripe_last),
    .t7_srow0(t7_srow0),
    .t7_srow1(t7_srow1),
    .l7_share(l7_share),
    .l7_dxi(l7_dxi),
    .l7_dyi(l7_dyi),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_upd(req_upd),
    .x_valid(x_valid),
    .x_row_id(x_row_id),
    .x_row_last(x_row_last),
    .x_stripe_last(x_stripe_last),
    .x_srow0(x_srow0),
    .x_srow1(x_srow1),
    .ovh_drop_valid(ovh_drop_valid),
    .ovh_drop_n(ovh_drop_n),
    .conflict_beat()
  );

  // Bank pipelines, even parity in the north row
  wire [7:0] rr_en;
  wire [55:0] rr_addr;
  wire [7:0] rr_grant;
  wire [7:0] rr_valid;
  wire [511:0] rr_data;
  wire [7:0] clr_en;
  wire [15:0] clr_sel;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      prm_bank #(
        .BANK(bank)
      ) u_bank (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .hold(bank < 4 ? hold_north : hold_south),
        .req_valid(req_valid[bank]),
        .req_addr(req_addr[7*bank +: 7]),
        .req_upd(req_upd[60*bank +: 60]),
        .rr_en(rr_en[bank]),
        .rr_addr(rr_addr[7*bank +: 7]),
        .rr_grant(rr_grant[bank]),
        .rr_valid(rr_valid[bank]),
        .rr_data(rr_data[64*bank +: 64]),
        .clr_en(clr_en[bank]),
        .clr_sel(clr_sel[2*bank +: 2])
      );
    end
  endgenerate

  // Retire unit and output stage
  wire [11:0] retire_row;
  wire row_done;

  prm_retire u_retire (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .x_valid(x_valid),
    .x_row_id(x_row_id),
    .x_row_last(x_row_last),
    .x_stripe_last(x_stripe_last),
    .x_srow0(x_srow0),
    .x_srow1(x_srow1),
    .rr_en(rr_en),
    .rr_addr(rr_addr),
    .rr_grant(rr_grant),
    .rr_valid(rr_valid),
    .rr_data(rr_data),
    .clr_en(clr_en),
    .clr_sel(clr_sel),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_dose(out_dose),
    .out_row_last(out_row_last),
    .out_stripe_last(out_stripe_last),
    .retire_row(retire_row),
    .row_done(row_done)
  );

  // Stall controller and counters
  wire [287:0] status;

  prm_stall #(
    .LANES(LANES)
  ) u_stall (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s1n_valid(s1n_valid),
    .s1n_first(s1n_first),
    .s1n_row_id(s1n_row_id),
    .avail_next(avail_next),
    .retire_row(retire_row),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .chold(chold),
    .hold(hold),
    .hold_merge(hold_merge),
    .hold_north(hold_north),
    .hold_south(hold_south),
    .t7_valid(t7_valid),
    .l7_clamp_x(l7_clamp_x),
    .l7_clamp_y(l7_clamp_y),
    .l7_drop_n(l7_drop_n),
    .ovh_drop_valid(ovh_drop_valid),
    .ovh_drop_n(ovh_drop_n),
    .mark_err(mark_err),
    .row_done(row_done),
    .status(status)
  );

  // Register ring node
  prm_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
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
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_swap(cmd_swap),
    .cmd_map(cmd_map),
    .cmd_word(cmd_word),
    .cmd_part(cmd_part),
    .cmd_data(cmd_data),
    .status(status),
    .serve_map(serve_map),
    .swap_pending(swap_pending),
    .ring_rst_seen(ring_rst_seen),
    .ring_rst_core(ring_rst_core)
  );

endmodule
