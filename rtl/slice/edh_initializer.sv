module edh_initializer
  import edh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 write_enable,
  output logic [LPIX_BITS-1:0] write_address,
  output logic                 done
);

  logic                 started;
  logic                 busy;
  logic [LPIX_BITS-1:0] pixel;

  // one pixel per cycle, starting at the first edge after reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      busy <= 1'b0;
      pixel <= '0;
    end else begin
      started <= 1'b1;
      if (!started) begin
        busy <= 1'b1;
      end else if (busy) begin
        pixel <= pixel + 1'b1;
        busy <= !(&pixel);
      end
    end
  end

  assign write_enable = busy;
  assign write_address = pixel;
  assign done = busy && (&pixel);

endmodule
