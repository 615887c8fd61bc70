// Page distributor and spine stop A

module scu_distributor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    // ingress port
    input  logic         ingress_valid,
    output logic         ingress_ready,
    input  logic [511:0] ingress_data,
    // descriptor FIFO head
    input  logic         desc_valid,
    input  logic [15:0]  desc_tag,
    input  logic [7:0]   desc_mask,
    input  logic [12:0]  desc_count,
    output logic         desc_pop,
    // page information for the merge
    input  logic         page_full,
    output logic         page_push,
    output logic [15:0]  page_tag,
    output logic [7:0]   page_mask,
    // credits and holds from the tile ports or stop B
    input  logic [7:0]   credit_in,
    input  logic [7:0]   hold_in,
    output logic [7:0]   hold,
    // load links at stop A
    output logic [7:0]   load_valid,
    output logic [7:0]   load_start,
    output logic [511:0] load_data,
    output logic [15:0]  load_tag,
    output logic [12:0]  load_count
);

    logic [7:0]   credit_q;
    logic [7:0]   hold_q;
    logic [1:0]   credits [8];
    logic [7:0]   tile_ready;
    logic         loading_q;
    logic [7:0]   word_q;
    logic [7:0]   mask_q;
    logic         accept;
    logic         page_done;
    logic         start;
    logic [7:0]   valid_q;
    logic [7:0]   start_q;
    logic [511:0] data_q;
    logic [15:0]  tag_q;
    logic [12:0]  count_q;

    // Register the returned credits and holds
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= '0;
            hold_q   <= '0;
        end else begin
            credit_q <= credit_in;
            hold_q   <= hold_in;
        end
    end

    assign hold = hold_q;

    // Check every masked tile for a credit and no hold
    // A credit still in its return register already counts, which saves a cycle
    // of the credit loop and gives exactly three cycles from a near tile's credit
    // to its first load_valid.
    for (genvar t = 0; t < 8; t++) begin : gen_tile_ready
        assign tile_ready[t] = ~desc_mask[t] | (((credits[t] != 2'd0) | credit_q[t]) & ~hold_q[t]);
    end

    // Commit the next page when idle or as the last word of this one is taken
    // The start then reaches the tiles together with word 255 of the page before,
    // so back-to-back pages stream with no gap.
    assign accept    = ingress_valid & ingress_ready;
    assign page_done = accept & (word_q == 8'hFF);
    assign start     = desc_valid & (&tile_ready) & ~page_full & (~loading_q | page_done);

    assign desc_pop  = start;
    assign page_push = start;
    assign page_tag  = desc_tag;
    assign page_mask = desc_mask;

    // Track the page being taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading_q <= 1'b0;
            word_q    <= '0;
            mask_q    <= '0;
        end else begin
            loading_q <= start | (loading_q & ~page_done);
            if (accept) begin
                word_q <= word_q + 8'd1;
            end
            if (start) begin
                mask_q <= desc_mask;
            end
        end
    end

    // Count credits for each tile
    for (genvar t = 0; t < 8; t++) begin : gen_credits
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credits[t] <= 2'd2;
            end else begin
                credits[t] <= credits[t] + {1'b0, credit_q[t]} - {1'b0, start & desc_mask[t]};
            end
        end
    end

    // Drive the stop A registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
            start_q <= '0;
            data_q  <= '0;
            tag_q   <= '0;
            count_q <= '0;
        end else begin
            valid_q <= accept ? mask_q : 8'h00;
            start_q <= start ? desc_mask : 8'h00;
            data_q  <= ingress_data;
            if (start) begin
                tag_q   <= desc_tag;
                count_q <= desc_count;
            end
        end
    end

    // Close the handshakes as soon as the reset asserts
    assign ingress_ready = loading_q & rst_n;
    assign load_valid    = valid_q & {8{rst_n}};
    assign load_start    = start_q & {8{rst_n}};
    assign load_data     = data_q;
    assign load_tag      = tag_q;
    assign load_count    = count_q;

    // Check the credit and descriptor rules
    // They hold in functional mode only: in shift the tiles' scan chains drive
    // their link outputs with chain data.
    always @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (!desc_valid || desc_mask != 8'h00);
            for (int t = 0; t < 8; t++) begin
                assert (credits[t] <= 2'd2);
                assert (!(credit_q[t] && credits[t] == 2'd2));
            end
        end
    end

endmodule
