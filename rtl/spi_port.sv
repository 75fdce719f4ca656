module spi_port (
  input  logic        clk,
  input  logic        rst_frame_n,
  input  logic        rst_hold_n,
  input  logic        mosi,
  output logic        miso,
  output logic        request,
  output logic [7:0]  command,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic [5:0]  edge_count;
  logic [30:0] shift_in;
  logic [7:0]  frame_command;
  logic        read_issued;
  logic [31:0] shift_out;
  logic        acknowledge_sync;
  logic        idle;
  logic        command_edge;
  logic        data_edge;
  logic        load_edge;
  logic        read_accept;
  logic        write_accept;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_hold_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign idle = (request == acknowledge_sync);
  assign command_edge = (edge_count == 6'd7);
  assign data_edge = (edge_count == 6'd39);
  assign load_edge = (edge_count == 6'd15);
  assign read_accept = command_edge && !shift_in[6] && idle;
  assign write_accept = data_edge && frame_command[7] && idle;

  // frame state, cleared while spi_cs_n is high
  always_ff @(posedge clk or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      edge_count <= '0;
      shift_in <= '0;
      frame_command <= '0;
      read_issued <= 1'b0;
    end else begin
      if (edge_count != 6'd48) begin
        edge_count <= edge_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], mosi};
      if (command_edge) begin
        frame_command <= {shift_in[6:0], mosi};
      end
      if (read_accept) begin
        read_issued <= 1'b1;
      end
    end
  end

  // read data, taken only once the core has acknowledged this frame's read
  always_ff @(posedge clk or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      shift_out <= '0;
    end else if (load_edge) begin
      shift_out <= (read_issued && idle) ? read_data : 32'd0;
    end else if (edge_count > 6'd15) begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign miso = shift_out[31];

  // completed command, held across the end of the frame until acknowledged
  always_ff @(posedge clk or negedge rst_hold_n) begin
    if (!rst_hold_n) begin
      request <= 1'b0;
      command <= '0;
      write_data <= '0;
    end else if (read_accept) begin
      request <= !request;
      command <= {shift_in[6:0], mosi};
    end else if (write_accept) begin
      request <= !request;
      command <= frame_command;
      write_data <= {shift_in[30:0], mosi};
    end
  end

endmodule
