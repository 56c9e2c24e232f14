package sb_tb_pkg;

  // SIZES AND REGISTER MAP
  localparam int NUM_PORTS = 8;
  localparam int NUM_DESC  = 12;

  localparam logic [31:0] ID_VALUE = 32'h5342_0100;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ACTIVE     = 12'h00C;
  localparam logic [11:0] REG_SNOOPS     = 12'h010;
  localparam logic [11:0] REG_SNOOP_HITS = 12'h014;
  localparam logic [11:0] REG_REFETCHES  = 12'h018;
  localparam logic [11:0] REG_FILLS      = 12'h01C;

  localparam logic [11:0] DESC_BASE_LO = 12'h00;
  localparam logic [11:0] DESC_BASE_HI = 12'h04;
  localparam logic [11:0] DESC_STRIDE  = 12'h08;
  localparam logic [11:0] DESC_COUNT   = 12'h0C;
  localparam logic [11:0] DESC_CTRL    = 12'h10;
  localparam logic [11:0] DESC_STATE   = 12'h14;

  localparam logic [31:0] CTRL_START = 32'h8000_0000;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Models act this long after the falling edge of clk, so that pins changed by the
  // test sequence at the falling edge are already settled when they look.
  localparam realtime STEP_DELAY = 0.1;

  function automatic logic [11:0] desc_reg(int desc, logic [11:0] offset);
    return 12'h100 + 12'(desc) * 12'h20 + offset;
  endfunction

  // RUN STATE
  longint cycle;         // rising clk edges so far (cycle k begins at edge k)
  int     errors;
  bit     quiet;         // set once the error limit is reached

  function automatic void fail(string text);
    errors++;
    if (!quiet) $display("BENCH FAIL cycle %0d %s", cycle, text);
    if (errors >= 20 && !quiet) begin
      quiet = 1;
      $display("BENCH FAIL cycle %0d stopping after %0d failures", cycle, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  // Every model draws from its own xorshift state, so a run is the same whatever seed the
  // simulator gives $urandom and whatever order processes of one time step run in. A
  // +seed=N plusarg moves every state for exploration.
  function automatic int unsigned random_start(int unsigned salt);
    int unsigned seed;
    int unsigned state;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 32'h9e37_79b9 * (seed + 1) ^ 32'h85eb_ca6b * (salt + 1);
    return state == 0 ? 32'h1 : state;
  endfunction

  function automatic int unsigned random_range(inout int unsigned state, input int unsigned low,
                                               input int unsigned high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + state % (high - low + 1);
  endfunction

  // MEMORY
  // Every 64-bit word reads as {version, byte address bits 39:3, check bits}. A remote
  // write of a line bumps its version.
  int unsigned line_version [logic [33:0]];

  function automatic int unsigned version_of(logic [33:0] line);
    return line_version.exists(line) ? line_version[line] : 0;
  endfunction

  function automatic logic [10:0] check_bits(logic [36:0] word, logic [15:0] version);
    logic [10:0] h;
    h = word[10:0] ^ word[21:11] ^ word[32:22] ^ {7'd0, word[36:33]};
    h = h ^ version[10:0] ^ {6'd0, version[15:11]};
    return {h[4:0], h[10:5]} ^ 11'h5a3;
  endfunction

  function automatic logic [63:0] element_data(logic [39:0] addr, int unsigned version);
    logic [15:0] v;
    v = version[15:0];
    return {v, addr[39:3], check_bits(addr[39:3], v)};
  endfunction

  function automatic logic [255:0] beat_data(logic [33:0] line, bit beat, int unsigned version);
    logic [255:0] data;
    for (int w = 0; w < 4; w++)
      data[64 * w +: 64] = element_data({line, beat, 2'(w), 3'b000}, version);
    return data;
  endfunction

  // TAG SET OF A LINE
  function automatic logic [5:0] set_of(logic [33:0] line);
    logic [5:0] high;
    for (int b = 0; b < 6; b++) high[b] = line[11 - b];
    return line[5:0] ^ high;
  endfunction

  // CORE MODEL CONTROL
  typedef enum int {
    CORE_HOLD,      // no requests
    CORE_EVERY,     // a request in every cycle while elements are wanted
    CORE_TOKENS,    // one token every token_period cycles, up to token_cap saved
    CORE_RANDOM,    // a new request with probability random_pct percent
    CORE_SPACED,    // one request at a time, gap cycles after each response
    CORE_UPTO       // requests for the elements before index core_limit only
  } core_mode_t;

  core_mode_t core_mode         [NUM_PORTS];
  int         core_token_period [NUM_PORTS];
  int         core_token_cap    [NUM_PORTS];
  longint     core_token_origin [NUM_PORTS];
  int         core_random_pct   [NUM_PORTS];
  int         core_gap          [NUM_PORTS];
  int         core_ahead        [NUM_PORTS];  // requests allowed beyond the known elements
  longint     core_limit        [NUM_PORTS];
  int         core_outstanding  [NUM_PORTS];  // accepted requests not yet answered
  bit         core_raised       [NUM_PORTS];  // a request shown and not yet taken
  int         core_first_takes  [NUM_PORTS];  // requests taken in the first ready cycle
  int         core_tokens_lost  [NUM_PORTS];  // tokens dropped because token_cap were saved
  longint     core_first_loss   [NUM_PORTS];

  function automatic void core_set(int port, core_mode_t mode);
    core_mode[port] = mode;
    core_token_origin[port] = cycle;
  endfunction

  function automatic void init();
    cycle  = 0;
    errors = 0;
    quiet  = 0;
    restart_controls();
  endfunction

  // Memory and core controls as at power-on. The cycle count and the failures go on.
  function automatic void restart_controls();
    line_version.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      core_mode[p]         = CORE_HOLD;
      core_token_period[p] = 2;
      core_token_cap[p]    = 16;
      core_token_origin[p] = 0;
      core_random_pct[p]   = 50;
      core_gap[p]          = 0;
      core_ahead[p]        = 0;
      core_limit[p]        = 0;
      core_outstanding[p]  = 0;
      core_raised[p]       = 0;
      core_first_takes[p]  = 0;
      core_tokens_lost[p]  = 0;
      core_first_loss[p]   = -1;
    end
  endfunction

endpackage
