diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=overlap",
       "+test=extremes",
       "+test=boundary",
-      "+test=ring",
+      "+test=ring,overload",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
diff -ruN a/tb/det_model.sv b/tb/det_model.sv
--- a/tb/det_model.sv
+++ b/tb/det_model.sv
@@ -27,7 +27,7 @@
     localparam bit [7:0] ADDR_APPLY       = 8'h08;
     localparam bit [7:0] ADDR_STATUS      = 8'h09;
 
-    localparam bit [31:0] ID_VALUE        = 32'h4744_0100;
+    localparam bit [31:0] ID_VALUE        = 32'h4744_0101;
     localparam bit [31:0] CTRL_RESET      = 32'h0000_02F6;
     localparam bit [31:0] DWELL_RESET     = 32'h0000_0400;
     localparam bit [31:0] K_CHARGE_RESET  = 32'h4000_0000;
@@ -41,6 +41,9 @@
     localparam int ST_FIFO_OVERFLOW   = 4;
     localparam int ST_OVERLAP         = 6;
     localparam int ST_DROPPED         = 8;
+    localparam int ST_OVERLOAD        = 10;
+
+    localparam bit [17:0] FULL_SCALE  = 18'h3_FFFF;
 
     localparam bit [7:0] RING_NODE = 8'h01;
     localparam bit [1:0] OP_WRITE  = 2'b01;
@@ -296,6 +299,7 @@
         // Status and counts
         bit          overlap;
         bit          dropped;
+        bit          overload;
         bit          fifo_overflow;
         bit [31:0]   charge_before;
         longint      samples_accepted;
@@ -345,6 +349,7 @@
         function void clear_status();
             overlap       = 1'b0;
             dropped       = 1'b0;
+            overload      = 1'b0;
             fifo_overflow = 1'b0;
         endfunction
 
@@ -416,6 +421,8 @@
                 end
                 sweep_sample(bin, x);
             end
+            if (x == FULL_SCALE)
+                overload = 1'b1;
             samples_accepted++;
             return 1'b1;
         endfunction
@@ -669,12 +676,13 @@
             return 1'b1;
         endfunction
 
-        function bit [9:0] status_bits();
-            bit [9:0] bits;
+        function bit [11:0] status_bits();
+            bit [11:0] bits;
             bits = '0;
             bits[ST_FIFO_OVERFLOW + lane] = fifo_overflow;
             bits[ST_OVERLAP + lane]       = overlap;
             bits[ST_DROPPED + lane]       = dropped;
+            bits[ST_OVERLOAD + lane]      = overload;
             return bits;
         endfunction
 
@@ -731,6 +739,7 @@
             expected         = other.expected;
             overlap          = other.overlap;
             dropped          = other.dropped;
+            overload         = other.overload;
             fifo_overflow    = other.fifo_overflow;
             samples_accepted = other.samples_accepted;
             records          = other.records;
@@ -790,7 +799,7 @@
                 ADDR_APPLY:       return 32'd0;
                 ADDR_STATUS: begin
                     bit [31:0] value;
-                    value = core_status & 32'h0000_03FA;
+                    value = core_status & 32'h0000_0FFA;
                     value[ST_APPLY_PENDING] = apply_pending;
                     value[ST_WRITE_REFUSED] = write_refused;
                     return value;
diff -ruN a/tb/gimpo_det_tb.sv b/tb/gimpo_det_tb.sv
--- a/tb/gimpo_det_tb.sv
+++ b/tb/gimpo_det_tb.sv
@@ -87,6 +87,8 @@
     bit            test_started = 1'b0;
     bit            test_done    = 1'b0;
     string         test_name;
+    string         test_list[$];
+    int            test_turn    = 0;
     int            seed;
     bit [63:0]     rng_state;
     longint        core_cycle;
@@ -178,6 +180,8 @@
     int            ring_quiet;
     bit            pending_tolerated;
     longint        ring_packets;
+    realtime       ring_align_ns;
+    realtime       ring_address_ns;
 
     // -------------------------------------------------------------------------
     // Checks and reporting
