// Lane array and mask banks

module scu_lane_array #(
    parameter int LANES      = 64,
    localparam int Parts     = (64 + LANES - 1) / LANES,
    localparam int PartWidth = Parts > 1 ? $clog2(Parts) : 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [511:0]         read_data,
    // A 64-lane tile reads every row whole and has no part to select
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [PartWidth-1:0] update_part [4],
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]           read_column,
    input  logic [3:0]           update_gate,
    input  logic [3:0][3:0]      update_select,
    input  logic [3:0]           update_first,
    input  logic [3:0][3:0]      eval_select,
    input  logic [31:0]          lo0,
    input  logic [31:0]          hi0,
    input  logic [31:0]          lo1,
    input  logic [31:0]          hi1,
    input  logic                 en0,
    input  logic                 en1,
    output logic [3:0]           group_equal,
    output logic [3:0]           final_equal [LANES],
    output logic [3:0]           final_less  [LANES]
);

    // The last group is the short one when LANES is not a multiple of 4
    localparam int GroupLanes    = (LANES + 3) / 4;
    localparam int LastPartLanes = 64 - (Parts - 1) * LANES;

    logic [7:0]              bound_byte [4];
    logic [3:0]              bank_enable;
    logic [3:0]              bank_clk;
    logic [3:0]              bound_enable;
    logic [LANES*8-1:0]      lane_data;
    logic [LANES-1:0]        still_equal;
    logic [4*GroupLanes-1:0] live_equal;

    // Column 0 is the most significant byte
    function automatic logic [7:0] column_byte(input logic [31:0] value, input logic [1:0] column);
        case (column)
            2'd0:    column_byte = value[31:24];
            2'd1:    column_byte = value[23:16];
            2'd2:    column_byte = value[15:8];
            default: column_byte = value[7:0];
        endcase
    endfunction

    // Pick the bound bytes of the column being read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int j = 0; j < 4; j++) begin
                bound_byte[j] <= '0;
            end
        end else begin
            bound_byte[0] <= column_byte(lo0, read_column);
            bound_byte[1] <= column_byte(hi0, read_column);
            bound_byte[2] <= column_byte(lo1, read_column);
            bound_byte[3] <= column_byte(hi1, read_column);
        end
    end

    // Run a bank's clock only while its context updates, and in reset
    for (genvar k = 0; k < 4; k++) begin : g_gate
        assign bank_enable[k] = update_gate[k] | ~rst_n;

        scu_clock_gate u_gate (
            .clk       (clk),
            .enable    (bank_enable[k]),
            .scan_en   (scan_en),
            .gated_clk (bank_clk[k])
        );
    end

    // Leave a disabled predicate's bounds out of the skip test
    assign bound_enable = {en1, en1, en0, en0};

    // Pick the part's bytes of the row
    if (Parts == 1) begin : g_whole
        assign lane_data  = read_data;
        assign live_equal = still_equal;
    end else begin : g_parts
        logic [Parts*LANES*8-1:0] part_data;

        assign part_data = (Parts*LANES*8)'(read_data);

        for (genvar i = 0; i < LANES; i++) begin : g_byte
            localparam int Group = i / GroupLanes;

            assign lane_data[8*i +: 8] = part_data[8*(LANES*update_part[Group] + i) +: 8];

            // Keep lanes that hold no code in the last part out of the skip test
            if (i < LastPartLanes) begin : g_code
                assign live_equal[i] = still_equal[i];
            end else begin : g_spare
                assign live_equal[i] = still_equal[i] & (update_part[Group] != PartWidth'(Parts - 1));
            end
        end

        // Pad the short group
        if (4 * GroupLanes > LANES) begin : g_pad
            assign live_equal[4*GroupLanes-1:LANES] = '0;
        end
    end

    // Feed each lane from its own group's copies of the selects
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        localparam int Group = i / GroupLanes;

        scu_lane u_lane (
            .rst_n          (rst_n),
            .bank_clk       (bank_clk),
            .code_byte      (lane_data[8*i +: 8]),
            .bound_byte     (bound_byte),
            .bound_enable   (bound_enable),
            .update_context (update_select[Group]),
            .first_column   (update_first[Group]),
            .final_context  (eval_select[Group]),
            .still_equal    (still_equal[i]),
            .final_equal    (final_equal[i]),
            .final_less     (final_less[i])
        );
    end

    // Register one equal flag per group of lanes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_equal <= '0;
        end else begin
            for (int g = 0; g < 4; g++) begin
                group_equal[g] <= |live_equal[g*GroupLanes +: GroupLanes];
            end
        end
    end

endmodule
