module reg_bridge (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_ready,
  input  logic        start,
  input  logic [1:0]  start_op,
  input  logic [15:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        ready,
  output logic        answer_valid,
  output logic        answer_err,
  output logic [31:0] answer_rdata,

  input  logic        clk_1g,
  input  logic        core_rst_n,
  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        reply_valid,
  input  logic        reply_err,
  input  logic [31:0] reply_rdata,
  output logic        active
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_WAIT,
    SEND_RELEASE
  } send_state_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_BUSY,
    SERVE_ACK
  } serve_state_t;

  send_state_t  send_state;
  serve_state_t serve_state;

  logic        req_level;
  logic [1:0]  held_op;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_seen;

  logic        ack_level;
  logic        req_seen;
  logic        armed;
  logic [4:0]  settle;
  logic        abandoned;
  logic        held_err;
  logic [31:0] held_rdata;

  // level synchronizers
  // Neither synchronizer is reset, so a level still high from before a reset of the
  // receiving side is seen as high, not as a fresh low-to-high change.
  sync_2ff u_req_sync (
    .clk   (clk_1g),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (req_seen)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // register side
  assign ready = (send_state == SEND_IDLE) && !ack_seen && core_ready;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      send_state <= SEND_IDLE;
      req_level <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= 1'b0;
      case (send_state)
        SEND_IDLE: begin
          if (start && core_ready) begin
            req_level <= 1'b1;
            send_state <= SEND_WAIT;
          end else if (start) begin
            answer_valid <= 1'b1;
          end
        end
        SEND_WAIT: begin
          if (!core_ready || ack_seen) begin
            req_level <= 1'b0;
            answer_valid <= 1'b1;
            send_state <= SEND_RELEASE;
          end
        end
        default: begin
          if (!ack_seen && core_ready) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (send_state == SEND_IDLE && start) begin
      held_op <= start_op;
      held_addr <= start_addr;
      held_wdata <= start_wdata;
    end
  end

  // the core answer is held while ack_level is high
  always_ff @(posedge clk_reg) begin
    if (send_state == SEND_IDLE && start) begin
      answer_err <= 1'b1;
      answer_rdata <= 32'd0;
    end else if (send_state == SEND_WAIT && (ack_seen || !core_ready)) begin
      answer_err <= !core_ready || held_err;
      answer_rdata <= held_rdata;
    end
  end

  // core side
  // The core side arms only when the whole core domain has left reset, at edge 33 after the
  // release. The register side sees a core reset up to two clk_reg edges late, and a request
  // raised then would otherwise reach the top logic after a short reset and take effect
  // although it is refused.
  always_ff @(posedge clk_1g) begin
    if (!core_rst_n) begin
      settle <= 5'd28;
    end else if (settle != 5'd0) begin
      settle <= settle - 5'd1;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (!core_rst_n) begin
      serve_state <= SERVE_IDLE;
      ack_level <= 1'b0;
      armed <= 1'b0;
      abandoned <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (serve_state)
        SERVE_IDLE: begin
          if (!req_seen) begin
            armed <= (settle == 5'd0);
          end else if (armed) begin
            request_valid <= 1'b1;
            abandoned <= 1'b0;
            serve_state <= SERVE_BUSY;
          end
        end
        SERVE_BUSY: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          if (reply_valid && (abandoned || !req_seen)) begin
            serve_state <= SERVE_IDLE;
          end else if (reply_valid) begin
            ack_level <= 1'b1;
            serve_state <= SERVE_ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            ack_level <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  // request address and data have been held for two clk_1g cycles when req_seen rises
  always_ff @(posedge clk_1g) begin
    if (serve_state == SERVE_IDLE && req_seen && armed) begin
      request_op <= held_op;
      request_addr <= held_addr;
      request_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (serve_state == SERVE_BUSY && reply_valid) begin
      held_err <= reply_err;
      held_rdata <= reply_rdata;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (!core_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= (serve_state != SERVE_IDLE) || req_seen;
    end
  end

endmodule
