// Bank macro pin rules

package vmem_pin_rules_pkg;

  import vmem_pkg::BANKS;
  import vmem_pkg::ROW_BITS;

  typedef struct packed {
    logic                men;
    logic                wen;
    logic                ren;
    logic [ROW_BITS-1:0] addr;
  } pins_t;

  // Functional pins of each bank macro, written by its tap
  pins_t bank_pins [BANKS];

endpackage

// Copy the macro's functional pins for the rules. The tap sits in the
// macro model, so it finds its bank from the instance path, as the model
// does, and works on netlists as well as on the RTL.
module vmem_pin_tap (
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR
);

  import vmem_pin_rules_pkg::*;

  int bank = -1;

  initial bank = vmem_tb_fault_pkg::macro_index($sformatf("%m"));

  always @* begin
    if (bank >= 0 && bank < vmem_pkg::BANKS) bank_pins[bank] = '{A_MEN, A_WEN, A_REN, A_ADDR};
  end

endmodule

module vmem_pin_rules
  import vmem_pkg::*;
  import vmem_pin_rules_pkg::*;
#(
  parameter int LANES = VECTOR_LANES,
  parameter int REPORT_EVERY = 5000
) (
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 vec_req_valid,
  input logic                 vec_req_ready,
  input logic                 vec_req_write,
  input logic [ADDR_BITS-1:0] vec_req_base,
  input logic [ADDR_BITS-1:0] vec_req_stride
);

  import vmem_model_pkg::vmem_model;

  typedef struct {
    longint accepted;
    longint due;
    int     lane;
    int     bank;
    int     row;
    bit     write;
  } access_t;

  vmem_model model = new(LANES);
  access_t   expected [$];
  longint    cycle;
  longint    checks;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Check one access kind a cycle, once reset has acted on the pins
  always @(posedge core_clk) begin
    if (vmem_tb_fault_pkg::check_pins) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        automatic pins_t pins = bank_pins[bank];
        if (pins.men === 1'b1 && {pins.wen, pins.ren} !== 2'b10 && {pins.wen, pins.ren} !== 2'b01) begin
          $error("pin rules: bank %0d edge %0d: MEN 1 with WEN %b REN %b",
                 bank, cycle + 1, pins.wen, pins.ren);
        end
      end
    end
  end

  // Edges are numbered by the cycle that they start and requests by the
  // cycle in which they were accepted, as the testbench counts them. A core
  // reset drops the requests in flight, so their lanes are not expected.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected.delete();
    end else begin
      // Check the lanes due at this edge
      for (int index = expected.size() - 1; index >= 0; index--) begin
        automatic access_t access = expected[index];
        automatic pins_t   pins = bank_pins[access.bank];
        if (access.due == cycle + 1) begin
          if (pins.men !== 1'b1 || pins.wen !== access.write || pins.addr !== ROW_BITS'(access.row)) begin
            $error("pin rules: bank %0d edge %0d: MEN %b WEN %b ADDR %0d, expected 1 %b %0d for lane %0d of the request of cycle %0d",
                   access.bank, access.due, pins.men, pins.wen, pins.addr,
                   access.write, access.row, access.lane, access.accepted);
          end
          expected.delete(index);
          checks++;
          if (checks % REPORT_EVERY == 0) begin
            $display("pin rules: %0d lane accesses checked by edge %0d", checks, access.due);
          end
        end
      end

      // Expect each lane of an accepted request at its pass
      if (vec_req_valid === 1'b1 && vec_req_ready === 1'b1) begin
        automatic int stride = int'(vec_req_stride);
        for (int pass = 0; pass < model.passes(stride); pass++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            automatic int address = vmem_model::element_address(int'(vec_req_base), stride, lane);
            automatic access_t access;
            if (model.pass_of_lane(stride, lane) == pass) begin
              access.accepted = cycle;
              access.due = cycle + 3 + pass;
              access.lane = lane;
              access.bank = vmem_model::bank_of(address);
              access.row = vmem_model::row_of(address);
              access.write = vec_req_write;
              expected.push_back(access);
            end
          end
        end
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist vmem_pin_tap u_pin_tap (.*);

bind vmem_tb vmem_pin_rules #(.LANES(LANES)) u_pin_rules (.*);
