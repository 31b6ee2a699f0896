// Lag accumulators in four lane groups with one shared code rotator
//
// A pass streams the 127 rows of the frozen buffer once and gives LAG_COUNT consecutive
// lags; accumulator j of a pass with base L works on lag L + j and takes lane j mod 4 of
// every row, so lane group g holds the accumulators with j mod 4 == g. At the end of a pass
// the sums move to a shadow register while the next pass starts, and the shadow shifts them
// out one a cycle through the magnitude pipeline, in increasing lag order.

`ifndef KOLLAM_LAG_COUNT
`define KOLLAM_LAG_COUNT 4
`endif

module lag_array #(
  parameter int LAG_COUNT = `KOLLAM_LAG_COUNT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,

  // search control from the tracker
  input  logic         search_start,
  input  logic         search_cold,
  input  logic [8:0]   search_base,

  // buffer read port of the accumulator
  output logic         rd_en,
  output logic [6:0]   rd_row,
  input  logic [127:0] rd_data,
  output logic         acc_release,

  // lag results, one a cycle
  output logic         res_valid,
  output logic [8:0]   res_lag,
  output logic [5:0]   res_index,
  output logic [31:0]  res_tap,
  output logic [22:0]  res_mag,
  output logic         search_done
);

  localparam int QUADS = LAG_COUNT / 4;
  localparam logic [9:0] TRACKED_LAGS = 10'd64;
  localparam logic [9:0] COLD_LAGS = 10'd508;

  logic                   next_valid;
  logic                   next_first;
  logic                   data_valid;
  logic                   data_last;
  logic                   lane_enable;
  logic [3:0]             lane_first;
  logic [LAG_COUNT/2-1:0] data_code;
  logic [3:0]             lane_clk;
  logic [21:0]            sum_i [LAG_COUNT];
  logic [21:0]            sum_q [LAG_COUNT];

  logic                   search_clk;
  logic                   cold;
  logic [8:0]             base;
  logic                   pass_done;
  logic [4:0]             emit_count;
  logic                   emitting;
  logic [9:0]             result_index;
  logic                   shadow_enable;
  logic                   shadow_clk;
  logic [43:0]            shadow [LAG_COUNT];

  logic                   in_range;
  logic                   last_result;
  logic [9:0]             wrapped_lag;
  logic [21:0]            head_i;
  logic [21:0]            head_q;

  logic                   magnitude_enable;
  logic                   magnitude_clk;

  logic                   m1_valid;
  logic                   m1_last;
  logic [8:0]             m1_lag;
  logic [5:0]             m1_index;
  logic [31:0]            m1_tap;
  logic [21:0]            m1_abs_i;
  logic [21:0]            m1_abs_q;

  logic                   m2_valid;
  logic                   m2_last;
  logic [8:0]             m2_lag;
  logic [5:0]             m2_index;
  logic [31:0]            m2_tap;
  logic [21:0]            m2_big;
  logic [20:0]            m2_half;

  logic                   res_last;

  // Magnitude of a 22-bit sum
  function automatic logic [21:0] absolute(input logic [21:0] value);
    absolute = value[21] ? -value : value;
  endfunction

  // Row sequence and code
  code_rotator #(
    .LAG_COUNT (LAG_COUNT)
  ) u_code_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .start        (search_start),
    .cold         (search_cold),
    .base_quarter (search_base[8:2]),
    .rd_needed    (rd_en),
    .rd_row       (rd_row),
    .next_valid   (next_valid),
    .next_first   (next_first),
    .data_valid   (data_valid),
    .data_last    (data_last),
    .data_final   (acc_release),
    .data_code    (data_code)
  );

  // Lane groups, each under its own clock gate and its own lane of the read bus. The
  // gates open a cycle ahead of the row data so that each group registers its own copy of
  // the first-row flag, which would otherwise fan out to every accumulator bit.
  assign lane_enable = next_valid || data_valid;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    clock_gate u_clock_gate (
      .clk_in  (clk),
      .enable  (lane_enable),
      .scan_en (scan_en),
      .clk_out (lane_clk[g])
    );

    always_ff @(posedge lane_clk[g]) begin
      lane_first[g] <= next_first;
    end

    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      lag_accumulator u_lag_accumulator (
        .clk   (lane_clk[g]),
        .load  (lane_first[g]),
        .chip  (data_code[2*q +: 2]),
        .tap   (rd_data[32*g +: 32]),
        .sum_i (sum_i[4*q+g]),
        .sum_q (sum_q[4*q+g])
      );
    end
  end

  // Search parameters
  clock_gate u_search_gate (
    .clk_in  (clk),
    .enable  (search_start),
    .scan_en (scan_en),
    .clk_out (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cold <= 1'b0;
      base <= '0;
    end else begin
      cold <= search_cold;
      base <= search_base;
    end
  end

  // Pass end and shift-out count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      emit_count <= '0;
      result_index <= '0;
    end else if (clear || search_start) begin
      pass_done <= 1'b0;
      emit_count <= '0;
      result_index <= '0;
    end else begin
      pass_done <= data_valid && data_last;
      if (emitting) begin
        result_index <= result_index + 10'd1;
      end
      if (pass_done) begin
        emit_count <= 5'(LAG_COUNT);
      end else if (emitting) begin
        emit_count <= emit_count - 5'd1;
      end
    end
  end

  assign emitting = emit_count != 5'd0;

  // Shadow of the finished pass, clocked only to load and shift
  assign shadow_enable = pass_done || emitting;

  clock_gate u_shadow_gate (
    .clk_in  (clk),
    .enable  (shadow_enable),
    .scan_en (scan_en),
    .clk_out (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int j = 0; j < LAG_COUNT; j++) begin
      if (pass_done) begin
        shadow[j] <= {sum_i[j], sum_q[j]};
      end else if (j < LAG_COUNT - 1) begin
        shadow[j] <= shadow[j+1];
      end
    end
  end

  assign head_i = shadow[0][43:22];
  assign head_q = shadow[0][21:0];

  // Lags past the window or past 507 are dropped
  assign in_range = cold ? result_index < COLD_LAGS : result_index < TRACKED_LAGS;
  assign last_result = cold ? result_index == COLD_LAGS - 10'd1 : result_index == TRACKED_LAGS - 10'd1;
  assign wrapped_lag = {1'b0, base} + result_index;

  // Magnitude pipeline data, clocked while results shift out and until the last two leave
  // stages 1 and 2. The valid and last flags stay on the free clock.
  assign magnitude_enable = emitting || m1_valid || m2_valid;

  clock_gate u_magnitude_gate (
    .clk_in  (clk),
    .enable  (magnitude_enable),
    .scan_en (scan_en),
    .clk_out (magnitude_clk)
  );

  // Magnitude stage 1: absolute values and tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_last <= 1'b0;
    end else begin
      m1_valid <= emitting && in_range && !clear && !search_start;
      m1_last <= emitting && last_result && !clear && !search_start;
    end
  end

  always_ff @(posedge magnitude_clk) begin
    if (cold) begin
      m1_lag <= result_index[8:0];
    end else if (wrapped_lag >= COLD_LAGS) begin
      m1_lag <= 9'(wrapped_lag - COLD_LAGS);
    end else begin
      m1_lag <= wrapped_lag[8:0];
    end
    m1_index <= result_index[5:0];
    // A sum stays within 2^21, so v >>> 6 needs no saturation to 16 bits
    m1_tap <= {head_i[21:6], head_q[21:6]};
    m1_abs_i <= absolute(head_i);
    m1_abs_q <= absolute(head_q);
  end

  // Magnitude stage 2: larger and smaller part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_last <= 1'b0;
    end else begin
      m2_valid <= m1_valid && !clear && !search_start;
      m2_last <= m1_last && !clear && !search_start;
    end
  end

  always_ff @(posedge magnitude_clk) begin
    m2_lag <= m1_lag;
    m2_index <= m1_index;
    m2_tap <= m1_tap;
    if (m1_abs_i >= m1_abs_q) begin
      m2_big <= m1_abs_i;
      m2_half <= m1_abs_q[21:1];
    end else begin
      m2_big <= m1_abs_q;
      m2_half <= m1_abs_i[21:1];
    end
  end

  // Magnitude stage 3: max + min / 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      search_done <= 1'b0;
    end else begin
      res_valid <= m2_valid && !clear && !search_start;
      res_last <= m2_last && !clear && !search_start;
      search_done <= res_valid && res_last && !clear && !search_start;
    end
  end

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_lag <= '0;
      res_index <= '0;
    end else begin
      res_lag <= m2_lag;
      res_index <= m2_index;
    end
  end

  always_ff @(posedge magnitude_clk) begin
    res_tap <= m2_tap;
    res_mag <= {1'b0, m2_big} + {2'b00, m2_half};
  end

endmodule
