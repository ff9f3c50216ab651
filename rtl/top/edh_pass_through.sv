module edh_pass_through
  import edh_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PT_BITS-1:0]  pt_in,
  output logic [PT_BITS-1:0]  pt_out
);

  logic [PT_BITS-1:0] stage1;
  logic [PT_BITS-1:0] stage2;
  logic [PT_BITS-1:0] stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= pt_in;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign pt_out = stage3;

endmodule
