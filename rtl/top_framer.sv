// Input framer

module top_framer (
  input  logic        clk,
  input  logic        reset,
  input  logic        running,
  input  logic        enable,
  input  logic [2:0]  saturation,

  input  logic        llr_valid,
  input  logic [63:0] llr_data,
  input  logic        llr_start,
  output logic        llr_ready,

  input  logic [5:0]  slot_busy,
  input  logic [5:0]  read_busy,

  output logic        write_valid,
  output logic [2:0]  write_slot,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        write_last,
  output logic        open_valid,
  output logic [1:0]  open_owner,
  output logic [2:0]  open_saturation,
  output logic        close_valid,
  output logic [2:0]  close_slot,

  output logic [15:0] short_flags,
  output logic        short_event
);

  localparam logic [7:0] LAST_WORD = 8'd223;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  slot;
    logic [7:0]  address;
    logic [3:0]  tag;
    logic [2:0]  saturation;
    logic        start;
    logic        close_previous;
    logic        last;
  } entry_t;

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    return (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] slot_before(input logic [2:0] slot);
    return (slot == 3'd0) ? 3'd5 : slot - 3'd1;
  endfunction

  // frame state seen at the port
  logic       in_frame;
  logic [7:0] count;
  logic [2:0] frame_slot;
  logic [3:0] frame_tag;
  logic       start_pending;
  logic       close_done;

  logic [2:0] offered_level;
  logic       take;
  logic       take_start;
  logic       take_word;
  logic       frame_ends;
  logic       push;
  entry_t     push_entry;

  logic       in_frame_next;
  logic [2:0] frame_slot_next;
  logic       start_pending_next;
  logic       open_allowed_next;
  logic       junk_held;
  logic       allow;

  logic       head_valid;
  entry_t     head;
  logic       open_go;
  logic       close_go;
  logic       write_go;
  logic       pop;

  // Take a start word's level from the cycle whose enable raised llr_ready, since CONTROL can change
  // enable and level at the edge between that cycle and the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      offered_level <= 3'd7;
    end else begin
      offered_level <= saturation;
    end
  end

  // classify the word at the port
  assign take = llr_valid & llr_ready;
  assign take_start = take & llr_start;
  assign take_word = take & ~llr_start & in_frame;
  assign frame_ends = take_word & (count == LAST_WORD);
  assign push = take_start | take_word;

  // build the queue entry
  always_comb begin
    push_entry.data = llr_data;
    push_entry.slot = frame_slot;
    push_entry.address = count;
    push_entry.tag = frame_tag;
    push_entry.saturation = offered_level;
    push_entry.start = llr_start;
    push_entry.close_previous = in_frame & llr_start;
    push_entry.last = count == LAST_WORD;
    if (llr_start) begin
      push_entry.address = 8'd0;
    end
    if (llr_start && in_frame) begin
      push_entry.slot = slot_after(frame_slot);
      push_entry.tag = frame_tag + 4'd1;
    end
  end

  // advance the port-side frame state
  always_comb begin
    in_frame_next = in_frame;
    frame_slot_next = frame_slot;
    if (take_start) begin
      in_frame_next = 1'b1;
    end
    if (frame_ends) begin
      in_frame_next = 1'b0;
    end
    if ((take_start && in_frame) || frame_ends) begin
      frame_slot_next = slot_after(frame_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      count <= 8'd0;
      frame_slot <= 3'd0;
      frame_tag <= 4'd0;
    end else begin
      in_frame <= in_frame_next;
      frame_slot <= frame_slot_next;
      if (take_start) begin
        count <= 8'd1;
      end else if (take_word) begin
        count <= count + 8'd1;
      end
      if ((take_start && in_frame) || frame_ends) begin
        frame_tag <= frame_tag + 4'd1;
      end
    end
  end

  // Keep llr_ready low while a start word waits to open its frame, and between frames until the next slot is free.
  // A word without llr_start that is held between frames may be taken, since it is dropped anyway.
  assign start_pending_next = (start_pending | (push & llr_start)) & ~open_go;
  assign open_allowed_next = ~slot_busy[frame_slot_next] & enable;
  assign junk_held = llr_valid & ~llr_start & ~llr_ready;
  assign allow = running & ~start_pending_next & (in_frame_next | open_allowed_next | junk_held);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_pending_next;
    end
  end

  top_skid_buffer #(
    .WIDTH ($bits(entry_t))
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (push),
    .in_data   (push_entry),
    .in_allow  (allow),
    .in_ready  (llr_ready),
    .out_valid (head_valid),
    .out_data  (head),
    .out_ready (pop)
  );

  // Execute the head entry. A start closes the previous frame first, since every earlier word is then written.
  assign open_go = head_valid & head.start & ~slot_busy[head.slot] & enable;
  assign close_go = head_valid & head.start & head.close_previous & ~close_done;
  assign write_go = head_valid & ~head.start & ~read_busy[head.slot];
  assign pop = open_go | write_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_done <= 1'b0;
    end else if (pop) begin
      close_done <= 1'b0;
    end else if (close_go) begin
      close_done <= 1'b1;
    end
  end

  assign write_valid = open_go | write_go;
  assign write_slot = head.slot;
  assign write_address = head.address;
  assign write_data = head.data;
  assign write_last = write_go & head.last;
  assign open_valid = open_go;
  assign open_owner = head.tag[1:0];
  assign open_saturation = head.saturation;
  assign close_valid = close_go;
  assign close_slot = slot_before(head.slot);

  // record which frames ended short
  always_ff @(posedge clk) begin
    if (reset) begin
      short_flags <= 16'd0;
      short_event <= 1'b0;
    end else begin
      if (open_go) begin
        short_flags[head.tag] <= 1'b0;
      end
      if (close_go) begin
        short_flags[head.tag - 4'd1] <= 1'b1;
      end
      short_event <= close_go;
    end
  end

endmodule
