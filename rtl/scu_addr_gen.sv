// Address generator and block contexts

module scu_addr_gen #(
    parameter int LANES      = 64,
    parameter int ROB_DEPTH  = 16,
    localparam int SlotWidth = $clog2(ROB_DEPTH),
    localparam int Parts     = (64 + LANES - 1) / LANES,
    localparam int PartWidth = Parts > 1 ? $clog2(Parts) : 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    // load register and write path
    input  logic                 load_start,
    input  logic [15:0]          load_tag,
    input  logic [12:0]          load_count,
    input  logic                 write_last,
    input  logic                 write_buffer,
    // query and holds
    input  logic                 skip_en,
    input  logic                 commit_waiting,
    input  logic                 march,
    // lane array, with one copy of each select for every group of lanes
    input  logic [3:0]           group_equal,
    output logic [1:0]           read_column,
    output logic [3:0]           update_gate,
    output logic [3:0][3:0]      update_select,
    output logic [3:0]           update_first,
    output logic [3:0][3:0]      eval_select,
    output logic [PartWidth-1:0] update_part [4],
    // page buffer read port
    output logic                 read_valid,
    output logic                 read_buffer,
    output logic [7:0]           read_row,
    output logic [1:0]           read_pending,
    // reorder buffer
    input  logic                 rob_space,
    input  logic [SlotWidth-1:0] rob_slot,
    output logic                 block_alloc,
    output logic                 eval_valid,
    output logic [SlotWidth-1:0] eval_slot,
    output logic [6:0]           eval_lanes,
    output logic [PartWidth-1:0] eval_part,
    // page events and idle states
    output logic                 page_start,
    output logic [15:0]          page_tag,
    output logic                 scan_idle,
    output logic                 drain_idle,
    output logic                 load_credit
);

    localparam logic [1:0] BufferFree    = 2'd0;
    localparam logic [1:0] BufferLoading = 2'd1;
    localparam logic [1:0] BufferReady   = 2'd2;

    localparam int CreditDelay = 10;

    // Block contexts
    logic [3:0]           context_active;
    logic [5:0]           context_block  [4];
    logic [1:0]           context_column [4];
    logic                 context_buffer [4];
    logic [6:0]           context_lanes  [4];
    logic [SlotWidth-1:0] context_slot   [4];
    logic [1:0]           turn;

    // Page buffers
    logic [1:0]  buffer_state [2];
    logic [12:0] buffer_count [2];
    logic [15:0] buffer_tag   [2];
    logic        start_pointer;
    logic        scan_pointer;
    logic [5:0]  next_block;

    // Pipeline tags
    logic [1:0] read_context;
    logic       fetch_valid;
    logic [1:0] fetch_context;
    logic [1:0] fetch_column;
    logic [3:0] fetch_select;
    logic [3:0] turn_select;

    logic [CreditDelay-1:0] credit_delay;

    // Decision of the context in its fourth cycle
    logic       turn_active;
    logic [5:0] turn_block;
    logic [1:0] turn_column;
    logic       turn_has_read;
    logic       group_empty;
    logic       turn_continue;
    logic       turn_done;
    logic       buffer_ready;
    logic       may_start;
    logic       start_block;
    logic       page_end;
    logic [6:0] count_blocks;
    logic [6:0] block_lanes;
    logic [6:0] start_lanes;

    // Parts of a block
    logic                 first_part;
    logic                 last_part;
    logic [SlotWidth-1:0] start_slot;

    assign turn_active   = context_active[turn];
    assign turn_block    = context_block[turn];
    assign turn_column   = context_column[turn];
    assign turn_has_read = context_lanes[turn] != 7'd0;

    // Skip once no code of the block equals an enabled bound
    assign group_empty   = ~|group_equal;
    assign turn_continue = turn_active & turn_has_read & (turn_column != 2'd3) & ~(skip_en & group_empty);
    assign turn_done     = turn_active & ~turn_continue;

    // Start a block, or its next part, when the scanned buffer is loaded and an entry is free
    assign buffer_ready = (buffer_state[scan_pointer] == BufferReady) | (write_last & (write_buffer == scan_pointer));
    assign may_start    = buffer_ready & (rob_space | ~first_part) & ~march & ~(commit_waiting & (next_block == 6'd0) & first_part);
    assign start_block  = (~turn_active | turn_done) & may_start;
    assign page_end     = start_block & (next_block == 6'd63) & last_part;
    assign block_alloc  = start_block & first_part;

    // Count the valid codes of the block being started
    assign count_blocks = buffer_count[scan_pointer][12:6];

    always_comb begin
        if (count_blocks > {1'b0, next_block}) begin
            block_lanes = 7'd64;
        end else if (count_blocks == {1'b0, next_block}) begin
            block_lanes = {1'b0, buffer_count[scan_pointer][5:0]};
        end else begin
            block_lanes = 7'd0;
        end
    end

    assign page_start = start_block & (next_block == 6'd0) & first_part;
    assign page_tag   = buffer_tag[scan_pointer];

    // Advance the round robin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= '0;
        end else begin
            turn <= turn + 2'd1;
        end
    end

    // Update the deciding context
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            context_active <= '0;
            for (int k = 0; k < 4; k++) begin
                context_block[k]  <= '0;
                context_column[k] <= '0;
                context_buffer[k] <= '0;
                context_lanes[k]  <= '0;
                context_slot[k]   <= '0;
            end
        end else if (turn_continue) begin
            context_column[turn] <= turn_column + 2'd1;
        end else if (start_block) begin
            context_active[turn] <= 1'b1;
            context_block[turn]  <= next_block;
            context_column[turn] <= 2'd0;
            context_buffer[turn] <= scan_pointer;
            context_lanes[turn]  <= start_lanes;
            context_slot[turn]   <= start_slot;
        end else if (turn_done) begin
            context_active[turn] <= 1'b0;
        end
    end

    // Load the address register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            read_buffer  <= 1'b0;
            read_row     <= '0;
            read_context <= '0;
        end else begin
            read_context <= turn;
            if (turn_continue) begin
                read_valid  <= 1'b1;
                read_buffer <= context_buffer[turn];
                read_row    <= {turn_column + 2'd1, turn_block};
            end else if (start_block) begin
                read_valid  <= start_lanes != 7'd0;
                read_buffer <= scan_pointer;
                read_row    <= {2'd0, next_block};
            end else begin
                read_valid  <= 1'b0;
            end
        end
    end

    // Carry the read's tags to the lanes
    // The update selects are decoded a cycle early and registered once for the
    // clock gates and once for each group of 16 lanes. A single register had to
    // drive all 64 lanes through a deep buffer tree at the start of the update
    // cycle, which was the tile's worst path.
    assign fetch_select = {4{fetch_valid}} & (4'b0001 << fetch_context);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid   <= 1'b0;
            fetch_context <= '0;
            fetch_column  <= '0;
            update_gate   <= '0;
            update_select <= '0;
            update_first  <= '1;
        end else begin
            fetch_valid   <= read_valid;
            fetch_context <= read_context;
            fetch_column  <= read_row[7:6];
            update_gate   <= fetch_select;
            for (int g = 0; g < 4; g++) begin
                update_select[g] <= fetch_select;
                update_first[g]  <= fetch_column == 2'd0;
            end
        end
    end

    assign read_column = fetch_column;

    // Hand a finished block to the evaluation, with its context select for each group
    assign turn_select = 4'b0001 << turn;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eval_valid  <= 1'b0;
            eval_select <= {4{4'b0001}};
            eval_slot   <= '0;
            eval_lanes  <= '0;
        end else begin
            eval_valid  <= turn_done;
            eval_slot   <= context_slot[turn];
            eval_lanes  <= context_lanes[turn];
            for (int g = 0; g < 4; g++) begin
                eval_select[g] <= turn_select;
            end
        end
    end

    // Track the two page buffers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_state[0] <= BufferFree;
            buffer_state[1] <= BufferFree;
            buffer_count[0] <= '0;
            buffer_count[1] <= '0;
            buffer_tag[0]   <= '0;
            buffer_tag[1]   <= '0;
            start_pointer   <= 1'b0;
            scan_pointer    <= 1'b0;
            next_block      <= '0;
        end else begin
            if (load_start) begin
                buffer_state[start_pointer] <= BufferLoading;
                buffer_count[start_pointer] <= load_count;
                buffer_tag[start_pointer]   <= load_tag;
                start_pointer               <= ~start_pointer;
            end
            if (write_last) begin
                buffer_state[write_buffer] <= BufferReady;
            end
            if (start_block && last_part) begin
                next_block <= next_block + 6'd1;
            end
            if (page_end) begin
                buffer_state[scan_pointer] <= BufferFree;
                scan_pointer               <= ~scan_pointer;
            end
        end
    end

    // Release the buffer ten cycles after its last block's first read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_delay <= '0;
            load_credit  <= 1'b0;
        end else begin
            credit_delay <= {credit_delay[CreditDelay-2:0], page_end};
            load_credit  <= credit_delay[CreditDelay-1];
        end
    end

    // Scan each block whole, or in parts of up to LANES codes
    if (Parts == 1) begin : g_whole
        assign first_part  = 1'b1;
        assign last_part   = 1'b1;
        assign start_lanes = block_lanes;
        assign start_slot  = rob_slot;
        assign eval_part   = '0;

        for (genvar g = 0; g < 4; g++) begin : g_group
            assign update_part[g] = '0;
        end
    end else begin : g_parts
        logic [PartWidth-1:0] context_part [4];
        logic [PartWidth-1:0] next_part;
        logic [PartWidth-1:0] read_part;
        logic [PartWidth-1:0] fetch_part;
        logic [SlotWidth-1:0] block_slot;
        logic [6:0]           part_offset;

        assign first_part = next_part == '0;
        assign last_part  = next_part == PartWidth'(Parts - 1);

        // Count the valid codes of the part being started
        assign part_offset = 7'(LANES) * 7'(next_part);

        always_comb begin
            if (block_lanes <= part_offset) begin
                start_lanes = 7'd0;
            end else if (block_lanes - part_offset > 7'(LANES)) begin
                start_lanes = 7'(LANES);
            end else begin
                start_lanes = block_lanes - part_offset;
            end
        end

        // Point every part at the entry that its block's first part allocated
        assign start_slot = first_part ? rob_slot : block_slot;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                next_part  <= '0;
                block_slot <= '0;
                for (int k = 0; k < 4; k++) begin
                    context_part[k] <= '0;
                end
            end else if (start_block) begin
                next_part          <= last_part ? '0 : next_part + 1'b1;
                context_part[turn] <= next_part;
                if (first_part) begin
                    block_slot <= rob_slot;
                end
            end
        end

        // Carry the part down the read pipeline to the lanes
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_part  <= '0;
                fetch_part <= '0;
                eval_part  <= '0;
                for (int g = 0; g < 4; g++) begin
                    update_part[g] <= '0;
                end
            end else begin
                if (turn_continue) begin
                    read_part <= context_part[turn];
                end else if (start_block) begin
                    read_part <= next_part;
                end
                fetch_part <= read_part;
                eval_part  <= context_part[turn];
                for (int g = 0; g < 4; g++) begin
                    update_part[g] <= fetch_part;
                end
            end
        end
    end

    // Flag buffers that still have a read to issue
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            read_pending[b] = buffer_state[b] == BufferReady;
            for (int k = 0; k < 4; k++) begin
                if (context_active[k] && (context_buffer[k] == 1'(b)) && (context_column[k] != 2'd3) && (context_lanes[k] != 7'd0)) begin
                    read_pending[b] = 1'b1;
                end
            end
        end
    end

    assign scan_idle  = ~|context_active & ~eval_valid & (next_block == 6'd0) & first_part;
    assign drain_idle = scan_idle & (buffer_state[0] == BufferFree) & (buffer_state[1] == BufferFree) & ~load_start & ~|credit_delay & ~load_credit;

endmodule
