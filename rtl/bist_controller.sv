// March C- on the partition's 15 SRAMs at once, through the engines' BIST ports. The elements are
// up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, with solid words of zeros or ones and one
// access a cycle, so a read and its write take two cycles at each address. Read data returns the
// cycle after the read and every word is compared with the expected one in that cycle; the 128-word
// SRAMs ignore addresses from 128 up, and so does their compare.
module bist_controller (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  bist_run,
  output logic                  bist_active,
  output logic                  bist_read,
  output logic                  bist_write,
  output logic [7:0]            bist_addr,
  output logic                  bist_data,
  input  logic [4:0][63:0]      rdata_root,
  input  logic [4:0][63:0]      rdata_exact,
  input  logic [4:0][63:0]      rdata_bounded,
  output logic                  bist_done,
  output logic                  bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FLUSH,
    FINISHED
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [2:0] element;
  logic       check;
  logic       check_expect;
  logic       check_high;
  logic [4:0] mismatch_root;
  logic [4:0] mismatch_exact;
  logic [4:0] mismatch_bounded;

  logic       descending;
  logic       last_address;
  logic [2:0] next_element;
  logic       next_descending;
  logic       read_value;
  logic       write_value;

  // element table
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign next_element = element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;
  assign last_address = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;

  // sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n || !bist_run) begin
      state <= IDLE;
      element <= '0;
      bist_active <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= MARCH;
          element <= '0;
          bist_active <= 1'b1;
          bist_write <= 1'b1;
          bist_addr <= '0;
          bist_data <= 1'b0;
        end
        MARCH: begin
          if (bist_read && element != LAST_ELEMENT) begin
            bist_read <= 1'b0;
            bist_write <= 1'b1;
            bist_data <= write_value;
          end else if (!last_address) begin
            bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
            bist_read <= element != 3'd0;
            bist_write <= element == 3'd0;
          end else if (element != LAST_ELEMENT) begin
            element <= next_element;
            bist_addr <= next_descending ? 8'd255 : 8'd0;
            bist_read <= 1'b1;
            bist_write <= 1'b0;
          end else begin
            state <= FLUSH;
            bist_read <= 1'b0;
            bist_write <= 1'b0;
          end
        end
        FLUSH: begin
          if (!check) begin
            state <= FINISHED;
            bist_active <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // compare
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bist_read) begin
      check_expect <= read_value;
      check_high <= bist_addr[7];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mismatch_root <= '0;
      mismatch_exact <= '0;
      mismatch_bounded <= '0;
    end else begin
      for (int e = 0; e < 5; e++) begin
        mismatch_root[e] <= check && rdata_root[e] != {64{check_expect}};
        mismatch_exact[e] <= check && !check_high && rdata_exact[e] != {64{check_expect}};
        mismatch_bounded[e] <= check && !check_high && rdata_bounded[e] != {64{check_expect}};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || !bist_run || state == IDLE) begin
      bist_fail <= 1'b0;
    end else if (|{mismatch_root, mismatch_exact, mismatch_bounded}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
