// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain in the netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS    = 17;
    localparam real PERIOD_NS = 40.0;
    localparam int  PATTERN   = 256;

    // -------------------------------------------------------------------------
    // Clocks and ports
    // -------------------------------------------------------------------------

    // Both clocks shift at the same period and phase
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #(PERIOD_NS / 2) begin
        core_clk = ~core_clk;
        ring_clk = ~ring_clk;
    end

    logic              scan_en   = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    wire [63:0] stream_tdata;
    wire [7:0]  stream_tuser;
    wire [7:0]  ring_out_data;
    wire        stream_tvalid, stream_tlast, stream_tid, ring_out_valid;

    gimpo_det dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .lane_valid     (2'b00),
        .lane_bin       (16'h0000),
        .lane_sample    (36'h0),
        .stream_tdata   (stream_tdata),
        .stream_tvalid  (stream_tvalid),
        .stream_tready  (1'b0),
        .stream_tlast   (stream_tlast),
        .stream_tid     (stream_tid),
        .stream_tuser   (stream_tuser),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_data   (8'h00),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Chain lengths from the netlist
    // -------------------------------------------------------------------------

    int unsigned length   [CHAINS];
    bit          inverted [CHAINS];
    int unsigned scan_flops;
    int unsigned longest;
    int          errors;

    function automatic int unsigned number_plusarg(string name);
        int unsigned value;
        if (!$value$plusargs({name, "=%d"}, value)) begin
            $fatal(1, "SCAN missing plusarg +%s", name);
        end
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Pattern
    // -------------------------------------------------------------------------

    // The first bit of every chain is a one after a flush of zeros, and
    // marks where the chain's length is measured. A 15-bit LFSR with its
    // own seed for each chain follows, giving runs of both values.
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] seen [$];

    function automatic void make_pattern(int unsigned bits);
        logic [14:0]       lfsr [CHAINS];
        logic [CHAINS-1:0] word;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 15'(16'h1d3b * (chain + 1));
        end
        sent.push_back('1);
        for (int unsigned bit_index = 1; bit_index < bits; bit_index++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                word[chain] = lfsr[chain][14];
                lfsr[chain] = {lfsr[chain][13:0], lfsr[chain][14] ^ lfsr[chain][13]};
            end
            sent.push_back(word);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // Inputs change and outputs are sampled at falling edges, half a period
    // away from every rising edge of either clock
    initial begin
        longest    = 0;
        errors     = 0;
        scan_flops = number_plusarg("scan_flops");
        if (number_plusarg("chains") != CHAINS) begin
            $fatal(1, "SCAN the netlist has %0d chains, the harness %0d",
                   number_plusarg("chains"), CHAINS);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain]   = number_plusarg($sformatf("length_%0d", chain));
            inverted[chain] = number_plusarg($sformatf("inverted_%0d", chain)) != 0;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        make_pattern(longest + PATTERN);

        for (int unsigned cycle = 0; cycle < longest + 8; cycle++) begin
            @(negedge core_clk);
            scan_in = '0;
        end
        @(negedge core_clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out[chain] !== inverted[chain]) begin
                $error("SCAN chain %0d: scan_out is %b after a flush of %0d zeros",
                       chain, scan_out[chain], longest + 8);
                errors++;
            end
        end

        scan_in = sent[0];
        for (int unsigned cycle = 0; cycle < sent.size(); cycle++) begin
            @(negedge core_clk);
            seen.push_back(scan_out);
            if (cycle + 1 < sent.size()) begin
                scan_in = sent[cycle + 1];
            end
        end

        judge();
        $finish;
    end

    // -------------------------------------------------------------------------
    // Judgement
    // -------------------------------------------------------------------------

    // A bit sent before rising edge t leaves the last flop of a chain of
    // length L after edge t + L - 1, which is sample t + L - 1
    function automatic void judge();
        int unsigned total;
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            int wrong;
            measured = -1;
            wrong    = 0;
            total   += length[chain];
            for (int unsigned sample = 0; sample < seen.size(); sample++) begin
                if ((seen[sample][chain] ^ inverted[chain]) !== 1'b0) begin
                    measured = sample + 1;
                    break;
                end
            end
            if (measured < 0) begin
                $error("SCAN chain %0d: the marker never reached scan_out", chain);
                errors++;
                continue;
            end
            for (int unsigned bit_index = 0; bit_index < PATTERN; bit_index++) begin
                int unsigned sample;
                sample = measured - 1 + bit_index;
                if (sample >= seen.size()
                        || (seen[sample][chain] ^ inverted[chain]) !== sent[bit_index][chain]) begin
                    wrong++;
                end
            end
            $display("SCAN chain %2d  netlist %5d  measured %5d  wrong bits %3d of %0d",
                     chain, length[chain], measured, wrong, PATTERN);
            if (measured != int'(length[chain])) begin
                $error("SCAN chain %0d: measured length %0d, the netlist has %0d flops",
                       chain, measured, length[chain]);
                errors++;
            end
            if (wrong != 0) begin
                $error("SCAN chain %0d: %0d of %0d pattern bits wrong at scan_out",
                       chain, wrong, PATTERN);
                errors++;
            end
        end

        if (total != scan_flops) begin
            $error("SCAN the chains hold %0d of the %0d scan flops", total, scan_flops);
            errors++;
        end
        if (errors == 0) begin
            $display("SCAN PASS %0d chains, %0d flops, %0d pattern bits each",
                     CHAINS, total, PATTERN);
        end else begin
            $display("SCAN FAIL %0d errors", errors);
        end
    endfunction

endmodule
