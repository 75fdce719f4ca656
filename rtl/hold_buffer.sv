module hold_buffer
  import escalante_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_entries,
  input  logic                      rst_n,

  // allocation in M1
  input  logic                      allocate_valid,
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
  output logic [3:0]                written_bytes,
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

  typedef struct packed {
    logic        valid;
    logic        fatal;
    drain_item_t item;
  } checked_t;

  logic [WORD_ADDR_BITS-1:0] addresses [HOLD_DEPTH];
  logic [3:0]                enables [HOLD_DEPTH];
  hold_index_t               head;
  logic                      rewinding;
  hold_index_t               rewind_target;
  hold_index_t               drain_pointer;
  logic [HOLD_INDEX_BITS:0]  ready_count;
  logic [HOLD_DEPTH-1:0]     occupied;

  logic [3:0]                match_bytes [HOLD_DEPTH];
  logic                      match_pending;

  logic [HOLD_DEPTH-1:0]     writers;
  logic [HOLD_DEPTH-1:0]     below_tail;
  logic [HOLD_DEPTH-1:0]     newer;
  logic                      newer_found;
  hold_index_t               newer_index;
  logic [3:0]                newer_bytes;
  logic                      unused_writer_found;
  hold_index_t               writer_index;
  logic [3:0]                writer_bytes;
  hold_index_t               youngest_index;
  logic [3:0]                youngest_bytes;
  logic [3:0]                any_bytes;

  logic [63:0]               row;
  logic [63:ROW_USED_BITS]   unused_spare;
  logic [63:0]               load_row;
  logic [63:ROW_ENABLE_LOW]  unused_load_spare;
  logic                      unused_data_single;
  logic                      unused_tag_single;
  logic                      drain_wanted;
  logic                      drain_read;
  logic [2:0]                in_flight;
  logic                      read_first;
  logic                      read_second;
  logic [WORD_ADDR_BITS-1:0] address_first;
  logic [WORD_ADDR_BITS-1:0] address_second;
  logic                      stopped;
  logic                      macro_enable;
  logic                      macro_write;
  logic                      macro_read;
  hold_index_t               macro_address;

  drain_item_t               queue_items [DRAIN_SLOTS];
  drain_item_t               queue_head;
  logic [2:0]                queue_count;
  checked_t                  checked;
  logic                      push;
  logic                      pop;
  logic [31:0]               checked_data;
  logic                      data_uncorrectable;
  logic [HOLD_TAG_BITS-1:0]  checked_tag;
  logic                      tag_uncorrectable;

  logic [HOLD_INDEX_BITS:0]  younger;
  logic [HOLD_INDEX_BITS:0]  freed;

  bist_bus_t                 bist_late;
  logic [$bits(bist_bus_t)-2:0] bist_fields;

  // occupancy from the pointers, the buffer never being full
  always_comb begin
    for (int index = 0; index < HOLD_DEPTH; index++) begin
      if (head <= tail) begin
        occupied[index] = hold_index_t'(index) >= head && hold_index_t'(index) < tail;
      end else begin
        occupied[index] = hold_index_t'(index) >= head || hold_index_t'(index) < tail;
      end
    end
  end

  assign empty = count == '0;

  // issue keeps one entry free, so equal pointers always mean empty
  // each check is made one edge after it starts, because from a random start the synchronized reset
  // only acts at the first edge, and the state before it is not judged
  never_full: assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> count < (HOLD_INDEX_BITS + 1)'(HOLD_DEPTH));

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

  // entry address and byte-enable flops, where the free entry at the tail may take a store that is being killed
  always_ff @(posedge clk_entries or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HOLD_DEPTH; index++) begin
        addresses[index] <= '0;
        enables[index] <= 4'd0;
      end
    end else if (allocate_valid) begin
      addresses[tail] <= allocate_address;
      enables[tail] <= allocate_byte_enable;
    end
  end

  // per-byte match of the load in M1, registered with the entry's side of the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HOLD_DEPTH; index++) begin
        match_bytes[index] <= 4'd0;
      end
      below_tail <= '0;
      match_pending <= 1'b0;
    end else begin
      for (int index = 0; index < HOLD_DEPTH; index++) begin
        if (match_valid && occupied[index] && addresses[index] == match_address) begin
          match_bytes[index] <= enables[index] & match_byte_enable;
        end else begin
          match_bytes[index] <= 4'd0;
        end
        below_tail[index] <= hold_index_t'(index) < tail;
      end
      match_pending <= match_valid;
    end
  end

  // youngest older writer from the registered match bits only, where the entries below the tail
  // are the newer ones once the tail has wrapped
  always_comb begin
    any_bytes = 4'd0;
    for (int index = 0; index < HOLD_DEPTH; index++) begin
      writers[index] = match_bytes[index] != 4'd0;
      any_bytes = any_bytes | match_bytes[index];
    end
  end

  assign newer = writers & below_tail;

  highest_index #(.WIDTH(HOLD_DEPTH), .INDEX_BITS(HOLD_INDEX_BITS), .DATA_BITS(4)) u_newer (
    .bits     (newer),
    .data     (match_bytes),
    .found    (newer_found),
    .index    (newer_index),
    .selected (newer_bytes)
  );

  highest_index #(.WIDTH(HOLD_DEPTH), .INDEX_BITS(HOLD_INDEX_BITS), .DATA_BITS(4)) u_any (
    .bits     (writers),
    .data     (match_bytes),
    .found    (unused_writer_found),
    .index    (writer_index),
    .selected (writer_bytes)
  );

  assign youngest_index = newer_found ? newer_index : writer_index;
  assign youngest_bytes = newer_found ? newer_bytes : writer_bytes;

  // one writer merges, two or more wait for the drain, which M3 decides from the registered bytes
  assign forward = match_pending && any_bytes != 4'd0 && any_bytes == youngest_bytes;
  assign forward_bytes = youngest_bytes;
  assign written_bytes = any_bytes;

  // macro port priority is first-execution write, load read, drain, and a load in M2 reads
  // even when it does not forward
  assign in_flight = queue_count + {2'b00, read_first} + {2'b00, read_second} + {2'b00, checked.valid};
  assign drain_wanted = !stopped && ready_count != '0 && in_flight < 3'(DRAIN_SLOTS);
  assign drain_read = !store_write && !match_pending && drain_wanted;

  // the store write and the match enter the macro pins last
  assign macro_write = store_write;
  assign macro_read = match_pending || (!store_write && drain_wanted);
  assign macro_enable = store_write || match_pending || drain_wanted;

  always_comb begin
    if (store_write) begin
      macro_address = store_index;
    end else if (match_pending) begin
      macro_address = youngest_index;
    end else begin
      macro_address = drain_pointer;
    end
  end

  // the bist bundle is registered beside the macro, because the broadcast from the bist controller is too long
  // for one cycle. this macro runs its test a cycle behind the others, which the controller's drain covers.
  always_ff @(posedge clk or negedge bist.rst_n) begin
    if (!bist.rst_n) begin
      bist_fields <= '0;
    end else begin
      bist_fields <= bist[$bits(bist_bus_t)-1:1];
    end
  end

  // rst_n is the last field and stays unregistered
  assign bist_late = {bist_fields, bist.rst_n};

  sram_64x64 u_macro (
    .clk       (clk),
    .men       (macro_enable),
    .wen       (macro_write),
    .ren       (macro_read),
    .addr      (6'(macro_address)),
    .din       (store_row),
    .dout      (row),
    .dout_copy (load_row),
    .bist      (bist_late),
    .bist_fail (bist_fail)
  );

  // a drain read lands two cycles later, and its address flops are read when it issues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      address_first <= '0;
      address_second <= '0;
    end else begin
      read_first <= drain_read;
      read_second <= read_first;
      address_first <= addresses[drain_pointer];
      address_second <= address_first;
    end
  end

  // check the row against the address flops, then queue it for the data cache
  secded_decode #(.DATA_BITS(32)) u_data_decode (
    .data          (row[31:0]),
    .check         (row[ROW_CHECK_LOW +: DATA_CHECK_BITS]),
    .corrected     (checked_data),
    .single_error  (unused_data_single),
    .uncorrectable (data_uncorrectable)
  );

  secded_decode #(.DATA_BITS(HOLD_TAG_BITS)) u_tag_decode (
    .data          ({row[ROW_ENABLE_LOW +: 4], address_second}),
    .check         (row[ROW_TAG_CHECK_LOW +: HOLD_TAG_CHECK_BITS]),
    .corrected     (checked_tag),
    .single_error  (unused_tag_single),
    .uncorrectable (tag_uncorrectable)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked <= '0;
    end else begin
      checked.valid <= read_second && !stopped;
      checked.fatal <= data_uncorrectable || tag_uncorrectable;
      checked.item.address <= checked_tag[WORD_ADDR_BITS-1:0];
      checked.item.byte_enable <= checked_tag[HOLD_TAG_BITS-1:WORD_ADDR_BITS];
      checked.item.data <= checked_data;
    end
  end

  assign push = checked.valid && !checked.fatal && !stopped;
  assign pop = drain_valid && drain_ready;

  // an uncorrectable held store stops the drain for good
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      drain_fatal <= 1'b0;
    end else begin
      drain_fatal <= checked.valid && checked.fatal && !stopped;
      if (checked.valid && checked.fatal) begin
        stopped <= 1'b1;
      end
    end
  end

  // the load path reads its own copy of the row register
  assign held_row = load_row[ROW_ENABLE_LOW-1:0];
  assign unused_spare = row[63:ROW_USED_BITS];
  assign unused_load_spare = load_row[63:ROW_ENABLE_LOW];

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
          queue_items[slot] <= checked.item;
        end
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign drain_valid = queue_count != '0;
  assign queue_head = queue_items[0];
  assign drain_addr = queue_head.address;
  assign drain_be = queue_head.byte_enable;
  assign drain_data = queue_head.data;

endmodule
