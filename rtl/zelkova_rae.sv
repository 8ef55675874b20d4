module zelkova_rae (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        irq,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int LANES = 10;

  logic                core_reset_n;
  logic                control_reset_n;

  logic                engine_free;
  logic                wr_valid;
  logic                wr_frame;
  logic [6:0]          wr_line;
  logic [4:0]          wr_beat;
  logic                wr_last;
  logic [31:0]         wr_data;
  logic                frame_start;
  logic                frame_buf;
  logic                frame_err;
  logic                stream_err;

  logic                proc_frame;
  logic                rd_valid;
  logic [3:0][8:0]     rd_addr;
  logic [3:0][2:0]     rd_sel;
  logic [3:0][7:0]     rd_pix;

  logic                pass1_start;
  logic                pass2_start;
  logic [15:0]         pass_cx;
  logic [15:0]         pass_cy;
  logic                pt_valid;
  logic signed [17:0]  pt_x;
  logic signed [17:0]  pt_y;
  logic [17:0]         pt_tag;

  logic                nb_valid;
  logic [3:0][7:0]     nb_pix;
  logic [7:0]          nb_fx;
  logic [7:0]          nb_fy;
  logic [17:0]         nb_tag;

  logic                smp_valid;
  logic [11:0]         smp;
  logic [17:0]         smp_tag;

  logic                pass1_done;
  logic                pass2_done;
  logic signed [31:0]  mean_ang;
  logic signed [31:0]  mean_xy;
  logic                prof_rd_en;
  logic [1:0]          prof_rd_sel;
  logic [7:0]          prof_rd_addr;
  logic [31:0]         prof_rd_data;
  logic                mem_rd_en;
  logic                mem_rd_sel;
  logic [7:0]          mem_rd_addr;
  logic [31:0]         mem_rd_data;

  logic                ref_sum_start;
  logic                ref_sum_done;
  logic                ang_start;
  logic [4:0]          frame_shift_ang;
  logic                ang_done;
  logic [7:0]          rot;
  logic [31:0]         peak;
  logic                xy_start;
  logic [4:0]          frame_shift_xy;
  logic                xy_done;
  logic [7:0]          tx;
  logic [7:0]          ty;
  logic                mem_en;
  logic                mem_we;
  logic                mem_sel;
  logic [7:0]          mem_addr;
  logic [31:0]         mem_wdata;
  logic [31:0]         mem_rdata;

  logic                engine_hold;
  logic                publish;
  logic [2:0]          irq_clear;
  logic                engine_busy;
  logic                engine_ready;
  logic                means_valid;
  logic [2:0]          irq_status;
  logic [31:0]         frame_count;
  logic [31:0]         error_count;

  logic                ctl_active;
  logic                phase_toggle;
  logic                ctl_hold;
  logic                profile_select;
  logic [2:0]          irq_enable;
  logic [15:0]         centre_x;
  logic [15:0]         centre_y;
  logic [4:0]          shift_ang;
  logic [4:0]          shift_xy;
  logic [2:0]          irq_clear_request;
  logic                window_request;
  logic                window_write;
  logic [1:0]          window_select;
  logic [7:0]          window_address;
  logic [31:0]         window_wdata;
  logic                core_ready;
  logic                status_busy;
  logic                status_ready;
  logic                status_means;
  logic                status_result;
  logic                status_waiting;
  logic                last_beat_waiting;
  logic                window_done;
  logic [31:0]         window_rdata;

  // resets
  rae_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rae_reset_sync u_ctl_rst (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (control_reset_n)
  );

  // pixel path
  rae_pixel_writer u_writer (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .engine_free   (engine_free),
    .wr_valid      (wr_valid),
    .wr_frame      (wr_frame),
    .wr_line       (wr_line),
    .wr_beat       (wr_beat),
    .wr_last       (wr_last),
    .wr_data       (wr_data),
    .frame_start   (frame_start),
    .frame_buf     (frame_buf),
    .frame_err     (frame_err),
    .stream_err    (stream_err),
    .last_beat_waiting (last_beat_waiting)
  );

  rae_image_store u_store (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_frame    (wr_frame),
    .wr_line     (wr_line),
    .wr_beat     (wr_beat),
    .wr_last     (wr_last),
    .wr_data     (wr_data),
    .frame_start (frame_start),
    .proc_frame  (proc_frame),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_sel      (rd_sel),
    .rd_pix      (rd_pix)
  );

  // sample path
  rae_resampler u_resampler (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_en     (scan_en),
    .pass1_start (pass1_start),
    .pass2_start (pass2_start),
    .pass_cx     (pass_cx),
    .pass_cy     (pass_cy),
    .pass_rot    (rot),
    .pt_valid    (pt_valid),
    .pt_x        (pt_x),
    .pt_y        (pt_y),
    .pt_tag      (pt_tag)
  );

  rae_gather u_gather (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .test_en  (scan_en),
    .pt_valid (pt_valid),
    .pt_x     (pt_x),
    .pt_y     (pt_y),
    .pt_tag   (pt_tag),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr),
    .rd_sel   (rd_sel),
    .rd_pix   (rd_pix),
    .nb_valid (nb_valid),
    .nb_pix   (nb_pix),
    .nb_fx    (nb_fx),
    .nb_fy    (nb_fy),
    .nb_tag   (nb_tag)
  );

  rae_interp u_interp (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .test_en   (scan_en),
    .nb_valid  (nb_valid),
    .nb_pix    (nb_pix),
    .nb_fx     (nb_fx),
    .nb_fy     (nb_fy),
    .nb_tag    (nb_tag),
    .smp_valid (smp_valid),
    .smp       (smp),
    .smp_tag   (smp_tag)
  );

  // profiles and correlation
  rae_accum u_accum (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp          (smp),
    .smp_tag      (smp_tag),
    .pass1_done   (pass1_done),
    .pass2_done   (pass2_done),
    .mean_ang     (mean_ang),
    .mean_xy      (mean_xy),
    .prof_rd_en   (prof_rd_en),
    .prof_rd_sel  (prof_rd_sel),
    .prof_rd_addr (prof_rd_addr),
    .prof_rd_data (prof_rd_data),
    .mem_rd_en    (mem_rd_en),
    .mem_rd_sel   (mem_rd_sel),
    .mem_rd_addr  (mem_rd_addr),
    .mem_rd_data  (mem_rd_data)
  );

  rae_correlator #(
    .LANES (LANES)
  ) u_corr (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_en       (scan_en),
    .ref_sum_start (ref_sum_start),
    .ref_sum_done  (ref_sum_done),
    .ang_start     (ang_start),
    .shift_ang     (frame_shift_ang),
    .mean_ang      (mean_ang),
    .ang_done      (ang_done),
    .rot           (rot),
    .peak          (peak),
    .xy_start      (xy_start),
    .shift_xy      (frame_shift_xy),
    .mean_xy       (mean_xy),
    .xy_done       (xy_done),
    .tx            (tx),
    .ty            (ty),
    .prof_rd_en    (prof_rd_en),
    .prof_rd_sel   (prof_rd_sel),
    .prof_rd_addr  (prof_rd_addr),
    .prof_rd_data  (prof_rd_data),
    .mem_en        (mem_en),
    .mem_we        (mem_we),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (mem_rdata)
  );

  // engine control
  rae_sequencer u_seq (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .frame_start     (frame_start),
    .frame_buf       (frame_buf),
    .frame_err       (frame_err),
    .stream_err      (stream_err),
    .engine_free     (engine_free),
    .proc_frame      (proc_frame),
    .hold            (engine_hold),
    .publish         (publish),
    .stream_waiting  (last_beat_waiting),
    .status_waiting  (status_waiting),
    .irq_clear       (irq_clear),
    .irq_enable      (irq_enable),
    .centre_x        (centre_x),
    .centre_y        (centre_y),
    .shift_ang       (shift_ang),
    .shift_xy        (shift_xy),
    .pass1_start     (pass1_start),
    .pass2_start     (pass2_start),
    .pass_cx         (pass_cx),
    .pass_cy         (pass_cy),
    .pass1_done      (pass1_done),
    .pass2_done      (pass2_done),
    .ref_sum_start   (ref_sum_start),
    .ref_sum_done    (ref_sum_done),
    .ang_start       (ang_start),
    .frame_shift_ang (frame_shift_ang),
    .ang_done        (ang_done),
    .rot             (rot),
    .peak            (peak),
    .xy_start        (xy_start),
    .frame_shift_xy  (frame_shift_xy),
    .xy_done         (xy_done),
    .tx              (tx),
    .ty              (ty),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .irq             (irq),
    .engine_busy     (engine_busy),
    .engine_ready    (engine_ready),
    .means_valid     (means_valid),
    .irq_status      (irq_status),
    .frame_count     (frame_count),
    .error_count     (error_count)
  );

  // control crossing
  rae_ctl_bridge u_bridge (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .ctl_active        (ctl_active),
    .phase_toggle      (phase_toggle),
    .ctl_hold          (ctl_hold),
    .profile_select    (profile_select),
    .irq_clear_request (irq_clear_request),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_select     (window_select),
    .window_address    (window_address),
    .window_wdata      (window_wdata),
    .core_ready        (core_ready),
    .status_busy       (status_busy),
    .status_ready      (status_ready),
    .status_means      (status_means),
    .status_result     (status_result),
    .status_waiting    (status_waiting),
    .window_done       (window_done),
    .window_rdata      (window_rdata),
    .engine_hold       (engine_hold),
    .publish           (publish),
    .irq_clear         (irq_clear),
    .engine_busy       (engine_busy),
    .engine_ready      (engine_ready),
    .means_valid       (means_valid),
    .result_valid      (res_valid),
    .stream_waiting    (last_beat_waiting),
    .mem_en            (mem_en),
    .mem_we            (mem_we),
    .mem_sel           (mem_sel),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_rdata         (mem_rdata),
    .mem_rd_en         (mem_rd_en),
    .mem_rd_sel        (mem_rd_sel),
    .mem_rd_addr       (mem_rd_addr),
    .mem_rd_data       (mem_rd_data)
  );

  rae_regfile u_regs (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (control_reset_n),
    .s_axil_awaddr     (s_axil_awaddr[11:2]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr[11:2]),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .ctl_active        (ctl_active),
    .phase_toggle      (phase_toggle),
    .hold              (ctl_hold),
    .profile_select    (profile_select),
    .irq_enable        (irq_enable),
    .centre_x          (centre_x),
    .centre_y          (centre_y),
    .shift_ang         (shift_ang),
    .shift_xy          (shift_xy),
    .irq_clear         (irq_clear_request),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_select     (window_select),
    .window_address    (window_address),
    .window_wdata      (window_wdata),
    .core_ready        (core_ready),
    .status_busy       (status_busy),
    .status_ready      (status_ready),
    .status_means      (status_means),
    .status_result     (status_result),
    .status_waiting    (status_waiting),
    .irq_status        (irq_status),
    .frame_count       (frame_count),
    .result            (res_data),
    .error_count       (error_count),
    .window_done       (window_done),
    .window_rdata      (window_rdata)
  );

  // chains are stitched by the layout flow
  assign scan_out = 8'd0;

endmodule
