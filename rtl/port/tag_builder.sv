module tag_builder #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [SLOT_BITS:0]      header_pointer,
  input  logic [SLOTS-1:0][10:0]  slot_length,
  input  logic [SLOTS-1:0]        slot_protect,
  input  logic [SLOTS-1:0]        slot_explicit_sci,
  input  logic [SLOTS-1:0][127:0] slot_hash_key,
  input  logic [SLOTS-1:0]        slot_sync,
  input  logic [SLOTS-1:0][127:0] slot_tag_mask,

  input  logic                    feed_valid,
  input  logic [63:0]             feed_data,
  output logic                    feed_advance,

  input  logic [63:0]             correction_bytes,
  input  logic                    correction_valid,
  input  logic [SLOT_BITS-1:0]    correction_slot,

  output logic [127:0]            ghash_h,
  output logic                    ghash_clear,
  output logic                    ghash_valid,
  output logic [127:0]            ghash_block,
  input  logic                    ghash_ready,
  input  logic [127:0]            ghash_y,

  input  logic                    icv_consumed,
  output logic [191:0]            icv_window,
  output logic                    icv_valid,

  output logic [SLOT_BITS:0]      frame_pointer,
  output logic                    sync_ready
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_AAD_FIRST = 3'd1;
  localparam logic [2:0] PHASE_AAD_SECOND = 3'd2;
  localparam logic [2:0] PHASE_DATA = 3'd3;
  localparam logic [2:0] PHASE_LENGTH = 3'd4;
  localparam logic [2:0] PHASE_FINAL = 3'd5;
  localparam logic [2:0] PHASE_DRAIN = 3'd6;

  logic [2:0]           phase;
  logic [SLOT_BITS-1:0] slot;
  logic [10:0]          length;
  logic                 explicit_sci;
  logic [7:0]           total_beats;
  logic [7:0]           beats_read;
  logic [6:0]           block_count;
  logic [6:0]           block_index;

  logic [191:0]         halves;
  logic [2:0]           half_count;
  logic                 read_beat;
  logic                 keep_beat;
  logic [2:0]           pop_count;
  logic [191:0]         shifted;
  logic [2:0]           shifted_count;

  logic                 form_block;
  logic                 correction_ready;
  logic [127:0]         block_bytes;
  logic [2:0]           aad_halves;
  logic [127:0]         length_block;
  logic [127:0]         tag;
  logic [3:0]           icv_offset;
  logic [191:0]         window;

  function automatic logic [127:0] byte_reverse(input logic [127:0] value);
    for (int i = 0; i < 16; i++) begin
      byte_reverse[8*i +: 8] = value[8*(15-i) +: 8];
    end
  endfunction

  assign slot = frame_pointer[SLOT_BITS-1:0];
  assign aad_halves = explicit_sci ? 3'd3 : 3'd1;
  assign correction_ready = correction_valid && correction_slot == slot;

  // beat read
  assign keep_beat = phase == PHASE_AAD_FIRST || phase == PHASE_AAD_SECOND || phase == PHASE_DATA;
  assign read_beat = phase != PHASE_IDLE && feed_valid && beats_read != total_beats && (!keep_beat || half_count <= 3'd4);
  assign feed_advance = read_beat;

  // block forming
  always_comb begin
    form_block = 1'b0;
    pop_count = 3'd0;
    block_bytes = 128'd0;
    if (!ghash_valid) begin
      case (phase)
        PHASE_AAD_FIRST: begin
          form_block = half_count >= 3'd4;
          pop_count = 3'd4;
          block_bytes = halves[127:0];
        end
        PHASE_AAD_SECOND: begin
          form_block = half_count >= aad_halves;
          pop_count = aad_halves;
          block_bytes = explicit_sci ? {32'd0, halves[95:0]} : {96'd0, halves[31:0]};
        end
        PHASE_DATA: begin
          form_block = half_count >= 3'd4 && (!slot_sync[slot] || block_index > 7'd1 || correction_ready);
          pop_count = 3'd4;
          block_bytes = halves[127:0];
          if (slot_sync[slot] && block_index == 7'd0) begin
            block_bytes[127:80] = block_bytes[127:80] | correction_bytes[47:0];
          end
          if (slot_sync[slot] && block_index == 7'd1) begin
            block_bytes[15:0] = block_bytes[15:0] | correction_bytes[63:48];
          end
        end
        PHASE_LENGTH: begin
          form_block = 1'b1;
        end
        default: ;
      endcase
    end
  end

  assign sync_ready = phase == PHASE_DATA && block_index == 7'd0 && half_count >= 3'd4;

  // half-word queue
  assign shifted = halves >> (32 * pop_count);
  assign shifted_count = half_count - (form_block ? pop_count : 3'd0);

  // A beat lands on two half-words selected by compare. Yosys turns a variable part-select write into a select with a negative base, which Verilator misreads.
  for (genvar h = 0; h < 6; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (read_beat && keep_beat && shifted_count == 3'(h)) begin
        halves[32*h +: 32] <= feed_data[31:0];
      end else if (read_beat && keep_beat && {1'b0, shifted_count} + 4'd1 == 4'(h)) begin
        halves[32*h +: 32] <= feed_data[63:32];
      end else if (form_block) begin
        halves[32*h +: 32] <= shifted[32*h +: 32];
      end
    end
  end

  // frame sequence
  assign length_block = {(explicit_sci ? 64'd224 : 64'd160), 50'd0, length - 11'd12, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      frame_pointer <= '0;
      half_count <= 3'd0;
      beats_read <= 8'd0;
      block_index <= 7'd0;
      ghash_valid <= 1'b0;
    end else begin
      if (ghash_valid && ghash_ready) begin
        ghash_valid <= 1'b0;
      end
      if (read_beat) begin
        beats_read <= beats_read + 8'd1;
      end
      if (form_block || (read_beat && keep_beat)) begin
        half_count <= shifted_count + ((read_beat && keep_beat) ? 3'd2 : 3'd0);
      end
      if (form_block) begin
        ghash_valid <= 1'b1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (frame_pointer != header_pointer) begin
            phase <= slot_protect[slot] ? PHASE_AAD_FIRST : PHASE_DRAIN;
            beats_read <= 8'd0;
            half_count <= 3'd0;
            block_index <= 7'd0;
          end
        end
        PHASE_AAD_FIRST: begin
          if (form_block) begin
            phase <= PHASE_AAD_SECOND;
          end
        end
        PHASE_AAD_SECOND: begin
          if (form_block) begin
            phase <= PHASE_DATA;
          end
        end
        PHASE_DATA: begin
          if (form_block) begin
            block_index <= block_index + 7'd1;
            if (block_index == block_count - 7'd1) begin
              phase <= PHASE_LENGTH;
            end
          end
        end
        PHASE_LENGTH: begin
          if (form_block) begin
            phase <= PHASE_FINAL;
          end
        end
        PHASE_FINAL: begin
          if (!ghash_valid && ghash_ready && !icv_valid) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (beats_read == total_beats || (read_beat && beats_read == total_beats - 8'd1)) begin
            phase <= PHASE_IDLE;
            frame_pointer <= frame_pointer + 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      length <= slot_length[slot];
      explicit_sci <= slot_explicit_sci[slot];
      ghash_h <= slot_hash_key[slot];
      block_count <= 7'((slot_length[slot] + 11'd3) >> 4);
      total_beats <= 8'((slot_length[slot] + 11'd7) >> 3)
                   + (slot_protect[slot] ? (slot_explicit_sci[slot] ? 8'd4 : 8'd3) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (form_block) begin
      ghash_block <= (phase == PHASE_LENGTH) ? length_block : byte_reverse(block_bytes);
    end
  end

  // The unit clears its accumulator whenever clear is high, so clear goes only with the first block and drops with its
  // valid. It is a flop of its own to keep the and gate off the path into the multiplier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ghash_clear <= 1'b0;
    end else if (form_block) begin
      ghash_clear <= phase == PHASE_AAD_FIRST;
    end else if (ghash_ready) begin
      ghash_clear <= 1'b0;
    end
  end

  // tag into the ICV window
  assign tag = byte_reverse(ghash_y ^ slot_tag_mask[slot]);
  assign icv_offset = {1'b0, length[2:0] - 3'd1} + 4'd1;
  assign window = {64'd0, tag} << (8 * icv_offset);

  always_ff @(posedge clk) begin
    if (phase == PHASE_FINAL && !ghash_valid && ghash_ready && !icv_valid) begin
      icv_window <= window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icv_valid <= 1'b0;
    end else if (phase == PHASE_FINAL && !ghash_valid && ghash_ready && !icv_valid) begin
      icv_valid <= 1'b1;
    end else if (icv_consumed) begin
      icv_valid <= 1'b0;
    end
  end

endmodule
