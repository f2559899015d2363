`timescale 1ps / 1ps

module port_registers_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr = 6'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [63:0] sci;
  logic [31:0] depart_offset;
  logic        one_step_enable;
  logic        count_tx_frame = 1'b0;
  logic        count_sync_corrected = 1'b0;
  logic        count_sync_tagged = 1'b0;
  logic        count_discarded = 1'b0;

  int errors = 0;

  always #500 clk = ~clk;

  port_registers dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .sci                  (sci),
    .depart_offset        (depart_offset),
    .one_step_enable      (one_step_enable),
    .count_tx_frame       (count_tx_frame),
    .count_sync_corrected (count_sync_corrected),
    .count_sync_tagged    (count_sync_tagged),
    .count_discarded      (count_discarded)
  );

  // one answer a cycle after each request
  logic request_q = 1'b0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 1 && cfg_rvalid !== request_q) begin
      $display("ERROR %0t cfg_rvalid %b, expected %b", $realtime, cfg_rvalid, request_q);
      errors++;
    end
    request_q <= cfg_valid;
  end

  task automatic access(input logic write, input logic [5:0] index, input logic [31:0] data,
                        output logic [31:0] answer);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = index;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 6'bxxxxxx;
    cfg_wdata = 32'hxxxx_xxxx;
    answer = cfg_rdata;
  endtask

  task automatic expect_read(input logic [5:0] index, input logic [31:0] expected);
    logic [31:0] answer;
    access(1'b0, index, 32'd0, answer);
    if (answer !== expected) begin
      $display("ERROR read of index %0d gave %h, expected %h", index, answer, expected);
      errors++;
    end
  endtask

  task automatic pulse_counts(input int tx, input int corrected, input int vlan_tagged, input int dropped);
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      count_tx_frame = (i < tx);
      count_sync_corrected = (i < corrected);
      count_sync_tagged = (i < vlan_tagged);
      count_discarded = (i < dropped);
    end
    @(negedge clk);
    count_tx_frame = 1'b0;
    count_sync_corrected = 1'b0;
    count_sync_tagged = 1'b0;
    count_discarded = 1'b0;
  endtask

  logic [31:0] unused;

  initial begin
    // answered with reset values while in reset
    repeat (3) @(negedge clk);
    access(1'b1, 6'd2, 32'h1234_5678, unused);
    expect_read(6'd3, 32'd1);
    expect_read(6'd2, 32'd0);
    rst_n = 1'b1;

    // reset values
    expect_read(6'd0, 32'd0);
    expect_read(6'd1, 32'd0);
    expect_read(6'd2, 32'd0);
    expect_read(6'd3, 32'd1);
    for (int i = 8; i < 12; i++) begin
      expect_read(6'(i), 32'd0);
    end

    // settings
    access(1'b1, 6'd0, 32'hDEAD_BEEF, unused);
    if (unused !== 32'd0) begin
      $display("ERROR write answered with data %h", unused);
      errors++;
    end
    access(1'b1, 6'd1, 32'h0123_4567, unused);
    access(1'b1, 6'd2, 32'h0000_8000, unused);
    access(1'b1, 6'd3, 32'hFFFF_FFFE, unused);
    expect_read(6'd0, 32'hDEAD_BEEF);
    expect_read(6'd1, 32'h0123_4567);
    expect_read(6'd2, 32'h0000_8000);
    expect_read(6'd3, 32'd0);
    if (sci !== 64'h0123_4567_DEAD_BEEF || depart_offset !== 32'h8000 || one_step_enable !== 1'b0) begin
      $display("ERROR setting outputs %h %h %b", sci, depart_offset, one_step_enable);
      errors++;
    end

    // counters are read only, other indices read 0
    access(1'b1, 6'd8, 32'd77, unused);
    access(1'b1, 6'd4, 32'd77, unused);
    expect_read(6'd8, 32'd0);
    expect_read(6'd4, 32'd0);
    expect_read(6'd63, 32'd0);

    pulse_counts(5, 3, 2, 1);
    expect_read(6'd8, 32'd5);
    expect_read(6'd9, 32'd3);
    expect_read(6'd10, 32'd2);
    expect_read(6'd11, 32'd1);

    // counters wrap
    @(negedge clk);
    force dut.discarded = 32'hFFFF_FFFF;
    @(negedge clk);
    release dut.discarded;
    pulse_counts(0, 0, 0, 2);
    expect_read(6'd11, 32'd1);

    // back-to-back requests
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 6'd0;
    @(negedge clk);
    cfg_addr = 6'd1;
    if (cfg_rdata !== 32'hDEAD_BEEF) begin
      $display("ERROR first of two reads gave %h", cfg_rdata);
      errors++;
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    if (cfg_rdata !== 32'h0123_4567) begin
      $display("ERROR second of two reads gave %h", cfg_rdata);
      errors++;
    end

    // reset clears settings and counters
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_read(6'd0, 32'd0);
    expect_read(6'd3, 32'd1);
    expect_read(6'd8, 32'd0);

    repeat (2) @(negedge clk);
    if (errors == 0) begin
      $display("PASS port_registers_tb");
    end else begin
      $display("FAIL port_registers_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
