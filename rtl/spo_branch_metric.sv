// Branch-metric unit

module spo_branch_metric (
    input  logic        clk,
    input  logic [31:0] field,
    input  logic [7:0]  lambda,
    input  logic [35:0] start_terms,
    output logic [9:0]  unmatched_metric,
    output logic [39:0] start_metrics,
    output logic [3:0]  match_flags
);

    logic [31:0] field_held;
    logic [15:0] rate_product;

    // Register the field away from the beat select
    always_ff @(posedge clk) begin
        field_held <= field;
    end

    // Scale the unmatched-pixel rate
    assign rate_product = lambda * field_held[31:24];

    always_ff @(posedge clk) begin
        unmatched_metric <= {1'b0, rate_product[15:7]};
    end

    // Add each vector's error to its start term
    for (genvar k = 0; k < 4; k++) begin : g_vector
        always_ff @(posedge clk) begin
            start_metrics[10*k +: 10] <= {5'd0, field_held[6*k +: 5]} + {1'b0, start_terms[9*k +: 9]};
            match_flags[k] <= field_held[6*k + 5];
        end
    end

endmodule
