package sram_fault_pkg;

  // Stuck-at fault on one macro instance, matched on its full path
  bit fault_enable = 0;
  string fault_path = "";
  int fault_row = -1;                // -1 for every row
  int fault_bit = 0;
  bit fault_value = 1;

  string macro_paths[$];

  function automatic void add_macro(string path);
    macro_paths.push_back(path);
  endfunction

  function automatic bit hits(string path, logic [7:0] row);
    if (!fault_enable || path != fault_path)
      return 0;
    return fault_row < 0 || fault_row == int'(row);
  endfunction

endpackage
