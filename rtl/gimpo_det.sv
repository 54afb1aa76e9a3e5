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

endmodule
