module sram_macro_model #(
  parameter int DATA_BITS = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [DATA_BITS-1:0]    A_DIN,
  input  wire                    A_DLY,
  output wire [DATA_BITS-1:0]    A_DOUT,
  input  wire [DATA_BITS-1:0]    A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [DATA_BITS-1:0]    A_BIST_DIN,
  input  wire [DATA_BITS-1:0]    A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  import sram_fault_control_pkg::*;

  wire [DATA_BITS-1:0] read_data;
  wire                 selected;
  wire [DATA_BITS-1:0] faulty_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (DATA_BITS),
    .P_ADDR_WIDTH (ADDRESS_BITS)
  ) u_core (
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (read_data),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // Every macro of the selected kind reads its masked bits as stuck or inverted, as a faulty
  // column or sense amplifier would. The stored words stay intact.
  assign selected = data_bits == DATA_BITS && address_bits == ADDRESS_BITS;
  assign faulty_data = ((read_data & ~stuck_mask[DATA_BITS-1:0]) | (stuck_value[DATA_BITS-1:0] & stuck_mask[DATA_BITS-1:0]))
                       ^ flip_mask[DATA_BITS-1:0];
  assign A_DOUT = selected ? faulty_data : read_data;

endmodule
