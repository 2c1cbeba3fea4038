// Decision unit: cost weighting, decision word and status counters

module alkes_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // block taken for a lookup
  input  logic        take,
  input  logic [7:0]  take_slice,
  input  logic [57:0] take_counts,
  input  logic [61:0] take_desc,
  input  logic [7:0]  cost_literal,
  input  logic [7:0]  cost_match,
  input  logic [7:0]  cost_long,

  // lookup result
  input  logic        result_valid,
  input  logic        result_hit,
  input  logic [23:0] result_age,

  // decision towards the egress queue
  output logic        decision_valid,
  output logic [63:0] decision_word,
  output logic [7:0]  desc_return,

  // status counters
  output logic [31:0] blocks,
  output logic [31:0] dedup_hits,
  output logic [31:0] short_blocks,
  output logic [31:0] lost_tlast,
  output logic [31:0] table_drops,
  output logic [31:0] verify_skips
);

  // block held from take to result
  logic        held_clk;
  logic [7:0]  held_slice;
  logic [14:0] held_match;
  logic [14:0] held_cover;
  logic [13:0] held_drops;
  logic [13:0] held_skips;
  logic [2:0]  held_stream;
  logic [23:0] held_serial;
  logic [8:0]  held_beats;
  logic        held_short;
  logic        held_lost;
  logic [7:0]  match_weight;
  logic        match_negative;
  logic [7:0]  long_weight;
  logic        long_negative;

  // cost pipeline
  logic [18:0] partial [4];
  logic [22:0] match_product;
  logic [22:0] long_product;
  logic [23:0] match_term;
  logic [23:0] long_term;
  logic        long_better;

  // decision fields
  logic        word_clk;
  logic [1:0]  mode;
  logic [23:0] detail;
  logic        count_short;
  logic        count_lost;
  logic        count_dedup;
  logic [13:0] count_drops;
  logic [13:0] count_skips;

  // Both costs share the term N x COST_LITERAL, so long-range wins exactly
  // when C x (COST_LONG - COST_LITERAL) < M x (COST_MATCH - COST_LITERAL).
  // The weights are held as magnitude and sign.
  alkes_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_slice <= take_slice;
    held_match <= take_counts[14:0];
    held_cover <= take_counts[29:15];
    held_drops <= take_counts[43:30];
    held_skips <= take_counts[57:44];
    held_stream <= take_desc[2:0];
    held_serial <= take_desc[26:3];
    held_beats <= take_desc[59:51];
    held_short <= take_desc[60];
    held_lost <= take_desc[61];
    match_negative <= cost_match < cost_literal;
    match_weight <= (cost_match < cost_literal) ? cost_literal - cost_match : cost_match - cost_literal;
    long_negative <= cost_long < cost_literal;
    long_weight <= (cost_long < cost_literal) ? cost_literal - cost_long : cost_long - cost_literal;
  end

  // stage 1: products split by weight nibble
  always_ff @(posedge clk) begin
    partial[0] <= held_match * match_weight[3:0];
    partial[1] <= held_match * match_weight[7:4];
    partial[2] <= held_cover * long_weight[3:0];
    partial[3] <= held_cover * long_weight[7:4];
  end

  // stage 2: whole products
  always_ff @(posedge clk) begin
    match_product <= {4'd0, partial[0]} + {partial[1], 4'd0};
    long_product <= {4'd0, partial[2]} + {partial[3], 4'd0};
  end

  // stage 3: signed terms
  always_ff @(posedge clk) begin
    match_term <= match_negative ? -{1'b0, match_product} : {1'b0, match_product};
    long_term <= long_negative ? -{1'b0, long_product} : {1'b0, long_product};
  end

  // stage 4: comparison, ready 4 cycles after take
  always_ff @(posedge clk) begin
    long_better <= $signed(long_term) < $signed(match_term);
  end

  // decision word
  assign mode = result_hit ? 2'd2 : (long_better ? 2'd1 : 2'd0);
  assign detail = result_hit ? result_age : (long_better ? {9'd0, held_cover} : {9'd0, held_match});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      desc_return <= 8'b0;
    end else begin
      decision_valid <= result_valid;
      desc_return <= result_valid ? held_slice : 8'b0;
    end
  end

  alkes_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    decision_word <= {detail, held_serial, held_beats, held_lost, held_short, held_stream, mode};
    count_dedup <= result_hit;
    count_short <= held_short;
    count_lost <= held_lost;
    count_drops <= held_drops;
    count_skips <= held_skips;
  end

  // status counters, counted as the decision enters the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= 32'd0;
      dedup_hits <= 32'd0;
      short_blocks <= 32'd0;
      lost_tlast <= 32'd0;
      table_drops <= 32'd0;
      verify_skips <= 32'd0;
    end else if (decision_valid) begin
      blocks <= blocks + 32'd1;
      dedup_hits <= dedup_hits + {31'd0, count_dedup};
      short_blocks <= short_blocks + {31'd0, count_short};
      lost_tlast <= lost_tlast + {31'd0, count_lost};
      table_drops <= table_drops + {18'd0, count_drops};
      verify_skips <= verify_skips + {18'd0, count_skips};
    end
  end

  // the cost pipeline is 4 deep and must settle before the result
  // Each check waits until 8 cycles after reset release, because in gate simulation
  // the flops that the reset pipeline has not reached yet start with random values.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 8)) take |-> !($past(take, 1) || $past(take, 2) || $past(take, 3) || $past(take, 4) || $past(take, 5) || $past(take, 6) || $past(take, 7) || $past(take, 8)))
    else $error("blocks taken closer than the cost pipeline allows");

endmodule
