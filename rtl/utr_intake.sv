// Channel sample intake

module utr_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [15:0] count_gray,
  output logic        count_settled
);

  logic [15:0] count;
  logic [23:0] sample;
  logic        capture_clk;
  logic        publish_clk;

  // Register the bus into the buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= in_valid;
    end
  end

  // Take and count valid samples only. The buffer writes the sample just in the cycle after a
  // valid one, so holding it in between changes nothing.
  utr_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 24'd0;
      count  <= 16'd0;
    end else begin
      sample <= {in_q, in_i};
      count  <= count + 16'd1;
    end
  end

  assign wr_data = {8'd0, sample};

  // Publish the count in the cycle the buffer takes the write. The count moves only on a
  // valid sample, so the address and the Gray copy follow it one cycle later, under wr_en.
  utr_clock_gate u_publish_gate (
    .clk     (clk),
    .enable  (wr_en),
    .scan_en (scan_en),
    .gclk    (publish_clk)
  );

  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr    <= 8'd0;
      count_gray <= 16'd0;
    end else begin
      wr_addr    <= count[7:0];
      count_gray <= count ^ (count >> 1);
    end
  end

  // Mark the buffer as holding only words since the reset once the count has passed 256. The mark
  // rises one count after 256 is published, so that the core never sees it beside a count below 256.
  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_settled <= 1'b0;
    end else if (count > 16'd256) begin
      count_settled <= 1'b1;
    end
  end

endmodule
