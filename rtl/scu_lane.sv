// Scan lane

module scu_lane (
    input  logic       rst_n,
    input  logic [3:0] bank_clk,
    input  logic [7:0] code_byte,
    input  logic [7:0] bound_byte [4],
    input  logic [3:0] bound_enable,
    input  logic [3:0] update_context,
    input  logic       first_column,
    input  logic [3:0] final_context,
    output logic       still_equal,
    output logic [3:0] final_equal,
    output logic [3:0] final_less
);

    logic [3:0] bank_equal [4];
    logic [3:0] bank_less  [4];
    logic [3:0] old_equal;
    logic [3:0] old_less;
    logic [3:0] new_equal;
    logic [3:0] new_less;

    // Read the updating context's bank, or a fresh block on column 0
    always_comb begin
        old_equal = '0;
        old_less  = '0;
        for (int k = 0; k < 4; k++) begin
            old_equal = old_equal | (bank_equal[k] & {4{update_context[k]}});
            old_less  = old_less  | (bank_less[k]  & {4{update_context[k]}});
        end
        if (first_column) begin
            old_equal = '1;
            old_less  = '0;
        end
    end

    // Compare the byte with each bound byte
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            new_equal[j] = old_equal[j] & (code_byte == bound_byte[j]);
            new_less[j]  = old_less[j] | (old_equal[j] & (code_byte < bound_byte[j]));
        end
    end

    assign still_equal = |(new_equal & bound_enable);

    // Store into the context's bank; only that bank's clock runs
    for (genvar k = 0; k < 4; k++) begin : g_bank
        logic [3:0] equal_mask;
        logic [3:0] less_mask;

        always_ff @(posedge bank_clk[k]) begin
            if (!rst_n) begin
                equal_mask <= '0;
                less_mask  <= '0;
            end else begin
                equal_mask <= new_equal;
                less_mask  <= new_less;
            end
        end

        assign bank_equal[k] = equal_mask;
        assign bank_less[k]  = less_mask;
    end

    // Select the evaluated context's final masks
    always_comb begin
        final_equal = '0;
        final_less  = '0;
        for (int k = 0; k < 4; k++) begin
            final_equal = final_equal | (bank_equal[k] & {4{final_context[k]}});
            final_less  = final_less  | (bank_less[k]  & {4{final_context[k]}});
        end
    end

endmodule
