module streamer_order (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        stop,
  input  logic [3:0]  grid_x,
  input  logic [3:0]  grid_y,
  input  logic [3:0]  grid_z,
  output logic [6:0]  plane_cells,
  output logic [9:0]  cells,
  output logic        geometry_ready,

  input  logic [15:0] first_missing,
  output logic        table_request,
  input  logic        table_grant,
  input  logic        table_valid,
  output logic [8:0]  table_cell,
  input  logic [14:0] table_first,
  input  logic [6:0]  table_count,
  output logic [9:0]  arrived,

  input  logic        loader_idle,
  output logic        load_start,
  output logic [8:0]  load_cell,
  output logic        load_second,
  output logic [6:0]  load_slot,

  input  logic        free_valid,
  input  logic [6:0]  free_slot,
  input  logic        free_partial,
  input  logic [5:0]  free_cell
);

  // geometry and the clear of the listed bits
  logic       setting_up;
  logic [9:0] setup_step;
  logic [3:0] grid_x_q, grid_y_q, grid_z_q;
  logic [3:0] last_index_x, last_index_y, last_index_z;
  logic [6:0] plane_less_row;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      setting_up <= 1'b0;
      setup_step <= '0;
      geometry_ready <= 1'b0;
      plane_cells <= '0;
      plane_less_row <= '0;
      cells <= '0;
      grid_x_q <= '0;
      grid_y_q <= '0;
      grid_z_q <= '0;
      last_index_x <= '0;
      last_index_y <= '0;
      last_index_z <= '0;
    end else if (start) begin
      setting_up <= 1'b1;
      setup_step <= '0;
      geometry_ready <= 1'b0;
      plane_cells <= '0;
      cells <= '0;
      grid_x_q <= grid_x;
      grid_y_q <= grid_y;
      grid_z_q <= grid_z;
      last_index_x <= grid_x - 4'd1;
      last_index_y <= grid_y - 4'd1;
      last_index_z <= grid_z - 4'd1;
    end else if (setting_up) begin
      setup_step <= setup_step + 10'd1;
      if (setup_step[9:4] == 6'd0 && setup_step[3:0] < grid_y_q) begin
        plane_less_row <= plane_cells;
        plane_cells <= plane_cells + 7'(grid_x_q);
      end
      if (setup_step[9:4] == 6'd1 && setup_step[3:0] < grid_z_q)
        cells <= cells + 10'(plane_cells);
      if (&setup_step) begin
        setting_up <= 1'b0;
        geometry_ready <= 1'b1;
      end
    end

  // walker over home cells and their 14 stream entries, listing each residence at its first use
  logic       walking;
  logic [8:0] home;
  logic [2:0] home_x, home_y, home_z;
  logic [3:0] entry;

  (* no_rw_check *) logic listed [1024];
  (* no_rw_check *) logic [9:0] need_list [1024];
  logic [9:0]  list_length;

  logic signed [1:0] dx, dy, dz;

  always_comb begin
    case (entry)
      4'd0:  {dx, dy, dz} = {2'sd0, 2'sd0, 2'sd0};
      4'd1:  {dx, dy, dz} = {2'sd1, 2'sd0, 2'sd0};
      4'd2:  {dx, dy, dz} = {-2'sd1, 2'sd1, 2'sd0};
      4'd3:  {dx, dy, dz} = {2'sd0, 2'sd1, 2'sd0};
      4'd4:  {dx, dy, dz} = {2'sd1, 2'sd1, 2'sd0};
      4'd5:  {dx, dy, dz} = {-2'sd1, -2'sd1, 2'sd1};
      4'd6:  {dx, dy, dz} = {2'sd0, -2'sd1, 2'sd1};
      4'd7:  {dx, dy, dz} = {2'sd1, -2'sd1, 2'sd1};
      4'd8:  {dx, dy, dz} = {-2'sd1, 2'sd0, 2'sd1};
      4'd9:  {dx, dy, dz} = {2'sd0, 2'sd0, 2'sd1};
      4'd10: {dx, dy, dz} = {2'sd1, 2'sd0, 2'sd1};
      4'd11: {dx, dy, dz} = {-2'sd1, 2'sd1, 2'sd1};
      4'd12: {dx, dy, dz} = {2'sd0, 2'sd1, 2'sd1};
      default: {dx, dy, dz} = {2'sd1, 2'sd1, 2'sd1};
    endcase
  end

  // neighbour cell number, with the wrap on each axis folded into the offset
  logic [9:0] offset_x, offset_y, offset_z;
  logic       last_x, last_y, last_z;

  assign last_x = 4'(home_x) == last_index_x;
  assign last_y = 4'(home_y) == last_index_y;
  assign last_z = 4'(home_z) == last_index_z;

  always_comb begin
    offset_x = 10'd0;
    if (dx == -2'sd1)
      offset_x = home_x == 0 ? 10'(last_index_x) : 10'h3ff;
    else if (dx == 2'sd1)
      offset_x = last_x ? 10'd1 - 10'(grid_x_q) : 10'd1;

    offset_y = 10'd0;
    if (dy == -2'sd1)
      offset_y = home_y == 0 ? 10'(plane_less_row) : -10'(grid_x_q);
    else if (dy == 2'sd1)
      offset_y = last_y ? 10'(grid_x_q) - 10'(plane_cells) : 10'(grid_x_q);

    offset_z = 10'd0;
    if (dz == 2'sd1)
      offset_z = last_z ? 10'(plane_cells) - cells : 10'(plane_cells);
  end

  // the offsets are registered before they are added
  logic       stage_valid;
  logic [9:0] stage_home, stage_x, stage_y, stage_z;
  logic       stage_second;
  logic       probe_valid;
  logic [8:0] probe_cell;
  logic       probe_second;
  logic [9:0] probe_index;
  logic [9:0] neighbour;
  logic       walk_last;

  assign neighbour = stage_home + stage_x + stage_y + stage_z;
  logic [9:0] home_next;

  assign home_next = 10'(home) + 10'd1;
  assign walk_last = home_next == cells && entry == 4'd13;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walking <= 1'b0;
      stage_valid <= 1'b0;
      probe_valid <= 1'b0;
      probe_cell <= '0;
      probe_second <= 1'b0;
      probe_index <= '0;
      home <= '0;
      {home_x, home_y, home_z} <= '0;
      entry <= '0;
    end else if (start) begin
      walking <= 1'b0;
      stage_valid <= 1'b0;
      probe_valid <= 1'b0;
      home <= '0;
      {home_x, home_y, home_z} <= '0;
      entry <= '0;
    end else begin
      if (setting_up && &setup_step)
        walking <= 1'b1;
      stage_valid <= walking;
      probe_valid <= stage_valid;
      probe_cell <= neighbour[8:0];
      probe_second <= stage_second;
      probe_index <= stage_second ? {1'b1, neighbour[8:0]} : neighbour;
      if (walking) begin
        if (walk_last)
          walking <= 1'b0;
        if (entry == 4'd13) begin
          entry <= '0;
          home <= home_next[8:0];
          if (last_x) begin
            home_x <= '0;
            if (last_y) begin
              home_y <= '0;
              home_z <= home_z + 3'd1;
            end else begin
              home_y <= home_y + 3'd1;
            end
          end else begin
            home_x <= home_x + 3'd1;
          end
        end else begin
          entry <= entry + 4'd1;
        end
      end
    end

  always_ff @(posedge clk) begin
    stage_home <= 10'(home);
    stage_x <= offset_x;
    stage_y <= offset_y;
    stage_z <= offset_z;
    stage_second <= dz == 2'sd1 && last_z;
  end

  // the listed bits, one a residence, are in block memory and read through a register. a bit is read
  // two cycles ahead of its check, so the check takes in the bits set by the two checks before it
  logic        middle_valid, check_valid;
  logic [9:0]  middle_index, check_index;
  logic        middle_second, check_second;
  logic [8:0]  middle_cell, check_cell;
  logic        middle_ahead, check_ahead;
  logic        listed_read, check_listed;
  logic        first_use;

  assign first_use = check_valid && !check_listed && !check_ahead;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      middle_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      middle_valid <= probe_valid && !start;
      check_valid <= middle_valid && !start;
    end

  always_ff @(posedge clk) begin
    middle_index <= probe_index;
    middle_second <= probe_second;
    middle_cell <= probe_cell;
    middle_ahead <= first_use && check_index == probe_index;
    check_index <= middle_index;
    check_second <= middle_second;
    check_cell <= middle_cell;
    check_ahead <= middle_ahead || (first_use && check_index == middle_index);
    listed_read <= listed[probe_index];
    check_listed <= listed_read;
    if (setting_up)
      listed[setup_step] <= 1'b0;
    else if (first_use)
      listed[check_index] <= 1'b1;
    if (first_use)
      need_list[list_length] <= {check_second, check_cell};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      list_length <= '0;
    else if (start)
      list_length <= '0;
    else if (first_use)
      list_length <= list_length + 10'd1;

  // arrival: the cells whose records are all written form a prefix of the cell order. the count is
  // settled once a cell is found missing for the present FIRST_MISSING, and only then may the scan
  // pass over a residence whose records are missing
  logic        arrival_pending;
  logic        settled;
  logic [15:0] settled_missing;

  assign table_request = geometry_ready && !arrival_pending && arrived != cells;
  assign table_cell = arrived[8:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arrived <= '0;
      arrival_pending <= 1'b0;
      settled <= 1'b0;
      settled_missing <= '0;
    end else if (start) begin
      arrived <= '0;
      arrival_pending <= 1'b0;
      settled <= 1'b0;
      settled_missing <= '0;
    end else begin
      if (table_request && table_grant)
        arrival_pending <= 1'b1;
      else if (table_valid)
        arrival_pending <= 1'b0;
      if (table_valid && 16'(table_first) + 16'(table_count) <= first_missing)
        arrived <= arrived + 10'd1;
      if (table_valid) begin
        settled <= 16'(table_first) + 16'(table_count) > first_missing;
        settled_missing <= first_missing;
      end else if (first_missing != settled_missing) begin
        settled <= 1'b0;
      end
    end

  // the slot given back last is handed out first, and slots never used after those, in order
  logic [7:0] fresh;
  (* no_rw_check, ram_style = "block" *) logic [6:0] returned [128];
  logic [6:0] returned_top;
  logic [1:0] stack_moved;
  logic [7:0] returned_count;
  logic [6:0] returned_last;
  logic       reuse, popped;
  logic       slot_found;
  logic [6:0] found_slot;
  logic       partial_written [64];

  assign reuse = returned_count != 0;
  // the top of the stack is read through the block memory, so a slot waits two cycles after the
  // stack moves before it is handed out
  assign slot_found = reuse ? stack_moved == 2'd0 : !fresh[7];
  assign found_slot = reuse ? returned_top : fresh[6:0];

  // scan of the need order from its head, up to 128 places ahead. the loaded bits are kept by
  // residence, {second, cell}, in block memory
  typedef enum logic [1:0] {READ, STAGE, LOOKUP, CHECK} scan_t;

  scan_t      scan;
  logic [9:0] head;
  logic [7:0] place;
  logic [9:0] scan_address;
  logic [9:0] total;
  logic       take;
  logic       candidate_loaded, candidate_second;
  logic [8:0] candidate_cell;
  logic       candidate_arrived;
  (* no_rw_check *) logic loaded [1024];
  logic       loaded_read;
  logic [9:0] list_read;
  logic       partial_done;

  assign total = cells + 10'(plane_cells);
  assign scan_address = head + 10'(place);
  // arrival is looked up a cycle ahead; it only grows, and a count that has just grown is not settled,
  // so a stale answer stops the scan rather than passing a residence by
  always_ff @(posedge clk)
    candidate_arrived <= 10'(candidate_cell) < arrived;
  assign take = scan == CHECK && !candidate_loaded && candidate_arrived
             && !(candidate_second && !partial_done)
             && slot_found && loader_idle && !stop;
  assign popped = take && reuse;

  // the loaded bit is read from the need order word as it leaves its memory, and the partial-forces
  // bit from the candidate, both a cycle ahead of the check
  always_ff @(posedge clk) begin
    loaded_read <= loaded[list_read];
    candidate_loaded <= loaded_read;
    partial_done <= partial_written[candidate_cell[5:0]];
  end

  always_ff @(posedge clk) begin
    list_read <= need_list[scan_address];
    {candidate_second, candidate_cell} <= list_read;
    if (setting_up)
      loaded[setup_step] <= 1'b0;
    else if (take)
      loaded[{candidate_second, candidate_cell}] <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan <= READ;
      head <= '0;
      place <= '0;
      load_start <= 1'b0;
    end else if (start) begin
      scan <= READ;
      head <= '0;
      place <= '0;
      load_start <= 1'b0;
    end else begin
      load_start <= take;
      case (scan)
        READ:
          if (place[7] || scan_address >= list_length)
            place <= '0;
          else if (geometry_ready && head != total)
            scan <= STAGE;
        STAGE:
          scan <= LOOKUP;
        LOOKUP:
          scan <= CHECK;
        default: begin
          scan <= READ;
          if (candidate_loaded) begin
            if (place == 0)
              head <= head + 10'd1;
            else
              place <= place + 8'd1;
          end else if (!take && !candidate_arrived && settled) begin
            place <= place + 8'd1;
          end else begin
            place <= '0;
          end
        end
      endcase
    end

  always_ff @(posedge clk)
    if (take) begin
      load_cell <= candidate_cell;
      load_second <= candidate_second;
      load_slot <= found_slot;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fresh <= '0;
      returned_count <= '0;
      returned_last <= '1;
    end else if (start) begin
      fresh <= '0;
      returned_count <= '0;
      returned_last <= '1;
    end else begin
      if (take && !reuse)
        fresh <= fresh + 8'd1;
      returned_count <= returned_count + {{7{popped && !free_valid}}, free_valid != popped};
      returned_last <= returned_last + {{6{popped && !free_valid}}, free_valid != popped};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stack_moved <= '0;
    else
      stack_moved <= {stack_moved[0], free_valid || popped};

  always_ff @(posedge clk) begin
    if (free_valid)
      returned[popped ? returned_last : returned_count[6:0]] <= free_slot;
    returned_top <= returned[returned_last];
    if (setting_up)
      partial_written[setup_step[5:0]] <= 1'b0;
    else if (free_valid && free_partial)
      partial_written[free_cell] <= 1'b1;
  end

endmodule
