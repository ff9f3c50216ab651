module edh_clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_core_gated,
  output logic clk_half,
  output logic clk_qtr,
  output logic phase_half,
  output logic phase_qtr
);

  logic [1:0] div_count;

  // three gates of one cell so the three trees start alike
  edh_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (clk_core_gated)
  );

  edh_clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (phase_half),
    .test_enable (test_mode),
    .gclk        (clk_half)
  );

  edh_clock_gate u_qtr_gate (
    .clk         (clk_core),
    .enable      (phase_qtr),
    .test_enable (test_mode),
    .gclk        (clk_qtr)
  );

  // divided clocks rise at the end of the cycles where their phase is high
  assign phase_half = div_count[0];

  always_ff @(posedge clk_core_gated or negedge rst_n) begin
    if (!rst_n) begin
      div_count <= 2'd0;
      phase_qtr <= 1'b0;
    end else begin
      div_count <= div_count + 2'd1;
      phase_qtr <= div_count == 2'd2;
    end
  end

endmodule
