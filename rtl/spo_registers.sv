// Register block

module spo_registers #(
    parameter int ENGINES = 8
) (
    // AXI4-Lite slave
    input  logic        aclk,
    input  logic        aresetn,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cu_sent,
    input  logic        group_sent,
    input  logic        in_stall,
    input  logic        out_stall,
    input  logic [15:0] first_group,
    input  logic        commit_seen,
    input  logic        load_pending,
    output logic        register_reset_n,
    output logic [7:0]  committed_lambda,
    output logic [31:0] committed_rate_start,
    output logic [31:0] committed_rate_cont,
    output logic        commit_toggle
);

    localparam logic [31:0] ID_VALUE = 32'h5350_4F01;
    localparam logic [7:0]  LAMBDA_RESET = 8'h10;
    localparam logic [31:0] RATE_START_RESET = 32'h2020_2020;
    localparam logic [31:0] RATE_CONT_RESET = 32'h0808_0808;

    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
    localparam logic [9:0] ADDRESS_LAMBDA = 10'h004;
    localparam logic [9:0] ADDRESS_RATE_START = 10'h005;
    localparam logic [9:0] ADDRESS_RATE_CONT = 10'h006;
    localparam logic [9:0] ADDRESS_COMMIT = 10'h007;
    localparam logic [9:0] ADDRESS_STATUS = 10'h008;
    localparam logic [9:0] ADDRESS_CU_COUNT = 10'h00C;
    localparam logic [9:0] ADDRESS_GROUP_COUNT = 10'h00D;
    localparam logic [9:0] ADDRESS_IN_STALLS = 10'h00E;
    localparam logic [9:0] ADDRESS_OUT_STALLS = 10'h00F;

    logic        areset_n;

    // Write channel state
    logic        aw_ready;
    logic        w_ready;
    logic        b_valid;
    logic        aw_held;
    logic        w_held;
    logic [9:0]  aw_address;
    logic [31:0] w_data;
    logic [3:0]  w_strobe;
    logic        aw_take;
    logic        w_take;
    logic        b_done;
    logic        write_fire;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        aw_held_next;
    logic        w_held_next;
    logic        b_valid_next;

    // Read channel state
    logic        ar_ready;
    logic        r_valid;
    logic [31:0] r_data;
    logic        ar_take;
    logic        r_done;
    logic [31:0] read_value;

    // Register file
    logic [7:0]  staged_lambda;
    logic [31:0] staged_rate_start;
    logic [31:0] staged_rate_cont;

    // Counters and their aclk copies
    logic [31:0] cu_count;
    logic [31:0] group_count;
    logic [31:0] in_stalls;
    logic [31:0] out_stalls;
    logic [31:0] cu_count_copy;
    logic [31:0] group_count_copy;
    logic [31:0] in_stalls_copy;
    logic [31:0] out_stalls_copy;
    logic [15:0] first_group_copy;
    logic        commit_seen_copy;
    logic        load_pending_copy;
    logic        pending;

    // Register the reset
    always_ff @(posedge aclk) begin
        areset_n <= aresetn;
    end

    assign register_reset_n = areset_n;

    // Gate the handshake outputs with the port reset
    assign s_axi_awready = aw_ready & aresetn;
    assign s_axi_wready = w_ready & aresetn;
    assign s_axi_bvalid = b_valid & aresetn;
    assign s_axi_arready = ar_ready & aresetn;
    assign s_axi_rvalid = r_valid & aresetn;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;
    assign s_axi_rdata = r_data;

    // Take address and data in either order
    assign aw_take = s_axi_awvalid & aw_ready & aresetn;
    assign w_take = s_axi_wvalid & w_ready & aresetn;
    assign b_done = b_valid & s_axi_bready & aresetn;
    assign write_fire = (aw_take | aw_held) & (w_take | w_held);
    assign write_address = aw_take ? s_axi_awaddr[11:2] : aw_address;
    assign write_data = w_take ? s_axi_wdata : w_data;
    assign write_strobe = w_take ? s_axi_wstrb : w_strobe;

    always_comb begin
        aw_held_next = (aw_held | aw_take) & !write_fire;
        w_held_next = (w_held | w_take) & !write_fire;
        b_valid_next = write_fire | (b_valid & !b_done);
    end

    always_ff @(posedge aclk) begin
        if (!areset_n) begin
            aw_ready <= 1'b0;
            w_ready <= 1'b0;
            b_valid <= 1'b0;
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            b_valid <= b_valid_next;
            aw_ready <= !aw_held_next & !b_valid_next;
            w_ready <= !w_held_next & !b_valid_next;
        end
    end

    always_ff @(posedge aclk) begin
        if (aw_take) begin
            aw_address <= s_axi_awaddr[11:2];
        end

        if (w_take) begin
            w_data <= s_axi_wdata;
            w_strobe <= s_axi_wstrb;
        end
    end

    // Write the staging registers and commit
    always_ff @(posedge aclk) begin
        if (!areset_n) begin
            staged_lambda <= LAMBDA_RESET;
            staged_rate_start <= RATE_START_RESET;
            staged_rate_cont <= RATE_CONT_RESET;
            committed_lambda <= LAMBDA_RESET;
            committed_rate_start <= RATE_START_RESET;
            committed_rate_cont <= RATE_CONT_RESET;
            commit_toggle <= 1'b0;
        end else if (write_fire) begin
            if ((write_address == ADDRESS_LAMBDA) && write_strobe[0]) begin
                staged_lambda <= write_data[7:0];
            end

            for (int k = 0; k < 4; k++) begin
                if ((write_address == ADDRESS_RATE_START) && write_strobe[k]) begin
                    staged_rate_start[8*k +: 8] <= write_data[8*k +: 8];
                end

                if ((write_address == ADDRESS_RATE_CONT) && write_strobe[k]) begin
                    staged_rate_cont[8*k +: 8] <= write_data[8*k +: 8];
                end
            end

            if ((write_address == ADDRESS_COMMIT) && write_strobe[0] && write_data[0]) begin
                committed_lambda <= staged_lambda;
                committed_rate_start <= staged_rate_start;
                committed_rate_cont <= staged_rate_cont;
                commit_toggle <= !commit_toggle;
            end
        end
    end

    // Read at the edge that takes the address
    assign ar_take = s_axi_arvalid & ar_ready & aresetn;
    assign r_done = r_valid & s_axi_rready & aresetn;

    // Report a commit as pending from its own edge, before the core has seen it
    assign pending = load_pending_copy || (commit_toggle != commit_seen_copy);

    always_comb begin
        case (s_axi_araddr[11:2])
            ADDRESS_ID:          read_value = ID_VALUE;
            ADDRESS_CONFIG:      read_value = 32'(ENGINES);
            ADDRESS_LAMBDA:      read_value = {24'd0, staged_lambda};
            ADDRESS_RATE_START:  read_value = staged_rate_start;
            ADDRESS_RATE_CONT:   read_value = staged_rate_cont;
            ADDRESS_STATUS:      read_value = {15'd0, pending, first_group_copy};
            ADDRESS_CU_COUNT:    read_value = cu_count_copy;
            ADDRESS_GROUP_COUNT: read_value = group_count_copy;
            ADDRESS_IN_STALLS:   read_value = in_stalls_copy;
            ADDRESS_OUT_STALLS:  read_value = out_stalls_copy;
            default:             read_value = 32'd0;
        endcase
    end

    always_ff @(posedge aclk) begin
        if (!areset_n) begin
            ar_ready <= 1'b0;
            r_valid <= 1'b0;
        end else begin
            r_valid <= ar_take | (r_valid & !r_done);
            ar_ready <= !(ar_take | (r_valid & !r_done));
        end
    end

    always_ff @(posedge aclk) begin
        if (ar_take) begin
            r_data <= read_value;
        end
    end

    // Count events on clk
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cu_count <= '0;
            group_count <= '0;
            in_stalls <= '0;
            out_stalls <= '0;
        end else begin
            cu_count <= cu_count + {31'd0, cu_sent};
            group_count <= group_count + {31'd0, group_sent};
            in_stalls <= in_stalls + {31'd0, in_stall};
            out_stalls <= out_stalls + {31'd0, out_stall};
        end
    end

    // Refresh the aclk copies in every cycle
    always_ff @(posedge aclk) begin
        cu_count_copy <= cu_count;
        group_count_copy <= group_count;
        in_stalls_copy <= in_stalls;
        out_stalls_copy <= out_stalls;
        first_group_copy <= first_group;
        commit_seen_copy <= commit_seen;
        load_pending_copy <= load_pending;
    end

endmodule
