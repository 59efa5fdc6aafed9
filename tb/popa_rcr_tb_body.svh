  // mbist register and march length
  localparam int MARCH_CYCLES = 10 * MARCH_WORDS * MARCH_PHASES;
  localparam int TABLE_FLAG = 12;
  localparam int BANK_MACROS = SPLIT_BANKS ? 2 * BANKS : BANKS;
  typedef logic [MBIST_LENGTH - 1:0] mbist_register_t;
  typedef logic [MBIST_FLAGS - 1:0] mbist_fails_t;
  localparam mbist_register_t MBIST_IDLE = '0;
  localparam mbist_register_t MBIST_REQUESTED = 1;
  localparam mbist_register_t MBIST_FINISHED = 3;

  // clocks
  real period_ns = CLOCK_PERIOD_NS;
  real tck_period_ns = 100.0;
  logic clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      tb_fault_pkg::reference_clock = clk;
    end
  end

  // tck starts at an offset that keeps its edges off the clk edges
  initial begin
    #(41.3);
    forever #(tck_period_ns / 2.0) tck = ~tck;
  end

  // ports
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_start = 1'b0;
  logic [1:0]  in_type = 2'd0;
  logic [9:0]  in_carrier = 10'd0;
  logic [47:0] in_data = 48'd0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_start;
  logic [9:0]  out_carrier;
  logic [31:0] out_data;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // run state
  string  test_name = "traffic";
  int     seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = TIME_SCALE * 400000;
  int     error_count = 0;
  bit     armed = 1'b0;
  int     reset_edges = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR: cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  // reference model
  popa_rcr_model model = new(CARRIERS, PAIRS, TABLE_WORDS);

  // ingress driver
  ingress_source source = new(1, CARRIERS);
  int    gap_left = -1;
  int    random_gap_percent = 0;
  int    random_gap_max = 3;
  int    retract_percent = 0;
  bit    ingress_paused = 1'b0;

  // egress driver
  int    out_ready_percent = 100;
  int    stall_remaining = 0;
  bit    stall_armed = 1'b0;
  int    stall_beat = 0;
  int    stall_length = 300;
  int    stalls_done = 0;

  // reference parser
  typedef enum int {PARSE_IDLE, PARSE_TILE, PARSE_DISCARD} parse_state_t;
  parse_state_t parse_state = PARSE_IDLE;
  tile_t        tile_beats;
  int           tile_count = 0;
  int           tile_carrier = 0;
  bit           tile_last = 1'b0;
  int           tile_serial = 0;
  bit           fill_pending = 1'b0;
  logic [4:0]   status_expected = '0;

  // shadow of the repeat counters, for the stall triggers
  bit shadow_configured [CARRIERS];
  int shadow_repeats [CARRIERS];
  int shadow_index [CARRIERS];

  // scoreboard
  typedef struct {
    logic [31:0] data;
    logic        start;
    logic [9:0]  carrier;
    longint      cycle;
    int          tile;
    int          beat;
  } out_beat_t;

  out_beat_t expected_queue [$];
  out_beat_t actual_queue [$];
  longint    beats_compared = 0;
  longint    beats_accepted = 0;
  longint    beats_dropped = 0;
  longint    tiles_seen = 0;
  longint    tiles_closed = 0;
  bit        symbol_check [CARRIERS];
  symbols_t  symbol_reference [CARRIERS];
  real       symbol_tolerance_degrees = 5.0;
  real       symbol_magnitude = 60.3;
  real       worst_angle_error = 0.0;
  real       worst_magnitude_error = 0.0;
  longint    symbols_checked = 0;

  // monitor figures
  int     max_tile_period = 0;
  int     tile_periods = 0;
  longint last_tile_start = -1;
  bit     period_clean = 1'b0;
  bit     gap_open = 1'b0;
  longint gap_start = 0;
  int     max_pilot_gap = 0;
  int     pilot_gaps = 0;
  longint words_started = 0;
  longint beats_out = 0;
  int     peak_backlog = 0;
  int     backlog_limit = 40;

  // reset and clear tracking
  longint edges_since_release = 0;
  bit     waiting_ready = 1'b0;
  int     ready_window_max = CLEAR_CYCLES + 8;
  int     last_ready_delay = 0;
  int     low_stretch = 0;
  int     last_low_stretch = 0;
  int     max_low_stretch = 0;
  bit     mbist_clear_possible = 1'b0;
  int     mbist_clears = 0;
  bit     out_hold_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_start;
  logic [9:0]  held_carrier;
  bit     out_seen_since_reset = 1'b0;
  bit     ready_seen_since_reset = 1'b0;
  bit     data_taken_last = 1'b0;

  // tap driver
  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] current_ir = IR_IDCODE;
  event       update_dr_event;

  initial
    foreach (shadow_configured[carrier]) begin
      shadow_configured[carrier] = 1'b0;
      shadow_repeats[carrier] = 1;
      shadow_index[carrier] = 0;
      symbol_check[carrier] = 1'b0;
    end

  // stimulus

  function automatic void push_beat(logic start, logic [1:0] kind, logic [9:0] carrier, logic [47:0] data, int gap = 0);
    source.push_beat(start, kind, carrier, data, gap);
  endfunction

  function automatic void push_config(int carrier, int repeats, int frequency = 0, int gap = 0);
    source.push_config(carrier, repeats, frequency, gap);
  endfunction

  // reference parser

  function automatic void shadow_clear();
    foreach (shadow_configured[carrier]) begin
      shadow_configured[carrier] = 1'b0;
      shadow_index[carrier] = 0;
    end
  endfunction

  function automatic void check_symbols(int carrier, int beat, logic [31:0] data);
    int n;
    int subcarrier;
    real error;
    real magnitude;
    n = beat / 6;
    for (int half = 0; half < 2; half++) begin
      subcarrier = 2 * (beat % 6) + half;
      error = wrap_degrees(re_degrees(data[16 * half +: 16]) - qpsk_degrees(symbol_reference[carrier][n][subcarrier]));
      magnitude = re_magnitude(data[16 * half +: 16]) / symbol_magnitude - 1.0;
      if (error < 0.0)
        error = -error;
      if (magnitude < 0.0)
        magnitude = -magnitude;
      if (error > worst_angle_error)
        worst_angle_error = error;
      if (magnitude > worst_magnitude_error)
        worst_magnitude_error = magnitude;
      symbols_checked++;
      if (error > symbol_tolerance_degrees)
        fail($sformatf("carrier %0d symbol %0d subcarrier %0d: RE %04h is %.1f degrees off the sent symbol", carrier, n, subcarrier, data[16 * half +: 16], error));
      if (magnitude > 0.15)
        fail($sformatf("carrier %0d symbol %0d subcarrier %0d: RE %04h has magnitude %.1f, not about %.1f", carrier, n, subcarrier, data[16 * half +: 16], re_magnitude(data[16 * half +: 16]), symbol_magnitude));
    end
  endfunction

  function automatic void compare_outputs();
    out_beat_t expected;
    out_beat_t actual;
    while (expected_queue.size() > 0 && actual_queue.size() > 0) begin
      expected = expected_queue.pop_front();
      actual = actual_queue.pop_front();
      if (actual.data !== expected.data || actual.start !== expected.start || actual.carrier !== expected.carrier)
        fail($sformatf("output beat taken at cycle %0d: carrier %0d start %0d data %08h, expected carrier %0d start %0d data %08h (tile %0d, data beat %0d)",
                       actual.cycle, actual.carrier, actual.start, actual.data, expected.carrier, expected.start, expected.data, expected.tile, expected.beat));
      else
        beats_compared++;
      if (symbol_check[expected.carrier])
        check_symbols(expected.carrier, expected.beat, actual.data);
    end
    if (actual_queue.size() > 0 && parse_state != PARSE_TILE) begin
      actual = actual_queue.pop_front();
      fail($sformatf("output beat taken at cycle %0d (carrier %0d start %0d data %08h) belongs to no last-repeat tile", actual.cycle, actual.carrier, actual.start, actual.data));
    end
  endfunction

  function automatic void close_tile();
    logic [31:0] result [72];
    bit unconfigured;
    bit last;
    out_beat_t expected;
    for (int beat = tile_count; beat < 84; beat++)
      tile_beats[beat] = '0;
    last = model.process_tile(tile_carrier, tile_beats, result, unconfigured);
    if (unconfigured)
      status_expected[UNCONFIGURED] = 1'b1;
    if (last != tile_last)
      fail($sformatf("bench shadow and model disagree on the last repeat of carrier %0d", tile_carrier));
    if (last && !unconfigured)
      for (int beat = 0; beat < 72; beat++) begin
        expected.data = result[beat];
        expected.start = (beat == 0);
        expected.carrier = 10'(tile_carrier);
        expected.cycle = cycle;
        expected.tile = tile_serial;
        expected.beat = beat;
        expected_queue.push_back(expected);
      end
    tiles_closed++;
    parse_state = PARSE_IDLE;
    compare_outputs();
  endfunction

  function automatic void apply_table_clear();
    model.clear_table();
    model.clear_banks();
    shadow_clear();
  endfunction

  // With one lane a data beat takes two cycles, so in_ready may also be low in the cycle after
  // each accepted data beat.
  function automatic bit ready_required(int count);
    if (count >= 13 && count % 2 == 1 && LANES == 1 && data_taken_last)
      return 1'b0;
    return (count >= 1 && count <= 11) || (count >= 13 && count % 2 == 1);
  endfunction

  function automatic void accept_beat(logic start, logic [1:0] kind, logic [9:0] carrier, logic [47:0] data);
    bit cut;
    cut = 1'b0;
    fill_pending = 1'b0;
    beats_accepted++;

    // a table clear after a memory test shows as a long stall
    if (mbist_clear_possible && low_stretch >= 1000) begin
      if (parse_state == PARSE_TILE)
        fail($sformatf("in_ready was low for %0d cycles inside a tile of carrier %0d at beat %0d", low_stretch, tile_carrier, tile_count));
      apply_table_clear();
      mbist_clears++;
      note($sformatf("table clear after a memory test (in_ready low for %0d cycles)", low_stretch));
    end

    if (!start) begin
      case (parse_state)
        PARSE_TILE: begin
          tile_beats[tile_count] = data;
          if (tile_count == 11) begin
            gap_open = 1'b1;
            gap_start = cycle;
          end
          if (tile_last && tile_count >= 12 && tile_count % 2 == 0)
            words_started++;
          if (stall_armed && tile_last && tile_count == stall_beat) begin
            stall_remaining = stall_length;
            stall_armed = 1'b0;
            stalls_done++;
          end
          tile_count++;
          if (tile_count == 84)
            close_tile();
        end
        PARSE_DISCARD: ;
        default: begin
          status_expected[EXTRA_BEAT] = 1'b1;
          period_clean = 1'b0;
        end
      endcase
      return;
    end

    // cut tile
    if (parse_state == PARSE_TILE) begin
      status_expected[CUT_TILE] = 1'b1;
      close_tile();
      cut = 1'b1;
      fill_pending = 1'b1;
      period_clean = 1'b0;
    end

    if (kind >= 2) begin
      status_expected[BAD_TYPE] = 1'b1;
      parse_state = PARSE_DISCARD;
      period_clean = 1'b0;
    end else if (carrier >= CARRIERS) begin
      status_expected[BAD_CARRIER] = 1'b1;
      parse_state = PARSE_DISCARD;
      period_clean = 1'b0;
    end else if (kind == 1) begin
      model.configure(int'(carrier), data);
      shadow_configured[carrier] = 1'b1;
      shadow_repeats[carrier] = int'(data[25:24]) + 1;
      shadow_index[carrier] = 0;
      parse_state = PARSE_IDLE;
      period_clean = 1'b0;
    end else begin
      if (last_tile_start >= 0 && period_clean && !cut) begin
        tile_periods++;
        if (int'(cycle - last_tile_start) > max_tile_period)
          max_tile_period = int'(cycle - last_tile_start);
      end
      last_tile_start = cycle;
      period_clean = !cut;
      parse_state = PARSE_TILE;
      tile_count = 1;
      tile_beats[0] = data;
      tile_carrier = int'(carrier);
      tile_serial++;
      tiles_seen++;
      tile_last = shadow_configured[carrier] && shadow_index[carrier] == shadow_repeats[carrier] - 1;
      if (shadow_configured[carrier])
        shadow_index[carrier] = (shadow_index[carrier] + 1) % shadow_repeats[carrier];
      if (stall_armed && tile_last && stall_beat == 0) begin
        stall_remaining = stall_length;
        stall_armed = 1'b0;
        stalls_done++;
      end
    end
  endfunction

  // Called at the assertion of rst_n. The tile in progress is closed with zeros only to check the
  // beats that it already sent, and every beat not yet taken is dropped with the FIFO.
  function automatic void core_reset_flush();
    if (parse_state == PARSE_TILE)
      close_tile();
    compare_outputs();
    while (actual_queue.size() > 0) begin
      fail($sformatf("output beat at cycle %0d has no reference at reset", actual_queue[0].cycle));
      void'(actual_queue.pop_front());
    end
    beats_dropped += expected_queue.size();
    expected_queue.delete();
    apply_table_clear();
    parse_state = PARSE_IDLE;
    fill_pending = 1'b0;
    gap_open = 1'b0;
    period_clean = 1'b0;
    status_expected = '0;
    out_hold_valid = 1'b0;
    words_started = 0;
    beats_out = 0;
    stall_remaining = 0;
  endfunction

  // monitor

  function automatic void sample_edge();
    int backlog;
    bit data_taken;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 4) begin
        armed = 1'b1;
        tb_fault_pkg::checks_armed = 1'b1;
      end
    end
    if (!armed)
      return;

    if ($isunknown({in_ready, out_valid}))
      fail($sformatf("in_ready %b out_valid %b unknown", in_ready, out_valid));

    if (!rst_n) begin
      if (in_ready)
        fail("in_ready high while rst_n is low");
      if (out_valid)
        fail("out_valid high while rst_n is low");
      out_hold_valid = 1'b0;
      low_stretch = 0;
      data_taken_last = 1'b0;
      return;
    end

    // release and table clear
    edges_since_release++;
    if (waiting_ready && in_ready) begin
      last_ready_delay = int'(edges_since_release);
      if (edges_since_release < CLEAR_CYCLES || edges_since_release > ready_window_max)
        fail($sformatf("in_ready rose %0d cycles after rst_n rose, outside %0d to %0d", edges_since_release, CLEAR_CYCLES, ready_window_max));
      waiting_ready = 1'b0;
    end
    if (in_ready)
      ready_seen_since_reset = 1'b1;
    if (out_valid)
      out_seen_since_reset = 1'b1;

    // tile period only counts while tiles are offered back to back and the egress takes everything
    if (!in_valid || !out_ready || mbist_clear_possible)
      period_clean = 1'b0;

    // pilot-to-data gap
    if (gap_open && in_ready) begin
      pilot_gaps++;
      if (int'(cycle - gap_start) > max_pilot_gap)
        max_pilot_gap = int'(cycle - gap_start);
      if (cycle - gap_start != PILOT_GAP_CYCLES)
        fail($sformatf("pilot-to-data gap of carrier %0d is %0d cycles", tile_carrier, cycle - gap_start));
      gap_open = 1'b0;
    end

    // in_ready may fall only before a tile and on the first beat of a data word
    if (parse_state == PARSE_TILE && !fill_pending && ready_required(tile_count) && !in_ready)
      fail($sformatf("in_ready low while tile of carrier %0d waits for beat %0d", tile_carrier, tile_count));

    data_taken = in_valid && in_ready && !in_start && parse_state == PARSE_TILE && tile_count >= 12;
    if (LANES == 1 && data_taken && data_taken_last)
      fail($sformatf("data beats %0d and %0d of carrier %0d accepted in consecutive cycles at one lane", tile_count - 1, tile_count, tile_carrier));
    data_taken_last = data_taken;
    if (in_valid && in_ready)
      accept_beat(in_start, in_type, in_carrier, in_data);

    if (in_ready) begin
      if (low_stretch > 0)
        last_low_stretch = low_stretch;
      low_stretch = 0;
    end else begin
      low_stretch++;
      if (low_stretch > max_low_stretch)
        max_low_stretch = low_stretch;
    end

    // egress
    if (out_hold_valid) begin
      if (!out_valid)
        fail("out_valid fell before its beat was taken");
      else if (out_data !== held_data || out_start !== held_start || out_carrier !== held_carrier)
        fail($sformatf("output beat changed before it was taken: %08h start %0d carrier %0d, was %08h start %0d carrier %0d",
                       out_data, out_start, out_carrier, held_data, held_start, held_carrier));
    end
    out_hold_valid = out_valid && !out_ready;
    held_data = out_data;
    held_start = out_start;
    held_carrier = out_carrier;
    if (out_valid && out_ready) begin
      out_beat_t actual;
      actual.data = out_data;
      actual.start = out_start;
      actual.carrier = out_carrier;
      actual.cycle = cycle;
      actual.tile = 0;
      actual.beat = 0;
      actual_queue.push_back(actual);
      beats_out++;
      compare_outputs();
    end

    backlog = int'(2 * words_started - beats_out);
    if (backlog > peak_backlog)
      peak_backlog = backlog;
    if (backlog > backlog_limit)
      fail($sformatf("%0d beats accepted for the egress and not yet taken", backlog));
  endfunction

  always @(posedge clk) begin
    cycle++;
    sample_edge();

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    // egress drive
    if (stall_remaining > 0) begin
      stall_remaining--;
      out_ready <= 1'b0;
    end else if (out_ready_percent >= 100) begin
      out_ready <= 1'b1;
    end else begin
      out_ready <= ($urandom_range(99) < out_ready_percent);
    end

    // ingress drive
    if (in_valid && in_ready) begin
      void'(source.queue.pop_front());
      gap_left = -1;
    end
    if (source.queue.size() == 0 || ingress_paused) begin
      in_valid <= 1'b0;
      in_start <= 1'($urandom);
      in_type <= 2'($urandom);
      in_carrier <= 10'($urandom);
      in_data <= {$urandom, $urandom};
    end else begin
      if (gap_left < 0) begin
        gap_left = source.queue[0].gap;
        if (random_gap_percent > 0 && $urandom_range(99) < random_gap_percent)
          gap_left += $urandom_range(random_gap_max, 1);
      end
      if (gap_left == 0 && in_valid && retract_percent > 0 && $urandom_range(99) < retract_percent)
        gap_left = 1;
      if (gap_left > 0) begin
        gap_left--;
        in_valid <= 1'b0;
        in_start <= 1'($urandom);
        in_type <= 2'($urandom);
        in_carrier <= 10'($urandom);
        in_data <= {$urandom, $urandom};
      end else begin
        in_valid <= 1'b1;
        in_start <= source.queue[0].start;
        in_type <= source.queue[0].kind;
        in_carrier <= source.queue[0].carrier;
        in_data <= source.queue[0].data;
      end
    end
  end

  // both ports fall at once with rst_n
  always @(negedge rst_n) begin
    tb_fault_pkg::core_resets++;
    if (armed) begin
      #0.001;
      if (in_ready !== 1'b0)
        fail("in_ready did not fall with rst_n");
      if (out_valid !== 1'b0)
        fail("out_valid did not fall with rst_n");
      core_reset_flush();
    end
    out_seen_since_reset = 1'b0;
    ready_seen_since_reset = 1'b0;
  end

  always @(posedge rst_n) begin
    edges_since_release = 0;
    waiting_ready = 1'b1;
  end

  always @(negedge trst_n) begin
    tap_state = TEST_LOGIC_RESET;
    current_ir = IR_IDCODE;
    #0.001;
    if (armed && tdo_en !== 1'b0)
      fail("tdo_en high while trst_n is low");
  end

  // test helpers

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // resets start 2 ns after an edge, so that a pulse of n periods covers exactly n rising edges
  task automatic pulse_core_reset(int periods = 4);
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    #(periods * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(int periods = 4);
    @(posedge clk);
    #2.0;
    trst_n = 1'b0;
    #(periods * period_ns);
    trst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(int periods = 4);
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(periods * period_ns);
    rst_n = 1'b1;
    trst_n = 1'b1;
  endtask

  task automatic wait_ready(int timeout = 2000);
    int count;
    count = 0;
    while (!(in_ready === 1'b1) && count < timeout) begin
      @(posedge clk);
      count++;
    end
    if (count >= timeout)
      fail($sformatf("in_ready still low after %0d cycles", timeout));
  endtask

  // until every offered beat is taken and every expected beat is out
  task automatic drain(int timeout = 20000);
    int count;
    count = 0;
    timeout *= TIME_SCALE;
    while ((source.queue.size() > 0 || parse_state == PARSE_TILE || expected_queue.size() > 0 || actual_queue.size() > 0) && count < timeout) begin
      @(posedge clk);
      count++;
    end
    if (count >= timeout)
      fail($sformatf("drain timed out: %0d beats not taken, parser at beat %0d of carrier %0d, %0d beats expected, %0d unmatched",
                     source.queue.size(), tile_count, tile_carrier, expected_queue.size(), actual_queue.size()));
    clocks(20);
  endtask

  task automatic wait_queue_below(int beats, int timeout = 100000);
    int count;
    count = 0;
    while (source.queue.size() > beats && count < timeout) begin
      @(posedge clk);
      count++;
    end
    if (count >= timeout)
      fail($sformatf("ingress stalled with %0d beats waiting", source.queue.size()));
  endtask

  // tap driver

  // Every scan runs in one server process, because the simulator expands each call of a task with
  // delays in place and a bench with a hundred inline scans takes far too long to compile.
  typedef enum int {TAP_STEP, TAP_RESET, TAP_SHIFT, TAP_IR, TAP_DR} tap_operation_t;
  tap_operation_t tap_operation = TAP_STEP;
  logic           tap_tms_argument = 1'b0;
  logic [3:0]     tap_code_argument = '0;
  int             tap_length_argument = 0;
  logic [63:0]    tap_data_argument = '0;
  logic [63:0]    tap_result = '0;
  int             tap_requests = 0;
  int             tap_served = 0;

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    if (tap_state == UPDATE_DR)
      -> update_dr_event;
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (trst_n === 1'b1) begin
      if (tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("tdo_en %b in tap state %s", tdo_en, tap_state.name()));
      tap_state = tap_next(tap_state, tms_value);
    end
  endtask

  task automatic tap_serve_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  task automatic tap_serve_reset();
    logic unused;
    for (int i = 0; i < 6; i++)
      tap_clock(i < 5, 1'b0, unused);
    if (tap_state != RUN_TEST_IDLE)
      fail("tap driver lost its state");
  endtask

  // IR and DR scans start and end in Run-Test/Idle
  task automatic tap_serve_scan(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    if (tap_state != RUN_TEST_IDLE)
      tap_serve_reset();
    for (int i = 0; i < (instruction ? 4 : 3); i++)
      tap_clock(instruction ? (i < 2) : (i < 1), 1'b0, unused);
    tap_serve_shift(length, data_in, data_out);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  initial
    forever begin
      wait (tap_served != tap_requests);
      case (tap_operation)
        TAP_STEP: begin
          tap_clock(tap_tms_argument, tap_data_argument[0], tap_result[0]);
        end
        TAP_RESET:
          tap_serve_reset();
        TAP_SHIFT:
          tap_serve_shift(tap_length_argument, tap_data_argument, tap_result);
        TAP_IR:
          tap_serve_scan(1'b1, 4, 64'(tap_code_argument), tap_result);
        default:
          tap_serve_scan(1'b0, tap_length_argument, tap_data_argument, tap_result);
      endcase
      tap_served++;
    end

  task automatic tap_call(input tap_operation_t operation, input logic tms_value, input logic [3:0] code, input int length,
                          input logic [63:0] data_in, output logic [63:0] data_out);
    tap_operation = operation;
    tap_tms_argument = tms_value;
    tap_code_argument = code;
    tap_length_argument = length;
    tap_data_argument = data_in;
    tap_requests++;
    wait (tap_served == tap_requests);
    data_out = tap_result;
  endtask

  task automatic tap_clock_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    logic [63:0] result;
    tap_call(TAP_STEP, tms_value, 4'h0, 1, 64'(tdi_value), result);
    tdo_value = result[0];
  endtask

  task automatic tap_logic_reset();
    logic [63:0] unused;
    tap_call(TAP_RESET, 1'b1, 4'h0, 0, 64'h0, unused);
    current_ir = IR_IDCODE;
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_call(TAP_SHIFT, 1'b0, 4'h0, length, data_in, data_out);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_call(TAP_IR, 1'b0, code, 4, 64'h0, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b", captured[3:0]));
    current_ir = code;
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_call(TAP_DR, 1'b0, 4'h0, length, data_in, data_out);
  endtask

  task automatic idcode_check(string where);
    logic [63:0] value;
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %08h", where, value[31:0]));
  endtask

  task automatic status_read(output logic [7:0] flags);
    logic [63:0] value;
    if (current_ir != IR_STATUS)
      tap_ir(IR_STATUS);
    tap_dr(8, 64'h0, value);
    flags = value[7:0];
  endtask

  // flags need three tck periods to cross, so the capture waits for a quiet ingress
  task automatic status_check(string where);
    logic [7:0] flags;
    clocks(40);
    status_read(flags);
    if (flags !== {3'b000, status_expected})
      fail($sformatf("%s: STATUS read %08b, expected %08b", where, flags, {3'b000, status_expected}));
    else
      note($sformatf("%s: STATUS %08b", where, flags));
  endtask

  task automatic mbist_access(input bit request, output mbist_register_t value);
    logic [63:0] shifted;
    if (current_ir != IR_MBIST)
      tap_ir(IR_MBIST);
    tap_dr(MBIST_LENGTH, 64'(request), shifted);
    value = shifted[MBIST_LENGTH - 1:0];
  endtask

  task automatic mbist_wait_done(string where, int timeout_cycles, output mbist_register_t value);
    longint start;
    start = cycle;
    mbist_access(1'b1, value);
    while (!value[MBIST_DONE] && cycle - start < timeout_cycles) begin
      clocks(1500);
      mbist_access(1'b1, value);
    end
    if (!value[MBIST_DONE])
      fail($sformatf("%s: no MBIST done after %0d cycles (register %h)", where, timeout_cycles, value));
  endtask

  function automatic void mbist_expect(string where, mbist_register_t value, mbist_fails_t fails);
    mbist_register_t expected;
    expected = {1'b0, fails, 1'b1, 1'b1};
    if (value !== expected)
      fail($sformatf("%s: MBIST register %h, expected %h", where, value, expected));
    else
      note($sformatf("%s: MBIST register %h", where, value));
  endfunction

  // instance scope of a bank's macros, for the fault hook
  function automatic string bank_scope(int bank);
    return $sformatf("%s[%0d]", BANK_SCOPE, bank);
  endfunction

  // fail flag of the macro that holds a word of a bank, and of the table
  function automatic mbist_fails_t bank_flag(int bank, int address);
    if (SPLIT_BANKS && address >= tb_fault_pkg::HALF_WORDS)
      return mbist_fails_t'(1) << (TABLE_FLAG + 1 + bank);
    return mbist_fails_t'(1) << bank;
  endfunction

  function automatic mbist_fails_t table_flag();
    return mbist_fails_t'(1) << TABLE_FLAG;
  endfunction

  // Waits for the first BIST access of the high halves in the present run, then the cycles given,
  // so that a reset lands in phase 1.
  task automatic wait_phase_one(string where, int cycles_after);
    int accesses;
    longint start;
    accesses = tb_fault_pkg::phase_accesses[1];
    start = cycle;
    while (tb_fault_pkg::phase_accesses[1] == accesses && cycle - start < 2 * MARCH_CYCLES)
      @(posedge clk);
    if (tb_fault_pkg::phase_accesses[1] == accesses)
      fail($sformatf("%s: no BIST access of phase 1 within %0d cycles", where, 2 * MARCH_CYCLES));
    else
      note($sformatf("%s: phase 1 began %0d cycles after the wait", where, cycle - start));
    clocks(cycles_after);
    if (in_ready !== 1'b0)
      fail($sformatf("%s: in_ready high, the run ended before the reset", where));
  endtask

  // common sequences

  task automatic start_up();
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    clocks(10);
    #2.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    wait_ready(CLEAR_CYCLES + 100);
    clear_check("table after the first clear");
    tap_logic_reset();
  endtask

  // every word of the table macro is zero once in_ready has risen
  function automatic void clear_check(string where);
    int left;
    left = 0;
    for (int address = 0; address < TABLE_WORDS; address++)
      if (tb_fault_pkg::table_image[address] !== 64'h0)
        left++;
    if (left > 0)
      fail($sformatf("%s: %0d of %0d words not cleared", where, left, TABLE_WORDS));
  endfunction

  function automatic void configure_list(int carriers [], int repeats [], int gap = 0);
    foreach (carriers[i])
      push_config(carriers[i], repeats[i % repeats.size()], 0, gap);
  endfunction

  // clean back-to-back tiles at R = 1, for the tile period
  task automatic warm_up(int carrier);
    push_config(carrier, 1);
    for (int i = 0; i < 4; i++)
      source.push_random_tile(carrier, 0);
    drain();
  endtask

  // traffic

  task automatic wait_tile_beat(int beat, bit last_only, int timeout = 20000);
    longint start;
    start = cycle;
    while (!(parse_state == PARSE_TILE && tile_count == beat && (tile_last || !last_only)) && cycle - start < timeout)
      @(posedge clk);
    if (cycle - start >= timeout)
      fail($sformatf("no tile reached beat %0d", beat));
  endtask

  function automatic void push_round(int carriers [], int round);
    int style;
    foreach (carriers[i]) begin
      style = (round * 7 + i) % 11;
      style = (style < 7) ? 0 : (style < 9) ? 1 : (style < 10) ? 2 : 3;
      source.push_random_tile(carriers[i], style);
    end
  endfunction

  task automatic test_traffic();
    int carriers [] = '{0, 1, PAIRS - 1, PAIRS, PAIRS + 1, 2 * PAIRS - 1, 2 * PAIRS, 2 * PAIRS + 1, 100, 317, 318,
                        CARRIERS - 7, CARRIERS - 6, CARRIERS - 5, CARRIERS - 4, CARRIERS - 3, CARRIERS - 2, CARRIERS - 1};
    int repeats [] = '{1, 2, 3, 4};
    tile_t zeros;
    watchdog_cycles = TIME_SCALE * 250000;
    warm_up(2);

    configure_list(carriers, repeats);
    for (int round = 0; round < 12; round++) begin
      random_gap_percent = (round % 4 == 1) ? 15 : 0;
      retract_percent = (round % 4 == 2) ? 5 : 0;
      out_ready_percent = (round % 4 == 3) ? 55 : (round % 4 == 2) ? 90 : 100;
      push_round(carriers, round);

      // same carrier back to back, two repeats of the third-highest carrier (R = 4) and two whole
      // groups of the highest (R = 2)
      if (round % 3 == 0) begin
        for (int i = 0; i < 2; i++)
          source.push_random_tile(CARRIERS - 3, 0);
        for (int i = 0; i < 4; i++)
          source.push_random_tile(CARRIERS - 1, 1);
        source.push_random_tile(0, 0);
        source.push_random_tile(0, 2);
      end

      // a new configuration followed at once by a tile of the same carrier
      if (round == 6) begin
        push_config(100, 3, frequency_units(-120.0));
        source.push_random_tile(100, 0);
        push_config(CARRIERS - 2, 1, frequency_units(300.0));
        source.push_random_tile(CARRIERS - 2, 1);
        push_config(1, 4);
        source.push_random_tile(1, 0);
      end
      wait_queue_below(84 * 6);
    end
    random_gap_percent = 0;
    retract_percent = 0;
    out_ready_percent = 100;

    // a tile of zeros and a tile with zero pilots, whose pilot power is zero
    if (EXTRA_CASES) begin
      foreach (zeros[beat])
        zeros[beat] = '0;
      push_config(22, 1);
      source.push_tile(22, zeros);
      source.make_tile(22, 0, zeros);
      for (int beat = 0; beat < 12; beat++)
        zeros[beat] = '0;
      source.push_tile(22, zeros);
    end
    drain();
    status_check("traffic");
    if (tb_fault_pkg::bank_address_max != HIGHEST_ADDRESS)
      fail($sformatf("highest bank address written is %0d, not %0d", tb_fault_pkg::bank_address_max, HIGHEST_ADDRESS));

    // discarded carriers among good tiles
    source.push_random_tile(CARRIERS, 2);
    push_config(1023, 1);
    push_round(carriers, 12);
    drain();
    status_check($sformatf("traffic with carriers %0d and 1023", CARRIERS));
  endtask

  // malformed input

  task automatic fresh_start(string name);
    note($sformatf("case: %s", name));
    pulse_core_reset(4);
    wait_ready();
  endtask

  task automatic case_end(string name, logic [4:0] flags);
    drain();
    if (status_expected !== flags)
      fail($sformatf("%s: the bench predicts flags %05b, the case needs %05b", name, status_expected, flags));
    status_check(name);
  endtask


  task automatic cut_case(string name, int beats_sent, int repeats = 1);
    fresh_start(name);
    push_config(20, repeats);
    push_config(21, 1);
    for (int i = 0; i < repeats - 1; i++)
      source.push_random_tile(20, 0);
    source.push_random_tile(20, 0, 2'd0, beats_sent);
    source.push_random_tile(21, 0);
    source.push_random_tile(20, 0);
    case_end(name, 5'b00100);
  endtask

  // Discarded carriers touch no bank and no table word. The memory models count every write in
  // function mode, and the table's words are compared with the model's afterwards.
  task automatic discard_case();
    longint bank_writes;
    longint table_writes;
    fresh_start("tiles and configurations of discarded carriers");
    push_config(0, 1);
    push_config(CARRIERS - 1, 2);
    source.push_random_tile(0, 0);
    source.push_random_tile(CARRIERS - 1, 0);
    drain();
    bank_writes = tb_fault_pkg::bank_writes;
    table_writes = tb_fault_pkg::table_writes;
    foreach (discard_probes[i]) begin
      source.push_random_tile(discard_probes[i], 2);
      push_config(discard_probes[i], 4, frequency_units(500.0));
      push_beat(1'b0, 2'd0, 10'(discard_probes[i]), 48'h0);
    end
    drain();
    if (tb_fault_pkg::bank_writes != bank_writes)
      fail($sformatf("discarded carriers: %0d bank words written", tb_fault_pkg::bank_writes - bank_writes));
    if (tb_fault_pkg::table_writes != table_writes)
      fail($sformatf("discarded carriers: %0d table words written", tb_fault_pkg::table_writes - table_writes));
    table_check("table after the discarded carriers");
    source.push_random_tile(0, 0);
    source.push_random_tile(CARRIERS - 1, 0);
    case_end("discarded carriers", 5'b00010);
  endtask

  // A tile of carrier 50 (R = 1) stops at beat beats_sent and is cut while an MBIST run is requested.
  // The Update-DR that raises the request comes offset cycles before the cut, or with request_first
  // low offset tck periods before the scan's end, with the cut offered then, so that the request
  // arrives in the zero fill. The cutting packet is a tile of carrier 51 (R = 1, kind 0), a
  // configuration packet (kind 1) or a tile of bad type (kind 2). The cut tile is completed with zeros
  // and sent, the held packet goes on as a new packet (a held tile with all its beats, checked as any
  // tile), and only then the run sets done and clears the table, after which in_ready rises and a
  // tile of carrier 52 goes through. Each wait is bounded, and a block stuck with the packet held
  // fails the case and is reset.
  task automatic mbist_cut_case(string name, int beats_sent, int kind, bit request_first, int offset);
    mbist_register_t value;
    longint start;
    longint accepted;
    longint cut_cycle;
    longint update_cycle;
    int clears;
    bit stuck;
    fresh_start(name);
    push_config(50, 1);
    push_config(51, 1);
    source.push_random_tile(50, 0, 2'd0, beats_sent);
    start = cycle;
    while (!(source.queue.size() == 0 && parse_state == PARSE_TILE && tile_count == beats_sent) && cycle - start < 1000)
      @(posedge clk);
    clocks(20);
    if (current_ir != IR_MBIST)
      tap_ir(IR_MBIST);
    mbist_clear_possible = 1'b1;
    cut_cycle = -1;
    update_cycle = -1;
    fork
      begin
        mbist_access(1'b1, value);
        if (value !== MBIST_IDLE)
          fail($sformatf("%s: MBIST register %h before the request", name, value));
      end
      begin
        @(update_dr_event);
        update_cycle = cycle;
      end
      // in_ready is high while the tile waits for its next beat, so the cut is taken at once
      begin
        if (request_first) begin
          wait (update_cycle >= 0);
          clocks(offset);
        end else begin
          wait (tap_state == SHIFT_DR);
          repeat (MBIST_LENGTH - offset) @(posedge tck);
        end
        accepted = beats_accepted;
        case (kind)
          0: source.push_random_tile(51, 0);
          1: push_config(51, 2, frequency_units(100.0));
          default: source.push_random_tile(51, 0, 2'd2);
        endcase
        wait (beats_accepted != accepted);
        cut_cycle = cycle;
      end
    join
    if (request_first ? (update_cycle >= cut_cycle) : (update_cycle <= cut_cycle))
      fail($sformatf("%s: Update-DR in cycle %0d and cut in cycle %0d, not in the order that the case needs", name, update_cycle, cut_cycle));
    else if (request_first)
      note($sformatf("%s: cut %0d cycles after the Update-DR of the request", name, cut_cycle - update_cycle));
    else
      note($sformatf("%s: cut %0d cycles before the Update-DR of the request", name, update_cycle - cut_cycle));

    // a held tile goes on with all its beats before the run
    stuck = 1'b0;
    start = cycle;
    if (kind == 0) begin
      while ((source.queue.size() > 0 || parse_state == PARSE_TILE) && cycle - start < TIME_SCALE * 1000)
        @(posedge clk);
      if (source.queue.size() > 0 || parse_state == PARSE_TILE) begin
        fail($sformatf("%s: the held tile of carrier 51 stopped at beat %0d, in_ready low for %0d cycles after the cut", name,
                       tile_count, low_stretch));
        stuck = 1'b1;
      end
    end

    // then the run: in_ready stays low, and STATUS already holds the flags of the held packet. Traffic
    // is offered from here on, so that its first beat is taken as in_ready rises after the clear.
    if (!stuck) begin
      clocks(200);
      if (in_ready !== 1'b0)
        fail($sformatf("%s: in_ready high 200 cycles after the held packet, with a run requested", name));
      status_check($sformatf("%s, during the run", name));
      clears = mbist_clears;
      push_config(52, 1);
      source.push_random_tile(52, 0);
      start = cycle;
      while (in_ready !== 1'b1 && cycle - start < MARCH_CYCLES + 3 * CLEAR_CYCLES)
        @(posedge clk);
      if (in_ready !== 1'b1) begin
        fail($sformatf("%s: in_ready still low %0d cycles after the held packet, so no run and table clear ended", name, cycle - start));
        stuck = 1'b1;
      end
    end
    if (stuck) begin
      mbist_access(1'b1, value);
      note($sformatf("%s: the block is stuck with the held packet (MBIST register %h), and both resets end the case", name, value));
      source.queue.delete();
      pulse_both_resets(4);
      wait_ready();
      tap_logic_reset();
      mbist_clear_possible = 1'b0;
      return;
    end
    clear_check($sformatf("%s: table as in_ready rose after the run", name));
    clocks(2);
    if (last_low_stretch < MARCH_CYCLES + CLEAR_CYCLES)
      fail($sformatf("%s: in_ready was low for only %0d cycles, too few for a run and a table clear", name, last_low_stretch));
    mbist_access(1'b1, value);
    mbist_expect(name, value, '0);
    drain();
    if (mbist_clears != clears + 1)
      fail($sformatf("%s: the bench saw %0d table clears after the run, not one", name, mbist_clears - clears));
    mbist_clear_possible = 1'b0;
    mbist_access(1'b0, value);
    mbist_access(1'b0, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("%s: MBIST register %h after the request fell", name, value));
    case_end(name, (kind == 2) ? 5'b00101 : 5'b00100);
  endtask

  task automatic test_malformed();
    string cut_names [4] = '{"cut at pilot beat 7 by a tile, request before the cut",
                             "cut at beat 12 by a tile, request in the zero fill",
                             "cut at beat 12 by a configuration, request before the cut",
                             "cut at pilot beat 4 by a bad type, request in the zero fill"};
    int    cut_beats [4] = '{7, 12, 12, 4};
    int    cut_kinds [4] = '{0, 0, 1, 2};
    bit    cut_first [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    int    cut_offsets [4] = '{30, 1, 90, 4};
    watchdog_cycles = TIME_SCALE * 120000 + 10 * MARCH_CYCLES;
    warm_up(3);

    fresh_start("bad type 2 on a tile");
    push_config(10, 1);
    source.push_random_tile(10, 0);
    source.push_random_tile(10, 0, 2'd2);
    source.push_random_tile(10, 0);
    case_end("bad type 2", 5'b00001);

    fresh_start("bad type 3 on one beat");
    push_config(10, 2);
    source.push_random_tile(10, 0);
    push_beat(1'b1, 2'd3, 10'd10, config_data(24'h0, 1, 0));
    push_beat(1'b0, 2'd0, 10'd10, 48'h123456789abc);
    push_beat(1'b0, 2'd1, 10'd10, 48'h0);
    source.push_random_tile(10, 0);
    case_end("bad type 3", 5'b00001);

    fresh_start($sformatf("tile of carrier %0d", CARRIERS));
    push_config(10, 1);
    push_config(0, 1);
    source.push_random_tile(CARRIERS, 2);
    source.push_random_tile(10, 0);
    source.push_random_tile(0, 0);
    case_end($sformatf("carrier %0d", CARRIERS), 5'b00010);

    // the discarded configurations must not alias onto the carriers that they exceed the count by
    fresh_start("configuration of carriers 1023 and 700");
    push_config(1023, 1);
    push_beat(1'b0, 2'd0, 10'd1023, 48'h0);
    push_beat(1'b0, 2'd0, 10'd1023, 48'hffffffffffff);
    push_config(700, 1);
    push_config(10, 1);
    source.push_random_tile((700 - CARRIERS) % CARRIERS, 0);
    source.push_random_tile((1023 - CARRIERS) % CARRIERS, 0);
    source.push_random_tile(10, 0);
    case_end("carriers 1023 and 700", 5'b10010);

    if (discard_probes.size() > 0)
      discard_case();

    cut_case("cut at data beat 40", 40);
    cut_case("cut in the first pilot symbol", 5);
    cut_case("cut at beat 1", 1);
    cut_case("cut at the first data beat", 12);
    cut_case("cut at the last beat", 83);
    cut_case("cut of a combining repeat", 57, 3);
    cut_case("cut of a second repeat at beat 13", 13, 2);

    // the cut tile is written back before the configuration that cut it
    fresh_start("cut by a configuration of the same carrier");
    push_config(30, 2);
    push_config(31, 1);
    source.push_random_tile(30, 0);
    source.push_random_tile(30, 0, 2'd0, 50);
    push_config(30, 3, frequency_units(200.0));
    for (int i = 0; i < 3; i++)
      source.push_random_tile(30, 0);
    source.push_random_tile(30, 0, 2'd0, 20);
    push_config(30, 1);
    source.push_random_tile(30, 0);
    source.push_random_tile(31, 0);
    case_end("cut by its own configuration", 5'b00100);

    fresh_start("cut by a configuration of another carrier");
    push_config(30, 1);
    source.push_random_tile(30, 0, 2'd0, 70);
    push_config(31, 1);
    source.push_random_tile(31, 0);
    source.push_random_tile(30, 0);
    case_end("cut by another configuration", 5'b00100);

    fresh_start("cut by a bad type");
    push_config(30, 1);
    source.push_random_tile(30, 0, 2'd0, 30);
    source.push_random_tile(30, 0, 2'd3);
    source.push_random_tile(30, 0);
    case_end("cut by a bad type", 5'b00101);

    fresh_start("cut by a bad carrier");
    push_config(30, 1);
    source.push_random_tile(30, 0, 2'd0, 66);
    source.push_random_tile(900, 2);
    source.push_random_tile(30, 0);
    case_end("cut by a bad carrier", 5'b00110);

    fresh_start("extra beat after beat 83");
    push_config(40, 1);
    source.push_random_tile(40, 0);
    push_beat(1'b0, 2'd0, 10'd40, 48'h0);
    source.push_random_tile(40, 0);
    case_end("extra beat after a tile", 5'b01000);

    fresh_start("extra beats after a configuration packet");
    push_config(40, 1);
    push_beat(1'b0, 2'd0, 10'd40, 48'h5555_5555_5555);
    push_beat(1'b0, 2'd1, 10'd40, 48'haaaa_aaaa_aaaa);
    source.push_random_tile(40, 0);
    case_end("extra beats after a configuration", 5'b01000);

    // beats offered all through the reset, so that the first one is taken in the first ready cycle
    note("case: extra beats after reset");
    clocks(10);
    fork
      pulse_core_reset(4);
      begin
        @(negedge rst_n);
        #1.0;
        source.queue.delete();
        push_beat(1'b0, 2'd0, 10'd40, 48'h0123_4567_89ab);
        push_beat(1'b0, 2'd0, 10'd40, 48'h0);
        push_config(40, 1);
        source.push_random_tile(40, 0);
      end
    join
    case_end("extra beats after reset", 5'b01000);

    fresh_start("unconfigured carrier");
    push_config(46, 1);
    source.push_random_tile(45, 0);
    source.push_random_tile(45, 1);
    source.push_random_tile(46, 0);
    push_config(45, 1);
    source.push_random_tile(45, 0);
    case_end("unconfigured carrier", 5'b10000);

    // cut tiles while an MBIST run is requested, from one call so that the simulator expands the
    // task once
    foreach (cut_names[i])
      mbist_cut_case(cut_names[i], cut_beats[i], cut_kinds[i], cut_first[i], cut_offsets[i]);
  endtask

  // egress backpressure

  task automatic test_backpressure();
    int carriers [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 300, 301};
    int repeats [] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 3};
    int next;
    watchdog_cycles = TIME_SCALE * 120000;
    next = 0;
    warm_up(20);

    configure_list(carriers, repeats);
    for (int beat = 0; beat < 84; beat++) begin
      wait_queue_below(84 * 2);
      while (source.queue.size() < 84 * 4) begin
        source.push_random_tile(carriers[next], (next % 5 == 4) ? 1 : 0);
        next = (next + 1) % carriers.size();
      end
      stall_beat = beat;
      stall_armed = 1'b1;
      while (stall_armed || stall_remaining > 0)
        @(posedge clk);
    end
    drain();

    // random egress
    out_ready_percent = 30;
    for (int i = 0; i < 3; i++)
      push_round(carriers, i);
    drain(60000);
    out_ready_percent = 100;

    // cut tiles under backpressure
    push_config(30, 1);
    push_config(31, 2);
    drain();
    stall_beat = 20;
    stall_armed = 1'b1;
    source.push_random_tile(30, 0, 2'd0, 40);
    source.push_random_tile(31, 0);
    source.push_random_tile(30, 0);
    source.push_random_tile(31, 0, 2'd0, 61);
    push_config(31, 1);
    source.push_random_tile(31, 0);
    wait_queue_below(84 * 2);
    stall_beat = 70;
    stall_armed = 1'b1;
    drain();
    if (stalls_done != 86)
      fail($sformatf("%0d egress stalls were started, not 86", stalls_done));
    status_check("backpressure");
  endtask

  // in_valid gaps against the bank schedule

  task automatic test_gaps();
    int carriers [2] = '{CARRIERS - 4, CARRIERS - 1};
    watchdog_cycles = TIME_SCALE * 450000;
    warm_up(CARRIERS - 10);

    foreach (carriers[i])
      push_config(carriers[i], 2);
    for (int length = 1; length <= 3; length++)
      for (int offset = 0; offset < 9; offset++) begin
        foreach (source.gaps[beat])
          source.gaps[beat] = (beat >= 12 && (offset == 8 || (beat - 12) % 8 == offset)) ? length : 0;
        foreach (carriers[i])
          for (int r = 0; r < 2; r++)
            source.push_random_tile(carriers[i], (r + offset) % 3 == 0 ? 1 : 0);
        wait_queue_below(84 * 4);
      end

    foreach (carriers[i])
      push_config(carriers[i], 4);
    for (int length = 1; length <= 3; length++)
      for (int offset = 0; offset < 9; offset++) begin
        foreach (source.gaps[beat])
          source.gaps[beat] = (beat >= 12 && (offset == 8 || (beat - 12) % 8 == offset)) ? length : 0;
        foreach (carriers[i])
          for (int r = 0; r < 4; r++)
            source.push_random_tile(carriers[i], (r + offset) % 3 == 0 ? 1 : 0);
        wait_queue_below(84 * 4);
      end

    // one gap at a time before every data beat, for each repeat of a group
    for (int repeats = 2; repeats <= 4; repeats += 2) begin
      foreach (carriers[i])
        push_config(carriers[i], repeats);
      for (int length = 1; length <= 3; length++)
        for (int beat = 12; beat < 84; beat++) begin
          source.clear_gaps();
          source.gaps[beat] = length;
          foreach (carriers[i])
            for (int r = 0; r < repeats; r++)
              source.push_random_tile(carriers[i], (beat + r) % 4 == 0 ? 1 : 0);
          wait_queue_below(84 * 8);
        end
    end

    // Slot 56 (carriers 336 to 341, addresses 1,008 to 1,025) is the one slot in both halves of
    // every bank. Single gaps go before each beat of its words at addresses 1,022 to 1,025, and
    // gaps every eight beats over the whole tile.
    if (SPLIT_BANKS)
      for (int repeats = 2; repeats <= 4; repeats += 2) begin
        for (int carrier = 336; carrier < 342; carrier++)
          push_config(carrier, repeats);
        for (int length = 1; length <= 3; length++)
          for (int beat = 68; beat < 84; beat++) begin
            source.clear_gaps();
            source.gaps[beat] = length;
            for (int r = 0; r < repeats; r++)
              source.push_random_tile(336 + (beat + length) % 6, (beat + r) % 4 == 0 ? 1 : 0);
            wait_queue_below(84 * 8);
          end
        for (int offset = 0; offset < 9; offset++) begin
          foreach (source.gaps[beat])
            source.gaps[beat] = (beat >= 12 && (offset == 8 || (beat - 12) % 8 == offset)) ? 1 + offset % 3 : 0;
          for (int carrier = 336; carrier < 342; carrier++)
            for (int r = 0; r < repeats; r++)
              source.push_random_tile(carrier, (r + offset) % 3 == 0 ? 1 : 0);
          wait_queue_below(84 * 4);
        end
        drain();
        bank_check($sformatf("slot 56 at R = %0d", repeats), 1008, 1025);
      end

    // the source idles after the pilots, which the block's own gap must not count
    source.clear_gaps();
    for (int idle = 1; idle <= 20; idle += 4) begin
      source.gaps[12] = idle;
      source.gaps[13] = idle % 3;
      foreach (carriers[i])
        source.push_random_tile(carriers[i], 0);
    end
    source.clear_gaps();

    // random gaps with a slow egress
    random_gap_percent = 30;
    out_ready_percent = 70;
    for (int i = 0; i < 16; i++)
      source.push_random_tile(carriers[i % 2], 0);
    drain(60000);
    random_gap_percent = 0;
    out_ready_percent = 100;
    status_check("gaps");
  endtask

  // frequency offsets

  task automatic offset_case(int carrier, int repeats, real offset_hz, real stored_hz, int tiles);
    tile_t beats;
    tile_builder channel;
    note($sformatf("case: carrier %0d, R = %0d, offset %.0f Hz, stored %.0f Hz", carrier, repeats, offset_hz, stored_hz));
    channel = new(32'(seed * 31 + repeats * 1000 + int'(offset_hz) + 7));
    channel.amplitude = 900.0;
    channel.noise_sigma = 0.0;
    channel.offset_hz = offset_hz;
    channel.set_flat(real'($urandom_range(359)));
    source.builder[carrier] = channel;
    channel.random_symbols(symbol_reference[carrier]);
    symbol_check[carrier] = 1'b1;
    push_config(carrier, repeats, frequency_units(stored_hz));
    for (int i = 0; i < tiles; i++) begin
      channel.build_tile(symbol_reference[carrier], beats);
      source.push_tile(carrier, beats);
    end
    drain();
    symbol_check[carrier] = 1'b0;
  endtask

  task automatic test_frequency();
    int  carriers [] = '{333, 333, 334, 334, 335, 336, 337, 338};
    int  repeats [] = '{1, 1, 4, 4, 2, 1, 4, 4};
    real offsets [] = '{100.0, 250.0, 100.0, 250.0, -250.0, 900.0, 900.0, -900.0};
    real stored [] = '{0.0, 0.0, 0.0, 0.0, 0.0, 900.0, 900.0, -900.0};
    int  tiles [] = '{16, 16, 16, 16, 8, 8, 8, 8};
    watchdog_cycles = TIME_SCALE * 80000;
    warm_up(5);
    foreach (carriers[i])
      offset_case(carriers[i], repeats[i], offsets[i], stored[i], tiles[i]);

    // stored frequencies at both ends of their range: with no offset the measured error pushes
    // them further out, and the filter saturates
    if (EXTRA_CASES) begin
      push_config(340, 2, 32767);
      push_config(341, 1, -32768);
      for (int i = 0; i < 4; i++) begin
        source.push_random_tile(340, 0);
        source.push_random_tile(341, 0);
      end
      drain();
    end
    status_check("frequency");
  endtask

  // resets in traffic

  function automatic void push_traffic(int carriers [], int repeats [], int rounds);
    configure_list(carriers, repeats);
    for (int round = 0; round < rounds; round++)
      push_round(carriers, round);
  endfunction

  // The first edge after the release of trst_n must act on tms, so tms is set before that edge and the
  // IDCODE that Test-Logic-Reset selects is read at once.
  task automatic idcode_from_release(string where);
    logic [63:0] value;
    tms <= 1'b0;
    tap_state = TEST_LOGIC_RESET;
    @(posedge tck);
    if (tdo_en !== 1'b0)
      fail($sformatf("%s: tdo_en high in Test-Logic-Reset", where));
    tap_state = RUN_TEST_IDLE;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read from the first tck edge after trst_n is %08h", where, value[31:0]));
    current_ir = IR_IDCODE;
  endtask

  task automatic test_resets();
    int carriers [] = '{0, PAIRS, PAIRS + 1, 2 * PAIRS, 77, 320, CARRIERS - 7, CARRIERS - 1};
    int repeats [] = '{1, 2, 4, 3};
    longint accepted;
    watchdog_cycles = TIME_SCALE * 100000;
    warm_up(4);

    // core reset alone, with a last-repeat tile in its data and a TAP scan across it
    push_traffic(carriers, repeats, 6);
    wait_tile_beat(50, 1'b1);
    fork
      idcode_check("IDCODE across a core reset");
      begin
        clocks(30);
        pulse_core_reset(4);
      end
      begin
        @(negedge rst_n);
        #1.0;
        source.queue.delete();
        push_traffic(carriers, repeats, 4);
      end
    join
    if (last_ready_delay == 0)
      fail("no release of the table clear was seen");
    note($sformatf("in_ready rose %0d cycles after rst_n rose", last_ready_delay));
    drain();
    status_check("after a core reset");

    // TAP reset alone: traffic and flags stay
    push_beat(1'b0, 2'd0, 10'd0, 48'h0);
    push_traffic(carriers, repeats, 4);
    wait_tile_beat(30, 1'b0);
    @(negedge tck);
    #20.0;
    trst_n = 1'b0;
    #(4 * period_ns);
    trst_n = 1'b1;
    idcode_from_release("TAP reset in traffic");
    drain();
    status_check("after a TAP reset");

    // both resets together
    push_traffic(carriers, repeats, 6);
    wait_tile_beat(20, 1'b1);
    fork
      pulse_both_resets(4);
      begin
        @(negedge rst_n);
        #1.0;
        source.queue.delete();
        push_traffic(carriers, repeats, 4);
      end
    join
    idcode_from_release("both resets");
    drain();
    status_check("after both resets");

    // rst_n for 4 cycles from 4 to 7 cycles after beat 0 of a tile was taken, while the NCO works out
    // the tile's first rotation, then a tile after the table clear: the NCO's four-cycle theta
    // assertion must hold through the reset
    for (int offset = 4; offset <= 7; offset++) begin
      note($sformatf("case: rst_n %0d cycles after beat 0 of a tile", offset));
      push_config(60 + offset, 1);
      drain();
      wait_ready();
      accepted = beats_accepted;
      source.push_random_tile(60 + offset, 0);
      wait (beats_accepted != accepted);
      clocks(offset);
      #2.0;
      rst_n = 1'b0;
      #1.0;
      source.queue.delete();
      #(4 * period_ns - 1.0);
      rst_n = 1'b1;
      wait_ready();
      push_config(70 + offset, 1);
      source.push_random_tile(70 + offset, 0);
      drain();
    end
    status_check("after resets in the first rotation of a tile");

    // longer core reset from an idle block
    pulse_core_reset(40);
    push_config(9, 1);
    source.push_random_tile(9, 0);
    drain();
    status_check("after a long core reset");
  endtask

  // resets in each cycle of a crossing

  task automatic pulse_kind(int kind);
    case (kind)
      0: begin
        rst_n = 1'b0;
        #(4 * period_ns);
        rst_n = 1'b1;
      end
      1: begin
        trst_n = 1'b0;
        #(4 * period_ns);
        trst_n = 1'b1;
      end
      default: begin
        rst_n = 1'b0;
        trst_n = 1'b0;
        #(4 * period_ns);
        rst_n = 1'b1;
        trst_n = 1'b1;
      end
    endcase
  endtask

  function automatic string kind_name(int kind);
    return (kind == 0) ? "rst_n" : (kind == 1) ? "trst_n" : "both resets";
  endfunction

  task automatic test_crossings();
    mbist_register_t value;
    longint accepted;
    string where;
    watchdog_cycles = TIME_SCALE * 400000;
    warm_up(8);
    ready_window_max = 3 * CLEAR_CYCLES + MARCH_CYCLES;

    // a STATUS flag crossing into tck
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 20; offset++) begin
        where = $sformatf("%s %0d cycles after a flag is set", kind_name(kind), offset);
        wait_ready();
        accepted = beats_accepted;
        push_beat(1'b0, 2'd0, 10'd0, 48'h0);
        wait (beats_accepted != accepted);
        clocks(offset);
        #2.0;
        pulse_kind(kind);
        if (kind != 0)
          tap_logic_reset();
        clocks(50);
        status_check(where);
      end

    // an MBIST request crossing into clk
    mbist_clear_possible = 1'b1;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < ((EXTRA_CASES && kind == 1) ? 24 : 8); offset++) begin
        where = $sformatf("%s %0d cycles after the MBIST request", kind_name(kind), offset);
        wait_ready(3 * CLEAR_CYCLES + MARCH_CYCLES);
        fork
          mbist_access(1'b1, value);
          begin
            @(update_dr_event);
            clocks(offset);
            #2.0;
            pulse_kind(kind);
          end
        join
        if (kind != 0)
          tap_logic_reset();
        if (kind == 0) begin
          // the run starts after the core reset, so in_ready stays low past the clear
          clocks(CLEAR_CYCLES + 400);
          if (in_ready !== 1'b0)
            fail($sformatf("%s: no MBIST run after the core reset", where));
          if (offset == 3) begin
            mbist_wait_done(where, 2 * MARCH_CYCLES, value);
            mbist_expect(where, value, '0);
          end
          mbist_access(1'b0, value);
          mbist_access(1'b0, value);
          if (value !== MBIST_IDLE)
            fail($sformatf("%s: MBIST register %h after the request fell", where, value));
        end else begin
          mbist_access(1'b0, value);
          if (value !== MBIST_IDLE)
            fail($sformatf("%s: MBIST register %h after trst_n", where, value));
        end
        wait_ready(3 * CLEAR_CYCLES);
      end
    mbist_clear_possible = 1'b0;
    ready_window_max = CLEAR_CYCLES + 8;

    // the block works after all of it
    pulse_core_reset(4);
    wait_ready();
    push_config(8, 2);
    for (int i = 0; i < 4; i++)
      source.push_random_tile(8, 0);
    drain();
    status_check("after the crossings");
  endtask

  // TAP

  task automatic test_tap();
    int phases [] = '{4, 18, 33, 47, 53, 67, 81, 96};
    logic walk_dr [] = '{1, 0, 1, 0, 1, 1, 1, 0, 0};
    logic walk_ir [] = '{1, 1, 0, 1, 0, 0, 1, 0};
    logic walk_update [] = '{0, 1, 1, 1, 0, 0};
    logic [63:0] value;
    logic [63:0] pattern;
    mbist_register_t mbist_value;
    logic unused;
    watchdog_cycles = TIME_SCALE * 60000;

    // IDCODE from the first edge after trst_n, released at several phases of tck
    foreach (phases[i]) begin
      @(posedge tck);
      #1.0;
      trst_n = 1'b0;
      #(199.0 - phases[i]);
      trst_n = 1'b1;
      idcode_from_release($sformatf("trst_n released %0d ns before a tck edge", phases[i]));
    end

    // instruction codes
    idcode_check("IDCODE instruction");
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST || code == IR_STATUS)
        continue;
      pattern = 64'({$urandom, $urandom});
      tap_ir(4'(code));
      tap_dr(12, pattern, value);
      if (value[11:0] !== {pattern[10:0], 1'b0})
        fail($sformatf("instruction %04b: BYPASS shifted %03h from %03h", code, value[11:0], pattern[11:0]));
    end

    // Test-Logic-Reset by tms selects IDCODE
    tap_ir(IR_BYPASS);
    tap_logic_reset();
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset by tms is %08h", value[31:0]));

    // IDCODE shifted in two parts through Pause-DR
    tap_clock_step(1'b1, 1'b0, unused);
    tap_clock_step(1'b0, 1'b0, unused);
    tap_clock_step(1'b0, 1'b0, unused);
    tap_shift(16, 64'h0, value);
    tap_clock_step(1'b0, 1'b0, unused);
    tap_clock_step(1'b0, 1'b0, unused);
    tap_clock_step(1'b1, 1'b0, unused);
    tap_clock_step(1'b0, 1'b0, unused);
    tap_shift(16, 64'h0, pattern);
    tap_clock_step(1'b1, 1'b0, unused);
    tap_clock_step(1'b0, 1'b0, unused);
    if ({pattern[15:0], value[15:0]} !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR is %08h", {pattern[15:0], value[15:0]}));

    // idle registers
    status_check("STATUS after reset");
    mbist_access(1'b0, mbist_value);
    if (mbist_value !== MBIST_IDLE)
      fail($sformatf("MBIST register %h after reset", mbist_value));

    // a core reset leaves the TAP alone
    fork
      idcode_check("IDCODE during a core reset");
      pulse_core_reset(20);
    join
    wait_ready();
    idcode_check("IDCODE after a core reset");

    // the transitions that no scan above takes: an empty DR shift, Exit2-DR to Update-DR and
    // Update-DR to Select-DR, then an IR scan through Pause-IR and Update-IR to Select-DR
    if (EXTRA_CASES) begin
      foreach (walk_dr[i])
        tap_clock_step(walk_dr[i], 1'b0, unused);
      tap_shift(32, 64'h0, value);
      tap_clock_step(1'b1, 1'b0, unused);
      tap_clock_step(1'b0, 1'b0, unused);
      if (value[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE after an empty DR scan is %08h", value[31:0]));

      foreach (walk_ir[i])
        tap_clock_step(walk_ir[i], 1'b0, unused);
      tap_shift(4, 64'(IR_BYPASS), value);
      if (value[3:0] !== IR_CAPTURE)
        fail($sformatf("instruction register captured %b before an IR shift through Pause-IR", value[3:0]));
      foreach (walk_update[i])
        tap_clock_step(walk_update[i], 1'b0, unused);
      pattern = 64'({$urandom, $urandom});
      tap_shift(12, pattern, value);
      tap_clock_step(1'b1, 1'b0, unused);
      tap_clock_step(1'b0, 1'b0, unused);
      current_ir = IR_BYPASS;
      if (value[11:0] !== {pattern[10:0], 1'b0})
        fail($sformatf("BYPASS after Update-IR to Select-DR shifted %03h from %03h", value[11:0], pattern[11:0]));
    end
  endtask

  // memory BIST

  task automatic test_mbist();
    int carriers [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 64, 65, 400, 401, CARRIERS - 10, CARRIERS - 9, CARRIERS - 8,
                        CARRIERS - 7, CARRIERS - 6, CARRIERS - 5, CARRIERS - 4, CARRIERS - 1};
    int repeats [] = '{1, 2, 3, 4};
    mbist_register_t value;
    longint release_cycle;
    int phase_one;
    watchdog_cycles = TIME_SCALE * 250000 + (MARCH_PHASES - 1) * 100000;
    ready_window_max = 2 * CLEAR_CYCLES + MARCH_CYCLES + 100;
    warm_up(12);

    // run requested during back-to-back tiles
    push_traffic(carriers, repeats, 3);
    wait_tile_beat(30, 1'b0);
    mbist_clear_possible = 1'b1;
    max_low_stretch = 0;
    mbist_access(1'b1, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("MBIST register %h before the first request", value));
    mbist_wait_done("run during traffic", 2 * MARCH_CYCLES, value);
    mbist_expect("run during traffic", value, '0);
    wait_ready(3 * CLEAR_CYCLES);
    if (source.queue.size() < 84)
      fail($sformatf("only %0d beats were offered as the run ended", source.queue.size()));
    if (max_low_stretch < MARCH_CYCLES + CLEAR_CYCLES)
      fail($sformatf("in_ready was low for only %0d cycles around a run", max_low_stretch));
    note($sformatf("in_ready low for %0d cycles around the run", max_low_stretch));
    drain();
    push_traffic(carriers, repeats, 2);
    drain();

    // request lowered and raised again: done reads 0 until the new run ends
    mbist_access(1'b0, value);
    mbist_expect("captured before the request fell", value, '0);
    mbist_access(1'b0, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("MBIST register %h after the request fell", value));
    mbist_access(1'b1, value);
    for (int i = 0; i < 5; i++) begin
      clocks(2000);
      mbist_access(1'b1, value);
      if (value !== MBIST_REQUESTED)
        fail($sformatf("MBIST register %h while a new run is on", value));
    end
    mbist_wait_done("second run", 2 * MARCH_CYCLES, value);
    mbist_expect("second run", value, '0);
    wait_ready(3 * CLEAR_CYCLES);

    // core reset 5,000 cycles into a run, with tiles offered from the first cycle after it
    mbist_access(1'b0, value);
    mbist_access(1'b1, value);
    while (in_ready !== 1'b0)
      @(posedge clk);
    phase_one = tb_fault_pkg::phase_accesses[1];
    clocks(5000);
    push_traffic(carriers, repeats, 2);
    if (tb_fault_pkg::phase_accesses[1] != phase_one)
      fail("phase 1 began within 5,000 cycles of a run");
    pulse_core_reset(4);
    release_cycle = cycle;
    wait_ready(3 * CLEAR_CYCLES + MARCH_CYCLES);
    if (cycle - release_cycle < MARCH_CYCLES)
      fail($sformatf("in_ready rose %0d cycles after a core reset during a run", cycle - release_cycle));
    if (out_seen_since_reset)
      fail("out_valid rose before the restarted run ended");
    note($sformatf("in_ready rose %0d cycles after a core reset during a run", cycle - release_cycle));
    mbist_access(1'b1, value);
    mbist_expect("restarted run", value, '0);
    drain();

    // request lowered and raised while rst_n is low starts a new run
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    mbist_access(1'b0, value);
    mbist_access(1'b1, value);
    clocks(4);
    #2.0;
    rst_n = 1'b1;
    release_cycle = cycle;
    clocks(100);
    mbist_access(1'b1, value);
    if (value !== MBIST_REQUESTED)
      fail($sformatf("MBIST register %h after a request raised again in reset", value));
    wait_ready(3 * CLEAR_CYCLES + MARCH_CYCLES);
    if (cycle - release_cycle < MARCH_CYCLES)
      fail($sformatf("no new run after a request raised again in reset (in_ready after %0d cycles)", cycle - release_cycle));
    mbist_access(1'b1, value);
    mbist_expect("run requested in reset", value, '0);

    // TAP reset alone aborts a run, and traffic goes on
    mbist_access(1'b0, value);
    push_traffic(carriers, repeats, 1);
    drain();
    push_traffic(carriers, repeats, 2);
    wait_tile_beat(40, 1'b0);
    mbist_access(1'b1, value);
    while (in_ready !== 1'b0)
      @(posedge clk);
    phase_one = tb_fault_pkg::phase_accesses[1];
    clocks(3000);
    if (tb_fault_pkg::phase_accesses[1] != phase_one)
      fail("phase 1 began within 3,000 cycles of a run");
    pulse_tap_reset(4);
    release_cycle = cycle;
    wait_ready(2 * CLEAR_CYCLES);
    note($sformatf("in_ready rose %0d cycles after trst_n aborted a run", cycle - release_cycle));
    tap_logic_reset();
    mbist_access(1'b0, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("MBIST register %h after trst_n aborted a run", value));
    push_traffic(carriers, repeats, 2);
    drain();

    // core reset alone and TAP reset alone in phase 1, with tiles offered across them
    if (MARCH_PHASES > 1) begin
      mbist_access(1'b1, value);
      while (in_ready !== 1'b0)
        @(posedge clk);
      wait_phase_one("core reset in phase 1", 3000);
      push_traffic(carriers, repeats, 2);
      pulse_core_reset(4);
      release_cycle = cycle;
      wait_ready(3 * CLEAR_CYCLES + MARCH_CYCLES);
      if (cycle - release_cycle < MARCH_CYCLES)
        fail($sformatf("in_ready rose %0d cycles after a core reset in phase 1", cycle - release_cycle));
      if (out_seen_since_reset)
        fail("out_valid rose before the run restarted in phase 1 ended");
      if (source.queue.size() < 84)
        fail($sformatf("only %0d beats were offered as the restarted run ended", source.queue.size()));
      note($sformatf("in_ready rose %0d cycles after a core reset in phase 1", cycle - release_cycle));
      mbist_access(1'b1, value);
      mbist_expect("run restarted in phase 1", value, '0);
      drain();

      mbist_access(1'b0, value);
      push_traffic(carriers, repeats, 1);
      drain();
      push_traffic(carriers, repeats, 2);
      wait_tile_beat(40, 1'b0);
      mbist_access(1'b1, value);
      while (in_ready !== 1'b0)
        @(posedge clk);
      wait_phase_one("TAP reset in phase 1", 2000);
      pulse_tap_reset(4);
      release_cycle = cycle;
      wait_ready(2 * CLEAR_CYCLES);
      note($sformatf("in_ready rose %0d cycles after trst_n aborted a run in phase 1", cycle - release_cycle));
      tap_logic_reset();
      mbist_access(1'b0, value);
      if (value !== MBIST_IDLE)
        fail($sformatf("MBIST register %h after trst_n aborted a run in phase 1", value));
      push_traffic(carriers, repeats, 2);
      drain();
    end

    // both resets clear the result
    mbist_access(1'b1, value);
    mbist_wait_done("run before both resets", 2 * MARCH_CYCLES, value);
    wait_ready(3 * CLEAR_CYCLES);
    ready_window_max = CLEAR_CYCLES + 8;
    pulse_both_resets(4);
    wait_ready();
    tap_logic_reset();
    mbist_access(1'b0, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("MBIST register %h after both resets", value));
    mbist_clear_possible = 1'b0;
    push_traffic(carriers, repeats, 4);
    drain();
    status_check("mbist");
  endtask

  // The capture edge is the third rising edge after the scan leaves Run-Test/Idle, so the reset is
  // placed from that edge backwards.
  task automatic mbist_capture_with_reset(real offset_ns, output mbist_register_t value);
    logic unused;
    logic [63:0] shifted;
    if (current_ir != IR_MBIST)
      tap_ir(IR_MBIST);
    tap_clock_step(1'b1, 1'b0, unused);
    fork
      begin
        #(2.0 * tck_period_ns - offset_ns);
        rst_n = 1'b0;
        #(4 * period_ns);
        rst_n = 1'b1;
      end
    join_none
    tap_clock_step(1'b0, 1'b0, unused);
    tap_clock_step(1'b0, 1'b0, unused);
    tap_shift(MBIST_LENGTH, 64'h1, shifted);
    tap_clock_step(1'b1, 1'b0, unused);
    tap_clock_step(1'b0, 1'b0, unused);
    value = shifted[MBIST_LENGTH - 1:0];
  endtask

  task automatic test_mbist_fault();
    mbist_register_t value;
    mbist_fails_t bank_5;
    mbist_fails_t table_only;
    int boundary [2] = '{1023, 1024};
    string where;
    watchdog_cycles = TIME_SCALE * 150000;
    ready_window_max = 2 * CLEAR_CYCLES + MARCH_CYCLES + 100;
    bank_5 = bank_flag(5, 1234);
    table_only = table_flag();
    warm_up(14);
    mbist_clear_possible = 1'b1;

    // stuck bit in bank 5
    tb_fault_pkg::set_fault(bank_scope(5), 1234, 17, 1'b1);
    mbist_access(1'b1, value);
    mbist_wait_done("stuck bit in bank 5", 2 * MARCH_CYCLES, value);
    mbist_expect("stuck bit in bank 5", value, bank_5);
    wait_ready(3 * CLEAR_CYCLES);

    // a core reset near the capture must not hide the failure
    ready_window_max = CLEAR_CYCLES + 8;
    for (int i = 0; i < 20; i++) begin
      mbist_capture_with_reset(5.0 + 10.0 * i, value);
      mbist_expect($sformatf("rst_n %0d ns before the capture", 5 + 10 * i), value, bank_5);
    end
    wait_ready();
    mbist_access(1'b1, value);
    mbist_expect("after the core resets", value, bank_5);

    // stuck bit in the carrier table
    tb_fault_pkg::set_fault("u_table_if", 77, 3, 1'b0);
    ready_window_max = 2 * CLEAR_CYCLES + MARCH_CYCLES + 100;
    mbist_access(1'b0, value);
    mbist_access(1'b1, value);
    mbist_wait_done("stuck bit in the table", 2 * MARCH_CYCLES, value);
    mbist_expect("stuck bit in the table", value, table_only);
    wait_ready(3 * CLEAR_CYCLES);

    // the last word of a low half and the first of a high half
    if (SPLIT_BANKS)
      foreach (boundary[i]) begin
        where = $sformatf("stuck bit at word %0d of bank 8", boundary[i]);
        tb_fault_pkg::set_fault(bank_scope(8), boundary[i], 40 + i, 1'(i));
        mbist_access(1'b0, value);
        mbist_access(1'b1, value);
        mbist_wait_done(where, 2 * MARCH_CYCLES, value);
        mbist_expect(where, value, bank_flag(8, boundary[i]));
        wait_ready(3 * CLEAR_CYCLES);
      end
    tb_fault_pkg::clear_fault();

    // scan_mode holds every macro enable low, so March operations during it are lost on every macro
    mbist_access(1'b0, value);
    mbist_access(1'b1, value);
    clocks(2600);
    scan_mode = 1'b1;
    clocks(800);
    scan_mode = 1'b0;
    if (MARCH_PHASES > 1) begin
      wait_phase_one("scan_mode in phase 1", 1000);
      scan_mode = 1'b1;
      clocks(800);
      scan_mode = 1'b0;
    end
    mbist_wait_done("scan_mode in a run", 2 * MARCH_CYCLES, value);
    mbist_expect("scan_mode in a run", value, MBIST_MACROS);
    wait_ready(3 * CLEAR_CYCLES);
    mbist_clear_possible = 1'b0;

    // function after the runs
    push_config(14, 2);
    push_config(15, 1);
    for (int i = 0; i < 4; i++) begin
      source.push_random_tile(14, 0);
      source.push_random_tile(15, 0);
    end
    drain();
    status_check("mbist faults");
  endtask

  // run tag and resets

  // A new run from the cycle given: done reads 0 until the run can have ended, then the run's own
  // flags, and in_ready stays low for the run and its table clear.
  task automatic mbist_new_run(string where, longint since, mbist_fails_t fails);
    mbist_register_t value;
    longint capture;
    int early;
    early = 0;
    forever begin
      capture = cycle;
      mbist_access(1'b1, value);
      if (capture - since >= MARCH_CYCLES)
        break;
      if (value !== MBIST_REQUESTED) begin
        if (early == 0)
          fail($sformatf("%s: MBIST register %h in cycle %0d of the new run, which cannot have ended yet", where, value, capture - since));
        early++;
      end
      clocks(1500);
    end
    if (early > 1)
      note($sformatf("%s: %0d captures before the end of the run read %h", where, early, value));
    mbist_wait_done(where, 2 * MARCH_CYCLES, value);
    mbist_expect(where, value, fails);
    wait_ready(3 * CLEAR_CYCLES);
    clocks(2);
    if (last_low_stretch < MARCH_CYCLES + CLEAR_CYCLES)
      fail($sformatf("%s: in_ready was low for only %0d cycles, too few for a new run", where, last_low_stretch));
  endtask

  task automatic mbist_raise_again(string where);
    mbist_register_t value;
    mbist_access(1'b0, value);
    mbist_access(1'b1, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("%s: MBIST register %h after the request fell", where, value));
  endtask

  // The request is lowered and raised through DR scans while rst_n is low, with clk running. No
  // capture after a raise may report done, since the raised request has no finished run yet.
  task automatic mbist_toggle_in_reset(string where, int times, output longint release_cycle);
    mbist_register_t value;
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    for (int i = 0; i < times; i++) begin
      mbist_access(1'b0, value);
      if (i == 0 && value !== MBIST_FINISHED)
        fail($sformatf("%s: MBIST register %h in reset before the first fall", where, value));
      if (i > 0 && value !== MBIST_REQUESTED)
        fail($sformatf("%s: MBIST register %h in reset after raise %0d", where, value, i));
      mbist_access(1'b1, value);
      if (value[MBIST_REQUEST] !== 1'b0)
        fail($sformatf("%s: MBIST register %h in reset after fall %0d", where, value, i + 1));
    end
    mbist_access(1'b1, value);
    if (value !== MBIST_REQUESTED)
      fail($sformatf("%s: MBIST register %h in reset after raise %0d", where, value, times));
    clocks(4);
    #2.0;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic test_mbist_tag();
    string macros [4];
    int addresses [4] = '{700, TABLE_WORDS / 2, 2047, 0};
    int bits [4] = '{17, 34, 63, 0};
    mbist_fails_t masks [4];
    int carriers [] = '{0, 5, 17, 300, CARRIERS - 1};
    int repeats [] = '{1, 2, 4};
    mbist_register_t value;
    longint release_cycle;
    int rises;
    string where;
    macros[0] = bank_scope(3);
    macros[1] = "u_table_if";
    macros[2] = bank_scope(BANKS - 2);
    macros[3] = bank_scope(0);
    masks[0] = bank_flag(3, addresses[0]);
    masks[1] = table_flag();
    masks[2] = bank_flag(BANKS - 2, addresses[2]);
    masks[3] = bank_flag(0, addresses[3]);
    watchdog_cycles = TIME_SCALE * 400000;
    ready_window_max = 2 * CLEAR_CYCLES + MARCH_CYCLES + 100;
    warm_up(16);
    mbist_clear_possible = 1'b1;

    // a finished run on clean memories
    mbist_access(1'b1, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("MBIST register %h before the first request", value));
    mbist_new_run("first run", cycle, '0);

    // request lowered and raised 1 to 4 times in reset, a stuck bit in the new run only
    for (int times = 1; times <= 4; times++) begin
      where = $sformatf("%0d falls and raises in reset", times);
      if (times > 1) begin
        mbist_access(1'b0, value);
        mbist_expect($sformatf("result before %s", where), value, masks[times - 2]);
        mbist_access(1'b1, value);
        if (value !== MBIST_IDLE)
          fail($sformatf("%s: MBIST register %h after the request fell", where, value));
        mbist_new_run($sformatf("clean run before %s", where), cycle, '0);
      end
      tb_fault_pkg::set_fault(macros[times - 1], addresses[times - 1], bits[times - 1], times % 2);
      mbist_toggle_in_reset(where, times, release_cycle);
      mbist_new_run(where, release_cycle, masks[times - 1]);
      tb_fault_pkg::clear_fault();

      // core reset after a finished run: the result stays, where a new run would now read clean
      if (times == 1) begin
        ready_window_max = CLEAR_CYCLES + 8;
        pulse_core_reset(4);
        wait_ready();
        mbist_access(1'b1, value);
        mbist_expect("core reset after a finished run", value, masks[0]);
        ready_window_max = 2 * CLEAR_CYCLES + MARCH_CYCLES + 100;
      end
    end

    // TAP reset after a finished run: request and result cleared, no run
    max_low_stretch = 0;
    pulse_tap_reset(4);
    tap_logic_reset();
    mbist_access(1'b0, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("TAP reset after a finished run: MBIST register %h", value));
    clocks(200);
    if (max_low_stretch > 0)
      fail($sformatf("TAP reset after a finished run: in_ready fell for %0d cycles", max_low_stretch));

    // TAP reset during a run: aborted, request and table cleared
    tb_fault_pkg::set_fault(bank_scope(7), 5, 5, 1'b1);
    mbist_access(1'b1, value);
    while (in_ready !== 1'b0)
      @(posedge clk);
    clocks(3000);
    pulse_tap_reset(4);
    wait_ready(2 * CLEAR_CYCLES);
    clocks(2);
    if (last_low_stretch >= MARCH_CYCLES)
      fail($sformatf("TAP reset during a run: in_ready low for %0d cycles, the run was not aborted", last_low_stretch));
    tap_logic_reset();
    mbist_access(1'b0, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("TAP reset during a run: MBIST register %h", value));
    apply_table_clear();
    table_check("table after a TAP reset during a run");
    tb_fault_pkg::clear_fault();

    // core reset during a run: the run restarts, and the stuck bit seen before the reset is forgotten
    tb_fault_pkg::set_fault(bank_scope(2), 9, 30, 1'b1);
    mbist_access(1'b1, value);
    while (in_ready !== 1'b0)
      @(posedge clk);
    clocks(5000);
    tb_fault_pkg::clear_fault();
    pulse_core_reset(4);
    mbist_new_run("core reset during a run", cycle, '0);

    // core reset right after A_BIST_EN rises, which leaves A_BIST_EN high for a single edge
    rises = tb_fault_pkg::select_rises;
    mbist_raise_again("core reset as A_BIST_EN rises");
    wait (tb_fault_pkg::select_rises != rises);
    #2.0;
    rst_n = 1'b0;
    #(4 * period_ns);
    rst_n = 1'b1;
    mbist_new_run("core reset as A_BIST_EN rises", cycle, '0);

    // core reset in phase 1: the restarted run forgets a stuck bit of a low half that phase 0 saw
    if (MARCH_PHASES > 1) begin
      tb_fault_pkg::set_fault(bank_scope(4), 600, 12, 1'b0);
      mbist_raise_again("core reset in phase 1");
      while (in_ready !== 1'b0)
        @(posedge clk);
      wait_phase_one("core reset in phase 1", 1000);
      tb_fault_pkg::clear_fault();
      pulse_core_reset(4);
      mbist_new_run("core reset in phase 1", cycle, '0);
    end

    // both resets during a run: aborted, nothing restarts
    mbist_raise_again("both resets during a run");
    while (in_ready !== 1'b0)
      @(posedge clk);
    clocks(3000);
    ready_window_max = CLEAR_CYCLES + 8;
    pulse_both_resets(4);
    wait_ready();
    tap_logic_reset();
    mbist_access(1'b0, value);
    if (value !== MBIST_IDLE)
      fail($sformatf("both resets during a run: MBIST register %h", value));
    table_check("table after both resets during a run");
    mbist_clear_possible = 1'b0;

    // function after the runs
    push_traffic(carriers, repeats, 4);
    drain();
    status_check("mbist_tag");
  endtask

  // full load

  task automatic test_workload();
    int frames;
    longint frame_start;
    longint busy;
    frames = 4;
    watchdog_cycles = TIME_SCALE * (frames * FRAME_CYCLES + 80000);
    void'($value$plusargs("frames=%d", frames));
    warm_up(0);

    for (int carrier = 0; carrier < CARRIERS; carrier++)
      push_config(carrier, 4);
    drain();
    for (int frame = 0; frame < frames; frame++) begin
      frame_start = cycle;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        wait_queue_below(84 * 3);
        source.push_random_tile(carrier, 0);
      end
      while (source.queue.size() > 0)
        @(posedge clk);
      busy = cycle - frame_start;
      note($sformatf("frame %0d: %0d tiles taken in %0d cycles, %.1f%% of the frame", frame, CARRIERS, busy, 100.0 * busy / FRAME_CYCLES));
      if (busy > FRAME_BUSY_LIMIT)
        fail($sformatf("frame %0d took %0d cycles, over %0d", frame, busy, FRAME_BUSY_LIMIT));
      while (cycle - frame_start < FRAME_CYCLES)
        @(posedge clk);
    end
    drain();
    status_check("workload");
  endtask


  // carrier table as the table macro holds it, against the model
  function automatic void table_check(string where);
    logic [63:0] stored;
    logic [63:0] expected;
    int mismatches;
    mismatches = 0;
    for (int carrier = 0; carrier < TABLE_WORDS; carrier++) begin
      stored = tb_fault_pkg::table_image[carrier];
      expected = model.get_table_word(carrier);
      if (stored !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: table word of carrier %0d is %016h (phase %0d, frequency %0d, repeat index %0d), the model's is %016h (phase %0d, frequency %0d, repeat index %0d)",
                         where, carrier, stored, stored[15:0], $signed(stored[31:16]), stored[59:58],
                         expected, expected[15:0], $signed(expected[31:16]), expected[59:58]));
      end
    end
    if (mismatches > 4)
      fail($sformatf("%s: %0d table words differ from the model", where, mismatches));
    else if (mismatches == 0)
      note($sformatf("%s: %0d table words as the model has them", where, TABLE_WORDS));
  endfunction

  // With split banks, phase 0 marches the low halves and the table and phase 1 the high halves,
  // and a reset can end a run between the phases. Every complete march of every half-size macro
  // must then be the same, and the macros of one phase must have completed equally many.
  function automatic void march_check_halves();
    int reference;
    int macros;
    int differences;
    int completed [2];
    int group;
    string name;
    reference = -1;
    macros = 0;
    differences = 0;
    completed = '{-1, -1};
    for (int trace = 0; trace < tb_fault_pkg::march_traces; trace++) begin
      name = tb_fault_pkg::march_path[trace];
      if (!tb_fault_pkg::path_contains(name, {BANK_SCOPE, "["}) && !tb_fault_pkg::path_contains(name, "u_table_if"))
        continue;
      macros++;
      group = tb_fault_pkg::macro_role(name) == tb_fault_pkg::ROLE_HIGH_HALF;
      if (tb_fault_pkg::march_mismatches[trace] > 0) begin
        differences++;
        fail($sformatf("%0d of the %0d complete marches of %s differ from its first", tb_fault_pkg::march_mismatches[trace],
                       tb_fault_pkg::march_completed[trace], name));
      end
      if (completed[group] < 0)
        completed[group] = tb_fault_pkg::march_completed[trace];
      else if (tb_fault_pkg::march_completed[trace] != completed[group]) begin
        differences++;
        fail($sformatf("%s completed %0d marches, another macro of phase %0d %0d", name, tb_fault_pkg::march_completed[trace],
                       group, completed[group]));
      end
      if (tb_fault_pkg::march_completed[trace] == 0)
        continue;
      if (reference < 0)
        reference = trace;
      else if (tb_fault_pkg::march_first_signature[trace] != tb_fault_pkg::march_first_signature[reference]) begin
        differences++;
        fail($sformatf("BIST accesses of %s differ from those of %s in a complete march", name, tb_fault_pkg::march_path[reference]));
      end
    end
    if (macros != BANK_MACROS + 1) begin
      fail($sformatf("%0d half-size models traced, expected %0d", macros, BANK_MACROS + 1));
      return;
    end
    if (completed[1] > completed[0])
      fail($sformatf("the high halves completed %0d marches, the low halves %0d", completed[1], completed[0]));
    if (tb_fault_pkg::phase_accesses[0] > 0 && completed[0] == 0)
      fail("no complete march of phase 0 in a run with BIST accesses");
    if (differences == 0 && reference >= 0)
      note($sformatf("BIST accesses in the same order in every complete march of %0d macros: %0d of phase 0 and %0d of phase 1",
                     macros, completed[0], completed[1]));
  endfunction

  // words of the split banks as their halves hold them, against the model, where the model has
  // written them
  function automatic void bank_check(string where, int first, int last);
    int compared;
    int mismatches;
    compared = 0;
    mismatches = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int address = first; address <= last; address++) begin
        if (!model.get_bank_known(bank, address))
          continue;
        compared++;
        if (tb_fault_pkg::bank_image[bank][address] !== model.get_bank_word(bank, address)) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: bank %0d address %0d holds %016h, the model's word is %016h", where, bank, address,
                           tb_fault_pkg::bank_image[bank][address], model.get_bank_word(bank, address)));
        end
      end
    if (compared == 0)
      fail($sformatf("%s: no bank word between addresses %0d and %0d to compare", where, first, last));
    else if (mismatches > 4)
      fail($sformatf("%s: %0d of %0d bank words differ from the model", where, mismatches, compared));
    else if (mismatches == 0)
      note($sformatf("%s: %0d bank words as the model has them", where, compared));
  endfunction

  // The MBIST controller drives every collar alike, so every bank model must see the same BIST
  // accesses in the same order, and the table those below its size. A collar that changes an
  // address bit still passes a clean March, so only the order shows it.
  function automatic void march_check();
    int bank_limit;
    int table_limit;
    int reference;
    int banks;
    int differences;
    int tables;
    string name;
    bank_limit = tb_fault_pkg::march_limit_index(MARCH_WORDS);
    table_limit = tb_fault_pkg::march_limit_index(TABLE_WORDS);
    reference = -1;
    banks = 0;
    differences = 0;
    tables = 0;
    for (int trace = 0; trace < tb_fault_pkg::march_traces; trace++) begin
      name = tb_fault_pkg::march_path[trace];
      if (!tb_fault_pkg::path_contains(name, {BANK_SCOPE, "["}))
        continue;
      banks++;
      if (reference < 0)
        reference = trace;
      else if (tb_fault_pkg::march_signature[trace][bank_limit] != tb_fault_pkg::march_signature[reference][bank_limit] ||
               tb_fault_pkg::march_accesses[trace][bank_limit] != tb_fault_pkg::march_accesses[reference][bank_limit]) begin
        differences++;
        fail($sformatf("BIST accesses of %s (%0d) differ from those of %s (%0d)", name,
                       tb_fault_pkg::march_accesses[trace][bank_limit], tb_fault_pkg::march_path[reference],
                       tb_fault_pkg::march_accesses[reference][bank_limit]));
      end
    end
    if (banks != BANK_MACROS || reference < 0) begin
      fail($sformatf("%0d bank models traced, expected %0d", banks, BANK_MACROS));
      return;
    end
    for (int trace = 0; trace < tb_fault_pkg::march_traces; trace++) begin
      name = tb_fault_pkg::march_path[trace];
      if (!tb_fault_pkg::path_contains(name, "u_table_if"))
        continue;
      tables++;
      if (tb_fault_pkg::march_signature[trace][table_limit] != tb_fault_pkg::march_signature[reference][table_limit] ||
          tb_fault_pkg::march_accesses[trace][table_limit] != tb_fault_pkg::march_accesses[reference][table_limit]) begin
        differences++;
        fail($sformatf("BIST accesses of %s (%0d) differ from those of %s below address %0d (%0d)", name,
                       tb_fault_pkg::march_accesses[trace][table_limit], tb_fault_pkg::march_path[reference], TABLE_WORDS,
                       tb_fault_pkg::march_accesses[reference][table_limit]));
      end
    end
    if (tables != 1)
      fail($sformatf("%0d table models traced, expected 1", tables));
    if (differences == 0 && tables == 1 && tb_fault_pkg::march_accesses[reference][bank_limit] > 0)
      note($sformatf("BIST accesses in the same order in %0d banks (%0d each) and the table", banks,
                     tb_fault_pkg::march_accesses[reference][bank_limit]));
  endfunction

  // final report
  task automatic finish_run();
    table_check("table at the end");
    if (MARCH_CHECK && SPLIT_BANKS)
      march_check_halves();
    else if (MARCH_CHECK)
      march_check();
    if (actual_queue.size() > 0)
      fail($sformatf("%0d output beats without a reference at the end", actual_queue.size()));
    if (expected_queue.size() > 0)
      fail($sformatf("%0d expected output beats never sent", expected_queue.size()));
    if (popa_rcr_model_pkg::width_errors > 0)
      fail($sformatf("model width errors: %0d (last in %s)", popa_rcr_model_pkg::width_errors, popa_rcr_model_pkg::width_error_step));
    if (model.unknown_reads > 0)
      fail($sformatf("model read %0d bank words never written", model.unknown_reads));
    if (tb_fault_pkg::model_errors > 0)
      fail($sformatf("memory models saw %0d pin violations", tb_fault_pkg::model_errors));
    if (tb_fault_pkg::bank_address_max > HIGHEST_ADDRESS)
      fail($sformatf("bank address %0d written, above the bank map's highest %0d", tb_fault_pkg::bank_address_max, HIGHEST_ADDRESS));
    if (max_tile_period > TILE_PERIOD_LIMIT)
      fail($sformatf("tile period of %0d cycles, over the limit of %0d", max_tile_period, TILE_PERIOD_LIMIT));
    if (max_pilot_gap > PILOT_GAP_LIMIT)
      fail($sformatf("pilot-to-data gap of %0d cycles, over the limit of %0d", max_pilot_gap, PILOT_GAP_LIMIT));
    $display("summary: test %s, %0d cycles, %0d tiles sent, %0d tiles processed, %0d output beats compared, %0d dropped by resets",
             test_name, cycle, source.tiles_sent, tiles_closed, beats_compared, beats_dropped);
    $display("summary: %0d tile periods and %0d pilot gaps measured, peak egress backlog %0d beats", tile_periods, pilot_gaps, peak_backlog);
    if (symbols_checked > 0)
      $display("summary: %0d REs checked against the sent symbols, worst %.2f degrees, worst magnitude error %.1f%%",
               symbols_checked, worst_angle_error, 100.0 * worst_magnitude_error);
    if (tiles_seen > 0) begin
      if (tile_periods == 0)
        fail("no tile period was measured while tiles were offered back to back");
      if (pilot_gaps == 0)
        fail("no pilot-to-data gap was measured");
      $display("FIGURE tile_cycles %0d", max_tile_period);
      $display("FIGURE pilot_gap_cycles %0d", max_pilot_gap);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    source.seed = seed;
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "traffic":      test_traffic();
      "malformed":    test_malformed();
      "backpressure": test_backpressure();
      "gaps":         test_gaps();
      "frequency":    test_frequency();
      "resets":       test_resets();
      "crossings":    test_crossings();
      "tap":          test_tap();
      "mbist":        test_mbist();
      "mbist_fault":  test_mbist_fault();
      "mbist_tag":    test_mbist_tag();
      "workload":     test_workload();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
