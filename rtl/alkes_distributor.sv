// Distributor: staging credits and slice binding

module alkes_distributor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_active,

  // head beat
  input  logic       head_valid,
  input  logic       head_end,
  input  logic       head_active,
  input  logic [7:0] head_slice,
  output logic       go,
  output logic [7:0] target,
  output logic [7:0] send,

  // credit returns
  input  logic [7:0] credit_return,
  input  logic [7:0] desc_return,

  output logic [7:0] status
);

  logic [6:0] credit [8];
  logic [7:0] credit_ok;
  logic [7:0] credit_ok_next;
  logic [2:0] desc_credit [8];
  logic [7:0] desc_ok;
  logic [7:0] desc_ok_next;
  logic [7:0] receiving;
  logic [7:0] receiving_next;
  logic [7:0] free;
  logic [7:0] first_free;
  logic [7:0] claim;
  logic [7:0] finish;
  logic [7:0] credit_return_q;
  logic [7:0] desc_return_q;
  logic       slice_ok;

  // lowest-numbered free slice
  assign first_free = free & ~(free - 8'd1);

  // beat decision
  assign target = head_active ? head_slice : first_free;
  assign slice_ok = head_active ? |(head_slice & credit_ok) : |free;
  assign go = head_valid && core_active && slice_ok;
  assign send = go ? target : 8'b0;
  assign claim = (go && !head_active) ? first_free : 8'b0;
  assign finish = (go && head_end) ? target : 8'b0;

  // next state of the per-slice flags
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok_next[s] = credit_return_q[s] || (credit[s][6:1] != 6'd0) || (credit_ok[s] && !send[s]);
      desc_ok_next[s] = desc_return_q[s] || (desc_credit[s][2:1] != 2'd0) || (desc_ok[s] && !claim[s]);
      receiving_next[s] = (receiving[s] && !finish[s]) || (claim[s] && !head_end);
    end
  end

  // slice state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 8'b0;
      desc_return_q <= 8'b0;
      credit_ok <= 8'hff;
      desc_ok <= 8'hff;
      receiving <= 8'b0;
      free <= 8'hff;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 7'd64;
        desc_credit[s] <= 3'd4;
      end
    end else begin
      credit_return_q <= credit_return;
      desc_return_q <= desc_return;
      credit_ok <= credit_ok_next;
      desc_ok <= desc_ok_next;
      receiving <= receiving_next;
      free <= ~receiving_next & desc_ok_next & credit_ok_next;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= credit[s] + {6'd0, credit_return_q[s]} - {6'd0, send[s]};
        desc_credit[s] <= desc_credit[s] + {2'd0, desc_return_q[s]} - {2'd0, claim[s]};
      end
    end
  end

  // a slice holds a block without decision while one of its descriptors is out
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      status[s] = desc_credit[s] != 3'd4;
    end
  end

  // credit bounds
  for (genvar s = 0; s < 8; s++) begin : g_check
    // Each check waits until 8 cycles after reset release, because in gate simulation
    // the flops that the reset pipeline has not reached yet start with random values.
    assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) credit[s] <= 7'd64)
      else $error("staging credit above 64");
    assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) desc_credit[s] <= 3'd4)
      else $error("descriptor credit above 4");
    assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) credit_ok[s] == (credit[s] != 7'd0))
      else $error("credit flag out of step");
  end

endmodule
