// Block descriptor queue of one slice

module alkes_descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic [50:0] open_data,
  input  logic        close,
  input  logic [10:0] close_data,
  input  logic        pop,
  output logic        head_ready,
  output logic [61:0] head
);

  logic [50:0] open_part_0;
  logic [50:0] open_part_1;
  logic [50:0] open_part_2;
  logic [50:0] open_part_3;
  logic [10:0] close_part_0;
  logic [10:0] close_part_1;
  logic [10:0] close_part_2;
  logic [10:0] close_part_3;
  logic [3:0]  open_write;
  logic [3:0]  close_write;
  logic [3:0]  open_clk;
  logic [3:0]  close_clk;
  logic [3:0]  closed;
  logic [1:0]  write_pointer;
  logic [1:0]  close_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  // A block's entry is opened by its first beat and closed by its last,
  // which may be the same beat.
  assign close_pointer = open ? write_pointer : write_pointer - 2'd1;
  assign open_write = open ? (4'b1 << write_pointer) : 4'b0;
  assign close_write = close ? (4'b1 << close_pointer) : 4'b0;

  // entry halves, each behind its own clock gate
  alkes_clock_gate u_open_gate_0 (
    .clk       (clk),
    .enable    (open_write[0]),
    .scan_en   (scan_en),
    .gated_clk (open_clk[0])
  );

  alkes_clock_gate u_open_gate_1 (
    .clk       (clk),
    .enable    (open_write[1]),
    .scan_en   (scan_en),
    .gated_clk (open_clk[1])
  );

  alkes_clock_gate u_open_gate_2 (
    .clk       (clk),
    .enable    (open_write[2]),
    .scan_en   (scan_en),
    .gated_clk (open_clk[2])
  );

  alkes_clock_gate u_open_gate_3 (
    .clk       (clk),
    .enable    (open_write[3]),
    .scan_en   (scan_en),
    .gated_clk (open_clk[3])
  );

  alkes_clock_gate u_close_gate_0 (
    .clk       (clk),
    .enable    (close_write[0]),
    .scan_en   (scan_en),
    .gated_clk (close_clk[0])
  );

  alkes_clock_gate u_close_gate_1 (
    .clk       (clk),
    .enable    (close_write[1]),
    .scan_en   (scan_en),
    .gated_clk (close_clk[1])
  );

  alkes_clock_gate u_close_gate_2 (
    .clk       (clk),
    .enable    (close_write[2]),
    .scan_en   (scan_en),
    .gated_clk (close_clk[2])
  );

  alkes_clock_gate u_close_gate_3 (
    .clk       (clk),
    .enable    (close_write[3]),
    .scan_en   (scan_en),
    .gated_clk (close_clk[3])
  );

  always_ff @(posedge open_clk[0]) begin
    open_part_0 <= open_data;
  end

  always_ff @(posedge open_clk[1]) begin
    open_part_1 <= open_data;
  end

  always_ff @(posedge open_clk[2]) begin
    open_part_2 <= open_data;
  end

  always_ff @(posedge open_clk[3]) begin
    open_part_3 <= open_data;
  end

  always_ff @(posedge close_clk[0]) begin
    close_part_0 <= close_data;
  end

  always_ff @(posedge close_clk[1]) begin
    close_part_1 <= close_data;
  end

  always_ff @(posedge close_clk[2]) begin
    close_part_2 <= close_data;
  end

  always_ff @(posedge close_clk[3]) begin
    close_part_3 <= close_data;
  end

  // pointers and closed flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      closed <= 4'b0;
    end else begin
      if (open) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, open} - {2'd0, pop};
      closed <= (closed & ~open_write) | close_write;
    end
  end

  // head entry
  always_comb begin
    case (read_pointer)
      2'd0: head = {close_part_0, open_part_0};
      2'd1: head = {close_part_1, open_part_1};
      2'd2: head = {close_part_2, open_part_2};
      default: head = {close_part_3, open_part_3};
    endcase
  end

  assign head_ready = (count != 3'd0) && closed[read_pointer];

  // Each check waits until 8 cycles after reset release, because in gate simulation
  // the flops that the reset pipeline has not reached yet start with random values.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) !(open && (count == 3'd4)))
    else $error("descriptor queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) !(pop && !head_ready))
    else $error("descriptor taken before its block closed");
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) !(close && !open && ((count == 3'd0) || closed[close_pointer])))
    else $error("descriptor closed twice");

endmodule
