// Every payload, amplitude and handshake port of the top, registered at its pin.
module pin_registers (
  input  logic               core_clk,
  input  logic               north_rst_n,
  input  logic               south_rst_n,
  input  logic [3:0]         quarter_rst_n,
  input  logic               north_released,
  input  logic               south_released,
  input  logic [319:0]       tx_in_data,
  input  logic               tx_in_valid,
  input  logic               tx_in_config,
  output logic               tx_in_ready,
  output logic [383:0]       tx_out_amp,
  output logic               tx_out_valid,
  input  logic [383:0]       rx_in_amp,
  input  logic               rx_in_valid,
  output logic [319:0]       rx_out_data,
  output logic               rx_out_valid,
  output logic [3:0]         rx_out_error,
  output logic               payload_taken,
  output logic               config_taken,
  output logic [3:0]         slot_taken,
  output logic [319:0]       beat_data,
  input  logic               ready_next,
  output logic               rx_beat_valid,
  output logic [3:0]         rx_slot_valid,
  output logic [383:0]       rx_beat_amp,
  input  logic [3:0]         tx_amp_load,
  input  logic [3:0][95:0]   tx_amp_next,
  input  logic               tx_valid_next,
  input  logic [3:0]         rx_data_load,
  input  logic [3:0][79:0]   rx_data_next,
  input  logic [3:0]         rx_error_next,
  input  logic               rx_valid_next
);

  logic ready_register;
  logic tx_valid_register;
  logic rx_valid_register;
  logic take;

  // TX input
  // Ready also drops right after a configuration beat is taken, from the pins themselves, because
  // the core sees that beat only a cycle later.
  assign take = tx_in_valid && tx_in_ready;

  always_ff @(posedge core_clk) begin
    if (!north_rst_n) begin
      ready_register <= 1'b0;
      payload_taken <= 1'b0;
      config_taken <= 1'b0;
    end else begin
      ready_register <= ready_next && !(take && tx_in_config);
      payload_taken <= take && !tx_in_config;
      config_taken <= take && tx_in_config;
    end
  end

  // The synchronous reset reaches the pin registers only some cycles after core_rst_n falls, so
  // the handshake outputs are also cut by a flag cleared straight from the pin, which opens only
  // once that reset has let go. No beat is taken or given from the assertion until then.
  assign tx_in_ready = ready_register && north_released;

  // One copy of the take for each block slot, for the clock gates of the slot's next stage. The
  // data registers at the pins capture every cycle, because an enable from the handshake pins in
  // the middle of the edge cannot reach gates spread along the whole edge within the cycle.
  for (genvar k = 0; k < 4; k++) begin : g_slot_taken
    always_ff @(posedge core_clk) begin
      if (!quarter_rst_n[k]) begin
        slot_taken[k] <= 1'b0;
      end else begin
        slot_taken[k] <= take;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= tx_in_data;
  end

  // RX input
  always_ff @(posedge core_clk) begin
    if (!south_rst_n) begin
      rx_beat_valid <= 1'b0;
    end else begin
      rx_beat_valid <= rx_in_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rx_slot_valid
    always_ff @(posedge core_clk) begin
      if (!quarter_rst_n[k]) begin
        rx_slot_valid[k] <= 1'b0;
      end else begin
        rx_slot_valid[k] <= rx_in_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    rx_beat_amp <= rx_in_amp;
  end

  // TX output
  always_ff @(posedge core_clk) begin
    if (!south_rst_n) begin
      tx_valid_register <= 1'b0;
    end else begin
      tx_valid_register <= tx_valid_next;
    end
  end

  assign tx_out_valid = tx_valid_register && south_released;

  for (genvar k = 0; k < 4; k++) begin : g_tx_out
    always_ff @(posedge core_clk) begin
      if (tx_amp_load[k]) begin
        tx_out_amp[96 * k +: 96] <= tx_amp_next[k];
      end
    end
  end

  // RX output
  always_ff @(posedge core_clk) begin
    if (!north_rst_n) begin
      rx_valid_register <= 1'b0;
    end else begin
      rx_valid_register <= rx_valid_next;
    end
  end

  assign rx_out_valid = rx_valid_register && north_released;

  for (genvar k = 0; k < 4; k++) begin : g_rx_out
    always_ff @(posedge core_clk) begin
      if (!quarter_rst_n[k]) begin
        rx_out_error[k] <= 1'b0;
      end else begin
        rx_out_error[k] <= rx_error_next[k];
      end
    end

    always_ff @(posedge core_clk) begin
      if (rx_data_load[k]) begin
        rx_out_data[80 * k +: 80] <= rx_data_next[k];
      end
    end
  end

endmodule
