module frame_store (
  input  logic         clk_ingress,
  input  logic         clk_fast,
  input  logic         clk_bank,
  input  logic         rst_n,
  input  logic         rst_bank_n,

  input  logic         ing_valid,
  input  logic [63:0]  ing_data,
  input  logic [7:0]   ing_keep,
  input  logic         ing_head,
  input  logic         ing_last,
  input  logic         ing_discard,
  output logic         ing_ready,
  output logic         ing_space,

  output logic         frame_avail,
  output logic [10:0]  frame_length,
  input  logic         frame_take,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [127:0] line_data,
  output logic         line_head,
  output logic         line_last,

  output logic         count_discarded,
  output logic         ingress_active,
  output logic         bank_active
);

  logic         store_rst_n;

  logic         word_pending;
  logic [3:0]   stage_write_pointer;
  logic [3:0]   stage_read_pointer;
  logic [127:0] stage_data;
  logic         stage_last;
  logic         stage_discard;
  logic [3:0]   stage_bytes;

  logic         read_request;
  logic         read_priority;
  logic [7:0]   read_address;
  logic         read_grant;
  logic [8:0]   bank_read_pointer;

  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data;

  logic         push_valid;
  logic [10:0]  push_length;
  logic         pop;
  logic         frame_waiting;
  logic [10:0]  head_length;
  logic [3:0]   queue_release_pointer;

  logic         writer_busy;
  logic         reader_busy;
  logic         line_pending;

  // Either reset clears both clock domains, so the pointers that cross between them always agree.
  assign store_rst_n = rst_n & rst_bank_n;

  ingress_capture u_ingress_capture (
    .clk_fast              (clk_fast),
    .clk_ingress           (clk_ingress),
    .rst_n                 (store_rst_n),
    .ing_valid             (ing_valid),
    .ing_data              (ing_data),
    .ing_keep              (ing_keep),
    .ing_head              (ing_head),
    .ing_last              (ing_last),
    .ing_discard           (ing_discard),
    .ing_ready             (ing_ready),
    .ing_space             (ing_space),
    .word_pending          (word_pending),
    .count_discarded       (count_discarded),
    .stage_write_pointer   (stage_write_pointer),
    .stage_read_pointer    (stage_read_pointer),
    .stage_data            (stage_data),
    .stage_last            (stage_last),
    .stage_discard         (stage_discard),
    .stage_bytes           (stage_bytes),
    .bank_read_pointer     (bank_read_pointer),
    .queue_release_pointer (queue_release_pointer)
  );

  bank_writer u_bank_writer (
    .clk_bank            (clk_bank),
    .rst_n               (store_rst_n),
    .stage_write_pointer (stage_write_pointer),
    .stage_read_pointer  (stage_read_pointer),
    .stage_data          (stage_data),
    .stage_last          (stage_last),
    .stage_discard       (stage_discard),
    .stage_bytes         (stage_bytes),
    .read_request        (read_request),
    .read_priority       (read_priority),
    .read_address        (read_address),
    .read_grant          (read_grant),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .push_valid          (push_valid),
    .push_length         (push_length),
    .writer_busy         (writer_busy)
  );

  frame_queue u_frame_queue (
    .clk_bank        (clk_bank),
    .clk_fast        (clk_fast),
    .rst_n           (store_rst_n),
    .push_valid      (push_valid),
    .push_length     (push_length),
    .pop             (pop),
    .frame_waiting   (frame_waiting),
    .head_length     (head_length),
    .release_pointer (queue_release_pointer),
    .frame_take      (frame_take),
    .frame_avail     (frame_avail),
    .frame_length    (frame_length)
  );

  frame_reader u_frame_reader (
    .clk_bank          (clk_bank),
    .clk_line          (clk_ingress),
    .rst_n             (store_rst_n),
    .frame_waiting     (frame_waiting),
    .head_length       (head_length),
    .pop               (pop),
    .read_request      (read_request),
    .read_priority     (read_priority),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .bank_read_data    (bank_read_data),
    .bank_read_pointer (bank_read_pointer),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_data         (line_data),
    .line_head         (line_head),
    .line_last         (line_last),
    .reader_busy       (reader_busy),
    .line_pending      (line_pending)
  );

  // banks, bytes 0 to 7 and 8 to 15 of a line
  bank_ram u_bank_low (
    .clk   (clk_bank),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_address),
    .wdata (bank_write_data[63:0]),
    .rdata (bank_read_data[63:0])
  );

  bank_ram u_bank_high (
    .clk   (clk_bank),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_address),
    .wdata (bank_write_data[127:64]),
    .rdata (bank_read_data[127:64])
  );

  // clock enables, on the ungated clock so that new words, takes and lines are seen at once
  always_ff @(posedge clk_fast) begin
    if (!store_rst_n) begin
      ingress_active <= 1'b1;
      bank_active <= 1'b1;
    end else begin
      ingress_active <= ing_valid | word_pending | line_pending;
      bank_active <= ing_valid | word_pending | writer_busy | reader_busy;
    end
  end

endmodule
