`timescale 1ns/1ps

// Unit testbench of the input stage, the trace buffer and eight lanes up to the stage-7 register
module front_tb;

    localparam int LANES = 8;
    localparam int MAX_STRIPES = 64;
    localparam int MAX_ROWS = 256;
    localparam int MAX_BEATS = MAX_ROWS * 64;
    localparam longint TWO_PIXELS = 64'sd4194304;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    // DUT ports
    logic         pix_valid = 1'b0;
    wire          pix_ready;
    logic [63:0]  pix_dose = '0;
    logic         pix_row_last = 1'b0;
    logic         pix_stripe_last = 1'b0;

    logic         trace_valid = 1'b0;
    wire          trace_ready;
    logic [15:0]  trace_x = '0;
    logic [15:0]  trace_y = '0;

    logic         hold = 1'b0;
    logic         chold = 1'b0;
    logic         map_block = 1'b0;

    wire          map_rd;
    wire [5:0]    map_rd_word;
    wire          stripe_open;
    wire          accept_stripe_end;
    wire          s1n_valid;
    wire          s1n_first;
    wire [11:0]   s1n_row_id;
    wire          s1_valid;
    wire [63:0]   s1_dose;
    wire          s1_first;
    wire          s1_srow0;
    wire          s1_move;
    wire          v2;
    wire          v3;
    wire          v4;
    wire          v5;
    wire          v6;
    wire          t7_valid;
    wire [5:0]    t7_k;
    wire [11:0]   t7_row_id;
    wire          t7_row_first;
    wire          t7_row_last;
    wire          t7_stripe_last;
    wire          t7_srow0;
    wire          t7_srow1;
    wire          k0_6;
    wire          k63_6;
    wire          srow0_6;
    wire          srow1_6;
    wire          mark_err;

    wire          avail_next;
    wire [26:0]   bc_base_x;
    wire [26:0]   bc_base_y;
    wire [16:0]   bc_delta_x;
    wire [16:0]   bc_delta_y;

    wire [255:0]  map_word;
    wire [47:0]   l7_share [LANES];
    wire [2:0]    l7_dxi [LANES];
    wire [2:0]    l7_dyi [LANES];
    wire          l7_clamp_x [LANES];
    wire          l7_clamp_y [LANES];
    wire [2:0]    l7_drop_n [LANES];

    prm_input u_input (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .pix_valid         (pix_valid),
        .pix_ready         (pix_ready),
        .pix_dose          (pix_dose),
        .pix_row_last      (pix_row_last),
        .pix_stripe_last   (pix_stripe_last),
        .hold              (hold),
        .chold             (chold),
        .map_block         (map_block),
        .map_rd            (map_rd),
        .map_rd_word       (map_rd_word),
        .stripe_open       (stripe_open),
        .accept_stripe_end (accept_stripe_end),
        .s1n_valid         (s1n_valid),
        .s1n_first         (s1n_first),
        .s1n_row_id        (s1n_row_id),
        .s1_valid          (s1_valid),
        .s1_dose           (s1_dose),
        .s1_first          (s1_first),
        .s1_srow0          (s1_srow0),
        .s1_move           (s1_move),
        .v2                (v2),
        .v3                (v3),
        .v4                (v4),
        .v5                (v5),
        .v6                (v6),
        .t7_valid          (t7_valid),
        .t7_k              (t7_k),
        .t7_row_id         (t7_row_id),
        .t7_row_first      (t7_row_first),
        .t7_row_last       (t7_row_last),
        .t7_stripe_last    (t7_stripe_last),
        .t7_srow0          (t7_srow0),
        .t7_srow1          (t7_srow1),
        .k0_6              (k0_6),
        .k63_6             (k63_6),
        .srow0_6           (srow0_6),
        .srow1_6           (srow1_6),
        .mark_err          (mark_err)
    );

    prm_trace u_trace (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .trace_valid (trace_valid),
        .trace_ready (trace_ready),
        .trace_x     (trace_x),
        .trace_y     (trace_y),
        .hold        (hold),
        .chold       (chold),
        .s1_move     (s1_move),
        .s1_valid    (s1_valid),
        .s1_first    (s1_first),
        .s1_srow0    (s1_srow0),
        .avail_next  (avail_next),
        .bc_base_x   (bc_base_x),
        .bc_base_y   (bc_base_y),
        .bc_delta_x  (bc_delta_x),
        .bc_delta_y  (bc_delta_y)
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        prm_lane #(.LANE(j)) u_lane (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .hold       (hold),
            .chold      (chold),
            .s1_move    (s1_move),
            .s1_dose    (s1_dose[8*j +: 8]),
            .map_ox     (map_word[32*j +: 16]),
            .map_oy     (map_word[32*j+16 +: 16]),
            .bc_base_x  (bc_base_x),
            .bc_base_y  (bc_base_y),
            .bc_delta_x (bc_delta_x),
            .bc_delta_y (bc_delta_y),
            .v2         (v2),
            .v3         (v3),
            .v4         (v4),
            .v5         (v5),
            .v6         (v6),
            .k0_6       (k0_6),
            .k63_6      (k63_6),
            .srow0_6    (srow0_6),
            .srow1_6    (srow1_6),
            .l7_share   (l7_share[j]),
            .l7_dxi     (l7_dxi[j]),
            .l7_dyi     (l7_dyi[j]),
            .l7_clamp_x (l7_clamp_x[j]),
            .l7_clamp_y (l7_clamp_y[j]),
            .l7_drop_n  (l7_drop_n[j])
        );
    end

    // Stimulus tables
    int          stripe_count;
    int          row_count;
    int          beat_count;
    int          stripe_rows [MAX_STRIPES];
    logic [15:0] map_x [MAX_STRIPES][64][LANES];
    logic [15:0] map_y [MAX_STRIPES][64][LANES];
    logic [15:0] sample_x [MAX_ROWS];
    logic [15:0] sample_y [MAX_ROWS];
    int          trace_rate [MAX_ROWS];
    int          beat_k [MAX_BEATS];
    int          beat_row [MAX_BEATS];
    int          beat_rho [MAX_BEATS];
    int          beat_stripe [MAX_BEATS];
    int          beat_row_id [MAX_BEATS];
    logic [63:0] beat_dose [MAX_BEATS];
    logic        beat_row_mark [MAX_BEATS];
    logic        beat_stripe_mark [MAX_BEATS];
    int          expected_mark_errors;

    function automatic logic [15:0] pick_offset(int style);
        int r;
        r = $urandom_range(0, 99);
        if (style == 1) begin
            // Offsets around the clamp limit and the rounding steps, for stripes without stage error
            case ($urandom_range(0, 7))
                0: return 16'd8192;
                1: return -16'sd8192;
                2: return 16'd8193;
                3: return -16'sd8193;
                4: return 16'(128 * $urandom_range(0, 63));
                5: return 16'(-128 * $urandom_range(0, 63));
                6: return 16'($urandom_range(0, 16383)) - 16'd8192;
                default: return 16'd0;
            endcase
        end
        if (r < 55)
            return 16'($urandom_range(0, 8191)) - 16'd4096;
        if (r < 80)
            return 16'($urandom);
        if (r < 90)
            return 16'd0;
        return 16'($urandom_range(0, 511)) - 16'd256;
    endfunction

    function automatic logic [15:0] pick_sample(int style);
        case (style)
            1: return 16'd0;
            2: return 16'($urandom);
            default: return 16'($urandom_range(0, 2047)) - 16'd1024;
        endcase
    endfunction

    function automatic logic [7:0] pick_dose();
        case ($urandom_range(0, 9))
            0: return 8'd0;
            1: return 8'd255;
            2: return 8'($urandom_range(0, 3));
            default: return 8'($urandom);
        endcase
    endfunction

    // Stripes of one to five rows, each with its own map image, stage error style and trace rate
    task automatic build_stream(int rows_wanted);
        int row_id;
        int style;
        int rate;
        row_id = 0;
        stripe_count = 0;
        row_count = 0;
        beat_count = 0;
        expected_mark_errors = 0;
        while (row_count < rows_wanted) begin
            int rows;
            rows = (stripe_count < 3) ? stripe_count + 1 : $urandom_range(1, 5);
            if (row_count + rows > rows_wanted)
                rows = rows_wanted - row_count;
            style = $urandom_range(0, 2);
            rate = (stripe_count % 6 >= 4) ? 5 : $urandom_range(20, 600);
            stripe_rows[stripe_count] = rows;
            for (int k = 0; k < 64; k++) begin
                for (int j = 0; j < LANES; j++) begin
                    map_x[stripe_count][k][j] = pick_offset(style);
                    map_y[stripe_count][k][j] = pick_offset(style);
                end
            end
            for (int rho = 0; rho < rows; rho++) begin
                sample_x[row_count] = pick_sample(style);
                sample_y[row_count] = pick_sample(style);
                trace_rate[row_count] = rate;
                for (int k = 0; k < 64; k++) begin
                    logic row_mark;
                    logic stripe_mark;
                    beat_k[beat_count] = k;
                    beat_row[beat_count] = row_count;
                    beat_rho[beat_count] = rho;
                    beat_stripe[beat_count] = stripe_count;
                    beat_row_id[beat_count] = row_id;
                    for (int j = 0; j < LANES; j++)
                        beat_dose[beat_count][8*j +: 8] = pick_dose();
                    row_mark = (k == 63);
                    stripe_mark = (k == 63) && (rho == rows - 1);
                    // Wrong marks that leave the stripe structure as it is
                    if ($urandom_range(0, 99) < 2)
                        row_mark = !row_mark;
                    if (k != 63 && $urandom_range(0, 99) < 2)
                        stripe_mark = 1'b1;
                    beat_row_mark[beat_count] = row_mark;
                    beat_stripe_mark[beat_count] = stripe_mark;
                    if (row_mark != (k == 63) || (stripe_mark && k != 63))
                        expected_mark_errors++;
                    beat_count++;
                end
                row_id = (row_id + ((rho == rows - 1) ? 3 : 1)) % 4096;
                row_count++;
            end
            stripe_count++;
        end
    endtask

    // Reference arithmetic
    typedef struct {
        logic [47:0] share;
        int          dxi;
        int          dyi;
        bit          clamp_x;
        bit          clamp_y;
        int          drop_n;
        longint      disp_x;
        longint      disp_y;
        int          drop_column_low;
        int          drop_column_high;
        int          drop_row;
    } lane_result_t;

    function automatic void round_displacement(longint disp, output int step, output bit clamped);
        clamped = 1'b0;
        if (disp > TWO_PIXELS) begin
            disp = TWO_PIXELS;
            clamped = 1'b1;
        end else if (disp < -TWO_PIXELS) begin
            disp = -TWO_PIXELS;
            clamped = 1'b1;
        end
        step = int'((disp + 64'sd65536) >>> 17);
    endfunction

    function automatic lane_result_t reference_lane(int beat, int lane);
        lane_result_t result;
        longint offset_x;
        longint offset_y;
        longint current_x;
        longint current_y;
        longint previous_x;
        longint previous_y;
        int column;
        int step_x;
        int step_y;
        int fx;
        int fy;
        int dose;
        int weight [4];
        int row;

        column = 8 * beat_k[beat] + lane;
        row = beat_row[beat];
        offset_x = longint'($signed(map_x[beat_stripe[beat]][beat_k[beat]][lane]));
        offset_y = longint'($signed(map_y[beat_stripe[beat]][beat_k[beat]][lane]));
        current_x = longint'($signed(sample_x[row]));
        current_y = longint'($signed(sample_y[row]));
        previous_x = (beat_rho[beat] == 0) ? current_x : longint'($signed(sample_x[row - 1]));
        previous_y = (beat_rho[beat] == 0) ? current_y : longint'($signed(sample_y[row - 1]));

        result.disp_x = 512 * offset_x + 512 * previous_x + (current_x - previous_x) * column;
        result.disp_y = 512 * offset_y + 512 * previous_y + (current_y - previous_y) * column;
        round_displacement(result.disp_x, step_x, result.clamp_x);
        round_displacement(result.disp_y, step_y, result.clamp_y);

        result.dxi = step_x >>> 4;
        result.dyi = step_y >>> 4;
        fx = step_x & 15;
        fy = step_y & 15;
        weight[0] = (16 - fx) * (16 - fy);
        weight[1] = fx * (16 - fy);
        weight[2] = (16 - fx) * fy;
        weight[3] = fx * fy;
        dose = int'(beat_dose[beat][8*lane +: 8]);

        result.drop_n = 0;
        result.drop_column_low = 0;
        result.drop_column_high = 0;
        result.drop_row = 0;
        for (int corner = 0; corner < 4; corner++) begin
            int share;
            int landing_column;
            int landing_row;
            share = (dose * weight[corner] + 8) >> 4;
            landing_column = column + result.dxi + (corner & 1);
            landing_row = beat_rho[beat] + result.dyi + (corner >> 1);
            if (landing_column < 0 || landing_column > 511 || landing_row < 0) begin
                if (share != 0) begin
                    result.drop_n++;
                    if (landing_column < 0)
                        result.drop_column_low++;
                    if (landing_column > 511)
                        result.drop_column_high++;
                    if (landing_row < 0)
                        result.drop_row++;
                end
                share = 0;
            end
            result.share[12*corner +: 12] = 12'(share);
        end
        return result;
    endfunction

    // Map macro and the capture register of the map path. The macro output is scrambled in every
    // cycle without a read, so a lane that takes its offsets at the wrong time gets garbage.
    int           serving_stripe = 0;
    logic [255:0] macro_q;
    logic [255:0] map_capture;
    logic         read_last = 1'b0;

    assign map_word = read_last ? macro_q : map_capture;

    always @(posedge clk) begin
        logic [255:0] word;
        if (map_rd) begin
            for (int j = 0; j < LANES; j++)
                word[32*j +: 32] = {map_y[serving_stripe][map_rd_word][j], map_x[serving_stripe][map_rd_word][j]};
        end else begin
            for (int j = 0; j < LANES; j++)
                word[32*j +: 32] = $urandom;
        end
        macro_q <= word;
        read_last <= map_rd;
        if (read_last)
            map_capture <= macro_q;
        if (accept_stripe_end)
            serving_stripe <= serving_stripe + 1;
    end

    // Holds. The underflow term is what the stall controller adds to the random holds.
    logic hold_random = 1'b0;
    logic chold_random = 1'b0;
    logic block_random = 1'b0;
    int   underflow_cycles = 0;

    always @(posedge clk) begin
        hold <= hold_random | (s1n_valid & s1n_first & ~avail_next);
        chold <= chold_random;
        map_block <= block_random;
        if (s1n_valid & s1n_first & ~avail_next)
            underflow_cycles++;
    end

    // Drivers, changed on the falling edge after the transfers of the rising edge are known
    bit  pix_taken = 1'b0;
    bit  trace_taken = 1'b0;

    always @(posedge clk) begin
        pix_taken = pix_valid && pix_ready;
        trace_taken = trace_valid && trace_ready;
    end

    int  next_beat = 0;
    int  next_sample = 0;
    int  pix_rate = 90;
    int  hold_left = 0;
    int  chold_left = 0;
    bit  stream_done = 1'b0;

    always @(negedge clk) begin
        if (!rst) begin
            if (pix_taken)
                pix_valid = 1'b0;
            if (!pix_valid && next_beat < beat_count && $urandom_range(0, 99) < pix_rate) begin
                pix_valid = 1'b1;
                pix_dose = beat_dose[next_beat];
                pix_row_last = beat_row_mark[next_beat];
                pix_stripe_last = beat_stripe_mark[next_beat];
                next_beat++;
            end
            if (trace_taken)
                trace_valid = 1'b0;
            if (!trace_valid && next_sample < row_count && $urandom_range(0, 999) < trace_rate[next_sample]) begin
                trace_valid = 1'b1;
                trace_x = sample_x[next_sample];
                trace_y = sample_y[next_sample];
                next_sample++;
            end

            if (hold_left > 0)
                hold_left--;
            else if ($urandom_range(0, 99) < 6)
                hold_left = $urandom_range(1, 4);
            hold_random = hold_left > 0;
            if (chold_left > 0)
                chold_left--;
            else if ($urandom_range(0, 99) < 6)
                chold_left = $urandom_range(1, 2);
            chold_random = chold_left > 0;
            block_random = $urandom_range(0, 99) < 3;
            if ($urandom_range(0, 199) == 0)
                pix_rate = $urandom_range(40, 100);
        end
    end

    // Checks on the rising edge, before any register moves
    int accepted = 0;
    int checked = 0;
    int stage1_beat = -1;
    int stage1_next_beat = -1;
    bit stage1_next_valid = 1'b0;
    int samples_pushed = 0;
    int rows_started = 0;
    int marks_seen = 0;
    bit expect_open = 1'b0;
    int errors = 0;

    int clamp_x_pos = 0;
    int clamp_x_neg = 0;
    int clamp_y_pos = 0;
    int clamp_y_neg = 0;
    int exact_limit = 0;
    int drops_column_low = 0;
    int drops_column_high = 0;
    int drops_row0 = 0;
    int drops_row1 = 0;
    int hold_cycles = 0;
    int chold_cycles = 0;
    int block_cycles = 0;
    int beats_first = 0;
    int beats_last = 0;
    int one_row_stripes = 0;

    task automatic fail(string what);
        errors++;
        $error("%s at %0t", what, $time);
    endtask

    task automatic check_stage7(int beat);
        lane_result_t expected;
        if (t7_k != 6'(beat_k[beat]) || t7_row_id != 12'(beat_row_id[beat]))
            fail($sformatf("beat %0d: stage-7 tag k %0d row %0d, expected k %0d row %0d",
                           beat, t7_k, t7_row_id, beat_k[beat], beat_row_id[beat]));
        if (t7_row_first != (beat_k[beat] == 0) || t7_row_last != (beat_k[beat] == 63))
            fail($sformatf("beat %0d: row first/last flags wrong", beat));
        if (t7_stripe_last != (beat_k[beat] == 63 && beat_rho[beat] == stripe_rows[beat_stripe[beat]] - 1))
            fail($sformatf("beat %0d: stripe_last flag wrong", beat));
        if (t7_srow0 != (beat_rho[beat] == 0) || t7_srow1 != (beat_rho[beat] == 1))
            fail($sformatf("beat %0d: stripe row flags wrong", beat));
        if (beat_k[beat] == 0)
            beats_first++;
        if (beat_k[beat] == 63)
            beats_last++;
        for (int j = 0; j < LANES; j++) begin
            expected = reference_lane(beat, j);
            if (l7_share[j] !== expected.share)
                fail($sformatf("beat %0d lane %0d: shares %h, expected %h", beat, j, l7_share[j], expected.share));
            if (l7_dxi[j] !== 3'(expected.dxi) || l7_dyi[j] !== 3'(expected.dyi))
                fail($sformatf("beat %0d lane %0d: dxi %0d dyi %0d, expected %0d %0d", beat, j,
                               $signed(l7_dxi[j]), $signed(l7_dyi[j]), expected.dxi, expected.dyi));
            if (l7_clamp_x[j] !== expected.clamp_x || l7_clamp_y[j] !== expected.clamp_y)
                fail($sformatf("beat %0d lane %0d: clamp flags %b%b, expected %b%b", beat, j,
                               l7_clamp_x[j], l7_clamp_y[j], expected.clamp_x, expected.clamp_y));
            if (l7_drop_n[j] !== 3'(expected.drop_n))
                fail($sformatf("beat %0d lane %0d: drop count %0d, expected %0d", beat, j, l7_drop_n[j],
                               expected.drop_n));
            if (expected.disp_x > TWO_PIXELS)
                clamp_x_pos++;
            if (expected.disp_x < -TWO_PIXELS)
                clamp_x_neg++;
            if (expected.disp_y > TWO_PIXELS)
                clamp_y_pos++;
            if (expected.disp_y < -TWO_PIXELS)
                clamp_y_neg++;
            if (expected.disp_x == TWO_PIXELS || expected.disp_x == -TWO_PIXELS)
                exact_limit++;
            drops_column_low += expected.drop_column_low;
            drops_column_high += expected.drop_column_high;
            if (beat_rho[beat] == 0)
                drops_row0 += expected.drop_row;
            else
                drops_row1 += expected.drop_row;
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            if (pix_ready || trace_ready)
                fail("ready asserted in reset");
        end else begin
            // Stage 7 leaves
            if (t7_valid && !hold && !chold) begin
                if (checked >= accepted)
                    fail("beat at stage 7 that was never accepted");
                else
                    check_stage7(checked);
                checked++;
            end

            // Stage-1 lookahead of the previous cycle against the stage-1 register now
            if (s1_valid !== stage1_next_valid)
                fail("s1n_valid did not predict s1_valid");
            if (stage1_next_valid && stage1_beat != stage1_next_beat)
                fail("stage 1 holds the wrong beat");

            // Sample use. A sample pushed at this edge is too late for a row started at it.
            if (s1_move && s1_first) begin
                if (samples_pushed <= rows_started)
                    fail("row started without its trace sample");
                rows_started++;
            end
            if (trace_valid && trace_ready)
                samples_pushed++;

            // Accept
            if (stripe_open !== expect_open)
                fail("stripe_open wrong");
            if (map_rd !== (pix_valid && pix_ready))
                fail("map read does not follow accept");
            if (pix_valid && pix_ready) begin
                if (map_rd_word != 6'(beat_k[accepted]))
                    fail("map read word is not the beat index");
                if (accept_stripe_end !== (beat_k[accepted] == 63 && beat_stripe_mark[accepted]))
                    fail("accept_stripe_end wrong");
                expect_open = !(beat_k[accepted] == 63 && beat_stripe_mark[accepted]);
                accepted++;
            end else if (accept_stripe_end)
                fail("accept_stripe_end without accept");

            if (s1n_valid) begin
                int beat;
                beat = (pix_valid && pix_ready) ? accepted - 1 : stage1_beat;
                if (s1n_first !== (beat_k[beat] == 0))
                    fail("s1n_first wrong");
                if (s1n_first && s1n_row_id != 12'(beat_row_id[beat]))
                    fail("s1n_row_id wrong");
                stage1_next_beat = beat;
            end
            stage1_next_valid = s1n_valid;
            if (pix_valid && pix_ready)
                stage1_beat = accepted - 1;

            if (mark_err)
                marks_seen++;
            if (hold)
                hold_cycles++;
            if (chold)
                chold_cycles++;
            if (map_block && !hold && !chold)
                block_cycles++;
        end
    end

    // Run
    int seed;
    int cycles;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        build_stream(48);
        for (int s = 0; s < stripe_count; s++)
            if (stripe_rows[s] == 1)
                one_row_stripes++;

        repeat (5) @(negedge clk);
        rst = 1'b0;

        cycles = 0;
        while (checked < beat_count && cycles < 40 * beat_count) begin
            @(negedge clk);
            cycles++;
        end
        repeat (10) @(negedge clk);

        if (checked != beat_count)
            fail($sformatf("%0d of %0d beats reached stage 7", checked, beat_count));
        if (accepted != beat_count)
            fail($sformatf("%0d of %0d beats accepted", accepted, beat_count));
        if (samples_pushed != row_count || rows_started != row_count)
            fail($sformatf("samples pushed %0d, rows started %0d, rows %0d", samples_pushed, rows_started, row_count));
        if (marks_seen != expected_mark_errors)
            fail($sformatf("mark errors %0d, expected %0d", marks_seen, expected_mark_errors));

        // The stream must have reached the cases it was built for
        if (clamp_x_pos == 0 || clamp_x_neg == 0 || clamp_y_pos == 0 || clamp_y_neg == 0)
            fail("a clamp direction was never reached");
        if (exact_limit == 0)
            fail("no displacement of exactly 2 pixels");
        if (drops_column_low == 0 || drops_column_high == 0 || drops_row0 == 0 || drops_row1 == 0)
            fail("a drop case was never reached");
        if (underflow_cycles == 0 || hold_cycles == 0 || chold_cycles == 0 || block_cycles == 0)
            fail("a hold kind was never reached");
        if (one_row_stripes == 0 || beats_first != row_count || beats_last != row_count)
            fail("stream shape not covered");

        $display("beats %0d rows %0d stripes %0d (one-row %0d) cycles %0d", beat_count, row_count, stripe_count,
                 one_row_stripes, cycles);
        $display("clamps x+ %0d x- %0d y+ %0d y- %0d, exact limit %0d", clamp_x_pos, clamp_x_neg, clamp_y_pos,
                 clamp_y_neg, exact_limit);
        $display("drops column<0 %0d column>511 %0d row0 %0d row1 %0d, mark errors %0d", drops_column_low,
                 drops_column_high, drops_row0, drops_row1, marks_seen);
        $display("hold %0d (underflow %0d) chold %0d map block %0d cycles", hold_cycles, underflow_cycles,
                 chold_cycles, block_cycles);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
