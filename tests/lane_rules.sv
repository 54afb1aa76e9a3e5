// -----------------------------------------------------------------------------
// lane_rules.sv
// State-write and input-register rules of one lane
// -----------------------------------------------------------------------------
module lane_rules (
    input logic        clk,
    input logic        rst_n,
    input logic        clear_start,
    input logic        clearing,
    input logic        in_valid,
    input logic [7:0]  sample_bin,
    input logic [17:0] sample_value,
    input logic        state_clk,
    input logic        op_valid,
    input logic [7:0]  op_bin,
    input logic [2:0]  state_en,
    input logic [2:0]  state_wr,
    input logic [7:0]  state_addr [3],
    input logic [63:0] state_data [3]
);

    localparam int WRITE_BACK = 10;
    localparam int MAX_ERRORS = 10;

    // Lane path without the checker's own instance name
    string lane;
    initial begin
        lane = $sformatf("%m");
        for (int position = lane.len() - 1; position > 0; position--) begin
            if (lane[position] == ".") begin
                lane = lane.substr(0, position - 1);
                break;
            end
        end
    end

    // -------------------------------------------------------------------------
    // State writes
    // -------------------------------------------------------------------------

    bit       sweep_open;
    int       sweep_count;
    int       sweep_writes [3][256];
    bit       issued_valid [WRITE_BACK];
    bit [7:0] issued_bin   [WRITE_BACK];
    int       state_errors;
    int       sweep_writes_seen;
    int       slot_writes_seen;

    task automatic close_sweep();
        for (int memory = 0; memory < 3; memory++) begin
            for (int address = 0; address < 256; address++) begin
                if (sweep_writes[memory][address] != 1 && state_errors < MAX_ERRORS) begin
                    state_errors++;
                    $error("[state sweep] %s S%0d: address %0d written %0d times in sweep %0d",
                           lane, memory, address, sweep_writes[memory][address], sweep_count);
                end
            end
        end
        sweep_open = 1'b0;
    endtask

    // Edges are counted on the engine's gated clock, which stays open from
    // an issue to its write-back. A sweep is closed before the writes of the
    // edge that ends it are judged, so a late sweep write counts as one
    // outside a slot.
    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_open = 1'b0;
            for (int stage = 0; stage < WRITE_BACK; stage++)
                issued_valid[stage] = 1'b0;
        end else begin
            if (clear_start) begin
                if (sweep_open)
                    close_sweep();
                sweep_open = 1'b1;
                sweep_count++;
                for (int memory = 0; memory < 3; memory++)
                    for (int address = 0; address < 256; address++)
                        sweep_writes[memory][address] = 0;
            end else if (sweep_open && !clearing) begin
                close_sweep();
            end

            for (int memory = 0; memory < 3; memory++) begin
                if (state_en[memory] && state_wr[memory]) begin
                    if (sweep_open) begin
                        sweep_writes[memory][state_addr[memory]]++;
                        sweep_writes_seen++;
                        if (state_data[memory] != '0 && state_errors < MAX_ERRORS) begin
                            state_errors++;
                            $error("[state sweep] %s S%0d: address %0d written with %h",
                                   lane, memory, state_addr[memory], state_data[memory]);
                        end
                    end else if (issued_valid[WRITE_BACK - 1]
                                 && issued_bin[WRITE_BACK - 1] == state_addr[memory]) begin
                        slot_writes_seen++;
                    end else if (state_errors < MAX_ERRORS) begin
                        state_errors++;
                        $error("[state slots] %s S%0d: write to address %0d at %0d ns outside a scheduled slot",
                               lane, memory, state_addr[memory], $time);
                    end
                end
            end

            for (int stage = WRITE_BACK - 1; stage > 0; stage--) begin
                issued_valid[stage] = issued_valid[stage - 1];
                issued_bin[stage]   = issued_bin[stage - 1];
            end
            issued_valid[0] = op_valid;
            issued_bin[0]   = op_bin;
        end
    end

    // -------------------------------------------------------------------------
    // Input data registers
    // -------------------------------------------------------------------------

    bit          loaded;
    logic [7:0]  held_bin;
    logic [17:0] held_value;
    int          input_errors;
    int          idle_cycles;

    always @(posedge clk) begin
        loaded     <= in_valid;
        held_bin   <= sample_bin;
        held_value <= sample_value;
    end

    always @(negedge clk) begin
        if (rst_n && !loaded) begin
            idle_cycles++;
            if ({held_bin, held_value} !== {sample_bin, sample_value} && input_errors < MAX_ERRORS) begin
                input_errors++;
                $error("[input hold] %s: input registers changed with lane_valid low at %0d ns (bin %h to %h, sample %h to %h)",
                       lane, $time, held_bin, sample_bin, held_value, sample_value);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Summary
    // -------------------------------------------------------------------------

    final
        $display("LANE RULES %s: %0d sweeps, %0d sweep writes, %0d write-backs, %0d idle input cycles, %0d messages",
                 lane, sweep_count, sweep_writes_seen, slot_writes_seen, idle_cycles,
                 state_errors + input_errors);

endmodule

// -----------------------------------------------------------------------------
// Binding into every lane
// -----------------------------------------------------------------------------

bind det_lane lane_rules u_lane_rules (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_start  (clear_start),
    .clearing     (clearing),
    .in_valid     (in_valid),
    .sample_bin   (u_dec.sample_bin),
    .sample_value (u_dec.sample_value),
    .state_clk    (u_engine.u_s0.clk),
    .op_valid     (op_valid),
    .op_bin       (op_bin),
    .state_en     ({u_engine.u_s2.en, u_engine.u_s1.en, u_engine.u_s0.en}),
    .state_wr     ({u_engine.u_s2.wr, u_engine.u_s1.wr, u_engine.u_s0.wr}),
    .state_addr   ('{u_engine.u_s0.addr, u_engine.u_s1.addr, u_engine.u_s2.addr}),
    .state_data   ('{u_engine.u_s0.wr_data, u_engine.u_s1.wr_data, u_engine.u_s2.wr_data})
);
