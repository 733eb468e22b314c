module filter_fifo (
  input  logic          clk,
  input  logic          rst,

  input  logic          push,
  input  logic [124:0]  push_word,

  // an entry taken by the arbiter leaves at the next edge, and until then the arbiter sees the one behind it
  input  logic          take,
  output logic          popping,
  output logic [124:0]  head_word,
  output logic          view_valid,
  output logic          view_marker,
  output logic          view_drain,
  output logic [1:0]    view_tag,
  output logic          full
);

  // payload in LUT RAM, read at the head pointer
  (* no_rw_check *)
  logic [124:0] payload [0:15];
  logic [3:0]   write_pointer, read_pointer, read_next;

  always_ff @(posedge clk)
    if (push)
      payload[write_pointer] <= push_word;

  assign head_word = payload[read_pointer];

  // marker, kind and tag of each entry in a second small RAM, read one entry ahead
  (* no_rw_check *)
  logic [3:0] kinds [0:15];
  logic [3:0] next_kind, push_kind;

  assign push_kind = push_word[124:121];

  always_ff @(posedge clk)
    if (push)
      kinds[write_pointer] <= push_kind;

  assign next_kind = kinds[read_next];

  // occupancy as a thermometer code
  logic [15:0] level;
  logic        head_valid, emptied;
  logic [3:0]  head_kind, view_kind;

  assign emptied = !level[0] || (!level[1] && popping);
  assign full = level[15];
  assign view_valid = popping ? level[1] : head_valid;
  assign view_kind = popping ? next_kind : head_kind;
  assign {view_marker, view_tag, view_drain} = view_kind;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_next <= 4'd1;
      level <= '0;
      head_valid <= 1'b0;
      head_kind <= '0;
      popping <= 1'b0;
    end else begin
      popping <= take;
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (popping) begin
        read_pointer <= read_pointer + 4'd1;
        read_next <= read_next + 4'd1;
      end
      if (push && !popping)
        level <= {level[14:0], 1'b1};
      else if (popping && !push)
        level <= {1'b0, level[15:1]};
      head_valid <= !emptied || push;
      if (emptied)
        head_kind <= push_kind;
      else if (popping)
        head_kind <= next_kind;
    end

endmodule
