// Address residue mod 9

module vmem_mod9 (
  input  logic [12:0] value,
  input  logic [8:0]  offset,
  output logic [8:0]  residue
);

  logic [4:0][8:0] digit_residue;
  logic [8:0]      low_residue;
  logic [8:0]      middle_residue;
  logic [8:0]      high_residue;

  // Add two one-hot residues
  function automatic logic [8:0] residue_add(input logic [8:0] a, input logic [8:0] b);
    for (int sum = 0; sum < 9; sum++) begin
      residue_add[sum] = 1'b0;
      for (int part = 0; part < 9; part++) begin
        residue_add[sum] = residue_add[sum] || (a[part] && b[(sum - part + 9) % 9]);
      end
    end
  endfunction

  // Decode the 3-bit digits
  // Digit weights are 1, 8, 64, 512 and 4096, which are 1, -1, 1, -1 and 1
  // mod 9.
  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      for (int sum = 0; sum < 9; sum++) begin
        if (digit % 2 == 0) begin
          digit_residue[digit][sum] = (int'(value[3*digit +: 3]) == sum);
        end else begin
          digit_residue[digit][sum] = (int'(value[3*digit +: 3]) == (9 - sum) % 9);
        end
      end
    end
    digit_residue[4] = value[12] ? {offset[7:0], offset[8]} : offset;
  end

  // Balanced tree of residue sums
  assign low_residue = residue_add(digit_residue[0], digit_residue[1]);
  assign middle_residue = residue_add(digit_residue[2], digit_residue[3]);
  assign high_residue = residue_add(low_residue, middle_residue);
  assign residue = residue_add(high_residue, digit_residue[4]);

endmodule
