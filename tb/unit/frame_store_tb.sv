`timescale 1ps/1ps

module frame_store_tb;

  localparam int HEADER_WORDS = 10;
  localparam int HEADER_LINES = 5;
  localparam int MAXIMUM_LENGTH = 1522;
  localparam longint STALL_LIMIT = 200000;

  // clocks and divider, advanced in one process so that both clocks rise in the same step
  logic       clk_1g;
  logic       clk_500;
  logic [1:0] divider;
  longint     cycle;

  initial begin
    clk_1g = 1'b0;
    clk_500 = 1'b0;
    divider = 2'd0;
    cycle = 0;
  end

  always begin
    #500;
    clk_1g = 1'b1;
    divider = divider + 2'd1;
    clk_500 = divider[0];
    cycle = cycle + 1;
    #500;
    clk_1g = 1'b0;
  end

  // resets and clock gates
  logic core_rst_n;
  logic rst_n;
  logic rst_bank_n;
  logic clk_ingress;
  logic clk_bank;
  logic ingress_active;
  logic bank_active;

  reset_sync u_reset_fast (
    .clk    (clk_1g),
    .arst_n (core_rst_n),
    .rst_n  (rst_n)
  );

  reset_sync u_reset_bank (
    .clk    (clk_500),
    .arst_n (core_rst_n),
    .rst_n  (rst_bank_n)
  );

  clock_gate u_ingress_gate (
    .clk         (clk_1g),
    .enable      (ingress_active),
    .test_enable (1'b0),
    .gated_clk   (clk_ingress)
  );

  clock_gate u_bank_gate (
    .clk         (clk_500),
    .enable      (bank_active),
    .test_enable (1'b0),
    .gated_clk   (clk_bank)
  );

  // partition boundary registers
  logic        port_valid;
  logic [63:0] port_data;
  logic [7:0]  port_keep;
  logic        port_head;
  logic        port_last;
  logic        port_discard;
  logic        port_ready;
  logic        port_space;

  logic        ing_valid;
  logic [63:0] ing_data;
  logic [7:0]  ing_keep;
  logic        ing_head;
  logic        ing_last;
  logic        ing_discard;
  logic        ing_ready;
  logic        ing_space;

  always_ff @(posedge clk_1g) begin
    ing_valid <= port_valid;
    ing_data <= port_data;
    ing_keep <= port_keep;
    ing_head <= port_head;
    ing_last <= port_last;
    ing_discard <= port_discard;
    port_ready <= ing_ready;
    port_space <= ing_space;
  end

  // device under test
  logic         frame_avail;
  logic [10:0]  frame_length;
  logic         frame_take;
  logic         line_valid;
  logic         line_ready;
  logic [127:0] line_data;
  logic         line_head;
  logic         line_last;
  logic         count_discarded;

  frame_store u_dut (
    .clk_ingress     (clk_ingress),
    .clk_fast        (clk_1g),
    .clk_bank        (clk_bank),
    .rst_n           (rst_n),
    .rst_bank_n      (rst_bank_n),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_keep        (ing_keep),
    .ing_head        (ing_head),
    .ing_last        (ing_last),
    .ing_discard     (ing_discard),
    .ing_ready       (ing_ready),
    .ing_space       (ing_space),
    .frame_avail     (frame_avail),
    .frame_length    (frame_length),
    .frame_take      (frame_take),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_data       (line_data),
    .line_head       (line_head),
    .line_last       (line_last),
    .count_discarded (count_discarded),
    .ingress_active  (ingress_active),
    .bank_active     (bank_active)
  );

  // test settings, changed between phases
  int  frames_to_send;
  int  length_mode;
  int  cut_percent;
  int  overrun_next;
  int  word_gap_percent;
  int  frame_gap_limit;
  int  reaction_fixed;
  int  stall_percent;
  int  take_delay_limit;
  int  line_period;
  bit  consumer_hold;
  bit  measuring;

  // results
  int  errors;
  int  frames_sent;
  int  frames_received;
  int  cuts_expected;
  int  cuts_counted;
  int  space_refusals;
  int  cold_ingress_starts;
  int  cold_bank_takes;
  longint last_progress;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL frame_store_tb: too many errors");
      $finish;
    end
  endtask

  // expected frames, in order
  int          expected_length [$];
  logic [63:0] expected_words [$];

  function automatic int data_words(input int length);
    return (length + 7) / 8;
  endfunction

  function automatic int data_lines(input int length);
    return (length + 15) / 16;
  endfunction

  int directed_length [$];

  function automatic int pick_length();
    int choice;
    if (directed_length.size() != 0) begin
      return directed_length.pop_front();
    end
    choice = $urandom_range(99);
    case (length_mode)
      1: return $urandom_range(40, 14);
      2: return MAXIMUM_LENGTH;
      3: return 1518;
      default: begin
        if (choice < 25) return $urandom_range(64, 14);
        if (choice < 45) return $urandom_range(MAXIMUM_LENGTH, 1500);
        if (choice < 50) return 14 + $urandom_range(3);
        return $urandom_range(MAXIMUM_LENGTH, 14);
      end
    endcase
  endfunction

  // source: the top's header builder, which stops within four cycles of seeing ing_ready low
  logic [63:0] source_word [$];
  int          source_length;
  bit          source_cut;
  bit          source_overrun;
  int          source_index;
  int          source_words;
  bit          source_busy;
  int          source_gap;
  int          source_reaction;
  longint      source_last_start;
  logic [3:0]  ready_history;
  bit          word_allowed;
  longint      busy_cycles;
  longint      busy_words;

  always @(posedge clk_1g) begin
    ready_history <= {ready_history[2:0], port_ready};
  end

  always_comb begin
    case (source_reaction)
      1: word_allowed = port_ready;
      2: word_allowed = ready_history[0];
      3: word_allowed = ready_history[1];
      default: word_allowed = ready_history[2];
    endcase
  end

  task automatic build_frame();
    logic [63:0] word;
    source_cut = ($urandom_range(99) < cut_percent);
    source_overrun = (overrun_next != 0);
    overrun_next = 0;
    if (source_cut) begin
      source_length = MAXIMUM_LENGTH;
    end else if (source_overrun) begin
      source_length = 1700 + $urandom_range(200);
    end else begin
      source_length = pick_length();
    end
    source_words = HEADER_WORDS + data_words(source_length);
    source_word.delete();
    for (int i = 0; i < source_words; i++) begin
      word = {$urandom(), $urandom()};
      source_word.push_back(word);
    end
    if (!source_cut && !source_overrun) begin
      expected_length.push_back(source_length);
      foreach (source_word[i]) begin
        expected_words.push_back(source_word[i]);
      end
    end
    source_reaction = (reaction_fixed != 0) ? reaction_fixed : $urandom_range(4, 1);
  endtask

  always @(posedge clk_1g) begin
    if (!rst_n || !reset_seen) begin
      port_valid <= 1'b0;
      source_busy = 1'b0;
      source_gap = 0;
    end else if (!source_busy) begin
      port_valid <= 1'b0;
      if (source_gap > 0) begin
        source_gap--;
      end else if (frames_to_send > 0 && (cycle - source_last_start) > 8 && word_allowed) begin
        if (!port_space) begin
          space_refusals++;
        end else begin
          build_frame();
          frames_to_send--;
          source_busy = 1'b1;
          source_index = 0;
          source_last_start = cycle;
          if (!ingress_active) begin
            cold_ingress_starts++;
          end
        end
      end
    end
    if (rst_n && reset_seen && source_busy) begin
      busy_cycles++;
      if (word_allowed && ($urandom_range(99) >= word_gap_percent || source_index == 0)) begin
        port_valid <= 1'b1;
        port_data <= source_word[source_index];
        port_head <= (source_index < HEADER_WORDS);
        port_last <= (source_index == source_words - 1);
        port_discard <= source_cut && (source_index == source_words - 1);
        if (source_index == source_words - 1) begin
          port_keep <= 8'((16'd1 << (source_length - 8 * (data_words(source_length) - 1))) - 16'd1);
        end else begin
          port_keep <= 8'hFF;
        end
        source_index++;
        busy_words++;
        if (source_index == source_words) begin
          source_busy = 1'b0;
          source_gap = $urandom_range(frame_gap_limit);
          frames_sent++;
          if (source_cut || source_overrun) begin
            cuts_expected++;
          end
        end
      end else begin
        port_valid <= 1'b0;
      end
    end
  end

  // consumer: the transmit side
  int          taken_length [$];
  int          line_index;
  int          take_delay;
  bit          take_want;
  longint      frame_first_line;
  longint      previous_line;
  int          frame_line_count;
  int          worst_line_gap;
  real         worst_line_rate;
  int          measured_frames;
  longint      take_cycle;
  longint      first_line_shortest;
  longint      first_line_longest;

  assign frame_take = frame_avail & take_want;

  always @(posedge clk_1g) begin
    if (!rst_n || !reset_seen) begin
      take_want <= 1'b0;
      line_ready <= 1'b0;
      taken_length.delete();
      line_index = 0;
      take_delay = 0;
    end else begin
      if (frame_take) begin
        if (expected_length.size() == 0) begin
          fail("frame offered with none outstanding");
        end else begin
          if (int'(frame_length) != expected_length[0]) begin
            fail($sformatf("frame_length %0d, expected %0d", frame_length, expected_length[0]));
          end
          if (!bank_active) begin
            cold_bank_takes++;
          end
          if (taken_length.size() == 0 && line_index == 0 && stall_percent == 0) begin
            take_cycle = cycle;
          end else begin
            take_cycle = 0;
          end
          taken_length.push_back(expected_length.pop_front());
        end
        take_delay = $urandom_range(take_delay_limit);
      end

      if (line_valid && line_ready) begin
        check_line();
      end

      if (take_delay > 0) begin
        take_delay--;
      end
      take_want <= !consumer_hold && take_delay == 0 && taken_length.size() < 2;
      if (line_period != 0) begin
        line_ready <= (cycle % longint'(line_period)) == 0;
      end else begin
        line_ready <= ($urandom_range(99) >= stall_percent);
      end
    end
  end

  task automatic check_line();
    int length;
    int words;
    int word_low;
    int word_high;
    int last_line;
    logic [63:0] mask;
    if (taken_length.size() == 0) begin
      fail("line delivered without a frame taken");
      return;
    end
    length = taken_length[0];
    words = HEADER_WORDS + data_words(length);
    last_line = HEADER_LINES + data_lines(length) - 1;
    word_low = 2 * line_index;
    word_high = word_low + 1;
    if (line_head != (line_index < HEADER_LINES)) begin
      fail($sformatf("line_head wrong on line %0d", line_index));
    end
    if (line_last != (line_index == last_line)) begin
      fail($sformatf("line_last wrong on line %0d of %0d", line_index, last_line));
    end
    mask = '1;
    if (word_low == words - 1 && (length % 8) != 0) begin
      mask = (64'd1 << (8 * (length % 8))) - 64'd1;
    end
    if ((line_data[63:0] & mask) != (expected_words[word_low] & mask)) begin
      fail($sformatf("line %0d low word %h, expected %h", line_index, line_data[63:0], expected_words[word_low]));
    end
    if (word_high < words) begin
      mask = '1;
      if (word_high == words - 1 && (length % 8) != 0) begin
        mask = (64'd1 << (8 * (length % 8))) - 64'd1;
      end
      if ((line_data[127:64] & mask) != (expected_words[word_high] & mask)) begin
        fail($sformatf("line %0d high word %h, expected %h", line_index, line_data[127:64], expected_words[word_high]));
      end
    end
    if (line_index == 0) begin
      frame_first_line = cycle;
      if (take_cycle != 0) begin
        first_line_shortest = (cycle - take_cycle < first_line_shortest) ? cycle - take_cycle : first_line_shortest;
        first_line_longest = (cycle - take_cycle > first_line_longest) ? cycle - take_cycle : first_line_longest;
        take_cycle = 0;
      end
    end else if (measuring && int'(cycle - previous_line) > worst_line_gap) begin
      worst_line_gap = int'(cycle - previous_line);
    end
    previous_line = cycle;
    last_progress = cycle;
    if (line_index == last_line) begin
      if (measuring) begin
        measured_frames++;
        if (real'(cycle - frame_first_line) / real'(last_line) > worst_line_rate) begin
          worst_line_rate = real'(cycle - frame_first_line) / real'(last_line);
        end
      end
      for (int i = 0; i < words; i++) begin
        void'(expected_words.pop_front());
      end
      void'(taken_length.pop_front());
      frames_received++;
      line_index = 0;
    end else begin
      line_index++;
    end
  endtask

  // monitors
  bit  reset_seen;
  int  gated_edges_ingress;
  int  gated_edges_bank;
  int  reset_cycles;

  always @(posedge clk_ingress) begin
    gated_edges_ingress++;
  end

  always @(posedge clk_bank) begin
    gated_edges_bank++;
  end

  always @(posedge clk_1g) begin
    if (count_discarded && reset_seen && rst_n) begin
      cuts_counted++;
    end
    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    // At power-up the plain stages of the reset synchronizer can release rst_n for a cycle, so
    // checking starts only after a reset of full length.
    if (reset_cycles > 4) begin
      reset_seen = 1'b1;
    end
    if (reset_cycles > 4) begin
      if (port_ready || port_space || frame_avail || line_valid) begin
        fail("ing_ready, ing_space, frame_avail or line_valid high in reset");
      end
    end
    if (rst_n && (cycle - last_progress) > STALL_LIMIT) begin
      fail("no progress");
      $display("FAIL frame_store_tb: stalled");
      $finish;
    end
  end

  // phases
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_1g);
  endtask

  task automatic drain();
    last_progress = cycle;
    while (frames_to_send > 0 || source_busy || expected_length.size() != 0 || taken_length.size() != 0) begin
      @(posedge clk_1g);
    end
    wait_cycles(20);
  endtask

  task automatic set_random_traffic();
    length_mode = 0;
    cut_percent = 5;
    word_gap_percent = 10;
    frame_gap_limit = 20;
    reaction_fixed = 0;
    stall_percent = 30;
    take_delay_limit = 50;
    consumer_hold = 1'b0;
  endtask

  // the raw reset is pulsed for 0.3 to 2.5 ns at a random point of the clock period
  task automatic pulse_reset();
    int offset;
    int width;
    offset = $urandom_range(900, 50);
    width = $urandom_range(2500, 300);
    repeat (offset) #1;
    core_rst_n = 1'b0;
    repeat (width) #1;
    core_rst_n = 1'b1;
    wait (rst_n == 1'b0);
    frames_to_send = 0;
    expected_length.delete();
    expected_words.delete();
    cuts_expected = 0;
    cuts_counted = 0;
    wait (rst_n == 1'b1 && rst_bank_n == 1'b1);
    wait_cycles(2);
    cuts_counted = 0;
    cuts_expected = 0;
    if (frame_avail || line_valid || count_discarded) begin
      fail("frame store not empty after reset");
    end
  endtask

  task automatic check_cuts(input string phase);
    if (cuts_counted != cuts_expected) begin
      fail($sformatf("%s: %0d discards counted, %0d expected", phase, cuts_counted, cuts_expected));
    end
  endtask

  initial begin
    longint cycles_before;
    longint words_before;
    int refusals_before;
    int idle_ingress;
    int idle_bank;

    errors = 0;
    reset_seen = 1'b0;
    line_period = 0;
    frames_to_send = 0;
    overrun_next = 0;
    measuring = 1'b0;
    worst_line_gap = 0;
    worst_line_rate = 0.0;
    take_cycle = 0;
    first_line_shortest = 1000;
    first_line_longest = 0;
    source_last_start = 0;
    source_reaction = 4;
    set_random_traffic();
    core_rst_n = 1'b0;
    wait_cycles(12);
    core_rst_n = 1'b1;
    @(posedge rst_bank_n);
    wait_cycles(4);

    // random traffic with cut frames
    frames_to_send = 300;
    drain();
    check_cuts("random");
    $display("random traffic: %0d frames received, %0d discarded, %0d started with the ingress clock stopped, %0d taken with the bank clock stopped",
             frames_received, cuts_counted, cold_ingress_starts, cold_bank_takes);

    // back-to-back maximum frames, consumer always ready
    length_mode = 3;
    cut_percent = 0;
    word_gap_percent = 0;
    frame_gap_limit = 0;
    reaction_fixed = 4;
    stall_percent = 0;
    take_delay_limit = 0;
    measuring = 1'b1;
    cycles_before = busy_cycles;
    words_before = busy_words;
    frames_to_send = 40;
    drain();
    measuring = 1'b0;
    $display("back-to-back 1518-byte frames: worst %0.2f cycles a line over a frame, longest gap %0d cycles, ingress %0.3f words a cycle within frames",
             worst_line_rate, worst_line_gap, real'(busy_words - words_before) / real'(busy_cycles - cycles_before));
    if (worst_line_rate > 4.0) begin
      fail("reader below one line every four cycles");
    end

    // the same with the consumer at the cipher's rate of one line every ten cycles
    line_period = 10;
    cycles_before = busy_cycles;
    words_before = busy_words;
    frames_to_send = 40;
    drain();
    line_period = 0;
    $display("back-to-back 1518-byte frames, one line taken every 10 cycles: ingress %0.3f words a cycle within frames",
             real'(busy_words - words_before) / real'(busy_cycles - cycles_before));

    // ingress alone at full rate
    consumer_hold = 1'b1;
    length_mode = 2;
    cycles_before = busy_cycles;
    words_before = busy_words;
    frames_to_send = 2;
    while (frames_to_send > 0 || source_busy) @(posedge clk_1g);
    $display("ingress alone: %0.3f words a cycle within two 1522-byte frames",
             real'(busy_words - words_before) / real'(busy_cycles - cycles_before));
    if (busy_words - words_before != busy_cycles - cycles_before) begin
      fail("ingress below full rate with the banks free");
    end
    consumer_hold = 1'b0;
    drain();

    // full banks and full queue, then random consumer stalls
    set_random_traffic();
    cut_percent = 0;
    consumer_hold = 1'b1;
    refusals_before = space_refusals;
    length_mode = 1;
    frames_to_send = 20;
    wait_cycles(3000);
    if (expected_length.size() != 8 || space_refusals == refusals_before) begin
      fail($sformatf("queue limit: %0d frames held", expected_length.size()));
    end
    consumer_hold = 1'b0;
    drain();
    consumer_hold = 1'b1;
    refusals_before = space_refusals;
    length_mode = 2;
    word_gap_percent = 0;
    frame_gap_limit = 0;
    directed_length = '{1000, 1522, 1522, 1522};
    frames_to_send = 4;
    wait_cycles(3000);
    if (expected_length.size() != 2 || space_refusals == refusals_before) begin
      fail($sformatf("bank limit: %0d frames held", expected_length.size()));
    end
    consumer_hold = 1'b0;
    set_random_traffic();
    cut_percent = 0;
    frames_to_send += 60;
    drain();
    $display("backpressure: queue and bank limits reached, %0d refused starts in total", space_refusals);

    // frame with no cut beyond the bank's frame size
    cuts_counted = 0;
    cuts_expected = 0;
    overrun_next = 1;
    frames_to_send = 10;
    drain();
    check_cuts("overrun");

    // resets in mid-traffic, each followed by traffic from the first cycle
    for (int i = 0; i < 12; i++) begin
      set_random_traffic();
      cut_percent = 10;
      if (i % 3 == 1) begin
        stall_percent = 0;
        take_delay_limit = 0;
        word_gap_percent = 0;
        frame_gap_limit = 0;
      end
      frames_to_send = 1000;
      wait_cycles($urandom_range(3000, 20));
      pulse_reset();
      frame_gap_limit = 0;
      frames_to_send = 30;
      drain();
      check_cuts("after reset");
    end
    $display("resets: 12 in mid-traffic, traffic clean after each");

    // idle, then one frame from cold clocks
    wait_cycles(10);
    if (ingress_active || bank_active) begin
      fail("activity still high when idle");
    end
    idle_ingress = gated_edges_ingress;
    idle_bank = gated_edges_bank;
    wait_cycles(300);
    if (gated_edges_ingress != idle_ingress || gated_edges_bank != idle_bank) begin
      fail("gated clocks running while idle");
    end
    set_random_traffic();
    cut_percent = 0;
    frames_to_send = 1;
    drain();
    wait_cycles(10);
    if (ingress_active || bank_active) begin
      fail("activity still high after the last frame");
    end
    if (cold_ingress_starts == 0 || cold_bank_takes == 0) begin
      fail("no frame began with the clocks stopped");
    end

    $display("take to first line, consumer idle and ready: %0d to %0d cycles", first_line_shortest, first_line_longest);
    $display("frames sent %0d, received %0d, refused starts %0d", frames_sent, frames_received, space_refusals);
    if (errors == 0) begin
      $display("PASS frame_store_tb");
    end else begin
      $display("FAIL frame_store_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
