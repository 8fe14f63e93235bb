// Clock-domain bridge between hclk and tx_clk
module txbf_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tx_clk,
  input  logic        tx_rst_n,

  // hclk side: host requests
  output logic        tx_alive,
  input  logic        xfer_pending,
  output logic        xfer_request,
  output logic        xfer_done,
  input  logic        held_profile,
  input  logic        held_sequence,
  input  logic        held_entry,
  input  logic        held_arm,
  input  logic        held_bist,
  input  logic        held_write,
  input  logic [12:0] held_addr,
  input  logic [31:0] held_wdata,
  input  logic [22:0] held_cfg,

  // hclk side: status and events
  output logic        status_tx_ready,
  output logic        status_armed,
  output logic        status_arming,
  output logic        status_busy,
  output logic        status_bist_busy,
  output logic [1:0]  status_armed_index,
  output logic        event_valid,
  output logic [8:0]  event_bits,
  output logic [17:0] event_result,

  // tx_clk side: commands
  output logic        command_valid,
  input  logic        command_done,
  output logic        command_profile,
  output logic        command_sequence,
  output logic        command_entry,
  output logic        command_arm,
  output logic        command_bist,
  output logic        command_write,
  output logic [12:0] command_addr,
  output logic [31:0] command_wdata,
  output logic [22:0] command_cfg,

  // tx_clk side: status and events
  input  logic        tx_ready,
  input  logic        busy,
  input  logic        bist_busy,
  input  logic [3:0]  arm_report,
  input  logic [8:0]  event_pulses,
  input  logic [17:0] bist_result
);

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_BUSY,
    TX_DONE
  } tx_state_t;

  tx_state_t   tx_state;
  logic        ack;
  logic        ack_seen;
  logic        request_seen;
  logic        abandoned;
  logic        event_request;
  logic        event_request_seen;
  logic        event_ack;
  logic        event_ack_seen;
  logic [8:0]  event_pending;
  logic [8:0]  event_collected;
  logic        bist_busy_q;
  logic [8:0]  event_held;
  logic [17:0] result_held;
  logic        event_load;
  logic        alive;
  logic [3:0]  report;
  logic        report_toggle;
  logic        report_seen;
  logic        report_taken;
  logic        report_ack_seen;
  logic        report_send;
  logic        report_wanted;
  logic        report_wanted_seen;

  // tx_clk domain alive, cleared with the tx_clk domain
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // The hclk side learns of tx_rst_n only through this synchronizer, so
  // every hclk register that decides on it sees the same value. Reset to 1
  // so that a transfer in the first cycle after hresetn is taken; if
  // tx_clk is in reset, the flag falls two cycles later and ends it with
  // ERROR.
  txbf_sync #(
    .RESET_VALUE (1'b1)
  ) u_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (alive),
    .q     (tx_alive)
  );

  // Request channel, hclk side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      xfer_request <= 1'b0;
    end else if (xfer_request) begin
      xfer_request <= ~ack_seen & tx_alive;
    end else begin
      xfer_request <= xfer_pending & ~ack_seen & tx_alive;
    end
  end

  assign xfer_done = xfer_request & ack_seen;

  // Reset to 1 so that a new request after hresetn waits until tx_clk shows idle
  txbf_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_seen)
  );

  // Request channel, tx_clk side
  txbf_sync u_request_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (xfer_request),
    .q     (request_seen)
  );

  // Finish a request that hresetn cut short, but acknowledge only a live one
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_state      <= TX_IDLE;
      ack           <= 1'b0;
      abandoned     <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      case (tx_state)
        TX_IDLE: begin
          if (request_seen) begin
            command_valid <= 1'b1;
            abandoned     <= 1'b0;
            tx_state      <= TX_BUSY;
          end
        end
        TX_BUSY: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (command_done) begin
            if (abandoned || !request_seen) begin
              tx_state <= TX_IDLE;
            end else begin
              ack      <= 1'b1;
              tx_state <= TX_DONE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            ack      <= 1'b0;
            tx_state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request once it is seen
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      command_profile  <= 1'b0;
      command_sequence <= 1'b0;
      command_entry    <= 1'b0;
      command_arm      <= 1'b0;
      command_bist     <= 1'b0;
      command_write    <= 1'b0;
      command_addr     <= 13'h0;
      command_wdata    <= 32'h0;
      command_cfg      <= 23'h0;
    end else if (tx_state == TX_IDLE && request_seen) begin
      command_profile  <= held_profile;
      command_sequence <= held_sequence;
      command_entry    <= held_entry;
      command_arm      <= held_arm;
      command_bist     <= held_bist;
      command_write    <= held_write;
      command_addr     <= held_addr;
      command_wdata    <= held_wdata;
      command_cfg      <= held_cfg;
    end
  end

  // Status to hclk. TX_READY's synchronizer has no reset: it follows
  // tx_ready while hresetn is held, so STATUS reads TX_READY at once after
  // hresetn and the register file's change detector sees no false change.
  txbf_sync_free u_tx_ready_sync (
    .clk   (hclk),
    .d     (tx_ready),
    .q     (status_tx_ready)
  );

  txbf_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy),
    .q     (status_busy)
  );

  // Register the BIST flag before its synchronizer, since the controller
  // decodes it from its state and it could glitch between two busy states
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      bist_busy_q <= 1'b0;
    end else begin
      bist_busy_q <= bist_busy;
    end
  end

  txbf_sync u_bist_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bist_busy_q),
    .q     (status_bist_busy)
  );

  // Arm state report. ARMED, ARMING and ARMED_INDEX change together at the
  // start and end of an arm, so they cross as one word: the tx_clk side
  // loads the word in the edge that changes the state and flips its
  // toggle, and loads again only once hclk has taken the word and returned
  // the toggle. The word has no reset, so that tx_rst_n cannot change it
  // while hclk takes it. After hresetn, and after tx_rst_n, the word is
  // sent once unchanged as well, so that STATUS does not keep a stale one.
  assign report_send = report_ack_seen == report_toggle
                     && (report_wanted_seen || arm_report != report);

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      report_toggle <= 1'b0;
    end else if (report_send) begin
      report_toggle <= ~report_toggle;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (report_send) begin
      report <= arm_report;
    end
  end

  txbf_sync #(
    .RESET_VALUE (1'b1)
  ) u_report_wanted_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (report_wanted),
    .q     (report_wanted_seen)
  );

  txbf_sync u_report_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (report_toggle),
    .q     (report_seen)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      report_wanted      <= 1'b1;
      report_taken       <= 1'b0;
      status_armed       <= 1'b0;
      status_arming      <= 1'b0;
      status_armed_index <= 2'b00;
    end else if (report_seen != report_taken) begin
      report_wanted      <= 1'b0;
      report_taken       <= report_seen;
      status_armed       <= report[0];
      status_arming      <= report[1];
      status_armed_index <= report[3:2];
    end
  end

  txbf_sync u_report_ack_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (report_taken),
    .q     (report_ack_seen)
  );

  // Event channel, tx_clk side: collect pulses while a transfer is under way
  assign event_collected = event_pending | event_pulses;
  assign event_load      = ~event_request & ~event_ack_seen & (|event_collected);

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      event_request <= 1'b0;
      event_pending <= 9'h0;
    end else if (event_load) begin
      event_request <= 1'b1;
      event_pending <= 9'h0;
    end else begin
      event_pending <= event_collected;
      if (event_ack_seen) begin
        event_request <= 1'b0;
      end
    end
  end

  // The report has no reset, so that tx_rst_n cannot change it while hclk
  // loads it into EVENTS
  always_ff @(posedge tx_clk) begin
    if (event_load) begin
      event_held  <= event_collected;
      result_held <= bist_result;
    end
  end

  txbf_sync #(
    .RESET_VALUE (1'b1)
  ) u_event_ack_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (event_ack),
    .q     (event_ack_seen)
  );

  // Event channel, hclk side
  txbf_sync u_event_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_request),
    .q     (event_request_seen)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      event_ack <= 1'b0;
    end else begin
      event_ack <= event_request_seen;
    end
  end

  assign event_valid  = event_request_seen & ~event_ack;
  assign event_bits   = event_held;
  assign event_result = result_held;

endmodule
