module rae_image_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            wr_valid,
  input  logic            wr_frame,
  input  logic [6:0]      wr_line,
  input  logic [4:0]      wr_beat,
  input  logic            wr_last,
  input  logic [31:0]     wr_data,
  input  logic            frame_start,
  input  logic            proc_frame,
  input  logic            rd_valid,
  input  logic [3:0][8:0] rd_addr,
  input  logic [3:0][2:0] rd_sel,
  output logic [3:0][7:0] rd_pix
);

  // rd_pix is valid 5 cycles after rd_valid

  logic [1:0]            write_beat;
  logic                  write_frame;
  logic [8:0]            write_address;
  logic [1:0]            write_slot;
  logic                  write_last;
  logic [31:0]           write_data;

  logic [1:0][31:0]      hold_data;
  logic [1:0]            held;
  logic [1:0]            hold_pair;
  logic [1:0][8:0]       hold_address;
  logic [1:0]            hold_frame;
  logic [1:0]            flush_request;
  logic                  reset_released;
  logic                  reset_flushed;
  logic                  restart_flush;

  logic [1:0]            completes;
  logic [1:0]            flush;
  logic [1:0]            direct;
  logic [1:0]            collect;
  logic [1:0]            hold_clock;
  logic [1:0]            channel_frame;
  logic [1:0][8:0]       channel_address;
  logic [1:0][3:0]       channel_mask;
  logic [1:0][3:0][31:0] channel_beats;

  logic [1:0]            read_request;
  logic [1:0]            request_delayed;
  logic [1:0]            select_enable;
  logic [3:0]            read_issue;
  logic [3:0]            capture_issue;
  logic [3:0]            read_valid;
  logic [3:0]            read_stale;
  logic [3:0]            read_hit;
  logic [3:0]            store_write;
  logic [3:0][8:0]       read_address;
  logic [3:0][2:0]       select_issue;
  logic [3:0][2:0]       select_access;
  logic [3:0][2:0]       select_final;
  logic [4:1]            read_frame;

  logic [1:0][3:0]       macro_enable;
  logic [1:0][3:0]       macro_write;
  logic [1:0][3:0]       macro_read;
  logic [1:0]            frame_write;
  logic [1:0][3:0][8:0]  macro_address;
  logic [1:0][3:0][63:0] macro_data;
  logic [1:0][3:0][63:0] macro_mask;
  logic [1:0][3:0][63:0] dout;
  logic [1:0][3:0]       capture_clock;
  logic [1:0]            select_clock;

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

  // beat registers, one channel a line parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        write_beat[c] <= wr_valid & (wr_line[0] == c[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_frame <= wr_frame;
    write_address <= {wr_line[6:1], wr_beat[4:2]};
    write_slot <= wr_beat[1:0];
    write_last <= wr_last;
    write_data <= wr_data;
  end

  // write decision of each channel
  // A plane word is written in two halves, each in the cycle of its second
  // beat (beat 1 or 3 of the word) or of the beat that ends its line. A
  // held beat that no later beat will complete (its line was cut by a
  // restart or a reset) is flushed when the channel starts its next half,
  // or after a reset. A beat that ends its line in the same cycle as such a
  // flush is held and written in the next cycle, which is free because the
  // next beat of the stream belongs to the other line parity or starts a
  // half. Held beats are always the first of a half, so only the even
  // positions of a word can come from the hold register.
  always_comb begin
    restart_flush = reset_released & ~reset_flushed;
    for (int c = 0; c < 2; c++) begin
      completes[c] = write_beat[c] & (write_slot[0] | write_last);
      flush[c] = held[c] & ((write_beat[c] & ~write_slot[0]) | flush_request[c] | restart_flush);
      direct[c] = completes[c] & ~flush[c];
      collect[c] = write_beat[c] & ~direct[c];

      channel_frame[c] = flush[c] ? hold_frame[c] : write_frame;
      channel_address[c] = flush[c] ? hold_address[c] : write_address;
      channel_mask[c] = ({4{held[c] & (flush[c] | direct[c])}} & (4'b0001 << {hold_pair[c], 1'b0}))
                      | ({4{direct[c]}} & (4'b0001 << write_slot));
      for (int s = 0; s < 4; s += 2) begin
        channel_beats[c][s] = (direct[c] & ~write_slot[0]) ? write_data : hold_data[c];
        channel_beats[c][s + 1] = write_data;
      end
    end
  end

  // held beats
  // The held beats and their flags have no reset, so that a reset keeps the
  // beats that release 2.0 had already written. After a reset they are
  // written in the second cycle, one cycle before the first new beat can
  // reach the store.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (collect[c]) begin
        held[c] <= 1'b1;
        hold_pair[c] <= write_slot[1];
        hold_address[c] <= write_address;
        hold_frame[c] <= write_frame;
      end else if (direct[c] || flush[c] || restart_flush) begin
        held[c] <= 1'b0;
      end
      flush_request[c] <= collect[c] & completes[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_released <= 1'b0;
      reset_flushed <= 1'b0;
    end else begin
      reset_released <= 1'b1;
      reset_flushed <= reset_released;
    end
  end

  rae_clock_gate u_hold_gate_c0 (
    .clk     (clk),
    .en      (collect[0]),
    .test_en (test_en),
    .gclk    (hold_clock[0])
  );

  rae_clock_gate u_hold_gate_c1 (
    .clk     (clk),
    .en      (collect[1]),
    .test_en (test_en),
    .gclk    (hold_clock[1])
  );

  always_ff @(posedge hold_clock[0]) begin
    hold_data[0] <= write_data;
  end

  always_ff @(posedge hold_clock[1]) begin
    hold_data[1] <= write_data;
  end

  // read issue
  // Each bank keeps the address of its last read of the processing frame. A
  // read of the same word is not issued to the macro and takes the word from
  // the bank's capture register, whose clock stayed off.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      store_write[p] = macro_write[proc_frame][p];
      read_stale[p] = test_en | frame_start | (proc_frame != read_frame[1]) | store_write[p];
      read_hit[p] = read_valid[p] & ~read_stale[p] & (rd_addr[p] == read_address[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      request_delayed <= '0;
      select_enable <= '0;
      read_issue <= '0;
      capture_issue <= '0;
      read_valid <= '0;
    end else begin
      read_write_apart : assert (rst_n !== 1'b1 || ((read_request[0] == 1'b0 || frame_write[0] == 1'b0) && (read_request[1] == 1'b0 || frame_write[1] == 1'b0)));
      for (int f = 0; f < 2; f++) begin
        read_request[f] <= rd_valid & (proc_frame == f[0]);
      end
      for (int p = 0; p < 4; p++) begin
        read_issue[p] <= rd_valid & ~read_hit[p];
        read_valid[p] <= ~test_en & (rd_valid | (read_valid[p] & ~read_stale[p]));
      end
      request_delayed <= read_request;
      capture_issue <= read_issue;
      select_enable <= request_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_address <= rd_addr;
    end
    select_issue <= rd_sel;
    select_access <= select_issue;
    select_final <= select_access;
    read_frame[1] <= proc_frame;
    read_frame[4:2] <= read_frame[3:1];
  end

  // held beats never reach a frame that is read
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      half_in_order : assert (rst_n !== 1'b1 || !(write_beat[c] && write_slot[0]) || (held[c] && hold_address[c] == write_address && hold_frame[c] == write_frame && hold_pair[c] == write_slot[1]));
      deferred_half_starts : assert (rst_n !== 1'b1 || !(collect[c] && completes[c]) || !write_slot[0]);
      for (int f = 0; f < 2; f++) begin
        written_before_read : assert (rst_n !== 1'b1 || !read_request[f] || !(held[c] && hold_frame[c] == f[0]));
      end
    end
  end

  // macro inputs
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 4; p++) begin
        macro_write[f][p] = (flush[p / 2] | direct[p / 2]) & (channel_frame[p / 2] == f[0]);
        macro_read[f][p] = read_request[f] & read_issue[p];
        macro_enable[f][p] = macro_write[f][p] | macro_read[f][p];
        macro_address[f][p] = macro_write[f][p] ? channel_address[p / 2] : read_address[p];
        for (int i = 0; i < 8; i++) begin
          for (int k = 0; k < 8; k++) begin
            macro_data[f][p][8 * i + k] = channel_beats[p / 2][k / 2][8 * (2 * (k % 2) + p % 2) + i];
            macro_mask[f][p][8 * i + k] = channel_mask[p / 2][k / 2];
          end
        end
      end
      frame_write[f] = |macro_write[f];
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

  // capture clock gates, open only for the capture of an issued read
  rae_clock_gate u_gate_f0_p0 (
    .clk     (clk),
    .en      (request_delayed[0] & capture_issue[0]),
    .test_en (test_en),
    .gclk    (capture_clock[0][0])
  );

  rae_clock_gate u_gate_f0_p1 (
    .clk     (clk),
    .en      (request_delayed[0] & capture_issue[1]),
    .test_en (test_en),
    .gclk    (capture_clock[0][1])
  );

  rae_clock_gate u_gate_f0_p2 (
    .clk     (clk),
    .en      (request_delayed[0] & capture_issue[2]),
    .test_en (test_en),
    .gclk    (capture_clock[0][2])
  );

  rae_clock_gate u_gate_f0_p3 (
    .clk     (clk),
    .en      (request_delayed[0] & capture_issue[3]),
    .test_en (test_en),
    .gclk    (capture_clock[0][3])
  );

  rae_clock_gate u_gate_f1_p0 (
    .clk     (clk),
    .en      (request_delayed[1] & capture_issue[0]),
    .test_en (test_en),
    .gclk    (capture_clock[1][0])
  );

  rae_clock_gate u_gate_f1_p1 (
    .clk     (clk),
    .en      (request_delayed[1] & capture_issue[1]),
    .test_en (test_en),
    .gclk    (capture_clock[1][1])
  );

  rae_clock_gate u_gate_f1_p2 (
    .clk     (clk),
    .en      (request_delayed[1] & capture_issue[2]),
    .test_en (test_en),
    .gclk    (capture_clock[1][2])
  );

  rae_clock_gate u_gate_f1_p3 (
    .clk     (clk),
    .en      (request_delayed[1] & capture_issue[3]),
    .test_en (test_en),
    .gclk    (capture_clock[1][3])
  );

  // pixel select clock gates, open for every read
  rae_clock_gate u_select_gate_f0 (
    .clk     (clk),
    .en      (select_enable[0]),
    .test_en (test_en),
    .gclk    (select_clock[0])
  );

  rae_clock_gate u_select_gate_f1 (
    .clk     (clk),
    .en      (select_enable[1]),
    .test_en (test_en),
    .gclk    (select_clock[1])
  );

  // read capture at the macro outputs
  always_ff @(posedge capture_clock[0][0]) begin
    capture_f0_p0 <= dout[0][0];
  end

  always_ff @(posedge capture_clock[0][1]) begin
    capture_f0_p1 <= dout[0][1];
  end

  always_ff @(posedge capture_clock[0][2]) begin
    capture_f0_p2 <= dout[0][2];
  end

  always_ff @(posedge capture_clock[0][3]) begin
    capture_f0_p3 <= dout[0][3];
  end

  always_ff @(posedge capture_clock[1][0]) begin
    capture_f1_p0 <= dout[1][0];
  end

  always_ff @(posedge capture_clock[1][1]) begin
    capture_f1_p1 <= dout[1][1];
  end

  always_ff @(posedge capture_clock[1][2]) begin
    capture_f1_p2 <= dout[1][2];
  end

  always_ff @(posedge capture_clock[1][3]) begin
    capture_f1_p3 <= dout[1][3];
  end

  // pixel select
  always_ff @(posedge select_clock[0]) begin
    pixel_f0_p0 <= select_pixel(capture_f0_p0, select_final[0]);
    pixel_f0_p1 <= select_pixel(capture_f0_p1, select_final[1]);
    pixel_f0_p2 <= select_pixel(capture_f0_p2, select_final[2]);
    pixel_f0_p3 <= select_pixel(capture_f0_p3, select_final[3]);
  end

  always_ff @(posedge select_clock[1]) begin
    pixel_f1_p0 <= select_pixel(capture_f1_p0, select_final[0]);
    pixel_f1_p1 <= select_pixel(capture_f1_p1, select_final[1]);
    pixel_f1_p2 <= select_pixel(capture_f1_p2, select_final[2]);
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
