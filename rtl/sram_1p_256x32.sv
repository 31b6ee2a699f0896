// Single-port 256 x 32 SRAM with its BIST port

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,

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
    .functional_busy (men),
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

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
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
    .A_BIST_BM   ({32{1'b1}})
  );

  // A read reaches the macro pins, functional or BIST. BIST counts from macro_bist_ren,
  // the stage's copy at the pin, because bist_ren itself is a cycle early.
  sram_read_register #(
    .WIDTH (32)
  ) u_read_register (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (ren || macro_bist_ren),
    .macro_dout (macro_dout),
    .dout       (dout)
  );

endmodule
