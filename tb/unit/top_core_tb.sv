`timescale 1ps / 1ps

module top_core_tb;

  localparam int PERIOD = 1000;
  localparam int REG_PERIOD = 10000;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_NO_TLAST = 1;
  localparam int MODE_LOST = 2;

  localparam logic [1:0] OP_PERMIT = 2'd0;
  localparam logic [1:0] OP_CONTROL = 2'd1;
  localparam logic [1:0] OP_PN_READ = 2'd2;
  localparam logic [1:0] OP_PN_WRITE = 2'd3;

  class frame_record;
    int            port;
    bit            discard;
    logic [63:0]   header [10];
    byte unsigned  bytes [$];
  endclass

  class port_capture;
    int            word_count;
    logic [63:0]   header [10];
    bit            discard;
    byte unsigned  bytes [$];
  endclass

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [74:0]  user;
  } beat_t;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // device under test
  logic         fab_tvalid;
  logic         fab_tready;
  logic [127:0] fab_tdata;
  logic [15:0]  fab_tkeep;
  logic         fab_tlast;
  logic [74:0]  fab_tuser;
  logic [3:0]   fab_port_ready;

  logic         staging_enable;
  logic         lookup_enable;
  logic         header_enable;
  logic         clk_staging;
  logic         clk_lookup;
  logic         clk_header;
  logic         staging_active;
  logic         lookup_active;
  logic         header_active;

  logic         lookup_valid;
  logic [6:0]   lookup_index;
  logic         lookup_protect;
  logic         first_arriving;
  logic         beat_pending;
  logic [1:0]   frame_port;
  logic         frame_protect;
  logic [63:0]  frame_timestamp;
  logic         context_release;
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_discard;
  logic         head_first;
  logic         head_pop;
  logic         result_valid;
  logic         result_drop;
  logic [383:0] result_rows;
  logic [63:0]  result_pn;
  logic [5:0]   result_flags;
  logic [3:0]   port_hold;

  logic         drop_runt;
  logic         drop_oversize;
  logic         drop_disabled;
  logic         drop_pn_exhausted;

  logic [5:0]   key_wen = '0;
  logic [6:0]   key_waddr = '0;
  logic [63:0]  key_wdata = '0;
  logic [63:0]  key_wmask = '0;
  logic         acmd_valid = 1'b0;
  logic [1:0]   acmd_op = '0;
  logic [6:0]   acmd_index = '0;
  logic [63:0]  acmd_data = '0;
  logic         acmd_done;
  logic         acmd_err;
  logic [63:0]  acmd_rdata;

  logic [3:0]   port_ing_valid;
  logic [255:0] port_ing_data;
  logic [31:0]  port_ing_keep;
  logic [3:0]   port_ing_head;
  logic [3:0]   port_ing_last;
  logic [3:0]   port_ing_discard;
  logic [3:0]   port_ready_out;
  logic [3:0]   port_space_out;
  logic [3:0]   ing_ready;
  logic [3:0]   ing_space;

  always_ff @(posedge clk) begin
    staging_enable <= !rst_n || staging_active;
    lookup_enable <= !rst_n || lookup_active;
    header_enable <= !rst_n || header_active;
    ing_ready <= rst_n ? port_ready_out : 4'd0;
    ing_space <= rst_n ? port_space_out : 4'd0;
  end

  clock_gate u_staging_gate (.clk(clk), .enable(staging_enable), .test_enable(1'b0), .gated_clk(clk_staging));
  clock_gate u_lookup_gate (.clk(clk), .enable(lookup_enable), .test_enable(1'b0), .gated_clk(clk_lookup));
  clock_gate u_header_gate (.clk(clk), .enable(header_enable), .test_enable(1'b0), .gated_clk(clk_header));

  fabric_ingress u_fabric_ingress (
    .clk             (clk),
    .clk_staging     (clk_staging),
    .rst_n           (rst_n),
    .fab_tvalid      (fab_tvalid),
    .fab_tready      (fab_tready),
    .fab_tdata       (fab_tdata),
    .fab_tkeep       (fab_tkeep),
    .fab_tlast       (fab_tlast),
    .fab_tuser       (fab_tuser),
    .fab_port_ready  (fab_port_ready),
    .ing_space       (ing_space),
    .port_hold       (port_hold),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_protect  (lookup_protect),
    .frame_port      (frame_port),
    .frame_protect   (frame_protect),
    .frame_timestamp (frame_timestamp),
    .context_release (context_release),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_keep       (head_keep),
    .head_last       (head_last),
    .head_discard    (head_discard),
    .head_first      (head_first),
    .head_pop        (head_pop),
    .drop_runt       (drop_runt),
    .drop_oversize   (drop_oversize),
    .first_arriving  (first_arriving),
    .beat_pending    (beat_pending),
    .staging_active  (staging_active)
  );

  assoc_lookup u_assoc_lookup (
    .clk               (clk),
    .clk_lookup        (clk_lookup),
    .clk_reg           (clk_reg),
    .rst_n             (rst_n),
    .lookup_clock_on   (lookup_enable),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_protect    (lookup_protect),
    .first_arriving    (first_arriving),
    .result_valid      (result_valid),
    .result_drop       (result_drop),
    .result_rows       (result_rows),
    .result_pn         (result_pn),
    .result_flags      (result_flags),
    .context_release   (context_release),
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
    .drop_disabled     (drop_disabled),
    .drop_pn_exhausted (drop_pn_exhausted),
    .lookup_active     (lookup_active)
  );

  header_builder u_header_builder (
    .clk_header      (clk_header),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_keep       (head_keep),
    .head_last       (head_last),
    .head_discard    (head_discard),
    .head_first      (head_first),
    .head_pop        (head_pop),
    .beat_pending    (beat_pending),
    .result_valid    (result_valid),
    .result_drop     (result_drop),
    .result_rows     (result_rows),
    .result_pn       (result_pn),
    .result_flags    (result_flags),
    .frame_port      (frame_port),
    .frame_protect   (frame_protect),
    .frame_timestamp (frame_timestamp),
    .context_release (context_release),
    .ing_ready       (ing_ready),
    .ing_space       (ing_space),
    .port_hold       (port_hold),
    .ing_valid       (port_ing_valid),
    .ing_data        (port_ing_data),
    .ing_keep        (port_ing_keep),
    .ing_head        (port_ing_head),
    .ing_last        (port_ing_last),
    .ing_discard     (port_ing_discard),
    .header_active   (header_active)
  );

  // reference state
  logic [63:0]   model_rows [128][6];
  logic [6:0]    model_control [128];
  logic [63:0]   model_pn [128];
  frame_record   expected [4][$];
  port_capture   capture [4];
  beat_t         beat_queue [$];

  int length_list [6] = '{17, 33, 56, 58, 59, 17};
  int errors = 0;
  int cycle = 0;
  int expect_runt = 0;
  int expect_oversize = 0;
  int expect_disabled = 0;
  int expect_exhausted = 0;
  int seen_runt = 0;
  int seen_oversize = 0;
  int seen_disabled = 0;
  int seen_exhausted = 0;
  int frames_checked = 0;
  int valid_percent = 100;
  bit backpressure = 1'b0;
  int space_capacity [4] = '{2, 2, 2, 1};
  int space_delay [4] = '{1, 4, 7, 7};
  int reserved [4] = '{0, 0, 0, 0};
  int reserved_history [4][16];
  int ready_low_words [4] = '{0, 0, 0, 0};
  int ready_low_cycles [4] = '{0, 0, 0, 0};
  int most_words_after_low = 0;
  int last_lookup = -100;
  int smallest_lookup_gap = 1000;
  int last_first = -100;
  bit last_first_runt = 1'b0;
  bit stream_closed = 1'b1;
  int smallest_first_gap = 1000;
  int delivered_words = 0;
  int last_word_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL top_core_tb: too many errors");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // fabric driver
  bit accepted;

  always @(posedge clk) begin
    accepted = fab_tvalid && fab_tready;
  end

  initial begin
    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tkeep = '0;
    fab_tlast = 1'b0;
    fab_tuser = '0;
    forever begin
      @(negedge clk);
      if (fab_tvalid && accepted) begin
        void'(beat_queue.pop_front());
        fab_tvalid = 1'b0;
      end
      if (!fab_tvalid && beat_queue.size() != 0 && ($urandom % 100) < valid_percent) begin
        fab_tvalid = 1'b1;
        fab_tdata = beat_queue[0].data;
        fab_tkeep = beat_queue[0].keep;
        fab_tlast = beat_queue[0].last;
        fab_tuser = beat_queue[0].user;
      end
      if (!fab_tvalid) begin
        fab_tdata = {$urandom, $urandom, $urandom, $urandom};
        fab_tuser = {11'd0, $urandom, $urandom};
        fab_tlast = 1'(($urandom % 2));
      end
    end
  end

  // frame generation with its expected outcome
  task automatic send_frame(input int length, input int port, input int index, input bit protect, input int mode);
    frame_record record;
    byte unsigned frame_bytes [$];
    logic [63:0] timestamp;
    logic [63:0] pn;
    bit xpn;
    bit exhausted;
    bit deliver;
    int beats;
    beat_t beat;

    timestamp = {$urandom, $urandom};
    for (int i = 0; i < length; i++) begin
      frame_bytes.push_back(8'($urandom));
    end

    deliver = 1'b1;
    pn = 64'd0;
    if (length < 14) begin
      expect_runt++;
      deliver = 1'b0;
    end else if (mode == MODE_LOST) begin
      deliver = 1'b0;
    end else begin
      if (length > 1522 || mode == MODE_NO_TLAST) begin
        expect_oversize++;
      end
      if (protect) begin
        xpn = model_control[index][1];
        exhausted = xpn ? (&model_pn[index]) : (model_pn[index] >= 64'h0000_0000_FFFF_FFFF);
        if (!model_control[index][0]) begin
          expect_disabled++;
          deliver = 1'b0;
        end else if (exhausted) begin
          expect_exhausted++;
          deliver = 1'b0;
        end else begin
          pn = model_pn[index];
          model_pn[index] = model_pn[index] + 64'd1;
        end
      end
    end

    if (deliver) begin
      record = new();
      record.port = port;
      record.discard = (length > 1522) || (mode == MODE_NO_TLAST);
      record.header[0] = protect ? model_rows[index][1] : 64'd0;
      record.header[1] = protect ? model_rows[index][0] : 64'd0;
      record.header[2] = protect ? model_rows[index][3] : 64'd0;
      record.header[3] = protect ? model_rows[index][2] : 64'd0;
      record.header[4] = protect ? model_rows[index][5] : 64'd0;
      record.header[5] = protect ? model_rows[index][4] : 64'd0;
      record.header[6] = timestamp;
      record.header[7] = pn;
      record.header[8] = protect ? {57'd0, model_control[index][6:1], 1'b1} : 64'd0;
      record.header[9] = 64'd0;
      for (int i = 0; i < length && i < 1522; i++) begin
        record.bytes.push_back(frame_bytes[i]);
      end
      if (mode == MODE_NO_TLAST) begin
        record.bytes.push_back(8'd0);
      end
      expected[port].push_back(record);
    end

    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.keep = 16'd0;
      for (int i = 0; i < 16; i++) begin
        if (16 * b + i < length) begin
          beat.data[8 * i +: 8] = frame_bytes[16 * b + i];
          beat.keep[i] = 1'b1;
        end
      end
      beat.last = (b == beats - 1) && (mode != MODE_NO_TLAST);
      if (b == 0) begin
        beat.user = {1'b1, protect, 2'(port), 7'(index), timestamp};
      end else begin
        beat.user = {1'b0, 10'($urandom), $urandom, $urandom};
      end
      beat_queue.push_back(beat);
    end
  endtask

  // partition models
  always @(posedge clk) begin
    if (!rst_n) begin
      port_ready_out <= 4'd0;
      port_space_out <= 4'd0;
      for (int n = 0; n < 4; n++) begin
        capture[n].word_count = 0;
        capture[n].bytes.delete();
        reserved[n] = 0;
        for (int d = 0; d < 16; d++) begin
          reserved_history[n][d] = 0;
        end
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (port_ing_valid[n]) begin
          delivered_words++;
          last_word_cycle = cycle;
          if (!port_ready_out[n]) begin
            ready_low_words[n]++;
            if (ready_low_words[n] > most_words_after_low) begin
              most_words_after_low = ready_low_words[n];
            end
            if (ready_low_words[n] > 4) begin
              fail($sformatf("port %0d took word %0d after ing_ready fell", n, ready_low_words[n]));
            end
          end
          receive_word(n);
        end
        if (port_ready_out[n]) begin
          ready_low_words[n] = 0;
        end

        if (backpressure && reserved[n] > 0 && ($urandom % 1000) < 15) begin
          reserved[n]--;
        end
        if (!backpressure) begin
          reserved[n] = 0;
        end
        for (int d = 15; d > 0; d--) begin
          reserved_history[n][d] = reserved_history[n][d - 1];
        end
        reserved_history[n][0] = reserved[n];
        port_space_out[n] <= !backpressure || (reserved_history[n][space_delay[n]] < space_capacity[n]);

        if (ready_low_cycles[n] > 0) begin
          ready_low_cycles[n]--;
          port_ready_out[n] <= 1'b0;
        end else if (backpressure && ($urandom % 100) < 4) begin
          ready_low_cycles[n] = 1 + ($urandom % 20);
          port_ready_out[n] <= 1'b0;
        end else begin
          port_ready_out[n] <= 1'b1;
        end
      end
    end
  end

  task automatic receive_word(input int n);
    port_capture current;
    frame_record record;
    logic [63:0] data;
    logic [7:0] keep;
    bit contiguous;

    current = capture[n];
    data = port_ing_data[64 * n +: 64];
    keep = port_ing_keep[8 * n +: 8];

    if (current.word_count < 10) begin
      if (!port_ing_head[n] || keep != 8'hFF || port_ing_last[n]) begin
        fail($sformatf("port %0d header word %0d malformed", n, current.word_count));
      end
      if (current.word_count == 0) begin
        if (backpressure && reserved[n] >= space_capacity[n]) begin
          fail($sformatf("port %0d frame started without space", n));
        end
        reserved[n]++;
      end
      current.header[current.word_count] = data;
      current.word_count++;
      return;
    end

    if (port_ing_head[n]) begin
      fail($sformatf("port %0d head flag on a data word", n));
    end
    contiguous = 1'b1;
    for (int i = 1; i < 8; i++) begin
      if (keep[i] && !keep[i - 1]) begin
        contiguous = 1'b0;
      end
    end
    if (!contiguous || keep == 8'd0) begin
      fail($sformatf("port %0d bad ing_keep %h", n, keep));
    end
    for (int i = 0; i < 8; i++) begin
      if (keep[i]) begin
        current.bytes.push_back(data[8 * i +: 8]);
      end
    end
    current.word_count++;
    if (!port_ing_last[n]) begin
      return;
    end

    current.discard = port_ing_discard[n];
    if (expected[n].size() == 0) begin
      fail($sformatf("port %0d frame not expected", n));
    end else begin
      record = expected[n].pop_front();
      for (int w = 0; w < 10; w++) begin
        if (record.header[w] !== current.header[w]) begin
          fail($sformatf("port %0d header word %0d got %h expected %h", n, w, current.header[w], record.header[w]));
        end
      end
      if (record.discard != current.discard) begin
        fail($sformatf("port %0d discard got %0d expected %0d", n, current.discard, record.discard));
      end
      if (record.bytes.size() != current.bytes.size()) begin
        fail($sformatf("port %0d length got %0d expected %0d", n, current.bytes.size(), record.bytes.size()));
      end else begin
        for (int i = 0; i < record.bytes.size(); i++) begin
          if (record.bytes[i] != current.bytes[i]) begin
            fail($sformatf("port %0d byte %0d got %h expected %h", n, i, current.bytes[i], record.bytes[i]));
            break;
          end
        end
      end
      frames_checked++;
    end
    current.word_count = 0;
    current.bytes.delete();
  endtask

  // protocol checks
  always @(posedge clk) begin
    if (!rst_n && fab_tready && cycle > 2) begin
      fail("fab_tready high in reset");
    end
    if (lookup_valid) begin
      if (cycle - last_lookup < 4) begin
        fail($sformatf("lookups %0d cycles apart", cycle - last_lookup));
      end
      if (cycle - last_lookup < smallest_lookup_gap) begin
        smallest_lookup_gap = cycle - last_lookup;
      end
      last_lookup = cycle;
    end
    if (fab_tvalid && fab_tready && fab_tuser[74]) begin
      if (stream_closed && !last_first_runt && cycle - last_first < 4) begin
        fail($sformatf("first beats %0d cycles apart", cycle - last_first));
      end
      if (stream_closed && !last_first_runt && cycle - last_first < smallest_first_gap) begin
        smallest_first_gap = cycle - last_first;
      end
      last_first = cycle;
      last_first_runt = fab_tlast && !fab_tkeep[13];
    end
    if (fab_tvalid && fab_tready) begin
      stream_closed = fab_tlast;
    end
    if (rst_n && head_valid && !head_first && u_header_builder.build_state == 2'd0) begin
      fail("continuation beat at the head while idle");
    end
    seen_runt += int'(drop_runt);
    seen_oversize += int'(drop_oversize);
    seen_disabled += int'(drop_disabled);
    seen_exhausted += int'(drop_pn_exhausted);
  end

  // register side
  task automatic command(input logic [1:0] op, input int index, input logic [63:0] data, input bit expect_err,
                         output logic [63:0] rdata);
    int wait_cycles;
    @(negedge clk);
    acmd_valid = 1'b1;
    acmd_op = op;
    acmd_index = 7'(index);
    acmd_data = data;
    @(negedge clk);
    acmd_valid = 1'b0;
    acmd_data = {$urandom, $urandom};
    wait_cycles = 0;
    while (!acmd_done) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("command not answered");
        return;
      end
    end
    if (acmd_err != expect_err) begin
      fail($sformatf("command op %0d index %0d err %0d expected %0d", op, index, acmd_err, expect_err));
    end
    rdata = acmd_rdata;
    @(negedge clk);
    if (acmd_done) begin
      fail("acmd_done longer than one cycle");
    end
  endtask

  task automatic write_row(input int index, input int row, input logic [63:0] value);
    @(negedge clk_reg);
    key_wen = 6'(1 << row);
    key_waddr = 7'(index);
    key_wdata = value;
    key_wmask = '1;
    @(negedge clk_reg);
    key_wen = '0;
    model_rows[index][row] = value;
  endtask

  task automatic setup_association(input int index, input logic [6:0] control_bits, input logic [63:0] pn);
    logic [63:0] rdata;
    for (int row = 0; row < 6; row++) begin
      command(OP_PERMIT, index, 64'd0, 1'b0, rdata);
      write_row(index, row, {$urandom, $urandom});
    end
    command(OP_PN_WRITE, index, pn, 1'b0, rdata);
    model_pn[index] = pn;
    command(OP_CONTROL, index, {57'd0, control_bits}, 1'b0, rdata);
    model_control[index] = control_bits;
  endtask

  task automatic check_pn(input int index);
    logic [63:0] rdata;
    command(OP_PN_READ, index, 64'd0, 1'b0, rdata);
    if (rdata !== model_pn[index]) begin
      fail($sformatf("association %0d PN %h expected %h", index, rdata, model_pn[index]));
    end
  endtask

  task automatic wait_idle();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 40) begin
      @(posedge clk);
      limit++;
      if (beat_queue.size() == 0 && expected[0].size() == 0 && expected[1].size() == 0
          && expected[2].size() == 0 && expected[3].size() == 0 && !fab_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (limit > 400000) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  // measured streams
  task automatic measure(input int length, input int count, input string name);
    int start_cycle;
    int start_words;
    wait_idle();
    start_cycle = cycle;
    start_words = delivered_words;
    for (int i = 0; i < count; i++) begin
      send_frame(length, i % 4, 1, i % 3 != 2, MODE_NORMAL);
    end
    wait_idle();
    $display("FIGURE %s_cycles_per_frame %0.1f", name, real'(last_word_cycle - start_cycle) / real'(count));
    $display("FIGURE %s_bus_words %0d", name, delivered_words - start_words);
  endtask

  initial begin
    logic [63:0] rdata;
    int pn_write_cycle;
    int done_cycle;
    int length;

    for (int n = 0; n < 4; n++) begin
      capture[n] = new();
    end
    for (int i = 0; i < 128; i++) begin
      model_control[i] = 7'd0;
      model_pn[i] = 64'd0;
    end

    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // stray beats before the first frame are dropped
    for (int b = 0; b < 3; b++) begin
      beat_queue.push_back('{data: {$urandom, $urandom, $urandom, $urandom}, keep: 16'hFFFF, last: (b == 1),
                             user: {1'b0, 74'd5}});
    end

    // associations
    setup_association(1, 7'b0100101, 64'd1);
    setup_association(2, 7'b1010011, 64'h0000_0001_FFFF_FFF0);
    setup_association(3, 7'b0000110, 64'd7);
    setup_association(4, 7'b0000001, 64'h0000_0000_FFFF_FFFE);
    setup_association(5, 7'b0000011, 64'hFFFF_FFFF_FFFF_FFFE);

    // refused and read-only commands
    command(OP_PERMIT, 1, 64'd0, 1'b1, rdata);
    command(OP_PERMIT, 3, 64'd0, 1'b0, rdata);
    command(OP_CONTROL, 1, 64'h7F, 1'b1, rdata);
    command(OP_PN_WRITE, 1, 64'd99, 1'b1, rdata);
    command(OP_CONTROL, 2, 64'h8000_0000_0000_0000, 1'b0, rdata);
    if (rdata[6:0] !== model_control[2]) begin
      fail("control read");
    end
    check_pn(1);
    check_pn(2);

    // short frames back to back on one association
    foreach (length_list[i]) begin
      send_frame(length_list[i], 0, 1, 1'b1, MODE_NORMAL);
    end
    wait_idle();

    // runts, protect off, disabled and exhausted associations
    send_frame(13, 1, 1, 1'b1, MODE_NORMAL);
    send_frame(1, 1, 1, 1'b1, MODE_NORMAL);
    send_frame(14, 1, 1, 1'b1, MODE_NORMAL);
    send_frame(64, 2, 9, 1'b0, MODE_NORMAL);
    send_frame(100, 2, 3, 1'b1, MODE_NORMAL);
    send_frame(80, 3, 4, 1'b1, MODE_NORMAL);
    send_frame(80, 3, 4, 1'b1, MODE_NORMAL);
    send_frame(90, 0, 5, 1'b1, MODE_NORMAL);
    send_frame(90, 0, 5, 1'b1, MODE_NORMAL);
    send_frame(30, 1, 2, 1'b1, MODE_NORMAL);
    wait_idle();

    // oversize frame followed by every port
    send_frame(4100, 0, 1, 1'b1, MODE_NORMAL);
    send_frame(200, 1, 2, 1'b1, MODE_NORMAL);
    send_frame(200, 2, 1, 1'b0, MODE_NORMAL);
    send_frame(200, 3, 2, 1'b1, MODE_NORMAL);
    send_frame(200, 0, 1, 1'b1, MODE_NORMAL);
    send_frame(1522, 1, 1, 1'b1, MODE_NORMAL);
    send_frame(1523, 2, 1, 1'b1, MODE_NORMAL);
    send_frame(1536, 3, 1, 1'b1, MODE_NORMAL);
    send_frame(1537, 3, 2, 1'b1, MODE_NORMAL);
    wait_idle();

    // frames cut by a new first beat
    send_frame(640, 2, 1, 1'b1, MODE_NO_TLAST);
    send_frame(60, 2, 2, 1'b1, MODE_NORMAL);
    send_frame(16, 3, 1, 1'b1, MODE_NO_TLAST);
    send_frame(200, 3, 2, 1'b1, MODE_LOST);
    send_frame(70, 3, 1, 1'b1, MODE_NORMAL);
    wait_idle();

    // random traffic with backpressure
    backpressure = 1'b1;
    for (int i = 0; i < 400; i++) begin
      valid_percent = 40 + ($urandom % 61);
      case ($urandom % 10)
        0: length = 1 + ($urandom % 13);
        1, 2, 3: length = 14 + ($urandom % 50);
        4: length = 1400 + ($urandom % 300);
        default: length = 14 + ($urandom % 600);
      endcase
      send_frame(length, $urandom % 4, ($urandom % 8 == 0) ? 3 : 1 + ($urandom % 2), ($urandom % 6) != 0,
                 MODE_NORMAL);
      while (beat_queue.size() > 300) begin
        @(posedge clk);
      end
    end
    wait_idle();
    backpressure = 1'b0;
    valid_percent = 100;
    repeat (20) @(posedge clk);

    // disable while a lookup of the association is in flight
    send_frame(60, 1, 2, 1'b1, MODE_NORMAL);
    while (!(lookup_valid && lookup_index == 7'd2)) begin
      @(posedge clk);
    end
    pn_write_cycle = -1;
    fork
      begin
        command(OP_CONTROL, 2, {57'd0, model_control[2] & 7'b1111110}, 1'b0, rdata);
        done_cycle = cycle;
      end
      begin
        repeat (8) begin
          @(posedge clk);
          if (u_assoc_lookup.pn_write && u_assoc_lookup.stage3_index == 7'd2) begin
            pn_write_cycle = cycle;
          end
        end
      end
    join
    if (pn_write_cycle < 0 || done_cycle <= pn_write_cycle) begin
      fail($sformatf("disable answered at %0d, PN write at %0d", done_cycle, pn_write_cycle));
    end
    model_control[2] = model_control[2] & 7'b1111110;
    wait_idle();
    send_frame(60, 1, 2, 1'b1, MODE_NORMAL);
    wait_idle();
    check_pn(2);
    command(OP_PN_WRITE, 2, 64'd500, 1'b0, rdata);
    model_pn[2] = 64'd500;
    check_pn(2);
    command(OP_PERMIT, 2, 64'd0, 1'b0, rdata);

    // throughput
    measure(1518, 24, "max_frame");
    measure(64, 24, "frame_64");
    measure(14, 24, "frame_14");

    // final state
    check_pn(1);
    check_pn(4);
    check_pn(5);
    if (seen_runt != expect_runt || seen_oversize != expect_oversize || seen_disabled != expect_disabled
        || seen_exhausted != expect_exhausted) begin
      fail($sformatf("drop counts runt %0d/%0d oversize %0d/%0d disabled %0d/%0d exhausted %0d/%0d",
                     seen_runt, expect_runt, seen_oversize, expect_oversize, seen_disabled, expect_disabled,
                     seen_exhausted, expect_exhausted));
    end
    $display("FIGURE smallest_lookup_gap %0d", smallest_lookup_gap);
    $display("FIGURE smallest_first_beat_gap %0d", smallest_first_gap);
    $display("FIGURE most_words_after_ready_low %0d", most_words_after_low);
    $display("frames checked %0d, drops runt %0d oversize %0d disabled %0d exhausted %0d", frames_checked,
             seen_runt, seen_oversize, seen_disabled, seen_exhausted);
    if (errors == 0) begin
      $display("PASS top_core_tb");
    end else begin
      $display("FAIL top_core_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $display("FAIL top_core_tb: timeout");
    $finish;
  end

endmodule
