// AXI4-Lite register block on axil_clk.
module sb_axil_regs #(
  parameter int NUM_DESC = 16
) (
  input  logic                axil_clk,
  input  logic                axil_reset,
  input  logic                core_reset,

  // AXI4-LITE
  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [11:0]         axil_awaddr,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  output logic [1:0]          axil_bresp,
  input  logic                axil_arvalid,
  output logic                axil_arready,
  input  logic [11:0]         axil_araddr,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,

  // STATUS
  input  logic [5:0]          credits,
  input  logic                snoop_idle,
  input  logic                l2_idle,

  // CORE-DOMAIN REGISTERS
  output logic                reg_wr_valid,
  output logic [11:2]         reg_wr_addr,
  output logic [31:0]         reg_wr_data,
  input  logic                reg_wr_refused,
  output logic [11:2]         reg_rd_addr,
  input  logic [31:0]         reg_rd_data
);

  localparam logic [31:0] ID_VALUE = 32'h5342_0100;
  localparam logic [7:0]  PORT_COUNT = 8'd8;
  localparam logic [6:0]  DESC_BLOCK = 7'h08;   // 0x100 in 32-byte blocks
  localparam logic [6:0]  DESC_END = DESC_BLOCK + 7'(NUM_DESC);

  // WRITE CHANNEL
  logic       write_ready;
  logic       write_check;
  logic [3:0] write_strobe;
  logic       write_error;
  logic       write_take;
  logic [6:0] write_block;
  logic [2:0] write_offset;
  logic       write_global;
  logic       write_desc;
  logic       write_allowed;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;
  assign write_take = write_ready && axil_awvalid && axil_wvalid;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && axil_awvalid && axil_wvalid && !write_check && !reg_wr_valid && !axil_bvalid;
    end
  end

  // The address and data are registered at the pins and checked one edge later.
  always_ff @(posedge axil_clk) begin
    if (write_take) begin
      reg_wr_addr <= axil_awaddr[11:2];
      reg_wr_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      write_check <= 1'b0;
    end else begin
      write_check <= write_take;
    end
  end

  assign write_block = reg_wr_addr[11:5];
  assign write_offset = reg_wr_addr[4:2];
  assign write_global = (write_block == '0) && (write_offset >= 3'd4);
  assign write_desc = (write_block >= DESC_BLOCK) && (write_block < DESC_END) && (write_offset <= 3'd4);
  assign write_allowed = (write_global || write_desc) && (write_strobe == 4'hf) && !core_reset;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      reg_wr_valid <= 1'b0;
    end else begin
      reg_wr_valid <= write_check && write_allowed;
    end
  end

  // A core reset that starts while the table holds the write may drop it, so the
  // response reports an error then.
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      axil_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_check && !write_allowed) begin
      axil_bvalid <= 1'b1;
      write_error <= 1'b1;
    end else if (reg_wr_valid) begin
      axil_bvalid <= 1'b1;
      write_error <= reg_wr_refused || core_reset;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  assign axil_bresp = {write_error, 1'b0};

  // READ CHANNEL
  logic        read_ready;
  logic        read_pending;
  logic        read_error;
  logic        read_take;
  logic [6:0]  read_block;
  logic [2:0]  read_offset;
  logic        read_local;
  logic        read_core;
  logic [31:0] local_data;

  assign axil_arready = read_ready;
  assign read_take = read_ready && axil_arvalid;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= !read_ready && axil_arvalid && !read_pending && !axil_rvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_take) begin
      reg_rd_addr <= axil_araddr[11:2];
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_take;
    end
  end

  assign read_block = reg_rd_addr[11:5];
  assign read_offset = reg_rd_addr[4:2];
  assign read_local = (read_block == '0) && (read_offset <= 3'd2);
  assign read_core = ((read_block == '0) && (read_offset >= 3'd3)) ||
                     ((read_block >= DESC_BLOCK) && (read_block < DESC_END) && (read_offset <= 3'd5));

  always_comb begin
    case (read_offset[1:0])
      2'd0: local_data = ID_VALUE;
      2'd1: local_data = {8'd0, 2'd0, credits, PORT_COUNT, 8'(NUM_DESC)};
      default: local_data = {29'd0, l2_idle, snoop_idle, !core_reset};
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      axil_rvalid <= 1'b0;
    end else if (read_pending) begin
      axil_rvalid <= 1'b1;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  // Core-domain registers read as an error with data 0 while the core domain is in reset.
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      read_error <= 1'b0;
    end else if (read_pending) begin
      read_error <= !read_local && (!read_core || core_reset);
    end
  end

  // Reset is part of the enable, because synthesis gates no register whose reset
  // overrides its enable.
  always_ff @(posedge axil_clk) begin
    if (axil_reset || read_pending) begin
      if (axil_reset) begin
        axil_rdata <= '0;
      end else if (read_local) begin
        axil_rdata <= local_data;
      end else if (read_core && !core_reset) begin
        axil_rdata <= reg_rd_data;
      end else begin
        axil_rdata <= '0;
      end
    end
  end

  assign axil_rresp = {read_error, 1'b0};

endmodule
