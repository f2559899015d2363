module egress_port_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 7;

  logic clk_1g = 1'b0;
  logic rst_n = 1'b0;

  wire ing_ready;
  wire ing_space;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;
  wire tx_clk;
  wire tx_tvalid;
  wire [63:0] tx_tdata;
  wire [7:0] tx_tkeep;
  wire tx_tlast;

  egress_port dut (
    .clk_1g(clk_1g),
    .rst_n(rst_n),
    .ing_valid(1'b0),
    .ing_data(64'h0),
    .ing_keep(8'h0),
    .ing_head(1'b0),
    .ing_last(1'b0),
    .ing_discard(1'b0),
    .ing_ready(ing_ready),
    .ing_space(ing_space),
    .tod(64'h0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(6'h0),
    .cfg_wdata(32'h0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out),
    .tx_clk(tx_clk),
    .tx_tvalid(tx_tvalid),
    .tx_tready(1'b1),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast)
  );

  always #0.5 clk_1g = ~clk_1g;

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

  // control outputs only; tx_tdata and cfg_rdata carry data, and scan_out follows unreset flops
  always @(negedge clk_1g) begin
    if (edge_count >= 0) begin
      sample(0, "ing_ready", ing_ready);
      sample(1, "ing_space", ing_space);
      sample(2, "cfg_rvalid", cfg_rvalid);
      sample(3, "tx_clk", tx_clk);
      sample(4, "tx_tvalid", tx_tvalid);
      sample(5, "tx_tlast", tx_tlast);
      sample(6, "tx_tkeep", tx_tkeep);
    end
  end

  initial begin
    int failures;

    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = -1;
    end
    repeat (RESET_CYCLES) @(posedge clk_1g);
    #0.2;
    rst_n = 1'b1;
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
