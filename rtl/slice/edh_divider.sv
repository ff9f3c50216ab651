module edh_divider #(
  parameter int DIVIDEND_BITS = 12,
  parameter int DIVISOR_BITS  = 13,
  parameter int TAG_BITS      = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [DIVIDEND_BITS-1:0] in_dividend,
  input  logic [DIVISOR_BITS-1:0]  in_divisor,
  input  logic [TAG_BITS-1:0]      in_tag,
  output logic                     out_valid,
  output logic [DIVIDEND_BITS-1:0] out_quotient,
  output logic [TAG_BITS-1:0]      out_tag
);

  localparam int STAGES = DIVIDEND_BITS;

  // each stage holds the partial remainder, and a word that shifts the dividend out at the top
  // while the quotient bits enter at the bottom
  logic [DIVISOR_BITS-1:0]  remainder [STAGES+1];
  logic [DIVIDEND_BITS-1:0] shifter   [STAGES+1];
  logic [DIVISOR_BITS-1:0]  divisor   [STAGES+1];
  logic [TAG_BITS-1:0]      tag       [STAGES+1];

  // packed, because the register-by-register RTL check numbers a one-bit unpacked array
  // from its far end and would pair each stage with the wrong register
  logic [STAGES:0]          valid;

  assign valid[0] = in_valid;
  assign remainder[0] = '0;
  assign shifter[0] = in_dividend;
  assign divisor[0] = in_divisor;
  assign tag[0] = in_tag;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [DIVISOR_BITS:0] partial;
    logic                  fits;

    // one quotient bit per stage
    assign partial = {remainder[s], shifter[s][DIVIDEND_BITS-1]};
    assign fits = partial >= {1'b0, divisor[s]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      remainder[s+1] <= fits ? DIVISOR_BITS'(partial - {1'b0, divisor[s]}) : partial[DIVISOR_BITS-1:0];
      shifter[s+1] <= {shifter[s][DIVIDEND_BITS-2:0], fits};
      divisor[s+1] <= divisor[s];
      tag[s+1] <= tag[s];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_quotient = shifter[STAGES];
  assign out_tag = tag[STAGES];

endmodule
