module edh_result_collector
  import edh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                res_valid,
  input  logic [3:0][RES_BITS-1:0]  res_data,
  output logic [3:0]                res_ready,
  input  logic                      collect_open,
  output logic [1:0]                bank_write,
  output logic [1:0][9:0]           bank_address,
  output logic [1:0][HOST_BITS-1:0] bank_data,
  output logic                      frame_complete,
  output logic                      frame_done_parity
);

  logic [1:0]       turn;
  logic [1:0][10:0] bank_count;
  logic [1:0]       bank_open;
  logic [3:0]       take;

  // bank k takes slices k and k + 2 in turn, and either one takes a turn the other leaves idle
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_open[k]        = collect_open && !bank_count[k][10];
      res_ready[k]        = bank_open[k] && (!turn[k] || !res_valid[k + 2]);
      res_ready[k + 2]    = bank_open[k] && (turn[k] || !res_valid[k]);
      take[k]             = res_valid[k] && res_ready[k];
      take[k + 2]         = res_valid[k + 2] && res_ready[k + 2];
      bank_write[k]       = take[k] || take[k + 2];
      bank_address[k]     = {take[k + 2] ? res_data[k + 2][61:53] : res_data[k][61:53], take[k + 2]};
      bank_data[k][63:53] = {bank_address[k], 1'(k)};
      bank_data[k][52:0]  = take[k + 2] ? res_data[k + 2][52:0] : res_data[k][52:0];
    end
  end

  assign frame_complete = bank_count[0][10] && bank_count[1][10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn              <= 2'b00;
      bank_count        <= '0;
      frame_done_parity <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (take[k]) begin
          turn[k] <= 1'b1;
        end
        if (take[k + 2]) begin
          turn[k] <= 1'b0;
        end
        if (frame_complete) begin
          bank_count[k] <= 11'd0;
        end else if (bank_write[k]) begin
          bank_count[k] <= bank_count[k] + 11'd1;
        end
      end
      if (frame_complete) begin
        frame_done_parity <= !frame_done_parity;
      end
    end
  end

endmodule