@@ -479,22 +483,23 @@
     // Sticky bits of one lane, compared with every surviving model
     function automatic void check_lane_status(int lane, bit [31:0] status);
         int survivors;
-        bit [9:0] mask;
+        bit [11:0] mask;
         mask = '0;
         mask[ST_FIFO_OVERFLOW + lane] = 1'b1;
         mask[ST_OVERLAP + lane]       = 1'b1;
         mask[ST_DROPPED + lane]       = 1'b1;
+        mask[ST_OVERLOAD + lane]      = 1'b1;
         survivors = 0;
         for (int h = 0; h < hyp[lane].size(); h++)
-            if ((hyp[lane][h].status_bits() & mask) == (status[9:0] & mask))
+            if ((hyp[lane][h].status_bits() & mask) == (status[11:0] & mask))
                 survivors++;
         if (survivors == 0) begin
             fail("status", $sformatf("lane %0d sticky bits: STATUS 0x%03h, expected 0x%03h under mask 0x%03h",
-                                     lane, status[9:0], hyp[lane][0].status_bits(), mask));
+                                     lane, status[11:0], hyp[lane][0].status_bits(), mask));
             return;
         end
         for (int h = hyp[lane].size() - 1; h >= 0; h--)
-            if ((hyp[lane][h].status_bits() & mask) != (status[9:0] & mask))
+            if ((hyp[lane][h].status_bits() & mask) != (status[11:0] & mask))
                 hyp[lane].delete(h);
         note("status");
     endfunction
@@ -752,12 +757,23 @@
         ring_last_in_valid = next.valid;
     endfunction
 
-    // Sends one run of bytes and returns what came out one cycle later
+    // Sends one run of bytes and returns what came out one cycle later.
+    // A timed run is queued at the first rising edge after ring_align_ns, so
+    // that its address byte is taken at the third.
     task automatic ring_run(input bit [7:0] bytes[$], input int gap, output bit [7:0] got[$], output bit got_valid[$]);
         int waited;
         while (ring_tx.size() > 0)
             @(negedge ring_clk);
-        @(negedge ring_clk);
+        if (ring_align_ns > 0.0) begin
+            if ($realtime >= ring_align_ns)
+                fail("bench", $sformatf("timed ring run asked for %0.3f ns at %0.3f ns", ring_align_ns, $realtime));
+            while ($realtime <= ring_align_ns)
+                @(posedge ring_clk);
+            ring_align_ns   = 0.0;
+            ring_address_ns = $realtime + 2.0 * RING_PERIOD;
+        end else begin
+            @(negedge ring_clk);
+        end
         ring_rx_data.delete();
         ring_rx_valid.delete();
         for (int i = 0; i < bytes.size(); i++)
@@ -923,6 +939,25 @@
         ring_read(ADDR_STATUS, value, refused);
     endtask
 
+    // A STATUS read whose address byte is taken at the third rising ring_clk
+    // edge after change_ns
+    task automatic read_status_after(realtime change_ns, output bit [31:0] value, output realtime address_ns);
+        bit refused;
+        ring_align_ns = change_ns;
+        ring_read(ADDR_STATUS, value, refused);
+        address_ns = ring_address_ns;
+    endtask
+
+    task automatic expect_overload(bit [1:0] want, string group, string step);
+        bit [31:0] value;
+        read_status(value);
+        if (value[ST_OVERLOAD +: 2] != want)
+            fail(group, $sformatf("%s: overload bits %b, expected %b (STATUS 0x%03h)", step,
+                                  value[ST_OVERLOAD +: 2], want, value[11:0]));
+        else
+            note(group);
+    endtask
+
     // Reads STATUS at a quiet time and compares every bit that the model
     // knows
     task automatic check_status(string group);
@@ -932,7 +967,7 @@
             fail(group, "readout_busy set with no apply");
         if (!value[ST_CORE_CONFIGURED])
             fail(group, "core_configured clear");
