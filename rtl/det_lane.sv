// -----------------------------------------------------------------------------
// det_lane.sv
// Detector lane: decimator, scheduler and engine
// -----------------------------------------------------------------------------
module det_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Lane port
    input  logic        in_valid,
    input  logic [7:0]  in_bin,
    input  logic [17:0] in_sample,

    // Captured configuration
    input  logic        cfg_zero_span,
    input  logic        cfg_lane_enable,
    input  logic [3:0]  cfg_det_enable,
    input  logic [2:0]  cfg_ratio,
    input  logic [23:0] cfg_dwell,
    input  logic [31:0] cfg_k_charge,
    input  logic [31:0] cfg_k_discharge,
    input  logic [31:0] cfg_k_qp_meter,
    input  logic [31:0] cfg_k_avg,
    input  logic [31:0] cfg_k_rms,

    // Apply
    input  logic        configured,
    input  logic        apply_hold,
    input  logic        clear_start,
    input  logic        sticky_clear,
    input  logic        status_clear,
    input  logic [3:0]  status_clear_mask,
    output logic        flushed,
    output logic        clearing,

    // Status
    output logic        st_fifo_overflow,
    output logic        st_overlap,
    output logic        st_dropped,
    output logic        st_overload,

    // Readout
    output logic        rd_valid,
    output logic [63:0] rd_word,
    output logic [7:0]  rd_bin,
    output logic        rd_last,
    input  logic        rd_release
);

    // -------------------------------------------------------------------------
    // Root clock gates
    // -------------------------------------------------------------------------

    logic dec_clk;
    logic sched_clk;
    logic dec_busy;
    logic sched_busy;
    logic engine_busy;
    logic engine_clearing;
    logic dec_clearing;
    logic rec_valid;

    // Enables come from registers of the lane and of the apply handshake
    clock_gate u_dec_gate (
        .clk       (clk),
        .enable    (dec_busy | clear_start),
        .scan_en   (scan_en),
        .gated_clk (dec_clk)
    );

    clock_gate u_sched_gate (
        .clk       (clk),
        .enable    (sched_busy | engine_busy | engine_clearing | rec_valid | rd_release | apply_hold | clear_start),
        .scan_en   (scan_en),
        .gated_clk (sched_clk)
    );

    assign clearing = dec_clearing | engine_clearing;

    // -------------------------------------------------------------------------
    // Decimator
    // -------------------------------------------------------------------------

    logic        lane_started;
    logic        dec_in_flight;
    logic        dropped_event;
    logic        overload_event;
    logic        dwell_overlap_event;
    logic        readout_pending;
    logic [7:0]  rec_bin;
    logic [19:0] rec_sum;
    logic        rec_sum_valid;
    logic [17:0] rec_peak;
    logic [5:0]  rec_pos;
    logic        rec_block_end;
    logic        rec_dwell_end;

    lane_decimator u_dec (
        .clk             (clk),
        .gated_clk       (dec_clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_bin          (in_bin),
        .in_sample       (in_sample),
        .cfg_zero_span   (cfg_zero_span),
        .cfg_lane_enable (cfg_lane_enable),
        .cfg_ratio       (cfg_ratio),
        .cfg_dwell       (cfg_dwell),
        .configured      (configured),
        .apply_hold      (apply_hold),
        .clear_start     (clear_start),
        .lane_clearing   (clearing),
        .readout_pending (readout_pending),
        .clearing        (dec_clearing),
        .started         (lane_started),
        .busy            (dec_busy),
        .in_flight       (dec_in_flight),
        .dropped_event   (dropped_event),
        .overload_event  (overload_event),
        .overlap_event   (dwell_overlap_event),
        .rec_valid       (rec_valid),
        .rec_bin         (rec_bin),
        .rec_sum         (rec_sum),
        .rec_sum_valid   (rec_sum_valid),
        .rec_peak        (rec_peak),
        .rec_pos         (rec_pos),
        .rec_block_end   (rec_block_end),
        .rec_dwell_end   (rec_dwell_end)
    );

    // -------------------------------------------------------------------------
    // Scheduler
    // -------------------------------------------------------------------------

    logic [1:0]  slot;
    logic        op_valid;
    logic        op_readout;
    logic [7:0]  op_bin;
    logic [19:0] op_sum;
    logic        op_sum_valid;
    logic [17:0] op_peak;
    logic [5:0]  op_pos;
    logic        op_block_end;
    logic        op_last;
    logic        overflow_event;
    logic        record_overlap_event;

    lane_scheduler u_sched (
        .clk             (sched_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cfg_zero_span   (cfg_zero_span),
        .apply_hold      (apply_hold),
        .clear_start     (clear_start),
        .lane_clearing   (clearing),
        .flushed         (flushed),
        .lane_started    (lane_started),
        .decimator_busy  (dec_in_flight),
        .rec_valid       (rec_valid),
        .rec_bin         (rec_bin),
        .rec_sum         (rec_sum),
        .rec_sum_valid   (rec_sum_valid),
        .rec_peak        (rec_peak),
        .rec_pos         (rec_pos),
        .rec_block_end   (rec_block_end),
        .rec_dwell_end   (rec_dwell_end),
        .readout_pending (readout_pending),
        .slot            (slot),
        .op_valid        (op_valid),
        .op_readout      (op_readout),
        .op_bin          (op_bin),
        .op_sum          (op_sum),
        .op_sum_valid    (op_sum_valid),
        .op_peak         (op_peak),
        .op_pos          (op_pos),
        .op_block_end    (op_block_end),
        .op_last         (op_last),
        .engine_busy     (engine_busy),
        .rd_release      (rd_release),
        .busy            (sched_busy),
        .overflow_event  (overflow_event),
        .overlap_event   (record_overlap_event)
    );

    // -------------------------------------------------------------------------
    // Engine
    // -------------------------------------------------------------------------

    det_engine u_engine (
        .clk             (sched_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .slot            (slot),
        .op_valid        (op_valid),
        .op_readout      (op_readout),
        .op_bin          (op_bin),
        .op_sum          (op_sum),
        .op_sum_valid    (op_sum_valid),
        .op_peak         (op_peak),
        .op_pos          (op_pos),
        .op_block_end    (op_block_end),
        .op_last         (op_last),
        .cfg_zero_span   (cfg_zero_span),
        .cfg_det_enable  (cfg_det_enable),
        .cfg_ratio       (cfg_ratio),
        .cfg_k_charge    (cfg_k_charge),
        .cfg_k_discharge (cfg_k_discharge),
        .cfg_k_qp_meter  (cfg_k_qp_meter),
        .cfg_k_avg       (cfg_k_avg),
        .cfg_k_rms       (cfg_k_rms),
        .clear_start     (clear_start),
        .clearing        (engine_clearing),
        .busy            (engine_busy),
        .rd_valid        (rd_valid),
        .rd_word         (rd_word),
        .rd_bin          (rd_bin),
        .rd_last         (rd_last)
    );

    // -------------------------------------------------------------------------
    // Sticky status
    // -------------------------------------------------------------------------

    // A flag raised in the commit cycle itself is kept, so that nothing
    // dropped at the commit goes uncounted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_fifo_overflow <= 1'b0;
            st_overlap       <= 1'b0;
            st_dropped       <= 1'b0;
            st_overload      <= 1'b0;
        end else begin
            st_fifo_overflow <= (st_fifo_overflow & ~sticky_clear & ~(status_clear & status_clear_mask[0]))
                              | overflow_event;
            st_overlap       <= (st_overlap & ~sticky_clear & ~(status_clear & status_clear_mask[1]))
                              | dwell_overlap_event | record_overlap_event;
            st_dropped       <= (st_dropped & ~sticky_clear & ~(status_clear & status_clear_mask[2]))
                              | dropped_event;
            st_overload      <= (st_overload & ~sticky_clear & ~(status_clear & status_clear_mask[3]))
                              | overload_event;
        end
    end

endmodule
