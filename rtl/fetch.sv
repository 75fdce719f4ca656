module fetch
  import escalante_pkg::WORD_ADDR_BITS;
  import escalante_pkg::bist_bus_t;
  import escalante_pkg::INJECT_ICACHE_DATA;
  import escalante_pkg::INJECT_ICACHE_TAG;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic                      init_done,

  // cpu
  output logic                      fetch_valid,
  output logic [31:0]               fetch_pc,
  output logic [31:0]               fetch_instr,
  output logic                      fetch_poison,
  output logic                      fetch_range_error,
  input  logic                      decode_ready,
  input  logic                      redirect_valid,
  input  logic [31:0]               redirect_pc,
  input  logic                      fetch_stop,

  // line fill
  output logic                      ifill_req_valid,
  input  logic                      ifill_req_ready,
  output logic [WORD_ADDR_BITS-1:0] ifill_addr,
  input  logic                      resp_valid,
  input  logic                      resp_client,
  input  logic [1:0]                resp_index,
  input  logic [38:0]               resp_word,

  // scrubber
  input  logic                      scrub_valid,
  output logic                      scrub_ready,
  input  logic [2:0]                scrub_macro,
  input  logic [7:0]                scrub_row,
  output logic                      scrub_done,
  output logic                      scrub_corrected,
  output logic                      scrub_fatal,

  // fault injection
  input  logic [2:0]                inject_target,
  input  logic [6:0]                inject_mask,
  output logic                      inject_done,

  // memory bist
  input  bist_bus_t                 bist,
  output logic [4:0]                bist_fail
);

  // tag row: [7:0] tag, [8] valid, [13:9] check bits, rest zero
  localparam int TAG_BITS = 8;
  localparam int TAG_CHECK_BITS = 5;

  // macro port, registered beside the macros' inputs
  logic [7:0]            port_addr_q;
  logic [3:0]            data_men_q;
  logic [3:0]            data_wen_q;
  logic [3:0]            data_ren_q;
  logic                  tag_men_q;
  logic                  tag_wen_q;
  logic                  tag_ren_q;
  logic [47:0]           data_din_q;
  logic [31:0]           tag_din_q;

  logic [7:0]            port_addr;
  logic [3:0]            data_wen;
  logic [3:0]            data_ren;
  logic                  tag_wen;
  logic                  tag_ren;
  logic [47:0]           data_din;
  logic [31:0]           tag_din;

  logic [3:0][47:0]      data_dout;
  logic [31:0]           tag_dout;

  // initialization
  logic                  init_active_q;
  logic [7:0]            init_row_q;

  // sequencer
  logic [31:2]           pc_q;
  logic [15:0]           line;
  logic [15:0]           next_line;
  logic [7:0]            next_tag_q;
  logic                  last_word;
  logic                  advance_ready;
  logic                  load_current;
  logic                  pc_out_of_range;
  logic                  stopped_q;
  logic                  pc_load;
  logic                  clk_pc;
  logic                  kill;
  logic                  output_free;
  logic                  have_instruction;
  logic                  advance;
  logic                  emit_range_error;
  logic                  crossing;
  logic                  output_load;
  logic [31:0]           instruction;
  logic                  instruction_poison;

  logic                  fetch_valid_q;
  logic [31:2]           fetch_pc_q;
  logic [31:0]           fetch_instr_q;
  logic                  fetch_poison_q;
  logic                  fetch_range_error_q;

  // line buffers
  logic                  current_valid_q;
  logic [3:0][31:0]      current_word_q;
  logic [3:0]            current_poison_q;
  logic                  next_valid_q;
  logic                  next_tried_q;
  logic [3:0][31:0]      next_word_q;
  logic [3:0]            next_poison_q;
  logic                  load_next;
  logic                  current_from_line;
  logic                  clk_current;
  logic                  clk_next;

  // line reads
  logic                  read_f1_q;
  logic                  read_f2_q;
  logic                  read_f3_q;
  logic                  read_next_f1_q;
  logic                  read_next_f2_q;
  logic                  read_next_f3_q;
  logic                  redirect_read;
  logic                  read_current_wanted;
  logic                  read_next_wanted;
  logic                  read_now;
  logic                  read_for_next;
  logic [7:0]            read_row;

  // line check in F3
  logic [3:0][31:0]      word_corrected;
  logic [3:0]            word_single;
  logic [3:0]            word_uncorrectable;
  logic [3:0]            word_poison;
  logic [3:0]            word_delivered_poison;
  logic                  line_broken;
  logic [3:0]            refetched_words_q;
  logic [3:0]            failed_again;
  logic [3:0]            word_poison_mixed;
  logic [8:0]            tag_corrected;
  logic                  tag_single;
  logic                  tag_uncorrectable;
  logic [7:0]            expected_tag;
  logic                  line_hit;
  logic                  line_good;
  logic                  arrive_current;
  logic                  arrive_next;

  // fill
  logic                  fill_active_q;
  logic [15:0]           fill_line_q;
  logic                  fill_request_q;
  logic                  fill_word_pending_q;
  logic [1:0]            fill_word_index_q;
  logic [1:0]            fill_count_q;
  logic                  fill_start;
  logic                  fill_write_now;
  logic                  fill_last_word;
  logic [31:0]           fill_corrected;
  logic                  fill_single;
  logic                  fill_uncorrectable;
  logic [38:0]           fill_word_q;
  logic                  fill_poison_q;
  logic [47:0]           fill_row;
  logic [TAG_CHECK_BITS-1:0] fill_tag_check;

  // write-back check bits, shared by fill and scrub
  logic [31:0]           encode_data;
  logic [6:0]            encode_check;

  // scrub
  logic                  scrub_busy_q;
  logic [2:0]            scrub_macro_q;
  logic [7:0]            scrub_row_q;
  logic                  scrub_read_pending_q;
  logic                  scrub_f1_q;
  logic                  scrub_f2_q;
  logic                  scrub_f3_q;
  logic                  scrub_f4_q;
  logic                  scrub_cancel_q;
  logic                  scrub_accept;
  logic                  scrub_read_now;
  logic                  scrub_row_written;
  logic                  scrub_cancel;
  logic [38:0]           scrub_dout;
  logic                  scrub_single;
  logic                  scrub_uncorrectable;
  logic                  scrub_poison;
  logic                  scrub_poison_mixed;
  logic                  scrub_data_fix;
  logic                  scrub_data_invalidate;
  logic                  scrub_tag_row;
  logic                  scrub_fix_data_q;
  logic                  scrub_fix_tag_q;
  logic                  scrub_invalidate_q;
  logic                  scrub_poison_q;
  logic [38:0]           scrub_word_q;
  logic [TAG_CHECK_BITS-1:0] scrub_tag_check;
  logic                  scrub_fix_data;
  logic                  scrub_fix_tag;
  logic                  scrub_invalidate;
  logic                  scrub_claim;
  logic                  scrub_done_q;
  logic                  scrub_corrected_q;

  // fault injection
  logic                  inject_spent_q;
  logic                  inject_data_armed;
  logic                  inject_tag_armed;
  logic                  inject_data_now;
  logic                  inject_tag_now;
  logic                  inject_done_q;

  // memory bist
  logic [$bits(bist_bus_t)-2:0] bist_fields_q;
  bist_bus_t             bist_late;

  // The bist bundle is registered once for the five macros, because the broadcast from the bist controller
  // is too long for one cycle. They run March C- a cycle behind the controller, which its drain covers.
  always_ff @(posedge clk or negedge bist.rst_n) begin
    if (!bist.rst_n) begin
      bist_fields_q <= '0;
    end else begin
      bist_fields_q <= bist[$bits(bist_bus_t)-1:1];
    end
  end

  // rst_n is the last field and stays unregistered
  assign bist_late = {bist_fields_q, bist.rst_n};

  // macros
  for (genvar n = 0; n < 4; n++) begin : data_macro
    sram_256x48 u_sram (
      .clk       (clk),
      .men       (data_men_q[n]),
      .wen       (data_wen_q[n]),
      .ren       (data_ren_q[n]),
      .addr      (port_addr_q),
      .din       (data_din_q),
      .dout      (data_dout[n]),
      .bist      (bist_late),
      .bist_fail (bist_fail[n])
    );
  end

  sram_256x32 u_tag_sram (
    .clk       (clk),
    .men       (tag_men_q),
    .wen       (tag_wen_q),
    .ren       (tag_ren_q),
    .addr      (port_addr_q),
    .din       (tag_din_q),
    .dout      (tag_dout),
    .bist      (bist_late),
    .bist_fail (bist_fail[4])
  );

  // F3 line check
  for (genvar n = 0; n < 4; n++) begin : word_check
    secded_decode #(.DATA_BITS(32)) u_decode (
      .data          (data_dout[n][31:0]),
      .check         (data_dout[n][38:32]),
      .corrected     (word_corrected[n]),
      .single_error  (word_single[n]),
      .uncorrectable (word_uncorrectable[n])
    );

    assign word_poison[n] = (data_dout[n][39] & data_dout[n][40])
                          | (data_dout[n][39] & data_dout[n][41])
                          | (data_dout[n][40] & data_dout[n][41]);
    assign word_poison_mixed[n] = (data_dout[n][39] | data_dout[n][40] | data_dout[n][41])
                                & !(data_dout[n][39] & data_dout[n][40] & data_dout[n][41]);
  end

  secded_decode #(.DATA_BITS(TAG_BITS + 1)) u_tag_decode (
    .data          (tag_dout[TAG_BITS:0]),
    .check         (tag_dout[TAG_BITS+TAG_CHECK_BITS:TAG_BITS+1]),
    .corrected     (tag_corrected),
    .single_error  (tag_single),
    .uncorrectable (tag_uncorrectable)
  );

  assign line = pc_q[19:4];
  assign next_line = line + 16'd1;
  assign pc_out_of_range = |pc_q[31:20];

  assign expected_tag = read_next_f3_q ? next_tag_q : line[15:8];
  assign line_hit = !tag_uncorrectable && tag_corrected[TAG_BITS] && tag_corrected[TAG_BITS-1:0] == expected_tag;

  // A word that is uncorrectable again in the first read after its line was refetched for it has a permanent fault.
  // It is delivered as poisoned instead of being refetched once more, so that fetch cannot loop on it.
  assign failed_again = word_uncorrectable & ~word_poison & refetched_words_q
                      & {4{!read_next_f3_q && fill_line_q == line}};
  assign line_broken = |(word_uncorrectable & ~word_poison & ~failed_again);
  assign line_good = line_hit && !line_broken;
  assign word_delivered_poison = word_poison | failed_again;

  assign arrive_current = read_f3_q && !read_next_f3_q;
  assign arrive_next = read_f3_q && read_next_f3_q;

  // sequencer
  assign kill = redirect_valid || fetch_stop;
  assign output_free = !fetch_valid_q || decode_ready;
  assign have_instruction = current_valid_q || (arrive_current && line_good);
  assign advance_ready = !kill && output_free && !stopped_q && !pc_out_of_range;
  assign advance = advance_ready && have_instruction;
  assign emit_range_error = !kill && output_free && !stopped_q && pc_out_of_range;
  assign last_word = pc_q[3:2] == 2'd3;
  assign crossing = advance && last_word;

  always_comb begin
    if (current_valid_q) begin
      instruction = current_word_q[pc_q[3:2]];
      instruction_poison = current_poison_q[pc_q[3:2]];
    end else begin
      instruction = word_corrected[pc_q[3:2]];
      instruction_poison = word_delivered_poison[pc_q[3:2]];
    end
  end

  // The pc register is clock gated so that the F3 line check reaches a single enable pin instead of thirty
  // multiplexers. The gate is also open during reset, so that pc_q sees a clock edge while the reset is asserted
  // when a simulation starts from random state with the reset already low.
  // the line check enters the gate enables last
  assign pc_load = !rst_n
                || (redirect_valid && !fetch_stop)
                || (advance_ready && current_valid_q)
                || (advance_ready && arrive_current && line_hit && !line_broken);

  clock_gate u_pc_gate (
    .clk         (clk),
    .enable      (pc_load),
    .test_enable (scan_en),
    .gated_clk   (clk_pc)
  );

  always_ff @(posedge clk_pc or negedge rst_n) begin
    if (!rst_n) begin
      pc_q <= 30'd0;
    end else if (redirect_valid) begin
      pc_q <= redirect_pc[31:2];
    end else begin
      pc_q <= pc_q + 30'd1;
    end
  end

  // The tag of the line after the pc's is kept in a register beside the pc, which takes the line increment
  // off the tag compare of F3.
  always_ff @(posedge clk_pc or negedge rst_n) begin
    if (!rst_n) begin
      next_tag_q <= 8'd0;
    end else if (redirect_valid) begin
      next_tag_q <= redirect_pc[19:12] + 8'(redirect_pc[11:4] == 8'hff);
    end else if (last_word) begin
      next_tag_q <= line[15:8] + 8'(line[7:1] == 7'h7f);
    end
  end

  next_tag_kept: assert property (@(posedge clk) disable iff (!rst_n) next_tag_q == next_line[15:8]);

  // after a range error or a halt, fetch waits for a redirect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
    end else if (redirect_valid && !fetch_stop) begin
      stopped_q <= 1'b0;
    end else if (fetch_stop || emit_range_error) begin
      stopped_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else if (kill) begin
      fetch_valid_q <= 1'b0;
    end else if (output_free) begin
      fetch_valid_q <= advance || emit_range_error;
    end
  end

  // The output word is loaded before the line check has finished, and fetch_valid alone depends on it, which keeps
  // the F3 check off the enables of these registers.
  assign output_load = !kill && output_free && !stopped_q && (pc_out_of_range || current_valid_q || arrive_current);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc_q <= 30'd0;
      fetch_instr_q <= 32'd0;
      fetch_poison_q <= 1'b0;
      fetch_range_error_q <= 1'b0;
    end else if (output_load) begin
      fetch_pc_q <= pc_q;
      fetch_instr_q <= pc_out_of_range ? 32'd0 : instruction;
      fetch_poison_q <= !pc_out_of_range && instruction_poison;
      fetch_range_error_q <= pc_out_of_range;
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_pc = {fetch_pc_q, 2'b00};
  assign fetch_instr = fetch_instr_q;
  assign fetch_poison = fetch_poison_q;
  assign fetch_range_error = fetch_range_error_q;

  // line buffers
  // A next line that arrives while the pc leaves the current line goes straight to the current buffer. The data
  // select does not wait for the line check, and neither do the clock enables: a buffer takes every line that
  // arrives for it, and its valid flag alone depends on the check, because a buffer that is not valid is never read.
  assign load_next = arrive_next;
  assign load_current = (advance_ready && current_valid_q && last_word) || arrive_current;

  arrival_into_empty: assert property (@(posedge clk) disable iff (!rst_n)
    kill || !(arrive_current && current_valid_q) && !(arrive_next && next_valid_q));
  assign current_from_line = arrive_next || (arrive_current && !(pc_q[3:2] == 2'd3 && output_free));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_tried_q <= 1'b0;
    end else if (kill) begin
      current_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_tried_q <= 1'b0;
    end else if (crossing) begin
      current_valid_q <= next_valid_q || (arrive_next && line_good);
      next_valid_q <= 1'b0;
      next_tried_q <= 1'b0;
    end else begin
      if (arrive_current && line_good) begin
        current_valid_q <= 1'b1;
      end
      if (arrive_next) begin
        next_valid_q <= line_good;
        next_tried_q <= !line_good;
      end
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clk   (clk_current)
  );

  always_ff @(posedge clk_current or negedge rst_n) begin
    if (!rst_n) begin
      current_word_q <= '0;
      current_poison_q <= 4'd0;
    end else if (current_from_line) begin
      current_word_q <= word_corrected;
      current_poison_q <= word_delivered_poison;
    end else begin
      current_word_q <= next_word_q;
      current_poison_q <= next_poison_q;
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (clk_next)
  );

  always_ff @(posedge clk_next or negedge rst_n) begin
    if (!rst_n) begin
      next_word_q <= '0;
      next_poison_q <= 4'd0;
    end else begin
      next_word_q <= word_corrected;
      next_poison_q <= word_delivered_poison;
    end
  end

  // line reads, one in flight
  // The next line may be requested while the current one is being checked in F3, to keep one instruction a cycle.
  assign redirect_read = redirect_valid && !fetch_stop && redirect_pc[31:20] == 12'd0;
  assign read_current_wanted = !current_valid_q && !read_f1_q && !read_f2_q && !read_f3_q && !pc_out_of_range
                             && !stopped_q;
  // the line after the last one below 1 MiB is out of range, so its wrapped row is not read
  assign read_next_wanted = (current_valid_q || arrive_current) && !next_valid_q && !next_tried_q
                          && !read_f1_q && !read_f2_q && !arrive_next && !pc_out_of_range && !stopped_q
                          && line != 16'hFFFF;

  always_comb begin
    read_now = 1'b0;
    read_for_next = 1'b0;
    read_row = line[7:0];
    if (!init_active_q && !fill_active_q && !scrub_claim) begin
      if (redirect_read) begin
        read_now = 1'b1;
        read_row = redirect_pc[11:4];
      end else if (!kill && read_current_wanted) begin
        read_now = 1'b1;
      end else if (!kill && read_next_wanted) begin
        read_now = 1'b1;
        read_for_next = !crossing;
        read_row = next_line[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_f1_q <= 1'b0;
      read_f2_q <= 1'b0;
      read_f3_q <= 1'b0;
      read_next_f1_q <= 1'b0;
      read_next_f2_q <= 1'b0;
      read_next_f3_q <= 1'b0;
    end else begin
      read_f1_q <= read_now;
      read_f2_q <= read_f1_q && !kill;
      read_f3_q <= read_f2_q && !kill;
      read_next_f1_q <= read_for_next;
      read_next_f2_q <= read_next_f1_q && !crossing;
      read_next_f3_q <= read_next_f2_q && !crossing;
    end
  end

  // fill
  // Each word is decoded on arrival and written from a register, and one encoder serves fill and scrub writes.
  secded_decode #(.DATA_BITS(32)) u_fill_decode (
    .data          (resp_word[31:0]),
    .check         (resp_word[38:32]),
    .corrected     (fill_corrected),
    .single_error  (fill_single),
    .uncorrectable (fill_uncorrectable)
  );

  assign encode_data = scrub_f4_q && scrub_fix_data_q ? scrub_word_q[31:0] : fill_word_q[31:0];

  secded_encode #(.DATA_BITS(32)) u_encode (
    .data  (encode_data),
    .check (encode_check)
  );

  secded_encode #(.DATA_BITS(TAG_BITS + 1)) u_fill_tag_encode (
    .data  ({1'b1, fill_line_q[15:8]}),
    .check (fill_tag_check)
  );

  // an uncorrectable word is kept as it came, marked with three poison bits
  assign fill_row = fill_poison_q ? {6'd0, 3'b111, fill_word_q}
                                  : {6'd0, 3'b000, encode_check, fill_word_q[31:0]};

  assign fill_start = arrive_current && !line_good && !kill;
  assign fill_write_now = fill_word_pending_q && !scrub_claim && !init_active_q;
  assign fill_last_word = fill_count_q == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active_q <= 1'b0;
      fill_line_q <= 16'd0;
      fill_request_q <= 1'b0;
      fill_word_pending_q <= 1'b0;
      fill_word_index_q <= 2'd0;
      fill_word_q <= 39'd0;
      fill_poison_q <= 1'b0;
      fill_count_q <= 2'd0;
      refetched_words_q <= 4'd0;
    end else begin
      if (arrive_current) begin
        refetched_words_q <= 4'd0;
      end
      if (fill_start) begin
        fill_active_q <= 1'b1;
        fill_line_q <= line;
        fill_request_q <= 1'b1;
        fill_count_q <= 2'd0;
        refetched_words_q <= line_hit ? (word_uncorrectable & ~word_poison) : 4'd0;
      end
      if (fill_request_q && ifill_req_ready) begin
        fill_request_q <= 1'b0;
      end
      if (fill_write_now) begin
        fill_word_pending_q <= 1'b0;
        fill_count_q <= fill_count_q + 2'd1;
        if (fill_last_word) begin
          fill_active_q <= 1'b0;
        end
      end
      if (resp_valid && !resp_client && fill_active_q) begin
        fill_word_pending_q <= 1'b1;
        fill_word_index_q <= resp_index;
        fill_word_q <= fill_uncorrectable ? resp_word : {7'd0, fill_corrected};
        fill_poison_q <= fill_uncorrectable;
      end
    end
  end

  assign ifill_req_valid = fill_request_q;
  assign ifill_addr = {fill_line_q, 2'b00};

  // scrub
  assign scrub_ready = !init_active_q && !scrub_busy_q;
  assign scrub_accept = scrub_valid && scrub_ready;
  assign scrub_read_now = scrub_read_pending_q && !init_active_q && !scrub_claim && !fill_write_now && !read_now;

  // F3 check of the row read
  assign scrub_dout = 39'(data_dout[scrub_macro_q[1:0]]);
  assign scrub_single = word_single[scrub_macro_q[1:0]];
  assign scrub_uncorrectable = word_uncorrectable[scrub_macro_q[1:0]];
  assign scrub_poison = word_poison[scrub_macro_q[1:0]];
  assign scrub_poison_mixed = word_poison_mixed[scrub_macro_q[1:0]];
  assign scrub_tag_row = scrub_macro_q == 3'd4;

  // A poisoned word is left as it is apart from its poison bits. An uncorrectable data row or tag row clears the
  // line's tag, and the data row is rewritten as zero.
  assign scrub_data_fix = scrub_poison ? scrub_poison_mixed
                                      : (!scrub_uncorrectable && (scrub_single || scrub_poison_mixed));
  assign scrub_data_invalidate = !scrub_poison && scrub_uncorrectable;

  // F4 write-back, cancelled by any write to the row since the read
  // The port is claimed from registered state alone, so the row compare stays off the other users' enables. A
  // cancelled write-back leaves the port idle for that cycle.
  assign scrub_claim = scrub_f4_q && (scrub_fix_data_q || scrub_fix_tag_q || scrub_invalidate_q);
  assign scrub_row_written = (|data_wen_q || tag_wen_q) && port_addr_q == scrub_row_q;
  assign scrub_cancel = scrub_cancel_q || scrub_row_written;
  assign scrub_fix_data = scrub_f4_q && scrub_fix_data_q && !scrub_cancel;
  assign scrub_fix_tag = scrub_f4_q && scrub_fix_tag_q && !scrub_cancel;
  assign scrub_invalidate = scrub_f4_q && scrub_invalidate_q && !scrub_cancel;

  secded_encode #(.DATA_BITS(TAG_BITS + 1)) u_scrub_tag_encode (
    .data  (scrub_word_q[TAG_BITS:0]),
    .check (scrub_tag_check)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_busy_q <= 1'b0;
      scrub_macro_q <= 3'd0;
      scrub_row_q <= 8'd0;
      scrub_read_pending_q <= 1'b0;
      scrub_f1_q <= 1'b0;
      scrub_f2_q <= 1'b0;
      scrub_f3_q <= 1'b0;
      scrub_f4_q <= 1'b0;
      scrub_cancel_q <= 1'b0;
      scrub_fix_data_q <= 1'b0;
      scrub_fix_tag_q <= 1'b0;
      scrub_invalidate_q <= 1'b0;
      scrub_poison_q <= 1'b0;
      scrub_word_q <= 39'd0;
      scrub_done_q <= 1'b0;
      scrub_corrected_q <= 1'b0;
    end else begin
      if (scrub_accept) begin
        scrub_busy_q <= 1'b1;
        scrub_macro_q <= scrub_macro;
        scrub_row_q <= scrub_row;
        scrub_read_pending_q <= 1'b1;
      end
      if (scrub_read_now) begin
        scrub_read_pending_q <= 1'b0;
      end
      scrub_f1_q <= scrub_read_now;
      scrub_f2_q <= scrub_f1_q;
      scrub_f3_q <= scrub_f2_q;
      scrub_f4_q <= scrub_f3_q;
      scrub_cancel_q <= scrub_f2_q ? scrub_row_written : (scrub_cancel_q || scrub_row_written);
      if (scrub_f3_q) begin
        scrub_fix_data_q <= !scrub_macro_q[2] && scrub_data_fix;
        scrub_fix_tag_q <= scrub_tag_row && tag_single;
        scrub_invalidate_q <= scrub_tag_row ? tag_uncorrectable : (!scrub_macro_q[2] && scrub_data_invalidate);
        scrub_poison_q <= scrub_poison;
        if (scrub_tag_row) begin
          scrub_word_q <= {30'd0, tag_corrected};
        end else if (scrub_poison) begin
          scrub_word_q <= scrub_dout;
        end else begin
          scrub_word_q <= {7'd0, word_corrected[scrub_macro_q[1:0]]};
        end
      end
      scrub_done_q <= scrub_f4_q;
      scrub_corrected_q <= scrub_fix_data || scrub_fix_tag;
      if (scrub_f4_q) begin
        scrub_busy_q <= 1'b0;
      end
    end
  end

  assign scrub_done = scrub_done_q;
  assign scrub_corrected = scrub_corrected_q;
  assign scrub_fatal = 1'b0;

  // fault injection on check bits
  // Targets 3 and 4 apply to the next fill or scrub correction of that macro type, never to initialization or
  // to an invalidation, so that the error lands in a row that is read again.
  assign inject_data_armed = inject_target == INJECT_ICACHE_DATA && !inject_spent_q;
  assign inject_tag_armed = inject_target == INJECT_ICACHE_TAG && !inject_spent_q;
  assign inject_data_now = inject_data_armed && (scrub_fix_data || fill_write_now);
  assign inject_tag_now = inject_tag_armed && (scrub_fix_tag || (fill_write_now && fill_last_word));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_spent_q <= 1'b0;
      inject_done_q <= 1'b0;
    end else begin
      inject_done_q <= inject_data_now || inject_tag_now;
      if (inject_data_now || inject_tag_now) begin
        inject_spent_q <= 1'b1;
      end else if (inject_done_q || (inject_target != INJECT_ICACHE_DATA && inject_target != INJECT_ICACHE_TAG)) begin
        inject_spent_q <= 1'b0;
      end
    end
  end

  assign inject_done = inject_done_q;

  // initialization, every row of the five macros written with zeros
  // The all-zero row is a valid code word with the valid bit clear, for data and tag alike.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_row_q <= 8'd0;
    end else if (init_active_q) begin
      init_row_q <= init_row_q + 8'd1;
      if (init_row_q == 8'd255) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_done = !init_active_q;

  // port schedule: initialization, scrub write-back, fill write, line read, scrub read
  always_comb begin
    port_addr = port_addr_q;
    data_wen = 4'd0;
    data_ren = 4'd0;
    tag_wen = 1'b0;
    tag_ren = 1'b0;
    data_din = data_din_q;
    tag_din = tag_din_q;
    if (init_active_q) begin
      port_addr = init_row_q;
      data_wen = 4'b1111;
      tag_wen = 1'b1;
      data_din = 48'd0;
      tag_din = 32'd0;
    end else if (scrub_claim) begin
      port_addr = scrub_row_q;
      if (scrub_fix_data) begin
        data_wen[scrub_macro_q[1:0]] = 1'b1;
        if (scrub_poison_q) begin
          data_din = {6'd0, 3'b111, scrub_word_q};
        end else begin
          data_din = {6'd0, 3'b000, encode_check, scrub_word_q[31:0]};
        end
        if (inject_data_now) begin
          data_din[38:32] = data_din[38:32] ^ inject_mask;
        end
      end else if (scrub_fix_tag) begin
        tag_wen = 1'b1;
        tag_din = {18'd0, scrub_tag_check, scrub_word_q[TAG_BITS:0]};
        if (inject_tag_now) begin
          tag_din[13:9] = tag_din[13:9] ^ inject_mask[4:0];
        end
      end else if (scrub_invalidate) begin
        if (!scrub_macro_q[2]) begin
          data_wen[scrub_macro_q[1:0]] = 1'b1;
          data_din = 48'd0;
        end
        tag_wen = 1'b1;
        tag_din = 32'd0;
      end
    end else if (fill_write_now) begin
      port_addr = fill_line_q[7:0];
      data_wen[fill_word_index_q] = 1'b1;
      data_din = fill_row;
      if (inject_data_now) begin
        data_din[38:32] = data_din[38:32] ^ inject_mask;
      end
      if (fill_last_word) begin
        tag_wen = 1'b1;
        tag_din = {18'd0, fill_tag_check, 1'b1, fill_line_q[15:8]};
        if (inject_tag_now) begin
          tag_din[13:9] = tag_din[13:9] ^ inject_mask[4:0];
        end
      end
    end else if (read_now) begin
      port_addr = read_row;
      data_ren = 4'b1111;
      tag_ren = 1'b1;
    end else if (scrub_read_now) begin
      port_addr = scrub_row_q;
      if (scrub_macro_q[2]) begin
        tag_ren = 1'b1;
      end else begin
        data_ren[scrub_macro_q[1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_addr_q <= 8'd0;
      data_men_q <= 4'd0;
      data_wen_q <= 4'd0;
      data_ren_q <= 4'd0;
      tag_men_q <= 1'b0;
      tag_wen_q <= 1'b0;
      tag_ren_q <= 1'b0;
      data_din_q <= 48'd0;
      tag_din_q <= 32'd0;
    end else begin
      port_addr_q <= port_addr;
      data_men_q <= data_wen | data_ren;
      data_wen_q <= data_wen;
      data_ren_q <= data_ren;
      tag_men_q <= tag_wen | tag_ren;
      tag_wen_q <= tag_wen;
      tag_ren_q <= tag_ren;
      data_din_q <= data_din;
      tag_din_q <= tag_din;
    end
  end

endmodule
