module stamp_reset_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int WINDOW = 40;

  int releases = 0;
  int stamps_at_release = 0;
  int since_release = -1;
  logic reset_before = 1'b1;
  int low_cycles [PORTS];
  int longest_low [PORTS];
  logic [PORTS-1:0] clocks;

  // The reset pin and the transmit clocks are sampled at falling clk_1g edges, where neither
  // changes, so that nothing here waits on a pin that the bench drives.
  assign clocks = {banteng_tb.tx3_clk, banteng_tb.tx2_clk, banteng_tb.tx1_clk, banteng_tb.tx0_clk};

  // The start-up sequence leaves the divider at 3 when it finds count 2 and at 0 otherwise, and
  // the load of 0 that follows stretches one low phase of clk_250 to 3, 4 or 5 cycles for counts
  // 3, 0 and 1. The longest low phase after a release therefore gives the count the sequence found.
  function automatic string outcome(int low);
    case (low)
      2: return "found 2 left 3";
      3: return "found 3 left 0";
      4: return "found 0 left 0";
      5: return "found 1 left 0";
      default: return "unknown";
    endcase
  endfunction

  task automatic close_segment();
    if (releases > 0)
      $display("STAMP SEGMENT reset %0d stamps %0d", releases, banteng_tb.stamp_count - stamps_at_release);
    stamps_at_release = banteng_tb.stamp_count;
  endtask

  always @(negedge banteng_tb.clk_1g) begin
    if (reset_before === 1'b0 && banteng_tb.core_rst_n === 1'b1) begin
      close_segment();
      releases++;
      since_release = 0;
      foreach (longest_low[port])
        longest_low[port] = 0;
    end
    reset_before = banteng_tb.core_rst_n;

    for (int port = 0; port < PORTS; port++) begin
      if (clocks[port] === 1'b0) begin
        low_cycles[port]++;
      end else begin
        if (since_release >= 0 && low_cycles[port] > longest_low[port])
          longest_low[port] = low_cycles[port];
        low_cycles[port] = 0;
      end
    end

    if (since_release >= 0)
      since_release++;
    if (since_release == WINDOW) begin
      for (int port = 0; port < PORTS; port++)
        $display("STAMP RELEASE reset %0d at %0.1f ns port %0d low %0d divider %s", releases,
                 $realtime - WINDOW * banteng_tb.core_period, port, longest_low[port], outcome(longest_low[port]));
      since_release = -1;
    end
  end

  final close_segment();

endmodule

bind banteng_tb stamp_reset_monitor u_stamp_reset_monitor ();
