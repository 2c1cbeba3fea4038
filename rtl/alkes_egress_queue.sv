// Decision queue and egress port

module alkes_egress_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_decision,
  output logic        decision_return
);

  logic [63:0] entry_0;
  logic [63:0] entry_1;
  logic [63:0] entry_2;
  logic [63:0] entry_3;
  logic [63:0] entry_4;
  logic [63:0] entry_5;
  logic [63:0] entry_6;
  logic [63:0] entry_7;
  logic [7:0]  entry_clk;
  logic [7:0]  entry_write;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        load;
  logic        out_clk;
  logic [63:0] head;

  // entries, each behind its own clock gate
  assign entry_write = write ? (8'b1 << write_pointer) : 8'b0;

  alkes_clock_gate u_entry_gate_0 (
    .clk       (clk),
    .enable    (entry_write[0]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[0])
  );

  alkes_clock_gate u_entry_gate_1 (
    .clk       (clk),
    .enable    (entry_write[1]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[1])
  );

  alkes_clock_gate u_entry_gate_2 (
    .clk       (clk),
    .enable    (entry_write[2]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[2])
  );

  alkes_clock_gate u_entry_gate_3 (
    .clk       (clk),
    .enable    (entry_write[3]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[3])
  );

  alkes_clock_gate u_entry_gate_4 (
    .clk       (clk),
    .enable    (entry_write[4]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[4])
  );

  alkes_clock_gate u_entry_gate_5 (
    .clk       (clk),
    .enable    (entry_write[5]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[5])
  );

  alkes_clock_gate u_entry_gate_6 (
    .clk       (clk),
    .enable    (entry_write[6]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[6])
  );

  alkes_clock_gate u_entry_gate_7 (
    .clk       (clk),
    .enable    (entry_write[7]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[7])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry_0 <= write_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_1 <= write_data;
  end

  always_ff @(posedge entry_clk[2]) begin
    entry_2 <= write_data;
  end

  always_ff @(posedge entry_clk[3]) begin
    entry_3 <= write_data;
  end

  always_ff @(posedge entry_clk[4]) begin
    entry_4 <= write_data;
  end

  always_ff @(posedge entry_clk[5]) begin
    entry_5 <= write_data;
  end

  always_ff @(posedge entry_clk[6]) begin
    entry_6 <= write_data;
  end

  always_ff @(posedge entry_clk[7]) begin
    entry_7 <= write_data;
  end

  // output register, held while the receiver stalls
  assign load = (!out_valid || out_ready) && (count != 4'd0);

  alkes_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_comb begin
    case (read_pointer)
      3'd0: head = entry_0;
      3'd1: head = entry_1;
      3'd2: head = entry_2;
      3'd3: head = entry_3;
      3'd4: head = entry_4;
      3'd5: head = entry_5;
      3'd6: head = entry_6;
      default: head = entry_7;
    endcase
  end

  always_ff @(posedge out_clk) begin
    out_decision <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      out_valid <= 1'b0;
      decision_return <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, load};
      if (load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      decision_return <= out_valid && out_ready;
    end
  end

  // Each check waits until 8 cycles after reset release, because in gate simulation
  // the flops that the reset pipeline has not reached yet start with random values.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) !(write && (count == 4'd8)))
    else $error("decision queue overflow");

endmodule
