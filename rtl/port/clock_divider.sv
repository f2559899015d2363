module clock_divider (
  input  logic       clk_1g,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clk_500,
  output logic       clk_250,
  output logic [1:0] divider_count,
  output logic       clocks_ready,
  output logic       core_ready
);

  logic [4:0] sequence_count;
  logic       settle;
  logic       load;
  logic [1:0] clock_count;

  // start-up sequence after the reset is released
  always_ff @(posedge clk_1g) begin
    if (!rst_n) begin
      sequence_count <= 5'd0;
    end else if (sequence_count != 5'd31) begin
      sequence_count <= sequence_count + 5'd1;
    end
  end

  assign settle = rst_n && (sequence_count == 5'd0);
  assign load = (sequence_count == 5'd1);

  // The divided domains are released after their clocks have run two clk_250 cycles from the
  // fixed count, and clk_1g after the clk_250 domain has left reset.
  always_ff @(posedge clk_1g) begin
    clocks_ready <= rst_n && (sequence_count >= 5'd10);
    core_ready <= rst_n && (sequence_count >= 5'd24);
  end

  // A count of 2 is never forced to 0, because that would cut a clk_250 high phase to 1 ns.
  // The settle step leaves 0 or 3, and the load of 0 that follows only stretches a low phase.
  always_ff @(posedge clk_1g) begin
    if (load) begin
      clock_count <= 2'd0;
    end else if (settle) begin
      clock_count <= (clock_count == 2'd2) ? 2'd3 : 2'd0;
    end else begin
      clock_count <= clock_count + 2'd1;
    end
  end

  // A separate copy serves the logic, so that the clock-source flops drive only the muxes.
  always_ff @(posedge clk_1g) begin
    if (load) begin
      divider_count <= 2'd0;
    end else begin
      divider_count <= divider_count + 2'd1;
    end
  end

  clock_mux u_mux_500 (
    .clk_func (clock_count[0]),
    .clk_test (clk_1g),
    .select   (test_mode),
    .clk_out  (clk_500)
  );

  clock_mux u_mux_250 (
    .clk_func (clock_count[1]),
    .clk_test (clk_1g),
    .select   (test_mode),
    .clk_out  (clk_250)
  );

endmodule
