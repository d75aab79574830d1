module tb_frontend (
  input  logic        mclk,
  input  logic        fe_clk,
  input  logic        rst_n,
  output logic        trig,
  output logic [31:0] link
);
  import tb_pkg::*;

  typedef struct {
    longint edge_number;
    int frame;
    int tag;
  } trigger_t;

  typedef struct {
    longint start;
    int frame;
    int tag;
  } frame_t;

  trigger_t schedule [$];
  trigger_t sent [8][$];
  frame_t queue [8][$];
  longint last_start [8];
  longint link_edges [8];
  int delay [8];

  longint machine_edge = 0;

  // frame times per trigger tag
  realtime first_bit [int];
  realtime last_bit [int];
  int chips_done [int];

  logic [31:0] lines;
  bit hold_lines = 0;
  logic [31:0] held = '0;

  assign link = hold_lines ? held : lines;

  initial begin
    trig = 1'b0;
    lines = '0;
    for (int c = 0; c < 8; c++) begin
      delay[c] = 8;
      last_start[c] = -1000;
      link_edges[c] = 0;
    end
  end

  // trig_i changes 2 to 13 ns after a machine clock edge, at a random time unless +trig_ns fixes it
  realtime trigger_ns = -1.0;

  initial
    if (!$value$plusargs("trig_ns=%f", trigger_ns))
      trigger_ns = -1.0;

  // trigger n is raised 2 to 13 ns after the machine edge before its own
  function automatic void add_trigger(longint edge_number, int frame, int tag);
    trigger_t entry;
    entry.edge_number = edge_number;
    entry.frame = frame;
    entry.tag = tag;
    if (schedule.size() > 0 && schedule[$].edge_number >= edge_number)
      fail($sformatf("testbench: trigger at machine edge %0d is not after the last one", edge_number));
    schedule.push_back(entry);
  endfunction

  function automatic bit idle();
    if (schedule.size() > 0)
      return 0;
    for (int c = 0; c < 8; c++)
      if (queue[c].size() > 0 || sent[c].size() > 0)
        return 0;
    return 1;
  endfunction

  always @(posedge mclk) begin
    logic raise;
    realtime delay;
    machine_edge++;
    while (schedule.size() > 0 && schedule[0].edge_number <= machine_edge) begin
      fail($sformatf("testbench: trigger for machine edge %0d was scheduled too late", schedule[0].edge_number));
      void'(schedule.pop_front());
    end
    raise = schedule.size() > 0 && schedule[0].edge_number == machine_edge + 1;
    // the random delay is drawn anyway, so a fixed one leaves the other random choices as they were
    delay = random_ns(2.0, 13.0);
    #(trigger_ns < 0.0 ? delay : trigger_ns);
    if (raise) begin
      if (!rst_n)
        fail("testbench: trigger during rst_ni");
      for (int c = 0; c < 8; c++)
        sent[c].push_back(schedule[0]);
      void'(schedule.pop_front());
    end
    trig = raise;
  end

  for (genvar c = 0; c < 8; c++) begin : g_chip
    always @(posedge fe_clk) begin
      trigger_t taken;
      frame_t frame;
      longint next;
      int offset;

      link_edges[c]++;

      if (queue[c].size() > 0 && queue[c][0].start == link_edges[c]) begin
        if (!first_bit.exists(queue[c][0].tag) || first_bit[queue[c][0].tag] > $realtime)
          first_bit[queue[c][0].tag] = $realtime;
      end
      if (queue[c].size() > 0 && queue[c][0].start + 509 == link_edges[c]) begin
        last_bit[queue[c][0].tag] = $realtime;
        chips_done[queue[c][0].tag] = chips_done.exists(queue[c][0].tag) ? chips_done[queue[c][0].tag] + 1 : 1;
        void'(queue[c].pop_front());
      end

      if (trig) begin
        if (sent[c].size() == 0) begin
          fail($sformatf("front end %0d sampled a trigger that the testbench did not send", c));
        end else begin
          taken = sent[c].pop_front();
          frame.start = link_edges[c] + (delay[c] < 2 ? 2 : delay[c]);
          if (frame.start < last_start[c] + 510)
            frame.start = last_start[c] + 510;
          frame.frame = taken.frame < 0 ? -1 : taken.frame + c * FRAME_WORDS;
          frame.tag = taken.tag;
          last_start[c] = frame.start;
          queue[c].push_back(frame);
        end
      end

      #(random_ns(2.0, 13.0));
      next = link_edges[c] + 1;
      if (queue[c].size() > 0 && queue[c][0].start <= next) begin
        offset = int'(next - queue[c][0].start);
        for (int l = 0; l < 4; l++)
          lines[4 * c + l] = frame_bit(queue[c][0].frame, 4 * offset + l);
      end else begin
        lines[4 * c +: 4] = 4'(random_word());
      end
    end
  end

endmodule
