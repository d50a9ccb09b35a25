// Deals the four blocks of each payload beat to partitions 2k + (b mod 2) and, inside each, to the
// next enabled engine in round-robin order. A copy of every engine's 10-cycle slot, kept here in the
// middle of the die next to the handshake pins, decides tx_in_ready a cycle ahead: ready is raised
// only when the beat that may be taken now and the beat that ready would admit both find their
// engines free when they are dealt. Decisions go out through one register at each half of the die,
// where the beat's data waits one cycle in beat_held, and payload taken while the tables are
// invalid is dropped and counted.
module tx_distributor (
  input  logic                core_clk,
  input  logic                center_rst_n,
  input  logic [1:0]          half_rst_n,
  input  logic                beat_taken,
  input  logic                beat_config,
  input  logic [319:0]        beat_data,
  input  logic                ready,
  output logic                ready_next,
  input  logic                tables_valid,
  input  logic                config_busy,
  input  logic                hold,
  input  logic [39:0]         engine_mask,
  output logic                config_taken,
  output logic [1:0]          config_capture,
  output logic [319:0]        beat_held,
  output logic [15:0]         discard_count,
  output logic [7:0]          tx_block_valid,
  output logic [7:0][2:0]     tx_block_engine,
  output logic [7:0][79:0]    tx_block_data
);

  import kpalime_pkg::*;

  localparam logic [3:0] SLOT_LAST = 4'(SLOT_CYCLES - 1);

  logic                 payload_taken;
  logic                 deal;
  logic                 discard;
  logic                 parity;
  logic [7:0]           dealt;
  logic [7:0][4:0]      first_engine;
  logic [7:0][4:0]      second_engine;
  logic [7:0][4:0]      first_next;
  logic [7:0][4:0]      first_enabled;
  logic [7:0][4:0]      second_next;
  logic [7:0][4:0][3:0] slot_count;
  logic [7:0][4:0]      free_soon;
  logic [7:0]           slot_active;
  logic [7:0]           first_free;
  logic [7:0]           second_free;
  logic [1:0]           class_first_free;
  logic [1:0]           class_second_free;
  logic                 engines_ok;
  logic                 discarded;
  logic                 discard_full;

  logic [1:0]           ready_half;
  logic [1:0]           stage_valid;
  logic [1:0]           stage_parity;
  logic [3:0][2:0]      stage_engine;

  assign payload_taken = beat_taken && !beat_config;
  assign config_taken = beat_taken && beat_config;
  assign deal = payload_taken && tables_valid;
  assign discard = payload_taken && !tables_valid;

  for (genvar p = 0; p < 8; p++) begin : g_dealt
    assign dealt[p] = deal && parity == p[0];
  end

  // next engines
  // The first engine is always enabled, so a beat is dealt to it without a search. After a mask
  // change it moves on to the first enabled engine at or after it. The second engine follows the
  // first a cycle late. It is read only when its class is dealt, which is never in the cycle after
  // that class was dealt, because the parity moves on.
  for (genvar p = 0; p < 8; p++) begin : g_pick
    engine_pick u_first (
      .start     (first_engine[p]),
      .candidates(engine_mask[5 * p +: 5]),
      .pick      (first_enabled[p])
    );

    assign first_next[p] = dealt[p] ? second_engine[p] : first_enabled[p];

    engine_pick u_second (
      .start     ({first_engine[p][3:0], first_engine[p][4]}),
      .candidates(engine_mask[5 * p +: 5]),
      .pick      (second_next[p])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      parity <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        first_engine[p] <= 5'b00001;
        second_engine[p] <= 5'b00010;
      end
    end else begin
      parity <= parity ^ deal;
      first_engine <= first_next;
      second_engine <= second_next;
    end
  end

  // engine slots
  // free_soon marks an engine whose slot ends within two cycles, which is when the earliest beat
  // that ready can still admit would reach it.
  for (genvar p = 0; p < 8; p++) begin : g_active
    assign slot_active[p] = dealt[p] || |slot_count[p];
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      slot_count <= '0;
      free_soon <= '1;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (slot_active[p]) begin
          for (int e = 0; e < 5; e++) begin
            if (dealt[p] && first_engine[p][e]) begin
              slot_count[p][e] <= SLOT_LAST;
              free_soon[p][e] <= 1'b0;
            end else begin
              slot_count[p][e] <= slot_count[p][e] - 4'(slot_count[p][e] != 4'd0);
              free_soon[p][e] <= slot_count[p][e] <= 4'd3;
            end
          end
        end
      end
    end
  end

  // ready
  for (genvar p = 0; p < 8; p++) begin : g_free
    assign first_free[p] = |(first_engine[p] & free_soon[p]);
    assign second_free[p] = |(second_engine[p] & free_soon[p])
                         && |(second_engine[p] & ~first_engine[p]);
  end

  for (genvar q = 0; q < 2; q++) begin : g_class
    assign class_first_free[q] = first_free[q]
                               & first_free[q + 2]
                               & first_free[q + 4]
                               & first_free[q + 6];
    assign class_second_free[q] = second_free[q]
                                & second_free[q + 2]
                                & second_free[q + 4]
                                & second_free[q + 6];
  end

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

  // half stages
  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_rst_n[h]) begin
        stage_valid[h] <= 1'b0;
        config_capture[h] <= 1'b0;
      end else begin
        stage_valid[h] <= deal;
        config_capture[h] <= config_taken;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (deal) begin
      stage_parity <= {2{parity}};
      for (int k = 0; k < 4; k++) begin
        for (int e = 0; e < 5; e++) begin
          if (first_engine[2 * k + int'(parity)][e]) begin
            stage_engine[k] <= 3'(e);
          end
        end
      end
    end
  end

  // A beat can have been taken only while ready was high, which the halves learn a cycle later.
  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_rst_n[h]) begin
        ready_half[h] <= 1'b0;
      end else begin
        ready_half[h] <= ready;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (ready_half[h]) begin
        beat_held[160 * h +: 160] <= beat_data[160 * h +: 160];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign tx_block_valid[p] = stage_valid[p / 4] && stage_parity[p / 4] == p[0];
    assign tx_block_engine[p] = stage_engine[p / 2];
    assign tx_block_data[p] = beat_held[80 * (p / 2) +: 80];
  end

  // every dealt engine is free
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < 5; e++) begin
        if (center_rst_n && dealt[p] && first_engine[p][e]) begin
          assert (slot_count[p][e] == 4'd0);
        end
      end
    end
  end

endmodule
