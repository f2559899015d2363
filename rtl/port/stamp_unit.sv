module stamp_unit #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [63:0]          tod_q,
  input  logic [31:0]          depart_offset,

  input  logic                 prepare_valid,
  input  logic [SLOT_BITS-1:0] prepare_slot,
  input  logic [63:0]          prepare_correction,
  input  logic [63:0]          prepare_timestamp,
  input  logic [1:0]           prepare_beat_shift,

  input  logic                 keystream_valid,
  input  logic [SLOT_BITS-1:0] keystream_slot,
  input  logic [63:0]          keystream_bytes,

  input  logic                 capture,
  input  logic [SLOT_BITS-1:0] capture_slot,
  input  logic                 clear,

  output logic [63:0]          correction_bytes,
  output logic                 correction_valid,
  output logic [SLOT_BITS-1:0] correction_slot,
  output logic                 count_sync_corrected
);

  logic [31:0]            tod_previous;
  logic [15:0]            tod_high;
  logic [15:0]            tod_high_previous;
  logic [16:0]            difference_low;
  logic [31:0]            difference;
  logic [31:0]            difference_previous;
  logic [31:0]            step;

  logic [SLOTS-1:0][63:0] base;
  logic [SLOTS-1:0][63:0] keystream;

  logic [63:0]            step_term;
  logic [63:0]            depart_term;
  logic [63:0]            first_sum;
  logic [62:0]            first_carry;
  logic [63:0]            second_sum;
  logic [62:0]            second_carry;
  logic [63:0]            base_sum;
  logic [63:0]            base_carry;
  logic [SLOT_BITS-1:0]   base_slot;
  logic [3:0]             prepare_stage;
  logic [1:0]             prepare_chunk;
  logic                   prepare_carry;
  logic [16:0]            base_chunk;

  logic [63:0]            head_base;
  logic [63:0]            head_keystream;
  logic [3:0][16:0]       chunk_plain;
  logic [3:1][16:0]       chunk_carried;
  logic [3:1]             chunk_carry;
  logic [3:0][15:0]       sum_chunk;
  logic [63:0]            new_bytes;
  logic                   capture_done;

  // time step from the time bus
  // The step is taken only from two equal differences in a row, because a load of the counter gives one odd difference.
  always_ff @(posedge clk) begin
    tod_previous <= tod_q[31:0];
    tod_high <= tod_q[31:16];
    tod_high_previous <= tod_previous[31:16];
    difference_low <= {1'b0, tod_q[15:0]} - {1'b0, tod_previous[15:0]};
    difference <= {tod_high - tod_high_previous - {15'd0, difference_low[16]}, difference_low[15:0]};
    difference_previous <= difference;
    if (difference == difference_previous) begin
      step <= difference;
    end
  end

  // residence base before the sample
  // The four terms are compressed by two carry-save rows, and both two's complement ones enter at the free carry bit 0.
  assign depart_term = {32'd0, depart_offset};

  always_comb begin
    case (prepare_beat_shift)
      2'd0: step_term = {30'd0, step, 2'b00};
      2'd1: step_term = 64'd0;
      default: step_term = ~{30'd0, step, 2'b00};
    endcase
  end

  assign first_sum = prepare_correction ^ ~prepare_timestamp ^ depart_term;
  assign first_carry = (prepare_correction[62:0] & ~prepare_timestamp[62:0])
                     | (prepare_correction[62:0] & depart_term[62:0])
                     | (~prepare_timestamp[62:0] & depart_term[62:0]);
  assign second_sum = first_sum ^ {first_carry, 1'b1} ^ step_term;
  assign second_carry = (first_sum[62:0] & {first_carry[61:0], 1'b1})
                      | (first_sum[62:0] & step_term[62:0])
                      | ({first_carry[61:0], 1'b1} & step_term[62:0]);

  always_ff @(posedge clk) begin
    if (prepare_valid) begin
      base_sum <= second_sum;
      base_carry <= {second_carry, prepare_beat_shift[1]};
      base_slot <= prepare_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_stage <= 4'd0;
    end else begin
      prepare_stage <= {prepare_stage[2:0], prepare_valid};
    end
  end

  // 64-bit sums in 16-bit steps
  always_comb begin
    case (prepare_stage)
      4'b0010: prepare_chunk = 2'd1;
      4'b0100: prepare_chunk = 2'd2;
      4'b1000: prepare_chunk = 2'd3;
      default: prepare_chunk = 2'd0;
    endcase
  end

  assign base_chunk = {1'b0, base_sum[16*prepare_chunk +: 16]} + {1'b0, base_carry[16*prepare_chunk +: 16]}
                    + {16'd0, prepare_carry && prepare_chunk != 2'd0};

  // Each chunk of base has its own write enable. Yosys turns a variable part-select write into a select with a negative base, which Verilator misreads.
  for (genvar s = 0; s < SLOTS; s++) begin : g_base
    for (genvar c = 0; c < 4; c++) begin : g_base_chunk
      always_ff @(posedge clk) begin
        if (prepare_stage != 4'd0 && base_slot == SLOT_BITS'(s) && prepare_chunk == 2'(c)) begin
          base[s][16*c +: 16] <= base_chunk[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_stage != 4'd0) begin
      prepare_carry <= base_chunk[16];
    end
  end

  always_ff @(posedge clk) begin
    if (keystream_valid) begin
      keystream[keystream_slot] <= keystream_bytes;
    end
  end

  // sample and sum
  // Each 16-bit chunk of base plus sample is formed for both carries at the sample edge, and the carries select one edge later.
  always_ff @(posedge clk) begin
    head_base <= base[capture_slot];
    head_keystream <= keystream[capture_slot];
    if (capture) begin
      correction_slot <= capture_slot;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chunk
    always_ff @(posedge clk) begin
      if (capture) begin
        chunk_plain[c] <= {1'b0, head_base[16*c +: 16]} + {1'b0, tod_q[16*c +: 16]};
      end
    end
  end

  for (genvar c = 1; c < 4; c++) begin : g_chunk_carried
    always_ff @(posedge clk) begin
      if (capture) begin
        chunk_carried[c] <= {1'b0, head_base[16*c +: 16]} + {1'b0, tod_q[16*c +: 16]} + 17'd1;
      end
    end
  end

  assign chunk_carry[1] = chunk_plain[0][16];

  for (genvar c = 2; c < 4; c++) begin : g_carry
    assign chunk_carry[c] = chunk_carry[c-1] ? chunk_carried[c-1][16] : chunk_plain[c-1][16];
  end

  // The field is big-endian, so the low chunk of the sum lands in its last two bytes.
  for (genvar c = 0; c < 4; c++) begin : g_correction
    if (c == 0) begin : g_low
      assign sum_chunk[c] = chunk_plain[c][15:0];
    end else begin : g_high
      assign sum_chunk[c] = chunk_carry[c] ? chunk_carried[c][15:0] : chunk_plain[c][15:0];
    end
    assign new_bytes[48 - 16*c +: 16] = {sum_chunk[c][7:0], sum_chunk[c][15:8]};
  end

  always_ff @(posedge clk) begin
    if (capture_done) begin
      correction_bytes <= new_bytes ^ head_keystream;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
      correction_valid <= 1'b0;
      count_sync_corrected <= 1'b0;
    end else begin
      capture_done <= capture;
      count_sync_corrected <= capture_done;
      if (capture_done) begin
        correction_valid <= 1'b1;
      end else if (clear) begin
        correction_valid <= 1'b0;
      end
    end
  end

endmodule
