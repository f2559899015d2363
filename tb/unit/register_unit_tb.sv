`timescale 1ps / 1ps

module register_unit_tb;

  localparam int CORE_HALF = 500;
  localparam int REG_HALF = 5000;
  localparam int REG_RESET_PS = 10000;
  localparam int CORE_RESET_PS = 1000;
  localparam int ACK_LIMIT = 400;
  localparam int DRIVE_DELAY = 1000;

  logic         clk_1g = 1'b0;
  logic         clk_reg = 1'b0;
  logic         reg_arst_n = 1'b0;
  logic         core_arst_n = 1'b0;
  logic         core_rst_n;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  logic [5:0]   key_wen;
  logic [6:0]   key_waddr;
  logic [63:0]  key_wdata;
  logic [63:0]  key_wmask;

  logic         acmd_valid;
  logic [1:0]   acmd_op;
  logic [6:0]   acmd_index;
  logic [63:0]  acmd_data;
  logic         acmd_done = 1'b0;
  logic         acmd_err = 1'b0;
  logic [63:0]  acmd_rdata = 64'd0;

  logic         drop_runt = 1'b0;
  logic         drop_oversize = 1'b0;
  logic         drop_disabled = 1'b0;
  logic         drop_pn_exhausted = 1'b0;
  logic [31:0]  tod_step;

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid = 4'd0;
  logic [127:0] cfg_rdata = 128'd0;
  logic         top_active;

  int errors = 0;
  int checks = 0;

  always #(CORE_HALF) clk_1g = ~clk_1g;

  // clk_reg drifts against clk_1g so that every phase between the two is met
  initial begin
    #1370;
    forever begin
      #(REG_HALF) clk_reg = ~clk_reg;
      #(REG_HALF + 7) clk_reg = ~clk_reg;
    end
  end

  reset_sync u_core_reset (
    .clk    (clk_1g),
    .arst_n (core_arst_n),
    .rst_n  (core_rst_n)
  );

  register_unit dut (
    .clk_reg           (clk_reg),
    .reg_arst_n        (reg_arst_n),
    .clk_1g            (clk_1g),
    .core_arst_n       (core_arst_n),
    .core_rst_n        (core_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .key_wen           (key_wen),
    .key_waddr         (key_waddr),
    .key_wdata         (key_wdata),
    .key_wmask         (key_wmask),
    .acmd_valid        (acmd_valid),
    .acmd_op           (acmd_op),
    .acmd_index        (acmd_index),
    .acmd_data         (acmd_data),
    .acmd_done         (acmd_done),
    .acmd_err          (acmd_err),
    .acmd_rdata        (acmd_rdata),
    .drop_runt         (drop_runt),
    .drop_oversize     (drop_oversize),
    .drop_disabled     (drop_disabled),
    .drop_pn_exhausted (drop_pn_exhausted),
    .tod_step          (tod_step),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .top_active        (top_active)
  );

  task automatic fail(input string message);
    $display("ERROR %0t %s", $realtime, message);
    errors++;
  endtask

  // association command side of the lookup
  logic [6:0]  control [128];
  logic [63:0] pn_memory [128];
  logic        command_busy = 1'b0;
  logic        slow_commands = 1'b0;
  int          command_wait = 0;
  logic [1:0]  command_op;
  logic [6:0]  command_index;
  logic [63:0] command_data;

  initial begin
    for (int i = 0; i < 128; i++) begin
      control[i] = 7'd0;
      pn_memory[i] = 64'h1000 + 64'(i);
    end
  end

  logic core_rst_q = 1'b0;

  always @(posedge clk_1g) begin
    acmd_done <= 1'b0;
    core_rst_q <= core_rst_n;
    if (!core_rst_n) begin
      command_busy = 1'b0;
      for (int i = 0; i < 128; i++) begin
        control[i] = 7'd0;
      end
      if (acmd_valid && !core_rst_q) begin
        fail("acmd_valid held in core reset");
      end
    end else if (acmd_valid) begin
      if (command_busy) begin
        fail("acmd_valid while a command is outstanding");
      end
      command_busy = 1'b1;
      command_wait = slow_commands ? $urandom_range(40, 150) : $urandom_range(1, 6);
      command_op = acmd_op;
      command_index = acmd_index;
      command_data = acmd_data;
    end else if (command_busy) begin
      command_wait--;
      if (command_wait == 0) begin
        command_busy = 1'b0;
        acmd_done <= 1'b1;
        acmd_err <= 1'b0;
        acmd_rdata <= 64'd0;
        case (command_op)
          2'd0: acmd_err <= control[command_index][0];
          2'd1: begin
            if (command_data[63]) begin
              acmd_rdata <= {57'd0, control[command_index]};
            end else if (control[command_index][0] && command_data[0]) begin
              acmd_err <= 1'b1;
            end else begin
              control[command_index] = command_data[6:0];
            end
          end
          2'd2: acmd_rdata <= pn_memory[command_index];
          default: begin
            if (control[command_index][0]) begin
              acmd_err <= 1'b1;
            end else begin
              pn_memory[command_index] = command_data;
            end
          end
        endcase
      end
    end
  end

  // partition register pages, answering three cycles after a request
  logic [31:0] page [4][64];
  logic [3:0]  answer_pipe [3];
  logic [31:0] answer_data [4];
  logic        port3_silent = 1'b0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < 64; w++) begin
        page[n][w] = {8'(n), 8'(w), 16'hC0DE};
      end
    end
    for (int s = 0; s < 3; s++) begin
      answer_pipe[s] = 4'd0;
    end
  end

  always @(posedge clk_1g) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 3; s++) begin
        answer_pipe[s] = 4'd0;
      end
      cfg_rvalid <= 4'd0;
    end else begin
      cfg_rvalid <= answer_pipe[2] & {!port3_silent, 3'b111};
      for (int n = 0; n < 4; n++) begin
        if (answer_pipe[2][n]) begin
          cfg_rdata[32*n +: 32] <= answer_data[n];
        end
      end
      answer_pipe[2] = answer_pipe[1];
      answer_pipe[1] = answer_pipe[0];
      answer_pipe[0] = cfg_valid;
      for (int n = 0; n < 4; n++) begin
        if (cfg_valid[n]) begin
          if (cfg_write) begin
            page[n][cfg_addr] = cfg_wdata;
          end
          answer_data[n] = cfg_write ? 32'd0 : page[n][cfg_addr];
        end
      end
    end
  end

  // key macro writes
  logic [63:0] rows [6][128];
  int key_writes = 0;

  always @(posedge clk_reg) begin
    for (int k = 0; k < 6; k++) begin
      if (key_wen[k]) begin
        key_writes++;
        if (control[key_waddr][0]) begin
          fail($sformatf("key write to enabled association %0d", key_waddr));
        end
        rows[k][key_waddr] = (rows[k][key_waddr] & ~key_wmask) | (key_wdata & key_wmask);
      end
    end
  end

  // register port protocol
  logic reg_req_q = 1'b0;
  logic reg_ack_q = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_ack && !reg_ack_q && !reg_req_q) begin
      fail("reg_ack raised without a request");
    end
    if (!reg_ack && reg_ack_q && reg_req_q) begin
      fail("reg_ack dropped while reg_req high");
    end
    reg_req_q <= reg_req;
    reg_ack_q <= reg_ack;
  end

  // host
  logic host_abort = 1'b0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err, output logic answered);
    int waited;
    answered = 1'b0;
    err = 1'b0;
    rdata = 32'd0;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && !host_abort && waited < ACK_LIMIT);
    if (reg_ack && !host_abort) begin
      answered = 1'b1;
      rdata = reg_rdata;
      err = reg_err;
    end else if (!host_abort) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack && waited < ACK_LIMIT);
    if (reg_ack) begin
      fail($sformatf("reg_ack stuck for address %h", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic err;
    logic answered;
    access(1'b0, address, 32'd0, rdata, err, answered);
    checks++;
    if (!answered || err || rdata !== value) begin
      fail($sformatf("read %h gave %h err %b, expected %h", address, rdata, err, value));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic refused);
    logic [31:0] rdata;
    logic err;
    logic answered;
    access(1'b1, address, value, rdata, err, answered);
    checks++;
    if (!answered || err !== refused) begin
      fail($sformatf("write %h err %b, expected %b", address, err, refused));
    end
  endtask

  task automatic expect_read_error(input logic [15:0] address);
    logic [31:0] rdata;
    logic err;
    logic answered;
    access(1'b0, address, 32'd0, rdata, err, answered);
    checks++;
    if (!answered || !err) begin
      fail($sformatf("read %h not refused", address));
    end
  endtask

  task automatic drop_pulses(input int runt, input int oversize, input int disabled, input int exhausted);
    int most;
    most = runt;
    most = oversize > most ? oversize : most;
    most = disabled > most ? disabled : most;
    most = exhausted > most ? exhausted : most;
    for (int i = 0; i < most; i++) begin
      @(posedge clk_1g);
      drop_runt <= i < runt;
      drop_oversize <= i < oversize;
      drop_disabled <= i < disabled;
      drop_pn_exhausted <= i < exhausted;
    end
    @(posedge clk_1g);
    drop_runt <= 1'b0;
    drop_oversize <= 1'b0;
    drop_disabled <= 1'b0;
    drop_pn_exhausted <= 1'b0;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!dut.core_ready && waited < 100) begin
      @(posedge clk_reg);
      waited++;
    end
  endtask

  // reset pulses at the minimum length
  task automatic pulse_reg_reset();
    reg_arst_n = 1'b0;
    host_abort = 1'b1;
    #(REG_RESET_PS);
    reg_arst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_arst_n = 1'b0;
    #(CORE_RESET_PS);
    core_arst_n = 1'b1;
  endtask

  // first access after a reset ends, then a normal one
  task automatic access_after_reset(input int association);
    logic [31:0] rdata;
    logic err;
    logic answered;
    host_abort = 1'b0;
    access(1'b0, 16'h3000 + 16'(8 * association), 32'd0, rdata, err, answered);
    checks++;
    if (!answered) begin
      fail("first access after reset not answered");
    end else if (!err && rdata !== pn_memory[association][31:0]) begin
      fail($sformatf("first access after reset read %h, expected %h", rdata, pn_memory[association][31:0]));
    end
    wait_core_ready();
    expect_read(16'h3000 + 16'(8 * association), pn_memory[association][31:0]);
  endtask

  // key write and packet-number write agree with the association state
  task automatic check_ownership(input int association);
    logic [31:0] rdata;
    logic err;
    logic answered;
    logic enabled;
    int writes_before;
    wait_core_ready();
    enabled = control[association][0];
    writes_before = key_writes;
    access(1'b1, 16'h4000 + 16'(64 * association), 32'hFACE_0000, rdata, err, answered);
    checks++;
    if (err !== enabled || (key_writes != writes_before) !== !enabled) begin
      fail($sformatf("key write to association %0d enabled %b err %b", association, enabled, err));
    end
    access(1'b1, 16'h3004 + 16'(8 * association), 32'd0, rdata, err, answered);
    checks++;
    if (err !== enabled) begin
      fail($sformatf("packet-number write to association %0d enabled %b err %b", association, enabled, err));
    end
  endtask

  logic [31:0] rdata;
  logic err;
  logic answered;
  int start_time;
  int transfer_ps;

  initial begin
    #23000;
    reg_arst_n = 1'b1;
    core_arst_n = 1'b1;
    wait_core_ready();

    // reset values
    expect_read(16'h0000, 32'h4D53_0001);
    expect_read(16'h0004, 32'd0);
    expect_read(16'h0008, 32'd0);
    expect_read(16'h000C, 32'd0);
    expect_read(16'h0100, 32'h0001_0000);
    for (int i = 0; i < 4; i++) begin
      expect_read(16'h0110 + 16'(4 * i), 32'd0);
    end
    if (tod_step !== 32'h0001_0000 || reg_irq !== 1'b0) begin
      fail("tod_step or reg_irq after reset");
    end

    // register-domain registers
    expect_write(16'h0004, 32'h1234_5678, 1'b0);
    expect_read(16'h0004, 32'h1234_5678);
    expect_write(16'h0000, 32'h0, 1'b1);
    expect_read(16'h0000, 32'h4D53_0001);
    expect_write(16'h000C, 32'hFFFF_FFFF, 1'b0);
    expect_read(16'h000C, 32'h3);

    // time step
    expect_write(16'h0100, 32'h0001_0400, 1'b0);
    expect_read(16'h0100, 32'h0001_0400);
    checks++;
    if (tod_step !== 32'h0001_0400) begin
      fail("tod_step port");
    end

    // drop counters and interrupt
    drop_pulses(3, 5, 7, 2);
    expect_read(16'h0110, 32'd3);
    expect_read(16'h0114, 32'd5);
    expect_read(16'h0118, 32'd7);
    expect_read(16'h011C, 32'd2);
    expect_write(16'h0110, 32'd0, 1'b1);
    expect_read(16'h0008, 32'h3);
    checks++;
    if (reg_irq !== 1'b1) begin
      fail("reg_irq not raised");
    end
    expect_write(16'h0008, 32'h3, 1'b0);
    expect_read(16'h0008, 32'h0);
    repeat (2) @(posedge clk_reg);
    checks++;
    if (reg_irq !== 1'b0) begin
      fail("reg_irq not cleared");
    end
    drop_pulses(1, 0, 0, 0);
    repeat (10) @(posedge clk_reg);
    expect_read(16'h0008, 32'h1);
    expect_write(16'h000C, 32'h2, 1'b0);
    repeat (2) @(posedge clk_reg);
    checks++;
    if (reg_irq !== 1'b0) begin
      fail("reg_irq with its source masked");
    end
    expect_write(16'h0008, 32'h1, 1'b0);

    // association control
    expect_read(16'h2000 + 16'(4 * 9), 32'd0);
    expect_write(16'h2000 + 16'(4 * 9), 32'h2B, 1'b0);
    expect_read(16'h2000 + 16'(4 * 9), 32'h2B);
    expect_write(16'h2000 + 16'(4 * 9), 32'h2B, 1'b1);
    expect_write(16'h2000 + 16'(4 * 9), 32'h2A, 1'b0);
    expect_read(16'h2000 + 16'(4 * 9), 32'h2A);

    // packet number
    expect_write(16'h3000 + 16'(8 * 9), 32'hDEAD_BEEF, 1'b0);
    expect_write(16'h3004 + 16'(8 * 9), 32'h0000_0001, 1'b0);
    checks++;
    if (pn_memory[9] !== 64'h0000_0001_DEAD_BEEF) begin
      fail("packet number not written");
    end
    expect_read(16'h3000 + 16'(8 * 9), 32'hDEAD_BEEF);
    expect_read(16'h3004 + 16'(8 * 9), 32'h0000_0001);
    expect_write(16'h2000 + 16'(4 * 9), 32'h1, 1'b0);
    expect_write(16'h3000 + 16'(8 * 9), 32'h0, 1'b0);
    expect_write(16'h3004 + 16'(8 * 9), 32'h0, 1'b1);
    expect_read(16'h3004 + 16'(8 * 9), 32'h0000_0001);

    // association key words
    for (int w = 0; w < 12; w++) begin
      expect_write(16'h4000 + 16'(64 * 5 + 4 * w), 32'hA000_0000 + 32'(w), 1'b0);
    end
    checks++;
    if (rows[0][5] !== 64'hA000_0000_A000_0001 || rows[3][5] !== 64'hA000_0006_A000_0007
        || rows[5][5] !== 64'hA000_000A_A000_000B) begin
      fail("key words in the wrong rows");
    end
    expect_read_error(16'h4000 + 16'(64 * 5));
    expect_write(16'h4000 + 16'(64 * 9), 32'h0, 1'b1);
    expect_write(16'h2000 + 16'(4 * 9), 32'h0, 1'b0);
    expect_write(16'h4000 + 16'(64 * 9 + 4 * 11), 32'h55, 1'b0);
    checks++;
    if (rows[5][9][31:0] !== 32'h55) begin
      fail("key word after disable");
    end

    // unmapped addresses
    expect_read_error(16'h0010);
    expect_read_error(16'h0104);
    expect_read_error(16'h0120);
    expect_read_error(16'h2200);
    expect_write(16'h4000 + 16'(4 * 12), 32'h0, 1'b1);
    expect_read_error(16'h6000);
    expect_read_error(16'h8400);
    expect_read_error(16'hFFFC);

    // partition pages
    for (int n = 0; n < 4; n++) begin
      expect_read(16'h8000 + 16'(256 * n + 4 * 2), {8'(n), 8'd2, 16'hC0DE});
      expect_write(16'h8000 + 16'(256 * n + 4 * 3), 32'h100 + 32'(n), 1'b0);
      expect_read(16'h8000 + 16'(256 * n + 4 * 3), 32'h100 + 32'(n));
    end
    port3_silent = 1'b1;
    expect_read_error(16'h8000 + 16'(256 * 3));
    port3_silent = 1'b0;
    expect_read(16'h8000 + 16'(256 * 3 + 4), {8'd3, 8'd1, 16'hC0DE});

    // core domain in reset
    core_arst_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    start_time = $realtime;
    expect_read_error(16'h0100);
    checks++;
    if ($realtime - start_time > 8 * 2 * REG_HALF) begin
      fail("core-domain access in core reset was not refused at once");
    end
    expect_read_error(16'h2000);
    expect_write(16'h4000, 32'h0, 1'b1);
    expect_read(16'h0004, 32'h1234_5678);
    core_arst_n = 1'b1;
    wait_core_ready();
    expect_read(16'h0100, 32'h0001_0000);
    expect_read(16'h0110, 32'd0);

    // length of one bridge transfer
    start_time = $realtime;
    expect_read(16'h3000 + 16'(8 * 20), pn_memory[20][31:0]);
    transfer_ps = $realtime - start_time;
    $display("INFO bridge read takes %0d ps from request to release", transfer_ps);

    // reg_rst_n in each cycle of a transfer, with quick and with slow association commands
    for (int step = 0; step < 2 * (transfer_ps + 200000) / 1000; step++) begin
      int offset;
      slow_commands = step >= (transfer_ps + 200000) / 1000;
      offset = slow_commands ? (2 * step - 2 * ((transfer_ps + 200000) / 1000)) * 1000 : step * 1000;
      expect_write(16'h0004, 32'h5A5A_0000 + 32'(offset % 128), 1'b0);
      fork
        access(1'b1, 16'h2000 + 16'(4 * 3), 32'h1, rdata, err, answered);
        begin
          #(offset);
          pulse_reg_reset();
        end
      join
      reg_req = 1'b0;
      access_after_reset(offset % 128);
      expect_read(16'h0004, 32'd0);
      check_ownership(3);
      expect_write(16'h2000 + 16'(4 * 3), 32'h0, 1'b0);
    end

    slow_commands = 1'b0;

    // core_rst_n in each cycle of a transfer
    for (int offset = 0; offset < transfer_ps + 4000; offset += 1000) begin
      expect_write(16'h0004, 32'h5A5A_0000 + 32'(offset % 128), 1'b0);
      fork
        access(1'b1, 16'h2000 + 16'(4 * 4), 32'h1, rdata, err, answered);
        begin
          #(offset);
          pulse_core_reset();
        end
      join
      if (!answered) begin
        fail("transfer not answered across a core reset");
      end
      access_after_reset(offset % 128);
      expect_read(16'h0004, 32'h5A5A_0000 + 32'(offset % 128));
      check_ownership(4);
      pulse_core_reset();
      access_after_reset(offset % 128);
      expect_write(16'h2000 + 16'(4 * 4), 32'h0, 1'b0);
    end

    // both resets together, at random offsets
    for (int trial = 0; trial < 40; trial++) begin
      int reg_offset;
      int core_offset;
      reg_offset = $urandom_range(0, transfer_ps);
      core_offset = $urandom_range(0, transfer_ps);
      expect_write(16'h0004, 32'h5A5A_0000 + 32'(trial), 1'b0);
      fork
        access(1'b1, 16'h2000 + 16'(4 * 6), 32'h1, rdata, err, answered);
        begin
          #(reg_offset);
          pulse_reg_reset();
        end
        begin
          #(core_offset);
          pulse_core_reset();
        end
      join
      reg_req = 1'b0;
      access_after_reset(trial);
      check_ownership(6);
      expect_write(16'h2000 + 16'(4 * 6), 32'h0, 1'b0);
    end

    repeat (10) @(posedge clk_reg);
    if (errors == 0) begin
      $display("PASS register_unit_tb %0d checks", checks);
    end else begin
      $display("FAIL register_unit_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL register_unit_tb timeout");
    $finish;
  end

endmodule
