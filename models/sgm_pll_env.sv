// Simulation controls of the PLL model, set from a testbench
`timescale 1ns/1ps
package sgm_pll_env;

  // While set, the model drops lock and relocks 50 reference cycles after it clears.
  bit lose_lock;

endpackage
