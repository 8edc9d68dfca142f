// Lane pipelines with and without their reset copy

module lane_reset_check #(
  parameter int RESET_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reader_valid,
  input  logic [66:0] reader_data,
  input  logic        decoder_llr_credit,
  input  logic        decoder_dec_valid,
  input  logic [75:0] decoder_dec_data,
  input  logic [1:0]  decoder_stat,
  input  logic        reorder_credit
);

  logic       core_port_reset;
  logic       core_reset_centre;
  logic       core_reset_west;
  logic       core_reset_east;
  logic [3:0] core_reset_lane;
  logic       core_running;
  logic [3:0] decoder_rst_n;
  logic       ring_reset;

  top_reset_sync resets (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (clk),
    .ring_rst_n        (1'b1),
    .core_port_reset   (core_port_reset),
    .core_reset_centre (core_reset_centre),
    .core_reset_west   (core_reset_west),
    .core_reset_east   (core_reset_east),
    .core_reset_lane   (core_reset_lane),
    .core_running      (core_running),
    .decoder_rst_n     (decoder_rst_n),
    .ring_reset        (ring_reset)
  );

  // hold rst_n low for the minimum length, from power-on too
  logic [5:0] low_count = 6'd0;
  logic       power_on = 1'b1;

  always_ff @(posedge clk) begin
    power_on <= 1'b0;
    if (rst_n) begin
      low_count <= 6'd0;
    end else if (low_count < 6'(RESET_CYCLES)) begin
      low_count <= low_count + 6'd1;
    end
  end

  always_comb begin
    if (power_on || (low_count != 6'd0 && low_count < 6'(RESET_CYCLES))) begin
      assume (!rst_n);
    end
  end

  // Keep each producer's outputs low once its reset has been taken.
  logic west_taken = 1'b0;
  logic east_taken = 1'b0;

  always_ff @(posedge clk) begin
    west_taken <= core_reset_west;
    east_taken <= core_reset_east;
  end

  always_comb begin
    if (west_taken) begin
      assume (!reader_valid);
    end
    if (east_taken) begin
      assume (!reorder_credit);
    end
  end

  // Judge each consumer once a reset has cleared what came before it. Four low samples of rst_n flush the
  // synchronizer and the copies, so a reset seen after that is a real one and not the state at power-on.
  logic [2:0] flush_count = 3'd0;
  logic       flushed = 1'b0;
  logic       west_seen = 1'b0;
  logic       east_seen = 1'b0;
  logic       centre_seen = 1'b0;

  always_ff @(posedge clk) begin
    flush_count <= rst_n ? 3'd0 : flush_count == 3'd4 ? flush_count : flush_count + 3'd1;
    flushed <= flushed | flush_count == 3'd4;
    west_seen <= west_seen | (flushed & core_reset_west);
    east_seen <= east_seen | (flushed & core_reset_east);
    centre_seen <= centre_seen | (flushed & core_reset_centre);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic decoder_reset = 1'b0;
    logic decoder_taken = 1'b0;
    logic decoder_seen = 1'b0;

    // The decoder registers its rst_n once more before its output flops take it.
    always_ff @(posedge clk) begin
      decoder_reset <= !decoder_rst_n[lane];
      decoder_taken <= decoder_reset;
      decoder_seen <= decoder_seen | (flushed & !decoder_rst_n[lane]);
    end

    always_comb begin
      if (decoder_taken) begin
        assume (!decoder_llr_credit && !decoder_dec_valid && decoder_stat == 2'b00);
      end
    end

    // The top uses one to three stages on each bus, so every depth is checked.
    for (genvar stages = 1; stages <= 3; stages++) begin : depth
      logic        llr_valid [2];
      logic [66:0] llr_data [2];
      logic        llr_credit [2];
      logic        dec_valid [2];
      logic [75:0] dec_data [2];
      logic        dec_credit [2];
      logic [1:0]  stat [2];

      // copy 0 as built, copy 1 with the lane's reset stuck at 0
      for (genvar copy = 0; copy < 2; copy++) begin : version
        logic reset;

        assign reset = copy == 0 ? core_reset_lane[lane] : 1'b0;

        top_stream_pipe #(.WIDTH(67), .STAGES(stages)) llr_pipe (
          .clk       (clk),
          .reset     (reset),
          .in_valid  (reader_valid),
          .in_data   (reader_data),
          .out_valid (llr_valid[copy]),
          .out_data  (llr_data[copy])
        );

        top_pulse_pipe #(.WIDTH(1), .STAGES(stages)) llr_credit_pipe (
          .clk       (clk),
          .reset     (reset),
          .in_pulse  (decoder_llr_credit),
          .out_pulse (llr_credit[copy])
        );

        top_stream_pipe #(.WIDTH(76), .STAGES(stages)) dec_pipe (
          .clk       (clk),
          .reset     (reset),
          .in_valid  (decoder_dec_valid),
          .in_data   (decoder_dec_data),
          .out_valid (dec_valid[copy]),
          .out_data  (dec_data[copy])
        );

        top_pulse_pipe #(.WIDTH(1), .STAGES(stages)) dec_credit_pipe (
          .clk       (clk),
          .reset     (reset),
          .in_pulse  (reorder_credit),
          .out_pulse (dec_credit[copy])
        );

        top_pulse_pipe #(.WIDTH(2), .STAGES(stages)) stat_pipe (
          .clk       (clk),
          .reset     (reset),
          .in_pulse  (decoder_stat),
          .out_pulse (stat[copy])
        );
      end

      // Both copies must give the same to every consumer that is out of reset.
      always_comb begin
        if (decoder_seen && decoder_rst_n[lane]) begin
          assert (llr_valid[0] == llr_valid[1]);
          assert (!llr_valid[0] || llr_data[0] == llr_data[1]);
          assert (dec_credit[0] == dec_credit[1]);
        end
        if (west_seen && !core_reset_west) begin
          assert (llr_credit[0] == llr_credit[1]);
        end
        if (east_seen && !core_reset_east) begin
          assert (dec_valid[0] == dec_valid[1]);
          assert (!dec_valid[0] || dec_data[0] == dec_data[1]);
        end
        if (centre_seen && !core_reset_centre) begin
          assert (stat[0] == stat[1]);
        end
      end
    end
  end

endmodule
