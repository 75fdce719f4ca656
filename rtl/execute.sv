module execute
  import escalante_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      issue,
  input  operation_t                issued,
  input  logic [31:0]               issued_rs1,
  input  logic [31:0]               issued_rs2,
  input  logic [4:0]                issued_rs1_bypass,
  input  logic [4:0]                issued_rs2_bypass,

  // results of M1, M2, M3, M4 and W
  input  logic [31:0]               bypass_value [5],

  input  logic                      kill,
  input  logic                      flush,
  input  logic [31:0]               flush_pc,
  input  queue_pointer_t            queue_tail,
  input  hold_index_t               hold_tail,

  output logic                      x_valid,
  output logic                      x_writes_rd,
  output logic                      x_is_load,
  output logic [4:0]                x_rd,
  output logic                      x_is_store,
  output logic                      squash,
  output logic                      halting,

  output stage_t                    next_stage,
  output logic [WORD_ADDR_BITS-1:0] next_word_address,
  output logic [31:0]               next_store_data,
  output logic                      next_lookup,

  output logic                      queue_write,
  output queue_entry_t              queue_record,

  output logic                      hold_allocate,
  output logic [WORD_ADDR_BITS-1:0] hold_address,
  output logic [3:0]                hold_byte_enable,

  output logic                      redirect_valid,
  output logic [31:0]               redirect_pc
);

  operation_t  instruction;
  logic [31:0] rs1_register;
  logic [31:0] rs2_register;
  logic [4:0]  rs1_bypass;
  logic [4:0]  rs2_bypass;
  logic [31:0] rs1;
  logic [31:0] rs2;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_result;
  logic [31:0] address;
  logic [31:0] jump_base;
  logic [31:0] target;
  logic [31:0] link;
  logic        taken;
  logic        branch_taken;
  logic        memory;
  logic        bad_target;
  logic        memory_misaligned;
  logic        memory_range;
  halt_cause_t cause;
  logic        live;

  // X register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      instruction <= '0;
      rs1_register <= 32'd0;
      rs2_register <= 32'd0;
      rs1_bypass <= 5'd0;
      rs2_bypass <= 5'd0;
    end else begin
      x_valid <= issue;
      instruction <= issued;
      rs1_register <= issued_rs1;
      rs2_register <= issued_rs2;
      rs1_bypass <= issued_rs1_bypass;
      rs2_bypass <= issued_rs2_bypass;
    end
  end

  // bypass
  always_comb begin
    rs1 = rs1_register;
    rs2 = rs2_register;
    for (int stage = 0; stage < 5; stage++) begin
      if (rs1_bypass[stage]) begin
        rs1 = bypass_value[stage];
      end
      if (rs2_bypass[stage]) begin
        rs2 = bypass_value[stage];
      end
    end
  end

  // alu
  always_comb begin
    case (instruction.operand_a)
      OPERAND_PC: operand_a = instruction.pc;
      OPERAND_ZERO: operand_a = 32'd0;
      default: operand_a = rs1;
    endcase
  end

  assign operand_b = instruction.operand_b_imm ? instruction.imm : rs2;

  alu u_alu (
    .op     (instruction.alu_op),
    .a      (operand_a),
    .b      (operand_b),
    .result (alu_result)
  );

  branch_unit u_branch (
    .funct3 (instruction.funct3),
    .a      (rs1),
    .b      (rs2),
    .taken  (branch_taken)
  );

  // address and jump targets
  prefix_adder #(.WIDTH(32)) u_address (
    .a        (rs1),
    .b        (instruction.imm),
    .carry_in (1'b0),
    .sum      (address)
  );

  prefix_adder #(.WIDTH(32)) u_target (
    .a        (instruction.pc),
    .b        (instruction.imm),
    .carry_in (1'b0),
    .sum      (jump_base)
  );

  assign link = instruction.pc + 32'd4;
  assign target = instruction.is_jalr ? {address[31:1], 1'b0} : jump_base;
  assign taken = instruction.is_jal || instruction.is_jalr || (instruction.is_branch && branch_taken);

  // halt causes found here
  assign memory = instruction.is_load || instruction.is_store;
  assign bad_target = taken && target[1];
  assign memory_misaligned = memory && misaligned(instruction.funct3[1:0], address[1:0]);
  assign memory_range = memory && address[31:20] != 12'd0;

  always_comb begin
    if (instruction.cause != CAUSE_NONE) begin
      cause = instruction.cause;
    end else if (bad_target) begin
      cause = CAUSE_FETCH_MISALIGNED;
    end else if (memory_misaligned) begin
      cause = instruction.is_store ? CAUSE_STORE_MISALIGNED : CAUSE_LOAD_MISALIGNED;
    end else if (memory_range) begin
      cause = instruction.is_store ? CAUSE_STORE_RANGE : CAUSE_LOAD_RANGE;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  assign live = x_valid && !kill && !squash;
  assign halting = live && cause != CAUSE_NONE;

  assign x_writes_rd = x_valid && instruction.writes_rd;
  assign x_is_load = instruction.is_load;
  assign x_rd = instruction.rd;
  assign x_is_store = x_valid && instruction.is_store;

  // towards M1
  always_comb begin
    next_stage = '0;
    next_stage.valid = live;
    next_stage.pc = instruction.pc;
    next_stage.rd = instruction.rd;
    next_stage.writes_rd = instruction.writes_rd;
    next_stage.result = (instruction.is_jal || instruction.is_jalr) ? link : alu_result;
    next_stage.is_load = instruction.is_load;
    next_stage.is_store = instruction.is_store;
    next_stage.funct3 = instruction.funct3;
    next_stage.byte_offset = address[1:0];
    next_stage.byte_enable = byte_enable_of(instruction.funct3[1:0], address[1:0]);
    next_stage.access_ok = memory && !memory_misaligned && !memory_range && instruction.cause == CAUSE_NONE;
    next_stage.cause = cause;
    next_stage.queue_pointer = queue_tail;
    next_stage.hold_tail = hold_tail;
  end

  assign next_word_address = address[WORD_ADDR_BITS+1:2];
  assign next_store_data = store_lanes(instruction.funct3[1:0], address[1:0], rs2);
  assign next_lookup = live && instruction.is_load && next_stage.access_ok;

  // first execution record
  assign queue_write = live && memory;
  assign queue_record = '{
    rs1_value: rs1,
    rs2_value: rs2,
    offset: instruction.imm[11:0],
    size: instruction.funct3[1:0],
    is_store: instruction.is_store,
    pc: instruction.pc,
    address: address,
    byte_enable: next_stage.byte_enable,
    store_data: next_store_data,
    hold_tail: hold_tail
  };

  // every store takes an entry, so allocation waits for no address check; a bad one halts before it commits
  assign hold_allocate = live && instruction.is_store;
  assign hold_address = next_word_address;
  assign hold_byte_enable = next_stage.byte_enable;

  // redirect, registered towards fetch; a flush from an older instruction wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
      redirect_pc <= 32'd0;
      squash <= 1'b0;
    end else begin
      if (flush) begin
        redirect_valid <= 1'b1;
        redirect_pc <= flush_pc;
      end else begin
        redirect_valid <= live && taken && cause == CAUSE_NONE;
        redirect_pc <= target;
      end
      squash <= live && (taken || cause != CAUSE_NONE);
    end
  end

endmodule
