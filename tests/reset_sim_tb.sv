// Four-state reset testbench

`timescale 1ns/1ps

module reset_sim_tb;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES = 4;
    localparam int CORE_CYCLES_AFTER = 12;
    localparam int AXI_CYCLES_AFTER = 6;
    localparam int READY_CORE_BY = 5;
    localparam int READY_AXI_BY = 3;
    localparam real RELEASE_DELAY = 0.1;

    // Ports
    // Every flop and SRAM word starts at X. Valid and ready inputs are low
    // and the data inputs 0, so only the reset can settle the outputs.
    logic         clk = 0;
    logic         aclk = 0;
    logic         rst_n = 0;
    logic         aresetn = 0;
    logic         scan_en = 0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    logic         cand_valid = 0;
    wire          cand_ready;
    logic [255:0] cand_data = '0;
    logic         cand_cu_last = 0;
    logic         cand_group_last = 0;
    wire          dec_valid;
    logic         dec_ready = 0;
    wire  [63:0]  dec_data;
    wire          dec_last;
    logic [11:0]  s_axi_awaddr = '0;
    logic [2:0]   s_axi_awprot = '0;
    logic         s_axi_awvalid = 0;
    wire          s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 0;
    wire          s_axi_wready;
    wire  [1:0]   s_axi_bresp;
    wire          s_axi_bvalid;
    logic         s_axi_bready = 0;
    logic [11:0]  s_axi_araddr = '0;
    logic [2:0]   s_axi_arprot = '0;
    logic         s_axi_arvalid = 0;
    wire          s_axi_arready;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          s_axi_rvalid;
    logic         s_axi_rready = 0;

    naryn_spo dut (.*);

    // Clocks with aligned rising edges
    initial forever begin
        #0.502 clk = 1;
        #0.502 clk = 0;
    end

    initial forever begin
        #0.502 aclk = 1;
        #1.004 aclk = 0;
        #0.502;
    end

    int misses = 0;
    bit core_done = 0;
    bit axi_done = 0;

    // Check one output: known, and at the value given unless that is X
    task automatic expect_bit(string domain, int cycle, string name, logic value, logic expected);
        if (value !== 1'b0 && value !== 1'b1) begin
            $display("FAIL %s cycle %0d: %s is %b", domain, cycle, name, value);
            misses++;
        end else if (expected !== 1'bx && value !== expected) begin
            $display("FAIL %s cycle %0d: %s is %b, expected %b", domain, cycle, name, value, expected);
            misses++;
        end
    endtask

    // Release each reset after its minimum length
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(RELEASE_DELAY) rst_n = 1;
        $display("reset sim: rst_n released after %0d clk edges at %0.3f ns", CORE_RESET_CYCLES, $realtime);
    end

    initial begin
        repeat (AXI_RESET_CYCLES) @(posedge aclk);
        #(RELEASE_DELAY) aresetn = 1;
        $display("reset sim: aresetn released after %0d aclk edges at %0.3f ns", AXI_RESET_CYCLES, $realtime);
    end

    // Sample the clk outputs in the middle of each cycle
    // Cycle 1 is the first in which rst_n is high. cand_ready must be 0 there
    // and 1 from cycle 5 on, dec_valid 0 throughout. dec_last is data, so it
    // is printed but not judged.
    initial begin
        int cycle;
        for (cycle = 2 - CORE_RESET_CYCLES; cycle <= CORE_CYCLES_AFTER; cycle++) begin
            @(negedge clk);
            $display("clk  cycle %3d  rst_n %b  cand_ready %b  dec_valid %b  dec_last %b", cycle, rst_n,
                     cand_ready, dec_valid, dec_last);
            expect_bit("clk", cycle, "cand_ready", cand_ready,
                       cycle <= 1 ? 1'b0 : cycle >= READY_CORE_BY ? 1'b1 : 1'bx);
            expect_bit("clk", cycle, "dec_valid", dec_valid, 1'b0);
        end
        core_done = 1;
    end

    // Sample the aclk outputs in the same way
    initial begin
        int cycle;
        logic expected;
        for (cycle = 2 - AXI_RESET_CYCLES; cycle <= AXI_CYCLES_AFTER; cycle++) begin
            @(negedge aclk);
            $display("aclk cycle %3d  aresetn %b  awready %b  wready %b  bvalid %b  arready %b  rvalid %b", cycle,
                     aresetn, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
            expected = cycle <= 1 ? 1'b0 : cycle >= READY_AXI_BY ? 1'b1 : 1'bx;
            expect_bit("aclk", cycle, "s_axi_awready", s_axi_awready, expected);
            expect_bit("aclk", cycle, "s_axi_wready", s_axi_wready, expected);
            expect_bit("aclk", cycle, "s_axi_arready", s_axi_arready, expected);
            expect_bit("aclk", cycle, "s_axi_bvalid", s_axi_bvalid, 1'b0);
            expect_bit("aclk", cycle, "s_axi_rvalid", s_axi_rvalid, 1'b0);
        end
        axi_done = 1;
    end

    initial begin
        wait (core_done && axi_done);
        if (misses == 0) begin
            $display("PASS reset sim: every control output known and at its reset value");
        end else begin
            $display("FAIL reset sim: %0d misses", misses);
        end
        $finish;
    end

endmodule
