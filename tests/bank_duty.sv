// -----------------------------------------------------------------------------
// bank_duty.sv
// Load counter of one register bank
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module bank_duty #(
    parameter string NAME   = "",
    parameter int    WIDEST = 512
) (
    input logic              clk,
    input logic [WIDEST-1:0] value,
    input int                bits
);

    // -------------------------------------------------------------------------
    // Window
    // -------------------------------------------------------------------------

    // The bench prints its window rounded to 1 ns at a falling core edge.
    // Moving both ends 1 ns later takes exactly the edges that the bench
    // counts, for any period above 2 ns.
    real from_ns;
    real to_ns;
    bit  windowed;

    initial begin
        windowed = $value$plusargs("window_from_ns=%f", from_ns)
                 & $value$plusargs("window_to_ns=%f", to_ns);
    end

    // -------------------------------------------------------------------------
    // Loads
    // -------------------------------------------------------------------------

    // Sampled on the falling edge, half a period after the bank's own edge,
    // so a gated clock of the same domain is counted the same way. Cycles
    // with any bit set give the high share of a valid flag.
    logic [WIDEST-1:0] last;
    longint            cycles;
    longint            loads;
    longint            high;

    always @(negedge clk) begin
        if (windowed && $realtime > from_ns + 1.0 && $realtime <= to_ns + 1.0) begin
            cycles++;
            if (value !== last)
                loads++;
            if (|value === 1'b1)
                high++;
        end
        last = value;
    end

    final
        $display("BANK %s bits %0d cycles %0d loads %0d high %0d", NAME, bits, cycles, loads, high);

endmodule
