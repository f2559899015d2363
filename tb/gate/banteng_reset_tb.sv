module banteng_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int START_CYCLES = 40;
  localparam int SETTLE_CYCLES = 50;
  localparam int RESET_GAP_CYCLES = 80;
  localparam int CHECK_CYCLES = 400;
  localparam real REG_PHASE = 3.3;
  localparam real CORE_RESET_NS = 2.0;
  localparam real REG_RESET_NS = 20.0;
  localparam int OUTPUTS = 21;
  localparam int GATES = 27;
  localparam int SEED = 11;

  logic clk_1g = 1'b0;
  logic clk_reg = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic fab_tvalid = 1'b0;
  logic [127:0] fab_tdata = '0;
  logic [15:0] fab_tkeep = '0;
  logic fab_tlast = 1'b0;
  logic [74:0] fab_tuser = '0;
  logic tod_load = 1'b0;
  logic [63:0] tod_value = '0;
  logic [3:0] tx_tready = 4'hF;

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
    .fab_tvalid(fab_tvalid),
    .fab_tready(fab_tready),
    .fab_tdata(fab_tdata),
    .fab_tkeep(fab_tkeep),
    .fab_tlast(fab_tlast),
    .fab_tuser(fab_tuser),
    .fab_port_ready(fab_port_ready),
    .tod_load(tod_load),
    .tod_value(tod_value),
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
    .tx0_tready(tx_tready[0]),
    .tx0_tdata(tx0_tdata),
    .tx0_tkeep(tx0_tkeep),
    .tx0_tlast(tx0_tlast),
    .tx1_clk(tx1_clk),
    .tx1_tvalid(tx1_tvalid),
    .tx1_tready(tx_tready[1]),
    .tx1_tdata(tx1_tdata),
    .tx1_tkeep(tx1_tkeep),
    .tx1_tlast(tx1_tlast),
    .tx2_clk(tx2_clk),
    .tx2_tvalid(tx2_tvalid),
    .tx2_tready(tx_tready[2]),
    .tx2_tdata(tx2_tdata),
    .tx2_tkeep(tx2_tkeep),
    .tx2_tlast(tx2_tlast),
    .tx3_clk(tx3_clk),
    .tx3_tvalid(tx3_tvalid),
    .tx3_tready(tx_tready[3]),
    .tx3_tdata(tx3_tdata),
    .tx3_tkeep(tx3_tkeep),
    .tx3_tlast(tx3_tlast)
  );

  always #0.5 clk_1g = ~clk_1g;

  initial begin
    #REG_PHASE;
    forever #5 clk_reg = ~clk_reg;
  end

  // edges counted from the last fall and rise of each reset pin
  int core_since_fall = 1000000;
  int core_since_rise = 1000000;
  int reg_since_fall = 1000000;
  int reg_since_rise = 1000000;
  int resets_done = 0;

  always @(posedge clk_1g) begin
    core_since_fall++;
    core_since_rise++;
  end

  always @(posedge clk_reg) begin
    reg_since_fall++;
    reg_since_rise++;
  end

  // random start
  // Icarus starts every flop unknown, which covers every random value, except where an unknown clock would still
  // clock its registers or a clock would stop. Every root gate is therefore held closed until its enable is known, as
  // a gate enable that powered up at 0 would be, and the divider's clock registers follow a counter of random phase
  // until the first reset has reached them.
  int seed = SEED;
  bit [GATES-1:0] gate_held = '1;
  bit random_inputs = 1'b1;
  logic [1:0] divider_phase [4];
  bit divider_held = 1'b1;

  wire [GATES-1:0] gate_clock = {
    dut.u_port3.\u_gate_tx_slow.u_icg .CLK,
    dut.u_port3.\u_gate_tx.u_icg .CLK,
    dut.u_port3.\u_gate_parser.u_icg .CLK,
    dut.u_port3.\u_gate_ingress.u_icg .CLK,
    dut.u_port3.\u_gate_cipher.u_icg .CLK,
    dut.u_port3.\u_gate_bank.u_icg .CLK,
    dut.u_port2.\u_gate_tx_slow.u_icg .CLK,
    dut.u_port2.\u_gate_tx.u_icg .CLK,
    dut.u_port2.\u_gate_parser.u_icg .CLK,
    dut.u_port2.\u_gate_ingress.u_icg .CLK,
    dut.u_port2.\u_gate_cipher.u_icg .CLK,
    dut.u_port2.\u_gate_bank.u_icg .CLK,
    dut.u_port1.\u_gate_tx_slow.u_icg .CLK,
    dut.u_port1.\u_gate_tx.u_icg .CLK,
    dut.u_port1.\u_gate_parser.u_icg .CLK,
    dut.u_port1.\u_gate_ingress.u_icg .CLK,
    dut.u_port1.\u_gate_cipher.u_icg .CLK,
    dut.u_port1.\u_gate_bank.u_icg .CLK,
    dut.u_port0.\u_gate_tx_slow.u_icg .CLK,
    dut.u_port0.\u_gate_tx.u_icg .CLK,
    dut.u_port0.\u_gate_parser.u_icg .CLK,
    dut.u_port0.\u_gate_ingress.u_icg .CLK,
    dut.u_port0.\u_gate_cipher.u_icg .CLK,
    dut.u_port0.\u_gate_bank.u_icg .CLK,
    dut.\u_header_gate.u_icg .CLK,
    dut.\u_lookup_gate.u_icg .CLK,
    dut.\u_staging_gate.u_icg .CLK
  };

  wire [GATES-1:0] gate_enable = {
    dut.u_port3.\u_gate_tx_slow.u_icg .ENA,
    dut.u_port3.\u_gate_tx.u_icg .ENA,
    dut.u_port3.\u_gate_parser.u_icg .ENA,
    dut.u_port3.\u_gate_ingress.u_icg .ENA,
    dut.u_port3.\u_gate_cipher.u_icg .ENA,
    dut.u_port3.\u_gate_bank.u_icg .ENA,
    dut.u_port2.\u_gate_tx_slow.u_icg .ENA,
    dut.u_port2.\u_gate_tx.u_icg .ENA,
    dut.u_port2.\u_gate_parser.u_icg .ENA,
    dut.u_port2.\u_gate_ingress.u_icg .ENA,
    dut.u_port2.\u_gate_cipher.u_icg .ENA,
    dut.u_port2.\u_gate_bank.u_icg .ENA,
    dut.u_port1.\u_gate_tx_slow.u_icg .ENA,
    dut.u_port1.\u_gate_tx.u_icg .ENA,
    dut.u_port1.\u_gate_parser.u_icg .ENA,
    dut.u_port1.\u_gate_ingress.u_icg .ENA,
    dut.u_port1.\u_gate_cipher.u_icg .ENA,
    dut.u_port1.\u_gate_bank.u_icg .ENA,
    dut.u_port0.\u_gate_tx_slow.u_icg .ENA,
    dut.u_port0.\u_gate_tx.u_icg .ENA,
    dut.u_port0.\u_gate_parser.u_icg .ENA,
    dut.u_port0.\u_gate_ingress.u_icg .ENA,
    dut.u_port0.\u_gate_cipher.u_icg .ENA,
    dut.u_port0.\u_gate_bank.u_icg .ENA,
    dut.\u_header_gate.u_icg .ENA,
    dut.\u_lookup_gate.u_icg .ENA,
    dut.\u_staging_gate.u_icg .ENA
  };

  initial begin
    divider_phase[0] = $random(seed);
    divider_phase[1] = $random(seed);
    divider_phase[2] = $random(seed);
    divider_phase[3] = $random(seed);

    force dut.\u_staging_gate.u_icg .GCLK = 1'b0;
    force dut.\u_lookup_gate.u_icg .GCLK = 1'b0;
    force dut.\u_header_gate.u_icg .GCLK = 1'b0;
    force dut.u_port0.\u_gate_bank.u_icg .GCLK = 1'b0;
    force dut.u_port0.\u_gate_cipher.u_icg .GCLK = 1'b0;
    force dut.u_port0.\u_gate_ingress.u_icg .GCLK = 1'b0;
    force dut.u_port0.\u_gate_parser.u_icg .GCLK = 1'b0;
    force dut.u_port0.\u_gate_tx.u_icg .GCLK = 1'b0;
    force dut.u_port0.\u_gate_tx_slow.u_icg .GCLK = 1'b0;
    force dut.u_port1.\u_gate_bank.u_icg .GCLK = 1'b0;
    force dut.u_port1.\u_gate_cipher.u_icg .GCLK = 1'b0;
    force dut.u_port1.\u_gate_ingress.u_icg .GCLK = 1'b0;
    force dut.u_port1.\u_gate_parser.u_icg .GCLK = 1'b0;
    force dut.u_port1.\u_gate_tx.u_icg .GCLK = 1'b0;
    force dut.u_port1.\u_gate_tx_slow.u_icg .GCLK = 1'b0;
    force dut.u_port2.\u_gate_bank.u_icg .GCLK = 1'b0;
    force dut.u_port2.\u_gate_cipher.u_icg .GCLK = 1'b0;
    force dut.u_port2.\u_gate_ingress.u_icg .GCLK = 1'b0;
    force dut.u_port2.\u_gate_parser.u_icg .GCLK = 1'b0;
    force dut.u_port2.\u_gate_tx.u_icg .GCLK = 1'b0;
    force dut.u_port2.\u_gate_tx_slow.u_icg .GCLK = 1'b0;
    force dut.u_port3.\u_gate_bank.u_icg .GCLK = 1'b0;
    force dut.u_port3.\u_gate_cipher.u_icg .GCLK = 1'b0;
    force dut.u_port3.\u_gate_ingress.u_icg .GCLK = 1'b0;
    force dut.u_port3.\u_gate_parser.u_icg .GCLK = 1'b0;
    force dut.u_port3.\u_gate_tx.u_icg .GCLK = 1'b0;
    force dut.u_port3.\u_gate_tx_slow.u_icg .GCLK = 1'b0;
  end

  task automatic release_gate(input int gate);
    case (gate)
      0: release dut.\u_staging_gate.u_icg .GCLK;
      1: release dut.\u_lookup_gate.u_icg .GCLK;
      2: release dut.\u_header_gate.u_icg .GCLK;
      3: release dut.u_port0.\u_gate_bank.u_icg .GCLK;
      4: release dut.u_port0.\u_gate_cipher.u_icg .GCLK;
      5: release dut.u_port0.\u_gate_ingress.u_icg .GCLK;
      6: release dut.u_port0.\u_gate_parser.u_icg .GCLK;
      7: release dut.u_port0.\u_gate_tx.u_icg .GCLK;
      8: release dut.u_port0.\u_gate_tx_slow.u_icg .GCLK;
      9: release dut.u_port1.\u_gate_bank.u_icg .GCLK;
      10: release dut.u_port1.\u_gate_cipher.u_icg .GCLK;
      11: release dut.u_port1.\u_gate_ingress.u_icg .GCLK;
      12: release dut.u_port1.\u_gate_parser.u_icg .GCLK;
      13: release dut.u_port1.\u_gate_tx.u_icg .GCLK;
      14: release dut.u_port1.\u_gate_tx_slow.u_icg .GCLK;
      15: release dut.u_port2.\u_gate_bank.u_icg .GCLK;
      16: release dut.u_port2.\u_gate_cipher.u_icg .GCLK;
      17: release dut.u_port2.\u_gate_ingress.u_icg .GCLK;
      18: release dut.u_port2.\u_gate_parser.u_icg .GCLK;
      19: release dut.u_port2.\u_gate_tx.u_icg .GCLK;
      20: release dut.u_port2.\u_gate_tx_slow.u_icg .GCLK;
      21: release dut.u_port3.\u_gate_bank.u_icg .GCLK;
      22: release dut.u_port3.\u_gate_cipher.u_icg .GCLK;
      23: release dut.u_port3.\u_gate_ingress.u_icg .GCLK;
      24: release dut.u_port3.\u_gate_parser.u_icg .GCLK;
      25: release dut.u_port3.\u_gate_tx.u_icg .GCLK;
      26: release dut.u_port3.\u_gate_tx_slow.u_icg .GCLK;
      default: ;
    endcase
  endtask

  // The count moves on shortly after each edge, as a flop output would. The flops load its next value from the
  // third edge after the reset falls, and take over at the fifth.
  always @(posedge clk_1g) begin
    #0.1;
    if (divider_held) begin
      for (int port = 0; port < 4; port++) begin
        divider_phase[port] = divider_phase[port] + 2'd1;
      end
      if (divider_phase[0][0]) force dut.u_port0.\u_divider.clock_count[0] .QN = 1'b0;
      else force dut.u_port0.\u_divider.clock_count[0] .QN = 1'b1;
      if (divider_phase[0][1]) force dut.u_port0.\u_divider.clock_count[1] .QN = 1'b0;
      else force dut.u_port0.\u_divider.clock_count[1] .QN = 1'b1;
      if (divider_phase[1][0]) force dut.u_port1.\u_divider.clock_count[0] .QN = 1'b0;
      else force dut.u_port1.\u_divider.clock_count[0] .QN = 1'b1;
      if (divider_phase[1][1]) force dut.u_port1.\u_divider.clock_count[1] .QN = 1'b0;
      else force dut.u_port1.\u_divider.clock_count[1] .QN = 1'b1;
      if (divider_phase[2][0]) force dut.u_port2.\u_divider.clock_count[0] .QN = 1'b0;
      else force dut.u_port2.\u_divider.clock_count[0] .QN = 1'b1;
      if (divider_phase[2][1]) force dut.u_port2.\u_divider.clock_count[1] .QN = 1'b0;
      else force dut.u_port2.\u_divider.clock_count[1] .QN = 1'b1;
      if (divider_phase[3][0]) force dut.u_port3.\u_divider.clock_count[0] .QN = 1'b0;
      else force dut.u_port3.\u_divider.clock_count[0] .QN = 1'b1;
      if (divider_phase[3][1]) force dut.u_port3.\u_divider.clock_count[1] .QN = 1'b0;
      else force dut.u_port3.\u_divider.clock_count[1] .QN = 1'b1;
    end
  end

  always @(negedge clk_1g) begin
    if (divider_held && core_since_fall >= 5 && core_since_fall < 1000000) begin
      release dut.u_port0.\u_divider.clock_count[0] .QN;
      release dut.u_port0.\u_divider.clock_count[1] .QN;
      release dut.u_port1.\u_divider.clock_count[0] .QN;
      release dut.u_port1.\u_divider.clock_count[1] .QN;
      release dut.u_port2.\u_divider.clock_count[0] .QN;
      release dut.u_port2.\u_divider.clock_count[1] .QN;
      release dut.u_port3.\u_divider.clock_count[0] .QN;
      release dut.u_port3.\u_divider.clock_count[1] .QN;
      divider_held = 1'b0;
    end
  end

  // A gate is let go while its clock is low and its enable known, so that it can start no clock pulse midway.
  // The vectors are read a little after the clock edge, once they have followed it.
  always @(negedge clk_1g) begin
    #0.1;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_held[gate] && gate_clock[gate] === 1'b0 && !$isunknown(gate_enable[gate])) begin
        release_gate(gate);
        gate_held[gate] = 1'b0;
      end
    end
  end

  // random traffic until the first reset
  always @(posedge clk_1g) begin
    if (random_inputs) begin
      fab_tvalid <= $random(seed);
      fab_tdata <= {$random(seed), $random(seed), $random(seed), $random(seed)};
      fab_tkeep <= $random(seed);
      fab_tlast <= $random(seed);
      fab_tuser <= {$random(seed), $random(seed), $random(seed)};
      tod_load <= $random(seed);
      tod_value <= {$random(seed), $random(seed)};
      tx_tready <= $random(seed);
    end else begin
      fab_tvalid <= 1'b0;
      fab_tlast <= 1'b0;
      tod_load <= 1'b0;
      tx_tready <= 4'hF;
    end
  end

  function automatic bit core_window(int first_after_fall, int last_after_rise);
    return core_since_fall >= first_after_fall && (!core_rst_n || core_since_rise <= last_after_rise);
  endfunction

  // Reset edges fall 1.45 ns after a clk_reg edge, or 0.25 ns after a clk_1g edge, never on a clock edge.
  task automatic reset_pulse(input bit core, input bit register_domain);
    fork
      if (core) begin
        core_rst_n = 1'b0;
        core_since_fall = 0;
        #CORE_RESET_NS;
        core_rst_n = 1'b1;
        core_since_rise = 0;
      end
      if (register_domain) begin
        reg_rst_n = 1'b0;
        reg_since_fall = 0;
        #REG_RESET_NS;
        reg_rst_n = 1'b1;
        reg_since_rise = 0;
      end
    join
    resets_done++;
  endtask

  // outputs held by a reset, and no frame after the first one
  int held_errors = 0;

  always @(negedge clk_1g) begin
    if (resets_done > 0 || core_since_fall < 1000000) begin
      if (core_window(3, 4) && fab_tready !== 1'b0) begin
        held_errors++;
        $display("ERROR at %0.3f ns: fab_tready is %b while the core domain is in reset", $realtime, fab_tready);
      end
      if (core_window(3, 36) && fab_port_ready !== 4'h0) begin
        held_errors++;
        $display("ERROR at %0.3f ns: fab_port_ready is %b while the core domain is in reset", $realtime,
                 fab_port_ready);
      end
      if (core_since_fall >= 15 && {tx3_tvalid, tx2_tvalid, tx1_tvalid, tx0_tvalid} !== 4'h0) begin
        held_errors++;
        $display("ERROR at %0.3f ns: tx_tvalid is %b%b%b%b after a reset with no frame sent", $realtime,
                 tx3_tvalid, tx2_tvalid, tx1_tvalid, tx0_tvalid);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_since_fall >= 3 && (!reg_rst_n || reg_since_rise <= 3) && reg_ack !== 1'b0) begin
      held_errors++;
      $display("ERROR at %0.3f ns: reg_ack is %b while the register domain is in reset", $realtime, reg_ack);
    end
  end

  // control outputs known from the settle edge on
  // txN_tdata and reg_rdata carry data, and scan_out follows unreset flops.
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

  always @(posedge clk_1g) begin
    if (edge_count >= 0) begin
      edge_count++;
    end
  end

  initial begin
    int failures;

    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = -1;
    end

    // both resets at minimum length from the random start
    repeat (START_CYCLES) @(posedge clk_1g);
    @(posedge clk_reg);
    #1.45;
    random_inputs = 1'b0;
    reset_pulse(1'b1, 1'b1);
    edge_count = 0;

    // then each alone, the core reset at each divider phase, and both again
    repeat (RESET_GAP_CYCLES) @(posedge clk_1g);
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge tx0_clk);
      repeat (phase) @(posedge clk_1g);
      #0.25;
      reset_pulse(1'b1, 1'b0);
      repeat (RESET_GAP_CYCLES) @(posedge clk_1g);
    end
    @(posedge clk_reg);
    #1.45;
    reset_pulse(1'b0, 1'b1);
    repeat (RESET_GAP_CYCLES) @(posedge clk_1g);
    @(posedge clk_reg);
    #1.45;
    reset_pulse(1'b1, 1'b1);
    repeat (CHECK_CYCLES) @(posedge clk_1g);
    @(negedge clk_1g);

    failures = 0;
    $display("output            unknown cycles  last unknown edge after the first release");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-16s  %14d  %0d", names[index], unknown[index], last_unknown[index]);
      if (unknown[index] != 0) begin
        failures++;
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_held[gate]) begin
        failures++;
        $display("root clock gate %0d never had a known enable", gate);
      end
    end
    if (held_errors != 0) begin
      failures++;
      $display("%0d cycles with an output not held by a reset", held_errors);
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS: %0d control outputs known from edge %0d to %0d after release, %0d resets", OUTPUTS,
               SETTLE_CYCLES, edge_count, resets_done);
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d control outputs unknown after edge %0d, or held wrongly in reset", failures,
               OUTPUTS, SETTLE_CYCLES);
    end
    $finish;
  end

endmodule
