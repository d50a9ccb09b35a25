// Count table read: zero outside the table, or the last entry past the end when saturating.
module dematcher_table_read #(
  parameter int ENTRIES = 7,
  parameter int WIDTH = 3,
  parameter int POSITION_BITS = 6
) (
  input  logic [ENTRIES*WIDTH-1:0] entries,
  input  logic [POSITION_BITS-1:0] position,
  input  logic                     saturate,
  output logic [WIDTH-1:0]         value
);

  logic negative;
  logic beyond;

  assign negative = position[POSITION_BITS-1];
  assign beyond = !negative && (position >= POSITION_BITS'(ENTRIES));

  always_comb begin
    value = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (position == POSITION_BITS'(entry)) begin
        value = entries[entry*WIDTH +: WIDTH];
      end
    end
    if (beyond && saturate) begin
      value = entries[(ENTRIES-1)*WIDTH +: WIDTH];
    end
  end

endmodule
