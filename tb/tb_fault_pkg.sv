package tb_fault_pkg;

  // stuck bit seen by the memory models
  string fault_macro   = "";
  int    fault_address = -1;
  int    fault_bit     = 0;
  bit    fault_value   = 1'b0;
  int    fault_serial  = 0;

  // the models judge their pins only after the bench has applied a reset
  bit    checks_armed  = 1'b0;
  int    model_errors  = 0;

  // the bench's clk and core reset assertions, for the clock rule of the models
  bit    reference_clock = 1'b0;
  int    core_resets     = 0;

  // rises of A_BIST_EN, counted by every model
  int    select_rises    = 0;

  // words as the table model stores them
  logic [63:0] table_image [1024];

  // writes in function mode, counted by the models
  longint bank_writes      = 0;
  longint table_writes     = 0;
  int     bank_address_max = -1;

  function automatic void set_fault(string macro, int address, int bit_index, bit value);
    fault_macro   = macro;
    fault_address = address;
    fault_bit     = bit_index;
    fault_value   = value;
    fault_serial++;
  endfunction

  function automatic void clear_fault();
    fault_macro = "";
    fault_serial++;
  endfunction

  function automatic bit path_contains(string path, string name);
    int length = name.len();
    if (length == 0)
      return 1'b0;
    for (int i = 0; i + length <= path.len(); i++)
      if (path.substr(i, i + length - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
