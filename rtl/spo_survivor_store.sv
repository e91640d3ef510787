// Survivor store

module spo_survivor_store #(
    parameter int ENGINES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [ENGINES-1:0]    pair_strobe,
    input  logic [ENGINES*16-1:0] pair_decisions,
    input  logic [7:0]            last_pair_position,
    input  logic                  last_pair_bank,
    input  logic                  read_enable,
    input  logic                  read_bank,
    input  logic [7:0]            read_address,
    output logic [127:0]          read_data
);

    localparam int LAST = ENGINES - 1;

    logic [127:0] aligned;

    // Align the engine pairs
    // Stage k of engine e loads on the strobe of engine e+k. The chains then
    // follow the engines' own schedule and hold through idle gaps.
    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
        localparam int DEPTH = LAST - e;

        if (DEPTH == 0) begin : g_direct
            assign aligned[16*e +: 16] = pair_decisions[16*e +: 16];
        end else begin : g_chain
            logic [DEPTH-1:0][15:0] stage;

            always_ff @(posedge clk) begin
                if (pair_strobe[e]) begin
                    stage[0] <= pair_decisions[16*e +: 16];
                end
                for (int k = 1; k < DEPTH; k++) begin
                    if (pair_strobe[e + k]) begin
                        stage[k] <= stage[k - 1];
                    end
                end
            end

            assign aligned[16*e +: 16] = stage[DEPTH-1];
        end
    end

    if (16 * ENGINES < 128) begin : g_unused
        assign aligned[127:16*ENGINES] = '0;
    end

    // Register the word beside the macros
    logic         write_pending;
    logic         write_bank;
    logic [7:0]   write_address;
    logic [127:0] write_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= pair_strobe[LAST];
        end
    end

    always_ff @(posedge clk) begin
        if (pair_strobe[LAST]) begin
            write_bank    <= last_pair_bank;
            write_address <= last_pair_position;
            write_word    <= aligned;
        end
    end

    // Drive the macro ports
    // The read address is taken straight from the traceback's flops, because
    // the data must be registered here and still arrive two cycles after the
    // request. A write wins if both ever meet in one macro.
    logic         s0_write;
    logic         s1_write;
    logic         s0_read;
    logic         s1_read;
    logic [127:0] s0_data;
    logic [127:0] s1_data;

    assign s0_write = write_pending & ~write_bank;
    assign s1_write = write_pending & write_bank;
    assign s0_read  = read_enable & ~read_bank;
    assign s1_read  = read_enable & read_bank;

    spo_sram_256x128 u_s0 (
        .clk        (clk),
        .ce         (s0_write | s0_read),
        .we         (s0_write),
        .address    (s0_write ? write_address : read_address),
        .write_data (write_word),
        .read_data  (s0_data)
    );

    spo_sram_256x128 u_s1 (
        .clk        (clk),
        .ce         (s1_write | s1_read),
        .we         (s1_write),
        .address    (s1_write ? write_address : read_address),
        .write_data (write_word),
        .read_data  (s1_data)
    );

    // Capture the read data
    logic read_pending;
    logic read_pending_bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        read_pending_bank <= read_bank;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= read_pending_bank ? s1_data : s0_data;
        end
    end

endmodule
