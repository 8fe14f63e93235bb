// Host register file
module txbf_register_file (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [5:0]  read_offset,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        steer_write,
  input  logic [1:0]  steer_index,
  input  logic [31:0] steer_data,
  input  logic [1:0]  cfg_index,
  output logic [22:0] cfg_selected,
  input  logic        event_valid,
  input  logic [8:0]  event_bits,
  input  logic [17:0] event_result,
  input  logic        tx_alive,
  input  logic        status_tx_ready,
  input  logic        status_armed,
  input  logic        status_arming,
  input  logic        status_busy,
  input  logic        status_bist_busy,
  input  logic [1:0]  status_armed_index,
  output logic        irq
);

  localparam logic [31:0] IDENTIFIER = 32'h5458_4246;
  localparam int          BIST_DONE  = 4;
  localparam int          POWER      = 6;

  logic [8:0]  irq_enable;
  logic [8:0]  irq_enable_next;
  logic [8:0]  events;
  logic [8:0]  events_next;
  logic [8:0]  events_clear;
  logic [17:0] bist_result;
  logic [17:0] bist_result_next;
  logic [22:0] cfg      [4];
  logic [22:0] cfg_next [4];
  logic [31:0] steer      [4];
  logic [31:0] steer_next [4];
  logic [31:0] status;
  logic        ready_last;
  logic        ready_known;
  logic        power_change;

  // Flag every change of TX_READY as seen on hclk, tx_rst_n included. The
  // synchronizer (u_tx_ready_sync in the bridge) and the last value have no
  // reset and follow TX_READY while hresetn is held, so they agree when it
  // ends, and a change in any cycle after it is seen.
  always_ff @(posedge hclk) begin
    ready_last <= status_tx_ready;
  end

  // Skip the first cycle after hresetn. After the shortest reset at
  // power-up the last value is still unknown there, and a change it could
  // show came during the reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready_known <= 1'b0;
    end else begin
      ready_known <= 1'b1;
    end
  end

  assign power_change = ready_known & (status_tx_ready ^ ready_last);

  // Next state of every register, so that a read right after a write sees it
  assign irq_enable_next  = (write_enable && write_offset == 6'd3) ? write_data[8:0] : irq_enable;
  assign events_clear     = (write_enable && write_offset == 6'd2) ? write_data[8:0] : 9'h0;
  assign events_next      = (events & ~events_clear) | (event_valid ? event_bits : 9'h0)
                          | (9'(power_change) << POWER);
  assign bist_result_next = (event_valid && event_bits[BIST_DONE]) ? event_result : bist_result;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign cfg_next[entry]   = (write_enable && write_offset == {2'b01, 2'(entry), 2'b00})
                             ? {write_data[27:16], write_data[13:8], write_data[4:0]}
                             : cfg[entry];
    assign steer_next[entry] = (steer_write && steer_index == 2'(entry)) ? steer_data : steer[entry];
  end

  // Store
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable  <= 9'h0;
      events      <= 9'h0;
      bist_result <= 18'h0;
      irq         <= 1'b0;
      for (int entry = 0; entry < 4; entry++) begin
        cfg[entry]   <= 23'h0;
        steer[entry] <= 32'h0;
      end
    end else begin
      irq_enable  <= irq_enable_next;
      events      <= events_next;
      bist_result <= bist_result_next;
      irq         <= |(events_next & irq_enable_next);
      for (int entry = 0; entry < 4; entry++) begin
        cfg[entry]   <= cfg_next[entry];
        steer[entry] <= steer_next[entry];
      end
    end
  end

  // Status fields other than TX_READY read 0 while tx_clk is in reset
  assign status = {22'h0,
                   status_armed_index & {2{tx_alive}},
                   3'h0,
                   status_bist_busy & tx_alive,
                   status_busy & tx_alive,
                   status_arming & tx_alive,
                   status_armed & tx_alive,
                   status_tx_ready};

  // Read multiplexer
  always_comb begin
    read_data = 32'h0;
    case (read_offset)
      6'd0:    read_data = IDENTIFIER;
      6'd1:    read_data = status;
      6'd2:    read_data = {23'h0, events_next};
      6'd3:    read_data = {23'h0, irq_enable_next};
      6'd6:    read_data = {14'h0, bist_result_next};
      6'd16:   read_data = {4'h0, cfg_next[0][22:11], 2'h0, cfg_next[0][10:5], 3'h0, cfg_next[0][4:0]};
      6'd17:   read_data = steer_next[0];
      6'd20:   read_data = {4'h0, cfg_next[1][22:11], 2'h0, cfg_next[1][10:5], 3'h0, cfg_next[1][4:0]};
      6'd21:   read_data = steer_next[1];
      6'd24:   read_data = {4'h0, cfg_next[2][22:11], 2'h0, cfg_next[2][10:5], 3'h0, cfg_next[2][4:0]};
      6'd25:   read_data = steer_next[2];
      6'd28:   read_data = {4'h0, cfg_next[3][22:11], 2'h0, cfg_next[3][10:5], 3'h0, cfg_next[3][4:0]};
      6'd29:   read_data = steer_next[3];
      default: read_data = 32'h0;
    endcase
  end

  assign cfg_selected = cfg[cfg_index];

endmodule
