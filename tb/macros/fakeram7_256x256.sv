// Behavioural model of fakeram7_256x256

module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [0:255];

    // Write the whole word
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read on ce without we, hold otherwise
    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

    // Check that the pins hold while clk is low
    // Every pin comes from a register on the rising edge of clk, so with zero
    // delays it changes only while clk is high. A change while clk is low is
    // a launch from the other edge.
    logic clock_seen = 1'b0;

    always @(posedge clk) begin
        clock_seen <= 1'b1;
    end

    always @(addr_in or we_in or wd_in or ce_in) begin
        if (clock_seen && clk === 1'b0) begin
            $error("pins changed while clk was low (ce %b we %b address %h)", ce_in, we_in, addr_in);
        end
    end

endmodule
