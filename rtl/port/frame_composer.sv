module frame_composer #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [SLOT_BITS:0]      header_pointer,
  input  logic [SLOT_BITS:0]      head_pointer,
  input  logic [SLOTS-1:0][10:0]  slot_length,
  input  logic [SLOTS-1:0]        slot_protect,
  input  logic [SLOTS-1:0]        slot_explicit_sci,
  input  logic [SLOTS-1:0][127:0] slot_sectag,
  input  logic [SLOTS-1:0]        slot_sync,

  input  logic                    plain_valid,
  input  logic [127:0]            plain_data,
  output logic                    plain_pop,

  input  logic                    keystream_valid,
  input  logic [127:0]            keystream,
  output logic                    keystream_pop,

  input  logic                    write_space,
  output logic                    write_valid,
  output logic [63:0]             write_data,

  output logic                    stamp_keystream_valid,
  output logic [SLOT_BITS-1:0]    stamp_keystream_slot,
  output logic [63:0]             stamp_keystream,

  output logic [SLOT_BITS:0]      frame_pointer,
  output logic                    frame_loaded,
  output logic [10:0]             cost
);

  logic [SLOT_BITS-1:0] slot;
  logic [10:0]          length;
  logic                 protect;
  logic                 explicit_sci;
  logic [127:0]         sectag;
  logic [SLOT_BITS:0]   frames_ahead;
  logic [6:0]           block_count;

  logic [6:0]           line_index;
  logic [6:0]           last_line;
  logic [7:0]           last_word;
  logic                 emitting;
  logic [2:0]           beat_index;
  logic [2:0]           beat_total;
  logic [2:0]           data_total;
  logic                 first_line;
  logic                 final_line;

  logic                 need_keystream;
  logic                 line_step;
  logic [127:32]        previous_keystream;
  logic [127:0]         mask;
  logic [127:0]         line_mask;
  logic [127:0]         keep_mask;
  logic [127:0]         line_cipher;
  logic [127:0]         line_register;
  logic                 second_word;
  logic [2:0]           step_data_total;

  logic [63:0]          beat;

  assign slot = frame_pointer[SLOT_BITS-1:0];
  assign length = slot_length[slot];
  assign protect = slot_protect[slot];
  assign explicit_sci = slot_explicit_sci[slot];
  assign sectag = slot_sectag[slot];
  assign frames_ahead = frame_pointer - head_pointer;

  // line step
  assign need_keystream = line_index < block_count;
  assign line_step = frame_loaded && !emitting && plain_valid && (keystream_valid || !need_keystream);
  assign plain_pop = line_step;
  assign keystream_pop = line_step && need_keystream;

  // GCM blocks start 12 bytes into a line. A line takes bytes 4 to 15 of the previous block and bytes 0 to 3 of its own.
  assign mask[95:0] = (line_index == 7'd0) ? 96'd0 : previous_keystream[127:32];
  assign mask[127:96] = need_keystream ? keystream[31:0] : 32'd0;
  assign line_mask = protect ? mask : 128'd0;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep_mask[8*i +: 8] = ({line_index, 4'(i)} < length) ? 8'hFF : 8'h00;
    end
    if (line_index == 7'd1 && slot_sync[slot]) begin
      keep_mask[111:48] = 64'd0;
    end
  end

  assign line_cipher = (plain_data ^ line_mask) & keep_mask;

  assign second_word = {line_index, 1'b1} <= last_word;
  always_comb begin
    if (line_index == 7'd0) begin
      step_data_total = protect ? (explicit_sci ? 3'd4 : 3'd3) : 3'd2;
    end else begin
      step_data_total = second_word ? 3'd2 : 3'd1;
    end
  end

  // frame and line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pointer <= '0;
      frame_loaded <= 1'b0;
      emitting <= 1'b0;
      line_index <= 7'd0;
      beat_index <= 3'd0;
    end else begin
      if (!frame_loaded && frame_pointer != header_pointer && frames_ahead <= 1) begin
        frame_loaded <= 1'b1;
        line_index <= 7'd0;
      end
      if (line_step) begin
        emitting <= 1'b1;
        beat_index <= 3'd0;
      end else if (emitting && write_space) begin
        beat_index <= beat_index + 3'd1;
        if (beat_index == beat_total - 3'd1) begin
          emitting <= 1'b0;
          if (final_line) begin
            frame_loaded <= 1'b0;
            frame_pointer <= frame_pointer + 1'b1;
          end else begin
            line_index <= line_index + 7'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!frame_loaded) begin
      block_count <= protect ? 7'((length + 11'd3) >> 4) : 7'd0;
      cost <= protect ? 11'((length + 11'd3) >> 4) * 11'd10 : 11'd0;
      last_line <= 7'((length - 11'd1) >> 4);
      last_word <= 8'((length - 11'd1) >> 3);
    end else if (keystream_pop) begin
      cost <= cost - 11'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (keystream_pop) begin
      previous_keystream <= keystream[127:32];
    end
    if (line_step) begin
      line_register <= line_cipher;
      first_line <= line_index == 7'd0;
      final_line <= line_index == last_line;
      data_total <= step_data_total;
      beat_total <= step_data_total + ((protect && line_index == last_line) ? 3'd2 : 3'd0);
    end
  end

  // correctionField keystream for the stamp unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_keystream_valid <= 1'b0;
    end else begin
      stamp_keystream_valid <= line_step && line_index == 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_step && line_index == 7'd1) begin
      stamp_keystream_slot <= slot;
      stamp_keystream <= line_mask[111:48];
    end
  end

  // beat select
  always_comb begin
    beat = 64'd0;
    if (beat_index < data_total) begin
      if (!first_line || beat_index == 3'd0) begin
        beat = beat_index[0] ? line_register[127:64] : line_register[63:0];
      end else if (!protect) begin
        beat = line_register[127:64];
      end else if (beat_index == 3'd1) begin
        beat = {sectag[31:0], line_register[95:64]};
      end else if (beat_index == data_total - 3'd1) begin
        beat = {line_register[127:96], explicit_sci ? sectag[127:96] : sectag[63:32]};
      end else begin
        beat = sectag[95:32];
      end
    end
  end

  assign write_valid = emitting && write_space;
  assign write_data = beat;

endmodule
