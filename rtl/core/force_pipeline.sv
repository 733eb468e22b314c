module force_pipeline
  import force_pipeline_pkg::*;
#(
  parameter int DRAIN_ID_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [48:0]               rc2,
  input  logic [7:0]                table_exp,
  input  logic [11:0]               force_shift,
  input  logic [31:0]               scale14_lj,

  input  logic                      table_write,
  input  logic [1:0]                table_select,
  input  logic [9:0]                table_address,
  input  logic [94:0]               table_data,

  input  logic                      home_write,
  input  logic [1:0]                home_write_tag,
  input  logic [14:0]               home_id,
  input  logic [4:0]                home_type,
  input  logic [15:0]               home_charge,
  input  logic [4:0]                home_far_length,
  input  logic [15:0][16:0]         home_far,

  input  logic                      in_valid,
  input  logic [127:0]              in_pair,
  input  logic                      in_home_end,
  input  logic [1:0]                in_home_end_tag,
  input  logic                      in_drain,
  input  logic [DRAIN_ID_WIDTH-1:0] in_drain_id,

  output logic                      out_valid,
  output logic                      out_write,
  output logic [1:0]                out_tag,
  output logic [12:0]               out_address,
  output logic [24:0]               out_cx,
  output logic [24:0]               out_cy,
  output logic [24:0]               out_cz,
  output logic                      out_home_end,
  output logic [1:0]                out_home_end_tag,
  output logic                      out_drain,
  output logic [DRAIN_ID_WIDTH-1:0] out_drain_id,

  input  logic                      flag_clear,
  output logic                      contrib_sat,
  output logic                      fp_overflow,
  output logic                      close_contact
);

  localparam int TABLE_SELECT_T12 = 0;
  localparam int TABLE_SELECT_T6 = 1;
  localparam int TABLE_SELECT_TQ = 2;
  localparam int TABLE_SELECT_LJ = 3;

  // register copies, static during a step
  logic [48:0] rc2_q;
  logic [7:0]  table_exp_q;
  logic [11:0] force_shift_q;
  logic [31:0] scale14_q;

  always_ff @(posedge clk) begin
    rc2_q <= rc2;
    table_exp_q <= table_exp;
    force_shift_q <= force_shift;
    scale14_q <= scale14_lj;
  end

  // valid and side-band strobes
  logic [LATENCY-1:1] valid_pipe, home_end_pipe, drain_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_pipe <= '0;
      home_end_pipe <= '0;
      drain_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:1], in_valid};
      home_end_pipe <= {home_end_pipe[LATENCY-2:1], in_home_end};
      drain_pipe <= {drain_pipe[LATENCY-2:1], in_drain};
    end

  // pointers of the RAM delay lines, one per length, a line delays by its pointer period plus one
  localparam int STAGE_CHARGE = STAGE_VALUE - TOFP_LATENCY - 1;
  localparam int STAGE_PASS_FIRST = STAGE_HOME + 16;
  localparam int STAGE_PASS_SECOND = STAGE_PASS_FIRST + 16;

  logic [3:0] delay16_pointer, delay13_pointer;

  force_pipeline_pointer #(.LENGTH(15)) delay16_pointer_unit (.clk(clk), .rst(rst), .pointer(delay16_pointer));
  force_pipeline_pointer #(.LENGTH(STAGE_CHARGE - STAGE_HOME - 1)) delay13_pointer_unit (
    .clk(clk), .rst(rst), .pointer(delay13_pointer));

  // entry
  logic [127:0]              pair_1;
  logic [1:0]                home_end_tag_1;
  logic [DRAIN_ID_WIDTH-1:0] drain_id_1;

  always_ff @(posedge clk) begin
    pair_1 <= in_pair;
    home_end_tag_1 <= in_home_end_tag;
    drain_id_1 <= in_drain_id;
  end

  // home-tag table
  localparam int HOME_WIDTH = 15 + 5 + 16 + 5 + 16 * 17;

  logic [HOME_WIDTH-1:0] home_table [4];
  logic [HOME_WIDTH-1:0] home_2;

  // four entries fit distributed RAM, and the write is refused while rst is high
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (home_write && !rst)
      home_table[home_write_tag] <= {home_far, home_far_length, home_charge, home_type, home_id};
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk)
    home_2 <= home_table[pair_1[126:125]];

  logic [14:0]       home_id_2;
  logic [4:0]        home_type_2;
  logic [15:0]       home_charge_2;
  logic [4:0]        far_length_2;
  logic [15:0][16:0] far_2;

  assign {far_2, far_length_2, home_charge_2, home_type_2, home_id_2} = home_2;

  // displacement magnitudes and the range bound of the filter
  logic [2:0][23:0] magnitude_2;
  logic [2:0]       negative_2;
  logic             outside_2;
  logic [14:0]      partner_id_2;
  logic [4:0]       partner_type_2;
  logic [15:0]      partner_charge_2;
  logic             pair14_2;
  logic             marker_2;

  for (genvar axis = 0; axis < 3; axis++) begin : displacement
    logic [24:0] d;

    assign d = pair_1[25 * axis +: 25];

    always_ff @(posedge clk) begin
      magnitude_2[axis] <= d[24] ? 24'(-d) : d[23:0];
      negative_2[axis] <= d[24];
    end
  end

  always_ff @(posedge clk) begin
    outside_2 <= pair_1[24:0] == 25'h1000000 || pair_1[49:25] == 25'h1000000 || pair_1[74:50] == 25'h1000000;
    partner_type_2 <= pair_1[79:75];
    partner_charge_2 <= pair_1[95:80];
    partner_id_2 <= pair_1[123:109];
    pair14_2 <= pair_1[124];
    marker_2 <= pair_1[127];
  end

  // far list, compared only beyond the +-32 reach of the class codes, and the first match decides
  // the reach is tested on the bits of the offset to keep it out of carry chains
  logic signed [15:0] offset;
  logic [15:0]        listed;
  logic [15:0]        hit;
  logic               far_3;
  logic [15:0]        hit_3;
  logic [15:0][1:0]   class_3;
  logic               pair14_3, marker_3;

  assign offset = 16'(partner_id_2) - 16'(home_id_2);
  assign listed = 16'(~(17'h1ffff << far_length_2));

  for (genvar k = 0; k < 16; k++) begin : far_entries
    assign hit[k] = far_2[k][14:0] == partner_id_2 && listed[k];

    always_ff @(posedge clk)
      class_3[k] <= far_2[k][16:15];
  end

  always_ff @(posedge clk) begin
    far_3 <= (!offset[15] && (|offset[14:6] || (offset[5] && |offset[4:0]))) || (offset[15] && !(&offset[14:5]));
    hit_3 <= hit;
    pair14_3 <= pair14_2;
    marker_3 <= marker_2;
  end

  // first match, a tree of pairs in which the lower entry wins
  for (genvar level = 0; level < 4; level++) begin : earliest
    localparam int NODES = 8 >> level;

    logic [NODES-1:0]      any;
    logic [NODES-1:0][1:0] class_code;

    for (genvar node = 0; node < NODES; node++) begin : nodes
      logic       low_any, high_any;
      logic [1:0] low_class, high_class;

      if (level == 0) begin : leaf
        assign low_any = hit_3[2 * node];
        assign high_any = hit_3[2 * node + 1];
        assign low_class = class_3[2 * node];
        assign high_class = class_3[2 * node + 1];
      end else begin : inner
        assign low_any = earliest[level - 1].any[2 * node];
        assign high_any = earliest[level - 1].any[2 * node + 1];
        assign low_class = earliest[level - 1].class_code[2 * node];
        assign high_class = earliest[level - 1].class_code[2 * node + 1];
      end

      assign any[node] = low_any || high_any;
      assign class_code[node] = low_any ? low_class : high_class;
    end
  end

  logic       matched;
  logic [1:0] matched_class;
  logic       excluded_4, scaled_4, marker_4;

  assign matched = earliest[3].any[0];
  assign matched_class = earliest[3].class_code[0];

  always_ff @(posedge clk) begin
    excluded_4 <= far_3 && matched && matched_class == 2'd1;
    scaled_4 <= far_3 ? matched && matched_class == 2'd2 : pair14_3;
    marker_4 <= marker_3;
  end

  // exact r2
  logic [2:0][47:0] square_4;

  for (genvar axis = 0; axis < 3; axis++) begin : squares
    force_pipeline_square axis_square (.clk(clk), .magnitude(magnitude_2[axis]), .square(square_4[axis]));
  end

  logic [49:0] r2_5;
  logic        outside_4, outside_5;
  logic        excluded_5, marker_5;


  force_pipeline_delay #(.WIDTH(1), .DEPTH(STAGE_SQUARE - STAGE_HOME)) outside_delay (
    .clk(clk), .d(outside_2), .q(outside_4));

  // the third square enters through bit 0 of the partial sum, as in the Horner unit, for two carry chains
  logic [49:0] r2_partial;

  assign r2_partial = 50'(square_4[0]) + 50'(square_4[1]);

  always_ff @(posedge clk) begin
    r2_5 <= {r2_partial[49:1], 1'b0} + 50'(square_4[2]) + 50'(r2_partial[0]);
    outside_5 <= outside_4;
    excluded_5 <= excluded_4;
    marker_5 <= marker_4;
  end

  // range decision
  logic contributes_6;

  always_ff @(posedge clk)
    contributes_6 <= !marker_5 && !excluded_5 && !outside_5 && r2_5 < {1'b0, rc2_q};

  // segment and t
  logic [8:0]  segment_8;
  logic [16:0] t_8;
  logic        close_8;
  logic        scaled_8;

  force_pipeline_segment segment_unit (
    .clk(clk), .r2(r2_5[47:0]), .table_exp(table_exp_q),
    .segment(segment_8), .t(t_8), .close(close_8));

  force_pipeline_delay #(.WIDTH(1), .DEPTH(STAGE_SEGMENT - STAGE_CLASS)) scaled_delay (
    .clk(clk), .d(scaled_4), .q(scaled_8));

  // function tables, written only while no step runs
  logic        table_write_q;
  logic [1:0]  table_select_q;
  logic [9:0]  table_address_q;
  logic [94:0] table_data_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      table_write_q <= 1'b0;
    else
      table_write_q <= table_write;

  always_ff @(posedge clk) begin
    table_select_q <= table_select;
    table_address_q <= table_address;
    table_data_q <= table_data;
  end

  // each entry is read in three parts, a3 and a2 first, a1 three cycles and a0 with the
  // exponent five cycles later, when Horner takes them. the later parts are addressed from
  // a delayed segment, so no coefficient waits in flip-flops
  localparam int A1_WAIT = 3;
  localparam int A0_WAIT = 5;

  logic [9:0] address_8, address_11, address_13;

  assign address_8 = {scaled_8, segment_8};

  force_pipeline_delay #(.WIDTH(10), .DEPTH(A1_WAIT)) a1_address_delay (
    .clk(clk), .d(address_8), .q(address_11));

  force_pipeline_delay #(.WIDTH(10), .DEPTH(A0_WAIT - A1_WAIT)) a0_address_delay (
    .clk(clk), .d(address_11), .q(address_13));

  logic t12_write, t6_write, tq_write;

  assign t12_write = table_write_q && table_select_q == 2'(TABLE_SELECT_T12);
  assign t6_write = table_write_q && table_select_q == 2'(TABLE_SELECT_T6);
  assign tq_write = table_write_q && table_select_q == 2'(TABLE_SELECT_TQ);

  (* no_rw_check *) logic [35:0] t12_upper_memory [512];
  (* no_rw_check *) logic [23:0] t12_a1_memory [512];
  (* no_rw_check *) logic [34:0] t12_a0_memory [512];
  (* no_rw_check *) logic [35:0] t6_upper_memory [512];
  (* no_rw_check *) logic [23:0] t6_a1_memory [512];
  (* no_rw_check *) logic [34:0] t6_a0_memory [512];
  (* no_rw_check *) logic [35:0] tq_upper_memory [1024];
  (* no_rw_check *) logic [23:0] tq_a1_memory [1024];
  (* no_rw_check *) logic [34:0] tq_a0_memory [1024];

  logic [35:0] t12_upper_read, t6_upper_read, tq_upper_read;
  logic [23:0] t12_a1_read, t6_a1_read, tq_a1_read;
  logic [34:0] t12_a0_read, t6_a0_read, tq_a0_read;

  always_ff @(posedge clk) begin
    if (t12_write)
      t12_upper_memory[table_address_q[8:0]] <= table_data_q[35:0];
    t12_upper_read <= t12_upper_memory[address_8[8:0]];
  end

  always_ff @(posedge clk) begin
    if (t12_write)
      t12_a1_memory[table_address_q[8:0]] <= table_data_q[59:36];
    t12_a1_read <= t12_a1_memory[address_11[8:0]];
  end

  always_ff @(posedge clk) begin
    if (t12_write)
      t12_a0_memory[table_address_q[8:0]] <= table_data_q[94:60];
    t12_a0_read <= t12_a0_memory[address_13[8:0]];
  end

  always_ff @(posedge clk) begin
    if (t6_write)
      t6_upper_memory[table_address_q[8:0]] <= table_data_q[35:0];
    t6_upper_read <= t6_upper_memory[address_8[8:0]];
  end

  always_ff @(posedge clk) begin
    if (t6_write)
      t6_a1_memory[table_address_q[8:0]] <= table_data_q[59:36];
    t6_a1_read <= t6_a1_memory[address_11[8:0]];
  end

  always_ff @(posedge clk) begin
    if (t6_write)
      t6_a0_memory[table_address_q[8:0]] <= table_data_q[94:60];
    t6_a0_read <= t6_a0_memory[address_13[8:0]];
  end

  always_ff @(posedge clk) begin
    if (tq_write)
      tq_upper_memory[table_address_q] <= table_data_q[35:0];
    tq_upper_read <= tq_upper_memory[address_8];
  end

  always_ff @(posedge clk) begin
    if (tq_write)
      tq_a1_memory[table_address_q] <= table_data_q[59:36];
    tq_a1_read <= tq_a1_memory[address_11];
  end

  always_ff @(posedge clk) begin
    if (tq_write)
      tq_a0_memory[table_address_q] <= table_data_q[94:60];
    tq_a0_read <= tq_a0_memory[address_13];
  end

  logic [35:0] t12_upper, t6_upper, tq_upper;
  logic [23:0] t12_a1, t6_a1, tq_a1;
  logic [34:0] t12_a0, t6_a0, tq_a0;
  logic [16:0] t_9, t_10;

  always_ff @(posedge clk) begin
    t12_upper <= t12_upper_read;
    t6_upper <= t6_upper_read;
    tq_upper <= tq_upper_read;
    t12_a1 <= t12_a1_read;
    t6_a1 <= t6_a1_read;
    tq_a1 <= tq_a1_read;
    t12_a0 <= t12_a0_read;
    t6_a0 <= t6_a0_read;
    tq_a0 <= tq_a0_read;
    t_9 <= t_8;
    t_10 <= t_9;
  end

  // horner and conversion of the three functions
  logic [27:0]         t12_h0, t6_h0, tq_h0;
  logic [7:0]          t12_exp, t6_exp, tq_exp;
  logic [FP_WIDTH-1:0] t12_value, t6_value, tq_value;
  logic                t12_overflow, t6_overflow, tq_overflow;

  force_pipeline_horner t12_horner (
    .clk(clk), .upper(t12_upper), .a1(t12_a1), .a0(t12_a0), .t(t_10), .h0(t12_h0), .exponent(t12_exp));
  force_pipeline_horner t6_horner (
    .clk(clk), .upper(t6_upper), .a1(t6_a1), .a0(t6_a0), .t(t_10), .h0(t6_h0), .exponent(t6_exp));
  force_pipeline_horner tq_horner (
    .clk(clk), .upper(tq_upper), .a1(tq_a1), .a0(tq_a0), .t(t_10), .h0(tq_h0), .exponent(tq_exp));

  fp_tofp #(.WIDTH(28), .SCALE_WIDTH(8)) t12_tofp (.clk(clk), .n(t12_h0), .k(t12_exp), .y(t12_value), .overflow(t12_overflow));
  fp_tofp #(.WIDTH(28), .SCALE_WIDTH(8)) t6_tofp (.clk(clk), .n(t6_h0), .k(t6_exp), .y(t6_value), .overflow(t6_overflow));
  fp_tofp #(.WIDTH(28), .SCALE_WIDTH(8)) tq_tofp (.clk(clk), .n(tq_h0), .k(tq_exp), .y(tq_value), .overflow(tq_overflow));

  // type-pair table, read three cycles before the products
  (* no_rw_check *) logic [63:0] lj_memory [1024];
  logic [9:0]  lj_address_hold, lj_address;
  logic [63:0] lj_read, lj_entry;

  // charges and types wait together in distributed RAM, the types one cycle longer
  logic [31:0] charges_hold;
  logic [9:0]  types_15;

  force_pipeline_ram_delay #(.WIDTH(42)) charge_type_delay (
    .clk(clk), .pointer(delay13_pointer),
    .d({home_charge_2, partner_charge_2, home_type_2, partner_type_2}), .q({charges_hold, types_15}));

  always_ff @(posedge clk)
    lj_address_hold <= types_15;

  always_ff @(posedge clk) begin
    if (table_write_q && table_select_q == 2'(TABLE_SELECT_LJ))
      lj_memory[table_address_q] <= table_data_q[63:0];
    lj_address <= lj_address_hold;
    lj_read <= lj_memory[lj_address];
    lj_entry <= lj_read;
  end

  function automatic logic [FP_WIDTH-1:0] from_binary32(logic [31:0] bits);
    if (bits[30:23] == 8'd0)
      return '0;
    return {bits[31], 10'(bits[30:23]) - 10'd127, 1'b1, bits[22:0]};
  endfunction

  logic [FP_WIDTH-1:0] c12_value, c6_value;

  always_ff @(posedge clk) begin
    c12_value <= from_binary32(lj_entry[31:0]);
    c6_value <= from_binary32(lj_entry[63:32]);
  end

  // charge product
  logic signed [31:0]  qq;
  logic [FP_WIDTH-1:0] qq_value;
  logic                qq_overflow;

  fp_mul18 #(.A_SIGNED(1'b1), .B_SIGNED(1'b1), .WIDTH(32)) qq_tile (
    .clk(clk), .a(18'($signed(charges_hold[31:16]))), .b(18'($signed(charges_hold[15:0]))), .p(qq));

  fp_tofp #(.WIDTH(32), .SCALE_WIDTH(8)) qq_tofp (.clk(clk), .n(qq), .k(8'd0), .y(qq_value), .overflow(qq_overflow));

  // C12 T12, C6 T6 and qq Tq
  logic [FP_WIDTH-1:0] lj12_product, lj6_product, coulomb;
  logic                lj12_overflow, lj6_overflow, coulomb_overflow;

  fp_mul lj12_mul (.clk(clk), .a(c12_value), .b(t12_value), .y(lj12_product), .overflow(lj12_overflow));
  fp_mul lj6_mul (.clk(clk), .a(c6_value), .b(t6_value), .y(lj6_product), .overflow(lj6_overflow));
  fp_mul coulomb_mul (.clk(clk), .a(qq_value), .b(tq_value), .y(coulomb), .overflow(coulomb_overflow));

  logic overflow_24_hold, overflow_24;

  assign overflow_24 = overflow_24_hold || lj12_overflow || lj6_overflow || coulomb_overflow;

  force_pipeline_delay #(.WIDTH(1), .DEPTH(MUL_LATENCY)) overflow_20_delay (
    .clk(clk), .d(t12_overflow || t6_overflow || tq_overflow || qq_overflow), .q(overflow_24_hold));

  // L = C12 T12 - C6 T6
  logic [FP_WIDTH-1:0] lj;
  logic                lj_overflow;
  logic                overflow_31_hold, overflow_31;

  fp_add lj_sub (.clk(clk), .a(lj12_product), .b({!lj6_product[34], lj6_product[33:0]}), .y(lj), .overflow(lj_overflow));

  force_pipeline_delay #(.WIDTH(1), .DEPTH(ADD_LATENCY)) overflow_24_delay (
    .clk(clk), .d(overflow_24), .q(overflow_31_hold));

  assign overflow_31 = overflow_31_hold || lj_overflow;

  // L' = L S, with S = 1 for a normal pair
  logic                scaled_30;
  logic [FP_WIDTH-1:0] scale;
  logic [FP_WIDTH-1:0] lj_scaled;
  logic                lj_scaled_overflow;
  logic                overflow_35_hold, overflow_35;

  force_pipeline_delay #(.WIDTH(1), .DEPTH(STAGE_LJ - 1 - STAGE_SEGMENT)) scaled_late_delay (
    .clk(clk), .d(scaled_8), .q(scaled_30));

  always_ff @(posedge clk)
    scale <= scaled_30 ? from_binary32(scale14_q) : FP_ONE;

  fp_mul scale_mul (.clk(clk), .a(lj), .b(scale), .y(lj_scaled), .overflow(lj_scaled_overflow));

  force_pipeline_delay #(.WIDTH(1), .DEPTH(MUL_LATENCY)) overflow_31_delay (
    .clk(clk), .d(overflow_31), .q(overflow_35_hold));

  assign overflow_35 = overflow_35_hold || lj_scaled_overflow;

  // Fr = L' + Q
  logic [FP_WIDTH-1:0] coulomb_35;
  logic [FP_WIDTH-1:0] fr;
  logic                fr_overflow;
  logic                overflow_42_hold, overflow_42;

  force_pipeline_delay #(.WIDTH(FP_WIDTH), .DEPTH(STAGE_SCALED - STAGE_PRODUCT)) coulomb_delay (
    .clk(clk), .d(coulomb), .q(coulomb_35));

  fp_add fr_add (.clk(clk), .a(lj_scaled), .b(coulomb_35), .y(fr), .overflow(fr_overflow));

  force_pipeline_delay #(.WIDTH(1), .DEPTH(ADD_LATENCY)) overflow_35_delay (
    .clk(clk), .d(overflow_35), .q(overflow_42_hold));

  assign overflow_42 = overflow_42_hold || fr_overflow;

  // contribution per axis
  logic [2:0][23:0] magnitude_42;
  logic [2:0]       negative_42;
  logic [2:0][24:0] c_47;
  logic             saturated_47;

  // the magnitudes wait in two EBR, the signs with the side band in distributed RAM
  localparam int DISPLACEMENT_DEPTH = STAGE_FR - STAGE_HOME;

  // an entry is read DEPTH - 2 cycles after its write and registered once more, so the EBR
  // output never drives a multiplier directly, and the two pointers never meet
  (* ram_style = "block", no_rw_check *) logic [71:0] displacement_memory [64];
  logic [5:0]  write_pointer, read_pointer;
  logic [71:0] displacement_read;

  // both pointers step through the same 63-state LFSR sequence, the read pointer DEPTH - 2
  // states behind, which keeps two counters out of carry chains
  function automatic logic [5:0] lfsr_step(logic [5:0] state);
    return {state[4:0], state[5] ^ state[4]};
  endfunction

  function automatic logic [5:0] lfsr_advance(logic [5:0] state, int steps);
    for (int i = 0; i < steps; i++)
      state = lfsr_step(state);
    return state;
  endfunction

  localparam logic [5:0] WRITE_START = 6'd1;
  localparam logic [5:0] READ_START = lfsr_advance(WRITE_START, 63 - (DISPLACEMENT_DEPTH - 2));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= WRITE_START;
      read_pointer <= READ_START;
    end else begin
      write_pointer <= lfsr_step(write_pointer);
      read_pointer <= lfsr_step(read_pointer);
    end

  always_ff @(posedge clk) begin
    displacement_memory[write_pointer] <= magnitude_2;
    displacement_read <= displacement_memory[read_pointer];
    magnitude_42 <= displacement_read;
  end

  force_pipeline_contrib contribution (
    .clk(clk), .fr(fr), .magnitude(magnitude_42), .negative(negative_42), .force_shift(force_shift_q),
    .c(c_47), .saturated(saturated_47));

  // per-pair fields to the output
  logic                      contributes_47, close_47, overflow_47;
  logic [1:0]                tag_47;
  logic [12:0]               address_47;
  logic [1:0]                home_end_tag_47;
  logic [DRAIN_ID_WIDTH-1:0] drain_id_47;

  force_pipeline_delay #(.WIDTH(1), .DEPTH(STAGE_CONTRIB - STAGE_FR)) overflow_42_delay (
    .clk(clk), .d(overflow_42), .q(overflow_47));

  // side band in three RAM delays of 16, 16 and 13 cycles, from stage 2 to 18, 34 and 47.
  // the signs leave at 34, the range decision and close contact join at 18. the third line
  // shares the 13-cycle pointer with the charges, which holds while STAGE_CONTRIB - 34 equals
  // STAGE_CHARGE - STAGE_HOME
  localparam int PASS_WIDTH = 17 + DRAIN_ID_WIDTH;

  logic [PASS_WIDTH-1:0] pass_2, pass_18, pass_34;
  logic [2:0]            negative_18, negative_34;
  logic                  contributes_18, close_18, contributes_34, close_34;

  force_pipeline_delay #(.WIDTH(PASS_WIDTH), .DEPTH(STAGE_HOME - STAGE_ENTRY)) pass_entry_delay (
    .clk(clk), .d({pair_1[126:125], pair_1[108:96], home_end_tag_1, drain_id_1}), .q(pass_2));

  force_pipeline_ram_delay #(.WIDTH(PASS_WIDTH + 3)) pass_first_delay (
    .clk(clk), .pointer(delay16_pointer), .d({pass_2, negative_2}), .q({pass_18, negative_18}));

  force_pipeline_delay #(.WIDTH(1), .DEPTH(STAGE_PASS_FIRST - STAGE_RANGE)) contributes_delay (
    .clk(clk), .d(contributes_6), .q(contributes_18));

  force_pipeline_delay #(.WIDTH(1), .DEPTH(STAGE_PASS_FIRST - STAGE_SEGMENT)) close_delay (
    .clk(clk), .d(close_8), .q(close_18));

  force_pipeline_ram_delay #(.WIDTH(PASS_WIDTH + 5)) pass_second_delay (
    .clk(clk), .pointer(delay16_pointer),
    .d({pass_18, negative_18, contributes_18, close_18}), .q({pass_34, negative_34, contributes_34, close_34}));

  force_pipeline_delay #(.WIDTH(3), .DEPTH(STAGE_FR - STAGE_PASS_SECOND)) negative_delay (
    .clk(clk), .d(negative_34), .q(negative_42));

  force_pipeline_ram_delay #(.WIDTH(PASS_WIDTH + 2)) pass_third_delay (
    .clk(clk), .pointer(delay13_pointer),
    .d({pass_34, contributes_34, close_34}), .q({tag_47, address_47, home_end_tag_47, drain_id_47, contributes_47, close_47}));

  // output beat
  logic write_47;

  assign write_47 = valid_pipe[LATENCY-1] && contributes_47;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_home_end <= 1'b0;
      out_drain <= 1'b0;
    end else begin
      out_valid <= valid_pipe[LATENCY-1];
      out_write <= write_47;
      out_home_end <= home_end_pipe[LATENCY-1];
      out_drain <= drain_pipe[LATENCY-1];
    end

  always_ff @(posedge clk) begin
    out_tag <= tag_47;
    out_address <= address_47;
    out_cx <= write_47 ? c_47[0] : 25'd0;
    out_cy <= write_47 ? c_47[1] : 25'd0;
    out_cz <= write_47 ? c_47[2] : 25'd0;
    out_home_end_tag <= home_end_tag_47;
    out_drain_id <= drain_id_47;
  end

  // sticky flags, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      contrib_sat <= 1'b0;
      fp_overflow <= 1'b0;
      close_contact <= 1'b0;
    end else begin
      contrib_sat <= (contrib_sat && !flag_clear) || (write_47 && saturated_47);
      fp_overflow <= (fp_overflow && !flag_clear) || (write_47 && overflow_47);
      close_contact <= (close_contact && !flag_clear) || (write_47 && close_47);
    end

endmodule
