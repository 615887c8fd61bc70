// Top-level testbench of the scan cluster

// Keep the tasks out of line
// Inlined into the main process, the tasks made one C++ function of about
// 164,000 lines, which the compiler took about 25 minutes to optimize. Out of
// line they read and drive the bench's own variables, which the simulator
// reports as IMPURE. The runs' logs and cycle counts match the inlined bench's.
/* verilator lint_off IMPURE */

module scu_tb #(
    parameter int LANES = 64
);

    import scu_model_pkg::*;

    // Ports
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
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

    // Copy the inputs that tasks drive
    // The tasks run out of line, and the simulator orders no logic behind a
    // variable that such a task writes, so a path from one of these inputs
    // to an output could keep its old value until a clock edge. A copy made
    // on each edge of the input is ordered, and the logic behind it follows
    // every write at once.
    logic         rst_n_port = 1'b1;
    logic         ring_rst_n_port = 1'b1;
    logic         test_mode_port = 1'b0;
    logic         scan_en_port = 1'b0;
    logic [35:0]  scan_in_port = '0;

    always @(posedge rst_n or negedge rst_n or posedge ring_rst_n or negedge ring_rst_n or
             posedge test_mode or negedge test_mode or posedge scan_en or negedge scan_en) begin
        rst_n_port = rst_n;
        ring_rst_n_port = ring_rst_n;
        test_mode_port = test_mode;
        scan_en_port = scan_en;
    end

    for (genvar b = 0; b < 36; b++) begin : g_scan_in_port
        always @(posedge scan_in[b] or negedge scan_in[b]) scan_in_port[b] = scan_in[b];
    end

    scu_top dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n_port),
        .ring_rst_n     (ring_rst_n_port),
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
        .test_mode      (test_mode_port),
        .scan_en        (scan_en_port),
        .scan_in        (scan_in_port),
        .scan_out       (scan_out),
        .scan_clk_out   (scan_clk_out)
    );

    // Run settings
    localparam real RING_PERIOD_NS = 8.0;
    localparam real RING_OFFSET_NS = 3.3;
    localparam real RESET_NS       = 64.0;
    localparam int  MAX_ERRORS     = 20;
    localparam int  SKIP_GAIN_CYCLES = 64;

    // Byte lanes of a page word, 64 at every tile width
    localparam int  PAGE_LANES = scu_model_pkg::LANES;

    string        test_name = "workload";
    int           seed = 1;
    real          period_ns = 0.6667;
    real          ring_period_ns = RING_PERIOD_NS;
    real          watchdog_ns = 200000.0;
    int           errors = 0;
    bit           stopping = 1'b0;
    cluster_state model = new();
    rng           gen = new(1);
    rng           noise = new(2);

    function automatic void fail(string msg);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, msg);
        end
    endfunction

    function automatic void note(string msg);
        $display("[%0.3f ns] %s", $realtime, msg);
    endfunction

    // Core clock from +period_ns, rounded edge by edge so the mean period is exact
    initial begin : core_clock
        real    half_ps;
        real    edge_ps;
        longint done_ps;
        longint target_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.6667;
        end
        half_ps = period_ns * 500.0;
        edge_ps = 0.0;
        done_ps = 0;
        forever begin
            edge_ps   = edge_ps + half_ps;
            target_ps = longint'(edge_ps);
            #((target_ps - done_ps) * 1ps);
            done_ps = target_ps;
            clk = ~clk;
        end
    end

    // Ring clock, asynchronous to the core clock
    initial begin : ring_clock
        #(RING_OFFSET_NS);
        forever begin
            ring_clk = 1'b1;
            #(ring_period_ns / 2.0);
            ring_clk = 1'b0;
            #(ring_period_ns / 2.0);
        end
    end

    // Reset tracking

    int      core_falls = 0;
    int      core_rises = 0;
    int      ring_falls = 0;
    bit      core_low_seen = 1'b1;
    bit      ring_low_seen = 1'b1;
    realtime last_core_fall = 0;
    realtime last_ring_fall = 0;
    realtime last_core_rise = 0;
    realtime last_ring_rise = 0;
    bit      powered_up = 1'b0;

    // Pulse either reset or both; a positive delay starts ring_rst_n later
    task automatic pulse_resets(bit core, bit ring, real core_ns, real ring_ns, real ring_delay_ns);
        /*verilator no_inline_task*/
        real core_start;
        real ring_start;
        core_start = ring_delay_ns < 0.0 ? -ring_delay_ns : 0.0;
        ring_start = ring_delay_ns > 0.0 ? ring_delay_ns : 0.0;
        fork
            if (core) begin
                #(core_start);
                rst_n = 1'b0;
                #(core_ns);
                rst_n = 1'b1;
            end
            if (ring) begin
                #(ring_start);
                ring_rst_n = 1'b0;
                #(ring_ns);
                ring_rst_n = 1'b1;
            end
        join
    endtask

    // Descriptors, ingress words and results

    descriptor    dlist[$];
    int           live_pruned = 0;
    int           attr_ptr = 0;
    int           words_taken = 0;
    int           results_checked = 0;
    int           results_fired = 0;
    descriptor    cur_desc = null;
    page_words    slot_img[int];
    realtime      slot_loaded[int];
    realtime      slot_first_word[int];
    realtime      slot_finished[int];
    longint       slot_last_edge[int];
    result_beat   res_q[$];
    int           next_id = 0;
    int           unstarted_survivors = 0;
    int           pages_done[TILES];
    int           pages_total = 0;
    int           skip_hist[5];
    realtime      block0_time[int];

    function automatic int live_count();
        int n;
        n = live_pruned;
        foreach (dlist[i]) begin
            if (dlist[i].live()) begin
                n++;
            end
        end
        return n;
    endfunction

    function automatic void check_capacity(string when);
        int live;
        live = live_count();
        if (words_taken > WORDS * live) begin
            fail($sformatf("%s: %0d ingress words taken but only %0d descriptors were pushed",
                           when, words_taken, live));
        end
    endfunction

    // Descriptor that the next ingress word most likely belongs to
    function automatic descriptor offer_for(int slot);
        int k;
        k = live_pruned;
        foreach (dlist[i]) begin
            if (dlist[i].live()) begin
                if (k == slot) begin
                    return dlist[i];
                end
                k++;
            end
        end
        return null;
    endfunction

    function automatic void prune_dlist();
        while (dlist.size() > 0 && attr_ptr > 0 && (dlist[0].finished || !dlist[0].live())) begin
            if (dlist[0].live()) begin
                live_pruned++;
            end
            dlist[0].image = null;
            void'(dlist.pop_front());
            attr_ptr--;
        end
    endfunction

    // Check one result word against the model
    function automatic void check_beat(result_beat r, descriptor d, int slot, int block);
        page_words img;
        img = slot_img.exists(slot) ? slot_img[slot] : null;
        if (r.tag !== d.tag || r.mask !== d.mask || r.block !== 6'(block)) begin
            fail($sformatf("result word %0d of page slot %0d: tag %04h mask %02h block %0d, expected tag %04h mask %02h block %0d",
                           results_checked, slot, r.tag, r.mask, r.block, d.tag, d.mask, block));
        end
        if (img == null || img.taken != WORDS || slot_loaded[slot] >= r.time_taken) begin
            fail($sformatf("result word for page %04h block %0d left before the page's 256 ingress words were taken",
                           d.tag, block));
            return;
        end
        for (int t = 0; t < TILES; t++) begin
            logic [63:0] got;
            got = r.data[64 * t +: 64];
            if (!d.mask[t]) begin
                if (got !== 64'd0) begin
                    fail($sformatf("page %04h block %0d: slot of tile %0d outside the mask is %016h", d.tag, block, t, got));
                end
            end else begin
                tile_query tq;
                bit [63:0] expect_old;
                bit [63:0] expect_new;
                bit        old_ok;
                bit        new_ok;
                tq = model.query[t];
                expect_old = block_bitmap(tq.active, img, block, d.count);
                old_ok = (got === expect_old);
                new_ok = 1'b0;
                if (tq.pending) begin
                    expect_new = block_bitmap(tq.next, img, block, d.count);
                    new_ok = (got === expect_new);
                end
                if (!tq.note_block(slot, d.tag, block, old_ok, new_ok, r.time_taken, slot_loaded[slot])) begin
                    if (tq.pending) begin
                        fail($sformatf("page %04h block %0d tile %0d: got %016h, old query gives %016h, new query gives %016h (count %0d)",
                                       d.tag, block, t, got, expect_old, expect_new, d.count));
                    end else begin
                        fail($sformatf("page %04h block %0d tile %0d: got %016h, expected %016h (count %0d, %s)",
                                       d.tag, block, t, got, expect_old, d.count, query_text(tq.active)));
                    end
                end
                skip_hist[block_columns(tq.active, img, block)]++;
            end
        end
        if (block == BLOCKS - 1) begin
            slot_finished[slot] = r.time_taken;
        end
    endfunction

    // Attribute result words to descriptors in push order and check them
    function automatic void process_results();
        while (res_q.size() > 0) begin
            result_beat r;
            int slot;
            int block;
            r     = res_q[0];
            slot  = results_checked / BLOCKS;
            block = results_checked % BLOCKS;
            if (cur_desc == null) begin
                int idx;
                idx = attr_ptr;
                forever begin
                    if (idx >= dlist.size()) begin
                        fail($sformatf("result word (tag %04h block %0d) with no descriptor left to pair with", r.tag, r.block));
                        void'(res_q.pop_front());
                        results_checked++;
                        return;
                    end
                    if (!dlist[idx].live()) begin
                        idx++;
                        continue;
                    end
                    if (dlist[idx].state == DESC_TENTATIVE) begin
                        return;
                    end
                    if (dlist[idx].state == DESC_UNCERTAIN && dlist[idx].tag !== r.tag) begin
                        dlist[idx].state = DESC_DROPPED;
                        idx++;
                        continue;
                    end
                    break;
                end
                if (dlist[idx].state == DESC_UNCERTAIN) begin
                    dlist[idx].state = DESC_ACCEPTED;
                    if (dlist[idx].unstarted_at_ring_reset) begin
                        unstarted_survivors++;
                        if (unstarted_survivors > 1) begin
                            fail($sformatf("page %04h had no word taken at the ring reset, yet it is the second such page to survive the cleared descriptor FIFO",
                                           dlist[idx].tag));
                        end
                    end
                end
                cur_desc = dlist[idx];
                attr_ptr = idx + 1;
            end
            check_beat(r, cur_desc, slot, block);
            void'(res_q.pop_front());
            results_checked++;
            if (block == BLOCKS - 1) begin
                cur_desc.finished = 1'b1;
                for (int t = 0; t < TILES; t++) begin
                    if (cur_desc.mask[t]) begin
                        pages_done[t]++;
                    end
                end
                pages_total++;
                if (slot_img.exists(slot)) begin
                    slot_img.delete(slot);
                end
                cur_desc = null;
                prune_dlist();
            end
        end
    endfunction

    // Core domain: ingress driver, result monitor, port checks

    longint  ccyc = 0;
    int      since_core_rise = 0;
    int      ingress_gap_pct = 0;
    bit      ingress_enable = 1'b1;
    bit      ingress_junk = 1'b0;
    int      ready_pct = 100;
    bit      stall_seen = 1'b0;
    logic [511:0] stall_data;
    logic [15:0]  stall_tag;
    logic [5:0]   stall_block;
    logic [7:0]   stall_mask;
    longint  last_progress_cycle = 0;

    // An ingress word held back until it can be taken on a chosen clk edge
    // (0: held until an edge is chosen)
    longint  gate_word = -1;
    longint  gate_edge = 0;

    // result_ready driver and what the port saw of it
    typedef enum int {READY_RANDOM, READY_HOLDS, READY_TOGGLE} ready_mode_t;
    localparam int HOLD_HIST = 64;

    ready_mode_t ready_mode = READY_RANDOM;
    int      hold_plan[$];
    int      hold_count = 0;
    int      hold_gap = 0;
    int      held_edges = 0;
    int      hold_hist[HOLD_HIST] = '{default: 0};
    bit      watch_idle_ready = 1'b0;
    int      idle_ready_edges = 0;
    longint  taken_bits[TILES] = '{default: 0};

    always @(negedge rst_n) begin
        if (powered_up) begin
            core_falls++;
            last_core_fall = $realtime;
            core_low_seen = 1'b1;
            process_results();
            if (res_q.size() > 0) begin
                fail($sformatf("%0d result words could not be paired with a descriptor before the core reset", res_q.size()));
            end
            res_q.delete();
            dlist.delete();
            live_pruned = 0;
            attr_ptr = 0;
            words_taken = 0;
            results_checked = 0;
            cur_desc = null;
            slot_img.delete();
            slot_loaded.delete();
            slot_first_word.delete();
            slot_finished.delete();
            slot_last_edge.delete();
            model.core_reset($realtime);
            for (int t = 0; t < TILES; t++) begin
                taken_bits[t] = 0;
            end
            held_edges = 0;
            stall_seen = 1'b0;
            #(0.01);
            if (ingress_ready !== 1'b0 || result_valid !== 1'b0) begin
                fail($sformatf("ingress_ready %b result_valid %b just after rst_n fell", ingress_ready, result_valid));
            end
        end
    end

    always @(posedge rst_n) begin
        if (powered_up) begin
            core_rises++;
            last_core_rise = $realtime;
        end
    end

    always @(posedge clk) begin : core_side
        bit low_any;
        bit moving;
        ccyc++;
        low_any = core_low_seen || (rst_n !== 1'b1);
        core_low_seen = (rst_n !== 1'b1);
        if (low_any) begin
            since_core_rise = 0;
        end else if (since_core_rise < 1000000) begin
            since_core_rise++;
        end

        // Ports closed in reset and in the two cycles after it
        if (powered_up && !test_mode && (low_any || since_core_rise <= 2)) begin
            if (ingress_ready !== 1'b0 || result_valid !== 1'b0) begin
                fail($sformatf("ingress_ready %b result_valid %b at a clk edge %s",
                               ingress_ready, result_valid,
                               low_any ? "while rst_n is low" : $sformatf("%0d cycles after rst_n rose", since_core_rise)));
            end
        end else if (powered_up && !test_mode && since_core_rise > 2) begin
            if ($isunknown(ingress_ready) || $isunknown(result_valid)) begin
                fail($sformatf("unknown handshake output: ingress_ready %b result_valid %b", ingress_ready, result_valid));
            end
        end

        // Check the scan outputs in functional mode, in reset as well
        if (powered_up && !test_mode && !scan_en && (scan_out !== '0 || scan_clk_out !== 1'b0)) begin
            fail($sformatf("scan_out %h scan_clk_out %b in functional mode%s", scan_out, scan_clk_out,
                           low_any ? " while rst_n is low" : ""));
        end

        // Take no transfers in shift mode
        // The chains then shift through every register behind the
        // handshake ports, so valid and ready carry chain data.
        moving = !low_any && test_mode !== 1'b1;

        // Ingress word taken
        if (moving && ingress_valid && ingress_ready === 1'b1) begin
            int slot;
            int w;
            slot = words_taken / WORDS;
            w    = words_taken % WORDS;
            if (w == 0) begin
                slot_img[slot] = new();
                slot_first_word[slot] = $realtime;
            end
            slot_img[slot].word[w] = ingress_data;
            slot_img[slot].taken++;
            words_taken++;
            if (w == WORDS - 1) begin
                slot_loaded[slot] = $realtime;
                slot_last_edge[slot] = ccyc;
            end
            last_progress_cycle = ccyc;
            check_capacity("ingress");
        end

        // Result word taken
        if (moving && result_valid === 1'b1 && result_ready === 1'b1) begin
            result_beat r;
            r = new();
            r.data = result_data;
            r.tag = result_tag;
            r.block = result_block;
            r.mask = result_mask;
            r.time_taken = $realtime;
            if (result_block == 6'd0) begin
                block0_time[results_fired / BLOCKS] = $realtime;
            end
            results_fired++;
            for (int t = 0; t < TILES; t++) begin
                model.count[t].add($realtime, $countones(result_data[64 * t +: 64]));
                taken_bits[t] += $countones(result_data[64 * t +: 64]);
            end
            res_q.push_back(r);
            last_progress_cycle = ccyc;
            process_results();
        end

        // Result word held while stalled
        if (moving && stall_seen) begin
            if (result_valid !== 1'b1 || result_data !== stall_data || result_tag !== stall_tag ||
                result_block !== stall_block || result_mask !== stall_mask) begin
                fail($sformatf("result word changed before it was taken (valid %b tag %04h block %0d, was tag %04h block %0d)",
                               result_valid, result_tag, result_block, stall_tag, stall_block));
            end
        end
        stall_seen  = moving && result_valid === 1'b1 && result_ready !== 1'b1;
        stall_data  = result_data;
        stall_tag   = result_tag;
        stall_block = result_block;
        stall_mask  = result_mask;

        // Next ingress offer
        begin
            descriptor d;
            bit        gated;
            d = offer_for(words_taken / WORDS);
            gated = words_taken == gate_word && (gate_edge == 0 || ccyc + 1 < gate_edge);
            if (ingress_enable && d != null && d.image != null && !gated && !noise.chance(ingress_gap_pct)) begin
                ingress_valid <= 1'b1;
                ingress_data  <= d.image.word[words_taken % WORDS];
            end else if (ingress_junk) begin
                ingress_valid <= 1'b1;
                ingress_data  <= {16{noise.word32()}};
            end else begin
                ingress_valid <= 1'b0;
                ingress_data  <= {16{noise.word32()}};
            end
        end

        // Record holds: edges with the word offered and not taken, ended by the take
        if (moving && result_valid === 1'b1) begin
            if (result_ready === 1'b1) begin
                if (held_edges > 0) begin
                    hold_hist[held_edges < HOLD_HIST ? held_edges : HOLD_HIST - 1]++;
                end
                held_edges = 0;
            end else begin
                held_edges++;
            end
        end else begin
            held_edges = 0;
            if (moving && watch_idle_ready && result_ready === 1'b1) begin
                idle_ready_edges++;
            end
        end

        case (ready_mode)
            READY_HOLDS:  result_ready <= scripted_ready(result_valid === 1'b1, result_ready === 1'b1);
            READY_TOGGLE: result_ready <= (result_ready !== 1'b1);
            default:      result_ready <= noise.chance(ready_pct);
        endcase
    end

    // Hold result_ready low for the next planned number of edges at which a
    // word is offered, then high for a few edges. Counting only offered edges
    // makes each hold exactly its length at the port, since an offered word
    // stays until it is taken.
    function automatic bit scripted_ready(bit offered, bit ready_now);
        if (hold_plan.size() == 0) begin
            return 1'b1;
        end
        if (ready_now) begin
            if (hold_gap > 0) begin
                hold_gap--;
                return 1'b1;
            end
            hold_count = 0;
            return 1'b0;
        end
        if (offered) begin
            hold_count++;
        end
        if (hold_count >= hold_plan[0]) begin
            void'(hold_plan.pop_front());
            hold_gap = noise.below(6);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // Shift mode: the top's registers, which drive the result and ring ports,
    // belong to group 0 and so move only in a clk cycle in which phase 0 rises

    bit           shift_watch = 1'b0;
    bit           shift_primed = 1'b0;
    int           shift_moves = 0;
    logic         shift_phase;
    logic [592:0] shift_outputs;

    always @(negedge clk) begin : shift_side
        logic [592:0] now;
        now = {ring_out_valid, ring_out_flit, result_valid, result_data, result_tag, result_block, result_mask, ingress_ready};
        if (shift_watch && shift_primed && now !== shift_outputs) begin
            if (scan_clk_out === 1'b1 && shift_phase === 1'b0) begin
                shift_moves++;
            end else begin
                fail($sformatf("ring or result port moved in shift mode with no rise of phase 0 (ring_out_flit %012h, was %012h; scan_clk_out %b, was %b)",
                               ring_out_flit, shift_outputs[591:544], scan_clk_out, shift_phase));
            end
        end
        shift_primed  = shift_watch;
        shift_outputs = now;
        shift_phase   = scan_clk_out;
    end

    // Ring domain: host with fixed-latency response matching

    localparam int EDGE_LOG = 4096;

    longint       rcyc = 0;
    int           since_ring_rise = 0;
    bit           edge_low_any[EDGE_LOG];
    bit           edge_level_low[EDGE_LOG];
    int           edge_since_rise[EDGE_LOG];
    ring_request  ring_queue[$];
    ring_request  ring_flight[$];
    ring_request  ring_driving = null;
    int           ring_latency = -1;
    int           ring_responses = 0;

    always @(negedge ring_rst_n) begin
        if (powered_up) begin
            int started;
            int k;
            ring_falls++;
            last_ring_fall = $realtime;
            ring_low_seen = 1'b1;
            model.ring_reset();
            // Pages with no word taken may have been in the FIFO, which is cleared
            started = (words_taken + WORDS - 1) / WORDS;
            k = live_pruned;
            unstarted_survivors = 0;
            foreach (dlist[i]) begin
                if (dlist[i].live()) begin
                    if (k >= started && (dlist[i].state == DESC_TENTATIVE || dlist[i].state == DESC_ACCEPTED)) begin
                        dlist[i].state = DESC_UNCERTAIN;
                        dlist[i].unstarted_at_ring_reset = 1'b1;
                    end
                    k++;
                end
            end
            #(0.01);
            if (ring_out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid %b just after ring_rst_n fell", ring_out_valid));
            end
        end
    end

    always @(posedge ring_rst_n) begin
        if (powered_up) begin
            last_ring_rise = $realtime;
        end
    end

    // 0: no response may come, 1: a response may come, 2: it must come
    function automatic int ring_verdict(longint entry, longint arrival);
        if (edge_level_low[entry % EDGE_LOG]) begin
            return 0;
        end
        for (longint k = entry + 1; k <= arrival; k++) begin
            if (edge_low_any[k % EDGE_LOG]) begin
                return 0;
            end
        end
        if (edge_since_rise[entry % EDGE_LOG] >= 1 && edge_since_rise[entry % EDGE_LOG] <= 3) begin
            return 1;
        end
        return 2;
    endfunction

    function automatic void push_answered(ring_request r);
        descriptor d;
        bit accepted;
        d = r.desc;
        accepted = r.response.data[0];
        if (accepted && !push_well_formed(d.mask, 13'(d.count))) begin
            fail($sformatf("push of tag %04h mask %02h count %0d was accepted", d.tag, d.mask, d.count));
        end
        if (accepted && r.core_low_at_entry && core_rises == r.core_rises_at_entry) begin
            fail($sformatf("push of tag %04h was accepted while rst_n was low", d.tag));
        end
        if (r.core_falls_at_entry != core_falls) begin
            return;
        end
        if (d.state == DESC_TENTATIVE) begin
            if (accepted) begin
                d.state = DESC_ACCEPTED;
            end else begin
                d.state = DESC_REFUSED;
                check_capacity("refused push");
            end
        end else if (d.state == DESC_UNCERTAIN && !accepted) begin
            d.state = DESC_REFUSED;
        end
        process_results();
    endfunction

    function automatic void push_lost(ring_request r);
        descriptor d;
        d = r.desc;
        if (r.core_falls_at_entry != core_falls) begin
            return;
        end
        // A flit ignored in reset had no effect; one cleared on the ring may
        // have, and if its page is already loading it was accepted
        if (d.state == DESC_TENTATIVE) begin
            if (r.entry_time < last_ring_fall) begin
                d.state = DESC_ACCEPTED;
            end else begin
                d.state = DESC_REFUSED;
                check_capacity("ignored push");
            end
        end
        process_results();
    endfunction

    function automatic void ring_complete(ring_request r, flit_t f);
        int verdict;
        verdict = ring_verdict(r.entry_cycle, rcyc);
        if (verdict == 0) begin
            fail($sformatf("response %012h to a request (hop %0d address %02h) that a ring reset removed",
                           f, r.hop, r.address));
        end
        if (r.hop < NODES) begin
            if (f.response !== 1'b1 || f.write !== r.write || f.hop !== 6'd0 || f.address !== r.address) begin
                fail($sformatf("response %012h does not match its request %012h", f, r.request_flit()));
            end
            if (r.write && f.data[31:1] !== 31'd0) begin
                fail($sformatf("write response %012h has bits set above bit 0", f));
            end
        end else begin
            if (f.response !== 1'b0 || f.write !== r.write || f.hop !== 6'(r.hop - NODES) ||
                f.address !== r.address || f.data !== r.data) begin
                fail($sformatf("request for node %0d left as %012h", r.hop, f));
            end
        end
        if (r.check == 1 && f.data !== r.expected) begin
            fail($sformatf("%s: node %0d address %02h reads %08h, expected %08h", r.what, r.hop, r.address, f.data, r.expected));
        end
        if (r.check == 2 && f.data[0] !== r.expected[0]) begin
            fail($sformatf("%s: write of %08h to node %0d address %02h was %s", r.what, r.data, r.hop, r.address,
                           f.data[0] ? "accepted" : "refused"));
        end
        r.answered = 1'b1;
        r.response = f;
        r.response_time = $realtime;
        r.done = 1'b1;
        ring_responses++;
        if (r.is_push) begin
            push_answered(r);
        end
    endfunction

    function automatic void ring_missing(ring_request r);
        int verdict;
        verdict = ring_verdict(r.entry_cycle, rcyc);
        if (verdict == 2) begin
            fail($sformatf("no response to request %012h sent at ring cycle %0d", r.request_flit(), r.entry_cycle));
        end
        r.answered = 1'b0;
        r.done = 1'b1;
        if (r.is_push) begin
            push_lost(r);
        end
    endfunction

    always @(posedge ring_clk) begin : ring_side
        bit low_any;
        bit level_low;
        int slot;
        rcyc++;
        level_low = (ring_rst_n !== 1'b1);
        low_any = ring_low_seen || level_low;
        ring_low_seen = level_low;
        if (level_low) begin
            since_ring_rise = 0;
        end else if (since_ring_rise < 1000000) begin
            since_ring_rise++;
        end
        slot = int'(rcyc % EDGE_LOG);
        edge_low_any[slot] = low_any;
        edge_level_low[slot] = level_low;
        edge_since_rise[slot] = since_ring_rise;

        if (test_mode) begin
            // Shift mode clocks the ring from a test phase; nothing is sent
        end else if (powered_up && low_any && ring_out_valid !== 1'b0) begin
            fail($sformatf("ring_out_valid %b while ring_rst_n is low", ring_out_valid));
        end else if (powered_up && !low_any && $isunknown(ring_out_valid)) begin
            fail("ring_out_valid is unknown");
        end

        // Request sampled at this edge
        if (ring_driving != null) begin
            ring_request r;
            r = ring_driving;
            r.entered = 1'b1;
            r.entry_cycle = rcyc;
            r.entry_time = $realtime;
            r.core_low_at_entry = (rst_n !== 1'b1);
            r.core_rises_at_entry = core_rises;
            r.core_falls_at_entry = core_falls;
            ring_flight.push_back(r);
            ring_driving = null;
            if (r.is_push) begin
                r.desc.state = DESC_TENTATIVE;
                dlist.push_back(r.desc);
            end
        end

        // Response leaving at this edge
        if (test_mode) begin
            // Nothing is in flight in shift mode
        end else if (ring_latency >= 0) begin
            bit expected;
            expected = ring_flight.size() > 0 && ring_flight[0].entry_cycle + ring_latency == rcyc;
            if (ring_out_valid === 1'b1) begin
                if (!expected) begin
                    fail($sformatf("flit %012h on ring_out that no request explains", ring_out_flit));
                end else begin
                    ring_complete(ring_flight.pop_front(), ring_out_flit);
                end
            end else if (expected) begin
                ring_missing(ring_flight.pop_front());
            end
        end else if (ring_out_valid === 1'b1) begin
            if (ring_flight.size() == 0) begin
                fail($sformatf("flit %012h on ring_out before any request", ring_out_flit));
            end else begin
                ring_latency = int'(rcyc - ring_flight[0].entry_cycle);
                note($sformatf("ring latency is %0d ring cycles", ring_latency));
                ring_complete(ring_flight.pop_front(), ring_out_flit);
            end
        end else if (ring_flight.size() > 0 && rcyc - ring_flight[0].entry_cycle > 200) begin
            fail("no response to the first ring request");
            ring_missing(ring_flight.pop_front());
        end

        // Next flit: one at a time until the latency is known
        if (ring_queue.size() > 0 && (ring_latency >= 0 || ring_flight.size() == 0)) begin
            ring_driving = ring_queue.pop_front();
            ring_in_valid <= 1'b1;
            ring_in_flit  <= ring_driving.request_flit();
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_flit  <= {noise.word32(), noise.word32()};
        end
    end

    // Ring access helpers

    function automatic ring_request ring_post(bit write, int hop, logic [7:0] address, logic [31:0] data);
        ring_request r;
        r = new(write, hop, address, data);
        ring_queue.push_back(r);
        return r;
    endfunction

    task automatic ring_wait(ring_request r);
        /*verilator no_inline_task*/
        while (!r.done) begin
            @(posedge ring_clk);
        end
    endtask

    task automatic wait_ring_usable();
        /*verilator no_inline_task*/
        while (ring_rst_n !== 1'b1 || since_ring_rise < 4) begin
            @(posedge ring_clk);
        end
    endtask

    task automatic wait_core(int n);
        /*verilator no_inline_task*/
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_ring(int n);
        /*verilator no_inline_task*/
        repeat (n) @(posedge ring_clk);
    endtask

    task automatic read_reg(int hop, logic [7:0] address, output logic [31:0] value, output bit ok);
        /*verilator no_inline_task*/
        ring_request r;
        r = ring_post(1'b0, hop, address, 32'd0);
        ring_wait(r);
        ok = r.answered;
        value = r.response.data;
    endtask

    task automatic write_reg(int hop, logic [7:0] address, logic [31:0] data, output bit accepted, output bit ok);
        /*verilator no_inline_task*/
        ring_request r;
        r = ring_post(1'b1, hop, address, data);
        ring_wait(r);
        ok = r.answered;
        accepted = r.response.data[0];
    endtask

    // Posted accesses whose outcome the host checks when the response comes
    ring_request last_posted = null;

    function automatic void expect_read(int hop, logic [7:0] address, logic [31:0] expected, string what);
        ring_request r;
        r = ring_post(1'b0, hop, address, 32'd0);
        r.check = 1;
        r.expected = expected;
        r.what = what;
        last_posted = r;
    endfunction

    function automatic void expect_write(int hop, logic [7:0] address, logic [31:0] data, bit expected, string what);
        ring_request r;
        r = ring_post(1'b1, hop, address, data);
        r.check = 2;
        r.expected = {31'd0, expected};
        r.what = what;
        last_posted = r;
    endfunction

    task automatic ring_sync();
        /*verilator no_inline_task*/
        if (last_posted != null) begin
            ring_wait(last_posted);
        end
    endtask

    // Queries

    // Write the shadow registers of several tiles at once
    task automatic write_shadows(logic [7:0] tiles, query_t q[TILES]);
        /*verilator no_inline_task*/
        ring_request r[$];
        for (int t = 0; t < TILES; t++) begin
            if (tiles[t]) begin
                for (int k = 0; k < 5; k++) begin
                    r.push_back(ring_post(1'b1, t + 1, 8'(4 * k), shadow_value(q[t], k)));
                end
            end
        end
        foreach (r[i]) begin
            ring_wait(r[i]);
            if (r[i].answered && r[i].response.data[0] !== 1'b1) begin
                fail($sformatf("shadow write to node %0d address %02h was refused", r[i].hop, r[i].address));
            end
        end
        for (int t = 0; t < TILES; t++) begin
            if (tiles[t]) begin
                model.shadow[t] = q[t];
            end
        end
    endtask

    task automatic read_status(int t, output logic [31:0] v, output bit ok);
        /*verilator no_inline_task*/
        read_reg(t + 1, TILE_STATUS, v, ok);
        if (ok && v[15:5] !== 11'd0) begin
            fail($sformatf("tile %0d STATUS %08h has unused bits set", t, v));
        end
        if (ok && v[ST_BIST_RUNNING] && v[ST_BIST_DONE]) begin
            fail($sformatf("tile %0d STATUS %08h shows BIST running and done", t, v));
        end
    endtask

    // Commit on tiles that hold no page; the next page of each uses the query
    task automatic commit_idle(logic [7:0] tiles);
        /*verilator no_inline_task*/
        ring_request r[TILES];
        bit          waiting;
        int          polls;
        for (int t = 0; t < TILES; t++) begin
            r[t] = null;
            if (tiles[t]) begin
                r[t] = ring_post(1'b1, t + 1, TILE_COMMIT, 32'd1);
            end
        end
        for (int t = 0; t < TILES; t++) begin
            if (tiles[t]) begin
                ring_wait(r[t]);
                if (r[t].answered && r[t].response.data[0] !== 1'b1) begin
                    fail($sformatf("commit to idle tile %0d was refused", t));
                end
            end
        end
        polls = 0;
        do begin
            waiting = 1'b0;
            for (int t = 0; t < TILES; t++) begin
                if (tiles[t]) begin
                    r[t] = ring_post(1'b0, t + 1, TILE_STATUS, 32'd0);
                end
            end
            for (int t = 0; t < TILES; t++) begin
                if (tiles[t]) begin
                    ring_wait(r[t]);
                    if (!r[t].answered || r[t].response.data[ST_COMMIT_PENDING] !== 1'b0) begin
                        waiting = 1'b1;
                    end
                end
            end
            polls++;
        end while (waiting && polls < 50);
        if (waiting) begin
            fail($sformatf("commit on idle tiles %02h still pending after %0d polls", tiles, polls));
        end
        for (int t = 0; t < TILES; t++) begin
            if (tiles[t]) begin
                model.query[t].take_idle(model.shadow[t]);
            end
        end
    endtask

    task automatic set_queries_idle(logic [7:0] tiles, query_t q[TILES]);
        /*verilator no_inline_task*/
        write_shadows(tiles, q);
        commit_idle(tiles);
    endtask

    // Pages and the descriptor feeder

    bit [31:0]  anchor[16];
    descriptor  to_push[$];
    int         next_tag = 16'h0100;
    bit         feeder_busy = 1'b0;
    int         push_attempts = 0;
    int         push_refusals = 0;

    function automatic void new_anchors();
        for (int i = 0; i < 16; i++) begin
            anchor[i] = gen.word32();
        end
    endfunction

    function automatic bit top_byte_is_anchor(bit [7:0] b);
        for (int i = 0; i < 16; i++) begin
            if (anchor[i][31:24] == b || anchor[i][31:24] + 8'd1 == b || anchor[i][31:24] - 8'd1 == b) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit [31:0] random_code_off_anchors();
        bit [31:0] c;
        do begin
            c = gen.word32();
        end while (top_byte_is_anchor(c[31:24]));
        return c;
    endfunction

    // Profile 0: uniform codes. Profile 1: codes share 0 to 4 leading bytes
    // with the anchors that bounds are drawn from, so blocks end after every
    // column. Profile 2: no code shares a leading byte with an anchor.
    function automatic page_words make_image(int profile);
        page_words p;
        p = new();
        for (int b = 0; b < BLOCKS; b++) begin
            int depth;
            int planted;
            depth   = gen.below(5);
            planted = depth == 0 ? 0 : gen.between(1, 3);
            for (int i = 0; i < PAGE_LANES; i++) begin
                bit [31:0] c;
                if (profile == 0) begin
                    c = gen.word32();
                end else begin
                    c = random_code_off_anchors();
                end
                if (profile == 1 && i < planted) begin
                    bit [31:0] a;
                    a = anchor[gen.below(16)];
                    if (depth == 4) begin
                        case (gen.below(3))
                            0:       c = a;
                            1:       c = a + 1;
                            default: c = a - 1;
                        endcase
                    end else begin
                        bit [31:0] keep;
                        keep = 32'hFFFF_FFFF << (32 - 8 * depth);
                        c = (a & keep) | (c & ~keep);
                        c[31 - 8 * depth -: 8] = a[31 - 8 * depth -: 8] ^ 8'h5A;
                    end
                end
                p.set_code(b * PAGE_LANES + i, c);
            end
        end
        // Shuffle the planted codes across lanes
        for (int b = 0; b < BLOCKS; b++) begin
            for (int k = 0; k < 4; k++) begin
                int i;
                int j;
                bit [31:0] ci;
                i  = b * PAGE_LANES + gen.below(PAGE_LANES);
                j  = b * PAGE_LANES + gen.below(PAGE_LANES);
                ci = p.code(i);
                p.set_code(i, p.code(j));
                p.set_code(j, ci);
            end
        end
        return p;
    endfunction

    function automatic bit [31:0] pick_bound();
        bit [31:0] a;
        a = anchor[gen.below(16)];
        case (gen.below(8))
            0, 1, 2: return a;
            3:       return a + 1;
            4:       return a - 1;
            5:       return 32'd0;
            6:       return 32'hFFFF_FFFF;
            default: return gen.word32();
        endcase
    endfunction

    function automatic query_t random_query(int skip_pct);
        query_t q;
        q.lo0 = pick_bound();
        q.hi0 = pick_bound();
        q.lo1 = pick_bound();
        q.hi1 = pick_bound();
        if (q.lo0 > q.hi0 && gen.chance(85)) begin
            {q.lo0, q.hi0} = {q.hi0, q.lo0};
        end
        if (q.lo1 > q.hi1 && gen.chance(85)) begin
            {q.lo1, q.hi1} = {q.hi1, q.lo1};
        end
        q.en0 = gen.chance(80);
        q.en1 = gen.chance(65);
        q.op = gen.chance(50);
        q.skip_en = gen.chance(skip_pct);
        return q;
    endfunction

    function automatic void queue_page(logic [7:0] mask, int count, page_words img);
        descriptor d;
        d = new(-1, 16'(next_tag), mask, count, img);
        next_tag = (next_tag + 1) % 65536;
        to_push.push_back(d);
    endfunction

    function automatic int random_count();
        case (gen.below(10))
            0:       return gen.between(1, 4096);
            1:       return gen.between(4000, 4096);
            default: return 4096;
        endcase
    endfunction

    function automatic logic [7:0] random_mask();
        logic [7:0] m;
        case (gen.below(4))
            0:       m = 8'hFF;
            default: m = 8'(gen.below(256));
        endcase
        return m == 8'd0 ? 8'h01 : m;
    endfunction

    // One push attempt: stage then push; returns the push request
    task automatic push_once(descriptor template, output ring_request rp);
        /*verilator no_inline_task*/
        ring_request rs;
        descriptor d;
        d = new(next_id, template.tag, template.mask, template.count, template.image);
        next_id++;
        rs = ring_post(1'b1, 0, TOP_DESC_STAGE, {8'd0, template.mask, template.tag});
        rp = ring_post(1'b1, 0, TOP_DESC_PUSH, 32'(template.count));
        rp.is_push = 1'b1;
        rp.desc = d;
        push_attempts++;
        ring_wait(rs);
        if (rs.answered) begin
            if (rs.response.data[0] !== 1'b1) begin
                fail("DESC_STAGE write was refused");
            end else begin
                model.desc_stage = {template.mask, template.tag};
            end
        end
        ring_wait(rp);
        if (rp.answered && rp.response.data[0] !== 1'b1) begin
            push_refusals++;
        end
    endtask

    int feeder_retry_ring = 2;

    // Push queued pages in order, repeating refused pushes
    initial begin : feeder
        ring_request rp;
        descriptor current;
        int falls;
        int ring_resets;
        forever begin
            while (to_push.size() == 0 || !powered_up) begin
                feeder_busy = 1'b0;
                @(posedge ring_clk);
            end
            feeder_busy = 1'b1;
            wait_ring_usable();
            if (to_push.size() == 0) begin
                continue;
            end
            falls = core_falls;
            ring_resets = ring_falls;
            current = to_push[0];
            push_once(current, rp);
            if (core_falls != falls || ring_falls != ring_resets) begin
                // A reset took the queue; the test decides what comes next
                to_push.delete();
            end else if (rp.answered && rp.response.data[0] === 1'b1) begin
                if (to_push.size() > 0 && to_push[0] == current) begin
                    void'(to_push.pop_front());
                end
            end else begin
                wait_ring(feeder_retry_ring);
            end
        end
    end

    // Core cycles with no ingress or result progress while work is queued
    function automatic bit work_outstanding();
        if (to_push.size() > 0 || feeder_busy || res_q.size() > 0) begin
            return 1'b1;
        end
        foreach (dlist[i]) begin
            if (dlist[i].state == DESC_TENTATIVE || (dlist[i].state == DESC_ACCEPTED && !dlist[i].finished)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit uncertain_left();
        foreach (dlist[i]) begin
            if (dlist[i].state == DESC_UNCERTAIN) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Wait until every pushed page has given all its result words
    task automatic drain(int stall_limit);
        /*verilator no_inline_task*/
        longint start;
        start = ccyc;
        last_progress_cycle = ccyc;
        forever begin
            wait_core(16);
            if (!work_outstanding()) begin
                if (!uncertain_left()) begin
                    break;
                end
                // Pages cleared by a ring reset never come
                if (ccyc - last_progress_cycle > 1500) begin
                    foreach (dlist[i]) begin
                        if (dlist[i].state == DESC_UNCERTAIN) begin
                            dlist[i].state = DESC_DROPPED;
                        end
                    end
                    check_capacity("dropped pages");
                    break;
                end
            end else if (ccyc - last_progress_cycle > stall_limit) begin
                fail($sformatf("no progress for %0d core cycles: %0d words taken, %0d result words, %0d pages to push, feeder %0b, ingress_valid %b ingress_ready %b",
                               stall_limit, words_taken, results_fired, to_push.size(), feeder_busy, ingress_valid, ingress_ready));
                dump_dlist();
                end_run();
            end
        end
    endtask

    function automatic void dump_dlist();
        foreach (dlist[i]) begin
            $display("  descriptor %0d tag %04h mask %02h count %0d state %s results done %0b",
                     dlist[i].id, dlist[i].tag, dlist[i].mask, dlist[i].count, dlist[i].state.name(), dlist[i].finished);
        end
    endfunction

    // Match counts

    bit count_reader_on = 1'b0;
    int count_reads = 0;

    task automatic check_count_pair(ring_request rlo, ring_request rhi, int t);
        /*verilator no_inline_task*/
        longint unsigned v;
        realtime lo;
        ring_wait(rlo);
        ring_wait(rhi);
        if (!rlo.answered || !rhi.answered) begin
            return;
        end
        if (rhi.response.data[31:16] !== 16'd0) begin
            fail($sformatf("MATCH_HI[%0d] reads %08h", t, rhi.response.data));
        end
        v  = {rhi.response.data[15:0], rlo.response.data};
        lo = count_must_time(rlo.entry_cycle);
        // The first 16 ring cycles after ring_rst_n may still show the cleared copy
        if (!model.count[t].held_between(v, lo, rlo.response_time)
            && !(v == 0 && rlo.entry_time - last_ring_rise < 16.0 * ring_period_ns)) begin
            fail($sformatf("match count of tile %0d reads %0d; between %0.3f and %0.3f ns it held:%s (MATCH_LO entered %0.1f ns after ring_rst_n and %0.1f ns after rst_n last rose)",
                           t, v, lo, rlo.response_time, model.count[t].window_text(lo, rlo.response_time),
                           rlo.entry_time - last_ring_rise, rlo.entry_time - last_core_rise));
        end
        count_reads++;
    endtask

    // Read count pairs back to back, four pairs at a time, sometimes two
    // tiles interleaved
    initial begin : count_reader
        forever begin
            ring_request rlo[4];
            ring_request rhi[4];
            int tile[4];
            while (!count_reader_on) begin
                @(posedge ring_clk);
            end
            for (int i = 0; i < 4; i++) begin
                tile[i] = noise.below(TILES);
            end
            if (noise.chance(50)) begin
                for (int i = 0; i < 4; i++) begin
                    rlo[i] = ring_post(1'b0, 0, TOP_MATCH_LO + 8'(8 * tile[i]), 32'd0);
                    rhi[i] = ring_post(1'b0, 0, TOP_MATCH_HI + 8'(8 * tile[i]), 32'd0);
                end
            end else begin
                tile[1] = (tile[0] + 1 + noise.below(TILES - 1)) % TILES;
                tile[3] = (tile[2] + 1 + noise.below(TILES - 1)) % TILES;
                for (int i = 0; i < 4; i += 2) begin
                    rlo[i]     = ring_post(1'b0, 0, TOP_MATCH_LO + 8'(8 * tile[i]), 32'd0);
                    rlo[i + 1] = ring_post(1'b0, 0, TOP_MATCH_LO + 8'(8 * tile[i + 1]), 32'd0);
                    rhi[i]     = ring_post(1'b0, 0, TOP_MATCH_HI + 8'(8 * tile[i]), 32'd0);
                    rhi[i + 1] = ring_post(1'b0, 0, TOP_MATCH_HI + 8'(8 * tile[i + 1]), 32'd0);
                end
            end
            for (int i = 0; i < 4; i++) begin
                check_count_pair(rlo[i], rhi[i], tile[i]);
            end
            for (int t = 0; t < TILES; t++) begin
                model.count[t].prune($realtime - 2000.0);
            end
        end
    end

    // Read every count once traffic has been quiet for a while
    task automatic check_counts_quiet();
        /*verilator no_inline_task*/
        ring_request rlo[TILES];
        ring_request rhi[TILES];
        for (int t = 0; t < TILES; t++) begin
            rlo[t] = ring_post(1'b0, 0, TOP_MATCH_LO + 8'(8 * t), 32'd0);
            rhi[t] = ring_post(1'b0, 0, TOP_MATCH_HI + 8'(8 * t), 32'd0);
        end
        for (int t = 0; t < TILES; t++) begin
            check_count_pair(rlo[t], rhi[t], t);
        end
    endtask

    // Quiet-state checks

    logic [31:0] pages_base[TILES];
    int          pages_done_base[TILES];
    bit          pages_base_valid = 1'b0;
    int          pages_base_resets = -1;

    task automatic check_quiet(string where);
        /*verilator no_inline_task*/
        logic [31:0] v;
        bit ok;
        ring_request r[TILES];
        // Offer words with nothing queued; none may be taken
        ingress_junk = 1'b1;
        wait_ring(30);
        ingress_junk = 1'b0;
        // Free entries with nothing queued
        read_reg(0, TOP_DESC_FREE, v, ok);
        if (ok && v !== 32'd4) begin
            fail($sformatf("%s: DESC_FREE reads %0d with no page queued", where, v));
        end
        read_reg(0, TOP_STATUS, v, ok);
        if (ok && v !== 32'd0) begin
            fail($sformatf("%s: top STATUS reads %08h with no BIST running", where, v));
        end
        // Tags of the first page under each query
        for (int t = 0; t < TILES; t++) begin
            r[t] = ring_post(1'b0, t + 1, TILE_STATUS, 32'd0);
        end
        for (int t = 0; t < TILES; t++) begin
            ring_wait(r[t]);
            if (r[t].answered) begin
                if (r[t].response.data[15:0] & 16'h001F & ~16'h000C) begin
                    fail($sformatf("%s: tile %0d STATUS %08h with no commit or BIST under way", where, t, r[t].response.data));
                end
                if (model.query[t].status_known && r[t].response.data[31:16] !== model.query[t].status_tag) begin
                    fail($sformatf("%s: tile %0d STATUS names tag %04h as first under its query, expected %04h",
                                   where, t, r[t].response.data[31:16], model.query[t].status_tag));
                end
            end
        end
        // Pages that left each tile
        for (int t = 0; t < TILES; t++) begin
            r[t] = ring_post(1'b0, t + 1, TILE_PAGES, 32'd0);
        end
        for (int t = 0; t < TILES; t++) begin
            ring_wait(r[t]);
        end
        if (pages_base_valid && pages_base_resets == core_falls + ring_falls) begin
            for (int t = 0; t < TILES; t++) begin
                if (r[t].answered && r[t].response.data - pages_base[t] !== 32'(pages_done[t] - pages_done_base[t])) begin
                    fail($sformatf("%s: tile %0d PAGES went from %0d to %0d, but %0d pages for it were completed",
                                   where, t, pages_base[t], r[t].response.data, pages_done[t] - pages_done_base[t]));
                end
            end
        end
        for (int t = 0; t < TILES; t++) begin
            pages_base[t] = r[t].response.data;
            pages_done_base[t] = pages_done[t];
        end
        pages_base_valid = 1'b1;
        pages_base_resets = core_falls + ring_falls;
        check_counts_quiet();
    endtask

    // Run control

    task automatic end_run();
        /*verilator no_inline_task*/
        if (stopping) begin
            return;
        end
        stopping = 1'b1;
        $display("test %s: %0d core cycles, %0d ring cycles, %0d pages checked, %0d result words, %0d ring responses, %0d count reads, %0d of %0d pushes refused",
                 test_name, ccyc, rcyc, pages_total, results_fired, ring_responses, count_reads, push_refusals, push_attempts);
        $display("blocks by columns read: 1:%0d 2:%0d 3:%0d 4:%0d", skip_hist[1], skip_hist[2], skip_hist[3], skip_hist[4]);
        $display("FIGURE cycles %0d", ccyc);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        end
        $finish;
    endtask

    always @(posedge clk) begin
        if (errors > MAX_ERRORS && !stopping) begin
            end_run();
        end
    end

    initial begin : watchdog
        real limit;
        #2;
        powered_up = 1'b1;
        limit = watchdog_ns;
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        dump_dlist();
        end_run();
    end

    // Tests

    // Probes around a reset: identification reads every ring cycle, and
    // pushes every ring cycle with falling counts
    bit          probe_storm = 1'b0;
    bit          push_storm = 1'b0;
    descriptor   storm_template = null;
    ring_request storm_pushes[$];

    initial begin : prober
        ring_request probes[$];
        forever begin
            @(posedge ring_clk);
            if (probe_storm) begin
                probes.push_back(ring_post(1'b0, 0, TOP_ID, 32'd0));
            end
            while (probes.size() > 0 && probes[0].done) begin
                if (probes[0].answered && probes[0].response.data !== ID_VALUE) begin
                    fail($sformatf("identification read near a reset returned %08h", probes[0].response.data));
                end
                void'(probes.pop_front());
            end
        end
    end

    bit storm_with_stage = 1'b0;

    initial begin : storm_pusher
        int count;
        forever begin
            @(posedge ring_clk);
            if (push_storm && storm_template != null) begin
                ring_request r;
                count = storm_template.count - storm_pushes.size();
                if (storm_with_stage) begin
                    r = ring_post(1'b1, 0, TOP_DESC_STAGE, {8'd0, storm_template.mask, storm_template.tag});
                    @(posedge ring_clk);
                end
                r = ring_post(1'b1, 0, TOP_DESC_PUSH, 32'(count));
                r.is_push = 1'b1;
                r.desc = new(next_id, storm_template.tag, storm_template.mask, count, storm_template.image);
                next_id++;
                storm_pushes.push_back(r);
            end
        end
    end

    task automatic bring_up();
        /*verilator no_inline_task*/
        wait_ring_usable();
        expect_read(0, TOP_ID, ID_VALUE, "identification");
        ring_sync();
        if (ring_latency < 0) begin
            fail("the ring latency could not be measured");
        end
    endtask

    task automatic random_queries(logic [7:0] tiles, int skip_pct);
        /*verilator no_inline_task*/
        query_t q[TILES];
        for (int t = 0; t < TILES; t++) begin
            q[t] = random_query(skip_pct);
        end
        set_queries_idle(tiles, q);
    endtask

    task automatic wait_words(int target);
        /*verilator no_inline_task*/
        while (words_taken < target) begin
            @(posedge clk);
        end
    endtask

    task automatic random_phase();
        /*verilator no_inline_task*/
        @(posedge clk);
        #(period_ns * (0.05 + 0.9 * real'(noise.below(1000)) / 1000.0));
    endtask

    // Register map seen from the ring
    task automatic ring_register_checks();
        /*verilator no_inline_task*/
        logic [31:0] v;
        bit ok;
        query_t q;
        expect_read(0, TOP_ID, ID_VALUE, "ID");
        expect_write(0, TOP_ID, 32'h1234_5678, 1'b0, "write to ID");
        expect_write(0, TOP_DESC_FREE, 32'd1, 1'b0, "write to DESC_FREE");
        expect_write(0, TOP_STATUS, 32'd1, 1'b0, "write to top STATUS");
        expect_write(0, TOP_MATCH_LO, 32'd1, 1'b0, "write to MATCH_LO");
        expect_write(0, TOP_MATCH_HI + 8'd8, 32'd1, 1'b0, "write to MATCH_HI");
        expect_read(0, 8'h14, 32'd0, "unlisted top address");
        expect_read(0, 8'h60, 32'd0, "unlisted top address");
        expect_write(0, 8'h18, 32'd1, 1'b0, "write to unlisted top address");
        expect_read(0, TOP_DESC_FREE, 32'd4, "DESC_FREE when idle");
        expect_read(0, TOP_STATUS, 32'd0, "top STATUS when idle");
        expect_write(0, TOP_DESC_STAGE, 32'hFFAB_CDEF, 1'b1, "DESC_STAGE write");
        expect_read(0, TOP_DESC_STAGE, 32'h00AB_CDEF, "DESC_STAGE read back");
        model.desc_stage = 24'hAB_CDEF;
        for (int t = 0; t < TILES; t++) begin
            expect_write(t + 1, TILE_STATUS, 32'd1, 1'b0, "write to tile STATUS");
            expect_write(t + 1, TILE_PAGES, 32'd1, 1'b0, "write to PAGES");
            expect_write(t + 1, 8'h24, 32'd1, 1'b0, "write to unlisted tile address");
            expect_read(t + 1, 8'h24, 32'd0, "unlisted tile address");
            expect_read(t + 1, 8'hFC, 32'd0, "unlisted tile address");
        end
        // Shadows read back as written, CTRL with its unused bits 0
        for (int t = 0; t < TILES; t++) begin
            q.lo0 = gen.word32();
            q.hi0 = gen.word32();
            q.lo1 = gen.word32();
            q.hi1 = gen.word32();
            {q.skip_en, q.op, q.en1, q.en0} = 4'(gen.below(16));
            expect_write(t + 1, TILE_LO0, q.lo0, 1'b1, "LO0 write");
            expect_write(t + 1, TILE_HI0, q.hi0, 1'b1, "HI0 write");
            expect_write(t + 1, TILE_LO1, q.lo1, 1'b1, "LO1 write");
            expect_write(t + 1, TILE_HI1, q.hi1, 1'b1, "HI1 write");
            expect_write(t + 1, TILE_CTRL, {28'hFFF_FFFF, ctrl_word(q)[3:0]}, 1'b1, "CTRL write");
            model.shadow[t] = q;
            expect_read(t + 1, TILE_LO0, q.lo0, "LO0 read back");
            expect_read(t + 1, TILE_HI0, q.hi0, "HI0 read back");
            expect_read(t + 1, TILE_LO1, q.lo1, "LO1 read back");
            expect_read(t + 1, TILE_HI1, q.hi1, "HI1 read back");
            expect_read(t + 1, TILE_CTRL, ctrl_word(q), "CTRL read back");
        end
        // Requests beyond node 8 come back unserved
        for (int hop = 9; hop < 64; hop += 9) begin
            ring_request r;
            r = ring_post(1'b1, hop, 8'h5A, gen.word32());
            ring_wait(r);
        end
        read_reg(0, TOP_DESC_STAGE, v, ok);
        if (ok && v !== {8'd0, model.desc_stage}) begin
            fail($sformatf("DESC_STAGE reads %08h, expected %06h", v, model.desc_stage));
        end
        ring_sync();
    endtask

    task automatic check_shadows(logic [7:0] tiles, string where);
        /*verilator no_inline_task*/
        for (int t = 0; t < TILES; t++) begin
            if (tiles[t]) begin
                for (int k = 0; k < 5; k++) begin
                    expect_read(t + 1, 8'(4 * k), shadow_value(model.shadow[t], k), where);
                end
            end
        end
        ring_sync();
    endtask

    // Test: workload

    // Post a page's stage and push without waiting for their responses
    function automatic ring_request push_posted(descriptor template);
        ring_request rs;
        ring_request rp;
        rs = ring_post(1'b1, 0, TOP_DESC_STAGE, {8'd0, template.mask, template.tag});
        rs.check = 2;
        rs.expected = 32'd1;
        rs.what = "DESC_STAGE ahead of the data";
        rp = ring_post(1'b1, 0, TOP_DESC_PUSH, 32'(template.count));
        rp.check = 2;
        rp.expected = 32'd1;
        rp.what = "push into an entry counted free";
        rp.is_push = 1'b1;
        rp.desc = new(next_id, template.tag, template.mask, template.count, template.image);
        next_id++;
        push_attempts++;
        model.desc_stage = {template.mask, template.tag};
        return rp;
    endfunction

    // Pages whose descriptor entries node 0 already counts free
    // The pop reaches node 0 up to four ring edges after the page starts, so a
    // page counts only from four ring periods after its first word is taken.
    function automatic int pages_popped();
        int n;
        n = 0;
        while (slot_first_word.exists(n) && $realtime - slot_first_word[n] >= 4.0 * ring_period_ns) begin
            n++;
        end
        return n;
    endfunction

    task automatic test_workload();
        /*verilator no_inline_task*/
        int          pages;
        real         cycles;
        real         codes_per_cycle;
        real         goal;
        page_words   images[$];
        ring_request pushes[$];
        pages = 24;
        bring_up();
        new_anchors();
        random_queries(8'hFF, 0);
        ready_pct = 100;
        ingress_gap_pct = 0;
        for (int i = 0; i < pages; i++) begin
            images.push_back(make_image(0));
        end

        // Keep the descriptor FIFO full ahead of the data
        // A push is posted only into an entry known to be free, so none is
        // refused and several can be on the ring at once without reordering.
        for (int i = 0; i < pages; i++) begin
            descriptor d;
            while (i - pages_popped() >= FIFO_DEPTH) begin
                @(posedge ring_clk);
            end
            d = new(-1, 16'(next_tag), 8'hFF, CODES, images[i]);
            next_tag = (next_tag + 1) % 65536;
            pushes.push_back(push_posted(d));
        end
        note($sformatf("all %0d pushes posted, %0d pages started", pages, (words_taken + WORDS - 1) / WORDS));
        ring_wait(pushes[pages - 1]);
        drain(4000);

        // Check that every page could start on the last word of the one before
        for (int i = 1; i < pages; i++) begin
            if (slot_loaded.exists(i - 1) && pushes[i].entered
                && pushes[i].entry_time + ring_period_ns + 4.0 * period_ns > slot_loaded[i - 1]) begin
                fail($sformatf("push of page %0d entered the ring at %0.3f ns, too late for the last word of page %0d at %0.3f ns",
                               i, pushes[i].entry_time, i - 1, slot_loaded[i - 1]));
            end
        end

        // Measure the steady-state rate against 95% of one code per four lanes
        goal = 0.95 * real'(LANES) / 4.0;
        if (!block0_time.exists(4) || !block0_time.exists(pages - 4)) begin
            fail("workload pages did not all give results");
        end else begin
            cycles = (block0_time[pages - 4] - block0_time[4]) / period_ns;
            codes_per_cycle = real'((pages - 8) * CODES) / cycles;
            $display("FIGURE codes_per_cycle %0.2f", codes_per_cycle);
            if (codes_per_cycle < goal) begin
                fail($sformatf("steady-state rate %0.2f codes per tile per cycle is below %0.2f", codes_per_cycle, goal));
            end
        end
        check_quiet("after the workload");
    endtask

    // Test: reset query on one page

    task automatic test_reset_query();
        /*verilator no_inline_task*/
        descriptor d;
        page_words image;
        int        words;
        longint    start;
        bring_up();
        ready_pct = 100;
        ingress_gap_pct = 0;

        // Build the image first, since the simulator drops a call made inside new()
        image = make_image(0);
        d = new(-1, 16'h0001, 8'hFF, CODES, image);
        to_push.push_back(d);

        // Take the page's 64 result words, every slot all ones
        words = 0;
        start = ccyc;
        while (words < BLOCKS && ccyc - start < 20000) begin
            @(posedge clk);
            if (rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1) begin
                for (int t = 0; t < TILES; t++) begin
                    if (result_data[64 * t +: 64] !== {64{1'b1}}) begin
                        fail($sformatf("block %0d of tag %04h: tile %0d bitmap %016h under the reset query, expected all ones",
                                       result_block, result_tag, t, result_data[64 * t +: 64]));
                    end
                end
                words++;
            end
        end
        if (words < BLOCKS) begin
            fail($sformatf("only %0d of %0d result words came for the reset query's page", words, BLOCKS));
        end
        drain(4000);
        check_quiet("after the reset query's page");
    endtask

    // Test: random queries with skips

    task automatic test_random();
        /*verilator no_inline_task*/
        bring_up();
        ring_register_checks();
        check_quiet("before traffic");
        for (int batch = 0; batch < 5; batch++) begin
            logic [7:0] tiles;
            new_anchors();
            tiles = batch == 0 ? 8'hFF : 8'(gen.below(256));
            random_queries(tiles, 85);
            ready_pct = gen.between(40, 100);
            ingress_gap_pct = gen.between(0, 30);
            note($sformatf("batch %0d: new queries on tiles %02h, result_ready %0d%%, ingress gaps %0d%%",
                           batch, tiles, ready_pct, ingress_gap_pct));
            for (int i = 0; i < 6; i++) begin
                queue_page(random_mask(), random_count(), make_image(1));
            end
            drain(20000);
            check_quiet($sformatf("after batch %0d", batch));
        end
    endtask

    // Test: result bus held with skips on

    task automatic test_hold();
        /*verilator no_inline_task*/
        int hold_cycles[4];
        hold_cycles[0] = 4000;
        hold_cycles[1] = 1200;
        hold_cycles[2] = 600;
        hold_cycles[3] = 3000;
        bring_up();
        new_anchors();
        random_queries(8'hFF, 100);
        ingress_gap_pct = 0;
        for (int round = 0; round < 4; round++) begin
            int started;
            int finished;
            ready_pct = 100;
            for (int i = 0; i < 5; i++) begin
                queue_page(round == 0 ? 8'hFF : random_mask(), 4096, make_image(1));
            end
            wait_words(words_taken + 300 + gen.below(200));
            ready_pct = 0;
            wait_core(hold_cycles[round]);
            // Two page buffers, and fewer bitmaps held past them than a page has
            started  = (words_taken + WORDS - 1) / WORDS;
            finished = results_checked / BLOCKS;
            note($sformatf("hold of %0d cycles: %0d pages started, %0d finished", hold_cycles[round], started, finished));
            if (started - finished > 3) begin
                fail($sformatf("%0d pages were taken while the result bus was held with %0d finished",
                               started, finished));
            end
            ready_pct = round == 2 ? 30 : 100;
            drain(20000);
        end

        // Fill both buffers of one tile at a time with the result bus held. A
        // page that names that tile beside one with free buffers must then wait.
        for (int t = 0; t < TILES; t++) begin
            logic [7:0] own;
            logic [7:0] pair;
            int         words_before;
            own  = 8'(1 << t);
            pair = own | 8'(1 << ((t + 3) % TILES));
            ready_pct = 0;
            words_before = words_taken;
            queue_page(own, 4096, make_image(1));
            queue_page(own, 4096, make_image(1));
            queue_page(pair, 4096, make_image(1));
            while (to_push.size() > 0 || feeder_busy) begin
                @(posedge ring_clk);
            end
            wait_core(800);
            note($sformatf("tile %0d holds two pages with the result bus held: %0d words taken, then a page for tiles %02h",
                           t, words_taken - words_before, pair));
            if (words_taken - words_before > 2 * WORDS) begin
                fail($sformatf("a page for tiles %02h was taken while tile %0d held two pages and the result bus was held",
                               pair, t));
            end
            ready_pct = 100;
            drain(20000);
        end
        check_quiet("after the holds");
    endtask

    // Test: two skip rates in one mask

    // Cycles from each page's last ingress word to its last result word, over six pages
    task automatic page_latency(logic [7:0] mask, output int worst, output int best);
        /*verilator no_inline_task*/
        int first_slot;
        first_slot = words_taken / WORDS;
        for (int i = 0; i < 6; i++) begin
            queue_page(mask, 4096, make_image(2));
        end
        drain(20000);
        worst = 0;
        best = 1 << 30;
        for (int slot = first_slot; slot < words_taken / WORDS; slot++) begin
            int cycles;
            if (!slot_finished.exists(slot) || !slot_loaded.exists(slot)) begin
                fail($sformatf("page in slot %0d was loaded but never finished", slot));
                continue;
            end
            cycles = int'((slot_finished[slot] - slot_loaded[slot]) / period_ns);
            worst = cycles > worst ? cycles : worst;
            best = cycles < best ? cycles : best;
        end
        if (words_taken / WORDS - first_slot != 6) begin
            fail($sformatf("%0d of 6 pages for mask %02h were taken", words_taken / WORDS - first_slot, mask));
        end
    endtask

    task automatic test_skew();
        /*verilator no_inline_task*/
        query_t q[TILES];
        query_t fast;
        query_t slow;
        int     fast_worst;
        int     fast_best;
        int     slow_worst;
        int     slow_best;
        bring_up();
        new_anchors();
        // Fast: bounds' leading bytes never occur in profile 2 pages
        fast.lo0 = anchor[0] < anchor[1] ? anchor[0] : anchor[1];
        fast.hi0 = anchor[0] < anchor[1] ? anchor[1] : anchor[0];
        fast.lo1 = anchor[2] < anchor[3] ? anchor[2] : anchor[3];
        fast.hi1 = anchor[2] < anchor[3] ? anchor[3] : anchor[2];
        fast.en0 = 1'b1;
        fast.en1 = 1'b1;
        fast.op = 1'b1;
        fast.skip_en = 1'b1;
        slow = random_query(0);
        slow.skip_en = 1'b0;
        for (int t = 0; t < TILES; t++) begin
            q[t] = (t % 2 == 0) ? fast : slow;
        end
        set_queries_idle(8'hFF, q);
        ready_pct = 100;
        ingress_gap_pct = 0;

        // Time tile 0 alone while every block skips after column 0, then tile 1 reading every column
        note("tile 0 alone skips every block after column 0");
        page_latency(8'h01, fast_worst, fast_best);
        note("tile 1 alone reads every column");
        page_latency(8'h02, slow_worst, slow_best);
        note($sformatf("cycles from a page's last ingress word to its last result word: skipping %0d to %0d, reading every column %0d to %0d",
                       fast_best, fast_worst, slow_best, slow_worst));
        if (fast_worst + SKIP_GAIN_CYCLES > slow_best) begin
            fail($sformatf("tile 0 skipping after column 0 finished a page in %0d cycles, not %0d fewer than tile 1 reading every column (%0d)",
                           fast_worst, SKIP_GAIN_CYCLES, slow_best));
        end

        note("tile 0 skips every block after column 0, tile 1 reads every column");
        for (int i = 0; i < 10; i++) begin
            queue_page(8'h03, 4096, make_image(2));
        end
        drain(20000);
        note("fast tile 6 with slow tile 7, then all tiles, result_ready 60%");
        for (int i = 0; i < 4; i++) begin
            queue_page(8'hC0, 4096, make_image(2));
        end
        drain(20000);
        ready_pct = 60;
        for (int i = 0; i < 6; i++) begin
            queue_page(i % 2 ? 8'hFF : 8'h55, 4096, make_image(i % 3 == 0 ? 1 : 2));
        end
        drain(20000);
        if (skip_hist[1] < 1000) begin
            fail($sformatf("only %0d blocks ended after column 0; the fast tiles did not skip", skip_hist[1]));
        end
        check_quiet("after the skew pages");
    endtask

    // Test: descriptor FIFO

    function automatic int unstarted_pages();
        int n;
        int k;
        int started;
        started = (words_taken + WORDS - 1) / WORDS;
        n = 0;
        k = live_pruned;
        foreach (dlist[i]) begin
            if (dlist[i].live()) begin
                if (k >= started) begin
                    n++;
                end
                k++;
            end
        end
        return n;
    endfunction

    task automatic push_expect(descriptor template, int expected, string what);
        /*verilator no_inline_task*/
        ring_request rp;
        push_once(template, rp);
        if (rp.answered && expected >= 0 && rp.response.data[0] !== expected[0]) begin
            fail($sformatf("%s: push of tag %04h mask %02h count %0d was %s", what, template.tag,
                           template.mask, template.count, rp.response.data[0] ? "accepted" : "refused"));
        end
    endtask

    function automatic descriptor new_template(logic [7:0] mask, int count, page_words img);
        descriptor d;
        d = new(-1, 16'(next_tag), mask, count, img);
        next_tag = (next_tag + 1) % 65536;
        return d;
    endfunction

    task automatic test_desc_fifo();
        /*verilator no_inline_task*/
        logic [31:0] free_entries;
        bit ok;
        int accepted;
        int counts[12];
        logic [7:0] masks[12];
        descriptor tmpl;
        ring_request rp;
        counts = '{1, 64, 65, 4095, 4096, 2, 63, 127, 128, 129, 4094, 1};
        masks  = '{8'h01, 8'h80, 8'hFF, 8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h0F, 8'hF0, 8'h11, 8'h88, 8'hFF};
        bring_up();
        new_anchors();
        random_queries(8'hFF, 70);
        ready_pct = 100;

        // Fill the FIFO with no ingress word offered
        ingress_enable = 1'b0;
        expect_read(0, TOP_DESC_FREE, 32'd4, "DESC_FREE before pushes");
        accepted = 0;
        for (int i = 0; i < 8; i++) begin
            tmpl = new_template(random_mask(), random_count(), make_image(1));
            push_once(tmpl, rp);
            if (!rp.answered || rp.response.data[0] !== 1'b1) begin
                break;
            end
            accepted++;
            wait_ring(4);
            read_reg(0, TOP_DESC_FREE, free_entries, ok);
            if (ok && !desc_free_plausible(int'(free_entries), unstarted_pages())) begin
                fail($sformatf("DESC_FREE reads %0d after %0d accepted pushes with no ingress word", free_entries, accepted));
            end
        end
        note($sformatf("%0d pushes accepted before the first refusal", accepted));
        if (accepted < FIFO_DEPTH || accepted > FIFO_DEPTH + 1) begin
            fail($sformatf("%0d pushes were accepted into a four-entry FIFO with no ingress word taken", accepted));
        end
        expect_read(0, TOP_DESC_FREE, 32'd0, "DESC_FREE when full");
        for (int i = 0; i < 3; i++) begin
            push_expect(new_template(8'hFF, 4096, null), 0, "repeated push into a full FIFO");
        end
        expect_read(0, TOP_DESC_FREE, 32'd0, "DESC_FREE after refused pushes");

        // Drain, then refuse malformed pushes while entries are free
        ingress_enable = 1'b1;
        do begin
            wait_ring(20);
            read_reg(0, TOP_DESC_FREE, free_entries, ok);
        end while (!ok || free_entries == 0);
        push_expect(new_template(8'hFF, 0, null), 0, "count 0");
        push_expect(new_template(8'hFF, 4097, null), 0, "count 4097");
        push_expect(new_template(8'hFF, 8191, null), 0, "count 8191");
        push_expect(new_template(8'h00, 4096, null), 0, "mask 0");
        drain(20000);
        check_quiet("after filling the FIFO");

        // Push exactly the free entries reported, with no ingress word
        ingress_enable = 1'b0;
        read_reg(0, TOP_DESC_FREE, free_entries, ok);
        for (int i = 0; i < int'(free_entries) && i < 8; i++) begin
            push_expect(new_template(random_mask(), 4096, make_image(1)), 1, "push into a free entry");
        end
        ingress_enable = 1'b1;
        drain(20000);

        // Partial pages and masks that change from page to page
        ready_pct = 70;
        ingress_gap_pct = 10;
        for (int i = 0; i < 12; i++) begin
            queue_page(masks[i], counts[i], make_image(1));
        end
        drain(20000);
        check_quiet("after partial pages");

        // A short page ahead of full pages while results are held
        ready_pct = 0;
        ingress_gap_pct = 0;
        queue_page(8'h0F, 1, make_image(1));
        queue_page(8'hFF, 4096, make_image(1));
        queue_page(8'h0F, 4096, make_image(1));
        queue_page(8'hF0, 4096, make_image(1));
        queue_page(8'h0F, 65, make_image(1));
        wait_core(3000);
        ready_pct = 100;
        drain(20000);
        check_quiet("after the held short page");
    endtask

    // Test: match counts under traffic

    task automatic test_counts();
        /*verilator no_inline_task*/
        query_t q[TILES];
        bring_up();
        new_anchors();
        for (int t = 0; t < TILES; t++) begin
            q[t] = random_query(80);
            if (t < 3) begin
                q[t].en0 = 1'b0;
                q[t].en1 = 1'b0;
            end
        end
        set_queries_idle(8'hFF, q);
        count_reader_on = 1'b1;
        ready_pct = 75;
        ingress_gap_pct = 5;
        for (int i = 0; i < 40; i++) begin
            queue_page(random_mask() | 8'h01, random_count(), make_image(1));
        end
        drain(20000);
        wait_core(400);
        count_reader_on = 1'b0;
        wait_ring(40);
        check_counts_quiet();
        note($sformatf("%0d count reads checked", count_reads));
        if (count_reads < 100) begin
            fail($sformatf("only %0d count reads were checked", count_reads));
        end
        check_quiet("after the count reads");
    endtask

    // Test: BIST

    task automatic bist_start(int t, bit expected, output realtime entry);
        /*verilator no_inline_task*/
        ring_request r;
        r = ring_post(1'b1, t + 1, TILE_BIST, 32'd1);
        ring_wait(r);
        entry = r.entry_time;
        if (r.answered && r.response.data[0] !== expected) begin
            fail($sformatf("BIST start on tile %0d was %s", t, r.response.data[0] ? "accepted" : "refused"));
        end
    endtask

    // Poll until the march is done; returns when the last running state was
    // seen and whether the top showed the hold
    task automatic bist_wait(int t, output realtime last_running, output bit hold_seen);
        /*verilator no_inline_task*/
        bist_finish(t, 1'b0, last_running, hold_seen);
    endtask

    task automatic bist_finish(int t, bit expect_failed, output realtime last_running, output bit hold_seen);
        /*verilator no_inline_task*/
        logic [31:0] v;
        logic [31:0] top;
        bit ok;
        int polls;
        last_running = 0;
        hold_seen = 1'b0;
        polls = 0;
        forever begin
            ring_request rt;
            ring_request rs;
            rs = ring_post(1'b0, t + 1, TILE_STATUS, 32'd0);
            rt = ring_post(1'b0, 0, TOP_STATUS, 32'd0);
            ring_wait(rs);
            ring_wait(rt);
            v = rs.response.data;
            top = rt.response.data;
            if (rs.answered && v[ST_BIST_RUNNING]) begin
                last_running = rs.entry_time;
            end
            if (rt.answered && top[t]) begin
                hold_seen = 1'b1;
            end
            if (rs.answered && v[ST_BIST_DONE]) begin
                break;
            end
            polls++;
            if (polls > 2000) begin
                fail($sformatf("BIST on tile %0d not done after %0d polls (STATUS %08h)", t, polls, v));
                break;
            end
            wait_ring(8);
        end
        if (v[ST_BIST_FAILED] !== expect_failed) begin
            fail($sformatf("BIST on tile %0d %s (STATUS %08h)", t, v[ST_BIST_FAILED] ? "failed" : "passed", v));
        end
        wait_ring(10);
        read_status(t, v, ok);
        if (ok && (v[ST_BIST_DONE] !== 1'b1 || v[ST_BIST_FAILED] !== expect_failed || v[ST_BIST_RUNNING] !== 1'b0 ||
                   v[ST_LOAD_HOLD] !== 1'b0)) begin
            fail($sformatf("tile %0d STATUS %08h after its march", t, v));
        end
        read_reg(0, TOP_STATUS, top, ok);
        if (ok && top[t] !== 1'b0) begin
            fail($sformatf("top STATUS %08h still shows tile %0d's hold after its march", top, t));
        end
    endtask

    function automatic int pages_started_between(logic [7:0] tile_bit, realtime from, realtime upto);
        int n;
        n = 0;
        foreach (slot_first_word[slot]) begin
            descriptor d;
            d = offer_for(slot);
            if (slot_first_word[slot] > from && slot_first_word[slot] <= upto && (d == null || (d.mask & tile_bit) != 0)) begin
                n++;
            end
        end
        return n;
    endfunction

    task automatic test_bist();
        /*verilator no_inline_task*/
        realtime entry;
        realtime last_running;
        bit hold_seen;
        int words_before;
        int words_during;
        bring_up();
        new_anchors();
        random_queries(8'hFF, 80);
        ready_pct = 100;

        // Idle tile: the other tiles go on during its march
        note("BIST on idle tile 3 while pages for the other tiles flow");
        bist_start(3, 1'b1, entry);
        bist_start(3, 1'b0, entry);
        words_before = words_taken;
        for (int i = 0; i < 8; i++) begin
            queue_page(random_mask() & 8'hF7 | 8'h01, 4096, make_image(1));
        end
        bist_wait(3, last_running, hold_seen);
        words_during = words_taken - words_before;
        note($sformatf("march on tile 3 ran until %0.1f ns; %0d ingress words were taken meanwhile", last_running, words_during));
        if (!hold_seen) begin
            fail("top STATUS never showed tile 3's load_hold during its BIST");
        end
        if (last_running == 0) begin
            fail("tile 3 STATUS never showed BIST running");
        end
        if (words_during < WORDS) begin
            fail("pages that do not name tile 3 did not go on during its march");
        end
        drain(20000);

        // Pages naming the tile queued behind the march
        note("BIST on tile 5 while pages that name it are queued");
        for (int i = 0; i < 8; i++) begin
            queue_page(8'hFF, 4096, make_image(1));
        end
        wait_words(words_taken + 2 * WORDS + 100);
        bist_start(5, 1'b1, entry);
        bist_wait(5, last_running, hold_seen);
        if (pages_started_between(8'h20, entry, last_running) > 1) begin
            fail($sformatf("%0d pages naming tile 5 started loading while its BIST was pending or running",
                           pages_started_between(8'h20, entry, last_running)));
        end
        drain(20000);

        // The page is committed to the tile, but its first word is late
        note("BIST on tile 5 while a page committed to it waits for its first word");
        ingress_enable = 1'b0;
        queue_page(8'h20, 4096, make_image(1));
        begin
            int waited;
            waited = 0;
            while (ingress_ready !== 1'b1 && waited < 3000) begin
                @(posedge clk);
                waited++;
            end
            if (ingress_ready !== 1'b1) begin
                fail("ingress_ready did not rise for a queued page with free buffers");
            end
        end
        bist_start(5, 1'b1, entry);
        queue_page(8'h20, 4096, make_image(1));
        queue_page(8'hDF, 4096, make_image(1));
        wait_core(400);
        ingress_enable = 1'b1;
        bist_wait(5, last_running, hold_seen);
        drain(20000);

        // March two idle tiles at once
        note("BIST on idle tiles 1 and 2 together");
        bist_start(1, 1'b1, entry);
        bist_start(2, 1'b1, entry);
        bist_wait(1, last_running, hold_seen);
        bist_wait(2, last_running, hold_seen);
        queue_page(8'h06, 4096, make_image(1));
        drain(20000);
        check_quiet("after BIST");
    endtask

    // Test: query commit mid-traffic

    task automatic test_commit();
        /*verilator no_inline_task*/
        int refusals;
        bring_up();
        new_anchors();
        random_queries(8'hFF, 80);
        ingress_gap_pct = 5;
        refusals = 0;
        for (int round = 0; round < 5; round++) begin
            logic [7:0]  tiles;
            query_t      q[TILES];
            ring_request rc[TILES];
            realtime     clear_seen[TILES];
            bit          held;
            tiles = 8'(1 << gen.below(TILES)) | 8'(1 << gen.below(TILES));
            // In the held round the tiles stop early in a fresh page, so no
            // page boundary can come until the result bus is released
            held = (round == 1);
            ready_pct = held ? 0 : 90;
            for (int i = 0; i < 6; i++) begin
                queue_page(i == 3 ? random_mask() | tiles : 8'hFF, random_count(), make_image(1));
            end
            wait_words(words_taken + (held ? WORDS + 60 : 400 + gen.below(300)));
            if (held) begin
                wait_core(400);
            end
            for (int t = 0; t < TILES; t++) begin
                q[t] = random_query(80);
                q[t].en0 = 1'b1;
            end
            write_shadows(tiles, q);
            for (int t = 0; t < TILES; t++) begin
                rc[t] = null;
                if (tiles[t]) begin
                    model.query[t].start_pending(q[t]);
                    rc[t] = ring_post(1'b1, t + 1, TILE_COMMIT, 32'd1);
                end
            end
            for (int t = 0; t < TILES; t++) begin
                if (tiles[t]) begin
                    ring_wait(rc[t]);
                    if (rc[t].answered && rc[t].response.data[0] !== 1'b1) begin
                        fail($sformatf("commit on tile %0d was refused with none pending", t));
                    end
                end
            end
            note($sformatf("round %0d: commit on tiles %02h%s", round, tiles, held ? " with results held" : ""));

            // Shadow writes are refused while a commit is pending; the value
            // written is the one already there, so either outcome leaves it
            for (int t = 0; t < TILES; t++) begin
                if (tiles[t]) begin
                    ring_request rw;
                    ring_request rd;
                    rw = ring_post(1'b1, t + 1, TILE_LO0, q[t].lo0);
                    rd = held ? ring_post(1'b1, t + 1, TILE_COMMIT, 32'd1) : null;
                    ring_wait(rw);
                    if (held && rw.answered && rw.response.data[0] !== 1'b0) begin
                        fail($sformatf("shadow write on tile %0d accepted while its commit waits for a page boundary", t));
                    end
                    if (rw.answered && rw.response.data[0] === 1'b0) begin
                        refusals++;
                    end
                    if (held) begin
                        ring_wait(rd);
                        if (rd.answered && rd.response.data[0] !== 1'b0) begin
                            fail($sformatf("second commit on tile %0d accepted while the first waits for a page boundary", t));
                        end
                    end
                    expect_read(t + 1, TILE_LO0, q[t].lo0, "LO0 while a commit is pending");
                end
            end
            ring_sync();
            if (held) begin
                for (int t = 0; t < TILES; t++) begin
                    if (tiles[t]) begin
                        logic [31:0] v;
                        bit ok;
                        read_status(t, v, ok);
                        if (ok && v[ST_COMMIT_PENDING] !== 1'b1) begin
                            fail($sformatf("tile %0d STATUS %08h: commit not pending while the results are held", t, v));
                        end
                    end
                end
                ready_pct = 90;
            end

            // Wait for each commit to be taken
            for (int t = 0; t < TILES; t++) begin
                if (tiles[t]) begin
                    logic [31:0] v;
                    bit ok;
                    int polls;
                    polls = 0;
                    do begin
                        wait_ring(4);
                        read_status(t, v, ok);
                        polls++;
                    end while ((!ok || v[ST_COMMIT_PENDING]) && polls < 400);
                    if (v[ST_COMMIT_PENDING]) begin
                        fail($sformatf("commit on tile %0d still pending after %0d polls", t, polls));
                    end
                    clear_seen[t] = $realtime;
                end
            end

            // Let the pages loaded after that finish, then ask for the boundary
            queue_page(8'hFF, 4096, make_image(1));
            drain(20000);
            for (int t = 0; t < TILES; t++) begin
                if (tiles[t]) begin
                    logic [31:0] v;
                    bit ok;
                    string why;
                    int first;
                    read_status(t, v, ok);
                    first = model.query[t].boundary_from_tag(v[31:16], rc[t].entry_time, clear_seen[t], why);
                    if (first < 0) begin
                        fail($sformatf("tile %0d commit: %s", t, why));
                    end else begin
                        note($sformatf("tile %0d: page %04h is the first under the new query, %0d pages after the commit",
                                       t, v[31:16], first));
                    end
                    model.query[t].finish_pending(1'b1);
                    model.query[t].status_known = 1'b1;
                    model.query[t].status_tag = v[31:16];
                end
            end
        end
        if (refusals == 0) begin
            fail("no shadow write was refused during a pending commit");
        end
        check_quiet("after the commits");
    endtask

    // Test: resets

    // Checks once a reset has ended and the ring serves again
    task automatic after_reset_checks(bit core, bit ring, string where);
        /*verilator no_inline_task*/
        wait_ring_usable();
        wait_ring(8);
        if (ring) begin
            check_shadows(8'hFF, {where, ": shadows cleared by ring_rst_n"});
            expect_read(0, TOP_DESC_STAGE, 32'd0, {where, ": DESC_STAGE cleared by ring_rst_n"});
            for (int t = 0; t < TILES; t++) begin
                expect_read(0, TOP_MATCH_HI + 8'(8 * t), 32'd0, {where, ": MATCH_HI latch cleared by ring_rst_n"});
            end
        end else begin
            check_shadows(8'hFF, {where, ": shadows kept over rst_n"});
            expect_read(0, TOP_DESC_STAGE, {8'd0, model.desc_stage}, {where, ": DESC_STAGE kept over rst_n"});
        end
        ring_sync();
        wait_ring(20);
        for (int t = 0; t < TILES; t++) begin
            logic [31:0] v;
            bit ok;
            read_status(t, v, ok);
            if (ok && v[ST_COMMIT_PENDING] !== 1'b0) begin
                fail($sformatf("%s: tile %0d STATUS %08h shows a commit pending after the reset", where, t, v));
            end
        end
    endtask

    // Traffic that a reset will cut into
    task automatic start_traffic(int pages);
        /*verilator no_inline_task*/
        ready_pct = 80;
        ingress_gap_pct = 5;
        for (int i = 0; i < pages; i++) begin
            queue_page(i % 3 == 1 ? random_mask() : 8'hFF, random_count(), make_image(1));
        end
    endtask

    task automatic stop_traffic();
        /*verilator no_inline_task*/
        to_push.delete();
    endtask

    // A push at the first ring cycle that accepts it after a reset pairs with
    // the first page taken after it. Pushes run from early in the reset, so
    // those answered before it ends must have been refused.
    task automatic push_storm_over_reset(bit core, bit ring, real length_ns);
        /*verilator no_inline_task*/
        int first_accept;
        storm_pushes.delete();
        storm_template = new_template(8'hFF, 4096, make_image(1));
        storm_with_stage = ring;
        expect_write(0, TOP_DESC_STAGE, {8'd0, storm_template.mask, storm_template.tag}, 1'b1, "DESC_STAGE before a reset");
        ring_sync();
        model.desc_stage = {storm_template.mask, storm_template.tag};
        ingress_enable = 1'b1;
        ingress_gap_pct = 0;
        ready_pct = 100;
        random_phase();
        fork
            pulse_resets(core, ring, length_ns, length_ns, 0.0);
            begin
                #(ring ? length_ns - 3.0 * RING_PERIOD_NS : RING_PERIOD_NS);
                push_storm = 1'b1;
            end
        join
        first_accept = -1;
        for (int i = 0; i < 400 && first_accept < 0; i++) begin
            @(posedge ring_clk);
            foreach (storm_pushes[k]) begin
                if (storm_pushes[k].done && storm_pushes[k].answered && storm_pushes[k].response.data[0] === 1'b1 &&
                    first_accept < 0) begin
                    first_accept = k;
                end
            end
        end
        push_storm = 1'b0;
        if (first_accept < 0) begin
            fail("no push was accepted after the reset");
        end else begin
            note($sformatf("first accepted push entered %0.1f ns after the reset ended; %0d pushes sent",
                           storm_pushes[first_accept].entry_time - (core ? last_core_rise : last_ring_rise),
                           storm_pushes.size()));
        end
        drain(20000);
    endtask

    // Reset at a chosen core cycle after a request enters the ring
    task automatic reset_after_entry(ring_request r, int cycles, bit core, bit ring);
        /*verilator no_inline_task*/
        while (!r.entered) begin
            @(posedge ring_clk);
        end
        wait_core(cycles);
        #(period_ns * (0.05 + 0.9 * real'(noise.below(1000)) / 1000.0));
        pulse_resets(core, ring, RESET_NS, RESET_NS, 0.0);
    endtask

    // Sweep a reset across a descriptor push
    task automatic sweep_push(bit core, bit ring, int steps, int stride);
        /*verilator no_inline_task*/
        for (int k = 0; k < steps; k++) begin
            descriptor   tmpl;
            ring_request rs;
            ring_request rp;
            tmpl = new_template(8'(1 << (k % TILES)), random_count(), make_image(1));
            ingress_enable = 1'b0;
            rs = ring_post(1'b1, 0, TOP_DESC_STAGE, {8'd0, tmpl.mask, tmpl.tag});
            rp = ring_post(1'b1, 0, TOP_DESC_PUSH, 32'(tmpl.count));
            rp.is_push = 1'b1;
            rp.desc = new(next_id, tmpl.tag, tmpl.mask, tmpl.count, tmpl.image);
            next_id++;
            model.desc_stage = {tmpl.mask, tmpl.tag};
            reset_after_entry(rp, k * stride, core, ring);
            ring_wait(rp);
            wait_ring_usable();
            wait_ring(24);
            expect_read(0, TOP_DESC_FREE, 32'd4, $sformatf("DESC_FREE after a reset %0d cycles into a push", k * stride));
            ring_sync();
            // No phantom page, then a fresh page pairs with its own descriptor
            ingress_junk = 1'b1;
            wait_core(120);
            ingress_junk = 1'b0;
            ingress_enable = 1'b1;
            if (ring) begin
                model.desc_stage = '0;
            end
            queue_page(8'(1 << ((k + 3) % TILES)), 4096, make_image(1));
            drain(20000);
        end
    endtask

    // Sweep a reset across a query commit on an idle tile. The tile is the
    // last node, so the commit crosses into the core domain close to the time
    // its response leaves the ring.
    int commits_after_reset = 0;

    task automatic sweep_commit(bit core, bit ring, int t, int steps, int stride);
        /*verilator no_inline_task*/
        for (int k = 0; k < steps; k++) begin
            query_t      q[TILES];
            ring_request rc;
            string       why;
            int          first;
            logic [31:0] v;
            bit          ok;
            bit          served_before;
            // The new query differs from the active one on almost every code
            q[t] = reset_query();
            if (!model.query[t].active.en0 && !model.query[t].active.en1) begin
                q[t].en0 = 1'b1;
                q[t].lo0 = 32'h8000_0000;
                q[t].hi0 = 32'h7FFF_FFFF;
            end
            write_shadows(8'(1 << t), q);
            rc = ring_post(1'b1, t + 1, TILE_COMMIT, 32'd1);
            model.query[t].start_pending(q[t]);
            reset_after_entry(rc, k * stride, core, ring);
            ring_wait(rc);
            served_before = rc.answered && rc.response_time < (core ? last_core_fall : last_ring_fall);
            if (core) begin
                // The active query is the reset one; see whether the commit still lands
                model.query[t].start_pending(q[t]);
            end
            wait_ring_usable();
            wait_ring(24);
            read_status(t, v, ok);
            if (ok && v[ST_COMMIT_PENDING] !== 1'b0) begin
                fail($sformatf("tile %0d STATUS %08h: commit pending after a reset %0d cycles into it", t, v, k * stride));
            end
            queue_page(8'(1 << t), 4096, make_image(1));
            queue_page(8'(1 << t) | 8'h01, 4096, make_image(1));
            drain(20000);
            first = model.query[t].boundary_observed(why);
            if (why != "") begin
                fail($sformatf("tile %0d after a reset %0d cycles into its commit: %s", t, k * stride, why));
            end
            if (first > 0) begin
                fail($sformatf("tile %0d switched query %0d pages after a reset %0d cycles into its commit", t, first, k * stride));
            end
            if (first == 0 && rc.answered && rc.response.data[0] !== 1'b1) begin
                fail($sformatf("tile %0d refused a commit, yet its next page used the new query (reset %0d cycles into it)",
                               t, k * stride));
            end
            // rst_n clears every pending commit and refuses or drops the ones
            // that meet it. Flits stay on the ring over rst_n, so a commit that
            // reaches the tile once the reset has ended there may act; the tile
            // can take it no sooner than two ring cycles after rst_n rises.
            if (core && first == 0) begin
                commits_after_reset++;
                if (rc.response_time < last_core_rise + 2.0 * RING_PERIOD_NS) begin
                    fail($sformatf("commit %s by tile %0d %s rst_n (reset %0d cycles after it entered) took effect after the reset",
                                   rc.response.data[0] ? "accepted" : "refused", t,
                                   served_before ? "before" : "during", k * stride));
                end else begin
                    note($sformatf("commit to tile %0d reached it after rst_n ended (reset %0d cycles after it entered) and took effect",
                                   t, k * stride));
                end
            end else if (core && !served_before) begin
                note($sformatf("commit %s by tile %0d during rst_n (reset %0d cycles after it entered) had no effect",
                               rc.response.data[0] ? "accepted" : "refused", t, k * stride));
            end
            model.query[t].finish_pending(first == 0);
            // Every few steps, show that a commit works again
            if (k % 8 == 7) begin
                query_t r[TILES];
                r[t] = random_query(50);
                r[t].en0 = 1'b1;
                set_queries_idle(8'(1 << t), r);
                queue_page(8'(1 << t), 4096, make_image(1));
                drain(20000);
            end
        end
    endtask

    task automatic test_core_reset();
        /*verilator no_inline_task*/
        realtime entry;
        realtime last_running;
        bit      hold_seen;
        bring_up();
        new_anchors();
        random_queries(8'hFF, 70);
        model.desc_stage = '0;

        // Mid-traffic, with count reads running
        note("rst_n in mid-traffic");
        count_reader_on = 1'b1;
        start_traffic(8);
        wait_words(3 * WORDS + gen.below(WORDS));
        while (results_checked < BLOCKS + 10) begin
            @(posedge clk);
        end
        random_phase();
        pulse_resets(1'b1, 1'b0, RESET_NS, 0.0, 0.0);
        stop_traffic();
        // Ingress offered in the first cycles after the reset finds no page
        ingress_junk = 1'b1;
        wait_core(200);
        ingress_junk = 1'b0;
        after_reset_checks(1'b1, 1'b0, "rst_n mid-traffic");
        expect_read(0, TOP_DESC_FREE, 32'd4, "DESC_FREE after rst_n");
        // Pages now use the reset query
        queue_page(8'hFF, 4096, make_image(1));
        queue_page(8'h3C, 1000, make_image(1));
        drain(20000);
        commit_idle(8'hFF);
        queue_page(8'hFF, 4096, make_image(1));
        drain(20000);

        note("pushes through a long rst_n and in the first ring cycle that accepts them");
        push_storm_over_reset(1'b1, 1'b0, 240.0);

        note("rst_n across a descriptor push");
        sweep_push(1'b1, 1'b0, 30, 2);
        note("rst_n across a query commit");
        sweep_commit(1'b1, 1'b0, 7, 40, 6);
        sweep_commit(1'b1, 1'b0, 0, 8, 12);
        note($sformatf("%0d commits took effect after rst_n", commits_after_reset));

        // A finished march leaves the acknowledge toggled, which rst_n must clear
        note("march on tile 0, then rst_n during its next march");
        bist_start(0, 1'b1, entry);
        bist_wait(0, last_running, hold_seen);
        bist_start(0, 1'b1, entry);
        wait_ring(6);
        pulse_resets(1'b1, 1'b0, RESET_NS, 0.0, 0.0);
        wait_ring_usable();
        for (int i = 0; i < 3; i++) begin
            logic [31:0] v;
            logic [31:0] top;
            bit ok;
            wait_ring(40);
            read_status(0, v, ok);
            if (ok && (v[ST_BIST_DONE] || v[ST_BIST_RUNNING] || v[ST_BIST_FAILED] || v[ST_LOAD_HOLD])) begin
                fail($sformatf("tile 0 STATUS %08h: a march cut by rst_n was reported or still runs", v));
            end
            read_reg(0, TOP_STATUS, top, ok);
            if (ok && top[0] !== 1'b0) begin
                fail($sformatf("top STATUS %08h shows tile 0's hold after rst_n cut its march", top));
            end
        end
        queue_page(8'h01, 4096, make_image(1));
        drain(20000);
        count_reader_on = 1'b0;
        wait_core(400);
        check_quiet("after the core resets");
    endtask

    task automatic test_ring_reset();
        /*verilator no_inline_task*/
        realtime entry;
        bring_up();
        new_anchors();
        random_queries(8'hFF, 70);

        note("ring_rst_n in mid-traffic with pages queued");
        count_reader_on = 1'b1;
        start_traffic(9);
        wait_words(2 * WORDS + gen.below(WORDS));
        count_reader_on = 1'b0;
        random_phase();
        fork
            pulse_resets(1'b0, 1'b1, 0.0, RESET_NS, 0.0);
            begin
                #(RESET_NS - 3.0 * RING_PERIOD_NS);
                probe_storm = 1'b1;
                #(10.0 * RING_PERIOD_NS);
                probe_storm = 1'b0;
            end
        join
        stop_traffic();
        after_reset_checks(1'b0, 1'b1, "ring_rst_n mid-traffic");
        count_reader_on = 1'b1;
        drain(20000);
        random_queries(8'hFF, 70);
        queue_page(8'hFF, 4096, make_image(1));
        drain(20000);

        note("push in the first ring cycle that accepts it after ring_rst_n");
        push_storm_over_reset(1'b0, 1'b1, RESET_NS);

        note("ring_rst_n during a march: it completes unreported");
        bist_start(2, 1'b1, entry);
        wait_ring(6);
        pulse_resets(1'b0, 1'b1, 0.0, RESET_NS, 0.0);
        wait_ring_usable();
        queue_page(8'h04, 4096, make_image(1));
        drain(40000);
        begin
            logic [31:0] v;
            bit ok;
            read_status(2, v, ok);
            if (ok && (v[ST_BIST_DONE] || v[ST_BIST_FAILED] || v[ST_LOAD_HOLD])) begin
                fail($sformatf("tile 2 STATUS %08h: a march cut by ring_rst_n was reported or still holds", v));
            end
        end

        note("ring_rst_n across a descriptor push");
        sweep_push(1'b0, 1'b1, 30, 2);
        note("ring_rst_n across a query commit");
        sweep_commit(1'b0, 1'b1, 7, 40, 6);
        sweep_commit(1'b0, 1'b1, 0, 8, 12);
        count_reader_on = 1'b0;
        wait_core(400);
        check_quiet("after the ring resets");
    endtask

    task automatic test_both_resets();
        /*verilator no_inline_task*/
        bring_up();
        for (int iteration = 0; iteration < 6; iteration++) begin
            real delay;
            new_anchors();
            random_queries(8'hFF, 70);
            count_reader_on = 1'b1;
            start_traffic(5);
            wait_core(gen.between(200, 2500));
            case (iteration % 3)
                0:       delay = 0.0;
                1:       delay = real'(gen.between(4, 40));
                default: delay = -real'(gen.between(4, 40));
            endcase
            note($sformatf("both resets, ring_rst_n %0.0f ns after rst_n", delay));
            count_reader_on = 1'b0;
            random_phase();
            fork
                pulse_resets(1'b1, 1'b1, RESET_NS, RESET_NS, delay);
                begin
                    #(RESET_NS - 2.0 * RING_PERIOD_NS);
                    probe_storm = 1'b1;
                    #(12.0 * RING_PERIOD_NS);
                    probe_storm = 1'b0;
                end
            join
            stop_traffic();
            ingress_junk = 1'b1;
            wait_core(150);
            ingress_junk = 1'b0;
            after_reset_checks(1'b1, 1'b1, "both resets");
            count_reader_on = 1'b1;
            expect_read(0, TOP_DESC_FREE, 32'd4, "DESC_FREE after both resets");
            queue_page(8'hFF, 4096, make_image(1));
            drain(20000);
        end
        note("push in the first ring cycle that accepts it after both resets");
        push_storm_over_reset(1'b1, 1'b1, RESET_NS);
        count_reader_on = 1'b0;
        wait_core(400);
        check_quiet("after both resets");
        scan_clock_check();
    endtask

    // Phase 0 of the shift clocks rises on clk edges 4m, counted from the
    // first edge after rst_n rises with test_mode high
    task automatic scan_clock_check();
        /*verilator no_inline_task*/
        int rises;
        bit previous;
        note("shift mode: phase 0 on scan_clk_out");
        ingress_enable = 1'b0;
        ready_pct = 0;
        wait_ring(ring_latency + 4);
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(10.0);
        shift_moves = 0;

        // Release rst_n one clk cycle later against ring_clk each time, so
        // that the ring clock's edges meet every phase in turn
        for (int k = 0; k < 4; k++) begin
            #(period_ns / 2.0);
            rst_n = 1'b0;
            for (int n = 0; n < 8; n++) begin
                @(posedge clk);
                #(period_ns / 4.0);
                if (scan_clk_out !== 1'b0) begin
                    fail($sformatf("scan_clk_out %b while rst_n is low in shift mode", scan_clk_out));
                end
            end
            #(RESET_NS);
            @(posedge ring_clk);
            repeat (k + 1) @(posedge clk);
            #(period_ns / 2.0);
            rst_n = 1'b1;
            previous = 1'b0;
            rises = 0;
            for (int n = 0; n < 40; n++) begin
                @(posedge clk);
                #(period_ns / 4.0);
                if ($isunknown(scan_clk_out)) begin
                    fail($sformatf("scan_clk_out unknown %0d edges after rst_n in shift mode", n));
                end else if (scan_clk_out && !previous) begin
                    rises++;
                    if (n % 4 != 0) begin
                        fail($sformatf("scan_clk_out rose on clk edge %0d after rst_n, not on a multiple of four", n));
                    end
                end
                previous = scan_clk_out;
            end
            if (rises != 10) begin
                fail($sformatf("scan_clk_out rose %0d times in 40 clk edges", rises));
            end

            // Watch the ports of group 0 over some eight ring cycles
            shift_watch = 1'b1;
            wait_core(96);
            shift_watch = 1'b0;
        end
        note($sformatf("shift mode: the ring and result ports moved %0d times, each on a rise of phase 0", shift_moves));

        // Leave shift mode under both resets, since shifting leaves every
        // register of a netlist with chain data
        // The mode changes a quarter period after a clk edge. On an edge, the
        // port checks there can run before a netlist's gated scan outputs
        // follow scan_en.
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(10.0);
        @(posedge clk);
        #(period_ns / 4.0);
        test_mode = 1'b0;
        scan_en = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_ring_usable();
        expect_read(0, TOP_ID, ID_VALUE, "identification after shift mode");
        ring_sync();
        ingress_enable = 1'b1;
        ready_pct = 100;
        random_queries(8'hFF, 70);
        queue_page(8'hFF, 4096, make_image(1));
        drain(20000);
        check_quiet("after shift mode");
    endtask

    // Test: result_ready patterns

    task automatic ready_pages(int pages);
        /*verilator no_inline_task*/
        for (int i = 0; i < pages; i++) begin
            queue_page(gen.chance(30) ? 8'(1 << gen.below(TILES)) : random_mask(), random_count(), make_image(1));
        end
    endtask

    // Every queued page left as exactly 64 words, checked in order
    task automatic ready_settle(string what, int pages_before, int fired_before, int queued);
        /*verilator no_inline_task*/
        drain(20000);
        if (pages_total - pages_before != queued || results_fired - fired_before != BLOCKS * queued) begin
            fail($sformatf("%s: %0d pages queued, but %0d pages and %0d result words left", what, queued,
                           pages_total - pages_before, results_fired - fired_before));
        end
        note($sformatf("%s: %0d pages, %0d result words in order", what, pages_total - pages_before,
                       results_fired - fired_before));
    endtask

    task automatic expect_nothing_offered(int cycles, string what);
        /*verilator no_inline_task*/
        for (int i = 0; i < cycles; i++) begin
            @(posedge clk);
            if (result_valid !== 1'b0) begin
                fail($sformatf("result_valid %b %s", result_valid, what));
                break;
            end
        end
    endtask

    function automatic string hold_text(int from, int upto);
        string s;
        s = "";
        for (int n = from; n <= upto; n++) begin
            s = {s, $sformatf(" %0d:%0d", n, hold_hist[n])};
        end
        return s;
    endfunction

    // Counts read once traffic is quiet equal the ones of the words taken
    task automatic check_counts_taken(string where);
        /*verilator no_inline_task*/
        ring_request rlo[TILES];
        ring_request rhi[TILES];
        for (int t = 0; t < TILES; t++) begin
            rlo[t] = ring_post(1'b0, 0, TOP_MATCH_LO + 8'(8 * t), 32'd0);
            rhi[t] = ring_post(1'b0, 0, TOP_MATCH_HI + 8'(8 * t), 32'd0);
        end
        for (int t = 0; t < TILES; t++) begin
            logic [47:0] v;
            ring_wait(rlo[t]);
            ring_wait(rhi[t]);
            if (!rlo[t].answered || !rhi[t].answered) begin
                fail($sformatf("%s: count read of tile %0d was not answered", where, t));
                continue;
            end
            v = {rhi[t].response.data[15:0], rlo[t].response.data};
            if (v !== 48'(taken_bits[t])) begin
                fail($sformatf("%s: match count of tile %0d reads %0d, the words taken hold %0d matches",
                               where, t, v, taken_bits[t]));
            end
        end
    endtask

    task automatic test_ready();
        /*verilator no_inline_task*/
        int densities[5];
        int queued;
        int pages_before;
        int fired_before;
        densities = '{5, 20, 50, 80, 97};
        bring_up();
        new_anchors();
        random_queries(8'hFF, 60);
        count_reader_on = 1'b1;

        note("result_ready high with no page pushed");
        ready_pct = 100;
        expect_nothing_offered(300, "with no page pushed");

        // Random densities, new queries on some tiles each time
        foreach (densities[k]) begin
            random_queries(8'(gen.below(256)) | 8'h01, 60);
            ready_pct = densities[k];
            ingress_gap_pct = gen.between(0, 20);
            queued = densities[k] < 30 ? 2 : 3;
            note($sformatf("result_ready %0d%%, ingress gaps %0d%%, %0d pages", ready_pct, ingress_gap_pct, queued));
            pages_before = pages_total;
            fired_before = results_fired;
            ready_pages(queued);
            ready_settle($sformatf("result_ready %0d%%", densities[k]), pages_before, fired_before, queued);
        end

        // Holds of every length from 1 to 20, shuffled, then longest first
        note("holds of 1 to 20 cycles with pages loading");
        ready_pct = 100;
        ingress_gap_pct = 0;
        wait_core(4);
        hold_plan.delete();
        for (int n = 1; n <= 20; n++) begin
            hold_plan.push_back(n);
        end
        for (int i = 19; i > 0; i--) begin
            int j;
            int keep;
            j = gen.below(i + 1);
            keep = hold_plan[i];
            hold_plan[i] = hold_plan[j];
            hold_plan[j] = keep;
        end
        for (int n = 20; n >= 1; n--) begin
            hold_plan.push_back(n);
        end
        foreach (hold_hist[n]) begin
            hold_hist[n] = 0;
        end
        hold_count = 0;
        hold_gap = 0;
        pages_before = pages_total;
        fired_before = results_fired;
        queued = 0;
        last_progress_cycle = ccyc;
        ready_mode = READY_HOLDS;
        while (hold_plan.size() > 0) begin
            if (queued - (pages_total - pages_before) < 3 && to_push.size() == 0) begin
                queue_page(random_mask(), 4096, make_image(1));
                queued++;
            end
            wait_core(20);
            if (ccyc - last_progress_cycle > 5000) begin
                fail($sformatf("no progress in the holds with %0d holds left", hold_plan.size()));
                hold_plan.delete();
            end
        end
        ready_mode = READY_RANDOM;
        ready_settle("holds", pages_before, fired_before, queued);
        note($sformatf("holds seen at the port (cycles:count):%s", hold_text(1, 24)));
        for (int n = 1; n <= 20; n++) begin
            if (hold_hist[n] == 0) begin
                fail($sformatf("no hold of exactly %0d cycles was seen at the port", n));
            end
        end

        // Toggling every cycle while ten pages go through
        note("result_ready toggling every cycle");
        foreach (hold_hist[n]) begin
            hold_hist[n] = 0;
        end
        pages_before = pages_total;
        fired_before = results_fired;
        queued = 10;
        ready_pages(queued);
        ready_mode = READY_TOGGLE;
        begin
            longint start;
            start = ccyc;
            while (pages_total - pages_before < queued && ccyc - start < 20000) begin
                wait_core(16);
            end
            note($sformatf("toggled for %0d cycles", ccyc - start));
        end
        ready_mode = READY_RANDOM;
        ready_pct = 100;
        ready_settle("toggling", pages_before, fired_before, queued);
        if (hold_hist[1] < 100) begin
            fail($sformatf("only %0d one-cycle holds while result_ready toggled", hold_hist[1]));
        end
        for (int n = 2; n < HOLD_HIST; n++) begin
            if (hold_hist[n] != 0) begin
                fail($sformatf("%0d holds of %0d cycles while result_ready toggled every cycle", hold_hist[n], n));
            end
        end

        // Ready high while words come slowly, then with nothing left
        note("result_ready high while ingress words come slowly");
        ingress_gap_pct = 85;
        idle_ready_edges = 0;
        watch_idle_ready = 1'b1;
        pages_before = pages_total;
        fired_before = results_fired;
        ready_pages(2);
        ready_settle("slow ingress", pages_before, fired_before, 2);
        watch_idle_ready = 1'b0;
        note($sformatf("%0d cycles with result_ready high and no word offered", idle_ready_edges));
        if (idle_ready_edges < 1000) begin
            fail($sformatf("only %0d cycles had result_ready high with no word offered", idle_ready_edges));
        end
        ingress_gap_pct = 0;
        expect_nothing_offered(300, "after every page left");

        count_reader_on = 1'b0;
        wait_core(400);
        wait_ring(40);
        check_counts_taken("after the result_ready patterns");
        note($sformatf("%0d count reads checked", count_reads));
        check_quiet("after the result_ready patterns");
    endtask

    // Test: BIST with a stuck bit

    function automatic void place_fault(int t, int macro, int row, bit [127:0] mask, bit [127:0] value);
        fakeram_fault_pkg::fault_macro = macro;
        fakeram_fault_pkg::fault_row   = row;
        fakeram_fault_pkg::fault_mask  = mask;
        fakeram_fault_pkg::fault_value = value;
        fakeram_fault_pkg::fault_tile  = t;
    endfunction

    function automatic void remove_fault();
        fakeram_fault_pkg::fault_tile = -1;
        fakeram_fault_pkg::fault_mask = '0;
    endfunction

    // Every tile's BIST flags against the marches run on it
    task automatic check_bist_flags(logic [7:0] ran, logic [7:0] failed, string where);
        /*verilator no_inline_task*/
        ring_request r[TILES];
        for (int t = 0; t < TILES; t++) begin
            r[t] = ring_post(1'b0, t + 1, TILE_STATUS, 32'd0);
        end
        for (int t = 0; t < TILES; t++) begin
            logic [31:0] v;
            ring_wait(r[t]);
            if (!r[t].answered) begin
                fail($sformatf("%s: STATUS read of tile %0d was not answered", where, t));
                continue;
            end
            v = r[t].response.data;
            if (v[ST_BIST_DONE] !== ran[t] || v[ST_BIST_FAILED] !== failed[t] || v[ST_BIST_RUNNING] !== 1'b0 ||
                v[ST_LOAD_HOLD] !== 1'b0) begin
                fail($sformatf("%s: tile %0d STATUS %08h, expected %s", where, t, v,
                               !ran[t] ? "no BIST outcome" : failed[t] ? "BIST done and failed" : "BIST done and passed"));
            end
        end
        note($sformatf("%s: BIST flags right on every tile (failed on %02h, passed on %02h)", where, failed, ran & ~failed));
    endtask

    // The tile is the seed modulo 8; the macro, row and bit come from the seed
    task automatic test_bist_fault();
        /*verilator no_inline_task*/
        int          tile;
        int          other;
        int          macro;
        int          row;
        int          position;
        bit [127:0]  mask;
        logic [7:0]  tile_bit;
        logic [7:0]  ran;
        logic [7:0]  failed;
        realtime     entry;
        realtime     last_running;
        bit          hold_seen;
        tile     = seed % TILES;
        other    = (tile + 4) % TILES;
        tile_bit = 8'(1 << tile);
        bring_up();
        new_anchors();
        random_queries(8'hFF, 70);
        ready_pct = 100;
        if (fakeram_fault_pkg::enrolled[tile] < 1) begin
            fail($sformatf("no SRAM macro of tile %0d took part in the fault hook", tile));
            return;
        end
        macro    = gen.below(fakeram_fault_pkg::enrolled[tile]);
        row      = gen.below(256);
        position = gen.below(128);
        mask     = 128'd1 << position;
        note($sformatf("fault target: tile %0d, macro %0d of %0d (%s), row %0d, bit %0d", tile, macro,
                       fakeram_fault_pkg::enrolled[tile], fakeram_fault_pkg::macro_name[tile][macro], row, position));

        note("pages on every tile with no fault");
        queue_page(8'hFF, 4096, make_image(1));
        queue_page(tile_bit, 4096, make_image(1));
        drain(20000);
        ran = '0;
        failed = '0;

        // Stuck at 0, with a clean tile marching beside it and other pages flowing
        note($sformatf("bit stuck at 0: BIST on tile %0d and on clean tile %0d", tile, other));
        place_fault(tile, macro, row, mask, '0);
        bist_start(tile, 1'b1, entry);
        bist_start(other, 1'b1, entry);
        for (int i = 0; i < 4; i++) begin
            queue_page((random_mask() & ~tile_bit) | 8'(1 << ((tile + 1) % TILES)), 4096, make_image(1));
        end
        bist_finish(tile, 1'b1, last_running, hold_seen);
        bist_finish(other, 1'b0, last_running, hold_seen);
        ran[tile] = 1'b1;
        ran[other] = 1'b1;
        failed[tile] = 1'b1;
        check_bist_flags(ran, failed, "stuck at 0");
        drain(20000);

        // Fault removed: a fresh march passes
        note($sformatf("fault removed: BIST on tile %0d", tile));
        remove_fault();
        bist_start(tile, 1'b1, entry);
        bist_finish(tile, 1'b0, last_running, hold_seen);
        failed[tile] = 1'b0;
        check_bist_flags(ran, failed, "fault removed");

        // Stuck at 1 on the same bit, every tile marching at once
        note($sformatf("bit stuck at 1: BIST on every tile, tile %0d faulty", tile));
        place_fault(tile, macro, row, mask, mask);
        for (int t = 0; t < TILES; t++) begin
            bist_start(t, 1'b1, entry);
        end
        for (int t = 0; t < TILES; t++) begin
            bist_finish(t, t == tile, last_running, hold_seen);
        end
        ran = 8'hFF;
        failed = tile_bit;
        check_bist_flags(ran, failed, "stuck at 1");

        // Removed again: a fresh march passes and the tile's pages are right
        note($sformatf("fault removed: BIST on tile %0d, then pages on it", tile));
        remove_fault();
        bist_start(tile, 1'b1, entry);
        bist_finish(tile, 1'b0, last_running, hold_seen);
        failed = '0;
        check_bist_flags(ran, failed, "fault removed again");
        queue_page(tile_bit, 4096, make_image(1));
        queue_page(8'hFF, 4096, make_image(1));
        queue_page(tile_bit | 8'(1 << other), 1000, make_image(1));
        drain(20000);
        check_quiet("after the stuck bits");
    endtask

    // Test: BIST outcome across a core reset

    // Step past Q4, which comes at most 48 clk cycles after K
    localparam int  BIST_RESET_STEPS = 52;
    localparam real BIST_RESET_NS    = 100.0;

    function automatic bit has_text(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Return K of tile 0's march from the ports
    // A page for tile 0 queued during the march starts on K + 1, the clk edge
    // after which ingress_ready is high for its first word.
    task automatic wait_march_end(output realtime k);
        /*verilator no_inline_task*/
        queue_page(8'h01, 4096, make_image(1));
        @(posedge ingress_ready);
        k = $realtime - period_ns;
    endtask

    // Tile 0 marches with bit 0 of a buffer 0 macro stuck at 0 and tile 1
    // with no fault. Both starts are served on one ring edge, so both marches
    // end together. K is tile 0's, seen at the ports through a page queued
    // for it. Step d drops rst_n for 100 ns a
    // quarter period after clk edge K + d, from K + 1 on, and each tile's
    // STATUS must then hold its own outcome or none. A reset after Q4 must
    // leave the outcome.
    task automatic test_bist_reset();
        /*verilator no_inline_task*/
        int         macro;
        int         row;
        int         kept[2];
        int         cleared[2];
        int         late_steps;
        logic [31:0] outcome[2];
        bring_up();
        ready_pct = 100;
        outcome[0] = 32'h0000_000C;
        outcome[1] = 32'h0000_0004;
        kept = '{0, 0};
        cleared = '{0, 0};
        late_steps = 0;

        // Pick a macro of buffer 0
        macro = -1;
        for (int m = 0; m < fakeram_fault_pkg::enrolled[0]; m++) begin
            if (macro < 0 && has_text(fakeram_fault_pkg::macro_name[0][m], "g_buffer[0]")) begin
                macro = m;
            end
        end
        if (macro < 0) begin
            fail("no SRAM macro of buffer 0 in tile 0 took part in the fault hook");
            return;
        end
        row = gen.below(256);
        place_fault(0, macro, row, 128'd1, '0);
        note($sformatf("bit 0 of row %0d stuck at 0 in %s", row, fakeram_fault_pkg::macro_name[0][macro]));

        for (int d = 1; d < BIST_RESET_STEPS; d++) begin
            ring_request start[2];
            ring_request status[2];
            realtime     k;
            realtime     q4;
            realtime     fall;

            // Start both marches, tile 1 two ring cycles ahead of tile 0
            start[1] = ring_post(1'b1, 2, TILE_BIST, 32'd1);
            void'(ring_post(1'b0, 0, TOP_ID, 32'd0));
            start[0] = ring_post(1'b1, 1, TILE_BIST, 32'd1);
            ring_wait(start[0]);
            ring_wait(start[1]);
            if (!start[0].answered || !start[1].answered || start[0].response.data[0] !== 1'b1 ||
                start[1].response.data[0] !== 1'b1) begin
                fail($sformatf("step %0d: BIST starts on tiles 0 and 1 were not both accepted", d));
                return;
            end

            // Drop rst_n d clk edges after tile 0's K, from K + 1 on
            q4 = 0;
            wait_march_end(k);
            // Take Q4 as the fourth ring edge from here, which is Q4 or one
            // edge later, so that no step is counted after Q4 too early
            fork
                begin
                    repeat (4) @(posedge ring_clk);
                    q4 = $realtime;
                end
            join_none
            repeat (d - 1) @(posedge clk);
            #(period_ns / 4.0);
            fall = $realtime;
            pulse_resets(1'b1, 1'b0, BIST_RESET_NS, 0.0, 0.0);
            if (q4 > 0 && fall > q4) begin
                late_steps++;
            end

            // Read both outcomes once the core side is out of reset
            wait_ring(8);
            status[0] = ring_post(1'b0, 1, TILE_STATUS, 32'd0);
            status[1] = ring_post(1'b0, 2, TILE_STATUS, 32'd0);
            for (int t = 0; t < 2; t++) begin
                logic [31:0] v;
                ring_wait(status[t]);
                v = status[t].response.data;
                if (!status[t].answered) begin
                    fail($sformatf("step %0d: STATUS read of tile %0d was not answered", d, t));
                end else if (v !== outcome[t] && v !== 32'd0) begin
                    fail($sformatf("rst_n %0.3f ns after K: tile %0d STATUS %08h, expected %08h or 00000000 after a march that %s",
                                   fall - k, t, v, outcome[t], t == 0 ? "failed" : "passed"));
                end else if (q4 > 0 && fall > q4 && v !== outcome[t]) begin
                    fail($sformatf("rst_n %0.3f ns after K, after Q4: tile %0d STATUS %08h, expected %08h",
                                   fall - k, t, v, outcome[t]));
                end else if (v === outcome[t]) begin
                    kept[t]++;
                end else begin
                    cleared[t]++;
                end
            end
            wait_ring(4);
        end
        remove_fault();

        // The last steps must fall after Q4
        if (late_steps == 0) begin
            fail($sformatf("no step dropped rst_n after Q4 of its march in %0d steps", BIST_RESET_STEPS));
        end
        note($sformatf("%0d steps, %0d of them after Q4: tile 0 kept its failed outcome %0d times and showed none %0d times, tile 1 kept its pass %0d times and showed none %0d times",
                       BIST_RESET_STEPS, late_steps, kept[0], cleared[0], kept[1], cleared[1]));
    endtask

    // Test: BIST start behind a march from before ring_rst_n

    // Poll a tile's STATUS until BIST shows done, or fail after the limit
    task automatic poll_bist_done(int t, realtime from, real limit_ns, output realtime seen, output logic [31:0] v);
        /*verilator no_inline_task*/
        bit ok;
        seen = 0;
        forever begin
            realtime asked;
            asked = $realtime;
            read_status(t, v, ok);
            if (ok && v[ST_BIST_DONE]) begin
                seen = asked;
                break;
            end
            if ($realtime > from + limit_ns) begin
                fail($sformatf("BIST on tile %0d not done %0.0f ns after its start (STATUS %08h)",
                               t, $realtime - from, v));
                break;
            end
            wait_ring(4);
        end
    endtask

    // A start accepted after ring_rst_n, while the march from before it still
    // runs, must run its own march once that one ends, and only its own march
    // may be reported. A march is timed first on the idle tile, and the done
    // of the second start may not come before the first march could end plus
    // half a march.
    task automatic test_bist_restart();
        /*verilator no_inline_task*/
        realtime     entry;
        realtime     restart;
        realtime     done_seen;
        realtime     march;
        logic [31:0] v;
        logic [31:0] top;
        bit          ok;
        bring_up();
        ready_pct = 100;

        // Time one march on idle tile 0
        note("reference march on idle tile 0");
        bist_start(0, 1'b1, entry);
        poll_bist_done(0, entry, 40000.0, done_seen, v);
        march = done_seen - entry;
        if (done_seen == 0 || v[ST_BIST_FAILED] !== 1'b0) begin
            fail($sformatf("reference march on tile 0 did not pass (STATUS %08h)", v));
            return;
        end
        note($sformatf("reference march reported %0.1f ns after its start", march));

        // Cut the ring side away from a running march
        note("march on tile 0, ring_rst_n, and a new start while it still runs");
        bist_start(0, 1'b1, entry);
        wait_ring(6);
        pulse_resets(1'b0, 1'b1, 0.0, RESET_NS, 0.0);
        wait_ring_usable();

        // Start again, with the first march still holding the tile
        bist_start(0, 1'b1, restart);
        wait_ring(8);
        read_status(0, v, ok);
        if (ok && (v[ST_BIST_RUNNING] !== 1'b1 || v[ST_LOAD_HOLD] !== 1'b1)) begin
            fail($sformatf("tile 0 STATUS %08h after the second start, expected BIST running and load_hold", v));
        end
        if (restart - entry > march / 2.0) begin
            fail($sformatf("second start served %0.1f ns after the first, too late to meet its march", restart - entry));
        end

        // Wait for the second march to be reported
        poll_bist_done(0, entry, 4.0 * march + 5000.0, done_seen, v);
        if (done_seen == 0) begin
            return;
        end
        note($sformatf("second start reported done %0.1f ns after the first start", done_seen - entry));
        if (done_seen - entry < 1.5 * march) begin
            fail($sformatf("BIST done %0.1f ns after the first start: the march from before ring_rst_n was reported (one march takes %0.1f ns)",
                           done_seen - entry, march));
        end
        if (v[ST_BIST_FAILED] !== 1'b0) begin
            fail($sformatf("second march on tile 0 failed (STATUS %08h)", v));
        end

        // Check the tile is released and takes pages again
        wait_ring(10);
        read_status(0, v, ok);
        if (ok && (v[ST_BIST_DONE] !== 1'b1 || v[ST_BIST_RUNNING] !== 1'b0 || v[ST_LOAD_HOLD] !== 1'b0)) begin
            fail($sformatf("tile 0 STATUS %08h after the second march", v));
        end
        read_reg(0, TOP_STATUS, top, ok);
        if (ok && top[0] !== 1'b0) begin
            fail($sformatf("top STATUS %08h still shows tile 0's hold after the second march", top));
        end
        queue_page(8'h01, 4096, make_image(1));
        drain(20000);
        check_quiet("after the second march");
    endtask

    // Test: reset cycles at the ports

    // Edge times and the ingress_ready seen at each clk edge. The counters
    // match ccyc and rcyc, which count the same edges.
    localparam int TIME_LOG = 8192;

    longint  clk_edges = 0;
    longint  ring_edges = 0;
    realtime clk_edge_at[TIME_LOG];
    realtime ring_edge_at[TIME_LOG];
    logic    ready_at_edge[TIME_LOG];

    always @(posedge clk) begin
        clk_edges++;
        clk_edge_at[clk_edges % TIME_LOG] = $realtime;
        ready_at_edge[clk_edges % TIME_LOG] = ingress_ready;
    end

    always @(posedge ring_clk) begin
        ring_edges++;
        ring_edge_at[ring_edges % TIME_LOG] = $realtime;
    end

    // First clk edge after a time, and first ring edge after a time
    function automatic longint clk_edge_after(realtime t);
        longint c;
        c = clk_edges;
        while (c > 1 && clk_edge_at[(c - 1) % TIME_LOG] > t) begin
            c--;
        end
        return c;
    endfunction

    function automatic longint ring_edge_after(realtime t);
        longint r;
        r = ring_edges;
        while (r > 1 && ring_edge_at[(r - 1) % TIME_LOG] > t) begin
            r--;
        end
        return r;
    endfunction

    // Probes of one reset change, by ring edge counted from R1 (R0 is 0)
    ring_request probe_at[int];
    int          probe_checks = 0;
    logic        change_ready_before;
    logic        change_valid_before;

    function automatic ring_request probe(int k, bit write, int hop, logic [7:0] address, logic [31:0] data);
        ring_request r;
        r = new(write, hop, address, data);
        if (probe_at.exists(k)) begin
            fail($sformatf("two probes placed on ring edge R%0d", k));
        end
        probe_at[k] = r;
        return r;
    endfunction

    function automatic ring_request probe_push(int k, logic [7:0] mask, logic [15:0] tag, int count);
        ring_request r;
        page_words   image;
        image = make_image(1);
        r = probe(k, 1'b1, 0, TOP_DESC_PUSH, 32'(count));
        r.is_push = 1'b1;
        r.desc = new(next_id, tag, mask, count, image);
        next_id++;
        return r;
    endfunction

    // Queue the probes from kmin to kmax, ID reads where none is placed, so
    // that probe k enters on ring edge R(k), and change the resets x ns after
    // R0. Returns R1 and C1 as edge counts.
    task automatic probe_change(int kmin, int kmax, real x, bit set_core, bit set_ring, bit level,
                                output longint r1, output longint c1);
        /*verilator no_inline_task*/
        while (ring_queue.size() > 0 || ring_driving != null) begin
            @(posedge ring_clk);
        end
        @(posedge ring_clk);
        #1.0;
        for (int k = kmin; k <= kmax; k++) begin
            if (!probe_at.exists(k)) begin
                ring_request r;
                r = probe(k, 1'b0, 0, TOP_ID, 32'd0);
            end
            ring_queue.push_back(probe_at[k]);
        end
        // Probe kmin enters two edges on, so R0 is 2 - kmin edges on
        repeat (2 - kmin) @(posedge ring_clk);
        #(x);
        r1 = ring_edges + 1;
        c1 = clk_edges + 1;
        change_ready_before = ingress_ready;
        change_valid_before = result_valid;
        if (set_core) begin
            rst_n = level;
        end
        if (set_ring) begin
            ring_rst_n = level;
        end
    endtask

    task automatic probes_done(longint r1, string where);
        /*verilator no_inline_task*/
        foreach (probe_at[k]) begin
            ring_wait(probe_at[k]);
            if (probe_at[k].entry_cycle != r1 + k - 1) begin
                fail($sformatf("%s: probe for R%0d entered on ring edge %0d, R1 is %0d", where, k,
                               probe_at[k].entry_cycle, r1));
            end
        end
    endtask

    function automatic void expect_served(int k, bit served, string where);
        ring_request r;
        r = probe_at[k];
        probe_checks++;
        if (r.answered !== served) begin
            fail($sformatf("%s: request %012h on R%0d was%s answered", where, r.request_flit(), k,
                           r.answered ? "" : " not"));
        end else if (served && r.hop == 0 && r.address == TOP_ID && !r.write && r.response.data !== ID_VALUE) begin
            fail($sformatf("%s: ID read on R%0d returned %08h", where, k, r.response.data));
        end
    endfunction

    function automatic string outcome_text(logic accepted);
        if (accepted) begin
            return "accepted";
        end
        return "refused";
    endfunction

    function automatic void expect_outcome(int k, bit accepted, string where);
        ring_request r;
        r = probe_at[k];
        probe_checks++;
        if (!r.answered) begin
            fail($sformatf("%s: write %012h on R%0d was not answered", where, r.request_flit(), k));
        end else if (r.response.data[0] !== accepted) begin
            fail($sformatf("%s: write %012h on R%0d was %0s, expected %0s", where, r.request_flit(), k,
                           outcome_text(r.response.data[0]), outcome_text(accepted)));
        end
    endfunction

    function automatic void expect_value(int k, logic [31:0] value, string where);
        ring_request r;
        r = probe_at[k];
        probe_checks++;
        if (!r.answered) begin
            fail($sformatf("%s: read %012h on R%0d was not answered", where, r.request_flit(), k));
        end else if (r.response.data !== value) begin
            fail($sformatf("%s: read of node %0d address %02h on R%0d returned %08h, expected %08h", where,
                           r.hop, r.address, k, r.response.data, value));
        end
    endfunction

    // ingress_ready low from C1 of the release, and high from the third clk
    // edge after ring edge P + 1 for the first push accepted on edge P
    task automatic check_ready_rise(longint c1, longint p, string where);
        /*verilator no_inline_task*/
        realtime after;
        longint  first;
        longint  third;
        while (ring_edges < p + 1) begin
            @(posedge ring_clk);
        end
        after = ring_edge_at[(p + 1) % TIME_LOG];
        wait_core(6);
        first = clk_edge_after(after);
        third = first + 2;
        if (clk_edge_at[(first - 1) % TIME_LOG] == after) begin
            note($sformatf("%s: a clk edge meets ring edge P + 1, ingress_ready timing not judged", where));
            return;
        end
        probe_checks++;
        for (longint c = c1 + 1; c <= third; c++) begin
            if (ready_at_edge[c % TIME_LOG] !== 1'b0) begin
                fail($sformatf("%s: ingress_ready high after clk edge C%0d of the release, before the third clk edge after ring edge P + 1 (C%0d)",
                               where, c - c1, third - c1 + 1));
                return;
            end
        end
        if (ready_at_edge[(third + 1) % TIME_LOG] !== 1'b1) begin
            fail($sformatf("%s: ingress_ready %b after the third clk edge after ring edge P + 1", where,
                           ready_at_edge[(third + 1) % TIME_LOG]));
        end
    endtask

    function automatic int tile_with_count(logic [47:0] counts[TILES], int from, bit nonzero);
        for (int i = 0; i < TILES; i++) begin
            int t;
            t = (from + i) % TILES;
            if ((counts[t] != 0) == nonzero) begin
                return t;
            end
        end
        return from % TILES;
    endfunction

    // Commits placed so that tile t serves its write on ring edge R(serve[t])
    int fall_serve[TILES] = '{2, 3, 3, 2, 1, 2, 3, 2};
    int rise_serve[TILES] = '{3, 4, 3, 3, 4, 4, 2, 2};

    function automatic void place_commits(int serve[TILES]);
        for (int t = 0; t < TILES; t++) begin
            ring_request r;
            r = probe(serve[t] - 2 * t - 2, 1'b1, t + 1, TILE_COMMIT, 32'd1);
        end
    endfunction

    // rst_n alone: variant v moves the pushes and count reads, x sets the phase
    task automatic reset_core_alone(int v, real x);
        /*verilator no_inline_task*/
        logic [47:0] held_counts[TILES];
        longint      r1;
        longint      c1;
        longint      q1;
        int          first;
        int          ta;
        int          tb;
        int          push_k;
        string       where;
        query_t      q[TILES];
        where = $sformatf("rst_n variant %0d", v);

        // Distinct shadows, so a commit that lands after the reset shows
        for (int t = 0; t < TILES; t++) begin
            q[t] = random_query(50);
            q[t].en0 = 1'b1;
        end
        write_shadows(8'hFF, q);
        expect_write(0, TOP_DESC_STAGE, {8'd0, 8'hFF, 16'(next_tag)}, 1'b1, "DESC_STAGE before rst_n");
        ring_sync();
        model.desc_stage = {8'hFF, 16'(next_tag)};
        next_tag = (next_tag + 1) % 65536;

        // Results held and a second page loading when the reset falls. Both
        // pages are queued before any word is offered, and the probes take
        // some 200 clk cycles to line up, so they start late in the first page.
        ready_pct = 0;
        ingress_gap_pct = 0;
        ingress_enable = 1'b0;
        first = words_taken;
        queue_page(8'hFF, 4096, make_image(1));
        queue_page(8'hFF, 4096, make_image(1));
        while (to_push.size() > 0 || feeder_busy) begin
            @(posedge ring_clk);
        end
        ingress_enable = 1'b1;
        wait_words(first + WORDS - 40);
        for (int t = 0; t < TILES; t++) begin
            held_counts[t] = 48'(taken_bits[t]);
        end
        ta = tile_with_count(held_counts, v + 2, 1'b1);
        tb = tile_with_count(held_counts, v + 5, 1'b1);

        probe_at.delete();
        place_commits(fall_serve);
        push_k = 1 + v;
        void'(probe(push_k, 1'b1, 0, TOP_DESC_PUSH, 32'd4096));
        void'(probe(v == 2 ? 2 : 3, 1'b0, 0, TOP_MATCH_LO + 8'(8 * ta), 32'd0));
        void'(probe(4, 1'b0, 0, TOP_MATCH_LO + 8'(8 * tb), 32'd0));
        void'(probe(5, 1'b0, 0, TOP_MATCH_HI + 8'(8 * tb), 32'd0));
        void'(probe(6, 1'b0, 0, TOP_DESC_FREE, 32'd0));
        note($sformatf("%s: rst_n falls %0.1f ns after R0 with ingress_ready %b and result_valid %b",
                       where, x, ingress_ready, result_valid));
        probe_change(-14, 6, x, 1'b1, 1'b0, 1'b0, r1, c1);
        #(0.01);
        if (ingress_ready !== 1'b0 || result_valid !== 1'b0) begin
            fail($sformatf("%s: ingress_ready %b result_valid %b as rst_n falls", where, ingress_ready, result_valid));
        end
        if (change_ready_before !== 1'b1 || change_valid_before !== 1'b1) begin
            note($sformatf("%s: ingress_ready was %b and result_valid %b just before the fall",
                           where, change_ready_before, change_valid_before));
        end
        probes_done(r1, where);
        foreach (probe_at[k]) begin
            if (probe_at[k].address == TOP_ID) begin
                expect_served(k, 1'b1, {where, ", ring served over rst_n"});
            end
        end
        for (int t = 0; t < TILES; t++) begin
            expect_outcome(fall_serve[t] - 2 * t - 2, fall_serve[t] <= 2,
                           $sformatf("%s, COMMIT to tile %0d served on R%0d", where, t, fall_serve[t]));
        end
        expect_outcome(push_k, push_k <= 2, {where, ", DESC_PUSH"});
        expect_value(v == 2 ? 2 : 3, held_counts[ta][31:0], {where, ", MATCH_LO up to R3"});
        expect_value(4, 32'd0, {where, ", MATCH_LO from R4"});
        expect_value(5, 32'd0, {where, ", MATCH_HI after a MATCH_LO from R4"});
        expect_value(6, 32'd0, {where, ", DESC_FREE from R3"});

        // Release: pushes refused up to R2, the FIFO empty from R3
        probe_at.delete();
        ingress_enable = 1'b0;
        place_commits(rise_serve);
        case (v)
            0: begin
                void'(probe(-1, 1'b0, 0, TOP_DESC_FREE, 32'd0));
                void'(probe_push(2, 8'hFF, model.desc_stage[15:0], 4096));
                void'(probe_push(3, 8'hFF, model.desc_stage[15:0], 4096));
                push_k = 3;
            end
            1: begin
                void'(probe(2, 1'b0, 0, TOP_DESC_FREE, 32'd0));
                void'(probe(3, 1'b0, 0, TOP_DESC_FREE, 32'd0));
                void'(probe_push(4, 8'hFF, model.desc_stage[15:0], 4096));
                push_k = 4;
            end
            default: begin
                void'(probe(-2, 1'b0, 0, TOP_DESC_FREE, 32'd0));
                void'(probe_push(3, 8'hFF, model.desc_stage[15:0], 2000));
                void'(probe(5, 1'b0, 0, TOP_MATCH_LO + 8'(8 * ta), 32'd0));
                push_k = 3;
            end
        endcase
        void'(probe(6, 1'b0, 0, TOP_MATCH_LO + 8'(8 * tb), 32'd0));
        probe_change(-14, 6, 7.9 - x, 1'b1, 1'b0, 1'b1, r1, c1);
        probes_done(r1, {where, " release"});
        check_ready_rise(c1, r1 + push_k - 1, {where, " release"});
        q1 = ring_edge_after(clk_edge_at[(c1 + 1) % TIME_LOG]);
        note($sformatf("%s release: Q1 is R%0d", where, q1 - r1 + 1));
        for (int t = 0; t < TILES; t++) begin
            int k;
            bit accepted;
            k = rise_serve[t] - 2 * t - 2;
            accepted = (r1 + rise_serve[t] - 1) >= q1 + 2;
            expect_outcome(k, accepted, $sformatf("%s release, COMMIT to tile %0d served on R%0d", where, t, rise_serve[t]));
            if (probe_at[k].answered && probe_at[k].response.data[0] === 1'b1) begin
                model.query[t].take_idle(model.shadow[t]);
            end
        end
        case (v)
            0: begin
                expect_value(-1, 32'd0, {where, " release, DESC_FREE while low"});
                expect_outcome(2, 1'b0, {where, " release, DESC_PUSH on R2"});
                expect_outcome(3, 1'b1, {where, " release, DESC_PUSH on R3"});
            end
            1: begin
                expect_value(2, 32'd0, {where, " release, DESC_FREE on R2"});
                expect_value(3, 32'd4, {where, " release, DESC_FREE on R3"});
                expect_outcome(4, 1'b1, {where, " release, DESC_PUSH on R4"});
            end
            default: begin
                expect_value(-2, 32'd0, {where, " release, DESC_FREE while low"});
                expect_outcome(3, 1'b1, {where, " release, DESC_PUSH on R3"});
                expect_value(5, 32'd0, {where, " release, MATCH_LO restarted"});
            end
        endcase
        expect_value(6, 32'd0, {where, " release, MATCH_LO restarted"});

        // Let the commits settle before the pages load
        wait_ring(40);
        ingress_enable = 1'b1;
        ready_pct = 100;
        drain(20000);
    endtask

    // ring_rst_n alone in mid-page: the started page is taken in full and no
    // page starts from C3 on. delta places C1 after the last word of page A.
    int ring_fall_started = 0;
    int ring_fall_stopped = 0;

    task automatic reset_ring_fall(int delta);
        /*verilator no_inline_task*/
        int      a_start;
        int      w_mid;
        longint  edge_mid;
        longint  last_edge;
        longint  c1;
        realtime fall_at;
        realtime c3_at;
        int      slot_b;
        string   where;
        where = $sformatf("ring_rst_n %0d cycles after the last word of a page", delta);
        ready_pct = 100;
        ingress_gap_pct = 0;
        ingress_enable = 1'b0;
        a_start = words_taken;
        queue_page(8'hFF, 4096, make_image(1));
        queue_page(8'hFF, 4096, make_image(1));
        while (to_push.size() > 0 || feeder_busy) begin
            @(posedge ring_clk);
        end
        ingress_enable = 1'b1;
        do begin
            @(posedge clk);
            #(0.05);
        end while (words_taken < a_start + WORDS / 2);
        w_mid = words_taken;
        edge_mid = clk_edges;
        last_edge = edge_mid + (a_start + WORDS - w_mid);
        fall_at = clk_edge_at[edge_mid % TIME_LOG] + (real'(last_edge - edge_mid + delta) - 0.55) * period_ns;
        #(fall_at - $realtime);
        c1 = clk_edges + 1;
        ring_rst_n = 1'b0;
        wait_core(4);
        c3_at = clk_edge_at[(c1 + 2) % TIME_LOG];
        #(RESET_NS);
        ring_rst_n = 1'b1;
        wait_core(400);
        slot_b = a_start / WORDS + 1;
        probe_checks++;
        if (!slot_loaded.exists(slot_b - 1)) begin
            fail($sformatf("%s: the page loading at the fall was not taken in full", where));
        end
        // Words are offered on every cycle, so ingress_ready rose for the next
        // page on the edge before its first word. Rising on C2 at the latest
        // puts that word on C3 at the latest.
        if (slot_first_word.exists(slot_b)) begin
            if (slot_first_word[slot_b] > c3_at) begin
                fail($sformatf("%s: ingress_ready rose for a new page on C3 or later (first word %0.0f ps after C3)",
                               where, (slot_first_word[slot_b] - c3_at) * 1000.0));
            end else if (!slot_loaded.exists(slot_b)) begin
                fail($sformatf("%s: the page started before C3 was not taken in full", where));
            end
            ring_fall_started++;
            note($sformatf("%s: the next page took its first word %0d clk cycles before C3 and was taken in full", where,
                           int'((c3_at - slot_first_word[slot_b]) / period_ns)));
        end else begin
            ring_fall_stopped++;
            note($sformatf("%s: the next page did not start", where));
        end
        after_reset_checks(1'b0, 1'b1, where);
        drain(20000);
    endtask

    // ring_rst_n alone, release: ring_in ignored on R1 and R2, DESC_STAGE
    // cleared, commits from R3, and the counts back from Q4
    task automatic reset_ring_rise(int v, real x);
        /*verilator no_inline_task*/
        logic [47:0] counts[TILES];
        longint      r1;
        longint      c1;
        longint      q1;
        int          ta;
        int          tb;
        string       where;
        where = $sformatf("ring_rst_n release variant %0d", v);
        wait_core(400);
        for (int t = 0; t < TILES; t++) begin
            counts[t] = 48'(taken_bits[t]);
        end
        ta = tile_with_count(counts, v, 1'b1);
        tb = tile_with_count(counts, v + 3, 1'b1);
        ingress_enable = 1'b0;
        random_phase();
        ring_rst_n = 1'b0;
        #(RESET_NS);
        probe_at.delete();
        void'(probe(1, 1'b1, 1, TILE_COMMIT, 32'd1));
        void'(probe(2, 1'b1, 2, TILE_COMMIT, 32'd1));
        if (v == 0) begin
            void'(probe(3, 1'b1, 0, TOP_DESC_PUSH, 32'd4096));
            void'(probe(4, 1'b1, 0, TOP_DESC_STAGE, {8'd0, 8'hFF, 16'(next_tag)}));
            void'(probe_push(5, 8'hFF, 16'(next_tag), 4096));
            void'(probe(6, 1'b1, 3 + 1, TILE_COMMIT, 32'd1));
        end else begin
            void'(probe(3, 1'b1, 0, TOP_DESC_STAGE, {8'd0, 8'hFF, 16'(next_tag)}));
            void'(probe_push(4, 8'hFF, 16'(next_tag), 4096));
            void'(probe(5, 1'b1, 3 + 1, TILE_COMMIT, 32'd1));
            void'(probe(6, 1'b0, 0, TOP_MATCH_LO + 8'(8 * tb), 32'd0));
        end
        void'(probe(7, 1'b0, 0, TOP_MATCH_LO + 8'(8 * ta), 32'd0));
        void'(probe(8, 1'b0, 0, TOP_MATCH_HI + 8'(8 * ta), 32'd0));
        for (int k = 3; k <= 6; k++) begin
            if (!probe_at.exists(k)) begin
                void'(probe(k, 1'b0, 0, TOP_MATCH_LO + 8'(8 * tb), 32'd0));
            end
        end
        probe_change(-1, 10, x, 1'b0, 1'b1, 1'b1, r1, c1);
        next_tag = (next_tag + 1) % 65536;
        probes_done(r1, where);
        wait_core(6);
        q1 = ring_edge_after(clk_edge_at[(c1 + 2) % TIME_LOG]);
        note($sformatf("%s: Q1 is R%0d", where, q1 - r1 + 1));
        expect_served(-1, 1'b0, {where, ", ring_in while low"});
        expect_served(0, 1'b0, {where, ", ring_in while low"});
        expect_served(1, 1'b0, {where, ", ring_in on R1"});
        expect_served(2, 1'b0, {where, ", ring_in on R2"});
        for (int k = 3; k <= 10; k++) begin
            expect_served(k, 1'b1, $sformatf("%s, ring_in on R%0d", where, k));
        end
        if (v == 0) begin
            expect_outcome(3, 1'b0, {where, ", DESC_PUSH with DESC_STAGE cleared"});
            expect_outcome(4, 1'b1, {where, ", DESC_STAGE on R4"});
            expect_outcome(5, 1'b1, {where, ", DESC_PUSH on R5"});
            expect_outcome(6, 1'b1, {where, ", COMMIT on R6"});
        end else begin
            expect_outcome(3, 1'b1, {where, ", DESC_STAGE on R3"});
            expect_outcome(4, 1'b1, {where, ", DESC_PUSH on R4"});
            expect_outcome(5, 1'b1, {where, ", COMMIT on R5"});
        end
        model.desc_stage = {8'hFF, 16'(next_tag - 1)};
        model.query[3].take_idle(model.shadow[3]);
        for (int k = 3; k <= 7; k++) begin
            if (probe_at[k].hop == 0 && !probe_at[k].write &&
                (probe_at[k].address == TOP_MATCH_LO + 8'(8 * ta) || probe_at[k].address == TOP_MATCH_LO + 8'(8 * tb))) begin
                int t;
                t = (probe_at[k].address - TOP_MATCH_LO) / 8;
                expect_value(k, (r1 + k - 1) <= q1 + 2 ? 32'd0 : counts[t][31:0],
                             $sformatf("%s, MATCH_LO of tile %0d on R%0d", where, t, k));
            end
        end
        expect_value(8, 32'(counts[ta][47:32]), {where, ", MATCH_HI"});
        wait_ring(40);
        ingress_enable = 1'b1;
        drain(20000);
    endtask

    // Both resets; stagger is how many ring cycles ring_rst_n rises before
    // rst_n (negative: after)
    task automatic reset_both(int stagger, real x);
        /*verilator no_inline_task*/
        longint r1;
        longint c1;
        longint q1;
        longint p;
        string  where;
        where = $sformatf("both resets, ring_rst_n released %0d ring cycles before rst_n", stagger);
        ready_pct = 100;
        ingress_enable = 1'b1;
        queue_page(8'hFF, 4096, make_image(1));
        wait_words(words_taken + 100);
        while (to_push.size() > 0 || feeder_busy) begin
            @(posedge ring_clk);
        end

        // Fall together: the ring stops at once
        probe_at.delete();
        void'(probe(1, 1'b1, 0, TOP_DESC_PUSH, 32'd4096));
        probe_change(-1, 3, x, 1'b1, 1'b1, 1'b0, r1, c1);
        probes_done(r1, where);
        for (int k = -1; k <= 3; k++) begin
            expect_served(k, 1'b0, $sformatf("%s, ring_in on R%0d of the fall", where, k));
        end
        ingress_enable = 1'b0;
        #(RESET_NS);

        // Release: the rows follow the reset that rises last
        probe_at.delete();
        if (stagger == 0) begin
            void'(probe(3, 1'b1, 0, TOP_DESC_STAGE, {8'd0, 8'hFF, 16'(next_tag)}));
            void'(probe_push(4, 8'hFF, 16'(next_tag), 4096));
            void'(probe(5, 1'b1, 1, TILE_COMMIT, 32'd1));
            void'(probe(6, 1'b0, 0, TOP_MATCH_LO, 32'd0));
            probe_change(-1, 8, x, 1'b1, 1'b1, 1'b1, r1, c1);
            p = r1 + 3;
        end else if (stagger > 0) begin
            ring_rst_n = 1'b1;
            wait_ring(stagger);
            void'(probe(-1, 1'b1, 0, TOP_DESC_STAGE, {8'd0, 8'hFF, 16'(next_tag)}));
            void'(probe_push(2, 8'hFF, 16'(next_tag), 4096));
            void'(probe_push(3, 8'hFF, 16'(next_tag), 4096));
            void'(probe(1, 1'b1, 1, TILE_COMMIT, 32'd1));
            void'(probe(4, 1'b1, 2, TILE_COMMIT, 32'd1));
            probe_change(-1, 8, x, 1'b1, 1'b0, 1'b1, r1, c1);
            p = r1 + 2;
        end else begin
            rst_n = 1'b1;
            wait_ring(-stagger);
            void'(probe(3, 1'b1, 0, TOP_DESC_STAGE, {8'd0, 8'hFF, 16'(next_tag)}));
            void'(probe_push(4, 8'hFF, 16'(next_tag), 4096));
            void'(probe(5, 1'b1, 1, TILE_COMMIT, 32'd1));
            probe_change(-1, 8, x, 1'b0, 1'b1, 1'b1, r1, c1);
            p = r1 + 3;
        end
        probes_done(r1, {where, " release"});
        check_ready_rise(c1, p, {where, " release"});
        model.desc_stage = {8'hFF, 16'(next_tag)};
        next_tag = (next_tag + 1) % 65536;
        if (stagger > 0) begin
            q1 = ring_edge_after(clk_edge_at[(c1 + 1) % TIME_LOG]);
            for (int k = -1; k <= 8; k++) begin
                expect_served(k, 1'b1, $sformatf("%s, ring_in on R%0d", where, k));
            end
            expect_outcome(-1, 1'b1, {where, ", DESC_STAGE before rst_n rises"});
            expect_outcome(2, 1'b0, {where, ", DESC_PUSH on R2"});
            expect_outcome(3, 1'b1, {where, ", DESC_PUSH on R3"});
            expect_outcome(1, (r1 + 2) >= q1 + 2, {where, ", COMMIT to tile 0 served on R3"});
            expect_outcome(4, 1'b1, {where, ", COMMIT to tile 1 served on R8"});
            if (probe_at[1].answered && probe_at[1].response.data[0] === 1'b1) begin
                model.query[0].take_idle(model.shadow[0]);
            end
            model.query[1].take_idle(model.shadow[1]);
        end else begin
            expect_served(1, 1'b0, {where, ", ring_in on R1"});
            expect_served(2, 1'b0, {where, ", ring_in on R2"});
            for (int k = 3; k <= 8; k++) begin
                expect_served(k, 1'b1, $sformatf("%s, ring_in on R%0d", where, k));
            end
            expect_outcome(3, 1'b1, {where, ", DESC_STAGE on R3"});
            expect_outcome(4, 1'b1, {where, ", DESC_PUSH on R4"});
            expect_outcome(5, 1'b1, {where, ", COMMIT on R5"});
            model.query[0].take_idle(model.shadow[0]);
            if (stagger == 0) begin
                expect_value(6, 32'd0, {where, ", MATCH_LO after rst_n"});
            end
        end
        wait_ring(40);
        ingress_enable = 1'b1;
        drain(20000);
    endtask

    task automatic test_reset_ports();
        /*verilator no_inline_task*/
        bring_up();
        new_anchors();
        random_queries(8'hFF, 70);
        ready_pct = 100;
        queue_page(8'hFF, 4096, make_image(1));
        queue_page(8'hFF, 4096, make_image(1));
        drain(20000);
        wait_core(400);

        for (int v = 0; v < 3; v++) begin
            note($sformatf("rst_n alone, variant %0d", v));
            reset_core_alone(v, 1.3 + 2.4 * v);
        end

        note("ring_rst_n alone around the last word of a page");
        begin
            int deltas[6];
            deltas = '{-3, -2, -1, 0, 1, 3};
            foreach (deltas[i]) begin
                reset_ring_fall(deltas[i]);
            end
        end
        note($sformatf("the next page started in %0d and did not start in %0d of the ring resets",
                       ring_fall_started, ring_fall_stopped));
        for (int v = 0; v < 2; v++) begin
            note($sformatf("ring_rst_n release, variant %0d", v));
            reset_ring_rise(v, v == 0 ? 1.5 : 7.3);
        end

        note("both resets");
        reset_both(0, 2.2);
        reset_both(5, 4.1);
        reset_both(-5, 6.3);

        note($sformatf("%0d port and handshake checks on exact reset cycles", probe_checks));
        check_quiet("after the port reset cycles");
    endtask

    // Test: reset cycles on every tile

    // Every tile has marched once, then rst_n alone. Each tile is sent a BIST
    // start served on Q2 and one served on Q3 of the release.
    task automatic reset_core_bist(real x);
        /*verilator no_inline_task*/
        longint  r1;
        longint  c1;
        longint  q1;
        int      q3;
        realtime entry;
        realtime last_running;
        bit      hold_seen;
        string   where;
        where = $sformatf("rst_n after a march on every tile, phase %0.1f ns", x);
        for (int t = 0; t < TILES; t++) begin
            bist_start(t, 1'b1, entry);
        end
        for (int t = 0; t < TILES; t++) begin
            bist_wait(t, last_running, hold_seen);
        end

        // Fall with ID reads only
        probe_at.delete();
        probe_change(-1, 2, x, 1'b1, 1'b0, 1'b0, r1, c1);
        probes_done(r1, where);
        #(RESET_NS);

        // Release: Q1 is R1 for an early change and R2 for a late one
        q3 = x < 5.5 ? 3 : 4;
        probe_at.delete();
        for (int t = 0; t < TILES; t++) begin
            void'(probe(q3 - 1 - 2 * t - 2, 1'b1, t + 1, TILE_BIST, 32'd1));
            void'(probe(q3 - 2 * t - 2, 1'b1, t + 1, TILE_BIST, 32'd1));
        end
        probe_change(-14, 2, x, 1'b1, 1'b0, 1'b1, r1, c1);
        probes_done(r1, {where, " release"});
        q1 = ring_edge_after(clk_edge_at[(c1 + 1) % TIME_LOG]);
        note($sformatf("%s release: Q1 is R%0d", where, q1 - r1 + 1));
        if (q1 - r1 + 3 != q3) begin
            note($sformatf("%s release: Q3 is R%0d, not R%0d as placed", where, q1 - r1 + 3, q3));
        end
        for (int t = 0; t < TILES; t++) begin
            for (int s = q3 - 1; s <= q3; s++) begin
                expect_outcome(s - 2 * t - 2, (r1 + s - 1) >= q1 + 2,
                               $sformatf("%s release, BIST to tile %0d served on R%0d", where, t, s));
            end
        end

        // Let the started marches end and report a pass
        for (int t = 0; t < TILES; t++) begin
            bist_wait(t, last_running, hold_seen);
        end
    endtask

    // Give every tile a count and let the copies settle
    task automatic count_page();
        /*verilator no_inline_task*/
        ingress_enable = 1'b1;
        ready_pct = 100;
        queue_page(8'hFF, 4096, make_image(1));
        drain(20000);
        wait_core(400);
    endtask

    // rst_n alone: tile t's MATCH_LO holds its copy up to R3 and reads 0 from R4
    task automatic reset_core_counts(int t, real x);
        /*verilator no_inline_task*/
        logic [47:0] held;
        longint      r1;
        longint      c1;
        string       where;
        where = $sformatf("rst_n, counts of tile %0d", t);
        count_page();
        held = 48'(taken_bits[t]);
        if (held == 0) begin
            fail($sformatf("%s: no match counted before the reset", where));
        end
        probe_at.delete();
        void'(probe(3, 1'b0, 0, TOP_MATCH_LO + 8'(8 * t), 32'd0));
        void'(probe(4, 1'b0, 0, TOP_MATCH_LO + 8'(8 * t), 32'd0));
        void'(probe(5, 1'b0, 0, TOP_MATCH_HI + 8'(8 * t), 32'd0));
        probe_change(1, 5, x, 1'b1, 1'b0, 1'b0, r1, c1);
        probes_done(r1, where);
        expect_value(3, held[31:0], {where, ", MATCH_LO on R3"});
        expect_value(4, 32'd0, {where, ", MATCH_LO on R4"});
        expect_value(5, 32'd0, {where, ", MATCH_HI after a MATCH_LO on R4"});
        #(RESET_NS);
        rst_n = 1'b1;
        wait_ring_usable();
    endtask

    // ring_rst_n alone: tile t's MATCH_LO reads 0 from R3 up to Q3 and its
    // count from Q4, with Q1 the first ring edge after C3
    task automatic reset_ring_counts(int t, real x);
        /*verilator no_inline_task*/
        logic [47:0] counts;
        longint      r1;
        longint      c1;
        longint      q1;
        string       where;
        where = $sformatf("ring_rst_n release, counts of tile %0d", t);
        counts = 48'(taken_bits[t]);
        ring_rst_n = 1'b0;
        #(RESET_NS);
        probe_at.delete();
        for (int k = 3; k <= 6; k++) begin
            void'(probe(k, 1'b0, 0, TOP_MATCH_LO + 8'(8 * t), 32'd0));
        end
        void'(probe(7, 1'b0, 0, TOP_MATCH_HI + 8'(8 * t), 32'd0));
        probe_change(1, 7, x, 1'b0, 1'b1, 1'b1, r1, c1);
        probes_done(r1, where);
        wait_core(6);
        q1 = ring_edge_after(clk_edge_at[(c1 + 2) % TIME_LOG]);
        expect_served(1, 1'b0, {where, ", ring_in on R1"});
        expect_served(2, 1'b0, {where, ", ring_in on R2"});
        for (int k = 3; k <= 6; k++) begin
            expect_value(k, (r1 + k - 1) <= q1 + 2 ? 32'd0 : counts[31:0],
                         $sformatf("%s, MATCH_LO on R%0d with Q1 on R%0d", where, k, q1 - r1 + 1));
        end
        expect_value(7, 32'(counts[47:32]), {where, ", MATCH_HI"});
        wait_ring(8);
    endtask

    task automatic test_reset_tiles();
        /*verilator no_inline_task*/
        bring_up();
        new_anchors();
        ready_pct = 100;
        queue_page(8'hFF, 4096, make_image(1));
        drain(20000);

        note("BIST starts on every tile around the release of rst_n");
        reset_core_bist(1.5);
        reset_core_bist(7.4);

        note("count reads of every tile as rst_n falls");
        for (int t = 0; t < TILES; t++) begin
            reset_core_counts(t, 0.9 * real'(t) + 0.4);
        end

        note("count reads of every tile as ring_rst_n rises");
        count_page();
        for (int t = 0; t < TILES; t++) begin
            reset_ring_counts(t, t % 2 == 0 ? 1.2 + 0.3 * real'(t) : 7.6 - 0.2 * real'(t));
        end

        note($sformatf("%0d port and handshake checks on exact reset cycles", probe_checks));
        check_quiet("after the reset cycles of every tile");
    endtask

    // Test: tile 0's STATUS and PAGES as ring_rst_n rises

    // Drop ring_rst_n, then read tile 0's address on R3 and R4 of the
    // release. Tile 0 serves them on R5 and R6, which are Q3 and Q4 here,
    // because Q1 is the first ring edge after the third clk edge after R2.
    task automatic ring_release_read(logic [7:0] address, logic [31:0] kept, real x);
        /*verilator no_inline_task*/
        longint r1;
        longint c1;
        string  where;
        where = $sformatf("ring_rst_n release %0.1f ns after R0, tile 0 address %02h", x, address);
        ring_rst_n = 1'b0;
        #(RESET_NS);

        probe_at.delete();
        void'(probe(3, 1'b0, 1, address, 32'd0));
        void'(probe(4, 1'b0, 1, address, 32'd0));
        probe_change(1, 4, x, 1'b0, 1'b1, 1'b1, r1, c1);
        probes_done(r1, where);

        expect_served(1, 1'b0, {where, ", ring_in on R1"});
        expect_served(2, 1'b0, {where, ", ring_in on R2"});
        expect_value(3, 32'd0, {where, ", read served on R5, before the first snapshot"});
        expect_value(4, kept, {where, ", read served on R6, after the first snapshot"});
        wait_ring(8);
    endtask

    task automatic test_ring_release();
        /*verilator no_inline_task*/
        logic [31:0] status;
        logic [31:0] pages;
        bit          ok;
        real         phases[3];
        bring_up();
        new_anchors();
        ready_pct = 100;

        // Give tile 0 a tag and a page count to keep
        next_tag = 16'h5C00 + gen.below(256);
        queue_page(8'h01, 4096, make_image(1));
        queue_page(8'hFF, 4096, make_image(1));
        drain(20000);
        wait_core(400);
        read_reg(1, TILE_STATUS, status, ok);
        if (!ok || status[31:16] === 16'd0) begin
            fail($sformatf("tile 0 STATUS reads %08h after its first pages", status));
            return;
        end
        read_reg(1, TILE_PAGES, pages, ok);
        if (!ok || pages !== 32'd2) begin
            fail($sformatf("tile 0 PAGES reads %0d after two pages", pages));
            return;
        end

        // Keep the tag and load_hold, the rest is ring state
        status = status & 32'hFFFF_0010;
        note($sformatf("tile 0 keeps STATUS %08h and PAGES %0d over each ring reset", status, pages));

        phases = '{1.3, 4.6, 7.7};
        foreach (phases[i]) begin
            ring_release_read(TILE_STATUS, status, phases[i]);
            ring_release_read(TILE_PAGES, pages, phases[i]);
        end

        note($sformatf("%0d reads of tile 0 checked on exact release cycles", probe_checks));
        check_quiet("after the ring resets");
    endtask

    // Test: crossing latency

    // The ring period is 0.5% long in this test, so each ring edge lands about
    // 40 ps earlier in the clk period than the last, and the launch edges of
    // the trials can be placed in every sixteenth of it.
    localparam real CROSSING_RING_PERIOD_NS = 8.04;
    localparam int  PHASE_BINS = 16;

    bit tag_armed[TILES];
    bit phase_seen[PHASE_BINS];
    int judged_fifo = 0;
    int judged_commit = 0;
    int judged_start = 0;
    int judged_outcome = 0;
    int judged_snapshot = 0;
    int judged_counts = 0;
    int unjudged = 0;

    // Tiles 2 to 5 sit one register stage further from the ingress port
    function automatic int extra_edge(int t);
        return (t >= 2 && t <= 5) ? 1 : 0;
    endfunction

    // Last clk edge before a time, or at it with at_or_before set
    function automatic longint clk_edge_before(realtime t, bit at_or_before);
        longint c;
        c = clk_edge_after(t) - 1;
        if (!at_or_before && clk_edge_at[c % TIME_LOG] == t) begin
            c--;
        end
        return c;
    endfunction

    // First ring edge after a clk edge, or -1 when a ring edge meets it
    function automatic longint ring_edge_past(longint c);
        longint q;
        q = ring_edge_after(clk_edge_at[c % TIME_LOG]);
        if (ring_edge_at[(q - 1) % TIME_LOG] == clk_edge_at[c % TIME_LOG]) begin
            return -1;
        end
        return q;
    endfunction

    // First clk edge after a ring edge, or -1 when a clk edge meets it
    function automatic longint clk_edge_past(longint r);
        longint c;
        c = clk_edge_after(ring_edge_at[r % TIME_LOG]);
        if (clk_edge_at[(c - 1) % TIME_LOG] == ring_edge_at[r % TIME_LOG]) begin
            return -1;
        end
        return c;
    endfunction

    function automatic query_t crossing_query(bit all);
        query_t q;
        q = reset_query();
        q.en0 = 1'b1;
        q.lo0 = all ? 32'h0000_0000 : 32'hFFFF_FFFF;
        q.hi0 = all ? 32'hFFFF_FFFF : 32'h0000_0000;
        return q;
    endfunction

    // Wait for the ring edge after which a request queued at once is served
    // by tile t on an edge S whose first clk edge falls in the given sixteenth
    // of the clk period. Returns that clk edge, C1, as predicted.
    task automatic aim_launch(int t, int bin, output longint c1);
        /*verilator no_inline_task*/
        real    clk_ps;
        real    served_ps;
        real    last_ps;
        real    phase_ps;
        longint steps;
        int     waited;
        while (ring_queue.size() > 0 || ring_driving != null) begin
            @(posedge ring_clk);
        end
        clk_ps = period_ns * 1000.0;
        waited = 0;
        forever begin
            @(posedge ring_clk);
            #0.1;
            // The request enters two ring edges on and tile t serves it 2t + 2 after that
            served_ps = ring_edge_at[ring_edges % TIME_LOG] * 1000.0 + real'(2 * t + 4) * ring_period_ns * 1000.0;
            last_ps   = clk_edge_at[clk_edges % TIME_LOG] * 1000.0;
            steps     = longint'($floor((served_ps - last_ps) / clk_ps)) + 1;
            phase_ps  = last_ps + real'(steps) * clk_ps - served_ps;
            if (phase_ps > 2.0 && phase_ps < clk_ps - 2.0 && int'($floor(phase_ps / clk_ps * PHASE_BINS)) == bin) begin
                c1 = clk_edges + steps;
                return;
            end
            waited++;
            if (waited > 2000) begin
                fail($sformatf("no ring edge fell in phase bin %0d within %0d ring cycles", bin, waited));
                c1 = clk_edges + steps;
                return;
            end
        end
    endtask

    // Time from ring edge S to C1 in ps, marking its sixteenth of the clk period as seen
    function automatic real take_phase(longint s, longint c1);
        real phase;
        phase = clk_edge_at[c1 % TIME_LOG] - ring_edge_at[s % TIME_LOG];
        phase_seen[int'($floor(phase / period_ns * PHASE_BINS)) % PHASE_BINS] = 1'b1;
        return phase * 1000.0;
    endfunction

    // Push one page with nothing queued or loading, and read DESC_FREE on the
    // ring edges after the push. The page starts on C3 or C4 after P + 1, the
    // edge that writes the entry, and the entry reads free again from Q3 or
    // Q4 after the start.
    task automatic push_watched(descriptor template, string where);
        /*verilator no_inline_task*/
        ring_request rs;
        ring_request rp;
        ring_request reads[$];
        descriptor   d;
        longint      p;
        longint      c1;
        longint      start;
        longint      q1;
        d = new(next_id, template.tag, template.mask, template.count, template.image);
        next_id++;
        rs = ring_post(1'b1, 0, TOP_DESC_STAGE, {8'd0, template.mask, template.tag});
        rp = ring_post(1'b1, 0, TOP_DESC_PUSH, 32'(template.count));
        rp.is_push = 1'b1;
        rp.desc = d;
        push_attempts++;
        for (int k = 0; k < 10; k++) begin
            reads.push_back(ring_post(1'b0, 0, TOP_DESC_FREE, 32'd0));
        end
        ring_wait(rs);
        if (rs.answered && rs.response.data[0] === 1'b1) begin
            model.desc_stage = {template.mask, template.tag};
        end
        ring_wait(reads[$]);
        if (!rp.answered || rp.response.data[0] !== 1'b1) begin
            fail($sformatf("%s: push of page %04h into an empty FIFO was not accepted", where, template.tag));
            return;
        end

        // Find the page's start, the edge before ingress_ready is first seen high
        p = rp.entry_cycle;
        c1 = clk_edge_past(p + 1);
        start = clk_edge_after(ring_edge_at[(p + 1) % TIME_LOG]);
        while (start < clk_edges && ready_at_edge[start % TIME_LOG] !== 1'b1) begin
            start++;
        end
        start--;
        if (c1 < 0) begin
            unjudged++;
            return;
        end
        judged_fifo++;
        if (start - c1 + 1 < 3 || start - c1 + 1 > 4) begin
            fail($sformatf("%s: push served on ring edge P, and ingress_ready rose on C%0d after P + 1, not on C3 or C4",
                           where, start - c1 + 1));
        end
        q1 = ring_edge_past(start);
        if (q1 < 0) begin
            unjudged++;
            return;
        end
        foreach (reads[i]) begin
            longint k;
            k = reads[i].entry_cycle;
            if (!reads[i].answered) begin
                fail($sformatf("%s: DESC_FREE read on ring edge P + %0d was not answered", where, k - p));
            end else if (k <= q1 + 1 && reads[i].response.data !== 32'd3) begin
                fail($sformatf("%s: DESC_FREE reads %0d on Q%0d after the page started, before the freed entry can cross (Q3)",
                               where, reads[i].response.data, k - q1 + 1));
            end else if (k >= q1 + 3 && reads[i].response.data !== 32'd4) begin
                fail($sformatf("%s: DESC_FREE reads %0d on Q%0d after the page started, though the entry is free from Q4",
                               where, reads[i].response.data, k - q1 + 1));
            end
        end
    endtask

    // COMMIT against the last word of a page for that tile alone. The page's
    // last word is taken so that its scan starts on C2 (late = 0) or C4
    // (late = 1) after S, the edge on which the tile serves the commit.
    task automatic commit_trial(int t, bit late, int bin);
        /*verilator no_inline_task*/
        int          f;
        int          slot;
        int          index;
        bit          first_under_query;
        bit          used_old;
        bit          used_new;
        real         phase_ps;
        longint      c1_plan;
        longint      s;
        longint      c1;
        longint      scan;
        longint      q1_early;
        longint      q1_late;
        query_t      q;
        query_t      qs[TILES];
        descriptor   page;
        ring_request rc;
        ring_request polls[$];
        string       where;
        f = extra_edge(t);
        q = model.query[t].active == crossing_query(1'b0) ? crossing_query(1'b1) : crossing_query(1'b0);
        qs[t] = q;
        write_shadows(8'(1 << t), qs);
        page = new_template(8'(1 << t), 4096, make_image(0));
        where = $sformatf("COMMIT to tile %0d against page %04h", t, page.tag);

        // Load all but the last word
        slot = words_taken / WORDS;
        gate_word = words_taken + WORDS - 1;
        gate_edge = 0;
        push_watched(page, where);
        wait_words(int'(gate_word));
        first_under_query = late || tag_armed[t];
        model.query[t].start_pending(q);

        // Serve the commit on S and take the last word on C(-f) or C(2 - f)
        aim_launch(t, bin, c1_plan);
        rc = ring_post(1'b1, t + 1, TILE_COMMIT, 32'd1);
        for (int k = 0; k < 14; k++) begin
            polls.push_back(ring_post(1'b0, t + 1, TILE_STATUS, 32'd0));
        end
        gate_edge = c1_plan - 1 - f + (late ? 2 : 0);
        wait_words(int'(gate_word) + 1);
        ring_wait(polls[$]);
        gate_word = -1;
        if (!rc.answered || rc.response.data[0] !== 1'b1) begin
            fail($sformatf("%s: the commit was not accepted", where));
        end
        s = rc.entry_cycle + 2 * t + 2;
        c1 = clk_edge_past(s);
        phase_ps = c1 < 0 ? 0.0 : take_phase(s, c1);
        scan = slot_last_edge[slot] + 2 + f;
        q1_early = c1 < 0 ? -1 : ring_edge_past(scan);
        q1_late  = c1 < 0 ? -1 : ring_edge_past(scan + 1);
        drain(20000);

        // Check which query the page used
        index = -1;
        for (int i = 0; i < model.query[t].page_tag.size(); i++) begin
            if (model.query[t].page_tag[i] == page.tag && index < 0) begin
                index = i;
            end
        end
        used_old = index >= 0 && model.query[t].page_old[index];
        used_new = index >= 0 && model.query[t].page_new[index];
        if (index < 0) begin
            fail($sformatf("%s: no result word of the page was seen", where));
        end else if (c1 < 0) begin
            unjudged++;
        end else begin
            judged_commit++;
            note($sformatf("%s: C1 comes %0.0f ps after ring edge S, the scan is due on C%0d and used the %s query",
                           where, phase_ps, scan - c1 + 1, used_new ? "new" : "old"));
            if (scan - c1 + 1 <= 2 && !used_old) begin
                fail($sformatf("%s: the page's scan was due on C%0d after the commit was served on ring edge S, yet it used the new query; a commit takes effect from C3 at the earliest",
                               where, scan - c1 + 1));
            end
            if (scan - c1 + 1 >= 4 && !used_new) begin
                fail($sformatf("%s: the page's scan was due on C%0d after the commit was served on ring edge S, yet it used the old query; a commit takes effect by C4",
                               where, scan - c1 + 1));
            end
        end

        // Check STATUS after S, pending until the query is taken and naming
        // the page once the snapshot carries its tag
        foreach (polls[i]) begin
            longint k;
            logic [31:0] v;
            k = polls[i].entry_cycle + 2 * t + 2;
            v = polls[i].response.data;
            if (!polls[i].answered) begin
                fail($sformatf("%s: STATUS read served on S + %0d was not answered", where, k - s));
                continue;
            end
            if (k - s <= 2 && v[ST_COMMIT_PENDING] !== 1'b1) begin
                fail($sformatf("%s: STATUS %08h on S + %0d shows no commit pending", where, v, k - s));
            end
            if (c1 >= 0 && scan - c1 + 1 >= 4 && k - s >= 4 && v[ST_COMMIT_PENDING] !== 1'b0) begin
                fail($sformatf("%s: STATUS %08h on S + %0d still shows the commit pending, though the tile held no page in scan",
                               where, v, k - s));
            end
            if (first_under_query && q1_early >= 0 && q1_late >= 0) begin
                judged_snapshot++;
                if (k <= q1_early + 2 && v[31:16] === page.tag) begin
                    fail($sformatf("%s: STATUS %08h names the page on Q%0d after its scan started, before Q4",
                                   where, v, k - q1_early + 1));
                end
                if (k >= q1_late + 8 && v[31:16] !== page.tag) begin
                    fail($sformatf("%s: STATUS %08h on Q%0d after the scan started does not name page %04h by Q9",
                                   where, v, k - q1_late + 1, page.tag));
                end
            end
        end

        // Let the commit be taken, then carry on from the new query
        begin
            logic [31:0] v;
            bit ok;
            int polls_left;
            polls_left = 100;
            do begin
                read_status(t, v, ok);
                polls_left--;
            end while ((!ok || v[ST_COMMIT_PENDING]) && polls_left > 0);
            if (v[ST_COMMIT_PENDING]) begin
                fail($sformatf("%s: the commit is still pending after the page", where));
            end
        end
        model.query[t].finish_pending(1'b1);
        model.query[t].status_known = first_under_query;
        model.query[t].status_tag = page.tag;
        model.query[t].status_due = used_old;
        tag_armed[t] = used_old;
    endtask

    // BIST start against the last word of a page for another tile, with two
    // pages for tile t queued behind it. The first of them can start on C4
    // (late = 0) or C6 (late = 1) after S, one edge later behind stop B.
    task automatic bist_trial(int t, bit late, int bin);
        /*verilator no_inline_task*/
        int          f;
        int          u;
        int          slot;
        int          n;
        longint      c1_plan;
        longint      s;
        longint      c1;
        longint      x;
        longint      scan_from;
        longint      rise;
        longint      q_ack;
        longint      q_hold;
        longint      q_drop;
        bit          started;
        bit          start_known;
        real         phase_ps;
        descriptor   first;
        descriptor   held;
        descriptor   behind;
        ring_request rb;
        ring_request polls[$];
        string       where;
        f = extra_edge(t);
        u = (t + 3) % TILES;
        first  = new_template(8'(1 << u), 4096, make_image(0));
        held   = new_template(8'(1 << t), 4096, make_image(0));
        behind = late ? null : new_template(8'(1 << t), 4096, make_image(0));
        where = $sformatf("BIST start on tile %0d against page %04h", t, held.tag);

        // The page for tile u loads but for its last word, and the pages for
        // tile t wait. A page that starts before the march must have another
        // behind it, which shows when the march ends.
        slot = words_taken / WORDS;
        gate_word = words_taken + WORDS - 1;
        gate_edge = 0;
        push_watched(first, where);
        push_expect(held, 1, where);
        if (behind != null) begin
            push_expect(behind, 1, where);
        end
        wait_words(int'(gate_word));

        aim_launch(t, bin, c1_plan);
        rb = ring_post(1'b1, t + 1, TILE_BIST, 32'd1);
        gate_edge = c1_plan + (late ? 5 : 3) + f;

        // Read the tile's and node 0's STATUS on alternate ring edges until
        // the march has ended and a page for the tile has started
        s = -1;
        c1 = -1;
        x = -1;
        rise = -1;
        scan_from = -1;
        start_known = 1'b0;
        started = 1'b0;
        n = 0;
        forever begin
            @(posedge ring_clk);
            if (n % 2 == 0) begin
                polls.push_back(ring_post(1'b0, t + 1, TILE_STATUS, 32'd0));
            end else begin
                polls.push_back(ring_post(1'b0, 0, TOP_STATUS, 32'd0));
            end
            n++;
            if (s < 0 && rb.entered && ring_edges > rb.entry_cycle + 2 * t + 3) begin
                s = rb.entry_cycle + 2 * t + 2;
                c1 = clk_edge_past(s);
                phase_ps = c1 < 0 ? 0.0 : take_phase(s, c1);
            end
            if (x < 0 && slot_last_edge.exists(slot)) begin
                x = slot_last_edge[slot];
                scan_from = x + 2;
            end
            if (x >= 0 && !start_known && clk_edges > x + 1) begin
                started = ready_at_edge[(x + 1) % TIME_LOG] === 1'b1;
                start_known = 1'b1;
            end
            while (scan_from >= 0 && rise < 0 && scan_from < clk_edges) begin
                if (ready_at_edge[scan_from % TIME_LOG] === 1'b1 && ready_at_edge[(scan_from - 1) % TIME_LOG] === 1'b0) begin
                    rise = scan_from - 1;
                end
                scan_from++;
            end
            if (rise >= 0 && $realtime > clk_edge_at[rise % TIME_LOG] + 14.0 * ring_period_ns) begin
                break;
            end
            if (n > 4000) begin
                fail($sformatf("%s: no page for the tile started within %0d ring cycles", where, n));
                break;
            end
        end
        gate_word = -1;
        if (!rb.answered || rb.response.data[0] !== 1'b1) begin
            fail($sformatf("%s: the BIST start was not accepted", where));
        end

        // Check the page for tile t after the last word for tile u
        if (c1 < 0 || x < 0) begin
            unjudged++;
        end else begin
            judged_start++;
            note($sformatf("%s: C1 comes %0.0f ps after ring edge S, the page could start on C%0d and %s",
                           where, phase_ps, x - c1 + 1, started ? "started" : "was held"));
            if (x - c1 + 1 <= 4 + f && !started) begin
                fail($sformatf("%s: the page could start on C%0d after the BIST start was served on ring edge S and was held, but pages are held back from C%0d at the earliest",
                               where, x - c1 + 1, 5 + f));
            end
            if (x - c1 + 1 >= 6 + f && started) begin
                fail($sformatf("%s: the page started on C%0d after the BIST start was served on ring edge S, but pages are held back from C%0d at the latest",
                               where, x - c1 + 1, 6 + f));
            end
        end

        // The march ended on the edge rise - 2 - f, the tile acknowledged it on
        // rise - 1 - f, and the distributor saw the hold drop on rise - 1
        q_ack  = rise < 0 ? -1 : ring_edge_past(rise - 1 - f);
        q_hold = rise < 0 ? -1 : ring_edge_past(rise - 1);
        q_drop = rise < 0 ? -1 : ring_edge_past(rise - 2 - f);
        ring_wait(polls[$]);
        foreach (polls[i]) begin
            longint k;
            logic [31:0] v;
            v = polls[i].response.data;
            if (!polls[i].answered) begin
                fail($sformatf("%s: STATUS read %0d was not answered", where, i));
                continue;
            end
            if (polls[i].hop == 0) begin
                k = polls[i].entry_cycle;
                if ((v & ~(32'd1 << t)) !== 32'd0) begin
                    fail($sformatf("%s: node 0 STATUS %08h shows a hold of another tile", where, v));
                end
                if (s < 0) begin
                    continue;
                end
                if (k <= s + 2 && v[t] !== 1'b0) begin
                    fail($sformatf("%s: node 0 STATUS %08h on S + %0d shows the hold before S + 3", where, v, k - s));
                end
                if (k >= s + 4 && (q_hold < 0 || k <= q_hold + 1) && v[t] !== 1'b1) begin
                    fail($sformatf("%s: node 0 STATUS %08h on S + %0d does not show the hold", where, v, k - s));
                end
                if (q_hold >= 0 && k >= q_hold + 3 && v[t] !== 1'b0) begin
                    fail($sformatf("%s: node 0 STATUS %08h still shows the hold on Q%0d after the distributor saw it drop",
                                   where, v, k - q_hold + 1));
                end
            end else begin
                k = polls[i].entry_cycle + 2 * t + 2;
                if (v[ST_COMMIT_PENDING] !== 1'b0 || v[ST_BIST_FAILED] !== 1'b0) begin
                    fail($sformatf("%s: tile STATUS %08h shows a commit pending or a failed march", where, v));
                end
                if (s < 0) begin
                    continue;
                end
                if (q_ack >= 0) begin
                    judged_outcome++;
                    if (k <= q_ack + 2 && (v[ST_BIST_RUNNING] !== 1'b1 || v[ST_BIST_DONE] !== 1'b0)) begin
                        fail($sformatf("%s: tile STATUS %08h on Q%0d after the march's acknowledge shows it done, before Q4",
                                       where, v, k - q_ack + 1));
                    end
                    if (k >= q_ack + 4 && (v[ST_BIST_RUNNING] !== 1'b0 || v[ST_BIST_DONE] !== 1'b1)) begin
                        fail($sformatf("%s: tile STATUS %08h on Q%0d after the march's acknowledge does not show it done by Q5",
                                       where, v, k - q_ack + 1));
                    end
                end
                if (k <= s + 3 && v[ST_LOAD_HOLD] !== 1'b0) begin
                    fail($sformatf("%s: tile STATUS %08h on S + %0d shows load_hold before S + 4", where, v, k - s));
                end
                if (k >= s + 9 && (q_drop < 0 || k <= q_drop + 2) && v[ST_LOAD_HOLD] !== 1'b1) begin
                    fail($sformatf("%s: tile STATUS %08h on S + %0d does not show load_hold by S + 9", where, v, k - s));
                end
                if (q_drop >= 0 && k >= q_drop + 8 && v[ST_LOAD_HOLD] !== 1'b0) begin
                    fail($sformatf("%s: tile STATUS %08h on Q%0d after the march ended still shows load_hold, past Q9",
                                   where, v, k - q_drop + 1));
                end
            end
        end
        if (q_ack < 0 || q_hold < 0 || q_drop < 0) begin
            unjudged++;
        end
        drain(20000);
    endtask

    // A MATCH_LO read served on ring edge e: a word taken on clk edge T is in
    // the copy when the first ring edge after T + 2 is e - 8 or earlier, and
    // may be when it is e - 3 or earlier. These give the times of the last
    // clk edges T of either kind.
    function automatic realtime count_must_time(longint e);
        longint c;
        c = clk_edge_before(ring_edge_at[(e - 8) % TIME_LOG], 1'b0);
        return clk_edge_at[(c - 2) % TIME_LOG];
    endfunction

    function automatic realtime count_may_time(longint e);
        longint c;
        c = clk_edge_before(ring_edge_at[(e - 3) % TIME_LOG], 1'b1);
        return clk_edge_at[(c - 2) % TIME_LOG];
    endfunction

    task automatic check_count_window(ring_request rlo, ring_request rhi, int t);
        /*verilator no_inline_task*/
        realtime         lo;
        realtime         hi;
        longint unsigned v;
        ring_wait(rlo);
        ring_wait(rhi);
        if (!rlo.answered || !rhi.answered) begin
            fail($sformatf("count read of tile %0d was not answered", t));
            return;
        end
        lo = count_must_time(rlo.entry_cycle);
        hi = count_may_time(rlo.entry_cycle);
        v = {rhi.response.data[15:0], rlo.response.data};
        judged_counts++;
        if (!model.count[t].held_between(v, lo, hi)) begin
            fail($sformatf("MATCH_LO/HI of tile %0d read on ring edge e give %0d, but the words taken up to %0.3f ns must be in it and none after %0.3f ns may be; it held:%s",
                           t, v, lo, hi, model.count[t].window_text(lo, hi)));
        end
    endtask

    // Count pairs of every tile in turn while pages flow with result_ready random
    task automatic count_windows();
        /*verilator no_inline_task*/
        ring_request lo_q[$];
        ring_request hi_q[$];
        int          tile_q[$];
        random_queries(8'hFF, 60);
        ready_pct = 70;
        ingress_gap_pct = 10;
        for (int i = 0; i < 10; i++) begin
            queue_page(random_mask(), random_count(), make_image(1));
        end
        for (int i = 0; i < 12 * TILES; i++) begin
            lo_q.push_back(ring_post(1'b0, 0, TOP_MATCH_LO + 8'(8 * (i % TILES)), 32'd0));
            hi_q.push_back(ring_post(1'b0, 0, TOP_MATCH_HI + 8'(8 * (i % TILES)), 32'd0));
            tile_q.push_back(i % TILES);
            wait_ring(3);
            while (lo_q.size() > 0 && hi_q[0].done) begin
                check_count_window(lo_q.pop_front(), hi_q.pop_front(), tile_q.pop_front());
            end
        end
        while (lo_q.size() > 0) begin
            check_count_window(lo_q.pop_front(), hi_q.pop_front(), tile_q.pop_front());
        end
        ready_pct = 100;
        ingress_gap_pct = 0;
        drain(20000);
    endtask

    task automatic test_crossings();
        /*verilator no_inline_task*/
        int covered;
        ring_period_ns = CROSSING_RING_PERIOD_NS;
        bring_up();
        new_anchors();
        ready_pct = 100;
        ingress_gap_pct = 0;
        for (int t = 0; t < TILES; t++) begin
            tag_armed[t] = 1'b1;
        end

        note("COMMIT on every tile, scan starting on C2 and then on C4");
        for (int i = 0; i < 2 * TILES; i++) begin
            commit_trial(i % TILES, i >= TILES, (5 * i) % PHASE_BINS);
        end
        note("BIST start on every tile, page able to start on C4 and then on C6");
        for (int i = 0; i < 2 * TILES; i++) begin
            bist_trial(i % TILES, i >= TILES, (5 * i + 2) % PHASE_BINS);
        end
        note("match counts read on every tile while words are taken");
        count_windows();

        covered = 0;
        foreach (phase_seen[b]) begin
            covered += phase_seen[b];
        end
        note($sformatf("bounds judged: %0d FIFO, %0d commit, %0d BIST start, %0d BIST outcome, %0d snapshot, %0d count reads; %0d of %0d phase bins; %0d not judged (edges met)",
                       judged_fifo, judged_commit, judged_start, judged_outcome, judged_snapshot, judged_counts,
                       covered, PHASE_BINS, unjudged));
        if (judged_commit < 12 || judged_start < 12 || judged_fifo < 24 || judged_outcome < 100 ||
            judged_snapshot < 100 || judged_counts < 12 * TILES || covered < PHASE_BINS) begin
            fail("too few crossing bounds were judged");
        end
        check_quiet("after the crossing bounds");
        ring_period_ns = RING_PERIOD_NS;
    endtask

    // Test: assertions in shift mode from a random start state

    localparam real SHIFT_PERIOD_NS = 2.5;
    localparam int  SHIFT_RESET_CYCLES = 30;
    localparam int  SHIFT_CYCLES = 600;

    // The run powers up in shift mode with no functional reset, so the
    // registers start from the simulator's random state, and the phases
    // hold them while the resets are low. An assertion that fires ends the run.
    task automatic test_shift_start();
        /*verilator no_inline_task*/
        bit asserts_on;
        bit previous;
        int rises;

        // Check that the run starts at power-up from a random state
        if ($realtime > 0.0) begin
            fail("shift_start must be the first test of a run");
            return;
        end
        if (ring_out_flit === 48'd0) begin
            fail("ring_out_flit starts at 0, so the registers did not start from a random state");
        end

        // Check that a firing assertion can be seen
        asserts_on = 1'b0;
        assert (1'b0) else asserts_on = 1'b1;
        if (!asserts_on) begin
            fail("assertions are off in this build");
        end

        // Enter shift mode with both resets low
        // test_mode is raised last because the clock muxes switch with it, and a
        // phase that is high at power-up then gives its group an edge.
        note($sformatf("shift mode from power-up, both resets low for %0d clk cycles", SHIFT_RESET_CYCLES));
        ingress_enable = 1'b0;
        scan_en = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        test_mode = 1'b1;
        repeat (SHIFT_RESET_CYCLES) @(posedge clk);
        if (period_ns != SHIFT_PERIOD_NS) begin
            fail($sformatf("clk period is %0.4f ns, but shift runs at %0.1f ns (+period_ns ahead of the default)",
                           period_ns, SHIFT_PERIOD_NS));
            return;
        end

        // Release both resets half a period ahead of a rising clk edge
        #(period_ns / 2.0);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        note($sformatf("resets released, %0d clk cycles of shift with random scan_in", SHIFT_CYCLES));

        // Shift random chain data
        previous = 1'b0;
        rises = 0;
        for (int n = 0; n < SHIFT_CYCLES; n++) begin
            @(posedge clk);
            #(period_ns / 4.0);
            if (scan_clk_out === 1'b1 && !previous) begin
                rises++;
            end
            previous = scan_clk_out === 1'b1;
            #(period_ns / 4.0);
            scan_in = {noise.word32(), noise.word32()};
        end
        if (rises != SHIFT_CYCLES / 4) begin
            fail($sformatf("phase 0 rose %0d times in %0d clk cycles of shift, expected %0d",
                           rises, SHIFT_CYCLES, SHIFT_CYCLES / 4));
        end
        note($sformatf("shift done: phase 0 rose %0d times and no assertion fired", rises));
    endtask

    function automatic real test_watchdog_ns(string name);
        case (name)
            "workload":                 return 40000.0;
            "core_reset", "ring_reset": return 400000.0;
            "crossings":                return 250000.0;
            "bist_reset":               return 400000.0;
            default:                    return 150000.0;
        endcase
    endfunction

    task automatic run_test(string name);
        /*verilator no_inline_task*/
        case (name)
            "workload":    test_workload();
            "random":      test_random();
            "hold":        test_hold();
            "skew":        test_skew();
            "desc_fifo":   test_desc_fifo();
            "counts":      test_counts();
            "bist":        test_bist();
            "commit":      test_commit();
            "core_reset":  test_core_reset();
            "ring_reset":  test_ring_reset();
            "both_resets": test_both_resets();
            "ready":       test_ready();
            "bist_fault":  test_bist_fault();
            "reset_ports": test_reset_ports();
            "reset_tiles": test_reset_tiles();
            "crossings":   test_crossings();
            "bist_reset":  test_bist_reset();
            "shift_start": test_shift_start();
            "reset_query": test_reset_query();
            "bist_restart": test_bist_restart();
            "ring_release": test_ring_release();
            default:       fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // Start the next test of a run from the state after power-up
    task automatic restart_between_tests(string name);
        /*verilator no_inline_task*/
        count_reader_on = 1'b0;
        ready_mode = READY_RANDOM;
        ready_pct = 100;
        ingress_gap_pct = 0;
        ingress_enable = 1'b1;
        ingress_junk = 1'b0;
        to_push.delete();
        wait_ring(40);
        note($sformatf("both resets, then test %s", name));
        pulse_resets(1'b1, 1'b1, RESET_NS, RESET_NS, 0.0);
    endtask

    // Refuse a run meant for another tile width
    initial begin : width_check
        int lanes;
        note($sformatf("tiles built with %0d lanes", LANES));
        if ($value$plusargs("lanes=%d", lanes) && lanes != LANES) begin
            fail($sformatf("run asks for %0d lanes, but the tiles are built with %0d", lanes, LANES));
        end
    end

    // A run may name several tests, +test=A,B, which then run in turn
    initial begin : main
        string names[$];
        int    start;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        start = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name[i] == ",") begin
                names.push_back(test_name.substr(start, i - 1));
                start = i + 1;
            end
        end
        noise = new(longint'(seed) * 7919 + 17);
        watchdog_ns = 0.0;
        foreach (names[i]) begin
            watchdog_ns += test_watchdog_ns(names[i]);
        end
        note($sformatf("test %s seed %0d", test_name, seed));

        // Power-up: both resets at their minimum length, falling after time 0
        // but before the first clock edge, so every asynchronous reset sees
        // an edge and no clocked check runs on the start state. A shift start
        // powers up in shift mode instead.
        if (names[0] != "shift_start") begin
            #0.1;
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end

        foreach (names[i]) begin
            if (i > 0) begin
                restart_between_tests(names[i]);
            end
            gen = new(longint'(seed) * 1000 + longint'(names[i].len()));
            run_test(names[i]);
        end
        end_run();
    end

endmodule
