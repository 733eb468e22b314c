module sweep_side (
  // streamer side, on sdram_clk
  input  logic               sdram_clk,
  input  logic               window_write,
  input  logic [12:0]        window_address,
  input  logic [127:0]       window_data,
  input  logic               home_write,
  input  logic [8:0]         home_address,
  input  logic [143:0]       home_data,
  input  logic               far_write,
  input  logic [10:0]        far_address,
  input  logic [17:0]        far_data,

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

  // step registers and tables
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

  // filter groups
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
  output logic [143:0]       home_word,
  output logic [7:0][116:0]  row,
  output logic [7:0][35:0]   row_fields,
  input  logic [2:0]         block,
  input  logic [2:0]         overflow,

  // home-tag tables of the pipelines
  output logic [2:0]         pipe_home_write,
  output logic [1:0]         pipe_home_tag,
  output logic [14:0]        pipe_home_id,
  output logic [4:0]         pipe_home_type,
  output logic [15:0]        pipe_home_charge,
  output logic [4:0]         pipe_home_far_length,
  output logic [15:0][16:0]  pipe_home_far,

  // force cache
  input  logic [11:0]        tag_free,
  output logic               claim_valid,
  output logic [1:0]         claim_group,
  output logic [1:0]         claim_tag,
  output logic [12:0]        claim_address,
  input  logic               drain_done,
  input  logic [7:0]         drain_done_id,
  output logic [7:0]         drain_id,
  output logic               readout_request_valid,
  input  logic               readout_request_ready,
  output logic [6:0]         readout_slot,
  input  logic               readout_valid,
  output logic               readout_ready,
  input  logic [12:0]        readout_address,
  input  logic [107:0]       readout_data,
  input  logic               readout_last,
  output logic               preload_valid,
  input  logic               preload_ready,
  output logic [12:0]        preload_address,
  output logic [107:0]       preload_data,
  output logic               cache_clear,
  input  logic               cache_busy,
  input  logic               protocol_error
);

  // step control
  logic [2:0][3:0]  grid;
  logic [6:0]       plane_cells;
  logic [9:0]       cell_count;

  logic        sweep_start, sweep_stop, sweep_restart, sweep_finished, sweep_halted;
  logic        home_free;
  logic [2:0]  home_free_record;
  logic        home_valid, home_take;
  logic [2:0]  home_record_number;
  logic [8:0]  home_cell;
  logic [6:0]  home_count;

  logic        slot_load_valid, slot_load_ready, slot_load_upper;
  logic [6:0]  slot_load_slot, slot_load_count;
  logic [8:0]  slot_load_cell;
  logic        retire, map_clear, map_clearing;
  logic [7:0]  residents;

  logic         sequencer_fault, prepare_fault, map_fault;

  sweep_control control (
    .clk(clk),
    .rst(rst),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_grid(start_grid),
    .start_cell_edge(start_cell_edge),
    .start_rc2(start_rc2),
    .start_filter_rc2(start_filter_rc2),
    .start_table_exp(start_table_exp),
    .start_force_shift(start_force_shift),
    .start_scale14_lj(start_scale14_lj),
    .abort_valid(abort_valid),
    .abort_ready(abort_ready),
    .finished_valid(finished_valid),
    .finished_ready(finished_ready),
    .finished_status(finished_status),
    .crossing_held(crossing_held),
    .table_valid(table_valid),
    .table_ready(table_ready),
    .table_data(table_data),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_data(return_data),
    .grid(grid),
    .plane_cells(plane_cells),
    .cell_count(cell_count),
    .box(box),
    .rc2(rc2),
    .filter_rc2(filter_rc2),
    .axis_limit(axis_limit),
    .table_exp(table_exp),
    .force_shift(force_shift),
    .scale14_lj(scale14_lj),
    .table_write(table_write),
    .table_select(table_select),
    .table_address(table_address),
    .table_entry(table_entry),
    .flag_clear(flag_clear),
    .flags(flags),
    .sweep_start(sweep_start),
    .sweep_stop(sweep_stop),
    .sweep_restart(sweep_restart),
    .sweep_finished(sweep_finished),
    .sweep_halted(sweep_halted),
    .home_free(home_free),
    .home_free_record(home_free_record),
    .home_valid(home_valid),
    .home_record(home_record_number),
    .home_cell(home_cell),
    .home_count(home_count),
    .home_take(home_take),
    .slot_load_valid(slot_load_valid),
    .slot_load_ready(slot_load_ready),
    .slot_load_slot(slot_load_slot),
    .slot_load_cell(slot_load_cell),
    .slot_load_upper(slot_load_upper),
    .slot_load_count(slot_load_count),
    .retire(retire),
    .map_clear(map_clear),
    .map_clearing(map_clearing),
    .residents(residents),
    .readout_started(readout_request_valid && readout_request_ready),
    .preload_valid(preload_valid),
    .preload_ready(preload_ready),
    .preload_address(preload_address),
    .preload_data(preload_data),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout_address(readout_address),
    .readout_data(readout_data),
    .readout_last(readout_last),
    .cache_clear(cache_clear),
    .cache_busy(cache_busy),
    .fault_in(sequencer_fault || prepare_fault || map_fault || overflow != 3'd0 || protocol_error)
  );

  // slot map and prepared home cells
  logic              map_read;
  logic [8:0]        map_cell;
  logic [24:0]       map_data;
  logic [9:0]        drained;

  slot_map slots (
    .clk(clk),
    .rst(rst),
    .clear(map_clear),
    .clearing(map_clearing),
    .grid(grid),
    .plane_cells(plane_cells),
    .cell_count(cell_count),
    .load_valid(slot_load_valid),
    .load_ready(slot_load_ready),
    .load_slot(slot_load_slot),
    .load_cell(slot_load_cell),
    .load_upper(slot_load_upper),
    .load_count(slot_load_count),
    .map_read(map_read),
    .map_cell(map_cell),
    .map_data(map_data),
    .retire(retire),
    .drained(drained),
    .readout_valid(readout_request_valid),
    .readout_ready(readout_request_ready),
    .readout_slot(readout_slot),
    .residents(residents),
    .fault(map_fault)
  );

  logic               ready, take;
  logic [13:0][6:0]   list_slot;
  logic [13:0][5:0]   list_shift;
  logic [13:0][3:0]   list_rows;
  logic [13:0][7:0]   list_last_lanes;
  logic [3:0]         list_entries;
  logic [6:0]         list_total_rows;
  logic [2:0]         list_record;
  logic [6:0]         list_count;
  logic [8:0]         list_cell;
  logic               list_last;

  sweep_prepare prepare (
    .clk(clk),
    .rst(rst),
    .start(sweep_start),
    .restart(sweep_restart),
    .grid(grid),
    .plane_cells(plane_cells),
    .cell_count(cell_count),
    .home_valid(home_valid),
    .home_record(home_record_number),
    .home_cell(home_cell),
    .home_count(home_count),
    .home_take(home_take),
    .map_read(map_read),
    .map_cell(map_cell),
    .map_data(map_data),
    .ready(ready),
    .take(take),
    .list_slot(list_slot),
    .list_shift(list_shift),
    .list_rows(list_rows),
    .list_last_lanes(list_last_lanes),
    .list_entries(list_entries),
    .list_total_rows(list_total_rows),
    .list_record(list_record),
    .list_count(list_count),
    .list_cell(list_cell),
    .list_last(list_last),
    .mismatch(prepare_fault)
  );

  // window, home store and far pool
  logic [9:0]         window_word;
  logic [8:0]         home_read_address;
  logic [143:0]       home_read_data;
  logic [10:0]        far_index;
  logic [1:0][16:0]   far_read_data;
  logic               far_present;

  window_banks window (
    .sdram_clk(sdram_clk),
    .window_write(window_write),
    .window_address(window_address),
    .window_data(window_data),
    .clk(clk),
    .read_word(window_word),
    .read_data(row)
  );

  home_store home (
    .sdram_clk(sdram_clk),
    .home_write(home_write),
    .home_address(home_address),
    .home_data(home_data),
    .far_write(far_write),
    .far_address(far_address),
    .far_data(far_data),
    .clk(clk),
    .read_address(home_read_address),
    .read_data(home_read_data),
    .far_present(far_present),
    .far_read_index(far_index),
    .far_read_data(far_read_data)
  );

  // partner type, charge and id, three cycles behind the row for the push stage, and the home word
  // one cycle behind its read, where the window row of the same claim arrives
  logic [7:0][35:0] fields_2, fields_3;

  always_ff @(posedge clk)
    home_word <= home_read_data;

  for (genvar lane = 0; lane < 8; lane++) begin : fields
    always_ff @(posedge clk) begin
      fields_2[lane] <= row[lane][116:81];
      fields_3[lane] <= fields_2[lane];
      row_fields[lane] <= fields_3[lane];
    end
  end

  // sequencer
  sweep_sequencer sequencer (
    .clk(clk),
    .rst(rst),
    .start(sweep_start),
    .stop(sweep_stop),
    .restart(sweep_restart),
    .ready(ready),
    .take(take),
    .list_slot(list_slot),
    .list_shift(list_shift),
    .list_rows(list_rows),
    .list_last_lanes(list_last_lanes),
    .list_entries(list_entries),
    .list_total_rows(list_total_rows),
    .list_record(list_record),
    .list_count(list_count),
    .list_cell(list_cell),
    .list_last(list_last),
    .window_word(window_word),
    .home_address(home_read_address),
    .far_index(far_index),
    .row(row),
    .home_record(home_read_data),
    .far_present(far_present),
    .far_data(far_read_data),
    .block(block),
    .issue_row(issue_row),
    .issue_take(issue_take),
    .issue_tag(issue_tag),
    .issue_lanes(issue_lanes),
    .issue_own(issue_own),
    .issue_row_number(issue_row_number),
    .issue_slot(issue_slot),
    .issue_shift(issue_shift),
    .issue_end(issue_end),
    .issue_end_tag(issue_end_tag),
    .issue_drain(issue_drain),
    .load_home(load_home),
    .load_atom(load_atom),
    .home_write(pipe_home_write),
    .home_write_tag(pipe_home_tag),
    .home_id(pipe_home_id),
    .home_type(pipe_home_type),
    .home_charge(pipe_home_charge),
    .home_far_length(pipe_home_far_length),
    .home_far(pipe_home_far),
    .tag_free(tag_free),
    .claim_valid(claim_valid),
    .claim_group(claim_group),
    .claim_tag(claim_tag),
    .claim_address(claim_address),
    .drain_done(drain_done),
    .drain_done_id(drain_done_id),
    .drain_id(drain_id),
    .drained(drained),
    .home_free(home_free),
    .home_free_record(home_free_record),
    .finished(sweep_finished),
    .halted(sweep_halted),
    .fault(sequencer_fault)
  );

endmodule
