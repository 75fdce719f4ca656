module hold_buffer
  import escalante_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // allocation at the end of X
  input  logic                      allocate,
  input  logic [WORD_ADDR_BITS-1:0] allocate_address,
  input  logic [3:0]                allocate_byte_enable,
  output hold_index_t               tail,

  input  logic                      rewind,
  input  hold_index_t               rewind_tail,
  input  logic                      commit,

  // load match in M1
  input  logic                      match_valid,
  input  logic [WORD_ADDR_BITS-1:0] match_address,
  input  logic [3:0]                match_byte_enable,

  // first execution write in M2
  input  logic                      store_write,
  input  hold_index_t               store_index,
  input  logic [63:0]               store_row,

  // youngest older writer, in M2
  output logic                      forward,
  output logic [3:0]                forward_bytes,
  output logic                      wait_drain,
  output logic [ROW_ENABLE_LOW-1:0] held_row,

  output logic                      drain_valid,
  input  logic                      drain_ready,
  output logic [WORD_ADDR_BITS-1:0] drain_addr,
  output logic [31:0]               drain_data,
  output logic [3:0]                drain_be,
  input  logic                      drain_done,
  output logic                      drain_fatal,

  output logic [HOLD_INDEX_BITS:0]  count,
  output logic                      empty,

  input  bist_bus_t                 bist,
  output logic                      bist_fail
);

  localparam int DRAIN_SLOTS = 4;

  typedef struct packed {
    logic [WORD_ADDR_BITS-1:0] address;
    logic [3:0]                byte_enable;
    logic [31:0]               data;
  } drain_item_t;

  logic [WORD_ADDR_BITS-1:0] addresses [HOLD_DEPTH];
  logic [3:0]                enables [HOLD_DEPTH];
  hold_index_t               head;
  logic                      rewinding;
  hold_index_t               rewind_target;
  hold_index_t               drain_pointer;
  logic [HOLD_INDEX_BITS:0]  ready_count;
  logic [HOLD_DEPTH-1:0]     occupied;

  logic [3:0]                match_bytes [HOLD_DEPTH];
  hold_index_t               match_tail;
  logic                      match_pending;

  logic [HOLD_DEPTH-1:0]     writers;
  logic [HOLD_DEPTH-1:0]     below_tail;
  logic [HOLD_DEPTH-1:0]     newer;
  logic [HOLD_DEPTH-1:0]     candidates;
  logic [HOLD_DEPTH-1:0]     reach;
  logic [HOLD_DEPTH-1:0]     youngest;
  hold_index_t               youngest_index;
  logic [3:0]                youngest_bytes;
  logic [3:0]                any_bytes;

  logic [63:0]               row;
  logic [63:ROW_USED_BITS]   unused_spare;
  logic                      unused_data_single;
  logic                      unused_tag_single;
  logic                      drain_read;
  logic                      read_first;
  logic                      read_second;
  hold_index_t               index_first;
  hold_index_t               index_second;
  logic                      stopped;
  logic                      macro_enable;
  logic                      macro_write;
  logic                      macro_read;
  hold_index_t               macro_address;

  drain_item_t               queue_items [DRAIN_SLOTS];
  logic [2:0]                queue_count;
  drain_item_t               arriving;
  logic                      push;
  logic                      pop;
  logic [31:0]               checked_data;
  logic                      data_uncorrectable;
  logic [HOLD_TAG_BITS-1:0]  checked_tag;
  logic                      tag_uncorrectable;
  logic [WORD_ADDR_BITS-1:0] drain_entry_address;

  logic [HOLD_INDEX_BITS:0]  younger;
  logic [HOLD_INDEX_BITS:0]  freed;

  // occupancy from the pointers
  always_comb begin
    for (int index = 0; index < HOLD_DEPTH; index++) begin
      if (count == (HOLD_INDEX_BITS + 1)'(HOLD_DEPTH)) begin
        occupied[index] = 1'b1;
      end else if (head <= tail) begin
        occupied[index] = hold_index_t'(index) >= head && hold_index_t'(index) < tail;
      end else begin
        occupied[index] = hold_index_t'(index) >= head || hold_index_t'(index) < tail;
      end
    end
  end

  assign empty = count == '0;

  // pointers
  assign freed = {{HOLD_INDEX_BITS{1'b0}}, drain_done};
  assign younger = hold_distance(rewind_target, tail);

  // the rewind lands a cycle after the flush, which leaves X and M1 empty in that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewinding <= 1'b0;
      rewind_target <= '0;
    end else begin
      rewinding <= rewind;
      rewind_target <= rewind_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      drain_pointer <= '0;
      ready_count <= '0;
    end else begin
      if (drain_done) begin
        head <= hold_next(head);
      end
      if (rewinding) begin
        tail <= rewind_target;
        count <= count - younger - freed;
      end else if (allocate) begin
        tail <= hold_next(tail);
        count <= count + 1'b1 - freed;
      end else begin
        count <= count - freed;
      end
      if (drain_read) begin
        drain_pointer <= hold_next(drain_pointer);
      end
      case ({commit, drain_read})
        2'b10: ready_count <= ready_count + 1'b1;
        2'b01: ready_count <= ready_count - 1'b1;
        default: begin
        end
      endcase
    end
  end

  // address and byte-enable flops of each entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HOLD_DEPTH; index++) begin
        addresses[index] <= '0;
        enables[index] <= 4'd0;
      end
    end else if (allocate) begin
      addresses[tail] <= allocate_address;
      enables[tail] <= allocate_byte_enable;
    end
  end

  // per-byte match of the load in M1, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HOLD_DEPTH; index++) begin
        match_bytes[index] <= 4'd0;
      end
      match_tail <= '0;
      match_pending <= 1'b0;
    end else begin
      for (int index = 0; index < HOLD_DEPTH; index++) begin
        if (match_valid && occupied[index] && addresses[index] == match_address) begin
          match_bytes[index] <= enables[index] & match_byte_enable;
        end else begin
          match_bytes[index] <= 4'd0;
        end
      end
      match_tail <= tail;
      match_pending <= match_valid;
    end
  end

  // youngest older writer from the registered match bits only
  always_comb begin
    for (int index = 0; index < HOLD_DEPTH; index++) begin
      writers[index] = match_bytes[index] != 4'd0;
      below_tail[index] = hold_index_t'(index) < match_tail;
    end
  end

  assign newer = writers & below_tail;
  assign candidates = newer != '0 ? newer : writers;

  // reach[i] is set when a candidate sits at i or above
  always_comb begin
    reach = candidates;
    for (int step = 1; step < HOLD_DEPTH; step = step * 2) begin
      reach = reach | (reach >> step);
    end
  end

  assign youngest = candidates & ~(reach >> 1);

  always_comb begin
    youngest_index = '0;
    youngest_bytes = 4'd0;
    any_bytes = 4'd0;
    for (int index = 0; index < HOLD_DEPTH; index++) begin
      youngest_index = youngest_index | (youngest[index] ? hold_index_t'(index) : '0);
      youngest_bytes = youngest_bytes | (youngest[index] ? match_bytes[index] : 4'd0);
      any_bytes = any_bytes | match_bytes[index];
    end
  end

  // one writer merges, two or more wait for the drain
  assign forward = match_pending && any_bytes != 4'd0 && any_bytes == youngest_bytes;
  assign wait_drain = match_pending && any_bytes != youngest_bytes;
  assign forward_bytes = youngest_bytes;

  // macro port: first-execution writes, then load reads, then drains; a load in M2 keeps the port whether it forwards or not
  assign drain_read = !store_write
                   && !match_pending
                   && !stopped
                   && ready_count != '0
                   && queue_count + {2'b00, read_first} + {2'b00, read_second} < 3'(DRAIN_SLOTS);

  assign macro_write = store_write;
  assign macro_read = forward || drain_read;
  assign macro_enable = macro_write || macro_read;

  always_comb begin
    if (store_write) begin
      macro_address = store_index;
    end else if (forward) begin
      macro_address = youngest_index;
    end else begin
      macro_address = drain_pointer;
    end
  end

  sram_64x64 u_macro (
    .clk       (clk),
    .men       (macro_enable),
    .wen       (macro_write),
    .ren       (macro_read),
    .addr      (6'(macro_address)),
    .din       (store_row),
    .dout      (row),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // drain reads land two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      index_first <= '0;
      index_second <= '0;
    end else begin
      read_first <= drain_read;
      read_second <= read_first;
      index_first <= drain_pointer;
      index_second <= index_first;
    end
  end

  // check the row against the address flops
  assign drain_entry_address = addresses[index_second];

  secded_decode #(.DATA_BITS(32)) u_data_decode (
    .data          (row[31:0]),
    .check         (row[ROW_CHECK_LOW +: DATA_CHECK_BITS]),
    .corrected     (checked_data),
    .single_error  (unused_data_single),
    .uncorrectable (data_uncorrectable)
  );

  secded_decode #(.DATA_BITS(HOLD_TAG_BITS)) u_tag_decode (
    .data          ({row[ROW_ENABLE_LOW +: 4], drain_entry_address}),
    .check         (row[ROW_TAG_CHECK_LOW +: HOLD_TAG_CHECK_BITS]),
    .corrected     (checked_tag),
    .single_error  (unused_tag_single),
    .uncorrectable (tag_uncorrectable)
  );

  assign held_row = row[ROW_ENABLE_LOW-1:0];
  assign unused_spare = row[63:ROW_USED_BITS];

  assign arriving = '{
    address: checked_tag[WORD_ADDR_BITS-1:0],
    byte_enable: checked_tag[HOLD_TAG_BITS-1:WORD_ADDR_BITS],
    data: checked_data
  };

  assign push = read_second && !stopped && !data_uncorrectable && !tag_uncorrectable;
  assign pop = drain_valid && drain_ready;

  // an uncorrectable held store stops the drain for good
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      drain_fatal <= 1'b0;
    end else begin
      drain_fatal <= read_second && !stopped && (data_uncorrectable || tag_uncorrectable);
      if (read_second && (data_uncorrectable || tag_uncorrectable)) begin
        stopped <= 1'b1;
      end
    end
  end

  // drain port queue, deep enough for every read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int slot = 0; slot < DRAIN_SLOTS; slot++) begin
        queue_items[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < DRAIN_SLOTS; slot++) begin
        if (pop && slot < DRAIN_SLOTS - 1) begin
          queue_items[slot] <= queue_items[slot+1];
        end
        if (push && 3'(slot) == queue_count - {2'b00, pop}) begin
          queue_items[slot] <= arriving;
        end
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign drain_valid = queue_count != '0;
  assign drain_addr = queue_items[0].address;
  assign drain_be = queue_items[0].byte_enable;
  assign drain_data = queue_items[0].data;

endmodule
