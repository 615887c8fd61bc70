// Simulation model of the 256x128 SRAM macro

// Stuck bits for fault tests
// A bench names a tile, a macro of that tile in enrolment order and a row;
// reads of that row then return the stuck bits. With fault_tile at -1, which
// is the default, every macro behaves as a plain memory.
package fakeram_fault_pkg;

    int         fault_tile  = -1;
    int         fault_macro = 0;
    int         fault_row   = 0;
    bit [127:0] fault_mask  = '0;
    bit [127:0] fault_value = '0;

    int         enrolled[8] = '{default: 0};
    string      macro_name[8][16];

    function automatic int enroll(int tile, string name);
        int index;
        if (tile < 0 || tile > 7) begin
            return -1;
        end
        index = enrolled[tile];
        if (index < 16) begin
            macro_name[tile][index] = name;
        end
        enrolled[tile]++;
        return index;
    endfunction

endpackage

module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] mem [256];

    // Find the tile from the instance path (u_tile_N), -1 outside a tile
    int tile_number  = -1;
    int macro_number = -1;

    initial begin : enrol
        string path;
        path = $sformatf("%m");
        for (int i = 0; i + 7 < path.len(); i++) begin
            if (path.substr(i, i + 6) == "u_tile_" && path[i + 7] >= 8'h30 && path[i + 7] <= 8'h37) begin
                tile_number = int'(path[i + 7]) - 8'h30;
            end
        end
        macro_number = fakeram_fault_pkg::enroll(tile_number, path);
    end

    function automatic logic [127:0] read_row(logic [7:0] row);
        if (tile_number >= 0 && fakeram_fault_pkg::fault_tile == tile_number &&
            fakeram_fault_pkg::fault_macro == macro_number && fakeram_fault_pkg::fault_row == int'(row)) begin
            return (mem[row] & ~fakeram_fault_pkg::fault_mask) | (fakeram_fault_pkg::fault_value & fakeram_fault_pkg::fault_mask);
        end
        return mem[row];
    endfunction

    // Write replaces the row; a read returns the row as it was before the edge
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= read_row(addr_in);
        end
    end

endmodule
