module sram_256x32 (
  input  logic                     clk,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [7:0]               addr,
  input  logic [31:0]              din,
  output logic [31:0]              dout,
  input  escalante_pkg::bist_bus_t bist,
  output logic                     bist_fail
);

  logic [31:0] macro_dout;
  logic        read_q;
  logic        loaded_q;
  logic        mismatch;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist.men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  ({32{bist.data}}),
    .A_BIST_BM   ({32{1'b1}})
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

  // bist compare
  assign mismatch = |(dout ^ {32{bist.data}});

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
