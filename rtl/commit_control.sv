module commit_control
  import escalante_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // M1, M2, M3, M4 and W
  input  stage_t         stages [5],
  input  repeat_result_t repeat_result,
  input  logic           retry,
  input  logic           retry_miss,
  input  logic           retry_drain,

  input  logic           load_miss_pending,
  input  logic           hold_empty,
  input  logic           dcache_fatal,
  input  logic           drain_fatal,
  input  logic           drain_poison,

  output logic           write_enable,
  output logic [4:0]     write_address,
  output logic [31:0]    write_data,
  output logic           store_commit,

  output logic [3:0]     kill,
  output logic           stop,
  output logic           flush,
  output logic [31:0]    flush_pc,
  output queue_pointer_t flush_queue_pointer,
  output logic           hold_rewind,
  output hold_index_t    hold_rewind_tail,
  output logic           retry_waiting,

  output logic           halted,
  output logic           alarm,
  output logic [3:0]     halt_cause,
  output logic [31:0]    halt_pc,
  output logic           retire_event,
  output logic           store_event,
  output logic           replay_event
);

  logic        mismatch;
  logic        w_memory;
  logic        w_verified;
  logic [4:0]  located;
  logic [4:0]  trigger;
  logic [2:0]  point;
  logic        any_trigger;
  logic        replay;
  logic        replay_armed;
  logic        async_halt;
  logic        w_halt;
  logic        alarm_halt;
  logic        halt_now;
  logic        commit;
  logic        wait_miss;
  logic        wait_drain;
  logic [31:0] last_commit_pc;
  halt_cause_t async_cause;

  assign mismatch = repeat_result.valid && !repeat_result.agree;
  assign w_memory = stages[4].is_load || stages[4].is_store;
  assign w_verified = stages[4].verified
                   || (repeat_result.valid && repeat_result.agree && repeat_result.queue_pointer == stages[4].queue_pointer);

  // find the disagreeing instruction, a load to retry, or an unverified access in W
  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      located[stage] = mismatch
                    && stages[stage].valid
                    && (stages[stage].is_load || stages[stage].is_store)
                    && stages[stage].queue_pointer == repeat_result.queue_pointer;
    end
    trigger = located;
    trigger[3] = located[3] || retry;
    trigger[4] = located[4] || (stages[4].valid && w_memory && !w_verified);
  end

  // the oldest one wins
  always_comb begin
    point = 3'd0;
    for (int stage = 0; stage < 5; stage++) begin
      if (trigger[stage]) begin
        point = 3'(stage);
      end
    end
  end

  assign any_trigger = trigger != 5'd0;
  assign replay = any_trigger && located[point];

  // halts
  assign async_halt = dcache_fatal || drain_fatal || drain_poison;
  assign w_halt = stages[4].valid && stages[4].cause != CAUSE_NONE && (!w_memory || w_verified);
  assign alarm_halt = replay && replay_armed;
  assign halt_now = !halted && (async_halt || w_halt || alarm_halt);
  assign stop = halted || halt_now;

  assign flush = !stop && any_trigger;
  // a replay restarts from the queue record, a retry from the stage
  assign flush_pc = replay ? repeat_result.pc : stages[point].pc;
  assign flush_queue_pointer = replay ? repeat_result.queue_pointer : stages[point].queue_pointer;

  // a halt also gives back the entries of the halting instruction and everything younger
  assign hold_rewind = flush || (halt_now && (w_halt || alarm_halt));

  always_comb begin
    if (w_halt) begin
      hold_rewind_tail = stages[4].hold_tail;
    end else if (replay) begin
      hold_rewind_tail = repeat_result.hold_tail;
    end else begin
      hold_rewind_tail = stages[point].hold_tail;
    end
  end

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      kill[stage] = stop || (any_trigger && 3'(stage) <= point);
    end
  end

  // commit
  assign commit = !halted
               && !async_halt
               && stages[4].valid
               && stages[4].cause == CAUSE_NONE
               && (!w_memory || w_verified);

  assign write_enable = commit && stages[4].writes_rd;
  assign write_address = stages[4].rd;
  assign write_data = stages[4].result;
  assign store_commit = commit && stages[4].is_store;

  assign async_cause = drain_poison && !(dcache_fatal || drain_fatal) ? CAUSE_POISON : CAUSE_UNCORRECTABLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
      alarm <= 1'b0;
      halt_cause <= CAUSE_NONE;
      halt_pc <= 32'd0;
      last_commit_pc <= 32'd0;
      replay_armed <= 1'b0;
      wait_miss <= 1'b0;
      wait_drain <= 1'b0;
      retire_event <= 1'b0;
      store_event <= 1'b0;
      replay_event <= 1'b0;
    end else begin
      retire_event <= commit;
      store_event <= store_commit;
      replay_event <= flush && replay;

      if (commit) begin
        last_commit_pc <= stages[4].pc;
      end

      if (halt_now) begin
        halted <= 1'b1;
        if (w_halt) begin
          halt_cause <= stages[4].cause;
          halt_pc <= stages[4].pc;
          alarm <= stages[4].cause >= CAUSE_REPEAT_MISMATCH;
        end else if (async_halt) begin
          halt_cause <= async_cause;
          halt_pc <= last_commit_pc;
          alarm <= 1'b1;
        end else begin
          halt_cause <= CAUSE_REPEAT_MISMATCH;
          halt_pc <= repeat_result.pc;
          alarm <= 1'b1;
        end
      end

      // a second disagreement of the replayed instance is fatal
      if (flush && replay) begin
        replay_armed <= 1'b1;
      end else if (repeat_result.valid && repeat_result.agree) begin
        replay_armed <= 1'b0;
      end

      // a retried load waits for its line or for the older held stores
      if (flush && !replay && point == 3'd3) begin
        wait_miss <= retry_miss;
        wait_drain <= retry_drain;
      end else begin
        if (!load_miss_pending) begin
          wait_miss <= 1'b0;
        end
        if (hold_empty) begin
          wait_drain <= 1'b0;
        end
      end
    end
  end

  assign retry_waiting = wait_miss || wait_drain;

endmodule
