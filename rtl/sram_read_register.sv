// Output register of an SRAM wrapper, clocked only in the cycle after a read

module sram_read_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read,
  input  logic [WIDTH-1:0] macro_dout,
  output logic [WIDTH-1:0] dout
);

  logic read_last;
  logic dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= read;
    end
  end

  clock_gate u_dout_gate (
    .clk_in  (clk),
    .enable  (read_last),
    .scan_en (scan_en),
    .clk_out (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

endmodule
