`timescale 1ps / 1ps

module clock_divider_tb;

  logic       clk_1g = 1'b0;
  logic       raw_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       base_rst_n;
  logic       clk_500;
  logic       clk_250;
  logic [1:0] divider_count;
  logic       clocks_ready;
  logic       core_ready;
  logic       rst_1g_n;
  logic       rst_500_n;
  logic       rst_250_n;

  int errors = 0;
  int cycle = 0;
  int release_cycle = 0;
  int ready_offset = -1;
  int ready_count = -1;
  int rst_250_offset = -1;
  int rst_1g_offset = -1;
  logic [1:0] count_before_edge;

  always #500 clk_1g = ~clk_1g;

  reset_sync u_reset_base (
    .clk    (clk_1g),
    .arst_n (raw_rst_n),
    .rst_n  (base_rst_n)
  );

  clock_divider dut (
    .clk_1g        (clk_1g),
    .rst_n         (base_rst_n),
    .test_mode     (test_mode),
    .clk_500       (clk_500),
    .clk_250       (clk_250),
    .divider_count (divider_count),
    .clocks_ready  (clocks_ready),
    .core_ready    (core_ready)
  );

  reset_sync u_reset_1g (
    .clk    (clk_1g),
    .arst_n (core_ready),
    .rst_n  (rst_1g_n)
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

  // phase widths of the divided clocks
  realtime rise_250 = 0;
  realtime fall_250 = 0;
  realtime rise_500 = 0;
  realtime fall_500 = 0;

  always @(posedge clk_250) begin
    if (!test_mode && fall_250 > 0 && $realtime - fall_250 < 2000) begin
      $display("ERROR %0t clk_250 low phase %0t ps", $realtime, $realtime - fall_250);
      errors++;
    end
    rise_250 = $realtime;
  end

  always @(negedge clk_250) begin
    if (!test_mode && rise_250 > 0 && $realtime - rise_250 < 2000) begin
      $display("ERROR %0t clk_250 high phase %0t ps", $realtime, $realtime - rise_250);
      errors++;
    end
    fall_250 = $realtime;
  end

  always @(posedge clk_500) begin
    if (!test_mode && fall_500 > 0 && $realtime - fall_500 < 1000) begin
      $display("ERROR %0t clk_500 low phase %0t ps", $realtime, $realtime - fall_500);
      errors++;
    end
    rise_500 = $realtime;
  end

  always @(negedge clk_500) begin
    if (!test_mode && rise_500 > 0 && $realtime - rise_500 < 1000) begin
      $display("ERROR %0t clk_500 high phase %0t ps", $realtime, $realtime - rise_500);
      errors++;
    end
    fall_500 = $realtime;
  end

  // exported count marks the clk_250 edges
  always @(posedge clk_1g) begin
    count_before_edge = divider_count;
  end

  always @(posedge clk_250) begin
    if (cycle > 10 && rst_1g_n && !test_mode && count_before_edge !== 2'd1) begin
      $display("ERROR %0t clk_250 edge with divider_count %0d before it", $realtime, count_before_edge);
      errors++;
    end
  end

  // clk_1g domain is never out of reset beside a divided domain in reset
  always @(posedge clk_1g) begin
    if (cycle > 10 && rst_1g_n === 1'b1 && (rst_500_n !== 1'b1 || rst_250_n !== 1'b1)) begin
      $display("ERROR %0t clk_1g domain out of reset while a divided domain is in reset", $realtime);
      errors++;
    end
  end

  // release order after the sequence
  logic clocks_ready_q = 1'b0;
  logic rst_250_q = 1'b0;
  logic rst_1g_q = 1'b0;

  always @(posedge clk_1g) begin
    cycle++;
    if (clocks_ready === 1'b1 && clocks_ready_q !== 1'b1) begin
      ready_offset = cycle - release_cycle;
      ready_count = divider_count;
    end
    if (rst_250_n === 1'b1 && rst_250_q !== 1'b1) begin
      rst_250_offset = cycle - release_cycle;
    end
    if (rst_1g_n === 1'b1 && rst_1g_q !== 1'b1) begin
      rst_1g_offset = cycle - release_cycle;
    end
    rst_1g_q = rst_1g_n;
    clocks_ready_q = clocks_ready;
    rst_250_q = rst_250_n;
  end

  task automatic reset_at_phase(input int phase, input int length);
    int expected_ready;
    int expected_count;
    int expected_250;
    wait (dut.clock_count === 2'(phase));
    @(negedge clk_1g);
    raw_rst_n = 1'b0;
    repeat (length) @(negedge clk_1g);
    wait (dut.clock_count === 2'(phase));
    #200;
    expected_ready = ready_offset;
    expected_count = ready_count;
    expected_250 = rst_250_offset;
    ready_offset = -1;
    rst_250_offset = -1;
    release_cycle = cycle;
    raw_rst_n = 1'b1;
    repeat (60) @(posedge clk_1g);
    if (ready_offset != expected_ready || ready_count != expected_count || rst_250_offset != expected_250) begin
      $display("ERROR release at phase %0d: ready after %0d cycles at count %0d, rst_250 after %0d, expected %0d %0d %0d",
               phase, ready_offset, ready_count, rst_250_offset, expected_ready, expected_count, expected_250);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk_1g);
    #100;
    release_cycle = cycle;
    raw_rst_n = 1'b1;
    repeat (60) @(posedge clk_1g);
    if (dut.clock_count === 2'bxx || rst_1g_n !== 1'b1 || rst_500_n !== 1'b1) begin
      $display("ERROR divider or resets unknown after the first reset");
      errors++;
    end
    $display("first reset: clocks_ready %0d cycles after release at count %0d, rst_250_n after %0d, rst_1g_n after %0d",
             ready_offset, ready_count, rst_250_offset, rst_1g_offset);

    // assertion and release at every divider phase, short and long resets
    for (int length = 1; length <= 9; length += 4) begin
      for (int assert_phase = 0; assert_phase < 4; assert_phase++) begin
        for (int release_phase = 0; release_phase < 4; release_phase++) begin
          reset_at_phase(assert_phase, length);
          reset_at_phase(release_phase, length + 3);
        end
      end
    end

    // domain resets assert within two of their own edges
    @(negedge clk_1g);
    raw_rst_n = 1'b0;
    repeat (14) @(posedge clk_1g);
    if (rst_1g_n !== 1'b0 || rst_500_n !== 1'b0 || rst_250_n !== 1'b0) begin
      $display("ERROR domain resets not asserted 14 cycles after the raw reset");
      errors++;
    end
    raw_rst_n = 1'b1;
    repeat (60) @(posedge clk_1g);

    // shift mode selects clk_1g
    test_mode = 1'b1;
    repeat (4) begin
      @(posedge clk_1g);
      #1;
      if (clk_500 !== 1'b1 || clk_250 !== 1'b1) begin
        $display("ERROR divided clocks do not follow clk_1g in test mode");
        errors++;
      end
    end
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("PASS clock_divider_tb");
    end else begin
      $display("FAIL clock_divider_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
