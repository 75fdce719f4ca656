module load_store_unit
  import escalante_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  stage_t                    x_stage,
  input  logic [WORD_ADDR_BITS-1:0] x_word_address,
  input  logic [31:20]              x_high_address,
  input  logic [31:0]               x_store_data,
  input  logic                      x_lookup,
  input  logic [31:0]               x_rs1,
  input  logic [31:0]               x_rs2,
  input  logic [11:0]               x_offset,

  // first execution record and hold-buffer entry, both taken in M1
  output logic                      queue_record_valid,
  output logic                      queue_write,
  output queue_entry_t              queue_record,
  input  queue_pointer_t            queue_tail,
  output logic                      hold_allocate_valid,
  output logic                      hold_allocate,
  output logic [WORD_ADDR_BITS-1:0] hold_address,
  output logic [3:0]                hold_byte_enable,
  input  hold_index_t               hold_tail,

  // kills of M1, M2, M3 and M4
  input  logic [3:0]                kill,

  // repeat progress
  input  logic                      repeat_fire,
  input  queue_pointer_t            repeat_pointer,
  input  logic                      repeat_agree,
  input  queue_pointer_t            agree_pointer,

  // data cache load port
  output logic                      load_valid,
  output logic [WORD_ADDR_BITS-1:0] load_addr,
  input  logic                      load_resp_valid,
  input  logic                      load_hit,
  input  logic [31:0]               load_data,
  input  logic                      load_poison,
  input  logic                      load_fatal,

  // hold buffer
  output logic                      match_valid,
  output logic [WORD_ADDR_BITS-1:0] match_address,
  output logic [3:0]                match_byte_enable,
  output logic                      store_write,
  output hold_index_t               store_index,
  output logic [63:0]               store_row,
  input  logic                      forward,
  input  logic [3:0]                forward_bytes,
  input  logic [3:0]                written_bytes,
  input  logic [ROW_ENABLE_LOW-1:0] held_row,

  // M1 to M4 as producers, results of M1 to W
  output logic [3:0]                producer_writes,
  output logic [3:0]                producer_is_load,
  output logic [4:0]                producer_rd [4],
  output logic [31:0]               stage_result [5],
  output logic                      m1_is_store,
  output logic [2:0]                waiting_repeat,
  output restart_t                  m2_restart,
  output restart_t                  m3_restart,
  output restart_t                  m4_restart,
  output retire_t                   w,
  output logic                      retry,
  output logic                      retry_miss,
  output logic                      retry_drain
);

  stage_t                    m1;
  stage_t                    m2;
  stage_t                    m3;
  stage_t                    m4;
  logic [WORD_ADDR_BITS-1:0] m1_word_address;
  logic [31:20]              m1_high_address;
  logic                      m1_range_error;
  halt_cause_t               range_cause;
  logic [31:0]               m1_store_data;
  logic                      m1_lookup;
  logic [31:0]               m1_rs1;
  logic [31:0]               m1_rs2;
  logic [11:0]               m1_offset;
  logic [63:0]               m2_row;
  logic                      m2_lookup;
  logic                      m3_lookup;
  logic                      m3_forward;
  logic [3:0]                m3_forward_bytes;
  logic [3:0]                m3_written_bytes;
  logic                      m3_wait_drain;
  logic                      m3_cache_used;
  logic                      m3_checked;
  logic                      m4_lookup;
  logic                      m4_forward;
  logic [3:0]                m4_held_lanes;
  logic                      m4_wait_drain;
  logic                      m4_cache_used;
  logic                      m4_drain_retry;
  logic                      m4_miss_retry;
  logic                      m3_result_load;
  logic                      m4_take_word;
  logic [1:0]                m4_half_from;
  logic [3:0]                m4_byte_from;
  logic [1:0]                m4_half_sign_from;
  logic [3:0]                m4_byte_sign_from;
  logic                      m4_take_alu;
  logic [9:0]                unused_m4_checked;

  logic [DATA_CHECK_BITS-1:0]     data_check;
  logic [HOLD_TAG_CHECK_BITS-1:0] tag_check;
  logic [31:0]                    held_data;
  logic                           held_uncorrectable;
  logic [31:0]                    held_flip;
  logic [31:0]                    merged;
  logic [31:0]                    merged_flip;
  logic [31:0]                    load_result;
  logic                           cache_used;
  logic                           completed;
  retire_t                        retiring;
  logic                           unused_single_error;
  logic [QUEUE_POINTER_BITS:0]    m1_tag;

  // repeat progress follows the instruction through the stages
  function automatic stage_t progress(input stage_t stage, input logic fire, input queue_pointer_t fire_pointer,
                                      input logic verify, input queue_pointer_t verify_pointer);
    stage_t updated;
    updated = stage;
    if (fire && stage.queue_pointer == fire_pointer) begin
      updated.fired = 1'b1;
    end
    if (verify && stage.queue_pointer == verify_pointer) begin
      updated.verified = 1'b1;
    end
    return updated;
  endfunction

  // M1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1 <= '0;
      m1_word_address <= '0;
      m1_high_address <= '0;
      m1_store_data <= 32'd0;
      m1_lookup <= 1'b0;
      m1_rs1 <= 32'd0;
      m1_rs2 <= 32'd0;
      m1_offset <= 12'd0;
    end else begin
      m1 <= x_stage;
      m1_word_address <= x_word_address;
      m1_high_address <= x_high_address;
      m1_store_data <= x_store_data;
      m1_lookup <= x_lookup && x_high_address == 12'd0;
      m1_rs1 <= x_rs1;
      m1_rs2 <= x_rs2;
      m1_offset <= x_offset;
    end
  end

  assign load_valid = m1_lookup;
  assign load_addr = m1_word_address;
  assign match_valid = m1_lookup;
  assign match_address = m1_word_address;
  assign match_byte_enable = m1.byte_enable;

  // every load and store enters the queue, and every store takes a hold entry, whatever its address
  assign queue_record_valid = m1.valid && (m1.is_load || m1.is_store);
  assign queue_write = queue_record_valid && !kill[0];

  always_comb begin
    queue_record.operands.rs1_value = m1_rs1;
    queue_record.operands.rs2_value = m1_rs2;
    queue_record.operands.offset = m1_offset;
    queue_record.operands.size = m1.funct3[1:0];
    queue_record.operands.is_store = m1.is_store;
    queue_record.results.address = {m1_high_address, m1_word_address, m1.byte_offset};
    queue_record.results.byte_enable = m1.byte_enable;
    queue_record.results.store_data = m1_store_data;
  end

  assign hold_allocate_valid = m1.valid && m1.is_store;
  assign hold_allocate = hold_allocate_valid && !kill[0];
  assign hold_address = m1_word_address;
  assign hold_byte_enable = m1.byte_enable;

  // A load at or above 1 MiB starts no lookup, so it cannot allocate its wrapped line. The address
  // check is taken from the adder in X, which has room for it, and not in M1 ahead of the macro enables.
  assign m1_range_error = m1.access_ok && m1_high_address != 12'd0;

  always_comb begin
    if (m1.is_store) begin
      range_cause = CAUSE_STORE_RANGE;
    end else begin
      range_cause = CAUSE_LOAD_RANGE;
    end
  end

  // check bits of the held row
  secded_encode #(.DATA_BITS(32)) u_data_check (
    .data  (m1_store_data),
    .check (data_check)
  );

  secded_encode #(.DATA_BITS(HOLD_TAG_BITS)) u_tag_check (
    .data  ({m1.byte_enable, m1_word_address}),
    .check (tag_check)
  );

  // M2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2 <= '0;
      m2_row <= 64'd0;
      m2_lookup <= 1'b0;
    end else begin
      m2 <= m1;
      m2.valid <= m1.valid && !kill[0];
      m2.queue_pointer <= queue_tail;
      m2.hold_tail <= hold_tail;
      if (m1_range_error) begin
        m2.access_ok <= 1'b0;
        m2.cause <= range_cause;
      end
      m2_row <= {{(64 - ROW_USED_BITS){1'b0}}, tag_check, m1.byte_enable, data_check, m1_store_data};
      m2_lookup <= m1_lookup && !kill[0];
    end
  end

  // a killed store may still write its own row, which nobody reads
  assign store_write = m2.valid && m2.is_store;
  assign store_index = m2.hold_tail;
  assign store_row = m2_row;

  // M3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m3 <= '0;
      m3_lookup <= 1'b0;
      m3_forward <= 1'b0;
      m3_forward_bytes <= 4'd0;
      m3_written_bytes <= 4'd0;
    end else begin
      m3 <= progress(m2, repeat_fire, repeat_pointer, repeat_agree, agree_pointer);
      m3.valid <= m2.valid && !kill[1];
      m3_lookup <= m2_lookup && !kill[1];
      m3_forward <= forward;
      m3_forward_bytes <= forward_bytes;
      m3_written_bytes <= written_bytes;
    end
  end

  // the retry decision is prepared in M3, leaving only the cache response for M4
  // a load waits for the drain when an older writer has bytes outside those of the youngest one
  assign m3_wait_drain = m3_written_bytes != m3_forward_bytes;
  assign m3_cache_used = (m3.byte_enable & ~(m3_forward ? m3_forward_bytes : 4'd0)) != 4'd0;
  assign m3_checked = m3.valid && !kill[2] && m3_lookup && m3.access_ok;

  // the result select is one-hot from flops, because the held bytes arrive late in M4
  assign m3_result_load = m3_lookup && !kill[2];

  // M4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m4 <= '0;
      m4_lookup <= 1'b0;
      m4_forward <= 1'b0;
      m4_held_lanes <= 4'd0;
      m4_wait_drain <= 1'b0;
      m4_cache_used <= 1'b0;
      m4_drain_retry <= 1'b0;
      m4_miss_retry <= 1'b0;
      m4_take_word <= 1'b0;
      m4_half_from <= 2'd0;
      m4_byte_from <= 4'd0;
      m4_half_sign_from <= 2'd0;
      m4_byte_sign_from <= 4'd0;
      m4_take_alu <= 1'b0;
    end else begin
      m4 <= progress(m3, repeat_fire, repeat_pointer, repeat_agree, agree_pointer);
      m4.valid <= m3.valid && !kill[2];
      m4_lookup <= m3_lookup && !kill[2];
      m4_forward <= m3_forward;
      m4_held_lanes <= m3_forward ? m3_forward_bytes : 4'd0;
      m4_wait_drain <= m3_wait_drain;
      m4_cache_used <= m3_cache_used;
      m4_drain_retry <= m3_checked && m3_wait_drain;
      m4_miss_retry <= m3_checked && m3_cache_used;
      m4_take_word <= m3_result_load && m3.funct3[1:0] == 2'b10;
      for (int half = 0; half < 2; half++) begin
        m4_half_from[half] <= m3_result_load && m3.funct3[1:0] == 2'b01 && m3.byte_offset[1] == 1'(half);
        m4_half_sign_from[half] <= m3_result_load && m3.funct3 == 3'b001 && m3.byte_offset[1] == 1'(half);
      end
      for (int lane = 0; lane < 4; lane++) begin
        m4_byte_from[lane] <= m3_result_load && m3.funct3[1:0] == 2'b00 && m3.byte_offset == 2'(lane);
        m4_byte_sign_from[lane] <= m3_result_load && m3.funct3 == 3'b000 && m3.byte_offset == 2'(lane);
      end
      m4_take_alu <= !m3_result_load;
    end
  end

  // held bytes over the cache word
  secded_decode #(.DATA_BITS(32)) u_held_decode (
    .data          (held_row[31:0]),
    .check         (held_row[ROW_CHECK_LOW +: DATA_CHECK_BITS]),
    .corrected     (held_data),
    .single_error  (unused_single_error),
    .uncorrectable (held_uncorrectable)
  );

  // The raw held bytes are merged and aligned, and their correction is aligned the same way and flipped into
  // the result last. This keeps the syndrome decode off the merge and the sign selects. The two alignments
  // add up exactly because the lane and sign selects are one-hot.
  assign held_flip = held_data ^ held_row[31:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (m4_held_lanes[lane]) begin
        merged[lane*8 +: 8] = held_row[lane*8 +: 8];
        merged_flip[lane*8 +: 8] = held_flip[lane*8 +: 8];
      end else begin
        merged[lane*8 +: 8] = load_data[lane*8 +: 8];
        merged_flip[lane*8 +: 8] = 8'd0;
      end
    end
  end

  // alignment and extension, where a load that completes is always aligned
  function automatic logic [31:0] aligned(input logic [31:0] word, input logic take_word,
                                          input logic [1:0] half_from, input logic [1:0] half_sign_from,
                                          input logic [3:0] byte_from, input logic [3:0] byte_sign_from);
    logic [31:0] result;
    logic [7:0]  low_byte;
    logic [15:0] low_half;
    logic        byte_sign;
    logic        half_sign;
    low_byte = 8'd0;
    byte_sign = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      low_byte = low_byte | ({8{byte_from[lane]}} & word[lane*8 +: 8]);
      byte_sign = byte_sign | (byte_sign_from[lane] && word[lane*8+7]);
    end
    low_half = 16'd0;
    half_sign = 1'b0;
    for (int half = 0; half < 2; half++) begin
      low_half = low_half | ({16{half_from[half]}} & word[half*16 +: 16]);
      half_sign = half_sign | (half_sign_from[half] && word[half*16+15]);
    end
    result = {32{take_word}} & word;
    result[15:0] = result[15:0] | low_half;
    result[7:0] = result[7:0] | low_byte;
    result[31:16] = result[31:16] | {16{half_sign}};
    result[31:8] = result[31:8] | {24{byte_sign}};
    return result;
  endfunction

  // a retried load is killed in M4, so its result register may take the load data
  assign load_result = ({32{m4_take_alu}} & m4.result)
                       | (aligned(merged, m4_take_word, m4_half_from, m4_half_sign_from, m4_byte_from, m4_byte_sign_from)
                          ^ aligned(merged_flip, m4_take_word, m4_half_from, m4_half_sign_from, m4_byte_from,
                                    m4_byte_sign_from));

  // a second older writer, or a miss on a word the load needs, sends the load back to fetch
  assign cache_used = m4_cache_used;
  assign unused_m4_checked = {m4.byte_enable, m4.access_ok, m4.funct3, m4.byte_offset};
  assign retry_drain = m4_wait_drain;
  assign retry_miss = cache_used && !(load_resp_valid && (load_hit || load_fatal));
  assign retry = m4_drain_retry || (m4_miss_retry && !(load_resp_valid && (load_hit || load_fatal)));
  assign completed = m4_lookup && !retry;

  always_comb begin
    retiring.valid = m4.valid && !kill[3];
    retiring.pc = m4.pc;
    retiring.rd = m4.rd;
    retiring.writes_rd = m4.writes_rd;
    retiring.result = load_result;
    retiring.is_load = m4.is_load;
    retiring.is_store = m4.is_store;
    retiring.cause = m4.cause;
    retiring.queue_pointer = m4.queue_pointer;
    retiring.hold_tail = m4.hold_tail;
    retiring.verified = m4.verified || (repeat_agree && m4.queue_pointer == agree_pointer);
    if (completed && m4.cause == CAUSE_NONE) begin
      if ((load_resp_valid && load_fatal) || (m4_forward && held_uncorrectable)) begin
        retiring.cause = CAUSE_UNCORRECTABLE;
      end else if (load_resp_valid && load_poison && cache_used) begin
        retiring.cause = CAUSE_POISON;
      end
    end
  end

  // W, the M4 result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w <= '0;
    end else begin
      w <= retiring;
    end
  end

  // views of the stages for issue and commit
  assign producer_writes[0] = m1.valid && m1.writes_rd;
  assign producer_writes[1] = m2.valid && m2.writes_rd;
  assign producer_writes[2] = m3.valid && m3.writes_rd;
  assign producer_writes[3] = m4.valid && m4.writes_rd;
  assign producer_is_load = {m4.is_load, m3.is_load, m2.is_load, m1.is_load};
  assign producer_rd[0] = m1.rd;
  assign producer_rd[1] = m2.rd;
  assign producer_rd[2] = m3.rd;
  assign producer_rd[3] = m4.rd;
  assign stage_result[0] = m1.result;
  assign stage_result[1] = m2.result;
  assign stage_result[2] = m3.result;
  assign stage_result[3] = m4.result;
  assign stage_result[4] = w.result;
  assign m1_is_store = m1.valid && m1.is_store;

  // an access whose repeat has not fired yet
  assign waiting_repeat[0] = m2.valid && (m2.is_load || m2.is_store) && !m2.fired;
  assign waiting_repeat[1] = m3.valid && (m3.is_load || m3.is_store) && !m3.fired;
  assign waiting_repeat[2] = m4.valid && (m4.is_load || m4.is_store) && !m4.fired;

  always_comb begin
    m2_restart.valid = m2.valid;
    m2_restart.memory = m2.is_load || m2.is_store;
    m2_restart.queue_pointer = m2.queue_pointer;
    m2_restart.pc = m2.pc;
    m2_restart.hold_tail = m2.hold_tail;
    m3_restart.valid = m3.valid;
    m3_restart.memory = m3.is_load || m3.is_store;
    m3_restart.queue_pointer = m3.queue_pointer;
    m3_restart.pc = m3.pc;
    m3_restart.hold_tail = m3.hold_tail;
    m4_restart.valid = m4.valid;
    m4_restart.memory = m4.is_load || m4.is_store;
    m4_restart.queue_pointer = m4.queue_pointer;
    m4_restart.pc = m4.pc;
    m4_restart.hold_tail = m4.hold_tail;
  end

  // load data reaches the result register at most five cycles after the address register
  // the check is made one edge after the load completes in M4, so random state before the first reset is not judged
  assign m1_tag = {m1_lookup, queue_tail};

  load_latency: assert property (@(posedge clk) disable iff (!rst_n) completed && !kill[3] |=>
    $past(m1_tag, 4) == {1'b1, w.queue_pointer} || $past(m1_tag, 5) == {1'b1, w.queue_pointer});

endmodule
