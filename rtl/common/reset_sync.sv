module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic released;
  logic released_q;

  sync_2ff u_release_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (released)
  );

  // plain stages, so that assertion also waits for a clock edge
  always_ff @(posedge clk) begin
    released_q <= released;
    rst_n <= released_q;
  end

endmodule
