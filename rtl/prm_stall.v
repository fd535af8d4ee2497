// Stall controller and status counters
//
// We look one stage ahead at the beat that will sit in stage 1 after this edge
// and at the output port, and register the full hold that protects the next
// cycle. The hold flop is copied once per region so that each copy drives only
// the enables near it. The status counters count from the same registered
// causes, and from the beats that move from stage 7 to stage 8.

module prm_stall #(
  parameter LANES = 8
) (
  input clk,
  input rst,
  input scan_en,

  input s1n_valid,
  input s1n_first,
  input [11:0] s1n_row_id,
  input avail_next,
  input [11:0] retire_row,
  input out_valid,
  input out_ready,
  input chold,

  output reg hold,
  output reg hold_merge,
  output reg hold_north,
  output reg hold_south,

  input t7_valid,
  input [LANES-1:0] l7_clamp_x,
  input [LANES-1:0] l7_clamp_y,
  input [3*LANES-1:0] l7_drop_n,
  input ovh_drop_valid,
  input [11:0] ovh_drop_n,
  input mark_err,
  input row_done,

  output [287:0] status
);

  // Stall causes, one stage ahead
  // A row may start when it is one of the six rows from retire_row on. The row id arrives late
  // through the input stage's select, so it is compared with each of the six rather than
  // subtracted.
  wire first_next = s1n_valid && s1n_first;
  wire underflow = first_next && !avail_next;

  reg slot_free;
  integer ahead;

  always @(*) begin
    slot_free = 1'b0;
    for (ahead = 0; ahead < 6; ahead = ahead + 1) begin
      if (s1n_row_id == retire_row + ahead[11:0])
        slot_free = 1'b1;
    end
  end

  wire slot_busy = first_next && !slot_free;
  wire backpressure = out_valid && !out_ready;
  wire hold_next = underflow || slot_busy || backpressure;

  reg underflow_q;
  reg slot_busy_q;
  reg backpressure_q;

  // Registered hold and its regional copies
  always @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      hold_merge <= 1'b0;
      hold_north <= 1'b0;
      hold_south <= 1'b0;
      underflow_q <= 1'b0;
      slot_busy_q <= 1'b0;
      backpressure_q <= 1'b0;
    end else begin
      hold <= hold_next;
      hold_merge <= hold_next;
      hold_north <= hold_next;
      hold_south <= hold_next;
      underflow_q <= underflow;
      slot_busy_q <= slot_busy;
      backpressure_q <= backpressure;
    end
  end

  // Per-beat counts at the stage 7 to 8 move
  wire move7 = t7_valid && !hold_merge && !chold;

  integer lane;
  reg [3:0] beat_clamp_x;
  reg [3:0] beat_clamp_y;
  reg [5:0] beat_drops;

  always @(*) begin
    beat_clamp_x = 4'd0;
    beat_clamp_y = 4'd0;
    beat_drops = 6'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      beat_clamp_x = beat_clamp_x + {3'd0, l7_clamp_x[lane]};
      beat_clamp_y = beat_clamp_y + {3'd0, l7_clamp_y[lane]};
      beat_drops = beat_drops + {3'd0, l7_drop_n[3*lane +: 3]};
    end
  end

  reg counts_valid;
  reg [3:0] inc_clamp_x;
  reg [3:0] inc_clamp_y;
  reg [5:0] inc_lane_drops;
  reg [11:0] inc_overhang;

  always @(posedge clk) begin
    if (rst)
      counts_valid <= 1'b0;
    else
      counts_valid <= move7 || ovh_drop_valid;
  end

  wire gclk_counts;
  prm_clock_gate u_cg_counts (.clk(clk), .en(move7 || ovh_drop_valid), .test_en(scan_en), .gclk(gclk_counts));

  // The overhang count arrives on a pulse of its own, so each part is zeroed
  // when only the other one loads.
  always @(posedge gclk_counts) begin
    inc_clamp_x <= move7 ? beat_clamp_x : 4'd0;
    inc_clamp_y <= move7 ? beat_clamp_y : 4'd0;
    inc_lane_drops <= move7 ? beat_drops : 6'd0;
    inc_overhang <= ovh_drop_valid ? ovh_drop_n : 12'd0;
  end

  // Status counters
  reg [31:0] clamp_x_count;
  reg [31:0] clamp_y_count;
  reg [31:0] dropped_count;
  reg [31:0] mark_count;
  reg [31:0] rows_count;
  reg [31:0] conflict_count;
  reg [31:0] underflow_count;
  reg [31:0] backpressure_count;
  reg [31:0] slot_count;

  wire gclk_beats;
  wire gclk_marks;
  wire gclk_rows;
  wire gclk_conflict;
  wire gclk_underflow;
  wire gclk_backpressure;
  wire gclk_slot;

  prm_clock_gate u_cg_beats (.clk(clk), .en(rst || counts_valid), .test_en(scan_en), .gclk(gclk_beats));
  prm_clock_gate u_cg_marks (.clk(clk), .en(rst || mark_err), .test_en(scan_en), .gclk(gclk_marks));
  prm_clock_gate u_cg_rows (.clk(clk), .en(rst || row_done), .test_en(scan_en), .gclk(gclk_rows));
  prm_clock_gate u_cg_conflict (.clk(clk), .en(rst || chold), .test_en(scan_en), .gclk(gclk_conflict));
  prm_clock_gate u_cg_underflow (.clk(clk), .en(rst || underflow_q), .test_en(scan_en), .gclk(gclk_underflow));
  prm_clock_gate u_cg_backpressure (.clk(clk), .en(rst || backpressure_q), .test_en(scan_en), .gclk(gclk_backpressure));
  prm_clock_gate u_cg_slot (.clk(clk), .en(rst || slot_busy_q), .test_en(scan_en), .gclk(gclk_slot));

  always @(posedge gclk_beats) begin
    if (rst) begin
      clamp_x_count <= 32'd0;
      clamp_y_count <= 32'd0;
      dropped_count <= 32'd0;
    end else begin
      clamp_x_count <= clamp_x_count + {28'd0, inc_clamp_x};
      clamp_y_count <= clamp_y_count + {28'd0, inc_clamp_y};
      dropped_count <= dropped_count + {26'd0, inc_lane_drops} + {20'd0, inc_overhang};
    end
  end

  always @(posedge gclk_marks) begin
    if (rst)
      mark_count <= 32'd0;
    else
      mark_count <= mark_count + 32'd1;
  end

  always @(posedge gclk_rows) begin
    if (rst)
      rows_count <= 32'd0;
    else
      rows_count <= rows_count + 32'd1;
  end

  always @(posedge gclk_conflict) begin
    if (rst)
      conflict_count <= 32'd0;
    else
      conflict_count <= conflict_count + 32'd1;
  end

  always @(posedge gclk_underflow) begin
    if (rst)
      underflow_count <= 32'd0;
    else
      underflow_count <= underflow_count + 32'd1;
  end

  always @(posedge gclk_backpressure) begin
    if (rst)
      backpressure_count <= 32'd0;
    else
      backpressure_count <= backpressure_count + 32'd1;
  end

  always @(posedge gclk_slot) begin
    if (rst)
      slot_count <= 32'd0;
    else
      slot_count <= slot_count + 32'd1;
  end

  assign status = {slot_count, backpressure_count, underflow_count, conflict_count, rows_count, mark_count, dropped_count, clamp_y_count, clamp_x_count};

endmodule
