module spi_registers
  import escalante_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        spi_cs_n,
  input  logic        spi_request,
  input  logic [7:0]  spi_command,
  input  logic [31:0] spi_write_data,
  output logic        spi_acknowledge,
  output logic [31:0] spi_read_data,
  output logic        soft_reset,
  output logic [15:0] scrub_interval,
  output logic [2:0]  inject_target,
  output logic [31:0] inject_mask,
  input  logic        inject_done,
  input  logic        halted,
  input  logic        alarm,
  input  logic [3:0]  halt_cause,
  input  logic [31:0] halt_pc,
  input  logic        init_done,
  input  logic        retire_event,
  input  logic        store_event,
  input  logic        replay_event,
  input  logic        correction_event,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_active,
  input  logic [10:0] bist_result
);

  logic        request_sync;
  logic        request_seen;
  logic        cs_idle_sync;
  logic        cs_idle_q;
  logic        armed;
  logic        pending;
  logic        command_valid;
  logic [7:0]  command_q;
  logic [31:0] data_q;
  logic        write_strobe;
  logic        read_strobe;
  logic [6:0]  address;
  logic        sample;
  logic        inject_written;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [4:0]  count_event;
  logic [31:0] count [5];
  logic [3:0]  count_full [5];
  logic [3:0]  count_step [5];
  logic [31:0] cycles;
  logic [31:0] retired;
  logic [31:0] stores;
  logic [31:0] replays;
  logic [31:0] corrections;
  logic [31:0] cycles_sample;
  logic [31:0] retired_sample;
  logic [31:0] stores_sample;
  logic [31:0] replays_sample;
  logic [31:0] corrections_sample;

  // spi request, a toggle from the spi_sclk domain
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request),
    .q     (request_sync)
  );

  // a frame that began before the reset ended must be ignored, so the port is armed
  // only once spi_cs_n has been seen high after reset. the extra flop keeps the
  // request of a frame ahead of the spi_cs_n rise that ends it.
  sync_2ff u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_idle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_idle_q <= 1'b0;
      armed <= 1'b0;
    end else begin
      cs_idle_q <= cs_idle_sync;
      armed <= armed | cs_idle_q;
    end
  end

  // take the held command, then serve it and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      command_valid <= 1'b0;
      command_q <= '0;
      data_q <= '0;
      spi_acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      pending <= request_sync ^ request_seen;
      if (request_sync ^ request_seen) begin
        command_valid <= armed;
        command_q <= spi_command;
        data_q <= spi_write_data;
      end
      if (pending) begin
        spi_acknowledge <= !spi_acknowledge;
      end
    end
  end

  assign write_strobe = pending & command_valid & command_q[7];
  assign read_strobe = pending & !command_q[7];
  assign address = command_q[6:0];

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      sample <= 1'b0;
      scrub_interval <= SCRUB_INTERVAL_RESET;
      inject_target <= '0;
      inject_mask <= '0;
      inject_written <= 1'b0;
    end else begin
      soft_reset <= write_strobe && (address == REG_CONTROL) && data_q[0];
      sample <= write_strobe && (address == REG_CONTROL) && data_q[1];
      if (write_strobe && (address == REG_SCRUB_INTERVAL)) begin
        scrub_interval <= data_q[15:0];
      end
      // A unit reports a fault one cycle after it applies it. A host write in the cycle of the
      // application is kept, so that report is ignored in the cycle after a write.
      inject_written <= write_strobe && (address == REG_INJECT_CTRL);
      if (write_strobe && (address == REG_INJECT_CTRL)) begin
        inject_target <= data_q[2:0];
      end else if (inject_done && !inject_written) begin
        inject_target <= '0;
      end
      if (write_strobe && (address == REG_INJECT_MASK)) begin
        inject_mask <= data_q;
      end
    end
  end

  // event counters, cleared with the core
  assign count_event = {correction_event, replay_event, store_event, retire_event, 1'b1};

  // Each counter steps in bytes. A byte steps when the event comes and every lower byte is all ones, from flags
  // registered a cycle earlier, so that no carry runs through more than one byte in a cycle.
  always_comb begin
    for (int counter = 0; counter < 5; counter++) begin
      for (int segment = 0; segment < 4; segment++) begin
        count_step[counter][segment] = count_event[counter];
        for (int lower = 0; lower < segment; lower++) begin
          count_step[counter][segment] = count_step[counter][segment] && count_full[counter][lower];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int counter = 0; counter < 5; counter++) begin
        count[counter] <= '0;
        count_full[counter] <= '0;
      end
    end else begin
      for (int counter = 0; counter < 5; counter++) begin
        for (int segment = 0; segment < 4; segment++) begin
          if (count_step[counter][segment]) begin
            count[counter][segment*8 +: 8] <= count[counter][segment*8 +: 8] + 8'd1;
            count_full[counter][segment] <= count[counter][segment*8 +: 8] == 8'hfe;
          end
        end
      end
    end
  end

  assign cycles = count[0];
  assign retired = count[1];
  assign stores = count[2];
  assign replays = count[3];
  assign corrections = count[4];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycles_sample <= '0;
      retired_sample <= '0;
      stores_sample <= '0;
      replays_sample <= '0;
      corrections_sample <= '0;
    end else if (sample) begin
      cycles_sample <= cycles;
      retired_sample <= retired;
      stores_sample <= stores;
      replays_sample <= replays;
      corrections_sample <= corrections;
    end
  end

  // read side
  assign status = {25'd0, inject_target != 3'd0, bist_active, bist_fail, bist_done, init_done, alarm, halted};

  always_comb begin
    case (address)
      REG_ID:             read_value = CHIP_ID;
      REG_STATUS:         read_value = status;
      REG_HALT_CAUSE:     read_value = {28'd0, halt_cause};
      REG_HALT_PC:        read_value = halt_pc;
      REG_SCRUB_INTERVAL: read_value = {16'd0, scrub_interval};
      REG_CYCLES:         read_value = cycles_sample;
      REG_RETIRED:        read_value = retired_sample;
      REG_STORES:         read_value = stores_sample;
      REG_REPLAYS:        read_value = replays_sample;
      REG_CORRECTIONS:    read_value = corrections_sample;
      REG_INJECT_CTRL:    read_value = {29'd0, inject_target};
      REG_INJECT_MASK:    read_value = inject_mask;
      REG_BIST_RESULT:    read_value = {15'd0, bist_done, 5'd0, bist_result};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data <= '0;
    end else if (read_strobe) begin
      spi_read_data <= command_valid ? read_value : 32'd0;
    end
  end

endmodule
