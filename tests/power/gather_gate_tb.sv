module gather_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POINTS = 4000;
  localparam int LATENCY = 6;
  localparam int GATE_SPAN = 7;
  localparam int HISTORY = 16;

  logic                clk = 0;
  logic                rst_n = 0;
  logic                pt_valid = 0;
  logic signed [17:0]  pt_x = '0;
  logic signed [17:0]  pt_y = '0;
  logic [17:0]         pt_tag = '0;
  logic                rd_valid;
  logic [3:0][8:0]     rd_addr;
  logic [3:0][2:0]     rd_sel;
  logic [3:0][7:0]     rd_pix;
  logic                nb_valid;
  logic [3:0][7:0]     nb_pix;
  logic [7:0]          nb_fx;
  logic [7:0]          nb_fy;
  logic [17:0]         nb_tag;

  rae_gather u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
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

  always #4 clk = ~clk;

  // image and store
  function automatic logic [7:0] pixel(int x, int y);
    return 8'((x * 37) ^ (y * 91) ^ (x * y) ^ 8'h5A);
  endfunction

  // plane p holds pixel (2 col + p % 2, 2 row + p / 2) at word {row, col[5:3]}, pixel col[2:0]
  function automatic logic [7:0] store_pixel(int plane, logic [8:0] address, logic [2:0] select);
    int column = {address[2:0], select};
    int row = address[8:3];
    return pixel(2 * column + plane % 2, 2 * row + plane / 2);
  endfunction

  // data for an address comes five edges after the address is sampled
  logic [4:0][3:0][7:0] read_line;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      read_line[0][p] <= store_pixel(p, rd_addr[p], rd_sel[p]);
    end
    read_line[4:1] <= read_line[3:0];
  end

  assign rd_pix = read_line[4];

  // points by the edge that samples them
  typedef struct {
    logic        valid;
    int          x;
    int          y;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic [17:0] tag;
  } point_t;

  point_t sent [HISTORY];
  int     edge_count = 0;
  logic   gated_edge = 0;
  int     errors = 0;
  int     gated_edges = 0;
  int     received = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge u_dut.gated_clk) begin
    gated_edge = 1;
  end

  function automatic point_t at_edge(int number);
    point_t none;
    none.valid = 0;
    if (number < 0 || number > edge_count) begin
      return none;
    end
    return sent[number % HISTORY];
  endfunction

  function automatic logic in_flight(int number);
    for (int s = number - GATE_SPAN; s <= number; s++) begin
      if (at_edge(s).valid) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("edge %0d: %s", edge_count, message);
  endtask

  // checks after each edge
  // the gated clock must pulse exactly at the edges from the one that takes
  // a point to the one that clears it from the last stage, so neither an
  // early stop nor an idle pulse passes
  always @(negedge clk) begin
    if (rst_n) begin
      point_t issued;
      point_t leaving;
      issued = at_edge(edge_count);
      leaving = at_edge(edge_count - LATENCY);
      if (gated_edge !== in_flight(edge_count)) begin
        fail($sformatf("gated clock %s", gated_edge ? "pulsed with no point in flight" : "stopped with a point in flight"));
      end
      gated_edges += gated_edge;
      if (rd_valid !== issued.valid) begin
        fail($sformatf("rd_valid %b, expected %b", rd_valid, issued.valid));
      end
      if (nb_valid !== leaving.valid) begin
        fail($sformatf("nb_valid %b, expected %b", nb_valid, leaving.valid));
      end else if (nb_valid) begin
        received++;
        if (nb_tag !== leaving.tag || nb_fx !== leaving.fx || nb_fy !== leaving.fy) begin
          fail($sformatf("tag %h fx %h fy %h, expected %h %h %h", nb_tag, nb_fx, nb_fy, leaving.tag, leaving.fx, leaving.fy));
        end
        for (int d = 0; d < 4; d++) begin
          automatic int x = leaving.x + d % 2;
          automatic int y = leaving.y + d / 2;
          automatic logic [7:0] expected = (x < 0 || x > 127 || y < 0 || y > 127) ? 8'd0 : pixel(x, y);
          if (nb_pix[d] !== expected) begin
            fail($sformatf("neighbour %0d of (%0d, %0d) is %h, expected %h", d, leaving.x, leaving.y, nb_pix[d], expected));
          end
        end
      end
    end
    gated_edge = 0;
  end

  // stimulus
  // points come back to back, after gaps of one to twelve cycles, and after
  // idle stretches, with integer parts from -3 to 130 so that neighbours
  // fall outside the image on every side
  task automatic drive(logic valid);
    point_t point;
    point.valid = valid;
    point.x = $urandom_range(133) - 3;
    point.y = $urandom_range(133) - 3;
    point.fx = 8'($urandom);
    point.fy = 8'($urandom);
    point.tag = 18'($urandom);
    sent[(edge_count + 1) % HISTORY] = point;
    pt_valid <= valid;
    pt_x <= {10'(point.x), point.fx};
    pt_y <= {10'(point.y), point.fy};
    pt_tag <= point.tag;
  endtask

  initial begin
    int seed;
    int gap;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int s = 0; s < HISTORY; s++) begin
      sent[s].valid = 0;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1;
    for (int n = 0; n < POINTS; n++) begin
      @(negedge clk);
      drive(1);
      case ($urandom_range(9))
        0, 1, 2, 3, 4: gap = 0;
        5, 6, 7, 8: gap = $urandom_range(12, 1);
        default: gap = $urandom_range(40, 13);
      endcase
      repeat (gap) begin
        @(negedge clk);
        drive(0);
      end
    end
    @(negedge clk);
    drive(0);
    repeat (GATE_SPAN + 20) begin
      @(negedge clk);
      drive(0);
    end
    if (received != POINTS) begin
      fail($sformatf("%0d points left, %0d sent", received, POINTS));
    end
    if (errors == 0) begin
      $display("PASS gather gate: %0d points, %0d gated edges of %0d", received, gated_edges, edge_count);
    end else begin
      $display("FAIL gather gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
