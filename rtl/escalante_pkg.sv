package escalante_pkg;

  // hold-buffer entries, 16 to 48 by the trial synthesis
  parameter int HOLD_DEPTH = 16;
  parameter int HOLD_INDEX_BITS = $clog2(HOLD_DEPTH);

  parameter int QUEUE_DEPTH = 8;

  // external memory: 1 MiB of 32-bit words
  parameter int WORD_ADDR_BITS = 18;

  // halt causes
  typedef enum logic [3:0] {
    CAUSE_NONE             = 4'd0,
    CAUSE_ECALL            = 4'd1,
    CAUSE_EBREAK           = 4'd2,
    CAUSE_ILLEGAL          = 4'd3,
    CAUSE_FETCH_MISALIGNED = 4'd4,
    CAUSE_LOAD_MISALIGNED  = 4'd5,
    CAUSE_STORE_MISALIGNED = 4'd6,
    CAUSE_FETCH_RANGE      = 4'd7,
    CAUSE_LOAD_RANGE       = 4'd8,
    CAUSE_STORE_RANGE      = 4'd9,
    CAUSE_REPEAT_MISMATCH  = 4'd10,
    CAUSE_UNCORRECTABLE    = 4'd11,
    CAUSE_POISON           = 4'd12
  } halt_cause_t;

  // fault injection targets
  typedef enum logic [2:0] {
    INJECT_NONE         = 3'd0,
    INJECT_REPEAT_ADDR  = 3'd1,
    INJECT_REPEAT_DATA  = 3'd2,
    INJECT_ICACHE_DATA  = 3'd3,
    INJECT_ICACHE_TAG   = 3'd4,
    INJECT_DCACHE_DATA  = 3'd5,
    INJECT_DCACHE_TAG   = 3'd6
  } inject_target_t;

  // spi register addresses
  parameter logic [6:0] REG_ID             = 7'h00;
  parameter logic [6:0] REG_CONTROL        = 7'h01;
  parameter logic [6:0] REG_STATUS         = 7'h02;
  parameter logic [6:0] REG_HALT_CAUSE     = 7'h03;
  parameter logic [6:0] REG_HALT_PC        = 7'h04;
  parameter logic [6:0] REG_SCRUB_INTERVAL = 7'h05;
  parameter logic [6:0] REG_CYCLES         = 7'h08;
  parameter logic [6:0] REG_RETIRED        = 7'h09;
  parameter logic [6:0] REG_STORES         = 7'h0A;
  parameter logic [6:0] REG_REPLAYS        = 7'h0B;
  parameter logic [6:0] REG_CORRECTIONS    = 7'h0C;
  parameter logic [6:0] REG_INJECT_CTRL    = 7'h10;
  parameter logic [6:0] REG_INJECT_MASK    = 7'h11;
  parameter logic [6:0] REG_BIST_RESULT    = 7'h18;

  parameter logic [31:0] CHIP_ID = 32'h45535655;
  parameter logic [15:0] SCRUB_INTERVAL_RESET = 16'h0100;

  // check bits of the extended Hamming code over k data bits
  function automatic int secded_check_bits(input int data_bits);
    int r;
    r = 1;
    while ((1 << r) < data_bits + r + 1) r = r + 1;
    return r + 1;
  endfunction

  // memory bist bundle, broadcast to every macro wrapper
  // rst_n is the system reset, which keeps the wrappers' own flops running while bist holds the core in reset
  typedef struct packed {
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;
    logic       data;
    logic       check;
    logic       clear;
    logic       rst_n;
  } bist_bus_t;

  // queue pointers carry a wrap bit above the index
  parameter int QUEUE_INDEX_BITS = $clog2(QUEUE_DEPTH);
  parameter int QUEUE_POINTER_BITS = QUEUE_INDEX_BITS + 1;

  // address and byte enables of a held store, protected together in the macro row
  parameter int HOLD_TAG_BITS = WORD_ADDR_BITS + 4;
  parameter int HOLD_TAG_CHECK_BITS = secded_check_bits(HOLD_TAG_BITS);
  parameter int DATA_CHECK_BITS = secded_check_bits(32);

  // hold macro row fields
  parameter int ROW_CHECK_LOW = 32;
  parameter int ROW_ENABLE_LOW = ROW_CHECK_LOW + DATA_CHECK_BITS;
  parameter int ROW_TAG_CHECK_LOW = ROW_ENABLE_LOW + 4;
  parameter int ROW_USED_BITS = ROW_TAG_CHECK_LOW + HOLD_TAG_CHECK_BITS;

  typedef logic [QUEUE_POINTER_BITS-1:0] queue_pointer_t;
  typedef logic [HOLD_INDEX_BITS-1:0] hold_index_t;

  typedef enum logic [3:0] {
    ALU_ADD,
    ALU_SUB,
    ALU_SLL,
    ALU_SLT,
    ALU_SLTU,
    ALU_XOR,
    ALU_SRL,
    ALU_SRA,
    ALU_OR,
    ALU_AND
  } alu_op_t;

  // operand a of the alu
  typedef enum logic [1:0] {
    OPERAND_RS1,
    OPERAND_PC,
    OPERAND_ZERO
  } operand_a_t;

  typedef struct packed {
    logic [31:0] pc;
    logic [31:0] imm;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic [4:0]  rd;
    logic        uses_rs1;
    logic        uses_rs2;
    logic        writes_rd;
    alu_op_t     alu_op;
    operand_a_t  operand_a;
    logic        operand_b_imm;
    logic        is_branch;
    logic        is_jal;
    logic        is_jalr;
    logic        is_load;
    logic        is_store;
    logic        is_fence;
    logic [2:0]  funct3;
    halt_cause_t cause;
  } decoded_t;

  // what X needs of a decoded instruction
  typedef struct packed {
    logic [31:0] pc;
    logic [31:0] imm;
    logic [4:0]  rd;
    logic        writes_rd;
    alu_op_t     alu_op;
    operand_a_t  operand_a;
    logic        operand_b_imm;
    logic        is_branch;
    logic        is_jal;
    logic        is_jalr;
    logic        is_load;
    logic        is_store;
    logic [2:0]  funct3;
    halt_cause_t cause;
  } operation_t;

  // one instruction in M1 to M4
  typedef struct packed {
    logic           valid;
    logic [31:0]    pc;
    logic [4:0]     rd;
    logic           writes_rd;
    logic [31:0]    result;
    logic           is_load;
    logic           is_store;
    logic [2:0]     funct3;
    logic [1:0]     byte_offset;
    logic [3:0]     byte_enable;
    logic           access_ok;
    halt_cause_t    cause;
    queue_pointer_t queue_pointer;
    hold_index_t    hold_tail;
    logic           fired;
    logic           verified;
  } stage_t;

  // what a flush needs of an instruction in M2 to M4
  typedef struct packed {
    logic           valid;
    logic           memory;
    queue_pointer_t queue_pointer;
    logic [31:0]    pc;
    hold_index_t    hold_tail;
  } restart_t;

  // the instruction in W
  typedef struct packed {
    logic           valid;
    logic [31:0]    pc;
    logic [4:0]     rd;
    logic           writes_rd;
    logic [31:0]    result;
    logic           is_load;
    logic           is_store;
    halt_cause_t    cause;
    queue_pointer_t queue_pointer;
    hold_index_t    hold_tail;
    logic           verified;
  } retire_t;

  // first execution of a load or store, kept until its repeat
  typedef struct packed {
    logic [31:0] rs1_value;
    logic [31:0] rs2_value;
    logic [11:0] offset;
    logic [1:0]  size;
    logic        is_store;
  } queue_operands_t;

  typedef struct packed {
    logic [31:0] address;
    logic [3:0]  byte_enable;
    logic [31:0] store_data;
  } queue_results_t;

  typedef struct packed {
    queue_operands_t operands;
    queue_results_t  results;
  } queue_entry_t;

  // repeat outcome, two cycles after the repeat fires
  typedef struct packed {
    logic           valid;
    logic           agree;
    queue_pointer_t queue_pointer;
  } repeat_result_t;

  function automatic logic [3:0] byte_enable_of(input logic [1:0] size, input logic [1:0] offset);
    logic [3:0] mask;
    case (size)
      2'b00: mask = 4'b0001;
      2'b01: mask = 4'b0011;
      default: mask = 4'b1111;
    endcase
    return mask << offset;
  endfunction

  function automatic logic [31:0] store_lanes(input logic [1:0] size, input logic [1:0] offset, input logic [31:0] value);
    logic [31:0] data;
    case (size)
      2'b00: data = {24'd0, value[7:0]};
      2'b01: data = {16'd0, value[15:0]};
      default: data = value;
    endcase
    return data << {offset, 3'b000};
  endfunction

  function automatic logic misaligned(input logic [1:0] size, input logic [1:0] offset);
    case (size)
      2'b00: return 1'b0;
      2'b01: return offset[0];
      default: return offset != 2'b00;
    endcase
  endfunction

  function automatic queue_pointer_t queue_next(input queue_pointer_t pointer);
    return pointer + 1'b1;
  endfunction

  function automatic hold_index_t hold_next(input hold_index_t index);
    if (index == hold_index_t'(HOLD_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // entries from first up to, not including, last
  function automatic logic [HOLD_INDEX_BITS:0] hold_distance(input hold_index_t first, input hold_index_t last);
    if (last >= first) begin
      return {1'b0, last} - {1'b0, first};
    end
    return {1'b0, last} + (HOLD_INDEX_BITS + 1)'(HOLD_DEPTH) - {1'b0, first};
  endfunction

endpackage
