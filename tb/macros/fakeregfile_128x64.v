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

    // Each port notes the time and address of its last access, so that whichever port runs second
    // at a shared edge sees the collision. The write port cannot drive the read data itself, so it
    // marks the read by its number and the output is unknown until the next read. The count and the
    // mark change after the edge, like the data, so that nothing sampling at that edge sees them.
    time        read_time;
    time        write_time;
    reg         read_on;
    reg         write_on;
    reg  [6:0]  read_addr;
    reg  [6:0]  write_addr;
    integer     read_count;
    integer     spoilt_read;

    initial begin
        read_on = 1'b0;
        write_on = 1'b0;
        read_count = 0;
        spoilt_read = -1;
    end

    always @(posedge rclk) begin
        read_time = $time;
        read_on = ren_in;
        read_addr = raddr_in;
        if (ren_in) begin
            read_count <= read_count + 1;
            if (write_on && write_time == $time && write_addr == raddr_in)
                read_data <= {64{1'bx}};
            else
                read_data <= memory[raddr_in];
        end
    end

    always @(posedge wclk) begin
        write_time = $time;
        write_on = wen_in;
        write_addr = waddr_in;
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if (read_on && read_time == $time && read_addr == waddr_in)
                spoilt_read <= read_count + 1;
        end
    end

    assign rdata_out = (spoilt_read == read_count) ? {64{1'bx}} : read_data;

endmodule
