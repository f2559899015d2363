module reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic [5:0]  key_wen,
  output logic [6:0]  key_waddr,
  output logic [63:0] key_wdata,
  output logic [63:0] key_wmask,

  input  logic        bridge_ready,
  output logic        bridge_start,
  output logic [1:0]  bridge_op,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_answer_valid,
  input  logic        bridge_answer_err,
  input  logic [31:0] bridge_answer_rdata,

  input  logic [1:0]  irq_event,
  output logic [1:0]  irq_event_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_PERMIT = 2'd2;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_BRIDGE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;

  logic        withdrawn;
  logic        answer_now;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;

  logic        local_hit;
  logic        key_hit;
  logic        core_hit;
  logic [3:0]  key_word;
  logic        local_error;
  logic [31:0] local_rdata;

  logic [31:0] scratch;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  event_now;
  logic [1:0]  event_new;

  // address decode
  assign key_word = command_addr[5:2];
  assign local_hit = (command_addr[15:4] == 12'h000);
  assign key_hit = (command_addr[15:13] == 3'b010) && (key_word < 4'd12);
  assign core_hit = (command_addr[15:8] == 8'h01)
                 || (command_addr[15:13] == 3'b001)
                 || (command_addr[15:10] == 6'b100000);

  always_comb begin
    local_error = 1'b0;
    local_rdata = 32'd0;
    case (command_addr[3:2])
      2'd0: begin
        local_rdata = ID_VALUE;
        local_error = command_write;
      end
      2'd1: begin
        local_rdata = scratch;
      end
      2'd2: begin
        local_rdata = {30'd0, irq_status};
      end
      default: begin
        local_rdata = {30'd0, irq_enable};
      end
    endcase
  end

  // register port
  // A requester reset together with reg_rst_n can drop reg_req before the answer, and the
  // block's own reset follows two clk_reg edges later. Such a request gets no reg_ack and
  // no key write, so a new request cannot take its answer.
  assign answer_now = reg_req && !withdrawn;

  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE && reg_req) begin
      command_write <= reg_we;
      command_addr <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else if (port_state == PORT_IDLE) begin
      withdrawn <= 1'b0;
    end else if (!reg_req) begin
      withdrawn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      bridge_start <= 1'b0;
      key_wen <= 6'd0;
    end else begin
      bridge_start <= 1'b0;
      key_wen <= 6'd0;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req) begin
            port_state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          if (local_hit || !(key_hit || core_hit) || !core_ready || (key_hit && !command_write)) begin
            reg_ack <= answer_now;
            port_state <= answer_now ? PORT_ACK : PORT_IDLE;
          end else begin
            port_state <= PORT_BRIDGE;
          end
        end
        PORT_BRIDGE: begin
          if (!core_ready) begin
            reg_ack <= answer_now;
            port_state <= answer_now ? PORT_ACK : PORT_IDLE;
          end else if (bridge_ready) begin
            bridge_start <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (bridge_answer_valid) begin
            if (key_hit && !bridge_answer_err && answer_now) begin
              key_wen[key_word[3:1]] <= 1'b1;
            end
            reg_ack <= answer_now;
            port_state <= answer_now ? PORT_ACK : PORT_IDLE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (port_state == PORT_DECODE && local_hit) begin
      reg_err <= local_error;
      reg_rdata <= command_write ? 32'd0 : local_rdata;
    end else if (port_state == PORT_DECODE || port_state == PORT_BRIDGE) begin
      reg_err <= 1'b1;
      reg_rdata <= 32'd0;
    end else if (port_state == PORT_WAIT) begin
      reg_err <= bridge_answer_err;
      reg_rdata <= bridge_answer_rdata;
    end
  end

  // bridge request
  always_ff @(posedge clk) begin
    if (port_state == PORT_DECODE) begin
      bridge_addr <= command_addr;
      bridge_wdata <= command_wdata;
      if (key_hit) begin
        bridge_op <= OP_PERMIT;
      end else if (command_write) begin
        bridge_op <= OP_WRITE;
      end else begin
        bridge_op <= OP_READ;
      end
    end
  end

  // association key word
  // Even words are the upper half of their macro row, so each write carries a 32-bit mask.
  always_ff @(posedge clk) begin
    if (port_state == PORT_WAIT && bridge_answer_valid) begin
      key_waddr <= command_addr[12:6];
      key_wdata <= {command_wdata, command_wdata};
      key_wmask <= key_word[0] ? {32'd0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};
    end
  end

  // local registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
      irq_enable <= 2'd0;
    end else if (port_state == PORT_DECODE && local_hit && command_write && answer_now) begin
      if (command_addr[3:2] == 2'd1) begin
        scratch <= command_wdata;
      end
      if (command_addr[3:2] == 2'd3) begin
        irq_enable <= command_wdata[1:0];
      end
    end
  end

  // drop events from the core domain
  sync_2ff #(
    .WIDTH (2)
  ) u_event_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (irq_event),
    .q     (event_now)
  );

  assign event_new = event_now & ~irq_event_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_event_ack <= 2'd0;
    end else begin
      irq_event_ack <= event_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'd0;
    end else if (port_state == PORT_DECODE && local_hit && command_write && answer_now && command_addr[3:2] == 2'd2) begin
      irq_status <= (irq_status & ~command_wdata[1:0]) | event_new;
    end else begin
      irq_status <= irq_status | event_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
