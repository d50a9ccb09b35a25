// Core-side BIST sequencing for the TAP's BIST instruction. A rising request, or a new token
// while the request stays high, holds traffic, waits until every engine is empty, marks the
// tables invalid and then runs each partition's BIST in turn, partition 0 first. A falling
// request aborts the run and drops every bist_run. Request and token are compared with their
// own last values even during a core reset, so a request still high after the reset starts nothing.
module bist_sequencer (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // BIST request from tap_controller (tck domain levels)
  input  logic        bist_request,
  input  logic        bist_token,

  // traffic hold
  output logic        hold,
  input  logic        all_empty,
  output logic        tables_invalidate,

  // partitions' BIST controllers
  output logic [7:0]  bist_run,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail,

  // run result
  output logic        running,
  output logic        done,
  output logic        aborted,
  output logic [7:0]  partition_done,
  output logic [7:0]  partition_fail,

  // status from the top's units
  input  logic        tables_valid,
  input  logic        rx_overflow,
  input  logic        mask_rejected,
  input  logic [15:0] discard_count,

  // status snapshot to tap_controller (tck domain request)
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic        snapshot_tables_valid,
  output logic        snapshot_rx_overflow,
  output logic        snapshot_mask_rejected,
  output logic [15:0] snapshot_discard_count,
  output logic        snapshot_running,
  output logic        snapshot_done,
  output logic        snapshot_aborted,
  output logic [7:0]  snapshot_partition_done,
  output logic [7:0]  snapshot_partition_fail,
  output logic        snapshot_request_seen,
  output logic        snapshot_token_seen
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    INVALIDATE,
    PREPARE,
    TEST
  } sequence_state_t;

  sequence_state_t state;
  logic request_synced;
  logic token_synced;
  logic request_seen;
  logic token_seen;
  logic start;
  logic stop;
  logic [3:0] settle_count;
  logic [2:0] partition;
  logic [7:0] done_registered;
  logic [7:0] fail_registered;

  // request and token from tck
  sync_cell u_request_sync (
    .clk    (core_clk),
    .clear_n(1'b1),
    .d      (bist_request),
    .q      (request_synced)
  );

  sync_cell u_token_sync (
    .clk    (core_clk),
    .clear_n(1'b1),
    .d      (bist_token),
    .q      (token_synced)
  );

  // These two follow their inputs through a core reset: a request or token that changed
  // while the core was in reset is taken as already seen.
  always_ff @(posedge core_clk) begin
    request_seen <= request_synced;
    token_seen <= token_synced;
  end

  assign start = request_synced && (!request_seen || (token_synced != token_seen));
  assign stop = !request_synced && request_seen;

  // traffic is held for the whole run
  assign hold = running;

  // partition results
  always_ff @(posedge core_clk) begin
    done_registered <= bist_done;
    fail_registered <= bist_fail;
  end

  // sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      tables_invalidate <= 1'b0;
      bist_run <= '0;
      running <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      partition_done <= '0;
      partition_fail <= '0;
      settle_count <= '0;
      partition <= '0;
    end else if (start) begin
      state <= SETTLE;
      tables_invalidate <= 1'b0;
      bist_run <= '0;
      running <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
      partition_done <= '0;
      partition_fail <= '0;
      settle_count <= '0;
      partition <= '0;
    end else if (stop && running) begin
      state <= IDLE;
      tables_invalidate <= 1'b0;
      bist_run <= '0;
      running <= 1'b0;
      aborted <= 1'b1;
    end else begin
      tables_invalidate <= 1'b0;
      unique case (state)

        // The top's dealing and busy registers lag hold by a few cycles, so all_empty is
        // ignored for 16 cycles after hold rises.
        SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'd15) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (all_empty) begin
            state <= INVALIDATE;
            tables_invalidate <= 1'b1;
          end
        end

        INVALIDATE: begin
          state <= PREPARE;
        end

        // wait for the last result to clear
        PREPARE: begin
          if (!done_registered[partition]) begin
            state <= TEST;
            bist_run[partition] <= 1'b1;
          end
        end

        TEST: begin
          if (done_registered[partition]) begin
            bist_run[partition] <= 1'b0;
            partition_done[partition] <= 1'b1;
            partition_fail[partition] <= fail_registered[partition];
            partition <= partition + 3'd1;
            if (partition == 3'd7) begin
              state <= IDLE;
              running <= 1'b0;
              done <= 1'b1;
            end else begin
              state <= PREPARE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // status crossing into tck
  status_snapshot u_snapshot (
    .core_clk               (core_clk),
    .tables_valid           (tables_valid),
    .rx_overflow            (rx_overflow),
    .mask_rejected          (mask_rejected),
    .discard_count          (discard_count),
    .running                (running),
    .done                   (done),
    .aborted                (aborted),
    .partition_done         (partition_done),
    .partition_fail         (partition_fail),
    .request_seen           (request_seen),
    .token_seen             (token_seen),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_tables_valid  (snapshot_tables_valid),
    .snapshot_rx_overflow   (snapshot_rx_overflow),
    .snapshot_mask_rejected (snapshot_mask_rejected),
    .snapshot_discard_count (snapshot_discard_count),
    .snapshot_running       (snapshot_running),
    .snapshot_done          (snapshot_done),
    .snapshot_aborted       (snapshot_aborted),
    .snapshot_partition_done(snapshot_partition_done),
    .snapshot_partition_fail(snapshot_partition_fail),
    .snapshot_request_seen  (snapshot_request_seen),
    .snapshot_token_seen    (snapshot_token_seen)
  );

endmodule
