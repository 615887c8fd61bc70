// Ring node 0 and the ring path out of the cluster

module scu_top_ring (
    input  logic             ring_clk,
    input  logic             ring_rst_n,
    input  logic             rst_n,
    // ring port
    input  logic             ring_in_valid,
    input  logic [47:0]      ring_in_flit,
    output logic             ring_out_valid,
    output logic [47:0]      ring_out_flit,
    // ring through the tiles
    output logic             node_valid,
    output logic [47:0]      node_flit,
    input  logic             exit_valid,
    input  logic [47:0]      exit_flit,
    // descriptor FIFO, write side
    output logic             desc_push,
    output logic [36:0]      desc_data,
    input  logic [2:0]       desc_free,
    input  logic             desc_stop,
    // tile holds, in the core clock
    input  logic [7:0]       hold,
    // match count copy, ring side
    input  logic [7:0][47:0] count_hold,
    input  logic             count_request,
    output logic             count_acknowledge
);

    localparam logic [31:0] Identification = 32'h5343_5501;

    localparam logic [7:0] AddressId     = 8'h00;
    localparam logic [7:0] AddressStage  = 8'h04;
    localparam logic [7:0] AddressPush   = 8'h08;
    localparam logic [7:0] AddressFree   = 8'h0C;
    localparam logic [7:0] AddressStatus = 8'h10;
    localparam logic [7:0] AddressMatch  = 8'h20;

    logic        request;
    logic        serve;
    logic        write;
    logic [5:0]  hop;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic [7:0]  match_offset;
    logic        match_hit;
    logic [2:0]  match_tile;
    logic [2:0]  free_now;
    logic        push_accept;
    logic        stage_write;
    logic        low_read;
    logic [31:0] read_data;
    logic [31:0] response_data;
    logic [47:0] next_flit;

    logic        node_valid_q;
    logic [47:0] node_flit_q;
    logic        exit_valid_q;
    logic [15:0] stage_tag;
    logic [7:0]  stage_mask;
    logic        push_q;
    logic [12:0] push_count_q;
    logic [7:0]  hold_sync;
    logic        count_stop;
    logic        count_clear;
    logic        request_sync;
    logic        seen_q;
    logic [47:0] copy [8];
    logic [15:0] high [8];

    // Decode the incoming flit
    assign request    = ring_in_valid & ~ring_in_flit[47];
    assign write      = ring_in_flit[46];
    assign hop        = ring_in_flit[45:40];
    assign address    = ring_in_flit[39:32];
    assign write_data = ring_in_flit[31:0];
    assign serve      = request & (hop == 6'd0);

    assign match_offset = address - AddressMatch;
    assign match_hit    = (address >= AddressMatch) & (match_offset < 8'h40) & (address[1:0] == 2'b00);
    assign match_tile   = match_offset[5:3];

    // Take the pending push into account before it reaches the FIFO
    assign free_now = (desc_free == 3'd0) ? 3'd0 : desc_free - {2'b00, push_q};

    // Refuse a push while either reset is seen at node 0
    // The FIFO write follows one cycle later from push_q, so the write and the
    // response bit come from the same flop.
    assign push_accept = serve & write & (address == AddressPush)
                         & (free_now != 3'd0) & ~desc_stop
                         & (write_data[12:0] != 13'd0) & (write_data[12:0] <= 13'd4096)
                         & (stage_mask != 8'h00);
    assign stage_write = serve & write & (address == AddressStage);
    assign low_read    = serve & ~write & match_hit & ~match_offset[2];

    // Select the register read
    always_comb begin
        read_data = 32'h0;
        if (match_hit) begin
            if (match_offset[2]) begin
                read_data = {16'h0, high[match_tile]};
            end else begin
                read_data = copy[match_tile][31:0];
            end
        end else begin
            case (address)
                AddressId:     read_data = Identification;
                AddressStage:  read_data = {8'h0, stage_mask, stage_tag};
                AddressFree:   read_data = {29'h0, free_now};
                AddressStatus: read_data = {24'h0, hold_sync};
                default:       read_data = 32'h0;
            endcase
        end
    end

    assign response_data = write ? {31'h0, stage_write | push_accept} : read_data;

    // Serve, pass on with one hop less, or pass a response unchanged
    always_comb begin
        next_flit = ring_in_flit;
        if (serve) begin
            next_flit = {1'b1, write, hop, address, response_data};
        end else if (request) begin
            next_flit = {1'b0, write, hop - 6'd1, address, write_data};
        end
    end

    // Register the node and its configuration
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            node_valid_q <= 1'b0;
            node_flit_q  <= '0;
            stage_tag    <= '0;
            stage_mask   <= '0;
            push_q       <= 1'b0;
            push_count_q <= '0;
            for (int t = 0; t < 8; t++) begin
                high[t] <= '0;
            end
        end else begin
            node_valid_q <= ring_in_valid;
            node_flit_q  <= next_flit;
            if (stage_write) begin
                stage_tag  <= write_data[15:0];
                stage_mask <= write_data[23:16];
            end
            push_q <= push_accept;
            if (push_accept) begin
                push_count_q <= write_data[12:0];
            end
            if (low_read) begin
                high[match_tile] <= copy[match_tile][47:32];
            end
        end
    end

    assign node_valid = node_valid_q & ring_rst_n;
    assign node_flit  = node_flit_q;

    // Push the staged descriptor one cycle after its response
    assign desc_push = push_q;
    assign desc_data = {stage_tag, stage_mask, push_count_q};

    // Register the flit leaving the last tile
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            exit_valid_q  <= 1'b0;
            ring_out_flit <= '0;
        end else begin
            exit_valid_q  <= exit_valid;
            ring_out_flit <= exit_flit;
        end
    end

    assign ring_out_valid = exit_valid_q & ring_rst_n;

    // Bring the tile holds into the ring clock
    scu_sync #(
        .WIDTH  (8),
        .STAGES (2)
    ) u_hold_sync (
        .clk      (ring_clk),
        .async_in (hold),
        .sync_out (hold_sync)
    );

    // Take each count copy once the core side has toggled its request
    scu_xing_reset #(
        .CLEAR_DELAY (2)
    ) u_count_reset (
        .clk        (ring_clk),
        .own_rst_n  (ring_rst_n),
        .peer_rst_n (rst_n),
        .stop       (count_stop),
        .clear      (count_clear)
    );

    scu_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_request_sync (
        .clk      (ring_clk),
        .async_in (count_request),
        .sync_out (request_sync)
    );

    always_ff @(posedge ring_clk) begin
        if (count_clear) begin
            seen_q <= 1'b0;
            for (int t = 0; t < 8; t++) begin
                copy[t] <= '0;
            end
        end else if (!count_stop && request_sync != seen_q) begin
            seen_q <= request_sync;
            for (int t = 0; t < 8; t++) begin
                copy[t] <= count_hold[t];
            end
        end
    end

    assign count_acknowledge = seen_q;

endmodule
