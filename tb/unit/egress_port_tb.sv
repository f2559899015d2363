`timescale 1ps / 1ps

module egress_port_tb;

  logic        clk_1g = 1'b0;
  logic        rst_n = 1'b0;
  logic        ing_valid = 1'b0;
  logic [63:0] ing_data = 64'd0;
  logic [7:0]  ing_keep = 8'd0;
  logic        ing_head = 1'b0;
  logic        ing_last = 1'b0;
  logic        ing_discard = 1'b0;
  logic        ing_ready;
  logic        ing_space;
  logic [63:0] tod = 64'd0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr = 6'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_out;
  logic        tx_clk;
  logic        tx_tvalid;
  logic        tx_tready = 1'b1;
  logic [63:0] tx_tdata;
  logic [7:0]  tx_tkeep;
  logic        tx_tlast;

  int errors = 0;
  int cycle = 0;

  always #500 clk_1g = ~clk_1g;

  egress_port dut (
    .clk_1g      (clk_1g),
    .rst_n       (rst_n),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_keep    (ing_keep),
    .ing_head    (ing_head),
    .ing_last    (ing_last),
    .ing_discard (ing_discard),
    .ing_ready   (ing_ready),
    .ing_space   (ing_space),
    .tod         (tod),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'hA5),
    .scan_out    (scan_out),
    .tx_clk      (tx_clk),
    .tx_tvalid   (tx_tvalid),
    .tx_tready   (tx_tready),
    .tx_tdata    (tx_tdata),
    .tx_tkeep    (tx_tkeep),
    .tx_tlast    (tx_tlast)
  );

  // time of day runs throughout
  always @(posedge clk_1g) begin
    cycle++;
    tod <= tod + 64'h1_0000;
  end

  // edges of the gated clocks
  int ingress_edges = 0;
  int bank_edges = 0;
  int parser_edges = 0;
  int cipher_edges = 0;
  int tx_edges = 0;
  int tx_slow_edges = 0;

  always @(posedge dut.clk_ingress) ingress_edges++;
  always @(posedge dut.clk_bank) bank_edges++;
  always @(posedge dut.clk_parser) parser_edges++;
  always @(posedge dut.clk_cipher) cipher_edges++;
  always @(posedge dut.clk_tx) tx_edges++;
  always @(posedge dut.clk_tx_slow) tx_slow_edges++;

  function automatic int gated_edges();
    return ingress_edges + bank_edges + parser_edges + cipher_edges + tx_edges + tx_slow_edges;
  endfunction

  // MAC side
  int frames_out = 0;

  always @(posedge tx_clk) begin
    if (tx_tvalid === 1'b1 && tx_tready && tx_tlast === 1'b1) begin
      frames_out++;
    end
  end

  // outputs that must stay low while the partition is in reset
  always @(posedge clk_1g) begin
    if (cycle > 12 && dut.rst_1g_n === 1'b0 && (ing_ready !== 1'b0 || ing_space !== 1'b0)) begin
      $display("ERROR %0t port active in reset: ready %b space %b tvalid %b", $realtime, ing_ready, ing_space, tx_tvalid);
      errors++;
    end
    if (scan_out !== 8'd0) begin
      $display("ERROR scan_out %h", scan_out);
      errors++;
    end
  end

  // tx_tvalid follows the clk_250 reset, at most 12 cycles after rst_n falls. In a four-state run it
  // is unknown until the divider takes its count after the first release, so only a 1 fails here.
  int reset_cycles = 0;

  always @(posedge clk_1g) begin
    if (rst_n) begin
      reset_cycles = 0;
    end else begin
      reset_cycles++;
    end
    if (cycle > 12 && (dut.rst_250_n === 1'b0 || reset_cycles > 12) && tx_tvalid === 1'b1) begin
      $display("ERROR %0t tx_tvalid %b in reset", $realtime, tx_tvalid);
      errors++;
    end
  end

  // forwarded clock phases never shorter than nominal, across every reset
  realtime tx_rise = 0;
  realtime tx_fall = 0;

  always @(posedge tx_clk) begin
    if (!test_mode && cycle > 40 && tx_fall > 0 && $realtime - tx_fall < 2000) begin
      $display("ERROR %0t tx_clk low for %0t ps", $realtime, $realtime - tx_fall);
      errors++;
    end
    tx_rise = $realtime;
  end

  always @(negedge tx_clk) begin
    if (!test_mode && cycle > 40 && tx_rise > 0 && $realtime - tx_rise < 2000) begin
      $display("ERROR %0t tx_clk high for %0t ps", $realtime, $realtime - tx_rise);
      errors++;
    end
    tx_fall = $realtime;
  end

  // configuration answers come exactly three cycles after the request
  logic [2:0] request_history = 3'd0;

  always @(posedge clk_1g) begin
    if (cycle > 6 && cfg_rvalid !== request_history[2]) begin
      $display("ERROR %0t cfg_rvalid %b, request three cycles earlier %b", $realtime, cfg_rvalid, request_history[2]);
      errors++;
    end
    request_history <= {request_history[1:0], cfg_valid};
  end

  task automatic cfg_access(input logic write, input logic [5:0] index, input logic [31:0] data,
                            output logic [31:0] answer);
    @(negedge clk_1g);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = index;
    cfg_wdata = data;
    @(negedge clk_1g);
    cfg_valid = 1'b0;
    repeat (2) @(negedge clk_1g);
    answer = cfg_rdata;
  endtask

  task automatic send_frame(input int bytes, input logic discard);
    int words;
    words = (bytes + 7) / 8;
    wait (ing_space === 1'b1);
    for (int i = 0; i < 10 + words; i++) begin
      @(negedge clk_1g);
      while (ing_ready !== 1'b1) begin
        ing_valid = 1'b0;
        @(negedge clk_1g);
      end
      ing_valid = 1'b1;
      ing_head = (i < 10);
      ing_data = {32'(i), 32'(bytes)};
      ing_last = (i == 10 + words - 1);
      ing_discard = discard && ing_last;
      if (i < 10 || i < 10 + words - 1 || bytes % 8 == 0) begin
        ing_keep = 8'hFF;
      end else begin
        ing_keep = 8'hFF >> (8 - bytes % 8);
      end
    end
    @(negedge clk_1g);
    ing_valid = 1'b0;
    ing_head = 1'b0;
    ing_last = 1'b0;
    ing_discard = 1'b0;
  endtask

  task automatic expect_idle_clocks(input string where);
    int edges_before [6];
    int total_before;
    repeat (40) @(posedge clk_1g);
    edges_before = '{ingress_edges, bank_edges, parser_edges, cipher_edges, tx_edges, tx_slow_edges};
    total_before = gated_edges();
    repeat (200) @(posedge clk_1g);
    if (tx_tvalid !== 1'b0) begin
      $display("ERROR tx_tvalid %b when idle %s", tx_tvalid, where);
      errors++;
    end
    if (gated_edges() != total_before) begin
      $display("ERROR gated clocks run when idle %s: %0d %0d %0d %0d %0d %0d edges in 200 cycles", where,
               ingress_edges - edges_before[0], bank_edges - edges_before[1], parser_edges - edges_before[2],
               cipher_edges - edges_before[3], tx_edges - edges_before[4], tx_slow_edges - edges_before[5]);
      errors++;
    end
  endtask

  task automatic reset_partition(input int length);
    int release_cycle;
    int edges_before;
    logic [31:0] answer;
    @(negedge clk_1g);
    rst_n = 1'b0;
    repeat (length) @(negedge clk_1g);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait (dut.rst_1g_n === 1'b0);
    edges_before = ingress_edges;
    wait (dut.rst_1g_n === 1'b1);
    if (ingress_edges == edges_before) begin
      $display("ERROR gated clocks stopped during reset");
      errors++;
    end
    fork
      begin
        wait (ing_space === 1'b1 && ing_ready === 1'b1);
        $display("reset of %0d cycles: ing_space high %0d cycles after release", length, cycle - release_cycle);
      end
      begin
        cfg_access(1'b1, 6'd2, 32'h55, answer);
        cfg_access(1'b0, 6'd2, 32'd0, answer);
        if (answer !== 32'h55) begin
          $display("ERROR DEPART_OFFSET access at the end of reset read %h", answer);
          errors++;
        end
      end
    join
  endtask

  logic [31:0] answer;
  int edges_mark;

  initial begin
    // first reset, with a configuration access answered in reset
    repeat (8) @(negedge clk_1g);
    if (dut.clk_ingress === 1'bx) begin
      $display("note: gated clocks unknown before the divider's fixed count");
    end
    cfg_access(1'b0, 6'd3, 32'd0, answer);
    if (answer !== 32'd1) begin
      $display("ERROR PORT_CTRL read in reset gave %h", answer);
      errors++;
    end
    rst_n = 1'b1;
    wait (dut.rst_1g_n === 1'b1);
    if (ingress_edges == 0 || bank_edges == 0 || parser_edges == 0 || cipher_edges == 0 || tx_edges == 0
        || tx_slow_edges == 0) begin
      $display("ERROR a gated clock did not run in the first reset: %0d %0d %0d %0d %0d %0d",
               ingress_edges, bank_edges, parser_edges, cipher_edges, tx_edges, tx_slow_edges);
      errors++;
    end
    wait (ing_space === 1'b1);
    frames_out = 0;
    if (ing_ready !== 1'b1 || cfg_rvalid !== 1'b0 || tx_tvalid !== 1'b0) begin
      $display("ERROR control outputs after reset: ready %b rvalid %b tvalid %b", ing_ready, cfg_rvalid, tx_tvalid);
      errors++;
    end

    // forwarded clock
    repeat (3) begin
      @(posedge clk_1g);
      #10;
      if (tx_clk !== dut.clk_250) begin
        $display("ERROR tx_clk is not clk_250");
        errors++;
      end
    end

    expect_idle_clocks("after reset");

    // registers through the pins
    cfg_access(1'b1, 6'd0, 32'hCAFE_F00D, answer);
    cfg_access(1'b0, 6'd0, 32'd0, answer);
    if (answer !== 32'hCAFE_F00D) begin
      $display("ERROR SCI_LO read back %h", answer);
      errors++;
    end
    if (dut.sci[31:0] !== 32'hCAFE_F00D) begin
      $display("ERROR sci output %h", dut.sci);
      errors++;
    end
    expect_idle_clocks("after register accesses");

    // one frame wakes the gates, passes, and the gates close again
    edges_mark = ingress_edges;
    send_frame(64, 1'b0);
    if (ingress_edges == edges_mark) begin
      $display("ERROR ingress clock did not start for a frame");
      errors++;
    end
    fork
      begin
        wait (frames_out == 1);
      end
      begin
        repeat (2000) @(posedge clk_1g);
      end
    join_any
    disable fork;
    if (frames_out != 1) begin
      $display("ERROR frame did not reach the transmit port");
      errors++;
    end
    expect_idle_clocks("after a frame");
    cfg_access(1'b0, 6'd8, 32'd0, answer);
    if (answer !== 32'd1) begin
      $display("ERROR TX_FRAMES reads %0d", answer);
      errors++;
    end

    // a cut frame is counted and dropped
    send_frame(100, 1'b1);
    expect_idle_clocks("after a cut frame");
    cfg_access(1'b0, 6'd11, 32'd0, answer);
    if (answer !== 32'd1 || frames_out != 1) begin
      $display("ERROR DISCARDED reads %0d, frames out %0d", answer, frames_out);
      errors++;
    end

    // reset in mid-frame, short and long, then traffic again
    fork
      send_frame(200, 1'b0);
      begin
        repeat (12) @(posedge clk_1g);
        reset_partition(1);
      end
    join
    ing_valid = 1'b0;
    expect_idle_clocks("after a reset in mid-frame");
    for (int length = 2; length <= 5; length++) begin
      reset_partition(length);
    end
    reset_partition(40);
    frames_out = 0;
    send_frame(64, 1'b0);
    send_frame(65, 1'b0);
    fork
      begin
        wait (frames_out == 2);
      end
      begin
        repeat (4000) @(posedge clk_1g);
      end
    join_any
    disable fork;
    if (frames_out != 2) begin
      $display("ERROR %0d of 2 frames after reset", frames_out);
      errors++;
    end
    expect_idle_clocks("at the end");

    // shift mode: every clock follows clk_1g with the gates open
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk_1g);
    edges_mark = gated_edges();
    repeat (10) @(posedge clk_1g);
    if (gated_edges() - edges_mark != 60) begin
      $display("ERROR shift mode gave %0d gated edges in 10 cycles, expected 60", gated_edges() - edges_mark);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS egress_port_tb");
    end else begin
      $display("FAIL egress_port_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL egress_port_tb timeout");
    $finish;
  end

endmodule
