// Scan shift testbench

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 32;
    localparam int MAX_BITS = 8192;
    localparam real HALF_PERIOD = 5.0;

    // Ports
    // The functional inputs stay at 0 and both resets asserted, because
    // scan_en selects the scan input of every flop and opens every gate.
    logic         clk = 0;
    logic         aclk = 0;
    logic         rst_n = 0;
    logic         aresetn = 0;
    logic         scan_en = 1;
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

    // Chains and patterns
    int length [CHAINS];
    bit parity [CHAINS];
    bit walked [CHAINS];
    bit [CHAINS-1:0] pattern [MAX_BITS];
    int bits [CHAINS];
    int matched [CHAINS];
    int first_miss [CHAINS];
    int cycles;
    int seed;

    // Read the walked chains: index, flops, latches, buffers, parity, status
    task automatic read_chains(string path);
        int file;
        int chain, flops, latches, buffers, bit_parity;
        string line, status;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "FAIL cannot open %s", path);
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#") continue;
            if ($sscanf(line, "%d %d %d %d %d %s", chain, flops, latches, buffers, bit_parity, status) != 6)
                $fatal(1, "FAIL unparsed chain line: %s", line);
            if (chain < 0 || chain >= CHAINS) $fatal(1, "FAIL chain index %0d out of range", chain);
            length[chain] = flops;
            parity[chain] = bit_parity[0];
            walked[chain] = status == "ok";
        end
        $fclose(file);
    endtask

    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) aclk = ~aclk;

    initial begin
        string path;
        int passed, broken, longest, position;
        if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no +chains=FILE");
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        read_chains(path);

        // Draw a pattern of each chain's length plus margin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_miss[chain] = -1;
            bits[chain] = length[chain] + MARGIN;
            if (length[chain] + bits[chain] > longest) longest = length[chain] + bits[chain];
        end
        if (longest > MAX_BITS) $fatal(1, "FAIL chains of %0d flops exceed the pattern store", longest);
        for (int position = 0; position < MAX_BITS; position++)
            pattern[position] = CHAINS'($urandom());
        $display("scan flush: shifting %0d cycles at %0.0f MHz, margin %0d bits", longest,
                 1000.0 / (2 * HALF_PERIOD), MARGIN);

        // Shift: compare before each rising edge, then drive the next bit
        for (cycles = 0; cycles < longest; cycles++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                position = cycles - length[chain];
                if (walked[chain] && position >= 0 && position < bits[chain]) begin
                    if (scan_out[chain] === (pattern[position][chain] ^ parity[chain])) begin
                        matched[chain]++;
                    end else if (first_miss[chain] < 0) begin
                        first_miss[chain] = position;
                    end
                    if (position == bits[chain] - 1 && first_miss[chain] < 0) begin
                        $display("chain %2d  %5d flops  parity %0d  %5d of %0d bits out", chain, length[chain],
                                 parity[chain], matched[chain], bits[chain]);
                    end else if (position == bits[chain] - 1) begin
                        $display("chain %2d  %5d flops  parity %0d  %5d of %0d bits out, first miss at bit %0d", chain,
                                 length[chain], parity[chain], matched[chain], bits[chain], first_miss[chain]);
                    end
                end
                scan_in[chain] = pattern[cycles][chain];
            end
            if (cycles % 256 == 255) $display("scan flush: cycle %0d", cycles + 1);
        end

        // Summarize
        passed = 0;
        broken = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!walked[chain]) begin
                $display("chain %2d  not walked, no shift", chain);
                broken++;
            end else if (matched[chain] == bits[chain]) begin
                passed++;
            end
        end
        if (passed == CHAINS) begin
            $display("PASS scan flush: %0d of %0d chains shift their pattern", passed, CHAINS);
        end else begin
            $display("FAIL scan flush: %0d of %0d chains shift their pattern, %0d not walked", passed, CHAINS, broken);
        end
        $finish;
    end

endmodule
