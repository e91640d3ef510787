// Output packer

module spo_output_packer #(
    parameter int ENGINES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  rst_n_port,
    input  logic                  scan_en,
    input  logic                  header_write,
    input  logic [1:0]            header_write_bank,
    input  logic [15:0]           header_group,
    input  logic [4:0]            header_count,
    input  logic [143:0]          header_lengths,
    input  logic [ENGINES-1:0]    final_valid_even,
    input  logic [ENGINES-1:0]    final_valid_odd,
    input  logic [ENGINES*20-1:0] final_cost_even,
    input  logic [ENGINES*20-1:0] final_cost_odd,
    input  logic [ENGINES*3-1:0]  final_state_even,
    input  logic [ENGINES*3-1:0]  final_state_odd,
    input  logic [ENGINES*2-1:0]  final_header_bank,
    input  logic [1:0]            view_bank,
    output logic [143:0]          view_lengths,
    output logic [47:0]           view_states,
    input  logic                  dec_write,
    input  logic                  dec_write_bank,
    input  logic [7:0]            dec_write_address,
    input  logic [63:0]           dec_write_data,
    input  logic                  send_start,
    input  logic [1:0]            send_header_bank,
    input  logic                  send_dec_bank,
    output logic                  send_busy,
    output logic                  group_sent,
    output logic                  dec_valid,
    input  logic                  dec_ready,
    output logic [63:0]           dec_data,
    output logic                  dec_last,
    output logic                  cu_sent,
    output logic                  out_stall
);

    localparam int CUS     = 2 * ENGINES;
    localparam int BANKS   = 3;
    localparam int CREDITS = 4;

    // Write the header banks
    logic [15:0]  bank_group   [BANKS];
    logic [4:0]   bank_count   [BANKS];
    logic [143:0] bank_lengths [BANKS];
    logic [19:0]  bank_cost    [BANKS][CUS];
    logic [2:0]   bank_state   [BANKS][CUS];

    for (genvar h = 0; h < BANKS; h++) begin : g_bank
        always_ff @(posedge clk) begin
            if (header_write && header_write_bank == 2'(h)) begin
                bank_group[h]   <= header_group;
                bank_count[h]   <= header_count;
                bank_lengths[h] <= header_lengths;
            end
        end

        for (genvar e = 0; e < ENGINES; e++) begin : g_final
            always_ff @(posedge clk) begin
                if (final_valid_even[e] && final_header_bank[2*e +: 2] == 2'(h)) begin
                    bank_cost[h][2*e]  <= final_cost_even[20*e +: 20];
                    bank_state[h][2*e] <= final_state_even[3*e +: 3];
                end
                if (final_valid_odd[e] && final_header_bank[2*e +: 2] == 2'(h)) begin
                    bank_cost[h][2*e+1]  <= final_cost_odd[20*e +: 20];
                    bank_state[h][2*e+1] <= final_state_odd[3*e +: 3];
                end
            end
        end
    end

    // Show a bank to the traceback
    logic [1:0] view_index;

    assign view_index = (view_bank < 2'(BANKS)) ? view_bank : 2'd0;

    always_comb begin
        view_lengths = bank_lengths[view_index];
        view_states  = '0;
        for (int c = 0; c < CUS; c++) begin
            view_states[3*c +: 3] = bank_state[view_index][c];
        end
    end

    // Track beats in flight
    logic       p1_valid;
    logic       p2_valid;
    logic       taken;
    logic       taken_held;
    logic [2:0] credits;
    logic       issue;

    // Sequence the send
    logic       sending;
    logic       sending_next;
    logic [1:0] header_bank;
    logic       decision_bank;
    logic [3:0] last_cu;
    logic [3:0] cu;
    logic [3:0] block;
    logic [3:0] last_block;
    logic       header_due;
    logic [8:0] cu_length;
    logic [1:0] start_index;
    logic       cu_done;
    logic       group_done;

    assign start_index = (send_header_bank < 2'(BANKS)) ? send_header_bank : 2'd0;
    assign cu_length   = bank_lengths[header_bank][9*cu +: 9];
    assign issue       = sending && (credits != 3'd0 || taken_held);
    assign cu_done     = !header_due && block == last_block;
    assign group_done  = cu_done && cu == last_cu;

    always_comb begin
        sending_next = sending;
        if (send_start) begin
            sending_next = 1'b1;
        end else if (issue && group_done) begin
            sending_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sending <= 1'b0;
        end else begin
            sending <= sending_next;
        end
    end

    always_ff @(posedge clk) begin
        if (send_start) begin
            header_bank   <= start_index;
            decision_bank <= send_dec_bank;
            last_cu       <= 4'(bank_count[start_index] - 5'd1);
            cu            <= '0;
            header_due    <= 1'b1;
        end else if (issue) begin
            if (header_due) begin
                header_due <= 1'b0;
                block      <= '0;
                last_block <= 4'((cu_length - 9'd1) >> 4);
            end else if (cu_done) begin
                header_due <= 1'b1;
                cu         <= cu + 4'd1;
            end else begin
                block <= block + 4'd1;
            end
        end
    end

    assign send_busy = sending;

    // Count credits
    // A credit returns one cycle after its beat leaves, to keep dec_ready out
    // of the issue logic. Four credits cover that loop at one beat a cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits    <= 3'(CREDITS);
            taken_held <= 1'b0;
        end else begin
            credits    <= credits - 3'(issue) + 3'(taken_held);
            taken_held <= taken;
        end
    end

    // Gate the read path
    logic read_gate_enable;
    logic read_clk;

    always_ff @(posedge clk) begin
        read_gate_enable <= ~rst_n | sending_next | issue | p1_valid;
    end

    spo_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Drive the decision macros
    // Writes are registered here as well, so the last decision write of a
    // group reaches its macro in the cycle of the traceback's done pulse.
    logic        d0_write;
    logic        d1_write;
    logic        d0_read;
    logic        d1_read;
    logic        d0_ce;
    logic        d1_ce;
    logic        d0_we;
    logic        d1_we;
    logic [7:0]  d0_address;
    logic [7:0]  d1_address;
    logic [63:0] write_word;
    logic [63:0] d0_data;
    logic [63:0] d1_data;

    assign d0_write = dec_write && !dec_write_bank;
    assign d1_write = dec_write && dec_write_bank;
    assign d0_read  = issue && !header_due && !decision_bank;
    assign d1_read  = issue && !header_due && decision_bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d0_ce <= 1'b0;
            d1_ce <= 1'b0;
            d0_we <= 1'b0;
            d1_we <= 1'b0;
        end else begin
            d0_ce <= d0_write || d0_read;
            d1_ce <= d1_write || d1_read;
            d0_we <= d0_write;
            d1_we <= d1_write;
        end
    end

    always_ff @(posedge clk) begin
        d0_address <= d0_write ? dec_write_address : {cu, block};
        d1_address <= d1_write ? dec_write_address : {cu, block};
        if (dec_write) begin
            write_word <= dec_write_data;
        end
    end

    spo_sram_256x64 u_d0 (
        .clk        (clk),
        .ce         (d0_ce),
        .we         (d0_we),
        .address    (d0_address),
        .write_data (write_word),
        .read_data  (d0_data)
    );

    spo_sram_256x64 u_d1 (
        .clk        (clk),
        .ce         (d1_ce),
        .we         (d1_we),
        .address    (d1_address),
        .write_data (write_word),
        .read_data  (d1_data)
    );

    // Form the beats
    // A beat is {group last, CU last, data}. Stage 1 forms a header while the
    // macro reads, and stage 2 meets the macro output.
    logic       p1_header;
    logic       p1_last;
    logic       p1_group_last;
    logic       p1_bank;
    logic [1:0] p1_header_bank;
    logic [3:0] p1_cu;
    logic       p2_header;
    logic       p2_last;
    logic       p2_group_last;
    logic       p2_bank;
    logic [63:0] p2_header_beat;
    logic [63:0] header_beat;
    logic [65:0] arrival;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
        end else begin
            p1_valid <= issue;
            p2_valid <= p1_valid;
        end
    end

    always_ff @(posedge read_clk) begin
        p1_header      <= header_due;
        p1_last        <= cu_done;
        p1_group_last  <= group_done;
        p1_bank        <= decision_bank;
        p1_header_bank <= header_bank;
        p1_cu          <= cu;
    end

    assign header_beat = {
        bank_group[p1_header_bank],
        12'd0,
        p1_cu,
        3'd0,
        bank_lengths[p1_header_bank][9*p1_cu +: 9],
        bank_cost[p1_header_bank][p1_cu]
    };

    always_ff @(posedge read_clk) begin
        p2_header      <= p1_header;
        p2_last        <= p1_last;
        p2_group_last  <= p1_group_last;
        p2_bank        <= p1_bank;
        p2_header_beat <= header_beat;
    end

    always_comb begin
        arrival[65] = p2_group_last;
        arrival[64] = p2_last;
        if (p2_header) begin
            arrival[63:0] = p2_header_beat;
        end else if (p2_bank) begin
            arrival[63:0] = d1_data;
        end else begin
            arrival[63:0] = d0_data;
        end
    end

    // Queue early beats
    logic [65:0] queue [2];
    logic [1:0]  queue_count;
    logic        queue_write;
    logic        queue_read;
    logic        queue_push;
    logic        queue_pop;
    logic        skid_valid;
    logic        in_valid;
    logic [65:0] in_beat;

    assign queue_push = p2_valid && (queue_count != 2'd0 || skid_valid);
    assign queue_pop  = queue_count != 2'd0 && !skid_valid;
    assign in_valid   = queue_count != 2'd0 || p2_valid;
    assign in_beat    = (queue_count != 2'd0) ? queue[queue_read] : arrival;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= '0;
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
        end else begin
            queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
            if (queue_push) begin
                queue_write <= ~queue_write;
            end
            if (queue_pop) begin
                queue_read <= ~queue_read;
            end
        end
    end

    always_ff @(posedge read_clk) begin
        if (queue_push) begin
            queue[queue_write] <= arrival;
        end
    end

    // Drive the output skid buffer
    // dec_ready reaches only the output register's load enable and the two
    // valid flags.
    logic        out_valid;
    logic        out_free;
    logic [65:0] out_beat;
    logic [65:0] skid_beat;

    assign dec_valid = out_valid & rst_n_port;
    assign taken     = dec_valid & dec_ready;
    assign out_free  = !out_valid || taken;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid || in_valid;
            end
            if (out_free) begin
                skid_valid <= 1'b0;
            end else if (in_valid) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            out_beat <= skid_valid ? skid_beat : in_beat;
        end
        if (!skid_valid) begin
            skid_beat <= in_beat;
        end
    end

    assign dec_data = out_beat[63:0];
    assign dec_last = out_beat[64];

    // Pulse after each transfer
    // The pulses come one cycle after the transfer to keep dec_ready off the
    // counters.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cu_sent    <= 1'b0;
            group_sent <= 1'b0;
            out_stall  <= 1'b0;
        end else begin
            cu_sent    <= taken && out_beat[64];
            group_sent <= taken && out_beat[65];
            out_stall  <= dec_valid && !dec_ready;
        end
    end

endmodule
