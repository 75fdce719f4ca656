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
  logic [5:0]  compare_a_select;
  logic [5:0]  compare_b_select;
  logic [5:0]  address_select;
  logic [6:0]  target_select;
  logic [6:0]  issued_target_select;
  logic [7:0]  result_select;
  logic [7:0]  issued_result_select;
  logic        subtract;
  logic        signed_compare;
  logic        shift_left;
  logic        shift_arithmetic;
  logic [6:0]  a_select;
  logic [6:0]  b_select;
  logic [6:0]  sum_a_select;
  logic [6:0]  sum_b_select;
  logic [5:0]  less_a_select;
  logic [6:0]  less_b_select;
  logic [6:0]  issued_a_select;
  logic [6:0]  issued_b_select;
  logic        issued_sum;
  logic        issued_less;
  logic        issued_logic;
  logic        rs1_from_register;
  logic        rs2_from_register;
  logic        a_from_rs1;
  logic        b_from_rs2;
  logic [31:0] rs1;
  logic [31:0] rs2;
  logic [31:0] compare_a;
  logic [31:0] compare_b;
  logic [31:0] address_base;
  logic [31:0] target_base;
  logic [31:0] target_sum;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] sum_a;
  logic [31:0] sum_b;
  logic [31:0] less_a;
  logic [31:0] less_b;
  logic [31:0] alu_result;
  logic [31:0] address;
  logic [31:0] target;
  logic [31:0] link;
  logic        taken;
  logic        branch_taken;
  logic        memory;
  logic        jump;
  logic        jump_misaligned;
  logic        bad_target;
  halt_cause_t access_cause;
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

  // the adder and the compare have operands of their own, which cuts the load behind each operand and-or
  assign issued_sum = issued.alu_op == ALU_ADD || issued.alu_op == ALU_SUB;
  assign issued_less = issued.alu_op == ALU_SLT || issued.alu_op == ALU_SLTU;
  assign issued_logic = !issued_sum && !issued_less;

  // the jalr target takes rs1 through its own select, every other target the pc
  assign issued_target_select = {!issued.is_jalr, {6{issued.is_jalr}} & {issued_rs1_bypass, rs1_from_register}};

  // result selects, with the link of a jump as one more term of the and-or
  always_comb begin
    issued_result_select = 8'd0;
    if (issued.is_jal || issued.is_jalr) begin
      issued_result_select[7] = 1'b1;
    end else begin
      case (issued.alu_op)
        ALU_ADD,
        ALU_SUB: issued_result_select[0] = 1'b1;
        ALU_SLL: issued_result_select[1] = 1'b1;
        ALU_SRL,
        ALU_SRA: issued_result_select[2] = 1'b1;
        ALU_SLT,
        ALU_SLTU: issued_result_select[3] = 1'b1;
        ALU_XOR: issued_result_select[4] = 1'b1;
        ALU_OR: issued_result_select[5] = 1'b1;
        default: issued_result_select[6] = 1'b1;
      endcase
    end
  end

  // X register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      instruction <= '0;
      link <= 32'd0;
      rs1_register <= 32'd0;
      rs2_register <= 32'd0;
      rs1_select <= 6'd0;
      rs2_select <= 6'd0;
      compare_a_select <= 6'd0;
      compare_b_select <= 6'd0;
      address_select <= 6'd0;
      target_select <= 7'd0;
      result_select <= 8'd0;
      subtract <= 1'b0;
      signed_compare <= 1'b0;
      shift_left <= 1'b0;
      shift_arithmetic <= 1'b0;
      a_select <= 7'd0;
      b_select <= 7'd0;
      sum_a_select <= 7'd0;
      sum_b_select <= 7'd0;
      less_a_select <= 6'd0;
      less_b_select <= 7'd0;
    end else begin
      x_valid <= issue;
      instruction <= issued;

      // the link is added a cycle early, because synthesis maps the incrementer to a carry chain
      link <= issued.pc + 32'd4;

      rs1_register <= issued_rs1;
      rs2_register <= issued_rs2;
      rs1_select <= {issued_rs1_bypass, rs1_from_register};
      rs2_select <= {issued_rs2_bypass, rs2_from_register};
      compare_a_select <= {issued_rs1_bypass, rs1_from_register};
      compare_b_select <= {issued_rs2_bypass, rs2_from_register};
      address_select <= {issued_rs1_bypass, rs1_from_register};
      target_select <= issued_target_select;
      result_select <= issued_result_select;
      subtract <= issued.alu_op == ALU_SUB;
      signed_compare <= issued.alu_op == ALU_SLT;
      shift_left <= issued.alu_op == ALU_SLL;
      shift_arithmetic <= issued.alu_op == ALU_SRA;
      a_select <= {7{issued_logic}} & issued_a_select;
      b_select <= {7{issued_logic}} & issued_b_select;
      sum_a_select <= {7{issued_sum}} & issued_a_select;
      sum_b_select <= {7{issued_sum}} & issued_b_select;
      less_a_select <= {6{issued_less}} & issued_a_select[5:0];
      less_b_select <= {7{issued_less}} & issued_b_select;
    end
  end

  // Each consumer has its own one-hot select, so that the alu operands need no mux behind the bypass
  // and no select drives more than one 32-bit and-or.
  always_comb begin
    rs1 = {32{rs1_select[0]}} & rs1_register;
    rs2 = {32{rs2_select[0]}} & rs2_register;
    compare_a = {32{compare_a_select[0]}} & rs1_register;
    compare_b = {32{compare_b_select[0]}} & rs2_register;
    address_base = {32{address_select[0]}} & rs1_register;
    target_base = ({32{target_select[0]}} & rs1_register) | ({32{target_select[6]}} & instruction.pc);
    operand_a = ({32{a_select[0]}} & rs1_register) | ({32{a_select[6]}} & instruction.pc);
    operand_b = ({32{b_select[0]}} & rs2_register) | ({32{b_select[6]}} & instruction.imm);
    sum_a = ({32{sum_a_select[0]}} & rs1_register) | ({32{sum_a_select[6]}} & instruction.pc);
    sum_b = ({32{sum_b_select[0]}} & rs2_register) | ({32{sum_b_select[6]}} & instruction.imm);
    less_a = {32{less_a_select[0]}} & rs1_register;
    less_b = ({32{less_b_select[0]}} & rs2_register) | ({32{less_b_select[6]}} & instruction.imm);
    for (int stage = 0; stage < 5; stage++) begin
      rs1 = rs1 | ({32{rs1_select[stage+1]}} & bypass_value[stage]);
      rs2 = rs2 | ({32{rs2_select[stage+1]}} & bypass_value[stage]);
      compare_a = compare_a | ({32{compare_a_select[stage+1]}} & bypass_value[stage]);
      compare_b = compare_b | ({32{compare_b_select[stage+1]}} & bypass_value[stage]);
      address_base = address_base | ({32{address_select[stage+1]}} & bypass_value[stage]);
      target_base = target_base | ({32{target_select[stage+1]}} & bypass_value[stage]);
      operand_a = operand_a | ({32{a_select[stage+1]}} & bypass_value[stage]);
      operand_b = operand_b | ({32{b_select[stage+1]}} & bypass_value[stage]);
      sum_a = sum_a | ({32{sum_a_select[stage+1]}} & bypass_value[stage]);
      sum_b = sum_b | ({32{sum_b_select[stage+1]}} & bypass_value[stage]);
      less_a = less_a | ({32{less_a_select[stage+1]}} & bypass_value[stage]);
      less_b = less_b | ({32{less_b_select[stage+1]}} & bypass_value[stage]);
    end
  end

  alu u_alu (
    .take             (result_select[6:0]),
    .subtract         (subtract),
    .signed_compare   (signed_compare),
    .shift_left       (shift_left),
    .shift_arithmetic (shift_arithmetic),
    .a                (operand_a),
    .b                (operand_b),
    .sum_a            (sum_a),
    .sum_b            (sum_b),
    .less_a           (less_a),
    .less_b           (less_b),
    .result           (alu_result)
  );

  branch_unit u_branch (
    .funct3 (instruction.funct3),
    .a      (compare_a),
    .b      (compare_b),
    .taken  (branch_taken)
  );

  // address and jump target, each from its own operands
  prefix_adder #(.WIDTH(32)) u_address (
    .a        (address_base),
    .b        (instruction.imm),
    .carry_in (1'b0),
    .sum      (address)
  );

  prefix_adder #(.WIDTH(32)) u_target (
    .a        (target_base),
    .b        (instruction.imm),
    .carry_in (1'b0),
    .sum      (target_sum)
  );

  assign target = {target_sum[31:1], target_sum[0] && !instruction.is_jalr};
  assign jump = instruction.is_jal || instruction.is_jalr;
  assign taken = jump || (instruction.is_branch && branch_taken);

  // halt causes known in X, the range cause follows in M1
  assign memory = instruction.is_load || instruction.is_store;
  assign memory_misaligned = memory && misaligned(instruction.funct3[1:0], address[1:0]);

  always_comb begin
    if (instruction.cause != CAUSE_NONE) begin
      access_cause = instruction.cause;
    end else if (memory_misaligned && instruction.is_store) begin
      access_cause = CAUSE_STORE_MISALIGNED;
    end else if (memory_misaligned) begin
      access_cause = CAUSE_LOAD_MISALIGNED;
    end else begin
      access_cause = CAUSE_NONE;
    end
  end

  // A load or store is never a jump, so the target check can be applied last, with the branch compare
  // entering at the final gate.
  assign jump_misaligned = target[1] && instruction.cause == CAUSE_NONE;
  assign bad_target = jump_misaligned && (jump || (instruction.is_branch && branch_taken));
  assign cause = bad_target ? CAUSE_FETCH_MISALIGNED : access_cause;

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
    next_stage.result = ({32{result_select[7]}} & link) | alu_result;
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
