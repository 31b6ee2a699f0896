// Two-port 256 x 32 SRAM: port A reads, port B writes, BIST through port A

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,

  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] macro_dout;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [7:0]  macro_bist_addr;
  logic        macro_bist_data;

  // March C- writes solid backgrounds, so one bit of the BIST data is registered
  // here and spread over the word at the macro, which keeps the long wire to one load.
  sram_bist_stage u_bist_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .functional_busy (a_ren || b_wen),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_din[0]),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_data (macro_bist_data)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_ren),
    .A_WEN       (1'b0),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  ({32{macro_bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_wen),
    .B_WEN       (b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // A read reaches the macro pins, functional or BIST. BIST counts from macro_bist_ren,
  // the stage's copy at the pin, because bist_ren itself is a cycle early.
  sram_read_register #(
    .WIDTH (32)
  ) u_read_register (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (a_ren || macro_bist_ren),
    .macro_dout (macro_dout),
    .dout       (a_dout)
  );

endmodule
