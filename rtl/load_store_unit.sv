module load_store_unit
  import escalante_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  stage_t                    x_stage,
  input  logic [WORD_ADDR_BITS-1:0] x_word_address,
  input  logic [31:0]               x_store_data,
  input  logic                      x_lookup,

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
  input  logic                      wait_drain,
  input  logic [ROW_ENABLE_LOW-1:0] held_row,

  output stage_t                    stages [5],
  output logic                      retry,
  output logic                      retry_miss,
  output logic                      retry_drain
);

  stage_t                    m1;
  stage_t                    m2;
  stage_t                    m3;
  stage_t                    m4;
  stage_t                    w;
  logic [WORD_ADDR_BITS-1:0] m1_word_address;
  logic [31:0]               m1_store_data;
  logic                      m1_lookup;
  logic [63:0]               m2_row;
  logic                      m2_lookup;
  logic                      m3_lookup;
  logic                      m3_forward;
  logic [3:0]                m3_forward_bytes;
  logic                      m3_wait_drain;
  logic                      m4_lookup;
  logic                      m4_forward;
  logic [3:0]                m4_forward_bytes;
  logic                      m4_wait_drain;
  logic                      w_lookup;

  logic [DATA_CHECK_BITS-1:0]     data_check;
  logic [HOLD_TAG_CHECK_BITS-1:0] tag_check;
  logic [31:0]                    held_data;
  logic                           held_uncorrectable;
  logic [31:0]                    merged;
  logic [31:0]                    shifted;
  logic [31:0]                    load_result;
  logic                           cache_used;
  logic                           completed;
  stage_t                         m4_out;
  logic                           unused_single_error;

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
      m1_store_data <= 32'd0;
      m1_lookup <= 1'b0;
    end else begin
      m1 <= x_stage;
      m1_word_address <= x_word_address;
      m1_store_data <= x_store_data;
      m1_lookup <= x_lookup;
    end
  end

  assign load_valid = m1_lookup;
  assign load_addr = m1_word_address;
  assign match_valid = m1_lookup;
  assign match_address = m1_word_address;
  assign match_byte_enable = m1.byte_enable;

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
      m2 <= progress(m1, repeat_fire, repeat_pointer, repeat_agree, agree_pointer);
      m2.valid <= m1.valid && !kill[0];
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
      m3_wait_drain <= 1'b0;
    end else begin
      m3 <= progress(m2, repeat_fire, repeat_pointer, repeat_agree, agree_pointer);
      m3.valid <= m2.valid && !kill[1];
      m3_lookup <= m2_lookup && !kill[1];
      m3_forward <= forward;
      m3_forward_bytes <= forward_bytes;
      m3_wait_drain <= wait_drain;
    end
  end

  // M4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m4 <= '0;
      m4_lookup <= 1'b0;
      m4_forward <= 1'b0;
      m4_forward_bytes <= 4'd0;
      m4_wait_drain <= 1'b0;
    end else begin
      m4 <= progress(m3, repeat_fire, repeat_pointer, repeat_agree, agree_pointer);
      m4.valid <= m3.valid && !kill[2];
      m4_lookup <= m3_lookup && !kill[2];
      m4_forward <= m3_forward;
      m4_forward_bytes <= m3_forward_bytes;
      m4_wait_drain <= m3_wait_drain;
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

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (m4_forward && m4_forward_bytes[lane]) begin
        merged[lane*8 +: 8] = held_data[lane*8 +: 8];
      end else begin
        merged[lane*8 +: 8] = load_data[lane*8 +: 8];
      end
    end
  end

  // alignment and extension
  assign shifted = merged >> {m4.byte_offset, 3'b000};

  always_comb begin
    case (m4.funct3)
      3'b000: load_result = {{24{shifted[7]}}, shifted[7:0]};
      3'b001: load_result = {{16{shifted[15]}}, shifted[15:0]};
      3'b100: load_result = {24'd0, shifted[7:0]};
      3'b101: load_result = {16'd0, shifted[15:0]};
      default: load_result = shifted;
    endcase
  end

  // a miss or a second older writer sends the load back to fetch
  assign retry_drain = m4_wait_drain;
  assign retry_miss = !(load_resp_valid && load_hit);
  assign retry = m4.valid && m4_lookup && (m4_wait_drain || !(load_resp_valid && (load_hit || load_fatal)));
  assign completed = m4_lookup && !retry;
  assign cache_used = (m4.byte_enable & ~(m4_forward ? m4_forward_bytes : 4'd0)) != 4'd0;

  always_comb begin
    m4_out = progress(m4, repeat_fire, repeat_pointer, repeat_agree, agree_pointer);
    m4_out.valid = m4.valid && !kill[3];
    if (completed) begin
      m4_out.result = load_result;
      if (m4.cause == CAUSE_NONE) begin
        if (load_fatal || (m4_forward && held_uncorrectable)) begin
          m4_out.cause = CAUSE_UNCORRECTABLE;
        end else if (load_poison && cache_used) begin
          m4_out.cause = CAUSE_POISON;
        end
      end
    end
  end

  // W, the M4 result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w <= '0;
      w_lookup <= 1'b0;
    end else begin
      w <= m4_out;
      w_lookup <= completed && !kill[3];
    end
  end

  assign stages[0] = m1;
  assign stages[1] = m2;
  assign stages[2] = m3;
  assign stages[3] = m4;
  assign stages[4] = w;

  // load data reaches the result register at most five cycles after the address register
  logic [QUEUE_POINTER_BITS:0] m1_tag;

  assign m1_tag = {m1_lookup, m1.queue_pointer};

  load_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !w_lookup || $past(m1_tag, 4) == {1'b1, w.queue_pointer} || $past(m1_tag, 5) == {1'b1, w.queue_pointer});

endmodule
