module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam realtime PERIOD = 40ns;

  logic       scan_clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // shift mode: both clock pins take the scan clock, the resets stay released
  zelkova_rae dut (
    .clk            (scan_clock),
    .rst_n          (1'b1),
    .ctl_clk        (scan_clock),
    .ctl_rst_n      (1'b1),
    .s_axis_tdata   (32'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .res_data       (),
    .res_valid      (),
    .res_ready      (1'b0),
    .irq            (),
    .s_axil_awaddr  (12'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // each chain gets its own sequence from a 16-bit maximal-length LFSR.
  // The first pass fills the chain from an unknown state, and the two that
  // follow are checked bit by bit, a chain's length after they went in.
  initial begin : shift
    int          cycles;
    int          checked [CHAINS];
    int          mismatches [CHAINS];
    int          first [CHAINS];
    logic [15:0] lfsr [CHAINS];
    bit          sent [CHAINS][$];
    bit          failed;

    cycles = 0;
    foreach (LENGTH[chain]) begin
      cycles = LENGTH[chain] > cycles ? LENGTH[chain] : cycles;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 4099);
      checked[chain] = 0;
      mismatches[chain] = 0;
      first[chain] = -1;
    end
    cycles = 3 * cycles;

    // sample and drive in the low phase, halfway between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (LENGTH[chain]) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0)
              first[chain] = cycle;
            mismatches[chain]++;
          end
        end
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #(PERIOD / 2) scan_clock = 1'b1;
      #(PERIOD / 2) scan_clock = 1'b0;
    end

    failed = 0;
    foreach (LENGTH[chain]) begin
      $display("scan chain %0d: %0d checked, %0d mismatches, first at cycle %0d",
               chain, checked[chain], mismatches[chain], first[chain]);
      failed |= mismatches[chain] != 0 || checked[chain] == 0;
    end
    if (failed)
      $error("scan shift: a chain lost or changed bits");
    $finish;
  end

endmodule
