module memory_model (
  input  logic        mem_clk,
  input  logic        mem_cs_n,
  input  logic        mem_we_n,
  input  logic [17:0] mem_addr,
  inout  wire  [31:0] mem_dq,
  inout  wire  [6:0]  mem_ecc,
  input  logic        active,
  input  logic        quiet
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int WORDS = 1 << 18;

  // read data leaves the pads 1 ns after the sampling edge, is valid from 13 ns and is
  // held until 1 ns after the next edge, so a chip that drives or captures early is seen
  localparam realtime DRIVE_ON_NS = 1.0;
  localparam realtime DATA_VALID_NS = 13.0;
  localparam realtime DRIVE_OFF_NS = 1.0;
  localparam realtime OUTPUT_WINDOW_NS = 12.0;

  // never-written words at byte addresses 0xD0000 to 0xD00FF are made uncorrectable
  localparam int POISON_FIRST = 32'hD0000 >> 2;
  localparam int POISON_LAST = 32'hD00FF >> 2;

  logic [38:0] words [WORDS];
  logic [31:0] image_low [WORDS];
  logic [31:0] image_high [WORDS];

  realtime first_read [int];
  int read_counts [int];

  // transactions since the image was loaded, each a run of transfers in consecutive bus cycles
  int transaction_first [$];
  int transaction_words [$];
  bit transaction_write [$];
  realtime transaction_time [$];
  longint last_transfer_edge;

  realtime core_period_ns = 7.14;

  int reads;
  int writes;
  int read_to_write;
  int tight_turnarounds;
  int transactions;
  realtime last_transaction_ns;
  int image_words;

  // recent transfers, for failure reports
  localparam int LOG_DEPTH = 64;
  realtime log_time [LOG_DEPTH];
  logic [17:0] log_word [LOG_DEPTH];
  logic log_write [LOG_DEPTH];

  // Two drivers on one pad resolve to the OR of their values in the simulator, and an undriven pad
  // reads 0, so any 1 that the memory does not drive comes from the chip.
  logic        driving = 1'b0;
  logic [38:0] drive_word;
  int          drive_sequence;

  assign mem_dq = active && driving ? drive_word[31:0] : 32'bz;
  assign mem_ecc = active && driving ? drive_word[38:32] : 7'bz;

  // bus cycle bookkeeping, counted in mem_clk edges
  longint edge_count;
  longint last_read_edge;
  longint last_write_edge;
  realtime last_rise_ns;
  int steady_edges = 0;

  initial begin
    driving = 1'b0;
    drive_word = '0;
    drive_sequence = 0;
    edge_count = 0;
    last_read_edge = -100;
    last_write_edge = -100;
    last_transfer_edge = -100;
    last_rise_ns = 0.0;
    steady_edges = 0;
    reads = 0;
    writes = 0;
    read_to_write = 0;
    tight_turnarounds = 0;
    transactions = 0;
    last_transaction_ns = 0.0;
    image_words = 0;
  end

  // image loading
  task automatic load(input string path, input bit random_never_written);
    for (int i = 0; i < WORDS; i++) begin
      image_low[i] = 32'h0000_0000;
      image_high[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, image_low);
    $readmemh(path, image_high);
    image_words = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (image_low[i] == image_high[i]) begin
        words[i] = encode(image_low[i]);
        image_words = i + 1;
      end else if (random_never_written && i >= POISON_FIRST && i <= POISON_LAST) begin
        words[i] = uncorrectable_word();
      end else if (random_never_written) begin
        words[i] = random_word();
      end else begin
        words[i] = encode($urandom);
      end
    end
    if (image_words == 0)
      fail($sformatf("no image in %s", path));
    forget_transfers();
  endtask

  // a program that the bench builds, over valid random words
  task automatic load_words(input logic [31:0] image [$]);
    for (int i = 0; i < WORDS; i++)
      words[i] = encode($urandom);
    foreach (image[i])
      words[i] = encode(image[i]);
    image_words = image.size();
    forget_transfers();
  endtask

  function automatic void poke(input int word, input logic [31:0] data);
    words[word] = encode(data);
  endfunction

  function automatic void print_transfers(input realtime from_ns, input realtime to_ns);
    for (int i = transactions - LOG_DEPTH; i < transactions; i++)
      if (i >= 0 && log_time[i % LOG_DEPTH] >= from_ns && log_time[i % LOG_DEPTH] <= to_ns)
        $display("  %0.3f ns: %s word 0x%05h (byte 0x%05h)", log_time[i % LOG_DEPTH],
                 log_write[i % LOG_DEPTH] ? "write" : "read ", log_word[i % LOG_DEPTH], {log_word[i % LOG_DEPTH], 2'b00});
  endfunction

  // two data bits flipped, so the word reads as uncorrectable
  function automatic void spoil(input int word);
    words[word] = words[word] ^ 39'h00_0000_0003;
  endfunction

  function automatic logic [31:0] peek(input int word);
    return words[word][31:0];
  endfunction

  function automatic logic [38:0] peek_code(input int word);
    return words[word];
  endfunction

  function automatic realtime read_time(input int word);
    if (first_read.exists(word))
      return first_read[word];
    return -1.0;
  endfunction

  function automatic int read_count(input int word);
    if (read_counts.exists(word))
      return read_counts[word];
    return 0;
  endfunction

  function automatic void forget_reads();
    first_read.delete();
  endfunction

  function automatic void forget_transfers();
    first_read.delete();
    read_counts.delete();
    transaction_first.delete();
    transaction_words.delete();
    transaction_write.delete();
    transaction_time.delete();
  endfunction

  // The interface's transactions are instruction line fills (four reads from a multiple of four),
  // data line fills and write-backs (two transfers from an even word). This returns the first
  // transaction since the last forget_transfers that is not an instruction line fill, or "".
  function automatic string first_data_transaction();
    string kind;
    for (int i = 0; i < transaction_first.size(); i++) begin
      if (transaction_write[i] || transaction_words[i] != 4 || transaction_first[i] % 4 != 0) begin
        kind = "read";
        if (transaction_write[i])
          kind = "write";
        return $sformatf("%s of %0d word(s) from word 0x%05h (byte 0x%05h) at %0.3f ns", kind, transaction_words[i],
                         transaction_first[i], transaction_first[i] << 2, transaction_time[i]);
      end
    end
    return "";
  endfunction

  // sampling edge
  always @(posedge mem_clk) begin
    logic read_request;
    logic write_request;
    logic [38:0] written;
    logic [31:0] corrected;
    realtime period_ns;

    period_ns = $realtime - last_rise_ns;
    last_rise_ns = $realtime;
    edge_count++;

    if (!active || quiet) begin
      steady_edges = 0;
    end else begin
      steady_edges++;
      if (steady_edges > 3) begin
        if (period_ns < 3.96 * core_period_ns || period_ns > 4.04 * core_period_ns)
          fail($sformatf("mem_clk period %0.3f ns, expected four core periods", period_ns));
      end
    end

    read_request = active && !quiet && !mem_cs_n && mem_we_n;
    write_request = active && !quiet && !mem_cs_n && !mem_we_n;

    if (read_request || write_request) begin
      log_time[transactions % LOG_DEPTH] = $realtime;
      log_word[transactions % LOG_DEPTH] = mem_addr;
      log_write[transactions % LOG_DEPTH] = write_request;
      transactions++;
      last_transaction_ns = $realtime;
      if (transaction_first.size() > 0 && edge_count == last_transfer_edge + 1
          && transaction_write[transaction_write.size() - 1] == write_request
          && int'(mem_addr) == transaction_first[transaction_first.size() - 1] + transaction_words[transaction_words.size() - 1]) begin
        transaction_words[transaction_words.size() - 1]++;
      end else begin
        transaction_first.push_back(int'(mem_addr));
        transaction_words.push_back(1);
        transaction_write.push_back(write_request);
        transaction_time.push_back($realtime);
      end
      last_transfer_edge = edge_count;
    end

    if (write_request) begin
      // memory drives in the cycle after a read's sampling edge and 1 ns into the next
      if (edge_count - last_read_edge <= 2)
        fail($sformatf("two drivers on mem_dq/mem_ecc: write at word 0x%05h in the bus cycle %0d after a read (turnaround rule)",
                       mem_addr, edge_count - last_read_edge - 1));
      if (last_read_edge > last_write_edge) begin
        read_to_write++;
        if (edge_count - last_read_edge == 3)
          tight_turnarounds++;
      end
      written = {mem_ecc, mem_dq};
      if (decode(written, corrected) != CODE_CLEAN && written != words[mem_addr])
        fail($sformatf("write of word 0x%05h with invalid check bits (%010h)", mem_addr, written));
      words[mem_addr] = written;
      writes++;
      last_write_edge = edge_count;
    end

    if (read_request) begin
      reads++;
      last_read_edge = edge_count;
      if (!first_read.exists(int'(mem_addr)))
        first_read[int'(mem_addr)] = $realtime;
      if (read_counts.exists(int'(mem_addr)))
        read_counts[int'(mem_addr)]++;
      else
        read_counts[int'(mem_addr)] = 1;
      drive_sequence++;
      fork
        serve_read(words[mem_addr], drive_sequence);
      join_none
    end

    // pad checks inside the cycle
    fork
      check_cycle();
    join_none
  end

  task automatic serve_read(input logic [38:0] read_word, input int sequence_number);
    #(DRIVE_ON_NS);
    if (drive_sequence == sequence_number) begin
      driving = 1'b1;
      drive_word = random_word();
    end
    #(DATA_VALID_NS - DRIVE_ON_NS);
    if (drive_sequence == sequence_number)
      drive_word = read_word;
    #(4.0 * core_period_ns - DATA_VALID_NS + DRIVE_OFF_NS);
    if (drive_sequence == sequence_number)
      driving = 1'b0;
  endtask

  task automatic check_cycle();
    #(5.0);
    check_pads();
    #(10.0);
    check_pads();
    #(4.0 * core_period_ns - 17.0);
    check_pads();
  endtask

  always @(negedge mem_clk) begin
    if (active && !quiet && steady_edges > 3) begin
      realtime high_ns;
      high_ns = $realtime - last_rise_ns;
      if (high_ns < 1.96 * core_period_ns || high_ns > 2.04 * core_period_ns)
        fail($sformatf("mem_clk high for %0.3f ns, expected half the bus period", high_ns));
    end
  end

  task automatic check_pads();
    logic write_cycle;
    logic [38:0] seen;
    if (!active || quiet)
      return;
    seen = {mem_ecc, mem_dq};
    write_cycle = !mem_cs_n && !mem_we_n;
    if (driving) begin
      if (seen != drive_word)
        fail($sformatf("two drivers on mem_dq/mem_ecc while the memory drives read data (bus shows %010h, memory drives %010h)",
                       seen, drive_word));
    end else if (!write_cycle && seen != 0) begin
      fail($sformatf("chip drives mem_dq/mem_ecc outside a write cycle (bus shows %010h)", seen));
    end
  endtask

  // bus outputs may change only in the output window after a rising mem_clk edge
  always @(mem_cs_n or mem_we_n or mem_addr) begin
    realtime change_ns;
    change_ns = $realtime;
    #(0.001);
    if (active && !quiet && steady_edges > 3 && change_ns - last_rise_ns > OUTPUT_WINDOW_NS)
      fail($sformatf("bus outputs changed %0.3f ns after the rising mem_clk edge", change_ns - last_rise_ns));
  end

endmodule
