module cipher_control #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [SLOT_BITS:0]      header_pointer,
  input  logic [SLOTS-1:0][127:0] slot_key,
  input  logic [SLOTS-1:0][95:0]  slot_iv,
  input  logic [SLOTS-1:0][10:0]  slot_length,
  input  logic [SLOTS-1:0]        slot_protect,

  output logic                    aes_start,
  output logic [127:0]            aes_key,
  output logic [127:0]            aes_block,
  input  logic                    aes_done,
  input  logic [127:0]            aes_result,

  output logic [SLOTS-1:0][127:0] slot_tag_mask,

  input  logic                    keystream_pop,
  output logic                    keystream_valid,
  output logic [127:0]            keystream
);

  logic [SLOT_BITS:0]   frame_pointer;
  logic [SLOT_BITS-1:0] slot;
  logic                 frame_ready;
  logic [10:0]          length;
  logic [6:0]           block_count;
  logic [6:0]           block_index;
  logic [3:0]           countdown;
  logic                 issue;
  logic                 issue_mask;
  logic                 last_block;

  logic                 staging_mask;
  logic [SLOT_BITS-1:0] staging_slot;
  logic                 flight_mask;
  logic [SLOT_BITS-1:0] flight_slot;
  logic [1:0]           pending;

  logic [1:0][127:0]    queue_data;
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [1:0]           queue_count;
  logic [1:0]           credit_used;

  function automatic logic [127:0] byte_reverse(input logic [127:0] value);
    for (int i = 0; i < 16; i++) begin
      byte_reverse[8*i +: 8] = value[8*(15-i) +: 8];
    end
  endfunction

  assign slot = frame_pointer[SLOT_BITS-1:0];
  assign frame_ready = frame_pointer != header_pointer;
  assign length = slot_length[slot];
  assign block_count = 7'((length + 11'd3) >> 4);
  assign last_block = block_index == block_count;

  assign queue_count = queue_write - queue_read;
  assign credit_used = queue_count + pending;

  // Every block is issued from registers, which keeps the slot select out of the round path.
  assign issue_mask = frame_ready && slot_protect[slot] && block_index == 7'd0;
  assign issue = frame_ready && slot_protect[slot] && countdown == 4'd0
              && (issue_mask || credit_used < 2'd2);

  // block issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pointer <= '0;
      block_index <= 7'd0;
      countdown <= 4'd0;
      aes_start <= 1'b0;
    end else begin
      aes_start <= issue;
      if (issue) begin
        countdown <= 4'd9;
      end else if (countdown != 4'd0) begin
        countdown <= countdown - 4'd1;
      end
      if (frame_ready && !slot_protect[slot]) begin
        frame_pointer <= frame_pointer + 1'b1;
      end else if (issue) begin
        if (last_block) begin
          block_index <= 7'd0;
          frame_pointer <= frame_pointer + 1'b1;
        end else begin
          block_index <= block_index + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      aes_key <= slot_key[slot];
      aes_block <= {slot_iv[slot], 25'd0, block_index + 7'd1};
    end
  end

  // block in flight
  // The next block is issued before the previous one is done. Its kind moves to the flight register when the core takes it.
  always_ff @(posedge clk) begin
    if (issue) begin
      staging_mask <= issue_mask;
      staging_slot <= slot;
    end
    if (aes_start) begin
      flight_mask <= staging_mask;
      flight_slot <= staging_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else begin
      pending <= pending + {1'b0, issue && !issue_mask} - {1'b0, aes_done && !flight_mask};
    end
  end

  always_ff @(posedge clk) begin
    if (aes_done && flight_mask) begin
      slot_tag_mask[flight_slot] <= aes_result;
    end
  end

  // keystream queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (aes_done && !flight_mask) begin
        queue_write <= queue_write + 2'd1;
      end
      if (keystream_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aes_done && !flight_mask) begin
      queue_data[queue_write[0]] <= byte_reverse(aes_result);
    end
  end

  assign keystream_valid = queue_count != 2'd0;
  assign keystream = queue_data[queue_read[0]];

endmodule
