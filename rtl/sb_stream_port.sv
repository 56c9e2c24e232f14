// Core stream port: line slots, consume pipeline, squash and replay.
module sb_stream_port #(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                gate_reset,
  input  logic                scan_en,

  // CORE
  input  logic                req_valid,
  output logic                req_ready,
  output logic                rsp_valid,
  output logic [63:0]         rsp_data,
  output logic                rsp_squash,

  // SLOT EVENTS
  input  logic                alloc_valid,
  input  logic [7:0]          alloc_slot,
  input  logic [5:0]          alloc_set,
  input  logic [1:0]          alloc_way,
  input  logic [2:0]          alloc_first,
  input  logic [2:0]          alloc_last,
  input  logic [2:0]          alloc_step,
  input  logic                alloc_rotate,
  input  logic                alloc_ends,
  input  logic                refetch_valid,
  input  logic [7:0]          refetch_slot,
  input  logic                complete_valid,
  input  logic [7:0]          complete_slot,
  input  logic [3:0]          hit_valid,
  input  logic [3:0][7:0]     hit_slot,
  output logic [3:0][1:0]     hit_outcome,

  // PORT GATE TERMS
  input  logic                port_alloc,     // allocation of one of its slots
  input  logic                port_complete,  // fill completion of one of its slots
  input  logic                hit_any,        // hit in S3, on any port's slot
  input  logic                refetch_held,   // refetch entry of any port

  // BANKS
  output logic [7:0]          bank_req,
  output logic [7:0]          bank_queued,  // Q's bank, whether or not its slot is VALID
  output logic [7:0]          bank_row,
  input  logic                bank_grant,
  input  logic [7:0][63:0]    bank_rdata,

  // RING AND RETIREMENT
  output logic                ring_free,
  output logic                ring_empty,
  output logic [4:0]          ring_tail,
  output logic [4:0]          head_index,
  output logic                head_evictable,
  output logic                core_waiting,
  output logic                retire_valid,
  output logic [5:0]          retire_set,
  output logic [1:0]          retire_way,
  output logic                stream_done
);

  localparam int SLOTS = 32;
  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS = SLOTS / GROUP_SLOTS;
  localparam int BANKS = 8;
  localparam int WAYS = 4;
  localparam int REQUEST_LIMIT = 4;
  localparam logic [2:0] PORT_ID = 3'(PORT);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] QUEUED  = 2'd2;
  localparam logic [1:0] VALID   = 2'd3;

  localparam logic [1:0] OUTCOME_NONE       = 2'd0;
  localparam logic [1:0] OUTCOME_NOW        = 2'd1;
  localparam logic [1:0] OUTCOME_AFTER_FILL = 2'd2;

  // GATED CLOCKS
  logic              port_clk;
  logic [GROUPS-1:0] group_clk;  // slot state, eight slots each

  // SLOT TABLE
  logic [SLOTS-1:0][1:0] slot_state;
  logic [SLOTS-1:0]      slot_stale;
  logic [SLOTS-1:0][5:0] slot_set;
  logic [SLOTS-1:0][1:0] slot_way;
  logic [SLOTS-1:0][2:0] slot_first;
  logic [SLOTS-1:0][2:0] slot_last;
  logic [SLOTS-1:0][2:0] slot_step;
  logic [SLOTS-1:0]      slot_rotate;
  logic [SLOTS-1:0]      slot_ends;
  logic [SLOTS-1:0]      slot_readable;  // state is VALID

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_readable[i] = slot_state[i] == VALID;
    end
  end

  // STAGE REGISTERS
  logic             q_valid;
  logic [4:0]       q_index;
  logic [SLOTS-1:0] q_slot_select;  // one-hot q_index, zero when Q is empty
  logic [BANKS-1:0] q_bank_select;  // one-hot bank, zero when Q is empty
  logic [2:0]       q_element;
  logic [2:0]       q_word_next;
  logic             q_line_last;
  logic             q_stream_last;

  logic             m_valid;
  logic [4:0]       m_index;
  logic [BANKS-1:0] m_bank_select;
  logic [2:0]       m_element;
  logic [2:0]       m_word_next;
  logic             m_line_last;
  logic             m_stream_last;
  logic             m_squash;

  // SNOOP HITS ON STAGES Q AND M
  logic hit_m;
  logic hit_q;

  always_comb begin
    hit_m = 1'b0;
    hit_q = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      hit_m = hit_m || (hit_valid[w] && hit_slot[w] == {PORT_ID, m_index});
      hit_q = hit_q || (hit_valid[w] && hit_slot[w] == {PORT_ID, q_index});
    end
    hit_m = hit_m && m_valid;
    hit_q = hit_q && q_valid;
  end

  // COMMIT AND RETIREMENT DECISION
  logic commit;
  logic retire;

  assign commit = m_valid && !m_squash && !hit_m;
  assign retire = commit && m_line_last;

  // SLOT EVENT DECODE
  logic [SLOTS-1:0] slot_alloc;
  logic [SLOTS-1:0] slot_refetch;
  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_retire;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_alloc[i] = alloc_valid && alloc_slot == {PORT_ID, 5'(i)};
      slot_refetch[i] = refetch_valid && refetch_slot == {PORT_ID, 5'(i)};
      slot_complete[i] = complete_valid && complete_slot == {PORT_ID, 5'(i)};
      slot_retire[i] = retire && m_index == 5'(i);
      slot_hit[i] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        slot_hit[i] = slot_hit[i] || (hit_valid[w] && hit_slot[w] == {PORT_ID, 5'(i)});
      end
    end
  end

  // SLOT STATE
  // Each group of eight slots has its own clock gate, enabled by the decode of this
  // cycle's slot events. The retirement term leaves out the hit on M, which would
  // lengthen the path from the registered hits to the gate.
  logic [GROUPS-1:0] group_enable;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam logic [4:0] GROUP_ID = {PORT_ID, 2'(g)};

    logic [GROUP_SLOTS-1:0][1:0] state;
    logic [GROUP_SLOTS-1:0]      stale;
    logic                        hit;

    always_comb begin
      hit = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        hit = hit || (hit_valid[w] && hit_slot[w][7:3] == GROUP_ID);
      end
    end

    assign group_enable[g] = core_reset
                             || (alloc_valid && alloc_slot[7:3] == GROUP_ID)
                             || (refetch_valid && refetch_slot[7:3] == GROUP_ID)
                             || (complete_valid && complete_slot[7:3] == GROUP_ID)
                             || hit
                             || (m_valid && m_line_last && m_index[4:3] == 2'(g));

    sb_clock_gate u_gate (
      .clk         (port_clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    // A hit on the slot whose last element moves to O squashes that element, so
    // slot_retire is never set together with a hit and VALID goes to QUEUED.
    always_ff @(posedge group_clk[g]) begin
      if (core_reset) begin
        state <= '0;
        stale <= '0;
      end
      else begin
        for (int j = 0; j < GROUP_SLOTS; j++) begin
          case (state[j])
            FREE: begin
              if (slot_alloc[GROUP_SLOTS * g + j]) begin
                state[j] <= PENDING;
                stale[j] <= 1'b0;
              end
            end
            PENDING: begin
              if (slot_complete[GROUP_SLOTS * g + j]) begin
                state[j] <= (stale[j] || slot_hit[GROUP_SLOTS * g + j]) ? QUEUED : VALID;
                stale[j] <= 1'b0;
              end
              else if (slot_hit[GROUP_SLOTS * g + j]) begin
                stale[j] <= 1'b1;
              end
            end
            QUEUED: begin
              if (slot_refetch[GROUP_SLOTS * g + j] || slot_alloc[GROUP_SLOTS * g + j]) begin
                state[j] <= PENDING;
                stale[j] <= slot_hit[GROUP_SLOTS * g + j];
              end
            end
            VALID: begin
              if (slot_hit[GROUP_SLOTS * g + j]) begin
                state[j] <= QUEUED;
              end
              else if (slot_retire[GROUP_SLOTS * g + j]) begin
                state[j] <= FREE;
              end
            end
          endcase
        end
      end
    end

    assign slot_state[GROUP_SLOTS * g +: GROUP_SLOTS] = state;
    assign slot_stale[GROUP_SLOTS * g +: GROUP_SLOTS] = stale;
  end

  // LINE RECORDS
  // An allocation that names a QUEUED slot gives an evicted head a way again. Only
  // the way changes, since the line and its record stay.
  always_ff @(posedge port_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_alloc[i]) begin
        slot_set[i] <= alloc_set;
        slot_way[i] <= alloc_way;
      end
      if (slot_alloc[i] && slot_state[i] == FREE) begin
        slot_first[i] <= alloc_first;
        slot_last[i] <= alloc_last;
        slot_step[i] <= alloc_step;
        slot_rotate[i] <= alloc_rotate;
        slot_ends[i] <= alloc_ends;
      end
    end
  end

  // HIT OUTCOMES
  logic [WAYS-1:0][1:0] hit_state;
  logic [WAYS-1:0]      hit_stale;
  logic [WAYS-1:0]      hit_owned;
  logic [WAYS-1:0]      hit_meets_complete;
  logic [WAYS-1:0]      hit_meets_refetch;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_state[w] = slot_state[hit_slot[w][4:0]];
      hit_stale[w] = slot_stale[hit_slot[w][4:0]];
      hit_owned[w] = hit_valid[w] && hit_slot[w][7:5] == PORT_ID;
      hit_meets_complete[w] = complete_valid && complete_slot == hit_slot[w];
      hit_meets_refetch[w] = refetch_valid && refetch_slot == hit_slot[w];
      hit_outcome[w] = OUTCOME_NONE;
      if (hit_owned[w]) begin
        case (hit_state[w])
          VALID: begin
            hit_outcome[w] = OUTCOME_NOW;
          end
          PENDING: begin
            if (!hit_stale[w]) begin
              hit_outcome[w] = hit_meets_complete[w] ? OUTCOME_NOW : OUTCOME_AFTER_FILL;
            end
          end
          QUEUED: begin
            if (hit_meets_refetch[w]) begin
              hit_outcome[w] = OUTCOME_AFTER_FILL;
            end
          end
          FREE: begin
            hit_outcome[w] = OUTCOME_NONE;
          end
        endcase
      end
    end
  end

  // RING
  logic [5:0] ring_head;   // wrap bit and index, also the commit pointer's slot
  logic [5:0] ring_next;   // wrap bit and index of the tail
  logic [5:0] ring_count;
  logic       alloc_here;
  logic       alloc_tail;

  assign alloc_here = alloc_valid && alloc_slot[7:5] == PORT_ID;
  assign alloc_tail = alloc_here && slot_state[alloc_slot[4:0]] == FREE;
  assign ring_count = ring_next - ring_head;
  assign ring_tail = ring_next[4:0];
  assign ring_empty = ring_count == '0;
  assign head_index = ring_head[4:0];

  // The slot retired at the previous edge is not offered yet. Its way keeps its
  // allocation bit until the next edge, so a snoop hit can still name the slot in
  // this cycle and must find it FREE, not holding a new line.
  assign ring_free = !ring_count[5] && !(retire_valid && ring_count[4:0] == 5'd31);

  // Reset is part of the enable here and below, because synthesis gates no register
  // whose reset overrides its enable.
  always_ff @(posedge port_clk) begin
    if (core_reset || alloc_tail) begin
      ring_next <= core_reset ? '0 : ring_next + 6'd1;
    end
    if (core_reset || retire) begin
      ring_head <= core_reset ? '0 : ring_head + 6'd1;
    end
  end

  // SQUASH AND REPLAY
  // Squash candidates are the M element and the Q element granted in this cycle.
  // Q is always younger than M, so Q is dropped whenever M is hit.
  logic q_granted;
  logic squash;
  logic squash_mode;
  logic rollback;

  assign q_granted = bank_grant;
  assign squash = hit_m || (q_granted && hit_q);
  assign rollback = squash_mode && !m_valid;

  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      squash_mode <= 1'b0;
    end
    else begin
      squash_mode <= squash || (squash_mode && m_valid);
    end
  end

  // ISSUE POINTER AND ELEMENT LOOKUP
  logic [4:0] issue_index;
  logic [2:0] issue_element;
  logic [2:0] issue_word;  // used when issue_element is not 0
  logic       issue_allocated;
  logic [2:0] issue_word_now;
  logic [2:0] issue_bank;
  logic       issue_line_last;

  assign issue_allocated = slot_state[issue_index] != FREE;
  assign issue_word_now = (issue_element == 3'd0) ? slot_first[issue_index] : issue_word;
  assign issue_bank = issue_word_now + PORT_ID + (slot_rotate[issue_index] ? issue_index[2:0] : 3'd0);
  assign issue_line_last = issue_element == slot_last[issue_index];

  // REQUEST COUNT
  logic [2:0] request_count;
  logic [2:0] request_count_next;
  logic       accept;
  logic       q_load;
  logic       q_return;

  assign accept = req_valid && req_ready;
  assign q_load = request_count != 3'd0 && (!q_valid || q_granted) && issue_allocated && !squash_mode && !hit_m && !hit_q;
  assign q_return = q_valid && !q_granted && hit_m;

  // After a squash the returned Q element can lift the count to five.
  assign request_count_next = request_count + 3'(accept) + 3'(q_return) - 3'(q_load);

  // The count runs on clk under its own enable, so that the request pin reaches only the
  // small gate that synthesis puts on these flops and not the port gate. A request then
  // opens the port clock through the count in the next cycle.
  always_ff @(posedge clk) begin
    if (core_reset || req_valid || !req_ready || request_count != '0 || q_valid) begin
      if (core_reset) begin
        request_count <= '0;
        req_ready <= 1'b0;
      end
      else begin
        request_count <= request_count_next;
        req_ready <= request_count_next < 3'(REQUEST_LIMIT);
      end
    end
  end

  // COMMIT POINTER
  logic [2:0] commit_element;
  logic [2:0] commit_word;  // used when commit_element is not 0

  always_ff @(posedge port_clk) begin
    if (core_reset || commit) begin
      if (core_reset) begin
        commit_element <= '0;
        commit_word <= '0;
      end
      else begin
        commit_element <= m_line_last ? 3'd0 : m_element + 3'd1;
        commit_word <= m_word_next;
      end
    end
  end

  // ISSUE POINTER UPDATE
  always_ff @(posedge port_clk) begin
    if (core_reset || rollback || q_load) begin
      if (core_reset) begin
        issue_index <= '0;
        issue_element <= '0;
        issue_word <= '0;
      end
      else if (rollback) begin
        issue_index <= ring_head[4:0];
        issue_element <= commit_element;
        issue_word <= commit_word;
      end
      else begin
        issue_index <= issue_line_last ? issue_index + 5'd1 : issue_index;
        issue_element <= issue_line_last ? 3'd0 : issue_element + 3'd1;
        issue_word <= issue_word_now + slot_step[issue_index];
      end
    end
  end

  // STAGE Q
  logic q_readable;

  assign q_readable = |(q_slot_select & slot_readable);
  assign bank_req = q_bank_select & {BANKS{q_readable}};
  assign bank_queued = q_bank_select;
  assign bank_row = {PORT_ID, q_index};

  always_ff @(posedge port_clk) begin
    if (core_reset || q_load || q_granted || hit_m) begin
      if (q_load && !core_reset) begin
        q_valid <= 1'b1;
        q_slot_select <= SLOTS'(1) << issue_index;
        q_bank_select <= BANKS'(1) << issue_bank;
      end
      else begin
        q_valid <= 1'b0;
        q_slot_select <= '0;
        q_bank_select <= '0;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (q_load) begin
      q_index <= issue_index;
      q_element <= issue_element;
      q_word_next <= issue_word_now + slot_step[issue_index];
      q_line_last <= issue_line_last;
      q_stream_last <= issue_line_last && slot_ends[issue_index];
    end
  end

  // STAGE M
  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      m_valid <= 1'b0;
    end
    else begin
      m_valid <= q_granted;
    end
  end

  always_ff @(posedge port_clk) begin
    if (q_granted) begin
      m_index <= q_index;
      m_bank_select <= q_bank_select;
      m_element <= q_element;
      m_word_next <= q_word_next;
      m_line_last <= q_line_last;
      m_stream_last <= q_stream_last;
      m_squash <= hit_m || hit_q;
    end
  end

  // CROSSBAR SLICE
  logic [63:0] crossbar_data;

  always_comb begin
    crossbar_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      crossbar_data = crossbar_data | (bank_rdata[b] & {64{m_bank_select[b]}});
    end
  end

  // STAGE O
  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      rsp_valid <= 1'b0;
      rsp_squash <= 1'b0;
      stream_done <= 1'b0;
      retire_valid <= 1'b0;
    end
    else begin
      rsp_valid <= m_valid;
      rsp_squash <= m_valid && (m_squash || hit_m);
      stream_done <= commit && m_stream_last;
      retire_valid <= retire;
    end
  end

  always_ff @(posedge port_clk) begin
    if (m_valid) begin
      rsp_data <= crossbar_data;
    end
  end

  always_ff @(posedge port_clk) begin
    if (retire) begin
      retire_set <= slot_set[m_index];
      retire_way <= slot_way[m_index];
    end
  end

  // EVICTABLE HEAD
  // A core that has no request here waits on nothing that this port holds, so
  // the allocator may take the way of the port's head line for another port's
  // next line. The head is then fetched again like a snooped line.
  assign core_waiting = request_count != '0 || q_valid || m_valid || squash_mode;
  assign head_evictable = !core_waiting && slot_readable[ring_head[4:0]];

  // PORT CLOCK
  // The port's flops hold while it has no request, no element in flight and no squash
  // under way, and no event names one of its slots. Retirement, the stream end and a
  // squashed response all come with rsp_valid, and a new request with the count.
  // The event terms are registers, so that the enable arrives early at a gate high in
  // the clock tree. Hits and refetches open every port's gate. An idle port then loads
  // nothing, because its flops that load on every edge hold zeros while port_busy is
  // low, and the others load only on events of its own slots.
  logic port_busy;
  logic port_event;
  logic port_enable;

  assign port_busy = request_count != '0 || q_valid || m_valid || rsp_valid || squash_mode;
  assign port_event = port_alloc || port_complete || hit_any || refetch_held;
  assign port_enable = gate_reset || port_busy || port_event;

  sb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // An allocation takes the FREE tail or gives a QUEUED head its way back, and no
  // snoop can still name that slot through its old way.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      for (int i = 0; i < SLOTS; i++) begin
        assert (!(slot_alloc[i] && slot_state[i] != FREE && slot_state[i] != QUEUED));
        assert (!(slot_alloc[i] && slot_hit[i]));
      end
    end
  end

  // The port clock runs at every event of the port's slots, and an idle port's flops
  // that load on every edge already hold what they would load.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (port_enable || (slot_alloc | slot_refetch | slot_complete | slot_hit) == '0);
      assert (port_busy || !(rsp_squash || stream_done || retire_valid || bank_grant
                             || q_bank_select != '0));
    end
  end

endmodule
