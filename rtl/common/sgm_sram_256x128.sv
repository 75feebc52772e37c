module sgm_sram_256x128 (
  input  logic clk,
  input  logic rd_en,
  input  logic wr_en,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // single port: one access per cycle, unknown enables before reset aside
  always_ff @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1))
      else $error("sgm_sram_256x128: read and write in one cycle");
  end

endmodule
