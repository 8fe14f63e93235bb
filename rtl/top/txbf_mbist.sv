// Memory BIST controller
module txbf_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic        tx_ready,
  input  logic        armed,
  input  logic        arming,
  input  logic [3:0]  partition_busy,
  input  logic [3:0]  partition_done,
  input  logic [15:0] partition_fail,
  input  logic [63:0] read_word0,
  input  logic [63:0] read_word1,
  output logic        bist_mode,
  output logic        bist_enable,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        partition_start,
  output logic        bist_busy,
  output logic [17:0] result,
  output logic        event_done,
  output logic        event_abort,
  output logic        event_refused
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    ABORT
  } state_t;

  state_t     state;
  logic       accept;
  logic       engine_running;
  logic       engine_finished;
  logic [1:0] engine_fail;
  logic       profile_finished;
  logic [3:0] done_low_seen;
  logic       partitions_finished;
  logic [3:0] done_q;
  logic [15:0] fail_q;

  // Refuse a start while any partition is busy, by the busy flags registered
  // where they arrive (one cycle late). Every replay begins with a strobe,
  // which starts the next arm at once, so arming covers the cycles before a
  // partition's busy flag is seen.
  logic busy_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= |partition_busy;
    end
  end

  assign event_refused = start_request & (armed | arming | busy_q | bist_busy | ~tx_ready);
  assign accept        = start_request & ~event_refused;
  assign bist_busy     = state != IDLE;

  txbf_march_engine u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (accept),
    .abort       (~tx_ready),
    .read_word0  (read_word0),
    .read_word1  (read_word1),
    .bist_mode   (bist_mode),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .running     (engine_running),
    .finished    (engine_finished),
    .fail        (engine_fail)
  );

  // Register the partitions' flags where they arrive. They cross up to 3 mm
  // of the arms, which leaves no time for the controller's logic in the same
  // cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 4'h0;
      fail_q <= 16'h0;
    end else begin
      done_q <= partition_done;
      fail_q <= partition_fail;
    end
  end

  // A partition has finished once its done flag was seen low after the start
  // and is high again, so that a done left from the previous run is not taken.
  assign partitions_finished = &(done_low_seen & done_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      partition_start  <= 1'b0;
      profile_finished <= 1'b0;
      done_low_seen    <= 4'h0;
      result           <= 18'h0;
      event_done       <= 1'b0;
      event_abort      <= 1'b0;
    end else begin
      partition_start <= accept;
      event_done      <= 1'b0;
      event_abort     <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            profile_finished <= 1'b0;
            done_low_seen    <= 4'h0;
            state            <= RUN;
          end
        end
        RUN: begin
          done_low_seen <= done_low_seen | ~done_q;
          if (engine_finished) begin
            profile_finished <= 1'b1;
          end
          if (!tx_ready) begin
            state <= ABORT;
          end else if (profile_finished && partitions_finished) begin
            result     <= {fail_q, engine_fail};
            event_done <= 1'b1;
            state      <= IDLE;
          end
        end
        default: begin
          if (!engine_running) begin
            event_abort <= 1'b1;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
