package kpalime_pkg;

  // array sizes
  localparam int PARTITIONS = 8;
  localparam int ENGINES = 5;
  localparam int BLOCKS_PER_BEAT = 4;
  localparam int BLOCK_BITS = 80;
  localparam int AMP_BITS = 96;
  localparam int INDEX_BITS = 48;

  // scan chains: twelve a partition, and at the top one for each partition chain, seven of its
  // own and one for the tck registers
  localparam int PARTITION_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = PARTITIONS * PARTITION_SCAN_CHAINS + 8;

  // engine slot
  localparam int SLOT_CYCLES = 10;

  // The simulator's checks begin once a reset has been low this many cycles in a row, longer than
  // any reset pipeline is deep (eight registers from core_rst_n to an engine, the synchronizer's
  // two among them).
  localparam int RESET_SEEN_CYCLES = 16;

  // fixed latencies, input register to output register, in core_clk cycles
  localparam int ENGINE_TX_LATENCY = 81;
  localparam int ENGINE_RX_LATENCY = 23;
  localparam int PARTITION_TX_LATENCY = ENGINE_TX_LATENCY + 1;
  localparam int PARTITION_RX_LATENCY = ENGINE_RX_LATENCY + 1;

  // pin to pin: pin register, distributor, stage beside the partition, partition input, partition,
  // collector, pin register
  localparam int TX_LATENCY = PARTITION_TX_LATENCY + 6;
  localparam int RX_LATENCY = PARTITION_RX_LATENCY + 6;

  // table-write targets
  localparam logic [3:0] TARGET_ROOT = 4'd0;
  localparam logic [3:0] TARGET_EXACT = 4'd1;
  localparam logic [3:0] TARGET_BOUNDED = 4'd2;
  localparam logic [3:0] TARGET_FLOPS = 4'd3;

  // configuration opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OP_ENGINE_MASK = 4'd2;
  localparam logic [3:0] OP_TABLES_COMPLETE = 4'd3;

endpackage
