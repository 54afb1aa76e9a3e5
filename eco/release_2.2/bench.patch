--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=overlap",
       "+test=extremes",
       "+test=boundary",
-      "+test=ring,overload",
+      "+test=ring,overload,clear",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
--- a/tb/det_model.sv
+++ b/tb/det_model.sv
@@ -27,7 +27,7 @@
     localparam bit [7:0] ADDR_APPLY       = 8'h08;
     localparam bit [7:0] ADDR_STATUS      = 8'h09;
 
-    localparam bit [31:0] ID_VALUE        = 32'h4744_0101;
+    localparam bit [31:0] ID_VALUE        = 32'h4744_0102;
     localparam bit [31:0] CTRL_RESET      = 32'h0000_02F6;
     localparam bit [31:0] DWELL_RESET     = 32'h0000_0400;
     localparam bit [31:0] K_CHARGE_RESET  = 32'h4000_0000;
@@ -353,6 +353,19 @@
             fifo_overflow = 1'b0;
         endfunction
 
+        // Version 1.2: a STATUS write clears the sticky bits whose data bit
+        // is one, in STATUS bit order
+        function void status_write(bit [11:0] data);
+            if (data[ST_FIFO_OVERFLOW + lane])
+                fifo_overflow = 1'b0;
+            if (data[ST_OVERLAP + lane])
+                overlap = 1'b0;
+            if (data[ST_DROPPED + lane])
+                dropped = 1'b0;
+            if (data[ST_OVERLOAD + lane])
+                overload = 1'b0;
+        endfunction
+
         // Words still queued in the readout are lost with the core reset
         function void core_reset();
             cfg        = default_config();
@@ -764,6 +777,10 @@
         bit        write_refused;
         bit        apply_pending;
 
+        // An accepted STATUS write, for the bench to pass on to the lanes
+        bit        status_cleared;
+        bit [11:0] status_clear_data;
+
         function new();
             reset();
         endfunction
@@ -776,8 +793,10 @@
             k_qp_meter    = K_METER_RESET;
             k_avg         = K_METER_RESET;
             k_rms         = K_METER_RESET;
-            write_refused = 1'b0;
-            apply_pending = 1'b0;
+            write_refused     = 1'b0;
+            apply_pending     = 1'b0;
+            status_cleared    = 1'b0;
+            status_clear_data = '0;
         endfunction
 
         function det_config_t current();
@@ -835,7 +854,12 @@
                 ADDR_K_AVG:       k_avg       = data;
                 ADDR_K_RMS:       k_rms       = data;
                 ADDR_APPLY:       apply_pending = 1'b1;
-                ADDR_STATUS:      if (data[ST_WRITE_REFUSED]) write_refused = 1'b0;
+                ADDR_STATUS: begin
+                    if (data[ST_WRITE_REFUSED])
+                        write_refused = 1'b0;
+                    status_cleared    = 1'b1;
+                    status_clear_data = data[11:0];
+                end
                 default: ;
             endcase
             return 1'b0;
--- a/tb/gimpo_det_tb.sv
+++ b/tb/gimpo_det_tb.sv
@@ -335,6 +335,12 @@
         cur_cfg = cfg;
     endfunction
 
+    function automatic void model_status_write(bit [11:0] data);
+        for (int lane = 0; lane < LANES; lane++)
+            for (int h = 0; h < hyp[lane].size(); h++)
+                hyp[lane][h].status_write(data);
+    endfunction
+
     function automatic void model_core_reset();
         for (int lane = 0; lane < LANES; lane++)
             for (int h = 0; h < hyp[lane].size(); h++)
@@ -734,6 +740,8 @@
 
     function automatic void ring_tick();
         ring_byte_t next;
