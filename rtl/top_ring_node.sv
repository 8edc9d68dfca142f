// Register ring node

module top_ring_node (
  input  logic             ring_clk,
  input  logic             ring_reset,

  input  logic [7:0]       ring_in,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out,
  output logic             ring_out_valid,

  output logic             control_enable,
  output logic [2:0]       control_saturation,
  output logic             snapshot_write,
  input  logic             snapshot_pending,
  input  logic [8:0][15:0] values
);

  localparam logic [15:0] IDENTITY = 16'h4C44;
  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [1:0]  OP_RESPONSE = 2'b11;

  logic        in_step;
  logic        take;
  logic [1:0]  position;
  logic        for_lane;
  logic        lane_read;
  logic        lane_write;
  logic        target_control;
  logic        target_snapshot;
  logic [15:0] response;
  logic [15:0] register_value;
  logic [7:0]  forward;
  logic        request;
  logic        write_byte;

  // Take no byte after a reset until a gap, since a stream that runs on through the reset gives no packet boundary.
  // A gap in the reset's last cycle counts.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_step <= ~ring_in_valid;
    end else if (!ring_in_valid) begin
      in_step <= 1'b1;
    end
  end

  assign take = ring_in_valid & in_step;

  // Number the bytes of a packet. A gap starts a new packet.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      position <= 2'd0;
    end else if (take) begin
      position <= position + 2'd1;
    end else begin
      position <= 2'd0;
    end
  end

  // decode the header
  assign request = (ring_in[7:6] == OP_WRITE) | (ring_in[7:6] == OP_READ);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      for_lane <= 1'b0;
      lane_read <= 1'b0;
      lane_write <= 1'b0;
    end else if (take && position == 2'd0) begin
      for_lane <= request & (ring_in[5:0] == 6'd0);
      lane_read <= ring_in[7:6] == OP_READ;
      lane_write <= ring_in[7:6] == OP_WRITE;
    end
  end

  // select the register named by byte 1
  always_comb begin
    register_value = 16'd0;
    case (ring_in)
      8'h00: register_value = IDENTITY;
      8'h01: register_value = {9'd0, control_saturation, 3'd0, control_enable};
      8'h02: register_value = {15'd0, snapshot_pending};
      default: begin
        if (ring_in[7:4] == 4'h1 && ring_in[3:0] <= 4'h8) begin
          register_value = values[ring_in[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      target_control <= 1'b0;
      target_snapshot <= 1'b0;
      response <= 16'd0;
    end else if (take && position == 2'd1) begin
      target_control <= ring_in == 8'h01;
      target_snapshot <= ring_in == 8'h02;
      response <= register_value;
    end
  end

  // Rewrite the header and the read data, and pass everything else on.
  always_comb begin
    forward = ring_in;
    case (position)
      2'd0: begin
        if (request) begin
          if (ring_in[5:0] == 6'd0) begin
            forward = {OP_RESPONSE, 6'd0};
          end else begin
            forward = {ring_in[7:6], ring_in[5:0] - 6'd1};
          end
        end
      end
      2'd2: begin
        if (for_lane && lane_read) begin
          forward = response[15:8];
        end
      end
      2'd3: begin
        if (for_lane && lane_read) begin
          forward = response[7:0];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= forward;
      ring_out_valid <= take;
    end
  end

  // Apply a write on byte 3, so that a packet cut short writes nothing.
  assign write_byte = take & (position == 2'd3) & for_lane & lane_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control_enable <= 1'b1;
      control_saturation <= 3'd7;
      snapshot_write <= 1'b0;
    end else begin
      if (write_byte && target_control) begin
        control_enable <= ring_in[0];
        control_saturation <= ring_in[6:4];
      end
      snapshot_write <= write_byte & target_snapshot & ring_in[0];
    end
  end

endmodule
