module decode
  import escalante_pkg::*;
(
  input  logic [31:0] pc,
  input  logic [31:0] instr,
  input  logic        poison,
  input  logic        range_error,
  output decoded_t    decoded
);

  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic        legal;
  logic        is_ecall;
  logic        is_ebreak;
  alu_op_t     register_op;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];

  // immediates
  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'd0};
  assign imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  assign is_ecall = instr == 32'h00000073;
  assign is_ebreak = instr == 32'h00100073;

  // funct3 to alu operation, shared by op and op-imm
  always_comb begin
    case (funct3)
      3'b000: register_op = ALU_ADD;
      3'b001: register_op = ALU_SLL;
      3'b010: register_op = ALU_SLT;
      3'b011: register_op = ALU_SLTU;
      3'b100: register_op = ALU_XOR;
      3'b101: begin
        if (funct7[5]) begin
          register_op = ALU_SRA;
        end else begin
          register_op = ALU_SRL;
        end
      end
      3'b110: register_op = ALU_OR;
      default: register_op = ALU_AND;
    endcase
  end

  always_comb begin
    decoded = '0;
    decoded.pc = pc;
    decoded.rs1 = instr[19:15];
    decoded.rs2 = instr[24:20];
    decoded.rd = instr[11:7];
    decoded.funct3 = funct3;
    decoded.alu_op = ALU_ADD;
    decoded.operand_a = OPERAND_RS1;
    decoded.imm = imm_i;
    legal = 1'b0;

    case (opcode)
      OPCODE_LUI: begin
        legal = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.operand_a = OPERAND_ZERO;
        decoded.operand_b_imm = 1'b1;
        decoded.imm = imm_u;
      end

      OPCODE_AUIPC: begin
        legal = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.operand_a = OPERAND_PC;
        decoded.operand_b_imm = 1'b1;
        decoded.imm = imm_u;
      end

      OPCODE_JAL: begin
        legal = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.is_jal = 1'b1;
        decoded.imm = imm_j;
      end

      OPCODE_JALR: begin
        legal = funct3 == 3'b000;
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1 = 1'b1;
        decoded.is_jalr = 1'b1;
      end

      OPCODE_BRANCH: begin
        legal = funct3[2:1] != 2'b01;
        decoded.uses_rs1 = 1'b1;
        decoded.uses_rs2 = 1'b1;
        decoded.is_branch = 1'b1;
        decoded.imm = imm_b;
      end

      OPCODE_LOAD: begin
        legal = funct3 != 3'b011 && funct3[2:1] != 2'b11;
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1 = 1'b1;
        decoded.is_load = 1'b1;
      end

      OPCODE_STORE: begin
        legal = funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
        decoded.uses_rs1 = 1'b1;
        decoded.uses_rs2 = 1'b1;
        decoded.is_store = 1'b1;
        decoded.imm = imm_s;
      end

      OPCODE_OP_IMM: begin
        if (funct3 == 3'b001) begin
          legal = funct7 == 7'b0000000;
        end else if (funct3 == 3'b101) begin
          legal = funct7 == 7'b0000000 || funct7 == 7'b0100000;
        end else begin
          legal = 1'b1;
        end
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1 = 1'b1;
        decoded.operand_b_imm = 1'b1;
        decoded.alu_op = register_op;
      end

      OPCODE_OP: begin
        if (funct3 == 3'b000 || funct3 == 3'b101) begin
          legal = funct7 == 7'b0000000 || funct7 == 7'b0100000;
        end else begin
          legal = funct7 == 7'b0000000;
        end
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1 = 1'b1;
        decoded.uses_rs2 = 1'b1;
        decoded.alu_op = register_op;
        if (funct3 == 3'b000 && funct7[5]) begin
          decoded.alu_op = ALU_SUB;
        end
      end

      // fence.i and the other funct3 codes are not part of rv32i
      OPCODE_MISC_MEM: begin
        legal = funct3 == 3'b000;
        decoded.is_fence = 1'b1;
      end

      OPCODE_SYSTEM: begin
        legal = is_ecall || is_ebreak;
      end

      default: begin
        legal = 1'b0;
      end
    endcase

    // halt causes, fetch errors first
    if (range_error) begin
      decoded.cause = CAUSE_FETCH_RANGE;
    end else if (poison) begin
      decoded.cause = CAUSE_POISON;
    end else if (!legal) begin
      decoded.cause = CAUSE_ILLEGAL;
    end else if (is_ecall) begin
      decoded.cause = CAUSE_ECALL;
    end else if (is_ebreak) begin
      decoded.cause = CAUSE_EBREAK;
    end else begin
      decoded.cause = CAUSE_NONE;
    end

    // an instruction that halts has no effect
    if (decoded.cause != CAUSE_NONE) begin
      decoded.writes_rd = 1'b0;
      decoded.uses_rs1 = 1'b0;
      decoded.uses_rs2 = 1'b0;
      decoded.is_branch = 1'b0;
      decoded.is_jal = 1'b0;
      decoded.is_jalr = 1'b0;
      decoded.is_load = 1'b0;
      decoded.is_store = 1'b0;
      decoded.is_fence = 1'b0;
    end

    if (decoded.rd == 5'd0) begin
      decoded.writes_rd = 1'b0;
    end
  end

endmodule
