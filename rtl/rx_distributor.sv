// Deals the four blocks of each RX beat to partitions 2k + (b mod 2) and, inside each, to the first
// free enabled engine in round-robin order, from a copy of every engine's 10-cycle slot kept in the
// middle of the die. RX has no back-pressure, so a block is not dealt while the parser disallows it
// (invalid tables, a table write or BIST) or when its partition has no enabled engine free; the
// latter is an overflow. The collector returns every block that was not dealt as an error in place.
// A partition is offered a block at most every other cycle, so its engine is chosen a cycle ahead.
// Decisions are registered in the middle and again next to each partition, and the amplitudes wait
// in two slot stages to match, loading on copies of the pin's valid that travel with them.
module rx_distributor (
  input  logic                core_clk,
  input  logic                center_rst_n,
  input  logic [3:0]          quarter_rst_n,
  input  logic                beat_valid,
  input  logic [3:0]          slot_valid,
  input  logic [383:0]        beat_amp,
  input  logic                allow,
  input  logic [39:0]         engine_mask,
  input  logic                mask_loaded,
  output logic                overflow,
  output logic [7:0]          deal_valid,
  output logic [7:0]          rx_amp_valid,
  output logic [7:0][2:0]     rx_amp_engine,
  output logic [7:0][95:0]    rx_amp_data
);

  import kpalime_pkg::*;

  localparam logic [3:0] SLOT_LAST = 4'(SLOT_CYCLES - 1);

  logic                 parity;
  logic [39:0]          mask;
  logic                 mask_pending;
  logic                 mask_fresh;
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
  logic [7:0]           pick_refresh;

  logic [383:0]         beat_held;
  logic [3:0]           stage_load;
  logic [3:0][2:0]      stage_engine;
  logic [7:0]           local_load;
  logic [3:0]           held_valid;
  logic [3:0][95:0]     slot_amp;

  // The mask copy lags the parser's by two cycles, so that a newly enabled engine is enabled at
  // its partition two cycles before its first block arrives there.
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      mask_pending <= 1'b0;
      mask_fresh <= 1'b0;
    end else begin
      mask_pending <= mask_loaded;
      mask_fresh <= mask_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      mask <= '1;
    end else if (mask_pending) begin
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
  // used. The choice is remade only when its inputs can have changed, that is while the
  // partition's slots count or just after the mask copy has changed.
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

  assign pick_refresh = slot_active | {8{mask_fresh}};

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!center_rst_n) begin
        pick[p] <= 5'b00001;
      end else if (pick_refresh[p]) begin
        pick[p] <= pick_next[p];
      end
    end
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

  // decisions in the middle
  // The two partitions under a block slot share its engine register, and their valids load with
  // it on a deal and once more to fall.
  for (genvar k = 0; k < 4; k++) begin : g_stage
    assign stage_load[k] = dealt[2 * k] || dealt[2 * k + 1]
                        || deal_valid[2 * k] || deal_valid[2 * k + 1];
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!center_rst_n) begin
        deal_valid[2 * k +: 2] <= '0;
        stage_engine[k] <= '0;
      end else if (stage_load[k]) begin
        deal_valid[2 * k +: 2] <= dealt[2 * k +: 2];
        for (int e = 0; e < 5; e++) begin
          if (pick[2 * k + int'(parity)][e]) begin
            stage_engine[k] <= 3'(e);
          end
        end
      end
    end
  end

  // partition ports
  // Every partition's valid and engine leave a register of their own beside it.
  for (genvar p = 0; p < 8; p++) begin : g_local
    assign local_load[p] = deal_valid[p] || rx_amp_valid[p];
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!quarter_rst_n[p / 2]) begin
        rx_amp_valid[p] <= 1'b0;
      end else if (local_load[p]) begin
        rx_amp_valid[p] <= deal_valid[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (deal_valid[p]) begin
        rx_amp_engine[p] <= stage_engine[p / 2];
      end
    end
  end

  // slot stages
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (slot_valid[k]) begin
        beat_held[96 * k +: 96] <= beat_amp[96 * k +: 96];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!quarter_rst_n[k]) begin
        held_valid[k] <= 1'b0;
      end else begin
        held_valid[k] <= slot_valid[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (held_valid[k]) begin
        slot_amp[k] <= beat_held[96 * k +: 96];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign rx_amp_data[p] = slot_amp[p / 2];
  end

endmodule
