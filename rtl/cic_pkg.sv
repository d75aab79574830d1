package cic_pkg;

  // sizes
  localparam int CHIPS = 8;
  localparam int COLUMNS = 120;
  localparam int ROWS = 16;
  localparam int SLOTS = 7;
  localparam int SLOT_WORDS = 34;
  localparam int FRAME_CYCLES = 510;
  localparam int TRIGGER_QUEUE = 16;
  localparam int EVENT_QUEUE = 16;
  localparam int BANK_WORDS = 512;

  // slot code of an event whose frames are discarded
  localparam logic [2:0] SLOT_NONE = 3'd7;

  // record and word tags
  localparam logic [1:0] TAG_STRIP = 2'b01;
  localparam logic [1:0] TAG_PIXEL = 2'b10;
  localparam logic [1:0] TAG_EVENT = 2'b11;
  localparam logic [1:0] KIND_HEADER = 2'b00;
  localparam logic [1:0] KIND_TRAILER = 2'b01;

  // broadcast from a March C- sequencer to its collars
  typedef struct packed {
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       data;
    logic       check;
    logic       expected;
    logic [2:0] element;
    logic       op;
  } bist_cmd_t;

  // first failure kept by a collar
  typedef struct packed {
    logic        fail;
    logic [8:0]  addr;
    logic [2:0]  element;
    logic        op;
    logic [63:0] bits;
  } bist_result_t;

endpackage
