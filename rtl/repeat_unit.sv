module repeat_unit
  import escalante_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           pending,
  input  queue_operands_t head_operands,
  input  queue_pointer_t head,
  output logic [QUEUE_INDEX_BITS-1:0] check_index,
  input  queue_results_t check_results,
  input  logic           x_busy,
  input  logic           halted,
  input  logic           flush,
  input  queue_pointer_t retiring_pointer,

  input  logic [2:0]     inject_target,
  input  logic [31:0]    inject_mask,
  output logic           inject_done,

  output logic           free_cycle,
  output logic           fire,
  output repeat_result_t result,
  output logic           verifies_retiring
);

  typedef struct packed {
    logic           valid;
    logic [31:0]    address;
    logic [3:0]     byte_enable;
    logic [31:0]    store_data;
    logic           low_bits_zero;
    logic           is_store;
    queue_pointer_t queue_pointer;
  } computed_t;

  logic [33:0] base;
  logic [33:0] offset;
  logic [33:0] sum;
  logic [33:2] shifted_rs2;
  logic [31:0] address;
  logic        inject_used;
  logic        inject_address;
  logic        inject_data;
  computed_t   computed;
  logic        agree;

  // the repeat takes the cycles in which X holds no new instruction
  assign free_cycle = pending && !x_busy && !halted;
  assign fire = free_cycle && !flush;

  // operands shifted left two bits through a wider adder
  assign base = {head_operands.rs1_value, 2'b00};
  assign offset = {{20{head_operands.offset[11]}}, head_operands.offset, 2'b00};

  prefix_adder #(.WIDTH(34)) u_adder (
    .a        (base),
    .b        (offset),
    .carry_in (1'b0),
    .sum      (sum)
  );

  assign shifted_rs2 = head_operands.rs2_value;

  // one-shot faults on the repeat
  assign inject_address = inject_target == INJECT_REPEAT_ADDR && !inject_used;
  assign inject_data = inject_target == INJECT_REPEAT_DATA && !inject_used && head_operands.is_store;

  assign address = sum[33:2] ^ (inject_address ? inject_mask : 32'd0);

  // first cycle computes address, byte enables and store lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computed <= '0;
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      computed.valid <= fire;
      computed.address <= address;
      computed.byte_enable <= byte_enable_of(head_operands.size, address[1:0]);
      computed.store_data <= store_lanes(head_operands.size, address[1:0], shifted_rs2)
                           ^ (inject_data ? inject_mask : 32'd0);
      computed.low_bits_zero <= sum[1:0] == 2'b00;
      computed.is_store <= head_operands.is_store;
      computed.queue_pointer <= head;
      inject_done <= fire && (inject_address || inject_data);
      if (inject_target == INJECT_NONE || inject_done) begin
        inject_used <= 1'b0;
      end else if (fire && (inject_address || inject_data)) begin
        inject_used <= 1'b1;
      end
    end
  end

  // second cycle compares with the first execution, whose record stays in its slot until the tail comes round
  assign check_index = computed.queue_pointer[QUEUE_INDEX_BITS-1:0];

  assign agree = computed.low_bits_zero
              && computed.address == check_results.address
              && computed.byte_enable == check_results.byte_enable
              && (!computed.is_store || computed.store_data == check_results.store_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      verifies_retiring <= 1'b0;
    end else begin
      result.valid <= computed.valid && !flush;
      result.agree <= agree;
      result.queue_pointer <= computed.queue_pointer;

      // The outcome is matched a cycle ahead against the access that enters W with it, to keep the pointer
      // compare off the commit and the register file clock gates.
      verifies_retiring <= computed.valid && !flush && agree && computed.queue_pointer == retiring_pointer;
    end
  end

endmodule
