// DMA window of bank slots

module vmem_dma_window
  import vmem_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            srst_n,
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

  logic [BANKS-1:0]                oldest_valid_q;
  logic [BANKS-1:0]                next_valid_q;
  logic [BANKS-1:0][ROW_BITS-1:0]  oldest_row_q;
  logic [BANKS-1:0][ROW_BITS-1:0]  next_row_q;
  logic [BANKS-1:0][WORD_BITS-1:0] oldest_data_q;
  logic [BANKS-1:0][WORD_BITS-1:0] next_data_q;
  logic [BANKS-1:0]                offer_q;
  logic                            write_q;

  logic [BANKS-1:0]                granted;
  logic [BANKS-1:0]                load_here;
  logic [BANKS-1:0]                oldest_valid_next;
  logic [BANKS-1:0]                next_valid_next;
  logic [BANKS-1:0]                read_granted;
  logic [BANKS-1:0]                read_sram_q;
  logic [BANKS-1:0]                read_dout_q;
  logic [BANKS-1:0]                return_valid_q;
  logic [BANKS-1:0][WORD_BITS-1:0] return_data_q;
  logic [BANKS-1:0]                return_valid_next;
  logic [BANKS-1:0]                read_path_free;
  logic [BANKS-1:0]                offer_next;

  logic [BANKS-1:0][7:0]           age_q;
  logic [7:0]                      age_limit;
  logic [BANKS-1:0]                aged;
  logic                            steal_q;

  // Slot bookkeeping per bank
  assign granted = slot_grant & offer_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_here[b] = load && (load_bank == 4'(b));
      oldest_valid_next[b] = next_valid_q[b] || (oldest_valid_q[b] && !granted[b]) || load_here[b];
      next_valid_next[b] = (next_valid_q[b] && !granted[b]) || (load_here[b] && oldest_valid_q[b] && !granted[b]);
    end
  end

  assign full = oldest_valid_q & next_valid_q;
  assign empty = (oldest_valid_q == '0);

  // Slot registers drive the bank pins through the steering, so they are
  // cleared synchronously; row and data are loaded only with a word
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      oldest_valid_q <= '0;
      next_valid_q <= '0;
      offer_q <= '0;
      write_q <= 1'b0;
    end else begin
      oldest_valid_q <= oldest_valid_next;
      next_valid_q <= next_valid_next;
      offer_q <= offer_next;
      write_q <= fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (granted[b] && next_valid_q[b]) begin
        oldest_row_q[b] <= next_row_q[b];
        oldest_data_q[b] <= next_data_q[b];
      end else if (load_here[b] && (!oldest_valid_q[b] || granted[b])) begin
        oldest_row_q[b] <= load_row;
        oldest_data_q[b] <= load_data;
      end
      if (load_here[b] && oldest_valid_q[b] && !granted[b]) begin
        next_row_q[b] <= load_row;
        next_data_q[b] <= load_data;
      end
    end
  end

  // Drain reads: a bank takes a new read only when its return register
  // is free by the time the data arrives
  assign read_granted = granted & ~{BANKS{write_q}};
  assign return_valid_next = read_dout_q | (return_valid_q & ~return_take);
  assign read_path_free = ~(read_granted | read_sram_q | return_valid_next);
  assign offer_next = oldest_valid_next & {BANKS{enable}} & ({BANKS{write_q}} | read_path_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sram_q <= '0;
      read_dout_q <= '0;
      return_valid_q <= '0;
    end else begin
      read_sram_q <= read_granted;
      read_dout_q <= read_sram_q;
      return_valid_q <= return_valid_next;
    end
  end

  // Capture a drain word from the DOUT register two cycles after its grant
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_dout_q[b]) begin
        return_data_q[b] <= bank_dout[b];
      end
    end
  end

  assign slot_valid = offer_q;
  assign slot_write = {BANKS{write_q}};
  assign slot_row = oldest_row_q;
  assign slot_wdata = oldest_data_q;
  assign return_valid = return_valid_q;
  assign return_data = return_data_q;

  // Forced steal when an offered slot has waited steal_age cycles
  assign age_limit = steal_age - 8'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      aged[b] = offer_q[b] && !granted[b] && (age_q[b] == age_limit) && (steal_age != 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= '0;
      steal_q <= 1'b0;
    end else begin
      steal_q <= (aged != '0);
      for (int b = 0; b < BANKS; b++) begin
        if (!offer_q[b] || granted[b] || (aged != '0)) begin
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
