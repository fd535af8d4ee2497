// Scan shift through every chain of the routed netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam PORTS = 16;
  localparam PATTERNS = 5;

  reg clk = 1'b0;
  reg [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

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

  // Shift mode: both clocks from one 10 ns source, resets held inactive
  always #5 clk = !clk;

  prm dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pix_valid       (1'b0),
    .pix_ready       (pix_ready),
    .pix_dose        (64'd0),
    .pix_row_last    (1'b0),
    .pix_stripe_last (1'b0),
    .out_valid       (out_valid),
    .out_ready       (1'b1),
    .out_dose        (out_dose),
    .out_row_last    (out_row_last),
    .out_stripe_last (out_stripe_last),
    .trace_valid     (1'b0),
    .trace_ready     (trace_ready),
    .trace_x         (16'd0),
    .trace_y         (16'd0),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
    .ring_node_id    (4'd3),
    .ring_in_valid   (1'b0),
    .ring_in_write   (1'b0),
    .ring_in_ack     (1'b0),
    .ring_in_addr    (16'd0),
    .ring_in_data    (32'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain table from the netlist
  reg [31:0] table_word [0:PORTS-1];
  reg present [0:PORTS-1];
  reg inverting [0:PORTS-1];
  integer length [0:PORTS-1];
  integer chains;
  integer longest;
  integer phase_cycles;
  string table_file;

  // Pattern phases, each long enough to pass through the longest chain:
  // zeros, ones, a walking one, a walking zero, and a pseudo-random stream
  // that fixes the length exactly.
  reg [31:0] lfsr [0:PORTS-1];

  function automatic bit pattern_bit(input integer port, input integer cycle);
    integer phase;
    integer step;
    phase = cycle / phase_cycles;
    step = cycle % phase_cycles;
    case (phase)
      0: pattern_bit = 1'b0;
      1: pattern_bit = 1'b1;
      2: pattern_bit = (step % 7) == (port % 7);
      3: pattern_bit = (step % 7) != (port % 7);
      default: pattern_bit = lfsr[port][0];
    endcase
  endfunction

  // Inputs given to each chain, by cycle
  bit history [0:PORTS-1][$];
  integer compares [0:PORTS-1];
  integer mismatches [0:PORTS-1];
  integer cycle;
  integer port;
  integer total_cycles;
  integer failures;
  bit expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no chain table given (+chains=FILE)");
      $finish;
    end
    $readmemh(table_file, table_word);
    chains = 0;
    longest = 0;
    for (port = 0; port < PORTS; port = port + 1) begin
      present[port] = table_word[port][31];
      inverting[port] = table_word[port][30];
      length[port] = table_word[port][19:0];
      compares[port] = 0;
      mismatches[port] = 0;
      lfsr[port] = 32'h1234_5678 ^ (32'h9e37_79b9 * (port + 1));
      if (present[port]) begin
        chains = chains + 1;
        if (length[port] > longest)
          longest = length[port];
      end
    end
    if (chains == 0 || longest == 0) begin
      $error("the chain table lists no chain");
      $finish;
    end
    phase_cycles = longest + 8;
    total_cycles = PATTERNS * phase_cycles + longest;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", chains, longest, total_cycles);

    // Inputs change and outputs are read on the falling edge, half a cycle from any capture.
    for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (port = 0; port < PORTS; port = port + 1) begin
        if (!present[port])
          continue;

        // After rising edge number cycle-1, the last flop holds the bit given at cycle-length.
        if (cycle >= length[port]) begin
          expected = history[port][cycle - length[port]] ^ inverting[port];
          compares[port] = compares[port] + 1;
          if (scan_out[port] !== expected) begin
            mismatches[port] = mismatches[port] + 1;
            if (mismatches[port] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", port, cycle, scan_out[port], expected);
          end
        end

        scan_in[port] = pattern_bit(port, cycle);
        history[port].push_back(scan_in[port]);
        lfsr[port] = {lfsr[port][30:0], lfsr[port][31] ^ lfsr[port][21] ^ lfsr[port][1] ^ lfsr[port][0]};
      end
    end

    // Verdict
    failures = 0;
    for (port = 0; port < PORTS; port = port + 1) begin
      if (!present[port])
        continue;
      $display("chain %0d: %0d flops, %s output, %0d compares, %0d mismatches", port, length[port],
               inverting[port] ? "inverted" : "true", compares[port], mismatches[port]);
      if (mismatches[port] != 0 || compares[port] != total_cycles - length[port])
        failures = failures + 1;
    end
    if (failures != 0) begin
      $error("%0d chains failed", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
