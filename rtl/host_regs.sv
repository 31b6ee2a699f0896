// Host register map behind the SPI byte interface.
//
// A frame starts with a command byte. Writes follow with 4-byte words; reads have one dummy
// byte and then 4-byte words (8 bytes for REPORT). Registers advance to the next address per
// word, while REPORT, CTX_DATA and CIR_DATA stay on their port. Context and CIR words are
// fetched through the tracker ahead of need, because the data path goes first on those
// memories, and the dummy byte covers the wait for the first word.
module host_regs #(
  parameter int LAG_COUNT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI byte interface
  input  logic        frame_active,
  input  logic        frame_start,
  input  logic        rx_valid,
  input  logic [7:0]  rx_byte,
  output logic [7:0]  tx_byte,
  output logic        spi_irq,

  // control and configuration
  output logic        cfg_rx_enable,
  output logic        soft_reset,
  output logic [7:0]  cfg_preamble_symbols,
  output logic [7:0]  cfg_restart_symbols,
  output logic [3:0]  cfg_sym_shift,
  output logic [15:0] cfg_carrier_gain,
  output logic [7:0]  cfg_det_mult,
  output logic [7:0]  cfg_fp_mult,
  output logic [3:0]  cfg_fp_peak_shift,
  output logic [7:0]  cfg_cold_mult,
  output logic [15:0] cfg_acq_window,
  output logic [15:0] cfg_cold_window,
  output logic [11:0] cfg_gain_hi,
  output logic [11:0] cfg_gain_lo,

  // status
  input  logic [3:0]  gain_now,
  input  logic        fifo_overflow,
  input  logic        fe_lost,
  input  logic        stream_break,
  input  logic        bist_hold,
  input  logic        acc_busy,
  input  logic [35:0] now_cycle,

  // statistics
  input  logic [15:0] stat_tracked_release,
  input  logic [15:0] stat_cold_search,
  input  logic [31:0] samples_dropped,
  input  logic [15:0] stat_blinks_detected,
  input  logic [15:0] stat_blinks_missed,

  // report queue
  output logic        rpt_pop,
  input  logic [63:0] rpt_rd_data,
  input  logic        rpt_empty,
  input  logic [8:0]  rpt_count,
  input  logic [15:0] rpt_drops,
  input  logic        rpt_overflow,

  // context and CIR access through the tracker
  output logic        host_mem_req,
  output logic        host_mem_sel,
  output logic        host_mem_we,
  output logic [9:0]  host_mem_addr,
  output logic [31:0] host_mem_wdata,
  input  logic        host_mem_ack,
  input  logic [31:0] host_mem_rdata,
  input  logic        ctx_write_anchor_valid,
  input  logic [4:0]  ctx_write_anchor,
  input  logic        cir_write_anchor_valid,
  input  logic [4:0]  cir_write_anchor,
  output logic        host_idle
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CAPABILITY  = 7'h01;
  localparam logic [6:0] ADDR_CONTROL     = 7'h02;
  localparam logic [6:0] ADDR_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_TIME_LO     = 7'h04;
  localparam logic [6:0] ADDR_TIME_HI     = 7'h05;
  localparam logic [6:0] ADDR_QUEUE_COUNT = 7'h06;
  localparam logic [6:0] ADDR_REPORT      = 7'h07;
  localparam logic [6:0] ADDR_PREAMBLE    = 7'h08;
  localparam logic [6:0] ADDR_CARRIER     = 7'h09;
  localparam logic [6:0] ADDR_DETECT      = 7'h0A;
  localparam logic [6:0] ADDR_WINDOWS     = 7'h0B;
  localparam logic [6:0] ADDR_GAIN        = 7'h0C;
  localparam logic [6:0] ADDR_CTX_ADDR    = 7'h0D;
  localparam logic [6:0] ADDR_CTX_DATA    = 7'h0E;
  localparam logic [6:0] ADDR_CIR_ADDR    = 7'h0F;
  localparam logic [6:0] ADDR_CIR_DATA    = 7'h10;
  localparam logic [6:0] ADDR_STATS0      = 7'h11;
  localparam logic [6:0] ADDR_STATS1      = 7'h12;
  localparam logic [6:0] ADDR_STATS2      = 7'h13;

  localparam logic [31:0] CHIP_ID = 32'h4B54_0001;
  localparam logic [4:0]  LAG_FIELD = 5'(LAG_COUNT);

  typedef enum logic [1:0] {
    P_COMMAND,
    P_DUMMY,
    P_DATA
  } frame_phase_t;

  // Frame state
  frame_phase_t frame_phase;
  logic         read_mode;
  logic [6:0]   word_address;
  logic [6:0]   next_address;
  logic [2:0]   word_byte;
  logic         word_last_byte;
  logic [63:0]  tx_word;
  logic [23:0]  write_word;
  logic [31:0]  write_value;
  logic         report_word;
  logic         memory_word;
  logic         memory_word_dirty;

  // Loaded word
  logic         load_word;
  logic [6:0]   load_address;
  logic [31:0]  register_value;
  logic         commit_word;

  // Pointers and status
  logic [7:0]   ctx_address;
  logic [9:0]   cir_address;
  logic         queue_not_empty;
  logic [5:1]   sticky;
  logic [5:1]   sticky_set;
  logic [5:1]   sticky_clear;
  logic         torn_event;
  logic [20:0]  time_low_sum;
  logic [18:0]  time_high_cycle;
  logic [39:0]  now_time;
  logic [7:0]   time_high;
  logic         irq_enable;

  // Configuration bank on a gated clock
  logic         config_clock;
  logic         config_write;
  logic         config_enable;
  logic [6:0]   config_address;
  logic [31:0]  config_value;

  // Memory requests
  logic         write_strobe;
  logic         write_pending;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic         fetch_pending;
  logic         fetch_select;
  logic [9:0]   fetch_address;
  logic         fetch_request;
  logic         fetch_request_select;
  logic [9:0]   fetch_request_address;
  logic         outstanding_fetch;
  logic [31:0]  fetch_data;
  logic         fetch_short_word;
  logic         fetch_dirty;
  logic         fetch_first;
  logic         watch_valid;
  logic         watch_select;
  logic [4:0]   watch_anchor;
  logic         watch_written;
  logic         watch_hit;
  logic [4:0]   issue_anchor;
  logic         issue_new_run;

  // Byte events and gated clocks
  logic         write_byte;
  logic         write_done;
  logic         write_clock;
  logic         write_enable;
  logic         read_clock;
  logic         read_enable;
  logic         request_clock;
  logic         request_enable;
  logic         write_issue;
  logic         fetch_issue;

  assign tx_byte = tx_word[63:56];

  // Sample time for TIME_LO, 10 * now_cycle = 8 * now_cycle + 2 * now_cycle, added in two
  // 20-bit halves over two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_sum <= '0;
      time_high_cycle <= '0;
      now_time <= '0;
    end else begin
      time_low_sum <= {1'b0, now_cycle[16:0], 3'd0} + {1'b0, now_cycle[18:0], 1'd0};
      time_high_cycle <= now_cycle[35:17];
      now_time[19:0] <= time_low_sum[19:0];
      now_time[39:20] <= {1'b0, time_high_cycle} + {3'd0, time_high_cycle[18:2]} + {19'd0, time_low_sum[20]};
    end
  end

  // Address of the word after the current one
  always_comb begin
    if (word_address == ADDR_REPORT || word_address == ADDR_CTX_DATA || word_address == ADDR_CIR_DATA) begin
      next_address = word_address;
    end else begin
      next_address = word_address + 7'd1;
    end
  end

  assign word_last_byte = (word_address == ADDR_REPORT) ? (word_byte == 3'd7) : (word_byte[1:0] == 2'd3);

  // Register read values
  always_comb begin
    register_value = '0;
    case (load_address)
      ADDR_ID:          register_value = CHIP_ID;
      ADDR_CAPABILITY:  register_value = {8'd0, 8'd9, 8'd32, 3'd0, LAG_FIELD};
      ADDR_CONTROL:     register_value = {29'd0, irq_enable, soft_reset, cfg_rx_enable};
      ADDR_STATUS:      register_value = {24'd0, acc_busy, bist_hold, sticky, queue_not_empty};
      ADDR_TIME_LO:     register_value = now_time[31:0];
      ADDR_TIME_HI:     register_value = {24'd0, time_high};
      ADDR_QUEUE_COUNT: register_value = {rpt_drops, 7'd0, rpt_count};
      ADDR_PREAMBLE:    register_value = {12'd0, cfg_sym_shift, cfg_restart_symbols, cfg_preamble_symbols};
      ADDR_CARRIER:     register_value = {16'd0, cfg_carrier_gain};
      ADDR_DETECT:      register_value = {cfg_cold_mult, 4'd0, cfg_fp_peak_shift, cfg_fp_mult, cfg_det_mult};
      ADDR_WINDOWS:     register_value = {cfg_cold_window, cfg_acq_window};
      ADDR_GAIN:        register_value = {gain_now, cfg_gain_lo, 4'd0, cfg_gain_hi};
      ADDR_CTX_ADDR:    register_value = {24'd0, ctx_address};
      ADDR_CIR_ADDR:    register_value = {22'd0, cir_address};
      ADDR_STATS0:      register_value = {stat_cold_search, stat_tracked_release};
      ADDR_STATS1:      register_value = samples_dropped;
      ADDR_STATS2:      register_value = {stat_blinks_missed, stat_blinks_detected};
      default:          register_value = '0;
    endcase
  end

  // A read word is loaded after the dummy byte and after the last byte of each word
  assign load_word = read_mode & rx_valid & frame_active
                   & ((frame_phase == P_DUMMY) | ((frame_phase == P_DATA) & word_last_byte));
  assign load_address = (frame_phase == P_DUMMY) ? word_address : next_address;

  // A word counts as read once its first byte has gone out
  assign commit_word = read_mode & rx_valid & frame_active & (frame_phase == P_DATA) & (word_byte == 3'd0);

  // Fetch of the next context or CIR word
  always_comb begin
    fetch_request = 1'b0;
    fetch_request_select = 1'b0;
    fetch_request_address = '0;
    if (rx_valid && frame_active && frame_phase == P_COMMAND && rx_byte[7]) begin
      fetch_request = (rx_byte[6:0] == ADDR_CTX_DATA) | (rx_byte[6:0] == ADDR_CIR_DATA);
      fetch_request_select = rx_byte[6:0] == ADDR_CIR_DATA;
      fetch_request_address = (rx_byte[6:0] == ADDR_CIR_DATA) ? cir_address : {2'd0, ctx_address};
    end else if (commit_word) begin
      if (next_address == ADDR_CTX_DATA) begin
        fetch_request = 1'b1;
        fetch_request_address = {2'd0, word_address == ADDR_CTX_DATA ? ctx_address + 8'd1 : ctx_address};
      end
      if (next_address == ADDR_CIR_DATA) begin
        fetch_request = 1'b1;
        fetch_request_select = 1'b1;
        fetch_request_address = word_address == ADDR_CIR_DATA ? cir_address + 10'd1 : cir_address;
      end
    end
  end

  // A write word is shifted in byte by byte and taken with its last byte
  assign write_byte = !read_mode & rx_valid & frame_active & !frame_start & (frame_phase == P_DATA);
  assign write_done = write_byte & word_last_byte;

  // Frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= P_COMMAND;
      read_mode <= 1'b0;
      word_address <= '0;
      word_byte <= '0;
      report_word <= 1'b0;
      memory_word <= 1'b0;
      memory_word_dirty <= 1'b0;
      rpt_pop <= 1'b0;
      ctx_address <= '0;
      cir_address <= '0;
      torn_event <= 1'b0;
      config_write <= 1'b0;
      write_strobe <= 1'b0;
      sticky_clear <= '0;
    end else begin
      write_strobe <= 1'b0;
      rpt_pop <= 1'b0;
      torn_event <= 1'b0;
      config_write <= 1'b0;
      sticky_clear <= '0;

      if (frame_start || !frame_active) begin
        frame_phase <= P_COMMAND;
        word_byte <= '0;
        report_word <= 1'b0;
        memory_word <= 1'b0;
      end else if (rx_valid) begin
        case (frame_phase)
          P_COMMAND: begin
            read_mode <= rx_byte[7];
            word_address <= rx_byte[6:0];
            word_byte <= '0;
            if (rx_byte[7]) begin
              frame_phase <= P_DUMMY;
            end else begin
              frame_phase <= P_DATA;
            end
          end
          P_DUMMY: begin
            frame_phase <= P_DATA;
          end
          default: begin
            word_byte <= word_last_byte ? 3'd0 : word_byte + 3'd1;
            if (word_last_byte) begin
              word_address <= next_address;
            end
          end
        endcase
      end

      // Kind of the word loaded for reading
      if (load_word) begin
        report_word <= 1'b0;
        memory_word <= 1'b0;
        if (load_address == ADDR_REPORT) begin
          report_word <= ~bist_hold & ~rpt_empty;
        end
        if (load_address == ADDR_CTX_DATA || load_address == ADDR_CIR_DATA) begin
          memory_word <= ~bist_hold;
          memory_word_dirty <= fetch_dirty & ~fetch_first;
        end
      end

      // Pointer steps and the report pop, once per word read
      if (commit_word) begin
        rpt_pop <= report_word;
        torn_event <= memory_word & memory_word_dirty;
        if (word_address == ADDR_CTX_DATA) begin
          ctx_address <= ctx_address + 8'd1;
        end
        if (word_address == ADDR_CIR_DATA) begin
          cir_address <= cir_address + 10'd1;
        end
      end

      // Register writes, once per complete word
      if (write_done) begin
        case (word_address)
          ADDR_CONTROL,
          ADDR_PREAMBLE,
          ADDR_CARRIER,
          ADDR_DETECT,
          ADDR_WINDOWS,
          ADDR_GAIN: begin
            config_write <= 1'b1;
          end
          ADDR_STATUS: begin
            sticky_clear <= write_value[5:1];
          end
          ADDR_CTX_ADDR: begin
            ctx_address <= write_value[7:0];
          end
          ADDR_CIR_ADDR: begin
            cir_address <= write_value[9:0];
          end
          ADDR_CTX_DATA: begin
            ctx_address <= ctx_address + 8'd1;
            write_strobe <= ~bist_hold;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Every gate in front of registers with a reset also runs during reset, so that the
  // reset values are clocked in, as for the configuration gate below.

  // Transmit word and fetch address, clocked at the start of a frame and on each byte
  assign read_enable = !rst_n || frame_start || (rx_valid && frame_active);

  clock_gate u_read_gate (
    .clk_in  (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .clk_out (read_clock)
  );

  // The transmit word is cleared at the start of a frame only. The slave takes tx_byte
  // only inside a frame and after a received byte, so the old word is never sent.
  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      tx_word <= '0;
      time_high <= '0;
      fetch_select <= 1'b0;
      fetch_address <= '0;
    end else begin
      if (frame_start) begin
        tx_word <= '0;
      end else if (read_mode && frame_phase == P_DATA) begin
        tx_word <= {tx_word[55:0], 8'd0};
      end

      if (load_word) begin
        tx_word <= {register_value, 32'd0};
        if (load_address == ADDR_TIME_LO) begin
          time_high <= now_time[39:32];
        end
        if (load_address == ADDR_REPORT) begin
          tx_word <= (bist_hold || rpt_empty) ? 64'd0 : rpt_rd_data;
        end
        if (load_address == ADDR_CTX_DATA || load_address == ADDR_CIR_DATA) begin
          tx_word <= {bist_hold ? 32'd0 : fetch_data, 32'd0};
        end
      end

      if (fetch_request) begin
        fetch_select <= fetch_request_select;
        fetch_address <= fetch_request_address;
      end
    end
  end

  // Write word and the registers it loads
  assign write_enable = !rst_n || write_byte;

  clock_gate u_write_gate (
    .clk_in  (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .clk_out (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      config_address <= '0;
      config_value <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_word <= {write_word[15:0], rx_byte};
      if (word_last_byte) begin
        case (word_address)
          ADDR_CONTROL,
          ADDR_PREAMBLE,
          ADDR_CARRIER,
          ADDR_DETECT,
          ADDR_WINDOWS,
          ADDR_GAIN: begin
            config_address <= word_address;
            config_value <= write_value;
          end
          ADDR_CTX_DATA: begin
            write_address <= ctx_address;
            write_data <= write_value;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign write_value = {write_word, rx_byte};

  // Memory request issue: a pending context write goes ahead of a fetch
  assign write_issue = !bist_hold && write_pending && !write_strobe;
  assign fetch_issue = !bist_hold && fetch_pending && !fetch_request;
  assign issue_anchor = fetch_select ? fetch_address[9:5] : fetch_address[7:3];
  assign issue_new_run = ~watch_valid | (watch_select != fetch_select) | (watch_anchor != issue_anchor);
  assign watch_hit = watch_valid
                   & ((~watch_select & ctx_write_anchor_valid & (ctx_write_anchor == watch_anchor))
                    | (watch_select & cir_write_anchor_valid & (cir_write_anchor == watch_anchor)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_mem_req <= 1'b0;
      write_pending <= 1'b0;
      fetch_pending <= 1'b0;
      watch_valid <= 1'b0;
      watch_written <= 1'b0;
    end else begin
      if (write_strobe) begin
        write_pending <= 1'b1;
      end
      if (fetch_request) begin
        fetch_pending <= 1'b1;
      end

      if (watch_hit) begin
        watch_written <= 1'b1;
      end

      if (host_mem_req) begin
        if (host_mem_ack) begin
          host_mem_req <= 1'b0;
        end
      end else if (write_issue) begin
        write_pending <= 1'b0;
        host_mem_req <= 1'b1;
      end else if (fetch_issue) begin
        host_mem_req <= 1'b1;
        fetch_pending <= 1'b0;
        if (issue_new_run) begin
          watch_valid <= 1'b1;
          watch_written <= 1'b0;
        end
      end

      // BIST takes the memories: requests are withdrawn and reads return zero
      if (bist_hold) begin
        host_mem_req <= 1'b0;
        write_pending <= 1'b0;
        fetch_pending <= 1'b0;
      end
      if (!frame_active) begin
        watch_valid <= 1'b0;
      end
    end
  end

  // Request and returned data, clocked while a request waits or is open, and during BIST
  assign request_enable = !rst_n || host_mem_req || write_issue || fetch_issue || bist_hold;

  clock_gate u_request_gate (
    .clk_in  (clk),
    .enable  (request_enable),
    .scan_en (scan_en),
    .clk_out (request_clock)
  );

  // Context words 3 and 5 read [31:16] as zero, whatever the memory holds there
  assign fetch_short_word = ~host_mem_sel & ((host_mem_addr[2:0] == 3'd3) | (host_mem_addr[2:0] == 3'd5));

  // BIST leaves every macro at zero, so the fetched word is cleared with them. A burst
  // across the end of the run loads the word whose fetch the run withdrew from here.
  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_mem_sel <= 1'b0;
      host_mem_we <= 1'b0;
      host_mem_addr <= '0;
      host_mem_wdata <= '0;
      outstanding_fetch <= 1'b0;
      fetch_data <= '0;
      fetch_dirty <= 1'b0;
      fetch_first <= 1'b0;
      watch_select <= 1'b0;
      watch_anchor <= '0;
    end else if (bist_hold) begin
      fetch_data <= '0;
      fetch_dirty <= 1'b0;
    end else if (host_mem_req) begin
      if (host_mem_ack && outstanding_fetch) begin
        fetch_data <= {fetch_short_word ? 16'd0 : host_mem_rdata[31:16], host_mem_rdata[15:0]};
        fetch_dirty <= watch_written | watch_hit;
      end
    end else if (write_issue) begin
      host_mem_sel <= 1'b0;
      host_mem_we <= 1'b1;
      host_mem_addr <= {2'd0, write_address};
      host_mem_wdata <= write_data;
      outstanding_fetch <= 1'b0;
    end else begin
      host_mem_sel <= fetch_select;
      host_mem_we <= 1'b0;
      host_mem_addr <= fetch_address;
      outstanding_fetch <= 1'b1;
      fetch_first <= issue_new_run;
      if (issue_new_run) begin
        watch_select <= fetch_select;
        watch_anchor <= issue_anchor;
      end
    end
  end

  assign host_idle = ~host_mem_req;

  // Status bits. The queue counts as not empty from its count, because the head
  // register behind rpt_empty refills for a few cycles after each pop.
  assign queue_not_empty = |rpt_count;
  assign sticky_set = {torn_event, stream_break, fe_lost, fifo_overflow, rpt_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      spi_irq <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      spi_irq <= irq_enable & (queue_not_empty | (|sticky));
    end
  end

  // Configuration registers load only on host writes. The gate also runs while the core
  // is in reset, so that the reset values are taken at a clock edge as well. A simulator
  // that starts with the reset already low sees no falling edge to act on.
  assign config_enable = config_write || !rst_n;

  clock_gate u_config_gate (
    .clk_in  (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .clk_out (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rx_enable <= 1'b0;
      soft_reset <= 1'b0;
      irq_enable <= 1'b0;
      cfg_preamble_symbols <= 8'd64;
      cfg_restart_symbols <= 8'd16;
      cfg_sym_shift <= 4'd3;
      cfg_carrier_gain <= 16'd512;
      cfg_det_mult <= 8'd24;
      cfg_fp_mult <= 8'd12;
      cfg_fp_peak_shift <= 4'd3;
      cfg_cold_mult <= 8'd4;
      cfg_acq_window <= 16'd64;
      cfg_cold_window <= 16'd2048;
      cfg_gain_hi <= 12'd900;
      cfg_gain_lo <= 12'd400;
    end else begin
      case (config_address)
        ADDR_CONTROL: begin
          cfg_rx_enable <= config_value[0];
          soft_reset <= config_value[1];
          irq_enable <= config_value[2];
        end
        ADDR_PREAMBLE: begin
          cfg_preamble_symbols <= config_value[7:0];
          cfg_restart_symbols <= config_value[15:8];
          cfg_sym_shift <= config_value[19:16];
        end
        ADDR_CARRIER: begin
          cfg_carrier_gain <= config_value[15:0];
        end
        ADDR_DETECT: begin
          cfg_det_mult <= config_value[7:0];
          cfg_fp_mult <= config_value[15:8];
          cfg_fp_peak_shift <= config_value[19:16];
          cfg_cold_mult <= config_value[31:24];
        end
        ADDR_WINDOWS: begin
          cfg_acq_window <= config_value[15:0];
          cfg_cold_window <= config_value[31:16];
        end
        ADDR_GAIN: begin
          cfg_gain_hi <= config_value[11:0];
          cfg_gain_lo <= config_value[27:16];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
