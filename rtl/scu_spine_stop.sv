// Spine stop B for the tiles of columns 2 and 3

module scu_spine_stop (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    // load links from stop A
    input  logic [3:0]       load_valid_in,
    input  logic [3:0]       load_start_in,
    input  logic [511:0]     load_data_in,
    input  logic [15:0]      load_tag_in,
    input  logic [12:0]      load_count_in,
    // load links to the tiles
    output logic [3:0]       load_valid,
    output logic [3:0]       load_start,
    output logic [511:0]     load_data,
    output logic [15:0]      load_tag,
    output logic [12:0]      load_count,
    // credits and holds from the tiles, and on to stop A
    input  logic [3:0]       load_credit_in,
    input  logic [3:0]       load_hold_in,
    output logic [3:0]       load_credit,
    output logic [3:0]       load_hold,
    // bitmap links from the tiles, and on to the merge
    input  logic [3:0]       bitmap_valid_in,
    input  logic [3:0][63:0] bitmap_data_in,
    input  logic [3:0][5:0]  bitmap_block_in,
    output logic [3:0]       bitmap_valid,
    output logic [3:0][63:0] bitmap_data,
    output logic [3:0][5:0]  bitmap_block,
    // bitmap credits from the merge, and on to the tiles
    input  logic [3:0]       bitmap_credit_in,
    output logic [3:0]       bitmap_credit
);

    logic             rst_n_q;
    logic [3:0]       load_valid_q;
    logic [3:0]       load_start_q;
    logic [3:0]       bitmap_credit_q;

    // Copy the core reset at the stop
    // The synchronized reset reaches the stop from the spine's west end, too far
    // for one cycle with the stop's whole fanout behind it, so the stop's own
    // registers take it from this copy and leave reset one cycle later.
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // Stage the load links towards the tiles
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            load_valid_q <= '0;
            load_start_q <= '0;
            load_data    <= '0;
            load_tag     <= '0;
            load_count   <= '0;
        end else begin
            load_valid_q <= load_valid_in;
            load_start_q <= load_start_in;
            load_data    <= load_data_in;
            load_tag     <= load_tag_in;
            load_count   <= load_count_in;
        end
    end

    // Stage the returns from the tiles
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            load_credit     <= '0;
            load_hold       <= '0;
            bitmap_valid    <= '0;
            bitmap_data     <= '0;
            bitmap_block    <= '0;
            bitmap_credit_q <= '0;
        end else begin
            load_credit     <= load_credit_in;
            load_hold       <= load_hold_in;
            bitmap_valid    <= bitmap_valid_in;
            bitmap_data     <= bitmap_data_in;
            bitmap_block    <= bitmap_block_in;
            bitmap_credit_q <= bitmap_credit_in;
        end
    end

    // Close the tile handshakes as soon as the reset asserts
    // The gates take the synchronizer's output itself, so they close in the
    // cycle in which rst_n falls. Its release reaches them while the link
    // registers are still held by rst_n_q, so the constraints give that path
    // two cycles.
    assign load_valid    = load_valid_q & {4{rst_n}};
    assign load_start    = load_start_q & {4{rst_n}};
    assign bitmap_credit = bitmap_credit_q & {4{rst_n}};

    // Check the two-cycle release: in the cycle after the synchronizer lets go,
    // the gates' register inputs are still low
    // It holds in functional mode only, as in the distributor.
    always_ff @(posedge clk) begin
        if (rst_n && !rst_n_q && !test_mode) begin
            assert ((load_valid_q | load_start_q | bitmap_credit_q) == 4'b0000);
        end
    end

endmodule
