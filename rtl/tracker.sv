// Per-anchor tracker: blink scheduling, context updates, reports and CIR writes.
//
// Between blinks we scan the 32 contexts for the enabled anchor with the earliest start,
// load its context, arm the receive path and wait for the accumulator and first-path results.
// The arrival and the context update run on a small sequential ALU (50 bits, one addition per
// four cycles), because a blink leaves thousands of cycles for them. The tracker owns the data
// side of the CTX and CIR memories and lets host accesses into the cycles it leaves free.
module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,
  input  logic        rx_enable,
  input  logic        bist_hold,
  input  logic        bist_clear,
  output logic        tracker_idle,

  // configuration
  input  logic [7:0]  cfg_preamble_symbols,
  input  logic [15:0] cfg_acq_window,
  input  logic [15:0] cfg_cold_window,

  // time base and stream events
  input  logic [35:0] now_cycle,
  input  logic        stream_break,
  input  logic        fe_lost,
  input  logic        fifo_overflow,

  // blink arm
  output logic        arm,
  output logic [39:0] arm_t_start,
  output logic [39:0] arm_t_end,
  output logic [23:0] arm_freq,
  output logic        arm_cold,
  output logic        abort,

  // accumulator results
  input  logic        sfd,
  input  logic [9:0]  s_sfd,
  input  logic        miss,
  input  logic        acc_busy,
  input  logic        acc_accumulating,
  input  logic [23:0] f_now,
  input  logic        acc_release,

  // lag search
  output logic        search_start,
  output logic        search_cold,
  output logic [8:0]  search_base,

  // first path results
  input  logic        fp_done,
  input  logic        fp_detected,
  input  logic [5:0]  fp_f,
  input  logic [7:0]  fp_frac,
  input  logic [4:0]  fp_index,
  input  logic [8:0]  cold_peak_lag,
  output logic [4:0]  tap_rd_index,
  input  logic [31:0] tap_data,

  // report queue
  output logic        rpt_wr_en,
  output logic [63:0] rpt_wr_data,

  // host memory access
  input  logic        host_mem_req,
  input  logic        host_mem_sel,
  input  logic        host_mem_we,
  input  logic [9:0]  host_mem_addr,
  input  logic [31:0] host_mem_wdata,
  output logic        host_mem_ack,
  output logic [31:0] host_mem_rdata,
  output logic        ctx_write_anchor_valid,
  output logic [4:0]  ctx_write_anchor,
  output logic        cir_write_anchor_valid,
  output logic [4:0]  cir_write_anchor,

  // statistics
  output logic [15:0] stat_tracked_release,
  output logic [15:0] stat_cold_search,
  output logic [15:0] stat_blinks_detected,
  output logic [15:0] stat_blinks_missed,

  // memory BIST ports
  input  logic        ctx_bist_en,
  input  logic        ctx_bist_men,
  input  logic        ctx_bist_wen,
  input  logic        ctx_bist_ren,
  input  logic [7:0]  ctx_bist_addr,
  input  logic [31:0] ctx_bist_din,
  output logic [31:0] ctx_bist_dout,
  input  logic        cir0_bist_en,
  input  logic        cir0_bist_men,
  input  logic        cir0_bist_wen,
  input  logic        cir0_bist_ren,
  input  logic [7:0]  cir0_bist_addr,
  input  logic [63:0] cir0_bist_din,
  output logic [63:0] cir0_bist_dout,
  input  logic        cir1_bist_en,
  input  logic        cir1_bist_men,
  input  logic        cir1_bist_wen,
  input  logic        cir1_bist_ren,
  input  logic [7:0]  cir1_bist_addr,
  input  logic [63:0] cir1_bist_din,
  output logic [63:0] cir1_bist_dout
);

  localparam int ALU_BITS = 50;
  localparam logic [15:0] END_MARGIN = 16'd4064;
  localparam logic [18:0] SYMBOL_SAMPLES = 19'd508;
  localparam logic [1:0] STATE_COLD = 2'd0;
  localparam logic [1:0] STATE_ACQUIRING = 2'd1;
  localparam logic [1:0] STATE_TRACKED = 2'd2;

  typedef enum logic [4:0] {
    S_IDLE,
    S_SWEEP_READ,
    S_SWEEP_WAIT,
    S_SWEEP_WRITE,
    S_SWEEP_GAP,
    S_SCAN,
    S_SCAN_DRAIN,
    S_LOAD,
    S_LOAD_WAIT,
    S_ARM_CALC,
    S_MODULO,
    S_ARM,
    S_WAIT,
    S_SEARCH,
    S_CIR,
    S_ARRIVAL,
    S_RELOAD,
    S_RELOAD_WAIT,
    S_UPDATE,
    S_WRITEBACK,
    S_REPORT,
    S_HOLD
  } seq_state_t;

  typedef enum logic [4:0] {
    OP_START,
    OP_END_OFFSET,
    OP_END,
    OP_NOW,
    OP_LATE,
    OP_LAG_DIFF,
    OP_SFD_SYMBOLS,
    OP_SFD_START,
    OP_TRACKED_FIRST,
    OP_TRACKED_TIME,
    OP_COLD_LAG,
    OP_COLD_TIME,
    OP_COLD_EXPECT,
    OP_ACQ_DIFF,
    OP_ACQ_ERROR,
    OP_ACQ_NEXT,
    OP_ACQ_EXPECT,
    OP_TRK_DIFF,
    OP_TRK_ERROR,
    OP_TRK_INNOVATION,
    OP_TRK_DRIFT_STEP,
    OP_TRK_DRIFT,
    OP_TRK_FILTER,
    OP_TRK_NEXT,
    OP_TRK_NEXT_FILTER,
    OP_TRK_EXPECT,
    OP_MISS_NEXT,
    OP_MISS_FILTER,
    OP_MISS_EXPECT,
    OP_COLD_MISS,
    OP_ACQ_MISS_LAST
  } alu_op_t;

  seq_state_t state;
  alu_op_t    op;
  alu_op_t    op_next;
  logic       op_last;
  logic [1:0] phase;

  // Context fields of the current blink
  logic [4:0]  blink_anchor;
  logic [1:0]  blink_state;
  logic        ctx_enable;
  logic        ctx_cir_valid;
  logic [3:0]  ctx_miss;
  logic [7:0]  ctx_blink_count;
  logic [15:0] ctx_window;
  logic [31:0] ctx_period;
  logic [47:0] ctx_expect;
  logic [47:0] ctx_last;
  logic [31:0] ctx_filter;
  logic [23:0] ctx_freq;
  logic [7:0]  ctx_drift;

  // Blink results
  logic [39:0] start_time;
  logic [39:0] end_time;
  logic        late;
  logic        pick_changed;
  logic [8:0]  window_base;
  logic [9:0]  sfd_symbol;
  logic [23:0] blink_freq;
  logic        result_detected;
  logic [5:0]  result_first;
  logic [7:0]  result_frac;
  logic [4:0]  result_index;
  logic [9:0]  result_lag;
  logic [47:0] arrival;
  logic        blink_aborted;
  logic        report_arrival;
  logic        report_lost;

  // ALU registers
  logic [ALU_BITS-1:0] alu_x;
  logic [ALU_BITS-1:0] alu_innovation;
  logic [ALU_BITS-1:0] alu_a;
  logic [ALU_BITS-1:0] alu_b;
  logic                alu_carry_in;
  logic [ALU_BITS-1:0] operand_a;
  logic [ALU_BITS-1:0] operand_b;
  logic                operand_sub;
  logic                alu_carry;
  logic [24:0]         low_sum;
  logic [ALU_BITS-25:0] high_sum;
  logic [3:0]          modulo_step;
  logic [18:0]         modulo_divisor;

  // Scan pipeline
  logic [7:0]  scan_count;
  logic [5:0]  scan_group;
  logic [1:0]  scan_slot;
  logic [4:0]  scan_anchor;
  logic [3:0]  drain_count;

  // Guard and lead of the anchor whose word 0 came back last, four stages
  logic        guard_input;
  logic        guard_enable [4];
  logic        guard_tracked;
  logic [14:0] guard_quarter;
  logic [8:0]  guard_shift [3];
  logic [7:0]  guard_symbols;
  logic [8:0]  guard_sum;
  logic [7:0]  guard_symbols_next;
  logic [17:0] guard_base;
  logic [16:0] guard_length;
  logic [17:0] lead_length;
  logic [19:0] scan_start_low;
  logic        scan_borrow;
  logic [11:0] scan_word2_high;
  logic        candidate_valid;
  logic [4:0]  candidate_anchor;
  logic [39:0] candidate_start;
  logic        compare_low_valid;
  logic        compare_borrow;
  logic        compare_valid;
  logic        compare_earlier;
  logic        compare_low_borrow;

  // Only the borrow or sign of these differences is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] scan_low_difference;
  logic [19:0] compare_high_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        best_valid;
  logic [4:0]  best_anchor;
  logic [39:0] best_start;
  logic [9:0]  sweep_word;
  logic [17:0] lead_base;
  logic [8:0]  preamble_plus_sfd;

  // Sequencer counters
  logic [4:0]  sweep_anchor;
  logic [2:0]  word_count;
  logic [5:0]  tap_count;
  logic        tap_pending;
  logic        cold_pending;
  logic        stream_event;
  logic        armed;
  logic        disarm;

  // Memory requests of the data path
  logic        dp_ctx_read;
  logic        dp_ctx_write;
  logic [7:0]  dp_ctx_addr;
  logic [31:0] dp_ctx_wdata;
  logic [2:0]  dp_ctx_tag;
  logic        dp_cir_write;
  logic        dp_cir_macro;
  logic [7:0]  dp_cir_addr;
  logic        ctx_lock;

  // Memory ports and read tags
  logic        ctx_men;
  logic        ctx_wen;
  logic        ctx_ren;
  logic [7:0]  ctx_addr;
  logic [31:0] ctx_din;
  logic [31:0] ctx_dout;
  logic        cir0_men;
  logic        cir0_wen;
  logic        cir0_ren;
  logic [7:0]  cir_addr;
  logic [63:0] cir_din;
  logic [63:0] cir0_dout;
  logic        cir1_men;
  logic        cir1_wen;
  logic        cir1_ren;
  logic [63:0] cir1_dout;
  logic [2:0]  ctx_tag_valid;
  logic [2:0]  ctx_tag_host;
  logic [2:0]  ctx_tag_word [3];
  logic [4:0]  ctx_tag_anchor [3];
  logic [2:0]  cir_tag_valid;
  logic [1:0]  cir_tag_select [3];
  logic        ctx_return;
  logic        ctx_return_dp;
  logic [2:0]  ctx_return_word;
  logic        cir_return;

  // Host access
  logic        host_busy;
  logic        host_ctx_grant;
  logic        host_cir_grant;
  logic        host_write_ack;
  logic        host_allowed;

  // Statistics
  logic        release_running;
  logic        release_cold;
  logic [15:0] release_count;
  logic        release_start;
  logic        release_end;

  // Clock gates and the conditions that open them
  logic        alu_active;
  logic        alu_writeback;
  logic        update_done;
  logic        context_return;
  logic        operand_load;
  logic        operand_clk;
  logic        alu_load;
  logic        alu_clk;
  logic        result_load;
  logic        result_clk;
  logic        context_load;
  logic        context_clk;
  logic        blink_load;
  logic        blink_clk;
  logic        sweep_load;
  logic        sweep_clk;
  logic [1:0]  guard_step;
  logic        guard_load;
  logic        guard_clk;
  logic        scan_load;
  logic        scan_clk;
  logic        best_load;
  logic        best_clk;
  logic        host_request;
  logic        ctx_port_load;
  logic        ctx_port_clk;
  logic        cir_port_load;
  logic        cir_port_clk;
  logic        readback_load;
  logic        readback_clk;
  logic        statistics_load;
  logic        statistics_clk;
  logic        release_load;
  logic        release_clk;

  // Stream events and abort conditions
  assign stream_event = stream_break | fe_lost | fifo_overflow;
  assign armed = (state == S_WAIT) | (state == S_SEARCH) | (state == S_CIR);

  // ALU steps
  assign alu_active = (state == S_ARM_CALC) | (state == S_ARRIVAL) | (state == S_UPDATE);
  assign alu_writeback = alu_active & (phase == 2'd3);
  assign update_done = (state == S_UPDATE) & (phase == 2'd3) & op_last;

  // Before its first sample a blink is only disarmed, so that the event leaves its context alone
  assign disarm = (state == S_WAIT) & ~acc_accumulating & ~sfd & ~miss
                & (soft_reset | stream_event | cold_pending);

  // Lead of a blink without its guard, (PREAMBLE_SYMBOLS + 8) * 508
  assign preamble_plus_sfd = {1'b0, cfg_preamble_symbols} + 9'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_base <= '0;
    end else begin
      lead_base <= {preamble_plus_sfd, 9'd0} - {7'd0, preamble_plus_sfd, 2'd0};
    end
  end

  // ALU operand selection
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    operand_sub = 1'b0;
    case (op)
      OP_START: begin
        operand_a = ALU_BITS'(ctx_expect[47:8]);
        operand_b = ALU_BITS'(lead_length);
        operand_sub = 1'b1;
      end
      OP_END_OFFSET: begin
        operand_a = ALU_BITS'(guard_length);
        operand_b = ALU_BITS'(END_MARGIN);
      end
      OP_END: begin
        operand_a = ALU_BITS'(ctx_expect[47:8]);
        operand_b = alu_x;
      end
      OP_NOW: begin
        operand_a = ALU_BITS'({now_cycle, 3'd0});
        operand_b = ALU_BITS'({now_cycle, 1'd0});
      end
      OP_LATE: begin
        operand_a = ALU_BITS'(start_time);
        operand_b = alu_x;
        operand_sub = 1'b1;
      end
      OP_LAG_DIFF: begin
        operand_a = ALU_BITS'(ctx_expect[47:8]);
        operand_b = ALU_BITS'(start_time);
        operand_sub = 1'b1;
      end
      // The tracked window starts 32 lags ahead of the predicted peak, so first - 32 is
      // the first path's place from the SFD symbol's own start
      OP_TRACKED_FIRST: begin
        operand_a = alu_x;
        operand_b = {{(ALU_BITS-5){~result_first[5]}}, result_first[4:0]};
      end
      OP_TRACKED_TIME: begin
        operand_a = ALU_BITS'({alu_x[39:0], 8'd0});
        operand_b = {{(ALU_BITS-8){result_frac[7]}}, result_frac};
      end
      OP_SFD_SYMBOLS: begin
        operand_a = ALU_BITS'({sfd_symbol, 9'd0});
        operand_b = ALU_BITS'({sfd_symbol, 2'd0});
        operand_sub = 1'b1;
      end
      OP_SFD_START: begin
        operand_a = alu_x;
        operand_b = ALU_BITS'(start_time);
      end
      OP_COLD_LAG: begin
        operand_a = alu_x;
        operand_b = {{(ALU_BITS-10){result_lag[9]}}, result_lag};
      end
      OP_COLD_TIME: begin
        operand_a = ALU_BITS'({alu_x[39:0], 8'd0});
      end
      OP_COLD_EXPECT: begin
        operand_a = ALU_BITS'(arrival);
        operand_b = ALU_BITS'({ctx_period, 8'd0});
      end
      OP_ACQ_DIFF,
      OP_TRK_DIFF: begin
        operand_a = ALU_BITS'(arrival);
        operand_b = ALU_BITS'(ctx_last);
        operand_sub = 1'b1;
      end
      OP_ACQ_ERROR,
      OP_TRK_ERROR: begin
        operand_a = alu_x;
        operand_b = ALU_BITS'({ctx_period, 8'd0});
        operand_sub = 1'b1;
      end
      OP_ACQ_NEXT,
      OP_TRK_NEXT: begin
        operand_a = ALU_BITS'(arrival);
        operand_b = ALU_BITS'({ctx_period, 8'd0});
      end
      OP_ACQ_EXPECT,
      OP_TRK_NEXT_FILTER,
      OP_MISS_FILTER: begin
        operand_a = alu_x;
        operand_b = {{(ALU_BITS-32){ctx_filter[31]}}, ctx_filter};
      end
      OP_TRK_INNOVATION: begin
        operand_a = alu_x;
        operand_b = {{(ALU_BITS-32){ctx_filter[31]}}, ctx_filter};
        operand_sub = 1'b1;
      end
      OP_TRK_DRIFT_STEP: begin
        operand_a = {{4{alu_innovation[ALU_BITS-1]}}, alu_innovation[ALU_BITS-1:4]};
        operand_b = {{(ALU_BITS-8){ctx_drift[7]}}, ctx_drift};
        operand_sub = 1'b1;
      end
      OP_TRK_DRIFT: begin
        operand_a = {{(ALU_BITS-8){ctx_drift[7]}}, ctx_drift};
        operand_b = {{2{alu_x[ALU_BITS-1]}}, alu_x[ALU_BITS-1:2]};
      end
      OP_TRK_FILTER: begin
        operand_a = {{(ALU_BITS-32){ctx_filter[31]}}, ctx_filter};
        operand_b = {{2{alu_innovation[ALU_BITS-1]}}, alu_innovation[ALU_BITS-1:2]};
      end
      OP_TRK_EXPECT,
      OP_MISS_EXPECT: begin
        operand_a = alu_x;
        operand_b = {{(ALU_BITS-12){ctx_drift[7]}}, ctx_drift, 4'd0};
      end
      OP_MISS_NEXT,
      OP_COLD_MISS: begin
        operand_a = ALU_BITS'(ctx_expect);
        operand_b = ALU_BITS'({ctx_period, 8'd0});
      end
      OP_ACQ_MISS_LAST: begin
        operand_a = ALU_BITS'(ctx_last);
        operand_b = ALU_BITS'({ctx_period, 8'd0});
      end
      default: begin
        operand_a = '0;
      end
    endcase
  end

  // ALU op order
  always_comb begin
    op_next = op;
    op_last = 1'b0;
    case (op)
      OP_START:           op_next = OP_END_OFFSET;
      OP_END_OFFSET:      op_next = OP_END;
      OP_END:             op_next = OP_NOW;
      OP_NOW:             op_next = OP_LATE;
      OP_LATE:            op_next = OP_LAG_DIFF;
      OP_SFD_SYMBOLS:     op_next = OP_SFD_START;
      OP_SFD_START:
        if (blink_state == STATE_TRACKED) begin
          op_next = OP_TRACKED_FIRST;
        end else begin
          op_next = OP_COLD_LAG;
        end
      OP_TRACKED_FIRST:   op_next = OP_TRACKED_TIME;
      OP_COLD_LAG:        op_next = OP_COLD_TIME;
      OP_ACQ_DIFF:        op_next = OP_ACQ_ERROR;
      OP_ACQ_ERROR:       op_next = OP_ACQ_NEXT;
      OP_ACQ_NEXT:        op_next = OP_ACQ_EXPECT;
      OP_TRK_DIFF:        op_next = OP_TRK_ERROR;
      OP_TRK_ERROR:       op_next = OP_TRK_INNOVATION;
      OP_TRK_INNOVATION:  op_next = OP_TRK_DRIFT_STEP;
      OP_TRK_DRIFT_STEP:  op_next = OP_TRK_DRIFT;
      OP_TRK_DRIFT:       op_next = OP_TRK_FILTER;
      OP_TRK_FILTER:      op_next = OP_TRK_NEXT;
      OP_TRK_NEXT:        op_next = OP_TRK_NEXT_FILTER;
      OP_TRK_NEXT_FILTER: op_next = OP_TRK_EXPECT;
      OP_MISS_NEXT:       op_next = OP_MISS_FILTER;
      OP_MISS_FILTER:     op_next = OP_MISS_EXPECT;
      OP_COLD_MISS: begin
        op_next = OP_ACQ_MISS_LAST;
        op_last = blink_state != STATE_ACQUIRING;
      end
      default:            op_last = 1'b1;
    endcase
  end

  // Every gate below also opens while rst_n is low, so that its registers take their reset
  // values at a clock edge as well. A simulator that starts in reset sees no falling edge.

  // ALU in two halves over phases 1 and 2, the sum going straight into alu_x
  assign operand_load = (alu_active & (phase == 2'd0)) | ~rst_n;

  clock_gate u_operand_gate (
    .clk_in  (clk),
    .enable  (operand_load),
    .scan_en (scan_en),
    .clk_out (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      alu_a <= '0;
      alu_b <= '0;
      alu_carry_in <= 1'b0;
    end else begin
      alu_a <= operand_a;
      alu_b <= operand_sub ? ~operand_b : operand_b;
      alu_carry_in <= operand_sub;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alu_carry <= 1'b0;
    end else if (phase == 2'd1) begin
      alu_carry <= low_sum[24];
    end
  end

  assign low_sum = {1'b0, alu_a[23:0]} + {1'b0, alu_b[23:0]} + {24'd0, alu_carry_in};
  assign high_sum = alu_a[ALU_BITS-1:24] + alu_b[ALU_BITS-1:24] + {{(ALU_BITS-25){1'b0}}, alu_carry};

  // Read data returns, tagged with what was asked for
  assign ctx_return = ctx_tag_valid[2];
  assign ctx_return_dp = ctx_tag_valid[2] & ~ctx_tag_host[2];
  assign ctx_return_word = ctx_tag_word[2];
  assign cir_return = cir_tag_valid[2];

  // Guard of a cold or acquiring blink, rounded up to whole symbols: with
  // x = (window + 507) >> 2 = 128a + b, ceil(window / 508) = a + (a + b) / 127.
  // Tracked blinks take two symbols. The start of a cold blink moves on by a quarter
  // symbol per blink, and lead_length holds lead minus that shift.
  assign guard_input = ctx_return_dp & (ctx_return_word == 3'd0)
                     & ((state == S_SCAN) | (state == S_SCAN_DRAIN) | (state == S_LOAD) | (state == S_LOAD_WAIT));
  assign guard_sum = {1'b0, guard_quarter[14:7]} + {2'd0, guard_quarter[6:0]};

  always_comb begin
    if (guard_tracked) begin
      guard_symbols_next = 8'd2;
    end else if (guard_sum >= 9'd254) begin
      guard_symbols_next = guard_quarter[14:7] + 8'd2;
    end else if (guard_sum >= 9'd127) begin
      guard_symbols_next = guard_quarter[14:7] + 8'd1;
    end else begin
      guard_symbols_next = guard_quarter[14:7];
    end
  end

  // The guard stages change only in the two cycles after a word 0 returns. The base and the
  // lead stay on the free clock, because they follow cfg_preamble_symbols at any time.
  assign guard_load = guard_input | guard_step[0] | guard_step[1] | ~rst_n;

  clock_gate u_guard_gate (
    .clk_in  (clk),
    .enable  (guard_load),
    .scan_en (scan_en),
    .clk_out (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        guard_shift[i] <= '0;
      end
      guard_tracked <= 1'b0;
      guard_quarter <= '0;
      guard_symbols <= '0;
      guard_length <= '0;
    end else begin
      if (guard_input) begin
        guard_tracked <= ctx_dout[2:1] == STATE_TRACKED;
        guard_quarter <= 15'(({1'b0, ctx_dout[31:16]} + 17'd507) >> 2);
        if (ctx_dout[2:1] == STATE_COLD) begin
          guard_shift[0] <= {ctx_dout[9:8], 7'd0} - {7'd0, ctx_dout[9:8]};
        end else begin
          guard_shift[0] <= '0;
        end
      end
      guard_shift[1] <= guard_shift[0];
      guard_symbols <= guard_symbols_next;

      guard_shift[2] <= guard_shift[1];
      guard_length <= {guard_symbols, 9'd0} - {7'd0, guard_symbols, 2'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        guard_enable[i] <= 1'b0;
      end
      guard_step <= '0;
      guard_base <= '0;
      lead_length <= '0;
    end else begin
      if (guard_input) begin
        guard_enable[0] <= ctx_dout[0];
      end
      guard_enable[1] <= guard_enable[0];
      guard_step <= {guard_step[0], guard_input};

      guard_enable[2] <= guard_enable[1];
      guard_base <= lead_base - {9'd0, guard_shift[1]};

      guard_enable[3] <= guard_enable[2];
      lead_length <= guard_base + {1'b0, guard_length};
    end
  end

  // Scheduling scan. Group g reads word 0 of anchor g in slot 0 and words 2 and 3 of
  // anchor g - 1 in slots 2 and 3, once that anchor's lead is out of the guard stages.
  // Slot 1 is left to the host. The 40-bit start and its comparison with the best so far
  // are split into 20-bit halves.
  assign scan_group = scan_count[7:2];
  assign scan_slot = scan_count[1:0];
  assign scan_anchor = scan_slot == 2'd0 ? scan_group[4:0] : scan_group[4:0] - 5'd1;
  assign scan_low_difference = {1'b0, ctx_dout[19:0]} - {3'd0, lead_length};
  assign compare_low_borrow = candidate_start[19:0] < best_start[19:0];
  assign compare_high_difference = candidate_start[39:20] - best_start[39:20] - {19'd0, compare_borrow};

  // Words 2 and 3 in the scan
  assign scan_load = (ctx_return_dp & (ctx_return_word[2:1] == 2'b01) & ((state == S_SCAN) | (state == S_SCAN_DRAIN)))
                   | ~rst_n;

  clock_gate u_scan_gate (
    .clk_in  (clk),
    .enable  (scan_load),
    .scan_en (scan_en),
    .clk_out (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_start_low <= '0;
      scan_borrow <= 1'b0;
      scan_word2_high <= '0;
      candidate_anchor <= '0;
      candidate_start <= '0;
    end else if (ctx_return_word == 3'd2) begin
      scan_start_low <= {scan_low_difference[19:2], 2'd0};
      scan_borrow <= scan_low_difference[20];
      scan_word2_high <= ctx_dout[31:20];
    end else begin
      candidate_anchor <= ctx_tag_anchor[2];
      candidate_start <= {{ctx_dout[7:0], scan_word2_high} - {19'd0, scan_borrow}, scan_start_low};
    end
  end

  // Best candidate so far
  assign best_load = (compare_valid & (~best_valid | compare_earlier)) | ~rst_n;

  clock_gate u_best_gate (
    .clk_in  (clk),
    .enable  (best_load),
    .scan_en (scan_en),
    .clk_out (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_anchor <= '0;
      best_start <= '0;
    end else begin
      best_anchor <= candidate_anchor;
      best_start <= candidate_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      compare_low_valid <= 1'b0;
      compare_borrow <= 1'b0;
      compare_valid <= 1'b0;
      compare_earlier <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      candidate_valid <= 1'b0;
      compare_low_valid <= candidate_valid;
      compare_borrow <= compare_low_borrow;
      compare_valid <= compare_low_valid;
      compare_earlier <= compare_high_difference[19];

      if (state == S_IDLE) begin
        best_valid <= 1'b0;
      end

      if (ctx_return_dp && (state == S_SCAN || state == S_SCAN_DRAIN) && ctx_return_word == 3'd3) begin
        candidate_valid <= guard_enable[3];
      end

      if (compare_valid && (!best_valid || compare_earlier)) begin
        best_valid <= 1'b1;
      end
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      op <= OP_START;
      phase <= '0;
      scan_count <= '0;
      drain_count <= '0;
      word_count <= '0;
      tap_count <= '0;
      tap_pending <= 1'b0;
      cold_pending <= 1'b0;
      blink_anchor <= '0;
      result_detected <= 1'b0;
      blink_aborted <= 1'b0;
      report_arrival <= 1'b0;
      report_lost <= 1'b0;
      arm <= 1'b0;
      abort <= 1'b0;
      search_start <= 1'b0;
      rpt_wr_en <= 1'b0;
    end else begin
      arm <= 1'b0;
      abort <= 1'b0;
      search_start <= 1'b0;
      rpt_wr_en <= 1'b0;

      if (stream_event) begin
        cold_pending <= 1'b1;
      end

      // ALU phases and op order
      if (alu_active) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          op <= op_next;
        end
      end else begin
        phase <= '0;
      end

      case (state)
        S_IDLE: begin
          if (bist_hold) begin
            state <= S_HOLD;
          end else if (cold_pending) begin
            cold_pending <= 1'b0;
            state <= S_SWEEP_READ;
          end else if (rx_enable && !soft_reset && !acc_busy) begin
            scan_count <= '0;
            state <= S_SCAN;
          end
        end

        // Every acquiring or tracked anchor back to cold
        S_SWEEP_READ: begin
          state <= S_SWEEP_WAIT;
        end
        S_SWEEP_WAIT: begin
          if (ctx_return_dp) begin
            if (ctx_dout[2:1] == STATE_ACQUIRING || ctx_dout[2:1] == STATE_TRACKED) begin
              state <= S_SWEEP_WRITE;
            end else begin
              state <= S_SWEEP_GAP;
            end
          end
        end
        S_SWEEP_WRITE: begin
          state <= S_SWEEP_GAP;
        end

        // One free cycle per anchor lets a waiting host write in
        S_SWEEP_GAP: begin
          if (sweep_anchor == 5'd31) begin
            state <= S_IDLE;
          end else begin
            state <= S_SWEEP_READ;
          end
        end

        S_SCAN: begin
          scan_count <= scan_count + 8'd1;
          if (scan_count == 8'd131) begin
            drain_count <= '0;
            state <= S_SCAN_DRAIN;
          end
        end
        S_SCAN_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd10) begin
            if (best_valid && !cold_pending) begin
              blink_anchor <= best_anchor;
              word_count <= '0;
              state <= S_LOAD;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        S_LOAD: begin
          word_count <= word_count + 3'd1;
          if (word_count == 3'd7) begin
            state <= S_LOAD_WAIT;
          end
        end
        S_LOAD_WAIT: begin
          if (ctx_return_dp && ctx_return_word == 3'd7) begin
            op <= OP_START;
            state <= S_ARM_CALC;
          end
        end

        S_ARM_CALC: begin
          if (phase == 2'd3 && op_last) begin
            state <= S_MODULO;
          end
        end

        S_MODULO: begin
          if (modulo_step == 4'd9) begin
            state <= S_ARM;
          end
        end

        S_ARM: begin
          blink_aborted <= 1'b0;
          result_detected <= 1'b0;
          report_arrival <= 1'b0;
          report_lost <= 1'b0;
          word_count <= '0;
          if (cold_pending || soft_reset || pick_changed) begin
            state <= S_IDLE;
          end else if (late) begin
            state <= S_RELOAD;
          end else begin
            arm <= 1'b1;
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (sfd) begin
            search_start <= 1'b1;
            state <= S_SEARCH;
          end else if (miss) begin
            state <= S_RELOAD;
          end
        end

        S_SEARCH: begin
          if (fp_done) begin
            result_detected <= fp_detected;
            report_arrival <= 1'b0;
            report_lost <= 1'b0;
            tap_count <= '0;
            word_count <= '0;
            if (fp_detected && blink_state == STATE_TRACKED) begin
              state <= S_CIR;
            end else if (fp_detected) begin
              op <= OP_SFD_SYMBOLS;
              state <= S_ARRIVAL;
            end else begin
              state <= S_RELOAD;
            end
          end
        end

        // Taps come one cycle after their index; two taps make a row
        S_CIR: begin
          if (tap_count != 6'd32) begin
            tap_count <= tap_count + 6'd1;
          end
          tap_pending <= tap_count != 6'd32;
          if (tap_count == 6'd32 && !tap_pending) begin
            op <= OP_SFD_SYMBOLS;
            state <= S_ARRIVAL;
          end
        end

        S_ARRIVAL: begin
          if (phase == 2'd3 && op_last) begin
            word_count <= '0;
            state <= S_RELOAD;
          end
        end

        S_RELOAD: begin
          word_count <= word_count + 3'd1;
          if (word_count == 3'd7) begin
            state <= S_RELOAD_WAIT;
          end
        end
        S_RELOAD_WAIT: begin
          if (ctx_return_dp && ctx_return_word == 3'd7) begin
            state <= S_UPDATE;
            if (result_detected) begin
              case (blink_state)
                STATE_COLD: op <= OP_COLD_EXPECT;
                STATE_ACQUIRING: op <= OP_ACQ_DIFF;
                default: op <= OP_TRK_DIFF;
              endcase
            end else if (blink_state == STATE_TRACKED) begin
              op <= OP_MISS_NEXT;
            end else begin
              op <= OP_COLD_MISS;
            end
          end
        end

        // The report follows the context update
        S_UPDATE: begin
          if (update_done) begin
            if (result_detected) begin
              if (blink_state != STATE_COLD && blink_state != STATE_ACQUIRING) begin
                report_arrival <= 1'b1;
              end
            end else if (blink_state == STATE_TRACKED && ctx_miss >= 4'd2) begin
              report_lost <= 1'b1;
            end
            word_count <= '0;
            state <= S_WRITEBACK;
          end
        end

        S_WRITEBACK: begin
          word_count <= word_count + 3'd1;
          if (word_count == 3'd6) begin
            state <= S_REPORT;
          end
        end

        S_REPORT: begin
          rpt_wr_en <= report_arrival | report_lost;
          state <= S_IDLE;
        end

        S_HOLD: begin
          if (!bist_hold) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // Soft reset, BIST and stream events override the sequence
      // The tap index goes back to 0 for the first path's next window
      if (bist_hold && state != S_HOLD) begin
        abort <= armed;
        tap_count <= 6'd32;
        tap_pending <= 1'b0;
        state <= S_HOLD;
      end else if (disarm) begin
        abort <= 1'b1;
        state <= S_IDLE;
      end else if (armed && (soft_reset || ((stream_event || cold_pending) && state == S_WAIT && !sfd && !miss))) begin
        // An aborted blink counts as a miss. A stream event aborts only before the SFD
        // decision, which leaves the CIR window alone, so only a soft reset clears cir_valid.
        abort <= 1'b1;
        tap_count <= 6'd32;
        tap_pending <= 1'b0;
        blink_aborted <= soft_reset;
        result_detected <= 1'b0;
        report_arrival <= 1'b0;
        report_lost <= 1'b0;
        word_count <= '0;
        state <= S_RELOAD;
      end else if (soft_reset && (state == S_SCAN || state == S_SCAN_DRAIN || state == S_LOAD || state == S_LOAD_WAIT || state == S_ARM_CALC || state == S_MODULO)) begin
        state <= S_IDLE;
      end

      if (bist_clear) begin
        cold_pending <= 1'b0;
      end
    end
  end

  // A host write between the scan and the load can disable the picked anchor or move its
  // start. The blink is then not armed, and the next scan picks again from the new words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_changed <= 1'b0;
    end else begin
      pick_changed <= !ctx_enable || start_time != best_start;
    end
  end

  // ALU sum and the modulo steps
  assign alu_load = alu_active | (state == S_MODULO) | ~rst_n;

  clock_gate u_alu_gate (
    .clk_in  (clk),
    .enable  (alu_load),
    .scan_en (scan_en),
    .clk_out (alu_clk)
  );

  always_ff @(posedge alu_clk or negedge rst_n) begin
    if (!rst_n) begin
      alu_x <= '0;
      modulo_step <= '0;
    end else if (state == S_MODULO) begin
      // Predicted lag, (T_exp - t_start) mod 508, by ten conditional subtractions
      modulo_step <= modulo_step + 4'd1;
      if (alu_x[18:0] >= modulo_divisor) begin
        alu_x[18:0] <= alu_x[18:0] - modulo_divisor;
      end
    end else begin
      if (phase == 2'd1) begin
        alu_x[23:0] <= low_sum[23:0];
      end
      if (phase == 2'd2) begin
        alu_x[ALU_BITS-1:24] <= high_sum;
      end

      // The error is wrapped to 48 bits before the innovation is formed
      if (phase == 2'd3 && op == OP_TRK_ERROR) begin
        alu_x <= {{(ALU_BITS-48){alu_x[47]}}, alu_x[47:0]};
      end

      if (state == S_ARM_CALC && phase == 2'd3 && op_last) begin
        modulo_step <= '0;
      end
    end
  end

  assign modulo_divisor = SYMBOL_SAMPLES << (4'd9 - modulo_step);

  // Times, arrival and innovation from the ALU
  assign result_load = alu_writeback | ~rst_n;

  clock_gate u_result_gate (
    .clk_in  (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .clk_out (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
      end_time <= '0;
      late <= 1'b0;
      arrival <= '0;
      alu_innovation <= '0;
    end else begin
      case (op)
        OP_START: start_time <= {alu_x[39:2], 2'd0};
        OP_END: end_time <= alu_x[39:0];
        OP_LATE: late <= alu_x[39];
        OP_TRACKED_TIME,
        OP_COLD_TIME: arrival <= alu_x[47:0];
        OP_TRK_INNOVATION: alu_innovation <= alu_x;
        default: begin
        end
      endcase
    end
  end

  // Context of the current blink, from its CTX words and the update
  assign context_return = ctx_return_dp
                        & ((state == S_LOAD) | (state == S_LOAD_WAIT) | (state == S_RELOAD) | (state == S_RELOAD_WAIT));
  assign context_load = context_return | alu_writeback | ~rst_n;

  clock_gate u_context_gate (
    .clk_in  (clk),
    .enable  (context_load),
    .scan_en (scan_en),
    .clk_out (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      blink_state <= '0;
      ctx_enable <= 1'b0;
      ctx_cir_valid <= 1'b0;
      ctx_miss <= '0;
      ctx_blink_count <= '0;
      ctx_window <= '0;
      ctx_period <= '0;
      ctx_expect <= '0;
      ctx_last <= '0;
      ctx_filter <= '0;
      ctx_freq <= '0;
      ctx_drift <= '0;
    end else begin
      // Context words as they return from the memory
      if (context_return) begin
        case (ctx_return_word)
          3'd0: begin
            ctx_enable <= ctx_dout[0];
            ctx_cir_valid <= ctx_dout[3];
            ctx_miss <= ctx_dout[7:4];
            ctx_blink_count <= ctx_dout[15:8];
            ctx_window <= ctx_dout[31:16];
            if (state == S_LOAD || state == S_LOAD_WAIT) begin
              blink_state <= ctx_dout[2:1];
            end
          end
          3'd1: ctx_period <= ctx_dout;
          3'd2: ctx_expect[39:8] <= ctx_dout;
          3'd3: begin
            ctx_expect[47:40] <= ctx_dout[7:0];
            ctx_expect[7:0] <= ctx_dout[15:8];
          end
          3'd4: ctx_last[39:8] <= ctx_dout;
          3'd5: begin
            ctx_last[47:40] <= ctx_dout[7:0];
            ctx_last[7:0] <= ctx_dout[15:8];
          end
          3'd6: ctx_filter <= ctx_dout;
          default: begin
            ctx_freq <= ctx_dout[23:0];
            ctx_drift <= ctx_dout[31:24];
          end
        endcase
      end

      // Write-back of each op's result
      if (alu_writeback) begin
        case (op)
          OP_COLD_EXPECT: begin
            ctx_expect <= alu_x[47:0];
            ctx_last <= arrival;
          end
          OP_ACQ_ERROR: ctx_filter <= alu_x[31:0];
          OP_ACQ_EXPECT: begin
            ctx_expect <= alu_x[47:0];
            ctx_last <= arrival;
            ctx_drift <= '0;
          end
          OP_TRK_DRIFT: begin
            if (alu_x[ALU_BITS-1:7] == '0 || alu_x[ALU_BITS-1:7] == '1) begin
              ctx_drift <= alu_x[7:0];
            end else begin
              ctx_drift <= alu_x[ALU_BITS-1] ? 8'h80 : 8'h7F;
            end
          end
          OP_TRK_FILTER: ctx_filter <= alu_x[31:0];
          OP_TRK_EXPECT: begin
            ctx_expect <= alu_x[47:0];
            ctx_last <= arrival;
          end
          // A tracked miss takes the prediction as the arrival it stands in for
          OP_MISS_NEXT: ctx_last <= ctx_expect;
          OP_MISS_EXPECT,
          OP_COLD_MISS: ctx_expect <= alu_x[47:0];
          OP_ACQ_MISS_LAST: ctx_last <= alu_x[47:0];
          default: begin
          end
        endcase
      end

      // Context fields follow the ALU sequence
      if (update_done) begin
        ctx_blink_count <= ctx_blink_count + 8'd1;
        if (result_detected) begin
          ctx_freq <= blink_freq;
          case (blink_state)
            STATE_COLD: begin
              ctx_window <= cfg_acq_window;
              blink_state <= STATE_ACQUIRING;
            end
            STATE_ACQUIRING: begin
              ctx_miss <= '0;
              blink_state <= STATE_TRACKED;
            end
            default: begin
              ctx_miss <= '0;
              ctx_cir_valid <= 1'b1;
            end
          endcase
        end else if (blink_state == STATE_TRACKED) begin
          if (ctx_miss != 4'd15) begin
            ctx_miss <= ctx_miss + 4'd1;
          end
          if (ctx_miss >= 4'd2) begin
            blink_state <= STATE_COLD;
            ctx_window <= cfg_cold_window;
            ctx_cir_valid <= 1'b0;
          end
        end
        if (blink_aborted) begin
          ctx_cir_valid <= 1'b0;
        end
      end
    end
  end

  // Blink parameters at arm, SFD and first path
  assign blink_load = (state == S_ARM) | ((state == S_WAIT) & sfd) | ((state == S_SEARCH) & fp_done) | ~rst_n;

  clock_gate u_blink_gate (
    .clk_in  (clk),
    .enable  (blink_load),
    .scan_en (scan_en),
    .clk_out (blink_clk)
  );

  always_ff @(posedge blink_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= '0;
      sfd_symbol <= '0;
      blink_freq <= '0;
      result_first <= '0;
      result_frac <= '0;
      result_index <= '0;
      result_lag <= '0;
    end else begin
      case (state)
        S_ARM: begin
          if (alu_x[8:2] >= 7'd8) begin
            window_base <= {alu_x[8:2], 2'd0} - 9'd32;
          end else begin
            window_base <= {alu_x[8:2], 2'd0} + 9'd476;
          end
        end
        S_WAIT: begin
          sfd_symbol <= s_sfd;
          blink_freq <= f_now;
        end
        default: begin
          result_first <= fp_f;
          result_frac <= fp_frac;
          result_index <= fp_index;
          if (cold_peak_lag >= 9'd254) begin
            result_lag <= {1'b0, cold_peak_lag} - 10'd508;
          end else begin
            result_lag <= {1'b0, cold_peak_lag};
          end
        end
      endcase
    end
  end

  // Sweep position and the word under rewrite
  assign sweep_load = ((state == S_IDLE) & cold_pending & ~bist_hold) | ((state == S_SWEEP_WAIT) & ctx_return_dp)
                    | (state == S_SWEEP_GAP) | ~rst_n;

  clock_gate u_sweep_gate (
    .clk_in  (clk),
    .enable  (sweep_load),
    .scan_en (scan_en),
    .clk_out (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_anchor <= '0;
      sweep_word <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          sweep_anchor <= '0;
        end
        S_SWEEP_WAIT: begin
          sweep_word <= {ctx_dout[15:8], ctx_dout[3], ctx_dout[0]};
        end
        default: begin
          if (sweep_anchor != 5'd31) begin
            sweep_anchor <= sweep_anchor + 5'd1;
          end
        end
      endcase
    end
  end

  // Blink arm and search outputs
  assign arm_t_start = start_time;
  assign arm_t_end = end_time;
  assign arm_freq = ctx_freq;
  assign arm_cold = blink_state != STATE_TRACKED;
  assign search_cold = blink_state != STATE_TRACKED;
  assign search_base = window_base;
  assign tap_rd_index = tap_count[4:0];

  // Report word
  always_comb begin
    rpt_wr_data = '0;
    rpt_wr_data[63:59] = blink_anchor;
    if (report_lost) begin
      rpt_wr_data[58:57] = 2'd1;
      rpt_wr_data[47:0] = ctx_expect;
    end else begin
      rpt_wr_data[56] = 1'b1;
      rpt_wr_data[55:48] = {3'd0, result_index};
      rpt_wr_data[47:0] = arrival;
    end
  end

  // Host writes wait while the data path holds a context between its read and write-back
  assign ctx_lock = (state == S_SWEEP_READ) | (state == S_SWEEP_WAIT) | (state == S_SWEEP_WRITE)
                  | (state == S_RELOAD) | (state == S_RELOAD_WAIT) | (state == S_UPDATE)
                  | (state == S_WRITEBACK);

  // Data path memory requests
  always_comb begin
    dp_ctx_read = 1'b0;
    dp_ctx_write = 1'b0;
    dp_ctx_addr = '0;
    dp_ctx_wdata = '0;
    dp_ctx_tag = '0;
    case (state)
      S_SWEEP_READ: begin
        dp_ctx_read = 1'b1;
        dp_ctx_addr = {sweep_anchor, 3'd0};
      end
      S_SWEEP_WRITE: begin
        dp_ctx_write = 1'b1;
        dp_ctx_addr = {sweep_anchor, 3'd0};
        dp_ctx_wdata = {cfg_cold_window, sweep_word[9:2], 4'd0, sweep_word[1], STATE_COLD, sweep_word[0]};
      end
      S_SCAN: begin
        dp_ctx_read = (scan_slot == 2'd0) ? ~scan_group[5] : (scan_slot[1] & (scan_group != 6'd0));
        dp_ctx_addr = {scan_anchor, 1'b0, scan_slot[1], scan_slot[0]};
        dp_ctx_tag = {1'b0, scan_slot[1], scan_slot[0]};
      end
      S_LOAD,
      S_RELOAD: begin
        dp_ctx_read = 1'b1;
        dp_ctx_addr = {blink_anchor, word_count};
        dp_ctx_tag = word_count;
      end
      S_WRITEBACK: begin
        dp_ctx_write = 1'b1;
        case (word_count)
          3'd0: begin
            dp_ctx_addr = {blink_anchor, 3'd2};
            dp_ctx_wdata = ctx_expect[39:8];
          end
          3'd1: begin
            dp_ctx_addr = {blink_anchor, 3'd3};
            dp_ctx_wdata = {16'd0, ctx_expect[7:0], ctx_expect[47:40]};
          end
          3'd2: begin
            dp_ctx_addr = {blink_anchor, 3'd4};
            dp_ctx_wdata = ctx_last[39:8];
          end
          3'd3: begin
            dp_ctx_addr = {blink_anchor, 3'd5};
            dp_ctx_wdata = {16'd0, ctx_last[7:0], ctx_last[47:40]};
          end
          3'd4: begin
            dp_ctx_addr = {blink_anchor, 3'd6};
            dp_ctx_wdata = ctx_filter;
          end
          3'd5: begin
            dp_ctx_addr = {blink_anchor, 3'd7};
            dp_ctx_wdata = {ctx_drift, ctx_freq};
          end
          default: begin
            dp_ctx_addr = {blink_anchor, 3'd0};
            dp_ctx_wdata = {ctx_window, ctx_blink_count, ctx_miss, ctx_cir_valid, blink_state, ctx_enable};
          end
        endcase
      end
      default: begin
        dp_ctx_read = 1'b0;
      end
    endcase
  end

  assign dp_cir_write = (state == S_CIR) & tap_pending & tap_count[0] == 1'b0;
  assign dp_cir_macro = blink_anchor[4];
  assign dp_cir_addr = {blink_anchor[3:0], tap_count[4:1] - 4'd1};

  // Host accesses take the cycles that the data path leaves free
  assign host_allowed = host_mem_req & ~host_busy & ~bist_hold & (state != S_HOLD);
  assign host_ctx_grant = host_allowed & ~host_mem_sel & ~dp_ctx_read & ~dp_ctx_write & ~(host_mem_we & ctx_lock);
  assign host_cir_grant = host_allowed & host_mem_sel & ~dp_cir_write;
  assign host_request = host_mem_req & ~host_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wen <= 1'b0;
      ctx_ren <= 1'b0;
      cir0_wen <= 1'b0;
      cir0_ren <= 1'b0;
      cir1_wen <= 1'b0;
      cir1_ren <= 1'b0;
      ctx_tag_valid <= '0;
      ctx_tag_host <= '0;
      cir_tag_valid <= '0;
      host_busy <= 1'b0;
      host_write_ack <= 1'b0;
      host_mem_ack <= 1'b0;
      ctx_write_anchor_valid <= 1'b0;
      cir_write_anchor_valid <= 1'b0;
    end else begin
      // CTX port
      ctx_ren <= dp_ctx_read | (host_ctx_grant & ~host_mem_we);
      ctx_wen <= dp_ctx_write | (host_ctx_grant & host_mem_we);
      ctx_tag_valid <= {ctx_tag_valid[1:0], dp_ctx_read | (host_ctx_grant & ~host_mem_we)};
      ctx_tag_host <= {ctx_tag_host[1:0], ~dp_ctx_read & host_ctx_grant};
      ctx_write_anchor_valid <= dp_ctx_write;

      // CIR ports
      cir0_wen <= dp_cir_write & ~dp_cir_macro;
      cir1_wen <= dp_cir_write & dp_cir_macro;
      cir0_ren <= host_cir_grant & ~host_mem_we & ~host_mem_addr[9];
      cir1_ren <= host_cir_grant & ~host_mem_we & host_mem_addr[9];
      cir_tag_valid <= {cir_tag_valid[1:0], host_cir_grant & ~host_mem_we};
      cir_write_anchor_valid <= dp_cir_write;

      // Host handshake: a write is acknowledged at once, a read with its data
      host_write_ack <= (host_ctx_grant | host_cir_grant) & host_mem_we;
      host_mem_ack <= host_write_ack | (ctx_return & ctx_tag_host[2]) | cir_return;
      if (host_ctx_grant || host_cir_grant) begin
        host_busy <= 1'b1;
      end else if (host_mem_ack) begin
        host_busy <= 1'b0;
      end
    end
  end

  // CTX address, data and read tags. The tags are read only with their valid bit, so they
  // move only while a request can be made or a read is on its way.
  assign ctx_port_load = (state == S_SWEEP_READ) | (state == S_SWEEP_WRITE) | (state == S_SCAN) | (state == S_LOAD)
                       | (state == S_RELOAD) | (state == S_WRITEBACK) | host_request
                       | ctx_tag_valid[0] | ctx_tag_valid[1] | ~rst_n;

  clock_gate u_ctx_port_gate (
    .clk_in  (clk),
    .enable  (ctx_port_load),
    .scan_en (scan_en),
    .clk_out (ctx_port_clk)
  );

  always_ff @(posedge ctx_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_addr <= '0;
      ctx_din <= '0;
      for (int i = 0; i < 3; i++) begin
        ctx_tag_word[i] <= '0;
        ctx_tag_anchor[i] <= '0;
      end
      ctx_write_anchor <= '0;
    end else begin
      if (dp_ctx_read || dp_ctx_write) begin
        ctx_addr <= dp_ctx_addr;
        ctx_din <= dp_ctx_wdata;
      end else if (host_ctx_grant) begin
        ctx_addr <= host_mem_addr[7:0];
        ctx_din <= host_mem_wdata;
      end
      ctx_tag_word[0] <= dp_ctx_tag;
      ctx_tag_anchor[0] <= dp_ctx_addr[7:3];
      for (int i = 1; i < 3; i++) begin
        ctx_tag_word[i] <= ctx_tag_word[i-1];
        ctx_tag_anchor[i] <= ctx_tag_anchor[i-1];
      end
      ctx_write_anchor <= dp_ctx_addr[7:3];
    end
  end

  // CIR address, row and read tags
  assign cir_port_load = (state == S_CIR) | host_request | cir_tag_valid[0] | cir_tag_valid[1] | ~rst_n;

  clock_gate u_cir_port_gate (
    .clk_in  (clk),
    .enable  (cir_port_load),
    .scan_en (scan_en),
    .clk_out (cir_port_clk)
  );

  always_ff @(posedge cir_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_addr <= '0;
      cir_din <= '0;
      for (int i = 0; i < 3; i++) begin
        cir_tag_select[i] <= '0;
      end
      cir_write_anchor <= '0;
    end else begin
      if (dp_cir_write) begin
        cir_addr <= dp_cir_addr;
      end else if (host_cir_grant) begin
        cir_addr <= host_mem_addr[8:1];
      end

      // A row is assembled from an even and an odd tap
      if (state == S_CIR && tap_pending && tap_count[0]) begin
        cir_din[31:0] <= tap_data;
      end
      if (dp_cir_write) begin
        cir_din[63:32] <= tap_data;
      end
      cir_tag_select[0] <= {host_mem_addr[9], host_mem_addr[0]};
      cir_tag_select[1] <= cir_tag_select[0];
      cir_tag_select[2] <= cir_tag_select[1];
      cir_write_anchor <= blink_anchor;
    end
  end

  // Read data for the host
  assign readback_load = (ctx_return & ctx_tag_host[2]) | cir_return | ~rst_n;

  clock_gate u_readback_gate (
    .clk_in  (clk),
    .enable  (readback_load),
    .scan_en (scan_en),
    .clk_out (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_mem_rdata <= '0;
    end else if (ctx_return && ctx_tag_host[2]) begin
      host_mem_rdata <= ctx_dout;
    end else begin
      case (cir_tag_select[2])
        2'b00: host_mem_rdata <= cir0_dout[31:0];
        2'b01: host_mem_rdata <= cir0_dout[63:32];
        2'b10: host_mem_rdata <= cir1_dout[31:0];
        default: host_mem_rdata <= cir1_dout[63:32];
      endcase
    end
  end

  assign ctx_men = ctx_ren | ctx_wen;
  assign cir0_men = cir0_ren | cir0_wen;
  assign cir1_men = cir1_ren | cir1_wen;

  // BIST waits until no access is in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_idle <= 1'b0;
    end else begin
      tracker_idle <= (state == S_HOLD) & ~host_busy & ~ctx_men & ~cir0_men & ~cir1_men
                      & ~(|ctx_tag_valid) & ~(|cir_tag_valid);
    end
  end

  // Release statistics from the SFD decision to acc_release
  assign release_start = (state == S_WAIT) & sfd;
  assign release_end = release_running & acc_release & ~release_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_running <= 1'b0;
    end else if (release_start) begin
      release_running <= 1'b1;
    end else if (release_end || soft_reset || bist_hold) begin
      release_running <= 1'b0;
    end
  end

  assign release_load = (release_running & (release_count != 16'hFFFF)) | release_start | ~rst_n;

  clock_gate u_release_gate (
    .clk_in  (clk),
    .enable  (release_load),
    .scan_en (scan_en),
    .clk_out (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_cold <= 1'b0;
      release_count <= '0;
    end else if (release_start) begin
      release_cold <= blink_state != STATE_TRACKED;
      release_count <= 16'd1;
    end else begin
      release_count <= release_count + 16'd1;
    end
  end

  // Statistics counters, at the end of an update and of a release
  assign statistics_load = ((state == S_UPDATE) & (phase == 2'd3)) | (release_running & acc_release) | ~rst_n;

  clock_gate u_statistics_gate (
    .clk_in  (clk),
    .enable  (statistics_load),
    .scan_en (scan_en),
    .clk_out (statistics_clk)
  );

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_blinks_detected <= '0;
      stat_blinks_missed <= '0;
      stat_tracked_release <= '0;
      stat_cold_search <= '0;
    end else begin
      if (update_done && result_detected) begin
        stat_blinks_detected <= stat_blinks_detected + 16'd1;
      end
      if (update_done && !result_detected) begin
        stat_blinks_missed <= stat_blinks_missed + 16'd1;
      end
      if (release_end && release_cold && release_count > stat_cold_search) begin
        stat_cold_search <= release_count;
      end
      if (release_end && !release_cold && release_count > stat_tracked_release) begin
        stat_tracked_release <= release_count;
      end
    end
  end

  // Memories
  sram_1p_256x32 u_ctx_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (ctx_men),
    .wen       (ctx_wen),
    .ren       (ctx_ren),
    .addr      (ctx_addr),
    .din       (ctx_din),
    .dout      (ctx_dout),
    .bist_en   (ctx_bist_en),
    .bist_men  (ctx_bist_men),
    .bist_wen  (ctx_bist_wen),
    .bist_ren  (ctx_bist_ren),
    .bist_addr (ctx_bist_addr),
    .bist_din  (ctx_bist_din)
  );

  sram_1p_256x64 u_cir_ram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (cir0_men),
    .wen       (cir0_wen),
    .ren       (cir0_ren),
    .addr      (cir_addr),
    .din       (cir_din),
    .dout      (cir0_dout),
    .bist_en   (cir0_bist_en),
    .bist_men  (cir0_bist_men),
    .bist_wen  (cir0_bist_wen),
    .bist_ren  (cir0_bist_ren),
    .bist_addr (cir0_bist_addr),
    .bist_din  (cir0_bist_din)
  );

  sram_1p_256x64 u_cir_ram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (cir1_men),
    .wen       (cir1_wen),
    .ren       (cir1_ren),
    .addr      (cir_addr),
    .din       (cir_din),
    .dout      (cir1_dout),
    .bist_en   (cir1_bist_en),
    .bist_men  (cir1_bist_men),
    .bist_wen  (cir1_bist_wen),
    .bist_ren  (cir1_bist_ren),
    .bist_addr (cir1_bist_addr),
    .bist_din  (cir1_bist_din)
  );

  assign ctx_bist_dout = ctx_dout;
  assign cir0_bist_dout = cir0_dout;
  assign cir1_bist_dout = cir1_dout;

endmodule
