// Tells the simulator's checks when a reset has acted. The simulator may start every register at
// any value, those of the reset pipelines too, so a reset counts only once it has been low for
// longer than any reset pipeline is deep. Every reset, however short, restarts the history, and
// known follows HISTORY clocks after its release, so checks that look that far back never reach
// across a reset. Only assertions read it, so synthesis keeps nothing of it.
module reset_watch #(
  parameter int HISTORY = 0
) (
  input  logic clk,
  input  logic rst_n,
  output bit   known
);

  import kpalime_pkg::*;

  int unsigned low_cycles = 0;
  int unsigned clocks_since = 0;
  bit          seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (low_cycles < RESET_SEEN_CYCLES) begin
        low_cycles <= low_cycles + 1;
      end else begin
        seen <= 1'b1;
      end
      clocks_since <= 0;
    end else begin
      low_cycles <= 0;
      if (clocks_since < HISTORY) begin
        clocks_since <= clocks_since + 1;
      end
    end
  end

  assign known = seen && clocks_since >= HISTORY;

endmodule
