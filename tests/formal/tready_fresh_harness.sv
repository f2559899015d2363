module tready_fresh_harness (
  input  logic             rst_1g_n,
  input  logic             rst_250_n,
  input  logic [1:0]       header_pointer,
  input  logic [1:0][10:0] slot_length,
  input  logic [1:0]       slot_protect,
  input  logic [1:0]       slot_explicit_sci,
  input  logic [1:0]       slot_parsed,
  input  logic [1:0]       slot_sync,
  input  logic [1:0]       composer_pointer,
  input  logic             composer_loaded,
  input  logic [10:0]      composer_cost,
  input  logic [6:0]       read_count,
  input  logic [1:0]       tag_pointer,
  input  logic             tag_sync_ready,
  input  logic             icv_valid,
  input  logic             frame_avail,
  input  logic             path_busy,
  input  logic             tx_tready
);

  // Twelve cycles hold three clk_250 edges, so from any start state the gate enable, then the gate
  // latches and then every register of both units see an edge in reset.
  localparam int RESET_CYCLES = 12;

  logic        clk_1g;
  logic [1:0]  divider_count;
  logic        clk_250;
  logic        clk_tx;
  logic        clk_tx_slow;

  logic [3:0]  start_count = 4'd0;
  logic        started;
  logic        released_1g = 1'b0;
  logic        released_250 = 1'b0;

  logic [1:0]  head_pointer;
  logic        slot_release;
  logic        icv_consumed;
  logic        read_advance;
  logic        load_beat;
  logic [2:0]  beat_insert;
  logic        beat_last;
  logic [7:0]  beat_keep;
  logic        capture;
  logic        capture_slot;
  logic        count_tx_frame;
  logic        tready_q;
  logic        tready_fresh;
  logic        parser_active;
  logic        cipher_active;
  logic        tx_active;
  logic        tx_tvalid;
  logic [63:0] tx_tdata;
  logic [7:0]  tx_tkeep;
  logic        tx_tlast;

  logic        launch_terms;
  logic        frame_taken = 1'b0;

  // clocks
  global_clock u_clock (
    .clk (clk_1g)
  );

  always_ff @(posedge clk_1g) begin
    divider_count <= divider_count + 2'd1;
  end

  assign clk_250 = divider_count[1];

  clock_gate u_gate_tx (
    .clk         (clk_1g),
    .enable      (tx_active),
    .test_enable (1'b0),
    .gated_clk   (clk_tx)
  );

  clock_gate u_gate_tx_slow (
    .clk         (clk_250),
    .enable      (tx_active),
    .test_enable (1'b0),
    .gated_clk   (clk_tx_slow)
  );

  // scheduler and port as in transmit_path
  transmit_scheduler #(
    .SLOTS         (2),
    .SLOT_BITS     (1),
    .ADDRESS_BITS  (6),
    .TX_EDGE_COUNT (2'd1),
    .TAG_TAIL      (24)
  ) u_scheduler (
    .clk               (clk_tx),
    .rst_n             (rst_1g_n),
    .divider_count     (divider_count),
    .header_pointer    (header_pointer),
    .slot_length       (slot_length),
    .slot_protect      (slot_protect),
    .slot_explicit_sci (slot_explicit_sci),
    .slot_parsed       (slot_parsed),
    .slot_sync         (slot_sync),
    .composer_pointer  (composer_pointer),
    .composer_loaded   (composer_loaded),
    .composer_cost     (composer_cost),
    .read_count        (read_count),
    .tag_pointer       (tag_pointer),
    .tag_sync_ready    (tag_sync_ready),
    .icv_valid         (icv_valid),
    .tready_q          (tready_q),
    .tready_fresh      (tready_fresh),
    .head_pointer      (head_pointer),
    .slot_release      (slot_release),
    .icv_consumed      (icv_consumed),
    .read_advance      (read_advance),
    .load_beat         (load_beat),
    .beat_insert       (beat_insert),
    .beat_last         (beat_last),
    .beat_keep         (beat_keep),
    .capture           (capture),
    .capture_slot      (capture_slot),
    .count_tx_frame    (count_tx_frame)
  );

  transmit_port u_port (
    .clk_slow         (clk_tx_slow),
    .clk_free         (clk_250),
    .rst_n            (rst_250_n),
    .load_beat        (load_beat),
    .beat_data        (64'd0),
    .beat_insert      (beat_insert),
    .beat_last        (beat_last),
    .beat_keep        (beat_keep),
    .correction_bytes (64'd0),
    .icv_window       (192'd0),
    .tready_q         (tready_q),
    .tready_fresh     (tready_fresh),
    .frame_avail      (frame_avail),
    .path_busy        (path_busy),
    .parser_active    (parser_active),
    .cipher_active    (cipher_active),
    .tx_active        (tx_active),
    .tx_tvalid        (tx_tvalid),
    .tx_tdata         (tx_tdata),
    .tx_tkeep         (tx_tkeep),
    .tx_tlast         (tx_tlast),
    .tx_tready        (tx_tready)
  );

  // reset at the start only
  always_ff @(posedge clk_1g) begin
    if (!started) begin
      start_count <= start_count + 4'd1;
    end
    released_1g <= released_1g || (started && rst_1g_n);
    released_250 <= released_250 || (started && rst_250_n);
  end

  assign started = start_count == 4'(RESET_CYCLES);

  always_comb begin
    if (!started) begin
      assume (!rst_1g_n && !rst_250_n);
    end
    if (released_1g) begin
      assume (rst_1g_n);
    end
    if (released_250) begin
      assume (rst_250_n);
    end
  end

  // launch without its tready_fresh term
  assign launch_terms = u_scheduler.pre_edge && !u_scheduler.sending && u_scheduler.permit && u_scheduler.tready_q;

  always_comb begin
    if (started) begin
      assert (!launch_terms || u_scheduler.tready_fresh);
    end
  end

  // a launch after the MAC took a tx_tlast beat
  always_ff @(posedge clk_250) begin
    if (started && tx_tvalid && tx_tlast && tx_tready) begin
      frame_taken <= 1'b1;
    end
  end

  always_comb begin
    if (frame_taken) begin
      cover (u_scheduler.launch);
    end
  end

endmodule
