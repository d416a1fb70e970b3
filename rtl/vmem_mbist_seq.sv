// March C- sequencer

module vmem_mbist_seq
  import vmem_pkg::*;
(
  input  logic      clk,
  input  logic      srst_n,
  input  logic      scan_en,
  input  logic      start,
  input  logic      abort,
  input  logic      quiet,
  output bist_bus_t bus,
  output logic      testing,
  output logic      done
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_QUIET,
    ENABLE,
    MARCH,
    FLUSH,
    DISABLE,
    SETTLE
  } state_t;

  state_t              state;
  state_t              state_next;
  logic                quiet_last;
  logic                flush_last;
  logic                state_enable;
  logic                state_clk;
  logic                counter_clk;
  logic                counter_enable;
  logic [ROW_BITS-1:0] row;
  logic [2:0]          element;
  logic                second;
  logic                checkerboard;
  logic                descending;
  logic                read_ones;
  logic                write;
  logic                last_of_row;
  logic                last_row;
  logic                last_element;
  logic                finished;
  logic                value;
  logic [ROW_BITS-1:0] address;
  bist_bus_t           bus_next;
  bist_bus_t           bus_stop;

  // Operation of the current step
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign write = element == 3'd0 || second;
  assign last_of_row = element == 3'd0 || element == 3'd5 || second;
  assign last_row = row == {ROW_BITS{1'b1}};
  assign last_element = element == 3'd5;
  assign finished = last_of_row && last_row && last_element && checkerboard;
  assign value = write ? (element != 3'd0 && !read_ones) : read_ones;
  assign address = descending ? ~row : row;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = WAIT_QUIET;
        end
      end
      WAIT_QUIET: begin
        if (abort) begin
          state_next = FLUSH;
        end else if (quiet && quiet_last) begin
          state_next = ENABLE;
        end
      end
      ENABLE: begin
        state_next = abort ? FLUSH : MARCH;
      end
      MARCH: begin
        if (abort || finished) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_last) begin
          state_next = DISABLE;
        end
      end
      DISABLE: begin
        state_next = SETTLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Clock the state only out of idle, on a start or in reset
  // In idle both quiet_last and flush_last are already low.
  assign state_enable = state != IDLE || start || !srst_n;

  vmem_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!srst_n) begin
      state <= IDLE;
      quiet_last <= 1'b0;
      flush_last <= 1'b0;
    end else begin
      state <= state_next;
      quiet_last <= quiet && state == WAIT_QUIET;
      flush_last <= state == FLUSH && !flush_last;
    end
  end

  assign testing = state != IDLE && state != WAIT_QUIET;
  assign done = state == SETTLE;

  // March counters, clocked only while the sequencer runs or in reset
  assign counter_enable = (state == IDLE && start) || state == MARCH || !srst_n;

  vmem_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!srst_n) begin
      row <= '0;
      element <= '0;
      second <= 1'b0;
      checkerboard <= 1'b0;
    end else if (state == IDLE) begin
      row <= '0;
      element <= '0;
      second <= 1'b0;
      checkerboard <= 1'b0;
    end else if (last_of_row) begin
      second <= 1'b0;
      row <= row + 1'b1;
      if (last_row) begin
        element <= last_element ? 3'd0 : element + 3'd1;
        checkerboard <= checkerboard ^ last_element;
      end
    end else begin
      second <= 1'b1;
    end
  end

  // Bus contents for the next cycle
  always_comb begin
    bus_next = '0;
    // Send the compare one cycle after the read; each collar registers it
    // again, so that it meets the DOUT register one cycle later still
    bus_next.check = bus.men && bus.ren;
    bus_next.check_row = bus.addr;
    bus_next.expect_even = bus.data_even;
    bus_next.expect_odd = bus.data_odd;
    bus_next.clear = state == IDLE && start;
    case (state)
      ENABLE: begin
        bus_next.en = !abort;
      end
      MARCH: begin
        bus_next.en = 1'b1;
        bus_next.men = !abort;
        bus_next.wen = !abort && write;
        bus_next.ren = !abort && !write;
        bus_next.addr = address;
        bus_next.data_even = value ^ (checkerboard & address[0]);
        bus_next.data_odd = value ^ (checkerboard & ~address[0]);
      end
      FLUSH: begin
        bus_next.en = bus.en;
      end
      default: begin
        bus_next.en = bus.en && bus.men;
      end
    endcase
  end

  // Keep the enable for one quiet cycle after the last access
  always_comb begin
    bus_stop = '0;
    bus_stop.en = bus.en && bus.men;
  end

  // The bus drives SRAM pins, so reset clears it only on a clock edge
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bus <= bus_stop;
    end else begin
      bus <= bus_next;
    end
  end

endmodule
