// Kollam-TDOA core: every unit, the memories and the reset synchronizers

`ifndef KOLLAM_LAG_COUNT
`define KOLLAM_LAG_COUNT 4
`endif

module tdoa_core (
  input  logic        clk,
  input  logic        fe_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [19:0] fe_data,
  output logic [3:0]  fe_gain,
  output logic        fe_rx_en,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        spi_irq,

  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_oe
);

  localparam int LAG_COUNT = `KOLLAM_LAG_COUNT;

  // Resets
  logic         core_rst_n;
  logic         fe_rst_n;
  logic         tck_core_rst_n;
  logic         tap_rst_n;

  // Front end
  logic [35:0]  fe_cycle;
  logic [35:0]  fe_cycle_gray;
  logic [35:0]  now_cycle;
  logic         fe_word_valid;
  logic [47:0]  fe_word;
  logic         fifo_valid;
  logic [47:0]  fifo_data;
  logic         fifo_ready;
  logic         fifo_overflow;
  logic         s_valid;
  logic [39:0]  s_time;
  logic [15:0]  s_data;
  logic         stream_break;
  logic         fe_lost;
  logic [31:0]  samples_dropped;
  logic         rx_clear;
  logic [3:0]   gain_now;

  // Blink arm and accumulator
  logic         arm;
  logic [39:0]  arm_t_start;
  logic [39:0]  arm_t_end;
  logic [23:0]  arm_freq;
  logic         arm_cold;
  logic         abort;
  logic         steer_valid;
  logic [9:0]   steer_symbol;
  logic [12:0]  steer_delta;
  logic         blink_end;
  logic         y_valid;
  logic         y_timeout;
  logic         y_first;
  logic [47:0]  y_data;
  logic [23:0]  f_now;
  logic         sfd;
  logic [9:0]   s_sfd;
  logic         miss;
  logic         acc_busy;
  logic         acc_accumulating;
  logic         locked;
  logic         acc_a_ren;
  logic [7:0]   acc_a_addr;
  logic [127:0] acc_a_dout;
  logic         acc_b_wen;
  logic [7:0]   acc_b_addr;
  logic [127:0] acc_b_din;

  // Lag search and first path
  logic         rd_en;
  logic [6:0]   rd_row;
  logic [127:0] rd_data;
  logic         acc_release;
  logic         search_start;
  logic         search_cold;
  logic [8:0]   search_base;
  logic         res_valid;
  logic [8:0]   res_lag;
  logic [5:0]   res_index;
  logic [31:0]  res_tap;
  logic [22:0]  res_mag;
  logic         search_done;
  logic         fp_done;
  logic         fp_detected;
  logic [5:0]   fp_f;
  logic [7:0]   fp_frac;
  logic [4:0]   fp_index;
  logic [8:0]   cold_peak_lag;
  logic [4:0]   tap_rd_index;
  logic [31:0]  tap_data;

  // Tracker, report queue and host
  logic         rpt_wr_en;
  logic [63:0]  rpt_wr_data;
  logic         rpt_pop;
  logic [63:0]  rpt_rd_data;
  logic         rpt_empty;
  logic [8:0]   rpt_count;
  logic [15:0]  rpt_drops;
  logic         rpt_overflow;
  logic         host_mem_req;
  logic         host_mem_sel;
  logic         host_mem_we;
  logic [9:0]   host_mem_addr;
  logic [31:0]  host_mem_wdata;
  logic         host_mem_ack;
  logic [31:0]  host_mem_rdata;
  logic         ctx_write_anchor_valid;
  logic [4:0]   ctx_write_anchor;
  logic         cir_write_anchor_valid;
  logic [4:0]   cir_write_anchor;
  logic [15:0]  stat_tracked_release;
  logic [15:0]  stat_cold_search;
  logic [15:0]  stat_blinks_detected;
  logic [15:0]  stat_blinks_missed;
  logic         tracker_idle;
  logic         host_idle;
  logic         frame_active;
  logic         frame_start;
  logic         rx_valid;
  logic [7:0]   rx_byte;
  logic [7:0]   tx_byte;

  // Configuration
  logic         cfg_rx_enable;
  logic         soft_reset;
  logic [7:0]   cfg_preamble_symbols;
  logic [7:0]   cfg_restart_symbols;
  logic [3:0]   cfg_sym_shift;
  logic [15:0]  cfg_carrier_gain;
  logic [7:0]   cfg_det_mult;
  logic [7:0]   cfg_fp_mult;
  logic [3:0]   cfg_fp_peak_shift;
  logic [7:0]   cfg_cold_mult;
  logic [15:0]  cfg_acq_window;
  logic [15:0]  cfg_cold_window;
  logic [11:0]  cfg_gain_hi;
  logic [11:0]  cfg_gain_lo;

  // Memory BIST
  logic         bist_req_toggle;
  logic         bist_ack_toggle;
  logic         bist_hold;
  logic         bist_clear;
  logic         bist_busy;
  logic         bist_done;
  logic [89:0]  bist_result;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic [31:0]  bist_din32;
  logic [63:0]  bist_din64;
  logic [31:0]  rpq0_bist_dout;
  logic [31:0]  rpq1_bist_dout;
  logic [63:0]  cir0_bist_dout;
  logic [63:0]  cir1_bist_dout;
  logic [31:0]  ctx_bist_dout;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fe_reset_sync (
    .clk       (fe_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n)
  );

  reset_sync u_tck_core_reset_sync (
    .clk       (tck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_core_rst_n)
  );

  reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // Receive path is cleared by the host's soft reset and held during BIST
  assign rx_clear = soft_reset || bist_hold;

  // Time base
  time_base u_time_base (
    .fe_clk     (fe_clk),
    .rst_n      (fe_rst_n),
    .cycle      (fe_cycle),
    .cycle_gray (fe_cycle_gray)
  );

  gray_sync #(
    .WIDTH (36)
  ) u_time_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .gray_in (fe_cycle_gray),
    .bin_out (now_cycle)
  );

  // Capture, FIFO and gearbox
  fe_capture u_fe_capture (
    .fe_clk     (fe_clk),
    .rst_n      (fe_rst_n),
    .fe_data    (fe_data),
    .cycle_low  (fe_cycle[7:0]),
    .word_valid (fe_word_valid),
    .word       (fe_word)
  );

  sample_fifo #(
    .WIDTH (48)
  ) u_sample_fifo (
    .wr_clk   (fe_clk),
    .wr_rst_n (fe_rst_n),
    .wr_valid (fe_word_valid),
    .wr_data  (fe_word),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_flush (rx_clear),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_ready (fifo_ready),
    .overflow (fifo_overflow)
  );

  sample_gearbox u_sample_gearbox (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .soft_reset      (rx_clear),
    .rx_enable       (cfg_rx_enable),
    .now_cycle       (now_cycle),
    .in_valid        (fifo_valid),
    .in_data         (fifo_data),
    .in_ready        (fifo_ready),
    .s_valid         (s_valid),
    .s_time          (s_time),
    .s_data          (s_data),
    .stream_break    (stream_break),
    .fe_lost         (fe_lost),
    .samples_dropped (samples_dropped)
  );

  gain_control u_gain_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .s_valid       (s_valid),
    .s_data        (s_data),
    .locked        (locked),
    .soft_reset    (soft_reset),
    .stream_break  (stream_break),
    .bist_hold     (bist_hold),
    .cfg_rx_enable (cfg_rx_enable),
    .cfg_gain_hi   (cfg_gain_hi),
    .cfg_gain_lo   (cfg_gain_lo),
    .gain_now      (gain_now),
    .fe_gain       (fe_gain),
    .fe_rx_en      (fe_rx_en)
  );

  // Derotator and coherent accumulator
  derotator u_derotator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (rx_clear),
    .s_valid      (s_valid),
    .s_time       (s_time),
    .s_data       (s_data),
    .arm          (arm),
    .arm_t_start  (arm_t_start),
    .arm_t_end    (arm_t_end),
    .arm_freq     (arm_freq),
    .abort        (abort),
    .steer_valid  (steer_valid),
    .steer_symbol (steer_symbol),
    .steer_delta  (steer_delta),
    .blink_end    (blink_end),
    .y_valid      (y_valid),
    .y_timeout    (y_timeout),
    .y_first      (y_first),
    .y_data       (y_data),
    .f_now        (f_now)
  );

  coh_accumulator u_coh_accumulator (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .clear               (rx_clear),
    .cfg_restart_symbols (cfg_restart_symbols),
    .cfg_sym_shift       (cfg_sym_shift),
    .cfg_carrier_gain    (cfg_carrier_gain),
    .arm                 (arm),
    .arm_cold            (arm_cold),
    .abort               (abort),
    .y_valid             (y_valid),
    .y_timeout           (y_timeout),
    .y_first             (y_first),
    .y_data              (y_data),
    .steer_valid         (steer_valid),
    .steer_symbol        (steer_symbol),
    .steer_delta         (steer_delta),
    .blink_end           (blink_end),
    .sfd                 (sfd),
    .s_sfd               (s_sfd),
    .miss                (miss),
    .busy                (acc_busy),
    .accumulating        (acc_accumulating),
    .locked              (locked),
    .rd_en               (rd_en),
    .rd_row              (rd_row),
    .rd_data             (rd_data),
    .acc_release         (acc_release),
    .acc_a_ren           (acc_a_ren),
    .acc_a_addr          (acc_a_addr),
    .acc_a_dout          (acc_a_dout),
    .acc_b_wen           (acc_b_wen),
    .acc_b_addr          (acc_b_addr),
    .acc_b_din           (acc_b_din)
  );

  // Accumulator memories, one lane each
  assign bist_din32 = {32{bist_data}};
  assign bist_din64 = {64{bist_data}};

  sram_2p_256x32 u_acc_ram0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .a_ren     (acc_a_ren),
    .a_addr    (acc_a_addr),
    .a_dout    (acc_a_dout[31:0]),
    .b_wen     (acc_b_wen),
    .b_addr    (acc_b_addr),
    .b_din     (acc_b_din[31:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din32)
  );

  sram_2p_256x32 u_acc_ram1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .a_ren     (acc_a_ren),
    .a_addr    (acc_a_addr),
    .a_dout    (acc_a_dout[63:32]),
    .b_wen     (acc_b_wen),
    .b_addr    (acc_b_addr),
    .b_din     (acc_b_din[63:32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din32)
  );

  sram_2p_256x32 u_acc_ram2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .a_ren     (acc_a_ren),
    .a_addr    (acc_a_addr),
    .a_dout    (acc_a_dout[95:64]),
    .b_wen     (acc_b_wen),
    .b_addr    (acc_b_addr),
    .b_din     (acc_b_din[95:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din32)
  );

  sram_2p_256x32 u_acc_ram3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .a_ren     (acc_a_ren),
    .a_addr    (acc_a_addr),
    .a_dout    (acc_a_dout[127:96]),
    .b_wen     (acc_b_wen),
    .b_addr    (acc_b_addr),
    .b_din     (acc_b_din[127:96]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din32)
  );

  // Lag search and first path
  lag_array #(
    .LAG_COUNT (LAG_COUNT)
  ) u_lag_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (rx_clear),
    .scan_en      (scan_en),
    .search_start (search_start),
    .search_cold  (search_cold),
    .search_base  (search_base),
    .rd_en        (rd_en),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .acc_release  (acc_release),
    .res_valid    (res_valid),
    .res_lag      (res_lag),
    .res_index    (res_index),
    .res_tap      (res_tap),
    .res_mag      (res_mag),
    .search_done  (search_done)
  );

  first_path u_first_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear             (rx_clear),
    .scan_en           (scan_en),
    .cfg_det_mult      (cfg_det_mult),
    .cfg_fp_mult       (cfg_fp_mult),
    .cfg_fp_peak_shift (cfg_fp_peak_shift),
    .cfg_cold_mult     (cfg_cold_mult),
    .search_start      (search_start),
    .search_cold       (search_cold),
    .res_valid         (res_valid),
    .res_lag           (res_lag),
    .res_index         (res_index),
    .res_tap           (res_tap),
    .res_mag           (res_mag),
    .search_done       (search_done),
    .fp_done           (fp_done),
    .fp_detected       (fp_detected),
    .fp_f              (fp_f),
    .fp_frac           (fp_frac),
    .fp_index          (fp_index),
    .cold_peak_lag     (cold_peak_lag),
    .tap_rd_index      (tap_rd_index),
    .tap_data          (tap_data)
  );

  // Tracker with the context and CIR memories
  tracker u_tracker (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .soft_reset             (soft_reset),
    .rx_enable              (cfg_rx_enable),
    .bist_hold              (bist_hold),
    .bist_clear             (bist_clear),
    .tracker_idle           (tracker_idle),
    .cfg_preamble_symbols   (cfg_preamble_symbols),
    .cfg_acq_window         (cfg_acq_window),
    .cfg_cold_window        (cfg_cold_window),
    .now_cycle              (now_cycle),
    .stream_break           (stream_break),
    .fe_lost                (fe_lost),
    .fifo_overflow          (fifo_overflow),
    .arm                    (arm),
    .arm_t_start            (arm_t_start),
    .arm_t_end              (arm_t_end),
    .arm_freq               (arm_freq),
    .arm_cold               (arm_cold),
    .abort                  (abort),
    .sfd                    (sfd),
    .s_sfd                  (s_sfd),
    .miss                   (miss),
    .acc_busy               (acc_busy),
    .acc_accumulating       (acc_accumulating),
    .f_now                  (f_now),
    .acc_release            (acc_release),
    .search_start           (search_start),
    .search_cold            (search_cold),
    .search_base            (search_base),
    .fp_done                (fp_done),
    .fp_detected            (fp_detected),
    .fp_f                   (fp_f),
    .fp_frac                (fp_frac),
    .fp_index               (fp_index),
    .cold_peak_lag          (cold_peak_lag),
    .tap_rd_index           (tap_rd_index),
    .tap_data               (tap_data),
    .rpt_wr_en              (rpt_wr_en),
    .rpt_wr_data            (rpt_wr_data),
    .host_mem_req           (host_mem_req),
    .host_mem_sel           (host_mem_sel),
    .host_mem_we            (host_mem_we),
    .host_mem_addr          (host_mem_addr),
    .host_mem_wdata         (host_mem_wdata),
    .host_mem_ack           (host_mem_ack),
    .host_mem_rdata         (host_mem_rdata),
    .ctx_write_anchor_valid (ctx_write_anchor_valid),
    .ctx_write_anchor       (ctx_write_anchor),
    .cir_write_anchor_valid (cir_write_anchor_valid),
    .cir_write_anchor       (cir_write_anchor),
    .stat_tracked_release   (stat_tracked_release),
    .stat_cold_search       (stat_cold_search),
    .stat_blinks_detected   (stat_blinks_detected),
    .stat_blinks_missed     (stat_blinks_missed),
    .ctx_bist_en            (bist_en),
    .ctx_bist_men           (bist_men),
    .ctx_bist_wen           (bist_wen),
    .ctx_bist_ren           (bist_ren),
    .ctx_bist_addr          (bist_addr),
    .ctx_bist_din           (bist_din32),
    .ctx_bist_dout          (ctx_bist_dout),
    .cir0_bist_en           (bist_en),
    .cir0_bist_men          (bist_men),
    .cir0_bist_wen          (bist_wen),
    .cir0_bist_ren          (bist_ren),
    .cir0_bist_addr         (bist_addr),
    .cir0_bist_din          (bist_din64),
    .cir0_bist_dout         (cir0_bist_dout),
    .cir1_bist_en           (bist_en),
    .cir1_bist_men          (bist_men),
    .cir1_bist_wen          (bist_wen),
    .cir1_bist_ren          (bist_ren),
    .cir1_bist_addr         (bist_addr),
    .cir1_bist_din          (bist_din64),
    .cir1_bist_dout         (cir1_bist_dout)
  );

  report_queue u_report_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_hold      (bist_hold),
    .clear          (bist_clear),
    .wr_en          (rpt_wr_en),
    .wr_data        (rpt_wr_data),
    .full           (),
    .pop            (rpt_pop),
    .rd_data        (rpt_rd_data),
    .empty          (rpt_empty),
    .count          (rpt_count),
    .drops          (rpt_drops),
    .overflow       (rpt_overflow),
    .rpq0_bist_en   (bist_en),
    .rpq0_bist_men  (bist_men),
    .rpq0_bist_wen  (bist_wen),
    .rpq0_bist_ren  (bist_ren),
    .rpq0_bist_addr (bist_addr),
    .rpq0_bist_din  (bist_din32),
    .rpq0_bist_dout (rpq0_bist_dout),
    .rpq1_bist_en   (bist_en),
    .rpq1_bist_men  (bist_men),
    .rpq1_bist_wen  (bist_wen),
    .rpq1_bist_ren  (bist_ren),
    .rpq1_bist_addr (bist_addr),
    .rpq1_bist_din  (bist_din32),
    .rpq1_bist_dout (rpq1_bist_dout)
  );

  // Host interface
  spi_slave u_spi_slave (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .spi_miso_oe  (spi_miso_oe),
    .frame_active (frame_active),
    .frame_start  (frame_start),
    .rx_valid     (rx_valid),
    .rx_byte      (rx_byte),
    .tx_byte      (tx_byte)
  );

  host_regs #(
    .LAG_COUNT (LAG_COUNT)
  ) u_host_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .frame_active           (frame_active),
    .frame_start            (frame_start),
    .rx_valid               (rx_valid),
    .rx_byte                (rx_byte),
    .tx_byte                (tx_byte),
    .spi_irq                (spi_irq),
    .cfg_rx_enable          (cfg_rx_enable),
    .soft_reset             (soft_reset),
    .cfg_preamble_symbols   (cfg_preamble_symbols),
    .cfg_restart_symbols    (cfg_restart_symbols),
    .cfg_sym_shift          (cfg_sym_shift),
    .cfg_carrier_gain       (cfg_carrier_gain),
    .cfg_det_mult           (cfg_det_mult),
    .cfg_fp_mult            (cfg_fp_mult),
    .cfg_fp_peak_shift      (cfg_fp_peak_shift),
    .cfg_cold_mult          (cfg_cold_mult),
    .cfg_acq_window         (cfg_acq_window),
    .cfg_cold_window        (cfg_cold_window),
    .cfg_gain_hi            (cfg_gain_hi),
    .cfg_gain_lo            (cfg_gain_lo),
    .gain_now               (gain_now),
    .fifo_overflow          (fifo_overflow),
    .fe_lost                (fe_lost),
    .stream_break           (stream_break),
    .bist_hold              (bist_hold),
    .acc_busy               (acc_busy),
    .now_cycle              (now_cycle),
    .stat_tracked_release   (stat_tracked_release),
    .stat_cold_search       (stat_cold_search),
    .samples_dropped        (samples_dropped),
    .stat_blinks_detected   (stat_blinks_detected),
    .stat_blinks_missed     (stat_blinks_missed),
    .rpt_pop                (rpt_pop),
    .rpt_rd_data            (rpt_rd_data),
    .rpt_empty              (rpt_empty),
    .rpt_count              (rpt_count),
    .rpt_drops              (rpt_drops),
    .rpt_overflow           (rpt_overflow),
    .host_mem_req           (host_mem_req),
    .host_mem_sel           (host_mem_sel),
    .host_mem_we            (host_mem_we),
    .host_mem_addr          (host_mem_addr),
    .host_mem_wdata         (host_mem_wdata),
    .host_mem_ack           (host_mem_ack),
    .host_mem_rdata         (host_mem_rdata),
    .ctx_write_anchor_valid (ctx_write_anchor_valid),
    .ctx_write_anchor       (ctx_write_anchor),
    .cir_write_anchor_valid (cir_write_anchor_valid),
    .cir_write_anchor       (cir_write_anchor),
    .host_idle              (host_idle)
  );

  // Test access and memory BIST
  jtag_tap u_jtag_tap (
    .tck             (tck),
    .trst_n          (tap_rst_n),
    .core_rst_n      (tck_core_rst_n),
    .test_mode       (test_mode),
    .tms             (jtag_tms),
    .tdi             (jtag_tdi),
    .tdo             (jtag_tdo),
    .tdo_oe          (jtag_tdo_oe),
    .bist_req_toggle (bist_req_toggle),
    .bist_ack_toggle (bist_ack_toggle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result)
  );

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_toggle   (bist_req_toggle),
    .ack_toggle   (bist_ack_toggle),
    .tracker_idle (tracker_idle),
    .host_idle    (host_idle),
    .hold         (bist_hold),
    .clear        (bist_clear),
    .busy         (bist_busy),
    .done         (bist_done),
    .result       (bist_result),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .acc_dout     (acc_a_dout),
    .rpq_dout     ({rpq1_bist_dout, rpq0_bist_dout}),
    .cir_dout     ({cir1_bist_dout, cir0_bist_dout}),
    .ctx_dout     (ctx_bist_dout)
  );

endmodule
