module fabric_ingress (
  input  logic         clk,
  input  logic         clk_staging,
  input  logic         rst_n,

  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [127:0] fab_tdata,
  input  logic [15:0]  fab_tkeep,
  input  logic         fab_tlast,
  input  logic [74:0]  fab_tuser,
  output logic [3:0]   fab_port_ready,

  input  logic [3:0]   ing_space,
  input  logic [3:0]   port_hold,

  output logic         lookup_valid,
  output logic [6:0]   lookup_index,
  output logic         lookup_protect,
  output logic [1:0]   frame_port,
  output logic         frame_protect,
  output logic [63:0]  frame_timestamp,
  input  logic         context_release,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [15:0]  head_keep,
  output logic         head_last,
  output logic         head_discard,
  output logic         head_first,
  input  logic         head_pop,

  output logic         drop_runt,
  output logic         drop_oversize,

  output logic         first_arriving,
  output logic         beat_pending,
  output logic         staging_active
);

  // beat 95 holds bytes 1520 to 1535, so a longer frame is cut there after two bytes
  localparam logic [6:0] CUT_BEAT = 7'd95;
  localparam logic [15:0] CUT_KEEP = 16'h0003;

  typedef enum logic [1:0] {
    WAIT_FIRST,
    PASSING,
    DROPPING
  } frame_state_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         discard;
    logic         first;
  } beat_entry_t;

  logic         beat_arriving;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [74:0]  beat_user;
  logic         beat_first;
  logic         beat_runt;

  frame_state_t frame_state;
  frame_state_t frame_state_next;
  logic [6:0]   beat_count;
  logic [6:0]   beat_count_next;

  logic         push;
  beat_entry_t  push_entry;
  logic         count_runt;
  logic         count_cut;

  beat_entry_t  entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   occupancy;
  logic [1:0]   occupancy_next;

  logic         stream_open;
  logic         stream_open_next;
  logic         context_busy;
  logic         context_busy_next;
  logic         room;
  logic         first_allowed;

  // input register slice
  assign beat_arriving = fab_tvalid & fab_tready;
  assign first_arriving = beat_arriving & fab_tuser[74];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_arriving;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fab_tdata;
    beat_keep <= fab_tkeep;
    beat_last <= fab_tlast;
    beat_user <= fab_tuser;
  end

  assign beat_first = beat_user[74];
  assign beat_runt = beat_last & !beat_keep[13];

  // lookup request
  assign lookup_valid = beat_valid & beat_first & !beat_runt & !context_busy;
  assign lookup_index = beat_user[70:64];
  assign lookup_protect = beat_user[73];

  always_ff @(posedge clk_staging) begin
    if (lookup_valid) begin
      frame_port <= beat_user[72:71];
      frame_protect <= beat_user[73];
      frame_timestamp <= beat_user[63:0];
    end
  end

  // frame decode
  always_comb begin
    frame_state_next = frame_state;
    beat_count_next = beat_count;
    push = 1'b0;
    push_entry.data = beat_data;
    push_entry.keep = beat_keep;
    push_entry.last = beat_last;
    push_entry.discard = 1'b0;
    push_entry.first = beat_first;
    count_runt = 1'b0;
    count_cut = 1'b0;

    if (beat_valid) begin
      if (beat_first) begin
        count_cut = (frame_state == PASSING);
        beat_count_next = 7'd1;
        if (beat_runt) begin
          count_runt = 1'b1;
          frame_state_next = WAIT_FIRST;
        end else if (context_busy) begin
          // a first beat inside an open frame can come before the lookup of that frame has
          // finished; it cannot be looked up in time, so the new frame is dropped whole
          frame_state_next = beat_last ? WAIT_FIRST : DROPPING;
        end else begin
          push = 1'b1;
          frame_state_next = beat_last ? WAIT_FIRST : PASSING;
        end
        // A first beat that is not passed on still closes the open frame: a closing entry, a first beat marked
        // for discard, takes its place in the buffer.
        if (frame_state == PASSING && (beat_runt || context_busy)) begin
          push = 1'b1;
          push_entry.discard = 1'b1;
        end
      end else begin
        case (frame_state)
          PASSING: begin
            push = 1'b1;
            beat_count_next = beat_count + 7'd1;
            if (beat_count == CUT_BEAT && (!beat_last || beat_keep[2])) begin
              push_entry.keep = CUT_KEEP;
              push_entry.last = 1'b1;
              push_entry.discard = 1'b1;
              count_cut = 1'b1;
              frame_state_next = beat_last ? WAIT_FIRST : DROPPING;
            end else if (beat_last) begin
              frame_state_next = WAIT_FIRST;
            end
          end
          DROPPING: begin
            if (beat_last) begin
              frame_state_next = WAIT_FIRST;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_staging) begin
    if (!rst_n) begin
      frame_state <= WAIT_FIRST;
      beat_count <= 7'd0;
      drop_runt <= 1'b0;
      drop_oversize <= 1'b0;
    end else begin
      frame_state <= frame_state_next;
      beat_count <= beat_count_next;
      drop_runt <= count_runt;
      drop_oversize <= count_cut;
    end
  end

  // two-beat skid buffer
  always_ff @(posedge clk_staging) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ head_pop;
      occupancy <= occupancy_next;
    end
  end

  always_ff @(posedge clk_staging) begin
    if (push) begin
      entry[write_pointer] <= push_entry;
    end
  end

  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, head_pop};

  assign head_valid = (occupancy != 2'd0);
  assign head_data = entry[read_pointer].data;
  assign head_keep = entry[read_pointer].keep;
  assign head_last = entry[read_pointer].last;
  assign head_discard = entry[read_pointer].discard;
  assign head_first = entry[read_pointer].first;

  // ready for the next cycle
  // The raw tlast and first-beat bits are used here, so a frame's end is known at the edge
  // that takes it and fab_tready can fall in time for the lookup spacing.
  assign stream_open_next = beat_arriving ? !fab_tlast : stream_open;
  assign context_busy_next = lookup_valid | (context_busy & !context_release);
  assign room = (occupancy_next == 2'd0) || (occupancy_next == 2'd1 && !beat_arriving);
  assign first_allowed = !context_busy_next && !first_arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tready <= 1'b0;
      stream_open <= 1'b0;
      context_busy <= 1'b0;
    end else begin
      fab_tready <= room && (stream_open_next || first_allowed);
      stream_open <= stream_open_next;
      context_busy <= context_busy_next;
    end
  end

  // port readiness to the fabric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_port_ready <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        fab_port_ready[n] <= ing_space[n] && !port_hold[n] && !(context_busy && frame_port == n[1:0]);
      end
    end
  end

  // clock gate activity
  assign beat_pending = beat_valid;
  assign staging_active = beat_arriving | beat_valid | head_valid;

endmodule
