module edh_event_fifo
  import edh_pkg::*;
#(
  localparam int FIFO_BITS = LPIX_BITS + TS_BITS + 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [3:0]                     push_fill,
  input  logic [3:0][FIFO_BITS-1:0]      push_word,
  output logic [4:0]                     level,
  input  logic                           drained_parity,
  output logic                           ev_valid,
  output logic [SEV_BITS-1:0]            ev_data,
  input  logic                           ev_ready
);

  logic [15:0][FIFO_BITS-1:0] entry;
  logic [3:0][FIFO_BITS-1:0]  column_word;
  logic [15:0]                entry_write;
  logic [15:0]                write_slot;
  logic [3:0]                 write_pointer_next;
  logic [4:0]                 count_next;
  logic [3:0]                 write_pointer;
  logic [3:0]                 read_pointer;
  logic [4:0]                 count;
  logic [FIFO_BITS-1:0]       head;
  logic                       head_frame;
  logic                       write_start;
  logic [TYPE_BITS-1:0]       head_type;
  logic                       frame_parity;
  logic                       pop;

  // the words of one cycle land in consecutive entries, which lie in different columns of four
  assign write_slot = 16'b1 << write_pointer;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      column_word[b] = push_word[2'(b) - write_pointer[1:0]];
    end
    for (int e = 0; e < 16; e++) begin
      entry_write[e] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        entry_write[e] = entry_write[e] || (write_slot[(e + 16 - r) % 16] && push_fill[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (entry_write[e]) begin
        entry[e] <= column_word[e % 4];
      end
    end
  end

  // sums for each fill level are formed ahead of the late fill bits
  always_comb begin
    write_pointer_next = write_pointer;
    count_next         = count - {4'd0, pop};
    for (int r = 0; r < 4; r++) begin
      if (push_fill[r]) begin
        write_pointer_next = write_pointer + 4'(r + 1);
        count_next         = count - {4'd0, pop} + 5'(r + 1);
      end
    end
  end

  // head, a frame marker waits for the result buffer to drain
  assign head       = entry[read_pointer];
  assign head_frame = head[1:0] == 2'b10;

  always_comb begin
    case (head[1:0])
      2'b01:   head_type = TYPE_GROUP;
      2'b10:   head_type = TYPE_FRAME;
      2'b11:   head_type = TYPE_START;
      default: head_type = TYPE_PHOTON;
    endcase
  end

  assign ev_valid   = (count != 5'd0) && !(head_frame && (frame_parity != drained_parity));
  assign ev_data    = {head[FIFO_BITS-1:2], head_type};
  assign pop        = ev_valid && ev_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      frame_parity  <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer + {3'd0, pop};
      count         <= count_next;
      if (pop && head_frame) begin
        frame_parity <= !frame_parity;
      end
    end
  end

  assign level = count;

  // the lanes' ready rule leaves room for every word that is written
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 5'd16);
    end
  end

  // a frame starts on empty fifos, since every slice has taken the last frame marker and nothing
  // enters while the frame is closed
  assign write_start = push_fill[0] && (push_word[0][1:0] == 2'b11);

  always_ff @(posedge clk) begin
    if (rst_n && write_start) begin
      assert (count == 5'd0);
    end
  end

endmodule
