module bist_controller
  import escalante_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic [10:0] macro_fail,
  output bist_bus_t   bist,
  output logic        hold_core,
  output logic        active,
  output logic        done,
  output logic        fail,
  output logic [10:0] result
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_ENABLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DISABLE,
    STATE_FINISHED
  } state_t;

  state_t      state;
  logic        enable_sync;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        aborted;
  logic [2:0]  drain_count;
  logic [1:0]  read_pipe;
  logic [1:0]  expect_pipe;
  logic        descending;
  logic        last_address;
  logic        two_step;
  logic        issue_read;
  logic        issue_write;
  logic        read_value;
  logic        write_value;
  logic        last_operation;
  logic        port_en;
  logic        port_men;
  logic        port_wen;
  logic        port_ren;
  logic [7:0]  port_addr;
  logic        port_data;
  logic        port_check;
  logic        port_clear;

  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_en),
    .q     (enable_sync)
  );

  // march c-: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign two_step = (element != 3'd0) && (element != 3'd5);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign issue_read = (state == STATE_RUN) && (element != 3'd0) && !second;
  assign issue_write = (state == STATE_RUN) && (element != 3'd5) && (second || (element == 3'd0));
  assign last_operation = (element == 3'd5) && last_address;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      hold_core <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      aborted <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (enable_sync) begin
            state <= STATE_HOLD;
            hold_core <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        STATE_HOLD: begin
          state <= STATE_ENABLE;
          element <= '0;
          address <= '0;
          second <= 1'b0;
          aborted <= 1'b0;
        end
        STATE_ENABLE: begin
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (!enable_sync) begin
            state <= STATE_DRAIN;
            aborted <= 1'b1;
          end else if (two_step && !second) begin
            second <= 1'b1;
          end else if (last_operation) begin
            state <= STATE_DRAIN;
          end else if (last_address) begin
            second <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else begin
            second <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
          drain_count <= '0;
        end
        STATE_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd4) begin
            state <= STATE_DISABLE;
          end
        end
        STATE_DISABLE: begin
          hold_core <= 1'b0;
          done <= !aborted;
          fail <= !aborted && (result != 11'd0);
          if (aborted) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_FINISHED;
          end
        end
        STATE_FINISHED: begin
          if (!enable_sync) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // bist port of every macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
      port_addr <= '0;
      port_data <= 1'b0;
      port_check <= 1'b0;
      port_clear <= 1'b0;
      read_pipe <= '0;
      expect_pipe <= '0;
    end else begin
      port_en <= (state == STATE_HOLD) || (state == STATE_ENABLE) || (state == STATE_RUN) || (state == STATE_DRAIN);
      port_men <= issue_read || issue_write;
      port_wen <= issue_write;
      port_ren <= issue_read;
      port_addr <= address;
      port_data <= issue_write ? write_value : expect_pipe[1];
      port_check <= read_pipe[1];
      port_clear <= (state == STATE_IDLE) && enable_sync;
      read_pipe <= {read_pipe[0], issue_read};
      expect_pipe <= {expect_pipe[0], read_value};
    end
  end

  assign bist.en = port_en;
  assign bist.men = port_men;
  assign bist.wen = port_wen;
  assign bist.ren = port_ren;
  assign bist.addr = port_addr;
  assign bist.data = port_data;
  assign bist.check = port_check;
  assign bist.clear = port_clear;
  assign bist.rst_n = rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= macro_fail;
    end
  end

  assign active = hold_core;

endmodule
