// Polyphase FIR

module utr_fir #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [14:0]          beat_tag,
  input  logic [24*TAPS-1:0]   taps,
  input  logic [10*TAPS-1:0]   coef,

  output logic                 out_valid,
  output logic [14:0]          out_tag,
  output logic [11:0]          out_i,
  output logic [11:0]          out_q
);

  localparam int LOW = (TAPS + 1) / 2;

  logic [5:1] valid;
  logic [5:1] stage_load;
  logic [5:1] stage_clk;
  logic [14:0] tag_align;
  logic [14:0] tag_column;
  logic [14:0] tag_product;
  logic [14:0] tag_sum;
  logic [14:0] tag_out;

  logic [24*TAPS-1:0] align;
  logic [24*TAPS-1:0] column;
  logic signed [21:0] product_i [TAPS];
  logic signed [21:0] product_q [TAPS];
  logic signed [24:0] part_i [2];
  logic signed [24:0] part_q [2];
  logic signed [24:0] sum_i [2];
  logic signed [24:0] sum_q [2];
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;
  logic [11:0] round_i;
  logic [11:0] round_q;
  logic        zero;

  // Advance the valid bits every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 5'd0;
    else
      valid <= {valid[4:1], beat_valid};
  end

  // Gate each stage's clock with the valid of the stage before it
  assign stage_load = {valid[4:1], beat_valid};

  for (genvar s = 1; s <= 5; s++) begin : g_gate
    utr_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // Align the taps at edge 1
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      align  <= '0;
      tag_align <= 15'd0;
    end else begin
      align  <= taps;
      tag_align <= beat_tag;
    end
  end

  // Move the taps into the multiplier columns at edge 2
  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      tag_column <= 15'd0;
    end else begin
      column <= align;
      tag_column <= tag_align;
    end
  end

  // Multiply at edge 3
  for (genvar t = 0; t < TAPS; t++) begin : g_product
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [9:0]  weight;
    logic signed [21:0] value_i;
    logic signed [21:0] value_q;

    assign sample_i = column[24*t +: 12];
    assign sample_q = column[24*t+12 +: 12];
    assign weight   = coef[10*t +: 10];

    always_ff @(posedge stage_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= 22'sd0;
        value_q <= 22'sd0;
      end else begin
        value_i <= sample_i * weight;
        value_q <= sample_q * weight;
      end
    end

    assign product_i[t] = value_i;
    assign product_q[t] = value_q;
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n)
      tag_product <= 15'd0;
    else
      tag_product <= tag_column;
  end

  // Sum the columns of each macro at edge 4
  always_comb begin
    sum_i[0] = 25'sd0;
    sum_q[0] = 25'sd0;
    sum_i[1] = 25'sd0;
    sum_q[1] = 25'sd0;
    for (int t = 0; t < TAPS; t++) begin
      if (t < LOW) begin
        sum_i[0] = sum_i[0] + 25'(product_i[t]);
        sum_q[0] = sum_q[0] + 25'(product_q[t]);
      end else begin
        sum_i[1] = sum_i[1] + 25'(product_i[t]);
        sum_q[1] = sum_q[1] + 25'(product_q[t]);
      end
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      part_i[0] <= 25'sd0;
      part_i[1] <= 25'sd0;
      part_q[0] <= 25'sd0;
      part_q[1] <= 25'sd0;
      tag_sum    <= 15'd0;
    end else begin
      part_i[0] <= sum_i[0];
      part_i[1] <= sum_i[1];
      part_q[0] <= sum_q[0];
      part_q[1] <= sum_q[1];
      tag_sum    <= tag_product;
    end
  end

  // Add, round and saturate at edge 5
  assign total_i = 26'(part_i[0]) + 26'(part_i[1]) + 26'sd128;
  assign total_q = 26'(part_q[0]) + 26'(part_q[1]) + 26'sd128;

  function automatic logic [11:0] saturate(input logic signed [25:0] value);
    logic signed [17:0] scaled;
    scaled = 18'(value >>> 8);
    if (scaled > 18'sd2047)
      return 12'h7ff;
    else if (scaled < -18'sd2048)
      return 12'h800;
    else
      return scaled[11:0];
  endfunction

  assign round_i = saturate(total_i);
  assign round_q = saturate(total_q);

  // Send zero data on end-only beats, which carry status 2 and above
  assign zero = tag_sum[4] | tag_sum[3];

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      out_i  <= 12'd0;
      out_q  <= 12'd0;
      tag_out <= 15'd0;
    end else begin
      out_i  <= zero ? 12'd0 : round_i;
      out_q  <= zero ? 12'd0 : round_q;
      tag_out <= tag_sum;
    end
  end

  assign out_valid = valid[5];
  assign out_tag   = tag_out;

endmodule