-        if (value[31:10] != 0)
+        if (value[31:12] != 0)
             fail(group, $sformatf("unused STATUS bits set: 0x%08h", value));
         for (int lane = 0; lane < LANES; lane++)
             check_lane_status(lane, value);
@@ -950,14 +985,15 @@
                 note(group);
     endtask
 
-    // The capture of an apply clears the sticky overflow and overlap bits
+    // The capture of an apply clears the sticky overflow, overlap and
+    // overload bits
     task automatic expect_sticky_clear(string group);
         bit [31:0] value;
         read_status(value);
         for (int lane = 0; lane < LANES; lane++)
-            if (value[ST_OVERLAP + lane] || value[ST_FIFO_OVERFLOW + lane])
+            if (value[ST_OVERLAP + lane] || value[ST_FIFO_OVERFLOW + lane] || value[ST_OVERLOAD + lane])
                 fail(group, $sformatf("lane %0d sticky bits still set after an apply: STATUS 0x%03h", lane,
-                                      value[9:0]));
+                                      value[11:0]));
             else
                 note(group);
     endtask
@@ -1117,7 +1153,7 @@
             read_status(value);
             if (!value[ST_CORE_CONFIGURED] || value[ST_APPLY_PENDING] || value[ST_READOUT_BUSY] ||
                 !value[ST_WRITE_REFUSED]) begin
-                fail("scan hold", $sformatf("%s: STATUS 0x%03h on read %0d, the domain was reset", step, value[9:0], i));
+                fail("scan hold", $sformatf("%s: STATUS 0x%03h on read %0d, the domain was reset", step, value[11:0], i));
                 break;
             end
             note("scan hold");
@@ -1386,22 +1422,28 @@
         bit [7:0]    got[$];
         bit          got_valid[$];
 
