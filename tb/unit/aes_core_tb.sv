`timescale 1ns / 1ps

module aes_core_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [127:0] key = '0;
  logic [127:0] block_in = '0;
  logic         ready;
  logic         done;
  logic [127:0] block_out;

  int errors = 0;
  int cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  aes_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .key       (key),
    .block_in  (block_in),
    .ready     (ready),
    .done      (done),
    .block_out (block_out)
  );

  // FIPS-197, Advanced Encryption Standard, Appendix C.1 (AES-128) and Appendix B (cipher example)
  localparam int VECTORS = 2;
  localparam logic [127:0] KEYS [VECTORS] = '{
    128'h000102030405060708090a0b0c0d0e0f,
    128'h2b7e151628aed2a6abf7158809cf4f3c
  };
  localparam logic [127:0] PLAINTEXTS [VECTORS] = '{
    128'h00112233445566778899aabbccddeeff,
    128'h3243f6a8885a308d313198a2e0370734
  };
  localparam logic [127:0] CIPHERTEXTS [VECTORS] = '{
    128'h69c4e0d86a7b0430d8cdb78070b4c55a,
    128'h3925841d02dc09fbdc118597196a0b32
  };

  // expected results in start order
  logic [127:0] expected [$];
  int           start_cycle [$];
  logic [127:0] held;
  logic         holding = 1'b0;

  always @(posedge clk) begin
    if (rst_n && start) begin
      if (!ready) begin
        $display("ERROR cycle %0d: start while not ready", cycle);
        errors++;
      end
      start_cycle.push_back(cycle);
    end

    if (rst_n && done) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: done without a start", cycle);
        errors++;
      end else begin
        logic [127:0] want;
        int           started;
        want = expected.pop_front();
        started = start_cycle.pop_front();
        if (cycle - started != 10) begin
          $display("ERROR cycle %0d: done %0d cycles after start", cycle, cycle - started);
          errors++;
        end
        if (block_out !== want) begin
          $display("ERROR cycle %0d: block_out %h, expected %h", cycle, block_out, want);
          errors++;
        end
        if (!ready) begin
          $display("ERROR cycle %0d: ready low with done", cycle);
          errors++;
        end
      end
      held = block_out;
      holding = 1'b1;
    end else if (holding && block_out !== held) begin
      $display("ERROR cycle %0d: block_out changed between done pulses", cycle);
      errors++;
    end
  end

  // ready must be low from the cycle after a start until done
  always @(posedge clk) begin
    if (rst_n && start_cycle.size() != 0) begin
      int since;
      since = cycle - start_cycle[0];
      if (since >= 1 && since <= 9 && ready) begin
        $display("ERROR cycle %0d: ready high %0d cycles after start", cycle, since);
        errors++;
      end
    end
  end

  task automatic issue(input int index);
    start = 1'b1;
    key = KEYS[index];
    block_in = PLAINTEXTS[index];
    expected.push_back(CIPHERTEXTS[index]);
    @(negedge clk);
    start = 1'b0;
    key = 'x;
    block_in = 'x;
  endtask

  task automatic wait_ready();
    while (!ready) begin
      @(negedge clk);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // single blocks with idle gaps
    for (int i = 0; i < VECTORS; i++) begin
      wait_ready();
      issue(i);
      repeat (14) @(negedge clk);
    end

    // back to back with a key change on every block
    for (int i = 0; i < 12; i++) begin
      wait_ready();
      issue(i % VECTORS);
      repeat (9) @(negedge clk);
      if (!done || !ready) begin
        $display("ERROR cycle %0d: no done in the tenth cycle of a back-to-back block", cycle);
        errors++;
      end
    end

    // varying gaps after done
    for (int gap = 0; gap < 4; gap++) begin
      wait_ready();
      issue(gap % VECTORS);
      repeat (10 + gap) @(negedge clk);
    end

    // reset in the middle of a block, then a clean block
    wait_ready();
    issue(0);
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    start_cycle.delete();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!ready || done) begin
      $display("ERROR cycle %0d: not idle after reset", cycle);
      errors++;
    end
    issue(1);
    repeat (12) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d blocks without done", expected.size());
      errors++;
    end

    if (errors == 0) begin
      $display("PASS aes_core_tb");
    end else begin
      $display("FAIL aes_core_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
