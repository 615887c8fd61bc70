// Tile ring node, query commit and status crossings

module scu_tile_ring (
    // ring domain
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid_in,
    input  logic [47:0] ring_in_flit_in,
    output logic        ring_out_valid,
    output logic [47:0] ring_out_flit,
    // core domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_idle,
    output logic        commit_waiting,
    output logic [31:0] lo0,
    output logic [31:0] hi0,
    output logic [31:0] lo1,
    output logic [31:0] hi1,
    output logic        en0,
    output logic        en1,
    output logic        op,
    output logic        skip_en,
    input  logic        page_start,
    input  logic [15:0] page_tag,
    input  logic        page_sent,
    input  logic        load_hold,
    input  logic        bist_idle,
    output logic        bist_start,
    input  logic        bist_done,
    input  logic        bist_failed
);

    localparam logic [7:0] AddressLo0    = 8'h00;
    localparam logic [7:0] AddressHi0    = 8'h04;
    localparam logic [7:0] AddressLo1    = 8'h08;
    localparam logic [7:0] AddressHi1    = 8'h0C;
    localparam logic [7:0] AddressCtrl   = 8'h10;
    localparam logic [7:0] AddressCommit = 8'h14;
    localparam logic [7:0] AddressStatus = 8'h18;
    localparam logic [7:0] AddressBist   = 8'h1C;
    localparam logic [7:0] AddressPages  = 8'h20;

    localparam int SnapshotWidth = 49;

    // Ring side state
    logic                     ring_stop;
    logic                     ring_clear;
    logic                     in_valid;
    logic [47:0]              in_flit;
    logic [31:0]              shadow_lo0;
    logic [31:0]              shadow_hi0;
    logic [31:0]              shadow_lo1;
    logic [31:0]              shadow_hi1;
    logic [3:0]               shadow_ctrl;
    logic                     commit_request;
    logic                     bist_request;
    logic                     bist_ack_seen;
    logic                     bist_done_flag;
    logic                     bist_failed_flag;
    logic                     snapshot_ack;
    logic [SnapshotWidth-1:0] snapshot_copy;
    logic                     commit_ack_ring;
    logic                     bist_ack_ring;
    logic                     snapshot_request_ring;

    // Core side state
    logic                     core_stop;
    logic                     core_clear;
    logic                     commit_request_core;
    logic                     bist_request_core;
    logic                     snapshot_ack_core;
    logic                     commit_seen;
    logic                     commit_take;
    logic                     bist_seen;
    logic                     bist_ack;
    logic                     bist_owed;
    logic                     bist_failed_hold;
    logic                     tag_armed;
    logic [15:0]              status_tag;
    logic [31:0]              pages;
    logic                     snapshot_request;
    logic [SnapshotWidth-1:0] snapshot_hold;

    // Reset each side of the crossings
    scu_xing_reset #(
        .CLEAR_DELAY (2)
    ) u_ring_xing_reset (
        .clk        (ring_clk),
        .own_rst_n  (ring_rst_n),
        .peer_rst_n (rst_n),
        .stop       (ring_stop),
        .clear      (ring_clear)
    );

    scu_xing_reset #(
        .CLEAR_DELAY (48)
    ) u_core_xing_reset (
        .clk        (clk),
        .own_rst_n  (rst_n),
        .peer_rst_n (ring_rst_n),
        .stop       (core_stop),
        .clear      (core_clear)
    );

    // Synchronize the toggles
    scu_sync #(
        .WIDTH  (3),
        .STAGES (2)
    ) u_ring_sync (
        .clk      (ring_clk),
        .async_in ({commit_seen, bist_ack, snapshot_request}),
        .sync_out ({commit_ack_ring, bist_ack_ring, snapshot_request_ring})
    );

    scu_sync #(
        .WIDTH  (3),
        .STAGES (2)
    ) u_core_sync (
        .clk      (clk),
        .async_in ({commit_request, bist_request, snapshot_ack}),
        .sync_out ({commit_request_core, bist_request_core, snapshot_ack_core})
    );

    // Register the ring input
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
            in_flit  <= '0;
        end else begin
            in_valid <= ring_in_valid_in;
            in_flit  <= ring_in_flit_in;
        end
    end

    // Decode a request for this node
    logic        is_request;
    logic        serve;
    logic        is_write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        commit_pending;
    logic        bist_pending;
    logic        shadow_address;
    logic        write_shadow;
    logic        write_commit;
    logic        write_bist;
    logic        accepted;
    logic [31:0] read_value;

    assign is_request = in_valid & ~in_flit[47];
    assign serve      = is_request & (in_flit[45:40] == 6'd0);
    assign is_write   = in_flit[46];
    assign address    = in_flit[39:32];
    assign write_data = in_flit[31:0];

    // Ignore a stale handshake while the core side is in reset
    assign commit_pending = (commit_request != commit_ack_ring) & ~ring_stop;
    assign bist_pending   = (bist_request != bist_ack_seen) & ~ring_stop;

    assign shadow_address = (address == AddressLo0) | (address == AddressHi0) | (address == AddressLo1) | (address == AddressHi1) | (address == AddressCtrl);
    assign write_shadow   = serve & is_write & shadow_address & ~commit_pending;
    assign write_commit   = serve & is_write & (address == AddressCommit) & ~commit_pending & ~ring_stop;
    assign write_bist     = serve & is_write & (address == AddressBist) & write_data[0] & ~bist_pending & ~ring_stop;
    assign accepted       = write_shadow | write_commit | write_bist;

    always_comb begin
        case (address)
            AddressLo0:    read_value = shadow_lo0;
            AddressHi0:    read_value = shadow_hi0;
            AddressLo1:    read_value = shadow_lo1;
            AddressHi1:    read_value = shadow_hi1;
            AddressCtrl:   read_value = {28'd0, shadow_ctrl};
            AddressStatus: read_value = {snapshot_copy[47:32], 11'd0, snapshot_copy[48], bist_failed_flag, bist_done_flag, bist_pending, commit_pending};
            AddressPages:  read_value = snapshot_copy[31:0];
            default:       read_value = '0;
        endcase
    end

    // Forward, serve or pass each flit
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_flit  <= '0;
        end else begin
            ring_out_valid <= in_valid;
            if (serve) begin
                ring_out_flit <= {1'b1, is_write, in_flit[45:32], is_write ? {31'd0, accepted} : read_value};
            end else if (is_request) begin
                ring_out_flit <= {in_flit[47:46], in_flit[45:40] - 6'd1, in_flit[39:0]};
            end else begin
                ring_out_flit <= in_flit;
            end
        end
    end

    // Write the shadow query; a ring reset clears it only once the core side has stopped
    always_ff @(posedge ring_clk) begin
        if (ring_clear && !ring_rst_n) begin
            shadow_lo0  <= '0;
            shadow_hi0  <= '0;
            shadow_lo1  <= '0;
            shadow_hi1  <= '0;
            shadow_ctrl <= '0;
        end else if (write_shadow) begin
            case (address)
                AddressLo0: shadow_lo0 <= write_data;
                AddressHi0: shadow_hi0 <= write_data;
                AddressLo1: shadow_lo1 <= write_data;
                AddressHi1: shadow_hi1 <= write_data;
                default:    shadow_ctrl <= write_data[3:0];
            endcase
        end
    end

    // Raise commit and BIST requests
    always_ff @(posedge ring_clk) begin
        if (ring_clear) begin
            commit_request <= 1'b0;
            bist_request   <= 1'b0;
        end else begin
            if (write_commit) begin
                commit_request <= ~commit_request;
            end
            if (write_bist) begin
                bist_request <= ~bist_request;
            end
        end
    end

    // Take the BIST outcome when the core acknowledges
    always_ff @(posedge ring_clk) begin
        if (ring_clear) begin
            bist_ack_seen <= 1'b0;
        end else if (!ring_stop && (bist_ack_ring != bist_ack_seen)) begin
            bist_ack_seen <= bist_ack_ring;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            bist_done_flag   <= 1'b0;
            bist_failed_flag <= 1'b0;
        end else if (write_bist) begin
            bist_done_flag   <= 1'b0;
            bist_failed_flag <= 1'b0;
        end else if (!ring_stop && (bist_ack_ring != bist_ack_seen)) begin
            bist_done_flag   <= 1'b1;
            bist_failed_flag <= bist_failed_hold;
        end
    end

    // Copy the core's status snapshot
    always_ff @(posedge ring_clk) begin
        if (ring_clear) begin
            snapshot_ack  <= 1'b0;
            snapshot_copy <= '0;
        end else if (!ring_stop && (snapshot_request_ring != snapshot_ack)) begin
            snapshot_ack  <= snapshot_request_ring;
            snapshot_copy <= snapshot_hold;
        end
    end

    // Take a commit at a page boundary
    assign commit_waiting = ~core_stop & (commit_request_core != commit_seen);
    assign commit_take    = commit_waiting & scan_idle;

    always_ff @(posedge clk) begin
        if (core_clear) begin
            commit_seen <= 1'b0;
        end else if (commit_take) begin
            commit_seen <= commit_request_core;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lo0     <= '0;
            hi0     <= '0;
            lo1     <= '0;
            hi1     <= '0;
            en0     <= 1'b0;
            en1     <= 1'b0;
            op      <= 1'b0;
            skip_en <= 1'b0;
        end else if (commit_take) begin
            lo0     <= shadow_lo0;
            hi0     <= shadow_hi0;
            lo1     <= shadow_lo1;
            hi1     <= shadow_hi1;
            en0     <= shadow_ctrl[0];
            en1     <= shadow_ctrl[1];
            op      <= shadow_ctrl[2];
            skip_en <= shadow_ctrl[3];
        end
    end

    // Record the tag of the first page scanned with the query
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_armed  <= 1'b1;
            status_tag <= '0;
        end else if (commit_take) begin
            tag_armed <= 1'b1;
        end else if (page_start && tag_armed) begin
            tag_armed  <= 1'b0;
            status_tag <= page_tag;
        end
    end

    // Count pages whose last bitmap has left
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pages <= '0;
        end else if (page_sent) begin
            pages <= pages + 32'd1;
        end
    end

    // Start BIST and acknowledge it when the march ends
    // The outcome is kept with the acknowledge until the crossing clears. A core
    // reset clears the march's own flag at once, and the ring side can still take
    // the toggle for a few ring cycles after that.
    assign bist_start = ~core_stop & (bist_request_core != bist_seen) & bist_idle;

    always_ff @(posedge clk) begin
        if (core_clear) begin
            bist_seen        <= 1'b0;
            bist_ack         <= 1'b0;
            bist_owed        <= 1'b0;
            bist_failed_hold <= 1'b0;
        end else if (bist_start) begin
            bist_seen <= bist_request_core;
            bist_owed <= 1'b1;
        end else if (bist_done && bist_owed && !core_stop) begin
            bist_ack         <= bist_seen;
            bist_owed        <= 1'b0;
            bist_failed_hold <= bist_failed;
        end
    end

    // Offer a new snapshot once the last one was copied
    always_ff @(posedge clk) begin
        if (core_clear) begin
            snapshot_request <= 1'b0;
            snapshot_hold    <= '0;
        end else if (!core_stop && (snapshot_ack_core == snapshot_request)) begin
            snapshot_request <= ~snapshot_request;
            snapshot_hold    <= {load_hold, status_tag, pages};
        end
    end

endmodule
