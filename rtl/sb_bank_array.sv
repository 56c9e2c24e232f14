// Eight data banks with their arbiters, the fill rotator and the completion tracker.
module sb_bank_array (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              gate_reset,
  input  logic              scan_en,

  // PORT READS
  input  logic [7:0][7:0]   port_bank_req,
  input  logic [7:0][7:0]   port_queued,  // each port's bank of the element in Q
  input  logic [7:0][7:0]   port_row,
  output logic [7:0]        port_grant,
  output logic [7:0][63:0]  bank_rdata,

  // FILL BEATS
  input  logic              fill_valid,
  input  logic              fill_beat,
  input  logic [7:0]        fill_slot,
  input  logic [255:0]      fill_data,
  input  logic              fill_rotate,

  // COMPLETION
  output logic              complete_valid,
  output logic [7:0]        complete_slot,
  output logic [7:0]        complete_port
);

  localparam int PORTS       = 8;
  localparam int BANKS       = 8;
  localparam int BEAT_WORDS  = 4;
  localparam int ROW_BITS    = 8;
  localparam int WORD_BITS   = 64;
  localparam int TRACK_DEPTH = 8;
  localparam int FILL_BITS   = $clog2(TRACK_DEPTH);

  // FILL ROTATOR
  logic [2:0]                             fill_offset;
  logic [BEAT_WORDS-1:0][WORD_BITS-1:0]   beat_words;
  logic [BEAT_WORDS-1:0][WORD_BITS-1:0]   rotated_words;
  logic [BANKS-1:0]                       first_beat_banks;
  logic [BANKS-1:0]                       bank_push;
  logic [BANKS-1:0][WORD_BITS-1:0]        bank_word;

  assign beat_words = fill_data;
  assign fill_offset = fill_slot[7:5] + (fill_rotate ? fill_slot[2:0] : 3'd0);

  // Banks b and b + 4 see the same rotated word, and the beat picks which one takes it.
  always_comb begin
    for (int i = 0; i < BEAT_WORDS; i++) begin
      rotated_words[i] = beat_words[2'(i) - fill_offset[1:0]];
    end
  end

  // Word w of the line goes to bank w + offset, so beat 0 fills four banks from the offset on.
  always_comb begin
    first_beat_banks = '0;
    for (int w = 0; w < BEAT_WORDS; w++) begin
      first_beat_banks[3'(w) + fill_offset] = 1'b1;
    end
  end

  assign bank_push = {BANKS{fill_valid}} & (fill_beat ? ~first_beat_banks : first_beat_banks);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_word[b] = rotated_words[b % BEAT_WORDS];
    end
  end

  // COMPLETION TRACKER
  logic [FILL_BITS-1:0] fill_number;
  logic [FILL_BITS-1:0] oldest_fill;
  logic [BANKS-1:0]     bank_holds_oldest;

  sb_fill_tracker #(
    .DEPTH     (TRACK_DEPTH),
    .SLOT_BITS (ROW_BITS)
  ) u_tracker (
    .clk            (clk),
    .core_reset     (core_reset),
    .gate_reset     (gate_reset),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_slot      (fill_slot),
    .fill_number    (fill_number),
    .oldest_fill    (oldest_fill),
    .oldest_held    (|bank_holds_oldest),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .complete_port  (complete_port)
  );

  // BANKS
  logic [BANKS-1:0][PORTS-1:0] bank_req;
  logic [BANKS-1:0][PORTS-1:0] bank_queued;
  logic [BANKS-1:0][PORTS-1:0] bank_grant;
  logic [PORTS-1:0]            streaming;

  // Grants need a bank request, so the flags hold while no port requests and none is
  // set. Reset is part of the enable, because synthesis gates no register whose reset
  // overrides its enable.
  always_ff @(posedge clk) begin
    if (core_reset || (|port_bank_req) || (|streaming)) begin
      streaming <= core_reset ? '0 : port_grant;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_req[b][p] = port_bank_req[p][b];
        bank_queued[b][p] = port_queued[p][b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sb_bank #(
      .PORTS     (PORTS),
      .ROW_BITS  (ROW_BITS),
      .WORD_BITS (WORD_BITS),
      .FILL_BITS (FILL_BITS)
    ) u_bank (
      .clk          (clk),
      .core_reset   (core_reset),
      .gate_reset   (gate_reset),
      .scan_en      (scan_en),
      .read_req     (bank_req[b]),
      .read_queued  (bank_queued[b]),
      .streaming    (streaming),
      .port_row     (port_row),
      .grant        (bank_grant[b]),
      .rdata        (bank_rdata[b]),
      .fill_valid   (fill_valid),
      .fill_push    (bank_push[b]),
      .fill_row     (fill_slot),
      .fill_word    (bank_word[b]),
      .fill_number  (fill_number),
      .oldest_fill  (oldest_fill),
      .holds_oldest (bank_holds_oldest[b])
    );
  end

  // A port asks one bank at a time, so its grants combine by OR.
  always_comb begin
    port_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_grant = port_grant | bank_grant[b];
    end
  end

endmodule
