module bank_writer (
  input  logic         clk_bank,
  input  logic         rst_n,

  input  logic [3:0]   stage_write_pointer,
  output logic [3:0]   stage_read_pointer,
  input  logic [127:0] stage_data,
  input  logic         stage_last,
  input  logic         stage_discard,
  input  logic [3:0]   stage_bytes,

  input  logic         read_request,
  input  logic         read_priority,
  input  logic [7:0]   read_address,
  output logic         read_grant,

  output logic         bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_write_data,

  output logic         push_valid,
  output logic [10:0]  push_length,
  output logic         writer_busy
);

  localparam int STAGE_LINES = 6;
  localparam int HEADER_LINES = 5;

  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [7:0]  write_address;
  logic [7:0]  frame_start;
  logic [6:0]  push_data_lines;
  logic [3:0]  push_bytes;

  logic        stage_pending;
  logic        write_request;
  logic        drop_line;
  logic        write_grant;
  logic [7:0]  frame_lines;

  assign stage_pending = stage_write_pointer != read_pointer;
  assign write_request = stage_pending & !stage_discard;
  assign drop_line = stage_pending & stage_discard;

  // writer first unless the read buffer runs low
  assign read_grant = read_request & (read_priority | !write_request);
  assign write_grant = write_request & !read_grant;

  assign read_pointer_next = (read_pointer[2:0] == 3'(STAGE_LINES - 1)) ? {~read_pointer[3], 3'd0} : read_pointer + 4'd1;
  assign frame_lines = write_address - frame_start;
  assign stage_read_pointer = read_pointer;

  always_ff @(posedge clk_bank) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_address <= '0;
      frame_start <= '0;
      bank_enable <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      bank_enable <= read_grant | write_grant;
      push_valid <= write_grant & stage_last;

      if (write_grant | drop_line) begin
        read_pointer <= read_pointer_next;
      end

      // a cut frame gives its lines back by rewinding to its start
      if (drop_line) begin
        write_address <= frame_start;
      end else if (write_grant) begin
        write_address <= write_address + 8'd1;
      end

      if (write_grant & stage_last) begin
        frame_start <= write_address + 8'd1;
      end
    end
  end

  // bank command
  always_ff @(posedge clk_bank) begin
    bank_write <= write_grant;
    bank_address <= read_grant ? read_address : write_address;
    if (write_grant) begin
      bank_write_data <= stage_data;
    end
  end

  // queue entry, pushed as the last line reaches the banks
  always_ff @(posedge clk_bank) begin
    if (write_grant & stage_last) begin
      push_data_lines <= 7'(frame_lines - 8'(HEADER_LINES));
      push_bytes <= stage_bytes;
    end
  end

  assign push_length = {push_data_lines, 4'd0} + 11'(push_bytes) + 11'd1;

  assign writer_busy = stage_pending | bank_enable | push_valid;

endmodule
