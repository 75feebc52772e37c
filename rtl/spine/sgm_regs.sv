// AHB-Lite register slave on hclk. Reads answer in the data phase without a wait state, writes take
// one wait state in which the data is checked, and refused transfers get the two-cycle ERROR response.
// The job registers are copied by the core once it sees the START request, and the core's state comes
// back through synchronizers.
module sgm_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_error,
  input  logic        core_ack,
  input  logic        pll_lock,
  output logic        start_request,
  output logic        fabric_up,
  output logic [24:0] left_base,
  output logic [24:0] right_base,
  output logic [24:0] in_stride,
  output logic [26:0] out_base,
  output logic [26:0] out_stride,
  output logic [7:0]  width_words,
  output logic [11:0] height,
  output logic [4:0]  p1,
  output logic [5:0]  p2,
  output logic [7:0]  uniq,
  output logic        pll_pwrdn,
  output logic [6:0]  pll_fbdiv
);

  localparam logic [5:0] ADDR_CTRL       = 6'h00;
  localparam logic [5:0] ADDR_STATUS     = 6'h01;
  localparam logic [5:0] ADDR_IRQ_EN     = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_LEFT_BASE  = 6'h04;
  localparam logic [5:0] ADDR_RIGHT_BASE = 6'h05;
  localparam logic [5:0] ADDR_IN_STRIDE  = 6'h06;
  localparam logic [5:0] ADDR_OUT_BASE   = 6'h07;
  localparam logic [5:0] ADDR_OUT_STRIDE = 6'h08;
  localparam logic [5:0] ADDR_SIZE       = 6'h09;
  localparam logic [5:0] ADDR_PARAM      = 6'h0A;
  localparam logic [5:0] ADDR_PLL_CTRL   = 6'h0C;
  localparam logic [5:0] ADDR_ID         = 6'h0F;

  localparam logic [31:0] ID_VALUE = 32'h5347_4D31;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_ERROR
  } phase_t;

  // status synchronizers
  logic busy_sync;
  logic done_sync;
  logic error_sync;
  logic ack_sync;
  logic core_reset_sync;
  logic lock_sync;
  logic rst_n_sync;
  logic core_reset_released;

  sgm_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_sync)
  );

  sgm_sync u_done_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_done),
    .q     (done_sync)
  );

  sgm_sync u_error_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_error),
    .q     (error_sync)
  );

  sgm_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync)
  );

  logic core_up_sync;

  sgm_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up_sync)
  );

  // A core reset shorter than an hclk cycle can slip between the synchronizer's samples, so the
  // register side's own reset flag below is folded in.
  assign core_reset_sync = ~core_up_sync | ~core_reset_released;

  sgm_sync u_lock_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (pll_lock),
    .q     (lock_sync)
  );

  // rst_n is caught asynchronously, so PLL_CTRL returns to its default after a pulse of any width.
  sgm_reset_sync u_rst_n_sync (
    .clk       (hclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_sync)
  );

  // Core reset flag, low at once with rst_n or lock and released two hclk edges after both are high.
  // The synchronizer of core_rst_n above can miss a pulse shorter than an hclk cycle, and this flag
  // never does, so it is the one that drops a pending request.
  logic core_reset_request_n;

  assign core_reset_request_n = rst_n & pll_lock;

  sgm_reset_sync u_core_reset_flag (
    .clk       (hclk),
    .arst_n    (core_reset_request_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_released)
  );

  // Core flags are masked while the core is seen in reset, which also keeps them known before
  // the core clock has run.
  logic busy_seen;
  logic ack_seen;
  logic pending;
  logic job_locked;
  logic done_previous;
  logic error_previous;
  logic done_event;
  logic error_event;

  assign busy_seen = busy_sync & ~core_reset_sync;
  assign ack_seen = ack_sync & ~core_reset_sync;
  assign pending = start_request | ack_seen;
  assign job_locked = core_reset_sync | busy_seen | pending;

  always_ff @(posedge hclk) begin
    done_previous <= done_sync;
    error_previous <= error_sync;
  end

  assign done_event = done_sync & ~done_previous & ~core_reset_sync;
  assign error_event = error_sync & ~error_previous & ~core_reset_sync;

  // address phase
  logic       take;
  logic [5:0] word;
  logic       aligned;
  logic       readable;
  logic       writable;
  logic       legal;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[7:2];
  assign aligned = (ahb_haddr[1:0] == 2'b00) & (ahb_hsize == 3'b010);

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    case (word)
      ADDR_CTRL: begin
        writable = 1'b1;
      end
      ADDR_STATUS,
      ADDR_ID: begin
        readable = 1'b1;
      end
      ADDR_IRQ_EN,
      ADDR_IRQ_STATUS,
      ADDR_LEFT_BASE,
      ADDR_RIGHT_BASE,
      ADDR_IN_STRIDE,
      ADDR_OUT_BASE,
      ADDR_OUT_STRIDE,
      ADDR_SIZE,
      ADDR_PARAM,
      ADDR_PLL_CTRL: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      default: begin
        readable = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  assign legal = aligned & (ahb_hwrite ? writable : readable);

  // register contents
  logic [1:0] irq_enable;
  logic [1:0] irq_status;

  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_STATUS: read_value = {25'd0, lock_sync, rst_n_sync, core_reset_sync, error_sync & ~core_reset_sync,
                                 done_sync & ~core_reset_sync, pending, busy_seen};
      ADDR_IRQ_EN: read_value = {30'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDR_LEFT_BASE: read_value = {left_base, 7'd0};
      ADDR_RIGHT_BASE: read_value = {right_base, 7'd0};
      ADDR_IN_STRIDE: read_value = {in_stride, 7'd0};
      ADDR_OUT_BASE: read_value = {out_base, 5'd0};
      ADDR_OUT_STRIDE: read_value = {out_stride, 5'd0};
      ADDR_SIZE: read_value = {4'd0, height, 4'd0, width_words, 4'd0};
      ADDR_PARAM: read_value = {8'd0, uniq, 2'd0, p2, 3'd0, p1};
      ADDR_PLL_CTRL: read_value = {17'd0, pll_fbdiv, 7'd0, pll_pwrdn};
      ADDR_ID: read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  // data phase of a write: check, then commit
  phase_t     phase;
  logic [5:0] write_word;
  logic       refuse;
  logic       commit;

  always_comb begin
    refuse = 1'b0;
    case (write_word)
      ADDR_CTRL: begin
        refuse = ahb_hwdata[0] & job_locked;
      end
      ADDR_LEFT_BASE,
      ADDR_RIGHT_BASE,
      ADDR_IN_STRIDE,
      ADDR_OUT_BASE,
      ADDR_OUT_STRIDE: begin
        refuse = job_locked;
      end
      ADDR_SIZE: begin
        refuse = job_locked | (ahb_hwdata[11:6] == 6'd0) | (ahb_hwdata[27:16] == 12'd0);
      end
      ADDR_PARAM: begin
        refuse = job_locked | (ahb_hwdata[13:8] > 6'd32);
      end
      ADDR_PLL_CTRL: begin
        refuse = busy_seen | pending | ((ahb_hwdata[14:8] != pll_fbdiv) & ~(pll_pwrdn & ahb_hwdata[0]));
      end
      default: begin
        refuse = 1'b0;
      end
    endcase
  end

  assign commit = (phase == PHASE_WRITE) & ~refuse;

  // bus response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (phase)
        PHASE_WRITE: begin
          phase <= refuse ? PHASE_ERROR : PHASE_IDLE;
          ahb_hreadyout <= ~refuse;
          ahb_hresp <= refuse;
        end
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end
        default: begin
          if (take && !legal) begin
            phase <= PHASE_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (take && ahb_hwrite) begin
            phase <= PHASE_WRITE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (phase != PHASE_WRITE && take) begin
      write_word <= word;
    end
    if (phase != PHASE_WRITE && take && legal && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // job registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      left_base <= '0;
      right_base <= '0;
      in_stride <= '0;
      out_base <= '0;
      out_stride <= '0;
      width_words <= 8'd4;
      height <= 12'd1;
      p1 <= 5'd4;
      p2 <= 6'd32;
      uniq <= 8'd8;
    end else if (commit) begin
      case (write_word)
        ADDR_LEFT_BASE: left_base <= ahb_hwdata[31:7];
        ADDR_RIGHT_BASE: right_base <= ahb_hwdata[31:7];
        ADDR_IN_STRIDE: in_stride <= ahb_hwdata[31:7];
        ADDR_OUT_BASE: out_base <= ahb_hwdata[31:5];
        ADDR_OUT_STRIDE: out_stride <= ahb_hwdata[31:5];
        ADDR_SIZE: begin
          width_words <= ahb_hwdata[11:4];
          height <= ahb_hwdata[27:16];
        end
        ADDR_PARAM: begin
          p1 <= ahb_hwdata[4:0];
          p2 <= ahb_hwdata[13:8];
          uniq <= ahb_hwdata[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // PLL_CTRL follows rst_n and not hresetn, so a fabric reset never moves the PLL
  always_ff @(posedge hclk) begin
    if (!rst_n_sync) begin
      pll_pwrdn <= 1'b0;
      pll_fbdiv <= 7'd10;
    end else if (commit && write_word == ADDR_PLL_CTRL) begin
      pll_pwrdn <= ahb_hwdata[0];
      pll_fbdiv <= ahb_hwdata[14:8];
    end
  end

  // Register side out of reset, for the core's synchronizer. It is a register so that the core samples
  // an hclk flop and not the reset pin.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_up <= 1'b0;
    end else begin
      fabric_up <= 1'b1;
    end
  end

  // Start handshake, dropped once the core answers or is seen in reset. The flag falls at any time, so
  // the request can settle late in that cycle, and the flag stays low for the next edge, which clears it.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_request <= 1'b0;
    end else if (ack_sync || core_reset_sync || !core_reset_released) begin
      start_request <= 1'b0;
    end else if (commit && write_word == ADDR_CTRL && ahb_hwdata[0]) begin
      start_request <= 1'b1;
    end
  end

  // interrupt; a core event wins over a clear in the same cycle
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_clear;

  assign irq_clear = (commit && write_word == ADDR_IRQ_STATUS) ? ahb_hwdata[1:0] : 2'b00;
  assign irq_status_next = (irq_status & ~irq_clear) | {error_event, done_event};
  assign irq_enable_next = (commit && write_word == ADDR_IRQ_EN) ? ahb_hwdata[1:0] : irq_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
