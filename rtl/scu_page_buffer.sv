// Page buffers and read data register

module scu_page_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // tile load ports
    input  logic         load_valid_in,
    input  logic [511:0] load_data_in,
    input  logic         load_start_in,
    input  logic [15:0]  load_tag_in,
    input  logic [12:0]  load_count_in,
    // load register towards the address generator
    output logic         load_start,
    output logic [15:0]  load_tag,
    output logic [12:0]  load_count,
    output logic         write_last,
    output logic         write_buffer,
    // scan read port
    input  logic         read_valid,
    input  logic         read_buffer,
    input  logic [7:0]   read_row,
    input  logic [1:0]   read_pending,
    // BIST port
    input  logic         bist_active,
    input  logic         bist_read,
    input  logic         bist_write,
    input  logic         bist_buffer,
    input  logic [7:0]   bist_row,
    input  logic         bist_data,
    // read data register
    output logic [511:0] read_data
);

    logic         load_valid;
    logic [511:0] load_data;
    logic [7:0]   write_row;
    logic         write_pointer;

    logic [1:0]   load_write;
    logic [1:0]   write_enable;
    logic [1:0]   read_enable;
    logic [7:0]   macro_row [2];
    logic [511:0] write_data;
    logic [511:0] macro_data [2];
    logic         read_taken;
    logic         read_select;

    // Register the load ports
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_data  <= '0;
            load_start <= 1'b0;
            load_tag   <= '0;
            load_count <= '0;
        end else begin
            load_valid <= load_valid_in;
            load_data  <= load_data_in;
            load_start <= load_start_in;
            load_tag   <= load_tag_in;
            load_count <= load_count_in;
        end
    end

    // Step through the page's rows, and to the other buffer after row 255
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_row     <= '0;
            write_pointer <= 1'b0;
        end else if (load_valid) begin
            write_row <= write_row + 8'd1;
            if (write_row == 8'd255) begin
                write_pointer <= ~write_pointer;
            end
        end
    end

    assign write_last   = load_valid & (write_row == 8'd255);
    assign write_buffer = write_pointer;
    assign write_data   = bist_active ? {512{bist_data}} : load_data;

    // Drive each buffer's four macros
    for (genvar b = 0; b < 2; b++) begin : g_buffer
        assign load_write[b]   = load_valid & (write_pointer == 1'(b));
        assign write_enable[b] = load_write[b] | (bist_write & (bist_buffer == 1'(b)));
        assign read_enable[b]  = (read_valid & (read_buffer == 1'(b))) | (bist_read & (bist_buffer == 1'(b)));

        always_comb begin
            if (bist_active) begin
                macro_row[b] = bist_row;
            end else if (write_enable[b]) begin
                macro_row[b] = write_row;
            end else begin
                macro_row[b] = read_row;
            end
        end

        for (genvar j = 0; j < 4; j++) begin : g_macro
            scu_sram u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (write_enable[b] | read_enable[b]),
                .we      (write_enable[b]),
                .addr    (macro_row[b]),
                .wdata   (write_data[128*j +: 128]),
                .rdata   (macro_data[b][128*j +: 128])
            );
        end

        // A single-port macro takes either a read or a write in one cycle
        // Both checks are off during shift, in which every register holds chain
        // data and the macros are held idle.
        assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(read_enable[b] && write_enable[b]));

        // A page must never be overwritten while it still has a read to issue
        assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(load_write[b] && read_pending[b]));
    end

    // Capture the row in the cycle after its read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_taken  <= 1'b0;
            read_select <= 1'b0;
        end else begin
            read_taken  <= |read_enable;
            read_select <= read_enable[1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (read_taken) begin
            read_data <= read_select ? macro_data[1] : macro_data[0];
        end
    end

endmodule
