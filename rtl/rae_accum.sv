module rae_accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               smp_valid,
  input  logic [11:0]        smp,
  input  logic [17:0]        smp_tag,
  output logic               pass1_done,
  output logic               pass2_done,
  output logic signed [31:0] mean_ang,
  output logic signed [31:0] mean_xy,
  input  logic               prof_rd_en,
  input  logic [1:0]         prof_rd_sel,
  input  logic [7:0]         prof_rd_addr,
  output logic [31:0]        prof_rd_data,
  input  logic               mem_rd_en,
  input  logic               mem_rd_sel,
  input  logic [7:0]         mem_rd_addr,
  output logic [31:0]        mem_rd_data
);

  localparam logic [1:0] SOURCE_ANGLE = 2'd0;
  localparam logic [1:0] SOURCE_ROW = 2'd1;
  localparam logic [1:0] SOURCE_COLUMN = 2'd2;

  logic        gated_clk;
  logic        gate_en;

  logic        in_valid;
  logic [11:0] in_sample;
  logic [17:0] in_tag;
  logic        pass2_seen;
  logic        in_pass2;

  logic [18:0] group_sum;
  logic [18:0] group_total;
  logic        group_write;
  logic        group_pass2;
  logic        group_last;
  logic [7:0]  group_address;
  logic [18:0] group_data;
  logic [25:0] total;
  logic [25:0] total_next;
  logic [17:0] mean_angle;
  logic [18:0] mean_raster;

  logic        column_read;
  logic        column_valid1;
  logic        column_valid2;
  logic [11:0] column_sample1;
  logic [11:0] column_sample2;
  logic [6:0]  column_address1;
  logic [6:0]  column_address2;
  logic        column_first1;
  logic        column_first2;
  logic        column_last1;
  logic        column_last2;
  logic        column_write;
  logic        column_write_last;
  logic [6:0]  column_write_address;
  logic [18:0] column_write_data;

  logic        read_request;
  logic [1:0]  read_source;
  logic [7:0]  read_address;
  logic        read_pending;
  logic [1:0]  read_pending_source;
  logic [1:0]  data_source;

  logic        angle_write;
  logic        angle_read;
  logic        row_write;
  logic        row_read;
  logic        column_port_read;

  logic [17:0] angle_dout;
  logic [18:0] row_dout;
  logic [18:0] column_dout;
  logic [13:0] unused_angle_dout;
  logic [12:0] unused_row_dout;
  logic [12:0] unused_column_dout;
  logic [17:0] angle_capture;
  logic [18:0] row_capture;
  logic [18:0] column_capture;
  logic [18:0] read_data;

  assign gate_en = smp_valid | prof_rd_en | mem_rd_en | in_valid | column_valid1 | column_valid2
                 | column_write | group_write | read_pending | pass1_done | pass2_done;

  rae_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // sample input register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_sample <= smp;
    in_tag <= smp_tag;
  end

  // pass 1 tags never set bit 16, so a pass 2 is known from its first row on
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass2_seen <= 1'b0;
    end else if (in_valid) begin
      pass2_seen <= in_tag[16] | (pass2_seen & ~in_tag[17]);
    end
  end

  assign in_pass2 = in_tag[16] | pass2_seen;

  // angle and row sums
  assign group_total = group_sum + 19'(in_sample);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= 19'd0;
    end else if (in_valid) begin
      group_sum <= in_tag[15] ? 19'd0 : group_total;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_write <= 1'b0;
    end else begin
      group_write <= in_valid & in_tag[15];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_tag[15]) begin
      group_pass2 <= in_pass2;
      group_last <= in_tag[17];
      group_address <= in_tag[7:0];
      group_data <= group_total;
    end
  end

  // profile total and means
  assign total_next = total + 26'(group_data);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 26'd0;
    end else if (group_write) begin
      total <= group_last ? 26'd0 : total_next;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_angle <= 18'd0;
      mean_raster <= 19'd0;
    end else if (group_write && group_last) begin
      if (group_pass2) begin
        mean_raster <= total_next[25:7];
      end else begin
        mean_angle <= total_next[25:8];
      end
    end
  end

  assign mean_ang = {14'd0, mean_angle};
  assign mean_xy = {13'd0, mean_raster};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass1_done <= 1'b0;
    end else begin
      pass1_done <= group_write & group_last & ~group_pass2;
    end
  end

  // column read-modify-write
  assign column_read = in_valid & in_pass2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid1 <= 1'b0;
      column_valid2 <= 1'b0;
      column_write <= 1'b0;
    end else begin
      column_valid1 <= column_read;
      column_valid2 <= column_valid1;
      column_write <= column_valid2;
    end
  end

  always_ff @(posedge gated_clk) begin
    column_sample1 <= in_sample;
    column_address1 <= in_tag[14:8];
    column_first1 <= in_tag[16];
    column_last1 <= in_tag[17];
    column_sample2 <= column_sample1;
    column_address2 <= column_address1;
    column_first2 <= column_first1;
    column_last2 <= column_last1;
  end

  // the first row is written, not added, so no clearing pass is needed
  always_ff @(posedge gated_clk) begin
    if (column_valid2) begin
      column_write_address <= column_address2;
      column_write_last <= column_last2;
      if (column_first2) begin
        column_write_data <= 19'(column_sample2);
      end else begin
        column_write_data <= column_capture + 19'(column_sample2);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass2_done <= 1'b0;
    end else begin
      pass2_done <= column_write & column_write_last;
    end
  end

  // read requests, correlator first
  always_comb begin
    read_request = prof_rd_en | mem_rd_en;
    read_source = prof_rd_sel;
    read_address = prof_rd_addr;
    if (!prof_rd_en) begin
      read_address = mem_rd_addr;
      read_source = SOURCE_ANGLE;
      if (mem_rd_sel) begin
        read_address = {1'b0, mem_rd_addr[6:0]};
        read_source = mem_rd_addr[7] ? SOURCE_COLUMN : SOURCE_ROW;
      end
    end
  end

  assign angle_write = group_write & ~group_pass2;
  assign row_write = group_write & group_pass2;
  assign angle_read = read_request & (read_source == SOURCE_ANGLE);
  assign row_read = read_request & (read_source == SOURCE_ROW);
  assign column_port_read = column_read | (read_request & (read_source == SOURCE_COLUMN));

  // memories
  rae_sram_sp256x32 u_ang (
    .clk  (clk),
    .men  (angle_write | angle_read),
    .wen  (angle_write),
    .ren  (angle_read & ~angle_write),
    .addr (angle_write ? group_address : read_address),
    .din  ({13'd0, group_data}),
    .dout ({unused_angle_dout, angle_dout})
  );

  rae_sram_sp256x32 u_row (
    .clk  (clk),
    .men  (row_write | row_read),
    .wen  (row_write),
    .ren  (row_read & ~row_write),
    .addr (row_write ? group_address : read_address),
    .din  ({13'd0, group_data}),
    .dout ({unused_row_dout, row_dout})
  );

  rae_sram_dp256x32 u_col (
    .clk     (clk),
    .wr_en   (column_write),
    .wr_addr ({1'b0, column_write_address}),
    .wr_data ({13'd0, column_write_data}),
    .rd_en   (column_port_read),
    .rd_addr (column_read ? {1'b0, in_tag[14:8]} : read_address),
    .rd_data ({unused_column_dout, column_dout})
  );

  // read data is captured at the macro outputs with no logic in front, and
  // only the bits that a profile word can reach are kept
  always_ff @(posedge gated_clk) begin
    angle_capture <= angle_dout;
    row_capture <= row_dout;
    column_capture <= column_dout;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pending_source <= SOURCE_ANGLE;
      data_source <= SOURCE_ANGLE;
    end else begin
      read_pending <= read_request;
      read_pending_source <= read_source;
      if (read_pending) begin
        data_source <= read_pending_source;
      end
    end
  end

  always_comb begin
    case (data_source)
      SOURCE_ROW: read_data = row_capture;
      SOURCE_COLUMN: read_data = column_capture;
      default: read_data = 19'(angle_capture);
    endcase
  end

  assign prof_rd_data = {13'd0, read_data};
  assign mem_rd_data = {13'd0, read_data};

  // local rules
  assert property (@(posedge clk) rst_n !== 1'b1 || !(prof_rd_en && prof_rd_sel == 2'd3));
  assert property (@(posedge clk) rst_n !== 1'b1 || !(group_write && (angle_read || row_read)));
  assert property (@(posedge clk) rst_n !== 1'b1 || !(column_read && read_request));

endmodule
