// Host command execution on tx_clk
module txbf_access_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         command_valid,
  input  logic         command_profile,
  input  logic         command_sequence,
  input  logic         command_entry,
  input  logic         command_arm,
  input  logic         command_bist,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  command_addr,
  input  logic [31:0]  command_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         command_done,
  output logic         command_error,
  output logic [31:0]  command_rdata,
  input  logic         tx_ready,
  input  logic         bist_busy,
  output logic [1:0]   profile_request,
  input  logic [1:0]   profile_done,
  input  logic [63:0]  profile_word0,
  input  logic [63:0]  profile_word1,
  output logic [3:0]   mem_req,
  input  logic [3:0]   mem_ack,
  input  logic [127:0] mem_rdata,
  output logic         memory_busy,
  output logic         table_write,
  input  logic         table_done,
  output logic         arm_request,
  output logic         bist_request
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_PROFILE,
    WAIT_MEMORY,
    WAIT_TABLE
  } state_t;

  state_t      state;
  logic        lane;
  logic        half;
  logic [1:0]  partition;
  logic [63:0] profile_word;

  assign lane      = command_addr[9];
  assign half      = command_addr[0];
  assign partition = command_addr[12:11];

  assign profile_word = lane ? profile_word1 : profile_word0;
  assign memory_busy  = state == WAIT_MEMORY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      command_done    <= 1'b0;
      profile_request <= 2'b00;
      mem_req         <= 4'h0;
      table_write     <= 1'b0;
      arm_request     <= 1'b0;
      bist_request    <= 1'b0;
    end else begin
      command_done    <= 1'b0;
      profile_request <= 2'b00;
      table_write     <= 1'b0;
      arm_request     <= 1'b0;
      bist_request    <= 1'b0;
      case (state)
        IDLE: begin
          if (command_valid) begin
            if (command_profile) begin
              if (bist_busy) begin
                command_done <= 1'b1;
              end else begin
                profile_request[lane] <= 1'b1;
                state                 <= WAIT_PROFILE;
              end
            end else if (command_sequence) begin
              if (bist_busy || !tx_ready) begin
                command_done <= 1'b1;
              end else begin
                mem_req[partition] <= 1'b1;
                state              <= WAIT_MEMORY;
              end
            end else if (command_entry) begin
              table_write <= 1'b1;
              state       <= WAIT_TABLE;
            end else begin
              arm_request  <= command_arm;
              bist_request <= command_bist & command_wdata[0];
              command_done <= 1'b1;
            end
          end
        end
        WAIT_PROFILE: begin
          if (profile_done[lane]) begin
            command_done  <= 1'b1;
            state         <= IDLE;
          end
        end
        WAIT_MEMORY: begin
          if (mem_ack[partition]) begin
            command_done  <= 1'b1;
            mem_req       <= 4'h0;
            state         <= IDLE;
          end
        end
        default: begin
          if (table_done) begin
            command_done <= 1'b1;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // Result of the command, held from done until the next command. These
  // registers have no reset, so that tx_rst_n cannot change a result whose
  // acknowledge is already crossing to hclk. The memory read data is loaded
  // in every cycle of the wait, so that the acknowledge, which crosses up
  // to 3 mm of the arms, steers only the state and not the 32 data
  // registers' enables; the last load is the one at the acknowledge.
  always_ff @(posedge clk) begin
    if (state == IDLE && command_valid) begin
      command_error <= (command_profile && bist_busy)
                     || (command_sequence && (bist_busy || !tx_ready));
      command_rdata <= 32'h0;
    end else if (state == WAIT_PROFILE && profile_done[lane]) begin
      command_rdata <= half ? profile_word[63:32] : profile_word[31:0];
    end else if (state == WAIT_MEMORY) begin
      command_rdata <= mem_rdata[32 * partition +: 32];
    end
  end

endmodule
