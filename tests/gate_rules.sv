// -----------------------------------------------------------------------------
// gate_rules.sv
// Fine clock gate enables against their registers' loads
// -----------------------------------------------------------------------------
module gate_rules #(
    parameter int GATES = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic [GATES-1:0] load,
    input logic [GATES-1:0] enable
);

    localparam int MAX_ERRORS = 10;

    // Unit path without the checker's own instance name
    string unit;
    initial begin
        unit = $sformatf("%m");
        for (int position = unit.len() - 1; position > 0; position--) begin
            if (unit[position] == ".") begin
                unit = unit.substr(0, position - 1);
                break;
            end
        end
    end

    int loads [GATES];
    int errors;

    // Sampled on the falling edge, where the gate's latch takes its enable
    always @(negedge clk) begin
        if (rst_n) begin
            for (int gate = 0; gate < GATES; gate++) begin
                if (load[gate] === 1'b1) begin
                    loads[gate]++;
                    if (enable[gate] !== 1'b1 && errors < MAX_ERRORS) begin
                        errors++;
                        $error("[gate cover] %s gate %0d: closed while its registers load at %0d ns",
                               unit, gate, $time);
                    end
                end
            end
        end
    end

    final begin
        string counts;
        counts = "";
        for (int gate = 0; gate < GATES; gate++) begin
            counts = {counts, $sformatf(" %0d", loads[gate])};
        end
        $display("GATE RULES %s: loads by gate%s, %0d messages", unit, counts, errors);
    end

endmodule

// -----------------------------------------------------------------------------
// Binding into every engine and scheduler
// -----------------------------------------------------------------------------

// Gates 0 to 9 clock the engine's stage elements, which have no load enable
// and take an operation only through their gate, so gate k must be open
// whenever an operation enters element k, the write-back gate also for each
// clear write. Gate 10 covers the block sums, which keep their load enable
// and load at a clear and on each record that adds to them.
bind det_engine gate_rules #(.GATES(11)) u_gate_rules (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   ({clear_start || (sum_x_enable && (record_block_end[0] || record_sum_valid[0]))
                          || (block_sums_enable && (record_block_end[2] || record_sum_valid[2])),
              stage_valid[8] || clear_write,
              stage_valid[7], stage_valid[6], stage_valid[5], stage_valid[4],
              stage_valid[3], stage_valid[2], stage_valid[1], stage_valid[0],
              op_valid}),
    .enable ({u_sums_gate.enable,
              g_stage_gate[9].u_gate.enable, g_stage_gate[8].u_gate.enable,
              g_stage_gate[7].u_gate.enable, g_stage_gate[6].u_gate.enable,
              g_stage_gate[5].u_gate.enable, g_stage_gate[4].u_gate.enable,
              g_stage_gate[3].u_gate.enable, g_stage_gate[2].u_gate.enable,
              g_stage_gate[1].u_gate.enable, g_stage_gate[0].u_gate.enable})
);

bind lane_scheduler gate_rules #(.GATES(1)) u_gate_rules (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (fifo_push),
    .enable (u_fifo_gate.enable)
);
