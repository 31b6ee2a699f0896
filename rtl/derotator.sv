// Carrier derotation of the sample groups, four complex rotations a cycle
//
// After an arm, the group at the blink's start resets the phase to zero; every group then
// advances it by four times the frequency, and lane k is rotated by the phase plus k times
// the frequency through a 64-entry cosine table. If the first group to reach the start is
// already past it, that group goes out as the blink's end, and the accumulator ends the
// blink as a miss. A frequency step from the carrier loop is held until the first group of
// the symbol two after the one that produced it. The rotation runs in five register stages:
// input, phase, table, products, sums.

module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // sample groups from the gearbox
  input  logic        s_valid,
  input  logic [39:0] s_time,
  input  logic [15:0] s_data,

  // blink arm from the tracker
  input  logic        arm,
  input  logic [39:0] arm_t_start,
  input  logic [39:0] arm_t_end,
  input  logic [23:0] arm_freq,
  input  logic        abort,

  // carrier loop steering and end of blink from the accumulator
  input  logic        steer_valid,
  input  logic [9:0]  steer_symbol,
  input  logic [12:0] steer_delta,
  input  logic        blink_end,

  // derotated groups
  output logic        y_valid,
  output logic        y_timeout,
  output logic        y_first,
  output logic [47:0] y_data,
  output logic [23:0] f_now
);

  localparam logic [6:0] LAST_ROW = 7'd126;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_START,
    RUN
  } state_t;

  state_t      state;
  logic [39:0] t_start;
  logic [39:0] t_end;
  logic [23:0] freq;
  logic [23:0] freq3;
  logic [23:0] phase;
  logic [6:0]  row;
  logic [9:0]  symbol;

  logic        pending_valid;
  logic        pending_ready;
  logic [9:0]  pending_symbol;
  logic [23:0] pending_freq;

  logic        blink_clk;
  logic        frequency_enable;
  logic        frequency_clk;
  logic        steer_load;
  logic        steer_clk;

  logic        in_valid;
  logic        in_start;
  logic        in_late;
  logic        in_timeout;
  logic [15:0] in_data;

  logic        phase_valid;
  logic        phase_first;
  logic        phase_timeout;
  logic [15:0] phase_data;
  logic [5:0]  phase_index [4];

  logic        table_valid;
  logic        table_first;
  logic        table_timeout;
  logic [15:0] table_data;
  logic [5:0]  table_cos [4];
  logic [5:0]  table_sin [4];

  logic        product_valid;
  logic        product_first;
  logic        product_timeout;
  logic [7:0]  product_ic [4];
  logic [7:0]  product_qs [4];
  logic [7:0]  product_qc [4];
  logic [7:0]  product_is [4];

  logic        go;
  logic        symbol_end;
  logic        apply_steer;
  logic [24:0] steered_freq;
  logic [23:0] lane_phase [4];
  logic [8:0]  sum_i [4];
  logic [8:0]  sum_q [4];

  // Cosine of 2*pi*index/64, scaled by 31 and rounded
  function automatic logic [5:0] cosine(input logic [5:0] index);
    logic [4:0] magnitude;
    logic [4:0] angle;
    angle = index[4] ? 5'd16 - {1'b0, index[3:0]} : {1'b0, index[3:0]};
    case (angle)
      5'd0:    magnitude = 5'd31;
      5'd1:    magnitude = 5'd31;
      5'd2:    magnitude = 5'd30;
      5'd3:    magnitude = 5'd30;
      5'd4:    magnitude = 5'd29;
      5'd5:    magnitude = 5'd27;
      5'd6:    magnitude = 5'd26;
      5'd7:    magnitude = 5'd24;
      5'd8:    magnitude = 5'd22;
      5'd9:    magnitude = 5'd20;
      5'd10:   magnitude = 5'd17;
      5'd11:   magnitude = 5'd15;
      5'd12:   magnitude = 5'd12;
      5'd13:   magnitude = 5'd9;
      5'd14:   magnitude = 5'd6;
      5'd15:   magnitude = 5'd3;
      default: magnitude = 5'd0;
    endcase
    cosine = (index[5] ^ index[4]) ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // Time reached, as the sign of the 40-bit distance now - mark
  function automatic logic reached(input logic [39:0] now, input logic [39:0] mark);
    reached = !(now[39] ^ mark[39] ^ (now[38:0] < mark[38:0]));
  endfunction

  // Sample code {sign, three} times a table value
  function automatic logic [7:0] scale(input logic [1:0] code, input logic [5:0] value);
    logic [7:0] single;
    logic [7:0] magnitude;
    single = {{2{value[5]}}, value};
    magnitude = code[0] ? single + {single[6:0], 1'b0} : single;
    scale = code[1] ? -magnitude : magnitude;
  endfunction

  assign go = in_valid && !arm && (state == RUN || (state == WAIT_START && in_start));
  assign symbol_end = go && row == LAST_ROW;
  assign apply_steer = symbol_end && pending_ready && pending_symbol + 10'd1 == symbol;
  assign steered_freq = {freq[23], freq} + {{12{steer_delta[12]}}, steer_delta};
  assign f_now = freq;

  // Blink control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear || abort) begin
      state <= IDLE;
    end else if (arm) begin
      state <= WAIT_START;
    end else if (blink_end) begin
      state <= IDLE;
    end else if (go) begin
      state <= RUN;
    end
  end

  // Blink window, loaded on arm
  clock_gate u_blink_gate (
    .clk_in  (clk),
    .enable  (arm),
    .scan_en (scan_en),
    .clk_out (blink_clk)
  );

  always_ff @(posedge blink_clk) begin
    t_start <= arm_t_start;
    t_end <= arm_t_end;
  end

  // Phase and group count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      row <= '0;
    end else if (arm) begin
      phase <= '0;
      row <= '0;
    end else if (go) begin
      phase <= phase + {freq[21:0], 2'b00};
      if (symbol_end) begin
        row <= '0;
      end else begin
        row <= row + 7'd1;
      end
    end
  end

  // Frequency and symbol count, loaded on arm and at the end of each symbol
  assign frequency_enable = arm || symbol_end;

  clock_gate u_frequency_gate (
    .clk_in  (clk),
    .enable  (frequency_enable),
    .scan_en (scan_en),
    .clk_out (frequency_clk)
  );

  // The symbol compare of apply_steer stays out of the gate's enable, which has less time
  // than a register input.
  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      freq3 <= '0;
      symbol <= '0;
    end else if (arm) begin
      freq <= arm_freq;
      freq3 <= arm_freq + {arm_freq[22:0], 1'b0};
      symbol <= '0;
    end else begin
      symbol <= symbol + 10'd1;
      if (apply_steer) begin
        freq <= pending_freq;
        freq3 <= pending_freq + {pending_freq[22:0], 1'b0};
      end
    end
  end

  // Steering held until its symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
    end else if (clear || abort || arm) begin
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
    end else if (steer_valid) begin
      pending_valid <= 1'b1;
      pending_ready <= 1'b0;
    end else if (apply_steer) begin
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
    end else begin
      pending_ready <= pending_valid;
    end
  end

  // Steering value, loaded as pending_valid is set
  assign steer_load = steer_valid && !clear && !abort && !arm;

  clock_gate u_steer_gate (
    .clk_in  (clk),
    .enable  (steer_load),
    .scan_en (scan_en),
    .clk_out (steer_clk)
  );

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_symbol <= '0;
      pending_freq <= '0;
    end else begin
      pending_symbol <= steer_symbol;
      if (steered_freq[24] != steered_freq[23]) begin
        pending_freq <= steered_freq[24] ? 24'h800000 : 24'h7fffff;
      end else begin
        pending_freq <= steered_freq[23:0];
      end
    end
  end

  // Input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_late <= 1'b0;
      in_timeout <= 1'b0;
    end else begin
      in_valid <= s_valid && state != IDLE && !arm && !clear && !abort && !blink_end;
      in_start <= state != IDLE && reached(s_time, t_start);
      in_late <= s_time != t_start;
      in_timeout <= state != IDLE && reached(s_time, t_end);
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid && state != IDLE) begin
      in_data <= s_data;
    end
  end

  // Phase stage
  assign lane_phase[0] = phase;
  assign lane_phase[1] = phase + freq;
  assign lane_phase[2] = phase + {freq[22:0], 1'b0};
  assign lane_phase[3] = phase + freq3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= go && !clear && !abort;
    end
  end

  always_ff @(posedge clk) begin
    phase_first <= state == WAIT_START;
    phase_timeout <= in_timeout || (state == WAIT_START && in_late);
    phase_data <= in_data;
    for (int k = 0; k < 4; k++) begin
      phase_index[k] <= lane_phase[k][23:18];
    end
  end

  // Table stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= phase_valid && !clear && !abort;
    end
  end

  always_ff @(posedge clk) begin
    table_first <= phase_first;
    table_timeout <= phase_timeout;
    table_data <= phase_data;
    for (int k = 0; k < 4; k++) begin
      table_cos[k] <= cosine(phase_index[k]);
      // Sine as the cosine a quarter turn earlier
      table_sin[k] <= cosine(phase_index[k] - 6'd16);
    end
  end

  // Product stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= table_valid && !clear && !abort;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= table_first;
    product_timeout <= table_timeout;
    for (int k = 0; k < 4; k++) begin
      product_ic[k] <= scale(table_data[4*k +: 2], table_cos[k]);
      product_qs[k] <= scale(table_data[4*k+2 +: 2], table_sin[k]);
      product_qc[k] <= scale(table_data[4*k+2 +: 2], table_cos[k]);
      product_is[k] <= scale(table_data[4*k +: 2], table_sin[k]);
    end
  end

  // Sum stage, rounded to six bits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_i[k] = {product_ic[k][7], product_ic[k]} + {product_qs[k][7], product_qs[k]} + 9'd4;
      sum_q[k] = {product_qc[k][7], product_qc[k]} - {product_is[k][7], product_is[k]} + 9'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_first <= 1'b0;
      y_timeout <= 1'b0;
    end else begin
      y_valid <= product_valid && !clear && !abort;
      y_first <= product_first;
      y_timeout <= product_timeout;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      y_data[12*k +: 12] <= {sum_i[k][8:3], sum_q[k][8:3]};
    end
  end

endmodule
