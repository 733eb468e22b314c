module sweep_control (
  input  logic               clk,
  input  logic               rst,

  // step control
  input  logic               start_valid,
  output logic               start_ready,
  input  logic [2:0][3:0]    start_grid,
  input  logic [2:0][26:0]   start_cell_edge,
  input  logic [48:0]        start_rc2,
  input  logic [18:0]        start_filter_rc2,
  input  logic [7:0]         start_table_exp,
  input  logic [11:0]        start_force_shift,
  input  logic [31:0]        start_scale14_lj,
  input  logic               abort_valid,
  output logic               abort_ready,
  output logic               finished_valid,
  input  logic               finished_ready,
  output logic [7:0]         finished_status,
  input  logic               crossing_held,

  input  logic               table_valid,
  output logic               table_ready,
  input  logic [107:0]       table_data,

  input  logic               load_valid,
  output logic               load_ready,
  input  logic [127:0]       load_data,

  output logic               return_valid,
  input  logic               return_ready,
  output logic [127:0]       return_data,

  // step registers for the other units
  output logic [2:0][3:0]    grid,
  output logic [6:0]         plane_cells,
  output logic [9:0]         cell_count,
  output logic [2:0][27:0]   box,
  output logic [48:0]        rc2,
  output logic [18:0]        filter_rc2,
  output logic [9:0]         axis_limit,
  output logic [7:0]         table_exp,
  output logic [11:0]        force_shift,
  output logic [31:0]        scale14_lj,

  output logic               table_write,
  output logic [1:0]         table_select,
  output logic [9:0]         table_address,
  output logic [94:0]        table_entry,
  output logic               flag_clear,
  input  logic [2:0]         flags,

  // sequencer and slot map
  output logic               sweep_start,
  output logic               sweep_stop,
  output logic               sweep_restart,
  input  logic               sweep_finished,
  input  logic               sweep_halted,
  input  logic               home_free,
  input  logic [2:0]         home_free_record,

  output logic               home_valid,
  output logic [2:0]         home_record,
  output logic [8:0]         home_cell,
  output logic [6:0]         home_count,
  input  logic               home_take,

  output logic               slot_load_valid,
  input  logic               slot_load_ready,
  output logic [6:0]         slot_load_slot,
  output logic [8:0]         slot_load_cell,
  output logic               slot_load_upper,
  output logic [6:0]         slot_load_count,
  output logic               retire,
  output logic               map_clear,
  input  logic               map_clearing,
  input  logic [7:0]         residents,
  input  logic               readout_started,

  // force cache
  output logic               preload_valid,
  input  logic               preload_ready,
  output logic [12:0]        preload_address,
  output logic [107:0]       preload_data,
  input  logic               readout_valid,
  output logic               readout_ready,
  input  logic [12:0]        readout_address,
  input  logic [107:0]       readout_data,
  input  logic               readout_last,
  output logic               cache_clear,
  input  logic               cache_busy,

  input  logic               fault_in
);

  typedef enum logic [3:0] {IDLE, SETUP, WAITING, RUNNING, DRAINING, RETURN_DONE, STOPPING,
                            CLEARING, CLOSING, REPORT} state_t;

  localparam logic [1:0] ITEM_PRELOAD = 2'd0;
  localparam logic [1:0] ITEM_LOADED = 2'd1;
  localparam logic [1:0] ITEM_HOME = 2'd2;
  localparam logic [1:0] ITEM_START = 2'd3;

  localparam logic [1:0] RETURN_ENTRY = 2'd0;
  localparam logic [1:0] RETURN_HOME_FREE = 2'd1;
  localparam logic [1:0] RETURN_DONE_ITEM = 2'd2;

  state_t state;
  logic   aborted, step_fault;
  logic   quiet;

  // A reset of the sdram domain holds the crossings and restarts the message engine, which then
  // neither aborts nor ends the step held here. The step is dropped as after an abort, and neither
  // its done item nor its report is sent, so the restarted side receives nothing of it.
  logic   dropped, drop_now;

  assign drop_now = crossing_held && !dropped && state != IDLE;

  assign quiet = !cache_busy && !map_clearing;

  // step registers, with the box and grid products formed by repeated addition
  logic [2:0][26:0] cell_edge;
  logic [4:0]       setup_step;
  logic [19:0]      limit_square;
  logic             limit_found;

  assign limit_found = limit_square >= 20'(filter_rc2);

  always_ff @(posedge clk)
    if (start_valid && start_ready) begin
      grid <= start_grid;
      cell_edge <= start_cell_edge;
      rc2 <= start_rc2;
      filter_rc2 <= start_filter_rc2;
      table_exp <= start_table_exp;
      force_shift <= start_force_shift;
      scale14_lj <= start_scale14_lj;
      for (int axis = 0; axis < 3; axis++)
        box[axis] <= {1'b0, start_cell_edge[axis]};
      plane_cells <= 7'(start_grid[0]);
      cell_count <= '0;
      axis_limit <= '0;
      limit_square <= '0;
    end else if (state == SETUP) begin
      // the smallest coarse component whose square alone reaches FILTER_RC2
      if (!limit_found) begin
        axis_limit <= axis_limit + 10'd1;
        limit_square <= limit_square + 20'({axis_limit, 1'b1});
      end

      // The products take steps 1 to 15, and setup_step then waits at 16 until axis_limit is found.
      // Every sum is gated off at 16, because a grid of 8 planes adds its last plane at step 15.
      if (!setup_step[4]) begin
        for (int axis = 0; axis < 3; axis++)
          if (setup_step[3:0] < grid[axis] && setup_step[3:0] != 4'd0)
            box[axis] <= box[axis] + {1'b0, cell_edge[axis]};
        if (setup_step[3:0] != 4'd0 && setup_step[3:0] < grid[1])
          plane_cells <= plane_cells + 7'(grid[0]);
        if (setup_step[3] && {1'b0, setup_step[2:0]} < grid[2])
          cell_count <= cell_count + 10'(plane_cells);
      end
    end

  // load stream
  logic [1:0] item;
  logic       item_valid, item_taken;
  logic [7:0][18:0] home_queue;
  logic [3:0] home_write_pointer, home_read_pointer;
  logic       home_full;

  assign item = load_data[127:126];
  assign item_valid = load_valid && state == RUNNING;
  assign home_full = home_write_pointer - home_read_pointer == 4'd8;

  assign preload_valid = item_valid && item == ITEM_PRELOAD;
  assign preload_address = load_data[120:108];
  assign preload_data = load_data[107:0];

  assign slot_load_valid = item_valid && item == ITEM_LOADED;
  assign {slot_load_count, slot_load_upper, slot_load_cell, slot_load_slot} = load_data[23:0];

  always_comb
    case (item)
      ITEM_PRELOAD: item_taken = preload_ready;
      ITEM_LOADED: item_taken = slot_load_ready;
      ITEM_HOME: item_taken = !home_full;
      default: item_taken = 1'b1;
    endcase

  // items of an aborted attempt and those ahead of the start item are dropped
  assign load_ready = (item_valid && item_taken)
                    || (load_valid && (state == WAITING || state == STOPPING || state == CLEARING
                                      || state == CLOSING));

  assign home_valid = home_write_pointer != home_read_pointer;
  assign {home_count, home_cell, home_record} = home_queue[home_read_pointer[2:0]];

  always_ff @(posedge clk)
    if (item_valid && item == ITEM_HOME && !home_full)
      home_queue[home_write_pointer[2:0]] <= load_data[18:0];

  // return stream, home frees first, then readout entries, then the end of the sweep
  logic [7:0][2:0] free_queue;
  logic [3:0]      free_write_pointer, free_read_pointer;
  logic            free_pending, send_done;
  logic [7:0]      readouts_open;
  logic            output_free;

  assign free_pending = free_write_pointer != free_read_pointer;
  assign output_free = !return_valid || return_ready;
  assign readout_ready = (state == STOPPING || state == CLEARING) || (output_free && !free_pending);
  assign send_done = (state == RETURN_DONE || state == CLOSING) && output_free && !free_pending && !dropped;

  logic free_kept;

  assign free_kept = home_free && (state == RUNNING || state == DRAINING);

  always_ff @(posedge clk)
    if (free_kept)
      free_queue[free_write_pointer[2:0]] <= home_free_record;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      return_valid <= 1'b0;
    else if (crossing_held)
      return_valid <= 1'b0;
    else if (output_free)
      return_valid <= (free_pending || readout_valid || send_done)
                   && !(state == STOPPING || state == CLEARING);

  always_ff @(posedge clk)
    if (output_free) begin
      return_data <= '0;
      if (free_pending)
        return_data <= {RETURN_HOME_FREE, 123'd0, free_queue[free_read_pointer[2:0]]};
      else if (readout_valid)
        return_data <= {RETURN_ENTRY, 4'd0, readout_last, readout_address, readout_data};
      else
        return_data <= {RETURN_DONE_ITEM, 126'd0};
    end

  // step
  assign start_ready = state == IDLE && quiet && !rst;
  assign abort_ready = !rst && state != STOPPING && state != CLEARING && state != CLOSING && state != REPORT;
  assign table_ready = state == IDLE && !rst && !start_valid;
  assign retire = state == RUNNING || state == DRAINING;
  assign finished_status = {1'b0, step_fault, aborted, 1'b0, flags[2], flags[1], 1'b0, flags[0]};

  always_ff @(posedge clk) begin
    table_select <= table_data[107:106];
    table_address <= table_data[105:96];
    table_entry <= table_data[94:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      setup_step <= '0;
      aborted <= 1'b0;
      dropped <= 1'b0;
      step_fault <= 1'b0;
      finished_valid <= 1'b0;
      sweep_start <= 1'b0;
      sweep_stop <= 1'b0;
      sweep_restart <= 1'b0;
      map_clear <= 1'b0;
      cache_clear <= 1'b0;
      flag_clear <= 1'b0;
      table_write <= 1'b0;
      home_write_pointer <= '0;
      home_read_pointer <= '0;
      free_write_pointer <= '0;
      free_read_pointer <= '0;
      readouts_open <= '0;
    end else begin
      sweep_start <= 1'b0;
      sweep_stop <= 1'b0;
      sweep_restart <= 1'b0;
      map_clear <= 1'b0;
      cache_clear <= 1'b0;
      flag_clear <= 1'b0;
      table_write <= table_valid && table_ready;

      if (item_valid && item == ITEM_HOME && !home_full)
        home_write_pointer <= home_write_pointer + 4'd1;
      if (home_take)
        home_read_pointer <= home_read_pointer + 4'd1;
      if (item_valid && item == ITEM_START)
        step_fault <= 1'b1;

      if (free_kept)
        free_write_pointer <= free_write_pointer + 4'd1;
      if (output_free && free_pending)
        free_read_pointer <= free_read_pointer + 4'd1;
      readouts_open <= readouts_open + {7'd0, readout_started}
                     - {7'd0, readout_valid && readout_ready && readout_last};

      // The units clear their faults at the edge after flag_clear, so in that cycle fault_in still
      // shows those of the last step and is ignored.
      if (fault_in && state != IDLE && !flag_clear)
        step_fault <= 1'b1;

      if (drop_now) begin
        dropped <= 1'b1;
        case (state)
          SETUP, WAITING: begin
            cache_clear <= 1'b1;
            map_clear <= 1'b1;
            sweep_restart <= 1'b1;
            state <= CLEARING;
          end
          RUNNING, DRAINING, RETURN_DONE: begin
            sweep_stop <= 1'b1;
            state <= STOPPING;
          end
          REPORT: begin
            dropped <= 1'b0;
            finished_valid <= 1'b0;
            state <= IDLE;
          end
          default: ;
        endcase
      end else if (abort_valid && abort_ready) begin
        aborted <= 1'b1;
        case (state)
          IDLE:
            state <= REPORT;
          SETUP, WAITING: begin
            cache_clear <= 1'b1;
            map_clear <= 1'b1;
            sweep_restart <= 1'b1;
            state <= CLEARING;
          end
          default: begin
            sweep_stop <= 1'b1;
            state <= STOPPING;
          end
        endcase
      end else
        case (state)
          IDLE:
            if (start_valid && start_ready) begin
              map_clear <= 1'b1;
              sweep_restart <= 1'b1;
              aborted <= 1'b0;
              step_fault <= 1'b0;
              flag_clear <= 1'b1;
              setup_step <= '0;
              state <= SETUP;
            end
          SETUP: begin
            if (!setup_step[4])
              setup_step <= setup_step + 5'd1;
            else if (limit_found)
              state <= WAITING;
          end
          WAITING:
            if (load_valid && item == ITEM_START) begin
              sweep_start <= 1'b1;
              state <= RUNNING;
            end
          RUNNING:
            if (sweep_finished)
              state <= DRAINING;
          DRAINING:
            if (residents == 8'd0 && readouts_open == 8'd0 && !readout_started && !readout_valid)
              state <= RETURN_DONE;
          RETURN_DONE:
            if (send_done)
              state <= REPORT;
          STOPPING:
            if (sweep_halted) begin
              cache_clear <= 1'b1;
              map_clear <= 1'b1;
              sweep_restart <= 1'b1;
              home_write_pointer <= '0;
              home_read_pointer <= '0;
              free_write_pointer <= '0;
              free_read_pointer <= '0;
              state <= CLEARING;
            end
          CLEARING:
            if (quiet && !cache_clear && readouts_open == 8'd0) begin
              dropped <= 1'b0;
              if (dropped)
                state <= IDLE;
              else
                state <= CLOSING;
            end
          CLOSING:
            if (dropped) begin
              dropped <= 1'b0;
              state <= IDLE;
            end else if (send_done)
              state <= REPORT;
          REPORT:
            if (!finished_valid)
              finished_valid <= 1'b1;
            else if (finished_ready) begin
              finished_valid <= 1'b0;
              state <= IDLE;
            end
          default:
            state <= IDLE;
        endcase
    end

endmodule
