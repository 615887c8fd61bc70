// Reference model of the scan cluster

package scu_model_pkg;

    // Sizes
    localparam int TILES      = 8;
    localparam int BLOCKS     = 64;
    localparam int LANES      = 64;
    localparam int COLUMNS    = 4;
    localparam int CODES      = 4096;
    localparam int WORDS      = 256;
    localparam int FIFO_DEPTH = 4;
    localparam int NODES      = 9;

    // Node 0 registers
    localparam logic [7:0] TOP_ID         = 8'h00;
    localparam logic [7:0] TOP_DESC_STAGE = 8'h04;
    localparam logic [7:0] TOP_DESC_PUSH  = 8'h08;
    localparam logic [7:0] TOP_DESC_FREE  = 8'h0C;
    localparam logic [7:0] TOP_STATUS     = 8'h10;
    localparam logic [7:0] TOP_MATCH_LO   = 8'h20;
    localparam logic [7:0] TOP_MATCH_HI   = 8'h24;

    localparam logic [31:0] ID_VALUE = 32'h5343_5501;

    // Tile registers
    localparam logic [7:0] TILE_LO0    = 8'h00;
    localparam logic [7:0] TILE_HI0    = 8'h04;
    localparam logic [7:0] TILE_LO1    = 8'h08;
    localparam logic [7:0] TILE_HI1    = 8'h0C;
    localparam logic [7:0] TILE_CTRL   = 8'h10;
    localparam logic [7:0] TILE_COMMIT = 8'h14;
    localparam logic [7:0] TILE_STATUS = 8'h18;
    localparam logic [7:0] TILE_BIST   = 8'h1C;
    localparam logic [7:0] TILE_PAGES  = 8'h20;

    // Tile status bits
    localparam int ST_COMMIT_PENDING = 0;
    localparam int ST_BIST_RUNNING   = 1;
    localparam int ST_BIST_DONE      = 2;
    localparam int ST_BIST_FAILED    = 3;
    localparam int ST_LOAD_HOLD      = 4;

    typedef struct packed {
        logic [31:0] lo0;
        logic [31:0] hi0;
        logic [31:0] lo1;
        logic [31:0] hi1;
        logic        en0;
        logic        en1;
        logic        op;
        logic        skip_en;
    } query_t;

    typedef struct packed {
        logic        response;
        logic        write;
        logic [5:0]  hop;
        logic [7:0]  address;
        logic [31:0] data;
    } flit_t;

    // Query encoding

    function automatic query_t reset_query();
        query_t q;
        q = '0;
        return q;
    endfunction

    function automatic logic [31:0] ctrl_word(query_t q);
        return {28'd0, q.skip_en, q.op, q.en1, q.en0};
    endfunction

    function automatic logic [31:0] shadow_value(query_t q, int index);
        case (index)
            0:       return q.lo0;
            1:       return q.hi0;
            2:       return q.lo1;
            3:       return q.hi1;
            default: return ctrl_word(q);
        endcase
    endfunction

    function automatic string query_text(query_t q);
        return $sformatf("p0[%08h,%08h]%s %s p1[%08h,%08h]%s skip%0d",
                         q.lo0, q.hi0, q.en0 ? "" : "(off)", q.op ? "OR" : "AND",
                         q.lo1, q.hi1, q.en1 ? "" : "(off)", q.skip_en);
    endfunction

    // Match of one code

    function automatic bit in_range(logic [31:0] lo, logic [31:0] hi, logic [31:0] code);
        return (lo <= code) && (code <= hi);
    endfunction

    function automatic bit code_match(query_t q, logic [31:0] code, int n, int count);
        bit p0;
        bit p1;
        bit m;
        p0 = q.en0 ? in_range(q.lo0, q.hi0, code) : 1'b1;
        p1 = q.en1 ? in_range(q.lo1, q.hi1, code) : 1'b1;
        m  = q.op ? (p0 || p1) : (p0 && p1);
        return m && (n < count);
    endfunction

    // Ingress words of one page

    class page_words;
        bit [511:0] word[WORDS];
        int         taken;

        function new();
            taken = 0;
        endfunction

        // Word w holds byte column w / 64 of block w % 64
        function automatic bit [31:0] code(int n);
            int block;
            int lane;
            bit [31:0] c;
            block = n / LANES;
            lane  = n % LANES;
            for (int col = 0; col < COLUMNS; col++) begin
                c[31 - 8 * col -: 8] = word[col * BLOCKS + block][8 * lane +: 8];
            end
            return c;
        endfunction

        function void set_code(int n, bit [31:0] c);
            int block;
            int lane;
            block = n / LANES;
            lane  = n % LANES;
            for (int col = 0; col < COLUMNS; col++) begin
                word[col * BLOCKS + block][8 * lane +: 8] = c[31 - 8 * col -: 8];
            end
        endfunction
    endclass

    // Bitmap of one block for one tile
    function automatic bit [63:0] block_bitmap(query_t q, page_words p, int block, int count);
        bit [63:0] bits;
        for (int lane = 0; lane < LANES; lane++) begin
            int n;
            n = block * LANES + lane;
            bits[lane] = code_match(q, p.code(n), n, count);
        end
        return bits;
    endfunction

    // Columns read for one block: a block stops after the column at which no
    // code is still equal to a bound of an enabled predicate
    function automatic int block_columns(query_t q, page_words p, int block);
        logic [31:0] bound[4];
        bit          used[4];
        bound[0] = q.lo0;
        bound[1] = q.hi0;
        bound[2] = q.lo1;
        bound[3] = q.hi1;
        used[0]  = q.en0;
        used[1]  = q.en0;
        used[2]  = q.en1;
        used[3]  = q.en1;
        if (!q.skip_en) begin
            return COLUMNS;
        end
        for (int col = 0; col < COLUMNS - 1; col++) begin
            bit any_equal;
            any_equal = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                bit [31:0] c;
                c = p.code(block * LANES + lane);
                for (int k = 0; k < 4; k++) begin
                    if (used[k] && ((c ^ bound[k]) >> (24 - 8 * col)) == 0) begin
                        any_equal = 1'b1;
                    end
                end
            end
            if (!any_equal) begin
                return col + 1;
            end
        end
        return COLUMNS;
    endfunction

    function automatic int popcount64(bit [63:0] v);
        int n;
        n = 0;
        for (int i = 0; i < 64; i++) begin
            n += v[i];
        end
        return n;
    endfunction

    // Descriptors

    typedef enum int {
        DESC_TENTATIVE,
        DESC_ACCEPTED,
        DESC_UNCERTAIN,
        DESC_REFUSED,
        DESC_DROPPED
    } desc_state_t;

    class descriptor;
        int          id;
        logic [15:0] tag;
        logic [7:0]  mask;
        int          count;
        desc_state_t state;
        page_words   image;
        bit          unstarted_at_ring_reset;
        bit          finished;

        function new(int id, logic [15:0] tag, logic [7:0] mask, int count, page_words image);
            this.id      = id;
            this.tag     = tag;
            this.mask    = mask;
            this.count   = count;
            this.image   = image;
            state        = DESC_TENTATIVE;
            unstarted_at_ring_reset = 1'b0;
            finished     = 1'b0;
        endfunction

        function bit live();
            return state == DESC_TENTATIVE || state == DESC_ACCEPTED || state == DESC_UNCERTAIN;
        endfunction
    endclass

    // One ring access and what came back
    class ring_request;
        bit          write;
        int          hop;
        logic [7:0]  address;
        logic [31:0] data;
        bit          is_push;
        descriptor   desc;
        int          check;
        logic [31:0] expected;
        string       what;
        bit          entered;
        longint      entry_cycle;
        realtime     entry_time;
        bit          core_low_at_entry;
        int          core_rises_at_entry;
        int          core_falls_at_entry;
        bit          done;
        bit          answered;
        flit_t       response;
        realtime     response_time;

        function new(bit write, int hop, logic [7:0] address, logic [31:0] data);
            this.write   = write;
            this.hop     = hop;
            this.address = address;
            this.data    = data;
            is_push      = 1'b0;
            desc         = null;
            check        = 0;
            expected     = '0;
            what         = "";
            entered      = 1'b0;
            done         = 1'b0;
            answered     = 1'b0;
            response     = '0;
        endfunction

        function flit_t request_flit();
            flit_t f;
            f.response = 1'b0;
            f.write    = write;
            f.hop      = hop[5:0];
            f.address  = address;
            f.data     = data;
            return f;
        endfunction
    endclass

    // One result word taken on the result bus
    class result_beat;
        logic [511:0] data;
        logic [15:0]  tag;
        logic [5:0]   block;
        logic [7:0]   mask;
        realtime      time_taken;
    endclass

    // A push is refused for a bad count or an empty mask whatever the FIFO holds
    function automatic bit push_well_formed(logic [7:0] mask, logic [12:0] count);
        return mask != 8'd0 && count != 13'd0 && count <= 13'd4096;
    endfunction

    // Free entries as node 0 may report them: the FIFO holds the accepted
    // descriptors not yet popped, and the distributor pops at most one ahead
    // of its ingress words
    function automatic bit desc_free_plausible(int free_entries, int unstarted);
        int lowest;
        int highest;
        highest = FIFO_DEPTH - (unstarted > 1 ? unstarted - 1 : 0);
        lowest  = FIFO_DEPTH - unstarted;
        if (lowest < 0) begin
            lowest = 0;
        end
        return free_entries >= lowest && free_entries <= highest;
    endfunction

    // Match count of one tile with its history, so that a read can be held to
    // the values that the count had in the window the specification allows
    class match_history;
        longint unsigned value;
        realtime         change_time[$];
        longint unsigned change_value[$];

        function new();
            value = 0;
            change_time.push_back(0);
            change_value.push_back(0);
        endfunction

        function void add(realtime now, int bits);
            if (bits != 0) begin
                value = (value + longint'(bits)) & 48'hFFFF_FFFF_FFFF;
                change_time.push_back(now);
                change_value.push_back(value);
            end
        endfunction

        function void clear(realtime now);
            value = 0;
            change_time.push_back(now);
            change_value.push_back(0);
        endfunction

        // Keep one change at or before the oldest time that a read can still ask for
        function void prune(realtime oldest);
            while (change_time.size() > 1 && change_time[1] <= oldest) begin
                void'(change_time.pop_front());
                void'(change_value.pop_front());
            end
        endfunction

        // True if v is the value at time lo or any value taken in (lo, hi]
        function bit held_between(longint unsigned v, realtime lo, realtime hi);
            for (int i = 0; i < change_time.size(); i++) begin
                bit current_at_lo;
                current_at_lo = (change_time[i] <= lo) &&
                                (i + 1 == change_time.size() || change_time[i + 1] > lo);
                if ((current_at_lo || (change_time[i] > lo && change_time[i] <= hi)) &&
                    change_value[i] == v) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function string window_text(realtime lo, realtime hi);
            string s;
            s = "";
            for (int i = 0; i < change_time.size(); i++) begin
                if (change_time[i] <= hi && (i + 1 == change_time.size() || change_time[i + 1] > lo)) begin
                    s = {s, $sformatf(" %0d@%0.3f", change_value[i], change_time[i])};
                end
            end
            return s;
        endfunction
    endclass

    // Active query of one tile. A commit made while pages are in flight is
    // pending until the tile's STATUS names the first page that used it; every
    // page checked in the meantime records which of the two queries it matched
    class tile_query;
        query_t      active;
        bit          pending;
        query_t      next;
        logic [15:0] page_tag[$];
        bit          page_old[$];
        bit          page_new[$];
        realtime     page_first_result[$];
        realtime     page_loaded[$];
        bit          current_old;
        bit          current_new;
        int          current_slot;
        bit          status_due;
        logic [15:0] status_tag;
        bit          status_known;

        function new();
            active       = reset_query();
            pending      = 1'b0;
            current_slot = -1;
            status_due   = 1'b0;
            status_known = 1'b0;
        endfunction

        function void core_reset();
            active       = reset_query();
            pending      = 1'b0;
            current_slot = -1;
            status_due   = 1'b0;
            status_known = 1'b0;
            page_tag.delete();
            page_old.delete();
            page_new.delete();
            page_first_result.delete();
            page_loaded.delete();
        endfunction

        // Commit taken while the tile holds no page: the next page uses it
        function void take_idle(query_t q);
            active       = q;
            pending      = 1'b0;
            status_due   = 1'b1;
            status_known = 1'b0;
        endfunction

        function void start_pending(query_t q);
            next        = q;
            pending     = 1'b1;
            status_due  = 1'b0;
            status_known = 1'b0;
            page_tag.delete();
            page_old.delete();
            page_new.delete();
            page_first_result.delete();
            page_loaded.delete();
        endfunction

        // Record one block's outcome; returns 0 when neither query fits
        function bit note_block(int slot, logic [15:0] tag, int block, bit old_ok, bit new_ok,
                                realtime now, realtime loaded);
            if (!pending) begin
                if (status_due && block == 0) begin
                    status_due   = 1'b0;
                    status_known = 1'b1;
                    status_tag   = tag;
                end
                return old_ok;
            end
            if (slot != current_slot) begin
                current_slot = slot;
                current_old  = 1'b1;
                current_new  = 1'b1;
                page_tag.push_back(tag);
                page_old.push_back(1'b1);
                page_new.push_back(1'b1);
                page_first_result.push_back(now);
                page_loaded.push_back(loaded);
            end
            current_old = current_old && old_ok;
            current_new = current_new && new_ok;
            page_old[page_old.size() - 1] = current_old;
            page_new[page_new.size() - 1] = current_new;
            return current_old || current_new;
        endfunction

        // Index of the first page with the new query, given the tag from STATUS,
        // or -1 with a reason when the pages seen do not agree with it
        function int boundary_from_tag(logic [15:0] tag, realtime commit_entry,
                                       realtime pending_clear_seen, output string why);
            int first;
            first = -1;
            why   = "";
            for (int i = 0; i < page_tag.size(); i++) begin
                if (page_tag[i] == tag && first < 0) begin
                    first = i;
                end
            end
            if (first < 0) begin
                why = $sformatf("STATUS names tag %04h, which is not among the %0d pages seen since the commit",
                                tag, page_tag.size());
                return -1;
            end
            for (int i = 0; i < page_tag.size(); i++) begin
                if (i < first && !page_old[i]) begin
                    why = $sformatf("page %04h before the boundary %04h does not match the old query", page_tag[i], tag);
                    return -1;
                end
                if (i >= first && !page_new[i]) begin
                    why = $sformatf("page %04h at or after the boundary %04h does not match the new query", page_tag[i], tag);
                    return -1;
                end
            end
            if (page_first_result[first] < commit_entry) begin
                why = $sformatf("boundary page %04h gave its first result at %0.3f ns, before the commit at %0.3f ns",
                                tag, page_first_result[first], commit_entry);
                return -1;
            end
            for (int i = 0; i < first; i++) begin
                if (page_loaded[i] > pending_clear_seen) begin
                    why = $sformatf("page %04h was loaded after the commit was seen taken, yet used the old query",
                                    page_tag[i]);
                    return -1;
                end
            end
            return first;
        endfunction

        // Boundary from the data alone; -1 when no page has shown the new query
        function int boundary_observed(output string why);
            int first;
            first = -1;
            why   = "";
            for (int i = 0; i < page_tag.size(); i++) begin
                if (page_new[i] && !page_old[i] && first < 0) begin
                    first = i;
                end
            end
            for (int i = 0; i < page_tag.size(); i++) begin
                if (first >= 0 && i >= first && !page_new[i]) begin
                    why = $sformatf("page %04h went back to the old query after the new one was used", page_tag[i]);
                end
            end
            return first;
        endfunction

        function void finish_pending(bit took);
            if (took) begin
                active = next;
            end
            pending = 1'b0;
            page_tag.delete();
            page_old.delete();
            page_new.delete();
            page_first_result.delete();
            page_loaded.delete();
        endfunction
    endclass

    // Host-visible state of the cluster and what each reset does to it
    class cluster_state;
        query_t       shadow[TILES];
        logic [23:0]  desc_stage;
        tile_query    query[TILES];
        match_history count[TILES];

        function new();
            desc_stage = '0;
            for (int t = 0; t < TILES; t++) begin
                shadow[t] = reset_query();
                query[t]  = new();
                count[t]  = new();
            end
        endfunction

        // rst_n clears pages, buffers, active queries, counts, BIST, the FIFO
        // and pending commits; shadows and DESC_STAGE stay
        function void core_reset(realtime now);
            for (int t = 0; t < TILES; t++) begin
                query[t].core_reset();
                count[t].clear(now);
            end
        endfunction

        // ring_rst_n clears shadows, DESC_STAGE, the FIFO, pending commits and
        // BIST status; pages in flight, active queries and counts stay. What
        // STATUS names as the first page under a query is no longer known.
        function void ring_reset();
            desc_stage = '0;
            for (int t = 0; t < TILES; t++) begin
                shadow[t] = reset_query();
                query[t].status_known = 1'b0;
                query[t].status_due   = 1'b0;
            end
        endfunction
    endclass

    // Random numbers that repeat the same way in every simulator
    class rng;
        longint unsigned s;

        function new(longint unsigned seed);
            s = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
            if (s == 0) begin
                s = 1;
            end
            void'(next());
        endfunction

        function longint unsigned next();
            s = s ^ (s << 13);
            s = s ^ (s >> 7);
            s = s ^ (s << 17);
            return s;
        endfunction

        function int unsigned below(int unsigned n);
            longint unsigned r;
            r = next();
            return int'((r >> 11) % longint'(n));
        endfunction

        function int between(int lo, int hi);
            return lo + int'(below(hi - lo + 1));
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function bit [31:0] word32();
            longint unsigned r;
            r = next();
            return r[47:16];
        endfunction
    endclass

endpackage
