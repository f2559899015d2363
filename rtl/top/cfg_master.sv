module cfg_master #(
  parameter int TIMEOUT = 31
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         write,
  input  logic [1:0]   port,
  input  logic [5:0]   index,
  input  logic [31:0]  wdata,
  output logic         done,
  output logic         err,
  output logic [31:0]  rdata,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata
);

  logic       waiting;
  logic [1:0] waiting_port;
  logic [4:0] wait_count;
  logic       answered;
  logic       expired;

  assign answered = waiting && cfg_rvalid[waiting_port];
  assign expired = waiting && (wait_count == 5'(TIMEOUT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      cfg_valid <= 4'd0;
      done <= 1'b0;
      if (start) begin
        cfg_valid[port] <= 1'b1;
        waiting <= 1'b1;
      end else if (answered || expired) begin
        waiting <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else if (start) begin
      cfg_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_addr <= index;
      cfg_wdata <= wdata;
      waiting_port <= port;
      wait_count <= 5'd0;
    end else if (waiting) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // a partition that does not answer in time gets reg_err
  always_ff @(posedge clk) begin
    if (answered) begin
      err <= 1'b0;
      rdata <= cfg_rdata[32*waiting_port +: 32];
    end else if (expired) begin
      err <= 1'b1;
      rdata <= 32'd0;
    end
  end

endmodule
