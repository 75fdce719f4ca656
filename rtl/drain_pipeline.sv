module drain_pipeline
  import escalante_pkg::WORD_ADDR_BITS;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,

  // hold buffer side
  input  logic                      drain_valid,
  output logic                      drain_ready,
  input  logic [WORD_ADDR_BITS-1:0] drain_addr,
  input  logic [31:0]               drain_data,
  input  logic [3:0]                drain_be,
  output logic                      drain_done,
  output logic                      drain_poison,
  output logic                      fatal,

  // port use by others in this cycle
  input  logic                      load_go,
  input  logic                      load_column,
  input  logic                      fill_busy,

  // lookup: tag row, and both ways' word when the old word is needed
  output logic                      lookup_request,
  output logic                      lookup_claim_data,
  output logic                      lookup_go,
  output logic                      lookup_read_go,
  output logic [7:0]                lookup_set,
  output logic                      lookup_column,

  // write of the merged word, and of the tag half when the line turns dirty
  output logic                      write_request,
  output logic                      write_request_tag,
  output logic                      write_go,
  output logic [1:0]                write_macro,
  output logic [7:0]                write_set,
  output logic [47:0]               write_row,
  output logic                      write_tag,
  output logic [31:0]               write_tag_half,

  // rows read two cycles earlier: the tag row's hit, dirty and age bits for the address in S2 (raw, or from
  // the correction buffer), its syndrome checks, the raw words with their syndrome checks, and the corrected
  // words for a correction replay
  output logic                      s2_occupied,
  output logic [8:0]                s1_tag,
  input  logic [1:0]                read_hit,
  input  logic [1:0]                read_dirty,
  input  logic [1:0]                read_age,
  input  logic                      read_tag_replay,
  input  logic                      read_tag_usable,
  input  logic [1:0]                read_entry_uncorrectable,
  input  logic [3:0][31:0]          read_word,
  input  logic [3:0][6:0]           read_check,
  input  logic [3:0]                read_word_clean,
  input  logic [3:0]                read_word_uncorrectable,
  input  logic [3:0]                read_word_poison,

  // request to capture the corrected tag row into the correction buffer
  output logic                      fix_request,
  output logic [7:0]                fix_request_set,

  // allocation
  output logic                      fill_request,
  output logic [16:0]               fill_line,
  output logic                      fill_refetch,
  output logic                      fill_way,
  output logic                      busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int WRITE_DEPTH = 4;

  // accepted drains, in order
  logic [WORD_ADDR_BITS-1:0]                  queue_addr [QUEUE_DEPTH];
  logic [31:0]                                queue_data [QUEUE_DEPTH];
  logic [3:0]                                 queue_be [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                     queue_clk;
  logic [QUEUE_INDEX_BITS:0]                  head;
  logic [QUEUE_INDEX_BITS:0]                  issue;
  logic [QUEUE_INDEX_BITS:0]                  tail;
  logic                                       accept;
  logic                                       reload;

  assign drain_ready = enable && ((tail - head) != (QUEUE_INDEX_BITS + 1)'(QUEUE_DEPTH));
  assign accept = drain_valid & drain_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : slots
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (tail[QUEUE_INDEX_BITS-1:0] == QUEUE_INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    logic [WORD_ADDR_BITS+35:0] stored;

    always_ff @(posedge queue_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {drain_addr, drain_data, drain_be};
      end
    end

    assign queue_addr[entry] = stored[WORD_ADDR_BITS+35:36];
    assign queue_data[entry] = stored[35:4];
    assign queue_be[entry] = stored[3:0];
  end

  // stage registers
  logic                      s1_valid;
  logic [WORD_ADDR_BITS-1:0] s1_addr;
  logic [31:0]               s1_data;
  logic [3:0]                s1_be;
  logic                      s1_forward;
  logic [31:0]               s1_forward_word;
  logic                      s2_valid;
  logic [WORD_ADDR_BITS-1:0] s2_addr;
  logic [31:0]               s2_data;
  logic [3:0]                s2_be;
  logic                      s2_forward;
  logic [31:0]               s2_forward_word;

  // write queue, oldest in slot 0; entries move down when the oldest is written
  logic [WRITE_DEPTH-1:0][WORD_ADDR_BITS-1:0] write_addr;
  logic [WRITE_DEPTH-1:0]                     write_way;
  logic [WRITE_DEPTH-1:0][31:0]               write_word;
  logic [WRITE_DEPTH-1:0]                     write_dirty;
  logic [WRITE_DEPTH-1:0]                     write_age;
  logic [WRITE_DEPTH-1:0]                     write_valid;
  logic [WRITE_DEPTH-1:0]                     write_repair;
  logic [2:0]                                 write_count;

  // correction replay of an old word: the corrected word enters the write queue in the cycle after S2
  logic                      repair;
  logic                      repair_valid;
  logic [WORD_ADDR_BITS-1:0] repair_addr;
  logic                      repair_way;
  logic [31:0]               repair_raw;
  logic [6:0]                repair_check;
  logic [31:0]               repair_word;
  logic                      repair_single_unused;
  logic                      repair_bad_unused;

  // lookup candidate
  logic [WORD_ADDR_BITS-1:0] lookup_addr;
  logic [31:0]               lookup_data;
  logic [3:0]                lookup_be;
  logic                      lookup_pending;
  logic                      lookup_full;
  logic                      lookup_read_data;
  logic                      s1_same;
  logic                      s2_same;
  logic                      write_same;
  logic [31:0]               write_same_word;
  logic                      room;

  assign lookup_pending = issue != tail && !reload;
  assign lookup_full = lookup_be == 4'hf;
  assign s1_same = s1_valid && s1_addr == lookup_addr;
  assign s2_same = s2_valid && s2_addr == lookup_addr;

  // queued writes to the same word
  logic [WRITE_DEPTH-1:0] write_hit;

  always_comb begin
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      write_hit[slot] = write_valid[slot] && write_addr[slot] == lookup_addr;
    end
  end

  assign write_same = |write_hit;

  always_comb begin
    write_same_word = '0;
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      if (write_hit[slot]) begin
        write_same_word = write_word[slot];
      end
    end
  end

  // a partial word whose word is still in flight takes the youngest in-flight copy instead of the macro
  assign lookup_read_data = !lookup_full && !s1_same && !s2_same && !write_same;
  assign lookup_set = lookup_addr[8:1];
  assign lookup_column = lookup_addr[0];

  // every drain past the lookup must find a free write slot even while loads hold the port
  // room is registered from this cycle's occupancy as if S2 pushed and nothing was squashed; a squash
  // reloads the candidate, so no lookup is requested in a cycle where that bound is above the true count
  logic [2:0] occupancy_next;

  assign occupancy_next = 3'(lookup_go) + 3'(s1_valid) + 3'(s2_valid || repair_valid) + write_count - 3'(write_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= occupancy_next < 3'(WRITE_DEPTH);
    end
  end

  // write stage
  logic [WORD_ADDR_BITS-1:0] head_addr;
  logic [6:0]                head_check;
  logic [11:0]               head_entry;
  logic [5:0]                head_entry_check;
  logic                      write_stall;
  logic                      lookup_clear;

  assign head_addr = write_addr[0];
  assign write_stall = load_go && (load_column == head_addr[0] || write_dirty[0]);
  assign write_request = write_valid[0];
  assign write_request_tag = write_dirty[0];
  assign write_go = write_request && !write_stall;
  assign write_macro = {write_way[0], head_addr[0]};
  assign write_set = head_addr[8:1];
  assign write_tag = write_go && write_dirty[0];
  assign head_entry = {write_age[0], 1'b1, 1'b1, head_addr[17:9]};

  secded_encode #(.DATA_BITS(32)) u_word_encode (
    .data  (write_word[0]),
    .check (head_check)
  );

  secded_encode #(.DATA_BITS(12)) u_entry_encode (
    .data  (head_entry),
    .check (head_entry_check)
  );

  assign write_row = {6'b0, 3'b000, head_check, write_word[0]};
  assign write_tag_half = {14'b0, head_entry_check, head_entry};

  // a write that a load holds back needs no term here, because the same load holds back the lookup
  assign lookup_request = lookup_pending && enable && !fill_busy && room;
  assign lookup_claim_data = lookup_request && !lookup_full;
  assign lookup_clear = !(write_request && write_request_tag)
                        && !(lookup_read_data && write_request && head_addr[0] == lookup_column);
  assign lookup_go = lookup_request && lookup_clear && !load_go;
  // the data read of the lookup, as one gate on lookup_read_data behind terms from flops and load_go
  assign lookup_read_go = lookup_read_data && lookup_request && !load_go && !(write_request && write_request_tag)
                          && !(write_request && head_addr[0] == lookup_column);

  // check and merge
  // The hit comes from the raw tag entries, or from the correction buffer when it held the row at the read,
  // and the syndromes are checked beside the compare. A correctable error in a tag entry or in the old word
  // takes a correction replay: the drain and every younger one are squashed and issued again, with the
  // corrected entries in the buffer or the corrected old word in the write queue.
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic        way;
  logic [1:0]  old_index;
  logic        old_from_macro;
  logic [31:0] way0_word;
  logic [31:0] way1_word;
  logic [31:0] old_word;
  logic        old_uncorrectable;
  logic        old_single;
  logic        old_poison;
  logic        line_age;
  logic        line_dirty;
  logic [31:0] merged;
  logic        tag_bad;
  logic        tag_replay;
  logic        tag_ok;
  logic        miss;
  logic        refetch;
  logic        bad_dirty;
  logic        poisoned;
  logic        settled;
  logic        push;
  logic        squash;

  assign s1_tag = s1_addr[17:9];
  // qualified with s2_valid, so that the way select of the merge has a fanout tree of its own
  assign s2_occupied = s2_valid;
  assign hit0 = s2_valid && read_hit[0];
  assign hit1 = s2_valid && read_hit[1];
  assign hit = hit0 | hit1;
  assign way = !hit0;
  assign old_index = {way, s2_addr[0]};
  assign old_from_macro = (s2_be != 4'hf) && !s2_forward;
  // the column picks both ways' words early, the late way select comes last
  assign way0_word = read_word[{1'b0, s2_addr[0]}];
  assign way1_word = read_word[{1'b1, s2_addr[0]}];
  assign old_word = s2_forward ? s2_forward_word : (way ? way1_word : way0_word);
  assign old_uncorrectable = old_from_macro && read_word_uncorrectable[old_index];
  assign old_single = old_from_macro && !read_word_clean[old_index] && !read_word_uncorrectable[old_index];
  assign old_poison = old_from_macro && read_word_poison[old_index];
  assign line_dirty = way ? read_dirty[1] : read_dirty[0];
  assign line_age = way ? read_age[1] : read_age[0];

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[byte_index*8 +: 8] = s2_be[byte_index] ? s2_data[byte_index*8 +: 8] : old_word[byte_index*8 +: 8];
    end
  end

  // an uncorrectable tag halts even when the buffer holds the row
  assign tag_bad = s2_valid && (|read_entry_uncorrectable);
  assign tag_replay = s2_valid && !tag_bad && read_tag_replay;
  assign tag_ok = s2_valid && read_tag_usable;
  assign miss = tag_ok && !hit;
  // a poisoned merge is reported on its own drain_done, so it waits until older writes are out
  assign settled = write_count == 3'd0;
  assign poisoned = tag_ok && hit && old_poison && settled;
  assign bad_dirty = tag_ok && hit && !old_poison && old_uncorrectable && line_dirty;
  assign refetch = tag_ok && hit && !old_poison && old_uncorrectable && !line_dirty;
  assign repair = tag_ok && hit && !old_poison && old_single;
  // an old word with a zero syndrome is neither single nor uncorrectable
  assign push = tag_ok && hit && !old_poison && (!old_from_macro || read_word_clean[old_index]);
  assign squash = s2_valid && !push;
  assign fix_request = tag_replay;
  assign fix_request_set = s2_addr[8:1];

  // old word for the drain entering s1: the merge leaving s2 is younger than any queued write
  // no term waits for push, because a drain behind one that does not push is squashed
  logic        enter_forward;
  logic [31:0] enter_forward_word;

  assign enter_forward = s2_same || write_same;
  assign enter_forward_word = s2_same ? merged : write_same_word;

  assign fill_request = (miss | refetch) && !fill_busy;
  assign fill_line = s2_addr[17:1];
  assign fill_refetch = refetch;
  assign fill_way = way;
  assign fatal = tag_bad | bad_dirty;

  // the candidate for the next lookup is kept in flops, so that the queue read is off the port arbitration path
  // after a squash it is read again from the queue in the next cycle, which keeps squash off the wide multiplexer
  logic [QUEUE_INDEX_BITS:0]   following;
  logic [QUEUE_INDEX_BITS-1:0] following_slot;
  logic [QUEUE_INDEX_BITS-1:0] issue_slot;
  logic [WORD_ADDR_BITS+35:0]  arriving_entry;
  logic [WORD_ADDR_BITS+35:0]  stay_entry;
  logic [WORD_ADDR_BITS+35:0]  following_stored;
  logic [WORD_ADDR_BITS+35:0]  issue_stored;
  logic [WORD_ADDR_BITS+35:0]  following_entry;
  logic [WORD_ADDR_BITS+35:0]  issue_entry;

  assign following = issue + 1'b1;
  assign following_slot = following[QUEUE_INDEX_BITS-1:0];
  assign issue_slot = issue[QUEUE_INDEX_BITS-1:0];
  assign arriving_entry = {drain_addr, drain_data, drain_be};
  assign stay_entry = (accept && tail == issue) ? arriving_entry : {lookup_addr, lookup_data, lookup_be};
  assign following_stored = {queue_addr[following_slot], queue_data[following_slot], queue_be[following_slot]};
  assign issue_stored = {queue_addr[issue_slot], queue_data[issue_slot], queue_be[issue_slot]};
  assign following_entry = (accept && tail == following) ? arriving_entry : following_stored;
  assign issue_entry = (accept && tail == issue) ? arriving_entry : issue_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 1'b0;
      lookup_addr <= '0;
      lookup_data <= '0;
      lookup_be <= '0;
    end else begin
      reload <= squash;
      if (reload) begin
        {lookup_addr, lookup_data, lookup_be} <= issue_entry;
      end else if (lookup_go) begin
        {lookup_addr, lookup_data, lookup_be} <= following_entry;
      end else begin
        {lookup_addr, lookup_data, lookup_be} <= stay_entry;
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 1'b1;
      end
      if (push) begin
        head <= head + 1'b1;
      end
      if (squash) begin
        issue <= head;
      end else if (lookup_go) begin
        issue <= issue + 1'b1;
      end
    end
  end

  // stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_addr <= '0;
      s1_data <= '0;
      s1_be <= '0;
      s1_forward <= 1'b0;
      s1_forward_word <= '0;
      s2_valid <= 1'b0;
      s2_addr <= '0;
      s2_data <= '0;
      s2_be <= '0;
      s2_forward <= 1'b0;
      s2_forward_word <= '0;
    end else begin
      s1_valid <= lookup_go && !squash;
      s1_addr <= lookup_addr;
      s1_data <= lookup_data;
      s1_be <= lookup_be;
      s1_forward <= enter_forward;
      s1_forward_word <= enter_forward_word;
      s2_valid <= s1_valid && !squash;
      s2_addr <= s1_addr;
      s2_data <= s1_data;
      s2_be <= s1_be;
      if (s2_valid && s2_addr == s1_addr) begin
        s2_forward <= 1'b1;
        s2_forward_word <= merged;
      end else begin
        s2_forward <= s1_forward;
        s2_forward_word <= s1_forward_word;
      end
    end
  end

  // corrected old word of a correction replay, written in the cycle after S2 like a merge, without a tag
  // write and without drain_done; the repeated drain then takes it from the write queue or the macro
  // the raw old word and its check bits are registered in S2 and corrected in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repair_valid <= 1'b0;
      repair_addr <= '0;
      repair_way <= 1'b0;
      repair_raw <= '0;
      repair_check <= '0;
    end else begin
      repair_valid <= repair;
      if (s2_valid) begin
        repair_addr <= s2_addr;
        repair_way <= way;
        repair_raw <= old_word;
        repair_check <= read_check[old_index];
      end
    end
  end

  secded_decode #(.DATA_BITS(32)) u_repair_decode (
    .data          (repair_raw),
    .check         (repair_check),
    .corrected     (repair_word),
    .single_error  (repair_single_unused),
    .uncorrectable (repair_bad_unused)
  );

  // write queue
  // the first slot that is free after this cycle's move is written whenever s2 holds a drain, before push is
  // known; a squashed S2 leaves S2 empty in the next cycle, which is when a corrected word enters
  logic                      enter_valid;
  logic                      enter_push;
  logic [WORD_ADDR_BITS-1:0] enter_addr;
  logic                      enter_way;
  logic [31:0]               enter_word;
  logic                      enter_dirty;
  logic [WORD_ADDR_BITS+32:0] enter_entry;
  logic [WRITE_DEPTH-1:0]    last;
  logic [WRITE_DEPTH-1:0]    first_free;

  assign enter_valid = s2_valid || repair_valid;
  assign enter_push = push || repair_valid;
  assign enter_entry = repair_valid ? {repair_addr, repair_way, repair_word} : {s2_addr, way, merged};
  assign {enter_addr, enter_way, enter_word} = enter_entry;
  assign enter_dirty = !repair_valid && !line_dirty;

  always_comb begin
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      last[slot] = write_valid[slot] && (slot == WRITE_DEPTH - 1 || !write_valid[(slot + 1) % WRITE_DEPTH]);
      first_free[slot] = !write_valid[slot] && (slot == 0 || write_valid[(slot + WRITE_DEPTH - 1) % WRITE_DEPTH]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_repair <= '0;
      write_count <= 3'd0;
      write_addr <= '0;
      write_way <= '0;
      write_word <= '0;
      write_dirty <= '0;
      write_age <= '0;
    end else begin
      for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
        if (write_go) begin
          if (slot < WRITE_DEPTH - 1) begin
            write_valid[slot] <= write_valid[slot + 1] || (enter_push && last[slot]);
          end else begin
            write_valid[slot] <= enter_push && last[slot];
          end
          if (enter_valid && last[slot]) begin
            write_addr[slot] <= enter_addr;
            write_way[slot] <= enter_way;
            write_word[slot] <= enter_word;
            write_dirty[slot] <= enter_dirty;
            write_age[slot] <= line_age;
            write_repair[slot] <= repair_valid;
          end else if (slot < WRITE_DEPTH - 1) begin
            write_addr[slot] <= write_addr[slot + 1];
            write_way[slot] <= write_way[slot + 1];
            write_word[slot] <= write_word[slot + 1];
            write_dirty[slot] <= write_dirty[slot + 1];
            write_age[slot] <= write_age[slot + 1];
            write_repair[slot] <= write_repair[slot + 1];
          end
        end else begin
          if (enter_push && first_free[slot]) begin
            write_valid[slot] <= 1'b1;
          end
          if (enter_valid && first_free[slot]) begin
            write_addr[slot] <= enter_addr;
            write_way[slot] <= enter_way;
            write_word[slot] <= enter_word;
            write_dirty[slot] <= enter_dirty;
            write_age[slot] <= line_age;
            write_repair[slot] <= repair_valid;
          end
        end
      end
      if (enter_push && !write_go) begin
        write_count <= write_count + 3'd1;
      end else if (write_go && !enter_push) begin
        write_count <= write_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
      drain_poison <= 1'b0;
    end else begin
      drain_done <= (write_go && !write_repair[0]) | poisoned;
      drain_poison <= poisoned;
    end
  end

  assign busy = s1_valid | s2_valid | repair_valid | (write_count != 3'd0);

endmodule
