// Naryn-SPO top-level testbench

`timescale 1ns/1ps

module naryn_spo_tb;

    import spo_model_pkg::*;

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CONFIG      = 12'h004;
    localparam logic [11:0] REG_LAMBDA      = 12'h010;
    localparam logic [11:0] REG_RATE_START  = 12'h014;
    localparam logic [11:0] REG_RATE_CONT   = 12'h018;
    localparam logic [11:0] REG_COMMIT      = 12'h01C;
    localparam logic [11:0] REG_STATUS      = 12'h020;
    localparam logic [11:0] REG_CU_COUNT    = 12'h030;
    localparam logic [11:0] REG_GROUP_COUNT = 12'h034;
    localparam logic [11:0] REG_IN_STALLS   = 12'h038;
    localparam logic [11:0] REG_OUT_STALLS  = 12'h03C;

    localparam logic [11:0] READ_MAP [12] = '{REG_ID, REG_CONFIG, REG_LAMBDA, REG_RATE_START, REG_RATE_CONT,
                                              REG_COMMIT, REG_STATUS, REG_CU_COUNT, REG_GROUP_COUNT,
                                              REG_IN_STALLS, REG_OUT_STALLS, 12'h02C};
    localparam logic [11:0] STAGING_MAP [3] = '{REG_LAMBDA, REG_RATE_START, REG_RATE_CONT};
    localparam logic [11:0] UNMAPPED [8] = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C, 12'h040, 12'h100, 12'hFFC};
    localparam logic [11:0] BURST_MAP [6] = '{REG_ID, REG_LAMBDA, REG_RATE_START, REG_RATE_CONT, REG_CONFIG, REG_STATUS};

    localparam logic [31:0] ID_VALUE     = 32'h5350_4F01;
    localparam logic [31:0] CONFIG_VALUE = 32'h0000_0008;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES  = 4;
    localparam int AXI_TIMEOUT       = 200;
    localparam int LOAD_SETTLE       = 40;

    localparam int STYLE_REALISTIC = 0;
    localparam int STYLE_TIES      = 1;
    localparam int STYLE_HEAVY     = 2;
    localparam int STYLE_NOISE     = 3;

    localparam int READ_EXACT   = 0;
    localparam int READ_STATUS  = 1;
    localparam int READ_COUNTER = 2;

    // Clocks, resets and ports
    real period_ns = 1.004;

    logic clk     = 0;
    logic aclk    = 0;
    logic rst_n   = 1;
    logic aresetn = 1;

    logic         cand_valid = 0;
    logic         cand_ready;
    logic [255:0] cand_data = '0;
    logic         cand_cu_last = 0;
    logic         cand_group_last = 0;
    logic         dec_valid;
    logic         dec_ready = 0;
    logic [63:0]  dec_data;
    logic         dec_last;

    logic [11:0] s_axi_awaddr = '0;
    logic [2:0]  s_axi_awprot = '0;
    logic        s_axi_awvalid = 0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 0;
    logic [11:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    logic        s_axi_arvalid = 0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 0;

    logic        scan_en = 0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    naryn_spo dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .aclk            (aclk),
        .aresetn         (aresetn),
        .cand_valid      (cand_valid),
        .cand_ready      (cand_ready),
        .cand_data       (cand_data),
        .cand_cu_last    (cand_cu_last),
        .cand_group_last (cand_group_last),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (dec_data),
        .dec_last        (dec_last),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awprot    (s_axi_awprot),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arprot    (s_axi_arprot),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Generate clk and aclk with aligned rising edges
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2);
            aclk = ~aclk;
            clk  = 1;
            #(period_ns / 2);
            clk  = 0;
        end
    end

    // Run control
    string       test_name = "";
    int          seed = 1;
    bit          run_over;
    longint      cycle;
    longint      acycle;
    longint      watchdog_limit = 100000;
    bit          trace;

    function automatic void note(string text);
        if (!run_over) $display("[%0d] %s", cycle, text);
    endfunction

    function automatic void fail(string text);
        if (run_over) return;
        run_over = 1;
        $display("[%0d] FAIL %s: %s", cycle, test_name, text);
        $finish;
        $error("%s", text);
        $display("BENCH FAIL");
    endfunction

    function automatic void pass();
        if (run_over) return;
        run_over = 1;
        $finish;
        $display("BENCH PASS");
    endfunction

    // Random numbers, xorshift64
    longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

    function automatic int unsigned rand32();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 7;
        rng_state ^= rng_state << 17;
        return rng_state[63:32];
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(rand32() % 100) < percent;
    endfunction

    function automatic spo_params_t random_params();
        spo_params_t params;
        params.lambda     = 8'(rand_range(1, 255));
        params.rate_start = rand32();
        params.rate_cont  = rand32();
        return params;
    endfunction

    // Drive inputs on the clk falling edge
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
        #(period_ns / 4);
    endtask

    task automatic to_negedge();
        @(negedge clk);
    endtask

    // Stimulus generation
    function automatic spo_cu make_cu(int length, int style);
        spo_cu cu;
        bit    active [SPO_VECTORS];
        cu = new(length);
        for (int k = 0; k < SPO_VECTORS; k++) active[k] = chance(35);
        for (int p = 0; p < length; p++) begin
            logic [7:0] upr;
            logic [3:0] match;
            logic [4:0] err [SPO_VECTORS];
            for (int k = 0; k < SPO_VECTORS; k++) begin
                if (active[k]) begin
                    if (chance(12)) active[k] = 0;
                end else if (chance(10)) begin
                    active[k] = 1;
                end
            end
            case (style)
                STYLE_TIES: begin
                    upr = 8'(8 * rand_range(0, 4));
                    for (int k = 0; k < SPO_VECTORS; k++) begin
                        match[k] = chance(50);
                        err[k]   = 5'(rand_range(0, 2));
                    end
                end
                STYLE_HEAVY: begin
                    upr = 8'(rand_range(200, 255));
                    for (int k = 0; k < SPO_VECTORS; k++) begin
                        match[k] = active[k];
                        err[k]   = 5'(rand_range(0, 31));
                    end
                end
                STYLE_NOISE: begin
                    upr = 8'(rand32());
                    for (int k = 0; k < SPO_VECTORS; k++) begin
                        match[k] = chance(50);
                        err[k]   = 5'(rand32());
                    end
                end
                default: begin
                    upr = 8'(rand_range(24, 180));
                    for (int k = 0; k < SPO_VECTORS; k++) begin
                        match[k] = active[k];
                        if (!active[k]) err[k] = 5'(rand32());
                        else if (chance(85)) err[k] = 5'(rand_range(0, 8));
                        else err[k] = 5'(rand_range(9, 31));
                    end
                end
            endcase
            cu.position[p] = make_position(upr, match, err[0], err[1], err[2], err[3]);
        end
        return cu;
    endfunction

    function automatic int random_length(int low, int high);
        return 8 * rand_range(low / 8, high / 8);
    endfunction

    function automatic spo_group make_group(int count, int length_low, int length_high,
                                            bit equal, int style);
        spo_group group;
        int       length;
        group = new();
        length = random_length(length_low, length_high);
        for (int c = 0; c < count; c++) begin
            if (!equal) length = random_length(length_low, length_high);
            group.cus.push_back(make_cu(length, style));
        end
        group.close_early = (count < SPO_GROUP_CUS);
        return group;
    endfunction

    function automatic spo_group group_of(spo_cu cus[$]);
        spo_group group;
        group = new();
        group.cus = cus;
        group.close_early = (cus.size() < SPO_GROUP_CUS);
        return group;
    endfunction

    // Candidate driver state
    spo_group send_queue[$];
    spo_group send_group;
    int       send_cu;
    int       send_beat;
    bit       cand_holding;
    logic         drive_valid = 0;
    logic [255:0] drive_data = '0;
    logic         drive_cu_last = 0;
    logic         drive_group_last = 0;
    int       cand_gap_percent = 0;
    bit       cand_noise = 0;
    bit       scoreboard_input = 1;
    longint   group_taken_cycle = -1;

    // Scoreboard state
    spo_group    expected_groups[$];
    int          input_group_count;
    int          out_group;
    int          out_cu;
    int          out_beat;
    spo_group    received_group[$];
    int          received_cu[$];
    int          received_beat[$];
    logic [63:0] received_data[$];
    longint      received_cycle[$];
    longint      group_done_cycle[$];
    int          schedule_first[$];
    spo_params_t schedule_params[$];
    bit          load_unresolved;
    int          checked_groups;
    int          checked_beats;

    // Register model
    logic [7:0]  shadow_lambda;
    logic [31:0] shadow_rate_start;
    logic [31:0] shadow_rate_cont;
    spo_params_t committed;
    int          commits_taken;
    longint      last_commit_acycle = -1;
    longint      last_commit_cycle = -1;

    // Bench copies of the counters and their recent history
    longint unsigned cus_sent;
    longint unsigned groups_sent;
    longint unsigned in_stalls;
    longint unsigned out_stalls;
    longint unsigned count_history [4][8];
    int              in_stall_grace;

    // Port monitor state
    bit          core_checks;
    bit          core_in_reset;
    longint      core_release_cycle = -100;
    bit          cand_ready_seen;
    bit          dec_hold_pending;
    bit          last_dec_valid;
    bit          reset_first_cand_valid;
    bit          reset_first_dec_ready;
    bit          reset_prior_dec_valid;
    bit          release_cand_valid;
    bit          release_dec_ready;
    logic [63:0] dec_held_data;
    logic        dec_held_last;
    int          dec_ready_percent = 100;

    bit          axi_checks;
    bit          axi_strict = 1;
    bit          axi_in_reset;
    longint      axi_release_acycle = -100;
    bit          seen_awready;
    bit          seen_wready;
    bit          seen_arready;
    bit          aw_held;
    bit          w_held;
    logic [11:0] held_awaddr;
    logic [31:0] held_wdata;
    logic [3:0]  held_wstrb;
    bit          b_due;
    bit          r_due;
    int          r_kind;
    logic [31:0] r_expect;
    logic [11:0] r_addr;
    longint      r_low;
    longint      r_high;
    bit          r_seen;
    logic [31:0] r_seen_data;
    longint      last_write_acycle = -1;
    longint      last_read_acycle = -1;
    logic [11:0] last_write_addr;
    logic [11:0] last_read_addr;

    // Parameter schedule
    function automatic spo_params_t params_for(int group_number);
        for (int i = schedule_first.size() - 1; i >= 0; i--)
            if (schedule_first[i] <= group_number) return schedule_params[i];
        fail($sformatf("no parameter set for group %0d", group_number));
        return SPO_DEFAULT_PARAMS;
    endfunction

    function automatic void schedule_add(int first_group, spo_params_t params);
        while (schedule_first.size() > 0 && schedule_first[schedule_first.size() - 1] >= first_group) begin
            void'(schedule_first.pop_back());
            void'(schedule_params.pop_back());
        end
        schedule_first.push_back(first_group);
        schedule_params.push_back(params);
    endfunction

    function automatic void schedule_reset(spo_params_t params);
        schedule_first.delete();
        schedule_params.delete();
        schedule_add(0, params);
    endfunction

    function automatic void resolve_load(int first_group, spo_params_t params);
        schedule_add(first_group, params);
        load_unresolved = 0;
        note($sformatf("groups from %0d use %s", first_group, params_text(params)));
        check_received();
    endfunction

    // Compare received beats with the model
    function automatic string header_text(logic [63:0] beat);
        return $sformatf("cost=%0d L=%0d cu=%0d group=%0d", beat[19:0], beat[28:20], beat[35:32], beat[63:48]);
    endfunction

    function automatic void check_received();
        while (received_data.size() > 0 && !load_unresolved && !run_over) begin
            spo_group    group;
            spo_cu       cu;
            int          cu_index;
            int          beat;
            logic [63:0] data;
            logic [63:0] expected;
            longint      when;
            group    = received_group.pop_front();
            cu_index = received_cu.pop_front();
            beat     = received_beat.pop_front();
            data     = received_data.pop_front();
            when     = received_cycle.pop_front();
            cu = group.cus[cu_index];
            cu.evaluate(params_for(group.number));
            if (beat == 0) expected = cu.header_beat(cu_index, group.number);
            else expected = cu.position_beat(beat - 1);
            checked_beats++;
            if (data !== expected) begin
                if (beat == 0)
                    fail($sformatf("group %0d CU %0d header at cycle %0d: got %h (%s), expected %h (%s)",
                                   group.number, cu_index, when, data, header_text(data), expected,
                                   header_text(expected)));
                else
                    fail($sformatf("group %0d CU %0d position beat %0d at cycle %0d: got %h, expected %h (L=%0d, %s)",
                                   group.number, cu_index, beat - 1, when, data, expected, cu.length,
                                   params_text(params_for(group.number))));
                return;
            end
            if (cu_index == group.cus.size() - 1 && beat == cu.beat_count()) begin
                checked_groups++;
                note($sformatf("group %0d checked: %0d CUs, %0d beats, %s", group.number, group.cus.size(),
                               group.output_beats(), params_text(params_for(group.number))));
            end
        end
    endfunction

    // Output beat bookkeeping in order of the expected stream
    function automatic void take_output_beat();
        spo_group group;
        spo_cu    cu;
        int       total;
        if (out_group >= expected_groups.size()) begin
            fail($sformatf("output beat %h with no group expected", dec_data));
            return;
        end
        group = expected_groups[out_group];
        cu    = group.cus[out_cu];
        total = 1 + cu.beat_count();
        if (dec_last !== (out_beat == total - 1)) begin
            fail($sformatf("dec_last=%0b on beat %0d of group %0d CU %0d (beats per CU %0d)",
                           dec_last, out_beat, group.number, out_cu, total));
            return;
        end
        received_group.push_back(group);
        received_cu.push_back(out_cu);
        received_beat.push_back(out_beat);
        received_data.push_back(dec_data);
        received_cycle.push_back(cycle);
        out_beat++;
        if (out_beat == total) begin
            out_beat = 0;
            out_cu++;
            cus_sent++;
            if (out_cu == group.cus.size()) begin
                out_cu = 0;
                out_group++;
                groups_sent++;
                group_done_cycle.push_back(cycle);
            end
        end
        check_received();
    endfunction

    function automatic void core_reset_begins();
        // Groups that came out before the reset started before any unresolved load
        load_unresolved = 0;
        check_received();
        received_group.delete();
        received_cu.delete();
        received_beat.delete();
        received_data.delete();
        received_cycle.delete();
        expected_groups.delete();
        input_group_count = 0;
        out_group = 0;
        out_cu = 0;
        out_beat = 0;
        cus_sent = 0;
        groups_sent = 0;
        in_stalls = 0;
        out_stalls = 0;
        dec_hold_pending = 0;
    endfunction

    // Sample the core ports
    // The scan outputs are left out, because they carry the chain tails
    // once the chains are stitched.
    function automatic void sample_core();
        if (!rst_n) begin
            if (!core_in_reset) core_checks = 1;
            if (core_checks && (cand_ready !== 0 || dec_valid !== 0))
                fail($sformatf("cand_ready=%0b dec_valid=%0b while rst_n is 0", cand_ready, dec_valid));
            if (!core_in_reset) begin
                core_in_reset = 1;
                reset_first_cand_valid = cand_valid;
                reset_first_dec_ready = dec_ready;
                reset_prior_dec_valid = last_dec_valid;
                core_reset_begins();
            end
            record_history();
            return;
        end

        if (core_in_reset) begin
            core_in_reset = 0;
            core_release_cycle = cycle;
            cand_ready_seen = 0;
            in_stall_grace = cand_valid ? 1 : 0;
            release_cand_valid = cand_valid;
            release_dec_ready = dec_ready;
            schedule_reset(committed);
            if (cand_ready !== 0 || dec_valid !== 0)
                fail($sformatf("cand_ready=%0b dec_valid=%0b in the first cycle after rst_n", cand_ready, dec_valid));
        end else if (core_checks && cycle <= core_release_cycle + 4) begin
            if (cand_ready) cand_ready_seen = 1;
            if (cycle == core_release_cycle + 4 && !cand_ready_seen)
                fail("cand_ready did not rise within four cycles after rst_n");
        end

        if (!core_checks) return;

        if (cand_valid && !cand_ready) begin
            in_stalls++;
            if (trace) note("in  stalled");
        end
        if (dec_valid && !dec_ready) out_stalls++;

        if (dec_hold_pending && (dec_valid !== 1 || dec_data !== dec_held_data || dec_last !== dec_held_last))
            fail($sformatf("output beat changed before it was taken: %h/%0b became valid=%0b %h/%0b",
                           dec_held_data, dec_held_last, dec_valid, dec_data, dec_last));
        dec_hold_pending = dec_valid && !dec_ready;
        last_dec_valid = dec_valid;
        dec_held_data = dec_data;
        dec_held_last = dec_last;

        if (dec_valid && dec_ready) begin
            if (trace) note($sformatf("out %h last %0b", dec_data, dec_last));
            take_output_beat();
        end
        record_history();
    endfunction

    function automatic void record_history();
        int slot;
        slot = int'(cycle % 8);
        count_history[0][slot] = cus_sent;
        count_history[1][slot] = groups_sent;
        count_history[2][slot] = in_stalls;
        count_history[3][slot] = out_stalls;
    endfunction

    // Register model
    function automatic void registers_to_defaults();
        shadow_lambda     = SPO_DEFAULT_PARAMS.lambda;
        shadow_rate_start = SPO_DEFAULT_PARAMS.rate_start;
        shadow_rate_cont  = SPO_DEFAULT_PARAMS.rate_cont;
        committed         = SPO_DEFAULT_PARAMS;
    endfunction

    function automatic spo_params_t staged_params();
        spo_params_t params;
        params.lambda     = shadow_lambda;
        params.rate_start = shadow_rate_start;
        params.rate_cont  = shadow_rate_cont;
        return params;
    endfunction

    function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] value;
        value = old_value;
        for (int b = 0; b < 4; b++) if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
        return value;
    endfunction

    function automatic void perform_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
        case ({addr[11:2], 2'b00})
            REG_LAMBDA:     if (strobe[0]) shadow_lambda = data[7:0];
            REG_RATE_START: shadow_rate_start = merge_bytes(shadow_rate_start, data, strobe);
            REG_RATE_CONT:  shadow_rate_cont = merge_bytes(shadow_rate_cont, data, strobe);
            REG_COMMIT: begin
                if (strobe[0] && data[0]) begin
                    committed = staged_params();
                    commits_taken++;
                    last_commit_acycle = acycle;
                    last_commit_cycle = cycle;
                    load_unresolved = 1;
                end
            end
            default: ;
        endcase
    endfunction

    function automatic void expect_read(logic [11:0] addr);
        r_kind   = READ_EXACT;
        r_expect = '0;
        case ({addr[11:2], 2'b00})
            REG_ID:         r_expect = ID_VALUE;
            REG_CONFIG:     r_expect = CONFIG_VALUE;
            REG_LAMBDA:     r_expect = {24'h0, shadow_lambda};
            REG_RATE_START: r_expect = shadow_rate_start;
            REG_RATE_CONT:  r_expect = shadow_rate_cont;
            REG_STATUS:     r_kind = READ_STATUS;
            REG_CU_COUNT, REG_GROUP_COUNT, REG_IN_STALLS, REG_OUT_STALLS: begin
                int index;
                index = int'(addr[3:2]);
                r_kind = READ_COUNTER;
                r_low  = 64'h7FFF_FFFF_FFFF_FFFF;
                r_high = 0;
                // A copy may be up to four clk cycles old
                for (int age = 1; age <= 4; age++) begin
                    longint value;
                    value = longint'(count_history[index][int'(((cycle - longint'(age)) % 8 + 8) % 8)]);
                    if (value < r_low) r_low = value;
                    if (value > r_high) r_high = value;
                end
                if (index == 2) r_low -= longint'(in_stall_grace);
                if (r_low < 0) r_low = 0;
            end
            default: r_expect = '0;
        endcase
    endfunction

    function automatic string register_name(logic [11:0] addr);
        case ({addr[11:2], 2'b00})
            REG_ID:          return "ID";
            REG_CONFIG:      return "CONFIG";
            REG_LAMBDA:      return "LAMBDA";
            REG_RATE_START:  return "RATE_START";
            REG_RATE_CONT:   return "RATE_CONT";
            REG_COMMIT:      return "COMMIT";
            REG_STATUS:      return "STATUS";
            REG_CU_COUNT:    return "CU_COUNT";
            REG_GROUP_COUNT: return "GROUP_COUNT";
            REG_IN_STALLS:   return "IN_STALLS";
            REG_OUT_STALLS:  return "OUT_STALLS";
            default:         return $sformatf("unmapped %03h", addr);
        endcase
    endfunction

    // Sample the AXI4-Lite port
    function automatic void sample_axi();
        logic any_handshake_signal;
        acycle++;
        any_handshake_signal = s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid;

        if (!aresetn) begin
            if (!axi_in_reset) axi_checks = 1;
            if (axi_checks && any_handshake_signal)
                fail("an AXI ready or valid is high while aresetn is 0");
            if (!axi_in_reset) begin
                axi_in_reset = 1;
                aw_held = 0;
                w_held = 0;
                b_due = 0;
                r_due = 0;
                registers_to_defaults();
                load_unresolved = 1;
            end
            return;
        end

        if (axi_in_reset) begin
            axi_in_reset = 0;
            axi_release_acycle = acycle;
            seen_awready = 0;
            seen_wready = 0;
            seen_arready = 0;
            if (any_handshake_signal) fail("an AXI ready or valid is high in the first aclk cycle after aresetn");
            return;
        end

        if (!axi_checks) return;

        if (acycle <= axi_release_acycle + 2) begin
            seen_awready |= s_axi_awready;
            seen_wready  |= s_axi_wready;
            seen_arready |= s_axi_arready;
            if (acycle == axi_release_acycle + 2 && !(seen_awready && seen_wready && seen_arready))
                fail($sformatf("ready did not rise within two aclk cycles after aresetn (aw %0b w %0b ar %0b)",
                               seen_awready, seen_wready, seen_arready));
        end

        // Write response
        if (b_due) begin
            if (!s_axi_bvalid) fail("bvalid is not high in the cycles after a write until bready");
            else if (s_axi_bresp !== 2'b00) fail($sformatf("bresp=%0d", s_axi_bresp));
            if (s_axi_bvalid && s_axi_bready) begin
                b_due = 0;
                aw_held = 0;
                w_held = 0;
            end
        end else if (s_axi_bvalid) begin
            fail("bvalid with no write taken");
        end

        // Read data
        if (r_due) begin
            if (!s_axi_rvalid) begin
                fail($sformatf("rvalid is not high in the cycles after the read of %s until rready", register_name(r_addr)));
            end else begin
                if (s_axi_rresp !== 2'b00) fail($sformatf("rresp=%0d", s_axi_rresp));
                if (r_seen && s_axi_rdata !== r_seen_data)
                    fail($sformatf("rdata of %s changed before rready: %h then %h", register_name(r_addr), r_seen_data, s_axi_rdata));
                r_seen = 1;
                r_seen_data = s_axi_rdata;
                if (r_kind == READ_EXACT && s_axi_rdata !== r_expect)
                    fail($sformatf("read of %s returned %h, expected %h", register_name(r_addr), s_axi_rdata, r_expect));
                if (r_kind == READ_STATUS && s_axi_rdata[31:17] !== '0)
                    fail($sformatf("STATUS reserved bits set: %h", s_axi_rdata));
                if (r_kind == READ_COUNTER && (longint'(s_axi_rdata) < r_low || longint'(s_axi_rdata) > r_high))
                    fail($sformatf("read of %s returned %0d, expected %0d to %0d", register_name(r_addr), s_axi_rdata, r_low, r_high));
                if (s_axi_rready) r_due = 0;
            end
        end else if (s_axi_rvalid) begin
            fail("rvalid with no read taken");
        end

        // Read address, registers read before a write at the same edge
        if (s_axi_arvalid && s_axi_arready) begin
            if (r_due) fail("read address taken while a read is outstanding");
            r_due = 1;
            r_seen = 0;
            r_addr = s_axi_araddr;
            last_read_acycle = acycle;
            last_read_addr = s_axi_araddr;
            expect_read(s_axi_araddr);
        end

        // Write address and data
        if (s_axi_awvalid && s_axi_awready) begin
            if (aw_held) fail("write address taken before the previous write response");
            aw_held = 1;
            held_awaddr = s_axi_awaddr;
        end
        if (s_axi_wvalid && s_axi_wready) begin
            if (w_held) fail("write data taken before the previous write response");
            w_held = 1;
            held_wdata = s_axi_wdata;
            held_wstrb = s_axi_wstrb;
        end
        if (aw_held && w_held && !b_due) begin
            if (trace) note($sformatf("write %s %h strobe %b", register_name(held_awaddr), held_wdata, held_wstrb));
            perform_write(held_awaddr, held_wdata, held_wstrb);
            b_due = 1;
            last_write_acycle = acycle;
            last_write_addr = held_awaddr;
        end
    endfunction

    // Monitor, clk side first, then the aclk side at shared edges
    always @(posedge clk) begin
        cycle++;
        if (!run_over) begin
            sample_core();
            if (aclk) sample_axi();
            if (cycle > watchdog_limit) fail($sformatf("watchdog expired after %0d cycles", watchdog_limit));
        end
    end

    // Candidate driver
    function automatic void advance_send();
        spo_cu cu;
        cu = send_group.cus[send_cu];
        send_beat++;
        if (send_beat == cu.input_beats()) begin
            send_beat = 0;
            send_cu++;
            if (send_cu == send_group.cus.size()) begin
                if (scoreboard_input) begin
                    send_group.number = input_group_count++;
                    expected_groups.push_back(send_group);
                end
                send_group = null;
                group_taken_cycle = cycle;
            end
        end
    endfunction

    function automatic void drive_candidate();
        if (cand_holding) return;
        if (send_group == null && send_queue.size() > 0) begin
            send_group = send_queue.pop_front();
            send_cu = 0;
            send_beat = 0;
        end
        if (send_group != null && !(cand_gap_percent > 0 && chance(cand_gap_percent))) begin
            spo_cu cu;
            bit    last_beat;
            bit    last_cu;
            cu = send_group.cus[send_cu];
            last_beat = (send_beat == cu.input_beats() - 1);
            last_cu   = (send_cu == send_group.cus.size() - 1);
            drive_data = cu.input_beat(send_beat);
            drive_cu_last = last_beat;
            // The 32nd beat ends a CU on its own
            if (last_beat && cu.input_beats() == SPO_MAX_BEATS && cand_noise && chance(50)) drive_cu_last = 0;
            if (last_beat) drive_group_last = last_cu && (send_group.close_early || (cand_noise && chance(50)));
            else drive_group_last = cand_noise && chance(10);
            drive_valid = 1;
            cand_holding = 1;
        end else begin
            drive_valid = 0;
            if (cand_noise) begin
                for (int i = 0; i < 8; i++) drive_data[32*i +: 32] = rand32();
                drive_cu_last = chance(50);
                drive_group_last = chance(50);
            end
        end
    endfunction

    function automatic void reset_candidate_stream();
        send_queue.delete();
        send_group = null;
        cand_holding = 0;
    endfunction

    // Drive the candidate port like a register, so that the handshake is
    // judged on the values from before the edge and no process can race it
    always @(posedge clk) begin
        if (cand_holding && cand_valid && cand_ready) begin
            if (trace) note($sformatf("in  beat %0d of CU %0d, cu_last %0b group_last %0b",
                                      send_beat, send_cu, cand_cu_last, cand_group_last));
            cand_holding = 0;
            advance_send();
        end
        drive_candidate();
        cand_valid <= drive_valid;
        cand_data <= drive_data;
        cand_cu_last <= drive_cu_last;
        cand_group_last <= drive_group_last;
    end

    // Output ready driver
    initial begin
        forever begin
            @(negedge clk);
            if (dec_ready_percent >= 100) dec_ready = 1;
            else if (dec_ready_percent <= 0) dec_ready = 0;
            else dec_ready = chance(dec_ready_percent);
        end
    end

    // AXI4-Lite master channels, each returns ok = 0 when aresetn ends the transfer
    function automatic void axi_timeout(string channel, output bit ok);
        ok = 0;
        if (axi_strict) fail($sformatf("AXI %s handshake timed out", channel));
    endfunction

    task automatic aw_send(logic [11:0] addr, output bit ok);
        int waited;
        waited = 0;
        ok = 0;
        s_axi_awaddr  = addr;
        s_axi_awprot  = 3'(rand32());
        s_axi_awvalid = 1;
        forever begin
            @(posedge aclk);
            if (!aresetn) break;
            if (s_axi_awready) begin
                ok = 1;
                break;
            end
            if (++waited > AXI_TIMEOUT) begin
                axi_timeout("write address", ok);
                break;
            end
        end
        #(period_ns / 2);
        s_axi_awvalid = 0;
        s_axi_awaddr  = 12'(rand32());
    endtask

    task automatic w_send(logic [31:0] data, logic [3:0] strobe, output bit ok);
        int waited;
        waited = 0;
        ok = 0;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1;
        forever begin
            @(posedge aclk);
            if (!aresetn) break;
            if (s_axi_wready) begin
                ok = 1;
                break;
            end
            if (++waited > AXI_TIMEOUT) begin
                axi_timeout("write data", ok);
                break;
            end
        end
        #(period_ns / 2);
        s_axi_wvalid = 0;
        s_axi_wdata  = rand32();
        s_axi_wstrb  = 4'(rand32());
    endtask

    task automatic b_take(int delay, output bit ok);
        int waited;
        waited = 0;
        ok = 0;
        s_axi_bready = 0;
        repeat (delay) begin
            @(posedge aclk);
            if (!aresetn) begin
                #(period_ns / 2);
                return;
            end
        end
        if (delay > 0) #(period_ns / 2);
        s_axi_bready = 1;
        forever begin
            @(posedge aclk);
            if (!aresetn) break;
            if (s_axi_bvalid) begin
                ok = 1;
                break;
            end
            if (++waited > AXI_TIMEOUT) begin
                axi_timeout("write response", ok);
                break;
            end
        end
        #(period_ns / 2);
        s_axi_bready = 0;
    endtask

    task automatic ar_send(logic [11:0] addr, output bit ok);
        int waited;
        waited = 0;
        ok = 0;
        s_axi_araddr  = addr;
        s_axi_arprot  = 3'(rand32());
        s_axi_arvalid = 1;
        forever begin
            @(posedge aclk);
            if (!aresetn) break;
            if (s_axi_arready) begin
                ok = 1;
                break;
            end
            if (++waited > AXI_TIMEOUT) begin
                axi_timeout("read address", ok);
                break;
            end
        end
        #(period_ns / 2);
        s_axi_arvalid = 0;
        s_axi_araddr  = 12'(rand32());
    endtask

    task automatic r_take(int delay, output logic [31:0] data, output bit ok);
        int waited;
        waited = 0;
        ok = 0;
        data = '0;
        s_axi_rready = 0;
        repeat (delay) begin
            @(posedge aclk);
            if (!aresetn) begin
                #(period_ns / 2);
                return;
            end
        end
        if (delay > 0) #(period_ns / 2);
        s_axi_rready = 1;
        forever begin
            @(posedge aclk);
            if (!aresetn) break;
            if (s_axi_rvalid) begin
                data = s_axi_rdata;
                ok = 1;
                break;
            end
            if (++waited > AXI_TIMEOUT) begin
                axi_timeout("read data", ok);
                break;
            end
        end
        #(period_ns / 2);
        s_axi_rready = 0;
    endtask

    task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             int aw_delay = 0, int w_delay = 0, int b_delay = 0);
        bit aw_ok;
        bit w_ok;
        bit b_ok;
        fork
            begin
                repeat (aw_delay) @(posedge aclk);
                if (aw_delay > 0) #(period_ns / 2);
                aw_send(addr, aw_ok);
            end
            begin
                repeat (w_delay) @(posedge aclk);
                if (w_delay > 0) #(period_ns / 2);
                w_send(data, strobe, w_ok);
            end
        join
        b_ok = 0;
        if (aw_ok && w_ok) b_take(b_delay, b_ok);
        if (!(aw_ok && w_ok && b_ok) && axi_strict && aresetn)
            fail($sformatf("write of %s did not complete", register_name(addr)));
    endtask

    task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int r_delay = 0);
        bit ar_ok;
        bit r_ok;
        data = '0;
        ar_send(addr, ar_ok);
        r_ok = 0;
        if (ar_ok) r_take(r_delay, data, r_ok);
        if (!(ar_ok && r_ok) && axi_strict && aresetn)
            fail($sformatf("read of %s did not complete", register_name(addr)));
    endtask

    task automatic axi_check(logic [11:0] addr, logic [31:0] expected);
        logic [31:0] value;
        axi_read(addr, value);
        if (value !== expected)
            fail($sformatf("%s read %h, expected %h", register_name(addr), value, expected));
    endtask

    // Wait for the load of the latest set and return its first group
    task automatic poll_status(output int first_group);
        logic [31:0] value;
        int polls;
        polls = 0;
        do begin
            axi_read(REG_STATUS, value);
            polls++;
            if (polls > 100) begin
                fail("STATUS.pending did not clear");
                break;
            end
        end while (value[16] && !run_over);
        first_group = int'(value[15:0]);
    endtask

    int last_first_group;

    task automatic commit_set(spo_params_t params, bit expect_idle = 0);
        int first_group;
        int lowest;
        axi_write(REG_LAMBDA, {24'h0, params.lambda});
        axi_write(REG_RATE_START, params.rate_start);
        axi_write(REG_RATE_CONT, params.rate_cont);
        lowest = out_group;
        axi_write(REG_COMMIT, 32'h1);
        poll_status(first_group);
        if (first_group > input_group_count + 1 || first_group < lowest)
            fail($sformatf("STATUS.first_group=%0d outside %0d to %0d", first_group, lowest, input_group_count + 1));
        if (expect_idle && first_group != input_group_count)
            fail($sformatf("STATUS.first_group=%0d with the block idle, expected %0d", first_group, input_group_count));
        last_first_group = first_group;
        resolve_load(first_group, params);
    endtask

    task automatic read_counters();
        logic [31:0] value;
        axi_read(REG_CU_COUNT, value);
        axi_read(REG_GROUP_COUNT, value);
        axi_read(REG_IN_STALLS, value);
        axi_read(REG_OUT_STALLS, value);
    endtask

    // Background register traffic
    bit axi_background_on;
    bit axi_background_busy;
    bit axi_background_writes = 1;

    initial begin
        forever begin
            logic [31:0] value;
            @(posedge aclk);
            #(period_ns / 2);
            if (!axi_background_on || run_over) continue;
            axi_background_busy = 1;
            if (axi_background_writes && chance(35))
                axi_write(STAGING_MAP[rand_range(0, 2)] | 12'(rand_range(0, 3)), rand32(), 4'(rand32()),
                          rand_range(0, 2), rand_range(0, 2), rand_range(0, 2));
            else
                axi_read(READ_MAP[rand_range(0, 11)], value, rand_range(0, 2));
            axi_background_busy = 0;
        end
    end

    task automatic background_stop();
        axi_background_on = 0;
        while (axi_background_busy) @(posedge aclk);
        #(period_ns / 2);
    endtask

    // Resets
    task automatic start_with_resets();
        rst_n = 0;
        aresetn = 0;
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #(period_ns / 2);
                rst_n = 1;
            end
            begin
                repeat (AXI_RESET_CYCLES) @(posedge aclk);
                #(period_ns / 2);
                aresetn = 1;
            end
        join
        settle_after_load(0);
    endtask

    // Check STATUS once the load after a reset has taken place
    task automatic settle_after_load(bit aresetn_only);
        int first_group;
        logic [31:0] value;
        wait_cycles(LOAD_SETTLE);
        axi_read(REG_STATUS, value);
        if (value[16]) fail($sformatf("STATUS.pending still set %0d cycles after a reset", LOAD_SETTLE));
        first_group = int'(value[15:0]);
        if (first_group > input_group_count + 1)
            fail($sformatf("STATUS.first_group=%0d beyond the %0d groups taken in", first_group, input_group_count));
        if (!aresetn_only && value !== 32'h0)
            fail($sformatf("STATUS=%h after the reset, expected 0", value));
        last_first_group = first_group;
        if (load_unresolved) resolve_load(first_group, SPO_DEFAULT_PARAMS);
    endtask

    // Pulse resets from a clk falling edge, with restart traffic queued during the reset
    task automatic pulse_resets(bit core, bit axi, spo_group restart[$]);
        if (core) rst_n = 0;
        if (axi) aresetn = 0;
        fork
            if (core) begin
                @(posedge clk);
                #(period_ns / 4);
                reset_candidate_stream();
                foreach (restart[i]) send_queue.push_back(restart[i]);
                repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
                #(period_ns / 2);
                rst_n = 1;
            end
            if (axi) begin
                repeat (AXI_RESET_CYCLES) @(posedge aclk);
                #(period_ns / 2);
                aresetn = 1;
            end
        join
    endtask

    function automatic bit drained();
        return send_queue.size() == 0 && send_group == null && !cand_holding &&
               out_group == expected_groups.size() && out_cu == 0 && out_beat == 0 &&
               received_data.size() == 0;
    endfunction

    task automatic wait_drained(int guard = 64);
        while (!run_over && !drained()) @(posedge clk);
        wait_cycles(guard);
    endtask

    task automatic finish_checks();
        wait_drained();
        background_stop();
        read_counters();
        if (model_faults != 0) fail($sformatf("%0d reference model faults", model_faults));
        if (load_unresolved) fail("a parameter load was never resolved");
        note($sformatf("%0d groups and %0d beats checked, counters CU %0d group %0d in-stall %0d out-stall %0d",
                       checked_groups, checked_beats, cus_sent, groups_sent, in_stalls, out_stalls));
    endtask

    function automatic void queue_groups(int count, int cus, int length_low, int length_high, bit equal, int style);
        for (int g = 0; g < count; g++) send_queue.push_back(make_group(cus, length_low, length_high, equal, style));
    endfunction

    // workload: sustained full-size groups
    task automatic test_workload();
        int first;
        int last;
        longint figure;
        longint intervals;
        watchdog_limit = 20000;
        start_with_resets();
        dec_ready_percent = 100;
        cand_gap_percent = 0;
        queue_groups(12, 16, 256, 256, 1, STYLE_REALISTIC);
        wait_drained();
        first = 2;
        last = group_done_cycle.size() - 1;
        if (last - first < 8) fail("too few groups for the figure");
        intervals = longint'(last) - longint'(first);
        figure = (group_done_cycle[last] - group_done_cycle[first] + intervals - 1) / intervals;
        note($sformatf("group completions from group %0d to %0d: %0d cycles", first, last,
                       group_done_cycle[last] - group_done_cycle[first]));
        $display("FIGURE group_cycles %0d", figure);
        finish_checks();
    endtask

    // random: mixed lengths, early closes, gaps and backpressure
    task automatic test_random();
        watchdog_limit = 40000;
        start_with_resets();
        cand_noise = 1;
        cand_gap_percent = 20;
        axi_background_writes = 0;
        axi_background_on = 1;
        for (int g = 0; g < 14; g++) begin
            case (rand_range(0, 4))
                0: send_queue.push_back(make_group(16, 8, 256, 1, STYLE_REALISTIC));
                1: send_queue.push_back(make_group(16, 8, 128, 0, STYLE_REALISTIC));
                2: send_queue.push_back(make_group(rand_range(1, 15), 8, 256, 0, STYLE_NOISE));
                3: send_queue.push_back(make_group(rand_range(1, 4), 256, 256, 1, STYLE_REALISTIC));
                default: send_queue.push_back(make_group(16, 8, 64, 0, STYLE_TIES));
            endcase
        end
        while (!run_over && !drained()) begin
            int choice;
            choice = rand_range(0, 3);
            dec_ready_percent = choice == 0 ? 100 : choice == 1 ? 80 : choice == 2 ? 50 : 15;
            cand_gap_percent = rand_range(0, 40);
            wait_cycles(rand_range(200, 900));
        end
        dec_ready_percent = 100;
        finish_checks();
    endtask

    // reset_core: rst_n alone in mid-traffic
    task automatic test_reset_core();
        spo_group restart[$];
        spo_params_t params;
        int checked_before;
        watchdog_limit = 30000;
        start_with_resets();
        params = random_params();
        commit_set(params, 1);
        axi_background_writes = 1;
        axi_background_on = 1;
        dec_ready_percent = 80;
        cand_gap_percent = 10;
        queue_groups(8, 16, 64, 64, 1, STYLE_REALISTIC);

        // Wait for both streams to be busy
        while (!run_over && !(checked_groups >= 2 && dec_valid && out_beat > 0 && send_group != null)) wait_cycles(1);
        checked_before = checked_groups;
        cand_gap_percent = 0;
        dec_ready_percent = 100;
        wait_cycles(2);
        to_negedge();
        note($sformatf("rst_n asserted with %0d groups checked, output at group %0d CU %0d beat %0d",
                       checked_before, out_group, out_cu, out_beat));
        for (int g = 0; g < 4; g++) restart.push_back(make_group(16, 32, 32, 1, STYLE_REALISTIC));
        pulse_resets(1, 0, restart);
        if (!(reset_first_cand_valid && reset_first_dec_ready && reset_prior_dec_valid))
            fail("streams not busy in the first cycle of rst_n");
        wait_cycles(1);
        if (!(release_cand_valid && release_dec_ready))
            fail("no candidate beat and dec_ready in the first cycle after rst_n");
        note("rst_n released");

        // Check counters, register file and STATUS
        background_stop();
        read_counters();
        foreach (STAGING_MAP[i]) begin
            logic [31:0] value;
            axi_read(STAGING_MAP[i], value);
        end
        wait_cycles(LOAD_SETTLE);
        axi_check(REG_STATUS, 32'h0);
        wait_cycles(4);
        dec_ready_percent = 75;
        axi_background_on = 1;
        wait_drained();
        if (checked_groups != checked_before + 4) fail($sformatf("%0d groups checked after rst_n, expected 4", checked_groups - checked_before));
        finish_checks();
    endtask

    // reset_axi: aresetn alone in the middle of AXI transfers
    task automatic test_reset_axi();
        spo_group none[$];
        watchdog_limit = 30000;
        start_with_resets();
        dec_ready_percent = 85;
        cand_gap_percent = 10;
        queue_groups(24, 16, 64, 64, 1, STYLE_REALISTIC);
        for (int round = 0; round < 3; round++) begin
            int default_first;
            bit ok;
            bit ok_second;
            logic [31:0] value;
            logic [31:0] staged;
            if (round == 0) commit_set(random_params());
            wait_cycles(rand_range(150, 300));

            // Leave transfers open, then reset
            @(posedge aclk);
            #(period_ns / 2);
            case (round)
                0: fork
                       aw_send(REG_LAMBDA, ok);
                       begin
                           ar_send(REG_RATE_START, ok_second);
                           s_axi_rready = 0;
                       end
                   join
                1: fork
                       w_send(32'h55, 4'hF, ok);
                       ar_send(REG_RATE_CONT, ok_second);
                   join
                default: begin
                    fork
                        aw_send(REG_RATE_CONT, ok);
                        w_send(32'h1234_5678, 4'hF, ok_second);
                    join
                    s_axi_bready = 0;
                    wait_cycles(2);
                end
            endcase
            to_negedge();
            note($sformatf("aresetn asserted with round %0d transfers open (aw %0b w %0b b %0b r %0b)",
                           round, aw_held, w_held, b_due, r_due));
            // Offer every channel in the first reset cycle
            s_axi_awaddr = REG_LAMBDA;
            s_axi_awvalid = 1;
            s_axi_wdata = 32'h77;
            s_axi_wstrb = 4'hF;
            s_axi_wvalid = round != 0;
            s_axi_araddr = REG_ID;
            s_axi_arvalid = 1;
            s_axi_bready = round == 1;
            s_axi_rready = round == 2;
            pulse_resets(0, 1, none);
            s_axi_awvalid = 0;
            s_axi_wvalid = 0;
            s_axi_arvalid = 0;
            s_axi_bready = 0;
            s_axi_rready = 0;

            // Write and read in the first aclk cycle after the reset
            staged = rand32();
            fork
                axi_write(REG_RATE_START, staged);
                axi_read(REG_RATE_START, value);
            join
            if (last_read_acycle <= last_write_acycle && value !== SPO_DEFAULT_PARAMS.rate_start)
                fail($sformatf("RATE_START read %h with the write after aresetn, expected the default", value));
            axi_check(REG_ID, ID_VALUE);
            axi_check(REG_CONFIG, CONFIG_VALUE);
            axi_check(REG_LAMBDA, {24'h0, SPO_DEFAULT_PARAMS.lambda});
            axi_check(REG_RATE_START, staged);
            axi_check(REG_RATE_CONT, SPO_DEFAULT_PARAMS.rate_cont);
            axi_check(REG_COMMIT, 32'h0);
            settle_after_load(1);
            default_first = last_first_group;
            read_counters();

            // Run groups on the defaults before the next set
            wait_cycles(500);
            if (round < 2) begin
                commit_set(random_params());
                if (last_first_group <= default_first)
                    fail($sformatf("no group ran on the defaults after aresetn (first groups %0d and %0d)",
                                   default_first, last_first_group));
            end
        end
        finish_checks();
    endtask

    // reset_both: both resets from a random state, placed around a COMMIT write
    task automatic check_after_both();
        logic [31:0] value;
        axi_check(REG_ID, ID_VALUE);
        axi_check(REG_CONFIG, CONFIG_VALUE);
        axi_check(REG_LAMBDA, {24'h0, SPO_DEFAULT_PARAMS.lambda});
        axi_check(REG_RATE_START, SPO_DEFAULT_PARAMS.rate_start);
        axi_check(REG_RATE_CONT, SPO_DEFAULT_PARAMS.rate_cont);
        axi_check(REG_COMMIT, 32'h0);
        axi_read(12'h024, value);
        settle_after_load(0);
        read_counters();
        send_queue.push_back(make_group(rand_range(1, 6), 8, 64, 0, STYLE_REALISTIC));
        send_queue.push_back(make_group(16, 16, 16, 1, STYLE_TIES));
        wait_drained();
        read_counters();
    endtask

    task automatic test_reset_both();
        spo_group none[$];
        watchdog_limit = 40000;

        // Run unchecked traffic from power-up
        scoreboard_input = 0;
        axi_strict = 0;
        cand_noise = 1;
        cand_gap_percent = 30;
        dec_ready_percent = 50;
        queue_groups(3, 16, 8, 128, 0, STYLE_NOISE);
        axi_background_writes = 1;
        axi_background_on = 1;
        wait_cycles(rand_range(300, 600));
        axi_background_on = 0;
        to_negedge();
        note("both resets asserted from the power-up state");
        pulse_resets(1, 1, none);
        background_stop();
        scoreboard_input = 1;
        axi_strict = 1;
        cand_noise = 0;
        dec_ready_percent = 70;
        check_after_both();

        for (int offset = -1; offset <= 4; offset++) begin
            bit aw_ok;
            bit w_ok;
            bit b_ok;
            int commits_before;
            spo_params_t params;
            params = random_params();
            axi_write(REG_LAMBDA, {24'h0, params.lambda});
            axi_write(REG_RATE_START, params.rate_start);
            axi_write(REG_RATE_CONT, params.rate_cont);
            queue_groups(3, 16, 32, 64, 1, STYLE_REALISTIC);
            cand_gap_percent = 10;
            wait_cycles(rand_range(250, 700));
            commits_before = commits_taken;

            // COMMIT offered before aclk edge T, resets first sampled at T + offset clk cycles
            axi_strict = 0;
            @(posedge aclk);
            @(negedge clk);
            fork
                begin
                    @(negedge clk);
                    fork
                        aw_send(REG_COMMIT, aw_ok);
                        w_send(32'h1, 4'hF, w_ok);
                    join
                    if (aw_ok && w_ok) b_take(0, b_ok);
                end
                begin
                    repeat (offset + 1) @(negedge clk);
                    note($sformatf("both resets at offset %0d from the COMMIT edge", offset));
                    pulse_resets(1, 1, none);
                end
            join
            axi_strict = 1;
            if ((commits_taken > commits_before) != (offset >= 1))
                fail($sformatf("COMMIT %0s at offset %0d", commits_taken > commits_before ? "taken" : "not taken", offset));
            if (offset >= 1 && last_commit_acycle != last_write_acycle)
                fail("COMMIT bookkeeping lost");
            check_after_both();
        end
        finish_checks();
    endtask

    // commit: new sets while groups run
    task automatic test_commit();
        spo_params_t params;
        int first_group;
        logic [31:0] value;
        watchdog_limit = 30000;
        start_with_resets();
        dec_ready_percent = 90;
        cand_gap_percent = 5;
        for (int g = 0; g < 18; g++) begin
            int length;
            length = g % 3 == 0 ? 128 : g % 3 == 1 ? 64 : 32;
            send_queue.push_back(make_group(16, length, length, 1, STYLE_REALISTIC));
        end
        for (int round = 0; round < 5; round++) begin
            wait_cycles(rand_range(300, 700));
            case (round)
                0: params = '{lambda: 8'hFF, rate_start: 32'hFFFF_FFFF, rate_cont: 32'h0000_0000};
                1: params = '{lambda: 8'h00, rate_start: 32'h1234_5678, rate_cont: 32'h9ABC_DEF0};
                default: params = random_params();
            endcase
            commit_set(params);
        end

        // A COMMIT write without bit 0 loads nothing
        wait_cycles(200);
        axi_read(REG_STATUS, value);
        axi_write(REG_LAMBDA, 32'h33);
        axi_write(REG_COMMIT, 32'hFFFF_FFFE);
        wait_cycles(40);
        axi_check(REG_STATUS, value);
        wait_drained();

        // Two commits before one load, with the block idle
        axi_write(REG_LAMBDA, 32'h44);
        axi_write(REG_RATE_START, 32'h0102_0304);
        axi_write(REG_COMMIT, 32'h1);
        params = random_params();
        axi_write(REG_LAMBDA, {24'h0, params.lambda});
        axi_write(REG_RATE_START, params.rate_start);
        axi_write(REG_RATE_CONT, params.rate_cont);
        axi_write(REG_COMMIT, 32'h1);
        poll_status(first_group);
        if (first_group != input_group_count)
            fail($sformatf("STATUS.first_group=%0d after two commits at idle, expected %0d", first_group, input_group_count));
        resolve_load(first_group, params);
        queue_groups(2, 16, 32, 32, 1, STYLE_REALISTIC);
        finish_checks();
    endtask

    // single: one group then idle, then a short group closed early
    task automatic test_single();
        longint started;
        watchdog_limit = 20000;
        start_with_resets();
        dec_ready_percent = 100;
        queue_groups(1, 16, 256, 256, 1, STYLE_REALISTIC);
        started = cycle;
        wait_drained(400);
        if (checked_groups != 1) fail("the single group did not come out");
        note($sformatf("single group out after %0d cycles", group_done_cycle[0] - started));
        send_queue.push_back(make_group(3, 8, 136, 0, STYLE_REALISTIC));
        wait_drained(400);
        if (checked_groups != 2) fail("the short group did not come out");
        finish_checks();
    endtask

    // stall: output held off over three full groups
    task automatic test_stall();
        longint stall_start;
        longint stalls_before;
        watchdog_limit = 30000;
        start_with_resets();
        dec_ready_percent = 0;
        cand_gap_percent = 0;
        queue_groups(7, 16, 256, 256, 1, STYLE_REALISTIC);
        while (!run_over && !dec_valid) wait_cycles(1);
        stall_start = cycle;
        wait_cycles(3200);
        if (out_group != 0 || out_beat != 0) fail("beats taken while dec_ready was low");
        if (!dec_valid) fail("no beat offered during the stall");
        if (in_stalls == 0) fail("the input never stalled while the output was held");
        note($sformatf("output held for %0d cycles, %0d input stall cycles, %0d groups taken in",
                       cycle - stall_start, in_stalls, input_group_count));
        stalls_before = out_stalls;
        dec_ready_percent = 100;
        wait_cycles(1500);
        dec_ready_percent = 70;
        finish_checks();
        if (checked_groups != 7) fail($sformatf("%0d groups checked, expected 7", checked_groups));
        if (stalls_before < 3000) fail($sformatf("only %0d output stall cycles", stalls_before));
    endtask

    // ties: directed tie, wrap and lambda cases
    function automatic spo_cu directed_cu(int kind, int length);
        spo_cu cu;
        cu = new(length);
        for (int p = 0; p < length; p++) begin
            case (kind)
                // All unmatched
                0: cu.position[p] = make_position(8'(rand32()), 4'b0000, 5'(rand32()), 5'(rand32()), 5'(rand32()), 5'(rand32()));
                // Vector 0 at position 0 only
                1: cu.position[p] = p == 0 ? make_position(8'd255, 4'b0001, 5'd2, 5'd9, 5'd9, 5'd9)
                                           : make_position(8'd16, 4'b0000, 5'd0, 5'd0, 5'd0, 5'd0);
                // Unmatched and a continuing vector at equal metrics
                2: cu.position[p] = p == 0 ? make_position(8'd255, 4'b0001, 5'd0, 5'd0, 5'd0, 5'd0)
                                           : make_position(8'd32, 4'b0001, 5'd3, 5'd0, 5'd0, 5'd0);
                // Start and continue tie in vector 1, which takes the path at the end
                3: cu.position[p] = p == 0 ? make_position(8'd255, 4'b0001, 5'd0, 5'd0, 5'd0, 5'd0)
                                  : p == length - 1 ? make_position(8'd255, 4'b0010, 5'd0, 5'd0, 5'd0, 5'd0)
                                  : make_position(8'd255, 4'b0011, 5'd0, 5'd0, 5'd0, 5'd0);
                // Vectors 2 and 3 equal throughout
                4: cu.position[p] = make_position(8'd255, 4'b1100, 5'd0, 5'd0, 5'd5, 5'd5);
                // Every vector everywhere at the largest error
                5: cu.position[p] = make_position(8'd255, 4'b1111, 5'd31, 5'd31, 5'd31, 5'd31);
                // Vector 3 at position 0, then all unmatched
                default: cu.position[p] = p == 0 ? make_position(8'd255, 4'b1000, 5'd0, 5'd0, 5'd0, 5'd0)
                                                 : make_position(8'd8, 4'b0000, 5'd0, 5'd0, 5'd0, 5'd0);
            endcase
        end
        return cu;
    endfunction

    function automatic void expect_path(spo_cu cu, string name, logic [19:0] cost, logic [2:0] first_state,
                                        bit first_start, logic [2:0] second_state, bit second_start,
                                        logic [2:0] rest_state);
        cu.evaluate(SPO_DEFAULT_PARAMS);
        if (cu.cost !== cost) fail($sformatf("model: %s costs %0d, derived %0d", name, cu.cost, cost));
        if (cu.state[0] !== first_state || cu.start[0] !== first_start ||
            cu.state[1] !== second_state || cu.start[1] !== second_start)
            fail($sformatf("model: %s starts %0d/%0b %0d/%0b", name, cu.state[0], cu.start[0], cu.state[1], cu.start[1]));
        for (int p = 2; p < cu.length; p++)
            if (cu.state[p] !== rest_state || cu.start[p]) begin
                fail($sformatf("model: %s position %0d is %0d/%0b", name, p, cu.state[p], cu.start[p]));
                break;
            end
    endfunction

    task automatic test_ties();
        spo_cu cus[$];
        spo_cu unmatched;
        int ties_before [3];
        int wrapped_before;
        watchdog_limit = 30000;
        start_with_resets();
        dec_ready_percent = 90;

        // Check derived paths with the default set
        cus.push_back(directed_cu(0, 64));
        cus.push_back(directed_cu(1, 16));
        cus.push_back(directed_cu(2, 48));
        cus.push_back(directed_cu(3, 40));
        cus.push_back(directed_cu(4, 32));
        cus.push_back(directed_cu(6, 8));
        ties_before[0] = ties_select;
        ties_before[1] = ties_minimum;
        ties_before[2] = ties_final;
        expect_path(cus[1], "vector at position 0", 20'd36, 3'd1, 1, 3'd0, 0, 3'd0);
        expect_path(cus[2], "unmatched and continue tie", 20'd192, 3'd1, 1, 3'd0, 0, 3'd0);
        expect_path(cus[3], "start and continue tie", 20'd46, 3'd1, 1, 3'd2, 1, 3'd2);
        expect_path(cus[4], "final tie", 20'd195, 3'd3, 1, 3'd3, 0, 3'd3);
        for (int c = cus.size(); c < 16; c++) cus.push_back(make_cu(random_length(8, 96), STYLE_TIES));
        send_queue.push_back(group_of(cus));
        wait_drained();
        if (ties_select == ties_before[0] || ties_minimum == ties_before[1] || ties_final == ties_before[2])
            fail("the tie group did not produce every kind of tie");

        // Pass 2^16 with lambda 0xFF and high rates
        commit_set('{lambda: 8'hFF, rate_start: 32'hFFFF_FFFF, rate_cont: 32'hF0FF_E0FF}, 1);
        wrapped_before = wrapped_cus;
        cus.delete();
        unmatched = new(256);
        for (int p = 0; p < 256; p++) unmatched.position[p] = make_position(8'd255, 4'b0000, 5'd31, 5'd0, 5'd0, 5'd0);
        cus.push_back(unmatched);
        cus.push_back(directed_cu(5, 256));
        cus.push_back(make_cu(256, STYLE_HEAVY));
        cus.push_back(make_cu(256, STYLE_HEAVY));
        cus.push_back(make_cu(248, STYLE_HEAVY));
        send_queue.push_back(group_of(cus));
        wait_drained();
        if (unmatched.cost !== 20'h1FC00) fail($sformatf("model: unmatched CU at lambda 0xFF costs %0d", unmatched.cost));
        if (wrapped_cus < wrapped_before + 4) fail("too few CUs passed 2^16");

        // Run lambda 0, every rate term 0
        commit_set('{lambda: 8'h00, rate_start: 32'hFFFF_FFFF, rate_cont: 32'h8040_2010}, 1);
        cus.delete();
        for (int c = 0; c < 10; c++) cus.push_back(make_cu(random_length(8, 64), STYLE_TIES));
        cus.push_back(directed_cu(3, 24));
        cus.push_back(directed_cu(4, 24));
        send_queue.push_back(group_of(cus));

        // Run equal start and continue rates
        wait_drained();
        commit_set('{lambda: 8'h20, rate_start: 32'h1020_3040, rate_cont: 32'h1020_3040}, 1);
        queue_groups(1, 16, 8, 64, 0, STYLE_TIES);
        finish_checks();
    endtask

    // axi: register map and channel behaviour
    task automatic test_axi();
        logic [31:0] value;
        logic [31:0] old_value;
        bit ok_first;
        bit ok_second;
        bit ok_third;
        watchdog_limit = 20000;
        start_with_resets();

        // Read the reset values
        note("reset values");
        axi_check(REG_ID, ID_VALUE);
        axi_check(REG_CONFIG, CONFIG_VALUE);
        axi_check(REG_LAMBDA, 32'h0000_0010);
        axi_check(REG_RATE_START, 32'h2020_2020);
        axi_check(REG_RATE_CONT, 32'h0808_0808);
        axi_check(REG_COMMIT, 32'h0);
        axi_check(REG_STATUS, 32'h0);
        axi_check(REG_CU_COUNT, 32'h0);
        axi_check(REG_GROUP_COUNT, 32'h0);
        axi_check(REG_IN_STALLS, 32'h0);
        axi_check(REG_OUT_STALLS, 32'h0);

        // Write unmapped and read-only addresses
        note("unmapped and read-only addresses");
        foreach (UNMAPPED[i]) begin
            axi_write(UNMAPPED[i], rand32());
            axi_check(UNMAPPED[i], 32'h0);
        end
        axi_write(REG_ID, 32'hFFFF_FFFF);
        axi_write(REG_CONFIG, 32'hFFFF_FFFF);
        axi_write(REG_STATUS, 32'hFFFF_FFFF);
        axi_write(REG_CU_COUNT, 32'h1234);
        axi_write(REG_OUT_STALLS, 32'h1234);
        axi_check(REG_ID, ID_VALUE);
        axi_check(REG_CONFIG, CONFIG_VALUE);
        axi_check(REG_STATUS, 32'h0);
        axi_check(REG_CU_COUNT, 32'h0);
        axi_check(REG_OUT_STALLS, 32'h0);

        // Write with byte strobes and low address bits
        note("write strobes");
        axi_write(REG_RATE_START, 32'hA1B2_C3D4, 4'b0101);
        axi_check(REG_RATE_START, 32'h20B2_20D4);
        axi_write(REG_RATE_START | 12'h3, 32'h1122_3344, 4'b1000);
        axi_check(REG_RATE_START | 12'h2, 32'h11B2_20D4);
        axi_write(REG_LAMBDA, 32'hFFFF_FF5A, 4'b1110);
        axi_check(REG_LAMBDA, 32'h0000_0010);
        axi_write(REG_LAMBDA | 12'h1, 32'hFFFF_FF5A, 4'b0001);
        axi_check(REG_LAMBDA, 32'h0000_005A);
        axi_write(REG_RATE_CONT, 32'hDEAD_BEEF, 4'b0000);
        axi_check(REG_RATE_CONT, 32'h0808_0808);

        // Send address and data in either order
        note("address before data and data before address");
        axi_write(REG_RATE_CONT, 32'h0102_0304, 4'hF, 0, 3, 0);
        axi_check(REG_RATE_CONT, 32'h0102_0304);
        axi_write(REG_RATE_CONT, 32'h0506_0708, 4'hF, 4, 0, 0);
        axi_check(REG_RATE_CONT, 32'h0506_0708);

        // Read and write one register at one edge
        note("read and write at one edge");
        for (int round = 0; round < 3; round++) begin
            old_value = shadow_rate_cont;
            fork
                axi_write(REG_RATE_CONT, rand32());
                axi_read(REG_RATE_CONT, value);
            join
            if (last_read_acycle != last_write_acycle) fail("read and write not taken at one edge");
            if (value !== old_value) fail($sformatf("read at the write edge returned %h, expected old %h", value, old_value));
        end

        // Run back-to-back transfers
        note("back-to-back transfers");
        s_axi_rready = 1;
        s_axi_bready = 1;
        fork
            begin
                foreach (BURST_MAP[i]) begin
                    s_axi_araddr = BURST_MAP[i];
                    s_axi_arvalid = 1;
                    do @(posedge aclk); while (!s_axi_arready);
                    #(period_ns / 2);
                end
                s_axi_arvalid = 0;
            end
            begin
                for (int i = 0; i < 6; i++) begin
                    s_axi_awaddr = (i % 2 == 1) ? REG_RATE_START : REG_LAMBDA;
                    s_axi_wdata = rand32();
                    s_axi_wstrb = 4'hF;
                    s_axi_awvalid = 1;
                    s_axi_wvalid = 1;
                    fork
                        begin
                            do @(posedge aclk); while (!s_axi_awready);
                            #(period_ns / 2);
                            s_axi_awvalid = 0;
                        end
                        begin
                            do @(posedge aclk); while (!s_axi_wready);
                            #(period_ns / 2);
                            s_axi_wvalid = 0;
                        end
                    join
                end
            end
        join
        wait_cycles(8);
        s_axi_rready = 0;
        s_axi_bready = 0;

        // Hold off responses while the next transfer waits
        note("bready and rready held low");
        fork
            aw_send(REG_LAMBDA, ok_first);
            w_send(32'h21, 4'hF, ok_second);
        join
        fork
            b_take(10, ok_third);
            begin
                wait_cycles(2);
                fork
                    aw_send(REG_RATE_CONT, ok_first);
                    w_send(32'h3132_3334, 4'hF, ok_second);
                join
            end
        join
        b_take(3, ok_third);
        axi_check(REG_LAMBDA, 32'h21);
        ar_send(REG_RATE_CONT, ok_first);
        fork
            r_take(10, value, ok_second);
            begin
                wait_cycles(2);
                ar_send(REG_LAMBDA, ok_third);
            end
        join
        if (value !== 32'h3132_3334) fail($sformatf("held read returned %h", value));
        r_take(5, value, ok_second);
        if (value !== 32'h21) fail($sformatf("second held read returned %h", value));

        // Commit at idle
        note("commit at idle");
        axi_write(REG_LAMBDA, 32'h18);
        axi_write(REG_RATE_START, 32'h4030_2010);
        axi_write(REG_RATE_CONT, 32'h0403_0201);
        axi_write(REG_COMMIT, 32'h1);
        wait_cycles(16);
        axi_check(REG_STATUS, 32'h0);
        resolve_load(0, committed);

        // Read and write counters under traffic
        note("counters under traffic");
        dec_ready_percent = 60;
        cand_gap_percent = 10;
        queue_groups(3, 16, 32, 32, 1, STYLE_REALISTIC);
        for (int i = 0; i < 30; i++) begin
            axi_write(REG_IN_STALLS + 12'(4 * (i % 2)), 32'h0);
            read_counters();
        end
        finish_checks();
    endtask

    // long_short: one long group followed by short groups
    task automatic test_long_short();
        watchdog_limit = 20000;
        start_with_resets();
        dec_ready_percent = 60;
        cand_gap_percent = 5;
        queue_groups(1, 16, 256, 256, 1, STYLE_REALISTIC);
        queue_groups(6, 16, 16, 16, 1, STYLE_REALISTIC);
        finish_checks();
        if (checked_groups != 7) fail($sformatf("%0d groups checked, expected 7", checked_groups));
    endtask

    // Helpers of the load tests
    // A waiting group start is held at most by the one load in progress, which runs for ten cycles.
    localparam int LOAD_HOLDOFF = 10;

    // Return so that the next write lands at the first aclk edge from clk edge target
    task automatic wait_to_land(longint target);
        do begin
            @(posedge aclk);
            #(period_ns / 2);
        end while (cycle + 2 < target);
    endtask

    task automatic stage_set(spo_params_t params);
        axi_write(REG_LAMBDA, {24'h0, params.lambda});
        axi_write(REG_RATE_START, params.rate_start);
        axi_write(REG_RATE_CONT, params.rate_cont);
    endtask

    task automatic expect_pending(string when);
        logic [31:0] value;
        axi_read(REG_STATUS, value);
        if (!value[16]) fail($sformatf("STATUS=%h %s, expected pending 1", value, when));
    endtask

    // Wait for the load to end and check its first group against the one that must use it
    task automatic resolve_exact(spo_params_t params, int expected_first, string what);
        int first_group;
        poll_status(first_group);
        if (first_group != expected_first)
            fail($sformatf("STATUS.first_group=%0d %s, expected %0d", first_group, what, expected_first));
        last_first_group = first_group;
        resolve_load(first_group, params);
    endtask

    task automatic wait_taken(int count);
        while (!run_over && input_group_count < count) @(posedge clk);
    endtask

    function automatic spo_params_t other_params(spo_params_t params);
        spo_params_t other;
        other = random_params();
        if (other.lambda == params.lambda) other.lambda = ~params.lambda;
        return other;
    endfunction

    // load_window: two commits inside the latch window of one group start
    task automatic test_load_window();
        int first_offsets [4] = '{4, 6, 8, 12};
        int writes_between [4] = '{1, 3, 2, 1};
        watchdog_limit = cycle + 20000;
        start_with_resets();
        note("two commits in the latch window of a group start");
        dec_ready_percent = 100;
        cand_gap_percent = 0;
        foreach (first_offsets[round]) begin
            spo_params_t first_set;
            spo_params_t second_set;
            int group;
            longint taken;
            longint first_commit;
            if (round == 0) begin
                first_set = '{lambda: 8'h00, rate_start: 32'hFFFF_0000, rate_cont: 32'h00FF_0000};
                second_set = first_set;
                second_set.lambda = 8'hC3;
            end else begin
                first_set = random_params();
                second_set = other_params(first_set);
                if (writes_between[round] < 3) second_set.rate_cont = first_set.rate_cont;
                if (writes_between[round] < 2) second_set.rate_start = first_set.rate_start;
            end
            stage_set(first_set);

            // Take a group of sixteen one-beat CUs
            group = input_group_count;
            queue_groups(1, 16, 8, 8, 1, STYLE_REALISTIC);
            wait_taken(group + 1);
            taken = group_taken_cycle;

            // Commit both sets before the engines have latched their copies
            wait_to_land(taken + first_offsets[round]);
            axi_write(REG_COMMIT, 32'h1);
            first_commit = last_commit_cycle;
            if (writes_between[round] >= 3) axi_write(REG_RATE_CONT, second_set.rate_cont);
            if (writes_between[round] >= 2) axi_write(REG_RATE_START, second_set.rate_start);
            axi_write(REG_LAMBDA, {24'h0, second_set.lambda});
            axi_write(REG_COMMIT, 32'h1);
            note($sformatf("group %0d taken at %0d, commits at %0d and %0d", group, taken, first_commit,
                           last_commit_cycle));
            expect_pending($sformatf("after two commits at the start of group %0d", group));
            resolve_exact(second_set, group + 1, "after two commits at a group start");

            // Check the next group against the second set
            queue_groups(1, 16, 8, 8, 1, STYLE_REALISTIC);
            wait_drained();
        end
        finish_checks();
    endtask

    // load_during: a commit that waits for the latch window, then two more around its load
    task automatic test_load_during();
        int first_offsets [5] = '{4, 6, 8, 10, 12};
        watchdog_limit = cycle + 20000;
        start_with_resets();
        note("a commit in the latch window and two more around its load");
        dec_ready_percent = 100;
        cand_gap_percent = 0;
        foreach (first_offsets[round]) begin
            spo_params_t first_set;
            spo_params_t second_set;
            spo_params_t third_set;
            int group;
            longint taken;
            longint commits [3];
            first_set = random_params();
            second_set = other_params(first_set);
            third_set = other_params(second_set);
            third_set.rate_start = second_set.rate_start;
            third_set.rate_cont = second_set.rate_cont;
            stage_set(first_set);

            group = input_group_count;
            queue_groups(1, 16, 8, 8, 1, STYLE_REALISTIC);
            wait_taken(group + 1);
            taken = group_taken_cycle;

            // Commit three sets with the writes back to back
            wait_to_land(taken + first_offsets[round]);
            axi_write(REG_COMMIT, 32'h1);
            commits[0] = last_commit_cycle;
            stage_set(second_set);
            axi_write(REG_COMMIT, 32'h1);
            commits[1] = last_commit_cycle;
            axi_write(REG_LAMBDA, {24'h0, third_set.lambda});
            axi_write(REG_COMMIT, 32'h1);
            commits[2] = last_commit_cycle;
            note($sformatf("group %0d taken at %0d, commits at %0d, %0d and %0d", group, taken, commits[0],
                           commits[1], commits[2]));
            expect_pending("after the third commit");
            resolve_exact(third_set, group + 1, "after three commits at a group start");

            queue_groups(1, 16, 8, 8, 1, STYLE_REALISTIC);
            wait_drained();
        end
        finish_checks();
    endtask

    // load_reset: aresetn alone, or rst_n and then aresetn, after loaded commits
    task automatic test_load_reset();
        int delays [5] = '{0, 5, 6, 7, 8};
        spo_group none[$];
        watchdog_limit = cycle + 20000;
        start_with_resets();
        note("aresetn after two loaded commits");
        dec_ready_percent = 100;
        cand_gap_percent = 0;
        foreach (delays[round]) begin
            bit core;
            core = delays[round] > 0;
            commit_set(random_params(), 1);
            commit_set(random_params(), 1);
            queue_groups(1, 16, 8, 32, 0, STYLE_REALISTIC);
            wait_drained(16);

            // Assert the resets half a clk cycle after an aclk edge
            @(posedge aclk);
            #(period_ns / 2);
            if (core) begin
                note($sformatf("rst_n asserted, aresetn %0d cycles later", delays[round]));
                fork
                    pulse_resets(1, 0, none);
                    begin
                        repeat (delays[round]) @(posedge clk);
                        #(period_ns / 2);
                        pulse_resets(0, 1, none);
                    end
                join
            end else begin
                note("aresetn asserted for four aclk cycles");
                pulse_resets(0, 1, none);
            end

            // Check that the defaults are loaded and used
            expect_pending("in the first read after aresetn");
            resolve_exact(SPO_DEFAULT_PARAMS, core ? 0 : input_group_count, "after the default load");
            send_queue.push_back(make_group(1, 8, 64, 0, STYLE_REALISTIC));
            queue_groups(1, 16, 32, 32, 1, STYLE_REALISTIC);
            wait_drained(16);
        end

        // Reset while a commit waits for the latch window, then while its load runs
        for (int round = 0; round < 2; round++) begin
            int group;
            stage_set(random_params());
            group = input_group_count;
            queue_groups(1, 16, 8, 8, 1, STYLE_REALISTIC);
            wait_taken(group + 1);
            wait_to_land(group_taken_cycle + (round == 0 ? 4 : 22));
            axi_write(REG_COMMIT, 32'h1);
            note($sformatf("aresetn asserted after the COMMIT at %0d, group %0d taken at %0d", last_commit_cycle,
                           group, group_taken_cycle));
            pulse_resets(0, 1, none);
            expect_pending("in the first read after aresetn");
            resolve_exact(SPO_DEFAULT_PARAMS, group + 1, "after aresetn with a load outstanding");
            queue_groups(1, 16, 8, 8, 1, STYLE_REALISTIC);
            wait_drained(16);
        end
        finish_checks();
    endtask

    // load_burst: COMMIT writes back to back while full groups wait
    task automatic test_load_burst();
        localparam int LENGTH = 64;
        localparam int BURST_COMMITS = 300;
        spo_params_t steady;
        spo_params_t last_set;
        longint burst_start;
        longint burst_end;
        longint widest;
        int done_before;
        int commits_before;
        int reads;
        int first_group;
        bit burst_on;
        watchdog_limit = cycle + 20000;
        start_with_resets();
        note("COMMIT writes back to back");
        dec_ready_percent = 100;
        cand_gap_percent = 0;
        steady = random_params();
        last_set = other_params(steady);
        commit_set(steady, 1);
        queue_groups(14, 16, LENGTH, LENGTH, 1, STYLE_REALISTIC);
        while (!run_over && out_group < 2) wait_cycles(1);

        // Recommit the active set, then commit a new one, with STATUS read alongside
        note($sformatf("%0d COMMIT writes from group %0d on", BURST_COMMITS + 1, out_group));
        burst_start = cycle;
        done_before = group_done_cycle.size();
        commits_before = commits_taken;
        burst_on = 1;
        reads = 0;
        fork
            begin
                repeat (BURST_COMMITS) axi_write(REG_COMMIT, 32'h1);
                burst_on = 0;
                stage_set(last_set);
                axi_write(REG_COMMIT, 32'h1);
            end
            begin
                // Read from the edge after the first COMMIT, because a read at its edge sees the state before it
                while (!run_over && commits_taken == commits_before) @(posedge aclk);
                #(period_ns / 2);
                while (burst_on && !run_over) begin
                    expect_pending("during the COMMIT burst");
                    reads++;
                end
            end
        join
        expect_pending("after the last COMMIT");
        burst_end = cycle;
        note($sformatf("burst from %0d to %0d, %0d STATUS reads, %0d groups sent", burst_start, burst_end, reads,
                       group_done_cycle.size() - done_before));
        poll_status(first_group);
        if (first_group < out_group || first_group > input_group_count + 1)
            fail($sformatf("STATUS.first_group=%0d outside %0d to %0d", first_group, out_group, input_group_count + 1));
        resolve_load(first_group, last_set);
        wait_drained();
        if (first_group >= input_group_count) fail($sformatf("no group after group %0d uses the last set", first_group));

        // Check the spacing of the groups sent during and after the burst
        // With dec_ready held at 1 each group is sent a fixed time after its start, so the sends are spaced
        // like the starts.
        widest = 0;
        for (int g = done_before + 1; g < group_done_cycle.size(); g++)
            if (group_done_cycle[g] - group_done_cycle[g - 1] > widest) widest = group_done_cycle[g] - group_done_cycle[g - 1];
        note($sformatf("groups sent at most %0d cycles apart, limit %0d", widest, 3 * LENGTH + LOAD_HOLDOFF));
        if (widest > 3 * LENGTH + LOAD_HOLDOFF)
            fail($sformatf("groups sent %0d cycles apart during the COMMIT burst, limit %0d", widest,
                           3 * LENGTH + LOAD_HOLDOFF));
        if (group_done_cycle.size() - done_before < 8) fail("too few groups sent during and after the burst");
        finish_checks();
    endtask

    // load: the four load tests in turn
    task automatic test_load();
        test_load_window();
        test_load_during();
        test_load_reset();
        test_load_burst();
    endtask

    // Test selection
    initial begin
        registers_to_defaults();
        schedule_reset(SPO_DEFAULT_PARAMS);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        rng_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
        if (rng_state == 0) rng_state = 1;
        if (test_name != "reset_both") begin
            rst_n = 0;
            aresetn = 0;
        end
        #(period_ns / 4);
        note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
        case (test_name)
            "workload":   test_workload();
            "random":     test_random();
            "reset_core": test_reset_core();
            "reset_axi":  test_reset_axi();
            "reset_both": test_reset_both();
            "commit":     test_commit();
            "single":     test_single();
            "stall":      test_stall();
            "ties":       test_ties();
            "axi":        test_axi();
            "long_short": test_long_short();
            "load":       test_load();
            "load_window": test_load_window();
            "load_during": test_load_during();
            "load_reset": test_load_reset();
            "load_burst": test_load_burst();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        pass();
    end

endmodule
