// PLL, core reset and the registered resets of the partitions
module sgm_clock_reset (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       pll_pwrdn,
  input  logic [6:0] pll_fbdiv,
  output logic       core_clk,
  output logic       core_clk_out,
  output logic       core_rst_n,
  output logic       pll_lock,
  output logic [3:0] partition_rst_n
);

  localparam logic [6:0] FBDIV_RESET = 7'd10;

  logic       pwrdn_pin;
  logic [6:0] fbdiv_pin;
  logic       reset_request_n;

  // Test mode bypasses the PLL and holds its setup pins at their reset values, so shift
  // never toggles them.
  assign pwrdn_pin = pll_pwrdn & ~test_mode;
  assign fbdiv_pin = test_mode ? FBDIV_RESET : pll_fbdiv;

  sgm_pll u_pll (
    .ref_clk (ref_clk),
    .pwrdn   (pwrdn_pin),
    .bypass  (test_mode),
    .fbdiv   (fbdiv_pin),
    .clk_out (core_clk),
    .lock    (pll_lock)
  );

  assign core_clk_out = core_clk;

  // core reset, asserted at once by the pin or by lost lock
  assign reset_request_n = rst_n & pll_lock;

  sgm_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (reset_request_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // partition resets, one register beside each partition
  always_ff @(posedge core_clk) begin
    partition_rst_n <= {4{core_rst_n}};
  end

endmodule
