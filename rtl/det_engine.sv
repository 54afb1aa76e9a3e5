// -----------------------------------------------------------------------------
// det_engine.sv
// Detector recursions, bypass and state SRAMs
// -----------------------------------------------------------------------------
module det_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  slot,
    input  logic        op_valid,
    input  logic        op_readout,
    input  logic [7:0]  op_bin,
    input  logic [19:0] op_sum,
    input  logic        op_sum_valid,
    input  logic [17:0] op_peak,
    input  logic [5:0]  op_pos,
    input  logic        op_block_end,
    input  logic        op_last,
    input  logic        cfg_zero_span,
    input  logic [3:0]  cfg_det_enable,
    input  logic [2:0]  cfg_ratio,
    input  logic [31:0] cfg_k_charge,
    input  logic [31:0] cfg_k_discharge,
    input  logic [31:0] cfg_k_qp_meter,
    input  logic [31:0] cfg_k_avg,
    input  logic [31:0] cfg_k_rms,
    input  logic        clear_start,
    output logic        clearing,
    output logic        busy,
    output logic        rd_valid,
    output logic [63:0] rd_word,
    output logic [7:0]  rd_bin,
    output logic        rd_last
);

    // Element k of a stage array is loaded by the k-th edge after the issue
    // edge (0). The state SRAMs are read at edge 0 and written at edge 10.
    // Every element k register loads only when an operation enters it, and
    // is read only while that operation is in it. The stage arrays are
    // packed, because their elements load on clocks of their own, which an
    // unpacked array would leave as a memory with a write port per clock.

    // State word {S2, S1, S0}
    localparam int QP_METER   = 0;
    localparam int QP_CHARGE  = 32;
    localparam int RMS_METER  = 64;
    localparam int AVG_METER  = 96;
    localparam int HELD       = 128;

    // Held readings within S2
    localparam int RMS_MAX    = 0;
    localparam int AVG_MAX    = 16;
    localparam int QP_MAX     = 32;
    localparam int PEAK_HOLD  = 48;

    // Block sums restart at 128, which rounds their later shift by 8
    localparam logic [39:0] SUM_START = 40'd128;

    // -------------------------------------------------------------------------
    // Reading formats
    // -------------------------------------------------------------------------

    function automatic logic [15:0] state_word(input logic [31:0] state);
        logic [16:0] rounded;
        rounded = 17'((33'(state) + 33'd32768) >> 16);
        return rounded[16] ? 16'hffff : rounded[15:0];
    endfunction

    function automatic logic [15:0] peak_word(input logic [17:0] peak);
        logic [16:0] rounded;
        rounded = 17'((19'(peak) + 19'd2) >> 2);
        return rounded[16] ? 16'hffff : rounded[15:0];
    endfunction

    function automatic logic [15:0] power_code(input logic [31:0] power);
        logic [3:0]  exponent;
        logic [11:0] mantissa;
        exponent = 4'd0;
        for (int e = 0; e < 10; e++) begin
            if (power >= (32'd4096 << (2 * e))) begin
                exponent = 4'(e + 1);
            end
        end
        mantissa = 12'(power >> (2 * exponent));
        return {exponent, mantissa};
    endfunction

    function automatic logic [31:0] saturate(input logic signed [33:0] value);
        if (value < 0) begin
            return 32'd0;
        end
        if (value[32]) begin
            return 32'hffff_ffff;
        end
        return value[31:0];
    endfunction

    function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
        return (b > a) ? b : a;
    endfunction

    // -------------------------------------------------------------------------
    // Operation descriptors
    // -------------------------------------------------------------------------

    logic       stage_valid   [9:0];
    logic [7:0]      stage_readout;
    logic [8:0][7:0] stage_bin;
    logic [7:0]      stage_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k <= 9; k++) begin
                stage_valid[k] <= 1'b0;
            end
        end else begin
            stage_valid[0] <= op_valid;
            for (int k = 1; k <= 9; k++) begin
                stage_valid[k] <= stage_valid[k - 1];
            end
        end
    end

    always_comb begin
        busy = 1'b0;
        for (int k = 0; k <= 9; k++) begin
            busy = busy || stage_valid[k];
        end
    end

    // -------------------------------------------------------------------------
    // Stage clock gates
    // -------------------------------------------------------------------------

    // Each element loads on every edge of its gated clock, so its gate is its
    // only hold, and it is read only while its stage valid is set. The enable
    // comes straight from a register so that the gate sees it ahead of its
    // registers. The write-back gate also opens for the clear sweep.
    logic       clear_write;
    logic [9:0] stage_load;
    wire  [9:0] stage_clk;
    logic       sums_load;
    wire        sums_clk;

    always_comb begin
        stage_load[0] = op_valid;
        for (int k = 1; k <= 8; k++) begin
            stage_load[k] = stage_valid[k - 1];
        end
        stage_load[9] = stage_valid[8] || clearing;
        sums_load     = clear_start || stage_valid[0] || stage_valid[2];
    end

    for (genvar k = 0; k <= 9; k++) begin : g_stage_gate
        clock_gate u_gate (
            .clk       (clk),
            .enable    (stage_load[k]),
            .scan_en   (scan_en),
            .gated_clk (stage_clk[k])
        );
    end

    clock_gate u_sums_gate (
        .clk       (clk),
        .enable    (sums_load),
        .scan_en   (scan_en),
        .gated_clk (sums_clk)
    );

    always_ff @(posedge stage_clk[0]) begin
        stage_readout[0] <= op_readout;
        stage_bin[0]     <= op_bin;
        stage_last[0]    <= op_last;
    end

    for (genvar k = 1; k <= 7; k++) begin : g_stage_fields
        always_ff @(posedge stage_clk[k]) begin
            stage_readout[k] <= stage_readout[k - 1];
            stage_bin[k]     <= stage_bin[k - 1];
            stage_last[k]    <= stage_last[k - 1];
        end
    end

    always_ff @(posedge stage_clk[8]) begin
        stage_bin[8] <= stage_bin[7];
    end

    // -------------------------------------------------------------------------
    // Coefficient copies
    // -------------------------------------------------------------------------

    // The configuration is static while operations run, and local copies let
    // the products start from registers next to them
    logic [31:0] k_charge;
    logic [31:0] k_qp_meter;
    logic [31:0] k_avg;
    logic [31:0] k_rms;

    always_ff @(posedge clk) begin
        k_charge   <= cfg_k_charge;
        k_qp_meter <= cfg_k_qp_meter;
        k_avg      <= cfg_k_avg;
        k_rms      <= cfg_k_rms;
    end

    // -------------------------------------------------------------------------
    // Record fields
    // -------------------------------------------------------------------------

    logic [8:0]  weight_offset;
    logic [19:0] record_sum;
    logic [8:0]  record_weight;
    logic [2:0]       record_sum_valid;
    logic [2:0]       record_block_end;
    logic [2:0][17:0] record_peak;

    // Position weight in units of 2^-8, 0.75 plus (Q + 1) / R. The low
    // eight bits of the full 16-bit fraction are always zero.
    always_comb begin
        case (cfg_ratio)
            3'd0:    weight_offset = ({3'd0, op_pos} + 9'd1) << 4;
            3'd1:    weight_offset = ({3'd0, op_pos} + 9'd1) << 3;
            3'd2:    weight_offset = ({3'd0, op_pos} + 9'd1) << 2;
            3'd3:    weight_offset = ({3'd0, op_pos} + 9'd1) << 1;
            default: weight_offset = {3'd0, op_pos} + 9'd1;
        endcase
    end

    always_ff @(posedge stage_clk[0]) begin
        record_sum          <= op_sum;
        record_weight       <= 9'd192 + weight_offset;
        record_sum_valid[0] <= op_sum_valid;
        record_block_end[0] <= op_block_end;
        record_peak[0]      <= op_peak;
    end

    for (genvar k = 1; k <= 2; k++) begin : g_record_fields
        always_ff @(posedge stage_clk[k]) begin
            record_sum_valid[k] <= record_sum_valid[k - 1];
            record_block_end[k] <= record_block_end[k - 1];
            record_peak[k]      <= record_peak[k - 1];
        end
    end

    // -------------------------------------------------------------------------
    // State SRAMs
    // -------------------------------------------------------------------------

    logic [191:0] final_word;
    logic [7:6][31:0] qp_charge_new;
    logic [31:0]  qp_meter_new;
    logic [31:0]  avg_meter_new;
    logic [31:0]  rms_meter_new;
    logic [8:0]   clear_count;

    logic         s0_write;
    logic         s1_write;
    logic         s2_write;
    logic [7:0]   s0_write_bin;
    logic [7:0]   s1_write_bin;
    logic [7:0]   s2_write_bin;
    logic [63:0]  s0_write_data;
    logic [63:0]  s1_write_data;
    logic [63:0]  s2_write_data;
    logic [63:0]  s0_read_data;
    logic [63:0]  s1_read_data;
    logic [63:0]  s2_read_data;
    logic [63:0]  s0_capture;
    logic [63:0]  s1_capture;
    logic [63:0]  s2_capture;
    logic [63:0]  s0_transport;
    logic [63:0]  s1_transport;
    logic [63:0]  s2_transport;
    logic [191:0] memory_word;

    // Write-back transport, one copy at each macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_write <= 1'b0;
            s1_write <= 1'b0;
            s2_write <= 1'b0;
        end else begin
            s0_write <= stage_valid[8] || clear_write;
            s1_write <= stage_valid[8] || clear_write;
            s2_write <= stage_valid[8] || clear_write;
        end
    end

    always_ff @(posedge stage_clk[9]) begin
        if (clear_write) begin
            s0_write_bin  <= clear_count[7:0];
            s1_write_bin  <= clear_count[7:0];
            s2_write_bin  <= clear_count[7:0];
            s0_write_data <= '0;
            s1_write_data <= '0;
            s2_write_data <= '0;
        end else begin
            s0_write_bin  <= stage_bin[8];
            s1_write_bin  <= stage_bin[8];
            s2_write_bin  <= stage_bin[8];
            s0_write_data <= final_word[63:0];
            s1_write_data <= final_word[127:64];
            s2_write_data <= final_word[191:128];
        end
    end

    // A readout reads S2 only
    sram_1p_256x64 u_s0 (
        .clk     (clk),
        .en      (s0_write || (op_valid && !op_readout)),
        .wr      (s0_write),
        .addr    (s0_write ? s0_write_bin : op_bin),
        .wr_data (s0_write_data),
        .rd_data (s0_read_data)
    );

    sram_1p_256x64 u_s1 (
        .clk     (clk),
        .en      (s1_write || (op_valid && !op_readout)),
        .wr      (s1_write),
        .addr    (s1_write ? s1_write_bin : op_bin),
        .wr_data (s1_write_data),
        .rd_data (s1_read_data)
    );

    sram_1p_256x64 u_s2 (
        .clk     (clk),
        .en      (s2_write || op_valid),
        .wr      (s2_write),
        .addr    (s2_write ? s2_write_bin : op_bin),
        .wr_data (s2_write_data),
        .rd_data (s2_read_data)
    );

    // Read capture at the macro, then transport. The capture registers stay
    // on the SRAM clock lead's branch, so they have no gate of their own.
    always_ff @(posedge clk) begin
        s0_capture <= s0_read_data;
        s1_capture <= s1_read_data;
        s2_capture <= s2_read_data;
    end

    always_ff @(posedge stage_clk[2]) begin
        s0_transport <= s0_capture;
        s1_transport <= s1_capture;
        s2_transport <= s2_capture;
    end

    assign memory_word = {s2_transport, s1_transport, s0_transport};

    // -------------------------------------------------------------------------
    // Clear sweep
    // -------------------------------------------------------------------------

    // The flag stays up one cycle past the last write, which lands at the
    // macro a cycle after its transport register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing    <= 1'b0;
            clear_count <= 9'd0;
        end else if (clear_start) begin
            clearing    <= 1'b1;
            clear_count <= 9'd0;
        end else if (clearing) begin
            if (clear_count[8]) begin
                clearing <= 1'b0;
            end else begin
                clear_count <= clear_count + 9'd1;
            end
        end
    end

    assign clear_write = clearing && !clear_count[8];

    // -------------------------------------------------------------------------
    // Bypass of writes not yet in the SRAMs
    // -------------------------------------------------------------------------

    // Under the slot plan a read misses at most these older operations on
    // its bin: an update misses the readouts 3 and 7 and the updates 4 and 8
    // cycles ahead of it, a readout the updates 1, 5 and 9 and the readouts
    // 4 and 8 cycles ahead. Each is taken from the stage that holds its
    // result when the field is needed, and a readout stands for zero.

    // Final words passing stage 8 before the memory data arrive
    logic [2:0][191:0] pending_word;
    logic         pending_have [2:0];
    logic         pending_hit  [2:0];

    always_comb begin
        pending_hit[0] = stage_valid[8] && stage_bin[8] == op_bin;
        pending_hit[1] = stage_valid[8] && stage_bin[8] == stage_bin[0];
        pending_hit[2] = stage_valid[8] && stage_bin[8] == stage_bin[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k <= 2; k++) begin
                pending_have[k] <= 1'b0;
            end
        end else begin
            pending_have[0] <= pending_hit[0];
            pending_have[1] <= pending_have[0] || pending_hit[1];
            pending_have[2] <= pending_have[1] || pending_hit[2];
        end
    end

    always_ff @(posedge stage_clk[0]) begin
        pending_word[0] <= final_word;
    end

    for (genvar k = 1; k <= 2; k++) begin : g_pending_word
        always_ff @(posedge stage_clk[k]) begin
            pending_word[k] <= pending_hit[k] ? final_word : pending_word[k - 1];
        end
    end

    // Charge selects, one cycle ahead of stage 3: the readout 3 cycles
    // ahead (now in stage 4) or the update 4 cycles ahead (now in stage 5)
    logic readout_ahead_3;
    logic update_ahead_4;
    logic charge_select_stage6;
    logic charge_select_base;
    logic base_select_pending;

    always_comb begin
        readout_ahead_3 = stage_valid[4] && stage_bin[4] == stage_bin[1];
        update_ahead_4  = stage_valid[5] && stage_bin[5] == stage_bin[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            charge_select_stage6 <= 1'b0;
            charge_select_base   <= 1'b0;
            base_select_pending  <= 1'b0;
        end else begin
            charge_select_stage6 <= !readout_ahead_3 && update_ahead_4;
            charge_select_base   <= !readout_ahead_3 && !update_ahead_4;
            base_select_pending  <= pending_have[1] || pending_hit[2];
        end
    end

    // Meter selects, one cycle ahead of stage 4
    logic meter_readout_ahead_3;
    logic meter_update_ahead_4;
    logic meter_select_stage7;
    logic meter_select_carried;

    always_comb begin
        meter_readout_ahead_3 = stage_valid[5] && stage_bin[5] == stage_bin[2];
        meter_update_ahead_4  = stage_valid[6] && stage_bin[6] == stage_bin[2];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meter_select_stage7  <= 1'b0;
            meter_select_carried <= 1'b0;
        end else begin
            meter_select_stage7  <= !meter_readout_ahead_3 && meter_update_ahead_4;
            meter_select_carried <= !meter_readout_ahead_3 && !meter_update_ahead_4;
        end
    end

    // Held readings take stage 8 as it passes, up to their merge in stage 8.
    // Stage 7 never meets an operation on its bin there.
    logic held_hit [6:4];
    logic held_merge_hit;

    always_comb begin
        for (int k = 4; k <= 6; k++) begin
            held_hit[k] = stage_valid[8] && stage_bin[8] == stage_bin[k - 1];
        end
        held_merge_hit = stage_valid[8] && stage_bin[8] == stage_bin[7];
    end

    // -------------------------------------------------------------------------
    // Inputs ahead of the loop (stages 1 and 2)
    // -------------------------------------------------------------------------

    logic [27:0] sum_x;
    logic [27:0] sum_x_total;
    logic        sum_x_enable;

    always_comb begin
        sum_x_total  = sum_x + {8'd0, record_sum};
        sum_x_enable = (stage_valid[0] && !stage_readout[0]) && cfg_zero_span;
    end

    // Block sum of s
    always_ff @(posedge sums_clk) begin
        if (clear_start) begin
            sum_x <= SUM_START[27:0];
        end else if (sum_x_enable && record_block_end[0]) begin
            sum_x <= SUM_START[27:0];
        end else if (sum_x_enable && record_sum_valid[0]) begin
            sum_x <= sum_x_total;
        end
    end

    logic [40:0] charge_weight_product;
    logic [29:0] square_low;
    logic [29:0] square_high;
    logic [3:1][19:0] avg_input;
    logic [7:1][15:0] peak_code;

    always_ff @(posedge stage_clk[1]) begin
        charge_weight_product <= k_charge * record_weight;
        square_low            <= record_sum * record_sum[9:0];
        square_high           <= record_sum * record_sum[19:10];
        avg_input[1]          <= cfg_zero_span ? sum_x_total[27:8] : record_sum;
    end

    always_ff @(posedge stage_clk[2]) begin
        avg_input[2] <= avg_input[1];
    end

    always_ff @(posedge stage_clk[3]) begin
        avg_input[3] <= avg_input[2];
    end

    logic [32:0] square_rounded;
    logic [31:0] charge_weight;
    logic [31:0] square;

    always_comb begin
        square_rounded = 33'((41'(square_low) + {1'b0, square_high, 10'd0} + 41'd128) >> 8);
    end

    // The weight is at most 1.0, so the charge weight needs no clamp
    always_ff @(posedge stage_clk[2]) begin
        charge_weight <= 32'((charge_weight_product + 41'd128) >> 8);
        square        <= square_rounded[32] ? 32'hffff_ffff : square_rounded[31:0];
    end

    // -------------------------------------------------------------------------
    // Stage 3: charge subtract, block sums
    // -------------------------------------------------------------------------

    logic         update;
    logic [191:0] base_word;
    logic [31:0]  charge_read;
    logic [31:0]  charge_target;
    logic         charge_rise;
    logic         charge_step;
    logic [32:0]  charge_difference_next;
    logic [39:0]  sum_square;
    logic [39:0]  sum_square_total;
    logic [39:0]  sum_charge;
    logic [39:0]  sum_charge_total;
    logic         block_sums_enable;
    logic         meter_step;

    always_comb begin
        update = stage_valid[2] && !stage_readout[2];

        base_word = base_select_pending ? pending_word[2] : memory_word;

        charge_read = ({32{charge_select_stage6}} & qp_charge_new[6])
                    | ({32{charge_select_base}} & base_word[QP_CHARGE +: 32]);

        charge_target = {record_peak[2], 14'd0};
        charge_rise   = charge_target > charge_read;

        // In zero span the discharge runs at block ends only
        charge_step = update && cfg_det_enable[1]
                   && (charge_rise || !cfg_zero_span || record_block_end[2]);

        if (!charge_step) begin
            charge_difference_next = 33'd0;
        end else if (charge_rise) begin
            charge_difference_next = {1'b0, charge_target} - {1'b0, charge_read};
        end else begin
            charge_difference_next = 33'd0 - {1'b0, charge_read};
        end

        sum_square_total  = sum_square + {8'd0, square};
        sum_charge_total  = sum_charge + {8'd0, charge_read};
        block_sums_enable = update && cfg_zero_span;

        meter_step = update && record_sum_valid[2]
                  && (!cfg_zero_span || record_block_end[2]);
    end

    // Block sums of xsq and of the charge read
    always_ff @(posedge sums_clk) begin
        if (clear_start) begin
            sum_square <= SUM_START;
            sum_charge <= SUM_START;
        end else if (block_sums_enable && record_block_end[2]) begin
            sum_square <= SUM_START;
            sum_charge <= SUM_START;
        end else if (block_sums_enable && record_sum_valid[2]) begin
            sum_square <= sum_square_total;
            sum_charge <= sum_charge_total;
        end
    end

    logic signed [32:0] charge_difference;
    logic [31:0]        charge_coefficient;
    logic [5:3][31:0]   charge_old;
    logic [31:0]        qp_input;
    logic [31:0]        rms_input;
    logic [95:0]        meter_carried;
    logic [7:3][63:0]   held;
    logic [7:3]         qp_step;
    logic [7:3]         avg_step;
    logic [7:3]         rms_step;
    logic [7:3]         peak_step;

    always_ff @(posedge stage_clk[3]) begin
        charge_difference  <= charge_difference_next;
        charge_coefficient <= charge_rise ? charge_weight : cfg_k_discharge;
        charge_old[3]      <= charge_read;
        qp_input           <= cfg_zero_span ? sum_charge_total[39:8] : charge_read;
        rms_input          <= cfg_zero_span ? sum_square_total[39:8] : square;
        meter_carried      <= {base_word[AVG_METER +: 32], base_word[RMS_METER +: 32], base_word[QP_METER +: 32]};
    end

    for (genvar k = 4; k <= 5; k++) begin : g_charge_old
        always_ff @(posedge stage_clk[k]) begin
            charge_old[k] <= charge_old[k - 1];
        end
    end

    // Flags and held readings along the pipeline
    always_ff @(posedge stage_clk[1]) begin
        peak_code[1] <= peak_word(record_peak[0]);
    end

    always_ff @(posedge stage_clk[2]) begin
        peak_code[2] <= peak_code[1];
    end

    always_ff @(posedge stage_clk[3]) begin
        peak_code[3] <= peak_code[2];
        held[3]      <= base_word[HELD +: 64];
        qp_step[3]   <= meter_step && cfg_det_enable[1];
        avg_step[3]  <= meter_step && cfg_det_enable[2];
        rms_step[3]  <= meter_step && cfg_det_enable[3];
        peak_step[3] <= update && cfg_det_enable[0];
    end

    for (genvar k = 4; k <= 7; k++) begin : g_flags
        always_ff @(posedge stage_clk[k]) begin
            peak_code[k] <= peak_code[k - 1];
            qp_step[k]   <= qp_step[k - 1];
            avg_step[k]  <= avg_step[k - 1];
            rms_step[k]  <= rms_step[k - 1];
            peak_step[k] <= peak_step[k - 1];
        end
    end

    for (genvar k = 4; k <= 6; k++) begin : g_held
        always_ff @(posedge stage_clk[k]) begin
            held[k] <= held_hit[k] ? final_word[HELD +: 64] : held[k - 1];
        end
    end

    always_ff @(posedge stage_clk[7]) begin
        held[7] <= held[6];
    end

    // -------------------------------------------------------------------------
    // Stages 4 and 5: charge product, meter subtract
    // -------------------------------------------------------------------------

    logic signed [32:0] charge_increment;

    det_engine_mult u_charge_mult (
        .partial_clk  (stage_clk[4]),
        .step_clk     (stage_clk[5]),
        .difference   (charge_difference),
        .coefficient (charge_coefficient),
        .step        (charge_increment)
    );

    logic [31:0] qp_meter_read;
    logic [31:0] avg_meter_read;
    logic [31:0] rms_meter_read;

    always_comb begin
        qp_meter_read  = ({32{meter_select_stage7}} & qp_meter_new)
                       | ({32{meter_select_carried}} & meter_carried[31:0]);
        rms_meter_read = ({32{meter_select_stage7}} & rms_meter_new)
                       | ({32{meter_select_carried}} & meter_carried[63:32]);
        avg_meter_read = ({32{meter_select_stage7}} & avg_meter_new)
                       | ({32{meter_select_carried}} & meter_carried[95:64]);
    end

    logic signed [32:0] qp_difference;
    logic signed [32:0] avg_difference;
    logic signed [32:0] rms_difference;
    logic [6:4][31:0]   qp_meter_old;
    logic [6:4][31:0]   avg_meter_old;
    logic [6:4][31:0]   rms_meter_old;

    always_ff @(posedge stage_clk[4]) begin
        qp_difference    <= qp_step[3] ? {1'b0, qp_input} - {1'b0, qp_meter_read} : 33'd0;
        avg_difference   <= avg_step[3] ? {1'b0, avg_input[3], 12'd0} - {1'b0, avg_meter_read} : 33'd0;
        rms_difference   <= rms_step[3] ? {1'b0, rms_input} - {1'b0, rms_meter_read} : 33'd0;
        qp_meter_old[4]  <= qp_meter_read;
        avg_meter_old[4] <= avg_meter_read;
        rms_meter_old[4] <= rms_meter_read;
    end

    for (genvar k = 5; k <= 6; k++) begin : g_meter_old
        always_ff @(posedge stage_clk[k]) begin
            qp_meter_old[k]  <= qp_meter_old[k - 1];
            avg_meter_old[k] <= avg_meter_old[k - 1];
            rms_meter_old[k] <= rms_meter_old[k - 1];
        end
    end

    // -------------------------------------------------------------------------
    // Stages 5 to 7: meter products, charge and meter add
    // -------------------------------------------------------------------------

    logic signed [32:0] qp_increment;
    logic signed [32:0] avg_increment;
    logic signed [32:0] rms_increment;

    det_engine_mult u_qp_mult (
        .partial_clk  (stage_clk[5]),
        .step_clk     (stage_clk[6]),
        .difference   (qp_difference),
        .coefficient (k_qp_meter),
        .step        (qp_increment)
    );

    det_engine_mult u_avg_mult (
        .partial_clk  (stage_clk[5]),
        .step_clk     (stage_clk[6]),
        .difference   (avg_difference),
        .coefficient (k_avg),
        .step        (avg_increment)
    );

    det_engine_mult u_rms_mult (
        .partial_clk  (stage_clk[5]),
        .step_clk     (stage_clk[6]),
        .difference   (rms_difference),
        .coefficient (k_rms),
        .step        (rms_increment)
    );

    always_ff @(posedge stage_clk[6]) begin
        qp_charge_new[6] <= saturate($signed({2'b00, charge_old[5]}) + 34'(charge_increment));
    end

    always_ff @(posedge stage_clk[7]) begin
        qp_charge_new[7] <= qp_charge_new[6];
        qp_meter_new     <= saturate($signed({2'b00, qp_meter_old[6]}) + 34'(qp_increment));
        avg_meter_new    <= saturate($signed({2'b00, avg_meter_old[6]}) + 34'(avg_increment));
        rms_meter_new    <= saturate($signed({2'b00, rms_meter_old[6]}) + 34'(rms_increment));
    end

    // -------------------------------------------------------------------------
    // Stage 8: held readings, final word, readout
    // -------------------------------------------------------------------------

    logic [63:0] held_read;
    logic [15:0] peak_hold_new;
    logic [15:0] qp_max_new;
    logic [15:0] avg_max_new;
    logic [15:0] rms_max_new;

    always_comb begin
        held_read = held_merge_hit ? final_word[HELD +: 64] : held[7];

        peak_hold_new = held_read[PEAK_HOLD +: 16];
        qp_max_new    = held_read[QP_MAX +: 16];
        avg_max_new   = held_read[AVG_MAX +: 16];
        rms_max_new   = held_read[RMS_MAX +: 16];
        if (peak_step[7]) begin
            peak_hold_new = larger(peak_hold_new, peak_code[7]);
        end
        if (qp_step[7]) begin
            qp_max_new = larger(qp_max_new, state_word(qp_meter_new));
        end
        if (avg_step[7]) begin
            avg_max_new = larger(avg_max_new, state_word(avg_meter_new));
        end
        if (rms_step[7]) begin
            rms_max_new = larger(rms_max_new, power_code(rms_meter_new));
        end
    end

    // A readout leaves a zero word behind, which clears the bin
    always_ff @(posedge stage_clk[8]) begin
        if (stage_readout[7]) begin
            final_word <= '0;
        end else begin
            final_word <= {peak_hold_new, qp_max_new, avg_max_new, rms_max_new,
                           avg_meter_new, rms_meter_new,
                           qp_charge_new[7], qp_meter_new};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= stage_valid[7] && stage_readout[7];
        end
    end

    always_ff @(posedge stage_clk[8]) begin
        rd_word <= {held_read[RMS_MAX +: 16], held_read[AVG_MAX +: 16],
                    held_read[QP_MAX +: 16], held_read[PEAK_HOLD +: 16]};
        rd_bin  <= stage_bin[7];
        rd_last <= stage_last[7];
    end

    // -------------------------------------------------------------------------
    // Scheduler contract
    // -------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n) !op_valid || op_readout || slot == 2'd0);
    assert property (@(posedge clk) disable iff (!rst_n) !op_valid || !op_readout || slot == 2'd1);
    assert property (@(posedge clk) disable iff (!rst_n) !(op_valid && clearing));

endmodule
