// March C- on all nine memories in parallel through their BIST ports.
// A request toggle from the TAP first holds the receive path in reset and waits for
// the tracker and host side to go idle, then switches the macros to BIST with one quiet
// cycle on each side of the BIST_EN edge. Every BIST signal passes a register stage
// beside its macro, so read data comes back three cycles after its address. It is
// compared against the background, keeping the first failing address of each macro.
// On exit the report queue and the tracker are cleared, and the request is
// acknowledged by returning the toggle.

module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_toggle,
  output logic         ack_toggle,

  input  logic         tracker_idle,
  input  logic         host_idle,
  output logic         hold,
  output logic         clear,

  output logic         busy,
  output logic         done,
  output logic [8:0][9:0] result,

  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic         bist_data,

  input  logic [127:0] acc_dout,
  input  logic [63:0]  rpq_dout,
  input  logic [127:0] cir_dout,
  input  logic [31:0]  ctx_dout
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    QUIET,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    FINISH
  } bist_state_t;

  bist_state_t state;
  logic        bist_mode;
  logic        bist_mode_last;

  logic        req_clk;
  logic        req_seen;
  logic [2:0]  wait_count;

  // March position
  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic        element_down;
  logic        element_reads;
  logic        read_expect;
  logic        last_op_of_address;
  logic        last_address;

  // Read pipeline
  logic        read_valid_1;
  logic        read_expect_1;
  logic [7:0]  read_address_1;
  logic        read_valid_2;
  logic        read_expect_2;
  logic [7:0]  read_address_2;
  logic        read_valid_3;
  logic        read_expect_3;
  logic [7:0]  read_address_3;
  logic [7:0]  read_address_4;
  logic [8:0]  mismatch_now;
  logic [8:0]  mismatch;

  // Controller clock, running only from a request to its acknowledge
  logic        run_clk;
  logic        run_enable;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_clk)
  );

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign element_down       = (element == 3'd3) || (element == 3'd4);
  assign element_reads      = element != 3'd0;
  assign read_expect        = (element == 3'd2) || (element == 3'd4);
  assign last_op_of_address = (element == 3'd0) || (element == 3'd5) || write_phase;
  assign last_address       = element_down ? (address == 8'd0) : (address == 8'd255);

  // Controller clock. The request synchronizer and bist_mode_last stay on the free clock:
  // the one has to see a request, and the other has to follow bist_mode down when a core
  // reset ends a run. The gate also runs during reset, so that the reset values are
  // clocked in, because a simulator that starts with the reset low sees no falling edge.
  assign run_enable = !rst_n || state != IDLE || req_clk != req_seen;

  clock_gate u_run_gate (
    .clk_in  (clk),
    .enable  (run_enable),
    .scan_en (scan_en),
    .clk_out (run_clk)
  );

  // Sequencer
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      req_seen    <= 1'b0;
      ack_toggle  <= 1'b0;
      wait_count  <= 3'd0;
      hold        <= 1'b0;
      clear       <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_mode   <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= 8'd0;
      bist_data   <= 1'b0;
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end else begin
      clear <= 1'b0;
      case (state)
        // The gate opens in IDLE only for a new request
        IDLE: begin
          req_seen   <= req_clk;
          hold       <= 1'b1;
          busy       <= 1'b1;
          done       <= 1'b0;
          wait_count <= 3'd0;
          state      <= SETTLE;
        end

        // The hold reaches every unit's memory enables within a few cycles
        SETTLE: begin
          if (wait_count != 3'd4) begin
            wait_count <= wait_count + 3'd1;
          end else if (tracker_idle && host_idle) begin
            state <= QUIET;
          end
        end

        QUIET: begin
          bist_mode <= 1'b1;
          state     <= ENTER;
        end

        ENTER: begin
          element     <= 3'd0;
          address     <= 8'd0;
          write_phase <= 1'b0;
          bist_men    <= 1'b1;
          bist_wen    <= 1'b1;
          bist_ren    <= 1'b0;
          bist_addr   <= 8'd0;
          bist_data   <= 1'b0;
          state       <= MARCH;
        end

        MARCH: begin
          if (last_op_of_address && last_address && element == 3'd5) begin
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
            wait_count <= 3'd0;
            state      <= DRAIN;
          end else begin
            if (!last_op_of_address) begin
              write_phase <= 1'b1;
              bist_wen    <= 1'b1;
              bist_ren    <= 1'b0;
              bist_data   <= !read_expect;
            end else if (!last_address) begin
              address     <= element_down ? address - 8'd1 : address + 8'd1;
              bist_addr   <= element_down ? address - 8'd1 : address + 8'd1;
              write_phase <= 1'b0;
              bist_wen    <= !element_reads;
              bist_ren    <= element_reads;
              bist_data   <= element_reads ? read_expect : 1'b0;
            end else begin
              element     <= element + 3'd1;
              address     <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              bist_addr   <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              write_phase <= 1'b0;
              bist_wen    <= 1'b0;
              bist_ren    <= 1'b1;
              bist_data   <= (element == 3'd1) || (element == 3'd3);
            end
          end
        end

        // Last reads reach the comparators. BIST_EN follows bist_mode down a cycle
        // late, and the macros see it a further cycle late, at the end of the sixth
        // drain cycle, two cycles before the hold is released.
        DRAIN: begin
          if (wait_count == 3'd3) begin
            bist_mode <= 1'b0;
          end
          if (wait_count != 3'd5) begin
            wait_count <= wait_count + 3'd1;
          end else begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          clear <= 1'b1;
          state <= FINISH;
        end

        default: begin
          hold       <= 1'b0;
          busy       <= 1'b0;
          done       <= 1'b1;
          ack_toggle <= req_seen;
          state      <= IDLE;
        end
      endcase
    end
  end

  // BIST_EN follows bist_mode up at once and down a cycle late. A core reset in the
  // middle of a run drops every enable at once, and the late copy still gives the macros
  // a quiet clock edge before BIST_EN falls. It has no reset for that reason.
  always_ff @(posedge clk) begin
    bist_mode_last <= bist_mode;
  end

  assign bist_en = bist_mode || bist_mode_last;

  // Compare three cycles after each read
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= bist_men && bist_ren;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge run_clk) begin
    read_expect_1  <= bist_data;
    read_address_1 <= bist_addr;
    read_expect_2  <= read_expect_1;
    read_address_2 <= read_address_1;
    read_expect_3  <= read_expect_2;
    read_address_3 <= read_address_2;
    read_address_4 <= read_address_3;
  end

  for (genvar k = 0; k < 4; k++) begin : g_acc_compare
    assign mismatch_now[k] = acc_dout[32*k +: 32] != {32{read_expect_3}};
  end

  for (genvar k = 0; k < 2; k++) begin : g_rpq_compare
    assign mismatch_now[4+k] = rpq_dout[32*k +: 32] != {32{read_expect_3}};
  end

  for (genvar k = 0; k < 2; k++) begin : g_cir_compare
    assign mismatch_now[6+k] = cir_dout[64*k +: 64] != {64{read_expect_3}};
  end

  assign mismatch_now[8] = ctx_dout != {32{read_expect_3}};

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 9'd0;
    end else begin
      mismatch <= mismatch_now & {9{read_valid_3}};
    end
  end

  // Result of each macro, as {first failing address, fail, pass}. The pass bit is
  // registered with done, because the TAP samples the result in its own clock.
  for (genvar m = 0; m < 9; m++) begin : g_result
    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        result[m] <= 10'd0;
      end else if (state == IDLE && req_clk != req_seen) begin
        result[m] <= 10'd0;
      end else begin
        if (mismatch[m] && !result[m][1]) begin
          result[m][9:1] <= {read_address_4, 1'b1};
        end
        if (state == FINISH) begin
          result[m][0] <= !result[m][1];
        end
      end
    end
  end

endmodule
