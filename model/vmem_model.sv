// Vector memory reference model

package vmem_model_pkg;

  localparam int ELEMENTS = 4608;
  localparam int BANKS = 9;
  localparam int ROWS = 512;
  localparam int MAX_LANES = 8;
  localparam int VECTOR_BITS = 64 * MAX_LANES;

  // Register addresses
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_DMA_START   = 8'h01;
  localparam bit [7:0] REG_DMA_STRIDE  = 8'h02;
  localparam bit [7:0] REG_DMA_COUNT   = 8'h03;
  localparam bit [7:0] REG_DMA_CTRL    = 8'h04;
  localparam bit [7:0] REG_STEAL_AGE   = 8'h05;
  localparam bit [7:0] REG_DMA_STATUS  = 8'h06;
  localparam bit [7:0] REG_BIST_CTRL   = 8'h08;
  localparam bit [7:0] REG_BIST_STATUS = 8'h09;
  localparam bit [7:0] REG_BIST_FAIL   = 8'h0A;

  // Status fields
  localparam int DMA_BUSY = 0;
  localparam int DMA_DONE = 1;
  localparam int DMA_ABORTED = 2;
  localparam int DMA_REFUSED = 3;
  localparam int DMA_LOST = 4;
  localparam int BIST_BUSY = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_PASS = 2;
  localparam int BIST_ABORTED = 3;
  localparam int BIST_REFUSED = 4;

  typedef bit [VECTOR_BITS-1:0] vector_t;
  typedef bit [8*MAX_LANES-1:0] strobe_t;

  class vmem_model;

    int lanes;

    // Memory contents, with one known flag per byte
    bit [63:0] memory [ELEMENTS];
    bit [7:0]  known [ELEMENTS];

    // Addresses of the running DMA job, and vector stores that met them
    bit        dma_owned [ELEMENTS];
    bit        dma_conflict [ELEMENTS];
    bit        job_fill;
    int        job_start;
    int        job_stride;
    int        job_count;
    bit [63:0] job_words [$];

    // Register file on the ring
    bit [31:0] registers [256];

    function new(int lanes = MAX_LANES);
      this.lanes = lanes;
      forget_all();
      reset_registers();
    endfunction

    // Address map
    static function int element_address(int base, int stride, int lane);
      return (base + lane * stride) % ELEMENTS;
    endfunction

    static function int bank_of(int address);
      return address % BANKS;
    endfunction

    static function int row_of(int address);
      return address % ROWS;
    endfunction

    static function int dma_address(int start, int stride, int index);
      return int'((longint'(start) + longint'(index) * longint'(stride)) % ELEMENTS);
    endfunction

    // Replay passes and the lanes that each pass serves
    function int passes(int stride);
      int residue = stride % BANKS;
      if (residue == 0) return lanes;
      if (residue == 3 || residue == 6) return (lanes + 2) / 3;
      return 1;
    endfunction

    function int pass_of_lane(int stride, int lane);
      int residue = stride % BANKS;
      if (residue == 0) return lane;
      if (residue == 3 || residue == 6) return lane / 3;
      return 0;
    endfunction

    function int load_latency(int stride);
      return 4 + passes(stride);
    endfunction

    // Check that no two lanes of one pass share a bank
    function bit passes_conflict_free(int base, int stride);
      for (int first = 0; first < lanes; first++) begin
        for (int second = first + 1; second < lanes; second++) begin
          if (pass_of_lane(stride, first) == pass_of_lane(stride, second)
              && bank_of(element_address(base, stride, first))
                 == bank_of(element_address(base, stride, second))) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Vector store, lanes in order so that the highest lane wins each byte
    function void store(int base, int stride, vector_t wdata, strobe_t wstrb);
      for (int lane = 0; lane < lanes; lane++) begin
        int address = element_address(base, stride, lane);
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (wstrb[8 * lane + byte_index]) begin
            memory[address][8 * byte_index +: 8] = wdata[64 * lane + 8 * byte_index +: 8];
            known[address][byte_index] = 1'b1;
          end
        end
        if (dma_owned[address] && wstrb[8 * lane +: 8] != 8'h00) begin
          dma_conflict[address] = 1'b1;
        end
      end
    endfunction

    // Vector load: expected data and the bytes that can be checked
    function void load(int base, int stride, output vector_t data, output strobe_t checked);
      data = '0;
      checked = '0;
      for (int lane = 0; lane < lanes; lane++) begin
        int address = element_address(base, stride, lane);
        data[64 * lane +: 64] = memory[address];
        checked[8 * lane +: 8] = dma_owned[address] ? 8'h00 : known[address];
      end
    endfunction

    // Forget stored data that a reset may or may not have written
    function void forget_store(int base, int stride, strobe_t wstrb);
      for (int lane = 0; lane < lanes; lane++) begin
        int address = element_address(base, stride, lane);
        known[address] &= ~wstrb[8 * lane +: 8];
      end
    endfunction

    function void forget_all();
      for (int address = 0; address < ELEMENTS; address++) begin
        known[address] = 8'h00;
        dma_owned[address] = 1'b0;
        dma_conflict[address] = 1'b0;
      end
    endfunction

    // DMA jobs
    function void job_begin(bit fill, int start, int stride, int count);
      job_fill = fill;
      job_start = start % 8192;
      job_stride = stride % 8192;
      job_count = count;
      job_words.delete();
      for (int index = 0; index < count; index++) begin
        int address = dma_address(job_start, job_stride, index);
        dma_owned[address] = 1'b1;
        dma_conflict[address] = 1'b0;
      end
    endfunction

    function void fill_word(bit [63:0] data);
      job_words.push_back(data);
    endfunction

    // Expected drain words and whether each can be checked
    function void drain_expected(output bit [63:0] words [$], output bit checked [$]);
      words.delete();
      checked.delete();
      for (int index = 0; index < job_count; index++) begin
        int address = dma_address(job_start, job_stride, index);
        words.push_back(memory[address]);
        checked.push_back(known[address] == 8'hFF);
      end
    endfunction

    // A drain word may not be checked if a vector store met its address
    function bit drain_word_checked(int index);
      return !dma_conflict[dma_address(job_start, job_stride, index)];
    endfunction

    // Close the job: written words land, and aborted or contested ones are unknown
    function void job_end(bit aborted);
      for (int index = 0; index < job_count; index++) begin
        int address = dma_address(job_start, job_stride, index);
        if (job_fill) begin
          if (aborted && index < job_words.size()) begin
            known[address] = 8'h00;
          end else if (!aborted) begin
            memory[address] = job_words[index];
            known[address] = 8'hFF;
          end
        end
      end
      for (int index = 0; index < job_count; index++) begin
        int address = dma_address(job_start, job_stride, index);
        if (dma_conflict[address]) known[address] = 8'h00;
        dma_owned[address] = 1'b0;
        dma_conflict[address] = 1'b0;
      end
      job_count = 0;
      job_words.delete();
    endfunction

    // Offer cycle of each DMA word, in core cycles at the macro pins. fifo
    // holds the cycle of each word's access at FIFO port B (the read of a
    // fill word, the write of a drain word) and grant that of its bank
    // access. The pins do not show when a drain starts, so its first take
    // is given.
    static function void window_offers(bit fill, longint first_take, ref int bank [$],
                                       ref longint fifo [$], ref longint grant [$],
                                       ref longint offer [$]);
      int     newest [BANKS];
      int     older [BANKS];
      longint previous_take = 0;
      offer.delete();
      foreach (newest[index]) begin
        newest[index] = -1;
        older[index] = -1;
      end
      foreach (bank[word]) begin
        int     this_bank = bank[word];
        longint take = fill ? fifo[word] + 3 : first_take;
        longint offered;

        // Take in job order, into a slot freed in an earlier cycle
        if (word > 0 && previous_take + 1 > take) take = previous_take + 1;
        if (older[this_bank] >= 0 && grant[older[this_bank]] + 1 > take) begin
          take = grant[older[this_bank]] + 1;
        end

        // Offer once the bank's previous word is granted (fill) or written to the FIFO (drain)
        offered = take + 1;
        if (newest[this_bank] >= 0) begin
          longint freed = fill ? grant[newest[this_bank]] + 1 : fifo[newest[this_bank]];
          if (freed > offered) offered = freed;
        end
        offer.push_back(offered);

        previous_take = take;
        older[this_bank] = newest[this_bank];
        newest[this_bank] = word;
      end
    endfunction

    // Cycles in which steal_request pulses. A slot left unserved for
    // steal_age cycles from its offer makes the bridge pulse once, and the
    // bridge re-arms after a cycle in which no offered slot was left
    // unserved.
    static function void steal_pulses(int steal_age, ref int bank [$], ref longint offer [$],
                                      ref longint grant [$], ref longint pulse [$]);
      int     next_in_bank [$];
      int     head [BANKS];
      longint first;
      longint last;
      bit     armed = 1'b1;
      pulse.delete();
      if (steal_age == 0 || bank.size() == 0) return;

      // Chain each bank's words in job order
      foreach (head[index]) head[index] = -1;
      foreach (bank[word]) next_in_bank.push_back(-1);
      for (int word = bank.size() - 1; word >= 0; word--) begin
        next_in_bank[word] = head[bank[word]];
        head[bank[word]] = word;
      end
      first = offer[0];
      last = grant[0];
      foreach (bank[word]) begin
        if (offer[word] < first) first = offer[word];
        if (grant[word] > last) last = grant[word];
      end

      for (longint cycle = first; cycle <= last; cycle++) begin
        bit waiting = 1'b0;
        bit aged = 1'b0;
        for (int this_bank = 0; this_bank < BANKS; this_bank++) begin
          while (head[this_bank] >= 0 && grant[head[this_bank]] < cycle) begin
            head[this_bank] = next_in_bank[head[this_bank]];
          end
          if (head[this_bank] >= 0 && offer[head[this_bank]] <= cycle && cycle < grant[head[this_bank]]) begin
            waiting = 1'b1;
            if (cycle - offer[head[this_bank]] >= steal_age - 1) aged = 1'b1;
          end
        end
        if (aged && armed) begin
          pulse.push_back(cycle + 1);
          armed = 1'b0;
        end else if (!waiting) begin
          armed = 1'b1;
        end
      end
    endfunction

    // Low ready cycles of the steals. Each comes in the cycle after its
    // pulse, or after the low ready cycles of a replay that the pulse met,
    // and pulses met by one replay share it.
    static function void steal_bubbles(ref longint pulse [$], ref longint accepted [$],
                                       ref int passes [$], ref longint bubble [$]);
      int request = 0;
      bubble.delete();
      foreach (pulse[index]) begin
        longint cycle = pulse[index] + 1;
        while (request + 1 < accepted.size() && accepted[request + 1] <= pulse[index]) request++;
        if (accepted.size() > 0 && accepted[request] <= pulse[index]
            && pulse[index] <= accepted[request] + passes[request] - 2) begin
          cycle = accepted[request] + passes[request];
        end
        if (bubble.size() == 0 || bubble[bubble.size() - 1] != cycle) bubble.push_back(cycle);
      end
    endfunction

    // Register file
    function void reset_registers();
      for (int address = 0; address < 256; address++) begin
        registers[address] = 32'h0;
      end
      registers[REG_ID] = {16'h564D, 8'h02, 8'(lanes)};
      registers[REG_STEAL_AGE] = 32'd16;
    endfunction

    function void register_write(bit [7:0] address, bit [31:0] value);
      case (address)
        REG_DMA_START, REG_DMA_STRIDE, REG_DMA_COUNT: registers[address] = value & 32'h1FFF;
        REG_DMA_CTRL: registers[address] = value & 32'h2;
        REG_STEAL_AGE: registers[address] = value & 32'hFF;
        default: ;
      endcase
    endfunction

    // Expected read value; mask bits are those the model can predict
    function void register_read(bit [7:0] address, output bit [31:0] value, output bit [31:0] mask);
      value = registers[address];
      case (address)
        REG_DMA_STATUS: mask = 32'hE000_FFE0;
        REG_BIST_STATUS: mask = 32'hF800_FFE0;
        REG_BIST_FAIL: mask = 32'h7FF0_FE00;
        default: mask = 32'hFFFF_FFFF;
      endcase
    endfunction

  endclass

endpackage
