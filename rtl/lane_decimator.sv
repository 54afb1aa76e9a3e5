// -----------------------------------------------------------------------------
// lane_decimator.sv
// Polyphase decimator, window peak and dwell control
// -----------------------------------------------------------------------------
module lane_decimator
    import det_coeff_pkg::*;
(
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        rst_n,

    // Lane port
    input  logic        in_valid,
    input  logic [7:0]  in_bin,
    input  logic [17:0] in_sample,

    // Configuration and apply
    input  logic        cfg_zero_span,
    input  logic        cfg_lane_enable,
    input  logic [2:0]  cfg_ratio,
    input  logic [23:0] cfg_dwell,
    input  logic        configured,
    input  logic        apply_hold,
    input  logic        clear_start,
    input  logic        lane_clearing,

    // Scheduler
    input  logic        readout_pending,

    // Lane status
    output logic        clearing,
    output logic        started,
    output logic        busy,
    output logic        in_flight,
    output logic        dropped_event,
    output logic        overload_event,
    output logic        overlap_event,

    // Record
    output logic        rec_valid,
    output logic [7:0]  rec_bin,
    output logic [19:0] rec_sum,
    output logic        rec_sum_valid,
    output logic [17:0] rec_peak,
    output logic [5:0]  rec_pos,
    output logic        rec_block_end,
    output logic        rec_dwell_end
);

    // -------------------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------------------

    logic        sample_valid;
    logic [7:0]  sample_bin;
    logic [17:0] sample_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= in_valid;
        end
    end

    // Data bits load only with a valid sample, so that idle data never
    // toggles the logic behind them
    always_ff @(posedge clk) begin
        if (in_valid) begin
            sample_bin   <= in_bin;
            sample_value <= in_sample;
        end
    end

    // -------------------------------------------------------------------------
    // Ratio decode
    // -------------------------------------------------------------------------

    logic [6:0]  ratio_value;
    logic [5:0]  position_mask;
    logic [6:0]  warmup_frames;
    logic [13:0] dwell_blocks_target;

    assign ratio_value   = 7'd4 << cfg_ratio;
    assign warmup_frames = {position_mask, 1'b1};

    // -------------------------------------------------------------------------
    // Acceptance
    // -------------------------------------------------------------------------

    logic accept;

    assign accept = sample_valid
                  & configured
                  & cfg_lane_enable
                  & ~apply_hold
                  & ~clear_start
                  & ~lane_clearing
                  & (cfg_zero_span | started | (sample_bin == 8'd0));

    assign dropped_event = sample_valid & cfg_lane_enable & ~accept;

    // Version 1.1: a taken sample at full scale (all 18 bits set) means that
    // the front end has clipped
    assign overload_event = accept & (&sample_value);

    // -------------------------------------------------------------------------
    // Position and coefficient select
    // -------------------------------------------------------------------------

    logic [15:0] coefficient [63:0];
    logic [5:0]  frame;
    logic [5:0]  span_position;
    logic [5:0]  position;
    logic        position_first;
    logic        position_last;
    logic [15:0] select_coeff_a;
    logic [15:0] select_coeff_b;

    assign position       = cfg_zero_span ? (span_position & position_mask)
                                          : ((frame + sample_bin[5:0]) & position_mask);
    assign position_first = (position == 6'd0);
    assign position_last  = (position == position_mask);

    // R - 1 - p is the complement of p within the mask
    assign select_coeff_a = coefficient[position ^ position_mask];
    assign select_coeff_b = coefficient[position];

    // -------------------------------------------------------------------------
    // Dwell control
    // -------------------------------------------------------------------------

    logic [6:0]  warmup;
    logic [23:0] dwell_count;
    logic [23:0] dwell_count_next;
    logic [6:0]  end_frames;
    logic        frame_end;
    logic        dwell_due;
    logic        end_phase_start;
    logic        sweep_extend;

    logic        first_record_done;
    logic [7:0]  block_record;
    logic [13:0] dwell_blocks;
    logic [13:0] dwell_blocks_next;
    logic        block_end;
    logic        blocks_due;
    logic        span_dwell_end;
    logic        span_extend;

    logic        sample_sum_valid;
    logic        sample_dwell_end;
    logic        sample_block_end;

    // Sweep: checked at the start of each frame, after bin 255
    assign frame_end        = accept & ~cfg_zero_span & (sample_bin == 8'hFF);
    assign dwell_count_next = (dwell_count == 24'hFF_FFFF) ? dwell_count : dwell_count + 24'd1;
    assign end_phase_start  = frame_end & dwell_due & ~readout_pending;
    assign sweep_extend     = frame_end & dwell_due & readout_pending;

    // Zero span: checked at the last record of each block
    assign block_end         = accept & cfg_zero_span & position_last & first_record_done & (block_record == 8'hFF);
    assign dwell_blocks_next = (dwell_blocks == 14'h3FFF) ? dwell_blocks : dwell_blocks + 14'd1;
    assign span_dwell_end    = block_end & blocks_due & ~readout_pending;
    assign span_extend       = block_end & blocks_due & readout_pending;

    // The dwell compares are registered, a cycle behind their counters.
    // A counter moves at most once a frame or block, far apart.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_due  <= 1'b0;
            blocks_due <= 1'b0;
        end else begin
            dwell_due  <= (dwell_count_next >= cfg_dwell);
            blocks_due <= (dwell_blocks_next >= dwell_blocks_target);
        end
    end

    assign overlap_event = sweep_extend | span_extend;

    assign sample_sum_valid = cfg_zero_span ? first_record_done : (warmup >= warmup_frames);
    assign sample_dwell_end = cfg_zero_span ? span_dwell_end : (end_frames != 7'd0);
    assign sample_block_end = block_end;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            started           <= 1'b0;
            frame             <= 6'd0;
            warmup            <= 7'd0;
            dwell_count       <= 24'd1;
            end_frames        <= 7'd0;
            span_position     <= 6'd0;
            first_record_done <= 1'b0;
            block_record      <= 8'd0;
            dwell_blocks      <= 14'd0;
        end else if (clear_start) begin
            started           <= 1'b0;
            frame             <= 6'd0;
            warmup            <= 7'd0;
            dwell_count       <= 24'd1;
            end_frames        <= 7'd0;
            span_position     <= 6'd0;
            first_record_done <= 1'b0;
            block_record      <= 8'd0;
            dwell_blocks      <= 14'd0;
        end else if (accept) begin
            started <= 1'b1;

            if (cfg_zero_span) begin
                span_position <= position_last ? 6'd0 : position + 6'd1;

                if (position_last) begin
                    first_record_done <= 1'b1;
                end

                if (position_last && first_record_done) begin
                    block_record <= block_record + 8'd1;
                end

                if (block_end) begin
                    dwell_blocks <= span_dwell_end ? 14'd0 : dwell_blocks_next;
                end
            end

            if (frame_end) begin
                frame <= frame + 6'd1;

                if (warmup != 7'h7F) begin
                    warmup <= warmup + 7'd1;
                end

                dwell_count <= end_phase_start ? 24'd0 : dwell_count_next;

                if (end_phase_start) begin
                    end_frames <= ratio_value;
                end else if (end_frames != 7'd0) begin
                    end_frames <= end_frames - 7'd1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Clear sweep and coefficient load
    // -------------------------------------------------------------------------

    logic [7:0] clear_address;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing      <= 1'b0;
            clear_address <= 8'd0;
        end else if (clear_start) begin
            clearing      <= 1'b1;
            clear_address <= 8'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;

            if (clear_address == 8'hFF) begin
                clearing <= 1'b0;
            end
        end
    end

    // Ratio decodes are loaded with the coefficients, off the select path
    always_ff @(posedge gated_clk) begin
        if (clearing) begin
            for (int i = 0; i < 64; i++) begin
                coefficient[i] <= coeff(cfg_ratio, 6'(i));
            end

            position_mask       <= ratio_value[5:0] - 6'd1;
            dwell_blocks_target <= 14'(cfg_dwell >> (5'd10 + 5'(cfg_ratio)));
        end
    end

    // -------------------------------------------------------------------------
    // Stage 1: position and coefficients
    // -------------------------------------------------------------------------

    logic        pos_valid;
    logic [7:0]  pos_bin;
    logic [17:0] pos_sample;
    logic [5:0]  pos_position;
    logic [15:0] pos_coeff_a;
    logic [15:0] pos_coeff_b;
    logic        pos_first;
    logic        pos_last;
    logic        pos_sum_valid;
    logic        pos_dwell_end;
    logic        pos_block_end;

    always_ff @(posedge gated_clk) begin
        pos_bin       <= sample_bin;
        pos_sample    <= sample_value;
        pos_position  <= position;
        pos_coeff_a   <= select_coeff_a;
        pos_coeff_b   <= select_coeff_b;
        pos_first     <= position_first;
        pos_last      <= position_last;
        pos_sum_valid <= sample_sum_valid;
        pos_dwell_end <= sample_dwell_end;
        pos_block_end <= sample_block_end;
    end

    // -------------------------------------------------------------------------
    // Stage 2: partial products, partial sum read
    // -------------------------------------------------------------------------

    logic        prod_valid;
    logic [7:0]  prod_bin;
    logic [17:0] prod_sample;
    logic [5:0]  prod_position;
    logic [25:0] prod_a_low;
    logic [25:0] prod_a_high;
    logic [25:0] prod_b_low;
    logic [25:0] prod_b_high;
    logic        prod_first;
    logic        prod_last;
    logic        prod_sum_valid;
    logic        prod_dwell_end;
    logic        prod_block_end;

    // Each 18x16 product is split into two 18x8 halves, summed in stage 3
    always_ff @(posedge gated_clk) begin
        prod_bin       <= pos_bin;
        prod_sample    <= pos_sample;
        prod_position  <= pos_position;
        prod_a_low     <= pos_sample * pos_coeff_a[7:0];
        prod_a_high    <= pos_sample * pos_coeff_a[15:8];
        prod_b_low     <= pos_sample * pos_coeff_b[7:0];
        prod_b_high    <= pos_sample * pos_coeff_b[15:8];
        prod_first     <= pos_first;
        prod_last      <= pos_last;
        prod_sum_valid <= pos_sum_valid;
        prod_dwell_end <= pos_dwell_end;
        prod_block_end <= pos_block_end;
    end

    // -------------------------------------------------------------------------
    // Stage 3: rounded terms, read capture, forward select
    // -------------------------------------------------------------------------

    function automatic logic [19:0] round_term(input logic [25:0] high, input logic [25:0] low);
        logic [33:0] full;
        full = {high, 8'd0} + {8'd0, low} + 34'd8192;
        return 20'(full >> 14);
    endfunction

    logic        term_valid;
    logic [7:0]  term_bin;
    logic [17:0] term_sample;
    logic [5:0]  term_position;
    logic [19:0] term_a;
    logic [19:0] term_b;
    logic        term_first;
    logic        term_last;
    logic        term_sum_valid;
    logic        term_dwell_end;
    logic        term_block_end;

    logic [31:0] d0_read_data;
    logic [31:0] d1_read_data;
    logic [31:0] read_d0;
    logic [31:0] read_d1;

    logic        acc_valid;
    logic [7:0]  acc_bin;
    logic        acc_last;
    logic        hold1_valid;
    logic [7:0]  hold1_bin;

    logic        match_term;
    logic        match_acc;
    logic        match_hold1;
    logic        select_acc;
    logic        select_acc_last;
    logic        select_acc_peak;
    logic        select_hold1;
    logic        select_hold2;
    logic        select_memory;

    // The samples read one, two and three edges earlier have not reached
    // the memory in time (the third one writes on this read's edge), so
    // their results are forwarded. Compares run a cycle ahead of the add.
    assign match_term  = term_valid  & (term_bin  == prod_bin);
    assign match_acc   = acc_valid   & (acc_bin   == prod_bin);
    assign match_hold1 = hold1_valid & (hold1_bin == prod_bin);

    always_ff @(posedge gated_clk) begin
        term_bin        <= prod_bin;
        term_sample     <= prod_sample;
        term_position   <= prod_position;
        term_a          <= round_term(prod_a_high, prod_a_low);
        term_b          <= round_term(prod_b_high, prod_b_low);
        term_first      <= prod_first;
        term_last       <= prod_last;
        term_sum_valid  <= prod_sum_valid;
        term_dwell_end  <= prod_dwell_end;
        term_block_end  <= prod_block_end;

        select_acc      <= match_term & ~term_last;
        select_acc_last <= match_term & term_last;
        select_acc_peak <= match_term;
        select_hold1    <= ~match_term & match_acc;
        select_hold2    <= ~match_term & ~match_acc & match_hold1;
        select_memory   <= ~match_term & ~match_acc & ~match_hold1;
    end

    // Read data captured at the macro pins, with no logic in front
    always_ff @(posedge gated_clk) begin
        read_d0 <= d0_read_data;
        read_d1 <= d1_read_data;
    end

    // -------------------------------------------------------------------------
    // Stage 4: accumulate and peak
    // -------------------------------------------------------------------------

    logic [19:0] acc_sum_a;
    logic [19:0] acc_sum_b;
    logic [17:0] acc_peak;
    logic [5:0]  acc_pos;
    logic        acc_sum_valid;
    logic        acc_dwell_end;
    logic        acc_block_end;

    logic [19:0] hold1_a;
    logic [19:0] hold1_b;
    logic [17:0] hold1_peak;
    logic [5:0]  hold1_pos;
    logic [19:0] hold2_a;
    logic [19:0] hold2_b;
    logic [17:0] hold2_peak;
    logic [5:0]  hold2_pos;

    logic [19:0] memory_a;
    logic [19:0] memory_b;
    logic [17:0] memory_peak;
    logic [5:0]  memory_pos;

    logic [19:0] operand_a;
    logic [19:0] operand_b;
    logic [17:0] operand_peak;
    logic [5:0]  operand_pos;
    logic [20:0] total_a;
    logic [20:0] total_b;
    logic        peak_take;

    assign memory_a    = read_d0[31:12];
    assign memory_peak = {read_d0[11:0], read_d1[11:6]};
    assign memory_b    = read_d1[31:12];
    assign memory_pos  = read_d1[5:0];

    // One-hot forward mux. An accumulator result that ended a window still
    // holds its sums unswapped, so its B sum feeds A and its B is zero.
    assign operand_a = ({20{select_acc}}      & acc_sum_a)
                     | ({20{select_acc_last}} & acc_sum_b)
                     | ({20{select_hold1}}    & hold1_a)
                     | ({20{select_hold2}}    & hold2_a)
                     | ({20{select_memory}}   & memory_a);

    assign operand_b = ({20{select_acc}}      & acc_sum_b)
                     | ({20{select_hold1}}    & hold1_b)
                     | ({20{select_hold2}}    & hold2_b)
                     | ({20{select_memory}}   & memory_b);

    assign operand_peak = ({18{select_acc_peak}} & acc_peak)
                        | ({18{select_hold1}}    & hold1_peak)
                        | ({18{select_hold2}}    & hold2_peak)
                        | ({18{select_memory}}   & memory_peak);

    assign operand_pos = ({6{select_acc_peak}} & acc_pos)
                       | ({6{select_hold1}}    & hold1_pos)
                       | ({6{select_hold2}}    & hold2_pos)
                       | ({6{select_memory}}   & memory_pos);

    assign total_a   = {1'b0, operand_a} + {1'b0, term_a};
    assign total_b   = {1'b0, operand_b} + {1'b0, term_b};
    assign peak_take = term_first | (term_sample > operand_peak);

    always_ff @(posedge gated_clk) begin
        acc_bin       <= term_bin;
        acc_sum_a     <= total_a[20] ? 20'hF_FFFF : total_a[19:0];
        acc_sum_b     <= total_b[20] ? 20'hF_FFFF : total_b[19:0];
        acc_peak      <= peak_take ? term_sample : operand_peak;
        acc_pos       <= peak_take ? term_position : operand_pos;
        acc_last      <= term_last;
        acc_sum_valid <= term_sum_valid;
        acc_dwell_end <= term_dwell_end;
        acc_block_end <= term_block_end;
    end

    // -------------------------------------------------------------------------
    // Write-back and forward copies
    // -------------------------------------------------------------------------

    logic [19:0] write_a;
    logic [19:0] write_b;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] d0_write_data;
    logic [31:0] d1_write_data;

    // A window end stores A = B + tb and B = 0
    assign write_a = acc_last ? acc_sum_b : acc_sum_a;
    assign write_b = acc_last ? 20'd0 : acc_sum_b;

    assign write_enable  = clearing | acc_valid;
    assign write_address = clearing ? clear_address : acc_bin;
    assign d0_write_data = clearing ? 32'd0 : {write_a, acc_peak[17:6]};
    assign d1_write_data = clearing ? 32'd0 : {write_b, acc_peak[5:0], acc_pos};

    always_ff @(posedge gated_clk) begin
        hold1_bin  <= acc_bin;
        hold1_a    <= write_a;
        hold1_b    <= write_b;
        hold1_peak <= acc_peak;
        hold1_pos  <= acc_pos;

        hold2_a    <= hold1_a;
        hold2_b    <= hold1_b;
        hold2_peak <= hold1_peak;
        hold2_pos  <= hold1_pos;
    end

    // -------------------------------------------------------------------------
    // Stage valids
    // -------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_valid   <= 1'b0;
            prod_valid  <= 1'b0;
            term_valid  <= 1'b0;
            acc_valid   <= 1'b0;
            hold1_valid <= 1'b0;
        end else if (clear_start) begin
            pos_valid   <= 1'b0;
            prod_valid  <= 1'b0;
            term_valid  <= 1'b0;
            acc_valid   <= 1'b0;
            hold1_valid <= 1'b0;
        end else begin
            pos_valid   <= accept;
            prod_valid  <= pos_valid;
            term_valid  <= prod_valid;
            acc_valid   <= term_valid;
            hold1_valid <= acc_valid;
        end
    end

    assign in_flight = pos_valid | prod_valid | term_valid | acc_valid;

    // Dropped samples do not wake the decimator. The first forward copy
    // must move on before the clock stops, or it would forward stale data.
    assign busy = accept
                | in_flight
                | hold1_valid
                | clearing;

    // -------------------------------------------------------------------------
    // Partial sum memories
    // -------------------------------------------------------------------------

    sram_2p_256x32 u_d0 (
        .clk     (gated_clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (d0_write_data),
        .rd_en   (pos_valid),
        .rd_addr (pos_bin),
        .rd_data (d0_read_data)
    );

    sram_2p_256x32 u_d1 (
        .clk     (gated_clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (d1_write_data),
        .rd_en   (pos_valid),
        .rd_addr (pos_bin),
        .rd_data (d1_read_data)
    );

    // -------------------------------------------------------------------------
    // Record
    // -------------------------------------------------------------------------

    assign rec_valid     = acc_valid & acc_last;
    assign rec_bin       = acc_bin;
    assign rec_sum       = acc_sum_a;
    assign rec_sum_valid = acc_sum_valid;
    assign rec_peak      = acc_peak;
    assign rec_pos       = acc_pos;
    assign rec_block_end = acc_block_end;
    assign rec_dwell_end = acc_dwell_end;

endmodule
