module frame_parser #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2,
  parameter int QUEUE_LINES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              frame_avail,
  input  logic [10:0]                       frame_length,
  output logic                              frame_take,
  input  logic                              line_valid,
  output logic                              line_ready,
  input  logic [127:0]                      line_data,
  input  logic                              line_head,
  input  logic                              line_last,

  input  logic [63:0]                       sci,
  input  logic                              one_step_enable,

  input  logic                              slot_release,
  output logic [SLOT_BITS:0]                header_pointer,
  output logic [SLOTS-1:0][127:0]           slot_key,
  output logic [SLOTS-1:0][127:0]           slot_hash_key,
  output logic [SLOTS-1:0][95:0]            slot_iv,
  output logic [SLOTS-1:0][127:0]           slot_sectag,
  output logic [SLOTS-1:0][10:0]            slot_length,
  output logic [SLOTS-1:0]                  slot_protect,
  output logic [SLOTS-1:0]                  slot_explicit_sci,
  output logic [SLOTS-1:0]                  slot_parsed,
  output logic [SLOTS-1:0]                  slot_sync,

  input  logic                              plain_pop,
  output logic                              plain_valid,
  output logic [127:0]                      plain_data,

  output logic                              prepare_valid,
  output logic [SLOT_BITS-1:0]              prepare_slot,
  output logic [63:0]                       prepare_correction,
  output logic [63:0]                       prepare_timestamp,
  output logic [1:0]                        prepare_beat_shift,

  output logic                              count_sync_tagged,
  output logic                              busy
);

  localparam int QUEUE_BITS = $clog2(QUEUE_LINES);

  logic [SLOT_BITS:0]   write_pointer;
  logic [SLOT_BITS:0]   release_pointer;
  logic [SLOT_BITS:0]   slots_used;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 receiving;
  logic                 take_pending;
  logic [2:0]           header_index;
  logic [6:0]           data_index;
  logic [10:0]          length;
  logic [5:0]           short_length;
  logic                 accept;
  logic                 header_accept;
  logic                 data_accept;
  logic [2:0]           release_hold;

  logic [95:0]          salt;
  logic [31:0]          ssci;
  logic [63:0]          packet_number;
  logic [63:0]          timestamp;
  logic                 frame_protect;
  logic                 frame_explicit_sci;
  logic [19:0]          type_bytes;

  logic                 untagged_sync;
  logic                 tagged_sync;
  logic [63:0]          correction;

  logic [QUEUE_LINES-1:0][127:0] queue_data;
  logic [QUEUE_BITS:0]  queue_write;
  logic [QUEUE_BITS:0]  queue_read;
  logic                 queue_full;

  assign slots_used = write_pointer - release_pointer;
  assign write_slot = write_pointer[SLOT_BITS-1:0];
  assign queue_full = (queue_write - queue_read) == QUEUE_LINES[QUEUE_BITS:0];

  assign line_ready = receiving && (line_head || !queue_full);
  assign accept = line_valid && line_ready;
  assign header_accept = accept && line_head;
  assign data_accept = accept && !line_head;

  // frame take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_take <= 1'b0;
      take_pending <= 1'b0;
      receiving <= 1'b0;
    end else begin
      frame_take <= 1'b0;
      if (!receiving && !take_pending && frame_avail && slots_used != SLOTS[SLOT_BITS:0]) begin
        frame_take <= 1'b1;
        take_pending <= 1'b1;
      end
      if (take_pending) begin
        take_pending <= 1'b0;
        receiving <= 1'b1;
      end else if (data_accept && line_last) begin
        receiving <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      length <= frame_length;
      short_length <= (frame_length < 11'd60) ? 6'(frame_length - 11'd12) : 6'd0;
    end
  end

  // slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      release_pointer <= '0;
      header_pointer <= '0;
      header_index <= 3'd0;
      data_index <= 7'd0;
    end else begin
      if (slot_release) begin
        release_pointer <= release_pointer + 1'b1;
      end
      if (header_accept) begin
        header_index <= header_index + 3'd1;
        if (header_index == 3'd4) begin
          header_pointer <= header_pointer + 1'b1;
        end
      end
      if (data_accept) begin
        data_index <= data_index + 7'd1;
        if (line_last) begin
          write_pointer <= write_pointer + 1'b1;
          header_index <= 3'd0;
          data_index <= 7'd0;
        end
      end
    end
  end

  // header lines
  always_ff @(posedge clk) begin
    if (header_accept) begin
      case (header_index)
        3'd0: slot_key[write_slot] <= line_data;
        3'd1: slot_hash_key[write_slot] <= line_data;
        3'd2: begin
          salt <= line_data[127:32];
          ssci <= line_data[31:0];
        end
        3'd3: begin
          packet_number <= line_data[127:64];
          timestamp <= line_data[63:0];
        end
        default: begin
          slot_length[write_slot] <= length;
          slot_protect[write_slot] <= line_data[0];
          slot_explicit_sci[write_slot] <= line_data[0] && line_data[2];
          slot_iv[write_slot] <= line_data[1] ? {ssci ^ salt[95:64], packet_number ^ salt[63:0]} : {sci, packet_number[31:0]};
          slot_sectag[write_slot] <= {sci[7:0], sci[15:8], sci[23:16], sci[31:24], sci[39:32], sci[47:40], sci[55:48], sci[63:56],
                                      packet_number[7:0], packet_number[15:8], packet_number[23:16], packet_number[31:24],
                                      2'b00, short_length,
                                      1'b0, line_data[3], line_data[2], line_data[4], 2'b11, line_data[6:5],
                                      8'hE5, 8'h88};
          frame_protect <= line_data[0];
          frame_explicit_sci <= line_data[2];
        end
      endcase
    end
  end

  // one-step sync detection
  assign correction = {line_data[55:48], line_data[63:56], line_data[71:64], line_data[79:72],
                       line_data[87:80], line_data[95:88], line_data[103:96], line_data[111:104]};

  assign untagged_sync = one_step_enable
                      && length >= 11'd58
                      && type_bytes[15:0] == 16'hF788
                      && type_bytes[19:16] == 4'h0
                      && !line_data[33];

  assign tagged_sync = one_step_enable
                    && length >= 11'd62
                    && type_bytes[15:0] == 16'h0081
                    && line_data[15:0] == 16'hF788
                    && line_data[19:16] == 4'h0
                    && !line_data[65];

  always_ff @(posedge clk) begin
    if (data_accept && data_index == 7'd0) begin
      type_bytes <= line_data[115:96];
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept && header_index == 3'd4) begin
      slot_parsed[write_slot] <= 1'b0;
      slot_sync[write_slot] <= 1'b0;
    end else if (data_accept && data_index == 7'd1) begin
      slot_parsed[write_slot] <= 1'b1;
      slot_sync[write_slot] <= untagged_sync;
    end else if (data_accept && line_last) begin
      slot_parsed[write_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
      count_sync_tagged <= 1'b0;
    end else begin
      prepare_valid <= data_accept && data_index == 7'd1 && untagged_sync;
      count_sync_tagged <= data_accept && data_index == 7'd1 && tagged_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept && data_index == 7'd1) begin
      prepare_slot <= write_slot;
      prepare_correction <= correction;
      prepare_timestamp <= timestamp;
      prepare_beat_shift <= frame_protect ? (frame_explicit_sci ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  // plaintext queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (data_accept) begin
        queue_write <= queue_write + 1'b1;
      end
      if (plain_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept) begin
      queue_data[queue_write[QUEUE_BITS-1:0]] <= line_data;
    end
  end

  assign plain_valid = queue_write != queue_read;
  assign plain_data = queue_data[queue_read[QUEUE_BITS-1:0]];

  // busy for the clock gates
  // Busy is held for seven cycles after a release, to keep the output registers clocked for the edge that clears tx_tvalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_hold <= 3'd0;
    end else if (slot_release) begin
      release_hold <= 3'd7;
    end else if (release_hold != 3'd0) begin
      release_hold <= release_hold - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= receiving || take_pending || slots_used != '0 || release_hold != 3'd0;
    end
  end

endmodule
