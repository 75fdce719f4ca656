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

  output logic                      x_valid,
  output logic                      x_writes_rd,
  output logic                      x_is_load,
  output logic [4:0]                x_rd,
  output logic                      x_is_store,
  output logic                      squash,
  output logic                      halting,

  output stage_t                    next_stage,
  output logic [WORD_ADDR_BITS-1:0] next_word_address,
  output logic [31:20]              next_high_address,
  output logic [31:0]               next_store_data,
  output logic                      next_lookup,
  output logic [31:0]               next_rs1,
  output logic [31:0]               next_rs2,
  output logic [11:0]               next_offset,

  output logic                      redirect_valid,
  output logic [31:0]               redirect_pc
);

  operation_t  instruction;
  logic [31:0] rs1_register;
  logic [31:0] rs2_register;
  logic [5:0]  rs1_select;
  logic [5:0]  rs2_select;
  logic [6:0]  a_select;
  logic [6:0]  b_select;
  logic [6:0]  sum_a_select;
  logic [6:0]  sum_b_select;
  logic [6:0]  issued_a_select;
  logic [6:0]  issued_b_select;
  logic        issued_sum;
  logic        rs1_from_register;
  logic        rs2_from_register;
  logic        a_from_rs1;
  logic        b_from_rs2;
  logic [31:0] rs1;
  logic [31:0] rs2;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] sum_a;
  logic [31:0] sum_b;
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
  halt_cause_t cause;
  logic        live;

  // operand selects, decoded at issue
  assign rs1_from_register = issued_rs1_bypass == 5'd0;
  assign rs2_from_register = issued_rs2_bypass == 5'd0;
  assign a_from_rs1 = issued.operand_a != OPERAND_PC && issued.operand_a != OPERAND_ZERO;
  assign b_from_rs2 = !issued.operand_b_imm;
  assign issued_a_select = {issued.operand_a == OPERAND_PC, {6{a_from_rs1}} & {issued_rs1_bypass, rs1_from_register}};
  assign issued_b_select = {issued.operand_b_imm, {6{b_from_rs2}} & {issued_rs2_bypass, rs2_from_register}};

  // the adder has operands of its own, which halves the load behind each operand multiplexer
  assign issued_sum = issued.alu_op == ALU_ADD || issued.alu_op == ALU_SUB;

  // X register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      instruction <= '0;
      rs1_register <= 32'd0;
      rs2_register <= 32'd0;
      rs1_select <= 6'd0;
      rs2_select <= 6'd0;
      a_select <= 7'd0;
      b_select <= 7'd0;
      sum_a_select <= 7'd0;
      sum_b_select <= 7'd0;
    end else begin
      x_valid <= issue;
      instruction <= issued;
      rs1_register <= issued_rs1;
      rs2_register <= issued_rs2;
      rs1_select <= {issued_rs1_bypass, rs1_from_register};
      rs2_select <= {issued_rs2_bypass, rs2_from_register};
      a_select <= {7{!issued_sum}} & issued_a_select;
      b_select <= {7{!issued_sum}} & issued_b_select;
      sum_a_select <= {7{issued_sum}} & issued_a_select;
      sum_b_select <= {7{issued_sum}} & issued_b_select;
    end
  end

  // Each consumer has its own one-hot select, so that the alu operands need no mux behind the bypass
  // and no select drives more than one 32-bit and-or.
  always_comb begin
    rs1 = {32{rs1_select[0]}} & rs1_register;
    rs2 = {32{rs2_select[0]}} & rs2_register;
    operand_a = ({32{a_select[0]}} & rs1_register) | ({32{a_select[6]}} & instruction.pc);
    operand_b = ({32{b_select[0]}} & rs2_register) | ({32{b_select[6]}} & instruction.imm);
    sum_a = ({32{sum_a_select[0]}} & rs1_register) | ({32{sum_a_select[6]}} & instruction.pc);
    sum_b = ({32{sum_b_select[0]}} & rs2_register) | ({32{sum_b_select[6]}} & instruction.imm);
    for (int stage = 0; stage < 5; stage++) begin
      rs1 = rs1 | ({32{rs1_select[stage+1]}} & bypass_value[stage]);
      rs2 = rs2 | ({32{rs2_select[stage+1]}} & bypass_value[stage]);
      operand_a = operand_a | ({32{a_select[stage+1]}} & bypass_value[stage]);
      operand_b = operand_b | ({32{b_select[stage+1]}} & bypass_value[stage]);
      sum_a = sum_a | ({32{sum_a_select[stage+1]}} & bypass_value[stage]);
      sum_b = sum_b | ({32{sum_b_select[stage+1]}} & bypass_value[stage]);
    end
  end

  alu u_alu (
    .op     (instruction.alu_op),
    .a      (operand_a),
    .b      (operand_b),
    .sum_a  (sum_a),
    .sum_b  (sum_b),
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

  // halt causes known in X, the range check follows in M1 to keep it off the adder path
  assign memory = instruction.is_load || instruction.is_store;
  assign bad_target = taken && target[1];
  assign memory_misaligned = memory && misaligned(instruction.funct3[1:0], address[1:0]);

  always_comb begin
    if (instruction.cause != CAUSE_NONE) begin
      cause = instruction.cause;
    end else if (bad_target) begin
      cause = CAUSE_FETCH_MISALIGNED;
    end else if (memory_misaligned && instruction.is_store) begin
      cause = CAUSE_STORE_MISALIGNED;
    end else if (memory_misaligned) begin
      cause = CAUSE_LOAD_MISALIGNED;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  assign live = x_valid && !kill && !squash;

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
    next_stage.access_ok = memory && !memory_misaligned && instruction.cause == CAUSE_NONE;
    next_stage.cause = cause;
  end

  assign next_word_address = address[WORD_ADDR_BITS+1:2];
  assign next_high_address = address[31:20];
  assign next_store_data = store_lanes(instruction.funct3[1:0], address[1:0], rs2);
  assign next_lookup = live && instruction.is_load && next_stage.access_ok;

  // operands kept for the repeat
  assign next_rs1 = rs1;
  assign next_rs2 = rs2;
  assign next_offset = instruction.imm[11:0];

  // registered redirect, where a flush from an older instruction wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
      redirect_pc <= 32'd0;
      squash <= 1'b0;
      halting <= 1'b0;
    end else begin
      if (flush) begin
        redirect_valid <= 1'b1;
        redirect_pc <= flush_pc;
      end else begin
        redirect_valid <= live && taken && !target[1] && instruction.cause == CAUSE_NONE;
        redirect_pc <= target;
      end
      squash <= live && (taken || instruction.cause != CAUSE_NONE);

      // a bad access does not stop issue, since nothing behind it can commit before it halts
      halting <= live && (instruction.cause != CAUSE_NONE || bad_target);
    end
  end

endmodule
