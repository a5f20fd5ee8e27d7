// Data marks of the 16 lanes of one block, from its accumulator, Cm and P.
// Lane k - 1 carries data when ((a + k x Cm) mod P) < Cm, k = 1 to 16. We take
// k = 4u + v: the first levels reduce 4 x Cm and 8 x Cm and build
// x_u = (a + 4u x Cm) mod P, the last level tests each x_u against the circular
// interval of x for which (x + v x Cm) mod P < Cm. cm and p are given in cycle t,
// a in cycle t + 1, and the marks appear in cycle t + 4.
module lane_marks (
  input  logic        clk,
  input  logic        rst,
  input  logic [17:0] cm,
  input  logic [18:0] p,
  input  logic [18:0] a,
  output logic [15:0] marks
);

  // first multiples, for cm < p
  logic [19:0] cm_twice;
  logic [20:0] cm_thrice;
  logic [20:0] cm_four;
  logic [19:0] p_twice;
  logic [20:0] p_thrice;
  logic [21:0] twice_less_p;
  logic [21:0] thrice_less_p;
  logic [21:0] thrice_less_2p;
  logic [21:0] four_less_p;
  logic [21:0] four_less_2p;
  logic [21:0] four_less_3p;
  logic [18:0] mult_one;
  logic [18:0] mult_two;
  logic [18:0] mult_three;
  logic [18:0] mult_four;
  logic        all_data;

  assign cm_twice = {1'b0, cm, 1'b0};
  assign cm_thrice = {2'b0, cm_twice[18:0]} + {3'b0, cm};
  assign cm_four = {1'b0, cm, 2'b0};
  assign p_twice = {p, 1'b0};
  assign p_thrice = {1'b0, p_twice} + {2'b0, p};
  assign twice_less_p = {2'b0, cm_twice} - {3'b0, p};
  assign thrice_less_p = {1'b0, cm_thrice} - {3'b0, p};
  assign thrice_less_2p = {1'b0, cm_thrice} - {2'b0, p_twice};
  assign four_less_p = {1'b0, cm_four} - {3'b0, p};
  assign four_less_2p = {1'b0, cm_four} - {2'b0, p_twice};
  assign four_less_3p = {1'b0, cm_four} - {1'b0, p_thrice};

  assign mult_one = {1'b0, cm};
  assign mult_two = twice_less_p[21] ? cm_twice[18:0] : twice_less_p[18:0];

  always_comb begin
    if (!thrice_less_2p[21]) begin
      mult_three = thrice_less_2p[18:0];
    end else if (!thrice_less_p[21]) begin
      mult_three = thrice_less_p[18:0];
    end else begin
      mult_three = cm_thrice[18:0];
    end
  end

  always_comb begin
    if (!four_less_3p[21]) begin
      mult_four = four_less_3p[18:0];
    end else if (!four_less_2p[21]) begin
      mult_four = four_less_2p[18:0];
    end else if (!four_less_p[21]) begin
      mult_four = four_less_p[18:0];
    end else begin
      mult_four = cm_four[18:0];
    end
  end

  // Cm = P makes every position data. A larger Cm is clamped the same way.
  assign all_data = (cm != 18'd0) && ({1'b0, cm} >= p);

  logic [3:0][18:0] mult_a;
  logic [18:0]      p_a;
  logic [17:0]      cm_a;
  logic             all_data_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      mult_a <= '0;
      p_a <= '0;
      cm_a <= '0;
      all_data_a <= 1'b0;
    end else begin
      mult_a[0] <= mult_one;
      mult_a[1] <= mult_two;
      mult_a[2] <= mult_three;
      mult_a[3] <= mult_four;
      p_a <= p;
      cm_a <= cm;
      all_data_a <= all_data;
    end
  end

  // x1, 8 x Cm mod P and the interval bounds
  logic [19:0] x1_sum;
  logic [20:0] x1_less_p;
  logic [19:0] eight_sum;
  logic [20:0] eight_less_p;
  logic [3:0][18:0] start_b;
  logic [3:0][18:0] stop_b;

  assign x1_sum = {1'b0, a} + {1'b0, mult_a[3]};
  assign x1_less_p = {1'b0, x1_sum} - {2'b0, p_a};
  assign eight_sum = {mult_a[3], 1'b0};
  assign eight_less_p = {1'b0, eight_sum} - {2'b0, p_a};

  // Lane v of a group marks data when x lies in [start, stop) taken around P,
  // with start = -v x Cm mod P and stop = (Cm - v x Cm) mod P.
  for (genvar v = 0; v < 4; v++) begin : g_bounds
    logic [19:0] stop_diff;

    assign start_b[v] = (mult_a[v] == 19'd0) ? 19'd0 : p_a - mult_a[v];
    assign stop_diff = {2'b0, cm_a} - {1'b0, mult_a[v]};
    assign stop_b[v] = stop_diff[19] ? stop_diff[18:0] + p_a : stop_diff[18:0];
  end

  logic [18:0]      x0_b;
  logic [18:0]      x1_b;
  logic [18:0]      mult8_b;
  logic [18:0]      p_b;
  logic [3:0][18:0] start_r;
  logic [3:0][18:0] stop_r;
  logic             all_data_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      x0_b <= '0;
      x1_b <= '0;
      mult8_b <= '0;
      p_b <= '0;
      start_r <= '0;
      stop_r <= '0;
      all_data_b <= 1'b0;
    end else begin
      x0_b <= a;
      x1_b <= x1_less_p[20] ? x1_sum[18:0] : x1_less_p[18:0];
      mult8_b <= eight_less_p[20] ? eight_sum[18:0] : eight_less_p[18:0];
      p_b <= p_a;
      start_r <= start_b;
      stop_r <= stop_b;
      all_data_b <= all_data_a;
    end
  end

  // x2 and x3 (12 x Cm taken as x1 plus 8 x Cm)
  logic [19:0] x2_sum;
  logic [20:0] x2_less_p;
  logic [19:0] x3_sum;
  logic [20:0] x3_less_p;
  logic [3:0]  wraps;

  assign x2_sum = {1'b0, x0_b} + {1'b0, mult8_b};
  assign x2_less_p = {1'b0, x2_sum} - {2'b0, p_b};
  assign x3_sum = {1'b0, x1_b} + {1'b0, mult8_b};
  assign x3_less_p = {1'b0, x3_sum} - {2'b0, p_b};

  for (genvar v = 0; v < 4; v++) begin : g_wraps
    assign wraps[v] = start_r[v] > stop_r[v];
  end

  logic [3:0][18:0] x_c;
  logic [3:0][18:0] start_c;
  logic [3:0][18:0] stop_c;
  logic [3:0]       wraps_c;
  logic             all_data_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_c <= '0;
      start_c <= '0;
      stop_c <= '0;
      wraps_c <= '0;
      all_data_c <= 1'b0;
    end else begin
      x_c[0] <= x0_b;
      x_c[1] <= x1_b;
      x_c[2] <= x2_less_p[20] ? x2_sum[18:0] : x2_less_p[18:0];
      x_c[3] <= x3_less_p[20] ? x3_sum[18:0] : x3_less_p[18:0];
      start_c <= start_r;
      stop_c <= stop_r;
      wraps_c <= wraps;
      all_data_c <= all_data_b;
    end
  end

  // interval tests
  logic [15:0] marks_d;

  for (genvar u = 0; u < 4; u++) begin : g_group
    for (genvar v = 0; v < 4; v++) begin : g_lane
      logic above_start;
      logic below_stop;

      assign above_start = x_c[u] >= start_c[v];
      assign below_stop = x_c[u] < stop_c[v];
      assign marks_d[4 * u + v] = all_data_c | (wraps_c[v] ? (above_start | below_stop) : (above_start & below_stop));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marks <= '0;
    end else begin
      marks <= marks_d;
    end
  end

endmodule
