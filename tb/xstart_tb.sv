// Control outputs after reset from an unknown start

module xstart_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD_NS = 0.6667;
    localparam real RING_PERIOD_NS = 8.0;
    localparam real RING_OFFSET_NS = 3.3;
    localparam real RESET_NS       = 64.0;
    localparam int  SETTLE_EDGES   = 3;
    localparam int  IDLE_CYCLES    = 400;
    localparam int  RING_TIMEOUT   = 200;
    localparam int  MAX_ERRORS     = 20;

    // Ports
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         ingress_valid = 1'b0;
    logic         ingress_ready;
    logic [511:0] ingress_data = '0;
    logic         result_valid;
    logic         result_ready = 1'b1;
    logic [511:0] result_data;
    logic [15:0]  result_tag;
    logic [5:0]   result_block;
    logic [7:0]   result_mask;
    logic         ring_in_valid = 1'b0;
    logic [47:0]  ring_in_flit = '0;
    logic         ring_out_valid;
    logic [47:0]  ring_out_flit;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [35:0]  scan_in = '0;
    logic [35:0]  scan_out;
    logic         scan_clk_out;

    scu_top dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .ingress_valid  (ingress_valid),
        .ingress_ready  (ingress_ready),
        .ingress_data   (ingress_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_data    (result_data),
        .result_tag     (result_tag),
        .result_block   (result_block),
        .result_mask    (result_mask),
        .ring_in_valid  (ring_in_valid),
        .ring_in_flit   (ring_in_flit),
        .ring_out_valid (ring_out_valid),
        .ring_out_flit  (ring_out_flit),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_clk_out   (scan_clk_out)
    );

    int errors = 0;
    int checks = 0;
    int reads = 0;
    bit checking = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // Clocks
    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #(RING_OFFSET_NS);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    end

    // Check the control outputs between core clock edges
    always @(negedge clk) begin
        if (checking) begin
            checks++;
            if ($isunknown(ingress_ready)) begin
                fail($sformatf("ingress_ready is %b", ingress_ready));
            end
            if ($isunknown(result_valid)) begin
                fail($sformatf("result_valid is %b", result_valid));
            end
            if ($isunknown(ring_out_valid)) begin
                fail($sformatf("ring_out_valid is %b", ring_out_valid));
            end
            if ($isunknown(scan_clk_out)) begin
                fail($sformatf("scan_clk_out is %b", scan_clk_out));
            end
            if ($isunknown(scan_out)) begin
                fail($sformatf("scan_out is %h", scan_out));
            end
        end
    end

    // Read one register over the ring and check the response is known
    // The serving node answers with the hop count it received, which is 0.
    task automatic ring_read(int hop, logic [7:0] address, output logic [31:0] data);
        int waited;
        reads++;
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_flit  <= {1'b0, 1'b0, 6'(hop), address, 32'd0};
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_flit  <= '0;
        waited = 0;
        data = 'x;
        while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
            @(posedge ring_clk);
            #(0.1);
            waited++;
        end
        if (ring_out_valid !== 1'b1) begin
            fail($sformatf("no response to a read of node %0d address %02h", hop, address));
        end else if ($isunknown(ring_out_flit)) begin
            fail($sformatf("read of node %0d address %02h returned %012h", hop, address, ring_out_flit));
        end else if (ring_out_flit[47] !== 1'b1 || ring_out_flit[45:40] !== 6'd0 || ring_out_flit[39:32] !== address) begin
            fail($sformatf("read of node %0d address %02h returned flit %012h", hop, address, ring_out_flit));
        end else begin
            data = ring_out_flit[31:0];
        end
        @(posedge ring_clk);
    endtask

    // Apply both resets from the unknown start, then run idle and read the ring
    initial begin
        logic [31:0] value;

        $display("xstart: both resets low for %0.1f ns from an unknown start", RESET_NS);
        #(RESET_NS);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        $display("xstart: resets released at %0.3f ns", $realtime);

        repeat (SETTLE_EDGES) @(posedge clk);
        checking = 1'b1;
        $display("xstart: checking control outputs from clk edge %0d at %0.3f ns", SETTLE_EDGES, $realtime);

        repeat (IDLE_CYCLES) @(posedge clk);
        $display("xstart: %0d idle core cycles done", IDLE_CYCLES);

        // Wait out the ring edges whose flits may be dropped after the reset
        repeat (4) @(posedge ring_clk);

        ring_read(0, 8'h00, value);
        if (value !== 32'h5343_5501) begin
            fail($sformatf("ID reads %h", value));
        end
        ring_read(0, 8'h0C, value);
        ring_read(0, 8'h10, value);
        ring_read(0, 8'h20, value);
        ring_read(0, 8'h24, value);
        for (int tile = 0; tile < 8; tile++) begin
            ring_read(tile + 1, 8'h18, value);
            ring_read(tile + 1, 8'h20, value);
        end
        $display("xstart: %0d ring reads done", reads);

        repeat (20) @(posedge clk);
        checking = 1'b0;
        $display("xstart: %0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > IDLE_CYCLES) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
