module cpu
  import escalante_pkg::*;
(
  input  logic                      clk_execute,
  input  logic                      clk_memory,
  input  logic                      clk_hold,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      fetch_valid,
  input  logic [31:0]               fetch_pc,
  input  logic [31:0]               fetch_instr,
  input  logic                      fetch_poison,
  input  logic                      fetch_range_error,
  output logic                      decode_ready,
  output logic                      redirect_valid,
  output logic [31:0]               redirect_pc,
  output logic                      fetch_stop,

  output logic                      load_valid,
  output logic [WORD_ADDR_BITS-1:0] load_addr,
  input  logic                      load_resp_valid,
  input  logic                      load_hit,
  input  logic [31:0]               load_data,
  input  logic                      load_poison,
  input  logic                      load_fatal,
  input  logic                      load_miss_pending,

  output logic                      drain_valid,
  input  logic                      drain_ready,
  output logic [WORD_ADDR_BITS-1:0] drain_addr,
  output logic [31:0]               drain_data,
  output logic [3:0]                drain_be,
  input  logic                      drain_done,
  input  logic                      drain_poison,
  input  logic                      dcache_fatal,
  input  logic                      dcache_init_done,

  output logic                      halted,
  output logic                      alarm,
  output logic [3:0]                halt_cause,
  output logic [31:0]               halt_pc,
  output logic                      retire_event,
  output logic                      store_event,
  output logic                      replay_event,
  input  logic [2:0]                inject_target,
  input  logic [31:0]               inject_mask,
  output logic                      inject_done,

  input  bist_bus_t                 hold_bist,
  output logic                      hold_bist_fail
);

  // issue
  logic                      issue;
  operation_t                issued;
  logic [31:0]               issued_rs1;
  logic [31:0]               issued_rs2;
  logic [4:0]                issued_rs1_bypass;
  logic [4:0]                issued_rs2_bypass;
  logic                      kill_decode;
  logic                      withhold;
  logic                      issue_blocked;
  logic                      repeat_needs_cycle;
  logic [1:0]                stores_in_flight;
  logic                      store_blocked;
  logic [2:0]                waiting_repeat;
  logic [4:0]                producer_writes;
  logic [4:0]                producer_is_load;
  logic [4:0]                producer_rd [5];

  // execute
  logic                      x_valid;
  logic                      x_writes_rd;
  logic                      x_is_load;
  logic [4:0]                x_rd;
  logic                      x_is_store;
  logic                      x_squash;
  logic                      x_halting;
  stage_t                    x_stage;
  logic [WORD_ADDR_BITS-1:0] x_word_address;
  logic [31:20]              x_high_address;
  logic [31:0]               x_store_data;
  logic                      x_lookup;
  logic [31:0]               x_rs1;
  logic [31:0]               x_rs2;
  logic [11:0]               x_offset;
  logic                      queue_record_valid;
  logic                      queue_write;
  queue_entry_t              queue_record;
  logic                      hold_allocate_valid;
  logic                      hold_allocate;
  logic [WORD_ADDR_BITS-1:0] hold_address;
  logic [3:0]                hold_byte_enable;
  logic [31:0]               bypass_value [5];
  logic [3:0]                memory_writes;
  logic [3:0]                memory_is_load;
  logic [4:0]                memory_rd [4];

  // memory stages
  logic                      m1_is_store;
  restart_t                  m2_restart;
  restart_t                  m3_restart;
  restart_t                  m4_restart;
  retire_t                   w_stage;
  logic                      retry;
  logic                      retry_miss;
  logic                      retry_drain;
  logic                      match_valid;
  logic [WORD_ADDR_BITS-1:0] match_address;
  logic [3:0]                match_byte_enable;
  logic                      store_write;
  hold_index_t               store_index;
  logic [63:0]               store_row;
  logic                      forward;
  logic [3:0]                forward_bytes;
  logic [3:0]                written_bytes;
  logic [ROW_ENABLE_LOW-1:0] held_row;

  // queue and repeat
  logic                      queue_pending;
  queue_operands_t           queue_head_operands;
  logic [QUEUE_INDEX_BITS-1:0] queue_check_index;
  queue_results_t            queue_check_results;
  queue_pointer_t            queue_head;
  queue_pointer_t            queue_tail;
  logic                      queue_nearly_full;
  logic                      repeat_fire;
  logic                      repeat_free;
  repeat_result_t            repeat_result;
  logic                      repeat_verifies_w;

  // hold buffer
  hold_index_t               hold_tail;
  logic [HOLD_INDEX_BITS:0]  hold_count;
  logic                      hold_empty;
  logic                      drain_fatal;

  // commit
  logic                      write_enable;
  logic [4:0]                write_address;
  logic [31:0]               write_data;
  logic                      store_commit;
  logic [3:0]                kill;
  logic                      flush;
  logic                      discard;
  logic [31:0]               flush_pc;
  queue_pointer_t            flush_queue_pointer;
  logic                      hold_rewind;
  hold_index_t               hold_rewind_tail;
  logic                      retry_waiting;

  // producers for bypass and load hazards: X, M1, M2, M3, M4
  assign producer_writes[0] = x_writes_rd;
  assign producer_is_load[0] = x_is_load;
  assign producer_rd[0] = x_rd;

  assign producer_writes[4:1] = memory_writes;
  assign producer_is_load[4:1] = memory_is_load;
  assign producer_rd[1] = memory_rd[0];
  assign producer_rd[2] = memory_rd[1];
  assign producer_rd[3] = memory_rd[2];
  assign producer_rd[4] = memory_rd[3];

  // a load or store in M2 or later without its repeat takes the next cycle from issue,
  // unless the repeat firing now serves the only one
  assign repeat_needs_cycle = (waiting_repeat != 3'd0 && !repeat_free)
                           || (waiting_repeat[2] && waiting_repeat[1])
                           || (waiting_repeat[2] && waiting_repeat[0])
                           || (waiting_repeat[1] && waiting_repeat[0]);

  // stores in X and M1 have no entry yet, and the buffer never fills, so equal pointers mean empty
  assign stores_in_flight = {1'b0, x_is_store} + {1'b0, m1_is_store};
  assign store_blocked = hold_count + (HOLD_INDEX_BITS + 1)'(stores_in_flight)
                      >= (HOLD_INDEX_BITS + 1)'(HOLD_DEPTH - 1);

  // a taken jump or a halting instruction in X squashes what issued behind it, one cycle later
  assign kill_decode = discard || x_squash;

  assign withhold = !dcache_init_done
                 || issue_blocked
                 || retry_waiting
                 || repeat_needs_cycle;

  // nothing issues behind an instruction that will halt until a flush removes it, and the squash covers the first cycle
  always_ff @(posedge clk_execute or negedge rst_n) begin
    if (!rst_n) begin
      issue_blocked <= 1'b0;
    end else if (flush) begin
      issue_blocked <= 1'b0;
    end else if (x_halting) begin
      issue_blocked <= 1'b1;
    end
  end

  issue_stage u_issue (
    .clk               (clk_execute),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fetch_valid       (fetch_valid),
    .fetch_pc          (fetch_pc),
    .fetch_instr       (fetch_instr),
    .fetch_poison      (fetch_poison),
    .fetch_range_error (fetch_range_error),
    .decode_ready      (decode_ready),
    .drop_fetch        (redirect_valid),
    .kill              (kill_decode),
    .withhold          (withhold),
    .memory_blocked    (queue_nearly_full),
    .store_blocked     (store_blocked),
    .fence_blocked     (!hold_empty || x_is_store || m1_is_store),
    .producer_writes   (producer_writes),
    .producer_is_load  (producer_is_load),
    .producer_rd       (producer_rd),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .issue             (issue),
    .operation         (issued),
    .rs1_value         (issued_rs1),
    .rs2_value         (issued_rs2),
    .rs1_bypass        (issued_rs1_bypass),
    .rs2_bypass        (issued_rs2_bypass)
  );

  execute u_execute (
    .clk               (clk_execute),
    .rst_n             (rst_n),
    .issue             (issue),
    .issued            (issued),
    .issued_rs1        (issued_rs1),
    .issued_rs2        (issued_rs2),
    .issued_rs1_bypass (issued_rs1_bypass),
    .issued_rs2_bypass (issued_rs2_bypass),
    .bypass_value      (bypass_value),
    .kill              (discard),
    .flush             (flush),
    .flush_pc          (flush_pc),
    .x_valid           (x_valid),
    .x_writes_rd       (x_writes_rd),
    .x_is_load         (x_is_load),
    .x_rd              (x_rd),
    .x_is_store        (x_is_store),
    .squash            (x_squash),
    .halting           (x_halting),
    .next_stage        (x_stage),
    .next_word_address (x_word_address),
    .next_high_address (x_high_address),
    .next_store_data   (x_store_data),
    .next_lookup       (x_lookup),
    .next_rs1          (x_rs1),
    .next_rs2          (x_rs2),
    .next_offset       (x_offset),
    .redirect_valid    (redirect_valid),
    .redirect_pc       (redirect_pc)
  );

  reexecution_queue u_queue (
    .clk            (clk_memory),
    .rst_n          (rst_n),
    .record_valid   (queue_record_valid),
    .write          (queue_write),
    .record         (queue_record),
    .advance        (repeat_fire),
    .may_advance    (repeat_free),
    .rewind         (flush),
    .rewind_pointer (flush_queue_pointer),
    .check_index    (queue_check_index),
    .check_results  (queue_check_results),
    .pending        (queue_pending),
    .head_operands  (queue_head_operands),
    .head           (queue_head),
    .tail           (queue_tail),
    .nearly_full    (queue_nearly_full)
  );

  // the repeat unit uses the memory clock to balance the scan groups
  repeat_unit u_repeat (
    .clk               (clk_memory),
    .rst_n             (rst_n),
    .pending           (queue_pending),
    .head_operands     (queue_head_operands),
    .head              (queue_head),
    .check_index       (queue_check_index),
    .check_results     (queue_check_results),
    .x_busy            (x_valid && !x_squash),
    .halted            (halted),
    .flush             (flush),
    .retiring_pointer  (m4_restart.queue_pointer),
    .inject_target     (inject_target),
    .inject_mask       (inject_mask),
    .inject_done       (inject_done),
    .free_cycle        (repeat_free),
    .fire              (repeat_fire),
    .result            (repeat_result),
    .verifies_retiring (repeat_verifies_w)
  );

  load_store_unit u_load_store (
    .clk                 (clk_memory),
    .rst_n               (rst_n),
    .x_stage             (x_stage),
    .x_word_address      (x_word_address),
    .x_high_address      (x_high_address),
    .x_store_data        (x_store_data),
    .x_lookup            (x_lookup),
    .x_rs1               (x_rs1),
    .x_rs2               (x_rs2),
    .x_offset            (x_offset),
    .queue_record_valid  (queue_record_valid),
    .queue_write         (queue_write),
    .queue_record        (queue_record),
    .queue_tail          (queue_tail),
    .hold_allocate_valid (hold_allocate_valid),
    .hold_allocate       (hold_allocate),
    .hold_address        (hold_address),
    .hold_byte_enable    (hold_byte_enable),
    .hold_tail           (hold_tail),
    .kill                (kill),
    .repeat_fire         (repeat_fire),
    .repeat_pointer      (queue_head),
    .repeat_agree        (repeat_result.valid && repeat_result.agree),
    .agree_pointer       (repeat_result.queue_pointer),
    .load_valid          (load_valid),
    .load_addr           (load_addr),
    .load_resp_valid     (load_resp_valid),
    .load_hit            (load_hit),
    .load_data           (load_data),
    .load_poison         (load_poison),
    .load_fatal          (load_fatal),
    .match_valid         (match_valid),
    .match_address       (match_address),
    .match_byte_enable   (match_byte_enable),
    .store_write         (store_write),
    .store_index         (store_index),
    .store_row           (store_row),
    .forward             (forward),
    .forward_bytes       (forward_bytes),
    .written_bytes       (written_bytes),
    .held_row            (held_row),
    .producer_writes     (memory_writes),
    .producer_is_load    (memory_is_load),
    .producer_rd         (memory_rd),
    .stage_result        (bypass_value),
    .m1_is_store         (m1_is_store),
    .waiting_repeat      (waiting_repeat),
    .m2_restart          (m2_restart),
    .m3_restart          (m3_restart),
    .m4_restart          (m4_restart),
    .w                   (w_stage),
    .retry               (retry),
    .retry_miss          (retry_miss),
    .retry_drain         (retry_drain)
  );

  // the entry address flops use the execute clock to balance the scan groups
  hold_buffer u_hold (
    .clk                  (clk_hold),
    .clk_entries          (clk_execute),
    .rst_n                (rst_n),
    .allocate_valid       (hold_allocate_valid),
    .allocate             (hold_allocate),
    .allocate_address     (hold_address),
    .allocate_byte_enable (hold_byte_enable),
    .tail                 (hold_tail),
    .rewind               (hold_rewind),
    .rewind_tail          (hold_rewind_tail),
    .commit               (store_commit),
    .match_valid          (match_valid),
    .match_address        (match_address),
    .match_byte_enable    (match_byte_enable),
    .store_write          (store_write),
    .store_index          (store_index),
    .store_row            (store_row),
    .forward              (forward),
    .forward_bytes        (forward_bytes),
    .written_bytes        (written_bytes),
    .held_row             (held_row),
    .drain_valid          (drain_valid),
    .drain_ready          (drain_ready),
    .drain_addr           (drain_addr),
    .drain_data           (drain_data),
    .drain_be             (drain_be),
    .drain_done           (drain_done),
    .drain_fatal          (drain_fatal),
    .count                (hold_count),
    .empty                (hold_empty),
    .bist                 (hold_bist),
    .bist_fail            (hold_bist_fail)
  );

  commit_control u_commit (
    .clk                 (clk_execute),
    .rst_n               (rst_n),
    .m2                  (m2_restart),
    .m3                  (m3_restart),
    .m4                  (m4_restart),
    .w                   (w_stage),
    .repeat_result       (repeat_result),
    .repeat_verifies_w   (repeat_verifies_w),
    .retry               (retry),
    .retry_miss          (retry_miss),
    .retry_drain         (retry_drain),
    .load_miss_pending   (load_miss_pending),
    .hold_empty          (hold_empty),
    .dcache_fatal        (dcache_fatal),
    .drain_fatal         (drain_fatal),
    .drain_poison        (drain_poison),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .store_commit        (store_commit),
    .kill                (kill),
    .flush               (flush),
    .discard             (discard),
    .flush_pc            (flush_pc),
    .flush_queue_pointer (flush_queue_pointer),
    .hold_rewind         (hold_rewind),
    .hold_rewind_tail    (hold_rewind_tail),
    .retry_waiting       (retry_waiting),
    .halted              (halted),
    .alarm               (alarm),
    .halt_cause          (halt_cause),
    .halt_pc             (halt_pc),
    .retire_event        (retire_event),
    .store_event         (store_event),
    .replay_event        (replay_event)
  );

  assign fetch_stop = halted;

endmodule
