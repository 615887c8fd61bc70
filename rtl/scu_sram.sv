// Page buffer SRAM wrapper

module scu_sram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    // Hold the macro idle during shift so scan patterns never write it
    logic ce_func;
    assign ce_func = ce & ~scan_en;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce_func),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
