module sb_tb_snoop (
  input  logic        clk,
  input  logic        rst_n,
  output logic        snp_valid,
  input  logic        snp_ready,
  output logic [33:0] snp_addr,
  output logic [7:0]  snp_id,
  input  logic        ack_valid,
  input  logic [7:0]  ack_id
);
  import sb_tb_pkg::*;

  typedef struct {
    logic [33:0] line;
    int unsigned version;   // memory version written by the remote store
    bit          write;     // 0 for a snoop with no store behind it
    longint      not_before;
  } snoop_t;

  typedef struct {
    logic [33:0] line;
    int unsigned version;
    bit          write;
    logic [7:0]  id;
    longint      taken;     // cycle before the accepting edge
  } sent_t;

  // SETTINGS
  int          random_period;     // mean cycles between snoops on random lines, 0 for none
  logic [33:0] random_base;
  int          random_lines;

  // STATE
  snoop_t     waiting [$];
  sent_t      sent    [$];
  logic [7:0] next_id;
  bit         raised;
  bit         ready_before;
  longint     accepted;
  longint     acked;
  int         worst_ack;
  int         first_takes;
  longint     last_take;     // cycle before the accepting edge of the latest snoop
  longint     next_random;
  int unsigned random_state;

  initial restart();

  // settings and state as at power-on
  function automatic void restart();
    random_period    = 0;
    next_random      = 0;
    random_state     = random_start(300);
    random_base      = 34'h3_c000_0000;
    random_lines     = 1 << 20;
    next_id          = 8'h00;
    accepted         = 0;
    acked            = 0;
    worst_ack        = 0;
    first_takes      = 0;
    last_take        = -1;
    clear();
  endfunction

  always @(negedge clk) begin
    #(STEP_DELAY);
    step();
  end

  function automatic void clear();
    waiting.delete();
    sent.delete();
    raised       = 0;
    ready_before = 0;
    snp_valid    = 0;
    snp_addr     = '0;
    snp_id       = '0;
  endfunction

  function automatic void send(logic [33:0] line, int unsigned version, bit write, longint not_before);
    snoop_t s;
    s.line       = line;
    s.version    = version;
    s.write      = write;
    s.not_before = not_before;
    waiting.push_back(s);
  endfunction

  function automatic bit quiet();
    return waiting.size() == 0 && sent.size() == 0;
  endfunction

  function automatic void step();
    sent_t s;
    bit    take;
    int    latency;

    if (!rst_n) begin
      clear();
      return;
    end

    // acknowledge of this cycle
    if (ack_valid) begin
      if (sent.size() == 0)
        fail($sformatf("snp_ack: acknowledge of id %h with no snoop outstanding", ack_id));
      else begin
        s = sent.pop_front();
        if (ack_id !== s.id)
          fail($sformatf("snp_ack: expected id %h (line %h), seen id %h", s.id, s.line, ack_id));
        latency = int'(cycle - s.taken);
        if (latency > worst_ack) worst_ack = latency;
        acked++;
        sb_tb_scoreboard::record_snoop(s.line, cycle);
        if (s.write) sb_tb_scoreboard::record_ack(s.line, s.version);
      end
    end

    if (random_period > 0 && cycle >= next_random) begin
      if (next_random > 0) send(random_base + 34'(random_range(random_state, 0, random_lines - 1)), 0, 0, 0);
      next_random = cycle + 1 + random_range(random_state, 0, 2 * random_period - 2);
    end

    // snoop of this cycle, held until taken
    if (!raised) begin
      snp_valid = waiting.size() > 0 && waiting[0].not_before <= cycle;
      if (snp_valid) begin
        snp_addr = waiting[0].line;
        snp_id   = next_id;
      end
    end

    take = snp_valid && snp_ready;
    if (snp_ready && !ready_before && take) first_takes++;
    ready_before = snp_ready;

    if (take) begin
      s.line    = waiting[0].line;
      s.version = waiting[0].version;
      s.write   = waiting[0].write;
      s.id      = next_id;
      s.taken   = cycle;
      sent.push_back(s);
      last_take = cycle;
      void'(waiting.pop_front());
      next_id = 8'(random_range(random_state, 0, 255));
      accepted++;
    end
    raised = snp_valid && !take;
  endfunction

endmodule
