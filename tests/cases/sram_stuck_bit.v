// bad input for the gate-level memory BIST: an SRAM core whose data bit 0 always reads 0

module SRAM_1P_behavioral_bm_bist (A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN, A_CLK, A_DLY, A_DOUT,
                                   A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN,
                                   A_BIST_REN, A_BIST_CLK);
  parameter P_DATA_WIDTH = 24;
  parameter P_ADDR_WIDTH = 14;

  input [P_ADDR_WIDTH-1:0] A_ADDR;
  input [P_DATA_WIDTH-1:0] A_DIN;
  input [P_DATA_WIDTH-1:0] A_BM;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input A_CLK;
  input A_DLY;
  output [P_DATA_WIDTH-1:0] A_DOUT;
  input A_BIST_EN;
  input [P_ADDR_WIDTH-1:0] A_BIST_ADDR;
  input [P_DATA_WIDTH-1:0] A_BIST_DIN;
  input [P_DATA_WIDTH-1:0] A_BIST_BM;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input A_BIST_CLK;

  reg [P_DATA_WIDTH-1:0] memory [0:2**P_ADDR_WIDTH-1];
  reg [P_DATA_WIDTH-1:0] read_data;

  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge clock) begin
    if (enable && write)
      memory[address] <= (memory[address] & ~mask) | (data & mask);
    else if (enable && read)
      read_data <= memory[address];
  end

  assign A_DOUT = read_data & ~{{(P_DATA_WIDTH-1){1'b0}}, 1'b1};
endmodule
