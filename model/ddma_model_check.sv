// Self-checking run of the reference model on cases built from the specification's formulas.
module ddma_model_check;
  import ddma_model_pkg::*;

  localparam real GAIN = 1.64676;
  localparam real TWO_PI = 6.283185307179586;

  bin_t        spectrum [256];
  config_t     cfg;
  out_word_t   words [$];
  score_word_t scores [$];
  int unsigned random_state = 32'h2545_f491;
  real         worst_full_scale;
  real         worst_small;

  // UTILITIES
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic real distance(input real a, input real b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Twelve truncating steps leave up to about 8 LSB, and the residue of the last step up to
  // 7/65536 of a turn, which grows with the magnitude. The limit allows 12 LSB and 8/65536 turn.
  function automatic real rotation_limit(input real amplitude);
    return 12.0 + amplitude * TWO_PI * 8.0 / 65536.0;
  endfunction

  function automatic int modulo(input int value, input int base);
    return ((value % base) + base) % base;
  endfunction

  function automatic int expected_angle(input int transmitter, input int receiver, input int base_bin,
                                        input int hypothesis);
    int unfolded;
    int angle;

    unfolded = base_bin + 64 * (hypothesis / 4) + 256 * (hypothesis % 4 - 2);
    angle = int'(cfg.cal[8 * transmitter + receiver]);
    if (transmitter >= 2)
      angle = angle + int'(cfg.stagger) * unfolded;
    return modulo(angle, 4096);
  endfunction

  function automatic void set_sample(input int bin, input int receiver, input int in_i, input int in_q);
    spectrum[bin][32 * receiver +: 16] = 16'(in_i);
    spectrum[bin][32 * receiver + 16 +: 16] = 16'(in_q);
  endfunction

  function automatic int field_i(input bin_t bin, input int receiver);
    return int'($signed(bin[32 * receiver +: 16]));
  endfunction

  function automatic int field_q(input bin_t bin, input int receiver);
    return int'($signed(bin[32 * receiver + 16 +: 16]));
  endfunction

  function automatic void clear_spectrum();
    for (int n = 0; n < 256; n++)
      spectrum[n] = '0;
  endfunction

  function automatic void random_calibration(input int stagger);
    cfg.threshold = 21'd10000;
    cfg.stagger = 12'(stagger);
    for (int n = 0; n < 32; n++)
      cfg.cal[n] = 12'(next_random());
  endfunction

  // ROTATOR
  task automatic check_rotation(input int in_i, input int in_q, input int theta, inout real worst);
    logic signed [17:0] out_i;
    logic signed [17:0] out_q;
    real                angle;
    real                expected_i;
    real                expected_q;
    real                error;

    rotate(16'(in_i), 16'(in_q), 12'(theta), out_i, out_q);
    angle = -TWO_PI * real'(theta) / 4096.0;
    expected_i = GAIN * (real'(in_i) * $cos(angle) - real'(in_q) * $sin(angle));
    expected_q = GAIN * (real'(in_i) * $sin(angle) + real'(in_q) * $cos(angle));
    error = distance(real'(out_i), expected_i);
    if (distance(real'(out_q), expected_q) > error)
      error = distance(real'(out_q), expected_q);
    if (error > worst)
      worst = error;
    if (error > rotation_limit(GAIN * $sqrt(real'(in_i) * in_i + real'(in_q) * in_q)))
      $error("rotate(%0d, %0d) by -%0d gave (%0d, %0d), expected (%f, %f)",
             in_i, in_q, theta, out_i, out_q, expected_i, expected_q);
  endtask

  task automatic check_rotator();
    int                 corner_i [6] = '{1000, 0, -20000, 32767, -32768, 100};
    int                 corner_q [6] = '{0, 1000, 12345, -32768, -32768, -3};
    logic signed [17:0] turned_i;
    logic signed [17:0] turned_q;
    logic signed [17:0] direct_i;
    logic signed [17:0] direct_q;
    int                 in_i;
    int                 in_q;
    int                 theta;

    // quarter turns against floating point
    for (int quarter = 0; quarter < 4; quarter++)
      for (int s = 0; s < 6; s++)
        check_rotation(corner_i[s], corner_q[s], 1024 * quarter, worst_full_scale);

    // a quarter turn of the angle is an exact quarter turn of the sample
    for (int n = 0; n < 1000; n++) begin
      in_i = random_between(-32767, 32767);
      in_q = random_between(-32767, 32767);
      theta = random_between(0, 4095);
      rotate(16'(in_i), 16'(in_q), 12'(theta + 1024), turned_i, turned_q);
      rotate(16'(in_q), 16'(-in_i), 12'(theta), direct_i, direct_q);
      if (turned_i != direct_i || turned_q != direct_q)
        $error("rotate(%0d, %0d) by -(%0d + 1024) differs from rotate(%0d, %0d) by -%0d",
               in_i, in_q, theta, in_q, -in_i, theta);
    end

    // random angles
    for (int n = 0; n < 4000; n++) begin
      in_i = (n < 2000) ? random_between(-32768, 32767) : random_between(-300, 300);
      in_q = (n < 2000) ? random_between(-32768, 32767) : random_between(-300, 300);
      theta = random_between(0, 4095);
      if (n < 2000)
        check_rotation(in_i, in_q, theta, worst_full_scale);
      else
        check_rotation(in_i, in_q, theta, worst_small);
    end

    $display("rotator: worst error %.1f LSB at full scale, %.1f LSB below 300", worst_full_scale, worst_small);
  endtask

  // TARGET
  // Copy i of the target sits at bin b + 64i, and channel (t, r) carries exactly the phase that
  // compensation removes under the true hypothesis, so only that hypothesis adds up coherently.
  function automatic void build_target(input int base_bin, input int hypothesis, input int amplitude);
    int  noise_i;
    int  noise_q;
    int  transmitter;
    int  theta;
    real angle;

    for (int n = 0; n < 256; n++)
      for (int r = 0; r < 8; r++) begin
        noise_i = random_between(-40, 40);
        noise_q = random_between(-40, 40);
        set_sample(n, r, noise_i, noise_q);
      end
    for (int copy = 0; copy < 4; copy++) begin
      transmitter = modulo(copy - hypothesis / 4, 4);
      for (int r = 0; r < 8; r++) begin
        theta = expected_angle(transmitter, r, base_bin, hypothesis);
        angle = TWO_PI * real'(theta) / 4096.0;
        set_sample(base_bin + 64 * copy, r, int'(amplitude * $cos(angle)), int'(amplitude * $sin(angle)));
      end
    end
  endfunction

  // Every channel of the vector is compared with the sample of its copy, rotated in floating point.
  task automatic check_vector(input int base_bin, input int hypothesis, input int candidate);
    int  word;
    int  transmitter;
    int  receiver;
    int  copy;
    int  theta;
    int  got_i;
    int  got_q;
    int  in_i;
    int  in_q;
    real angle;
    real expected_i;
    real expected_q;
    real limit;

    for (int j = 0; j < 16; j++) begin
      word = 1 + 17 * candidate + 1 + j;
      transmitter = j / 4;
      copy = modulo(transmitter + hypothesis / 4, 4);
      for (int channel = 0; channel < 2; channel++) begin
        receiver = 2 * (j % 4) + channel;
        theta = expected_angle(transmitter, receiver, base_bin, hypothesis);
        angle = -TWO_PI * real'(theta) / 4096.0;
        in_i = field_i(spectrum[base_bin + 64 * copy], receiver);
        in_q = field_q(spectrum[base_bin + 64 * copy], receiver);
        expected_i = GAIN * (real'(in_i) * $cos(angle) - real'(in_q) * $sin(angle)) / 2.0;
        expected_q = GAIN * (real'(in_i) * $sin(angle) + real'(in_q) * $cos(angle)) / 2.0;
        limit = rotation_limit(GAIN * $sqrt(real'(in_i) * in_i + real'(in_q) * in_q)) / 2.0 + 1.0;
        if (expected_i > 32767.0)
          expected_i = 32767.0;
        if (expected_i < -32768.0)
          expected_i = -32768.0;
        if (expected_q > 32767.0)
          expected_q = 32767.0;
        if (expected_q < -32768.0)
          expected_q = -32768.0;
        got_i = int'($signed(words[word].data[32 * channel +: 16]));
        got_q = int'($signed(words[word].data[32 * channel + 16 +: 16]));
        if (distance(real'(got_i), expected_i) > limit || distance(real'(got_q), expected_q) > limit)
          $error("base bin %0d word %0d channel %0d: (%0d, %0d), expected (%f, %f)",
                 base_bin, j, 2 * j + channel, got_i, got_q, expected_i, expected_q);
      end
    end
  endtask

  task automatic check_target(input int base_bin, input int hypothesis, input int stagger, input int amplitude,
                              input int lanes);
    logic [31:0] score [16];
    logic [31:0] runner_up;
    logic [31:0] others;
    int          best;
    int          gate_number;
    int          set_index;
    int          slot;
    real         coherent;
    logic [63:0] expected;

    random_calibration(stagger);
    build_target(base_bin, hypothesis, amplitude);

    // scores
    score_candidate(spectrum, base_bin, cfg, score, best, runner_up);
    if (best != hypothesis)
      $error("target at base bin %0d, h = %0d, stagger %0d: best h = %0d", base_bin, hypothesis, stagger, best);
    others = '0;
    for (int h = 0; h < 16; h++)
      if (h != hypothesis && score[h] > others)
        others = score[h];
    if (runner_up != others)
      $error("target at base bin %0d: runner-up %0d, expected %0d", base_bin, runner_up, others);

    // With no stagger the four velocities score exactly alike, and the lowest h must win the tie.
    if ((stagger != 0) != (runner_up < score[hypothesis]))
      $error("target at base bin %0d, stagger %0d: runner-up %0d, best %0d", base_bin, stagger, runner_up,
             score[hypothesis]);
    coherent = 32.0 * amplitude * GAIN / 128.0;
    if (distance(real'(score[hypothesis]), coherent * coherent) > 0.03 * coherent * coherent)
      $error("target at base bin %0d: score %0d, expected about %f", base_bin, score[hypothesis],
             coherent * coherent);

    // output stream
    gate_number = random_between(0, 200000);
    set_index = gate_number % 2;
    gate_output(spectrum, 256, cfg, gate_number, set_index, lanes, words, scores);
    slot = 512 / lanes;
    if (words.size() != 18 || scores.size() != 16)
      $error("target gate: %0d words and %0d scores", words.size(), scores.size());
    expected = {42'd0, 1'(set_index), 1'b0, 4'd1, 16'(gate_number)};
    if (words[0].data !== expected || !words[0].first || words[0].offset != 304 + 2 * slot)
      $error("target gate header %h at %0d, expected %h", words[0].data, words[0].offset, expected);
    expected = {runner_up[29:6], score[hypothesis][29:6], 3'd0, 3'd0, 4'(hypothesis), 6'(base_bin)};
    if (words[1].data !== expected || words[1].first || words[1].offset != 305 + 2 * slot)
      $error("target candidate header %h at %0d, expected %h", words[1].data, words[1].offset, expected);
    for (int j = 0; j < 16; j++)
      if (words[2 + j].first || words[2 + j].offset != 306 + 2 * slot + j)
        $error("target vector word %0d at %0d", j, words[2 + j].offset);
    check_vector(base_bin, hypothesis, 0);

    // score words
    for (int h = 0; h < 16; h++) begin
      expected = {16'(gate_number), 3'd0, 3'd0, 6'(base_bin), 4'(h), score[h]};
      if (scores[h].address !== {1'(gate_number % 2), 3'd0, 4'(h)} || scores[h].data !== expected)
        $error("score word %0d: %h at %h, expected %h", h, scores[h].data, scores[h].address, expected);
    end
  endtask

  // Diagonal full-scale samples turned onto an axis exceed 16 bits after the halving and must saturate.
  task automatic check_saturation();
    logic [63:0] word;

    clear_spectrum();
    cfg = '0;
    cfg.threshold = 21'd1000;
    for (int n = 0; n < 32; n++)
      cfg.cal[n] = (n % 2 == 0) ? 12'd3584 : 12'd512;
    for (int copy = 0; copy < 4; copy++)
      for (int r = 0; r < 8; r++)
        if (r % 2 == 0)
          set_sample(9 + 64 * copy, r, -32768, -32768);
        else
          set_sample(9 + 64 * copy, r, 32767, 32767);
    gate_output(spectrum, 256, cfg, 0, 0, 16, words, scores);
    if (words.size() != 18)
      $error("saturation gate: %0d words", words.size());
    else
      for (int j = 0; j < 16; j++) begin
        word = words[2 + j].data;
        if (word[31:16] !== 16'h8000 || word[47:32] !== 16'h7fff)
          $error("saturation word %0d: %h", j, word);
      end
    check_vector(9, 0, 0);
  endtask

  // CANDIDATES
  // Each magnitude is set by a pair with max(|I|, |Q|) + floor(min(|I|, |Q|) / 2) equal to it.
  function automatic void add_power(input int bin, input int receiver, input int value, input int style);
    int part;

    part = value / 4;
    case (style)
      0: set_sample(bin, receiver, value, 0);
      1: set_sample(bin, receiver, 0, -value);
      default: set_sample(bin, receiver, -(value - part), 2 * part);
    endcase
  endfunction

  function automatic void add_fold(input int base_bin, input int value);
    int part [4];

    part[0] = value / 2;
    part[1] = value / 4;
    part[2] = value / 8;
    part[3] = value - part[0] - part[1] - part[2];
    for (int copy = 0; copy < 4; copy++)
      add_power(base_bin + 64 * copy, (base_bin + copy) % 8, part[copy], copy % 3);
  endfunction

  task automatic check_magnitude(input int in_i, input int in_q, input int expected);
    logic [15:0] result;

    result = magnitude(16'(in_i), 16'(in_q));
    if (int'(result) != expected)
      $error("magnitude(%0d, %0d) = %0d, expected %0d", in_i, in_q, result, expected);
  endtask

  task automatic check_candidates();
    int          list_bin [11] = '{3, 20, 10, 11, 50, 40, 5, 30, 31, 60, 22};
    int          list_fold [11] = '{5000, 4000, 3000, 3000, 3000, 2500, 2000, 2000, 2000, 1500, 1001};
    int          expected_fold [64];
    int          count;
    int          base_bin [8];
    logic [20:0] fold [64];
    out_word_t   fast_words [$];
    score_word_t fast_scores [$];
    int          slot;
    int          latency_cycles;

    // magnitudes
    check_magnitude(-32768, -32768, 49152);
    check_magnitude(-32768, 32767, 49151);
    check_magnitude(3, -7, 8);
    check_magnitude(-5, 4, 7);
    check_magnitude(1, 1, 1);
    check_magnitude(0, -1, 1);

    // more than eight above threshold, ties at the cut, one bin exactly at threshold
    clear_spectrum();
    for (int b = 0; b < 64; b++)
      expected_fold[b] = 0;
    for (int n = 0; n < 11; n++) begin
      add_fold(list_bin[n], list_fold[n]);
      expected_fold[list_bin[n]] = list_fold[n];
    end
    add_fold(21, 1000);
    expected_fold[21] = 1000;
    add_fold(0, 999);
    expected_fold[0] = 999;
    find_candidates(spectrum, 21'd1000, count, base_bin, fold);
    for (int b = 0; b < 64; b++)
      if (int'(fold[b]) != expected_fold[b])
        $error("fold of base bin %0d is %0d, expected %0d", b, fold[b], expected_fold[b]);
    if (count != 8)
      $error("%0d candidates, expected 8", count);
    for (int c = 0; c < 8; c++)
      if (base_bin[c] != list_bin[c])
        $error("candidate %0d at base bin %0d, expected %0d", c, base_bin[c], list_bin[c]);

    // strict threshold
    clear_spectrum();
    add_fold(21, 1000);
    find_candidates(spectrum, 21'd1000, count, base_bin, fold);
    if (count != 0)
      $error("fold equal to the threshold gave %0d candidates", count);
    find_candidates(spectrum, 21'd999, count, base_bin, fold);
    if (count != 1 || base_bin[0] != 21)
      $error("fold above the threshold gave %0d candidates", count);

    // full scale on every bin
    for (int n = 0; n < 256; n++)
      for (int r = 0; r < 8; r++)
        set_sample(n, r, -32768, -32768);
    find_candidates(spectrum, 21'd1572864, count, base_bin, fold);
    if (count != 0 || fold[63] != 21'd1572864)
      $error("full scale: %0d candidates, fold %0d", count, fold[63]);
    find_candidates(spectrum, 21'd1572863, count, base_bin, fold);
    if (count != 8 || base_bin[0] != 0 || base_bin[7] != 7)
      $error("full scale: %0d candidates from base bin %0d to %0d", count, base_bin[0], base_bin[7]);

    // eight-candidate gate at both lane counts
    clear_spectrum();
    for (int n = 0; n < 11; n++)
      add_fold(list_bin[n], list_fold[n]);
    random_calibration(123);
    cfg.threshold = 21'd1000;
    gate_output(spectrum, 256, cfg, 70001, 1, 16, fast_words, fast_scores);
    gate_output(spectrum, 256, cfg, 70001, 1, 8, words, scores);
    if (fast_words.size() != 137 || words.size() != 137 || fast_scores.size() != 128 || scores.size() != 128)
      $error("full gate: %0d and %0d words", fast_words.size(), words.size());
    for (int w = 0; w < 137; w++)
      if (fast_words[w].data !== words[w].data || fast_words[w].first !== words[w].first)
        $error("word %0d differs between 16 and 8 lanes", w);
    for (int s = 0; s < 128; s++)
      if (fast_scores[s].address !== scores[s].address || fast_scores[s].data !== scores[s].data)
        $error("score word %0d differs between 16 and 8 lanes", s);
    if (fast_words[0].data !== 64'h0000_0000_0028_1171)
      $error("full gate header %h", fast_words[0].data);
    for (int c = 0; c < 8; c++)
      if (fast_words[1 + 17 * c].data[12:0] !== {3'(c), fast_words[1 + 17 * c].data[9:6], 6'(list_bin[c])})
        $error("candidate header %0d: %h", c, fast_words[1 + 17 * c].data);
    for (int s = 0; s < 128; s++)
      if (scores[s].address !== {1'b1, 7'(s)} || scores[s].data[63:32] !== {16'd4465, 3'd0, 3'(s / 16),
                                                                            6'(list_bin[s / 16]), 4'(s % 16)})
        $error("score word %0d: %h at %h", s, scores[s].data, scores[s].address);

    // schedule
    for (int lanes = 8; lanes <= 16; lanes += 8) begin
      slot = 512 / lanes;
      latency_cycles = (lanes == 16) ? 368 : 432;
      if (latency(lanes) != latency_cycles)
        $error("latency at %0d lanes is %0d", lanes, latency(lanes));
      for (int w = 0; w < 137; w++) begin
        if (w == 0 && (lanes == 16 ? fast_words[w].offset : words[w].offset) != latency_cycles)
          $error("gate header offset at %0d lanes", lanes);
        if (w > 0 && (lanes == 16 ? fast_words[w].offset : words[w].offset)
                     != latency_cycles + 1 + ((w - 1) / 17) * slot + (w - 1) % 17)
          $error("word %0d offset at %0d lanes", w, lanes);
      end
      if ((lanes == 16 ? fast_words[136].offset : words[136].offset) != latency_cycles + 7 * slot + 17)
        $error("last word offset at %0d lanes", lanes);
    end
  endtask

  // CUT-SHORT GATE
  task automatic check_cut_short();
    int received [3] = '{0, 100, 255};
    int reads [20];
    int writes [20];

    random_calibration(37);
    build_target(12, 9, 8000);
    foreach (received[n]) begin
      gate_output(spectrum, received[n], cfg, 65537, 1, 16, words, scores);
      if (words.size() != 1 || scores.size() != 0)
        $error("cut after %0d bins: %0d words, %0d scores", received[n], words.size(), scores.size());
      if (words[0].data !== 64'h0000_0000_0030_0001 || !words[0].first || words[0].offset != 368)
        $error("cut after %0d bins: header %h at %0d", received[n], words[0].data, words[0].offset);
    end

    // SRAM accesses of a complete and a cut-short gate
    sram_accesses(5, 256, 3, 1'b0, reads, writes);
    for (int m = 0; m < 20; m++)
      if (reads[m] != ((m >= 8 && m < 16) ? 12 : (m >= 18) ? 48 : 0)
          || writes[m] != ((m >= 8 && m < 16) ? 256 : (m >= 16) ? 48 : 0))
        $error("complete gate: SRAM %0d has %0d reads, %0d writes", m, reads[m], writes[m]);
    sram_accesses(4, 100, 3, 1'b0, reads, writes);
    for (int m = 0; m < 20; m++)
      if (reads[m] != 0 || writes[m] != ((m < 8) ? 100 : 0))
        $error("cut-short gate: SRAM %0d has %0d reads, %0d writes", m, reads[m], writes[m]);
  endtask

  // ABOVE-THRESHOLD COUNT
  // Header bits [28:22] at feature level 2 against the folds that the case sets. A fold equal to the threshold is
  // not above it, and feature level 1 leaves the field at zero.
  task automatic check_above_count();
    int          fold_value [10] = '{5000, 4000, 3000, 3000, 3000, 2500, 2000, 2000, 1001, 1000};
    logic [63:0] expected;

    clear_spectrum();
    random_calibration(37);
    cfg.threshold = 21'd1000;
    for (int n = 0; n < 10; n++)
      add_fold(6 * n + 1, fold_value[n]);
    gate_output(spectrum, 256, cfg, 40, 0, 16, words, scores, 2);
    expected = {35'd0, 7'd9, 1'b0, 1'b0, 4'd8, 16'd40};
    if (words[0].data !== expected)
      $error("nine above threshold: header %h, expected %h", words[0].data, expected);
    gate_output(spectrum, 256, cfg, 40, 0, 16, words, scores);
    expected[28:22] = 7'd0;
    if (words[0].data !== expected)
      $error("nine above threshold, feature level 1: header %h, expected %h", words[0].data, expected);

    // every base bin above, and none
    clear_spectrum();
    for (int b = 0; b < 64; b++)
      add_fold(b, 1001 + 7 * b);
    gate_output(spectrum, 256, cfg, 41, 1, 8, words, scores, 2);
    expected = {35'd0, 7'd64, 1'b1, 1'b0, 4'd8, 16'd41};
    if (words[0].data !== expected)
      $error("all 64 above threshold: header %h, expected %h", words[0].data, expected);
    cfg.threshold = 21'd1001 + 21'd7 * 21'd63;
    gate_output(spectrum, 256, cfg, 41, 1, 8, words, scores, 2);
    expected = {35'd0, 7'd0, 1'b1, 1'b0, 4'd0, 16'd41};
    if (words[0].data !== expected)
      $error("none above threshold: header %h, expected %h", words[0].data, expected);

    // a gate cut short reports zero
    cfg.threshold = 21'd1000;
    gate_output(spectrum, 255, cfg, 42, 0, 16, words, scores, 2);
    expected = {35'd0, 7'd0, 1'b0, 1'b1, 4'd0, 16'd42};
    if (words.size() != 1 || words[0].data !== expected)
      $error("cut short at feature level 2: header %h, expected %h", words[0].data, expected);
  endtask

  // RUN
  initial begin
    worst_full_scale = 0.0;
    worst_small = 0.0;
    check_rotator();

    check_target(5, 2, 37, 6000, 16);
    check_target(17, 7, 37, 6000, 16);
    check_target(40, 8, 1001, 6000, 8);
    check_target(63, 13, 1001, 30000, 16);
    check_target(0, 15, 2047, 6000, 8);
    check_target(33, 4, 0, 6000, 16);
    check_saturation();
    $display("targets: best hypothesis found in every case");

    check_candidates();
    $display("candidates: fold, order, ties, threshold and schedule as expected");

    check_cut_short();
    $display("cut-short gate: error header only");

    check_above_count();
    $display("above-threshold count: nine, all, none and a cut-short gate as expected");

    $display("CHECK PASS");
    $finish;
  end

endmodule
