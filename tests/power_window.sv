// -----------------------------------------------------------------------------
// power_window.sv
// Activity dump of the netlist over a short window
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module power_window;

    string dump_file;
    real   from_ns;
    real   to_ns;

    // The dump starts with the window, so that the file's first time stamp
    // opens the span that the power tool averages over, and the run ends
    // with it, because a $dumpoff would add an X to every net. Depth 2 takes
    // the cell pins, which the power tool matches by instance and pin name.
    // The bench's own window flag must be set at both ends.
    bit open_at_start;

    initial begin
        if (!($value$plusargs("power_vcd=%s", dump_file)
              && $value$plusargs("power_from_ns=%f", from_ns)
              && $value$plusargs("power_to_ns=%f", to_ns)
              && to_ns > from_ns))
            $fatal(1, "POWER WINDOW needs +power_vcd, +power_from_ns and +power_to_ns");
        #(from_ns);
        $dumpfile(dump_file);
        $dumpvars(2, gimpo_det_tb.dut);
        open_at_start = gimpo_det_tb.window_open;
        #(to_ns - from_ns);
        $dumpflush;
        if (!(open_at_start && gimpo_det_tb.window_open))
            $fatal(1, "POWER WINDOW %0.3f to %0.3f ns lies outside the bench's steady window", from_ns, to_ns);
        $display("POWER WINDOW %0.3f to %0.3f ns, inside the bench's steady window", from_ns, to_ns);
        $finish;
    end

endmodule

bind gimpo_det_tb power_window u_power_window ();
