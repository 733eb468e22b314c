module force_cache_queue #(
  parameter int WIDTH = 88,
  parameter int LANE_LSB = 75
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [7:0]       head_lanes,

  output logic [9:0]       occupancy
);

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [0:511];
  logic [8:0]       write_pointer, read_pointer;
  logic [9:0]       stored;
  logic             stored_any;
  logic             reading;
  logic [WIDTH-1:0] output_word;

  // two head slots filled from the memory output and emptied by pops, so the wide head data
  // never waits for a pop; only the slot pointers, valids and the memory read enable do
  logic [WIDTH-1:0] slot_data [0:1];
  logic [7:0]       slot_lanes [0:1];
  logic [1:0]       slot_valid;
  logic             fill, take;
  logic             read;

  assign head_data = take ? slot_data[1] : slot_data[0];
  assign head_lanes = slot_lanes[take];

  // room for one more word once this cycle's pop is counted: the slots and the read in flight
  // hold at most one entry, or a pop frees one
  assign read = stored_any && (pop || slot_valid == 2'b00 || (slot_valid != 2'b11 && !reading));

  always_ff @(posedge clk) begin
    if (push)
      memory[write_pointer] <= push_data;
    if (read)
      output_word <= memory[read_pointer];
    if (reading && !fill)
      slot_data[0] <= output_word;
    if (reading && fill)
      slot_data[1] <= output_word;
  end

  logic [9:0] stored_kept, stored_read, occupancy_kept, occupancy_popped;

  assign stored_kept = stored + {9'd0, push};
  assign stored_read = stored + {9'd0, push} - 10'd1;
  assign occupancy_kept = occupancy + {9'd0, push};
  assign occupancy_popped = occupancy + {9'd0, push} - 10'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_any <= 1'b0;
      reading <= 1'b0;
      slot_lanes[0] <= '0;
      slot_lanes[1] <= '0;
      slot_valid <= '0;
      fill <= 1'b0;
      take <= 1'b0;
      occupancy <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 9'd1;
      if (read)
        read_pointer <= read_pointer + 9'd1;
      stored <= read ? stored_read : stored_kept;
      stored_any <= read ? stored_read != 10'd0 : stored_kept != 10'd0;
      reading <= read;

      if (pop) begin
        slot_valid[take] <= 1'b0;
        slot_lanes[take] <= '0;
        take <= !take;
      end
      if (reading) begin
        slot_valid[fill] <= 1'b1;
        slot_lanes[fill] <= 8'd1 << output_word[LANE_LSB +: 3];
        fill <= !fill;
      end

      occupancy <= pop ? occupancy_popped : occupancy_kept;
    end

endmodule
