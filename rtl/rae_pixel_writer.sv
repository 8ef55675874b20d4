module rae_pixel_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        engine_free,
  output logic        wr_valid,
  output logic        wr_frame,
  output logic [6:0]  wr_line,
  output logic [4:0]  wr_beat,
  output logic        wr_last,
  output logic [31:0] wr_data,
  output logic        frame_start,
  output logic        frame_buf,
  output logic        frame_err,
  output logic        stream_err,
  output logic        last_beat_waiting
);

  logic       ready;
  logic       in_frame;
  logic       last_line;
  logic       buffer;
  logic       error;
  logic [6:0] line;
  logic [5:0] beat;

  logic       accept;
  logic       start;
  logic       in_range;
  logic [6:0] line_index;
  logic [4:0] beat_index;
  logic       short_line;
  logic       long_line;
  logic       error_event;
  logic       frame_end;

  // last-beat hold
  assign s_axis_tready = ready & ~(last_line & s_axis_tlast & ~engine_free);

  // a frame's last beat refused
  assign last_beat_waiting = s_axis_tvalid & ~s_axis_tready & s_axis_tlast & last_line;

  // beat decode
  assign accept = s_axis_tvalid & s_axis_tready;
  assign start = s_axis_tuser;
  assign in_range = start | (in_frame & ~beat[5]);
  assign line_index = start ? 7'd0 : line;
  assign beat_index = start ? 5'd0 : beat[4:0];
  assign short_line = in_range & s_axis_tlast & (beat_index != 5'd31);
  assign long_line = in_frame & ~start & (beat == 6'd32);
  assign error_event = (start & in_frame) | short_line | long_line;
  assign frame_end = in_frame & ~start & s_axis_tlast & last_line;

  // line and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_frame <= 1'b0;
      last_line <= 1'b0;
      buffer <= 1'b0;
      error <= 1'b0;
      line <= 7'd0;
      beat <= 6'd0;
    end else begin
      ready <= 1'b1;
      if (accept && start) begin
        in_frame <= 1'b1;
        last_line <= 1'b0;
        error <= error_event;
        line <= s_axis_tlast ? 7'd1 : 7'd0;
        beat <= s_axis_tlast ? 6'd0 : 6'd1;
      end else if (accept && in_frame && s_axis_tlast) begin
        in_frame <= ~last_line;
        last_line <= (line == 7'd126);
        error <= error | error_event;
        line <= line + 7'd1;
        beat <= 6'd0;
        buffer <= buffer ^ last_line;
      end else if (accept && in_frame) begin
        error <= error | error_event;
        beat <= beat + {5'd0, ~beat[5] | ~beat[0]};
      end
    end
  end

  // beat to the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_frame <= 1'b0;
    end else begin
      wr_valid <= accept & in_range;
      wr_frame <= buffer;
    end
  end

  always_ff @(posedge clk) begin
    wr_line <= line_index;
    wr_beat <= beat_index;
    wr_last <= s_axis_tlast;
    wr_data <= s_axis_tdata;
  end

  // frame hand-over and errors
  assign frame_buf = wr_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_err <= 1'b0;
      stream_err <= 1'b0;
    end else begin
      last_beat_waits : assert (rst_n !== 1'b1 || !(accept && frame_end) || engine_free);
      frame_start <= accept & frame_end;
      frame_err <= accept & frame_end & (error | error_event);
      stream_err <= accept & error_event;
    end
  end

endmodule
