// Core-side half of the status crossing into tck. Each change of the synchronized request
// loads the snapshot and flips the acknowledge in the same cycle, so the snapshot is steady
// long before the tck side sees the acknowledge. Nothing here needs a reset: the acknowledge
// follows the request, and during a core reset the inputs carry their reset values.
module status_snapshot (
  input  logic        core_clk,

  // core-side status
  input  logic        tables_valid,
  input  logic        rx_overflow,
  input  logic        mask_rejected,
  input  logic [15:0] discard_count,
  input  logic        running,
  input  logic        done,
  input  logic        aborted,
  input  logic [7:0]  partition_done,
  input  logic [7:0]  partition_fail,
  input  logic        request_seen,
  input  logic        token_seen,

  // handshake with tap_controller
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

  logic request_synced;
  logic load;

  // request from tck
  sync_cell u_request_sync (
    .clk    (core_clk),
    .clear_n(1'b1),
    .d      (snapshot_request),
    .q      (request_synced)
  );

  assign load = (request_synced != snapshot_ack);

  always_ff @(posedge core_clk) begin
    snapshot_ack <= request_synced;
  end

  // held snapshot
  always_ff @(posedge core_clk) begin
    if (load) begin
      snapshot_tables_valid <= tables_valid;
      snapshot_rx_overflow <= rx_overflow;
      snapshot_mask_rejected <= mask_rejected;
      snapshot_discard_count <= discard_count;
      snapshot_running <= running;
      snapshot_done <= done;
      snapshot_aborted <= aborted;
      snapshot_partition_done <= partition_done;
      snapshot_partition_fail <= partition_fail;
      snapshot_request_seen <= request_seen;
      snapshot_token_seen <= token_seen;
    end
  end

endmodule
