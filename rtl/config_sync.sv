// -----------------------------------------------------------------------------
// config_sync.sv
// Apply handshake, configuration capture and status synchronizers
// -----------------------------------------------------------------------------
module config_sync #(
    parameter int LANES = 2
) (
    // Core clock, and the ring reset as core_clk sees it
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             core_ring_reset_n,

    // Ring clock
    input  logic             ring_clk,
    input  logic             ring_rst_n,

    // Ring registers and request, held while the apply is pending
    input  logic             ring_request,
    input  logic             ring_clear_request,
    input  logic [7:0]       ring_clear_mask,
    input  logic             ring_zero_span,
    input  logic [1:0]       ring_lane_enable,
    input  logic [3:0]       ring_det_enable,
    input  logic [2:0]       ring_ratio,
    input  logic [23:0]      ring_dwell,
    input  logic [31:0]      ring_k_charge,
    input  logic [31:0]      ring_k_discharge,
    input  logic [31:0]      ring_k_qp_meter,
    input  logic [31:0]      ring_k_avg,
    input  logic [31:0]      ring_k_rms,

    // Handshake towards the ring, in core_clk
    output logic             core_acknowledge,
    output logic             core_config_request,

    // Status in ring_clk
    output logic             ring_status_readout_busy,
    output logic             ring_status_core_configured,
    output logic [1:0]       ring_status_fifo_overflow,
    output logic [1:0]       ring_status_overlap,
    output logic [1:0]       ring_status_dropped,
    output logic [1:0]       ring_status_overload,

    // Captured configuration and apply sequence, in core_clk
    output logic             core_cfg_zero_span,
    output logic [1:0]       core_cfg_lane_enable,
    output logic [3:0]       core_cfg_det_enable,
    output logic [2:0]       core_cfg_ratio,
    output logic [23:0]      core_cfg_dwell,
    output logic [31:0]      core_cfg_k_charge,
    output logic [31:0]      core_cfg_k_discharge,
    output logic [31:0]      core_cfg_k_qp_meter,
    output logic [31:0]      core_cfg_k_avg,
    output logic [31:0]      core_cfg_k_rms,
    output logic             core_configured,
    output logic             core_apply_hold,
    output logic             core_clear_start,
    output logic             core_sticky_clear,
    output logic             core_status_clear,
    output logic [7:0]       core_status_clear_mask,
    input  logic [LANES-1:0] core_flushed,
    input  logic [LANES-1:0] core_clearing,
    input  logic [LANES-1:0] core_st_fifo_overflow,
    input  logic [LANES-1:0] core_st_overlap,
    input  logic [LANES-1:0] core_st_dropped,
    input  logic [LANES-1:0] core_st_overload
);

    // =========================================================================
    // Core half of the handshake
    // =========================================================================

    // The ring reset reaches the handshake only as data through two core_clk
    // stages, its assertion too, so that it never changes the apply sequence
    // inside a setup window. The request takes one stage more, so that a
    // request cleared by the ring reset is never seen before the reset.
    logic [1:0] ring_reset_stage;
    logic       core_ring_reset;
    logic [1:0] meta_request;
    logic       req_sync;

    always_ff @(posedge core_clk) begin
        ring_reset_stage <= {ring_reset_stage[0], !core_ring_reset_n};
    end

    assign core_ring_reset = ring_reset_stage[1];

    // The first two stages keep the name of a synchronizer's first stage,
    // which the scan stitch never puts at the end of a chain
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            meta_request <= 2'b00;
            req_sync     <= 1'b0;
        end else begin
            meta_request <= {meta_request[0], ring_request};
            req_sync     <= meta_request[1];
        end
    end

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_HOLD,
        STATE_CAPTURE,
        STATE_COMMIT,
        STATE_CLEAR,
        STATE_ACKNOWLEDGE
    } state_t;

    state_t     core_state;
    logic [1:0] core_fill;
    logic       core_primed;
    logic       core_ack_owed;
    logic       core_request;
    logic       core_capture_enable;

    // The acknowledge is the last request taken, so a new request shows as a
    // difference between the two
    assign core_request        = core_primed && !core_ring_reset && (req_sync != core_acknowledge);
    assign core_capture_enable = core_state == STATE_CAPTURE && core_request;

    // The request stages fill after a core reset before the core acts on them
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_fill   <= 2'b00;
            core_primed <= 1'b0;
        end else begin
            core_fill <= {core_fill[0], 1'b1};
            if (core_fill[1]) begin
                core_primed <= 1'b1;
            end
        end
    end

    // The acknowledge keeps its value through a core reset, so that a request
    // pending at the reset stays pending and is served by the apply after it.
    // Only the ring reset clears it, together with the ring's request.
    always_ff @(posedge core_clk) begin
        if (core_ring_reset) begin
            core_acknowledge <= 1'b0;
        end else if (core_state == STATE_ACKNOWLEDGE && core_ack_owed) begin
            core_acknowledge <= !core_acknowledge;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ack_owed <= 1'b0;
        end else if (core_ring_reset) begin
            core_ack_owed <= 1'b0;
        end else if (core_state == STATE_ACKNOWLEDGE) begin
            core_ack_owed <= 1'b0;
        end else if (core_capture_enable) begin
            core_ack_owed <= 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_config_request <= 1'b0;
        end else begin
            core_config_request <= core_primed && !core_configured;
        end
    end

    // =========================================================================
    // Configuration capture
    // =========================================================================

    // Qualified crossing: the ring refuses writes while its request is
    // pending, and the enable follows from req_sync
    logic        cfg_capture_zero_span;
    logic [1:0]  cfg_capture_lane_enable;
    logic [3:0]  cfg_capture_det_enable;
    logic [2:0]  cfg_capture_ratio;
    logic [23:0] cfg_capture_dwell;
    logic [31:0] cfg_capture_k_charge;
    logic [31:0] cfg_capture_k_discharge;
    logic [31:0] cfg_capture_k_qp_meter;
    logic [31:0] cfg_capture_k_avg;
    logic [31:0] cfg_capture_k_rms;

    always_ff @(posedge core_clk) begin
        if (core_capture_enable) begin
            cfg_capture_zero_span   <= ring_zero_span;
            cfg_capture_lane_enable <= ring_lane_enable;
            cfg_capture_det_enable  <= ring_det_enable;
            cfg_capture_ratio       <= ring_ratio;
            cfg_capture_dwell       <= ring_dwell;
            cfg_capture_k_charge    <= ring_k_charge;
            cfg_capture_k_discharge <= ring_k_discharge;
            cfg_capture_k_qp_meter  <= ring_k_qp_meter;
            cfg_capture_k_avg       <= ring_k_avg;
            cfg_capture_k_rms       <= ring_k_rms;
        end
    end

    // =========================================================================
    // Apply sequence, reset by the core reset
    // =========================================================================

    logic       core_commit;
    logic       core_abort;
    logic [1:0] core_settle;

    // The commit waits two cycles after the capture, so that a ring reset
    // that changed the ring's registers inside the capture window has reached
    // core_ring_reset and cancels it
    assign core_commit = core_state == STATE_COMMIT && core_settle == 2'd0 && !core_ring_reset;

    // A ring reset before the commit withdraws the request. Lanes that were
    // already stopped finish their flush, then restart through a clear on
    // the old configuration, so that no clear meets a readout in flight.
    always_comb begin
        case (core_state)
            STATE_HOLD:    core_abort = !core_request && (&core_flushed);
            STATE_CAPTURE: core_abort = !core_request;
            STATE_COMMIT:  core_abort = core_ring_reset;
            default:       core_abort = 1'b0;
        endcase
    end

    // Only a commit clears the lanes' sticky bits
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state        <= STATE_IDLE;
            core_apply_hold   <= 1'b0;
            core_clear_start  <= 1'b0;
            core_sticky_clear <= 1'b0;
            core_settle       <= 2'd0;
            core_configured   <= 1'b0;
        end else begin
            core_clear_start  <= 1'b0;
            core_sticky_clear <= 1'b0;

            if (core_abort) begin
                if (core_configured) begin
                    core_state       <= STATE_CLEAR;
                    core_clear_start <= 1'b1;
                    core_settle      <= 2'd2;
                end else begin
                    core_state      <= STATE_IDLE;
                    core_apply_hold <= 1'b0;
                end
            end else begin
                case (core_state)
                    STATE_IDLE: begin
                        if (core_request) begin
                            core_state      <= STATE_HOLD;
                            core_apply_hold <= 1'b1;
                        end
                    end

                    STATE_HOLD: begin
                        if (&core_flushed) begin
                            core_state <= STATE_CAPTURE;
                        end
                    end

                    STATE_CAPTURE: begin
                        core_state  <= STATE_COMMIT;
                        core_settle <= 2'd2;
                    end

                    STATE_COMMIT: begin
                        if (core_settle != 2'd0) begin
                            core_settle <= core_settle - 2'd1;
                        end else begin
                            core_state        <= STATE_CLEAR;
                            core_configured   <= 1'b1;
                            core_clear_start  <= 1'b1;
                            core_sticky_clear <= 1'b1;
                            core_settle       <= 2'd2;
                        end
                    end

                    // Lanes raise clearing within two cycles of clear_start
                    STATE_CLEAR: begin
                        if (core_settle != 2'd0) begin
                            core_settle <= core_settle - 2'd1;
                        end else if (!(|core_clearing)) begin
                            core_state <= STATE_ACKNOWLEDGE;
                        end
                    end

                    STATE_ACKNOWLEDGE: begin
                        core_state      <= STATE_IDLE;
                        core_apply_hold <= 1'b0;
                    end

                    default: begin
                        core_state <= STATE_IDLE;
                    end
                endcase
            end
        end
    end

    // Committed configuration, at the ring's reset values until the first
    // apply
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_cfg_zero_span   <= 1'b0;
            core_cfg_lane_enable <= 2'b11;
            core_cfg_det_enable  <= 4'hF;
            core_cfg_ratio       <= 3'd2;
            core_cfg_dwell       <= 24'h00_0400;
            core_cfg_k_charge    <= 32'h4000_0000;
            core_cfg_k_discharge <= 32'h0010_0000;
            core_cfg_k_qp_meter  <= 32'h0100_0000;
            core_cfg_k_avg       <= 32'h0100_0000;
            core_cfg_k_rms       <= 32'h0100_0000;
        end else if (core_commit) begin
            core_cfg_zero_span   <= cfg_capture_zero_span;
            core_cfg_lane_enable <= cfg_capture_lane_enable;
            core_cfg_det_enable  <= cfg_capture_det_enable;
            core_cfg_ratio       <= cfg_capture_ratio;
            core_cfg_dwell       <= cfg_capture_dwell;
            core_cfg_k_charge    <= cfg_capture_k_charge;
            core_cfg_k_discharge <= cfg_capture_k_discharge;
            core_cfg_k_qp_meter  <= cfg_capture_k_qp_meter;
            core_cfg_k_avg       <= cfg_capture_k_avg;
            core_cfg_k_rms       <= cfg_capture_k_rms;
        end
    end

    // =========================================================================
    // Status clear from the ring
    // =========================================================================

    // The request's rising edge gives a one-cycle pulse. The mask is held
    // data, stable from before the request until the next STATUS write.
    logic clear_request_sync;
    logic clear_request_seen;

    bit_sync u_clear_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ring_clear_request),
        .q     (clear_request_sync)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_request_seen <= 1'b0;
        end else begin
            clear_request_seen <= clear_request_sync;
        end
    end

    assign core_status_clear      = clear_request_sync && !clear_request_seen;
    assign core_status_clear_mask = ring_clear_mask;

    // =========================================================================
    // Status towards the ring
    // =========================================================================

    // Each synchronizer takes one core register, never a decode
    logic             core_readout_busy;
    logic [LANES-1:0] core_fifo_overflow;
    logic [LANES-1:0] core_overlap;
    logic [LANES-1:0] core_dropped;
    logic [LANES-1:0] core_overload;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_readout_busy  <= 1'b0;
            core_fifo_overflow <= '0;
            core_overlap       <= '0;
            core_dropped       <= '0;
            core_overload      <= '0;
        end else begin
            core_readout_busy  <= core_state == STATE_HOLD && !core_abort && !(&core_flushed);
            core_fifo_overflow <= core_st_fifo_overflow;
            core_overlap       <= core_st_overlap;
            core_dropped       <= core_st_dropped;
            core_overload      <= core_st_overload;
        end
    end

    bit_sync u_readout_busy_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_readout_busy),
        .q     (ring_status_readout_busy)
    );

    bit_sync u_configured_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_configured),
        .q     (ring_status_core_configured)
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_status
        if (lane < LANES) begin : g_sync
            bit_sync u_fifo_overflow_sync (
                .clk   (ring_clk),
                .rst_n (ring_rst_n),
                .d     (core_fifo_overflow[lane]),
                .q     (ring_status_fifo_overflow[lane])
            );

            bit_sync u_overlap_sync (
                .clk   (ring_clk),
                .rst_n (ring_rst_n),
                .d     (core_overlap[lane]),
                .q     (ring_status_overlap[lane])
            );

            bit_sync u_dropped_sync (
                .clk   (ring_clk),
                .rst_n (ring_rst_n),
                .d     (core_dropped[lane]),
                .q     (ring_status_dropped[lane])
            );

            bit_sync u_overload_sync (
                .clk   (ring_clk),
                .rst_n (ring_rst_n),
                .d     (core_overload[lane]),
                .q     (ring_status_overload[lane])
            );
        end else begin : g_absent
            assign ring_status_fifo_overflow[lane] = 1'b0;
            assign ring_status_overlap[lane]       = 1'b0;
            assign ring_status_dropped[lane]       = 1'b0;
            assign ring_status_overload[lane]      = 1'b0;
        end
    end

endmodule
