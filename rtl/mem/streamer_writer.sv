module streamer_writer
  import streamer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         stop,
  input  logic         core_lost,
  input  logic [6:0]   plane_cells,
  output logic         done,

  input  logic         return_valid,
  output logic         return_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] return_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [6:0]   slot_read_address,
  input  logic [31:0]  slot_read_data,

  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_stream,
  output logic [23:0]  request_address,
  output logic [15:0]  request_length,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [31:0]  write_data,

  output logic         free_valid,
  output logic [6:0]   free_slot,
  output logic         free_partial,
  output logic [5:0]   free_cell,
  output logic         final_valid,
  output logic [8:0]   final_cell,
  output logic         home_free,
  output logic         saturated
);

  // staging: two halves of 64 entries, x, y and z of an entry in three 36-bit words
  (* no_rw_check *) logic [35:0] staging [512];
  logic [8:0]  stage_write_address;
  logic [35:0] stage_write_data;
  logic        stage_write;
  logic [8:0]  stage_read_address;
  logic [35:0] stage_read, stage_data;

  always_ff @(posedge clk) begin
    if (stage_write)
      staging[stage_write_address] <= stage_write_data;
    stage_read <= staging[stage_read_address];
    stage_data <= stage_read;
  end

  // intake of the return stream
  logic         intake_busy;
  logic [1:0]   intake_part;
  logic [107:0] intake_sum;
  logic [5:0]   intake_atom;
  logic         intake_last;
  logic [6:0]   intake_slot;
  logic         fill_half;
  logic [1:0]   half_full;
  logic [6:0]   half_slot [2];
  logic         done_seen;
  logic         accept;
  logic [1:0]   kind;

  assign kind = return_data[127:126];
  assign return_ready = !intake_busy && !half_full[fill_half];
  assign accept = return_valid && return_ready;

  assign stage_write = intake_busy && !stop;
  assign stage_write_address = {fill_half, 8'({intake_atom, 1'b0}) + 8'(intake_atom) + 8'(intake_part)};
  assign stage_write_data = intake_sum[36 * intake_part +: 36];

  logic job_done;
  logic job_half;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      intake_busy <= 1'b0;
      intake_part <= '0;
      fill_half <= 1'b0;
      half_full <= '0;
      done_seen <= 1'b0;
      home_free <= 1'b0;
    end else if (start) begin
      intake_busy <= 1'b0;
      intake_part <= '0;
      fill_half <= 1'b0;
      half_full <= '0;
      done_seen <= 1'b0;
      home_free <= 1'b0;
    end else begin
      home_free <= accept && kind == RETURN_HOME_FREE && !stop;
      if (accept && kind == RETURN_ENTRY) begin
        intake_busy <= 1'b1;
        intake_part <= '0;
      end else if (intake_busy) begin
        intake_part <= intake_part + 2'd1;
        if (intake_part == 2'd2) begin
          intake_busy <= 1'b0;
          if (intake_last && !stop) begin
            half_full[fill_half] <= 1'b1;
            fill_half <= !fill_half;
          end
        end
      end
      if ((accept && kind == RETURN_DONE) || core_lost)
        done_seen <= 1'b1;
      if (job_done)
        half_full[job_half] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (accept && kind == RETURN_ENTRY) begin
      intake_sum <= return_data[107:0];
      intake_atom <= return_data[113:108];
      intake_slot <= return_data[120:114];
      intake_last <= return_data[121];
    end

  always_ff @(posedge clk)
    if (intake_busy && intake_part == 2'd2 && intake_last)
      half_slot[fill_half] <= intake_slot;

  // jobs: one slot's sums to the partial-force or final-force region
  typedef enum logic [2:0] {FREE, LOOKUP, DECODE, ASK, SEND, RELEASE} job_t;

  job_t        job;
  logic        second;
  logic [8:0]  cell_number;
  logic [14:0] first;
  logic [6:0]  count;
  logic        partial_job;
  logic [8:0]  words_total;
  logic [8:0]  words_sent;

  logic job_half_q;

  assign job_half = job_half_q;
  assign slot_read_address = half_slot[job_half_q];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job <= FREE;
      job_half_q <= 1'b0;
    end else if (start) begin
      job <= FREE;
      job_half_q <= 1'b0;
    end else begin
      case (job)
        FREE:
          if (half_full[job_half_q])
            if (stop)
              job <= RELEASE;
            else
              job <= LOOKUP;
        LOOKUP:
          job <= DECODE;
        DECODE:
          if (count == 0 || stop)
            job <= RELEASE;
          else
            job <= ASK;
        ASK:
          if (stop)
            job <= RELEASE;
          else if (request_ready)
            job <= SEND;
        SEND:
          if (words_sent == words_total)
            job <= RELEASE;
        default: begin
          job <= FREE;
          job_half_q <= !job_half_q;
        end
      endcase
    end

  assign job_done = job == RELEASE;

  always_ff @(posedge clk)
    if (job == LOOKUP)
      {second, cell_number, first, count} <= slot_read_data;

  // the kind of job and its length are settled in DECODE, from the slot table word taken in LOOKUP
  always_ff @(posedge clk)
    if (job == DECODE) begin
      partial_job <= !second && 10'(cell_number) < 10'(plane_cells);
      words_total <= !second && 10'(cell_number) < 10'(plane_cells) ? {count, 2'b00}
                   : {1'b0, count, 1'b0} + {2'd0, count};
    end

  assign request_valid = job == ASK && !stop;
  assign request_stream = 1'b1;
  assign request_address = partial_job ? PARTIAL_BASE + 24'({first, 2'b00})
                                       : FINAL_BASE + 24'({first, 1'b0}) + 24'(first);
  assign request_length = 16'(words_total);

  // words of a record: z, y, x saturated to 32 bits, or the 108 bits of a partial sum in four words
  logic [31:0] fifo [8];
  logic [2:0]  fifo_head, fifo_tail;
  logic [3:0]  fifo_count;
  logic [3:0]  reserved;
  logic [1:0]  issued;
  logic [3:0]  reserved_step;
  logic [6:0]  read_atom;
  logic [1:0]  read_part;
  logic        read_issue, read_wait, read_back;
  logic [1:0]  read_wait_part, read_back_part;
  logic        tail_word, tail_next, tail_ahead;
  logic [11:0] held;
  logic        pop, push;
  logic [31:0] push_data;
  logic        push_saturated;
  logic [7:0]  atom_base;

  // the fourth word of a partial sum is pushed in the cycle after its z read returns, so no read may
  // return then
  assign tail_next = read_back && partial_job && read_back_part == 2'd2;
  assign tail_ahead = read_wait && partial_job && read_wait_part == 2'd2;
  // reserved counts the words in the fifo or on their way to it
  assign read_issue = job == SEND && read_atom != count && !tail_ahead && reserved <= 4'd5;
  assign issued = {read_issue && partial_job && read_part == 2'd2, read_issue && !(partial_job && read_part == 2'd2)};
  assign reserved_step = !pop ? {2'd0, issued} : issued == 2'd0 ? 4'b1111 : {3'd0, issued[1]};
  assign stage_read_address = {job_half_q, atom_base + {6'd0, partial_job ? read_part : 2'd2 - read_part}};

  // a sum is out of range when its top five bits differ. the flag is taken from them and not from a
  // compare of the result, which missed a negative sum whose low 32 bits are 0x8000_0000
  logic in_range;

  assign in_range = stage_data[35:31] == 5'b00000 || stage_data[35:31] == 5'b11111;

  // a partial sum goes out as bits 31:0 of each component, then their bits 35:32 in one word
  assign push = tail_word || read_back;
  assign push_saturated = read_back && !partial_job && !in_range;

  always_comb
    if (tail_word)
      push_data = {20'd0, held};
    else if (partial_job || in_range)
      push_data = stage_data[31:0];
    else
      push_data = stage_data[35] ? 32'h8000_0000 : 32'h7fff_ffff;

  assign pop = write_valid && write_ready;
  assign write_valid = fifo_count != 0;
  assign write_data = fifo[fifo_head];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      reserved <= '0;
      read_wait <= 1'b0;
      read_wait_part <= '0;
      read_atom <= '0;
      atom_base <= '0;
      read_part <= '0;
      read_back <= 1'b0;
      read_back_part <= '0;
      tail_word <= 1'b0;
      words_sent <= '0;
      saturated <= 1'b0;
    end else begin
      read_wait <= read_issue;
      read_wait_part <= read_part;
      read_back <= read_wait;
      read_back_part <= read_wait_part;
      saturated <= push && push_saturated;
      fifo_head <= fifo_head + {2'd0, pop};
      fifo_tail <= fifo_tail + {2'd0, push};
      fifo_count <= fifo_count + {{3{pop && !push}}, push != pop};
      reserved <= reserved + reserved_step;
      words_sent <= words_sent + {8'd0, pop};
      tail_word <= tail_next;
      if (job != SEND) begin
        read_atom <= '0;
        atom_base <= '0;
        read_part <= '0;
        words_sent <= '0;
      end else if (read_issue) begin
        read_part <= read_part == 2'd2 ? 2'd0 : read_part + 2'd1;
        if (read_part == 2'd2) begin
          read_atom <= read_atom + 7'd1;
          atom_base <= atom_base + 8'd3;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (push)
      fifo[fifo_tail] <= push_data;
    if (read_back)
      held <= {stage_data[35:32], held[11:4]};
  end

  // the slot is free once its last word is taken, and a plane 0 slot of residence A has then written its partial sums
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      free_valid <= job == RELEASE && !stop;
      final_valid <= job == RELEASE && !stop && !partial_job;
    end

  always_ff @(posedge clk)
    if (job == RELEASE) begin
      free_slot <= half_slot[job_half_q];
      free_partial <= partial_job;
      free_cell <= cell_number[5:0];
      final_cell <= cell_number;
    end

  logic idle;

  assign idle = job == FREE && !half_full[job_half_q] && !intake_busy;
  assign done = done_seen && idle && !half_full[!job_half_q];

endmodule
