// Register ring node

module vmem_ring
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_srst_n,
  input  logic                 scan_en,
  input  logic                 ring_in_valid,
  input  logic                 ring_in_first,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic                 ring_out_first,
  output logic [RING_BITS-1:0] ring_out_data,
  output logic                 dma_go,
  output logic                 dma_dir,
  output logic [ADDR_BITS-1:0] dma_start,
  output logic [ADDR_BITS-1:0] dma_stride,
  output logic [ADDR_BITS-1:0] dma_count,
  output logic [7:0]           dma_steal_age,
  input  logic                 dma_busy,
  input  logic                 dma_end,
  input  logic                 dma_aborted,
  input  logic [ADDR_BITS-1:0] dma_words,
  output logic                 bist_go,
  input  logic                 bist_busy,
  input  logic                 bist_end,
  input  logic                 bist_pass,
  input  logic                 bist_aborted,
  input  logic [MACROS-1:0]    bist_fail_map,
  input  logic [3:0]           bist_fail_macro,
  input  logic [ROW_BITS-1:0]  bist_fail_row,
  input  logic                 bist_fail_valid
);

  localparam logic [31:0] ID = {16'h564D, 8'h02, 8'(LANES)};

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_DMA_START = 8'h01;
  localparam logic [7:0] ADDRESS_DMA_STRIDE = 8'h02;
  localparam logic [7:0] ADDRESS_DMA_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_DMA_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STEAL_AGE = 8'h05;
  localparam logic [7:0] ADDRESS_DMA_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_BIST_CTRL = 8'h08;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h0A;

  logic                 aligned;
  logic [1:0]           word_index;
  logic                 frame_act;
  logic                 frame_write;
  logic [7:0]           frame_address;
  logic [15:0]          data_hold;
  logic                 is_header;
  logic                 is_low;
  logic                 is_high;
  logic [3:0]           hop;
  logic                 header_done;
  logic                 read_low;
  logic                 read_high;
  logic                 register_write;
  logic [ADDR_BITS-1:0] write_data;
  logic [31:0]          read_value;
  logic [RING_BITS-1:0] out_data;

  logic [ADDR_BITS-1:0] start_address;
  logic [ADDR_BITS-1:0] stride;
  logic [ADDR_BITS-1:0] count;
  logic                 direction;
  logic [7:0]           steal_age;
  logic                 setup_clk;

  logic                 core_up;
  logic                 core_live;
  logic [1:0]           settle;
  logic                 reload;
  logic                 settled;
  logic                 start_allowed;

  logic                 dma_request;
  logic                 dma_served;
  logic                 dma_active;
  logic                 dma_finished;
  logic                 dma_result_tag;
  logic                 dma_result_aborted;
  logic [ADDR_BITS-1:0] dma_result_words;
  logic                 dma_served_sync;
  logic                 dma_active_sync;
  logic                 dma_finished_sync;
  logic                 dma_finished_seen;
  logic                 dma_inherited;
  logic                 dma_status_busy;
  logic                 dma_done;
  logic                 dma_status_aborted;
  logic                 dma_refused;
  logic                 dma_lost;
  logic [ADDR_BITS-1:0] dma_word_count;
  logic                 dma_go_write;
  logic                 dma_accept;
  logic                 dma_inherited_over;
  logic                 dma_completion;
  logic                 dma_core_abort;

  logic                 bist_request;
  logic                 bist_served;
  logic                 bist_active;
  logic                 bist_finished;
  logic                 bist_result_tag;
  logic                 bist_result_pass;
  logic                 bist_result_aborted;
  logic [MACROS-1:0]    bist_result_map;
  logic [3:0]           bist_result_macro;
  logic [ROW_BITS-1:0]  bist_result_row;
  logic                 bist_result_valid;
  logic                 bist_served_sync;
  logic                 bist_active_sync;
  logic                 bist_finished_sync;
  logic                 bist_finished_seen;
  logic                 bist_inherited;
  logic                 bist_status_busy;
  logic                 bist_done;
  logic                 bist_status_pass;
  logic                 bist_status_aborted;
  logic                 bist_refused;
  logic [MACROS-1:0]    bist_map;
  logic [3:0]           bist_first_macro;
  logic [ROW_BITS-1:0]  bist_first_row;
  logic                 bist_first_valid;
  logic                 bist_go_write;
  logic                 bist_accept;
  logic                 bist_inherited_over;
  logic                 bist_completion;
  logic                 bist_core_abort;

  // Frame words
  assign hop = ring_in_data[15:12];
  assign header_done = ring_in_data[10];
  assign is_header = ring_in_valid && ring_in_first;
  assign is_low = ring_in_valid && !ring_in_first && aligned && word_index == 2'd1;
  assign is_high = ring_in_valid && !ring_in_first && aligned && word_index == 2'd2;
  assign read_low = is_low && frame_act && !frame_write;
  assign read_high = is_high && frame_act && !frame_write;
  assign register_write = is_high && frame_act && frame_write;
  assign write_data = data_hold[ADDR_BITS-1:0];

  // Drop words after a reset until the next header
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
      word_index <= '0;
      frame_act <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= '0;
      data_hold <= '0;
    end else if (is_header) begin
      aligned <= 1'b1;
      word_index <= 2'd1;
      frame_act <= !header_done && hop == 4'd0;
      frame_write <= ring_in_data[11];
      frame_address <= ring_in_data[7:0];
    end else if (ring_in_valid && aligned) begin
      word_index <= word_index == 2'd1 ? 2'd2 : 2'd0;
      if (is_low && frame_act) begin
        data_hold <= frame_write ? ring_in_data : read_value[31:16];
      end
    end
  end

  // Outgoing word
  always_comb begin
    out_data = ring_in_data;
    if (is_header && !header_done) begin
      if (hop == 4'd0) begin
        out_data[10] = 1'b1;
      end else begin
        out_data[15:12] = hop - 4'd1;
      end
    end
    if (read_low) begin
      out_data = read_value[15:0];
    end
    if (read_high) begin
      out_data = data_hold;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid && (aligned || ring_in_first);
      ring_out_first <= ring_in_first;
      ring_out_data <= out_data;
    end
  end

  // Register read
  // In the reload cycle BUSY is read from the core's level, which the
  // register takes at the end of that cycle.
  always_comb begin
    read_value = '0;
    case (frame_address)
      ADDRESS_ID: begin
        read_value = ID;
      end
      ADDRESS_DMA_START: begin
        read_value[ADDR_BITS-1:0] = start_address;
      end
      ADDRESS_DMA_STRIDE: begin
        read_value[ADDR_BITS-1:0] = stride;
      end
      ADDRESS_DMA_COUNT: begin
        read_value[ADDR_BITS-1:0] = count;
      end
      ADDRESS_DMA_CTRL: begin
        read_value[1] = direction;
      end
      ADDRESS_STEAL_AGE: begin
        read_value[7:0] = steal_age;
      end
      ADDRESS_DMA_STATUS: begin
        read_value[0] = reload ? dma_active_sync : dma_status_busy;
        read_value[1] = dma_done;
        read_value[2] = dma_status_aborted;
        read_value[3] = dma_refused;
        read_value[4] = dma_lost;
        read_value[16+:ADDR_BITS] = dma_word_count;
      end
      ADDRESS_BIST_STATUS: begin
        read_value[0] = reload ? bist_active_sync : bist_status_busy;
        read_value[1] = bist_done;
        read_value[2] = bist_status_pass;
        read_value[3] = bist_status_aborted;
        read_value[4] = bist_refused;
        read_value[16+:MACROS] = bist_map;
      end
      ADDRESS_BIST_FAIL: begin
        read_value[ROW_BITS-1:0] = bist_first_row;
        read_value[19:16] = bist_first_macro;
        read_value[31] = bist_first_valid;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Core reset seen on ring_clk
  vmem_sync u_core_alive (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= core_up;
    end
  end

  // Reload the core's state on the second edge after a ring reset, when
  // the served level has passed its synchronizer
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign reload = settle[0] && !settle[1];
  assign settled = settle[1] && core_live;

  // Core state on ring_clk
  // The busy and finished levels are cleared by the core reset alone, so
  // that they still show a running job across a ring reset. The served
  // levels keep the ring reset, which leaves the last value before a core
  // reset visible for the LOST check.
  vmem_sync u_dma_served (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (dma_served),
    .q     (dma_served_sync)
  );

  vmem_sync u_dma_active (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (dma_active),
    .q     (dma_active_sync)
  );

  vmem_sync u_dma_finished (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (dma_finished),
    .q     (dma_finished_sync)
  );

  vmem_sync u_bist_served (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_served),
    .q     (bist_served_sync)
  );

  vmem_sync u_bist_active (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (bist_active),
    .q     (bist_active_sync)
  );

  vmem_sync u_bist_finished (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (bist_finished),
    .q     (bist_finished_sync)
  );

  // Start and go
  assign start_allowed = settled && !dma_status_busy && !bist_status_busy;
  assign dma_go_write = register_write && frame_address == ADDRESS_DMA_CTRL && write_data[0];
  assign bist_go_write = register_write && frame_address == ADDRESS_BIST_CTRL && write_data[0];
  assign dma_accept = dma_go_write && start_allowed;
  assign bist_accept = bist_go_write && start_allowed;

  // Completions count only with the latest command's toggle. A job that
  // was running at a ring reset may toggle while the reload absorbs it,
  // so its end is also taken from its busy level falling, which the core
  // drops one cycle after the toggle.
  assign dma_inherited_over = settled && dma_inherited && !dma_active_sync;
  assign bist_inherited_over = settled && bist_inherited && !bist_active_sync;
  assign dma_completion = settled && (dma_finished_sync != dma_finished_seen || dma_inherited_over)
                          && dma_result_tag == dma_request;
  assign bist_completion = settled && (bist_finished_sync != bist_finished_seen || bist_inherited_over)
                           && bist_result_tag == bist_request;
  assign dma_core_abort = !core_live && dma_status_busy;
  assign bist_core_abort = !core_live && bist_status_busy;

  // Setup registers, clocked only on a register write
  vmem_clock_gate u_setup_gate (
    .clk         (ring_clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      start_address <= '0;
      stride <= '0;
      count <= '0;
      direction <= 1'b0;
      steal_age <= 8'd16;
    end else begin
      if (frame_address == ADDRESS_DMA_START) begin
        start_address <= write_data[ADDR_BITS-1:0];
      end
      if (frame_address == ADDRESS_DMA_STRIDE) begin
        stride <= write_data[ADDR_BITS-1:0];
      end
      if (frame_address == ADDRESS_DMA_COUNT) begin
        count <= write_data[ADDR_BITS-1:0];
      end
      if (frame_address == ADDRESS_DMA_CTRL && (!write_data[0] || dma_accept)) begin
        direction <= write_data[1];
      end
      if (frame_address == ADDRESS_STEAL_AGE) begin
        steal_age <= write_data[7:0];
      end
    end
  end

  // Job fields held for the bridge until the next accepted go
  always_ff @(posedge setup_clk) begin
    if (dma_accept) begin
      dma_dir <= write_data[1];
      dma_start <= start_address;
      dma_stride <= stride;
      dma_count <= count;
      dma_steal_age <= steal_age;
    end
  end

  // DMA status
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dma_request <= 1'b0;
      dma_finished_seen <= 1'b0;
      dma_inherited <= 1'b0;
      dma_status_busy <= 1'b0;
      dma_done <= 1'b0;
      dma_status_aborted <= 1'b0;
      dma_refused <= 1'b0;
      dma_lost <= 1'b0;
      dma_word_count <= '0;
    end else begin
      dma_finished_seen <= dma_finished_sync;
      if (reload) begin
        dma_request <= dma_served_sync;
        dma_inherited <= dma_active_sync;
        dma_status_busy <= dma_active_sync;
      end
      if (dma_core_abort) begin
        dma_inherited <= 1'b0;
        dma_status_busy <= 1'b0;
        dma_done <= 1'b0;
        dma_status_aborted <= 1'b1;
        dma_lost <= dma_served_sync != dma_request;
        dma_word_count <= '0;
      end
      if (dma_inherited_over) begin
        dma_inherited <= 1'b0;
        dma_status_busy <= 1'b0;
      end
      if (dma_completion) begin
        dma_inherited <= 1'b0;
        dma_status_busy <= 1'b0;
        dma_done <= !dma_result_aborted;
        dma_status_aborted <= dma_result_aborted;
        dma_word_count <= dma_result_aborted ? '0 : dma_result_words;
      end
      if (dma_go_write && !start_allowed) begin
        dma_refused <= 1'b1;
      end
      if (dma_accept) begin
        dma_request <= !dma_request;
        dma_status_busy <= 1'b1;
        dma_done <= 1'b0;
        dma_status_aborted <= 1'b0;
        dma_refused <= 1'b0;
        dma_lost <= 1'b0;
        dma_word_count <= '0;
      end
    end
  end

  // BIST status
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bist_request <= 1'b0;
      bist_finished_seen <= 1'b0;
      bist_inherited <= 1'b0;
      bist_status_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_status_pass <= 1'b0;
      bist_status_aborted <= 1'b0;
      bist_refused <= 1'b0;
      bist_map <= '0;
      bist_first_macro <= '0;
      bist_first_row <= '0;
      bist_first_valid <= 1'b0;
    end else begin
      bist_finished_seen <= bist_finished_sync;
      if (reload) begin
        bist_request <= bist_served_sync;
        bist_inherited <= bist_active_sync;
        bist_status_busy <= bist_active_sync;
      end
      if (bist_core_abort) begin
        bist_inherited <= 1'b0;
        bist_status_busy <= 1'b0;
        bist_done <= 1'b0;
        bist_status_pass <= 1'b0;
        bist_status_aborted <= 1'b1;
      end
      if (bist_inherited_over) begin
        bist_inherited <= 1'b0;
        bist_status_busy <= 1'b0;
      end
      if (bist_completion) begin
        bist_inherited <= 1'b0;
        bist_status_busy <= 1'b0;
        bist_done <= !bist_result_aborted;
        bist_status_pass <= bist_result_pass && !bist_result_aborted;
        bist_status_aborted <= bist_result_aborted;
        bist_map <= bist_result_map;
        bist_first_macro <= bist_result_macro;
        bist_first_row <= bist_result_row;
        bist_first_valid <= bist_result_valid;
      end
      if (bist_go_write && !start_allowed) begin
        bist_refused <= 1'b1;
      end
      if (bist_accept) begin
        bist_request <= !bist_request;
        bist_status_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_status_pass <= 1'b0;
        bist_status_aborted <= 1'b0;
        bist_refused <= 1'b0;
        bist_map <= '0;
        bist_first_macro <= '0;
        bist_first_row <= '0;
        bist_first_valid <= 1'b0;
      end
    end
  end

  // Core side of the handshakes
  vmem_ring_core u_ring_core (
    .core_clk            (core_clk),
    .core_srst_n         (core_srst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .dma_request         (dma_request),
    .bist_request        (bist_request),
    .dma_go              (dma_go),
    .dma_busy            (dma_busy),
    .dma_end             (dma_end),
    .dma_aborted         (dma_aborted),
    .dma_words           (dma_words),
    .bist_go             (bist_go),
    .bist_busy           (bist_busy),
    .bist_end            (bist_end),
    .bist_pass           (bist_pass),
    .bist_aborted        (bist_aborted),
    .bist_fail_map       (bist_fail_map),
    .bist_fail_macro     (bist_fail_macro),
    .bist_fail_row       (bist_fail_row),
    .bist_fail_valid     (bist_fail_valid),
    .dma_served          (dma_served),
    .dma_active          (dma_active),
    .dma_finished        (dma_finished),
    .dma_result_tag      (dma_result_tag),
    .dma_result_aborted  (dma_result_aborted),
    .dma_result_words    (dma_result_words),
    .bist_served         (bist_served),
    .bist_active         (bist_active),
    .bist_finished       (bist_finished),
    .bist_result_tag     (bist_result_tag),
    .bist_result_pass    (bist_result_pass),
    .bist_result_aborted (bist_result_aborted),
    .bist_result_map     (bist_result_map),
    .bist_result_macro   (bist_result_macro),
    .bist_result_row     (bist_result_row),
    .bist_result_valid   (bist_result_valid)
  );

endmodule
