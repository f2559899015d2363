module port_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic [63:0] sci,
  output logic [31:0] depart_offset,
  output logic        one_step_enable,

  input  logic        count_tx_frame,
  input  logic        count_sync_corrected,
  input  logic        count_sync_tagged,
  input  logic        count_discarded
);

  localparam logic [5:0] INDEX_SCI_LO = 6'd0;
  localparam logic [5:0] INDEX_SCI_HI = 6'd1;
  localparam logic [5:0] INDEX_DEPART_OFFSET = 6'd2;
  localparam logic [5:0] INDEX_PORT_CTRL = 6'd3;
  localparam logic [5:0] INDEX_TX_FRAMES = 6'd8;
  localparam logic [5:0] INDEX_SYNC_CORRECTED = 6'd9;
  localparam logic [5:0] INDEX_SYNC_TAGGED = 6'd10;
  localparam logic [5:0] INDEX_DISCARDED = 6'd11;

  logic        write_enable;
  logic [31:0] tx_frames;
  logic [31:0] sync_corrected;
  logic [31:0] sync_tagged;
  logic [31:0] discarded;
  logic [31:0] read_data;

  assign write_enable = cfg_valid && cfg_write;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sci <= 64'd0;
      depart_offset <= 32'd0;
      one_step_enable <= 1'b1;
    end else if (write_enable) begin
      case (cfg_addr)
        INDEX_SCI_LO: sci[31:0] <= cfg_wdata;
        INDEX_SCI_HI: sci[63:32] <= cfg_wdata;
        INDEX_DEPART_OFFSET: depart_offset <= cfg_wdata;
        INDEX_PORT_CTRL: one_step_enable <= cfg_wdata[0];
        default: ;
      endcase
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frames <= 32'd0;
      sync_corrected <= 32'd0;
      sync_tagged <= 32'd0;
      discarded <= 32'd0;
    end else begin
      if (count_tx_frame) begin
        tx_frames <= tx_frames + 32'd1;
      end
      if (count_sync_corrected) begin
        sync_corrected <= sync_corrected + 32'd1;
      end
      if (count_sync_tagged) begin
        sync_tagged <= sync_tagged + 32'd1;
      end
      if (count_discarded) begin
        discarded <= discarded + 32'd1;
      end
    end
  end

  // read select
  always_comb begin
    case (cfg_addr)
      INDEX_SCI_LO: read_data = sci[31:0];
      INDEX_SCI_HI: read_data = sci[63:32];
      INDEX_DEPART_OFFSET: read_data = depart_offset;
      INDEX_PORT_CTRL: read_data = {31'd0, one_step_enable};
      INDEX_TX_FRAMES: read_data = tx_frames;
      INDEX_SYNC_CORRECTED: read_data = sync_corrected;
      INDEX_SYNC_TAGGED: read_data = sync_tagged;
      INDEX_DISCARDED: read_data = discarded;
      default: read_data = 32'd0;
    endcase
  end

  // Every request is answered, also in reset, so that the requester never waits on a partition that is
  // still in its reset sequence. Such a write is lost and a read returns the reset value.
  always_ff @(posedge clk) begin
    cfg_rvalid <= cfg_valid;
    if (cfg_valid && !cfg_write) begin
      cfg_rdata <= read_data;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
