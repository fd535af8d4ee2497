// Retire unit and output stage
//
// Exit events from the bank pipelines mark each ring slot final, or dead for
// the two overhang rows behind a stripe, and the retire pointer takes the rows
// in order, clearing a dead row in one cycle. A final row is read as 32 groups
// of one word from each bank of its half, and each group first reserves a pair
// of entries in the output FIFO, so a full FIFO stops the reads and never loses
// data. Words are rounded as they arrive and written straight into their
// entries. The pointer moves on once the last read of a row has been granted,
// since that read leaves the word fresh.

module prm_retire (
  input clk,
  input rst,
  input scan_en,

  input x_valid,
  // verilator lint_off UNUSEDSIGNAL
  input [11:0] x_row_id,
  // verilator lint_on UNUSEDSIGNAL
  input x_row_last,
  input x_stripe_last,
  input x_srow0,
  input x_srow1,

  output [7:0] rr_en,
  output [55:0] rr_addr,
  input [7:0] rr_grant,
  input [7:0] rr_valid,
  input [511:0] rr_data,
  output [7:0] clr_en,
  output [15:0] clr_sel,

  output out_valid,
  input out_ready,
  output [79:0] out_dose,
  output out_row_last,
  output out_stripe_last,

  output reg [11:0] retire_row,
  output reg row_done
);

  // Accumulators from 16376 up round to 1024 or more and saturate. Bits 2
  // to 0 cannot change the result.
  function [9:0] round_dose;
    // verilator lint_off UNUSEDSIGNAL
    input [15:0] acc;
    // verilator lint_on UNUSEDSIGNAL
    begin
      if (acc[15:14] != 2'd0 || &acc[13:3])
        round_dose = 10'd1023;
      else
        round_dose = acc[13:4] + {9'd0, acc[3]};
    end
  endfunction

  // Row flags from exit events
  reg [7:0] row_final;
  reg [7:0] row_dead;
  reg [7:0] row_end;

  wire [2:0] exit_slot = x_row_id[2:0];
  wire row_exit = x_valid && x_row_last;
  wire stripe_exit = row_exit && x_stripe_last;
  wire settle_two_back = row_exit && !x_srow0 && !x_srow1;
  wire settle_one_back = stripe_exit && !x_srow0;

  wire [7:0] slot_here = 8'd1 << exit_slot;
  wire [7:0] slot_one_back = 8'd1 << (exit_slot - 3'd1);
  wire [7:0] slot_two_back = 8'd1 << (exit_slot - 3'd2);
  wire [7:0] slot_one_on = 8'd1 << (exit_slot + 3'd1);
  wire [7:0] slot_two_on = 8'd1 << (exit_slot + 3'd2);

  wire [7:0] set_final = (settle_two_back ? slot_two_back : 8'd0) | (settle_one_back ? slot_one_back : 8'd0) | (stripe_exit ? slot_here : 8'd0);
  wire [7:0] set_end = stripe_exit ? slot_here : 8'd0;
  wire [7:0] set_dead = stripe_exit ? (slot_one_on | slot_two_on) : 8'd0;

  // Retire pointer
  wire [2:0] slot = retire_row[2:0];
  wire half = retire_row[0];
  wire slot_final = row_final[slot];
  wire slot_dead = row_dead[slot];
  wire slot_end = row_end[slot];

  reg [5:0] group_next;
  reg [5:0] bank_group0;
  reg [5:0] bank_group1;
  reg [5:0] bank_group2;
  reg [5:0] bank_group3;
  reg [1:0] data_pair0;
  reg [1:0] data_pair1;
  reg [1:0] data_pair2;
  reg [1:0] data_pair3;

  wire [3:0] bank_done = {bank_group3[5], bank_group2[5], bank_group1[5], bank_group0[5]};
  wire row_read = slot_final && &bank_done;
  wire dead_clear = slot_dead && !rst;
  wire advance = dead_clear || row_read;
  wire [7:0] slot_clear = advance ? (8'd1 << slot) : 8'd0;

  // Output FIFO pairs
  reg [3:0] pair_used;
  reg [15:0] pair_fill;
  reg [3:0] pair_last;
  reg [3:0] pair_stripe_last;
  reg [2:0] head;

  wire [3:0] pair_complete = {&pair_fill[15:12], &pair_fill[11:8], &pair_fill[7:4], &pair_fill[3:0]};
  wire [3:0] pair_reading = pair_used & ~pair_complete;
  wire reading_at_most_one = (pair_reading & (pair_reading - 4'd1)) == 4'd0;

  wire [1:0] reserve_pair = group_next[1:0];
  wire reserve = slot_final && !group_next[5] && !pair_used[reserve_pair] && reading_at_most_one && !rst;
  wire group_last = group_next[4:0] == 5'd31;

  // Group reads
  wire [3:0] bank_want;
  assign bank_want[0] = slot_final && bank_group0 != group_next;
  assign bank_want[1] = slot_final && bank_group1 != group_next;
  assign bank_want[2] = slot_final && bank_group2 != group_next;
  assign bank_want[3] = slot_final && bank_group3 != group_next;

  wire [3:0] want = rst ? 4'd0 : bank_want;
  wire [3:0] granted = rr_grant[3:0] | rr_grant[7:4];

  assign rr_en = half ? {want, 4'd0} : {4'd0, want};

  wire [6:0] addr0 = {retire_row[2:1], bank_group0[4:0]};
  wire [6:0] addr1 = {retire_row[2:1], bank_group1[4:0]};
  wire [6:0] addr2 = {retire_row[2:1], bank_group2[4:0]};
  wire [6:0] addr3 = {retire_row[2:1], bank_group3[4:0]};

  assign rr_addr = {addr3, addr2, addr1, addr0, addr3, addr2, addr1, addr0};

  // Dead row clears
  assign clr_en = dead_clear ? (half ? 8'hf0 : 8'h0f) : 8'd0;
  assign clr_sel = {8{retire_row[2:1]}};

  // Row flag registers
  wire flags_change = rst || row_exit || advance;
  wire gclk_flags;
  prm_clock_gate u_cg_flags (.clk(clk), .en(flags_change), .test_en(scan_en), .gclk(gclk_flags));

  always @(posedge gclk_flags) begin
    if (rst) begin
      row_final <= 8'd0;
      row_dead <= 8'd0;
      row_end <= 8'd0;
    end else begin
      row_final <= (row_final & ~slot_clear) | set_final;
      row_dead <= (row_dead & ~slot_clear) | set_dead;
      row_end <= (row_end & ~slot_clear) | set_end;
    end
  end

  // Pointer registers
  wire pointer_change = rst || advance || reserve || |granted;
  wire gclk_pointer;
  prm_clock_gate u_cg_pointer (.clk(clk), .en(pointer_change), .test_en(scan_en), .gclk(gclk_pointer));

  always @(posedge gclk_pointer) begin
    if (rst) begin
      retire_row <= 12'd0;
      group_next <= 6'd0;
      bank_group0 <= 6'd0;
      bank_group1 <= 6'd0;
      bank_group2 <= 6'd0;
      bank_group3 <= 6'd0;
    end else if (advance) begin
      retire_row <= retire_row + 12'd1;
      group_next <= 6'd0;
      bank_group0 <= 6'd0;
      bank_group1 <= 6'd0;
      bank_group2 <= 6'd0;
      bank_group3 <= 6'd0;
    end else begin
      if (reserve)
        group_next <= group_next + 6'd1;
      if (granted[0])
        bank_group0 <= bank_group0 + 6'd1;
      if (granted[1])
        bank_group1 <= bank_group1 + 6'd1;
      if (granted[2])
        bank_group2 <= bank_group2 + 6'd1;
      if (granted[3])
        bank_group3 <= bank_group3 + 6'd1;
    end
  end

  // The pair of each granted read is kept for the data that follows one
  // cycle later, after the pointer may have moved to the next row.
  always @(posedge gclk_pointer) begin
    if (granted[0])
      data_pair0 <= bank_group0[1:0];
    if (granted[1])
      data_pair1 <= bank_group1[1:0];
    if (granted[2])
      data_pair2 <= bank_group2[1:0];
    if (granted[3])
      data_pair3 <= bank_group3[1:0];
  end

  // Read data, rounded on arrival
  wire [3:0] arrive = rr_valid[3:0] | rr_valid[7:4];
  wire [7:0] data_pair = {data_pair3, data_pair2, data_pair1, data_pair0};

  wire [159:0] rounded;

  genvar word;
  genvar point;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_word
      wire [63:0] raw = rr_valid[4+word] ? rr_data[64*(4+word) +: 64] : rr_data[64*word +: 64];
      for (point = 0; point < 4; point = point + 1) begin : g_point
        assign rounded[40*word + 10*point +: 10] = round_dose(raw[16*point +: 16]);
      end
    end
  endgenerate

  // FIFO entries, each half written by its own word of the group
  wire [639:0] fifo_dose;

  genvar entry;
  genvar part;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      for (part = 0; part < 2; part = part + 1) begin : g_part
        localparam integer SOURCE = 2 * (entry % 2) + part;
        localparam integer PAIR = entry / 2;
        wire load = arrive[SOURCE] && data_pair[2*SOURCE +: 2] == PAIR[1:0];
        wire gclk_entry;
        reg [39:0] doses;
        prm_clock_gate u_cg_entry (.clk(clk), .en(load), .test_en(scan_en), .gclk(gclk_entry));
        always @(posedge gclk_entry) begin
          doses <= rounded[40*SOURCE +: 40];
        end
        assign fifo_dose[80*entry + 40*part +: 40] = doses;
      end
    end
  endgenerate

  // FIFO control
  // The head beat moves into an output register whenever that register is
  // empty or being emptied, so the ports are driven straight from flops.
  wire [1:0] head_pair = head[2:1];
  wire [3:0] head_fill = pair_fill[4*head_pair +: 4];
  wire head_ready = pair_used[head_pair] && (head[0] ? &head_fill[3:2] : &head_fill[1:0]);

  reg out_full;
  reg [79:0] out_dose_q;
  reg out_row_last_q;
  reg out_stripe_last_q;

  assign out_valid = out_full && !rst;
  assign out_dose = out_dose_q;
  assign out_row_last = out_row_last_q;
  assign out_stripe_last = out_stripe_last_q;

  wire pop = head_ready && (!out_full || out_ready) && !rst;
  wire [3:0] pair_release = (pop && head[0]) ? (4'd1 << head_pair) : 4'd0;
  wire [3:0] pair_take = reserve ? (4'd1 << reserve_pair) : 4'd0;

  reg [15:0] fill_set;
  reg [15:0] fill_clear;
  integer bank;

  always @(*) begin
    fill_set = 16'd0;
    fill_clear = 16'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (arrive[bank])
        fill_set[4*data_pair[2*bank +: 2] + bank] = 1'b1;
    end
    if (reserve)
      fill_clear[4*reserve_pair +: 4] = 4'hf;
  end

  wire fifo_change = rst || reserve || |arrive || pop;
  wire gclk_fifo;
  prm_clock_gate u_cg_fifo (.clk(clk), .en(fifo_change), .test_en(scan_en), .gclk(gclk_fifo));

  always @(posedge gclk_fifo) begin
    if (rst) begin
      pair_used <= 4'd0;
      pair_fill <= 16'd0;
      head <= 3'd0;
    end else begin
      pair_used <= (pair_used & ~pair_release) | pair_take;
      pair_fill <= (pair_fill & ~fill_clear) | fill_set;
      if (pop)
        head <= head + 3'd1;
    end
  end

  always @(posedge gclk_fifo) begin
    if (reserve) begin
      pair_last[reserve_pair] <= group_last;
      pair_stripe_last[reserve_pair] <= group_last && slot_end;
    end
  end

  // Output register
  always @(posedge clk) begin
    if (rst)
      out_full <= 1'b0;
    else
      out_full <= pop || (out_full && !out_ready);
  end

  wire gclk_out;
  prm_clock_gate u_cg_out (.clk(clk), .en(pop), .test_en(scan_en), .gclk(gclk_out));

  always @(posedge gclk_out) begin
    out_dose_q <= fifo_dose[80*head +: 80];
  end

  // The marks are control outputs, so they are reset and never unknown.
  always @(posedge clk) begin
    if (rst) begin
      out_row_last_q <= 1'b0;
      out_stripe_last_q <= 1'b0;
    end else if (pop) begin
      out_row_last_q <= head[0] && pair_last[head_pair];
      out_stripe_last_q <= head[0] && pair_stripe_last[head_pair];
    end
  end

  always @(posedge clk) begin
    if (rst)
      row_done <= 1'b0;
    else
      row_done <= out_valid && out_ready && out_row_last_q;
  end

endmodule
