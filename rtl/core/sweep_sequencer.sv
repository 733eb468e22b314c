module sweep_sequencer (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic               stop,
  input  logic               restart,

  // prepared home cell
  input  logic               ready,
  output logic               take,
  input  logic [13:0][6:0]   list_slot,
  input  logic [13:0][5:0]   list_shift,
  input  logic [13:0][3:0]   list_rows,
  input  logic [13:0][7:0]   list_last_lanes,
  input  logic [3:0]         list_entries,
  input  logic [6:0]         list_total_rows,
  input  logic [2:0]         list_record,
  input  logic [6:0]         list_count,
  input  logic [8:0]         list_cell,
  input  logic               list_last,

  // window, home store and far pool reads
  output logic [9:0]         window_word,
  output logic [8:0]         home_address,
  output logic [10:0]        far_index,
  input  logic [7:0][116:0]  row,
  input  logic [143:0]       home_record,
  input  logic               far_present,
  input  logic [1:0][16:0]   far_data,

  input  logic [2:0]         block,

  // issue register, read by the filter groups
  output logic               issue_row,
  output logic [2:0]         issue_take,
  output logic [2:0][1:0]    issue_tag,
  output logic [7:0]         issue_lanes,
  output logic               issue_own,
  output logic [2:0]         issue_row_number,
  output logic [6:0]         issue_slot,
  output logic [2:0][1:0]    issue_shift,
  output logic [2:0]         issue_end,
  output logic [1:0]         issue_end_tag,
  output logic               issue_drain,

  output logic [2:0]         load_home,
  output logic [5:0]         load_atom,

  // home-tag tables of the pipelines
  output logic [2:0]         home_write,
  output logic [1:0]         home_write_tag,
  output logic [14:0]        home_id,
  output logic [4:0]         home_type,
  output logic [15:0]        home_charge,
  output logic [4:0]         home_far_length,
  output logic [15:0][16:0]  home_far,

  // force cache
  input  logic [11:0]        tag_free,
  output logic               claim_valid,
  output logic [1:0]         claim_group,
  output logic [1:0]         claim_tag,
  output logic [12:0]        claim_address,
  input  logic               drain_done,
  input  logic [7:0]         drain_done_id,
  output logic [7:0]         drain_id,

  output logic [9:0]         drained,
  output logic               home_free,
  output logic [2:0]         home_free_record,
  output logic               finished,
  output logic               halted,
  output logic               fault
);

  typedef enum logic [2:0] {IDLE, NEXT, CELL, END, STOPPING, HALT} state_t;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] CLAIMED = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  state_t state;

  logic       drain_outstanding;
  logic [8:0] drain_cell;
  logic       drain_last, drain_abort;
  logic       free_after_copy;

  // active home cell
  logic [6:0]       total_rows;
  logic [2:0]       record;
  logic [6:0]       count;
  logic [8:0]       current_cell;
  logic             last;
  logic [6:0]       next_atom;

  // stream position: the entry being issued and the one after it are held in registers, and the
  // entry after those is read from the revolution by index, so the read has a whole entry's time
  typedef struct packed {
    logic [6:0] slot;
    logic [5:0] shift;
    logic [3:0] rows;
    logic [7:0] last_lanes;
  } entry_t;

  entry_t [13:0] revolution;
  entry_t        current, following;
  logic          current_own, following_own;
  logic [3:0]    entry_count, follow_index;
  logic [2:0]    position_row;
  logic          entry_ends, load_cell, advance;
  logic [7:0]    lanes;

  assign entry_ends = 4'(position_row) + 4'd1 == current.rows;
  assign lanes = entry_ends ? current.last_lanes : 8'hff;

  // groups
  logic [2:0][1:0]   group_state;
  logic [2:0][1:0]   group_tag;
  logic [2:0][6:0]   rows_left;
  logic [2:0]        done, taking, claimable, has_tag;
  logic [2:0][1:0]   free_tag;
  logic              atoms_left, all_free;

  // tag_free is read through a register. A claim reaches tag_free two cycles after the claim
  // cycle and this register one cycle later, and a group can claim again no sooner than that.
  logic [11:0] tags;

  always_ff @(posedge clk)
    tags <= tag_free;

  for (genvar g = 0; g < 3; g++) begin : groups
    assign done[g] = group_state[g] == DONE;
    assign taking[g] = group_state[g] == ACTIVE;
    assign has_tag[g] = tags[4*g +: 4] != 4'd0;
    assign free_tag[g] = tags[4*g] ? 2'd0 : tags[4*g + 1] ? 2'd1 : tags[4*g + 2] ? 2'd2 : 2'd3;
    assign claimable[g] = group_state[g] == FREE && atoms_left && has_tag[g];
  end

  assign all_free = group_state[0] == FREE && group_state[1] == FREE && group_state[2] == FREE;

  // claim pipeline and far copy
  logic        guard;
  logic        claim_1, claim_2, claim_3;
  logic [1:0]  claim_group_1, claim_group_2, claim_group_3;
  logic [5:0]  claim_atom_1, claim_atom_2, claim_atom_3;
  logic [1:0]  claim_tag_1, claim_tag_2;
  logic        claim_last_1, claim_last_2;
  logic        far_absent_3;
  logic [3:0]  far_pairs;
  logic        far_busy;
  logic [4:0]  far_length;
  logic        far_stall;

  assign far_length = home_record[132:128];
  assign far_stall = (claim_2 && far_present) || far_busy;

  // what this cycle can do, chosen from state alone so the read addresses never wait on block
  typedef enum logic [2:0] {NOTHING, CLAIM_DONE, CLAIM_FREE, ISSUE, DRAIN} mode_t;

  mode_t      mode;
  logic [1:0] pick_done, pick_free, group_now;
  logic       go, claim_now;

  assign pick_done = done[0] ? 2'd0 : done[1] ? 2'd1 : 2'd2;
  assign pick_free = claimable[0] ? 2'd0 : claimable[1] ? 2'd1 : 2'd2;

  always_comb begin
    mode = NOTHING;
    if (state == CELL && !far_stall) begin
      if (!guard && done != 3'd0)
        mode = CLAIM_DONE;
      else if (!guard && claimable != 3'd0)
        mode = CLAIM_FREE;
      else if (taking != 3'd0)
        mode = ISSUE;
      else if (!atoms_left && all_free && !drain_outstanding)
        mode = DRAIN;
    end else if (state == STOPPING && !far_stall && !drain_outstanding && !claim_1 && !claim_2 && !claim_3)
      mode = DRAIN;
  end

  assign group_now = mode == CLAIM_DONE ? pick_done : pick_free;

  always_comb
    case (mode)
      CLAIM_DONE: go = !block[group_now];
      CLAIM_FREE: go = 1'b1;
      ISSUE: go = (block & taking) == 3'd0;
      DRAIN: go = block == 3'd0;
      default: go = 1'b0;
    endcase

  assign claim_now = go && (mode == CLAIM_FREE || (mode == CLAIM_DONE && atoms_left && has_tag[group_now]));

  logic [6:0] home_slot;

  assign window_word = (mode == CLAIM_DONE || mode == CLAIM_FREE)
                     ? {home_slot[0], home_slot[6:1], next_atom[5:3]}
                     : {current.slot[0], current.slot[6:1], position_row};
  assign home_address = {record, next_atom[5:0]};

  // issue register
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issue_row <= 1'b0;
      issue_take <= '0;
      issue_end <= '0;
      issue_drain <= 1'b0;
    end else begin
      issue_row <= go && mode == ISSUE;
      issue_take <= (go && mode == ISSUE) ? taking : 3'd0;
      issue_end <= '0;
      if (go && mode == CLAIM_DONE)
        issue_end[group_now] <= 1'b1;
      issue_drain <= go && mode == DRAIN;
    end

  always_ff @(posedge clk) begin
    issue_tag <= group_tag;
    issue_lanes <= lanes;
    issue_own <= current_own;
    issue_row_number <= position_row;
    issue_slot <= current.slot;
    issue_shift <= current.shift;
    issue_end_tag <= group_tag[group_now];
  end

  // home-tag write data, staged from the claim's window entry, home word and far entries. The home
  // word comes a cycle before the window row, so the far copy starts at once.
  logic [116:0] entry_3;
  logic [10:0]  far_next;
  logic [3:0]   far_slot, capture_slot_1, capture_slot_2;
  logic         capture_1, capture_2, capture_last_1, capture_last_2;
  logic [1:0]   write_group;

  assign entry_3 = row[claim_atom_3[2:0]];

  always_ff @(posedge clk) begin
    if (claim_2) begin
      home_far_length <= far_length;
      home_write_tag <= claim_tag_2;
      write_group <= claim_group_2;
    end
    if (claim_3) begin
      home_id <= entry_3[95:81];
      home_type <= entry_3[100:96];
      home_charge <= entry_3[116:101];
    end
  end

  // far entries are cleared at the claim unless captured in that cycle, written so that the clear
  // maps onto the flip-flops' own synchronous reset
  logic [15:0] far_load, far_clear;

  for (genvar entry = 0; entry < 16; entry++) begin : far_entries
    assign far_load[entry] = capture_2 && capture_slot_2 == 4'(entry / 2);
    assign far_clear[entry] = claim_2 && !far_load[entry];

    always_ff @(posedge clk)
      if (far_clear[entry])
        home_far[entry] <= '0;
      else if (far_load[entry])
        home_far[entry] <= far_data[entry % 2];
  end

  assign far_index = claim_2 ? home_record[143:133] : far_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      far_pairs <= '0;
      far_busy <= 1'b0;
      capture_1 <= 1'b0;
      capture_2 <= 1'b0;
      capture_last_1 <= 1'b0;
      capture_last_2 <= 1'b0;
      home_write <= '0;
      home_free <= 1'b0;
    end else begin
      capture_1 <= 1'b0;
      capture_last_1 <= 1'b0;
      if (claim_2 && far_length != 5'd0) begin
        far_pairs <= 4'((far_length + 5'd1) >> 1) - 4'd1;
        far_busy <= far_length > 5'd2;
        far_next <= home_record[143:133] + 11'd2;
        far_slot <= 4'd1;
        capture_1 <= 1'b1;
        capture_slot_1 <= '0;
        capture_last_1 <= far_length <= 5'd2;
      end else if (far_pairs != 4'd0) begin
        far_pairs <= far_pairs - 4'd1;
        far_busy <= far_pairs != 4'd1;
        far_next <= far_next + 11'd2;
        far_slot <= far_slot + 4'd1;
        capture_1 <= 1'b1;
        capture_slot_1 <= far_slot;
        capture_last_1 <= far_pairs == 4'd1;
      end
      capture_2 <= capture_1;
      capture_last_2 <= capture_last_1;
      capture_slot_2 <= capture_slot_1;

      home_write <= '0;
      home_free <= 1'b0;
      if ((claim_3 && far_absent_3) || capture_last_2) begin
        home_write[write_group] <= 1'b1;
        home_free <= free_after_copy;
      end
      if (go && mode == DRAIN && state == CELL && count == 7'd0)
        home_free <= 1'b1;
    end

  always_ff @(posedge clk)
    if (claim_2)
      free_after_copy <= claim_last_2;

  always_ff @(posedge clk)
    if (claim_2 || (go && mode == DRAIN))
      home_free_record <= record;

  always_ff @(posedge clk)
    far_absent_3 <= !far_present;

  // claim stages
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      claim_1 <= 1'b0;
      claim_2 <= 1'b0;
      claim_3 <= 1'b0;
      claim_valid <= 1'b0;
      guard <= 1'b0;
    end else begin
      claim_1 <= claim_now;
      claim_2 <= claim_1;
      claim_3 <= claim_2;
      claim_valid <= claim_now;
      guard <= claim_now;
    end

  always_ff @(posedge clk) begin
    claim_group_1 <= group_now;
    claim_atom_1 <= next_atom[5:0];
    claim_tag_1 <= free_tag[group_now];
    claim_last_1 <= next_atom + 7'd1 == count;
    claim_group_2 <= claim_group_1;
    claim_atom_2 <= claim_atom_1;
    claim_tag_2 <= claim_tag_1;
    claim_last_2 <= claim_last_1;
    claim_group_3 <= claim_group_2;
    claim_atom_3 <= claim_atom_2;
    claim_group <= group_now;
    claim_tag <= free_tag[group_now];
    claim_address <= {home_slot, next_atom[5:0]};
  end

  always_comb begin
    load_home = '0;
    load_home[claim_group_3] = claim_3;
  end

  assign load_atom = claim_atom_3;

  // revolution of the active cell
  assign load_cell = !restart && !stop && state == NEXT && ready && !take;
  assign advance = !restart && go && mode == ISSUE && entry_ends;

  always_ff @(posedge clk)
    if (load_cell) begin
      for (int e = 0; e < 14; e++)
        revolution[e] <= {list_slot[e], list_shift[e], list_rows[e], list_last_lanes[e]};
      entry_count <= list_entries;
      current <= {list_slot[0], list_shift[0], list_rows[0], list_last_lanes[0]};
      current_own <= 1'b1;
      following <= list_entries == 4'd1 ? {list_slot[0], list_shift[0], list_rows[0], list_last_lanes[0]}
                                        : {list_slot[1], list_shift[1], list_rows[1], list_last_lanes[1]};
      following_own <= list_entries == 4'd1;
      follow_index <= list_entries <= 4'd2 ? 4'd0 : 4'd2;
    end else if (advance) begin
      current <= following;
      current_own <= following_own;
      following <= revolution[follow_index];
      following_own <= follow_index == 4'd0;
      follow_index <= follow_index + 4'd1 == entry_count ? 4'd0 : follow_index + 4'd1;
    end

  // sweep state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      group_state <= {FREE, FREE, FREE};
      take <= 1'b0;
      drain_outstanding <= 1'b0;
      drain_id <= '0;
      drained <= '0;
      finished <= 1'b0;
      halted <= 1'b0;
      fault <= 1'b0;
    end else begin
      take <= 1'b0;
      finished <= 1'b0;
      halted <= 1'b0;

      // drains passed
      if (drain_done) begin
        if (!drain_outstanding || drain_done_id != drain_id)
          fault <= 1'b1;
        drain_outstanding <= 1'b0;
        if (drain_abort)
          halted <= 1'b1;
        else begin
          drained <= 10'(drain_cell) + 10'd1;
          finished <= drain_last;
        end
      end

      if (restart) begin
        state <= IDLE;
        group_state <= {FREE, FREE, FREE};
        drained <= '0;
        fault <= 1'b0;
      end else begin
        if (stop && (state == NEXT || state == CELL || state == END))
          state <= STOPPING;
        else
          case (state)
            IDLE:
              if (start) begin
                state <= NEXT;
                drained <= '0;
              end
            NEXT:
              if (ready && !take) begin
                take <= 1'b1;
                total_rows <= list_total_rows;
                record <= list_record;
                count <= list_count;
                current_cell <= list_cell;
                last <= list_last;
                next_atom <= '0;
                atoms_left <= list_count != 7'd0;
                home_slot <= list_slot[0];
                position_row <= '0;
                state <= CELL;
              end
            CELL:
              if (go && mode == DRAIN) begin
                if (last)
                  state <= END;
                else
                  state <= NEXT;
              end
            STOPPING:
              if (go && mode == DRAIN)
                state <= HALT;
            default: ;
          endcase

        // groups and stream position; a group takes rows from the third cycle after its claim
        for (int g = 0; g < 3; g++)
          if (group_state[g] == CLAIMED && claim_2 && claim_group_2 == 2'(g))
            group_state[g] <= ACTIVE;

        if (go && (mode == CLAIM_DONE || mode == CLAIM_FREE)) begin
          if (claim_now) begin
            group_state[group_now] <= CLAIMED;
            group_tag[group_now] <= free_tag[group_now];
            rows_left[group_now] <= total_rows;
            next_atom <= next_atom + 7'd1;
            atoms_left <= next_atom + 7'd1 != count;
          end else
            group_state[group_now] <= FREE;
        end

        if (go && mode == ISSUE) begin
          if (!entry_ends)
            position_row <= position_row + 3'd1;
          else
            position_row <= '0;
          for (int g = 0; g < 3; g++)
            if (taking[g]) begin
              rows_left[g] <= rows_left[g] - 7'd1;
              if (rows_left[g] == 7'd1)
                group_state[g] <= DONE;
            end
        end

        if (go && mode == DRAIN) begin
          drain_outstanding <= 1'b1;
          drain_id <= drain_id + 8'd1;
          drain_cell <= current_cell;
          drain_last <= last;
          drain_abort <= state == STOPPING;
        end
      end
    end

endmodule
