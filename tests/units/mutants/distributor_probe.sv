// Slot 0's deal valids and engine against copies that load in every cycle
module distributor_probe (
  input logic            core_clk,
  input logic            center_rst_n,
  input logic            parity,
  input logic [7:0]      dealt,
  input logic [7:0]      deal_valid,
  input logic [7:0][4:0] pick,
  input logic [3:0][2:0] stage_engine
);

  logic       started = 1'b0;
  logic [1:0] free_valid;
  logic [2:0] free_engine;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (!center_rst_n) begin
      free_valid <= '0;
      free_engine <= '0;
    end else begin
      free_valid <= dealt[1:0];
      for (int e = 0; e < 5; e++) begin
        if (pick[int'(parity)][e]) begin
          free_engine <= 3'(e);
        end
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (!center_rst_n);
    end
    if (started) begin
      assert (free_valid == deal_valid[1:0]);
    end
    if (started && deal_valid[1:0] != '0) begin
      assert (free_engine == stage_engine[0]);
    end
  end

endmodule

bind rx_distributor distributor_probe u_probe (
  .core_clk    (core_clk),
  .center_rst_n(center_rst_n),
  .parity      (parity),
  .dealt       (dealt),
  .deal_valid  (deal_valid),
  .pick        (pick),
  .stage_engine(stage_engine)
);
