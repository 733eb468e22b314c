module force_cache_lane (
  input  logic              clk,
  input  logic              rst,

  // the first sweep cycle, in which every lane is idle, comes as its own input to keep it out of
  // the pick priority
  input  logic              sweep,
  input  logic              sweep_start,
  input  logic              wide_request,
  // the sweep word during the sweep, else the word of W
  input  logic [9:0]        other_word,
  input  logic              other_match,

  input  logic [2:0]        head_first,
  input  logic [2:0]        head_request,
  input  logic [29:0]       head_word,
  input  logic [2:0]        head_match,

  // increments of the operations picked two cycles before
  input  logic [224:0]      issued_c,
  input  logic [107:0]      issued_value,

  // the matches tell which words equal the take word of the next cycle
  input  logic              take_request,
  input  logic [9:0]        take_word,
  output logic              take_grant,

  output logic              busy,
  output logic [107:0]      take_data
);

  logic         s0_valid, s1_valid, s2_valid;
  logic [9:0]   s0_word, s1_word, s2_word;
  logic         s0_zero;
  logic         s0_take, s1_take;
  logic [2:0]   s0_head, s1_head;
  logic         s0_wide, s1_wide;
  logic [107:0] read_word, operand, sum;
  logic [107:0] increment_a, increment_b, sum_next;

  // pick: sweep, then W, then the head of the pipeline first in the rotating order, then the take
  logic [2:0] head_pick, head_grant;

  assign head_pick[0] = head_request[0] && (head_first[0] || (head_first[2] && !head_request[2])
                      || (head_first[1] && !head_request[1] && !head_request[2]));
  assign head_pick[1] = head_request[1] && (head_first[1] || (head_first[0] && !head_request[0])
                      || (head_first[2] && !head_request[2] && !head_request[0]));
  assign head_pick[2] = head_request[2] && (head_first[2] || (head_first[1] && !head_request[1])
                      || (head_first[0] && !head_request[0] && !head_request[1]));

  logic s0_match, take_ok;

  assign take_ok = take_request && !(s0_valid && s0_match);

  logic issue_sweep, issue_wide, issue_head, issue_take;

  assign issue_sweep = sweep || sweep_start;
  assign issue_wide = !sweep && wide_request;
  assign issue_head = !sweep && !wide_request && head_request != 3'b000;
  assign issue_take = !sweep && !wide_request && head_request == 3'b000 && take_ok;

  assign head_grant = issue_head ? head_pick : 3'b000;
  assign take_grant = issue_take;

  // the s0 word is held as one register per source, zero unless that source was picked, so the
  // pick needs no word select
  logic [49:0] word_parts;

  assign s0_word = word_parts[0 +: 10] | word_parts[10 +: 10] | word_parts[20 +: 10]
                 | word_parts[30 +: 10] | word_parts[40 +: 10];

  always_ff @(posedge clk) begin
    word_parts[0 +: 10] <= issue_sweep || issue_wide ? other_word : '0;
    for (int p = 0; p < 3; p++)
      word_parts[10 + 10*p +: 10] <= head_grant[p] ? head_word[10*p +: 10] : '0;
    word_parts[40 +: 10] <= issue_take ? take_word : '0;
    s0_match <= ((issue_sweep || issue_wide) && other_match) || (head_grant & head_match) != 3'b000;
  end

  // lane memory, two banks of 512 words
  // a read and a write of one word at the same edge are never used, so yosys may map the ports freely
  (* no_rw_check *)
  logic [107:0] memory [0:1023];

  // the read address comes straight from the s0 register, because the route to six block rams is long
  always_ff @(posedge clk) begin
    read_word <= memory[s0_word];
    if (s2_valid)
      memory[s2_word] <= sum_next;
  end

  // stage valids
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= issue_sweep || issue_wide || issue_head || issue_take;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end

  // k1 and k2 are checked a stage early, in s0 against s1 and s2, so the k2 select and the resets
  // of the k1 copy and the operand come from flip-flops and not from the word compares
  logic k1_next, k2_next, k2, forward_load;

  assign k1_next = s1_valid && s0_word == s1_word;
  assign k2_next = s2_valid && s0_word == s2_word;

  // each increment source is held in its own register, zeroed unless it was picked, so the s2
  // increment is a plain or and the registers need no select in front
  logic [107:0] wide_part;
  logic [224:0] head_part;
  logic [107:0] forward;
  logic [107:0] entry, take_early;
  logic         operand_clear;

  always_ff @(posedge clk) begin
    s0_zero <= issue_sweep || issue_take;
    s0_take <= issue_take;
    s0_head <= head_grant;
    s0_wide <= issue_wide;

    s1_word <= s0_word;
    s1_take <= s0_take;
    s1_head <= s0_head;
    s1_wide <= s0_wide;
    k2 <= k2_next;
    forward_load <= k1_next && !s0_zero;
    operand_clear <= k1_next || s0_zero;

    s2_word <= s1_word;
    // the operand is zero for k1, a take and a clear, so the carry cells can or it with the k1 copy
    operand <= operand_clear ? '0 : entry;
    wide_part <= s1_wide ? issued_value : '0;
    for (int p = 0; p < 3; p++)
      head_part[75*p +: 75] <= s1_head[p] ? issued_c[75*p +: 75] : '0;

    // the k1 copy of the sum is zero unless the next operation takes it
    forward <= forward_load ? sum_next : '0;

    sum <= sum_next;
  end

  assign entry = k2 ? sum : read_word;

  // s2: the carry cells add two increment halves to the k1 copy or the operand, so the head sign
  // needs no or per bit
  always_comb
    for (int axis = 0; axis < 3; axis++) begin
      increment_a[36*axis +: 36] = {wide_part[36*axis + 25 +: 11],
                                    wide_part[36*axis +: 25] | head_part[25*axis +: 25] | head_part[75 + 25*axis +: 25]};
      increment_b[36*axis +: 36] = {{11{head_part[25*axis + 24] | head_part[75 + 25*axis + 24] | head_part[150 + 25*axis + 24]}},
                                    head_part[150 + 25*axis +: 25]};
    end

  for (genvar axis = 0; axis < 3; axis++) begin : adders
    force_cache_lane_adder adder (
      .increment_a(increment_a[36*axis +: 36]),
      .increment_b(increment_b[36*axis +: 36]),
      .forward(forward[36*axis +: 36]),
      .operand(operand[36*axis +: 36]),
      .sum(sum_next[36*axis +: 36])
    );
  end

  // the read-out value is zero except after a take, so the cache can or the lanes together; it is
  // taken from the entry in s1, because the operand of a take is zero
  always_ff @(posedge clk) begin
    take_early <= s1_valid && s1_take ? entry : '0;
    take_data <= take_early;
  end

  assign busy = s0_valid || s1_valid || s2_valid;

