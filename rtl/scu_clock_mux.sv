// Static clock select wrapper

module scu_clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic test_mode,
    output logic clk_out
);

    logic func_select;

    // Select is static in each mode, so a plain AND-OR cell is glitch free here
    INVx2_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (func_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (func_select),
        .B1 (clk_test),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
