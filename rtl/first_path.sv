// First-path detection, sub-sample estimate and CIR window
//
// A tracked search fills a 64-entry store of magnitudes and CIR taps while we keep the
// peak and the noise sum of the first 16 lags. The store is a circular shift register with
// no read multiplexer: one full turn searches back from the peak for the first lag over the
// threshold and picks up its neighbours, a division gives the sub-sample fraction, and a
// further turn brings the start of the CIR window to the head, where the tracker reads the
// taps in order. A cold search keeps only the peak and the sum of all magnitudes.

module first_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  // configuration
  input  logic [7:0]  cfg_det_mult,
  input  logic [7:0]  cfg_fp_mult,
  input  logic [3:0]  cfg_fp_peak_shift,
  input  logic [7:0]  cfg_cold_mult,

  // search control from the tracker
  input  logic        search_start,
  input  logic        search_cold,

  // lag results
  input  logic        res_valid,
  input  logic [8:0]  res_lag,
  input  logic [5:0]  res_index,
  input  logic [31:0] res_tap,
  input  logic [22:0] res_mag,
  input  logic        search_done,

  // results to the tracker
  output logic        fp_done,
  output logic        fp_detected,
  output logic [5:0]  fp_f,
  output logic [7:0]  fp_frac,
  output logic [4:0]  fp_index,
  output logic [8:0]  cold_peak_lag,

  // CIR window taps, read in order by the tracker
  input  logic [4:0]  tap_rd_index,
  output logic [31:0] tap_data
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    DETECT_PRODUCT,
    PATH_PRODUCT,
    SEARCH,
    FINISH,
    COLD_PRODUCT,
    TAPS
  } state_t;

  state_t      state;
  logic        cold;

  // Store of the 64 lags: {magnitude, tap}, entry 0 at the head
  logic [54:0] store [64];
  logic        store_enable;
  logic        store_clk;
  logic        store_fill;
  logic        rotate;
  logic [22:0] head_mag;

  // Running statistics
  logic [22:0] peak_mag;
  logic [5:0]  peak_index;
  logic [31:0] mag_sum;

  // Serial multiplier
  logic [4:0]  step;
  logic [31:0] product_high;
  logic [7:0]  product_low;
  logic [32:0] product_partial;
  logic [31:0] multiplicand;

  // Thresholds
  logic [28:0] detect_threshold;
  logic [28:0] path_threshold;
  logic [22:0] peak_threshold;
  logic [28:0] search_threshold;
  logic [5:0]  search_low;
  logic        hit;

  // Search-back
  logic [5:0]  head_index;
  logic        found;
  logic [5:0]  first;
  logic [22:0] previous_mag;
  logic [22:0] mag_before;
  logic [22:0] mag_first;
  logic [22:0] mag_after;

  // Fraction and window
  logic [24:0] total;
  logic [25:0] remainder;
  logic [25:0] remainder_shifted;
  logic [26:0] remainder_difference;
  logic [26:0] difference;
  logic        division_first;
  logic [7:0]  quotient;
  logic        fraction_negative;
  logic [5:0]  align_count;
  logic [4:0]  tap_head;

  logic [39:0] cold_product;
  logic [5:0]  window_start;

  // Gated clocks of the working registers
  logic        peak_clk;
  logic        peak_enable;
  logic        product_clk;
  logic        product_enable;
  logic        detect_clk;
  logic        detect_enable;
  logic        threshold_clk;
  logic        threshold_enable;
  logic        search_clk;
  logic        search_enable;
  logic        division_clk;
  logic        division_enable;
  logic        result_clk;
  logic        result_enable;
  logic        sequence_clk;
  logic        sequence_enable;
  logic        tap_step;

  // Control
  assign tap_step = state == TAPS && tap_rd_index == tap_head + 5'd1 && tap_head != 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cold <= 1'b0;
      tap_head <= '0;
      fp_done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      fp_done <= 1'b0;
    end else begin
      fp_done <= 1'b0;
      if (search_start) begin
        state <= COLLECT;
        cold <= search_cold;
      end else begin
        case (state)
          COLLECT: begin
            if (search_done && cold) begin
              state <= COLD_PRODUCT;
            end else if (search_done) begin
              state <= DETECT_PRODUCT;
            end
          end
          DETECT_PRODUCT: begin
            if (step == 5'd8) begin
              state <= PATH_PRODUCT;
            end
          end
          PATH_PRODUCT: begin
            if (step == 5'd8) begin
              state <= SEARCH;
            end
          end
          SEARCH: begin
            if (head_index == 6'd63) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            if (step == 5'd17 && align_count == 6'd0) begin
              state <= TAPS;
              tap_head <= '0;
              fp_done <= 1'b1;
            end
          end
          COLD_PRODUCT: begin
            if (step == 5'd8) begin
              state <= IDLE;
              fp_done <= 1'b1;
            end
          end
          TAPS: begin
            if (tap_step) begin
              tap_head <= tap_head + 5'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Step counters. Every gate in front of registers with a reset also runs during reset,
  // so that the reset values are clocked in, because a simulator that starts with the
  // reset already low sees no falling edge to act on.
  assign sequence_enable = !rst_n
                           || (!clear && !search_start
                               && ((state == COLLECT && search_done)
                                   || state == DETECT_PRODUCT
                                   || state == PATH_PRODUCT
                                   || state == SEARCH
                                   || state == FINISH
                                   || state == COLD_PRODUCT));

  clock_gate u_sequence_gate (
    .clk_in  (clk),
    .enable  (sequence_enable),
    .scan_en (scan_en),
    .clk_out (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      head_index <= '0;
      found <= 1'b0;
      align_count <= '0;
    end else begin
      case (state)
        COLLECT: begin
          step <= '0;
        end
        DETECT_PRODUCT: begin
          step <= step == 5'd8 ? 5'd0 : step + 5'd1;
        end
        PATH_PRODUCT: begin
          step <= step + 5'd1;
          if (step == 5'd8) begin
            head_index <= '0;
            found <= 1'b0;
          end
        end
        SEARCH: begin
          head_index <= head_index + 6'd1;
          if (hit) begin
            found <= 1'b1;
          end
          if (head_index == 6'd63) begin
            step <= '0;
          end
        end
        FINISH: begin
          if (step != 5'd17) begin
            step <= step + 5'd1;
          end
          if (step == 5'd0) begin
            align_count <= window_start;
          end else if (align_count != 6'd0) begin
            align_count <= align_count - 6'd1;
          end
        end
        // COLD_PRODUCT, the only other state in which the gate opens
        default: begin
          step <= step + 5'd1;
        end
      endcase
    end
  end

  // Running peak, noise sum and magnitude sum over the results
  assign peak_enable = !rst_n || search_start || (state == COLLECT && res_valid);

  clock_gate u_peak_gate (
    .clk_in  (clk),
    .enable  (peak_enable),
    .scan_en (scan_en),
    .clk_out (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_mag <= '0;
      peak_index <= '0;
      cold_peak_lag <= '0;
      mag_sum <= '0;
    end else if (search_start) begin
      peak_mag <= '0;
      peak_index <= '0;
      cold_peak_lag <= '0;
      mag_sum <= '0;
    end else begin
      if (res_mag > peak_mag) begin
        peak_mag <= res_mag;
        peak_index <= res_index;
        cold_peak_lag <= res_lag;
      end
      if (cold || res_index < 6'd16) begin
        mag_sum <= mag_sum + {9'd0, res_mag};
      end
    end
  end

  // Store: filled by shifting in at the tail, read by rotating past the head
  assign store_fill = state == COLLECT && !cold && res_valid;
  assign rotate = state == SEARCH
                  || (state == FINISH && step != 5'd0 && align_count != 6'd0)
                  || tap_step;
  assign store_enable = store_fill || rotate;
  assign head_mag = store[0][54:32];
  assign tap_data = store[0][31:0];

  clock_gate u_store_gate (
    .clk_in  (clk),
    .enable  (store_enable),
    .scan_en (scan_en),
    .clk_out (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int k = 0; k < 63; k++) begin
      store[k] <= store[k+1];
    end
    store[63] <= store_fill ? {res_mag, res_tap} : store[0];
  end

  // Serial multiplier, eight steps from the low bit: N * DET_MULT, N * FP_MULT, sum * COLD_MULT
  assign multiplicand = cold ? mag_sum : {9'd0, mag_sum[26:4]};
  assign product_partial = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 33'd0);
  assign cold_product = {product_high, product_low};

  // The product is loaded at the end of the collection and after the detection product.
  // It is not read after step 8 of the other two products, so it may shift on there.
  assign product_enable = (state == COLLECT && search_done)
                          || state == DETECT_PRODUCT
                          || state == PATH_PRODUCT
                          || state == COLD_PRODUCT;

  clock_gate u_product_gate (
    .clk_in  (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .clk_out (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (state == COLLECT || (state == DETECT_PRODUCT && step == 5'd8)) begin
      product_high <= '0;
      product_low <= state == COLLECT ? (cold ? cfg_cold_mult : cfg_det_mult) : cfg_fp_mult;
    end else begin
      product_high <= product_partial[32:1];
      product_low <= {product_partial[0], product_low[7:1]};
    end
  end

  // Thresholds from the products
  assign detect_enable = state == DETECT_PRODUCT && step == 5'd8;
  assign threshold_enable = state == PATH_PRODUCT && step == 5'd8;

  clock_gate u_detect_gate (
    .clk_in  (clk),
    .enable  (detect_enable),
    .scan_en (scan_en),
    .clk_out (detect_clk)
  );

  clock_gate u_threshold_gate (
    .clk_in  (clk),
    .enable  (threshold_enable),
    .scan_en (scan_en),
    .clk_out (threshold_clk)
  );

  always_ff @(posedge detect_clk) begin
    detect_threshold <= path_threshold;
  end

  always_ff @(posedge threshold_clk) begin
    search_threshold <= path_threshold > {6'd0, peak_threshold} ? path_threshold : {6'd0, peak_threshold};
    search_low <= peak_index < 6'd40 ? (peak_index < 6'd16 ? peak_index : 6'd16) : peak_index - 6'd24;
  end

  assign path_threshold = {product_high[22:0], product_low[7:2]};
  assign peak_threshold = peak_mag >> cfg_fp_peak_shift;

  // Search-back: first lag from search_low with magnitude over the threshold, else the peak
  assign hit = !found && head_index >= search_low
               && ({6'd0, head_mag} >= search_threshold || head_index == peak_index);

  assign search_enable = state == SEARCH;

  clock_gate u_search_gate (
    .clk_in  (clk),
    .enable  (search_enable),
    .scan_en (scan_en),
    .clk_out (search_clk)
  );

  always_ff @(posedge search_clk) begin
    previous_mag <= head_mag;
    if (hit) begin
      first <= head_index;
      mag_before <= head_index == 6'd0 ? head_mag : previous_mag;
      mag_first <= head_mag;
      mag_after <= head_mag;
    end else if (found && head_index == first + 6'd1) begin
      mag_after <= head_mag;
    end
  end

  // Fraction trunc((c - a) * 128 / (a + b + c)) in eight restoring division steps after a
  // load step. |c - a| never exceeds a + b + c, so the quotient is at most 128. Each step
  // takes two cycles, a subtraction and then the selection, to keep the 26-bit carry chain
  // and the fanout of its sign in separate cycles.
  assign remainder_shifted = division_first ? remainder : {remainder[24:0], 1'b0};
  assign remainder_difference = {1'b0, remainder_shifted} - {2'b00, total};

  assign division_enable = state == FINISH;

  clock_gate u_division_gate (
    .clk_in  (clk),
    .enable  (division_enable),
    .scan_en (scan_en),
    .clk_out (division_clk)
  );

  always_ff @(posedge division_clk) begin
    if (step == 5'd0) begin
      division_first <= 1'b1;
      total <= {2'b00, mag_before} + {2'b00, mag_first} + {2'b00, mag_after};
      fraction_negative <= mag_after < mag_before;
      remainder <= mag_after < mag_before ? {3'd0, mag_before - mag_after} : {3'd0, mag_after - mag_before};
      quotient <= '0;
    end else if (step != 5'd17) begin
      if (step[0]) begin
        difference <= remainder_difference;
      end else begin
        division_first <= 1'b0;
        remainder <= difference[26] ? remainder_shifted : difference[25:0];
        quotient <= {quotient[6:0], !difference[26]};
      end
    end
  end

  // CIR window start clamp(f - 8, 0, 32)
  assign window_start = first < 6'd8 ? 6'd0 : (first > 6'd40 ? 6'd32 : first - 6'd8);

  // Results
  assign result_enable = !rst_n || state == FINISH || state == COLD_PRODUCT;

  clock_gate u_result_gate (
    .clk_in  (clk),
    .enable  (result_enable),
    .scan_en (scan_en),
    .clk_out (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fp_detected <= 1'b0;
      fp_f <= '0;
      fp_frac <= '0;
      fp_index <= '0;
    end else if (state == FINISH && step == 5'd17 && align_count == 6'd0) begin
      fp_detected <= peak_mag != 23'd0 && {6'd0, peak_mag} >= detect_threshold;
      fp_f <= first;
      fp_index <= 5'(first - window_start);
      if (total == 25'd0) begin
        fp_frac <= '0;
      end else if (quotient[7]) begin
        fp_frac <= fraction_negative ? 8'h81 : 8'h7f;
      end else begin
        fp_frac <= fraction_negative ? -quotient : quotient;
      end
    end else if (state == COLD_PRODUCT && step == 5'd8) begin
      fp_detected <= {8'd0, peak_mag, 9'd0} >= cold_product;
      fp_f <= '0;
      fp_frac <= '0;
      fp_index <= '0;
    end
  end

endmodule