+        // One full-scale sample in each lane after every restart of the
+        // input, so that both overload bits are set before each reset
         cfg = fast_config(1'b1, 0, 1024);
         clear_stimulus();
         noise_amp = 100000;
         zs_bin[0] = 5;
         zs_bin[1] = 250;
+        pulse_map[pulse_key(0, 400, 5)]   = FULL_SCALE;
+        pulse_map[pulse_key(1, 700, 250)] = FULL_SCALE;
         apply_config(cfg, "resets");
         start_traffic();
         wait_core(2500 + random_range(0, 300));
+        expect_overload(2'b11, "core reset", "before the core reset");
 
         // Core reset alone in mid-traffic, with a sample in the first cycle
-        // after it ends
+        // after it ends, and STATUS read at once
         @(posedge core_clk);
         #(1.0);
         core_reset_pulse(4);
         wait_core(1);
         stop_traffic();
+        expect_overload(2'b00, "core reset", "first read after the core reset");
         check_model_errors();
         core_reconfigured("core reset");
         start_traffic();
@@ -1424,6 +1466,8 @@
         read_status(value);
         if (value[ST_WRITE_REFUSED] || value[ST_APPLY_PENDING] || !value[ST_CORE_CONFIGURED])
             fail("ring reset", $sformatf("STATUS 0x%08h after a ring reset", value));
+        if (value[ST_OVERLOAD +: 2] != 2'b11)
+            fail("ring reset", $sformatf("overload bits %b after a ring reset, expected 11", value[ST_OVERLOAD +: 2]));
         wait_core(2200);
         check_status("ring reset");
 
@@ -1441,6 +1485,7 @@
         stop_traffic();
         core_reconfigured("both resets");
         read_expect(ADDR_DWELL, DWELL_RESET, "both resets");
+        expect_overload(2'b00, "both resets", "after both resets");
         apply_config(cfg, "both resets");
         start_traffic();
         wait_core(2600);
@@ -1449,6 +1494,7 @@
         // A core reset while an apply is pending: the apply that the core
         // requests after its reset serves the request
         stop_traffic();
+        pulse_map.delete();
         drain_stream(3000, "core reset in apply");
         write_config(cfg, "core reset in apply");
         request_apply("core reset in apply");
@@ -1705,7 +1751,7 @@
         read_status(value);
         pending_tolerated = 1'b0;
         if (value[ST_CORE_CONFIGURED] && !value[ST_APPLY_PENDING] && !value[ST_READOUT_BUSY])
-            fail("scan hold", $sformatf("core reset with test_mode low: STATUS 0x%03h shows no reset", value[9:0]));
+            fail("scan hold", $sformatf("core reset with test_mode low: STATUS 0x%03h shows no reset", value[11:0]));
         else
             note("scan hold");
         check_model_errors();
@@ -1722,7 +1768,7 @@
         read_expect(ADDR_CTRL, CTRL_RESET, "scan hold");
         read_status(value);
         if (value[ST_WRITE_REFUSED] || value[ST_APPLY_PENDING] || !value[ST_CORE_CONFIGURED])
-            fail("scan hold", $sformatf("ring reset with test_mode low: STATUS 0x%03h", value[9:0]));
+            fail("scan hold", $sformatf("ring reset with test_mode low: STATUS 0x%03h", value[11:0]));
         else
             note("scan hold");
         wait_core(1500);
@@ -2410,6 +2456,214 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Run: overload
+    // -------------------------------------------------------------------------
+    // One sample on one lane through the models, set up at a rising core_clk
+    // edge. Returns the next rising edge, at which the lane port presents it.
+    task automatic single_sample(int lane, bit [17:0] x, output realtime port_edge);
+        int     bin;
+        longint position;
+        bin      = cur_cfg.zero_span ? zs_bin[lane] : tx_bin[lane];
+        position = cur_cfg.zero_span ? tx_index[lane] : tx_frame[lane];
+        pulse_map[pulse_key(lane, position, bin)] = x;
+        stop_after_index[lane] = tx_index[lane] + 1;
+        traffic_on[lane]       = 1'b1;
+        port_edge              = $realtime + core_period;
+    endtask
+
+    task automatic test_overload();
+        det_config_t cfg;
+        det_config_t sweep_cfg;
+        det_config_t span_cfg;
+        bit [31:0]   value;
+        realtime     port_edge;
+        realtime     change_ns;
+        realtime     address_ns;
+        realtime     earliest;
+        realtime     latest;
+
+        sweep_cfg = fast_config(1'b0, 0, 12);
+        span_cfg  = fast_config(1'b1, 0, 1024);
+        clear_stimulus();
+        for (int lane = 0; lane < LANES; lane++)
+            for (int b = 0; b < BINS; b++)
+                level[lane][b] = 18'(1000 + 40 * b);
+        zs_bin[0] = 21;
+        zs_bin[1] = 200;
+
+        // A full-scale sample in one lane sets that lane's bit alone. The
+        // other lane takes 262,142 counts at the same place.
+        for (int zero_span = 0; zero_span < 2; zero_span++)
+            for (int lane = 0; lane < LANES; lane++) begin
+                string mode;
+                cfg  = zero_span ? span_cfg : sweep_cfg;
+                mode = cfg.zero_span ? "zero span" : "sweep";
+                apply_config(cfg, "overload lane");
+                expect_overload(2'b00, "overload lane", "after the apply");
+                pulse_map.delete();
+                if (zero_span) begin
+                    pulse_map[pulse_key(lane, 300, zs_bin[lane])]         = FULL_SCALE;
+                    pulse_map[pulse_key(1 - lane, 300, zs_bin[1 - lane])] = FULL_SCALE - 1;
+                    start_traffic();
+                    wait_index(700);
+                    stop_traffic();
+                end else begin
+                    pulse_map[pulse_key(lane, 5, 77)]     = FULL_SCALE;
+                    pulse_map[pulse_key(1 - lane, 5, 77)] = FULL_SCALE - 1;
+                    start_traffic();
+                    wait_frame(8);
+                    stop_after(255);
+                end
+                expect_overload(2'b01 << lane, "overload lane", $sformatf("full scale on lane %0d in %s", lane, mode));
+                check_status("overload lane");
+            end
+        pulse_map.delete();
+
+        // 262,142 counts on both lanes for 300 samples
+        apply_config(span_cfg, "overload below");
+        burst_first = 100;
+        burst_last  = 399;
+        burst_level = FULL_SCALE - 1;
+        start_traffic();
+        wait_index(600);
+        stop_traffic();
+        clear_stimulus();
+        for (int lane = 0; lane < LANES; lane++)
+            for (int b = 0; b < BINS; b++)
+                level[lane][b] = 18'(1000 + 40 * b);
+        expect_overload(2'b00, "overload below", "262,142 counts on both lanes");
+        check_status("overload below");
+
+        // Full scale on a disabled lane, while the enabled lane takes levels
+        for (int lane = 0; lane < LANES; lane++) begin
+            cfg = span_cfg;
+            cfg.lane_enable = 2'b10 >> lane;
+            apply_config(cfg, "overload disabled");
+            pulse_map.delete();
+            for (int i = 0; i < 50; i++)
+                pulse_map[pulse_key(lane, 100 + 3 * i, zs_bin[lane])] = FULL_SCALE;
+            start_traffic();
+            wait_index(400);
+            stop_traffic();
+            expect_overload(2'b00, "overload disabled", $sformatf("full scale on disabled lane %0d", lane));
+            check_status("overload disabled");
+        end
+        pulse_map.delete();
+
+        // Full-scale samples of bin 7 in sweep, before the lanes start,
+        // through a whole apply and after it. Every one is dropped, so the
+        // dropped bits are set and the overload bits are not.
+        apply_config(sweep_cfg, "overload dropped");
+        for (int lane = 0; lane < LANES; lane++)
+            for (int i = 0; i < 4000; i++)
+                raw_queue[lane].push_back('{bin: 8'd7, sample: FULL_SCALE});
+        wait_core(200);
+        write_config(sweep_cfg, "overload dropped");
+        request_apply("overload dropped");
+        wait_apply_done("overload dropped");
+        model_apply(sweep_cfg);
+        restart_traffic_position();
+        if (raw_queue[0].size() == 0 || raw_queue[1].size() == 0)
+            fail("overload dropped", "the dropped samples ran out before the apply completed");
+        while (raw_queue[0].size() > 0 || raw_queue[1].size() > 0)
+            @(negedge core_clk);
+        wait_core(20);
+        read_status(value);
+        if (value[ST_OVERLOAD +: 2] != 2'b00 || value[ST_DROPPED +: 2] != 2'b11)
+            fail("overload dropped", $sformatf("overload bits %b and dropped bits %b after dropped full-scale samples, expected 00 and 11",
+                                               value[ST_OVERLOAD +: 2], value[ST_DROPPED +: 2]));
+        else
+            note("overload dropped");
+
+        // The models never saw the raw samples, so their dropped bits are
+        // set here to match the clear sweep's
+        for (int lane = 0; lane < LANES; lane++)
+            for (int h = 0; h < hyp[lane].size(); h++)
+                hyp[lane][h].dropped = 1'b1;
+        check_status("overload dropped");
+
+        // Both bits set, then kept through ones written to STATUS and a ring
+        // reset, and cleared by an apply
+        apply_config(span_cfg, "overload clear");
+        pulse_map[pulse_key(0, 50, zs_bin[0])] = FULL_SCALE;
+        pulse_map[pulse_key(1, 60, zs_bin[1])] = FULL_SCALE;
+        start_traffic();
+        wait_index(200);
+        stop_traffic();
+        expect_overload(2'b11, "overload clear", "full scale on both lanes");
+        write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, "overload clear");
+        expect_overload(2'b11, "overload clear", "after ones written to STATUS");
+        @(posedge ring_clk);
+        #(1.0);
+        ring_reset_pulse(4);
+        wait_core(100);
+        expect_overload(2'b11, "overload clear", "after a ring reset");
+        check_status("overload clear");
+        apply_config(span_cfg, "overload clear");
+        expect_overload(2'b00, "overload clear", "after an apply");
+        check_status("overload clear");
+
+        // Both bits set again, and cleared by a core reset. The registers
+        // hold an invalid dwell, so that no apply follows the reset until
+        // APPLY is written, and only the reset can clear the bits.
+        start_traffic();
+        wait_index(200);
+        stop_traffic();
+        expect_overload(2'b11, "overload core reset", "full scale on both lanes");
+        write_expect(ADDR_DWELL, 32'd5, 1'b0, "overload core reset");
+        @(posedge core_clk);
+        #(1.0);
+        core_reset_pulse(4);
+        expect_overload(2'b00, "overload core reset", "first read after the core reset");
+        wait_core(300);
+        read_status(value);
+        if (value[ST_CORE_CONFIGURED] || value[ST_OVERLOAD +: 2] != 2'b00)
+            fail("overload core reset", $sformatf("STATUS 0x%03h with no configuration after the core reset", value[11:0]));
+        else
+            note("overload core reset");
+        write_expect(ADDR_DWELL, {8'd0, span_cfg.dwell}, 1'b0, "overload core reset");
+        request_apply("overload core reset");
+        wait_apply_done("overload core reset");
+        wait_core(300);
+        model_apply(span_cfg);
+        restart_traffic_position();
+        check_status("overload core reset");
+        pulse_map.delete();
+
+        // Latency: a read whose address byte is taken at the third rising
+        // ring_clk edge after the core's bit changes shows the bit. The core's
+        // bit changes two core_clk cycles after the edge at which the port
+        // presents the sample. The sample is set up 0 to 15 core_clk cycles
+        // after a ring_clk edge, which covers every phase of the two clocks.
+        earliest = 1.0e9;
+        latest   = 0.0;
+        for (int delay = 0; delay < 16; delay++) begin
+            apply_config(span_cfg, "overload latency");
+            for (int lane = 0; lane < LANES; lane++) begin
+                @(posedge ring_clk);
+                repeat (delay + 1) @(posedge core_clk);
+                single_sample(lane, FULL_SCALE, port_edge);
+                change_ns = port_edge + 2.0 * core_period;
+                read_status_after(change_ns, value, address_ns);
+                if (address_ns - change_ns > 3.0 * RING_PERIOD)
+                    fail("bench", $sformatf("timed read taken %0.3f ns after the change", address_ns - change_ns));
+                if (address_ns - change_ns < earliest)
+                    earliest = address_ns - change_ns;
+                if (address_ns - change_ns > latest)
+                    latest = address_ns - change_ns;
+                if (value[ST_OVERLOAD +: 2] != (lane == 0 ? 2'b01 : 2'b11))
+                    fail("overload latency", $sformatf("lane %0d, delay %0d: overload bits %b in a read taken %0.3f ns after the core's bit changed",
+                                                       lane, delay, value[ST_OVERLOAD +: 2], address_ns - change_ns));
+                else
+                    note("overload latency");
+            end
+            check_status("overload latency");
+        end
+        $display("NOTE overload latency: 32 reads taken %0.3f to %0.3f ns after the core's bit changed", earliest, latest);
+        read_expect(ADDR_ID, ID_VALUE, "overload");
+    endtask
+
+    // -------------------------------------------------------------------------
     // Run: random
     // -------------------------------------------------------------------------
     function automatic bit [31:0] random_k();
@@ -2487,6 +2741,43 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // Test list
+    // -------------------------------------------------------------------------
+    // A run may name several tests, separated by commas, which run in turn
+    // and share the checks at the end
+    function automatic void split_tests();
+        int start;
+        start = 0;
+        for (int i = 0; i <= test_name.len(); i++)
+            if (i == test_name.len() || test_name[i] == ",") begin
+                test_list.push_back(test_name.substr(start, i - 1));
+                start = i + 1;
+            end
+    endfunction
+
+    function automatic bit test_listed(string name);
+        foreach (test_list[i])
+            if (test_list[i] == name)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic bit test_known(string name);
+        string known[$];
+        known = '{"workload", "zerospan", "idle", "resets", "apply", "backpressure", "overlap", "extremes",
+                  "boundary", "ring", "random", "overload"};
+        foreach (known[i])
+            if (known[i] == name)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    task automatic wait_turn(string name);
+        while (test_list[test_turn] != name)
+            @(test_turn);
+    endtask
+
+    // -------------------------------------------------------------------------
     // Main
     // -------------------------------------------------------------------------
     initial begin
@@ -2522,6 +2813,8 @@
         ring_quiet         = 0;
         pending_tolerated  = 1'b0;
         ring_packets       = 0;
+        ring_align_ns      = 0.0;
+        ring_address_ns    = 0.0;
         ring_in_valid      = 1'b0;
         ring_in_data       = '0;
         stream_tready      = 1'b0;
@@ -2551,6 +2844,7 @@
 
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
+        split_tests();
         if (!$value$plusargs("seed=%d", seed))
             seed = 1;
         rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
@@ -2563,14 +2857,23 @@
 
         bring_up();
         test_started = 1'b1;
-        wait (test_done);
+        foreach (test_list[i]) begin
+            test_turn = i;
+            if (!test_known(test_list[i])) begin
+                fail("bench", {"unknown test ", test_list[i]});
+                continue;
+            end
+            wait (test_done);
+            test_done = 1'b0;
+        end
         end_of_test();
     end
 
     // Each run is a process of its own, which keeps every one small
     initial begin
         wait (test_started);
-        if (test_name == "workload") begin
+        if (test_listed("workload")) begin
+            wait_turn("workload");
             test_workload();
             test_done = 1'b1;
         end
@@ -2578,7 +2881,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "zerospan") begin
+        if (test_listed("zerospan")) begin
+            wait_turn("zerospan");
             test_zerospan();
             test_done = 1'b1;
         end
@@ -2586,7 +2890,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "idle") begin
+        if (test_listed("idle")) begin
+            wait_turn("idle");
             test_idle();
             test_done = 1'b1;
         end
@@ -2594,7 +2899,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "resets") begin
+        if (test_listed("resets")) begin
+            wait_turn("resets");
             test_resets();
             test_done = 1'b1;
         end
@@ -2602,7 +2908,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "apply") begin
+        if (test_listed("apply")) begin
+            wait_turn("apply");
             test_apply();
             test_done = 1'b1;
         end
@@ -2610,7 +2917,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "backpressure") begin
+        if (test_listed("backpressure")) begin
+            wait_turn("backpressure");
             test_backpressure();
             test_done = 1'b1;
         end
@@ -2618,7 +2926,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "overlap") begin
+        if (test_listed("overlap")) begin
+            wait_turn("overlap");
             test_overlap();
             test_done = 1'b1;
         end
@@ -2626,7 +2935,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "extremes") begin
+        if (test_listed("extremes")) begin
+            wait_turn("extremes");
             test_extremes();
             test_done = 1'b1;
         end
@@ -2634,7 +2944,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "boundary") begin
+        if (test_listed("boundary")) begin
+            wait_turn("boundary");
             test_boundary();
             test_done = 1'b1;
         end
@@ -2642,7 +2953,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "ring") begin
+        if (test_listed("ring")) begin
+            wait_turn("ring");
             test_ring();
             test_done = 1'b1;
         end
@@ -2650,7 +2962,8 @@
 
     initial begin
         wait (test_started);
-        if (test_name == "random") begin
+        if (test_listed("random")) begin
+            wait_turn("random");
             test_random();
             test_done = 1'b1;
         end
@@ -2658,8 +2971,9 @@
 
     initial begin
         wait (test_started);
-        if (test_name != "workload" && test_name != "zerospan" && test_name != "idle" && test_name != "resets" && test_name != "apply" && test_name != "backpressure" && test_name != "overlap" && test_name != "extremes" && test_name != "boundary" && test_name != "ring" && test_name != "random") begin
-            fail("bench", {"unknown test ", test_name});
+        if (test_listed("overload")) begin
+            wait_turn("overload");
+            test_overload();
             test_done = 1'b1;
         end
     end
