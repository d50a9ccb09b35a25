// IEEE 1149.1 test access port with IDCODE, STATUS, BIST and BYPASS.
// Update-IR with BIST raises bist_request, and loading BIST again while it is high flips
// bist_token so that the sequencer restarts. Core-side status reaches tck as a held snapshot
// that a free-running request and acknowledge handshake refreshes every few tck cycles.
// A core reset of any length sets an asynchronous flag here, which ends the run as aborted.
module tap_controller (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  // raw core reset, for STATUS bit 0 and the BIST abort flag
  input  logic        core_rst_n,

  // BIST request to bist_sequencer (tck domain levels)
  output logic        bist_request,
  output logic        bist_token,

  // status snapshot from bist_sequencer (core_clk domain, held data)
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic        snapshot_tables_valid,
  input  logic        snapshot_rx_overflow,
  input  logic        snapshot_mask_rejected,
  input  logic [15:0] snapshot_discard_count,
  input  logic        snapshot_running,
  input  logic        snapshot_done,
  input  logic        snapshot_aborted,
  input  logic [7:0]  snapshot_partition_done,
  input  logic [7:0]  snapshot_partition_fail,
  input  logic        snapshot_request_seen,
  input  logic        snapshot_token_seen
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_STATUS = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D340001;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic dr_selected;
  logic [31:0] dr_capture;
  logic [31:0] dr_shift;
  logic bypass_shift;
  logic [31:0] status_word;
  logic [31:0] bist_word;

  logic core_running;
  logic core_reset_flag;
  logic core_reset_seen;
  logic core_reset_aborted;
  logic bist_start;
  logic run_current;
  logic run_active;

  logic ack_synced;
  logic copy_enable;
  logic copy_tables_valid;
  logic copy_rx_overflow;
  logic copy_mask_rejected;
  logic [15:0] copy_discard_count;
  logic copy_running;
  logic copy_done;
  logic copy_aborted;
  logic [7:0] copy_partition_done;
  logic [7:0] copy_partition_fail;
  logic copy_request_seen;
  logic copy_token_seen;

  // state machine
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts on assertion and on release without a synchronizer, so the first rising
  // edge with tms low after release already leaves Test-Logic-Reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // core reset seen from tck
  sync_cell u_core_running_sync (
    .clk    (tck),
    .clear_n(core_rst_n),
    .d      (1'b1),
    .q      (core_running)
  );

  // The flag is set asynchronously, so a core reset shorter than a tck period is kept. It is
  // cleared only once its synchronized copy is seen and the core has been out of reset for two
  // tck edges, so the set input is long released when the flag reloads.
  always_ff @(posedge tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_seen && core_running) begin
      core_reset_flag <= 1'b0;
    end
  end

  sync_cell u_core_reset_sync (
    .clk    (tck),
    .clear_n(1'b1),
    .d      (core_reset_flag),
    .q      (core_reset_seen)
  );

  // BIST request
  assign bist_start = (state == UPDATE_IR) && (ir_shift == IR_BIST);
  assign run_current = (copy_request_seen == bist_request) && (copy_token_seen == bist_token);
  assign run_active = bist_request && !(run_current && copy_done);

  // The request also takes trst_n directly, so a TAP reset aborts the partitions' BIST with
  // tck stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (core_reset_seen) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_IR) begin
      bist_request <= bist_start;
    end
  end

  // The token moves only while the request stays high, and resets only after the request
  // has dropped, so the sequencer never sees both change at one edge.
  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET && !bist_request) begin
      bist_token <= 1'b0;
    end else if (bist_start && bist_request && !core_reset_seen) begin
      bist_token <= !bist_token;
    end
  end

  // Only trst_n and a new run clear the abort record, so it survives a reset through tms.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      core_reset_aborted <= 1'b0;
    end else if (core_reset_seen && (run_active || bist_start)) begin
      core_reset_aborted <= 1'b1;
    end else if (bist_start) begin
      core_reset_aborted <= 1'b0;
    end
  end

  // trst_n clears the tck half of the snapshot handshake, and the core half follows within three
  // core_clk cycles, so from then on the loop holds exactly one toggle whether or not tck ran.
  sync_cell u_ack_sync (
    .clk    (tck),
    .clear_n(trst_n),
    .d      (snapshot_ack),
    .q      (ack_synced)
  );

  assign copy_enable = (ack_synced == snapshot_request);

  // The request holds in Test-Logic-Reset, because a toggle whose acknowledge is still on its way
  // back must not be dropped there. Holding also keeps its input steady when trst_n is released
  // with tms high.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      snapshot_request <= 1'b0;
    end else if (copy_enable && state != TEST_LOGIC_RESET) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // The core's status is in reset too while the core is, so the copy takes the reset values
  // rather than keeping the last snapshot taken before the reset.
  always_ff @(posedge tck) begin
    if (!core_running) begin
      copy_tables_valid <= 1'b0;
      copy_rx_overflow <= 1'b0;
      copy_mask_rejected <= 1'b0;
      copy_discard_count <= '0;
    end else if (copy_enable) begin
      copy_tables_valid <= snapshot_tables_valid;
      copy_rx_overflow <= snapshot_rx_overflow;
      copy_mask_rejected <= snapshot_mask_rejected;
      copy_discard_count <= snapshot_discard_count;
    end
  end

  always_ff @(posedge tck) begin
    if (copy_enable) begin
      copy_running <= snapshot_running;
      copy_done <= snapshot_done;
      copy_aborted <= snapshot_aborted;
      copy_partition_done <= snapshot_partition_done;
      copy_partition_fail <= snapshot_partition_fail;
      copy_request_seen <= snapshot_request_seen;
      copy_token_seen <= snapshot_token_seen;
    end
  end

  // STATUS register
  always_comb begin
    status_word = '0;
    status_word[0] = !core_running;
    status_word[1] = copy_tables_valid;
    status_word[2] = copy_rx_overflow;
    status_word[3] = copy_mask_rejected;
    status_word[4] = core_reset_aborted;
    status_word[31:16] = copy_discard_count;
  end

  // BIST register, from the snapshot only once it belongs to the present request
  always_comb begin
    bist_word = '0;
    bist_word[0] = bist_request && (!run_current || copy_running);
    bist_word[1] = run_current && copy_done;
    bist_word[2] = (run_current && copy_aborted) || core_reset_aborted;
    if (run_current) begin
      bist_word[15:8] = copy_partition_fail;
      bist_word[23:16] = copy_partition_done;
    end
  end

  // data registers
  assign dr_selected = (ir == IR_IDCODE) || (ir == IR_STATUS) || (ir == IR_BIST);

  always_comb begin
    unique case (ir)
      IR_STATUS: dr_capture = status_word;
      IR_BIST:   dr_capture = bist_word;
      default:   dr_capture = IDCODE_VALUE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && dr_selected) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR && dr_selected) begin
      dr_shift <= {tdi, dr_shift[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && !dr_selected) begin
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR && !dr_selected) begin
      bypass_shift <= tdi;
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR && dr_selected) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= bypass_shift;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
