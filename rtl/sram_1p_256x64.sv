// -----------------------------------------------------------------------------
// sram_1p_256x64.sv
// Single-port 256x64 SRAM wrapper
// -----------------------------------------------------------------------------
module sram_1p_256x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        wr,
    input  logic [7:0]  addr,
    input  logic [63:0] wr_data,
    output logic [63:0] rd_data
);

    // BIST inputs tied inactive, delay select tied high as the datasheet asks
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & wr),
        .A_REN       (en & ~wr),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
