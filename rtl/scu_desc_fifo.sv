// Descriptor FIFO from the ring clock to the core clock

module scu_desc_fifo #(
    parameter int WIDTH = 37
) (
    // write side (ring clock)
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_peer_rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic [2:0]       free,
    output logic             write_stop,
    // read side (core clock)
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_peer_rst_n,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head
);

    localparam int Depth = 4;

    logic             write_clear;
    logic             read_stop;
    logic             read_clear;
    logic [2:0]       write_binary;
    logic [2:0]       write_gray;
    logic [2:0]       read_binary;
    logic [2:0]       read_gray;
    logic [2:0]       read_gray_sync;
    logic [2:0]       write_gray_sync;
    logic [2:0]       read_binary_sync;
    logic [2:0]       used;
    logic             write_enable;
    logic [WIDTH-1:0] entry [Depth];

    // Stop and clear each side on either reset
    scu_xing_reset #(
        .CLEAR_DELAY (2)
    ) u_write_reset (
        .clk        (write_clk),
        .own_rst_n  (write_rst_n),
        .peer_rst_n (write_peer_rst_n),
        .stop       (write_stop),
        .clear      (write_clear)
    );

    scu_xing_reset #(
        .CLEAR_DELAY (48)
    ) u_read_reset (
        .clk        (read_clk),
        .own_rst_n  (read_rst_n),
        .peer_rst_n (read_peer_rst_n),
        .stop       (read_stop),
        .clear      (read_clear)
    );

    // Pass the Gray pointers across
    scu_sync #(
        .WIDTH  (3),
        .STAGES (2)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    scu_sync #(
        .WIDTH  (3),
        .STAGES (2)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    // Count the used entries on the write side
    assign read_binary_sync = {read_gray_sync[2],
                               read_gray_sync[2] ^ read_gray_sync[1],
                               read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0]};
    assign used  = write_binary - read_binary_sync;
    assign free  = write_stop ? 3'd0 : 3'(Depth) - used;

    assign write_enable = push & ~write_stop & (used != 3'(Depth));

    // Write an entry and advance the write pointer
    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
            for (int i = 0; i < Depth; i++) begin
                entry[i] <= '0;
            end
        end else if (write_enable) begin
            entry[write_binary[1:0]] <= push_data;
            write_binary <= write_binary + 3'd1;
            write_gray   <= (write_binary + 3'd1) ^ ((write_binary + 3'd1) >> 1);
        end
    end

    // Read the head and advance the read pointer
    assign head_valid = ~read_stop & (read_gray != write_gray_sync);
    assign head       = entry[read_binary[1:0]];

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (pop && head_valid) begin
            read_binary <= read_binary + 3'd1;
            read_gray   <= (read_binary + 3'd1) ^ ((read_binary + 3'd1) >> 1);
        end
    end

endmodule
