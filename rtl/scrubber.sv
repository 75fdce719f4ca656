module scrubber (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] scrub_interval,

  // instruction cache
  input  logic        icache_init_done,
  output logic        icache_scrub_valid,
  input  logic        icache_scrub_ready,
  output logic [2:0]  icache_scrub_macro,
  output logic [7:0]  icache_scrub_row,
  input  logic        icache_scrub_done,
  input  logic        icache_scrub_corrected,
  input  logic        icache_scrub_fatal,

  // data cache
  input  logic        dcache_init_done,
  output logic        dcache_scrub_valid,
  input  logic        dcache_scrub_ready,
  output logic [2:0]  dcache_scrub_macro,
  output logic [7:0]  dcache_scrub_row,
  input  logic        dcache_scrub_done,
  input  logic        dcache_scrub_corrected,
  input  logic        dcache_scrub_fatal,

  output logic        correction_event
);

  localparam logic [2:0] LAST_MACRO = 3'd4;

  logic        data_side;
  logic [2:0]  macro;
  logic [7:0]  row;
  logic [15:0] elapsed;
  logic        low_full;
  logic        saturated;
  logic        requesting;
  logic        waiting;
  logic        waiting_data_side;
  logic        stopped;
  logic        accepted;
  logic        finished;
  logic        fatal;
  logic        due;

  assign accepted = data_side ? (requesting & dcache_scrub_ready) : (requesting & icache_scrub_ready);
  assign finished = waiting_data_side ? dcache_scrub_done : icache_scrub_done;
  assign fatal = waiting_data_side ? dcache_scrub_fatal : icache_scrub_fatal;
  assign due = (scrub_interval != 16'd0) && (elapsed >= scrub_interval);

  // pacing, counting in two bytes with the low byte's carry and the saturation taken from flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 16'd0;
      low_full <= 1'b0;
      saturated <= 1'b0;
    end else if (accepted) begin
      elapsed <= 16'd1;
      low_full <= 1'b0;
      saturated <= 1'b0;
    end else if (!saturated) begin
      elapsed[7:0] <= elapsed[7:0] + 8'd1;
      if (low_full) begin
        elapsed[15:8] <= elapsed[15:8] + 8'd1;
      end
      low_full <= elapsed[7:0] == 8'hfe;
      saturated <= elapsed == 16'hfffe;
    end
  end

  // one access in flight at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      waiting <= 1'b0;
      waiting_data_side <= 1'b0;
      stopped <= 1'b0;
    end else begin
      if (accepted) begin
        requesting <= 1'b0;
      end else if (due && !waiting && !stopped && icache_init_done && dcache_init_done) begin
        requesting <= 1'b1;
      end
      if (accepted) begin
        waiting <= 1'b1;
        waiting_data_side <= data_side;
      end else if (waiting && finished) begin
        waiting <= 1'b0;
      end
      // the walk stops at a fatal row so that the alarm state is left as found
      if (waiting && finished && fatal) begin
        stopped <= 1'b1;
      end
    end
  end

  // walk: row, then macro, then cache
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_side <= 1'b0;
      macro <= 3'd0;
      row <= 8'd0;
    end else if (accepted) begin
      row <= row + 8'd1;
      if (row == 8'hff) begin
        if (macro == LAST_MACRO) begin
          macro <= 3'd0;
          data_side <= !data_side;
        end else begin
          macro <= macro + 3'd1;
        end
      end
    end
  end

  assign icache_scrub_valid = requesting & !data_side;
  assign dcache_scrub_valid = requesting & data_side;
  assign icache_scrub_macro = macro;
  assign dcache_scrub_macro = macro;
  assign icache_scrub_row = row;
  assign dcache_scrub_row = row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_event <= 1'b0;
    end else begin
      correction_event <= waiting & finished & (waiting_data_side ? dcache_scrub_corrected : icache_scrub_corrected);
    end
  end

endmodule
