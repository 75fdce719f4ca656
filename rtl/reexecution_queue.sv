module reexecution_queue
  import escalante_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           record_valid,
  input  logic           write,
  input  queue_entry_t   record,

  input  logic           advance,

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

  // read ports for the repeat's two cycles
  assign head_operands = entries[head[QUEUE_INDEX_BITS-1:0]].operands;
  assign check_results = entries[check_index].results;

  assign pending = head != tail;

  // two more entries may still arrive from X and M1
  assign used = tail - head;
  assign nearly_full = used >= queue_pointer_t'(QUEUE_DEPTH - 2);

  // the entry just repeated stays readable for its compare, which holds while the queue never fills
  never_full: assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> used < queue_pointer_t'(QUEUE_DEPTH));

endmodule
