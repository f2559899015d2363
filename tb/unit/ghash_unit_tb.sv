`timescale 1ns / 1ps

module ghash_unit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The Galois/Counter Mode of Operation (GCM), McGrew and Viega, Appendix B, test cases 2, 3 and 4
  localparam logic [127:0] H2 = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
  localparam logic [127:0] C2 = 128'h0388dace60b6a392f328c2b971b2fe78;
  localparam logic [127:0] GHASH2 = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;

  localparam logic [127:0] H3 = 128'hb83b533708bf535d0aa6e52980d53b78;
  localparam logic [127:0] C3 [4] = '{
    128'h42831ec2217774244b7221b784d0d49c,
    128'he3aa212f2c02a4e035c17e2329aca12e,
    128'h21d514b25466931c7d8f6a5aac84aa05,
    128'h1ba30b396a0aac973d58e091473f5985
  };
  localparam logic [127:0] GHASH3 = 128'h7f1b32b81b820d02614f8895ac1d4eac;

  localparam logic [127:0] A4 [2] = '{
    128'hfeedfacedeadbeeffeedfacedeadbeef,
    128'habaddad2000000000000000000000000
  };
  localparam logic [127:0] C4_LAST = 128'h1ba30b396a0aac973d58e09100000000;
  localparam logic [127:0] GHASH4 = 128'h698e57f70e6ecc7fd9463b7260a9ae5f;

  // lengths in bits, len(A) || len(C)
  localparam logic [127:0] LENGTH2 = {64'd0, 64'd128};
  localparam logic [127:0] LENGTH3 = {64'd0, 64'd512};
  localparam logic [127:0] LENGTH4 = {64'd160, 64'd480};

  int errors [2];
  bit finished [2];

  for (genvar g = 0; g < 2; g++) begin : g_digit
    localparam int DIGIT = 32 << g;
    localparam int STEPS = 128 / DIGIT;

    logic [127:0] h = '0;
    logic         clear = 1'b0;
    logic         in_valid = 1'b0;
    logic [127:0] in_block = '0;
    logic         in_ready;
    logic [127:0] y;
    logic         busy;

    int accepted_cycle = -100;
    bit aborted = 1'b0;

    ghash_unit #(
      .DIGIT (DIGIT)
    ) dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .h        (h),
      .clear    (clear),
      .in_valid (in_valid),
      .in_block (in_block),
      .in_ready (in_ready),
      .y        (y),
      .busy     (busy)
    );

    // busy for exactly STEPS - 1 cycles after each accepted block
    always @(posedge clk) begin
      if (rst_n) begin
        int since;
        since = cycle - accepted_cycle;
        if (in_ready !== !busy) begin
          $display("ERROR digit %0d cycle %0d: in_ready is not !busy", DIGIT, cycle);
          errors[g]++;
        end
        if (!aborted && since >= 1 && since < STEPS && !busy) begin
          $display("ERROR digit %0d cycle %0d: busy low %0d cycles after accept", DIGIT, cycle, since);
          errors[g]++;
        end
        if (since >= STEPS && busy) begin
          $display("ERROR digit %0d cycle %0d: busy high %0d cycles after accept", DIGIT, cycle, since);
          errors[g]++;
        end
        if (in_valid && in_ready) begin
          accepted_cycle <= cycle;
          aborted <= 1'b0;
        end else if (clear) begin
          aborted <= 1'b1;
        end
      end
    end

    task automatic send(input logic [127:0] block, input logic with_clear, input int gap);
      in_valid = 1'b1;
      in_block = block;
      clear = with_clear;
      while (!in_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      clear = 1'b0;
      if (gap > 0) begin
        in_valid = 1'b0;
        in_block = 'x;
        repeat (gap) @(negedge clk);
      end
    endtask

    task automatic check(input logic [127:0] expected, input string name);
      in_valid = 1'b0;
      in_block = 'x;
      while (busy) begin
        @(negedge clk);
      end
      if (y !== expected) begin
        $display("ERROR digit %0d %s: y %h, expected %h", DIGIT, name, y, expected);
        errors[g]++;
      end
    endtask

    initial begin
      errors[g] = 0;
      finished[g] = 1'b0;
      @(posedge rst_n);
      @(negedge clk);

      // test case 2, clear with the first block
      h = H2;
      send(C2, 1'b1, 0);
      send(LENGTH2, 1'b0, 0);
      check(GHASH2, "test case 2");

      // test case 3, separate clear, blocks back to back
      h = H3;
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      if (y !== '0) begin
        $display("ERROR digit %0d: y not zero after clear", DIGIT);
        errors[g]++;
      end
      for (int i = 0; i < 4; i++) begin
        send(C3[i], 1'b0, 0);
      end
      send(LENGTH3, 1'b0, 0);
      check(GHASH3, "test case 3");

      // test case 4, gaps between blocks
      send(A4[0], 1'b1, 1);
      send(A4[1], 1'b0, 3);
      for (int i = 0; i < 3; i++) begin
        send(C3[i], 1'b0, i);
      end
      send(C4_LAST, 1'b0, 2);
      send(LENGTH4, 1'b0, 0);
      check(GHASH4, "test case 4");

      // clear while busy abandons the block
      send(C3[0], 1'b1, 0);
      in_valid = 1'b0;
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      if (busy || y !== '0) begin
        $display("ERROR digit %0d: clear while busy did not return to idle with y zero", DIGIT);
        errors[g]++;
      end
      h = H2;
      send(C2, 1'b0, 0);
      send(LENGTH2, 1'b0, 0);
      check(GHASH2, "test case 2 after abort");

      finished[g] = 1'b1;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (finished[0] && finished[1]);
    repeat (2) @(negedge clk);
    if (errors[0] + errors[1] == 0) begin
      $display("PASS ghash_unit_tb");
    end else begin
      $display("FAIL ghash_unit_tb: %0d errors", errors[0] + errors[1]);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("FAIL ghash_unit_tb: timeout");
    $finish;
  end

endmodule
