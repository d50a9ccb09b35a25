// Unit testbench of shaping_dematcher with the three SRAM wrappers, loaded with the model's images.
module dematcher_bench;

  localparam int LATENCY = 23;
  localparam int CASE_LIMIT = 4096;
  localparam int FLOP_TABLE_WIDTH = 368;
  localparam int GAP_SHIFT = 180;
  localparam int ERROR_SHIFT = 176;
  localparam int BLOCK_SHIFT = 96;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic odd_cycle = 1'b0;
  logic rx_in_valid = 1'b0;
  logic [95:0] rx_in_amp = '0;
  logic rx_out_valid;
  logic [79:0] rx_out_block;
  logic rx_out_error;
  logic busy;

  logic root_read;
  logic [7:0] root_addr;
  logic [63:0] root_rdata;
  logic exact_read;
  logic [6:0] exact_addr;
  logic [63:0] exact_rdata;
  logic bounded_read;
  logic [6:0] bounded_addr;
  logic [63:0] bounded_rdata;

  logic [25*13-1:0] n8;
  logic [23*16-1:0] m8;
  logic [13*6-1:0] n4;
  logic [13*9-1:0] m4;
  logic [7*3-1:0] n2;
  logic [7*5-1:0] m2;

  // SRAM ports: the bench loads them, then plays the matcher in even cycles
  logic loading = 1'b1;
  logic load_write = 1'b0;
  logic [7:0] load_addr = '0;
  logic [63:0] load_data = '0;
  logic [2:0] load_target = '0;
  logic [7:0] other_addr = '0;
  logic parity_fault = 1'b0;

  logic root_ce;
  logic exact_ce;
  logic bounded_ce;
  logic [7:0] root_port_addr;
  logic [6:0] exact_port_addr;
  logic [6:0] bounded_port_addr;

  always #5 core_clk = ~core_clk;

  assign root_ce = loading ? (load_write && load_target == 3'd0) : (root_read || !odd_cycle);
  assign exact_ce = loading ? (load_write && load_target == 3'd1) : (exact_read || !odd_cycle);
  assign bounded_ce = loading ? (load_write && load_target == 3'd2) : (bounded_read || !odd_cycle);
  assign root_port_addr = loading ? load_addr : (odd_cycle ? root_addr : other_addr);
  assign exact_port_addr = loading ? load_addr[6:0] : (odd_cycle ? exact_addr : other_addr[6:0]);
  assign bounded_port_addr = loading ? load_addr[6:0] : (odd_cycle ? bounded_addr : other_addr[6:0]);

  sram_256x64 u_root (
    .clk      (core_clk),
    .test_mode(1'b0),
    .ce       (root_ce),
    .we       (loading),
    .addr     (root_port_addr),
    .wdata    (load_data),
    .rdata    (root_rdata)
  );

  sram_128x64 u_exact (
    .clk      (core_clk),
    .test_mode(1'b0),
    .ce       (exact_ce),
    .we       (loading),
    .addr     (exact_port_addr),
    .wdata    (load_data),
    .rdata    (exact_rdata)
  );

  sram_128x64 u_bounded (
    .clk      (core_clk),
    .test_mode(1'b0),
    .ce       (bounded_ce),
    .we       (loading),
    .addr     (bounded_port_addr),
    .wdata    (load_data),
    .rdata    (bounded_rdata)
  );

  shaping_dematcher u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .odd_cycle    (odd_cycle ^ parity_fault),
    .rx_in_valid  (rx_in_valid),
    .rx_in_amp    (rx_in_amp),
    .rx_out_valid (rx_out_valid),
    .rx_out_block (rx_out_block),
    .rx_out_error (rx_out_error),
    .busy         (busy),
    .root_read    (root_read),
    .root_addr    (root_addr),
    .root_rdata   (root_rdata),
    .exact_read   (exact_read),
    .exact_addr   (exact_addr),
    .exact_rdata  (exact_rdata),
    .bounded_read (bounded_read),
    .bounded_addr (bounded_addr),
    .bounded_rdata(bounded_rdata),
    .n8           (n8),
    .m8           (m8),
    .n4           (n4),
    .m4           (m4),
    .n2           (n2),
    .m2           (m2)
  );

  // images and cases
  logic [63:0] root_image [256];
  logic [63:0] exact_image [128];
  logic [63:0] bounded_image [128];
  logic [FLOP_TABLE_WIDTH-1:0] flop_image [6];
  logic [187:0] cases [CASE_LIMIT];

  int case_count;
  int sent;
  int received;
  int passed;
  int failed;
  int flagged;
  int read_faults;
  int range_faults;
  int cycle;
  int sent_cycle [CASE_LIMIT];
  int sent_case [$];
  int read_total;
  int dropped;
  int in_flight;
  int busy_faults;

  // checks at every rising edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && !loading) begin
      if ((root_read || exact_read || bounded_read) && !odd_cycle) begin
        read_faults = read_faults + 1;
        $display("FAIL read in an even cycle at cycle %0d", cycle);
      end
      if (root_read) begin
        read_total = read_total + 1;
        if (!((root_addr <= 8'd14) || (root_addr >= 8'd16 && root_addr <= 8'd30))) begin
          range_faults = range_faults + 1;
          $display("FAIL root read outside the stored words: %0d", root_addr);
        end
      end
      if (exact_read) begin
        read_total = read_total + 1;
        if (exact_addr >= 7'd120) begin
          range_faults = range_faults + 1;
          $display("FAIL exact read outside the stored words: %0d", exact_addr);
        end
      end
      if (bounded_read) begin
        read_total = read_total + 1;
        if (bounded_addr > 7'd112) begin
          range_faults = range_faults + 1;
          $display("FAIL bounded read outside the stored words: %0d", bounded_addr);
        end
      end
    end
    if (core_rst_n) begin
      assert (!$isunknown({rx_out_valid, rx_out_error, busy, root_read, exact_read, bounded_read}))
        else $error("control output unknown after reset");
      if (rx_out_error && !rx_out_valid) begin
        failed = failed + 1;
        $display("FAIL rx_out_error without rx_out_valid at cycle %0d", cycle);
      end
    end
  end

  // busy from the cycle after a block is taken to the cycle of its result
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_flight = 0;
    end else if (!loading) begin
      if (busy !== (in_flight > 0)) begin
        busy_faults = busy_faults + 1;
        $display("FAIL busy is %b with %0d blocks in flight at cycle %0d", busy, in_flight, cycle);
      end
      in_flight = in_flight + int'(rx_in_valid) - int'(rx_out_valid);
    end
  end

  // results in order, at a fixed latency
  always @(posedge core_clk) begin
    if (core_rst_n && rx_out_valid) begin
      int number;
      logic [79:0] expected_block;
      logic expected_error;
      if (sent_case.size() == 0) begin
        failed = failed + 1;
        $display("FAIL output with no block in flight at cycle %0d", cycle);
      end else begin
        number = sent_case.pop_front();
        expected_block = cases[number][BLOCK_SHIFT +: 80];
        expected_error = cases[number][ERROR_SHIFT];
        received = received + 1;
        if (cycle - sent_cycle[number] != LATENCY) begin
          failed = failed + 1;
          $display("FAIL case %0d latency %0d", number, cycle - sent_cycle[number]);
        end else if (rx_out_block !== expected_block || rx_out_error !== expected_error) begin
          failed = failed + 1;
          $display("FAIL case %0d: got %0b %h, expected %0b %h", number, rx_out_error, rx_out_block,
                   expected_error, expected_block);
        end else begin
          passed = passed + 1;
          flagged = flagged + int'(expected_error);
        end
      end
    end
  end

  task automatic send_case(input int number, input int gap);
    rx_in_valid = 1'b1;
    rx_in_amp = cases[number][95:0];
    sent_cycle[number] = cycle;
    sent_case.push_back(number);
    sent = sent + 1;
    @(negedge core_clk);
    rx_in_valid = 1'b0;
    rx_in_amp = '0;
    repeat (gap - 1) @(negedge core_clk);
  endtask

  task automatic load_memory(input logic [2:0] target, input int words);
    for (int address = 0; address < words; address++) begin
      @(negedge core_clk);
      load_write = 1'b1;
      load_target = target;
      load_addr = 8'(address);
      if (target == 3'd0) begin
        load_data = root_image[address];
      end else if (target == 3'd1) begin
        load_data = exact_image[address];
      end else begin
        load_data = bounded_image[address];
      end
    end
    @(negedge core_clk);
    load_write = 1'b0;
  endtask

  initial begin
    string vectors;
    string tables;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/dematcher/vectors";
    end
    if (!$value$plusargs("tables=%s", tables)) begin
      tables = "tables";
    end
    parity_fault = $test$plusargs("invert_parity");
    for (int number = 0; number < CASE_LIMIT; number++) begin
      cases[number] = '0;
    end
    $readmemh({vectors, "/", tables, "/root.hex"}, root_image);
    $readmemh({vectors, "/", tables, "/exact.hex"}, exact_image);
    $readmemh({vectors, "/", tables, "/bounded.hex"}, bounded_image);
    $readmemh({vectors, "/", tables, "/flops.hex"}, flop_image);
    $readmemh({vectors, "/cases.hex"}, cases);
    case_count = 0;
    while (case_count < CASE_LIMIT && cases[case_count][GAP_SHIFT +: 8] != 8'd0) begin
      case_count = case_count + 1;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases read from %s", vectors);
    end

    n8 = flop_image[0][25*13-1:0];
    m8 = flop_image[1][23*16-1:0];
    n4 = flop_image[2][13*6-1:0];
    m4 = flop_image[3][13*9-1:0];
    n2 = flop_image[4][7*3-1:0];
    m2 = flop_image[5][7*5-1:0];

    cycle = 0;
    sent = 0;
    received = 0;
    passed = 0;
    failed = 0;
    flagged = 0;
    read_faults = 0;
    range_faults = 0;
    read_total = 0;
    dropped = 0;
    in_flight = 0;
    busy_faults = 0;

    load_memory(3'd0, 256);
    load_memory(3'd1, 128);
    load_memory(3'd2, 128);
    @(negedge core_clk);
    loading = 1'b0;

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    // the first block in the first cycle after reset, then each case after its gap
    for (int number = 0; number < case_count - 3; number++) begin
      send_case(number, int'(cases[number][GAP_SHIFT +: 8]));
    end

    // reset with two blocks in flight: neither gives a result, and the next block, offered in
    // the first cycle after reset, comes out normally
    send_case(case_count - 3, 12);
    send_case(case_count - 2, 5);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    sent_case.delete();
    dropped = 2;
    core_rst_n = 1'b1;
    send_case(case_count - 1, 10);

    repeat (LATENCY + 4) @(negedge core_clk);
    if (busy) begin
      failed = failed + 1;
      $display("FAIL busy after the last block");
    end
    if (received + dropped != sent) begin
      failed = failed + (sent - dropped - received);
      $display("FAIL %0d blocks sent, %0d dropped by the reset, %0d results", sent, dropped, received);
    end
    failed = failed + read_faults + range_faults + busy_faults;
    $display("dematcher bench: %0d blocks (%0d dropped by a reset), %0d flagged, %0d SRAM reads, %0d even-cycle reads, %0d out-of-range reads, %0d busy faults",
             sent, dropped, flagged, read_total, read_faults, range_faults, busy_faults);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dematcher bench failed");
    end
    $finish;
  end

  // cycle parity and the matcher's reads in even cycles
  always @(posedge core_clk) begin
    odd_cycle <= !odd_cycle;
    other_addr <= 8'($urandom_range(0, 255));
  end

endmodule
