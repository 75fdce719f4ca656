module sram_256x64 (
  input  logic                     clk,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [7:0]               addr,
  input  logic [63:0]              din,
  input  logic [63:0]              bm,
  output logic [63:0]              dout,
  output logic [1:0][63:0]         dout_copy,
  input  escalante_pkg::bist_bus_t bist,
  output logic                     bist_fail
);

  logic [63:0] macro_dout;
  logic        read_q;
  logic        loaded_q;
  logic        mismatch;
  logic        copy_idle_q;
  logic [63:0] copy_inverted;
  logic [63:0] copy_second;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist.men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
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
      read_q <= bist.en ? (bist.men & bist.ren) : (men & ren);
      loaded_q <= read_q;
      if (read_q) begin
        dout <= macro_dout;
      end
    end
  end

  // Two more copies of the output register give the hit paths their own drivers. Synthesis merges flops
  // that share all their inputs, so the first copy is held inverted and the second loads from a read flag of
  // its own. Bits that no reader uses are removed.
  always_ff @(posedge clk or negedge bist.rst_n) begin
    if (!bist.rst_n) begin
      copy_idle_q <= 1'b1;
      copy_inverted <= '1;
      copy_second <= '0;
    end else begin
      copy_idle_q <= bist.en ? !(bist.men & bist.ren) : !(men & ren);
      if (read_q) begin
        copy_inverted <= ~macro_dout;
      end
      if (!copy_idle_q) begin
        copy_second <= macro_dout;
      end
    end
  end

  assign dout_copy[0] = ~copy_inverted;
  assign dout_copy[1] = copy_second;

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
