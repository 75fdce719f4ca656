module issue_stage
  import escalante_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fetch_valid,
  input  logic [31:0] fetch_pc,
  input  logic [31:0] fetch_instr,
  input  logic        fetch_poison,
  input  logic        fetch_range_error,
  output logic        decode_ready,
  input  logic        drop_fetch,
  input  logic        kill,

  input  logic        withhold,
  input  logic        memory_blocked,
  input  logic        store_blocked,
  input  logic        fence_blocked,

  // producers in X, M1, M2, M3 and M4
  input  logic [4:0]  producer_writes,
  input  logic [4:0]  producer_is_load,
  input  logic [4:0]  producer_rd [5],

  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,

  output logic        issue,
  output operation_t  operation,
  output logic [31:0] rs1_value,
  output logic [31:0] rs2_value,
  output logic [4:0]  rs1_bypass,
  output logic [4:0]  rs2_bypass
);

  decoded_t   incoming;
  decoded_t   buffer [2];
  decoded_t   decoded;
  logic [1:0] count;
  logic       running;
  logic       arriving;
  logic       push;
  logic       ready;
  logic       load_hazard;
  logic [31:0] read_select_a;
  logic [31:0] read_select_b;
  logic [31:0] read_a;
  logic [31:0] read_b;

  // two-entry buffer, so decode_ready comes from flops and stays low in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign decode_ready = running && count != 2'd2;
  assign arriving = fetch_valid && decode_ready && !drop_fetch;
  assign push = arriving && !kill;

  // decoded on the way in, which keeps the decode off the issue decision
  decode u_decode (
    .pc          (fetch_pc),
    .instr       (fetch_instr),
    .poison      (fetch_poison),
    .range_error (fetch_range_error),
    .decoded     (incoming)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (kill) begin
      count <= 2'd0;
    end else begin
      case ({push, issue})
        2'b10: count <= count + 2'd1;
        2'b01: count <= count - 2'd1;
        default: begin
        end
      endcase
    end
  end

  // the entries move without the kill, which empties the buffer anyway, to keep the flush off their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer[0] <= '0;
      buffer[1] <= '0;
    end else begin
      case ({arriving, ready})
        2'b10: begin
          if (count == 2'd0) begin
            buffer[0] <= incoming;
          end else begin
            buffer[1] <= incoming;
          end
        end
        2'b01: begin
          buffer[0] <= buffer[1];
        end
        // the buffer is never full when it takes an instruction, so it holds exactly one here
        2'b11: begin
          buffer[0] <= incoming;
        end
        default: begin
        end
      endcase
    end
  end

  // The register file is read through one-hot selects that move with the oldest entry, because the
  // binary address would fan out to every read multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_a <= 32'd1;
      read_select_b <= 32'd1;
    end else begin
      case ({arriving, ready})
        2'b10: begin
          if (count == 2'd0) begin
            read_select_a <= 32'd1 << incoming.rs1;
            read_select_b <= 32'd1 << incoming.rs2;
          end
        end
        2'b01: begin
          read_select_a <= 32'd1 << buffer[1].rs1;
          read_select_b <= 32'd1 << buffer[1].rs2;
        end
        2'b11: begin
          read_select_a <= 32'd1 << incoming.rs1;
          read_select_b <= 32'd1 << incoming.rs2;
        end
        default: begin
        end
      endcase
    end
  end

  assign decoded = buffer[0];

  read_selects: assert property (@(posedge clk) disable iff (!rst_n)
    read_select_a == 32'd1 << decoded.rs1 && read_select_b == 32'd1 << decoded.rs2);

  register_file u_register_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_select_a  (read_select_a),
    .read_select_b  (read_select_b),
    .read_data_a    (read_a),
    .read_data_b    (read_b),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // write-through from the committing instruction
  assign rs1_value = (write_enable && write_address == decoded.rs1) ? write_data : read_a;
  assign rs2_value = (write_enable && write_address == decoded.rs2) ? write_data : read_b;

  // a load result is usable only from W, so a load in X to M3 holds its consumers here
  always_comb begin
    load_hazard = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (producer_writes[stage] && producer_is_load[stage]) begin
        if (decoded.uses_rs1 && producer_rd[stage] == decoded.rs1) begin
          load_hazard = 1'b1;
        end
        if (decoded.uses_rs2 && producer_rd[stage] == decoded.rs2) begin
          load_hazard = 1'b1;
        end
      end
    end
  end

  // bypass selects for X, one-hot over M1 to W, youngest first
  always_comb begin
    rs1_bypass = 5'd0;
    rs2_bypass = 5'd0;
    for (int stage = 4; stage >= 0; stage--) begin
      if (producer_writes[stage] && producer_rd[stage] == decoded.rs1) begin
        rs1_bypass = 5'd1 << stage;
      end
      if (producer_writes[stage] && producer_rd[stage] == decoded.rs2) begin
        rs2_bypass = 5'd1 << stage;
      end
    end
  end

  always_comb begin
    operation.pc = decoded.pc;
    operation.imm = decoded.imm;
    operation.rd = decoded.rd;
    operation.writes_rd = decoded.writes_rd;
    operation.alu_op = decoded.alu_op;
    operation.operand_a = decoded.operand_a;
    operation.operand_b_imm = decoded.operand_b_imm;
    operation.is_branch = decoded.is_branch;
    operation.is_jal = decoded.is_jal;
    operation.is_jalr = decoded.is_jalr;
    operation.is_load = decoded.is_load;
    operation.is_store = decoded.is_store;
    operation.funct3 = decoded.funct3;
    operation.cause = decoded.cause;
  end

  assign ready = count != 2'd0
              && !withhold
              && !load_hazard
              && !((decoded.is_load || decoded.is_store) && memory_blocked)
              && !(decoded.is_store && store_blocked)
              && !(decoded.is_fence && fence_blocked);

  assign issue = ready && !kill;

endmodule
