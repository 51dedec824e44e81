// Resampler delay line

module utr_delay_line #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 shift_en,
  input  logic [1:0]           shift,
  input  logic [23:0]          queue_head0,
  input  logic [23:0]          queue_head1,

  output logic [24*TAPS-1:0]   taps
);

  logic [23:0] tap [TAPS];
  logic [23:0] tap_next [TAPS];
  logic        move;
  logic        gclk [TAPS];

  // Shift by one or two, newest sample in tap 0
  assign move = shift_en & (shift != 2'd0);

  assign tap_next[0] = shift[1] ? queue_head1 : queue_head0;
  assign tap_next[1] = shift[1] ? queue_head0 : tap[0];

  for (genvar t = 2; t < TAPS; t++) begin : g_next
    assign tap_next[t] = shift[1] ? tap[t-2] : tap[t-1];
  end

  // Gate each tap's clock with the move
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    utr_clock_gate u_gate (
      .clk     (clk),
      .enable  (move),
      .scan_en (scan_en),
      .gclk    (gclk[t])
    );

    logic [23:0] value;

    always_ff @(posedge gclk[t] or negedge rst_n) begin
      if (!rst_n)
        value <= 24'd0;
      else
        value <= tap_next[t];
    end

    assign tap[t]           = value;
    assign taps[24*t +: 24] = value;
  end

endmodule
