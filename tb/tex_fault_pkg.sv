// Fault settings for the SRAM models
package tex_fault_pkg;

  localparam int MAX_FAULTS = 16;

  // Fault kinds
  localparam int FAULT_USED = -1;
  localparam int FAULT_STUCK0 = 0;
  localparam int FAULT_STUCK1 = 1;
  localparam int FAULT_FLIP = 2;
  localparam int FAULT_DEAD = 3;

  int fault_count = 0;
  int fault_bank [MAX_FAULTS];
  string fault_mem [MAX_FAULTS];
  int fault_row [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  int fault_kind [MAX_FAULTS];
  int fault_step [MAX_FAULTS];
  int fault_reads [MAX_FAULTS];

  function automatic bit path_has(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fault_here(string path, int k);
    if (k < 0 || k >= fault_count) begin
      return 1'b0;
    end
    if (!path_has(path, {"u_", fault_mem[k]})) begin
      return 1'b0;
    end
    if (fault_bank[k] >= 0) begin
      return path_has(path, $sformatf("u_bank%0d", fault_bank[k]));
    end
    return !path_has(path, "u_bank");
  endfunction

  // Appends an entry and returns its index, or -1 when the table is full.
  function automatic int add_fault(int bank, string mem, int row, int bit_index, int kind);
    if (fault_count >= MAX_FAULTS) begin
      return -1;
    end
    fault_bank[fault_count] = bank;
    fault_mem[fault_count] = mem;
    fault_row[fault_count] = row;
    fault_bit[fault_count] = bit_index;
    fault_kind[fault_count] = kind;
    fault_step[fault_count] = 0;
    fault_reads[fault_count] = 0;
    fault_count++;
    return fault_count - 1;
  endfunction

  // The same fault on rows first, first + step, first + 2 step and so on
  function automatic int add_fault_rows(int bank, string mem, int first, int step, int bit_index,
                                        int kind);
    int index;
    index = add_fault(bank, mem, first, bit_index, kind);
    if (index >= 0) begin
      fault_step[index] = step;
    end
    return index;
  endfunction

  // A flip that lets the given number of reads of its row pass first
  function automatic int add_late_flip(int bank, string mem, int row, int bit_index, int reads);
    int index;
    index = add_fault(bank, mem, row, bit_index, FAULT_FLIP);
    if (index >= 0) begin
      fault_reads[index] = reads;
    end
    return index;
  endfunction

  function automatic bit fault_on_row(int k, int row);
    if (fault_row[k] < 0) begin
      return 1'b1;
    end
    if (fault_step[k] <= 0) begin
      return fault_row[k] == row;
    end
    return row >= fault_row[k] && (row - fault_row[k]) % fault_step[k] == 0;
  endfunction

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  // Applies every active entry of the SRAM at path to one row read out of it.
  // The low width bits of data are the row. A flip is spent by the read that
  // it changes.
  function automatic logic [255:0] read_faults(string path, int row, int width, logic [255:0] data);
    logic [255:0] word_mask;
    logic [255:0] bit_mask;
    logic [255:0] result;
    word_mask = (width >= 256) ? '1 : ((256'd1 << width) - 256'd1);
    result = data;
    for (int k = 0; k < fault_count; k++) begin
      if (fault_kind[k] != FAULT_USED && fault_on_row(k, row) && fault_here(path, k)) begin
        bit_mask = (fault_bit[k] < 0) ? word_mask : ((256'd1 << fault_bit[k]) & word_mask);
        case (fault_kind[k])
          FAULT_STUCK0: result = result & ~bit_mask;
          FAULT_STUCK1: result = result | bit_mask;
          FAULT_FLIP: begin
            if (fault_reads[k] > 0) begin
              fault_reads[k]--;
            end else begin
              result = result ^ bit_mask;
              fault_kind[k] = FAULT_USED;
            end
          end
          FAULT_DEAD: result = '0;
          default: ;
        endcase
      end
    end
    return result;
  endfunction

endpackage
