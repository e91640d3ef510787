// Candidate buffer

module spo_candidate_buffer #(
    parameter int ENGINES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   rst_n_port,
    input  logic                   register_reset_n,

    // candidate port
    input  logic                   cand_valid,
    output logic                   cand_ready,
    input  logic [255:0]           cand_data,
    input  logic                   cand_cu_last,
    input  logic                   cand_group_last,
    output logic                   in_stall,

    // engine starts
    output logic [ENGINES-1:0]     engine_start,
    output logic [8:0]             group_length,
    output logic [18*ENGINES-1:0]  group_lengths,
    output logic                   group_bank,
    output logic [1:0]             group_header_bank,
    output logic [7:0]             active_lambda,
    output logic [35:0]            active_start_terms,
    output logic [35:0]            active_cont_terms,
    input  logic                   last_group_done,

    // engine reads
    input  logic [ENGINES-1:0]     beat_request,
    input  logic [ENGINES-1:0]     beat_request_bank,
    input  logic [8*ENGINES-1:0]   beat_address,
    output logic [255:0]           beat_even,
    output logic [255:0]           beat_odd,

    // header bank write
    output logic                   header_write,
    output logic [15:0]            header_group,
    output logic [4:0]             header_count,

    // traceback
    output logic                   traceback_start,
    output logic [8:0]             traceback_length,
    output logic                   traceback_bank,
    output logic [1:0]             view_bank,
    input  logic                   traceback_done,
    input  logic                   traceback_busy,

    // output packer
    output logic                   send_start,
    output logic [1:0]             send_header_bank,
    output logic                   send_dec_bank,
    input  logic                   send_busy,
    input  logic                   group_sent,

    // parameter sets
    input  logic [7:0]             committed_lambda,
    input  logic [31:0]            committed_rate_start,
    input  logic [31:0]            committed_rate_cont,
    input  logic                   commit_toggle,
    output logic                   commit_seen,
    output logic                   load_pending,
    output logic [15:0]            first_group
);

    localparam int CUS = 2 * ENGINES;

    // Input skid registers
    logic                          in_ready;
    logic                          head_valid;
    logic [255:0]                  head_data;
    logic                          head_cu_last;
    logic                          head_group_last;
    logic                          spare_valid;
    logic [255:0]                  spare_data;
    logic                          spare_cu_last;
    logic                          spare_group_last;
    logic                          accept;
    logic                          pop;
    logic                          head_load_port;
    logic                          head_load_spare;
    logic                          spare_load;

    // Fill state
    logic                          fill_bank;
    logic [3:0]                    fill_cu;
    logic [4:0]                    fill_beat;
    logic                          cu_end;
    logic                          group_close;
    logic [1:0]                    bank_busy;
    logic [1:0]                    bank_complete;
    logic [1:0][12*ENGINES-1:0]    bank_beats;
    logic [1:0][5:0]               bank_lmax_beats;
    logic [1:0][4:0]               bank_count;
    logic                          bank_take;
    logic                          bank_take_index;
    logic                          bank_release;
    logic                          bank_release_index;

    // SRAM ports
    logic [3:0]                    sram_ce;
    logic [3:0]                    sram_we;
    logic [3:0][7:0]               sram_address;
    logic [3:0][255:0]             sram_read_data;
    logic [7:0]                    write_address;

    // Read path
    logic                          read_request;
    logic                          read_bank;
    logic [7:0]                    read_address;
    logic                          read_valid_1;
    logic                          read_bank_1;
    logic                          read_valid_2;
    logic                          read_bank_2;
    logic [1:0][255:0]             read_even;
    logic [1:0][255:0]             read_odd;

    // Drive the port handshake
    assign cand_ready = in_ready & rst_n_port;
    assign accept = cand_valid & in_ready & rst_n_port;

    always_ff @(posedge clk) begin
        in_stall <= cand_valid & !in_ready;
    end

    // Hold one beat behind the head while the fill waits for a bank
    assign pop = head_valid & !bank_busy[fill_bank];
    assign head_load_port = in_ready & (!head_valid | pop);
    assign head_load_spare = !in_ready & pop;
    assign spare_load = in_ready & head_valid & !pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (head_load_port) begin
                head_valid <= accept;
            end else if (head_load_spare) begin
                head_valid <= spare_valid;
            end

            if (spare_load) begin
                spare_valid <= accept;
            end else if (head_load_spare) begin
                spare_valid <= 1'b0;
            end

            if (spare_load) begin
                in_ready <= !accept;
            end else begin
                in_ready <= !spare_valid | head_load_spare;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_load_port) begin
            head_data <= cand_data;
            head_cu_last <= cand_cu_last;
            head_group_last <= cand_group_last;
        end else if (head_load_spare) begin
            head_data <= spare_data;
            head_cu_last <= spare_cu_last;
            head_group_last <= spare_group_last;
        end

        if (spare_load) begin
            spare_data <= cand_data;
            spare_cu_last <= cand_cu_last;
            spare_group_last <= cand_group_last;
        end
    end

    // Count beats and CUs of the group being filled
    assign cu_end = head_cu_last | (fill_beat == 5'd31);
    assign group_close = cu_end & (head_group_last | (fill_cu == 4'(CUS - 1)));
    assign write_address = {fill_cu[3:1], fill_beat};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
            fill_cu <= '0;
            fill_beat <= '0;
        end else if (pop) begin
            if (group_close) begin
                fill_bank <= !fill_bank;
                fill_cu <= '0;
                fill_beat <= '0;
            end else if (cu_end) begin
                fill_cu <= fill_cu + 4'd1;
                fill_beat <= '0;
            end else begin
                fill_beat <= fill_beat + 5'd1;
            end
        end
    end

    // Record CU lengths, count and Lmax per bank
    // Every index below is a constant, because a part-select with two
    // variable indices into the packed bank array was read differently by
    // the synthesis front end and the simulator.
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (pop && cu_end && (fill_bank == b[0])) begin
                if (fill_cu == 4'd0) begin
                    bank_lmax_beats[b] <= {1'b0, fill_beat} + 6'd1;
                end else if ({1'b0, fill_beat} >= bank_lmax_beats[b]) begin
                    bank_lmax_beats[b] <= {1'b0, fill_beat} + 6'd1;
                end

                bank_count[b] <= {1'b0, fill_cu} + 5'd1;

                for (int c = 0; c < CUS; c++) begin
                    if (fill_cu == 4'(c)) begin
                        bank_beats[b][6*c +: 6] <= {1'b0, fill_beat} + 6'd1;
                    end else if (fill_cu == 4'd0) begin
                        bank_beats[b][6*c +: 6] <= '0;
                    end
                end
            end
        end
    end

    // Track bank ownership
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_busy <= '0;
            bank_complete <= '0;
        end else begin
            if (pop && group_close) begin
                bank_busy[fill_bank] <= 1'b1;
                bank_complete[fill_bank] <= 1'b1;
            end

            if (bank_take) begin
                bank_complete[bank_take_index] <= 1'b0;
            end

            if (bank_release) begin
                bank_busy[bank_release_index] <= 1'b0;
            end
        end
    end

    // Merge the engine requests
    always_comb begin
        read_request = |beat_request;
        read_bank = |(beat_request & beat_request_bank);
        read_address = '0;
        for (int e = 0; e < ENGINES; e++) begin
            read_address = read_address | beat_address[8*e +: 8];
        end
    end

    // Steer each SRAM to the fill or the engines
    // The read address goes to the macros straight from the engines' request
    // flops, because the data is due on the broadcast three cycles later.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            sram_we[i] = pop & (fill_bank == i[1]) & (fill_cu[0] == i[0]);
            sram_ce[i] = sram_we[i] | (read_request & (read_bank == i[1]));
            sram_address[i] = sram_we[i] ? write_address : read_address;
        end
    end

    spo_sram_256x256 u_c0 (
        .clk        (clk),
        .ce         (sram_ce[0]),
        .we         (sram_we[0]),
        .address    (sram_address[0]),
        .write_data (head_data),
        .read_data  (sram_read_data[0])
    );

    spo_sram_256x256 u_c1 (
        .clk        (clk),
        .ce         (sram_ce[1]),
        .we         (sram_we[1]),
        .address    (sram_address[1]),
        .write_data (head_data),
        .read_data  (sram_read_data[1])
    );

    spo_sram_256x256 u_c2 (
        .clk        (clk),
        .ce         (sram_ce[2]),
        .we         (sram_we[2]),
        .address    (sram_address[2]),
        .write_data (head_data),
        .read_data  (sram_read_data[2])
    );

    spo_sram_256x256 u_c3 (
        .clk        (clk),
        .ce         (sram_ce[3]),
        .we         (sram_we[3]),
        .address    (sram_address[3]),
        .write_data (head_data),
        .read_data  (sram_read_data[3])
    );

    // Capture the read beside the macros
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
        end else begin
            read_valid_1 <= read_request;
            read_valid_2 <= read_valid_1;
        end
    end

    always_ff @(posedge clk) begin
        read_bank_1 <= read_bank;
        read_bank_2 <= read_bank_1;
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (read_valid_1 && (read_bank_1 == b[0])) begin
                read_even[b] <= sram_read_data[2*b];
                read_odd[b] <= sram_read_data[2*b+1];
            end
        end
    end

    // Broadcast to all engines
    always_ff @(posedge clk) begin
        if (read_valid_2) begin
            beat_even <= read_even[read_bank_2];
            beat_odd <= read_odd[read_bank_2];
        end
    end

    spo_group_control #(
        .ENGINES (ENGINES)
    ) u_group_control (
        .clk                  (clk),
        .rst_n                (rst_n),
        .register_reset_n     (register_reset_n),
        .bank_complete        (bank_complete),
        .bank_beats           (bank_beats),
        .bank_lmax_beats      (bank_lmax_beats),
        .bank_count           (bank_count),
        .bank_take            (bank_take),
        .bank_take_index      (bank_take_index),
        .bank_release         (bank_release),
        .bank_release_index   (bank_release_index),
        .engine_start         (engine_start),
        .group_length         (group_length),
        .group_lengths        (group_lengths),
        .group_bank           (group_bank),
        .group_header_bank    (group_header_bank),
        .active_lambda        (active_lambda),
        .active_start_terms   (active_start_terms),
        .active_cont_terms    (active_cont_terms),
        .last_group_done      (last_group_done),
        .header_write         (header_write),
        .header_group         (header_group),
        .header_count         (header_count),
        .traceback_start      (traceback_start),
        .traceback_length     (traceback_length),
        .traceback_bank       (traceback_bank),
        .view_bank            (view_bank),
        .traceback_done       (traceback_done),
        .traceback_busy       (traceback_busy),
        .send_start           (send_start),
        .send_header_bank     (send_header_bank),
        .send_dec_bank        (send_dec_bank),
        .send_busy            (send_busy),
        .group_sent           (group_sent),
        .committed_lambda     (committed_lambda),
        .committed_rate_start (committed_rate_start),
        .committed_rate_cont  (committed_rate_cont),
        .commit_toggle        (commit_toggle),
        .commit_seen          (commit_seen),
        .load_pending         (load_pending),
        .first_group          (first_group)
    );

endmodule
