// Deals the four blocks of each payload beat to partitions 2k + (b mod 2) and, inside each, to the
// next enabled engine in round-robin order. A copy of every engine's 10-cycle slot, kept here in the
// middle of the die next to the handshake pins, decides tx_in_ready a cycle ahead: ready is raised
// only when the beat that may be taken now and the beat that ready would admit both find their
// engines free when they are dealt. Whether each class of partitions has its next engines free is
// registered a cycle before ready needs it, so ready itself is a small choice among four flags.
// Decisions are registered in the middle and again next to each partition, the beat's data waits
// in two slot stages to match, and payload taken while the tables are invalid is dropped and counted.
module tx_distributor (
  input  logic                core_clk,
  input  logic                center_rst_n,
  input  logic [1:0]          half_rst_n,
  input  logic [3:0]          quarter_rst_n,
  input  logic                payload_taken,
  input  logic                config_taken,
  input  logic [3:0]          slot_taken,
  input  logic [319:0]        beat_data,
  input  logic                ready,
  output logic                ready_next,
  input  logic                tables_valid,
  input  logic                config_busy,
  input  logic                hold,
  input  logic [39:0]         engine_mask,
  input  logic                mask_loaded,
  output logic [1:0]          config_capture,
  output logic [319:0]        beat_held,
  output logic [15:0]         discard_count,
  output logic [7:0]          deal_valid,
  output logic [7:0]          tx_block_valid,
  output logic [7:0][2:0]     tx_block_engine,
  output logic [7:0][79:0]    tx_block_data
);

  import kpalime_pkg::*;

  localparam logic [3:0] SLOT_LAST = 4'(SLOT_CYCLES - 1);

  logic                 deal;
  logic                 discard;
  logic                 parity;
  logic [7:0]           dealt;
  logic [7:0][4:0][4:0] successor;
  logic [7:0][4:0][4:0] successor_next;
  logic [7:0]           first_enabled_now;
  logic [7:0][4:0]      first_successor;
  logic [7:0][4:0]      first_engine;
  logic [7:0][4:0]      second_engine;
  logic [7:0][4:0]      first_next;
  logic [7:0][4:0]      first_enabled;
  logic [7:0][4:0]      second_next;
  logic [7:0]           first_move;
  logic [7:0]           second_move;
  logic [7:0][4:0][3:0] slot_count;
  logic [7:0][4:0]      slot_ending;
  logic [7:0]           first_free_dealt;
  logic [7:0]           first_free_kept;
  logic [7:0]           second_free_dealt;
  logic [7:0]           second_free_kept;
  logic [7:0]           slot_active;
  logic [1:0]           class_first_free;
  logic [1:0]           class_second_free;
  logic [7:0][4:0]      free_soon_now;
  logic [1:0]           class_first_now;
  logic [1:0]           class_second_now;
  logic                 engines_ok;
  logic                 discarded;
  logic                 discard_full;

  logic [3:0]           stage_load;
  logic [3:0][2:0]      stage_engine;
  logic [7:0]           local_load;
  logic [3:0]           slot_valid;
  logic [3:0][79:0]     slot_data;

  assign deal = payload_taken && tables_valid;
  assign discard = payload_taken && !tables_valid;

  for (genvar p = 0; p < 8; p++) begin : g_dealt
    assign dealt[p] = deal && parity == p[0];
  end

  // successor table
  // For every partition and engine, the next enabled engine after it in round-robin order, kept in
  // registers that load only after a mask change. The engine choices below are then one-hot
  // selections from registers. The table lags the mask by a cycle, which falls in the flush after a
  // mask command while ready is low, and a stale choice is moved on again in the next cycle.
  for (genvar p = 0; p < 8; p++) begin : g_successor
    for (genvar e = 0; e < 5; e++) begin : g_engine
      engine_pick u_successor (
        .start     (5'b00001 << ((e + 1) % 5)),
        .candidates(engine_mask[5 * p +: 5]),
        .pick      (successor_next[p][e])
      );
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < 5; e++) begin
        if (!center_rst_n) begin
          successor[p][e] <= 5'b00001 << ((e + 1) % 5);
        end else if (mask_loaded) begin
          successor[p][e] <= successor_next[p][e];
        end
      end
    end
  end

  // next engines
  // The first engine is always enabled, so a beat is dealt to it without a search. After a mask
  // change it moves on to its successor once it has been disabled. The second engine is the first
  // one's successor a cycle late. It is read only when its class is dealt, which is never in the
  // cycle after that class was dealt, because the parity moves on. Both registers load only when
  // their next value can differ: the first on a deal or when it has been disabled, the second when
  // its pick differs from what it holds.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      first_successor[p] = '0;
      for (int e = 0; e < 5; e++) begin
        first_successor[p] |= successor[p][e] & {5{first_engine[p][e]}};
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_pick
    assign first_enabled_now[p] = |(first_engine[p] & engine_mask[5 * p +: 5]);
    assign first_enabled[p] = first_enabled_now[p] ? first_engine[p] : first_successor[p];
    assign first_next[p] = dealt[p] ? second_engine[p] : first_enabled[p];
    assign first_move[p] = dealt[p] || !first_enabled_now[p];
    assign second_next[p] = first_successor[p];
    assign second_move[p] = second_next[p] != second_engine[p];
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= parity ^ deal;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!center_rst_n) begin
        first_engine[p] <= 5'b00001;
      end else if (first_move[p]) begin
        first_engine[p] <= first_next[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!center_rst_n) begin
        second_engine[p] <= 5'b00010;
      end else if (second_move[p]) begin
        second_engine[p] <= second_next[p];
      end
    end
  end

  // engine slots
  for (genvar p = 0; p < 8; p++) begin : g_slot
    assign slot_active[p] = dealt[p] || |slot_count[p];
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      slot_count <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (slot_active[p]) begin
          for (int e = 0; e < 5; e++) begin
            if (dealt[p] && first_engine[p][e]) begin
              slot_count[p][e] <= SLOT_LAST;
            end else begin
              slot_count[p][e] <= slot_count[p][e] - 4'(slot_count[p][e] != 4'd0);
            end
          end
        end
      end
    end
  end

  // free engines a cycle ahead
  // An engine is free soon when its slot ends within two cycles, which is when the earliest beat
  // that ready can still admit would reach it, that is when its count is two or less. The flags
  // are those of the next cycle's engines and counts. Each is found both for a deal of its class now
  // and for none, and the deal only chooses between them, so that it stays off the deeper logic.
  for (genvar p = 0; p < 8; p++) begin : g_free
    for (genvar e = 0; e < 5; e++) begin : g_engine
      assign slot_ending[p][e] = slot_count[p][e] <= 4'd3;
    end

    assign first_free_dealt[p] = |(second_engine[p] & ~first_engine[p] & slot_ending[p]);
    assign first_free_kept[p] = |(first_enabled[p] & slot_ending[p]);
    assign second_free_dealt[p] = |(second_next[p] & ~first_engine[p] & slot_ending[p])
                               && |(second_next[p] & ~second_engine[p]);
    assign second_free_kept[p] = |(second_next[p] & slot_ending[p])
                              && |(second_next[p] & ~first_enabled[p]);
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      class_first_free <= '1;
      class_second_free <= '1;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (dealt[q]) begin
          class_first_free[q] <= &{first_free_dealt[q + 6], first_free_dealt[q + 4],
                                   first_free_dealt[q + 2], first_free_dealt[q]};
          class_second_free[q] <= &{second_free_dealt[q + 6], second_free_dealt[q + 4],
                                    second_free_dealt[q + 2], second_free_dealt[q]};
        end else begin
          class_first_free[q] <= &{first_free_kept[q + 6], first_free_kept[q + 4],
                                   first_free_kept[q + 2], first_free_kept[q]};
          class_second_free[q] <= &{second_free_kept[q + 6], second_free_kept[q + 4],
                                    second_free_kept[q + 2], second_free_kept[q]};
        end
      end
    end
  end

  // ready
  // After a deal the next beat of the same class goes to the second engine. Without one, a beat
  // taken now goes to this class and the one after to the other.
  always_comb begin
    if (deal) begin
      engines_ok = class_first_free[!parity] && (!ready || class_second_free[parity]);
    end else begin
      engines_ok = class_first_free[parity] && (!ready || class_first_free[!parity]);
    end
  end

  assign ready_next = !config_taken && !config_busy && !hold && (!tables_valid || engines_ok);

  // discarded payload
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      discarded <= 1'b0;
      discard_count <= '0;
      discard_full <= 1'b0;
    end else begin
      discarded <= discard;
      if (discarded && !discard_full) begin
        discard_count <= discard_count + 16'd1;
        discard_full <= discard_count == 16'hfffe;
      end
    end
  end

  // decisions in the middle
  // The two partitions under a block slot share its engine register, and their valids load with
  // it on a deal and once more to fall.
  for (genvar k = 0; k < 4; k++) begin : g_stage
    assign stage_load[k] = deal || deal_valid[2 * k] || deal_valid[2 * k + 1];
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!center_rst_n) begin
        deal_valid[2 * k +: 2] <= '0;
        stage_engine[k] <= '0;
      end else if (stage_load[k]) begin
        deal_valid[2 * k +: 2] <= dealt[2 * k +: 2];
        for (int e = 0; e < 5; e++) begin
          if (first_engine[2 * k + int'(parity)][e]) begin
            stage_engine[k] <= 3'(e);
          end
        end
      end
    end
  end

  // partition ports
  // Every partition's valid and engine leave a register of their own beside it.
  for (genvar p = 0; p < 8; p++) begin : g_local
    assign local_load[p] = deal_valid[p] || tx_block_valid[p];
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!quarter_rst_n[p / 2]) begin
        tx_block_valid[p] <= 1'b0;
      end else if (local_load[p]) begin
        tx_block_valid[p] <= deal_valid[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (deal_valid[p]) begin
        tx_block_engine[p] <= stage_engine[p / 2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_rst_n[h]) begin
        config_capture[h] <= 1'b0;
      end else begin
        config_capture[h] <= config_taken;
      end
    end
  end

  // slot stages
  // Each block slot keeps the beat taken a cycle ago, and then passes it on beside its partitions
  // in step with their valids, loading on a copy of the take that travels with it.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (slot_taken[k]) begin
        beat_held[80 * k +: 80] <= beat_data[80 * k +: 80];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!quarter_rst_n[k]) begin
        slot_valid[k] <= 1'b0;
      end else begin
        slot_valid[k] <= slot_taken[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (slot_valid[k]) begin
        slot_data[k] <= beat_held[80 * k +: 80];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign tx_block_data[p] = slot_data[p / 2];
  end

  // every dealt engine is free, and the flags agree with the engines
  always_comb begin
    class_first_now = '1;
    class_second_now = '1;
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < 5; e++) begin
        free_soon_now[p][e] = slot_count[p][e] <= 4'd2;
      end
      class_first_now[p % 2] &= |(first_engine[p] & free_soon_now[p]);
      class_second_now[p % 2] &= |(second_engine[p] & free_soon_now[p])
                              && |(second_engine[p] & ~first_engine[p]);
    end
  end

  bit checked;

  reset_watch u_watch (
    .clk  (core_clk),
    .rst_n(center_rst_n),
    .known(checked)
  );

  always_ff @(posedge core_clk) begin
    if (center_rst_n && checked) begin
      assert (class_first_free == class_first_now);
      assert (class_second_free == class_second_now);
    end
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < 5; e++) begin
        if (center_rst_n && checked && dealt[p] && first_engine[p][e]) begin
          assert (slot_count[p][e] == 4'd0);
        end
      end
      if (center_rst_n && checked && dealt[p]) begin
        assert (|(first_engine[p] & engine_mask[5 * p +: 5]));
      end
    end
  end

endmodule
