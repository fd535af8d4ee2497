// Simulation model of the 128x64 1R1W register file macro, on the pins of its LEF view

module fakeregfile_128x64 (
    input         rclk,
    input         ren_in,
    input  [6:0]  raddr_in,
    output [63:0] rdata_out,
    input         wclk,
    input         wen_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_data;

    // The read port samples the write pins at its own edge to find a read and a write of one address.
    // That is exact while both clocks are one net, as every wrapper in this design connects them, and
    // needs no comparison of simulation times, which round differently from one simulator to another.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                read_data <= {64{1'bx}};
            else
                read_data <= memory[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    assign rdata_out = read_data;

endmodule
