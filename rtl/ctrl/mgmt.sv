module mgmt
  import ctrl_pkg::*;
#(
  // build settings for the PHY fitted on the board
  parameter logic [4:0]  PHY_ADDRESS        = 5'd1,
  parameter logic [4:0]  DOWNSHIFT_REGISTER = 5'd20,
  parameter logic [15:0] DOWNSHIFT_MASK     = 16'h0010,

  // times in mgmt_clk cycles at 50 MHz
  parameter int PHY_RESET_CYCLES  = 500_000,
  parameter int PHY_START_CYCLES  = 2_500_000,
  parameter int POLL_CYCLES       = 500_000,
  parameter int MDC_DIVIDE        = 32,
  parameter int SOFT_RESET_DELAY  = 4_096,
  parameter int SOFT_RESET_CYCLES = 65_536,
  parameter int ADDRESS_DELAY     = 50_000,
  parameter int ACTIVITY_CYCLES   = 2_500_000
) (
  input  logic        clk,
  input  logic        rst,

  // register bus from the message engine
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [48:0] request_data,
  output logic        answer_valid,
  input  logic        answer_ready,
  output logic [33:0] answer_data,
  input  logic        flash_valid,
  output logic        flash_ready,
  input  logic [31:0] flash_data,

  // receive outcome counts: good frames, fcs errors, ignored and refused, 8 bits each
  input  logic        counts_valid,
  output logic        counts_ready,
  input  logic [31:0] counts,

  input  logic        plls_locked,
  input  logic        rx_clock_present,
  input  logic [3:0]  domain_resets,
  output logic [3:0]  soft_reset,
  output logic        link_gigabit,
  output logic        address_valid,
  input  logic        address_ready,
  output logic [47:0] address_mac,
  output logic [31:0] address_ip,
  output logic [15:0] local_port,

  output logic        phy_reset,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,

  output logic        flash_clock,
  output logic        flash_select,
  output logic [3:0]  flash_out,
  output logic [3:0]  flash_drive,
  input  logic [3:0]  flash_in,

  output logic [2:0]  leds
);

  localparam logic [15:0] UDP_PORT_NUMBER = 16'h5344;

  logic        mdio_start, mdio_write, mdio_busy, mdio_done;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;
  logic        mdio_host_start;
  logic [7:0]  host_tag;

  // registers kept in flops, for the logic that uses them
  logic [3:0]  control;
  logic [15:0] mac_high;
  logic [31:0] mac_low, ip_address;
  logic [31:0] mdio_command, mdio_data, mdio_status;
  logic        phy_reset_requested;
  logic [7:0]  link_status;

  // flash engine
  logic        command_valid, command_done;
  logic [7:0]  flash_code;
  logic [23:0] flash_next;
  logic [1:0]  update_state;
  logic [23:0] update_length, update_next, flash_id;
  logic [7:0]  flash_result;
  logic        spi_clock, spi_select, spi_out;

  assign flash_clock = spi_clock;
  assign flash_select = spi_select;
  assign flash_out = {2'b11, 1'b0, spi_out};
  assign flash_drive = {2'b11, 1'b0, 1'b1};

  flash_engine flash (
    .clk              (clk),
    .rst              (rst),
    .command_valid    (command_valid),
    .command          (request_data[47:32]),
    .argument         (request_data[31:0]),
    .command_done     (command_done),
    .answer_code      (flash_code),
    .answer_next      (flash_next),
    .data_valid       (flash_valid),
    .data_ready       (flash_ready),
    .data             (flash_data),
    .update_state     (update_state),
    .update_length    (update_length),
    .update_next      (update_next),
    .result           (flash_result),
    .flash_id         (flash_id),
    .spi_clock        (spi_clock),
    .spi_select       (spi_select),
    .spi_out          (spi_out),
    .spi_in           (flash_in[1])
  );

  // register bus, whose requests stay in the crossing until they are answered
  typedef enum logic [1:0] {BUS_IDLE, BUS_FLASH, BUS_ANSWER} bus_t;

  bus_t        bus;
  logic        request_write;
  logic [15:0] request_address;
  logic [6:0]  register_address;
  logic [31:0] request_value;
  logic        register_write;
  logic        bus_access;
  logic [1:0]  read_code;
  logic [31:0] read_value;
  logic        writable, stored;

  // register words
  logic [31:0] words [16];
  logic [3:0]  word_read_index, word_write_index;
  logic [31:0] word, word_sum, word_write_data;
  logic        word_write;
  logic        filling;
  logic [3:0]  fill_index;

  // receive counters, frames, fcs errors, ignored and full in counts byte order 3 to 0
  logic [3:0][7:0]  increment;
  logic [3:0]       lane_open, lane_done;
  logic [1:0]       service, counter;
  logic [7:0]       addend;
  logic             serve;
  logic [3:0]       counter_cleared;

  assign {request_write, request_address, request_value} = request_data;

  // every register lies below 0x080, so the case decodes bits 6:0 and a higher bit refuses the access
  assign register_address = request_address[6:0];
  assign request_ready = bus == BUS_ANSWER && answer_ready;
  assign command_valid = bus == BUS_FLASH && request_valid && !command_done;

  // a request waits while the register words are filled after a reset
  assign bus_access = bus == BUS_IDLE && request_valid && !filling;

  always_comb begin
    read_code = REG_OK;
    writable = 1'b0;
    stored = 1'b0;
    read_value = '0;
    case (register_address)
      7'h00: read_value = 32'h5344_4D44;
      7'h01: read_value = 32'h0001_0000;
      7'h10: begin read_value = 32'(control); writable = 1'b1; end
      7'h11: read_value = {20'd0, domain_resets, 2'd0, rx_clock_present, plls_locked, update_state != 2'd0,
                             link_gigabit, 2'd0};
      7'h12: read_value = 32'(link_status);
      7'h40, 7'h41, 7'h42, 7'h50, 7'h51, 7'h52, 7'h56, 7'h72, 7'h73: begin
        stored = 1'b1;
        writable = 1'b1;
      end
      7'h43: read_value = 32'(UDP_PORT_NUMBER);
      7'h70: begin
        read_value = {19'd0, PHY_ADDRESS, 6'd0, 1'b1, phy_reset_requested};
        writable = 1'b1;
      end
      7'h71: read_value = {DOWNSHIFT_MASK, 11'd0, DOWNSHIFT_REGISTER};
      7'h60: read_value = 32'(update_state);
      7'h61: read_value = 32'(update_length);
      7'h62: read_value = 32'(update_next);
      7'h63: read_value = 32'(flash_result);
      7'h64: read_value = 32'(flash_id);
      7'h74: read_value = mdio_status;
      default: read_code = REG_BAD_ADDRESS;
    endcase
    if (stored)
      read_value = word_sum;
    if (request_address[15:7] != 0) begin
      read_code = REG_BAD_ADDRESS;
      read_value = '0;
    end
    if (request_write && read_code == REG_OK && !writable)
      read_code = REG_READ_ONLY;
  end

  assign register_write = bus_access && request_write && read_code == REG_OK;

  // a write answers with the value written, and PHY_CONTROL also with its fixed fields
  logic [31:0] write_answer;
  assign write_answer = request_value & write_mask(register_address)
                      | (register_address == 7'h70 ? {read_value[31:1], 1'b0} : 32'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus <= BUS_IDLE;
      answer_valid <= 1'b0;
      answer_data <= '0;
    end else
      case (bus)
        BUS_IDLE:
          if (request_valid && request_address >= COMMAND_SPACE)
            bus <= BUS_FLASH;
          else if (bus_access) begin
            answer_valid <= 1'b1;
            answer_data <= {read_code, register_write ? write_answer : read_value};
            bus <= BUS_ANSWER;
          end
        BUS_FLASH:
          if (command_done) begin
            answer_valid <= 1'b1;
            answer_data <= {1'b0, update_state != 2'd0, flash_code, flash_next};
            bus <= BUS_ANSWER;
          end
        default:
          if (answer_ready) begin
            answer_valid <= 1'b0;
            bus <= BUS_IDLE;
          end
      endcase

  // reserved bits read as zero
  function automatic logic [31:0] write_mask(input logic [6:0] address);
    case (address)
      7'h10: return 32'h0000_000F;
      7'h40: return 32'h0000_FFFF;
      7'h70: return 32'h0000_0001;
      7'h72: return 32'hFF01_1F1F;
      7'h73: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // word 0 to 2 network, 6 and 7 mdio, 8 to 10 and 14 counters
  function automatic logic [3:0] word_index(input logic [6:0] address);
    return {address[4] && !address[5], address[2] || address[5], address[1:0]};
  endfunction

  function automatic logic [31:0] reset_word(input logic [3:0] index);
    case (index)
      4'd0: return 32'h0000_0253;
      4'd1: return 32'h4400_0001;
      4'd2: return 32'hC0A8_01C8;
      default: return '0;
    endcase
  endfunction

  function automatic logic [6:0] counter_address(input logic [1:0] number);
    case (number)
      2'd3: return 7'h50;
      2'd2: return 7'h51;
      2'd1: return 7'h52;
      default: return 7'h56;
    endcase
  endfunction

  // register words in distributed ram, one write and one read a cycle
  assign word_read_index = bus_access ? word_index(register_address) : word_index(counter_address(service));
  assign word = words[word_read_index];

  // a counter reads with the increment that waits for it added, as the service would write it
  assign counter = !bus_access ? service : register_address[2] ? 2'd0 : ~register_address[1:0];
  assign addend = (bus_access && register_address[6:4] != 3'h5) || !lane_open[counter] ? 8'd0 : increment[counter];
  assign word_sum = word + 32'(addend);

  // one lane is added in each cycle that the bus leaves the ports free
  assign serve = !filling && !bus_access && lane_open != 0;
  assign word_write = filling || (register_write && stored) || serve;
  assign word_write_index = filling ? fill_index : word_read_index;
  assign word_write_data = filling ? reset_word(fill_index)
                         : bus_access ? request_value & write_mask(register_address)
                         : word_sum;

  always_ff @(posedge clk)
    if (word_write)
      words[word_write_index] <= word_write_data;

  // reset values written one word a cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      filling <= 1'b1;
      fill_index <= '0;
    end else if (filling) begin
      fill_index <= fill_index + 4'd1;
      if (fill_index == 4'd15)
        filling <= 1'b0;
    end

  // the word of increments stays in the crossing until each nonzero lane has been added or dropped. The
  // receive side keeps counting meanwhile, so no increment waits here.
  assign increment = counts;
  assign counts_ready = counts_valid && lane_open == 0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_open[k] = counts_valid && increment[k] != 0 && !lane_done[k];
      counter_cleared[k] = register_write && register_address == counter_address(2'(k));
    end
    service = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (lane_open[k])
        service = 2'(k);
  end

  // a host write wins over the increment that waits for its counter, which is dropped
  always_ff @(posedge clk or posedge rst)
    if (rst)
      lane_done <= '0;
    else if (!counts_valid || counts_ready)
      lane_done <= '0;
    else
      lane_done <= lane_done | counter_cleared | (serve ? 4'd1 << service : 4'd0);

  // soft resets, once per bit that is set and only after the reply has left
  logic [3:0]  soft_pending;
  logic [16:0] soft_timer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      soft_pending <= '0;
      soft_timer <= '0;
      soft_reset <= '0;
    end else begin
      if (soft_pending != 0 || soft_reset != 0)
        soft_timer <= soft_timer + 17'd1;
      if (soft_pending != 0 && soft_timer == 17'(SOFT_RESET_DELAY)) begin
        soft_reset <= soft_pending;
        soft_pending <= '0;
        soft_timer <= '0;
      end
      if (soft_reset != 0 && soft_timer == 17'(SOFT_RESET_CYCLES - 1)) begin
        soft_reset <= '0;
        soft_timer <= '0;
      end
      if (register_write && register_address == 7'h10 && (request_value[3:0] & ~control) != 0) begin
        soft_pending <= soft_pending | (request_value[3:0] & ~control);
        soft_timer <= '0;
      end
    end

  // flop copies of the words that the logic uses
  logic        address_waiting;
  logic [$clog2(ADDRESS_DELAY + 1)-1:0] address_timer;
  logic        mdio_requested;

  assign address_mac = {mac_high, mac_low};
  assign address_ip = ip_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control <= '0;
      mac_high <= 16'h0253;
      mac_low <= 32'h4400_0001;
      ip_address <= 32'hC0A8_01C8;
      mdio_command <= '0;
      mdio_data <= '0;
      mdio_requested <= 1'b0;
      address_waiting <= 1'b0;
      address_timer <= '0;
      address_valid <= 1'b1;
    end else begin
      if (register_write)
        case (register_address)
          7'h10: control <= request_value[3:0];
          7'h40: mac_high <= request_value[15:0];
          7'h41: mac_low <= request_value;
          7'h42: ip_address <= request_value;
          7'h72: begin
            mdio_command <= request_value & 32'hFF01_1F1F;
            if (request_value[31:24] != mdio_command[31:24])
              mdio_requested <= 1'b1;
          end
          7'h73: mdio_data <= request_value & 32'h0000_FFFF;
          default: ;
        endcase
      if (mdio_host_start)
        mdio_requested <= 1'b0;

      // the mac is offered a new address only after the reply to its write has left from the old one
      if (address_valid && address_ready)
        address_valid <= 1'b0;
      if (register_write && (register_address == 7'h40 || register_address == 7'h41
                             || register_address == 7'h42)) begin
        address_waiting <= 1'b1;
        address_timer <= '0;
        address_valid <= 1'b0;
      end else if (address_waiting) begin
        address_timer <= address_timer + 1'b1;
        if (address_timer == $bits(address_timer)'(ADDRESS_DELAY)) begin
          address_valid <= 1'b1;
          address_waiting <= 1'b0;
        end
      end
    end

  assign local_port = UDP_PORT_NUMBER;

  // mdio, shared by the policy sequencer and host commands
  mdio_master #(.DIVIDE(MDC_DIVIDE)) mdio (
    .clk              (clk),
    .rst              (rst),
    .start            (mdio_start),
    .write            (mdio_write),
    .phy              (mdio_phy),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .done             (mdio_done),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_drive       (mdio_drive),
    .mdio_in          (mdio_in)
  );

  // phy policy: reset, settle, advertise 1000BASE-T full duplex only, downshift off, restart,
  // then read the link every poll period
  typedef enum logic [3:0] {Q_RESET, Q_WAIT, Q_READ, Q_WRITE, Q_POLL, Q_IDLE, Q_HOST, Q_DELAY} policy_t;

  policy_t     policy;
  logic [2:0]  policy_step;
  logic [2:0]  poll_index;
  // the timer counts the reset hold, the start wait, the poll period and the delay of a requested reset,
  // so it takes the widest
  function automatic int longest(input int a, input int b);
    return a > b ? a : b;
  endfunction

  localparam int POLICY_CYCLES = longest(longest(PHY_RESET_CYCLES, PHY_START_CYCLES),
                                         longest(POLL_CYCLES, SOFT_RESET_DELAY));

  logic [$clog2(POLICY_CYCLES + 1)-1:0] policy_timer;
  logic [15:0] read_back;
  logic [15:0] status_1, status_4, status_5, status_9, status_10;
  logic        polled;

  logic [4:0]  step_register;
  logic [15:0] step_value;
  logic        step_skip;

  // read-modify-write steps of the policy on registers 9, 4, downshift and 0
  always_comb begin
    step_skip = 1'b0;
    step_register = 5'd9;
    step_value = (read_back | 16'h0200) & ~16'h0100;
    case (policy_step)
      3'd1: begin
        step_register = 5'd4;
        step_value = (read_back & ~16'h01FF) | 16'h0001;
      end
      3'd2: begin
        step_register = DOWNSHIFT_REGISTER;
        step_value = read_back & ~DOWNSHIFT_MASK;
        step_skip = DOWNSHIFT_MASK == 0;
      end
      3'd3: begin
        step_register = 5'd0;
        step_value = read_back | 16'h1200;
      end
      default: ;
    endcase
  end

  logic [4:0] poll_register;
  always_comb
    case (poll_index)
      3'd0:    poll_register = 5'd1;
      3'd1:    poll_register = 5'd4;
      3'd2:    poll_register = 5'd5;
      3'd3:    poll_register = 5'd9;
      default: poll_register = 5'd10;
    endcase

  assign mdio_host_start = policy == Q_IDLE && mdio_requested && !mdio_busy;
  assign phy_reset = policy == Q_RESET;

  always_comb begin
    mdio_start = 1'b0;
    mdio_write = 1'b0;
    mdio_phy = PHY_ADDRESS;
    mdio_register = policy == Q_POLL ? poll_register : step_register;
    mdio_write_data = step_value;
    case (policy)
      Q_READ:  mdio_start = !mdio_busy && !mdio_done && !step_skip;
      Q_WRITE: begin
        mdio_start = !mdio_busy && !mdio_done;
        mdio_write = 1'b1;
      end
      Q_POLL:  mdio_start = !mdio_busy && !mdio_done;
      Q_IDLE:  if (mdio_host_start) begin
        mdio_start = 1'b1;
        mdio_write = mdio_command[16];
        mdio_phy = mdio_command[12:8];
        mdio_register = mdio_command[4:0];
        mdio_write_data = mdio_data[15:0];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      policy <= Q_RESET;
      phy_reset_requested <= 1'b0;
      policy_step <= '0;
      poll_index <= '0;
      policy_timer <= '0;
      read_back <= '0;
      polled <= 1'b0;
      status_1 <= '0;
      status_4 <= '0;
      status_5 <= '0;
      status_9 <= '0;
      status_10 <= '0;
      mdio_status <= '0;
      host_tag <= '0;
    end else begin
      policy_timer <= policy_timer + 1'b1;
      case (policy)
        Q_DELAY:
          if (policy_timer >= $bits(policy_timer)'(SOFT_RESET_DELAY) && !mdio_busy) begin
            policy_timer <= '0;
            policy <= Q_RESET;
          end
        Q_RESET: begin
          polled <= 1'b0;
          if (policy_timer == $bits(policy_timer)'(PHY_RESET_CYCLES)) begin
            policy_timer <= '0;
            policy <= Q_WAIT;
          end
        end
        Q_WAIT:
          if (policy_timer == $bits(policy_timer)'(PHY_START_CYCLES)) begin
            policy_step <= '0;
            poll_index <= '0;
            phy_reset_requested <= 1'b0;
            policy <= Q_READ;
          end
        Q_READ:
          if (step_skip) begin
            policy_step <= policy_step + 3'd1;
          end else if (mdio_done) begin
            read_back <= mdio_read_data;
            policy <= Q_WRITE;
          end
        Q_WRITE:
          if (mdio_done) begin
            policy_step <= policy_step + 3'd1;
            if (policy_step == 3'd3)
              policy <= Q_POLL;
            else
              policy <= Q_READ;
          end
        Q_POLL:
          if (mdio_done) begin
            case (poll_index)
              3'd0: status_1 <= mdio_read_data;
              3'd1: status_4 <= mdio_read_data;
              3'd2: status_5 <= mdio_read_data;
              3'd3: status_9 <= mdio_read_data;
              default: status_10 <= mdio_read_data;
            endcase
            poll_index <= poll_index + 3'd1;
            if (poll_index == 3'd4) begin
              poll_index <= '0;
              polled <= 1'b1;
              policy_timer <= '0;
              policy <= Q_IDLE;
            end
          end
        Q_IDLE:
          if (mdio_host_start) begin
            host_tag <= mdio_command[31:24];
            policy <= Q_HOST;
          end
          else if (policy_timer >= $bits(policy_timer)'(POLL_CYCLES))
            policy <= Q_POLL;
        default:
          if (mdio_done) begin
            mdio_status <= {host_tag, 8'd0, mdio_read_data};
            policy <= Q_IDLE;
          end
      endcase

      // HOLD_RESET asks for one phy reset, which starts after the reply to its write has left and
      // ends by itself, so the host cannot lose its only path to the engine
      if (register_write && register_address == 7'h70 && request_value[0])
        phy_reset_requested <= 1'b1;
      if (phy_reset_requested && policy != Q_DELAY && policy != Q_RESET && policy != Q_WAIT && !mdio_busy) begin
        policy <= Q_DELAY;
        policy_timer <= '0;
      end
    end

  // link report
  logic       link_up, negotiated, master_slave_fault, partner_full;
  logic       common_1000_full, common_1000_half, common_100, common_10;
  logic [1:0] speed;
  logic       full_duplex;
  logic [3:0] reason;

  assign link_up = status_1[2];
  assign negotiated = status_1[5];
  assign master_slave_fault = status_10[15];
  assign partner_full = status_10[11];
  assign common_1000_full = status_9[9] && status_10[11];
  assign common_1000_half = status_9[8] && status_10[10];
  assign common_100 = (status_4[8] && status_5[8]) || (status_4[7] && status_5[7]);
  assign common_10 = (status_4[6] && status_5[6]) || (status_4[5] && status_5[5]);

  always_comb begin
    speed = 2'd0;
    full_duplex = 1'b0;
    if (common_1000_full || common_1000_half) begin
      speed = 2'd3;
      full_duplex = common_1000_full;
    end else if (common_100) begin
      speed = 2'd2;
      full_duplex = status_4[8] && status_5[8];
    end else if (common_10) begin
      speed = 2'd1;
      full_duplex = status_4[6] && status_5[6];
    end

    if (!polled)
      reason = 4'd1;
    else if (!link_up) begin
      if (!negotiated)
        reason = status_5 == 0 ? 4'd2 : 4'd3;
      else if (master_slave_fault)
        reason = 4'd5;
      else if (!partner_full)
        reason = 4'd4;
      else
        reason = 4'd3;
    end else if (master_slave_fault)
      reason = 4'd5;
    else if (!common_1000_full)
      reason = 4'd6;
    else if (!rx_clock_present)
      reason = 4'd7;
    else
      reason = 4'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_status <= {4'd1, 4'd0};
      link_gigabit <= 1'b0;
    end else begin
      link_status <= {reason, link_up && full_duplex, link_up ? speed : 2'd0, link_up};
      link_gigabit <= reason == 0;
    end

  // leds: gigabit link, receive activity, fault
  logic [$clog2(ACTIVITY_CYCLES + 1)-1:0] activity_timer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      activity_timer <= '0;
      leds <= '0;
    end else begin
      if (counts_valid && counts[31:24] != 0)
        activity_timer <= $bits(activity_timer)'(ACTIVITY_CYCLES);
      else if (activity_timer != 0)
        activity_timer <= activity_timer - 1'b1;
      leds <= {update_state != 2'd0 || reason >= 4'd4, activity_timer != 0, link_gigabit};
    end

endmodule
