// Highland-LDPC top level

module highland (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  input  logic [63:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_start,
  output logic        llr_ready,

  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        dec_ready,

  output logic [3:0]  pma_flag,

  input  logic        scan_en,
  // Chains 16 to 19 are the top's own and are stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // Set the stages of each decoder's buses by its distance from the west and east columns, decoder 0 lowest.
  localparam logic [7:0] LLR_STAGES = {2'd3, 2'd2, 2'd2, 2'd1};
  localparam logic [7:0] DEC_STAGES = {2'd1, 2'd2, 2'd2, 2'd3};
  localparam logic [7:0] STAT_STAGES = {2'd2, 2'd1, 2'd1, 2'd2};

  logic        core_reset_centre;
  logic        core_reset_west;
  logic        core_reset_east;
  logic [3:0]  core_reset_lane;
  logic        core_port_reset;
  logic        core_running;
  logic [3:0]  decoder_rst_n;
  logic        ring_reset;

  logic        control_enable;
  logic [2:0]  control_saturation;
  logic        core_enable;
  logic [2:0]  core_saturation;
  logic        snapshot_write;
  logic        snapshot_pending;
  logic [8:0][15:0] snapshot_values;
  logic [8:0][15:0] counts;

  logic        write_valid;
  logic [2:0]  write_slot;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_last;
  logic        open_valid;
  logic [1:0]  open_owner;
  logic [2:0]  open_saturation;
  logic        close_valid;
  logic [2:0]  close_slot;
  logic [15:0] short_flags;
  logic        short_event;

  logic [5:0]       slot_busy;
  logic [5:0][1:0]  slot_owner;
  logic [5:0]       slot_closed;
  logic [5:0][7:0]  slot_written;
  logic [5:0][2:0]  slot_saturation;
  logic [5:0]       read_busy;
  logic [5:0][63:0] slot_read_data;

  logic [3:0]       read_valid;
  logic [3:0][2:0]  read_slot;
  logic [3:0][7:0]  read_address;
  logic [3:0]       release_slot;

  // decoder ports
  logic [3:0]       decoder_llr_valid;
  logic [3:0][63:0] decoder_llr_data;
  logic [3:0][2:0]  decoder_llr_sat;
  logic [3:0]       decoder_llr_credit;
  logic [3:0]       decoder_dec_valid;
  logic [3:0][63:0] decoder_dec_data;
  logic [3:0]       decoder_dec_last;
  // Bits 14 to 10 of the decoder's status are 0 and are not carried.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][10:0] decoder_dec_status;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]       decoder_dec_credit;
  logic [3:0]       decoder_stat_done;
  logic [3:0]       decoder_stat_fail;

  logic [3:0]       stat_done;
  logic [3:0]       stat_fail;
  logic [3:0]       has_word;
  logic [3:0][10:0] status_head;
  logic [3:0][63:0] reorder_read_data;
  logic [3:0]       read_request;
  logic             read_last;

  // synchronize the resets
  top_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_port_reset (core_port_reset),
    .core_reset_centre (core_reset_centre),
    .core_reset_west   (core_reset_west),
    .core_reset_east   (core_reset_east),
    .core_reset_lane   (core_reset_lane),
    .core_running  (core_running),
    .decoder_rst_n (decoder_rst_n),
    .ring_reset    (ring_reset)
  );

  // serve the ring and carry its registers across
  top_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in            (ring_in),
    .ring_in_valid      (ring_in_valid),
    .ring_out           (ring_out),
    .ring_out_valid     (ring_out_valid),
    .control_enable     (control_enable),
    .control_saturation (control_saturation),
    .snapshot_write     (snapshot_write),
    .snapshot_pending   (snapshot_pending),
    .values             (snapshot_values)
  );

  top_config_sync u_config_sync (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .control_enable     (control_enable),
    .control_saturation (control_saturation),
    .clk                (clk),
    .core_reset         (core_reset_centre),
    .enable             (core_enable),
    .saturation         (core_saturation)
  );

  top_snapshot u_snapshot (
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .snapshot_write (snapshot_write),
    .pending        (snapshot_pending),
    .values         (snapshot_values),
    .clk            (clk),
    .core_reset     (core_reset_centre),
    .counts         (counts)
  );

  top_counters u_counters (
    .clk         (clk),
    .reset       (core_reset_centre),
    .done        (stat_done),
    .fail        (stat_fail),
    .short_event (short_event),
    .counts      (counts)
  );

  top_pma_flags u_pma_flags (
    .clk      (clk),
    .reset    (core_reset_centre),
    .done     (stat_done),
    .fail     (stat_fail),
    .pma_flag (pma_flag)
  );

  // take frames into the store
  top_framer u_framer (
    .clk             (clk),
    .reset           (core_reset_west),
    .running         (core_running),
    .enable          (core_enable),
    .saturation      (core_saturation),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .llr_start       (llr_start),
    .llr_ready       (llr_ready),
    .slot_busy       (slot_busy),
    .read_busy       (read_busy),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_last      (write_last),
    .open_valid      (open_valid),
    .open_owner      (open_owner),
    .open_saturation (open_saturation),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .short_flags     (short_flags),
    .short_event     (short_event)
  );

  top_frame_store u_frame_store (
    .clk             (clk),
    .reset           (core_reset_west),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_last      (write_last),
    .open_valid      (open_valid),
    .open_owner      (open_owner),
    .open_saturation (open_saturation),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_address    (read_address),
    .release_slot    (release_slot),
    .slot_busy       (slot_busy),
    .slot_owner      (slot_owner),
    .slot_closed     (slot_closed),
    .slot_written    (slot_written),
    .slot_saturation (slot_saturation),
    .read_busy       (read_busy),
    .read_data       (slot_read_data)
  );

  // connect each decoder's streams
  for (genvar d = 0; d < 4; d++) begin : gen_lane
    logic        reader_valid;
    logic [63:0] reader_data;
    logic [2:0]  reader_sat;
    logic        reader_credit;
    logic        reorder_valid;
    logic [63:0] reorder_data;
    logic        reorder_last;
    logic [10:0] reorder_status;
    logic        reorder_credit;

    top_slot_reader #(
      .DECODER (d)
    ) u_reader (
      .clk             (clk),
      .reset           (core_reset_west),
      .slot_busy       (slot_busy),
      .slot_owner      (slot_owner),
      .slot_closed     (slot_closed),
      .slot_written    (slot_written),
      .slot_saturation (slot_saturation),
      .read_data       (slot_read_data),
      .read_valid      (read_valid[d]),
      .read_slot       (read_slot[d]),
      .read_address    (read_address[d]),
      .release_slot    (release_slot[d]),
      .llr_credit      (reader_credit),
      .llr_valid       (reader_valid),
      .llr_data        (reader_data),
      .llr_sat         (reader_sat)
    );

    top_stream_pipe #(
      .WIDTH  (67),
      .STAGES (int'(LLR_STAGES[2*d +: 2]))
    ) u_llr_pipe (
      .clk       (clk),
      .reset     (core_reset_lane[d]),
      .in_valid  (reader_valid),
      .in_data   ({reader_sat, reader_data}),
      .out_valid (decoder_llr_valid[d]),
      .out_data  ({decoder_llr_sat[d], decoder_llr_data[d]})
    );

    top_pulse_pipe #(
      .WIDTH  (1),
      .STAGES (int'(LLR_STAGES[2*d +: 2]))
    ) u_llr_credit_pipe (
      .clk       (clk),
      .reset     (core_reset_lane[d]),
      .in_pulse  (decoder_llr_credit[d]),
      .out_pulse (reader_credit)
    );

    top_stream_pipe #(
      .WIDTH  (76),
      .STAGES (int'(DEC_STAGES[2*d +: 2]))
    ) u_dec_pipe (
      .clk       (clk),
      .reset     (core_reset_lane[d]),
      .in_valid  (decoder_dec_valid[d]),
      .in_data   ({decoder_dec_status[d], decoder_dec_last[d], decoder_dec_data[d]}),
      .out_valid (reorder_valid),
      .out_data  ({reorder_status, reorder_last, reorder_data})
    );

    top_pulse_pipe #(
      .WIDTH  (1),
      .STAGES (int'(DEC_STAGES[2*d +: 2]))
    ) u_dec_credit_pipe (
      .clk       (clk),
      .reset     (core_reset_lane[d]),
      .in_pulse  (reorder_credit),
      .out_pulse (decoder_dec_credit[d])
    );

    top_pulse_pipe #(
      .WIDTH  (2),
      .STAGES (int'(STAT_STAGES[2*d +: 2]))
    ) u_stat_pipe (
      .clk       (clk),
      .reset     (core_reset_lane[d]),
      .in_pulse  ({decoder_stat_fail[d], decoder_stat_done[d]}),
      .out_pulse ({stat_fail[d], stat_done[d]})
    );

    top_reorder u_reorder (
      .clk          (clk),
      .reset        (core_reset_east),
      .write_valid  (reorder_valid),
      .write_data   (reorder_data),
      .write_last   (reorder_last),
      .write_status (reorder_status),
      .read_request (read_request[d]),
      .read_last    (read_last),
      .read_data    (reorder_read_data[d]),
      .has_word     (has_word[d]),
      .status_head  (status_head[d]),
      .dec_credit   (reorder_credit)
    );
  end

  // place the decoders, west to east
  decoder u_decoder0 (
    .clk        (clk),
    .rst_n      (decoder_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .llr_valid  (decoder_llr_valid[0]),
    .llr_data   (decoder_llr_data[0]),
    .llr_sat    (decoder_llr_sat[0]),
    .llr_credit (decoder_llr_credit[0]),
    .dec_valid  (decoder_dec_valid[0]),
    .dec_data   (decoder_dec_data[0]),
    .dec_last   (decoder_dec_last[0]),
    .dec_status (decoder_dec_status[0]),
    .dec_credit (decoder_dec_credit[0]),
    .stat_done  (decoder_stat_done[0]),
    .stat_fail  (decoder_stat_fail[0])
  );

  decoder u_decoder1 (
    .clk        (clk),
    .rst_n      (decoder_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .llr_valid  (decoder_llr_valid[1]),
    .llr_data   (decoder_llr_data[1]),
    .llr_sat    (decoder_llr_sat[1]),
    .llr_credit (decoder_llr_credit[1]),
    .dec_valid  (decoder_dec_valid[1]),
    .dec_data   (decoder_dec_data[1]),
    .dec_last   (decoder_dec_last[1]),
    .dec_status (decoder_dec_status[1]),
    .dec_credit (decoder_dec_credit[1]),
    .stat_done  (decoder_stat_done[1]),
    .stat_fail  (decoder_stat_fail[1])
  );

  decoder u_decoder2 (
    .clk        (clk),
    .rst_n      (decoder_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .llr_valid  (decoder_llr_valid[2]),
    .llr_data   (decoder_llr_data[2]),
    .llr_sat    (decoder_llr_sat[2]),
    .llr_credit (decoder_llr_credit[2]),
    .dec_valid  (decoder_dec_valid[2]),
    .dec_data   (decoder_dec_data[2]),
    .dec_last   (decoder_dec_last[2]),
    .dec_status (decoder_dec_status[2]),
    .dec_credit (decoder_dec_credit[2]),
    .stat_done  (decoder_stat_done[2]),
    .stat_fail  (decoder_stat_fail[2])
  );

  decoder u_decoder3 (
    .clk        (clk),
    .rst_n      (decoder_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .llr_valid  (decoder_llr_valid[3]),
    .llr_data   (decoder_llr_data[3]),
    .llr_sat    (decoder_llr_sat[3]),
    .llr_credit (decoder_llr_credit[3]),
    .dec_valid  (decoder_dec_valid[3]),
    .dec_data   (decoder_dec_data[3]),
    .dec_last   (decoder_dec_last[3]),
    .dec_status (decoder_dec_status[3]),
    .dec_credit (decoder_dec_credit[3]),
    .stat_done  (decoder_stat_done[3]),
    .stat_fail  (decoder_stat_fail[3])
  );

  assign scan_out[19:16] = 4'd0;

  // send the frames out in order
  top_output u_output (
    .clk          (clk),
    .reset        (core_reset_east),
    .port_reset   (core_port_reset),
    .has_word     (has_word),
    .status_head  (status_head),
    .read_data    (reorder_read_data),
    .short_flags  (short_flags),
    .read_request (read_request),
    .read_last    (read_last),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_last     (dec_last),
    .dec_status   (dec_status),
    .dec_ready    (dec_ready)
  );

endmodule
