module register_unit (
  input  logic         clk_reg,
  input  logic         reg_arst_n,
  input  logic         clk_1g,
  input  logic         core_arst_n,
  input  logic         core_rst_n,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  output logic [5:0]   key_wen,
  output logic [6:0]   key_waddr,
  output logic [63:0]  key_wdata,
  output logic [63:0]  key_wmask,

  output logic         acmd_valid,
  output logic [1:0]   acmd_op,
  output logic [6:0]   acmd_index,
  output logic [63:0]  acmd_data,
  input  logic         acmd_done,
  input  logic         acmd_err,
  input  logic [63:0]  acmd_rdata,

  input  logic         drop_runt,
  input  logic         drop_oversize,
  input  logic         drop_disabled,
  input  logic         drop_pn_exhausted,
  output logic [31:0]  tod_step,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,

  output logic         top_active
);

  logic        reg_rst_n;
  logic        core_ready;

  logic        bridge_ready;
  logic        bridge_start;
  logic [1:0]  bridge_op;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_answer_valid;
  logic        bridge_answer_err;
  logic [31:0] bridge_answer_rdata;

  logic        request_valid;
  logic [1:0]  request_op;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        reply_valid;
  logic        reply_err;
  logic [31:0] reply_rdata;

  logic        port_start;
  logic        port_write;
  logic [1:0]  port_select;
  logic [5:0]  port_index;
  logic [31:0] port_wdata;
  logic        port_done;
  logic        port_err;
  logic [31:0] port_rdata;

  logic [1:0]  irq_event;
  logic [1:0]  irq_event_ack;

  // clk_reg resets
  // The core's raw reset is synchronized to clk_reg as well, so the register side sees every
  // core reset however short, and for at least two clk_reg cycles.
  reset_sync u_reg_reset (
    .clk    (clk_reg),
    .arst_n (reg_arst_n),
    .rst_n  (reg_rst_n)
  );

  reset_sync u_core_view (
    .clk    (clk_reg),
    .arst_n (core_arst_n),
    .rst_n  (core_ready)
  );

  reg_block u_reg_block (
    .clk                 (clk_reg),
    .rst_n               (reg_rst_n),
    .core_ready          (core_ready),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_err             (reg_err),
    .reg_rdata           (reg_rdata),
    .reg_irq             (reg_irq),
    .key_wen             (key_wen),
    .key_waddr           (key_waddr),
    .key_wdata           (key_wdata),
    .key_wmask           (key_wmask),
    .bridge_ready        (bridge_ready),
    .bridge_start        (bridge_start),
    .bridge_op           (bridge_op),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_answer_valid (bridge_answer_valid),
    .bridge_answer_err   (bridge_answer_err),
    .bridge_answer_rdata (bridge_answer_rdata),
    .irq_event           (irq_event),
    .irq_event_ack       (irq_event_ack)
  );

  reg_bridge u_reg_bridge (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .core_ready    (core_ready),
    .start         (bridge_start),
    .start_op      (bridge_op),
    .start_addr    (bridge_addr),
    .start_wdata   (bridge_wdata),
    .ready         (bridge_ready),
    .answer_valid  (bridge_answer_valid),
    .answer_err    (bridge_answer_err),
    .answer_rdata  (bridge_answer_rdata),
    .clk_1g        (clk_1g),
    .core_rst_n    (core_rst_n),
    .request_valid (request_valid),
    .request_op    (request_op),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .reply_valid   (reply_valid),
    .reply_err     (reply_err),
    .reply_rdata   (reply_rdata),
    .active        (top_active)
  );

  core_registers u_core_registers (
    .clk               (clk_1g),
    .rst_n             (core_rst_n),
    .request_valid     (request_valid),
    .request_op        (request_op),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .reply_valid       (reply_valid),
    .reply_err         (reply_err),
    .reply_rdata       (reply_rdata),
    .acmd_valid        (acmd_valid),
    .acmd_op           (acmd_op),
    .acmd_index        (acmd_index),
    .acmd_data         (acmd_data),
    .acmd_done         (acmd_done),
    .acmd_err          (acmd_err),
    .acmd_rdata        (acmd_rdata),
    .port_start        (port_start),
    .port_write        (port_write),
    .port_select       (port_select),
    .port_index        (port_index),
    .port_wdata        (port_wdata),
    .port_done         (port_done),
    .port_err          (port_err),
    .port_rdata        (port_rdata),
    .drop_runt         (drop_runt),
    .drop_oversize     (drop_oversize),
    .drop_disabled     (drop_disabled),
    .drop_pn_exhausted (drop_pn_exhausted),
    .tod_step          (tod_step),
    .irq_event         (irq_event),
    .irq_event_ack     (irq_event_ack)
  );

  cfg_master u_cfg_master (
    .clk        (clk_1g),
    .rst_n      (core_rst_n),
    .start      (port_start),
    .write      (port_write),
    .port       (port_select),
    .index      (port_index),
    .wdata      (port_wdata),
    .done       (port_done),
    .err        (port_err),
    .rdata      (port_rdata),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

endmodule
