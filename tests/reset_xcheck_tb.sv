// -----------------------------------------------------------------------------
// reset_xcheck_tb.sv
// Four-state check of control outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam int  LANES        = 2;
    localparam int  CHAINS       = 17;
    localparam real CORE_PERIOD  = 6.25;
    localparam real RING_PERIOD  = 20.0;
    localparam int  CHECK_CYCLES = 1000;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------
    logic                core_clk   = 1'b0;
    logic                ring_clk   = 1'b0;
    logic                core_rst_n = 1'b1;
    logic                ring_rst_n = 1'b1;
    logic [LANES-1:0]    lane_valid  = '0;
    logic [8*LANES-1:0]  lane_bin    = '0;
    logic [18*LANES-1:0] lane_sample = '0;
    logic [63:0]         stream_tdata;
    logic                stream_tvalid;
    logic                stream_tready = 1'b1;
    logic                stream_tlast;
    logic                stream_tid;
    logic [7:0]          stream_tuser;
    logic [7:0]          ring_in_data  = '0;
    logic                ring_in_valid = 1'b0;
    logic [7:0]          ring_out_data;
    logic                ring_out_valid;
    logic                scan_en   = 1'b0;
    logic                test_mode = 1'b0;
    logic [CHAINS-1:0]   scan_in   = '0;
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
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #(7.3);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    bit      judged = 1'b0;
    int      unknowns;
    int      core_checks;
    int      ring_checks;
    bit      reported[string];

    function automatic void expect_known(string name, logic [63:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            if (!reported.exists(name)) begin
                reported[name] = 1'b1;
                $error("XCHECK X on %s at %0.3f ns", name, $realtime);
            end
        end
    endfunction

    always @(negedge core_clk) begin
        if (judged) begin
            core_checks++;
            expect_known("stream_tvalid", 64'(stream_tvalid));
            expect_known("stream_tlast", 64'(stream_tlast));
            expect_known("scan_out", 64'(scan_out));
            if (stream_tvalid === 1'b1) begin
                expect_known("stream_tid", 64'(stream_tid));
                expect_known("stream_tuser", 64'(stream_tuser));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (judged) begin
            ring_checks++;
            expect_known("ring_out_valid", 64'(ring_out_valid));
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------
    // Both resets are asserted before the first clock edge, so that the
    // assertions in the RTL see a reset from the start. Each is held for its
    // minimum length with its clock running, and the ring reset ends last.
    initial begin
        unknowns    = 0;
        core_checks = 0;
        ring_checks = 0;

        #(0.5);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                #(4.0 * CORE_PERIOD);
                core_rst_n = 1'b1;
            end
            begin
                @(posedge ring_clk);
                #(4.0 * RING_PERIOD);
                ring_rst_n = 1'b1;
            end
        join

        judged = 1'b1;
        repeat (CHECK_CYCLES) @(posedge core_clk);
        judged = 1'b0;

        $display("XCHECK %0d core and %0d ring cycles judged, %0d unknown values", core_checks, ring_checks,
                 unknowns);
        if (unknowns == 0 && core_checks > 0 && ring_checks > 0)
            $display("XCHECK PASS");
        else
            $error("XCHECK FAIL");
        $finish;
    end

endmodule
