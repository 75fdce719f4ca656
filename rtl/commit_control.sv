module commit_control
  import escalante_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  restart_t       m2,
  input  restart_t       m3,
  input  restart_t       m4,
  input  retire_t        w,
  input  repeat_result_t repeat_result,
  input  logic           repeat_verifies_w,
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

  // kills of M1, M2, M3 and M4
  output logic [3:0]     kill,
  output logic           flush,
  output logic           discard,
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
  logic        located_m2;
  logic        located_m3;
  logic        located_m4;
  logic        located_w;
  logic        retry_w;
  logic [3:0]  trigger;
  logic [2:0]  reach;
  logic [31:0]    failing_pc;
  queue_pointer_t failing_queue_pointer;
  hold_index_t    failing_hold_tail;
  logic        any_trigger;
  logic        replay;
  logic        replay_armed;
  logic        async_halt;
  logic        w_halt;
  logic        alarm_halt;
  logic        halt_now;
  logic        late_alarm;
  logic        take_async;
  logic        stop;
  logic        commit;
  logic        wait_miss;
  logic        wait_drain;
  logic [31:0] last_commit_pc;
  halt_cause_t async_cause;

  function automatic logic owns_result(input logic valid, input logic memory, input queue_pointer_t pointer,
                                       input queue_pointer_t result_pointer);
    return valid && memory && pointer == result_pointer;
  endfunction

  assign mismatch = repeat_result.valid && !repeat_result.agree;
  assign w_memory = w.is_load || w.is_store;
  assign w_verified = w.verified || repeat_verifies_w;

  // flush sources, none in M1 because it has no queue entry yet
  assign located_m2 = mismatch && owns_result(m2.valid, m2.memory, m2.queue_pointer, repeat_result.queue_pointer);
  assign located_m3 = mismatch && owns_result(m3.valid, m3.memory, m3.queue_pointer, repeat_result.queue_pointer);
  assign located_m4 = mismatch && owns_result(m4.valid, m4.memory, m4.queue_pointer, repeat_result.queue_pointer);
  assign located_w = mismatch && owns_result(w.valid, w_memory, w.queue_pointer, repeat_result.queue_pointer);
  assign retry_w = w.valid && w_memory && !w_verified;

  // A repeat's outcome comes two cycles after it fires, so its access is in M4 or W by then.
  // The M2 and M3 terms above can then never win, and the mutant that inverts the M2 test
  // stays equivalent only while this holds.
  outcome_owner: assert property (@(posedge clk) disable iff (!rst_n)
    mismatch |-> (located_m4 || located_w) && !located_m2);

  verified_in_w: assert property (@(posedge clk) disable iff (!rst_n)
    repeat_verifies_w == (repeat_result.valid && repeat_result.agree && repeat_result.queue_pointer == w.queue_pointer));

  assign trigger = {located_w || retry_w, located_m4 || retry, located_m3, located_m2};
  assign any_trigger = trigger != 4'd0;

  // the oldest one wins, and it kills its own stage and every younger one
  always_comb begin
    if (trigger[3]) begin
      failing_pc = w.pc;
      failing_queue_pointer = w.queue_pointer;
      failing_hold_tail = w.hold_tail;
      replay = located_w;
    end else if (trigger[2]) begin
      failing_pc = m4.pc;
      failing_queue_pointer = m4.queue_pointer;
      failing_hold_tail = m4.hold_tail;
      replay = located_m4;
    end else if (trigger[1]) begin
      failing_pc = m3.pc;
      failing_queue_pointer = m3.queue_pointer;
      failing_hold_tail = m3.hold_tail;
      replay = located_m3;
    end else begin
      failing_pc = m2.pc;
      failing_queue_pointer = m2.queue_pointer;
      failing_hold_tail = m2.hold_tail;
      replay = located_m2;
    end
  end

  assign reach = {|trigger[3:2], |trigger[3:1], any_trigger};

  // halts
  assign async_halt = dcache_fatal || drain_fatal || drain_poison;
  assign w_halt = w.valid && w.cause != CAUSE_NONE && (!w_memory || w_verified);
  assign alarm_halt = any_trigger && replay && replay_armed;
  assign halt_now = !halted && (async_halt || w_halt || alarm_halt);
  assign stop = halted || halt_now;

  // Committed stores keep draining after a halt without the alarm, and an error that a drain finds then
  // still raises the alarm and replaces the cause, because the store is lost.
  assign late_alarm = halted && !alarm && async_halt;
  assign take_async = async_halt && (halted || !w_halt || w.cause < CAUSE_REPEAT_MISMATCH);

  assign flush = !stop && any_trigger;

  // stop or flush, without the replay select, since an alarm halt needs a trigger anyway
  assign discard = halted || async_halt || w_halt || any_trigger;

  // a replay and a retry both restart from the stage, which holds the failing access either way
  assign flush_pc = failing_pc;
  assign flush_queue_pointer = failing_queue_pointer;

  // a halt also gives back the entries of the halting instruction and everything younger
  assign hold_rewind = flush || (halt_now && (w_halt || alarm_halt));

  assign hold_rewind_tail = w_halt ? w.hold_tail : failing_hold_tail;

  assign kill = {{3{stop}} | reach[2:0], discard};

  // commit
  assign commit = !halted
               && !async_halt
               && w.valid
               && w.cause == CAUSE_NONE
               && (!w_memory || w_verified);

  assign write_enable = commit && w.writes_rd;
  assign write_address = w.rd;
  assign write_data = w.result;
  assign store_commit = commit && w.is_store;

  always_comb begin
    if (dcache_fatal || drain_fatal) begin
      async_cause = CAUSE_UNCORRECTABLE;
    end else begin
      async_cause = CAUSE_POISON;
    end
  end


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
        last_commit_pc <= w.pc;
      end

      if (halt_now || late_alarm) begin
        halted <= 1'b1;
        if (take_async) begin
          halt_cause <= async_cause;
          halt_pc <= last_commit_pc;
          alarm <= 1'b1;
        end else if (w_halt) begin
          halt_cause <= w.cause;
          halt_pc <= w.pc;
          alarm <= w.cause >= CAUSE_REPEAT_MISMATCH;
        end else begin
          halt_cause <= CAUSE_REPEAT_MISMATCH;
          halt_pc <= failing_pc;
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
      if (flush && !replay && !trigger[3] && trigger[2]) begin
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
