// Testbench hooks into the SRAM models

package vmem_tb_fault_pkg;

  localparam int MACRO_COUNT = 11;
  localparam int FAULT_SLOTS = 4;

  // Stuck-at faults on the read path of one macro port
  bit fault_on    [FAULT_SLOTS];
  int fault_macro [FAULT_SLOTS];
  int fault_port  [FAULT_SLOTS];
  int fault_row   [FAULT_SLOTS];
  int fault_bit   [FAULT_SLOTS];
  bit fault_value [FAULT_SLOTS];

  // Observations made by the models. The FIFO macros count functional
  // accesses on port B only.
  longint unsigned write_count [MACRO_COUNT];
  longint unsigned read_count  [MACRO_COUNT];
  bit              bist_enabled [MACRO_COUNT][2];
  longint unsigned bist_accesses [MACRO_COUNT][2];
  longint unsigned bist_entries [MACRO_COUNT][2];
  int              models_found;

  // Armed by the bench once reset has acted on the SRAM pins
  bit check_pins = 1'b0;

  // Period of the clock at each macro port, set by the bench before it arms
  // the checks. The macro clocks are gated, so the models cannot measure it.
  realtime port_period [MACRO_COUNT][2];

  function automatic void clear_faults();
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_on[slot] = 1'b0;
    end
  endfunction

  function automatic void add_fault(int macro, int port, int row, int bit_index, bit value);
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (!fault_on[slot]) begin
        fault_on[slot] = 1'b1;
        fault_macro[slot] = macro;
        fault_port[slot] = port;
        fault_row[slot] = row;
        fault_bit[slot] = bit_index;
        fault_value[slot] = value;
        return;
      end
    end
    $error("fault table full");
  endfunction

  function automatic logic [63:0] apply_faults(int macro, int port, int row, logic [63:0] data);
    logic [63:0] result = data;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (fault_on[slot] && fault_macro[slot] == macro && fault_port[slot] == port
          && fault_row[slot] == row) begin
        result[fault_bit[slot]] = fault_value[slot];
      end
    end
    return result;
  endfunction

  // Find the macro index in an instance path. A flattened netlist may escape
  // or rename the generate scope, so g_bank[3], \g_bank[3] and g_bank_3_
  // must all give bank 3.
  function automatic bit is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

  function automatic bit is_separator(byte character);
    return character == "[" || character == "_" || character == "\\";
  endfunction

  function automatic int macro_index(string path);
    int length = path.len();
    for (int i = 0; i + 8 <= length; i++) begin
      if (path.substr(i, i + 7) == "sram_low") return 9;
      if (i + 9 <= length && path.substr(i, i + 8) == "sram_high") return 10;
    end
    for (int i = 0; i + 4 < length; i++) begin
      if (path.substr(i, i + 3) == "bank") begin
        int j = i + 4;
        int skipped = 0;
        while (j < length && skipped < 3 && is_separator(path.getc(j))) begin
          j++;
          skipped++;
        end
        if (skipped > 0 && j < length && is_digit(path.getc(j))) begin
          int value = 0;
          while (j < length && is_digit(path.getc(j))) begin
            value = value * 10 + (path.getc(j) - "0");
            j++;
          end
          return value;
        end
      end
    end
    return -1;
  endfunction

endpackage
