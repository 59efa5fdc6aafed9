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

  // BIST accesses of each model in order, as a running signature of address and write, kept over
  // the accesses below each macro size so that the table can be held to the banks
  localparam int MARCH_LIMITS = 3;
  localparam int MARCH_LIMIT [MARCH_LIMITS] = '{512, 1024, 2048};
  int     march_traces = 0;
  string  march_path [16];
  longint march_signature [16][MARCH_LIMITS];
  longint march_accesses [16][MARCH_LIMITS];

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

  function automatic int march_open(string path);
    march_path[march_traces] = path;
    for (int limit = 0; limit < MARCH_LIMITS; limit++) begin
      march_signature[march_traces][limit] = 0;
      march_accesses[march_traces][limit] = 0;
    end
    march_traces++;
    return march_traces - 1;
  endfunction

  function automatic void march_access(int trace, int address, bit write);
    for (int limit = 0; limit < MARCH_LIMITS; limit++)
      if (address < MARCH_LIMIT[limit]) begin
        march_signature[trace][limit] = march_signature[trace][limit] * 64'd1000003 + longint'(2 * address + int'(write)) + 1;
        march_accesses[trace][limit]++;
      end
  endfunction

  function automatic int march_limit_index(int words);
    for (int limit = 0; limit < MARCH_LIMITS; limit++)
      if (MARCH_LIMIT[limit] == words)
        return limit;
    return -1;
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
