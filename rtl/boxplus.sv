// Boxplus of two magnitudes with the fixed log-correction table, two stages.
// The first stage only forms the sum and the signed difference, so that a
// gate or two can later be added in front of it. The second stage picks the
// smaller input by the difference's sign, looks up both corrections and
// lowers the minimum by their difference, clamped at 0. Input a is never
// wider than b, and the result fits a's width.
module boxplus #(
  parameter int A_WIDTH = 6,
  parameter int B_WIDTH = 6
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [A_WIDTH-1:0] result
);

  // Log correction, 8 * ln(1 + exp(-x/8)) rounded
  function automatic logic [2:0] correction(input int x);
    if (x == 0) begin
      correction = 3'd6;
    end else if (x <= 2) begin
      correction = 3'd5;
    end else if (x <= 4) begin
      correction = 3'd4;
    end else if (x <= 8) begin
      correction = 3'd3;
    end else if (x <= 12) begin
      correction = 3'd2;
    end else if (x <= 21) begin
      correction = 3'd1;
    end else begin
      correction = 3'd0;
    end
  endfunction

  // Stage 1: sum and difference
  logic [B_WIDTH:0]        sum;
  logic signed [B_WIDTH:0] difference;
  logic [A_WIDTH-1:0]      a_held;
  logic [A_WIDTH-1:0]      b_low;

  always_ff @(posedge clk) begin
    sum        <= (B_WIDTH+1)'(a) + (B_WIDTH+1)'(b);
    difference <= $signed((B_WIDTH+1)'(a) - (B_WIDTH+1)'(b));
    a_held     <= a;
    b_low      <= b[A_WIDTH-1:0];
  end

  // Stage 2: minimum, corrections and clamp. Where b is the smaller input it
  // fits a's width. The distance is read from the difference with its bits
  // inverted when negative, one below the true distance, so each threshold
  // moves down by one instead of taking an incrementer.
  logic               negative;
  logic [A_WIDTH-1:0] minimum;
  logic [B_WIDTH-1:0] folded;
  logic [A_WIDTH:0]   lowered;

  function automatic logic not_beyond(input int distance_less, input logic below, input int limit);
    not_beyond = below ? (distance_less < limit) : (distance_less <= limit);
  endfunction

  function automatic logic [2:0] distance_correction(input int distance_less, input logic below);
    if (not_beyond(distance_less, below, 0)) begin
      distance_correction = 3'd6;
    end else if (not_beyond(distance_less, below, 2)) begin
      distance_correction = 3'd5;
    end else if (not_beyond(distance_less, below, 4)) begin
      distance_correction = 3'd4;
    end else if (not_beyond(distance_less, below, 8)) begin
      distance_correction = 3'd3;
    end else if (not_beyond(distance_less, below, 12)) begin
      distance_correction = 3'd2;
    end else if (not_beyond(distance_less, below, 21)) begin
      distance_correction = 3'd1;
    end else begin
      distance_correction = 3'd0;
    end
  endfunction

  assign negative = difference[B_WIDTH];
  assign minimum = negative ? a_held : b_low;
  assign folded = difference[B_WIDTH-1:0] ^ {B_WIDTH{negative}};

  // The sum's correction never exceeds the distance's, so the result is at
  // most the minimum and at least 6 below it.
  assign lowered = (A_WIDTH+1)'(minimum) + (A_WIDTH+1)'(correction(int'(sum))) - (A_WIDTH+1)'(distance_correction(int'(folded), negative));

  always_ff @(posedge clk) begin
    result <= lowered[A_WIDTH] ? '0 : lowered[A_WIDTH-1:0];
  end

endmodule
