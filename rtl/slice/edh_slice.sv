module edh_slice
  import edh_pkg::*;
#(
  parameter int NUM_BINS = 8
) (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic [23:0] ev_data,
  output logic        ev_ready,
  output logic        res_valid,
  output logic [61:0] res_data,
  input  logic        res_ready,
  // chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int WORD_BITS   = 128;
  localparam int TOTAL_BITS  = $clog2(31 * NUM_BINS + 1);
  localparam int QUEUE_DEPTH = 8;
  localparam int RESULT_BITS = RES_BITS - LPIX_BITS;

  logic                   core_rst_n;
  logic                   half_rst_n;

  logic                   sram_read_enable;
  logic [LPIX_BITS-1:0]   sram_read_address;
  logic [WORD_BITS-1:0]   sram_read_data;
  logic                   sram_write_enable;
  logic [LPIX_BITS-1:0]   sram_write_address;
  logic [WORD_BITS-1:0]   sram_write_data;

  logic                   event_write_enable;
  logic [LPIX_BITS-1:0]   event_write_address;
  logic [WORD_BITS-1:0]   event_write_data;
  logic                   init_write_enable;
  logic [LPIX_BITS-1:0]   init_write_address;
  logic                   init_done;
  logic                   extract_write_enable;
  logic [LPIX_BITS-1:0]   extract_write_address;
  logic                   fill_write_enable;
  logic [LPIX_BITS-1:0]   fill_write_address;
  logic [WORD_BITS-1:0]   initial_word;

  logic                   extract_read;
  logic [LPIX_BITS-1:0]   extract_address;
  logic                   frame_drained;
  logic                   extract_done;
  logic [WORD_BITS-1:0]   forward_word;
  logic [TOTAL_BITS-1:0]  forward_total;

  logic                   result_push;
  logic [RESULT_BITS-1:0] result_data;
  logic                   result_taken;

  // resets
  edh_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  edh_reset_sync u_half_reset (
    .clk       (clk_half),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (half_rst_n)
  );

  // event pipeline
  edh_event_pipeline #(
    .NUM_BINS   (NUM_BINS),
    .WORD_BITS  (WORD_BITS),
    .TOTAL_BITS (TOTAL_BITS)
  ) u_pipeline (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ev_valid        (ev_valid),
    .ev_data         (ev_data),
    .ev_ready        (ev_ready),
    .resume          (init_done || extract_done),
    .extract_read    (extract_read),
    .extract_address (extract_address),
    .frame_drained   (frame_drained),
    .forward_word    (forward_word),
    .forward_total   (forward_total),
    .read_enable     (sram_read_enable),
    .read_address    (sram_read_address),
    .read_data       (sram_read_data),
    .write_enable    (event_write_enable),
    .write_address   (event_write_address),
    .write_data      (event_write_data)
  );

  // initializer
  edh_initializer u_initializer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .write_enable  (init_write_enable),
    .write_address (init_write_address),
    .done          (init_done)
  );

  // peak extractor
  edh_peak_extractor #(
    .NUM_BINS    (NUM_BINS),
    .WORD_BITS   (WORD_BITS),
    .TOTAL_BITS  (TOTAL_BITS),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .RESULT_BITS (RESULT_BITS)
  ) u_extractor (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (frame_drained),
    .word          (forward_word),
    .total         (forward_total),
    .taken         (result_taken),
    .read          (extract_read),
    .read_address  (extract_address),
    .write_enable  (extract_write_enable),
    .write_address (extract_write_address),
    .push          (result_push),
    .push_data     (result_data),
    .done          (extract_done)
  );

  // result port
  edh_result_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .RESULT_BITS (RESULT_BITS)
  ) u_result_port (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .push       (result_push),
    .push_data  (result_data),
    .taken      (result_taken),
    .clk_half   (clk_half),
    .half_rst_n (half_rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

  // initial word, evenly spaced boundaries and zero counts
  always_comb begin
    initial_word = '0;
    for (int k = 0; k < NUM_BINS - 1; k++) begin
      initial_word[12*k +: 12] = 12'(((k + 1) * 4096) / NUM_BINS);
    end
  end

  // port B: event write-back, or the initial word from the initializer or the extractor
  assign fill_write_enable = init_write_enable || extract_write_enable;
  assign fill_write_address = init_write_enable ? init_write_address : extract_write_address;

  assign sram_write_enable = event_write_enable || fill_write_enable;
  assign sram_write_address = fill_write_enable ? fill_write_address : event_write_address;
  assign sram_write_data = fill_write_enable ? initial_word : event_write_data;

  // pixel word, 32 bits to each SRAM at the same address
  for (genvar m = 0; m < 4; m++) begin : g_sram
    edh_sram_2p512x32 u_sram (
      .clk           (clk_core),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data[32*m +: 32]),
      .write_enable  (sram_write_enable),
      .write_address (sram_write_address),
      .write_data    (sram_write_data[32*m +: 32])
    );
  end

  assign scan_out = '0;

endmodule
