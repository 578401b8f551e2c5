`timescale 1ns / 1fs

module front_end_model (
  output logic       fe_clk,
  output logic [2:0] fe_i,
  output logic [2:0] fe_q,
  output logic       pps
);

  import tb_pkg::*;

  localparam real PERIOD = 1000.0 / 40.92;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // rising edges so far, and the edge at which pps is first sampled high
  longint edge_count = 0;
  longint pps_edge = NEVER;
  int     pps_width = 400;

  // samples the synthesizer has built, relative to the pps sample
  longint built_first = 0;
  longint built_count = 0;

  logic [15:0] noise = 16'hACE1;

  function automatic logic [5:0] code_for(longint edge_index);
    longint n;
    n = edge_index - pps_edge;
    if (pps_edge != NEVER && n >= built_first && n < built_first + built_count)
      return 6'(acq_synth_fe_code(n));
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    return noise[5:0];
  endfunction

  // I and Q change a clock-to-output delay after the rising edge and are sampled on the falling
  // edge. PPS changes on the falling edge, half a period ahead of the rising edge that samples it.
  localparam real CLOCK_TO_OUTPUT = 3.0;

  initial begin
    logic [5:0] code;
    fe_clk = 0;
    pps = 0;
    {fe_i, fe_q} = '0;
    forever begin
      if (!fe_running)
        wait (fe_running);
      #(half_period(PERIOD, fe_ppm, 1.0));
      fe_clk = 1;
      edge_count++;
      #(CLOCK_TO_OUTPUT);
      code = code_for(edge_count);
      {fe_i, fe_q} = code;
      #(half_period(PERIOD, fe_ppm, 1.0) - CLOCK_TO_OUTPUT);
      fe_clk = 0;
      pps = (edge_count + 1 >= pps_edge) && (edge_count + 1 < pps_edge + pps_width);
    end
  end

  function automatic void schedule_pps(longint lead_edges);
    pps_edge = edge_count + 1 + lead_edges;
  endfunction

endmodule
