// Allocation bits of the tag entries, one flop per set and way.
module sb_snoop_way_bits #(
  parameter  int SETS       = 64,
  parameter  int WAYS       = 4,
  parameter  int PORTS      = 8,
  localparam int SET_BITS   = $clog2(SETS),
  localparam int WAY_BITS   = $clog2(WAYS),
  localparam int LOWER_BITS = SET_BITS / 2,
  localparam int UPPER_BITS = SET_BITS - LOWER_BITS,
  localparam int LOWERS     = 1 << LOWER_BITS,
  localparam int UPPERS     = 1 << UPPER_BITS
) (
  input  logic                            clk,
  input  logic                            core_reset,

  // SET AND CLEAR
  input  logic                            alloc_valid,
  input  logic [SET_BITS-1:0]             alloc_set,
  input  logic [WAY_BITS-1:0]             alloc_way,
  input  logic [PORTS-1:0]                retire_valid,
  input  logic [PORTS-1:0][SET_BITS-1:0]  retire_set,
  input  logic [PORTS-1:0][WAY_BITS-1:0]  retire_way,

  // READ PORTS
  input  logic [SET_BITS-1:0]             query_set,
  output logic [WAYS-1:0]                 query_bits,
  input  logic [UPPERS-1:0]               compare_upper,  // one-hot upper set bits
  input  logic [LOWERS-1:0]               compare_lower,  // one-hot lower set bits
  output logic [WAYS-1:0]                 compare_bits
);

  logic [SETS-1:0][WAYS-1:0] allocated;
  logic [SETS-1:0][WAYS-1:0] set_mask;
  logic [SETS-1:0][WAYS-1:0] clear_mask;

  // READ PORTS
  // Both reads pick a set with two one-hot halves and an AND-OR tree, so that
  // each select line drives one row or column of sets only.
  logic [UPPERS-1:0] query_upper;
  logic [LOWERS-1:0] query_lower;

  always_comb begin
    for (int u = 0; u < UPPERS; u++) begin
      query_upper[u] = query_set[SET_BITS-1:LOWER_BITS] == UPPER_BITS'(u);
    end
    for (int l = 0; l < LOWERS; l++) begin
      query_lower[l] = query_set[LOWER_BITS-1:0] == LOWER_BITS'(l);
    end
  end

  always_comb begin
    query_bits = '0;
    compare_bits = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        query_bits[w] = query_bits[w] || (query_upper[s / LOWERS] && query_lower[s % LOWERS] && allocated[s][w]);
        compare_bits[w] = compare_bits[w] || (compare_upper[s / LOWERS] && compare_lower[s % LOWERS] && allocated[s][w]);
      end
    end
  end

  // RETIREMENT DECODE
  // Every port can retire a slot in the same cycle. Each port's set and way are
  // decoded in two halves, so the clear term of a bit is an OR over the ports of
  // two-input ANDs.
  logic [PORTS-1:0][WAYS-1:0][UPPERS-1:0] retire_upper;  // valid, way, upper set bits
  logic [PORTS-1:0][LOWERS-1:0]           retire_lower;  // lower set bits

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int u = 0; u < UPPERS; u++) begin
          retire_upper[p][w][u] = retire_valid[p] && retire_way[p] == WAY_BITS'(w)
                                  && retire_set[p][SET_BITS-1:LOWER_BITS] == UPPER_BITS'(u);
        end
      end
      for (int l = 0; l < LOWERS; l++) begin
        retire_lower[p][l] = retire_set[p][LOWER_BITS-1:0] == LOWER_BITS'(l);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        clear_mask[s][w] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          clear_mask[s][w] = clear_mask[s][w] || (retire_upper[p][w][s / LOWERS] && retire_lower[p][s % LOWERS]);
        end
      end
    end
  end

  always_comb begin
    set_mask = '0;
    if (alloc_valid) begin
      set_mask[alloc_set][alloc_way] = 1'b1;
    end
  end

  // ROW ENABLES
  // A row holds the eight sets that share set bits 5:3. Synthesis gates each row's bits
  // with its enable, so a row loads only on reset or when an allocation or a retirement
  // names one of its sets.
  logic [UPPERS-1:0] row_enable;

  always_comb begin
    for (int u = 0; u < UPPERS; u++) begin
      row_enable[u] = core_reset || (alloc_valid && alloc_set[SET_BITS-1:LOWER_BITS] == UPPER_BITS'(u));
      for (int p = 0; p < PORTS; p++) begin
        row_enable[u] = row_enable[u] || (retire_valid[p] && retire_set[p][SET_BITS-1:LOWER_BITS] == UPPER_BITS'(u));
      end
    end
  end

  // BITS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (row_enable[s / LOWERS]) begin
        allocated[s] <= core_reset ? '0 : (allocated[s] & ~clear_mask[s]) | set_mask[s];
      end
    end
  end

  // Allocation takes only clear bits and retirement clears only set ones.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(alloc_valid && allocated[alloc_set][alloc_way]));
      for (int p = 0; p < PORTS; p++) begin
        assert (!(retire_valid[p] && !allocated[retire_set[p]][retire_way[p]]));
      end
    end
  end

endmodule
