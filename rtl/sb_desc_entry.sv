// One stream descriptor with its prefetch address generator.
module sb_desc_entry #(
  parameter int INDEX_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   gate_reset,
  input  logic                   scan_en,

  // REGISTER WRITES
  input  logic                   register_write,  // a write held by the register block
  input  logic                   write_base_low,
  input  logic                   write_base_high,
  input  logic                   write_stride,
  input  logic                   write_count,
  input  logic                   write_ctrl,
  input  logic [31:0]            write_data,
  input  logic                   start,

  // STREAM ORDER
  input  logic                   run,         // prefetching descriptor of its port
  input  logic                   consuming,   // consuming descriptor of its port
  input  logic                   ack,
  input  logic                   done,
  input  logic                   link,
  input  logic [INDEX_WIDTH-1:0] link_index,
  output logic [INDEX_WIDTH-1:0] next_index,

  // STATUS
  output logic                   active,
  output logic [2:0]             port,
  output logic                   count_zero,
  output logic                   stride_zero,

  // LINE RECORD
  output logic                   record_valid,
  output logic [33:0]            record_line,
  output logic [2:0]             record_first,
  output logic [2:0]             record_last,
  output logic [2:0]             record_step,
  output logic                   record_rotate,
  output logic                   record_ends,

  // READ PORT
  input  logic [2:0]             read_offset,
  output logic [31:0]            read_data
);

  // ENTRY CLOCK
  // An entry changes only on a register write, which includes the link from a later
  // start on its port, or while its stream is prefetched or consumed, and it is active
  // for that whole time. Both terms are registers, ahead of the table's write decode
  // and stream order.
  logic entry_enable;
  logic entry_clk;

  assign entry_enable = gate_reset || register_write || active;

  sb_clock_gate u_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // PROGRAMMED FIELDS
  // Reset is part of each field's write enable, because synthesis gates no register
  // whose reset overrides its enable.
  logic [36:0] base;      // 8-byte units
  logic [28:0] stride;    // 8-byte units, signed
  logic [23:0] count;
  logic        requested;

  always_ff @(posedge entry_clk) begin
    if (core_reset || write_base_low) begin
      base[28:0] <= core_reset ? '0 : write_data[31:3];
    end
    if (core_reset || write_base_high) begin
      base[36:29] <= core_reset ? '0 : write_data[7:0];
    end
  end

  always_ff @(posedge entry_clk) begin
    if (core_reset || write_ctrl) begin
      port <= core_reset ? '0 : write_data[2:0];
    end
  end

  // COUNT and STRIDE are checked for zero as they are written, which keeps the START
  // check short.
  always_ff @(posedge entry_clk) begin
    if (core_reset || write_stride) begin
      stride <= core_reset ? '0 : write_data[31:3];
      stride_zero <= core_reset || write_data[31:3] == '0;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (core_reset || write_count) begin
      count <= core_reset ? '0 : write_data[23:0];
      count_zero <= core_reset || write_data[23:0] == '0;
    end
  end

  // ACTIVE AND REQUESTED
  always_ff @(posedge entry_clk) begin
    if (core_reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (core_reset) begin
      requested <= 1'b0;
    end else if (done) begin
      requested <= 1'b0;
    end else if (ack && record_ends) begin
      requested <= 1'b1;
    end
  end

  // NEXT STREAM ON THE PORT
  always_ff @(posedge entry_clk) begin
    if (link) begin
      next_index <= link_index;
    end
  end

  // STRIDE CLASS
  logic stride_small;
  logic word_carry;
  logic line_cross;

  assign stride_small = (stride[28:3] == '0) || ((stride[28:3] == '1) && (stride[2:0] != '0));
  assign record_rotate = !stride_small;
  assign record_step = stride[2:0];

  // ELEMENT WALK
  logic [36:0] element;        // address of the next element to gather
  logic [23:0] remaining;      // elements not yet gathered
  logic        walking;        // remaining is not zero
  logic        final_element;  // the next element is the stream's last
  logic        gather_valid;
  logic [2:0]  gather_first;
  logic [2:0]  gather_last;
  logic        line_end;
  logic        hold_free;
  logic        advance;
  logic        emit;
  logic [2:0]  next_first;
  logic [2:0]  next_last;

  // A small stride leaves the line exactly when the word sum carries for a forward
  // stride, or does not carry for a backward one.
  assign word_carry = ({1'b0, element[2:0]} + {1'b0, stride[2:0]}) >= 4'd8;
  assign line_cross = word_carry ^ stride[28];

  assign line_end = record_rotate || line_cross || final_element;
  assign hold_free = !record_valid || ack;
  assign advance = run && walking && (hold_free || !line_end);
  assign emit = advance && line_end;

  assign next_first = gather_valid ? gather_first : element[2:0];
  assign next_last = gather_valid ? gather_last + 3'd1 : 3'd0;

  always_ff @(posedge entry_clk) begin
    if (start) begin
      element <= base;
    end else if (advance) begin
      element <= element + {{8{stride[28]}}, stride};
    end
  end

  always_ff @(posedge entry_clk) begin
    if (start) begin
      remaining <= count;
    end else if (advance) begin
      remaining <= remaining - 24'd1;
    end
  end

  // The count checks are registered to keep the wide advance enable short.
  always_ff @(posedge entry_clk) begin
    if (start) begin
      final_element <= count == 24'd1;
    end else if (advance) begin
      final_element <= remaining == 24'd2;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (core_reset) begin
      walking <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
    end else if (advance && final_element) begin
      walking <= 1'b0;
    end
  end

  // PARTIAL LINE
  always_ff @(posedge entry_clk) begin
    if (core_reset) begin
      gather_valid <= 1'b0;
    end else if (emit) begin
      gather_valid <= 1'b0;
    end else if (advance) begin
      gather_valid <= 1'b1;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (advance && !line_end) begin
      gather_first <= next_first;
      gather_last <= next_last;
    end
  end

  // HOLDING REGISTER
  always_ff @(posedge entry_clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else if (emit) begin
      record_valid <= 1'b1;
    end else if (ack) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (emit) begin
      record_line <= element[36:3];
      record_first <= next_first;
      record_last <= next_last;
      record_ends <= final_element;
    end
  end

  // REGISTER READ
  always_comb begin
    read_data = '0;
    case (read_offset)
      3'd0: read_data[31:3] = base[28:0];
      3'd1: read_data[7:0] = base[36:29];
      3'd2: read_data[31:3] = stride;
      3'd3: read_data[23:0] = count;
      3'd4: read_data[2:0] = port;
      3'd5: read_data[2:0] = {active && !consuming, requested, active};
      default: read_data = '0;
    endcase
  end

endmodule
