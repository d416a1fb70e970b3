// DMA window of bank slots

module vmem_dma_window
  import vmem_pkg::*;
(
  input  logic                            clk,
  input  logic                            srst_n,
  input  logic                            scan_en,
  input  logic                            enable,
  input  logic                            fill,

  input  logic                            load,
  input  logic [3:0]                      load_bank,
  input  logic [ROW_BITS-1:0]             load_row,
  input  logic [WORD_BITS-1:0]            load_data,
  output logic [BANKS-1:0]                full,
  output logic                            empty,

  output logic [BANKS-1:0]                slot_valid,
  output logic [BANKS-1:0]                slot_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]  slot_row,
  output logic [BANKS-1:0][WORD_BITS-1:0] slot_wdata,
  input  logic [BANKS-1:0]                slot_grant,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_dout,

  input  logic [BANKS-1:0]                return_take,
  output logic [BANKS-1:0]                return_valid,
  output logic [BANKS-1:0][WORD_BITS-1:0] return_data,

  input  logic [7:0]                      steal_age,
  output logic                            steal_request,
  output logic                            idle
);

  // Two slots per bank in a ring of two: head_q selects the oldest, so a
  // grant changes only the valid and head bits and never moves a word
  logic [BANKS-1:0][1:0]                valid_q;
  logic [BANKS-1:0]                     head_q;
  logic [BANKS-1:0]                     offer_q;
  logic                                 write_q;
  logic [BANKS-1:0][1:0][ROW_BITS-1:0]  rows;
  logic [BANKS-1:0][1:0][WORD_BITS-1:0] words;

  logic [BANKS-1:0]                     granted;
  logic [BANKS-1:0]                     load_here;
  logic [BANKS-1:0]                     load_slot;
  logic [BANKS-1:0][1:0]                valid_next;
  logic [BANKS-1:0]                     head_next;
  logic [BANKS-1:0]                     oldest_valid_next;
  logic [BANKS-1:0]                     read_granted;
  logic [BANKS-1:0]                     read_sram_q;
  logic [BANKS-1:0]                     read_dout_q;
  logic [BANKS-1:0]                     return_valid_q;
  logic [BANKS-1:0]                     return_valid_next;
  logic [BANKS-1:0]                     read_path_free;
  logic [BANKS-1:0]                     offer_next;
  logic [BANKS-1:0][1:0]                slot_load;
  logic [BANKS-1:0]                     drain_load;

  logic [BANKS-1:0][7:0]                age_q;
  logic [7:0]                           age_limit;
  logic [BANKS-1:0]                     at_limit;
  logic [BANKS-1:0]                     aged;
  logic                                 steal_q;
  logic                                 steal_armed_q;
  logic                                 steal_next;
  logic                                 all_served;

  // Slot bookkeeping per bank
  assign granted = slot_grant & offer_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_here[b] = load && (load_bank == 4'(b));
      load_slot[b] = valid_q[b][head_q[b]] ? !head_q[b] : head_q[b];
      for (int s = 0; s < 2; s++) begin
        valid_next[b][s] = (valid_q[b][s] && !(granted[b] && (head_q[b] == 1'(s)))) || (load_here[b] && (load_slot[b] == 1'(s)));
      end
      head_next[b] = head_q[b] ^ granted[b];
      oldest_valid_next[b] = valid_next[b][head_next[b]];
      full[b] = valid_q[b][0] && valid_q[b][1];
    end
  end

  assign empty = (valid_q == '0);

  // Slot state, reset on clock edges like every register of the window
  // Rows and data are loaded only with a word.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_q <= '0;
      head_q <= '0;
      offer_q <= '0;
      write_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      head_q <= head_next;
      offer_q <= offer_next;
      write_q <= fill;
    end
  end

  // A drain leaves the data registers free, so slot 0's takes the word
  // read back from the bank's DOUT register two cycles after its grant
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 2; s++) begin
        slot_load[b][s] = load_here[b] && (load_slot[b] == 1'(s));
      end
      drain_load[b] = !fill && read_dout_q[b];
    end
  end

  // Clock each slot only when its word or a drain word arrives
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic                 drain;
      logic                 capture;
      logic                 slot_clk;
      logic [ROW_BITS-1:0]  row_q;
      logic [WORD_BITS-1:0] data_q;

      if (s == 0) begin : g_drain
        assign drain = drain_load[b];
      end else begin : g_fill
        assign drain = 1'b0;
      end

      assign capture = slot_load[b][s] || drain;

      vmem_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (slot_load[b][s]) begin
          row_q <= load_row;
        end
        if (fill && slot_load[b][s]) begin
          data_q <= load_data;
        end else if (drain) begin
          data_q <= bank_dout[b];
        end
      end

      assign rows[b][s] = row_q;
      assign words[b][s] = data_q;
    end
  end

  // Drain reads: a bank takes a new read only when its returned word
  // has gone on by the time the next one arrives
  assign read_granted = granted & ~{BANKS{write_q}};
  assign return_valid_next = read_dout_q | (return_valid_q & ~return_take);
  assign read_path_free = ~(read_granted | read_sram_q | return_valid_next);
  assign offer_next = oldest_valid_next & {BANKS{enable}} & ({BANKS{write_q}} | read_path_free);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_sram_q <= '0;
      read_dout_q <= '0;
      return_valid_q <= '0;
    end else begin
      read_sram_q <= read_granted;
      read_dout_q <= read_sram_q;
      return_valid_q <= return_valid_next;
    end
  end

  // Offer the oldest slot
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_row[b] = rows[b][head_q[b]];
      slot_wdata[b] = words[b][head_q[b]];
      return_data[b] = words[b][0];
    end
  end

  assign slot_valid = offer_q;
  assign slot_write = {BANKS{write_q}};
  assign return_valid = return_valid_q;

  // Forced steal when an offered slot has waited steal_age cycles
  // One pulse at a time: the bubble serves the oldest slot of every bank, so
  // a slot that ages while a steal is outstanding is served by that bubble.
  // Pulsing again before then would add empty cycles that serve nothing new.
  // The bridge re-arms after a cycle in which every offered slot was granted.
  assign age_limit = steal_age - 8'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      at_limit[b] = offer_q[b] && (age_q[b] >= age_limit) && (steal_age != 8'd0);
      aged[b] = at_limit[b] && !granted[b];
    end
  end

  assign all_served = ((offer_q & ~granted) == '0);
  assign steal_next = (aged != '0) && steal_armed_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      age_q <= '0;
      steal_q <= 1'b0;
      steal_armed_q <= 1'b1;
    end else begin
      steal_q <= steal_next;
      steal_armed_q <= steal_next ? 1'b0 : (steal_armed_q || all_served);
      for (int b = 0; b < BANKS; b++) begin
        if (!offer_q[b] || granted[b]) begin
          age_q[b] <= '0;
        end else if (age_q[b] != 8'hff) begin
          age_q[b] <= age_q[b] + 8'd1;
        end
      end
    end
  end

  assign steal_request = steal_q;
  assign idle = (offer_q == '0) && (read_sram_q == '0) && (read_dout_q == '0);

endmodule
