package popa_rcr_model_pkg;

  localparam int BANK_WORDS = 2048;
  localparam int TILE_BEATS = 84;
  localparam int DATA_BEATS = 72;

  localparam int ARCTAN [15] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1};
  localparam int SYMBOL_OFFSET [12] = '{-13, -11, -9, -5, -3, -1, 1, 3, 5, 9, 11, 13};

  // width violations
  // A value outside its stated width is counted and wrapped to that width, as a register of that
  // width would hold it. Only p can overflow from a legal input: I = Q = -2048 gives +4096, which
  // wraps to -4096.
  int unsigned width_errors = 0;
  string width_error_step = "";
  int unsigned width_errors_by_step [string];

  function automatic longint fit_signed(longint value, int width, string step);
    longint limit;
    longint wrapped;
    limit = longint'(1) << (width - 1);
    if (value >= -limit && value < limit)
      return value;
    width_errors++;
    width_error_step = step;
    width_errors_by_step[step]++;
    wrapped = value & ((limit << 1) - 1);
    if (wrapped >= limit)
      wrapped -= limit << 1;
    return wrapped;
  endfunction

  function automatic longint fit_unsigned(longint value, int width, string step);
    longint limit;
    limit = longint'(1) << width;
    if (value >= 0 && value < limit)
      return value;
    width_errors++;
    width_error_step = step;
    width_errors_by_step[step]++;
    return value & (limit - 1);
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sat127(longint value);
    if (value > 127)
      return 127;
    if (value < -127)
      return -127;
    return value;
  endfunction

  // phase of a signed value, modulo 2 pi
  function automatic logic [15:0] to_phase(longint value);
    return value[15:0];
  endfunction

  function automatic void sincos(input logic [15:0] phase, output int cos_value, output int sin_value);
    logic [15:0] folded_phase;
    bit folded;
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;

    folded = (phase[15:14] == 2'b01) || (phase[15:14] == 2'b10);
    folded_phase = folded ? phase - 16'd32768 : phase;
    z = longint'($signed(folded_phase));
    x = 9949;
    y = 0;

    for (int i = 0; i < 12; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - longint'(ARCTAN[i]);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + longint'(ARCTAN[i]);
      end
      x = fit_signed(x_next, 18, "sincos x");
      y = fit_signed(y_next, 18, "sincos y");
    end

    cos_value = int'((x + 8) >>> 4);
    sin_value = int'((y + 8) >>> 4);
    if (folded) begin
      cos_value = -cos_value;
      sin_value = -sin_value;
    end
  endfunction

  function automatic logic [15:0] angle(input longint correlation_i, input longint correlation_q);
    longint x;
    longint y;
    longint x_next;
    longint y_next;
    logic [15:0] z;

    if (correlation_i < 0) begin
      x = -correlation_i;
      y = -correlation_q;
      z = 16'd32768;
    end else begin
      x = correlation_i;
      y = correlation_q;
      z = 16'd0;
    end
    x = fit_signed(x, 26, "angle x");
    y = fit_signed(y, 26, "angle y");

    for (int i = 0; i < 15; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + 16'(ARCTAN[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - 16'(ARCTAN[i]);
      end
      x = fit_signed(x_next, 26, "angle x");
      y = fit_signed(y_next, 26, "angle y");
    end
    return z;
  endfunction

  // bank map
  function automatic void bank_location(input int carrier, input int word, input int pairs, output int bank_index, output int address);
    bank_index = 2 * (carrier % pairs) + (word % 2);
    address = 18 * (carrier / pairs) + word / 2;
  endfunction

  function automatic logic [63:0] config_word(logic [47:0] data);
    logic [63:0] word;
    word = '0;
    word[31:16] = data[41:26];
    word[55:32] = data[23:0];
    word[57:56] = data[25:24];
    word[60] = 1'b1;
    return word;
  endfunction

  // The configuration's counts are given to new(), with popa_rcr's as defaults.
  class popa_rcr_model;

    int carriers;
    int pairs;
    int banks;
    int table_words;

    logic [63:0] table_word [];
    logic [63:0] bank [][BANK_WORDS];

    // A bank word read before any write since the last clear_banks has no defined value. The
    // word is then 'x, and bank_known marks it because a two-state simulator cannot see the 'x.
    // process_tile counts every such read in unknown_reads and returns 'x beats for it.
    bit bank_known [][BANK_WORDS];
    int unsigned unknown_reads;

    // last tile
    int carrier;
    logic [63:0] word_read;
    logic [63:0] word_written;
    bit configured;
    bit last_repeat;
    int repeat_index;
    int repeats;
    int frequency;
    logic [15:0] phase;
    int pilot0_i [12];
    int pilot0_q [12];
    int pilot1_i [12];
    int pilot1_q [12];
    logic [15:0] theta;
    int cos_theta;
    int sin_theta;
    int raw_i [12];
    int raw_q [12];
    int weight_i [12];
    int weight_q [12];
    longint correlation_i;
    longint correlation_q;
    logic [15:0] alpha;
    int epsilon;
    int fdata;
    int fstore;
    logic [15:0] symbol_phase [12];
    int symbol_cos [12];
    int symbol_sin [12];
    logic [15:0] phase_next;
    longint power;
    longint power_scaled;
    int exponent;
    int mantissa;
    int gain;
    logic [31:0] result [DATA_BEATS];

    function new(int carriers = 640, int pairs = 6, int table_words = 1024);
      this.carriers = carriers;
      this.pairs = pairs;
      this.table_words = table_words;
      banks = 2 * pairs;
      table_word = new[table_words];
      bank = new[banks];
      bank_known = new[banks];
      clear_table();
      clear_banks();
      unknown_reads = 0;
    endfunction

    function void clear_table();
      foreach (table_word[address])
        table_word[address] = '0;
    endfunction

    function void clear_banks();
      foreach (bank[bank_index, address]) begin
        bank[bank_index][address] = 'x;
        bank_known[bank_index][address] = 1'b0;
      end
    endfunction

    function logic [63:0] get_table_word(int carrier);
      return table_word[carrier];
    endfunction

    function logic [63:0] get_bank_word(int bank_index, int address);
      return bank[bank_index][address];
    endfunction

    function bit get_bank_known(int bank_index, int address);
      return bank_known[bank_index][address];
    endfunction

    // carriers from the configuration's count to 1023 are discarded at the ingress
    function void configure(int carrier, logic [47:0] data);
      if (carrier < 0 || carrier >= carriers)
        return;
      table_word[carrier] = config_word(data);
    endfunction

    function bit process_tile(int carrier, logic [47:0] beats [TILE_BEATS], output logic [31:0] out_beats [DATA_BEATS], output bit unconfigured);
      logic [23:0] dmrs_sequence;
      longint re_i;
      longint re_q;
      longint a;
      longint b;
      longint sum_i;
      longint sum_q;
      longint difference_i;
      longint difference_q;
      longint left_i;
      longint left_q;
      longint right_i;
      longint right_q;
      longint data_i;
      longint data_q;
      longint u_i;
      longint u_q;
      longint v_i;
      longint v_q;
      longint w_i;
      longint w_q;
      longint y_i;
      longint y_q;
      longint scaled_i;
      longint scaled_q;
      longint detector [4];
      longint stored_turn;
      logic [15:0] error_phase;
      logic [15:0] result_re [2];
      int k;
      int n;
      int bank_index;
      int address;
      logic [63:0] new_word;
      logic [63:0] old_word;
      logic [63:0] sum_word;
      longint old_re;
      longint new_re;

      foreach (out_beats[beat])
        out_beats[beat] = '0;
      unconfigured = 1'b0;
      if (carrier < 0 || carrier >= carriers)
        return 1'b0;

      // table word
      this.carrier = carrier;
      word_read = table_word[carrier];
      word_written = word_read;
      phase = word_read[15:0];
      frequency = int'($signed(word_read[31:16]));
      dmrs_sequence = word_read[55:32];
      repeats = int'(word_read[57:56]) + 1;
      repeat_index = int'(word_read[59:58]);
      configured = word_read[60];
      last_repeat = configured && (repeat_index == repeats - 1);
      unconfigured = !configured;

      // de-sequencing
      for (k = 0; k < 12; k++) begin
        case (dmrs_sequence[2 * k +: 2])
          2'd0: begin a = 1; b = 1; end
          2'd1: begin a = -1; b = 1; end
          2'd2: begin a = -1; b = -1; end
          default: begin a = 1; b = -1; end
        endcase
        re_i = longint'($signed(beats[k / 2][24 * (k % 2) +: 12]));
        re_q = longint'($signed(beats[k / 2][24 * (k % 2) + 12 +: 12]));
        pilot0_i[k] = int'(fit_signed(a * re_i + b * re_q, 14, "p0 I"));
        pilot0_q[k] = int'(fit_signed(a * re_q - b * re_i, 14, "p0 Q"));
        re_i = longint'($signed(beats[6 + k / 2][24 * (k % 2) +: 12]));
        re_q = longint'($signed(beats[6 + k / 2][24 * (k % 2) + 12 +: 12]));
        pilot1_i[k] = int'(fit_signed(a * re_i + b * re_q, 14, "p1 I"));
        pilot1_q[k] = int'(fit_signed(a * re_q - b * re_i, 14, "p1 Q"));
      end

      // pilot rotation
      theta = to_phase((7 * longint'(frequency)) >>> 3);
      sincos(theta, cos_theta, sin_theta);
      for (k = 0; k < 12; k++) begin
        sum_i = fit_signed(longint'(pilot0_i[k]) + longint'(pilot1_i[k]), 15, "S I");
        sum_q = fit_signed(longint'(pilot0_q[k]) + longint'(pilot1_q[k]), 15, "S Q");
        difference_i = fit_signed(longint'(pilot0_i[k]) - longint'(pilot1_i[k]), 15, "D I");
        difference_q = fit_signed(longint'(pilot0_q[k]) - longint'(pilot1_q[k]), 15, "D Q");
        raw_i[k] = int'(fit_signed((cos_theta * sum_i - sin_theta * difference_q) >>> 11, 14, "r I"));
        raw_q[k] = int'(fit_signed((cos_theta * sum_q + sin_theta * difference_i) >>> 11, 14, "r Q"));
      end

      // smoothing
      for (k = 0; k < 12; k++) begin
        left_i = longint'(raw_i[k == 0 ? 0 : k - 1]);
        left_q = longint'(raw_q[k == 0 ? 0 : k - 1]);
        right_i = longint'(raw_i[k == 11 ? 11 : k + 1]);
        right_q = longint'(raw_q[k == 11 ? 11 : k + 1]);
        weight_i[k] = int'(fit_signed((left_i + 2 * longint'(raw_i[k]) + right_i) >>> 2, 14, "h I"));
        weight_q[k] = int'(fit_signed((left_q + 2 * longint'(raw_q[k]) + right_q) >>> 2, 14, "h Q"));
      end

      // phase detector
      correlation_i = 0;
      correlation_q = 0;
      for (k = 0; k < 12; k++) begin
        detector[0] = fit_signed(longint'(pilot0_i[k]) >>> 3, 11, "d0 I");
        detector[1] = fit_signed(longint'(pilot0_q[k]) >>> 3, 11, "d0 Q");
        detector[2] = fit_signed(longint'(pilot1_i[k]) >>> 3, 11, "d1 I");
        detector[3] = fit_signed(longint'(pilot1_q[k]) >>> 3, 11, "d1 Q");
        correlation_i += detector[2] * detector[0] + detector[3] * detector[1];
        correlation_q += detector[3] * detector[0] - detector[2] * detector[1];
      end
      correlation_i = fit_signed(correlation_i, 24, "C I");
      correlation_q = fit_signed(correlation_q, 24, "C Q");
      alpha = angle(correlation_i, correlation_q);
      stored_turn = (14 * longint'(frequency)) >>> 3;
      error_phase = alpha - to_phase(stored_turn);
      epsilon = int'($signed(error_phase));

      // no pilots, no measurement
      if (correlation_i == 0 && correlation_q == 0)
        epsilon = 0;

      // pi filter and nco
      fdata = int'(sat16(longint'(frequency) + (longint'(epsilon) >>> 1) + (longint'(epsilon) >>> 4)));
      fstore = int'(sat16(longint'(frequency) + (longint'(epsilon) >>> 2)));
      for (n = 0; n < 12; n++) begin
        symbol_phase[n] = to_phase((SYMBOL_OFFSET[n] * longint'(fdata)) >>> 3);
        sincos(symbol_phase[n], symbol_cos[n], symbol_sin[n]);
      end
      phase_next = phase + to_phase((28 * longint'(fstore)) >>> 3);

      // pilot power and reciprocal
      power = 0;
      for (k = 0; k < 12; k++) begin
        power += (longint'(weight_i[k]) >>> 3) * (longint'(weight_i[k]) >>> 3);
        power += (longint'(weight_q[k]) >>> 3) * (longint'(weight_q[k]) >>> 3);
      end
      power = fit_unsigned(power, 25, "P");
      power_scaled = power * repeats;
      if (power_scaled == 0)
        power_scaled = 1;
      exponent = 0;
      for (int bit_index = 0; bit_index < 63; bit_index++)
        if (power_scaled[bit_index])
          exponent = bit_index;
      if (exponent >= 7)
        mantissa = int'(power_scaled >> (exponent - 7));
      else
        mantissa = int'(power_scaled << (7 - exponent));
      gain = 65535 / mantissa;

      // lanes
      for (int beat = 0; beat < DATA_BEATS; beat++) begin
        n = beat / 6;
        for (int half = 0; half < 2; half++) begin
          k = 2 * (beat % 6) + half;
          data_i = longint'($signed(beats[12 + beat][24 * half +: 12]));
          data_q = longint'($signed(beats[12 + beat][24 * half + 12 +: 12]));
          u_i = data_i * weight_i[k] + data_q * weight_q[k];
          u_q = data_q * weight_i[k] - data_i * weight_q[k];
          u_i = fit_signed(u_i >>> 6, 21, "u' I");
          u_q = fit_signed(u_q >>> 6, 21, "u' Q");
          v_i = (u_i * symbol_cos[n] + u_q * symbol_sin[n]) >>> 10;
          v_q = (u_q * symbol_cos[n] - u_i * symbol_sin[n]) >>> 10;
          w_i = v_i * gain;
          w_q = v_q * gain;
          if (exponent >= 2) begin
            scaled_i = (w_i + (longint'(1) << (exponent - 2))) >>> (exponent - 1);
            scaled_q = (w_q + (longint'(1) << (exponent - 2))) >>> (exponent - 1);
          end else if (exponent == 1) begin
            scaled_i = w_i;
            scaled_q = w_q;
          end else begin
            scaled_i = 2 * w_i;
            scaled_q = 2 * w_q;
          end
          y_i = sat127(scaled_i);
          y_q = sat127(scaled_q);
          result_re[half] = {y_q[7:0], y_i[7:0]};
        end
        result[beat] = {result_re[1], result_re[0]};
      end

      if (!configured)
        return 1'b0;

      // bank update
      for (int word = 0; word < DATA_BEATS / 2; word++) begin
        bank_location(carrier, word, pairs, bank_index, address);
        new_word = {result[2 * word + 1], result[2 * word]};
        if (repeat_index == 0) begin
          sum_word = new_word;
          bank_known[bank_index][address] = 1'b1;
        end else if (!bank_known[bank_index][address]) begin
          sum_word = 'x;
          unknown_reads++;
        end else begin
          old_word = bank[bank_index][address];
          for (int byte_index = 0; byte_index < 8; byte_index++) begin
            old_re = longint'($signed(old_word[8 * byte_index +: 8]));
            new_re = longint'($signed(new_word[8 * byte_index +: 8]));
            sum_word[8 * byte_index +: 8] = 8'(sat127(old_re + new_re));
          end
        end
        bank[bank_index][address] = sum_word;
        if (last_repeat) begin
          out_beats[2 * word] = sum_word[31:0];
          out_beats[2 * word + 1] = sum_word[63:32];
        end
      end

      // table write-back
      word_written[15:0] = phase_next;
      word_written[31:16] = 16'(fstore);
      word_written[59:58] = last_repeat ? 2'd0 : 2'(repeat_index + 1);
      table_word[carrier] = word_written;
      return last_repeat;
    endfunction

    function void print_last();
      $display("model: carrier %0d word %016h -> %016h configured %0d repeat %0d of %0d", carrier, word_read, word_written, configured, repeat_index, repeats);
      $display("model: f %0d theta %0d (c %0d, s %0d) C (%0d, %0d) alpha %0d epsilon %0d fdata %0d fstore %0d phase' %0d", frequency, theta, cos_theta, sin_theta, correlation_i, correlation_q, alpha, epsilon, fdata, fstore, phase_next);
      $display("model: P %0d Q %0d e %0d M %0d G %0d", power, power_scaled, exponent, mantissa, gain);
      for (int k = 0; k < 12; k++)
        $display("model: k %2d p0 (%0d, %0d) p1 (%0d, %0d) r (%0d, %0d) h (%0d, %0d)", k, pilot0_i[k], pilot0_q[k], pilot1_i[k], pilot1_q[k], raw_i[k], raw_q[k], weight_i[k], weight_q[k]);
      for (int n = 0; n < 12; n++)
        $display("model: n %2d phi %0d (c %0d, s %0d)", n, symbol_phase[n], symbol_cos[n], symbol_sin[n]);
    endfunction

  endclass

endpackage
