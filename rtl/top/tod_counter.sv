module tod_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tod_load,
  input  logic [63:0] tod_value,
  input  logic [31:0] tod_step,
  output logic [63:0] tod_bus
);

  logic        load_q;
  logic [63:0] value_q;
  logic [63:0] count;
  logic [16:0] quarter_sum;
  logic [16:0] second_sum;
  logic [16:0] second_sum_carried;
  logic [32:0] low_sum;
  logic [31:0] high_incremented;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= tod_load;
    end
  end

  always_ff @(posedge clk) begin
    value_q <= tod_value;
  end

  // The lower half is a carry-select sum and the upper half only takes its carry, so no carry
  // ripples through more than 16 bits in the cycle.
  assign quarter_sum = {1'b0, count[15:0]} + {1'b0, tod_step[15:0]};
  assign second_sum = {1'b0, count[31:16]} + {1'b0, tod_step[31:16]};
  assign second_sum_carried = {1'b0, count[31:16]} + {1'b0, tod_step[31:16]} + 17'd1;
  assign low_sum = quarter_sum[16] ? {second_sum_carried, quarter_sum[15:0]} : {second_sum, quarter_sum[15:0]};
  assign high_incremented = count[63:32] + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 64'd0;
    end else if (load_q) begin
      count <= value_q;
    end else begin
      count[31:0] <= low_sum[31:0];
      count[63:32] <= low_sum[32] ? high_incremented : count[63:32];
    end
  end

  // time bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_bus <= 64'd0;
    end else begin
      tod_bus <= count;
    end
  end

endmodule
