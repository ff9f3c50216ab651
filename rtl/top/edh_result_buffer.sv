module edh_result_buffer
  import edh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                bank_write,
  input  logic [1:0][9:0]           bank_address,
  input  logic [1:0][HOST_BITS-1:0] bank_data,
  input  logic                      frame_complete,
  output logic                      collect_open,
  output logic                      drained_parity,
  output logic                      host_valid,
  output logic [HOST_BITS-1:0]      host_data,
  input  logic                      host_ready
);

  logic                      drain_active;
  logic                      drain_active_next;
  logic                      drain_finish;
  logic [10:0]               issue_pixel;
  logic                      issue_done;
  logic                      issue;
  logic [1:0]                read_enable;
  logic                      read_pending;
  logic                      read_bank;
  logic                      read_last;
  logic [1:0][HOST_BITS-1:0] read_data;
  logic [HOST_BITS-1:0]      incoming;
  logic                      host_last;
  logic                      spare_valid;
  logic                      spare_last;
  logic [HOST_BITS-1:0]      spare_data;
  logic                      pop;
  logic                      advance;
  logic [1:0]                occupancy;

  // banks, written while collecting and read while draining
  for (genvar k = 0; k < 2; k++) begin : g_bank
    edh_sram_1p1024x64 u_sram (
      .clk          (clk),
      .enable       (bank_write[k] || read_enable[k]),
      .write_enable (bank_write[k]),
      .address      (drain_active ? issue_pixel[10:1] : bank_address[k]),
      .write_data   (bank_data[k]),
      .read_data    (read_data[k])
    );
  end

  // drain in pixel order
  // a read is issued only when its word will find a free entry in the output buffer
  assign pop          = host_valid && host_ready;
  assign occupancy    = {1'b0, host_valid} + {1'b0, spare_valid} + {1'b0, read_pending};
  assign issue        = drain_active && !issue_done && ((occupancy < 2'd2) || ((occupancy == 2'd2) && pop));
  assign read_enable  = {issue && issue_pixel[0], issue && !issue_pixel[0]};
  assign incoming     = read_bank ? read_data[1] : read_data[0];
  assign drain_finish = pop && host_last;

  assign drain_active_next = frame_complete || (drain_active && !drain_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active   <= 1'b0;
      collect_open   <= 1'b0;
      drained_parity <= 1'b0;
      issue_pixel    <= 11'd0;
      issue_done     <= 1'b0;
      read_pending   <= 1'b0;
      read_bank      <= 1'b0;
      read_last      <= 1'b0;
    end else begin
      drain_active <= drain_active_next;
      collect_open <= !drain_active_next;
      if (drain_finish) begin
        drained_parity <= !drained_parity;
      end
      if (issue) begin
        issue_pixel <= issue_pixel + 11'd1;
      end
      if (frame_complete) begin
        issue_done <= 1'b0;
      end else if (issue && (&issue_pixel)) begin
        issue_done <= 1'b1;
      end
      read_pending <= issue;
      read_bank    <= issue_pixel[0];
      read_last    <= &issue_pixel;
    end
  end

  // two-entry output buffer
  assign advance = !host_valid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid  <= 1'b0;
      host_last   <= 1'b0;
      host_data   <= '0;
      spare_valid <= 1'b0;
      spare_last  <= 1'b0;
    end else begin
      if (advance) begin
        host_valid <= spare_valid || read_pending;
      end
      if (advance && (spare_valid || read_pending)) begin
        host_last <= spare_valid ? spare_last : read_last;
        host_data <= spare_valid ? spare_data : incoming;
      end
      if (advance) begin
        spare_valid <= spare_valid && read_pending;
      end else begin
        spare_valid <= spare_valid || read_pending;
      end
      if (read_pending && (spare_valid || !advance)) begin
        spare_last <= read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && (spare_valid || !advance)) begin
      spare_data <= incoming;
    end
  end

endmodule
