// the store's heaviest legal load: a frame streaming into one half of the
// store while the other half is read in pass 1 of the frame before it
module rae_store_window_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        s_axis_tuser,
  input logic        s_axis_tlast
);

  localparam int unsigned FRAME_BEATS = 4096;
  localparam int unsigned PASS1_CYCLES = 16384;

  int unsigned cycle = 0;
  int unsigned frame_beats = 0;
  int unsigned pass_start = 0;
  bit          pass_running = 0;
  bit          found = 0;
  bit          in_window = 0;
  realtime     window_from = 0;
  realtime     window_to = 0;
  int unsigned window_beats = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      frame_beats = 0;
      pass_running = 0;
      in_window = 0;
    end else begin
      if (pass_running && cycle - pass_start >= PASS1_CYCLES) begin
        pass_running = 0;
        if (in_window)
          found = 1;
        in_window = 0;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (s_axis_tuser)
          frame_beats = 0;
        frame_beats++;
        if (pass_running && !found) begin
          if (!in_window) begin
            in_window = 1;
            window_from = $realtime;
            window_beats = 0;
          end
          window_to = $realtime;
          window_beats++;
        end
        if (frame_beats == FRAME_BEATS) begin
          frame_beats = 0;
          if (in_window)
            found = 1;
          in_window = 0;
          pass_running = 1;
          pass_start = cycle;
        end
      end
    end
  end

  final begin
    if (found || in_window)
      $display("store window: %0d beats from %0.3f ns to %0.3f ns", window_beats, window_from, window_to);
    else
      $display("store window: none, no frame streamed during a pass 1");
  end

endmodule

bind zelkova_rae_tb rae_store_window_probe u_store_window_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_tuser  (s_axis_tuser),
  .s_axis_tlast  (s_axis_tlast)
);
