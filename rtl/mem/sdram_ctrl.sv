module sdram_ctrl #(
  parameter int CLIENTS          = 5,
  parameter int CAS_LATENCY      = 3,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 5,
  parameter int T_RC             = 7,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 7,
  parameter int T_MRD            = 2,
  parameter int REFRESH_INTERVAL = 781,
  parameter int POWER_UP_WAIT    = 20000,
  parameter int INIT_REFRESHES   = 8,
  parameter int CAPTURE_DELAY    = CAS_LATENCY + 1,
  parameter bit IO_REGISTERS     = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  output logic                     ready,

  input  logic [CLIENTS-1:0]       request_valid,
  output logic [CLIENTS-1:0]       request_ready,
  input  logic [CLIENTS-1:0]       request_write,
  input  logic [CLIENTS-1:0]       request_stream,
  input  logic [CLIENTS-1:0][23:0] request_address,
  input  logic [CLIENTS-1:0][15:0] request_length,
  input  logic [CLIENTS-1:0]       write_valid,
  output logic [CLIENTS-1:0]       write_ready,
  input  logic [CLIENTS-1:0][31:0] write_data,
  output logic [CLIENTS-1:0]       read_valid,
  output logic [31:0]              read_data,

  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [12:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic                     sdram_dq_oe,
  output logic [31:0]              sdram_dq_tristate,
  input  logic [31:0]              sdram_dq_in
);

  localparam int CLIENT_BITS = CLIENTS > 1 ? $clog2(CLIENTS) : 1;
  localparam int LENGTH_BITS = 10;

  // timing counters saturate once every limit they serve is met
  localparam int ACT_LIMIT = T_RC > T_RAS ? (T_RC > T_RCD ? T_RC : T_RCD) : (T_RAS > T_RCD ? T_RAS : T_RCD);
  localparam int ACT_BITS = ACT_LIMIT > 2 ? $clog2(ACT_LIMIT) : 1;
  localparam int PRE_BITS = T_RP > 2 ? $clog2(T_RP) : 1;
  localparam int RRD_BITS = T_RRD > 2 ? $clog2(T_RRD) : 1;
  localparam int RFC_BITS = T_RFC > 2 ? $clog2(T_RFC) : 1;
  localparam int MARK = 2 + CAPTURE_DELAY - CAS_LATENCY;
  localparam logic [12:0] MODE_WORD = {3'd0, 1'b0, 2'd0, 3'(CAS_LATENCY), 1'b0, 3'b011};

  typedef struct packed {
    logic [CLIENT_BITS-1:0] client;
    logic                   write;
    logic [23:0]            address;
    logic [LENGTH_BITS-1:0] length;
  } access_t;

  // a short request is a stream that fits one burst, so both are served alike. no client asks for more
  // than 1,023 words, so the upper bits of the length are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS-1:0] stream_unused;
  logic [CLIENTS-1:0][15:0] length_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign stream_unused = request_stream;
  assign length_unused = request_length;

  // initialization
  typedef enum logic [2:0] {
    POWER_WAIT, INIT_REFRESH, INIT_MODE, MODE_WAIT, RUN
  } state_t;

  // one down counter times the power-up wait, tMRD and then the refresh interval
  localparam int TIMER_BITS = $clog2((POWER_UP_WAIT > REFRESH_INTERVAL ? POWER_UP_WAIT : REFRESH_INTERVAL) + 1);

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_end;
  logic [3:0]            refresh_owed;

  assign ready = state == RUN;

  // bank state
  logic [3:0]       bank_open;
  logic [51:0]      bank_rows;
  logic [3:0]       row_pending;
  logic [12:0]      pending_row;
  logic [ACT_BITS-1:0] act_count [4];
  logic [PRE_BITS-1:0] pre_count [4];
  logic [3:0]       pre_block [4];
  logic [RRD_BITS-1:0] rrd_count;
  logic [RFC_BITS-1:0] rfc_count;
  logic [3:0]       read_wait;
  logic [3:0]       write_wait;

  // the timing limits are compared on the next counter values, so every ready flag is a register
  logic [3:0] rcd_ok, ras_ok, rc_ok, rp_ok, unblocked;
  logic       rrd_ok, rfc_ok;
  logic [3:0] can_act, can_pre;
  logic       banks_rested;

  always_comb begin
    banks_rested = rfc_ok;
    for (int b = 0; b < 4; b++) begin
      can_act[b] = !bank_open[b] && rp_ok[b] && rc_ok[b] && rrd_ok && rfc_ok;
      can_pre[b] = bank_open[b] && ras_ok[b] && unblocked[b];
      banks_rested = banks_rested && !bank_open[b] && rp_ok[b];
    end
  end

  // accesses: one current, two queued behind it
  access_t    current;
  logic       current_valid;
  access_t    queue [2];
  logic [1:0] queue_count;

  logic [1:0]  current_bank, next_bank;
  logic [12:0] current_row, next_row;
  logic        next_hit, next_known;

  // registered for the current access: burst length, last burst, and the row hit, which is
  // unknown for one cycle after a command to its bank; no read or write could issue in that
  // cycle anyway, because tRCD and tRP are both at least 2
  logic [3:0]  segment;
  logic        current_last;
  logic        current_hit;

  assign current_bank = current.address[10:9];
  assign current_row  = current.address[23:11];
  /* verilator lint_off UNUSEDSIGNAL */
  access_t     next_access;
  /* verilator lint_on UNUSEDSIGNAL */

  assign next_access  = queue[0];
  assign next_bank    = next_access.address[10:9];
  assign next_row     = next_access.address[23:11];

  // write data, pulled from the clients in access order ahead of the bursts
  logic [31:0]            write_buffer [16];
  logic [3:0]             buffer_head, buffer_tail;
  logic [4:0]             buffer_count;
  logic [CLIENT_BITS-1:0] pull_list_client [4];
  logic [LENGTH_BITS-1:0] pull_list_length [4];
  logic [1:0]             pull_list_head, pull_list_tail;
  logic [2:0]             pull_list_count;
  logic                   pull_valid;
  logic [CLIENT_BITS-1:0] pull_client;
  logic [LENGTH_BITS-1:0] pull_left;
  logic                   pull_one;
  logic                   pull_adds;
  logic                   take;

  // command choice. the candidates of the current access and of the lookahead are formed side by
  // side from registers and chosen at the end, so the choice of bank never feeds a bank lookup
  logic        issue_act, issue_pre_all, issue_read, issue_write, issue_refresh, issue_mode;
  logic [1:0]  command_bank;
  logic [12:0] command_row;
  logic        own_command, ahead_command;
  logic [8:1]  buffer_holds;
  logic        refreshing, running;
  logic        own_read, own_write, own_pre, own_act, ahead_pre, ahead_act;
  logic        current_open, current_can_act, current_can_pre, current_rcd;
  logic        next_open, next_can_act, next_can_pre, lookahead;

  assign refreshing = state == INIT_REFRESH || (state == RUN && refresh_owed != 0 && !current_valid);
  assign running = state == RUN && !refreshing;

  assign current_open = bank_open[current_bank];
  assign current_can_act = can_act[current_bank];
  assign current_can_pre = can_pre[current_bank];
  assign current_rcd = rcd_ok[current_bank];
  assign next_open = bank_open[next_bank];
  assign next_can_act = can_act[next_bank];
  assign next_can_pre = can_pre[next_bank];

  // current_live is the current access in RUN with its row hit known, as one register
  logic current_live, own_transfer, own_any;

  assign own_transfer = current_rcd && (current.write ? write_wait == 0 && buffer_holds[segment] : read_wait == 0);
  // the lookahead gives way whenever the current access may issue, judged without the write buffer,
  // which keeps the buffer's level off the lookahead's path
  assign own_any = current_live && (current_hit ? current_rcd && (current.write ? write_wait == 0 : read_wait == 0)
                                                : current_open ? current_can_pre : current_can_act);
  assign own_read = current_live && current_hit && own_transfer && !current.write;
  assign own_write = current_live && current_hit && own_transfer && current.write;
  assign own_pre = current_live && !current_hit && current_open && current_can_pre;
  assign own_act = current_live && !current_open && current_can_act;
  assign own_command = own_pre || own_act;

  // bank lookahead for the next access, never while a refresh is owed
  assign lookahead = running && queue_count != 0 && refresh_owed == 0 && (!current_valid || next_bank != current_bank);
  assign ahead_pre = lookahead && next_known && next_open && !next_hit && next_can_pre;
  assign ahead_act = lookahead && next_known && !next_open && next_can_act;
  assign ahead_command = !own_any && (ahead_pre || ahead_act);

  assign issue_read = own_read;
  assign issue_write = own_write;
  assign issue_act = own_act || (ahead_command && ahead_act);
  assign issue_pre_all = refreshing && bank_open != 0 && (can_pre | ~bank_open) == 4'hf;
  assign issue_refresh = refreshing && bank_open == 0 && banks_rested && refresh_owed != 0;
  assign issue_mode = state == INIT_MODE && banks_rested;
  assign command_bank = ahead_command ? next_bank : current_bank;
  assign command_row = ahead_command ? next_row : current_row;

  logic finishing, advance;

  assign finishing = (issue_read || issue_write) && current_last;
  assign advance = state == RUN && refresh_owed == 0 && queue_count != 0 && (!current_valid || finishing);

  // client arbiter, received-frame writes on client 0 first, then round-robin over the others from
  // the one after the client last served
  logic                   accepting;
  logic [CLIENTS-1:0]     grant;
  logic [CLIENT_BITS-1:0] grant_index;
  logic [CLIENTS-1:0]     after_last;
  logic                   wrap_around;

  assign accepting = state == RUN && queue_count != 2'd2;
  assign wrap_around = (request_valid & after_last) == 0;

  always_comb begin
    grant = '0;
    if (request_valid[0]) begin
      grant[0] = 1'b1;
    end else begin
      for (int c = CLIENTS - 1; c >= 1; c--)
        if (request_valid[c] && (wrap_around || after_last[c])) begin
          grant = '0;
          grant[c] = 1'b1;
        end
    end
    grant_index = '0;
    for (int c = 0; c < CLIENTS; c++)
      if (grant[c])
        grant_index = CLIENT_BITS'(c);
  end

  assign request_ready = accepting ? grant : '0;

  access_t incoming;
  logic    accepted;

  assign accepted = accepting && grant != 0;

  always_comb begin
    incoming = '0;
    incoming.client = grant_index;
    for (int c = 0; c < CLIENTS; c++)
      if (grant[c]) begin
        incoming.write = request_write[c];
        incoming.address = request_address[c];
        incoming.length = LENGTH_BITS'(request_length[c]);
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      after_last <= '0;
    else if (accepted && !grant[0])
      for (int c = 0; c < CLIENTS; c++)
        after_last[c] <= c > int'(grant_index);

  // queue and current access
  function automatic logic [3:0] first_segment(input logic [2:0] column, input logic [LENGTH_BITS-1:0] length);
    return length < LENGTH_BITS'(4'd8 - column) ? length[3:0] : 4'd8 - {1'b0, column};
  endfunction

  // rows are compared in every bank before the bank is chosen
  function automatic logic hit(input logic [23:9] address);
    logic [3:0] match;
    for (int b = 0; b < 4; b++)
      match[b] = bank_open[b] && (row_pending[b] ? pending_row : bank_rows[13*b +: 13]) == address[23:11];
    return match[address[10:9]];
  endfunction

  logic [23:0] moved_address;
  logic [LENGTH_BITS-1:0] moved_length;
  logic [3:0]  moved_segment;

  assign moved_address = current.address + 24'(segment);
  assign moved_length = current.length - LENGTH_BITS'(segment);
  assign moved_segment = moved_length < LENGTH_BITS'(8) ? moved_length[3:0] : 4'd8;

  // the hits are formed from registers and only chosen late, to keep the choice off the row compare.
  // a stream that moves into the next row is recompared in the following cycle
  logic hit_next, hit_same, crossing;

  assign hit_next = hit(next_access.address[23:9]);
  assign hit_same = hit(current.address[23:9]);
  assign crossing = current.address[8:3] == 6'h3f;

  logic known_next;

  assign known_next = !issue_pre_all && !(own_command && (!advance || current_bank == next_bank))
                    && !(ahead_command && (advance || next_bank == current_bank))
                    && !((issue_read || issue_write) && !advance && crossing);

  // the lookahead's hit is registered the same way, and unknown for one cycle after the next access
  // changes or its bank takes a command
  always_ff @(posedge clk or posedge rst)
    if (rst)
      next_known <= 1'b0;
    else
      next_known <= !advance && !(accepted && queue_count == 0) && !issue_pre_all && !ahead_command
                  && !(own_command && current_bank == next_bank);

  always_ff @(posedge clk)
    next_hit <= hit(next_access.address[23:9]);

  always_ff @(posedge clk) begin
    if (advance) begin
      current <= queue[0];
      segment <= first_segment(next_access.address[2:0], next_access.length);
      current_last <= next_access.length == LENGTH_BITS'(first_segment(next_access.address[2:0], next_access.length));
      current_hit <= hit_next;
    end else if (issue_read || issue_write) begin
      current.address <= moved_address;
      current.length <= moved_length;
      segment <= moved_segment;
      current_last <= moved_length <= LENGTH_BITS'(8);
    end else begin
      current_hit <= hit_same;
    end

    case ({accepted, advance})
      2'b10: queue[queue_count[0]] <= incoming;
      2'b01: queue[0] <= queue[1];
      2'b11: queue[0] <= incoming;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current_valid <= 1'b0;
      current_live <= 1'b0;
      queue_count <= '0;
    end else begin
      current_live <= known_next && (advance || (current_valid && !finishing)) && state == RUN;
      if (advance)
        current_valid <= 1'b1;
      else if (finishing)
        current_valid <= 1'b0;
      queue_count <= queue_count + {advance && !accepted, accepted != advance};
    end

  // write data pull
  logic                   pull_load;
  logic [LENGTH_BITS-1:0] pull_left_next;
  logic                   pull_valid_next;
  logic [CLIENT_BITS-1:0] pull_client_next;
  logic [4:0]             buffer_count_next;
  logic                   buffer_pop;

  assign take = pull_valid && write_valid[pull_client] && write_ready[pull_client];
  // pull_one marks the last word of the access being pulled, so the end is known without a subtraction
  logic pull_ends;

  assign pull_left_next = pull_left - LENGTH_BITS'(take);
  assign pull_adds = accepted && incoming.write;
  assign pull_ends = take && pull_one;
  assign pull_load = (!pull_valid || pull_ends) && pull_list_count != 0;
  assign pull_valid_next = pull_load || (pull_valid && !pull_ends);
  assign pull_client_next = pull_load ? pull_list_client[pull_list_head] : pull_client;
  // the pop of a burst word comes late in the cycle, so the fill levels are compared on the count
  // before the word is taken and popped, and the take and the pop only choose between them
  logic [17:0] at_least;
  logic [17:1] kept;

  always_comb
    for (int k = 0; k < 18; k++)
      at_least[k] = buffer_count >= 5'(k);

  always_comb
    for (int k = 1; k < 18; k++)
      kept[k] = at_least[k] || (take && at_least[k - 1]);

  // each count that goes up and down adds +1, -1 or 0, so it takes one adder
  assign buffer_count_next = buffer_count + {{4{buffer_pop && !take}}, take != buffer_pop};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pull_valid <= 1'b0;
      pull_left <= '0;
      pull_one <= 1'b0;
      pull_client <= '0;
      pull_list_head <= '0;
      pull_list_tail <= '0;
      pull_list_count <= '0;
      write_ready <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      buffer_holds <= '0;
    end else begin
      pull_valid <= pull_valid_next;
      pull_client <= pull_client_next;
      pull_left <= pull_load ? pull_list_length[pull_list_head] : pull_left_next;
      pull_one <= pull_load ? pull_list_length[pull_list_head] == LENGTH_BITS'(1) : pull_left_next == LENGTH_BITS'(1);
      pull_list_head <= pull_list_head + {1'b0, pull_load};
      pull_list_tail <= pull_list_tail + {1'b0, pull_adds};
      pull_list_count <= pull_list_count + {{2{pull_load && !pull_adds}}, pull_adds != pull_load};

      // registered ready, so it asks for room for one more word than the count shows
      for (int c = 0; c < CLIENTS; c++)
        write_ready[c] <= pull_valid_next && pull_client_next == CLIENT_BITS'(c)
                        && !(buffer_pop ? kept[17] : kept[16]);

      buffer_tail <= buffer_tail + {3'd0, take};
      buffer_head <= buffer_head + {3'd0, buffer_pop};
      buffer_count <= buffer_count_next;
      for (int k = 1; k <= 8; k++)
        buffer_holds[k] <= buffer_pop ? kept[k + 1] : kept[k];
    end

  always_ff @(posedge clk) begin
    if (pull_adds) begin
      pull_list_client[pull_list_tail] <= incoming.client;
      pull_list_length[pull_list_tail] <= incoming.length;
    end
    if (take)
      write_buffer[buffer_tail] <= write_data[pull_client];
  end

  // data bus
  logic [2:0]             write_left;
  logic [3:0]             read_unmask;
  logic [CLIENT_BITS-1:0] read_client;
  logic                   write_word, read_word;

  assign write_word = issue_write || write_left != 0;
  assign read_word = read_unmask != 0;
  assign buffer_pop = write_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_left <= '0;
      read_unmask <= '0;
      read_client <= '0;
    end else begin
      if (issue_write)
        write_left <= 3'(segment - 4'd1);
      else if (write_left != 0)
        write_left <= write_left - 3'd1;

      if (issue_read) begin
        read_unmask <= segment;
        read_client <= current.client;
      end else if (read_unmask != 0)
        read_unmask <= read_unmask - 4'd1;
    end

  // timing counters
  logic [3:0] act_bank, pre_bank;
  logic [3:0] block_next [4];

  always_comb
    for (int b = 0; b < 4; b++) begin
      act_bank[b] = (own_act && current_bank == 2'(b)) || (ahead_command && ahead_act && next_bank == 2'(b));
      pre_bank[b] = issue_pre_all || (own_pre && current_bank == 2'(b))
                 || (ahead_command && ahead_pre && next_bank == 2'(b));

      // a precharge waits for the words asked for, and for tWR after the last one written
      block_next[b] = pre_block[b] != 0 ? pre_block[b] - 4'd1 : 4'd0;
      if (issue_read && current_bank == 2'(b) && pre_block[b] < segment)
        block_next[b] = segment - 4'd1;
      if (issue_write && current_bank == 2'(b))
        block_next[b] = segment + 4'(T_WR - 2);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank_open <= 4'hf;
      for (int b = 0; b < 4; b++) begin
        act_count[b] <= '1;
        pre_count[b] <= '1;
        pre_block[b] <= '0;
      end
      rcd_ok <= 4'hf;
      ras_ok <= 4'hf;
      rc_ok <= 4'hf;
      rp_ok <= 4'hf;
      unblocked <= 4'hf;
      rrd_count <= '1;
      rfc_count <= '1;
      rrd_ok <= 1'b1;
      rfc_ok <= 1'b1;
      read_wait <= '0;
      write_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (act_bank[b])
          bank_open[b] <= 1'b1;
        act_count[b] <= act_bank[b] ? ACT_BITS'(1) : act_count[b] + ACT_BITS'(act_count[b] != '1);
        if (pre_bank[b]) begin
          bank_open[b] <= 1'b0;
          pre_count[b] <= PRE_BITS'(1);
        end else if (pre_count[b] != '1) begin
          pre_count[b] <= pre_count[b] + PRE_BITS'(1);
        end
        pre_block[b] <= block_next[b];

        rcd_ok[b] <= act_bank[b] ? T_RCD <= 1 : act_count[b] >= ACT_BITS'(T_RCD - 1);
        ras_ok[b] <= act_bank[b] ? T_RAS <= 1 : act_count[b] >= ACT_BITS'(T_RAS - 1);
        rc_ok[b] <= act_bank[b] ? T_RC <= 1 : act_count[b] >= ACT_BITS'(T_RC - 1);
        rp_ok[b] <= pre_bank[b] ? T_RP <= 1 : pre_count[b] >= PRE_BITS'(T_RP - 1);
        unblocked[b] <= block_next[b] == 0;
      end

      if (issue_act)
        rrd_count <= RRD_BITS'(1);
      else if (rrd_count != '1)
        rrd_count <= rrd_count + RRD_BITS'(1);
      rrd_ok <= issue_act ? T_RRD <= 1 : rrd_count >= RRD_BITS'(T_RRD - 1);

      if (issue_refresh)
        rfc_count <= RFC_BITS'(1);
      else if (rfc_count != '1)
        rfc_count <= rfc_count + RFC_BITS'(1);
      rfc_ok <= issue_refresh ? T_RFC <= 1 : rfc_count >= RFC_BITS'(T_RFC - 1);

      if (issue_read) begin
        read_wait <= segment - 4'd1;
        write_wait <= 4'(CAS_LATENCY) + segment;
      end else if (issue_write) begin
        read_wait <= segment - 4'd1;
        write_wait <= segment - 4'd1;
      end else begin
        if (read_wait != 0)
          read_wait <= read_wait - 4'd1;
        if (write_wait != 0)
          write_wait <= write_wait - 4'd1;
      end
    end

  // the row of an ACTIVE is stored a cycle later, and the compares take it from the pending register
  // until then, so that the late choice of command drives no enable
  always_ff @(posedge clk or posedge rst)
    if (rst)
      row_pending <= '0;
    else
      row_pending <= act_bank;

  always_ff @(posedge clk) begin
    pending_row <= command_row;
    for (int b = 0; b < 4; b++)
      if (row_pending[b])
        bank_rows[13*b +: 13] <= pending_row;
  end

  // initialization and refresh
  assign timer_end = timer == 0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= POWER_WAIT;
      timer <= TIMER_BITS'(POWER_UP_WAIT);
      refresh_owed <= '0;
    end else begin
      case (state)
        POWER_WAIT: begin
          timer <= timer - 1'b1;
          if (timer_end) begin
            state <= INIT_REFRESH;
            refresh_owed <= 4'(INIT_REFRESHES);
          end
        end
        INIT_REFRESH:
          if (refresh_owed == 0)
            state <= INIT_MODE;
        INIT_MODE:
          if (issue_mode) begin
            state <= MODE_WAIT;
            timer <= TIMER_BITS'(T_MRD - 2);
          end
        MODE_WAIT: begin
          timer <= timer - 1'b1;
          if (timer_end) begin
            state <= RUN;
            timer <= TIMER_BITS'(REFRESH_INTERVAL - 1);
          end
        end
        default:
          timer <= timer_end ? TIMER_BITS'(REFRESH_INTERVAL - 1) : timer - 1'b1;
      endcase

      if (state == RUN) begin
        if (timer_end && !issue_refresh)
          refresh_owed <= refresh_owed + 4'd1;
        else if (issue_refresh && !timer_end)
          refresh_owed <= refresh_owed - 4'd1;
      end else if (issue_refresh) begin
        refresh_owed <= refresh_owed - 4'd1;
      end
    end

  // the command of the current access and that of the lookahead are encoded apart and chosen last
  logic [3:0]  command, own_code, ahead_code, dqm_next;
  logic [1:0]  ba_next;
  logic [12:0] address, own_address;

  always_comb begin
    own_code = 4'b0111;
    own_address = 13'd0;
    if (own_act) begin
      own_code = 4'b0011;
      own_address = current_row;
    end else if (own_read || own_write) begin
      own_code = own_read ? 4'b0101 : 4'b0100;
      own_address = {4'd0, current.address[8:0]};
    end else if (own_pre) begin
      own_code = 4'b0010;
    end
    ahead_code = ahead_act ? 4'b0011 : 4'b0010;

    command = ahead_command ? ahead_code : own_code;
    address = ahead_command && ahead_act ? next_row : ahead_command ? 13'd0 : own_address;
    if (issue_pre_all) begin
      command = 4'b0010;
      address = 13'h0400;
    end else if (issue_refresh) begin
      command = 4'b0001;
      address = 13'd0;
    end else if (issue_mode) begin
      command = 4'b0000;
      address = MODE_WORD;
    end
  end

  // pins. the pad registers are never reset, so a reset cannot cut a command short, and the
  // logic in front of them gives a NOP with DQ released while in reset. CKE, the command and DQM
  // come out of configuration high, as a command inhibit with the bus masked
  localparam logic [23:0] PINS_AT_CONFIGURATION = {1'b1, 4'hf, 4'hf, 2'd0, 13'd0};

  logic [23:0] pins_next;
  logic [31:0] dq_in_q;

  assign pins_next = {1'b1, command, dqm_next, ba_next, address};
  assign ba_next = issue_mode ? 2'd0 : command_bank;
  assign dqm_next = write_word || read_word ? 4'h0 : 4'hf;

  if (IO_REGISTERS) begin : io_registers
    // every register is its own primitive in the I/O logic of its pin. keep stops synthesis from
    // merging the four DQM flops or the 32 tristate flops, which share their input, because a
    // merged flop drives several pins and cannot be packed into any of them
    logic [23:0] pins_q;
    logic [31:0] dq_tristate_q;

    for (genvar i = 0; i < 24; i++) begin : command_pin
      if (PINS_AT_CONFIGURATION[i]) begin : set_at_configuration
        (* keep *) OFS1P3BX pad_register (.D(pins_next[i]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pins_q[i]));
      end else begin : clear_at_configuration
        (* keep *) OFS1P3DX pad_register (.D(pins_next[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pins_q[i]));
      end
    end

    for (genvar i = 0; i < 32; i++) begin : data_pin
      (* keep *) OFS1P3DX data_register (
        .D(write_buffer[buffer_head][i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(sdram_dq_out[i]));
      (* keep *) OFS1P3BX tristate_register (
        .D(!write_word), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(dq_tristate_q[i]));
      (* keep *) IFS1P3DX capture_register (
        .D(sdram_dq_in[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(dq_in_q[i]));
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, sdram_ba, sdram_a} = pins_q;
    assign sdram_dq_tristate = dq_tristate_q;
    assign sdram_dq_oe = !dq_tristate_q[0];
  end else begin : fabric_registers
    // out of context there are no I/O cells, so the same registers are fabric flops
    logic [23:0] pins_q;
    logic        dq_oe_q;
    logic [31:0] dq_out_q;

    initial begin
      pins_q = PINS_AT_CONFIGURATION;
      dq_oe_q = 1'b0;
      dq_out_q = 32'd0;
    end

    always_ff @(posedge clk) begin
      pins_q <= pins_next;
      dq_out_q <= write_buffer[buffer_head];
      dq_oe_q <= write_word;
      dq_in_q <= sdram_dq_in;
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, sdram_ba, sdram_a} = pins_q;
    assign sdram_dq_out = dq_out_q;
    assign sdram_dq_oe = dq_oe_q;
    assign sdram_dq_tristate = {32{!dq_oe_q}};
  end

  // read words, captured CAPTURE_DELAY edges after their READ reached the pins
  logic [MARK:0]                        mark;
  logic [MARK:0][CLIENT_BITS-1:0]       mark_client;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mark <= '0;
      read_valid <= '0;
    end else begin
      mark <= {mark[MARK-1:0], read_word};
      for (int c = 0; c < CLIENTS; c++)
        read_valid[c] <= mark[MARK] && mark_client[MARK] == CLIENT_BITS'(c);
    end

  always_ff @(posedge clk) begin
    mark_client <= {mark_client[MARK-1:0], read_client};
    read_data <= dq_in_q;
  end

`ifndef SYNTHESIS
  // the controller reads bits 9:0 of a length, so a longer request would be served short
  for (genvar c = 0; c < CLIENTS; c++) begin : length_checks
    always @(posedge clk or posedge rst)
      if (!rst && request_valid[c] && request_length[c][15:10] != 6'd0)
        $fatal(1, "sdram_ctrl: client %0d requests %0d words, above 1,023", c, request_length[c]);
  end
`endif

endmodule
