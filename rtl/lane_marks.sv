// Data marks of the 16 lanes of one block, from its accumulator, Cm and P.
// Lane k - 1 carries data when ((a + k x Cm) mod P) < Cm, k = 1 to 16. We take
// k = 4u + v: the first levels reduce v x Cm and 8 x Cm and build
// x_u = (a + 4u x Cm) mod P, the last level tests each x_u against the circular
// interval of x for which (x + v x Cm) mod P < Cm. cm and p (with their triples,
// which the scheduler forms a cycle earlier) are given in cycle t, a in cycle
// t + 1, and the marks appear in cycle t + 4.
module lane_marks (
  input  logic        clk,
  input  logic        rst,
  input  logic [17:0] cm,
  input  logic [19:0] cm_thrice,
  input  logic [18:0] p,
  input  logic [20:0] p_thrice,
  input  logic [18:0] a,
  output logic [15:0] marks
);

  // first multiples, for cm < p
  logic [19:0] cm_twice;
  logic [20:0] cm_four;
  logic [19:0] p_twice;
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
  logic [21:0] cm_less_p;
  logic [21:0] four_less_4p;
  logic [20:0] four_gap;
  logic        all_data;

  assign cm_twice = {1'b0, cm, 1'b0};
  assign cm_four = {1'b0, cm, 2'b0};
  assign p_twice = {p, 1'b0};
  assign twice_less_p = {2'b0, cm_twice} - {3'b0, p};
  assign thrice_less_p = {2'b0, cm_thrice} - {3'b0, p};
  assign thrice_less_2p = {2'b0, cm_thrice} - {2'b0, p_twice};
  assign four_less_p = {1'b0, cm_four} - {3'b0, p};
  assign four_less_2p = {1'b0, cm_four} - {2'b0, p_twice};
  assign four_less_3p = {1'b0, cm_four} - {1'b0, p_thrice};
  assign cm_less_p = {4'b0, cm} - {3'b0, p};
  assign four_less_4p = {cm_less_p[19:0], 2'b0};

  assign mult_one = {1'b0, cm};
  assign mult_two = twice_less_p[21] ? cm_twice[18:0] : twice_less_p[18:0];

  // The differences are ordered (4 x Cm - 3P is negative whenever 4 x Cm - 2P
  // is), so each choice is a one-hot AND-OR rather than a priority chain.
  logic [2:0] three_pick;
  logic [3:0] four_pick;

  assign three_pick[2] = !thrice_less_2p[21];
  assign three_pick[1] = thrice_less_2p[21] && !thrice_less_p[21];
  assign three_pick[0] = thrice_less_p[21];

  assign mult_three = (thrice_less_2p[18:0] & {19{three_pick[2]}})
                    | (thrice_less_p[18:0] & {19{three_pick[1]}})
                    | (cm_thrice[18:0] & {19{three_pick[0]}});

  // 4 x Cm mod P, and the same less P (negative) for the sums of the next
  // levels, so that each of them is a plain two-operand add
  assign four_pick[3] = !four_less_3p[21];
  assign four_pick[2] = four_less_3p[21] && !four_less_2p[21];
  assign four_pick[1] = four_less_2p[21] && !four_less_p[21];
  assign four_pick[0] = four_less_p[21];

  assign mult_four = (four_less_3p[18:0] & {19{four_pick[3]}})
                   | (four_less_2p[18:0] & {19{four_pick[2]}})
                   | (four_less_p[18:0] & {19{four_pick[1]}})
                   | (cm_four[18:0] & {19{four_pick[0]}});
  assign four_gap = (four_less_4p[20:0] & {21{four_pick[3]}})
                  | (four_less_3p[20:0] & {21{four_pick[2]}})
                  | (four_less_2p[20:0] & {21{four_pick[1]}})
                  | (four_less_p[20:0] & {21{four_pick[0]}});

  // Cm = P makes every position data. A larger Cm is clamped the same way.
  assign all_data = (cm != 18'd0) && ({1'b0, cm} >= p);

  logic [3:0][18:0] mult_a;
  logic [20:0]      gap_a;
  logic [18:0]      p_a;
  logic             all_data_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      mult_a <= '0;
      gap_a <= '0;
      p_a <= '0;
      all_data_a <= 1'b0;
    end else begin
      mult_a[0] <= mult_one;
      mult_a[1] <= mult_two;
      mult_a[2] <= mult_three;
      mult_a[3] <= mult_four;
      gap_a <= four_gap;
      p_a <= p;
      all_data_a <= all_data;
    end
  end

  // x1, 8 x Cm mod P and the interval starts
  logic [19:0]      x1_sum;
  logic [20:0]      x1_less_p;
  logic [19:0]      eight_sum;
  logic [20:0]      eight_less_p;
  logic [20:0]      eight_gap;
  logic [3:0][18:0] start_b;
  logic [3:0]       wraps_b;

  assign x1_sum = {1'b0, a} + {1'b0, mult_a[3]};
  assign x1_less_p = {2'b0, a} + gap_a;
  assign eight_sum = {mult_a[3], 1'b0};
  assign eight_less_p = {1'b0, eight_sum} - {2'b0, p_a};
  assign eight_gap = eight_less_p[20] ? eight_less_p : {gap_a[19:0], 1'b0};

  // Lane v of a group marks data when x lies in [start_v, start_(v-1)) taken
  // around P, with start_v = -v x Cm mod P and start_0 = 0. The interval
  // wraps through 0 exactly when 0 < v x Cm mod P <= Cm.
  for (genvar v = 0; v < 4; v++) begin : g_bounds
    assign start_b[v] = (mult_a[v] == 19'd0) ? 19'd0 : p_a - mult_a[v];
    assign wraps_b[v] = (mult_a[v] != 19'd0) && (mult_a[v] <= mult_a[0]);
  end

  logic [18:0]      x0_b;
  logic [18:0]      x1_b;
  logic [18:0]      mult8_b;
  logic [20:0]      gap8_b;
  logic [3:0][18:0] start_r;
  logic [3:0]       wraps_r;
  logic             all_data_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      x0_b <= '0;
      x1_b <= '0;
      mult8_b <= '0;
      gap8_b <= '0;
      start_r <= '0;
      wraps_r <= '0;
      all_data_b <= 1'b0;
    end else begin
      x0_b <= a;
      x1_b <= x1_less_p[20] ? x1_sum[18:0] : x1_less_p[18:0];
      mult8_b <= eight_less_p[20] ? eight_sum[18:0] : eight_less_p[18:0];
      gap8_b <= eight_gap;
      start_r <= start_b;
      wraps_r <= wraps_b;
      all_data_b <= all_data_a;
    end
  end

  // x2 and x3 (12 x Cm taken as x1 plus 8 x Cm)
  logic [19:0] x2_sum;
  logic [20:0] x2_less_p;
  logic [19:0] x3_sum;
  logic [20:0] x3_less_p;

  assign x2_sum = {1'b0, x0_b} + {1'b0, mult8_b};
  assign x2_less_p = {2'b0, x0_b} + gap8_b;
  assign x3_sum = {1'b0, x1_b} + {1'b0, mult8_b};
  assign x3_less_p = {2'b0, x1_b} + gap8_b;

  // x0 and x1 are ready here, so their interval tests are made a stage early.
  // One compare per lane is enough, because the end of a lane's interval is
  // the start of the one before it.
  logic [1:0][3:0] above_b;

  for (genvar v = 0; v < 4; v++) begin : g_early
    assign above_b[0][v] = x0_b >= start_r[v];
    assign above_b[1][v] = x1_b >= start_r[v];
  end

  logic [3:2][18:0] x_c;
  logic [1:0][3:0]  above_c;
  logic [3:0][18:0] start_c;
  logic [3:0]       wraps_c;
  logic             all_data_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_c <= '0;
      above_c <= '0;
      start_c <= '0;
      wraps_c <= '0;
      all_data_c <= 1'b0;
    end else begin
      x_c[2] <= x2_less_p[20] ? x2_sum[18:0] : x2_less_p[18:0];
      x_c[3] <= x3_less_p[20] ? x3_sum[18:0] : x3_less_p[18:0];
      above_c <= above_b;
      start_c <= start_r;
      wraps_c <= wraps_r;
      all_data_c <= all_data_b;
    end
  end

  // interval tests
  logic [15:0] marks_d;

  for (genvar u = 0; u < 4; u++) begin : g_group
    logic [3:0] above;

    for (genvar v = 0; v < 4; v++) begin : g_lane
      logic below;

      if (u < 2) begin : g_early_test
        assign above[v] = above_c[u][v];
      end else begin : g_late_test
        assign above[v] = x_c[u] >= start_c[v];
      end
      if (v == 0) begin : g_first
        assign below = 1'b0;
      end else begin : g_next
        assign below = !above[v - 1];
      end
      assign marks_d[4 * u + v] = all_data_c | (wraps_c[v] ? (above[v] | below) : (above[v] & below));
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
