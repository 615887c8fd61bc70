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
    logic                  peer_stopped;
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

    assign stop         = ~own_rst_n | ~peer_rst_n_sync;
    assign peer_stopped = ~peer_rst_n_sync;

    // Time the own reset until the other side has surely seen it
    // The count restarts while the other domain's reset is seen. That domain
    // stopped when its reset asserted, so this side may clear at once, and the
    // count leaves power-up, where it starts unknown, with a known value.
    always_ff @(posedge clk) begin
        if (!stop || peer_stopped) begin
            held <= '0;
        end else if (held != CountWidth'(CLEAR_DELAY)) begin
            held <= held + 1'b1;
        end
    end

    assign clear = stop & (peer_stopped | (held == CountWidth'(CLEAR_DELAY)));

endmodule
