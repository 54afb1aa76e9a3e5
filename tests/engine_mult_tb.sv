// -----------------------------------------------------------------------------
// engine_mult_tb.sv
// Recursion step product against its arithmetic definition
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module engine_mult_tb;

    localparam int VECTORS    = 200000;
    localparam int MAX_ERRORS = 10;

    logic               clk = 1'b0;
    logic signed [32:0] difference;
    logic        [31:0] coefficient;
    logic signed [32:0] step;

    always #1 clk = ~clk;

    det_engine_mult dut (
        .partial_clk  (clk),
        .step_clk     (clk),
        .difference   (difference),
        .coefficient  (coefficient),
        .step         (step)
    );

    // floor((difference x coefficient + 2^31) / 2^32), two edges after the
    // operands
    function automatic logic signed [32:0] expected(input logic signed [32:0] d, input logic [31:0] c);
        logic signed [65:0] product;
        product = 66'(d) * $signed({34'd0, c});
        return 33'((product + 66'sd2147483648) >>> 32);
    endfunction

    logic signed [32:0] queue_d [$];
    logic        [31:0] queue_c [$];
    int                 errors;
    int                 checked;

    initial begin
        for (int vector = 0; vector < VECTORS + 2; vector++) begin
            @(negedge clk);
            case (vector % 8)
                0:       difference = 33'sh0_ffff_ffff;
                1:       difference = -33'sh1_0000_0000;
                default: difference = $signed({$urandom_range(1, 0), $urandom()});
            endcase
            coefficient = (vector % 16 == 3) ? 32'hffff_ffff : $urandom();
            queue_d.push_back(difference);
            queue_c.push_back(coefficient);
            if (queue_d.size() > 2) begin
                logic signed [32:0] d;
                logic        [31:0] c;
                d = queue_d.pop_front();
                c = queue_c.pop_front();
                checked++;
                if (step !== expected(d, c) && errors < MAX_ERRORS) begin
                    errors++;
                    $error("[engine mult] %0d x %0d gave %0d, expected %0d", d, c, step, expected(d, c));
                end
            end
        end
        if (errors == 0)
            $display("MULT PASS %0d products", checked);
        $finish;
    end

endmodule
