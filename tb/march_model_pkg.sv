package march_model_pkg;
  import tb_pkg::*;
  import sram_fault_pkg::*;

  typedef struct {
    bit          fail;
    int          address;
    int          element;
    int          op;
    logic [63:0] bits;
    bit          either_order;
    int          down_address;
    logic [63:0] down_bits;
  } expected_t;

  function automatic string fault_text(fault_t fault);
    string effect;
    string edge_name;
    if (fault.flip)
      effect = "inverts";
    else if (fault.value)
      effect = "sets";
    else
      effect = "clears";
    if (fault.rise)
      edge_name = "rise";
    else
      edge_name = "fall";
    case (fault.kind)
      STUCK_AT:
        return $sformatf("address %0d bit %0d stuck at %b", fault.address, fault.bit_index, fault.value);
      TRANSITION:
        return $sformatf("address %0d bit %0d cannot go from %b to %b, starts at %b", fault.address, fault.bit_index,
                         ~fault.value, fault.value, fault.start);
      COUPLING:
        return $sformatf("%s of address %0d bit %0d (starts at %b) %s address %0d bit %0d (starts at %b)",
                         edge_name, fault.aggressor, fault.aggressor_bit, fault.aggressor_start, effect,
                         fault.address, fault.bit_index, fault.start);
      default: return "no fault";
    endcase
  endfunction

  // distinct addresses for every cell of one macro, so that no two faults meet in a cell
  function automatic bit address_used(int macro, int address);
    for (int slot = 0; slot < fault_count[macro]; slot++) begin
      if (faults[macro][slot].address == address)
        return 1;
      if (faults[macro][slot].kind == COUPLING && faults[macro][slot].aggressor == address)
        return 1;
    end
    return 0;
  endfunction

  function automatic int free_address(int macro);
    int address;
    do
      address = random_range(0, macro_words(macro) - 1);
    while (address_used(macro, address));
    return address;
  endfunction

  function automatic void add_fault(int macro, fault_kind_t kind);
    fault_t fault;
    fault.kind = kind;
    fault.address = free_address(macro);
    fault.bit_index = random_range(0, macro_width(macro) - 1);
    fault.value = random_range(0, 1);
    fault.flip = 0;
    fault.aggressor = -1;
    fault.aggressor_bit = 0;
    fault.rise = 0;
    fault.start = random_range(0, 1);
    fault.aggressor_start = 0;
    if (kind == COUPLING) begin
      fault.flip = random_range(0, 1);
      fault.aggressor = fault.address;
      while (fault.aggressor == fault.address || address_used(macro, fault.aggressor))
        fault.aggressor = random_range(0, macro_words(macro) - 1);
      fault.aggressor_bit = random_range(0, macro_width(macro) - 1);
      fault.rise = random_range(0, 1);
      fault.aggressor_start = random_range(0, 1);
    end
    faults[macro][fault_count[macro]] = fault;
    fault_count[macro]++;
    note($sformatf("fault in %s: %s", macro_names[macro], fault_text(fault)));
  endfunction

  // March C- on a model of the macro with its faults
  function automatic void march_write(int macro, ref logic [63:0] cells [512], input int address,
                                      input logic [63:0] data);
    logic [63:0] old_word;
    logic [63:0] new_word;
    fault_t fault;
    old_word = cells[address];
    new_word = data;
    for (int slot = 0; slot < fault_count[macro]; slot++) begin
      fault = faults[macro][slot];
      if (fault.address != address)
        continue;
      if (fault.kind == STUCK_AT)
        new_word[fault.bit_index] = fault.value;
      if (fault.kind == TRANSITION && old_word[fault.bit_index] == ~fault.value
          && new_word[fault.bit_index] == fault.value)
        new_word[fault.bit_index] = old_word[fault.bit_index];
    end
    cells[address] = new_word;
    for (int slot = 0; slot < fault_count[macro]; slot++) begin
      fault = faults[macro][slot];
      if (fault.kind != COUPLING || fault.aggressor != address)
        continue;
      if (old_word[fault.aggressor_bit] != new_word[fault.aggressor_bit]
          && new_word[fault.aggressor_bit] == fault.rise)
        cells[fault.address][fault.bit_index] = fault.flip ? ~cells[fault.address][fault.bit_index] : fault.value;
    end
  endfunction

  // Elements 0 to 2 run up and 3 and 4 down. Element 5 may run either way, so where the first
  // failure falls in it the highest failing address is kept as the other answer.
  function automatic expected_t march_expected(int macro);
    expected_t result;
    logic [63:0] cells [512];
    logic [63:0] ones;
    logic [63:0] mismatch;
    int words;
    int address;
    int operations;
    bit read;
    logic [63:0] expected_word;

    words = macro_words(macro);
    ones = macro_width(macro) == 64 ? '1 : 64'h0000_0000_FFFF_FFFF;
    result = '{fail: 0, address: 0, element: 0, op: 0, bits: '0, either_order: 0, down_address: 0, down_bits: '0};
    for (int i = 0; i < 512; i++)
      cells[i] = '0;
    for (int slot = 0; slot < fault_count[macro]; slot++) begin
      cells[faults[macro][slot].address][faults[macro][slot].bit_index] =
        faults[macro][slot].kind == STUCK_AT ? faults[macro][slot].value : faults[macro][slot].start;
      if (faults[macro][slot].kind == COUPLING)
        cells[faults[macro][slot].aggressor][faults[macro][slot].aggressor_bit] = faults[macro][slot].aggressor_start;
    end

    for (int element = 0; element < 6; element++) begin
      operations = element == 0 || element == 5 ? 1 : 2;
      for (int step = 0; step < words; step++) begin
        address = element == 3 || element == 4 ? words - 1 - step : step;
        for (int op = 0; op < operations; op++) begin
          read = element != 0 && op == 0;
          if (!read) begin
            march_write(macro, cells, address, element == 1 || element == 3 ? ones : '0);
            continue;
          end
          expected_word = element == 2 || element == 4 ? ones : '0;
          mismatch = (cells[address] ^ expected_word) & ones;
          if (mismatch == '0)
            continue;
          if (!result.fail) begin
            result.fail = 1;
            result.address = address;
            result.element = element;
            result.op = op;
            result.bits = mismatch;
            result.either_order = element == 5;
          end
          if (result.either_order) begin
            result.down_address = address;
            result.down_bits = mismatch;
          end
        end
      end
    end
    return result;
  endfunction

  function automatic string expected_text(expected_t expected);
    string address_text;
    if (!expected.fail)
      return "pass";
    address_text = $sformatf("%0d", expected.address);
    if (expected.either_order && expected.down_address != expected.address)
      address_text = $sformatf("%0d (bits %h) or %0d", expected.address, expected.bits, expected.down_address);
    return $sformatf("address %s, element %0d, operation %0d, bits %h", address_text, expected.element, expected.op,
                     expected.either_order ? expected.down_bits : expected.bits);
  endfunction

  function automatic string result_text(logic [77:0] result);
    if ($isunknown(result))
      return $sformatf("unknown (%b)", result);
    if (!result[77])
      return result == '0 ? "pass" : $sformatf("no fail but nonzero fields %h", result);
    return $sformatf("address %0d, element %0d, operation %0d, bits %h", result[76:68], result[67:65], result[64],
                     result[63:0]);
  endfunction

  // BIST_RESULT against the expected first failure, fields in the order of the interface
  function automatic bit result_matches(logic [77:0] result, expected_t expected);
    if ($isunknown(result))
      return 0;
    if (!expected.fail)
      return result == '0;
    if (result[77] !== 1'b1 || int'(result[67:65]) != expected.element || int'(result[64]) != expected.op)
      return 0;
    if (int'(result[76:68]) == expected.address && result[63:0] == expected.bits)
      return 1;
    return expected.either_order && int'(result[76:68]) == expected.down_address && result[63:0] == expected.down_bits;
  endfunction

  // draws
  function automatic fault_kind_t random_kind();
    return fault_kind_t'(random_range(int'(STUCK_AT), int'(COUPLING)));
  endfunction

  function automatic void draw_pair();
    clear_faults();
    add_fault(random_range(0, 8), random_kind());
    add_fault(random_range(9, 10), random_kind());
  endfunction

  // every macro, the kinds in turn from a random one, and a second fault in two macros;
  // returns the kind that neither bank got
  function automatic fault_kind_t draw_every();
    int first;
    clear_faults();
    first = random_range(0, 2);
    for (int macro = 0; macro < MACROS; macro++)
      add_fault(macro, fault_kind_t'(int'(STUCK_AT) + (first + macro) % 3));
    add_fault(random_range(0, 8), random_kind());
    add_fault(random_range(9, 10), random_kind());
    return fault_kind_t'(int'(STUCK_AT) + (first + 11) % 3);
  endfunction

  function automatic void draw_bank(fault_kind_t kind);
    clear_faults();
    add_fault(random_range(9, 10), kind);
  endfunction

endpackage
