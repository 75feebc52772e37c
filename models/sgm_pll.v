// Simulation model of the sgm_pll black box
`timescale 1ns/1ps
module sgm_pll (
  input  wire       ref_clk,
  input  wire       pwrdn,
  input  wire       bypass,
  input  wire [6:0] fbdiv,
  output wire       clk_out,
  output wire       lock
);

  localparam integer LOCK_CYCLES = 50;

  real    ref_period;
  real    last_edge;
  real    edge_time;
  real    half_period;
  integer divider;
  integer lock_count;
  integer step;
  reg     period_known;
  reg     locked;
  reg     vco;

  initial begin
    ref_period = 0.0;
    last_edge = 0.0;
    period_known = 1'b0;
    locked = 1'b0;
    lock_count = 0;
    vco = 1'b0;
  end

  // reference period
  always @(posedge ref_clk) begin
    if (last_edge > 0.0) begin
      ref_period = $realtime - last_edge;
      period_known = 1'b1;
    end
    last_edge = $realtime;
  end

  // lock counter
  always @(posedge ref_clk or posedge pwrdn or posedge sgm_pll_env::lose_lock) begin
    if (pwrdn || sgm_pll_env::lose_lock) begin
      lock_count <= 0;
      locked <= 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
      locked <= (lock_count == LOCK_CYCLES - 1);
    end
  end

  // Each reference edge starts 2 * fbdiv half periods, each timed from that edge, so
  // rounding to the time precision never accumulates and the output stays phase aligned.
  always @(posedge ref_clk) begin
    if (!pwrdn && period_known) begin
      divider = (fbdiv == 7'd0) ? 1 : {25'd0, fbdiv};
      edge_time = $realtime;
      half_period = ref_period / (2.0 * divider);
      vco = 1'b1;
      for (step = 1; step < 2 * divider; step = step + 1) begin
        #(edge_time + step * half_period - $realtime);
        vco = (step % 2 == 0);
      end
    end
  end

  assign clk_out = bypass ? ref_clk : (vco & ~pwrdn);
  assign lock = bypass | locked;

endmodule
