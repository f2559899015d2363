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
  logic [31:0] count_low;
  logic [31:0] count_high;
  logic        carry;
  logic [16:0] quarter_sum;
  logic [16:0] second_sum;
  logic [16:0] second_sum_carried;
  logic [32:0] low_sum;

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

  // The lower half is a carry-select sum. Its carry into the upper half is registered and added
  // one cycle late, so the count is count_high plus carry over count_low, and the time bus
  // register adds the two.
  assign quarter_sum = {1'b0, count_low[15:0]} + {1'b0, tod_step[15:0]};
  assign second_sum = {1'b0, count_low[31:16]} + {1'b0, tod_step[31:16]};
  assign second_sum_carried = {1'b0, count_low[31:16]} + {1'b0, tod_step[31:16]} + 17'd1;
  assign low_sum = quarter_sum[16] ? {second_sum_carried, quarter_sum[15:0]} : {second_sum, quarter_sum[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= 32'd0;
      count_high <= 32'd0;
      carry <= 1'b0;
    end else if (load_q) begin
      count_low <= value_q[31:0];
      count_high <= value_q[63:32];
      carry <= 1'b0;
    end else begin
      count_low <= low_sum[31:0];
      count_high <= count_high + {31'd0, carry};
      carry <= low_sum[32];
    end
  end

  // time bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_bus <= 64'd0;
    end else begin
      tod_bus <= {count_high + {31'd0, carry}, count_low};
    end
  end

endmodule
