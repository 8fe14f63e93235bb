// Host access port of one sequence bank
module txbf_host_access #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [10:0] mem_addr,
  input  logic [31:0] mem_wdata,
  input  logic        issue,
  input  logic [63:0] bank_word,
  output logic        request,
  output logic        write,
  output logic [7:0]  row,
  output logic        half,
  output logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata
);

  logic       selected;
  logic       pending;
  logic [1:0] holdoff;
  logic [2:0] stage;

  // Decode the bank select into this bank's input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= mem_req && mem_addr[10:9] == BANK;
    end
  end

  // Register the access beside the bank. These are the boundary registers
  // of the memory ports, one copy per bank so that the slot multiplexer
  // and the write data take their inputs next to the bank; keep stops
  // synthesis from merging the four equal copies.
  (* keep *)
  always_ff @(posedge clk) begin
    write <= mem_write;
    row   <= mem_addr[8:1];
    half  <= mem_addr[0];
    wdata <= mem_wdata;
  end

  // Request the bank until it grants a free slot
  assign request = selected && !pending;

  // Wait out the fixed read latency, then acknowledge. A requester may
  // hold mem_req in the cycle after the acknowledge, which reaches the
  // select register one cycle later, so the request stays blocked for
  // two cycles after the acknowledge to avoid serving it twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      holdoff <= 2'b00;
      stage   <= 3'b000;
      ack     <= 1'b0;
    end else begin
      stage   <= {stage[1:0], issue};
      ack     <= stage[2];
      holdoff <= {holdoff[0], ack};
      if (issue) begin
        pending <= 1'b1;
      end else if (holdoff[1]) begin
        pending <= 1'b0;
      end
    end
  end

  // Take the addressed half from the pin register. The word is held
  // through the acknowledge and cleared after it, so the partition can
  // merge the four banks' words with an OR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (stage[1] && !write) begin
      rdata <= half ? bank_word[63:32] : bank_word[31:0];
    end else if (ack) begin
      rdata <= 32'd0;
    end
  end

endmodule
