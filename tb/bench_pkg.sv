package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_HALT_CAUSE = 7'h03;
  localparam logic [6:0] REG_HALT_PC = 7'h04;
  localparam logic [6:0] REG_SCRUB_INTERVAL = 7'h05;
  localparam logic [6:0] REG_CYCLES = 7'h08;
  localparam logic [6:0] REG_RETIRED = 7'h09;
  localparam logic [6:0] REG_STORES = 7'h0A;
  localparam logic [6:0] REG_REPLAYS = 7'h0B;
  localparam logic [6:0] REG_CORRECTIONS = 7'h0C;
  localparam logic [6:0] REG_INJECT_CTRL = 7'h10;
  localparam logic [6:0] REG_INJECT_MASK = 7'h11;
  localparam logic [6:0] REG_BIST_RESULT = 7'h18;

  localparam int HOLD_DEPTH = 16;

  localparam logic [31:0] CHIP_ID = 32'h45535655;
  localparam logic [31:0] SCRUB_INTERVAL_RESET = 32'h0000_0100;

  localparam logic [31:0] CONTROL_SOFT_RESET = 32'h1;
  localparam logic [31:0] CONTROL_SAMPLE = 32'h2;

  localparam int STATUS_HALTED = 0;
  localparam int STATUS_ALARM = 1;
  localparam int STATUS_INIT_DONE = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_BIST_ACTIVE = 5;
  localparam int STATUS_INJECT_PENDING = 6;

  localparam logic [31:0] INJECT_REPEAT_ADDRESS = 32'd1;
  localparam logic [31:0] INJECT_REPEAT_DATA = 32'd2;
  localparam logic [31:0] INJECT_ICACHE_DATA = 32'd3;
  localparam logic [31:0] INJECT_ICACHE_TAG = 32'd4;
  localparam logic [31:0] INJECT_DCACHE_DATA = 32'd5;
  localparam logic [31:0] INJECT_DCACHE_TAG = 32'd6;

  // halt causes
  localparam int CAUSE_RUNNING = 0;
  localparam int CAUSE_ECALL = 1;
  localparam int CAUSE_REPEAT_MISMATCH = 10;
  localparam int CAUSE_CACHE_FATAL = 11;
  localparam int CAUSE_MEMORY_FATAL = 12;

  // RV32I encodings for the short programs that the bench writes itself
  localparam int ZERO = 0;
  localparam int T1 = 6;
  localparam int T2 = 7;
  localparam int S0 = 8;
  localparam int A0 = 10;
  localparam int A1 = 11;
  localparam int A2 = 12;
  localparam int S2 = 18;
  localparam int T3 = 28;
  localparam int T5 = 30;

  localparam logic [2:0] WIDTH_BYTE = 3'b000;
  localparam logic [2:0] WIDTH_WORD = 3'b010;
  localparam logic [2:0] WIDTH_HALF_UNSIGNED = 3'b101;
  localparam logic [2:0] BRANCH_EQUAL = 3'b000;
  localparam logic [2:0] BRANCH_NOT_EQUAL = 3'b001;
  localparam logic [31:0] OP_FENCE = 32'h0FF0_000F;
  localparam logic [31:0] OP_ECALL = 32'h0000_0073;

  function automatic logic [31:0] op_lui(input int rd, input logic [19:0] upper);
    return {upper, 5'(rd), 7'b0110111};
  endfunction

  function automatic logic [31:0] op_addi(input int rd, input int rs1, input int immediate);
    return {12'(immediate), 5'(rs1), 3'b000, 5'(rd), 7'b0010011};
  endfunction

  function automatic logic [31:0] op_load(input logic [2:0] width, input int rd, input int rs1, input int offset);
    return {12'(offset), 5'(rs1), width, 5'(rd), 7'b0000011};
  endfunction

  function automatic logic [31:0] op_store(input logic [2:0] width, input int rs2, input int rs1, input int offset);
    logic [11:0] immediate;
    immediate = 12'(offset);
    return {immediate[11:5], 5'(rs2), 5'(rs1), width, immediate[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] op_jal(input int rd, input int offset);
    logic [20:0] immediate;
    immediate = 21'(offset);
    return {immediate[20], immediate[10:1], immediate[11], immediate[19:12], 5'(rd), 7'b1101111};
  endfunction

  function automatic logic [31:0] op_jalr(input int rd, input int rs1, input int offset);
    return {12'(offset), 5'(rs1), 3'b000, 5'(rd), 7'b1100111};
  endfunction

  function automatic logic [31:0] op_add(input int rd, input int rs1, input int rs2);
    return {7'b0, 5'(rs2), 5'(rs1), 3'b000, 5'(rd), 7'b0110011};
  endfunction

  function automatic logic [31:0] op_branch(input logic [2:0] condition, input int rs1, input int rs2, input int offset);
    logic [12:0] immediate;
    immediate = 13'(offset);
    return {immediate[12], immediate[10:5], 5'(rs2), 5'(rs1), condition, immediate[4:1], immediate[11], 7'b1100011};
  endfunction

  // reporting
  // $finish lets the calling process run on to the end of the time step, where it could print more
  // checks and even BENCH PASS, so the run is stopped with $fatal instead
  function automatic void fail(string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $fatal(1, "bench stopped at the first failure");
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // (39,32) extended Hamming code with check bit i at position 2**i and data in the other positions
  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [38:0] code;
    logic [6:0] check;
    int bit_index;
    code = '0;
    bit_index = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[bit_index];
        bit_index++;
      end
    end
    for (int i = 0; i < 6; i++) begin
      check[i] = 1'b0;
      for (int position = 1; position <= 38; position++)
        if ((position & (1 << i)) != 0)
          check[i] ^= code[position];
    end
    check[6] = ^data ^ ^check[5:0];
    return check;
  endfunction

  typedef enum int {
    CODE_CLEAN,
    CODE_CORRECTED,
    CODE_UNCORRECTABLE
  } code_status_t;

  function automatic code_status_t decode(input logic [38:0] word, output logic [31:0] data);
    logic [6:0] recomputed;
    logic [5:0] syndrome;
    logic parity;
    int bit_index;
    data = word[31:0];
    recomputed = check_bits(word[31:0]);
    syndrome = recomputed[5:0] ^ word[37:32];
    parity = ^word;
    if (syndrome == 0 && !parity)
      return CODE_CLEAN;
    if (!parity)
      return CODE_UNCORRECTABLE;
    if (syndrome == 0)
      return CODE_CORRECTED;
    if (syndrome > 38)
      return CODE_UNCORRECTABLE;
    if ((syndrome & (syndrome - 1)) == 0)
      return CODE_CORRECTED;
    bit_index = 0;
    for (int position = 1; position < int'(syndrome); position++)
      if ((position & (position - 1)) != 0)
        bit_index++;
    data[bit_index] = ~data[bit_index];
    return CODE_CORRECTED;
  endfunction

  function automatic logic [38:0] encode(input logic [31:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic logic [38:0] random_word();
    return {7'($urandom), $urandom};
  endfunction

  function automatic logic [38:0] uncorrectable_word();
    logic [38:0] word;
    int first;
    int second;
    word = encode($urandom);
    first = $urandom_range(38, 0);
    do second = $urandom_range(38, 0); while (second == first);
    word[first] = ~word[first];
    word[second] = ~word[second];
    return word;
  endfunction

endpackage
