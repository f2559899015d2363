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

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_FETCH,
    COMMAND_CHECK,
    COMMAND_WRITE,
    COMMAND_DRAIN,
    COMMAND_MEMORY,
    COMMAND_READ
  } command_state_t;

  logic [6:0]   control [128];
  logic         row_read;
  logic [63:0]  row_data [6];

  logic         stage1_valid;
  logic [6:0]   stage1_index;
  logic         stage1_protect;
  logic [6:0]   stage1_group [8];
  logic [6:0]   stage1_control;
  logic         stage2_valid;
  logic         stage2_read;
  logic [5:0]   stage2_row_read;
  logic [6:0]   stage2_index;
  logic         stage2_protect;
  logic         stage2_enable;
  logic         stage2_xpn;
  logic         stage3_valid;
  logic         stage3_read;
  logic [6:0]   stage3_index;
  logic         stage3_protect;
  logic         stage3_enable;
  logic         stage3_xpn;
  logic         stage4_valid;
  logic [6:0]   stage4_index;
  logic         stage4_protect;
  logic         stage4_enable;
  logic         stage4_xpn;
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
  logic [6:0]   command_group [8];
  logic [6:0]   command_control;
  logic         command_enabled;
  logic         command_read;
  logic         command_disable;
  logic         index_in_flight;
  logic         command_in_flight;
  logic         write_next;
  logic         control_write;
  logic         command_access;
  logic         command_write;
  logic         reply;
  logic         reply_err;
  logic [63:0]  reply_data;
  logic         control_rst_n;

  // stage 0: control flops
  // The 128-way control select is split over two cycles, sixteen-way here and eight-way in
  // stage 1, so that the macro read enable follows a short path.
  always_ff @(posedge clk_lookup) begin
    stage1_index <= lookup_index;
    stage1_protect <= lookup_protect;
    for (int g = 0; g < 8; g++) begin
      stage1_group[g] <= control[{3'(g), lookup_index[3:0]}];
    end
  end

  // stage 1: association rows
  assign stage1_control = stage1_group[stage1_index[6:4]];
  assign row_read = stage1_valid & stage1_protect & stage1_control[0];

  for (genvar k = 0; k < 6; k++) begin : g_row
    assoc_rf u_assoc_rf (
      .wclk  (clk_reg),
      .wen   (key_wen[k]),
      .waddr (key_waddr),
      .wdata (key_wdata),
      .wmask (key_wmask),
      .rclk  (clk_lookup),
      .ren   (row_read),
      .raddr (stage1_index),
      .rdata (row_data[k])
    );
  end

  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk_lookup) begin
    stage2_read <= row_read;
    stage2_index <= stage1_index;
    stage2_protect <= stage1_protect;
    stage2_enable <= stage1_control[0];
    stage2_xpn <= stage1_control[1];
    stage3_read <= stage2_read;
    stage3_index <= stage2_index;
    stage3_protect <= stage2_protect;
    stage3_enable <= stage2_enable;
    stage3_xpn <= stage2_xpn;
    stage4_index <= stage3_index;
    stage4_protect <= stage3_protect;
    stage4_enable <= stage3_enable;
    stage4_xpn <= stage3_xpn;
  end

  always_ff @(posedge clk_lookup) begin
    if (stage1_valid) begin
      result_flags <= stage1_control[6:1];
    end
  end

  // stage 2: rows captured, packet number read
  // Each row has its own copy of the read flag, and keep stops their merging.
  for (genvar k = 0; k < 6; k++) begin : g_capture
    (* keep *) always_ff @(posedge clk_lookup) begin
      stage2_row_read[k] <= row_read;
    end

    always_ff @(posedge clk_lookup) begin
      if (stage2_row_read[k]) begin
        result_rows[64*k +: 64] <= row_data[k];
      end
    end
  end

  assign pn_read = stage2_read;

  // stage 3: packet number captured
  // Only the all-ones and zero checks are taken here, beside the macro output, so the
  // increment and the exhausted test in stage 4 start from flops.
  always_ff @(posedge clk_lookup) begin
    if (stage3_read) begin
      result_pn <= pn_rdata;
      pn_low_ones <= &pn_rdata[31:0];
      pn_high_ones <= &pn_rdata[63:32];
      pn_high_zero <= ~|pn_rdata[63:32];
    end
  end

  // stage 4: drop decision and packet number write
  // A suite without XPN cannot use a stored value above 32 bits either, so that also counts as exhausted.
  assign exhausted = stage4_xpn ? (pn_low_ones & pn_high_ones) : (!pn_high_zero | pn_low_ones);
  assign pn_write = stage4_valid & stage4_protect & stage4_enable & !exhausted;
  assign pn_incremented[31:0] = result_pn[31:0] + 32'd1;
  assign pn_incremented[63:32] = pn_low_ones ? (result_pn[63:32] + 32'd1) : result_pn[63:32];

  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      drop_disabled <= 1'b0;
      drop_pn_exhausted <= 1'b0;
    end else begin
      drop_disabled <= stage4_valid & stage4_protect & !stage4_enable;
      drop_pn_exhausted <= stage4_valid & stage4_protect & stage4_enable & exhausted;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (stage4_valid) begin
      result_drop <= stage4_protect & (!stage4_enable | exhausted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (stage4_valid) begin
      result_valid <= 1'b1;
    end else if (context_release) begin
      result_valid <= 1'b0;
    end
  end

  // packet number memory
  // the register side also keeps off a stage-4 cycle that does not write, so that it does not wait on the PN test
  assign memory_free = !pn_read && !stage4_valid;
  assign pn_ce = pn_read | pn_write | command_access;
  assign pn_we = pn_write | command_write;

  always_comb begin
    if (pn_read) begin
      pn_addr = stage2_index;
    end else if (stage4_valid) begin
      pn_addr = stage4_index;
    end else begin
      pn_addr = command_index;
    end
  end

  assign pn_wdata = stage4_valid ? pn_incremented : command_data;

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

  // control entry of the command
  // The entry is read in two steps like a lookup's, in the take and fetch cycles. Only commands
  // write the control flops, so the entry cannot change between the read and the check.
  always_ff @(posedge clk_lookup) begin
    for (int g = 0; g < 8; g++) begin
      command_group[g] <= control[{3'(g), command_index[3:0]}];
    end
    command_control <= command_group[command_index[6:4]];
  end

  assign command_enabled = command_control[0];
  assign command_read = command_data[63];
  assign command_disable = !command_data[0];

  // lookups of the command's association, stage 0 included
  // The flag is registered, so in the first drain cycle it covers a lookup that read the
  // control in the cycle before the write edge.
  assign index_in_flight = (lookup_valid && lookup_index == command_index)
                        || (stage1_valid && stage1_index == command_index)
                        || (stage2_valid && stage2_index == command_index)
                        || (stage3_valid && stage3_index == command_index);

  always_ff @(posedge clk_lookup) begin
    command_in_flight <= index_in_flight;
  end

  // command execution
  always_comb begin
    command_state_next = command_state;
    write_next = 1'b0;
    command_access = 1'b0;
    command_write = 1'b0;
    reply = 1'b0;
    reply_err = 1'b0;
    reply_data = 64'd0;

    case (command_state)
      COMMAND_IDLE: begin
        if (command_take) begin
          command_state_next = COMMAND_FETCH;
        end
      end
      COMMAND_FETCH: begin
        command_state_next = COMMAND_CHECK;
      end
      COMMAND_CHECK: begin
        command_state_next = COMMAND_IDLE;
        case (command_op)
          OP_PERMIT: begin
            reply = 1'b1;
            reply_err = command_enabled;
          end
          OP_CONTROL: begin
            if (command_read) begin
              reply = 1'b1;
              reply_data = {57'd0, command_control};
            end else if (command_enabled && !command_disable) begin
              // An enable to an enabled association is refused unless it writes exactly the fields in force; that
              // one changes nothing, so a request served again after a register reset gets its first run's answer.
              reply = 1'b1;
              reply_err = (command_data[6:0] != command_control);
            end else begin
              write_next = 1'b1;
              command_state_next = COMMAND_WRITE;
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
      COMMAND_WRITE: begin
        if (command_enabled) begin
          command_state_next = COMMAND_DRAIN;
        end else begin
          reply = 1'b1;
          command_state_next = COMMAND_IDLE;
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

  // acmd_err and acmd_rdata are read only with acmd_done, so they load in every cycle
  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      control_write <= 1'b0;
      acmd_done <= 1'b0;
    end else begin
      command_state <= command_state_next;
      control_write <= write_next;
      acmd_done <= reply;
    end
  end

  always_ff @(posedge clk_lookup) begin
    acmd_err <= reply_err;
    acmd_rdata <= reply_data;
  end

  // association control flops
  // The 896 flops take their reset from a register of their own, which releases one cycle late.
  // No command can reach them that early.
  always_ff @(posedge clk_lookup) begin
    control_rst_n <= rst_n;
  end

  always_ff @(posedge clk_lookup) begin
    if (!control_rst_n) begin
      for (int i = 0; i < 128; i++) begin
        control[i] <= 7'd0;
      end
    end else if (control_write) begin
      control[command_index] <= command_data[6:0];
    end
  end

  // clock gate activity
  assign lookup_active = first_arriving | lookup_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid
                       | command_pending | (command_state != COMMAND_IDLE);

endmodule
