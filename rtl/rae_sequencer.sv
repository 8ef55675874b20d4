module rae_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        frame_buf,
  input  logic        frame_err,
  input  logic        stream_err,
  output logic        engine_free,
  output logic        proc_frame,
  input  logic        hold,
  input  logic        publish,
  input  logic        stream_waiting,
  input  logic        status_waiting,
  input  logic [2:0]  irq_clear,
  input  logic [2:0]  irq_enable,
  input  logic [15:0] centre_x,
  input  logic [15:0] centre_y,
  input  logic [4:0]  shift_ang,
  input  logic [4:0]  shift_xy,
  output logic        pass1_start,
  output logic        pass2_start,
  output logic [15:0] pass_cx,
  output logic [15:0] pass_cy,
  input  logic        pass1_done,
  input  logic        pass2_done,
  output logic        ref_sum_start,
  input  logic        ref_sum_done,
  output logic        ang_start,
  output logic [4:0]  frame_shift_ang,
  input  logic        ang_done,
  input  logic [7:0]  rot,
  input  logic [31:0] peak,
  output logic        xy_start,
  output logic [4:0]  frame_shift_xy,
  input  logic        xy_done,
  input  logic [7:0]  tx,
  input  logic [7:0]  ty,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        irq,
  output logic        engine_busy,
  output logic        engine_ready,
  output logic        means_valid,
  output logic [2:0]  irq_status,
  output logic [31:0] frame_count,
  output logic [31:0] error_count
);

  typedef enum logic [2:0] {
    Idle,
    Pass1,
    Angular,
    Pass2,
    Translation,
    Record
  } state_t;

  state_t      state;
  logic        means_busy;
  logic        frame_error;
  logic        error_pending;
  logic        waiting_seen;

  logic        idle;
  logic        sum_start;
  logic        present;
  logic        stream_event;
  logic [1:0]  error_step;
  logic [32:0] error_sum;
  logic        waiting_rise;
  logic [2:0]  irq_set;

  assign idle = state == Idle;
  assign engine_busy = ~idle;
  assign engine_ready = hold & idle & ~engine_free & ~frame_start & ~means_busy;
  assign sum_start = idle & ~frame_start & ~hold & ~means_valid & ~means_busy;
  assign present = (state == Record) & publish;

  // frame phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      pass1_start <= 1'b0;
      ang_start <= 1'b0;
      pass2_start <= 1'b0;
      xy_start <= 1'b0;
      proc_frame <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      taken_when_idle : assert (frame_start !== 1'b1 || idle);
      pass1_start <= 1'b0;
      ang_start <= 1'b0;
      pass2_start <= 1'b0;
      xy_start <= 1'b0;
      case (state)
        Idle: begin
          if (frame_start) begin
            state <= Pass1;
            pass1_start <= 1'b1;
            proc_frame <= frame_buf;
            frame_error <= frame_err;
          end
        end
        Pass1: begin
          if (pass1_done) begin
            state <= Angular;
            ang_start <= 1'b1;
          end
        end
        Angular: begin
          if (ang_done) begin
            state <= Pass2;
            pass2_start <= 1'b1;
          end
        end
        Pass2: begin
          if (pass2_done) begin
            state <= Translation;
            xy_start <= 1'b1;
          end
        end
        Translation: begin
          if (xy_done) begin
            state <= Record;
          end
        end
        default: begin
          if (publish) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  // the copy follows the control registers while idle and stops in the cycle
  // of frame_start, so it keeps the values sampled at the edge that accepted
  // the frame's last beat.
  always_ff @(posedge clk) begin
    if (idle && !frame_start) begin
      pass_cx <= centre_x;
      pass_cy <= centre_y;
      frame_shift_ang <= shift_ang;
      frame_shift_xy <= shift_xy;
    end
  end

  // hand-over and reference means
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_free <= 1'b0;
      ref_sum_start <= 1'b0;
      means_busy <= 1'b0;
      means_valid <= 1'b0;
    end else begin
      engine_free <= idle & ~frame_start & ~hold & means_valid & (~res_valid | res_ready);
      ref_sum_start <= sum_start;
      if (sum_start) begin
        means_busy <= 1'b1;
      end else if (ref_sum_done) begin
        means_busy <= 1'b0;
      end
      if (hold) begin
        means_valid <= 1'b0;
      end else if (ref_sum_done) begin
        means_valid <= 1'b1;
      end
    end
  end

  // result record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
      res_valid <= 1'b0;
      frame_count <= 32'd0;
    end else begin
      record_free : assert (present !== 1'b1 || !res_valid);
      if (present) begin
        res_data <= {peak, 3'd0, frame_error, frame_count[3:0], ty, tx, rot};
        res_valid <= 1'b1;
        frame_count <= frame_count + 32'd1;
      end else if (res_valid && res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // a frame's last beat refused
  // the flag is copied for the control domain at publish edges only, so a
  // rise in the cycle before such an edge is found from the flag one cycle
  // back and the copy taken at the last publish edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_seen <= 1'b0;
    end else begin
      waiting_seen <= stream_waiting;
    end
  end

  assign waiting_rise = waiting_seen ? ~status_waiting : stream_waiting;

  // interrupt status and error count
  assign stream_event = stream_err | error_pending;
  assign error_step = {stream_err & error_pending, stream_err ^ error_pending};
  assign error_sum = {1'b0, error_count} + {31'd0, error_step};
  assign irq_set = {waiting_rise, stream_event, present};

  // status read by the control domain changes only when publish is high. an
  // error in any other cycle waits one cycle, and such cycles never come two
  // in a row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      error_count <= 32'd0;
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      pending_single : assert (publish === 1'b1 || stream_err !== 1'b1 || error_pending !== 1'b1);
      if (publish) begin
        error_pending <= 1'b0;
        error_count <= error_sum[32] ? 32'hFFFFFFFF : error_sum[31:0];
        irq_status <= irq_set | (irq_status & ~irq_clear);
      end else begin
        error_pending <= stream_event;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
