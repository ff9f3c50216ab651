module edh_crossbar
  import edh_pkg::*;
#(
  localparam int FIFO_BITS = LPIX_BITS + TS_BITS + 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [3:0][3:0]                     head_route,
  input  logic [3:0]                          head_eog,
  input  logic [3:0]                          head_config,
  input  logic [3:0][LPIX_BITS-1:0]           head_local,
  input  logic [3:0][TS_BITS-1:0]             head_time,
  output logic [3:0]                          head_take,
  input  logic [2:0]                          queue_write_pointer,
  input  logic [3:0][1:0]                     queue_kind,
  output logic [2:0]                          queue_read_pointer,
  input  logic [3:0][3:0]                     fifo_room,
  output logic [3:0][3:0]                     push_fill,
  output logic [3:0][3:0][FIFO_BITS-1:0]      push_word,
  input  logic [TS_BITS-1:0]                  initial_step,
  output logic                                config_write,
  output logic [3:0]                          config_address,
  output logic [TS_BITS-1:0]                  config_value,
  output logic                                frame_load
);

  logic [3:0][3:0]            request;
  logic [3:0][3:0][1:0]       rank;
  logic [3:0][2:0]            total;
  logic [3:0][3:0]            demand;
  logic [3:0]                 grant;
  logic [3:0][FIFO_BITS-1:0]  lane_word;
  logic [1:0]                 gate_kind;
  logic                       all_eog;
  logic                       queue_filled;
  logic                       marker_room;
  logic                       gate_done;
  logic                       place_group;
  logic                       place_frame;
  logic [FIFO_BITS-1:0]       marker_word;

  // photon requests and their rank among the lanes that ask the same fifo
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

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant[i] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        grant[i] = grant[i] || (request[s][i] && fifo_room[s][rank[s][i]]);
      end
    end
  end

  // gate completion
  assign gate_kind    = queue_kind[queue_read_pointer[1:0]];
  assign queue_filled = queue_write_pointer != queue_read_pointer;
  assign marker_room  = fifo_room[0][0] && fifo_room[1][0] && fifo_room[2][0] && fifo_room[3][0];
  assign all_eog      = &head_eog;
  assign gate_done    = all_eog && queue_filled && (marker_room || (gate_kind == 2'b00));
  assign place_frame  = gate_done && gate_kind[1];
  assign place_group  = gate_done && (gate_kind == 2'b01);
  assign marker_word  = gate_kind[1] ? {{LPIX_BITS{1'b0}}, initial_step, 2'b10} : {{(FIFO_BITS-1){1'b0}}, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_pointer <= 3'd0;
    end else if (gate_done) begin
      queue_read_pointer <= queue_read_pointer + 3'd1;
    end
  end

  // fifo write ports by rank
  // the marker word is formed whenever every lane waits at an end of gate, because no photon can compete then
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) begin
        push_fill[s][r] = demand[s][r] && fifo_room[s][r];
        push_word[s][r] = '0;
        for (int i = r; i < 4; i++) begin
          if (request[s][i] && (rank[s][i] == 2'(r))) begin
            push_word[s][r] = lane_word[i];
          end
        end
      end
      if (all_eog) begin
        push_word[s][0] = marker_word;
      end
      if (place_frame || place_group) begin
        push_fill[s] = 4'b0001;
      end
    end
  end

  // configuration writes and working copy load
  assign config_write   = head_config[0];
  assign config_address = head_local[0][3:0];
  assign config_value   = head_time[0];
  assign frame_load     = place_frame;

  // lane release
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_take[i] = grant[i] || gate_done || head_config[i];
    end
  end

endmodule
