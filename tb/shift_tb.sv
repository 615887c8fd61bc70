// Scan shift through the finished netlists

module shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CHAINS          = 36;
    localparam int  TOP_CHAINS      = 4;
    localparam int  GROUPS          = 4;
    localparam real TESTER_PERIOD   = 2.5;
    localparam int  FUNC_CYCLES     = 8;
    localparam int  RESET_CYCLES    = 32;
    localparam int  SIGNATURE       = 64;
    localparam int  WINDOW          = 128;
    localparam int  BALANCE_PERCENT = 5;
    localparam int  PROGRESS        = 128;
    localparam int  MAX_MESSAGES    = 40;

    // Ports
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         ingress_valid = 1'b0;
    logic         ingress_ready;
    logic [511:0] ingress_data = '0;
    logic         result_valid;
    logic         result_ready = 1'b0;
    logic [511:0] result_data;
    logic [15:0]  result_tag;
    logic [5:0]   result_block;
    logic [7:0]   result_mask;
    logic         ring_in_valid = 1'b0;
    logic [47:0]  ring_in_flit = '0;
    logic         ring_out_valid;
    logic [47:0]  ring_out_flit;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [35:0]  scan_in = '0;
    logic [35:0]  scan_out;
    logic         scan_clk_out;

    scu_top dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .ingress_valid  (ingress_valid),
        .ingress_ready  (ingress_ready),
        .ingress_data   (ingress_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_data    (result_data),
        .result_tag     (result_tag),
        .result_block   (result_block),
        .result_mask    (result_mask),
        .ring_in_valid  (ring_in_valid),
        .ring_in_flit   (ring_in_flit),
        .ring_out_valid (ring_out_valid),
        .ring_out_flit  (ring_out_flit),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_clk_out   (scan_clk_out)
    );

    // Faults
    int faults = 0;
    int messages = 0;

    function automatic void fail(string message);
        faults++;
        if (messages < MAX_MESSAGES) begin
            $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
        end
        messages++;
    endfunction

    // Chains and groups
    // Group g is tile column g: tiles g and 7 - g. The top's chains join group 0.
    function automatic int group_of(int chain);
        int tile;
        if (chain < TOP_CHAINS) begin
            return 0;
        end
        tile = (chain - TOP_CHAINS) / 4;
        return tile < GROUPS ? tile : 7 - tile;
    endfunction

    function automatic string place_of(int chain);
        if (chain < TOP_CHAINS) begin
            return "top";
        end
        return $sformatf("tile %0d", (chain - TOP_CHAINS) / 4);
    endfunction

    function automatic string padded(string text, int width);
        string result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    // Pattern of each chain
    bit      pattern [CHAINS][];
    logic    strobed [CHAINS][];
    int      max_shifts;
    int      scan_flops;
    int      seed = 1;

    function automatic void make_patterns();
        bit [31:0] state = 32'h9e37_79b9 ^ seed;
        for (int c = 0; c < CHAINS; c++) begin
            pattern[c] = new[max_shifts + 2];
            strobed[c] = new[max_shifts + 1];
            for (int j = 0; j < max_shifts + 2; j++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[c][j] = state[0];
            end
        end
    endfunction

    // Reference lengths from the layout's chain trace
    int layout_length [CHAINS];

    function automatic void read_layout_lengths(string path);
        int handle;
        int chain;
        int length;
        foreach (layout_length[c]) begin
            layout_length[c] = -1;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot read the layout lengths in %s", path));
            return;
        end
        while ($fscanf(handle, "%d %d\n", chain, length) == 2) begin
            if (chain >= 0 && chain < CHAINS) begin
                layout_length[chain] = length;
            end
        end
        $fclose(handle);
    endfunction

    // Tester clock and its edge count
    // Edge 0 is the first rising edge after rst_n is released.
    bit released = 1'b0;
    int tester_edge = -1;
    realtime edge_time = 0.0;

    initial begin
        forever begin
            #(TESTER_PERIOD / 2.0) clk = 1'b1;
            #(TESTER_PERIOD / 2.0) clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        edge_time = $realtime;
        if (released) begin
            tester_edge++;
        end
    end

    // Phase 0 on scan_clk_out
    // It must rise on edges 4m and fall on edges 4m + 2.
    int clock_rises = 0;
    int phase_zero_edge = -1;

    always @(posedge scan_clk_out) begin
        if (released) begin
            if (tester_edge < 0 || tester_edge % 4 != 0 || (clock_rises == 0 && tester_edge != 0)) begin
                fail($sformatf("scan_clk_out rises on tester edge %0d, not on edge 4m from edge 0", tester_edge));
            end
            clock_rises++;
            phase_zero_edge = tester_edge;
        end
    end

    always @(negedge scan_clk_out) begin
        if (released && (tester_edge < 0 || tester_edge % 4 != 2)) begin
            fail($sformatf("scan_clk_out falls on tester edge %0d, not on edge 4m + 2", tester_edge));
        end
    end

    // Edges of each scan_out against scan_clk_out
    // A chain's output changes just after its group's shift edge, g tester
    // edges after phase 0 rises.
    logic [35:0] last_out = 'x;
    int      on_phase  [CHAINS];
    int      off_phase [CHAINS];
    int      late      [CHAINS];
    int      first_offset [CHAINS];
    bit      locked [CHAINS];
    int      x_after_lock [CHAINS];

    always @(scan_out) begin
        if (released && tester_edge >= 0) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (scan_out[c] !== last_out[c]) begin
                    int offset;
                    offset = phase_zero_edge < 0 ? -1 : tester_edge - phase_zero_edge;
                    if (offset == group_of(c)) begin
                        on_phase[c]++;
                    end else begin
                        if (off_phase[c] == 0) begin
                            first_offset[c] = offset;
                        end
                        off_phase[c]++;
                    end
                    if ($realtime - edge_time >= TESTER_PERIOD / 2.0) begin
                        late[c]++;
                    end
                    if (locked[c] && $isunknown(scan_out[c])) begin
                        x_after_lock[c]++;
                    end
                end
            end
        end
        last_out = scan_out;
    end

    // Compare each strobe with the pattern
    int      length      [CHAINS];
    bit      inverted    [CHAINS];
    int      compared    [CHAINS];
    int      mismatches  [CHAINS];
    int      unknown     [CHAINS];
    int      strobes     [CHAINS];

    function automatic void look_for_pattern(int c, int shift);
        int start = shift - SIGNATURE + 1;
        bit same = 1'b1;
        bit opposite = 1'b1;
        for (int j = 0; j < SIGNATURE; j++) begin
            logic value = strobed[c][start + j];
            same     &= value === logic'(pattern[c][j]);
            opposite &= value === logic'(~pattern[c][j]);
        end
        if (same || opposite) begin
            locked[c]   = 1'b1;
            inverted[c] = opposite;
            length[c]   = start + 1;
            compared[c] = SIGNATURE;
            $display("shift: chain %0d (%s, group %0d) shows its pattern%s after %0d shifts, length %0d",
                     c, place_of(c), group_of(c), opposite ? " inverted" : "", shift + 1, length[c]);
        end
    endfunction

    function automatic void strobe(int c, int shift);
        logic value = scan_out[c];
        strobed[c][shift] = value;
        strobes[c]++;
        if (!locked[c]) begin
            if (shift >= SIGNATURE - 1) begin
                look_for_pattern(c, shift);
            end
            return;
        end
        compared[c]++;
        if ($isunknown(value)) begin
            unknown[c]++;
            if (unknown[c] <= 3) begin
                fail($sformatf("chain %0d gives %b at shift %0d, inside its compare window", c, value, shift));
            end
        end else if (value !== logic'(pattern[c][shift - length[c] + 1] ^ inverted[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
                fail($sformatf("chain %0d gives %b at shift %0d, not bit %0d of its pattern", c, value, shift,
                               shift - length[c] + 1));
            end
        end
    endfunction

    function automatic bit all_done();
        for (int c = 0; c < CHAINS; c++) begin
            if (!locked[c] || compared[c] < WINDOW) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic int count_locked();
        int count = 0;
        foreach (locked[c]) begin
            count += locked[c];
        end
        return count;
    endfunction

    // Drive and strobe between tester edges
    // After shift m of group g (edge 4m + g) the tester applies bit m + 1 of
    // each chain of the group at the falling edge, and strobes the outputs at
    // the falling edge before the group's next shift edge.
    int  shifts_done [GROUPS];
    bit  stopping = 1'b0;

    task automatic shift_patterns();
        int n;
        forever begin
            @(negedge clk);
            n = tester_edge;
            if (n < 0) begin
                continue;
            end
            if ($isunknown(scan_clk_out)) begin
                fail($sformatf("scan_clk_out is %b at tester edge %0d", scan_clk_out, n));
            end
            for (int g = 0; g < GROUPS; g++) begin
                int k = n - g;
                int m = k / 4;
                if (k < 0) begin
                    continue;
                end
                if (k % 4 == 0) begin
                    for (int c = 0; c < CHAINS; c++) begin
                        if (group_of(c) == g) begin
                            scan_in[c] = pattern[c][m + 1];
                        end
                    end
                end else if (k % 4 == 3) begin
                    for (int c = 0; c < CHAINS; c++) begin
                        if (group_of(c) == g) begin
                            strobe(c, m);
                        end
                    end
                    shifts_done[g] = m + 1;
                    if (g == GROUPS - 1) begin
                        if (shifts_done[g] % PROGRESS == 0) begin
                            $display("shift: %0d shifts of every group, tester edge %0d, %0d of %0d chains show their pattern, %0d faults",
                                     shifts_done[g], n, count_locked(), CHAINS, faults);
                        end
                        if (all_done() || shifts_done[g] >= max_shifts) begin
                            return;
                        end
                    end
                end
            end
        end
    endtask

    // Report and verdict
    function automatic void report();
        int shortest = 0;
        int longest = 0;
        $display("shift: chain  place    group  length  layout  polarity  compared  edges on phase  off phase");
        for (int c = 0; c < CHAINS; c++) begin
            $display("shift: %5d  %s  %5d  %s  %s  %s  %8d  %14d  %9d", c, padded(place_of(c), 7), group_of(c),
                     padded(locked[c] ? $sformatf("%0d", length[c]) : "none", 6),
                     padded(layout_length[c] < 0 ? "none" : $sformatf("%0d", layout_length[c]), 6),
                     padded(locked[c] ? (inverted[c] ? "inverted" : "true") : "-", 8),
                     compared[c], on_phase[c], off_phase[c]);
        end

        for (int c = 0; c < CHAINS; c++) begin
            if (!locked[c]) begin
                fail($sformatf("chain %0d never shows its pattern in %0d shifts", c, strobes[c]));
                continue;
            end
            if (compared[c] < WINDOW) begin
                fail($sformatf("chain %0d was compared on %0d bits, fewer than %0d", c, compared[c], WINDOW));
            end
            if (layout_length[c] < 0) begin
                fail($sformatf("chain %0d has no length from the layout", c));
            end else if (layout_length[c] != length[c]) begin
                fail($sformatf("chain %0d is %0d flops long in simulation, %0d in the layout", c, length[c],
                               layout_length[c]));
            end
            if (x_after_lock[c] > 0) begin
                fail($sformatf("chain %0d went unknown %0d times inside its compare window", c, x_after_lock[c]));
            end
            if (on_phase[c] == 0) begin
                fail($sformatf("chain %0d never changes on the edge of phase %0d", c, group_of(c)));
            end
            if (off_phase[c] > 0) begin
                fail($sformatf("chain %0d shifts off its phase: %0d output changes away from tester edge 4m + %0d, the first %s",
                               c, off_phase[c], group_of(c),
                               first_offset[c] < 0 ? "before scan_clk_out rose" : $sformatf("on edge 4m + %0d", first_offset[c])));
            end
            if (late[c] > 0) begin
                fail($sformatf("chain %0d output changed %0d times more than half a tester cycle after an edge", c, late[c]));
            end
            if (shortest == 0 || length[c] < shortest) begin
                shortest = length[c];
            end
            longest = length[c] > longest ? length[c] : longest;
        end
        if (clock_rises < max_shifts / 2) begin
            fail($sformatf("scan_clk_out rose only %0d times", clock_rises));
        end
        if (shortest > 0) begin
            $display("shift: lengths %0d to %0d flops, %0d shifts of each group, %0d tester cycles, scan_clk_out rose %0d times",
                     shortest, longest, shifts_done[GROUPS - 1], tester_edge + 1, clock_rises);
        end
        if (messages > MAX_MESSAGES) begin
            $display("shift: %0d more faults not shown", messages - MAX_MESSAGES);
        end
    endfunction

    // Sequence
    initial begin
        string lengths_path;

        if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
            fail("no +scan_flops=N, the scan flop count of the larger level");
            scan_flops = 1;
        end
        void'($value$plusargs("seed=%d", seed));
        if (!$value$plusargs("lengths=%s", lengths_path)) begin
            fail("no +lengths=FILE with the layout's chain lengths");
        end else begin
            read_layout_lengths(lengths_path);
        end

        // A chain longer than this breaks the balance of its level's chains
        max_shifts = (scan_flops * (100 + BALANCE_PERCENT) + 399) / 400 + SIGNATURE + WINDOW;
        make_patterns();
        $display("shift: %0d chains, at most %0d shifts of each group, pattern seed %0d", CHAINS, max_shifts, seed);

        // Functional mode under reset: scan outputs held low
        repeat (FUNC_CYCLES) begin
            @(negedge clk);
            if (scan_out !== '0 || scan_clk_out !== 1'b0) begin
                fail($sformatf("scan_out %h and scan_clk_out %b in functional mode, not 0", scan_out, scan_clk_out));
            end
        end

        // Shift mode under reset: the divider stays at zero
        test_mode = 1'b1;
        scan_en   = 1'b1;
        $display("shift: test_mode and scan_en high, rst_n low for %0d tester cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) begin
            @(negedge clk);
            if (scan_clk_out !== 1'b0) begin
                fail($sformatf("scan_clk_out is %b under reset", scan_clk_out));
            end
        end

        // Release the resets between clk edges, with the first bit of every chain
        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = pattern[c][0];
        end
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        released   = 1'b1;
        $display("shift: resets released at %0.3f ns, shifting", $realtime);

        shift_patterns();
        repeat (2) @(negedge clk);

        report();
        if (faults == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d faults", faults);
        end
        $finish;
    end

endmodule
