module ingress_capture (
  input  logic         clk_fast,
  input  logic         clk_ingress,
  input  logic         rst_n,

  input  logic         ing_valid,
  input  logic [63:0]  ing_data,
  input  logic [7:0]   ing_keep,
  input  logic         ing_head,
  input  logic         ing_last,
  input  logic         ing_discard,
  output logic         ing_ready,
  output logic         ing_space,

  output logic         word_pending,
  output logic         count_discarded,

  output logic [3:0]   stage_write_pointer,
  input  logic [3:0]   stage_read_pointer,
  output logic [127:0] stage_data,
  output logic         stage_last,
  output logic         stage_discard,
  output logic [3:0]   stage_bytes,

  input  logic [8:0]   bank_read_pointer,
  input  logic [3:0]   queue_release_pointer
);

  localparam int STAGE_LINES = 6;
  localparam int FRAME_LINES = 101;
  localparam int BANK_LINES = 256;
  localparam int QUEUE_DEPTH = 8;

  // Words that can still reach the input after ing_ready is decided low: two already on the port
  // side of the boundary registers and four more while the top reacts.
  localparam int WORDS_IN_FLIGHT = 6;

  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_head;
  logic        word_last;
  logic        word_discard;

  logic        in_frame;
  logic        upper_half;
  logic        overrun;
  logic [6:0]  frame_lines;
  logic [8:0]  frame_start;
  logic [3:0]  frame_count;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;

  logic [127:0] line_data [STAGE_LINES];
  logic [STAGE_LINES-1:0] line_last;
  logic [STAGE_LINES-1:0] line_discard;
  logic [3:0]   line_bytes [STAGE_LINES];

  logic        word_used;
  logic        frame_full;
  logic        word_dropped;
  logic        store_word;
  logic        frame_end;
  logic        frame_cut;
  logic        commit_line;
  logic [2:0]  last_byte;

  logic [3:0]  lines_staged;
  logic [4:0]  words_held;
  logic [8:0]  lines_held;
  logic [9:0]  lines_claimed;
  logic [3:0]  entries_held;
  logic [4:0]  entries_claimed;

  // input register, ungated so that the first word of a frame is never lost
  always_ff @(posedge clk_fast) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (ing_valid) begin
      word_data <= ing_data;
      word_keep <= ing_keep;
      word_head <= ing_head;
      word_last <= ing_last;
      word_discard <= ing_discard;
    end
  end

  assign word_pending = word_valid;

  // word classification
  assign word_used = word_valid & (in_frame | word_head);
  assign frame_full = in_frame & !upper_half & (frame_lines == 7'(FRAME_LINES));
  assign word_dropped = overrun | frame_full;
  assign store_word = word_used & !word_dropped;
  assign frame_end = word_used & word_last;
  assign frame_cut = word_discard | word_dropped;
  assign commit_line = frame_end | (store_word & upper_half);

  always_comb begin
    last_byte = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (word_keep[i]) begin
        last_byte = 3'(i);
      end
    end
  end

  assign write_pointer_next = (write_pointer[2:0] == 3'(STAGE_LINES - 1)) ? {~write_pointer[3], 3'd0} : write_pointer + 4'd1;

  // staging lines
  always_ff @(posedge clk_ingress) begin
    if (store_word & !upper_half) begin
      line_data[write_pointer[2:0]][63:0] <= word_data;
    end
    if (store_word & upper_half) begin
      line_data[write_pointer[2:0]][127:64] <= word_data;
    end
    if (commit_line) begin
      line_last[write_pointer[2:0]] <= frame_end;
      line_discard[write_pointer[2:0]] <= frame_end & frame_cut;
      line_bytes[write_pointer[2:0]] <= {upper_half, last_byte};
    end
  end

  // frame state
  always_ff @(posedge clk_ingress) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      upper_half <= 1'b0;
      overrun <= 1'b0;
      frame_lines <= '0;
      frame_start <= '0;
      frame_count <= '0;
      write_pointer <= '0;
      count_discarded <= 1'b0;
    end else begin
      count_discarded <= frame_end & frame_cut;

      if (commit_line) begin
        write_pointer <= write_pointer_next;
      end

      if (frame_end) begin
        in_frame <= 1'b0;
        upper_half <= 1'b0;
        overrun <= 1'b0;
        frame_lines <= '0;
      end else if (word_used) begin
        in_frame <= 1'b1;
        if (store_word) begin
          upper_half <= !upper_half;
        end
        if (frame_full) begin
          overrun <= 1'b1;
        end
        if (commit_line) begin
          frame_lines <= frame_lines + 7'd1;
        end
      end

      if (frame_end & !frame_cut) begin
        frame_start <= frame_start + 9'(frame_lines) + 9'd1;
        frame_count <= frame_count + 4'd1;
      end
    end
  end

  // staging read port
  always_comb begin
    stage_data = line_data[0];
    stage_last = line_last[0];
    stage_discard = line_discard[0];
    stage_bytes = line_bytes[0];
    for (int i = 1; i < STAGE_LINES; i++) begin
      if (stage_read_pointer[2:0] == 3'(i)) begin
        stage_data = line_data[i];
        stage_last = line_last[i];
        stage_discard = line_discard[i];
        stage_bytes = line_bytes[i];
      end
    end
  end

  assign stage_write_pointer = write_pointer;

  // staging room
  always_comb begin
    if (write_pointer[3] == stage_read_pointer[3]) begin
      lines_staged = {1'b0, write_pointer[2:0]} - {1'b0, stage_read_pointer[2:0]};
    end else begin
      lines_staged = 4'(STAGE_LINES) + {1'b0, write_pointer[2:0]} - {1'b0, stage_read_pointer[2:0]};
    end
  end

  assign words_held = {lines_staged, 1'b0} + 5'(upper_half) + 5'(word_valid) + 5'(ing_valid);

  // bank and queue room, with a maximum-size frame claimed from its first header word
  assign lines_held = frame_start - bank_read_pointer;
  assign lines_claimed = 10'(lines_held) + (in_frame ? 10'(FRAME_LINES) : 10'd0);
  assign entries_held = frame_count - queue_release_pointer;
  assign entries_claimed = 5'(entries_held) + 5'(in_frame);

  always_ff @(posedge clk_fast) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
      ing_space <= 1'b0;
    end else begin
      ing_ready <= (words_held + 5'(WORDS_IN_FLIGHT)) <= 5'(2 * STAGE_LINES);
      ing_space <= (lines_claimed + 10'(FRAME_LINES) <= 10'(BANK_LINES)) & (entries_claimed < 5'(QUEUE_DEPTH));
    end
  end

endmodule
