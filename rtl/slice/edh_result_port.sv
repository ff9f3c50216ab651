module edh_result_port
  import edh_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int RESULT_BITS = 53
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   push,
  input  logic [RESULT_BITS-1:0] push_data,
  output logic                   taken,

  input  logic                   clk_half,
  input  logic                   half_rst_n,
  output logic                   res_valid,
  output logic [RES_BITS-1:0]    res_data,
  input  logic                   res_ready
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [RESULT_BITS-1:0]  queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;

  logic                    request;
  logic                    acknowledge;
  logic                    hold_free;
  logic [LPIX_BITS-1:0]    hold_pixel;
  logic [RES_BITS-1:0]     hold_data;
  logic                    load;

  // result queue (clk_core)
  always_ff @(posedge clk_core) begin
    if (push) begin
      queue[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(taken);
    end
  end

  // the extractor's credit keeps the queue from overflowing
  always_ff @(posedge clk_core) begin
    if (push && !taken) begin
      assert (fill != (POINTER_BITS+1)'(QUEUE_DEPTH));
    end
  end

  // hand-off register (clk_core)
  // a request is open while the two toggles differ; the half side closes it at the edge where it
  // copies the register, and the core side refills it one clk_core edge later at the earliest
  assign hold_free = request == acknowledge;
  assign taken = hold_free && fill != '0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      hold_pixel <= '0;
    end else if (taken) begin
      request <= !request;
      hold_pixel <= hold_pixel + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (taken) begin
      hold_data <= {hold_pixel, queue[read_pointer]};
    end
  end

  // output register (clk_half)
  assign load = request != acknowledge && (!res_valid || res_ready);

  always_ff @(posedge clk_half or negedge half_rst_n) begin
    if (!half_rst_n) begin
      res_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
      acknowledge <= !acknowledge;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (load) begin
      res_data <= hold_data;
    end
  end

endmodule
