module bus_interface
  import escalante_pkg::WORD_ADDR_BITS;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      clk_bus,
  input  logic                      rst_bus_n,
  input  logic                      scan_en,

  // instruction cache
  input  logic                      ifill_req_valid,
  output logic                      ifill_req_ready,
  input  logic [WORD_ADDR_BITS-1:0] ifill_addr,

  // data cache
  input  logic                      dbus_req_valid,
  output logic                      dbus_req_ready,
  input  logic                      dbus_req_write,
  input  logic [WORD_ADDR_BITS-1:0] dbus_addr,
  input  logic [1:0][38:0]          dbus_wdata,

  // read data to both caches
  output logic                      resp_valid,
  output logic                      resp_client,
  output logic [1:0]                resp_index,
  output logic [38:0]               resp_word,
  output logic                      idle,

  // pads
  output logic                      mem_cs_n,
  output logic                      mem_we_n,
  output logic [WORD_ADDR_BITS-1:0] mem_addr,
  output logic [31:0]               mem_dq_out,
  output logic [6:0]                mem_ecc_out,
  output logic                      mem_data_oe,
  input  logic [31:0]               mem_dq_in,
  input  logic [6:0]                mem_ecc_in
);

  logic                      edge_toggle_q;
  logic                      data_cycle_q;
  logic [38:0]               read_word_q;
  logic                      clk_read_word;
  logic                      clk_wdata;
  logic                      clk_resp_word;

  logic                      toggle_seen_q;
  logic                      toggle_last_q;
  logic                      step;
  logic [2:0]                warm_count_q;
  logic                      warm;

  logic                      busy_q;
  logic                      client_q;
  logic                      write_q;
  logic [WORD_ADDR_BITS-1:0] addr_q;
  logic [1:0][38:0]          wdata_q;
  logic [2:0]                issued_q;
  logic                      all_issued;
  logic [1:0]                slot_read_q;
  logic [1:0][1:0]           slot_index_q;

  logic                      accept_data;
  logic                      accept_instruction;
  logic                      command_valid;
  logic                      last_command;
  logic                      command_read;
  logic [WORD_ADDR_BITS-1:0] command_addr;
  logic [38:0]               command_word;

  logic                      resp_valid_q;
  logic                      resp_client_q;
  logic [1:0]                resp_index_q;
  logic [38:0]               resp_word_q;

  // boundary registers on the bus clock
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      edge_toggle_q <= 1'b0;
      mem_cs_n <= 1'b1;
      mem_we_n <= 1'b1;
      mem_addr <= '0;
      mem_dq_out <= 32'd0;
      mem_ecc_out <= 7'd0;
      mem_data_oe <= 1'b0;
      data_cycle_q <= 1'b0;
    end else begin
      edge_toggle_q <= !edge_toggle_q;
      mem_cs_n <= !command_valid;
      mem_we_n <= !(command_valid && write_q);
      mem_addr <= command_addr;
      mem_dq_out <= command_word[31:0];
      mem_ecc_out <= command_word[38:32];
      mem_data_oe <= command_valid && write_q;
      data_cycle_q <= !mem_cs_n && mem_we_n;
    end
  end

  clock_gate u_read_word_gate (
    .clk         (clk_bus),
    .enable      (data_cycle_q),
    .test_enable (scan_en),
    .gated_clk   (clk_read_word)
  );

  always_ff @(posedge clk_read_word or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      read_word_q <= 39'd0;
    end else begin
      read_word_q <= {mem_ecc_in, mem_dq_in};
    end
  end

  // bus edge seen from the core clock
  // The boundary registers sample the core registers below on the core edge that coincides with a bus edge. Those
  // registers therefore change only on the step, two core edges after the bus edge, so RTL, gate and silicon agree.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      toggle_last_q <= 1'b0;
    end else begin
      toggle_seen_q <= edge_toggle_q;
      toggle_last_q <= toggle_seen_q;
    end
  end

  assign step = toggle_seen_q ^ toggle_last_q;

  // The first step after reset may be false, and a read issued before a core reset may still be on the bus. Four
  // steps cover both before a request is taken, and they also keep requests out while the bus side is in reset.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      warm_count_q <= 3'd0;
    end else if (step && !warm) begin
      warm_count_q <= warm_count_q + 3'd1;
    end
  end

  assign warm = warm_count_q[2];

  // arbitration, data cache first
  assign dbus_req_ready = step && warm && !busy_q;
  assign ifill_req_ready = step && warm && !busy_q && !dbus_req_valid;
  assign accept_data = dbus_req_valid && dbus_req_ready;
  assign accept_instruction = ifill_req_valid && ifill_req_ready;

  // command for the next bus cycle
  // A read transaction ends when its last word is delivered, so the next transaction begins four bus cycles after
  // the last read address at the earliest. A write therefore leaves two idle cycles with the drivers off after the
  // read's data cycle, and needs no turnaround check of its own.
  assign all_issued = client_q ? issued_q[1] : issued_q[2];
  assign command_valid = busy_q && !all_issued;
  assign command_read = command_valid && !write_q;
  assign last_command = command_valid && (client_q ? issued_q[0] : issued_q[1:0] == 2'd3);
  assign command_addr = {addr_q[WORD_ADDR_BITS-1:2], addr_q[1:0] | issued_q[1:0]};
  assign command_word = wdata_q[issued_q[0]];

  // transaction
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      client_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      issued_q <= 3'd0;
    end else if (step) begin
      if (accept_data) begin
        busy_q <= 1'b1;
        client_q <= 1'b1;
        write_q <= dbus_req_write;
        addr_q <= dbus_addr;
        issued_q <= 3'd0;
      end else if (accept_instruction) begin
        busy_q <= 1'b1;
        client_q <= 1'b0;
        write_q <= 1'b0;
        addr_q <= ifill_addr;
        issued_q <= 3'd0;
      end else if (busy_q) begin
        if (command_valid) begin
          issued_q <= issued_q + 3'd1;
        end
        if ((all_issued || last_command) && !command_read && !slot_read_q[0]) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  clock_gate u_wdata_gate (
    .clk         (clk_core),
    .enable      (step && accept_data && dbus_req_write),
    .test_enable (scan_en),
    .gated_clk   (clk_wdata)
  );

  always_ff @(posedge clk_wdata or negedge rst_n) begin
    if (!rst_n) begin
      wdata_q <= '0;
    end else begin
      wdata_q <= dbus_wdata;
    end
  end

  // reads in flight
  // At a step, slot 0 holds the bus cycle that began one bus edge earlier and slot 1 the one before it, whose
  // data the boundary has just captured.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_q <= 2'd0;
      slot_index_q <= '0;
    end else if (step) begin
      slot_read_q <= {slot_read_q[0], command_read};
      slot_index_q <= {slot_index_q[0], issued_q[1:0]};
    end
  end

  // response
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
      resp_client_q <= 1'b0;
      resp_index_q <= 2'd0;
    end else begin
      resp_valid_q <= step && slot_read_q[1];
      if (step && slot_read_q[1]) begin
        resp_client_q <= client_q;
        resp_index_q <= slot_index_q[1];
      end
    end
  end

  clock_gate u_resp_word_gate (
    .clk         (clk_core),
    .enable      (step && slot_read_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_resp_word)
  );

  always_ff @(posedge clk_resp_word or negedge rst_n) begin
    if (!rst_n) begin
      resp_word_q <= 39'd0;
    end else begin
      resp_word_q <= read_word_q;
    end
  end

  assign resp_valid = resp_valid_q;
  assign resp_client = resp_client_q;
  assign resp_index = resp_index_q;
  assign resp_word = resp_word_q;
  assign idle = !busy_q;

endmodule
