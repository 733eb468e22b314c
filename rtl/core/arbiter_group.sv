module arbiter_group #(
  parameter int CREDITS = 96
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [7:0][124:0]   head_word,
  input  logic [7:0]          view_valid,
  input  logic [7:0]          view_marker,
  input  logic [7:0]          view_drain,
  input  logic [7:0][1:0]     view_tag,
  input  logic [7:0]          nearly_full,
  output logic [7:0]          take,

  input  logic [1:0]          credit_return,
  input  logic [7:0]          drain_id,

  output logic                out_valid,
  output logic [127:0]        out_pair,
  output logic                out_home_end,
  output logic [1:0]          out_home_end_tag,
  output logic                out_drain,
  output logic [7:0]          out_drain_id
);

  // markers leave at the head without a pipeline slot. Every fifo receives the group's end markers
  // in one order, so a count per fifo of those popped ahead of the last completed tag is enough, and
  // a tag completes when each fifo has popped its marker. A fifo with none ahead pops the marker that
  // completes, and always exists, so its view gives the tag.
  logic [7:0]      end_take, drain_take, end_reached, end_first;
  logic [7:0][2:0] end_ahead;
  logic [7:0]      drain_seen;
  logic            end_complete, drain_complete;
  logic [1:0]      complete_tag;

  assign end_take = view_valid & view_marker & ~view_drain;
  assign drain_take = view_valid & view_marker & view_drain;

  for (genvar lane = 0; lane < 8; lane++) begin : ends
    assign end_reached[lane] = end_take[lane] || end_ahead[lane] != 3'd0;
    assign end_first[lane] = end_take[lane] && end_ahead[lane] == 3'd0;
  end

  assign end_complete = &end_reached;
  assign drain_complete = &(drain_seen | drain_take);

  always_comb begin
    complete_tag = 2'd0;
    for (int lane = 0; lane < 8; lane++)
      complete_tag |= {2{end_first[lane]}} & view_tag[lane];
  end

  // pair pick: round robin from the pointer, nearly full fifos first. The four searches for the
  // lowest request run side by side and the last step only selects, to keep the pick shallow.
  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] pick;
    logic       found;
    pick = '0;
    found = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      if (request[lane] && !found) begin
        pick[lane] = 1'b1;
        found = 1'b1;
      end
    return pick;
  endfunction

  logic [7:0] candidates, urgent, upper;
  logic [7:0] chosen, chosen_1;
  logic       can_issue, issue, issue_1;

  assign candidates = view_valid & ~view_marker;
  assign urgent = candidates & nearly_full;

  // the pointer moves past the lane served, and is formed from a register of that lane so that it
  // stays off the pick's own path
  logic [7:0] served;

  always_comb begin
    upper = '0;
    for (int lane = 1; lane < 8; lane++)
      upper[lane] = upper[lane - 1] | served[lane - 1];
  end

  always_comb begin
    if ((urgent & upper) != 8'd0)
      chosen = lowest(urgent & upper);
    else if (urgent != 8'd0)
      chosen = lowest(urgent);
    else if ((candidates & upper) != 8'd0)
      chosen = lowest(candidates & upper);
    else
      chosen = lowest(candidates);
    if (!can_issue)
      chosen = '0;
  end

  // formed beside the pick, since a pair is chosen whenever one waits and a credit is held
  assign issue = can_issue && candidates != 8'd0;
  assign take = end_take | drain_take | chosen;

  // the taken pair is read in the next cycle, while it is still at its fifo's head, into a register
  // per fifo that the registered pick holds cleared, so the eight words need only an or
  logic [7:0]         chosen_2;
  logic               issue_2, home_end_1, home_end_2, drain_1, drain_2;
  logic [1:0]         home_end_tag_1, home_end_tag_2;
  logic [7:0][123:0]  staged;
  logic [123:0]       word;
  logic [2:0]         chosen_lane;

  for (genvar lane = 0; lane < 8; lane++) begin : stages
    always_ff @(posedge clk)
      if (!chosen_1[lane])
        staged[lane] <= '0;
      else
        staged[lane] <= head_word[lane][123:0];
  end

  always_comb begin
    word = '0;
    chosen_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      word |= staged[lane];
      chosen_lane |= {3{chosen_2[lane]}} & 3'(lane);
    end
  end

  always_ff @(posedge clk) begin
    chosen_1 <= chosen;
    chosen_2 <= chosen_1;
    home_end_tag_1 <= complete_tag;
    home_end_tag_2 <= home_end_tag_1;
    out_pair <= {1'b0, word[123:96], chosen_lane, word[95:0]};
    out_home_end_tag <= home_end_tag_2;
    out_drain_id <= drain_id;
  end

  // credits, counted from the registered issue and checked two cycles ahead, as if both issued
  localparam int COUNT_WIDTH = $clog2(CREDITS + 4);

  logic [COUNT_WIDTH-1:0] credits;

  // the check is credits + credit_return >= 3, taken apart so that it needs no carry chain
  logic [2:0] credit_change;
  logic       credits_low_enough;

  assign credit_change = {1'b0, credit_return} - {2'd0, issue_1};
  assign credits_low_enough = (credits[1] && credits[0]) || (credits[1] && credit_return != 2'd0)
                            || (credits[0] && credit_return[1]) || credit_return == 2'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      end_ahead <= '0;
      drain_seen <= '0;
      served <= '0;
      credits <= COUNT_WIDTH'(CREDITS);
      can_issue <= 1'b1;
      issue_1 <= 1'b0;
      issue_2 <= 1'b0;
      home_end_1 <= 1'b0;
      home_end_2 <= 1'b0;
      drain_1 <= 1'b0;
      drain_2 <= 1'b0;
      out_valid <= 1'b0;
      out_home_end <= 1'b0;
      out_drain <= 1'b0;
    end else begin
      for (int lane = 0; lane < 8; lane++)
        end_ahead[lane] <= end_ahead[lane] + 3'(end_take[lane]) - 3'(end_complete);
      drain_seen <= drain_complete ? 8'd0 : drain_seen | drain_take;
      if (issue)
        served <= chosen;
      credits <= credits + {{(COUNT_WIDTH - 3){credit_change[2]}}, credit_change};
      can_issue <= credits[COUNT_WIDTH-1:2] != '0 || credits_low_enough;
      issue_1 <= issue;
      issue_2 <= issue_1;
      home_end_1 <= end_complete;
      home_end_2 <= home_end_1;
      drain_1 <= drain_complete;
      drain_2 <= drain_1;
      out_valid <= issue_2;
      out_home_end <= home_end_2;
      out_drain <= drain_2;
    end

endmodule
