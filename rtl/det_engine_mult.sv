// -----------------------------------------------------------------------------
// det_engine_mult.sv
// Two-stage rounded product of a recursion step
// -----------------------------------------------------------------------------
module det_engine_mult (
    input  logic               partial_clk,
    input  logic               step_clk,
    input  logic signed [32:0] difference,
    input  logic        [31:0] coefficient,
    output logic signed [32:0] step
);

    logic signed [41:0] partial [3:0];

    // Partial products on the coefficient bytes
    always_ff @(posedge partial_clk) begin
        for (int i = 0; i < 4; i++) begin
            partial[i] <= difference * $signed({1'b0, coefficient[8 * i +: 8]});
        end
    end

    // Sum with the rounding half, then floor by 2^32
    always_ff @(posedge step_clk) begin
        step <= 33'((66'(partial[0]) + (66'(partial[1]) <<< 8) + (66'(partial[2]) <<< 16)
                   + (66'(partial[3]) <<< 24) + 66'sd2147483648) >>> 32);
    end

endmodule
