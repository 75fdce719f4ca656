module reexecution_queue
  import escalante_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           record_valid,
  input  logic           write,
  input  queue_entry_t   record,

  input  logic           advance,
  input  logic           may_advance,

  input  logic           rewind,
  input  queue_pointer_t rewind_pointer,

  input  logic [QUEUE_INDEX_BITS-1:0] check_index,
  output queue_results_t check_results,

  output logic           pending,
  output queue_operands_t head_operands,
  output queue_pointer_t head,
  output queue_pointer_t tail,
  output logic           nearly_full
);

  queue_entry_t   entries [QUEUE_DEPTH];
  queue_pointer_t used;
  queue_pointer_t next_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (rewind) begin
      head <= rewind_pointer;
      tail <= rewind_pointer;
    end else begin
      if (advance) begin
        head <= queue_next(head);
      end
      if (write) begin
        tail <= queue_next(tail);
      end
    end
  end

  // the slot at the tail is free, so a record whose instruction is being killed may still land there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else if (record_valid) begin
      entries[tail[QUEUE_INDEX_BITS-1:0]] <= record;
    end
  end

  // The head's operands are read a cycle ahead into a register, taking the record when it lands in the head's
  // slot, so that the repeat's adder starts from flops. After a rewind the queue is empty, so the register is
  // refilled by the next record before the repeat can fire, and the flush and its pointer stay off this path.
  assign next_head = may_advance ? queue_next(head) : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_operands <= '0;
    end else if (record_valid && tail[QUEUE_INDEX_BITS-1:0] == next_head[QUEUE_INDEX_BITS-1:0]) begin
      head_operands <= record.operands;
    end else begin
      head_operands <= entries[next_head[QUEUE_INDEX_BITS-1:0]].operands;
    end
  end

  // the compare's read port
  assign check_results = entries[check_index].results;

  assign pending = head != tail;

  // two more entries may still arrive from X and M1
  assign used = tail - head;
  assign nearly_full = used >= queue_pointer_t'(QUEUE_DEPTH - 2);

  // the entry just repeated stays readable for its compare, which holds while the queue never fills
  head_read: assert property (@(posedge clk) disable iff (!rst_n) pending |-> head_operands == entries[head[QUEUE_INDEX_BITS-1:0]].operands);

  never_full: assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> used < queue_pointer_t'(QUEUE_DEPTH));

endmodule
