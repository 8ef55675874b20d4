module rae_regfile (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        ctl_active,
  output logic        phase_toggle,
  output logic        hold,
  output logic        profile_select,
  output logic [2:0]  irq_enable,
  output logic [15:0] centre_x,
  output logic [15:0] centre_y,
  output logic [4:0]  shift_ang,
  output logic [4:0]  shift_xy,
  output logic [2:0]  irq_clear,
  output logic        window_request,
  output logic        window_write,
  output logic [1:0]  window_select,
  output logic [7:0]  window_address,
  output logic [31:0] window_wdata,
  input  logic        core_ready,
  input  logic        status_busy,
  input  logic        status_ready,
  input  logic        status_means,
  input  logic        status_result,
  input  logic        status_waiting,
  input  logic [2:0]  irq_status,
  input  logic [31:0] frame_count,
  input  logic [63:0] result,
  input  logic [31:0] error_count,
  input  logic        window_done,
  input  logic [31:0] window_rdata
);

  localparam logic [9:0] AddressId = 10'h000;
  localparam logic [9:0] AddressCtrl = 10'h001;
  localparam logic [9:0] AddressStatus = 10'h002;
  localparam logic [9:0] AddressIrqStatus = 10'h003;
  localparam logic [9:0] AddressIrqEnable = 10'h004;
  localparam logic [9:0] AddressCentre = 10'h005;
  localparam logic [9:0] AddressShift = 10'h006;
  localparam logic [9:0] AddressFrameCount = 10'h007;
  localparam logic [9:0] AddressResultLow = 10'h008;
  localparam logic [9:0] AddressResultHigh = 10'h009;
  localparam logic [9:0] AddressErrorCount = 10'h00A;
  localparam logic [23:0] Identifier = 24'h5A4B01;

  logic        write_ready;
  logic        read_ready;
  logic        window_busy;
  logic        bresp_error;
  logic        rresp_error;

  logic        idle;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_window;
  logic        read_window;
  logic        write_core;
  logic        read_core;
  logic        write_refused;
  logic        read_refused;
  logic        write_fire;
  logic        read_fire;
  logic        write_slot;
  logic [31:0] read_value;
  logic [7:0]  revision;

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bresp = {bresp_error, 1'b0};
  assign s_axil_rresp = {rresp_error, 1'b0};

  // address decode
  assign idle = ~write_ready & ~read_ready & ~window_busy & ~s_axil_bvalid & ~s_axil_rvalid;
  assign write_word = s_axil_awaddr[11:2];
  assign read_word = s_axil_araddr[11:2];
  assign write_window = s_axil_awaddr[11:10] != 2'd0;
  assign read_window = s_axil_araddr[11:10] != 2'd0;
  assign write_core = (write_word == AddressIrqStatus) | ((write_word >= AddressFrameCount) & (write_word <= AddressErrorCount));
  assign read_core = (read_word == AddressIrqStatus) | ((read_word >= AddressFrameCount) & (read_word <= AddressErrorCount));
  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign read_fire = read_ready & s_axil_arvalid;
  assign write_slot = write_fire & ~write_window & (~write_core | core_ready);

  // window refusals
  assign write_refused = ~status_ready | (s_axil_awaddr[11:10] == 2'd3) | (s_axil_wstrb != 4'hF);
  assign read_refused = ~status_ready;

  // layout revision, from tie cells that a metal-only change can reconnect
  rae_revision u_revision (
    .revision (revision)
  );

  // register read
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      AddressId: read_value = {Identifier, revision};
      AddressCtrl: read_value = {30'd0, profile_select, hold};
      AddressStatus: read_value = {26'd0, status_waiting, status_result, status_means, ~core_ready, status_ready, status_busy};
      AddressIrqStatus: read_value = {29'd0, irq_status};
      AddressIrqEnable: read_value = {29'd0, irq_enable};
      AddressCentre: read_value = {centre_y, centre_x};
      AddressShift: read_value = {19'd0, shift_xy, 3'd0, shift_ang};
      AddressFrameCount: read_value = frame_count;
      AddressResultLow: read_value = result[31:0];
      AddressResultHigh: read_value = result[63:32];
      AddressErrorCount: read_value = error_count;
      default: read_value = 32'd0;
    endcase
  end

  // phase and reset state for the core
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_active <= 1'b0;
      phase_toggle <= 1'b0;
    end else begin
      ctl_active <= 1'b1;
      phase_toggle <= ~phase_toggle;
    end
  end

  // access sequencing
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      window_busy <= 1'b0;
      window_request <= 1'b0;
      irq_clear <= 3'd0;
      s_axil_bvalid <= 1'b0;
      bresp_error <= 1'b0;
      s_axil_rvalid <= 1'b0;
      rresp_error <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      one_response : assert (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1);
      done_expected : assert (window_done !== 1'b1 || window_busy);
      window_request <= 1'b0;
      irq_clear <= 3'd0;

      write_ready <= 1'b0;
      read_ready <= 1'b0;
      if (idle && s_axil_awvalid && s_axil_wvalid) begin
        write_ready <= 1'b1;
      end else if (idle && s_axil_arvalid) begin
        read_ready <= 1'b1;
      end

      if (write_fire) begin
        if (write_window && !write_refused) begin
          window_busy <= 1'b1;
          window_request <= 1'b1;
        end else begin
          s_axil_bvalid <= 1'b1;
          bresp_error <= write_window | (write_core & ~core_ready);
        end
        if (write_slot && write_word == AddressIrqStatus) begin
          irq_clear <= s_axil_wdata[2:0] & {3{s_axil_wstrb[0]}};
        end
      end

      if (read_fire) begin
        if (read_window && !read_refused) begin
          window_busy <= 1'b1;
          window_request <= 1'b1;
        end else begin
          s_axil_rvalid <= 1'b1;
          rresp_error <= read_window | (read_core & ~core_ready);
          s_axil_rdata <= (read_window | (read_core & ~core_ready)) ? 32'd0 : read_value;
        end
      end

      // a core reset ends an outstanding window access and drops its late response
      if (window_busy && !core_ready) begin
        window_busy <= 1'b0;
        s_axil_bvalid <= window_write;
        bresp_error <= 1'b1;
        s_axil_rvalid <= ~window_write;
        rresp_error <= 1'b1;
        s_axil_rdata <= 32'd0;
      end else if (window_busy && window_done) begin
        window_busy <= 1'b0;
        s_axil_bvalid <= window_write;
        bresp_error <= 1'b0;
        s_axil_rvalid <= ~window_write;
        rresp_error <= 1'b0;
        s_axil_rdata <= window_write ? 32'd0 : window_rdata;
      end

      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // window request, held until the response
  always_ff @(posedge ctl_clk) begin
    if (write_fire) begin
      window_write <= 1'b1;
      window_select <= s_axil_awaddr[11:10];
      window_address <= s_axil_awaddr[9:2];
      window_wdata <= s_axil_wdata;
    end else if (read_fire) begin
      window_write <= 1'b0;
      window_select <= s_axil_araddr[11:10];
      window_address <= s_axil_araddr[9:2];
    end
  end

  // control registers
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      hold <= 1'b1;
      profile_select <= 1'b0;
      irq_enable <= 3'd0;
      centre_x <= 16'h4000;
      centre_y <= 16'h4000;
      shift_ang <= 5'd0;
      shift_xy <= 5'd0;
    end else if (write_slot) begin
      if (write_word == AddressCtrl && s_axil_wstrb[0]) begin
        hold <= s_axil_wdata[0];
        profile_select <= s_axil_wdata[1];
      end
      if (write_word == AddressIrqEnable && s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[2:0];
      end
      if (write_word == AddressCentre) begin
        if (s_axil_wstrb[0]) begin
          centre_x[7:0] <= s_axil_wdata[7:0];
        end
        if (s_axil_wstrb[1]) begin
          centre_x[15:8] <= s_axil_wdata[15:8];
        end
        if (s_axil_wstrb[2]) begin
          centre_y[7:0] <= s_axil_wdata[23:16];
        end
        if (s_axil_wstrb[3]) begin
          centre_y[15:8] <= s_axil_wdata[31:24];
        end
      end
      if (write_word == AddressShift) begin
        if (s_axil_wstrb[0]) begin
          shift_ang <= s_axil_wdata[4:0];
        end
        if (s_axil_wstrb[1]) begin
          shift_xy <= s_axil_wdata[12:8];
        end
      end
    end
  end

endmodule
