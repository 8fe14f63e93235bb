// AHB-Lite slave
module txbf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_offset,
  output logic        steer_write,
  input  logic        tx_alive,
  output logic        xfer_pending,
  input  logic        xfer_request,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata,
  output logic        held_profile,
  output logic        held_sequence,
  output logic        held_entry,
  output logic        held_arm,
  output logic        held_bist,
  output logic        held_write,
  output logic [12:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic [22:0] cfg_selected,
  output logic [22:0] held_cfg
);

  typedef enum logic [1:0] {
    IDLE,
    XFER,
    ERROR_TAIL
  } state_t;

  state_t     state;
  logic       take;
  logic       format_ok;
  logic       in_registers;
  logic       in_profile;
  logic       in_sequence;
  logic [5:0] offset;
  logic       register_plain;
  logic       register_entry;
  logic       register_steer;
  logic       register_arm;
  logic       register_bist;
  logic       mapped;
  logic       crossing;
  logic       refused;

  // Decode the address phase
  assign take           = hsel & hready & htrans[1];
  assign format_ok      = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign in_registers   = haddr[15:8] == 8'h00;
  assign in_profile     = haddr[15:12] == 4'h1;
  assign in_sequence    = haddr[15];
  assign offset         = haddr[7:2];
  assign register_plain = offset <= 6'd6;
  assign register_entry = (offset[5:4] == 2'b01) & ~offset[1];
  assign register_steer = register_entry & offset[0];
  assign register_arm   = offset == 6'd4;
  assign register_bist  = offset == 6'd5;
  assign mapped         = in_profile | in_sequence | (in_registers & (register_plain | register_entry));
  assign crossing       = in_profile | in_sequence
                        | (in_registers & hwrite & (register_steer | register_arm | register_bist));
  assign refused        = ~format_ok | ~mapped | (crossing & ~tx_alive);

  assign xfer_pending = state == XFER;

  // Transfer state and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state        <= IDLE;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (take) begin
            if (refused) begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              state     <= ERROR_TAIL;
            end else if (crossing) begin
              hreadyout <= 1'b0;
              state     <= XFER;
            end else begin
              write_enable <= hwrite;
            end
          end
        end
        XFER: begin
          if (xfer_done) begin
            if (xfer_error) begin
              hresp <= 1'b1;
              state <= ERROR_TAIL;
            end else begin
              hreadyout <= 1'b1;
              state     <= IDLE;
            end
          end else if (!tx_alive) begin
            hresp <= 1'b1;
            state <= ERROR_TAIL;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

  // Register read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'h0;
    end else if (state == IDLE && take && !hwrite) begin
      hrdata <= read_data;
    end else if (xfer_pending && xfer_done) begin
      hrdata <= xfer_rdata;
    end
  end

  assign steer_write = xfer_pending & xfer_done & ~xfer_error & held_entry;

  // Hold the transfer for the bridge. These registers have no reset so that a
  // request cut short by hresetn still carries consistent data to tx_clk.
  always_ff @(posedge hclk) begin
    if (state == IDLE && take) begin
      write_offset  <= offset;
      held_profile  <= in_profile;
      held_sequence <= in_sequence;
      held_entry    <= in_registers & register_steer;
      held_arm      <= in_registers & register_arm;
      held_bist     <= in_registers & register_bist;
      held_write    <= hwrite;
      held_addr     <= haddr[14:2];
    end
  end

  // Take write data, and the staged EVENT_CFG word of the entry, in the
  // data phase before the request rises. The staging registers are cleared
  // by hresetn, so the bridge must not read them after a cut.
  always_ff @(posedge hclk) begin
    if (xfer_pending && !xfer_request) begin
      held_wdata <= hwdata;
      held_cfg   <= cfg_selected;
    end
  end

endmodule
