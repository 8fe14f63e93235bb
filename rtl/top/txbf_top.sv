// Transmit beamformer top level
module txbf_top (
  input  logic         tx_clk,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tx_rst_n,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         trig_fire,
  input  logic [1:0]   trig_next,
  output logic [511:0] tx_sym,
  input  logic         pm_tx_req,
  output logic         pm_tx_ack,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // hclk side
  logic [31:0]  read_data;
  logic         write_enable;
  logic [5:0]   write_offset;
  logic         steer_write;
  logic         tx_alive;
  logic         xfer_pending;
  logic         xfer_request;
  logic         xfer_done;
  logic         held_profile;
  logic         held_sequence;
  logic         held_entry;
  logic         held_arm;
  logic         held_bist;
  logic         held_write;
  logic [12:0]  held_addr;
  logic [31:0]  held_wdata;
  logic [22:0]  cfg_selected;
  logic [22:0]  held_cfg;
  logic         event_valid;
  logic [8:0]   event_bits;
  logic [17:0]  event_result;
  logic         status_tx_ready;
  logic         status_armed;
  logic         status_arming;
  logic         status_busy;
  logic         status_bist_busy;
  logic [1:0]   status_armed_index;

  // tx_clk side
  logic         tx_rst_sync_n;
  logic         command_valid;
  logic         command_done;
  logic         command_error;
  logic [31:0]  command_rdata;
  logic         command_profile;
  logic         command_sequence;
  logic         command_entry;
  logic         command_arm;
  logic         command_bist;
  logic         command_write;
  logic [12:0]  command_addr;
  logic [31:0]  command_wdata;
  logic [22:0]  command_cfg;
  logic [1:0]   profile_request;
  logic [1:0]   profile_done;
  logic [63:0]  profile_word0;
  logic [63:0]  profile_word1;
  logic [3:0]   mem_req;
  logic         memory_busy;
  logic         table_write;
  logic         table_done;
  logic         arm_request;
  logic         bist_request;
  logic [8:0]   event_pulses;

  logic         fire;
  logic         arm_load;
  logic [1:0]   load_index;
  logic         arming;
  logic [5:0]   arm_count;
  logic         armed;
  logic [1:0]   armed_index;
  logic [3:0]   arm_report;
  logic         replaying;
  logic         strobe_error;
  logic         arm_error;
  logic         fired;
  logic         arm_done;

  logic [4:0]   entry_profile;
  logic [5:0]   entry_start;
  logic [11:0]  entry_length;
  logic [15:0]  entry_b;
  logic [29:0]  entry_lane0_t;
  logic [24:0]  entry_lane0_d;
  logic [29:0]  entry_lane1_t;
  logic [24:0]  entry_lane1_d;

  logic         lane0_valid_low;
  logic         lane0_valid_high;
  logic [3:0]   lane0_chan;
  logic [15:0]  lane0_delay;
  logic [5:0]   lane0_start;
  logic [11:0]  lane0_length;
  logic         lane1_valid_low;
  logic         lane1_valid_high;
  logic [3:0]   lane1_chan;
  logic [15:0]  lane1_delay;
  logic [5:0]   lane1_start;
  logic [11:0]  lane1_length;

  logic         tx_ready;
  logic         isolate_request;
  logic [3:0]        isolate_symbol;
  logic [3:0]        isolate_control;
  logic [3:0]        stage_req;
  logic [3:0]        stage_write;
  logic [3:0][10:0]  stage_addr;
  logic [3:0][31:0]  stage_wdata;
  logic         partition_rst_n_seq;
  logic         partition_rst_n;
  logic         clock_enable;

  logic         bist_mode;
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         partition_start;
  logic         bist_busy;
  logic [17:0]  bist_result;
  logic         bist_done_event;
  logic         bist_abort_event;
  logic         bist_refused_event;

  // Partition side, before and after the clamps
  logic [3:0]   partition_clk;
  logic [127:0] sym_raw       [4];
  logic [3:0]   busy_raw;
  logic [3:0]   ready_raw;
  logic [3:0]   underrun_raw;
  logic [3:0]   mem_ack_raw;
  logic [31:0]  mem_rdata_raw [4];
  logic [3:0]   bist_done_raw;
  logic [3:0]   bist_fail_raw [4];
  logic [3:0]   scan_out_raw  [4];
  logic [3:0]   partition_busy;
  logic [3:0]   partition_ready;
  logic [3:0]   partition_underrun;
  logic [3:0]   mem_ack;
  logic [127:0] mem_rdata;
  logic [3:0]   partition_done;
  logic [15:0]  partition_fail;
  logic [15:0]  partition_scan_out;

  // AHB-Lite slave and register file
  txbf_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_offset  (write_offset),
    .steer_write   (steer_write),
    .tx_alive      (tx_alive),
    .xfer_pending  (xfer_pending),
    .xfer_request  (xfer_request),
    .xfer_done     (xfer_done),
    .xfer_error    (command_error),
    .xfer_rdata    (command_rdata),
    .held_profile  (held_profile),
    .held_sequence (held_sequence),
    .held_entry    (held_entry),
    .held_arm      (held_arm),
    .held_bist     (held_bist),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .cfg_selected  (cfg_selected),
    .held_cfg      (held_cfg)
  );

  txbf_register_file u_register_file (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .read_offset        (haddr[7:2]),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_offset       (write_offset),
    .write_data         (hwdata),
    .steer_write        (steer_write),
    .steer_index        (held_addr[3:2]),
    .steer_data         (held_wdata),
    .cfg_index          (held_addr[3:2]),
    .cfg_selected       (cfg_selected),
    .event_valid        (event_valid),
    .event_bits         (event_bits),
    .event_result       (event_result),
    .tx_alive           (tx_alive),
    .status_tx_ready    (status_tx_ready),
    .status_armed       (status_armed),
    .status_arming      (status_arming),
    .status_busy        (status_busy),
    .status_bist_busy   (status_bist_busy),
    .status_armed_index (status_armed_index),
    .irq                (irq)
  );

  // tx_clk domain reset
  txbf_reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_sync_n)
  );

  // Clock-domain bridge. POWER is raised on hclk by the register file from
  // TX_READY, since tx_rst_n clears TX_READY with the event channel's
  // tx_clk side.
  assign event_pulses = {bist_refused_event,
                         bist_abort_event,
                         1'b0,
                         |partition_underrun,
                         bist_done_event,
                         arm_done,
                         fired,
                         arm_error,
                         strobe_error};

  txbf_bridge u_bridge (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_sync_n),
    .tx_alive           (tx_alive),
    .xfer_pending       (xfer_pending),
    .xfer_request       (xfer_request),
    .xfer_done          (xfer_done),
    .held_profile       (held_profile),
    .held_sequence      (held_sequence),
    .held_entry         (held_entry),
    .held_arm           (held_arm),
    .held_bist          (held_bist),
    .held_write         (held_write),
    .held_addr          (held_addr),
    .held_wdata         (held_wdata),
    .held_cfg           (held_cfg),
    .status_tx_ready    (status_tx_ready),
    .status_armed       (status_armed),
    .status_arming      (status_arming),
    .status_busy        (status_busy),
    .status_bist_busy   (status_bist_busy),
    .status_armed_index (status_armed_index),
    .event_valid        (event_valid),
    .event_bits         (event_bits),
    .event_result       (event_result),
    .command_valid      (command_valid),
    .command_done       (command_done),
    .command_profile    (command_profile),
    .command_sequence   (command_sequence),
    .command_entry      (command_entry),
    .command_arm        (command_arm),
    .command_bist       (command_bist),
    .command_write      (command_write),
    .command_addr       (command_addr),
    .command_wdata      (command_wdata),
    .command_cfg        (command_cfg),
    .tx_ready           (tx_ready),
    .busy               (replaying),
    .bist_busy          (bist_busy),
    .arm_report         (arm_report),
    .event_pulses       (event_pulses),
    .bist_result        (bist_result)
  );

  // Host commands on tx_clk
  txbf_access_controller u_access (
    .clk              (tx_clk),
    .rst_n            (tx_rst_sync_n),
    .command_valid    (command_valid),
    .command_profile  (command_profile),
    .command_sequence (command_sequence),
    .command_entry    (command_entry),
    .command_arm      (command_arm),
    .command_bist     (command_bist),
    .command_addr     (command_addr),
    .command_wdata    (command_wdata),
    .command_done     (command_done),
    .command_error    (command_error),
    .command_rdata    (command_rdata),
    .tx_ready         (tx_ready),
    .bist_busy        (bist_busy),
    .profile_request  (profile_request),
    .profile_done     (profile_done),
    .profile_word0    (profile_word0),
    .profile_word1    (profile_word1),
    .mem_req          (mem_req),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .memory_busy      (memory_busy),
    .table_write      (table_write),
    .table_done       (table_done),
    .arm_request      (arm_request),
    .bist_request     (bist_request)
  );

  // Event table and sequencer
  txbf_event_table u_event_table (
    .clk           (tx_clk),
    .rst_n         (tx_rst_sync_n),
    .write         (table_write),
    .write_index   (command_addr[3:2]),
    .write_profile (command_cfg[4:0]),
    .write_start   (command_cfg[10:5]),
    .write_length  (command_cfg[22:11]),
    .write_a       (command_wdata[15:0]),
    .write_b       (command_wdata[31:16]),
    .done          (table_done),
    .read_index    (load_index),
    .profile       (entry_profile),
    .start         (entry_start),
    .length        (entry_length),
    .b             (entry_b),
    .lane0_t       (entry_lane0_t),
    .lane0_d       (entry_lane0_d),
    .lane1_t       (entry_lane1_t),
    .lane1_d       (entry_lane1_d)
  );

  txbf_event_sequencer u_sequencer (
    .clk               (tx_clk),
    .rst_n             (tx_rst_sync_n),
    .trig_fire         (trig_fire),
    .trig_next         (trig_next),
    .arm_request       (arm_request),
    .arm_request_index (command_wdata[1:0]),
    .tx_ready          (tx_ready),
    .bist_busy         (bist_busy),
    .partition_ready   (partition_ready),
    .partition_busy    (partition_busy),
    .fire              (fire),
    .arm_load          (arm_load),
    .load_index        (load_index),
    .arming            (arming),
    .arm_count         (arm_count),
    .armed             (armed),
    .armed_index       (armed_index),
    .arm_report        (arm_report),
    .replaying         (replaying),
    .strobe_error      (strobe_error),
    .arm_error         (arm_error),
    .fired             (fired),
    .arm_done          (arm_done)
  );

  // Steering lanes
  txbf_steering_lane u_lane0 (
    .clk            (tx_clk),
    .rst_n          (tx_rst_sync_n),
    .load           (arm_load),
    .load_profile   (entry_profile),
    .load_start     (entry_start),
    .load_length    (entry_length),
    .load_t         (entry_lane0_t),
    .load_d         (entry_lane0_d),
    .load_b         (entry_b),
    .arming         (arming),
    .arm_count      (arm_count),
    .host_request   (profile_request[0]),
    .host_write     (command_write),
    .host_word      (command_addr[8:1]),
    .host_half      (command_addr[0]),
    .host_wdata     (command_wdata),
    .host_done      (profile_done[0]),
    .bist_mode      (bist_mode),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .read_word      (profile_word0),
    .arm_valid_low  (lane0_valid_low),
    .arm_valid_high (lane0_valid_high),
    .arm_chan       (lane0_chan),
    .arm_delay      (lane0_delay),
    .arm_start      (lane0_start),
    .arm_length     (lane0_length)
  );

  txbf_steering_lane u_lane1 (
    .clk            (tx_clk),
    .rst_n          (tx_rst_sync_n),
    .load           (arm_load),
    .load_profile   (entry_profile),
    .load_start     (entry_start),
    .load_length    (entry_length),
    .load_t         (entry_lane1_t),
    .load_d         (entry_lane1_d),
    .load_b         (entry_b),
    .arming         (arming),
    .arm_count      (arm_count),
    .host_request   (profile_request[1]),
    .host_write     (command_write),
    .host_word      (command_addr[8:1]),
    .host_half      (command_addr[0]),
    .host_wdata     (command_wdata),
    .host_done      (profile_done[1]),
    .bist_mode      (bist_mode),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .read_word      (profile_word1),
    .arm_valid_low  (lane1_valid_low),
    .arm_valid_high (lane1_valid_high),
    .arm_chan       (lane1_chan),
    .arm_delay      (lane1_delay),
    .arm_start      (lane1_start),
    .arm_length     (lane1_length)
  );

  // Power sequencer
  txbf_power_sequencer u_power (
    .clk             (tx_clk),
    .rst_n           (tx_rst_sync_n),
    .pm_tx_req       (pm_tx_req),
    .memory_busy     (memory_busy),
    .pm_tx_ack       (pm_tx_ack),
    .tx_ready        (tx_ready),
    .isolate         (isolate_request),
    .partition_rst_n (partition_rst_n_seq),
    .clock_enable    (clock_enable)
  );

  // Test mode keeps both rails up and hands the partition reset to the port
  assign partition_rst_n = test_mode ? tx_rst_n : partition_rst_n_seq;

  // Request and isolation stage in each partition's strip
  for (genvar part = 0; part < 4; part++) begin : g_stage
    txbf_partition_stage u_stage (
      .clk             (tx_clk),
      .rst_n           (tx_rst_sync_n),
      .test_mode       (test_mode),
      .isolate_request (isolate_request),
      .mem_req_in      (mem_req[part]),
      .mem_write_in    (command_write),
      .mem_addr_in     (command_addr[10:0]),
      .mem_wdata_in    (command_wdata),
      .mem_req         (stage_req[part]),
      .mem_write       (stage_write[part]),
      .mem_addr        (stage_addr[part]),
      .mem_wdata       (stage_wdata[part]),
      .isolate_symbol  (isolate_symbol[part]),
      .isolate_control (isolate_control[part])
    );
  end

  // Memory BIST
  txbf_mbist u_mbist (
    .clk             (tx_clk),
    .rst_n           (tx_rst_sync_n),
    .start_request   (bist_request),
    .tx_ready        (tx_ready),
    .armed           (armed),
    .arming          (arming),
    .partition_busy  (partition_busy),
    .partition_done  (partition_done),
    .partition_fail  (partition_fail),
    .read_word0      (profile_word0),
    .read_word1      (profile_word1),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .partition_start (partition_start),
    .bist_busy       (bist_busy),
    .result          (bist_result),
    .event_done      (bist_done_event),
    .event_abort     (bist_abort_event),
    .event_refused   (bist_refused_event)
  );

  // Partition clock gates. The test pin takes test_mode, which holds every
  // partition clock on through shift and capture without an extra gate.
  for (genvar part = 0; part < 4; part++) begin : g_clock_gate
    txbf_clock_gate u_gate (
      .clk         (tx_clk),
      .enable      (clock_enable),
      .test_enable (test_mode),
      .gated_clk   (partition_clk[part])
    );
  end

  // Partitions
  txbf_partition u_part0 (
    .tx_clk     (partition_clk[0]),
    .rst_n      (partition_rst_n),
    .arm_valid  (lane0_valid_low),
    .arm_chan   (lane0_chan),
    .arm_delay  (lane0_delay),
    .arm_start  (lane0_start),
    .arm_length (lane0_length),
    .fire       (fire),
    .mem_req    (stage_req[0]),
    .mem_write  (stage_write[0]),
    .mem_addr   (stage_addr[0]),
    .mem_wdata  (stage_wdata[0]),
    .mem_rdata  (mem_rdata_raw[0]),
    .mem_ack    (mem_ack_raw[0]),
    .bist_start (partition_start),
    .bist_done  (bist_done_raw[0]),
    .bist_fail  (bist_fail_raw[0]),
    .busy       (busy_raw[0]),
    .ready      (ready_raw[0]),
    .underrun   (underrun_raw[0]),
    .sym        (sym_raw[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out_raw[0])
  );

  txbf_partition u_part1 (
    .tx_clk     (partition_clk[1]),
    .rst_n      (partition_rst_n),
    .arm_valid  (lane0_valid_high),
    .arm_chan   (lane0_chan),
    .arm_delay  (lane0_delay),
    .arm_start  (lane0_start),
    .arm_length (lane0_length),
    .fire       (fire),
    .mem_req    (stage_req[1]),
    .mem_write  (stage_write[1]),
    .mem_addr   (stage_addr[1]),
    .mem_wdata  (stage_wdata[1]),
    .mem_rdata  (mem_rdata_raw[1]),
    .mem_ack    (mem_ack_raw[1]),
    .bist_start (partition_start),
    .bist_done  (bist_done_raw[1]),
    .bist_fail  (bist_fail_raw[1]),
    .busy       (busy_raw[1]),
    .ready      (ready_raw[1]),
    .underrun   (underrun_raw[1]),
    .sym        (sym_raw[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out_raw[1])
  );

  txbf_partition u_part2 (
    .tx_clk     (partition_clk[2]),
    .rst_n      (partition_rst_n),
    .arm_valid  (lane1_valid_low),
    .arm_chan   (lane1_chan),
    .arm_delay  (lane1_delay),
    .arm_start  (lane1_start),
    .arm_length (lane1_length),
    .fire       (fire),
    .mem_req    (stage_req[2]),
    .mem_write  (stage_write[2]),
    .mem_addr   (stage_addr[2]),
    .mem_wdata  (stage_wdata[2]),
    .mem_rdata  (mem_rdata_raw[2]),
    .mem_ack    (mem_ack_raw[2]),
    .bist_start (partition_start),
    .bist_done  (bist_done_raw[2]),
    .bist_fail  (bist_fail_raw[2]),
    .busy       (busy_raw[2]),
    .ready      (ready_raw[2]),
    .underrun   (underrun_raw[2]),
    .sym        (sym_raw[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out_raw[2])
  );

  txbf_partition u_part3 (
    .tx_clk     (partition_clk[3]),
    .rst_n      (partition_rst_n),
    .arm_valid  (lane1_valid_high),
    .arm_chan   (lane1_chan),
    .arm_delay  (lane1_delay),
    .arm_start  (lane1_start),
    .arm_length (lane1_length),
    .fire       (fire),
    .mem_req    (stage_req[3]),
    .mem_write  (stage_write[3]),
    .mem_addr   (stage_addr[3]),
    .mem_wdata  (stage_wdata[3]),
    .mem_rdata  (mem_rdata_raw[3]),
    .mem_ack    (mem_ack_raw[3]),
    .bist_start (partition_start),
    .bist_done  (bist_done_raw[3]),
    .bist_fail  (bist_fail_raw[3]),
    .busy       (busy_raw[3]),
    .ready      (ready_raw[3]),
    .underrun   (underrun_raw[3]),
    .sym        (sym_raw[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out_raw[3])
  );

  // Clamp every partition output
  for (genvar part = 0; part < 4; part++) begin : g_clamp
    txbf_partition_clamps u_clamps (
      .isolate_symbol  (isolate_symbol[part]),
      .isolate_control (isolate_control[part]),
      .sym_in        (sym_raw[part]),
      .busy_in       (busy_raw[part]),
      .ready_in      (ready_raw[part]),
      .underrun_in   (underrun_raw[part]),
      .mem_ack_in    (mem_ack_raw[part]),
      .mem_rdata_in  (mem_rdata_raw[part]),
      .bist_done_in  (bist_done_raw[part]),
      .bist_fail_in  (bist_fail_raw[part]),
      .scan_out_in   (scan_out_raw[part]),
      .sym_out       (tx_sym[128 * part +: 128]),
      .busy_out      (partition_busy[part]),
      .ready_out     (partition_ready[part]),
      .underrun_out  (partition_underrun[part]),
      .mem_ack_out   (mem_ack[part]),
      .mem_rdata_out (mem_rdata[32 * part +: 32]),
      .bist_done_out (partition_done[part]),
      .bist_fail_out (partition_fail[4 * part +: 4]),
      .scan_out_out  (partition_scan_out[4 * part +: 4])
    );
  end

  // Chains 16 to 19 belong to the top and are stitched by the scan flow
  assign scan_out = {4'h0, partition_scan_out};

endmodule
