// The sign-off reads this file twice, as a macro model and as a bench file, because it compiles
// the bench's packages ahead of the models, so the second reading is skipped.
`ifndef SRAM_FAULT_PKG_SV
`define SRAM_FAULT_PKG_SV

package sram_fault_pkg;

  localparam int MACROS = 11;
  localparam int MACRO_FAULTS = 2;

  typedef enum int {
    NO_FAULT,
    STUCK_AT,
    TRANSITION,
    COUPLING
  } fault_kind_t;

  // The cell is the faulty bit, the victim of a coupling fault. Value is the stuck value, the
  // value that a transition fault cannot reach, or the value that a coupling fault forces.
  typedef struct {
    fault_kind_t kind;
    int          address;
    int          bit_index;
    logic        value;
    bit          flip;
    int          aggressor;
    int          aggressor_bit;
    logic        rise;
    logic        start;
    logic        aggressor_start;
  } fault_t;

  // Fault table, read by the injectors at every falling clock edge. The counts and flags start
  // at zero explicitly, because a gate-level run from random or all-ones starts fills every
  // variable that has no initial value.
  fault_t faults [MACROS][MACRO_FAULTS];
  int     fault_count [MACROS] = '{default: 0};
  int     generation = 0;
  bit     present [MACROS] = '{default: 0};

  string macro_names [MACROS] = '{"hit-map buffer 0", "hit-map buffer 1", "hit-map buffer 2", "hit-map buffer 3",
                                  "hit-map buffer 4", "hit-map buffer 5", "hit-map buffer 6", "hit-map buffer 7",
                                  "output buffer", "strip bank", "pixel bank"};

  function automatic int macro_words(int macro);
    return macro < 9 ? 256 : 512;
  endfunction

  function automatic int macro_width(int macro);
    return macro < 9 ? 64 : 32;
  endfunction

  // BIST_SELECT code of an injector from its instance path, -1 if none fits
  function automatic int macro_of_path(string path);
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_chip[" || path.substr(i, i + 6) == "g_chip_")
        if (path[i + 7] >= "0" && path[i + 7] <= "7")
          return int'(path[i + 7] - "0");
    for (int i = 0; i + 12 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_outbuf")
        return 8;
      if (path.substr(i, i + 11) == "u_strip_bank")
        return 9;
      if (path.substr(i, i + 11) == "u_pixel_bank")
        return 10;
    end
    return -1;
  endfunction

  function automatic void clear_faults();
    for (int macro = 0; macro < MACROS; macro++)
      fault_count[macro] = 0;
    generation++;
  endfunction

endpackage

`endif
