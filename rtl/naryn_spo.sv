// Naryn-SPO top level

module naryn_spo #(
    parameter int ENGINES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         aclk,
    input  logic         aresetn,

    // candidate input
    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic [255:0] cand_data,
    input  logic         cand_cu_last,
    input  logic         cand_group_last,

    // decision output
    output logic         dec_valid,
    input  logic         dec_ready,
    output logic [63:0]  dec_data,
    output logic         dec_last,

    // AXI4-Lite
    input  logic [11:0]  s_axi_awaddr,
    input  logic [2:0]   s_axi_awprot,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic [2:0]   s_axi_arprot,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Core reset copies, one for each unit
    localparam int RESET_CANDIDATE = 0;
    localparam int RESET_ENGINE    = 1;
    localparam int RESET_SURVIVOR  = RESET_ENGINE + ENGINES;
    localparam int RESET_TRACEBACK = RESET_SURVIVOR + 1;
    localparam int RESET_PACKER    = RESET_TRACEBACK + 1;
    localparam int RESET_REGISTERS = RESET_PACKER + 1;
    localparam int RESET_COPIES    = RESET_REGISTERS + 1;
    logic [RESET_COPIES-1:0] unit_rst_n;

    // Group starts
    logic [ENGINES-1:0]      engine_start;
    logic [8:0]              group_length;
    logic [18*ENGINES-1:0]   group_lengths;
    logic                    group_bank;
    logic [1:0]              group_header_bank;
    logic [7:0]              active_lambda;
    logic [35:0]             active_start_terms;
    logic [35:0]             active_cont_terms;

    // Candidate reads
    logic [ENGINES-1:0]      beat_request;
    logic [ENGINES-1:0]      beat_request_bank;
    logic [8*ENGINES-1:0]    beat_address;
    logic [255:0]            beat_even;
    logic [255:0]            beat_odd;

    // Engine results
    logic [ENGINES-1:0]      pair_strobe;
    logic [16*ENGINES-1:0]   pair_decisions;
    logic [8*ENGINES-1:0]    pair_position;
    logic [ENGINES-1:0]      pair_bank;
    logic [ENGINES-1:0]      final_valid_even;
    logic [ENGINES-1:0]      final_valid_odd;
    logic [20*ENGINES-1:0]   final_cost_even;
    logic [20*ENGINES-1:0]   final_cost_odd;
    logic [3*ENGINES-1:0]    final_state_even;
    logic [3*ENGINES-1:0]    final_state_odd;
    logic [2*ENGINES-1:0]    final_header_bank;
    logic [ENGINES-1:0]      group_done;

    // Header banks
    logic                    header_write;
    logic [15:0]             header_group;
    logic [4:0]              header_count;
    logic [1:0]              view_bank;
    logic [143:0]            view_lengths;
    logic [47:0]             view_states;

    // Traceback
    logic                    traceback_start;
    logic [8:0]              traceback_length;
    logic                    traceback_bank;
    logic                    traceback_done;
    logic                    traceback_busy;
    logic                    survivor_read_enable;
    logic                    survivor_read_bank;
    logic [7:0]              survivor_read_address;
    logic [127:0]            survivor_read_data;
    logic                    dec_write;
    logic                    dec_write_bank;
    logic [7:0]              dec_write_address;
    logic [63:0]             dec_write_data;

    // Sending
    logic                    send_start;
    logic [1:0]              send_header_bank;
    logic                    send_dec_bank;
    logic                    send_busy;
    logic                    group_sent;
    logic                    cu_sent;
    logic                    out_stall;
    logic                    in_stall;

    // Parameter sets
    logic [7:0]              committed_lambda;
    logic [31:0]             committed_rate_start;
    logic [31:0]             committed_rate_cont;
    logic                    commit_toggle;
    logic                    commit_seen;
    logic                    load_pending;
    logic                    register_reset_n;
    logic [15:0]             first_group;

    // Register the core reset once for each unit
    // Each unit takes its own copy, which the placer puts beside the unit's
    // flops, so that no single flop drives every core flop across the die.
    // The copies are equal, and the synthesis script keeps them apart.
    for (genvar u = 0; u < RESET_COPIES; u++) begin : g_unit_reset
        logic rst_q;
        always_ff @(posedge clk) begin
            rst_q <= rst_n;
        end
        assign unit_rst_n[u] = rst_q;
    end

    // Tie off the scan outputs
    assign scan_out = '0;

    spo_candidate_buffer #(
        .ENGINES (ENGINES)
    ) u_candidate_buffer (
        .clk                  (clk),
        .rst_n                (unit_rst_n[RESET_CANDIDATE]),
        .rst_n_port           (rst_n),
        .register_reset_n     (register_reset_n),
        .cand_valid           (cand_valid),
        .cand_ready           (cand_ready),
        .cand_data            (cand_data),
        .cand_cu_last         (cand_cu_last),
        .cand_group_last      (cand_group_last),
        .in_stall             (in_stall),
        .engine_start         (engine_start),
        .group_length         (group_length),
        .group_lengths        (group_lengths),
        .group_bank           (group_bank),
        .group_header_bank    (group_header_bank),
        .active_lambda        (active_lambda),
        .active_start_terms   (active_start_terms),
        .active_cont_terms    (active_cont_terms),
        .last_group_done      (group_done[ENGINES-1]),
        .beat_request         (beat_request),
        .beat_request_bank    (beat_request_bank),
        .beat_address         (beat_address),
        .beat_even            (beat_even),
        .beat_odd             (beat_odd),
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

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
        spo_engine #(
            .INDEX (e)
        ) u_engine (
            .clk               (clk),
            .rst_n             (unit_rst_n[RESET_ENGINE + e]),
            .scan_en           (scan_en),
            .start             (engine_start[e]),
            .group_length      (group_length),
            .length_even       (group_lengths[18*e +: 9]),
            .length_odd        (group_lengths[18*e+9 +: 9]),
            .cand_bank         (group_bank),
            .survivor_bank     (group_bank),
            .header_bank       (group_header_bank),
            .lambda            (active_lambda),
            .start_terms       (active_start_terms),
            .cont_terms        (active_cont_terms),
            .beat_request      (beat_request[e]),
            .beat_request_bank (beat_request_bank[e]),
            .beat_address      (beat_address[8*e +: 8]),
            .beat_even         (beat_even),
            .beat_odd          (beat_odd),
            .pair_strobe       (pair_strobe[e]),
            .pair_decisions    (pair_decisions[16*e +: 16]),
            .pair_position     (pair_position[8*e +: 8]),
            .pair_bank         (pair_bank[e]),
            .final_valid_even  (final_valid_even[e]),
            .final_valid_odd   (final_valid_odd[e]),
            .final_cost_even   (final_cost_even[20*e +: 20]),
            .final_cost_odd    (final_cost_odd[20*e +: 20]),
            .final_state_even  (final_state_even[3*e +: 3]),
            .final_state_odd   (final_state_odd[3*e +: 3]),
            .final_header_bank (final_header_bank[2*e +: 2]),
            .group_done        (group_done[e])
        );
    end

    spo_survivor_store #(
        .ENGINES (ENGINES)
    ) u_survivor_store (
        .clk                (clk),
        .rst_n              (unit_rst_n[RESET_SURVIVOR]),
        .scan_en            (scan_en),
        .pair_strobe        (pair_strobe),
        .pair_decisions     (pair_decisions),
        .last_pair_position (pair_position[8*(ENGINES-1) +: 8]),
        .last_pair_bank     (pair_bank[ENGINES-1]),
        .read_enable        (survivor_read_enable),
        .read_bank          (survivor_read_bank),
        .read_address       (survivor_read_address),
        .read_data          (survivor_read_data)
    );

    spo_traceback #(
        .ENGINES (ENGINES)
    ) u_traceback (
        .clk               (clk),
        .rst_n             (unit_rst_n[RESET_TRACEBACK]),
        .scan_en           (scan_en),
        .start             (traceback_start),
        .group_length      (traceback_length),
        .bank              (traceback_bank),
        .lengths           (view_lengths),
        .final_states      (view_states),
        .done              (traceback_done),
        .busy              (traceback_busy),
        .read_enable       (survivor_read_enable),
        .read_bank         (survivor_read_bank),
        .read_address      (survivor_read_address),
        .read_data         (survivor_read_data),
        .dec_write         (dec_write),
        .dec_write_bank    (dec_write_bank),
        .dec_write_address (dec_write_address),
        .dec_write_data    (dec_write_data)
    );

    spo_output_packer #(
        .ENGINES (ENGINES)
    ) u_output_packer (
        .clk               (clk),
        .rst_n             (unit_rst_n[RESET_PACKER]),
        .rst_n_port        (rst_n),
        .scan_en           (scan_en),
        .header_write      (header_write),
        .header_write_bank (group_header_bank),
        .header_group      (header_group),
        .header_count      (header_count),
        .header_lengths    (group_lengths),
        .final_valid_even  (final_valid_even),
        .final_valid_odd   (final_valid_odd),
        .final_cost_even   (final_cost_even),
        .final_cost_odd    (final_cost_odd),
        .final_state_even  (final_state_even),
        .final_state_odd   (final_state_odd),
        .final_header_bank (final_header_bank),
        .view_bank         (view_bank),
        .view_lengths      (view_lengths),
        .view_states       (view_states),
        .dec_write         (dec_write),
        .dec_write_bank    (dec_write_bank),
        .dec_write_address (dec_write_address),
        .dec_write_data    (dec_write_data),
        .send_start        (send_start),
        .send_header_bank  (send_header_bank),
        .send_dec_bank     (send_dec_bank),
        .send_busy         (send_busy),
        .group_sent        (group_sent),
        .dec_valid         (dec_valid),
        .dec_ready         (dec_ready),
        .dec_data          (dec_data),
        .dec_last          (dec_last),
        .cu_sent           (cu_sent),
        .out_stall         (out_stall)
    );

    spo_registers #(
        .ENGINES (ENGINES)
    ) u_registers (
        .aclk                 (aclk),
        .aresetn              (aresetn),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awprot         (s_axi_awprot),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arprot         (s_axi_arprot),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .clk                  (clk),
        .rst_n                (unit_rst_n[RESET_REGISTERS]),
        .cu_sent              (cu_sent),
        .group_sent           (group_sent),
        .in_stall             (in_stall),
        .out_stall            (out_stall),
        .first_group          (first_group),
        .commit_seen          (commit_seen),
        .load_pending         (load_pending),
        .register_reset_n     (register_reset_n),
        .committed_lambda     (committed_lambda),
        .committed_rate_start (committed_rate_start),
        .committed_rate_cont  (committed_rate_cont),
        .commit_toggle        (commit_toggle)
    );

endmodule
