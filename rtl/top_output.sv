// Output in frame order

module top_output (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,

  input  logic [3:0]           has_word,
  input  logic [3:0][10:0]     status_head,
  input  logic [3:0][63:0]     read_data,
  input  logic [15:0]          short_flags,
  output logic [3:0]           read_request,
  output logic                 read_last,

  output logic                 dec_valid,
  output logic [63:0]          dec_data,
  output logic                 dec_last,
  output logic [15:0]          dec_status,
  input  logic                 dec_ready
);

  localparam logic [5:0] LAST_WORD = 6'd43;

  logic [3:0]  frame_tag;
  logic [5:0]  word_index;
  logic [1:0]  space;
  logic [1:0]  decoder;
  logic        issue;
  logic [10:0] head;
  logic [15:0] status;
  logic [15:0] short_copy;

  logic        stage1_valid;
  logic [1:0]  stage1_decoder;
  logic        stage1_last;
  logic [15:0] stage1_status;
  logic        stage2_valid;
  logic [1:0]  stage2_decoder;
  logic        stage2_last;
  logic [15:0] stage2_status;
  logic [63:0] selected;

  logic        second_valid;
  logic [63:0] second_data;
  logic        second_last;
  logic [15:0] second_status;
  logic        pop;
  logic        advance;

  // Read the next word of the oldest frame when the port buffer will have room for it.
  assign decoder = frame_tag[1:0];
  assign issue = has_word[decoder] & (space != 2'd0);
  assign read_last = word_index == LAST_WORD;

  always_comb begin
    read_request = 4'd0;
    read_request[decoder] = issue;
  end

  // Copy the short-frame flags beside the status. They are written at the framer, across the die, and a frame's
  // flag is set well over a thousand cycles before its last word is read, so the cycle of delay is never seen. The
  // copy needs no reset of its own, since the flags are cleared during reset.
  always_ff @(posedge clk) begin
    short_copy <= short_flags;
  end

  // add the short flag and the decoder number to the status
  assign head = status_head[decoder];

  always_comb begin
    status = 16'd0;
    if (read_last) begin
      status = {head[10], short_copy[frame_tag], decoder, 2'b00, head[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_tag <= 4'd0;
      word_index <= 6'd0;
    end else if (issue) begin
      if (read_last) begin
        word_index <= 6'd0;
        frame_tag <= frame_tag + 4'd1;
      end else begin
        word_index <= word_index + 6'd1;
      end
    end
  end

  // Count the free port buffer entries, less the words on their way.
  always_ff @(posedge clk) begin
    if (reset) begin
      space <= 2'd2;
    end else begin
      space <= space - {1'b0, issue} + {1'b0, pop};
    end
  end

  // follow the read through the memory
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_decoder <= decoder;
    stage1_last <= read_last;
    stage1_status <= status;
    stage2_decoder <= stage1_decoder;
    stage2_last <= stage1_last;
    stage2_status <= stage1_status;
  end

  assign selected = read_data[stage2_decoder];

  // Hold words for the port in two entries, the first driving the port. Idle cycles leave the port's data as it was.
  assign pop = dec_valid & dec_ready;
  assign advance = pop | ~dec_valid;

  // Clear only the valid flags on the port reset, a cycle ahead of the area's copy, to keep the synchronizer's
  // output off the 160 data flops across the die. The data may take one more word in that cycle, with dec_valid low.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      dec_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (advance) begin
      if (second_valid) begin
        dec_valid <= 1'b1;
        second_valid <= stage2_valid;
      end else begin
        dec_valid <= stage2_valid;
      end
    end else if (stage2_valid) begin
      second_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_data <= 64'd0;
      dec_last <= 1'b0;
      dec_status <= 16'd0;
      second_data <= 64'd0;
      second_last <= 1'b0;
      second_status <= 16'd0;
    end else if (advance) begin
      if (second_valid) begin
        dec_data <= second_data;
        dec_last <= second_last;
        dec_status <= second_status;
        second_data <= selected;
        second_last <= stage2_last;
        second_status <= stage2_status;
      end else if (stage2_valid) begin
        dec_data <= selected;
        dec_last <= stage2_last;
        dec_status <= stage2_status;
      end
    end else if (stage2_valid) begin
      second_data <= selected;
      second_last <= stage2_last;
      second_status <= stage2_status;
    end
  end

endmodule
