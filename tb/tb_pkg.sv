package tb_pkg;

  localparam int SLOTS = 2;
  localparam int MAX_TRIGGERS = 128;
  localparam int MAX_WORDS = 32768;
  localparam int FRAME_WORDS = 34;
  localparam int SLOT_MAP_WORDS = MAX_TRIGGERS * 8 * FRAME_WORDS;
  localparam realtime RESET_NS = 223_200.0;

  // case files, one slot per case in use
  logic [31:0] cfg_mem [SLOTS * 16];
  logic [31:0] trig_mem [SLOTS * MAX_TRIGGERS];
  logic [63:0] map_mem [SLOTS * SLOT_MAP_WORDS];
  logic [63:0] expect_mem [SLOTS * MAX_WORDS];

  string case_name [SLOTS];
  int case_triggers [SLOTS];
  int case_words [SLOTS];
  int case_delay [SLOTS][8];
  bit case_overflow [SLOTS];
  bit case_bist [SLOTS];
  bit case_full_hit [SLOTS][MAX_TRIGGERS];

  int errors = 0;

  // a run ends at its 20th error, which keeps failing runs short when they are repeated
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors == 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // random numbers from $urandom mixed with the +seed plusarg
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = {$urandom, $urandom} ^ ({32'd0, seed} * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic realtime random_ns(realtime low, realtime high);
    return low + (high - low) * real'(random_word() % 10001) / 10000.0;
  endfunction

  // output words
  function automatic logic [63:0] header_word(int number);
    return {4'b1100, 16'(number), 44'd0};
  endfunction

  function automatic logic [63:0] trailer_word(int number, bit overflow, bit truncated,
                                               int strips, int pixels, int dropped);
    return {4'b1101, 16'(number), overflow, truncated, 10'(strips), 12'(pixels), 12'(dropped), 8'd0};
  endfunction

  function automatic bit is_header(logic [63:0] word);
    return word[63:60] == 4'b1100;
  endfunction

  function automatic bit is_trailer(logic [63:0] word);
    return word[63:60] == 4'b1101;
  endfunction

  function automatic int event_number(logic [63:0] word);
    return int'(word[59:44]);
  endfunction

  function automatic logic [63:0] renumber(logic [63:0] word, int offset);
    if (word[63:62] == 2'b11)
      word[59:44] = word[59:44] + 16'(offset);
    return word;
  endfunction

  function automatic int frame_base(int slot, int trigger, int chip);
    return slot * SLOT_MAP_WORDS + (trigger * 8 + chip) * FRAME_WORDS;
  endfunction

  // frame bit k, zero for a negative base
  function automatic logic frame_bit(int base, int k);
    int row;
    int column;
    if (base < 0)
      return 1'b0;
    if (k < 120)
      return k < 64 ? map_mem[base][k] : map_mem[base + 1][k - 64];
    row = (k - 120) / 120;
    column = (k - 120) % 120;
    return column < 64 ? map_mem[base + 2 + 2 * row][column] : map_mem[base + 3 + 2 * row][column - 64];
  endfunction

  function automatic bit load_case(string name, int slot);
    string path;
    int cfg_base;
    int trig_base;
    int map_base;
    int word_base;
    int triggers;
    int words;

    path = {"tests/cases/", name};
    cfg_base = slot * 16;
    trig_base = slot * MAX_TRIGGERS;
    map_base = slot * SLOT_MAP_WORDS;
    word_base = slot * MAX_WORDS;
    case_name[slot] = name;

    // all-ones sentinels cannot occur in a valid file, so a short file is caught
    for (int i = 0; i < 16; i++)
      cfg_mem[cfg_base + i] = '1;
    $readmemh({path, ".cfg.hex"}, cfg_mem, cfg_base, cfg_base + 10);
    if (cfg_mem[cfg_base + 10] === '1) begin
      fail($sformatf("case %s: %s.cfg.hex is missing or short", name, path));
      return 0;
    end
    for (int c = 0; c < 8; c++) begin
      if (cfg_mem[cfg_base + c] > 255) begin
        fail($sformatf("case %s: delay of chip %0d is %0d", name, c, cfg_mem[cfg_base + c]));
        return 0;
      end
      case_delay[slot][c] = int'(cfg_mem[cfg_base + c]);
    end
    triggers = int'(cfg_mem[cfg_base + 8]);
    words = int'(cfg_mem[cfg_base + 9]);
    if (triggers < 1 || triggers > MAX_TRIGGERS || words < 2 || words > MAX_WORDS || cfg_mem[cfg_base + 10] > 3) begin
      fail($sformatf("case %s: %0d triggers and %0d words do not fit the testbench, flags %h",
                     name, triggers, words, cfg_mem[cfg_base + 10]));
      return 0;
    end
    case_triggers[slot] = triggers;
    case_words[slot] = words;
    case_overflow[slot] = cfg_mem[cfg_base + 10][0];
    case_bist[slot] = cfg_mem[cfg_base + 10][1];

    trig_mem[trig_base + triggers - 1] = '1;
    $readmemh({path, ".trig.hex"}, trig_mem, trig_base, trig_base + triggers - 1);
    if (trig_mem[trig_base + triggers - 1] === '1) begin
      fail($sformatf("case %s: trig.hex is missing or short", name));
      return 0;
    end
    for (int n = 1; n < triggers; n++)
      if (trig_mem[trig_base + n] <= trig_mem[trig_base + n - 1]) begin
        fail($sformatf("case %s: trigger %0d is not after trigger %0d", name, n, n - 1));
        return 0;
      end

    // an odd map word never has bits 63:56 set
    map_mem[map_base + triggers * 8 * FRAME_WORDS - 1] = 64'hFF00_0000_0000_0000;
    $readmemh({path, ".map.hex"}, map_mem, map_base, map_base + triggers * 8 * FRAME_WORDS - 1);
    for (int n = 0; n < triggers; n++)
      case_full_hit[slot][n] = 1;
    for (int i = 0; i < triggers * 8 * FRAME_WORDS; i++) begin
      if (i % 2 == 1 && map_mem[map_base + i][63:56] != 0) begin
        fail($sformatf("case %s: map.hex is missing or short, or its line %0d has bits above 55", name, i));
        return 0;
      end
      if (i % 2 == 1 ? map_mem[map_base + i] != 64'h00FF_FFFF_FFFF_FFFF : map_mem[map_base + i] != '1)
        case_full_hit[slot][i / (8 * FRAME_WORDS)] = 0;
    end

    expect_mem[word_base + words - 1] = '1;
    $readmemh({path, ".expect.hex"}, expect_mem, word_base, word_base + words - 1);
    if (expect_mem[word_base + words - 1] === '1) begin
      fail($sformatf("case %s: expect.hex is missing or short", name));
      return 0;
    end
    note($sformatf("case %s: %0d triggers, %0d words, overflow %0s, bist %0b", name, triggers, words,
                   case_overflow[slot] ? "allowed" : "not allowed", case_bist[slot]));
    return 1;
  endfunction

  function automatic int case_trigger(int slot, int n);
    return int'(trig_mem[slot * MAX_TRIGGERS + n]);
  endfunction

  function automatic logic [63:0] case_word(int slot, int i);
    return expect_mem[slot * MAX_WORDS + i];
  endfunction

endpackage
