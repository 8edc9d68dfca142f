// Four-state reset check of highland

`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF = 500;
  localparam int RING_HALF = 2500;
  localparam int RING_PHASE = 1300;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int PORT_RESET_EDGE = 4;
  localparam int SAMPLE_DELAY = 100;
  localparam int CHECK_CYCLES = 1000;
  localparam int OUTPUTS = 8;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  // idle inputs
  logic [7:0]  ring_in = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [63:0] llr_data = 64'd0;
  logic        llr_valid = 1'b0;
  logic        llr_start = 1'b0;
  logic        dec_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;

  wire  [7:0]  ring_out;
  wire         ring_out_valid;
  wire         llr_ready;
  wire  [63:0] dec_data;
  wire         dec_valid;
  wire         dec_last;
  wire  [15:0] dec_status;
  wire  [3:0]  pma_flag;
  wire  [19:0] scan_out;

  int core_edge = 0;
  int ring_edge = 0;
  int core_release_edge = -1;
  int ring_release_edge = -1;
  int unknown_samples [OUTPUTS];
  longint first_unknown [OUTPUTS];
  int checks = 0;
  int unknowns = 0;
  int unknown_at_start = 0;

  highland dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_start      (llr_start),
    .llr_ready      (llr_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_status     (dec_status),
    .dec_ready      (dec_ready),
    .pma_flag       (pma_flag),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  always #CORE_HALF clk = ~clk;

  initial begin
    #RING_PHASE;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // count the edges of each clock
  always @(posedge clk) begin
    core_edge = core_edge + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
  end

  // Hold both resets from time 0 for exactly their minimum lengths.
  initial begin
    #(2 * CORE_HALF * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_edge = core_edge + 1;
    $display("four_state: rst_n released at %0d ps after %0d clk edges, other core outputs checked from edge %0d",
             $time, core_edge, core_release_edge);
  end

  initial begin
    #(2 * RING_HALF * RING_RESET_CYCLES);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge + 1;
    $display("four_state: ring_rst_n released at %0d ps after %0d ring_clk edges, ring outputs checked from edge %0d",
             $time, ring_edge, ring_release_edge);
  end

  // Make sure that the outputs start unknown, or the run proves nothing.
  initial begin
    #SAMPLE_DELAY;
    unknown_at_start = $isunknown(llr_ready) + $isunknown(dec_valid) + $isunknown(dec_last)
      + $isunknown(dec_status) + $isunknown(pma_flag) + $isunknown(ring_out) + $isunknown(ring_out_valid);
    $display("four_state: %0d of 7 register outputs unknown before the first clock edge", unknown_at_start);
    $display("four_state: llr_ready and dec_valid checked from clk edge %0d", PORT_RESET_EDGE);
  end

  function automatic string output_name(input int output_index);
    case (output_index)
      0: return "llr_ready";
      1: return "dec_valid";
      2: return "dec_last";
      3: return "dec_status";
      4: return "pma_flag";
      5: return "scan_out";
      6: return "ring_out";
      default: return "ring_out_valid";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
    end
  end

  // Report an output the first time that it is unknown, and count its unknown samples.
  task automatic expect_known(input int output_index, input logic unknown);
    checks = checks + 1;
    if (unknown) begin
      unknowns = unknowns + 1;
      if (unknown_samples[output_index] == 0) begin
        first_unknown[output_index] = $time;
        $display("four_state: %0s is unknown at %0d ps (clk edge %0d, ring_clk edge %0d)", output_name(output_index),
                 $time, core_edge, ring_edge);
      end
      unknown_samples[output_index] = unknown_samples[output_index] + 1;
    end
  endtask

  // check each output once its reset has defined it
  always @(posedge clk) begin
    #SAMPLE_DELAY;
    if (core_edge >= PORT_RESET_EDGE) begin
      expect_known(0, $isunknown(llr_ready));
      expect_known(1, $isunknown(dec_valid));
    end
    if (core_release_edge > 0 && core_edge >= core_release_edge) begin
      expect_known(2, $isunknown(dec_last));
      expect_known(3, $isunknown(dec_status));
      expect_known(4, $isunknown(pma_flag));
      expect_known(5, $isunknown(scan_out));
    end
    if (ring_release_edge > 0 && ring_edge >= ring_release_edge) begin
      expect_known(6, $isunknown(ring_out));
      expect_known(7, $isunknown(ring_out_valid));
    end
    if (core_release_edge > 0 && core_edge == core_release_edge + CHECK_CYCLES) begin
      $display("four_state: %0d checks over %0d clk and %0d ring_clk cycles after the resets", checks, CHECK_CYCLES,
               ring_edge - ring_release_edge);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_samples[index] != 0) begin
          $display("four_state: %0s unknown in %0d samples from %0d ps", output_name(index), unknown_samples[index],
                   first_unknown[index]);
        end
      end
      if (unknown_at_start == 0) begin
        $display("four_state: FAIL, the outputs were known before any reset, so the run is not four-state");
      end else if (unknowns != 0) begin
        $display("four_state: FAIL, %0d samples of control outputs unknown", unknowns);
      end else begin
        $display("four_state: PASS");
      end
      $finish;
    end
  end

endmodule
