// Slot reader

module top_slot_reader #(
  parameter int DECODER = 0
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [5:0]       slot_busy,
  input  logic [5:0][1:0]  slot_owner,
  input  logic [5:0]       slot_closed,
  input  logic [5:0][7:0]  slot_written,
  input  logic [5:0][2:0]  slot_saturation,
  input  logic [5:0][63:0] read_data,

  output logic             read_valid,
  output logic [2:0]       read_slot,
  output logic [7:0]       read_address,
  output logic             release_slot,

  input  logic             llr_credit,
  output logic             llr_valid,
  output logic [63:0]      llr_data,
  output logic [2:0]       llr_sat
);

  localparam logic [1:0] OWNER = 2'(DECODER);
  localparam logic [2:0] FIRST_SLOT = 3'(DECODER);
  localparam logic [7:0] LAST_WORD = 8'd223;
  localparam logic [7:0] OPEN_WORDS = 8'd60;
  localparam logic [4:0] CREDITS = 5'd20;

  logic [2:0] slot;
  logic [7:0] address;
  logic [4:0] credits;
  logic [4:0] credits_next;
  logic       credits_available;
  logic       refresh_first;
  logic       refresh_second;

  logic       mine_copy;
  logic       closed_copy;
  logic [7:0] written_copy;
  logic [2:0] saturation_copy;

  logic       next_below;
  logic       next_open;
  logic       below;
  logic       fill;
  logic       go;
  logic       frame_done;

  logic       stage1_valid;
  logic       stage1_zero;
  logic [2:0] stage1_sat;
  logic [2:0] stage1_slot;
  logic [5:0] stage1_select;
  logic       stage2_valid;
  logic [2:0] stage2_sat;
  logic [5:0] stage2_select_low;
  logic [5:0] stage2_select_high;
  logic [63:0] selected;

  // Copy the slot's state each cycle to keep the 6-to-1 select off the decision path.
  // The copy is a cycle old, which only delays a read.
  always_ff @(posedge clk) begin
    if (reset) begin
      mine_copy <= 1'b0;
    end else begin
      mine_copy <= slot_busy[slot] & (slot_owner[slot] == OWNER);
    end
  end

  always_ff @(posedge clk) begin
    closed_copy <= slot_closed[slot];
    written_copy <= slot_written[slot];
    saturation_copy <= slot_saturation[slot];
  end

  // Decide a cycle ahead whether the next word is written or lies past the end of a closed short frame.
  // Both flags come from one copy, so that a full frame's last word is never taken as past its end.
  assign next_below = go ? (address + 8'd1 < written_copy) : (address < written_copy);

  // Start a frame only once its positions 0 to 5 are written or it has ended. A decoder that takes the frame in
  // beside its current one retires the current frame's last position only after loading position 5 of this one.
  assign next_open = go | (address != 8'd0) | closed_copy | (written_copy >= OPEN_WORDS);

  always_ff @(posedge clk) begin
    if (reset) begin
      below <= 1'b0;
      fill <= 1'b0;
    end else begin
      below <= mine_copy & next_below & next_open;
      fill <= mine_copy & closed_copy & ~next_below;
    end
  end

  assign go = ~refresh_first & ~refresh_second & credits_available & (below | fill);
  assign frame_done = go & (address == LAST_WORD);

  assign read_valid = go & below;
  assign read_slot = slot;
  assign read_address = address;
  assign release_slot = frame_done;

  // Step to the next frame of this decoder, four frames on, in slot (n + 4) mod 6.
  // Wait two cycles after the step, until the flags come from copies of the new slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= FIRST_SLOT;
      address <= 8'd0;
      refresh_first <= 1'b1;
      refresh_second <= 1'b1;
    end else begin
      refresh_first <= frame_done;
      refresh_second <= refresh_first;
      if (frame_done) begin
        address <= 8'd0;
        slot <= (slot < 3'd2) ? slot + 3'd4 : slot - 3'd2;
      end else if (go) begin
        address <= address + 8'd1;
      end
    end
  end

  // count the words the decoder can take
  assign credits_next = credits - {4'd0, go} + {4'd0, llr_credit};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
      credits_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credits_available <= credits_next != 5'd0;
    end
  end

  // follow the read through the memory
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      stage1_valid <= go;
      stage2_valid <= stage1_valid;
      llr_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_zero <= ~below;
    stage1_sat <= saturation_copy;
    stage1_slot <= slot;
    stage2_sat <= stage1_sat;
  end

  // decode the slot one stage early, with a word past the end selecting none
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      stage1_select[s] = (stage1_slot == 3'(s)) & ~stage1_zero;
    end
  end

  // Register the select once for each half of every slot's bus, so that no select flop drives more than 32 gates.
  // The copies are equal, and keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    stage2_select_low <= stage1_select;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage2_select_high <= stage1_select;
  end

  // select this reader's slot
  always_comb begin
    selected = 64'd0;
    for (int s = 0; s < 6; s++) begin
      selected = selected | (read_data[s] & {{32{stage2_select_high[s]}}, {32{stage2_select_low[s]}}});
    end
  end

  // Load only real words, so that the bus to the decoder stays quiet between them.
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      llr_data <= selected;
      llr_sat <= stage2_sat;
    end
  end

endmodule
