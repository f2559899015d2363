module ghash_unit #(
  parameter int DIGIT = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] h,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [127:0] in_block,
  output logic         in_ready,
  output logic [127:0] y,
  output logic         busy
);

  localparam int STEPS = 128 / DIGIT;
  localparam int WIDE = 128 + DIGIT;
  localparam int LAST_STEP = STEPS - 1;
  localparam int COPIES = 4;
  localparam int DIGIT_SLICE = DIGIT / COPIES;
  localparam int BASE_SLICE = 128 / COPIES;

  if (DIGIT * STEPS != 128 || STEPS < 2 || DIGIT_SLICE * COPIES != DIGIT) begin : g_digit_check
    $error("ghash_unit: DIGIT must divide 128, be a multiple of 4 and be at most 64");
  end

  logic                     load;
  logic [COPIES-1:0]        select_busy;
  logic [$clog2(STEPS)-1:0] step;
  logic [WIDE-1:0]          accumulator;
  logic [127:0]             operand;

  logic [127:0]             h_poly;
  logic [DIGIT-1:0]         overflow;
  logic [127:0]             reduced;
  logic [127:0]             absorbed;
  logic [127:0]             base;
  logic [DIGIT-1:0]         digit;
  logic [WIDE-1:0]          product;

  // vectors are held with the coefficient of x^i in bit i, the reverse of the gcm bit order
  function automatic logic [127:0] reflect(input logic [127:0] value);
    for (int i = 0; i < 128; i++) begin
      reflect[i] = value[127 - i];
    end
  endfunction

  assign load = in_valid && !busy;
  assign in_ready = !busy;
  assign h_poly = reflect(h);

  // the accumulator holds the product unreduced, one digit wider than a block, and is folded
  // by x^128 + x^7 + x^2 + x + 1 beside the digit fan-out of the next step. this keeps the
  // reduction off the xor tree, but y comes three xor levels after the register.
  assign overflow = accumulator[WIDE-1:128];
  assign reduced = accumulator[127:0] ^ 128'(overflow) ^ (128'(overflow) << 1) ^ (128'(overflow) << 2) ^ (128'(overflow) << 7);
  assign y = reflect(reduced);

  // step operands
  assign absorbed = (clear ? 128'd0 : reduced) ^ reflect(in_block);

  // Copies of busy steer the digit and base selects a slice each, so the control flop does not carry the whole fan-out.
  // Keep on busy and on each copy stops synthesis from merging them back.
  for (genvar slice = 0; slice < COPIES; slice++) begin : g_select
    localparam int DIGIT_LOW = 128 - DIGIT + slice * DIGIT_SLICE;

    assign digit[slice*DIGIT_SLICE +: DIGIT_SLICE] = select_busy[slice] ? operand[DIGIT_LOW +: DIGIT_SLICE] : absorbed[DIGIT_LOW +: DIGIT_SLICE];
    assign base[slice*BASE_SLICE +: BASE_SLICE] = select_busy[slice] ? reduced[slice*BASE_SLICE +: BASE_SLICE] : '0;
  end

  // base times x^DIGIT plus digit times h
  for (genvar bit_index = 0; bit_index < WIDE; bit_index++) begin : g_column
    localparam int LOW = (bit_index > 127) ? bit_index - 127 : 0;
    localparam int HIGH = (bit_index < DIGIT - 1) ? bit_index : DIGIT - 1;

    logic partial;
    logic shifted;

    if (LOW <= HIGH) begin : g_terms
      logic [HIGH - LOW:0] terms;

      for (genvar j = LOW; j <= HIGH; j++) begin : g_term
        assign terms[j - LOW] = digit[j] & h_poly[bit_index - j];
      end

      assign partial = ^terms;
    end else begin : g_no_terms
      assign partial = 1'b0;
    end

    if (bit_index >= DIGIT) begin : g_shifted
      assign shifted = base[bit_index - DIGIT];
    end else begin : g_low
      assign shifted = 1'b0;
    end

    assign product[bit_index] = shifted ^ partial;
  end

  // step control
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (clear || step == LAST_STEP[$bits(step)-1:0]) begin
      busy <= 1'b0;
    end
  end

  // busy copies
  for (genvar slice = 0; slice < COPIES; slice++) begin : g_busy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_busy[slice] <= 1'b0;
      end else if (load) begin
        select_busy[slice] <= 1'b1;
      end else if (clear || step == LAST_STEP[$bits(step)-1:0]) begin
        select_busy[slice] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step <= 1;
    end else if (busy) begin
      step <= step + 1'b1;
    end
  end

  // accumulator and operand
  always_ff @(posedge clk) begin
    if (clear && !load) begin
      accumulator <= '0;
    end else if (load || busy) begin
      accumulator <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      operand <= absorbed << DIGIT;
    end else if (busy) begin
      operand <= operand << DIGIT;
    end
  end

endmodule
