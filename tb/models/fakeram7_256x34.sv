// Behavioural model of the 256x34 macro, with plain (not ORed) writes and planted cell faults

// Fault table, written by a testbench and read by every macro model. A model
// finds its own bank and macro in its instance path, so the table names them
// the same way in RTL and in netlists.
package fakeram7_fault_pkg;

  typedef enum int {
    STUCK_AT,          // the cell holds value
    TRANSITION,        // the cell cannot change to value
    COUPLING,          // the aggressor cell changing to trigger sets the cell to value
    READ_DESTRUCTIVE   // a read flips the cell and returns the flipped bit
  } fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int bank;
    int macro;
    int row;
    int bit_index;
    bit value;
    int aggressor_row;
    bit trigger;
  } fault_t;

  localparam int MAX_FAULTS = 16;

  fault_t faults [MAX_FAULTS];
  int fault_count = 0;
  bit [255:0] faulty_rows [32];

  function automatic void clear_faults();
    fault_count = 0;
    for (int k = 0; k < 32; k++) faulty_rows[k] = '0;
  endfunction

  // Rows that hold a faulty cell or an aggressor; every other access takes the plain path
  function automatic bit faulty_row(int bank, int macro, logic [7:0] row);
    if (fault_count == 0 || bank < 0 || bank > 7 || macro < 0 || macro > 3 || $isunknown(row)) return 1'b0;
    return faulty_rows[4 * bank + macro][row];
  endfunction

  function automatic void plant_fault(fault_kind_t kind, int bank, int macro, int row, int bit_index,
                                      bit value, int aggressor_row = -1, bit trigger = 1'b0);
    if (fault_count >= MAX_FAULTS || bank < 0 || bank > 7 || macro < 0 || macro > 3 || row < 0 || row > 255
        || bit_index < 0 || bit_index > 33 || (kind == COUPLING && (aggressor_row < 0 || aggressor_row > 255))) begin
      $error("fault not planted: bank %0d, macro %0d, row %0d, bit %0d, %0d faults already", bank, macro, row,
             bit_index, fault_count);
      return;
    end
    faults[fault_count] = '{kind, bank, macro, row, bit_index, value, aggressor_row, trigger};
    fault_count++;
    faulty_rows[4 * bank + macro][row] = 1'b1;
    if (kind == COUPLING) faulty_rows[4 * bank + macro][aggressor_row] = 1'b1;
  endfunction

  // Number after key in an instance path, such as 5 in "u_bank5" or 2 in
  // "\g_macro[2].u_sram"; -1 when the path has no such name
  function automatic int number_after(string path, string key);
    int value = -1;
    for (int k = 0; k + key.len() <= path.len(); k++) begin
      if (path.substr(k, k + key.len() - 1) == key) begin
        int d = k + key.len();
        int number = -1;
        while (d < path.len() && (path[d] == "[" || path[d] == "_")) d++;
        while (d < path.len() && path[d] >= "0" && path[d] <= "9") begin
          number = (number < 0 ? 0 : 10 * number) + int'(path[d] - "0");
          d++;
        end
        if (number >= 0) value = number;
      end
    end
    return value;
  endfunction

endpackage

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import fakeram7_fault_pkg::*;

  logic [33:0] mem [256];

  int bank = -1;
  int macro = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = number_after(path, "u_bank");
    macro = number_after(path, "g_macro");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (!faulty_row(bank, macro, addr_in)) begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end else begin
        access_with_faults();
      end
    end
  end

  // Faulty access
  // A write returns the old word as a read would, with stuck cells showing
  // their value. Coupling acts on the aggressor's stored change, after the
  // aggressor's own faults.
  task automatic access_with_faults();
    logic [33:0] old_word;
    logic [33:0] new_word;
    logic [33:0] read_word;
    int row;
    int index;

    row = int'(addr_in);
    old_word = mem[addr_in];
    new_word = wd_in;
    read_word = old_word;

    for (int n = 0; n < fault_count; n++) begin
      if (faults[n].bank == bank && faults[n].macro == macro && faults[n].row == row) begin
        index = faults[n].bit_index;
        case (faults[n].kind)
          STUCK_AT: begin
            new_word[index] = faults[n].value;
            read_word[index] = faults[n].value;
          end
          TRANSITION: begin
            if (old_word[index] === !faults[n].value && new_word[index] === faults[n].value)
              new_word[index] = old_word[index];
          end
          default: ;
        endcase
      end
    end

    if (we_in) begin
      mem[addr_in] <= new_word;
      for (int n = 0; n < fault_count; n++) begin
        if (faults[n].bank == bank && faults[n].macro == macro && faults[n].kind == COUPLING
            && faults[n].aggressor_row == row && faults[n].row != row) begin
          index = faults[n].bit_index;
          if (old_word[index] === !faults[n].trigger && new_word[index] === faults[n].trigger)
            mem[faults[n].row][index] <= faults[n].value;
        end
      end
    end else begin
      for (int n = 0; n < fault_count; n++) begin
        if (faults[n].bank == bank && faults[n].macro == macro && faults[n].row == row
            && faults[n].kind == READ_DESTRUCTIVE) begin
          index = faults[n].bit_index;
          read_word[index] = !old_word[index];
          mem[addr_in][index] <= !old_word[index];
        end
      end
    end

    rd_out <= read_word;
  endtask

endmodule
