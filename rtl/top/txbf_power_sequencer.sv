// Partition power sequencer
module txbf_power_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic pm_tx_req,
  input  logic memory_busy,
  output logic pm_tx_ack,
  output logic tx_ready,
  output logic isolate,
  output logic partition_rst_n,
  output logic clock_enable
);

  localparam logic [3:0] RESET_CYCLES  = 4'd15;
  localparam logic [3:0] SETTLE_CYCLES = 4'd7;

  typedef enum logic [2:0] {
    OFF,
    RESET_HOLD,
    RESET_SETTLE,
    RAISE_READY,
    ON,
    DRAIN,
    RESET_ENTRY,
    CLOCK_STOP
  } state_t;

  state_t     state;
  logic       request;
  logic [3:0] count;

  txbf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pm_tx_req),
    .q     (request)
  );

  // Every output is a register, and isolation is engaged from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= OFF;
      count           <= 4'h0;
      pm_tx_ack       <= 1'b0;
      tx_ready        <= 1'b0;
      isolate         <= 1'b1;
      partition_rst_n <= 1'b0;
      clock_enable    <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          pm_tx_ack <= 1'b0;
          if (request) begin
            clock_enable <= 1'b1;
            count        <= 4'h0;
            state        <= RESET_HOLD;
          end
        end
        RESET_HOLD: begin
          count <= count + 4'd1;
          if (!request) begin
            state <= DRAIN;
          end else if (count == RESET_CYCLES) begin
            partition_rst_n <= 1'b1;
            count           <= 4'h0;
            state           <= RESET_SETTLE;
          end
        end
        RESET_SETTLE: begin
          count <= count + 4'd1;
          if (!request) begin
            state <= DRAIN;
          end else if (count == SETTLE_CYCLES) begin
            isolate <= 1'b0;
            state   <= RAISE_READY;
          end
        end
        RAISE_READY: begin
          if (!request) begin
            state <= DRAIN;
          end else begin
            tx_ready  <= 1'b1;
            pm_tx_ack <= 1'b1;
            state     <= ON;
          end
        end
        ON: begin
          if (!request) begin
            tx_ready <= 1'b0;
            state    <= DRAIN;
          end
        end
        DRAIN: begin
          if (!memory_busy) begin
            isolate <= 1'b1;
            count   <= 4'h0;
            state   <= RESET_ENTRY;
          end
        end
        RESET_ENTRY: begin
          // Wait a cycle for the isolation registers in the strips, so that
          // the clamps hold before any partition output resets
          count <= count + 4'd1;
          if (count == 4'd1) begin
            partition_rst_n <= 1'b0;
            state           <= CLOCK_STOP;
          end
        end
        default: begin
          clock_enable <= 1'b0;
          state        <= OFF;
        end
      endcase
    end
  end

endmodule
