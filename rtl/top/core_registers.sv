module core_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [1:0]  request_op,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        reply_valid,
  output logic        reply_err,
  output logic [31:0] reply_rdata,

  output logic        acmd_valid,
  output logic [1:0]  acmd_op,
  output logic [6:0]  acmd_index,
  output logic [63:0] acmd_data,
  input  logic        acmd_done,
  input  logic        acmd_err,
  input  logic [63:0] acmd_rdata,

  output logic        port_start,
  output logic        port_write,
  output logic [1:0]  port_select,
  output logic [5:0]  port_index,
  output logic [31:0] port_wdata,
  input  logic        port_done,
  input  logic        port_err,
  input  logic [31:0] port_rdata,

  input  logic        drop_runt,
  input  logic        drop_oversize,
  input  logic        drop_disabled,
  input  logic        drop_pn_exhausted,
  output logic [31:0] tod_step,

  output logic [1:0]  irq_event,
  input  logic [1:0]  irq_event_ack
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_PERMIT = 2'd2;

  localparam logic [1:0] COMMAND_PERMIT = 2'd0;
  localparam logic [1:0] COMMAND_CONTROL = 2'd1;
  localparam logic [1:0] COMMAND_PN_READ = 2'd2;
  localparam logic [1:0] COMMAND_PN_WRITE = 2'd3;

  typedef enum logic [1:0] {
    DECODE_IDLE,
    DECODE_ASSOC,
    DECODE_PORT
  } decode_state_t;

  decode_state_t decode_state;

  logic        is_write;
  logic        tod_hit;
  logic        drop_hit;
  logic        control_hit;
  logic        pn_hit;
  logic        port_hit;
  logic [31:0] pn_staged;
  logic        reply_high;
  logic        reply_low;

  logic [3:0]  drop_events;
  logic [31:0] drop_runt_count;
  logic [31:0] drop_oversize_count;
  logic [31:0] drop_disabled_count;
  logic [31:0] drop_pn_exhausted_count;
  logic [31:0] drop_count;

  logic [1:0]  event_pending;
  logic [1:0]  event_ack;
  logic [1:0]  event_raised;

  // address decode
  assign is_write = (request_op == OP_WRITE);
  assign tod_hit = (request_addr[15:2] == 14'h0040);
  assign drop_hit = (request_addr[15:4] == 12'h011);
  assign control_hit = (request_addr[15:9] == 7'b0010_000);
  assign pn_hit = (request_addr[15:10] == 6'b0011_00);
  assign port_hit = (request_addr[15:10] == 6'b1000_00);

  always_comb begin
    case (request_addr[3:2])
      2'd0: drop_count = drop_runt_count;
      2'd1: drop_count = drop_oversize_count;
      2'd2: drop_count = drop_disabled_count;
      default: drop_count = drop_pn_exhausted_count;
    endcase
  end

  // request handling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_state <= DECODE_IDLE;
      reply_valid <= 1'b0;
      acmd_valid <= 1'b0;
      port_start <= 1'b0;
      tod_step <= 32'h0001_0000;
    end else begin
      reply_valid <= 1'b0;
      acmd_valid <= 1'b0;
      port_start <= 1'b0;
      case (decode_state)
        DECODE_IDLE: begin
          if (request_valid) begin
            if (request_op == OP_PERMIT || control_hit || (pn_hit && !(is_write && !request_addr[2]))) begin
              acmd_valid <= 1'b1;
              decode_state <= DECODE_ASSOC;
            end else if (port_hit) begin
              port_start <= 1'b1;
              decode_state <= DECODE_PORT;
            end else begin
              reply_valid <= 1'b1;
            end
            if (tod_hit && is_write) begin
              tod_step <= request_wdata;
            end
          end
        end
        DECODE_ASSOC: begin
          if (acmd_done) begin
            reply_valid <= 1'b1;
            decode_state <= DECODE_IDLE;
          end
        end
        default: begin
          if (port_done) begin
            reply_valid <= 1'b1;
            decode_state <= DECODE_IDLE;
          end
        end
      endcase
    end
  end

  // association command
  // The half of acmd_rdata that the reply takes is decided here, because acmd_op and acmd_data
  // sit beside the lookup, far from the reply register.
  always_ff @(posedge clk) begin
    if (decode_state == DECODE_IDLE && request_valid) begin
      reply_high <= 1'b0;
      reply_low <= 1'b0;
      if (request_op == OP_PERMIT) begin
        acmd_op <= COMMAND_PERMIT;
        acmd_index <= request_addr[12:6];
        acmd_data <= 64'd0;
      end else if (control_hit) begin
        acmd_op <= COMMAND_CONTROL;
        acmd_index <= request_addr[8:2];
        acmd_data <= {!is_write, 56'd0, request_wdata[6:0]};
        reply_low <= !is_write;
      end else if (is_write) begin
        acmd_op <= COMMAND_PN_WRITE;
        acmd_index <= request_addr[9:3];
        acmd_data <= {request_wdata, pn_staged};
      end else begin
        acmd_op <= COMMAND_PN_READ;
        acmd_index <= request_addr[9:3];
        acmd_data <= 64'd0;
        reply_high <= request_addr[2];
        reply_low <= !request_addr[2];
      end
    end
  end

  // PN_LO staging, shared by every association
  // The register has no reset, so a core reset between the PN_LO and PN_HI writes keeps the staged half; its load
  // stays closed while the domain is in reset.
  always_ff @(posedge clk) begin
    if (rst_n && decode_state == DECODE_IDLE && request_valid && pn_hit && is_write && !request_addr[2]) begin
      pn_staged <= request_wdata;
    end
  end

  // partition page
  always_ff @(posedge clk) begin
    if (decode_state == DECODE_IDLE && request_valid) begin
      port_write <= is_write;
      port_select <= request_addr[9:8];
      port_index <= request_addr[7:2];
      port_wdata <= request_wdata;
    end
  end

  // reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_err <= 1'b0;
      reply_rdata <= 32'd0;
    end else if (decode_state == DECODE_IDLE && request_valid) begin
      reply_err <= !(tod_hit || (drop_hit && !is_write) || (pn_hit && is_write && !request_addr[2]));
      if (tod_hit && !is_write) begin
        reply_rdata <= tod_step;
      end else if (drop_hit && !is_write) begin
        reply_rdata <= drop_count;
      end else begin
        reply_rdata <= 32'd0;
      end
    end else if (decode_state == DECODE_ASSOC && acmd_done) begin
      reply_err <= acmd_err;
      if (reply_high) begin
        reply_rdata <= acmd_rdata[63:32];
      end else if (reply_low) begin
        reply_rdata <= acmd_rdata[31:0];
      end else begin
        reply_rdata <= 32'd0;
      end
    end else if (decode_state == DECODE_PORT && port_done) begin
      reply_err <= port_err;
      reply_rdata <= port_rdata;
    end
  end

  // drop counters
  // The events come from units across the band, so they are registered beside the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_events <= 4'd0;
    end else begin
      drop_events <= {drop_pn_exhausted, drop_disabled, drop_oversize, drop_runt};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_runt_count <= 32'd0;
      drop_oversize_count <= 32'd0;
      drop_disabled_count <= 32'd0;
      drop_pn_exhausted_count <= 32'd0;
    end else begin
      if (drop_events[0]) begin
        drop_runt_count <= drop_runt_count + 32'd1;
      end
      if (drop_events[1]) begin
        drop_oversize_count <= drop_oversize_count + 32'd1;
      end
      if (drop_events[2]) begin
        drop_disabled_count <= drop_disabled_count + 32'd1;
      end
      if (drop_events[3]) begin
        drop_pn_exhausted_count <= drop_pn_exhausted_count + 32'd1;
      end
    end
  end

  // drop events to the register domain
  // An event level stays high until the register side acknowledges it and falls before the
  // next one, so events that come closer together are merged into one.
  sync_2ff #(
    .WIDTH (2)
  ) u_event_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (irq_event_ack),
    .q     (event_ack)
  );

  assign event_raised = {drop_pn_exhausted, drop_runt | drop_oversize | drop_disabled | drop_pn_exhausted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_event <= 2'd0;
      event_pending <= 2'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (irq_event[k]) begin
          irq_event[k] <= !event_ack[k];
          event_pending[k] <= event_pending[k] | event_raised[k];
        end else if (!event_ack[k] && (event_pending[k] || event_raised[k])) begin
          irq_event[k] <= 1'b1;
          event_pending[k] <= 1'b0;
        end else begin
          event_pending[k] <= event_pending[k] | event_raised[k];
        end
      end
    end
  end

endmodule
