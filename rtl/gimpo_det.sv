// -----------------------------------------------------------------------------
// gimpo_det.sv
// CISPR 16 detector bank, top level
// -----------------------------------------------------------------------------
module gimpo_det #(
    parameter int LANES  = 2,
    parameter int CHAINS = 17
) (
    // Core clock domain
    input  logic                 core_clk,
    input  logic                 core_rst_n,

    // Lane inputs from the FFT front end
    input  logic [LANES-1:0]     lane_valid,
    input  logic [8*LANES-1:0]   lane_bin,
    input  logic [18*LANES-1:0]  lane_sample,

    // Reading stream to the trace memory
    output logic [63:0]          stream_tdata,
    output logic                 stream_tvalid,
    input  logic                 stream_tready,
    output logic                 stream_tlast,
    output logic                 stream_tid,
    output logic [7:0]           stream_tuser,

    // Configuration ring
    input  logic                 ring_clk,
    input  logic                 ring_rst_n,
    input  logic [7:0]           ring_in_data,
    input  logic                 ring_in_valid,
    output logic [7:0]           ring_out_data,
    output logic                 ring_out_valid,

    // Test
    input  logic                 scan_en,
    input  logic                 test_mode,
    input  logic [CHAINS-1:0]    scan_in,
    output logic [CHAINS-1:0]    scan_out
);

    // =========================================================================
    // Resets
    // =========================================================================

    logic core_reset_n;
    logic ring_reset_n;
    logic core_ring_reset_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_reset_n)
    );

    // The ring reset in core_clk, for the core half of the apply handshake,
    // which takes it as data through synchronizer stages
    reset_sync u_core_ring_reset_sync (
        .clk       (core_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_ring_reset_n)
    );

    // =========================================================================
    // Configuration ring
    // =========================================================================

    logic        ring_request;
    logic        ring_zero_span;
    logic [1:0]  ring_lane_enable;
    logic [3:0]  ring_det_enable;
    logic [2:0]  ring_ratio;
    logic [23:0] ring_dwell;
    logic [31:0] ring_k_charge;
    logic [31:0] ring_k_discharge;
    logic [31:0] ring_k_qp_meter;
    logic [31:0] ring_k_avg;
    logic [31:0] ring_k_rms;
    logic        ring_status_readout_busy;
    logic        ring_status_core_configured;
    logic [1:0]  ring_status_fifo_overflow;
    logic [1:0]  ring_status_overlap;
    logic [1:0]  ring_status_dropped;
    logic [1:0]  ring_status_overload;
    logic        core_acknowledge;
    logic        core_config_request;
    logic        ring_clear_request;
    logic [7:0]  ring_clear_mask;

    ring_node u_ring (
        .clk                    (ring_clk),
        .rst_n                  (ring_reset_n),
        .ring_in_data           (ring_in_data),
        .ring_in_valid          (ring_in_valid),
        .ring_out_data          (ring_out_data),
        .ring_out_valid         (ring_out_valid),
        .cfg_zero_span          (ring_zero_span),
        .cfg_lane_enable        (ring_lane_enable),
        .cfg_det_enable         (ring_det_enable),
        .cfg_ratio              (ring_ratio),
        .cfg_dwell              (ring_dwell),
        .cfg_k_charge           (ring_k_charge),
        .cfg_k_discharge        (ring_k_discharge),
        .cfg_k_qp_meter         (ring_k_qp_meter),
        .cfg_k_avg              (ring_k_avg),
        .cfg_k_rms              (ring_k_rms),
        .request                (ring_request),
        .core_acknowledge       (core_acknowledge),
        .core_config_request    (core_config_request),
        .status_readout_busy    (ring_status_readout_busy),
        .status_core_configured (ring_status_core_configured),
        .status_fifo_overflow   (ring_status_fifo_overflow),
        .status_overlap         (ring_status_overlap),
        .status_dropped         (ring_status_dropped),
        .status_overload        (ring_status_overload),
        .clear_request          (ring_clear_request),
        .clear_mask             (ring_clear_mask)
    );

    // =========================================================================
    // Apply handshake
    // =========================================================================

    logic             core_cfg_zero_span;
    logic [1:0]       core_cfg_lane_enable;
    logic [3:0]       core_cfg_det_enable;
    logic [2:0]       core_cfg_ratio;
    logic [23:0]      core_cfg_dwell;
    logic [31:0]      core_cfg_k_charge;
    logic [31:0]      core_cfg_k_discharge;
    logic [31:0]      core_cfg_k_qp_meter;
    logic [31:0]      core_cfg_k_avg;
    logic [31:0]      core_cfg_k_rms;
    logic             core_configured;
    logic             core_apply_hold;
    logic             core_clear_start;
    logic             core_sticky_clear;
    logic             core_status_clear;
    logic [7:0]       core_status_clear_mask;
    logic [LANES-1:0] lane_flushed;
    logic [LANES-1:0] lane_clearing;
    logic [LANES-1:0] lane_fifo_overflow;
    logic [LANES-1:0] lane_overlap;
    logic [LANES-1:0] lane_dropped;
    logic [LANES-1:0] lane_overload;

    config_sync #(
        .LANES (LANES)
    ) u_config (
        .core_clk                    (core_clk),
        .core_rst_n                  (core_reset_n),
        .core_ring_reset_n           (core_ring_reset_n),
        .ring_clk                    (ring_clk),
        .ring_rst_n                  (ring_reset_n),
        .ring_request                (ring_request),
        .ring_clear_request          (ring_clear_request),
        .ring_clear_mask             (ring_clear_mask),
        .ring_zero_span              (ring_zero_span),
        .ring_lane_enable            (ring_lane_enable),
        .ring_det_enable             (ring_det_enable),
        .ring_ratio                  (ring_ratio),
        .ring_dwell                  (ring_dwell),
        .ring_k_charge               (ring_k_charge),
        .ring_k_discharge            (ring_k_discharge),
        .ring_k_qp_meter             (ring_k_qp_meter),
        .ring_k_avg                  (ring_k_avg),
        .ring_k_rms                  (ring_k_rms),
        .core_acknowledge            (core_acknowledge),
        .core_config_request         (core_config_request),
        .ring_status_readout_busy    (ring_status_readout_busy),
        .ring_status_core_configured (ring_status_core_configured),
        .ring_status_fifo_overflow   (ring_status_fifo_overflow),
        .ring_status_overlap         (ring_status_overlap),
        .ring_status_dropped         (ring_status_dropped),
        .ring_status_overload        (ring_status_overload),
        .core_cfg_zero_span          (core_cfg_zero_span),
        .core_cfg_lane_enable        (core_cfg_lane_enable),
        .core_cfg_det_enable         (core_cfg_det_enable),
        .core_cfg_ratio              (core_cfg_ratio),
        .core_cfg_dwell              (core_cfg_dwell),
        .core_cfg_k_charge           (core_cfg_k_charge),
        .core_cfg_k_discharge        (core_cfg_k_discharge),
        .core_cfg_k_qp_meter         (core_cfg_k_qp_meter),
        .core_cfg_k_avg              (core_cfg_k_avg),
        .core_cfg_k_rms              (core_cfg_k_rms),
        .core_configured             (core_configured),
        .core_apply_hold             (core_apply_hold),
        .core_clear_start            (core_clear_start),
        .core_sticky_clear           (core_sticky_clear),
        .core_status_clear           (core_status_clear),
        .core_status_clear_mask      (core_status_clear_mask),
        .core_flushed                (lane_flushed),
        .core_clearing               (lane_clearing),
        .core_st_fifo_overflow       (lane_fifo_overflow),
        .core_st_overlap             (lane_overlap),
        .core_st_dropped             (lane_dropped),
        .core_st_overload            (lane_overload)
    );

    // =========================================================================
    // Lanes
    // =========================================================================

    logic [LANES-1:0]    lane_rd_valid;
    logic [64*LANES-1:0] lane_rd_word;
    logic [8*LANES-1:0]  lane_rd_bin;
    logic [LANES-1:0]    lane_rd_last;
    logic [LANES-1:0]    lane_rd_release;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        det_lane u_lane (
            .clk              (core_clk),
            .rst_n            (core_reset_n),
            .scan_en          (scan_en),
            .in_valid         (lane_valid[i]),
            .in_bin           (lane_bin[8*i +: 8]),
            .in_sample        (lane_sample[18*i +: 18]),
            .cfg_zero_span    (core_cfg_zero_span),
            .cfg_lane_enable  (core_cfg_lane_enable[i]),
            .cfg_det_enable   (core_cfg_det_enable),
            .cfg_ratio        (core_cfg_ratio),
            .cfg_dwell        (core_cfg_dwell),
            .cfg_k_charge     (core_cfg_k_charge),
            .cfg_k_discharge  (core_cfg_k_discharge),
            .cfg_k_qp_meter   (core_cfg_k_qp_meter),
            .cfg_k_avg        (core_cfg_k_avg),
            .cfg_k_rms        (core_cfg_k_rms),
            .configured       (core_configured),
            .apply_hold       (core_apply_hold),
            .clear_start      (core_clear_start),
            .sticky_clear     (core_sticky_clear),
            .status_clear     (core_status_clear),
            .status_clear_mask ({core_status_clear_mask[6 + i], core_status_clear_mask[4 + i],
                                 core_status_clear_mask[2 + i], core_status_clear_mask[i]}),
            .flushed          (lane_flushed[i]),
            .clearing         (lane_clearing[i]),
            .st_fifo_overflow (lane_fifo_overflow[i]),
            .st_overlap       (lane_overlap[i]),
            .st_dropped       (lane_dropped[i]),
            .st_overload      (lane_overload[i]),
            .rd_valid         (lane_rd_valid[i]),
            .rd_word          (lane_rd_word[64*i +: 64]),
            .rd_bin           (lane_rd_bin[8*i +: 8]),
            .rd_last          (lane_rd_last[i]),
            .rd_release       (lane_rd_release[i])
        );
    end

    // =========================================================================
    // Readout
    // =========================================================================

    readout #(
        .LANES (LANES)
    ) u_readout (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .rd_valid      (lane_rd_valid),
        .rd_word       (lane_rd_word),
        .rd_bin        (lane_rd_bin),
        .rd_last       (lane_rd_last),
        .rd_release    (lane_rd_release),
        .stream_tdata  (stream_tdata),
        .stream_tvalid (stream_tvalid),
        .stream_tready (stream_tready),
        .stream_tlast  (stream_tlast),
        .stream_tid    (stream_tid),
        .stream_tuser  (stream_tuser)
    );

    // =========================================================================
    // Test
    // =========================================================================

    // The chains are stitched after placement, which also drives scan_out
    assign scan_out = '0;

endmodule
