// Trellis engine

module spo_engine #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [8:0]   group_length,
    input  logic [8:0]   length_even,
    input  logic [8:0]   length_odd,
    input  logic         cand_bank,
    input  logic         survivor_bank,
    input  logic [1:0]   header_bank,
    input  logic [7:0]   lambda,
    input  logic [35:0]  start_terms,
    input  logic [35:0]  cont_terms,
    output logic         beat_request,
    output logic         beat_request_bank,
    output logic [7:0]   beat_address,
    input  logic [255:0] beat_even,
    input  logic [255:0] beat_odd,
    output logic         pair_strobe,
    output logic [15:0]  pair_decisions,
    output logic [7:0]   pair_position,
    output logic         pair_bank,
    output logic         final_valid_even,
    output logic         final_valid_odd,
    output logic [19:0]  final_cost_even,
    output logic [19:0]  final_cost_odd,
    output logic [2:0]   final_state_even,
    output logic [2:0]   final_state_odd,
    output logic [1:0]   final_header_bank,
    output logic         group_done
);

    localparam logic [2:0] ENGINE_NUMBER = 3'(INDEX);

    logic loop_gate_enable;
    logic even_gate_enable;
    logic odd_gate_enable;
    logic loop_clk;
    logic even_clk;
    logic odd_clk;

    // Clock gates
    spo_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (loop_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    spo_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    spo_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    // Group inputs
    logic [5:0]  group_beats;
    logic [5:0]  even_beats;
    logic [5:0]  odd_beats;
    logic        group_cand_bank;
    logic        group_survivor_bank;
    logic [1:0]  group_header_bank;
    logic [7:0]  group_lambda;
    logic [35:0] group_start_terms;
    logic [35:0] group_cont_terms;
    logic        start_seen;

    // These sit on the free-running clock because start comes without notice
    // and the loop gate opens only one cycle later.
    always_ff @(posedge clk) begin
        if (start) begin
            group_beats <= group_length[8:3];
            even_beats <= length_even[8:3];
            odd_beats <= length_odd[8:3];
            group_cand_bank <= cand_bank;
            group_survivor_bank <= survivor_bank;
            group_header_bank <= header_bank;
            group_lambda <= lambda;
            group_start_terms <= start_terms;
            group_cont_terms <= cont_terms;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            start_seen <= 1'b0;
        else
            start_seen <= start;
    end

    // Launch delay
    logic [3:0] launch_delay;
    logic       loop_load;
    logic       run_load;

    always_ff @(posedge loop_clk) begin
        if (!rst_n)
            launch_delay <= '0;
        else
            launch_delay <= {launch_delay[2:0], start_seen};
    end

    assign loop_load = launch_delay[2];
    assign run_load = launch_delay[3];

    // Beat fetch
    logic       fetch_active;
    logic [4:0] fetch_tick;
    logic [4:0] fetch_beat;
    logic       fetch_last_beat;
    logic       request_next;
    logic       even_load_next;
    logic       odd_load_next;

    assign fetch_last_beat = {1'b0, fetch_beat} == group_beats - 6'd1;
    assign request_next = fetch_active && fetch_tick == 5'd23;
    assign even_load_next = fetch_active && fetch_tick == 5'd2 && {1'b0, fetch_beat} < even_beats;
    assign odd_load_next = fetch_active && fetch_tick == 5'd2 && {1'b0, fetch_beat} < odd_beats;

    always_ff @(posedge loop_clk) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_tick <= '0;
            fetch_beat <= '0;
        end else if (start_seen) begin
            fetch_active <= 1'b1;
            fetch_tick <= 5'd1;
            fetch_beat <= '0;
        end else if (fetch_active) begin
            if (fetch_tick == 5'd2 && fetch_last_beat)
                fetch_active <= 1'b0;
            if (fetch_tick == 5'd23) begin
                fetch_tick <= '0;
                fetch_beat <= fetch_beat + 5'd1;
            end else begin
                fetch_tick <= fetch_tick + 5'd1;
            end
        end
    end

    // Read requests
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_request <= 1'b0;
            beat_request_bank <= 1'b0;
            beat_address <= '0;
        end else if (start) begin
            beat_request <= 1'b1;
            beat_request_bank <= cand_bank;
            beat_address <= {ENGINE_NUMBER, 5'd0};
        end else if (request_next) begin
            beat_request <= 1'b1;
            beat_request_bank <= group_cand_bank;
            beat_address <= {ENGINE_NUMBER, fetch_beat + 5'd1};
        end else begin
            beat_request <= 1'b0;
            beat_request_bank <= 1'b0;
            beat_address <= '0;
        end
    end

    // Beat buffers
    logic [255:0] even_beat;
    logic [255:0] odd_beat;

    always_ff @(posedge clk) begin
        even_gate_enable <= !rst_n || even_load_next;
        odd_gate_enable <= !rst_n || odd_load_next;
    end

    always_ff @(posedge even_clk) begin
        even_beat <= beat_even;
    end

    always_ff @(posedge odd_clk) begin
        odd_beat <= beat_odd;
    end

    // Running group
    logic [5:0]  run_group_beats;
    logic [5:0]  run_even_beats;
    logic [5:0]  run_odd_beats;
    logic        run_survivor_bank;
    logic [1:0]  run_header_bank;
    logic [7:0]  run_lambda;
    logic [35:0] run_start_terms;
    logic [39:0] run_term_differences;

    // Load the running copy as position 0 enters the minimum stage. The
    // previous group still reads its own copy until then, for its last branch
    // metrics and decision pair. Each term difference is start minus
    // continue, 10 bits signed.
    always_ff @(posedge loop_clk) begin
        if (run_load) begin
            run_group_beats <= group_beats;
            run_even_beats <= even_beats;
            run_odd_beats <= odd_beats;
            run_survivor_bank <= group_survivor_bank;
            run_header_bank <= group_header_bank;
            run_lambda <= group_lambda;
            run_start_terms <= group_start_terms;
            for (int k = 0; k < 4; k++)
                run_term_differences[10*k +: 10] <= {1'b0, group_start_terms[9*k +: 9]} - {1'b0, group_cont_terms[9*k +: 9]};
        end
    end

    // Loop schedule
    logic       loop_active;
    logic [1:0] loop_phase;
    logic [7:0] loop_position;
    logic       frame_last;
    logic       slot_active;
    logic       slot_odd;
    logic       slot_first;
    logic       slot_last;
    logic [5:0] slot_beats;
    logic       group_last;

    assign frame_last = {1'b0, loop_position[7:3]} == run_group_beats - 6'd1 && loop_position[2:0] == 3'd7;
    assign slot_active = loop_active && loop_phase != 2'd2;
    assign slot_odd = loop_phase[0];
    assign slot_first = slot_active && loop_position == 8'd0;
    assign slot_beats = slot_odd ? run_odd_beats : run_even_beats;
    assign slot_last = slot_active && {1'b0, loop_position[7:3]} == slot_beats - 6'd1 && loop_position[2:0] == 3'd7;
    assign group_last = slot_active && slot_odd && frame_last;

    // Step slot and position
    always_ff @(posedge loop_clk) begin
        if (!rst_n) begin
            loop_active <= 1'b0;
            loop_phase <= '0;
            loop_position <= '0;
        end else if (loop_load) begin
            loop_active <= 1'b1;
            loop_phase <= '0;
            loop_position <= '0;
        end else if (loop_active) begin
            loop_active <= !(loop_phase == 2'd2 && frame_last);
            loop_phase <= loop_phase == 2'd2 ? 2'd0 : loop_phase + 2'd1;
            if (loop_phase == 2'd2)
                loop_position <= loop_position + 8'd1;
        end
    end

    // Branch metrics
    logic [31:0] even_field;
    logic [31:0] odd_field;
    logic [9:0]  unmatched_metric;
    logic [39:0] start_metrics;
    logic [3:0]  match_flags;

    assign even_field = even_beat[{loop_position[2:0], 5'd0} +: 32];
    assign odd_field = odd_beat[{loop_position[2:0], 5'd0} +: 32];

    spo_branch_metric u_branch_metric (
        .clk              (loop_clk),
        .field            (loop_phase[0] ? odd_field : even_field),
        .lambda           (run_lambda),
        .start_terms      (run_start_terms),
        .unmatched_metric (unmatched_metric),
        .start_metrics    (start_metrics),
        .match_flags      (match_flags)
    );

    // Select stage registers
    logic [4:0][15:0] path_metric;
    logic [3:0]       path_valid;
    logic             path_last;
    logic             path_odd;

    // Minimum over valid states
    logic [4:0]       state_valid;
    wire  [4:0][4:0]  preferred;
    logic [4:0]       state_wins;
    logic [15:0]      best_metric;
    logic [2:0]       best_state;

    assign state_valid = {path_valid, 1'b1};

    // Compare every pair at once so the minimum is one compare and one
    // select deep. A tie goes to the lower state.
    for (genvar i = 0; i < 5; i++) begin : g_state
        assign preferred[i][i] = 1'b1;

        for (genvar j = i + 1; j < 5; j++) begin : g_rival
            logic [15:0] difference;

            assign difference = path_metric[j] - path_metric[i];
            assign preferred[i][j] = !difference[15];
            assign preferred[j][i] = difference[15];
        end

        assign state_wins[i] = state_valid[i] && &(preferred[i] | ~state_valid);
    end

    always_comb begin
        best_metric = '0;
        for (int i = 0; i < 5; i++)
            best_metric = best_metric | (path_metric[i] & {16{state_wins[i]}});
    end

    assign best_state = {state_wins[4], state_wins[2] || state_wins[3], state_wins[1] || state_wins[3]};

    // Minimum stage registers
    logic [15:0]      min_metric;
    logic [2:0]       min_state;
    logic [3:0][15:0] min_paths;
    logic [3:0]       min_continue;
    logic             min_valid;
    logic             min_first;
    logic             min_last;
    logic             min_odd;

    always_ff @(posedge loop_clk) begin
        min_metric <= slot_first ? 16'd0 : best_metric;
        min_state <= slot_first ? 3'd0 : best_state;
        min_paths <= path_metric[4:1];
        min_continue <= slot_first ? 4'd0 : path_valid;
    end

    always_ff @(posedge loop_clk) begin
        if (!rst_n) begin
            min_valid <= 1'b0;
            min_first <= 1'b0;
            min_last <= 1'b0;
            min_odd <= 1'b0;
        end else begin
            min_valid <= slot_active;
            min_first <= slot_first;
            min_last <= slot_last;
            min_odd <= slot_odd;
        end
    end

    // Wrap count per slot
    logic [1:0][3:0] wrap_count;
    logic [1:0]      metric_high;

    // The true minimum never falls and rises by at most 539 a position, so a
    // wrap shows as bit 15 falling from 1 to 0.
    always_ff @(posedge loop_clk) begin
        if (min_valid) begin
            wrap_count[min_odd] <= min_first ? 4'd0 : wrap_count[min_odd] + {3'd0, metric_high[min_odd] && !min_metric[15]};
            metric_high[min_odd] <= min_metric[15];
        end
    end

    // Add stage registers
    logic [15:0]      add_metric;
    logic [2:0]       add_state;
    logic [3:0][15:0] add_paths;
    logic [3:0]       add_continue;
    logic             add_valid;
    logic             add_first;
    logic             add_last;
    logic             add_odd;
    logic [3:0][15:0] term_differences;
    logic [3:0][15:0] start_margins;

    // The error of a position is common to both branches of a vector state,
    // so the continue decision compares M + start term with the previous
    // path metric + continue term, and the continue branch is carried as the
    // previous path metric less the term difference. The select stage adds
    // err + start term to both branches.
    for (genvar k = 0; k < 4; k++) begin : g_vector
        assign term_differences[k] = {{6{run_term_differences[10*k + 9]}}, run_term_differences[10*k +: 10]};
        assign start_margins[k] = min_metric - min_paths[k] + term_differences[k];
    end

    always_ff @(posedge loop_clk) begin
        add_metric <= min_metric;
        add_state <= min_state;
        for (int k = 0; k < 4; k++) begin
            add_paths[k] <= min_paths[k] - term_differences[k];
            add_continue[k] <= min_continue[k] && !start_margins[k][15];
        end
    end

    always_ff @(posedge loop_clk) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_first <= 1'b0;
            add_last <= 1'b0;
            add_odd <= 1'b0;
        end else begin
            add_valid <= min_valid;
            add_first <= min_first;
            add_last <= min_last;
            add_odd <= min_odd;
        end
    end

    // Select stage
    logic [3:0]       continue_taken;
    logic [3:0][15:0] continue_sums;
    logic [3:0][15:0] start_sums;

    assign continue_taken = add_continue & match_flags;

    // Add both branches ahead of the select
    for (genvar k = 0; k < 4; k++) begin : g_branch
        assign continue_sums[k] = add_paths[k] + {6'd0, start_metrics[10*k +: 10]};
        assign start_sums[k] = add_metric + {6'd0, start_metrics[10*k +: 10]};
    end

    always_ff @(posedge loop_clk) begin
        path_metric[0] <= add_metric + {6'd0, unmatched_metric};
        for (int k = 0; k < 4; k++)
            path_metric[k + 1] <= add_continue[k] ? continue_sums[k] : start_sums[k];
        path_valid <= match_flags;
    end

    always_ff @(posedge loop_clk) begin
        if (!rst_n) begin
            path_last <= 1'b0;
            path_odd <= 1'b0;
        end else begin
            path_last <= add_last;
            path_odd <= add_odd;
        end
    end

    // Decision pairs
    logic [6:0] even_decision;

    always_ff @(posedge loop_clk) begin
        if (add_valid && !add_odd)
            even_decision <= {continue_taken, add_state};
        if (add_valid && add_odd) begin
            pair_decisions <= {1'b0, continue_taken, add_state, 1'b0, even_decision};
            pair_position <= add_first ? 8'd0 : pair_position + 8'd1;
            pair_bank <= run_survivor_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            pair_strobe <= 1'b0;
        else
            pair_strobe <= add_valid && add_odd;
    end

    // Final state and cost
    logic [19:0] final_cost;
    logic [2:0]  final_state;
    logic [3:0]  final_wraps;
    logic [3:0]  wraps_held;
    logic [3:0]  wraps_stepped;

    // Form both wrap counts ahead so that the final minimum only selects one
    assign wraps_held = wrap_count[path_odd];
    assign wraps_stepped = wrap_count[path_odd] + {3'd0, metric_high[path_odd]};
    assign final_wraps = best_metric[15] ? wraps_held : wraps_stepped;

    // Even and odd finals never fall in one cycle, so they share one register.
    always_ff @(posedge loop_clk) begin
        if (path_last) begin
            final_cost <= {final_wraps, best_metric};
            final_state <= best_state;
        end
        if (slot_last)
            final_header_bank <= run_header_bank;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            final_valid_even <= 1'b0;
            final_valid_odd <= 1'b0;
        end else begin
            final_valid_even <= path_last && !path_odd;
            final_valid_odd <= path_last && path_odd;
        end
    end

    assign final_cost_even = final_cost;
    assign final_cost_odd = final_cost;
    assign final_state_even = final_state;
    assign final_state_odd = final_state;

    // Group end
    logic [2:0] done_delay;

    always_ff @(posedge loop_clk) begin
        if (!rst_n)
            done_delay <= '0;
        else if (group_last)
            done_delay <= 3'd4;
        else if (done_delay != 3'd0)
            done_delay <= done_delay - 3'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            group_done <= 1'b0;
        else
            group_done <= done_delay == 3'd1;
    end

    // Loop gate enable
    logic busy;

    assign busy = start || start_seen || |launch_delay || fetch_active || loop_active || min_valid || add_valid || done_delay != 3'd0;

    always_ff @(posedge clk) begin
        loop_gate_enable <= !rst_n || busy;
    end

endmodule
