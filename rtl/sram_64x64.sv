module sram_64x64 (
  input  logic                     clk,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [5:0]               addr,
  input  logic [63:0]              din,
  output logic [63:0]              dout,
  output logic [63:0]              dout_copy,
  input  escalante_pkg::bist_bus_t bist,
  output logic                     bist_fail
);

  logic [63:0] macro_dout;
  logic        read_q;
  logic        loaded_q;
  logic        mismatch;
  logic [63:0] copy_inverted;
  logic        bist_row_valid;
  logic        bist_men;

  // bist sweeps 256 rows, so rows above 63 are skipped here rather than aliased
  assign bist_row_valid = (bist.addr[7:6] == 2'b00);
  assign bist_men = bist.men & bist_row_valid;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr[5:0]),
    .A_BIST_DIN  ({64{bist.data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // output register
  always_ff @(posedge clk or negedge bist.rst_n) begin
    if (!bist.rst_n) begin
      read_q <= 1'b0;
      loaded_q <= 1'b0;
      dout <= '0;
    end else begin
      read_q <= bist.en ? (bist_men & bist.ren) : (men & ren);
      loaded_q <= read_q;
      if (read_q) begin
        dout <= macro_dout;
      end
    end
  end

  // A copy of the output register gives the load path its own driver. It is held inverted, because
  // synthesis merges flops that share all their inputs. Bits that no reader uses are removed.
  always_ff @(posedge clk or negedge bist.rst_n) begin
    if (!bist.rst_n) begin
      copy_inverted <= '1;
    end else if (read_q) begin
      copy_inverted <= ~macro_dout;
    end
  end

  assign dout_copy = ~copy_inverted;

  // bist compare
  assign mismatch = |(dout ^ {64{bist.data}});

  always_ff @(posedge clk or negedge bist.rst_n) begin
    if (!bist.rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (bist.check && loaded_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
