// Deals the four blocks of each RX beat to partitions 2k + (b mod 2) and, inside each, to the first
// free enabled engine in round-robin order, from a copy of every engine's 10-cycle slot kept in the
// middle of the die. RX has no back-pressure, so a block is not dealt while the parser disallows it
// (invalid tables, a table write or BIST) or when its partition has no enabled engine free; the
// latter is an overflow. The collector returns every block that was not dealt as an error in place.
// A partition is offered a block at most every other cycle, so its engine is chosen a cycle ahead.
module rx_distributor (
  input  logic                core_clk,
  input  logic                center_rst_n,
  input  logic [1:0]          half_rst_n,
  input  logic                beat_valid,
  input  logic [383:0]        beat_amp,
  input  logic                allow,
  input  logic [39:0]         engine_mask,
  input  logic                mask_changed,
  output logic                overflow,
  output logic [7:0]          rx_amp_valid,
  output logic [7:0][2:0]     rx_amp_engine,
  output logic [7:0][95:0]    rx_amp_data
);

  import kpalime_pkg::*;

  localparam logic [3:0] SLOT_LAST = 4'(SLOT_CYCLES - 1);

  logic                 parity;
  logic [39:0]          mask;
  logic                 allow_q;
  logic [7:0]           offered;
  logic [7:0]           dealt;
  logic [7:0]           missed;
  logic [7:0][4:0]      pointer;
  logic [7:0][4:0]      free_next;
  logic [7:0][4:0]      pick_next;
  logic [7:0][4:0]      pick;
  logic [7:0][4:0][3:0] slot_count;
  logic [7:0]           slot_active;

  logic [383:0]         beat_held;
  logic [3:0][2:0]      stage_engine;

  // The mask copy lags the parser's by a cycle, so that a newly enabled engine is enabled at its
  // partition before its first block arrives there.
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      mask <= '1;
    end else if (mask_changed) begin
      mask <= engine_mask;
    end
  end

  // from the parser across the die
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      allow_q <= 1'b0;
    end else begin
      allow_q <= allow;
    end
  end

  // engine choice
  // The choice made now is used in the next cycle. A partition dealt now is not offered in the
  // next cycle, because the beat parity moves on, so the stale choice that follows a deal is never
  // used.
  for (genvar p = 0; p < 8; p++) begin : g_pick
    for (genvar e = 0; e < 5; e++) begin : g_free
      assign free_next[p][e] = slot_count[p][e] <= 4'd1;
    end

    engine_pick u_pick (
      .start     (pointer[p]),
      .candidates(free_next[p] & mask[5 * p +: 5]),
      .pick      (pick_next[p])
    );

    assign offered[p] = beat_valid && allow_q && parity == p[0];
    assign dealt[p] = offered[p] && |pick[p];
    assign missed[p] = offered[p] && !(|pick[p]);
  end

  always_ff @(posedge core_clk) begin
    pick <= pick_next;
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      parity <= 1'b0;
      overflow <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        pointer[p] <= 5'b00001;
      end
    end else begin
      parity <= parity ^ beat_valid;
      overflow <= overflow || |missed;
      for (int p = 0; p < 8; p++) begin
        if (dealt[p]) begin
          pointer[p] <= {pick[p][3:0], pick[p][4]};
        end
      end
    end
  end

  // engine slots
  for (genvar p = 0; p < 8; p++) begin : g_active
    assign slot_active[p] = dealt[p] || |slot_count[p];
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      slot_count <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (slot_active[p]) begin
          for (int e = 0; e < 5; e++) begin
            if (dealt[p] && pick[p][e]) begin
              slot_count[p][e] <= SLOT_LAST;
            end else begin
              slot_count[p][e] <= slot_count[p][e] - 4'(slot_count[p][e] != 4'd0);
            end
          end
        end
      end
    end
  end

  // half stages
  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_rst_n[h]) begin
        rx_amp_valid[4 * h +: 4] <= '0;
      end else begin
        rx_amp_valid[4 * h +: 4] <= dealt[4 * h +: 4];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (dealt[2 * k] || dealt[2 * k + 1]) begin
        for (int e = 0; e < 5; e++) begin
          if (pick[2 * k + int'(parity)][e]) begin
            stage_engine[k] <= 3'(e);
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    beat_held <= beat_amp;
  end

  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign rx_amp_engine[p] = stage_engine[p / 2];
    assign rx_amp_data[p] = beat_held[96 * (p / 2) +: 96];
  end

endmodule
