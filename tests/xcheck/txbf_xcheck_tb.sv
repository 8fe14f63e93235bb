// Four-state reset check
`timescale 1ns/1ps

module txbf_xcheck_tb;

  logic         tx_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         trig_fire = 1'b0;
  logic [1:0]   trig_next = 2'b00;
  logic         pm_tx_req = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire  [511:0] tx_sym;
  wire          pm_tx_ack;
  wire  [19:0]  scan_out;
  int           errors = 0;
  int           reset_cycles = 16;
  int           hresetn_cycles = 0;

  txbf_top dut (.*);

  always #3.5714285 tx_clk = ~tx_clk;
  always #5.0 hclk = ~hclk;

  // Check every control output in one cycle
  task automatic check_known(input string when);
    if ($isunknown(hreadyout)) begin errors++; $display("xcheck: hreadyout unknown %s", when); end
    if ($isunknown(hresp))     begin errors++; $display("xcheck: hresp unknown %s", when); end
    if ($isunknown(irq))       begin errors++; $display("xcheck: irq unknown %s", when); end
    if ($isunknown(pm_tx_ack)) begin errors++; $display("xcheck: pm_tx_ack unknown %s", when); end
    if ($isunknown(tx_sym))    begin errors++; $display("xcheck: tx_sym unknown %s", when); end
    if ($isunknown(scan_out))  begin errors++; $display("xcheck: scan_out unknown %s", when); end
    if ($isunknown(dut.u_register_file.events)) begin errors++; $display("xcheck: EVENTS unknown %s", when); end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("hresetn_cycles=%d", hresetn_cycles));
    $display("xcheck: resets held for %0d cycles", reset_cycles);
    if (hresetn_cycles > 0) $display("xcheck: hresetn held for %0d hclk cycles", hresetn_cycles);

    // Leave the resets off, to see the check fail
    if ($test$plusargs("skip_reset")) begin
      hresetn = 1'b1;
      tx_rst_n = 1'b1;
      $display("xcheck: resets never asserted");
    end

    // Release hresetn on its own after that many hclk cycles, if asked
    if (hresetn_cycles > 0) begin
      fork
        begin
          repeat (hresetn_cycles) @(posedge hclk);
          #0.5;
          hresetn = 1'b1;
        end
      join_none
    end

    // Drive the partitions' power up after reset, with every register unknown
    repeat (reset_cycles) @(posedge tx_clk);
    hresetn = 1'b1;
    tx_rst_n = 1'b1;
    repeat (4) @(posedge tx_clk);
    $display("xcheck: checking outputs after reset");
    repeat (40) begin
      @(negedge tx_clk);
      check_known("after reset");
    end

    $display("xcheck: raising pm_tx_req");
    pm_tx_req = 1'b1;
    repeat (80) begin
      @(negedge tx_clk);
      check_known("during power-up");
    end
    if (pm_tx_ack !== 1'b1) begin
      errors++;
      $display("xcheck: pm_tx_ack did not rise");
    end

    if (errors == 0) $display("xcheck: PASS");
    else $display("xcheck: FAIL, %0d unknown samples", errors);
    $finish;
  end

endmodule
