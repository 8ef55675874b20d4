module rae_image_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            wr_valid,
  input  logic            wr_frame,
  input  logic [6:0]      wr_line,
  input  logic [4:0]      wr_beat,
  input  logic [31:0]     wr_data,
  input  logic            proc_frame,
  input  logic            rd_valid,
  input  logic [3:0][8:0] rd_addr,
  input  logic [3:0][2:0] rd_sel,
  output logic [3:0][7:0] rd_pix
);

  // rd_pix is valid 5 cycles after rd_valid

  logic [1:0][1:0]       write_enable;
  logic [8:0]            write_address;
  logic [31:0]           write_data;
  logic [3:0]            write_mask;

  logic [1:0]            read_enable;
  logic [1:0]            read_enable_delayed;
  logic [1:0]            gate_enable;
  logic [3:0][8:0]       read_address;
  logic [3:0][2:0]       select_issue;
  logic [3:0][2:0]       select_access;
  logic [3:0][2:0]       select_final;
  logic [4:1]            read_frame;

  logic [1:0][3:0]       macro_enable;
  logic [1:0][3:0]       macro_write;
  logic [1:0][3:0]       macro_read;
  logic [1:0][3:0][8:0]  macro_address;
  logic [1:0][3:0][63:0] macro_data;
  logic [1:0][3:0][63:0] macro_mask;
  logic [1:0][3:0][63:0] dout;
  logic [1:0][3:0]       gated_clock;

  logic [63:0]           capture_f0_p0;
  logic [63:0]           capture_f0_p1;
  logic [63:0]           capture_f0_p2;
  logic [63:0]           capture_f0_p3;
  logic [63:0]           capture_f1_p0;
  logic [63:0]           capture_f1_p1;
  logic [63:0]           capture_f1_p2;
  logic [63:0]           capture_f1_p3;
  logic [7:0]            pixel_f0_p0;
  logic [7:0]            pixel_f0_p1;
  logic [7:0]            pixel_f0_p2;
  logic [7:0]            pixel_f0_p3;
  logic [7:0]            pixel_f1_p0;
  logic [7:0]            pixel_f1_p1;
  logic [7:0]            pixel_f1_p2;
  logic [7:0]            pixel_f1_p3;

  // bit 8i+k of a word is bit i of pixel k
  function automatic logic [7:0] select_pixel(input logic [63:0] word, input logic [2:0] position);
    logic [7:0] group;
    logic [7:0] pixel;
    for (int i = 0; i < 8; i++) begin
      group = word[8 * i +: 8];
      pixel[i] = group[position];
    end
    return pixel;
  endfunction

  // write registers, enables by frame and line parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        for (int c = 0; c < 2; c++) begin
          write_enable[f][c] <= wr_valid & (wr_frame == f[0]) & (wr_line[0] == c[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {wr_line[6:1], wr_beat[4:2]};
    write_data <= wr_data;
    write_mask <= 4'b0001 << wr_beat[1:0];
  end

  // read issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_enable_delayed <= '0;
      gate_enable <= '0;
    end else begin
      read_write_apart : assert (rst_n !== 1'b1 || ((read_enable[0] == 1'b0 || write_enable[0] == 2'b00) && (read_enable[1] == 1'b0 || write_enable[1] == 2'b00)));
      for (int f = 0; f < 2; f++) begin
        read_enable[f] <= rd_valid & (proc_frame == f[0]);
      end
      read_enable_delayed <= read_enable;
      gate_enable <= read_enable | read_enable_delayed;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= rd_addr;
    select_issue <= rd_sel;
    select_access <= select_issue;
    select_final <= select_access;
    read_frame[1] <= proc_frame;
    read_frame[4:2] <= read_frame[3:1];
  end

  // macro inputs
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 4; p++) begin
        macro_write[f][p] = write_enable[f][p / 2];
        macro_read[f][p] = read_enable[f];
        macro_enable[f][p] = macro_write[f][p] | macro_read[f][p];
        macro_address[f][p] = macro_write[f][p] ? write_address : read_address[p];
        for (int i = 0; i < 8; i++) begin
          for (int k = 0; k < 8; k++) begin
            macro_data[f][p][8 * i + k] = write_data[8 * (2 * (k % 2) + p % 2) + i];
            macro_mask[f][p][8 * i + k] = write_mask[k / 2];
          end
        end
      end
    end
  end

  // frame 0 macros
  rae_sram_sp512x64 u_f0_p0 (
    .clk  (clk),
    .men  (macro_enable[0][0]),
    .wen  (macro_write[0][0]),
    .ren  (macro_read[0][0]),
    .addr (macro_address[0][0]),
    .din  (macro_data[0][0]),
    .bm   (macro_mask[0][0]),
    .dout (dout[0][0])
  );

  rae_sram_sp512x64 u_f0_p1 (
    .clk  (clk),
    .men  (macro_enable[0][1]),
    .wen  (macro_write[0][1]),
    .ren  (macro_read[0][1]),
    .addr (macro_address[0][1]),
    .din  (macro_data[0][1]),
    .bm   (macro_mask[0][1]),
    .dout (dout[0][1])
  );

  rae_sram_sp512x64 u_f0_p2 (
    .clk  (clk),
    .men  (macro_enable[0][2]),
    .wen  (macro_write[0][2]),
    .ren  (macro_read[0][2]),
    .addr (macro_address[0][2]),
    .din  (macro_data[0][2]),
    .bm   (macro_mask[0][2]),
    .dout (dout[0][2])
  );

  rae_sram_sp512x64 u_f0_p3 (
    .clk  (clk),
    .men  (macro_enable[0][3]),
    .wen  (macro_write[0][3]),
    .ren  (macro_read[0][3]),
    .addr (macro_address[0][3]),
    .din  (macro_data[0][3]),
    .bm   (macro_mask[0][3]),
    .dout (dout[0][3])
  );

  // frame 1 macros
  rae_sram_sp512x64 u_f1_p0 (
    .clk  (clk),
    .men  (macro_enable[1][0]),
    .wen  (macro_write[1][0]),
    .ren  (macro_read[1][0]),
    .addr (macro_address[1][0]),
    .din  (macro_data[1][0]),
    .bm   (macro_mask[1][0]),
    .dout (dout[1][0])
  );

  rae_sram_sp512x64 u_f1_p1 (
    .clk  (clk),
    .men  (macro_enable[1][1]),
    .wen  (macro_write[1][1]),
    .ren  (macro_read[1][1]),
    .addr (macro_address[1][1]),
    .din  (macro_data[1][1]),
    .bm   (macro_mask[1][1]),
    .dout (dout[1][1])
  );

  rae_sram_sp512x64 u_f1_p2 (
    .clk  (clk),
    .men  (macro_enable[1][2]),
    .wen  (macro_write[1][2]),
    .ren  (macro_read[1][2]),
    .addr (macro_address[1][2]),
    .din  (macro_data[1][2]),
    .bm   (macro_mask[1][2]),
    .dout (dout[1][2])
  );

  rae_sram_sp512x64 u_f1_p3 (
    .clk  (clk),
    .men  (macro_enable[1][3]),
    .wen  (macro_write[1][3]),
    .ren  (macro_read[1][3]),
    .addr (macro_address[1][3]),
    .din  (macro_data[1][3]),
    .bm   (macro_mask[1][3]),
    .dout (dout[1][3])
  );

  // capture clock gates, open for the capture and pixel select of a read
  rae_clock_gate u_gate_f0_p0 (
    .clk     (clk),
    .en      (gate_enable[0]),
    .test_en (test_en),
    .gclk    (gated_clock[0][0])
  );

  rae_clock_gate u_gate_f0_p1 (
    .clk     (clk),
    .en      (gate_enable[0]),
    .test_en (test_en),
    .gclk    (gated_clock[0][1])
  );

  rae_clock_gate u_gate_f0_p2 (
    .clk     (clk),
    .en      (gate_enable[0]),
    .test_en (test_en),
    .gclk    (gated_clock[0][2])
  );

  rae_clock_gate u_gate_f0_p3 (
    .clk     (clk),
    .en      (gate_enable[0]),
    .test_en (test_en),
    .gclk    (gated_clock[0][3])
  );

  rae_clock_gate u_gate_f1_p0 (
    .clk     (clk),
    .en      (gate_enable[1]),
    .test_en (test_en),
    .gclk    (gated_clock[1][0])
  );

  rae_clock_gate u_gate_f1_p1 (
    .clk     (clk),
    .en      (gate_enable[1]),
    .test_en (test_en),
    .gclk    (gated_clock[1][1])
  );

  rae_clock_gate u_gate_f1_p2 (
    .clk     (clk),
    .en      (gate_enable[1]),
    .test_en (test_en),
    .gclk    (gated_clock[1][2])
  );

  rae_clock_gate u_gate_f1_p3 (
    .clk     (clk),
    .en      (gate_enable[1]),
    .test_en (test_en),
    .gclk    (gated_clock[1][3])
  );

  // read capture at the macro outputs, then pixel select
  always_ff @(posedge gated_clock[0][0]) begin
    capture_f0_p0 <= dout[0][0];
    pixel_f0_p0 <= select_pixel(capture_f0_p0, select_final[0]);
  end

  always_ff @(posedge gated_clock[0][1]) begin
    capture_f0_p1 <= dout[0][1];
    pixel_f0_p1 <= select_pixel(capture_f0_p1, select_final[1]);
  end

  always_ff @(posedge gated_clock[0][2]) begin
    capture_f0_p2 <= dout[0][2];
    pixel_f0_p2 <= select_pixel(capture_f0_p2, select_final[2]);
  end

  always_ff @(posedge gated_clock[0][3]) begin
    capture_f0_p3 <= dout[0][3];
    pixel_f0_p3 <= select_pixel(capture_f0_p3, select_final[3]);
  end

  always_ff @(posedge gated_clock[1][0]) begin
    capture_f1_p0 <= dout[1][0];
    pixel_f1_p0 <= select_pixel(capture_f1_p0, select_final[0]);
  end

  always_ff @(posedge gated_clock[1][1]) begin
    capture_f1_p1 <= dout[1][1];
    pixel_f1_p1 <= select_pixel(capture_f1_p1, select_final[1]);
  end

  always_ff @(posedge gated_clock[1][2]) begin
    capture_f1_p2 <= dout[1][2];
    pixel_f1_p2 <= select_pixel(capture_f1_p2, select_final[2]);
  end

  always_ff @(posedge gated_clock[1][3]) begin
    capture_f1_p3 <= dout[1][3];
    pixel_f1_p3 <= select_pixel(capture_f1_p3, select_final[3]);
  end

  // frame select
  always_ff @(posedge clk) begin
    rd_pix[0] <= read_frame[4] ? pixel_f1_p0 : pixel_f0_p0;
    rd_pix[1] <= read_frame[4] ? pixel_f1_p1 : pixel_f0_p1;
    rd_pix[2] <= read_frame[4] ? pixel_f1_p2 : pixel_f0_p2;
    rd_pix[3] <= read_frame[4] ? pixel_f1_p3 : pixel_f0_p3;
  end

endmodule
