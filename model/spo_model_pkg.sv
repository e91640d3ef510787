// Naryn-SPO reference model

`timescale 1ns/1ps

package spo_model_pkg;

    localparam int SPO_MAX_POSITIONS = 256;
    localparam int SPO_VECTORS       = 4;
    localparam int SPO_GROUP_CUS     = 16;
    localparam int SPO_BEAT_POSITIONS = 8;
    localparam int SPO_MAX_BEATS     = SPO_MAX_POSITIONS / SPO_BEAT_POSITIONS;

    typedef struct packed {
        logic [7:0]  lambda;
        logic [31:0] rate_start;
        logic [31:0] rate_cont;
    } spo_params_t;

    localparam spo_params_t SPO_DEFAULT_PARAMS = '{
        lambda:     8'h10,
        rate_start: 32'h2020_2020,
        rate_cont:  32'h0808_0808
    };

    // Model self-check failures and tie statistics
    int unsigned model_faults;
    int unsigned ties_select;
    int unsigned ties_minimum;
    int unsigned ties_final;
    int unsigned wrapped_cus;

    function automatic string params_text(spo_params_t params);
        return $sformatf("lambda=%02h start=%08h cont=%08h",
                         params.lambda, params.rate_start, params.rate_cont);
    endfunction

    function automatic logic [8:0] rate_term(logic [7:0] lambda, logic [7:0] rate);
        logic [15:0] product;
        product = 16'(lambda) * 16'(rate);
        return product[15:7];
    endfunction

    // Compare by the sign of the 16-bit difference
    function automatic bit metric_less(logic [15:0] a, logic [15:0] b);
        logic [15:0] difference;
        difference = a - b;
        return difference[15];
    endfunction

    function automatic logic [7:0] field_err(logic [31:0] word, int k);
        return {3'b000, word[6*k +: 5]};
    endfunction

    function automatic bit field_match(logic [31:0] word, int k);
        return word[6*k + 5];
    endfunction

    function automatic logic [7:0] field_upr(logic [31:0] word);
        return word[31:24];
    endfunction

    function automatic logic [31:0] make_position(logic [7:0] upr, logic [3:0] match,
                                                  logic [4:0] err0, logic [4:0] err1,
                                                  logic [4:0] err2, logic [4:0] err3);
        return {upr, match[3], err3, match[2], err2, match[1], err1, match[0], err0};
    endfunction

    class spo_cu;
        int length;
        logic [31:0] position [SPO_MAX_POSITIONS];

        // Results of the last evaluation
        bit          evaluated;
        spo_params_t evaluated_params;
        logic [19:0] cost;
        logic [2:0]  final_state;
        logic [7:0]  decision [SPO_MAX_POSITIONS];
        logic [2:0]  state [SPO_MAX_POSITIONS];
        bit          start [SPO_MAX_POSITIONS];

        function new(int length = 8);
            this.length = length;
            foreach (position[p]) position[p] = '0;
            evaluated = 0;
        endfunction

        function int beat_count();
            return (length + 15) / 16;
        endfunction

        function int input_beats();
            return length / SPO_BEAT_POSITIONS;
        endfunction

        function logic [255:0] input_beat(int b);
            logic [255:0] data;
            for (int i = 0; i < SPO_BEAT_POSITIONS; i++)
                data[32*i +: 32] = position[SPO_BEAT_POSITIONS*b + i];
            return data;
        endfunction

        local function void fault(string text);
            model_faults++;
            $display("MODEL FAULT: %s (L=%0d, %s)", text, length, params_text(evaluated_params));
        endfunction

        function void evaluate(spo_params_t params);
            logic [8:0]  start_term [SPO_VECTORS];
            logic [8:0]  cont_term  [SPO_VECTORS];
            logic [15:0] metric      [SPO_VECTORS+1];
            logic [15:0] next_metric [SPO_VECTORS+1];
            bit          valid      [SPO_VECTORS+1];
            bit          next_valid [SPO_VECTORS+1];
            logic [15:0] minimum;
            logic [2:0]  argmin;
            logic [3:0]  wraps;
            longint      exact_metric      [SPO_VECTORS+1];
            longint      exact_next_metric [SPO_VECTORS+1];
            longint      exact_minimum;
            longint      path_cost;
            logic [2:0]  walk;

            if (evaluated && evaluated_params == params) return;
            evaluated_params = params;
            if (length < 8 || length > SPO_MAX_POSITIONS || length % 8 != 0)
                fault($sformatf("illegal CU length %0d", length));

            // Form the rate terms of the set
            for (int k = 0; k < SPO_VECTORS; k++) begin
                start_term[k] = rate_term(params.lambda, params.rate_start[8*k +: 8]);
                cont_term[k]  = rate_term(params.lambda, params.rate_cont[8*k +: 8]);
            end

            // Start with M = 0, A = 0 and no continue
            minimum       = '0;
            argmin        = '0;
            wraps         = '0;
            exact_minimum = 0;
            for (int s = 0; s <= SPO_VECTORS; s++) begin
                metric[s]       = '0;
                exact_metric[s] = 0;
                valid[s]        = 0;
            end

            for (int p = 0; p < length; p++) begin
                logic [31:0] word;
                logic [3:0]  continue_flag;
                logic [15:0] new_minimum;
                logic [2:0]  new_argmin;
                longint      exact_new_minimum;

                word = position[p];
                continue_flag = '0;

                // Unmatched state
                next_valid[0]        = 1;
                next_metric[0]       = minimum + 16'(rate_term(params.lambda, field_upr(word)));
                exact_next_metric[0] = exact_minimum + longint'(rate_term(params.lambda, field_upr(word)));

                // Vector states, tie to continue
                for (int k = 0; k < SPO_VECTORS; k++) begin
                    logic [15:0] start_metric;
                    logic [15:0] cont_metric;
                    longint      exact_start;
                    longint      exact_cont;
                    bit          has_cont;

                    next_valid[k+1] = field_match(word, k);
                    next_metric[k+1] = 'x;
                    exact_next_metric[k+1] = 0;
                    if (!next_valid[k+1]) continue;

                    start_metric = minimum + 16'(field_err(word, k)) + 16'(start_term[k]);
                    exact_start  = exact_minimum + longint'(field_err(word, k)) + longint'(start_term[k]);
                    has_cont     = (p > 0) && valid[k+1];
                    if (has_cont) begin
                        cont_metric = metric[k+1] + 16'(field_err(word, k)) + 16'(cont_term[k]);
                        exact_cont  = exact_metric[k+1] + longint'(field_err(word, k)) + longint'(cont_term[k]);
                        assert (metric_less(start_metric, cont_metric) == (exact_start < exact_cont))
                        else fault($sformatf("select compare differs at p=%0d", p));
                        if (exact_cont == exact_start) ties_select++;
                        if (!metric_less(start_metric, cont_metric)) begin
                            continue_flag[k] = 1;
                            next_metric[k+1] = cont_metric;
                            exact_next_metric[k+1] = exact_cont;
                        end else begin
                            next_metric[k+1] = start_metric;
                            exact_next_metric[k+1] = exact_start;
                        end
                    end else begin
                        next_metric[k+1] = start_metric;
                        exact_next_metric[k+1] = exact_start;
                    end
                end

                // Record A(p-1) and the continue flags
                decision[p] = {1'b0, continue_flag, argmin};

                // Take the minimum, tie to the lower state
                new_minimum       = next_metric[0];
                new_argmin        = '0;
                exact_new_minimum = exact_next_metric[0];
                for (int s = 1; s <= SPO_VECTORS; s++) begin
                    if (!next_valid[s]) continue;
                    assert (metric_less(next_metric[s], new_minimum) == (exact_next_metric[s] < exact_new_minimum))
                    else fault($sformatf("minimum compare differs at p=%0d state %0d", p, s));
                    if (exact_next_metric[s] == exact_new_minimum) begin
                        if (p == length - 1) ties_final++;
                        else ties_minimum++;
                    end
                    if (metric_less(next_metric[s], new_minimum)) begin
                        new_minimum       = next_metric[s];
                        new_argmin        = 3'(s);
                        exact_new_minimum = exact_next_metric[s];
                    end
                end

                // Count a pass of a multiple of 2^16
                if (new_minimum < minimum) wraps++;

                for (int s = 0; s <= SPO_VECTORS; s++) begin
                    if (next_valid[s]) begin
                        assert (next_metric[s] == exact_next_metric[s][15:0])
                        else fault($sformatf("metric of state %0d differs at p=%0d", s, p));
                    end
                    metric[s]       = next_metric[s];
                    exact_metric[s] = exact_next_metric[s];
                    valid[s]        = next_valid[s];
                end
                minimum       = new_minimum;
                argmin        = new_argmin;
                exact_minimum = exact_new_minimum;
            end

            cost        = {wraps, minimum};
            final_state = argmin;
            assert (exact_minimum < (1 << 20) && longint'(cost) == exact_minimum)
            else fault($sformatf("total cost %0d differs from exact %0d", cost, exact_minimum));
            if (exact_minimum >= (1 << 16)) wrapped_cus++;

            // Trace the chosen path back to position 0
            walk = final_state;
            for (int p = length - 1; p >= 0; p--) begin
                state[p] = walk;
                if (walk != 0 && decision[p][3 + walk - 1]) begin
                    start[p] = 0;
                end else begin
                    start[p] = (walk != 0);
                    walk = decision[p][2:0];
                end
            end
            if (state[0] != 0 && !start[0])
                fault("vector state at position 0 without start flag");

            // Check the traced path against the exact cost
            path_cost = 0;
            for (int p = 0; p < length; p++) begin
                logic [31:0] word;
                int k;
                word = position[p];
                if (state[p] == 0) begin
                    path_cost += longint'(rate_term(params.lambda, field_upr(word)));
                    continue;
                end
                k = int'(state[p]) - 1;
                if (!field_match(word, k)) fault($sformatf("path uses an unmatched vector at p=%0d", p));
                if (!start[p] && (p == 0 || state[p-1] != state[p]))
                    fault($sformatf("path continues a broken string at p=%0d", p));
                path_cost += longint'(field_err(word, k)) + (start[p] ? longint'(start_term[k]) : longint'(cont_term[k]));
            end
            assert (path_cost == exact_minimum)
            else fault($sformatf("traced path costs %0d, minimum is %0d", path_cost, exact_minimum));

            evaluated = 1;
        endfunction

        function logic [63:0] header_beat(int cu_number, int group_number);
            logic [63:0] beat;
            beat = '0;
            beat[19:0]  = cost;
            beat[28:20] = 9'(length);
            beat[35:32] = 4'(cu_number);
            beat[63:48] = 16'(group_number);
            return beat;
        endfunction

        function logic [63:0] position_beat(int b);
            logic [63:0] beat;
            beat = '0;
            for (int i = 0; i < 16; i++) begin
                int p;
                p = 16*b + i;
                if (p < length) beat[4*i +: 4] = {start[p], state[p]};
            end
            return beat;
        endfunction
    endclass

    // A group of CUs as sent on the candidate input
    class spo_group;
        spo_cu cus[$];
        bit    close_early;
        int    number;

        function int longest();
            int result;
            result = 0;
            foreach (cus[c]) if (cus[c].length > result) result = cus[c].length;
            return result;
        endfunction

        function int output_beats();
            int result;
            result = 0;
            foreach (cus[c]) result += 1 + cus[c].beat_count();
            return result;
        endfunction
    endclass

endpackage
