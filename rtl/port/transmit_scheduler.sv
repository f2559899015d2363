module transmit_scheduler #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2,
  parameter int ADDRESS_BITS = 6,
  parameter logic [1:0] TX_EDGE_COUNT = 2'd1,
  parameter int TAG_TAIL = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              divider_count,

  input  logic [SLOT_BITS:0]      header_pointer,
  input  logic [SLOTS-1:0][10:0]  slot_length,
  input  logic [SLOTS-1:0]        slot_protect,
  input  logic [SLOTS-1:0]        slot_explicit_sci,
  input  logic [SLOTS-1:0]        slot_parsed,
  input  logic [SLOTS-1:0]        slot_sync,

  input  logic [SLOT_BITS:0]      composer_pointer,
  input  logic                    composer_loaded,
  input  logic [10:0]             composer_cost,
  input  logic [ADDRESS_BITS:0]   read_count,
  input  logic [SLOT_BITS:0]      tag_pointer,
  input  logic                    tag_sync_ready,
  input  logic                    icv_valid,

  input  logic                    tready_q,
  input  logic                    tready_fresh,

  output logic [SLOT_BITS:0]      head_pointer,
  output logic                    slot_release,
  output logic                    icv_consumed,
  output logic                    read_advance,
  output logic                    load_beat,
  output logic [2:0]              beat_insert,
  output logic                    beat_last,
  output logic [7:0]              beat_keep,
  output logic                    capture,
  output logic [SLOT_BITS-1:0]    capture_slot,
  output logic                    count_tx_frame
);

  localparam logic [1:0] PRE_EDGE_COUNT = TX_EDGE_COUNT - 2'd1;

  logic [SLOT_BITS-1:0] slot;
  logic                 head_valid;
  logic                 pre_edge;
  logic [1:0]           settle;

  logic                 protect;
  logic                 sync;
  logic [1:0]           beat_shift;
  logic [7:0]           data_beats;
  logic [7:0]           total_beats;
  logic [7:0]           icv_beat;
  logic [7:0]           correction_beat;
  logic [11:0]          icv_deadline;
  logic [7:0]           keep_mask;
  logic [4:0]           capture_cycle;

  logic                 composed;
  logic                 composing;
  logic [10:0]          cost_left;
  logic                 cost_ready;
  logic                 data_ready;
  logic                 permit;

  logic                 sending;
  logic                 launch;
  logic [7:0]           beat_index;
  logic [7:0]           next_index;
  logic [4:0]           since_launch;

  assign slot = head_pointer[SLOT_BITS-1:0];
  assign head_valid = head_pointer != header_pointer;
  assign pre_edge = divider_count == PRE_EDGE_COUNT;

  // head frame constants
  always_ff @(posedge clk) begin
    protect <= slot_protect[slot];
    sync <= slot_sync[slot];
    beat_shift <= slot_protect[slot] ? (slot_explicit_sci[slot] ? 2'd2 : 2'd1) : 2'd0;
    data_beats <= 8'((slot_length[slot] + 11'd7) >> 3);
    keep_mask <= 8'hFF >> (3'd7 - (slot_length[slot][2:0] - 3'd1));
  end

  always_ff @(posedge clk) begin
    total_beats <= data_beats + (protect ? {6'd0, beat_shift} + 8'd2 : 8'd0);
    icv_beat <= data_beats + {6'd0, beat_shift} - 8'd1;
    correction_beat <= {6'd0, beat_shift} + 8'd3;
    icv_deadline <= {2'd0, icv_beat, 2'b00};
    capture_cycle <= {1'b0, beat_shift, 2'b00} + 5'd2;
  end

  // start rule
  assign composed = composer_pointer != head_pointer;
  assign composing = composer_loaded && !composed;
  assign cost_left = composed ? 11'd0 : composer_cost;
  assign cost_ready = (composed || composing) && {1'b0, cost_left} + 12'(TAG_TAIL) <= icv_deadline;
  assign data_ready = composed || read_count >= (protect ? 7'd4 : 7'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      permit <= 1'b0;
    end else begin
      if (slot_release || !head_valid) begin
        settle <= 2'd0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      permit <= settle == 2'd3 && !slot_release && head_valid && slot_parsed[slot] && data_ready
             && (!protect || icv_valid || (cost_ready && tag_pointer == head_pointer))
             && (!protect || !sync || (tag_sync_ready && tag_pointer == head_pointer));
    end
  end

  // beat sequence on the edge before each tx_clk edge
  assign launch = pre_edge && !sending && permit && tready_q && tready_fresh;
  assign next_index = launch ? 8'd0 : beat_index + 8'd1;
  assign read_advance = pre_edge && load_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      load_beat <= 1'b0;
      head_pointer <= '0;
      slot_release <= 1'b0;
      icv_consumed <= 1'b0;
      count_tx_frame <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      icv_consumed <= 1'b0;
      count_tx_frame <= 1'b0;
      if (launch) begin
        sending <= 1'b1;
      end
      if (pre_edge) begin
        if (launch || (load_beat && !beat_last)) begin
          load_beat <= 1'b1;
        end else begin
          load_beat <= 1'b0;
          if (sending) begin
            sending <= 1'b0;
            head_pointer <= head_pointer + 1'b1;
            slot_release <= 1'b1;
            icv_consumed <= protect;
            count_tx_frame <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pre_edge && (launch || (load_beat && !beat_last))) begin
      beat_index <= next_index;
      beat_last <= next_index == total_beats - 8'd1;
      beat_keep <= (next_index == total_beats - 8'd1) ? keep_mask : 8'hFF;
      if (sync && next_index == correction_beat - 8'd1) begin
        beat_insert <= 3'd1;
      end else if (sync && next_index == correction_beat) begin
        beat_insert <= 3'd2;
      end else if (protect && next_index == icv_beat) begin
        beat_insert <= 3'd3;
      end else if (protect && next_index == icv_beat + 8'd1) begin
        beat_insert <= 3'd4;
      end else if (protect && next_index == icv_beat + 8'd2) begin
        beat_insert <= 3'd5;
      end else begin
        beat_insert <= 3'd0;
      end
    end
  end

  // correctionField sample
  // The sample is taken a fixed number of core cycles after the launch edge, which makes the latency independent of the divider phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_launch <= 5'd0;
      capture <= 1'b0;
    end else begin
      if (launch) begin
        since_launch <= 5'd1;
      end else if (since_launch != 5'd0 && since_launch != 5'd31) begin
        since_launch <= since_launch + 5'd1;
      end
      capture <= sending && sync && since_launch == capture_cycle;
    end
  end

  assign capture_slot = slot;

endmodule
