// Channel sample intake

module utr_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [15:0] count_gray
);

  logic [15:0] count;
  logic [23:0] sample;

  // Register the bus into the buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_addr <= 8'd0;
      sample  <= 24'd0;
      count   <= 16'd0;
    end else begin
      wr_en   <= in_valid;
      wr_addr <= count[7:0];
      sample  <= {in_q, in_i};
      if (in_valid) begin
        count <= count + 16'd1;
      end
    end
  end

  assign wr_data = {8'd0, sample};

  // Publish the count in the cycle the buffer takes the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_gray <= 16'd0;
    end else begin
      count_gray <= count ^ (count >> 1);
    end
  end

endmodule
