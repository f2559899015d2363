module transmit_path #(
  parameter int GHASH_DIGIT = 32,
  parameter logic [1:0] TX_EDGE_COUNT = 2'd1
) (
  input  logic         clk_parser,
  input  logic         clk_cipher,
  input  logic         clk_tx,
  input  logic         clk_tx_slow,
  input  logic         clk_tx_free,
  input  logic         rst_n,
  input  logic         rst_slow_n,
  input  logic [1:0]   divider_count,

  input  logic [63:0]  tod_q,
  input  logic [63:0]  sci,
  input  logic [31:0]  depart_offset,
  input  logic         one_step_enable,

  input  logic         frame_avail,
  input  logic [10:0]  frame_length,
  output logic         frame_take,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [127:0] line_data,
  input  logic         line_head,
  input  logic         line_last,

  output logic         count_tx_frame,
  output logic         count_sync_corrected,
  output logic         count_sync_tagged,

  output logic         tx_tvalid,
  output logic [63:0]  tx_tdata,
  output logic [7:0]   tx_tkeep,
  output logic         tx_tlast,
  input  logic         tx_tready,

  output logic         parser_active,
  output logic         cipher_active,
  output logic         tx_active
);

  localparam int SLOTS = 2;
  localparam int SLOT_BITS = 1;
  localparam int FIFO_DEPTH = 48;
  localparam int ADDRESS_BITS = 6;
  localparam int TAG_TAIL = 16 + 2 * (128 / GHASH_DIGIT);

  logic [SLOT_BITS:0]      header_pointer;
  logic [SLOTS-1:0][127:0] slot_key;
  logic [SLOTS-1:0][127:0] slot_hash_key;
  logic [SLOTS-1:0][95:0]  slot_iv;
  logic [SLOTS-1:0][127:0] slot_sectag;
  logic [SLOTS-1:0][10:0]  slot_length;
  logic [SLOTS-1:0]        slot_protect;
  logic [SLOTS-1:0]        slot_explicit_sci;
  logic [SLOTS-1:0]        slot_parsed;
  logic [SLOTS-1:0]        slot_sync;
  logic [SLOTS-1:0][127:0] slot_tag_mask;

  logic                    plain_pop;
  logic                    plain_valid;
  logic [127:0]            plain_data;

  logic                    prepare_valid;
  logic [SLOT_BITS-1:0]    prepare_slot;
  logic [63:0]             prepare_correction;
  logic [63:0]             prepare_timestamp;
  logic [1:0]              prepare_beat_shift;

  logic                    aes_start;
  logic [127:0]            aes_key;
  logic [127:0]            aes_block;
  logic                    aes_done;
  logic [127:0]            aes_result;

  logic                    keystream_pop;
  logic                    keystream_valid;
  logic [127:0]            keystream;

  logic                    write_space;
  logic                    write_valid;
  logic [63:0]             write_data;
  logic                    read_advance;
  logic [63:0]             read_data;
  logic [ADDRESS_BITS:0]   read_count;
  logic                    feed_advance;
  logic [63:0]             feed_data;
  logic                    feed_valid;

  logic                    stamp_keystream_valid;
  logic [SLOT_BITS-1:0]    stamp_keystream_slot;
  logic [63:0]             stamp_keystream;
  logic [SLOT_BITS:0]      composer_pointer;
  logic                    composer_loaded;
  logic [10:0]             composer_cost;

  logic [127:0]            ghash_h;
  logic                    ghash_clear;
  logic                    ghash_valid;
  logic [127:0]            ghash_block;
  logic                    ghash_ready;
  logic [127:0]            ghash_y;
  logic [191:0]            icv_window;
  logic                    icv_valid;
  logic [SLOT_BITS:0]      tag_pointer;
  logic                    tag_sync_ready;

  logic [63:0]             correction_bytes;
  logic                    correction_valid;
  logic [SLOT_BITS-1:0]    correction_slot;

  logic [SLOT_BITS:0]      head_pointer;
  logic                    slot_release;
  logic                    icv_consumed;
  logic                    load_beat;
  logic [2:0]              beat_insert;
  logic                    beat_last;
  logic [7:0]              beat_keep;
  logic                    capture;
  logic [SLOT_BITS-1:0]    capture_slot;
  logic                    tready_q;
  logic                    tready_fresh;
  logic                    path_busy;

  frame_parser #(
    .SLOTS       (SLOTS),
    .SLOT_BITS   (SLOT_BITS),
    .QUEUE_LINES (4)
  ) u_parser (
    .clk                (clk_parser),
    .rst_n              (rst_n),
    .frame_avail        (frame_avail),
    .frame_length       (frame_length),
    .frame_take         (frame_take),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_data          (line_data),
    .line_head          (line_head),
    .line_last          (line_last),
    .sci                (sci),
    .one_step_enable    (one_step_enable),
    .slot_release       (slot_release),
    .header_pointer     (header_pointer),
    .slot_key           (slot_key),
    .slot_hash_key      (slot_hash_key),
    .slot_iv            (slot_iv),
    .slot_sectag        (slot_sectag),
    .slot_length        (slot_length),
    .slot_protect       (slot_protect),
    .slot_explicit_sci  (slot_explicit_sci),
    .slot_parsed        (slot_parsed),
    .slot_sync          (slot_sync),
    .plain_pop          (plain_pop),
    .plain_valid        (plain_valid),
    .plain_data         (plain_data),
    .prepare_valid      (prepare_valid),
    .prepare_slot       (prepare_slot),
    .prepare_correction (prepare_correction),
    .prepare_timestamp  (prepare_timestamp),
    .prepare_beat_shift (prepare_beat_shift),
    .count_sync_tagged  (count_sync_tagged),
    .busy               (path_busy)
  );

  stamp_unit #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_stamp (
    .clk                  (clk_cipher),
    .rst_n                (rst_n),
    .tod_q                (tod_q),
    .depart_offset        (depart_offset),
    .prepare_valid        (prepare_valid),
    .prepare_slot         (prepare_slot),
    .prepare_correction   (prepare_correction),
    .prepare_timestamp    (prepare_timestamp),
    .prepare_beat_shift   (prepare_beat_shift),
    .keystream_valid      (stamp_keystream_valid),
    .keystream_slot       (stamp_keystream_slot),
    .keystream_bytes      (stamp_keystream),
    .capture              (capture),
    .capture_slot         (capture_slot),
    .clear                (slot_release),
    .correction_bytes     (correction_bytes),
    .correction_valid     (correction_valid),
    .correction_slot      (correction_slot),
    .count_sync_corrected (count_sync_corrected)
  );

  cipher_control #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_cipher (
    .clk             (clk_cipher),
    .rst_n           (rst_n),
    .header_pointer  (header_pointer),
    .slot_key        (slot_key),
    .slot_iv         (slot_iv),
    .slot_length     (slot_length),
    .slot_protect    (slot_protect),
    .aes_start       (aes_start),
    .aes_key         (aes_key),
    .aes_block       (aes_block),
    .aes_done        (aes_done),
    .aes_result      (aes_result),
    .slot_tag_mask   (slot_tag_mask),
    .keystream_pop   (keystream_pop),
    .keystream_valid (keystream_valid),
    .keystream       (keystream)
  );

  aes_core u_aes (
    .clk       (clk_cipher),
    .rst_n     (rst_n),
    .start     (aes_start),
    .key       (aes_key),
    .block_in  (aes_block),
    .ready     (),
    .done      (aes_done),
    .block_out (aes_result)
  );

  frame_composer #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_composer (
    .clk                   (clk_tx),
    .rst_n                 (rst_n),
    .header_pointer        (header_pointer),
    .head_pointer          (head_pointer),
    .slot_length           (slot_length),
    .slot_protect          (slot_protect),
    .slot_explicit_sci     (slot_explicit_sci),
    .slot_sectag           (slot_sectag),
    .slot_sync             (slot_sync),
    .plain_valid           (plain_valid),
    .plain_data            (plain_data),
    .plain_pop             (plain_pop),
    .keystream_valid       (keystream_valid),
    .keystream             (keystream),
    .keystream_pop         (keystream_pop),
    .write_space           (write_space),
    .write_valid           (write_valid),
    .write_data            (write_data),
    .stamp_keystream_valid (stamp_keystream_valid),
    .stamp_keystream_slot  (stamp_keystream_slot),
    .stamp_keystream       (stamp_keystream),
    .frame_pointer         (composer_pointer),
    .frame_loaded          (composer_loaded),
    .cost                  (composer_cost)
  );

  transmit_fifo #(
    .DEPTH        (FIFO_DEPTH),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_fifo (
    .clk          (clk_tx),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_space  (write_space),
    .read_advance (read_advance),
    .read_data    (read_data),
    .read_count   (read_count),
    .feed_advance (feed_advance),
    .feed_data    (feed_data),
    .feed_valid   (feed_valid)
  );

  tag_builder #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_tag (
    .clk               (clk_cipher),
    .rst_n             (rst_n),
    .header_pointer    (header_pointer),
    .slot_length       (slot_length),
    .slot_protect      (slot_protect),
    .slot_explicit_sci (slot_explicit_sci),
    .slot_hash_key     (slot_hash_key),
    .slot_sync         (slot_sync),
    .slot_tag_mask     (slot_tag_mask),
    .feed_valid        (feed_valid),
    .feed_data         (feed_data),
    .feed_advance      (feed_advance),
    .correction_bytes  (correction_bytes),
    .correction_valid  (correction_valid),
    .correction_slot   (correction_slot),
    .ghash_h           (ghash_h),
    .ghash_clear       (ghash_clear),
    .ghash_valid       (ghash_valid),
    .ghash_block       (ghash_block),
    .ghash_ready       (ghash_ready),
    .ghash_y           (ghash_y),
    .icv_consumed      (icv_consumed),
    .icv_window        (icv_window),
    .icv_valid         (icv_valid),
    .frame_pointer     (tag_pointer),
    .sync_ready        (tag_sync_ready)
  );

  ghash_unit #(
    .DIGIT (GHASH_DIGIT)
  ) u_ghash (
    .clk      (clk_cipher),
    .rst_n    (rst_n),
    .h        (ghash_h),
    .clear    (ghash_clear),
    .in_valid (ghash_valid),
    .in_block (ghash_block),
    .in_ready (ghash_ready),
    .y        (ghash_y),
    .busy     ()
  );

  transmit_scheduler #(
    .SLOTS         (SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .ADDRESS_BITS  (ADDRESS_BITS),
    .TX_EDGE_COUNT (TX_EDGE_COUNT),
    .TAG_TAIL      (TAG_TAIL)
  ) u_scheduler (
    .clk               (clk_tx),
    .rst_n             (rst_n),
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
    .clk_free         (clk_tx_free),
    .rst_n            (rst_slow_n),
    .load_beat        (load_beat),
    .beat_data        (read_data),
    .beat_insert      (beat_insert),
    .beat_last        (beat_last),
    .beat_keep        (beat_keep),
    .correction_bytes (correction_bytes),
    .icv_window       (icv_window),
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

endmodule