+        if (ring_judged && $isunknown({ring_out_valid, ring_out_valid ? ring_out_data : 8'h00}))
+            fail("four state", $sformatf("ring_out_valid %b, ring_out_data %b", ring_out_valid, ring_out_data));
         if (ring_judged) begin
             if (!ring_rst_n && !test_mode) begin
                 if (ring_out_valid)
@@ -866,6 +874,10 @@
                 ring_run(bytes, 1, got, got_valid);
                 compare_ring($sformatf("%s 0x%02h", is_read ? "read" : "write", ring_op_address), got, got_valid,
                              want_q, care);
+                if (ring_model.status_cleared) begin
+                    model_status_write(ring_model.status_clear_data);
+                    ring_model.status_cleared = 1'b0;
+                end
                 if (got.size() == 7) begin
                     ring_op_value   = {got[2], got[3], got[4], got[5]};
                     ring_op_refused = got[6][1];
@@ -2582,8 +2594,8 @@
                 hyp[lane][h].dropped = 1'b1;
         check_status("overload dropped");
 
-        // Both bits set, then kept through ones written to STATUS and a ring
-        // reset, and cleared by an apply
+        // Both bits set and cleared by ones written to STATUS (version 1.2),
+        // set again, kept through a ring reset, and cleared by an apply
         apply_config(span_cfg, "overload clear");
         pulse_map[pulse_key(0, 50, zs_bin[0])] = FULL_SCALE;
         pulse_map[pulse_key(1, 60, zs_bin[1])] = FULL_SCALE;
@@ -2591,8 +2603,14 @@
         wait_index(200);
         stop_traffic();
         expect_overload(2'b11, "overload clear", "full scale on both lanes");
-        write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, "overload clear");
-        expect_overload(2'b11, "overload clear", "after ones written to STATUS");
+        write_status_clear(32'hFFFF_FFFF, "overload clear");
+        expect_overload(2'b00, "overload clear", "after ones written to STATUS");
+        pulse_map[pulse_key(0, 300, zs_bin[0])] = FULL_SCALE;
+        pulse_map[pulse_key(1, 310, zs_bin[1])] = FULL_SCALE;
+        start_traffic();
+        wait_index(400);
+        stop_traffic();
+        expect_overload(2'b11, "overload clear", "full scale on both lanes again");
         @(posedge ring_clk);
         #(1.0);
         ring_reset_pulse(4);
@@ -2663,6 +2681,513 @@
         read_expect(ADDR_ID, ID_VALUE, "overload");
     endtask
 
+    // -------------------------------------------------------------------------
+    // Run: clear
+    // -------------------------------------------------------------------------
+    localparam bit [11:0] CORE_STICKY = 12'hFF0;
+    localparam longint    RING_PS     = 20000;
+    localparam int        APPLY_CAPTURE = 1045;
+    localparam int        APPLY_DELAYS  = 9;
+
+    longint core_rise_ps;
+    longint ring_rise_ps;
+
+    function automatic longint now_ps();
+        return longint'($realtime * 1000.0 + 0.5);
+    endfunction
+
+    always @(posedge core_clk)
+        core_rise_ps = now_ps();
+
+    always @(posedge ring_clk)
+        ring_rise_ps = now_ps();
+
+    // Each half period is rounded to the 1 ps precision
+    function automatic longint core_period_ps();
+        return 2 * longint'(core_period * 500.0);
+    endfunction
+
+    // First rising core_clk edge after the given time
+    function automatic longint core_edge_after(longint at_ps);
+        longint period;
+        period = core_period_ps();
+        return core_rise_ps + ((at_ps - core_rise_ps) / period + 1) * period;
+    endfunction
+
+    // An instant on a ring_clk edge would race the edge and the ring
+    // monitor, so it is moved 1 ps later. Offsets from core edges land on
+    // such instants at some core periods.
+    task automatic wait_until_ps(longint at_ps);
+        if ((at_ps - ring_rise_ps) % (RING_PS / 2) == 0)
+            at_ps++;
+        if (at_ps <= now_ps())
+            fail("bench", $sformatf("asked to wait for %0d ps at %0d ps", at_ps, now_ps()));
+        else
+            #(real'(at_ps - now_ps()) / 1000.0);
+    endtask
+
+    task automatic wait_ring_idle();
+        #(1.0);
+        wait (!ring_op_busy);
+        while (ring_tx.size() > 0)
+            @(negedge ring_clk);
+    endtask
+
+    // Starts a STATUS write in the background and returns the rising
+    // ring_clk edge of its commit, the idle cycle after the status byte
+    task automatic start_status_write(bit [31:0] data, string group, output longint commit_ps);
+        wait_ring_idle();
+        @(posedge ring_clk);
+        commit_ps     = now_ps() + 9 * RING_PS;
+        ring_align_ns = $realtime + 5.0;
+        fork
+            write_expect(ADDR_STATUS, data, 1'b0, group);
+        join_none
+        #(1.0);
+    endtask
+
+    // First ring cycle after the done byte of a clear write in which a read's
+    // address byte finds the bits clear. The core takes up to four core_clk
+    // cycles from the commit edge to its status register, and the ring
+    // synchronizer two ring_clk edges more, so the cycle grows with the core
+    // period. Below 10 ns it is cycle 4.
+    function automatic int clear_read_cycle();
+        int cycle;
+        cycle = int'(4 * core_period_ps() / RING_PS) + 3;
+        return cycle < 4 ? 4 : cycle;
+    endfunction
+
+    // A STATUS write, after which the next packet is timed so that its
+    // address byte arrives at the first cycle in which the cleared bits
+    // read clear
+    task automatic write_status_clear(bit [31:0] data, string group);
+        longint commit_ps;
+        start_status_write(data, group, commit_ps);
+        wait_ring_idle();
+        ring_align_ns = real'(commit_ps + (clear_read_cycle() - 2) * RING_PS - 15000) / 1000.0;
+    endtask
+
+    // Ring cycles from an apply request to the first clear write of the
+    // sweep. The capture comes about 1,045 core cycles after the request and
+    // a clear pulse about eight ring cycles after its write starts. The first
+    // write is four steps early, so that the sweep crosses the capture at
+    // any core period.
+    function automatic int apply_first();
+        return int'((APPLY_CAPTURE * core_period_ps() + RING_PS / 2) / RING_PS) - 12;
+    endfunction
+
+    // The edge at which the lanes take the clear pulse of a write that
+    // commits at commit_ps: two core_clk stages, then the edge flop
+    function automatic longint clear_edge(longint commit_ps);
+        return core_edge_after(commit_ps) + 2 * core_period_ps();
+    endfunction
+
+    // An event that reaches a lane's status flop at the given edge. A sample
+    // is transferred at the edge before it: full scale and taken
+    // (overload, zero span), or outside the input order and ignored (dropped,
+    // sweep before bin 0). The models are set by the caller.
+    task automatic event_at(int lane, int bit_index, longint edge_ps);
+        realtime port_edge;
+        wait_until_ps(edge_ps - 2 * core_period_ps() + 100);
+        if (bit_index == ST_OVERLOAD)
+            single_sample(lane, FULL_SCALE, port_edge);
+        else
+            raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
+    endtask
+
+    function automatic void model_status_set(int bit_index, bit [1:0] lanes);
+        for (int lane = 0; lane < LANES; lane++)
+            for (int h = 0; h < hyp[lane].size(); h++)
+                case (bit_index)
+                    ST_FIFO_OVERFLOW: hyp[lane][h].fifo_overflow = lanes[lane];
+                    ST_OVERLAP:       hyp[lane][h].overlap       = lanes[lane];
+                    ST_DROPPED:       hyp[lane][h].dropped       = lanes[lane];
+                    default:          hyp[lane][h].overload      = lanes[lane];
+                endcase
+    endfunction
+
+    task automatic expect_sticky(bit [11:0] want, bit [11:0] care, string group, string step);
+        bit [31:0] value;
+        read_status(value);
+        if ((value[11:0] & care) != (want & care))
+            fail(group, $sformatf("%s: STATUS 0x%03h, expected 0x%03h under mask 0x%03h", step, value[11:0],
+                                  want & care, care));
+        else
+            note(group);
+    endtask
+
+    // A STATUS write, and after the given idle cycles a STATUS read, sent as
+    // one sequence. Returns the read value and the time from the commit
+    // edge of the write to the next rising core_clk edge.
+    task automatic write_then_read(bit [31:0] data, int idle, output bit [31:0] value, output longint phase_ps);
+        bit [7:0] write_bytes[7];
+        bit [7:0] want[7];
+        longint   status_ps;
+        int       seen;
+        int       waited;
+        write_bytes = '{{OP_WRITE, RING_NODE[5:0]}, ADDR_STATUS, data[31:24], data[23:16], data[15:8], data[7:0],
+                        8'h00};
+        ring_model.respond(write_bytes, 32'd0, want);
+        ring_model.status_cleared = 1'b0;
+        wait_ring_idle();
+        @(negedge ring_clk);
+        ring_rx_data.delete();
+        ring_rx_valid.delete();
+        for (int i = 0; i < 7; i++)
+            ring_tx.push_back('{valid: 1'b1, data: write_bytes[i]});
+        for (int i = 0; i < idle; i++)
+            ring_tx.push_back('{valid: 1'b0, data: 8'h00});
+        ring_tx.push_back('{valid: 1'b1, data: {OP_READ, RING_NODE[5:0]}});
+        ring_tx.push_back('{valid: 1'b1, data: ADDR_STATUS});
+        for (int i = 0; i < 5; i++)
+            ring_tx.push_back('{valid: 1'b1, data: 8'h00});
+        ring_tx.push_back('{valid: 1'b0, data: 8'h00});
+
+        // The seventh rising edge with a valid byte takes the status byte
+        seen = 0;
+        while (seen < 7) begin
+            @(posedge ring_clk);
+            if (ring_in_valid === 1'b1)
+                seen++;
+        end
+        status_ps = now_ps();
+        phase_ps  = core_edge_after(status_ps + RING_PS) - (status_ps + RING_PS);
+        waited = 0;
+        while ((ring_rx_data.size() < 14 || ring_tx.size() > 0) && waited < 64) begin
+            @(negedge ring_clk);
+            waited++;
+        end
+        ring_packets += 2;
+        value = '0;
+        if (ring_rx_data.size() != 14) begin
+            fail("clear read", $sformatf("%0d bytes came back from a write and a read", ring_rx_data.size()));
+        end else begin
+            if (ring_rx_data[6] != 8'h01 || ring_rx_data[13] != 8'h01)
+                fail("clear read", $sformatf("status bytes 0x%02h and 0x%02h", ring_rx_data[6], ring_rx_data[13]));
+            value = {ring_rx_data[9], ring_rx_data[10], ring_rx_data[11], ring_rx_data[12]};
+        end
+        model_status_write(data[11:0]);
+    endtask
+
+    task automatic test_clear();
+        det_config_t sweep_cfg;
+        det_config_t span_cfg;
+        bit [31:0]   value;
+        bit [11:0]   set_bits;
+        longint      commit_ps;
+        longint      pulse_ps;
+        longint      phase_ps;
+        int          first_clear;
+        int          read_set[int];
+        int          read_clear[int];
+        string       outcomes;
+
+        sweep_cfg = fast_config(1'b0, 0, 12);
+        span_cfg  = fast_config(1'b1, 0, 1024);
+        clear_stimulus();
+        for (int lane = 0; lane < LANES; lane++)
+            for (int b = 0; b < BINS; b++)
+                level[lane][b] = 18'(1000 + 40 * b);
+        zs_bin[0] = 33;
+        zs_bin[1] = 190;
+        read_expect(ADDR_ID, ID_VALUE, "clear id");
+
+        // Every sticky bit set by its own event. Dropped: a sample of bin 7
+        // before the sweep starts. Overload: a full-scale sample. Overlap: a
+        // stall longer than a dwell. FIFO overflow last, by a burst outside
+        // the input order, after which only the packet structure is checked.
+        apply_config(sweep_cfg, "clear events");
+        for (int lane = 0; lane < LANES; lane++)
+            raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
+        wait_core(20);
+        model_status_set(ST_DROPPED, 2'b11);
+        pulse_map[pulse_key(0, 1, 77)]  = FULL_SCALE;
+        pulse_map[pulse_key(1, 1, 140)] = FULL_SCALE;
+        start_traffic();
+        wait_frame(2);
+        stall_begin();
+        wait_frame(15);
+        stop_after(255);
+        stall_release();
+        drain_stream(4000, "clear events");
+        stall_end_settled();
+        check_status("clear events");
+        expect_sticky(12'h3C0 | 12'hC00, 12'hFC0, "clear events", "dropped, overload and overlap set");
+        pulse_map.delete();
+        start_traffic();
+        wait_frame(16);
+        stop_after(2);
+        drain_stream(2000, "clear events");
+        for (int lane = 0; lane < LANES; lane++) begin
+            hyp[lane][0].core_reset();
+            lane_unchecked[lane] = 1'b1;
+            for (int b = 3; b < BINS; b++)
+                if (b % 4 == 3)
+                    raw_queue[lane].push_back('{bin: 8'(b), sample: 18'(5000 + 100 * b)});
+            for (int frame = 17; frame <= 18; frame++)
+                for (int b = 0; b < BINS; b++)
+                    raw_queue[lane].push_back('{bin: 8'(b), sample: 18'(4000 + 10 * b + lane)});
+        end
+        wait_core(1200);
+        if (unchecked_count[0] != 0 || unchecked_count[1] != 0)
+            fail("clear events", $sformatf("packets incomplete after the burst, %0d and %0d words",
+                                           unchecked_count[0], unchecked_count[1]));
+        for (int index = ST_FIFO_OVERFLOW; index <= ST_OVERLOAD; index += 2)
+            model_status_set(index, 2'b11);
+        expect_sticky(CORE_STICKY, CORE_STICKY, "clear events", "every sticky bit set");
+        check_status("clear events");
+
+        // Each bit cleared alone by its own data bit, from bit 4 up. A
+        // write of zeros and the level bits change none of them.
+        write_expect(ADDR_STATUS, 32'h0000_0000, 1'b0, "clear none");
+        expect_sticky(CORE_STICKY, CORE_STICKY, "clear none", "after a write of zeros");
+        write_expect(ADDR_STATUS, 32'hFFFF_F00B, 1'b0, "clear none");
+        read_status(value);
+        if (value[11:0] != 12'hFF8)
+            fail("clear none", $sformatf("STATUS 0x%03h after a write of 0xFFFF_F00B, expected 0xFF8", value[11:0]));
+        else
+            note("clear none");
+        set_bits = CORE_STICKY;
+        for (int index = 4; index < 12; index++) begin
+            write_status_clear(32'h1 << index, "clear each");
+            set_bits[index] = 1'b0;
+            expect_sticky(set_bits, CORE_STICKY, "clear each", $sformatf("after a write of bit %0d", index));
+        end
+        check_status("clear each");
+
+        // write_refused as in version 1.1, whatever bits 4 to 11 hold
+        write_expect(ADDR_ID, 32'd0, 1'b1, "clear refused");
+        write_expect(ADDR_STATUS, 32'h0000_0FF0, 1'b0, "clear refused");
+        read_status(value);
+        if (!value[ST_WRITE_REFUSED])
+            fail("clear refused", "write_refused cleared by a write of bits 4 to 11");
+        else
+            note("clear refused");
+        write_expect(ADDR_STATUS, 32'h0000_0004, 1'b0, "clear refused");
+        read_status(value);
+        if (value[ST_WRITE_REFUSED] || !value[ST_CORE_CONFIGURED] || value[ST_APPLY_PENDING] || value[ST_READOUT_BUSY])
+            fail("clear refused", $sformatf("STATUS 0x%03h after a write of bit 2", value[11:0]));
+        else
+            note("clear refused");
+        read_expect(ADDR_ID, ID_VALUE, "clear id");
+
+        // The burst leaves the lanes checked again after the apply
+        for (int lane = 0; lane < LANES; lane++)
+            unchecked_ends[lane] = 1'b1;
+        apply_config(span_cfg, "clear pulse");
+        drain_stream(3000, "clear pulse");
+        wait_core(1500);
+        if (lane_unchecked[0] || lane_unchecked[1])
+            fail("clear pulse", "the packet cut by the apply never ended with tlast");
+
+        // An overload event one core cycle before the clear pulse is lost,
+        // one in the pulse's cycle or after it sets the bit
+        for (int lane = 0; lane < LANES; lane++)
+            for (int offset = -1; offset <= 1; offset++)
+                for (int repeat_phase = 0; repeat_phase < 2; repeat_phase++) begin
+                    bit want;
+                    want = offset >= 0;
+                    wait_core(3 + repeat_phase);
+                    start_status_write(32'h0000_0400 << lane, "clear pulse", commit_ps);
+                    pulse_ps = clear_edge(commit_ps);
+                    event_at(lane, ST_OVERLOAD, pulse_ps + offset * core_period_ps());
+                    wait_ring_idle();
+                    wait_core(20);
+                    read_status(value);
+                    if (value[ST_OVERLOAD + lane] != want || value[ST_OVERLOAD + 1 - lane])
+                        fail("clear pulse", $sformatf("lane %0d, event %0d cycles from the clear pulse: overload bits %b, expected %b",
+                                                      lane, offset, value[ST_OVERLOAD +: 2], 2'(want) << lane));
+                    else
+                        note("clear pulse");
+                    model_status_set(ST_OVERLOAD, 2'(want) << lane);
+                    if (want)
+                        write_status_clear(32'h0000_0400 << lane, "clear pulse");
+                end
+        check_status("clear pulse");
+
+        // A read at each ring cycle after the done byte of a clear write, up
+        // to the first in which the bits must read clear
+        first_clear = clear_read_cycle();
+        for (int cycle = 2; cycle < first_clear; cycle++) begin
+            read_set[cycle]   = 0;
+            read_clear[cycle] = 0;
+        end
+        outcomes = "";
+        for (int trial = 0; trial < 8; trial++)
+            for (int cycle = 2; cycle <= first_clear; cycle++) begin
+                realtime port_edge;
+                wait_core(1 + trial);
+                single_sample(0, FULL_SCALE, port_edge);
+                single_sample(1, FULL_SCALE, port_edge);
+                wait_core(12);
+                write_then_read(32'h0000_0C00, cycle - 1, value, phase_ps);
+                if (cycle == first_clear) begin
+                    if (value[ST_OVERLOAD +: 2] != 2'b00)
+                        fail("clear read", $sformatf("read %0d cycles after the done byte: overload bits %b, phase %0d ps",
+                                                     cycle, value[ST_OVERLOAD +: 2], phase_ps));
+                    else
+                        note("clear read");
+                end else begin
+                    if (value[ST_OVERLOAD +: 2] != 2'b00 && value[ST_OVERLOAD +: 2] != 2'b11)
+                        fail("clear read", $sformatf("read %0d cycles after the done byte: overload bits %b, lanes differ",
+                                                     cycle, value[ST_OVERLOAD +: 2]));
+                    else
+                        note("clear read");
+                    read_set[cycle]   += value[ST_OVERLOAD];
+                    read_clear[cycle] += !value[ST_OVERLOAD];
+                    if (cycle == 3)
+                        outcomes = {outcomes, $sformatf(" %0d:%0d", phase_ps, value[ST_OVERLOAD])};
+                end
+                check_status("clear read");
+            end
+        foreach (read_set[cycle])
+            $display("NOTE clear read: cycle %0d after the done byte %0d set, %0d clear", cycle, read_set[cycle],
+                     read_clear[cycle]);
+        $display("NOTE clear read: cycle %0d clear at a core period of %0d ps", first_clear, core_period_ps());
+        $display("NOTE clear read, cycle 3 by core edge after the commit (ps:bit):%s", outcomes);
+
+        // A clear write while an apply runs. The apply cuts a sweep packet,
+        // whose 256 readouts hold its capture for about 1,000 cycles, and
+        // the clear of overload 0 alone lands at ring cycles around it. A
+        // ring cycle moves the clear by more than three core cycles, so the
+        // sweep runs twice with the request at other core phases.
+        for (int pass = 1; pass <= 2; pass++)
+            for (int delay = 0; delay < APPLY_DELAYS; delay++) begin
+                apply_config(sweep_cfg, "clear apply");
+                pulse_map[pulse_key(0, 0, 9)]  = FULL_SCALE;
+                pulse_map[pulse_key(1, 0, 10)] = FULL_SCALE;
+                start_traffic();
+                wait_frame(1);
+                stop_after(255);
+                pulse_map.delete();
+                expect_sticky(12'hC00, 12'hC00, "clear apply", "overload set before the apply");
+                wait_core(pass * delay);
+                request_apply("clear apply");
+                repeat (apply_first() + delay)
+                    @(posedge ring_clk);
+                write_expect(ADDR_STATUS, 32'h0000_0400, 1'b0, "clear apply");
+                wait_apply_done("clear apply");
+                model_apply(sweep_cfg);
+                restart_traffic_position();
+                expect_sticky(12'h000, 12'hC00, "clear apply", $sformatf("clear write %0d ring cycles into the apply",
+                                                                          apply_first() + delay));
+            end
+        check_status("clear apply");
+
+        // Core reset alone after an odd and an even number of clear writes,
+        // with a dropped sample taken in each core cycle from the second
+        // after the reset leaves the core. DWELL is invalid, so that no apply
+        // follows the reset and clears the bits.
+        apply_config(sweep_cfg, "clear core reset");
+        write_expect(ADDR_DWELL, 32'd5, 1'b0, "clear core reset");
+        for (int writes = 1; writes <= 4; writes++)
+            for (int delay = 2; delay <= 5; delay++) begin
+                longint release_ps;
+                for (int i = 0; i < writes; i++)
+                    write_expect(ADDR_STATUS, 32'h0000_0300, 1'b0, "clear core reset");
+                wait_core(10);
+                @(posedge core_clk);
+                #(1.0);
+                core_reset_pulse(4);
+                release_ps = core_edge_after(now_ps()) + core_period_ps();
+                event_at(0, ST_DROPPED, release_ps + delay * core_period_ps());
+                raw_queue[1].push_back('{bin: 8'd7, sample: 18'd1000});
+                wait_core(40);
+                read_status(value);
+                if (value[ST_DROPPED +: 2] != 2'b11 || value[ST_CORE_CONFIGURED])
+                    fail("clear core reset", $sformatf("%0d writes, event %0d cycles after the reset: STATUS 0x%03h, expected dropped 11",
+                                                       writes, delay, value[11:0]));
+                else
+                    note("clear core reset");
+                model_status_set(ST_DROPPED, 2'b11);
+            end
+
+        // Core reset at each core edge of a clear in flight
+        for (int offset = -2; offset <= 4; offset++) begin
+            longint release_ps;
+            start_status_write(32'h0000_0300, "clear core reset", commit_ps);
+            wait_until_ps(core_edge_after(commit_ps) + offset * core_period_ps() + 300);
+            core_reset_pulse(4);
+            release_ps = core_edge_after(now_ps()) + core_period_ps();
+            event_at(0, ST_DROPPED, release_ps + 3 * core_period_ps());
+            raw_queue[1].push_back('{bin: 8'd7, sample: 18'd1000});
+            wait_ring_idle();
+            wait_core(40);
+            read_status(value);
+            if (value[ST_DROPPED +: 2] != 2'b11 || value[ST_CORE_CONFIGURED])
+                fail("clear core reset", $sformatf("core reset %0d edges after the clear crossed: STATUS 0x%03h, expected dropped 11",
+                                                   offset, value[11:0]));
+            else
+                note("clear core reset");
+            model_status_set(ST_DROPPED, 2'b11);
+        end
+        write_expect(ADDR_DWELL, {8'd0, sweep_cfg.dwell}, 1'b0, "clear core reset");
+        request_apply("clear core reset");
+        wait_apply_done("clear core reset");
+        wait_core(300);
+        model_apply(sweep_cfg);
+        restart_traffic_position();
+        check_status("clear core reset");
+
+        // Ring reset in each ring cycle of a clear write and at each core
+        // edge around the crossing. The clear takes effect in both lanes or
+        // in neither: before the commit or before the first core stage
+        // takes the request, neither.
+        outcomes = "";
+        for (int trial = 0; trial < 15; trial++) begin
+            longint reset_ps;
+            bit     want;
+            bit [7:0] bytes[$];
+            for (int lane = 0; lane < LANES; lane++)
+                raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
+            wait_core(10);
+            model_status_set(ST_DROPPED, 2'b11);
+            wait_ring_idle();
+            @(posedge ring_clk);
+            commit_ps     = now_ps() + 9 * RING_PS;
+            ring_align_ns = $realtime + 5.0;
+            bytes = '{{OP_WRITE, RING_NODE[5:0]}, ADDR_STATUS, 8'h00, 8'h00, 8'h03, 8'h00, 8'h00};
+            fork
+                begin
+                    bit [7:0] got[$];
+                    bit       got_valid[$];
+                    ring_raw(bytes, 1, got, got_valid);
+                end
+            join_none
+            if (trial < 8)
+                reset_ps = commit_ps + (trial - 3) * RING_PS - RING_PS / 2 + 3000;
+            else
+                reset_ps = core_edge_after(commit_ps) + (trial - 10) * core_period_ps() + 300;
+            want = reset_ps > core_edge_after(commit_ps);
+            wait_until_ps(reset_ps);
+            ring_reset_pulse(4);
+            wait_ring_idle();
+            wait_core(100);
+            read_status(value);
+            if (value[ST_DROPPED +: 2] != {2{!want}})
+                fail("clear ring reset", $sformatf("ring reset %0d ps after the commit edge: dropped bits %b, expected %b",
+                                                   reset_ps - commit_ps, value[ST_DROPPED +: 2], {2{!want}}));
+            else
+                note("clear ring reset");
+            outcomes = {outcomes, $sformatf(" %0d:%b", reset_ps - commit_ps, value[ST_DROPPED +: 2])};
+            model_status_set(ST_DROPPED, {2{!want}});
+        end
+        $display("NOTE clear ring reset (ps after the commit edge:dropped bits):%s", outcomes);
+
+        // A ring reset with no clear in flight clears nothing
+        for (int lane = 0; lane < LANES; lane++)
+            raw_queue[lane].push_back('{bin: 8'd7, sample: 18'd1000});
+        wait_core(10);
+        model_status_set(ST_DROPPED, 2'b11);
+        @(posedge ring_clk);
+        #(1.0);
+        ring_reset_pulse(4);
+        wait_core(100);
+        expect_sticky(12'h300, 12'h300, "clear ring reset", "after a ring reset alone");
+        check_status("clear ring reset");
+        read_expect(ADDR_ID, ID_VALUE, "clear id");
+    endtask
+
     // -------------------------------------------------------------------------
     // Run: random
     // -------------------------------------------------------------------------
@@ -2765,7 +3290,7 @@
     function automatic bit test_known(string name);
         string known[$];
         known = '{"workload", "zerospan", "idle", "resets", "apply", "backpressure", "overlap", "extremes",
-                  "boundary", "ring", "random", "overload"};
+                  "boundary", "ring", "random", "overload", "clear"};
         foreach (known[i])
             if (known[i] == name)
                 return 1'b1;
@@ -2978,4 +3503,13 @@
         end
     end
 
+    initial begin
+        wait (test_started);
+        if (test_listed("clear")) begin
+            wait_turn("clear");
+            test_clear();
+            test_done = 1'b1;
+        end
+    end
+
 endmodule
