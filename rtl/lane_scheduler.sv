// -----------------------------------------------------------------------------
// lane_scheduler.sv
// Record FIFO, slot sequencer and readout list
// -----------------------------------------------------------------------------
module lane_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Configuration and apply
    input  logic        cfg_zero_span,
    input  logic        apply_hold,
    input  logic        clear_start,
    input  logic        lane_clearing,
    output logic        flushed,

    // Decimator
    input  logic        lane_started,
    input  logic        decimator_busy,
    input  logic        rec_valid,
    input  logic [7:0]  rec_bin,
    input  logic [19:0] rec_sum,
    input  logic        rec_sum_valid,
    input  logic [17:0] rec_peak,
    input  logic [5:0]  rec_pos,
    input  logic        rec_block_end,
    input  logic        rec_dwell_end,
    output logic        readout_pending,

    // Engine operations
    output logic [1:0]  slot,
    output logic        op_valid,
    output logic        op_readout,
    output logic [7:0]  op_bin,
    output logic [19:0] op_sum,
    output logic        op_sum_valid,
    output logic [17:0] op_peak,
    output logic [5:0]  op_pos,
    output logic        op_block_end,
    output logic        op_last,
    input  logic        engine_busy,

    // Readout credits
    input  logic        rd_release,

    // Activity and status
    output logic        busy,
    output logic        overflow_event,
    output logic        overlap_event
);

    // -------------------------------------------------------------------------
    // Slot counter
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Record FIFO
    // -------------------------------------------------------------------------

    localparam int RECORD_BITS = 55;

    logic [RECORD_BITS-1:0] fifo_entry [7:0];
    logic [2:0]             fifo_write;
    logic [2:0]             fifo_read;
    logic [3:0]             fifo_count;
    logic                   fifo_full;
    logic                   fifo_push;
    logic                   fifo_pop;
    logic                   fifo_drop;
    logic                   drop_end;

    logic                   head_valid;
    logic [7:0]             head_bin;
    logic [19:0]            head_sum;
    logic                   head_sum_valid;
    logic [17:0]            head_peak;
    logic [5:0]             head_pos;
    logic                   head_block_end;
    logic                   head_dwell_end;

    // The head is copied into registers in slot 2 and issued in slot 3, so
    // that the bin decode of the issue starts from flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (clear_start) begin
            head_valid <= 1'b0;
        end else if (slot == 2'd2) begin
            head_valid <= (fifo_count != 4'd0);
        end else if (slot == 2'd3) begin
            head_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (slot == 2'd2) begin
            {head_bin, head_sum, head_sum_valid, head_peak, head_pos, head_block_end, head_dwell_end} <= fifo_entry[fifo_read];
        end
    end

    // A record is taken when the FIFO is full if the head leaves in the same
    // cycle. A dropped dwell end holds the head back for one frame, so that
    // its mark has the bin decoder to itself.
    assign fifo_full = (fifo_count == 4'd8);
    assign drop_end  = rec_valid & rec_dwell_end & fifo_full;
    assign fifo_pop  = (slot == 2'd3) & head_valid & ~drop_end;
    assign fifo_push = rec_valid & (~fifo_full | fifo_pop);
    assign fifo_drop = rec_valid & ~fifo_push;

    // The entries take a record only in a cycle with rec_valid, which comes
    // straight from the decimator's registers
    wire fifo_clk;

    clock_gate u_fifo_gate (
        .clk       (clk),
        .enable    (rec_valid),
        .scan_en   (scan_en),
        .gated_clk (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        if (fifo_push) begin
            fifo_entry[fifo_write] <= {rec_bin, rec_sum, rec_sum_valid, rec_peak, rec_pos, rec_block_end, rec_dwell_end};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 3'd0;
            fifo_read  <= 3'd0;
            fifo_count <= 4'd0;
        end else if (clear_start) begin
            fifo_write <= 3'd0;
            fifo_read  <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (fifo_push) begin
                fifo_write <= fifo_write + 3'd1;
            end

            if (fifo_pop) begin
                fifo_read <= fifo_read + 3'd1;
            end

            fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
        end
    end

    assign overflow_event = fifo_drop;

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------

    logic [3:0] credits;
    logic       issue_readout;

    // Credits belong to the readout buffer, so an apply leaves them alone
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 4'd8;
        end else begin
            credits <= credits + {3'd0, rd_release} - {3'd0, issue_readout};
        end
    end

    // -------------------------------------------------------------------------
    // Lowest waiting bin
    // -------------------------------------------------------------------------

    logic [255:0] waiting;
    logic [255:0] ended;
    logic [15:0]  group_any;
    logic [15:0]  group_many;
    logic [3:0]   group_low [15:0];
    logic [3:0]   first_group;
    logic         waiting_any;
    logic         waiting_many;
    logic [7:0]   lowest_bin;

    // Two-level search over 16 groups of 16 bins keeps the encoder shallow
    always_comb begin
        for (int g = 0; g < 16; g++) begin
            logic [15:0] group;
            group         = waiting[16*g +: 16];
            group_any[g]  = (group != 16'd0);
            group_many[g] = ((group & (group - 16'd1)) != 16'd0);
            group_low[g]  = 4'd0;
            for (int i = 15; i >= 0; i--) begin
                if (group[i]) begin
                    group_low[g] = 4'(i);
                end
            end
        end

        first_group = 4'd0;
        for (int g = 15; g >= 0; g--) begin
            if (group_any[g]) begin
                first_group = 4'(g);
            end
        end

        waiting_any  = (group_any != 16'd0);
        waiting_many = (group_many != 16'd0) | ((group_any & (group_any - 16'd1)) != 16'd0);
        lowest_bin   = {first_group, group_low[first_group]};
    end

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------

    logic issue_update;
    logic readout_last;
    logic mark_bin_waiting;

    assign issue_update  = fifo_pop;
    assign issue_readout = (slot == 2'd0) & waiting_any & (credits != 4'd0);

    // The packet closes with the readout that empties the list, once every
    // bin has ended the dwell (sweep), or with every readout (zero span)
    assign readout_last = cfg_zero_span | ((&ended) & ~waiting_many);

    assign overlap_event = issue_update & mark_bin_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid   <= 1'b0;
            op_readout <= 1'b0;
        end else begin
            op_valid   <= issue_update | issue_readout;
            op_readout <= issue_readout;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_update) begin
            op_bin       <= head_bin;
            op_sum       <= head_sum;
            op_sum_valid <= head_sum_valid;
            op_peak      <= head_peak;
            op_pos       <= head_pos;
            op_block_end <= head_block_end;
            op_last      <= 1'b0;
        end else if (issue_readout) begin
            op_bin       <= lowest_bin;
            op_sum_valid <= 1'b0;
            op_block_end <= 1'b0;
            op_last      <= readout_last;
        end
    end

    // -------------------------------------------------------------------------
    // Flush for an apply
    // -------------------------------------------------------------------------

    typedef enum logic [2:0] {
        FLUSH_IDLE,
        FLUSH_DRAIN,
        FLUSH_MARK,
        FLUSH_ISSUE,
        FLUSH_SETTLE,
        FLUSH_DONE
    } flush_state_t;

    flush_state_t flush_state;
    logic [4:0]   settle_count;
    logic         holds_record;
    logic [7:0]   active_bin;
    logic         flush_mark;

    assign flush_mark = (flush_state == FLUSH_MARK);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_state <= FLUSH_IDLE;
        end else if (clear_start) begin
            flush_state <= FLUSH_IDLE;
        end else begin
            case (flush_state)
                FLUSH_IDLE: begin
                    if (apply_hold) begin
                        flush_state <= FLUSH_DRAIN;
                    end
                end

                FLUSH_DRAIN: begin
                    if (!decimator_busy && !lane_clearing && fifo_count == 4'd0 && !head_valid && !op_valid) begin
                        flush_state <= FLUSH_MARK;
                    end
                end

                FLUSH_MARK: begin
                    flush_state <= FLUSH_ISSUE;
                end

                FLUSH_ISSUE: begin
                    if (!waiting_any && !op_valid) begin
                        flush_state <= FLUSH_SETTLE;
                    end
                end

                FLUSH_SETTLE: begin
                    if (settle_count == 5'd0 && !engine_busy) begin
                        flush_state <= FLUSH_DONE;
                    end
                end

                FLUSH_DONE: begin
                    if (!apply_hold) begin
                        flush_state <= FLUSH_IDLE;
                    end
                end

                default: begin
                    flush_state <= FLUSH_IDLE;
                end
            endcase
        end
    end

    assign flushed = (flush_state == FLUSH_DONE);

    // Every operation writes back 10 cycles after issue, so the engine is
    // given that long and more before its own busy flag is trusted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 5'd0;
        end else if (op_valid) begin
            settle_count <= 5'd16;
        end else if (settle_count != 5'd0) begin
            settle_count <= settle_count - 5'd1;
        end
    end

    // Zero span: whether the open dwell of the active bin holds a record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holds_record <= 1'b0;
            active_bin   <= 8'd0;
        end else if (clear_start) begin
            holds_record <= 1'b0;
            active_bin   <= 8'd0;
        end else if (issue_update) begin
            active_bin <= head_bin;

            if (head_dwell_end) begin
                holds_record <= 1'b0;
            end else if (!mark_bin_waiting) begin
                holds_record <= 1'b1;
            end
        end else if (fifo_drop) begin
            active_bin   <= rec_bin;
            holds_record <= ~rec_dwell_end;
        end
    end

    // -------------------------------------------------------------------------
    // Waiting and ended vectors
    // -------------------------------------------------------------------------

    logic [7:0]   mark_bin;
    logic         mark_single;
    logic [255:0] mark;
    logic [255:0] read_done;
    logic         packet_close;

    // One bin is marked at a time, from registers: a dropped dwell end, the
    // active bin of a zero span flush, or the head at its issue
    always_comb begin
        if (drop_end) begin
            mark_bin    = rec_bin;
            mark_single = 1'b1;
        end else if (flush_mark && cfg_zero_span) begin
            mark_bin    = active_bin;
            mark_single = holds_record & ~mark_bin_waiting;
        end else begin
            mark_bin    = head_bin;
            mark_single = issue_update & head_dwell_end;
        end
    end

    assign mark_bin_waiting = waiting[mark_bin];

    // A readout clears its bin one cycle after issue, from the op registers
    assign packet_close = op_valid & op_readout & op_last;

    always_comb begin
        mark      = 256'd0;
        read_done = 256'd0;

        if (mark_single) begin
            mark[mark_bin] = 1'b1;
        end

        if (flush_mark && !cfg_zero_span && lane_started) begin
            mark = ~ended;
        end

        if (op_valid && op_readout) begin
            read_done[op_bin] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 256'd0;
            ended   <= 256'd0;
        end else if (clear_start) begin
            waiting <= 256'd0;
            ended   <= 256'd0;
        end else begin
            waiting <= (waiting & ~read_done) | mark;
            ended   <= (packet_close ? 256'd0 : ended) | mark;
        end
    end

    assign readout_pending = (ended != 256'd0);

    // -------------------------------------------------------------------------
    // Activity
    // -------------------------------------------------------------------------

    assign busy = (fifo_count != 4'd0)
                | head_valid
                | op_valid
                | waiting_any
                | (settle_count != 5'd0)
                | (flush_state != FLUSH_IDLE);

endmodule
