// Seosan-SGM engine top: spine units and the four partitions
module sgm_engine (
  input  logic         ref_clk,
  output logic         core_clk_out,
  input  logic         rst_n,
  output logic         bridge_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  output logic         rd_axi_arvalid,
  input  logic         rd_axi_arready,
  output logic [31:0]  rd_axi_araddr,
  output logic [7:0]   rd_axi_arlen,
  output logic [2:0]   rd_axi_arsize,
  output logic [1:0]   rd_axi_arburst,
  input  logic         rd_axi_rvalid,
  output logic         rd_axi_rready,
  input  logic [255:0] rd_axi_rdata,
  input  logic [1:0]   rd_axi_rresp,
  input  logic         rd_axi_rlast,
  output logic         wr_axi_awvalid,
  input  logic         wr_axi_awready,
  output logic [31:0]  wr_axi_awaddr,
  output logic [7:0]   wr_axi_awlen,
  output logic [2:0]   wr_axi_awsize,
  output logic [1:0]   wr_axi_awburst,
  output logic         wr_axi_wvalid,
  input  logic         wr_axi_wready,
  output logic [63:0]  wr_axi_wdata,
  output logic [7:0]   wr_axi_wstrb,
  output logic         wr_axi_wlast,
  input  logic         wr_axi_bvalid,
  output logic         wr_axi_bready,
  input  logic [1:0]   wr_axi_bresp,
  input  logic         ahb_hsel,
  input  logic         ahb_hready,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // clocks and resets
  logic       core_clk;
  logic       core_rst_n;
  logic       pll_lock;
  logic       pll_pwrdn;
  logic [6:0] pll_fbdiv;
  logic [3:0] partition_rst_n;

  sgm_clock_reset u_clock_reset (
    .ref_clk         (ref_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .pll_pwrdn       (pll_pwrdn),
    .pll_fbdiv       (pll_fbdiv),
    .core_clk        (core_clk),
    .core_clk_out    (core_clk_out),
    .core_rst_n      (core_rst_n),
    .pll_lock        (pll_lock),
    .partition_rst_n (partition_rst_n)
  );

  assign bridge_rst_n = core_rst_n;

  // registers
  logic        start_request;
  logic        fabric_up;
  logic [24:0] left_base;
  logic [24:0] right_base;
  logic [24:0] in_stride;
  logic [26:0] out_base;
  logic [26:0] out_stride;
  logic [7:0]  width_words;
  logic [11:0] height;
  logic [4:0]  p1;
  logic [5:0]  p2;
  logic [7:0]  uniq;
  logic        core_ack;
  logic        core_busy;
  logic        core_done;
  logic        core_error;

  sgm_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_rst_n    (core_rst_n),
    .core_busy     (core_busy),
    .core_done     (core_done),
    .core_error    (core_error),
    .core_ack      (core_ack),
    .pll_lock      (pll_lock),
    .start_request (start_request),
    .fabric_up     (fabric_up),
    .left_base     (left_base),
    .right_base    (right_base),
    .in_stride     (in_stride),
    .out_base      (out_base),
    .out_stride    (out_stride),
    .width_words   (width_words),
    .height        (height),
    .p1            (p1),
    .p2            (p2),
    .uniq          (uniq),
    .pll_pwrdn     (pll_pwrdn),
    .pll_fbdiv     (pll_fbdiv)
  );

  // job control
  logic        job_start;
  logic [24:0] job_left_base;
  logic [24:0] job_right_base;
  logic [24:0] job_in_stride;
  logic [26:0] job_out_base;
  logic [26:0] job_out_stride;
  logic [7:0]  job_width_words;
  logic [11:0] job_height;
  logic [4:0]  job_p1;
  logic [5:0]  job_p2;
  logic [7:0]  job_uniq;
  logic        all_written;
  logic        read_error;
  logic        write_error;

  sgm_job_ctrl u_job_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start_request   (start_request),
    .fabric_up       (fabric_up),
    .left_base       (left_base),
    .right_base      (right_base),
    .in_stride       (in_stride),
    .out_base        (out_base),
    .out_stride      (out_stride),
    .width_words     (width_words),
    .height          (height),
    .p1              (p1),
    .p2              (p2),
    .uniq            (uniq),
    .all_written     (all_written),
    .read_error      (read_error),
    .write_error     (write_error),
    .ack             (core_ack),
    .busy            (core_busy),
    .done            (core_done),
    .error           (core_error),
    .job_start       (job_start),
    .job_left_base   (job_left_base),
    .job_right_base  (job_right_base),
    .job_in_stride   (job_in_stride),
    .job_out_base    (job_out_base),
    .job_out_stride  (job_out_stride),
    .job_width_words (job_width_words),
    .job_height      (job_height),
    .job_p1          (job_p1),
    .job_p2          (job_p2),
    .job_uniq        (job_uniq)
  );

  // read path: read master, normalizer, stream FIFOs
  logic              beat_valid;
  logic              beat_zero;
  logic [1:0]        beat_owner;
  logic [255:0]      beat_data;
  logic              vector_valid;
  logic [1:0]        vector_owner;
  logic [127:0]      vector_data;
  logic [3:0]        fifo_popped;
  logic [3:0]        vec_valid;
  logic [3:0][63:0]  vec_data;
  logic [3:0]        vec_ready;
  logic [3:0]        vec_credit;
  logic [3:0]        cfg_valid;
  logic [3:0][11:0]  cfg_x0;
  logic [3:0][5:0]   cfg_last;
  logic [3:0][11:0]  cfg_rows;
  logic [3:0][4:0]   cfg_p1;
  logic [3:0][5:0]   cfg_p2;
  logic [3:0][7:0]   cfg_uniq;
  logic [3:0]        cfg_credit;

  sgm_read_master u_read_master (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .job_start      (job_start),
    .left_base      (job_left_base),
    .right_base     (job_right_base),
    .in_stride      (job_in_stride),
    .width_words    (job_width_words),
    .height         (job_height),
    .p1             (job_p1),
    .p2             (job_p2),
    .uniq           (job_uniq),
    .read_error     (read_error),
    .rd_axi_arvalid (rd_axi_arvalid),
    .rd_axi_arready (rd_axi_arready),
    .rd_axi_araddr  (rd_axi_araddr),
    .rd_axi_arlen   (rd_axi_arlen),
    .rd_axi_arsize  (rd_axi_arsize),
    .rd_axi_arburst (rd_axi_arburst),
    .rd_axi_rvalid  (rd_axi_rvalid),
    .rd_axi_rready  (rd_axi_rready),
    .rd_axi_rdata   (rd_axi_rdata),
    .rd_axi_rresp   (rd_axi_rresp),
    .beat_valid     (beat_valid),
    .beat_zero      (beat_zero),
    .beat_owner     (beat_owner),
    .beat_data      (beat_data),
    .fifo_popped    (fifo_popped),
    .vec_credit     (vec_credit),
    .cfg_credit     (cfg_credit),
    .cfg_valid      (cfg_valid),
    .cfg_x0         (cfg_x0),
    .cfg_last       (cfg_last),
    .cfg_rows       (cfg_rows),
    .cfg_p1         (cfg_p1),
    .cfg_p2         (cfg_p2),
    .cfg_uniq       (cfg_uniq)
  );

  sgm_normalizer u_normalizer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_zero   (beat_zero),
    .in_owner  (beat_owner),
    .in_data   (beat_data),
    .out_valid (vector_valid),
    .out_owner (vector_owner),
    .out_data  (vector_data)
  );

  for (genvar part = 0; part < 4; part++) begin : g_stream
    sgm_stream_fifo u_stream_fifo (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .write      (vector_valid && vector_owner == 2'(part)),
      .write_data (vector_data),
      .popped     (fifo_popped[part]),
      .vec_valid  (vec_valid[part]),
      .vec_data   (vec_data[part]),
      .vec_ready  (vec_ready[part])
    );
  end

  // write path
  logic [3:0]       disp_valid;
  logic [3:0][15:0] disp_data;
  logic [3:0]       disp_ready;

  sgm_write_master u_write_master (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .out_base       (job_out_base),
    .out_stride     (job_out_stride),
    .width_words    (job_width_words),
    .height         (job_height),
    .all_written    (all_written),
    .write_error    (write_error),
    .wr_axi_awvalid (wr_axi_awvalid),
    .wr_axi_awready (wr_axi_awready),
    .wr_axi_awaddr  (wr_axi_awaddr),
    .wr_axi_awlen   (wr_axi_awlen),
    .wr_axi_awsize  (wr_axi_awsize),
    .wr_axi_awburst (wr_axi_awburst),
    .wr_axi_wvalid  (wr_axi_wvalid),
    .wr_axi_wready  (wr_axi_wready),
    .wr_axi_wdata   (wr_axi_wdata),
    .wr_axi_wstrb   (wr_axi_wstrb),
    .wr_axi_wlast   (wr_axi_wlast),
    .wr_axi_bvalid  (wr_axi_bvalid),
    .wr_axi_bready  (wr_axi_bready),
    .wr_axi_bresp   (wr_axi_bresp),
    .disp_valid     (disp_valid),
    .disp_data      (disp_data),
    .disp_ready     (disp_ready)
  );

  // partitions: 0 north-west, 1 south-west, 2 north-east, 3 south-east
  logic [3:0][3:0] partition_scan_in;
  logic [3:0][3:0] partition_scan_out;

  // Top chain c runs through chains 2 (c mod 2) and 2 (c mod 2) + 1 of partition c / 2. The
  // spine's flops join the chains when scan is stitched, and chain 8 (hclk) holds only those.
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    assign partition_scan_in[chain/2][2*(chain%2)] = scan_in[chain];
    assign partition_scan_in[chain/2][2*(chain%2)+1] = partition_scan_out[chain/2][2*(chain%2)];
    assign scan_out[chain] = partition_scan_out[chain/2][2*(chain%2)+1];
  end

  assign scan_out[8] = 1'b0;

  sgm_part u_part_nw (
    .clk        (core_clk),
    .rst_n      (partition_rst_n[0]),
    .vec_valid  (vec_valid[0]),
    .vec_ready  (vec_ready[0]),
    .vec_data   (vec_data[0]),
    .vec_credit (vec_credit[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_x0     (cfg_x0[0]),
    .cfg_last   (cfg_last[0]),
    .cfg_rows   (cfg_rows[0]),
    .cfg_p1     (cfg_p1[0]),
    .cfg_p2     (cfg_p2[0]),
    .cfg_uniq   (cfg_uniq[0]),
    .cfg_credit (cfg_credit[0]),
    .disp_valid (disp_valid[0]),
    .disp_ready (disp_ready[0]),
    .disp_data  (disp_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (partition_scan_in[0]),
    .scan_out   (partition_scan_out[0])
  );

  sgm_part u_part_sw (
    .clk        (core_clk),
    .rst_n      (partition_rst_n[1]),
    .vec_valid  (vec_valid[1]),
    .vec_ready  (vec_ready[1]),
    .vec_data   (vec_data[1]),
    .vec_credit (vec_credit[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_x0     (cfg_x0[1]),
    .cfg_last   (cfg_last[1]),
    .cfg_rows   (cfg_rows[1]),
    .cfg_p1     (cfg_p1[1]),
    .cfg_p2     (cfg_p2[1]),
    .cfg_uniq   (cfg_uniq[1]),
    .cfg_credit (cfg_credit[1]),
    .disp_valid (disp_valid[1]),
    .disp_ready (disp_ready[1]),
    .disp_data  (disp_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (partition_scan_in[1]),
    .scan_out   (partition_scan_out[1])
  );

  sgm_part u_part_ne (
    .clk        (core_clk),
    .rst_n      (partition_rst_n[2]),
    .vec_valid  (vec_valid[2]),
    .vec_ready  (vec_ready[2]),
    .vec_data   (vec_data[2]),
    .vec_credit (vec_credit[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_x0     (cfg_x0[2]),
    .cfg_last   (cfg_last[2]),
    .cfg_rows   (cfg_rows[2]),
    .cfg_p1     (cfg_p1[2]),
    .cfg_p2     (cfg_p2[2]),
    .cfg_uniq   (cfg_uniq[2]),
    .cfg_credit (cfg_credit[2]),
    .disp_valid (disp_valid[2]),
    .disp_ready (disp_ready[2]),
    .disp_data  (disp_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (partition_scan_in[2]),
    .scan_out   (partition_scan_out[2])
  );

  sgm_part u_part_se (
    .clk        (core_clk),
    .rst_n      (partition_rst_n[3]),
    .vec_valid  (vec_valid[3]),
    .vec_ready  (vec_ready[3]),
    .vec_data   (vec_data[3]),
    .vec_credit (vec_credit[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_x0     (cfg_x0[3]),
    .cfg_last   (cfg_last[3]),
    .cfg_rows   (cfg_rows[3]),
    .cfg_p1     (cfg_p1[3]),
    .cfg_p2     (cfg_p2[3]),
    .cfg_uniq   (cfg_uniq[3]),
    .cfg_credit (cfg_credit[3]),
    .disp_valid (disp_valid[3]),
    .disp_ready (disp_ready[3]),
    .disp_data  (disp_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (partition_scan_in[3]),
    .scan_out   (partition_scan_out[3])
  );

endmodule
