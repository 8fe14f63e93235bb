// Two-stage bit synchronizer without reset, for a level whose value must be
// known in the first cycle after its domain's reset; it follows d while the
// domain is held in reset, as long as its clock runs
module txbf_sync_free (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
