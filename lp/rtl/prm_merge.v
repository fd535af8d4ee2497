// The merge adds up every share of a beat that falls on one accumulator point and packs the sums into
// one word update per bank. Stage 7 finds the rows that the beat touches and numbers them into passes,
// one row of each parity a pass, so a beat that reaches two or three rows of one parity stays in stage 8
// for more than one cycle while the conflict hold keeps stages 1 to 8 still. Stage 8 forms two partial
// sums per point and stage 9 finishes them, and a tag pipeline runs beside the banks so that the retire
// unit learns when the last pass of a beat has been written. In the low-power build each lane's share
// registers of stage 8 load only when their row group has a nonzero share, and a registered request bit
// keeps shares that were not loaded out of the sums.

module prm_merge (
    input              clk,
    input              rst,
    input              scan_en,
    input              hold,
    output reg         chold,

    input              t7_valid,
    input      [5:0]   t7_k,
    input      [11:0]  t7_row_id,
    input              t7_row_last,
    input              t7_stripe_last,
    input              t7_srow0,
    input              t7_srow1,
    input      [383:0] l7_share,
    input      [23:0]  l7_dxi,
    input      [23:0]  l7_dyi,

    output reg [7:0]   req_valid,
    output     [55:0]  req_addr,
    output     [479:0] req_upd,

    output             x_valid,
    output     [11:0]  x_row_id,
    output             x_row_last,
    output             x_stripe_last,
    output             x_srow0,
    output             x_srow1,

    output reg         ovh_drop_valid,
    output reg [11:0]  ovh_drop_n,
    output             conflict_beat
);

    localparam LANES = 8;
    localparam BANKS = 8;

    genvar j;
    genvar q;
    genvar b;

    // Lanes of one parity that reach point q, and the width of a sum of that many shares, so that no
    // register bit is constant. The points at the window's edges reach only one or two lanes.
    function integer lanes_at(input integer point_index, input integer parity);
        integer lane_index;
        begin
            lanes_at = 0;
            for (lane_index = parity; lane_index < LANES; lane_index = lane_index + 2) begin
                if (point_index >= lane_index + 2 && point_index <= lane_index + 7)
                    lanes_at = lanes_at + 1;
            end
        end
    endfunction

    function integer sum_width(input integer shares);
        integer width;
        begin
            sum_width = 0;
            for (width = 16; width > 0; width = width - 1) begin
                if (shares * 4080 < (1 << width))
                    sum_width = width;
            end
            if (shares == 0)
                sum_width = 0;
        end
    endfunction

    // stage 7 row analysis

    // Group A holds the rows of the beat's own parity (rel -2, 0, +2) and group B the others
    // (rel -1, +1). A lane's four corners sit on two neighbouring rows, so it has one row in each group.
    wire [11:0] lane_a0 [0:LANES-1];
    wire [11:0] lane_a1 [0:LANES-1];
    wire [11:0] lane_b0 [0:LANES-1];
    wire [11:0] lane_b1 [0:LANES-1];
    wire [2:0]  lane_row_a [0:LANES-1];
    wire        lane_row_b [0:LANES-1];
    wire [4:0]  lane_column [0:LANES-1];
    wire [3:0]  lane_nonzero [0:LANES-1];
    wire [LANES-1:0] hit_a_low;
    wire [LANES-1:0] hit_a_mid;
    wire [LANES-1:0] hit_a_high;
    wire [LANES-1:0] hit_b_low;
    wire [LANES-1:0] hit_b_high;
    wire [3:0]  lane_overhang [0:LANES-1];

    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane7
            wire [2:0]  dxi = l7_dxi[3*j+2:3*j];
            wire [2:0]  dyi = l7_dyi[3*j+2:3*j];
            wire [11:0] corner_00 = l7_share[48*j+11:48*j];
            wire [11:0] corner_10 = l7_share[48*j+23:48*j+12];
            wire [11:0] corner_01 = l7_share[48*j+35:48*j+24];
            wire [11:0] corner_11 = l7_share[48*j+47:48*j+36];
            wire        odd = dyi[0];

            // corners split by parity
            assign lane_a0[j] = odd ? corner_01 : corner_00;
            assign lane_a1[j] = odd ? corner_11 : corner_10;
            assign lane_b0[j] = odd ? corner_00 : corner_01;
            assign lane_b1[j] = odd ? corner_10 : corner_11;

            // row of each group
            assign lane_row_a[j][0] = (dyi == 3'b110);
            assign lane_row_a[j][1] = (dyi == 3'b111) || (dyi == 3'b000);
            assign lane_row_a[j][2] = !dyi[2] && (dyi != 3'b000);
            assign lane_row_b[j] = !dyi[2];

            // column offset, one-hot of dxi + 2
            assign lane_column[j][0] = (dxi == 3'b110);
            assign lane_column[j][1] = (dxi == 3'b111);
            assign lane_column[j][2] = (dxi == 3'b000);
            assign lane_column[j][3] = (dxi == 3'b001);
            assign lane_column[j][4] = (dxi == 3'b010);

            // nonzero tests on the corners, ahead of the parity swap
            wire        used_00 = |corner_00;
            wire        used_10 = |corner_10;
            wire        used_01 = |corner_01;
            wire        used_11 = |corner_11;

            assign lane_nonzero[j][0] = odd ? used_01 : used_00;
            assign lane_nonzero[j][1] = odd ? used_11 : used_10;
            assign lane_nonzero[j][2] = odd ? used_00 : used_01;
            assign lane_nonzero[j][3] = odd ? used_10 : used_11;

            assign hit_a_low[j] = (lane_nonzero[j][0] || lane_nonzero[j][1]) && lane_row_a[j][0];
            assign hit_a_mid[j] = (lane_nonzero[j][0] || lane_nonzero[j][1]) && lane_row_a[j][1];
            assign hit_a_high[j] = (lane_nonzero[j][0] || lane_nonzero[j][1]) && lane_row_a[j][2];
            assign hit_b_low[j] = (lane_nonzero[j][2] || lane_nonzero[j][3]) && !lane_row_b[j];
            assign hit_b_high[j] = (lane_nonzero[j][2] || lane_nonzero[j][3]) && lane_row_b[j];

            // shares on rel +1 and +2, for the overhang count
            assign lane_overhang[j] = {lane_nonzero[j][1:0] & {2{lane_row_a[j][2]}}, lane_nonzero[j][3:2] & {2{lane_row_b[j]}}};
        end
    endgenerate

    wire [2:0] touched_a = {|hit_a_high, |hit_a_mid, |hit_a_low};
    wire [1:0] touched_b = {|hit_b_high, |hit_b_low};

    // passes beyond the first
    wire [1:0] rows_a = {1'b0, touched_a[0]} + {1'b0, touched_a[1]} + {1'b0, touched_a[2]};
    wire       two_rows_b = &touched_b;
    wire [1:0] extra_passes_7 = (rows_a == 2'd3) ? 2'd2 : (rows_a == 2'd2 || two_rows_b) ? 2'd1 : 2'd0;

    // pass of each lane's group-A and group-B row
    wire [1:0] lane_pass_a [0:LANES-1];
    wire       lane_pass_b [0:LANES-1];

    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_pass7
            assign lane_pass_a[j] = lane_row_a[j][0] ? 2'd0 : lane_row_a[j][1] ? {1'b0, touched_a[0]} : {1'b0, touched_a[0]} + {1'b0, touched_a[1]};
            assign lane_pass_b[j] = lane_row_b[j] && touched_b[0];
        end
    endgenerate

    // stage 8 register

    reg        s8_valid;
    reg [1:0]  s8_pass;
    wire       load_8 = t7_valid && !hold && !chold;

    wire [11:0] s8_a0 [0:LANES-1];
    wire [11:0] s8_a1 [0:LANES-1];
    wire [11:0] s8_b0 [0:LANES-1];
    wire [11:0] s8_b1 [0:LANES-1];
    wire        s8_request_a [0:LANES-1];
    wire        s8_request_b [0:LANES-1];
    reg [4:0]  s8_column [0:LANES-1];
    reg [1:0]  s8_pass_a [0:LANES-1];
    reg        s8_pass_b [0:LANES-1];
    reg [5:0]  s8_k;
    reg [11:0] s8_row_id;
    reg        s8_row_last;
    reg        s8_stripe_last;
    reg        s8_srow0;
    reg        s8_srow1;
    reg [1:0]  s8_touched_a;
    reg        s8_touched_b;
    reg [1:0]  s8_extra_passes;
    reg [3:0]  s8_overhang [0:LANES-1];

    wire gclk_8;
    prm_clock_gate u_cg_8 (.clk(clk), .en(load_8), .test_en(scan_en), .gclk(gclk_8));

    // share registers, each lane's row group behind its own request
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_share8
            wire request_a = lane_nonzero[j][0] || lane_nonzero[j][1];
            wire request_b = lane_nonzero[j][2] || lane_nonzero[j][3];
            wire gclk_a;
            wire gclk_b;
            reg  requested_a;
            reg  requested_b;
            reg  [11:0] share_a0;
            reg  [11:0] share_a1;
            reg  [11:0] share_b0;
            reg  [11:0] share_b1;

            prm_clock_gate u_cg_a (.clk(clk), .en(load_8 && request_a), .test_en(scan_en), .gclk(gclk_a));
            prm_clock_gate u_cg_b (.clk(clk), .en(load_8 && request_b), .test_en(scan_en), .gclk(gclk_b));

            always @(posedge gclk_8) begin
                requested_a <= request_a;
                requested_b <= request_b;
            end

            always @(posedge gclk_a) begin
                share_a0 <= lane_a0[j];
                share_a1 <= lane_a1[j];
            end

            always @(posedge gclk_b) begin
                share_b0 <= lane_b0[j];
                share_b1 <= lane_b1[j];
            end

            assign s8_request_a[j] = requested_a;
            assign s8_request_b[j] = requested_b;
            assign s8_a0[j] = share_a0;
            assign s8_a1[j] = share_a1;
            assign s8_b0[j] = share_b0;
            assign s8_b1[j] = share_b1;
        end
    endgenerate

    integer lane;
    always @(posedge gclk_8) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            s8_column[lane] <= lane_column[lane];
            s8_pass_a[lane] <= lane_pass_a[lane];
            s8_pass_b[lane] <= lane_pass_b[lane];
            s8_overhang[lane] <= lane_overhang[lane];
        end
        s8_k <= t7_k;
        s8_row_id <= t7_row_id;
        s8_row_last <= t7_row_last;
        s8_stripe_last <= t7_stripe_last;
        s8_srow0 <= t7_srow0;
        s8_srow1 <= t7_srow1;
        s8_touched_a <= touched_a[1:0];
        s8_touched_b <= touched_b[0];
        s8_extra_passes <= extra_passes_7;
    end

    // The conflict hold is set for every pass of a beat but its last, so it depends on flops alone and
    // each beat is counted once, when it enters stage 8.
    always @(posedge clk) begin
        if (rst) begin
            s8_valid <= 1'b0;
            s8_pass <= 2'd0;
            chold <= 1'b0;
        end else if (!hold) begin
            if (chold) begin
                s8_pass <= s8_pass + 2'd1;
                chold <= (s8_pass + 2'd1 != s8_extra_passes);
            end else begin
                s8_valid <= t7_valid;
                s8_pass <= 2'd0;
                chold <= t7_valid && (extra_passes_7 != 2'd0);
            end
        end
    end

    assign conflict_beat = chold && !hold && (s8_pass == 2'd0);

    // stage 8 share routing

    wire [11:0] term_a [0:LANES-1][0:15];
    wire [11:0] term_b [0:LANES-1][0:15];

    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_route8
            wire       active_a = s8_request_a[j] && (s8_pass_a[j] == s8_pass);
            wire       active_b = s8_request_b[j] && ({1'b0, s8_pass_b[j]} == s8_pass);
            wire [6:0] column_a = active_a ? {1'b0, s8_column[j], 1'b0} : 7'd0;
            wire [6:0] column_b = active_b ? {1'b0, s8_column[j], 1'b0} : 7'd0;

            // Lane j corner a lands on point j + 2 + (dxi + 2) + a, and column_* is the offset one-hot
            // shifted up by one so that bit r + 1 means corner 0 and bit r means corner 1 at offset r.
            for (q = 0; q < 16; q = q + 1) begin : g_point
                if (q >= j + 2 && q <= j + 7) begin : g_reach
                    assign term_a[j][q] = ({12{column_a[q-j-1]}} & s8_a0[j]) | ({12{column_a[q-j-2]}} & s8_a1[j]);
                    assign term_b[j][q] = ({12{column_b[q-j-1]}} & s8_b0[j]) | ({12{column_b[q-j-2]}} & s8_b1[j]);
                end else begin : g_far
                    assign term_a[j][q] = 12'd0;
                    assign term_b[j][q] = 12'd0;
                end
            end
        end
    endgenerate

    // Each point takes at most three even and three odd lanes, so a partial sum fits in 14 bits.
    wire [13:0] even_a [0:15];
    wire [13:0] odd_a [0:15];
    wire [13:0] even_b [0:15];
    wire [13:0] odd_b [0:15];

    generate
        for (q = 0; q < 16; q = q + 1) begin : g_partial8
            assign even_a[q] = {2'b00, term_a[0][q]} + {2'b00, term_a[2][q]} + {2'b00, term_a[4][q]} + {2'b00, term_a[6][q]};
            assign odd_a[q] = {2'b00, term_a[1][q]} + {2'b00, term_a[3][q]} + {2'b00, term_a[5][q]} + {2'b00, term_a[7][q]};
            assign even_b[q] = {2'b00, term_b[0][q]} + {2'b00, term_b[2][q]} + {2'b00, term_b[4][q]} + {2'b00, term_b[6][q]};
            assign odd_b[q] = {2'b00, term_b[1][q]} + {2'b00, term_b[3][q]} + {2'b00, term_b[5][q]} + {2'b00, term_b[7][q]};
        end
    endgenerate

    // rows of this pass
    wire [1:0] first_a = s8_touched_a[0] ? 2'd0 : s8_touched_a[1] ? 2'd1 : 2'd2;
    wire [1:0] second_a = (s8_touched_a[0] && s8_touched_a[1]) ? 2'd1 : 2'd2;
    wire [1:0] index_a = (s8_pass == 2'd0) ? first_a : (s8_pass == 2'd1) ? second_a : 2'd2;
    wire       index_b = (s8_pass == 2'd0) ? !s8_touched_b : 1'b1;

    // Only row bits 2 and 1 reach the address. Group A rows are even steps away from the beat's row, and
    // group B rows one row up or down.
    wire [1:0] row_a_8 = s8_row_id[2:1] + index_a - 2'd1;
    wire [1:0] row_b_8 = index_b ? s8_row_id[2:1] + {1'b0, s8_row_id[0]} : s8_row_id[2:1] - {1'b0, !s8_row_id[0]};

    // overhang shares of the beat, rel +1 and +2 together and rel +2 alone
    reg [5:0] beat_c12;
    reg [4:0] beat_c2;

    integer count_lane;
    always @(*) begin
        beat_c12 = 6'd0;
        beat_c2 = 5'd0;
        for (count_lane = 0; count_lane < LANES; count_lane = count_lane + 1) begin
            beat_c12 = beat_c12 + {5'd0, s8_overhang[count_lane][0]} + {5'd0, s8_overhang[count_lane][1]} + {5'd0, s8_overhang[count_lane][2]} + {5'd0, s8_overhang[count_lane][3]};
            beat_c2 = beat_c2 + {4'd0, s8_overhang[count_lane][2]} + {4'd0, s8_overhang[count_lane][3]};
        end
    end

    // stage 9 register

    reg        s9_valid;
    reg        s9_last;
    reg [5:0]  s9_k;
    reg [11:0] s9_row_id;
    reg        s9_row_last;
    reg        s9_stripe_last;
    reg        s9_srow0;
    reg        s9_srow1;
    reg [1:0]  s9_row_a;
    reg [1:0]  s9_row_b;
    reg [5:0]  s9_c12;
    reg [4:0]  s9_c2;

    wire load_9 = s8_valid && !hold;
    wire gclk_9;
    prm_clock_gate u_cg_9 (.clk(clk), .en(load_9), .test_en(scan_en), .gclk(gclk_9));

    always @(posedge gclk_9) begin
        s9_last <= !chold;
        s9_k <= s8_k;
        s9_row_id <= s8_row_id;
        s9_row_last <= s8_row_last;
        s9_stripe_last <= s8_stripe_last;
        s9_srow0 <= s8_srow0;
        s9_srow1 <= s8_srow1;
        s9_row_a <= row_a_8;
        s9_row_b <= row_b_8;
        s9_c12 <= beat_c12;
        s9_c2 <= beat_c2;
    end

    always @(posedge clk) begin
        if (rst)
            s9_valid <= 1'b0;
        else if (!hold)
            s9_valid <= s8_valid;
    end

    // stage 9 word packing

    wire [14:0] point_a [0:15];
    wire [14:0] point_b [0:15];
    wire        used_a [0:15];
    wire        used_b [0:15];

    generate
        for (q = 0; q < 16; q = q + 1) begin : g_sum9
            localparam integer EVEN_WIDTH = sum_width(lanes_at(q, 0));
            localparam integer ODD_WIDTH = sum_width(lanes_at(q, 1));
            wire [14:0] even_a9;
            wire [14:0] even_b9;
            wire [14:0] odd_a9;
            wire [14:0] odd_b9;

            if (EVEN_WIDTH > 0) begin : g_even
                reg [EVEN_WIDTH-1:0] sum_a;
                reg [EVEN_WIDTH-1:0] sum_b;

                always @(posedge gclk_9) begin
                    sum_a <= even_a[q][EVEN_WIDTH-1:0];
                    sum_b <= even_b[q][EVEN_WIDTH-1:0];
                end

                assign even_a9 = {{(15-EVEN_WIDTH){1'b0}}, sum_a};
                assign even_b9 = {{(15-EVEN_WIDTH){1'b0}}, sum_b};
            end else begin : g_no_even
                assign even_a9 = 15'd0;
                assign even_b9 = 15'd0;
            end

            if (ODD_WIDTH > 0) begin : g_odd
                reg [ODD_WIDTH-1:0] sum_a;
                reg [ODD_WIDTH-1:0] sum_b;

                always @(posedge gclk_9) begin
                    sum_a <= odd_a[q][ODD_WIDTH-1:0];
                    sum_b <= odd_b[q][ODD_WIDTH-1:0];
                end

                assign odd_a9 = {{(15-ODD_WIDTH){1'b0}}, sum_a};
                assign odd_b9 = {{(15-ODD_WIDTH){1'b0}}, sum_b};
            end else begin : g_no_odd
                assign odd_a9 = 15'd0;
                assign odd_b9 = 15'd0;
            end

            assign point_a[q] = even_a9 + odd_a9;
            assign point_b[q] = even_b9 + odd_b9;
            assign used_a[q] = |(even_a9 | odd_a9);
            assign used_b[q] = |(even_b9 | odd_b9);
        end
    endgenerate

    wire [59:0] word_upd [0:BANKS-1];
    wire [6:0]  word_addr [0:BANKS-1];
    wire [BANKS-1:0] word_used;

    // The window holds words 2k-1 to 2k+2, and word w goes to bank {row parity, w mod 4}. For an even
    // k bank b therefore takes window word (b + 1) mod 4, and for an odd k word (b + 3) mod 4. Its word
    // of the row is then k/2, one less for bank 3 of an even k, and one more for bank 0 of an odd k.
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_pack9
            localparam integer WORD_EVEN_K = (b + 1) % 4;
            localparam integer WORD_ODD_K = (b + 3) % 4;
            localparam integer HALF = b / 4;
            wire       group_a = (s9_row_id[0] == HALF[0]);
            wire [4:0] row_word = s9_k[5:1] + ((s9_k[0] && WORD_ODD_K == 3) ? 5'd1 : 5'd0) - ((!s9_k[0] && WORD_EVEN_K == 0) ? 5'd1 : 5'd0);
            wire [3:0] point_used;

            for (q = 0; q < 4; q = q + 1) begin : g_point
                wire [14:0] sum_a = s9_k[0] ? point_a[4*WORD_ODD_K+q] : point_a[4*WORD_EVEN_K+q];
                wire [14:0] sum_b = s9_k[0] ? point_b[4*WORD_ODD_K+q] : point_b[4*WORD_EVEN_K+q];
                wire        use_a = s9_k[0] ? used_a[4*WORD_ODD_K+q] : used_a[4*WORD_EVEN_K+q];
                wire        use_b = s9_k[0] ? used_b[4*WORD_ODD_K+q] : used_b[4*WORD_EVEN_K+q];

                assign word_upd[b][15*q+14:15*q] = group_a ? sum_a : sum_b;
                assign point_used[q] = group_a ? use_a : use_b;
            end

            assign word_addr[b] = {group_a ? s9_row_a : s9_row_b, row_word};
            assign word_used[b] = |point_used;
        end
    endgenerate

    // stage 10 requests

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_req10
            wire load = s9_valid && !hold && word_used[b];
            wire gclk;
            reg  [6:0] addr;

            prm_clock_gate u_cg_req (.clk(clk), .en(load), .test_en(scan_en), .gclk(gclk));

            always @(posedge gclk) begin
                addr <= word_addr[b];
            end

            assign req_addr[7*b+6:7*b] = addr;

            // each point as wide as the larger of its two window points
            for (q = 0; q < 4; q = q + 1) begin : g_point
                localparam integer WIDTH_EVEN_K = sum_width(lanes_at(4 * ((b + 1) % 4) + q, 0) + lanes_at(4 * ((b + 1) % 4) + q, 1));
                localparam integer WIDTH_ODD_K = sum_width(lanes_at(4 * ((b + 3) % 4) + q, 0) + lanes_at(4 * ((b + 3) % 4) + q, 1));
                localparam integer WIDTH = (WIDTH_EVEN_K > WIDTH_ODD_K) ? WIDTH_EVEN_K : WIDTH_ODD_K;
                reg [WIDTH-1:0] upd;

                always @(posedge gclk) begin
                    upd <= word_upd[b][15*q+WIDTH-1:15*q];
                end

                if (WIDTH < 15) begin : g_narrow
                    assign req_upd[60*b+15*q+14:60*b+15*q] = {{(15-WIDTH){1'b0}}, upd};
                end else begin : g_full
                    assign req_upd[60*b+15*q+14:60*b+15*q] = upd;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            req_valid <= 8'd0;
        else if (!hold)
            req_valid <= s9_valid ? word_used : 8'd0;
    end

    // exit tags of last passes

    reg  [3:0]  exit_valid;
    wire [15:0] exit_tags [0:4];
    wire [3:0]  exit_load = {exit_valid[2:0], s9_valid && s9_last} & {4{!hold}};

    assign exit_tags[0] = {s9_row_id, s9_row_last, s9_stripe_last, s9_srow0, s9_srow1};

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_exit
            reg [15:0] tags;
            wire       gclk;

            prm_clock_gate u_cg_exit (.clk(clk), .en(exit_load[stage]), .test_en(scan_en), .gclk(gclk));

            always @(posedge gclk) begin
                tags <= exit_tags[stage];
            end

            assign exit_tags[stage+1] = tags;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            exit_valid <= 4'd0;
        else if (!hold)
            exit_valid <= {exit_valid[2:0], s9_valid && s9_last};
    end

    assign x_valid = exit_valid[3] && !hold;
    assign {x_row_id, x_row_last, x_stripe_last, x_srow0, x_srow1} = exit_tags[4];

    // overhang drop count

    // Shares that the last row of a stripe sends to rel +1 and +2, and those that the row before it
    // sends to rel +2, land past the stripe's end. They are written to the two skipped row ids, which
    // the retire unit clears, and are counted here as the last pass of each beat leaves stage 9.
    wire        leave_9 = s9_valid && s9_last && !hold;
    reg  [11:0] row_c12;
    reg  [10:0] row_c2;
    reg  [10:0] prev_c2;
    wire [11:0] row_c12_next = row_c12 + {6'd0, s9_c12};
    wire [10:0] row_c2_next = row_c2 + {6'd0, s9_c2};
    wire [11:0] ovh_total = row_c12_next + (s9_srow0 ? 12'd0 : {1'b0, prev_c2});

    wire gclk_ovh;
    prm_clock_gate u_cg_ovh (.clk(clk), .en(rst || leave_9), .test_en(scan_en), .gclk(gclk_ovh));

    always @(posedge gclk_ovh) begin
        if (rst) begin
            row_c12 <= 12'd0;
            row_c2 <= 11'd0;
            prev_c2 <= 11'd0;
        end else if (s9_row_last) begin
            row_c12 <= 12'd0;
            row_c2 <= 11'd0;
            prev_c2 <= row_c2_next;
        end else begin
            row_c12 <= row_c12_next;
            row_c2 <= row_c2_next;
        end
        ovh_drop_n <= ovh_total;
    end

    always @(posedge clk) begin
        if (rst)
            ovh_drop_valid <= 1'b0;
        else
            ovh_drop_valid <= leave_9 && s9_stripe_last;
    end

endmodule
