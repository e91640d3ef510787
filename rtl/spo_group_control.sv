// Group control and parameter load

module spo_group_control #(
    parameter int ENGINES = 8
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          register_reset_n,

    // candidate banks
    input  logic [1:0]                    bank_complete,
    input  logic [1:0][12*ENGINES-1:0]    bank_beats,
    input  logic [1:0][5:0]               bank_lmax_beats,
    input  logic [1:0][4:0]               bank_count,
    output logic                          bank_take,
    output logic                          bank_take_index,
    output logic                          bank_release,
    output logic                          bank_release_index,

    // engine starts
    output logic [ENGINES-1:0]            engine_start,
    output logic [8:0]                    group_length,
    output logic [18*ENGINES-1:0]         group_lengths,
    output logic                          group_bank,
    output logic [1:0]                    group_header_bank,
    output logic [7:0]                    active_lambda,
    output logic [35:0]                   active_start_terms,
    output logic [35:0]                   active_cont_terms,
    input  logic                          last_group_done,

    // header bank write
    output logic                          header_write,
    output logic [15:0]                   header_group,
    output logic [4:0]                    header_count,

    // traceback
    output logic                          traceback_start,
    output logic [8:0]                    traceback_length,
    output logic                          traceback_bank,
    output logic [1:0]                    view_bank,
    input  logic                          traceback_done,
    input  logic                          traceback_busy,

    // output packer
    output logic                          send_start,
    output logic [1:0]                    send_header_bank,
    output logic                          send_dec_bank,
    input  logic                          send_busy,
    input  logic                          group_sent,

    // parameter sets
    input  logic [7:0]                    committed_lambda,
    input  logic [31:0]                   committed_rate_start,
    input  logic [31:0]                   committed_rate_cont,
    input  logic                          commit_toggle,
    output logic                          commit_seen,
    output logic                          load_pending,
    output logic [15:0]                   first_group
);

    localparam int STAGGER = 3 * (ENGINES - 1) + 1;
    localparam int LATCH_WINDOW = 3 * (ENGINES - 1) + 1;

    // Start pointer and busy flags
    logic [15:0]         next_group;
    logic [1:0]          start_header;
    logic [9:0]          spacing;
    logic [4:0]          quiet;
    logic [2:0]          header_busy;
    logic [1:0]          survivor_busy;
    logic [1:0]          decision_busy;
    logic [2:0][5:0]     header_lmax_beats;

    // Load state
    logic                load_request;
    logic                commit_event;
    logic                load_active;
    logic                load_begin;
    logic                load_ended;
    logic [3:0]          load_step;
    logic [7:0]          load_lambda;
    logic [31:0]         load_rate_start;
    logic [31:0]         load_rate_cont;
    logic [7:0]          rate_operand;
    logic [2:0]          operand_index;
    logic                operand_valid;
    logic [15:0]         rate_product;

    // Back-end queue state
    logic                done_parity;
    logic [1:0]          pending_trace;
    logic [1:0]          pending_send;
    logic                trace_parity;
    logic [1:0]          trace_header;
    logic                traceback_active;
    logic                send_parity;
    logic [1:0]          send_header;
    logic                send_active;

    logic                start_ready;
    logic                start_go;
    logic                trace_go;
    logic                send_go;
    logic                start_parity;
    logic [STAGGER-1:0]  start_shift;

    assign start_parity = next_group[0];

    // Decide between a load and the next group start
    // A load goes first, except that a start already waiting when a load
    // ends goes before the next load, so that commits written back to back
    // cannot hold the group starts off.
    assign start_ready = rst_n
                      && bank_complete[start_parity]
                      && !survivor_busy[start_parity]
                      && !header_busy[start_header]
                      && (spacing == 10'd0);

    assign load_begin = rst_n
                     && load_request
                     && !load_active
                     && (quiet == 5'd0)
                     && !(load_ended && start_ready);

    assign start_go = start_ready && !load_active && !load_begin;

    assign bank_take = start_go;
    assign bank_take_index = start_parity;

    // Release the candidate bank at the last engine's done
    assign bank_release = last_group_done;
    assign bank_release_index = done_parity;

    // Stagger the engine starts by three cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_shift <= '0;
        end else begin
            start_shift <= {start_shift[STAGGER-2:0], start_go};
        end
    end

    for (genvar e = 0; e < ENGINES; e++) begin : g_start_tap
        assign engine_start[e] = start_shift[3*e];
    end

    assign header_write = start_shift[0];

    // Load the group record at engine 0's start
    always_ff @(posedge clk) begin
        if (start_go) begin
            group_length <= {bank_lmax_beats[start_parity], 3'b000};
            group_bank <= start_parity;
            group_header_bank <= start_header;
            header_group <= next_group;
            header_count <= bank_count[start_parity];
            for (int c = 0; c < 2 * ENGINES; c++) begin
                group_lengths[9*c +: 9] <= {bank_beats[start_parity][6*c +: 6], 3'b000};
            end
        end
    end

    // Track starts, spacing and the latch window
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_group <= '0;
            start_header <= 2'd0;
            spacing <= '0;
            quiet <= '0;
        end else begin
            if (start_go) begin
                next_group <= next_group + 16'd1;
                start_header <= (start_header == 2'd2) ? 2'd0 : start_header + 2'd1;
                spacing <= {bank_lmax_beats[start_parity], 4'b0000} + {1'b0, bank_lmax_beats[start_parity], 3'b000} - 10'd1;
            end else if (spacing != 10'd0) begin
                spacing <= spacing - 10'd1;
            end

            if (start_go) begin
                quiet <= 5'(LATCH_WINDOW);
            end else if (quiet != 5'd0) begin
                quiet <= quiet - 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_go) begin
            header_lmax_beats[start_header] <= bank_lmax_beats[start_parity];
        end
    end

    // Queue groups for traceback and sending
    assign trace_go = rst_n
                   && (pending_trace != 2'd0)
                   && !traceback_active
                   && !traceback_busy
                   && !decision_busy[trace_parity];

    assign send_go = rst_n
                  && (pending_send != 2'd0)
                  && !send_active
                  && !send_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_parity <= 1'b0;
            pending_trace <= '0;
            pending_send <= '0;
            trace_parity <= 1'b0;
            trace_header <= 2'd0;
            traceback_active <= 1'b0;
            traceback_start <= 1'b0;
            send_parity <= 1'b0;
            send_header <= 2'd0;
            send_active <= 1'b0;
            send_start <= 1'b0;
            header_busy <= '0;
            survivor_busy <= '0;
            decision_busy <= '0;
        end else begin
            traceback_start <= trace_go;
            send_start <= send_go;

            if (last_group_done) begin
                done_parity <= !done_parity;
            end

            pending_trace <= pending_trace + {1'b0, last_group_done} - {1'b0, trace_go};
            pending_send <= pending_send + {1'b0, traceback_done} - {1'b0, send_go};

            if (start_go) begin
                header_busy[start_header] <= 1'b1;
                survivor_busy[start_parity] <= 1'b1;
            end

            if (trace_go) begin
                traceback_active <= 1'b1;
                decision_busy[trace_parity] <= 1'b1;
            end

            if (traceback_done) begin
                traceback_active <= 1'b0;
                survivor_busy[trace_parity] <= 1'b0;
                trace_parity <= !trace_parity;
                trace_header <= (trace_header == 2'd2) ? 2'd0 : trace_header + 2'd1;
            end

            if (send_go) begin
                send_active <= 1'b1;
            end

            if (group_sent) begin
                send_active <= 1'b0;
                header_busy[send_header] <= 1'b0;
                decision_busy[send_parity] <= 1'b0;
                send_parity <= !send_parity;
                send_header <= (send_header == 2'd2) ? 2'd0 : send_header + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (trace_go) begin
            traceback_length <= {header_lmax_beats[trace_header], 3'b000};
        end
    end

    // The pointers advance only at done and sent, so they hold during each job
    assign traceback_bank = trace_parity;
    assign view_bank = trace_header;
    assign send_header_bank = send_header;
    assign send_dec_bank = send_parity;

    // Request a load after each commit and during either reset
    // The request is set again in every cycle of the register block's
    // reset, so the last load that it starts takes the defaults. A commit
    // that lands in the cycle in which a load begins is in the set that the
    // load takes, so it raises no second request.
    assign commit_event = commit_toggle != commit_seen;

    always_ff @(posedge clk) begin
        commit_seen <= commit_toggle;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !register_reset_n) begin
            load_request <= 1'b1;
        end else begin
            load_request <= (load_request || commit_event) && !load_begin;
        end
    end

    assign load_pending = load_request || load_active;

    // Step through the eight rate terms
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            load_ended <= 1'b0;
            load_step <= '0;
            operand_valid <= 1'b0;
            first_group <= '0;
        end else begin
            operand_valid <= load_active && !load_step[3];
            load_ended <= load_active && (load_step == 4'd8);

            if (load_begin) begin
                load_active <= 1'b1;
                load_step <= '0;
            end else if (load_active) begin
                if (load_step == 4'd8) begin
                    load_active <= 1'b0;
                    first_group <= next_group;
                end else begin
                    load_step <= load_step + 4'd1;
                end
            end
        end
    end

    // Take the committed set whole at the start of a load
    always_ff @(posedge clk) begin
        if (load_begin) begin
            load_lambda <= committed_lambda;
            load_rate_start <= committed_rate_start;
            load_rate_cont <= committed_rate_cont;
        end

        if (load_active && !load_step[3]) begin
            operand_index <= load_step[2:0];
        end

        for (int k = 0; k < 4; k++) begin
            if (load_active && !load_step[3] && (load_step[1:0] == 2'(k))) begin
                if (load_step[2]) begin
                    rate_operand <= load_rate_cont[8*k +: 8];
                end else begin
                    rate_operand <= load_rate_start[8*k +: 8];
                end
            end
        end
    end

    // Form rate_term(r) = (lambda * r) >> 7
    // The terms are selected by constant indices, because the synthesis
    // front end read a variable part-select scaled by a bit-select wrongly.
    assign rate_product = load_lambda * rate_operand;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (operand_valid && (operand_index[1:0] == 2'(k))) begin
                if (operand_index[2]) begin
                    active_cont_terms[9*k +: 9] <= rate_product[15:7];
                end else begin
                    active_start_terms[9*k +: 9] <= rate_product[15:7];
                end
            end
        end

        if (load_active && (load_step == 4'd8)) begin
            active_lambda <= load_lambda;
        end
    end

endmodule