endmodule

// sum = (increment_a | increment_b) + (forward | operand)
// For the device both ors are placed in the carry cells, whose LUT4 has two inputs spare in an
// adder: the propagate is (a | b) ^ (forward | operand), and the generate, taken from INIT[3:0]
// (C and D low), is a | b, which equals the other addend whenever the propagate is 0.
/* verilator lint_off DECLFILENAME */
module force_cache_lane_adder (
  input  logic [35:0] increment_a,
  input  logic [35:0] increment_b,
  input  logic [35:0] forward,
  input  logic [35:0] operand,
  output logic [35:0] sum
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  force_cache_carry #(.WIDTH(36), .INIT(16'h111e), .CARRY_IN(1'b0)) chain (
    .a(increment_a),
    .b(increment_b),
    .c(forward),
    .d(operand),
    .sum(sum)
  );
`else
  assign sum = (increment_a | increment_b) + (forward | operand);
`endif

endmodule

`ifdef SYNTHESIS
// WIDTH / 2 carry cells with one INIT, bit i on inputs A to D. The generate comes from INIT[3:0],
// where C and D are low, so INIT must make it the addend that equals the other one whenever the
// propagate is 0.
/* verilator lint_off DECLFILENAME */
module force_cache_carry #(
  parameter int        WIDTH = 36,
  parameter bit [15:0] INIT = 16'h0000,
  parameter bit        CARRY_IN = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum
);
/* verilator lint_on DECLFILENAME */

  logic [WIDTH/2:0] carry;

  assign carry[0] = CARRY_IN;

  for (genvar i = 0; i < WIDTH / 2; i++) begin : cells
    CCU2C #(
      .INIT0(INIT),
      .INIT1(INIT),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) slice (
      .CIN(carry[i]),
      .A0(a[2*i]), .B0(b[2*i]), .C0(c[2*i]), .D0(d[2*i]),
      .A1(a[2*i+1]), .B1(b[2*i+1]), .C1(c[2*i+1]), .D1(d[2*i+1]),
      .S0(sum[2*i]), .S1(sum[2*i+1]),
      .COUT(carry[i+1])
    );
  end

endmodule

// ECP5 carry cell, declared for the reader; synthesis takes the library cell
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
endmodule
`endif
