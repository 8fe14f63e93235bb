// Isolation testbench for the top netlist
`timescale 1ns/1ps

module txbf_isolation_tb;

  localparam int CHANNELS = 64;
  localparam int PARTITION_CHAINS = 16;
  localparam int SEQUENCE_LENGTH = 128;
  localparam int AHB_WAIT_LIMIT = 2000;
  localparam int POWER_LIMIT = 400;
  localparam int OFF_CYCLES = 50;
  localparam int POWER_CYCLES = 5;
  localparam real TX_RESET_LENGTH = 40.0;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_EVENTS      = 16'h0008;
  localparam logic [15:0] ADDR_ARM         = 16'h0010;
  localparam logic [15:0] ADDR_EVENT_CFG   = 16'h0040;
  localparam logic [15:0] ADDR_EVENT_STEER = 16'h0044;
  localparam logic [15:0] ADDR_PROFILE     = 16'h1000;
  localparam logic [15:0] ADDR_SEQUENCE    = 16'h8000;

  localparam int ST_ARMED    = 1;
  localparam int EV_FIRED    = 2;

  // Clocks, with hclk offset so that no edges coincide
  logic tx_clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #3.5714285 tx_clk = ~tx_clk;

  initial begin
    #1.3;
    forever #5.0 hclk = ~hclk;
  end

  // Ports
  logic         hresetn = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  logic         trig_fire = 1'b0;
  logic [1:0]   trig_next = 2'b00;
  wire  [511:0] tx_sym;
  logic         pm_tx_req = 1'b0;
  wire          pm_tx_ack;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  assign hready = hreadyout;

  txbf_top dut (
    .tx_clk    (tx_clk),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .tx_rst_n  (tx_rst_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .trig_fire (trig_fire),
    .trig_next (trig_next),
    .tx_sym    (tx_sym),
    .pm_tx_req (pm_tx_req),
    .pm_tx_ack (pm_tx_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Isolation request probe and every clamp output, found in the netlist by run.sh
  `include "probes.vh"

  // Run state
  int      errors = 0;
  int      tx_edge = 0;
  bit      from_clamp = 1'b0;
  logic    request_level = 1'bx;
  bit      requested = 1'b1;
  logic    rail_unknown = 1'b1;
  bit      window_open = 1'b1;
  bit      checking = 1'b0;
  int      window_index = 0;
  int      window_start_edge = 0;
  int      window_cycles = 0;
  int      total_cycles = 0;
  longint  symbol_bits = 0;
  longint  clamp_bits = 0;
  int      unknown_samples = 0;
  int      symbol_faults = 0;
  int      clamp_faults = 0;
  int      scan_faults = 0;
  int      glitches = 0;
  int      active_before = 0;
  logic [511:0] last_symbols = '0;
  bit [CHANNELS-1:0] channel_seen = '0;

  // Edges of the current power cycle
  int request_edge = -1;
  int release_edge = -1;
  int ack_fall_edge = -1;
  int ack_rise_edge = -1;
  int good_edge = -1;
  int reset_assert_edge = -1;
  int reset_release_edge = -1;
  int tx_reset_edge = -1;
  int tx_release_edge = -1;

  always @(posedge tx_clk) tx_edge++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("isolation: ERROR at %0.3f ns, edge %0d: %s", $realtime, tx_edge, text);
    if (errors == 40) $display("isolation: further errors are counted, not printed");
  endfunction

  // Follow the sequencer's isolation request once its reset level is known
  always @(isolation_probe) begin
    if (request_level !== 1'bx) requested = (isolation_probe === request_level);
  end

  // Start the interval at the request, or at the next edge, where the strip
  // registers engage the clamps. The partitions go unknown with it.
  always @(posedge requested) begin
    if (checking) request_edge = tx_edge;
    if (from_clamp) begin
      @(posedge tx_clk);
      #0.2;
    end
    if (requested) begin
      rail_unknown = 1'b1;
      if (checking) open_window();
    end
  end

  always @(negedge requested) rail_unknown = 1'b0;

  // Record the handshake and partition reset edges
  always @(negedge requested) if (checking) release_edge = tx_edge;
  always @(negedge pm_tx_ack) if (checking) ack_fall_edge = tx_edge;
  always @(posedge pm_tx_req) if (checking) good_edge = tx_edge;
  always @(negedge dut.u_part0.rst_n) if (checking) reset_assert_edge = tx_edge;
  always @(posedge dut.u_part0.rst_n) if (checking) reset_release_edge = tx_edge;
  always @(negedge tx_rst_n) if (checking) tx_reset_edge = tx_edge;
  always @(posedge tx_rst_n) if (checking) tx_release_edge = tx_edge;

  always @(posedge pm_tx_ack) begin
    if (checking) begin
      ack_rise_edge = tx_edge;
      close_window();
    end
  end

  function automatic void open_window();
    if (window_open) return;
    window_open = 1'b1;
    window_index++;
    window_start_edge = tx_edge;
    window_cycles = 0;
    active_before = 0;
    for (int bit_index = 0; bit_index < 512; bit_index += 2)
      if (last_symbols[bit_index +: 2] != 2'b00) active_before++;
    ack_fall_edge = -1;
    good_edge = -1;
    reset_assert_edge = -1;
    reset_release_edge = -1;
    release_edge = -1;
    tx_reset_edge = -1;
    tx_release_edge = -1;
  endfunction

  // Check the order of one interval against the power sequence
  function automatic void close_window();
    if (!window_open) return;
    window_open = 1'b0;
    total_cycles += window_cycles;
    $display("isolation: interval %0d checked from edge %0d to %0d, %0d cycles", window_index,
             window_start_edge, tx_edge, window_cycles);
    if (window_index == 0) return;
    $display("isolation:   request E%0d, ack low E%0d, reset E%0d, power-good E%0d, reset release E%0d, request clear E%0d, ack high E%0d",
             request_edge, ack_fall_edge, reset_assert_edge, good_edge, reset_release_edge, release_edge, ack_rise_edge);
    if (tx_reset_edge >= 0)
      $display("isolation:   tx_rst_n low E%0d, high E%0d, inside the interval", tx_reset_edge, tx_release_edge);
    $display("isolation:   %0d symbols were not idle in the cycle before the interval", active_before);
    if (ack_fall_edge - request_edge != 4)
      fail($sformatf("pm_tx_ack fell %0d edges after the isolation request, the power sequence gives 4",
                     ack_fall_edge - request_edge));
    if (ack_rise_edge - release_edge != 1)
      fail($sformatf("pm_tx_ack rose %0d edges after the isolation release, the power sequence gives 1",
                     ack_rise_edge - release_edge));
    if (reset_assert_edge < request_edge)
      fail("partition reset asserted before the isolation request");
    if (good_edge < 0 || reset_release_edge < good_edge)
      fail("partition reset not released after power-good inside the interval");
    if (release_edge < reset_release_edge)
      fail("isolation released before the partition reset");
  endfunction

  // Judge every cycle at mid-cycle, when all outputs have settled. Leave out
  // the top's chains 16 to 19, which have no specified value outside scan
  // shift and can end on a lane output register that is unknown until the
  // first profile read. Test each output on its own, because Icarus 13 can
  // report a concatenation of known nets as unknown.
  always @(negedge tx_clk) begin
    if (checking) begin
      if ($isunknown(tx_sym) || $isunknown(pm_tx_ack) || $isunknown(hreadyout) || $isunknown(hresp)
          || $isunknown(irq)) begin
        unknown_samples++;
        fail($sformatf("unknown output: tx_sym %0s, pm_tx_ack %b, hreadyout %b, hresp %b, irq %b",
                       $isunknown(tx_sym) ? "has X" : "known", pm_tx_ack, hreadyout, hresp, irq));
      end
      if (window_open) begin
        window_cycles++;
        symbol_bits += 512;
        clamp_bits += CLAMP_COUNT;
        if (tx_sym !== '0) begin
          symbol_faults++;
          report_symbols();
        end
        if (clamp_output !== clamp_value) begin
          clamp_faults++;
          report_clamps();
        end
        if (scan_out[PARTITION_CHAINS-1:0] !== '0) begin
          scan_faults++;
          fail($sformatf("interval %0d, cycle %0d: partition scan_out is %b, expected clamped to 0",
                         window_index, window_cycles, scan_out[PARTITION_CHAINS-1:0]));
        end
      end else begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (tx_sym[8 * channel +: 8] != 8'h00) channel_seen[channel] = 1'b1;
      end
      last_symbols = tx_sym;
    end
  end

  // Catch a symbol that leaves idle between two samples
  always @(tx_sym) begin
    if (checking && window_open && tx_sym !== '0) glitches++;
  end

  function automatic void report_symbols();
    int unknown_bits;
    int active_bits;
    unknown_bits = 0;
    active_bits = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      if ($isunknown(tx_sym[bit_index])) unknown_bits++;
      else if (tx_sym[bit_index]) active_bits++;
    end
    fail($sformatf("interval %0d, cycle %0d: tx_sym not idle, %0d bits unknown, %0d bits high",
                   window_index, window_cycles, unknown_bits, active_bits));
  endfunction

  function automatic void report_clamps();
    int shown;
    shown = 0;
    for (int index = 0; index < CLAMP_COUNT; index++) begin
      if (clamp_output[index] !== clamp_value[index]) begin
        if (shown < 4)
          fail($sformatf("interval %0d, cycle %0d: clamp %0s is %b, expected %b", window_index, window_cycles,
                         clamp_name[index], clamp_output[index], clamp_value[index]));
        shown++;
      end
    end
  endfunction

  // AHB-Lite master: drive after the rising edge, sample before the next one
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge hclk);
    #0.5;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'b010;
    @(negedge hclk);
    #4.0;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      #4.0;
      waits++;
    end
    @(posedge hclk);
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    @(negedge hclk);
    #4.0;
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      #4.0;
      waits++;
    end
    if (waits >= AHB_WAIT_LIMIT) fail($sformatf("AHB access to %04h never completed", addr));
    rdata = hrdata;
    error = (hresp !== 1'b0);
  endtask

  task automatic write32(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write %04h = %08h ended with ERROR", addr, data));
  endtask

  task automatic read32(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read %04h ended with ERROR", addr));
    else if ($isunknown(data)) fail($sformatf("read %04h returned unknown data", addr));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] data;
    int count;
    count = 0;
    read32(ADDR_STATUS, data);
    while (data[bit_index] !== value && count < 200) begin
      read32(ADDR_STATUS, data);
      count++;
    end
    if (data[bit_index] !== value) fail($sformatf("STATUS bit %0d never read %0d (%0s)", bit_index, value, what));
  endtask

  // Host set-up of one event on every channel
  task automatic load_profile();
    for (int lane = 0; lane < 2; lane++)
      for (int word = 0; word < 8; word++)
        for (int half = 0; half < 2; half++)
          write32(ADDR_PROFILE + 16'(2048 * lane + 8 * word + 4 * half), 32'h0000_0000);
  endtask

  task automatic load_sequences(input int seed);
    logic [31:0] data;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int half = 0; half < SEQUENCE_LENGTH / 16; half++) begin
        for (int slot = 0; slot < 16; slot++)
          data[2 * slot +: 2] = ((channel + half + slot + seed) % 3 == 0) ? 2'b10 : 2'b01;
        write32(ADDR_SEQUENCE + 16'(512 * channel + 4 * half), data);
      end
    $display("isolation: loaded %0d symbols on each of %0d channels", SEQUENCE_LENGTH, CHANNELS);
  endtask

  task automatic write_entry();
    write32(ADDR_EVENT_CFG, {4'd0, 12'(SEQUENCE_LENGTH), 2'd0, 6'd0, 3'd0, 5'd0});
    write32(ADDR_EVENT_STEER, 32'h0000_0000);
  endtask

  // Arm entry 0, fire it and wait for its first symbols
  task automatic arm_and_fire();
    logic [31:0] data;
    int count;
    write32(ADDR_EVENTS, 32'h0000_01ff);
    write32(ADDR_ARM, 32'd0);
    wait_status(ST_ARMED, 1'b1, "arm");
    repeat (64) @(negedge tx_clk);
    channel_seen = '0;
    trig_fire = 1'b1;
    trig_next = 2'd0;
    @(negedge tx_clk);
    trig_fire = 1'b0;
    count = 0;
    while (tx_sym === '0 && count < 20) begin
      @(negedge tx_clk);
      count++;
    end
    if (tx_sym === '0) fail("no symbol after the strobe");
    else $display("isolation: strobe fired, first symbols %0d cycles later", count + 1);
    read32(ADDR_EVENTS, data);
    if (!data[EV_FIRED]) fail("EVENTS.FIRED not set after the strobe");
  endtask

  // Power manager
  task automatic power_up();
    $display("isolation: pm_tx_req high at edge %0d", tx_edge);
    pm_tx_req = 1'b1;
    wait_ack_high();
  endtask

  task automatic wait_ack_high();
    int count;
    count = 0;
    while (pm_tx_ack !== 1'b1 && count < POWER_LIMIT) begin
      @(negedge tx_clk);
      count++;
    end
    if (pm_tx_ack !== 1'b1) fail("pm_tx_ack never rose");
    else $display("isolation: pm_tx_ack high at edge %0d", tx_edge);
  endtask

  task automatic power_down();
    int count;
    $display("isolation: pm_tx_req low at edge %0d", tx_edge);
    pm_tx_req = 1'b0;
    count = 0;
    while (pm_tx_ack !== 1'b0 && count < POWER_LIMIT) begin
      @(negedge tx_clk);
      count++;
    end
    if (pm_tx_ack !== 1'b0) fail("pm_tx_ack never fell");
    else $display("isolation: pm_tx_ack low at edge %0d, VDD_TX off", tx_edge);
    repeat (OFF_CYCLES) @(negedge tx_clk);
  endtask

  // Pulse tx_rst_n for its minimum length with VDD_TX off. With
  // power_good_in_reset, pm_tx_req rises while the reset is still low.
  task automatic reset_while_off(input bit power_good_in_reset);
    power_down();
    #0.37;
    $display("isolation: tx_rst_n low at edge %0d, VDD_TX off", tx_edge);
    tx_rst_n = 1'b0;
    if (power_good_in_reset) begin
      #(TX_RESET_LENGTH / 2);
      $display("isolation: pm_tx_req high at edge %0d, tx_rst_n still low", tx_edge);
      pm_tx_req = 1'b1;
      #(TX_RESET_LENGTH / 2);
    end else begin
      #(TX_RESET_LENGTH);
    end
    tx_rst_n = 1'b1;
    $display("isolation: tx_rst_n high at edge %0d", tx_edge);
    if (power_good_in_reset) begin
      wait_ack_high();
    end else begin
      repeat (OFF_CYCLES) @(negedge tx_clk);
      if (pm_tx_ack !== 1'b0) fail("pm_tx_ack rose after tx_rst_n with pm_tx_req low");
      power_up();
    end
  endtask

  // Power down in mid-replay, the given number of cycles after the strobe
  task automatic replay_cycle(input int offset);
    repeat (offset) @(negedge tx_clk);
    #0.37;
    power_down();
    if (channel_seen != '1) fail($sformatf("only %0d channels replayed before power-down", $countones(channel_seen)));
    else $display("isolation: all %0d channels replayed before power-down", CHANNELS);
    power_up();
  endtask

  initial begin
    logic [31:0] data;
    if ($test$plusargs("from_clamp")) from_clamp = 1'b1;
    $display("isolation: intervals start at the %0s", from_clamp ? "edge after the isolation request" : "isolation request");
    $display("isolation: %0d clamps found in the netlist", CLAMP_COUNT);

    // Reset both domains and take the request's reset level
    repeat (6) @(negedge tx_clk);
    request_level = isolation_probe;
    if (request_level === 1'bx) begin
      fail("isolation request unknown in reset");
      $finish;
    end
    requested = 1'b1;
    checking = 1'b1;
    window_start_edge = tx_edge;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #13.1;
    tx_rst_n = 1'b1;
    repeat (8) @(negedge tx_clk);
    read32(ADDR_ID, data);
    if (data !== 32'h5458_4246) fail($sformatf("ID reads %08h", data));

    // Power up from reset, then set up the event
    power_up();
    load_profile();
    write_entry();
    load_sequences(0);

    // Two power cycles in mid-replay, the sequences reloaded after each
    $display("isolation: power cycle 1, during a replay");
    arm_and_fire();
    replay_cycle(6);
    load_sequences(1);

    $display("isolation: power cycle 2, during a replay");
    arm_and_fire();
    replay_cycle(13);
    load_sequences(2);

    // A request that falls again before the acknowledge
    $display("isolation: power cycle 3, request withdrawn during power-up");
    arm_and_fire();
    repeat (9) @(negedge tx_clk);
    #0.37;
    power_down();
    pm_tx_req = 1'b1;
    repeat (10) @(negedge tx_clk);
    pm_tx_req = 1'b0;
    repeat (OFF_CYCLES) @(negedge tx_clk);
    if (pm_tx_ack !== 1'b0) fail("pm_tx_ack rose for a withdrawn request");
    power_up();
    repeat (20) @(negedge tx_clk);

    // tx_rst_n while VDD_TX is off, released before and after power-good
    $display("isolation: power cycle 4, tx_rst_n pulsed with VDD_TX off");
    reset_while_off(1'b0);
    repeat (20) @(negedge tx_clk);
    $display("isolation: power cycle 5, power-good while tx_rst_n is low");
    reset_while_off(1'b1);
    repeat (20) @(negedge tx_clk);
    checking = 1'b0;

    // Summary
    if (window_index < POWER_CYCLES) fail($sformatf("only %0d power cycles were checked", window_index));
    $display("isolation: %0d intervals, %0d cycles, %0d symbol bits and %0d clamp outputs checked",
             window_index + 1, total_cycles, symbol_bits, clamp_bits);
    $display("isolation: %0d cycles with symbols not idle, %0d with a clamp off its value, %0d with a partition scan output not 0, %0d symbol changes inside an interval, %0d samples with an unknown output",
             symbol_faults, clamp_faults, scan_faults, glitches, unknown_samples);
    if (glitches != 0) fail("symbols left idle inside an interval");
    if (errors == 0) $display("isolation: PASS");
    else $display("isolation: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
