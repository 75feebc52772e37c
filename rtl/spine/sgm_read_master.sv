// Read master: walks each partition through its strips and rows and reads every row as 16 bursts of
// four 256-bit beats, round robin over the partitions that hold a row-slot credit. A burst outside the
// image is not issued, but it still takes its turn in the queue of outstanding bursts, and its beats
// enter the normalizer as zeros, so every partition sees 16 words a row in order. rready is a register,
// so it is raised only when the owner of the next beat has room for every beat that may still arrive.
module sgm_read_master (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                job_start,
  input  logic [24:0]         left_base,
  input  logic [24:0]         right_base,
  input  logic [24:0]         in_stride,
  input  logic [7:0]          width_words,
  input  logic [11:0]         height,
  input  logic [4:0]          p1,
  input  logic [5:0]          p2,
  input  logic [7:0]          uniq,
  output logic                read_error,
  output logic                rd_axi_arvalid,
  input  logic                rd_axi_arready,
  output logic [31:0]         rd_axi_araddr,
  output logic [7:0]          rd_axi_arlen,
  output logic [2:0]          rd_axi_arsize,
  output logic [1:0]          rd_axi_arburst,
  input  logic                rd_axi_rvalid,
  output logic                rd_axi_rready,
  input  logic [255:0]        rd_axi_rdata,
  input  logic [1:0]          rd_axi_rresp,
  output logic                beat_valid,
  output logic                beat_zero,
  output logic [1:0]          beat_owner,
  output logic [255:0]        beat_data,
  input  logic [3:0]          fifo_popped,
  input  logic [3:0]          vec_credit,
  input  logic [3:0]          cfg_credit,
  output logic [3:0]          cfg_valid,
  output logic [3:0][11:0]    cfg_x0,
  output logic [3:0][5:0]     cfg_last,
  output logic [3:0][11:0]    cfg_rows,
  output logic [3:0][4:0]     cfg_p1,
  output logic [3:0][5:0]     cfg_p2,
  output logic [3:0][7:0]     cfg_uniq
);

  localparam int unsigned QUEUE_DEPTH = 32;
  localparam int unsigned FIFO_BEATS = 8;

  // issue side state of each partition
  logic [3:0]             active;
  logic [3:0]             descriptor_sent;
  logic [3:0]             descriptor_credit;
  logic [3:0]             in_row;
  logic [3:0][2:0]        row_credits;
  logic [3:0][8:0]        strip_column;
  logic [3:0][11:0]       row;
  logic [3:0][3:0]        burst;
  logic [3:0][24:0]       row_offset;
  logic [3:0][9:0]        burst_column;
  logic [3:0]             burst_zero;
  logic [3:0]             vec_credit_seen;
  logic [3:0]             cfg_credit_seen;
  logic [3:0]             send_descriptor;
  logic [3:0]             eligible;

  // shared issue state
  logic [1:0]             turn;
  logic                   pick_valid;
  logic [1:0]             pick;
  logic [1:0]             address_tokens;
  logic                   address_fire;
  logic [5:0]             queue_count;
  logic [4:0]             queue_tail;
  logic [4:0]             queue_head;
  logic [1:0]             head_beat;
  logic [QUEUE_DEPTH-1:0] queue_zero;
  logic [1:0]             queue_owner [QUEUE_DEPTH];

  logic                   queue_room;
  logic                   address_room;

  assign queue_room = (queue_count != 6'(QUEUE_DEPTH));
  assign address_room = (address_tokens != 2'd2);

  // Column arithmetic counts in 16-pixel words: a strip starts at 3 s, its right window 8 words earlier.
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        picked;
    logic        row_end;
    logic        last_row;
    logic        strip_end;
    logic        take_slot;
    logic [8:0]  next_strip_column;
    logic [9:0]  next_burst_column;
    logic        next_zero;
    logic        next_active;
    logic [8:0]  words_left;

    assign picked = pick_valid & (pick == 2'(part));
    assign row_end = (burst[part] == 4'd15);
    assign last_row = (row[part] + 12'd1 == height);
    assign strip_end = row_end & last_row;
    assign take_slot = picked & ~in_row[part];

    assign eligible[part] = active[part] & descriptor_sent[part] & (in_row[part] | (row_credits[part] != 3'd0))
                          & (burst_zero[part] | address_room) & queue_room;

    // next burst of this partition
    assign next_strip_column = strip_column[part] + 9'd12;
    assign next_active = ({1'b0, next_strip_column} + 10'd1 < {2'd0, width_words});

    always_comb begin
      if (strip_end) begin
        next_burst_column = {1'b0, strip_column[part]} + 10'd4;
      end else if (row_end) begin
        next_burst_column = {1'b0, strip_column[part]} - 10'd8;
      end else if (burst[part] == 4'd11) begin
        next_burst_column = {1'b0, strip_column[part]};
      end else begin
        next_burst_column = burst_column[part] + 10'd1;
      end
    end

    assign next_zero = next_burst_column[9] | (next_burst_column >= {2'd0, width_words});

    // credits come back as registered pulses
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vec_credit_seen[part] <= 1'b0;
        cfg_credit_seen[part] <= 1'b0;
        row_credits[part] <= 3'd4;
        descriptor_credit[part] <= 1'b1;
      end else begin
        vec_credit_seen[part] <= vec_credit[part];
        cfg_credit_seen[part] <= cfg_credit[part];
        row_credits[part] <= row_credits[part] + 3'(vec_credit_seen[part]) - 3'(take_slot);
        descriptor_credit[part] <= (descriptor_credit[part] & ~send_descriptor[part]) | cfg_credit_seen[part];
      end
    end

    // strip and row control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[part] <= 1'b0;
        descriptor_sent[part] <= 1'b0;
        in_row[part] <= 1'b0;
      end else if (job_start) begin
        active[part] <= (10'(3 * part + 1) < {2'd0, width_words});
        descriptor_sent[part] <= 1'b0;
        in_row[part] <= 1'b0;
      end else begin
        if (send_descriptor[part]) begin
          descriptor_sent[part] <= 1'b1;
        end
        if (picked) begin
          in_row[part] <= ~row_end;
        end
        if (picked && strip_end) begin
          descriptor_sent[part] <= 1'b0;
          active[part] <= next_active;
        end
      end
    end

    // burst position
    always_ff @(posedge clk) begin
      if (job_start) begin
        strip_column[part] <= 9'(3 * part);
        row[part] <= 12'd0;
        burst[part] <= 4'd0;
        row_offset[part] <= 25'd0;
        burst_column[part] <= 10'(3 * part - 8);
        burst_zero[part] <= (part < 3);
      end else if (picked) begin
        burst[part] <= burst[part] + 4'd1;
        burst_column[part] <= next_burst_column;
        burst_zero[part] <= next_zero;
        if (strip_end) begin
          strip_column[part] <= next_strip_column;
          row[part] <= 12'd0;
          row_offset[part] <= 25'd0;
        end else if (row_end) begin
          row[part] <= row[part] + 12'd1;
          row_offset[part] <= row_offset[part] + in_stride;
        end
      end
    end

    // strip descriptor, one per strip against the partition's descriptor credit
    assign send_descriptor[part] = active[part] & ~descriptor_sent[part] & descriptor_credit[part] & ~job_start;
    assign words_left = {1'b0, width_words} - strip_column[part];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid[part] <= 1'b0;
      end else begin
        cfg_valid[part] <= send_descriptor[part];
      end
    end

    always_ff @(posedge clk) begin
      if (send_descriptor[part]) begin
        cfg_x0[part] <= {strip_column[part][7:0], 4'd0};
        cfg_last[part] <= (words_left >= 9'd4) ? 6'd63 : {words_left[1:0] - 2'd1, 4'hF};
      end
      cfg_rows[part] <= height;
      cfg_p1[part] <= p1;
      cfg_p2[part] <= p2;
      cfg_uniq[part] <= uniq;
    end
  end

  // round robin over the eligible partitions, starting after the last one served
  always_comb begin
    pick_valid = 1'b0;
    pick = turn;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(turn + 2'(step))]) begin
        pick_valid = 1'b1;
        pick = 2'(turn + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (pick_valid) begin
      turn <= pick + 2'd1;
    end
  end

  // address stage: base + row offset + column, in 128-byte units
  logic        address_valid;
  logic        address_left;
  logic [24:0] address_row;
  logic [9:0]  address_column;
  logic [24:0] burst_address;
  logic        address_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= pick_valid & ~burst_zero[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      address_left <= burst[pick][3] & burst[pick][2];
      address_row <= row_offset[pick];
      address_column <= burst_column[pick];
    end
  end

  assign burst_address = (address_left ? left_base : right_base) + address_row + {{15{address_column[9]}}, address_column};

  // Picks are limited to two addresses between the pick and the pin, which the skid pair always takes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_tokens <= 2'd0;
    end else begin
      address_tokens <= address_tokens + 2'(pick_valid && !burst_zero[pick]) - 2'(address_fire);
    end
  end

  logic        address_out_valid;
  logic [24:0] address_out;

  sgm_output_skid #(
    .WIDTH  (25),
    .SPACED (1'b1)
  ) u_address_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (address_valid),
    .in_ready  (address_ready),
    .in_data   (burst_address),
    .out_valid (address_out_valid),
    .out_ready (rd_axi_arready),
    .out_data  (address_out)
  );

  assign address_fire = address_out_valid & rd_axi_arready;
  assign rd_axi_arvalid = address_out_valid & rst_n;
  assign rd_axi_araddr = {address_out, 7'd0};
  assign rd_axi_arlen = 8'd3;
  assign rd_axi_arsize = 3'd5;
  assign rd_axi_arburst = 2'b01;

  // queue of bursts in issue order, which is also the order of the read data
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      queue_owner[queue_tail] <= pick;
      queue_zero[queue_tail] <= burst_zero[pick];
    end
  end

  // read data pin registers
  logic         data_valid;
  logic         data_ready;
  logic         data_error;
  logic         ready_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= ready_out;
    end
    data_valid <= rd_axi_rvalid;
    data_error <= rd_axi_rresp[1];
    beat_data <= rd_axi_rdata;
  end

  // head of the queue: a read beat in the pin register or a generated zero beat
  logic       data_beat;
  logic [1:0] head_owner;
  logic       head_zero;
  logic       head_exists;
  logic       zero_beat;
  logic       advance;
  logic       pop;
  logic [3:0][3:0] room;
  logic [3:0][3:0] room_next;
  logic [3:0]      room_for_two;
  logic [4:0] queue_second;
  logic [1:0] next_owner;
  logic       next_zero;
  logic       next_exists;
  logic [1:0] head_beat_next;
  logic       ready_next;
  logic [5:0] count_up;
  logic [5:0] count_down;
  logic [5:0] count_next;

  assign data_beat = data_valid & data_ready;
  assign head_exists = (queue_count != 6'd0);
  assign zero_beat = head_exists & head_zero & ~data_beat & room_for_two[head_owner];
  assign advance = data_beat | zero_beat;
  assign pop = advance & (head_beat == 2'd3);
  assign head_beat_next = head_beat + 2'(advance);

  for (genvar part = 0; part < 4; part++) begin : g_room
    assign room_next[part] = room[part] + 4'(fifo_popped[part]) - ((advance && head_owner == 2'(part)) ? 4'd2 : 4'd0);
  end

  assign queue_second = queue_head + 5'd1;

  // The first two entries are held in registers, so the 32-way lookup stays off the pop and ready
  // paths. They load the entries that will be first and second next cycle, with this cycle's write
  // where it lands there.
  logic [4:0] queue_third;
  logic [1:0] second_owner;
  logic       second_zero;
  logic       write_head;
  logic       write_second;
  logic       write_third;
  logic [1:0] head_owner_next;
  logic       head_zero_next;
  logic [1:0] second_owner_next;
  logic       second_zero_next;
  logic [1:0] third_owner_next;
  logic       third_zero_next;

  assign queue_third = queue_head + 5'd2;
  assign write_head = pick_valid & (queue_tail == queue_head);
  assign write_second = pick_valid & (queue_tail == queue_second);
  assign write_third = pick_valid & (queue_tail == queue_third);
  assign head_owner_next = write_head ? pick : head_owner;
  assign head_zero_next = write_head ? burst_zero[pick] : head_zero;
  assign second_owner_next = write_second ? pick : second_owner;
  assign second_zero_next = write_second ? burst_zero[pick] : second_zero;
  assign third_owner_next = write_third ? pick : queue_owner[queue_third];
  assign third_zero_next = write_third ? burst_zero[pick] : queue_zero[queue_third];

  always_ff @(posedge clk) begin
    head_owner <= pop ? second_owner_next : head_owner_next;
    head_zero <= pop ? second_zero_next : head_zero_next;
    second_owner <= pop ? third_owner_next : second_owner_next;
    second_zero <= pop ? third_zero_next : second_zero_next;
  end

  assign next_owner = pop ? second_owner : head_owner;
  assign next_zero = pop ? second_zero : head_zero;
  assign next_exists = head_exists & ~(pop & (queue_count == 6'd1));

  // Each owner's room is compared both with and without this cycle's beat, so the late advance and pop
  // only select among the results.
  logic [3:0] room_kept_enough;
  logic [3:0] room_taken_enough;
  logic [3:0] room_enough;

  for (genvar part = 0; part < 4; part++) begin : g_enough
    logic [3:0] room_kept;
    logic [3:0] room_taken;

    assign room_kept = room[part] + 4'(fifo_popped[part]);
    assign room_taken = room_kept - 4'd2;
    assign room_kept_enough[part] = (room_kept >= (ready_out ? 4'd4 : 4'd2));
    assign room_taken_enough[part] = (room_taken >= (ready_out ? 4'd4 : 4'd2));
    assign room_enough[part] = (advance && head_owner == 2'(part)) ? room_taken_enough[part] : room_kept_enough[part];
  end

  // A beat may already be on its way under the current rready, so that one is counted too, and rready
  // drops for a cycle where that beat could close the burst and hand the next beat to another owner.
  assign ready_next = next_exists & ~next_zero & ~(ready_out & (head_beat_next == 2'd3)) & room_enough[next_owner];

  // both neighbours of the count are formed ahead of the late pop
  assign count_up = queue_count + 6'd1;
  assign count_down = queue_count - 6'd1;

  always_comb begin
    case ({pick_valid, pop})
      2'b10: count_next = count_up;
      2'b01: count_next = count_down;
      default: count_next = queue_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_out <= 1'b0;
      queue_count <= 6'd0;
      queue_tail <= 5'd0;
      queue_head <= 5'd0;
      head_beat <= 2'd0;
      room <= {4{4'(FIFO_BEATS)}};
      room_for_two <= 4'hF;
    end else begin
      ready_out <= ready_next;
      queue_count <= count_next;
      queue_tail <= queue_tail + 5'(pick_valid);
      queue_head <= queue_head + 5'(pop);
      head_beat <= head_beat_next;
      room <= room_next;

      // room for a zero beat, kept as flags so the head's check is a plain select
      for (int part = 0; part < 4; part++) begin
        room_for_two[part] <= (room_next[part] >= 4'd2);
      end
    end
  end

  assign rd_axi_rready = ready_out & rst_n;

  assign beat_valid = advance;
  assign beat_zero = zero_beat;
  assign beat_owner = head_owner;
  assign read_error = data_beat & data_error;

  // a read beat always belongs to a real burst at the head, and the skid pair always has room
  always_ff @(posedge clk) begin
    if (rst_n && data_beat) begin
      assert (head_exists && !head_zero)
        else $error("sgm_read_master: read beat without a burst");
    end
    if (rst_n && address_valid) begin
      assert (address_ready)
        else $error("sgm_read_master: address skid full");
    end
  end

endmodule
