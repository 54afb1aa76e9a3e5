// -----------------------------------------------------------------------------
// ring_node.sv
// Configuration ring node and register file
// -----------------------------------------------------------------------------
module ring_node (
    input  logic        clk,
    input  logic        rst_n,

    // Ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // Configuration registers
    output logic        cfg_zero_span,
    output logic [1:0]  cfg_lane_enable,
    output logic [3:0]  cfg_det_enable,
    output logic [2:0]  cfg_ratio,
    output logic [23:0] cfg_dwell,
    output logic [31:0] cfg_k_charge,
    output logic [31:0] cfg_k_discharge,
    output logic [31:0] cfg_k_qp_meter,
    output logic [31:0] cfg_k_avg,
    output logic [31:0] cfg_k_rms,

    // Apply handshake
    output logic        request,
    input  logic        core_acknowledge,
    input  logic        core_config_request,

    // Core status, already in this clock
    input  logic        status_readout_busy,
    input  logic        status_core_configured,
    input  logic [1:0]  status_fifo_overflow,
    input  logic [1:0]  status_overlap,
    input  logic [1:0]  status_dropped,
    input  logic [1:0]  status_overload,

    // Status clear towards the core
    output logic        clear_request,
    output logic [7:0]  clear_mask
);

    localparam logic [5:0]  NODE_ID = 6'h01;

    localparam logic [1:0]  OP_WRITE = 2'b01;
    localparam logic [1:0]  OP_READ  = 2'b10;

    localparam logic [7:0]  ADDRESS_ID          = 8'h00;
    localparam logic [7:0]  ADDRESS_CTRL        = 8'h01;
    localparam logic [7:0]  ADDRESS_DWELL       = 8'h02;
    localparam logic [7:0]  ADDRESS_K_CHARGE    = 8'h03;
    localparam logic [7:0]  ADDRESS_K_DISCHARGE = 8'h04;
    localparam logic [7:0]  ADDRESS_K_QP_METER  = 8'h05;
    localparam logic [7:0]  ADDRESS_K_AVG       = 8'h06;
    localparam logic [7:0]  ADDRESS_K_RMS       = 8'h07;
    localparam logic [7:0]  ADDRESS_APPLY       = 8'h08;
    localparam logic [7:0]  ADDRESS_STATUS      = 8'h09;

    // Version 1.2
    localparam logic [31:0] ID_VALUE = 32'h4744_0102;

    // -------------------------------------------------------------------------
    // Core synchronizers
    // -------------------------------------------------------------------------

    logic ack_sync;
    logic config_request_sync;

    bit_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_acknowledge),
        .q     (ack_sync)
    );

    bit_sync u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_config_request),
        .q     (config_request_sync)
    );

    // -------------------------------------------------------------------------
    // Configuration check
    // -------------------------------------------------------------------------

    // R = 4 << ratio, the dwell must hold three windows, and in zero span a
    // whole number of 256-record blocks (2^(10 + ratio) samples)
    logic        config_valid;
    logic [23:0] least_dwell;
    logic [23:0] block_mask;

    assign least_dwell  = 24'd12 << cfg_ratio;
    assign block_mask   = ~(24'hFF_FFFF << (5'd10 + 5'(cfg_ratio)));
    assign config_valid = (cfg_ratio <= 3'd4)
                       && (cfg_dwell >= least_dwell)
                       && (!cfg_zero_span || ((cfg_dwell & block_mask) == 24'd0));

    // -------------------------------------------------------------------------
    // Register read
    // -------------------------------------------------------------------------

    logic        apply_pending;
    logic        write_refused;
    logic [31:0] status_value;
    logic [31:0] read_value;

    assign status_value = {20'd0,
                           status_overload,
                           status_dropped,
                           status_overlap,
                           status_fifo_overflow,
                           status_core_configured,
                           write_refused,
                           status_readout_busy,
                           apply_pending};

    // Indexed by the address byte as it arrives, so that the whole word is
    // taken at one edge
    always_comb begin
        case (ring_in_data)
            ADDRESS_ID:          read_value = ID_VALUE;
            ADDRESS_CTRL:        read_value = {21'd0, cfg_ratio, cfg_det_enable, 1'b0, cfg_lane_enable, cfg_zero_span};
            ADDRESS_DWELL:       read_value = {8'd0, cfg_dwell};
            ADDRESS_K_CHARGE:    read_value = cfg_k_charge;
            ADDRESS_K_DISCHARGE: read_value = cfg_k_discharge;
            ADDRESS_K_QP_METER:  read_value = cfg_k_qp_meter;
            ADDRESS_K_AVG:       read_value = cfg_k_avg;
            ADDRESS_K_RMS:       read_value = cfg_k_rms;
            ADDRESS_STATUS:      read_value = status_value;
            default:             read_value = 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Packet tracking
    // -------------------------------------------------------------------------

    // Bytes of the current run so far, held at 7 for a run that is too long.
    // The count leaves reset at 7, so that a run already under way when the
    // reset ends is passed on untouched.
    logic [2:0]  byte_count;
    logic        packet_read;
    logic        packet_write;
    logic [7:0]  address;
    logic [31:0] data_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_count   <= 3'd7;
            packet_read  <= 1'b0;
            packet_write <= 1'b0;
        end else if (!ring_in_valid) begin
            byte_count <= 3'd0;
        end else begin
            if (byte_count != 3'd7) begin
                byte_count <= byte_count + 3'd1;
            end
            if (byte_count == 3'd0) begin
                packet_read  <= ring_in_data[7:6] == OP_READ && ring_in_data[5:0] == NODE_ID;
                packet_write <= ring_in_data[7:6] == OP_WRITE && ring_in_data[5:0] == NODE_ID;
            end
        end
    end

    // The read value is taken with the address and shifted out over the data
    // bytes, while the incoming data bytes shift in behind it
    always_ff @(posedge clk) begin
        if (ring_in_valid && byte_count == 3'd1) begin
            address    <= ring_in_data;
            data_shift <= read_value;
        end else if (ring_in_valid && byte_count >= 3'd2 && byte_count <= 3'd5) begin
            data_shift <= {data_shift[23:0], ring_in_data};
        end
    end

    // -------------------------------------------------------------------------
    // Status byte and refusal
    // -------------------------------------------------------------------------

    logic status_byte;
    logic answer;
    logic address_unused;
    logic address_held;
    logic refused;

    assign status_byte    = ring_in_valid && byte_count == 3'd6;
    assign answer         = (packet_read || packet_write) && !ring_in_data[0];
    assign address_unused = address > ADDRESS_STATUS;
    assign address_held   = address >= ADDRESS_CTRL && address <= ADDRESS_APPLY;

    always_comb begin
        if (packet_read) begin
            refused = address_unused;
        end else begin
            refused = address_unused
                   || address == ADDRESS_ID
                   || (address_held && apply_pending)
                   || (address == ADDRESS_APPLY && !config_valid);
        end
    end

    // -------------------------------------------------------------------------
    // Ring output
    // -------------------------------------------------------------------------

    logic data_byte;

    assign data_byte = ring_in_valid && byte_count >= 3'd2 && byte_count <= 3'd5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (data_byte && packet_read) begin
                ring_out_data <= data_shift[31:24];
            end else if (status_byte && answer) begin
                ring_out_data <= {6'd0, refused, 1'b1};
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Write commit
    // -------------------------------------------------------------------------

    // A write acts only once the cycle after its status byte shows that the
    // run was exactly seven bytes long
    logic commit_armed;
    logic commit_refused;
    logic commit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_armed   <= 1'b0;
            commit_refused <= 1'b0;
        end else begin
            commit_armed <= status_byte && packet_write && !ring_in_data[0];
            if (status_byte) begin
                commit_refused <= refused;
            end
        end
    end

    assign commit = commit_armed && !ring_in_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_zero_span   <= 1'b0;
            cfg_lane_enable <= 2'b11;
            cfg_det_enable  <= 4'hF;
            cfg_ratio       <= 3'd2;
            cfg_dwell       <= 24'h00_0400;
            cfg_k_charge    <= 32'h4000_0000;
            cfg_k_discharge <= 32'h0010_0000;
            cfg_k_qp_meter  <= 32'h0100_0000;
            cfg_k_avg       <= 32'h0100_0000;
            cfg_k_rms       <= 32'h0100_0000;
        end else if (commit && !commit_refused) begin
            case (address)
                ADDRESS_CTRL: begin
                    cfg_zero_span   <= data_shift[0];
                    cfg_lane_enable <= data_shift[2:1];
                    cfg_det_enable  <= data_shift[7:4];
                    cfg_ratio       <= data_shift[10:8];
                end
                ADDRESS_DWELL:       cfg_dwell       <= data_shift[23:0];
                ADDRESS_K_CHARGE:    cfg_k_charge    <= data_shift;
                ADDRESS_K_DISCHARGE: cfg_k_discharge <= data_shift;
                ADDRESS_K_QP_METER:  cfg_k_qp_meter  <= data_shift;
                ADDRESS_K_AVG:       cfg_k_avg       <= data_shift;
                ADDRESS_K_RMS:       cfg_k_rms       <= data_shift;
                default:             ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_refused <= 1'b0;
        end else if (commit && commit_refused) begin
            write_refused <= 1'b1;
        end else if (commit && address == ADDRESS_STATUS && data_shift[2]) begin
            write_refused <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Core status clear
    // -------------------------------------------------------------------------

    // The mask has no reset, so that a ring reset during a clear cannot
    // change it under the core. The request is high for one ring cycle and
    // the next STATUS write is at least seven cycles later.
    logic status_write;

    assign status_write = commit && address == ADDRESS_STATUS;

    always_ff @(posedge clk) begin
        if (status_write) begin
            clear_mask <= data_shift[11:4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_request <= 1'b0;
        end else begin
            clear_request <= status_write;
        end
    end

    // -------------------------------------------------------------------------
    // Apply request
    // -------------------------------------------------------------------------

    // The core asks for the configuration after its own reset. That request
    // is served only between packets, so that no write is committed after
    // apply_pending has risen. It is served once: if the registers are
    // invalid at that moment, the request waits for the next APPLY write,
    // so that a half-written configuration is never fetched.
    logic apply_write;
    logic config_fetch;
    logic fetch_window;
    logic request_toggle;
    logic config_request_seen;
    logic fetch_armed;

    assign apply_write    = commit && !commit_refused && address == ADDRESS_APPLY;
    assign fetch_window   = !apply_pending && !ring_in_valid && !commit_armed;
    assign config_fetch   = fetch_armed && fetch_window && config_valid;
    assign request_toggle = apply_write || config_fetch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_request_seen <= 1'b0;
            fetch_armed         <= 1'b0;
        end else begin
            config_request_seen <= config_request_sync;

            if (config_request_sync && !config_request_seen) begin
                fetch_armed <= 1'b1;
            end else if (!config_request_sync || (fetch_armed && fetch_window)) begin
                fetch_armed <= 1'b0;
            end
        end
    end

    // The acknowledge is the core's copy of the request, so the apply is
    // done once both match
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request       <= 1'b0;
            apply_pending <= 1'b0;
        end else if (request_toggle) begin
            request       <= !request;
            apply_pending <= 1'b1;
        end else if (ack_sync == request) begin
            apply_pending <= 1'b0;
        end
    end

endmodule
