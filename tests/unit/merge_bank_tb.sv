`timescale 1ns/1ps

// Unit testbench of the merge crossbar with the eight bank pipelines

module merge_bank_tb;

    localparam LANES = 8;
    localparam BANKS = 8;
    localparam FLIGHT = 64;

    // clock and stage registers driven by the bench
    reg clk = 1'b0;
    always #1 clk = !clk;

    reg          rst = 1'b1;
    reg          hold = 1'b0;
    reg          t7_valid = 1'b0;
    reg  [5:0]   t7_k = 6'd0;
    reg  [11:0]  t7_row_id = 12'd0;
    reg          t7_row_last = 1'b0;
    reg          t7_stripe_last = 1'b0;
    reg          t7_srow0 = 1'b0;
    reg          t7_srow1 = 1'b0;
    reg  [383:0] l7_share = 384'd0;
    reg  [23:0]  l7_dxi = 24'd0;
    reg  [23:0]  l7_dyi = 24'd0;

    wire         chold;
    wire [7:0]   req_valid;
    wire [55:0]  req_addr;
    wire [479:0] req_upd;
    wire         x_valid;
    wire [11:0]  x_row_id;
    wire         x_row_last;
    wire         x_stripe_last;
    wire         x_srow0;
    wire         x_srow1;
    wire         ovh_drop_valid;
    wire [11:0]  ovh_drop_n;
    wire         conflict_beat;

    reg  [7:0]   rr_en = 8'd0;
    reg  [6:0]   rr_addr [0:BANKS-1];
    wire [7:0]   rr_grant;
    wire [7:0]   rr_valid;
    wire [63:0]  rr_data [0:BANKS-1];
    reg  [7:0]   clr_en = 8'd0;
    reg  [1:0]   clr_sel [0:BANKS-1];

    // probes of the macro pins and of the paths that the run must reach
    wire [7:0]   bank_ren;
    wire [7:0]   bank_wen;
    wire [6:0]   bank_raddr [0:BANKS-1];
    wire [6:0]   bank_waddr [0:BANKS-1];
    wire [7:0]   seen_forward_13;
    wire [7:0]   seen_forward_11;
    wire [7:0]   seen_forward_12;
    wire [7:0]   seen_held_capture;

    prm_merge dut_merge (
        .clk(clk), .rst(rst), .scan_en(1'b0), .hold(hold), .chold(chold),
        .t7_valid(t7_valid), .t7_k(t7_k), .t7_row_id(t7_row_id), .t7_row_last(t7_row_last),
        .t7_stripe_last(t7_stripe_last), .t7_srow0(t7_srow0), .t7_srow1(t7_srow1),
        .l7_share(l7_share), .l7_dxi(l7_dxi), .l7_dyi(l7_dyi),
        .req_valid(req_valid), .req_addr(req_addr), .req_upd(req_upd),
        .x_valid(x_valid), .x_row_id(x_row_id), .x_row_last(x_row_last), .x_stripe_last(x_stripe_last),
        .x_srow0(x_srow0), .x_srow1(x_srow1),
        .ovh_drop_valid(ovh_drop_valid), .ovh_drop_n(ovh_drop_n), .conflict_beat(conflict_beat)
    );

    genvar gb;
    generate
        for (gb = 0; gb < BANKS; gb = gb + 1) begin : g_bank
            prm_bank #(.BANK(gb)) u_bank (
                .clk(clk), .rst(rst), .scan_en(1'b0), .hold(hold),
                .req_valid(req_valid[gb]), .req_addr(req_addr[7*gb+6:7*gb]), .req_upd(req_upd[60*gb+59:60*gb]),
                .rr_en(rr_en[gb]), .rr_addr(rr_addr[gb]), .rr_grant(rr_grant[gb]), .rr_valid(rr_valid[gb]),
                .rr_data(rr_data[gb]), .clr_en(clr_en[gb]), .clr_sel(clr_sel[gb])
            );

            assign bank_ren[gb] = u_bank.u_ram.ren;
            assign bank_wen[gb] = u_bank.u_ram.wen;
            assign bank_raddr[gb] = u_bank.u_ram.raddr;
            assign bank_waddr[gb] = u_bank.u_ram.waddr;
            assign seen_forward_13[gb] = u_bank.match_13 && req_valid[gb] && !hold;
            assign seen_forward_11[gb] = u_bank.forward_11 && u_bank.s11_valid && !hold;
            assign seen_forward_12[gb] = u_bank.forward_12 && u_bank.s12_valid && !hold;
            assign seen_held_capture[gb] = hold && u_bank.read_last && rr_grant[gb];
        end
    endgenerate

    // Random numbers come from our own xorshift, so that every simulator draws the same stream.

    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int n);
        return int'(next_random() % n);
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic int clamp32(int value);
        if (value > 32)
            return 32;
        if (value < -32)
            return -32;
        return value;
    endfunction

    // reference accumulators by row slot and column

    int reference [0:7][0:511];
    int errors = 0;
    int edge_count = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR at edge %0d: %s", edge_count, text);
    endtask

    // stream state

    int hold_edges = 0;
    int rows_total = 96;
    int rows_begun = 0;
    int stripe_rows = 0;
    int rho = 0;
    int row_id = 0;
    int next_k = 0;
    bit row_open = 1'b0;
    bit stream_done = 1'b0;
    int last_row_id = 0;
    int row_mode = 0;
    int dx_base = 0;
    int dy_base = 0;
    bit hot_stripe = 1'b0;
    bit hot_done = 1'b0;
    bit quiet_row = 1'b0;

    // beat in stage 7
    int  now_npass;
    int  now_load_edge;
    int  now_overhang;
    bit  now_write [0:BANKS-1];
    int  now_waddr [0:BANKS-1];

    // beats between stage 8 and their exit
    int  flight_row_id [0:FLIGHT-1];
    bit  flight_row_last [0:FLIGHT-1];
    bit  flight_stripe_last [0:FLIGHT-1];
    bit  flight_srow0 [0:FLIGHT-1];
    bit  flight_srow1 [0:FLIGHT-1];
    int  flight_npass [0:FLIGHT-1];
    int  flight_load_edge [0:FLIGHT-1];
    int  flight_move_edge [0:FLIGHT-1];
    int  flight_holds [0:FLIGHT-1];
    bit  flight_write [0:FLIGHT-1][0:BANKS-1];
    int  flight_waddr [0:FLIGHT-1][0:BANKS-1];
    int  flight_head = 0;
    int  flight_tail = 0;

    // overhang counts per stripe
    int  overhang_sum = 0;
    int  overhang_expected [0:255];
    int  overhang_head = 0;
    int  overhang_tail = 0;

    // statistics
    int  beats_moved = 0;
    int  pass_beats [1:3];
    int  chold_expected = 0;
    int  chold_seen = 0;
    int  conflicts_expected = 0;
    int  conflicts_seen = 0;
    int  clean_exits = 0;
    int  short_exits = 0;
    int  words_checked = 0;
    int  saturated_words = 0;
    int  forward_13_count = 0;
    int  forward_11_count = 0;
    int  forward_12_count = 0;
    int  held_capture_count = 0;
    int  grants_denied = 0;

    // beats as the lanes present them at stage 7

    task automatic make_beat(input int k);
        int  j;
        int  corner;
        int  dose;
        int  dx;
        int  dy;
        int  dxi;
        int  dyi;
        int  fx;
        int  fy;
        int  weight;
        int  share;
        int  column;
        int  rel;
        int  stripe_row;
        int  slot;
        int  word;
        int  bank;
        int  address;
        bit  wild;
        bit  even_rows [0:2];
        bit  odd_rows [0:1];
        int  even_count;
        int  odd_count;
        int  last_even;
        int  last_odd;
        int  seen;
        int  shares [0:LANES-1][0:3];
        int  lane_dyi [0:LANES-1];
        int  lane_dxi [0:LANES-1];
        reg [383:0] share_bus;
        reg [23:0]  dxi_bus;
        reg [23:0]  dyi_bus;

        wild = (row_mode == 1) || (random_below(100) < 12);
        now_overhang = 0;
        for (j = 0; j < 3; j = j + 1)
            even_rows[j] = 1'b0;
        for (j = 0; j < 2; j = j + 1)
            odd_rows[j] = 1'b0;

        for (j = 0; j < LANES; j = j + 1) begin
            if (hot_stripe) begin
                dose = 255;
                dx = 16 * ((3 - j > 2) ? 2 : (3 - j < -2) ? -2 : 3 - j);
                dy = 16 * (2 - rho);
            end else begin
                dose = (random_below(100) < 8) ? 0 : (random_below(100) < 20) ? 255 : random_range(1, 255);
                if (wild) begin
                    dx = random_range(-32, 32);
                    dy = random_range(-32, 32);
                end else begin
                    dx = clamp32(dx_base + random_range(-3, 3));
                    dy = clamp32(dy_base + random_range(-3, 3));
                end
            end
            dxi = dx >>> 4;
            dyi = dy >>> 4;
            fx = dx & 15;
            fy = dy & 15;
            lane_dxi[j] = dxi;
            lane_dyi[j] = dyi;
            for (corner = 0; corner < 4; corner = corner + 1) begin
                weight = ((corner & 1) ? fx : 16 - fx) * ((corner >> 1) ? fy : 16 - fy);
                share = (dose * weight + 8) >> 4;
                column = 8 * k + j + dxi + (corner & 1);
                rel = dyi + (corner >> 1);
                stripe_row = rho + rel;
                if (column < 0 || column > 511 || stripe_row < 0)
                    share = 0;
                shares[j][corner] = share;
                if (share != 0) begin
                    if (stripe_row >= stripe_rows)
                        now_overhang = now_overhang + 1;
                    if (rel == -2 || rel == 0 || rel == 2)
                        even_rows[(rel + 2) / 2] = 1'b1;
                    else
                        odd_rows[(rel + 1) / 2] = 1'b1;
                end
            end
        end

        // passes, and the words that the last pass writes
        even_count = 0;
        for (j = 0; j < 3; j = j + 1)
            even_count = even_count + even_rows[j];
        odd_count = 0;
        for (j = 0; j < 2; j = j + 1)
            odd_count = odd_count + odd_rows[j];
        now_npass = (even_count > odd_count) ? even_count : odd_count;
        if (now_npass == 0)
            now_npass = 1;
        last_even = 99;
        seen = 0;
        for (j = 0; j < 3; j = j + 1) begin
            if (even_rows[j]) begin
                if (seen == now_npass - 1)
                    last_even = 2 * j - 2;
                seen = seen + 1;
            end
        end
        last_odd = 99;
        seen = 0;
        for (j = 0; j < 2; j = j + 1) begin
            if (odd_rows[j]) begin
                if (seen == now_npass - 1)
                    last_odd = 2 * j - 1;
                seen = seen + 1;
            end
        end

        for (bank = 0; bank < BANKS; bank = bank + 1)
            now_write[bank] = 1'b0;
        for (j = 0; j < LANES; j = j + 1) begin
            for (corner = 0; corner < 4; corner = corner + 1) begin
                rel = lane_dyi[j] + (corner >> 1);
                if (shares[j][corner] != 0 && (rel == last_even || rel == last_odd)) begin
                    column = 8 * k + j + lane_dxi[j] + (corner & 1);
                    slot = (row_id + rel) & 7;
                    word = column >> 2;
                    bank = ((slot & 1) << 2) | (word & 3);
                    address = ((slot >> 1) << 5) | (word >> 2);
                    if (now_write[bank] && now_waddr[bank] != address)
                        fail("bench: two words of one bank in one pass");
                    now_write[bank] = 1'b1;
                    now_waddr[bank] = address;
                end
            end
        end

        for (j = 0; j < LANES; j = j + 1) begin
            for (corner = 0; corner < 4; corner = corner + 1)
                share_bus[48*j+12*corner +: 12] = shares[j][corner][11:0];
            dxi_bus[3*j +: 3] = lane_dxi[j][2:0];
            dyi_bus[3*j +: 3] = lane_dyi[j][2:0];
        end

        t7_valid <= 1'b1;
        t7_k <= k[5:0];
        t7_row_id <= row_id[11:0];
        t7_row_last <= (k == 63);
        t7_stripe_last <= (k == 63) && (rho == stripe_rows - 1);
        t7_srow0 <= (rho == 0);
        t7_srow1 <= (rho == 1);
        l7_share <= share_bus;
        l7_dxi <= dxi_bus;
        l7_dyi <= dyi_bus;
        now_load_edge = edge_count;
    endtask

    // row and stripe bookkeeping before the first beat of a row
    task automatic open_row();
        if (stripe_rows == 0 || rho == stripe_rows - 1) begin
            if (stripe_rows != 0)
                row_id = row_id + 3;
            rho = 0;
            hot_stripe = !hot_done && rows_begun >= 20 && (rows_total - rows_begun) >= 5;
            if (hot_stripe) begin
                stripe_rows = 5;
                hot_done = 1'b1;
            end else begin
                stripe_rows = random_range(1, 6);
            end
            if (stripe_rows > rows_total - rows_begun)
                stripe_rows = rows_total - rows_begun;
        end else begin
            row_id = row_id + 1;
            rho = rho + 1;
        end
        row_mode = (random_below(100) < 15) ? 1 : 0;
        dx_base = random_range(-28, 28);
        dy_base = random_range(-28, 28);
        quiet_row = (random_below(100) < 35);
        rows_begun = rows_begun + 1;
        row_open = 1'b1;
        next_k = 0;
    endtask

    // reference update from what stage 7 presents
    task automatic add_beat_to_reference();
        int j;
        int corner;
        int share;
        int dxi;
        int dyi;
        int column;
        int slot;
        for (j = 0; j < LANES; j = j + 1) begin
            dxi = $signed(l7_dxi[3*j +: 3]);
            dyi = $signed(l7_dyi[3*j +: 3]);
            for (corner = 0; corner < 4; corner = corner + 1) begin
                share = l7_share[48*j+12*corner +: 12];
                if (share != 0) begin
                    column = 8 * t7_k + j + dxi + (corner & 1);
                    slot = (t7_row_id + dyi + (corner >> 1)) & 7;
                    reference[slot][column] = reference[slot][column] + share;
                    if (reference[slot][column] > 65535)
                        reference[slot][column] = 65535;
                end
            end
        end
    endtask

    // retire side

    bit  final_row [0:7];
    bit  dead_row [0:7];
    int  retire_row = 0;
    bit  retiring = 1'b0;
    bit  sweeping = 1'b0;
    bit  sweep_done = 1'b0;
    int  words_asked [0:BANKS-1];
    bit  read_out [0:BANKS-1];
    int  read_addr [0:BANKS-1];

    function automatic [63:0] reference_word(input int bank, input int address);
        int slot;
        int word;
        int point;
        reg [63:0] value;
        slot = ((address >> 5) << 1) | (bank >> 2);
        word = ((address & 31) << 2) | (bank & 3);
        for (point = 0; point < 4; point = point + 1)
            value[16*point +: 16] = reference[slot][4*word+point][15:0];
        return value;
    endfunction

    task automatic clear_reference_row(input int row);
        int column;
        for (column = 0; column < 512; column = column + 1)
            reference[row & 7][column] = 0;
    endtask

    function automatic bit bank_in_use(input int bank);
        if (sweeping)
            return 1'b1;
        return (bank >> 2) == (retire_row & 1);
    endfunction

    // main process, once per clock edge

    int b;
    int seed;
    int index;
    bit move;
    int hold_left = 0;
    int expected_exit;
    int limit_edges;
    bit all_done;
    reg [63:0] expected_word;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("rows=%d", rows_total))
            rows_total = 96;
        random_state = 32'h9e3779b9 ^ seed;
        if (random_state == 0)
            random_state = 1;
        for (b = 0; b < BANKS; b = b + 1) begin
            rr_addr[b] = 7'd0;
            clr_sel[b] = 2'd0;
            read_out[b] = 1'b0;
            words_asked[b] = 0;
        end
        for (index = 0; index < 8; index = index + 1) begin
            final_row[index] = 1'b0;
            dead_row[index] = 1'b0;
            clear_reference_row(index);
        end
        for (index = 1; index <= 3; index = index + 1)
            pass_beats[index] = 0;
        limit_edges = 400 * rows_total + 4000;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
    end

    always @(posedge clk) begin
        edge_count = edge_count + 1;

        if (!rst) begin
            if ($isunknown({chold, req_valid, x_valid, ovh_drop_valid, conflict_beat, rr_grant, rr_valid}))
                fail("control output unknown after reset");
            if (hold)
                hold_edges = hold_edges + 1;
            if (chold && !hold)
                chold_seen = chold_seen + 1;
            if (conflict_beat)
                conflicts_seen = conflicts_seen + 1;

            // one address never read and written at one edge
            for (b = 0; b < BANKS; b = b + 1) begin
                if (bank_ren[b] && bank_wen[b] && bank_raddr[b] == bank_waddr[b])
                    fail($sformatf("bank %0d reads and writes address %0d at one edge", b, bank_raddr[b]));
                if (seen_forward_13[b])
                    forward_13_count = forward_13_count + 1;
                if (seen_forward_11[b])
                    forward_11_count = forward_11_count + 1;
                if (seen_forward_12[b])
                    forward_12_count = forward_12_count + 1;
                if (seen_held_capture[b])
                    held_capture_count = held_capture_count + 1;
                if (rr_en[b] && !rr_grant[b])
                    grants_denied = grants_denied + 1;
                if (rr_en[b] && !rr_grant[b] && (hold || !req_valid[b]))
                    fail($sformatf("bank %0d refuses a retire read with no pipeline read", b));
            end

            // beat leaving stage 7
            move = t7_valid && !hold && !chold;
            if (move) begin
                index = flight_tail % FLIGHT;
                flight_row_id[index] = t7_row_id;
                flight_row_last[index] = t7_row_last;
                flight_stripe_last[index] = t7_stripe_last;
                flight_srow0[index] = t7_srow0;
                flight_srow1[index] = t7_srow1;
                flight_npass[index] = now_npass;
                flight_load_edge[index] = now_load_edge;
                flight_move_edge[index] = edge_count;
                flight_holds[index] = hold_edges;
                for (b = 0; b < BANKS; b = b + 1) begin
                    flight_write[index][b] = now_write[b];
                    flight_waddr[index][b] = now_waddr[b];
                end
                flight_tail = flight_tail + 1;
                add_beat_to_reference();
                beats_moved = beats_moved + 1;
                pass_beats[now_npass] = pass_beats[now_npass] + 1;
                chold_expected = chold_expected + now_npass - 1;
                if (now_npass > 1)
                    conflicts_expected = conflicts_expected + 1;
                overhang_sum = overhang_sum + now_overhang;
                if (t7_stripe_last) begin
                    overhang_expected[overhang_tail % 256] = overhang_sum;
                    overhang_tail = overhang_tail + 1;
                    overhang_sum = 0;
                end
            end

            // beat whose last write is captured at this edge
            if (x_valid) begin
                index = flight_head % FLIGHT;
                if (flight_head == flight_tail) begin
                    fail("exit with no beat in flight");
                end else begin
                    if (x_row_id != flight_row_id[index][11:0] || x_row_last != flight_row_last[index] || x_stripe_last != flight_stripe_last[index] || x_srow0 != flight_srow0[index] || x_srow1 != flight_srow1[index])
                        fail($sformatf("exit tags of row %0d do not match", flight_row_id[index]));
                    for (b = 0; b < BANKS; b = b + 1) begin
                        if (flight_write[index][b] && !(bank_wen[b] && bank_waddr[b] == flight_waddr[index][b][6:0]))
                            fail($sformatf("last pass of a beat of row %0d is not written to bank %0d address %0d at its exit", flight_row_id[index], b, flight_waddr[index][b]));
                    end
                    if (flight_holds[index] == hold_edges) begin
                        expected_exit = flight_move_edge[index] + 5 + flight_npass[index];
                        if (edge_count != expected_exit)
                            fail($sformatf("beat of %0d passes left stage 13 at edge %0d, expected %0d", flight_npass[index], edge_count, expected_exit));
                        clean_exits = clean_exits + 1;
                        if (flight_npass[index] == 1 && flight_move_edge[index] == flight_load_edge[index] + 1) begin
                            if (edge_count != flight_load_edge[index] + 7)
                                fail("stage 7 to the bank write took other than seven edges");
                            short_exits = short_exits + 1;
                        end
                    end
                    if (flight_row_last[index]) begin
                        if (!flight_srow0[index] && !flight_srow1[index])
                            final_row[(flight_row_id[index] - 2) & 7] = 1'b1;
                        if (flight_stripe_last[index]) begin
                            if (!flight_srow0[index])
                                final_row[(flight_row_id[index] - 1) & 7] = 1'b1;
                            final_row[flight_row_id[index] & 7] = 1'b1;
                            dead_row[(flight_row_id[index] + 1) & 7] = 1'b1;
                            dead_row[(flight_row_id[index] + 2) & 7] = 1'b1;
                        end
                    end
                    flight_head = flight_head + 1;
                end
            end

            // overhang count of a finished stripe
            if (ovh_drop_valid) begin
                if (overhang_head == overhang_tail)
                    fail("overhang count with no stripe ended");
                else if (ovh_drop_n != overhang_expected[overhang_head % 256][11:0])
                    fail($sformatf("overhang count %0d, expected %0d", ovh_drop_n, overhang_expected[overhang_head % 256]));
                overhang_head = overhang_head + 1;
            end

            // retire reads: data one cycle after the grant
            for (b = 0; b < BANKS; b = b + 1) begin
                if (rr_valid[b] != read_out[b])
                    fail($sformatf("bank %0d retire valid %0d, expected %0d", b, rr_valid[b], read_out[b]));
                if (read_out[b]) begin
                    expected_word = sweeping ? 64'd0 : reference_word(b, read_addr[b]);
                    if (rr_data[b] !== expected_word)
                        fail($sformatf("bank %0d address %0d holds %h, expected %h", b, read_addr[b], rr_data[b], expected_word));
                    if (expected_word[15:0] == 16'hffff || expected_word[31:16] == 16'hffff || expected_word[47:32] == 16'hffff || expected_word[63:48] == 16'hffff)
                        saturated_words = saturated_words + 1;
                    words_checked = words_checked + 1;
                end
                read_out[b] = rr_en[b] && rr_grant[b];
                if (read_out[b]) begin
                    read_addr[b] = rr_addr[b];
                    words_asked[b] = words_asked[b] + 1;
                end
            end
        end

        // next retire step
        clr_en <= 8'd0;
        if (!rst && !retiring && !sweeping) begin
            if (dead_row[retire_row & 7]) begin
                for (b = 0; b < BANKS; b = b + 1) begin
                    if ((b >> 2) == (retire_row & 1)) begin
                        clr_en[b] <= 1'b1;
                        clr_sel[b] <= retire_row[2:1];
                    end
                end
                dead_row[retire_row & 7] = 1'b0;
                clear_reference_row(retire_row);
                retire_row = retire_row + 1;
            end else if (final_row[retire_row & 7]) begin
                retiring = 1'b1;
                for (b = 0; b < BANKS; b = b + 1)
                    words_asked[b] = 0;
            end else if (stream_done && flight_head == flight_tail && retire_row > last_row_id + 2 && !sweep_done) begin
                sweeping = 1'b1;
                for (b = 0; b < BANKS; b = b + 1)
                    words_asked[b] = 0;
            end
        end

        all_done = 1'b1;
        for (b = 0; b < BANKS; b = b + 1) begin
            if (bank_in_use(b) && (words_asked[b] < (sweeping ? 128 : 32) || read_out[b]))
                all_done = 1'b0;
        end
        if (retiring && all_done) begin
            final_row[retire_row & 7] = 1'b0;
            clear_reference_row(retire_row);
            retire_row = retire_row + 1;
            retiring = 1'b0;
        end
        if (sweeping && all_done) begin
            sweeping = 1'b0;
            sweep_done = 1'b1;
        end

        for (b = 0; b < BANKS; b = b + 1) begin
            if ((retiring || sweeping) && bank_in_use(b) && words_asked[b] < (sweeping ? 128 : 32) && random_below(100) < 75) begin
                rr_en[b] <= 1'b1;
                if (sweeping)
                    rr_addr[b] <= words_asked[b][6:0];
                else
                    rr_addr[b] <= {retire_row[2:1], words_asked[b][4:0]};
            end else begin
                rr_en[b] <= 1'b0;
            end
        end

        // hold flop, in bursts of one to three cycles, never during a quiet row
        if (hold_left > 0) begin
            hold <= 1'b1;
            hold_left = hold_left - 1;
        end else if (!rst && !quiet_row && random_below(100) < 5) begin
            hold <= 1'b1;
            hold_left = random_range(0, 2);
        end else begin
            hold <= 1'b0;
        end

        // stage 7 register: loads whenever it is not held
        if (!rst && !hold && !chold) begin
            if (!row_open && rows_begun < rows_total) begin
                // the slot of the row's highest reach must have been retired
                if ((stripe_rows != 0 && rho == stripe_rows - 1 ? row_id + 3 : row_id + 1) - retire_row <= 5 || rows_begun == 0)
                    open_row();
            end
            if (row_open && (quiet_row || random_below(100) < 90)) begin
                make_beat(next_k);
                next_k = next_k + 1;
                if (next_k == 64) begin
                    row_open = 1'b0;
                    last_row_id = row_id;
                    if (rows_begun == rows_total)
                        stream_done = 1'b1;
                end
            end else begin
                t7_valid <= 1'b0;
            end
        end

        if (edge_count > limit_edges) begin
            fail("watchdog: the run did not finish");
            finish_run();
        end
        if (sweep_done)
            finish_run();
    end

    task automatic finish_run();
        if (flight_head != flight_tail)
            fail("beats left in flight");
        if (overhang_head != overhang_tail)
            fail("a finished stripe gave no overhang count");
        if (chold_seen != chold_expected)
            fail($sformatf("conflict hold for %0d cycles, expected %0d", chold_seen, chold_expected));
        if (conflicts_seen != conflicts_expected)
            fail($sformatf("%0d conflict beats flagged, expected %0d", conflicts_seen, conflicts_expected));
        if (pass_beats[2] == 0 || pass_beats[3] == 0)
            fail("no beat of two or of three passes");
        if (short_exits == 0 || clean_exits == 0)
            fail("no beat crossed stages 7 to 13 without a hold");
        if (hold_edges == 0)
            fail("no full hold");
        if (saturated_words == 0)
            fail("no saturated word");
        if (forward_13_count == 0 || forward_11_count == 0 || forward_12_count == 0)
            fail("a forwarding path was never used");
        if (held_capture_count == 0)
            fail("no retire read during a hold after a pipeline read");
        if (overhang_tail == 0)
            fail("no stripe ended");
        $display("beats %0d (1 pass %0d, 2 passes %0d, 3 passes %0d), hold edges %0d, conflict hold edges %0d",
                 beats_moved, pass_beats[1], pass_beats[2], pass_beats[3], hold_edges, chold_seen);
        $display("exits timed %0d, of them stage 7 to write in 7 edges %0d; stripes %0d",
                 clean_exits, short_exits, overhang_tail);
        $display("words checked %0d, saturated %0d; forwards from 13 at stages 10/11/12: %0d/%0d/%0d; held captures %0d; retire reads refused %0d",
                 words_checked, saturated_words, forward_13_count, forward_11_count, forward_12_count, held_capture_count, grants_denied);
        $display("FIGURE cycles %0d", edge_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
            $error("merge and bank unit test failed");
        end
        $finish;
    endtask

endmodule
