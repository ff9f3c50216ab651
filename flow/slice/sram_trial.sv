module edh_slice_trial (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic [23:0] ev_data,
  output logic        ev_ready,
  output logic        res_valid,
  output logic [61:0] res_data,
  input  logic        res_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int PORT_INPUTS = 154;
  localparam int SRAM_INPUTS = 2 * PORT_INPUTS;
  localparam int INPUTS = 4 * SRAM_INPUTS;
  localparam int OUTPUTS = 4 * 64;

  logic [INPUTS-1:0]  drive;
  logic [OUTPUTS-1:0] sample;
  logic [OUTPUTS-1:0] read_data;
  logic [61:0]        folded;

  // pin drivers, one shift register fed from the event port
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drive <= '0;
    end else if (ev_valid) begin
      drive <= {drive[INPUTS-2:0], ^ev_data ^ drive[INPUTS-1]};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic [SRAM_INPUTS-1:0] pins;

    assign pins = drive[i*SRAM_INPUTS +: SRAM_INPUTS];

    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK       (clk_core),
      .A_MEN       (pins[0]),
      .A_WEN       (pins[1]),
      .A_REN       (pins[2]),
      .A_ADDR      (pins[11:3]),
      .A_DIN       (pins[43:12]),
      .A_DLY       (pins[44]),
      .A_BM        (pins[76:45]),
      .A_BIST_CLK  (clk_core),
      .A_BIST_EN   (pins[77]),
      .A_BIST_MEN  (pins[78]),
      .A_BIST_WEN  (pins[79]),
      .A_BIST_REN  (pins[80]),
      .A_BIST_ADDR (pins[89:81]),
      .A_BIST_DIN  (pins[121:90]),
      .A_BIST_BM   (pins[153:122]),
      .A_DOUT      (read_data[i*64 +: 32]),
      .B_CLK       (clk_core),
      .B_MEN       (pins[154]),
      .B_WEN       (pins[155]),
      .B_REN       (pins[156]),
      .B_ADDR      (pins[165:157]),
      .B_DIN       (pins[197:166]),
      .B_DLY       (pins[198]),
      .B_BM        (pins[230:199]),
      .B_BIST_CLK  (clk_core),
      .B_BIST_EN   (pins[231]),
      .B_BIST_MEN  (pins[232]),
      .B_BIST_WEN  (pins[233]),
      .B_BIST_REN  (pins[234]),
      .B_BIST_ADDR (pins[243:235]),
      .B_BIST_DIN  (pins[275:244]),
      .B_BIST_BM   (pins[307:276]),
      .B_DOUT      (read_data[i*64+32 +: 32])
    );
  end

  // read data registers at the pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      ev_ready <= 1'b0;
    end else begin
      sample <= read_data;
      ev_ready <= 1'b1;
    end
  end

  always_comb begin
    folded = '0;
    for (int k = 0; k < OUTPUTS; k++) begin
      folded[k % 62] = folded[k % 62] ^ sample[k];
    end
  end

  // result port on clk_half
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (res_ready || !res_valid) begin
      res_valid <= 1'b1;
      res_data <= folded;
    end
  end

  assign scan_out = '0;

endmodule
