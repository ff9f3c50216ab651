module edh_crossbar
  import edh_pkg::*;
#(
  localparam int FIFO_BITS = LPIX_BITS + TS_BITS + 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [3:0]                          event_taken,
  input  logic [3:0][3:0]                     head_route,
  input  logic [3:0]                          head_eog,
  input  logic [3:0]                          head_config,
  input  logic [3:0][LPIX_BITS-1:0]           head_local,
  input  logic [3:0][TS_BITS-1:0]             head_time,
  output logic [3:0]                          head_take,
  output logic                                frame_open,
  output logic                                lane_room,
  output logic                                quiet,
  input  logic [2:0]                          queue_write_pointer,
  input  logic [3:0][1:0]                     queue_kind,
  output logic [2:0]                          queue_read_pointer,
  input  logic [3:0][4:0]                     fifo_level,
  output logic [3:0][3:0]                     push_fill,
  output logic [3:0][3:0][FIFO_BITS-1:0]      push_word,
  input  logic [TS_BITS-1:0]                  initial_step,
  output logic                                config_write,
  output logic [3:0]                          config_address,
  output logic [TS_BITS-1:0]                  config_value,
  output logic                                frame_load
);

  localparam int FIFO_DEPTH = 16;

  // words that a fifo level does not show yet: for each lane the one in its head register, the one
  // taken under the ready now loaded and the one taken under the ready being decided, all to one fifo
  localparam int IN_FLIGHT = 4 * 3;

  // quiet after 64 cycles with no photon or end-of-gate word taken at a lane port
  localparam int QUIET_CYCLES = 64;

  localparam logic [1:0] KIND_PLAIN = 2'b00;
  localparam logic [1:0] KIND_GROUP = 2'b01;
  localparam logic [1:0] KIND_START = 2'b10;
  localparam logic [1:0] KIND_FRAME = 2'b11;

  // type bits of a fifo word
  localparam logic [1:0] WORD_GROUP = 2'b01;
  localparam logic [1:0] WORD_FRAME = 2'b10;
  localparam logic [1:0] WORD_START = 2'b11;

  logic [3:0][3:0]            request;
  logic [3:0][3:0][1:0]       rank;
  logic [3:0][2:0]            total;
  logic [3:0][3:0]            demand;
  logic [3:0][FIFO_BITS-1:0]  lane_word;
  logic [3:0]                 stream_room;
  logic [3:0]                 marker_room;
  logic [1:0]                 gate_kind;
  logic                       all_eog;
  logic                       queue_filled;
  logic                       queue_advance;
  logic                       start_ready;
  logic                       gate_done;
  logic                       place_start;
  logic                       place_group;
  logic                       place_frame;
  logic                       marker_free;
  logic [FIFO_BITS-1:0]       marker_word;
  logic [6:0]                 quiet_count;

  // photon requests and their rank among the lanes that ask the same fifo
  // the lanes are ready only while every fifo has room for all words in flight, so every photon
  // at a head is written in its first cycle there
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_word[i] = {head_local[i], head_time[i], 2'b00};
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        request[s][i] = head_route[i][s];
        rank[s][i]    = 2'd0;
        for (int j = 0; j < i; j++) begin
          rank[s][i] = rank[s][i] + 2'(head_route[j][s]);
        end
      end
      total[s] = 3'(request[s][0]) + 3'(request[s][1]) + 3'(request[s][2]) + 3'(request[s][3]);
      for (int r = 0; r < 4; r++) begin
        demand[s][r] = total[s] > 3'(r);
      end
    end
  end

  // room for the lanes and for a marker
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stream_room[s] = fifo_level[s] <= 5'(FIFO_DEPTH - IN_FLIGHT);
      marker_room[s] = fifo_level[s] < 5'(FIFO_DEPTH);
    end
  end

  assign lane_room = (&stream_room) || !frame_open;

  // queue head, registered to keep the pointer compare and the entry select off the fifo write paths
  // an entry reads as empty in the cycle after it is taken, which costs nothing because entries are taken
  // at least three cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_filled <= 1'b0;
      gate_kind    <= KIND_PLAIN;
    end else begin
      queue_filled <= (queue_write_pointer != queue_read_pointer) && !queue_advance;
      gate_kind    <= queue_kind[queue_read_pointer[1:0]];
    end
  end

  // gate completion and frame start
  // a frame-start entry needs no end-of-gate words, and the frame is closed then, so no photon is at a head
  assign all_eog      = &head_eog;
  assign start_ready  = queue_filled && (gate_kind == KIND_START);
  assign gate_done    = all_eog && queue_filled && (gate_kind != KIND_START) && ((&marker_room) || (gate_kind == KIND_PLAIN));
  assign place_start  = start_ready && (&marker_room);
  assign place_group  = gate_done && (gate_kind == KIND_GROUP);
  assign place_frame  = gate_done && (gate_kind == KIND_FRAME);
  assign marker_free  = all_eog || !frame_open;
  assign queue_advance = gate_done || place_start;

  // a frame-start marker is written only while the frame is closed, and the others only while it is open
  always_comb begin
    if (!frame_open) begin
      marker_word = {{LPIX_BITS{1'b0}}, initial_step, WORD_START};
    end else if (gate_kind == KIND_FRAME) begin
      marker_word = {{(FIFO_BITS-2){1'b0}}, WORD_FRAME};
    end else begin
      marker_word = {{(FIFO_BITS-2){1'b0}}, WORD_GROUP};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_pointer <= 3'd0;
      frame_open         <= 1'b0;
    end else begin
      if (queue_advance) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      if (place_start) begin
        frame_open <= 1'b1;
      end else if (place_frame) begin
        frame_open <= 1'b0;
      end
    end
  end

  // fifo write ports by rank
  // the marker word is formed whenever no photon can compete for rank 0, which keeps it off the completion logic
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) begin
        push_fill[s][r] = demand[s][r];
        push_word[s][r] = '0;
        for (int i = r; i < 4; i++) begin
          if (request[s][i] && (rank[s][i] == 2'(r))) begin
            push_word[s][r] = lane_word[i];
          end
        end
      end
      if (marker_free) begin
        push_word[s][0] = marker_word;
      end
      if (place_start || place_frame || place_group) begin
        push_fill[s] = 4'b0001;
      end
    end
  end

  // quiet count for the sequencer's frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 7'd0;
    end else if (|event_taken) begin
      quiet_count <= 7'd0;
    end else if (quiet_count != 7'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // the count stops at 64, so its top bit is the quiet flag, straight from a register into clk_qtr
  assign quiet = quiet_count[6];

  // configuration writes and working copy load
  assign config_write   = head_config[0];
  assign config_address = head_local[0][3:0];
  assign config_value   = head_time[0];
  assign frame_load     = place_start;

  // lane release
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_take[i] = (|head_route[i]) || gate_done || head_config[i];
    end
  end

endmodule
