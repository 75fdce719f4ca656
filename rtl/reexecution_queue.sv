module reexecution_queue
  import escalante_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           write,
  input  queue_entry_t   record,

  input  logic           advance,

  input  logic           rewind,
  input  queue_pointer_t rewind_pointer,

  output logic           pending,
  output queue_entry_t   head_entry,
  output queue_pointer_t head,
  output queue_pointer_t tail,
  output logic           nearly_full
);

  queue_entry_t   entries [QUEUE_DEPTH];
  queue_pointer_t used;
  queue_pointer_t following;

  assign following = queue_next(head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (rewind) begin
      head <= rewind_pointer;
      tail <= rewind_pointer;
    end else begin
      if (advance) begin
        head <= following;
      end
      if (write) begin
        tail <= queue_next(tail);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else if (write) begin
      entries[tail[QUEUE_INDEX_BITS-1:0]] <= record;
    end
  end

  // the head entry is kept in its own register, so the repeat starts from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= '0;
    end else if (advance) begin
      if (write && tail == following) begin
        head_entry <= record;
      end else begin
        head_entry <= entries[following[QUEUE_INDEX_BITS-1:0]];
      end
    end else if (write && tail == head) begin
      head_entry <= record;
    end
  end

  assign pending = head != tail;

  // one more entry may still arrive from X
  assign used = tail - head;
  assign nearly_full = used >= queue_pointer_t'(QUEUE_DEPTH - 1);

endmodule
