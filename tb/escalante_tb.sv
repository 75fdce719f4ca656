module escalante_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // pads
  logic clk_core;
  // set before any process starts, so a random start never sees the chip out of reset
  logic rst_n = 1'b0;
  wire clk_test;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire alarm;
  wire mem_clk;
  wire mem_cs_n;
  wire mem_we_n;
  wire [17:0] mem_addr;
  wire [31:0] mem_dq;
  wire [6:0] mem_ecc;
  wire test_mode;
  wire scan_en;
  wire bist_en;
  wire bist_done;
  wire bist_fail;

  logic memory_active = 1'b1;
  logic memory_quiet = 1'b1;

  escalante dut (
    .clk_core (clk_core),
    .clk_test (clk_test),
    .rst_n (rst_n),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .alarm (alarm),
    .mem_clk (mem_clk),
    .mem_cs_n (mem_cs_n),
    .mem_we_n (mem_we_n),
    .mem_addr (mem_addr),
    .mem_dq (mem_dq),
    .mem_ecc (mem_ecc),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .bist_en (bist_en),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  memory_model memory (
    .mem_clk (mem_clk),
    .mem_cs_n (mem_cs_n),
    .mem_we_n (mem_we_n),
    .mem_addr (mem_addr),
    .mem_dq (mem_dq),
    .mem_ecc (mem_ecc),
    .active (memory_active),
    .quiet (memory_quiet)
  );

  spi_host spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  tester test (
    .clk_test (clk_test),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .bist_en (bist_en),
    .mem_clk (mem_clk),
    .mem_dq (mem_dq),
    .mem_ecc (mem_ecc)
  );

  real period_ns;
  string test_name;

  // core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    memory.core_period_ns = period_ns;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // no bus transfer while the bus domain is in reset
  logic bus_reset_check = 1'b0;
  always @(negedge mem_cs_n) begin
    if (bus_reset_check && (!rst_n || dose_monitor_control_pkg::force_por))
      fail("mem_cs_n asserted while rst_n or por_n holds the chip in reset");
  end

  // status pins
  // The board samples alarm, bist_done and bist_fail two clk_core cycles after they are launched,
  // so a new value must hold over the next edge. The pins are sampled at every falling edge, and
  // more than one change between two samples is a glitch. Checks start once the first reset has
  // ended, because a random start may settle in several steps at time 0.
  logic [2:0] status_sampled;
  logic [2:0] status_moved;
  int status_changes [3];
  logic status_armed = 1'b0;
  string status_names [3] = '{"alarm", "bist_done", "bist_fail"};

  always @(alarm) status_changes[0]++;
  always @(bist_done) status_changes[1]++;
  always @(bist_fail) status_changes[2]++;

  always @(negedge clk_core) begin
    logic [2:0] pins;
    pins = {bist_fail, bist_done, alarm};
    if (!status_armed && rst_n) begin
      status_armed = 1'b1;
      status_moved = '0;
    end else if (status_armed) begin
      for (int pin = 0; pin < 3; pin++) begin
        if (status_changes[pin] > 1 || (status_changes[pin] == 1 && pins[pin] === status_sampled[pin]))
          fail($sformatf("%s changed %0d times within one clk_core cycle", status_names[pin], status_changes[pin]));
        if (pins[pin] !== status_sampled[pin] && status_moved[pin])
          fail($sformatf("%s changed on two consecutive clk_core edges, to %b and back to %b",
                         status_names[pin], status_sampled[pin], pins[pin]));
        status_moved[pin] = pins[pin] !== status_sampled[pin];
      end
    end
    status_sampled = pins;
    status_changes = '{0, 0, 0};
  end

  // watchdog
  realtime watchdog_ns;
  initial begin
    watchdog_ns = 2_000_000.0;
    #(1.0);
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // program loading and results
  logic [31:0] expected [8192];

  task automatic release_reset();
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (16) @(negedge clk_core);
    memory_quiet = 1'b0;
  endtask

  task automatic start_program(input string name, input bit random_memory = 1'b0, input int spoiled_word = -1);
    memory_quiet = 1'b1;
    rst_n = 1'b0;
    #(50.0);
    memory.load({"tests/cases/", name, ".hex"}, random_memory);
    if (spoiled_word >= 0)
      memory.spoil(spoiled_word);
    #(50.0);
    release_reset();
    note($sformatf("program %s started", name));
  endtask

  task automatic load_words_in_reset(input logic [31:0] image [$], input int spoiled_word = -1);
    memory_quiet = 1'b1;
    rst_n = 1'b0;
    #(50.0);
    memory.load_words(image);
    if (spoiled_word >= 0)
      memory.spoil(spoiled_word);
    #(50.0);
  endtask

  task automatic start_words(input string name, input logic [31:0] image [$], input int spoiled_word = -1);
    load_words_in_reset(image, spoiled_word);
    release_reset();
    note($sformatf("program %s started", name));
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    spi.read_register(address, value);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    spi.write_register(address, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    read_register(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, seen, value));
  endtask

  task automatic sample_counters();
    write_register(REG_CONTROL, CONTROL_SAMPLE);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic wait_halted(input realtime timeout_ns);
    logic [31:0] status;
    logic [31:0] retired;
    realtime limit_ns;
    limit_ns = $realtime + timeout_ns;
    do begin
      if ($realtime > limit_ns) begin
        $display("last bus transfers (%0d in all, the last at %0.3f ns):", memory.transactions, memory.last_transaction_ns);
        memory.print_transfers(0.0, $realtime);
        sample_counters();
        read_register(REG_RETIRED, retired);
        fail($sformatf("program did not halt within %0.0f ns (STATUS 0x%08h, RETIRED %0d)", timeout_ns, status, retired));
      end
      read_status(status);
    end while (!status[STATUS_HALTED]);
  endtask

  // the status read that first shows the halt
  task automatic wait_halted_status(input string what, output logic [31:0] status);
    realtime limit_ns;
    limit_ns = $realtime + 200_000.0;
    do begin
      if ($realtime > limit_ns)
        fail($sformatf("%s: program did not halt (STATUS 0x%08h)", what, status));
      read_status(status);
    end while (!status[STATUS_HALTED]);
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    realtime limit_ns;
    limit_ns = $realtime + 20_000.0;
    do begin
      if ($realtime > limit_ns)
        fail("STATUS.INIT_DONE not set within 20 us of reset");
      read_status(status);
    end while (!status[STATUS_INIT_DONE]);
  endtask

  // an injection is applied when INJECT_CTRL has returned to 0
  task automatic wait_injected(input realtime timeout_ns, input string what);
    logic [31:0] control;
    realtime limit_ns;
    limit_ns = $realtime + timeout_ns;
    do begin
      if ($realtime > limit_ns)
        fail($sformatf("injection %s not applied within %0.0f ns", what, timeout_ns));
      read_register(REG_INJECT_CTRL, control);
    end while (control != 0);
  endtask

  task automatic inject(input logic [31:0] target, input logic [31:0] mask);
    write_register(REG_INJECT_MASK, mask);
    write_register(REG_INJECT_CTRL, target);
  endtask

  // halt cause, halt PC, counters, alarm and signature against NAME.expect
  localparam int CHECK_PC = 1;
  localparam int CHECK_COUNTS = 2;
  localparam int CHECK_SIGNATURE = 4;
  localparam int CHECK_ALL = 7;

  task automatic check_program(input string name, input int checks = CHECK_ALL);
    logic [31:0] status;
    int cause;
    int count;
    int base;
    for (int i = 0; i < 8192; i++)
      expected[i] = '0;
    $readmemh({"tests/cases/", name, ".expect"}, expected);
    cause = int'(expected[0]);

    read_status(status);
    if (!status[STATUS_HALTED])
      fail($sformatf("%s: STATUS.HALTED is 0", name));
    if (status[STATUS_ALARM] !== (cause >= 10))
      fail($sformatf("%s: STATUS.ALARM is %b for cause %0d", name, status[STATUS_ALARM], cause));
    if (alarm !== (cause >= 10))
      fail($sformatf("%s: alarm pin is %b for cause %0d", name, alarm, cause));
    expect_register(REG_HALT_CAUSE, expected[0], {name, " halt cause"});
    if ((checks & CHECK_PC) != 0)
      expect_register(REG_HALT_PC, expected[1], {name, " halt PC"});

    if ((checks & CHECK_COUNTS) != 0) begin
      sample_counters();
      if (expected[2] != 32'hFFFF_FFFF)
        expect_register(REG_RETIRED, expected[2], {name, " RETIRED"});
      if (expected[3] != 32'hFFFF_FFFF)
        expect_register(REG_STORES, expected[3], {name, " STORES"});
    end

    if ((checks & CHECK_SIGNATURE) != 0) begin
      count = int'(expected[4]);
      base = int'(expected[5]);
      for (int i = 0; i < count; i++) begin
        logic [31:0] corrected;
        if (decode(memory.peek_code(base + i), corrected) != CODE_CLEAN)
          fail($sformatf("%s: signature word 0x%05h has invalid check bits", name, base + i));
        if (memory.peek(base + i) !== expected[6 + i])
          fail($sformatf("%s: signature word %0d (0x%05h) is 0x%08h, expected 0x%08h",
                         name, i, base + i, memory.peek(base + i), expected[6 + i]));
      end
    end
    note($sformatf("program %s checked: cause %0d, %0d signature words", name, cause, int'(expected[4])));
  endtask

  task automatic run_program(input string name, input realtime timeout_ns, input bit random_memory = 1'b0);
    start_program(name, random_memory);
    wait_halted(timeout_ns);
    check_program(name);
  endtask

  function automatic bit program_exists(input string name);
    int handle;
    handle = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic wait_read(input int word, input realtime timeout_ns, input string what);
    realtime limit_ns;
    limit_ns = $realtime + timeout_ns;
    while (memory.read_time(word) < 0.0) begin
      if ($realtime > limit_ns)
        fail($sformatf("%s: no bus read of word 0x%05h within %0.0f ns", what, word, timeout_ns));
      #(20.0);
    end
  endtask

  // programs that inject into a cache fetch all their lines first, and go quiet before the injection
  task automatic wait_bus_idle(input realtime idle_ns);
    realtime limit_ns;
    limit_ns = $realtime + 200_000.0;
    while ($realtime - memory.last_transaction_ns < idle_ns) begin
      if ($realtime > limit_ns)
        fail($sformatf("bus never idle for %0.0f ns", idle_ns));
      #(10.0);
    end
  endtask

  // wait for a bus transfer, then for a random part of a bus cycle, so a reset cuts into it
  task automatic wait_mid_transfer(input realtime timeout_ns);
    realtime limit_ns;
    limit_ns = $realtime + timeout_ns;
    while (mem_cs_n !== 1'b0) begin
      if ($realtime > limit_ns)
        fail("no bus traffic to reset into");
      #(1.0);
    end
    #(real'($urandom_range(27, 1)));
  endtask

  // cycles per verified store from the counters, inside each marked stream
  task automatic measure_stream(input string stream, input int start_marker, input int end_marker, output real interval);
    logic [31:0] cycles_first;
    logic [31:0] stores_first;
    logic [31:0] cycles_second;
    logic [31:0] stores_second;
    realtime first_sample_ns;
    realtime second_sample_ns;
    int transactions_first;
    int transactions_second;

    wait_read(start_marker, 2_000_000.0, {stream, " stream start marker"});
    #(800.0);
    spi.begin_write(REG_CONTROL, CONTROL_SAMPLE);
    transactions_first = memory.transactions;
    first_sample_ns = $realtime;
    spi.finish_write();
    read_register(REG_CYCLES, cycles_first);
    read_register(REG_STORES, stores_first);
    spi.begin_write(REG_CONTROL, CONTROL_SAMPLE);
    transactions_second = memory.transactions;
    second_sample_ns = $realtime;
    spi.finish_write();
    read_register(REG_CYCLES, cycles_second);
    read_register(REG_STORES, stores_second);

    wait_read(end_marker, 200_000.0, {stream, " stream end marker"});
    if (memory.read_time(end_marker) < second_sample_ns + 20.0 * period_ns)
      fail($sformatf("%s stream ended before the second SAMPLE took effect", stream));
    if (stores_second - stores_first < 100)
      fail($sformatf("%s stream: only %0d verified stores between the samples", stream, stores_second - stores_first));
    if (transactions_second != transactions_first) begin
      $display("%s stream: start marker read at %0.3f ns, samples at %0.3f and %0.3f ns", stream,
               memory.read_time(start_marker), first_sample_ns, second_sample_ns);
      memory.print_transfers(first_sample_ns, second_sample_ns);
      fail($sformatf("R13: %0d bus transfers inside the measured %s stream, which should stay in the data cache",
                     transactions_second - transactions_first, stream));
    end
    interval = real'(cycles_second - cycles_first) / real'(stores_second - stores_first);
    $display("%s stream: %0d cycles for %0d verified stores, %0.3f cycles per store",
             stream, cycles_second - cycles_first, stores_second - stores_first, interval);
  endtask

  task automatic run_workload();
    real word_interval;
    real half_interval;
    real byte_interval;
    real worst;
    watchdog_ns = 3_000_000.0;
    start_program("workload");
    write_register(REG_SCRUB_INTERVAL, 32'h1);
    measure_stream("word", 32'h138C, 32'h139C, word_interval);
    measure_stream("halfword", 32'h13AC, 32'h13BC, half_interval);
    measure_stream("byte", 32'h13CC, 32'h13DC, byte_interval);
    wait_halted(1_000_000.0);
    check_program("workload");

    worst = word_interval;
    if (half_interval > worst)
      worst = half_interval;
    if (byte_interval > worst)
      worst = byte_interval;
    $display("FIGURE store_interval %0.3f", worst);
    if (half_interval > 1.05 * word_interval || byte_interval > 1.05 * word_interval)
      fail($sformatf("R5: partial-word streams drain slower than word streams (%0.3f, %0.3f against %0.3f)",
                     half_interval, byte_interval, word_interval));
    $display("R5 passed: halfword and byte streams commit as fast as word streams");
    $display("R13 passed: no bus transfer inside the measured streams");
  endtask

  // memory bus
  task automatic run_bus();
    watchdog_ns = 3_000_000.0;
    bus_reset_check = 1'b1;
    run_program("bus", 2_000_000.0, 1'b1);
    if (memory.read_to_write == 0)
      fail("R1: the bus program gave no write after a read");
    $display("R1 passed: %0d reads and %0d writes, %0d writes after reads (%0d at the minimum gap), never two drivers on mem_dq/mem_ecc",
             memory.reads, memory.writes, memory.read_to_write, memory.tight_turnarounds);
    $display("review case 4 passed: read data held past the capturing edge, no write in the following bus cycle");
    $display("review case 1 passed: never-written memory with random check bits, full-word stores, no halt");
    if (program_exists("poison")) begin
      run_program("poison", 500_000.0, 1'b1);
      $display("review case 1 passed: a load of a never-written uncorrectable word halts with cause 12");
      poisoned_instruction();
    end
    if (program_exists("poison_store"))
      poisoned_partial_store();
  endtask

  // The sixth word of the poison program is an ALU instruction after five straight-line ones, so
  // spoiling it in memory makes a poisoned instruction word that commits.
  task automatic poisoned_instruction();
    start_program("poison", 1'b1, 5);
    wait_halted(500_000.0);
    expect_alarm_halt(CAUSE_MEMORY_FATAL, "poisoned instruction word");
    expect_register(REG_HALT_PC, 32'h0000_0014, "halt PC of a poisoned instruction word");
    expect_counter(REG_RETIRED, 32'd5, "RETIRED before a poisoned instruction word");
    $display("poisoned instruction word passed: cause 12 with the alarm at its own PC, nothing after it retired");
  endtask

  // Word 0 of the line at 0x400 is spoiled in memory, and a word store to word 1 makes the line
  // dirty before the byte store to word 0 drains, so a dirty line must not turn cause 12 into 11.
  task automatic poisoned_partial_store();
    start_program("poison_store", 1'b0, 32'h100);
    wait_halted(500_000.0);
    expect_alarm_halt(CAUSE_MEMORY_FATAL, "byte store drained into a poisoned word of a dirty line");
    $display("poisoned partial store passed: cause 12 with the alarm, not a cache error");
  endtask

  // halt causes
  task automatic run_halts();
    string names [$];
    watchdog_ns = 2_000_000.0;
    names = '{"halt_ecall", "halt_ebreak", "halt_illegal", "halt_fetch_misaligned", "halt_branch_misaligned",
              "halt_load_misaligned", "halt_store_misaligned", "halt_fetch_range", "halt_load_range",
              "halt_store_range", "fence"};
    foreach (names[i])
      run_program(names[i], 200_000.0);
    $display("halt causes 1 to 9, halt PC and FENCE with held stores passed");
  endtask

  task automatic run_isa();
    watchdog_ns = 2_000_000.0;
    run_program("isa", 1_500_000.0);
    run_program("carry", 500_000.0);
    $display("address sums with long carries passed");
  endtask

  // loads against held stores
  function automatic real marked_cycles(input int start_marker, input int end_marker, input string block);
    if (memory.read_time(start_marker) < 0.0 || memory.read_time(end_marker) < 0.0)
      fail($sformatf("%s block: marker line not fetched", block));
    return (memory.read_time(end_marker) - memory.read_time(start_marker)) / period_ns;
  endfunction

  // A load that takes its bytes from one held store has the latency of a cached load, so each
  // forwarding block may exceed its control block only by marker jitter and a small allowance.
  task automatic compare_blocks(input string pair, input int forward_start, input int control_start,
                                input string finding);
    real forward_cycles;
    real control_cycles;
    real limit;
    forward_cycles = marked_cycles(forward_start, forward_start + 16, {pair, " forwarding"});
    control_cycles = marked_cycles(control_start, control_start + 16, {pair, " control"});
    limit = control_cycles + 16.0 + 128.0 / 8.0;
    $display("%s: forwarding block %0.1f cycles, control block %0.1f cycles", pair, forward_cycles, control_cycles);
    if (forward_cycles > limit)
      fail($sformatf("%s: %s forwarding block takes %0.1f cycles against %0.1f for its control", finding, pair,
                     forward_cycles, control_cycles));
  endtask

  task automatic run_forward();
    watchdog_ns = 3_000_000.0;
    run_program("forward", 1_500_000.0);
    $display("review case 2 passed: byte stores alternating between two words keep every byte");
    run_program("forward_timing", 1_500_000.0);
    compare_blocks("sw;lw", 32'h1F0C, 32'h1F2C, "R2");
    compare_blocks("sb;lbu of another byte", 32'h1F4C, 32'h1F6C, "R4");
    compare_blocks("sw;sw;lw", 32'h1F8C, 32'h1FAC, "R2");
    $display("R2 passed: loads take unverified held stores without waiting for their repeat");
    $display("R4 passed: a byte store and a load of another byte of its word do not wait for a drain");
    if (program_exists("drain_mix")) begin
      run_program("drain_mix", 500_000.0);
      $display("drains against loads passed: stores of every width keep their bytes while loads hold the macros");
    end
    if (program_exists("model_cases"))
      run_model_cases();
    hold_buffer_full();
    retry_waits_for_drains();
  endtask

  // A load whose two bytes come from two held stores sits behind eight stores that miss. Its retry
  // must wait until all of them have drained, so the line that a jump on its value leads to is read
  // only after the last of their lines. Taking the bytes once the older writer has drained would
  // fetch that line among them. The block runs twice so that its code hits the second time, and
  // the jump then leads to a line of its own.
  localparam int WAIT_LOOP_PC = 32'h20;
  localparam int WAIT_STORES_BEHIND = 8;
  localparam int WAIT_SECOND_BASE = 32'h40000;
  localparam int WAIT_TARGET = 32'h4200;
  localparam int WAIT_SECOND_TARGET = WAIT_TARGET + 32'h100;

  task automatic retry_waits_for_drains();
    logic [31:0] image [$];
    int back_pc;
    int last_store_word;
    image = '{op_lui(A0, 20'h8), op_addi(A0, A0, 32'h400), op_lui(A1, 20'h30), op_lui(A2, WAIT_SECOND_BASE >> 12),
              op_addi(T2, ZERO, WAIT_TARGET >> 8), op_addi(S0, ZERO, 2), op_addi(S2, ZERO, 0), op_load(WIDTH_WORD, T3, A0, 0)};
    image.push_back(op_store(WIDTH_WORD, ZERO, A1, 0));
    image.push_back(op_store(WIDTH_WORD, ZERO, A1, 8));
    image.push_back(op_store(WIDTH_BYTE, ZERO, A0, 0));
    image.push_back(op_store(WIDTH_BYTE, T2, A0, 1));
    for (int line = 0; line < WAIT_STORES_BEHIND; line++)
      image.push_back(op_store(WIDTH_WORD, ZERO, A1, 16 + 8 * line));
    image.push_back(op_load(WIDTH_HALF_UNSIGNED, T1, A0, 0));
    image.push_back(op_add(T5, T1, S2));
    image.push_back(op_jalr(ZERO, T5, 0));
    back_pc = 4 * image.size();
    image.push_back(OP_FENCE);
    image.push_back(op_addi(S0, S0, -1));
    image.push_back(op_addi(A1, A2, 0));
    image.push_back(op_addi(S2, ZERO, WAIT_SECOND_TARGET - WAIT_TARGET));
    image.push_back(op_branch(BRANCH_NOT_EQUAL, S0, ZERO, WAIT_LOOP_PC - 4 * image.size()));
    image.push_back(OP_ECALL);
    load_words_in_reset(image);
    memory.poke(WAIT_TARGET >> 2, op_jal(ZERO, back_pc - WAIT_TARGET));
    memory.poke(WAIT_SECOND_TARGET >> 2, op_jal(ZERO, back_pc - WAIT_SECOND_TARGET));
    release_reset();
    note("program retry_wait started");
    wait_halted(200_000.0);
    expect_register(REG_HALT_CAUSE, CAUSE_ECALL, "halt cause of the retried load block");
    expect_register(REG_HALT_PC, 4 * (image.size() - 1), "halt PC of the retried load block");

    last_store_word = (WAIT_SECOND_BASE + 16 + 8 * (WAIT_STORES_BEHIND - 1)) >> 2;
    if (memory.read_time(last_store_word) < 0.0 || memory.read_time(WAIT_SECOND_TARGET >> 2) < 0.0)
      fail("retried load: the last store line or the jump target was never read");
    if (memory.read_time(WAIT_SECOND_TARGET >> 2) <= memory.read_time(last_store_word))
      fail($sformatf("retried load went on %0.1f ns before the last older store's line was read",
                     memory.read_time(last_store_word) - memory.read_time(WAIT_SECOND_TARGET >> 2)));
    $display("retried load passed: a load with two writers is issued again only when the hold buffer is empty");
  endtask

  // The program runs its store block twice, the second time over fresh lines of which the fifth
  // holds a word that is uncorrectable in memory. Four word stores that miss keep the drain busy,
  // then the byte store into that word drains last and halts, so by then HOLD_DEPTH - 1 stores
  // behind the four have committed and the next one must never issue.
  localparam int FULL_MISSES = 4;
  localparam int FULL_BEHIND = 20;
  localparam int FULL_LOOP_PC = 32'h0C;
  localparam int FULL_SPOILED_WORD = (32'h20000 + 8 * FULL_MISSES) >> 2;

  function automatic void full_program(output logic [31:0] image [$]);
    image = '{op_lui(A0, 20'h10), op_lui(A1, 20'h20), op_addi(S0, ZERO, 2)};
    for (int line = 0; line < FULL_MISSES; line++)
      image.push_back(op_store(WIDTH_WORD, ZERO, A0, 8 * line));
    image.push_back(op_store(WIDTH_BYTE, ZERO, A0, 8 * FULL_MISSES));
    for (int line = 1; line <= FULL_BEHIND; line++)
      image.push_back(op_store(WIDTH_WORD, ZERO, A0, 8 * (FULL_MISSES + line)));
    image.push_back(OP_FENCE);
    image.push_back(op_addi(S0, S0, -1));
    image.push_back(op_addi(A0, A1, 0));
    image.push_back(op_branch(BRANCH_NOT_EQUAL, S0, ZERO, FULL_LOOP_PC - 4 * image.size()));
    image.push_back(OP_ECALL);
  endfunction

  task automatic hold_buffer_full();
    logic [31:0] image [$];
    int block_stores;
    int committed;
    full_program(image);
    start_words("hold_full", image, FULL_SPOILED_WORD);
    wait_halted(200_000.0);
    expect_alarm_halt(CAUSE_MEMORY_FATAL, "byte store drained into a poisoned word behind a full hold buffer");
    block_stores = FULL_MISSES + 1 + FULL_BEHIND;
    committed = FULL_MISSES + HOLD_DEPTH - 1;
    expect_register(REG_HALT_PC, FULL_LOOP_PC + 4 * (committed - 1), "halt PC with a full hold buffer");
    expect_counter(REG_STORES, block_stores + committed, "STORES with a full hold buffer");
    expect_counter(REG_RETIRED, 3 + block_stores + 4 + committed, "RETIRED with a full hold buffer");
    $display("hold buffer full passed: %0d stores held behind a stalled drain, the next one waits in D", HOLD_DEPTH - 1);
  endtask

  // The store data fault is armed once the burst's first line is read, when the hold buffer has filled
  // behind its drain misses, so the rewind meets a full buffer.
  localparam int BURST_FIRST_WORD = 32'h10000;
  localparam int BURST_LAST_WORD = 32'h10000 + 4 * 66;

  task automatic run_model_cases();
    realtime armed_ns;
    start_program("model_cases");
    write_register(REG_INJECT_MASK, 32'h0000_0100);
    wait_read(BURST_FIRST_WORD, 500_000.0, "first line of the store burst");
    write_register(REG_INJECT_CTRL, INJECT_REPEAT_DATA);
    armed_ns = $realtime;
    wait_injected(50_000.0, "store data fault in the burst");
    if (memory.read_time(BURST_LAST_WORD) >= 0.0 && memory.read_time(BURST_LAST_WORD) < armed_ns)
      fail("M2: the store burst ended before the fault was armed");
    wait_halted(1_000_000.0);
    check_program("model_cases");
    expect_counter(REG_REPLAYS, 32'd1, "REPLAYS after a fault in the store burst");
    $display("M1 passed: loads of a word whose store drains in their M1 cycle, gaps 6 to 18, line present and evicted");
    $display("M2 passed: a rewind with a full hold buffer drops only the flushed stores");
  endtask

  // register port
  task automatic run_spi();
    logic [31:0] status;
    logic [31:0] cycles_first;
    logic [31:0] cycles_second;
    logic [31:0] retired_first;
    logic [31:0] retired_second;
    realtime first_sample_ns;
    realtime second_sample_ns;
    real expected_cycles;
    watchdog_ns = 3_000_000.0;
    start_program("traffic_short");

    // reset values
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_HALT_CAUSE, 32'h0, "HALT_CAUSE after reset");
    expect_register(REG_HALT_PC, 32'h0, "HALT_PC after reset");
    expect_register(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET, "SCRUB_INTERVAL after reset");
    expect_register(REG_CYCLES, 32'h0, "CYCLES before the first SAMPLE");
    expect_register(REG_RETIRED, 32'h0, "RETIRED before the first SAMPLE");
    expect_register(REG_STORES, 32'h0, "STORES before the first SAMPLE");
    expect_register(REG_REPLAYS, 32'h0, "REPLAYS before the first SAMPLE");
    expect_register(REG_CORRECTIONS, 32'h0, "CORRECTIONS before the first SAMPLE");
    expect_register(REG_INJECT_CTRL, 32'h0, "INJECT_CTRL after reset");
    expect_register(REG_INJECT_MASK, 32'h0, "INJECT_MASK after reset");
    expect_register(REG_BIST_RESULT, 32'h0, "BIST_RESULT after reset");
    read_status(status);
    if (status[STATUS_HALTED] || status[STATUS_ALARM] || status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL]
        || status[STATUS_BIST_ACTIVE] || status[STATUS_INJECT_PENDING])
      fail($sformatf("STATUS 0x%08h after reset", status));

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    write_register(REG_HALT_CAUSE, 32'h5);
    expect_register(REG_HALT_CAUSE, 32'h0, "HALT_CAUSE after a write");

    // read and write
    write_register(REG_SCRUB_INTERVAL, 32'h0000_1234);
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_1234, "SCRUB_INTERVAL");
    write_register(REG_INJECT_MASK, 32'hA5A5_5A5A);
    expect_register(REG_INJECT_MASK, 32'hA5A5_5A5A, "INJECT_MASK");
    write_register(REG_INJECT_MASK, 32'h0);

    // counters are copied together by SAMPLE and hold until the next one
    spi.begin_write(REG_CONTROL, CONTROL_SAMPLE);
    first_sample_ns = $realtime;
    spi.finish_write();
    read_register(REG_CYCLES, cycles_first);
    read_register(REG_RETIRED, retired_first);
    expect_register(REG_CYCLES, cycles_first, "CYCLES without a new SAMPLE");
    spi.begin_write(REG_CONTROL, CONTROL_SAMPLE);
    second_sample_ns = $realtime;
    spi.finish_write();
    read_register(REG_CYCLES, cycles_second);
    read_register(REG_RETIRED, retired_second);
    expected_cycles = (second_sample_ns - first_sample_ns) / period_ns;
    if (real'(cycles_second - cycles_first) < expected_cycles - 3.0
        || real'(cycles_second - cycles_first) > expected_cycles + 3.0)
      fail($sformatf("CYCLES advanced by %0d between samples %0.1f core periods apart",
                     cycles_second - cycles_first, expected_cycles));
    if (retired_second <= retired_first)
      fail("RETIRED did not advance while the program runs");

    // spi_cs_n rising 10 ns after the last edge of a write (review case 3)
    spi.write_register_early_cs(REG_SCRUB_INTERVAL, 32'h0000_0077, 10.0);
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_0077, "SCRUB_INTERVAL written with spi_cs_n rising 10 ns after edge 39");
    spi.write_register_early_cs(REG_INJECT_MASK, 32'h0F0F_0000, 10.0);
    expect_register(REG_INJECT_MASK, 32'h0F0F_0000, "INJECT_MASK written with spi_cs_n rising 10 ns after edge 39");
    spi.write_register_early_cs(REG_INJECT_MASK, 32'h00F0_F000, 1.0);
    expect_register(REG_INJECT_MASK, 32'h00F0_F000, "INJECT_MASK written with spi_cs_n rising 1 ns after edge 39");
    write_register(REG_INJECT_MASK, 32'h0);
    $display("review case 3 passed: a write survives spi_cs_n rising 10 ns after its last edge");

    // an incomplete write changes nothing
    spi.abort_frame(1'b1, REG_SCRUB_INTERVAL, 32'h0000_5555, 20);
    spi.abort_frame(1'b1, REG_SCRUB_INTERVAL, 32'h0000_5555, 39);
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_0077, "SCRUB_INTERVAL after incomplete writes");

    // one-shot injection with an empty mask changes no data
    inject(INJECT_DCACHE_DATA, 32'h0);
    wait_injected(200_000.0, "data-cache check bits, empty mask");
    read_status(status);
    if (status[STATUS_INJECT_PENDING])
      fail("STATUS.INJECT_PENDING still set after INJECT_CTRL returned to 0");

    wait_halted(2_000_000.0);
    check_program("traffic_short");
    injection_collision();
  endtask

  // A repeat address fault is armed in a halted core, and a soft reset restarts the program, whose
  // first loads and stores are two stores with repeats in consecutive cycles, so the first store
  // takes the fault at a fixed time after the reset. A second write of INJECT_CTRL, with an
  // instruction tag target, is moved by bisection to the earliest time at which the address fault
  // is still applied. One core cycle later that write meets the fault's return to 0, and its value
  // must be kept. The program runs through lines 2 and 3 before the stores and halts in line 2,
  // so no instruction line is filled after them and the tag target stays armed.
  localparam int COLLISION_STORE_BASE = 32'h800;

  function automatic void collision_program(output logic [31:0] image [$]);
    image = {};
    for (int word = 0; word < 16; word++)
      image.push_back(op_addi(ZERO, ZERO, 0));
    image[0] = op_addi(S2, ZERO, 0);
    image[1] = op_jal(ZERO, 32'h20 - 32'h04);
    image[4] = op_store(WIDTH_WORD, ZERO, ZERO, COLLISION_STORE_BASE);
    image[5] = op_store(WIDTH_WORD, ZERO, ZERO, COLLISION_STORE_BASE + 4);
    image[8] = op_branch(BRANCH_EQUAL, S2, ZERO, 32'h10);
    image[9] = OP_ECALL;
    image[12] = op_addi(S2, ZERO, 1);
    image[13] = op_jal(ZERO, 32'h10 - 32'h34);
  endfunction

  // an address fault armed, a soft reset and a second INJECT_CTRL write whose last edge comes
  // delay_ns after the reset frame's. The reset frame starts just after a bus clock edge, so
  // every attempt has the same phase.
  task automatic soft_reset_then_inject(input logic [31:0] second, input realtime delay_ns, input string who);
    realtime start_ns;
    write_register(REG_INJECT_CTRL, INJECT_REPEAT_ADDRESS);
    @(posedge mem_clk);
    #(1.0);
    spi.begin_write(REG_CONTROL, CONTROL_SOFT_RESET);
    spi.finish_write();
    start_ns = spi.last_rise_ns;
    spi.begin_write(REG_INJECT_CTRL, second);
    if ($realtime > start_ns + delay_ns)
      fail($sformatf("%s: second frame too slow for the requested delay", who));
    #(start_ns + delay_ns - $realtime);
    spi.finish_write();
  endtask

  task automatic collision_attempt(input realtime delay_ns, output logic [31:0] replays, output logic [31:0] control);
    soft_reset_then_inject(INJECT_ICACHE_TAG, delay_ns, "injection collision");
    wait_halted(200_000.0);
    sample_counters();
    read_register(REG_REPLAYS, replays);
    read_register(REG_INJECT_CTRL, control);
  endtask

  task automatic injection_collision();
    logic [31:0] image [$];
    logic [31:0] replays;
    logic [31:0] control;
    realtime early_ns;
    realtime late_ns;
    realtime delay_ns;
    collision_program(image);
    start_words("collision", image);
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    write_register(REG_INJECT_MASK, 32'h0000_0040);
    wait_halted(200_000.0);

    early_ns = 1700.0;
    collision_attempt(early_ns, replays, control);
    if (replays != 0)
      fail($sformatf("injection collision: the address fault was applied before a write %0.1f ns after the reset", early_ns));
    late_ns = early_ns + 2000.0;
    collision_attempt(late_ns, replays, control);
    if (replays != 1 || control != INJECT_ICACHE_TAG)
      fail($sformatf("injection collision: a write %0.1f ns after the reset gives REPLAYS %0d and INJECT_CTRL %0d",
                     late_ns, replays, control));
    while (late_ns - early_ns > 0.5) begin
      delay_ns = (early_ns + late_ns) / 2.0;
      collision_attempt(delay_ns, replays, control);
      if (replays == 0)
        early_ns = delay_ns;
      else
        late_ns = delay_ns;
    end
    note($sformatf("injection collision: earliest write after the fault at %0.1f ns, INJECT_CTRL %0d", late_ns, control));

    delay_ns = late_ns + 1.5 * period_ns;
    collision_attempt(delay_ns, replays, control);
    if (replays != 1 || control != INJECT_ICACHE_TAG)
      fail($sformatf("injection collision: a write one cycle after the fault gives REPLAYS %0d and INJECT_CTRL %0d, expected 1 and %0d",
                     replays, control, INJECT_ICACHE_TAG));
    $display("injection collision passed: a write of INJECT_CTRL as the applied fault returns it to 0 stays armed");
  endtask

  // resets, each alone in mid-traffic
  task automatic check_first_frame_after(input string reset_name);
    logic [31:0] value;
    spi.read_register(REG_ID, value);
    if (value !== CHIP_ID)
      fail($sformatf("R6: first SPI frame after %s release reads ID 0x%08h", reset_name, value));
  endtask

  task automatic hold_reset(input string reset_name, input logic held);
    if (reset_name == "rst_n")
      rst_n = !held;
    else
      dose_monitor_control_pkg::force_por = held;
  endtask

  task automatic reset_chip_domain(input string reset_name);
    logic [31:0] value;

    // a frame begun during the reset and still running after it is ignored
    wait_mid_transfer(100_000.0);
    memory_quiet = 1'b1;
    hold_reset(reset_name, 1'b1);
    #(2.0);
    if (mem_cs_n !== 1'b1)
      fail($sformatf("mem_cs_n still asserted 2 ns after %s fell", reset_name));
    fork
      begin
        #(400.0);
        @(negedge clk_core);
        hold_reset(reset_name, 1'b0);
        repeat (16) @(negedge clk_core);
        memory_quiet = 1'b0;
      end
      begin
        #(20.0);
        spi.write_register(REG_SCRUB_INTERVAL, 32'h0000_1111);
      end
    join
    expect_register(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET, {"R6: SCRUB_INTERVAL after a frame begun in ", reset_name});

    // a read in reset returns 0, and a write whose spi_cs_n fell in reset is ignored
    memory_quiet = 1'b1;
    hold_reset(reset_name, 1'b1);
    #(100.0);
    spi.read_register(REG_ID, value);
    if (value !== 32'h0)
      fail($sformatf("ID read during %s returns 0x%08h", reset_name, value));
    fork
      spi.write_register(REG_SCRUB_INTERVAL, 32'h0000_2222);
      begin
        #(10.0);
        hold_reset(reset_name, 1'b0);
        repeat (16) @(negedge clk_core);
        memory_quiet = 1'b0;
      end
    join
    expect_register(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET, {"R6: SCRUB_INTERVAL after a frame whose spi_cs_n fell in ", reset_name});

    // Another program is loaded while the reset is held, so a cache line that survives the reset
    // shows as wrong code or data. The first frame starts as soon as the register block leaves reset.
    memory_quiet = 1'b1;
    hold_reset(reset_name, 1'b1);
    #(50.0);
    memory.load("tests/cases/isa.hex", 1'b0);
    #(50.0);
    @(negedge clk_core);
    fork
      begin
        hold_reset(reset_name, 1'b0);
        repeat (16) @(negedge clk_core);
        memory_quiet = 1'b0;
      end
      begin
        // the register block leaves reset on the second or third core edge after the pad
        #(3.0 * period_ns + 1.0);
        check_first_frame_after(reset_name);
      end
    join
    wait_read(0, 50_000.0, {"fetch from PC 0 after ", reset_name});
    wait_halted(2_000_000.0);
    check_program("isa");
    $display("%s alone in mid-traffic passed: frames begun in reset ignored, first frame, fetch and program after it correct",
             reset_name);
  endtask

  // swap the image only when the bus has been idle for a few bus cycles
  task automatic load_when_idle(input string name);
    wait_bus_idle(8.0 * 4.0 * period_ns);
    memory.load({"tests/cases/", name, ".hex"}, 1'b0);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    realtime reset_ns;
    realtime sample_ns;
    watchdog_ns = 6_000_000.0;
    bus_reset_check = 1'b1;

    start_program("traffic_short");
    write_register(REG_SCRUB_INTERVAL, 32'h0000_0042);
    #(3000.0);
    reset_chip_domain("rst_n");

    start_program("traffic_short");
    #(3000.0);
    reset_chip_domain("por_n");

    // soft reset restarts the core domain from initialized caches and keeps the register port
    start_program("traffic_short");
    write_register(REG_SCRUB_INTERVAL, 32'h0000_0042);
    #(3000.0);
    spi.begin_write(REG_CONTROL, CONTROL_SOFT_RESET);
    wait_mid_transfer(100_000.0);
    reset_ns = $realtime;
    spi.finish_write();
    load_when_idle("isa");
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_0042, "SCRUB_INTERVAL after a soft reset");
    spi.begin_write(REG_CONTROL, CONTROL_SAMPLE);
    sample_ns = $realtime;
    spi.finish_write();
    read_register(REG_CYCLES, value);
    if (real'(value) > (sample_ns - reset_ns) / period_ns + 4.0 || real'(value) < 0.5 * (sample_ns - reset_ns) / period_ns)
      fail($sformatf("CYCLES is %0d at a SAMPLE %0.0f ns after a soft reset", value, sample_ns - reset_ns));
    wait_read(0, 50_000.0, "fetch from PC 0 after the soft reset");
    wait_halted(2_000_000.0);
    check_program("isa");
    $display("soft reset alone in mid-traffic passed: core restarted from initialized caches, register port kept its contents");

    // an aborted frame changes nothing and the next frame is served from its first edge
    start_program("traffic_short");
    write_register(REG_SCRUB_INTERVAL, 32'h0000_0042);
    spi.abort_frame(1'b1, REG_SCRUB_INTERVAL, 32'h0000_1111, 21);
    check_first_frame_after("spi_cs_n");
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_0042, "SCRUB_INTERVAL after an aborted frame");
    wait_halted(2_000_000.0);
    check_program("traffic_short");
    $display("spi_cs_n alone in mid-frame passed: aborted write dropped, next frame served");
    $display("R6 passed: frames begun in reset ignored, first frame after each reset decoded from edge 0");
    $display("R8 passed: after each reset a different program runs correctly, so no cache line survived it");
  endtask

  // memory BIST
  task automatic run_bist();
    logic [31:0] status;
    int transactions_held;
    realtime limit_ns;
    realtime bist_start_ns;
    watchdog_ns = 6_000_000.0;
    bus_reset_check = 1'b1;

    // full March in mid-traffic, and another program after it
    start_program("traffic_short");
    #(3000.0);
    wait_mid_transfer(100_000.0);
    memory.forget_reads();
    test.bist_en = 1'b1;
    limit_ns = $realtime + 3_000_000.0;
    do begin
      if ($realtime > limit_ns)
        fail("bist_done not set within 3 ms");
      read_status(status);
    end while (!bist_done && !status[STATUS_BIST_ACTIVE]);
    transactions_held = memory.transactions;
    bist_start_ns = $realtime;
    load_when_idle("isa");
    while (!bist_done) begin
      if ($realtime > limit_ns)
        fail("bist_done not set within 3 ms");
      #(100.0);
    end
    note($sformatf("March done %0.0f ns after STATUS.BIST_ACTIVE was read", $realtime - bist_start_ns));
    if (memory.transactions > transactions_held)
      fail("bus transfers while BIST holds the core in reset");
    if (bist_fail !== 1'b0)
      fail("bist_fail set on a fault-free chip");
    expect_register(REG_BIST_RESULT, 32'h0001_0000, "BIST_RESULT after a passing March");
    read_status(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || status[STATUS_BIST_ACTIVE])
      fail($sformatf("STATUS 0x%08h after a passing March", status));
    wait_read(0, 100_000.0, "fetch from PC 0 after BIST");
    wait_halted(2_000_000.0);
    check_program("isa");
    test.bist_en = 1'b0;
    $display("BIST passed on every macro, started in mid-traffic; core restarted after it");

    // bist_en dropped in mid-March
    start_program("traffic_short");
    #(3000.0);
    wait_mid_transfer(100_000.0);
    test.bist_en = 1'b1;
    limit_ns = $realtime + 100_000.0;
    do begin
      if ($realtime > limit_ns)
        fail("STATUS.BIST_ACTIVE not seen after bist_en rose");
      read_status(status);
    end while (!status[STATUS_BIST_ACTIVE]);
    #(1000.0);
    if (bist_done)
      fail("March finished too soon to drop bist_en in mid-March");
    memory.forget_reads();
    test.bist_en = 1'b0;
    wait_read(0, 100_000.0, "fetch from PC 0 after BIST was dropped");
    wait_halted(2_000_000.0);
    check_program("traffic_short");
    $display("R10 passed: bist_en raised in mid-traffic and dropped in mid-March, core resumed cleanly");

    faulty_macros();
    held_store_errors();
  endtask

  // stuck bits in every macro of one kind at a time
  localparam int KIND_CACHE_DATA = 0;
  localparam int KIND_INSTRUCTION_TAG = 1;
  localparam int KIND_DATA_TAG = 2;
  localparam int KIND_HOLD = 3;

  localparam int KIND_DATA_BITS [4] = '{48, 32, 64, 64};
  localparam int KIND_ADDRESS_BITS [4] = '{8, 8, 8, 6};
  localparam logic [10:0] KIND_FLAGS [4] = '{11'h0FF, 11'h100, 11'h200, 11'h400};

  task automatic set_macro_fault(input int kind, input logic [63:0] stuck_mask, input logic [63:0] stuck_value,
                                 input logic [63:0] flip_mask);
    sram_fault_control_pkg::stuck_mask = stuck_mask;
    sram_fault_control_pkg::stuck_value = stuck_value;
    sram_fault_control_pkg::flip_mask = flip_mask;
    sram_fault_control_pkg::address_bits = KIND_ADDRESS_BITS[kind];
    sram_fault_control_pkg::data_bits = KIND_DATA_BITS[kind];
  endtask

  task automatic clear_macro_fault();
    sram_fault_control_pkg::data_bits = 0;
    sram_fault_control_pkg::address_bits = 0;
  endtask

  task automatic wait_bist_done(input bit level, input realtime timeout_ns, input string what);
    realtime limit_ns;
    limit_ns = $realtime + timeout_ns;
    while (bist_done !== level) begin
      if ($realtime > limit_ns)
        fail($sformatf("%s: bist_done not %b within %0.0f ns", what, level, timeout_ns));
      #(5.0);
    end
  endtask

  task automatic expect_bist_status(input bit done, input bit failed, input string what);
    logic [31:0] status;
    if (bist_done !== done || bist_fail !== failed)
      fail($sformatf("%s: bist_done %b and bist_fail %b, expected %b and %b", what, bist_done, bist_fail, done, failed));
    read_status(status);
    if (status[STATUS_BIST_DONE] !== done || status[STATUS_BIST_FAIL] !== failed || status[STATUS_BIST_ACTIVE])
      fail($sformatf("%s: STATUS 0x%08h", what, status));
  endtask

  // The fault is lifted as soon as bist_done rises, before the released core reads a macro.
  task automatic faulty_march(input int kind, input logic [63:0] mask, input logic [63:0] value, input string what);
    set_macro_fault(kind, mask, value, '0);
    test.bist_en = 1'b1;
    wait_bist_done(1'b0, 1000.0, what);
    wait_bist_done(1'b1, 30_000.0, what);
    clear_macro_fault();
    expect_bist_status(1'b1, 1'b1, what);
    expect_register(REG_BIST_RESULT, {15'd0, 1'b1, 5'd0, KIND_FLAGS[kind]}, {"BIST_RESULT, ", what});
    test.bist_en = 1'b0;
    #(100.0);
  endtask

  task automatic faulty_macros();
    faulty_march(KIND_CACHE_DATA, 64'h0100_0000_0001, '0, "cache data macros with bits 40 and 0 stuck at 0");
    faulty_march(KIND_INSTRUCTION_TAG, 64'h8, 64'h8, "instruction tag macro with bit 3 stuck at 1");
    faulty_march(KIND_DATA_TAG, 64'h8000_0000_0000_0000, '0, "data tag macro with bit 63 stuck at 0");
    faulty_march(KIND_HOLD, 64'h2_0000, 64'h2_0000, "hold-buffer macro with bit 17 stuck at 1");
    $display("BIST with stuck bits passed: each macro kind fails the March, sets bist_fail and only its own BIST_RESULT flags");

    // A stuck 1 fails the first r0 element, which ends about 770 cycles into the run, and the pin is
    // dropped in the r1 element that follows.
    set_macro_fault(KIND_INSTRUCTION_TAG, 64'h4000_0000, 64'h4000_0000, '0);
    test.bist_en = 1'b1;
    wait_bist_done(1'b0, 1000.0, "March stopped early");
    #(800.0 * period_ns);
    test.bist_en = 1'b0;
    #(40.0 * period_ns);
    clear_macro_fault();
    expect_bist_status(1'b0, 1'b0, "March stopped early with a failing macro");
    expect_register(REG_BIST_RESULT, {21'd0, KIND_FLAGS[KIND_INSTRUCTION_TAG]}, "BIST_RESULT of a March stopped early");

    // a clean run clears what the last one found
    test.bist_en = 1'b1;
    wait_bist_done(1'b1, 30_000.0, "clean March after faulty ones");
    expect_bist_status(1'b1, 1'b0, "clean March after faulty ones");
    expect_register(REG_BIST_RESULT, 32'h0001_0000, "BIST_RESULT of a clean March after faulty ones");
    test.bist_en = 1'b0;
    $display("BIST stopped early passed: the flags seen so far are kept without done or fail, and the next run clears them");
  endtask

  // Two inverted data bits make every held row uncorrectable, so the first drain must halt.
  task automatic held_store_errors();
    logic [31:0] image [$];
    full_program(image);
    start_words("hold_full", image);
    set_macro_fault(KIND_HOLD, '0, '0, 64'h0000_0210);
    wait_halted(200_000.0);
    clear_macro_fault();
    expect_alarm_halt(CAUSE_CACHE_FATAL, "held store read with a double error");
    $display("held store with a double error passed: cause 11 with the alarm");
  endtask

  // repeat faults, alarm, cache check-bit faults
  task automatic expect_counter(input logic [6:0] address, input logic [31:0] value, input string what);
    sample_counters();
    expect_register(address, value, what);
  endtask

  task automatic expect_alarm_halt(input int cause, input string what);
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_HALTED] || !status[STATUS_ALARM])
      fail($sformatf("%s: STATUS 0x%08h, expected halted with the alarm", what, status));
    if (alarm !== 1'b1)
      fail($sformatf("%s: alarm pin low", what));
    expect_register(REG_HALT_CAUSE, cause, what);
  endtask

  task automatic run_faults();
    logic [31:0] status;
    watchdog_ns = 6_000_000.0;

    // each repeat fault replays, and the program ends as without faults
    start_program("faults");
    inject(INJECT_REPEAT_ADDRESS, 32'h0000_0040);
    wait_injected(200_000.0, "repeat address");
    inject(INJECT_REPEAT_DATA, 32'h0000_0001);
    wait_injected(200_000.0, "repeat store data");
    inject(INJECT_REPEAT_ADDRESS, 32'h0010_0000);
    wait_injected(200_000.0, "repeat address beyond 1 MiB");
    inject(INJECT_REPEAT_ADDRESS, 32'h0000_0002);
    wait_injected(200_000.0, "misaligned repeat address");
    wait_halted(2_000_000.0);
    check_program("faults");
    expect_counter(REG_REPLAYS, 32'd4, "REPLAYS after four repeat faults");
    $display("R7 passed: repeat faults on loads and stores replay, with no commit and no false halt cause");

    // a second fault on the replayed instance raises the alarm
    search_alarm();

    if (program_exists("replays"))
      replay_storm();

    // a double error in a data-cache tag halts whatever the dirty bit reads
    start_program("tagfault");
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);
    inject(INJECT_DCACHE_TAG, 32'h0000_0183);
    wait_halted(500_000.0);
    expect_alarm_halt(CAUSE_CACHE_FATAL, "double error in a data-cache tag");
    $display("R9 passed: a double error in a data-cache tag halts with cause 11 and the alarm");

    // scrubber read-modify-write against a write to the same row
    if (program_exists("race"))
      search_race();
    else
      stress_scrubber();
  endtask

  // More than 512 faults, one per frame, each applied long before the next frame ends, so the
  // replay counter must match the frame count exactly.
  localparam int STORM_FAULTS = 520;

  task automatic replay_storm();
    logic [31:0] status;
    start_program("replays");
    write_register(REG_INJECT_MASK, 32'h0000_0100);
    wait_init_done();
    #(4000.0);
    for (int fault = 0; fault < STORM_FAULTS; fault++)
      write_register(REG_INJECT_CTRL, fault % 2 == 0 ? INJECT_REPEAT_ADDRESS : INJECT_REPEAT_DATA);
    wait_injected(20_000.0, "last fault of the replay storm");
    read_status(status);
    if (status[STATUS_HALTED])
      fail("replay storm: the program halted before the last fault was applied");
    wait_halted(2_000_000.0);
    check_program("replays");
    expect_counter(REG_REPLAYS, STORM_FAULTS, "REPLAYS after the replay storm");
    $display("replay storm passed: %0d repeat faults, as many replays, program result unchanged", STORM_FAULTS);
  endtask

  task automatic stress_scrubber();
    logic [31:0] status;
    start_program("traffic_short");
    write_register(REG_SCRUB_INTERVAL, 32'h1);
    wait_init_done();
    for (int round = 0; round < 12; round++) begin
      read_status(status);
      if (status[STATUS_HALTED])
        break;
      if (round % 2 == 0)
        inject(INJECT_DCACHE_DATA, 32'h1 << (round % 7));
      else
        inject(INJECT_DCACHE_TAG, 32'h1 << (round % 14));
      wait_injected(200_000.0, "data-cache single error");
    end
    wait_halted(2_000_000.0);
    check_program("traffic_short");
    $display("R3 stress passed: no store lost with the scrubber at full rate and single errors injected under drains");
  endtask

  // A single error sits in an instruction-cache row of line X until the fill of line Y, in the
  // same set, overwrites it. The scrubber's start is moved by bisection until its read of that row
  // is the last one that still precedes the fill, which is where a stale write-back would land.
  localparam int RACE_FILL_WORD = 32'h00440;

  task automatic race_attempt(input realtime start_ns, output bit corrected, output realtime used_ns,
                              output realtime fill_ns);
    logic [31:0] value;
    realtime anchor_ns;
    start_program("race");
    @(posedge mem_clk);
    anchor_ns = $realtime;
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);
    inject_into(INJECT_ICACHE_DATA, 32'h0000_0001, 32'h00040, "icache data single error in line X");
    spi.begin_write(REG_SCRUB_INTERVAL, 32'h1);
    if (start_ns >= 0.0) begin
      if ($realtime > anchor_ns + start_ns)
        fail("R3 search: scrubber start requested before the injection was applied");
      #(anchor_ns + start_ns - $realtime);
    end
    used_ns = $realtime - anchor_ns;
    spi.finish_write();
    wait_halted(1_000_000.0);
    for (int i = 0; i < 8192; i++)
      expected[i] = '0;
    $readmemh("tests/cases/race.expect", expected);
    expect_register(REG_HALT_CAUSE, expected[0], "race halt cause");
    for (int i = 0; i < int'(expected[4]); i++)
      if (memory.peek(int'(expected[5]) + i) !== expected[6 + i])
        fail($sformatf("R3: scrubber started %0.1f ns after reset: signature word %0d is 0x%08h, expected 0x%08h",
                       used_ns, i, memory.peek(int'(expected[5]) + i), expected[6 + i]));
    sample_counters();
    read_register(REG_CORRECTIONS, value);
    corrected = value != 0;
    fill_ns = memory.read_time(RACE_FILL_WORD) - anchor_ns;
  endtask

  task automatic search_race();
    realtime low_ns;
    realtime high_ns;
    realtime middle_ns;
    realtime used_ns;
    realtime fill_ns;
    bit corrected;
    int attempts;

    race_attempt(-1.0, corrected, low_ns, fill_ns);
    if (!corrected)
      fail("R3 search: the scrubber started at once does not reach the row before the fill");
    high_ns = fill_ns + 100.0;
    race_attempt(high_ns, corrected, used_ns, fill_ns);
    if (corrected)
      fail("R3 search: the scrubber started after the fill still corrects the row");
    attempts = 2;
    while (high_ns - low_ns > 2.0) begin
      middle_ns = (low_ns + high_ns) / 2.0;
      race_attempt(middle_ns, corrected, used_ns, fill_ns);
      attempts++;
      if (corrected)
        low_ns = middle_ns;
      else
        high_ns = middle_ns;
    end
    $display("R3 passed: no stale write-back in %0d restarts, the last scrubber start that corrects the row is %0.1f ns after reset and the fill is at %0.1f ns",
             attempts, low_ns, fill_ns);
  endtask

  // The window between the first fault and the replayed repeat is a few cycles wide, so the second
  // injection's last SPI edge is placed by bisection over restarts of the same program.
  localparam int OUTCOME_ALARM = 0;
  localparam int OUTCOME_EARLY = 1;
  localparam int OUTCOME_LATE = 2;

  task automatic alarm_attempt(input realtime delay_ns, output int outcome);
    logic [31:0] status;
    logic [31:0] value;
    wait_halted(200_000.0);
    memory.load("tests/cases/alarm.hex", 1'b0);
    soft_reset_then_inject(INJECT_REPEAT_ADDRESS, delay_ns, "alarm search");
    #(1000.0);
    read_status(status);
    if (status[STATUS_HALTED] && status[STATUS_ALARM]) begin
      outcome = OUTCOME_ALARM;
      return;
    end
    wait_halted(200_000.0);
    sample_counters();
    read_register(REG_REPLAYS, value);
    read_register(REG_INJECT_CTRL, status);
    if (value == 0)
      fail("alarm search: the first injection gave no replay");
    outcome = value == 1 && status == 0 ? OUTCOME_EARLY : OUTCOME_LATE;
  endtask

  task automatic search_alarm();
    logic [31:0] status;
    realtime early_ns;
    realtime late_ns;
    realtime delay_ns;
    int outcome;
    start_program("alarm");
    write_register(REG_INJECT_MASK, 32'h0000_0040);

    // an injection armed in a halted core stays pending
    wait_halted(200_000.0);
    write_register(REG_INJECT_CTRL, INJECT_REPEAT_ADDRESS);
    expect_register(REG_INJECT_CTRL, INJECT_REPEAT_ADDRESS, "INJECT_CTRL armed in a halted core");
    read_status(status);
    if (!status[STATUS_INJECT_PENDING])
      fail("STATUS.INJECT_PENDING clear while an injection is armed");
    write_register(REG_INJECT_CTRL, 32'h0);
    early_ns = 1700.0;
    late_ns = early_ns;
    outcome = OUTCOME_EARLY;
    while (outcome == OUTCOME_EARLY) begin
      late_ns += 500.0;
      if (late_ns > 20_000.0)
        fail("alarm search: the second injection never came after the first");
      alarm_attempt(late_ns, outcome);
      if (outcome == OUTCOME_EARLY)
        early_ns = late_ns;
    end
    while (outcome != OUTCOME_ALARM && late_ns - early_ns > 0.5) begin
      delay_ns = (early_ns + late_ns) / 2.0;
      alarm_attempt(delay_ns, outcome);
      if (outcome == OUTCOME_LATE)
        late_ns = delay_ns;
      else if (outcome == OUTCOME_EARLY)
        early_ns = delay_ns;
    end
    if (outcome != OUTCOME_ALARM)
      fail($sformatf("alarm search: no delay puts the second fault on the replayed instance (boundary at %0.1f ns)", early_ns));
    expect_alarm_halt(CAUSE_REPEAT_MISMATCH, "repeat mismatch on the replayed instance");
    expect_register(REG_HALT_PC, 32'h0000_0008, "halt PC after a repeat mismatch on the replayed instance");
    $display("repeat mismatch after a replay passed: cause 10, halt PC of the load and the alarm pin");
  endtask

  // scrubber over both caches

  // each injection must land in the fill of the line that the program reads next
  task automatic inject_into(input logic [31:0] target, input logic [31:0] mask, input int line_word, input string what);
    if (memory.read_time(line_word) >= 0.0)
      fail($sformatf("%s: line at word 0x%05h filled before the injection was armed", what, line_word));
    inject(target, mask);
    wait_injected(200_000.0, what);
    if (memory.read_time(line_word) < 0.0)
      fail($sformatf("%s: applied before the fill of word 0x%05h", what, line_word));
  endtask

  task automatic run_scrub();
    logic [31:0] value;
    realtime limit_ns;
    watchdog_ns = 6_000_000.0;
    start_program("scrub");
    write_register(REG_SCRUB_INTERVAL, 32'h1);
    wait_init_done();
    wait_bus_idle(2000.0);
    inject_into(INJECT_ICACHE_DATA, 32'h0000_0001, 32'h00200, "icache data single error");
    inject_into(INJECT_ICACHE_TAG, 32'h0000_0002, 32'h00240, "icache tag single error");
    inject_into(INJECT_DCACHE_DATA, 32'h0000_0004, 32'h00C80, "dcache data single error");
    inject_into(INJECT_DCACHE_TAG, 32'h0000_0108, 32'h00D02, "dcache tag single error");
    inject_into(INJECT_DCACHE_DATA, 32'h0000_0003, 32'h00D84, "dcache data double error");
    inject_into(INJECT_ICACHE_DATA, 32'h0000_0003, 32'h00280, "icache data double error");
    wait_halted(1_000_000.0);
    check_program("scrub");

    // the scrubber keeps walking after the halt
    limit_ns = $realtime + 300_000.0;
    do begin
      if ($realtime > limit_ns)
        fail($sformatf("scrubber counted %0d corrections for four single errors", value));
      sample_counters();
      read_register(REG_CORRECTIONS, value);
    end while (value < 4);
    if (value > 5)
      fail($sformatf("CORRECTIONS is %0d after four single errors", value));
    $display("scrubber passed: four single errors corrected and counted, double errors in a clean data line and an instruction line refetched");
    if (program_exists("scrub_rate"))
      scrub_rate();
    if (program_exists("miscorrect"))
      miscorrection();
    scrub_under_loads();
    scrub_poisoned_data_row();
  endtask

  // Single errors in four rows of way 0 word 0 are corrected while a loop loads word 0 of another
  // line in every other cycle. The loads use the same macro at another row, so a write-back that
  // waits for a free cycle sees the macro's output change under it. Each row is then clean, and
  // the next pass must count nothing. A fill may take the error into both words, so a store to
  // word 1 replaces that one before the scrubber starts.
  localparam int LOADS_BASE = 32'h6000;
  localparam int LOADS_ROWS = 4;
  localparam int LOADS_ROW_STRIDE = 32'h200;
  localparam int LOADS_DELAY = 400;

  // longer than a pass at full rate with the loads running
  localparam int LOADS_PASS_CYCLES = 24_000;

  task automatic scrub_under_loads();
    logic [31:0] image [$];
    logic [31:0] status;
    logic [31:0] corrections;
    logic [31:0] cycles;
    logic [31:0] first_cycles;
    int loop_pc;
    image = '{op_lui(A0, LOADS_BASE >> 12)};
    for (int row = 0; row < LOADS_ROWS; row++) begin
      image.push_back(op_addi(S0, ZERO, LOADS_DELAY));
      image.push_back(op_addi(S0, S0, -1));
      image.push_back(op_branch(BRANCH_NOT_EQUAL, S0, ZERO, -4));
      image.push_back(op_load(WIDTH_WORD, T1, A0, row * LOADS_ROW_STRIDE));
      image.push_back(op_store(WIDTH_WORD, T1, A0, row * LOADS_ROW_STRIDE + 4));
    end
    image.push_back(op_load(WIDTH_WORD, T2, A0, 8));
    image.push_back(OP_FENCE);
    loop_pc = 4 * image.size();
    for (int load = 0; load < 16; load++)
      image.push_back(op_load(WIDTH_WORD, load % 2 == 0 ? T1 : T2, A0, 8));
    image.push_back(op_branch(BRANCH_EQUAL, ZERO, ZERO, loop_pc - 4 * image.size()));
    start_words("scrub_loads", image);
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    for (int row = 0; row < LOADS_ROWS; row++)
      inject_into(INJECT_DCACHE_DATA, 32'h0000_0001, (LOADS_BASE + row * LOADS_ROW_STRIDE) >> 2,
                  $sformatf("dcache data single error in row %0d", row * LOADS_ROW_STRIDE >> 3));
    write_register(REG_SCRUB_INTERVAL, 32'h1);

    do begin
      sample_counters();
      read_register(REG_CORRECTIONS, corrections);
      read_register(REG_CYCLES, first_cycles);
      if (first_cycles > 4 * LOADS_PASS_CYCLES)
        fail($sformatf("scrub under loads: %0d of %0d single errors corrected", corrections, LOADS_ROWS));
    end while (corrections < LOADS_ROWS);
    do begin
      sample_counters();
      read_register(REG_CORRECTIONS, corrections);
      read_register(REG_CYCLES, cycles);
    end while (cycles - first_cycles < LOADS_PASS_CYCLES && corrections == LOADS_ROWS);
    read_status(status);
    if (status[STATUS_HALTED])
      fail($sformatf("scrub under loads: the load loop halted (STATUS 0x%08h)", status));
    if (corrections != LOADS_ROWS)
      fail($sformatf("scrub under loads: CORRECTIONS is %0d for %0d single errors, %0d cycles after the last was counted",
                     corrections, LOADS_ROWS, cycles - first_cycles));
    $display("scrub under loads passed: write-backs delayed by loads correct their rows, and the next pass counts nothing");
    scrub_poisoned_loop();
  endtask

  // A loop runs in line L and jumps over its word 1, which is uncorrectable in memory and is filled
  // as a poisoned word. The next line, filled before the loop starts, holds another one, so every
  // line read of the loop leaves a poisoned word on the output of data macro 1. The scrubber walks
  // macros 0 and 1 at full rate meanwhile, and must leave both lines valid and count nothing.
  localparam int POISON_LOOP_PC = 32'h400;
  localparam int POISON_EXIT_PC = 32'h500;
  localparam int POISON_LOOPS = 500;

  task automatic scrub_poisoned_loop();
    logic [31:0] image [$];
    image = {};
    for (int word = 0; word <= POISON_EXIT_PC / 4; word++)
      image.push_back(op_addi(ZERO, ZERO, 0));
    image[0] = op_addi(S0, ZERO, POISON_LOOPS);
    image[1] = op_jal(ZERO, POISON_LOOP_PC + 32'h1C - 4);
    image[POISON_LOOP_PC / 4] = op_jal(ZERO, 8);
    image[POISON_LOOP_PC / 4 + 2] = op_addi(S0, S0, -1);
    image[POISON_LOOP_PC / 4 + 3] = op_branch(BRANCH_NOT_EQUAL, S0, ZERO, -12);
    image[POISON_LOOP_PC / 4 + 4] = op_jal(ZERO, POISON_EXIT_PC - POISON_LOOP_PC - 32'h10);
    image[POISON_LOOP_PC / 4 + 7] = op_jal(ZERO, -32'h1C);
    image[POISON_EXIT_PC / 4] = OP_ECALL;
    load_words_in_reset(image, POISON_LOOP_PC / 4 + 1);
    memory.spoil(POISON_LOOP_PC / 4 + 5);
    release_reset();
    note("program scrub_poison started");

    // the walk is held until both lines are in the cache
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    for (int word = POISON_LOOP_PC / 4; word < POISON_LOOP_PC / 4 + 8; word++)
      wait_read(word, 50_000.0, "fill of the loop lines");
    memory.forget_reads();
    write_register(REG_SCRUB_INTERVAL, 32'h1);
    wait_halted(1_000_000.0);
    expect_register(REG_HALT_CAUSE, CAUSE_ECALL, "halt cause of the poisoned loop");
    expect_register(REG_HALT_PC, POISON_EXIT_PC, "halt PC of the poisoned loop");

    for (int word = POISON_LOOP_PC / 4; word < POISON_LOOP_PC / 4 + 8; word++)
      if (memory.read_time(word) >= 0.0)
        fail($sformatf("scrub of a poisoned loop: word 0x%05h read again at %0.3f ns, so the scrubber dropped a valid line",
                       word, memory.read_time(word)));
    expect_counter(REG_CORRECTIONS, 32'd0, "CORRECTIONS after scrubbing clean and poisoned rows");
    $display("scrub of a poisoned loop passed: lines with poisoned words stay valid, and clean rows beside them are left alone");
  endtask

  // Word 0 of data line A is uncorrectable in memory and is filled as a poisoned word, with check
  // bit 0 inverted on its way into the macro, so the row then decodes as a single error at d[3].
  // A poisoned row must still be left alone. Word 0 of line B takes a plain single error, which
  // the scrubber corrects and counts once.
  localparam int POISON_ROW_LINE_A = 32'h3200;
  localparam int POISON_ROW_LINE_B = 32'h3208;

  task automatic scrub_poisoned_data_row();
    logic [31:0] image [$];
    logic [31:0] corrections;
    logic [31:0] cycles;
    logic [31:0] first_cycles;
    image = '{op_lui(A0, POISON_ROW_LINE_A >> 12), op_addi(A0, A0, POISON_ROW_LINE_A & 32'hFFF)};
    push_delay(image, 1000);
    image.push_back(op_load(WIDTH_WORD, T1, A0, 4));
    push_delay(image, 600);
    image.push_back(op_load(WIDTH_WORD, T2, A0, POISON_ROW_LINE_B - POISON_ROW_LINE_A + 4));
    image.push_back(OP_FENCE);
    image.push_back(OP_ECALL);
    while (image.size() < POISON_ROW_LINE_B / 4 + 2)
      image.push_back(32'h0);
    image[POISON_ROW_LINE_A / 4 + 1] = 32'h7A6F_0001;
    image[POISON_ROW_LINE_B / 4] = 32'h7A6F_0002;
    image[POISON_ROW_LINE_B / 4 + 1] = 32'h7A6F_0003;

    start_words("scrub of a poisoned data row", image, POISON_ROW_LINE_A / 4);
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);
    inject_into(INJECT_DCACHE_DATA, 32'h0000_0001, POISON_ROW_LINE_A / 4, "check bit of a poisoned fill word");
    inject_into(INJECT_DCACHE_DATA, 32'h0000_0001, POISON_ROW_LINE_B / 4, "check bit of a clean fill word");
    wait_halted(200_000.0);
    expect_register(REG_HALT_CAUSE, CAUSE_ECALL, "scrub of a poisoned data row: halt cause");

    // one full pass after the single error was counted
    write_register(REG_SCRUB_INTERVAL, 32'h1);
    do begin
      sample_counters();
      read_register(REG_CORRECTIONS, corrections);
      read_register(REG_CYCLES, first_cycles);
      if (first_cycles > 4 * LOADS_PASS_CYCLES)
        fail("scrub of a poisoned data row: the single error in line B was never counted");
    end while (corrections == 0);
    do begin
      sample_counters();
      read_register(REG_CORRECTIONS, corrections);
      read_register(REG_CYCLES, cycles);
    end while (cycles - first_cycles < LOADS_PASS_CYCLES && corrections == 1);
    if (corrections != 1)
      fail($sformatf("scrub of a poisoned data row: CORRECTIONS is %0d, expected 1 for the single error in line B alone",
                     corrections));
    if (memory.read_count(POISON_ROW_LINE_A / 4) != 1)
      fail($sformatf("scrub of a poisoned data row: line A read %0d times from memory, expected once",
                     memory.read_count(POISON_ROW_LINE_A / 4)));
    $display("scrub of a poisoned data row passed: a poisoned word that decodes as a single error is left as stored");
  endtask

  // The walk reads row 4 of instruction data macro 0 as its fifth access, and each access is
  // requested SCRUB_INTERVAL cycles after the last was accepted, so the correction of that row is
  // counted between five and six intervals after the core's release. An interval above 1024 is
  // used because the pacing counter must hold more than ten bits.
  localparam int RATE_INTERVAL = 1100;
  localparam int RATE_ROW_ACCESS = 4;
  localparam int RATE_LINE_WORD = 32'h00010;

  task automatic scrub_rate();
    logic [31:0] corrections;
    logic [31:0] cycles;
    logic [31:0] cycles_before;
    int earliest;
    int latest;
    start_program("scrub_rate");
    write_register(REG_SCRUB_INTERVAL, RATE_INTERVAL);
    write_register(REG_CONTROL, CONTROL_SOFT_RESET);
    memory.forget_reads();
    wait_init_done();
    wait_bus_idle(2000.0);
    inject_into(INJECT_ICACHE_DATA, 32'h0000_0001, RATE_LINE_WORD, "icache data single error in line L");

    earliest = (RATE_ROW_ACCESS + 1) * RATE_INTERVAL;
    latest = earliest + RATE_INTERVAL;
    cycles_before = 0;
    do begin
      sample_counters();
      read_register(REG_CORRECTIONS, corrections);
      read_register(REG_CYCLES, cycles);
      if (corrections == 0)
        cycles_before = cycles;
      if (cycles_before > latest)
        fail($sformatf("scrub rate: row 4 not corrected by cycle %0d with SCRUB_INTERVAL %0d (expected by %0d)",
                       cycles_before, RATE_INTERVAL, latest));
    end while (corrections == 0);
    if (cycles < earliest)
      fail($sformatf("scrub rate: row 4 corrected by cycle %0d with SCRUB_INTERVAL %0d, five intervals are %0d cycles",
                     cycles, RATE_INTERVAL, earliest));
    if (corrections != 1)
      fail($sformatf("scrub rate: %0d corrections for one single error", corrections));
    note($sformatf("row 4 corrected between cycles %0d and %0d", cycles_before, cycles));

    // a correction rewrites the data row alone, so line L still hits
    memory.forget_reads();
    wait_halted(1_000_000.0);
    check_program("scrub_rate");
    if (memory.read_time(RATE_LINE_WORD) >= 0.0)
      fail("line L was fetched again after the scrubber corrected one of its words");
    $display("scrub rate passed: SCRUB_INTERVAL %0d paces the walk, and a corrected instruction line still hits",
             RATE_INTERVAL);
  endtask

  // A check-bit mask whose c[5:0] equal the code position of data bit i, with c[6] set to make the
  // flips odd, reads as a single error at d[i]. Each of the 32 lines takes the mask of its own bit
  // in word 0 (way 0 of an empty set, written first by the fill), so every data bit of the load
  // path's correction is used once, and three more rows cover the other data macros. The
  // scrubber is stopped until the loads are done, and must then write back every one of those
  // rows, and word 1 of a filled line too if the fill wrote both words in one cycle.
  localparam int MISCORRECT_LINES = 32;
  localparam int MISCORRECT_FIRST_WORD = 32'h00100;
  localparam int MISCORRECT_WAY1_WORD = 32'h00300;
  localparam int MISCORRECT_ROWS = MISCORRECT_LINES + 3;

  // signature order: the way 1 fill, way 0 word 1, way 1 word 1
  localparam int MISCORRECT_EXTRA_BITS [3] = '{21, 7, 30};

  function automatic int data_position(input int data_bit);
    int seen;
    seen = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (seen == data_bit)
          return position;
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] miscorrection_mask(input int data_bit);
    logic [5:0] syndrome;
    syndrome = 6'(data_position(data_bit));
    return {25'd0, ~^syndrome, syndrome};
  endfunction

  task automatic miscorrection();
    logic [31:0] seen;
    logic [31:0] value;
    realtime limit_ns;
    start_program("miscorrect");
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);
    for (int line = 0; line < MISCORRECT_LINES; line++)
      inject_into(INJECT_DCACHE_DATA, miscorrection_mask(line), MISCORRECT_FIRST_WORD + 2 * line,
                  $sformatf("check bits read as an error at d[%0d]", line));

    // the other macros: way 0 word 1 by a store, way 1 word 0 by a fill, way 1 word 1 by a store
    inject(INJECT_DCACHE_DATA, miscorrection_mask(7));
    wait_injected(100_000.0, "store to way 0 word 1");
    inject_into(INJECT_DCACHE_DATA, miscorrection_mask(21), MISCORRECT_WAY1_WORD, "fill of way 1");
    inject(INJECT_DCACHE_DATA, miscorrection_mask(30));
    wait_injected(100_000.0, "store to way 1 word 1");
    wait_halted(500_000.0);
    check_program("miscorrect", CHECK_PC | CHECK_COUNTS);
    for (int line = 0; line < MISCORRECT_LINES; line++) begin
      seen = memory.peek(int'(expected[5]) + line);
      if (seen !== (expected[6 + line] ^ (32'h1 << line)))
        fail($sformatf("miscorrection: line %0d loads 0x%08h, expected 0x%08h with d[%0d] inverted",
                       line, seen, expected[6 + line], line));
    end
    for (int extra = 0; extra < 3; extra++) begin
      seen = memory.peek(int'(expected[5]) + MISCORRECT_LINES + extra);
      if (seen !== (expected[6 + MISCORRECT_LINES + extra] ^ (32'h1 << MISCORRECT_EXTRA_BITS[extra])))
        fail($sformatf("miscorrection: word %0d of the other macros loads 0x%08h, expected 0x%08h with d[%0d] inverted",
                       extra, seen, expected[6 + MISCORRECT_LINES + extra], MISCORRECT_EXTRA_BITS[extra]));
    end

    write_register(REG_SCRUB_INTERVAL, 32'h1);
    limit_ns = $realtime + 300_000.0;
    do begin
      if ($realtime > limit_ns)
        fail($sformatf("miscorrection: the scrubber wrote back %0d of %0d data rows", value, MISCORRECT_ROWS));
      #(10_000.0);
      sample_counters();
      read_register(REG_CORRECTIONS, value);
    end while (value < MISCORRECT_ROWS);
    #(150_000.0);
    sample_counters();
    read_register(REG_CORRECTIONS, value);
    if (value > MISCORRECT_ROWS + MISCORRECT_LINES + 1)
      fail($sformatf("miscorrection: %0d scrub corrections for at most %0d rows", value, MISCORRECT_ROWS + MISCORRECT_LINES + 1));
    $display("decode of check-bit errors passed: each data bit taken as a single error, as the code table gives, and the rows written back by the scrubber (%0d)",
             value);
  endtask

  // Data cache errors met by drains and load misses. The scrubber is stopped, so every check-bit
  // fault lands in the fill or drain that the program makes next. Word 0 of line B takes check
  // bits that read as an error at d[20], so the byte store's merge must invert that bit.
  localparam int ERRORS_LINE_A = 32'h3200 >> 2;
  localparam int ERRORS_LINE_B = 32'h3240 >> 2;
  localparam int ERRORS_LINE_C = 32'h3280 >> 2;
  localparam int ERRORS_LINE_D = 32'h32C0 >> 2;
  localparam int ERRORS_LINE_E = 32'h3300 >> 2;
  localparam int ERRORS_CONFLICT = 32'h800 >> 2;
  localparam int ERRORS_MERGED_BIT = 20;
  localparam int ERRORS_MERGED_WORD = 2;

  task automatic arm_after_fill(input logic [31:0] target, input logic [31:0] mask, input int line_word, input string what);
    wait_read(line_word + 1, 100_000.0, what);
    #(200.0);
    if (memory.read_time(line_word + ERRORS_CONFLICT) >= 0.0)
      fail($sformatf("%s: conflict line read before the fault was armed", what));
    inject(target, mask);
    wait_injected(100_000.0, what);
    if (memory.read_time(line_word + ERRORS_CONFLICT) >= 0.0)
      fail($sformatf("%s: fault applied after the conflict misses", what));
  endtask

  task automatic cache_errors();
    logic [31:0] seen;
    logic [31:0] wanted;
    start_program("cache_errors");
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);

    inject_into(INJECT_DCACHE_TAG, 32'h0000_0081, ERRORS_LINE_A, "tag single error, store miss");
    inject_into(INJECT_DCACHE_DATA, miscorrection_mask(ERRORS_MERGED_BIT), ERRORS_LINE_B, "data error at d[20], byte store miss");
    inject_into(INJECT_DCACHE_DATA, 32'h0000_0003, ERRORS_LINE_C, "data double error, byte store miss");
    arm_after_fill(INJECT_DCACHE_TAG, 32'h0000_0081, ERRORS_LINE_D, "tag single error, dirty rewrite");
    arm_after_fill(INJECT_DCACHE_DATA, 32'h0000_0010, ERRORS_LINE_E, "data single error, full-word drain");
    wait_halted(1_000_000.0);

    // single errors are corrected where they are read, and a clean line with a double error is filled again
    if (memory.read_count(ERRORS_LINE_A) != 1 || memory.read_count(ERRORS_LINE_B) != 1)
      fail($sformatf("cache errors: lines with single errors read %0d and %0d times from memory, expected once",
                     memory.read_count(ERRORS_LINE_A), memory.read_count(ERRORS_LINE_B)));
    if (memory.read_count(ERRORS_LINE_C) != 2)
      fail($sformatf("cache errors: the clean line whose drain met a double error was read %0d times, expected twice",
                     memory.read_count(ERRORS_LINE_C)));
    if (memory.read_count(ERRORS_LINE_D + 1) != 2 || memory.read_count(ERRORS_LINE_E + 1) != 2)
      fail("cache errors: an evicted dirty line was not read back after its write-back");

    check_program("cache_errors", CHECK_PC | CHECK_COUNTS);
    for (int i = 0; i < int'(expected[4]); i++) begin
      seen = memory.peek(int'(expected[5]) + i);
      wanted = i == ERRORS_MERGED_WORD ? expected[6 + i] ^ (32'h1 << ERRORS_MERGED_BIT) : expected[6 + i];
      if (seen !== wanted)
        fail($sformatf("cache errors: signature word %0d is 0x%08h, expected 0x%08h", i, seen, wanted));
    end
    expect_counter(REG_CORRECTIONS, 32'd0, "CORRECTIONS with the scrubber stopped");
    $display("cache errors passed: single tag and data errors under drains and victim write-backs corrected in place, a double error under a clean drain refilled");
  endtask

  // One line X in data cache set 0x40, with its conflict lines 2 KB and 4 KB above, and a fault
  // that makes an error fatal. The program waits, loads X, waits, stores word 1, waits, then
  // makes the access under test. A fault armed before the start lands in the first fill.
  localparam int FATAL_LINE = 32'h3200;
  localparam int FATAL_IMAGE_WORDS = (FATAL_LINE + 32'h1000) / 4 + 2;

  localparam int FATAL_LOAD_HIT = 0;
  localparam int FATAL_DRAIN_DATA = 1;
  localparam int FATAL_VICTIM_DATA = 2;
  localparam int FATAL_MISS_TAG = 3;
  localparam int FATAL_DRAIN_TAG = 4;

  function automatic void push_delay(ref logic [31:0] image [$], input int count);
    image.push_back(op_addi(S0, ZERO, count));
    image.push_back(op_addi(S0, S0, -1));
    image.push_back(op_branch(BRANCH_NOT_EQUAL, S0, ZERO, -4));
  endfunction

  function automatic void fatal_program(input int kind, output logic [31:0] image [$]);
    image = '{op_lui(A0, FATAL_LINE >> 12), op_addi(A0, A0, FATAL_LINE & 32'hFFF), op_lui(T2, 20'h3C3C5)};
    push_delay(image, 1000);
    if (kind != FATAL_DRAIN_TAG) begin
      image.push_back(op_load(WIDTH_WORD, T1, A0, 0));
      push_delay(image, 600);
    end
    image.push_back(op_store(WIDTH_WORD, T2, A0, 4));
    image.push_back(OP_FENCE);
    push_delay(image, 600);
    case (kind)
      FATAL_LOAD_HIT: image.push_back(op_load(WIDTH_WORD, T1, A0, 4));
      FATAL_DRAIN_DATA: image.push_back(op_store(WIDTH_BYTE, T2, A0, 5));
      default: begin
        image.push_back(op_lui(T3, 20'h1));
        image.push_back(op_add(A1, A0, T3));
        image.push_back(op_load(WIDTH_WORD, T1, A1, -2048));
        image.push_back(op_load(WIDTH_WORD, T1, A1, 0));
      end
    endcase
    image.push_back(OP_FENCE);
    image.push_back(OP_ECALL);
    while (image.size() < FATAL_IMAGE_WORDS)
      image.push_back(32'h0);
    image[FATAL_LINE / 4] = 32'h7A6F_0001;
    image[FATAL_LINE / 4 + 1] = 32'h7A6F_0002;
  endfunction

  task automatic fatal_attempt(input int kind, input logic [31:0] target, input logic [31:0] mask, input string what);
    logic [31:0] image [$];
    int writes_before;
    fatal_program(kind, image);
    start_words(what, image);
    writes_before = memory.writes;
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);
    if (kind == FATAL_DRAIN_TAG) begin
      inject_into(target, mask, FATAL_LINE / 4, what);
    end else begin
      wait_read(FATAL_LINE / 4 + 1, 100_000.0, what);
      #(200.0);
      inject(target, mask);
      wait_injected(100_000.0, what);
    end
    wait_halted(200_000.0);
    expect_alarm_halt(CAUSE_CACHE_FATAL, what);
    if (memory.writes != writes_before)
      fail($sformatf("%s: %0d words written to memory", what, memory.writes - writes_before));
    if (memory.peek(FATAL_LINE / 4 + 1) !== 32'h7A6F_0002)
      fail($sformatf("%s: word 1 of the line reached memory", what));
    note($sformatf("%s: cause 11 with the alarm, nothing written back", what));
  endtask

  task automatic cache_fatal_errors();
    fatal_attempt(FATAL_LOAD_HIT, INJECT_DCACHE_DATA, 32'h0000_0003, "load hit on a dirty word with a double error");
    fatal_attempt(FATAL_DRAIN_DATA, INJECT_DCACHE_DATA, 32'h0000_0003, "byte drain into a dirty word with a double error");
    fatal_attempt(FATAL_VICTIM_DATA, INJECT_DCACHE_DATA, 32'h0000_0003, "load misses evicting a dirty word with a double error");
    fatal_attempt(FATAL_MISS_TAG, INJECT_DCACHE_TAG, 32'h0000_0183, "load miss in a set whose dirty tag has a double error");
    fatal_attempt(FATAL_DRAIN_TAG, INJECT_DCACHE_TAG, 32'h0000_0183, "store drain over a tag with a double error");
    $display("uncorrectable data cache errors passed: dirty words and tags met by a load hit, a drain and a load miss halt with cause 11 before any write-back");
  endtask

  // A SAMPLE in the write that starts a soft reset, and one while BIST holds the core, meet the
  // counters in reset and must leave the sampled copies at 0. The next SAMPLE counts from the release.
  task automatic sample_in_reset();
    logic [31:0] status;
    logic [31:0] cycles;
    realtime reset_ns;
    realtime limit_ns;
    start_program("traffic_short");
    #(3000.0);
    write_register(REG_CONTROL, CONTROL_SOFT_RESET | CONTROL_SAMPLE);
    reset_ns = spi.last_rise_ns;
    expect_register(REG_CYCLES, 32'h0, "CYCLES sampled by the write that starts a soft reset");
    sample_counters();
    read_register(REG_CYCLES, cycles);
    if (cycles == 0 || real'(cycles) > ($realtime - reset_ns) / period_ns)
      fail($sformatf("CYCLES is %0d at a SAMPLE %0.0f ns after a soft reset", cycles, $realtime - reset_ns));
    wait_halted(2_000_000.0);
    check_program("traffic_short");

    start_program("traffic_short");
    #(3000.0);
    test.bist_en = 1'b1;
    limit_ns = $realtime + 100_000.0;
    do begin
      if ($realtime > limit_ns)
        fail("STATUS.BIST_ACTIVE not seen after bist_en rose");
      read_status(status);
    end while (!status[STATUS_BIST_ACTIVE]);
    sample_counters();
    expect_register(REG_CYCLES, 32'h0, "CYCLES sampled while BIST holds the core");
    test.bist_en = 1'b0;
    wait_read(0, 100_000.0, "fetch from PC 0 after BIST was dropped");
    wait_halted(2_000_000.0);
    check_program("traffic_short");
    $display("SAMPLE in the cycle of a soft reset and during BIST passed: sampled copies stay 0, counting restarts at the release");
  endtask

  // Data tag macro columns read inverted in every row, so each access meets a single error in a
  // tag entry and must go through the correction buffer: a tag bit (bits 0 and 32) makes every raw
  // compare miss, and a dirty bit (bits 10 and 42) makes every clean line read dirty.
  localparam logic [63:0] TAG_COLUMN_TAG = 64'h0000_0001_0000_0001;
  localparam logic [63:0] TAG_COLUMN_DIRTY = 64'h0000_0400_0000_0400;

  task automatic tag_column_attempt(input string name, input logic [63:0] flip, input string what);
    set_macro_fault(KIND_DATA_TAG, '0, '0, flip);
    start_program(name);
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_halted(1_000_000.0);
    clear_macro_fault();
    check_program(name);
    note($sformatf("%s: %s ran as without the fault", name, what));
  endtask

  task automatic tag_column_faults();
    tag_column_attempt("drain_mix", TAG_COLUMN_TAG, "tag bit 0 inverted in both ways");
    tag_column_attempt("cache_errors", TAG_COLUMN_TAG, "tag bit 0 inverted in both ways");
    tag_column_attempt("drain_mix", TAG_COLUMN_DIRTY, "dirty bit inverted in both ways");
    tag_column_attempt("cache_errors", TAG_COLUMN_DIRTY, "dirty bit inverted in both ways");
    $display("tag columns inverted passed: loads, byte stores and evictions that hit only through the correction buffer keep every word");
  endtask

  // A clean line whose words have a double error, in a set whose entries read dirty through a
  // single error. The tag replay comes first, so the buffered clean entry refills the line and
  // the loads return the stored words without the alarm.
  localparam int PRECEDENCE_LINE = 32'h3200;

  task automatic tag_replay_precedence();
    logic [31:0] image [$];
    int fail_index;
    image = '{op_lui(A0, PRECEDENCE_LINE >> 12), op_addi(A0, A0, PRECEDENCE_LINE & 32'hFFF), op_lui(A1, 20'h7A6F0)};
    push_delay(image, 1000);
    image.push_back(op_load(WIDTH_WORD, T1, A0, 0));
    image.push_back(op_load(WIDTH_WORD, T2, A0, 4));
    image.push_back(op_addi(A1, A1, 1));
    fail_index = image.size() + 5;
    image.push_back(op_branch(BRANCH_NOT_EQUAL, T1, A1, (fail_index - image.size()) * 4));
    image.push_back(op_addi(A1, A1, 1));
    image.push_back(op_branch(BRANCH_NOT_EQUAL, T2, A1, (fail_index - image.size()) * 4));
    image.push_back(OP_FENCE);
    image.push_back(OP_ECALL);
    image.push_back(32'h0);
    while (image.size() < PRECEDENCE_LINE / 4 + 2)
      image.push_back(32'h0);
    image[PRECEDENCE_LINE / 4] = 32'h7A6F_0001;
    image[PRECEDENCE_LINE / 4 + 1] = 32'h7A6F_0002;

    set_macro_fault(KIND_DATA_TAG, '0, '0, TAG_COLUMN_DIRTY);
    start_words("tag replay before a double error", image);
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);
    inject_into(INJECT_DCACHE_DATA, 32'h0000_0003, PRECEDENCE_LINE / 4, "double error in a line that reads dirty");
    wait_halted(200_000.0);
    clear_macro_fault();
    if (alarm !== 1'b0)
      fail("tag replay before a double error: alarm raised for a clean line");
    expect_register(REG_HALT_CAUSE, CAUSE_ECALL, "tag replay before a double error: halt cause");
    if (memory.read_count(PRECEDENCE_LINE / 4) != 2)
      fail($sformatf("tag replay before a double error: line read %0d times from memory, expected twice",
                     memory.read_count(PRECEDENCE_LINE / 4)));
    $display("tag replay before a double error passed: a clean line that reads dirty is refilled, with no alarm");
  endtask

  // Every data macro reads bit 5 inverted, so each partial drain meets a single error in its old
  // word and takes a repair replay. The repeated drain must merge over the repaired word, or the
  // drains replay without end and the program never halts. In repair_behind the repaired words
  // enter behind word stores that loads hold in the write queue, and a repaired word must free no
  // held store.
  task automatic stuck_word_bit_drains();
    string programs [3] = '{"drain_mix", "repair_queue", "repair_behind"};
    foreach (programs[index]) begin
      set_macro_fault(KIND_CACHE_DATA, '0, '0, 64'h20);
      start_program(programs[index]);
      write_register(REG_SCRUB_INTERVAL, 32'h0);
      wait_halted(1_000_000.0);
      clear_macro_fault();
      check_program(programs[index]);
    end
    $display("inverted word bit under partial drains passed: every byte and halfword store took one repair and kept its bytes");
  endtask

  // A single error in the check bits of a tag row, in a set that a long stream of word stores
  // never touches. The scrubber runs at full rate and must write the corrected tag row while the
  // stream still runs, so the walk does not stop behind unrelated drains.
  localparam int STREAM_TAG_LINE = 32'h3200;
  localparam int STREAM_LINE = 32'h3400;
  localparam int STREAM_ROUNDS = 800;
  localparam int STREAM_END_RETIRED = 3211 + STREAM_ROUNDS * 66;
  localparam realtime STREAM_SCRUB_NS = 450_000.0;

  task automatic scrub_tag_under_store_stream();
    logic [31:0] image [$];
    logic [31:0] corrections;
    logic [31:0] retired;
    int loop_start;
    image = '{op_lui(A0, STREAM_TAG_LINE >> 12), op_addi(A0, A0, STREAM_TAG_LINE & 32'hFFF),
              op_lui(A1, STREAM_LINE >> 12), op_addi(A1, A1, STREAM_LINE & 32'hFFF), op_lui(T2, 20'h3C3C5)};
    push_delay(image, 1000);
    image.push_back(op_load(WIDTH_WORD, T1, A0, 0));
    image.push_back(op_load(WIDTH_WORD, T1, A1, 0));
    push_delay(image, 600);

    image.push_back(op_addi(T3, ZERO, STREAM_ROUNDS));
    loop_start = image.size();
    for (int store = 0; store < 64; store++)
      image.push_back(op_store(WIDTH_WORD, T2, A1, (store % 2) * 4));
    image.push_back(op_addi(T3, T3, -1));
    image.push_back(op_branch(BRANCH_NOT_EQUAL, T3, ZERO, (loop_start - image.size()) * 4));

    image.push_back(OP_FENCE);
    image.push_back(OP_ECALL);
    while (image.size() < STREAM_LINE / 4 + 2)
      image.push_back(32'h0);

    start_words("scrub of a tag row under a store stream", image);
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    wait_init_done();
    wait_bus_idle(2000.0);
    inject_into(INJECT_DCACHE_TAG, 32'h0000_0001, STREAM_TAG_LINE / 4, "tag single error before a store stream");
    wait_read(STREAM_LINE / 4, 100_000.0, "store stream line");
    #(20_000.0);
    write_register(REG_SCRUB_INTERVAL, 32'h1);
    #(STREAM_SCRUB_NS);

    sample_counters();
    read_register(REG_CORRECTIONS, corrections);
    read_register(REG_RETIRED, retired);
    if (retired >= STREAM_END_RETIRED)
      fail($sformatf("scrub under a store stream: %0d instructions retired, so the stream ended before the check", retired));
    if (corrections == 0)
      fail($sformatf("scrub under a store stream: tag row not corrected in %0.0f ns of full-rate scrubbing during the stream",
                     STREAM_SCRUB_NS));

    wait_halted(2_000_000.0);
    expect_register(REG_HALT_CAUSE, CAUSE_ECALL, "scrub under a store stream: halt cause");
    $display("scrub under a store stream passed: the corrected tag row was written while word stores drained");
  endtask

  // An address at or above 1 MiB halts the core before it reaches the memory bus. After the halt,
  // every transaction seen at the pads must have been an instruction line fill, and each listed
  // line must have been read exactly once.
  task automatic wrap_attempt(input string name, input int lines [$]);
    string found;
    run_program(name, 200_000.0);
    found = memory.first_data_transaction();
    if (found != "")
      fail($sformatf("%s: an access at or above 1 MiB reached the memory bus, %s", name, found));
    foreach (lines[i])
      for (int word = lines[i] >> 2; word < (lines[i] >> 2) + 4; word++)
        if (memory.read_count(word) != 1)
          fail($sformatf("%s: instruction word 0x%05h (byte 0x%05h) read %0d times from memory, expected once",
                         name, word, word << 2, memory.read_count(word)));
    note($sformatf("%s: halted before the bus, only instruction line fills seen", name));
  endtask

  task automatic wrapped_accesses();
    wrap_attempt("wrap_load", '{32'h0});
    wrap_attempt("wrap_store", '{32'h0});
    wrap_attempt("wrap_fetch", '{32'h0, 32'hFFFF0});
    wrap_attempt("wrap_fetch_evicted", '{32'h0, 32'h1000, 32'hFFFF0});
    $display("accesses at or above 1 MiB passed: a load, a store and a sequential fetch halt with causes 8, 9 and 7, and no transfer of their wrapped lines reaches the bus");
  endtask

  // meet_loads restarts by a soft reset with target 1 armed in the halted core, and the repeat of
  // its first load takes that fault. Each restart also writes INJECT_CTRL = 5, and the last edge
  // of that write moves by one core period from one restart to the next, from the read of the
  // first code line to that of the first data line, which surely holds the cycle of the fault.
  // Target 5 must never be lost: it spoils a fill word, so that line is filled again, or it stays
  // pending. The first load misses, and whether its retry for the line comes before its repeat's
  // outcome is not seen at the pins, so REPLAYS is only reported.
  localparam int MEET_DATA_WORD = 32'h16000 >> 2;
  localparam int MEET_LINES = 10;
  localparam realtime MEET_LATE_NS = 3000.0;

  task automatic meet_attempt(input realtime delay_ns, output int refills, output realtime code_ns, output realtime fill_ns);
    realtime start_ns;
    logic [31:0] status;
    memory.forget_transfers();
    soft_reset_then_inject(INJECT_DCACHE_DATA, delay_ns, "target 5 in the cycle of a fault");
    start_ns = spi.last_rise_ns - delay_ns;
    wait_halted_status("target 5 in the cycle of a fault", status);
    if (status[STATUS_ALARM])
      fail($sformatf("target 5 in the cycle of a fault: alarm raised with a write %0.2f ns after the soft reset", delay_ns));
    refills = 0;
    for (int line = 0; line < MEET_LINES; line++) begin
      if (memory.read_count(MEET_DATA_WORD + 2 * line) == 0)
        fail($sformatf("target 5 in the cycle of a fault: data line %0d never filled", line));
      refills += memory.read_count(MEET_DATA_WORD + 2 * line) - 1;
    end
    code_ns = memory.read_time(0) - start_ns;
    fill_ns = memory.read_time(MEET_DATA_WORD) - start_ns;
  endtask

  // target 5 is applied, shown by a line filled again, or still armed
  task automatic meet_check(input realtime delay_ns, input int refills, input string step, inout string lost);
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] replays;
    logic [31:0] cause;
    if (refills > 0)
      return;
    read_register(REG_INJECT_CTRL, control);
    read_status(status);
    if (control == INJECT_DCACHE_DATA && status[STATUS_INJECT_PENDING])
      return;
    read_register(REG_HALT_CAUSE, cause);
    sample_counters();
    read_register(REG_REPLAYS, replays);
    note($sformatf("target 5 written %0.2f ns after the reset is lost", delay_ns));
    if (lost == "")
      lost = $sformatf("target 5 in the cycle of a fault: a write of INJECT_CTRL = 5 whose last edge comes %0.2f ns after the soft reset's (%s) is lost: HALT_CAUSE %0d, REPLAYS %0d, INJECT_CTRL %0d, INJECT_PENDING %0d, every data line filled once",
                       delay_ns, step, cause, replays, control, status[STATUS_INJECT_PENDING]);
  endtask

  task automatic injection_meets_fault();
    int refills;
    int steps;
    realtime code_ns;
    realtime fill_ns;
    realtime first_ns;
    realtime delay_ns;
    string lost;
    start_program("meet_loads");
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    write_register(REG_INJECT_MASK, 32'h0000_0003);
    wait_halted(200_000.0);
    check_program("meet_loads");

    lost = "";
    meet_attempt(MEET_LATE_NS, refills, code_ns, fill_ns);
    meet_check(MEET_LATE_NS, refills, "after the first data fill", lost);
    first_ns = code_ns;
    steps = int'((fill_ns - code_ns) / period_ns) + 1;
    for (int step = 0; step < steps; step++) begin
      delay_ns = first_ns + step * period_ns;
      meet_attempt(delay_ns, refills, code_ns, fill_ns);
      meet_check(delay_ns, refills, $sformatf("step %0d of %0d", step + 1, steps), lost);
    end
    if (lost != "")
      fail(lost);
    $display("INJECT_CTRL written in the cycle of a repeat fault passed: target 5 kept at every one of %0d steps of one core period, from %0.1f to %0.1f ns after the soft reset",
             steps, first_ns, delay_ns);
  endtask

  // The collision program with one store below 1 MiB instead of its two, so the next repeat after
  // the store's is that of its replayed instance. The store's fault replays, so the cycle of the
  // fault shows in REPLAYS. A write of INJECT_CTRL = 4 is placed by bisection, between the reads of
  // the store's code line and of its data line, at the earliest time at which the fault is still
  // applied, and is then moved by one core period either way. Target 4 waits for an instruction
  // fill, which never comes after the store, so it must stay pending at every step. Target 1 itself
  // is then written again a cycle before the fault, in its cycle and a cycle after. Before, it arms
  // the same single fault. In and after, it must be kept and make the replayed instance disagree
  // too (cause 10), replay another access, or stay pending.
  localparam int REWRITE_CODE_WORD = 32'h10 >> 2;
  localparam int REWRITE_STORE = 32'h7F0;
  localparam int REWRITE_DATA_WORD = REWRITE_STORE >> 2;
  localparam realtime REWRITE_LATE_NS = 8000.0;

  task automatic rewrite_attempt(input logic [31:0] second, input realtime delay_ns, input bit full,
                                 output logic [31:0] replays, output logic [31:0] control, output logic [31:0] status,
                                 output logic [31:0] cause);
    memory.forget_transfers();
    soft_reset_then_inject(second, delay_ns, "target 1 written again");
    wait_halted_status("target 1 written again", status);
    sample_counters();
    read_register(REG_REPLAYS, replays);
    if (full) begin
      read_register(REG_HALT_CAUSE, cause);
      read_register(REG_INJECT_CTRL, control);
    end
  endtask

  task automatic rewrite_in_fault_cycle();
    logic [31:0] image [$];
    logic [31:0] replays;
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] cause;
    realtime start_ns;
    realtime early_ns;
    realtime late_ns;
    realtime middle_ns;
    realtime fault_ns;
    realtime delay_ns;
    string lost;
    collision_program(image);
    image[4] = op_store(WIDTH_WORD, ZERO, ZERO, REWRITE_STORE);
    image[5] = op_addi(ZERO, ZERO, 0);
    start_words("collision_single", image);
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    write_register(REG_INJECT_MASK, 32'h0000_0040);
    wait_halted(200_000.0);

    // the reads of the store's lines bound the search
    memory.forget_transfers();
    soft_reset_then_inject(INJECT_ICACHE_TAG, REWRITE_LATE_NS, "target 1 written again");
    start_ns = spi.last_rise_ns - REWRITE_LATE_NS;
    wait_halted_status("target 1 written again", status);
    early_ns = memory.read_time(REWRITE_CODE_WORD) - start_ns;
    late_ns = memory.read_time(REWRITE_DATA_WORD) - start_ns;
    if (memory.read_time(REWRITE_CODE_WORD) < 0.0 || memory.read_time(REWRITE_DATA_WORD) < 0.0)
      fail("target 1 written again: the store's code or data line was never read");
    rewrite_attempt(INJECT_ICACHE_TAG, early_ns, 1'b0, replays, control, status, cause);
    if (replays != 0)
      fail($sformatf("target 1 written again: target 4 written as the store's code line is read (%0.1f ns) comes after the fault", early_ns));
    rewrite_attempt(INJECT_ICACHE_TAG, late_ns, 1'b0, replays, control, status, cause);
    if (replays != 1)
      fail($sformatf("target 1 written again: target 4 written as the store's data line is read (%0.1f ns) comes before the fault", late_ns));
    while (late_ns - early_ns > 1.0) begin
      middle_ns = (early_ns + late_ns) / 2.0;
      rewrite_attempt(INJECT_ICACHE_TAG, middle_ns, 1'b0, replays, control, status, cause);
      if (replays == 0)
        early_ns = middle_ns;
      else
        late_ns = middle_ns;
    end

    // the step at fault_ns writes in the cycle of the fault
    fault_ns = late_ns + 0.4 * period_ns;
    lost = "";
    for (int step = -2; step <= 2; step++) begin
      delay_ns = fault_ns + step * period_ns;
      rewrite_attempt(INJECT_ICACHE_TAG, delay_ns, 1'b1, replays, control, status, cause);
      if (replays != (step >= 0))
        fail($sformatf("target 1 written again: target 4 written %0d cycles from the fault's cycle gives REPLAYS %0d", step, replays));
      if ((control != INJECT_ICACHE_TAG || !status[STATUS_INJECT_PENDING]) && lost == "")
        lost = $sformatf("target 4 written %0d cycles from the cycle of a target 1 fault (last edge %0.2f ns after the soft reset's) is lost: REPLAYS %0d, INJECT_CTRL %0d, INJECT_PENDING %0d",
                         step, delay_ns, replays, control, status[STATUS_INJECT_PENDING]);
    end
    if (lost != "")
      fail(lost);

    rewrite_attempt(INJECT_REPEAT_ADDRESS, fault_ns - period_ns, 1'b1, replays, control, status, cause);
    if (replays != 1 || control != 0 || status[STATUS_ALARM])
      fail($sformatf("target 1 written again a cycle before its fault: HALT_CAUSE %0d, REPLAYS %0d, INJECT_CTRL %0d, expected one fault",
                     cause, replays, control));
    for (int step = 0; step <= 1; step++) begin
      delay_ns = fault_ns + step * period_ns;
      rewrite_attempt(INJECT_REPEAT_ADDRESS, delay_ns, 1'b1, replays, control, status, cause);
      if (!(replays >= 2 || (cause == CAUSE_REPEAT_MISMATCH && status[STATUS_ALARM])
            || (control == INJECT_REPEAT_ADDRESS && status[STATUS_INJECT_PENDING])))
        fail($sformatf("target 1 written again %0s the cycle of its fault (last edge %0.2f ns after the soft reset's) is lost: HALT_CAUSE %0d, REPLAYS %0d, INJECT_CTRL %0d, INJECT_PENDING %0d",
                       step == 0 ? "in" : "a cycle after", delay_ns, cause, replays, control, status[STATUS_INJECT_PENDING]));
    end
    $display("INJECT_CTRL written in the cycle of a target 1 fault passed: target 4 kept one cycle either side of it and in it, and target 1 written again in it applied to the replayed instance");
  endtask

  // meet_drain fills its line, and after a soft reset target 5 is armed once that fill is done, so
  // the store's drain takes it and the load after the FENCE halts with cause 11. A write of
  // INJECT_CTRL = 2 replaces target 5 up to the cycle of the drain's write. The earliest write that
  // still gives the alarm is found by bisection and moved by one core period either way. No store
  // follows, so target 2 must stay pending unless it replayed the store. Target 5 itself is then
  // written again around the cycle of its fault. The data cache stops at the halt, so a target 5
  // that is kept stays pending.
  localparam int DRAIN_LINE_WORD = 32'h17000 >> 2;
  localparam realtime DRAIN_LATE_NS = 16_000.0;

  task automatic drain_attempt(input logic [31:0] second, input realtime delay_ns, input bit full,
                               output logic [31:0] replays, output logic [31:0] control, output logic [31:0] status,
                               output logic [31:0] cause, output realtime ready_ns);
    realtime start_ns;
    write_register(REG_INJECT_CTRL, 32'h0);
    memory.forget_transfers();
    @(posedge mem_clk);
    #(1.0);
    spi.begin_write(REG_CONTROL, CONTROL_SOFT_RESET);
    spi.finish_write();
    start_ns = spi.last_rise_ns;
    wait_read(DRAIN_LINE_WORD + 1, 50_000.0, "fill of the drain's line");
    #(16.0 * period_ns);
    write_register(REG_INJECT_CTRL, INJECT_DCACHE_DATA);
    spi.begin_write(REG_INJECT_CTRL, second);
    ready_ns = $realtime - start_ns;
    if (ready_ns > delay_ns)
      fail($sformatf("target 5 written again: the second frame is ready %0.1f ns after the soft reset, too late for %0.1f ns",
                     ready_ns, delay_ns));
    #(start_ns + delay_ns - $realtime);
    spi.finish_write();
    wait_halted_status("target 5 written again", status);
    if (full) begin
      read_register(REG_HALT_CAUSE, cause);
      read_register(REG_INJECT_CTRL, control);
      sample_counters();
      read_register(REG_REPLAYS, replays);
    end
  endtask

  task automatic drain_rewrite_in_fault_cycle();
    logic [31:0] replays;
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] cause;
    realtime ready_ns;
    realtime early_ns;
    realtime late_ns;
    realtime middle_ns;
    realtime fault_ns;
    realtime delay_ns;
    string lost;
    start_program("meet_drain");
    write_register(REG_SCRUB_INTERVAL, 32'h0);
    write_register(REG_INJECT_MASK, 32'h0000_0003);
    wait_halted(200_000.0);
    check_program("meet_drain");

    // a write after the halt finds target 5 applied, and the earliest write that the frames allow
    // must come before the drain
    drain_attempt(INJECT_REPEAT_DATA, DRAIN_LATE_NS, 1'b1, replays, control, status, cause, ready_ns);
    if (cause != CAUSE_CACHE_FATAL || control != INJECT_REPEAT_DATA || !status[STATUS_INJECT_PENDING])
      fail($sformatf("target 5 written again: a late write of target 2 gives HALT_CAUSE %0d and INJECT_CTRL %0d", cause, control));
    early_ns = ready_ns + 10.0;
    drain_attempt(INJECT_REPEAT_DATA, early_ns, 1'b0, replays, control, status, cause, ready_ns);
    if (status[STATUS_ALARM])
      fail($sformatf("target 5 written again: target 2 written %0.1f ns after the soft reset comes after the drain", early_ns));
    late_ns = DRAIN_LATE_NS;
    while (late_ns - early_ns > 1.0) begin
      middle_ns = (early_ns + late_ns) / 2.0;
      drain_attempt(INJECT_REPEAT_DATA, middle_ns, 1'b0, replays, control, status, cause, ready_ns);
      if (status[STATUS_ALARM])
        late_ns = middle_ns;
      else
        early_ns = middle_ns;
    end

    // the step at fault_ns writes in the cycle of the drain's write
    fault_ns = late_ns + 0.4 * period_ns;
    lost = "";
    for (int step = -2; step <= 2; step++) begin
      delay_ns = fault_ns + step * period_ns;
      drain_attempt(INJECT_REPEAT_DATA, delay_ns, 1'b1, replays, control, status, cause, ready_ns);
      if (cause != (step >= 0 ? CAUSE_CACHE_FATAL : CAUSE_ECALL))
        fail($sformatf("target 5 written again: target 2 written %0d cycles from the drain's write gives HALT_CAUSE %0d", step, cause));
      if (!(replays >= 1 || (control == INJECT_REPEAT_DATA && status[STATUS_INJECT_PENDING])) && lost == "")
        lost = $sformatf("target 2 written %0d cycles from the cycle of a target 5 fault (last edge %0.2f ns after the soft reset's) is lost: HALT_CAUSE %0d, REPLAYS %0d, INJECT_CTRL %0d, INJECT_PENDING %0d",
                         step, delay_ns, cause, replays, control, status[STATUS_INJECT_PENDING]);
    end
    if (lost != "")
      fail(lost);

    drain_attempt(INJECT_DCACHE_DATA, fault_ns - period_ns, 1'b1, replays, control, status, cause, ready_ns);
    if (cause != CAUSE_CACHE_FATAL || control != 0)
      fail($sformatf("target 5 written again a cycle before its fault: HALT_CAUSE %0d, INJECT_CTRL %0d, expected one fault",
                     cause, control));
    for (int step = 0; step <= 1; step++) begin
      delay_ns = fault_ns + step * period_ns;
      drain_attempt(INJECT_DCACHE_DATA, delay_ns, 1'b1, replays, control, status, cause, ready_ns);
      if (cause != CAUSE_CACHE_FATAL || control != INJECT_DCACHE_DATA || !status[STATUS_INJECT_PENDING])
        fail($sformatf("target 5 written again %0s the cycle of its fault (last edge %0.2f ns after the soft reset's) is lost: HALT_CAUSE %0d, INJECT_CTRL %0d, INJECT_PENDING %0d",
                       step == 0 ? "in" : "a cycle after", delay_ns, cause, control, status[STATUS_INJECT_PENDING]));
    end
    $display("INJECT_CTRL written in the cycle of a data cache fault passed: target 2 kept one cycle either side of it and in it, and target 5 written again in it stays armed behind the halt");
  endtask

  task automatic run_directed();
    watchdog_ns = 3_000_000.0;
    wrapped_accesses();
    injection_meets_fault();
    rewrite_in_fault_cycle();
    drain_rewrite_in_fault_cycle();
    watchdog_ns = $realtime + 3_000_000.0;
    cache_errors();
    cache_fatal_errors();
    run_program("forward_verify", 500_000.0);
    $display("loads of held bytes 0 to 10 instructions after the store passed");
    run_program("allocation_loads", 500_000.0);
    $display("loads of a dirty line during the allocations of store misses passed");
    run_program("allocation_stream", 500_000.0);
    $display("load runs over a full dirty set during the allocations of store misses passed");
    sample_in_reset();
    watchdog_ns = $realtime + 12_000_000.0;
    tag_column_faults();
    tag_replay_precedence();
    stuck_word_bit_drains();
    scrub_tag_under_store_stream();
  endtask

  // scan shift at the pads
  task automatic run_shift();
    watchdog_ns = 200_000.0;
    memory_active = 1'b0;
    rst_n = 1'b0;
    test.enter_shift();
    #(200.0);
    @(negedge clk_test);
    rst_n = 1'b1;
    #(400.0);
    test.start_checks();
    #(4000.0);

    // nothing observable restarts in mid-shift
    spi.write_register(REG_CONTROL, CONTROL_SOFT_RESET);
    spi.write_register(REG_INJECT_CTRL, INJECT_DCACHE_DATA);
    spi.abort_frame(1'b1, REG_CONTROL, CONTROL_SOFT_RESET, 12);
    dose_monitor_control_pkg::force_por = 1'b1;
    #(200.0);
    dose_monitor_control_pkg::force_por = 1'b0;
    #(4000.0);
    if (test.shift_edges < 200)
      fail($sformatf("only %0d shift clock edges seen on mem_clk", test.shift_edges));
    test.leave_shift();
    $display("shift passed: mem_clk carries 25 MHz shift_clk0 through SPI frames, soft reset and por_n; scan inputs undriven");
    $display("R11 passed at the pads: no restart of the shift clocks in mid-shift");
    $display("review case 5 passed: shift_clk0 on mem_clk, rising with clk_test");
  endtask

  initial begin
    rst_n = 1'b0;
    memory_active = 1'b1;
    memory_quiet = 1'b1;
    bus_reset_check = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "isa";
    note($sformatf("run %s, core period %0.3f ns", test_name, period_ns));
    #(200.0);
    case (test_name)
      "workload": run_workload();
      "shift": run_shift();
      "isa": run_isa();
      "forward": run_forward();
      "bus": run_bus();
      "faults": run_faults();
      "resets": run_resets();
      "bist": run_bist();
      "spi": run_spi();
      "halts": run_halts();
      "scrub": run_scrub();
      "directed": run_directed();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
