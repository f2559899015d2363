module frame_reader (
  input  logic         clk_bank,
  input  logic         clk_line,
  input  logic         rst_n,

  input  logic         frame_waiting,
  input  logic [10:0]  head_length,
  output logic         pop,

  output logic         read_request,
  output logic         read_priority,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] bank_read_data,
  output logic [8:0]   bank_read_pointer,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [127:0] line_data,
  output logic         line_head,
  output logic         line_last,

  output logic         reader_busy,
  output logic         line_pending
);

  localparam int HEADER_LINES = 5;
  // The pointers wrap by themselves, so the buffer depth must stay a power of two.
  localparam int BUFFER_LINES = 8;
  localparam int INDEX_BITS = $clog2(BUFFER_LINES);

  // The reader outranks the writer only while fewer lines than this are claimed. A read takes six
  // clk_1g cycles from grant to the output register, so two lines in flight still give a line every
  // three cycles.
  localparam int LOW_WATER = 2;

  logic [2:0]   header_left;
  logic [6:0]   data_left;
  logic [8:0]   address;
  logic         frame_active;
  logic [6:0]   data_lines;

  logic         issued_valid;
  logic         issued_head;
  logic         issued_last;
  logic         returned_valid;
  logic         returned_head;
  logic         returned_last;

  logic [127:0] buffer_data [BUFFER_LINES];
  logic [BUFFER_LINES-1:0] buffer_head;
  logic [BUFFER_LINES-1:0] buffer_last;
  logic [INDEX_BITS:0] reserve_pointer;
  logic [INDEX_BITS:0] fill_pointer;
  logic [INDEX_BITS:0] drain_pointer;
  logic [INDEX_BITS:0] buffer_claimed;
  logic         buffer_ready;
  logic         line_advance;

  assign frame_active = (header_left != 3'd0) | (data_left != 7'd0);
  assign pop = !frame_active & frame_waiting;
  assign data_lines = 7'((12'(head_length) + 12'd15) >> 4);

  // a line is claimed in the buffer when its read is granted
  assign buffer_claimed = reserve_pointer - drain_pointer;
  assign read_request = frame_active & (buffer_claimed != (INDEX_BITS+1)'(BUFFER_LINES));
  assign read_priority = buffer_claimed < (INDEX_BITS+1)'(LOW_WATER);
  assign read_address = address[7:0];
  assign bank_read_pointer = address;

  // read issue
  always_ff @(posedge clk_bank) begin
    if (!rst_n) begin
      header_left <= '0;
      data_left <= '0;
      address <= '0;
      reserve_pointer <= '0;
      issued_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      issued_valid <= read_grant;
      returned_valid <= issued_valid;

      if (pop) begin
        header_left <= 3'(HEADER_LINES);
        data_left <= data_lines;
      end else if (read_grant) begin
        if (header_left != 3'd0) begin
          header_left <= header_left - 3'd1;
        end else begin
          data_left <= data_left - 7'd1;
        end
      end

      if (read_grant) begin
        address <= address + 9'd1;
        reserve_pointer <= reserve_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    issued_head <= header_left != 3'd0;
    issued_last <= (header_left == 3'd0) & (data_left == 7'd1);
    returned_head <= issued_head;
    returned_last <= issued_last;
  end

  // read data is registered straight into the buffer
  always_ff @(posedge clk_bank) begin
    if (returned_valid) begin
      buffer_data[fill_pointer[INDEX_BITS-1:0]] <= bank_read_data;
      buffer_head[fill_pointer[INDEX_BITS-1:0]] <= returned_head;
      buffer_last[fill_pointer[INDEX_BITS-1:0]] <= returned_last;
    end
  end

  always_ff @(posedge clk_bank) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (returned_valid) begin
      fill_pointer <= fill_pointer + 1'b1;
    end
  end

  // output register on the transmit side
  assign buffer_ready = fill_pointer != drain_pointer;
  assign line_advance = !line_valid | line_ready;

  always_ff @(posedge clk_line) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      drain_pointer <= '0;
    end else if (line_advance) begin
      line_valid <= buffer_ready;
      if (buffer_ready) begin
        drain_pointer <= drain_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_line) begin
    if (line_advance & buffer_ready) begin
      line_data <= buffer_data[drain_pointer[INDEX_BITS-1:0]];
      line_head <= buffer_head[drain_pointer[INDEX_BITS-1:0]];
      line_last <= buffer_last[drain_pointer[INDEX_BITS-1:0]];
    end
  end

  assign line_pending = returned_valid | buffer_ready | line_valid;

  assign reader_busy = frame_active | frame_waiting | issued_valid | returned_valid;

endmodule
