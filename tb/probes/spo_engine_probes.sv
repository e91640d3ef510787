// Engine probes for RTL runs

module spo_engine_probes (
    input logic       clk,
    input logic       rst_n,
    input logic       start,
    input logic [8:0] length_even,
    input logic [8:0] length_odd,
    input logic       group_done,
    input logic       loop_gate_enable,
    input logic       even_gate_enable,
    input logic       odd_gate_enable
);

    // Reset history
    // Every gate enable is a register that rst_n holds high, so an enable is
    // judged only in a cycle that follows a cycle out of reset.
    logic reset_seen = 1'b0;
    logic was_running = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        was_running <= rst_n && reset_seen;
    end

    // Idle loop gate
    // A start opens the gate one cycle later, and group_done is the engine's
    // last gated cycle of that group, so with no group open the gate is shut.
    logic [1:0] groups_open;
    int         idle_cycles = 0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            groups_open <= '0;
        else
            groups_open <= groups_open + 2'(start) - 2'(group_done);
    end

    always_ff @(posedge clk) begin
        if (was_running && groups_open == 2'd0) begin
            idle_cycles <= idle_cycles + 1;
            if (loop_gate_enable)
                $error("loop gate open at %0t with no group in the engine", $time);
        end
    end

    // Beat loads per slot
    logic       group_known = 1'b0;
    logic [5:0] even_beats;
    logic [5:0] odd_beats;
    logic [5:0] even_loads;
    logic [5:0] odd_loads;
    int         loads_checked = 0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_known <= 1'b0;
        end else if (start) begin
            if (group_known && (even_loads != even_beats || odd_loads != odd_beats))
                $error("last group loaded %0d even and %0d odd beats for CUs of %0d and %0d beats",
                       even_loads, odd_loads, even_beats, odd_beats);
            group_known <= 1'b1;
            even_beats <= length_even[8:3];
            odd_beats <= length_odd[8:3];
            even_loads <= '0;
            odd_loads <= '0;
        end else if (was_running && group_known) begin
            if (even_gate_enable && even_loads == even_beats)
                $error("even beat buffer loads beat %0d of a CU of %0d beats at %0t", even_loads, even_beats, $time);
            if (odd_gate_enable && odd_loads == odd_beats)
                $error("odd beat buffer loads beat %0d of a CU of %0d beats at %0t", odd_loads, odd_beats, $time);
            even_loads <= even_loads + 6'(even_gate_enable);
            odd_loads <= odd_loads + 6'(odd_gate_enable);
            loads_checked <= loads_checked + int'(even_gate_enable) + int'(odd_gate_enable);
        end
    end

    final
        $display("PROBE %m: %0d idle cycles, %0d beat loads", idle_cycles, loads_checked);

endmodule

bind spo_engine spo_engine_probes u_probes (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .length_even      (length_even),
    .length_odd       (length_odd),
    .group_done       (group_done),
    .loop_gate_enable (loop_gate_enable),
    .even_gate_enable (even_gate_enable),
    .odd_gate_enable  (odd_gate_enable)
);
