// March C- engine for the page buffers

module scu_bist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         drain_idle,
    input  logic [511:0] read_data,
    output logic         idle,
    output logic         load_hold,
    output logic         marching,
    output logic         bist_active,
    output logic         bist_read,
    output logic         bist_write,
    output logic         bist_buffer,
    output logic [7:0]   bist_row,
    output logic         bist_data,
    output logic         done,
    output logic         failed
);

    typedef enum logic [2:0] {
        StateIdle,
        StateWait,
        StateDrain,
        StateMarch,
        StateFlush
    } state_t;

    state_t     state;
    logic [3:0] counter;
    logic [2:0] element;
    logic       write_phase;
    logic       check_valid [2];
    logic       check_value [2];

    // Decode the march element
    logic element_down;
    logic element_has_read;
    logic element_has_write;
    logic element_read_value;
    logic element_last_row;
    logic next_down;

    assign element_down       = (element == 3'd3) | (element == 3'd4);
    assign element_has_read   = element != 3'd0;
    assign element_has_write  = element != 3'd5;
    assign element_read_value = (element == 3'd2) | (element == 3'd4);
    assign element_last_row   = element_down ? (bist_row == 8'd0) : (bist_row == 8'd255);
    assign next_down          = (element == 3'd2) | (element == 3'd3);

    assign idle        = state == StateIdle;
    assign bist_active = state == StateMarch;
    assign marching    = (state == StateMarch) | (state == StateFlush);
    assign bist_read   = bist_active & ~write_phase;
    assign bist_write  = bist_active & write_phase;
    assign bist_data   = (element == 3'd1) | (element == 3'd3);

    // Sequence hold, drain, march and flush
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= StateIdle;
            counter     <= '0;
            element     <= '0;
            write_phase <= 1'b0;
            bist_buffer <= 1'b0;
            bist_row    <= '0;
            load_hold   <= 1'b0;
            done        <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                StateIdle: begin
                    if (start) begin
                        state     <= StateWait;
                        counter   <= 4'd15;
                        load_hold <= 1'b1;
                    end
                end
                StateWait: begin
                    counter <= counter - 4'd1;
                    if (counter == 4'd0) begin
                        state <= StateDrain;
                    end
                end
                StateDrain: begin
                    if (drain_idle) begin
                        state       <= StateMarch;
                        element     <= 3'd0;
                        write_phase <= 1'b1;
                        bist_buffer <= 1'b0;
                        bist_row    <= 8'd0;
                    end
                end
                StateMarch: begin
                    if (!write_phase && element_has_write) begin
                        write_phase <= 1'b1;
                    end else if (!element_last_row) begin
                        bist_row    <= element_down ? bist_row - 8'd1 : bist_row + 8'd1;
                        write_phase <= ~element_has_read;
                    end else if (element != 3'd5) begin
                        element     <= element + 3'd1;
                        bist_row    <= next_down ? 8'd255 : 8'd0;
                        write_phase <= 1'b0;
                    end else if (!bist_buffer) begin
                        element     <= 3'd0;
                        bist_buffer <= 1'b1;
                        bist_row    <= 8'd0;
                        write_phase <= 1'b1;
                    end else begin
                        state   <= StateFlush;
                        counter <= 4'd2;
                    end
                end
                StateFlush: begin
                    counter <= counter - 4'd1;
                    if (counter == 4'd0) begin
                        state     <= StateIdle;
                        load_hold <= 1'b0;
                        done      <= 1'b1;
                    end
                end
                default: begin
                    state <= StateIdle;
                end
            endcase
        end
    end

    // Compare each read two cycles later, once it sits in the read data register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid[0] <= 1'b0;
            check_valid[1] <= 1'b0;
            check_value[0] <= 1'b0;
            check_value[1] <= 1'b0;
            failed         <= 1'b0;
        end else begin
            check_valid[0] <= bist_read;
            check_value[0] <= element_read_value;
            check_valid[1] <= check_valid[0];
            check_value[1] <= check_value[0];
            if (start && idle) begin
                failed <= 1'b0;
            end else if (check_valid[1] && (read_data != {512{check_value[1]}})) begin
                failed <= 1'b1;
            end
        end
    end

endmodule
