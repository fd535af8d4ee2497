// One remap lane, for pixel 8k+LANE of every beat.
// Stage 2 adds the broadcast base, LANE times the broadcast delta and 512 times the beam offset. Stage 3
// clamps the displacement to 2 pixels and rounds it to 1/16 pixel, stage 4 splits it into a whole-pixel
// step and a fraction and forms the four weights, and stage 5 multiplies and rounds the shares. Stage 6
// zeroes and counts the shares that would land outside columns 0 to 511 or before the stripe's first row.
// In the low-power build a pixel of zero dose, which makes no share, does not clock the data registers of
// stages 4 to 6. A live bit and the clamp flags still pass through every stage, and stage 7 gives the
// pixel zero shares.
module prm_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        rst,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        scan_en,
    input  wire        hold,
    input  wire        chold,

    input  wire        s1_move,
    input  wire [7:0]  s1_dose,
    input  wire [15:0] map_ox,
    input  wire [15:0] map_oy,

    input  wire [26:0] bc_base_x,
    input  wire [26:0] bc_base_y,
    input  wire [16:0] bc_delta_x,
    input  wire [16:0] bc_delta_y,

    input  wire        v2,
    input  wire        v3,
    input  wire        v4,
    input  wire        v5,
    input  wire        v6,

    input  wire        k0_6,
    input  wire        k63_6,
    input  wire        srow0_6,
    input  wire        srow1_6,

    output reg  [47:0] l7_share,
    output reg  [2:0]  l7_dxi,
    output reg  [2:0]  l7_dyi,
    output reg         l7_clamp_x,
    output reg         l7_clamp_y,
    output reg  [2:0]  l7_drop_n
);

    wire held = hold | chold;

    // Stage clocks
    wire gclk2;
    wire gclk3;
    wire gclk4;
    wire gclk5;
    wire gclk6;
    wire gclk7;

    prm_clock_gate u_cg2 (.clk(clk), .en(s1_move), .test_en(scan_en), .gclk(gclk2));
    prm_clock_gate u_cg3 (.clk(clk), .en(v2 & ~held), .test_en(scan_en), .gclk(gclk3));
    prm_clock_gate u_cg4 (.clk(clk), .en(v3 & ~held), .test_en(scan_en), .gclk(gclk4));
    prm_clock_gate u_cg5 (.clk(clk), .en(v4 & ~held), .test_en(scan_en), .gclk(gclk5));
    prm_clock_gate u_cg6 (.clk(clk), .en(v5 & ~held), .test_en(scan_en), .gclk(gclk6));
    prm_clock_gate u_cg7 (.clk(clk), .en(v6 & ~held), .test_en(scan_en), .gclk(gclk7));

    // Stage 2: dose and beam offsets
    reg [7:0]  dose2;
    reg [15:0] offset_x;
    reg [15:0] offset_y;

    always @(posedge gclk2) begin
        dose2 <= s1_dose;
        offset_x <= map_ox;
        offset_y <= map_oy;
    end

    // Displacement in 2^-21 pixel. Sums wrap at 2^27, which is exact because |D| stays below
    // 2^26 for any offsets and samples.
    localparam [26:0] COLUMN = {24'd0, LANE[2:0]};

    wire [26:0] delta_x = {{10{bc_delta_x[16]}}, bc_delta_x};
    wire [26:0] delta_y = {{10{bc_delta_y[16]}}, bc_delta_y};
    wire [26:0] sum_x = bc_base_x + delta_x * COLUMN + {{2{offset_x[15]}}, offset_x, 9'd0};
    wire [26:0] sum_y = bc_base_y + delta_y * COLUMN + {{2{offset_y[15]}}, offset_y, 9'd0};

    // Stage 3 keeps bits 26 to 16 and whether bits 21 to 0 are nonzero, which is all that the
    // clamp and the rounding read.
    reg [7:0]  dose3;
    reg [10:0] disp_x;
    reg [10:0] disp_y;
    reg        sticky_x;
    reg        sticky_y;

    reg        live3;

    always @(posedge gclk3) begin
        live3 <= |dose2;
        dose3 <= dose2;
        disp_x <= sum_x[26:16];
        disp_y <= sum_y[26:16];
        sticky_x <= |sum_x[21:0];
        sticky_y <= |sum_y[21:0];
    end

    // Clamp to 2 pixels and round half-up to 1/16 pixel
    wire over_x = ~disp_x[10] & ((|disp_x[9:7]) | (disp_x[6] & sticky_x));
    wire over_y = ~disp_y[10] & ((|disp_y[9:7]) | (disp_y[6] & sticky_y));
    wire under_x = disp_x[10] & ~(&disp_x[9:6]);
    wire under_y = disp_y[10] & ~(&disp_y[9:6]);
    wire [6:0] round_x = disp_x[7:1] + {6'd0, disp_x[0]};
    wire [6:0] round_y = disp_y[7:1] + {6'd0, disp_y[0]};
    wire [6:0] landing_x = over_x ? 7'sd32 : (under_x ? -7'sd32 : round_x);
    wire [6:0] landing_y = over_y ? 7'sd32 : (under_y ? -7'sd32 : round_y);

    // Data clocks of stages 4 to 6, for pixels of nonzero dose
    reg  live4;
    reg  live5;
    reg  live6;
    wire gclk4_data;
    wire gclk5_data;
    wire gclk6_data;

    prm_clock_gate u_cg4_data (.clk(clk), .en(v3 & live3 & ~held), .test_en(scan_en), .gclk(gclk4_data));
    prm_clock_gate u_cg5_data (.clk(clk), .en(v4 & live4 & ~held), .test_en(scan_en), .gclk(gclk5_data));
    prm_clock_gate u_cg6_data (.clk(clk), .en(v5 & live5 & ~held), .test_en(scan_en), .gclk(gclk6_data));

    // Stage 4: landing offset in sixteenths
    reg [7:0] dose4;
    reg [6:0] dx4;
    reg [6:0] dy4;
    reg       clamp_x4;
    reg       clamp_y4;

    always @(posedge gclk4) begin
        live4 <= live3;
        clamp_x4 <= over_x | under_x;
        clamp_y4 <= over_y | under_y;
    end

    always @(posedge gclk4_data) begin
        dose4 <= dose3;
        dx4 <= landing_x;
        dy4 <= landing_y;
    end

    // Bilinear weights
    wire [3:0] fx = dx4[3:0];
    wire [3:0] fy = dy4[3:0];
    wire [4:0] gx = 5'd16 - {1'b0, fx};
    wire [4:0] gy = 5'd16 - {1'b0, fy};
    wire [8:0] weight0 = gx * gy;
    wire [7:0] weight1 = fx * gy;
    wire [7:0] weight2 = gx * fy;
    wire [7:0] weight3 = fx * fy;

    // Stage 5
    reg [7:0] dose5;
    reg [8:0] w0;
    reg [7:0] w1;
    reg [7:0] w2;
    reg [7:0] w3;
    reg [2:0] dxi5;
    reg [2:0] dyi5;
    reg       clamp_x5;
    reg       clamp_y5;

    always @(posedge gclk5) begin
        live5 <= live4;
        clamp_x5 <= clamp_x4;
        clamp_y5 <= clamp_y4;
    end

    always @(posedge gclk5_data) begin
        dose5 <= dose4;
        w0 <= weight0;
        w1 <= weight1;
        w2 <= weight2;
        w3 <= weight3;
        dxi5 <= dx4[6:4];
        dyi5 <= dy4[6:4];
    end

    // Products, with the half-up rounding of the share folded in
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] product0 = dose5 * w0 + 16'd8;
    wire [15:0] product1 = dose5 * w1 + 16'd8;
    wire [15:0] product2 = dose5 * w2 + 16'd8;
    wire [15:0] product3 = dose5 * w3 + 16'd8;
    // verilator lint_on UNUSEDSIGNAL

    // Stage 6: shares
    reg [11:0] share0;
    reg [11:0] share1;
    reg [11:0] share2;
    reg [11:0] share3;
    reg [2:0]  dxi6;
    reg [2:0]  dyi6;
    reg        clamp_x6;
    reg        clamp_y6;

    always @(posedge gclk6) begin
        live6 <= live5;
        clamp_x6 <= clamp_x5;
        clamp_y6 <= clamp_y5;
    end

    always @(posedge gclk6_data) begin
        share0 <= product0[15:4];
        share1 <= product1[15:4];
        share2 <= product2[15:4];
        share3 <= product3[15:4];
        dxi6 <= dxi5;
        dyi6 <= dyi5;
    end

    // Columns and rows out of reach. Column 8k+LANE+dxi+a can leave 0..511 only in beats 0 and 63,
    // and row rho+dyi+b can fall before the stripe only in its rows 0 and 1.
    localparam signed [4:0] LANE_COLUMN = {2'b00, LANE[2:0]};

    wire signed [4:0] column0 = LANE_COLUMN + {{2{dxi6[2]}}, dxi6};
    wire signed [4:0] column1 = column0 + 5'sd1;
    wire signed [3:0] row0 = {dyi6[2], dyi6};
    wire signed [3:0] row1 = row0 + 4'sd1;

    wire outside_column0 = (k0_6 & (column0 < 0)) | (k63_6 & (column0 > 5'sd7));
    wire outside_column1 = (k0_6 & (column1 < 0)) | (k63_6 & (column1 > 5'sd7));
    wire outside_row0 = (srow0_6 & (row0 < 0)) | (srow1_6 & (row0 < -4'sd1));
    wire outside_row1 = (srow0_6 & (row1 < 0)) | (srow1_6 & (row1 < -4'sd1));

    wire [3:0] outside = {
        outside_column1 | outside_row1,
        outside_column0 | outside_row1,
        outside_column1 | outside_row0,
        outside_column0 | outside_row0
    };

    // The share registers of a pixel of zero dose still hold an earlier pixel's shares, so its
    // shares are zeroed here and none is counted as dropped. Its offsets stay stale, which the
    // merge reads only together with nonzero shares.
    wire [3:0] cleared = outside | {4{~live6}};
    wire [3:0] nonzero = {|share3, |share2, |share1, |share0} & {4{live6}};
    wire [3:0] dropped = outside & nonzero;
    wire [2:0] drop_count = {2'd0, dropped[0]} + {2'd0, dropped[1]} + {2'd0, dropped[2]} + {2'd0, dropped[3]};

    // Stage 7
    always @(posedge gclk7) begin
        l7_share[11:0] <= cleared[0] ? 12'd0 : share0;
        l7_share[23:12] <= cleared[1] ? 12'd0 : share1;
        l7_share[35:24] <= cleared[2] ? 12'd0 : share2;
        l7_share[47:36] <= cleared[3] ? 12'd0 : share3;
        l7_dxi <= dxi6;
        l7_dyi <= dyi6;
        l7_clamp_x <= clamp_x6;
        l7_clamp_y <= clamp_y6;
        l7_drop_n <= drop_count;
    end

endmodule
