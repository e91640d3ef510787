// Group control and traceback for the prover

module spo_trace_pair #(
    parameter int ENGINES = 8
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          register_reset_n,
    input  logic                          scan_en,

    // group control
    input  logic [1:0]                    bank_complete,
    input  logic [1:0][12*ENGINES-1:0]    bank_beats,
    input  logic [1:0][5:0]               bank_lmax_beats,
    input  logic [1:0][4:0]               bank_count,
    output logic                          bank_take,
    output logic                          bank_take_index,
    output logic                          bank_release,
    output logic                          bank_release_index,
    output logic [ENGINES-1:0]            engine_start,
    output logic [8:0]                    group_length,
    output logic [18*ENGINES-1:0]         group_lengths,
    output logic                          group_bank,
    output logic [1:0]                    group_header_bank,
    output logic [7:0]                    active_lambda,
    output logic [35:0]                   active_start_terms,
    output logic [35:0]                   active_cont_terms,
    input  logic                          last_group_done,
    output logic                          header_write,
    output logic [15:0]                   header_group,
    output logic [4:0]                    header_count,
    output logic [1:0]                    view_bank,
    output logic                          send_start,
    output logic [1:0]                    send_header_bank,
    output logic                          send_dec_bank,
    input  logic                          send_busy,
    input  logic                          group_sent,
    input  logic [7:0]                    committed_lambda,
    input  logic [31:0]                   committed_rate_start,
    input  logic [31:0]                   committed_rate_cont,
    input  logic                          commit_toggle,
    output logic                          commit_seen,
    output logic                          load_pending,
    output logic [15:0]                   first_group,

    // traceback
    input  logic [143:0]                  lengths,
    input  logic [47:0]                   final_states,
    output logic                          done,
    output logic                          read_enable,
    output logic                          read_bank,
    output logic [7:0]                    read_address,
    input  logic [127:0]                  read_data,
    output logic                          dec_write,
    output logic                          dec_write_bank,
    output logic [7:0]                    dec_write_address,
    output logic [63:0]                   dec_write_data,

    // lemma
    output logic                          lemma_violation
);

    logic       traceback_start;
    logic [8:0] traceback_length;
    logic       traceback_bank;
    logic       traceback_busy;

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
        .traceback_done       (done),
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

    spo_traceback #(
        .ENGINES (ENGINES)
    ) u_traceback (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .start             (traceback_start),
        .group_length      (traceback_length),
        .bank              (traceback_bank),
        .lengths           (lengths),
        .final_states      (final_states),
        .done              (done),
        .busy              (traceback_busy),
        .read_enable       (read_enable),
        .read_bank         (read_bank),
        .read_address      (read_address),
        .read_data         (read_data),
        .dec_write         (dec_write),
        .dec_write_bank    (dec_write_bank),
        .dec_write_address (dec_write_address),
        .dec_write_data    (dec_write_data)
    );

    // State the lemma
    // The group control's own flag covers the traceback's busy flag, so busy
    // never decides a traceback start.
    assign lemma_violation = u_traceback.busy && !u_group_control.traceback_active;

endmodule
