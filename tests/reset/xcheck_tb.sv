// Control outputs after the power-up reset, checked for unknown values at every clock edge
`timescale 1ns / 1ps

module xcheck_tb;

  localparam NODE = 4'h3;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  reg out_ready = 1'b0;
  reg trace_valid = 1'b0;
  reg [15:0] trace_x = 16'd0;
  reg [15:0] trace_y = 16'd0;
  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg ring_in_ack = 1'b0;
  reg [15:0] ring_in_addr = 16'd0;
  reg [31:0] ring_in_data = 32'd0;

  wire pix_ready;
  wire trace_ready;
  wire out_valid;
  wire [79:0] out_dose;
  wire out_row_last;
  wire out_stripe_last;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  // Core clock at 909 ps, ring clock at 10 ns on its own phase
  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
      #5;
    end
  end

  prm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (1'b0),
    .pix_ready       (pix_ready),
    .pix_dose        (64'd0),
    .pix_row_last    (1'b0),
    .pix_stripe_last (1'b0),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_dose        (out_dose),
    .out_row_last    (out_row_last),
    .out_stripe_last (out_stripe_last),
    .trace_valid     (trace_valid),
    .trace_ready     (trace_ready),
    .trace_x         (trace_x),
    .trace_y         (trace_y),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_node_id    (NODE),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_ack     (ring_in_ack),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  localparam CONTROLS = 8;

  wire [CONTROLS-1:0] controls = {pix_ready, trace_ready, out_valid, out_row_last, out_stripe_last,
                                  ring_out_valid, ring_out_ack, ring_out_write};
  wire [CONTROLS-1:0] ring_domain = 8'b0000_0111;
  string names [CONTROLS] = '{"pix_ready", "trace_ready", "out_valid", "out_row_last", "out_stripe_last",
                              "ring_out_valid", "ring_out_ack", "ring_out_write"};

  // Rising edges since the resets fell
  reg asserted = 1'b0;
  integer core_edges = 0;
  integer ring_edges = 0;
  integer unknown [CONTROLS] = '{default: 0};
  real first_unknown [CONTROLS];
  integer checks = 0;
  integer failures = 0;

  always @(posedge clk) if (asserted) core_edges <= core_edges + 1;
  always @(posedge ring_clk) if (asserted) ring_edges <= ring_edges + 1;

  // Outputs are read at the falling edges, where they hold what the next rising edge takes.
  // A domain is checked once its third rising edge after the fall has passed, the first
  // edge at which its reset clears registers.
  task automatic check(input string clock);
    reg [CONTROLS-1:0] armed;
    armed = (core_edges >= 3 ? ~ring_domain : '0) | (ring_edges >= 3 ? ring_domain : '0);
    if (armed == '0)
      return;
    checks = checks + 1;
    for (int i = 0; i < CONTROLS; i++) begin
      if (armed[CONTROLS-1-i] && $isunknown(controls[CONTROLS-1-i])) begin
        if (unknown[i] == 0)
          first_unknown[i] = $realtime;
        unknown[i] = unknown[i] + 1;
      end
    end
    $display("TRACE %0.3f %s %b", $realtime, clock, controls & armed);
  endtask

  always @(negedge clk) check("clk");
  always @(negedge ring_clk) check("ring_clk");

  // Ring frames are driven half a ring cycle ahead of the edge that takes them.
  task automatic ring_frame(input bit write, input [15:0] address, input [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = 16'd0;
    ring_in_data = 32'd0;
  endtask

  initial begin
    // Power-up: both resets fall together, the core reset is held five ring cycles and more
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = 1'b1;
    repeat (6) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1 rst_n = 1'b1;

    // Traffic once both domains run: the output made ready, ID and MAP_STATUS reads, a frame
    // for another node, a SWAP request and one trace sample
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    out_ready = 1'b1;
    ring_frame(1'b0, {NODE, 12'h000}, 32'd0);
    ring_frame(1'b0, {NODE, 12'h001}, 32'd0);
    ring_frame(1'b1, {4'h9, 12'h002}, 32'd1);
    ring_frame(1'b1, {NODE, 12'h002}, 32'd1);
    @(negedge clk);
    trace_valid = 1'b1;
    trace_x = 16'h0123;
    trace_y = 16'hff00;
    while (trace_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    trace_valid = 1'b0;
    repeat (10) @(posedge ring_clk);

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown at %0d of %0d edges, first at %0.3f ns", names[i], unknown[i], checks,
                 first_unknown[i]);
        failures = failures + 1;
      end
    end
    $display("%0d edges checked, %0d control outputs unknown at some edge", checks, failures);
    if (failures != 0) begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
