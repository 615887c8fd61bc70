// Match evaluation, reorder buffer and bitmap link

module scu_bitmap #(
    parameter int LANES          = 64,
    parameter int ROB_DEPTH      = 16,
    parameter int BITMAP_CREDITS = 2,
    localparam int SlotWidth     = $clog2(ROB_DEPTH),
    localparam int Parts         = (64 + LANES - 1) / LANES,
    localparam int PartWidth     = Parts > 1 ? $clog2(Parts) : 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    // query
    input  logic                 en0,
    input  logic                 en1,
    input  logic                 op,
    // block starts and evaluations
    input  logic                 block_alloc,
    output logic                 rob_space,
    output logic [SlotWidth-1:0] rob_slot,
    input  logic                 eval_valid,
    input  logic [SlotWidth-1:0] eval_slot,
    input  logic [6:0]           eval_lanes,
    // A 64-lane tile evaluates every block whole
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [PartWidth-1:0] eval_part,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]           final_equal [LANES],
    input  logic [3:0]           final_less  [LANES],
    // bitmap link
    output logic                 bitmap_valid,
    output logic [63:0]          bitmap_data,
    output logic [5:0]           bitmap_block,
    input  logic                 bitmap_credit_in,
    output logic                 page_sent
);

    localparam int OccupancyWidth = $clog2(ROB_DEPTH + 1);
    localparam int CreditWidth    = $clog2(BITMAP_CREDITS + 1);

    logic [63:0]               entry_data [ROB_DEPTH];
    logic [ROB_DEPTH-1:0]      entry_done;
    logic [SlotWidth-1:0]      send_slot;
    logic [OccupancyWidth-1:0] occupancy;
    logic [CreditWidth-1:0]    credits;
    logic                      bitmap_credit;
    logic [LANES-1:0]          match;
    logic                      send;

    // Evaluate both predicates from the final masks
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            logic p0;
            logic p1;
            p0 = ~en0 | (~final_less[i][0] & (final_less[i][1] | final_equal[i][1]));
            p1 = ~en1 | (~final_less[i][2] & (final_less[i][3] | final_equal[i][3]));
            match[i] = (op ? (p0 | p1) : (p0 & p1)) & (7'(i) < eval_lanes);
        end
    end

    assign send = entry_done[send_slot] & (credits != '0);

    // Write evaluated blocks and clear sent ones
    if (Parts == 1) begin : g_whole
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_done <= '0;
                for (int e = 0; e < ROB_DEPTH; e++) begin
                    entry_data[e] <= '0;
                end
            end else begin
                for (int e = 0; e < ROB_DEPTH; e++) begin
                    if (eval_valid && (eval_slot == SlotWidth'(e))) begin
                        entry_data[e] <= match;
                        entry_done[e] <= 1'b1;
                    end else if (send && (send_slot == SlotWidth'(e))) begin
                        entry_done[e] <= 1'b0;
                    end
                end
            end
        end
    end else begin : g_parts
        logic [Parts-1:0] entry_parts [ROB_DEPTH];
        logic [Parts-1:0] part_bit;
        logic [63:0]      part_mask;
        logic [63:0]      part_match;

        // Place the part's bits at its codes of the block
        assign part_bit   = Parts'(1) << eval_part;
        assign part_mask  = 64'({LANES{1'b1}}) << (LANES * eval_part);
        assign part_match = 64'(match) << (LANES * eval_part);

        // Mark an entry done once its last part is in, in whatever order the parts end
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_done <= '0;
                for (int e = 0; e < ROB_DEPTH; e++) begin
                    entry_data[e]  <= '0;
                    entry_parts[e] <= '0;
                end
            end else begin
                for (int e = 0; e < ROB_DEPTH; e++) begin
                    if (eval_valid && (eval_slot == SlotWidth'(e))) begin
                        entry_data[e]  <= (entry_data[e] & ~part_mask) | part_match;
                        entry_parts[e] <= entry_parts[e] | part_bit;
                        entry_done[e]  <= &(entry_parts[e] | part_bit);
                    end else if (send && (send_slot == SlotWidth'(e))) begin
                        entry_parts[e] <= '0;
                        entry_done[e]  <= 1'b0;
                    end
                end
            end
        end
    end

    // Allocate entries in block order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rob_slot  <= '0;
            send_slot <= '0;
            occupancy <= '0;
        end else begin
            if (block_alloc) begin
                rob_slot <= (rob_slot == SlotWidth'(ROB_DEPTH - 1)) ? '0 : rob_slot + 1'b1;
            end
            if (send) begin
                send_slot <= (send_slot == SlotWidth'(ROB_DEPTH - 1)) ? '0 : send_slot + 1'b1;
            end
            occupancy <= occupancy + OccupancyWidth'(block_alloc) - OccupancyWidth'(send);
        end
    end

    assign rob_space = occupancy < OccupancyWidth'(ROB_DEPTH);

    // Send the oldest bitmap while a credit is held
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bitmap_credit <= 1'b0;
            credits       <= CreditWidth'(BITMAP_CREDITS);
            bitmap_valid  <= 1'b0;
            bitmap_data   <= '0;
            bitmap_block  <= '0;
            page_sent     <= 1'b0;
        end else begin
            bitmap_credit <= bitmap_credit_in;
            credits       <= credits + CreditWidth'(bitmap_credit) - CreditWidth'(send);
            bitmap_valid  <= send;
            page_sent     <= bitmap_valid & (bitmap_block == 6'd63);
            if (send) begin
                bitmap_data  <= entry_data[send_slot];
            end
            if (bitmap_valid) begin
                bitmap_block <= bitmap_block + 6'd1;
            end
        end
    end

endmodule
