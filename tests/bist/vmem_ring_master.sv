// Register ring master and register map for the netlist testbenches

// Ring register addresses (the interface, section Registers)
package vmem_ring_map_pkg;
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_DMA_START = 8'h01;
  localparam bit [7:0] REG_DMA_STRIDE = 8'h02;
  localparam bit [7:0] REG_DMA_COUNT = 8'h03;
  localparam bit [7:0] REG_DMA_CTRL = 8'h04;
  localparam bit [7:0] REG_STEAL_AGE = 8'h05;
  localparam bit [7:0] REG_DMA_STATUS = 8'h06;
  localparam bit [7:0] REG_BIST_CTRL = 8'h08;
  localparam bit [7:0] REG_BIST_STATUS = 8'h09;
  localparam bit [7:0] REG_BIST_FAIL = 8'h0A;
endpackage

module vmem_ring_master (
  input  logic        clk,
  output logic        in_valid,
  output logic        in_first,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic        out_first,
  input  logic [15:0] out_data
);

  typedef struct {
    bit          first;
    logic [15:0] data;
  } word_t;

  word_t returned [$];
  int    errors;
  int    frames;

  // Drive unknown data between words, so that the node must ignore it
  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = 'x;
  end

  always @(negedge clk) begin
    if (out_valid === 1'b1) returned.push_back('{out_first === 1'b1, out_data});
  end

  // Send one frame with hop 0 and take back the word the node returns
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] value,
                        output logic [31:0] result, output bit ok);
    logic [15:0] words [3];
    logic [15:0] header;
    header = {4'd0, write, 1'b0, 2'b00, address};
    words = '{header, value[15:0], value[31:16]};
    @(negedge clk);
    returned.delete();
    for (int index = 0; index < 3; index++) begin
      in_valid = 1'b1;
      in_first = (index == 0);
      in_data = words[index];
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = 'x;
    repeat (2) @(negedge clk);
    header[10] = 1'b1;
    ok = returned.size() == 3 && returned[0].first && !returned[1].first && !returned[2].first
         && returned[0].data === header;
    result = ok ? {returned[2].data, returned[1].data} : 'x;
    frames++;
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] value);
    logic [31:0] ignored;
    bit ok;
    access(1'b1, address, value, ignored, ok);
    if (!ok) begin
      errors++;
      $display("%0.1f ns ring: write of %h to register %h not returned", $realtime, value, address);
    end
  endtask

  task automatic read(input bit [7:0] address, output logic [31:0] value);
    bit ok;
    access(1'b0, address, 32'h0, value, ok);
    if (!ok) begin
      errors++;
      $display("%0.1f ns ring: read of register %h not returned", $realtime, address);
    end
  endtask

endmodule
