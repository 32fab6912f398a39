// Precision matrix and the ten quadratic-form coefficients of the kernel descriptor.
module lmr_kernel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         phase,
  input  logic               advance,
  input  logic               flush,

  // CONFIGURATION
  input  logic [15:0]        ker_a,
  input  logic [15:0]        ker_b,
  input  logic [7:0]         threshold,

  // POINT
  input  logic               point_valid,
  input  logic [47:0]        unit,
  input  logic               outside,
  input  logic [20:0]        origin,
  input  logic [32:0]        offset,
  output logic               outside_drop,   // one-cycle pulse per dropped event

  // SHARED MULTIPLIERS
  output logic signed [19:0] m0_a,
  output logic signed [15:0] m0_b,
  output logic signed [19:0] m1_a,
  output logic signed [15:0] m1_b,
  input  logic signed [35:0] m0_product,
  input  logic signed [35:0] m1_product,

  // DESCRIPTOR
  output logic               desc_ready,
  output logic [135:0]       beat0,
  output logic [135:0]       beat1,
  output logic               busy
);

  // Element order in the matrix registers: xx, yy, zz, xy, xz, yz.
  localparam int ROW_X [3] = '{0, 3, 4};
  localparam int ROW_Y [3] = '{3, 1, 5};
  localparam int ROW_Z [3] = '{4, 5, 2};

  logic signed [16:0] b_coef;
  logic [15:0]        a_coef;
  logic [17:0]        matrix [6];     // u u^T, then P
  logic [15:0]        u [3];

  // KERNEL REGISTERS
  // One copy of both registers per event, taken before phase 3, so that a ring write during an
  // event cannot give it a matrix made from two values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_coef <= '0;
      b_coef <= '0;
    end else if (phase == 4'd2) begin
      a_coef <= ker_a;
      b_coef <= $signed({1'b0, ker_b}) - $signed({1'b0, ker_a});
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      u[c] = unit[16*c +: 16];
    end
  end

  // PRECISION MATRIX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 6; c++) begin
        matrix[c] <= '0;
      end
    end else begin
      case (phase)
        4'd2, 4'd3, 4'd4: begin
          matrix[3'(phase - 4'd2)] <= 18'(m0_product >>> 14);
          matrix[3'(phase + 4'd1)] <= 18'(m1_product >>> 14);
        end
        4'd5, 4'd6, 4'd7: begin
          matrix[3'(phase - 4'd5)] <= 18'(m0_product >>> 14) + {2'b0, a_coef};
          matrix[3'(phase - 4'd2)] <= 18'(m1_product >>> 14);
        end
        default: ;
      endcase
    end
  end

  // MULTIPLIER SCHEDULE
  // m0 and m1 in phases 0 to 2 for u u^T and 3 to 5 for b u u^T, both for the event in this stage.
  always_comb begin
    m0_a = '0;
    m0_b = '0;
    m1_a = '0;
    m1_b = '0;
    case (phase)
      4'd0: begin
        m0_a = 20'($signed(u[0]));
        m0_b = u[0];
        m1_a = 20'($signed(u[0]));
        m1_b = u[1];
      end
      4'd1: begin
        m0_a = 20'($signed(u[1]));
        m0_b = u[1];
        m1_a = 20'($signed(u[0]));
        m1_b = u[2];
      end
      4'd2: begin
        m0_a = 20'($signed(u[2]));
        m0_b = u[2];
        m1_a = 20'($signed(u[1]));
        m1_b = u[2];
      end
      4'd3, 4'd4, 4'd5: begin
        m0_a = 20'(b_coef);
        m0_b = matrix[3'(phase - 4'd3)][15:0];
        m1_a = 20'(b_coef);
        m1_b = matrix[3'(phase)][15:0];
      end
      default: ;
    endcase
  end

  // COEFFICIENT STAGE
  logic               form_valid;
  logic [17:0]        form [6];
  logic [10:0]        q [3];
  logic [20:0]        form_origin;
  logic signed [28:0] pq [3];         // P q in Q.20
  logic signed [40:0] c_sum;          // q^T P q in Q.28
  logic signed [28:0] m2_a;
  logic signed [11:0] m2_b;
  logic signed [40:0] m2_product;
  logic signed [40:0] accumulated;
  logic signed [40:0] addend;

  assign outside_drop = advance && point_valid && outside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
    end else if (flush) begin
      form_valid <= 1'b0;
    end else if (advance) begin
      form_valid <= point_valid && !outside;
    end
  end

  // The matrix and the origin stay in the earlier stages until the end of phase 0, which leaves
  // phase 0 for sending beat 1 of the previous descriptor straight from these registers.
  logic               q_clk;
  logic               form_clk;

  lmr_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (q_clk)
  );

  lmr_clock_gate u_form_gate (
    .clk         (clk),
    .enable      (phase == 4'd0),
    .test_enable (scan_en),
    .gclk        (form_clk)
  );

  always_ff @(posedge q_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        q[c] <= offset[11*c +: 11];
      end
    end
  end

  always_ff @(posedge form_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 6; c++) begin
        form[c] <= '0;
      end
      form_origin <= '0;
    end else begin
      form <= matrix;
      form_origin <= origin;
    end
  end

  // One product per phase: P q row by row in phases 1 to 9, then q . (P q) in phases 10 to 12.
  logic [1:0]         column;

  assign column = 2'((phase - 4'd1) % 4'd3);

  always_comb begin
    m2_a = '0;
    m2_b = '0;
    if (phase >= 4'd1 && phase < 4'd4) begin
      m2_a = 29'($signed(form[ROW_X[column]]));
      m2_b = {1'b0, q[column]};
    end else if (phase < 4'd7) begin
      m2_a = 29'($signed(form[ROW_Y[column]]));
      m2_b = {1'b0, q[column]};
    end else if (phase < 4'd10) begin
      m2_a = 29'($signed(form[ROW_Z[column]]));
      m2_b = {1'b0, q[column]};
    end else if (phase < 4'd13) begin
      m2_a = pq[column];
      m2_b = {1'b0, q[column]};
    end
  end

  lmr_mul #(
    .AW (29),
    .BW (12)
  ) u_mul (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (m2_a),
    .b       (m2_b),
    .product (m2_product)
  );

  // ACCUMULATION
  // A product issued in phase t is summed at the end of phase t + 2, and the first of each group of
  // three starts a new sum. Once the last product has used P q, each sum is turned into its B
  // coefficient in place, so the descriptor leaves straight from registers.
  logic [23:0]        b_field [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      b_field[c] = -24'(pq[c] >>> 7);
    end
  end

  always_comb begin
    case (phase)
      4'd4, 4'd5: addend = 41'(pq[0]);
      4'd7, 4'd8: addend = 41'(pq[1]);
      4'd10, 4'd11: addend = 41'(pq[2]);
      4'd13, 4'd14: addend = c_sum;
      default: addend = '0;
    endcase
  end

  assign accumulated = addend + m2_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        pq[c] <= '0;
      end
      c_sum <= '0;
    end else begin
      case (phase)
        4'd3, 4'd4, 4'd5: pq[0] <= accumulated[28:0];
        4'd6, 4'd7, 4'd8: pq[1] <= accumulated[28:0];
        4'd9, 4'd10, 4'd11: pq[2] <= accumulated[28:0];
        4'd12, 4'd14: c_sum <= accumulated;
        4'd13: begin
          c_sum <= accumulated;
          for (int c = 0; c < 3; c++) begin
            pq[c] <= 29'(b_field[c]);
          end
        end
        default: ;
      endcase
    end
  end

  // DESCRIPTOR
  // Beat 0 leaves in phase 15 and beat 1 in the next phase 0, both straight from the working registers.
  assign desc_ready = form_valid && (phase == 4'd15);
  assign beat0 = {2'b0, form_origin[13:0], 24'($signed(form[0])), pq[2][23:0], pq[1][23:0], pq[0][23:0],
                  c_sum[39:16]};
  assign beat1 = {1'b0, threshold, form_origin[20:14], 24'($signed({form[5], 1'b0})),
                  24'($signed({form[4], 1'b0})), 24'($signed({form[3], 1'b0})), 24'($signed(form[2])),
                  24'($signed(form[1]))};
  assign busy = form_valid;

endmodule
