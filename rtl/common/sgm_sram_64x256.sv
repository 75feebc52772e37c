module sgm_sram_64x256 (
  input  logic clk,
  input  logic rd_en,
  input  logic wr_en,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Single port: one access per cycle. The first 64 cycles are not judged, since a gate-level run
  // starts from random state, and the partition's reset needs a few cycles to flush the pipelines
  // that drive the enables.
  always_ff @(posedge clk) begin
    assert (!$past(1'b1, 64) || !(rd_en === 1'b1 && wr_en === 1'b1))
      else $error("sgm_sram_64x256: read and write in one cycle");
  end

endmodule
