// Shift clock phases and group clock selects

module scu_test_clock (
    input  logic       clk,
    input  logic       ring_clk,
    input  logic       rst_n,
    input  logic       test_mode,
    output logic [3:0] group_clk,
    output logic [3:0] group_ring_clk,
    output logic       scan_clk_out
);

    logic [1:0] johnson;
    logic [3:0] phase;

    // Count 00, 01, 11, 10, held at zero outside shift mode
    // The counter takes rst_n without a synchronizer. A reset synchronizer passes
    // the reset straight through in shift mode, the only mode in which the counter
    // runs, so the tester releases rst_n against clk and knows every phase.
    always_ff @(posedge clk) begin
        if (!rst_n || !test_mode) begin
            johnson <= 2'b00;
        end else begin
            johnson <= {johnson[0], ~johnson[1]};
        end
    end

    // Take the four phases, a quarter period apart
    assign phase[0] = johnson[0];
    assign phase[1] = johnson[1];
    assign phase[2] = ~johnson[0];
    assign phase[3] = ~johnson[1];

    // Hold scan_clk_out low outside shift mode
    assign scan_clk_out = phase[0] & test_mode;

    // Select each group's core and ring clocks
    for (genvar g = 0; g < 4; g++) begin : gen_group
        scu_clock_mux u_core_mux (
            .clk_func  (clk),
            .clk_test  (phase[g]),
            .test_mode (test_mode),
            .clk_out   (group_clk[g])
        );

        scu_clock_mux u_ring_mux (
            .clk_func  (ring_clk),
            .clk_test  (phase[g]),
            .test_mode (test_mode),
            .clk_out   (group_ring_clk[g])
        );
    end

endmodule
