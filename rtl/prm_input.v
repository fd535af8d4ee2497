// Pixel input stage and the tag pipeline of stages 1 to 7.
// A beat is registered when pix_valid meets pix_ready. We count beats and rows ourselves, so the marks
// only end a stripe and feed the mark error count. The tags of each beat (beat index, row id, stripe row
// flags) follow the lane data to stage 7 under the same hold rule as the lanes.
module prm_input (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        pix_valid,
    output wire        pix_ready,
    input  wire [63:0] pix_dose,
    input  wire        pix_row_last,
    input  wire        pix_stripe_last,

    input  wire        hold,
    input  wire        chold,
    input  wire        map_block,

    output wire        map_rd,
    output wire [5:0]  map_rd_word,
    output wire        stripe_open,
    output wire        accept_stripe_end,

    output wire        s1n_valid,
    output wire        s1n_first,
    output wire [11:0] s1n_row_id,

    output wire        s1_valid,
    output wire [63:0] s1_dose,
    output wire        s1_first,
    output wire        s1_srow0,
    output wire        s1_move,

    output wire        v2,
    output wire        v3,
    output wire        v4,
    output wire        v5,
    output wire        v6,

    output wire        t7_valid,
    output wire [5:0]  t7_k,
    output wire [11:0] t7_row_id,
    output wire        t7_row_first,
    output wire        t7_row_last,
    output wire        t7_stripe_last,
    output wire        t7_srow0,
    output wire        t7_srow1,

    output wire        k0_6,
    output wire        k63_6,
    output wire        srow0_6,
    output wire        srow1_6,

    output reg         mark_err
);

    // Tag fields
    localparam TAG_W = 23;
    localparam TAG_ROW = 6;
    localparam TAG_FIRST = 18;
    localparam TAG_LAST = 19;
    localparam TAG_STRIPE_LAST = 20;
    localparam TAG_SROW0 = 21;
    localparam TAG_SROW1 = 22;

    wire held = hold | chold;
    wire accept = pix_valid & pix_ready;

    // Stripe turnaround
    // A swap acked on the ring just before a stripe's last beat can still be in the ring FIFO's
    // synchronizer when that beat is taken, and reaches the map unit up to four edges later. The
    // next stripe's first beat waits those four cycles, so such a swap serves that stripe.
    reg  [3:0] turn_wait;
    wire       gclk_turn;

    prm_clock_gate u_cg_turn (
        .clk     (clk),
        .en      (rst | accept_stripe_end | turn_wait[0]),
        .test_en (scan_en),
        .gclk    (gclk_turn)
    );

    always @(posedge gclk_turn) begin
        if (rst)
            turn_wait <= 4'b0000;
        else if (accept_stripe_end)
            turn_wait <= 4'b1111;
        else
            turn_wait <= turn_wait >> 1;
    end

    assign pix_ready = ~rst & ~hold & ~chold & ~map_block & ~turn_wait[0];

    // Beat, row and stripe counters. Everything that meets pix_valid or pix_stripe_last is kept
    // one gate deep: the first and last beat flags are flops, and a row takes its id on its first
    // beat, from the previous row's id and whether that row ended a stripe.
    reg [5:0]  beat_count;
    reg        beat_first;
    reg        beat_last;
    reg [11:0] row_count;
    reg        stripe_ended;
    reg [1:0]  stripe_row;
    reg        stripe_open_q;

    wire stripe_end = beat_last & pix_stripe_last;

    // The two row ids after a stripe's last row are left unused, so the retire unit can clear them
    wire [11:0] row_start = row_count + (stripe_ended ? 12'd3 : 12'd1);
    wire [11:0] accept_row_id = beat_first ? row_start : row_count;

    wire gclk_count;

    prm_clock_gate u_cg_count (
        .clk     (clk),
        .en      (accept | rst),
        .test_en (scan_en),
        .gclk    (gclk_count)
    );

    // The row counter starts one below zero, so the first row after reset gets id 0
    always @(posedge gclk_count) begin
        if (rst) begin
            beat_count <= 6'd0;
            beat_first <= 1'b1;
            beat_last <= 1'b0;
            row_count <= 12'hfff;
            stripe_ended <= 1'b0;
            stripe_row <= 2'd0;
            stripe_open_q <= 1'b0;
        end else begin
            beat_count <= beat_count + 6'd1;
            beat_first <= beat_last;
            beat_last <= beat_count == 6'd62;
            stripe_open_q <= ~stripe_end;
            if (beat_first)
                row_count <= row_start;
            if (beat_last) begin
                stripe_ended <= pix_stripe_last;
                if (pix_stripe_last)
                    stripe_row <= 2'd0;
                else if (stripe_row != 2'd2)
                    stripe_row <= stripe_row + 2'd1;
            end
        end
    end

    assign stripe_open = stripe_open_q;
    assign accept_stripe_end = accept & stripe_end;
    assign map_rd = accept;
    assign map_rd_word = beat_count;

    // Mark errors
    wire marks_wrong = (pix_row_last ^ beat_last) | (pix_stripe_last & ~beat_last);

    always @(posedge clk)
        mark_err <= accept & marks_wrong;

    // Stage 1
    wire [TAG_W-1:0] accept_tag = {
        stripe_row == 2'd1,
        stripe_row == 2'd0,
        stripe_end,
        beat_last,
        beat_first,
        accept_row_id,
        beat_count
    };

    reg [63:0]      s1_dose_q;
    reg [TAG_W-1:0] s1_tag;
    reg             s1_valid_q;

    wire gclk_s1;

    prm_clock_gate u_cg_s1 (
        .clk     (clk),
        .en      (accept),
        .test_en (scan_en),
        .gclk    (gclk_s1)
    );

    always @(posedge gclk_s1) begin
        s1_dose_q <= pix_dose;
        s1_tag <= accept_tag;
    end

    always @(posedge clk) begin
        if (rst)
            s1_valid_q <= 1'b0;
        else if (!held)
            s1_valid_q <= accept;
    end

    assign s1_valid = s1_valid_q;
    assign s1_dose = s1_dose_q;
    assign s1_first = s1_tag[TAG_FIRST];
    assign s1_srow0 = s1_tag[TAG_SROW0];
    assign s1_move = s1_valid_q & ~held;

    // Lookahead for the stall controller. While pix_ready is low nothing enters, so the held beat's
    // tags are the ones that matter. Only s1n_valid sees pix_valid.
    assign s1n_valid = accept | (s1_valid_q & held);
    assign s1n_first = pix_ready ? beat_first : s1_tag[TAG_FIRST];
    assign s1n_row_id = pix_ready ? accept_row_id : s1_tag[TAG_ROW +: 12];

    // Stages 2 to 7
    wire [TAG_W-1:0] tag_pipe [1:7];
    wire [7:1]       valid_pipe;

    assign tag_pipe[1] = s1_tag;
    assign valid_pipe[1] = s1_valid_q;

    genvar n;
    generate
        for (n = 2; n <= 7; n = n + 1) begin : g_stage
            reg [TAG_W-1:0] tag;
            reg             valid;
            wire            gclk_tag;

            prm_clock_gate u_cg_tag (
                .clk     (clk),
                .en      (valid_pipe[n-1] & ~held),
                .test_en (scan_en),
                .gclk    (gclk_tag)
            );

            always @(posedge gclk_tag)
                tag <= tag_pipe[n-1];

            always @(posedge clk) begin
                if (rst)
                    valid <= 1'b0;
                else if (!held)
                    valid <= valid_pipe[n-1];
            end

            assign tag_pipe[n] = tag;
            assign valid_pipe[n] = valid;
        end
    endgenerate

    assign v2 = valid_pipe[2];
    assign v3 = valid_pipe[3];
    assign v4 = valid_pipe[4];
    assign v5 = valid_pipe[5];
    assign v6 = valid_pipe[6];

    assign k0_6 = tag_pipe[6][TAG_FIRST];
    assign k63_6 = tag_pipe[6][TAG_LAST];
    assign srow0_6 = tag_pipe[6][TAG_SROW0];
    assign srow1_6 = tag_pipe[6][TAG_SROW1];

    assign t7_valid = valid_pipe[7];
    assign t7_k = tag_pipe[7][5:0];
    assign t7_row_id = tag_pipe[7][TAG_ROW +: 12];
    assign t7_row_first = tag_pipe[7][TAG_FIRST];
    assign t7_row_last = tag_pipe[7][TAG_LAST];
    assign t7_stripe_last = tag_pipe[7][TAG_STRIPE_LAST];
    assign t7_srow0 = tag_pipe[7][TAG_SROW0];
    assign t7_srow1 = tag_pipe[7][TAG_SROW1];

endmodule
