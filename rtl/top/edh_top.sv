module edh_top
  import edh_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [3:0]    ev_valid,
  input  logic [103:0]  ev_data,
  output logic [3:0]    ev_ready,
  input  logic          clk_pt,
  input  logic          rst_pt_n,
  input  logic [73:0]   pt_in,
  output logic [73:0]   pt_out,
  output logic          host_valid,
  output logic [63:0]   host_data,
  input  logic          host_ready,
  output logic          shot_fire,
  output logic          shot_gate,
  output logic          shot_group,
  output logic          shot_frame,
  input  logic          shot_sync,
  output logic          phase_half,
  output logic          phase_qtr,
  input  logic          scan_en,
  input  logic          test_mode,
  // the top's own chains (scan_in[19:16]) are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out
);

  localparam int FIFO_BITS = LPIX_BITS + TS_BITS + 2;

  logic                                clk_core_gated;
  logic                                clk_half;
  logic                                clk_qtr;
  logic                                rst_core_n;
  logic                                rst_half_n;
  logic                                rst_qtr_n;
  logic                                rst_pass_n;

  logic [3:0]                          event_taken;
  logic                                frame_open;
  logic                                lane_room;
  logic                                quiet;
  logic [3:0][3:0]                     head_route;
  logic [3:0]                          head_eog;
  logic [3:0]                          head_config;
  logic [3:0][LPIX_BITS-1:0]           head_local;
  logic [3:0][TS_BITS-1:0]             head_time;
  logic [3:0]                          head_take;

  logic [2:0]                          queue_write_pointer;
  logic [2:0]                          queue_read_pointer;
  logic [3:0][1:0]                     queue_kind;

  logic [3:0][4:0]                     fifo_level;
  logic [3:0][3:0]                     push_fill;
  logic [3:0][3:0][FIFO_BITS-1:0]      push_word;

  logic                                config_write;
  logic [3:0]                          config_address;
  logic [TS_BITS-1:0]                  config_value;
  logic                                frame_load;
  logic [TS_BITS-1:0]                  initial_step;
  logic [11:0]                         period_last;
  logic [11:0]                         gate_start;
  logic [12:0]                         gate_stop;
  logic [11:0]                         gate_last;
  logic [11:0]                         group_last;
  logic [11:0]                         frame_last;

  logic [3:0]                          slice_ev_valid;
  logic [3:0][SEV_BITS-1:0]            slice_ev_data;
  logic [3:0]                          slice_ev_ready;
  logic [3:0]                          res_valid;
  logic [3:0][RES_BITS-1:0]            res_data;
  logic [3:0]                          res_ready;

  logic [1:0]                          bank_write;
  logic [1:0][9:0]                     bank_address;
  logic [1:0][HOST_BITS-1:0]           bank_data;
  logic                                frame_complete;
  logic                                frame_done_parity;
  logic                                collect_open;
  logic                                drained_parity;

  // clocks
  edh_clock_divider u_clock_divider (
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .clk_core_gated (clk_core_gated),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .phase_half     (phase_half),
    .phase_qtr      (phase_qtr)
  );

  // resets
  edh_reset_sync u_reset_core (
    .clk       (clk_core_gated),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  edh_reset_sync u_reset_half (
    .clk       (clk_half),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_half_n)
  );

  edh_reset_sync u_reset_qtr (
    .clk       (clk_qtr),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_qtr_n)
  );

  edh_reset_sync u_reset_pass (
    .clk       (clk_pt),
    .rst_in_n  (rst_pt_n),
    .test_mode (test_mode),
    .rst_out_n (rst_pass_n)
  );

  // event lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    edh_lane_input #(
      .CONFIG_LANE (i == 0)
    ) u_lane (
      .clk         (clk_core_gated),
      .rst_n       (rst_core_n),
      .ev_valid    (ev_valid[i]),
      .ev_data     (ev_data[26*i +: 26]),
      .ev_ready    (ev_ready[i]),
      .frame_open  (frame_open),
      .fifo_room   (lane_room),
      .event_taken (event_taken[i]),
      .head_route  (head_route[i]),
      .head_eog    (head_eog[i]),
      .head_config (head_config[i]),
      .head_local  (head_local[i]),
      .head_time   (head_time[i]),
      .head_take   (head_take[i])
    );
  end

  edh_crossbar u_crossbar (
    .clk                 (clk_core_gated),
    .rst_n               (rst_core_n),
    .event_taken         (event_taken),
    .head_route          (head_route),
    .head_eog            (head_eog),
    .head_config         (head_config),
    .head_local          (head_local),
    .head_time           (head_time),
    .head_take           (head_take),
    .frame_open          (frame_open),
    .lane_room           (lane_room),
    .quiet               (quiet),
    .queue_write_pointer (queue_write_pointer),
    .queue_kind          (queue_kind),
    .queue_read_pointer  (queue_read_pointer),
    .fifo_level          (fifo_level),
    .push_fill           (push_fill),
    .push_word           (push_word),
    .initial_step        (initial_step),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_value        (config_value),
    .frame_load          (frame_load)
  );

  edh_config u_config (
    .clk            (clk_core_gated),
    .rst_n          (rst_core_n),
    .config_write   (config_write),
    .config_address (config_address),
    .config_value   (config_value),
    .frame_load     (frame_load),
    .initial_step   (initial_step),
    .period_last    (period_last),
    .gate_start     (gate_start),
    .gate_stop      (gate_stop),
    .gate_last      (gate_last),
    .group_last     (group_last),
    .frame_last     (frame_last)
  );

  edh_shot_sequencer u_shot_sequencer (
    .clk                 (clk_qtr),
    .rst_n               (rst_qtr_n),
    .shot_sync           (shot_sync),
    .period_last         (period_last),
    .gate_start          (gate_start),
    .gate_stop           (gate_stop),
    .gate_last           (gate_last),
    .group_last          (group_last),
    .frame_last          (frame_last),
    .frame_done_parity   (frame_done_parity),
    .quiet               (quiet),
    .queue_read_pointer  (queue_read_pointer),
    .queue_write_pointer (queue_write_pointer),
    .queue_kind          (queue_kind),
    .shot_fire           (shot_fire),
    .shot_gate           (shot_gate),
    .shot_group          (shot_group),
    .shot_frame          (shot_frame)
  );

  // slices and their fifos
  for (genvar s = 0; s < 4; s++) begin : g_fifo
    edh_event_fifo u_fifo (
      .clk            (clk_core_gated),
      .rst_n          (rst_core_n),
      .push_fill      (push_fill[s]),
      .push_word      (push_word[s]),
      .level          (fifo_level[s]),
      .drained_parity (drained_parity),
      .ev_valid       (slice_ev_valid[s]),
      .ev_data        (slice_ev_data[s]),
      .ev_ready       (slice_ev_ready[s])
    );
  end

  edh_slice u_slice0 (
    .clk_core  (clk_core_gated),
    .clk_half  (clk_half),
    .rst_n     (rst_n),
    .ev_valid  (slice_ev_valid[0]),
    .ev_data   (slice_ev_data[0]),
    .ev_ready  (slice_ev_ready[0]),
    .res_valid (res_valid[0]),
    .res_data  (res_data[0]),
    .res_ready (res_ready[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  edh_slice u_slice1 (
    .clk_core  (clk_core_gated),
    .clk_half  (clk_half),
    .rst_n     (rst_n),
    .ev_valid  (slice_ev_valid[1]),
    .ev_data   (slice_ev_data[1]),
    .ev_ready  (slice_ev_ready[1]),
    .res_valid (res_valid[1]),
    .res_data  (res_data[1]),
    .res_ready (res_ready[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  edh_slice u_slice2 (
    .clk_core  (clk_core_gated),
    .clk_half  (clk_half),
    .rst_n     (rst_n),
    .ev_valid  (slice_ev_valid[2]),
    .ev_data   (slice_ev_data[2]),
    .ev_ready  (slice_ev_ready[2]),
    .res_valid (res_valid[2]),
    .res_data  (res_data[2]),
    .res_ready (res_ready[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  edh_slice u_slice3 (
    .clk_core  (clk_core_gated),
    .clk_half  (clk_half),
    .rst_n     (rst_n),
    .ev_valid  (slice_ev_valid[3]),
    .ev_data   (slice_ev_data[3]),
    .ev_ready  (slice_ev_ready[3]),
    .res_valid (res_valid[3]),
    .res_data  (res_data[3]),
    .res_ready (res_ready[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // results
  edh_result_collector u_result_collector (
    .clk               (clk_half),
    .rst_n             (rst_half_n),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .collect_open      (collect_open),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_data         (bank_data),
    .frame_complete    (frame_complete),
    .frame_done_parity (frame_done_parity)
  );

  edh_result_buffer u_result_buffer (
    .clk            (clk_half),
    .rst_n          (rst_half_n),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_data      (bank_data),
    .frame_complete (frame_complete),
    .collect_open   (collect_open),
    .drained_parity (drained_parity),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_ready     (host_ready)
  );

  // pass-through bus
  edh_pass_through u_pass_through (
    .clk    (clk_pt),
    .rst_n  (rst_pass_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  assign scan_out[19:16] = 4'b0000;

endmodule
