// Counter copies held while the ring side reads them

module snapshot_hold_check (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             ring_reset,
  input  logic             snapshot_write,
  input  logic             core_reset,
  input  logic [8:0][15:0] counts
);

  logic             pending;
  logic [8:0][15:0] values;

  top_snapshot snapshot (
    .scan_en        (1'b0),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .snapshot_write (snapshot_write),
    .pending        (pending),
    .values         (values),
    .clk            (clk),
    .core_reset     (core_reset),
    .counts         (counts)
  );

  // judge from the first core and ring resets on
  logic core_seen = 1'b0;
  logic ring_seen = 1'b0;

  always_ff @(posedge clk) begin
    core_seen <= core_seen | core_reset;
  end

  always_ff @(posedge ring_clk) begin
    ring_seen <= ring_seen | ring_reset;
  end

  // note what the copies and the acknowledge were before each clk edge
  logic [8:0][15:0] hold_before;
  logic             closed_before;
  logic             started = 1'b0;

  always_ff @(posedge clk) begin
    hold_before <= snapshot.hold;
    closed_before <= snapshot.acknowledge | core_reset;
    started <= core_seen & ring_seen;
  end

  // The ring side may read the copies from the acknowledge on, so an edge that finds it high, or the core in reset,
  // must leave them as they were.
  always_comb begin
    if (started && closed_before) begin
      assert (snapshot.hold == hold_before);
    end
  end

endmodule
