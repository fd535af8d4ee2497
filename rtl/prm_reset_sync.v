// Reset synchronizer: asynchronous assertion, release after two flops, then two plain flops
module prm_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst
);

  reg meta_n;
  reg sync_n;
  reg stage1;
  reg stage2;

  // release synchronizer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Two plain flops drive the domain's synchronous reset, because the kit's scan flops have
  // no asynchronous reset. They delay both edges of rst by two cycles.
  always @(posedge clk) begin
    stage1 <= !sync_n;
    stage2 <= stage1;
  end

  // Written as an OR so that test_mode low cuts rst_n off in the gates, not only in the logic.
  // A multiplexer let synthesis keep a redundant term from rst_n, which reached every
  // synchronous reset in functional mode.
  assign rst = stage2 || (test_mode && !rst_n);

endmodule
