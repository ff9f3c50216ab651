// Writes what slice 0 sees at its ports in a run of the top bench, for the
// slice bench to replay. Not part of any bench.
module edh_slice_stream;
  import edh_pkg::*;

  edh_tb tb ();

  int     file;
  string  path;
  longint cycle;
  bit     released;
  bit     offered;
  longint offer_cycle;
  bit     last_ready;
  bit     last_reset;
  bit     half_seen;
  longint events;
  longint frames;
  longint results;
  longint busy;

  initial begin
    path = "build/edh_slice_workload.txt";
    void'($value$plusargs("stream=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", path);
  end

  // events, res_ready and rst_n at each clk_core edge, counted from the first
  // edge at which the slice's rst_n pin is high
  always @(posedge tb.dut.u_slice0.clk_core) begin
    if (!released && tb.dut.u_slice0.rst_n === 1'b1) begin
      released = 1;
      cycle = 0;
      last_reset = 1'b1;
      last_ready = tb.dut.u_slice0.res_ready;
      $fdisplay(file, "R %0d %0d", cycle, last_ready);
    end else if (released) begin
      cycle++;
    end

    if (released) begin
      if (tb.dut.u_slice0.rst_n !== last_reset) begin
        last_reset = tb.dut.u_slice0.rst_n;
        $fdisplay(file, "X %0d %0d", cycle, last_reset);
      end
      if (tb.dut.u_slice0.res_ready !== last_ready) begin
        last_ready = tb.dut.u_slice0.res_ready;
        $fdisplay(file, "R %0d %0d", cycle, last_ready);
      end

      if (tb.dut.u_slice0.ev_valid === 1'b1) begin
        if (!offered) begin
          offered = 1;
          offer_cycle = cycle;
        end
        if (tb.dut.u_slice0.ev_ready === 1'b1) begin
          $fdisplay(file, "E %0d %0d %06h", offer_cycle, cycle, tb.dut.u_slice0.ev_data);
          events++;
          if (tb.dut.u_slice0.ev_data[2:0] == TYPE_FRAME)
            frames++;
          offered = 0;
        end else begin
          busy++;
        end
      end else begin
        offered = 0;
      end
    end
  end

  always @(posedge tb.dut.u_slice0.clk_half) begin
    if (released && !half_seen) begin
      half_seen = 1;
      $fdisplay(file, "H %0d", cycle);
    end
    if (released && tb.dut.u_slice0.res_valid === 1'b1 && tb.dut.u_slice0.res_ready === 1'b1)
      results++;
  end

  final begin
    $fdisplay(file, "# events %0d frames %0d results %0d busy %0d cycles %0d",
              events, frames, results, busy, cycle);
    $fclose(file);
  end

endmodule
