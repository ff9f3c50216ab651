module edh_shot_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            shot_sync,
  input  logic [11:0]     period_last,
  input  logic [11:0]     gate_start,
  input  logic [12:0]     gate_stop,
  input  logic [11:0]     gate_last,
  input  logic [11:0]     group_last,
  input  logic [11:0]     frame_last,
  input  logic            frame_done_parity,
  input  logic            quiet,
  input  logic [2:0]      queue_read_pointer,
  output logic [2:0]      queue_write_pointer,
  output logic [3:0][1:0] queue_kind,
  output logic            shot_fire,
  output logic            shot_gate,
  output logic            shot_group,
  output logic            shot_frame
);

  // gate kinds are {frame end, group end}, and 2'b10 marks a frame start
  localparam logic [1:0] KIND_START = 2'b10;

  logic        running;
  logic        starting;
  logic        start;
  logic        frame_started_parity;
  logic [11:0] shot_time;
  logic [11:0] shot_count;
  logic [11:0] group_count;
  logic [1:0]  shot_kind;
  logic        push_pending;
  logic [1:0]  push_kind;
  logic [2:0]  queue_level;
  logic        queue_room;
  logic        may_start;
  logic        fire;
  logic        in_shot;
  logic        group_end;
  logic        frame_end;
  logic [1:0]  kind_now;
  logic        push_now;
  logic        frame_over;
  logic [11:0] time_next;

  // a pending push counts as a used entry, which keeps room for the kind of every gate opened
  assign queue_level = queue_write_pointer - queue_read_pointer;
  assign queue_room  = (queue_level < 3'd3) || ((queue_level == 3'd3) && !push_pending);

  // frame start and shot timing
  // a frame start queues its own entry one cycle ahead of the first shot, and the crossbar loads the
  // working copy from it within that cycle
  assign may_start  = !running && !starting && !push_pending && shot_sync && quiet &&
                      (frame_started_parity == frame_done_parity);
  assign start      = may_start && queue_room;
  assign fire       = queue_room && (running ? (shot_time == 12'd0) : starting);
  assign in_shot    = fire || (running && (shot_time != 12'd0));
  assign group_end  = shot_count == group_last;
  assign frame_end  = group_end && (group_count == frame_last);
  assign kind_now   = fire ? {frame_end, group_end} : shot_kind;
  assign push_now   = in_shot && (shot_time == gate_last);
  assign frame_over = push_now && kind_now[1];
  assign time_next  = (shot_time == period_last) ? 12'd0 : shot_time + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running              <= 1'b0;
      starting             <= 1'b0;
      frame_started_parity <= 1'b0;
      shot_time            <= 12'd0;
      shot_count           <= 12'd0;
      group_count          <= 12'd0;
      shot_kind            <= 2'b00;
    end else begin
      starting <= start || (starting && !fire);
      if (in_shot) begin
        running   <= !frame_over;
        shot_time <= frame_over ? 12'd0 : time_next;
      end
      if (fire && !running) begin
        frame_started_parity <= !frame_started_parity;
      end
      if (fire) begin
        shot_kind  <= {frame_end, group_end};
        shot_count <= group_end ? 12'd0 : shot_count + 12'd1;
      end
      if (fire && group_end) begin
        group_count <= frame_end ? 12'd0 : group_count + 12'd1;
      end
    end
  end

  // outputs to the laser driver and TDCs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_fire  <= 1'b0;
      shot_gate  <= 1'b0;
      shot_group <= 1'b0;
      shot_frame <= 1'b0;
    end else begin
      shot_fire  <= fire;
      shot_gate  <= in_shot && (shot_time >= gate_start) && ({1'b0, shot_time} < gate_stop);
      shot_group <= fire && (shot_count == 12'd0);
      shot_frame <= fire && (shot_count == 12'd0) && (group_count == 12'd0);
    end
  end

  // gate kind queue, written when the gate's last cycle ends or when a frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending        <= 1'b0;
      push_kind           <= 2'b00;
      queue_write_pointer <= 3'd0;
      queue_kind          <= '0;
    end else begin
      push_pending <= push_now;
      push_kind    <= kind_now;
      if (start) begin
        queue_kind[queue_write_pointer[1:0]] <= KIND_START;
        queue_write_pointer                  <= queue_write_pointer + 3'd1;
      end else if (push_pending) begin
        queue_kind[queue_write_pointer[1:0]] <= push_kind;
        queue_write_pointer                  <= queue_write_pointer + 3'd1;
      end
    end
  end

endmodule
