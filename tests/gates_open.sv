// -----------------------------------------------------------------------------
// gates_open.sv
// Engine stage gates forced open for a whole run
// -----------------------------------------------------------------------------
module gates_open (
    input logic       clk,
    input logic [9:0] stage_load,
    input logic [9:0] stage_clk
);

    // Engine path without the harness's own instance name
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

    // The force goes on the gate's own enable pin, so that stage_load keeps
    // its value and each forced pulse can be counted against it
    for (genvar k = 0; k <= 9; k++) begin : g_force
        initial force g_stage_gate[k].u_gate.enable = 1'b1;
    end

    // Forced pulses: gated clock edges with stage_load low where the latch
    // took the enable
    logic [9:0] load_taken;
    longint     forced [10];
    longint     pulses [10];

    always @(negedge clk)
        load_taken <= stage_load;

    for (genvar k = 0; k <= 9; k++) begin : g_count
        always @(posedge stage_clk[k]) begin
            pulses[k]++;
            if (load_taken[k] === 1'b0)
                forced[k]++;
        end
    end

    final begin
        string counts;
        counts = "";
        for (int k = 0; k <= 9; k++)
            counts = {counts, $sformatf(" %0d", forced[k])};
        $display("GATES OPEN %s: forced pulses by gate%s", unit, counts);
    end

endmodule

bind det_engine gates_open u_gates_open (
    .clk        (clk),
    .stage_load (stage_load),
    .stage_clk  (stage_clk)
);
