// Batfish-TXBF top-level testbench
`timescale 1ns/1ps

module txbf_tb;

  localparam int CHANNELS = 64;
  localparam int SLOTS = 8;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int HEAD_MARGIN = 64;
  localparam int CASES = 8;
  localparam int REARM_FIRST = 40;
  localparam int REARM_STEPS = 48;
  localparam int MOVE_FIRST = 36;
  localparam int MOVE_STEPS = 26;
  localparam int PHASE_STEPS = 131;

  // Loop bounds that the simulator must not unroll
  int channel_count = CHANNELS;
  int slot_count = SLOTS;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_EVENTS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h000C;
  localparam logic [15:0] ADDR_ARM         = 16'h0010;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0014;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0018;
  localparam logic [15:0] ADDR_EVENT_CFG   = 16'h0040;
  localparam logic [15:0] ADDR_EVENT_STEER = 16'h0044;

  localparam int ST_TX_READY  = 0;
  localparam int ST_ARMED     = 1;
  localparam int ST_ARMING    = 2;
  localparam int ST_BUSY      = 3;
  localparam int ST_BIST_BUSY = 4;

  localparam int EV_STROBE_ERR = 0;
  localparam int EV_ARM_ERR    = 1;
  localparam int EV_FIRED      = 2;
  localparam int EV_ARM_DONE   = 3;
  localparam int EV_BIST_DONE  = 4;
  localparam int EV_UNDERRUN   = 5;
  localparam int EV_POWER      = 6;
  localparam int EV_BIST_ABORT = 7;
  localparam int EV_BIST_ERR   = 8;

  // Clocks
  real tx_period = 7.142857;
  logic tx_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", tx_period)) tx_period = 7.142857;
    forever #(tx_period / 2.0) tx_clk = ~tx_clk;
  end

  // Offset hclk so that no edge of the two clocks coincides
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

  // Single slave, so the bus ready is the slave's own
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

  // Run state
  string test_name = "workload";
  int errors = 0;
  int mismatches = 0;
  int tx_edge = 0;
  realtime last_edge_time = 0;
  bit check_enable = 1'b0;
  int tx_reset_edge = NEVER;

  // Memory images as the host wrote them
  logic [1:0]  seq_sym [CHANNELS][2048];
  logic [63:0] prof_mem [2][256];
  logic [31:0] stage_cfg [4];
  logic [31:0] table_cfg [4];
  logic [31:0] table_steer [4];
  bit          entry_pending [4];
  logic [31:0] pending_cfg [4];
  logic [31:0] pending_steer [4];

  // Armed event as the bench predicts it, with up to two candidates
  bit arm_valid_model = 1'b0;
  int arm_ready_edge = NEVER;
  bit arm_alive [2];
  int arm_start [2];
  int arm_length [2];
  int arm_delay [2][CHANNELS];

  // Replays in flight
  bit rp_active [SLOTS];
  int rp_e0 [SLOTS];
  int rp_cut [SLOTS];
  int rp_end [SLOTS];
  bit rp_measure [SLOTS];
  bit rp_alive [SLOTS][2];
  int rp_start [SLOTS][2];
  int rp_length [SLOTS][2];
  int rp_delay [SLOTS][2][CHANNELS];

  // Strobe bursts
  bit burst_active = 1'b0;
  bit burst_found = 1'b0;
  int burst_first = 0;
  int burst_min_e0 = 0;
  int burst_marker = 0;
  int burst_e0 = 0;
  logic [1:0] burst_next = 0;

  // Figures
  longint rate_symbols = 0;
  longint rate_cycles = 0;
  longint gap_cycles = 0;
  int arm_worst = -1;
  int arm_count = 0;
  int latency_worst = -1;
  int latency_best = NEVER;
  int latency_e0 = 0;
  bit latency_pending [CHANNELS];

  int last_waits = 0;
  int off_cycles = 0;

  // Steering and stream arithmetic
  function automatic int steer_delay(int reference, int a, int b, int channel);
    longint x;
    longint total;
    longint rounded;
    x = 2 * channel - 63;
    total = longint'(reference) * 16384 + longint'(a) * x * 64 + longint'(b) * x * x;
    rounded = (total + 8192) >>> 14;
    if (rounded < 0) rounded = 0;
    if (rounded > 65535) rounded = 65535;
    return int'(rounded);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int profile_ref(int profile, int channel);
    logic [63:0] word;
    word = prof_mem[channel / 32][8 * profile + (channel % 32) / 4];
    return int'(word[16 * (channel % 4) +: 16]);
  endfunction

  function automatic logic [7:0] stream_field(int channel, int start, int length, int delay, int t);
    logic [7:0] field;
    int index;
    logic [1:0] code;
    field = 8'h00;
    for (int k = 0; k < 4; k++) begin
      index = 4 * t + k - delay;
      if (index >= 0 && index < length) begin
        code = seq_sym[channel][(32 * start + index) % 2048];
        if (code == 2'b11) code = 2'b00;
        field[2 * k +: 2] = code;
      end
    end
    return field;
  endfunction

  function automatic logic [1:0] pattern_symbol(int channel, int index, int style, int seed);
    int unsigned hash;
    hash = (channel * 32'd2654435761) ^ (index * 32'd40503) ^ (seed * 32'd97531);
    hash = hash ^ (hash >> 13);
    hash = hash * 32'd1274126177;
    hash = hash ^ (hash >> 16);
    if (style == 0) return (hash & 1) ? 2'b10 : 2'b01;
    if (index % 32 == 0) return 2'b01;
    return hash[1:0];
  endfunction

  // Failure reporting
  function automatic void fail(string message);
    errors++;
    $display("FAIL %s t=%0t cycle %0d: %s", test_name, $time, tx_edge, message);
  endfunction

  // Count edges and remember the time of the last one
  always @(posedge tx_clk) begin
    tx_edge = tx_edge + 1;
    last_edge_time = $realtime;
  end

  // Rule windows of the SRAM models. The partition memories are held to the
  // port rules only while VDD_TX is up, because a power-down or tx_rst_n
  // resets their wrappers in the middle of a BIST run.
  always @(tx_rst_n or pm_tx_req or pm_tx_ack) begin
    txbf_tb_state::profile_rules = tx_rst_n === 1'b1;
    txbf_tb_state::partition_rules = tx_rst_n === 1'b1 && pm_tx_req === 1'b1 && pm_tx_ack === 1'b1;
  end

  // VDD_TX may be off from the fall of pm_tx_ack to the next request. The
  // partition clocks stop before the acknowledge falls, unless test_mode
  // holds them on.
  always @(negedge pm_tx_ack) begin
    if (pm_tx_req === 1'b0 && test_mode === 1'b0) txbf_tb_state::vdd_tx_off = 1'b1;
  end

  always @(posedge pm_tx_req or posedge test_mode) begin
    txbf_tb_state::vdd_tx_off = 1'b0;
  end

  always @(posedge tx_clk) begin
    if (txbf_tb_state::vdd_tx_off) off_cycles++;
  end

  function automatic realtime edge_time(int edge_number);
    return last_edge_time - (tx_edge - edge_number) * tx_period;
  endfunction

  // Replay bookkeeping
  function automatic void start_replay(int e0);
    int slot;
    int last;
    slot = -1;
    for (int s = 0; s < slot_count; s++) if (!rp_active[s] && slot < 0) slot = s;
    if (slot < 0) begin
      fail("bench: no free replay slot");
      return;
    end
    rp_active[slot] = 1'b1;
    rp_e0[slot] = e0;
    rp_cut[slot] = NEVER;
    rp_measure[slot] = 1'b1;
    last = e0 + 6;
    for (int cand = 0; cand < 2; cand++) begin
      rp_alive[slot][cand] = arm_alive[cand];
      rp_start[slot][cand] = arm_start[cand];
      rp_length[slot][cand] = arm_length[cand];
      for (int c = 0; c < channel_count; c++) begin
        rp_delay[slot][cand][c] = arm_delay[cand][c];
        if (arm_alive[cand] && arm_length[cand] > 0 && e0 + 6 + ((arm_delay[cand][c] + arm_length[cand] - 1) >> 2) > last)
          last = e0 + 6 + ((arm_delay[cand][c] + arm_length[cand] - 1) >> 2);
      end
    end
    rp_end[slot] = last;
    arm_valid_model = 1'b0;
    arm_ready_edge = NEVER;
  endfunction

  function automatic int replay_end();
    int last;
    last = 0;
    for (int s = 0; s < slot_count; s++) if (rp_active[s] && rp_end[s] > last) last = rp_end[s];
    return last;
  endfunction

  function automatic void cut_replays();
    for (int s = 0; s < slot_count; s++) begin
      if (rp_active[s]) begin
        if (rp_cut[s] > tx_edge) rp_cut[s] = tx_edge;
        rp_measure[s] = 1'b0;
      end
    end
  endfunction

  // A partition reset ends every replay, so every symbol must be idle after it
  function automatic void end_replays();
    for (int s = 0; s < slot_count; s++) rp_active[s] = 1'b0;
  endfunction

  function automatic void drop_armed();
    arm_valid_model = 1'b0;
    arm_ready_edge = NEVER;
  endfunction

  // Snapshot an entry as an arm takes it, old and new while a rewrite is in flight
  function automatic void snapshot_entry(int entry, int ready_edge);
    logic [31:0] cfg [2];
    logic [31:0] steer [2];
    cfg[0] = table_cfg[entry];
    steer[0] = table_steer[entry];
    cfg[1] = pending_cfg[entry];
    steer[1] = pending_steer[entry];
    for (int cand = 0; cand < 2; cand++) begin
      arm_alive[cand] = (cand == 0) || entry_pending[entry];
      arm_start[cand] = int'(cfg[cand][13:8]);
      arm_length[cand] = int'(cfg[cand][27:16]);
      for (int c = 0; c < channel_count; c++)
        arm_delay[cand][c] = steer_delay(profile_ref(int'(cfg[cand][4:0]), c),
                                         signed16(steer[cand][15:0]), signed16(steer[cand][31:16]), c);
    end
    arm_valid_model = 1'b1;
    arm_ready_edge = ready_edge;
  endfunction

  // Symbol checker, once a cycle at the falling edge
  always @(negedge tx_clk) begin
    if (check_enable) check_cycle();
  end

  task automatic check_cycle();
    int n;
    bit must_idle;
    logic [7:0] got;
    logic [7:0] field;
    logic [7:0] expected;
    int claim;
    int t;
    int base;
    bit matched [2];
    bit any_match;
    bit cut;
    int good;

    n = tx_edge;
    // Test mode holds isolation off, so a power-down does not idle the outputs
    must_idle = (pm_tx_ack !== 1'b1 && test_mode !== 1'b1) || (!tx_rst_n && n > tx_reset_edge + 1);

    // Infer the accepted strobe of a burst from its earliest channel
    if (burst_active && !burst_found && n >= burst_first + 6) begin
      got = tx_sym[8 * burst_marker +: 8];
      if (got != 8'h00) begin
        burst_e0 = n - 6 - (arm_delay[0][burst_marker] >> 2);
        if (burst_e0 < burst_min_e0)
          fail($sformatf("strobe accepted at E%0d, before the earliest allowed edge %0d", burst_e0, burst_min_e0));
        start_replay(burst_e0);
        snapshot_entry(int'(burst_next), burst_e0 + 38);
        burst_found = 1'b1;
      end
    end

    // Retire replays that have ended
    for (int s = 0; s < slot_count; s++) if (rp_active[s] && n > rp_end[s] + 2) rp_active[s] = 1'b0;

    for (int c = 0; c < channel_count; c++) begin
      got = tx_sym[8 * c +: 8];
      if (must_idle) begin
        if (got !== 8'h00) report_mismatch(c, n, 8'h00, got, "isolation engaged");
        continue;
      end

      // Find the replay whose window holds this channel now
      claim = -1;
      for (int s = 0; s < slot_count; s++) begin
        if (!rp_active[s]) continue;
        t = n - rp_e0[s] - 6;
        for (int cand = 0; cand < 2; cand++) begin
          if (!rp_alive[s][cand]) continue;
          base = 4 * t - rp_delay[s][cand][c];
          if (base + 3 >= 0 && base < rp_length[s][cand]) claim = s;
        end
      end

      if (claim < 0) begin
        if (got !== 8'h00) report_mismatch(c, n, 8'h00, got, "no replay expected");
        continue;
      end

      t = n - rp_e0[claim] - 6;
      any_match = 1'b0;
      expected = 8'h00;
      for (int cand = 1; cand >= 0; cand--) begin
        matched[cand] = 1'b0;
        if (!rp_alive[claim][cand]) continue;
        field = stream_field(c, rp_start[claim][cand], rp_length[claim][cand], rp_delay[claim][cand][c], t);
        expected = field;
        matched[cand] = (field === got);
        if (matched[cand]) any_match = 1'b1;
      end
      cut = (n > rp_cut[claim]);

      if (!any_match && !(cut && got === 8'h00)) begin
        report_mismatch(c, n - rp_e0[claim], expected, got, $sformatf("replay E0=%0d", rp_e0[claim]));
      end else if (any_match && !cut) begin
        for (int cand = 0; cand < 2; cand++) if (!matched[cand]) rp_alive[claim][cand] = 1'b0;
      end

      // Rate over cycles that lie wholly inside the sequence
      if (rp_measure[claim] && !cut && !rp_alive[claim][1]) begin
        base = 4 * t - rp_delay[claim][0][c];
        if (base >= 0 && base + 3 < rp_length[claim][0]) begin
          field = stream_field(c, rp_start[claim][0], rp_length[claim][0], rp_delay[claim][0][c], t);
          good = 0;
          for (int k = 0; k < 4; k++) if (field[2 * k +: 2] === got[2 * k +: 2]) good++;
          rate_symbols += good;
          rate_cycles++;
          if (good < 4) gap_cycles++;
        end
      end

      // Fire latency of channels at zero delay
      if (latency_pending[c] && got !== 8'h00) begin
        latency_pending[c] = 1'b0;
        if (n - latency_e0 > latency_worst) latency_worst = n - latency_e0;
        if (n - latency_e0 < latency_best) latency_best = n - latency_e0;
      end
    end
  endtask

  function automatic void report_mismatch(int channel, int cycle, logic [7:0] expected, logic [7:0] got, string context_text);
    mismatches++;
    errors++;
    if (mismatches <= 24)
      $display("MISMATCH %s t=%0t cycle %0d channel %0d (%s): expected %02h got %02h",
               test_name, $time, cycle, channel, context_text, expected, got);
    if (mismatches == 24) $display("further mismatches are counted, not printed");
  endfunction

  // AHB-Lite master: drive after the rising edge, sample just before it
  task automatic ahb_drive_point();
    @(posedge hclk);
    #0.5;
  endtask

  task automatic ahb_sample_point();
    @(negedge hclk);
    #4.0;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic bus_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    bit error_first;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;

    ahb_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;

    // Wait for the address phase to be taken
    waits = 0;
    forever begin
      ahb_sample_point();
      if (!hresetn) begin
        ahb_idle();
        aborted = 1'b1;
        return;
      end
      if (hreadyout === 1'b1) break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase at %04h never taken", addr));
        ahb_idle();
        aborted = 1'b1;
        return;
      end
    end

    // Data phase
    ahb_drive_point();
    ahb_idle();
    hwdata = wdata;
    error_first = 1'b0;
    waits = 0;
    forever begin
      ahb_sample_point();
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (hreadyout === 1'b1) break;
      if (hresp === 1'b1) error_first = 1'b1;
      else if (error_first) fail($sformatf("AHB %04h: hresp fell before the ERROR response ended", addr));
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB %s %04h hangs in its data phase", write ? "write" : "read", addr));
        aborted = 1'b1;
        return;
      end
    end
    last_waits = waits;
    rdata = hrdata;
    if (hresp !== 1'b0 && hresp !== 1'b1) fail($sformatf("AHB %04h: hresp unknown", addr));
    error = (hresp === 1'b1);
    if (error && !error_first) fail($sformatf("AHB %04h: ERROR response without its first cycle", addr));
    if (!write && !error && $isunknown(rdata)) fail($sformatf("AHB read %04h returns unknown data", addr));
    if (!error && !crossing_access(write, addr) && waits != 0)
      fail($sformatf("AHB %s of register %04h took %0d wait states, expected none", write ? "write" : "read", addr, waits));
  endtask

  // Accesses that cross to tx_clk; all other register accesses take no wait state
  function automatic bit crossing_access(bit write, logic [15:0] addr);
    if (addr[15:12] == 4'h1 || addr[15]) return 1'b1;
    if (!write || addr[15:8] != 8'h00) return 1'b0;
    return addr[7:0] == ADDR_ARM[7:0] || addr[7:0] == ADDR_BIST_CTRL[7:0]
           || (addr[7:6] == 2'b01 && addr[3:2] == 2'b01);
  endfunction

  // Bus server. Every access goes through this one process, so that the
  // protocol and its checks are built once rather than at each call site.
  bit          bus_request = 1'b0;
  bit          bus_busy = 1'b0;
  int          bus_kind;
  bit          bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [2:0]  bus_size;
  bit          bus_expect_error;
  bit          bus_check;
  logic [31:0] bus_expected;
  logic [31:0] bus_mask;
  string       bus_what;
  int          bus_bit;
  bit          bus_value;
  int          bus_limit;
  logic [31:0] bus_rdata;
  bit          bus_error;
  bit          bus_aborted;
  realtime     bus_seen_at;
  bit          bus_found;

  initial begin
    forever begin
      wait (bus_request);
      if (bus_kind == 1) begin
        bus_poll(bus_bit, bus_value, bus_limit, bus_seen_at, bus_found);
      end else begin
        bus_transfer(bus_write, bus_addr, bus_wdata, bus_size, bus_rdata, bus_error, bus_aborted);
        if (bus_kind == 2 && !bus_aborted) serve_checks();
      end
      bus_request = 1'b0;
    end
  end

  // Check a response and track the write
  function automatic void serve_checks();
    if (bus_error != bus_expect_error)
      fail($sformatf("%s %04h = %08h: response %s, expected %s", bus_write ? "write" : "read", bus_addr,
                     bus_write ? bus_wdata : bus_rdata, bus_error ? "ERROR" : "OKAY", bus_expect_error ? "ERROR" : "OKAY"));
    if (bus_write && !bus_error) note_write(bus_addr, bus_wdata);
    if (bus_check && !bus_error && (bus_rdata & bus_mask) !== (bus_expected & bus_mask))
      fail($sformatf("%s: read %04h = %08h, expected %08h under mask %08h", bus_what, bus_addr, bus_rdata, bus_expected, bus_mask));
  endfunction

  task automatic bus_claim();
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    wait (!bus_request);
    bus_busy = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit aborted);
    bus_claim();
    bus_kind = 0;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = wdata;
    bus_size = size;
    bus_request = 1'b1;
    bus_release();
    rdata = bus_rdata;
    error = bus_error;
    aborted = bus_aborted;
  endtask

  task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit expect_error,
                            input bit check, input logic [31:0] expected, input logic [31:0] mask, input string what,
                            output logic [31:0] rdata);
    bus_claim();
    bus_kind = 2;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = wdata;
    bus_size = 3'b010;
    bus_expect_error = expect_error;
    bus_check = check;
    bus_expected = expected;
    bus_mask = mask;
    bus_what = what;
    bus_request = 1'b1;
    bus_release();
    rdata = bus_rdata;
  endtask

  task automatic poll_status(input int bit_index, input bit value, input int limit, output realtime seen_at, output bit found);
    bus_claim();
    bus_kind = 1;
    bus_bit = bit_index;
    bus_value = value;
    bus_limit = limit;
    bus_request = 1'b1;
    bus_release();
    seen_at = bus_seen_at;
    found = bus_found;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bus_access(1'b1, addr, data, expect_error, 1'b0, '0, '0, "", rdata);
  endtask

  task automatic write32(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bus_access(1'b1, addr, data, 1'b0, 1'b0, '0, '0, "", rdata);
  endtask

  task automatic read_expect(input logic [15:0] addr, output logic [31:0] data, input bit expect_error);
    bus_access(1'b0, addr, '0, expect_error, 1'b0, '0, '0, "", data);
  endtask

  task automatic read32(input logic [15:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, '0, 1'b0, 1'b0, '0, '0, "", data);
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    bus_access(1'b0, addr, '0, 1'b0, 1'b1, expected, mask, what, data);
  endtask

  // Port monitor of every AHB-Lite cycle, sampled where the master samples:
  // the two cycles of an ERROR response, and the arm fields of STATUS reads
  bit          monitor_pending = 1'b0;
  bit          monitor_write;
  logic [15:0] monitor_addr;
  realtime     monitor_taken_at;
  bit          monitor_error_first = 1'b0;
  bit          arm_requested [4];

  // Set while no channel can count down or replay, so that STATUS must not show BUSY
  bit          status_idle = 1'b0;

  // Lag of the arm fields of STATUS, which cross as one word. A change shows
  // three hclk cycles later at the soonest, and up to 11 cycles later when it
  // waits behind the word before it.
  localparam realtime ARM_FIELDS_MIN_LAG = 30.0;
  localparam realtime ARM_FIELDS_MAX_LAG = 110.0;

  // Arm fields expected around a strobe that moves the arm to another entry
  bit          arm_watch = 1'b0;
  int          arm_watch_old;
  int          arm_watch_new;
  realtime     arm_watch_start;
  bit          arm_watch_moved;
  int          arm_watch_arming_reads;
  realtime     arm_watch_first_change;
  realtime     arm_watch_worst = 0;

  always @(posedge tx_clk) begin
    if (trig_fire === 1'b1) arm_requested[trig_next] = 1'b1;
  end

  always begin
    @(negedge hclk);
    #4.0;
    monitor_cycle();
  end

  function automatic void monitor_cycle();
    if (hresetn !== 1'b1) begin
      monitor_pending = 1'b0;
      monitor_error_first = 1'b0;
      return;
    end

    // Hold the response to AHB-Lite's ERROR rule
    if ($isunknown({hreadyout, hresp})) fail($sformatf("HREADYOUT %b HRESP %b unknown", hreadyout, hresp));
    if (monitor_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
      fail($sformatf("ERROR response: first cycle followed by HRESP %b with HREADYOUT %b, expected both high", hresp, hreadyout));
    if (!monitor_error_first && hresp === 1'b1 && hreadyout === 1'b1)
      fail("ERROR response ended without its first cycle");
    monitor_error_first = (hresp === 1'b1 && hreadyout === 1'b0);

    // End the data phase in flight, then take the next address phase
    if (hreadyout !== 1'b1) return;
    if (monitor_pending && hresp === 1'b0) begin
      if (!monitor_write && monitor_addr == ADDR_STATUS) check_status(hrdata, monitor_taken_at);
      if (monitor_write && monitor_addr == ADDR_ARM) arm_requested[hwdata[1:0]] = 1'b1;
    end
    monitor_pending = hsel === 1'b1 && htrans[1] === 1'b1;
    monitor_write = hwrite;
    monitor_addr = haddr;
    monitor_taken_at = $realtime + 1.0;
  endfunction

  function automatic void check_status(logic [31:0] status, realtime taken_at);
    int index;
    bit armed;
    bit arming;
    realtime since;
    index = int'(status[9:8]);
    armed = status[ST_ARMED];
    arming = status[ST_ARMING];
    if (status_idle && status[ST_BUSY])
      fail($sformatf("STATUS %08h shows BUSY, but the partitions have left reset with nothing fired", status));
    if ((armed || arming) && !arm_requested[index])
      fail($sformatf("STATUS %08h shows ARMED_INDEX %0d, which no arm or strobe asked for", status, index));
    if (!arm_watch) return;

    // Expect the old entry before the arm starts and the new one after
    since = taken_at - arm_watch_start;
    if (index != arm_watch_old && index != arm_watch_new)
      fail($sformatf("STATUS %08h between arms of entries %0d and %0d shows ARMED_INDEX %0d",
                     status, arm_watch_old, arm_watch_new, index));
    if (arming && index != arm_watch_new)
      fail($sformatf("STATUS %08h: ARMING with ARMED_INDEX %0d, but entry %0d is being armed", status, index, arm_watch_new));
    if (armed && arm_watch_moved && index != arm_watch_new)
      fail($sformatf("STATUS %08h: ARMED with the old ARMED_INDEX %0d after the arm of entry %0d showed",
                     status, index, arm_watch_new));
    if (since < ARM_FIELDS_MIN_LAG && !(armed && !arming && index == arm_watch_old))
      fail($sformatf("STATUS %08h taken %0.1f ns after the arm of entry %0d started, too soon to show it, expected ARMED with ARMED_INDEX %0d",
                     status, since, arm_watch_new, arm_watch_old));
    if (since >= ARM_FIELDS_MAX_LAG && since < 30 * tx_period && !(arming && !armed && index == arm_watch_new))
      fail($sformatf("STATUS %08h taken %0.1f ns after the arm of entry %0d started, expected ARMING with its index",
                     status, since, arm_watch_new));
    if (since >= 40 * tx_period + ARM_FIELDS_MAX_LAG && !(armed && !arming && index == arm_watch_new))
      fail($sformatf("STATUS %08h taken %0.1f ns after the arm of entry %0d started, expected ARMED with its index",
                     status, since, arm_watch_new));
    if (arming) arm_watch_arming_reads++;
    if ((arming || index != arm_watch_old) && !arm_watch_moved) begin
      arm_watch_moved = 1'b1;
      arm_watch_first_change = since;
      if (since > arm_watch_worst) arm_watch_worst = since;
    end
  endfunction

  // Probe transfers, driven straight on the bus so that a run can time a
  // reset against them. The address phase is driven at the next drive
  // point, or at once with drive_now. With cut_depth of 0 or more, hresetn
  // falls that many hclk cycles into the data phase, is held for two
  // cycles and is released synchronously; the task returns at the release,
  // so that the next transfer can start in its first cycle.
  int probe_takes = 0;

  task automatic wait_probe_taken();
    int seen;
    seen = probe_takes;
    wait (probe_takes != seen);
  endtask

  task automatic hresetn_cut(input int cycles);
    hresetn = 1'b0;
    ahb_idle();
    for (int e = 0; e < 4; e++) stage_cfg[e] = '0;
    repeat (cycles) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  task automatic probe_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                input bit drive_now, input int cut_depth,
                                output logic [31:0] rdata, output bit error, output bit cut, output int waits);
    bit ended;
    rdata = 'x;
    error = 1'b0;
    cut = 1'b0;
    ended = 1'b0;
    waits = 0;
    bus_claim();
    if (!drive_now) ahb_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'b010;
    ahb_sample_point();
    if (hreadyout !== 1'b1) fail($sformatf("probe %04h: slave not ready for the address phase", addr));
    @(posedge hclk);
    probe_takes++;
    #0.5;
    ahb_idle();
    hwdata = wdata;

    // Follow the data phase, and cut it with hresetn if asked
    fork
      if (cut_depth >= 0) begin
        repeat (cut_depth) @(posedge hclk);
        if (cut_depth > 0) #0.5;
        if (ended) fail($sformatf("bench: probe %04h ended before its hresetn cut", addr));
        hresetn_cut(2);
      end
      begin
        forever begin
          ahb_sample_point();
          if (hresetn !== 1'b1) begin
            cut = 1'b1;
            break;
          end
          if (hreadyout === 1'b1) break;
          waits++;
          if (waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("probe %s %04h hangs in its data phase", write ? "write" : "read", addr));
            cut = 1'b1;
            break;
          end
        end
        ended = 1'b1;
      end
    join
    if (!cut) begin
      rdata = hrdata;
      error = hresp === 1'b1;
      if (write && !error) note_write(addr, wdata);
    end
    bus_busy = 1'b0;
  endtask

  // Back-to-back STATUS reads, one a cycle, for the monitor to check
  task automatic status_stream(input int count);
    bus_claim();
    ahb_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_STATUS;
    hwrite = 1'b0;
    hsize = 3'b010;
    repeat (count) ahb_drive_point();
    ahb_idle();
    ahb_sample_point();
    while (hreadyout !== 1'b1) ahb_sample_point();
    bus_busy = 1'b0;
  endtask

  // Track host writes in the memory images
  function automatic void note_write(logic [15:0] addr, logic [31:0] data);
    int channel;
    int half;
    int lane;
    int word;
    if (addr >= 16'h8000) begin
      channel = int'(addr - 16'h8000) / 512;
      half = (int'(addr - 16'h8000) % 512) / 4;
      for (int i = 0; i < 16; i++) seq_sym[channel][16 * half + i] = data[2 * i +: 2];
    end else if (addr >= 16'h1000 && addr < 16'h2000) begin
      lane = int'(addr - 16'h1000) / 2048;
      word = (int'(addr - 16'h1000) % 2048) / 8;
      if (addr[2]) prof_mem[lane][word][63:32] = data;
      else prof_mem[lane][word][31:0] = data;
    end else if (addr >= ADDR_EVENT_CFG && addr < ADDR_EVENT_CFG + 16'h40 && addr[3:0] == 4'h0) begin
      stage_cfg[(addr - ADDR_EVENT_CFG) / 16] = data;
    end
  endfunction

  // Write a whole entry; the second word carries it to tx_clk
  task automatic write_entry(input int entry, input int profile, input int start, input int length,
                             input int a, input int b);
    logic [31:0] cfg;
    logic [31:0] steer;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    cfg = {4'd0, 12'(length), 2'd0, 6'(start), 3'd0, 5'(profile)};
    steer = {16'(b), 16'(a)};
    write32(ADDR_EVENT_CFG + 16'(16 * entry), cfg);
    entry_pending[entry] = 1'b1;
    pending_cfg[entry] = stage_cfg[entry];
    pending_steer[entry] = steer;
    ahb_transfer(1'b1, ADDR_EVENT_STEER + 16'(16 * entry), steer, 3'b010, rdata, error, aborted);
    if (!aborted && !error) begin
      table_cfg[entry] = pending_cfg[entry];
      table_steer[entry] = steer;
    end else if (!aborted) begin
      fail($sformatf("EVENT_STEER %0d write refused", entry));
    end
    entry_pending[entry] = 1'b0;
  endtask

  task automatic write_profile(input int profile, input int refs [CHANNELS]);
    int channel;
    for (int lane = 0; lane < 2; lane++)
      for (int j = 0; j < 8; j++)
        for (int half = 0; half < 2; half++) begin
          channel = 32 * lane + 4 * j + 2 * half;
          write32(16'h1000 + 16'(2048 * lane + 8 * (8 * profile + j) + 4 * half),
                  {16'(refs[channel + 1]), 16'(refs[channel])});
        end
  endtask

  task automatic write_profile_constant(input int profile, input int value);
    int refs [CHANNELS];
    for (int c = 0; c < channel_count; c++) refs[c] = value;
    write_profile(profile, refs);
  endtask

  // Load the words of one start and length on every channel
  task automatic load_sequence(input int start, input int length, input int style, input int seed);
    logic [31:0] data;
    int halves;
    int half;
    halves = (length + 15) / 16;
    if (halves > 128) halves = 128;
    for (int c = 0; c < channel_count; c++)
      for (int h = 0; h < halves; h++) begin
        half = (2 * start + h) % 128;
        for (int i = 0; i < 16; i++) data[2 * i +: 2] = pattern_symbol(c, 16 * half + i, style, seed);
        write32(16'h8000 + 16'(512 * c + 4 * half), data);
      end
    $display("%s: loaded %0d words of sequence on every channel from word %0d", test_name, halves, start);
  endtask

  // Status polling with back-to-back reads, one a cycle
  task automatic bus_poll(input int bit_index, input bit value, input int limit, output realtime seen_at, output bit found);
    logic [31:0] data;
    found = 1'b0;
    seen_at = 0;
    ahb_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_STATUS;
    hwrite = 1'b0;
    hsize = 3'b010;
    ahb_sample_point();
    while (hreadyout !== 1'b1) ahb_sample_point();
    for (int i = 0; i < limit && !found; i++) begin
      ahb_drive_point();
      ahb_sample_point();
      if (hreadyout !== 1'b1) fail("wait state in a STATUS read");
      if (hreadyout === 1'b1) begin
        data = hrdata;
        if (hresp === 1'b1) fail("STATUS read returned ERROR");
        if (data[bit_index] === value) begin
          found = 1'b1;
          seen_at = $realtime + 1.0;
        end
      end
    end
    ahb_drive_point();
    ahb_idle();
    ahb_sample_point();
    while (hreadyout !== 1'b1) ahb_sample_point();
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    realtime seen_at;
    bit found;
    poll_status(bit_index, value, limit, seen_at, found);
    if (!found) fail($sformatf("STATUS bit %0d never read %0d (%s)", bit_index, value, what));
  endtask

  // Arming time as seen at the ports. The first STATUS read that shows ARMED
  // ends at edge H, and ARMED shows at least three hclk cycles after it
  // changes, so the arm ended at a tx_clk edge before H - 30 ns. The latest
  // such edge, counted from E0, is the figure, an upper bound on the true one.
  task automatic measure_arm(output realtime seen_at, output bit found);
    realtime unused;
    bit cleared;
    poll_status(ST_ARMED, 1'b0, 400, unused, cleared);
    if (!cleared) fail("STATUS.ARMED never cleared after an accepted strobe");
    poll_status(ST_ARMED, 1'b1, 400, seen_at, found);
    if (!found) fail("STATUS.ARMED never set after a strobe started an arm");
  endtask

  function automatic void record_arm(int e0, realtime seen_at);
    real span;
    int cycles;
    span = (seen_at - ARM_FIELDS_MIN_LAG - edge_time(e0)) / tx_period;
    cycles = int'($ceil(span)) - 1;
    arm_count++;
    if (cycles > arm_worst) arm_worst = cycles;
    $display("%s: arm from the strobe at E0=%0d ended by edge E%0d", test_name, e0, cycles);
  endfunction

  // Wait until a strobe must be accepted: replays over and heads surely fetched
  task automatic wait_strobe_ready();
    int target;
    target = replay_end() + 16;
    if (arm_ready_edge + HEAD_MARGIN > target) target = arm_ready_edge + HEAD_MARGIN;
    if (!arm_valid_model) fail("bench: waiting to fire with nothing armed");
    while (tx_edge < target) @(negedge tx_clk);
  endtask

  // A strobe that the specification requires to be accepted
  task automatic fire_expect(input logic [1:0] next_index, input bit measure);
    int e0;
    realtime seen_at;
    bit found;
    if (!arm_valid_model) fail("bench: fire with nothing armed");
    @(negedge tx_clk);
    trig_fire = 1'b1;
    trig_next = next_index;
    e0 = tx_edge + 1;
    start_replay(e0);
    latency_e0 = e0;
    for (int c = 0; c < channel_count; c++)
      latency_pending[c] = !arm_alive[1] && arm_delay[0][c] == 0 && arm_length[0] > 0 &&
                           seq_sym[c][32 * arm_start[0] % 2048] != 2'b00 && seq_sym[c][32 * arm_start[0] % 2048] != 2'b11;
    snapshot_entry(int'(next_index), e0 + 38);
    @(negedge tx_clk);
    trig_fire = 1'b0;
    if (measure) begin
      measure_arm(seen_at, found);
      if (found) record_arm(e0, seen_at);
    end
  endtask

  // A strobe that the specification requires to be refused
  task automatic strobe_refused(input logic [1:0] next_index);
    @(negedge tx_clk);
    trig_fire = 1'b1;
    trig_next = next_index;
    @(negedge tx_clk);
    trig_fire = 1'b0;
  endtask

  // Strobe in every cycle until one is accepted. The accepted strobe is the
  // one whose event shows its earliest channel six cycles later, so these
  // runs check order and content while fire_expect checks the latency.
  task automatic strobe_burst(input logic [1:0] next_index, input int min_e0, input int limit, input bit measure);
    int marker;
    int count;
    realtime seen_at;
    bit found;
    if (!arm_valid_model || arm_alive[1]) fail("bench: burst needs a single armed event");
    marker = 0;
    for (int c = 1; c < channel_count; c++) if (arm_delay[0][c] < arm_delay[0][marker]) marker = c;
    if (seq_sym[marker][32 * arm_start[0] % 2048] inside {2'b00, 2'b11}) fail("bench: marker channel starts idle");
    burst_marker = marker;
    burst_next = next_index;
    burst_min_e0 = min_e0;
    burst_found = 1'b0;
    @(negedge tx_clk);
    burst_first = tx_edge + 1;
    burst_active = 1'b1;
    fork
      begin
        count = 0;
        while (!burst_found && count < limit) begin
          trig_fire = 1'b1;
          trig_next = next_index;
          @(negedge tx_clk);
          count++;
        end
        trig_fire = 1'b0;
        while (!burst_found && count < limit + 12) begin
          @(negedge tx_clk);
          count++;
        end
      end
      begin
        if (measure) measure_arm(seen_at, found);
      end
    join
    burst_active = 1'b0;
    if (!burst_found) fail($sformatf("no strobe accepted in %0d cycles of strobes", limit));
    else if (measure && found) record_arm(burst_e0, seen_at);
  endtask

  // Burst that starts as soon as the running replay allows
  task automatic fire_back_to_back(input logic [1:0] next_index);
    int start_edge;
    start_edge = replay_end() - 5;
    while (tx_edge < start_edge - 1) @(negedge tx_clk);
    strobe_burst(next_index, 0, 200, 1'b1);
  endtask

  // Wait for the end of an arm that has already started. Until the longest
  // lag has passed, STATUS can still show ARMED from the event before it.
  task automatic wait_arm_end(input string what);
    #(ARM_FIELDS_MAX_LAG);
    wait_status(ST_ARMED, 1'b1, 400, what);
    arm_ready_edge = tx_edge;
  endtask

  // Host arm, optionally waiting for it to finish
  task automatic host_arm(input int entry, input bit wait_armed);
    write32(ADDR_ARM, 32'(entry));
    snapshot_entry(entry, tx_edge + 40);
    if (wait_armed) wait_arm_end("host arm");
  endtask

  // Sticky events
  task automatic events_read(output logic [31:0] value);
    repeat (4) @(posedge hclk);
    read32(ADDR_EVENTS, value);
  endtask

  task automatic events_expect(input int bit_index, input bit value, input string what);
    logic [31:0] events;
    events_read(events);
    if (events[bit_index] !== value) fail($sformatf("%s: EVENTS bit %0d is %b, expected %b (EVENTS %08h)",
                                                    what, bit_index, events[bit_index], value, events));
  endtask

  task automatic events_clear();
    write32(ADDR_EVENTS, 32'h0000_01ff);
    repeat (6) @(posedge hclk);
  endtask

  // Power handshake
  task automatic power_up();
    int count;
    int start_edge;
    #0.37;
    pm_tx_req = 1'b1;
    start_edge = tx_edge;
    count = 0;
    while (pm_tx_ack !== 1'b1 && count < 400) begin
      @(negedge tx_clk);
      count++;
    end
    if (pm_tx_ack !== 1'b1) fail("pm_tx_ack never rose after pm_tx_req");
    else if (tx_edge - start_edge < 26)
      fail($sformatf("pm_tx_ack rose %0d cycles after pm_tx_req, before the 16 + 8 cycles of the power-up", tx_edge - start_edge));
    $display("%s: power-up acknowledged %0d cycles after the request", test_name, tx_edge - start_edge);
    repeat (6) @(posedge hclk);
  endtask

  task automatic power_down();
    int count;
    #0.41;
    pm_tx_req = 1'b0;
    cut_replays();
    drop_armed();
    count = 0;
    while (pm_tx_ack !== 1'b0 && count < 400) begin
      @(negedge tx_clk);
      count++;
    end
    if (pm_tx_ack !== 1'b0) fail("pm_tx_ack never fell after pm_tx_req fell");
    $display("%s: power-down acknowledged after %0d cycles", test_name, count);
  endtask

  // Start of every run
  task automatic bring_up(input bit power);
    hresetn = 1'b0;
    tx_rst_n = 1'b0;
    pm_tx_req = 1'b0;
    trig_fire = 1'b0;
    tx_reset_edge = tx_edge;
    repeat (8) @(negedge tx_clk);

    // Judge the outputs only once reset has acted
    check_enable = 1'b1;
    if (pm_tx_ack !== 1'b0) fail("pm_tx_ack not low in reset");
    ahb_drive_point();
    hresetn = 1'b1;
    #13.1;
    tx_rst_n = 1'b1;
    tx_reset_edge = NEVER;
    repeat (8) @(negedge tx_clk);
    for (int e = 0; e < 4; e++) begin
      stage_cfg[e] = '0;
      table_cfg[e] = '0;
      table_steer[e] = '0;
      entry_pending[e] = 1'b0;
    end
    read_check(ADDR_ID, 32'h5458_4246, 32'hffff_ffff, "ID");
    if (power) power_up();
  endtask

  task automatic tx_reset_assert();
    tx_rst_n = 1'b0;
    tx_reset_edge = tx_edge;
    cut_replays();
    drop_armed();
    for (int e = 0; e < 4; e++) begin
      table_cfg[e] = '0;
      table_steer[e] = '0;
    end
  endtask

  task automatic tx_reset_release();
    tx_rst_n = 1'b1;
    tx_reset_edge = NEVER;
  endtask

  task automatic wait_replays_done();
    int target;
    target = replay_end() + 12;
    while (tx_edge < target) @(negedge tx_clk);
  endtask

  // Figures
  task automatic print_figures(input bit all_figures);
    real rate;
    if (rate_cycles > 0) begin
      rate = $floor(1.0e6 * real'(rate_symbols) / real'(rate_cycles)) / 1.0e6;
      if (rate_symbols == 4 * rate_cycles) $display("FIGURE symbol_rate 4");
      else $display("FIGURE symbol_rate %0.6f", rate);
      $display("FIGURE gap_cycles %0d", gap_cycles);
    end else if (all_figures) begin
      fail("no replay was measured");
    end
    if (arm_count > 0) $display("FIGURE arm_cycles %0d", arm_worst);
    else if (all_figures) fail("no arm was measured");
    if (latency_worst >= 0) begin
      $display("FIGURE fire_latency_cycles %0d", latency_worst);
      $display("FIGURE fire_latency_spread %0d", latency_worst - latency_best);
    end else if (all_figures) begin
      fail("no fire latency was measured");
    end
  endtask

  // Peak workload
  task automatic test_workload();
    int refs [CHANNELS];
    logic [31:0] events;
    bring_up(1'b1);
    load_sequence(0, 2048, 0, 11);

    write_profile_constant(0, 0);
    for (int c = 0; c < channel_count; c++) refs[c] = (c * 389 + 211) % 1601;
    write_profile(1, refs);
    write_profile_constant(2, 400);
    write_entry(0, 0, 0, 2048, 0, 0);
    write_entry(1, 1, 17, 2048, 2000, 0);
    write_entry(2, 2, 40, 2048, 0, -3000);
    write_entry(3, 0, 63, 2560, 0, 0);
    events_clear();

    host_arm(0, 1'b1);
    wait_strobe_ready();

    // The replay window is sign-off's power window
    $display("FIGURE replay_start_ns %0d", $time);
    fire_expect(2'd1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      fire_back_to_back(2'((i + 2) % 4));
      $display("%s: event %0d of 5 fired at E0=%0d", test_name, i + 2, burst_e0);
    end
    wait_replays_done();
    $display("FIGURE replay_end_ns %0d", $time);
    events_read(events);
    if (events[EV_UNDERRUN]) fail("UNDERRUN set during the workload");
    if (!events[EV_FIRED]) fail("FIRED not set during the workload");
    print_figures(1'b1);
  endtask

  // Steering cases written by the model
  task automatic test_delays();
    logic [15:0] case_profiles [CASES * CHANNELS];
    logic [15:0] case_coefficients [2 * CASES];
    logic [15:0] case_delays [CASES * CHANNELS];
    logic [31:0] stream_memory [128];
    logic [15:0] stream_cases [6 * 27];
    int refs [CHANNELS];
    int a;
    int b;
    int value;
    logic [7:0] field;

    $readmemh("tests/cases/steer_profiles.hex", case_profiles);
    $readmemh("tests/cases/steer_coefficients.hex", case_coefficients);
    $readmemh("tests/cases/steer_delays.hex", case_delays);
    $readmemh("tests/cases/stream_memory.hex", stream_memory);
    $readmemh("tests/cases/stream_expected.hex", stream_cases);

    // Cross-check the bench arithmetic against the model's vectors
    for (int i = 0; i < CASES; i++) begin
      a = signed16(case_coefficients[2 * i]);
      b = signed16(case_coefficients[2 * i + 1]);
      for (int c = 0; c < channel_count; c++) begin
        value = steer_delay(int'(case_profiles[CHANNELS * i + c]), a, b, c);
        if ($isunknown(case_delays[CHANNELS * i + c]) || value != int'(case_delays[CHANNELS * i + c]))
          fail($sformatf("case %0d channel %0d: bench delay %0d, model %0d", i, c, value, case_delays[CHANNELS * i + c]));
      end
    end
    for (int w = 0; w < 128; w++)
      for (int i = 0; i < 16; i++) seq_sym[0][16 * w + i] = stream_memory[w][2 * i +: 2];
    for (int s = 0; s < 6; s++)
      for (int t = 0; t < 24; t++) begin
        field = stream_field(0, int'(stream_cases[27 * s + 1]), int'(stream_cases[27 * s + 2]),
                             int'(stream_cases[27 * s]), t);
        if (field !== stream_cases[27 * s + 3 + t][7:0])
          fail($sformatf("stream case %0d cycle %0d: bench %02h, model %02h", s, t, field, stream_cases[27 * s + 3 + t][7:0]));
      end
    $display("%s: bench arithmetic agrees with the model's vectors", test_name);

    bring_up(1'b1);
    for (int i = 0; i < CASES; i++) begin
      for (int c = 0; c < channel_count; c++) refs[c] = int'(case_profiles[CHANNELS * i + c]);
      write_profile(i, refs);
      load_sequence(2 * i + 1, 40, 1, 30 + i);
    end

    // Fire every case, each strobe arming the next
    for (int i = 0; i < 2; i++)
      write_entry(i, i, 2 * i + 1, 40, signed16(case_coefficients[2 * i]), signed16(case_coefficients[2 * i + 1]));
    host_arm(0, 1'b1);
    for (int i = 0; i < CASES; i++) begin
      wait_strobe_ready();
      $display("%s: firing case %0d", test_name, i);
      fire_expect(2'((i + 1) % 4), 1'b1);
      if (i + 2 < CASES)
        write_entry((i + 2) % 4, i + 2, 2 * (i + 2) + 1, 40,
                    signed16(case_coefficients[2 * (i + 2)]), signed16(case_coefficients[2 * (i + 2) + 1]));
    end
    wait_replays_done();
    events_expect(EV_UNDERRUN, 1'b0, "delay cases");
    print_figures(1'b0);
  endtask

  // STATUS read in every hclk cycle while a strobe moves the arm from one
  // entry to the other, with the strobe at each phase of hclk in turn
  task automatic status_arm_changes();
    int old_entry;
    int new_entry;
    $display("%s: STATUS read in every cycle while strobes move the arm", test_name);
    write_entry(1, 0, 8, 64, 0, 0);
    write_entry(2, 0, 20, 48, 0, 0);
    host_arm(1, 1'b1);
    arm_watch_worst = 0;
    for (int k = 0; k < 15; k++) begin
      old_entry = (k % 2 == 0) ? 1 : 2;
      new_entry = 3 - old_entry;
      wait_strobe_ready();
      arm_watch_old = old_entry;
      arm_watch_new = new_entry;
      arm_watch_start = 1.0e12;
      arm_watch_moved = 1'b0;
      arm_watch_arming_reads = 0;
      arm_watch = 1'b1;
      fork
        status_stream(80);
        begin
          repeat (6 + k % 5) @(posedge hclk);
          fire_expect(2'(new_entry), 1'b0);

          // The strobe was registered half a cycle ago and arming starts at E1
          arm_watch_start = $realtime + 0.5 * tx_period;
        end
      join
      arm_watch = 1'b0;
      if (!arm_watch_moved || arm_watch_arming_reads == 0)
        fail($sformatf("arm of entry %0d never showed ARMING in STATUS", new_entry));
      else
        $display("%s: entry %0d to %0d, ARMING in %0d reads, first change read %0.1f ns after the arm started",
                 test_name, old_entry, new_entry, arm_watch_arming_reads, arm_watch_first_change);
    end
    $display("%s: arm fields showed at most %0.1f ns after the arm started", test_name, arm_watch_worst);
    wait_replays_done();
  endtask

  // Strobe errors, rewrites and replacement arms
  task automatic test_strobe();
    logic [31:0] status;
    int arm_write_edge;
    int e0;
    bring_up(1'b1);
    write_profile_constant(0, 0);
    write_profile_constant(1, 1200);
    write_profile_constant(2, 9);
    load_sequence(0, 64, 1, 5);
    load_sequence(8, 64, 1, 6);
    load_sequence(20, 48, 1, 7);
    write_entry(0, 0, 0, 64, 0, 0);
    write_entry(1, 1, 8, 64, 300, 0);
    write_entry(2, 2, 20, 48, -500, 200);
    write_entry(3, 0, 8, 0, 0, 0);
    events_clear();

    // Nothing armed
    $display("%s: strobe with nothing armed", test_name);
    strobe_refused(2'd1);
    repeat (40) @(negedge tx_clk);
    events_expect(EV_STROBE_ERR, 1'b1, "strobe with nothing armed");
    events_expect(EV_FIRED, 1'b0, "strobe with nothing armed");
    read32(ADDR_STATUS, status);
    if (status[ST_ARMED] || status[ST_ARMING]) fail($sformatf("refused strobe armed its index (STATUS %08h)", status));
    events_clear();

    // Strobe while a host arm is in progress
    $display("%s: strobes during a host arm", test_name);
    host_arm(0, 1'b0);
    repeat (12) strobe_refused(2'd1);
    wait_status(ST_ARMED, 1'b1, 400, "host arm");
    arm_ready_edge = tx_edge;
    events_expect(EV_STROBE_ERR, 1'b1, "strobe during arming");
    events_clear();

    // Arm request while arming
    $display("%s: arm request while arming", test_name);
    write32(ADDR_ARM, 32'd0);
    write32(ADDR_ARM, 32'd2);
    snapshot_entry(0, tx_edge + 40);
    wait_arm_end("first of two arms");
    read32(ADDR_STATUS, status);
    if (status[9:8] != 2'd0) fail($sformatf("ARMED_INDEX %0d after a refused arm request, expected 0", status[9:8]));
    events_expect(EV_ARM_ERR, 1'b1, "arm request while arming");
    events_clear();

    // Accepted strobe, a second one next cycle, strobes while busy
    $display("%s: double strobe and strobes while busy", test_name);
    wait_strobe_ready();
    @(negedge tx_clk);
    trig_fire = 1'b1;
    trig_next = 2'd1;
    start_replay(tx_edge + 1);
    snapshot_entry(1, tx_edge + 39);
    $display("%s: strobes at E%0d (next 1) and E%0d (next 2)", test_name, tx_edge + 1, tx_edge + 2);
    @(negedge tx_clk);
    trig_next = 2'd2;
    @(negedge tx_clk);
    trig_fire = 1'b0;

    // Strobe while the strobe's own arm runs. Entry 0 replays for only 16
    // cycles, so strobes after E38 may be accepted and are left out.
    repeat (16) strobe_refused(2'd2);
    wait_status(ST_ARMED, 1'b1, 400, "arm by strobe");
    read32(ADDR_STATUS, status);
    if (status[9:8] != 2'd1) fail($sformatf("ARMED_INDEX %0d, expected 1 (second strobe not ignored)", status[9:8]));
    wait_strobe_ready();
    fire_expect(2'd3, 1'b1);
    repeat (100) @(negedge tx_clk);
    strobe_refused(2'd0);
    events_expect(EV_STROBE_ERR, 1'b1, "strobe while busy");
    events_clear();

    // Length 0 plays nothing
    $display("%s: event of length 0, then strobes at E40 and E41", test_name);
    wait_strobe_ready();
    fire_expect(2'd3, 1'b0);
    e0 = latency_e0;

    // After zero-length events a strobe at E40 is refused and one at E41 is
    // taken. Each names its own entry, so ARMED_INDEX shows which was taken.
    while (tx_edge < e0 + 39) @(negedge tx_clk);
    trig_fire = 1'b1;
    trig_next = 2'd2;
    @(negedge tx_clk);
    trig_next = 2'd0;
    start_replay(tx_edge + 1);
    snapshot_entry(0, tx_edge + 39);
    @(negedge tx_clk);
    trig_fire = 1'b0;
    wait_arm_end("arm by the strobe at E41");
    read32(ADDR_STATUS, status);
    if (status[9:8] != 2'd0)
      fail($sformatf("after zero-length events STATUS %08h shows ARMED_INDEX %0d, expected 0: the strobe at E40 (next 2) must be refused and the one at E41 (next 0) taken",
                     status, status[9:8]));
    wait_strobe_ready();
    fire_expect(2'd1, 1'b1);
    wait_replays_done();

    // Rewrite the armed event's words, arm again, play only the new symbols
    $display("%s: rewrite the sequence of an armed event", test_name);
    wait_strobe_ready();
    repeat (HEAD_MARGIN) @(negedge tx_clk);
    load_sequence(8, 64, 1, 99);
    host_arm(1, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd2, 1'b1);
    wait_replays_done();

    // Replacement arm, then a strobe in each cycle from its start
    $display("%s: strobes right after a replacement arm", test_name);
    wait_strobe_ready();
    write_entry(0, 2, 20, 48, 700, -300);
    write32(ADDR_ARM, 32'd0);
    arm_write_edge = tx_edge;
    snapshot_entry(0, tx_edge + 40);
    strobe_burst(2'd1, arm_write_edge + 30, 400, 1'b0);
    wait_replays_done();

    // Profile write while an arm reads profiles waits for the arm
    $display("%s: profile write during an arm", test_name);
    write_entry(3, 1, 8, 64, 0, 0);
    wait_strobe_ready();
    fire_expect(2'd3, 1'b0);
    write_profile_constant(1, 5);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b0);
    wait_replays_done();
    status_arm_changes();
    events_expect(EV_UNDERRUN, 1'b0, "strobe run");
    print_figures(1'b0);
  endtask

  // Power sequence and isolation
  task automatic test_power();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int count;
    int e0;
    int refs [CHANNELS];
    bring_up(1'b0);

    // VDD_TX off from the start
    $display("%s: accesses with VDD_TX off", test_name);
    repeat (60) @(negedge tx_clk);
    read_check(ADDR_STATUS, 32'h0, 32'h1, "TX_READY with VDD_TX off");
    write_expect(16'h8000, 32'h5555_5555, 1'b1);
    read_expect(16'h8004, data, 1'b1);
    write32(16'h1000, 32'h0000_0000);
    write32(ADDR_ARM, 32'd0);
    events_expect(EV_ARM_ERR, 1'b1, "arm with VDD_TX off");
    write32(ADDR_BIST_CTRL, 32'd1);
    events_expect(EV_BIST_ERR, 1'b1, "BIST start with VDD_TX off");
    events_clear();

    // Power up and play
    power_up();
    read_check(ADDR_STATUS, 32'h1, 32'h1, "TX_READY after power-up");
    events_expect(EV_POWER, 1'b1, "power-up");
    write_profile_constant(0, 0);
    write_profile_constant(1, 2000);
    load_sequence(0, 256, 1, 3);
    write_entry(0, 0, 0, 256, 0, 0);
    write_entry(1, 1, 0, 256, 900, 0);
    host_arm(1, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);

    // Power down in mid-replay
    $display("%s: power-down during a replay", test_name);
    repeat (540) @(negedge tx_clk);
    power_down();
    repeat (50) @(negedge tx_clk);
    power_up();
    read32(ADDR_STATUS, data);
    if (data[ST_ARMED]) fail("ARMED survived a power cycle");
    events_clear();
    strobe_refused(2'd0);
    repeat (40) @(negedge tx_clk);
    events_expect(EV_STROBE_ERR, 1'b1, "strobe after a power cycle");
    events_clear();

    // Power down with an event armed and a strobe in each cycle of the sequence
    $display("%s: strobes during power-down", test_name);
    host_arm(0, 1'b1);
    wait_strobe_ready();
    @(negedge tx_clk);
    #0.41;
    pm_tx_req = 1'b0;
    cut_replays();
    drop_armed();
    repeat (2) @(negedge tx_clk);
    while (pm_tx_ack === 1'b1) begin
      trig_fire = 1'b1;
      trig_next = 2'd0;
      @(negedge tx_clk);
    end
    repeat (4) @(negedge tx_clk);
    trig_fire = 1'b0;
    events_expect(EV_FIRED, 1'b0, "strobes during power-down");
    events_expect(EV_STROBE_ERR, 1'b1, "strobes during power-down");
    events_clear();

    // Power down during a sequence memory access, in each cycle of it
    $display("%s: power-down during memory accesses", test_name);
    power_up();
    write32(16'h8000 + 16'(512 * 37), 32'h1234_5678);
    waits = last_waits;
    for (int k = 0; k <= waits + 2; k++) begin
      fork
        ahb_transfer(1'b1, 16'h8000 + 16'(512 * (k % 64) + 4), 32'h0f0f_0f0f, 3'b010, data, error, aborted);
        begin
          repeat (k + 1) @(posedge hclk);
          #2.3;
          pm_tx_req = 1'b0;
        end
      join
      if (aborted) fail("sequence access hung at power-down");
      power_down();
      write_expect(16'h8000 + 16'(512 * 3), 32'h0, 1'b1);
      power_up();
    end
    write32(16'h8000 + 16'(512 * 5 + 8), 32'h2222_2222);
    read_check(16'h8000 + 16'(512 * 5 + 8), 32'h2222_2222, 32'hffff_ffff, "sequence read after power cycles");

    // Request withdrawn before the acknowledge
    $display("%s: requests that change before the acknowledge", test_name);
    power_down();
    pm_tx_req = 1'b1;
    repeat (8) @(negedge tx_clk);
    pm_tx_req = 1'b0;
    repeat (200) begin
      @(negedge tx_clk);
      if (pm_tx_ack !== 1'b0) fail("pm_tx_ack rose for a withdrawn request");
    end
    power_up();
    pm_tx_req = 1'b0;
    cut_replays();
    drop_armed();
    @(negedge tx_clk);
    pm_tx_req = 1'b1;
    begin
      int count;
      bit fell;
      fell = 1'b0;
      count = 0;
      while (count < 400 && !(fell && pm_tx_ack === 1'b1)) begin
        @(negedge tx_clk);
        if (pm_tx_ack === 1'b0) fell = 1'b1;
        count++;
      end
      if (!fell) fail("power-down did not complete for a request raised again before the acknowledge");
      else if (pm_tx_ack !== 1'b1) fail("no power-up after the completed power-down");
    end
    repeat (6) @(posedge hclk);

    // Play again after all that
    load_sequence(0, 256, 1, 8);
    write_profile_constant(0, 0);
    host_arm(1, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    wait_replays_done();

    // Test mode with VDD_TX up: no isolation, no partition reset from the sequencer
    @(negedge tx_clk);
    test_mode = 1'b1;
    $display("%s: test_mode high with VDD_TX up", test_name);
    write_profile_constant(0, 0);
    for (int c = 0; c < channel_count; c++) refs[c] = 200 + 7 * c;
    write_profile(1, refs);
    write_entry(0, 0, 0, 64, 0, 0);
    write_entry(1, 1, 0, 256, 0, 0);
    host_arm(0, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd1, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b0);

    // The partitions play on through a power-down
    repeat (60) @(negedge tx_clk);
    $display("%s: power-down during a replay in test mode", test_name);
    #0.41;
    pm_tx_req = 1'b0;
    drop_armed();
    count = 0;
    while (pm_tx_ack !== 1'b0 && count < 400) begin
      @(negedge tx_clk);
      count++;
    end
    if (pm_tx_ack !== 1'b0) fail("pm_tx_ack never fell in test mode");
    if (tx_edge >= replay_end()) fail("bench: the replay ended before the power-down");
    wait_replays_done();
    read_check(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a power-down in test mode");

    // Up again, arm and play, still in test mode
    power_up();
    read32(ADDR_STATUS, data);
    if (data[ST_ARMED]) fail("ARMED survived a power-down in test mode");
    host_arm(0, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd1, 1'b0);
    wait_replays_done();

    // Leave test mode during a replay after a power-down, so that the
    // sequencer resets the partitions with their clocks stopped, then enter
    // it again. The partitions must leave that reset idle.
    $display("%s: test_mode low and high again during a replay with the request low", test_name);
    wait_strobe_ready();
    fire_expect(2'd1, 1'b0);
    e0 = latency_e0;
    while (tx_edge < e0 + 40) @(negedge tx_clk);
    #0.41;
    pm_tx_req = 1'b0;
    drop_armed();
    count = 0;
    while (pm_tx_ack !== 1'b0 && count < 400) begin
      @(negedge tx_clk);
      count++;
    end
    if (pm_tx_ack !== 1'b0) fail("pm_tx_ack never fell in test mode");
    while (tx_edge < e0 + 120) @(negedge tx_clk);
    #0.41;
    test_mode = 1'b0;
    end_replays();
    repeat (20) @(negedge tx_clk);
    status_idle = 1'b1;
    fork
      status_stream(24);
      begin
        repeat (3) @(posedge hclk);
        @(negedge tx_clk);
        test_mode = 1'b1;
      end
    join
    status_idle = 1'b0;
    repeat (20) @(negedge tx_clk);
    power_up();
    host_arm(1, 1'b1);

    // Back to functional mode
    @(negedge tx_clk);
    test_mode = 1'b0;
    $display("%s: test_mode low", test_name);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b0);
    wait_replays_done();
    print_figures(1'b0);
  endtask

  // Memory BIST
  task automatic wait_bist_done(input string what);
    logic [31:0] events;
    int count;
    count = 0;
    events = '0;
    while (!events[EV_BIST_DONE] && count < 800) begin
      repeat (50) @(posedge hclk);
      read32(ADDR_EVENTS, events);
      count++;
    end
    if (!events[EV_BIST_DONE]) fail($sformatf("%s: BIST_DONE never set", what));
  endtask

  // One BIST run with a stuck read data bit in every third memory, counted
  // like BIST_RESULT. The start moves by a cycle from run to run, so that
  // the engines begin at either parity of the clock.
  task automatic bist_with_faults(input int group);
    logic [31:0] expected;
    expected = '0;
    for (int m = 0; m < txbf_tb_state::MEMORIES; m++) begin
      txbf_tb_state::fault_value[m] = (m % 3 == group) ? m % 2 : -1;
      if (m % 3 == group) expected[m] = 1'b1;
    end
    $display("%s: BIST with faulty memories, BIST_RESULT %05h expected", test_name, expected);
    repeat (group) @(negedge tx_clk);
    write32(ADDR_BIST_CTRL, 32'd1);
    wait_bist_done("BIST with faulty memories");
    read_check(ADDR_BIST_RESULT, expected, 32'h3_ffff, "BIST result with faulty memories");
    events_expect(EV_BIST_ERR, 1'b0, "BIST with faulty memories");
    events_clear();
    for (int m = 0; m < txbf_tb_state::MEMORIES; m++) txbf_tb_state::fault_value[m] = -1;
  endtask

  task automatic test_bist();
    logic [31:0] data;
    bring_up(1'b1);
    write_profile_constant(0, 0);
    load_sequence(0, 64, 1, 21);
    write_entry(0, 0, 0, 64, 0, 0);
    events_clear();

    // Refused while armed
    $display("%s: BIST start while armed", test_name);
    host_arm(0, 1'b1);
    write32(ADDR_BIST_CTRL, 32'd1);
    events_expect(EV_BIST_ERR, 1'b1, "BIST start while armed");
    read_check(ADDR_STATUS, 32'h0, 32'h1 << ST_BIST_BUSY, "BIST_BUSY after a refused start");
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    wait_replays_done();

    // Power cycle to drop the armed event, then run BIST
    power_down();
    power_up();
    events_clear();
    $display("%s: BIST run", test_name);
    write32(ADDR_BIST_CTRL, 32'd1);
    repeat (6) @(posedge hclk);
    read_check(ADDR_STATUS, 32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, "BIST_BUSY while BIST runs");

    // Requests that BIST refuses
    write32(ADDR_ARM, 32'd0);
    events_expect(EV_ARM_ERR, 1'b1, "arm during BIST");
    strobe_refused(2'd0);
    write_expect(16'h1000, 32'h1, 1'b1);
    write_expect(16'h8000, 32'h1, 1'b1);
    read_expect(16'h8000 + 16'(512 * 63), data, 1'b1);
    wait_bist_done("first BIST");
    read_check(ADDR_BIST_RESULT, 32'h0, 32'h3_ffff, "BIST result");
    events_expect(EV_FIRED, 1'b0, "strobe during BIST");
    events_clear();

    // Faulty memories, a third of them in each run
    for (int group = 0; group < 3; group++) bist_with_faults(group);

    // Power-down aborts BIST, which runs again after power-up
    $display("%s: power-down during BIST", test_name);
    write32(ADDR_BIST_CTRL, 32'd1);
    repeat (200) @(negedge tx_clk);
    read_check(ADDR_STATUS, 32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, "BIST_BUSY before the power-down");
    power_down();

    // BIST_ABORT is raised at the first step, before pm_tx_ack falls, and
    // shows in EVENTS within the 24 hclk cycles that an event report may take
    repeat (24) @(posedge hclk);
    events_expect(EV_BIST_ABORT, 1'b1, "BIST_ABORT 24 hclk cycles after pm_tx_ack falls");
    repeat (50) @(posedge hclk);
    events_expect(EV_BIST_ABORT, 1'b1, "BIST_ABORT 74 hclk cycles after pm_tx_ack falls");
    read_check(ADDR_STATUS, 32'h0, 32'h1 << ST_BIST_BUSY, "BIST_BUSY after the abort");
    power_up();
    events_clear();
    write32(ADDR_BIST_CTRL, 32'd1);
    wait_bist_done("BIST after the abort");
    read_check(ADDR_BIST_RESULT, 32'h0, 32'h3_ffff, "BIST result after the abort");
    events_expect(EV_BIST_ERR, 1'b0, "BIST after the abort");

    // Reload and play after BIST
    write_profile_constant(0, 0);
    write_profile_constant(1, 40);
    load_sequence(0, 64, 1, 22);
    write_entry(1, 1, 0, 64, -200, 100);
    host_arm(1, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    wait_replays_done();
    print_figures(1'b0);
  endtask

  // Bus responses, register behaviour, interrupt and entry rewrites
  task automatic bad_transfer(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_transfer(write, addr, 32'hdead_beef, size, data, error, aborted);
    if (!error) fail($sformatf("%s (%s %04h size %0d) answered OKAY", what, write ? "write" : "read", addr, size));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int refs [CHANNELS];
    bring_up(1'b0);

    // Reset values
    $display("%s: reset values", test_name);
    read_check(ADDR_IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE after reset");
    read_check(ADDR_BIST_RESULT, 32'h0, 32'hffff_ffff, "BIST_RESULT after reset");
    for (int e = 0; e < 4; e++) begin
      read_check(ADDR_EVENT_CFG + 16'(16 * e), 32'h0, 32'hffff_ffff, $sformatf("EVENT_CFG %0d after reset", e));
      read_check(ADDR_EVENT_STEER + 16'(16 * e), 32'h0, 32'hffff_ffff, $sformatf("EVENT_STEER %0d after reset", e));
    end

    // Error responses
    $display("%s: error responses", test_name);
    bad_transfer(1'b0, ADDR_ID, 3'b000, "byte read");
    bad_transfer(1'b1, ADDR_IRQ_ENABLE, 3'b001, "halfword write");
    bad_transfer(1'b0, ADDR_ID, 3'b011, "doubleword read");
    bad_transfer(1'b0, 16'h0002, 3'b010, "misaligned read");
    bad_transfer(1'b1, 16'h1001, 3'b010, "misaligned write");
    bad_transfer(1'b0, 16'h001C, 3'b010, "unmapped register");
    bad_transfer(1'b0, 16'h0100, 3'b010, "unmapped register space");
    bad_transfer(1'b1, 16'h2000, 3'b010, "unmapped memory");
    bad_transfer(1'b0, 16'h7FFC, 3'b010, "unmapped memory");
    bad_transfer(1'b1, 16'h8000, 3'b010, "sequence write with VDD_TX off");

    // Read-only and write-only registers
    $display("%s: register behaviour", test_name);
    write32(ADDR_ID, 32'h0);
    read_check(ADDR_ID, 32'h5458_4246, 32'hffff_ffff, "ID after a write");
    write32(ADDR_BIST_RESULT, 32'hffff_ffff);
    read_check(ADDR_ARM, 32'h0, 32'hffff_ffff, "ARM reads 0");
    read_check(ADDR_BIST_CTRL, 32'h0, 32'hffff_ffff, "BIST_CTRL reads 0");
    write32(ADDR_IRQ_ENABLE, 32'h0000_01ff);
    read_check(ADDR_IRQ_ENABLE, 32'h0000_01ff, 32'h0000_01ff, "IRQ_ENABLE");
    write32(ADDR_IRQ_ENABLE, 32'h0);
    power_up();
    events_clear();

    // Pipelined transfers, crossing and plain in turn
    $display("%s: pipelined transfers", test_name);
    begin
      bit writes [8];
      logic [15:0] addrs [8];
      logic [31:0] values [8];
      writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      addrs = '{16'h1000 + 16'h07f0, ADDR_ID, 16'h8000 + 16'(512 * 9 + 4 * 101), 16'h1000 + 16'h07f0,
                16'h8000 + 16'(512 * 9 + 4 * 101), ADDR_IRQ_ENABLE, ADDR_IRQ_ENABLE, 16'h8000 + 16'(512 * 9 + 4 * 101)};
      values = '{32'h1357_9bdf, 32'h5458_4246, 32'h2468_ace0, 32'h1357_9bdf,
                 32'h2468_ace0, 32'h0000_0155, 32'h0000_0155, 32'h2468_ace0};
      pipelined_transfers(8, writes, addrs, values);
      writes = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
      addrs = '{16'h8000 + 16'(512 * 58 + 4 * 3), ADDR_IRQ_ENABLE, 16'h8000 + 16'(512 * 58 + 4 * 3), ADDR_IRQ_ENABLE,
                16'h1000 + 16'h0ff4, 16'h1000 + 16'h0ff4, ADDR_ID, ADDR_ID};
      values = '{32'hfedc_0123, 32'h0000_0000, 32'hfedc_0123, 32'h0000_0000,
                 32'h8765_4321, 32'h8765_4321, 32'h5458_4246, 32'h5458_4246};
      pipelined_transfers(8, writes, addrs, values);
    end

    // Profile halves and sequence words read back
    write32(16'h1000 + 16'd2048 + 16'd8, 32'haaaa_5555);
    write32(16'h1000 + 16'd2048 + 16'd12, 32'h1234_8765);
    write32(16'h1000 + 16'd2048 + 16'd8, 32'h0f0f_f0f0);
    read_check(16'h1000 + 16'd2048 + 16'd8, 32'h0f0f_f0f0, 32'hffff_ffff, "profile low half");
    read_check(16'h1000 + 16'd2048 + 16'd12, 32'h1234_8765, 32'hffff_ffff, "profile high half");
    write32(16'h8000 + 16'(512 * 42 + 4 * 77), 32'hc3c3_3c3c);
    write32(16'h8000 + 16'(512 * 43 + 4 * 77), 32'h9999_6666);
    read_check(16'h8000 + 16'(512 * 42 + 4 * 77), 32'hc3c3_3c3c, 32'hffff_ffff, "sequence word");
    read_check(16'h8000 + 16'(512 * 43 + 4 * 77), 32'h9999_6666, 32'hffff_ffff, "sequence word");
    write_entry(2, 7, 33, 1234, -77, 555);
    read_check(ADDR_EVENT_CFG + 16'd32, {4'd0, 12'd1234, 2'd0, 6'd33, 3'd0, 5'd7}, 32'h0fff_3f1f, "EVENT_CFG");
    read_check(ADDR_EVENT_STEER + 16'd32, {16'(555), 16'(-77)}, 32'hffff_ffff, "EVENT_STEER");

    // Interrupt follows EVENTS and IRQ_ENABLE
    $display("%s: interrupt", test_name);
    write_profile_constant(3, 100);
    for (int c = 0; c < channel_count; c++) refs[c] = 60 + 3 * c;
    write_profile(4, refs);
    load_sequence(4, 64, 1, 40);
    load_sequence(6, 80, 1, 41);
    write_entry(0, 3, 4, 64, 0, 0);
    write_entry(1, 3, 4, 64, 500, 0);
    host_arm(0, 1'b1);
    repeat (4) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    write32(ADDR_IRQ_ENABLE, 32'h1 << EV_FIRED);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high before any strobe");
    wait_strobe_ready();
    fire_expect(2'd1, 1'b1);
    repeat (6) @(posedge hclk);
    if (irq !== 1'b1) fail("irq low after FIRED with its enable set");
    write32(ADDR_IRQ_ENABLE, 32'h1 << EV_BIST_DONE);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high with FIRED not enabled");
    write32(ADDR_IRQ_ENABLE, 32'h1 << EV_FIRED);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) fail("irq low with FIRED enabled again");
    events_clear();
    if (irq !== 1'b0) fail("irq high after EVENTS cleared");
    write32(ADDR_IRQ_ENABLE, 32'h0);
    wait_replays_done();

    // Rewrite an entry while strobes keep arming it
    $display("%s: entry rewrites racing the arm", test_name);
    for (int i = 0; i < 12; i++) begin
      wait_strobe_ready();
      fork
        begin
          repeat (i + 1) @(negedge tx_clk);
          fire_expect(2'd1, 1'b0);
        end
        begin
          if (i % 2 == 0) write_entry(1, 4, 6, 80, -700, 900);
          else write_entry(1, 3, 4, 64, 500, 0);
        end
      join
      wait_arm_end("arm during a rewrite");
    end
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    wait_replays_done();
    print_figures(1'b0);
  endtask

  // Monitor that pm_tx_ack holds while only hresetn acts
  bit hold_ack_watch = 1'b0;
  always @(negedge tx_clk) begin
    if (hold_ack_watch && pm_tx_ack !== 1'b1) fail("pm_tx_ack fell during a reset of hresetn alone");
  end

  task automatic hresetn_pulse(input int delay, input int cycles);
    repeat (delay) @(posedge hclk);
    @(negedge hclk);
    #1.7;
    hresetn = 1'b0;
    ahb_idle();
    for (int e = 0; e < 4; e++) stage_cfg[e] = '0;
    repeat (cycles) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  // hresetn cuts a sequence write or read of a partition, and a read of
  // another word of that partition follows in one of the first five cycles
  // after the release; it must return its own word
  task automatic hresetn_sequence_cuts();
    logic [15:0] cut_addr;
    logic [15:0] next_addr;
    logic [31:0] cut_old [4][5];
    logic [31:0] next_word [4][5];
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] data;
    bit error;
    bit cut;
    int waits;
    int part;
    int trials;
    string access_names [2];
    string response_names [2];
    access_names = '{"read", "write"};
    response_names = '{"OKAY", "ERROR"};
    $display("%s: hresetn cuts a sequence access, then a read of another word of the partition", test_name);

    // Give every word its own value
    for (int p = 0; p < 4; p++)
      for (int rep = 0; rep < 5; rep++) begin
        cut_old[p][rep] = sweep_word(16 * p + 5, 200 + rep);
        next_word[p][rep] = sweep_word(16 * p + 9, 300 + rep);
        write32(sweep_addr(16 * p + 5, 20 + rep, 0), cut_old[p][rep]);
        write32(sweep_addr(16 * p + 9, 20 + rep, 1), next_word[p][rep]);
      end

    trials = 0;
    for (int depth = 2; depth <= 4; depth++)
      for (int issue = 1; issue <= 5; issue++)
        for (int write = 0; write < 2; write++)
          for (int rep = 0; rep < 5; rep++) begin
            part = (rep + depth + issue) % 4;
            cut_addr = sweep_addr(16 * part + 5, 20 + rep, 0);
            next_addr = sweep_addr(16 * part + 9, 20 + rep, 1);
            value = ~cut_old[part][rep] ^ 32'(trials);

            // Move the phase of tx_clk against the cut from trial to trial
            repeat (rep) @(posedge hclk);
            probe_transfer(write == 1, cut_addr, value, 1'b0, depth, rdata, error, cut, waits);
            if (!cut) fail($sformatf("bench: sequence access at %04h was not cut", cut_addr));

            // Read another word in the chosen cycle after the release
            if (issue > 1) begin
              repeat (issue - 1) @(posedge hclk);
              #0.5;
            end
            probe_transfer(1'b0, next_addr, 32'h0, 1'b1, -1, rdata, error, cut, waits);
            if (error || rdata !== next_word[part][rep])
              fail($sformatf("read of %04h in cycle %0d after hresetn cut a sequence %s of %04h %0d cycles into its data phase: %s %08h after %0d wait states, expected OKAY %08h",
                             next_addr, issue, access_names[write], cut_addr, depth, response_names[error],
                             rdata, waits, next_word[part][rep]));

            // The cut write is completed or dropped
            if (write == 1) begin
              read32(cut_addr, data);
              if (data !== cut_old[part][rep] && data !== value)
                fail($sformatf("sequence write at %04h cut by hresetn left %08h, neither old %08h nor new %08h",
                               cut_addr, data, cut_old[part][rep], value));
              note_write(cut_addr, data);
              cut_old[part][rep] = data;
            end
            trials++;
          end
    $display("%s: %0d reads after cut sequence accesses checked", test_name, trials);
  endtask

  // hresetn cuts an EVENT_STEER write at each depth of its data phase; the
  // entry armed afterwards must be the old one or the new one, whole
  task automatic hresetn_steer_cuts();
    logic [31:0] cfg;
    logic [31:0] steer;
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;
    $display("%s: hresetn cuts an EVENT_STEER write", test_name);
    write_profile_constant(3, 40);
    load_sequence(5, 100, 1, 53);
    write_entry(0, 0, 0, 128, 0, 0);
    cfg = {4'd0, 12'd100, 2'd0, 6'd5, 3'd0, 5'd3};
    steer = {16'd7, 16'd5};
    for (int depth = 0; depth <= 5; depth++) begin
      write_entry(1, 3, 5, 100, 1, 2);
      write32(ADDR_EVENT_CFG + 16'd16, cfg);

      // Either entry may be taken, as the bench's two candidates
      entry_pending[1] = 1'b1;
      pending_cfg[1] = stage_cfg[1];
      pending_steer[1] = steer;
      probe_transfer(1'b1, ADDR_EVENT_STEER + 16'd16, steer, 1'b0, depth, rdata, error, cut, waits);
      if (!cut) begin
        if (error) fail("EVENT_STEER write answered ERROR");
        table_cfg[1] = cfg;
        table_steer[1] = steer;
        entry_pending[1] = 1'b0;
      end
      $display("%s: EVENT_STEER write cut %0d cycles into its data phase, arm and strobe", test_name, depth);
      host_arm(1, 1'b1);
      wait_strobe_ready();
      fire_expect(2'd0, 1'b0);
      wait_replays_done();
      entry_pending[1] = 1'b0;
    end
  endtask

  // TX_READY changes around the release of hresetn. Cycle k of a trial is
  // the hclk cycle from edge h0 + k to h0 + k + 1, where hresetn rises just
  // after edge h0, so cycle 0 is the first cycle after the release and
  // cycles -1 to -3 are the last three of the reset.
  localparam int RELEASE_HOLD = 8;
  localparam int RELEASE_TRANSFERS = 34;

  realtime     ack_rise_at = 0;
  realtime     release_taken_at [RELEASE_TRANSFERS];
  logic [15:0] release_addr [RELEASE_TRANSFERS];
  logic [31:0] release_data [RELEASE_TRANSFERS];

  always @(posedge pm_tx_ack) ack_rise_at = $realtime;

  function automatic logic [15:0] release_transfer_addr(int n);
    if (n < 2) return ADDR_STATUS;
    if (n == 2) return ADDR_IRQ_ENABLE;
    return (n % 2 == 1) ? ADDR_EVENTS : ADDR_STATUS;
  endfunction

  // Register transfers back to back from the first cycle after hresetn:
  // two STATUS reads, a write of POWER to IRQ_ENABLE, then EVENTS and
  // STATUS in turn. The task starts at the release and keeps each address,
  // its take time, its read data and the first edge with irq high.
  task automatic release_transfers(output realtime irq_at);
    irq_at = -1.0;
    for (int n = 0; n <= RELEASE_TRANSFERS; n++) begin
      if (n < RELEASE_TRANSFERS) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hsize = 3'b010;
        haddr = release_transfer_addr(n);
        hwrite = (n == 2);
        release_addr[n] = haddr;
      end else begin
        ahb_idle();
      end
      hwdata = (n == 3) ? 32'h1 << EV_POWER : 32'h0;
      ahb_sample_point();
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("register transfer %0d after hresetn: HREADYOUT %b HRESP %b, expected a plain OKAY",
                       n, hreadyout, hresp));
      if (n > 0) release_data[n - 1] = hrdata;
      if (n < RELEASE_TRANSFERS) release_taken_at[n] = $realtime + 1.0;
      if (irq === 1'b1 && irq_at < 0) irq_at = $realtime - 9.0;
      if (n < RELEASE_TRANSFERS) ahb_drive_point();
    end
  endtask

  // One change of TX_READY in a chosen hclk cycle around the release, early
  // or late in it. A rise is a power-up from VDD_TX off, timed by pm_tx_ack.
  // A fall is tx_rst_n, held until the checks are done, because its
  // release reruns the power-up.
  task automatic power_change_at_release(input bit fall, input int cycle, input bit late, input realtime request_to_ack);
    realtime hclk_edge;
    realtime release_edge;
    realtime reset_edge;
    realtime planned_at;
    realtime change_at;
    realtime since;
    realtime power_at;
    realtime irq_at;
    real phase;
    int landed;
    bit ready_new;
    logic [31:0] events;
    string label;
    ready_new = !fall;

    // Pick the request edge that puts the rise at the chosen phase of hclk
    if (!fall) begin
      if (pm_tx_ack === 1'b1) power_down();
      repeat (8) @(posedge hclk);
      hclk_edge = $realtime;
      for (int tries = 0; tries < 16; tries++) begin
        @(negedge tx_clk);
        planned_at = $realtime + 0.37 + request_to_ack;
        phase = planned_at - hclk_edge - 10.0 * $floor((planned_at - hclk_edge) / 10.0);
        if (late ? (phase >= 6.5 && phase < 9.5) : (phase >= 1.0 && phase < 3.5)) break;
      end
      #0.37;
      pm_tx_req = 1'b1;
      release_edge = hclk_edge + 10.0 * $floor((planned_at - hclk_edge - 10.0 * cycle) / 10.0);
    end else begin
      if (pm_tx_ack !== 1'b1) fail("bench: VDD_TX not up before a tx_rst_n trial");
      @(posedge hclk);
      hclk_edge = $realtime;
      release_edge = hclk_edge + 10.0 * RELEASE_HOLD;
      planned_at = release_edge + 10.0 * cycle + (late ? 8.0 : 2.0);
    end
    reset_edge = release_edge - 10.0 * RELEASE_HOLD;
    if (reset_edge < $realtime - 0.1) fail("bench: hresetn planned in the past");

    // Reset, release and read while TX_READY changes
    bus_claim();
    while ($realtime < reset_edge - 0.1) @(posedge hclk);
    fork
      begin
        #0.5;
        hresetn_cut(RELEASE_HOLD);
        release_transfers(irq_at);
      end
      if (fall) begin
        #(planned_at - $realtime);
        tx_reset_assert();
      end
    join
    bus_busy = 1'b0;

    // Place the change as the ports show it
    change_at = fall ? planned_at : ack_rise_at;
    if (!fall && (ack_rise_at < planned_at - 0.01 || ack_rise_at > planned_at + 0.01))
      fail($sformatf("bench: pm_tx_ack rose at %0.3f ns, planned at %0.3f ns", ack_rise_at, planned_at));
    landed = int'($floor((change_at - release_edge) / 10.0));
    if (landed != cycle) fail($sformatf("bench: TX_READY changed in cycle %0d of the release, planned %0d", landed, cycle));
    label = $sformatf("TX_READY %s %0.2f ns from the last hclk edge of hresetn (cycle %0d)",
                      fall ? "fell" : "rose", change_at - release_edge, landed);

    // Judge STATUS by its two to three cycles of lag, and EVENTS.POWER
    power_at = -1.0;
    for (int n = 0; n < RELEASE_TRANSFERS; n++) begin
      since = release_taken_at[n] - change_at;
      if (release_addr[n] == ADDR_STATUS) begin
        if (since >= 30.0 && release_data[n][ST_TX_READY] !== ready_new)
          fail($sformatf("%s: STATUS read in cycle %0d after hresetn, %0.1f ns after the change, shows TX_READY %b, expected %b",
                         label, n + 1, since, release_data[n][ST_TX_READY], ready_new));
        if (since < 20.0 && release_data[n][ST_TX_READY] !== !ready_new)
          fail($sformatf("%s: STATUS read in cycle %0d after hresetn, %0.1f ns from the change, shows TX_READY %b, expected the old %b",
                         label, n + 1, since, release_data[n][ST_TX_READY], !ready_new));
      end else if (release_addr[n] == ADDR_EVENTS) begin
        if (release_data[n][EV_POWER] === 1'b1) begin
          if (power_at < 0) power_at = release_taken_at[n];
          if (landed >= 0 && since < 0)
            fail($sformatf("%s: EVENTS read in cycle %0d after hresetn shows POWER before the change", label, n + 1));
          if (landed <= -4)
            fail($sformatf("%s: EVENTS read in cycle %0d after hresetn shows POWER for a change inside the reset",
                           label, n + 1));
        end else if (power_at >= 0) begin
          fail($sformatf("%s: POWER cleared itself in cycle %0d after hresetn", label, n + 1));
        end
      end
    end

    // A change after the release sets POWER and raises irq in time
    if (landed >= 0) begin
      if (power_at < 0)
        fail($sformatf("%s: EVENTS never showed POWER in the %0d cycles after hresetn", label, RELEASE_TRANSFERS));
      else if (power_at - change_at > 240.0)
        fail($sformatf("%s: POWER set %0.1f ns after the change, expected within 24 hclk cycles", label, power_at - change_at));
      if (irq_at < 0)
        fail($sformatf("%s: irq never rose with POWER enabled after hresetn", label));
      else if (irq_at - change_at > 240.0)
        fail($sformatf("%s: irq rose %0.1f ns after the change, expected within 24 hclk cycles", label, irq_at - change_at));
    end

    // Settled state
    read_check(ADDR_STATUS, 32'(ready_new), 32'h1, label);
    events_read(events);
    if (landed <= -4 && events[EV_POWER] !== 1'b0)
      fail($sformatf("%s: POWER set after the release (EVENTS %08h)", label, events));
    if (irq !== events[EV_POWER])
      fail($sformatf("%s: irq %b with POWER %b, the only enabled event", label, irq, events[EV_POWER]));
    if (power_at < 0) $display("%s: %s, POWER clear", test_name, label);
    else $display("%s: %s, POWER read %0.1f ns and irq %0.1f ns after it", test_name, label,
                  power_at - change_at, irq_at - change_at);

    // Back to VDD_TX up
    if (fall) begin
      repeat (2) @(posedge hclk);
      tx_reset_release();
      wait_power_ack("tx_rst_n");
    end else begin
      repeat (4) @(posedge hclk);
    end
  endtask

  // Rise and fall of TX_READY in each cycle from six before the release of
  // hresetn to four after it, early and late in the cycle
  task automatic hresetn_power_changes();
    realtime request_at;
    realtime request_to_ack;
    $display("%s: TX_READY changes around the release of hresetn", test_name);

    // Time the power-up from request to acknowledge
    if (pm_tx_ack === 1'b1) power_down();
    repeat (8) @(posedge hclk);
    @(negedge tx_clk);
    #0.37;
    pm_tx_req = 1'b1;
    request_at = $realtime;
    wait_power_ack("pm_tx_req");
    request_to_ack = ack_rise_at - request_at;
    $display("%s: pm_tx_ack rises %0.3f ns after pm_tx_req", test_name, request_to_ack);

    for (int fall = 0; fall < 2; fall++)
      for (int late = 0; late < 2; late++)
        for (int cycle = -6; cycle <= 3; cycle++)
          power_change_at_release(fall == 1, cycle, late == 1, request_to_ack);
    write32(ADDR_IRQ_ENABLE, 32'h0);
    events_clear();
  endtask

  // Reset of the hclk domain alone
  task automatic test_reset_hclk();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bring_up(1'b1);
    write_profile_constant(0, 0);
    write_profile_constant(1, 1600);
    load_sequence(0, 128, 1, 50);
    write_entry(0, 1, 0, 128, 0, 0);
    write_entry(1, 0, 0, 128, 0, 0);
    write_entry(3, 1, 5, 64, -321, 123);
    host_arm(0, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd1, 1'b1);
    write32(ADDR_IRQ_ENABLE, 32'h0000_0003);
    hold_ack_watch = 1'b1;

    // In mid-replay and mid-transfer, then an access in the first cycle after
    $display("%s: hresetn during a replay and a bridged access", test_name);
    fork
      ahb_transfer(1'b1, 16'h1000 + 16'd64, 32'h7777_7777, 3'b010, rdata, error, aborted);
      hresetn_pulse(4, 3);
    join
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_IRQ_ENABLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    ahb_sample_point();
    if (hreadyout !== 1'b1) fail("slave not ready in the first cycle after hresetn");
    ahb_drive_point();
    ahb_idle();
    ahb_sample_point();
    while (hreadyout !== 1'b1) ahb_sample_point();
    if (hresp !== 1'b0 || hrdata !== 32'h0) fail($sformatf("first read after hresetn: resp %b data %08h, expected OKAY and a reset IRQ_ENABLE", hresp, hrdata));

    // A bridged write in the first cycle after hresetn
    hresetn_pulse(0, 2);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h1000 + 16'd72;
    hwrite = 1'b1;
    ahb_sample_point();
    ahb_drive_point();
    ahb_idle();
    hwdata = 32'h00c0_ffee;
    ahb_sample_point();
    while (hreadyout !== 1'b1) ahb_sample_point();
    if (hresp !== 1'b0) fail("bridged write in the first cycle after hresetn answered ERROR");
    else note_write(16'h1000 + 16'd72, 32'h00c0_ffee);
    read_check(16'h1000 + 16'd72, 32'h00c0_ffee, 32'hffff_ffff, "bridged write in the first cycle after hresetn");
    write32(16'h1000 + 16'd64, 32'h0);
    read_check(16'h1000 + 16'd64, 32'h0, 32'hffff_ffff, "profile after the cut write");
    read_check(ADDR_STATUS, 32'h3, 32'h3, "TX_READY and ARMED after hresetn");

    // Check that hresetn cleared the staging registers of every entry
    for (int e = 0; e < 4; e++) begin
      read_check(ADDR_EVENT_CFG + 16'(16 * e), 32'h0, 32'hffff_ffff, $sformatf("EVENT_CFG %0d after hresetn", e));
      read_check(ADDR_EVENT_STEER + 16'(16 * e), 32'h0, 32'hffff_ffff, $sformatf("EVENT_STEER %0d after hresetn", e));
    end
    wait_replays_done();
    hold_ack_watch = 1'b0;

    // The event armed before hresetn still fires
    write_entry(0, 0, 0, 128, 0, 0);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    wait_replays_done();

    // Cut bridged accesses, then the next access
    hold_ack_watch = 1'b1;
    hresetn_sequence_cuts();
    hresetn_steer_cuts();
    hold_ack_watch = 1'b0;

    // POWER for changes of TX_READY around the release
    hresetn_power_changes();
    print_figures(1'b0);
  endtask

  // Wait for the power-up that tx_rst_n reruns
  task automatic wait_power_ack(input string what);
    int count;
    count = 0;
    while (pm_tx_ack !== 1'b1 && count < 400) begin
      @(negedge tx_clk);
      count++;
    end
    if (pm_tx_ack !== 1'b1) fail($sformatf("no power-up after %s", what));
    repeat (4) @(posedge hclk);
  endtask

  // tx_rst_n clears TX_READY, which sets POWER and raises irq
  task automatic tx_reset_power_event();
    int count;
    $display("%s: POWER and irq when tx_rst_n clears TX_READY", test_name);
    for (int k = 0; k < 4; k++) begin
      read_check(ADDR_STATUS, 32'h1, 32'h1, "TX_READY before tx_rst_n");
      events_clear();
      write32(ADDR_IRQ_ENABLE, 32'h1 << EV_POWER);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b0) fail("irq high before tx_rst_n with only POWER enabled");

      // Assert at a new phase of hclk each time and hold
      @(negedge tx_clk);
      #(2.3 * k);
      tx_reset_assert();
      count = 0;
      while (irq !== 1'b1 && count < 60) begin
        @(posedge hclk);
        #1.0;
        count++;
      end
      if (irq !== 1'b1) fail("irq never rose after tx_rst_n cleared TX_READY, with POWER enabled");
      else if (count > 24) fail($sformatf("irq rose %0d hclk cycles after tx_rst_n cleared TX_READY, expected at most 24", count));
      else $display("%s: irq rose %0d hclk cycles after tx_rst_n", test_name, count);
      read_check(ADDR_EVENTS, 32'h1 << EV_POWER, 32'h1 << EV_POWER, "POWER while tx_rst_n is held");
      read_check(ADDR_STATUS, 32'h0, 32'h1, "TX_READY while tx_rst_n is held");
      repeat (6) @(posedge hclk);
      tx_reset_release();
      wait_power_ack("tx_rst_n");
    end
    write32(ADDR_IRQ_ENABLE, 32'h0);
    events_clear();
  endtask

  // Profile and sequence reads whose answer is crossing when tx_rst_n is
  // asserted for its minimum length, 60 to 125 ns into the data phase in
  // steps of 0.5 ns; each ends with ERROR or with its own word
  task automatic tx_reset_crossing_reads();
    logic [15:0] addrs [2][2];
    logic [31:0] words [2][2];
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;
    int okay;
    int refused;
    real offset;
    string names [2];
    names = '{"profile", "sequence"};
    $display("%s: tx_rst_n while a read's answer crosses", test_name);
    addrs[0][0] = 16'h1000 + 16'h0600;
    addrs[0][1] = 16'h1000 + 16'h0e0c;
    addrs[1][0] = 16'h8000 + 16'(512 * 21 + 4 * 9);
    addrs[1][1] = 16'h8000 + 16'(512 * 58 + 4 * 50);
    words[0][0] = 32'h5a3c_96e1;
    words[0][1] = 32'h81e7_24db;
    words[1][0] = 32'hc3a5_5a3c;
    words[1][1] = 32'h1f2e_3d4c;
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < 2; i++) write32(addrs[kind][i], words[kind][i]);

    for (int kind = 0; kind < 2; kind++) begin
      read_check(addrs[kind][0], words[kind][0], 32'hffff_ffff, "read before tx_rst_n");
      $display("%s: a %s read takes %0d wait states", test_name, names[kind], last_waits);
      okay = 0;
      refused = 0;
      for (int step = 0; step <= 130; step++) begin
        offset = 60.0 + 0.5 * step;
        fork
          probe_transfer(1'b0, addrs[kind][step % 2], 32'h0, 1'b0, -1, rdata, error, cut, waits);
          begin
            wait_probe_taken();
            #(offset);
            tx_reset_assert();
            #40.0;
            tx_reset_release();
          end
        join
        if (cut) fail("bench: read cut");
        else if (error) refused++;
        else if (rdata !== words[kind][step % 2])
          fail($sformatf("%s read of %04h with tx_rst_n asserted %0.1f ns into its data phase: OKAY with %08h after %0d wait states, expected ERROR or %08h",
                         names[kind], addrs[kind][step % 2], offset, rdata, waits, words[kind][step % 2]));
        else okay++;
        wait_power_ack("tx_rst_n");
      end
      $display("%s: %s reads at tx_rst_n: %0d OKAY with their word, %0d ERROR", test_name, names[kind], okay, refused);
    end
  endtask

  // Reset of the tx_clk domain alone
  task automatic test_reset_tx();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bring_up(1'b1);
    write_profile_constant(0, 0);
    write_profile_constant(1, 800);
    load_sequence(0, 512, 1, 60);
    write_entry(0, 1, 0, 512, 100, 0);
    host_arm(0, 1'b1);
    write32(ADDR_IRQ_ENABLE, 32'h0000_0005);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    repeat (200) @(negedge tx_clk);

    // In mid-replay and mid-transfer
    $display("%s: tx_rst_n during a replay and a bridged access", test_name);
    fork
      ahb_transfer(1'b1, 16'h1000 + 16'd200, 32'h4444_4444, 3'b010, rdata, error, aborted);
      begin
        repeat (2) @(posedge hclk);
        #3.3;
        tx_reset_assert();
      end
    join
    if (aborted) fail("bridged access cut by tx_rst_n did not end");
    repeat (2) @(negedge tx_clk);
    if (pm_tx_ack !== 1'b0) fail("pm_tx_ack still high in tx_rst_n");

    // Accesses while the tx_clk domain is in reset
    write_expect(16'h1000 + 16'd208, 32'h1, 1'b1);
    write_expect(ADDR_ARM, 32'h0, 1'b1);
    read_expect(16'h8000, data, 1'b1);
    read_check(ADDR_IRQ_ENABLE, 32'h5, 32'h1ff, "IRQ_ENABLE kept through tx_rst_n");
    read_check(ADDR_STATUS, 32'h0, 32'h0000_031e, "STATUS in tx_rst_n");
    read_check(ADDR_ID, 32'h5458_4246, 32'hffff_ffff, "ID in tx_rst_n");

    // Release with a strobe in each of the first cycles and a bridged access
    @(negedge tx_clk);
    #1.1;
    tx_reset_release();
    fork
      repeat (10) strobe_refused(2'd0);
      begin
        ahb_transfer(1'b1, 16'h1000 + 16'd216, 32'h0bad_cafe, 3'b010, rdata, error, aborted);
        if (!error && !aborted) begin
          note_write(16'h1000 + 16'd216, 32'h0bad_cafe);
          read_check(16'h1000 + 16'd216, 32'h0bad_cafe, 32'hffff_ffff, "write in the first cycle after tx_rst_n");
        end
      end
    join

    // The power-up reruns and the design plays again
    begin
      int count;
      count = 0;
      while (pm_tx_ack !== 1'b1 && count < 400) begin
        @(negedge tx_clk);
        count++;
      end
      if (pm_tx_ack !== 1'b1) fail("no power-up after tx_rst_n");
    end
    repeat (6) @(posedge hclk);
    read32(ADDR_STATUS, data);
    if (data[ST_ARMED] !== 1'b0) fail("ARMED after tx_rst_n");
    write32(16'h1000 + 16'd200, 32'h0);
    read_check(16'h1000 + 16'd200, 32'h0, 32'hffff_ffff, "profile after tx_rst_n");
    write_profile_constant(1, 800);
    load_sequence(0, 128, 1, 61);
    write_entry(0, 1, 0, 128, -100, 0);
    write_entry(1, 0, 0, 128, 0, 0);
    host_arm(0, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd1, 1'b1);
    wait_replays_done();
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    wait_replays_done();

    // TX_READY falling, and reads in flight
    tx_reset_power_event();
    tx_reset_crossing_reads();
    print_figures(1'b0);
  endtask

  // tx_rst_n at its minimum length against each kind of crossing transfer,
  // asserted from 40 ns before the hclk edge that takes the address to
  // 130 ns after it. Steps of 1.3 ns put the assertion at 100 phases of
  // hclk, 0.1 ns apart. The monitor holds every response to AHB-Lite; a
  // read ends with ERROR or its own word, a write that ends OKAY has
  // landed, and an EVENT_STEER write that ends with ERROR leaves the
  // staging register as it was.
  task automatic tx_reset_phase_sweep();
    string kinds [7];
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] profile_words [PHASE_STEPS];
    logic [31:0] sequence_words [PHASE_STEPS];
    logic [31:0] rdata;
    logic [31:0] data;
    bit write;
    bit error;
    bit cut;
    int waits;
    int okay;
    int refused;
    real phase;
    string responses [2];
    kinds = '{"profile write", "profile read", "sequence write", "sequence read",
              "EVENT_STEER write", "ARM write", "BIST_CTRL write"};
    responses = '{"OKAY", "ERROR"};
    $display("%s: tx_rst_n at every phase of hclk against crossing transfers", test_name);
    for (int step = 0; step < PHASE_STEPS; step++) begin
      profile_words[step] = sweep_word(step, 400);
      sequence_words[step] = sweep_word(step, 500);
      write32(16'h1400 + 16'(8 * step), profile_words[step]);
      write32(sweep_addr(16 * (step % 4) + step % 16, 30 + step / 4, step % 2), sequence_words[step]);
    end

    for (int kind = 0; kind < 7; kind++) begin
      okay = 0;
      refused = 0;
      for (int step = 0; step < PHASE_STEPS; step++) begin
        phase = -40.0 + 1.3 * step;
        write = !(kind == 1 || kind == 3);
        value = {8'ha5, 8'(kind), 16'(step)};
        case (kind)
          0, 1: begin
            addr = 16'h1400 + 16'(8 * step);
            old_value = profile_words[step];
          end
          2, 3: begin
            addr = sweep_addr(16 * (step % 4) + step % 16, 30 + step / 4, step % 2);
            old_value = sequence_words[step];
          end
          4: begin
            addr = ADDR_EVENT_STEER + 16'(16 * (step % 4));
            read32(addr, old_value);
          end
          5: begin
            addr = ADDR_ARM;
            value = 32'(step % 4);
          end
          default: begin
            addr = ADDR_BIST_CTRL;
            value = 32'h1;
          end
        endcase

        // Take the address 60 ns from here, and assert tx_rst_n phase ns from that edge
        @(posedge hclk);
        #0.5;
        fork
          begin
            repeat (5) @(posedge hclk);
            #0.5;
            probe_transfer(write, addr, value, 1'b1, -1, rdata, error, cut, waits);
          end
          begin
            #(59.5 + phase);
            tx_reset_assert();
            #40.0;
            tx_reset_release();
          end
        join
        wait_power_ack("tx_rst_n");
        if (cut) fail("bench: transfer cut");
        if (error) refused++;
        else okay++;

        // Judge the outcome
        case (kind)
          0, 2: begin
            read32(addr, data);
            if (!error && data !== value)
              fail($sformatf("%s of %04h with tx_rst_n %0.1f ns from the address edge ended OKAY but left %08h, expected %08h",
                             kinds[kind], addr, phase, data, value));
            if (error && data !== value && data !== old_value)
              fail($sformatf("%s of %04h with tx_rst_n %0.1f ns from the address edge left %08h, neither old %08h nor new %08h",
                             kinds[kind], addr, phase, data, old_value, value));
            note_write(addr, data);
            if (kind == 0) profile_words[step] = data;
            else sequence_words[step] = data;
          end
          1, 3: begin
            if (!error && rdata !== old_value)
              fail($sformatf("%s of %04h with tx_rst_n %0.1f ns from the address edge: OKAY with %08h, expected ERROR or %08h",
                             kinds[kind], addr, phase, rdata, old_value));
          end
          4: begin
            read32(addr, data);
            if (data !== (error ? old_value : value))
              fail($sformatf("%s of %04h with tx_rst_n %0.1f ns from the address edge ended %s and left the staging register %08h, expected %08h",
                             kinds[kind], addr, phase, responses[error], data, error ? old_value : value));
          end
          6: begin
            read32(ADDR_STATUS, data);
            if (data[ST_BIST_BUSY]) wait_bist_done("BIST started by a write at tx_rst_n");
          end
          default: ;
        endcase
      end
      $display("%s: %s, %0d phases: %0d OKAY, %0d ERROR", test_name, kinds[kind], PHASE_STEPS, okay, refused);
    end
  endtask

  // Resets at their minimum length, alone and together
  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    int seed;
    logic [15:0] addr;
    bring_up(1'b1);

    // Random traffic for a random start state
    $display("%s: random traffic", test_name);
    seed = 7;
    if ($value$plusargs("seed=%d", seed)) $display("%s: seed %0d", test_name, seed);
    void'($urandom(seed));
    for (int i = 0; i < 40; i++) write32(16'h1000 + 16'(8 * ($urandom % 256)), $urandom);
    write32(ADDR_IRQ_ENABLE, $urandom & 32'h1ff);
    write_profile_constant(0, 0);
    load_sequence(0, 64, 1, seed);
    write_entry(0, 0, 0, 64, 0, 0);
    host_arm(0, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    write32(16'h1000 + 16'd512, 32'h0);
    waits = last_waits;
    $display("%s: a bridged write takes %0d wait states", test_name, waits);

    for (int mode = 0; mode < 3; mode++) begin
      $display("%s: %s at minimum length in each cycle of a transfer", test_name,
               mode == 0 ? "hresetn" : mode == 1 ? "tx_rst_n" : "both resets");
      for (int k = 0; k <= waits + 3; k++) begin
        addr = 16'h1000 + 16'(512 + 8 * k);
        read32(addr, old_value);
        fork
          ahb_transfer(1'b1, addr, 32'(k * 32'h01010101 + mode), 3'b010, rdata, error, aborted);
          begin
            repeat (k) @(posedge hclk);
            #2.1;
            if (mode != 0) tx_reset_assert();
            if (mode != 1) begin
              hresetn = 1'b0;
              ahb_idle();
              for (int e = 0; e < 4; e++) stage_cfg[e] = '0;
            end
            fork
              if (mode != 0) begin
                #40.0;
                tx_reset_release();
              end
              if (mode != 1) begin
                repeat (2) @(posedge hclk);
                #0.5;
                hresetn = 1'b1;
              end
            join
          end
        join

        // Access in the first cycle after hresetn
        if (mode != 1) begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = ADDR_ID;
          hwrite = 1'b0;
          ahb_sample_point();
          ahb_drive_point();
          ahb_idle();
          ahb_sample_point();
          while (hreadyout !== 1'b1) ahb_sample_point();
          if (hresp !== 1'b0 || hrdata !== 32'h5458_4246)
            fail($sformatf("read of ID in the first cycle after hresetn: resp %b data %08h", hresp, hrdata));
        end

        // Wait out the synchronized release, then the bridge must serve
        repeat (8) @(posedge hclk);
        read32(addr, data);
        if (data !== old_value && data !== 32'(k * 32'h01010101 + mode))
          fail($sformatf("cut write at %04h left %08h, neither old %08h nor new", addr, data, old_value));
        prof_mem[(addr - 16'h1000) / 2048][((addr - 16'h1000) % 2048) / 8][31:0] = data;
        write32(addr + 16'd4, 32'(k));
        read_check(addr + 16'd4, 32'(k), 32'hffff_ffff, "access after a minimum reset");
      end
    end

    // Every phase of tx_rst_n against a transfer
    tx_reset_phase_sweep();

    // Play after the resets
    begin
      int count;
      count = 0;
      while (pm_tx_ack !== 1'b1 && count < 400) begin
        @(negedge tx_clk);
        count++;
      end
      if (pm_tx_ack !== 1'b1) fail("no power-up after the reset sweep");
    end
    repeat (6) @(posedge hclk);
    write_profile_constant(0, 0);
    write_profile_constant(1, 64);
    load_sequence(0, 64, 1, seed + 1);
    write_entry(0, 1, 0, 64, 0, 0);
    write_entry(1, 0, 0, 64, 0, 0);
    host_arm(0, 1'b1);
    wait_strobe_ready();
    fire_expect(2'd1, 1'b1);
    wait_replays_done();
    wait_strobe_ready();
    fire_expect(2'd0, 1'b1);
    wait_replays_done();
    print_figures(1'b0);
  endtask

  // Pipelined transfers, each address phase in the previous data phase.
  // Reads give the expected word in values, writes the data.
  task automatic pipelined_transfers(input int count, input bit writes [8], input logic [15:0] addrs [8],
                                     input logic [31:0] values [8]);
    int current;
    int next;
    int waits;
    bus_claim();
    current = -1;
    next = 0;
    waits = 0;
    ahb_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    hsize = 3'b010;
    haddr = addrs[0];
    hwrite = writes[0];
    forever begin
      ahb_sample_point();
      if (hreadyout !== 1'b1) begin
        if (hresp !== 1'b0) fail($sformatf("pipelined transfer %0d at %04h answered ERROR", current, addrs[current]));
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("pipelined transfer %0d at %04h hangs", current, addrs[current]));
          break;
        end
        continue;
      end

      // The data phase of current ends here and the next address is taken
      if (current >= 0) begin
        if (hresp !== 1'b0) fail($sformatf("pipelined transfer %0d at %04h answered ERROR", current, addrs[current]));
        if (!crossing_access(writes[current], addrs[current]) && waits != 0)
          fail($sformatf("pipelined register access %04h took %0d wait states", addrs[current], waits));
        if (writes[current]) note_write(addrs[current], values[current]);
        else if (hrdata !== values[current])
          fail($sformatf("pipelined read %0d of %04h after %0d wait states: %08h, expected %08h",
                         current, addrs[current], waits, hrdata, values[current]));
        if (writes[current]) $display("%s: pipelined write %04h, %0d wait states", test_name, addrs[current], waits);
        else $display("%s: pipelined read %04h, %0d wait states", test_name, addrs[current], waits);
      end
      current = next;
      next++;
      waits = 0;
      if (current >= count) break;
      ahb_drive_point();
      if (next < count) begin
        haddr = addrs[next];
        hwrite = writes[next];
      end else begin
        ahb_idle();
      end
      hwdata = writes[current] ? values[current] : 32'h0;
    end
    ahb_idle();
    bus_busy = 1'b0;
  endtask

  // Words that set every bit both ways across a channel's two rows
  function automatic logic [31:0] sweep_word(int channel, int salt);
    int unsigned hash;
    hash = (channel * 32'd2246822519) ^ (salt * 32'd3266489917) ^ 32'h5bd1_e995;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'd668265263;
    hash = hash ^ (hash >> 13);
    return hash;
  endfunction

  function automatic logic [15:0] sweep_addr(int channel, int row, int half);
    return 16'h8000 + 16'(512 * channel + 8 * row + 4 * half);
  endfunction

  // Host access to every bank of every partition, during replays
  task automatic test_memory();
    int refs [CHANNELS];
    int rows [CHANNELS][2];
    logic [31:0] word;
    bit sweep_done;
    bring_up(1'b1);
    write_profile_constant(0, 50);
    for (int c = 0; c < channel_count; c++) refs[c] = (c * 389 + 211) % 1601;
    write_profile(1, refs);
    load_sequence(0, 128, 1, 70);
    write_entry(0, 1, 0, 128, 0, 0);
    write_entry(1, 0, 0, 100, 300, 0);

    // Profile words of both SRAMs, both halves, every bit both ways
    $display("%s: profile memory read back", test_name);
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 8; k++) begin
        word = sweep_word(lane, k);
        write32(16'h1000 + 16'(2048 * lane + 8 * (128 + 15 * k) + 0), k % 2 ? ~word : word);
        write32(16'h1000 + 16'(2048 * lane + 8 * (128 + 15 * k) + 4), k % 2 ? word : ~word);
      end
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 8; k++) begin
        word = sweep_word(lane, k);
        read_check(16'h1000 + 16'(2048 * lane + 8 * (128 + 15 * k) + 0), k % 2 ? ~word : word, 32'hffff_ffff, "profile low half");
        read_check(16'h1000 + 16'(2048 * lane + 8 * (128 + 15 * k) + 4), k % 2 ? word : ~word, 32'hffff_ffff, "profile high half");
      end

    // Two rows a channel, outside the replayed words 0 to 3
    for (int c = 0; c < channel_count; c++) begin
      rows[c][0] = 4 + (c * 5) % 60;
      rows[c][1] = 4 + (rows[c][0] + 27 + c % 7) % 60;
    end

    host_arm(0, 1'b1);
    sweep_done = 1'b0;
    fork
      begin
        $display("%s: sequence memory written on every channel", test_name);
        for (int c = 0; c < channel_count; c++) begin
          word = sweep_word(c, 100);
          write32(sweep_addr(c, rows[c][0], 0), word);
          write32(sweep_addr(c, rows[c][0], 1), ~word);
          write32(sweep_addr(c, rows[c][1], 0), ~word);
          write32(sweep_addr(c, rows[c][1], 1), word);
        end
        $display("%s: sequence memory read back on every channel", test_name);
        for (int c = 0; c < channel_count; c++) begin
          word = sweep_word(c, 100);
          read_check(sweep_addr(c, rows[c][0], 0), word, 32'hffff_ffff, $sformatf("channel %0d row %0d low", c, rows[c][0]));
          read_check(sweep_addr(c, rows[c][0], 1), ~word, 32'hffff_ffff, $sformatf("channel %0d row %0d high", c, rows[c][0]));
          read_check(sweep_addr(c, rows[c][1], 0), ~word, 32'hffff_ffff, $sformatf("channel %0d row %0d low", c, rows[c][1]));
          read_check(sweep_addr(c, rows[c][1], 1), word, 32'hffff_ffff, $sformatf("channel %0d row %0d high", c, rows[c][1]));
        end
        sweep_done = 1'b1;
      end
      begin
        // Replays keep the crossbar busy while the host reads and writes
        int events;
        events = 0;
        wait_strobe_ready();
        fire_expect(2'd1, 1'b0);
        while (!sweep_done) begin
          while (tx_edge < replay_end() - 5 && !sweep_done) @(negedge tx_clk);
          if (!sweep_done) begin
            strobe_burst(2'(events % 2), 0, 400, 1'b0);
            events++;
          end
        end
        $display("%s: %0d events replayed during the sweep", test_name, events + 1);
      end
    join
    wait_replays_done();
    events_expect(EV_UNDERRUN, 1'b0, "replays during the memory sweep");
    print_figures(1'b0);
  endtask

  // Handover between events, every tail while the next event arms
  task automatic test_handover();
    int refs [CHANNELS];
    bring_up(1'b1);
    for (int c = 0; c < channel_count; c++) refs[c] = (c * 13) % 29;
    write_profile(0, refs);
    for (int c = 0; c < channel_count; c++) refs[c] = 40 - (c * 7) % 31;
    write_profile(1, refs);
    load_sequence(0, 128, 0, 90);
    load_sequence(62, 64, 0, 90);
    write_entry(0, 0, 0, 89, 0, 0);
    write_entry(1, 1, 0, 96, 60, 0);
    write_entry(2, 0, 1, 82, -40, 0);
    write_entry(3, 1, 62, 91, 0, 0);
    events_clear();

    // Tails 1, 0, 2, 3, 1, 3 in turn, every arm meeting a replay
    host_arm(0, 1'b1);
    wait_strobe_ready();
    $display("%s: length 89 while the length 96 arms", test_name);
    fire_expect(2'd1, 1'b1);
    $display("%s: length 96 while the length 82 arms", test_name);
    fire_back_to_back(2'd2);
    $display("%s: length 82 while the length 91 arms", test_name);
    fire_back_to_back(2'd3);
    $display("%s: length 91 across word 63 while the length 89 arms", test_name);
    fire_back_to_back(2'd0);
    $display("%s: length 89 while the length 91 arms", test_name);
    fire_back_to_back(2'd3);
    fire_back_to_back(2'd3);
    wait_replays_done();
    events_expect(EV_UNDERRUN, 1'b0, "tails");
    print_figures(1'b0);
  endtask

  // Replacement arms while the heads of the next event land
  task automatic test_rearm();
    int refs [CHANNELS];
    bring_up(1'b1);
    load_sequence(0, 128, 0, 91);

    // Channel k of each partition replays from E(62 + k), so the heads of
    // the next event land one channel a cycle. Each step replaces the armed
    // event one cycle later, so its first beat sweeps across those cycles.
    $display("%s: replacement arms while heads land", test_name);
    for (int c = 0; c < channel_count; c++) refs[c] = 4 * (56 + c % 16) + c % 4;
    write_profile(2, refs);
    write_entry(0, 2, 0, 64, 0, 0);
    write_entry(1, 2, 2, 64, 0, 0);
    write_entry(2, 2, 1, 64, 0, 0);
    host_arm(0, 1'b1);
    for (int k = 0; k < REARM_STEPS; k++) begin
      int e0;
      wait_strobe_ready();
      fire_expect(2'd1, 1'b0);
      e0 = latency_e0;
      while (tx_edge < e0 + REARM_FIRST + k) @(negedge tx_clk);
      $display("%s: step %0d, replacement arm written at E%0d of the strobe at E0=%0d", test_name, k, tx_edge - e0, e0);
      host_arm(2, 1'b1);
    end
    wait_strobe_ready();
    fire_expect(2'd0, 1'b0);
    wait_replays_done();

    // Channel k of partitions 0 and 2 issues the last read of its replay
    // near E(53 + k) and then moves its fetch to the next event. Partitions
    // 1 and 3 take their beats 16 cycles later, and their channel k moves
    // near E(69 + (k + 8) mod 16). Each step replaces the armed event one
    // cycle later, so that the first beat of the replacement meets the move
    // of one channel in each partition. The replacement starts at another
    // word, so a channel that moves to the replaced event plays wrong
    // symbols. Every strobe keeps one phase of the crossbar rotation.
    $display("%s: replacement arms while channels move to the next event", test_name);
    for (int c = 0; c < channel_count; c++)
      refs[c] = 4 * (48 + ((c / 16) % 2 == 0 ? c % 16 : 16 + (c % 16 + 8) % 16)) + c % 4;
    write_profile(3, refs);
    write_entry(1, 3, 2, 64, 0, 0);
    write_entry(2, 3, 1, 64, 0, 0);
    host_arm(2, 1'b1);
    for (int k = 0; k < MOVE_STEPS; k++) begin
      int e0;
      wait_strobe_ready();
      while ((tx_edge + 2) % 4 != 0) @(negedge tx_clk);
      fire_expect(2'd1, 1'b0);
      e0 = latency_e0;
      while (tx_edge < e0 + MOVE_FIRST + k) @(negedge tx_clk);
      host_arm(2, 1'b1);
    end
    wait_strobe_ready();
    fire_expect(2'd0, 1'b0);
    wait_replays_done();
    events_expect(EV_UNDERRUN, 1'b0, "replacement arms");
    events_expect(EV_ARM_ERR, 1'b0, "replacement arms");
    print_figures(1'b0);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("FAIL %s: watchdog at %0t", test_name, $time);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Run selection
  initial begin
    for (int s = 0; s < slot_count; s++) rp_active[s] = 1'b0;
    for (int c = 0; c < channel_count; c++) latency_pending[c] = 1'b0;
    for (int c = 0; c < channel_count; c++) for (int i = 0; i < 2048; i++) seq_sym[c][i] = 2'b00;
    for (int lane = 0; lane < 2; lane++) for (int w = 0; w < 256; w++) prof_mem[lane][w] = '0;
    arm_alive[0] = 1'b0;
    arm_alive[1] = 1'b0;
    for (int e = 0; e < 4; e++) arm_requested[e] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    $display("txbf_tb: run %s, tx_clk period %0.6f ns", test_name, tx_period);
    if (!(test_name inside {"workload", "delays", "strobe", "power", "bist", "ahb", "reset_hclk", "reset_tx", "reset_min", "memory", "handover", "rearm"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  // End of a run
  task automatic finish_run();
    repeat (4) @(negedge tx_clk);

    // Fold in the SRAM models' checks
    for (int m = 0; m < txbf_tb_state::MEMORIES; m++)
      if (txbf_tb_state::models[m] != 1)
        fail($sformatf("bench: %0d SRAM models for BIST_RESULT bit %0d", txbf_tb_state::models[m], m));
    if (txbf_tb_state::unplaced_models != 0)
      fail($sformatf("bench: %0d SRAM models outside the profile lanes and banks", txbf_tb_state::unplaced_models));
    if (test_name == "bist" && txbf_tb_state::mode_changes == 0)
      fail("bench: no change of A_BIST_EN was checked");
    if ((test_name == "power" || test_name == "bist") && off_cycles == 0)
      fail("bench: VDD_TX was never off");
    if (txbf_tb_state::violations > 0)
      fail($sformatf("%0d SRAM port or clock violations", txbf_tb_state::violations));
    $display("%s: SRAM rules checked at %0d changes of A_BIST_EN, VDD_TX off for %0d cycles",
             test_name, txbf_tb_state::mode_changes, off_cycles);
    $display("%s: %0d failures, %0d symbol mismatches, ended at %0t", test_name, errors, mismatches, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", errors);
    end
    $finish;
  endtask

  initial begin
    #0.1;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "delays") begin
      test_delays();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "strobe") begin
      test_strobe();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "power") begin
      test_power();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_hclk") begin
      test_reset_hclk();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_tx") begin
      test_reset_tx();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "memory") begin
      test_memory();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "handover") begin
      test_handover();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "rearm") begin
      test_rearm();
      finish_run();
    end
  end

endmodule
