// Result merge, output stage and match counts

module scu_merge #(
    parameter int LANDING_DEPTH = 2,
    parameter int PAGE_DEPTH    = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             ring_rst_n,
    // page information from the distributor
    input  logic             page_push,
    input  logic [15:0]      page_tag,
    input  logic [7:0]       page_mask,
    output logic             page_full,
    // bitmap links from the tile ports or stop B
    input  logic [7:0]       bitmap_valid,
    input  logic [7:0][63:0] bitmap_data,
    input  logic [7:0][5:0]  bitmap_block,
    output logic [7:0]       bitmap_credit,
    // result port
    output logic             result_valid,
    input  logic             result_ready,
    output logic [511:0]     result_data,
    output logic [15:0]      result_tag,
    output logic [5:0]       result_block,
    output logic [7:0]       result_mask,
    // match counts, held while a copy to the ring is in flight
    output logic [7:0][47:0] count_hold,
    output logic             count_request,
    input  logic             count_acknowledge
);

    localparam int LandingPointer = (LANDING_DEPTH > 1) ? $clog2(LANDING_DEPTH) : 1;
    localparam int LandingUsed    = $clog2(LANDING_DEPTH + 1);
    localparam int PagePointer    = (PAGE_DEPTH > 1) ? $clog2(PAGE_DEPTH) : 1;
    localparam int PageUsed       = $clog2(PAGE_DEPTH + 1);
    localparam int WordWidth      = 16 + 6 + 8 + 512;

    // One copy of the read select for each 32 bits of the result word
    localparam int SelectGroup    = 32;
    localparam int SelectCopies   = (WordWidth + SelectGroup - 1) / SelectGroup;

    // A copy is in flight for at most 4 ring cycles and 4 core cycles, about 52
    // core cycles, so 12 bits hold 63 cycles of full-rate popcounts.
    localparam int PendingWidth   = 12;

    // Popcount of one quarter of a tile slot, as a balanced adder tree
    function automatic logic [4:0] quarter_popcount(input logic [15:0] bits);
        logic [1:0] sum2 [8];
        logic [2:0] sum4 [4];
        logic [3:0] sum8 [2];
        for (int i = 0; i < 8; i++) begin
            sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
            sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
        end
        return {1'b0, sum8[0]} + {1'b0, sum8[1]};
    endfunction

    logic [69:0]               landing       [8][LANDING_DEPTH];
    logic [LandingPointer-1:0] landing_write [8];
    logic [LandingPointer-1:0] landing_read  [8];
    logic [LandingUsed-1:0]    landing_used  [8];
    logic [7:0]                landing_pop;
    logic [7:0]                tile_waiting;

    logic [23:0]               page_info [PAGE_DEPTH];
    logic [PagePointer-1:0]    page_write;
    logic [PagePointer-1:0]    page_read;
    logic [PageUsed-1:0]       page_used;
    logic                      page_pop;
    logic [15:0]               head_tag;
    logic [7:0]                head_mask;

    logic [5:0]                block_q;
    logic                      output_room;
    logic                      assemble;
    logic [511:0]              assembled_data;
    logic [WordWidth-1:0]      assembled;
    logic [7:0]                credit_q;

    logic [WordWidth-1:0]      slot_word [2];
    logic [1:0]                slot_full;
    logic [1:0]                slot_full_next;
    logic [1:0]                slot_load;
    logic                      fill_slot;
    logic                      head_slot;
    logic [SelectCopies-1:0]   head_select;
    logic [SelectCopies-1:0]   head_select_n;
    logic                      output_valid;
    logic [WordWidth-1:0]      head_word;
    logic                      taken;
    logic                      taken_q;
    logic [4:0]                quarter_ones [8][4];

    logic [6:0]                taken_ones [8];
    logic [PendingWidth-1:0]   pending [8];
    logic [PendingWidth:0]     pending_sum [8];
    logic                      count_stop;
    logic                      count_clear;
    logic                      acknowledge_sync;
    logic                      copy_busy;
    logic                      count_freeze;

    // Land each tile's bitmaps in block order
    // The entry under the write pointer is free unless the FIFO is full, so it
    // takes the link on every such cycle and bitmap_valid only moves the
    // pointer. A far tile's valid comes from stop B across the spine, and as an
    // enable it would fan out to every bit of the entries.
    for (genvar t = 0; t < 8; t++) begin : gen_landing
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                landing_write[t] <= '0;
                landing_read[t]  <= '0;
                landing_used[t]  <= '0;
                for (int d = 0; d < LANDING_DEPTH; d++) begin
                    landing[t][d] <= '0;
                end
            end else begin
                if (landing_used[t] != LandingUsed'(LANDING_DEPTH)) begin
                    landing[t][landing_write[t]] <= {bitmap_block[t], bitmap_data[t]};
                end
                if (bitmap_valid[t]) begin
                    if (landing_write[t] == LandingPointer'(LANDING_DEPTH - 1)) begin
                        landing_write[t] <= '0;
                    end else begin
                        landing_write[t] <= landing_write[t] + 1'b1;
                    end
                end
                if (landing_pop[t]) begin
                    if (landing_read[t] == LandingPointer'(LANDING_DEPTH - 1)) begin
                        landing_read[t] <= '0;
                    end else begin
                        landing_read[t] <= landing_read[t] + 1'b1;
                    end
                end
                landing_used[t] <= landing_used[t] + LandingUsed'(bitmap_valid[t])
                                                   - LandingUsed'(landing_pop[t]);
            end
        end
    end

    // Queue the page information in commit order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            page_write <= '0;
            page_read  <= '0;
            page_used  <= '0;
            for (int p = 0; p < PAGE_DEPTH; p++) begin
                page_info[p] <= '0;
            end
        end else begin
            if (page_push) begin
                page_info[page_write] <= {page_tag, page_mask};
                if (page_write == PagePointer'(PAGE_DEPTH - 1)) begin
                    page_write <= '0;
                end else begin
                    page_write <= page_write + 1'b1;
                end
            end
            if (page_pop) begin
                if (page_read == PagePointer'(PAGE_DEPTH - 1)) begin
                    page_read <= '0;
                end else begin
                    page_read <= page_read + 1'b1;
                end
            end
            page_used <= page_used + PageUsed'(page_push) - PageUsed'(page_pop);
        end
    end

    assign page_full = page_used == PageUsed'(PAGE_DEPTH);
    assign head_tag  = page_info[page_read][23:8];
    assign head_mask = page_info[page_read][7:0];

    // Assemble a word once every masked tile has the block
    for (genvar t = 0; t < 8; t++) begin : gen_assemble
        assign tile_waiting[t] = head_mask[t] & (landing_used[t] == '0);
        assign assembled_data[64*t +: 64] = head_mask[t] ? landing[t][landing_read[t]][63:0] : 64'h0;
        assign landing_pop[t] = assemble & head_mask[t];
    end

    assign output_room = ~&slot_full;
    assign assemble    = (page_used != '0) & ~|tile_waiting & output_room;
    assign page_pop    = assemble & (block_q == 6'd63);
    assign assembled   = {head_tag, block_q, head_mask, assembled_data};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_q  <= '0;
            credit_q <= '0;
        end else begin
            if (assemble) begin
                block_q <= block_q + 6'd1;
            end
            credit_q <= landing_pop;
        end
    end

    assign bitmap_credit = credit_q & {8{rst_n}};

    // Hold result words in two slots that take turns at the port
    // result_ready moves only the read selects, the full flags and the valid
    // flag, so the port reaches none of the word registers. An empty slot
    // under the write pointer loads the assembly on every cycle, so its
    // enable comes from registers alone and the port shows the word being
    // assembled while the stage is empty.
    assign taken = result_valid & result_ready;

    for (genvar s = 0; s < 2; s++) begin : gen_slot
        assign slot_load[s] = ~slot_full[s] & (fill_slot == 1'(s));
        assign slot_full_next[s] = (slot_full[s] | (assemble & (fill_slot == 1'(s))))
                                 & ~(taken & (head_slot == 1'(s)));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_word[s] <= '0;
            end else if (slot_load[s]) begin
                slot_word[s] <= assembled;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_full     <= '0;
            fill_slot     <= 1'b0;
            head_slot     <= 1'b0;
            head_select   <= '0;
            head_select_n <= '1;
            output_valid  <= 1'b0;
        end else begin
            slot_full    <= slot_full_next;
            output_valid <= |slot_full_next;
            if (assemble) begin
                fill_slot <= ~fill_slot;
            end
            if (taken) begin
                head_slot     <= ~head_slot;
                head_select   <= ~head_select;
                head_select_n <= ~head_select_n;
            end
        end
    end

    // Select the head slot, each group of bits with its own select pair
    // Both polarities are registers, so that no inverter stands between a
    // select and its multiplexers on the way to the port.
    for (genvar c = 0; c < SelectCopies; c++) begin : gen_head
        localparam int Low   = c * SelectGroup;
        localparam int Width = (Low + SelectGroup > WordWidth) ? WordWidth - Low : SelectGroup;

        assign head_word[Low +: Width] = (slot_word[1][Low +: Width] & {Width{head_select[c]}})
                                       | (slot_word[0][Low +: Width] & {Width{head_select_n[c]}});
    end

    assign result_valid = output_valid & rst_n;
    assign result_tag   = head_word[541:526];
    assign result_block = head_word[525:520];
    assign result_mask  = head_word[519:512];
    assign result_data  = head_word[511:0];

    // Count the matches of every taken word in two stages
    // The first stage counts each quarter of every tile's bits of the head
    // word on every cycle, and the second adds the quarters
    // of a word that was taken. A full 64-bit popcount behind the head word
    // does not fit in one cycle.

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
            for (int t = 0; t < 8; t++) begin
                for (int q = 0; q < 4; q++) begin
                    quarter_ones[t][q] <= '0;
                end
                taken_ones[t] <= '0;
            end
        end else begin
            taken_q <= taken;
            for (int t = 0; t < 8; t++) begin
                for (int q = 0; q < 4; q++) begin
                    quarter_ones[t][q] <= quarter_popcount(head_word[64*t + 16*q +: 16]);
                end
                taken_ones[t] <= taken_q ? 7'(quarter_ones[t][0]) + 7'(quarter_ones[t][1])
                                         + 7'(quarter_ones[t][2]) + 7'(quarter_ones[t][3]) : 7'd0;
            end
        end
    end

    // Copy the counts towards the ring with a toggle handshake
    scu_xing_reset #(
        .CLEAR_DELAY (48)
    ) u_count_reset (
        .clk        (clk),
        .own_rst_n  (rst_n),
        .peer_rst_n (ring_rst_n),
        .stop       (count_stop),
        .clear      (count_clear)
    );

    scu_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_acknowledge_sync (
        .clk      (clk),
        .async_in (count_acknowledge),
        .sync_out (acknowledge_sync)
    );

    assign copy_busy    = count_request != acknowledge_sync;
    assign count_freeze = copy_busy & ~count_stop;

    // Start the next copy as soon as the last one is acknowledged
    always_ff @(posedge clk) begin
        if (count_clear) begin
            count_request <= 1'b0;
        end else if (!count_stop && !copy_busy) begin
            count_request <= ~count_request;
        end
    end

    // Freeze the counts while a copy is in flight and fold the pending sum in after it
    // The ring side samples count_hold itself, so it must not move from the request
    // toggle to the acknowledge. During a core reset the ring side may still be
    // sampling, so the counts keep their value until the crossing clears.
    for (genvar t = 0; t < 8; t++) begin : gen_count
        assign pending_sum[t] = {1'b0, pending[t]} + (PendingWidth + 1)'(taken_ones[t]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                if (count_clear) begin
                    pending[t]    <= '0;
                    count_hold[t] <= '0;
                end
            end else if (count_freeze) begin
                pending[t] <= pending_sum[t][PendingWidth-1:0];
            end else begin
                pending[t]    <= '0;
                count_hold[t] <= count_hold[t] + 48'(pending_sum[t]);
            end
        end
    end

    // Check link order, fill levels and pending sums
    // They hold in functional mode only, as in the distributor.
    always @(posedge clk) begin
        if (rst_n && !test_mode) begin
            for (int t = 0; t < 8; t++) begin
                assert (!(bitmap_valid[t] && landing_used[t] == LandingUsed'(LANDING_DEPTH)));
                assert (!(assemble && head_mask[t] && landing[t][landing_read[t]][69:64] != block_q));
            end
            assert (!(page_push && page_full));
            assert (head_select == {SelectCopies{head_slot}});
            assert (head_select_n == ~head_select);
            assert (output_valid == |slot_full);
            for (int t = 0; t < 8; t++) begin
                assert (!(count_freeze && pending_sum[t][PendingWidth]));
            end
        end
    end

endmodule
