module egress_port #(
  parameter int GHASH_DIGIT = 32
) (
  input  logic        clk_1g,
  input  logic        rst_n,

  input  logic        ing_valid,
  input  logic [63:0] ing_data,
  input  logic [7:0]  ing_keep,
  input  logic        ing_head,
  input  logic        ing_last,
  input  logic        ing_discard,
  output logic        ing_ready,
  output logic        ing_space,

  input  logic [63:0] tod,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  output logic        tx_clk,
  output logic        tx_tvalid,
  input  logic        tx_tready,
  output logic [63:0] tx_tdata,
  output logic [7:0]  tx_tkeep,
  output logic        tx_tlast
);

  logic         base_rst_n;
  logic         rst_1g_n;
  logic         rst_500_n;
  logic         rst_250_n;
  logic         clocks_ready;
  logic         core_ready;
  logic         clk_500;
  logic         clk_250;
  logic [1:0]   divider_count;

  logic         clk_ingress;
  logic         clk_bank;
  logic         clk_parser;
  logic         clk_cipher;
  logic         clk_tx;
  logic         clk_tx_slow;
  logic         ingress_active;
  logic         bank_active;
  logic         parser_active;
  logic         parser_enable;
  logic         cipher_active;
  logic         tx_active;

  logic         ing_valid_q;
  logic [63:0]  ing_data_q;
  logic [7:0]   ing_keep_q;
  logic         ing_head_q;
  logic         ing_last_q;
  logic         ing_discard_q;
  logic [63:0]  tod_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [5:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         answer_valid;
  logic [31:0]  answer_data;

  logic         store_ready;
  logic         store_space;
  logic         frame_avail;
  logic [10:0]  frame_length;
  logic         frame_take;
  logic         line_valid;
  logic         line_ready;
  logic [127:0] line_data;
  logic         line_head;
  logic         line_last;

  logic [63:0]  sci;
  logic [31:0]  depart_offset;
  logic         one_step_enable;
  logic         count_tx_frame;
  logic         count_sync_corrected;
  logic         count_sync_tagged;
  logic         count_discarded;

  // reset sequence and divider
  reset_sync u_reset_base (
    .clk    (clk_1g),
    .arst_n (rst_n),
    .rst_n  (base_rst_n)
  );

  clock_divider u_divider (
    .clk_1g        (clk_1g),
    .rst_n         (base_rst_n),
    .test_mode     (test_mode),
    .clk_500       (clk_500),
    .clk_250       (clk_250),
    .divider_count (divider_count),
    .clocks_ready  (clocks_ready),
    .core_ready    (core_ready)
  );

  reset_sync u_reset_500 (
    .clk    (clk_500),
    .arst_n (clocks_ready),
    .rst_n  (rst_500_n)
  );

  reset_sync u_reset_250 (
    .clk    (clk_250),
    .arst_n (clocks_ready),
    .rst_n  (rst_250_n)
  );

  reset_sync u_reset_1g (
    .clk    (clk_1g),
    .arst_n (core_ready),
    .rst_n  (rst_1g_n)
  );

  assign tx_clk = clk_250;
  assign scan_out = 8'd0;

  // ingress input registers
  always_ff @(posedge clk_1g) begin
    if (!rst_1g_n) begin
      ing_valid_q <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
    end
  end

  always_ff @(posedge clk_1g) begin
    ing_data_q <= ing_data;
    ing_keep_q <= ing_keep;
    ing_head_q <= ing_head;
    ing_last_q <= ing_last;
    ing_discard_q <= ing_discard;
  end

  // ingress output registers, low from early in the reset
  always_ff @(posedge clk_1g) begin
    if (!base_rst_n) begin
      ing_ready <= 1'b0;
      ing_space <= 1'b0;
    end else begin
      ing_ready <= rst_1g_n && store_ready;
      ing_space <= rst_1g_n && store_space;
    end
  end

  // time bus input register
  always_ff @(posedge clk_1g) begin
    tod_q <= tod;
  end

  // configuration bus registers
  always_ff @(posedge clk_1g) begin
    cfg_valid_q <= cfg_valid;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    cfg_rvalid <= answer_valid;
    cfg_rdata <= answer_data;
  end

  // root clock gates, each enabled straight from a register
  clock_gate u_gate_ingress (
    .clk         (clk_1g),
    .enable      (ingress_active),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  clock_gate u_gate_bank (
    .clk         (clk_500),
    .enable      (bank_active),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  // The parser's own enable register runs on the parser clock, so frame_avail could not wake a
  // stopped parser. This register on a free-running leaf adds it.
  always_ff @(posedge clk_1g) begin
    parser_enable <= !rst_1g_n || parser_active || frame_avail;
  end

  clock_gate u_gate_parser (
    .clk         (clk_1g),
    .enable      (parser_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_parser)
  );

  clock_gate u_gate_cipher (
    .clk         (clk_1g),
    .enable      (cipher_active),
    .test_enable (scan_en),
    .gated_clk   (clk_cipher)
  );

  clock_gate u_gate_tx (
    .clk         (clk_1g),
    .enable      (tx_active),
    .test_enable (scan_en),
    .gated_clk   (clk_tx)
  );

  clock_gate u_gate_tx_slow (
    .clk         (clk_250),
    .enable      (tx_active),
    .test_enable (scan_en),
    .gated_clk   (clk_tx_slow)
  );

  // units
  port_registers u_registers (
    .clk                  (clk_1g),
    .rst_n                (rst_1g_n),
    .cfg_valid            (cfg_valid_q),
    .cfg_write            (cfg_write_q),
    .cfg_addr             (cfg_addr_q),
    .cfg_wdata            (cfg_wdata_q),
    .cfg_rvalid           (answer_valid),
    .cfg_rdata            (answer_data),
    .sci                  (sci),
    .depart_offset        (depart_offset),
    .one_step_enable      (one_step_enable),
    .count_tx_frame       (count_tx_frame),
    .count_sync_corrected (count_sync_corrected),
    .count_sync_tagged    (count_sync_tagged),
    .count_discarded      (count_discarded)
  );

  frame_store u_store (
    .clk_ingress     (clk_ingress),
    .clk_fast        (clk_1g),
    .clk_bank        (clk_bank),
    .rst_n           (rst_1g_n),
    .rst_bank_n      (rst_500_n),
    .ing_valid       (ing_valid_q),
    .ing_data        (ing_data_q),
    .ing_keep        (ing_keep_q),
    .ing_head        (ing_head_q),
    .ing_last        (ing_last_q),
    .ing_discard     (ing_discard_q),
    .ing_ready       (store_ready),
    .ing_space       (store_space),
    .frame_avail     (frame_avail),
    .frame_length    (frame_length),
    .frame_take      (frame_take),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_data       (line_data),
    .line_head       (line_head),
    .line_last       (line_last),
    .count_discarded (count_discarded),
    .ingress_active  (ingress_active),
    .bank_active     (bank_active)
  );

  // clk_250 rises at the clk_1g edge that ends a cycle with divider_count 1
  transmit_path #(
    .GHASH_DIGIT   (GHASH_DIGIT),
    .TX_EDGE_COUNT (2'd1)
  ) u_transmit (
    .clk_parser           (clk_parser),
    .clk_cipher           (clk_cipher),
    .clk_tx               (clk_tx),
    .clk_tx_slow          (clk_tx_slow),
    .clk_tx_free          (clk_250),
    .rst_n                (rst_1g_n),
    .rst_slow_n           (rst_250_n),
    .divider_count        (divider_count),
    .tod_q                (tod_q),
    .sci                  (sci),
    .depart_offset        (depart_offset),
    .one_step_enable      (one_step_enable),
    .frame_avail          (frame_avail),
    .frame_length         (frame_length),
    .frame_take           (frame_take),
    .line_valid           (line_valid),
    .line_ready           (line_ready),
    .line_data            (line_data),
    .line_head            (line_head),
    .line_last            (line_last),
    .count_tx_frame       (count_tx_frame),
    .count_sync_corrected (count_sync_corrected),
    .count_sync_tagged    (count_sync_tagged),
    .tx_tvalid            (tx_tvalid),
    .tx_tdata             (tx_tdata),
    .tx_tkeep             (tx_tkeep),
    .tx_tlast             (tx_tlast),
    .tx_tready            (tx_tready),
    .parser_active        (parser_active),
    .cipher_active        (cipher_active),
    .tx_active            (tx_active)
  );

endmodule
