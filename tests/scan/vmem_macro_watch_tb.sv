// Macro access watch test

`timescale 1ns/1ps

module vmem_macro_watch_tb;

  import vmem_macro_watch_pkg::*;

  localparam real PERIOD = 40.0;
  localparam int IDLE = 3;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // Side 0 drives the bank macro and port A of the FIFO macro, side 1 port B
  logic men [2] = '{1'b0, 1'b0};
  logic bist_en [2] = '{1'b0, 1'b0};
  logic bist_men [2] = '{1'b0, 1'b0};

  // The instance names hold a macro index, which the models look for
  RM_IHPSG13_1P_512x64_c2_bm_bist u_bank_0 (
    .A_CLK       (clk),
    .A_MEN       (men[0]),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      ('0),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ('0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en[0]),
    .A_BIST_MEN  (bist_men[0]),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram_low (
    .A_CLK       (clk),
    .A_MEN       (men[0]),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      ('0),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ('0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en[0]),
    .A_BIST_MEN  (bist_men[0]),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (men[1]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      ('0),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ('0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en[1]),
    .B_BIST_MEN  (bist_men[1]),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  longint unsigned accesses_before [$];
  longint unsigned changes_before [$];
  int errors;

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int side_of(watch_t watch);
    return watch.port == "B" ? 1 : 0;
  endfunction

  task automatic start_step();
    accesses_before.delete();
    changes_before.delete();
    foreach (watches[index]) begin
      accesses_before.push_back(watches[index].accesses);
      changes_before.push_back(watches[index].changes);
    end
  endtask

  // Compare each watch's counts over the step with what the side drove
  task automatic end_step(string name, int side, int accesses, int changes);
    wait_edges(IDLE);
    foreach (watches[index]) begin
      longint unsigned access_count = watches[index].accesses - accesses_before[index];
      longint unsigned change_count = watches[index].changes - changes_before[index];
      int expected_accesses = side_of(watches[index]) == side ? accesses : 0;
      int expected_changes = side_of(watches[index]) == side ? changes : 0;
      if (access_count != expected_accesses || change_count != expected_changes) begin
        $display("watch: %s, side %0d: %s port %s counted %0d accesses and %0d changes, expected %0d and %0d",
                 name, side, watches[index].path, watches[index].port, access_count, change_count,
                 expected_accesses, expected_changes);
        errors++;
      end
    end
    $display("watch: %s, side %0d: done", name, side);
  endtask

  task automatic run_side(int side);
    // Clock edges with the enables low and BIST_EN moving, with the
    // functional enable high only while BIST_EN deselects it
    start_step();
    wait_edges(IDLE);
    bist_en[side] = 1'b1;
    wait_edges(IDLE);
    men[side] = 1'b1;
    wait_edges(IDLE);
    men[side] = 1'b0;
    wait_edges(IDLE);
    bist_en[side] = 1'b0;
    end_step("quiet", side, 0, 0);

    // Functional and BIST accesses with BIST_EN changes three cycles away
    start_step();
    men[side] = 1'b1;
    wait_edges(3);
    men[side] = 1'b0;
    wait_edges(IDLE);
    bist_en[side] = 1'b1;
    wait_edges(IDLE);
    bist_men[side] = 1'b1;
    wait_edges(2);
    bist_men[side] = 1'b0;
    wait_edges(IDLE);
    bist_en[side] = 1'b0;
    end_step("accesses away from BIST_EN changes", side, 5, 0);

    // A change half a cycle after an access
    start_step();
    men[side] = 1'b1;
    wait_edges(1);
    men[side] = 1'b0;
    bist_en[side] = 1'b1;
    end_step("change after an access", side, 1, 1);

    // A change half a cycle before an access
    start_step();
    bist_en[side] = 1'b0;
    men[side] = 1'b1;
    wait_edges(1);
    men[side] = 1'b0;
    end_step("change before an access", side, 1, 1);

    // One change between a functional and a BIST access
    start_step();
    men[side] = 1'b1;
    wait_edges(1);
    men[side] = 1'b0;
    bist_en[side] = 1'b1;
    bist_men[side] = 1'b1;
    wait_edges(1);
    bist_men[side] = 1'b0;
    wait_edges(IDLE);
    bist_en[side] = 1'b0;
    end_step("change between two accesses", side, 2, 1);

    // Two changes around one BIST access
    start_step();
    bist_en[side] = 1'b1;
    bist_men[side] = 1'b1;
    wait_edges(1);
    bist_en[side] = 1'b0;
    bist_men[side] = 1'b0;
    end_step("changes around an access", side, 1, 2);

    // Changes on the edges exactly one cycle after and before an access
    start_step();
    men[side] = 1'b1;
    wait_edges(1);
    men[side] = 1'b0;
    @(posedge clk);
    bist_en[side] = 1'b1;
    wait_edges(IDLE);
    @(posedge clk);
    bist_en[side] = 1'b0;
    @(negedge clk);
    men[side] = 1'b1;
    wait_edges(1);
    men[side] = 1'b0;
    end_step("changes one cycle from an access", side, 2, 2);

    // Changes 1 ns further away
    start_step();
    men[side] = 1'b1;
    wait_edges(1);
    men[side] = 1'b0;
    @(posedge clk);
    #1.0 bist_en[side] = 1'b1;
    wait_edges(IDLE);
    #(PERIOD / 2.0 - 1.0) bist_en[side] = 1'b0;
    @(negedge clk);
    men[side] = 1'b1;
    wait_edges(1);
    men[side] = 1'b0;
    end_step("changes over one cycle from an access", side, 2, 0);

    // An unknown enable counts, an unknown deselected enable does not, and
    // an unknown BIST_EN counts an access and both of its changes
    start_step();
    men[side] = 1'bx;
    wait_edges(1);
    men[side] = 1'b0;
    bist_men[side] = 1'bx;
    wait_edges(IDLE);
    bist_men[side] = 1'b0;
    wait_edges(IDLE);
    bist_en[side] = 1'bx;
    wait_edges(1);
    bist_en[side] = 1'b0;
    end_step("unknown pins", side, 2, 2);

    // An enable raised in an edge's own time step counts from the next edge
    start_step();
    @(posedge clk);
    men[side] = 1'b1;
    wait_edges(2);
    men[side] = 1'b0;
    end_step("enable raised at an edge", side, 1, 0);
  endtask

  initial begin
    int single_port;
    int dual_port;

    foreach (watches[index]) begin
      $display("watch: %s port %s of a %0d-port macro", watches[index].path, watches[index].port,
               watches[index].ports);
      if (watches[index].ports == 1) single_port++;
      else dual_port++;
    end
    if (single_port != 1 || dual_port != 2) begin
      $display("watch: %0d single-port and %0d dual-port watches, expected 1 and 2", single_port, dual_port);
      errors++;
    end

    wait_edges(1);
    run_side(0);
    run_side(1);

    foreach (watches[index]) begin
      $display("watch: %s port %s: %0d accesses, %0d BIST_EN changes next to an access",
               watches[index].path, watches[index].port, watches[index].accesses, watches[index].changes);
    end
    if (errors == 0) begin
      $display("WATCH PASS");
    end else begin
      $display("watch: %0d steps miscounted", errors);
      $display("WATCH FAIL");
      $fatal(1, "macro watch test failed");
    end
    $finish;
  end

endmodule
