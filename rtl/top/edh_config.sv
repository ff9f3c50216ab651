module edh_config
  import edh_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               config_write,
  input  logic [3:0]         config_address,
  input  logic [TS_BITS-1:0] config_value,
  input  logic               frame_load,
  output logic [TS_BITS-1:0] initial_step,
  output logic [11:0]        period_last,
  output logic [11:0]        gate_start,
  output logic [12:0]        gate_stop,
  output logic [11:0]        gate_last,
  output logic [11:0]        group_last,
  output logic [11:0]        frame_last
);

  logic [11:0] shot_period;
  logic [11:0] gate_delay;
  logic [11:0] gate_length;
  logic [11:0] shots_per_group;
  logic [11:0] groups_per_frame;
  logic [11:0] period_last_new;
  logic [12:0] period_length;
  logic [12:0] gate_end;
  logic        gate_clipped;

  // registers written from lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_period      <= 12'd64;
      gate_delay       <= 12'd2;
      gate_length      <= 12'd32;
      shots_per_group  <= 12'd4;
      groups_per_frame <= 12'd2;
      initial_step     <= DEFAULT_STEP;
    end else if (config_write) begin
      case (config_address)
        4'd0: shot_period      <= config_value;
        4'd1: gate_delay       <= config_value;
        4'd2: gate_length      <= config_value;
        4'd3: shots_per_group  <= config_value;
        4'd4: groups_per_frame <= config_value;
        4'd5: initial_step     <= config_value;
        default: ;
      endcase
    end
  end

  // gate timing of the working copy, formed from the registers so that every value loads at one edge
  // a zero period wraps to 4095 here, which counts 4096 cycles
  assign period_last_new = shot_period - 12'd1;
  assign period_length   = {shot_period == 12'd0, shot_period};
  assign gate_end        = {1'b0, gate_delay} + {1'b0, gate_length};
  assign gate_clipped    = gate_end > {1'b0, period_last_new};

  // working copy, loaded when the sequencer starts a frame
  // a zero group or frame size wraps to 4095 here, which counts 4096 shots or groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= 12'd63;
      gate_start  <= 12'd2;
      gate_stop   <= 13'd34;
      gate_last   <= 12'd33;
      group_last  <= 12'd3;
      frame_last  <= 12'd1;
    end else if (frame_load) begin
      period_last <= period_last_new;
      gate_start  <= gate_delay;
      gate_stop   <= gate_clipped ? period_length : gate_end;
      gate_last   <= gate_clipped ? period_last_new : 12'(gate_end - 13'(gate_end != 13'd0));
      group_last  <= shots_per_group - 12'd1;
      frame_last  <= groups_per_frame - 12'd1;
    end
  end

endmodule
