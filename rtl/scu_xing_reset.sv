// Reset of one side of a clock-domain crossing

module scu_xing_reset #(
    parameter int CLEAR_DELAY = 2
) (
    input  logic clk,
    input  logic own_rst_n,
    input  logic peer_rst_n,
    output logic stop,
    output logic clear
);

    localparam int CountWidth = $clog2(CLEAR_DELAY + 1);

    logic                  peer_rst_n_sync;
    logic [CountWidth-1:0] held;

    // Bring the other domain's reset in on assertion as well as release
    scu_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_peer_sync (
        .clk      (clk),
        .async_in (peer_rst_n),
        .sync_out (peer_rst_n_sync)
    );

    assign stop = ~own_rst_n | ~peer_rst_n_sync;

    // Clear this side only once the other side has surely stopped too
    always_ff @(posedge clk) begin
        if (!stop) begin
            held <= '0;
        end else if (held != CountWidth'(CLEAR_DELAY)) begin
            held <= held + 1'b1;
        end
    end

    assign clear = stop & (held == CountWidth'(CLEAR_DELAY));

endmodule
