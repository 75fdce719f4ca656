module cache_fill
  import escalante_pkg::WORD_ADDR_BITS;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      request,
  input  logic [16:0]               request_line,
  input  logic                      request_refetch,
  input  logic                      request_way,
  input  logic                      drain_busy,
  output logic                      busy,
  output logic                      fatal,

  // macro operations, never refused: loads and drains stay off the port while busy
  output logic                      lookup,
  output logic [7:0]                set,
  output logic                      way,
  output logic                      victim_read,
  output logic                      data_write,
  output logic                      data_column,
  output logic [47:0]               data_row,
  output logic                      tag_write,
  output logic [31:0]               tag_half,

  // decoded rows read two cycles earlier
  input  logic [1:0][11:0]          read_entry,
  input  logic [1:0]                read_entry_uncorrectable,
  input  logic [3:0][31:0]          read_word,
  input  logic [3:0][6:0]           read_check,
  input  logic [3:0]                read_word_uncorrectable,
  input  logic [3:0]                read_word_poison,

  // bus interface, data port
  output logic                      dbus_req_valid,
  input  logic                      dbus_req_ready,
  output logic                      dbus_req_write,
  output logic [WORD_ADDR_BITS-1:0] dbus_addr,
  output logic [1:0][38:0]          dbus_wdata,
  input  logic                      resp_valid,
  input  logic                      resp_client,
  input  logic [1:0]                resp_index,
  input  logic [38:0]               resp_word
);

  typedef enum logic [3:0] {
    IDLE,
    QUIESCE,
    LOOKUP,
    LOOKUP_WAIT,
    CAPTURE,
    DECIDE,
    VICTIM_READ,
    VICTIM_WAIT,
    VICTIM_CHECK,
    ENCODE_LOW,
    ENCODE_HIGH,
    WRITE_BACK,
    FILL_REQUEST,
    FILL_WAIT,
    TAG_WRITE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [16:0] line;
  logic        refetch;
  logic        refetch_way;
  logic [8:0]  victim_tag;
  logic        new_age;
  logic        second_word;

  assign set = line[7:0];

  // lookup decision, taken a cycle after the read from registered corrected entries
  logic [1:0][11:0] entry_q;
  logic             entry_bad_q;
  logic       hit0;
  logic       hit1;
  logic       present;
  logic       present_way;
  logic       choice;
  logic [10:0] choice_entry;
  logic        present_dirty;

  assign hit0 = entry_q[0][9] && entry_q[0][8:0] == line[16:8];
  assign hit1 = entry_q[1][9] && entry_q[1][8:0] == line[16:8];
  assign present = hit0 | hit1;
  assign present_way = !hit0;

  // replacement: an invalid way first, else the way filled longer ago (the ages' xor names it)
  always_comb begin
    if (!entry_q[0][9]) begin
      choice = 1'b0;
    end else if (!entry_q[1][9]) begin
      choice = 1'b1;
    end else begin
      choice = entry_q[0][11] ^ entry_q[1][11];
    end
  end

  assign choice_entry = choice ? entry_q[1][10:0] : entry_q[0][10:0];
  assign present_dirty = present_way ? entry_q[1][10] : entry_q[0][10];

  // victim words
  logic [1:0] victim_bad;
  logic [1:0] victim_keep;

  assign victim_bad[0] = read_word_uncorrectable[{way, 1'b0}] && !read_word_poison[{way, 1'b0}];
  assign victim_bad[1] = read_word_uncorrectable[{way, 1'b1}] && !read_word_poison[{way, 1'b1}];

  // fill words: capture, correct, write
  logic        word_valid;
  logic        word_index;
  logic [38:0] word_raw;
  logic [31:0] word_corrected;
  logic        word_single;
  logic        word_bad;
  logic        fixed_valid;
  logic        fixed_index;
  logic [31:0] fixed_data;
  logic [6:0]  fixed_check;
  logic        fixed_bad;
  logic        resp_unused;

  assign resp_unused = resp_index[1] | word_single;

  secded_decode #(.DATA_BITS(32)) u_fill_decode (
    .data          (word_raw[31:0]),
    .check         (word_raw[38:32]),
    .corrected     (word_corrected),
    .single_error  (word_single),
    .uncorrectable (word_bad)
  );

  // the write-back words and the fill words have an encoder each, so that the state is not on the macro's
  // data input
  logic [31:0] encode_data;
  logic [6:0]  encode_check;
  logic [6:0]  fill_check;

  assign encode_data = (state == ENCODE_HIGH) ? dbus_wdata[1][31:0] : dbus_wdata[0][31:0];

  secded_encode #(.DATA_BITS(32)) u_encode (
    .data  (encode_data),
    .check (encode_check)
  );

  secded_encode #(.DATA_BITS(32)) u_fill_encode (
    .data  (fixed_data),
    .check (fill_check)
  );

  assign data_write = fixed_valid;
  assign data_column = fixed_index;
  assign data_row = fixed_bad ? {6'b0, 3'b111, fixed_check, fixed_data} : {6'b0, 3'b000, fill_check, fixed_data};

  // tag of the new line
  logic [11:0] entry;
  logic [5:0]  entry_check;

  assign entry = {new_age, 1'b0, 1'b1, line[16:8]};

  secded_encode #(.DATA_BITS(12)) u_entry_encode (
    .data  (entry),
    .check (entry_check)
  );

  assign tag_half = {14'b0, entry_check, entry};

  assign dbus_req_valid = state == WRITE_BACK || state == FILL_REQUEST;
  assign dbus_req_write = state == WRITE_BACK;
  assign dbus_addr = (state == WRITE_BACK) ? {victim_tag, line[7:0], 1'b0} : {line, 1'b0};
  assign fatal = (state == DECIDE && entry_bad_q) || (state == VICTIM_CHECK && (|victim_bad));

  // next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = QUIESCE;
        end
      end
      QUIESCE: begin
        if (!drain_busy) begin
          state_next = LOOKUP;
        end
      end
      LOOKUP: state_next = LOOKUP_WAIT;
      LOOKUP_WAIT: state_next = CAPTURE;
      CAPTURE: state_next = DECIDE;
      DECIDE: begin
        if (entry_bad_q) begin
          state_next = IDLE;
        end else if (present) begin
          // a clean line with a bad word is read again from memory, a dirty one is left to halt on use
          if (refetch && present_way == refetch_way && !present_dirty) begin
            state_next = FILL_REQUEST;
          end else begin
            state_next = IDLE;
          end
        end else if (choice_entry[10:9] == 2'b11) begin
          state_next = VICTIM_READ;
        end else begin
          state_next = FILL_REQUEST;
        end
      end
      VICTIM_READ: state_next = VICTIM_WAIT;
      VICTIM_WAIT: state_next = VICTIM_CHECK;
      VICTIM_CHECK: begin
        if (|victim_bad) begin
          state_next = IDLE;
        end else begin
          state_next = ENCODE_LOW;
        end
      end
      ENCODE_LOW: state_next = ENCODE_HIGH;
      ENCODE_HIGH: state_next = WRITE_BACK;
      WRITE_BACK: begin
        if (dbus_req_ready) begin
          state_next = FILL_REQUEST;
        end
      end
      FILL_REQUEST: begin
        if (dbus_req_ready) begin
          state_next = FILL_WAIT;
        end
      end
      FILL_WAIT: begin
        if (data_write && second_word) begin
          state_next = TAG_WRITE;
        end
      end
      TAG_WRITE: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // the port operations and busy come from flops decoded from the next state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lookup <= 1'b0;
      victim_read <= 1'b0;
      tag_write <= 1'b0;
    end else begin
      busy <= state_next != IDLE;
      lookup <= state_next == LOOKUP;
      victim_read <= state_next == VICTIM_READ;
      tag_write <= state_next == TAG_WRITE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      line <= '0;
      refetch <= 1'b0;
      refetch_way <= 1'b0;
      way <= 1'b0;
      victim_tag <= '0;
      new_age <= 1'b0;
      second_word <= 1'b0;
      entry_q <= '0;
      entry_bad_q <= 1'b0;
    end else begin
      state <= state_next;
      case (state)
        IDLE: begin
          line <= request_line;
          refetch <= request_refetch;
          refetch_way <= request_way;
        end
        CAPTURE: begin
          entry_q <= read_entry;
          entry_bad_q <= |read_entry_uncorrectable;
        end
        DECIDE: begin
          // after an uncorrectable entry the allocation stops with fatal, and way and age are not used
          second_word <= 1'b0;
          if (present) begin
            way <= present_way;
            new_age <= present_way ? entry_q[0][11] : !entry_q[1][11];
          end else begin
            way <= choice;
            victim_tag <= choice_entry[8:0];
            new_age <= choice ? entry_q[0][11] : !entry_q[1][11];
          end
        end
        FILL_WAIT: begin
          if (data_write) begin
            second_word <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // victim words
  // a poisoned victim word goes out unchanged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_keep <= '0;
      dbus_wdata <= '0;
    end else begin
      if (state == VICTIM_CHECK) begin
        for (int column = 0; column < 2; column++) begin
          dbus_wdata[column] <= {read_check[{way, 1'(column)}], read_word[{way, 1'(column)}]};
          victim_keep[column] <= read_word_poison[{way, 1'(column)}];
        end
      end
      if (state == ENCODE_LOW && !victim_keep[0]) begin
        dbus_wdata[0][38:32] <= encode_check;
      end
      if (state == ENCODE_HIGH && !victim_keep[1]) begin
        dbus_wdata[1][38:32] <= encode_check;
      end
    end
  end

  // fill word pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 1'b0;
      word_raw <= '0;
      fixed_valid <= 1'b0;
      fixed_index <= 1'b0;
      fixed_data <= '0;
      fixed_check <= '0;
      fixed_bad <= 1'b0;
    end else begin
      word_valid <= resp_valid && resp_client && (state == FILL_REQUEST || state == FILL_WAIT);
      if (resp_valid) begin
        word_index <= resp_index[0];
        word_raw <= resp_word;
      end
      fixed_valid <= word_valid;
      if (word_valid) begin
        fixed_index <= word_index;
        fixed_data <= word_corrected;
        fixed_check <= word_raw[38:32];
        fixed_bad <= word_bad;
      end
    end
  end

endmodule
