// Accumulator bank memory, one 1R1W 128x64 register file macro on the core clock

module prm_bank_ram (
    input         clk,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata
);

    // Every write covers the whole word.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
