// Coherent symbol accumulator with SFD detection and carrier loop
//
// Each derotated group is one row of the 127-row buffer in the four accumulator macros: the
// row is read on port A, the group is added with saturation and the sum is written back on
// port B four cycles later. In parallel we correlate each symbol with the sign of the buffer
// read before the add, classify the symbol at its last row, look for the SFD pattern in the
// class history and, on a clearly positive symbol, estimate its phase against the template. The
// change of that estimate from the previous positive symbol is the derotator's frequency step.
// After the SFD the buffer is frozen and port A belongs to the lag array until it releases it.

module coh_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  // configuration
  input  logic [7:0]   cfg_restart_symbols,
  input  logic [3:0]   cfg_sym_shift,
  input  logic [15:0]  cfg_carrier_gain,

  // blink arm from the tracker
  input  logic         arm,
  input  logic         arm_cold,
  input  logic         abort,

  // derotated groups
  input  logic         y_valid,
  input  logic         y_timeout,
  input  logic         y_first,
  input  logic [47:0]  y_data,

  // carrier loop steering and end of blink to the derotator
  output logic         steer_valid,
  output logic [9:0]   steer_symbol,
  output logic [12:0]  steer_delta,
  output logic         blink_end,

  // results
  output logic         sfd,
  output logic [9:0]   s_sfd,
  output logic         miss,
  output logic         busy,
  output logic         accumulating,
  output logic         locked,

  // buffer read port for the lag array while frozen
  input  logic         rd_en,
  input  logic [6:0]   rd_row,
  output logic [127:0] rd_data,
  input  logic         acc_release,

  // accumulator macros, lane k on acc_ram k at bits [32k+31:32k]
  output logic         acc_a_ren,
  output logic [7:0]   acc_a_addr,
  input  logic [127:0] acc_a_dout,
  output logic         acc_b_wen,
  output logic [7:0]   acc_b_addr,
  output logic [127:0] acc_b_din
);

  localparam logic [6:0] LAST_ROW = 7'd126;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    ACCUMULATE,
    FROZEN
  } state_t;

  typedef enum logic [1:0] {
    CARRIER_IDLE,
    CARRIER_MULTIPLY,
    CARRIER_DIVIDE,
    CARRIER_DONE
  } carrier_state_t;

  state_t      state;
  logic        cold;
  logic        flush;
  logic        accept;
  logic        take;

  // Input stage
  logic [6:0]  row;
  logic        zero_symbol;

  // Stage 1, waiting for the read
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_zero;
  logic        s1_timeout;
  logic [6:0]  s1_row;
  logic [47:0] s1_y;
  logic [5:0]  s1_level [4];

  // Stage 2, row data from the macros
  logic        s2_valid;
  logic        s2_last;
  logic        s2_first;
  logic        s2_zero;
  logic        s2_timeout;
  logic [6:0]  s2_row;
  logic [47:0] s2_y;
  logic [6:0]  s2_plus [4];
  logic [6:0]  s2_minus [4];

  // Stage 3, sums and symbol metrics
  logic        s3_valid;
  logic        s3_last;
  logic        s3_first;
  logic        s3_zero;
  logic        s3_timeout;
  logic [6:0]  s3_row;
  logic [47:0] s3_y;
  logic [16:0] s3_sum [8];
  logic [8:0]  s3_term_i;
  logic [8:0]  s3_term_q;

  // Stage 4, symbol class
  logic        s4_valid;
  logic        s4_last;
  logic        s4_timeout;
  logic        class_positive;
  logic        class_negative;

  // Symbol metrics. A sample adds at most 24 to any of them (|yi| + |yq| after rotation),
  // so one symbol stays below 508 * 24 = 12192 and 16 bits hold XI and XQ exactly.
  logic [14:0] amplitude;
  logic [14:0] threshold_less;
  logic [15:0] metric_i;
  logic [15:0] metric_q;

  // Symbol history
  logic [1:0]  history [8];
  logic [7:0]  since_positive;
  logic        restart_armed;
  logic [9:0]  done_symbol;
  logic        preamble;
  logic        prefix_match;
  logic        symbol_done;
  logic        decide_sfd;
  logic        decide_miss;
  logic        decide_restart;
  logic        stop;
  logic        symbol_enable;
  logic        symbol_clk;

  // Carrier loop
  carrier_state_t carrier_state;
  logic        carrier_start;
  logic [5:0]  carrier_step;
  logic [9:0]  carrier_symbol;
  logic        carrier_follows;
  logic        carrier_negative;
  logic [14:0] carrier_divisor;
  logic [14:0] carrier_multiplicand;
  logic [15:0] carrier_high;
  logic [15:0] carrier_low;
  logic [14:0] carrier_remainder;
  logic [12:0] carrier_quotient;
  logic        carrier_overflow;
  logic [16:0] carrier_partial;
  logic [15:0] carrier_shifted;
  logic [15:0] carrier_difference;
  logic        carrier_load;
  logic        carrier_enable;
  logic        carrier_load_clk;
  logic        carrier_clk;
  logic        carrier_done;
  logic [12:0] carrier_phase;
  logic [12:0] carrier_last_phase;
  logic [13:0] carrier_change;
  logic        steer_clk;

  // Combinational stage values
  logic [14:0] amplitude_next;
  logic [14:0] threshold;
  logic [16:0] sum_i [4];
  logic [16:0] sum_q [4];
  logic [8:0]  term_i;
  logic [8:0]  term_q;
  logic [15:0] metric_next_i;

  // Only the signs of the class checks are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] check_positive;
  logic [16:0] check_negative;
  /* verilator lint_on UNUSEDSIGNAL */

  // Saturate a 17-bit sum to 16 bits
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      saturate = value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Magnitude of a six-bit value
  function automatic logic [5:0] level(input logic [5:0] value);
    level = value[5] ? -value : value;
  endfunction

  // Plus or minus a seven-bit value
  function automatic logic [8:0] signed_term(input logic [6:0] value, input logic negate);
    signed_term = negate ? -{{2{value[6]}}, value} : {{2{value[6]}}, value};
  endfunction

  // Blink control
  assign accept = y_valid && ((state == ARMED && y_first) || state == ACCUMULATE);
  assign flush = clear || abort || arm || stop;
  assign take = accept && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cold <= 1'b0;
    end else if (clear || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= ARMED;
            cold <= arm_cold;
          end
        end
        ARMED: begin
          if (arm) begin
            cold <= arm_cold;
          end else if (take) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (arm) begin
            state <= ARMED;
            cold <= arm_cold;
          end else if (decide_sfd) begin
            state <= FROZEN;
          end else if (decide_miss) begin
            state <= IDLE;
          end
        end
        FROZEN: begin
          if (acc_release) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign accumulating = state == ACCUMULATE;
  assign locked = state == ACCUMULATE && (!cold || preamble);

  // Port A: our reads while accumulating, the lag array's while frozen
  assign acc_a_ren = state == FROZEN ? rd_en : accept && !zero_symbol && !clear;
  assign acc_a_addr = {1'b0, state == FROZEN ? rd_row : row};
  assign rd_data = acc_a_dout;

  // Row count and first symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      zero_symbol <= 1'b1;
    end else if (arm) begin
      row <= '0;
      zero_symbol <= 1'b1;
    end else begin
      if (take) begin
        row <= row == LAST_ROW ? 7'd0 : row + 7'd1;
      end
      if (decide_restart) begin
        zero_symbol <= 1'b1;
      end else if (take && row == LAST_ROW) begin
        zero_symbol <= 1'b0;
      end
    end
  end

  // Stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= row == 7'd0;
    s1_last <= row == LAST_ROW;
    s1_zero <= zero_symbol || decide_restart;
    s1_timeout <= y_timeout;
    s1_row <= row;
    s1_y <= y_data;
    for (int k = 0; k < 4; k++) begin
      s1_level[k] <= level(y_data[12*k+6 +: 6]) + level(y_data[12*k +: 6]);
    end
  end

  // Symbol amplitude, a stage ahead of the correlation
  assign amplitude_next = (s1_first ? 15'd0 : amplitude)
                          + {9'd0, s1_level[0]} + {9'd0, s1_level[1]}
                          + {9'd0, s1_level[2]} + {9'd0, s1_level[3]};

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      amplitude <= amplitude_next;
    end
  end

  // Stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && state == ACCUMULATE && !flush;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_zero <= s1_zero || decide_restart;
    s2_timeout <= s1_timeout;
    s2_row <= s1_row;
    s2_y <= s1_y;
    for (int k = 0; k < 4; k++) begin
      s2_plus[k] <= {s1_y[12*k+11], s1_y[12*k+6 +: 6]} + {s1_y[12*k+5], s1_y[12*k +: 6]};
      s2_minus[k] <= {s1_y[12*k+11], s1_y[12*k+6 +: 6]} - {s1_y[12*k+5], s1_y[12*k +: 6]};
    end
  end

  // Threshold of the symbol that ends at this row, taken as max(A >>> shift, 1) - 1
  assign threshold = amplitude >> cfg_sym_shift;

  always_ff @(posedge clk) begin
    threshold_less <= threshold == 15'd0 ? 15'd0 : threshold - 15'd1;
  end

  // Row sums, and the correlation terms against the sign of the row before the add.
  // With sign template (si, sq), yi*si + yq*sq and yq*si - yi*sq are each plus or minus
  // (yi + yq) or (yi - yq), so only the selection waits for the macro data.
  always_comb begin
    term_i = '0;
    term_q = '0;
    for (int k = 0; k < 4; k++) begin
      sum_i[k] = {acc_a_dout[32*k+31], acc_a_dout[32*k+16 +: 16]}
                 + {{11{s2_y[12*k+11]}}, s2_y[12*k+6 +: 6]};
      sum_q[k] = {acc_a_dout[32*k+15], acc_a_dout[32*k +: 16]}
                 + {{11{s2_y[12*k+5]}}, s2_y[12*k +: 6]};
      if (acc_a_dout[32*k+31] == acc_a_dout[32*k+15]) begin
        term_i = term_i + signed_term(s2_plus[k], acc_a_dout[32*k+31]);
        term_q = term_q + signed_term(s2_minus[k], !acc_a_dout[32*k+15]);
      end else begin
        term_i = term_i + signed_term(s2_minus[k], acc_a_dout[32*k+31]);
        term_q = term_q + signed_term(s2_plus[k], !acc_a_dout[32*k+15]);
      end
    end
  end

  // Stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && state == ACCUMULATE && !flush;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_zero <= s2_zero || decide_restart;
    s3_timeout <= s2_timeout;
    s3_row <= s2_row;
    s3_y <= s2_y;
    s3_term_i <= term_i;
    s3_term_q <= term_q;
    for (int k = 0; k < 4; k++) begin
      s3_sum[2*k+1] <= sum_i[k];
      s3_sum[2*k] <= sum_q[k];
    end
  end

  // Write back, or overwrite on the first symbol after a start or restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_b_wen <= 1'b0;
      acc_b_addr <= '0;
    end else begin
      acc_b_wen <= s3_valid && state == ACCUMULATE && !flush;
      acc_b_addr <= {1'b0, s3_row};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (s3_zero || decide_restart) begin
        acc_b_din[16*k +: 16] <= {{10{s3_y[6*k+5]}}, s3_y[6*k +: 6]};
      end else begin
        acc_b_din[16*k +: 16] <= saturate(s3_sum[k]);
      end
    end
  end

  // Correlation sums and the class compare of the last row, both against max(thr, 1)
  assign metric_next_i = metric_i + {{7{s3_term_i[8]}}, s3_term_i};
  assign check_positive = {metric_i[15], metric_i} + {{8{s3_term_i[8]}}, s3_term_i} + {2'b11, ~threshold_less};
  assign check_negative = {metric_i[15], metric_i} + {{8{s3_term_i[8]}}, s3_term_i} + {2'b00, threshold_less};

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      metric_i <= s3_first ? {{7{s3_term_i[8]}}, s3_term_i} : metric_next_i;
      metric_q <= (s3_first ? 16'd0 : metric_q) + {{7{s3_term_q[8]}}, s3_term_q};
    end
  end

  // Stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_last <= 1'b0;
      s4_timeout <= 1'b0;
      class_positive <= 1'b0;
      class_negative <= 1'b0;
    end else begin
      s4_valid <= s3_valid && state == ACCUMULATE && !flush;
      s4_last <= s3_last;
      s4_timeout <= s3_timeout;
      class_positive <= !s3_zero && !check_positive[16];
      class_negative <= !s3_zero && check_negative[16];
    end
  end

  // Decisions at the end of a symbol; a group past the end time ends the blink first
  assign decide_miss = state == ACCUMULATE && s4_valid && s4_timeout;
  assign symbol_done = state == ACCUMULATE && s4_valid && s4_last && !s4_timeout;
  assign decide_sfd = symbol_done && class_negative && prefix_match;
  assign decide_restart = symbol_done && !decide_sfd && cold && restart_armed && !class_positive;
  assign stop = decide_sfd || decide_miss;

  // SFD prefix, newest first: 0, 0, +1, -1, 0, +1, 0, +1 ({negative, positive})
  assign prefix_match = history[0] == 2'b00 && history[1] == 2'b00
                        && history[2] == 2'b01 && history[3] == 2'b10
                        && history[4] == 2'b00 && history[5] == 2'b01
                        && history[6] == 2'b00 && history[7] == 2'b01;

  // Symbol history, clocked on a finished symbol and on the clears
  assign symbol_enable = clear || abort || arm || symbol_done;

  clock_gate u_symbol_gate (
    .clk_in  (clk),
    .enable  (symbol_enable),
    .scan_en (scan_en),
    .clk_out (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        history[k] <= 2'b00;
      end
      since_positive <= '0;
      done_symbol <= '0;
      preamble <= 1'b0;
    end else if (clear || abort || arm) begin
      for (int k = 0; k < 8; k++) begin
        history[k] <= 2'b00;
      end
      since_positive <= '0;
      done_symbol <= '0;
      preamble <= 1'b0;
    end else begin
      done_symbol <= done_symbol + 10'd1;
      preamble <= class_positive;
      if (decide_restart) begin
        for (int k = 0; k < 8; k++) begin
          history[k] <= 2'b00;
        end
        since_positive <= '0;
      end else begin
        history[0] <= {class_negative, class_positive};
        for (int k = 1; k < 8; k++) begin
          history[k] <= history[k-1];
        end
        if (class_positive) begin
          since_positive <= '0;
        end else if (since_positive != 8'hff) begin
          since_positive <= since_positive + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_armed <= 1'b0;
    end else begin
      restart_armed <= cfg_restart_symbols != 8'd0 && {1'b0, since_positive} + 9'd1 >= {1'b0, cfg_restart_symbols};
    end
  end

  // Results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd <= 1'b0;
      miss <= 1'b0;
      blink_end <= 1'b0;
    end else begin
      sfd <= decide_sfd && !clear && !abort;
      miss <= decide_miss && !clear && !abort;
      blink_end <= stop && !clear && !abort;
    end
  end

  // The SFD pattern compare stays in the data path, behind the symbol gate
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_sfd <= '0;
    end else if (decide_sfd) begin
      s_sfd <= done_symbol;
    end
  end

  // Phase estimate trunc(XQ * gain / XI), clamped to 13 bits: XI is positive here, so we
  // multiply and divide magnitudes, sixteen multiply steps and 32 divide steps. The estimate
  // also holds the blink's own phase against the diagonal template, which only the
  // difference of two estimates removes, so a symbol steers only after a positive one.
  assign carrier_start = symbol_done && class_positive;
  assign carrier_partial = {1'b0, carrier_high} + (carrier_low[0] ? {2'b00, carrier_multiplicand} : 17'd0);
  assign carrier_shifted = {carrier_remainder, carrier_high[15]};
  assign carrier_difference = carrier_shifted - {1'b0, carrier_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_state <= CARRIER_IDLE;
      carrier_step <= '0;
      steer_valid <= 1'b0;
    end else if (clear || abort || arm) begin
      carrier_state <= CARRIER_IDLE;
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= 1'b0;
      case (carrier_state)
        CARRIER_IDLE: begin
          if (carrier_start) begin
            carrier_state <= CARRIER_MULTIPLY;
            carrier_step <= '0;
          end
        end
        CARRIER_MULTIPLY: begin
          carrier_step <= carrier_step + 6'd1;
          if (carrier_step == 6'd15) begin
            carrier_state <= CARRIER_DIVIDE;
            carrier_step <= '0;
          end
        end
        CARRIER_DIVIDE: begin
          carrier_step <= carrier_step + 6'd1;
          if (carrier_step == 6'd31) begin
            carrier_state <= CARRIER_DONE;
          end
        end
        CARRIER_DONE: begin
          carrier_state <= CARRIER_IDLE;
          steer_valid <= carrier_follows;
        end
        default: begin
          carrier_state <= CARRIER_IDLE;
        end
      endcase
    end
  end

  // Divider operands, loaded at the start
  assign carrier_load = carrier_state == CARRIER_IDLE && carrier_start;

  clock_gate u_carrier_load_gate (
    .clk_in  (clk),
    .enable  (carrier_load),
    .scan_en (scan_en),
    .clk_out (carrier_load_clk)
  );

  always_ff @(posedge carrier_load_clk) begin
    carrier_symbol <= done_symbol;
    carrier_follows <= preamble;
    carrier_negative <= metric_q[15];
    carrier_multiplicand <= metric_q[15] ? -metric_q[14:0] : metric_q[14:0];
    carrier_divisor <= metric_i[14:0];
  end

  // Divider working registers, clocked at the start and while it runs
  assign carrier_enable = carrier_load || carrier_state == CARRIER_MULTIPLY || carrier_state == CARRIER_DIVIDE;

  clock_gate u_carrier_gate (
    .clk_in  (clk),
    .enable  (carrier_enable),
    .scan_en (scan_en),
    .clk_out (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    case (carrier_state)
      CARRIER_MULTIPLY: begin
        carrier_high <= carrier_partial[16:1];
        carrier_low <= {carrier_partial[0], carrier_low[15:1]};
      end
      CARRIER_DIVIDE: begin
        carrier_high <= {carrier_high[14:0], carrier_low[15]};
        carrier_low <= {carrier_low[14:0], 1'b0};
        carrier_remainder <= carrier_difference[15] ? carrier_shifted[14:0] : carrier_difference[14:0];
        carrier_quotient <= {carrier_quotient[11:0], !carrier_difference[15]};
        carrier_overflow <= carrier_overflow || carrier_quotient[12];
      end
      // The gate opens in no other state, so this is the start
      default: begin
        carrier_high <= '0;
        carrier_low <= cfg_carrier_gain;
        carrier_remainder <= '0;
        carrier_quotient <= '0;
        carrier_overflow <= 1'b0;
      end
    endcase
  end

  // Steering result, the saturated difference of this estimate and the last one
  assign carrier_done = carrier_state == CARRIER_DONE;

  always_comb begin
    if (!carrier_negative) begin
      carrier_phase = carrier_overflow || carrier_quotient[12] ? 13'h0fff : carrier_quotient;
    end else if (carrier_overflow || (carrier_quotient[12] && carrier_quotient[11:0] != 12'd0)) begin
      carrier_phase = 13'h1000;
    end else begin
      carrier_phase = -carrier_quotient;
    end
  end

  assign carrier_change = {carrier_phase[12], carrier_phase} - {carrier_last_phase[12], carrier_last_phase};

  clock_gate u_steer_gate (
    .clk_in  (clk),
    .enable  (carrier_done),
    .scan_en (scan_en),
    .clk_out (steer_clk)
  );

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_symbol <= '0;
      steer_delta <= '0;
      carrier_last_phase <= '0;
    end else begin
      steer_symbol <= carrier_symbol;
      carrier_last_phase <= carrier_phase;
      if (carrier_change[13] != carrier_change[12]) begin
        steer_delta <= carrier_change[13] ? 13'h1000 : 13'h0fff;
      end else begin
        steer_delta <= carrier_change[12:0];
      end
    end
  end

endmodule
