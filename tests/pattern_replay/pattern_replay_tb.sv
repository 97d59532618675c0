`timescale 1ns / 1ps

module pattern_replay_tb;

  localparam int CHAINS = 16;
  localparam int MIN_STROBES = 1000;  // compared strobes below which the file proves nothing
  localparam int PRINTED_FAILS = 50;

  // PINS
  localparam int INPUT_PINS = 24;
  localparam int OUTPUT_PINS = 19;

  logic clk = 0;
  logic scan_en;
  logic [INPUT_PINS-1:0] drive = 'x;
  wire [OUTPUT_PINS-1:0] sense;

  eisack dut (
    .clk(clk),
    .rst_n(drive[0]),
    .irq(sense[0]),
    .rx_clk(drive[1]),
    .rx_data(drive[23:8]),
    .tx_clk(sense[1]),
    .tx_data(sense[18:3]),
    .spi_sclk(drive[2]),
    .spi_cs_n(drive[3]),
    .spi_mosi(drive[4]),
    .spi_miso(sense[2]),
    .scan_en(scan_en),
    .test_mode(drive[5])
  );

  int input_pin[string];
  int output_pin[string];

  function automatic void name_pins();
    input_pin["rst_n"] = 0;
    input_pin["rx_clk"] = 1;
    input_pin["spi_sclk"] = 2;
    input_pin["spi_cs_n"] = 3;
    input_pin["spi_mosi"] = 4;
    input_pin["test_mode"] = 5;
    output_pin["irq"] = 0;
    output_pin["tx_clk"] = 1;
    output_pin["spi_miso"] = 2;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      input_pin[$sformatf("rx_data[%0d]", bit_index)] = 8 + bit_index;
      output_pin[$sformatf("tx_data[%0d]", bit_index)] = 3 + bit_index;
    end
  endfunction

  // FILE READING
  typedef string words_t[$];

  int file;
  string path;
  int line_number = 0;

  function automatic void malformed(string reason);
    $fatal(1, "PATTERN REPLAY FAIL: line %0d of %s: %s", line_number, path, reason);
  endfunction

  // Words are split on single spaces, so a doubled space gives an empty word and the line is refused.
  function automatic words_t next_words(bit end_allowed = 0);
    string line;
    words_t words;
    int start;
    forever begin
      line = "";
      if (!$fgets(line, file)) begin
        if (!end_allowed) malformed("the file ends early");
        return words;
      end
      line_number++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      break;
    end
    start = 0;
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " ") begin
        if (index == start) malformed("empty word");
        words.push_back(line.substr(start, index - 1));
        start = index + 1;
      end
    end
    return words;
  endfunction

  function automatic int number(string word, int low, int high);
    int value;
    foreach (word[index]) if (word[index] < "0" || word[index] > "9") malformed($sformatf("%s is no number", word));
    if (word.len() == 0 || word.len() > 9) malformed($sformatf("%s is no number", word));
    value = word.atoi();
    if (value < low || value > high) malformed($sformatf("%0d lies outside %0d to %0d", value, low, high));
    return value;
  endfunction

  function automatic words_t expect_words(string keyword, int count);
    words_t words = next_words();
    if (words[0] != keyword) malformed($sformatf("'%s' found where '%s' belongs", words[0], keyword));
    if (count >= 0 && words.size() != count) malformed($sformatf("'%s' takes %0d words", keyword, count));
    return words;
  endfunction

  function automatic void in_order(words_t words, int index);
    if (words[1] != $sformatf("%0d", index))
      malformed($sformatf("'%s %s' where %0d belongs", words[0], words[1], index));
  endfunction

  function automatic string bits(string word, int length, bit masked_allowed);
    if (word.len() != length) malformed($sformatf("%0d characters where %0d belong", word.len(), length));
    foreach (word[index]) begin
      if (!(word[index] inside {"0", "1"}) && !(masked_allowed && word[index] == "X"))
        malformed($sformatf("character '%s' at position %0d", word.substr(index, index), index));
    end
    return word;
  endfunction

  // HEADER
  realtime cycle_ns, input_ns, strobe_ns, clock_fall_ns;
  int shift_cycles;
  int pattern_count;
  int scan_in[CHAINS];
  int scan_out[CHAINS];
  string scan_out_names[CHAINS];
  int latency[CHAINS];
  int force_pins[$];
  string force_names[$];
  int measure_pins[$];
  string measure_names[$];
  logic [INPUT_PINS-1:0] hold_level = 'x;
  logic [INPUT_PINS-1:0] held = '0;

  function automatic void read_header();
    words_t words;
    bit taken[int];

    words = expect_words("format", 3);
    if (words[1] != "eisack_scan_patterns" || words[2] != "1") malformed("not format eisack_scan_patterns 1");
    cycle_ns = number(expect_words("cycle_ns", 2)[1], 1, 100000);
    input_ns = number(expect_words("input_ns", 2)[1], 0, 100000);
    strobe_ns = number(expect_words("strobe_ns", 2)[1], 0, 100000);
    clock_fall_ns = cycle_ns / 2;
    if (!(input_ns < clock_fall_ns && clock_fall_ns < strobe_ns && strobe_ns < cycle_ns))
      malformed("the bench needs input_ns < cycle_ns / 2 < strobe_ns < cycle_ns");
    shift_cycles = number(expect_words("shift_cycles", 2)[1], 1, 100000);

    for (int chain = 0; chain < CHAINS; chain++) begin
      words = expect_words("chain", 5);
      in_order(words, chain);
      if (!input_pin.exists(words[2])) malformed($sformatf("%s is no input", words[2]));
      if (!output_pin.exists(words[3])) malformed($sformatf("%s is no output", words[3]));
      scan_in[chain] = input_pin[words[2]];
      scan_out[chain] = output_pin[words[3]];
      scan_out_names[chain] = words[3];
      latency[chain] = number(words[4], 1, shift_cycles);
      if (taken.exists(scan_in[chain])) malformed($sformatf("%s scans two chains", words[2]));
      taken[scan_in[chain]] = 1;
    end

    words = expect_words("inputs", -1);
    for (int index = 1; index < words.size(); index++) begin
      if (!input_pin.exists(words[index])) malformed($sformatf("%s is no input the bench drives", words[index]));
      force_pins.push_back(input_pin[words[index]]);
      force_names.push_back(words[index]);
    end

    words = expect_words("outputs", -1);
    for (int index = 1; index < words.size(); index++) begin
      if (!output_pin.exists(words[index])) malformed($sformatf("%s is no output", words[index]));
      measure_pins.push_back(output_pin[words[index]]);
      measure_names.push_back(words[index]);
    end

    words = expect_words("hold", -1);
    for (int index = 1; index < words.size(); index++) begin
      int split = words[index].len() - 2;
      string name;
      if (split < 1 || words[index][split] != "=" || !(words[index][split+1] inside {"0", "1"}))
        malformed($sformatf("%s is not port=0 or port=1", words[index]));
      name = words[index].substr(0, split - 1);
      if (!input_pin.exists(name)) malformed($sformatf("%s is no input the bench drives", name));
      if (name inside {force_names}) malformed($sformatf("%s is both held and forced", name));
      held[input_pin[name]] = 1;
      hold_level[input_pin[name]] = words[index][split+1] == "1";
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (held[scan_in[chain]]) malformed("a scan input is held");

    pattern_count = number(expect_words("patterns", 2)[1], 1, 1000000);
  endfunction

  // PATTERNS
  string load_bits[CHAINS];
  string force_bits;
  string measure_bits;
  string unload_bits[CHAINS];

  function automatic void read_pattern(int pattern);
    words_t words;
    in_order(expect_words("pattern", 2), pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      words = expect_words("load", 3);
      in_order(words, chain);
      load_bits[chain] = bits(words[2], shift_cycles, 0);
    end
    force_bits = bits(expect_words("force", 2)[1], force_pins.size(), 0);
    measure_bits = bits(expect_words("measure", 2)[1], measure_pins.size(), 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      words = expect_words("unload", 3);
      in_order(words, chain);
      unload_bits[chain] = bits(words[2], shift_cycles, 1);
    end
    void'(expect_words("end", 1));
  endfunction

  // COMPARES
  int strobes = 0;
  int mismatches = 0;
  int unload_mismatches = 0;
  int measure_mismatches = 0;
  int tester_cycle = 0;

  function automatic void compare(int pattern, string phase, string port, int pin, string cycle, byte expected);
    logic want = expected == "1";
    strobes++;
    if (sense[pin] !== want) begin
      mismatches++;
      if (phase == "unload") unload_mismatches++;
      else measure_mismatches++;
      if (mismatches <= PRINTED_FAILS) begin
        $display("FAIL pattern %0d %s %s cycle %s (tester cycle %0d): expected %s, seen %b", pattern, phase, port,
                 cycle, tester_cycle, expected, sense[pin]);
      end
      if (mismatches == PRINTED_FAILS) $display("further mismatches are counted, not printed");
    end
  endfunction

  // TESTER CYCLES
  task automatic begin_cycle(bit pulse);
    clk = pulse;
    #(input_ns);
  endtask

  task automatic strobe_time();
    #(clock_fall_ns - input_ns);
    clk = 0;
    #(strobe_ns - clock_fall_ns);
  endtask

  task automatic end_cycle();
    #(cycle_ns - strobe_ns);
    tester_cycle++;
  endtask

  // SHIFT AND CAPTURE
  int trace = -1;  // pattern whose measure and unload levels are printed

  // The unload of the pattern replayed before is compared while this one is shifted in. The last phase
  // shifts zeros.

  task automatic shift(int unloaded, string expected[CHAINS], bit last);
    string traced[CHAINS];
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      begin_cycle(cycle > 0);
      scan_en = 1;
      if (cycle < shift_cycles)
        for (int chain = 0; chain < CHAINS; chain++)
          drive[scan_in[chain]] = last ? 1'b0 : load_bits[chain][cycle] == "1";
      strobe_time();
      if (unloaded >= 0 && cycle < shift_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (expected[chain][cycle] != "X")
            compare(unloaded, "unload", scan_out_names[chain], scan_out[chain], $sformatf("%0d", cycle),
                    expected[chain][cycle]);
          if (unloaded == trace) traced[chain] = {traced[chain], $sformatf("%b", sense[scan_out[chain]])};
        end
      end
      end_cycle();
    end
    if (unloaded >= 0 && unloaded == trace)
      foreach (traced[chain]) $display("seen unload %0d %s", chain, traced[chain]);
  endtask

  task automatic capture(int pattern);
    string traced;
    begin_cycle(0);
    scan_en = 0;
    foreach (force_pins[index]) drive[force_pins[index]] = force_bits[index] == "1";
    strobe_time();
    foreach (measure_pins[index]) begin
      if (measure_bits[index] != "X")
        compare(pattern, "measure", measure_names[index], measure_pins[index], "C0", measure_bits[index]);
      if (pattern == trace) traced = {traced, $sformatf("%b", sense[measure_pins[index]])};
    end
    if (pattern == trace) $display("seen measure %s", traced);
    end_cycle();

    begin_cycle(1);
    strobe_time();
    end_cycle();
  endtask

  // REPLAY
  // A selected pattern is loaded in full, so its unload does not depend on the pattern applied before it
  // as long as the file masks every capture that the memories feed.
  initial begin
    int first;
    int count;
    int every;
    int applied;
    int previous;
    string previous_unload[CHAINS];

    name_pins();
    if (!$value$plusargs("patterns=%s", path)) $fatal(1, "PATTERN REPLAY FAIL: no +patterns=FILE");
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("count=%d", count)) count = -1;
    if (!$value$plusargs("every=%d", every)) every = 1;
    void'($value$plusargs("trace=%d", trace));
    if (first < 0 || every < 1) $fatal(1, "PATTERN REPLAY FAIL: +first must be 0 or more and +every 1 or more");

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "PATTERN REPLAY FAIL: cannot open %s", path);
    read_header();
    if (first >= pattern_count) $fatal(1, "PATTERN REPLAY FAIL: +first=%0d, but the file holds %0d patterns", first,
                                       pattern_count);
    $display("%0d patterns of %0d shift cycles in %s, from pattern %0d, %s, every %0d", pattern_count, shift_cycles,
             path, first, count < 0 ? "to the end" : $sformatf("%0d at most", count), every);

    for (int index = 0; index < INPUT_PINS; index++) if (held[index]) drive[index] = hold_level[index];

    applied = 0;
    previous = -1;
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      read_pattern(pattern);
      if (pattern < first || (count >= 0 && pattern >= first + count) || (pattern - first) % every != 0) continue;
      shift(previous, previous_unload, 0);
      capture(pattern);
      previous_unload = unload_bits;
      previous = pattern;
      applied++;
      if (applied % 100 == 0) $display("%0d patterns applied, up to pattern %0d", applied, pattern);
    end
    if (next_words(1).size() != 0) malformed("text after the last pattern");
    $fclose(file);
    shift(previous, previous_unload, 1);

    // RESULT
    $display("%0d patterns applied in %0d tester cycles, %0d strobes compared, %0d unload and %0d measure mismatches",
             applied, tester_cycle, strobes, unload_mismatches, measure_mismatches);
    if (mismatches == 0 && strobes < MIN_STROBES)
      $display("FAIL only %0d strobes compared, fewer than %0d", strobes, MIN_STROBES);
    if (mismatches > 0 || strobes < MIN_STROBES) begin
      $error("PATTERN REPLAY FAIL mismatches=%0d", mismatches);
    end else begin
      $display("PATTERN REPLAY PASS patterns=%0d strobes=%0d", applied, strobes);
    end
    $finish;
  end

endmodule
