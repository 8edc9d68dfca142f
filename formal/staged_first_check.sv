// First-update flag against its inverted load

module staged_first_check
  import decoder_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic held,
  input  logic credit_ready
);

  tag_t       stage [12];
  logic       busy;
  logic       data_clk;
  logic       as_built;
  logic       inverted;
  logic       reset_seen = 1'b0;

  // the scheduler runs on any pattern of loads and credits
  decoder_scheduler scheduler (
    .clk             (clk),
    .reset           (reset),
    .held            (held),
    .credit_ready    (credit_ready),
    .stage           (stage),
    .retire          (),
    .retire_position (),
    .busy            (busy)
  );

  clock_gate data_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (1'b0),
    .gated_clk (data_clk)
  );

  decoder_check_memory built_memory (
    .clk          (clk),
    .data_clk     (data_clk),
    .reset        (reset),
    .issue        (stage[0]),
    .stage1       (stage[1]),
    .stage8       (stage[8]),
    .field        ('0),
    .read_data    (),
    .staged_first (as_built)
  );

  decoder_check_memory_inverted inverted_memory (
    .clk          (clk),
    .data_clk     (data_clk),
    .reset        (reset),
    .issue        (stage[0]),
    .stage1       (stage[1]),
    .stage8       (stage[8]),
    .field        ('0),
    .read_data    (),
    .staged_first (inverted)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The rows take the flag on the edge that ends an active group 0 in stage 1, so both copies must agree there.
  always_comb begin
    if (reset_seen && stage[1].run && stage[1].group[0] && stage[1].active) begin
      assert (as_built == inverted);
    end
  end

endmodule
