// ----------------------------------------------------------------------
// shp_sram_2p.sv   Two-port 1024x32 SRAM wrapper
// ----------------------------------------------------------------------

module shp_sram_2p (
    input  logic        clk_a,
    input  logic        write_en,
    input  logic [9:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        clk_b,
    input  logic        read_en,
    input  logic [9:0]  read_addr,
    output logic [31:0] read_data
);

    // Port A writes and port B reads. A_DLY and B_DLY are tied high as the
    // macro's datasheet asks; BIST inputs stay inactive.
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_ram (
        .A_CLK       (clk_a),
        .A_MEN       (write_en),
        .A_WEN       (write_en),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk_b),
        .B_MEN       (read_en),
        .B_WEN       (1'b0),
        .B_REN       (read_en),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
