module rae_ctl_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_active,
  input  logic        phase_toggle,
  input  logic        ctl_hold,
  input  logic        profile_select,
  input  logic [2:0]  irq_clear_request,
  input  logic        window_request,
  input  logic        window_write,
  input  logic [1:0]  window_select,
  input  logic [7:0]  window_address,
  input  logic [31:0] window_wdata,
  output logic        core_ready,
  output logic        status_busy,
  output logic        status_ready,
  output logic        status_means,
  output logic        status_result,
  output logic        status_waiting,
  output logic        window_done,
  output logic [31:0] window_rdata,
  output logic        engine_hold,
  output logic        publish,
  output logic [2:0]  irq_clear,
  input  logic        engine_busy,
  input  logic        engine_ready,
  input  logic        means_valid,
  input  logic        result_valid,
  input  logic        stream_waiting,
  output logic        mem_en,
  output logic        mem_we,
  output logic        mem_sel,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,
  output logic        mem_rd_en,
  output logic        mem_rd_sel,
  output logic [7:0]  mem_rd_addr,
  input  logic [31:0] mem_rd_data
);

  logic       recent_active;
  logic       recent_toggle;
  logic       older_active;
  logic       older_toggle;
  logic [1:0] history;
  logic       window_issued;

  logic       phase_valid;
  logic       ctl_quiet;
  logic       slot;
  logic       take_window;
  logic       profile_window;

  // phase tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_active <= 1'b0;
      recent_toggle <= 1'b0;
      older_active <= 1'b0;
      older_toggle <= 1'b0;
      history <= 2'd0;
    end else begin
      phase_rule : assert (phase_valid !== 1'b1 || ctl_active !== 1'b1 || slot == (phase_toggle != recent_toggle));
      recent_active <= ctl_active;
      recent_toggle <= phase_toggle;
      older_active <= recent_active;
      older_toggle <= recent_toggle;
      history <= {history[0], 1'b1};
    end
  end

  // a slot is a core cycle that starts at a control edge. control events are
  // taken, and data read by the control domain changes, only at the end of a
  // slot, which falls mid-way between two control edges.
  assign phase_valid = recent_active & older_active;
  assign ctl_quiet = history[1] & ~recent_active & ~older_active;
  assign slot = phase_valid & (recent_toggle == older_toggle);
  assign publish = slot | ctl_quiet;

  assign engine_hold = ctl_hold | ~phase_valid;
  assign irq_clear = irq_clear_request & {3{slot}};

  // exported reset state and status copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      status_busy <= 1'b0;
      status_ready <= 1'b0;
      status_means <= 1'b0;
      status_result <= 1'b0;
      status_waiting <= 1'b0;
    end else if (publish) begin
      core_ready <= 1'b1;
      status_busy <= engine_busy;
      status_ready <= engine_ready;
      status_means <= means_valid;
      status_result <= result_valid;
      status_waiting <= stream_waiting;
    end
  end

  // window access
  assign take_window = slot & window_request;
  assign profile_window = window_select == 2'd3;
  assign mem_sel = window_select[1];
  assign mem_addr = window_address;
  assign mem_wdata = window_wdata;
  assign mem_rd_sel = profile_select;
  assign mem_rd_addr = window_address;
  assign window_rdata = profile_window ? mem_rd_data : mem_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_rd_en <= 1'b0;
      window_issued <= 1'b0;
      window_done <= 1'b0;
    end else begin
      taken_once : assert (take_window !== 1'b1 || !(window_issued || window_done));
      mem_en <= take_window & ~profile_window;
      mem_we <= take_window & ~profile_window & window_write;
      mem_rd_en <= take_window & profile_window;
      if (!phase_valid) begin
        window_issued <= 1'b0;
        window_done <= 1'b0;
      end else if (slot) begin
        window_issued <= take_window;
        window_done <= window_issued;
      end
    end
  end

endmodule
