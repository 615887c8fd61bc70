// Scan tile

module scu_tile #(
    parameter int LANES     = 64,
    parameter int ROB_DEPTH = 16
) (
    input  logic         clk,
    input  logic         ring_clk,
    input  logic         rst_n,
    input  logic         ring_rst_n,
    // page load
    input  logic         load_valid,
    input  logic [511:0] load_data,
    input  logic         load_start,
    input  logic [15:0]  load_tag,
    input  logic [12:0]  load_count,
    output logic         load_credit,
    output logic         load_hold,
    // bitmap link
    output logic         bitmap_valid,
    output logic [63:0]  bitmap_data,
    output logic [5:0]   bitmap_block,
    input  logic         bitmap_credit,
    // ring
    input  logic         ring_in_valid,
    input  logic [47:0]  ring_in_flit,
    output logic         ring_out_valid,
    output logic [47:0]  ring_out_flit,
    // test
    input  logic         test_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // The layout flow stitches the chains onto scan_in and scan_out
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    localparam int SlotWidth = $clog2(ROB_DEPTH);
    localparam int Parts     = (64 + LANES - 1) / LANES;
    localparam int PartWidth = Parts > 1 ? $clog2(Parts) : 1;

    logic core_rst_n;
    logic ring_core_rst_n;

    // Load register and write path
    logic        load_start_q;
    logic [15:0] load_tag_q;
    logic [12:0] load_count_q;
    logic        write_last;
    logic        write_buffer;

    // Read path
    logic         read_valid;
    logic         read_buffer;
    logic [7:0]   read_row;
    logic [1:0]   read_pending;
    logic [511:0] read_data;

    // Lanes
    logic [1:0]      read_column;
    logic [3:0]      update_gate;
    logic [3:0][3:0] update_select;
    logic [3:0]      update_first;
    logic [3:0][3:0] eval_select;
    logic [3:0]      group_equal;
    logic [3:0]      final_equal [LANES];
    logic [3:0]      final_less  [LANES];

    // Block parts
    logic [PartWidth-1:0] update_part [4];
    logic [PartWidth-1:0] eval_part;

    // Reorder buffer
    logic                 rob_space;
    logic [SlotWidth-1:0] rob_slot;
    logic                 block_alloc;
    logic                 eval_valid;
    logic [SlotWidth-1:0] eval_slot;
    logic [6:0]           eval_lanes;
    logic                 page_sent;
    logic                 bitmap_valid_q;
    logic                 load_credit_q;

    // Query and status
    logic [31:0] lo0;
    logic [31:0] hi0;
    logic [31:0] lo1;
    logic [31:0] hi1;
    logic        en0;
    logic        en1;
    logic        op;
    logic        skip_en;
    logic        commit_waiting;
    logic        scan_idle;
    logic        drain_idle;
    logic        page_start;
    logic [15:0] page_tag;
    logic        ring_out_valid_q;

    // BIST
    logic       bist_idle;
    logic       bist_start;
    logic       bist_done;
    logic       bist_failed;
    logic       marching;
    logic       bist_active;
    logic       bist_read;
    logic       bist_write;
    logic       bist_buffer;
    logic [7:0] bist_row;
    logic       bist_data;

    // Synchronize both resets
    scu_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    scu_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ring_core_rst_n)
    );

    scu_page_buffer u_page_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .load_valid_in (load_valid),
        .load_data_in  (load_data),
        .load_start_in (load_start),
        .load_tag_in   (load_tag),
        .load_count_in (load_count),
        .load_start    (load_start_q),
        .load_tag      (load_tag_q),
        .load_count    (load_count_q),
        .write_last    (write_last),
        .write_buffer  (write_buffer),
        .read_valid    (read_valid),
        .read_buffer   (read_buffer),
        .read_row      (read_row),
        .read_pending  (read_pending),
        .bist_active   (bist_active),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_buffer   (bist_buffer),
        .bist_row      (bist_row),
        .bist_data     (bist_data),
        .read_data     (read_data)
    );

    scu_addr_gen #(
        .LANES     (LANES),
        .ROB_DEPTH (ROB_DEPTH)
    ) u_addr_gen (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .load_start     (load_start_q),
        .load_tag       (load_tag_q),
        .load_count     (load_count_q),
        .write_last     (write_last),
        .write_buffer   (write_buffer),
        .skip_en        (skip_en),
        .commit_waiting (commit_waiting),
        .march          (marching),
        .group_equal    (group_equal),
        .read_column    (read_column),
        .update_gate    (update_gate),
        .update_select  (update_select),
        .update_first   (update_first),
        .eval_select    (eval_select),
        .update_part    (update_part),
        .read_valid     (read_valid),
        .read_buffer    (read_buffer),
        .read_row       (read_row),
        .read_pending   (read_pending),
        .rob_space      (rob_space),
        .rob_slot       (rob_slot),
        .block_alloc    (block_alloc),
        .eval_valid     (eval_valid),
        .eval_slot      (eval_slot),
        .eval_lanes     (eval_lanes),
        .eval_part      (eval_part),
        .page_start     (page_start),
        .page_tag       (page_tag),
        .scan_idle      (scan_idle),
        .drain_idle     (drain_idle),
        .load_credit    (load_credit_q)
    );

    scu_lane_array #(
        .LANES (LANES)
    ) u_lane_array (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .read_data      (read_data),
        .update_part    (update_part),
        .read_column    (read_column),
        .update_gate    (update_gate),
        .update_select  (update_select),
        .update_first   (update_first),
        .eval_select    (eval_select),
        .lo0            (lo0),
        .hi0            (hi0),
        .lo1            (lo1),
        .hi1            (hi1),
        .en0            (en0),
        .en1            (en1),
        .group_equal    (group_equal),
        .final_equal    (final_equal),
        .final_less     (final_less)
    );

    scu_bitmap #(
        .LANES          (LANES),
        .ROB_DEPTH      (ROB_DEPTH),
        .BITMAP_CREDITS (2)
    ) u_bitmap (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .en0              (en0),
        .en1              (en1),
        .op               (op),
        .block_alloc      (block_alloc),
        .rob_space        (rob_space),
        .rob_slot         (rob_slot),
        .eval_valid       (eval_valid),
        .eval_slot        (eval_slot),
        .eval_lanes       (eval_lanes),
        .eval_part        (eval_part),
        .final_equal      (final_equal),
        .final_less       (final_less),
        .bitmap_valid     (bitmap_valid_q),
        .bitmap_data      (bitmap_data),
        .bitmap_block     (bitmap_block),
        .bitmap_credit_in (bitmap_credit),
        .page_sent        (page_sent)
    );

    scu_bist u_bist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .drain_idle  (drain_idle),
        .read_data   (read_data),
        .idle        (bist_idle),
        .load_hold   (load_hold),
        .marching    (marching),
        .bist_active (bist_active),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_buffer (bist_buffer),
        .bist_row    (bist_row),
        .bist_data   (bist_data),
        .done        (bist_done),
        .failed      (bist_failed)
    );

    scu_tile_ring u_tile_ring (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_core_rst_n),
        .ring_in_valid_in (ring_in_valid),
        .ring_in_flit_in  (ring_in_flit),
        .ring_out_valid   (ring_out_valid_q),
        .ring_out_flit    (ring_out_flit),
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_idle        (scan_idle),
        .commit_waiting   (commit_waiting),
        .lo0              (lo0),
        .hi0              (hi0),
        .lo1              (lo1),
        .hi1              (hi1),
        .en0              (en0),
        .en1              (en1),
        .op               (op),
        .skip_en          (skip_en),
        .page_start       (page_start),
        .page_tag         (page_tag),
        .page_sent        (page_sent),
        .load_hold        (load_hold),
        .bist_idle        (bist_idle),
        .bist_start       (bist_start),
        .bist_done        (bist_done),
        .bist_failed      (bist_failed)
    );

    // Close the handshake outputs as soon as a reset asserts
    assign load_credit    = load_credit_q & core_rst_n;
    assign bitmap_valid   = bitmap_valid_q & core_rst_n;
    assign ring_out_valid = ring_out_valid_q & ring_core_rst_n;

    // Leave the chains to the layout flow
    assign scan_out = '0;

endmodule
