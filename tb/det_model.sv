// -----------------------------------------------------------------------------
// det_model.sv
// Bit-exact reference model of the detector bank
// -----------------------------------------------------------------------------
package det_model_pkg;

    localparam int BINS = 256;

    localparam int DET_PEAK = 0;
    localparam int DET_QP   = 1;
    localparam int DET_AVG  = 2;
    localparam int DET_RMS  = 3;

    localparam longint unsigned MAX32 = 64'h0000_0000_FFFF_FFFF;

    // -------------------------------------------------------------------------
    // Register addresses and values
    // -------------------------------------------------------------------------
    localparam bit [7:0] ADDR_ID          = 8'h00;
    localparam bit [7:0] ADDR_CTRL        = 8'h01;
    localparam bit [7:0] ADDR_DWELL       = 8'h02;
    localparam bit [7:0] ADDR_K_CHARGE    = 8'h03;
    localparam bit [7:0] ADDR_K_DISCHARGE = 8'h04;
    localparam bit [7:0] ADDR_K_QP_METER  = 8'h05;
    localparam bit [7:0] ADDR_K_AVG       = 8'h06;
    localparam bit [7:0] ADDR_K_RMS       = 8'h07;
    localparam bit [7:0] ADDR_APPLY       = 8'h08;
    localparam bit [7:0] ADDR_STATUS      = 8'h09;

    localparam bit [31:0] ID_VALUE        = 32'h4744_0102;
    localparam bit [31:0] CTRL_RESET      = 32'h0000_02F6;
    localparam bit [31:0] DWELL_RESET     = 32'h0000_0400;
    localparam bit [31:0] K_CHARGE_RESET  = 32'h4000_0000;
    localparam bit [31:0] K_DISCH_RESET   = 32'h0010_0000;
    localparam bit [31:0] K_METER_RESET   = 32'h0100_0000;

    localparam int ST_APPLY_PENDING   = 0;
    localparam int ST_READOUT_BUSY    = 1;
    localparam int ST_WRITE_REFUSED   = 2;
    localparam int ST_CORE_CONFIGURED = 3;
    localparam int ST_FIFO_OVERFLOW   = 4;
    localparam int ST_OVERLAP         = 6;
    localparam int ST_DROPPED         = 8;
    localparam int ST_OVERLOAD        = 10;

    localparam bit [17:0] FULL_SCALE  = 18'h3_FFFF;

    localparam bit [7:0] RING_NODE = 8'h01;
    localparam bit [1:0] OP_WRITE  = 2'b01;
    localparam bit [1:0] OP_READ   = 2'b10;

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------
    typedef struct {
        bit        zero_span;
        bit [1:0]  lane_enable;
        bit [3:0]  det_enable;
        bit [2:0]  ratio_code;
        bit [23:0] dwell;
        bit [31:0] k_charge;
        bit [31:0] k_discharge;
        bit [31:0] k_qp_meter;
        bit [31:0] k_avg;
        bit [31:0] k_rms;
    } det_config_t;

    typedef struct {
        bit [7:0]  bin;
        bit [63:0] data;
        bit        last;
    } det_word_t;

    function automatic int ratio_of(bit [2:0] ratio_code);
        return 4 << ratio_code;
    endfunction

    function automatic bit [31:0] ctrl_word(det_config_t cfg);
        return {21'd0, cfg.ratio_code, cfg.det_enable, 1'b0, cfg.lane_enable, cfg.zero_span};
    endfunction

    function automatic det_config_t config_from_registers(bit [31:0] ctrl, bit [31:0] dwell,
                                                          bit [31:0] k_charge, bit [31:0] k_discharge,
                                                          bit [31:0] k_qp_meter, bit [31:0] k_avg,
                                                          bit [31:0] k_rms);
        det_config_t cfg;
        cfg.zero_span   = ctrl[0];
        cfg.lane_enable = ctrl[2:1];
        cfg.det_enable  = ctrl[7:4];
        cfg.ratio_code  = ctrl[10:8];
        cfg.dwell       = dwell[23:0];
        cfg.k_charge    = k_charge;
        cfg.k_discharge = k_discharge;
        cfg.k_qp_meter  = k_qp_meter;
        cfg.k_avg       = k_avg;
        cfg.k_rms       = k_rms;
        return cfg;
    endfunction

    function automatic det_config_t default_config();
        return config_from_registers(CTRL_RESET, DWELL_RESET, K_CHARGE_RESET, K_DISCH_RESET,
                                     K_METER_RESET, K_METER_RESET, K_METER_RESET);
    endfunction

    function automatic bit config_valid(det_config_t cfg);
        longint unsigned ratio;
        longint unsigned block;
        if (cfg.ratio_code > 3'd4)
            return 1'b0;
        ratio = longint'(ratio_of(cfg.ratio_code));
        if (longint'(cfg.dwell) < 3 * ratio)
            return 1'b0;
        if (cfg.zero_span) begin
            block = 256 * ratio;
            if (cfg.dwell == 0 || (longint'(cfg.dwell) % block) != 0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Arithmetic
    // -------------------------------------------------------------------------
    function automatic longint unsigned round_shift(longint unsigned value, int shift);
        longint unsigned half;
        half = 64'd1 << (shift - 1);
        return (value + half) >> shift;
    endfunction

    function automatic bit [31:0] sat32(longint signed value);
        if (value < 0)
            return 32'd0;
        if (value > longint'(MAX32))
            return 32'hFFFF_FFFF;
        return value[31:0];
    endfunction

    function automatic bit [19:0] sat20(longint unsigned value);
        if (value > 64'h0F_FFFF)
            return 20'hF_FFFF;
        return value[19:0];
    endfunction

    // The product k * (x - s) has 65 bits with its sign, so the magnitude is
    // multiplied unsigned and the rounding is applied to each sign apart
    function automatic bit [31:0] step(bit [31:0] state, bit [31:0] target, bit [31:0] k);
        longint unsigned magnitude;
        longint unsigned product;
        longint signed   delta;
        longint signed   total;
        if (target >= state) begin
            magnitude = longint'(target) - longint'(state);
            product   = longint'(k) * magnitude;
            delta     = longint'((product + 64'h8000_0000) >> 32);
        end else begin
            magnitude = longint'(state) - longint'(target);
            product   = longint'(k) * magnitude;
            delta     = -longint'((product + 64'h7FFF_FFFF) >> 32);
        end
        total = longint'(state) + delta;
        return sat32(total);
    endfunction

    function automatic bit [15:0] word_of(bit [31:0] state);
        longint unsigned value;
        value = round_shift(longint'(state), 16);
        if (value > 65535)
            return 16'hFFFF;
        return value[15:0];
    endfunction

    function automatic bit [15:0] pword(bit [17:0] peak);
        longint unsigned value;
        value = (longint'(peak) + 2) >> 2;
        if (value > 65535)
            return 16'hFFFF;
        return value[15:0];
    endfunction

    function automatic bit [15:0] pcode(bit [31:0] power);
        longint unsigned value;
        for (int exponent = 0; exponent < 16; exponent++) begin
            value = longint'(power) >> (2 * exponent);
            if (value < 4096)
                return {exponent[3:0], value[11:0]};
        end
        return 16'hFFFF;
    endfunction

    function automatic longint unsigned isqrt(longint unsigned value);
        longint unsigned root;
        longint unsigned bit_value;
        longint unsigned rest;
        root      = 0;
        rest      = value;
        bit_value = 64'd1 << 62;
        while (bit_value > rest)
            bit_value = bit_value >> 2;
        while (bit_value != 0) begin
            if (rest >= root + bit_value) begin
                rest = rest - (root + bit_value);
                root = (root >> 1) + bit_value;
            end else begin
                root = root >> 1;
            end
            bit_value = bit_value >> 2;
        end
        return root;
    endfunction

    function automatic bit [15:0] rms_word(bit [15:0] code);
        longint unsigned value;
        longint unsigned root;
        value = longint'(code[11:0]) << (2 * code[15:12]);
        root  = isqrt(value);
        if (value > root * root + root)
            root = root + 1;
        if (root > 65535)
            return 16'hFFFF;
        return root[15:0];
    endfunction

    function automatic bit [31:0] square_power(bit [19:0] sum);
        longint unsigned value;
        value = round_shift(longint'(sum) * longint'(sum), 8);
        if (value > MAX32)
            return 32'hFFFF_FFFF;
        return value[31:0];
    endfunction

    function automatic bit [31:0] weighted_k(bit [31:0] k_charge, bit [5:0] position, int ratio);
        longint unsigned weight;
        weight = 49152 + ((longint'(position) + 1) << 14) / longint'(ratio);
        return 32'(round_shift(longint'(k_charge) * weight, 16));
    endfunction

    function automatic bit [15:0] max16(bit [15:0] a, bit [15:0] b);
        return (a > b) ? a : b;
    endfunction

    // -------------------------------------------------------------------------
    // One lane: decimator, dwell control, engine and readout issue
    // -------------------------------------------------------------------------
    class det_lane_model;

        int          lane;
        int          depth;
        string       name;

        det_config_t cfg;
        bit          enabled;
        bit          configured;
        int          ratio;
        bit [15:0]   coeff_table[64];

        // Decimator memory
        bit [19:0]   part_a[BINS];
        bit [19:0]   part_b[BINS];
        bit [17:0]   win_peak[BINS];
        bit [5:0]    win_pos[BINS];

        // Engine memory
        bit [31:0]   charge[BINS];
        bit [31:0]   qp_meter[BINS];
        bit [31:0]   avg_meter[BINS];
        bit [31:0]   rms_meter[BINS];
        bit [15:0]   peak_hold[BINS];
        bit [15:0]   qp_max[BINS];
        bit [15:0]   avg_max[BINS];
        bit [15:0]   rms_max[BINS];

        // Sweep position and dwell
        bit          started;
        longint      frame;
        int          next_bin;
        bit          frame_open;
        longint      dwell_frames;
        bit          end_phase;
        longint      end_phase_start;

        // Zero span position, dwell and block sums
        longint      sample_count;
        int          active_bin;
        longint      blocks_in_dwell;
        longint      records_in_dwell;
        longint unsigned sum_x;
        longint unsigned sum_q;
        longint unsigned sum_c;

        // Readout requests and issue
        bit          requested[BINS];
        int          packet_requested;
        bit          waiting[BINS];
        int          waiting_count;
        int          issued_in_packet;
        int          outstanding;
        det_word_t   expected[$];

        // Status and counts
        bit          overlap;
        bit          dropped;
        bit          overload;
        bit          fifo_overflow;
        bit [31:0]   charge_before;
        longint      samples_accepted;
        longint      records;
        longint      readouts;
        string       error_text;

        function new(int lane, int depth);
            this.lane  = lane;
            this.depth = depth;
            this.name  = $sformatf("lane %0d depth %0d", lane, depth);
            core_reset();
        endfunction

        // ---------------------------------------------------------------------
        // Reset, apply and flush
        // ---------------------------------------------------------------------
        function void clear_memories();
            for (int b = 0; b < BINS; b++) begin
                part_a[b]    = '0;
                part_b[b]    = '0;
                win_peak[b]  = '0;
                win_pos[b]   = '0;
                clear_state(b);
                requested[b] = 1'b0;
                waiting[b]   = 1'b0;
            end
            started          = 1'b0;
            frame            = 0;
            next_bin         = 0;
            frame_open       = 1'b0;
            dwell_frames     = 0;
            end_phase        = 1'b0;
            end_phase_start  = 0;
            sample_count     = 0;
            active_bin       = -1;
            blocks_in_dwell  = 0;
            records_in_dwell = 0;
            sum_x            = 0;
            sum_q            = 0;
            sum_c            = 0;
            packet_requested = 0;
            waiting_count    = 0;
            issued_in_packet = 0;
        endfunction

        function void clear_status();
            overlap       = 1'b0;
            dropped       = 1'b0;
            overload      = 1'b0;
            fifo_overflow = 1'b0;
        endfunction

        // Version 1.2: a STATUS write clears the sticky bits whose data bit
        // is one, in STATUS bit order
        function void status_write(bit [11:0] data);
            if (data[ST_FIFO_OVERFLOW + lane])
                fifo_overflow = 1'b0;
            if (data[ST_OVERLAP + lane])
                overlap = 1'b0;
            if (data[ST_DROPPED + lane])
                dropped = 1'b0;
            if (data[ST_OVERLOAD + lane])
                overload = 1'b0;
        endfunction

        // Words still queued in the readout are lost with the core reset
        function void core_reset();
            cfg        = default_config();
            enabled    = 1'b0;
            configured = 1'b0;
            ratio      = 16;
            clear_memories();
            clear_status();
            expected.delete();
            outstanding = 0;
        endfunction

        function void apply(det_config_t new_cfg);
            while (waiting_count > 0)
                issue(lowest_waiting());
            cfg        = new_cfg;
            enabled    = new_cfg.lane_enable[lane];
            configured = 1'b1;
            ratio      = ratio_of(new_cfg.ratio_code);
            for (int i = 0; i < 64; i++)
                coeff_table[i] = (i < ratio) ? det_coeff_pkg::coeff(new_cfg.ratio_code, 6'(i)) : 16'd0;
            clear_memories();
            clear_status();
        endfunction

        // An apply cancelled by a ring reset before its commit. The flushed
        // readouts stand, and the lane restarts on its own configuration
        // with its sticky bits kept, since only a commit clears them.
        function void restart();
            while (waiting_count > 0)
                issue(lowest_waiting());
            clear_memories();
        endfunction

        function void flush();
            if (!configured || !enabled)
                return;
            if (!cfg.zero_span) begin
                int remaining[$];
                if (started) begin
                    for (int b = 0; b < BINS; b++)
                        if (!requested[b])
                            remaining.push_back(b);
                    foreach (remaining[i])
                        request(remaining[i]);
                end
            end else if (records_in_dwell > 0) begin
                request(active_bin);
            end
        endfunction

        // ---------------------------------------------------------------------
        // Samples
        // ---------------------------------------------------------------------
        // Returns one when the lane takes the sample in
        function bit sample(int bin, bit [17:0] x);
            if (!configured) begin
                dropped = 1'b1;
                return 1'b0;
            end
            if (!enabled)
                return 1'b0;
            if (cfg.zero_span)
                zero_span_sample(bin, x);
            else begin
                if (!started) begin
                    if (bin != 0) begin
                        dropped = 1'b1;
                        return 1'b0;
                    end
                    started      = 1'b1;
                    frame        = 0;
                    dwell_frames = 1;
                    frame_open   = 1'b1;
                end
                sweep_sample(bin, x);
            end
            if (x == FULL_SCALE)
                overload = 1'b1;
            samples_accepted++;
            return 1'b1;
        endfunction

        function void sweep_sample(int bin, bit [17:0] x);
            int         position;
            bit         emit;
            bit [19:0]  sum;
            if (bin != next_bin)
                model_error($sformatf("sweep sample of bin %0d where bin %0d is due", bin, next_bin));
            if (!frame_open)
                start_frame();
            position = int'((frame + longint'(bin)) % longint'(ratio));
            decimate(bin, x, position, emit, sum);
            if (emit)
                sweep_record(bin, sum, frame >= 2 * ratio - 1, win_peak[bin], win_pos[bin]);
            if (bin == BINS - 1) begin
                frame      = frame + 1;
                frame_open = 1'b0;
                next_bin   = 0;
            end else begin
                next_bin = bin + 1;
            end
        endfunction

        // Frame 0 is opened by the lane start, every later frame here
        function void start_frame();
            frame_open   = 1'b1;
            dwell_frames = dwell_frames + 1;
            if (end_phase && frame >= end_phase_start + ratio)
                end_phase = 1'b0;
            if (dwell_frames >= longint'(cfg.dwell)) begin
                if (waiting_count == 0) begin
                    end_phase       = 1'b1;
                    end_phase_start = frame;
                    dwell_frames    = 0;
                end else begin
                    overlap = 1'b1;
                end
            end
        endfunction

        function void zero_span_sample(int bin, bit [17:0] x);
            int         position;
            bit         emit;
            bit [19:0]  sum;
            if (active_bin < 0)
                active_bin = bin;
            else if (bin != active_bin)
                model_error($sformatf("zero-span sample of bin %0d where bin %0d is active", bin, active_bin));
            started  = 1'b1;
            position = int'(sample_count % longint'(ratio));
            decimate(active_bin, x, position, emit, sum);
            if (emit)
                zero_span_record(active_bin, sum, sample_count / longint'(ratio),
                                 win_peak[active_bin], win_pos[active_bin]);
            sample_count++;
        endfunction

        function void decimate(int bin, bit [17:0] x, int position, output bit emit, output bit [19:0] sum);
            longint unsigned term_a;
            longint unsigned term_b;
            term_a = round_shift(longint'(x) * longint'(coeff_table[ratio - 1 - position]), 14);
            term_b = round_shift(longint'(x) * longint'(coeff_table[position]), 14);
            emit   = 1'b0;
            sum    = '0;
            if (position == 0) begin
                win_peak[bin] = x;
                win_pos[bin]  = 6'd0;
            end else if (x > win_peak[bin]) begin
                win_peak[bin] = x;
                win_pos[bin]  = 6'(position);
            end
            if (position < ratio - 1) begin
                part_a[bin] = sat20(longint'(part_a[bin]) + term_a);
                part_b[bin] = sat20(longint'(part_b[bin]) + term_b);
            end else begin
                sum         = sat20(longint'(part_a[bin]) + term_a);
                part_a[bin] = sat20(longint'(part_b[bin]) + term_b);
                part_b[bin] = '0;
                emit        = 1'b1;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Records
        // ---------------------------------------------------------------------
        function void sweep_record(int bin, bit [19:0] sum, bit valid, bit [17:0] peak, bit [5:0] position);
            bit ends;
            ends = end_phase && frame >= end_phase_start && frame < end_phase_start + ratio;
            if (waiting[bin])
                overlap = 1'b1;
            records++;
            update_peak_and_charge(bin, peak, position, 1'b1);
            if (valid)
                update_meters(bin, charge_before, {sum, 12'd0}, square_power(sum));
            if (ends)
                request(bin);
        endfunction

        function void zero_span_record(int bin, bit [19:0] sum, longint index, bit [17:0] peak, bit [5:0] position);
            bit        block_last;
            bit [31:0] mean_x;
            bit [31:0] mean_q;
            bit [31:0] mean_c;
            block_last = index >= 1 && ((index - 1) % 256) == 255;
            if (waiting[bin])
                overlap = 1'b1;
            else
                records_in_dwell++;
            records++;
            if (index >= 1) begin
                sum_x = sum_x + longint'(sum);
                sum_q = sum_q + longint'(square_power(sum));
                sum_c = sum_c + longint'(charge[bin]);
            end
            update_peak_and_charge(bin, peak, position, block_last);
            if (block_last) begin
                mean_x = 32'(round_shift(sum_x, 8) << 12);
                mean_q = 32'(round_shift(sum_q, 8));
                mean_c = 32'(round_shift(sum_c, 8));
                sum_x  = 0;
                sum_q  = 0;
                sum_c  = 0;
                update_meters(bin, mean_c, mean_x, mean_q);
                blocks_in_dwell++;
                if (blocks_in_dwell >= longint'(cfg.dwell) / (256 * longint'(ratio))) begin
                    if (waiting_count == 0) begin
                        request(bin);
                        blocks_in_dwell  = 0;
                        records_in_dwell = 0;
                    end else begin
                        overlap = 1'b1;
                    end
                end
            end
        endfunction

        // The charge steps towards a larger peak on every record, and
        // discharges only where discharge_now is set
        function void update_peak_and_charge(int bin, bit [17:0] peak, bit [5:0] position, bit discharge_now);
            bit [31:0] peak_q;
            bit [31:0] state;
            charge_before = charge[bin];
            if (cfg.det_enable[DET_PEAK])
                peak_hold[bin] = max16(peak_hold[bin], pword(peak));
            if (cfg.det_enable[DET_QP]) begin
                peak_q = {peak, 14'd0};
                state  = charge[bin];
                if (peak_q > state)
                    charge[bin] = step(state, peak_q, weighted_k(cfg.k_charge, position, ratio));
                else if (discharge_now)
                    charge[bin] = step(state, 32'd0, cfg.k_discharge);
            end
        endfunction

        function void update_meters(int bin, bit [31:0] charge_input, bit [31:0] x_input, bit [31:0] power_input);
            if (cfg.det_enable[DET_QP]) begin
                qp_meter[bin] = step(qp_meter[bin], charge_input, cfg.k_qp_meter);
                qp_max[bin]   = max16(qp_max[bin], word_of(qp_meter[bin]));
            end
            if (cfg.det_enable[DET_AVG]) begin
                avg_meter[bin] = step(avg_meter[bin], x_input, cfg.k_avg);
                avg_max[bin]   = max16(avg_max[bin], word_of(avg_meter[bin]));
            end
            if (cfg.det_enable[DET_RMS]) begin
                rms_meter[bin] = step(rms_meter[bin], power_input, cfg.k_rms);
                rms_max[bin]   = max16(rms_max[bin], pcode(rms_meter[bin]));
            end
        endfunction

        // ---------------------------------------------------------------------
        // Readout
        // ---------------------------------------------------------------------
        function void clear_state(int bin);
            charge[bin]    = '0;
            qp_meter[bin]  = '0;
            avg_meter[bin] = '0;
            rms_meter[bin] = '0;
            peak_hold[bin] = '0;
            qp_max[bin]    = '0;
            avg_max[bin]   = '0;
            rms_max[bin]   = '0;
        endfunction

        function bit [63:0] reading(int bin);
            return {rms_word(rms_max[bin]), avg_max[bin], qp_max[bin], peak_hold[bin]};
        endfunction

        function void request(int bin);
            if (waiting[bin])
                model_error($sformatf("bin %0d requested while its readout waits", bin));
            if (!cfg.zero_span) begin
                requested[bin] = 1'b1;
                packet_requested++;
                if (packet_requested == BINS) begin
                    packet_requested = 0;
                    for (int b = 0; b < BINS; b++)
                        requested[b] = 1'b0;
                end
            end
            waiting[bin] = 1'b1;
            waiting_count++;
            issue_waiting();
        endfunction

        function int lowest_waiting();
            for (int b = 0; b < BINS; b++)
                if (waiting[b])
                    return b;
            return -1;
        endfunction

        function void issue_waiting();
            while (waiting_count > 0 && outstanding < depth)
                issue(lowest_waiting());
        endfunction

        function void issue(int bin);
            det_word_t entry;
            entry.bin  = 8'(bin);
            entry.data = reading(bin);
            if (cfg.zero_span) begin
                entry.last = 1'b1;
            end else begin
                issued_in_packet++;
                entry.last = issued_in_packet == BINS;
                if (entry.last)
                    issued_in_packet = 0;
            end
            clear_state(bin);
            waiting[bin] = 1'b0;
            waiting_count--;
            outstanding++;
            readouts++;
            expected.push_back(entry);
        endfunction

        // The stream took one word of this lane
        function void deliver();
            if (outstanding > 0)
                outstanding--;
            issue_waiting();
        endfunction

        // The design showed a readout that the model still holds back
        function bit issue_on_demand(int bin);
            if (bin < 0 || bin >= BINS || !waiting[bin])
                return 1'b0;
            issue(bin);
            return 1'b1;
        endfunction

        function bit [11:0] status_bits();
            bit [11:0] bits;
            bits = '0;
            bits[ST_FIFO_OVERFLOW + lane] = fifo_overflow;
            bits[ST_OVERLAP + lane]       = overlap;
            bits[ST_DROPPED + lane]       = dropped;
            bits[ST_OVERLOAD + lane]      = overload;
            return bits;
        endfunction

        function void model_error(string text);
            if (error_text == "")
                error_text = text;
        endfunction

        function det_lane_model clone();
            det_lane_model copy;
            copy = new(lane, depth);
            copy.copy_from(this);
            return copy;
        endfunction

        function void copy_from(det_lane_model other);
            cfg              = other.cfg;
            enabled          = other.enabled;
            configured       = other.configured;
            ratio            = other.ratio;
            coeff_table      = other.coeff_table;
            part_a           = other.part_a;
            part_b           = other.part_b;
            win_peak         = other.win_peak;
            win_pos          = other.win_pos;
            charge           = other.charge;
            qp_meter         = other.qp_meter;
            avg_meter        = other.avg_meter;
            rms_meter        = other.rms_meter;
            peak_hold        = other.peak_hold;
            qp_max           = other.qp_max;
            avg_max          = other.avg_max;
            rms_max          = other.rms_max;
            started          = other.started;
            frame            = other.frame;
            next_bin         = other.next_bin;
            frame_open       = other.frame_open;
            dwell_frames     = other.dwell_frames;
            end_phase        = other.end_phase;
            end_phase_start  = other.end_phase_start;
            sample_count     = other.sample_count;
            active_bin       = other.active_bin;
            blocks_in_dwell  = other.blocks_in_dwell;
            records_in_dwell = other.records_in_dwell;
            sum_x            = other.sum_x;
            sum_q            = other.sum_q;
            sum_c            = other.sum_c;
            requested        = other.requested;
            packet_requested = other.packet_requested;
            waiting          = other.waiting;
            waiting_count    = other.waiting_count;
            issued_in_packet = other.issued_in_packet;
            outstanding      = other.outstanding;
            expected         = other.expected;
            overlap          = other.overlap;
            dropped          = other.dropped;
            overload         = other.overload;
            fifo_overflow    = other.fifo_overflow;
            samples_accepted = other.samples_accepted;
            records          = other.records;
            readouts         = other.readouts;
            error_text       = other.error_text;
        endfunction

    endclass

    // -------------------------------------------------------------------------
    // Ring node registers and responses
    // -------------------------------------------------------------------------
    class det_ring_model;

        bit [31:0] ctrl;
        bit [31:0] dwell;
        bit [31:0] k_charge;
        bit [31:0] k_discharge;
        bit [31:0] k_qp_meter;
        bit [31:0] k_avg;
        bit [31:0] k_rms;
        bit        write_refused;
        bit        apply_pending;

        // An accepted STATUS write, for the bench to pass on to the lanes
        bit        status_cleared;
        bit [11:0] status_clear_data;

        function new();
            reset();
        endfunction

        function void reset();
            ctrl          = CTRL_RESET;
            dwell         = DWELL_RESET;
            k_charge      = K_CHARGE_RESET;
            k_discharge   = K_DISCH_RESET;
            k_qp_meter    = K_METER_RESET;
            k_avg         = K_METER_RESET;
            k_rms         = K_METER_RESET;
            write_refused     = 1'b0;
            apply_pending     = 1'b0;
            status_cleared    = 1'b0;
            status_clear_data = '0;
        endfunction

        function det_config_t current();
            return config_from_registers(ctrl, dwell, k_charge, k_discharge, k_qp_meter, k_avg, k_rms);
        endfunction

        // Core-side bits are passed in, since they cross from the core
        function bit [31:0] read_value(bit [7:0] address, bit [31:0] core_status, output bit refused);
            refused = 1'b0;
            case (address)
                ADDR_ID:          return ID_VALUE;
                ADDR_CTRL:        return ctrl & 32'h0000_07F7;
                ADDR_DWELL:       return dwell & 32'h00FF_FFFF;
                ADDR_K_CHARGE:    return k_charge;
                ADDR_K_DISCHARGE: return k_discharge;
                ADDR_K_QP_METER:  return k_qp_meter;
                ADDR_K_AVG:       return k_avg;
                ADDR_K_RMS:       return k_rms;
                ADDR_APPLY:       return 32'd0;
                ADDR_STATUS: begin
                    bit [31:0] value;
                    value = core_status & 32'h0000_0FFA;
                    value[ST_APPLY_PENDING] = apply_pending;
                    value[ST_WRITE_REFUSED] = write_refused;
                    return value;
                end
                default: begin
                    refused = 1'b1;
                    return 32'd0;
                end
            endcase
        endfunction

        // Returns one when the write is refused; an accepted APPLY sets
        // apply_pending
        function bit write(bit [7:0] address, bit [31:0] data);
            bit refuse;
            refuse = 1'b0;
            if (address == ADDR_ID || address > ADDR_STATUS)
                refuse = 1'b1;
            else if (address >= ADDR_CTRL && address <= ADDR_APPLY && apply_pending)
                refuse = 1'b1;
            else if (address == ADDR_APPLY && !config_valid(current()))
                refuse = 1'b1;
            if (refuse) begin
                write_refused = 1'b1;
                return 1'b1;
            end
            case (address)
                ADDR_CTRL:        ctrl        = data & 32'h0000_07F7;
                ADDR_DWELL:       dwell       = data & 32'h00FF_FFFF;
                ADDR_K_CHARGE:    k_charge    = data;
                ADDR_K_DISCHARGE: k_discharge = data;
                ADDR_K_QP_METER:  k_qp_meter  = data;
                ADDR_K_AVG:       k_avg       = data;
                ADDR_K_RMS:       k_rms       = data;
                ADDR_APPLY:       apply_pending = 1'b1;
                ADDR_STATUS: begin
                    if (data[ST_WRITE_REFUSED])
                        write_refused = 1'b0;
                    status_cleared    = 1'b1;
                    status_clear_data = data[11:0];
                end
                default: ;
            endcase
            return 1'b0;
        endfunction

        // Expected output of one well-formed seven-byte packet
        function void respond(bit [7:0] packet_in[7], bit [31:0] core_status, output bit [7:0] packet_out[7]);
            bit [1:0]  op;
            bit [5:0]  node;
            bit        refused;
            bit [31:0] value;
            packet_out = packet_in;
            op         = packet_in[0][7:6];
            node       = packet_in[0][5:0];
            if (node != RING_NODE[5:0] || op == 2'b00 || op == 2'b11)
                return;

            // Read data leave before the status byte is seen, so they are
            // replaced even when another node has already answered
            if (op == OP_READ) begin
                value = read_value(packet_in[1], core_status, refused);
                packet_out[2] = value[31:24];
                packet_out[3] = value[23:16];
                packet_out[4] = value[15:8];
                packet_out[5] = value[7:0];
            end
            if (packet_in[6][0])
                return;
            if (op == OP_WRITE)
                refused = write(packet_in[1], {packet_in[2], packet_in[3], packet_in[4], packet_in[5]});
            packet_out[6] = {6'd0, refused, 1'b1};
        endfunction

    endclass

endpackage
