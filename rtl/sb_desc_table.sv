// Stream descriptors, per-port stream order and event counters.
module sb_desc_table #(
  parameter int NUM_DESC = 16
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                gate_reset,
  input  logic                scan_en,
  input  logic                axil_phase,

  // REGISTER BUS
  input  logic                reg_wr_valid,
  input  logic [11:2]         reg_wr_addr,
  input  logic [31:0]         reg_wr_data,
  output logic                reg_wr_refused,
  input  logic [11:2]         reg_rd_addr,
  output logic [31:0]         reg_rd_data,

  // LINE RECORDS
  output logic [7:0]          pf_valid,
  output logic [7:0][33:0]    pf_line,
  output logic [7:0][2:0]     pf_first,
  output logic [7:0][2:0]     pf_last,
  output logic [7:0][2:0]     pf_step,
  output logic [7:0]          pf_rotate,
  output logic [7:0]          pf_ends,
  input  logic [7:0]          pf_ack,
  output logic                record_held,  // some holding register is full
  input  logic [7:0]          alloc_port,   // a superset of pf_ack
  input  logic [7:0]          rsp_valid,    // a superset of stream_done
  input  logic [7:0]          stream_done,

  // EVENTS
  input  logic                ev_snoop,
  input  logic                ev_snoop_hit,
  input  logic                ev_refetch,
  input  logic                ev_fill
);

  localparam int PORTS = 8;
  localparam int INDEX_WIDTH = $clog2(NUM_DESC);
  localparam logic [6:0] DESC_BLOCK = 7'h08;   // 0x100 in 32-byte blocks
  localparam logic [6:0] DESC_END = DESC_BLOCK + 7'(NUM_DESC);

  // DESCRIPTOR SIGNALS
  logic [NUM_DESC-1:0]                  write_base_low;
  logic [NUM_DESC-1:0]                  write_base_high;
  logic [NUM_DESC-1:0]                  write_stride;
  logic [NUM_DESC-1:0]                  write_count;
  logic [NUM_DESC-1:0]                  write_ctrl;
  logic [NUM_DESC-1:0]                  start;
  logic [NUM_DESC-1:0]                  run;
  logic [NUM_DESC-1:0]                  consuming;
  logic [NUM_DESC-1:0]                  ack;
  logic [NUM_DESC-1:0]                  done;
  logic [NUM_DESC-1:0]                  link;
  logic [NUM_DESC-1:0][INDEX_WIDTH-1:0] next_index;
  logic [NUM_DESC-1:0]                  active;
  logic [NUM_DESC-1:0][2:0]             port;
  logic [NUM_DESC-1:0]                  count_zero;
  logic [NUM_DESC-1:0]                  stride_zero;
  logic [NUM_DESC-1:0]                  record_valid;
  logic [NUM_DESC-1:0][33:0]            record_line;
  logic [NUM_DESC-1:0][2:0]             record_first;
  logic [NUM_DESC-1:0][2:0]             record_last;
  logic [NUM_DESC-1:0][2:0]             record_step;
  logic [NUM_DESC-1:0]                  record_rotate;
  logic [NUM_DESC-1:0]                  record_ends;
  logic [NUM_DESC-1:0][31:0]            entry_read_data;

  // PORT STREAM ORDER
  logic [PORTS-1:0]                  port_busy;
  logic [PORTS-1:0][INDEX_WIDTH-1:0] consume_index;
  logic [PORTS-1:0][NUM_DESC-1:0]    prefetch_select;   // one-hot, zero while idle
  logic [PORTS-1:0][INDEX_WIDTH-1:0] last_index;

  // WRITE DECODE
  logic                   write_take;
  logic [6:0]             write_block;
  logic [2:0]             write_offset;
  logic                   write_start;
  logic [NUM_DESC-1:0]    write_hit;
  logic [NUM_DESC-1:0]    write_open;   // addressed and idle
  logic [NUM_DESC-1:0]    start_ok;
  logic                   write_refuse;
  logic                   start_valid;
  logic [INDEX_WIDTH-1:0] start_index;
  logic [2:0]             start_port;

  // The register block holds a write for two cycles, so only the cycle that follows
  // an axil_clk edge takes it.
  assign write_take = reg_wr_valid && axil_phase;
  assign write_block = reg_wr_addr[11:5];
  assign write_offset = reg_wr_addr[4:2];
  assign write_start = (write_offset == 3'd4) && reg_wr_data[31];

  // Every descriptor judges a write to itself from its own state, which keeps the
  // table-wide refusal out of the wide register enables.
  for (genvar d = 0; d < NUM_DESC; d++) begin : gen_write_hit
    assign write_hit[d] = write_take && (write_block == DESC_BLOCK + 7'(d)) && (write_offset <= 3'd4);
    assign write_open[d] = write_hit[d] && !active[d];
    assign start_ok[d] = !count_zero[d] && !stride_zero[d];
  end

  assign write_refuse = (|(write_hit & active)) || (write_start && (|(write_hit & ~start_ok)));

  // START TO THE PORT ORDER
  // The start is found by index rather than from the per-descriptor starts, which
  // drive wide enables.
  logic write_range;

  assign write_range = (write_block >= DESC_BLOCK) && (write_block < DESC_END);
  assign start_index = INDEX_WIDTH'(write_block - DESC_BLOCK);
  assign start_port = reg_wr_data[2:0];
  assign start_valid = write_take && write_range && write_start && !active[start_index] && start_ok[start_index];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reg_wr_refused <= 1'b0;
    end else if (write_take) begin
      reg_wr_refused <= write_refuse;
    end
  end

  // LINK TO THE LAST STREAM OF THE PORT
  logic                   link_busy;
  logic [INDEX_WIDTH-1:0] link_target;

  assign link_busy = port_busy[start_port];
  assign link_target = last_index[start_port];

  // DESCRIPTORS
  for (genvar d = 0; d < NUM_DESC; d++) begin : gen_desc
    assign write_base_low[d] = write_open[d] && (write_offset == 3'd0);
    assign write_base_high[d] = write_open[d] && (write_offset == 3'd1);
    assign write_stride[d] = write_open[d] && (write_offset == 3'd2);
    assign write_count[d] = write_open[d] && (write_offset == 3'd3);
    assign write_ctrl[d] = write_open[d] && (write_offset == 3'd4) && (start_ok[d] || !reg_wr_data[31]);
    assign start[d] = write_open[d] && write_start && start_ok[d];

    assign run[d] = prefetch_select[port[d]][d];
    assign consuming[d] = port_busy[port[d]] && (consume_index[port[d]] == INDEX_WIDTH'(d));
    assign ack[d] = run[d] && pf_ack[port[d]];
    assign done[d] = consuming[d] && stream_done[port[d]];
    assign link[d] = start_valid && link_busy && (link_target == INDEX_WIDTH'(d));

    sb_desc_entry #(
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_entry (
      .clk             (clk),
      .core_reset      (core_reset),
      .gate_reset      (gate_reset),
      .scan_en         (scan_en),
      .register_write  (reg_wr_valid),
      .write_base_low  (write_base_low[d]),
      .write_base_high (write_base_high[d]),
      .write_stride    (write_stride[d]),
      .write_count     (write_count[d]),
      .write_ctrl      (write_ctrl[d]),
      .write_data      (reg_wr_data),
      .start           (start[d]),
      .run             (run[d]),
      .consuming       (consuming[d]),
      .ack             (ack[d]),
      .done            (done[d]),
      .link            (link[d]),
      .link_index      (start_index),
      .next_index      (next_index[d]),
      .active          (active[d]),
      .port            (port[d]),
      .count_zero      (count_zero[d]),
      .stride_zero     (stride_zero[d]),
      .record_valid    (record_valid[d]),
      .record_line     (record_line[d]),
      .record_first    (record_first[d]),
      .record_last     (record_last[d]),
      .record_step     (record_step[d]),
      .record_rotate   (record_rotate[d]),
      .record_ends     (record_ends[d]),
      .read_offset     (reg_rd_addr[4:2]),
      .read_data       (entry_read_data[d])
    );
  end


  // PORT ORDER
  logic [PORTS-1:0]                  start_here;
  logic [PORTS-1:0]                  prefetch_busy;
  logic [PORTS-1:0]                  prefetch_finish;
  logic [PORTS-1:0]                  prefetch_has_next;
  logic [PORTS-1:0][INDEX_WIDTH-1:0] prefetch_next;
  logic [PORTS-1:0]                  consume_finish;
  logic [PORTS-1:0]                  consume_has_next;
  logic [PORTS-1:0][INDEX_WIDTH-1:0] consume_next;

  for (genvar q = 0; q < PORTS; q++) begin : gen_port
    // OFFERED RECORD
    // The select is one-hot so that the wide record mux is a shallow AND-OR.
    always_comb begin
      pf_valid[q] = 1'b0;
      pf_line[q] = '0;
      pf_first[q] = '0;
      pf_last[q] = '0;
      pf_step[q] = '0;
      pf_rotate[q] = 1'b0;
      pf_ends[q] = 1'b0;
      prefetch_next[q] = '0;
      for (int d = 0; d < NUM_DESC; d++) begin
        pf_valid[q] = pf_valid[q] | (record_valid[d] & prefetch_select[q][d]);
        pf_line[q] = pf_line[q] | (record_line[d] & {34{prefetch_select[q][d]}});
        pf_first[q] = pf_first[q] | (record_first[d] & {3{prefetch_select[q][d]}});
        pf_last[q] = pf_last[q] | (record_last[d] & {3{prefetch_select[q][d]}});
        pf_step[q] = pf_step[q] | (record_step[d] & {3{prefetch_select[q][d]}});
        pf_rotate[q] = pf_rotate[q] | (record_rotate[d] & prefetch_select[q][d]);
        pf_ends[q] = pf_ends[q] | (record_ends[d] & prefetch_select[q][d]);
        prefetch_next[q] = prefetch_next[q] | (next_index[d] & {INDEX_WIDTH{prefetch_select[q][d]}});
      end
    end

    // STREAM ORDER
    assign start_here[q] = start_valid && (start_port == 3'(q));

    // Prefetch moves on after the record with the stream's last element is taken.
    assign prefetch_busy[q] = |prefetch_select[q];
    assign prefetch_finish[q] = pf_ack[q] && pf_ends[q];
    assign prefetch_has_next[q] = !prefetch_select[q][last_index[q]];

    assign consume_finish[q] = stream_done[q] && port_busy[q];
    assign consume_has_next[q] = consume_index[q] != last_index[q];
    assign consume_next[q] = next_index[consume_index[q]];

    // The port's order changes only at a start, which is a register write, at the end of
    // its stream or when its record is taken. The gate opens on a write held by the
    // register block, a response of the port and an allocation for it, which are
    // registers and cover those events. The registers are local to the port because each
    // port has a gated clock of its own.
    logic                   order_clk;
    logic                   busy;
    logic [INDEX_WIDTH-1:0] consume;
    logic [NUM_DESC-1:0]    prefetch;
    logic [INDEX_WIDTH-1:0] last;

    sb_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (gate_reset || reg_wr_valid || rsp_valid[q] || alloc_port[q]),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    // A start that meets the end of the port's only stream takes over directly.
    always_ff @(posedge order_clk) begin
      if (core_reset) begin
        busy <= 1'b0;
        consume <= '0;
      end else if (consume_finish[q] && consume_has_next[q]) begin
        consume <= consume_next[q];
      end else if (start_here[q] && (!busy || consume_finish[q])) begin
        busy <= 1'b1;
        consume <= start_index;
      end else if (consume_finish[q]) begin
        busy <= 1'b0;
      end
    end

    always_ff @(posedge order_clk) begin
      if (core_reset) begin
        prefetch <= '0;
      end else if (prefetch_finish[q] && prefetch_has_next[q]) begin
        prefetch <= NUM_DESC'(1) << prefetch_next[q];
      end else if (start_here[q] && (!prefetch_busy[q] || prefetch_finish[q])) begin
        prefetch <= start;
      end else if (prefetch_finish[q]) begin
        prefetch <= '0;
      end
    end

    always_ff @(posedge order_clk) begin
      if (core_reset) begin
        last <= '0;
      end else if (start_here[q]) begin
        last <= start_index;
      end
    end

    assign port_busy[q] = busy;
    assign consume_index[q] = consume;
    assign prefetch_select[q] = prefetch;
    assign last_index[q] = last;
  end

  // The L2 unit's gate reads the holding registers ahead of the record multiplexers.
  assign record_held = |record_valid;

  // A stream is active while it is prefetched or consumed, a stream end comes with a
  // response, and a taken record with an allocation, so the gates' terms cover them.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (((run | consuming) & ~active) == '0);
      assert ((stream_done & ~rsp_valid) == '0);
      assert ((pf_ack & ~alloc_port) == '0);
    end
  end

  // EVENT COUNTERS
  logic [3:0]       count_event;
  logic [3:0]       counter_clear;
  logic [3:0][31:0] counter;

  assign count_event = {ev_fill, ev_refetch, ev_snoop_hit, ev_snoop};

  for (genvar i = 0; i < 4; i++) begin : gen_counter
    assign counter_clear[i] = write_take && (write_block == '0) && (write_offset == 3'(4 + i));

    // Reset and clear are part of the enable, because synthesis gates no register whose
    // reset overrides its enable.
    always_ff @(posedge clk) begin
      if (core_reset || counter_clear[i] || count_event[i]) begin
        counter[i] <= (core_reset || counter_clear[i]) ? '0 : counter[i] + 32'd1;
      end
    end
  end

  // READ PORT
  logic [6:0] read_block;
  logic [2:0] read_offset;

  assign read_block = reg_rd_addr[11:5];
  assign read_offset = reg_rd_addr[4:2];

  always_comb begin
    reg_rd_data = '0;
    if (read_block == '0) begin
      case (read_offset)
        3'd3: reg_rd_data = 32'(active);
        3'd4: reg_rd_data = counter[0];
        3'd5: reg_rd_data = counter[1];
        3'd6: reg_rd_data = counter[2];
        3'd7: reg_rd_data = counter[3];
        default: reg_rd_data = '0;
      endcase
    end
    for (int d = 0; d < NUM_DESC; d++) begin
      if (read_block == DESC_BLOCK + 7'(d)) begin
        reg_rd_data = entry_read_data[d];
      end
    end
  end

endmodule
