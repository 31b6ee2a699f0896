// Turns the FIFO's 10-sample words into groups of four samples, one group a cycle.
// Each word's cycle tag is widened against the core's copy of the time base, and the
// first group after a start or a break begins at a sample time that is a multiple of 4.
// A word whose tag does not follow the previous one raises stream_break, and the samples
// lost in the gap, together with those left over around it, are counted in samples_dropped.

module sample_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        rx_enable,
  input  logic [35:0] now_cycle,

  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        in_ready,

  output logic        s_valid,
  output logic [39:0] s_time,
  output logic [15:0] s_data,

  output logic        stream_break,
  output logic        fe_lost,
  output logic [31:0] samples_dropped
);

  // Snapshot of the time base
  logic [7:0]  now_low;
  logic [30:0] block_times_five;
  logic [7:0]  snap_low;
  logic [30:0] snap_block;
  logic [30:0] snap_block_before;

  // Input register
  logic        word_valid;
  logic [47:0] word;
  logic        word_advance;

  // Widened word
  logic        wide_valid;
  logic [39:0] wide_samples;
  logic [7:0]  wide_tag;
  logic [37:0] wide_group;
  logic        wide_odd;
  logic        wide_take;

  logic [30:0] block_chosen;
  logic [10:0] tag_times_five;
  logic [9:0]  tag_group;
  logic [37:0] word_group;

  // Sample buffer
  logic [63:0] buffer;
  logic [4:0]  count;
  logic [37:0] head_group;
  logic        have_last;
  logic [7:0]  last_tag;
  logic        group_out;
  logic [4:0]  remain;
  logic [63:0] shifted;
  logic        gap;
  logic        fresh;
  logic        append;
  logic        odd_word;
  logic [7:0]  gap_words;
  logic [11:0] gap_samples;
  logic [11:0] drop_count;
  logic [32:0] dropped_sum;
  logic [31:0] head_high_next;
  logic [37:0] head_next;

  // Loss of fe_clk
  logic [6:0]  idle_cycles;

  // Time base snapshot, two cycles deep so that each product has a cycle of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_low           <= 8'd0;
      block_times_five  <= 31'd0;
      snap_low          <= 8'd0;
      snap_block        <= 31'd0;
      snap_block_before <= 31'd0;
    end else begin
      now_low           <= now_cycle[7:0];
      block_times_five  <= {1'b0, now_cycle[35:8], 2'd0} + {3'd0, now_cycle[35:8]};
      snap_low          <= now_low;
      snap_block        <= block_times_five;
      snap_block_before <= block_times_five - 31'd5;
    end
  end

  // Input register
  assign word_advance = word_valid && (!wide_valid || wide_take);
  assign in_ready     = !word_valid || word_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (soft_reset) begin
      word_valid <= 1'b0;
    end else if (in_ready) begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      word <= in_data;
    end
  end

  // Word time in units of two samples, since ten samples a cycle make it even:
  // block_chosen * 256 + tag_times_five. A tag above the time base's low byte
  // belongs to the previous block of 256 cycles. The word's first whole group
  // is the time divided by four, rounded up (an odd cycle starts mid-group);
  // the rounding is added to the tag's part alone, which is below 1024, before
  // the block's part, so that this register's input is no deeper than the time.
  assign block_chosen   = (word[47:40] <= snap_low) ? snap_block : snap_block_before;
  assign tag_times_five = {1'b0, word[47:40], 2'd0} + {3'd0, word[47:40]};
  assign tag_group      = tag_times_five[10:1] + {9'd0, tag_times_five[0]};
  assign word_group     = {block_chosen + {28'd0, tag_group[9:7]}, tag_group[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_valid <= 1'b0;
    end else if (soft_reset) begin
      wide_valid <= 1'b0;
    end else if (!wide_valid || wide_take) begin
      wide_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_advance) begin
      wide_samples <= word[39:0];
      wide_tag     <= word[47:40];
      wide_group   <= word_group;
      wide_odd     <= tag_times_five[0];
    end
  end

  // Buffer bookkeeping
  assign group_out = count >= 5'd4;
  assign remain    = group_out ? count - 5'd4 : count;
  assign shifted   = group_out ? {16'd0, buffer[63:16]} : buffer;
  assign gap       = have_last && (wide_tag != last_tag + 8'd1);
  assign fresh     = wide_valid && (gap ? remain < 5'd4 : !have_last);
  assign append    = wide_valid && !gap && have_last && remain <= 5'd6;
  assign wide_take = fresh || append;

  // Group counter, its upper bits incremented ahead so that their carry chain
  // starts at the registers rather than behind the buffer count. Each byte of
  // them increments when every bit below it is set, so that no carry ripples
  // through more than eight bits (r6: a 32-bit ripple of 6.3 ns).
  for (genvar i = 0; i < 4; i++) begin : g_head_byte
    logic carry_in;
    if (i == 0) begin : g_first
      assign carry_in = 1'b1;
    end else begin : g_next
      assign carry_in = &head_group[6 + 8*i - 1:6];
    end
    assign head_high_next[8*i +: 8] = carry_in ? head_group[6 + 8*i +: 8] + 8'd1
                                               : head_group[6 + 8*i +: 8];
  end
  assign head_next      = !group_out           ? head_group :
                          (&head_group[5:0])   ? {head_high_next, 6'd0} :
                                                 {head_group[37:6], head_group[5:0] + 6'd1};

  // Ten cycles are 2 modulo 4 samples, so an odd cycle starts mid-group and loses two samples
  assign odd_word    = wide_odd;
  assign gap_words   = wide_tag - last_tag - 8'd1;
  assign gap_samples = {1'b0, gap_words, 3'd0} + {3'd0, gap_words, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer     <= 64'd0;
      count      <= 5'd0;
      head_group <= 38'd0;
      have_last  <= 1'b0;
      last_tag   <= 8'd0;
    end else if (soft_reset) begin
      buffer     <= 64'd0;
      count      <= 5'd0;
      have_last  <= 1'b0;
    end else begin
      if (fresh) begin
        buffer     <= odd_word ? {32'd0, wide_samples[39:8]} : {24'd0, wide_samples};
        count      <= odd_word ? 5'd8 : 5'd10;
        head_group <= wide_group;
      end else begin
        count      <= append ? remain + 5'd10 : remain;
        head_group <= head_next;
        case (remain[2:1])
          2'd0: buffer <= append ? {24'd0, wide_samples} : shifted;
          2'd1: buffer <= append ? {16'd0, wide_samples, shifted[7:0]} : shifted;
          2'd2: buffer <= append ? {8'd0, wide_samples, shifted[15:0]} : shifted;
          default: buffer <= append ? {wide_samples, shifted[23:0]} : shifted;
        endcase
      end
      if (wide_take) begin
        have_last <= 1'b1;
        last_tag  <= wide_tag;
      end
    end
  end

  // Group output straight from the buffer registers
  assign s_valid = group_out;
  assign s_time  = {head_group, 2'b00};
  assign s_data  = buffer[15:0];

  // Breaks and dropped samples, the break flagged together with the first group after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_break <= 1'b0;
      drop_count   <= 12'd0;
    end else begin
      stream_break <= !soft_reset && fresh && gap;
      if (!soft_reset && fresh && gap) begin
        drop_count <= gap_samples + {7'd0, remain} + {10'd0, odd_word, 1'b0};
      end else begin
        drop_count <= 12'd0;
      end
    end
  end

  // Running count, saturating
  assign dropped_sum = {1'b0, samples_dropped} + {21'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_dropped <= 32'd0;
    end else if (dropped_sum[32]) begin
      samples_dropped <= 32'hffff_ffff;
    end else begin
      samples_dropped <= dropped_sum[31:0];
    end
  end

  // No word for 64 cycles means fe_clk has stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 7'd0;
      fe_lost     <= 1'b0;
    end else begin
      fe_lost <= 1'b0;
      if (soft_reset || !rx_enable || (in_valid && in_ready)) begin
        idle_cycles <= 7'd0;
      end else if (idle_cycles < 7'd64) begin
        idle_cycles <= idle_cycles + 7'd1;
        fe_lost     <= idle_cycles == 7'd63;
      end
    end
  end

endmodule
