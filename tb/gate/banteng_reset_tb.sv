module banteng_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 50;
  localparam int CHECK_CYCLES = 400;
  localparam real REG_PHASE = 3.3;
  localparam int OUTPUTS = 21;

  logic clk_1g = 1'b0;
  logic clk_reg = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire fab_tready;
  wire [3:0] fab_port_ready;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [35:0] scan_out;

  wire tx0_clk;
  wire tx0_tvalid;
  wire [63:0] tx0_tdata;
  wire [7:0] tx0_tkeep;
  wire tx0_tlast;

  wire tx1_clk;
  wire tx1_tvalid;
  wire [63:0] tx1_tdata;
  wire [7:0] tx1_tkeep;
  wire tx1_tlast;

  wire tx2_clk;
  wire tx2_tvalid;
  wire [63:0] tx2_tdata;
  wire [7:0] tx2_tkeep;
  wire tx2_tlast;

  wire tx3_clk;
  wire tx3_tvalid;
  wire [63:0] tx3_tdata;
  wire [7:0] tx3_tkeep;
  wire tx3_tlast;

  banteng dut (
    .clk_1g(clk_1g),
    .core_rst_n(core_rst_n),
    .fab_tvalid(1'b0),
    .fab_tready(fab_tready),
    .fab_tdata(128'h0),
    .fab_tkeep(16'h0),
    .fab_tlast(1'b0),
    .fab_tuser(75'h0),
    .fab_port_ready(fab_port_ready),
    .tod_load(1'b0),
    .tod_value(64'h0),
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out),
    .tx0_clk(tx0_clk),
    .tx0_tvalid(tx0_tvalid),
    .tx0_tready(1'b1),
    .tx0_tdata(tx0_tdata),
    .tx0_tkeep(tx0_tkeep),
    .tx0_tlast(tx0_tlast),
    .tx1_clk(tx1_clk),
    .tx1_tvalid(tx1_tvalid),
    .tx1_tready(1'b1),
    .tx1_tdata(tx1_tdata),
    .tx1_tkeep(tx1_tkeep),
    .tx1_tlast(tx1_tlast),
    .tx2_clk(tx2_clk),
    .tx2_tvalid(tx2_tvalid),
    .tx2_tready(1'b1),
    .tx2_tdata(tx2_tdata),
    .tx2_tkeep(tx2_tkeep),
    .tx2_tlast(tx2_tlast),
    .tx3_clk(tx3_clk),
    .tx3_tvalid(tx3_tvalid),
    .tx3_tready(1'b1),
    .tx3_tdata(tx3_tdata),
    .tx3_tkeep(tx3_tkeep),
    .tx3_tlast(tx3_tlast)
  );

  always #0.5 clk_1g = ~clk_1g;

  initial begin
    #REG_PHASE;
    forever #5 clk_reg = ~clk_reg;
  end

  string names [OUTPUTS];
  int unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int edge_count = -1;

  task automatic sample(input int index, input string name, input logic [63:0] value);
    names[index] = name;
    if ($isunknown(value)) begin
      last_unknown[index] = edge_count;
      if (edge_count >= SETTLE_CYCLES) begin
        unknown[index]++;
      end
    end
  endtask

  // control outputs only; txN_tdata and reg_rdata carry data, and scan_out follows unreset flops
  always @(negedge clk_1g) begin
    if (edge_count >= 0) begin
      sample(0, "fab_tready", fab_tready);
      sample(1, "fab_port_ready", fab_port_ready);
      sample(2, "reg_ack", reg_ack);
      sample(3, "reg_err", reg_err);
      sample(4, "reg_irq", reg_irq);
      sample(5, "tx0_clk", tx0_clk);
      sample(6, "tx0_tvalid", tx0_tvalid);
      sample(7, "tx0_tlast", tx0_tlast);
      sample(8, "tx0_tkeep", tx0_tkeep);
      sample(9, "tx1_clk", tx1_clk);
      sample(10, "tx1_tvalid", tx1_tvalid);
      sample(11, "tx1_tlast", tx1_tlast);
      sample(12, "tx1_tkeep", tx1_tkeep);
      sample(13, "tx2_clk", tx2_clk);
      sample(14, "tx2_tvalid", tx2_tvalid);
      sample(15, "tx2_tlast", tx2_tlast);
      sample(16, "tx2_tkeep", tx2_tkeep);
      sample(17, "tx3_clk", tx3_clk);
      sample(18, "tx3_tvalid", tx3_tvalid);
      sample(19, "tx3_tlast", tx3_tlast);
      sample(20, "tx3_tkeep", tx3_tkeep);
    end
  end

  initial begin
    int failures;

    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = -1;
    end
    repeat (RESET_CYCLES) @(posedge clk_1g);
    #0.2;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (edge_count = 0; edge_count < SETTLE_CYCLES + CHECK_CYCLES; edge_count++) begin
      @(posedge clk_1g);
    end
    @(negedge clk_1g);

    failures = 0;
    $display("output            unknown cycles  last unknown edge after release");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-16s  %14d  %0d", names[index], unknown[index], last_unknown[index]);
      if (unknown[index] != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS: %0d control outputs known from edge %0d to %0d after release", OUTPUTS,
               SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES);
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d control outputs unknown after edge %0d", failures, OUTPUTS,
               SETTLE_CYCLES);
    end
    $finish;
  end

endmodule
