interface bench_inputs;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fab_tvalid = 1'b0;
  logic [127:0] fab_tdata = '0;
  logic [15:0] fab_tkeep = '0;
  logic fab_tlast = 1'b0;
  logic [74:0] fab_tuser = '0;
  logic tod_load = 1'b0;
  logic [63:0] tod_value = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
endinterface

module banteng_tb;

  import msec_reference_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CORE_RESET_CYCLES = 2;
  parameter int REG_RESET_CYCLES = 2;

  localparam int PORTS = 4;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE = 3.3;
  localparam int ERROR_LIMIT = 20;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int HISTORY_DEPTH = 2048;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real MIN_BLOCK_GBPS = 12.8;
  localparam int START_LINES = 9;

  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;
  localparam logic [31:0] STEP_RESET = 32'h0001_0000;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h000C;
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
  localparam int SYNC_CORRECTED_INDEX = 9;
  localparam int SYNC_TAGGED_INDEX = 10;
  localparam int DISCARDED_INDEX = 11;

  localparam int MAC_ALWAYS_READY = 0;
  localparam int MAC_HOLD_AFTER_LAST = 1;
  localparam int MAC_LINE_10G = 2;
  localparam int MAC_LOW_AFTER_LAST = 3;

  localparam int TRANSFER_KEY = 0;
  localparam int TRANSFER_READ = 1;
  localparam int TRANSFER_WRITE = 2;
  localparam int SWEEP_ASSOCIATION = 20;
  localparam int TRAFFIC_ASSOCIATION = 21;
  localparam int CONTROL_ASSOCIATION = 22;

  class frame_item;
    byte_queue_t data;
    int port;
    int association_index;
    bit protect;
    bit wait_port_ready = 1;
    bit first_flag = 1;
    bit drop_last = 0;
    bit may_drop = 0;
    int accept_epoch = 0;
    logic [63:0] ingress_timestamp = '0;
    association_t association = '0;
    logic [63:0] pn = '0;
    logic [63:0] sci = '0;
    bit one_step = 1;
    logic [31:0] depart_offset = '0;
    logic [31:0] step = '0;
    real last_beat_time = 0.0;
    real first_take_time = 0.0;
  endclass

  // ports
  logic clk_1g = 1'b0;
  logic core_rst_n;
  logic fab_tvalid;
  logic fab_tready;
  logic [127:0] fab_tdata;
  logic [15:0] fab_tkeep;
  logic fab_tlast;
  logic [74:0] fab_tuser;
  logic [3:0] fab_port_ready;
  logic tod_load;
  logic [63:0] tod_value;
  logic clk_reg = 1'b0;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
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
  logic tx0_tready;
  logic [63:0] tx0_tdata;
  logic [7:0] tx0_tkeep;
  logic tx0_tlast;
  logic tx1_clk;
  logic tx1_tvalid;
  logic tx1_tready;
  logic [63:0] tx1_tdata;
  logic [7:0] tx1_tkeep;
  logic tx1_tlast;
  logic tx2_clk;
  logic tx2_tvalid;
  logic tx2_tready;
  logic [63:0] tx2_tdata;
  logic [7:0] tx2_tkeep;
  logic tx2_tlast;
  logic tx3_clk;
  logic tx3_tvalid;
  logic tx3_tready;
  logic [63:0] tx3_tdata;
  logic [7:0] tx3_tkeep;
  logic tx3_tlast;

  bench_inputs inputs ();

  assign core_rst_n = inputs.core_rst_n;
  assign reg_rst_n = inputs.reg_rst_n;
  assign fab_tvalid = inputs.fab_tvalid;
  assign fab_tdata = inputs.fab_tdata;
  assign fab_tkeep = inputs.fab_tkeep;
  assign fab_tlast = inputs.fab_tlast;
  assign fab_tuser = inputs.fab_tuser;
  assign tod_load = inputs.tod_load;
  assign tod_value = inputs.tod_value;
  assign reg_req = inputs.reg_req;
  assign reg_we = inputs.reg_we;
  assign reg_addr = inputs.reg_addr;
  assign reg_wdata = inputs.reg_wdata;

  banteng dut (.*);

  logic tx_clock [PORTS];
  logic tx_valid [PORTS];
  logic tx_ready [PORTS];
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

  assign tx0_tready = tx_ready[0];
  assign tx1_tready = tx_ready[1];
  assign tx2_tready = tx_ready[2];
  assign tx3_tready = tx_ready[3];

  // run state
  string test_name = "";
  real core_period = 1.0;
  int error_count = 0;
  bit checks_on = 0;

  // configuration
  association_t associations [128];
  bit association_enabled [128];
  logic [63:0] next_pn [128];
  logic [63:0] delivered_pn [128];
  bit pn_delivered [128];
  logic [63:0] port_sci [PORTS];
  logic [31:0] port_depart_offset [PORTS];
  bit port_one_step [PORTS];
  logic [31:0] tod_step = STEP_RESET;

  // expected results
  frame_item expected [PORTS][$];
  int expected_tx_frames [PORTS];
  int expected_sync_corrected [PORTS];
  int expected_sync_tagged [PORTS];
  int expected_discarded [PORTS];
  int expected_runt = 0;
  int expected_cut = 0;
  int expected_drop_disabled = 0;
  int expected_drop_exhausted = 0;
  int received_frames [PORTS];

  int stamp_count = 0;
  int stamp_min = 0;
  int stamp_max = 0;

  bit measuring = 0;
  int window_frames [PORTS];
  int window_blocks [PORTS];
  real window_first_end [PORTS];
  real window_last_end [PORTS];

  // reset tracking
  real core_reset_fall = 0.0;
  real core_reset_rise = 0.0;
  real reg_reset_fall = 0.0;
  real reg_reset_rise = 0.0;
  int core_reset_epoch = 0;
  bit flush_pending = 0;
  bit tod_known = 0;
  real last_request_time = 0.0;
  real last_ack_time = 0.0;

  // register answers as the port shows them
  int answer_count = 0;
  bit answer_error = 0;
  logic [31:0] answer_data = '0;
  real answer_time = 0.0;
  bit answer_ack_previous = 0;
  bit host_withdraws = 0;

  // time of day
  logic tod_load_seen = 1'b0;
  logic [63:0] tod_value_seen = '0;
  logic [63:0] tod_model = '0;

  real history_time [HISTORY_DEPTH];
  logic [63:0] history_value [HISTORY_DEPTH];
  bit history_known [HISTORY_DEPTH];
  int history_head = 0;

  // fabric
  frame_item fabric_queue [$];
  bit fabric_busy = 0;
  int fabric_beat = -1;

  // mac
  int mac_mode = MAC_ALWAYS_READY;
  bit mac_open [PORTS];
  byte_queue_t mac_bytes [PORTS];
  real mac_times [PORTS][$];
  int mac_edge_index [PORTS];
  int mac_last_edge [PORTS];
  int mac_ready_edge [PORTS];
  bit mac_previous_ready [PORTS];
  bit mac_previous_last [PORTS];
  int mac_hold [PORTS];
  int mac_delay [PORTS];
  real mac_line_free [PORTS];

  // Module tasks are inlined at every call by Verilator, so the procedures live in a class to keep the build small.
  class procedures;

    static virtual bench_inputs drive;

    // reporting
    static function string now_text();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    static function void fail(string message);
      error_count++;
      if (error_count <= ERROR_LIMIT)
        $display("ERROR at %s: %s", now_text(), message);
      if (error_count == ERROR_LIMIT) begin
        $display("error limit reached");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function string bytes_text(byte_queue_t data, int first, int count);
      string text = "";
      for (int i = first; i < first + count && i < data.size(); i++)
        text = {text, $sformatf("%02x", data[i])};
      return text;
    endfunction

    static function void clear_core_expectations();
      for (int port = 0; port < PORTS; port++) begin
        expected_tx_frames[port] = 0;
        expected_sync_corrected[port] = 0;
        expected_sync_tagged[port] = 0;
        expected_discarded[port] = 0;
        port_sci[port] = '0;
        port_depart_offset[port] = '0;
        port_one_step[port] = 1'b1;
      end
      expected_runt = 0;
      expected_cut = 0;
      expected_drop_disabled = 0;
      expected_drop_exhausted = 0;
      foreach (association_enabled[i])
        association_enabled[i] = 1'b0;
      tod_step = STEP_RESET;
    endfunction

    static function int edges_between(real event_time, real edge_time, real period);
      return $rtoi($ceil((edge_time - event_time) / period - 0.0001));
    endfunction

    static function int edges_since(real event_time, real period);
      return edges_between(event_time, $realtime, period);
    endfunction

    // Windows count clk_1g or clk_reg edges from the last fall and the last rise of a reset pin.
    static function bit core_reset_window(int first_after_fall, int last_after_rise);
      if (edges_since(core_reset_fall, core_period) < first_after_fall)
        return 0;
      return !core_rst_n || edges_since(core_reset_rise, core_period) <= last_after_rise;
    endfunction

    static function bit reg_reset_window(int first_after_fall, int last_after_rise);
      if (edges_since(reg_reset_fall, REG_PERIOD) < first_after_fall)
        return 0;
      return !reg_rst_n || edges_since(reg_reset_rise, REG_PERIOD) <= last_after_rise;
    endfunction

    static function bit history_at(real edge_time, output logic [63:0] value);
      value = '0;
      for (int age = 0; age < HISTORY_DEPTH; age++) begin
        int slot = (history_head - age + HISTORY_DEPTH) % HISTORY_DEPTH;
        if (history_time[slot] < edge_time - 0.01)
          return 0;
        if (history_time[slot] < edge_time + 0.01) begin
          value = history_value[slot];
          return history_known[slot];
        end
      end
      return 0;
    endfunction

    static function bit history_find(logic [63:0] value, real latest, output real edge_time);
      edge_time = 0.0;
      for (int age = 0; age < HISTORY_DEPTH; age++) begin
        int slot = (history_head - age + HISTORY_DEPTH) % HISTORY_DEPTH;
        if (history_time[slot] < 0.0)
          return 0;
        if (history_time[slot] <= latest + 0.01 && history_known[slot] && history_value[slot] == value) begin
          edge_time = history_time[slot];
          return 1;
        end
      end
      return 0;
    endfunction

    static task load_time(logic [63:0] value);
      @(posedge clk_1g);
      drive.tod_load <= 1'b1;
      drive.tod_value <= value;
      @(posedge clk_1g);
      drive.tod_load <= 1'b0;
      drive.tod_value <= {$urandom(), $urandom()};
      repeat (3)
        @(posedge clk_1g);
    endtask

    // register port
    static task register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit aborted);
      int waited = 0;
      read_data = '0;
      error = 1'b0;
      aborted = 1'b0;

      @(posedge clk_reg);
      last_request_time = $realtime;
      drive.reg_req <= 1'b1;
      drive.reg_we <= write;
      drive.reg_addr <= address;
      drive.reg_wdata <= data;

      do begin
        @(posedge clk_reg);
        waited++;
        if (!reg_rst_n) begin
          aborted = 1'b1;
          drive.reg_req <= 1'b0;
          return;
        end
      end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for a request to 0x%04x, reg_we %b", REGISTER_TIMEOUT,
                       address, write));
        drive.reg_req <= 1'b0;
        error = 1'b1;
        return;
      end
      read_data = reg_rdata;
      error = reg_err;
      last_ack_time = $realtime;
      drive.reg_req <= 1'b0;

      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b0 && reg_rst_n && waited < REGISTER_TIMEOUT);
      if (reg_ack !== 1'b0 && reg_rst_n)
        fail($sformatf("reg_ack stays high after reg_req fell, address 0x%04x", address));
    endtask

    static task write_register(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
      logic [31:0] unused;
      bit error;
      bit aborted;
      register_access(1'b1, address, data, unused, error, aborted);
      if (error !== expect_error)
        fail($sformatf("write of 0x%08x to 0x%04x answered reg_err=%b, expected %b", data, address, error,
                       expect_error));
    endtask

    static task read_register(logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
      bit error;
      bit aborted;
      register_access(1'b0, address, '0, data, error, aborted);
      if (error !== expect_error)
        fail($sformatf("read of 0x%04x answered reg_err=%b, expected %b", address, error, expect_error));
    endtask

    static task check_register(logic [15:0] address, logic [31:0] expected_value, string name);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected_value)
        fail($sformatf("%s (0x%04x) reads 0x%08x, expected 0x%08x", name, address, value, expected_value));
    endtask

    static function logic [15:0] assoc_ctrl_address(int index);
      return 16'h2000 + 16'(4 * index);
    endfunction

    static function logic [15:0] pn_lo_address(int index);
      return 16'h3000 + 16'(8 * index);
    endfunction

    static function logic [15:0] pn_hi_address(int index);
      return 16'h3004 + 16'(8 * index);
    endfunction

    static function logic [15:0] key_address(int index, int word);
      return 16'h4000 + 16'(64 * index) + 16'(4 * word);
    endfunction

    static function logic [15:0] port_address(int port, int index);
      return 16'h8000 + 16'(256 * port) + 16'(4 * index);
    endfunction

    static function logic [31:0] key_word(association_t association, int word);
      if (word < 4)
        return association.key[127 - 32 * word -: 32];
      if (word < 8)
        return association.hash_subkey[127 - 32 * (word - 4) -: 32];
      if (word < 11)
        return association.salt[95 - 32 * (word - 8) -: 32];
      return association.ssci;
    endfunction

    static function association_t with_key_word(association_t association, int word, logic [31:0] value);
      association_t result = association;
      if (word < 4)
        result.key[127 - 32 * word -: 32] = value;
      else if (word < 8)
        result.hash_subkey[127 - 32 * (word - 4) -: 32] = value;
      else if (word < 11)
        result.salt[95 - 32 * (word - 8) -: 32] = value;
      else
        result.ssci = value;
      return result;
    endfunction

    static function logic [31:0] control_value(association_t association, bit enable);
      return {25'h0, association.an, association.scb, association.es, association.sc, association.xpn, enable};
    endfunction

    static function association_t random_association(bit xpn, bit sc);
      association_t association;
      association.key = {$urandom(), $urandom(), $urandom(), $urandom()};
      association.hash_subkey = aes_encrypt(association.key, '0);
      association.salt = {$urandom(), $urandom(), $urandom()};
      association.ssci = $urandom();
      association.xpn = xpn;
      association.sc = sc;
      association.es = 1'($urandom_range(1));
      association.scb = 1'($urandom_range(1));
      association.an = 2'($urandom_range(3));
      return association;
    endfunction

    static task write_pn(int index, logic [63:0] pn, bit expect_error = 0);
      write_register(pn_lo_address(index), pn[31:0]);
      write_register(pn_hi_address(index), pn[63:32], expect_error);
      if (!expect_error)
        next_pn[index] = pn;
    endtask

    static task set_enable(int index, bit enable);
      write_register(assoc_ctrl_address(index), control_value(associations[index], enable));
      association_enabled[index] = enable;
    endtask

    static task configure_association(int index, association_t association, logic [63:0] pn);
      if (association_enabled[index])
        set_enable(index, 1'b0);
      associations[index] = association;
      for (int word = 0; word < 12; word++)
        write_register(key_address(index, word), key_word(association, word));
      write_pn(index, pn);
      set_enable(index, 1'b1);
    endtask

    static task configure_port(int port, logic [63:0] sci, logic [31:0] depart_offset, bit one_step);
      write_register(port_address(port, SCI_LO_INDEX), sci[31:0]);
      write_register(port_address(port, SCI_HI_INDEX), sci[63:32]);
      write_register(port_address(port, DEPART_OFFSET_INDEX), depart_offset);
      write_register(port_address(port, PORT_CTRL_INDEX), {31'h0, one_step});
      port_sci[port] = sci;
      port_depart_offset[port] = depart_offset;
      port_one_step[port] = one_step;
    endtask

    static task configure_time(logic [31:0] step, logic [63:0] start);
      if (step != tod_step) begin
        tod_known = 0;
        write_register(TOD_STEP_ADDRESS, step);
        tod_step = step;
      end
      load_time(start);
    endtask

    // An access may meet the core while it still leaves reset, so wait until the bridge answers without reg_err.
    static task wait_core_accessible();
      logic [31:0] value;
      bit error = 1'b1;
      bit aborted;
      for (int attempt = 0; attempt < 20 && error; attempt++)
        register_access(1'b0, TOD_STEP_ADDRESS, '0, value, error, aborted);
      if (error)
        fail("the core domain still answers reg_err long after its reset ended");
    endtask

    static task check_counters();
      check_register(DROP_RUNT_ADDRESS, 32'(expected_runt), "DROP_RUNT");
      check_register(DROP_OVERSIZE_ADDRESS, 32'(expected_cut), "DROP_OVERSIZE");
      check_register(DROP_DISABLED_ADDRESS, 32'(expected_drop_disabled), "DROP_DISABLED");
      check_register(DROP_PN_EXHAUSTED_ADDRESS, 32'(expected_drop_exhausted), "DROP_PN_EXHAUSTED");
      for (int port = 0; port < PORTS; port++) begin
        check_register(port_address(port, TX_FRAMES_INDEX), 32'(expected_tx_frames[port]),
                       $sformatf("TX_FRAMES of port %0d", port));
        check_register(port_address(port, SYNC_CORRECTED_INDEX), 32'(expected_sync_corrected[port]),
                       $sformatf("SYNC_CORRECTED of port %0d", port));
        check_register(port_address(port, SYNC_TAGGED_INDEX), 32'(expected_sync_tagged[port]),
                       $sformatf("SYNC_TAGGED of port %0d", port));
        check_register(port_address(port, DISCARDED_INDEX), 32'(expected_discarded[port]),
                       $sformatf("DISCARDED of port %0d", port));
      end
    endtask

    // frames
    static function byte_queue_t random_frame(int length);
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

    static function byte_queue_t ptp_frame(int length, bit vlan_tagged, logic [3:0] message_type, bit two_step);
      byte_queue_t frame = random_frame(length);
      int offset = vlan_tagged ? 4 : 0;
      if (vlan_tagged) begin
        frame[12] = 8'h81;
        frame[13] = 8'h00;
      end
      frame[12 + offset] = 8'h88;
      frame[13 + offset] = 8'hF7;
      frame[14 + offset] = {4'($urandom_range(15)), message_type};
      frame[15 + offset] = 8'h02;
      frame[16 + offset] = 8'h00;
      frame[17 + offset] = 8'd44;
      frame[20 + offset][1] = two_step;
      return frame;
    endfunction

    static function byte_queue_t sync_frame(int length);
      return ptp_frame(length, 0, 4'h0, 0);
    endfunction

    static function logic [63:0] recent_timestamp();
      return tod_model - 64'($urandom_range(3000, 200)) * {32'h0, tod_step};
    endfunction

    static function frame_item queue_frame(int port, int index, bit protect, byte_queue_t data, bit wait_ready = 1);
      frame_item item = new;
      item.data = data;
      item.port = port;
      item.association_index = index;
      item.protect = protect;
      item.wait_port_ready = wait_ready;
      item.ingress_timestamp = recent_timestamp();
      fabric_queue.push_back(item);
      return item;
    endfunction

    // The packet number is taken when the first beat is accepted, because that is where the lookup happens.
    static function void frame_accepted(frame_item item);
      int length = item.data.size();
      int index = item.association_index;
      bit takes_pn;

      if (!item.first_flag || !core_rst_n || (core_reset_epoch > 0 && edges_since(core_reset_fall, core_period) <= 3))
        return;
      item.accept_epoch = core_reset_epoch;
      item.step = tod_step;

      if (item.may_drop) begin
        item.association = associations[index];
        item.sci = port_sci[item.port];
        item.one_step = port_one_step[item.port];
        item.depart_offset = port_depart_offset[item.port];
        expected[item.port].push_back(item);
        return;
      end

      takes_pn = item.protect && association_enabled[index] && !pn_exhausted(index);
      if (item.protect && length >= MIN_FRAME_LENGTH) begin
        if (!association_enabled[index]) begin
          expected_drop_disabled++;
          return;
        end
        if (!takes_pn) begin
          expected_drop_exhausted++;
          return;
        end
      end

      if (length < MIN_FRAME_LENGTH) begin
        expected_runt++;
        return;
      end

      if (takes_pn) begin
        item.pn = next_pn[index];
        item.association = associations[index];
        next_pn[index] = next_pn[index] + 64'h1;
      end

      if (item.drop_last || length > MAX_FRAME_LENGTH) begin
        expected_cut++;
        expected_discarded[item.port]++;
        return;
      end

      item.sci = port_sci[item.port];
      item.one_step = port_one_step[item.port];
      item.depart_offset = port_depart_offset[item.port];
      expected[item.port].push_back(item);
    endfunction

    static task drive_frame(frame_item item);
      int length = item.data.size();
      int beats = (length + 15) / 16;
      logic [127:0] data;
      logic [15:0] keep;

      if (beats == 0)
        beats = 1;

      for (int beat = 0; beat < beats; beat++) begin
        data = '0;
        keep = '0;
        for (int i = 0; i < 16; i++) begin
          if (16 * beat + i < length) begin
            data[8 * i +: 8] = item.data[16 * beat + i];
            keep[i] = 1'b1;
          end
        end
        drive.fab_tvalid <= 1'b1;
        drive.fab_tdata <= data;
        drive.fab_tkeep <= keep;
        drive.fab_tlast <= beat == beats - 1 && !item.drop_last;
        if (beat == 0 && item.first_flag)
          drive.fab_tuser <= {1'b1, item.protect, 2'(item.port), 7'(item.association_index), item.ingress_timestamp};
        else
          drive.fab_tuser <= {1'b0, 10'($urandom()), $urandom(), $urandom()};
        fabric_beat = beat;
        do
          @(posedge clk_1g);
        while (fab_tready !== 1'b1);
        if (beat == 0)
          frame_accepted(item);
      end
      item.last_beat_time = $realtime;
      fabric_beat = -1;
    endtask

    // The first frame that may go now: a frame that waits for fab_port_ready lets later frames of other ports pass,
    // and a frame that does not wait is never passed.
    static function int next_frame();
      bit [PORTS-1:0] blocked = '0;
      foreach (fabric_queue[i]) begin
        if (!fabric_queue[i].wait_port_ready)
          return i == 0 ? 0 : -1;
        if (!blocked[fabric_queue[i].port] && fab_port_ready[fabric_queue[i].port] === 1'b1)
          return i;
        blocked[fabric_queue[i].port] = 1'b1;
      end
      return -1;
    endfunction

    static task fabric_driver();
      int index;
      frame_item item;
      forever begin
        index = next_frame();
        if (index < 0) begin
          drive.fab_tvalid <= 1'b0;
          drive.fab_tlast <= 1'b0;
          fabric_busy = fabric_queue.size() != 0;
          @(posedge clk_1g);
          continue;
        end
        fabric_busy = 1;
        item = fabric_queue[index];
        fabric_queue.delete(index);
        drive_frame(item);
      end
    endtask

    static function bit pn_exhausted(int index);
      if (associations[index].xpn)
        return next_pn[index] == XPN_LAST_PN;
      return next_pn[index] >= GCM_LAST_PN;
    endfunction

    // A frame already in a transmit path may still be sent up to edge 15 after core_rst_n falls.
    static function bit in_reset_cut_window();
      return core_reset_epoch > 0 && edges_since(core_reset_fall, core_period) <= 16;
    endfunction

    static function void flush_cut_frames();
      frame_item kept [$];
      for (int port = 0; port < PORTS; port++) begin
        kept.delete();
        foreach (expected[port][i])
          if (expected[port][i].accept_epoch == core_reset_epoch)
            kept.push_back(expected[port][i]);
        expected[port] = kept;
      end
      flush_pending = 0;
    endfunction

    static function bit traffic_outstanding();
      if (fabric_queue.size() != 0 || fabric_busy)
        return 1;
      for (int port = 0; port < PORTS; port++)
        foreach (expected[port][i])
          if (!expected[port][i].may_drop)
            return 1;
      return 0;
    endfunction

    // A frame that may meet an enable or disable of its association is dropped once nothing arrives for it.
    static task settle_may_drop();
      bit pending = 0;
      for (int port = 0; port < PORTS; port++)
        if (expected[port].size() != 0)
          pending = 1;
      if (!pending)
        return;
      #(3000.0);
      for (int port = 0; port < PORTS; port++) begin
        while (expected[port].size() != 0 && expected[port][0].may_drop) begin
          void'(expected[port].pop_front());
          expected_drop_disabled++;
        end
        if (expected[port].size() != 0)
          fail($sformatf("port %0d: %0d frames not received", port, expected[port].size()));
      end
    endtask

    static task wait_drained(real limit_ns = 40000.0);
      real start = $realtime;
      while (traffic_outstanding() && $realtime - start < limit_ns)
        #(20.0);
      if (traffic_outstanding()) begin
        string text = "";
        for (int port = 0; port < PORTS; port++)
          text = {text, $sformatf(" port %0d: %0d", port, expected[port].size())};
        fail($sformatf("traffic not drained after %0.0f ns: %0d frames not sent,%s frames not received", limit_ns,
                       fabric_queue.size(), text));
      end
      settle_may_drop();
      repeat (20)
        @(posedge clk_1g);
    endtask

    // scoreboard
    static function void record_stamp(int port, int latency);
      if (stamp_count == 0 || latency < stamp_min)
        stamp_min = latency;
      if (stamp_count == 0 || latency > stamp_max)
        stamp_max = latency;
      stamp_count++;
    endfunction

    static function void measure_stamp(int port, frame_item item, byte_queue_t received, real take_time, int beat);
      byte_queue_t plain;
      logic [63:0] sample;
      real edge_time;
      int latency;

      if (item.protect)
        void'(unprotect_frame(received, item.association, item.sci, item.pn, plain));
      else
        plain = received;
      if (plain.size() < 30)
        return;
      sample = sample_from_field(correction_field(plain), correction_field(item.data), item.step, item.depart_offset,
                                 item.ingress_timestamp, beat);
      if (!history_find(sample, take_time, edge_time)) begin
        fail($sformatf("port %0d: a Sync's correctionField gives time 0x%016x, not held in the last %0d cycles",
                       port, sample, HISTORY_DEPTH));
        return;
      end
      latency = $rtoi((take_time - edge_time) / core_period + 0.5);
      record_stamp(port, latency);
      if (latency != STAMP_LATENCY)
        fail($sformatf("port %0d: stamp latency %0d cycles, the counter value in the correctionField is from %0.3f ns",
                       port, latency, edge_time));
    endfunction

    static function string frame_description(frame_item item);
      string suite = "unprotected";
      string tag = "";
      if (item.protect)
        suite = item.association.xpn ? "XPN" : "GCM";
      if (item.protect && item.association.sc)
        tag = " with SCI";
      return $sformatf("%0d-byte %s frame%s, association %0d, PN 0x%0x", item.data.size(), suite, tag,
                       item.association_index, item.pn);
    endfunction

    static function void check_frame(int port, frame_item item, byte_queue_t received, real beat_times[$]);
      byte_queue_t expected_bytes;
      logic [63:0] sample = '0;
      bit corrected = item.one_step && is_one_step_sync(item.data);
      bit counted = item.accept_epoch == core_reset_epoch;
      int beat = correction_beat(item.protect, item.association.sc);
      int first_difference = -1;

      if (beat_times.size() != 0)
        item.first_take_time = beat_times[0];

      if (corrected && beat_times.size() > beat) begin
        if (!history_at(beat_times[beat] - STAMP_LATENCY * core_period, sample))
          fail($sformatf("port %0d: time of day unknown at the stamp of a Sync, the bench cannot check it", port));
        measure_stamp(port, item, received, beat_times[beat], beat);
      end
      if (counted) begin
        expected_tx_frames[port]++;
        if (corrected)
          expected_sync_corrected[port]++;
        if (item.one_step && is_tagged_one_step_sync(item.data))
          expected_sync_tagged[port]++;
      end
      if (item.protect) begin
        delivered_pn[item.association_index] = item.pn;
        pn_delivered[item.association_index] = 1;
      end

      expected_bytes = egress_frame(item.data, item.protect, item.association, item.sci, item.pn, item.one_step, sample,
                                    item.step, item.depart_offset, item.ingress_timestamp);
      if (received.size() != expected_bytes.size()) begin
        fail($sformatf("port %0d: %0d bytes received for the %s, expected %0d", port, received.size(),
                       frame_description(item), expected_bytes.size()));
        return;
      end
      foreach (received[i])
        if (received[i] !== expected_bytes[i] && first_difference < 0)
          first_difference = i;
      if (first_difference >= 0)
        fail($sformatf("port %0d: %s differs from byte %0d: got %s expected %s", port, frame_description(item),
                       first_difference, bytes_text(received, first_difference, 8),
                       bytes_text(expected_bytes, first_difference, 8)));

      if (measuring && item.protect) begin
        if (window_frames[port] == 0)
          window_first_end[port] = beat_times[beat_times.size() - 1];
        else
          window_blocks[port] += (item.data.size() - 12 + 15) / 16 + 1;
        window_last_end[port] = beat_times[beat_times.size() - 1];
        window_frames[port]++;
      end
    endfunction

    static function void frame_received(int port, byte_queue_t received, real beat_times[$]);
      frame_item item;
      received_frames[port]++;
      if (expected[port].size() == 0) begin
        fail($sformatf("port %0d sent a frame of %0d bytes that was not expected", port, received.size()));
        return;
      end
      while (expected[port].size() > 1 && expected[port][0].may_drop &&
             received[0:11] != expected[port][0].data[0:11]) begin
        void'(expected[port].pop_front());
        expected_drop_disabled++;
      end
      item = expected[port].pop_front();
      if (item.may_drop) begin
        item.pn = next_pn[item.association_index];
        next_pn[item.association_index] = next_pn[item.association_index] + 64'h1;
      end
      check_frame(port, item, received, beat_times);
    endfunction

    static function void mac_abort(int port);
      mac_open[port] = 0;
      mac_bytes[port].delete();
      mac_times[port].delete();
    endfunction

    static function bit mac_edge(int port);
      bit valid = tx_valid[port] === 1'b1;
      bit ready = tx_ready[port];
      bit took_last = 0;
      bit next_ready = ready;
      logic [7:0] keep = tx_keep[port];

      mac_edge_index[port]++;
      if (!checks_on) begin
        mac_abort(port);
        return 1'b1;
      end

      if (mac_previous_ready[port] && !mac_previous_last[port] && !ready)
        fail($sformatf("MAC rule: tx%0d_tready fell without a tx_tlast", port));

      if (valid && !mac_open[port] &&
          (mac_ready_edge[port] <= mac_last_edge[port] || mac_ready_edge[port] > mac_edge_index[port] - 2))
        fail($sformatf("port %0d offered a first beat without registering tx_tready high while idle two edges before",
                       port));
      if (valid && !mac_open[port] && mac_last_edge[port] >= 0 && mac_edge_index[port] - mac_last_edge[port] < 3)
        fail($sformatf("port %0d offered a first beat %0d tx_clk cycles after a tx_tlast beat", port,
                       mac_edge_index[port] - mac_last_edge[port] - 1));
      if (mac_open[port] && !valid) begin
        if (!in_reset_cut_window())
          fail($sformatf("tx%0d_tvalid fell inside a frame after %0d beats", port, mac_times[port].size()));
        mac_abort(port);
      end

      if (valid && ready) begin
        if (!mac_open[port]) begin
          mac_open[port] = 1;
          mac_bytes[port].delete();
          mac_times[port].delete();
          if (mac_mode == MAC_LINE_10G && mac_line_free[port] < $realtime)
            mac_line_free[port] = $realtime;
        end
        mac_times[port].push_back($realtime);
        if (keep == 8'h00 || (keep & (keep + 8'h01)) != 8'h00 || (!tx_last[port] && keep != 8'hFF))
          fail($sformatf("tx%0d_tkeep is %08b on beat %0d", port, keep, mac_times[port].size() - 1));
        for (int i = 0; i < 8; i++)
          if (keep[i])
            mac_bytes[port].push_back(tx_data[port][8 * i +: 8]);
        if (tx_last[port] === 1'b1) begin
          took_last = 1;
          mac_open[port] = 0;
          if (mac_mode == MAC_LINE_10G)
            mac_line_free[port] += (mac_bytes[port].size() + 24) * 0.8;
          frame_received(port, mac_bytes[port], mac_times[port]);
        end
      end

      if (took_last)
        mac_last_edge[port] = mac_edge_index[port];
      else if (ready && !valid && mac_ready_edge[port] <= mac_last_edge[port])
        mac_ready_edge[port] = mac_edge_index[port];

      if (took_last) begin
        case (mac_mode)
          MAC_HOLD_AFTER_LAST: begin
            mac_hold[port] = mac_delay[port];
            mac_delay[port] = (mac_delay[port] + 1) % 4;
            next_ready = mac_hold[port] == 0;
          end
          MAC_LINE_10G, MAC_LOW_AFTER_LAST:
            next_ready = 1'b0;
          default:
            next_ready = 1'b1;
        endcase
      end else if (!ready) begin
        if (mac_mode == MAC_LINE_10G)
          next_ready = $realtime + 4.0 * core_period >= mac_line_free[port];
        else if (mac_hold[port] > 1)
          mac_hold[port]--;
        else
          next_ready = 1'b1;
      end

      mac_previous_ready[port] = ready;
      mac_previous_last[port] = took_last;
      return next_ready;
    endfunction

    // resets
    // Nothing here waits on a reset pin, because Verilator then misses that pin's next edge in the design.
    static function void set_core_reset(bit released);
      if (released) begin
        core_reset_rise = $realtime;
      end else begin
        core_reset_fall = $realtime;
        core_reset_epoch++;
        flush_pending = 1;
        tod_known = 0;
        clear_core_expectations();
      end
      drive.core_rst_n = released;
    endfunction

    // A host reset together with the register domain drops reg_req at once.
    static function void set_reg_reset(bit released);
      if (released) begin
        reg_reset_rise = $realtime;
      end else begin
        reg_reset_fall = $realtime;
        if (host_withdraws)
          drive.reg_req = 1'b0;
      end
      drive.reg_rst_n = released;
    endfunction

    static task assert_resets(bit core, bit register_domain, real core_length, real reg_length);
      fork
        if (core) begin
          set_core_reset(1'b0);
          #(core_length);
          set_core_reset(1'b1);
        end
        if (register_domain) begin
          set_reg_reset(1'b0);
          #(reg_length);
          set_reg_reset(1'b1);
        end
      join
    endtask

    static task pulse_minimum(bit core, bit register_domain);
      assert_resets(core, register_domain, CORE_RESET_CYCLES * core_period, REG_RESET_CYCLES * REG_PERIOD);
    endtask

    // A point 1.45 ns after a clk_reg edge lies between clk_1g edges as well, so no reset edge meets a clock edge.
    static task wait_reset_point();
      @(posedge clk_reg);
      #(1.45);
    endtask

    static task power_on();
      set_core_reset(1'b0);
      set_reg_reset(1'b0);
      #(100.0);
      wait_reset_point();
      set_reg_reset(1'b1);
      #(2.0);
      set_core_reset(1'b1);
      checks_on = 1;
      repeat (8)
        @(posedge clk_reg);
      check_register(ID_ADDRESS, ID_VALUE, "ID");
      wait_core_accessible();
    endtask

    static task finish_run();
      wait_drained();
      if (stamp_count > 0) begin
        $display("FIGURE stamp_cycles %0d", stamp_max);
        $display("%0d stamps measured, %0d to %0d cycles", stamp_count, stamp_min, stamp_max);
        if (stamp_min != stamp_max)
          fail($sformatf("stamp latency differs between Sync frames: %0d to %0d cycles", stamp_min, stamp_max));
      end
      for (int port = 0; port < PORTS; port++)
        if (mac_open[port])
          fail($sformatf("port %0d left a frame open at the end of the run", port));
      $display("run %s: %0d frames received (%0d %0d %0d %0d), %0d errors", test_name,
               received_frames[0] + received_frames[1] + received_frames[2] + received_frames[3], received_frames[0],
               received_frames[1], received_frames[2], received_frames[3], error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // runs
    static task standard_ports();
      for (int port = 0; port < PORTS; port++)
        configure_port(port, {$urandom(), $urandom()}, $urandom_range(32'h00FF_FFFF), 1'b1);
    endtask

    static task run_workload();
      int frames_per_port = 9;
      real slowest = 0.0;
      real rate;
      int slowest_port = 0;
      real window_start = 0.0;
      real window_end = 0.0;

      configure_time(STEP_RESET, 64'h0000_1000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), 64'h1);
      configure_association(1, random_association(1, 0), 64'h0000_0001_FFFF_FFF0);

      measuring = 1;
      for (int frame = 0; frame < frames_per_port; frame++)
        for (int port = 0; port < PORTS; port++)
          void'(queue_frame(port, (frame + port) % 2, 1, random_frame(MAX_FRAME_LENGTH)));
      wait_drained();
      measuring = 0;

      for (int port = 0; port < PORTS; port++) begin
        if (port == 0 || window_first_end[port] > window_start)
          window_start = window_first_end[port];
        if (port == 0 || window_last_end[port] < window_end)
          window_end = window_last_end[port];
      end
      $display("FIGURE power_window_start_ns %0.0f", window_start);
      $display("FIGURE power_window_end_ns %0.0f", window_end);

      for (int port = 0; port < PORTS; port++) begin
        if (window_frames[port] != frames_per_port || window_last_end[port] <= window_first_end[port]) begin
          fail($sformatf("port %0d: %0d frames in the throughput window", port, window_frames[port]));
          continue;
        end
        rate = window_blocks[port] * 128.0 / (window_last_end[port] - window_first_end[port]);
        $display("port %0d: %0d blocks in %0.1f ns, %0.3f Gb/s", port, window_blocks[port],
                 window_last_end[port] - window_first_end[port], rate);
        if (port == 0 || rate < slowest) begin
          slowest = rate;
          slowest_port = port;
        end
      end
      $display("FIGURE block_gbps %0.3f", slowest);
      $display("slowest port %0d", slowest_port);
      // The figure is printed to three decimals and judged at that precision.
      if (slowest < MIN_BLOCK_GBPS - 0.0005)
        fail($sformatf("block_gbps %0.3f on port %0d, below %0.1f Gb/s", slowest, slowest_port, MIN_BLOCK_GBPS));
      check_counters();
    endtask

    static task run_mixed();
      int lengths [$];
      int index;
      bit protect;

      configure_time(STEP_RESET, 64'h0000_2000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), 64'h1);
      configure_association(1, random_association(0, 0), 64'h1000);
      configure_association(2, random_association(1, 1), 64'h0000_0000_FFFF_FFF8);
      configure_association(3, random_association(1, 0), 64'h0000_0123_0000_0001);
      mac_mode = MAC_HOLD_AFTER_LAST;

      for (int length = MIN_FRAME_LENGTH; length < MIN_FRAME_LENGTH + 40; length++)
        lengths.push_back(length);
      for (int residue = 0; residue < 16; residue++)
        lengths.push_back(16 * $urandom_range(90, 4) + residue);
      lengths.push_back(MAX_FRAME_LENGTH);
      lengths.push_back(MAX_FRAME_LENGTH - 1);
      lengths.push_back(1517);

      foreach (lengths[i]) begin
        index = $urandom_range(3);
        protect = $urandom_range(3) != 0;
        void'(queue_frame(i % PORTS, index, protect, random_frame(lengths[i]), i % 3 != 0));
      end
      for (int i = 0; i < 8; i++)
        void'(queue_frame(i % PORTS, i % 4, 1, sync_frame(58 + 9 * i), 1));

      for (int round = 0; round < 3; round++)
        for (int port = 0; port < PORTS; port++)
          for (int repeat_count = 0; repeat_count < 2; repeat_count++)
            void'(queue_frame(port, (port + round) % 4, port != 3 || round != 1, random_frame(1518), 1));
      wait_drained();

      for (int port = 0; port < PORTS; port++)
        for (int i = 0; i < 3; i++)
          void'(queue_frame(port, port, 1, random_frame(1518), 0));
      wait_drained();
      check_counters();

      check_start_behind_write();
      check_counters();
    endtask

    static function int start_cycles(frame_item item);
      return $rtoi((item.first_take_time - item.last_beat_time) / core_period + 0.5);
    endfunction

    // a long frame written behind a short one may slow the nine lines that the short frame needs to start (five header
    // lines and eight beats) to the specified one line every 4 cycles, which moves the start by one tx_clk period more
    static task check_start_behind_write();
      frame_item alone;
      frame_item ahead;
      int alone_cycles;
      int ahead_cycles;

      for (int port = 0; port < PORTS; port++) begin
        alone = queue_frame(port, 0, 0, random_frame(64), 0);
        wait_drained();
        ahead = queue_frame(port, 0, 0, random_frame(64), 0);
        void'(queue_frame(port, 0, 0, random_frame(MAX_FRAME_LENGTH), 0));
        wait_drained();

        alone_cycles = start_cycles(alone);
        ahead_cycles = start_cycles(ahead);
        $display("port %0d: a 64-byte frame starts %0d cycles after its last fabric beat, %0d before a long frame",
                 port, alone_cycles, ahead_cycles);
        if (ahead_cycles > alone_cycles + 2 * START_LINES + 4)
          fail($sformatf("port %0d: a frame waited %0d cycles to start behind the write of the next frame, %0d alone",
                         port, ahead_cycles, alone_cycles));
      end
    endtask

    static task run_sync();
      byte_queue_t frame;
      int lengths [5] = '{58, 59, 64, 86, 120};

      configure_time(32'h0000_CCCD, 64'hFFFF_FFFF_FFF0_0000);
      for (int port = 0; port < PORTS; port++)
        configure_port(port, {$urandom(), $urandom()}, 32'h0003_0000 + 32'(port) * 32'h0001_1234, port != 3);
      configure_association(0, random_association(0, 1), 64'h10);
      configure_association(1, random_association(0, 0), 64'h20);
      configure_association(2, random_association(1, 1), 64'h0000_0000_FFFF_FFFE);
      configure_association(3, random_association(1, 0), 64'h0000_7777_0000_0000);
      mac_mode = MAC_HOLD_AFTER_LAST;

      for (int round = 0; round < 2; round++) begin
        for (int port = 0; port < PORTS; port++) begin
          for (int format = 0; format < 5; format++) begin
            frame = sync_frame(lengths[(format + round + port) % 5]);
            frame = with_correction_field(frame, {$urandom(), $urandom()} >> (round * 16));
            void'(queue_frame(port, format % 4, format != 4, frame, round == 0));
          end
          if (port != 3) begin
            void'(queue_frame(port, port, 0, ptp_frame(70, 1, 4'h0, 0)));
            void'(queue_frame(port, port, 1, ptp_frame(66, 1, 4'h0, 0)));
          end
          void'(queue_frame(port, 1, 1, ptp_frame(60, 0, 4'h0, 1)));
          void'(queue_frame(port, 2, 0, ptp_frame(60, 0, 4'h1, 0)));
          void'(queue_frame(port, 3, 1, ptp_frame(64, 0, 4'h8, 0)));
        end
      end

      for (int port = 0; port < PORTS; port++)
        for (int i = 0; i < 6; i++)
          void'(queue_frame(port, i % 4, i % 3 != 2, sync_frame(58), 0));
      wait_drained();
      check_counters();

      // largest time step
      configure_time(32'hFFFF_FFFF, 64'h0000_0000_8000_0000);
      for (int port = 0; port < PORTS; port++)
        for (int format = 0; format < 5; format++)
          void'(queue_frame(port, format % 4, format != 4, sync_frame(lengths[(format + port) % 5]), 0));
      wait_drained();
      check_counters();
    endtask

    static task run_registers();
      logic [31:0] value;
      association_t association;
      logic [15:0] unmapped [$];
      int unused_indices [6] = '{4, 7, 12, 13, 40, 63};

      check_register(ID_ADDRESS, ID_VALUE, "ID");
      check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH after reset");
      for (int pattern = 0; pattern < 3; pattern++) begin
        value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'hA5A5_5A5A : 32'h0000_0000;
        write_register(SCRATCH_ADDRESS, value);
        check_register(SCRATCH_ADDRESS, value, "SCRATCH");
      end
      check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after reset");
      check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after reset");
      write_register(IRQ_ENABLE_ADDRESS, 32'h3);
      check_register(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE");

      check_register(TOD_STEP_ADDRESS, STEP_RESET, "TOD_STEP after reset");
      write_register(TOD_STEP_ADDRESS, 32'h0001_8000);
      check_register(TOD_STEP_ADDRESS, 32'h0001_8000, "TOD_STEP");
      tod_step = 32'h0001_8000;
      tod_known = 0;
      check_register(DROP_RUNT_ADDRESS, 32'h0, "DROP_RUNT after reset");
      check_register(DROP_OVERSIZE_ADDRESS, 32'h0, "DROP_OVERSIZE after reset");
      check_register(DROP_DISABLED_ADDRESS, 32'h0, "DROP_DISABLED after reset");
      check_register(DROP_PN_EXHAUSTED_ADDRESS, 32'h0, "DROP_PN_EXHAUSTED after reset");
      write_register(ID_ADDRESS, 32'h0, 1'b1);
      for (logic [15:0] address = DROP_RUNT_ADDRESS; address <= DROP_PN_EXHAUSTED_ADDRESS; address += 16'h4)
        write_register(address, 32'h5, 1'b1);
      check_register(ID_ADDRESS, ID_VALUE, "ID after a refused write");
      check_register(DROP_RUNT_ADDRESS, 32'h0, "DROP_RUNT after a refused write");

      unmapped = '{16'h0010, 16'h00FC, 16'h0104, 16'h0120, 16'h1000, 16'h2200, 16'h3400, 16'h4030, 16'h403C,
                   16'h5FFC, 16'h6000, 16'h8400, 16'hFFFC};
      foreach (unmapped[i]) begin
        read_register(unmapped[i], value, 1'b1);
        write_register(unmapped[i], 32'h1234_5678, 1'b1);
      end

      for (int port = 0; port < PORTS; port++) begin
        check_register(port_address(port, SCI_LO_INDEX), 32'h0, "SCI_LO after reset");
        check_register(port_address(port, SCI_HI_INDEX), 32'h0, "SCI_HI after reset");
        check_register(port_address(port, DEPART_OFFSET_INDEX), 32'h0, "DEPART_OFFSET after reset");
        check_register(port_address(port, PORT_CTRL_INDEX), 32'h1, "PORT_CTRL after reset");
        for (int index = TX_FRAMES_INDEX; index <= DISCARDED_INDEX; index++)
          check_register(port_address(port, index), 32'h0,
                         $sformatf("counter %0d of port %0d after reset", index, port));
        configure_port(port, {32'h5C10_0000 + 32'(port), 32'hA000_0001 ^ 32'(port << 8)}, 32'h0000_4321 << port,
                       port[0]);
        check_register(port_address(port, SCI_LO_INDEX), port_sci[port][31:0], "SCI_LO");
        check_register(port_address(port, SCI_HI_INDEX), port_sci[port][63:32], "SCI_HI");
        check_register(port_address(port, DEPART_OFFSET_INDEX), port_depart_offset[port], "DEPART_OFFSET");
        check_register(port_address(port, PORT_CTRL_INDEX), {31'h0, port_one_step[port]}, "PORT_CTRL");
        write_register(port_address(port, TX_FRAMES_INDEX), 32'h0000_0077);
      write_register(port_address(port, DISCARDED_INDEX), 32'h0000_0077);
      check_register(port_address(port, TX_FRAMES_INDEX), 32'h0, "TX_FRAMES after a write");
      foreach (unused_indices[i]) begin
          write_register(port_address(port, unused_indices[i]), 32'hFFFF_FFFF);
          check_register(port_address(port, unused_indices[i]), 32'h0,
                         $sformatf("unused index %0d of port %0d", unused_indices[i], port));
        end
      end

      for (int index = 0; index < 128; index += 127) begin
        check_register(assoc_ctrl_address(index), 32'h0, "ASSOC_CTRL after reset");
        association = random_association(index[0], 1);
        associations[index] = association;
        write_register(assoc_ctrl_address(index), control_value(association, 1'b0));
        check_register(assoc_ctrl_address(index), control_value(association, 1'b0), "ASSOC_CTRL disabled");
        write_pn(index, 64'h89AB_CDEF_0123_4567 + 64'(index));
        check_register(pn_lo_address(index), next_pn[index][31:0], "PN_LO");
        check_register(pn_hi_address(index), next_pn[index][63:32], "PN_HI");
        for (int word = 0; word < 12; word++) begin
          write_register(key_address(index, word), key_word(association, word));
          read_register(key_address(index, word), value, 1'b1);
        end
        set_enable(index, 1'b1);
        check_register(assoc_ctrl_address(index), control_value(association, 1'b1), "ASSOC_CTRL enabled");

        write_register(assoc_ctrl_address(index), control_value(association, 1'b1) ^ 32'h4, 1'b1);
        write_register(key_address(index, 0), 32'hDEAD_BEEF, 1'b1);
        write_register(key_address(index, 11), 32'hDEAD_BEEF, 1'b1);
        write_register(pn_lo_address(index), 32'h0000_0005);
        write_register(pn_hi_address(index), 32'h0000_0000, 1'b1);
        check_register(pn_lo_address(index), next_pn[index][31:0], "PN_LO after a refused write");
        check_register(pn_hi_address(index), next_pn[index][63:32], "PN_HI after a refused write");
        check_register(assoc_ctrl_address(index), control_value(association, 1'b1), "ASSOC_CTRL after a refused write");

        association.an = association.an + 2'd1;
        write_register(assoc_ctrl_address(index), control_value(association, 1'b0));
        association_enabled[index] = 0;
        associations[index] = association;
        check_register(assoc_ctrl_address(index), control_value(association, 1'b0), "ASSOC_CTRL after disable");
        write_register(key_address(index, 3), 32'h0BAD_CAFE);
        associations[index] = with_key_word(associations[index], 3, 32'h0BAD_CAFE);
        write_pn(index, 64'h0000_0000_0000_0100);
        set_enable(index, 1'b1);
      end

      configure_time(32'h0001_8000, 64'h0000_3000_0000_0000);
      void'(queue_frame(0, 0, 1, random_frame(80)));
      void'(queue_frame(1, 127, 1, sync_frame(60)));
      wait_drained();
      check_register(pn_lo_address(0), 32'h0000_0101, "PN_LO after one frame");
      check_register(pn_hi_address(127), 32'h0000_0000, "PN_HI after one frame");
      if (reg_irq !== 1'b0)
        fail("reg_irq is high with no event");

      void'(queue_frame(2, 0, 0, random_frame(9)));
      wait_drained();
      repeat (10)
        @(posedge clk_reg);
      check_register(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after a runt");
      if (reg_irq !== 1'b1)
        fail("reg_irq is low with IRQ_STATUS[0] set and enabled");
      write_register(IRQ_ENABLE_ADDRESS, 32'h2);
      repeat (3)
        @(posedge clk_reg);
      if (reg_irq !== 1'b0)
        fail("reg_irq is high with its cause masked");
      write_register(IRQ_STATUS_ADDRESS, 32'h1);
      check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clearing");

      set_enable(127, 1'b0);
      void'(queue_frame(3, 127, 1, random_frame(100)));
      wait_drained();
      repeat (10)
        @(posedge clk_reg);
      read_register(IRQ_STATUS_ADDRESS, value);
      if (value[0] !== 1'b1)
        fail("IRQ_STATUS[0] not set after a frame dropped for a disabled association");
      write_register(IRQ_STATUS_ADDRESS, 32'h3);

      write_register(assoc_ctrl_address(0), control_value(associations[0], 1'b0));
      association_enabled[0] = 0;
      write_pn(0, GCM_LAST_PN);
      set_enable(0, 1'b1);
      void'(queue_frame(0, 0, 1, random_frame(100)));
      wait_drained();
      repeat (10)
        @(posedge clk_reg);
      read_register(IRQ_STATUS_ADDRESS, value);
      if (value[1] !== 1'b1)
        fail("IRQ_STATUS[1] not set after a frame dropped for an exhausted packet number");
      if (reg_irq !== 1'b1)
        fail("reg_irq is low with IRQ_STATUS[1] set and enabled");
      write_register(IRQ_STATUS_ADDRESS, 32'h3);
      check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clearing both");
      if (reg_irq !== 1'b0)
        fail("reg_irq stays high after IRQ_STATUS was cleared");
      check_counters();

      // requests against own lookups
      association = random_association(0, 1);
      associations[9] = association;
      for (int word = 0; word < 12; word++)
        write_register(key_address(9, word), key_word(association, word));
      write_pn(9, 64'h0000_0000_0000_0500);
      stream_frames(0, 9, 24);
      #(60.0);
      set_enable(9, 1'b1);
      wait_drained();
      check_counters();

      stream_frames(0, 9, 24);
      #(40.0);
      write_register(key_address(9, 2), 32'h1111_2222, 1'b1);
      write_register(pn_hi_address(9), 32'h0, 1'b1);
      write_register(assoc_ctrl_address(9), control_value(associations[9], 1'b0));
      association_enabled[9] = 0;
      write_register(key_address(9, 2), 32'h1111_2222);
      associations[9] = with_key_word(associations[9], 2, 32'h1111_2222);
      wait_drained();
      check_register(pn_lo_address(9), next_pn[9][31:0], "PN_LO after a disable under traffic");
      set_enable(9, 1'b1);
      void'(queue_frame(1, 9, 1, sync_frame(64)));
      wait_drained();
      check_counters();
    endtask

    // frames meeting enable changes
    static task stream_frames(int port, int index, int count);
      frame_item item;
      for (int i = 0; i < count; i++) begin
        item = queue_frame(port, index, 1, random_frame($urandom_range(100, 60)), 0);
        item.may_drop = 1;
      end
    endtask

    static task run_pn_exhaust();
      configure_time(STEP_RESET, 64'h0000_4000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), GCM_LAST_PN - 64'h1);
      configure_association(1, random_association(1, 0), 64'h0000_0000_FFFF_FFFE);
      configure_association(2, random_association(1, 1), XPN_LAST_PN - 64'h2);

      void'(queue_frame(0, 0, 1, random_frame(200)));
      void'(queue_frame(1, 0, 1, random_frame(64)));
      void'(queue_frame(2, 0, 1, sync_frame(58)));
      void'(queue_frame(0, 0, 0, sync_frame(64)));
      for (int i = 0; i < 3; i++)
        void'(queue_frame(i + 1, 1, 1, random_frame(100 + i)));
      for (int i = 0; i < 4; i++)
        void'(queue_frame(i, 2, 1, i == 1 ? sync_frame(70) : random_frame(300 + i)));
      wait_drained();

      check_register(pn_lo_address(0), GCM_LAST_PN[31:0], "PN_LO of the exhausted GCM association");
      check_register(pn_hi_address(0), GCM_LAST_PN[63:32], "PN_HI of the exhausted GCM association");
      check_register(pn_lo_address(1), 32'h0000_0001, "PN_LO of the XPN association past 2^32");
      check_register(pn_hi_address(1), 32'h0000_0001, "PN_HI of the XPN association past 2^32");
      check_register(pn_lo_address(2), XPN_LAST_PN[31:0], "PN_LO of the exhausted XPN association");
      check_register(pn_hi_address(2), XPN_LAST_PN[63:32], "PN_HI of the exhausted XPN association");
      check_counters();

      set_enable(0, 1'b0);
      write_pn(0, 64'h1);
      set_enable(0, 1'b1);
      set_enable(2, 1'b0);
      write_pn(2, 64'h2);
      set_enable(2, 1'b1);
      for (int port = 0; port < PORTS; port++) begin
        void'(queue_frame(port, 0, 1, random_frame(90)));
        void'(queue_frame(port, 2, 1, sync_frame(60)));
      end
      wait_drained();
      check_counters();
    endtask

    static task run_idle();
      real start_time;
      configure_time(STEP_RESET, 64'h0000_5000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), 64'h1);
      repeat (200)
        @(posedge clk_1g);

      start_time = $realtime;
      repeat (4000)
        @(posedge clk_1g);
      $display("FIGURE power_window_start_ns %0.0f", start_time);
      $display("FIGURE power_window_end_ns %0.0f", $realtime);
      for (int port = 0; port < PORTS; port++)
        if (received_frames[port] != 0)
          fail($sformatf("port %0d sent a frame while idle", port));

      for (int port = 0; port < PORTS; port++)
        void'(queue_frame(port, 0, port[0], sync_frame(58 + port)));
      wait_drained();
      check_counters();
    endtask

    static task traffic_burst(int index, int count);
      for (int i = 0; i < count; i++)
        void'(queue_frame(i % PORTS, index, 1,
                          i % 5 == 4 ? sync_frame(58 + i) : random_frame($urandom_range(1518, 60))));
    endtask

    static task restore_core(int index);
      wait_core_accessible();
      configure_time(STEP_RESET, {$urandom(), $urandom()});
      for (int port = 0; port < PORTS; port++)
        configure_port(port, {$urandom(), $urandom()}, $urandom_range(32'h00FF_FFFF), 1'b1);
      set_enable(index, 1'b1);
    endtask

    // Frames cut by the reset may have used packet numbers, but none that was sent may come again.
    static task check_pn_kept(int index);
      logic [31:0] low;
      logic [31:0] high;
      read_register(pn_lo_address(index), low);
      read_register(pn_hi_address(index), high);
      if (pn_delivered[index] && {high, low} <= delivered_pn[index])
        fail($sformatf("association %0d: next packet number 0x%016x after a core reset, 0x%016x was already sent",
                       index, {high, low}, delivered_pn[index]));
      if ({high, low} > next_pn[index])
        fail($sformatf("association %0d: next packet number 0x%016x after a core reset, beyond the 0x%016x expected",
                       index, {high, low}, next_pn[index]));
      next_pn[index] = {high, low};
    endtask

    static task first_access_after_core_reset();
      logic [31:0] value;
      bit error;
      bit aborted;
      register_access(1'b0, TOD_STEP_ADDRESS, '0, value, error, aborted);
      if (!error)
        fail($sformatf("a TOD_STEP read in the first clk_reg cycle after a core reset was served (0x%08x)", value));
    endtask

    static task first_access_after_reg_reset();
      logic [31:0] value;
      bit error;
      bit aborted;
      register_access(1'b0, ID_ADDRESS, '0, value, error, aborted);
      if (error || aborted || value !== ID_VALUE)
        fail($sformatf("ID reads 0x%08x, reg_err %b, in the first cycle after a register reset", value, error));
    endtask

    // One bridge transfer meets one reset pulse, and the permit rule must still hold right after it.
    static task reset_during_enable(int index, int cycle, bit core, bit register_domain, int word);
      logic [31:0] value;
      logic [31:0] key_value = $urandom();
      bit error;
      bit aborted;
      bit key_refused;
      bit pn_refused;
      bit enabled;

      fork
        register_access(1'b1, assoc_ctrl_address(index), control_value(associations[index], 1'b1), value, error,
                        aborted);
        begin
          repeat (cycle + 1)
            @(posedge clk_reg);
          #(1.45);
          pulse_minimum(core, register_domain);
        end
      join
      // An answer that left the core before the view of its reset fell may still arrive one clk_reg edge later.
      if (core && !aborted && !error && edges_between(core_reset_fall, last_ack_time, REG_PERIOD) >= 5 &&
          edges_between(core_reset_rise, last_ack_time, REG_PERIOD) <= 5)
        fail($sformatf("enable of association %0d answered without reg_err %0d edges into a core reset, cycle %0d",
                       index, edges_between(core_reset_fall, last_ack_time, REG_PERIOD), cycle));

      register_access(1'b1, key_address(index, word), key_value, value, key_refused, aborted);
      if (core && !key_refused && edges_between(core_reset_rise, last_request_time, REG_PERIOD) <= 2)
        fail($sformatf("key write raised %0d clk_reg edges after a core reset was accepted, reset in cycle %0d",
                       edges_between(core_reset_rise, last_request_time, REG_PERIOD), cycle));
      register_access(1'b1, pn_hi_address(index), 32'h0, value, pn_refused, aborted);
      if (core)
        wait_core_accessible();
      read_register(assoc_ctrl_address(index), value);
      enabled = value[0];

      if (enabled && !key_refused)
        fail($sformatf("key word %0d of enabled association %0d written after a reset in cycle %0d of its enable",
                       word, index, cycle));
      if (enabled && !pn_refused)
        fail($sformatf("packet number of enabled association %0d written after a reset in cycle %0d of its enable",
                       index, cycle));
      if (!enabled && !core && (key_refused || pn_refused))
        fail($sformatf("write to disabled association %0d refused after a register reset in cycle %0d", index, cycle));
      if (!key_refused)
        associations[index] = with_key_word(associations[index], word, key_value);

      if (enabled)
        write_register(assoc_ctrl_address(index), control_value(associations[index], 1'b0));
      association_enabled[index] = 0;
    endtask

    static task run_resets();
      int transfer_cycles = 0;
      int index = 5;
      logic [31:0] value;
      bit error;
      bit aborted;
      real start;

      // random start
      set_core_reset(1'b1);
      set_reg_reset(1'b1);
      repeat (40)
        @(posedge clk_1g);
      wait_reset_point();
      pulse_minimum(1'b1, 1'b1);
      checks_on = 1;
      first_access_after_reg_reset();
      wait_core_accessible();
      check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH after a minimum register reset");
      check_register(assoc_ctrl_address(index), 32'h0, "ASSOC_CTRL after a minimum core reset");
      check_register(port_address(0, TX_FRAMES_INDEX), 32'h0, "TX_FRAMES after a minimum core reset");

      configure_time(STEP_RESET, 64'h0000_6000_0000_0000);
      standard_ports();
      configure_association(index, random_association(0, 1), 64'h1);
      configure_association(6, random_association(1, 0), 64'h1);
      traffic_burst(index, 12);
      wait_drained();

      // core reset under traffic
      traffic_burst(6, 16);
      #(1500.0);
      wait_reset_point();
      pulse_minimum(1'b1, 1'b0);
      first_access_after_core_reset();
      fabric_queue.delete();
      wait_core_accessible();
      check_register(assoc_ctrl_address(6), 32'h0, "ASSOC_CTRL after a core reset");
      check_pn_kept(6);
      check_pn_kept(index);
      restore_core(index);
      set_enable(6, 1'b1);
      traffic_burst(index, 8);
      wait_drained();
      check_counters();

      // register reset under traffic
      traffic_burst(6, 16);
      #(800.0);
      fork
        register_access(1'b0, port_address(1, TX_FRAMES_INDEX), '0, value, error, aborted);
        begin
          @(posedge clk_reg);
          #(11.45);
          pulse_minimum(1'b0, 1'b1);
        end
      join
      first_access_after_reg_reset();
      check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH after a register reset");
      wait_drained();
      check_counters();

      // core access during reset
      wait_reset_point();
      set_core_reset(1'b0);
      #(100.0);
      start = $realtime;
      register_access(1'b0, TOD_STEP_ADDRESS, '0, value, error, aborted);
      if (!error)
        fail("a core-domain read during core reset was not answered with reg_err");
      write_register(key_address(index, 0), 32'h0, 1'b1);
      write_register(port_address(2, SCI_LO_INDEX), 32'h0, 1'b1);
      write_register(SCRATCH_ADDRESS, 32'h1357_9BDF);
      check_register(SCRATCH_ADDRESS, 32'h1357_9BDF, "SCRATCH during core reset");
      #(13.25);
      set_core_reset(1'b1);
      first_access_after_core_reset();
      restore_core(index);

      // enable transfer length
      set_enable(index, 1'b0);
      start = $realtime;
      set_enable(index, 1'b1);
      transfer_cycles = $rtoi(($realtime - start) / REG_PERIOD + 0.5);
      $display("an ASSOC_CTRL write takes %0d clk_reg cycles", transfer_cycles);
      set_enable(index, 1'b0);

      // register reset per transfer cycle
      for (int cycle = 0; cycle <= transfer_cycles; cycle++) begin
        if (cycle % 4 == 0)
          traffic_burst(6, 4);
        reset_during_enable(index, cycle, 1'b0, 1'b1, cycle % 12);
      end
      wait_drained();
      write_pn(index, next_pn[index]);
      set_enable(index, 1'b1);
      traffic_burst(index, 6);
      wait_drained();
      check_counters();

      // core reset per transfer cycle
      set_enable(index, 1'b0);
      for (int both = 0; both < 2; both++)
        for (int cycle = 0; cycle <= transfer_cycles; cycle++)
          reset_during_enable(index, cycle, 1'b1, both[0], (cycle + 5) % 12);
      wait_core_accessible();
      write_pn(index, next_pn[index]);
      restore_core(index);
      set_enable(6, 1'b1);
      traffic_burst(index, 6);
      traffic_burst(6, 6);
      wait_drained();
      check_counters();

      // core reset at each divider phase
      for (int phase = 0; phase < 4; phase++) begin
        @(posedge tx0_clk);
        repeat (phase)
          @(posedge clk_1g);
        #(0.25);
        pulse_minimum(1'b1, 1'b0);
        wait_core_accessible();
        load_time({$urandom(), $urandom()});
        for (int port = 0; port < PORTS; port++)
          void'(queue_frame(port, 0, 0, sync_frame(58 + phase)));
        wait_drained();
      end
      check_counters();
    endtask

    // bridge transfers meeting resets
    // A host that holds its request is answered in the end. One reset together with the register domain drops
    // reg_req at the fall, and is answered only if reg_ack rose before it.
    static task request_through_reset(bit write, logic [15:0] address, logic [31:0] data, output bit answered,
                                      output bit error, output logic [31:0] read_data);
      int first_answer = answer_count;
      int waited = 0;
      answered = 0;
      error = 0;
      read_data = '0;

      @(posedge clk_reg);
      last_request_time = $realtime;
      drive.reg_req <= 1'b1;
      drive.reg_we <= write;
      drive.reg_addr <= address;
      drive.reg_wdata <= data;

      do begin
        @(posedge clk_reg);
        waited++;
        if (host_withdraws && reg_reset_fall > last_request_time && reg_rst_n &&
            edges_since(reg_reset_rise, REG_PERIOD) > 6)
          break;
      end while (answer_count == first_answer && waited < REGISTER_TIMEOUT);
      if (answer_count == first_answer && waited >= REGISTER_TIMEOUT)
        fail($sformatf("no reg_ack within %0d clk_reg cycles for a request to 0x%04x held through a reset",
                       REGISTER_TIMEOUT, address));
      if (answer_count != first_answer) begin
        answered = 1;
        error = answer_error;
        read_data = answer_data;
        last_ack_time = answer_time;
      end

      drive.reg_req <= 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT) begin
        @(posedge clk_reg);
        waited++;
      end
      if (answer_count > first_answer + 1)
        fail($sformatf("one request to 0x%04x was answered %0d times", address, answer_count - first_answer));
    endtask

    static function logic [15:0] transfer_address(int kind, int word);
      case (kind)
        TRANSFER_KEY: return key_address(SWEEP_ASSOCIATION, word);
        TRANSFER_READ: return pn_lo_address(SWEEP_ASSOCIATION);
        default: return assoc_ctrl_address(CONTROL_ASSOCIATION);
      endcase
    endfunction

    static task transfer_length(int kind, output int cycles);
      logic [31:0] data = control_value(associations[CONTROL_ASSOCIATION], 1'b0);
      bit answered;
      bit error;
      logic [31:0] value;
      if (kind == TRANSFER_KEY)
        data = key_word(associations[SWEEP_ASSOCIATION], 0);
      request_through_reset(kind != TRANSFER_READ, transfer_address(kind, 0), data, answered, error, value);
      // The bridge returns to idle about three cycles after the host sees reg_ack fall.
      cycles = $rtoi(($realtime - last_request_time) / REG_PERIOD + 0.5) + 3;
      if (!answered || error)
        fail($sformatf("transfer %0d refused without a reset", kind));
      repeat (8)
        @(posedge clk_reg);
    endtask

    // The answer of a request that meets a reset, checked against the interface's rules, and the state it leaves.
    static task check_transfer_outcome(int kind, int word, logic [31:0] data, bit core, bit register_domain,
                                       bit answered, bit error, logic [31:0] read_data);
      logic [31:0] value;
      logic [31:0] old_control = control_value(associations[CONTROL_ASSOCIATION], 1'b0);
      int ack_edge = edges_between(core_reset_fall, last_ack_time, REG_PERIOD) - 1;
      bit in_flight = !answered || last_ack_time > core_reset_fall;
      bit reserved = answered && register_domain && edges_between(reg_reset_fall, last_ack_time, REG_PERIOD) > 4;

      if (!host_withdraws && !answered)
        fail($sformatf("a held request to 0x%04x got no answer after a reset", transfer_address(kind, word)));
      if (host_withdraws && answered && register_domain &&
          edges_between(reg_reset_fall, last_ack_time, REG_PERIOD) > 1)
        fail($sformatf("a request to 0x%04x withdrawn at the register reset was answered %0d edges later",
                       transfer_address(kind, word), edges_between(reg_reset_fall, last_ack_time, REG_PERIOD) - 1));
      if (!core && answered && error)
        fail($sformatf("a request to 0x%04x was refused after a register reset alone",
                       transfer_address(kind, word)));
      if (core && !register_domain && in_flight && last_request_time < core_reset_fall) begin
        if (ack_edge > 4)
          fail($sformatf("a request in flight at a core reset was answered at clk_reg edge %0d after the fall",
                         ack_edge));
        else if (ack_edge == 4 && !error)
          fail("a request answered at the fourth clk_reg edge after a core reset fell carries no reg_err");
      end

      if (core)
        wait_core_accessible();

      case (kind)
        TRANSFER_KEY: begin
          if (answered && !error)
            associations[SWEEP_ASSOCIATION] = with_key_word(associations[SWEEP_ASSOCIATION], word, data);
        end
        TRANSFER_READ: begin
          if (answered && !error && read_data !== next_pn[SWEEP_ASSOCIATION][31:0])
            fail($sformatf("PN_LO read through a reset returned 0x%08x, expected 0x%08x", read_data,
                           next_pn[SWEEP_ASSOCIATION][31:0]));
        end
        default: begin
          read_register(assoc_ctrl_address(CONTROL_ASSOCIATION), value);
          if (core && !reserved && value !== 32'h0)
            fail($sformatf("ASSOC_CTRL reads 0x%08x after a core reset refused its write at clk_reg edge %0d", value,
                           ack_edge));
          else if ((!core || reserved) && answered && !error && value !== data)
            fail($sformatf("ASSOC_CTRL write of 0x%08x answered without reg_err, reads 0x%08x", data, value));
          else if (!core && !answered && value !== data && value !== old_control)
            fail($sformatf("ASSOC_CTRL reads 0x%08x after a withdrawn write of 0x%08x", value, data));
          write_register(assoc_ctrl_address(CONTROL_ASSOCIATION), old_control);
        end
      endcase
    endtask

    // One transfer meets one pulse that falls offset ns after the clk_reg edge that raises the request.
    static task transfer_meets_reset(int kind, real offset, bit core, bit register_domain, int word);
      logic [31:0] data = $urandom();
      logic [31:0] read_data;
      bit answered;
      bit error;

      if (kind == TRANSFER_WRITE) begin
        association_t changed = associations[CONTROL_ASSOCIATION];
        changed.an = changed.an + 2'd1;
        data = control_value(changed, 1'b0);
      end
      fork
        request_through_reset(kind != TRANSFER_READ, transfer_address(kind, word), data, answered, error, read_data);
        begin
          @(posedge clk_reg);
          #(offset);
          pulse_minimum(core, register_domain);
        end
      join
      check_transfer_outcome(kind, word, data, core, register_domain, answered, error, read_data);

      // the next transfer starts on an idle bridge
      repeat (8)
        @(posedge clk_reg);
    endtask

    // Keys cannot be read, so the sweep association carries frames after every twelve key writes.
    static task verify_keys(int index);
      set_enable(index, 1'b1);
      for (int port = 0; port < PORTS; port++)
        void'(queue_frame(port, index, 1, random_frame($urandom_range(200, 60)), 0));
      wait_drained();
      set_enable(index, 1'b0);
    endtask

    static task keep_traffic(int index);
      if (fabric_queue.size() < 2)
        for (int i = 0; i < 4; i++)
          void'(queue_frame(i, index, 1, random_frame($urandom_range(400, 60)), 0));
    endtask

    // A request raised k clk_reg edges after a reset pin rises, the first after the reset has ended among them.
    static task access_after_reset(int kind, int delay, bit core, bit register_domain, int word);
      logic [31:0] data = $urandom();
      logic [31:0] read_data;
      bit answered;
      bit error;
      int ack_edge;
      int raise_edge;
      frame_item held;

      wait_reset_point();
      fork
        pulse_minimum(core, register_domain);
        if (core) begin
          repeat (5)
            @(posedge clk_1g);
          held = queue_frame(word % PORTS, 0, 0, random_frame(64 + word), 0);
        end
      join
      repeat (delay)
        @(posedge clk_reg);
      request_through_reset(kind != TRANSFER_READ, transfer_address(kind, word), data, answered, error, read_data);

      raise_edge = edges_between(register_domain ? reg_reset_rise : core_reset_rise, last_request_time, REG_PERIOD);
      ack_edge = edges_between(core_reset_rise, last_ack_time, REG_PERIOD) - 1;
      if (!answered)
        fail($sformatf("a request raised %0d clk_reg edges after a reset ended got no answer", raise_edge));
      if (core && ack_edge <= 4 && !error)
        fail($sformatf("a request answered at clk_reg edge %0d after a core reset was served", ack_edge));
      if (!core && error)
        fail($sformatf("a request raised %0d clk_reg edges after a register reset was refused", raise_edge));
      if (core && edges_between(core_reset_rise, last_request_time, REG_PERIOD) >= 4 && error)
        fail($sformatf("a request raised %0d clk_reg edges after a core reset was refused",
                       edges_between(core_reset_rise, last_request_time, REG_PERIOD)));
      if (kind == TRANSFER_KEY && answered && !error)
        associations[SWEEP_ASSOCIATION] = with_key_word(associations[SWEEP_ASSOCIATION], word, data);
      if (kind == TRANSFER_READ && answered && !error && read_data !== next_pn[SWEEP_ASSOCIATION][31:0])
        fail($sformatf("PN_LO read after a reset returned 0x%08x, expected 0x%08x", read_data,
                       next_pn[SWEEP_ASSOCIATION][31:0]));
      if (core) begin
        wait_core_accessible();
        wait_drained();
        if (held.first_take_time <= core_reset_rise)
          fail("the frame held on the fabric through a core reset was not sent");
      end
    endtask

    static task run_bridge_resets();
      int cycles [3];
      int count = 0;

      // random start, each reset alone
      set_core_reset(1'b1);
      set_reg_reset(1'b1);
      repeat (40)
        @(posedge clk_1g);
      wait_reset_point();
      pulse_minimum(1'b0, 1'b1);
      first_access_after_reg_reset();
      check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH after a minimum register reset");
      wait_reset_point();
      pulse_minimum(1'b1, 1'b0);
      // A frame cut from the random start may still be offered up to edge 15, so the port checks start after it.
      fork
        first_access_after_core_reset();
        begin
          repeat (16)
            @(posedge clk_1g);
          checks_on = 1;
        end
      join
      wait_core_accessible();
      check_register(assoc_ctrl_address(SWEEP_ASSOCIATION), 32'h0, "ASSOC_CTRL after a minimum core reset");
      check_register(TOD_STEP_ADDRESS, STEP_RESET, "TOD_STEP after a minimum core reset");
      check_register(port_address(3, DISCARDED_INDEX), 32'h0, "DISCARDED after a minimum core reset");
      check_register(DROP_RUNT_ADDRESS, 32'h0, "DROP_RUNT after a minimum core reset");

      configure_time(STEP_RESET, 64'h0000_B000_0000_0000);
      standard_ports();
      configure_association(SWEEP_ASSOCIATION, random_association(1, 1), 64'h0000_0000_FFFF_FFF0);
      set_enable(SWEEP_ASSOCIATION, 1'b0);
      configure_association(TRAFFIC_ASSOCIATION, random_association(0, 1), 64'h1);
      associations[CONTROL_ASSOCIATION] = random_association(0, 0);
      write_register(assoc_ctrl_address(CONTROL_ASSOCIATION), control_value(associations[CONTROL_ASSOCIATION], 1'b0));
      for (int kind = 0; kind < 3; kind++) begin
        transfer_length(kind, cycles[kind]);
        $display("%s transfer: %0d clk_reg cycles with the return to idle", kind == TRANSFER_KEY ? "key write" :
                 kind == TRANSFER_READ ? "PN_LO read" : "ASSOC_CTRL write", cycles[kind]);
      end

      // register reset in each clk_reg cycle, under traffic
      // The reset falls just before a clk_reg edge while another association carries frames.
      for (int kind = 0; kind < 3; kind++)
        for (int cycle = 0; cycle <= cycles[kind]; cycle++)
          for (int withdraw = 0; withdraw < 2; withdraw++) begin
            keep_traffic(TRAFFIC_ASSOCIATION);
            host_withdraws = withdraw[0];
            transfer_meets_reset(kind, REG_PERIOD * (cycle + 1) - 0.02, 1'b0, 1'b1, count % 12);
            host_withdraws = 0;
            if (kind == TRANSFER_KEY && count % 12 == 11)
              verify_keys(SWEEP_ASSOCIATION);
            count += kind == TRANSFER_KEY;
          end
      wait_drained();
      verify_keys(SWEEP_ASSOCIATION);
      check_counters();

      // core reset alone and with the register reset
      // The key write meets the reset in each clk_1g cycle, the other transfers once in each clk_reg cycle.
      count = 0;
      for (int both = 0; both < 2; both++)
        for (int kind = 0; kind < 3; kind++)
          for (int position = 0; position <= 10 * cycles[kind]; position += kind == TRANSFER_KEY ? 1 : 11) begin
            transfer_meets_reset(kind, position + 0.45, 1'b1, both[0], count % 12);
            if (kind == TRANSFER_KEY && count % 12 == 11)
              verify_keys(SWEEP_ASSOCIATION);
            count += kind == TRANSFER_KEY;
          end
      verify_keys(SWEEP_ASSOCIATION);
      check_pn_kept(SWEEP_ASSOCIATION);

      // first requests after each reset
      for (int domain = 1; domain < 4; domain++)
        for (int delay = 0; delay < 7; delay++)
          for (int kind = 0; kind < 2; kind++)
            access_after_reset(kind, delay, domain[0], domain[1], (delay + kind) % 12);
      verify_keys(SWEEP_ASSOCIATION);

      restore_core(TRAFFIC_ASSOCIATION);
      traffic_burst(TRAFFIC_ASSOCIATION, 8);
      wait_drained();
      verify_keys(SWEEP_ASSOCIATION);
      check_counters();
    endtask

    static task run_short();
      int lengths [8] = '{17, 33, 56, 58, 59, 14, 16, 31};

      configure_time(STEP_RESET, 64'h0000_7000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), 64'h1);
      configure_association(1, random_association(1, 0), 64'h0000_0000_FFFF_FFFC);

      for (int round = 0; round < 3; round++) begin
        foreach (lengths[i])
          void'(queue_frame(0, 0, 1, random_frame(lengths[i]), 0));
        void'(queue_frame(0, 0, 1, sync_frame(58), 0));
        void'(queue_frame(0, 0, 0, random_frame(13), 0));
        void'(queue_frame(0, 0, 0, random_frame(1), 0));
        void'(queue_frame(1, 1, round != 1, sync_frame(58), 0));
        foreach (lengths[i])
          void'(queue_frame(1 + i % 3, 1, i % 4 != 3, random_frame(lengths[i]), 0));
      end
      wait_drained();
      check_register(pn_lo_address(0), 32'(next_pn[0]), "PN_LO after the short frames");
      check_counters();
    endtask

    static task run_oversize();
      configure_time(STEP_RESET, 64'h0000_8000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), 64'h1);
      configure_association(1, random_association(1, 1), 64'h1);

      void'(queue_frame(0, 0, 1, random_frame(4100), 0));
      for (int port = 1; port < PORTS; port++)
        void'(queue_frame(port, 1, 1, random_frame(300), 0));
      void'(queue_frame(0, 0, 1, random_frame(400), 0));
      void'(queue_frame(0, 0, 1, sync_frame(58), 0));
      wait_drained();
      check_register(pn_lo_address(0), 32'h0000_0004, "PN_LO after a cut frame and two frames");

      void'(queue_frame(1, 1, 1, random_frame(MAX_FRAME_LENGTH + 1), 0));
      void'(queue_frame(2, 0, 0, random_frame(2000), 0));
      void'(queue_frame(1, 1, 1, random_frame(MAX_FRAME_LENGTH), 0));
      void'(queue_frame(2, 0, 0, sync_frame(90), 0));
      void'(queue_frame(3, 0, 1, random_frame(4100), 0));
      void'(queue_frame(0, 1, 1, random_frame(200), 0));
      void'(queue_frame(3, 1, 1, sync_frame(60), 0));
      wait_drained();
      check_counters();
    endtask

    static task run_mac_line();
      int lengths [6] = '{64, 1522, 200, 58, 777, 100};

      configure_time(32'h0000_F5C3, 64'h0000_9000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), 64'h1);
      configure_association(1, random_association(1, 0), 64'h1);
      mac_mode = MAC_LINE_10G;

      for (int round = 0; round < 3; round++)
        for (int port = 0; port < PORTS; port++)
          foreach (lengths[i])
            void'(queue_frame(port, (i + round) % 2, (i + port) % 3 != 2,
                              lengths[i] == 58 || i == 5 ? sync_frame(lengths[i]) : random_frame(lengths[i]), 0));
      wait_drained();
      check_counters();

      // tx_tready low for one cycle after every tx_tlast while the next frame is ready to start
      mac_mode = MAC_LOW_AFTER_LAST;
      for (int i = 0; i < 8; i++)
        for (int port = 0; port < PORTS; port++)
          void'(queue_frame(port, i % 2, i % 3 == 0, i % 4 == 1 ? sync_frame(58) : random_frame(64 + 8 * i), 0));
      wait_drained();
      check_counters();
    endtask

    static task run_fabric_reset();
      frame_item item;

      configure_time(STEP_RESET, 64'h0000_A000_0000_0000);
      standard_ports();
      configure_association(0, random_association(0, 1), 64'h1);
      configure_association(1, random_association(1, 0), 64'h1);

      // reset inside a frame
      void'(queue_frame(0, 0, 1, random_frame(600), 0));
      void'(queue_frame(1, 1, 1, random_frame(160), 0));
      void'(queue_frame(2, 0, 0, random_frame(100), 0));
      while (fabric_beat != 3)
        @(posedge clk_1g);
      #(0.25);
      pulse_minimum(1'b1, 1'b0);
      wait_drained();
      restore_core(0);
      set_enable(1, 1'b1);
      void'(queue_frame(3, 0, 0, sync_frame(58), 0));
      void'(queue_frame(1, 1, 1, sync_frame(66), 0));
      wait_drained();
      check_counters();

      // reset on a held first beat
      wait_reset_point();
      set_core_reset(1'b0);
      #((CORE_RESET_CYCLES - 2) * core_period);
      void'(queue_frame(1, 0, 0, random_frame(61), 0));
      #(2.0 * core_period);
      set_core_reset(1'b1);
      wait_drained();
      wait_core_accessible();
      load_time(64'h0000_A100_0000_0000);
      void'(queue_frame(1, 0, 0, sync_frame(61), 0));
      wait_drained();

      // stray beats after reset
      wait_reset_point();
      set_core_reset(1'b0);
      item = queue_frame(2, 0, 0, random_frame(64), 0);
      item.first_flag = 0;
      item = queue_frame(3, 0, 0, random_frame(40), 0);
      item.first_flag = 0;
      void'(queue_frame(0, 0, 0, random_frame(58), 0));
      #(CORE_RESET_CYCLES * core_period);
      set_core_reset(1'b1);
      wait_drained();
      wait_core_accessible();
      load_time(64'h0000_A200_0000_0000);
      void'(queue_frame(0, 0, 0, sync_frame(58), 0));
      wait_drained();

      // frame without tlast
      item = queue_frame(1, 0, 0, random_frame(200), 0);
      item.drop_last = 1;
      void'(queue_frame(1, 0, 0, random_frame(90), 0));
      void'(queue_frame(2, 0, 0, sync_frame(72), 0));
      wait_drained();
      check_counters();

      restore_core(0);
      set_enable(1, 1'b1);
      item = queue_frame(0, 0, 1, random_frame(300), 0);
      item.drop_last = 1;
      for (int port = 0; port < PORTS; port++)
        void'(queue_frame(port, port % 2, 1, sync_frame(58 + port), 0));
      wait_drained();
      check_register(pn_lo_address(0), 32'(next_pn[0]), "PN_LO after a frame closed by the next first beat");
      check_counters();
    endtask

  endclass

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
    procedures::fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    foreach (next_pn[i]) begin
      next_pn[i] = 64'h1;
      delivered_pn[i] = '0;
      pn_delivered[i] = 0;
      associations[i] = '0;
    end
    for (int port = 0; port < PORTS; port++) begin
      received_frames[port] = 0;
      window_frames[port] = 0;
      window_blocks[port] = 0;
      window_first_end[port] = 0.0;
      window_last_end[port] = 0.0;
    end
    procedures::clear_core_expectations();
  end


  // outputs held by a reset
  always @(posedge clk_1g) begin
    if (flush_pending && procedures::edges_since(core_reset_fall, core_period) > 16)
      procedures::flush_cut_frames();
    if (checks_on) begin
      if (procedures::core_reset_window(4, 5) && fab_tready !== 1'b0)
        procedures::fail("fab_tready is high while the core domain is in reset");
      if (procedures::core_reset_window(4, 37) && fab_port_ready !== 4'h0)
        procedures::fail($sformatf("fab_port_ready is %b while the core domain is in reset", fab_port_ready));
      for (int port = 0; port < PORTS; port++)
        if (procedures::core_reset_window(16, 28) && tx_valid[port] !== 1'b0)
          procedures::fail($sformatf("tx%0d_tvalid is high while the core domain is in reset", port));
    end
  end

  always @(posedge clk_reg) begin
    if (checks_on && procedures::reg_reset_window(4, 4) && reg_ack !== 1'b0)
      procedures::fail("reg_ack is high while the register domain is in reset");
  end

  // Each rise of reg_ack counts as one answer, seen at the clk_reg edge after it.
  always @(posedge clk_reg) begin
    if (reg_ack === 1'b1 && !answer_ack_previous) begin
      answer_count++;
      answer_error = reg_err;
      answer_data = reg_rdata;
      answer_time = $realtime;
    end
    answer_ack_previous = reg_ack === 1'b1;
  end

  initial begin
    foreach (history_time[i]) begin
      history_time[i] = -1.0;
      history_value[i] = '0;
      history_known[i] = 0;
    end
  end

  // The history keeps the value that registers take at each edge, and a load shows two edges after tod_load.
  always @(posedge clk_1g) begin
    if (!core_rst_n)
      tod_known = 0;
    history_head = (history_head + 1) % HISTORY_DEPTH;
    history_time[history_head] = $realtime;
    history_value[history_head] = tod_model;
    history_known[history_head] = tod_known;
    if (tod_load_seen) begin
      tod_model = tod_value_seen;
      tod_known = core_rst_n;
    end else begin
      tod_model = tod_model + {32'h0, tod_step};
    end
    tod_load_seen = tod_load;
    tod_value_seen = tod_value;
  end


  initial begin
    for (int port = 0; port < PORTS; port++) begin
      tx_ready[port] = 1'b1;
      mac_open[port] = 0;
      mac_edge_index[port] = 0;
      mac_last_edge[port] = -1;
      mac_ready_edge[port] = -1;
      mac_previous_ready[port] = 1;
      mac_previous_last[port] = 0;
      mac_hold[port] = 0;
      mac_delay[port] = port;
      mac_line_free[port] = 0.0;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : mac
    always @(posedge tx_clock[port])
      tx_ready[port] <= procedures::mac_edge(port);
  end

  // transmit clock shape
  for (genvar port = 0; port < PORTS; port++) begin : clock_check
    real last_rise = -1.0;
    real last_fall = -1.0;
    real last_edge = 0.0;

    always @(posedge tx_clock[port]) begin
      if (checks_on && last_rise >= 0.0 && last_fall >= 0.0) begin
        if ($realtime - last_rise < 4.0 * core_period - 0.01)
          procedures::fail($sformatf("tx%0d_clk period %0.3f ns", port, $realtime - last_rise));
        if ($realtime - last_fall < 2.0 * core_period - 0.01)
          procedures::fail($sformatf("tx%0d_clk low for %0.3f ns", port, $realtime - last_fall));
      end
      last_rise = $realtime;
      last_edge = $realtime;
    end

    always @(negedge tx_clock[port]) begin
      if (checks_on && last_rise >= 0.0 && $realtime - last_rise < 2.0 * core_period - 0.01)
        procedures::fail($sformatf("tx%0d_clk high for %0.3f ns", port, $realtime - last_rise));
      last_fall = $realtime;
      last_edge = $realtime;
    end

    always @(posedge clk_1g) begin
      if (checks_on && $realtime - last_edge > 8.0 * core_period)
        procedures::fail($sformatf("tx%0d_clk stopped", port));
    end

    // The top times the transmit outputs over a whole tx_clk period from clk_1g, so they may change only at a
    // tx_clk rising edge. A change in the same time step may be seen before or after that edge's event.
    always @(tx_valid[port], tx_data[port], tx_keep[port], tx_last[port]) begin
      real since_rise;
      since_rise = $realtime - last_rise;
      if (checks_on && last_rise >= 0.0 && since_rise > 0.5 * core_period && since_rise < 4.0 * core_period - 0.01)
        procedures::fail($sformatf("tx%0d outputs changed %0.3f ns after a tx_clk rise", port, since_rise));
    end
  end

  // main
  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    $display("run %s", test_name);
    procedures::drive = inputs;
    fork
      procedures::fabric_driver();
    join_none

    if (test_name != "resets" && test_name != "bridge_resets")
      procedures::power_on();

    case (test_name)
      "workload": procedures::run_workload();
      "mixed": procedures::run_mixed();
      "sync": procedures::run_sync();
      "registers": procedures::run_registers();
      "pn_exhaust": procedures::run_pn_exhaust();
      "idle": procedures::run_idle();
      "resets": procedures::run_resets();
      "short": procedures::run_short();
      "oversize": procedures::run_oversize();
      "mac_line": procedures::run_mac_line();
      "fabric_reset": procedures::run_fabric_reset();
      "bridge_resets": procedures::run_bridge_resets();
      default: procedures::fail($sformatf("unknown run %s", test_name));
    endcase
    procedures::finish_run();
  end

endmodule
