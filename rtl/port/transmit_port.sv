module transmit_port (
  input  logic         clk_slow,
  input  logic         clk_free,
  input  logic         rst_n,

  input  logic         load_beat,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_insert,
  input  logic         beat_last,
  input  logic [7:0]   beat_keep,
  input  logic [63:0]  correction_bytes,
  input  logic [191:0] icv_window,

  output logic         tready_q,
  output logic         tready_fresh,

  input  logic         frame_avail,
  input  logic         path_busy,
  output logic         parser_active,
  output logic         cipher_active,
  output logic         tx_active,

  output logic         tx_tvalid,
  output logic [63:0]  tx_tdata,
  output logic [7:0]   tx_tkeep,
  output logic         tx_tlast,
  input  logic         tx_tready
);

  logic [63:0] insert;

  // inserted bytes
  always_comb begin
    case (beat_insert)
      3'd1: insert = {correction_bytes[15:0], 48'd0};
      3'd2: insert = {16'd0, correction_bytes[63:16]};
      3'd3: insert = icv_window[63:0];
      3'd4: insert = icv_window[127:64];
      3'd5: insert = icv_window[191:128];
      default: insert = 64'd0;
    endcase
  end

  // output registers
  always_ff @(posedge clk_slow) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      tx_tlast <= 1'b0;
    end else begin
      tx_tvalid <= load_beat;
      tx_tlast <= load_beat && beat_last;
    end
  end

  always_ff @(posedge clk_slow) begin
    if (load_beat) begin
      tx_tdata <= beat_data | insert;
    end
  end

  // keep is cleared between beats, so that its first bit follows tx_tvalid and is no constant output
  always_ff @(posedge clk_slow) begin
    tx_tkeep <= load_beat ? beat_keep : 8'h00;
  end

  // A sample counts for a start only if no beat was offered at that edge. The edge that takes tx_tlast therefore never counts.
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      tready_fresh <= 1'b0;
    end else begin
      tready_q <= tx_tready;
      tready_fresh <= !tx_tvalid;
    end
  end

  // clock gate enables
  // These registers run on the free transmit clock, because a frame can become available while every gated clock of the path is stopped.
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      parser_active <= 1'b1;
      cipher_active <= 1'b1;
      tx_active <= 1'b1;
    end else begin
      parser_active <= frame_avail || path_busy;
      cipher_active <= path_busy;
      tx_active <= path_busy;
    end
  end

endmodule
