// Traceback walkers

module spo_traceback #(
    parameter int ENGINES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [8:0]   group_length,
    input  logic         bank,
    input  logic [143:0] lengths,
    input  logic [47:0]  final_states,
    output logic         done,
    output logic         busy,
    output logic         read_enable,
    output logic         read_bank,
    output logic [7:0]   read_address,
    input  logic [127:0] read_data,
    output logic         dec_write,
    output logic         dec_write_bank,
    output logic [7:0]   dec_write_address,
    output logic [63:0]  dec_write_data
);

    localparam int CUS         = 2 * ENGINES;
    localparam int PERIOD      = 16 + CUS;
    localparam int PHASE_WIDTH = 5;

    // Latch the group
    logic [CUS-1:0][8:0] length;
    logic                group_bank;
    logic [3:0]          top_block;

    assign top_block = 4'((group_length - 9'd1) >> 4);

    always_ff @(posedge clk) begin
        if (start) begin
            group_bank <= bank;
            for (int c = 0; c < CUS; c++) begin
                length[c] <= lengths[9*c +: 9];
            end
        end
    end

    assign read_bank      = group_bank;
    assign dec_write_bank = group_bank;

    // Sequence the reads
    // Each block of sixteen reads is followed by a pause for the block's
    // write-out. The next reads resume two cycles before the pause ends,
    // which hides the store's read latency.
    logic                   reading;
    logic [PHASE_WIDTH-1:0] phase;
    logic [PHASE_WIDTH-1:0] phase_next;

    assign phase_next = (phase == PHASE_WIDTH'(PERIOD - 1)) ? '0 : phase + 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            read_enable  <= 1'b0;
            read_address <= '0;
            phase        <= '0;
        end else if (start) begin
            reading      <= 1'b1;
            read_enable  <= 1'b1;
            read_address <= {top_block, 4'hF};
            phase        <= '0;
        end else if (reading) begin
            phase <= phase_next;
            if (read_enable) begin
                read_address <= read_address - 8'd1;
            end
            if (read_enable && read_address == 8'd0) begin
                reading     <= 1'b0;
                read_enable <= 1'b0;
            end else begin
                read_enable <= (phase_next < PHASE_WIDTH'(16));
            end
        end
    end

    // Carry the position to the step
    logic       fetch_valid;
    logic       step_valid;
    logic [7:0] fetch_position;
    logic [7:0] step_position;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            step_valid  <= 1'b0;
        end else begin
            fetch_valid <= read_enable;
            step_valid  <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_position <= read_address;
        step_position  <= fetch_position;
    end

    // Write out each block
    logic       draining;
    logic       draining_next;
    logic       block_end;
    logic       drain_end;
    logic       group_end;
    logic [3:0] drain_cu;
    logic [3:0] drain_block;

    assign block_end = step_valid && step_position[3:0] == 4'd0;
    assign drain_end = draining && drain_cu == 4'(CUS - 1);
    assign group_end = drain_end && drain_block == 4'd0;

    always_comb begin
        draining_next = draining;
        if (block_end) begin
            draining_next = 1'b1;
        end else if (drain_end) begin
            draining_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            draining <= 1'b0;
            drain_cu <= '0;
            done     <= 1'b0;
            busy     <= 1'b0;
        end else begin
            draining <= draining_next;
            done     <= group_end;
            if (draining) begin
                drain_cu <= drain_cu + 4'd1;
            end else begin
                drain_cu <= '0;
            end
            if (start) begin
                busy <= 1'b1;
            end else if (group_end) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (block_end) begin
            drain_block <= step_position[7:4];
        end
    end

    assign dec_write         = draining;
    assign dec_write_address = {drain_cu, drain_block};

    // Gate the shift registers
    logic shift_enable;

    always_ff @(posedge clk) begin
        shift_enable <= ~rst_n | fetch_valid | draining_next;
    end

    // Step the walkers
    logic [63:0] beat_out [CUS];

    for (genvar c = 0; c < CUS; c++) begin : g_walker
        logic [7:0]  decision;
        logic [2:0]  state;
        logic        active;
        logic [3:0]  flags;
        logic        continued;
        logic [3:0]  nibble;
        logic        shift_clk;
        logic [63:0] beat;

        assign decision = read_data[8*c +: 8];
        assign active   = {1'b0, step_position} < length[c];

        assign flags     = decision[6:3];
        assign continued = state != 3'd0 && state <= 3'd4 && flags[2'(state - 3'd1)];

        assign nibble = active ? {state != 3'd0 && !continued, state} : 4'd0;

        // Follow the path
        always_ff @(posedge clk) begin
            if (start) begin
                state <= final_states[3*c +: 3];
            end else if (step_valid && active && !continued) begin
                state <= decision[2:0];
            end
        end

        spo_clock_gate u_gate (
            .clk         (clk),
            .enable      (shift_enable),
            .test_enable (scan_en),
            .gated_clk   (shift_clk)
        );

        // Shift in or pass down
        always_ff @(posedge shift_clk) begin
            if (step_valid) begin
                beat <= {beat[59:0], nibble};
            end else if (c == CUS - 1) begin
                beat <= '0;
            end else begin
                beat <= beat_out[(c + 1) % CUS];
            end
        end

        assign beat_out[c] = beat;
    end

    assign dec_write_data = beat_out[0];

endmodule
