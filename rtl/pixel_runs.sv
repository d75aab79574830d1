module pixel_runs #(
  parameter int WINDOW = 12,
  localparam int PAIRS = (WINDOW + 1) / 2,
  localparam int SLOTS = PAIRS + 4
) (
  input  logic [WINDOW+1:0]           above_i,
  input  logic [1:0]                  left_i,
  input  logic                        below_i,
  input  logic [WINDOW-1:0]           hit0_i,
  input  logic [WINDOW-1:0]           hit1_i,
  output logic [WINDOW-1:0][WINDOW-1:0] in_run_o,
  output logic [SLOTS-1:0][WINDOW-1:0]  touched_o,
  output logic [SLOTS-1:0][SLOTS-1:0]   local_o
);

  localparam int SLOT_RIGHT = PAIRS + 1;
  localparam int SLOT_LEFT = PAIRS + 2;
  localparam int SLOT_BELOW = PAIRS + 3;

  function automatic int slot_of_above(input int position);
    if (position == 0) begin
      return 0;
    end else if (position > WINDOW) begin
      return SLOT_RIGHT;
    end
    return 1 + (position - 1) / 2;
  endfunction

  // runs of occupied columns
  logic [WINDOW-1:0]             occupied;
  logic [WINDOW-1:0][WINDOW-1:0] in_run;

  assign occupied = hit0_i | hit1_i;

  always_comb begin
    for (int first = 0; first < WINDOW; first++) begin
      in_run[first] = '0;
      in_run[first][first] = occupied[first] && (first == 0 || !occupied[first-1]);
      for (int column = first + 1; column < WINDOW; column++) begin
        in_run[first][column] = in_run[first][column-1] && occupied[column];
      end
    end
  end

  // slots touched by each run, and slots that share a run
  logic [SLOTS-1:0][WINDOW-1:0] touch;
  logic [SLOTS-1:0][WINDOW-1:0] touched;

  assign in_run_o = in_run;
  assign touched_o = touched;

  always_comb begin
    touch = '0;
    for (int column = 0; column < WINDOW; column++) begin
      for (int position = column; position <= column + 2; position++) begin
        if (hit0_i[column] && above_i[position]) begin
          touch[slot_of_above(position)][column] = 1'b1;
        end
      end
    end
    touch[SLOT_LEFT][0] = occupied[0] && (|left_i);
    touch[SLOT_BELOW][0] = hit1_i[0] && below_i;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int first = 0; first < WINDOW; first++) begin
        touched[slot][first] = |(touch[slot] & in_run[first]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        local_o[slot][other] = |(touched[slot] & touched[other]);
      end
    end
  end

endmodule
