// Carries out the four commands of a configuration beat in slot order while tx_in_ready is held
// low. A table write first holds traffic and waits for every engine to be empty, then goes out on
// the broadcast, which a register in the middle, one at each half and one at each quarter of the
// die take to all eight partitions, with a last register beside each partition's ports. The engine
// mask is kept here, and a mask that leaves a partition without an engine is refused. The beat
// ends, and "tables complete" takes effect, only once the broadcast has delivered everything sent
// before it.
module config_parser (
  input  logic                core_clk,
  input  logic                center_rst_n,
  input  logic [1:0]          half_rst_n,
  input  logic [3:0]          quarter_rst_n,
  input  logic                config_taken,
  input  logic [1:0]          config_capture,
  input  logic [319:0]        beat_held,
  input  logic [7:0]          partition_busy,
  input  logic                bist_hold,
  input  logic                tables_invalidate,
  output logic                config_busy,
  output logic                hold,
  output logic                allow,
  output logic                all_empty,
  output logic                tables_valid,
  output logic [39:0]         engine_mask,
  output logic                mask_loaded,
  output logic                mask_rejected,
  output logic [7:0]          cfg_write_valid,
  output logic [7:0][3:0]     cfg_write_target,
  output logic [7:0][7:0]     cfg_write_addr,
  output logic [7:0][63:0]    cfg_write_data,
  output logic [7:0][4:0]     cfg_engine_enable,
  output logic [3:0]          cfg_arriving,
  output logic [7:0]          cfg_presented
);

  import kpalime_pkg::*;

  // The last block dealt before the hold shows in busy_any nine cycles later (dealing, the stage
  // beside the partition, partition input, partition busy, its capture, busy tree of three).
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  // A write reaches the partitions' input registers five cycles after it is issued, and the
  // engines a cycle later.
  localparam logic [2:0] FLUSH_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SLOTS,
    FLUSH
  } phase_t;

  phase_t          phase;
  logic [1:0]      slot;
  logic [3:0][79:0] command;
  logic [79:0]     current;
  logic [3:0]      captured_legal;
  logic [3:0]      command_legal;
  logic [3:0]      opcode;
  logic            table_hold;
  logic [3:0]      drain_count;
  logic [2:0]      flush_count;
  logic [3:0]      busy_quarter;
  logic [1:0]      busy_half;
  logic            busy_any;
  logic            drained;
  logic            mask_legal;
  logic            advance;
  logic            issue_write;
  logic            issue_mask;
  logic            refuse_mask;
  logic            complete;

  logic            root_write;
  logic            root_mask;
  logic [75:0]     root_command;
  logic [1:0]      half_write;
  logic [1:0]      half_mask;
  logic [1:0][75:0] half_command;
  logic [3:0]      quarter_write;
  logic [3:0]      quarter_mask;
  logic [3:0][75:0] quarter_command;
  logic [3:0][9:0] quarter_enable;
  logic [3:0][75:0] port_command;
  logic [7:0]      port_write;
  logic [7:0]      port_mask;
  logic [7:0][4:0] port_enable;

  // command capture
  // Whether a mask command leaves every partition an engine is found while the beat is captured,
  // which keeps the 40-bit check out of the cycle that carries the command out.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      captured_legal[k] = 1'b1;
      for (int p = 0; p < 8; p++) begin
        captured_legal[k] = captured_legal[k] && |beat_held[80 * k + 5 * p +: 5];
      end
    end
  end

  // The commands move down one slot as each is done, so the current one is always in slot 0.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (config_capture[k / 2]) begin
        command[k] <= beat_held[80 * k +: 80];
        command_legal[k] <= captured_legal[k];
      end else if (advance) begin
        command[k] <= command[k + 1];
        command_legal[k] <= command_legal[k + 1];
      end
    end
    if (config_capture[1]) begin
      command[3] <= beat_held[240 +: 80];
      command_legal[3] <= captured_legal[3];
    end
  end

  assign current = command[0];
  assign opcode = current[79:76];
  assign mask_legal = command_legal[0];

  // drain
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      busy_any <= 1'b0;
      drain_count <= '0;
    end else begin
      busy_any <= |busy_half;
      if (!hold) begin
        drain_count <= '0;
      end else if (drain_count != DRAIN_CYCLES) begin
        drain_count <= drain_count + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!quarter_rst_n[q]) begin
        busy_quarter[q] <= 1'b0;
      end else begin
        busy_quarter[q] <= |partition_busy[2 * q +: 2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_rst_n[h]) begin
        busy_half[h] <= 1'b0;
      end else begin
        busy_half[h] <= |busy_quarter[2 * h +: 2];
      end
    end
  end

  assign hold = table_hold || bist_hold;
  assign drained = drain_count == DRAIN_CYCLES && !busy_any;
  assign config_busy = phase != IDLE;
  assign allow = tables_valid && !hold;
  assign all_empty = bist_hold && drained && phase == IDLE;

  // commands
  always_comb begin
    advance = 1'b0;
    issue_write = 1'b0;
    issue_mask = 1'b0;
    refuse_mask = 1'b0;
    complete = 1'b0;
    if (phase == SLOTS) begin
      case (opcode)
        OP_TABLE_WRITE: begin
          issue_write = drained;
          advance = drained;
        end
        OP_ENGINE_MASK: begin
          issue_mask = mask_legal;
          refuse_mask = !mask_legal;
          advance = 1'b1;
        end
        OP_TABLES_COMPLETE: begin
          complete = flush_count == 3'd0;
          advance = complete;
        end
        default: begin
          advance = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      phase <= IDLE;
      slot <= '0;
      table_hold <= 1'b0;
      flush_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (config_taken) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= SLOTS;
          slot <= '0;
        end
        SLOTS: begin
          if (opcode == OP_TABLE_WRITE) begin
            table_hold <= 1'b1;
          end
          if (advance) begin
            slot <= slot + 2'd1;
            if (slot == 2'd3) begin
              phase <= FLUSH;
            end
          end
        end
        default: begin
          if (flush_count == 3'd0) begin
            phase <= IDLE;
            table_hold <= 1'b0;
          end
        end
      endcase
      if (issue_write || issue_mask) begin
        flush_count <= FLUSH_CYCLES;
      end else if (flush_count != 3'd0) begin
        flush_count <= flush_count - 3'd1;
      end
    end
  end

  // tables and mask
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      tables_valid <= 1'b0;
      engine_mask <= '1;
      mask_rejected <= 1'b0;
    end else begin
      if (tables_invalidate) begin
        tables_valid <= 1'b0;
      end else if (complete) begin
        tables_valid <= 1'b1;
      end
      if (issue_mask) begin
        engine_mask <= current[39:0];
      end
      if (refuse_mask) begin
        mask_rejected <= 1'b1;
      end
    end
  end

  // broadcast root
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      root_write <= 1'b0;
      root_mask <= 1'b0;
    end else begin
      root_write <= issue_write;
      root_mask <= issue_mask;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_write || issue_mask) begin
      root_command <= current[75:0];
    end
  end

  // broadcast halves
  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_rst_n[h]) begin
        half_write[h] <= 1'b0;
        half_mask[h] <= 1'b0;
      end else begin
        half_write[h] <= root_write;
        half_mask[h] <= root_mask;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (root_write || root_mask) begin
        half_command[h] <= root_command;
      end
    end
  end

  // broadcast quarters
  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!quarter_rst_n[q]) begin
        quarter_write[q] <= 1'b0;
        quarter_mask[q] <= 1'b0;
        quarter_enable[q] <= '1;
      end else begin
        quarter_write[q] <= half_write[q / 2];
        quarter_mask[q] <= half_mask[q / 2];
        if (half_mask[q / 2]) begin
          quarter_enable[q] <= half_command[q / 2][10 * q +: 10];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (half_write[q / 2]) begin
        quarter_command[q] <= half_command[q / 2];
      end
    end
  end

  // partition ports
  // Each partition's valid, mask flag and enables leave a register of their own beside it, and the
  // command a register for each block slot, in the same cycle.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!quarter_rst_n[p / 2]) begin
        port_write[p] <= 1'b0;
        port_mask[p] <= 1'b0;
        port_enable[p] <= '1;
      end else begin
        port_write[p] <= quarter_write[p / 2];
        port_mask[p] <= quarter_mask[p / 2];
        if (quarter_mask[p / 2]) begin
          port_enable[p] <= quarter_enable[p / 2][5 * (p % 2) +: 5];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (quarter_write[q]) begin
        port_command[q] <= quarter_command[q];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign cfg_write_valid[p] = port_write[p];
    assign cfg_write_target[p] = port_command[p / 2][75:72];
    assign cfg_write_addr[p] = port_command[p / 2][71:64];
    assign cfg_write_data[p] = port_command[p / 2][63:0];
    assign cfg_engine_enable[p] = port_enable[p];
  end

  assign cfg_arriving = quarter_write | quarter_mask;
  assign cfg_presented = port_write | port_mask;
  assign mask_loaded = root_mask;

endmodule
