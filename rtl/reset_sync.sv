// -----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous assertion, synchronized release
// -----------------------------------------------------------------------------
module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic sync;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // test_mode holds the reset released through shift and capture, so that
    // scan data in these flops never reaches the reset pins
    assign rst_n = sync | test_mode;

endmodule
