`timescale 1ps / 1ps

module common_wrappers_tb;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  int errors = 0;

  always #500 clk = ~clk;
  always #5000 clk_reg = ~clk_reg;

  // clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;
  realtime gated_rise = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    gated_rise = $realtime;
  end

  always @(negedge gated_clk) begin
    if ($realtime > 0 && $realtime - gated_rise != 500) begin
      $display("ERROR %0t gated clock pulse of %0t ps", $realtime, $realtime - gated_rise);
      errors++;
    end
  end

  // memories
  logic        ram_ce = 1'b0;
  logic        ram_we = 1'b0;
  logic [7:0]  ram_addr = 8'd0;
  logic [63:0] ram_wdata = 64'd0;
  logic [63:0] bank_rdata;
  logic [63:0] pn_rdata;
  logic        rf_wen = 1'b0;
  logic [6:0]  rf_waddr = 7'd0;
  logic [63:0] rf_wdata = 64'd0;
  logic [63:0] rf_wmask = 64'd0;
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_raddr = 7'd0;
  logic [63:0] rf_rdata;

  bank_ram u_bank (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (bank_rdata)
  );

  pn_ram u_pn (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr[6:0]),
    .wdata (ram_wdata),
    .rdata (pn_rdata)
  );

  assoc_rf u_rf (
    .wclk  (clk_reg),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .wmask (rf_wmask),
    .rclk  (clk),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata)
  );

  // synchronizer
  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_d = 3'b101;
  logic [2:0] sync_q;

  sync_2ff #(
    .WIDTH       (3),
    .RESET_VALUE (3'b010)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  function automatic logic [63:0] pattern(input int index);
    pattern = {32'(index) * 32'h9E37_79B9, ~32'(index)};
  endfunction

  initial begin
    // gate closed, opened, closed; enable changes while clk is high have no effect until low
    repeat (2) @(negedge clk);
    if (gated_edges != 0) begin
      $display("ERROR gated clock ran while disabled");
      errors++;
    end
    @(posedge clk);
    #100;
    enable = 1'b1;
    #300;
    enable = 1'b0;
    @(negedge clk);
    #100;
    enable = 1'b1;
    repeat (4) @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);
    if (gated_edges != 4) begin
      $display("ERROR %0d gated edges, expected 4", gated_edges);
      errors++;
    end
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    test_enable = 1'b0;
    @(negedge clk);
    if (gated_edges != 7) begin
      $display("ERROR %0d gated edges after test enable, expected 7", gated_edges);
      errors++;
    end

    // synchronizer: reset value at once, data after two edges
    #100;
    if (sync_q !== 3'b010) begin
      $display("ERROR sync_2ff reset value %b", sync_q);
      errors++;
    end
    sync_rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (sync_q !== 3'b010) begin
      $display("ERROR sync_2ff passed data after one edge");
      errors++;
    end
    @(posedge clk);
    #1;
    if (sync_q !== 3'b101) begin
      $display("ERROR sync_2ff output %b after two edges", sync_q);
      errors++;
    end

    // single-port rams: write, read a cycle later, read during write gives the old word
    for (int i = 0; i < 128; i++) begin
      @(negedge clk);
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = 8'(i);
      ram_wdata = pattern(i);
    end
    @(negedge clk);
    ram_we = 1'b1;
    ram_addr = 8'd5;
    ram_wdata = 64'd0;
    @(negedge clk);
    if (bank_rdata !== pattern(5) || pn_rdata !== pattern(5)) begin
      $display("ERROR read during write gave %h %h", bank_rdata, pn_rdata);
      errors++;
    end
    ram_we = 1'b0;
    for (int i = 0; i < 128; i++) begin
      ram_addr = 8'(i);
      @(negedge clk);
      if (bank_rdata !== (i == 5 ? 64'd0 : pattern(i)) || pn_rdata !== (i == 5 ? 64'd0 : pattern(i))) begin
        $display("ERROR ram read %0d gave %h %h", i, bank_rdata, pn_rdata);
        errors++;
      end
    end
    ram_ce = 1'b0;
    ram_addr = 8'd7;
    @(negedge clk);
    if (bank_rdata !== pattern(127)) begin
      $display("ERROR bank output changed without ce");
      errors++;
    end

    // register file: masked writes on clk_reg, reads on clk
    @(negedge clk_reg);
    rf_wen = 1'b1;
    rf_waddr = 7'd9;
    rf_wdata = 64'hFFFF_FFFF_FFFF_FFFF;
    rf_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
    @(negedge clk_reg);
    rf_wdata = 64'h1111_2222_3333_4444;
    rf_wmask = 64'h0000_0000_FFFF_FFFF;
    @(negedge clk_reg);
    rf_wdata = 64'h5555_6666_0000_0000;
    rf_wmask = 64'hFFFF_0000_0000_0000;
    @(negedge clk_reg);
    rf_wen = 1'b0;
    @(negedge clk);
    rf_ren = 1'b1;
    rf_raddr = 7'd9;
    @(negedge clk);
    rf_ren = 1'b0;
    if (rf_rdata !== 64'h5555_FFFF_3333_4444) begin
      $display("ERROR register file read %h", rf_rdata);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS common_wrappers_tb");
    end else begin
      $display("FAIL common_wrappers_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
