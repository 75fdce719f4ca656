module cache_scrub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // scrubber side
  input  logic             scrub_valid,
  output logic             scrub_ready,
  input  logic [2:0]       scrub_macro,
  input  logic [7:0]       scrub_row,
  output logic             scrub_done,
  output logic             scrub_corrected,
  output logic             scrub_fatal,

  // port requests, granted in cycles that nobody else uses the macros
  output logic [4:0]       read_macros,
  input  logic             read_grant,
  output logic [4:0]       write_macros,
  output logic [63:0]      write_mask,
  input  logic             write_grant,
  output logic [7:0]       row,
  output logic [47:0]      write_row,
  output logic [63:0]      write_tag_row,

  // writes by others in this cycle, for the atomic read-modify-write
  input  logic [4:0]       other_write,
  input  logic [4:0][7:0]  other_write_row,

  // decoded rows read two cycles earlier
  input  logic [1:0][11:0] read_entry,
  input  logic [1:0]       read_entry_single,
  input  logic [1:0]       read_entry_uncorrectable,
  input  logic [3:0][31:0] read_word,
  input  logic [3:0][6:0]  read_check,
  input  logic [3:0]       read_word_single,
  input  logic [3:0]       read_word_uncorrectable,
  input  logic [3:0]       read_word_poison,
  input  logic [3:0]       read_word_poison_split
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    ACCESS,
    CHECK,
    DECIDE,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    KEEP,
    WORD,
    TAG_ROW,
    INVALIDATE
  } action_t;

  state_t      state;
  action_t     action;
  logic [2:0]  macro;
  logic        clobbered;
  logic [31:0] word;
  logic [6:0]  word_check;
  logic        word_keep_check;
  logic        word_poison;
  logic [1:0][11:0] entry;
  logic        target_tag;
  logic [1:0]  column;
  logic [7:0]  scrub_row_q;
  logic        hit_by_other;

  assign target_tag = macro[2];
  assign column = macro[1:0];
  assign scrub_ready = enable && state == IDLE;

  // the tag row is read with every data row to learn whether its line is dirty
  assign read_macros = (state == READ) ? (target_tag ? 5'b10000 : (5'b10000 | (5'b00001 << column))) : 5'b00000;

  // decision on the row just read, registered in CHECK and acted on in DECIDE
  logic        tag_bad;
  logic        word_bad;
  logic        line_valid;
  logic        line_dirty;
  logic        fatal;
  logic        fatal_q;
  action_t     next_action;

  assign tag_bad = |read_entry_uncorrectable;
  assign word_bad = read_word_uncorrectable[column] && !read_word_poison[column];
  assign line_valid = column[1] ? read_entry[1][9] : read_entry[0][9];
  assign line_dirty = column[1] ? read_entry[1][10] : read_entry[0][10];

  always_comb begin
    fatal = 1'b0;
    next_action = KEEP;
    if (tag_bad) begin
      fatal = 1'b1;
    end else if (target_tag) begin
      if (|read_entry_single) begin
        next_action = TAG_ROW;
      end
    end else if (word_bad && line_valid && line_dirty) begin
      fatal = 1'b1;
    end else if (word_bad && line_valid) begin
      // a clean line is dropped and read again from memory on its next use
      next_action = INVALIDATE;
    end else if ((read_word_single[column] && !read_word_poison[column]) || read_word_poison_split[column]) begin
      next_action = WORD;
    end
  end

  // rewritten rows
  logic [6:0]       encode_check;
  logic [1:0][5:0]  entry_check;
  logic [11:0]      invalid_entry;
  logic [5:0]       invalid_check;

  secded_encode #(.DATA_BITS(32)) u_word_encode (
    .data  (word),
    .check (encode_check)
  );

  secded_encode #(.DATA_BITS(12)) u_entry0_encode (
    .data  (entry[0]),
    .check (entry_check[0])
  );

  secded_encode #(.DATA_BITS(12)) u_entry1_encode (
    .data  (entry[1]),
    .check (entry_check[1])
  );

  assign invalid_entry = column[1] ? {entry[1][11], 2'b00, entry[1][8:0]} : {entry[0][11], 2'b00, entry[0][8:0]};

  secded_encode #(.DATA_BITS(12)) u_invalid_encode (
    .data  (invalid_entry),
    .check (invalid_check)
  );

  assign row = scrub_row_q;
  assign write_row = {6'b0, {3{word_poison}}, word_keep_check ? word_check : encode_check, word};

  always_comb begin
    write_tag_row = {14'b0, entry_check[1], entry[1], 14'b0, entry_check[0], entry[0]};
    write_mask = '1;
    if (action == INVALIDATE) begin
      write_tag_row = {2{14'b0, invalid_check, invalid_entry}};
      write_mask = column[1] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
    end
  end

  always_comb begin
    write_macros = 5'b00000;
    if (state == WRITE && !clobbered && !hit_by_other) begin
      write_macros = (action == WORD) ? (5'b00001 << column) : 5'b10000;
    end
  end

  // another write to the row, or to its tag row, after our read cancels the write-back
  // the other writes are looked at one cycle late, which is safe because a write in the same cycle holds the port;
  // their rows are compared before the register, so that the write request does not wait for the compare
  // (the row changes only when leaving IDLE, and the match is used from ACCESS on)
  logic [4:0] recent_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_match <= '0;
    end else begin
      for (int index = 0; index < 5; index++) begin
        recent_match[index] <= other_write[index] && other_write_row[index] == scrub_row_q;
      end
    end
  end

  always_comb begin
    hit_by_other = 1'b0;
    for (int index = 0; index < 5; index++) begin
      if (recent_match[index] && (index == 4 || (index == 32'(column) && !target_tag))) begin
        hit_by_other = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      action <= KEEP;
      macro <= 3'd0;
      scrub_row_q <= 8'd0;
      clobbered <= 1'b0;
      word <= '0;
      word_check <= '0;
      word_keep_check <= 1'b0;
      word_poison <= 1'b0;
      entry <= '0;
      fatal_q <= 1'b0;
      scrub_done <= 1'b0;
      scrub_corrected <= 1'b0;
      scrub_fatal <= 1'b0;
    end else begin
      scrub_done <= 1'b0;
      scrub_corrected <= 1'b0;
      scrub_fatal <= 1'b0;
      if (state != IDLE && state != READ) begin
        clobbered <= clobbered | hit_by_other;
      end
      case (state)
        IDLE: begin
          if (scrub_valid && scrub_ready) begin
            state <= READ;
            macro <= scrub_macro;
            scrub_row_q <= scrub_row;
          end
        end
        READ: begin
          clobbered <= 1'b0;
          if (read_grant) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= DECIDE;
          action <= next_action;
          fatal_q <= fatal;
          word <= read_word[column];
          word_check <= read_check[column];
          word_keep_check <= read_word_uncorrectable[column] | read_word_poison[column];
          word_poison <= read_word_poison[column];
          entry <= read_entry;
        end
        DECIDE: begin
          if (fatal_q || action == KEEP) begin
            state <= IDLE;
            scrub_done <= 1'b1;
            scrub_fatal <= fatal_q;
          end else begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (clobbered || hit_by_other) begin
            state <= IDLE;
            scrub_done <= 1'b1;
          end else if (write_grant) begin
            state <= IDLE;
            scrub_done <= 1'b1;
            scrub_corrected <= action != INVALIDATE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
