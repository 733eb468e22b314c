module force_cache_queue #(
  parameter int ADDRESS_WIDTH = 13,
  parameter int C_WIDTH = 75,
  // bits of c that travel with the address through the head slots
  parameter int C_SLOT_WIDTH = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     push,
  input  logic [ADDRESS_WIDTH-1:0] push_address,
  input  logic [C_WIDTH-1:0]       push_c,

  input  logic                     pop,
  output logic [ADDRESS_WIDTH-1:0] head_address,
  output logic [7:0]               head_lanes,
  // c of the entry that was the head in the previous cycle
  output logic [C_WIDTH-1:0]       picked_c,

  output logic [8:0]               write_pointer_next,
  output logic [8:0]               pop_pointer,
  output logic [8:0]               occupancy
);

  localparam int SLOT_WIDTH = ADDRESS_WIDTH + C_SLOT_WIDTH;
  localparam int WIDE_WIDTH = C_WIDTH - C_SLOT_WIDTH;

  // the address and a few bits of c go through the head slots, and the rest of c is read every
  // cycle at the head's index, so only the narrow part needs the slot select
  (* no_rw_check *)
  logic [SLOT_WIDTH-1:0] memory [0:511];
  (* no_rw_check *)
  logic [WIDE_WIDTH-1:0] wide_memory [0:511];

  logic [8:0]            write_pointer, read_pointer;
  logic                  stored_any;
  logic                  reading;
  logic [SLOT_WIDTH-1:0] output_word;

  // two head slots filled from the memory output and emptied by pops, so the head never waits for
  // a pop; only the slot pointers, valids and the memory read enable do
  logic [SLOT_WIDTH-1:0] slot_data [0:1];
  logic [7:0]            slot_lanes [0:1];
  logic [1:0]            slot_valid;
  logic                  fill, take;
  logic                  read;
  logic [SLOT_WIDTH-1:0] head_data;

  assign head_data = take ? slot_data[1] : slot_data[0];
  assign head_address = head_data[C_SLOT_WIDTH +: ADDRESS_WIDTH];
  assign head_lanes = slot_lanes[take];

  // room for one more word once this cycle's pop is counted: the slots and the read in flight
  // hold at most one entry, or a pop frees one
  assign read = stored_any && (pop || slot_valid == 2'b00 || (slot_valid != 2'b11 && !reading));

  logic [8:0] read_pointer_next;

  assign write_pointer_next = write_pointer + {8'd0, push};
  assign read_pointer_next = read_pointer + 9'd1;
  assign occupancy = write_pointer - pop_pointer;

  logic [WIDE_WIDTH-1:0] wide_word;
  logic [C_SLOT_WIDTH-1:0] picked_slot_c;

  always_ff @(posedge clk) begin
    if (push) begin
      memory[write_pointer] <= {push_address, push_c[WIDE_WIDTH +: C_SLOT_WIDTH]};
      wide_memory[write_pointer] <= push_c[0 +: WIDE_WIDTH];
    end
    if (read)
      output_word <= memory[read_pointer];
    wide_word <= wide_memory[pop_pointer];
    picked_slot_c <= head_data[0 +: C_SLOT_WIDTH];
    if (reading && !fill)
      slot_data[0] <= output_word;
    if (reading && fill)
      slot_data[1] <= output_word;
  end

  assign picked_c = {picked_slot_c, wide_word};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pop_pointer <= '0;
      stored_any <= 1'b0;
      reading <= 1'b0;
      slot_lanes[0] <= '0;
      slot_lanes[1] <= '0;
      slot_valid <= '0;
      fill <= 1'b0;
      take <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      if (read)
        read_pointer <= read_pointer_next;
      // the read only picks between two compares, because it comes late
      stored_any <= read ? write_pointer_next != read_pointer_next : write_pointer_next != read_pointer;
      reading <= read;

      if (pop) begin
        pop_pointer <= pop_pointer + 9'd1;
        slot_valid[take] <= 1'b0;
        slot_lanes[take] <= '0;
        take <= !take;
      end
      if (reading) begin
        slot_valid[fill] <= 1'b1;
        slot_lanes[fill] <= 8'd1 << output_word[C_SLOT_WIDTH +: 3];
        fill <= !fill;
      end
    end

endmodule
