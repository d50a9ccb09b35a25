// Unit testbench of tap_controller and bist_sequencer, driven like a 1149.1 host.
`timescale 1ps / 1ps

module tap_bench;

  localparam time TCK_HALF = 20ns;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D340001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_STATUS = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [7:0] FAIL_PATTERN = 8'b0010_0100;
  localparam int DRAIN_CYCLES = 80;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic core_reset_synced_n;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;

  logic bist_request;
  logic bist_token;
  logic hold;
  logic all_empty;
  logic tables_invalidate;
  logic [7:0] bist_run;
  logic [7:0] bist_done;
  logic [7:0] bist_fail;
  logic running;
  logic done;
  logic aborted;
  logic [7:0] partition_done;
  logic [7:0] partition_fail;

  logic tables_valid;
  logic rx_overflow = 1'b1;
  logic mask_rejected = 1'b0;
  logic [15:0] discard_count = 16'hBEEF;
  logic discard_counting = 1'b0;

  logic snapshot_request;
  logic snapshot_ack;
  logic snapshot_tables_valid;
  logic snapshot_rx_overflow;
  logic snapshot_mask_rejected;
  logic [15:0] snapshot_discard_count;
  logic snapshot_running;
  logic snapshot_done;
  logic snapshot_aborted;
  logic [7:0] snapshot_partition_done;
  logic [7:0] snapshot_partition_fail;
  logic snapshot_request_seen;
  logic snapshot_token_seen;

  logic tables_load = 1'b0;
  int errors = 0;
  int monitor_errors = 0;
  int invalidate_count = 0;
  int expected_partition = 0;

  // 709 ps core clock
  always begin
    #354ps;
    core_clk = 1'b1;
    #355ps;
    core_clk = 1'b0;
  end

  // core reset as the top synchronizes it
  sync_cell u_core_reset_sync (
    .clk    (core_clk),
    .clear_n(core_rst_n),
    .d      (1'b1),
    .q      (core_reset_synced_n)
  );

  tap_controller u_tap (
    .tck                    (tck),
    .tms                    (tms),
    .tdi                    (tdi),
    .trst_n                 (trst_n),
    .tdo                    (tdo),
    .core_rst_n             (core_rst_n),
    .bist_request           (bist_request),
    .bist_token             (bist_token),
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

  bist_sequencer u_sequencer (
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_synced_n),
    .bist_request           (bist_request),
    .bist_token             (bist_token),
    .hold                   (hold),
    .all_empty              (all_empty),
    .tables_invalidate      (tables_invalidate),
    .bist_run               (bist_run),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .running                (running),
    .done                   (done),
    .aborted                (aborted),
    .partition_done         (partition_done),
    .partition_fail         (partition_fail),
    .tables_valid           (tables_valid),
    .rx_overflow            (rx_overflow),
    .mask_rejected          (mask_rejected),
    .discard_count          (discard_count),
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

  // traffic model: engines stay busy for a while after hold rises
  int drain_left = 0;

  always @(posedge core_clk) begin
    if (!core_reset_synced_n) begin
      drain_left <= 0;
    end else if (!hold) begin
      drain_left <= DRAIN_CYCLES;
    end else if (drain_left > 0) begin
      drain_left <= drain_left - 1;
    end
  end

  assign all_empty = core_reset_synced_n && hold && (drain_left == 0);

  // table state as the top keeps it
  always @(posedge core_clk) begin
    if (!core_reset_synced_n) begin
      tables_valid <= 1'b0;
    end else if (tables_invalidate) begin
      tables_valid <= 1'b0;
    end else if (tables_load) begin
      tables_valid <= 1'b1;
    end
  end

  // saturating discard counter
  always @(posedge core_clk) begin
    if (discard_counting && discard_count != 16'hFFFF) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // partitions' BIST controllers, partition p taking 300 + 20p cycles
  for (genvar p = 0; p < 8; p++) begin : g_partition
    int count = 0;

    always @(posedge core_clk) begin
      if (!core_reset_synced_n || !bist_run[p]) begin
        count <= 0;
        bist_done[p] <= 1'b0;
        bist_fail[p] <= 1'b0;
      end else if (count == 300 + 20 * p) begin
        bist_done[p] <= 1'b1;
        bist_fail[p] <= FAIL_PATTERN[p];
      end else begin
        count <= count + 1;
      end
    end
  end

  // sequencing checks
  logic [7:0] bist_run_previous = '0;
  logic quiet_after_core_reset = 1'b0;
  logic bist_loading = 1'b0;
  logic core_reset_seen = 1'b0;

  // checked only once the core has been reset
  always @(posedge core_clk) begin
    if (!core_reset_seen || !core_reset_synced_n) begin
      bist_run_previous <= '0;
    end else begin
      bist_run_previous <= bist_run;
    end
    if (!core_reset_seen) begin
      quiet_after_core_reset <= 1'b0;
    end else if (!core_reset_synced_n) begin
      quiet_after_core_reset <= 1'b1;
    end else if (bist_loading) begin
      quiet_after_core_reset <= 1'b0;
    end
    if (quiet_after_core_reset && core_reset_synced_n && (hold || running || bist_run != 0)) begin
      $display("ERROR %0t: BIST started after a core reset with no new instruction", $time);
      monitor_errors <= monitor_errors + 1;
    end
    if (core_reset_seen && core_reset_synced_n) begin
      monitor_sequence();
    end
  end

  task automatic monitor_sequence();
    if (tables_invalidate) begin
      invalidate_count <= invalidate_count + 1;
      if (!hold || !all_empty) begin
        $display("ERROR %0t: tables invalidated before the engines were empty", $time);
        monitor_errors <= monitor_errors + 1;
      end
    end
    if (bist_run != 0 && !hold) begin
      $display("ERROR %0t: bist_run %b without hold", $time, bist_run);
      monitor_errors <= monitor_errors + 1;
    end
    if ((bist_run & (bist_run - 8'd1)) != 0) begin
      $display("ERROR %0t: two partitions run at once (%b)", $time, bist_run);
      monitor_errors <= monitor_errors + 1;
    end
    for (int p = 0; p < 8; p++) begin
      if (bist_run[p] && !bist_run_previous[p]) begin
        if (p != expected_partition) begin
          $display("ERROR %0t: partition %0d started, expected %0d", $time, p, expected_partition);
          monitor_errors <= monitor_errors + 1;
        end
        if (tables_valid) begin
          $display("ERROR %0t: partition %0d started with valid tables", $time, p);
          monitor_errors <= monitor_errors + 1;
        end
        expected_partition <= (p + 1) % 8;
      end
    end
    if (!hold) begin
      expected_partition <= 0;
    end
  endtask

  // host side: drive on the falling edge, sample tdo before the rising edge
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic clock_tms(input logic tms_value);
    logic unused;
    clock_tap(tms_value, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      clock_tms(1'b0);
    end
  endtask

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    bist_loading = (code == IR_BIST);
    shift_ir(code, captured);
    bist_loading = 1'b0;
    if (captured != IR_IDCODE) begin
      $display("ERROR %0t: IR captured %b, expected 0001", $time, captured);
      errors++;
    end
  endtask

  // from Shift-DR: shift length bits, end in Run-Test/Idle
  task automatic shift_from_shift_dr(input int length, input logic [31:0] data_in,
                                     output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift_from_shift_dr(length, data_in, data_out);
  endtask

  task automatic read_dr(output logic [31:0] value);
    shift_dr(32, 32'h0, value);
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR %0t: %s read %h, expected %h", $time, what, got, expected);
      errors++;
    end else begin
      $display("ok    %0t: %s = %h", $time, what, got);
    end
  endtask

  // poll the BIST register until the run ends
  task automatic wait_bist_end(output logic [31:0] value);
    int polls = 0;
    read_dr(value);
    while (value[0] && polls < 400) begin
      idle(10);
      read_dr(value);
      polls++;
    end
  endtask

  task automatic load_tables();
    @(negedge core_clk);
    tables_load = 1'b1;
    @(negedge core_clk);
    tables_load = 1'b0;
  endtask

  // core reset pulse between two rising tck edges while the host clocks
  task automatic pulse_core_reset();
    fork
      idle(8);
      begin
        #(102ns);
        core_rst_n = 1'b0;
        #(20ns);
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic tap_reset_and_release();
    trst_n = 1'b0;
    tms = 1'b1;
    #(100ns);
    trst_n = 1'b1;
    #(30ns);
  endtask

  logic [31:0] value;
  logic [31:0] pattern;
  logic [31:0] first_read;
  logic [3:0] captured;
  logic [15:0] count_before;
  int wait_cycles;

  initial begin
    // power-up with both resets asserted after time zero, so that their edges are seen
    #(10ns);
    core_rst_n = 1'b0;
    trst_n = 1'b0;
    #(100ns);
    core_reset_seen = 1'b1;
    #(100ns);
    core_rst_n = 1'b1;
    #(50ns);

    // case 4: release trst_n with tms high, then 0,1,0,0 reaches Shift-DR
    tap_reset_and_release();
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift_from_shift_dr(32, 32'h0, value);
    check("IDCODE after trst_n release", value, IDCODE_VALUE);

    // every control output known after both resets
    if ($isunknown({tdo, bist_request, bist_token, snapshot_request, hold, tables_invalidate,
                    bist_run, running, done, aborted, snapshot_ack})) begin
      $display("ERROR %0t: control output unknown after reset", $time);
      errors++;
    end

    // instruction capture and IDCODE selected by Test-Logic-Reset
    shift_ir(IR_IDCODE, captured);
    check("IR capture", {28'h0, captured}, 32'h1);
    read_dr(value);
    check("IDCODE", value, IDCODE_VALUE);

    // BYPASS, and an unlisted code that also selects it
    load_ir(IR_BYPASS);
    pattern = 32'hA5C3_0F96;
    shift_dr(32, pattern, value);
    check("BYPASS one-cycle delay", value, {pattern[30:0], 1'b0});
    load_ir(4'b0110);
    shift_dr(32, pattern, value);
    check("unlisted code as BYPASS", value, {pattern[30:0], 1'b0});

    // STATUS with the core running
    load_ir(IR_STATUS);
    read_dr(value);
    check("STATUS", value, {16'hBEEF, 11'h0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0});
    load_tables();
    mask_rejected = 1'b1;
    idle(8);
    read_dr(value);
    check("STATUS with tables valid", value, {16'hBEEF, 11'h0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0});
    mask_rejected = 1'b0;

    // STATUS with the core held in reset
    core_rst_n = 1'b0;
    idle(8);
    read_dr(value);
    check("STATUS bit 0 in core reset", {31'h0, value[0]}, 32'h1);
    core_rst_n = 1'b1;
    idle(8);
    read_dr(value);
    check("STATUS bit 0 after core reset", {31'h0, value[0]}, 32'h0);

    // discard count read while it moves: every read is a value the counter held
    discard_counting = 1'b1;
    for (int i = 0; i < 6; i++) begin
      count_before = discard_count;
      read_dr(value);
      if (value[31:16] < count_before - 16'd1000 || value[31:16] > discard_count) begin
        $display("ERROR %0t: discard count %h outside %h..%h", $time, value[31:16], count_before,
                 discard_count);
        errors++;
      end
    end
    discard_counting = 1'b0;
    $display("ok    %0t: moving discard count reads stayed coherent", $time);

    // full BIST run
    load_tables();
    invalidate_count = 0;
    load_ir(IR_BIST);
    read_dr(first_read);
    check("BIST right after Update-IR", first_read & 32'h7, 32'h1);
    wait_bist_end(value);
    check("BIST finished", value, {8'h0, 8'hFF, FAIL_PATTERN, 5'h0, 3'b010});
    check("tables invalidated once", invalidate_count, 1);
    check("hold released", {31'h0, hold}, 32'h0);
    load_ir(IR_STATUS);
    read_dr(value);
    check("STATUS tables invalid after BIST", {31'h0, value[1]}, 32'h0);

    // a second Update-IR with BIST restarts, and the old result never shows
    load_ir(IR_BIST);
    read_dr(value);
    check("BIST restart shows no old result", value, 32'h1);
    wait_bist_end(value);
    check("BIST restart finished", value, {8'h0, 8'hFF, FAIL_PATTERN, 5'h0, 3'b010});
    check("tables invalidated twice", invalidate_count, 2);

    // TAP reset in mid-run aborts with tck stopped
    load_tables();
    load_ir(IR_BIST);
    wait (bist_run[3]);
    #(100ns);
    trst_n = 1'b0;
    #(20ns);
    check("trst_n drops bist_run", {24'h0, bist_run}, 32'h0);
    check("trst_n aborts the sequencer", {29'h0, aborted, done, running}, 32'h4);
    check("trst_n releases hold", {31'h0, hold}, 32'h0);
    check("tables stay invalid", {31'h0, tables_valid}, 32'h0);
    trst_n = 1'b1;
    #(30ns);
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift_from_shift_dr(32, 32'h0, value);
    check("IDCODE after trst_n in mid-run", value, IDCODE_VALUE);
    idle(200);
    check("no restart after trst_n", {24'h0, bist_run}, 32'h0);

    // another instruction in mid-run aborts
    load_ir(IR_BIST);
    wait (bist_run[1]);
    load_ir(IR_IDCODE);
    idle(2);
    check("new instruction drops bist_run", {24'h0, bist_run}, 32'h0);
    check("new instruction aborts", {29'h0, aborted, done, running}, 32'h4);
    check("new instruction releases hold", {31'h0, hold}, 32'h0);

    // Test-Logic-Reset through tms in mid-run aborts
    load_ir(IR_BIST);
    wait (bist_run[0]);
    for (int i = 0; i < 5; i++) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    idle(2);
    check("reset through tms drops bist_run", {24'h0, bist_run}, 32'h0);
    check("reset through tms aborts", {29'h0, aborted, done, running}, 32'h4);
    read_dr(value);
    check("IDCODE selected by reset through tms", value, IDCODE_VALUE);

    // case 5: a 20 ns core reset between tck edges ends the run as aborted
    load_ir(IR_BIST);
    wait (bist_run[2]);
    pulse_core_reset();
    check("core reset drops bist_run", {24'h0, bist_run}, 32'h0);
    check("core reset releases hold", {31'h0, hold}, 32'h0);
    read_dr(value);
    check("BIST after core reset", value, 32'h4);
    wait_cycles = 0;
    while (wait_cycles < 500) begin
      idle(1);
      if (bist_run != 0 || hold || running) begin
        $display("ERROR %0t: BIST restarted after the core reset", $time);
        errors++;
        wait_cycles = 500;
      end
      wait_cycles++;
    end
    read_dr(value);
    check("BIST stays aborted", value, 32'h4);
    load_ir(IR_STATUS);
    read_dr(value);
    check("STATUS bits 4 and 0 after core reset abort", {30'h0, value[4], value[0]}, 32'h2);

    // a core reset with no run leaves bit 4 alone, and a new run clears it
    pulse_core_reset();
    read_dr(value);
    check("STATUS bit 4 kept through an idle core reset", {30'h0, value[4], value[0]}, 32'h2);
    for (int i = 0; i < 5; i++) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    load_ir(IR_STATUS);
    read_dr(value);
    check("STATUS bit 4 kept through a reset by tms", {30'h0, value[4], value[0]}, 32'h2);
    load_ir(IR_BIST);
    wait_bist_end(value);
    check("BIST after case 5", value, {8'h0, 8'hFF, FAIL_PATTERN, 5'h0, 3'b010});
    load_ir(IR_STATUS);
    read_dr(value);
    check("STATUS bit 4 cleared by a new run", {31'h0, value[4]}, 32'h0);

    if (errors + monitor_errors != 0) begin
      $fatal(1, "tap_bench: %0d errors", errors + monitor_errors);
    end
    $display("tap_bench: PASS");
    $finish;
  end

  // time-out
  initial begin
    #(5ms);
    $fatal(1, "tap_bench: time-out");
  end

endmodule
