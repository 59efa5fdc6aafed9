module model_check_tb;

  import popa_rcr_model_pkg::*;
  import stimulus_pkg::*;

  // nominal combined magnitude, 2^10 sqrt 2 / 24, of a unit symbol on a flat channel
  localparam real NOMINAL_MAGNITUDE = 1024.0 * 1.41421356237 / 24.0;

  // limits of the noiseless cases
  localparam real ANGLE_LIMIT = 3.0;
  localparam real RMS_LIMIT = 1.0;
  localparam real FREQUENCY_LIMIT_HZ = 10.0;

  // configurations: popa_rcr, then popa_rcr_460
  localparam int CONFIGURATIONS = 2;
  localparam int CONFIG_CARRIERS [CONFIGURATIONS] = '{640, 460};
  localparam int CONFIG_PAIRS [CONFIGURATIONS] = '{6, 5};
  localparam int CONFIG_TABLE_WORDS [CONFIGURATIONS] = '{1024, 512};
  localparam int CONFIG_HIGHEST_ADDRESS [CONFIGURATIONS] = '{1925, 1655};

  typedef enum int {FLAT, TWO_PATH} channel_kind;

  typedef struct {
    string name;
    real amplitude;
    channel_kind channel;
    real offset_hz;
    real stored_hz;
    int repeats;
    int tiles;
    int runs;
    real noise_sigma;
    real angle_limit;
    real rms_limit;
    real magnitude_limit;
    int frequency_limit;
  } case_settings;

  popa_rcr_model model;
  int failures = 0;
  int case_count = 0;
  real worst_angle_all = 0.0;
  real worst_rms_all = 0.0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL: %s", message);
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic real re_angle_error(logic [15:0] re, int index);
    int y_i;
    int y_q;
    y_i = int'($signed(re[7:0]));
    y_q = int'($signed(re[15:8]));
    return $atan2(real'(y_q * qpsk_a(index) - y_i * qpsk_b(index)), real'(y_i * qpsk_a(index) + y_q * qpsk_b(index))) * 180.0 / PI;
  endfunction

  function automatic real re_magnitude(logic [15:0] re);
    int y_i;
    int y_q;
    y_i = int'($signed(re[7:0]));
    y_q = int'($signed(re[15:8]));
    return $sqrt(real'(y_i * y_i + y_q * y_q));
  endfunction

  // QPSK through a known channel and offset, every combined RE against the sent symbol
  function automatic void run_case(case_settings settings, int first_carrier, int unsigned seed);
    tile_builder builder;
    logic [47:0] beats [84];
    logic [31:0] out_beats [72];
    int symbols [12][12];
    bit unconfigured;
    bit sent;
    int carrier;
    int subcarrier;
    int outputs;
    real mean_power;
    real expected;
    real error;
    real worst_angle;
    real square_sum;
    real rms;
    real deviation;
    real worst_deviation;
    real low;
    real high;
    int frequency_error;
    int worst_frequency_error;
    int width_errors_before;
    int failures_before;
    string result;

    case_count++;
    failures_before = failures;
    width_errors_before = width_errors;
    worst_angle = 0.0;
    square_sum = 0.0;
    worst_deviation = 0.0;
    low = 1.0e9;
    high = -1.0e9;
    outputs = 0;
    worst_frequency_error = 0;

    for (int run = 0; run < settings.runs; run++) begin
      carrier = (first_carrier + 107 * run) % model.carriers;
      builder = new(seed + 7919 * run);
      builder.amplitude = settings.amplitude;
      builder.offset_hz = settings.offset_hz;
      builder.noise_sigma = settings.noise_sigma;
      builder.subframe = int'(builder.next_random() % 1000);
      if (settings.channel == FLAT)
        builder.set_flat(360.0 * (builder.next_random() % 3600) / 3600.0);
      else
        builder.set_two_path(360.0 * (builder.next_random() % 3600) / 3600.0, 0.45, 70.0 + 40.0 * run, 1.0e-6);
      mean_power = 0.0;
      for (int k = 0; k < 12; k++)
        mean_power += builder.gain_power(k) / 12.0;
      model.configure(carrier, config_data(builder.dmrs_sequence, settings.repeats, frequency_units(settings.stored_hz)));

      for (int tile = 0; tile < settings.tiles; tile++) begin
        if (tile % settings.repeats == 0)
          builder.random_symbols(symbols);
        builder.build_tile(symbols, beats);
        sent = model.process_tile(carrier, beats, out_beats, unconfigured);

        if (unconfigured)
          fail($sformatf("%s carrier %0d tile %0d reported unconfigured", settings.name, carrier, tile));
        if (sent != (tile % settings.repeats == settings.repeats - 1))
          fail($sformatf("%s carrier %0d tile %0d sent %0d at repeat %0d of %0d", settings.name, carrier, tile, sent,
                         tile % settings.repeats, settings.repeats));
        if (!sent)
          continue;

        outputs++;
        for (int beat = 0; beat < 72; beat++)
          for (int half = 0; half < 2; half++) begin
            subcarrier = 2 * (beat % 6) + half;
            error = re_angle_error(out_beats[beat][16 * half +: 16], symbols[beat / 6][subcarrier]);
            if (error < 0.0)
              error = -error;
            square_sum += error * error;
            if (error > worst_angle)
              worst_angle = error;
            expected = NOMINAL_MAGNITUDE * builder.gain_power(subcarrier) / mean_power;
            deviation = (re_magnitude(out_beats[beat][16 * half +: 16]) - expected) / NOMINAL_MAGNITUDE;
            if (deviation < low)
              low = deviation;
            if (deviation > high)
              high = deviation;
          end
      end

      frequency_error = int'($signed(model.get_table_word(carrier)[31:16])) - frequency_units(settings.offset_hz);
      if ((frequency_error < 0 ? -frequency_error : frequency_error) > (worst_frequency_error < 0 ? -worst_frequency_error : worst_frequency_error))
        worst_frequency_error = frequency_error;
      if (builder.clipped != 0)
        fail($sformatf("%s clipped %0d input REs", settings.name, builder.clipped));
    end

    rms = $sqrt(square_sum / (outputs * 144.0));
    worst_deviation = (-low > high) ? -low : high;
    if (outputs != settings.runs * (settings.tiles / settings.repeats))
      fail($sformatf("%s gave %0d combined tiles", settings.name, outputs));
    if (worst_angle > settings.angle_limit || rms > settings.rms_limit)
      fail($sformatf("%s angle error %.2f deg (rms %.2f) over %.2f (rms %.2f)", settings.name, worst_angle, rms,
                     settings.angle_limit, settings.rms_limit));
    if (worst_deviation > settings.magnitude_limit)
      fail($sformatf("%s magnitude error %.1f%% over %.1f%%", settings.name, 100.0 * worst_deviation, 100.0 * settings.magnitude_limit));
    if ((worst_frequency_error < 0 ? -worst_frequency_error : worst_frequency_error) > settings.frequency_limit)
      fail($sformatf("%s stored frequency off by %0d units", settings.name, worst_frequency_error));
    if (width_errors != width_errors_before)
      fail($sformatf("%s overflowed the stated width of %s", settings.name, width_error_step));
    result = (failures == failures_before) ? "pass" : "FAIL";
    if (failures != failures_before)
      model.print_last();

    if (settings.noise_sigma == 0.0) begin
      if (worst_angle > worst_angle_all)
        worst_angle_all = worst_angle;
      if (rms > worst_rms_all)
        worst_rms_all = rms;
    end
    $display("%s %5.2f %5.2f %6.1f %6.1f %6.2f  %5.2f %5.2f %5.1f %5.1f  %s", pad(settings.name, 24), worst_angle, rms,
             100.0 * low, 100.0 * high, worst_frequency_error * FREQUENCY_UNIT_HZ, settings.angle_limit, settings.rms_limit,
             100.0 * settings.magnitude_limit, settings.frequency_limit * FREQUENCY_UNIT_HZ, result);
  endfunction

  function automatic case_settings make_case(string name, real amplitude, channel_kind channel, real offset_hz, real stored_hz,
                                             int repeats, int tiles, real magnitude_limit);
    case_settings settings;
    settings.name = name;
    settings.amplitude = amplitude;
    settings.channel = channel;
    settings.offset_hz = offset_hz;
    settings.stored_hz = stored_hz;
    settings.repeats = repeats;
    settings.tiles = tiles;
    settings.runs = 8;
    settings.noise_sigma = 0.0;
    settings.angle_limit = ANGLE_LIMIT;
    settings.rms_limit = RMS_LIMIT;
    settings.magnitude_limit = magnitude_limit;
    settings.frequency_limit = frequency_units(FREQUENCY_LIMIT_HZ);
    return settings;
  endfunction

  // repeats that saturate, each RE at exactly +-127 with the sent signs
  function automatic void run_saturation(int carrier, int repeats);
    tile_builder builder;
    logic [47:0] beats [84];
    logic [31:0] out_beats [72];
    int symbols [12][12];
    bit unconfigured;
    bit sent;
    int wrong;
    int subcarrier;
    logic [15:0] re;

    builder = new(32'hC0FFEE + repeats);
    builder.amplitude = 400.0;
    builder.set_flat(-35.0);
    model.configure(carrier, config_data(builder.dmrs_sequence, repeats, 0));
    builder.random_symbols(symbols);
    wrong = 0;
    for (int tile = 0; tile < repeats; tile++) begin
      builder.build_tile(symbols, beats, 4.0);
      sent = model.process_tile(carrier, beats, out_beats, unconfigured);
    end
    if (!sent)
      fail($sformatf("saturation at R = %0d sent nothing", repeats));
    for (int beat = 0; beat < 72; beat++)
      for (int half = 0; half < 2; half++) begin
        subcarrier = 2 * (beat % 6) + half;
        re = out_beats[beat][16 * half +: 16];
        if (int'($signed(re[7:0])) != 127 * qpsk_a(symbols[beat / 6][subcarrier]) || int'($signed(re[15:8])) != 127 * qpsk_b(symbols[beat / 6][subcarrier]))
          wrong++;
      end
    if (wrong != 0)
      fail($sformatf("saturation at R = %0d left %0d REs off +-127", repeats, wrong));
    $display("saturation R = %0d: %0d of 144 REs off +-127", repeats, wrong);
  endfunction

  function automatic int next_level(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 4095) - 2047;
  endfunction

  // full-scale tiles against the stated widths
  // pilots at -2048 on both I and Q reach the saturation of p, and no step may overflow
  function automatic void run_widths();
    logic [47:0] beats [84];
    logic [31:0] out_beats [72];
    bit unconfigured;
    bit sent;
    int unsigned state;
    int frequencies [4];
    int errors_before;
    int p_errors;
    logic [11:0] level [4];

    frequencies = '{32767, -32768, 18000, -18000};
    errors_before = width_errors;
    state = 32'h5EED;
    for (int trial = 0; trial < 512; trial++) begin
      for (int beat = 0; beat < 84; beat++) begin
        for (int part = 0; part < 4; part++)
          if (trial % 2 == 0)
            level[part] = 12'(next_level(state));
          else
            level[part] = next_level(state) < 0 ? -12'sd2047 : 12'sd2047;
        if (trial % 8 == 1 && beat < 12)
          level = '{12'sd2047, 12'sd2047, 12'sd2047, 12'sd2047};
        if (trial % 8 == 3 && beat < 12)
          level = '{-12'sd2047, -12'sd2047, -12'sd2047, -12'sd2047};
        beats[beat] = {level[3], level[2], level[1], level[0]};
      end
      model.configure(7, config_data(24'(state), 1 + trial % 4, frequencies[(trial / 4) % 4]));
      sent = model.process_tile(7, beats, out_beats, unconfigured);
    end
    if (width_errors != errors_before)
      fail($sformatf("full-scale tiles overflowed %0d times, last at %s", width_errors - errors_before, width_error_step));
    $display("full-scale tiles from -2047 to 2047: 512, width overflows %0d", width_errors - errors_before);

    errors_before = width_errors;
    p_errors = 0;
    foreach (width_errors_by_step[step])
      if (step.substr(0, 0) == "p")
        p_errors -= width_errors_by_step[step];
    for (int trial = 0; trial < 64; trial++) begin
      for (int beat = 0; beat < 84; beat++)
        beats[beat] = (beat < 12) ? {4{12'h800}} : {state[23:0], 12'(next_level(state)), 12'(next_level(state))};
      model.configure(8, config_data(24'(state), 1 + trial % 4, frequencies[trial % 4]));
      sent = model.process_tile(8, beats, out_beats, unconfigured);
    end
    foreach (width_errors_by_step[step])
      if (step.substr(0, 0) == "p")
        p_errors += width_errors_by_step[step];
    if (width_errors != errors_before)
      fail($sformatf("tiles with -2048 overflowed %0d times, last at %s", width_errors - errors_before, width_error_step));
    $display("tiles with I = Q = -2048: 64, p overflows %0d, other overflows %0d", p_errors,
             width_errors - errors_before - p_errors);
  endfunction

  // unconfigured carrier and banks after a bist run
  function automatic void run_special_cases(int highest_address);
    tile_builder builder;
    logic [47:0] beats [84];
    logic [31:0] out_beats [72];
    int symbols [12][12];
    bit unconfigured;
    bit sent;
    int bank_index;
    int address;
    int unknown_before;
    int unconfigured_carrier;
    int last;
    int owner [][2048];
    int highest;
    int collisions;

    model.clear_table();
    model.clear_banks();
    builder = new(77);
    builder.random_symbols(symbols);
    builder.build_tile(symbols, beats);
    unconfigured_carrier = model.carriers - 27;
    last = model.carriers - 1;
    bank_location(unconfigured_carrier, 0, model.pairs, bank_index, address);
    sent = model.process_tile(unconfigured_carrier, beats, out_beats, unconfigured);
    if (sent || !unconfigured || model.get_table_word(unconfigured_carrier) !== '0 || model.get_bank_known(bank_index, address))
      fail($sformatf("unconfigured carrier %0d was written or sent", unconfigured_carrier));

    model.configure(last, config_data(builder.dmrs_sequence, 2, 0));
    sent = model.process_tile(last, beats, out_beats, unconfigured);
    model.clear_banks();
    unknown_before = model.unknown_reads;
    sent = model.process_tile(last, beats, out_beats, unconfigured);
    if (model.unknown_reads != unknown_before + 36)
      fail($sformatf("a repeat after clear_banks gave %0d unknown reads", model.unknown_reads - unknown_before));

    model.clear_table();
    model.configure(last, config_data(builder.dmrs_sequence, 2, 0));
    unknown_before = model.unknown_reads;
    sent = model.process_tile(last, beats, out_beats, unconfigured);
    sent = model.process_tile(last, beats, out_beats, unconfigured);
    if (!sent || model.unknown_reads != unknown_before)
      fail("a configured carrier after clear_banks read unknown words");
    bank_location(last, 35, model.pairs, bank_index, address);
    if (bank_index != 2 * (last % model.pairs) + 1 || address != highest_address)
      fail($sformatf("carrier %0d word 35 at bank %0d address %0d", last, bank_index, address));

    // every word of every carrier in a bank and address of its own, none above the highest
    owner = new[model.banks];
    foreach (owner[b, a])
      owner[b][a] = -1;
    highest = 0;
    collisions = 0;
    for (int carrier = 0; carrier < model.carriers; carrier++)
      for (int word = 0; word < 36; word++) begin
        bank_location(carrier, word, model.pairs, bank_index, address);
        if (bank_index < 0 || bank_index >= model.banks || address < 0 || address >= BANK_WORDS) begin
          fail($sformatf("carrier %0d word %0d at bank %0d address %0d, outside the banks", carrier, word, bank_index, address));
          continue;
        end
        if (owner[bank_index][address] >= 0)
          collisions++;
        owner[bank_index][address] = carrier;
        if (address > highest)
          highest = address;
      end
    if (collisions > 0)
      fail($sformatf("%0d bank words shared by two carriers", collisions));
    if (highest != highest_address)
      fail($sformatf("highest bank address %0d, not %0d", highest, highest_address));

    // carriers from the count on are discarded
    sent = model.process_tile(model.carriers, beats, out_beats, unconfigured);
    model.configure(model.carriers, config_data(builder.dmrs_sequence, 1, 0));
    if (sent || unconfigured || model.carrier != last)
      fail($sformatf("carrier %0d was processed", model.carriers));
    $display("unconfigured carrier, bank clear and bank map checked (%0d carriers, highest address %0d)", model.carriers, highest);
  endfunction

  function automatic void check_tables();
    int cos_value;
    int sin_value;
    real worst;
    real error;
    logic [15:0] measured;
    real expected;

    for (int i = 0; i < 15; i++)
      if (ARCTAN[i] != round_real($atan(1.0 / (2.0 ** i)) * 65536.0 / (2.0 * PI)))
        fail($sformatf("arctangent entry %0d is %0d", i, ARCTAN[i]));

    worst = 0.0;
    for (int phase = 0; phase < 65536; phase += 7) begin
      sincos(16'(phase), cos_value, sin_value);
      error = $sqrt((cos_value - 1024.0 * $cos(phase * 2.0 * PI / 65536.0)) ** 2 + (sin_value - 1024.0 * $sin(phase * 2.0 * PI / 65536.0)) ** 2);
      if (error > worst)
        worst = error;
    end
    if (worst > 1.5)
      fail($sformatf("sincos error %.2f LSB", worst));
    $display("sincos worst vector error %.3f LSB of 1024", worst);

    worst = 0.0;
    for (int step = 0; step < 4096; step++) begin
      expected = step * 2.0 * PI / 4096.0 + 0.001;
      measured = angle(longint'(5.0e6 * $cos(expected)), longint'(5.0e6 * $sin(expected)));
      error = real'($signed(measured - 16'(round_real(expected * 65536.0 / (2.0 * PI)))));
      if (error < 0.0)
        error = -error;
      if (error > worst)
        worst = error;
    end
    if (worst > 8.0)
      fail($sformatf("angle error %.0f units", worst));
    $display("angle worst error %.0f units of 2 pi / 65536", worst);
  endfunction

  initial begin
    case_settings cases [$];
    case_settings settings;
    real amplitude;
    real offset;
    string label;

    check_tables();

    // flat channels with the offset stored
    for (int level = 0; level < 3; level++)
      for (int index = 0; index < 4; index++)
        for (int repeats = 1; repeats <= 4; repeats += 3) begin
          amplitude = (level == 0) ? 256.0 : (level == 1) ? 600.0 : 1800.0;
          offset = (index == 0) ? 0.0 : (index == 1) ? 100.0 : (index == 2) ? 250.0 : 900.0;
          label = $sformatf("flat %0.0f %0.0f Hz R%0d", amplitude, offset, repeats);
          cases.push_back(make_case(label, amplitude, FLAT, offset, offset, repeats, 8, 0.08));
        end

    // frequency-selective channel
    for (int index = 0; index < 2; index++)
      for (int repeats = 1; repeats <= 4; repeats += 3) begin
        label = $sformatf("two-path 600 %0d Hz R%0d", 250 * index, repeats);
        cases.push_back(make_case(label, 600.0, TWO_PATH, 250.0 * index, 250.0 * index, repeats, 8, 0.10));
      end

    // acquisition from a stored zero
    for (int index = 0; index < 2; index++)
      for (int level = 0; level < 3; level++)
        for (int repeats = 1; repeats <= 4; repeats += 3) begin
          amplitude = (level == 0) ? 256.0 : (level == 1) ? 600.0 : 1800.0;
          offset = (index == 0) ? 100.0 : 250.0;
          label = $sformatf("acquire %0.0f %0.0f Hz R%0d", amplitude, offset, repeats);
          cases.push_back(make_case(label, amplitude, FLAT, offset, 0.0, repeats, 16, 0.16));
        end

    // noise of 30 LSB a component, 23 dB at 600 LSB
    settings = make_case("noise 600 250 Hz R4", 600.0, FLAT, 250.0, 250.0, 4, 32, 0.30);
    settings.noise_sigma = 30.0;
    settings.angle_limit = 12.0;
    settings.rms_limit = 2.2;
    settings.frequency_limit = frequency_units(25.0);
    cases.push_back(settings);

    for (int configuration = 0; configuration < CONFIGURATIONS; configuration++) begin
      model = new(CONFIG_CARRIERS[configuration], CONFIG_PAIRS[configuration], CONFIG_TABLE_WORDS[configuration]);
      $display("configuration of %0d carriers, %0d bank pairs, %0d table words", model.carriers, model.pairs, model.table_words);
      $display("case                     angle   rms  mag-%%  mag+%%  df Hz  limit   rms  mag%%    df");
      foreach (cases[i])
        run_case(cases[i], (i * 97 + 5) % model.carriers, 1 + 1000 * i);

      run_saturation(100, 1);
      run_saturation(101, 4);
      run_widths();
      run_special_cases(CONFIG_HIGHEST_ADDRESS[configuration]);
    end

    $display("noiseless cases: worst angle error %.2f deg, worst rms %.2f deg", worst_angle_all, worst_rms_all);
    if (failures == 0) begin
      $display("MODEL PASS (%0d cases)", case_count);
      $finish;
    end else begin
      $display("MODEL FAIL (%0d failures)", failures);
      $fatal(1, "model check failed");
    end
  end

endmodule
