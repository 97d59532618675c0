package eisack_model;

  // LINE GEOMETRY
  localparam int ROW_BYTES = 1080;
  localparam int FRAME_BYTES = 9720;
  localparam int FRAME_WORDS = 4860;
  localparam int FRAME_CYCLES = 14580;
  localparam int PATHS = 16;
  localparam int TRIBUTARIES = 12;
  localparam int MAX_CHANNELS = 7;

  localparam int AU4_SIZE = 2349;
  localparam int STS1_SIZE = 783;
  localparam int TU3_SIZE = 765;

  localparam bit [9:0] I_BITS = 10'h2AA;
  localparam bit [9:0] D_BITS = 10'h155;

  localparam int ACT_NONE = 0;
  localparam int ACT_INC = 1;
  localparam int ACT_DEC = 2;
  localparam int ACT_NEW = 3;

  localparam int STATE_NORM = 0;
  localparam int STATE_AIS = 1;
  localparam int STATE_LOP = 2;

  // pointer word classes of the receiver
  localparam int CLASS_AIS = 0;
  localparam int CLASS_NORMAL = 1;
  localparam int CLASS_INC = 2;
  localparam int CLASS_DEC = 3;
  localparam int CLASS_NDF = 4;
  localparam int CLASS_NEW_VALUE = 5;
  localparam int CLASS_INVALID = 6;

  // how a TU-3 goes on after an H1 whose H2 a new AU-4 pointer cut
  localparam int CUT_SAME_FRAME = 0;    // its H1 again in the same frame
  localparam int CUT_NEXT_FRAME = 1;    // its next H1 in the next frame
  localparam int CUT_AT_H3 = 2;         // its H3 without the H2

  // how a TU-3's H3 or the byte after it comes again without its H2
  localparam int AGAIN_H3 = 0;          // the H3 again before the byte after it
  localparam int AGAIN_H3_AND_BYTE = 1; // the H3 again after the byte after it, and that byte
  localparam int AGAIN_BYTE = 2;        // the byte after the H3 again without the H3

  // CHANNEL ARITHMETIC
  localparam longint MASK40 = 64'h0000_00FF_FFFF_FFFF;
  localparam longint MASK56 = 64'h00FF_FFFF_FFFF_FFFF;
  localparam longint NOMINAL_DS3 = 19304155;
  localparam longint NOMINAL_E3 = 14830230;
  localparam longint LOWPASS_DS3 = 6774195;
  localparam longint WIDE_DS3 = 16776999;
  localparam longint HIGH_DS3 = 16138967;
  localparam longint LOWPASS_E3 = 10813149;
  localparam longint WIDE_E3 = 16775047;
  localparam longint HIGH_E3 = 16561710;

  function automatic longint sign40(longint value);
    longint v = value & MASK40;
    if (v[39]) v = v | ~MASK40;
    return v;
  endfunction

  function automatic longint sign56(longint value);
    longint v = value & MASK56;
    if (v[55]) v = v | ~MASK56;
    return v;
  endfunction

  function automatic int popcount10(bit [9:0] value);
    int n = 0;
    for (int i = 0; i < 10; i++) n += value[i];
    return n;
  endfunction

  function automatic int matches4(bit [3:0] value, bit [3:0] pattern);
    int n = 0;
    for (int i = 0; i < 4; i++) n += (value[i] == pattern[i]);
    return n;
  endfunction

  // PATH PROPERTIES
  function automatic bit path_is_au4(int p);
    return p < 4;
  endfunction

  function automatic int path_group(int p);
    return p < 4 ? p : (p - 4) / 3;
  endfunction

  function automatic int path_maximum(int p, bit sonet_group);
    if (p >= 4 && !sonet_group) return 764;
    return 782;
  endfunction

  function automatic int path_unit(int p);
    return p < 4 ? 3 : 1;
  endfunction

  function automatic int path_size(int p, bit sonet_group);
    if (p < 4) return AU4_SIZE;
    return sonet_group ? STS1_SIZE : TU3_SIZE;
  endfunction

  function automatic bit [1:0] path_size_bits(int p, bit sonet_group);
    return (p >= 4 && sonet_group) ? 2'b00 : 2'b10;
  endfunction

  function automatic int path_reset_pointer(int p, bit sonet_group);
    if (p >= 4 && !sonet_group) return 0;
    return 522;
  endfunction

  function automatic string action_name(int a);
    case (a)
      ACT_INC: return "INC";
      ACT_DEC: return "DEC";
      ACT_NEW: return "NDF";
      default: return "none";
    endcase
  endfunction

  // SCRAMBLER
  // Frame-synchronous 1 + x^6 + x^7, all ones at byte 36 of row 0.
  class scrambler_table;
    static byte unsigned mask[FRAME_BYTES];
    static bit ready = 0;

    static function void build();
      bit [6:0] state = 7'h7F;
      if (ready) return;
      for (int i = 0; i < FRAME_BYTES; i++) begin
        byte unsigned value = 0;
        if (i >= 36) begin
          for (int k = 7; k >= 0; k--) begin
            bit out = state[6];
            value[k] = out;
            state = {state[5:0], state[6] ^ state[5]};
          end
        end
        mask[i] = value;
      end
      ready = 1;
    endfunction
  endclass

  // PRBS OF THE TRIBUTARIES
  // 1 + x^14 + x^15, all ones at the transmit reset.
  class prbs15;
    bit [14:0] state = 15'h7FFF;

    function void restart();
      state = 15'h7FFF;
    endfunction

    function bit next();
      bit out = state[14];
      state = {state[13:0], state[14] ^ state[13]};
      return out;
    endfunction
  endclass

  // Checks that a bit stream obeys b[n] = b[n-14] ^ b[n-15].
  class prbs15_checker;
    bit [14:0] history;
    int seen = 0;
    int errors = 0;
    longint bits = 0;

    function void restart();
      seen = 0;
    endfunction

    function void take(bit b);
      if (seen >= 15) begin
        if (b != (history[13] ^ history[14])) errors++;
      end else begin
        seen++;
      end
      history = {history[13:0], b};
      bits++;
    endfunction
  endclass

  // POINTER EVENTS
  class path_event;
    int path;
    int kind;        // ACT_INC, ACT_DEC, ACT_NEW, or 10 + state for a state change
    int value;
    int path_frame;
    longint word;
    longint stamp;

    function new(int path, int kind, int value, int path_frame, longint word, longint stamp);
      this.path = path;
      this.kind = kind;
      this.value = value;
      this.path_frame = path_frame;
      this.word = word;
      this.stamp = stamp;
    endfunction
  endclass

  // LINE ENGINE
  // One walk over the frame serves three roles: building a line (the bench's own transmitter), checking a
  // line against the transmitter rules (strict), and interpreting it with the receiver rules.
  class line_engine;
    localparam int ROLE_BUILD = 0;
    localparam int ROLE_CHECK = 1;
    localparam int ROLE_RECEIVE = 2;

    int role;
    string name;
    bit scrambled = 1;
    bit [3:0] sonet = 0;
    bit [3:0] sonet_next = 0;
    bit [11:0] e3 = 0;
    bit [11:0] e3_next = 0;

    // position
    int row = 0;
    int column = 0;
    longint word_count = 0;
    longint frame_count = 0;
    longint stamp = 0;          // caller's time of the current word

    // path state
    int ptr[PATHS];
    int act[PATHS];
    int act_value[PATHS];
    bit stuff_pending[PATHS];
    bit cut_pending[PATHS];      // build role: a change cut off before its H3, applied at the next H2
    int cut_pointer[PATHS];
    bit [15:0] pointer_word[PATHS];
    longint h1_stamp[PATHS];     // caller's time of the word that carried H1
    bit h1_open[PATHS];          // an H1 has passed and its H2 not yet
    bit h2_passed[PATHS];        // an H2 has passed since the last H1
    bit h3_passed[PATHS];        // a TU-3 H3 has passed since the last H2
    bit after_h3_passed[PATHS];  // the TU-3 byte after H3 has passed since the last H2 or H3
    int frame_action[PATHS];     // action that the pointer word of the path's frame carries
    longint h1_frame[PATHS];
    bit new_cut[PATHS];          // check role: a new pointer whose H2 was cut, expected from the next H1
    bit [1:0] new_cut_high[PATHS];
    int new_cut_frame[PATHS];
    longint new_cut_stamp[PATHS];
    int path_frame[PATHS];
    int last_action_frame[PATHS];

    // build requests and impairments
    int request[PATHS];
    int request_value[PATHS];
    bit override_valid[PATHS];
    bit [15:0] override_word[PATHS];
    bit framing_corrupt = 0;
    bit [7:0] control_flip[TRIBUTARIES];   // one-shot C-bit error masks

    // receiver state
    int state[PATHS];
    int accepted[PATHS];
    bit confirmed[PATHS];        // the accepted pointer received as a normal pointer since it was taken
    bit acquired[PATHS];         // confirmed since the path entered NORM
    int last_change_frame[PATHS];
    int ais_run[PATHS];
    int invalid_run[PATHS];
    int new_run[PATHS];
    int new_run_value[PATHS];
    int valid_run[PATHS];
    int valid_run_value[PATHS];
    int count_inc[PATHS];
    int count_dec[PATHS];
    int count_ndf[PATHS];
    bit [15:0] alarm = 0;
    bit changed = 0;             // a pointer was interpreted since the caller last looked
    bit [15:0] restarted = 0;    // paths restarted by a structure change
    bit global_hold = 0;         // OOF, LOF or LOS as the bench expects them

    // tributaries
    bit s_data[TRIBUTARIES];
    int control_row[TRIBUTARIES];
    prbs15 generator[TRIBUTARIES];
    prbs15_checker prbs_check[TRIBUTARIES];
    int word_bits[TRIBUTARIES];
    bit word_hold[TRIBUTARIES];

    // pointer bytes of the last word, for impairments of a looped line
    int byte_slot = 0;
    int last_pointer_path[2];
    int last_pointer_byte[2];      // 0 none, 1 H1, 2 H2
    int last_byte_position[2];
    bit interpret_on = 1;

    // findings
    int errors = 0;
    int error_limit = 20;
    path_event events[$];
    path_event decisions[$];     // every pointer of every path, in check role
    path_event cuts[$];          // H1 without its H2: the action in kind and the alignment that followed in value
    path_event repeats[$];       // H2 sent again: the frame's action in kind, 1 in value where the change is made
    path_event agains[$];        // TU-3 H3 or the byte after it sent again: the frame's action in kind, AGAIN_*
    bit log_decisions = 0;
    bit keep_events = 1;
    bit check_spacing = 1;

    function new(int role, string name);
      this.role = role;
      this.name = name;
      scrambler_table::build();
      for (int t = 0; t < TRIBUTARIES; t++) begin
        generator[t] = new();
        prbs_check[t] = new();
        control_flip[t] = 0;
      end
      for (int p = 0; p < PATHS; p++) begin
        request[p] = ACT_NONE;
        override_valid[p] = 0;
      end
      reset_all();
    endfunction

    function void report(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL %s: %s (frame %0d row %0d byte %0d)", name, text, frame_count, row, column);
    endfunction

    // RESETS
    function void reset_path(int p);
      bit sonet_group = sonet[path_group(p)];
      changed = 1;
      ptr[p] = role == ROLE_RECEIVE ? 0 : path_reset_pointer(p, sonet_group);
      act[p] = ACT_NONE;
      act_value[p] = 0;
      stuff_pending[p] = 0;
      cut_pending[p] = 0;
      h1_open[p] = 0;
      h2_passed[p] = 0;
      h3_passed[p] = 0;
      after_h3_passed[p] = 0;
      frame_action[p] = ACT_NONE;
      new_cut[p] = 0;
      path_frame[p] = 0;
      last_action_frame[p] = -100;
      state[p] = STATE_NORM;
      accepted[p] = 0;
      confirmed[p] = 0;
      acquired[p] = 0;
      last_change_frame[p] = -100;
      ais_run[p] = 0;
      invalid_run[p] = 0;
      new_run[p] = 0;
      valid_run[p] = 0;
      count_inc[p] = 0;
      count_dec[p] = 0;
      count_ndf[p] = 0;
    endfunction

    function void reset_all();
      for (int p = 0; p < PATHS; p++) reset_path(p);
      for (int t = 0; t < TRIBUTARIES; t++) begin
        generator[t].restart();
        prbs_check[t].restart();
        s_data[t] = 0;
      end
      alarm = 0;
    endfunction

    // Frame position of the next word, as in a transmit reset.
    function void restart_frame();
      row = 0;
      column = 0;
    endfunction

    // The receiver's soft reset: NORM with pointer 0 and counters at zero.
    function void reset_receiver();
      for (int p = 0; p < PATHS; p++) reset_path(p);
      alarm = 0;
    endfunction

    // STRUCTURE
    function void apply_structure();
      for (int g = 0; g < 4; g++) begin
        if (sonet_next[g] != sonet[g]) begin
          sonet[g] = sonet_next[g];
          reset_path(g);
          restarted[g] = 1;
          for (int s = 0; s < 3; s++) begin
            restarted[4 + 3 * g + s] = 1;
            reset_path(4 + 3 * g + s);
            prbs_check[3 * g + s].restart();
            generator[3 * g + s].restart();
          end
        end
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (e3_next[t] != e3[t]) begin
          e3[t] = e3_next[t];
          restarted[4 + t] = 1;
          reset_path(4 + t);
          prbs_check[t].restart();
          generator[t].restart();
        end
      end
    endfunction

    // EVENTS
    function void log_event(int p, int kind, int value);
      path_event e;
      if (!keep_events) return;
      e = new(p, kind, value, path_frame[p], word_count, stamp);
      events.push_back(e);
    endfunction

    function bit tributary_of_path_held(int t);
      int g = t / 3;
      if (global_hold) return 1;
      if (state[4 + t] != STATE_NORM || !acquired[4 + t]) return 1;
      if (!sonet[g] && (state[g] != STATE_NORM || !acquired[g])) return 1;
      return 0;
    endfunction

    // WORDS
    function bit [15:0] build_word();
      bit [15:0] w;
      begin_word();
      byte_slot = 0;
      w[15:8] = step_byte(0);
      byte_slot = 1;
      w[7:0] = step_byte(0);
      end_word();
      return w;
    endfunction

    function void take_word(bit [15:0] w);
      byte unsigned unused;
      begin_word();
      byte_slot = 0;
      unused = step_byte(w[15:8]);
      byte_slot = 1;
      unused = step_byte(w[7:0]);
      end_word();
    endfunction

    function void begin_word();
      for (int t = 0; t < TRIBUTARIES; t++) word_bits[t] = 0;
    endfunction

    function void end_word();
      for (int t = 0; t < TRIBUTARIES; t++) begin
        word_hold[t] = tributary_of_path_held(t);
        if (role == ROLE_RECEIVE && word_hold[t]) word_bits[t] = 0;
      end
      word_count++;
    endfunction

    function byte unsigned step_byte(byte unsigned in_byte);
      int r = row;
      int b = column;
      int g = b % 4;
      int c = b / 4;
      byte unsigned mask = scrambled ? scrambler_table::mask[r * ROW_BYTES + b] : 8'h00;
      byte unsigned v = 0;
      last_pointer_byte[byte_slot] = 0;
      last_byte_position[byte_slot] = r * ROW_BYTES + b;
      if (r == 0 && b == 0) begin
        apply_structure();
        frame_count++;
      end
      if (role != ROLE_BUILD) v = in_byte ^ mask;
      if (c < 9) v = overhead_byte(r, g, c, v);
      else if (!sonet[g]) begin
        if (role != ROLE_RECEIVE || state[g] == STATE_NORM || act[g] == ACT_NEW)
          v = payload_position(g, ((r + 6) % 9) * 261 + (c - 9), v);
      end else begin
        int s = c % 3;
        int p = 4 + 3 * g + s;
        if (role != ROLE_RECEIVE || state[p] == STATE_NORM || act[p] == ACT_NEW)
          v = payload_position(p, ((r + 6) % 9) * 87 + (c / 3 - 3), v);
      end
      column++;
      if (column == ROW_BYTES) begin
        column = 0;
        row++;
        if (row == 9) row = 0;
      end
      return role == ROLE_BUILD ? (v ^ mask) : 8'h00;
    endfunction

    // OVERHEAD
    function byte unsigned overhead_byte(int r, int g, int c, byte unsigned v);
      byte unsigned expected = 0;
      if (r == 0) begin
        expected = c < 3 ? 8'hF6 : (c < 6 ? 8'h28 : 8'h01);
        if (role == ROLE_BUILD) return (framing_corrupt && c < 6) ? 8'h00 : expected;
        if (role == ROLE_CHECK && v != expected) report($sformatf("framing byte %02x, expected %02x", v, expected));
        return v;
      end
      if (r == 3) begin
        if (!sonet[g]) begin
          case (c)
            0: return h1_byte(g, v);
            3: return h2_byte(g, v);
            6, 7, 8: return h3_byte(g, c - 6, v);
            1, 2: expected = 8'h93;
            default: expected = 8'hFF;
          endcase
        end else begin
          if (c < 3) return h1_byte(4 + 3 * g + c, v);
          if (c < 6) return h2_byte(4 + 3 * g + c - 3, v);
          return h3_byte(4 + 3 * g + c - 6, 0, v);
        end
      end
      if (role == ROLE_BUILD) return expected;
      if (role == ROLE_CHECK && v != expected)
        report($sformatf("overhead byte %02x, expected %02x", v, expected));
      return v;
    endfunction

    // CUT CHANGES
    // A new AU-4 pointer can move the VC-4 after a TU-3's H1 and H2 and before its H3. The TU-3's change of that
    // frame then applies from its next H2, without the H3 byte of a decrement or the stuff byte of an increment.
    // That H2 is the same one sent again when the new VC-4 starts between the H1 and the H2, and otherwise the
    // H2 after the next H1.
    // When the move comes between the H1 and the H2, the H1 is no pointer word. Its increment or decrement is
    // not made, and its new pointer goes out as a normal pointer from the next H1 and applies from the next H2.
    // The cut shows at the next H1, H3 or position 0 of the path, whichever passes first.
    function bit cut_applies(int p);
      return p >= 4 && !sonet[path_group(p)] && act[p] != ACT_NONE;
    endfunction

    function int changed_pointer(int p);
      int maximum = path_maximum(p, sonet[path_group(p)]);
      case (act[p])
        ACT_INC: return role == ROLE_RECEIVE ? accepted[p] : (ptr[p] == maximum ? 0 : ptr[p] + 1);
        ACT_DEC: return role == ROLE_RECEIVE ? accepted[p] : (ptr[p] == 0 ? maximum : ptr[p] - 1);
        ACT_NEW: return act_value[p];
        default: return ptr[p];
      endcase
    endfunction

    // POINTER BYTES
    function byte unsigned h1_byte(int p, byte unsigned v);
      if (h1_open[p]) drop_cut_word(p, frame_count == h1_frame[p] ? CUT_SAME_FRAME : CUT_NEXT_FRAME);
      last_pointer_path[byte_slot] = p;
      last_pointer_byte[byte_slot] = 1;
      h1_stamp[p] = stamp;
      h1_open[p] = 1;
      h1_frame[p] = frame_count;
      h2_passed[p] = 0;
      frame_action[p] = ACT_NONE;
      if (role == ROLE_BUILD) begin
        bit sonet_group = sonet[path_group(p)];
        bit [1:0] ss = path_size_bits(p, sonet_group);
        int base;
        // The words of this frame already announce the pointer of a cut change.
        if (cut_applies(p)) begin
          cut_pending[p] = 1;
          cut_pointer[p] = changed_pointer(p);
        end
        base = cut_pending[p] ? cut_pointer[p] : ptr[p];
        act[p] = request[p];
        act_value[p] = request_value[p];
        request[p] = ACT_NONE;
        frame_action[p] = act[p];
        case (act[p])
          ACT_INC: pointer_word[p] = {4'b0110, ss, 10'(base) ^ I_BITS};
          ACT_DEC: pointer_word[p] = {4'b0110, ss, 10'(base) ^ D_BITS};
          ACT_NEW: pointer_word[p] = {4'b1001, ss, 10'(act_value[p])};
          default: pointer_word[p] = {4'b0110, ss, 10'(base)};
        endcase
        if (act[p] != ACT_NONE) begin
          last_action_frame[p] = path_frame[p];
          log_event(p, act[p], act[p] == ACT_NEW ? act_value[p] : base);
        end
        if (override_valid[p]) pointer_word[p] = override_word[p];
        return pointer_word[p][15:8];
      end
      pointer_word[p][15:8] = v;
      return v;
    endfunction

    function byte unsigned h2_byte(int p, byte unsigned v);
      last_pointer_path[byte_slot] = p;
      last_pointer_byte[byte_slot] = 2;
      h1_open[p] = 0;
      h3_passed[p] = 0;
      after_h3_passed[p] = 0;
      if (h2_passed[p] && role != ROLE_RECEIVE) return repeated_h2(p, v);
      h2_passed[p] = 1;
      if (role == ROLE_BUILD) begin
        if (cut_pending[p]) begin
          ptr[p] = cut_pointer[p];
          cut_pending[p] = 0;
          stuff_pending[p] = 0;
        end
        path_frame[p]++;
        return pointer_word[p][7:0];
      end
      // A receiver outside NORM has dropped the change with the state.
      if (cut_applies(p) && (role == ROLE_CHECK || state[p] == STATE_NORM)) begin
        ptr[p] = changed_pointer(p);
        act[p] = ACT_NONE;
        stuff_pending[p] = 0;
      end
      pointer_word[p][7:0] = v;
      if (role == ROLE_CHECK && new_cut[p]) take_cut_pointer(p, pointer_word[p]);
      if (role == ROLE_CHECK) check_pointer(p, pointer_word[p]);
      else if (interpret_on) interpret_pointer(p, pointer_word[p]);
      else act[p] = ACT_NONE;
      path_frame[p]++;
      return v;
    endfunction

    // A TU-3 makes its change at the first H3 after its H2. A new AU-4 pointer can bring that H3 or the byte
    // after it again without the H2. Such an H3 makes no change, carries no data and cancels the stuff byte, and
    // a stuff byte is sent only once.
    function byte unsigned h3_byte(int p, int k, byte unsigned v);
      bit low_order = p >= 4 && !sonet[path_group(p)];
      int a;
      byte unsigned result;
      if (h1_open[p]) drop_cut_word(p, CUT_AT_H3);
      a = act[p];
      if (low_order && h3_passed[p]) note_again(p, after_h3_passed[p] ? AGAIN_H3_AND_BYTE : AGAIN_H3);
      if (a == ACT_DEC) begin
        bit sonet_group = sonet[path_group(p)];
        int size = path_size(p, sonet_group);
        int unit = path_unit(p);
        int index = ((k - unit * ptr[p]) % size + size) % size;
        result = container_byte(p, index, v);
      end else begin
        if (role == ROLE_CHECK && v != 0) report($sformatf("H3 of path %0d is %02x without a decrement", p, v));
        result = role == ROLE_BUILD ? 8'h00 : v;
      end
      if (low_order) begin
        ptr[p] = changed_pointer(p);
        act[p] = ACT_NONE;
        stuff_pending[p] = a == ACT_INC;
        h3_passed[p] = 1;
        after_h3_passed[p] = 0;
      end
      return result;
    endfunction

    function void note_again(int p, int kind);
      path_event e = new(p, frame_action[p], kind, path_frame[p] - 1, word_count, stamp);
      agains.push_back(e);
    endfunction

    // H2 SENT AGAIN
    // A new AU-4 pointer that starts the VC-4 again between a TU-3's H1 and H2 sends the H2 a second time, and
    // the H3 after it. A change that the frame's H3 has not yet made is made at that H2, and no change is made
    // after it, so the H3 that follows carries no data and the byte after it does. The H2 counts no frame of
    // the path. It carries the low byte of the frame's pointer word again, which is free after an increment or
    // a decrement.
    function byte unsigned repeated_h2(int p, byte unsigned v);
      bit made = cut_applies(p);
      path_event e;
      if (made) begin
        ptr[p] = changed_pointer(p);
        act[p] = ACT_NONE;
        stuff_pending[p] = 0;
      end
      e = new(p, frame_action[p], int'(made), path_frame[p] - 1, word_count, stamp);
      repeats.push_back(e);
      if (role == ROLE_BUILD) return pointer_word[p][7:0];
      if (frame_action[p] != ACT_INC && frame_action[p] != ACT_DEC && v != pointer_word[p][7:0])
        report($sformatf("path %0d H2 %02x sent again, expected %02x", p, v, pointer_word[p][7:0]));
      return v;
    endfunction

    // H1 without H2
    function void drop_cut_word(int p, int alignment);
      int a = ACT_NONE;
      path_event c;
      h1_open[p] = 0;
      if (role == ROLE_BUILD) begin
        a = act[p];
        if (act[p] == ACT_NEW) begin
          cut_pending[p] = 1;
          cut_pointer[p] = act_value[p];
        end
        act[p] = ACT_NONE;
      end else if (role == ROLE_CHECK) begin
        a = lone_action(p);
        if (a < 0) begin
          report($sformatf("path %0d H1 %02x without its H2, with pointer %0d", p, pointer_word[p][15:8], ptr[p]));
          a = ACT_NONE;
        end
        // The value of a new pointer shows with the next word, and so does its decision.
        if (a == ACT_NEW) begin
          new_cut[p] = 1;
          new_cut_high[p] = pointer_word[p][9:8];
          new_cut_frame[p] = path_frame[p];
          new_cut_stamp[p] = h1_stamp[p];
        end else begin
          record_decision(p, a, ptr[p], path_frame[p], h1_stamp[p]);
        end
        if (a != ACT_NONE) count_action(p, a, ptr[p], a != ACT_NEW);
      end
      c = new(p, a, alignment, path_frame[p], word_count, h1_stamp[p]);
      cuts.push_back(c);
      if (role != ROLE_RECEIVE) path_frame[p]++;
    endfunction

    // Action of an H1 byte alone: its N bits and pointer bits 9 and 8.
    function int lone_action(int p);
      bit [7:0] h1 = pointer_word[p][15:8];
      bit [1:0] ss = path_size_bits(p, sonet[path_group(p)]);
      bit [1:0] high = new_cut[p] ? new_cut_high[p] : 2'(ptr[p] >> 8);
      if (h1[7:2] == {4'b1001, ss}) return ACT_NEW;
      if (h1[7:2] != {4'b0110, ss}) return -1;
      case (h1[1:0] ^ high)
        2'b00: return ACT_NONE;
        2'b10: return ACT_INC;
        2'b01: return ACT_DEC;
        default: return -1;
      endcase
    endfunction

    function void take_cut_pointer(int p, bit [15:0] w);
      bit sonet_group = sonet[path_group(p)];
      new_cut[p] = 0;
      if (w[15:10] != {4'b0110, path_size_bits(p, sonet_group)} || w[9:8] != new_cut_high[p] ||
          int'(w[9:0]) > path_maximum(p, sonet_group)) begin
        report($sformatf("path %0d pointer word %04x after a new pointer whose H2 was cut", p, w));
        return;
      end
      ptr[p] = w[9:0];
      record_decision(p, ACT_NEW, ptr[p], new_cut_frame[p], new_cut_stamp[p]);
      log_event(p, ACT_NEW, ptr[p]);
    endfunction

    function void record_decision(int p, int a, int value, int frame, longint at);
      path_event d;
      if (!log_decisions) return;
      d = new(p, a, value, frame, word_count, at);
      decisions.push_back(d);
    endfunction

    function void count_action(int p, int a, int value, bit logged);
      if (check_spacing && path_frame[p] - last_action_frame[p] < 4)
        report($sformatf("path %0d acts in frame %0d after frame %0d", p, path_frame[p], last_action_frame[p]));
      last_action_frame[p] = path_frame[p];
      if (logged) log_event(p, a, value);
    endfunction

    // TRANSMITTER RULES
    function void check_pointer(int p, bit [15:0] w);
      bit sonet_group = sonet[path_group(p)];
      bit [1:0] ss = path_size_bits(p, sonet_group);
      int maximum = path_maximum(p, sonet_group);
      int a = ACT_NONE;
      if (p < 4 && sonet_group) begin
        report($sformatf("AU-4 pointer of SONET group %0d", p));
        return;
      end
      if (w == {4'b0110, ss, 10'(ptr[p])}) a = ACT_NONE;
      else if (w == {4'b0110, ss, 10'(ptr[p]) ^ I_BITS}) a = ACT_INC;
      else if (w == {4'b0110, ss, 10'(ptr[p]) ^ D_BITS}) a = ACT_DEC;
      else if (w[15:10] == {4'b1001, ss} && int'(w[9:0]) <= maximum) a = ACT_NEW;
      else begin
        report($sformatf("path %0d pointer word %04x with pointer %0d", p, w, ptr[p]));
        return;
      end
      act[p] = a;
      act_value[p] = w[9:0];
      frame_action[p] = a;
      record_decision(p, a, a == ACT_NEW ? int'(w[9:0]) : ptr[p], path_frame[p], h1_stamp[p]);
      if (a != ACT_NONE) count_action(p, a, a == ACT_NEW ? int'(w[9:0]) : ptr[p], 1);
    endfunction

    // RECEIVER RULES
    function int classify(int p, bit [15:0] w);
      bit sonet_group = sonet[path_group(p)];
      int maximum = path_maximum(p, sonet_group);
      bit enabled = matches4(w[15:12], 4'b1001) >= 3;
      bit disabled = matches4(w[15:12], 4'b0110) >= 3;
      bit [9:0] value = w[9:0];
      bit [9:0] difference = value ^ 10'(accepted[p]);
      int flipped_i = popcount10(difference & I_BITS);
      int flipped_d = popcount10(difference & D_BITS);
      if (w == 16'hFFFF) return CLASS_AIS;
      if (disabled && int'(value) == accepted[p]) return CLASS_NORMAL;
      if (disabled && flipped_i >= 3 && flipped_d < 3) return CLASS_INC;
      if (disabled && flipped_d >= 3 && flipped_i < 3) return CLASS_DEC;
      if (enabled && int'(value) <= maximum) return CLASS_NDF;
      if (disabled && int'(value) <= maximum) return CLASS_NEW_VALUE;
      return CLASS_INVALID;
    endfunction

    function void enter_state(int p, int s);
      if (state[p] == s) return;
      state[p] = s;
      confirmed[p] = 0;
      acquired[p] = 0;
      ais_run[p] = 0;
      invalid_run[p] = 0;
      new_run[p] = 0;
      valid_run[p] = 0;
      if (s != STATE_NORM) begin
        alarm[p] = 1;
      end
      log_event(p, 10 + s, accepted[p]);
      if (p < 4 && s != STATE_NORM) begin
        for (int k = 0; k < 3; k++) enter_state(4 + 3 * p + k, STATE_AIS);
      end
    endfunction

    function void take_value(int p, int value);
      accepted[p] = value;
      confirmed[p] = 0;
      last_change_frame[p] = path_frame[p];
      act[p] = ACT_NEW;
      act_value[p] = value;
    endfunction

    function void interpret_pointer(int p, bit [15:0] w);
      bit sonet_group = sonet[path_group(p)];
      int maximum = path_maximum(p, sonet_group);
      int cls;
      bit valid;
      act[p] = ACT_NONE;
      if (p < 4 && sonet_group) return;
      if (p >= 4 && !sonet_group && (state[path_group(p)] != STATE_NORM || !acquired[path_group(p)])) return;
      changed = 1;
      cls = classify(p, w);
      // Until the accepted pointer is confirmed, an inverted-bit word is a new value.
      if (!confirmed[p] && (cls == CLASS_INC || cls == CLASS_DEC)) cls = CLASS_NEW_VALUE;
      valid = matches4(w[15:12], 4'b0110) >= 3 && int'(w[9:0]) <= maximum && w != 16'hFFFF;
      case (state[p])
        STATE_NORM: begin
          if (cls != CLASS_AIS) ais_run[p] = 0;
          if (cls != CLASS_NEW_VALUE) new_run[p] = 0;
          if (cls != CLASS_NEW_VALUE && cls != CLASS_INVALID) invalid_run[p] = 0;
          case (cls)
            CLASS_NORMAL: begin
              confirmed[p] = 1;
              acquired[p] = 1;
            end
            CLASS_INC, CLASS_DEC: begin
              if (path_frame[p] - last_change_frame[p] >= 3) begin
                confirmed[p] = 0;
                act[p] = cls == CLASS_INC ? ACT_INC : ACT_DEC;
                accepted[p] = cls == CLASS_INC ? (accepted[p] == maximum ? 0 : accepted[p] + 1)
                                               : (accepted[p] == 0 ? maximum : accepted[p] - 1);
                last_change_frame[p] = path_frame[p];
                if (cls == CLASS_INC) count_inc[p] = count_inc[p] == 255 ? 255 : count_inc[p] + 1;
                else count_dec[p] = count_dec[p] == 255 ? 255 : count_dec[p] + 1;
                log_event(p, act[p], accepted[p]);
              end
            end
            CLASS_NDF: begin
              take_value(p, w[9:0]);
              count_ndf[p] = count_ndf[p] == 255 ? 255 : count_ndf[p] + 1;
              log_event(p, ACT_NEW, accepted[p]);
            end
            CLASS_NEW_VALUE: begin
              if (new_run[p] > 0 && new_run_value[p] == int'(w[9:0])) new_run[p]++;
              else begin
                new_run[p] = 1;
                new_run_value[p] = w[9:0];
              end
              if (new_run[p] == 3) begin
                take_value(p, w[9:0]);
                new_run[p] = 0;
                invalid_run[p] = 0;
                log_event(p, 20, accepted[p]);
              end else begin
                invalid_run[p]++;
              end
            end
            CLASS_INVALID: invalid_run[p]++;
            CLASS_AIS: ais_run[p]++;
            default: ;
          endcase
          if (ais_run[p] == 3) enter_state(p, STATE_AIS);
          else if (invalid_run[p] >= 8) enter_state(p, STATE_LOP);
        end
        default: begin
          if (cls == CLASS_NDF) begin
            enter_state(p, STATE_NORM);
            take_value(p, w[9:0]);
            count_ndf[p] = count_ndf[p] == 255 ? 255 : count_ndf[p] + 1;
            log_event(p, 21, accepted[p]);
          end else if (valid) begin
            ais_run[p] = 0;
            if (valid_run[p] > 0 && valid_run_value[p] == int'(w[9:0])) valid_run[p]++;
            else begin
              valid_run[p] = 1;
              valid_run_value[p] = w[9:0];
            end
            invalid_run[p] = 0;
            if (valid_run[p] == 3) begin
              enter_state(p, STATE_NORM);
              take_value(p, w[9:0]);
              log_event(p, 20, accepted[p]);
            end
          end else if (cls == CLASS_AIS) begin
            valid_run[p] = 0;
            invalid_run[p] = 0;
            ais_run[p]++;
            if (state[p] == STATE_LOP && ais_run[p] == 3) enter_state(p, STATE_AIS);
          end else begin
            valid_run[p] = 0;
            ais_run[p] = 0;
            invalid_run[p]++;
            if (state[p] == STATE_AIS && invalid_run[p] == 8) enter_state(p, STATE_LOP);
          end
        end
      endcase
    endfunction

    // PAYLOAD
    function byte unsigned payload_position(int p, int x, byte unsigned v);
      bit sonet_group = sonet[path_group(p)];
      int size = path_size(p, sonet_group);
      int unit = path_unit(p);
      int maximum = path_maximum(p, sonet_group);
      int index;
      if (x == 0 && h1_open[p]) drop_cut_word(p, CUT_NEXT_FRAME);
      if (x == 0 && p >= 4 && !sonet_group) begin
        if (after_h3_passed[p] && h3_passed[p]) note_again(p, AGAIN_BYTE);
        after_h3_passed[p] = 1;
      end
      if (x == 0) begin
        case (act[p])
          ACT_INC: begin
            if (role != ROLE_RECEIVE) ptr[p] = ptr[p] == maximum ? 0 : ptr[p] + 1;
            else ptr[p] = accepted[p];
            stuff_pending[p] = 1;
          end
          ACT_DEC: ptr[p] = role != ROLE_RECEIVE ? (ptr[p] == 0 ? maximum : ptr[p] - 1) : accepted[p];
          ACT_NEW: ptr[p] = act_value[p];
          default: ;
        endcase
        act[p] = ACT_NONE;
      end
      if (role == ROLE_RECEIVE && state[p] != STATE_NORM) return v;
      if (stuff_pending[p]) begin
        if (x < unit) begin
          if (x == unit - 1) stuff_pending[p] = 0;
          if (role == ROLE_CHECK && v != 0) report($sformatf("increment stuff of path %0d is %02x", p, v));
          return role == ROLE_BUILD ? 8'h00 : v;
        end
        stuff_pending[p] = 0;
      end
      index = ((x - unit * ptr[p]) % size + size) % size;
      return container_byte(p, index, v);
    endfunction

    function byte unsigned container_byte(int p, int index, byte unsigned v);
      int g = path_group(p);
      if (p < 4) return vc4_byte(g, index, v);
      if (sonet[g]) return spe_byte(p - 4, index, v);
      return vc3_byte(p - 4, index, v);
    endfunction

    function byte unsigned fixed_byte(byte unsigned expected, byte unsigned v, string what);
      if (role == ROLE_BUILD) return expected;
      if (role == ROLE_CHECK && v != expected) report($sformatf("%s is %02x, expected %02x", what, v, expected));
      return v;
    endfunction

    function byte unsigned vc4_byte(int g, int i, byte unsigned v);
      int r = i / 261;
      int col = i % 261;
      int s;
      int j;
      int p;
      if (col == 0) begin
        if (r == 0) return role == ROLE_BUILD ? 8'h00 : v;
        return fixed_byte(r == 2 ? 8'h02 : 8'h00, v, "VC-4 path overhead");
      end
      if (col < 3) return fixed_byte(8'h00, v, "VC-4 fixed stuff");
      s = (col - 3) % 3;
      j = (col - 3) / 3;
      p = 4 + 3 * g + s;
      if (j == 0) begin
        if (r == 0) return h1_byte(p, v);
        if (r == 1) return h2_byte(p, v);
        if (r == 2) return h3_byte(p, 0, v);
        return fixed_byte(8'h00, v, "TUG-3 fixed stuff");
      end
      if (role == ROLE_RECEIVE && state[p] != STATE_NORM && act[p] != ACT_NEW) return v;
      return payload_position(p, ((r + 7) % 9) * 85 + (j - 1), v);
    endfunction

    function byte unsigned vc3_byte(int t, int i, byte unsigned v);
      int r = i / 85;
      int col = i % 85;
      if (col == 0) begin
        if (r == 0) return role == ROLE_BUILD ? 8'h00 : v;
        return fixed_byte(r == 2 ? 8'h04 : 8'h00, v, "VC-3 path overhead");
      end
      return tributary_byte(t, r, col - 1, v);
    endfunction

    function byte unsigned spe_byte(int t, int i, byte unsigned v);
      int r = i / 87;
      int col = i % 87;
      if (col == 0) begin
        if (r == 0) return role == ROLE_BUILD ? 8'h00 : v;
        return fixed_byte(r == 2 ? 8'h04 : 8'h00, v, "STS-1 path overhead");
      end
      if (col == 29 || col == 58) return fixed_byte(8'h00, v, "STS-1 fixed stuff");
      return tributary_byte(t, r, col - 1 - (col > 29) - (col > 58), v);
    endfunction

    // CONTAINER
    function byte unsigned tributary_byte(int t, int r, int cc, byte unsigned v);
      int k = e3[t] ? 59 : 77;
      if (cc == 0 || cc > k + 2) return fixed_byte(8'h00, v, "container fixed stuff");
      if (cc == 1) begin
        byte unsigned expected = (r % 3 == 0) ? 8'h00 : 8'hF8;
        int zeros = 0;
        if (role == ROLE_BUILD) begin
          v = expected ^ control_flip[t];
          control_flip[t] = 0;
        end else if (role == ROLE_CHECK && v != expected) begin
          report($sformatf("control byte of tributary %0d row %0d is %02x", t, r, v));
        end
        for (int i = 3; i < 8; i++) zeros += !v[i];
        s_data[t] = zeros >= 3;
        control_row[t] = r;
        return v;
      end
      if (cc <= k + 1) begin
        if (role == ROLE_BUILD) begin
          for (int i = 7; i >= 0; i--) v[i] = generator[t].next();
        end else begin
          for (int i = 7; i >= 0; i--) prbs_check[t].take(v[i]);
        end
        word_bits[t] += 8;
        return v;
      end
      // opportunity byte
      if (role == ROLE_BUILD) begin
        v = 0;
        // A row whose control byte a pointer move skipped carries data in S by its row, as the transmitter's does.
        if (control_row[t] != r) s_data[t] = r % 3 == 0;
        if (s_data[t]) v[5] = generator[t].next();
        for (int i = 4; i >= 0; i--) v[i] = generator[t].next();
        return v;
      end
      if (role == ROLE_CHECK && v[7:6] != 0) report($sformatf("opportunity byte of tributary %0d is %02x", t, v));
      // The transmitter sends data in S by the row. A receiver takes the majority of the last C bits it saw.
      if (role == ROLE_CHECK) s_data[t] = r % 3 == 0;
      if (s_data[t]) begin
        prbs_check[t].take(v[5]);
        word_bits[t] += 1;
      end else if (role == ROLE_CHECK && v[5]) begin
        report($sformatf("S bit of tributary %0d set in row %0d without data, control byte of row %0d",
                         t, r, control_row[t]));
      end
      for (int i = 4; i >= 0; i--) prbs_check[t].take(v[i]);
      word_bits[t] += 5;
      return v;
    endfunction

    function int prbs_errors();
      int n = 0;
      for (int t = 0; t < TRIBUTARIES; t++) n += prbs_check[t].errors;
      return n;
    endfunction
  endclass

  // ANALYZER CHANNEL
  class channel_model;
    bit e3;
    int kp = 16;
    int ki = 31;
    int settle = 1024;
    int decimation = 0;
    int source = 0;

    bit [15:0] gapped;
    longint phase;        // P, 40 bits
    longint nominal;      // N, 40 bits
    longint frequency;    // F, 40 bits
    longint next_frequency;   // F of the latest sample, in use after the next one
    longint integral;     // Q, signed 56 bits
    int words;
    int low;
    int wide;
    int high;
    int measured;
    bit held;
    int settling;
    bit sample_counts;
    longint samples;

    // peaks
    int wide_max;
    int wide_min;
    int high_max;
    int high_min;
    bit peak_seen;

    function new(bit e3);
      this.e3 = e3;
      start();
      clear_peaks();
    endfunction

    function longint nominal_word();
      return e3 ? NOMINAL_E3 : NOMINAL_DS3;
    endfunction

    longint nominal_step;

    function void start();
      nominal_step = nominal_word();
      phase = longint'(gapped) << 24;
      nominal = phase;
      integral = 0;
      frequency = nominal_word();
      next_frequency = frequency;
      words = 0;
      low = 0;
      wide = 0;
      high = 0;
      measured = 0;
      held = 0;
      settling = 0;
      sample_counts = 0;
      samples = 0;
    endfunction

    function void clear_peaks();
      wide_max = 32'h8000_0000;
      wide_min = 32'h7FFF_FFFF;
      high_max = 32'h8000_0000;
      high_min = 32'h7FFF_FFFF;
      peak_seen = 0;
    endfunction

    function int filter_product(longint coefficient, int value);
      longint product = coefficient * longint'(value);
      return int'(product >>> 24);
    endfunction

    // One received word. Returns 1 when the word closes a sample.
    function bit step(int bits, bit hold);
      if (held && !hold) begin
        gapped = phase[39:24];
        settling = settle;
      end
      held = hold;
      if (!hold) gapped = gapped + 16'(bits);
      phase = (phase + frequency) & MASK40;
      nominal = (nominal + nominal_step) & MASK40;
      words++;
      if (words < 8) return 0;
      words = 0;
      sample();
      sample_counts = !held && settling == 0;
      if (!held && settling > 0) settling--;
      return 1;
    endfunction

    function void sample();
      longint error;
      int previous;
      frequency = next_frequency;
      if (!held) begin
        error = sign40((longint'(gapped) << 24) - phase);
        integral = sign56(integral + ((error <<< 16) >>> ki));
        next_frequency = (nominal_word() + (error >>> kp) + (integral >>> 16)) & MASK40;
      end else begin
        next_frequency = (nominal_word() + (integral >>> 16)) & MASK40;
      end
      measured = int'(((phase - nominal) & MASK40) >> 8);
      previous = low;
      low = low + filter_product(e3 ? LOWPASS_E3 : LOWPASS_DS3, measured - low);
      wide = filter_product(e3 ? WIDE_E3 : WIDE_DS3, wide + low - previous);
      high = filter_product(e3 ? HIGH_E3 : HIGH_DS3, high + low - previous);
      samples++;
    endfunction

    function void update_peaks();
      if (wide > wide_max) wide_max = wide;
      if (wide < wide_min) wide_min = wide;
      if (high > high_max) high_max = high;
      if (high < high_min) high_min = high;
      peak_seen = 1;
    endfunction

    function int capture_value();
      case (source)
        0: return wide;
        1: return high;
        2: return low;
        default: return measured;
      endcase
    endfunction

    function int wide_pp();
      return peak_seen ? wide_max - wide_min : 0;
    endfunction

    function int high_pp();
      return peak_seen ? high_max - high_min : 0;
    endfunction
  endclass

  // Bit counts of one tributary, one byte a received word: the count in bits 6 to 0 and the hold in bit 7.
  class count_record;
    byte unsigned word_bits[$];
    longint base = 0;

    function byte unsigned bits_at(longint w);
      if (w < base || w - base >= word_bits.size()) return 8'h80;
      return word_bits[w - base];
    endfunction

    function longint final_word();
      return base + word_bits.size() - 1;
    endfunction

    function void add(longint w, byte unsigned b);
      if (word_bits.size() == 0) base = w;
      word_bits.push_back(b);
    endfunction
  endclass

  // Runs a channel over recorded counts from a start word, with gain changes at given words. Every sample
  // keeps its capture value, its wide and high band values, whether it counted, and its word.
  class channel_trace;
    int source_value[$];
    int wide_value[$];
    int high_value[$];
    bit counted[$];
    longint sample_word[$];
    longint gain_word[$];
    int gain_value[$];          // CH_GAINS
    longint start_word;

    function void schedule(longint w, int gains);
      gain_word.push_back(w);
      gain_value.push_back(gains);
    endfunction

    function void run(channel_model m, count_record r, longint first, longint last);
      int g = 0;
      start_word = first;
      m.start();
      for (longint w = first; w <= last; w++) begin
        byte unsigned c = r.bits_at(w);
        while (g < gain_word.size() && gain_word[g] <= w) begin
          m.kp = gain_value[g] & 31;
          m.ki = (gain_value[g] >> 8) & 31;
          g++;
        end
        if (m.step(c[6:0], c[7])) begin
          source_value.push_back(m.capture_value());
          wide_value.push_back(m.wide);
          high_value.push_back(m.high);
          counted.push_back(m.sample_counts);
          sample_word.push_back(w);
        end
      end
    endfunction

    // Peaks over the counted samples whose words lie in (after, upto].
    function bit peaks(longint after, longint upto, output int wide_max, output int wide_min,
                       output int high_max, output int high_min);
      bit any = 0;
      wide_max = 32'h8000_0000;
      wide_min = 32'h7FFF_FFFF;
      high_max = 32'h8000_0000;
      high_min = 32'h7FFF_FFFF;
      for (int i = 0; i < sample_word.size(); i++) begin
        if (sample_word[i] <= after || sample_word[i] > upto || !counted[i]) continue;
        any = 1;
        if (wide_value[i] > wide_max) wide_max = wide_value[i];
        if (wide_value[i] < wide_min) wide_min = wide_value[i];
        if (high_value[i] > high_max) high_max = high_value[i];
        if (high_value[i] < high_min) high_min = high_value[i];
      end
      return any;
    endfunction
  endclass

  // Largest excursion, in UI, of the gapped phase from a straight line over one frame of a clean tributary.
  function automatic real gap_excursion(count_record r, longint first, bit e3);
    real rate = (e3 ? 4296.0 : 5592.0) / 4860.0;
    real g = 0;
    real mean = 0;
    real high = -1.0e9;
    real low = 1.0e9;
    real d[FRAME_WORDS];
    for (int w = 0; w < FRAME_WORDS; w++) begin
      byte unsigned c = r.bits_at(first + w);
      g += c[6:0];
      d[w] = g - rate * (w + 1);
      mean += d[w] / FRAME_WORDS;
    end
    for (int w = 0; w < FRAME_WORDS; w++) begin
      if (d[w] - mean > high) high = d[w] - mean;
      if (d[w] - mean < low) low = d[w] - mean;
    end
    return high > -low ? high : -low;
  endfunction

  // OFFSET ACCUMULATOR
  class offset_accumulator;
    int value = 0;
    int offset = 0;
    longint cycle = 0;       // cycle of the last update
    longint requests[$];     // cycles of requests
    int directions[$];       // ACT_INC or ACT_DEC

    static function int limited(int o);
      if (o > 73644) return 73644;
      if (o < -73644) return -73644;
      return o;
    endfunction

    // Advances to cycle t, logging every overflow on the way.
    function void advance(longint t);
      if (t <= cycle) return;
      if (offset == 0) begin
        cycle = t;
        return;
      end
      while (cycle < t) begin
        longint room;
        longint steps;
        if (offset > 0) room = (64'sd2147483647 - longint'(value)) / offset + 1;
        else room = (longint'(value) + 64'sd2147483648) / (-offset) + 1;
        if (cycle + room > t) begin
          value = int'(longint'(value) + (t - cycle) * offset);
          cycle = t;
        end else begin
          value = int'((longint'(value) + room * offset) & 64'hFFFF_FFFF);
          cycle = cycle + room;
          requests.push_back(cycle);
          directions.push_back(offset > 0 ? ACT_DEC : ACT_INC);
        end
      end
    endfunction

    function void set_offset(longint t, int o);
      advance(t);
      offset = limited(o);
    endfunction
  endclass

  // JUSTIFICATION ARBITER
  class arbiter_model;
    bit late_offset_kept = 0;     // reading in which an NDF removes only an offset already pending
    bit host_pending;
    int host_value;
    bit pattern_pending;
    int pattern_action;
    int pattern_value;
    bit offset_pending;
    int offset_action;
    int last_action_frame = -100;
    bit dropped = 0;
    int drops = 0;
    int cancels = 0;

    function void host_write(int value);
      if (host_pending) begin
        dropped = 1;
        drops++;
        return;
      end
      host_pending = 1;
      host_value = value;
    endfunction

    function void pattern_request(int a, int value);
      if (a == ACT_NONE) return;
      if (pattern_pending) begin
        dropped = 1;
        drops++;
        return;
      end
      pattern_pending = 1;
      pattern_action = a;
      pattern_value = value;
      resolve();
    endfunction

    function void offset_request(int a);
      if (offset_pending) begin
        dropped = 1;
        drops++;
        return;
      end
      offset_pending = 1;
      offset_action = a;
      resolve_late();
    endfunction

    function void resolve_late();
      if (pattern_pending && offset_pending && pattern_action == ACT_NEW && late_offset_kept) return;
      resolve();
    endfunction

    function void resolve();
      if (pattern_pending && offset_pending) begin
        if (pattern_action == ACT_NEW) offset_pending = 0;
        else if (pattern_action != offset_action) begin
          pattern_pending = 0;
          offset_pending = 0;
          cancels++;
        end
      end
    endfunction

    // Decision when the path's H1 is built. Returns the action and its value.
    int taken_source;             // 0 none, 1 host, 2 pattern, 3 offset
    int taken_action;
    int taken_value;
    bit taken_offset_removed;
    int previous_action_frame;

    function int decide(int frame, output int value);
      value = 0;
      taken_source = 0;
      taken_offset_removed = 0;
      previous_action_frame = last_action_frame;
      if (frame - last_action_frame < 4) return ACT_NONE;
      if (host_pending) begin
        host_pending = 0;
        last_action_frame = frame;
        value = host_value;
        taken_source = 1;
        taken_action = ACT_NEW;
        taken_value = host_value;
        return ACT_NEW;
      end
      if (pattern_pending) begin
        int a = pattern_action;
        pattern_pending = 0;
        if (a == ACT_NEW && offset_pending && !late_offset_kept) begin
          offset_pending = 0;
          taken_offset_removed = 1;
        end
        last_action_frame = frame;
        value = pattern_value;
        taken_source = 2;
        taken_action = a;
        taken_value = pattern_value;
        return a;
      end
      if (offset_pending) begin
        offset_pending = 0;
        last_action_frame = frame;
        taken_source = 3;
        taken_action = offset_action;
        return offset_action;
      end
      return ACT_NONE;
    endfunction

    // Takes the action that the line showed when the prediction was uncertain.
    function void observe(int frame, int actual, int value);
      case (taken_source)
        1: begin
          host_pending = 1;
          host_value = taken_value;
        end
        2: begin
          pattern_pending = 1;
          pattern_action = taken_action;
          pattern_value = taken_value;
          if (taken_offset_removed) offset_pending = 1;
        end
        3: begin
          offset_pending = 1;
          offset_action = taken_action;
        end
        default: ;
      endcase
      last_action_frame = previous_action_frame;
      if (actual == ACT_NONE) return;
      last_action_frame = frame;
      if (actual == ACT_NEW && host_pending && host_value == value) host_pending = 0;
      else if (pattern_pending && pattern_action == actual) begin
        pattern_pending = 0;
        if (actual == ACT_NEW) offset_pending = 0;
      end else if (offset_pending && offset_action == actual) offset_pending = 0;
    endfunction

    function void clear();
      host_pending = 0;
      pattern_pending = 0;
      offset_pending = 0;
      last_action_frame = -100;
    endfunction

    function void copy(arbiter_model other);
      host_pending = other.host_pending;
      host_value = other.host_value;
      pattern_pending = other.pattern_pending;
      pattern_action = other.pattern_action;
      pattern_value = other.pattern_value;
      offset_pending = other.offset_pending;
      offset_action = other.offset_action;
      last_action_frame = other.last_action_frame;
      dropped = other.dropped;
    endfunction
  endclass

  // TRANSMIT PREDICTION
  // The arbiters, pattern engines and accumulators of the transmitter, driven by the bench's writes and by the
  // frame starts and pointer decisions seen at the pins. Times are clk cycles. Each path keeps its requests in
  // time order and applies them when its next H1 is built, so a decision seen late at H2 still meets exactly the
  // requests that came before its H1. A decision that an uncertain latency could reorder is marked as such.
  class transmit_predictor;
    arbiter_model arbiter[PATHS];
    arbiter_model other_reading[PATHS];
    int other_reading_used = 0;
    offset_accumulator accumulator[PATHS];
    bit [31:0] entries[2][256];
    bit [31:0] current[2];       // the entry the engine read when it moved to it
    bit run[2];
    int first[2];
    int last[2];
    int entry[2];
    int waited[2];
    bit [15:0] mask[2];
    bit paused[2];
    int engine_requests[2];        // entries with an action that each engine has sent
    longint margin = 250;
    longint queued_time[PATHS][$];
    int queued_source[PATHS][$];   // 1 host, 2 pattern
    int queued_action[PATHS][$];
    int queued_value[PATHS][$];
    longint recent[PATHS][$];      // times of requests near which a decision is uncertain
    int requests_applied[PATHS];
    int trace_path = -1;

    function new();
      for (int p = 0; p < PATHS; p++) begin
        arbiter[p] = new();
        other_reading[p] = new();
        other_reading[p].late_offset_kept = 1;
        accumulator[p] = new();
        requests_applied[p] = 0;
      end
      for (int e = 0; e < 2; e++) begin
        run[e] = 0;
        paused[e] = 0;
        mask[e] = 0;
        engine_requests[e] = 0;
      end
    endfunction

    function void mark(int p, longint t);
      recent[p].push_back(t);
      if (recent[p].size() > 16) void'(recent[p].pop_front());
    endfunction

    function bit near(int p, longint t);
      for (int i = 0; i < recent[p].size(); i++)
        if (recent[p][i] > t - margin && recent[p][i] < t + margin) return 1;
      for (int i = 0; i < accumulator[p].requests.size(); i++)
        if (accumulator[p].requests[i] > t - margin && accumulator[p].requests[i] < t + margin) return 1;
      return 0;
    endfunction

    function void enqueue(int p, longint t, int source, int a, int value);
      queued_time[p].push_back(t);
      queued_source[p].push_back(source);
      queued_action[p].push_back(a);
      queued_value[p].push_back(value);
      mark(p, t);
    endfunction

    // Applies the requests of path p up to time t, in time order.
    function void apply_until(int p, longint t);
      accumulator[p].advance(t);
      forever begin
        longint offset_time = requests_applied[p] < accumulator[p].requests.size() ?
                              accumulator[p].requests[requests_applied[p]] : 64'h7FFF_FFFF_FFFF_FFFF;
        longint queue_time = queued_time[p].size() > 0 ? queued_time[p][0] : 64'h7FFF_FFFF_FFFF_FFFF;
        if (offset_time > t && queue_time > t) break;
        if (offset_time <= queue_time) begin
          int a = accumulator[p].directions[requests_applied[p]];
          arbiter[p].offset_request(a);
          other_reading[p].offset_request(a);
          if (p == trace_path) $display("  path %0d offset %s at %0d", p, action_name(a), offset_time);
          requests_applied[p]++;
        end else begin
          int source = queued_source[p].pop_front();
          int a = queued_action[p].pop_front();
          int value = queued_value[p].pop_front();
          void'(queued_time[p].pop_front());
          if (source == 1) begin
            arbiter[p].host_write(value);
            other_reading[p].host_write(value);
          end else begin
            arbiter[p].pattern_request(a, value);
            other_reading[p].pattern_request(a, value);
          end
          if (p == trace_path) $display("  path %0d %s %s %0d at %0d", p, source == 1 ? "host" : "pattern",
                                        action_name(a), value, queue_time);
        end
      end
    endfunction

    function void set_offset(longint t, int p, int o);
      accumulator[p].set_offset(t, o);
      mark(p, t);
    endfunction

    function void host_pointer(longint t, int p, int value, int maximum);
      mark(p, t);
      if (value > maximum) return;
      enqueue(p, t, 1, ACT_NEW, value);
    endfunction

    function void set_engine(longint t, int e, bit r, int f, int l, bit [15:0] m);
      if (r && !run[e]) begin
        entry[e] = f;
        waited[e] = 0;
        current[e] = entries[e][f];
      end
      run[e] = r;
      first[e] = f;
      last[e] = l;
      mask[e] = m;
      for (int p = 0; p < PATHS; p++) if (engine_drives(e, p)) mark(p, t);
    endfunction

    function bit engine_drives(int e, int p);
      if (e == 0) return p < 4 && mask[0][p];
      return p >= 4 && mask[1][p];
    endfunction

    function void frame_start(longint t);
      for (int e = 0; e < 2; e++) begin
        int wait_frames;
        int a;
        if (!run[e] || paused[e]) continue;
        wait_frames = current[e][29:16];
        if (wait_frames == 0) wait_frames = 1;
        waited[e]++;
        if (waited[e] < wait_frames) continue;
        a = current[e][31:30];
        for (int p = 0; p < PATHS; p++) begin
          if (!engine_drives(e, p)) continue;
          if (a != ACT_NONE) enqueue(p, t, 2, a, current[e][9:0]);
          else mark(p, t);
        end
        if (a != ACT_NONE) engine_requests[e]++;
        waited[e] = 0;
        entry[e] = entry[e] == last[e] ? first[e] : entry[e] + 1;
        current[e] = entries[e][entry[e]];
      end
    endfunction

    // The decision of path p when its H1 was built at time t, with the uncertainty flag.
    function int decide(longint t, int p, int frame, output int value, output bit uncertain);
      apply_until(p, t);
      uncertain = near(p, t);
      decide = arbiter[p].decide(frame, value);
      other_decision = other_reading[p].decide(frame, other_value);
      if (p == trace_path) $display("  path %0d frame %0d decides %s at %0d (pending host %0d pattern %0d offset %0d)",
                                    p, frame, action_name(decide), t, arbiter[p].host_pending,
                                    arbiter[p].pattern_pending, arbiter[p].offset_pending);
    endfunction

    // Path restarts at a structure change or a transmit reset drop what the path had pending.
    // Where the two readings decide differently, both take the state of the one the line followed. If neither,
    // the arbiter follows the line.
    int other_decision;
    int other_value;

    function bit settle(int p, int frame, int predicted, int value, int actual, int actual_value);
      bit main_matches = predicted == actual && (actual != ACT_NEW || value == actual_value);
      bit other_matches = other_decision == actual && (actual != ACT_NEW || other_value == actual_value);
      if (main_matches && other_matches) return 1;
      if (main_matches) other_reading[p].copy(arbiter[p]);
      else if (other_matches) begin
        arbiter[p].copy(other_reading[p]);
        other_reading_used++;
      end else begin
        arbiter[p].observe(frame, actual, actual_value);
        other_reading[p].copy(arbiter[p]);
      end
      return main_matches || other_matches;
    endfunction

    function void restart_path(int p);
      other_reading[p].clear();
      arbiter[p].clear();
      queued_time[p].delete();
      queued_source[p].delete();
      queued_action[p].delete();
      queued_value[p].delete();
    endfunction

    function void reset(longint t);
      for (int p = 0; p < PATHS; p++) begin
        restart_path(p);
        accumulator[p].value = 0;
        accumulator[p].cycle = t;
        accumulator[p].requests.delete();
        accumulator[p].directions.delete();
        requests_applied[p] = 0;
      end
      for (int e = 0; e < 2; e++) begin
        entry[e] = first[e];
        waited[e] = 0;
        current[e] = entries[e][first[e]];
      end
    endfunction
  endclass

  // VALUE HISTORY
  // A register the chip updates some words after the model does is compared with every value that the
  // model held in a window around the access.
  class value_history;
    longint at[$];
    longint value[$];

    function void set(longint when, longint v);
      if (value.size() > 0 && value[$] == v) return;
      at.push_back(when);
      value.push_back(v);
      if (at.size() > 64) begin
        void'(at.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function bit holds(longint from, longint to, longint v);
      for (int i = 0; i < at.size(); i++) begin
        longint start = at[i];
        longint stop = (i + 1 < at.size()) ? at[i + 1] : 64'h7FFF_FFFF_FFFF_FFFF;
        if (stop > from && start <= to && value[i] == v) return 1;
      end
      return 0;
    endfunction

    function longint latest();
      return value.size() > 0 ? value[$] : 0;
    endfunction
  endclass

  // MARCH C-
  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0): ten accesses an address.
  function automatic int march_accesses(int depth);
    return 10 * depth;
  endfunction

  // The first read that sees one stuck bit: a bit stuck at 1 fails the r0 of the second element, a bit stuck
  // at 0 the r1 of the third, both at the faulty address, since every earlier element passes it without a
  // read of the opposite value.
  function automatic int march_failing_element(bit stuck_value);
    return stuck_value ? 1 : 2;
  endfunction

  // SELF CHECK
  // The AU-4 of group 0 moves from 714 to 192 and cuts the H2 of an increment, a decrement and a new pointer of
  // its TU-3, whose H1 comes again in row 5. The move skips six whole VC-4 rows, so a receiver that keeps the C
  // bits of the row before it decides the S bits as the transmitter does. The receiver takes the new value of
  // TU-3 6 on its third word, and tributary 2 is left out of the receive comparison from the cut on.
  function automatic int h2_cut_check();
    int errors = 0;
    int late_errors = 0;
    line_engine source = new(line_engine::ROLE_BUILD, "model source");
    line_engine check = new(line_engine::ROLE_CHECK, "model check");
    line_engine receive = new(line_engine::ROLE_RECEIVE, "model receive");
    for (int p = 0; p < PATHS; p++) begin
      source.ptr[p] = p == 0 ? 714 : 0;
      check.ptr[p] = source.ptr[p];
      receive.accepted[p] = source.ptr[p];
    end
    receive.ptr[0] = 714;
    for (int f = 0; f < 5; f++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        bit [15:0] word;
        if (w == 0 && f == 2) begin
          source.request[0] = ACT_NEW;
          source.request_value[0] = 192;
          source.request[4] = ACT_INC;
          source.request[5] = ACT_DEC;
          source.request[6] = ACT_NEW;
          source.request_value[6] = 400;
          late_errors = receive.prbs_check[2].errors;
        end
        word = source.build_word();
        check.take_word(word);
        receive.take_word(word);
        for (int t = 0; t < TRIBUTARIES; t++) begin
          if (f >= 2 && t != 2 && receive.word_bits[t] != check.word_bits[t]) begin
            if (errors < 10) $display("BENCH FAIL model: tributary %0d count %0d against %0d around an H2 cut", t,
                                      receive.word_bits[t], check.word_bits[t]);
            errors++;
          end
        end
      end
    end
    late_errors = receive.prbs_check[2].errors - late_errors;
    if (check.errors + check.prbs_errors() + receive.prbs_errors() - late_errors != 0) begin
      $display("BENCH FAIL model: %0d line and %0d and %0d PRBS errors around an H2 cut", check.errors,
               check.prbs_errors(), receive.prbs_errors() - late_errors);
      errors++;
    end
    for (int p = 4; p < 7; p++) begin
      int action = p == 4 ? ACT_INC : (p == 5 ? ACT_DEC : ACT_NEW);
      int expected = p == 6 ? 400 : 0;
      int found = 0;
      foreach (check.cuts[k])
        if (check.cuts[k].path == p && check.cuts[k].kind == action && check.cuts[k].value == CUT_SAME_FRAME) found++;
      foreach (source.cuts[k])
        if (source.cuts[k].path == p && source.cuts[k].kind == action && source.cuts[k].value == CUT_SAME_FRAME)
          found++;
      if (found != 2 || source.ptr[p] != expected || check.ptr[p] != expected || receive.ptr[p] != expected ||
          receive.count_inc[p] + receive.count_dec[p] + receive.count_ndf[p] != 0) begin
        $display("BENCH FAIL model: TU-3 %0d at %0d, %0d and %0d after its %s was cut at H2 (%0d cuts seen)", p,
                 source.ptr[p], check.ptr[p], receive.ptr[p], action_name(action), found);
        errors++;
      end
    end
    return errors;
  endfunction

  // The AU-4 of group 0 moves from 590 to 705 and sends the H2 and H3 of its TU-3 again after their changes,
  // and the AU-4 of group 2 moves from 628 to 762 and sends the H2 of its TU-3 again before their H3. The three
  // TU-3 of each group take a new pointer, an increment and a decrement in that frame, which the receiver
  // takes as well, since they are confirmed in the frame before. A receiver takes the S bit by the C bits it
  // saw last, which a VC-4 row sent again can leave from another row, so in the frame of the moves its counts
  // may differ by the S bit and its PRBS is not checked.
  function automatic int h2_repeat_check();
    int errors = 0;
    int late_errors = 0;
    int path[6] = '{4, 5, 6, 10, 11, 12};
    int action[6] = '{ACT_NEW, ACT_INC, ACT_DEC, ACT_DEC, ACT_NEW, ACT_INC};
    int start[6] = '{0, 0, 700, 700, 0, 650};
    int expected[6] = '{369, 1, 699, 699, 369, 651};
    line_engine source = new(line_engine::ROLE_BUILD, "model source");
    line_engine check = new(line_engine::ROLE_CHECK, "model check");
    line_engine receive = new(line_engine::ROLE_RECEIVE, "model receive");
    for (int p = 0; p < PATHS; p++) source.ptr[p] = 0;
    source.ptr[0] = 590;
    source.ptr[2] = 628;
    for (int k = 0; k < 6; k++) source.ptr[path[k]] = start[k];
    for (int p = 0; p < PATHS; p++) begin
      check.ptr[p] = source.ptr[p];
      receive.ptr[p] = source.ptr[p];
      receive.accepted[p] = source.ptr[p];
    end
    for (int f = 0; f < 4; f++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        bit [15:0] word;
        if (w == 0 && f == 2) begin
          source.request[0] = ACT_NEW;
          source.request_value[0] = 705;
          source.request[2] = ACT_NEW;
          source.request_value[2] = 762;
          for (int k = 0; k < 6; k++) begin
            source.request[path[k]] = action[k];
            source.request_value[path[k]] = expected[k];
          end
        end
        if (w == 0 && f == 3) late_errors = receive.prbs_errors();
        word = source.build_word();
        check.take_word(word);
        receive.take_word(word);
        for (int t = 0; t < TRIBUTARIES; t++) begin
          int difference = receive.word_bits[t] - check.word_bits[t];
          if ((f == 3 && difference != 0) || (f == 2 && (difference > 1 || difference < -1))) begin
            if (errors < 10)
              $display("BENCH FAIL model: tributary %0d count %0d against %0d around an H2 sent again", t,
                       receive.word_bits[t], check.word_bits[t]);
            errors++;
          end
        end
      end
    end
    late_errors = receive.prbs_errors() - late_errors;
    if (check.errors + check.prbs_errors() + late_errors != 0) begin
      $display("BENCH FAIL model: %0d line and %0d and %0d PRBS errors around an H2 sent again", check.errors,
               check.prbs_errors(), late_errors);
      errors++;
    end
    for (int k = 0; k < 6; k++) begin
      int p = path[k];
      int made = k < 3 ? 0 : 1;
      int found = 0;
      foreach (check.repeats[c]) begin
        path_event e = check.repeats[c];
        if (e.path == p && e.kind == action[k] && e.value == made) found++;
      end
      foreach (source.repeats[c]) begin
        path_event e = source.repeats[c];
        if (e.path == p && e.kind == action[k] && e.value == made) found++;
      end
      if (found != 2 || source.ptr[p] != expected[k] || check.ptr[p] != expected[k] ||
          receive.ptr[p] != expected[k] || receive.accepted[p] != expected[k]) begin
        $display("BENCH FAIL model: TU-3 %0d at %0d, %0d and %0d after its %s with its H2 sent again (%0d seen)", p,
                 source.ptr[p], check.ptr[p], receive.ptr[p], action_name(action[k]), found);
        errors++;
      end
    end
    return errors;
  endfunction

  // The AU-4 of the four groups start the VC-4 again after the H3 or the byte after it of their TU-3: group 0
  // from 606 to 607 and group 3 from 575 to 607 send the byte after H3 again, group 1 from 606 to 608 sends the
  // H3 and the byte after it again, and group 2 from 607 to 650 sends the H3 again before that byte. Group 3
  // has sent a byte of its TU-3 after that byte before the move, and group 0 has not. Every TU-3 starts at 400,
  // so that the H3 of a decrement and the byte after the H3 of an increment carry information bytes. The check
  // shares its rule with the source, so the source's counts are checked as well. An H3 sent again carries no
  // bits, and the byte after it (six words on) and a byte after H3 sent again carry eight.
  function automatic int h3_again_check();
    int errors = 0;
    int late_errors = 0;
    byte unsigned sent_bits[$];            // source count of word w and tributary t at 12 w + t
    int path[7] = '{4, 5, 7, 8, 10, 11, 13};
    int action[7] = '{ACT_INC, ACT_DEC, ACT_INC, ACT_DEC, ACT_INC, ACT_DEC, ACT_INC};
    int kind[7] = '{AGAIN_BYTE, AGAIN_BYTE, AGAIN_H3_AND_BYTE, AGAIN_H3_AND_BYTE, AGAIN_H3, AGAIN_H3, AGAIN_BYTE};
    int from[4] = '{606, 606, 607, 575};
    int to[4] = '{607, 608, 650, 607};
    line_engine source = new(line_engine::ROLE_BUILD, "model source");
    line_engine check = new(line_engine::ROLE_CHECK, "model check");
    line_engine receive = new(line_engine::ROLE_RECEIVE, "model receive");
    for (int p = 0; p < PATHS; p++) source.ptr[p] = p < 4 ? from[p] : 400;
    for (int p = 0; p < PATHS; p++) begin
      check.ptr[p] = source.ptr[p];
      receive.ptr[p] = source.ptr[p];
      receive.accepted[p] = source.ptr[p];
    end
    for (int f = 0; f < 4; f++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        bit [15:0] word;
        if (w == 0 && f == 2) begin
          for (int g = 0; g < 4; g++) begin
            source.request[g] = ACT_NEW;
            source.request_value[g] = to[g];
          end
          for (int k = 0; k < 7; k++) source.request[path[k]] = action[k];
        end
        if (w == 0 && f == 3) late_errors = receive.prbs_errors();
        word = source.build_word();
        check.take_word(word);
        receive.take_word(word);
        for (int t = 0; t < TRIBUTARIES; t++) begin
          int difference = receive.word_bits[t] - check.word_bits[t];
          sent_bits.push_back(8'(source.word_bits[t]));
          if ((f == 3 && difference != 0) || (f == 2 && (difference > 1 || difference < -1))) begin
            if (errors < 10)
              $display("BENCH FAIL model: tributary %0d count %0d against %0d around an H3 sent again", t,
                       receive.word_bits[t], check.word_bits[t]);
            errors++;
          end
        end
      end
    end
    late_errors = receive.prbs_errors() - late_errors;
    if (check.errors + check.prbs_errors() + late_errors != 0) begin
      $display("BENCH FAIL model: %0d line and %0d and %0d PRBS errors around an H3 sent again", check.errors,
               check.prbs_errors(), late_errors);
      errors++;
    end
    for (int k = 0; k < 7; k++) begin
      int p = path[k];
      int expected = action[k] == ACT_INC ? 401 : 399;
      int found = 0;
      foreach (check.agains[c])
        if (check.agains[c].path == p && check.agains[c].kind == action[k] && check.agains[c].value == kind[k]) found++;
      foreach (source.agains[c]) begin
        path_event e = source.agains[c];
        int here;
        int later;
        if (e.path != p || e.kind != action[k] || e.value != kind[k]) continue;
        found++;
        here = sent_bits[TRIBUTARIES * e.word + p - 4];
        later = sent_bits[TRIBUTARIES * (e.word + 6) + p - 4];
        if (kind[k] == AGAIN_BYTE ? here != 8 : here != 0 || later != 8) begin
          $display("BENCH FAIL model: TU-3 %0d sent %0d bits in word %0d and %0d six words on, after its %s", p,
                   here, e.word, later, action_name(action[k]));
          errors++;
        end
      end
      if (found != 2 || source.ptr[p] != expected || check.ptr[p] != expected || receive.ptr[p] != expected ||
          receive.accepted[p] != expected) begin
        $display("BENCH FAIL model: TU-3 %0d at %0d, %0d and %0d after its %s and an H3 sent again (%0d seen)", p,
                 source.ptr[p], check.ptr[p], receive.ptr[p], action_name(action[k]), found);
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int self_check();
    int errors = 0;
    byte unsigned expected[8] = '{8'hFE, 8'h04, 8'h18, 8'h51, 8'hE4, 8'h59, 8'hD4, 8'hFA};
    line_engine source;
    line_engine check;
    line_engine receive;
    scrambler_table::build();
    for (int i = 0; i < 8; i++) begin
      if (scrambler_table::mask[36 + i] != expected[i]) begin
        $display("BENCH FAIL model: scrambler byte %0d is %02x", i, scrambler_table::mask[36 + i]);
        errors++;
      end
    end
    if (NOMINAL_DS3 != ((longint'(5592) << 24) + 2430) / 4860 ||
        NOMINAL_E3 != ((longint'(4296) << 24) + 2430) / 4860) begin
      $display("BENCH FAIL model: nominal words");
      errors++;
    end

    // Build four frames with actions in every structure and take them back with both rule sets.
    source = new(line_engine::ROLE_BUILD, "model source");
    check = new(line_engine::ROLE_CHECK, "model check");
    receive = new(line_engine::ROLE_RECEIVE, "model receive");
    source.sonet_next = 4'b1100;
    source.e3_next = 12'b1010_0101_0011;
    check.sonet_next = source.sonet_next;
    check.e3_next = source.e3_next;
    receive.sonet_next = source.sonet_next;
    receive.e3_next = source.e3_next;
    source.apply_structure();
    check.apply_structure();
    receive.apply_structure();
    for (int p = 0; p < PATHS; p++) begin
      source.ptr[p] = 0;
      check.ptr[p] = 0;
    end
    for (int f = 0; f < 12; f++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        bit [15:0] word;
        if (w == 0) begin
          if (f == 1) begin
            source.request[0] = ACT_INC;
            source.request[1] = ACT_NEW;
            source.request_value[1] = 609;
            source.request[4] = ACT_DEC;
            source.request[10] = ACT_INC;
          end
          if (f == 5) begin
            source.request[1] = ACT_DEC;
            source.request[5] = ACT_NEW;
            source.request_value[5] = 700;
            source.request[11] = ACT_NEW;
            source.request_value[11] = 17;
          end
          // The AU-4 of group 1 starts in row 1 at 608, so its new pointer cuts the H3 of all three TU-3.
          if (f == 9) begin
            source.request[1] = ACT_NEW;
            source.request_value[1] = 522;
            source.request[7] = ACT_NEW;
            source.request_value[7] = 311;
            source.request[8] = ACT_INC;
            source.request[9] = ACT_DEC;
          end
        end
        word = source.build_word();
        check.take_word(word);
        receive.take_word(word);
        for (int t = 0; t < TRIBUTARIES; t++) begin
          if (f >= 8 && receive.word_bits[t] != check.word_bits[t]) begin
            if (errors < 10) $display("BENCH FAIL model: tributary %0d count %0d against %0d", t,
                                      receive.word_bits[t], check.word_bits[t]);
            errors++;
          end
        end
      end
    end
    if (errors != 0) $display("BENCH FAIL model: %0d count or constant errors", errors);
    errors += check.errors + check.prbs_errors() + receive.prbs_errors();
    if (check.prbs_errors() + receive.prbs_errors() != 0)
      $display("BENCH FAIL model: PRBS errors %0d and %0d", check.prbs_errors(), receive.prbs_errors());
    if (receive.ptr[10] != 1 || receive.accepted[5] != 700 || receive.count_ndf[11] != 1) begin
      $display("BENCH FAIL model: receiver pointers %0d %0d %0d", receive.ptr[10], receive.accepted[5],
               receive.count_ndf[11]);
      errors++;
    end
    for (int p = 7; p < 10; p++) begin
      int expected = p == 7 ? 311 : (p == 8 ? 1 : 764);
      if (source.ptr[p] != expected || check.ptr[p] != expected || receive.ptr[p] != expected) begin
        $display("BENCH FAIL model: TU-3 %0d at %0d, %0d and %0d after a cut change to %0d", p, source.ptr[p],
                 check.ptr[p], receive.ptr[p], expected);
        errors++;
      end
    end
    errors += h2_cut_check();
    errors += h2_repeat_check();
    errors += h3_again_check();
    return errors;
  endfunction

endpackage
