// Row sequence and preamble code elements for the lag accumulators
//
// We step through the frozen buffer one row a cycle, 127 rows a pass, passes back to back,
// and read a row only where some quad meets a nonzero code element. Quad q of
// the accumulators (lags L + 4q to L + 4q + 3 of a pass with base L) needs code element
// C[(row - L/4 - q) mod 127]; each quad keeps that index and steps it with the row, and by
// 1 - LAG_COUNT/4 at a pass boundary. Flags and code elements are delayed to line up with
// the row data, which the accumulator macros return two cycles after the read.

module code_rotator #(
  parameter int LAG_COUNT = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  // search control
  input  logic                   start,
  input  logic                   cold,
  input  logic [6:0]             base_quarter,

  // buffer reads, only for rows that meet a nonzero code element
  output logic                   rd_needed,
  output logic [6:0]             rd_row,

  // row data next cycle, and whether it is a first row
  output logic                   next_valid,
  output logic                   next_first,

  // row data flags and code elements {nonzero, negative} of each quad
  output logic                   data_valid,
  output logic                   data_last,
  output logic                   data_final,
  output logic [LAG_COUNT/2-1:0] data_code
);

  localparam int QUADS = LAG_COUNT / 4;
  localparam int TRACKED_PASSES = (64 + LAG_COUNT - 1) / LAG_COUNT;
  localparam int COLD_PASSES = (508 + LAG_COUNT - 1) / LAG_COUNT;
  localparam logic [6:0] LAST_ROW = 7'd126;
  localparam logic [7:0] QUAD_STEP = 8'd128 - 8'(QUADS);

  // Preamble code 9 of the HRP UWB PHY (IEEE Std 802.15.4, length-127 ternary codes),
  // element k at bit k
  localparam logic [126:0] CODE_NONZERO = 127'h7143040fea99dd2c6f6b648e17cae689;
  localparam logic [126:0] CODE_NEGATIVE = 127'h31410006880811080161640801406680;

  logic        rd_en;
  logic        rd_en_next;
  logic [6:0]  row;
  logic [7:0]  pass;
  logic [7:0]  last_pass;
  logic [6:0]  shift;
  logic [6:0]  index [QUADS];
  logic [6:0]  index_next [QUADS];
  logic        nonzero_next;
  logic [1:0]  code_read [QUADS];
  logic        read_last;
  logic        read_final;

  // First code index of each quad, -(L/4 + q) mod 127
  function automatic logic [6:0] first_index(input logic [6:0] quarter, input logic [1:0] quad);
    logic [7:0] total;
    logic [7:0] folded;
    total = {1'b0, quarter} + {6'd0, quad};
    folded = total >= 8'd127 ? total - 8'd127 : total;
    first_index = folded == 8'd0 ? 7'd0 : 7'd127 - folded[6:0];
  endfunction

  // Next code index within a pass and across a pass boundary
  function automatic logic [6:0] next_index(input logic [6:0] current, input logic boundary);
    logic [7:0] stepped;
    if (boundary) begin
      stepped = {1'b0, current} + QUAD_STEP;
      next_index = stepped >= 8'd127 ? 7'(stepped - 8'd127) : stepped[6:0];
    end else begin
      next_index = current == LAST_ROW ? 7'd0 : current + 7'd1;
    end
  endfunction

  assign shift = cold ? 7'd0 : base_quarter;

  // Row and pass counters
  always_comb begin
    if (clear) begin
      rd_en_next = 1'b0;
    end else if (start) begin
      rd_en_next = 1'b1;
    end else if (rd_en && row == LAST_ROW && pass == last_pass) begin
      rd_en_next = 1'b0;
    end else begin
      rd_en_next = rd_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= rd_en_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      pass <= '0;
      last_pass <= '0;
    end else if (!clear) begin
      if (start) begin
        row <= '0;
        pass <= '0;
        last_pass <= cold ? 8'(COLD_PASSES - 1) : 8'(TRACKED_PASSES - 1);
      end else if (rd_en) begin
        if (row == LAST_ROW) begin
          row <= '0;
          pass <= pass + 8'd1;
        end else begin
          row <= row + 7'd1;
        end
      end
    end
  end

  assign rd_row = row;

  // Code index of each quad
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      if (start) begin
        index_next[q] = first_index(shift, 2'(q));
      end else if (rd_en) begin
        index_next[q] = next_index(index[q], row == LAST_ROW);
      end else begin
        index_next[q] = index[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUADS; q++) begin
      index[q] <= index_next[q];
    end
  end

  // Read only rows with a nonzero element. A zero element adds nothing whatever the tap, so
  // on a skipped row the data bus can keep the last row read.
  always_comb begin
    nonzero_next = 1'b0;
    for (int q = 0; q < QUADS; q++) begin
      nonzero_next = nonzero_next || CODE_NONZERO[index_next[q]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_needed <= 1'b0;
    end else begin
      rd_needed <= rd_en_next && nonzero_next;
    end
  end

  // Code lookup, a cycle after the read; a new start drops the reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= rd_en && !clear && !start;
    end
  end

  always_ff @(posedge clk) begin
    next_first <= row == 7'd0;
    read_last <= row == LAST_ROW;
    read_final <= row == LAST_ROW && pass == last_pass;
    for (int q = 0; q < QUADS; q++) begin
      code_read[q] <= {CODE_NONZERO[index[q]], CODE_NEGATIVE[index[q]]};
    end
  end

  // Aligned with the row data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_final <= 1'b0;
    end else begin
      data_valid <= next_valid && !clear && !start;
      data_final <= next_valid && read_final && !clear && !start;
    end
  end

  always_ff @(posedge clk) begin
    data_last <= read_last;
    for (int q = 0; q < QUADS; q++) begin
      data_code[2*q +: 2] <= code_read[q];
    end
  end

endmodule
