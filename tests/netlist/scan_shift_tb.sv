`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 17;
  localparam int TCK_CHAIN   = 16;
  localparam int ALTERNATING = 32;
  localparam int MARKER      = 16;
  localparam int PATTERN     = ALTERNATING + MARKER;
  localparam int MAX_CYCLES  = 1200;

  // 20 MHz on both clocks, tck a quarter period behind clk
  localparam realtime HALF_PERIOD = 25ns;
  localparam realtime TCK_OFFSET  = 12.5ns;

  logic        clk     = 1'b0;
  logic        tck     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        trst_n  = 1'b0;
  logic [16:0] scan_in = '0;

  wire         in_ready;
  wire         out_valid;
  wire         out_start;
  wire  [9:0]  out_carrier;
  wire  [31:0] out_data;
  wire         tdo;
  wire         tdo_en;
  wire  [16:0] scan_out;

  `NETSIM_TOP dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_start    (1'b0),
    .in_type     (2'b00),
    .in_carrier  (10'd0),
    .in_data     (48'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_start   (out_start),
    .out_carrier (out_carrier),
    .out_data    (out_data),
    .tck         (tck),
    .tms         (1'b1),
    .tdi         (1'b0),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(TCK_OFFSET);
    forever #(HALF_PERIOD) tck = ~tck;
  end

  // chain figures from the netlist trace
  int length   [CHAINS];
  int falling  [CHAINS];
  int inverted [CHAINS];
  int delay    [CHAINS];
  int cycles;

  logic samples [CHAINS][MAX_CYCLES];
  bit   shifting = 1'b0;
  bit   clk_done = 1'b0;
  bit   tck_done = 1'b0;
  int   misses   = 0;

  function automatic logic stimulus(int chain, int cycle);
    logic [MARKER-1:0] marker;
    marker = {3'b111, 5'(chain), 3'b000, ~5'(chain)};
    if (cycle < ALTERNATING)
      return ~cycle[0];
    if (cycle < PATTERN)
      return marker[PATTERN - 1 - cycle];
    return 1'b0;
  endfunction

  task automatic drive(int first, int last, int cycle);
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = stimulus(chain, cycle);
  endtask

  task automatic sample(int first, int last, int cycle);
    for (int chain = first; chain <= last; chain++)
      samples[chain][cycle] = scan_out[chain];
  endtask

  // bits are driven just after a rising edge and read at the falling edge that follows
  initial begin : clk_domain
    wait (shifting);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1 drive(0, TCK_CHAIN - 1, cycle);
      @(negedge clk);
      sample(0, TCK_CHAIN - 1, cycle);
    end
    clk_done = 1'b1;
  end

  initial begin : tck_domain
    wait (shifting);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge tck);
      #1 drive(TCK_CHAIN, TCK_CHAIN, cycle);
      @(negedge tck);
      sample(TCK_CHAIN, TCK_CHAIN, cycle);
    end
    tck_done = 1'b1;
  end

  function automatic int arrival(int chain);
    for (int start = 0; start + PATTERN <= cycles; start++) begin
      bit found = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN && found; bit_index++)
        if (samples[chain][start + bit_index] !== (stimulus(chain, bit_index) ^ inverted[chain][0]))
          found = 1'b0;
      if (found)
        return start;
    end
    return -1;
  endfunction

  task automatic judge(int chain);
    int measured;
    int unknown = 0;
    int wrong   = 0;

    for (int cycle = delay[chain]; cycle < cycles; cycle++) begin
      logic expected;
      expected = stimulus(chain, cycle - delay[chain]) ^ inverted[chain][0];
      if ($isunknown(samples[chain][cycle]))
        unknown++;
      else if (samples[chain][cycle] !== expected)
        wrong++;
    end
    measured = arrival(chain);
    $display("chain %0d: %0d flops, pattern out after %0d cycles (expected %0d), %0d wrong, %0d unknown",
             chain, length[chain], measured, delay[chain], wrong, unknown);
    if (measured != delay[chain] || wrong != 0 || unknown != 0) begin
      $display("MISS chain %0d", chain);
      misses++;
    end
  endtask

  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("falling_%0d=%%d", chain), falling[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain]))
        $fatal(1, "SCAN FAIL: no length, falling count or inversion given for chain %0d", chain);

      // a bit driven after a rising edge is taken by a falling-edge head half a period later, so it arrives one cycle early
      delay[chain] = length[chain] - (falling[chain] > 0 ? 1 : 0);
      if (delay[chain] > longest)
        longest = delay[chain];
    end
    cycles = longest + PATTERN + 8;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL: a chain of %0d cycles is longer than the bench allows", longest);

    // both resets for 4 clk periods with the clocks running
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    repeat (2) @(posedge clk);

    shifting = 1'b1;
    wait (clk_done && tck_done);

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (misses != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", misses, CHAINS);
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "SCAN FAIL: time-out");
  end

endmodule
