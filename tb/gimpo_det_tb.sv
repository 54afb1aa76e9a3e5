// -----------------------------------------------------------------------------
// gimpo_det_tb.sv
// Self-checking top-level testbench of the detector bank
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gimpo_det_tb;

    import det_model_pkg::*;

    localparam int LANES  = 2;
    localparam int CHAINS = 17;

    localparam real RING_PERIOD = 20.0;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------
    logic                core_clk   = 1'b0;
    logic                core_rst_n = 1'b1;
    logic [LANES-1:0]    lane_valid;
    logic [8*LANES-1:0]  lane_bin;
    logic [18*LANES-1:0] lane_sample;
    logic [63:0]         stream_tdata;
    logic                stream_tvalid;
    logic                stream_tready;
    logic                stream_tlast;
    logic                stream_tid;
    logic [7:0]          stream_tuser;
    logic                ring_clk   = 1'b0;
    logic                ring_rst_n = 1'b1;
    logic [7:0]          ring_in_data;
    logic                ring_in_valid;
    logic [7:0]          ring_out_data;
    logic                ring_out_valid;
    logic                scan_en;
    logic                test_mode;
    logic [CHAINS-1:0]   scan_in;
    logic [CHAINS-1:0]   scan_out;

    gimpo_det dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .lane_valid     (lane_valid),
        .lane_bin       (lane_bin),
        .lane_sample    (lane_sample),
        .stream_tdata   (stream_tdata),
        .stream_tvalid  (stream_tvalid),
        .stream_tready  (stream_tready),
        .stream_tlast   (stream_tlast),
        .stream_tid     (stream_tid),
        .stream_tuser   (stream_tuser),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------
    real core_period;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 6.25;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // The ring clock starts at an odd offset so that its edges walk across
    // the core clock's phases
    initial begin
        #(7.3);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------
    bit            bench_ready  = 1'b0;
    bit            test_started = 1'b0;
    bit            test_done    = 1'b0;
    string         test_name;
    string         test_list[$];
    int            test_turn    = 0;
    int            seed;
    bit [63:0]     rng_state;
    longint        core_cycle;
    longint        watchdog_cycles;

    det_lane_model hyp[LANES][$];
    bit            loose_order;
    det_config_t   cur_cfg;
    det_ring_model ring_model;

    // Stream monitor
    bit            stream_judged;
    int            ready_percent;
    bit            ready_hold_low;
    bit            prev_valid;
    bit            prev_ready;
    bit [63:0]     prev_data;
    bit            prev_last;
    bit            prev_id;
    bit [7:0]      prev_user;
    longint        words_checked[LANES];
    int            turn_words;
    int            turn_repeats;
    int            turn_lane;
    string         turn_text;
    int            last_word_lane;
    longint        lane_switches;

    // Lane traffic
    bit            traffic_on[LANES];
    int            gap_percent;
    bit            idle_garbage;
    int            tx_bin[LANES];
    longint        tx_frame[LANES];
    longint        tx_index[LANES];
    int            stop_after_bin[LANES];
    longint        stop_after_index[LANES];
    int            zs_bin[LANES];
    longint        samples_sent[LANES];

    // Samples outside the specified input order, which the models never see
    typedef struct packed {
        bit [7:0]  bin;
        bit [17:0] sample;
    } raw_sample_t;

    raw_sample_t   raw_queue[LANES][$];

    // Lanes whose readings are unspecified keep only their packet structure
    // checked, until the packet that ends after the next apply
    bit            lane_unchecked[LANES];
    bit            unchecked_ends[LANES];
    bit            unchecked_seen[LANES][BINS];
    int            unchecked_count[LANES];

    // Stimulus
    bit [17:0]     level[LANES][BINS];
    int            noise_amp;
    int            impulse_permille;
    bit [17:0]     impulse_amp;
    bit [17:0]     pulse_map[longint];
    longint        burst_first;
    longint        burst_last;
    bit [17:0]     burst_level;

    // Measurement window
    int            window_kind;
    longint        window_first;
    longint        window_last;
    bit            window_open;
    bit            window_done;
    longint        window_cycles;
    longint        window_open_ns;
    longint        window_close_ns;
    longint        window_samples[LANES];
    longint        window_records[LANES];

    // Ring
    typedef struct packed {
        bit       valid;
        bit [7:0] data;
    } ring_byte_t;

    ring_byte_t    ring_tx[$];
    bit [7:0]      ring_rx_data[$];
    bit            ring_rx_valid[$];
    bit            ring_last_in_valid;
    bit            ring_judged;
    int            ring_quiet;
    bit            pending_tolerated;
    longint        ring_packets;
    realtime       ring_align_ns;
    realtime       ring_address_ns;

    // -------------------------------------------------------------------------
    // Checks and reporting
    // -------------------------------------------------------------------------
    // Kept in a class so that the many call sites stay calls
    class bench_checks;
        static int     errors;
        static int     count[string];
        static string  order[$];
        static longint cycle;

        static function void note(string group);
            if (!count.exists(group)) begin
                count[group] = 0;
                order.push_back(group);
            end
            count[group] = count[group] + 1;
        endfunction

        static function void fail(string group, string text);
            note(group);
            errors++;
            if (errors <= 200)
                $display("ERROR %0t ns cycle %0d [%s] %s", $time, cycle, group, text);
        endfunction
    endclass

    function automatic void note(string group);
        bench_checks::note(group);
    endfunction

    function automatic void fail(string group, string text);
        bench_checks::fail(group, text);
    endfunction

    function automatic void expect_equal(string group, string what, longint got, longint want);
        if (got != want)
            fail(group, $sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
        else
            note(group);
    endfunction

    function automatic bit [31:0] random32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function automatic int random_range(int low, int high);
        bit [31:0] span;
        span = 32'(high - low + 1);
        return low + int'(random32() % span);
    endfunction

    // -------------------------------------------------------------------------
    // Model hypotheses
    // -------------------------------------------------------------------------
    // Without a stall the design never runs out of readout credits, so the
    // model issues every readout at once. How many readouts a lane issues
    // into a stalled stream is left to the design (8 credits plus the words
    // past its buffer, which may belong to either lane), so each long stall
    // starts one model for every candidate depth and keeps those that the
    // design's words agree with.
    localparam int FREE_DEPTH = 1 << 20;

    function automatic void models_new();
        for (int lane = 0; lane < LANES; lane++) begin
            det_lane_model model;
            hyp[lane].delete();
            model = new(lane, FREE_DEPTH);
            hyp[lane].push_back(model);
        end
    endfunction

    function automatic void stall_begin();
        for (int lane = 0; lane < LANES; lane++) begin
            det_lane_model base;
            base = hyp[lane][0];
            hyp[lane].delete();
            for (int depth = 8; depth <= 16; depth++) begin
                det_lane_model model;
                model = base.clone();
                model.depth = depth;
                model.name  = $sformatf("lane %0d depth %0d", lane, depth);
                hyp[lane].push_back(model);
            end
        end
        ready_hold_low = 1'b1;
    endfunction

    // The stall ends only once the decimator and record FIFO have drained,
    // so that no record is left to race a released readout
    // After a long stall both lanes hold full buffers, so the first words
    // must alternate between the lanes. One lane may lead with the word that
    // waited in the output stage.
    task automatic stall_release();
        wait_core(64);
        turn_words     = 16;
        turn_repeats   = 0;
        turn_lane      = -1;
        turn_text      = "";
        ready_hold_low = 1'b0;
        while (turn_words > 0)
            @(negedge core_clk);
        $display("NOTE lanes after the stall: %s", turn_text);
        if (turn_repeats > 1)
            fail("lane turns", $sformatf("lanes not served in turn after a stall: %s", turn_text));
        else
            note("lane turns");
    endtask

    // Once the stall has drained, one surviving model goes on with free issue
    function automatic void stall_end_settled();
        for (int lane = 0; lane < LANES; lane++) begin
            if (hyp[lane].size() > 1)
                $display("NOTE lane %0d: depths from %0d to %0d agree with the stall", lane, hyp[lane][0].depth,
                         hyp[lane][hyp[lane].size() - 1].depth);
            else
                $display("NOTE lane %0d: depth %0d agrees with the stall", lane, hyp[lane][0].depth);
            while (hyp[lane].size() > 1)
                void'(hyp[lane].pop_back());
            hyp[lane][0].depth = FREE_DEPTH;
            hyp[lane][0].name  = $sformatf("lane %0d", lane);
            hyp[lane][0].issue_waiting();
        end
    endfunction

    function automatic bit model_sample(int lane, int bin, bit [17:0] x);
        bit accepted;
        accepted = 1'b0;
        for (int h = 0; h < hyp[lane].size(); h++) begin
            bit taken;
            taken = hyp[lane][h].sample(bin, x);
            if (h == 0)
                accepted = taken;
        end
        return accepted;
    endfunction

    function automatic void model_flush();
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                hyp[lane][h].flush();
    endfunction

    function automatic void model_apply(det_config_t cfg);
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                hyp[lane][h].apply(cfg);
        cur_cfg = cfg;
    endfunction

    function automatic void model_restart();
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                hyp[lane][h].restart();
    endfunction

    function automatic void model_status_write(bit [11:0] data);
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                hyp[lane][h].status_write(data);
    endfunction

    function automatic void model_core_reset();
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                hyp[lane][h].core_reset();
    endfunction

    function automatic int pending_words();
        int count;
        count = 0;
        for (int lane = 0; lane < LANES; lane++)
            count += hyp[lane][0].expected.size();
        return count;
    endfunction

    function automatic int first_last_index(det_lane_model model);
        for (int i = 0; i < model.expected.size(); i++)
            if (model.expected[i].last)
                return i;
        return -1;
    endfunction

    function automatic int find_in_packet(det_lane_model model, bit [7:0] bin);
        int limit;
        limit = first_last_index(model);
        if (limit < 0)
            limit = model.expected.size() - 1;
        for (int i = 0; i <= limit; i++)
            if (model.expected[i].bin == bin)
                return i;
        return -1;
    endfunction

    function automatic string word_text(bit [7:0] bin, bit [63:0] data, bit last);
        return $sformatf("bin %0d {rms %0d, avg %0d, qp %0d, peak %0d} last %0d",
                         bin, data[63:48], data[47:32], data[31:16], data[15:0], last);
    endfunction

    function automatic bit match_word(det_lane_model model, bit [7:0] bin, bit [63:0] data, bit last,
                                      output string text);
        det_word_t entry;
        int        index;
        bit        want_last;
        text = "";
        if (!loose_order) begin
            if (model.expected.size() == 0)
                void'(model.issue_on_demand(model.lowest_waiting()));
            if (model.expected.size() == 0) begin
                text = {"unexpected word ", word_text(bin, data, last)};
                return 1'b0;
            end
            entry = model.expected.pop_front();
            if (entry.bin != bin || entry.data != data || entry.last != last) begin
                text = {"got ", word_text(bin, data, last), ", expected ",
                        word_text(entry.bin, entry.data, entry.last)};
                return 1'b0;
            end
            return 1'b1;
        end

        // Order within a packet is free here, so the word is found by bin
        if (last)
            while (first_last_index(model) < 0 && model.waiting_count > 0)
                model.issue(model.lowest_waiting());
        index = find_in_packet(model, bin);
        if (index < 0 && model.issue_on_demand(int'(bin)))
            index = find_in_packet(model, bin);
        if (index < 0) begin
            text = {"word not due in the open packet: ", word_text(bin, data, last)};
            return 1'b0;
        end
        entry     = model.expected[index];
        want_last = first_last_index(model) == 0;
        // The packet boundary stays with whichever word of the packet is
        // now the final one
        if (entry.last && index > 0)
            model.expected[index - 1].last = 1'b1;
        model.expected.delete(index);
        if (entry.data != data || want_last != last) begin
            text = {"got ", word_text(bin, data, last), ", expected ", word_text(entry.bin, entry.data, want_last)};
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void check_word(int lane, bit [7:0] bin, bit [63:0] data, bit last);
        bit    good[$];
        string texts[$];
        int    survivors;
        survivors = 0;
        for (int h = 0; h < hyp[lane].size(); h++) begin
            string text;
            bit    match;
            match = match_word(hyp[lane][h], bin, data, last, text);
            good.push_back(match);
            texts.push_back(text);
            if (match)
                survivors++;
        end
        if (survivors == 0) begin
            fail("stream words", $sformatf("lane %0d: %s", lane, texts[0]));
        end else begin
            for (int h = hyp[lane].size() - 1; h >= 0; h--)
                if (!good[h])
                    hyp[lane].delete(h);
            note("stream words");
        end
        for (int h = 0; h < hyp[lane].size(); h++)
            hyp[lane][h].deliver();
        words_checked[lane]++;
    endfunction

    // Bins already sent in the open sweep packet of each lane
    function automatic void track_packet(int lane, bit [7:0] bin, bit last);
        unchecked_seen[lane][bin] = 1'b1;
        unchecked_count[lane]++;
        if (last) begin
            unchecked_count[lane] = 0;
            for (int b = 0; b < BINS; b++)
                unchecked_seen[lane][b] = 1'b0;
        end
    endfunction

    // Each bin once in a sweep packet, and tlast on its 256th word
    function automatic void check_structure(int lane, bit [7:0] bin, bit last);
        if (unchecked_seen[lane][bin])
            fail("packet structure", $sformatf("lane %0d: bin %0d twice in one packet", lane, bin));
        unchecked_seen[lane][bin] = 1'b1;
        unchecked_count[lane]++;
        if (last != (unchecked_count[lane] == BINS))
            fail("packet structure", $sformatf("lane %0d: tlast %0d on word %0d of the packet", lane, last,
                                               unchecked_count[lane]));
        else
            note("packet structure");
        if (last || unchecked_count[lane] == BINS) begin
            unchecked_count[lane] = 0;
            for (int b = 0; b < BINS; b++)
                unchecked_seen[lane][b] = 1'b0;
            if (unchecked_ends[lane]) begin
                lane_unchecked[lane] = 1'b0;
                unchecked_ends[lane] = 1'b0;
            end
        end
        words_checked[lane]++;
    endfunction

    // Sticky bits of one lane, compared with every surviving model
    function automatic void check_lane_status(int lane, bit [31:0] status);
        int survivors;
        bit [11:0] mask;
        mask = '0;
        mask[ST_FIFO_OVERFLOW + lane] = 1'b1;
        mask[ST_OVERLAP + lane]       = 1'b1;
        mask[ST_DROPPED + lane]       = 1'b1;
        mask[ST_OVERLOAD + lane]      = 1'b1;
        survivors = 0;
        for (int h = 0; h < hyp[lane].size(); h++)
            if ((hyp[lane][h].status_bits() & mask) == (status[11:0] & mask))
                survivors++;
        if (survivors == 0) begin
            fail("status", $sformatf("lane %0d sticky bits: STATUS 0x%03h, expected 0x%03h under mask 0x%03h",
                                     lane, status[11:0], hyp[lane][0].status_bits(), mask));
            return;
        end
        for (int h = hyp[lane].size() - 1; h >= 0; h--)
            if ((hyp[lane][h].status_bits() & mask) != (status[11:0] & mask))
                hyp[lane].delete(h);
        note("status");
    endfunction

    function automatic void check_model_errors();
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                if (hyp[lane][h].error_text != "") begin
                    fail("model", $sformatf("%s: %s", hyp[lane][h].name, hyp[lane][h].error_text));
                    hyp[lane][h].error_text = "";
                end
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------
    function automatic longint pulse_key(int lane, longint position, int bin);
        return (longint'(lane) << 56) | (position << 8) | longint'(bin);
    endfunction

    function automatic bit [17:0] stimulus(int lane, int bin, longint position, longint index);
        longint key;
        longint value;
        key = pulse_key(lane, position, bin);
        if (pulse_map.exists(key))
            return pulse_map[key];
        value = longint'(level[lane][bin]);
        if (index >= burst_first && index <= burst_last)
            value = longint'(burst_level);
        if (noise_amp > 0)
            value = value + longint'(random32() % 32'(noise_amp));
        if (impulse_permille > 0 && random_range(0, 999) < impulse_permille)
            value = longint'(impulse_amp) - longint'(random32() % 32'h400);
        if (value > 262143)
            value = 262143;
        if (value < 0)
            value = 0;
        return 18'(value);
    endfunction

    function automatic void clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++)
                level[lane][b] = '0;
        noise_amp        = 0;
        impulse_permille = 0;
        impulse_amp      = '0;
        burst_first      = -1;
        burst_last       = -2;
        burst_level      = '0;
        pulse_map.delete();
    endfunction

    function automatic void restart_traffic_position();
        for (int lane = 0; lane < LANES; lane++) begin
            tx_bin[lane]           = 0;
            tx_frame[lane]         = 0;
            tx_index[lane]         = 0;
            stop_after_bin[lane]   = -1;
            stop_after_index[lane] = -1;
        end
    endfunction

    function automatic void traffic_tick();
        for (int lane = 0; lane < LANES; lane++) begin
            bit        send;
            int        bin;
            bit [17:0] x;
            bit        accepted;
            longint    position;
            if (raw_queue[lane].size() > 0) begin
                raw_sample_t raw;
                raw = raw_queue[lane].pop_front();
                lane_valid[lane]           = 1'b1;
                lane_bin[8*lane +: 8]      = raw.bin;
                lane_sample[18*lane +: 18] = raw.sample;
                samples_sent[lane]++;
                continue;
            end
            send = traffic_on[lane];
            if (send && gap_percent > 0 && random_range(0, 99) < gap_percent)
                send = 1'b0;
            if (send) begin
                bin      = cur_cfg.zero_span ? zs_bin[lane] : tx_bin[lane];
                position = cur_cfg.zero_span ? tx_index[lane] : tx_frame[lane];
                if (lane == 0)
                    window_edge(position, bin);
                x = stimulus(lane, bin, position, tx_index[lane]);
                lane_valid[lane]            = 1'b1;
                lane_bin[8*lane +: 8]       = 8'(bin);
                lane_sample[18*lane +: 18]  = x;
                accepted = model_sample(lane, bin, x);
                samples_sent[lane]++;
                if (window_open && accepted)
                    window_samples[lane]++;
                tx_index[lane]++;
                if (!cur_cfg.zero_span) begin
                    if (bin == BINS - 1) begin
                        tx_bin[lane]   = 0;
                        tx_frame[lane] = tx_frame[lane] + 1;
                    end else begin
                        tx_bin[lane] = bin + 1;
                    end
                end
                if (stop_after_bin[lane] == bin) begin
                    traffic_on[lane]     = 1'b0;
                    stop_after_bin[lane] = -1;
                end
                if (stop_after_index[lane] >= 0 && tx_index[lane] >= stop_after_index[lane]) begin
                    traffic_on[lane]       = 1'b0;
                    stop_after_index[lane] = -1;
                end
            end else begin
                lane_valid[lane] = 1'b0;
                if (idle_garbage) begin
                    lane_bin[8*lane +: 8]      = 8'(random32());
                    lane_sample[18*lane +: 18] = 18'(random32());
                end
            end
        end
    endfunction

    // Lane 0 opens and closes the window on its own sample positions
    function automatic void window_edge(longint position, int bin);
        if (window_kind == 0 || window_done)
            return;
        if (!cur_cfg.zero_span && bin != 0)
            return;
        if (!window_open && position == window_first) begin
            window_open_ns = longint'($time);
            window_open   = 1'b1;
            window_cycles = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                window_samples[lane] = 0;
                window_records[lane] = hyp[lane][0].records;
            end
        end else if (window_open && position == window_last) begin
            window_close_ns = longint'($time);
            window_open = 1'b0;
            window_done = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                window_records[lane] = hyp[lane][0].records - window_records[lane];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Stream monitor
    // -------------------------------------------------------------------------
    function automatic bit choose_ready();
        if (ready_hold_low)
            return 1'b0;
        if (ready_percent >= 100)
            return 1'b1;
        return random_range(0, 99) < ready_percent;
    endfunction

    function automatic void stream_tick();
        bit ready;
        ready = choose_ready();
        if (!stream_judged) begin
            stream_tready = ready;
            prev_valid    = 1'b0;
            return;
        end
        if (!core_rst_n && !test_mode) begin
            if (stream_tvalid)
                fail("reset", "stream_tvalid high while core_rst_n is asserted");
            else
                note("reset");
            stream_tready = ready;
            prev_valid    = 1'b0;
            return;
        end
        if (prev_valid && !prev_ready) begin
            if (!stream_tvalid)
                fail("axi stream", "stream_tvalid fell before stream_tready");
            else if (stream_tdata != prev_data || stream_tlast != prev_last || stream_tid != prev_id ||
                     stream_tuser != prev_user)
                fail("axi stream", "payload changed while stalled");
            else
                note("axi stream");
        end
        stream_tready = ready;
        if (stream_tvalid && ready) begin
            if (lane_unchecked[stream_tid])
                check_structure(int'(stream_tid), stream_tuser, stream_tlast);
            else begin
                check_word(int'(stream_tid), stream_tuser, stream_tdata, stream_tlast);
                track_packet(int'(stream_tid), stream_tuser, stream_tlast);
            end
            if (last_word_lane >= 0 && last_word_lane != int'(stream_tid))
                lane_switches++;
            if (turn_words > 0) begin
                if (int'(stream_tid) == turn_lane)
                    turn_repeats++;
                turn_lane = int'(stream_tid);
                turn_text = {turn_text, stream_tid ? "1" : "0"};
                turn_words--;
            end
            last_word_lane = int'(stream_tid);
        end
        prev_valid = stream_tvalid;
        prev_ready = ready;
        prev_data  = stream_tdata;
        prev_last  = stream_tlast;
        prev_id    = stream_tid;
        prev_user  = stream_tuser;
    endfunction

    always @(negedge core_clk) begin
        if (bench_ready) begin
            core_cycle++;
            bench_checks::cycle = core_cycle;
            if (window_open)
                window_cycles++;
            stream_tick();
            traffic_tick();
            if (core_cycle > watchdog_cycles) begin
                fail("watchdog", $sformatf("run passed %0d core cycles", watchdog_cycles));
                finish_run();
            end
        end
    end

    // -------------------------------------------------------------------------
    // Ring driver and monitor
    // -------------------------------------------------------------------------
    always @(negedge ring_clk) begin
        if (bench_ready)
            ring_tick();
    end

    function automatic void ring_tick();
        ring_byte_t next;
        if (ring_judged && $isunknown({ring_out_valid, ring_out_valid ? ring_out_data : 8'h00}))
            fail("four state", $sformatf("ring_out_valid %b, ring_out_data %b", ring_out_valid, ring_out_data));
        if (ring_judged) begin
            if (!ring_rst_n && !test_mode) begin
                if (ring_out_valid)
                    fail("ring", "ring_out_valid high while ring_rst_n is asserted");
            end else if (ring_quiet > 0) begin
                ring_quiet--;
            end else if (ring_out_valid != ring_last_in_valid) begin
                fail("ring", $sformatf("ring_out_valid %0d where ring_in_valid was %0d a cycle earlier",
                                       ring_out_valid, ring_last_in_valid));
            end
        end
        if (ring_last_in_valid) begin
            ring_rx_data.push_back(ring_out_data);
            ring_rx_valid.push_back(ring_out_valid);
        end
        next = '{valid: 1'b0, data: 8'h00};
        if (ring_tx.size() > 0)
            next = ring_tx.pop_front();
        ring_in_valid      = next.valid;
        ring_in_data       = next.valid ? next.data : 8'(random32());
        ring_last_in_valid = next.valid;
    endfunction

    // Sends one run of bytes and returns what came out one cycle later.
    // A timed run is queued at the first rising edge after ring_align_ns, so
    // that its address byte is taken at the third.
    task automatic ring_run(input bit [7:0] bytes[$], input int gap, output bit [7:0] got[$], output bit got_valid[$]);
        int waited;
        while (ring_tx.size() > 0)
            @(negedge ring_clk);
        if (ring_align_ns > 0.0) begin
            if ($realtime >= ring_align_ns)
                fail("bench", $sformatf("timed ring run asked for %0.3f ns at %0.3f ns", ring_align_ns, $realtime));
            while ($realtime <= ring_align_ns)
                @(posedge ring_clk);
            ring_align_ns   = 0.0;
            ring_address_ns = $realtime + 2.0 * RING_PERIOD;
        end else begin
            @(negedge ring_clk);
        end
        ring_rx_data.delete();
        ring_rx_valid.delete();
        for (int i = 0; i < bytes.size(); i++)
            ring_tx.push_back('{valid: 1'b1, data: bytes[i]});
        for (int i = 0; i < gap; i++)
            ring_tx.push_back('{valid: 1'b0, data: 8'h00});
        waited = 0;
        while ((ring_rx_data.size() < bytes.size() || ring_tx.size() > 0) && waited < 64) begin
            @(negedge ring_clk);
            waited++;
        end
        got       = ring_rx_data;
        got_valid = ring_rx_valid;
        ring_packets++;
    endtask

    function automatic void compare_ring(string what, bit [7:0] got[$], bit got_valid[$], bit [7:0] want[$],
                                         bit [7:0] care[$]);
        if (got.size() != want.size()) begin
            fail("ring", $sformatf("%s: %0d bytes came out of %0d", what, got.size(), want.size()));
            return;
        end
        for (int i = 0; i < want.size(); i++) begin
            if (!got_valid[i])
                fail("ring", $sformatf("%s: byte %0d left without ring_out_valid", what, i));
            else if ((got[i] & care[i]) != (want[i] & care[i]))
                fail("ring", $sformatf("%s: byte %0d is 0x%02h, expected 0x%02h", what, i, got[i], want[i]));
            else
                note("ring");
        end
    endfunction

    // One process runs every ring transfer, so that the transfer code
    // exists once however many places ask for one
    localparam int RING_WRITE = 1;
    localparam int RING_READ  = 2;
    localparam int RING_RAW   = 3;

    int        ring_op_kind;
    bit        ring_op_busy = 1'b0;
    bit [7:0]  ring_op_address;
    bit [31:0] ring_op_data;
    bit [7:0]  ring_op_bytes[$];
    int        ring_op_gap;
    bit [31:0] ring_op_value;
    bit        ring_op_refused;
    bit [7:0]  ring_op_got[$];
    bit        ring_op_got_valid[$];

    function automatic void ring_packet_expect(bit [7:0] packet[7], bit [7:0] address, bit is_read,
                                               output bit [7:0] want_q[$], output bit [7:0] care[$]);
        bit [7:0] want[7];
        ring_model.respond(packet, 32'd0, want);
        want_q.delete();
        care.delete();
        for (int i = 0; i < 7; i++) begin
            want_q.push_back(want[i]);
            care.push_back(8'hFF);
        end
        // STATUS carries bits from the core, which are checked by the caller
        if (is_read && address == ADDR_STATUS) begin
            care[2] = 8'h00;
            care[3] = 8'h00;
            care[4] = 8'h00;
            care[5] = 8'h04;
        end
    endfunction

    // The model's apply_pending follows what STATUS shows
    function automatic void status_seen(bit [31:0] value);
        if (ring_model.apply_pending && !value[ST_APPLY_PENDING])
            ring_model.apply_pending = 1'b0;
        else if (!ring_model.apply_pending && value[ST_APPLY_PENDING] && !pending_tolerated)
            fail("ring", "apply_pending set with no apply requested");
    endfunction

    initial begin
        forever begin
            bit [7:0] packet[7];
            bit [7:0] bytes[$];
            bit [7:0] want_q[$];
            bit [7:0] care[$];
            bit [7:0] got[$];
            bit       got_valid[$];
            bit       is_read;
            wait (ring_op_busy);
            if (ring_op_kind == RING_RAW) begin
                ring_run(ring_op_bytes, ring_op_gap, got, got_valid);
            end else begin
                is_read = ring_op_kind == RING_READ;
                packet  = '{{is_read ? OP_READ : OP_WRITE, RING_NODE[5:0]}, ring_op_address,
                            is_read ? 8'h00 : ring_op_data[31:24], is_read ? 8'h00 : ring_op_data[23:16],
                            is_read ? 8'h00 : ring_op_data[15:8], is_read ? 8'h00 : ring_op_data[7:0], 8'h00};
                ring_packet_expect(packet, ring_op_address, is_read, want_q, care);
                bytes.delete();
                for (int i = 0; i < 7; i++)
                    bytes.push_back(packet[i]);
                ring_run(bytes, 1, got, got_valid);
                compare_ring($sformatf("%s 0x%02h", is_read ? "read" : "write", ring_op_address), got, got_valid,
                             want_q, care);
                if (ring_model.status_cleared) begin
                    model_status_write(ring_model.status_clear_data);
                    ring_model.status_cleared = 1'b0;
                end
                if (got.size() == 7) begin
                    ring_op_value   = {got[2], got[3], got[4], got[5]};
                    ring_op_refused = got[6][1];
                end else begin
                    ring_op_value   = '0;
                    ring_op_refused = 1'b1;
                end
                if (is_read && ring_op_address == ADDR_STATUS && got.size() == 7)
                    status_seen(ring_op_value);
            end
            ring_op_got       = got;
            ring_op_got_valid = got_valid;
            ring_op_busy      = 1'b0;
        end
    end

    task automatic ring_call(int kind);
        ring_op_kind = kind;
        ring_op_busy = 1'b1;
        wait (!ring_op_busy);
    endtask

    task automatic ring_write(bit [7:0] address, bit [31:0] data, output bit refused);
        ring_op_address = address;
        ring_op_data    = data;
        ring_call(RING_WRITE);
        refused = ring_op_refused;
    endtask

    task automatic ring_read(bit [7:0] address, output bit [31:0] value, output bit refused);
        ring_op_address = address;
        ring_call(RING_READ);
        value   = ring_op_value;
        refused = ring_op_refused;
    endtask

    task automatic ring_raw(bit [7:0] bytes[$], int gap, output bit [7:0] got[$], output bit got_valid[$]);
        ring_op_bytes = bytes;
        ring_op_gap   = gap;
        ring_call(RING_RAW);
        got       = ring_op_got;
        got_valid = ring_op_got_valid;
    endtask

    // Packets back to back, one every 8 ring_clk cycles, outside the ring
    // process: an optional CTRL write, then STATUS reads. The first header
    // is taken at the second rising edge after start_ns. The responses are
    // compared with the model afterwards, in packet order.
    task automatic status_train(realtime start_ns, bit write_first, bit [31:0] ctrl, int reads,
                                output bit [7:0] write_answer, output bit [31:0] values[$]);
        bit [7:0] packets[$];
        bit [7:0] got[$];
        bit       got_valid[$];
        int       count;
        int       waited;

        wait (!ring_op_busy);
        while (ring_tx.size() > 0)
            @(negedge ring_clk);
        if ($realtime >= start_ns)
            fail("bench", $sformatf("packet train asked for %0.3f ns at %0.3f ns", start_ns, $realtime));
        while ($realtime <= start_ns)
            @(posedge ring_clk);
        ring_address_ns = $realtime + 2.0 * RING_PERIOD;

        // Send
        count = reads + (write_first ? 1 : 0);
        for (int k = 0; k < count; k++) begin
            bit is_write;
            is_write = write_first && k == 0;
            packets.push_back({is_write ? OP_WRITE : OP_READ, RING_NODE[5:0]});
            packets.push_back(is_write ? ADDR_CTRL : ADDR_STATUS);
            for (int b = 3; b >= 0; b--)
                packets.push_back(is_write ? ctrl[8 * b +: 8] : 8'h00);
            packets.push_back(8'h00);
        end
        ring_rx_data.delete();
        ring_rx_valid.delete();
        for (int i = 0; i < packets.size(); i++) begin
            ring_tx.push_back('{valid: 1'b1, data: packets[i]});
            if (i % 7 == 6)
                ring_tx.push_back('{valid: 1'b0, data: 8'h00});
        end
        waited = 0;
        while ((ring_rx_data.size() < packets.size() || ring_tx.size() > 0) && waited < 8 * count + 16) begin
            @(negedge ring_clk);
            waited++;
        end
        got       = ring_rx_data;
        got_valid = ring_rx_valid;
        ring_packets += count;

        // Compare in order
        values.delete();
        write_answer = 8'h00;
        for (int k = 0; k < count; k++) begin
            bit [7:0] packet[7];
            bit [7:0] want_q[$];
            bit [7:0] care[$];
            bit [7:0] got_packet[$];
            bit       got_packet_valid[$];
            bit       is_write;
            is_write = write_first && k == 0;
            for (int b = 0; b < 7; b++)
                packet[b] = packets[7 * k + b];
            ring_packet_expect(packet, packet[1], !is_write, want_q, care);
            for (int b = 7 * k; b < 7 * k + 7 && b < got.size(); b++) begin
                got_packet.push_back(got[b]);
                got_packet_valid.push_back(got_valid[b]);
            end
            compare_ring($sformatf("%s 0x%02h in a train", is_write ? "write" : "read", packet[1]), got_packet,
                         got_packet_valid, want_q, care);
            if (got_packet.size() != 7)
                break;
            if (is_write) begin
                write_answer = got_packet[6];
            end else begin
                values.push_back({got_packet[2], got_packet[3], got_packet[4], got_packet[5]});
                status_seen(values[values.size() - 1]);
            end
        end
    endtask

    task automatic write_expect(bit [7:0] address, bit [31:0] data, bit want_refused, string group);
        bit refused;
        ring_write(address, data, refused);
        if (refused != want_refused)
            fail(group, $sformatf("write of 0x%08h to 0x%02h: refused %0d, expected %0d",
                                  data, address, refused, want_refused));
        else
            note(group);
    endtask

    task automatic read_expect(bit [7:0] address, bit [31:0] want, string group);
        bit [31:0] value;
        bit        refused;
        ring_read(address, value, refused);
        if (value != want)
            fail(group, $sformatf("read of 0x%02h: 0x%08h, expected 0x%08h", address, value, want));
        else
            note(group);
    endtask

    task automatic read_status(output bit [31:0] value);
        bit refused;
        ring_read(ADDR_STATUS, value, refused);
    endtask

    // A STATUS read whose address byte is taken at the third rising ring_clk
    // edge after change_ns
    task automatic read_status_after(realtime change_ns, output bit [31:0] value, output realtime address_ns);
        bit refused;
        ring_align_ns = change_ns;
        ring_read(ADDR_STATUS, value, refused);
        address_ns = ring_address_ns;
    endtask

    task automatic expect_overload(bit [1:0] want, string group, string step);
        bit [31:0] value;
        read_status(value);
        if (value[ST_OVERLOAD +: 2] != want)
            fail(group, $sformatf("%s: overload bits %b, expected %b (STATUS 0x%03h)", step,
                                  value[ST_OVERLOAD +: 2], want, value[11:0]));
        else
            note(group);
    endtask

    // Reads STATUS at a quiet time and compares every bit that the model
    // knows
    task automatic check_status(string group);
        bit [31:0] value;
        read_status(value);
        if (value[ST_READOUT_BUSY])
            fail(group, "readout_busy set with no apply");
        if (!value[ST_CORE_CONFIGURED])
            fail(group, "core_configured clear");
        if (value[31:12] != 0)
            fail(group, $sformatf("unused STATUS bits set: 0x%08h", value));
        for (int lane = 0; lane < LANES; lane++)
            check_lane_status(lane, value);
        note(group);
    endtask

    // The overlap bit of every lane must be set after a long stall
    task automatic expect_overlap(string group);
        bit [31:0] value;
        read_status(value);
        for (int lane = 0; lane < LANES; lane++)
            if (cur_cfg.lane_enable[lane] && !value[ST_OVERLAP + lane])
                fail(group, $sformatf("lane %0d overlap bit clear after a stall longer than a dwell", lane));
            else
                note(group);
    endtask

    // The capture of an apply clears the sticky overflow, overlap and
    // overload bits
    task automatic expect_sticky_clear(string group);
        bit [31:0] value;
        read_status(value);
        for (int lane = 0; lane < LANES; lane++)
            if (value[ST_OVERLAP + lane] || value[ST_FIFO_OVERFLOW + lane] || value[ST_OVERLOAD + lane])
                fail(group, $sformatf("lane %0d sticky bits still set after an apply: STATUS 0x%03h", lane,
                                      value[11:0]));
            else
                note(group);
    endtask

    task automatic wait_apply_done(string group);
        bit [31:0] value;
        int        polls;
        polls = 0;
        do begin
            read_status(value);
            polls++;
        end while (value[ST_APPLY_PENDING] && polls < 600);
        if (value[ST_APPLY_PENDING])
            fail(group, "apply_pending never cleared");
        ring_model.apply_pending = 1'b0;
    endtask

    task automatic wait_configured(string group);
        bit [31:0] value;
        int        polls;
        polls = 0;
        pending_tolerated = 1'b1;
        do begin
            read_status(value);
            polls++;
        end while ((!value[ST_CORE_CONFIGURED] || value[ST_APPLY_PENDING] || value[ST_READOUT_BUSY]) && polls < 600);
        pending_tolerated = 1'b0;
        if (!value[ST_CORE_CONFIGURED])
            fail(group, "core_configured never set after reset");
        else
            note(group);
        ring_model.apply_pending = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------
    function automatic det_config_t make_config(bit zero_span, int ratio_code, int dwell, bit [3:0] detectors,
                                                bit [1:0] lanes, bit [31:0] k_charge, bit [31:0] k_discharge,
                                                bit [31:0] k_qp_meter, bit [31:0] k_avg, bit [31:0] k_rms);
        det_config_t cfg;
        cfg.zero_span   = zero_span;
        cfg.lane_enable = lanes;
        cfg.det_enable  = detectors;
        cfg.ratio_code  = 3'(ratio_code);
        cfg.dwell       = 24'(dwell);
        cfg.k_charge    = k_charge;
        cfg.k_discharge = k_discharge;
        cfg.k_qp_meter  = k_qp_meter;
        cfg.k_avg       = k_avg;
        cfg.k_rms       = k_rms;
        return cfg;
    endfunction

    task automatic write_config(det_config_t cfg, string group);
        write_expect(ADDR_CTRL,        ctrl_word(cfg),          1'b0, group);
        write_expect(ADDR_DWELL,       {8'd0, cfg.dwell},       1'b0, group);
        write_expect(ADDR_K_CHARGE,    cfg.k_charge,            1'b0, group);
        write_expect(ADDR_K_DISCHARGE, cfg.k_discharge,         1'b0, group);
        write_expect(ADDR_K_QP_METER,  cfg.k_qp_meter,          1'b0, group);
        write_expect(ADDR_K_AVG,       cfg.k_avg,               1'b0, group);
        write_expect(ADDR_K_RMS,       cfg.k_rms,               1'b0, group);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic stop_traffic();
        for (int lane = 0; lane < LANES; lane++)
            traffic_on[lane] = 1'b0;
        wait_core(3);
    endtask

    task automatic start_traffic();
        for (int lane = 0; lane < LANES; lane++)
            traffic_on[lane] = 1'b1;
    endtask

    // Stops each lane's traffic after the given bin of its sweep
    task automatic stop_after(int bin);
        for (int lane = 0; lane < LANES; lane++)
            stop_after_bin[lane] = bin;
        while (traffic_on[0] || traffic_on[1])
            @(negedge core_clk);
        wait_core(3);
    endtask

    task automatic wait_frame(longint frame);
        while (tx_frame[0] < frame)
            @(negedge core_clk);
    endtask

    task automatic wait_index(longint index);
        while (tx_index[0] < index)
            @(negedge core_clk);
    endtask

    // The flush of the models stands for step 2 of the apply, which the
    // core runs once the request has crossed
    task automatic request_apply(string group);
        write_expect(ADDR_APPLY, 32'd1, 1'b0, group);
        model_flush();
    endtask

    task automatic apply_config(det_config_t cfg, string group);
        stop_traffic();
        write_config(cfg, group);
        request_apply(group);
        wait_apply_done(group);
        model_apply(cfg);
        restart_traffic_position();
        check_model_errors();
    endtask

    // Waits until every word that the models hold has left the stream
    task automatic drain_stream(int max_cycles, string group);
        int waited;
        waited = 0;
        while (pending_words() > 0 && waited < max_cycles) begin
            @(negedge core_clk);
            waited++;
        end
        if (pending_words() > 0)
            fail(group, $sformatf("%0d expected words never came out", pending_words()));
        else
            note(group);
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    // Each pulse is asserted at once and held for exactly the given number
    // of its own clock periods
    task automatic core_reset_pulse(int cycles);
        core_rst_n = 1'b0;
        model_core_reset();
        #(real'(cycles) * core_period);
        core_rst_n = 1'b1;
    endtask

    task automatic ring_reset_pulse(int cycles);
        ring_rst_n = 1'b0;
        ring_model.reset();
        ring_tx.delete();
        #(real'(cycles) * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_quiet = 4;
    endtask

    // Polls STATUS while the core runs on. A reset that got through would
    // clear core_configured or write_refused, or start an apply.
    task automatic expect_no_reset(string step, int reads);
        bit [31:0] value;
        pending_tolerated = 1'b1;
        for (int i = 0; i < reads; i++) begin
            read_status(value);
            if (!value[ST_CORE_CONFIGURED] || value[ST_APPLY_PENDING] || value[ST_READOUT_BUSY] ||
                !value[ST_WRITE_REFUSED]) begin
                fail("scan hold", $sformatf("%s: STATUS 0x%03h on read %0d, the domain was reset", step, value[11:0], i));
                break;
            end
            note("scan hold");
        end
        pending_tolerated = 1'b0;
    endtask

    // After a core reset the core fetches the ring's configuration itself
    task automatic core_reconfigured(string group);
        wait_configured(group);
        wait_core(600);
        model_apply(ring_model.current());
        restart_traffic_position();
    endtask

    // Core reset 0 to 33 core cycles after an APPLY write commits, with the
    // lanes idle. The request stays pending through the reset, so STATUS
    // shows apply_pending in every read until the apply after the reset
    // is done, and a CTRL write committed 160 to 180 ns after the release is
    // refused. A timed packet is the first after the release: a STATUS read
    // taken 40 to 60 ns after it, or the CTRL write. STATUS is then read
    // every 160 ns.
    localparam int PENDING_DELAYS[7] = '{0, 3, 6, 9, 12, 16, 33};

    task automatic pending_core_reset(det_config_t base, int delay, int trial, bit write_first);
        det_config_t applied;
        det_config_t lane_off;
        longint      commit_ps;
        longint      reset_ps;
        realtime     release_ns;
        bit [7:0]    write_answer;
        bit [31:0]   values[$];
        bit          done;
        string       step;

        applied            = base;
        applied.det_enable = trial % 2 ? 4'b1011 : 4'hF;
        lane_off             = applied;
        lane_off.lane_enable = 2'b01;
        step = $sformatf("delay %0d, request toggle %0d, STATUS read first", delay, 1 - trial % 2);
        if (write_first)
            step = $sformatf("delay %0d, request toggle %0d, CTRL write first", delay, 1 - trial % 2);

        // The ring reset clears the request toggle, and each apply below
        // flips it
        @(posedge ring_clk);
        #(1.0);
        ring_reset_pulse(4);
        wait_core(20);
        write_config(applied, "pending core reset");
        if (trial % 2) begin
            request_apply("pending core reset");
            wait_apply_done("pending core reset");
            model_apply(applied);
        end
        start_write(ADDR_APPLY, 32'd1, "pending core reset", commit_ps);
        reset_ps = commit_ps + 1000;
        if (delay > 0)
            reset_ps = core_edge_after(commit_ps) + longint'(delay - 1) * core_period_ps() + 1000;
        wait_until_ps(reset_ps);

        // Reset for 25 ns
        release_ns = $realtime + 25.0;
        fork
            begin
                core_rst_n = 1'b0;
                model_core_reset();
                #(25.0);
                core_rst_n = 1'b1;
            end
        join_none

        // Packets from the release on, and STATUS until the apply is done
        status_train(release_ns, write_first, ctrl_word(lane_off), 16, write_answer, values);
        if (write_first) begin
            if (write_answer != 8'h03)
                fail("pending core reset", $sformatf("%s: CTRL write committed %0.1f ns after the release answered 0x%02h, expected 0x03",
                                                     step, ring_address_ns + 6.0 * RING_PERIOD - release_ns, write_answer));
            else
                note("pending core reset");
        end
        done = 1'b0;
        foreach (values[read]) begin
            bit [31:0] value;
            value = values[read];
            if (write_first && !value[ST_WRITE_REFUSED]) begin
                fail("pending core reset", $sformatf("%s: write_refused clear in read %0d after the refused CTRL write (STATUS 0x%03h)",
                                                     step, read, value[11:0]));
                break;
            end
            if (done && value[ST_APPLY_PENDING]) begin
                fail("pending core reset", $sformatf("%s: apply_pending set again in read %0d after the apply was done (STATUS 0x%03h)",
                                                     step, read, value[11:0]));
                break;
            end
            if (!done && !value[ST_APPLY_PENDING]) begin
                if (!value[ST_CORE_CONFIGURED] || value[ST_READOUT_BUSY]) begin
                    fail("pending core reset", $sformatf("%s: apply_pending clear before the apply was done, STATUS 0x%03h in read %0d after the release",
                                                         step, value[11:0], read));
                    break;
                end
                done = 1'b1;
                note("pending core reset");
            end
        end
        wait_configured("pending core reset");
        if (write_first)
            write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "pending core reset");
        model_apply(applied);
        restart_traffic_position();
        check_model_errors();
    endtask

    // Both resets are asserted before the first clock edge, released for a
    // few edges and asserted again, so that every synchronized reset falls
    // whatever the start state. A flop with an asynchronous reset behind a
    // closed clock gate is reset only by that edge in simulation.
    task automatic bring_up();
        core_rst_n    = 1'b1;
        ring_rst_n    = 1'b1;
        #(0.5);
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        #(4.0 * RING_PERIOD);
        core_rst_n    = 1'b1;
        ring_rst_n    = 1'b1;
        #(3.0 * RING_PERIOD);
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        model_core_reset();
        ring_model.reset();
        @(posedge core_clk);
        @(posedge ring_clk);
        #(1.0);
        stream_judged = 1'b1;
        ring_judged   = 1'b1;
        repeat (6) @(posedge ring_clk);
        #(1.0);
        ring_rst_n = 1'b1;
        ring_quiet = 4;
        @(posedge core_clk);
        #(1.0);
        core_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        core_reconfigured("bring-up");
    endtask

    // -------------------------------------------------------------------------
    // Finish
    // -------------------------------------------------------------------------
    function automatic void finish_run();
        check_model_errors();
        $display("SUMMARY test %s: %0d core cycles, %0d ring packets, words lane 0 %0d, lane 1 %0d, lane switches %0d",
                 test_name, core_cycle, ring_packets, words_checked[0], words_checked[1], lane_switches);
        for (int lane = 0; lane < LANES; lane++)
            $display("SUMMARY lane %0d: %0d samples sent, %0d accepted, %0d records, %0d readouts, depth %0d (%0d models left)",
                     lane, samples_sent[lane], hyp[lane][0].samples_accepted, hyp[lane][0].records,
                     hyp[lane][0].readouts, hyp[lane][0].depth, hyp[lane].size());
        foreach (bench_checks::order[i])
            $display("CHECK %-20s %0d", bench_checks::order[i], bench_checks::count[bench_checks::order[i]]);
        if (bench_checks::errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", bench_checks::errors);
            $error("bench failed");
        end
        $finish;
    endfunction

    task automatic end_of_test();
        stop_traffic();
        ready_hold_low = 1'b0;
        drain_stream(40000, "end");
        check_status("end");
        finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Realistic time constants
    // -------------------------------------------------------------------------
    function automatic det_config_t cispr_config(bit zero_span, int ratio_code, int dwell);
        bit [31:0] k_charge;
        bit [31:0] k_discharge;
        bit [31:0] k_meter;
        case (ratio_code)
            0:       begin k_charge = 32'd27400017;  k_discharge = 32'd49978;  k_meter = 32'd171795;  end
            1:       begin k_charge = 32'd54425012;  k_discharge = 32'd99955;  k_meter = 32'd343584;  end
            2:       begin k_charge = 32'd108555721; k_discharge = 32'd199907; k_meter = 32'd687140;  end
            3:       begin k_charge = 32'd215899148; k_discharge = 32'd399799; k_meter = 32'd1374170; end
            default: begin k_charge = 32'd418035987; k_discharge = 32'd799570; k_meter = 32'd2747900; end
        endcase
        return make_config(zero_span, ratio_code, dwell, 4'hF, 2'b11, k_charge, k_discharge, k_meter, k_meter, k_meter);
    endfunction

    // Time constants far shorter than CISPR's, so that a few records move
    // every meter by many counts
    function automatic det_config_t fast_config(bit zero_span, int ratio_code, int dwell);
        return make_config(zero_span, ratio_code, dwell, 4'hF, 2'b11,
                           32'h5000_0000, 32'h0400_0000, 32'h2000_0000, 32'h3000_0000, 32'h2800_0000);
    endfunction

    function automatic void workload_levels();
        clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++) begin
                level[lane][b] = 18'(random_range(200, 3000));
                if (random_range(0, 9) == 0)
                    level[lane][b] = 18'(random_range(20000, 150000));
            end
        noise_amp        = 1500;
        impulse_permille = 2;
        impulse_amp      = 18'd250000;
    endfunction

    // -------------------------------------------------------------------------
    // Run: workload
    // -------------------------------------------------------------------------
    // Both lanes take a sample on every cycle in sweep at R = 16 with every
    // detector on, over four whole dwells
    task automatic test_workload();
        det_config_t cfg;
        longint      accepted;
        real         ratio;
        cfg = cispr_config(1'b0, 2, 64);
        workload_levels();
        apply_config(cfg, "workload");

        window_kind  = 1;
        window_first = 64;
        window_last  = 256;
        start_traffic();
        wait_frame(256 + 20);
        stop_after(255);
        drain_stream(5000, "workload");
        check_status("workload");

        accepted = window_samples[0] + window_samples[1];
        if (!window_done || window_cycles == 0) begin
            fail("figures", "measurement window never closed");
        end else begin
            ratio = real'(accepted) / real'(LANES * window_cycles);
            $display("FIGURE samples_per_cycle %0.6f", ratio);
            $display("FIGURE workload_from_ns %0d", window_open_ns);
            $display("FIGURE workload_to_ns %0d", window_close_ns);
            $display("WINDOW %0d cycles, lane samples %0d and %0d, words %0d and %0d",
                     window_cycles, window_samples[0], window_samples[1], words_checked[0], words_checked[1]);
        end
        $display("FIGURE cycles %0d", core_cycle);
    endtask

    // -------------------------------------------------------------------------
    // Run: zero span
    // -------------------------------------------------------------------------
    task automatic test_zerospan();
        det_config_t cfg;
        real         ratio;
        cfg = fast_config(1'b1, 0, 1024);
        clear_stimulus();
        for (int b = 0; b < BINS; b++) begin
            level[0][b] = 18'd20000;
            level[1][b] = 18'd90000;
        end
        noise_amp        = 40000;
        impulse_permille = 3;
        impulse_amp      = 18'd240000;
        zs_bin[0] = 17;
        zs_bin[1] = 230;

        // Record 0 ends at sample 3, and record 256 closes the first dwell,
        // one window later than N
        pulse_map[pulse_key(0, 1, 17)]     = 18'd200001;
        pulse_map[pulse_key(1, 2, 230)]    = 18'd199999;
        pulse_map[pulse_key(0, 1025, 17)]  = 18'd210000;
        pulse_map[pulse_key(0, 1029, 17)]  = 18'd220000;
        pulse_map[pulse_key(1, 1027, 230)] = 18'd230000;
        pulse_map[pulse_key(1, 1028, 230)] = 18'd225000;
        apply_config(cfg, "zero span");

        window_kind  = 2;
        window_first = 2048;
        window_last  = 2048 + 4 * 2048;
        start_traffic();
        wait_index(2048 + 4 * 2048 + 1100);
        stop_traffic();
        drain_stream(2000, "zero span");
        check_status("zero span");
        if (!window_done || window_cycles == 0) begin
            fail("figures", "measurement window never closed");
        end else begin
            ratio = real'(window_records[0] + window_records[1]) / real'(LANES * window_cycles);
            $display("FIGURE updates_per_cycle %0.6f", ratio);
            $display("WINDOW %0d cycles, lane records %0d and %0d", window_cycles, window_records[0],
                     window_records[1]);
        end

        // Discharge after a burst: the charge must keep falling once per block
        cfg = make_config(1'b1, 0, 4096, 4'hF, 2'b11, 32'h6000_0000, 32'h0C00_0000, 32'h0080_0000,
                          32'h0100_0000, 32'h0100_0000);
        clear_stimulus();
        burst_first = 0;
        burst_last  = 1500;
        burst_level = 18'd180000;
        for (int b = 0; b < BINS; b++)
            level[1][b] = 18'd3000;
        apply_config(cfg, "discharge");
        start_traffic();
        wait_index(4 * 4096 + 1100);
        burst_first = 4 * 4096 + 1100;
        burst_last  = 4 * 4096 + 1200;
        wait_index(6 * 4096 + 1100);
        stop_traffic();
        drain_stream(2000, "discharge");

        // Ratio 64 with gaps in the input
        cfg = fast_config(1'b1, 4, 16384);
        clear_stimulus();
        noise_amp   = 60000;
        gap_percent = 30;
        apply_config(cfg, "zero span r64");
        start_traffic();
        wait_index(16384 + 64 + 10);
        stop_traffic();
        gap_percent = 0;
        drain_stream(2000, "zero span r64");
    endtask

    // -------------------------------------------------------------------------
    // Run: idle
    // -------------------------------------------------------------------------
    task automatic test_idle();
        det_config_t cfg;
        bit [31:0]   value;
        bit          refused;
        cfg = cispr_config(1'b0, 2, 64);
        apply_config(cfg, "idle");

        // Lane data toggles every cycle with lane_valid low
        idle_garbage = 1'b1;
        $display("FIGURE idle_from_ns %0d", longint'($time));
        while (core_cycle < 40000) begin
            read_status(value);
            if (value[ST_APPLY_PENDING] || value[ST_READOUT_BUSY] || !value[ST_CORE_CONFIGURED])
                fail("idle", $sformatf("STATUS 0x%08h while idle", value));
            else
                note("idle");
            write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "idle");
            ring_read(ADDR_CTRL, value, refused);
            if (value != ctrl_word(cfg))
                fail("idle", "CTRL changed while idle");
        end
        $display("FIGURE idle_to_ns %0d", longint'($time));
    endtask

    // -------------------------------------------------------------------------
    // Run: resets
    // -------------------------------------------------------------------------
    task automatic test_resets();
        det_config_t cfg;
        det_config_t old_cfg;
        det_config_t new_cfg;
        bit [31:0]   value;
        bit          refused;
        bit [7:0]    bytes[$];
        bit [7:0]    got[$];
        bit          got_valid[$];

        // One full-scale sample in each lane after every restart of the
        // input, so that both overload bits are set before each reset
        cfg = fast_config(1'b1, 0, 1024);
        clear_stimulus();
        noise_amp = 100000;
        zs_bin[0] = 5;
        zs_bin[1] = 250;
        pulse_map[pulse_key(0, 400, 5)]   = FULL_SCALE;
        pulse_map[pulse_key(1, 700, 250)] = FULL_SCALE;
        apply_config(cfg, "resets");
        start_traffic();
        wait_core(2500 + random_range(0, 300));
        expect_overload(2'b11, "core reset", "before the core reset");

        // Core reset alone in mid-traffic, with a sample in the first cycle
        // after it ends, and STATUS read at once
        @(posedge core_clk);
        #(1.0);
        core_reset_pulse(4);
        wait_core(1);
        stop_traffic();
        expect_overload(2'b00, "core reset", "first read after the core reset");
        check_model_errors();
        core_reconfigured("core reset");
        start_traffic();
        wait_core(2600);
        check_status("core reset");

        // Ring reset alone in mid-traffic: the core keeps its configuration,
        // and a packet in the first ring cycle after the reset is lost
        @(posedge ring_clk);
        #(1.0);
        ring_reset_pulse(4);
        bytes = '{{OP_WRITE, RING_NODE[5:0]}, ADDR_DWELL, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00};
        ring_rx_data.delete();
        ring_rx_valid.delete();
        for (int i = 0; i < 7; i++)
            ring_tx.push_back('{valid: 1'b1, data: bytes[i]});
        ring_tx.push_back('{valid: 1'b0, data: 8'h00});
        wait_core(200);
        read_expect(ADDR_DWELL, DWELL_RESET, "ring reset");
        read_status(value);
        if (value[ST_WRITE_REFUSED] || value[ST_APPLY_PENDING] || !value[ST_CORE_CONFIGURED])
            fail("ring reset", $sformatf("STATUS 0x%08h after a ring reset", value));
        if (value[ST_OVERLOAD +: 2] != 2'b11)
            fail("ring reset", $sformatf("overload bits %b after a ring reset, expected 11", value[ST_OVERLOAD +: 2]));
        wait_core(2200);
        check_status("ring reset");

        // Both resets together, each at its minimum length
        @(posedge core_clk);
        #(2.0);
        fork
            core_reset_pulse(4);
            ring_reset_pulse(4);
        join
        for (int i = 0; i < 7; i++)
            ring_tx.push_back('{valid: 1'b1, data: bytes[i]});
        ring_tx.push_back('{valid: 1'b0, data: 8'h00});
        wait_core(1);
        stop_traffic();
        core_reconfigured("both resets");
        read_expect(ADDR_DWELL, DWELL_RESET, "both resets");
        expect_overload(2'b00, "both resets", "after both resets");
        apply_config(cfg, "both resets");
        start_traffic();
        wait_core(2600);
        check_status("both resets");

        // A core reset while an apply is pending: the apply that the core
        // requests after its reset serves the request
        stop_traffic();
        pulse_map.delete();
        drain_stream(3000, "core reset in apply");
        write_config(cfg, "core reset in apply");
        request_apply("core reset in apply");
        wait_core(3);
        core_reset_pulse(4);
        core_reconfigured("core reset in apply");
        start_traffic();
        wait_core(2400);

        // The same at many delays, each after an odd and after an even
        // number of applies since a ring reset. The sweep ends with traffic
        // on the last configuration, which the refused CTRL writes must not
        // have changed.
        stop_traffic();
        drain_stream(3000, "pending core reset");
        for (int trial = 0; trial < 2 * $size(PENDING_DELAYS); trial++)
            pending_core_reset(cfg, PENDING_DELAYS[trial % $size(PENDING_DELAYS)], trial,
                               trial >= $size(PENDING_DELAYS));
        start_traffic();
        wait_core(2400);
        stop_traffic();
        drain_stream(3000, "pending core reset");
        check_status("pending core reset");

        // A core reset alone with the ring idle and no apply pending. The
        // core's request for its configuration must set apply_pending within
        // 8 ring_clk cycles of the release, so a CTRL write whose header
        // arrives at the 8th rising edge is refused.
        apply_config(cfg, "core reset fetch");
        wait_ring_idle();
        @(posedge core_clk);
        #(1.0);
        core_rst_n = 1'b0;
        model_core_reset();
        #(25.0);
        core_rst_n = 1'b1;
        ring_model.apply_pending = 1'b1;
        ring_align_ns = $realtime + 6.0 * RING_PERIOD;
        write_expect(ADDR_CTRL, ctrl_word(cfg) & ~32'h0000_0004, 1'b1, "core reset fetch");
        core_reconfigured("core reset fetch");
        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "core reset fetch");

        // A core reset while the registers hold an invalid configuration:
        // the request waits for the next accepted APPLY, and samples are
        // ignored meanwhile
        stop_traffic();
        drain_stream(3000, "core reset invalid");
        write_expect(ADDR_DWELL, 32'd5, 1'b0, "core reset invalid");
        @(posedge core_clk);
        #(1.0);
        core_reset_pulse(4);
        start_traffic();
        wait_core(1500);
        read_status(value);
        if (value[ST_CORE_CONFIGURED] || value[ST_APPLY_PENDING])
            fail("core reset invalid", $sformatf("STATUS 0x%08h with an invalid configuration after a core reset", value));
        else
            note("core reset invalid");
        write_expect(ADDR_K_AVG, 32'h2345_6789, 1'b0, "core reset invalid");
        stop_traffic();
        cfg.k_avg = 32'h2345_6789;
        write_expect(ADDR_DWELL, {8'd0, cfg.dwell}, 1'b0, "core reset invalid");
        request_apply("core reset invalid");
        wait_apply_done("core reset invalid");
        wait_core(300);
        model_apply(cfg);
        restart_traffic_position();
        start_traffic();
        wait_core(2400);
        check_status("core reset invalid");

        // Ring resets alone at many phases of the core clock, after an odd
        // and after an even number of applies, must never start an apply
        for (int round = 0; round < 2; round++) begin
            stop_traffic();
            drain_stream(3000, "ring reset phase");
            write_config(cfg, "ring reset phase");
            request_apply("ring reset phase");
            wait_apply_done("ring reset phase");
            model_apply(cfg);
            restart_traffic_position();
            start_traffic();
            for (int trial = 0; trial < 8; trial++) begin
                wait_core(120 + random_range(0, 7));
                #(real'(trial) * 0.8);
                ring_reset_pulse(4);
            end
            wait_core(2200);
        end
        stop_traffic();
        drain_stream(3000, "ring reset phase");
        check_status("ring reset phase");

        // A ring reset in each core cycle after the apply request cancels an
        // apply whose capture has not committed. The core then runs the old
        // configuration, or the new one once the capture has committed, and
        // never the reset values. No lane has started, so nothing is flushed.
        old_cfg = make_config(1'b1, 0, 1024, 4'hF, 2'b11, 32'h5000_0000, 32'h0400_0000, 32'h2000_0000,
                              32'h3000_0000, 32'h2800_0000);
        new_cfg = make_config(1'b1, 0, 1024, 4'b1011, 2'b11, 32'h2000_0000, 32'h0800_0000, 32'h1000_0000,
                              32'h3000_0000, 32'h4000_0000);
        for (int delay = 0; delay < 24; delay++) begin
            int outcome_old;
            int outcome_new;
            stop_traffic();
            drain_stream(3000, "apply reset");
            write_config(old_cfg, "apply reset");
            request_apply("apply reset");
            wait_apply_done("apply reset");
            model_apply(old_cfg);
            restart_traffic_position();
            write_config(new_cfg, "apply reset");
            write_expect(ADDR_APPLY, 32'd1, 1'b0, "apply reset");
            wait_core(delay);
            #(1.7);
            ring_reset_pulse(4);
            wait_core(700);
            read_status(value);
            if (value[ST_APPLY_PENDING] || value[ST_WRITE_REFUSED] || !value[ST_CORE_CONFIGURED])
                fail("apply reset", $sformatf("STATUS 0x%08h after a ring reset in an apply", value));

            // One model for each possible outcome, kept until the words decide
            for (int lane = 0; lane < LANES; lane++) begin
                det_lane_model model;
                hyp[lane].delete();
                model = new(lane, FREE_DEPTH);
                model.apply(old_cfg);
                hyp[lane].push_back(model);
                model = new(lane, FREE_DEPTH);
                model.apply(new_cfg);
                hyp[lane].push_back(model);
            end
            start_traffic();
            wait_core(1200);
            stop_traffic();
            drain_stream(1000, "apply reset");
            outcome_old = 0;
            outcome_new = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (hyp[lane].size() != 1)
                    fail("apply reset", $sformatf("delay %0d lane %0d: the words did not decide the outcome", delay, lane));
                else if (hyp[lane][0].cfg.det_enable == new_cfg.det_enable)
                    outcome_new++;
                else
                    outcome_old++;
            end
            if (outcome_old != 0 && outcome_new != 0)
                fail("apply reset", $sformatf("delay %0d: lanes disagree on the configuration", delay));
            else
                note("apply reset");
            $display("NOTE ring reset %0d core cycles after APPLY: core runs the %s configuration", delay,
                     outcome_new != 0 ? "new" : "old");
            cur_cfg = hyp[0][0].cfg;
        end

        // The same with every lane in mid-dwell, so that the reset can land
        // before the request is seen, in the flush or after the capture. The
        // words decide between: no apply, a flush followed by a restart on
        // the old configuration (with or without the flushed word), and a
        // flush followed by the new configuration.
        for (int delay = 0; delay < 34; delay++) begin
            det_config_t running_cfg;
            det_config_t next_cfg;
            running_cfg = cur_cfg;
            next_cfg  = running_cfg.det_enable == old_cfg.det_enable ? new_cfg : old_cfg;
            start_traffic();
            wait_core(700 + 37 * delay);
            stop_traffic();
            write_config(next_cfg, "apply reset flush");
            write_expect(ADDR_APPLY, 32'd1, 1'b0, "apply reset flush");

            // The models fork before the core can see the request
            for (int lane = 0; lane < LANES; lane++) begin
                det_lane_model base;
                det_lane_model model;
                base = hyp[lane][0];
                hyp[lane].delete();
                model = base.clone();
                model.name = "no apply";
                hyp[lane].push_back(model);
                model = base.clone();
                model.flush();
                model.restart();
                model.name = "flush, old configuration";
                hyp[lane].push_back(model);
                model = base.clone();
                model.restart();
                model.name = "no word, old configuration";
                hyp[lane].push_back(model);
                model = base.clone();
                model.flush();
                model.apply(next_cfg);
                model.name = "flush, new configuration";
                hyp[lane].push_back(model);
            end
            wait_core(delay);
            #(2.3);
            ring_reset_pulse(4);
            wait_core(700);
            read_status(value);
            if (value[ST_APPLY_PENDING] || value[ST_WRITE_REFUSED] || !value[ST_CORE_CONFIGURED])
                fail("apply reset flush", $sformatf("STATUS 0x%08h after a ring reset in an apply", value));
            restart_traffic_position();
            start_traffic();
            wait_core(1300);
            stop_traffic();
            drain_stream(3000, "apply reset flush");
            for (int lane = 0; lane < LANES; lane++) begin
                if (hyp[lane].size() != 1)
                    fail("apply reset flush", $sformatf("delay %0d lane %0d: %0d outcomes fit the words", delay, lane,
                                                        hyp[lane].size()));
                else
                    note("apply reset flush");
            end
            if (hyp[0][0].name != hyp[1][0].name)
                fail("apply reset flush", $sformatf("delay %0d: lanes disagree (%s, %s)", delay, hyp[0][0].name,
                                                    hyp[1][0].name));
            $display("NOTE ring reset %0d core cycles after APPLY in mid-dwell: %s", delay, hyp[0][0].name);
            if (hyp[0][0].name == "no apply" && hyp[0][0].cfg.det_enable != running_cfg.det_enable)
                fail("apply reset flush", "model bookkeeping");
            cur_cfg = hyp[0][0].cfg;
            for (int lane = 0; lane < LANES; lane++)
                hyp[lane][0].name = $sformatf("lane %0d", lane);
        end

        apply_config(cfg, "resets");
        start_traffic();
        wait_core(2200);

        // Scan capture: with test_mode high a core reset pulse at its minimum
        // length must not reset the core. The models are left alone, so any
        // lost word or apply shows. write_refused is set first to mark the
        // ring registers.
        write_expect(ADDR_ID, 32'd0, 1'b1, "scan hold");
        @(posedge core_clk);
        #(1.0);
        test_mode = 1'b1;
        wait_core(2);
        @(posedge core_clk);
        #(1.0);
        core_rst_n = 1'b0;
        #(4.0 * core_period);
        core_rst_n = 1'b1;

        // The synchronizer flops still take the raw reset, and only their
        // output is held, so test_mode must stay high until they refill
        repeat (4) @(posedge core_clk);
        #(1.0);
        test_mode = 1'b0;
        expect_no_reset("core reset in test mode", 20);
        wait_core(1500);
        check_status("scan hold");

        // The same with a ring reset pulse, which lands in a CTRL read
        test_mode = 1'b1;
        fork
            read_expect(ADDR_CTRL, ctrl_word(cfg), "scan hold");
            begin
                wait (ring_tx.size() > 0);
                @(posedge ring_clk);
                #(1.0);
                ring_rst_n = 1'b0;
                #(4.0 * RING_PERIOD);
                ring_rst_n = 1'b1;
                repeat (4) @(posedge ring_clk);
                #(1.0);
                test_mode = 1'b0;
            end
        join
        expect_no_reset("ring reset in test mode", 20);
        read_expect(ADDR_DWELL,       {8'd0, cfg.dwell}, "scan hold");
        read_expect(ADDR_K_CHARGE,    cfg.k_charge,      "scan hold");
        read_expect(ADDR_K_DISCHARGE, cfg.k_discharge,   "scan hold");
        read_expect(ADDR_K_QP_METER,  cfg.k_qp_meter,    "scan hold");
        read_expect(ADDR_K_AVG,       cfg.k_avg,         "scan hold");
        read_expect(ADDR_K_RMS,       cfg.k_rms,         "scan hold");
        wait_core(1500);
        check_status("scan hold");

        // With test_mode low the same core pulse resets the core
        @(posedge core_clk);
        #(1.0);
        core_reset_pulse(4);
        wait_core(1);
        stop_traffic();
        pending_tolerated = 1'b1;
        read_status(value);
        pending_tolerated = 1'b0;
        if (value[ST_CORE_CONFIGURED] && !value[ST_APPLY_PENDING] && !value[ST_READOUT_BUSY])
            fail("scan hold", $sformatf("core reset with test_mode low: STATUS 0x%03h shows no reset", value[11:0]));
        else
            note("scan hold");
        check_model_errors();
        core_reconfigured("scan hold");
        start_traffic();
        wait_core(2400);
        check_status("scan hold");

        // and the same ring pulse resets the ring registers
        @(posedge ring_clk);
        #(1.0);
        ring_reset_pulse(4);
        wait_core(100);
        read_expect(ADDR_CTRL, CTRL_RESET, "scan hold");
        read_status(value);
        if (value[ST_WRITE_REFUSED] || value[ST_APPLY_PENDING] || !value[ST_CORE_CONFIGURED])
            fail("scan hold", $sformatf("ring reset with test_mode low: STATUS 0x%03h", value[11:0]));
        else
            note("scan hold");
        wait_core(1500);
        check_status("scan hold");

        ring_read(ADDR_ID, value, refused);
        expect_equal("resets", "ID", value, ID_VALUE);
    endtask

    // -------------------------------------------------------------------------
    // Run: apply
    // -------------------------------------------------------------------------
    task automatic test_apply();
        det_config_t cfg;
        bit [31:0]   value;
        bit          refused;
        bit [3:0]    detector_sets[5];

        detector_sets = '{4'hF, 4'b0001, 4'b0010, 4'b1100, 4'b0000};
        clear_stimulus();
        noise_amp        = 120000;
        impulse_permille = 5;
        impulse_amp      = 18'd262143;
        zs_bin[0]        = 99;
        zs_bin[1]        = 3;

        // Zero span, one whole dwell at every ratio
        for (int code = 0; code <= 4; code++) begin
            cfg = fast_config(1'b1, code, 256 * ratio_of(3'(code)));
            cfg.det_enable = code == 2 ? 4'b0101 : 4'hF;
            apply_config(cfg, "apply ratio");
            start_traffic();
            wait_index(257 * ratio_of(3'(code)) + 5 + 3 * ratio_of(3'(code)));
            stop_traffic();
            drain_stream(2000, "apply ratio");
        end

        // Sweep at every ratio, with the input stopped in mid-dwell so that
        // the apply ends the dwell with a whole packet
        for (int code = 0; code <= 4; code++) begin
            cfg = fast_config(1'b0, code, 3 * ratio_of(3'(code)) + code);
            cfg.det_enable = detector_sets[code];
            apply_config(cfg, "apply sweep");
            start_traffic();
            wait_frame(code == 0 ? 20 : 6);
            stop_after(77 + code);
            write_config(fast_config(1'b0, code, 3 * ratio_of(3'(code))), "apply sweep");
            request_apply("apply sweep");
            wait_apply_done("apply sweep");
            model_apply(fast_config(1'b0, code, 3 * ratio_of(3'(code))));
            restart_traffic_position();
            drain_stream(4000, "apply sweep");
        end

        // Lane 1 disabled: its samples are ignored and set no dropped bit.
        // Lane 0 takes bins before its first bin 0, which are dropped.
        cfg = fast_config(1'b0, 0, 12);
        cfg.lane_enable = 2'b01;
        apply_config(cfg, "apply lanes");
        tx_bin[0]   = 250;
        tx_frame[0] = -1;
        start_traffic();
        wait_frame(17);
        stop_after(40);
        drain_stream(3000, "apply lanes");
        check_status("apply lanes");
        cfg.lane_enable = 2'b10;
        apply_config(cfg, "apply lanes");
        start_traffic();
        wait_frame(16);
        stop_after(10);
        check_status("apply lanes");
        drain_stream(3000, "apply lanes");

        // Apply right at a dwell end while the stream is stalled: the core
        // holds the apply until every readout is issued, and no bin is lost
        cfg = fast_config(1'b0, 0, 12);
        apply_config(cfg, "apply at dwell end");
        start_traffic();
        wait_frame(12);
        stall_begin();
        stop_after(130);
        write_config(fast_config(1'b1, 1, 2048), "apply at dwell end");
        request_apply("apply at dwell end");
        wait_core(300);
        read_status(value);
        if (!value[ST_READOUT_BUSY] || !value[ST_APPLY_PENDING])
            fail("apply at dwell end", $sformatf("STATUS 0x%08h while the apply waits for readouts", value));
        else
            note("apply at dwell end");

        // Writes are refused while the apply is pending
        write_expect(ADDR_CTRL, 32'h0000_0217, 1'b1, "apply refused");
        write_expect(ADDR_K_AVG, 32'h1234_5678, 1'b1, "apply refused");
        write_expect(ADDR_APPLY, 32'd1, 1'b1, "apply refused");
        read_status(value);
        if (!value[ST_WRITE_REFUSED])
            fail("apply refused", "write_refused not set");
        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "apply refused");
        read_status(value);
        if (value[ST_WRITE_REFUSED])
            fail("apply refused", "write_refused not cleared by writing one");
        ready_hold_low = 1'b0;
        wait_apply_done("apply at dwell end");
        model_apply(fast_config(1'b1, 1, 2048));
        restart_traffic_position();
        drain_stream(4000, "apply at dwell end");
        stall_end_settled();
        read_expect(ADDR_CTRL, ctrl_word(fast_config(1'b1, 1, 2048)), "apply refused");
        read_expect(ADDR_K_AVG, fast_config(1'b1, 1, 2048).k_avg, "apply refused");
        start_traffic();
        wait_index(2048 + 8 + 40);
        stop_traffic();
        drain_stream(1000, "apply at dwell end");

        // Invalid configurations are refused at APPLY and change nothing
        cfg = cur_cfg;
        start_traffic();
        for (int code = 5; code <= 7; code++) begin
            write_expect(ADDR_CTRL, ctrl_word(cur_cfg) & 32'hFFFF_F8FF | (code << 8), 1'b0, "apply invalid");
            write_expect(ADDR_APPLY, 32'd1, 1'b1, "apply invalid");
        end
        write_expect(ADDR_CTRL, ctrl_word(cur_cfg), 1'b0, "apply invalid");
        write_expect(ADDR_DWELL, 32'd2049, 1'b0, "apply invalid");
        write_expect(ADDR_APPLY, 32'd1, 1'b1, "apply invalid");
        write_expect(ADDR_DWELL, 32'd0, 1'b0, "apply invalid");
        write_expect(ADDR_APPLY, 32'd1, 1'b1, "apply invalid");
        write_expect(ADDR_DWELL, 32'd1024, 1'b0, "apply invalid");
        write_expect(ADDR_APPLY, 32'd1, 1'b1, "apply invalid");
        write_expect(ADDR_CTRL, 32'h0000_04F6, 1'b0, "apply invalid");
        write_expect(ADDR_DWELL, 32'd191, 1'b0, "apply invalid");
        write_expect(ADDR_APPLY, 32'd1, 1'b1, "apply invalid");
        read_expect(ADDR_DWELL, 32'd191, "apply invalid");
        read_expect(ADDR_CTRL, 32'h0000_04F6, "apply invalid");
        wait_core(1500);
        stop_traffic();
        drain_stream(1000, "apply invalid");
        check_status("apply invalid");
        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "apply invalid");

        // The smallest valid dwells are taken
        cfg = fast_config(1'b0, 4, 192);
        apply_config(cfg, "apply valid");
        cfg = fast_config(1'b1, 4, 16384);
        apply_config(cfg, "apply valid");
        cfg = fast_config(1'b1, 0, 3 * 1024);
        apply_config(cfg, "apply valid");
        start_traffic();
        wait_index(3 * 1024 + 4 + 20);
        stop_traffic();
        drain_stream(1000, "apply valid");
        check_status("apply valid");
    endtask

    // -------------------------------------------------------------------------
    // Run: back-pressure
    // -------------------------------------------------------------------------
    // Stalls longer than a dwell while the input runs. Every value is
    // compared: the depth of the readout buffers seen from the stream is
    // found from the words (one model a candidate depth), and each stall ends
    // with the input stopped, so that no record can land between a released
    // readout and the next sample. Only the order of readouts inside a packet
    // is not compared, since it follows the moment each credit returns.
    task automatic test_backpressure();
        det_config_t cfg;
        loose_order = 1'b1;
        cfg = fast_config(1'b0, 0, 12);
        workload_levels();
        apply_config(cfg, "backpressure");

        // Random short stalls
        ready_percent = 60;
        start_traffic();
        wait_frame(30);
        ready_percent = 100;

        // A stall from mid-dwell across two dwell ends
        wait_frame(40);
        drain_stream(2000, "backpressure");
        stall_begin();
        wait_frame(72);
        stop_after(100);
        stall_release();
        drain_stream(6000, "backpressure");
        stall_end_settled();
        wait_core(200);
        start_traffic();
        wait_frame(100);

        // A stall that starts inside an end phase
        while (!(hyp[0][0].end_phase && tx_frame[0] >= hyp[0][0].end_phase_start + 1))
            @(negedge core_clk);
        stall_begin();
        wait_frame(tx_frame[0] + 30);
        stop_after(200);
        stall_release();
        drain_stream(6000, "backpressure");
        stall_end_settled();
        check_status("backpressure");
        expect_overlap("backpressure");
        start_traffic();
        ready_percent = 70;
        wait_frame(tx_frame[0] + 40);
        ready_percent = 100;

        // Ratio 8 with gaps in the input and a stall of one dwell and a half.
        // The overlap bits set above must clear at the capture and stay clear
        // until the stall overlaps again.
        cfg = fast_config(1'b0, 1, 24);
        expect_overlap("backpressure apply");
        apply_config(cfg, "backpressure apply");
        expect_sticky_clear("backpressure apply");
        gap_percent = 10;
        start_traffic();
        wait_frame(10);
        check_status("backpressure apply");
        stall_begin();
        wait_frame(46);
        stop_after(33);
        stall_release();
        drain_stream(6000, "backpressure");
        stall_end_settled();
        check_status("backpressure");
        expect_overlap("backpressure");
        start_traffic();
        wait_frame(60);
        gap_percent = 0;
    endtask

    // -------------------------------------------------------------------------
    // Run: overlap
    // -------------------------------------------------------------------------
    task automatic test_overlap();
        det_config_t cfg;
        cfg = fast_config(1'b1, 0, 1024);
        clear_stimulus();
        for (int b = 0; b < BINS; b++) begin
            level[0][b] = 18'd30000;
            level[1][b] = 18'd2000;
        end
        noise_amp        = 50000;
        impulse_permille = 4;
        impulse_amp      = 18'd200000;
        zs_bin[0] = 128;
        zs_bin[1] = 0;
        apply_config(cfg, "overlap");
        start_traffic();
        wait_index(3 * 1024 + 100);
        check_status("overlap");

        // The readout of a dwell waits behind a full buffer. Records join
        // it, the next dwell grows by whole blocks, and every word still
        // carries only the active bin.
        stall_begin();
        wait_index(27 * 1024 + 333);
        stop_traffic();
        stall_release();
        drain_stream(3000, "overlap");
        stall_end_settled();
        wait_core(100);
        start_traffic();
        wait_index(31 * 1024 + 400);
        check_status("overlap");
        expect_overlap("overlap");

        // A second overlap that releases the stream inside a block
        stall_begin();
        wait_index(56 * 1024 + 700);
        stop_traffic();
        stall_release();
        drain_stream(3000, "overlap");
        stall_end_settled();
        start_traffic();
        wait_index(59 * 1024 + 500);
        stop_traffic();
        drain_stream(3000, "overlap");
        check_status("overlap");
    endtask

    // -------------------------------------------------------------------------
    // Run: extremes
    // -------------------------------------------------------------------------
    // Filtered sum of a steady input, as the decimator forms it
    function automatic longint steady_sum(int ratio_code, bit [17:0] x);
        longint unsigned sum;
        sum = 0;
        for (int i = 0; i < ratio_of(3'(ratio_code)); i++)
            sum += round_shift(longint'(x) * longint'(det_coeff_pkg::coeff(3'(ratio_code), 6'(i))), 14);
        return longint'(sat20(2 * sum));
    endfunction

    // Levels that put the RMS code on each exponent step, the square root
    // on its rounding tie, and the peak word on its saturation
    function automatic int code_exponent(bit [17:0] x);
        bit [15:0] code;
        code = pcode(square_power(20'(steady_sum(0, x))));
        return int'(code[15:12]);
    endfunction

    function automatic int extreme_levels(int lane);
        bit [17:0] chosen[$];
        int        previous_exponent;
        int        ties;
        longint    previous_x;
        previous_exponent = 0;
        previous_x        = 0;
        ties              = 0;
        chosen = '{18'd0, 18'd1, 18'd2, 18'd3, 18'd5, 18'd6, 18'd262141, 18'd262142, 18'd262143};
        for (longint x = 1; x < 262144; x = x + ((x < 4096) ? 1 : (x >> 10))) begin
            bit [15:0]       code;
            longint unsigned value;
            longint unsigned root;
            code  = pcode(square_power(20'(steady_sum(0, 18'(x)))));
            value = longint'(code[11:0]) << (2 * code[15:12]);
            root  = isqrt(value);
            if (int'(code[15:12]) != previous_exponent) begin
                longint low;
                longint high;
                low  = previous_x;
                high = x;
                while (high - low > 1) begin
                    longint middle;
                    middle = (low + high) / 2;
                    if (code_exponent(18'(middle)) == previous_exponent)
                        low = middle;
                    else
                        high = middle;
                end
                chosen.push_back(18'(low));
                chosen.push_back(18'(high));
                previous_exponent = int'(code[15:12]);
            end else if ((value == root * root + root || value == root * root + root + 1) && value > 0 &&
                         ties < 60 && (x % 2) == lane) begin
                chosen.push_back(18'(x));
                ties++;
            end
            previous_x = x;
        end
        for (int b = 0; b < BINS; b++)
            level[lane][b] = (b < chosen.size()) ? chosen[b] : 18'(random32());
        return ties;
    endfunction

    task automatic test_extremes();
        det_config_t cfg;
        int          ties;
        clear_stimulus();
        ties = extreme_levels(0) + extreme_levels(1);
        $display("NOTE extremes: %0d square-root ties and every power-code exponent step placed on bins", ties);

        // Every k at its largest: the meters follow their inputs in one step
        cfg = make_config(1'b0, 0, 12, 4'hF, 2'b11, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                          32'hFFFF_FFFF, 32'hFFFF_FFFF);
        apply_config(cfg, "extremes k max");
        start_traffic();
        wait_frame(28);
        stop_after(255);
        drain_stream(3000, "extremes k max");

        // Every k at zero: nothing but the peak hold moves
        cfg = make_config(1'b0, 0, 12, 4'hF, 2'b11, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0);
        apply_config(cfg, "extremes k zero");
        start_traffic();
        wait_frame(28);
        stop_after(255);
        drain_stream(3000, "extremes k zero");

        // Peak ties: two equal largest samples in one window, so the first
        // position must set the charge weight
        cfg = make_config(1'b0, 0, 12, 4'hF, 2'b11, 32'hC000_0000, 32'h0800_0000, 32'h4000_0000,
                          32'h4000_0000, 32'h4000_0000);
        clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++) begin
                level[lane][b] = 18'd1000;
                for (int frame = 4; frame < 28; frame++) begin
                    int position;
                    position = (frame + b) % 4;
                    if ((b % 3 == 0 && (position == 1 || position == 3)) ||
                        (b % 3 == 1 && (position == 0 || position == 2)) ||
                        (b % 3 == 2 && position == 2 + lane))
                        pulse_map[pulse_key(lane, frame, b)] = 18'(100000 + 500 * (b % 50) + 7 * ((frame + b) / 4));
                end
            end
        apply_config(cfg, "extremes ties");
        start_traffic();
        wait_frame(28);
        stop_after(255);
        drain_stream(3000, "extremes ties");

        // Record FIFO overflow inside an end phase, in each lane in turn: in
        // frame 12 at R = 4 the bins 3, 7, 11 and so on end their windows and
        // their dwells, so sending only those gives a record on every cycle,
        // and dwell ends are lost. The order is outside the specified one, so
        // the readings of both lanes are unspecified until the next apply,
        // but each packet must still hold every bin once and end by itself.
        cfg = fast_config(1'b0, 0, 12);
        for (int burst_lane = 0; burst_lane < LANES; burst_lane++) begin
            bit [31:0] value;
            apply_config(cfg, "extremes overflow");
            start_traffic();
            wait_frame(12);
            stop_after(2);
            drain_stream(2000, "extremes overflow");
            for (int lane = 0; lane < LANES; lane++) begin
                hyp[lane][0].core_reset();
                lane_unchecked[lane] = 1'b1;
            end
            for (int b = 3; b < BINS; b++)
                for (int lane = 0; lane < LANES; lane++)
                    if (lane != burst_lane)
                        raw_queue[lane].push_back('{bin: 8'(b), sample: 18'(3000 + b)});
                    else if (b % 4 == 3)
                        raw_queue[lane].push_back('{bin: 8'(b), sample: 18'(5000 + 100 * b)});
            for (int frame = 13; frame <= 14; frame++)
                for (int lane = 0; lane < LANES; lane++)
                    for (int b = 0; b < BINS; b++)
                        raw_queue[lane].push_back('{bin: 8'(b), sample: 18'(4000 + 10 * b + lane)});
            wait_core(1200);
            read_status(value);
            if (!value[ST_FIFO_OVERFLOW + burst_lane] || value[ST_FIFO_OVERFLOW + 1 - burst_lane])
                fail("extremes overflow", $sformatf("fifo_overflow bits 0x%0h after a burst on lane %0d alone",
                                                    value[ST_FIFO_OVERFLOW +: 2], burst_lane));
            else
                note("extremes overflow");

            // The lost dwell ends still mark their bins, so both packets
            // close before any apply cuts them
            if (unchecked_count[0] != 0 || unchecked_count[1] != 0)
                fail("extremes overflow", $sformatf("burst on lane %0d: end-phase packets incomplete, %0d and %0d words",
                                                    burst_lane, unchecked_count[0], unchecked_count[1]));
            for (int lane = 0; lane < LANES; lane++)
                unchecked_ends[lane] = 1'b1;
            apply_config(cfg, "extremes overflow");
            expect_sticky_clear("extremes overflow");
            drain_stream(3000, "extremes overflow");
            wait_core(1500);
            if (lane_unchecked[0] || lane_unchecked[1])
                fail("extremes overflow", "the packet cut by the apply never ended with tlast");
            start_traffic();
            wait_frame(16);
            stop_after(255);
            check_status("extremes overflow");
        end

        // Full-scale input at R = 64 in zero span, with peak ties at the
        // last positions of the window
        cfg = make_config(1'b1, 4, 16384, 4'hF, 2'b11, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF,
                          32'hFFFF_FFFF, 32'hFFFF_FFFF);
        clear_stimulus();
        for (int b = 0; b < BINS; b++) begin
            level[0][b] = 18'd262143;
            level[1][b] = 18'd131072;
        end
        zs_bin[0] = 255;
        zs_bin[1] = 64;
        for (int w = 0; w < 300; w++) begin
            pulse_map[pulse_key(1, 64 * w + 62, 64)] = 18'd262143;
            pulse_map[pulse_key(1, 64 * w + 63, 64)] = 18'd262143;
        end
        apply_config(cfg, "extremes full scale");
        start_traffic();
        wait_index(16384 + 64 + 30);
        stop_traffic();
        drain_stream(2000, "extremes full scale");
    endtask

    // -------------------------------------------------------------------------
    // Run: boundary
    // -------------------------------------------------------------------------
    task automatic test_boundary();
        det_config_t cfg;
        cfg = fast_config(1'b0, 0, 12);
        clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++)
                level[lane][b] = 18'(500 + b);

        // Pulses in the frames around each end phase (11 to 14, 23 to 26)
        // and in the first window of the next dwell, each of its own size
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++) begin
                int frame;
                frame = 9 + (b + lane) % 8;
                pulse_map[pulse_key(lane, frame, b)] = 18'(20000 + 300 * frame + b);
                frame = 21 + (b * 7 + lane) % 9;
                pulse_map[pulse_key(lane, frame, b)] = 18'(60000 + 300 * frame + b);
            end
        apply_config(cfg, "boundary");
        start_traffic();
        wait_frame(40);
        stop_after(255);
        drain_stream(3000, "boundary");

        // Dwell of exactly three windows at R = 64
        cfg = fast_config(1'b0, 4, 192);
        clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++) begin
                level[lane][b] = 18'(1000 + 37 * b);
                pulse_map[pulse_key(lane, 190 + (b % 5), b)] = 18'(150000 + b);
                pulse_map[pulse_key(lane, 192 + (b % 64), b)] = 18'(90000 + 11 * b);
            end
        noise_amp = 4000;
        apply_config(cfg, "boundary r64");
        start_traffic();
        wait_frame(256);
        stop_after(50);
        drain_stream(3000, "boundary r64");
        write_config(cfg, "boundary r64");
        request_apply("boundary r64");
        wait_apply_done("boundary r64");
        model_apply(cfg);
        drain_stream(3000, "boundary r64");
    endtask

    // -------------------------------------------------------------------------
    // Run: ring
    // -------------------------------------------------------------------------
    task automatic ring_pass(bit [7:0] bytes[$], string what, bit data_care);
        bit [7:0] got[$];
        bit       got_valid[$];
        bit [7:0] care[$];
        for (int i = 0; i < bytes.size(); i++)
            care.push_back((data_care || i < 2 || i == 6) ? 8'hFF : 8'h00);
        ring_raw(bytes, 1, got, got_valid);
        compare_ring(what, got, got_valid, bytes, care);
    endtask

    task automatic test_ring();
        bit [31:0] value;
        bit        refused;
        bit [7:0]  bytes[$];
        bit [7:0]  got[$];
        bit        got_valid[$];
        bit [31:0] data;
        bit [7:0]  unused[6];

        unused = '{8'h0A, 8'h0B, 8'h10, 8'h3F, 8'h80, 8'hFF};

        // Reads of every register after reset
        read_expect(ADDR_ID,          ID_VALUE,       "ring read");
        read_expect(ADDR_CTRL,        CTRL_RESET,     "ring read");
        read_expect(ADDR_DWELL,       DWELL_RESET,    "ring read");
        read_expect(ADDR_K_CHARGE,    K_CHARGE_RESET, "ring read");
        read_expect(ADDR_K_DISCHARGE, K_DISCH_RESET,  "ring read");
        read_expect(ADDR_K_QP_METER,  K_METER_RESET,  "ring read");
        read_expect(ADDR_K_AVG,       K_METER_RESET,  "ring read");
        read_expect(ADDR_K_RMS,       K_METER_RESET,  "ring read");
        check_status("ring read");
        read_expect(ADDR_APPLY, 32'd0, "ring read");
        foreach (unused[i]) begin
            bit [7:0] address;
            address = unused[i];
            ring_read(address, value, refused);
            if (value != 0 || !refused)
                fail("ring read", $sformatf("unused 0x%02h read 0x%08h refused %0d", address, value, refused));
            else
                note("ring read");
        end

        // Writes and read-back, unused bits reading zero
        write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0, "ring write");
        read_expect(ADDR_CTRL, 32'h0000_07F7, "ring write");
        write_expect(ADDR_DWELL, 32'hFFFF_FFFF, 1'b0, "ring write");
        read_expect(ADDR_DWELL, 32'h00FF_FFFF, "ring write");
        for (int address = ADDR_K_CHARGE; address <= ADDR_K_RMS; address++) begin
            data = random32();
            write_expect(8'(address), data, 1'b0, "ring write");
            read_expect(8'(address), data, "ring write");
        end

        // Refusals and write-one-to-clear
        write_expect(ADDR_ID, 32'h1234_5678, 1'b1, "ring refuse");
        read_expect(ADDR_ID, ID_VALUE, "ring refuse");
        read_status(value);
        if (!value[ST_WRITE_REFUSED])
            fail("ring refuse", "write_refused not set after a refused write");
        write_expect(ADDR_STATUS, 32'hFFFF_FFFB, 1'b0, "ring refuse");
        read_status(value);
        if (!value[ST_WRITE_REFUSED])
            fail("ring refuse", "write_refused cleared by a write of zero to its bit");
        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "ring refuse");
        read_status(value);
        if (value[ST_WRITE_REFUSED])
            fail("ring refuse", "write_refused not cleared");
        write_expect(8'h0C, 32'h0000_0001, 1'b1, "ring refuse");
        write_expect(8'hF0, 32'h0000_0001, 1'b1, "ring refuse");
        write_expect(ADDR_APPLY, 32'd1, 1'b1, "ring refuse");
        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "ring refuse");
        write_config(cispr_config(1'b0, 2, 64), "ring write");

        // Packets of other nodes and other operations pass unchanged
        for (int i = 0; i < 24; i++) begin
            bit [7:0] header;
            header = 8'(random32());
            if (header[5:0] == RING_NODE[5:0] && (header[7:6] == OP_WRITE || header[7:6] == OP_READ))
                header[5:0] = 6'h02 + 6'(i % 40);
            bytes = '{header, 8'(random32()), 8'(random32()), 8'(random32()), 8'(random32()), 8'(random32()),
                      8'(random32() & 32'hFC)};
            ring_pass(bytes, $sformatf("foreign packet 0x%02h", header), 1'b1);
        end
        bytes = '{8'h01, ADDR_DWELL, 8'h00, 8'h00, 8'h00, 8'h30, 8'h00};
        ring_pass(bytes, "op 00", 1'b1);
        bytes = '{8'hC1, ADDR_DWELL, 8'h00, 8'h00, 8'h00, 8'h30, 8'h00};
        ring_pass(bytes, "op 11", 1'b1);

        // A write that another node already answered is not taken
        bytes = '{8'h41, ADDR_DWELL, 8'h00, 8'h00, 8'h00, 8'h31, 8'h01};
        ring_pass(bytes, "write with done set", 1'b1);
        bytes = '{8'h81, ADDR_DWELL, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
        ring_raw(bytes, 1, got, got_valid);
        compare_ring("read with done set", got, got_valid, '{8'h81, ADDR_DWELL, 8'h00, 8'h00, 8'h00, 8'h40, 8'h01},
                     '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF});
        read_expect(ADDR_DWELL, 32'd64, "ring pass");

        // Runs shorter or longer than seven bytes are not acted on. The node
        // sends their first seven bytes as it would those of a packet, since
        // it cannot know the length in time, and passes the rest unchanged.
        for (int length = 1; length <= 11; length++) begin
            if (length == 7)
                continue;
            for (int kind = 0; kind < 3; kind++) begin
                bit [7:0] want[$];
                bytes.delete();
                bytes.push_back(kind == 0 ? 8'h41 : kind == 1 ? 8'h81 : 8'h45);
                bytes.push_back(ADDR_DWELL);
                bytes.push_back(8'h00);
                bytes.push_back(8'h00);
                bytes.push_back(8'h02);
                bytes.push_back(8'h22);
                bytes.push_back(8'h00);
                for (int i = 7; i < length; i++)
                    bytes.push_back(8'(random32() & 32'h3F));
                while (bytes.size() > length)
                    void'(bytes.pop_back());
                want = bytes;
                if (kind == 1)
                    for (int i = 2; i <= 5 && i < length; i++)
                        want[i] = (i == 5) ? 8'h40 : 8'h00;
                if (kind != 2 && length > 6)
                    want[6] = 8'h01;
                ring_raw(bytes, 2, got, got_valid);
                if (got.size() != bytes.size())
                    fail("ring malformed", $sformatf("run of %0d: %0d bytes came out", length, got.size()));
                else
                    for (int i = 0; i < bytes.size(); i++)
                        if (!got_valid[i] || got[i] != want[i])
                            fail("ring malformed", $sformatf("run of %0d with header 0x%02h: byte %0d is 0x%02h, expected 0x%02h",
                                                             length, bytes[0], i, got[i], want[i]));
                        else
                            note("ring malformed");
            end
            read_expect(ADDR_DWELL, 32'd64, "ring malformed");
        end
        read_status(value);
        if (value[ST_WRITE_REFUSED])
            fail("ring malformed", "a malformed run set write_refused");

        // Back-to-back packets with a single idle cycle between them
        for (int i = 0; i < 8; i++) begin
            data = 32'(64 + i);
            write_expect(ADDR_DWELL, data, 1'b0, "ring back-to-back");
            read_expect(ADDR_DWELL, data, "ring back-to-back");
        end

        // Writes are refused while an apply is pending, the apply runs, and
        // the core takes the new configuration
        write_config(fast_config(1'b1, 0, 1024), "ring apply");
        request_apply("ring apply");
        write_expect(ADDR_DWELL, 32'd2048, 1'b1, "ring apply");
        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "ring apply");
        read_expect(ADDR_DWELL, 32'd1024, "ring apply");
        wait_apply_done("ring apply");
        model_apply(fast_config(1'b1, 0, 1024));
        restart_traffic_position();
        clear_stimulus();
        noise_amp = 70000;
        zs_bin[0] = 42;
        zs_bin[1] = 43;
        start_traffic();
        wait_index(2 * 1024 + 100);
        stop_traffic();
        drain_stream(2000, "ring apply");
    endtask

    // -------------------------------------------------------------------------
    // Run: overload
    // -------------------------------------------------------------------------
    // One sample on one lane through the models, set up at a rising core_clk
    // edge. Returns the next rising edge, at which the lane port presents it.
    task automatic single_sample(int lane, bit [17:0] x, output realtime port_edge);
        int     bin;
        longint position;
        bin      = cur_cfg.zero_span ? zs_bin[lane] : tx_bin[lane];
        position = cur_cfg.zero_span ? tx_index[lane] : tx_frame[lane];
        pulse_map[pulse_key(lane, position, bin)] = x;
        stop_after_index[lane] = tx_index[lane] + 1;
        traffic_on[lane]       = 1'b1;
        port_edge              = $realtime + core_period;
    endtask

    task automatic test_overload();
        det_config_t cfg;
        det_config_t sweep_cfg;
        det_config_t span_cfg;
        bit [31:0]   value;
        realtime     port_edge;
        realtime     change_ns;
        realtime     address_ns;
        realtime     earliest;
        realtime     latest;

        sweep_cfg = fast_config(1'b0, 0, 12);
        span_cfg  = fast_config(1'b1, 0, 1024);
        clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++)
                level[lane][b] = 18'(1000 + 40 * b);
        zs_bin[0] = 21;
        zs_bin[1] = 200;

        // A full-scale sample in one lane sets that lane's bit alone. The
        // other lane takes 262,142 counts at the same place.
        for (int zero_span = 0; zero_span < 2; zero_span++)
            for (int lane = 0; lane < LANES; lane++) begin
                string mode;
                cfg  = zero_span ? span_cfg : sweep_cfg;
                mode = cfg.zero_span ? "zero span" : "sweep";
                apply_config(cfg, "overload lane");
                expect_overload(2'b00, "overload lane", "after the apply");
                pulse_map.delete();
                if (zero_span) begin
                    pulse_map[pulse_key(lane, 300, zs_bin[lane])]         = FULL_SCALE;
                    pulse_map[pulse_key(1 - lane, 300, zs_bin[1 - lane])] = FULL_SCALE - 1;
                    start_traffic();
                    wait_index(700);
                    stop_traffic();
                end else begin
                    pulse_map[pulse_key(lane, 5, 77)]     = FULL_SCALE;
                    pulse_map[pulse_key(1 - lane, 5, 77)] = FULL_SCALE - 1;
                    start_traffic();
                    wait_frame(8);
                    stop_after(255);
                end
                expect_overload(2'b01 << lane, "overload lane", $sformatf("full scale on lane %0d in %s", lane, mode));
                check_status("overload lane");
            end
        pulse_map.delete();

        // 262,142 counts on both lanes for 300 samples
        apply_config(span_cfg, "overload below");
        burst_first = 100;
        burst_last  = 399;
        burst_level = FULL_SCALE - 1;
        start_traffic();
        wait_index(600);
        stop_traffic();
        clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++)
                level[lane][b] = 18'(1000 + 40 * b);
        expect_overload(2'b00, "overload below", "262,142 counts on both lanes");
        check_status("overload below");

        // Full scale on a disabled lane, while the enabled lane takes levels
        for (int lane = 0; lane < LANES; lane++) begin
            cfg = span_cfg;
            cfg.lane_enable = 2'b10 >> lane;
            apply_config(cfg, "overload disabled");
            pulse_map.delete();
            for (int i = 0; i < 50; i++)
                pulse_map[pulse_key(lane, 100 + 3 * i, zs_bin[lane])] = FULL_SCALE;
            start_traffic();
            wait_index(400);
            stop_traffic();
            expect_overload(2'b00, "overload disabled", $sformatf("full scale on disabled lane %0d", lane));
            check_status("overload disabled");
        end
        pulse_map.delete();

        // Full-scale samples of bin 7 in sweep, before the lanes start,
        // through a whole apply and after it. Every one is dropped, so the
        // dropped bits are set and the overload bits are not.
        apply_config(sweep_cfg, "overload dropped");
        for (int lane = 0; lane < LANES; lane++)
            for (int i = 0; i < 4000; i++)
                raw_queue[lane].push_back('{bin: 8'd7, sample: FULL_SCALE});
        wait_core(200);
        write_config(sweep_cfg, "overload dropped");
        request_apply("overload dropped");
        wait_apply_done("overload dropped");
        model_apply(sweep_cfg);
        restart_traffic_position();
        if (raw_queue[0].size() == 0 || raw_queue[1].size() == 0)
            fail("overload dropped", "the dropped samples ran out before the apply completed");
        while (raw_queue[0].size() > 0 || raw_queue[1].size() > 0)
            @(negedge core_clk);
        wait_core(20);
        read_status(value);
        if (value[ST_OVERLOAD +: 2] != 2'b00 || value[ST_DROPPED +: 2] != 2'b11)
            fail("overload dropped", $sformatf("overload bits %b and dropped bits %b after dropped full-scale samples, expected 00 and 11",
                                               value[ST_OVERLOAD +: 2], value[ST_DROPPED +: 2]));
        else
            note("overload dropped");

        // The models never saw the raw samples, so their dropped bits are
        // set here to match the clear sweep's
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                hyp[lane][h].dropped = 1'b1;
        check_status("overload dropped");

        // Both bits set and cleared by ones written to STATUS (version 1.2),
        // set again, kept through a ring reset, and cleared by an apply
        apply_config(span_cfg, "overload clear");
        pulse_map[pulse_key(0, 50, zs_bin[0])] = FULL_SCALE;
        pulse_map[pulse_key(1, 60, zs_bin[1])] = FULL_SCALE;
        start_traffic();
        wait_index(200);
        stop_traffic();
        expect_overload(2'b11, "overload clear", "full scale on both lanes");
        write_status_clear(32'hFFFF_FFFF, "overload clear");
        expect_overload(2'b00, "overload clear", "after ones written to STATUS");
        pulse_map[pulse_key(0, 300, zs_bin[0])] = FULL_SCALE;
        pulse_map[pulse_key(1, 310, zs_bin[1])] = FULL_SCALE;
        start_traffic();
        wait_index(400);
        stop_traffic();
        expect_overload(2'b11, "overload clear", "full scale on both lanes again");
        @(posedge ring_clk);
        #(1.0);
        ring_reset_pulse(4);
        wait_core(100);
        expect_overload(2'b11, "overload clear", "after a ring reset");
        check_status("overload clear");
        apply_config(span_cfg, "overload clear");
        expect_overload(2'b00, "overload clear", "after an apply");
        check_status("overload clear");

        // Both bits set again, and cleared by a core reset. The registers
        // hold an invalid dwell, so that no apply follows the reset until
        // APPLY is written, and only the reset can clear the bits.
        start_traffic();
        wait_index(200);
        stop_traffic();
        expect_overload(2'b11, "overload core reset", "full scale on both lanes");
        write_expect(ADDR_DWELL, 32'd5, 1'b0, "overload core reset");
        @(posedge core_clk);
        #(1.0);
        core_reset_pulse(4);
        expect_overload(2'b00, "overload core reset", "first read after the core reset");
        wait_core(300);
        read_status(value);
        if (value[ST_CORE_CONFIGURED] || value[ST_OVERLOAD +: 2] != 2'b00)
            fail("overload core reset", $sformatf("STATUS 0x%03h with no configuration after the core reset", value[11:0]));
        else
            note("overload core reset");
        write_expect(ADDR_DWELL, {8'd0, span_cfg.dwell}, 1'b0, "overload core reset");
        request_apply("overload core reset");
        wait_apply_done("overload core reset");
        wait_core(300);
        model_apply(span_cfg);
        restart_traffic_position();
        check_status("overload core reset");
        pulse_map.delete();

        // A ring reset that cancels an apply keeps both bits. Two frames of
        // full-scale samples set them, and the flush of the apply then waits
        // for the stalled stream until the ring reset withdraws the request.
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++)
                level[lane][b] = FULL_SCALE;
        apply_config(sweep_cfg, "overload apply reset");
        start_traffic();
        wait_frame(1);
        stop_after(255);
        read_expect(ADDR_STATUS, 32'h0000_0C08, "overload apply reset");
        ready_hold_low = 1'b1;
        request_apply("overload apply reset");
        wait_core(300);
        read_expect(ADDR_STATUS, 32'h0000_0C0B, "overload apply reset");
        @(posedge ring_clk);
        #(1.0);
        ring_reset_pulse(4);
        model_restart();
        ready_hold_low = 1'b0;
        wait_core(3000);
        read_expect(ADDR_STATUS, 32'h0000_0C08, "overload apply reset");
        drain_stream(1000, "overload apply reset");
        check_status("overload apply reset");
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++)
                level[lane][b] = 18'(1000 + 40 * b);

        // Latency: a read whose address byte is taken at the third rising
        // ring_clk edge after the core's bit changes shows the bit. The core's
        // bit changes two core_clk cycles after the edge at which the port
        // presents the sample. The sample is set up 0 to 15 core_clk cycles
        // after a ring_clk edge, which covers every phase of the two clocks.
        earliest = 1.0e9;
        latest   = 0.0;
        for (int delay = 0; delay < 16; delay++) begin
            apply_config(span_cfg, "overload latency");
            for (int lane = 0; lane < LANES; lane++) begin
                @(posedge ring_clk);
                repeat (delay + 1) @(posedge core_clk);
                single_sample(lane, FULL_SCALE, port_edge);
                change_ns = port_edge + 2.0 * core_period;
                read_status_after(change_ns, value, address_ns);
                if (address_ns - change_ns > 3.0 * RING_PERIOD)
                    fail("bench", $sformatf("timed read taken %0.3f ns after the change", address_ns - change_ns));
                if (address_ns - change_ns < earliest)
                    earliest = address_ns - change_ns;
                if (address_ns - change_ns > latest)
                    latest = address_ns - change_ns;
                if (value[ST_OVERLOAD +: 2] != (lane == 0 ? 2'b01 : 2'b11))
                    fail("overload latency", $sformatf("lane %0d, delay %0d: overload bits %b in a read taken %0.3f ns after the core's bit changed",
                                                       lane, delay, value[ST_OVERLOAD +: 2], address_ns - change_ns));
                else
                    note("overload latency");
            end
            check_status("overload latency");
        end
        $display("NOTE overload latency: 32 reads taken %0.3f to %0.3f ns after the core's bit changed", earliest, latest);
        read_expect(ADDR_ID, ID_VALUE, "overload");
    endtask

    // -------------------------------------------------------------------------
    // Run: clear
    // -------------------------------------------------------------------------
    localparam bit [11:0] CORE_STICKY = 12'hFF0;
    localparam longint    RING_PS     = 20000;
    localparam int        APPLY_CAPTURE = 1045;
    localparam int        APPLY_DELAYS  = 9;

    longint core_rise_ps;
    longint ring_rise_ps;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0 + 0.5);
    endfunction

    always @(posedge core_clk)
        core_rise_ps = now_ps();

    always @(posedge ring_clk)
        ring_rise_ps = now_ps();

    // Each half period is rounded to the 1 ps precision
    function automatic longint core_period_ps();
        return 2 * longint'(core_period * 500.0);
    endfunction

    // First rising core_clk edge after the given time
    function automatic longint core_edge_after(longint at_ps);
        longint period;
        period = core_period_ps();
        return core_rise_ps + ((at_ps - core_rise_ps) / period + 1) * period;
    endfunction

    // An instant on a ring_clk edge would race the edge and the ring
    // monitor, so it is moved 1 ps later. Offsets from core edges land on
    // such instants at some core periods.
    task automatic wait_until_ps(longint at_ps);
        if ((at_ps - ring_rise_ps) % (RING_PS / 2) == 0)
            at_ps++;
        if (at_ps <= now_ps())
            fail("bench", $sformatf("asked to wait for %0d ps at %0d ps", at_ps, now_ps()));
        else
            #(real'(at_ps - now_ps()) / 1000.0);
    endtask

    task automatic wait_ring_idle();
        #(1.0);
        wait (!ring_op_busy);
        while (ring_tx.size() > 0)
            @(negedge ring_clk);
    endtask

    // Starts a write in the background and returns the rising ring_clk
    // edge of its commit, the idle cycle after the status byte
    task automatic start_write(bit [7:0] address, bit [31:0] data, string group, output longint commit_ps);
        wait_ring_idle();
        @(posedge ring_clk);
        commit_ps     = now_ps() + 9 * RING_PS;
        ring_align_ns = $realtime + 5.0;
        fork
            write_expect(address, data, 1'b0, group);
        join_none
        #(1.0);
    endtask

    task automatic start_status_write(bit [31:0] data, string group, output longint commit_ps);
        start_write(ADDR_STATUS, data, group, commit_ps);
    endtask

    // First ring cycle after the done byte of a clear write in which a read's
    // address byte finds the bits clear. The core takes up to four core_clk
    // cycles from the commit edge to its status register, and the ring
    // synchronizer two ring_clk edges more, so the cycle grows with the core
    // period. Below 10 ns it is cycle 4.
    function automatic int clear_read_cycle();
        int cycle;
        cycle = int'(4 * core_period_ps() / RING_PS) + 3;
        return cycle < 4 ? 4 : cycle;
    endfunction

    // A STATUS write, after which the next packet is timed so that its
    // address byte arrives at the first cycle in which the cleared bits
    // read clear
    task automatic write_status_clear(bit [31:0] data, string group);
        longint commit_ps;
        start_status_write(data, group, commit_ps);
        wait_ring_idle();
        ring_align_ns = real'(commit_ps + (clear_read_cycle() - 2) * RING_PS - 15000) / 1000.0;
    endtask

    // Ring cycles from an apply request to the first clear write of the
    // sweep. The capture comes about 1,045 core cycles after the request and
    // a clear pulse about eight ring cycles after its write starts. The first
    // write is four steps early, so that the sweep crosses the capture at
    // any core period.
    function automatic int apply_first();
        return int'((APPLY_CAPTURE * core_period_ps() + RING_PS / 2) / RING_PS) - 12;
    endfunction

    // The edge at which the lanes take the clear pulse of a write that
    // commits at commit_ps: two core_clk stages, then the edge flop
    function automatic longint clear_edge(longint commit_ps);
        return core_edge_after(commit_ps) + 2 * core_period_ps();
    endfunction

    // An event that reaches a lane's status flop at the given edge. A sample
    // is transferred at the edge before it: full scale and taken
    // (overload, zero span), or outside the input order and ignored (dropped,
    // sweep before bin 0). The models are set by the caller.
    task automatic event_at(int lane, int bit_index, longint edge_ps);
        realtime port_edge;
        wait_until_ps(edge_ps - 2 * core_period_ps() + 100);
        if (bit_index == ST_OVERLOAD)
            single_sample(lane, FULL_SCALE, port_edge);
        else
            raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
    endtask

    function automatic void model_status_set(int bit_index, bit [1:0] lanes);
        for (int lane = 0; lane < LANES; lane++)
            for (int h = 0; h < hyp[lane].size(); h++)
                case (bit_index)
                    ST_FIFO_OVERFLOW: hyp[lane][h].fifo_overflow = lanes[lane];
                    ST_OVERLAP:       hyp[lane][h].overlap       = lanes[lane];
                    ST_DROPPED:       hyp[lane][h].dropped       = lanes[lane];
                    default:          hyp[lane][h].overload      = lanes[lane];
                endcase
    endfunction

    task automatic expect_sticky(bit [11:0] want, bit [11:0] care, string group, string step);
        bit [31:0] value;
        read_status(value);
        if ((value[11:0] & care) != (want & care))
            fail(group, $sformatf("%s: STATUS 0x%03h, expected 0x%03h under mask 0x%03h", step, value[11:0],
                                  want & care, care));
        else
            note(group);
    endtask

    // A STATUS write, and after the given idle cycles a STATUS read, sent as
    // one sequence. Returns the read value and the time from the commit
    // edge of the write to the next rising core_clk edge.
    task automatic write_then_read(bit [31:0] data, int idle, output bit [31:0] value, output longint phase_ps);
        bit [7:0] write_bytes[7];
        bit [7:0] want[7];
        longint   status_ps;
        int       seen;
        int       waited;
        write_bytes = '{{OP_WRITE, RING_NODE[5:0]}, ADDR_STATUS, data[31:24], data[23:16], data[15:8], data[7:0],
                        8'h00};
        ring_model.respond(write_bytes, 32'd0, want);
        ring_model.status_cleared = 1'b0;
        wait_ring_idle();
        @(negedge ring_clk);
        ring_rx_data.delete();
        ring_rx_valid.delete();
        for (int i = 0; i < 7; i++)
            ring_tx.push_back('{valid: 1'b1, data: write_bytes[i]});
        for (int i = 0; i < idle; i++)
            ring_tx.push_back('{valid: 1'b0, data: 8'h00});
        ring_tx.push_back('{valid: 1'b1, data: {OP_READ, RING_NODE[5:0]}});
        ring_tx.push_back('{valid: 1'b1, data: ADDR_STATUS});
        for (int i = 0; i < 5; i++)
            ring_tx.push_back('{valid: 1'b1, data: 8'h00});
        ring_tx.push_back('{valid: 1'b0, data: 8'h00});

        // The seventh rising edge with a valid byte takes the status byte
        seen = 0;
        while (seen < 7) begin
            @(posedge ring_clk);
            if (ring_in_valid === 1'b1)
                seen++;
        end
        status_ps = now_ps();
        phase_ps  = core_edge_after(status_ps + RING_PS) - (status_ps + RING_PS);
        waited = 0;
        while ((ring_rx_data.size() < 14 || ring_tx.size() > 0) && waited < 64) begin
            @(negedge ring_clk);
            waited++;
        end
        ring_packets += 2;
        value = '0;
        if (ring_rx_data.size() != 14) begin
            fail("clear read", $sformatf("%0d bytes came back from a write and a read", ring_rx_data.size()));
        end else begin
            if (ring_rx_data[6] != 8'h01 || ring_rx_data[13] != 8'h01)
                fail("clear read", $sformatf("status bytes 0x%02h and 0x%02h", ring_rx_data[6], ring_rx_data[13]));
            value = {ring_rx_data[9], ring_rx_data[10], ring_rx_data[11], ring_rx_data[12]};
        end
        model_status_write(data[11:0]);
    endtask

    task automatic test_clear();
        det_config_t sweep_cfg;
        det_config_t span_cfg;
        bit [31:0]   value;
        bit [11:0]   set_bits;
        longint      commit_ps;
        longint      pulse_ps;
        longint      phase_ps;
        int          first_clear;
        int          read_set[int];
        int          read_clear[int];
        string       outcomes;

        sweep_cfg = fast_config(1'b0, 0, 12);
        span_cfg  = fast_config(1'b1, 0, 1024);
        clear_stimulus();
        for (int lane = 0; lane < LANES; lane++)
            for (int b = 0; b < BINS; b++)
                level[lane][b] = 18'(1000 + 40 * b);
        zs_bin[0] = 33;
        zs_bin[1] = 190;
        read_expect(ADDR_ID, ID_VALUE, "clear id");

        // Every sticky bit set by its own event. Dropped: a sample of bin 7
        // before the sweep starts. Overload: a full-scale sample. Overlap: a
        // stall longer than a dwell. FIFO overflow last, by a burst outside
        // the input order, after which only the packet structure is checked.
        apply_config(sweep_cfg, "clear events");
        for (int lane = 0; lane < LANES; lane++)
            raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
        wait_core(20);
        model_status_set(ST_DROPPED, 2'b11);
        pulse_map[pulse_key(0, 1, 77)]  = FULL_SCALE;
        pulse_map[pulse_key(1, 1, 140)] = FULL_SCALE;
        start_traffic();
        wait_frame(2);
        stall_begin();
        wait_frame(15);
        stop_after(255);
        stall_release();
        drain_stream(4000, "clear events");
        stall_end_settled();
        check_status("clear events");
        expect_sticky(12'h3C0 | 12'hC00, 12'hFC0, "clear events", "dropped, overload and overlap set");
        pulse_map.delete();
        start_traffic();
        wait_frame(16);
        stop_after(2);
        drain_stream(2000, "clear events");
        for (int lane = 0; lane < LANES; lane++) begin
            hyp[lane][0].core_reset();
            lane_unchecked[lane] = 1'b1;
            for (int b = 3; b < BINS; b++)
                if (b % 4 == 3)
                    raw_queue[lane].push_back('{bin: 8'(b), sample: 18'(5000 + 100 * b)});
            for (int frame = 17; frame <= 18; frame++)
                for (int b = 0; b < BINS; b++)
                    raw_queue[lane].push_back('{bin: 8'(b), sample: 18'(4000 + 10 * b + lane)});
        end
        wait_core(1200);
        if (unchecked_count[0] != 0 || unchecked_count[1] != 0)
            fail("clear events", $sformatf("packets incomplete after the burst, %0d and %0d words",
                                           unchecked_count[0], unchecked_count[1]));
        for (int index = ST_FIFO_OVERFLOW; index <= ST_OVERLOAD; index += 2)
            model_status_set(index, 2'b11);
        expect_sticky(CORE_STICKY, CORE_STICKY, "clear events", "every sticky bit set");
        check_status("clear events");

        // Each bit cleared alone by its own data bit, from bit 4 up. A
        // write of zeros and the level bits change none of them.
        write_expect(ADDR_STATUS, 32'h0000_0000, 1'b0, "clear none");
        expect_sticky(CORE_STICKY, CORE_STICKY, "clear none", "after a write of zeros");
        write_expect(ADDR_STATUS, 32'hFFFF_F00B, 1'b0, "clear none");
        read_status(value);
        if (value[11:0] != 12'hFF8)
            fail("clear none", $sformatf("STATUS 0x%03h after a write of 0xFFFF_F00B, expected 0xFF8", value[11:0]));
        else
            note("clear none");
        set_bits = CORE_STICKY;
        for (int index = 4; index < 12; index++) begin
            write_status_clear(32'h1 << index, "clear each");
            set_bits[index] = 1'b0;
            expect_sticky(set_bits, CORE_STICKY, "clear each", $sformatf("after a write of bit %0d", index));
        end
        check_status("clear each");

        // write_refused as in version 1.1, whatever bits 4 to 11 hold
        write_expect(ADDR_ID, 32'd0, 1'b1, "clear refused");
        write_expect(ADDR_STATUS, 32'h0000_0FF0, 1'b0, "clear refused");
        read_status(value);
        if (!value[ST_WRITE_REFUSED])
            fail("clear refused", "write_refused cleared by a write of bits 4 to 11");
        else
            note("clear refused");
        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "clear refused");
        read_status(value);
        if (value[ST_WRITE_REFUSED] || !value[ST_CORE_CONFIGURED] || value[ST_APPLY_PENDING] || value[ST_READOUT_BUSY])
            fail("clear refused", $sformatf("STATUS 0x%03h after a write of bit 2", value[11:0]));
        else
            note("clear refused");
        read_expect(ADDR_ID, ID_VALUE, "clear id");

        // The burst leaves the lanes checked again after the apply
        for (int lane = 0; lane < LANES; lane++)
            unchecked_ends[lane] = 1'b1;
        apply_config(span_cfg, "clear pulse");
        drain_stream(3000, "clear pulse");
        wait_core(1500);
        if (lane_unchecked[0] || lane_unchecked[1])
            fail("clear pulse", "the packet cut by the apply never ended with tlast");

        // An overload event one core cycle before the clear pulse is lost,
        // one in the pulse's cycle or after it sets the bit
        for (int lane = 0; lane < LANES; lane++)
            for (int offset = -1; offset <= 1; offset++)
                for (int repeat_phase = 0; repeat_phase < 2; repeat_phase++) begin
                    bit want;
                    want = offset >= 0;
                    wait_core(3 + repeat_phase);
                    start_status_write(32'h0000_0400 << lane, "clear pulse", commit_ps);
                    pulse_ps = clear_edge(commit_ps);
                    event_at(lane, ST_OVERLOAD, pulse_ps + offset * core_period_ps());
                    wait_ring_idle();
                    wait_core(20);
                    read_status(value);
                    if (value[ST_OVERLOAD + lane] != want || value[ST_OVERLOAD + 1 - lane])
                        fail("clear pulse", $sformatf("lane %0d, event %0d cycles from the clear pulse: overload bits %b, expected %b",
                                                      lane, offset, value[ST_OVERLOAD +: 2], 2'(want) << lane));
                    else
                        note("clear pulse");
                    model_status_set(ST_OVERLOAD, 2'(want) << lane);
                    if (want)
                        write_status_clear(32'h0000_0400 << lane, "clear pulse");
                end
        check_status("clear pulse");

        // A read at each ring cycle after the done byte of a clear write, up
        // to the first in which the bits must read clear
        first_clear = clear_read_cycle();
        for (int cycle = 2; cycle < first_clear; cycle++) begin
            read_set[cycle]   = 0;
            read_clear[cycle] = 0;
        end
        outcomes = "";
        for (int trial = 0; trial < 8; trial++)
            for (int cycle = 2; cycle <= first_clear; cycle++) begin
                realtime port_edge;
                wait_core(1 + trial);
                single_sample(0, FULL_SCALE, port_edge);
                single_sample(1, FULL_SCALE, port_edge);
                wait_core(12);
                write_then_read(32'h0000_0C00, cycle - 1, value, phase_ps);
                if (cycle == first_clear) begin
                    if (value[ST_OVERLOAD +: 2] != 2'b00)
                        fail("clear read", $sformatf("read %0d cycles after the done byte: overload bits %b, phase %0d ps",
                                                     cycle, value[ST_OVERLOAD +: 2], phase_ps));
                    else
                        note("clear read");
                end else begin
                    if (value[ST_OVERLOAD +: 2] != 2'b00 && value[ST_OVERLOAD +: 2] != 2'b11)
                        fail("clear read", $sformatf("read %0d cycles after the done byte: overload bits %b, lanes differ",
                                                     cycle, value[ST_OVERLOAD +: 2]));
                    else
                        note("clear read");
                    read_set[cycle]   += value[ST_OVERLOAD];
                    read_clear[cycle] += !value[ST_OVERLOAD];
                    if (cycle == 3)
                        outcomes = {outcomes, $sformatf(" %0d:%0d", phase_ps, value[ST_OVERLOAD])};
                end
                check_status("clear read");
            end
        foreach (read_set[cycle])
            $display("NOTE clear read: cycle %0d after the done byte %0d set, %0d clear", cycle, read_set[cycle],
                     read_clear[cycle]);
        $display("NOTE clear read: cycle %0d clear at a core period of %0d ps", first_clear, core_period_ps());
        $display("NOTE clear read, cycle 3 by core edge after the commit (ps:bit):%s", outcomes);

        // A clear write while an apply runs. The apply cuts a sweep packet,
        // whose 256 readouts hold its capture for about 1,000 cycles, and
        // the clear of overload 0 alone lands at ring cycles around it. A
        // ring cycle moves the clear by more than three core cycles, so the
        // sweep runs twice with the request at other core phases.
        for (int pass = 1; pass <= 2; pass++)
            for (int delay = 0; delay < APPLY_DELAYS; delay++) begin
                apply_config(sweep_cfg, "clear apply");
                pulse_map[pulse_key(0, 0, 9)]  = FULL_SCALE;
                pulse_map[pulse_key(1, 0, 10)] = FULL_SCALE;
                start_traffic();
                wait_frame(1);
                stop_after(255);
                pulse_map.delete();
                expect_sticky(12'hC00, 12'hC00, "clear apply", "overload set before the apply");
                wait_core(pass * delay);
                request_apply("clear apply");
                repeat (apply_first() + delay)
                    @(posedge ring_clk);
                write_expect(ADDR_STATUS, 32'h0000_0400, 1'b0, "clear apply");
                wait_apply_done("clear apply");
                model_apply(sweep_cfg);
                restart_traffic_position();
                expect_sticky(12'h000, 12'hC00, "clear apply", $sformatf("clear write %0d ring cycles into the apply",
                                                                          apply_first() + delay));
            end
        check_status("clear apply");

        // Core reset alone after an odd and an even number of clear writes,
        // with a dropped sample taken in each core cycle from the second
        // after the reset leaves the core. DWELL is invalid, so that no apply
        // follows the reset and clears the bits.
        apply_config(sweep_cfg, "clear core reset");
        write_expect(ADDR_DWELL, 32'd5, 1'b0, "clear core reset");
        for (int writes = 1; writes <= 4; writes++)
            for (int delay = 2; delay <= 5; delay++) begin
                longint release_ps;
                for (int i = 0; i < writes; i++)
                    write_expect(ADDR_STATUS, 32'h0000_0300, 1'b0, "clear core reset");
                wait_core(10);
                @(posedge core_clk);
                #(1.0);
                core_reset_pulse(4);
                release_ps = core_edge_after(now_ps()) + core_period_ps();
                event_at(0, ST_DROPPED, release_ps + delay * core_period_ps());
                raw_queue[1].push_back('{bin: 8'd7, sample: 18'd1000});
                wait_core(40);
                read_status(value);
                if (value[ST_DROPPED +: 2] != 2'b11 || value[ST_CORE_CONFIGURED])
                    fail("clear core reset", $sformatf("%0d writes, event %0d cycles after the reset: STATUS 0x%03h, expected dropped 11",
                                                       writes, delay, value[11:0]));
                else
                    note("clear core reset");
                model_status_set(ST_DROPPED, 2'b11);
            end

        // Core reset at each core edge of a clear in flight
        for (int offset = -2; offset <= 4; offset++) begin
            longint release_ps;
            start_status_write(32'h0000_0300, "clear core reset", commit_ps);
            wait_until_ps(core_edge_after(commit_ps) + offset * core_period_ps() + 300);
            core_reset_pulse(4);
            release_ps = core_edge_after(now_ps()) + core_period_ps();
            event_at(0, ST_DROPPED, release_ps + 3 * core_period_ps());
            raw_queue[1].push_back('{bin: 8'd7, sample: 18'd1000});
            wait_ring_idle();
            wait_core(40);
            read_status(value);
            if (value[ST_DROPPED +: 2] != 2'b11 || value[ST_CORE_CONFIGURED])
                fail("clear core reset", $sformatf("core reset %0d edges after the clear crossed: STATUS 0x%03h, expected dropped 11",
                                                   offset, value[11:0]));
            else
                note("clear core reset");
            model_status_set(ST_DROPPED, 2'b11);
        end
        write_expect(ADDR_DWELL, {8'd0, sweep_cfg.dwell}, 1'b0, "clear core reset");
        request_apply("clear core reset");
        wait_apply_done("clear core reset");
        wait_core(300);
        model_apply(sweep_cfg);
        restart_traffic_position();
        check_status("clear core reset");

        // Ring reset in each ring cycle of a clear write and at each core
        // edge around the crossing. The clear takes effect in both lanes or
        // in neither: before the commit or before the first core stage
        // takes the request, neither.
        outcomes = "";
        for (int trial = 0; trial < 15; trial++) begin
            longint reset_ps;
            bit     want;
            bit [7:0] bytes[$];
            for (int lane = 0; lane < LANES; lane++)
                raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
            wait_core(10);
            model_status_set(ST_DROPPED, 2'b11);
            wait_ring_idle();
            @(posedge ring_clk);
            commit_ps     = now_ps() + 9 * RING_PS;
            ring_align_ns = $realtime + 5.0;
            bytes = '{{OP_WRITE, RING_NODE[5:0]}, ADDR_STATUS, 8'h00, 8'h00, 8'h03, 8'h00, 8'h00};
            fork
                begin
                    bit [7:0] got[$];
                    bit       got_valid[$];
                    ring_raw(bytes, 1, got, got_valid);
                end
            join_none
            if (trial < 8)
                reset_ps = commit_ps + (trial - 3) * RING_PS - RING_PS / 2 + 3000;
            else
                reset_ps = core_edge_after(commit_ps) + (trial - 10) * core_period_ps() + 300;
            want = reset_ps > core_edge_after(commit_ps);
            wait_until_ps(reset_ps);
            ring_reset_pulse(4);
            wait_ring_idle();
            wait_core(100);
            read_status(value);
            if (value[ST_DROPPED +: 2] != {2{!want}})
                fail("clear ring reset", $sformatf("ring reset %0d ps after the commit edge: dropped bits %b, expected %b",
                                                   reset_ps - commit_ps, value[ST_DROPPED +: 2], {2{!want}}));
            else
                note("clear ring reset");
            outcomes = {outcomes, $sformatf(" %0d:%b", reset_ps - commit_ps, value[ST_DROPPED +: 2])};
            model_status_set(ST_DROPPED, {2{!want}});
        end
        $display("NOTE clear ring reset (ps after the commit edge:dropped bits):%s", outcomes);

        // A ring reset with no clear in flight clears nothing
        for (int lane = 0; lane < LANES; lane++)
            raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
        wait_core(10);
        model_status_set(ST_DROPPED, 2'b11);
        @(posedge ring_clk);
        #(1.0);
        ring_reset_pulse(4);
        wait_core(100);
        expect_sticky(12'h300, 12'h300, "clear ring reset", "after a ring reset alone");
        check_status("clear ring reset");
        read_expect(ADDR_ID, ID_VALUE, "clear id");
    endtask

    // -------------------------------------------------------------------------
    // Run: random
    // -------------------------------------------------------------------------
    function automatic bit [31:0] random_k();
        case (random_range(0, 9))
            0:       return 32'd0;
            1:       return 32'hFFFF_FFFF;
            2:       return random32() >> random_range(8, 24);
            default: return random32();
        endcase
    endfunction

    function automatic det_config_t random_config();
        det_config_t cfg;
        int          pick;
        int          code;
        int          ratio;
        pick = random_range(0, 99);
        code = pick < 45 ? 0 : pick < 75 ? 1 : pick < 90 ? 2 : pick < 97 ? 3 : 4;
        ratio = ratio_of(3'(code));
        cfg.zero_span   = random_range(0, 2) == 0;
        cfg.ratio_code  = 3'(code);
        cfg.lane_enable = random_range(0, 9) == 0 ? 2'(random_range(0, 3)) : 2'b11;
        cfg.det_enable  = random_range(0, 3) == 0 ? 4'(random32()) : 4'hF;
        if (cfg.zero_span)
            cfg.dwell = 24'(256 * ratio * random_range(1, 2));
        else
            cfg.dwell = 24'(3 * ratio + random_range(0, ratio));
        cfg.k_charge    = random_k();
        cfg.k_discharge = random_k();
        cfg.k_qp_meter  = random_k();
        cfg.k_avg       = random_k();
        cfg.k_rms       = random_k();
        return cfg;
    endfunction

    task automatic test_random();
        det_config_t cfg;
        loose_order  = 1'b1;
        idle_garbage = 1'b1;
        for (int round = 0; round < 9; round++) begin
            longint run_length;
            cfg = random_config();
            clear_stimulus();
            for (int lane = 0; lane < LANES; lane++)
                for (int b = 0; b < BINS; b++)
                    level[lane][b] = 18'(random32() >> random_range(14, 31));
            noise_amp        = random_range(1, 200000);
            impulse_permille = random_range(0, 20);
            impulse_amp      = 18'(random32());
            zs_bin[0]        = random_range(0, 255);
            zs_bin[1]        = random_range(0, 255);
            gap_percent      = random_range(0, 3) == 0 ? random_range(1, 40) : 0;
            ready_percent    = random_range(0, 2) == 0 ? random_range(50, 99) : 100;
            $display("NOTE round %0d: %s R %0d N %0d lanes %b detectors %b gaps %0d%% ready %0d%%", round,
                     cfg.zero_span ? "zero span" : "sweep", ratio_of(cfg.ratio_code), cfg.dwell,
                     cfg.lane_enable, cfg.det_enable, gap_percent, ready_percent);
            apply_config(cfg, "random");
            start_traffic();
            if (cfg.zero_span)
                run_length = cfg.dwell * 2 + random_range(0, cfg.dwell);
            else
                run_length = 256 * longint'(cfg.dwell) * 2 + 256 * random_range(0, 40);
            if (run_length > 40000)
                run_length = 40000 + random_range(0, 3000);
            wait_core(int'(run_length));
            if (!cfg.zero_span)
                stop_after(random_range(0, 255));
            stop_traffic();
            if (random_range(0, 3) == 0)
                drain_stream(20000, "random");
            check_status("random");
        end
        gap_percent   = 0;
        ready_percent = 100;
    endtask

    // -------------------------------------------------------------------------
    // Test list
    // -------------------------------------------------------------------------
    // A run may name several tests, separated by commas, which run in turn
    // and share the checks at the end
    function automatic void split_tests();
        int start;
        start = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                test_list.push_back(test_name.substr(start, i - 1));
                start = i + 1;
            end
    endfunction

    function automatic bit test_listed(string name);
        foreach (test_list[i])
            if (test_list[i] == name)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit test_known(string name);
        string known[$];
        known = '{"workload", "zerospan", "idle", "resets", "apply", "backpressure", "overlap", "extremes",
                  "boundary", "ring", "random", "overload", "clear"};
        foreach (known[i])
            if (known[i] == name)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic wait_turn(string name);
        while (test_list[test_turn] != name)
            @(test_turn);
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------
    initial begin
        bench_checks::errors = 0;
        core_cycle         = 0;
        watchdog_cycles    = 400000;
        loose_order        = 1'b0;
        stream_judged      = 1'b0;
        ready_percent      = 100;
        ready_hold_low     = 1'b0;
        prev_valid         = 1'b0;
        prev_ready         = 1'b0;
        prev_data          = '0;
        prev_last          = 1'b0;
        prev_id            = 1'b0;
        prev_user          = '0;
        last_word_lane     = -1;
        turn_words         = 0;
        turn_repeats       = 0;
        turn_lane          = -1;
        turn_text          = "";
        lane_switches      = 0;
        gap_percent        = 0;
        idle_garbage       = 1'b0;
        window_kind        = 0;
        window_first       = 0;
        window_last        = 0;
        window_open        = 1'b0;
        window_done        = 1'b0;
        window_cycles      = 0;
        ring_last_in_valid = 1'b0;
        ring_judged        = 1'b0;
        ring_quiet         = 0;
        pending_tolerated  = 1'b0;
        ring_packets       = 0;
        ring_align_ns      = 0.0;
        ring_address_ns    = 0.0;
        ring_in_valid      = 1'b0;
        ring_in_data       = '0;
        stream_tready      = 1'b0;
        lane_valid         = '0;
        lane_bin           = '0;
        lane_sample        = '0;
        scan_en            = 1'b0;
        test_mode          = 1'b0;
        scan_in            = '0;
        core_rst_n         = 1'b1;
        ring_rst_n         = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            traffic_on[lane]      = 1'b0;
            lane_unchecked[lane]  = 1'b0;
            unchecked_ends[lane]  = 1'b0;
            unchecked_count[lane] = 0;
            for (int b = 0; b < BINS; b++)
                unchecked_seen[lane][b] = 1'b0;
            zs_bin[lane]         = 0;
            samples_sent[lane]   = 0;
            words_checked[lane]  = 0;
            window_samples[lane] = 0;
            window_records[lane] = 0;
        end
        restart_traffic_position();
        clear_stimulus();

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        split_tests();
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        void'(random32());

        bench_ready = 1'b1;
        models_new();
        ring_model = new();
        $display("RUN test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

        bring_up();
        test_started = 1'b1;
        foreach (test_list[i]) begin
            test_turn = i;
            if (!test_known(test_list[i])) begin
                fail("bench", {"unknown test ", test_list[i]});
                continue;
            end
            wait (test_done);
            test_done = 1'b0;
        end
        end_of_test();
    end

    // Each run is a process of its own, which keeps every one small
    initial begin
        wait (test_started);
        if (test_listed("workload")) begin
            wait_turn("workload");
            test_workload();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("zerospan")) begin
            wait_turn("zerospan");
            test_zerospan();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("idle")) begin
            wait_turn("idle");
            test_idle();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("resets")) begin
            wait_turn("resets");
            test_resets();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("apply")) begin
            wait_turn("apply");
            test_apply();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("backpressure")) begin
            wait_turn("backpressure");
            test_backpressure();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("overlap")) begin
            wait_turn("overlap");
            test_overlap();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("extremes")) begin
            wait_turn("extremes");
            test_extremes();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("boundary")) begin
            wait_turn("boundary");
            test_boundary();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("ring")) begin
            wait_turn("ring");
            test_ring();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("random")) begin
            wait_turn("random");
            test_random();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("overload")) begin
            wait_turn("overload");
            test_overload();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_listed("clear")) begin
            wait_turn("clear");
            test_clear();
            test_done = 1'b1;
        end
    end

endmodule
