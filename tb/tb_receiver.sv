module tb_receiver (
  input logic       dclk,
  input logic [7:0] dout,
  input logic       rst_n
);
  import tb_pkg::*;

  typedef struct {
    int slot;
    int first;
    int count;
    int offset;
    int number;
    int tag;
    bit overflow_allowed;
  } expected_t;

  typedef struct {
    int number;
    int tag;
    bit overflow;
    bit substituted;
    int words;
    bit idle_before;
    realtime header_time;
    realtime trailer_time;
  } received_t;

  expected_t expected [$];
  received_t history [$];

  bit enabled = 0;
  bit locked = 0;
  bit in_event = 0;
  int bit_time = 0;
  logic [63:0] word;
  realtime word_time;
  logic [63:0] current [$];
  realtime header_time;
  realtime last_active = 0;

  // eight zero bit times in a row contain an idle word, so the output buffer was empty then
  int zero_run = 0;
  realtime last_idle = 0;
  realtime previous_trailer = 0;
  realtime burst_start [$];
  realtime burst_end [$];

  // longest stretch without output inside a window, clipped to it
  function automatic void longest_quiet(realtime from, realtime to, output realtime start, output realtime stop);
    realtime gap_start;
    realtime gap_stop;
    start = from;
    stop = from;
    gap_start = from;
    for (int i = 0; i <= burst_start.size(); i++) begin
      gap_stop = i < burst_start.size() ? burst_start[i] : to;
      if (gap_stop > to)
        gap_stop = to;
      if (gap_stop - gap_start > stop - start) begin
        start = gap_start;
        stop = gap_stop;
      end
      if (i < burst_start.size()) begin
        if (i >= burst_end.size())
          return;
        if (burst_end[i] > gap_start)
          gap_start = burst_end[i];
      end
    end
  endfunction

  // since the last reset
  int events = 0;
  int overflow_events = 0;
  int truncated_events = 0;
  int substituted = 0;
  int dropped = 0;
  bit dropped_saturated = 0;
  int idle_inside = 0;

  function automatic void clear_counts();
    events = 0;
    overflow_events = 0;
    truncated_events = 0;
    substituted = 0;
    dropped = 0;
    dropped_saturated = 0;
  endfunction

  // expected events of a case
  function automatic void expect_case(int slot, int offset, int tag_base, int only = -1);
    expected_t entry;
    int index = 0;
    int i = 0;
    while (i < case_words[slot]) begin
      entry.slot = slot;
      entry.first = i;
      entry.offset = offset;
      entry.overflow_allowed = case_overflow[slot] || case_bist[slot];
      if (!is_header(case_word(slot, i))) begin
        fail($sformatf("case %s: word %0d of expect.hex should be a header", case_name[slot], i));
        return;
      end
      entry.number = event_number(case_word(slot, i)) + offset;
      entry.tag = tag_base + event_number(case_word(slot, i));
      while (i < case_words[slot] && !is_trailer(case_word(slot, i)))
        i++;
      if (i == case_words[slot]) begin
        fail($sformatf("case %s: expect.hex ends inside an event", case_name[slot]));
        return;
      end
      i++;
      entry.count = i - entry.first;
      if (only < 0 || only == index)
        expected.push_back(entry);
      index++;
    end
  endfunction

  // empty frames give a header and a bare trailer
  function automatic void expect_empty(int number, int tag);
    expected_t entry;
    entry.slot = -1;
    entry.first = 0;
    entry.count = 2;
    entry.offset = 0;
    entry.number = number & 16'hFFFF;
    entry.tag = tag;
    entry.overflow_allowed = 0;
    expected.push_back(entry);
  endfunction

  function automatic logic [63:0] expected_word(expected_t entry, int i);
    if (entry.slot < 0)
      return i == 0 ? header_word(entry.number) : trailer_word(entry.number, 0, 0, 0, 0, 0);
    return renumber(case_word(entry.slot, entry.first + i), entry.offset);
  endfunction

  function automatic string structure_fault();
    logic [63:0] trailer;
    int strips;
    int pixels;
    int strip_words;
    int pixel_words;
    int last_key;
    int key;
    logic [31:0] record;
    int chip;
    int first;
    int length;
    int row;
    int column;

    trailer = current[$];
    if (event_number(trailer) != event_number(current[0]))
      return "trailer and header carry different event numbers";
    if (trailer[7:0] != 0)
      return "trailer bits 7:0 are not zero";
    strips = int'(trailer[41:32]);
    pixels = int'(trailer[31:20]);
    if (trailer[43] && (current.size() != 2 || strips != 0 || pixels != 0 || trailer[42] || trailer[19:8] != 0))
      return "overflow event with records, counts or drops";
    if (trailer[42] != (trailer[19:8] != 0))
      return "truncated flag disagrees with the dropped count";
    strip_words = (strips + 1) / 2;
    pixel_words = (pixels + 1) / 2;
    if (current.size() != 2 + strip_words + pixel_words)
      return $sformatf("%0d words for %0d strip and %0d pixel records", current.size(), strips, pixels);

    last_key = -1;
    for (int r = 0; r < strips; r++) begin
      record = r % 2 == 0 ? current[1 + r / 2][63:32] : current[1 + r / 2][31:0];
      chip = int'(record[29:27]);
      first = int'(record[26:20]);
      length = int'(record[19:13]);
      if (record[31:30] != 2'b01 || record[12:0] != 0 || first > 119 || length < 1 || first + length > 120)
        return $sformatf("strip record %0d is malformed (%h)", r, record);
      key = chip * 256 + first;
      if (key <= last_key)
        return $sformatf("strip record %0d is out of order or adjoins the one before", r);
      last_key = chip * 256 + first + length;
    end
    if (strips % 2 == 1 && current[1 + strips / 2][31:0] != 0)
      return "odd strip count without an all-zero half";

    last_key = -1;
    for (int r = 0; r < pixels; r++) begin
      record = r % 2 == 0 ? current[1 + strip_words + r / 2][63:32] : current[1 + strip_words + r / 2][31:0];
      chip = int'(record[29:27]);
      row = int'(record[26:23]);
      column = int'(record[22:16]);
      if (record[31:30] != 2'b10 || record[15:8] != 0 || column > 119 || record[7:0] == 0)
        return $sformatf("pixel record %0d is malformed (%h)", r, record);
      key = ((chip * 8 + row / 2) * 128 + column) * 2 + row % 2;
      if (key <= last_key)
        return $sformatf("pixel record %0d is out of window order", r);
      last_key = key;
    end
    if (pixels % 2 == 1 && current[1 + strip_words + pixels / 2][31:0] != 0)
      return "odd pixel count without an all-zero half";
    return "";
  endfunction

  function automatic void finish_event(realtime trailer_time);
    received_t entry;
    expected_t target;
    string fault;
    int number;
    int match;
    bit same;

    number = event_number(current[0]);
    entry.number = number;
    entry.tag = -1;
    entry.overflow = current[$][43];
    entry.substituted = 0;
    entry.words = current.size();
    entry.header_time = header_time;
    entry.trailer_time = trailer_time;
    entry.idle_before = last_idle > previous_trailer;
    previous_trailer = trailer_time;

    fault = structure_fault();
    if (fault != "")
      fail($sformatf("event %0d: %s", number, fault));

    events++;
    if (current[$][43])
      overflow_events++;
    if (current[$][42])
      truncated_events++;
    if (current[$][19:8] == 12'hFFF)
      dropped_saturated = 1;
    dropped += int'(current[$][19:8]);

    // a missing event shows as a later number that is still expected
    match = -1;
    foreach (expected[i])
      if (expected[i].number == number) begin
        match = i;
        break;
      end
    if (match < 0) begin
      fail($sformatf("event %0d was not expected (%0d words)", number, current.size()));
      history.push_back(entry);
      return;
    end
    for (int i = 0; i < match; i++) begin
      fail($sformatf("event %0d is missing, event %0d came instead", expected[0].number, number));
      void'(expected.pop_front());
    end
    target = expected.pop_front();
    entry.tag = target.tag;

    same = target.count == current.size();
    for (int i = 0; same && i < target.count; i++)
      same = expected_word(target, i) == current[i];
    if (!same) begin
      if (target.overflow_allowed && current[$][43] && current.size() == 2) begin
        entry.substituted = 1;
        substituted++;
      end else begin
        for (int i = 0; i < target.count || i < current.size(); i++)
          if (i >= target.count || i >= current.size() || expected_word(target, i) != current[i]) begin
            fail($sformatf("event %0d differs at word %0d of %0d: expected %h, got %h (%0d words)",
                           number, i, target.count,
                           i < target.count ? expected_word(target, i) : 64'h0,
                           i < current.size() ? current[i] : 64'h0, current.size()));
            break;
          end
      end
    end
    history.push_back(entry);
  endfunction

  function automatic void take_word(logic [63:0] value, realtime at);
    if (!in_event) begin
      locked = 0;
      if (!is_header(value) || value[43:0] != 0) begin
        fail($sformatf("word %h outside an event is not a header", value));
        return;
      end
      in_event = 1;
      locked = 1;
      header_time = at;
      current.delete();
      current.push_back(value);
      return;
    end
    if (value == 0) begin
      // not ruled out between the records of one event
      if (idle_inside == 0)
        note("idle word inside an event");
      idle_inside++;
      locked = 0;
      return;
    end
    current.push_back(value);
    if (is_trailer(value)) begin
      in_event = 0;
      locked = 0;
      finish_event(at);
    end else if (value[63:62] == 2'b11) begin
      fail($sformatf("header %h inside event %0d", value, event_number(current[0])));
      in_event = 0;
      locked = 0;
    end else if (current.size() > 2 + 240 + 2048) begin
      fail("event longer than any valid event");
      in_event = 0;
      locked = 0;
    end
  endfunction

  // reset cuts the stream anywhere
  function automatic void cut();
    if (in_event || (locked && bit_time > 0))
      note("output word cut by the reset");
    in_event = 0;
    locked = 0;
    bit_time = 0;
  endfunction

  always @(negedge rst_n)
    cut();

  always @(posedge dclk or negedge dclk) begin
    logic [7:0] sample;
    sample = dout;
    if (sample != 0) begin
      if (zero_run >= 8 || burst_start.size() == 0)
        burst_start.push_back($realtime);
      last_active = $realtime;
      zero_run = 0;
    end else begin
      zero_run++;
      if (zero_run >= 8)
        last_idle = $realtime;
      if (zero_run == 8 && burst_start.size() > burst_end.size())
        burst_end.push_back(last_active);
    end
    if (enabled && rst_n) begin
      if (locked) begin
        if (bit_time == 0 && !dclk)
          fail("word boundary on a falling dclk_o edge");
        word[63 - 8 * bit_time -: 8] = sample;
        if (bit_time == 0)
          word_time = $realtime;
        bit_time++;
        if (bit_time == 8) begin
          bit_time = 0;
          take_word(word, word_time);
        end
      end else if (sample != 0) begin
        if (!dclk) begin
          fail($sformatf("nonzero bit time %h after idle on a falling dclk_o edge", sample));
        end else begin
          locked = 1;
          word = {sample, 56'd0};
          word_time = $realtime;
          bit_time = 1;
        end
      end
    end
  end

endmodule
