module banteng (
  input  logic         clk_1g,
  input  logic         core_rst_n,

  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [127:0] fab_tdata,
  input  logic [15:0]  fab_tkeep,
  input  logic         fab_tlast,
  input  logic [74:0]  fab_tuser,
  output logic [3:0]   fab_port_ready,

  input  logic         tod_load,
  input  logic [63:0]  tod_value,

  input  logic         clk_reg,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  output logic         tx0_clk,
  output logic         tx0_tvalid,
  input  logic         tx0_tready,
  output logic [63:0]  tx0_tdata,
  output logic [7:0]   tx0_tkeep,
  output logic         tx0_tlast,
  output logic         tx1_clk,
  output logic         tx1_tvalid,
  input  logic         tx1_tready,
  output logic [63:0]  tx1_tdata,
  output logic [7:0]   tx1_tkeep,
  output logic         tx1_tlast,
  output logic         tx2_clk,
  output logic         tx2_tvalid,
  input  logic         tx2_tready,
  output logic [63:0]  tx2_tdata,
  output logic [7:0]   tx2_tkeep,
  output logic         tx2_tlast,
  output logic         tx3_clk,
  output logic         tx3_tvalid,
  input  logic         tx3_tready,
  output logic [63:0]  tx3_tdata,
  output logic [7:0]   tx3_tkeep,
  output logic         tx3_tlast
);

  logic         rst_n;

  logic         staging_enable;
  logic         lookup_enable;
  logic         header_enable;
  logic         clk_staging;
  logic         clk_lookup;
  logic         clk_header;
  logic         staging_active;
  logic         lookup_active;
  logic         header_active;

  logic         lookup_valid;
  logic [6:0]   lookup_index;
  logic         lookup_protect;
  logic         first_arriving;
  logic         beat_pending;
  logic [1:0]   frame_port;
  logic         frame_protect;
  logic [63:0]  frame_timestamp;
  logic         context_release;

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_discard;
  logic         head_first;
  logic         head_pop;

  logic         result_valid;
  logic         result_drop;
  logic [383:0] result_rows;
  logic [63:0]  result_pn;
  logic [5:0]   result_flags;
  logic [3:0]   port_hold;

  logic         drop_runt;
  logic         drop_oversize;
  logic         drop_disabled;
  logic         drop_pn_exhausted;

  logic [5:0]   key_wen;
  logic [6:0]   key_waddr;
  logic [63:0]  key_wdata;
  logic [63:0]  key_wmask;
  logic         acmd_valid;
  logic [1:0]   acmd_op;
  logic [6:0]   acmd_index;
  logic [63:0]  acmd_data;
  logic         acmd_done;
  logic         acmd_err;
  logic [63:0]  acmd_rdata;
  logic [31:0]  tod_step;
  logic [63:0]  tod_bus;

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;

  logic [3:0]   port_ing_valid;
  logic [255:0] port_ing_data;
  logic [31:0]  port_ing_keep;
  logic [3:0]   port_ing_head;
  logic [3:0]   port_ing_last;
  logic [3:0]   port_ing_discard;
  logic [3:0]   port_ing_ready;
  logic [3:0]   port_ing_space;
  logic [3:0]   ing_ready;
  logic [3:0]   ing_space;
  logic [3:0]   port_cfg_valid;
  logic         port_cfg_write;
  logic [5:0]   port_cfg_addr;
  logic [31:0]  port_cfg_wdata;
  logic [3:0]   port_cfg_rvalid;
  logic [127:0] port_cfg_rdata;

  // core reset
  reset_sync u_core_reset (
    .clk    (clk_1g),
    .arst_n (core_rst_n),
    .rst_n  (rst_n)
  );

  // root clock gates
  // Each enable register sits on an ordinary leaf and drives its gate with no logic between,
  // and it is set in reset so that the gated registers see the reset.
  always_ff @(posedge clk_1g) begin
    staging_enable <= !rst_n || staging_active;
    lookup_enable <= !rst_n || lookup_active;
    header_enable <= !rst_n || header_active;
  end

  clock_gate u_staging_gate (
    .clk         (clk_1g),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_staging)
  );

  clock_gate u_lookup_gate (
    .clk         (clk_1g),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  clock_gate u_header_gate (
    .clk         (clk_1g),
    .enable      (header_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_header)
  );

  // frame path
  fabric_ingress u_fabric_ingress (
    .clk             (clk_1g),
    .clk_staging     (clk_staging),
    .rst_n           (rst_n),
    .fab_tvalid      (fab_tvalid),
    .fab_tready      (fab_tready),
    .fab_tdata       (fab_tdata),
    .fab_tkeep       (fab_tkeep),
    .fab_tlast       (fab_tlast),
    .fab_tuser       (fab_tuser),
    .fab_port_ready  (fab_port_ready),
    .ing_space       (ing_space),
    .port_hold       (port_hold),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_protect  (lookup_protect),
    .frame_port      (frame_port),
    .frame_protect   (frame_protect),
    .frame_timestamp (frame_timestamp),
    .context_release (context_release),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_keep       (head_keep),
    .head_last       (head_last),
    .head_discard    (head_discard),
    .head_first      (head_first),
    .head_pop        (head_pop),
    .drop_runt       (drop_runt),
    .drop_oversize   (drop_oversize),
    .first_arriving  (first_arriving),
    .beat_pending    (beat_pending),
    .staging_active  (staging_active)
  );

  assoc_lookup u_assoc_lookup (
    .clk               (clk_1g),
    .clk_lookup        (clk_lookup),
    .clk_reg           (clk_reg),
    .rst_n             (rst_n),
    .lookup_clock_on   (lookup_enable),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_protect    (lookup_protect),
    .first_arriving    (first_arriving),
    .result_valid      (result_valid),
    .result_drop       (result_drop),
    .result_rows       (result_rows),
    .result_pn         (result_pn),
    .result_flags      (result_flags),
    .context_release   (context_release),
    .key_wen           (key_wen),
    .key_waddr         (key_waddr),
    .key_wdata         (key_wdata),
    .key_wmask         (key_wmask),
    .acmd_valid        (acmd_valid),
    .acmd_op           (acmd_op),
    .acmd_index        (acmd_index),
    .acmd_data         (acmd_data),
    .acmd_done         (acmd_done),
    .acmd_err          (acmd_err),
    .acmd_rdata        (acmd_rdata),
    .drop_disabled     (drop_disabled),
    .drop_pn_exhausted (drop_pn_exhausted),
    .lookup_active     (lookup_active)
  );

  header_builder u_header_builder (
    .clk_header      (clk_header),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_keep       (head_keep),
    .head_last       (head_last),
    .head_discard    (head_discard),
    .head_first      (head_first),
    .head_pop        (head_pop),
    .beat_pending    (beat_pending),
    .result_valid    (result_valid),
    .result_drop     (result_drop),
    .result_rows     (result_rows),
    .result_pn       (result_pn),
    .result_flags    (result_flags),
    .frame_port      (frame_port),
    .frame_protect   (frame_protect),
    .frame_timestamp (frame_timestamp),
    .context_release (context_release),
    .ing_ready       (ing_ready),
    .ing_space       (ing_space),
    .port_hold       (port_hold),
    .ing_valid       (port_ing_valid),
    .ing_data        (port_ing_data),
    .ing_keep        (port_ing_keep),
    .ing_head        (port_ing_head),
    .ing_last        (port_ing_last),
    .ing_discard     (port_ing_discard),
    .header_active   (header_active)
  );

  // time of day
  tod_counter u_tod_counter (
    .clk       (clk_1g),
    .rst_n     (rst_n),
    .tod_load  (tod_load),
    .tod_value (tod_value),
    .tod_step  (tod_step),
    .tod_bus   (tod_bus)
  );

  // registers
  register_unit u_register_unit (
    .clk_reg           (clk_reg),
    .reg_arst_n        (reg_rst_n),
    .clk_1g            (clk_1g),
    .core_arst_n       (core_rst_n),
    .core_rst_n        (rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .key_wen           (key_wen),
    .key_waddr         (key_waddr),
    .key_wdata         (key_wdata),
    .key_wmask         (key_wmask),
    .acmd_valid        (acmd_valid),
    .acmd_op           (acmd_op),
    .acmd_index        (acmd_index),
    .acmd_data         (acmd_data),
    .acmd_done         (acmd_done),
    .acmd_err          (acmd_err),
    .acmd_rdata        (acmd_rdata),
    .drop_runt         (drop_runt),
    .drop_oversize     (drop_oversize),
    .drop_disabled     (drop_disabled),
    .drop_pn_exhausted (drop_pn_exhausted),
    .tod_step          (tod_step),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .top_active        ()
  );

  // partition boundary, partition to top
  always_ff @(posedge clk_1g) begin
    if (!rst_n) begin
      ing_ready <= 4'd0;
      ing_space <= 4'd0;
      cfg_rvalid <= 4'd0;
    end else begin
      ing_ready <= port_ing_ready;
      ing_space <= port_ing_space;
      cfg_rvalid <= port_cfg_rvalid;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_cfg_read
    always_ff @(posedge clk_1g) begin
      if (port_cfg_rvalid[n]) begin
        cfg_rdata[32*n +: 32] <= port_cfg_rdata[32*n +: 32];
      end
    end
  end

  // partition boundary, top to partition
  always_ff @(posedge clk_1g) begin
    if (!rst_n) begin
      port_cfg_valid <= 4'd0;
    end else begin
      port_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (|cfg_valid) begin
      port_cfg_write <= cfg_write;
      port_cfg_addr <= cfg_addr;
      port_cfg_wdata <= cfg_wdata;
    end
  end

  // port partitions
  egress_port u_port0 (
    .clk_1g      (clk_1g),
    .rst_n       (core_rst_n),
    .ing_valid   (port_ing_valid[0]),
    .ing_data    (port_ing_data[63:0]),
    .ing_keep    (port_ing_keep[7:0]),
    .ing_head    (port_ing_head[0]),
    .ing_last    (port_ing_last[0]),
    .ing_discard (port_ing_discard[0]),
    .ing_ready   (port_ing_ready[0]),
    .ing_space   (port_ing_space[0]),
    .tod         (tod_bus),
    .cfg_valid   (port_cfg_valid[0]),
    .cfg_write   (port_cfg_write),
    .cfg_addr    (port_cfg_addr),
    .cfg_wdata   (port_cfg_wdata),
    .cfg_rvalid  (port_cfg_rvalid[0]),
    .cfg_rdata   (port_cfg_rdata[31:0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .tx_clk      (tx0_clk),
    .tx_tvalid   (tx0_tvalid),
    .tx_tready   (tx0_tready),
    .tx_tdata    (tx0_tdata),
    .tx_tkeep    (tx0_tkeep),
    .tx_tlast    (tx0_tlast)
  );
  egress_port u_port1 (
    .clk_1g      (clk_1g),
    .rst_n       (core_rst_n),
    .ing_valid   (port_ing_valid[1]),
    .ing_data    (port_ing_data[127:64]),
    .ing_keep    (port_ing_keep[15:8]),
    .ing_head    (port_ing_head[1]),
    .ing_last    (port_ing_last[1]),
    .ing_discard (port_ing_discard[1]),
    .ing_ready   (port_ing_ready[1]),
    .ing_space   (port_ing_space[1]),
    .tod         (tod_bus),
    .cfg_valid   (port_cfg_valid[1]),
    .cfg_write   (port_cfg_write),
    .cfg_addr    (port_cfg_addr),
    .cfg_wdata   (port_cfg_wdata),
    .cfg_rvalid  (port_cfg_rvalid[1]),
    .cfg_rdata   (port_cfg_rdata[63:32]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .tx_clk      (tx1_clk),
    .tx_tvalid   (tx1_tvalid),
    .tx_tready   (tx1_tready),
    .tx_tdata    (tx1_tdata),
    .tx_tkeep    (tx1_tkeep),
    .tx_tlast    (tx1_tlast)
  );
  egress_port u_port2 (
    .clk_1g      (clk_1g),
    .rst_n       (core_rst_n),
    .ing_valid   (port_ing_valid[2]),
    .ing_data    (port_ing_data[191:128]),
    .ing_keep    (port_ing_keep[23:16]),
    .ing_head    (port_ing_head[2]),
    .ing_last    (port_ing_last[2]),
    .ing_discard (port_ing_discard[2]),
    .ing_ready   (port_ing_ready[2]),
    .ing_space   (port_ing_space[2]),
    .tod         (tod_bus),
    .cfg_valid   (port_cfg_valid[2]),
    .cfg_write   (port_cfg_write),
    .cfg_addr    (port_cfg_addr),
    .cfg_wdata   (port_cfg_wdata),
    .cfg_rvalid  (port_cfg_rvalid[2]),
    .cfg_rdata   (port_cfg_rdata[95:64]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .tx_clk      (tx2_clk),
    .tx_tvalid   (tx2_tvalid),
    .tx_tready   (tx2_tready),
    .tx_tdata    (tx2_tdata),
    .tx_tkeep    (tx2_tkeep),
    .tx_tlast    (tx2_tlast)
  );
  egress_port u_port3 (
    .clk_1g      (clk_1g),
    .rst_n       (core_rst_n),
    .ing_valid   (port_ing_valid[3]),
    .ing_data    (port_ing_data[255:192]),
    .ing_keep    (port_ing_keep[31:24]),
    .ing_head    (port_ing_head[3]),
    .ing_last    (port_ing_last[3]),
    .ing_discard (port_ing_discard[3]),
    .ing_ready   (port_ing_ready[3]),
    .ing_space   (port_ing_space[3]),
    .tod         (tod_bus),
    .cfg_valid   (port_cfg_valid[3]),
    .cfg_write   (port_cfg_write),
    .cfg_addr    (port_cfg_addr),
    .cfg_wdata   (port_cfg_wdata),
    .cfg_rvalid  (port_cfg_rvalid[3]),
    .cfg_rdata   (port_cfg_rdata[127:96]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .tx_clk      (tx3_clk),
    .tx_tvalid   (tx3_tvalid),
    .tx_tready   (tx3_tready),
    .tx_tdata    (tx3_tdata),
    .tx_tkeep    (tx3_tkeep),
    .tx_tlast    (tx3_tlast)
  );

  assign scan_out[35:32] = 4'd0;

endmodule
