module data_cache
  import escalante_pkg::WORD_ADDR_BITS;
  import escalante_pkg::bist_bus_t;
(
  input  logic                      clk,
  input  logic                      clk_fill,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // load lookup
  input  logic                      load_valid,
  input  logic [WORD_ADDR_BITS-1:0] load_addr,
  output logic                      load_resp_valid,
  output logic                      load_hit,
  output logic [31:0]               load_data,
  output logic                      load_poison,
  output logic                      load_fatal,
  output logic                      load_miss_pending,

  // drain
  input  logic                      drain_valid,
  output logic                      drain_ready,
  input  logic [WORD_ADDR_BITS-1:0] drain_addr,
  input  logic [31:0]               drain_data,
  input  logic [3:0]                drain_be,
  output logic                      drain_done,
  output logic                      drain_poison,
  output logic                      dcache_fatal,

  // scrub
  input  logic                      scrub_valid,
  output logic                      scrub_ready,
  input  logic [2:0]                scrub_macro,
  input  logic [7:0]                scrub_row,
  output logic                      scrub_done,
  output logic                      scrub_corrected,
  output logic                      scrub_fatal,

  // bus interface, data port
  output logic                      dbus_req_valid,
  input  logic                      dbus_req_ready,
  output logic                      dbus_req_write,
  output logic [WORD_ADDR_BITS-1:0] dbus_addr,
  output logic [1:0][38:0]          dbus_wdata,
  input  logic                      resp_valid,
  input  logic                      resp_client,
  input  logic [1:0]                resp_index,
  input  logic [38:0]               resp_word,

  output logic                      init_done,

  // fault injection
  input  logic [2:0]                inject_target,
  input  logic [12:0]               inject_mask,
  output logic                      inject_done,

  // memory bist
  input  bist_bus_t                 bist,
  output logic [4:0]                bist_fail
);

  // initialization
  // an all-zero row is a valid code word with no poison and invalid tags
  // the macros stay disabled while in reset, because bist runs with the core held in reset
  logic [7:0] init_row;
  logic       initializing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_row <= 8'd0;
      initializing <= 1'b0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      initializing <= 1'b1;
      if (initializing) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'hff) begin
          initializing <= 1'b0;
          init_done <= 1'b1;
        end
      end
    end
  end

  // decoders for every reader
  logic [3:0][47:0] data_dout;
  logic [63:0]      tag_dout;
  logic [3:0][31:0] read_word;
  logic [3:0][6:0]  read_check;
  logic [3:0]       read_word_single;
  logic [3:0]       read_word_uncorrectable;
  logic [3:0]       read_word_poison;
  logic [3:0]       read_word_poison_split;
  logic [1:0][11:0] read_entry;
  logic [1:0]       read_entry_single;
  logic [1:0]       read_entry_uncorrectable;

  for (genvar macro = 0; macro < 4; macro++) begin : word_decode
    logic [2:0] poison;

    secded_decode #(.DATA_BITS(32)) u_decode (
      .data          (data_dout[macro][31:0]),
      .check         (data_dout[macro][38:32]),
      .corrected     (read_word[macro]),
      .single_error  (read_word_single[macro]),
      .uncorrectable (read_word_uncorrectable[macro])
    );

    assign read_check[macro] = data_dout[macro][38:32];
    assign poison = data_dout[macro][41:39];
    assign read_word_poison[macro] = (poison[0] & poison[1]) | (poison[0] & poison[2]) | (poison[1] & poison[2]);
    assign read_word_poison_split[macro] = (poison[0] ^ poison[1]) | (poison[0] ^ poison[2]);
  end

  // bits above the check bits of each tag half are written as zero and never read
  logic tag_spare_unused;

  assign tag_spare_unused = |{tag_dout[63:50], tag_dout[31:18]};

  for (genvar way = 0; way < 2; way++) begin : entry_decode
    secded_decode #(.DATA_BITS(12)) u_decode (
      .data          (tag_dout[32*way +: 12]),
      .check         (tag_dout[32*way+12 +: 6]),
      .corrected     (read_entry[way]),
      .single_error  (read_entry_single[way]),
      .uncorrectable (read_entry_uncorrectable[way])
    );
  end

  // Raw rows for the hit paths. A hit is decided from the raw tag entry, and the syndrome is checked beside
  // the compare: a row whose syndrome is zero holds its data bits as written, whatever the overall parity
  // says. A correctable error then takes a correction replay instead of a correction in line.
  // The compare and the syndrome each read their own copy of the tag output register, and the full decode
  // above serves only the allocation, the scrubber and the correction buffer.
  logic [1:0][63:0] tag_copy;
  logic [1:0][11:0] raw_entry;
  logic [1:0][5:0]  entry_code;
  logic [1:0]       raw_entry_clean;
  logic [1:0]       row_entry_uncorrectable;
  logic [1:0][11:0] row_entry_unused;
  logic [1:0]       row_single_unused;
  logic [3:0][31:0] raw_word;
  logic [3:0][6:0]  word_code;
  logic [3:0]       raw_word_clean;
  logic [3:0]       code_unused;

  for (genvar way = 0; way < 2; way++) begin : entry_syndrome
    secded_encode #(.DATA_BITS(12)) u_code (
      .data  (tag_copy[1][32*way +: 12]),
      .check (entry_code[way])
    );

    secded_decode #(.DATA_BITS(12)) u_row_decode (
      .data          (tag_copy[1][32*way +: 12]),
      .check         (tag_copy[1][32*way+12 +: 6]),
      .corrected     (row_entry_unused[way]),
      .single_error  (row_single_unused[way]),
      .uncorrectable (row_entry_uncorrectable[way])
    );

    assign raw_entry[way] = tag_copy[0][32*way +: 12];
    assign raw_entry_clean[way] = entry_code[way][4:0] == tag_copy[1][32*way+12 +: 5];
  end

  for (genvar macro = 0; macro < 4; macro++) begin : word_syndrome
    secded_encode #(.DATA_BITS(32)) u_code (
      .data  (data_dout[macro][31:0]),
      .check (word_code[macro])
    );

    assign raw_word[macro] = data_dout[macro][31:0];
    assign raw_word_clean[macro] = word_code[macro][5:0] == data_dout[macro][37:32];
    assign code_unused[macro] = word_code[macro][6];
  end

  // the overall check bits take no part in the syndrome
  logic syndrome_unused;

  assign syndrome_unused = |{entry_code[0][5], entry_code[1][5], code_unused, row_entry_unused, row_single_unused};

  // halt state
  logic drain_fatal;
  logic fill_fatal;
  logic poison_stop;
  logic stopped;
  logic fill_busy;
  logic fill_pending;
  logic tag_wen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcache_fatal <= 1'b0;
      poison_stop <= 1'b0;
    end else begin
      if (drain_fatal || fill_fatal || (scrub_done && scrub_fatal)) begin
        dcache_fatal <= 1'b1;
      end
      if (drain_poison) begin
        poison_stop <= 1'b1;
      end
    end
  end

  assign stopped = dcache_fatal | poison_stop;

  // load lookup
  logic                      load_go;
  logic                      m2_valid;
  logic                      m2_go;
  logic [WORD_ADDR_BITS-1:0] m2_addr;
  logic                      m3_valid;
  logic                      m3_go;
  logic [WORD_ADDR_BITS-1:0] m3_addr;

  // loads stay off the port while a line is allocated, and see a miss
  assign load_go = load_valid && init_done && !fill_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_go <= 1'b0;
      m2_addr <= '0;
      m3_valid <= 1'b0;
      m3_go <= 1'b0;
      m3_addr <= '0;
    end else begin
      m2_valid <= load_valid;
      m2_go <= load_go;
      m3_valid <= m2_valid;
      m3_go <= m2_go;
      if (load_valid) begin
        m2_addr <= load_addr;
      end
      if (m2_valid) begin
        m3_addr <= m2_addr;
      end
    end
  end

  // tag correction buffer
  // A row whose tag entry has a correctable error is not corrected in line: the access that found it is
  // repeated (a load answers a miss and is presented again, a drain is squashed and issued again), and the
  // corrected entries of that row are kept here meanwhile. The repeated access reads the row again and takes
  // its hit and dirty bit from these entries. The macro row itself is corrected only by the scrubber. Any tag
  // write drops the buffer, and a capture is refused when the tag macro was written after the read.
  logic             fix_valid;
  logic             fix_new;
  logic [7:0]       fix_set;
  logic [1:0][11:0] fix_entry;
  logic [1:0][11:0] fix_shadow;
  logic             fix_capture;
  logic [7:0]       fix_capture_set;
  logic             drain_fix_request;
  logic [7:0]       drain_fix_set;
  logic             tag_write_q;

  // Tag row decode for the reader in M3 or S2: the load when m3_go, else the drain in S2 (the two never read
  // in the same cycle). One compare against the raw entries serves both, with the address chosen by a flop,
  // so that each raw tag bit drives one comparator. When the buffer held the row's set at the read and was
  // not replaced since, the compare on its entries is taken instead, precomputed a cycle earlier.
  logic [8:0]       drain_s1_tag;
  logic             drain_s2_valid;
  logic [7:0]       lookup_set;
  logic [8:0]       row_tag_next;
  logic             row_fix1;
  logic             row_fix;
  logic [1:0]       row_fix_hit;
  logic [1:0]       row_fix_dirty;
  logic [1:0]       row_fix_age;
  logic [8:0]       row_tag;
  logic [1:0]       row_raw_hit;
  logic [1:0]       row_hit;
  logic [1:0]       row_dirty;
  logic [1:0]       row_age;
  logic             row_tag_bad;
  logic             row_tag_replay;
  logic             row_tag_usable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_fix1 <= 1'b0;
      row_fix <= 1'b0;
      row_fix_hit <= '0;
      row_fix_dirty <= '0;
      row_fix_age <= '0;
      row_tag <= '0;
    end else begin
      // the compare address is registered a cycle ahead, in M2 or S1
      row_tag <= row_tag_next;
      row_fix1 <= fix_valid && fix_set == (load_go ? load_addr[8:1] : lookup_set);
      row_fix <= row_fix1 && !fix_new;
      for (int way = 0; way < 2; way++) begin
        row_fix_hit[way] <= fix_entry[way][9] && fix_entry[way][8:0] == row_tag_next;
        row_fix_dirty[way] <= fix_entry[way][10];
        row_fix_age[way] <= fix_entry[way][11];
      end
    end
  end

  assign row_tag_next = m2_go ? m2_addr[17:9] : drain_s1_tag;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      row_raw_hit[way] = raw_entry[way][9] && raw_entry[way][8:0] == row_tag;
    end
  end

  assign row_hit = row_fix ? row_fix_hit : row_raw_hit;
  assign row_dirty = row_fix ? row_fix_dirty : {raw_entry[1][10], raw_entry[0][10]};
  assign row_age = row_fix ? row_fix_age : {raw_entry[1][11], raw_entry[0][11]};
  // an uncorrectable tag halts even when the buffer holds the row
  assign row_tag_bad = |row_entry_uncorrectable;
  assign row_tag_replay = !row_fix && !(&raw_entry_clean);
  // an uncorrectable entry has a nonzero syndrome, so clean raw entries need no uncorrectable check
  assign row_tag_usable = row_fix ? !row_tag_bad : (&raw_entry_clean);

  // load lookup
  logic       load_hit0;
  logic       load_hit1;
  logic       load_way;
  logic [1:0] load_index;
  logic       load_tag_bad;
  logic       load_tag_replay;
  logic       load_tag_ok;
  logic       load_word_bad;
  logic       load_line_dirty;
  logic       load_found;
  logic       load_fill;
  logic       load_refetch;
  logic       load_replay;
  logic       load_replay_q;

  assign load_hit0 = row_hit[0];
  assign load_hit1 = row_hit[1];
  assign load_way = !load_hit0;
  assign load_index = {load_way, m3_addr[0]};
  assign load_tag_bad = row_tag_bad;
  assign load_tag_replay = row_tag_replay;
  assign load_tag_ok = m3_go && row_tag_usable;
  assign load_word_bad = read_word_uncorrectable[load_index] && !read_word_poison[load_index];
  assign load_line_dirty = row_dirty[load_way];
  assign load_found = load_tag_ok && (load_hit0 || load_hit1);
  assign load_refetch = load_found && load_word_bad && !load_line_dirty;
  assign load_fill = (load_tag_ok && !(load_hit0 || load_hit1)) || load_refetch;
  assign load_replay = m3_go && !load_tag_bad && load_tag_replay;

  // load_data is loaded in every cycle, because an enable would add a mux after the late way select.
  // The cpu uses it only with load_resp_valid. The word is corrected in line: its way select comes from
  // the raw compare, and no hit decision waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_resp_valid <= 1'b0;
      load_hit <= 1'b0;
      load_data <= '0;
      load_poison <= 1'b0;
      load_fatal <= 1'b0;
      load_replay_q <= 1'b0;
    end else begin
      load_resp_valid <= m3_valid;
      load_hit <= load_found && !load_word_bad;
      load_data <= read_word[load_index];
      load_poison <= load_found && read_word_poison[load_index];
      load_fatal <= m3_go && (load_tag_bad || (load_found && load_word_bad && load_line_dirty));
      load_replay_q <= load_replay;
    end
  end

  // a load that is answered with a miss waits while its allocation request is registered, and a load that
  // takes a correction replay waits until its row's entries are in the buffer
  assign load_miss_pending = fill_pending || load_replay_q || !init_done || stopped;

  // capture of the corrected entries, from the load or the drain that found the error
  assign fix_capture = load_replay || drain_fix_request;
  assign fix_capture_set = load_replay ? m3_addr[8:1] : drain_fix_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
      fix_new <= 1'b0;
      fix_set <= '0;
      fix_entry <= '0;
      fix_shadow <= '0;
      tag_write_q <= 1'b0;
    end else begin
      tag_write_q <= tag_wen;
      fix_new <= fix_capture;
      // the corrected entries are registered in every cycle and copied in the cycle after a capture, which is
      // before the first compare on them (a read in the capture's cycle drops the buffer through fix_new)
      fix_shadow <= read_entry;
      if (fix_new) begin
        fix_entry <= fix_shadow;
      end
      if (fix_capture) begin
        fix_valid <= !tag_write_q && !tag_wen;
        fix_set <= fix_capture_set;
      end else if (tag_wen) begin
        fix_valid <= 1'b0;
      end
    end
  end

  // drains
  logic        lookup_request;
  logic        lookup_go;
  logic        lookup_read_go;
  logic        lookup_column;
  logic        drain_write_request;
  logic        drain_write_request_tag;
  logic        drain_write;
  logic [1:0]  drain_write_macro;
  logic [7:0]  drain_write_set;
  logic [47:0] drain_write_row;
  logic        drain_write_tag;
  logic [31:0] drain_write_tag_half;
  logic        drain_fill_request;
  logic [16:0] drain_fill_line;
  logic        drain_fill_refetch;
  logic        drain_fill_way;
  logic        drain_busy;
  logic        lookup_claim_data;

  drain_pipeline u_drain (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .enable                   (init_done && !stopped),
    .drain_valid              (drain_valid),
    .drain_ready              (drain_ready),
    .drain_addr               (drain_addr),
    .drain_data               (drain_data),
    .drain_be                 (drain_be),
    .drain_done               (drain_done),
    .drain_poison             (drain_poison),
    .fatal                    (drain_fatal),
    .load_go                  (load_go),
    .load_column              (load_addr[0]),
    .fill_busy                (fill_pending),
    .lookup_request           (lookup_request),
    .lookup_claim_data        (lookup_claim_data),
    .lookup_go                (lookup_go),
    .lookup_read_go           (lookup_read_go),
    .lookup_set               (lookup_set),
    .lookup_column            (lookup_column),
    .write_request            (drain_write_request),
    .write_request_tag        (drain_write_request_tag),
    .write_go                 (drain_write),
    .write_macro              (drain_write_macro),
    .write_set                (drain_write_set),
    .write_row                (drain_write_row),
    .write_tag                (drain_write_tag),
    .write_tag_half           (drain_write_tag_half),
    .s2_occupied              (drain_s2_valid),
    .s1_tag                   (drain_s1_tag),
    .read_hit                 (row_hit),
    .read_dirty               (row_dirty),
    .read_age                 (row_age),
    .read_tag_replay          (row_tag_replay),
    .read_tag_usable          (row_tag_usable),
    .read_entry_uncorrectable (row_entry_uncorrectable),
    .read_word                (raw_word),
    .read_check               (read_check),
    .read_word_clean          (raw_word_clean),
    .read_word_uncorrectable  (read_word_uncorrectable),
    .read_word_poison         (read_word_poison),
    .fix_request              (drain_fix_request),
    .fix_request_set          (drain_fix_set),
    .fill_request             (drain_fill_request),
    .fill_line                (drain_fill_line),
    .fill_refetch             (drain_fill_refetch),
    .fill_way                 (drain_fill_way),
    .busy                     (drain_busy)
  );

  // line allocation
  // a drain's request goes first, and a load that loses retries after load_miss_pending falls
  logic        fill_request;
  logic        fill_lookup;
  logic [7:0]  fill_set;
  logic        fill_way;
  logic        fill_victim_read;
  logic        fill_data_write;
  logic        fill_data_column;
  logic [47:0] fill_data_row;
  logic        fill_tag_write;
  logic [31:0] fill_tag_half;

  // The request is registered, and the allocation starts from the register in the next cycle. The
  // register counts as a running allocation for loads, drains and load_miss_pending.
  logic        fill_request_q;
  logic [16:0] fill_request_line;
  logic        fill_request_refetch;
  logic        fill_request_way;

  assign fill_request = !stopped && (drain_fill_request || (load_fill && !fill_pending));
  assign fill_pending = fill_busy || fill_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_request_q <= 1'b0;
      fill_request_line <= '0;
      fill_request_refetch <= 1'b0;
      fill_request_way <= 1'b0;
    end else begin
      fill_request_q <= fill_request;
      // the drain in S2 and the load in M3 never both hold a row, so the reader picks the request's fields,
      // and they are loaded in every cycle without a pending allocation
      if (!fill_pending) begin
        fill_request_line <= drain_s2_valid ? drain_fill_line : m3_addr[17:1];
        fill_request_refetch <= drain_s2_valid ? drain_fill_refetch : load_refetch;
        fill_request_way <= drain_s2_valid ? drain_fill_way : load_way;
      end
    end
  end

  // the line allocation has a clock of its own to balance the scan groups
  cache_fill u_fill (
    .clk                      (clk_fill),
    .rst_n                    (rst_n),
    .request                  (fill_request_q),
    .request_line             (fill_request_line),
    .request_refetch          (fill_request_refetch),
    .request_way              (fill_request_way),
    .drain_busy               (drain_busy),
    .busy                     (fill_busy),
    .fatal                    (fill_fatal),
    .lookup                   (fill_lookup),
    .set                      (fill_set),
    .way                      (fill_way),
    .victim_read              (fill_victim_read),
    .data_write               (fill_data_write),
    .data_column              (fill_data_column),
    .data_row                 (fill_data_row),
    .tag_write                (fill_tag_write),
    .tag_half                 (fill_tag_half),
    .read_entry               (read_entry),
    .read_entry_uncorrectable (read_entry_uncorrectable),
    .read_word                (read_word),
    .read_check               (read_check),
    .read_word_uncorrectable  (read_word_uncorrectable),
    .read_word_poison         (read_word_poison),
    .dbus_req_valid           (dbus_req_valid),
    .dbus_req_ready           (dbus_req_ready),
    .dbus_req_write           (dbus_req_write),
    .dbus_addr                (dbus_addr),
    .dbus_wdata               (dbus_wdata),
    .resp_valid               (resp_valid),
    .resp_client              (resp_client),
    .resp_index               (resp_index),
    .resp_word                (resp_word)
  );

  // scrub
  logic [4:0]      scrub_read_macros;
  logic            scrub_read_grant;
  logic [4:0]      scrub_write_macros;
  logic [63:0]     scrub_write_mask;
  logic            scrub_write_grant;
  logic [7:0]      scrub_row_q;
  logic [47:0]     scrub_write_row;
  logic [63:0]     scrub_write_tag_row;
  logic [4:0]      other_write;
  logic [4:0][7:0] macro_addr;

  cache_scrub u_scrub (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .enable                   (init_done),
    .scrub_valid              (scrub_valid),
    .scrub_ready              (scrub_ready),
    .scrub_macro              (scrub_macro),
    .scrub_row                (scrub_row),
    .scrub_done               (scrub_done),
    .scrub_corrected          (scrub_corrected),
    .scrub_fatal              (scrub_fatal),
    .read_macros              (scrub_read_macros),
    .read_grant               (scrub_read_grant),
    .write_macros             (scrub_write_macros),
    .write_mask               (scrub_write_mask),
    .write_grant              (scrub_write_grant),
    .row                      (scrub_row_q),
    .write_row                (scrub_write_row),
    .write_tag_row            (scrub_write_tag_row),
    .other_write              (other_write),
    .other_write_row          (macro_addr),
    .read_entry               (read_entry),
    .read_entry_single        (read_entry_single),
    .read_entry_uncorrectable (read_entry_uncorrectable),
    .read_word                (read_word),
    .read_check               (read_check),
    .read_word_single         (read_word_single),
    .read_word_uncorrectable  (read_word_uncorrectable),
    .read_word_poison         (read_word_poison),
    .read_word_poison_split   (read_word_poison_split)
  );

  // port use
  // the priority is initialization, loads, allocation, drain writes, drain lookups, scrub
  // the scrub and the address multiplexers look at the drain's requests, which come from flops, rather than at
  // its grants, so that the load does not ripple through the whole arbitration
  logic [4:0] load_read;
  logic [4:0] drain_write_claim;
  logic [4:0] lookup_claim;
  logic [4:0] fill_claim;
  logic [4:0] busy_claim;
  logic [4:0] lookup_read;
  logic [4:0] drain_write_use;
  logic [4:0] fill_read;
  logic [4:0] fill_write;
  logic [4:0] scrub_read;
  logic [4:0] scrub_write;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      load_read[macro] = load_go && load_addr[0] == macro[0];
      lookup_read[macro] = lookup_read_go && lookup_column == macro[0];
      drain_write_use[macro] = drain_write && drain_write_macro == macro[1:0];
      fill_read[macro] = fill_victim_read && fill_way == macro[1];
      fill_write[macro] = fill_data_write && fill_way == macro[1] && fill_data_column == macro[0];
      drain_write_claim[macro] = drain_write_request && drain_write_macro == macro[1:0];
      // the claim leaves out the in-flight matches of lookup_read_data, so that the scrub grant does not wait
      // for the address compares; a scrub read loses such a cycle to a lookup that forwards
      lookup_claim[macro] = lookup_claim_data && lookup_column == macro[0];
    end
    drain_write_claim[4] = drain_write_request && drain_write_request_tag;
    lookup_claim[4] = lookup_request;
    load_read[4] = load_go;
    lookup_read[4] = lookup_go;
    drain_write_use[4] = drain_write_tag;
    fill_read[4] = fill_lookup;
    fill_write[4] = fill_tag_write;
  end

  assign other_write = {5{initializing}} | drain_write_use | fill_write;
  assign fill_claim = fill_read | fill_write;
  assign busy_claim = {5{initializing}} | load_read | fill_claim | drain_write_claim | lookup_claim;
  assign scrub_read_grant = (scrub_read_macros & busy_claim) == 5'b0;
  assign scrub_write_grant = (scrub_write_macros & busy_claim) == 5'b0
                             && !(scrub_write_macros[4] && (drain_busy || fill_busy));
  assign scrub_read = scrub_read_grant ? scrub_read_macros : 5'b0;
  assign scrub_write = scrub_write_grant ? scrub_write_macros : 5'b0;

  // fault injection into the check bits of the next data or tag write
  // the mask is on every write row while armed, so writes to two data macros in the same cycle both take it
  logic inject_used;
  logic inject_data_armed;
  logic inject_tag_armed;
  logic inject_word;
  logic inject_tag;

  assign inject_data_armed = inject_target == 3'd5 && !inject_used && init_done;
  assign inject_tag_armed = inject_target == 3'd6 && !inject_used && init_done;
  assign inject_word = inject_data_armed && (|(other_write[3:0] | scrub_write[3:0]));
  assign inject_tag = inject_tag_armed && (other_write[4] || scrub_write[4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_word || inject_tag;
      if (inject_word || inject_tag) begin
        inject_used <= 1'b1;
      end else if (inject_done || (inject_target != 3'd5 && inject_target != 3'd6)) begin
        inject_used <= 1'b0;
      end
    end
  end

  // data macros: way w, word n in macro 2w+n, row = set
  logic [3:0]       data_men;
  logic [3:0]       data_wen;
  logic [3:0]       data_ren;
  logic [3:0][47:0] data_row;
  logic [3:0][47:0] data_din;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      data_ren[macro] = load_read[macro] || lookup_read[macro] || fill_read[macro] || scrub_read[macro];
      data_wen[macro] = other_write[macro] || scrub_write[macro];
      data_men[macro] = data_ren[macro] || data_wen[macro];
      if (!init_done) begin
        macro_addr[macro] = init_row;
      end else if (load_read[macro]) begin
        macro_addr[macro] = load_addr[8:1];
      end else if (fill_claim[macro]) begin
        macro_addr[macro] = fill_set;
      end else if (drain_write_claim[macro]) begin
        macro_addr[macro] = drain_write_set;
      end else if (lookup_claim[macro]) begin
        macro_addr[macro] = lookup_set;
      end else begin
        macro_addr[macro] = scrub_row_q;
      end
      if (!init_done) begin
        data_row[macro] = '0;
      end else if (drain_write_claim[macro]) begin
        data_row[macro] = drain_write_row;
      end else if (fill_write[macro]) begin
        data_row[macro] = fill_data_row;
      end else begin
        data_row[macro] = scrub_write_row;
      end
      data_din[macro] = data_row[macro] ^ {9'b0, inject_data_armed ? inject_mask[6:0] : 7'b0, 32'b0};
    end
  end

  // The bist bundle is registered once for the five macros, because the broadcast from the bist controller
  // is too long for one cycle. They run March C- a cycle behind the controller, which its drain covers.
  logic [$bits(bist_bus_t)-2:0] bist_fields;
  bist_bus_t                    bist_late;

  always_ff @(posedge clk or negedge bist.rst_n) begin
    if (!bist.rst_n) begin
      bist_fields <= '0;
    end else begin
      bist_fields <= bist[$bits(bist_bus_t)-1:1];
    end
  end

  // rst_n is the last field and stays unregistered
  assign bist_late = {bist_fields, bist.rst_n};

  for (genvar macro = 0; macro < 4; macro++) begin : data_macros
    sram_256x48 u_data (
      .clk       (clk),
      .men       (data_men[macro]),
      .wen       (data_wen[macro]),
      .ren       (data_ren[macro]),
      .addr      (macro_addr[macro]),
      .din       (data_din[macro]),
      .dout      (data_dout[macro]),
      .bist      (bist_late),
      .bist_fail (bist_fail[macro])
    );
  end

  // tag macro: way w in bits 32w+31 to 32w, written under the bit mask
  logic        tag_men;
  logic        tag_ren;
  logic [63:0] tag_row;
  logic [63:0] tag_din;
  logic [63:0] tag_bm;

  assign tag_ren = load_read[4] || lookup_read[4] || fill_read[4] || scrub_read[4];
  assign tag_wen = other_write[4] || scrub_write[4];
  assign tag_men = tag_ren || tag_wen;

  always_comb begin
    if (!init_done) begin
      macro_addr[4] = init_row;
    end else if (load_go) begin
      macro_addr[4] = load_addr[8:1];
    end else if (fill_claim[4]) begin
      macro_addr[4] = fill_set;
    end else if (drain_write_claim[4]) begin
      macro_addr[4] = drain_write_set;
    end else if (lookup_claim[4]) begin
      macro_addr[4] = lookup_set;
    end else begin
      macro_addr[4] = scrub_row_q;
    end
    if (!init_done) begin
      tag_row = '0;
      tag_bm = '1;
    end else if (drain_write_claim[4]) begin
      tag_row = {2{drain_write_tag_half}};
      tag_bm = drain_write_macro[1] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
    end else if (fill_tag_write) begin
      tag_row = {2{fill_tag_half}};
      tag_bm = fill_way ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
    end else begin
      tag_row = scrub_write_tag_row;
      tag_bm = scrub_write_mask;
    end
  end

  assign tag_din = tag_row ^ (inject_tag_armed ? {14'b0, inject_mask[12:7], 26'b0, inject_mask[5:0], 12'b0} : 64'b0);

  sram_256x64 u_tag (
    .clk       (clk),
    .men       (tag_men),
    .wen       (tag_wen),
    .ren       (tag_ren),
    .addr      (macro_addr[4]),
    .din       (tag_din),
    .bm        (tag_bm),
    .dout      (tag_dout),
    .dout_copy (tag_copy),
    .bist      (bist_late),
    .bist_fail (bist_fail[4])
  );

endmodule
