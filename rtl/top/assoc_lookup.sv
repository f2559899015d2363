module assoc_lookup (
  input  logic         clk,
  input  logic         clk_lookup,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         lookup_clock_on,

  input  logic         lookup_valid,
  input  logic [6:0]   lookup_index,
  input  logic         lookup_protect,
  input  logic         first_arriving,

  output logic         result_valid,
  output logic         result_drop,
  output logic [383:0] result_rows,
  output logic [63:0]  result_pn,
  output logic [5:0]   result_flags,
  input  logic         context_release,

  input  logic [5:0]   key_wen,
  input  logic [6:0]   key_waddr,
  input  logic [63:0]  key_wdata,
  input  logic [63:0]  key_wmask,

  input  logic         acmd_valid,
  input  logic [1:0]   acmd_op,
  input  logic [6:0]   acmd_index,
  input  logic [63:0]  acmd_data,
  output logic         acmd_done,
  output logic         acmd_err,
  output logic [63:0]  acmd_rdata,

  output logic         drop_disabled,
  output logic         drop_pn_exhausted,
  output logic         lookup_active
);

  localparam logic [1:0] OP_PERMIT = 2'd0;
  localparam logic [1:0] OP_CONTROL = 2'd1;
  localparam logic [1:0] OP_PN_READ = 2'd2;
  localparam logic [1:0] OP_PN_WRITE = 2'd3;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_MEMORY,
    COMMAND_READ
  } command_state_t;

  logic [6:0]   control [128];
  logic [6:0]   lookup_control;
  logic         row_read;
  logic [63:0]  row_data [6];

  logic         stage1_valid;
  logic         stage1_read;
  logic [6:0]   stage1_index;
  logic         stage1_protect;
  logic         stage1_enable;
  logic         stage1_xpn;
  logic         stage2_valid;
  logic         stage2_read;
  logic [6:0]   stage2_index;
  logic         stage2_protect;
  logic         stage2_enable;
  logic         stage2_xpn;
  logic         stage3_valid;
  logic [6:0]   stage3_index;
  logic         stage3_protect;
  logic         stage3_enable;
  logic         stage3_xpn;
  logic         exhausted;
  logic         pn_low_ones;
  logic         pn_high_ones;
  logic         pn_high_zero;
  logic [63:0]  pn_incremented;

  logic         pn_read;
  logic         pn_write;
  logic         pn_ce;
  logic         pn_we;
  logic [6:0]   pn_addr;
  logic [63:0]  pn_wdata;
  logic [63:0]  pn_rdata;
  logic         memory_free;

  logic         command_pending;
  logic [1:0]   command_op;
  logic [6:0]   command_index;
  logic [63:0]  command_data;
  logic         command_take;
  command_state_t command_state;
  command_state_t command_state_next;
  logic [6:0]   command_control;
  logic         command_enabled;
  logic         command_in_flight;
  logic         control_write;
  logic         command_access;
  logic         command_write;
  logic         reply;
  logic         reply_err;
  logic [63:0]  reply_data;

  // stage 0: control flops and association rows
  assign lookup_control = control[lookup_index];
  assign row_read = lookup_valid & lookup_protect & lookup_control[0];

  for (genvar k = 0; k < 6; k++) begin : g_row
    assoc_rf u_assoc_rf (
      .wclk  (clk_reg),
      .wen   (key_wen[k]),
      .waddr (key_waddr),
      .wdata (key_wdata),
      .wmask (key_wmask),
      .rclk  (clk_lookup),
      .ren   (row_read),
      .raddr (lookup_index),
      .rdata (row_data[k])
    );
  end

  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk_lookup) begin
    stage1_read <= row_read;
    stage1_index <= lookup_index;
    stage1_protect <= lookup_protect;
    stage1_enable <= lookup_control[0];
    stage1_xpn <= lookup_control[1];
    stage2_read <= stage1_read;
    stage2_index <= stage1_index;
    stage2_protect <= stage1_protect;
    stage2_enable <= stage1_enable;
    stage2_xpn <= stage1_xpn;
    stage3_index <= stage2_index;
    stage3_protect <= stage2_protect;
    stage3_enable <= stage2_enable;
    stage3_xpn <= stage2_xpn;
  end

  always_ff @(posedge clk_lookup) begin
    if (lookup_valid) begin
      result_flags <= lookup_control[6:1];
    end
  end

  // stage 1: rows captured, packet number read
  always_ff @(posedge clk_lookup) begin
    if (stage1_read) begin
      for (int k = 0; k < 6; k++) begin
        result_rows[64*k +: 64] <= row_data[k];
      end
    end
  end

  assign pn_read = stage1_read;

  // stage 2: packet number captured
  // Only the all-ones and zero checks are taken here, beside the macro output, so the
  // increment and the exhausted test in stage 3 start from flops.
  always_ff @(posedge clk_lookup) begin
    if (stage2_read) begin
      result_pn <= pn_rdata;
      pn_low_ones <= &pn_rdata[31:0];
      pn_high_ones <= &pn_rdata[63:32];
      pn_high_zero <= ~|pn_rdata[63:32];
    end
  end

  // stage 3: drop decision and packet number write
  // A suite without XPN cannot use a stored value above 32 bits either, so that also counts as exhausted.
  assign exhausted = stage3_xpn ? (pn_low_ones & pn_high_ones) : (!pn_high_zero | pn_low_ones);
  assign pn_write = stage3_valid & stage3_protect & stage3_enable & !exhausted;
  assign pn_incremented[31:0] = result_pn[31:0] + 32'd1;
  assign pn_incremented[63:32] = pn_low_ones ? (result_pn[63:32] + 32'd1) : result_pn[63:32];

  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      drop_disabled <= 1'b0;
      drop_pn_exhausted <= 1'b0;
    end else begin
      drop_disabled <= stage3_valid & stage3_protect & !stage3_enable;
      drop_pn_exhausted <= stage3_valid & stage3_protect & stage3_enable & exhausted;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (stage3_valid) begin
      result_drop <= stage3_protect & (!stage3_enable | exhausted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (stage3_valid) begin
      result_valid <= 1'b1;
    end else if (context_release) begin
      result_valid <= 1'b0;
    end
  end

  // packet number memory
  // the register side also keeps off a stage-3 cycle that does not write, so that it does not wait on the PN test
  assign memory_free = !pn_read && !stage3_valid;
  assign pn_ce = pn_read | pn_write | command_access;
  assign pn_we = pn_write | command_write;

  always_comb begin
    if (pn_read) begin
      pn_addr = stage1_index;
    end else if (stage3_valid) begin
      pn_addr = stage3_index;
    end else begin
      pn_addr = command_index;
    end
  end

  assign pn_wdata = stage3_valid ? pn_incremented : command_data;

  pn_ram u_pn_ram (
    .clk   (clk_lookup),
    .ce    (pn_ce),
    .we    (pn_we),
    .addr  (pn_addr),
    .wdata (pn_wdata),
    .rdata (pn_rdata)
  );

  // command capture
  // Commands are taken on the free-running clock because the lookup clock may still be
  // stopped in the cycle of acmd_valid.
  assign command_take = command_pending & lookup_clock_on & (command_state == COMMAND_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (acmd_valid) begin
      command_pending <= 1'b1;
    end else if (command_take) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acmd_valid) begin
      command_op <= acmd_op;
      command_index <= acmd_index;
      command_data <= acmd_data;
    end
  end

  // command execution
  assign command_control = control[command_index];
  assign command_enabled = command_control[0];
  assign command_in_flight = (stage1_valid && stage1_index == command_index)
                          || (stage2_valid && stage2_index == command_index)
                          || (stage3_valid && stage3_index == command_index);

  always_comb begin
    command_state_next = command_state;
    control_write = 1'b0;
    command_access = 1'b0;
    command_write = 1'b0;
    reply = 1'b0;
    reply_err = 1'b0;
    reply_data = 64'd0;

    case (command_state)
      COMMAND_IDLE: begin
        if (command_take) begin
          case (command_op)
            OP_PERMIT: begin
              reply = 1'b1;
              reply_err = command_enabled;
            end
            OP_CONTROL: begin
              if (command_data[63]) begin
                reply = 1'b1;
                reply_data = {57'd0, command_control};
              end else if (command_enabled && command_data[0]) begin
                reply = 1'b1;
                reply_err = 1'b1;
              end else if (command_enabled) begin
                control_write = 1'b1;
                command_state_next = COMMAND_DRAIN;
              end else begin
                control_write = 1'b1;
                reply = 1'b1;
              end
            end
            OP_PN_READ: begin
              command_state_next = COMMAND_MEMORY;
            end
            default: begin
              if (command_enabled) begin
                reply = 1'b1;
                reply_err = 1'b1;
              end else begin
                command_state_next = COMMAND_MEMORY;
              end
            end
          endcase
        end
      end
      COMMAND_DRAIN: begin
        if (!command_in_flight) begin
          reply = 1'b1;
          command_state_next = COMMAND_IDLE;
        end
      end
      COMMAND_MEMORY: begin
        if (memory_free) begin
          command_access = 1'b1;
          if (command_op == OP_PN_WRITE) begin
            command_write = 1'b1;
            reply = 1'b1;
            command_state_next = COMMAND_IDLE;
          end else begin
            command_state_next = COMMAND_READ;
          end
        end
      end
      default: begin
        reply = 1'b1;
        reply_data = pn_rdata;
        command_state_next = COMMAND_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      acmd_done <= 1'b0;
    end else begin
      command_state <= command_state_next;
      acmd_done <= reply;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (reply) begin
      acmd_err <= reply_err;
      acmd_rdata <= reply_data;
    end
  end

  // association control flops
  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      for (int i = 0; i < 128; i++) begin
        control[i] <= 7'd0;
      end
    end else if (control_write) begin
      control[command_index] <= command_data[6:0];
    end
  end

  // clock gate activity
  assign lookup_active = first_arriving | lookup_valid | stage1_valid | stage2_valid | stage3_valid
                       | command_pending | (command_state != COMMAND_IDLE);

endmodule
