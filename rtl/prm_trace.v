// Trace buffer and interpolator.
// Stage-error samples wait in a four-entry buffer, one sample a row. When a row's first beat moves to
// stage 2 it takes the oldest sample as s_r, which then becomes the previous sample for the next row
// (the first row of a stripe uses s_r for both, so it is flat). The broadcast registers hold
// 512*s_prev + 8k*(s_r - s_prev) and the delta, and step by 8*delta on every later beat of the row.
module prm_trace (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        trace_valid,
    output wire        trace_ready,
    input  wire [15:0] trace_x,
    input  wire [15:0] trace_y,

    input  wire        hold,
    input  wire        chold,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        s1_move,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        s1_valid,
    input  wire        s1_first,
    input  wire        s1_srow0,

    output wire        avail_next,
    output reg  [26:0] bc_base_x,
    output reg  [26:0] bc_base_y,
    output reg  [16:0] bc_delta_x,
    output reg  [16:0] bc_delta_y
);

    // The stage 1 to 2 move is formed again from this region's hold copies rather than taken
    // from the input stage, to keep the enable of the broadcast registers local.
    wire advance = s1_valid & ~hold & ~chold;
    wire pop = advance & s1_first;
    wire push = trace_valid & trace_ready;

    // Buffer pointers
    reg [1:0] write_ptr;
    reg [1:0] read_ptr;
    reg [2:0] count;

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    assign trace_ready = ~rst & ~count[2];

    // A sample is waiting for the stage-1 beat after this edge. A push in this cycle is not counted,
    // and neither is a pop, because the beat after a row's first beat never starts a row.
    assign avail_next = count != 3'd0;

    // Sample buffer, {x, y} per entry
    wire [31:0] entry [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            reg [31:0] sample;
            wire       gclk_entry;

            prm_clock_gate u_cg_entry (
                .clk     (clk),
                .en      (push & (write_ptr == i)),
                .test_en (scan_en),
                .gclk    (gclk_entry)
            );

            always @(posedge gclk_entry)
                sample <= {trace_x, trace_y};

            assign entry[i] = sample;
        end
    endgenerate

    wire [15:0] head_x = entry[read_ptr][31:16];
    wire [15:0] head_y = entry[read_ptr][15:0];

    // Row start values
    reg [15:0] prev_x;
    reg [15:0] prev_y;

    wire [15:0] start_x = s1_srow0 ? head_x : prev_x;
    wire [15:0] start_y = s1_srow0 ? head_y : prev_y;
    wire [16:0] slope_x = s1_srow0 ? 17'd0 : {head_x[15], head_x} - {prev_x[15], prev_x};
    wire [16:0] slope_y = s1_srow0 ? 17'd0 : {head_y[15], head_y} - {prev_y[15], prev_y};

    // Previous sample and the row's delta, taken by a row's first beat
    wire gclk_row;

    prm_clock_gate u_cg_row (
        .clk     (clk),
        .en      (pop),
        .test_en (scan_en),
        .gclk    (gclk_row)
    );

    always @(posedge gclk_row) begin
        prev_x <= head_x;
        prev_y <= head_y;
        bc_delta_x <= slope_x;
        bc_delta_y <= slope_y;
    end

    // Next beat of the same row
    wire [26:0] step_x = bc_base_x + {{7{bc_delta_x[16]}}, bc_delta_x, 3'd0};
    wire [26:0] step_y = bc_base_y + {{7{bc_delta_y[16]}}, bc_delta_y, 3'd0};

    // Broadcast base
    wire gclk_base;

    prm_clock_gate u_cg_base (
        .clk     (clk),
        .en      (advance),
        .test_en (scan_en),
        .gclk    (gclk_base)
    );

    always @(posedge gclk_base) begin
        if (s1_first) begin
            bc_base_x <= {{2{start_x[15]}}, start_x, 9'd0};
            bc_base_y <= {{2{start_y[15]}}, start_y, 9'd0};
        end else begin
            bc_base_x <= step_x;
            bc_base_y <= step_y;
        end
    end

endmodule
