module sweep_prepare (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic               restart,
  input  logic [2:0][3:0]    grid,
  input  logic [6:0]         plane_cells,
  input  logic [9:0]         cell_count,

  input  logic               home_valid,
  input  logic [2:0]         home_record,
  input  logic [8:0]         home_cell,
  input  logic [6:0]         home_count,
  output logic               home_take,

  output logic               map_read,
  output logic [8:0]         map_cell,
  input  logic [24:0]        map_data,

  output logic               ready,
  input  logic               take,
  output logic [13:0][6:0]   list_slot,
  output logic [13:0][5:0]   list_shift,
  output logic [13:0][3:0]   list_rows,
  output logic [13:0][7:0]   list_last_lanes,
  output logic [3:0]         list_entries,
  output logic [6:0]         list_total_rows,
  output logic [2:0]         list_record,
  output logic [6:0]         list_count,
  output logic [8:0]         list_cell,
  output logic               list_last,
  output logic               mismatch
);

  // stream table: own cell, then the half shell
  localparam logic [27:0] OFFSET_X = {2'b01, 2'b00, 2'b11, 2'b01, 2'b00, 2'b11, 2'b01, 2'b00,
                                           2'b11, 2'b01, 2'b00, 2'b11, 2'b01, 2'b00};
  localparam logic [27:0] OFFSET_Y = {2'b01, 2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b11, 2'b11,
                                           2'b11, 2'b01, 2'b01, 2'b01, 2'b00, 2'b00};
  localparam logic [13:0]      OFFSET_Z = 14'b11111111100000;

  typedef enum logic [2:0] {IDLE, HOME, CALCULATE, ADD, READ, WAIT, CHECK, DONE} state_t;

  state_t     state;
  logic [8:0] current_cell;
  logic [3:0] cell_x, cell_y, cell_z;
  logic [3:0] entry;

  // neighbour of the current entry, with its shift and residence
  logic [4:0]       neighbour_x, neighbour_y, neighbour_z;
  logic [2:0][1:0]  shift_next;
  logic signed [10:0] step_x, step_y, step_z;
  logic signed [10:0] step_x_q, step_y_q, step_z_q;
  logic             upper_next;

  function automatic logic [4:0] signed_offset(input logic [1:0] code);
    return code == 2'b11 ? 5'h1f : {4'd0, code[0]};
  endfunction

  always_comb begin
    neighbour_x = {1'b0, cell_x} + signed_offset(OFFSET_X[2*entry +: 2]);
    neighbour_y = {1'b0, cell_y} + signed_offset(OFFSET_Y[2*entry +: 2]);
    neighbour_z = {1'b0, cell_z} + {4'd0, OFFSET_Z[entry]};
    shift_next = '0;
    step_x = OFFSET_X[2*entry +: 2] == 2'b11 ? -11'sd1 : 11'(OFFSET_X[2*entry]);
    step_y = OFFSET_Y[2*entry +: 2] == 2'b11 ? -11'(grid[0]) : OFFSET_Y[2*entry] ? 11'(grid[0]) : 11'sd0;
    step_z = OFFSET_Z[entry] ? 11'(plane_cells) : 11'sd0;
    if (neighbour_x[4]) begin
      shift_next[0] = 2'b11;
      step_x = step_x + 11'(grid[0]);
    end else if (neighbour_x[3:0] >= grid[0]) begin
      shift_next[0] = 2'b01;
      step_x = step_x - 11'(grid[0]);
    end
    if (neighbour_y[4]) begin
      shift_next[1] = 2'b11;
      step_y = step_y + 11'(plane_cells);
    end else if (neighbour_y[3:0] >= grid[1]) begin
      shift_next[1] = 2'b01;
      step_y = step_y - 11'(plane_cells);
    end
    if (neighbour_z[3:0] >= grid[2]) begin
      shift_next[2] = 2'b01;
      step_z = step_z - 11'(cell_count);
    end
    upper_next = shift_next[2] == 2'b01;
  end

  // map entry: valid, residence B, slot, atom count, last use
  logic [24:0] map_word;
  logic [2:0][1:0] shift;
  logic        upper;
  logic        map_ok;
  logic [6:0]  count;

  assign count = map_word[15:9];
  assign map_ok = map_word[24] && map_word[23] == upper;

  logic last_cell;

  assign map_read = state == READ;

  always_ff @(posedge clk)
    map_word <= map_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      ready <= 1'b0;
      mismatch <= 1'b0;
      home_take <= 1'b0;
    end else begin
      home_take <= 1'b0;
      if (restart) begin
        state <= IDLE;
        ready <= 1'b0;
        mismatch <= 1'b0;
      end else
        case (state)
          IDLE:
            if (start) begin
              current_cell <= '0;
              {cell_x, cell_y, cell_z} <= '0;
              state <= HOME;
            end
          HOME:
            if (home_valid && !home_take) begin
              if (home_cell != current_cell)
                mismatch <= 1'b1;
              list_record <= home_record;
              list_count <= home_count;
              list_cell <= current_cell;
              list_last <= 10'(current_cell) + 10'd1 == cell_count;
              last_cell <= 10'(current_cell) + 10'd1 == cell_count;
              list_entries <= '0;
              list_total_rows <= '0;
              home_take <= 1'b1;
              entry <= '0;
              state <= CALCULATE;
            end
          CALCULATE: begin
            step_x_q <= step_x;
            step_y_q <= step_y;
            step_z_q <= step_z;
            shift <= shift_next;
            upper <= upper_next;
            state <= ADD;
          end
          ADD: begin
            map_cell <= 9'(11'(current_cell) + step_x_q + step_y_q + step_z_q);
            state <= READ;
          end
          READ:
            state <= WAIT;
          WAIT:
            state <= CHECK;
          CHECK:
            if (!map_ok)
              state <= READ;
            else begin
              if (entry == 4'd0 && count != list_count)
                mismatch <= 1'b1;
              if (count != 7'd0) begin
                list_slot[list_entries] <= map_word[22:16];
                list_shift[list_entries] <= shift;
                list_rows[list_entries] <= 4'((count + 7'd7) >> 3);
                list_last_lanes[list_entries] <= count[2:0] == 3'd0 ? 8'hff : ~(8'hff << count[2:0]);
                list_entries <= list_entries + 4'd1;
                list_total_rows <= list_total_rows + 7'((count + 7'd7) >> 3);
              end
              if (entry == 4'd13) begin
                ready <= 1'b1;
                state <= DONE;
              end else begin
                entry <= entry + 4'd1;
                state <= CALCULATE;
              end
            end
          DONE:
            if (take) begin
              ready <= 1'b0;
              if (last_cell)
                state <= IDLE;
              else begin
                current_cell <= current_cell + 9'd1;
                if (cell_x + 4'd1 != grid[0])
                  cell_x <= cell_x + 4'd1;
                else begin
                  cell_x <= '0;
                  if (cell_y + 4'd1 != grid[1])
                    cell_y <= cell_y + 4'd1;
                  else begin
                    cell_y <= '0;
                    cell_z <= cell_z + 4'd1;
                  end
                end
                state <= HOME;
              end
            end
          default:
            state <= IDLE;
        endcase
    end

endmodule
