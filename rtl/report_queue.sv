// Arrival report FIFO, 256 entries of 64 bits over two 256x32 macros.
//
// The tracker writes through port B, and the head of the queue is kept in a register that
// port A refills after each pop, so the host sees the next report a few cycles later.
module report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_hold,
  input  logic        clear,

  // tracker side
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        full,

  // host side
  input  logic        pop,
  output logic [63:0] rd_data,
  output logic        empty,
  output logic [8:0]  count,
  output logic [15:0] drops,
  output logic        overflow,

  // memory BIST ports
  input  logic        rpq0_bist_en,
  input  logic        rpq0_bist_men,
  input  logic        rpq0_bist_wen,
  input  logic        rpq0_bist_ren,
  input  logic [7:0]  rpq0_bist_addr,
  input  logic [31:0] rpq0_bist_din,
  output logic [31:0] rpq0_bist_dout,
  input  logic        rpq1_bist_en,
  input  logic        rpq1_bist_men,
  input  logic        rpq1_bist_wen,
  input  logic        rpq1_bist_ren,
  input  logic [7:0]  rpq1_bist_addr,
  input  logic [31:0] rpq1_bist_din,
  output logic [31:0] rpq1_bist_dout
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        head_valid;
  logic [2:0]  fetch_pending;
  logic        do_write;
  logic        do_drop;
  logic        do_pop;
  logic        do_fetch;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic        b_wen;
  logic [7:0]  b_addr;
  logic [63:0] b_din;
  logic [31:0] low_dout;
  logic [31:0] high_dout;
  logic        write_clk;
  logic        write_enable;
  logic        drop_clk;
  logic        drop_enable;
  logic        pointer_clk;
  logic        pointer_enable;
  logic        head_clk;
  logic        head_enable;

  // empty tells whether the head register holds a report to pop. It also rises for a
  // few cycles at each pop and after a write to an empty queue, so the queue's own state
  // is count.
  assign full = count[8];
  assign empty = ~head_valid;

  assign do_write = wr_en & ~bist_hold & ~full;
  assign do_drop = wr_en & ~bist_hold & full;
  assign do_pop = pop & ~bist_hold & head_valid;

  // The head is fetched once the entry at the read pointer is in the memory; a write
  // decided in this cycle reaches the macro one cycle ahead of a read decided in the next.
  assign do_fetch = ~bist_hold & ~head_valid & ~(|fetch_pending) & (count != 9'd0);

  // Every gate also runs during reset, so that the reset values are clocked in. A
  // simulator that starts with the reset already low sees no falling edge to act on.
  assign write_enable = !rst_n || do_write || clear;
  assign pointer_enable = !rst_n || do_write || do_pop || do_fetch || clear;
  assign head_enable = !rst_n || (fetch_pending[2] && !clear);
  assign drop_enable = !rst_n || (do_drop && !clear && drops != 16'hFFFF);

  // Handshake and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fetch_pending <= '0;
      overflow <= 1'b0;
      a_ren <= 1'b0;
      b_wen <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
      fetch_pending <= '0;
      overflow <= 1'b0;
      a_ren <= 1'b0;
      b_wen <= 1'b0;
    end else begin
      b_wen <= do_write;
      overflow <= do_drop;
      a_ren <= do_fetch;
      fetch_pending <= {fetch_pending[1:0], do_fetch};
      if (fetch_pending[2]) begin
        head_valid <= 1'b1;
      end
      if (do_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Write side
  clock_gate u_write_gate (
    .clk_in  (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .clk_out (write_clk)
  );

  // The write address and data also load on a clear, while b_wen is cleared
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      b_addr <= '0;
      b_din <= '0;
    end else begin
      b_addr <= write_pointer;
      b_din <= wr_data;
      write_pointer <= clear ? 8'd0 : write_pointer + 8'd1;
    end
  end

  clock_gate u_drop_gate (
    .clk_in  (clk),
    .enable  (drop_enable),
    .scan_en (scan_en),
    .clk_out (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops + 16'd1;
    end
  end

  // Occupancy and read side. The macro takes a_addr only in the cycle after a fetch, so
  // a_addr may follow the read pointer whenever this gate runs.
  clock_gate u_pointer_gate (
    .clk_in  (clk),
    .enable  (pointer_enable),
    .scan_en (scan_en),
    .clk_out (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      a_addr <= '0;
    end else if (clear) begin
      count <= '0;
      read_pointer <= '0;
    end else begin
      if (do_write && !do_pop) begin
        count <= count + 9'd1;
      end else if (do_pop && !do_write) begin
        count <= count - 9'd1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 8'd1;
      end
      a_addr <= read_pointer;
    end
  end

  // Head register
  clock_gate u_head_gate (
    .clk_in  (clk),
    .enable  (head_enable),
    .scan_en (scan_en),
    .clk_out (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= {high_dout, low_dout};
    end
  end

  // Low and high halves of each report
  sram_2p_256x32 u_rpq_ram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_ren     (a_ren),
    .a_addr    (a_addr),
    .a_dout    (low_dout),
    .b_wen     (b_wen),
    .b_addr    (b_addr),
    .b_din     (b_din[31:0]),
    .bist_en   (rpq0_bist_en),
    .bist_men  (rpq0_bist_men),
    .bist_wen  (rpq0_bist_wen),
    .bist_ren  (rpq0_bist_ren),
    .bist_addr (rpq0_bist_addr),
    .bist_din  (rpq0_bist_din)
  );

  sram_2p_256x32 u_rpq_ram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_ren     (a_ren),
    .a_addr    (a_addr),
    .a_dout    (high_dout),
    .b_wen     (b_wen),
    .b_addr    (b_addr),
    .b_din     (b_din[63:32]),
    .bist_en   (rpq1_bist_en),
    .bist_men  (rpq1_bist_men),
    .bist_wen  (rpq1_bist_wen),
    .bist_ren  (rpq1_bist_ren),
    .bist_addr (rpq1_bist_addr),
    .bist_din  (rpq1_bist_din)
  );

  assign rpq0_bist_dout = low_dout;
  assign rpq1_bist_dout = high_dout;

endmodule
