// Namchilo-SCU cluster top

module scu_top (
    input  logic         clk,
    input  logic         ring_clk,
    // Each reset also reaches the other domain's crossing units through their own synchronizers
    /* verilator lint_off SYNCASYNCNET */
    input  logic         rst_n,
    input  logic         ring_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    // ingress
    input  logic         ingress_valid,
    output logic         ingress_ready,
    input  logic [511:0] ingress_data,
    // result
    output logic         result_valid,
    input  logic         result_ready,
    output logic [511:0] result_data,
    output logic [15:0]  result_tag,
    output logic [5:0]   result_block,
    output logic [7:0]   result_mask,
    // register ring
    input  logic         ring_in_valid,
    input  logic [47:0]  ring_in_flit,
    output logic         ring_out_valid,
    output logic [47:0]  ring_out_flit,
    // test
    input  logic         test_mode,
    input  logic         scan_en,
    // The scan stitching connects chains 0 to 3 of the top
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [35:0]  scan_out,
    output logic         scan_clk_out
);

    localparam int LandingDepth = 2;
    localparam int PageDepth    = 4;

    logic [3:0]       group_clk;
    logic [3:0]       group_ring_clk;
    logic             core_clk;
    logic             top_ring_clk;
    logic             core_rst_n;
    logic             top_ring_rst_n;

    logic             desc_push;
    logic [36:0]      desc_data;
    logic [2:0]       desc_free;
    logic             desc_stop;
    logic             desc_valid;
    logic [36:0]      desc_head;
    logic             desc_pop;

    logic             page_push;
    logic [15:0]      page_tag;
    logic [7:0]       page_mask;
    logic             page_full;

    logic [7:0]       near_load_valid;
    logic [7:0]       near_load_start;
    logic [511:0]     near_load_data;
    logic [15:0]      near_load_tag;
    logic [12:0]      near_load_count;
    logic [3:0]       far_load_valid;
    logic [3:0]       far_load_start;
    logic [511:0]     far_load_data;
    logic [15:0]      far_load_tag;
    logic [12:0]      far_load_count;
    logic [3:0]       far_load_credit;
    logic [3:0]       far_load_hold;
    logic [3:0]       far_bitmap_valid;
    logic [3:0][63:0] far_bitmap_data;
    logic [3:0][5:0]  far_bitmap_block;
    logic [3:0]       far_bitmap_credit;
    logic [7:0]       hold;

    logic [7:0]       tile_load_credit;
    logic [7:0]       tile_load_hold;
    logic [7:0]       tile_bitmap_valid;
    logic [7:0][63:0] tile_bitmap_data;
    logic [7:0][5:0]  tile_bitmap_block;
    logic [7:0]       merge_bitmap_credit;
    logic [8:0]       ring_valid;
    logic [8:0][47:0] ring_flit;
    logic [7:0][3:0]  tile_scan_in;
    logic [7:0][3:0]  tile_scan_out;
    logic [3:0]       top_chain_end;

    logic [7:0][47:0] count_hold;
    logic             count_request;
    logic             count_acknowledge;

    // Divide the test clock and select each group's clocks
    scu_test_clock u_test_clock (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .group_clk      (group_clk),
        .group_ring_clk (group_ring_clk),
        .scan_clk_out   (scan_clk_out)
    );

    // Clock the top's own registers from group 0
    assign core_clk     = group_clk[0];
    assign top_ring_clk = group_ring_clk[0];

    // Synchronize the resets of both domains
    scu_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    scu_reset_sync u_ring_reset (
        .clk        (top_ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (top_ring_rst_n)
    );

    // Ring node 0
    scu_top_ring u_ring (
        .ring_clk          (top_ring_clk),
        .ring_rst_n        (top_ring_rst_n),
        .rst_n             (rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_flit      (ring_in_flit),
        .ring_out_valid    (ring_out_valid),
        .ring_out_flit     (ring_out_flit),
        .node_valid        (ring_valid[0]),
        .node_flit         (ring_flit[0]),
        .exit_valid        (ring_valid[8]),
        .exit_flit         (ring_flit[8]),
        .desc_push         (desc_push),
        .desc_data         (desc_data),
        .desc_free         (desc_free),
        .desc_stop         (desc_stop),
        .hold              (hold),
        .count_hold        (count_hold),
        .count_request     (count_request),
        .count_acknowledge (count_acknowledge)
    );

    // Descriptor FIFO from the ring to the core
    scu_desc_fifo #(
        .WIDTH (37)
    ) u_desc_fifo (
        .write_clk        (top_ring_clk),
        .write_rst_n      (top_ring_rst_n),
        .write_peer_rst_n (rst_n),
        .push             (desc_push),
        .push_data        (desc_data),
        .free             (desc_free),
        .write_stop       (desc_stop),
        .read_clk         (core_clk),
        .read_rst_n       (core_rst_n),
        .read_peer_rst_n  (ring_rst_n),
        .pop              (desc_pop),
        .head_valid       (desc_valid),
        .head             (desc_head)
    );

    // Distributor and stop A
    scu_distributor u_distributor (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .ingress_valid (ingress_valid),
        .ingress_ready (ingress_ready),
        .ingress_data  (ingress_data),
        .desc_valid    (desc_valid),
        .desc_tag      (desc_head[36:21]),
        .desc_mask     (desc_head[20:13]),
        .desc_count    (desc_head[12:0]),
        .desc_pop      (desc_pop),
        .page_full     (page_full),
        .page_push     (page_push),
        .page_tag      (page_tag),
        .page_mask     (page_mask),
        .credit_in     ({tile_load_credit[7:6], far_load_credit, tile_load_credit[1:0]}),
        .hold_in       ({tile_load_hold[7:6], far_load_hold, tile_load_hold[1:0]}),
        .hold          (hold),
        .load_valid    (near_load_valid),
        .load_start    (near_load_start),
        .load_data     (near_load_data),
        .load_tag      (near_load_tag),
        .load_count    (near_load_count)
    );

    // Stop B for tiles 2 to 5
    scu_spine_stop u_stop_b (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .load_valid_in    (near_load_valid[5:2]),
        .load_start_in    (near_load_start[5:2]),
        .load_data_in     (near_load_data),
        .load_tag_in      (near_load_tag),
        .load_count_in    (near_load_count),
        .load_valid       (far_load_valid),
        .load_start       (far_load_start),
        .load_data        (far_load_data),
        .load_tag         (far_load_tag),
        .load_count       (far_load_count),
        .load_credit_in   (tile_load_credit[5:2]),
        .load_hold_in     (tile_load_hold[5:2]),
        .load_credit      (far_load_credit),
        .load_hold        (far_load_hold),
        .bitmap_valid_in  (tile_bitmap_valid[5:2]),
        .bitmap_data_in   (tile_bitmap_data[5:2]),
        .bitmap_block_in  (tile_bitmap_block[5:2]),
        .bitmap_valid     (far_bitmap_valid),
        .bitmap_data      (far_bitmap_data),
        .bitmap_block     (far_bitmap_block),
        .bitmap_credit_in (merge_bitmap_credit[5:2]),
        .bitmap_credit    (far_bitmap_credit)
    );

    // Merge, result port and match counts
    scu_merge #(
        .LANDING_DEPTH (LandingDepth),
        .PAGE_DEPTH    (PageDepth)
    ) u_merge (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .ring_rst_n        (ring_rst_n),
        .page_push         (page_push),
        .page_tag          (page_tag),
        .page_mask         (page_mask),
        .page_full         (page_full),
        .bitmap_valid      ({tile_bitmap_valid[7:6], far_bitmap_valid, tile_bitmap_valid[1:0]}),
        .bitmap_data       ({tile_bitmap_data[7:6], far_bitmap_data, tile_bitmap_data[1:0]}),
        .bitmap_block      ({tile_bitmap_block[7:6], far_bitmap_block, tile_bitmap_block[1:0]}),
        .bitmap_credit     (merge_bitmap_credit),
        .result_valid      (result_valid),
        .result_ready      (result_ready),
        .result_data       (result_data),
        .result_tag        (result_tag),
        .result_block      (result_block),
        .result_mask       (result_mask),
        .count_hold        (count_hold),
        .count_request     (count_request),
        .count_acknowledge (count_acknowledge)
    );

    // Tile 0, column 0, from stop A
    scu_tile u_tile_0 (
        .clk            (group_clk[0]),
        .ring_clk       (group_ring_clk[0]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (near_load_valid[0]),
        .load_data      (near_load_data),
        .load_start     (near_load_start[0]),
        .load_tag       (near_load_tag),
        .load_count     (near_load_count),
        .load_credit    (tile_load_credit[0]),
        .load_hold      (tile_load_hold[0]),
        .bitmap_valid   (tile_bitmap_valid[0]),
        .bitmap_data    (tile_bitmap_data[0]),
        .bitmap_block   (tile_bitmap_block[0]),
        .bitmap_credit  (merge_bitmap_credit[0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_flit   (ring_flit[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_flit  (ring_flit[1]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[0]),
        .scan_out       (tile_scan_out[0])
    );

    // Tile 1, column 1, from stop A
    scu_tile u_tile_1 (
        .clk            (group_clk[1]),
        .ring_clk       (group_ring_clk[1]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (near_load_valid[1]),
        .load_data      (near_load_data),
        .load_start     (near_load_start[1]),
        .load_tag       (near_load_tag),
        .load_count     (near_load_count),
        .load_credit    (tile_load_credit[1]),
        .load_hold      (tile_load_hold[1]),
        .bitmap_valid   (tile_bitmap_valid[1]),
        .bitmap_data    (tile_bitmap_data[1]),
        .bitmap_block   (tile_bitmap_block[1]),
        .bitmap_credit  (merge_bitmap_credit[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_flit   (ring_flit[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_flit  (ring_flit[2]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[1]),
        .scan_out       (tile_scan_out[1])
    );

    // Tile 2, column 2, through stop B
    scu_tile u_tile_2 (
        .clk            (group_clk[2]),
        .ring_clk       (group_ring_clk[2]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (far_load_valid[0]),
        .load_data      (far_load_data),
        .load_start     (far_load_start[0]),
        .load_tag       (far_load_tag),
        .load_count     (far_load_count),
        .load_credit    (tile_load_credit[2]),
        .load_hold      (tile_load_hold[2]),
        .bitmap_valid   (tile_bitmap_valid[2]),
        .bitmap_data    (tile_bitmap_data[2]),
        .bitmap_block   (tile_bitmap_block[2]),
        .bitmap_credit  (far_bitmap_credit[0]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_flit   (ring_flit[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_flit  (ring_flit[3]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[2]),
        .scan_out       (tile_scan_out[2])
    );

    // Tile 3, column 3, through stop B
    scu_tile u_tile_3 (
        .clk            (group_clk[3]),
        .ring_clk       (group_ring_clk[3]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (far_load_valid[1]),
        .load_data      (far_load_data),
        .load_start     (far_load_start[1]),
        .load_tag       (far_load_tag),
        .load_count     (far_load_count),
        .load_credit    (tile_load_credit[3]),
        .load_hold      (tile_load_hold[3]),
        .bitmap_valid   (tile_bitmap_valid[3]),
        .bitmap_data    (tile_bitmap_data[3]),
        .bitmap_block   (tile_bitmap_block[3]),
        .bitmap_credit  (far_bitmap_credit[1]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_flit   (ring_flit[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_flit  (ring_flit[4]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[3]),
        .scan_out       (tile_scan_out[3])
    );

    // Tile 4, column 3, through stop B
    scu_tile u_tile_4 (
        .clk            (group_clk[3]),
        .ring_clk       (group_ring_clk[3]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (far_load_valid[2]),
        .load_data      (far_load_data),
        .load_start     (far_load_start[2]),
        .load_tag       (far_load_tag),
        .load_count     (far_load_count),
        .load_credit    (tile_load_credit[4]),
        .load_hold      (tile_load_hold[4]),
        .bitmap_valid   (tile_bitmap_valid[4]),
        .bitmap_data    (tile_bitmap_data[4]),
        .bitmap_block   (tile_bitmap_block[4]),
        .bitmap_credit  (far_bitmap_credit[2]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_flit   (ring_flit[4]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_flit  (ring_flit[5]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[4]),
        .scan_out       (tile_scan_out[4])
    );

    // Tile 5, column 2, through stop B
    scu_tile u_tile_5 (
        .clk            (group_clk[2]),
        .ring_clk       (group_ring_clk[2]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (far_load_valid[3]),
        .load_data      (far_load_data),
        .load_start     (far_load_start[3]),
        .load_tag       (far_load_tag),
        .load_count     (far_load_count),
        .load_credit    (tile_load_credit[5]),
        .load_hold      (tile_load_hold[5]),
        .bitmap_valid   (tile_bitmap_valid[5]),
        .bitmap_data    (tile_bitmap_data[5]),
        .bitmap_block   (tile_bitmap_block[5]),
        .bitmap_credit  (far_bitmap_credit[3]),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_flit   (ring_flit[5]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_flit  (ring_flit[6]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[5]),
        .scan_out       (tile_scan_out[5])
    );

    // Tile 6, column 1, from stop A
    scu_tile u_tile_6 (
        .clk            (group_clk[1]),
        .ring_clk       (group_ring_clk[1]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (near_load_valid[6]),
        .load_data      (near_load_data),
        .load_start     (near_load_start[6]),
        .load_tag       (near_load_tag),
        .load_count     (near_load_count),
        .load_credit    (tile_load_credit[6]),
        .load_hold      (tile_load_hold[6]),
        .bitmap_valid   (tile_bitmap_valid[6]),
        .bitmap_data    (tile_bitmap_data[6]),
        .bitmap_block   (tile_bitmap_block[6]),
        .bitmap_credit  (merge_bitmap_credit[6]),
        .ring_in_valid  (ring_valid[6]),
        .ring_in_flit   (ring_flit[6]),
        .ring_out_valid (ring_valid[7]),
        .ring_out_flit  (ring_flit[7]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[6]),
        .scan_out       (tile_scan_out[6])
    );

    // Tile 7, column 0, from stop A
    scu_tile u_tile_7 (
        .clk            (group_clk[0]),
        .ring_clk       (group_ring_clk[0]),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .load_valid     (near_load_valid[7]),
        .load_data      (near_load_data),
        .load_start     (near_load_start[7]),
        .load_tag       (near_load_tag),
        .load_count     (near_load_count),
        .load_credit    (tile_load_credit[7]),
        .load_hold      (tile_load_hold[7]),
        .bitmap_valid   (tile_bitmap_valid[7]),
        .bitmap_data    (tile_bitmap_data[7]),
        .bitmap_block   (tile_bitmap_block[7]),
        .bitmap_credit  (merge_bitmap_credit[7]),
        .ring_in_valid  (ring_valid[7]),
        .ring_in_flit   (ring_flit[7]),
        .ring_out_valid (ring_valid[8]),
        .ring_out_flit  (ring_flit[8]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[7]),
        .scan_out       (tile_scan_out[7])
    );

    // Pass the tiles' chains only in shift mode
    assign tile_scan_in   = scan_in[35:4] & {32{scan_en}};
    assign scan_out[35:4] = tile_scan_out & {32{scan_en}};

    // Gate the ends of the top's own chains
    // The chain ends are tied low until the layout's stitch drives pin A1 of
    // each gate, so the gates are kit cells that synthesis keeps. The AND-OR
    // cell with its second pair low serves as the AND.
    assign top_chain_end = '0;

    for (genvar k = 0; k < 4; k++) begin : gen_top_chain
        AO22x2_ASAP7_75t_R u_scan_out_gate (
            .A1 (top_chain_end[k]),
            .A2 (scan_en),
            .B1 (1'b0),
            .B2 (1'b0),
            .Y  (scan_out[k])
        );
    end

endmodule
