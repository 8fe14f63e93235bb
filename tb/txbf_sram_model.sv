// SRAM macro model for the testbench

// Bench state that the SRAM models read
package txbf_tb_state;

  localparam int MEMORIES = 18;

  // Rule windows, driven by the testbench from the ports
  bit profile_rules = 1'b0;
  bit partition_rules = 1'b0;
  bit vdd_tx_off = 1'b0;

  // Stuck read data bit per memory, indexed like BIST_RESULT (-1 for none)
  int fault_value [MEMORIES] = '{default: -1};

  // Model bookkeeping
  int models [MEMORIES] = '{default: 0};
  int unplaced_models = 0;
  int mode_changes = 0;
  int violations = 0;

  function automatic int find_after(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i + key.len();
    return -1;
  endfunction

  function automatic int digit_at(string text, int position);
    if (position < 0 || position >= text.len()) return -1;
    if (text.getc(position) < "0" || text.getc(position) > "9") return -1;
    return text.getc(position) - "0";
  endfunction

  // Place a macro by its instance path: lane L is bit L of BIST_RESULT,
  // partition p bank q is bit 2 + 4p + q
  function automatic int memory_index(string path);
    int lane;
    int part;
    int bank;
    lane = digit_at(path, find_after(path, "u_lane"));
    part = digit_at(path, find_after(path, "u_part"));
    bank = digit_at(path, find_after(path, "g_bank["));
    if (lane >= 0 && lane < 2 && part < 0) return lane;
    if (part >= 0 && part < 4 && bank >= 0 && bank < 4 && lane < 0) return 2 + 4 * part + bank;
    return -1;
  endfunction

  function automatic void violation(string path, string message);
    violations++;
    if (violations <= 24) $display("FAIL SRAM model t=%0t %s: %s", $time, path, message);
  endfunction

endpackage

// The kit's behavioural core, with the datasheet's rules checked at the pins
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  import txbf_tb_state::*;

  localparam int FAULT_BIT = 37;

  logic [63:0] core_dout;
  string       path;
  int          index = -1;
  bit          rules_on;
  bit          access;
  bit          mode_previous = 1'b0;
  bit          access_previous = 1'b0;
  bit          quiet_next = 1'b0;
  bit          stuck = 1'b0;
  bit          stuck_value = 1'b0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Register under the BIST_RESULT bit
  initial begin
    path = $sformatf("%m");
    index = memory_index(path);
    if (index < 0) unplaced_models++;
    else models[index]++;
  end

  // Check the port rules at every edge. The macro takes A_BIST_EN at the
  // clock edge like its other inputs, so the edge that first sees a new
  // value and the edges on either side of it carry no access on either
  // port. The wrappers use plain reads and writes only, never write-through.
  always @(posedge A_CLK) begin
    access = (A_MEN && (A_REN || A_WEN)) || (A_BIST_MEN && (A_BIST_REN || A_BIST_WEN));
    rules_on = index < 2 ? profile_rules : partition_rules;
    if (rules_on && index >= 0) begin
      if (A_BIST_EN != mode_previous) begin
        mode_changes++;
        if (access) violation(path, "access at the edge that changes A_BIST_EN");
        if (access_previous) violation(path, "access one cycle before a change of A_BIST_EN");
        quiet_next = 1'b1;
      end else begin
        if (quiet_next && access) violation(path, "access one cycle after a change of A_BIST_EN");
        quiet_next = 1'b0;
      end
      if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN && A_BIST_REN) violation(path, "write-through on the BIST port");
      if (!A_BIST_EN && A_MEN && A_WEN && A_REN) violation(path, "write-through on the functional port");
    end else begin
      quiet_next = 1'b0;
    end
    mode_previous = A_BIST_EN;
    access_previous = access;
  end

  // Check that a partition memory sees no clock while VDD_TX is off
  always @(posedge A_CLK) begin
    if (index >= 2 && vdd_tx_off) violation(path, "clock edge while VDD_TX is off");
  end

  // Hold one read data bit while the bench asks for a fault and the macro
  // is in BIST mode, so that functional reads stay intact
  always @(negedge A_CLK) begin
    stuck = index >= 0 && fault_value[index] >= 0 && A_BIST_EN;
    stuck_value = index >= 0 && fault_value[index] == 1;
  end

  always_comb begin
    A_DOUT = core_dout;
    if (stuck) A_DOUT[FAULT_BIT] = stuck_value;
  end

endmodule
