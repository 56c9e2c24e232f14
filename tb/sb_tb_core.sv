module sb_tb_core #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  input  logic        rsp_squash
);
  import sb_tb_pkg::*;

  longint accepted [$];  // cycle before the accepting edge of each unanswered request
  int     tokens;
  longint next_allowed;
  bit     raised;        // request shown and not yet taken
  bit     ready_before;
  int unsigned random_state;

  initial restart();

  // state as at power-on
  function automatic void restart();
    req_valid    = 0;
    tokens       = 0;
    next_allowed = 0;
    raised       = 0;
    ready_before = 0;
    random_state = random_start(PORT);
    accepted.delete();
  endfunction

  always @(negedge clk) begin
    #(STEP_DELAY);
    step();
  end

  function automatic void step();
    longint wanted;
    bit     take;

    if (!rst_n) begin
      req_valid    = 0;
      raised       = 0;
      tokens       = 0;
      ready_before = 0;
      accepted.delete();
      core_outstanding[PORT] = 0;
      core_raised[PORT]      = 0;
      return;
    end

    // response of this cycle
    if (rsp_valid) begin
      if (accepted.size() == 0)
        fail($sformatf("port %0d: response with no request outstanding (squash %0d, data %h)",
                       PORT, rsp_squash, rsp_data));
      else
        sb_tb_scoreboard::push_response(PORT, cycle, rsp_squash, rsp_data,
                                        int'(cycle - accepted.pop_front()));
      next_allowed = cycle + core_gap[PORT];
    end

    // request of this cycle
    if (core_mode[PORT] == CORE_TOKENS && (cycle - core_token_origin[PORT]) % core_token_period[PORT] == 0) begin
      if (tokens < core_token_cap[PORT]) tokens++;
      else begin
        if (core_first_loss[PORT] < 0) core_first_loss[PORT] = cycle;
        core_tokens_lost[PORT]++;
      end
    end

    if (!raised) begin
      wanted = sb_tb_scoreboard::remaining(PORT) + core_ahead[PORT] - accepted.size();
      case (core_mode[PORT])
        CORE_EVERY:  req_valid = wanted > 0;
        CORE_TOKENS: req_valid = wanted > 0 && tokens > 0;
        CORE_RANDOM: req_valid = wanted > 0 && random_range(random_state, 0, 99) < core_random_pct[PORT];
        CORE_SPACED: req_valid = wanted > 0 && accepted.size() == 0 && cycle >= next_allowed;
        CORE_UPTO:   req_valid = wanted > 0 &&
                                 sb_tb_scoreboard::delivered[PORT] + accepted.size() < core_limit[PORT];
        default:     req_valid = 0;
      endcase
    end

    take = req_valid && req_ready;
    if (req_ready && !ready_before && take) core_first_takes[PORT]++;
    ready_before = req_ready;

    if (take) begin
      accepted.push_back(cycle);
      if (tokens > 0) tokens--;
      next_allowed = longint'(1) << 62;
    end
    raised = req_valid && !take;
    core_raised[PORT]      = raised;
    core_outstanding[PORT] = accepted.size();
  endfunction

endmodule
