// Regression bench of banteng: one run for each of three mended faults of the top, each failing with its fault put
// back (make bench-regress-fails). pn_lo_core_reset: a core reset between the PN_LO and PN_HI writes keeps the staged
// half. cut_by_dropped_first and cut_by_runt: a first beat that closes an open frame without being passed on still
// has the partition discard and count the cut frame once the fabric is idle. reserved_enable: an enable write held
// through a register-domain reset and served again is answered as in its first run.
module banteng_regress_tb;

  import msec_reference_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE = 3.3;
  localparam int ERROR_LIMIT = 20;
  localparam int REGISTER_TIMEOUT = 400;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int IDLE_CYCLES = 10000;
  localparam int READY_TIMEOUT = 4000;

  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] TOD_STEP_ADDRESS = 16'h0100;
  localparam logic [15:0] DROP_RUNT_ADDRESS = 16'h0110;
  localparam logic [15:0] DROP_OVERSIZE_ADDRESS = 16'h0114;
  localparam logic [15:0] DROP_DISABLED_ADDRESS = 16'h0118;
  localparam logic [15:0] DROP_PN_EXHAUSTED_ADDRESS = 16'h011C;

  localparam int SCI_LO_INDEX = 0;
  localparam int SCI_HI_INDEX = 1;
  localparam int DEPART_OFFSET_INDEX = 2;
  localparam int PORT_CTRL_INDEX = 3;
  localparam int TX_FRAMES_INDEX = 8;
  localparam int DISCARDED_INDEX = 11;

  class frame_record;
    byte_queue_t data;
  endclass

  // ports
  logic clk_1g = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_tvalid = 1'b0;
  logic fab_tready;
  logic [127:0] fab_tdata = '0;
  logic [15:0] fab_tkeep = '0;
  logic fab_tlast = 1'b0;
  logic [74:0] fab_tuser = '0;
  logic [3:0] fab_port_ready;
  logic tod_load = 1'b0;
  logic [63:0] tod_value = '0;
  logic clk_reg = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic tx0_clk;
  logic tx0_tvalid;
  logic tx0_tready = 1'b1;
  logic [63:0] tx0_tdata;
  logic [7:0] tx0_tkeep;
  logic tx0_tlast;
  logic tx1_clk;
  logic tx1_tvalid;
  logic tx1_tready = 1'b1;
  logic [63:0] tx1_tdata;
  logic [7:0] tx1_tkeep;
  logic tx1_tlast;
  logic tx2_clk;
  logic tx2_tvalid;
  logic tx2_tready = 1'b1;
  logic [63:0] tx2_tdata;
  logic [7:0] tx2_tkeep;
  logic tx2_tlast;
  logic tx3_clk;
  logic tx3_tvalid;
  logic tx3_tready = 1'b1;
  logic [63:0] tx3_tdata;
  logic [7:0] tx3_tkeep;
  logic tx3_tlast;

  banteng dut (.*);

  logic tx_clock [PORTS];
  logic tx_valid [PORTS];
  logic [63:0] tx_data [PORTS];
  logic [7:0] tx_keep [PORTS];
  logic tx_last [PORTS];

  assign tx_clock[0] = tx0_clk;
  assign tx_clock[1] = tx1_clk;
  assign tx_clock[2] = tx2_clk;
  assign tx_clock[3] = tx3_clk;
  assign tx_valid[0] = tx0_tvalid;
  assign tx_valid[1] = tx1_tvalid;
  assign tx_valid[2] = tx2_tvalid;
  assign tx_valid[3] = tx3_tvalid;
  assign tx_data[0] = tx0_tdata;
  assign tx_data[1] = tx1_tdata;
  assign tx_data[2] = tx2_tdata;
  assign tx_data[3] = tx3_tdata;
  assign tx_keep[0] = tx0_tkeep;
  assign tx_keep[1] = tx1_tkeep;
  assign tx_keep[2] = tx2_tkeep;
  assign tx_keep[3] = tx3_tkeep;
  assign tx_last[0] = tx0_tlast;
  assign tx_last[1] = tx1_tlast;
  assign tx_last[2] = tx2_tlast;
  assign tx_last[3] = tx3_tlast;

  // run state
  string test_name = "";
  real core_period = 1.0;
  int error_count = 0;
  int check_count = 0;

  // frames seen by the MAC model
  byte_queue_t mac_bytes [PORTS];
  bit mac_open [PORTS];
  frame_record received [PORTS][$];

  // reporting
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check_value(logic [31:0] seen, logic [31:0] expected, string what);
    check_count++;
    if (seen !== expected)
      fail($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, expected));
  endfunction

  // register port
  // The host launches and samples 1 ns after each clk_reg edge, so neither meets the edge itself.
  task automatic host_edge();
    @(posedge clk_reg);
    #(1.0);
  endtask

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    int waited = 0;
    read_data = '0;
    error = 1'b1;

    host_edge();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;

    do begin
      host_edge();
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d clk_reg cycles for a request to 0x%04x, reg_we %b", REGISTER_TIMEOUT,
                     address, write));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    error = reg_err;
    reg_req = 1'b0;

    waited = 0;
    do begin
      host_edge();
      waited++;
    end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after reg_req fell, address 0x%04x", address));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    register_access(1'b1, address, data, unused, error);
    check_count++;
    if (error !== expect_error)
      fail($sformatf("write of 0x%08x to 0x%04x answered reg_err=%b, expected reg_err=%b", data, address, error,
                     expect_error));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit error;
    register_access(1'b0, address, '0, data, error);
    check_count++;
    if (error !== 1'b0)
      fail($sformatf("read of 0x%04x answered reg_err=1, expected reg_err=0", address));
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    check_value(value, expected, $sformatf("%s (0x%04x)", name, address));
  endtask

  function automatic logic [15:0] assoc_ctrl_address(int index);
    return 16'h2000 + 16'(4 * index);
  endfunction

  function automatic logic [15:0] pn_lo_address(int index);
    return 16'h3000 + 16'(8 * index);
  endfunction

  function automatic logic [15:0] pn_hi_address(int index);
    return 16'h3004 + 16'(8 * index);
  endfunction

  function automatic logic [15:0] port_address(int port, int index);
    return 16'h8000 + 16'(256 * port) + 16'(4 * index);
  endfunction

  // A point 1.45 ns after a clk_reg edge lies between clk_1g edges as well, so no reset edge meets a clock edge.
  task automatic wait_reset_point();
    @(posedge clk_reg);
    #(1.45);
  endtask

  // An access may meet the core while it still leaves reset, so wait until the bridge answers without reg_err.
  task automatic wait_core_accessible();
    logic [31:0] value;
    bit error = 1'b1;
    for (int attempt = 0; attempt < 20 && error; attempt++)
      register_access(1'b0, TOD_STEP_ADDRESS, '0, value, error);
    if (error)
      fail("the core domain still answers reg_err long after its reset ended");
  endtask

  // fab_port_ready is low from edge 3 after core_rst_n falls until edge 37 after it rises
  task automatic wait_core_reset_seen();
    int waited = 0;
    while (fab_port_ready !== 4'h0 && waited < READY_TIMEOUT) begin
      @(posedge clk_1g);
      waited++;
    end
    if (fab_port_ready !== 4'h0)
      fail($sformatf("fab_port_ready is %b %0d cycles after a core reset, expected 0000", fab_port_ready, waited));
  endtask

  task automatic wait_ports_ready(logic [3:0] ports);
    int waited = 0;
    while ((fab_port_ready & ports) !== ports && waited < READY_TIMEOUT) begin
      @(posedge clk_1g);
      waited++;
    end
    if ((fab_port_ready & ports) !== ports)
      fail($sformatf("fab_port_ready is %b after %0d cycles, expected %b set", fab_port_ready, READY_TIMEOUT, ports));
  endtask

  // bring-up
  task automatic power_on();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0);
    wait_reset_point();
    reg_rst_n = 1'b1;
    #(2.0);
    core_rst_n = 1'b1;
    repeat (8)
      @(posedge clk_reg);
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    wait_core_accessible();
  endtask

  task automatic load_time(logic [63:0] value);
    @(posedge clk_1g);
    tod_load <= 1'b1;
    tod_value <= value;
    @(posedge clk_1g);
    tod_load <= 1'b0;
    repeat (3)
      @(posedge clk_1g);
  endtask

  task automatic bring_up();
    power_on();
    load_time(64'h0000_5000_0000_0000);
    for (int port = 0; port < PORTS; port++) begin
      write_register(port_address(port, SCI_LO_INDEX), $urandom());
      write_register(port_address(port, SCI_HI_INDEX), $urandom());
      write_register(port_address(port, DEPART_OFFSET_INDEX), $urandom_range(32'h00FF_FFFF));
      write_register(port_address(port, PORT_CTRL_INDEX), 32'h1);
    end
    wait_ports_ready(4'hF);
  endtask

  // fabric
  // Inputs change at falling clk_1g edges, so fab_tready sampled there is the value that the next rising edge sees.
  task automatic fabric_beat(input logic [127:0] data, input logic [15:0] keep, input logic last,
                             input logic [74:0] user, output real taken);
    bit ready;
    @(negedge clk_1g);
    fab_tvalid = 1'b1;
    fab_tdata = data;
    fab_tkeep = keep;
    fab_tlast = last;
    fab_tuser = user;
    forever begin
      ready = fab_tready === 1'b1;
      @(posedge clk_1g);
      if (ready)
        break;
      @(negedge clk_1g);
    end
    taken = $realtime;
  endtask

  // nothing offered at the next `edges` rising edges
  task automatic fabric_idle(int edges);
    repeat (edges) begin
      @(negedge clk_1g);
      fab_tvalid = 1'b0;
      fab_tlast = 1'b0;
      fab_tuser = '0;
      fab_tkeep = '0;
    end
  endtask

  function automatic logic [74:0] first_user(int port, bit protect, int index);
    return {1'b1, protect, 2'(port), 7'(index), {$urandom(), $urandom()}};
  endfunction

  function automatic logic [74:0] next_user();
    return {1'b0, 10'($urandom()), $urandom(), $urandom()};
  endfunction

  function automatic byte_queue_t random_frame(int length);
    byte_queue_t frame;
    for (int i = 0; i < length; i++)
      frame.push_back(8'($urandom()));
    if (length > 0)
      frame[0][0] = 1'b0;
    if (length >= 14) begin
      frame[12] = 8'h08;
      frame[13] = 8'h00;
    end
    return frame;
  endfunction

  // one unprotected frame with tlast, first beat taken at first_taken
  task automatic send_frame(byte_queue_t frame, int port, output real first_taken);
    int beats = (frame.size() + 15) / 16;
    logic [127:0] data;
    logic [15:0] keep;
    real taken;
    for (int beat = 0; beat < beats; beat++) begin
      data = '0;
      keep = '0;
      for (int i = 0; i < 16 && 16 * beat + i < frame.size(); i++) begin
        data[8 * i +: 8] = frame[16 * beat + i];
        keep[i] = 1'b1;
      end
      fabric_beat(data, keep, beat == beats - 1, beat == 0 ? first_user(port, 1'b0, 0) : next_user(), taken);
      if (beat == 0)
        first_taken = taken;
    end
  endtask

  // full beats of a frame to port 0 that is left open, first beat taken at first_taken
  task automatic open_frame(int beats, output real first_taken, output real last_taken);
    real taken;
    for (int beat = 0; beat < beats; beat++) begin
      fabric_beat({$urandom(), $urandom(), $urandom(), $urandom()}, 16'hFFFF, 1'b0,
                  beat == 0 ? first_user(0, 1'b0, 0) : next_user(), taken);
      if (beat == 0)
        first_taken = taken;
    end
    last_taken = taken;
  endtask

  function automatic int cycles_between(real first, real second);
    return $rtoi((second - first) / core_period + 0.5);
  endfunction

  function automatic bit same_bytes(byte_queue_t seen, byte_queue_t expected);
    if (seen.size() != expected.size())
      return 0;
    foreach (seen[i])
      if (seen[i] !== expected[i])
        return 0;
    return 1;
  endfunction

  function automatic void clear_received();
    for (int port = 0; port < PORTS; port++)
      received[port].delete();
  endfunction

  // counters
  typedef struct {
    logic [31:0] runt;
    logic [31:0] oversize;
    logic [31:0] disabled;
    logic [31:0] exhausted;
    logic [31:0] tx_frames [PORTS];
    logic [31:0] discarded [PORTS];
  } counters_t;

  task automatic read_counters(output counters_t counters);
    read_register(DROP_RUNT_ADDRESS, counters.runt);
    read_register(DROP_OVERSIZE_ADDRESS, counters.oversize);
    read_register(DROP_DISABLED_ADDRESS, counters.disabled);
    read_register(DROP_PN_EXHAUSTED_ADDRESS, counters.exhausted);
    for (int port = 0; port < PORTS; port++) begin
      read_register(port_address(port, TX_FRAMES_INDEX), counters.tx_frames[port]);
      read_register(port_address(port, DISCARDED_INDEX), counters.discarded[port]);
    end
  endtask

  // counts are compared from the start of the run, so a frame counted late shows in the case that left it
  function automatic void compare_count(logic [31:0] seen, logic [31:0] expected, logic [31:0] start, string what);
    check_count++;
    if (seen !== expected)
      fail($sformatf("%s is %0d (+%0d in the run), expected %0d (+%0d)", what, seen, seen - start, expected,
                     expected - start));
  endfunction

  function automatic void compare_counters(counters_t seen, counters_t expected, counters_t start, string label);
    compare_count(seen.oversize, expected.oversize, start.oversize, $sformatf("%s: DROP_OVERSIZE", label));
    compare_count(seen.runt, expected.runt, start.runt, $sformatf("%s: DROP_RUNT", label));
    compare_count(seen.disabled, expected.disabled, start.disabled, $sformatf("%s: DROP_DISABLED", label));
    compare_count(seen.exhausted, expected.exhausted, start.exhausted, $sformatf("%s: DROP_PN_EXHAUSTED", label));
    for (int port = 0; port < PORTS; port++) begin
      compare_count(seen.discarded[port], expected.discarded[port], start.discarded[port],
                    $sformatf("%s: DISCARDED of port %0d", label, port));
      compare_count(seen.tx_frames[port], expected.tx_frames[port], start.tx_frames[port],
                    $sformatf("%s: TX_FRAMES of port %0d", label, port));
    end
  endfunction

  // runs

  // Banteng-MSEC interface, section "A reset of one domain": a core reset keeps the PN_LO staging register
  task automatic run_pn_lo_core_reset();
    logic [31:0] value;

    bring_up();
    check_register(assoc_ctrl_address(5), 32'h0, "ASSOC_CTRL[5] after bring-up");

    // core reset between PN_LO and PN_HI
    write_register(pn_lo_address(5), 32'hB17C_167B);
    wait_reset_point();
    core_rst_n = 1'b0;
    #(2.5);
    core_rst_n = 1'b1;
    wait_core_reset_seen();
    wait_ports_ready(4'hF);
    check_register(assoc_ctrl_address(5), 32'h0, "ASSOC_CTRL[5] after the core reset");
    write_register(pn_hi_address(5), 32'h0000_1234);
    check_register(pn_hi_address(5), 32'h0000_1234, "PN_HI[5] after a core reset between PN_LO and PN_HI");
    check_register(pn_lo_address(5), 32'hB17C_167B, "PN_LO[5] after a core reset between PN_LO and PN_HI");

    // register-domain reset between PN_LO and PN_HI
    write_register(pn_lo_address(5), 32'h5A5A_0F0F);
    wait_reset_point();
    reg_rst_n = 1'b0;
    #(20.0);
    reg_rst_n = 1'b1;
    repeat (6)
      @(posedge clk_reg);
    check_register(assoc_ctrl_address(5), 32'h0, "ASSOC_CTRL[5] after the register-domain reset");
    write_register(pn_hi_address(5), 32'h0000_4321);
    check_register(pn_hi_address(5), 32'h0000_4321, "PN_HI[5] after a register-domain reset between PN_LO and PN_HI");
    check_register(pn_lo_address(5), 32'h5A5A_0F0F, "PN_LO[5] after a register-domain reset between PN_LO and PN_HI");
  endtask

  // Banteng-MSEC interface, section "Fabric transfer rules": a first beat that closes an open frame and is itself dropped
  task automatic run_cut_by_dropped_first();
    counters_t start;
    counters_t previous;
    counters_t expected;
    counters_t seen;
    byte_queue_t frame;
    real open_taken;
    real open_last;
    real next_taken;
    int gap;
    string label;

    bring_up();
    read_counters(start);
    previous = start;
    expected = start;

    for (int delay = 1; delay <= 14; delay++) begin
      wait_ports_ready(4'hF);
      clear_received();
      frame = random_frame(60);

      open_frame(1, open_taken, open_last);
      fabric_idle(delay - 1);
      send_frame(frame, 1, next_taken);
      fabric_idle(1);
      gap = cycles_between(open_taken, next_taken);
      repeat (IDLE_CYCLES)
        @(posedge clk_1g);

      label = $sformatf("first beat to port 1 taken %0d cycles after an open frame's first beat to port 0", gap);
      expected.oversize++;
      expected.discarded[0]++;
      if (received[1].size() > 1 || received[0].size() != 0 || received[2].size() != 0 || received[3].size() != 0)
        fail($sformatf("%s: %0d %0d %0d %0d frames sent on ports 0 to 3, expected at most one on port 1", label,
                       received[0].size(), received[1].size(), received[2].size(), received[3].size()));
      if (received[1].size() != 0) begin
        expected.tx_frames[1]++;
        if (!same_bytes(received[1][0].data, frame))
          fail($sformatf("%s: port 1 sent %0d bytes that differ from the 60-byte frame", label,
                         received[1][0].data.size()));
      end
      read_counters(seen);
      $display("%s: DROP_OVERSIZE +%0d, DISCARDED of port 0 +%0d, port 1 frame %s", label,
               seen.oversize - previous.oversize, seen.discarded[0] - previous.discarded[0],
               received[1].size() != 0 ? "sent" : "dropped");
      compare_counters(seen, expected, start, label);
      previous = seen;
    end
  endtask

  // Banteng-MSEC interface, section "Fabric transfer rules": a runt first beat that closes an open frame
  task automatic run_cut_by_runt();
    int open_beats [8] = '{1, 2, 4, 3, 1, 2, 4, 1};
    int runt_bytes [8] = '{1, 13, 7, 9, 13, 5, 1, 10};
    int runt_port [8] = '{0, 1, 2, 3, 1, 0, 3, 2};
    int idle_cycles [8] = '{0, 0, 5, 14, 30, 60, 1, 60};
    int lengths [PORTS] = '{64, 90, 61, 150};
    counters_t start;
    counters_t previous;
    counters_t expected;
    counters_t seen;
    byte_queue_t frames [PORTS];
    real open_taken;
    real open_last;
    real runt_taken;
    int waited;
    bit all_sent;
    string label;

    bring_up();
    read_counters(start);
    previous = start;
    expected = start;

    foreach (open_beats[i]) begin
      wait_ports_ready(4'hF);
      clear_received();

      open_frame(open_beats[i], open_taken, open_last);
      fabric_idle(idle_cycles[i]);
      fabric_beat({$urandom(), $urandom(), $urandom(), $urandom()}, 16'((1 << runt_bytes[i]) - 1), 1'b1,
                  first_user(runt_port[i], 1'b0, 0), runt_taken);
      fabric_idle(1);
      repeat (IDLE_CYCLES)
        @(posedge clk_1g);

      label = $sformatf("%0d-byte runt to port %0d taken %0d cycles after the last of %0d open beats to port 0",
                        runt_bytes[i], runt_port[i], cycles_between(open_last, runt_taken), open_beats[i]);
      expected.oversize++;
      expected.runt++;
      expected.discarded[0]++;
      for (int port = 0; port < PORTS; port++)
        if (received[port].size() != 0)
          fail($sformatf("%s: port %0d sent %0d frames, expected none", label, port, received[port].size()));
      read_counters(seen);
      $display("%s: DROP_OVERSIZE +%0d, DROP_RUNT +%0d, DISCARDED of port 0 +%0d", label,
               seen.oversize - previous.oversize, seen.runt - previous.runt, seen.discarded[0] - previous.discarded[0]);
      compare_counters(seen, expected, start, label);
      previous = seen;
    end

    // ordinary frames afterwards
    clear_received();
    for (int port = 0; port < PORTS; port++) begin
      frames[port] = random_frame(lengths[port]);
      wait_ports_ready(4'(1 << port));
      send_frame(frames[port], port, open_taken);
    end
    fabric_idle(1);
    all_sent = 0;
    for (waited = 0; waited < IDLE_CYCLES && !all_sent; waited++) begin
      @(posedge clk_1g);
      all_sent = 1;
      for (int port = 0; port < PORTS; port++)
        if (received[port].size() == 0)
          all_sent = 0;
    end
    repeat (200)
      @(posedge clk_1g);
    for (int port = 0; port < PORTS; port++) begin
      check_count++;
      if (received[port].size() != 1)
        fail($sformatf("after the cut frames, port %0d sent %0d frames for one ordinary %0d-byte frame", port,
                       received[port].size(), lengths[port]));
      else if (!same_bytes(received[port][0].data, frames[port]))
        fail($sformatf("after the cut frames, port %0d sent %0d bytes that differ from its %0d-byte frame", port,
                       received[port][0].data.size(), lengths[port]));
      expected.tx_frames[port]++;
    end
    read_counters(seen);
    $display("after ordinary frames to every port: DROP_OVERSIZE +%0d, DROP_RUNT +%0d, DISCARDED of port 0 +%0d",
             seen.oversize - start.oversize, seen.runt - start.runt, seen.discarded[0] - start.discarded[0]);
    compare_counters(seen, expected, start, "after ordinary frames to every port");
  endtask

  // Banteng-MSEC interface, section "Concurrent requests": an enable write held through a register-domain reset is served again
  task automatic run_reserved_enable();
    real fall_cycles [9] = '{1.3, 2.05, 2.5, 3.05, 3.8, 4.5, 5.05, 5.7, 6.7};
    logic [15:0] address = assoc_ctrl_address(9);
    logic [31:0] value;
    real request_time;
    real answer_time;
    real fall_ns;
    bit answered;
    bit error;
    int waited;
    string label;

    bring_up();
    check_register(address, 32'h0, "ASSOC_CTRL[9] after bring-up");

    foreach (fall_cycles[i]) begin
      label = $sformatf("enable write held through reg_rst_n falling %0.2f clk_reg cycles after the request",
                        fall_cycles[i]);

      @(posedge clk_reg);
      request_time = $realtime;
      fall_ns = fall_cycles[i] * REG_PERIOD;
      fork
        begin
          #(fall_ns);
          reg_rst_n = 1'b0;
          #(2.0 * REG_PERIOD);
          reg_rst_n = 1'b1;
        end
      join_none
      #(1.0);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = address;
      reg_wdata = 32'h73;

      // the host keeps its request until it sees reg_ack
      answered = 0;
      error = 1'b0;
      waited = 0;
      while (!answered && waited < REGISTER_TIMEOUT) begin
        host_edge();
        waited++;
        if (reg_ack === 1'b1) begin
          answered = 1;
          error = reg_err;
          answer_time = $realtime;
        end
      end
      reg_req = 1'b0;
      if (!answered) begin
        fail($sformatf("%s: no reg_ack within %0d clk_reg cycles", label, REGISTER_TIMEOUT));
        continue;
      end
      waited = 0;
      do begin
        host_edge();
        waited++;
      end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
      while ($realtime < request_time + (fall_cycles[i] + 8.0) * REG_PERIOD)
        @(posedge clk_reg);

      read_register(address, value);
      $display("%s: answered %0.0f ns after the request with reg_err=%b, ASSOC_CTRL[9] 0x%08x", label,
               answer_time - request_time, error, value);
      check_count++;
      if (error !== 1'b0)
        fail($sformatf("%s: answered with reg_err=1, expected reg_err=0 (ASSOC_CTRL[9] reads 0x%08x)", label,
                       value));
      check_value(value, 32'h73, $sformatf("%s: ASSOC_CTRL[9]", label));

      // a write with other fields is still refused while enabled
      write_register(address, 32'h75, 1'b1);
      check_register(address, 32'h73, $sformatf("%s: ASSOC_CTRL[9] after a refused write of 0x75", label));

      write_register(address, 32'h0);
      check_register(address, 32'h0, $sformatf("%s: ASSOC_CTRL[9] after the disable", label));
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      clk_1g = ~clk_1g;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

  // MAC model, tx_tready always high
  // Outputs change at rising tx_clk edges, so they are sampled at the falling edge before the edge that takes them.
  for (genvar port = 0; port < PORTS; port++) begin : mac
    always @(negedge tx_clock[port]) begin
      frame_record record;
      if (tx_valid[port] === 1'b1) begin
        mac_open[port] = 1;
        for (int i = 0; i < 8; i++)
          if (tx_keep[port][i])
            mac_bytes[port].push_back(tx_data[port][8 * i +: 8]);
        if (tx_last[port] === 1'b1) begin
          record = new;
          record.data = mac_bytes[port];
          received[port].push_back(record);
          mac_bytes[port].delete();
          mac_open[port] = 0;
        end
      end else if (mac_open[port]) begin
        fail($sformatf("tx%0d_tvalid fell inside a frame after %0d bytes", port, mac_bytes[port].size()));
        mac_bytes[port].delete();
        mac_open[port] = 0;
      end
    end
  end

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "pn_lo_core_reset";
    void'($urandom(1));
    $display("run %s", test_name);
    for (int port = 0; port < PORTS; port++)
      mac_open[port] = 0;

    case (test_name)
      "pn_lo_core_reset": run_pn_lo_core_reset();
      "cut_by_dropped_first": run_cut_by_dropped_first();
      "cut_by_runt": run_cut_by_runt();
      "reserved_enable": run_reserved_enable();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s: %0d checks, %0d failed", test_name, check_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, error_count, check_count);
    $finish;
  end

endmodule
