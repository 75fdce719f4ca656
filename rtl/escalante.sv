module escalante
  import escalante_pkg::*;
(
  input  wire        clk_core,
  input  wire        clk_test,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        alarm,
  output wire        mem_clk,
  output wire        mem_cs_n,
  output wire        mem_we_n,
  output wire [17:0] mem_addr,
  inout  wire [31:0] mem_dq,
  inout  wire [6:0]  mem_ecc,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_en,
  output wire        bist_done,
  output wire        bist_fail
);

  // pad side
  logic        clk_core_in;
  logic        clk_test_in;
  logic        rst_n_in;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        alarm_out;
  logic        mem_clk_out;
  logic        mem_cs_n_out;
  logic        mem_we_n_out;
  logic [17:0] addr_pad_out;
  logic [31:0] dq_pad_out;
  logic [31:0] dq_pad_enable;
  logic [31:0] dq_pad_in;
  logic [6:0]  ecc_pad_out;
  logic        ecc_pad_enable;
  logic [6:0]  ecc_pad_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        bist_en_in;
  logic        bist_done_out;
  logic        bist_fail_out;

  // clocks and resets
  logic [3:0]  shift_clk;
  logic [3:0]  clk_core_g;
  logic        clk_bus_g0;
  logic        clk_spi_g0;
  logic        por_n;
  logic        rst_sys_n;
  logic        rst_cpu_n;
  logic        rst_bus_n;
  logic        rst_spi_frame_n;
  logic        rst_spi_hold_n;
  logic        rst_test_source_n;
  logic        soft_reset;
  logic        bist_hold_core;

  // scan data
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // fetch and cpu
  logic        fetch_valid;
  logic [31:0] fetch_pc;
  logic [31:0] fetch_instr;
  logic        fetch_poison;
  logic        fetch_range_error;
  logic        decode_ready;
  logic        redirect_valid;
  logic [31:0] redirect_pc;
  logic        fetch_stop;
  logic        icache_init_done;

  // data cache
  logic        load_valid;
  logic [WORD_ADDR_BITS-1:0] load_addr;
  logic        load_resp_valid;
  logic        load_hit;
  logic [31:0] load_data;
  logic        load_poison;
  logic        load_fatal;
  logic        load_miss_pending;
  logic        drain_valid;
  logic        drain_ready;
  logic [WORD_ADDR_BITS-1:0] drain_addr;
  logic [31:0] drain_data;
  logic [3:0]  drain_be;
  logic        drain_done;
  logic        drain_poison;
  logic        dcache_fatal;
  logic        dcache_init_done;

  // scrubber
  logic [15:0] scrub_interval;
  logic        icache_scrub_valid;
  logic        icache_scrub_ready;
  logic [2:0]  icache_scrub_macro;
  logic [7:0]  icache_scrub_row;
  logic        icache_scrub_done;
  logic        icache_scrub_corrected;
  logic        icache_scrub_fatal;
  logic        dcache_scrub_valid;
  logic        dcache_scrub_ready;
  logic [2:0]  dcache_scrub_macro;
  logic [7:0]  dcache_scrub_row;
  logic        dcache_scrub_done;
  logic        dcache_scrub_corrected;
  logic        dcache_scrub_fatal;
  logic        correction_event;

  // memory bus
  logic        ifill_req_valid;
  logic        ifill_req_ready;
  logic [WORD_ADDR_BITS-1:0] ifill_addr;
  logic        dbus_req_valid;
  logic        dbus_req_ready;
  logic        dbus_req_write;
  logic [WORD_ADDR_BITS-1:0] dbus_addr;
  logic [1:0][38:0] dbus_wdata;
  logic        resp_valid;
  logic        resp_client;
  logic [1:0]  resp_index;
  logic [38:0] resp_word;
  logic        bus_cs_n;
  logic        bus_we_n;
  logic [WORD_ADDR_BITS-1:0] bus_addr;
  logic [31:0] bus_dq_out;
  logic [6:0]  bus_ecc_out;
  logic        bus_data_oe;
  logic        functional_drive;

  // register port
  logic        spi_request;
  logic [7:0]  spi_command;
  logic [31:0] spi_write_data;
  logic        spi_acknowledge;
  logic [31:0] spi_read_data;
  logic        halted;
  logic [3:0]  halt_cause;
  logic [31:0] halt_pc;
  logic        retire_event;
  logic        store_event;
  logic        replay_event;
  logic [2:0]  inject_target;
  logic [31:0] inject_mask;
  logic        cpu_inject_done;
  logic        icache_inject_done;
  logic        dcache_inject_done;

  // memory bist
  bist_bus_t   bist;
  logic [4:0]  icache_bist_fail;
  logic [4:0]  dcache_bist_fail;
  logic        hold_bist_fail;
  logic [10:0] macro_fail;
  logic [10:0] bist_result;
  logic        bist_active;

  // north pads
  sg13g2_IOPadOut16mA u_pad_north_mem_clk (.pad(mem_clk), .c2p(mem_clk_out));
  sg13g2_IOPadOut16mA u_pad_north_mem_cs_n (.pad(mem_cs_n), .c2p(mem_cs_n_out));
  sg13g2_IOPadOut16mA u_pad_north_mem_we_n (.pad(mem_we_n), .c2p(mem_we_n_out));
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss_0 ();
  (* keep *) sg13g2_IOPadIn u_pad_north_clk_core (.pad(clk_core), .p2c(clk_core_in));
  (* keep *) sg13g2_IOPadIn u_pad_north_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_north_clk_test (.pad(clk_test), .p2c(clk_test_in));
  (* keep *) sg13g2_IOPadIn u_pad_north_test_mode (.pad(test_mode), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadIn u_pad_north_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss_1 ();
  (* keep *) sg13g2_IOPadIn u_pad_north_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  (* keep *) sg13g2_IOPadIn u_pad_north_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_north_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  sg13g2_IOPadOut16mA u_pad_north_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss_0 ();
  sg13g2_IOPadOut16mA u_pad_north_alarm (.pad(alarm), .c2p(alarm_out));
  (* keep *) sg13g2_IOPadIn u_pad_north_bist_en (.pad(bist_en), .p2c(bist_en_in));
  sg13g2_IOPadOut16mA u_pad_north_bist_done (.pad(bist_done), .c2p(bist_done_out));
  sg13g2_IOPadOut16mA u_pad_north_bist_fail (.pad(bist_fail), .c2p(bist_fail_out));

  // south pads
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_0 (.pad(mem_dq[0]), .c2p(dq_pad_out[0]), .c2p_en(dq_pad_enable[0]), .p2c(dq_pad_in[0]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_1 (.pad(mem_dq[1]), .c2p(dq_pad_out[1]), .c2p_en(dq_pad_enable[1]), .p2c(dq_pad_in[1]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_2 (.pad(mem_dq[2]), .c2p(dq_pad_out[2]), .c2p_en(dq_pad_enable[2]), .p2c(dq_pad_in[2]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_3 (.pad(mem_dq[3]), .c2p(dq_pad_out[3]), .c2p_en(dq_pad_enable[3]), .p2c(dq_pad_in[3]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_4 (.pad(mem_dq[4]), .c2p(dq_pad_out[4]), .c2p_en(dq_pad_enable[4]), .p2c(dq_pad_in[4]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_5 (.pad(mem_dq[5]), .c2p(dq_pad_out[5]), .c2p_en(dq_pad_enable[5]), .p2c(dq_pad_in[5]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_6 (.pad(mem_dq[6]), .c2p(dq_pad_out[6]), .c2p_en(dq_pad_enable[6]), .p2c(dq_pad_in[6]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_7 (.pad(mem_dq[7]), .c2p(dq_pad_out[7]), .c2p_en(dq_pad_enable[7]), .p2c(dq_pad_in[7]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_8 (.pad(mem_dq[8]), .c2p(dq_pad_out[8]), .c2p_en(dq_pad_enable[8]), .p2c(dq_pad_in[8]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_9 (.pad(mem_dq[9]), .c2p(dq_pad_out[9]), .c2p_en(dq_pad_enable[9]), .p2c(dq_pad_in[9]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_10 (.pad(mem_dq[10]), .c2p(dq_pad_out[10]), .c2p_en(dq_pad_enable[10]), .p2c(dq_pad_in[10]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_11 (.pad(mem_dq[11]), .c2p(dq_pad_out[11]), .c2p_en(dq_pad_enable[11]), .p2c(dq_pad_in[11]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_12 (.pad(mem_dq[12]), .c2p(dq_pad_out[12]), .c2p_en(dq_pad_enable[12]), .p2c(dq_pad_in[12]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_13 (.pad(mem_dq[13]), .c2p(dq_pad_out[13]), .c2p_en(dq_pad_enable[13]), .p2c(dq_pad_in[13]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_14 (.pad(mem_dq[14]), .c2p(dq_pad_out[14]), .c2p_en(dq_pad_enable[14]), .p2c(dq_pad_in[14]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_15 (.pad(mem_dq[15]), .c2p(dq_pad_out[15]), .c2p_en(dq_pad_enable[15]), .p2c(dq_pad_in[15]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_16 (.pad(mem_dq[16]), .c2p(dq_pad_out[16]), .c2p_en(dq_pad_enable[16]), .p2c(dq_pad_in[16]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_17 (.pad(mem_dq[17]), .c2p(dq_pad_out[17]), .c2p_en(dq_pad_enable[17]), .p2c(dq_pad_in[17]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_18 (.pad(mem_dq[18]), .c2p(dq_pad_out[18]), .c2p_en(dq_pad_enable[18]), .p2c(dq_pad_in[18]));
  sg13g2_IOPadInOut16mA u_pad_south_mem_dq_19 (.pad(mem_dq[19]), .c2p(dq_pad_out[19]), .c2p_en(dq_pad_enable[19]), .p2c(dq_pad_in[19]));
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_0 ();

  // west pads
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_20 (.pad(mem_dq[20]), .c2p(dq_pad_out[20]), .c2p_en(dq_pad_enable[20]), .p2c(dq_pad_in[20]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_21 (.pad(mem_dq[21]), .c2p(dq_pad_out[21]), .c2p_en(dq_pad_enable[21]), .p2c(dq_pad_in[21]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_22 (.pad(mem_dq[22]), .c2p(dq_pad_out[22]), .c2p_en(dq_pad_enable[22]), .p2c(dq_pad_in[22]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_23 (.pad(mem_dq[23]), .c2p(dq_pad_out[23]), .c2p_en(dq_pad_enable[23]), .p2c(dq_pad_in[23]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_24 (.pad(mem_dq[24]), .c2p(dq_pad_out[24]), .c2p_en(dq_pad_enable[24]), .p2c(dq_pad_in[24]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_25 (.pad(mem_dq[25]), .c2p(dq_pad_out[25]), .c2p_en(dq_pad_enable[25]), .p2c(dq_pad_in[25]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_26 (.pad(mem_dq[26]), .c2p(dq_pad_out[26]), .c2p_en(dq_pad_enable[26]), .p2c(dq_pad_in[26]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_27 (.pad(mem_dq[27]), .c2p(dq_pad_out[27]), .c2p_en(dq_pad_enable[27]), .p2c(dq_pad_in[27]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_28 (.pad(mem_dq[28]), .c2p(dq_pad_out[28]), .c2p_en(dq_pad_enable[28]), .p2c(dq_pad_in[28]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_29 (.pad(mem_dq[29]), .c2p(dq_pad_out[29]), .c2p_en(dq_pad_enable[29]), .p2c(dq_pad_in[29]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_30 (.pad(mem_dq[30]), .c2p(dq_pad_out[30]), .c2p_en(dq_pad_enable[30]), .p2c(dq_pad_in[30]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_dq_31 (.pad(mem_dq[31]), .c2p(dq_pad_out[31]), .c2p_en(dq_pad_enable[31]), .p2c(dq_pad_in[31]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_ecc_0 (.pad(mem_ecc[0]), .c2p(ecc_pad_out[0]), .c2p_en(ecc_pad_enable), .p2c(ecc_pad_in[0]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_ecc_1 (.pad(mem_ecc[1]), .c2p(ecc_pad_out[1]), .c2p_en(ecc_pad_enable), .p2c(ecc_pad_in[1]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_ecc_2 (.pad(mem_ecc[2]), .c2p(ecc_pad_out[2]), .c2p_en(ecc_pad_enable), .p2c(ecc_pad_in[2]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_ecc_3 (.pad(mem_ecc[3]), .c2p(ecc_pad_out[3]), .c2p_en(ecc_pad_enable), .p2c(ecc_pad_in[3]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_ecc_4 (.pad(mem_ecc[4]), .c2p(ecc_pad_out[4]), .c2p_en(ecc_pad_enable), .p2c(ecc_pad_in[4]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_ecc_5 (.pad(mem_ecc[5]), .c2p(ecc_pad_out[5]), .c2p_en(ecc_pad_enable), .p2c(ecc_pad_in[5]));
  sg13g2_IOPadInOut16mA u_pad_west_mem_ecc_6 (.pad(mem_ecc[6]), .c2p(ecc_pad_out[6]), .c2p_en(ecc_pad_enable), .p2c(ecc_pad_in[6]));
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_0 ();

  // east pads
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_0 (.pad(mem_addr[0]), .c2p(addr_pad_out[0]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_1 (.pad(mem_addr[1]), .c2p(addr_pad_out[1]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_2 (.pad(mem_addr[2]), .c2p(addr_pad_out[2]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_3 (.pad(mem_addr[3]), .c2p(addr_pad_out[3]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_4 (.pad(mem_addr[4]), .c2p(addr_pad_out[4]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_5 (.pad(mem_addr[5]), .c2p(addr_pad_out[5]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_6 (.pad(mem_addr[6]), .c2p(addr_pad_out[6]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_7 (.pad(mem_addr[7]), .c2p(addr_pad_out[7]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_8 (.pad(mem_addr[8]), .c2p(addr_pad_out[8]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_9 (.pad(mem_addr[9]), .c2p(addr_pad_out[9]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_10 (.pad(mem_addr[10]), .c2p(addr_pad_out[10]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_11 (.pad(mem_addr[11]), .c2p(addr_pad_out[11]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_12 (.pad(mem_addr[12]), .c2p(addr_pad_out[12]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_13 (.pad(mem_addr[13]), .c2p(addr_pad_out[13]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_14 (.pad(mem_addr[14]), .c2p(addr_pad_out[14]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_15 (.pad(mem_addr[15]), .c2p(addr_pad_out[15]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_16 (.pad(mem_addr[16]), .c2p(addr_pad_out[16]));
  sg13g2_IOPadOut16mA u_pad_east_mem_addr_17 (.pad(mem_addr[17]), .c2p(addr_pad_out[17]));
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss_0 ();

  // memory pins in test mode
  // mem_dq[7:0] only listen and mem_dq[15:8] carry the scan outputs. the other pins
  // stay quiet, with the memory deselected.
  assign functional_drive = bus_data_oe & !test_mode_in;
  assign dq_pad_enable = {{16{functional_drive}}, {8{bus_data_oe | test_mode_in}}, {8{functional_drive}}};
  assign dq_pad_out[7:0] = bus_dq_out[7:0];
  assign dq_pad_out[31:16] = bus_dq_out[31:16];
  assign ecc_pad_enable = functional_drive;
  assign ecc_pad_out = bus_ecc_out;
  assign addr_pad_out = bus_addr & {WORD_ADDR_BITS{!test_mode_in}};
  assign mem_cs_n_out = bus_cs_n | test_mode_in;
  assign mem_we_n_out = bus_we_n | test_mode_in;

  // scan chain ends
  // the flow stitches each chain between its buffer and its mux, in place of the tie
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_0 (.A(dq_pad_in[0]), .X(scan_in[0]));
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_1 (.A(dq_pad_in[1]), .X(scan_in[1]));
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_2 (.A(dq_pad_in[2]), .X(scan_in[2]));
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_3 (.A(dq_pad_in[3]), .X(scan_in[3]));
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_4 (.A(dq_pad_in[4]), .X(scan_in[4]));
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_5 (.A(dq_pad_in[5]), .X(scan_in[5]));
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_6 (.A(dq_pad_in[6]), .X(scan_in[6]));
  (* keep *) sg13g2_buf_1 u_scan_in_buffer_7 (.A(dq_pad_in[7]), .X(scan_in[7]));
  (* keep *) sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));
  (* keep *) sg13g2_tielo u_scan_out_tie_4 (.L_LO(scan_out[4]));
  (* keep *) sg13g2_tielo u_scan_out_tie_5 (.L_LO(scan_out[5]));
  (* keep *) sg13g2_tielo u_scan_out_tie_6 (.L_LO(scan_out[6]));
  (* keep *) sg13g2_tielo u_scan_out_tie_7 (.L_LO(scan_out[7]));
  sg13g2_mux2_1 u_scan_out_mux_0 (.A0(bus_dq_out[8]), .A1(scan_out[0]), .S(test_mode_in), .X(dq_pad_out[8]));
  sg13g2_mux2_1 u_scan_out_mux_1 (.A0(bus_dq_out[9]), .A1(scan_out[1]), .S(test_mode_in), .X(dq_pad_out[9]));
  sg13g2_mux2_1 u_scan_out_mux_2 (.A0(bus_dq_out[10]), .A1(scan_out[2]), .S(test_mode_in), .X(dq_pad_out[10]));
  sg13g2_mux2_1 u_scan_out_mux_3 (.A0(bus_dq_out[11]), .A1(scan_out[3]), .S(test_mode_in), .X(dq_pad_out[11]));
  sg13g2_mux2_1 u_scan_out_mux_4 (.A0(bus_dq_out[12]), .A1(scan_out[4]), .S(test_mode_in), .X(dq_pad_out[12]));
  sg13g2_mux2_1 u_scan_out_mux_5 (.A0(bus_dq_out[13]), .A1(scan_out[5]), .S(test_mode_in), .X(dq_pad_out[13]));
  sg13g2_mux2_1 u_scan_out_mux_6 (.A0(bus_dq_out[14]), .A1(scan_out[6]), .S(test_mode_in), .X(dq_pad_out[14]));
  sg13g2_mux2_1 u_scan_out_mux_7 (.A0(bus_dq_out[15]), .A1(scan_out[7]), .S(test_mode_in), .X(dq_pad_out[15]));

  // power-on reset
  dose_monitor u_dose_monitor (
    .por_n (por_n)
  );

  // clocks, resets and test
  test_controller u_test_controller (
    .clk_test  (clk_test_in),
    .rst_in_n  (rst_test_source_n),
    .shift_clk (shift_clk)
  );

  clock_reset u_clock_reset (
    .clk_core          (clk_core_in),
    .spi_sclk          (spi_sclk_in),
    .shift_clk         (shift_clk),
    .test_mode         (test_mode_in),
    .rst_n             (rst_n_in),
    .por_n             (por_n),
    .spi_cs_n          (spi_cs_n_in),
    .soft_reset        (soft_reset),
    .bist_hold_core    (bist_hold_core),
    .clk_core_g        (clk_core_g),
    .clk_bus_g0        (clk_bus_g0),
    .clk_spi_g0        (clk_spi_g0),
    .mem_clk_forward   (mem_clk_out),
    .rst_sys_n         (rst_sys_n),
    .rst_cpu_n         (rst_cpu_n),
    .rst_bus_n         (rst_bus_n),
    .rst_spi_frame_n   (rst_spi_frame_n),
    .rst_spi_hold_n    (rst_spi_hold_n),
    .rst_test_source_n (rst_test_source_n)
  );

  // instruction side, group 0
  fetch u_fetch (
    .clk                (clk_core_g[0]),
    .rst_n              (rst_cpu_n),
    .scan_en            (scan_en_in),
    .init_done          (icache_init_done),
    .fetch_valid        (fetch_valid),
    .fetch_pc           (fetch_pc),
    .fetch_instr        (fetch_instr),
    .fetch_poison       (fetch_poison),
    .fetch_range_error  (fetch_range_error),
    .decode_ready       (decode_ready),
    .redirect_valid     (redirect_valid),
    .redirect_pc        (redirect_pc),
    .fetch_stop         (fetch_stop),
    .ifill_req_valid    (ifill_req_valid),
    .ifill_req_ready    (ifill_req_ready),
    .ifill_addr         (ifill_addr),
    .resp_valid         (resp_valid),
    .resp_client        (resp_client),
    .resp_index         (resp_index),
    .resp_word          (resp_word),
    .scrub_valid        (icache_scrub_valid),
    .scrub_ready        (icache_scrub_ready),
    .scrub_macro        (icache_scrub_macro),
    .scrub_row          (icache_scrub_row),
    .scrub_done         (icache_scrub_done),
    .scrub_corrected    (icache_scrub_corrected),
    .scrub_fatal        (icache_scrub_fatal),
    .inject_target      (inject_target),
    .inject_mask        (inject_mask[6:0]),
    .inject_done        (icache_inject_done),
    .bist               (bist),
    .bist_fail          (icache_bist_fail)
  );

  // pipeline, groups 1 to 3
  cpu u_cpu (
    .clk_execute        (clk_core_g[1]),
    .clk_memory         (clk_core_g[2]),
    .clk_hold           (clk_core_g[3]),
    .rst_n              (rst_cpu_n),
    .scan_en            (scan_en_in),
    .fetch_valid        (fetch_valid),
    .fetch_pc           (fetch_pc),
    .fetch_instr        (fetch_instr),
    .fetch_poison       (fetch_poison),
    .fetch_range_error  (fetch_range_error),
    .decode_ready       (decode_ready),
    .redirect_valid     (redirect_valid),
    .redirect_pc        (redirect_pc),
    .fetch_stop         (fetch_stop),
    .load_valid         (load_valid),
    .load_addr          (load_addr),
    .load_resp_valid    (load_resp_valid),
    .load_hit           (load_hit),
    .load_data          (load_data),
    .load_poison        (load_poison),
    .load_fatal         (load_fatal),
    .load_miss_pending  (load_miss_pending),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_addr         (drain_addr),
    .drain_data         (drain_data),
    .drain_be           (drain_be),
    .drain_done         (drain_done),
    .drain_poison       (drain_poison),
    .dcache_fatal       (dcache_fatal),
    .dcache_init_done   (dcache_init_done),
    .halted             (halted),
    .alarm              (alarm_out),
    .halt_cause         (halt_cause),
    .halt_pc            (halt_pc),
    .retire_event       (retire_event),
    .store_event        (store_event),
    .replay_event       (replay_event),
    .inject_target      (inject_target),
    .inject_mask        (inject_mask),
    .inject_done        (cpu_inject_done),
    .hold_bist          (bist),
    .hold_bist_fail     (hold_bist_fail)
  );

  // data cache, group 3
  data_cache u_data_cache (
    .clk                (clk_core_g[3]),
    .clk_fill           (clk_core_g[0]),
    .rst_n              (rst_cpu_n),
    .scan_en            (scan_en_in),
    .load_valid         (load_valid),
    .load_addr          (load_addr),
    .load_resp_valid    (load_resp_valid),
    .load_hit           (load_hit),
    .load_data          (load_data),
    .load_poison        (load_poison),
    .load_fatal         (load_fatal),
    .load_miss_pending  (load_miss_pending),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_addr         (drain_addr),
    .drain_data         (drain_data),
    .drain_be           (drain_be),
    .drain_done         (drain_done),
    .drain_poison       (drain_poison),
    .dcache_fatal       (dcache_fatal),
    .scrub_valid        (dcache_scrub_valid),
    .scrub_ready        (dcache_scrub_ready),
    .scrub_macro        (dcache_scrub_macro),
    .scrub_row          (dcache_scrub_row),
    .scrub_done         (dcache_scrub_done),
    .scrub_corrected    (dcache_scrub_corrected),
    .scrub_fatal        (dcache_scrub_fatal),
    .dbus_req_valid     (dbus_req_valid),
    .dbus_req_ready     (dbus_req_ready),
    .dbus_req_write     (dbus_req_write),
    .dbus_addr          (dbus_addr),
    .dbus_wdata         (dbus_wdata),
    .resp_valid         (resp_valid),
    .resp_client        (resp_client),
    .resp_index         (resp_index),
    .resp_word          (resp_word),
    .init_done          (dcache_init_done),
    .inject_target      (inject_target),
    .inject_mask        (inject_mask[12:0]),
    .inject_done        (dcache_inject_done),
    .bist               (bist),
    .bist_fail          (dcache_bist_fail)
  );

  // scrubber, group 0
  scrubber u_scrubber (
    .clk                    (clk_core_g[0]),
    .rst_n                  (rst_cpu_n),
    .scrub_interval         (scrub_interval),
    .icache_init_done       (icache_init_done),
    .icache_scrub_valid     (icache_scrub_valid),
    .icache_scrub_ready     (icache_scrub_ready),
    .icache_scrub_macro     (icache_scrub_macro),
    .icache_scrub_row       (icache_scrub_row),
    .icache_scrub_done      (icache_scrub_done),
    .icache_scrub_corrected (icache_scrub_corrected),
    .icache_scrub_fatal     (icache_scrub_fatal),
    .dcache_init_done       (dcache_init_done),
    .dcache_scrub_valid     (dcache_scrub_valid),
    .dcache_scrub_ready     (dcache_scrub_ready),
    .dcache_scrub_macro     (dcache_scrub_macro),
    .dcache_scrub_row       (dcache_scrub_row),
    .dcache_scrub_done      (dcache_scrub_done),
    .dcache_scrub_corrected (dcache_scrub_corrected),
    .dcache_scrub_fatal     (dcache_scrub_fatal),
    .correction_event       (correction_event)
  );

  // memory bus, group 0
  bus_interface u_bus_interface (
    .clk_core           (clk_core_g[0]),
    .rst_n              (rst_cpu_n),
    .clk_bus            (clk_bus_g0),
    .rst_bus_n          (rst_bus_n),
    .scan_en            (scan_en_in),
    .ifill_req_valid    (ifill_req_valid),
    .ifill_req_ready    (ifill_req_ready),
    .ifill_addr         (ifill_addr),
    .dbus_req_valid     (dbus_req_valid),
    .dbus_req_ready     (dbus_req_ready),
    .dbus_req_write     (dbus_req_write),
    .dbus_addr          (dbus_addr),
    .dbus_wdata         (dbus_wdata),
    .resp_valid         (resp_valid),
    .resp_client        (resp_client),
    .resp_index         (resp_index),
    .resp_word          (resp_word),
    .idle               (),
    .mem_cs_n           (bus_cs_n),
    .mem_we_n           (bus_we_n),
    .mem_addr           (bus_addr),
    .mem_dq_out         (bus_dq_out),
    .mem_ecc_out        (bus_ecc_out),
    .mem_data_oe        (bus_data_oe),
    .mem_dq_in          (dq_pad_in),
    .mem_ecc_in         (ecc_pad_in)
  );

  // spi register port, group 0
  spi_port u_spi_port (
    .clk         (clk_spi_g0),
    .rst_frame_n (rst_spi_frame_n),
    .rst_hold_n  (rst_spi_hold_n),
    .mosi        (spi_mosi_in),
    .miso        (spi_miso_out),
    .request     (spi_request),
    .command     (spi_command),
    .write_data  (spi_write_data),
    .acknowledge (spi_acknowledge),
    .read_data   (spi_read_data)
  );

  spi_registers u_spi_registers (
    .clk              (clk_core_g[0]),
    .rst_n            (rst_sys_n),
    .rst_core_n       (rst_cpu_n),
    .spi_cs_n         (spi_cs_n_in),
    .spi_request      (spi_request),
    .spi_command      (spi_command),
    .spi_write_data   (spi_write_data),
    .spi_acknowledge  (spi_acknowledge),
    .spi_read_data    (spi_read_data),
    .soft_reset       (soft_reset),
    .scrub_interval   (scrub_interval),
    .inject_target    (inject_target),
    .inject_mask      (inject_mask),
    .inject_done      (cpu_inject_done | icache_inject_done | dcache_inject_done),
    .halted           (halted),
    .alarm            (alarm_out),
    .halt_cause       (halt_cause),
    .halt_pc          (halt_pc),
    .init_done        (icache_init_done & dcache_init_done),
    .retire_event     (retire_event),
    .store_event      (store_event),
    .replay_event     (replay_event),
    .correction_event (correction_event),
    .bist_done        (bist_done_out),
    .bist_fail        (bist_fail_out),
    .bist_active      (bist_active),
    .bist_result      (bist_result)
  );

  // memory bist, group 3
  assign macro_fail = {hold_bist_fail, dcache_bist_fail[4], icache_bist_fail[4], dcache_bist_fail[3:0], icache_bist_fail[3:0]};

  bist_controller u_bist_controller (
    .clk        (clk_core_g[3]),
    .rst_n      (rst_sys_n),
    .bist_en    (bist_en_in),
    .macro_fail (macro_fail),
    .bist       (bist),
    .hold_core  (bist_hold_core),
    .active     (bist_active),
    .done       (bist_done_out),
    .fail       (bist_fail_out),
    .result     (bist_result)
  );

endmodule
