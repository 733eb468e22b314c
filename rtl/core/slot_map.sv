module slot_map (
  input  logic              clk,
  input  logic              rst,

  input  logic              clear,
  output logic              clearing,

  input  logic [2:0][3:0]   grid,
  input  logic [6:0]        plane_cells,
  input  logic [9:0]        cell_count,

  // residence loads
  input  logic              load_valid,
  output logic              load_ready,
  input  logic [6:0]        load_slot,
  input  logic [8:0]        load_cell,
  input  logic              load_upper,
  input  logic [6:0]        load_count,

  // lookups of the sequencer, which go first
  input  logic              map_read,
  input  logic [8:0]        map_cell,
  output logic [24:0]       map_data,

  // retirement
  input  logic              retire,
  input  logic [9:0]        drained,
  output logic              readout_valid,
  input  logic              readout_ready,
  output logic [6:0]        readout_slot,
  output logic [7:0]        residents,
  output logic              fault
);

  // one word per cell: valid, residence B, slot, atom count, home cell of the last use
  (* no_rw_check *)
  logic [24:0] map [0:511];
  logic [8:0]  read_address, write_address;
  logic        write;
  logic [24:0] write_word;

  always_ff @(posedge clk) begin
    map_data <= map[read_address];
    if (write)
      map[write_address] <= write_word;
  end

  // a load: cell coordinates by repeated subtraction, then the last use, then the write
  typedef enum logic [2:0] {WAITING, DIVIDE_Z, DIVIDE_Y, CHECK, TERMS, LAST_USE, STORE} load_t;

  load_t       load_state;
  logic [9:0]  remainder, plane_start;
  logic [3:0]  cell_x, cell_y;
  logic [9:0]  row_start, row_offset;
  logic [9:0]  last_use, term_a, term_b, term_c;
  logic        load_read, load_check;
  logic [3:0]  wrap_x, wrap_y;

  assign wrap_x = cell_x == 4'd0 || cell_x + 4'd1 == grid[0] ? grid[0] - 4'd1 : cell_x + 4'd1;
  assign wrap_y = cell_y == 4'd0 || cell_y + 4'd1 == grid[1] ? grid[1] - 4'd1 : cell_y + 4'd1;

  // scanner
  logic [8:0] scan_cell, scan_1, scan_2;
  logic       scan_read, scan_valid_1, scan_valid_2;
  logic       request_pending, retire_write;
  logic [8:0] retire_cell;
  logic [24:0] map_data_q;

  // read port: the sequencer, then a load's check, then the scanner
  assign load_read = load_state == CHECK && !load_check && !map_read;
  assign scan_read = !map_read && !load_read && retire && !request_pending && !clearing;
  assign read_address = map_read ? map_cell : load_read ? load_cell : scan_cell;

  // write port: the clear sweep, then a scanner retirement, then a load
  logic [8:0] clear_cell;
  logic       load_write;

  // an accepted readout clears its cell's entry in the next cycle, from flip-flops
  logic retire_accept;

  assign retire_accept = readout_valid && readout_ready;
  assign load_ready = load_state == STORE && !clearing && !retire_write;
  assign load_write = load_ready && load_valid;
  assign write = clearing || retire_write || load_write;
  assign write_address = clearing ? clear_cell : retire_write ? retire_cell : load_cell;
  assign write_word = clearing || retire_write ? 25'd0
                    : {1'b1, load_upper, load_slot, load_count, last_use[8:0]};

  logic loaded, retired;

  assign loaded = load_write;
  assign retired = retire_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing <= 1'b1;
      clear_cell <= '0;
    end else if (clear && !clearing) begin
      clearing <= 1'b1;
      clear_cell <= '0;
    end else if (clearing) begin
      clear_cell <= clear_cell + 9'd1;
      if (clear_cell == 9'd511)
        clearing <= 1'b0;
    end

  // a pending request is withdrawn while retirement is off, so an abort leaves none behind
  assign readout_valid = request_pending && retire;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      retire_write <= 1'b0;
    else
      retire_write <= retire_accept && !clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_state <= WAITING;
      load_check <= 1'b0;
      scan_cell <= '0;
      scan_valid_1 <= 1'b0;
      scan_valid_2 <= 1'b0;
      request_pending <= 1'b0;
      residents <= '0;
      fault <= 1'b0;
    end else if (clear) begin
      load_state <= WAITING;
      load_check <= 1'b0;
      scan_cell <= '0;
      scan_valid_1 <= 1'b0;
      scan_valid_2 <= 1'b0;
      request_pending <= 1'b0;
      residents <= '0;
      fault <= 1'b0;
    end else begin
      residents <= residents + {7'd0, loaded} - {7'd0, retired};

      case (load_state)
        WAITING:
          if (load_valid && !clearing) begin
            remainder <= {1'b0, load_cell};
            plane_start <= '0;
            row_offset <= '0;
            cell_y <= '0;
            load_state <= DIVIDE_Z;
          end
        DIVIDE_Z:
          if (remainder >= 10'(plane_cells)) begin
            remainder <= remainder - 10'(plane_cells);
            plane_start <= plane_start + 10'(plane_cells);
          end else begin
            row_start <= plane_start;
            load_state <= DIVIDE_Y;
          end
        DIVIDE_Y:
          if (remainder >= 10'(grid[0])) begin
            remainder <= remainder - 10'(grid[0]);
            row_start <= row_start + 10'(grid[0]);
            row_offset <= row_offset + 10'(grid[0]);
            cell_y <= cell_y + 4'd1;
          end else begin
            cell_x <= remainder[3:0];
            load_state <= CHECK;
          end
        CHECK:
          if (load_check) begin
            // exactly one residence of a cell holds a slot at a time
            if (map_data[24] && load_valid)
              fault <= 1'b1;
            load_check <= 1'b0;
            load_state <= TERMS;
          end else if (load_read)
            load_check <= 1'b1;
        // the last use as three terms of one addition each, then their sum
        TERMS: begin
          if (load_upper) begin
            term_a <= cell_count - 10'(plane_cells);
            term_b <= 10'(wrap_x);
            term_c <= wrap_y + 4'd1 == grid[1] ? 10'(plane_cells) - 10'(grid[0]) : row_offset + 10'(grid[0]);
          end else if (cell_y == 4'd0) begin
            term_a <= plane_start + 10'(plane_cells);
            term_b <= -10'(grid[0]);
            term_c <= 10'(wrap_x);
          end else begin
            term_a <= row_start;
            term_b <= cell_x == 4'd0 ? 10'(grid[0]) - 10'd1 : 10'(cell_x);
            term_c <= '0;
          end
          load_state <= LAST_USE;
        end
        LAST_USE: begin
          last_use <= term_a + term_b + term_c;
          load_state <= STORE;
        end
        STORE:
          if (load_write)
            load_state <= WAITING;
        default:
          load_state <= WAITING;
      endcase

      // The walk reads its item at the head of the load stream until the store takes it. Leave the
      // walk when load_valid falls, because the core then drops the item and the head shows another.
      if (!load_valid) begin
        load_state <= WAITING;
        load_check <= 1'b0;
      end

      // scan every cell, one read per free cycle; a hit rewinds the scan to the cell after it
      scan_valid_1 <= scan_read;
      scan_valid_2 <= scan_valid_1 && !request_pending;
      if (scan_read)
        scan_cell <= 10'(scan_cell) + 10'd1 >= cell_count ? 9'd0 : scan_cell + 9'd1;
      if (scan_valid_2 && !request_pending && map_data_q[24] && 10'(map_data_q[8:0]) < drained && retire) begin
        request_pending <= 1'b1;
        readout_slot <= map_data_q[22:16];
        retire_cell <= scan_2;
        scan_cell <= 10'(scan_2) + 10'd1 >= cell_count ? 9'd0 : scan_2 + 9'd1;
      end
      if (retire_accept)
        request_pending <= 1'b0;
    end

  always_ff @(posedge clk) begin
    scan_1 <= scan_cell;
    scan_2 <= scan_1;
    map_data_q <= map_data;
  end

endmodule
