// Event sequencer
module txbf_event_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       trig_fire,
  input  logic [1:0] trig_next,
  input  logic       arm_request,
  input  logic [1:0] arm_request_index,
  input  logic       tx_ready,
  input  logic       bist_busy,
  input  logic [3:0] partition_ready,
  input  logic [3:0] partition_busy,
  output logic       fire,
  output logic       arm_load,
  output logic [1:0] load_index,
  output logic       arming,
  output logic [5:0] arm_count,
  output logic       armed,
  output logic [1:0] armed_index,
  output logic [3:0] arm_report,
  output logic       replaying,
  output logic       strobe_error,
  output logic       arm_error,
  output logic       fired,
  output logic       arm_done
);

  // Lane channel 31 reaches the partitions' next-delay registers at E38
  localparam logic [5:0] LAST_COUNT = 6'd36;

  logic       strobe;
  logic [1:0] strobe_index;
  logic       all_ready;
  logic       accept;
  logic       host_arm;
  logic       arming_next;
  logic       armed_next;
  logic [1:0] armed_index_next;

  // Register the trigger at the input (E0)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe       <= 1'b0;
      strobe_index <= 2'b00;
    end else begin
      strobe       <= trig_fire;
      strobe_index <= trig_next;
    end
  end

  // Register the partitions' ready beside the trigger. The clamped pins are
  // up to 3.3 mm away. The extra cycle is safe because ready falls at fire and
  // at the first arm beat, while armed is already clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= &partition_ready;
    end
  end

  // Accept at E1. A host arm in the same cycle as an accepted strobe is refused.
  assign accept       = strobe & armed & all_ready & tx_ready & ~bist_busy;
  assign host_arm     = arm_request & ~arming & ~bist_busy & tx_ready & ~accept;
  assign arm_load     = accept | host_arm;
  assign load_index   = accept ? strobe_index : arm_request_index;
  assign arm_done     = arming & tx_ready & (arm_count == LAST_COUNT);
  assign strobe_error = strobe & ~accept;
  assign arm_error    = arm_request & ~host_arm;
  assign fired        = accept;

  // Fire from one register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= 1'b0;
    end else begin
      fire <= accept;
    end
  end

  // Arm state after this edge, cleared whenever VDD_TX is not ready
  always_comb begin
    arming_next      = arming;
    armed_next       = armed;
    armed_index_next = armed_index;
    if (!tx_ready) begin
      arming_next = 1'b0;
      armed_next  = 1'b0;
    end else if (arm_load) begin
      arming_next      = 1'b1;
      armed_next       = 1'b0;
      armed_index_next = load_index;
    end else if (arm_done) begin
      arming_next = 1'b0;
      armed_next  = 1'b1;
    end
  end

  // Report the state as it will be after this edge, so that the bridge
  // loads its crossing word in the same edge as the state changes
  assign arm_report = {armed_index_next, arming_next, armed_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arming      <= 1'b0;
      armed       <= 1'b0;
      armed_index <= 2'b00;
      arm_count   <= 6'h0;
    end else begin
      arming      <= arming_next;
      armed       <= armed_next;
      armed_index <= armed_index_next;
      if (tx_ready && arm_load) begin
        arm_count <= 6'h0;
      end else if (tx_ready && !arm_done && arming) begin
        arm_count <= arm_count + 6'd1;
      end
    end
  end

  // Replay status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying <= 1'b0;
    end else begin
      replaying <= |partition_busy;
    end
  end

endmodule
