module egress_port_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int START_CYCLES = 40;
  localparam int SETTLE_CYCLES = 40;
  localparam int RESET_GAP_CYCLES = 80;
  localparam int CHECK_CYCLES = 400;
  localparam real RESET_NS = 2.0;
  localparam int OUTPUTS = 7;
  localparam int GATES = 6;
  localparam int SEED = 13;

  logic clk_1g = 1'b0;
  logic rst_n = 1'b1;

  logic ing_valid = 1'b0;
  logic [63:0] ing_data = '0;
  logic [7:0] ing_keep = '0;
  logic ing_head = 1'b0;
  logic ing_last = 1'b0;
  logic ing_discard = 1'b0;
  logic [63:0] tod = '0;
  logic tx_tready = 1'b1;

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
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_keep(ing_keep),
    .ing_head(ing_head),
    .ing_last(ing_last),
    .ing_discard(ing_discard),
    .ing_ready(ing_ready),
    .ing_space(ing_space),
    .tod(tod),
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
    .tx_tready(tx_tready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast)
  );

  always #0.5 clk_1g = ~clk_1g;

  // edges counted from the last fall and rise of the reset pin
  int since_fall = 1000000;
  int since_rise = 1000000;
  int resets_done = 0;

  always @(posedge clk_1g) begin
    since_fall++;
    since_rise++;
  end

  // random start
  // Icarus starts every flop unknown, which covers every random value, except where an unknown clock would still
  // clock its registers or a clock would stop. Every root gate is therefore held closed until its enable is known, as
  // a gate enable that powered up at 0 would be, and the divider's clock registers follow a counter of random phase
  // until the first reset has reached them.
  int seed = SEED;
  bit [GATES-1:0] gate_held = '1;
  bit random_inputs = 1'b1;
  logic [1:0] divider_phase;
  bit divider_held = 1'b1;

  wire [GATES-1:0] gate_clock = {
    dut.\u_gate_tx_slow.u_icg .CLK,
    dut.\u_gate_tx.u_icg .CLK,
    dut.\u_gate_parser.u_icg .CLK,
    dut.\u_gate_ingress.u_icg .CLK,
    dut.\u_gate_cipher.u_icg .CLK,
    dut.\u_gate_bank.u_icg .CLK
  };

  wire [GATES-1:0] gate_enable = {
    dut.\u_gate_tx_slow.u_icg .ENA,
    dut.\u_gate_tx.u_icg .ENA,
    dut.\u_gate_parser.u_icg .ENA,
    dut.\u_gate_ingress.u_icg .ENA,
    dut.\u_gate_cipher.u_icg .ENA,
    dut.\u_gate_bank.u_icg .ENA
  };

  initial begin
    divider_phase = $random(seed);

    force dut.\u_gate_bank.u_icg .GCLK = 1'b0;
    force dut.\u_gate_cipher.u_icg .GCLK = 1'b0;
    force dut.\u_gate_ingress.u_icg .GCLK = 1'b0;
    force dut.\u_gate_parser.u_icg .GCLK = 1'b0;
    force dut.\u_gate_tx.u_icg .GCLK = 1'b0;
    force dut.\u_gate_tx_slow.u_icg .GCLK = 1'b0;
  end

  task automatic release_gate(input int gate);
    case (gate)
      0: release dut.\u_gate_bank.u_icg .GCLK;
      1: release dut.\u_gate_cipher.u_icg .GCLK;
      2: release dut.\u_gate_ingress.u_icg .GCLK;
      3: release dut.\u_gate_parser.u_icg .GCLK;
      4: release dut.\u_gate_tx.u_icg .GCLK;
      5: release dut.\u_gate_tx_slow.u_icg .GCLK;
      default: ;
    endcase
  endtask

  // The count moves on shortly after each edge, as a flop output would. The flops load its next value from the
  // third edge after the reset falls, and take over at the fifth.
  always @(posedge clk_1g) begin
    #0.1;
    if (divider_held) begin
      divider_phase = divider_phase + 2'd1;
      if (divider_phase[0]) force dut.\u_divider.clock_count[0] .QN = 1'b0;
      else force dut.\u_divider.clock_count[0] .QN = 1'b1;
      if (divider_phase[1]) force dut.\u_divider.clock_count[1] .QN = 1'b0;
      else force dut.\u_divider.clock_count[1] .QN = 1'b1;
    end
  end

  always @(negedge clk_1g) begin
    if (divider_held && since_fall >= 5 && since_fall < 1000000) begin
      release dut.\u_divider.clock_count[0] .QN;
      release dut.\u_divider.clock_count[1] .QN;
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

  // random ingress words until the first reset
  always @(posedge clk_1g) begin
    if (random_inputs) begin
      ing_valid <= $random(seed);
      ing_data <= {$random(seed), $random(seed)};
      ing_keep <= $random(seed);
      ing_head <= $random(seed);
      ing_last <= $random(seed);
      ing_discard <= $random(seed);
      tx_tready <= $random(seed);
    end else begin
      ing_valid <= 1'b0;
      ing_head <= 1'b0;
      ing_last <= 1'b0;
      ing_discard <= 1'b0;
      tx_tready <= 1'b1;
    end
    tod <= {$random(seed), $random(seed)};
  end

  task automatic reset_pulse();
    rst_n = 1'b0;
    since_fall = 0;
    #RESET_NS;
    rst_n = 1'b1;
    since_rise = 0;
    resets_done++;
  endtask

  // outputs held by a reset, and no frame after the first one
  int held_errors = 0;

  always @(negedge clk_1g) begin
    if (since_fall < 1000000) begin
      if (since_fall >= 7 && (!rst_n || since_rise <= 33) && {ing_ready, ing_space} !== 2'b00) begin
        held_errors++;
        $display("ERROR at %0.3f ns: ing_ready %b, ing_space %b while the partition is in reset", $realtime,
                 ing_ready, ing_space);
      end
      if (since_fall >= 15 && tx_tvalid !== 1'b0) begin
        held_errors++;
        $display("ERROR at %0.3f ns: tx_tvalid is %b after a reset with no frame sent", $realtime, tx_tvalid);
      end
    end
  end

  // control outputs known from the settle edge on
  // tx_tdata and cfg_rdata carry data, and scan_out follows unreset flops.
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
      sample(0, "ing_ready", ing_ready);
      sample(1, "ing_space", ing_space);
      sample(2, "cfg_rvalid", cfg_rvalid);
      sample(3, "tx_clk", tx_clk);
      sample(4, "tx_tvalid", tx_tvalid);
      sample(5, "tx_tlast", tx_tlast);
      sample(6, "tx_tkeep", tx_tkeep);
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

    // minimum reset from the random start, then at each divider phase
    repeat (START_CYCLES) @(posedge clk_1g);
    #0.25;
    random_inputs = 1'b0;
    reset_pulse();
    edge_count = 0;
    repeat (RESET_GAP_CYCLES) @(posedge clk_1g);
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge tx_clk);
      repeat (phase) @(posedge clk_1g);
      #0.25;
      reset_pulse();
      repeat (RESET_GAP_CYCLES) @(posedge clk_1g);
    end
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
