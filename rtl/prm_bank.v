// A word update from the merge reads its old value from the bank macro, adds four saturating 16-bit
// points in stage 12 and writes the word back at the end of stage 13. The macro is read only for a word
// that is neither fresh (old value zero) nor still in flight (newest value taken from stage 13 as it
// passes), so one address is never read and written at one edge. The retire unit reads through the same
// port when the pipeline leaves it free, and its read marks the word fresh, which clears it without a write.

module prm_bank #(
    parameter BANK = 0
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             hold,

    input             req_valid,
    input      [6:0]  req_addr,
    input      [59:0] req_upd,

    input             rr_en,
    input      [6:0]  rr_addr,
    output            rr_grant,
    output reg        rr_valid,
    output     [63:0] rr_data,

    input             clr_en,
    input      [1:0]  clr_sel
);

    reg         s11_valid;
    reg  [6:0]  s11_addr;
    reg  [59:0] s11_upd;
    reg         s11_read;
    reg  [63:0] s11_base;
    reg         s12_valid;
    reg  [6:0]  s12_addr;
    reg  [59:0] s12_upd;
    reg  [63:0] s12_old;
    reg         s13_valid;
    reg  [6:0]  s13_addr;
    reg  [63:0] s13_word;
    wire [127:0] fresh;

    wire        ram_ren;
    wire [6:0]  ram_raddr;
    wire [63:0] ram_rdata;
    wire        ram_wen;

    // stage 10 read decision

    wire match_11 = s11_valid && (s11_addr == req_addr);
    wire match_12 = s12_valid && (s12_addr == req_addr);
    wire match_13 = s13_valid && (s13_addr == req_addr);
    wire need_read = req_valid && !match_11 && !match_12 && !match_13 && !fresh[req_addr];
    wire pipe_read = need_read && !hold;

    assign rr_grant = rr_en && !pipe_read;
    assign ram_ren = pipe_read || rr_en;
    assign ram_raddr = pipe_read ? req_addr : rr_addr;

    // stage 11 register

    wire load_11 = req_valid && !hold;
    wire gclk_11;
    prm_clock_gate u_cg_11 (.clk(clk), .en(load_11), .test_en(scan_en), .gclk(gclk_11));

    // A word that stage 13 writes at this edge is not read, so its new value is kept here instead.
    always @(posedge gclk_11) begin
        s11_addr <= req_addr;
        s11_upd <= req_upd;
        s11_read <= need_read;
        s11_base <= match_13 ? s13_word : 64'd0;
    end

    // stage 11 old value

    // The macro's read data is captured in the cycle after every pipeline read, held or not, because
    // a retire read during a hold would otherwise replace it at the macro output.
    reg        read_last;
    reg [63:0] read_capture;
    wire       gclk_capture;
    prm_clock_gate u_cg_capture (.clk(clk), .en(read_last), .test_en(scan_en), .gclk(gclk_capture));

    always @(posedge gclk_capture) begin
        read_capture <= ram_rdata;
    end

    always @(posedge clk) begin
        if (rst)
            read_last <= 1'b0;
        else
            read_last <= pipe_read;
    end

    wire [63:0] read_word = read_last ? ram_rdata : read_capture;
    wire        forward_11 = s13_valid && (s13_addr == s11_addr);
    wire [63:0] old_11 = forward_11 ? s13_word : s11_read ? read_word : s11_base;

    // stage 12 register

    wire load_12 = s11_valid && !hold;
    wire gclk_12;
    prm_clock_gate u_cg_12 (.clk(clk), .en(load_12), .test_en(scan_en), .gclk(gclk_12));

    always @(posedge gclk_12) begin
        s12_addr <= s11_addr;
        s12_upd <= s11_upd;
        s12_old <= old_11;
    end

    // stage 12 saturating adds

    wire        forward_12 = s13_valid && (s13_addr == s12_addr);
    wire [63:0] old_12 = forward_12 ? s13_word : s12_old;
    wire [63:0] new_12;

    genvar point;
    generate
        for (point = 0; point < 4; point = point + 1) begin : g_add
            wire [16:0] sum = {1'b0, old_12[16*point+15:16*point]} + {2'b00, s12_upd[15*point+14:15*point]};
            assign new_12[16*point+15:16*point] = sum[16] ? 16'hffff : sum[15:0];
        end
    endgenerate

    // stage 13 register and write

    wire load_13 = s12_valid && !hold;
    wire gclk_13;
    prm_clock_gate u_cg_13 (.clk(clk), .en(load_13), .test_en(scan_en), .gclk(gclk_13));

    always @(posedge gclk_13) begin
        s13_addr <= s12_addr;
        s13_word <= new_12;
    end

    assign ram_wen = s13_valid && !hold;

    // stage valid bits
    always @(posedge clk) begin
        if (rst) begin
            s11_valid <= 1'b0;
            s12_valid <= 1'b0;
            s13_valid <= 1'b0;
        end else if (!hold) begin
            s11_valid <= req_valid;
            s12_valid <= s11_valid;
            s13_valid <= s12_valid;
        end
    end

    // fresh bits by quarter

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_fresh
            reg  [31:0] bits;
            wire        cleared = clr_en && (clr_sel == quarter);
            wire        retired = rr_grant && (rr_addr[6:5] == quarter);
            wire        written = ram_wen && (s13_addr[6:5] == quarter);
            wire        gclk;
            integer     word;

            prm_clock_gate u_cg_fresh (.clk(clk), .en(rst || cleared || retired || written), .test_en(scan_en), .gclk(gclk));

            always @(posedge gclk) begin
                for (word = 0; word < 32; word = word + 1) begin
                    if (rst || cleared || (retired && rr_addr[4:0] == word[4:0]))
                        bits[word] <= 1'b1;
                    else if (written && s13_addr[4:0] == word[4:0])
                        bits[word] <= 1'b0;
                end
            end

            assign fresh[32*quarter+31:32*quarter] = bits;
        end
    endgenerate

    // retire read port

    reg rr_fresh;

    always @(posedge clk) begin
        if (rst)
            rr_valid <= 1'b0;
        else
            rr_valid <= rr_grant;
    end

    always @(posedge clk) begin
        if (rr_grant)
            rr_fresh <= fresh[rr_addr];
    end

    assign rr_data = rr_fresh ? 64'd0 : ram_rdata;

    // bank macro

    prm_bank_ram u_ram (
        .clk   (clk),
        .ren   (ram_ren),
        .raddr (ram_raddr),
        .rdata (ram_rdata),
        .wen   (ram_wen),
        .waddr (s13_addr),
        .wdata (s13_word)
    );

    always @(posedge clk) begin
        if (!rst && ram_ren && ram_wen)
            assert (ram_raddr != s13_addr) else $error("bank %0d: address %0d read and written at one edge", BANK, ram_raddr);
    end

endmodule
