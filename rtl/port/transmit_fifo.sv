module transmit_fifo #(
  parameter int DEPTH = 48,
  parameter int ADDRESS_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_valid,
  input  logic [63:0]           write_data,
  output logic                  write_space,

  input  logic                  read_advance,
  output logic [63:0]           read_data,
  output logic [ADDRESS_BITS:0] read_count,

  input  logic                  feed_advance,
  output logic [63:0]           feed_data,
  output logic                  feed_valid
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(DEPTH - 1);
  localparam logic [ADDRESS_BITS:0] FULL_COUNT = (ADDRESS_BITS + 1)'(DEPTH);

  logic [DEPTH-1:0][63:0]  storage;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] feed_address;
  logic                    write_lap;
  logic                    read_lap;
  logic                    feed_lap;
  logic [ADDRESS_BITS:0]   feed_count;

  // Each pointer keeps a lap bit beside its address to tell a full buffer from an empty one.
  function automatic logic [ADDRESS_BITS:0] distance(input logic [ADDRESS_BITS-1:0] ahead_address, input logic ahead_lap,
                                                     input logic [ADDRESS_BITS-1:0] behind_address, input logic behind_lap);
    if (ahead_lap == behind_lap) begin
      distance = {1'b0, ahead_address} - {1'b0, behind_address};
    end else begin
      distance = FULL_COUNT + {1'b0, ahead_address} - {1'b0, behind_address};
    end
  endfunction

  assign read_count = distance(write_address, write_lap, read_address, read_lap);
  assign feed_count = distance(write_address, write_lap, feed_address, feed_lap);

  // The feed port normally reads ahead of the output. An entry is kept until both ports have passed it.
  assign write_space = read_count != FULL_COUNT && feed_count != FULL_COUNT;
  assign feed_valid = feed_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      feed_address <= '0;
      write_lap <= 1'b0;
      read_lap <= 1'b0;
      feed_lap <= 1'b0;
    end else begin
      if (write_valid) begin
        write_address <= (write_address == LAST_ADDRESS) ? '0 : write_address + 1'b1;
        write_lap <= write_lap ^ (write_address == LAST_ADDRESS);
      end
      if (read_advance) begin
        read_address <= (read_address == LAST_ADDRESS) ? '0 : read_address + 1'b1;
        read_lap <= read_lap ^ (read_address == LAST_ADDRESS);
      end
      if (feed_advance) begin
        feed_address <= (feed_address == LAST_ADDRESS) ? '0 : feed_address + 1'b1;
        feed_lap <= feed_lap ^ (feed_address == LAST_ADDRESS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_address] <= write_data;
    end
  end

  assign read_data = storage[read_address];
  assign feed_data = storage[feed_address];

endmodule
