module frame_queue (
  input  logic         clk_bank,
  input  logic         clk_fast,
  input  logic         rst_n,

  input  logic         push_valid,
  input  logic [10:0]  push_length,

  input  logic         pop,
  output logic         frame_waiting,
  output logic [10:0]  head_length,
  output logic [3:0]   release_pointer,

  input  logic         frame_take,
  output logic         frame_avail,
  output logic [10:0]  frame_length
);

  localparam int DEPTH = 8;

  logic [10:0] entry_length [DEPTH];
  logic [3:0]  push_pointer;
  logic [3:0]  pop_pointer;
  logic [3:0]  take_pointer;
  logic [3:0]  take_pointer_next;

  // entries and the reader's side
  always_ff @(posedge clk_bank) begin
    if (push_valid) begin
      entry_length[push_pointer[2:0]] <= push_length;
    end
  end

  always_ff @(posedge clk_bank) begin
    if (!rst_n) begin
      push_pointer <= '0;
      pop_pointer <= '0;
    end else begin
      if (push_valid) begin
        push_pointer <= push_pointer + 4'd1;
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 4'd1;
      end
    end
  end

  assign frame_waiting = take_pointer != pop_pointer;
  assign head_length = entry_length[pop_pointer[2:0]];
  assign release_pointer = pop_pointer;

  // transmit side, which sees the next head in the cycle after a take
  assign take_pointer_next = take_pointer + 4'(frame_take & frame_avail);

  always_ff @(posedge clk_fast) begin
    if (!rst_n) begin
      take_pointer <= '0;
      frame_avail <= 1'b0;
    end else begin
      take_pointer <= take_pointer_next;
      frame_avail <= push_pointer != take_pointer_next;
    end
  end

  always_ff @(posedge clk_fast) begin
    frame_length <= entry_length[take_pointer_next[2:0]];
  end

endmodule
