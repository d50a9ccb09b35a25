// Shell-mapping matcher: turns a 48-bit index into 32 levels down the five-level tree, one block
// per slot of ten cycles. Every stage runs a fixed number of cycles after the one before, and a
// block whose first root read would fall in an odd cycle waits one cycle at the input while any
// other block is held one cycle at the output, so the latency is the same for every block. The
// signs wait in a small queue with the one bit that says whether their block waited.
module shaping_matcher (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             even_cycle,
  input  logic             tx_in_valid,
  input  logic [79:0]      tx_in_block,
  output logic             tx_out_valid,
  output logic [95:0]      tx_out_amp,
  output logic             busy,
  output logic             root_read,
  output logic [7:0]       root_addr,
  input  logic [63:0]      root_rdata,
  output logic             exact_read,
  output logic [6:0]       exact_addr,
  input  logic [63:0]      exact_rdata,
  output logic             bounded_read,
  output logic [6:0]       bounded_addr,
  input  logic [63:0]      bounded_rdata,
  input  logic [25*13-1:0] n8,
  input  logic [23*16-1:0] m8,
  input  logic [13*6-1:0]  n4,
  input  logic [13*9-1:0]  m4,
  input  logic [7*3-1:0]   n2,
  input  logic [7*5-1:0]   m2
);

  localparam int QUEUE_DEPTH = 8;

  // input register and parity wait
  logic [47:0] index;
  logic        pending;
  logic        start;

  always_ff @(posedge core_clk) begin
    if (tx_in_valid) begin
      index <= tx_in_block[47:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (tx_in_valid) begin
      pending <= 1'b1;
    end else if (even_cycle) begin
      pending <= 1'b0;
    end
  end

  assign start = pending & even_cycle;

  // sign queue; an entry leaves when its block's last levels are written
  logic [32:0] queue [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic [32:0] queue_head;
  logic        complete;
  logic        held;

  // a block that arrives in an even cycle meets an odd one next, so it waits
  always_ff @(posedge core_clk) begin
    if (tx_in_valid) begin
      queue[write_pointer] <= {even_cycle, tx_in_block[79:48]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (tx_in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (complete) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(tx_in_valid) - 4'(complete);
    end
  end

  assign queue_head = queue[read_pointer];
  assign busy = (queue_count != 4'd0) | held | tx_out_valid;

  // Eight entries hold the blocks of 81 cycles at one block per slot; a longer latency needs more.
  bit reset_known;

  reset_watch u_reset_watch (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .known(reset_known)
  );

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_known)
    tx_in_valid |-> (queue_count != 4'(QUEUE_DEPTH)) || complete);

  // root split
  logic        root_divide;
  logic [47:0] root_residual;
  logic [30:0] root_divisor;
  logic [3:0]  root_energy;

  shaping_root_search u_root_search (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .start     (start),
    .index     (index),
    .sram_read (root_read),
    .sram_addr (root_addr),
    .sram_rdata(root_rdata),
    .divide    (root_divide),
    .residual  (root_residual),
    .divisor   (root_divisor),
    .energy    (root_energy)
  );

  // root division: 25 steps, so three dividers take blocks in turn
  logic        root_last;
  logic [24:0] root_quotient;
  logic [30:0] root_remainder;
  logic [3:0]  root_tag;

  shaping_divider_pool #(
    .UNITS         (3),
    .DIVISOR_WIDTH (31),
    .QUOTIENT_WIDTH(25),
    .TAG_WIDTH     (4)
  ) u_root_divider (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .load      (root_divide),
    .dividend  ({8'd0, root_residual}),
    .divisor   (root_divisor),
    .tag_in    (root_energy),
    .last      (root_last),
    .quotient  (root_quotient),
    .remainder (root_remainder),
    .tag       (root_tag)
  );

  // level 2
  logic        exact_last;
  logic [12:0] exact_quotient;
  logic [12:0] exact_remainder;
  logic [8:0]  exact_tag;
  logic [12:0] bounded_quotient;
  logic [15:0] bounded_remainder;
  logic [9:0]  bounded_tag;

  shaping_level2 u_level2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .start            (root_last),
    .root_energy      (root_tag),
    .root_quotient    (root_quotient),
    .root_remainder   (root_remainder),
    .exact_read       (exact_read),
    .exact_addr       (exact_addr),
    .exact_rdata      (exact_rdata),
    .bounded_read     (bounded_read),
    .bounded_addr     (bounded_addr),
    .bounded_rdata    (bounded_rdata),
    .n8               (n8),
    .m8               (m8),
    .exact_last       (exact_last),
    .exact_quotient   (exact_quotient),
    .exact_remainder  (exact_remainder),
    .exact_tag        (exact_tag),
    .bounded_quotient (bounded_quotient),
    .bounded_remainder(bounded_remainder),
    .bounded_tag      (bounded_tag)
  );

  // level 3 starts in the cycle after the exact half's last division step
  logic       node_valid;
  logic       node_bounded;
  logic [4:0] node_energy;
  logic [8:0] node_index;

  shaping_level3 u_level3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .start            (exact_last),
    .exact_quotient   (exact_quotient),
    .exact_remainder  (exact_remainder),
    .exact_tag        (exact_tag),
    .bounded_quotient (bounded_quotient),
    .bounded_remainder(bounded_remainder),
    .bounded_tag      (bounded_tag),
    .n4               (n4),
    .m4               (m4),
    .node_valid       (node_valid),
    .node_bounded     (node_bounded),
    .node_energy      (node_energy),
    .node_index       (node_index)
  );

  // level 4
  logic       pairs_valid;
  logic [2:0] pair_first_energy;
  logic [1:0] pair_first_index;
  logic       pair_second_bounded;
  logic [4:0] pair_second_energy;
  logic [4:0] pair_second_index;

  shaping_level4 u_level4 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .node_valid         (node_valid),
    .node_bounded       (node_bounded),
    .node_energy        (node_energy),
    .node_index         (node_index),
    .n2                 (n2),
    .m2                 (m2),
    .pairs_valid        (pairs_valid),
    .pair_first_energy  (pair_first_energy),
    .pair_first_index   (pair_first_index),
    .pair_second_bounded(pair_second_bounded),
    .pair_second_energy (pair_second_energy),
    .pair_second_index  (pair_second_index)
  );

  // level 5, both pairs of a level-4 node at once
  logic [1:0] leaf [4];

  shaping_level5 u_level5_first (
    .bounded     (1'b0),
    .energy      ({2'd0, pair_first_energy}),
    .index       ({3'd0, pair_first_index}),
    .first_level (leaf[0]),
    .second_level(leaf[1])
  );

  shaping_level5 u_level5_second (
    .bounded     (pair_second_bounded),
    .energy      (pair_second_energy),
    .index       (pair_second_index),
    .first_level (leaf[2]),
    .second_level(leaf[3])
  );

  // output assembly, four levels a cycle
  logic [2:0]  position;
  logic [63:0] levels;
  logic [31:0] signs;

  assign complete = pairs_valid & (position == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      position <= '0;
    end else if (pairs_valid) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (pairs_valid && position == 3'(k)) begin
        levels[8*k +: 8] <= {leaf[3], leaf[2], leaf[1], leaf[0]};
      end
    end
    if (complete) begin
      signs <= queue_head[31:0];
    end
  end

  // a block that waited at the input goes out at once, any other one a cycle later
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_out_valid <= 1'b0;
      held <= 1'b0;
    end else begin
      tx_out_valid <= (complete & queue_head[32]) | held;
      held <= complete & !queue_head[32];
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_amplitude
    assign tx_out_amp[3*j +: 3] = {signs[j], levels[2*j +: 2]};
  end

endmodule
