// Ingress: skid buffer, stream table and serial counter

module alkes_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_active,

  // AXI4-Stream port
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic         in_tlast,
  input  logic [2:0]   in_tid,

  // head beat towards the distributor
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_end,
  output logic         head_active,
  output logic [7:0]   head_slice,
  input  logic         go,
  input  logic [7:0]   target,

  // serial counter access
  input  logic [3:0]   serial_write_lo,
  input  logic [1:0]   serial_write_hi,
  input  logic [31:0]  serial_wdata,
  output logic [47:0]  serial_value,

  // block descriptor: stream and serial at the first beat, length and flags at the last
  output logic [7:0]   desc_open,
  output logic [50:0]  desc_open_data,
  output logic [7:0]   desc_close,
  output logic [10:0]  desc_close_data
);

  logic         accept;
  logic         head_take;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [2:0]   skid_tid;
  logic         skid_enable;
  logic         skid_clk;
  logic         head_clk;
  logic         head_last;
  logic [2:0]   head_tid;
  logic [7:0]   head_tid_onehot;
  logic [2:0]   next_tid;

  logic [7:0]   active;
  logic [7:0]   full;
  logic [8:0]   count [8];
  logic [7:0]   slice [8];

  logic         head_full;
  logic [8:0]   head_count;
  logic         head_short;
  logic         head_lost;
  logic         new_block;
  logic [47:0]  serial_written;
  logic         serial_write;
  logic         serial_carry;
  logic [23:0]  serial_low_next;
  logic [23:0]  serial_high_next;

  // skid buffer with a registered ready
  assign accept = in_tvalid && in_tready;
  assign head_take = !head_valid || go;
  assign skid_valid_next = head_take ? 1'b0 : (skid_valid || accept);
  assign skid_enable = !skid_valid && in_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
      in_tready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (head_take) begin
        head_valid <= skid_valid || accept;
      end
      in_tready <= core_active && !skid_valid_next;
    end
  end

  alkes_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_tdata;
    skid_last <= in_tlast;
    skid_tid <= in_tid;
  end

  // head register
  alkes_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_take),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  assign next_tid = skid_valid ? skid_tid : in_tid;

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_tdata;
    head_last <= skid_valid ? skid_last : in_tlast;
    head_tid <= next_tid;
    head_tid_onehot <= 8'b1 << next_tid;
  end

  // look up the head beat's stream
  always_comb begin
    head_active = 1'b0;
    head_full = 1'b0;
    head_slice = 8'b0;
    head_count = 9'd0;
    for (int t = 0; t < 8; t++) begin
      if (head_tid_onehot[t]) begin
        head_active = head_active | active[t];
        head_full = head_full | full[t];
        head_slice = head_slice | slice[t];
        head_count = head_count | count[t];
      end
    end
  end

  // block end at in_tlast or at the 512th beat
  assign head_end = head_last || head_full;
  assign head_short = head_last && !head_full;
  assign head_lost = head_full && !head_last;
  assign new_block = go && !head_active;

  // stream table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 8'b0;
      full <= 8'b0;
      for (int t = 0; t < 8; t++) begin
        count[t] <= 9'd0;
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (go && head_tid_onehot[t]) begin
          active[t] <= !head_end;
          full[t] <= !head_end && (count[t] == 9'd510);
          count[t] <= head_end ? 9'd0 : count[t] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (new_block && head_tid_onehot[t]) begin
        slice[t] <= target;
      end
    end
  end

  // serial counter, a register write wins over the advance
  // The counter advances in two halves, with the carry between them kept
  // as a flag, so that no 48-bit carry chain sits behind the beat decision.
  always_comb begin
    serial_written = serial_value;
    for (int b = 0; b < 4; b++) begin
      if (serial_write_lo[b]) begin
        serial_written[8*b +: 8] = serial_wdata[8*b +: 8];
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (serial_write_hi[b]) begin
        serial_written[32 + 8*b +: 8] = serial_wdata[8*b +: 8];
      end
    end
  end

  assign serial_write = (serial_write_lo != 4'b0) || (serial_write_hi != 2'b0);
  assign serial_low_next = serial_value[23:0] + 24'd1;
  assign serial_high_next = serial_value[47:24] + 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_value <= 48'd0;
      serial_carry <= 1'b0;
    end else if (serial_write) begin
      serial_value <= serial_written;
      serial_carry <= serial_written[23:0] == 24'hffffff;
    end else if (new_block) begin
      serial_value[23:0] <= serial_low_next;
      if (serial_carry) begin
        serial_value[47:24] <= serial_high_next;
      end
      serial_carry <= serial_value[23:0] == 24'hfffffe;
    end
  end

  // descriptor halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_open <= 8'b0;
      desc_close <= 8'b0;
    end else begin
      desc_open <= new_block ? target : 8'b0;
      desc_close <= (go && head_end) ? target : 8'b0;
    end
  end

  always_ff @(posedge clk) begin
    desc_open_data <= {serial_value, head_tid};
    desc_close_data <= {head_lost, head_short, head_count};
  end

  // the stream table keeps at most 512 beats in a block
  // Each check waits until 8 cycles after reset release, because in gate simulation
  // the flops that the reset pipeline has not reached yet start with random values.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) go |-> (head_count != 9'd511) || head_end)
    else $error("block passed 512 beats");

endmodule
