module force_cache_home (
  input  logic              clk,
  input  logic              rst,

  input  logic              clear_all,

  input  logic              claim,
  input  logic [1:0]        claim_tag,

  input  logic              beat,
  input  logic [1:0]        beat_tag,
  input  logic [74:0]       beat_c,
  input  logic              beat_next,
  input  logic [1:0]        beat_next_tag,

  input  logic              home_end,
  input  logic [1:0]        home_end_tag,

  input  logic              load,
  output logic [1:0]        load_tag,
  output logic [107:0]      load_sum,
  output logic              load_kept,
  output logic [1:0]        load_tag_next,

  input  logic              written,
  input  logic [1:0]        written_tag,

  output logic [3:0]        free,
  output logic [3:0]        closed,
  output logic [3:0]        adding,
  output logic [3:0]        pending_next,
  output logic              error
);

  logic [3:0]       open;

  // one read port, shared by the beats and the load into w, so a load waits for a cycle without a beat
  (* no_rw_check *)
  logic [107:0] sums [0:3];

  logic         beat_ok;
  logic [1:0]   read_tag;
  logic [107:0] read_sum, new_sum;
  logic [3:0]   free_next, open_next, closed_next, adding_next;
  logic [3:0]   free_kept, open_kept, closed_kept, adding_kept;

  assign beat_ok = beat && open[beat_tag];

  // the read address is registered a cycle ahead, the beat's tag or else the lowest closed tag;
  // a clear is left out, because after it no tag is closed and the address is not used
  function automatic logic [1:0] lowest(input logic [2:0] tags);
    return tags[0] ? 2'd0 : tags[1] ? 2'd1 : tags[2] ? 2'd2 : 2'd3;
  endfunction

  assign load_tag_next = lowest(closed_kept[2:0]);

  always_ff @(posedge clk)
    read_tag <= beat_next ? beat_next_tag : load_tag_next;

  assign load_tag = read_tag;
  assign read_sum = sums[read_tag];

  // a sum whose kept bit is 0 reads as zero, so a load or a clear only clears the bit and the ram
  // is written by beats alone
  logic [3:0] kept;

  assign load_kept = kept[read_tag];

  for (genvar axis = 0; axis < 3; axis++) begin : subtractors
    force_cache_home_subtractor subtractor (
      .sum(read_sum[36*axis +: 36]),
      .keep(load_kept),
      .c(beat_c[25*axis +: 25]),
      .difference(new_sum[36*axis +: 36])
    );
  end

  always_ff @(posedge clk)
    if (beat_ok)
      sums[beat_tag] <= new_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      kept <= '0;
    else if (clear_all)
      kept <= '0;
    else begin
      if (load)
        kept[load_tag] <= 1'b0;
      if (beat_ok)
        kept[beat_tag] <= 1'b1;
    end

  assign load_sum = read_sum;

  // tag states, first without the clear
  always_comb begin
    free_kept = free;
    open_kept = open;
    closed_kept = closed;
    adding_kept = adding;
    error = 1'b0;

    if (claim) begin
      if (free[claim_tag]) begin
        free_kept[claim_tag] = 1'b0;
        open_kept[claim_tag] = 1'b1;
      end else
        error = 1'b1;
    end

    if (beat && !open[beat_tag])
      error = 1'b1;

    if (home_end) begin
      if (open[home_end_tag]) begin
        open_kept[home_end_tag] = 1'b0;
        closed_kept[home_end_tag] = 1'b1;
      end else
        error = 1'b1;
    end

    if (load) begin
      closed_kept[load_tag] = 1'b0;
      adding_kept[load_tag] = 1'b1;
    end

    if (written) begin
      adding_kept[written_tag] = 1'b0;
      free_kept[written_tag] = 1'b1;
    end
  end

  assign free_next = clear_all ? 4'b1111 : free_kept;
  assign open_next = clear_all ? 4'b0000 : open_kept;
  assign closed_next = clear_all ? 4'b0000 : closed_kept;
  assign adding_next = clear_all ? 4'b0000 : adding_kept;

  assign pending_next = closed_next | adding_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free <= 4'b1111;
      open <= '0;
      closed <= '0;
      adding <= '0;
    end else begin
      free <= free_next;
      open <= open_next;
      closed <= closed_next;
      adding <= adding_next;
    end

endmodule

// difference = (keep ? sum : 0) - c, c sign-extended
// The and is placed in the carry cells as in force_cache_lane_adder: the propagate is
// ~c ^ (keep & sum) with a carry in of 1, and the generate from INIT[3:0] is ~c.
/* verilator lint_off DECLFILENAME */
module force_cache_home_subtractor (
  input  logic [35:0] sum,
  input  logic        keep,
  input  logic [24:0] c,
  output logic [35:0] difference
);
/* verilator lint_on DECLFILENAME */

  logic [35:0] subtrahend;

  assign subtrahend = {{11{c[24]}}, c};

`ifdef SYNTHESIS
  force_cache_carry #(.WIDTH(36), .INIT(16'h9595), .CARRY_IN(1'b1)) chain (
    .a(subtrahend),
    .b(sum),
    .c({36{keep}}),
    .d({36{1'b1}}),
    .sum(difference)
  );
`else
  assign difference = (keep ? sum : 36'd0) - subtrahend;
`endif

endmodule
