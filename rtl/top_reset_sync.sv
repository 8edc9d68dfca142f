// Reset synchronizers

module top_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_port_reset,
  output logic       core_reset_centre,
  output logic       core_reset_west,
  output logic       core_reset_east,
  output logic [3:0] core_reset_lane,
  output logic       core_running,
  output logic [3:0] decoder_rst_n,
  output logic       ring_reset
);

  logic core_rst_n_sync;
  logic decoder_stage;
  logic decoder_rst_n_stage;
  logic ring_rst_n_sync;

  // synchronize both resets in their own domains
  sync_2ff u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n_sync)
  );

  sync_2ff u_ring_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_rst_n_sync)
  );

  assign ring_reset = ~ring_rst_n_sync;

  // Reset the ports' valid flags one cycle ahead of the rest, so that no port takes a transfer while the logic
  // behind it is in reset.
  assign core_port_reset = ~core_rst_n_sync;

  // Register the core reset once for each area that it serves, so that no copy's net runs the length of the die.
  // The copies are equal, and keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_centre <= ~core_rst_n_sync;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_west <= ~core_rst_n_sync;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_east <= ~core_rst_n_sync;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic reset;

    (* keep *)
    always_ff @(posedge clk) begin
      reset <= ~core_rst_n_sync;
    end

    assign core_reset_lane[lane] = reset;
  end

  // delay the partition reset by two stages
  always_ff @(posedge clk) begin
    decoder_stage <= core_rst_n_sync;
    decoder_rst_n_stage <= decoder_stage;
  end

  assign decoder_rst_n = {4{decoder_rst_n_stage}};

  // open the input once the partitions have left reset
  assign core_running = core_rst_n_sync & decoder_rst_n_stage;

endmodule
