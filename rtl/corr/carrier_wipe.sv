module carrier_wipe (
  input  logic clk,
  input  logic start,
  input  logic [31:0] carrier_word,
  input  logic step,
  input  logic [15:0] samples,
  output logic signed [4:0] wiped_i [4],
  output logic signed [4:0] wiped_q [4]
);

  // one phase per sample of the clock
  logic [31:0] phase [4];
  logic [31:0] stride;

  always_ff @(posedge clk) begin
    if (start) begin
      phase[0] <= '0;
      phase[1] <= carrier_word;
      phase[2] <= carrier_word << 1;
      phase[3] <= carrier_word + (carrier_word << 1);
      stride <= carrier_word << 2;
    end else if (step) begin
      for (int i = 0; i < 4; i++)
        phase[i] <= phase[i] + stride;
    end
  end

  function automatic logic signed [4:0] level(input logic sign, input logic magnitude);
    return sign ? (magnitude ? -5'sd3 : -5'sd1) : (magnitude ? 5'sd3 : 5'sd1);
  endfunction

  // scale by an oscillator value
  function automatic logic signed [4:0] scale(input logic signed [4:0] x, input logic negate, input logic double);
    logic signed [4:0] magnitude;
    magnitude = double ? x <<< 1 : x;
    return negate ? -magnitude : magnitude;
  endfunction

  // local oscillator
  logic [2:0] q [4];
  logic cosine_negate [4], cosine_double [4], sine_negate [4], sine_double [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      q[i] = phase[i][31:29];
      case (q[i])
        3'd0: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b0100;
        3'd1: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b0001;
        3'd2: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b1001;
        3'd3: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b1100;
        3'd4: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b1110;
        3'd5: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b1011;
        3'd6: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b0011;
        default: {cosine_negate[i], cosine_double[i], sine_negate[i], sine_double[i]} = 4'b0110;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [4:0] x_i, x_q;
      x_i = level(samples[4 * i], samples[4 * i + 1]);
      x_q = level(samples[4 * i + 2], samples[4 * i + 3]);
      wiped_i[i] <= scale(x_i, cosine_negate[i], cosine_double[i]) + scale(x_q, sine_negate[i], sine_double[i]);
      wiped_q[i] <= scale(x_q, cosine_negate[i], cosine_double[i]) - scale(x_i, sine_negate[i], sine_double[i]);
    end
  end

endmodule
