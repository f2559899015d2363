module header_builder (
  input  logic         clk_header,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [15:0]  head_keep,
  input  logic         head_last,
  input  logic         head_discard,
  input  logic         head_first,
  output logic         head_pop,
  input  logic         beat_pending,

  input  logic         result_valid,
  input  logic         result_drop,
  input  logic [383:0] result_rows,
  input  logic [63:0]  result_pn,
  input  logic [5:0]   result_flags,
  input  logic [1:0]   frame_port,
  input  logic         frame_protect,
  input  logic [63:0]  frame_timestamp,
  output logic         context_release,

  input  logic [3:0]   ing_ready,
  input  logic [3:0]   ing_space,
  output logic [3:0]   port_hold,

  output logic [3:0]   ing_valid,
  output logic [255:0] ing_data,
  output logic [31:0]  ing_keep,
  output logic [3:0]   ing_head,
  output logic [3:0]   ing_last,
  output logic [3:0]   ing_discard,

  output logic         header_active
);

  // The partition may take eight cycles to show a reservation on ing_space, and the registers
  // on the way there and back add up to four more.
  localparam logic [3:0] HOLD_CYCLES = 4'd12;

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_HEADER,
    BUILD_DATA,
    BUILD_DROP
  } build_state_t;

  build_state_t build_state;
  build_state_t build_state_next;
  logic [3:0]   word_index;
  logic [3:0]   word_index_next;
  logic [8:0]   word_onehot;
  logic [8:0]   header_select;
  logic         upper;
  logic         upper_next;
  logic         first_taken;
  logic [1:0]   port;
  logic [1:0]   port_next;
  logic         port_ready;
  logic         start_allowed;
  logic [3:0]   hold_count;
  logic [1:0]   hold_port;
  logic         hold_start;

  logic [63:0]  header_word;
  logic         load;
  logic [63:0]  load_data;
  logic [7:0]   load_keep;
  logic         load_head;
  logic         load_last;
  logic         load_discard;

  logic [3:0]   word_select;
  logic [63:0]  word_data;
  logic [7:0]   word_keep;
  logic         word_head;
  logic         word_last;
  logic         word_discard;

  // header words
  // The word is picked by a one-hot copy of word_index, which keeps the decode out of the path
  // from the association rows to the word register. An unprotected frame sends zeros except for
  // its timestamp.
  assign header_select[5:0] = word_onehot[5:0] & {6{frame_protect}};
  assign header_select[6] = word_onehot[6];
  assign header_select[8:7] = word_onehot[8:7] & {2{frame_protect}};

  assign header_word = ({64{header_select[0]}} & result_rows[127:64])
                     | ({64{header_select[1]}} & result_rows[63:0])
                     | ({64{header_select[2]}} & result_rows[255:192])
                     | ({64{header_select[3]}} & result_rows[191:128])
                     | ({64{header_select[4]}} & result_rows[383:320])
                     | ({64{header_select[5]}} & result_rows[319:256])
                     | ({64{header_select[6]}} & frame_timestamp)
                     | ({64{header_select[7]}} & result_pn)
                     | ({64{header_select[8]}} & {57'd0, result_flags, 1'b1});

  // frame sequencing
  assign port_ready = ing_ready[port];
  assign start_allowed = ing_space[frame_port] && ing_ready[frame_port] && !port_hold[frame_port];

  always_comb begin
    build_state_next = build_state;
    word_index_next = word_index;
    upper_next = upper;
    port_next = port;
    hold_start = 1'b0;
    head_pop = 1'b0;
    context_release = 1'b0;
    load = 1'b0;
    load_data = header_word;
    load_keep = 8'hFF;
    load_head = 1'b1;
    load_last = 1'b0;
    load_discard = 1'b0;

    case (build_state)
      BUILD_IDLE: begin
        if (head_valid && head_first && head_discard) begin
          // closing entry of a frame already closed or dropped: it has no lookup
          head_pop = 1'b1;
        end else if (head_valid && head_first && result_valid) begin
          if (result_drop) begin
            context_release = 1'b1;
            head_pop = 1'b1;
            if (!head_last) begin
              build_state_next = BUILD_DROP;
            end
          end else if (start_allowed) begin
            load = 1'b1;
            word_index_next = 4'd1;
            port_next = frame_port;
            hold_start = 1'b1;
            build_state_next = BUILD_HEADER;
          end
        end
      end
      BUILD_HEADER: begin
        if (port_ready) begin
          load = 1'b1;
          word_index_next = word_index + 4'd1;
          if (word_index == 4'd8) begin
            context_release = 1'b1;
          end
          if (word_index == 4'd9) begin
            word_index_next = 4'd0;
            upper_next = 1'b0;
            build_state_next = BUILD_DATA;
          end
        end
      end
      BUILD_DATA: begin
        if (head_valid && port_ready) begin
          load = 1'b1;
          load_head = 1'b0;
          if (head_first && first_taken) begin
            // frame cut by a new first beat: close it with one junk byte marked for discard, and take a closing
            // entry, which stands for a first beat that was not passed on
            load_data = 64'd0;
            load_keep = 8'h01;
            load_last = 1'b1;
            load_discard = 1'b1;
            head_pop = head_discard;
            build_state_next = BUILD_IDLE;
          end else if (!upper) begin
            load_data = head_data[63:0];
            load_keep = head_keep[7:0];
            if (head_keep[8]) begin
              upper_next = 1'b1;
            end else begin
              load_last = head_last;
              load_discard = head_discard;
              head_pop = 1'b1;
              if (head_last) begin
                build_state_next = BUILD_IDLE;
              end
            end
          end else begin
            load_data = head_data[127:64];
            load_keep = head_keep[15:8];
            load_last = head_last;
            load_discard = head_discard;
            head_pop = 1'b1;
            upper_next = 1'b0;
            if (head_last) begin
              build_state_next = BUILD_IDLE;
            end
          end
        end
      end
      default: begin
        if (head_valid) begin
          if (head_first) begin
            build_state_next = BUILD_IDLE;
          end else begin
            head_pop = 1'b1;
            if (head_last) begin
              build_state_next = BUILD_IDLE;
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_header) begin
    if (!rst_n) begin
      build_state <= BUILD_IDLE;
      word_index <= 4'd0;
      word_onehot <= 9'd1;
      upper <= 1'b0;
      first_taken <= 1'b0;
      port <= 2'd0;
      hold_count <= 4'd0;
      hold_port <= 2'd0;
    end else begin
      build_state <= build_state_next;
      word_index <= word_index_next;
      word_onehot <= 9'd1 << word_index_next;
      upper <= upper_next;
      port <= port_next;
      if (hold_start) begin
        first_taken <= 1'b0;
      end else if (head_pop) begin
        first_taken <= 1'b1;
      end
      if (hold_start) begin
        hold_count <= HOLD_CYCLES;
        hold_port <= frame_port;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_hold
    assign port_hold[n] = (hold_count != 4'd0) && (hold_port == n);
  end

  // word register
  always_ff @(posedge clk_header) begin
    if (!rst_n) begin
      word_select <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        word_select[n] <= load && (port_next == n[1:0]);
      end
    end
  end

  // The word register loads in every cycle, because a boundary register takes it only after a load.
  always_ff @(posedge clk_header) begin
    word_data <= load_data;
    word_keep <= load_keep;
    word_head <= load_head;
    word_last <= load_last;
    word_discard <= load_discard;
  end

  // boundary registers, one set beside each partition
  always_ff @(posedge clk_header) begin
    if (!rst_n) begin
      ing_valid <= 4'd0;
    end else begin
      ing_valid <= word_select;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_port
    always_ff @(posedge clk_header) begin
      if (word_select[n]) begin
        ing_data[64*n +: 64] <= word_data;
        ing_keep[8*n +: 8] <= word_keep;
        ing_head[n] <= word_head;
        ing_last[n] <= word_last;
        ing_discard[n] <= word_discard;
      end
    end
  end

  // clock gate activity
  assign header_active = beat_pending | head_valid | (build_state != BUILD_IDLE) | (|word_select)
                       | (|ing_valid) | (hold_count != 4'd0);

endmodule
