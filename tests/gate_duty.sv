// -----------------------------------------------------------------------------
// gate_duty.sv
// Open cycles of every clock gate in a window
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gate_duty (
    input logic core_clk,
    input logic clk,
    input logic enable,
    input logic scan_en,
    input logic gated_clk
);

    // Gate path without the checker's own instance name
    string gate;
    initial begin
        gate = $sformatf("%m");
        for (int position = gate.len() - 1; position > 0; position--) begin
            if (gate[position] == ".") begin
                gate = gate.substr(0, position - 1);
                break;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Window
    // -------------------------------------------------------------------------

    // The bench prints its window rounded to 1 ns at a falling core edge, so
    // both ends move 1 ns later to take the rising edges of its cycles
    real from_ns;
    real to_ns;
    bit  windowed;

    initial begin
        windowed = $value$plusargs("window_from_ns=%f", from_ns)
                 & $value$plusargs("window_to_ns=%f", to_ns);
    end

    function automatic bit inside_window();
        return windowed && $realtime > from_ns + 1.0 && $realtime <= to_ns + 1.0;
    endfunction

    // -------------------------------------------------------------------------
    // Counts
    // -------------------------------------------------------------------------

    // Cycles are those of core_clk, because a fine gate's own clock stops
    // with its unit gate. The enable is read where the latch takes it,
    // before the edge's own register updates. Pulses of the gated clock are
    // counted beside it as a cross-check, and differ only while scan_en is
    // high.
    longint cycles;
    longint open;
    longint pulses;
    longint scan_cycles;

    always @(posedge core_clk) begin
        if (inside_window())
            cycles++;
    end

    always @(posedge clk) begin
        if (inside_window()) begin
            if (enable === 1'b1)
                open++;
            if (scan_en !== 1'b0)
                scan_cycles++;
        end
    end

    always @(posedge gated_clk) begin
        if (inside_window())
            pulses++;
    end

    final
        $display("GATE %s cycles %0d open %0d pulses %0d scan %0d", gate, cycles, open, pulses, scan_cycles);

endmodule

// -----------------------------------------------------------------------------
// Binding into every clock gate
// -----------------------------------------------------------------------------

bind clock_gate gate_duty u_gate_duty (
    .core_clk  (gimpo_det_tb.dut.core_clk),
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
);
