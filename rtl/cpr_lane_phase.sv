// ---------------------------------------------------------------------------
// cpr_lane_phase.sv
// Phase, sine and cosine of each symbol position
// ---------------------------------------------------------------------------

module cpr_lane_phase
  import cpr_pkg::*;
(
  input  logic                      clk,
  input  logic [1:0]                lane_index,
  input  logic [PHASE_W-1:0]        phase,
  input  logic signed [STEP_W-1:0]  step,
  output logic signed [TRIG_W-1:0]  sine   [N],
  output logic signed [TRIG_W-1:0]  cosine [N]
);

  localparam int FRACTION_W  = 16;
  localparam int WIDE_W      = PHASE_W + FRACTION_W;
  localparam int ANGLE_W     = 10;
  localparam int OFFSET_W    = ANGLE_W - 2;
  localparam int MAGNITUDE_W = TRIG_W - 1;
  localparam int STEP_COPIES = 4;
  localparam int GROUP_LOAD  = 4;

  // round(255 sin(2 pi i / 1024)) for i = 0 to 256
  localparam logic [MAGNITUDE_W-1:0] QUARTER_SINE [2**OFFSET_W + 1] = '{
      0,   2,   3,   5,   6,   8,   9,  11,  13,  14,  16,  17,  19,  20,  22,  23,
     25,  27,  28,  30,  31,  33,  34,  36,  37,  39,  41,  42,  44,  45,  47,  48,
     50,  51,  53,  54,  56,  57,  59,  60,  62,  63,  65,  67,  68,  70,  71,  73,
     74,  76,  77,  79,  80,  81,  83,  84,  86,  87,  89,  90,  92,  93,  95,  96,
     98,  99, 100, 102, 103, 105, 106, 108, 109, 110, 112, 113, 115, 116, 117, 119,
    120, 122, 123, 124, 126, 127, 128, 130, 131, 132, 134, 135, 136, 138, 139, 140,
    142, 143, 144, 146, 147, 148, 149, 151, 152, 153, 154, 156, 157, 158, 159, 161,
    162, 163, 164, 165, 167, 168, 169, 170, 171, 172, 174, 175, 176, 177, 178, 179,
    180, 181, 183, 184, 185, 186, 187, 188, 189, 190, 191, 192, 193, 194, 195, 196,
    197, 198, 199, 200, 201, 202, 203, 204, 205, 206, 207, 208, 208, 209, 210, 211,
    212, 213, 214, 215, 215, 216, 217, 218, 219, 220, 220, 221, 222, 223, 223, 224,
    225, 226, 226, 227, 228, 228, 229, 230, 231, 231, 232, 232, 233, 234, 234, 235,
    236, 236, 237, 237, 238, 238, 239, 240, 240, 241, 241, 242, 242, 243, 243, 244,
    244, 244, 245, 245, 246, 246, 247, 247, 247, 248, 248, 248, 249, 249, 249, 250,
    250, 250, 251, 251, 251, 252, 252, 252, 252, 252, 253, 253, 253, 253, 253, 254,
    254, 254, 254, 254, 254, 254, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255,
    255
  };

  // ===== Weight digits =====

  // Signed digits of a weight in non-adjacent form, which has the fewest
  // nonzero digits. Bit k of the upper half marks a digit -1, of the lower
  // half a digit +1.
  localparam int DIGITS = 16;

  function automatic logic [2*DIGITS-1:0] digits(input int weight);
    logic [DIGITS-1:0] plus;
    logic [DIGITS-1:0] minus;
    int                rest;
    plus  = '0;
    minus = '0;
    rest  = weight;
    for (int k = 0; k < DIGITS; k++) begin
      if (rest % 4 == 1)
        plus[k] = 1'b1;
      if (rest % 4 == 3)
        minus[k] = 1'b1;
      rest = (rest + (minus[k] ? 1 : 0) - (plus[k] ? 1 : 0)) / 2;
    end
    return {minus, plus};
  endfunction

  function automatic int digit_count(input int weight);
    logic [2*DIGITS-1:0] both;
    int                  count;
    both  = digits(weight);
    count = 0;
    for (int k = 0; k < 2 * DIGITS; k++)
      count += both[k] ? 1 : 0;
    return count;
  endfunction

  function automatic int negative_count(input int weight);
    logic [2*DIGITS-1:0] both;
    int                  count;
    both  = digits(weight);
    count = 0;
    for (int k = DIGITS; k < 2 * DIGITS; k++)
      count += both[k] ? 1 : 0;
    return count;
  endfunction

  // Bit place of the nonzero digit with the given rank, lowest first
  function automatic int digit_place(input int weight, input int rank);
    logic [2*DIGITS-1:0] both;
    int                  seen;
    int                  place;
    both  = digits(weight);
    seen  = 0;
    place = 0;
    for (int k = 0; k < DIGITS; k++) begin
      if (both[k] || both[DIGITS+k]) begin
        if (seen == rank)
          place = k;
        seen++;
      end
    end
    return place;
  endfunction

  function automatic bit digit_negative(input int weight, input int rank);
    logic [2*DIGITS-1:0] both;
    both = digits(weight);
    return both[DIGITS + digit_place(weight, rank)];
  endfunction

  // ===== Position groups =====

  // The weight l N + p of a position is split into a group weight l N + d,
  // which is added in front of the input registers, and a rest p - d of one
  // digit at most, which is added in the phase stage. One adder level fits in
  // front of the registers, so a group weight may have two digits in every
  // lane. Each position takes the offset d that the most positions can share.
  // A position without such a split forms its own group (d = p), and the
  // digits of its weight beyond two are registered beside the sums.
  typedef int position_table_t [N];

  function automatic bit group_fits(input int offset);
    for (int l = 0; l < LANES; l++)
      if (digit_count(l * N + offset) > 2)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit one_digit(input int rest);
    return digit_count(rest < 0 ? -rest : rest) <= 1;
  endfunction

  function automatic position_table_t offset_table();
    position_table_t chosen;
    int              count;
    int              best_count;
    int              offset;
    for (int p = 0; p < N; p++) begin
      chosen[p]  = p;
      best_count = 0;
      for (int place = 0; place < 6; place++)
        for (int sign = -1; sign <= 1; sign++) begin
          offset = p - sign * (1 << place);
          if (offset >= 0 && group_fits(offset)) begin
            count = 0;
            for (int q = 0; q < N; q++)
              count += one_digit(q - offset) ? 1 : 0;
            if (count > best_count) begin
              chosen[p]  = offset;
              best_count = count;
            end
          end
        end
    end
    return chosen;
  endfunction

  localparam position_table_t GROUP_OFFSET = offset_table();

  // Register copies of the groups in order of offset, GROUP_LOAD positions
  // to a copy. Entry p is the copy that position p reads.
  function automatic position_table_t base_table();
    position_table_t base;
    int              first;
    int              members;
    first = 0;
    for (int offset = 0; offset < N + 32; offset++) begin
      members = 0;
      for (int p = 0; p < N; p++) begin
        if (GROUP_OFFSET[p] == offset) begin
          base[p] = first + members / GROUP_LOAD;
          members++;
        end
      end
      first += (members + GROUP_LOAD - 1) / GROUP_LOAD;
    end
    return base;
  endfunction

  localparam position_table_t POSITION_BASE = base_table();

  function automatic int base_count();
    int most;
    most = 0;
    for (int p = 0; p < N; p++)
      most = (POSITION_BASE[p] + 1 > most) ? POSITION_BASE[p] + 1 : most;
    return most;
  endfunction

  function automatic int base_offset(input int base);
    int found;
    found = 0;
    for (int p = 0; p < N; p++)
      if (POSITION_BASE[p] == base)
        found = GROUP_OFFSET[p];
    return found;
  endfunction

  function automatic int extra_digits(input int offset);
    int most;
    most = 0;
    for (int l = 0; l < LANES; l++)
      most = (digit_count(l * N + offset) - 2 > most) ? digit_count(l * N + offset) - 2 : most;
    return most;
  endfunction

  function automatic int most_extra_digits();
    int most;
    most = 1;
    for (int p = 0; p < N; p++)
      most = (extra_digits(GROUP_OFFSET[p]) > most) ? extra_digits(GROUP_OFFSET[p]) : most;
    return most;
  endfunction

  localparam int BASES = base_count();
  localparam int EXTRA = most_extra_digits();

  // ===== Fixed bits =====

  // A bit of an operand in one lane follows the phase or the step, or is
  // fixed to 0 or 1. Operand 0 is the phase with the constants below it,
  // operand 1 + r the digit of rank r. The masks hold the bits that follow
  // in the upper half and the bits fixed to 1 in the lower half.
  function automatic logic [2*WIDE_W-1:0] operand_masks(input int weight, input int operand);
    logic [WIDE_W-1:0] follows;
    logic [WIDE_W-1:0] ones;
    int                place;
    if (operand == 0) begin
      follows = {{PHASE_W{1'b1}}, {FRACTION_W{1'b0}}};
      ones    = WIDE_W'(negative_count(weight));
    end else if (operand > digit_count(weight)) begin
      follows = '0;
      ones    = '0;
    end else begin
      place   = digit_place(weight, operand - 1);
      follows = {WIDE_W{1'b1}} << place;
      ones    = digit_negative(weight, operand - 1) ? ~follows : '0;
    end
    return {follows, ones};
  endfunction

  // A register bit that is fixed to the same value in every lane is not
  // built. Each mask pair holds the fixed bits in the upper half and their
  // values in the lower half.
  function automatic logic [2*WIDE_W-1:0] common_bits(
    input logic [WIDE_W-1:0] fixed      [LANES],
    input logic [WIDE_W-1:0] fixed_ones [LANES]
  );
    logic [WIDE_W-1:0] common;
    common = fixed[0];
    for (int l = 1; l < LANES; l++)
      common = common & fixed[l] & ~(fixed_ones[l] ^ fixed_ones[0]);
    return {common, common & fixed_ones[0]};
  endfunction

  // Fixed bits of the sum word, or of the majority word before its shift
  function automatic logic [2*WIDE_W-1:0] word_masks(input int offset, input bit carry);
    logic [WIDE_W-1:0] fixed      [LANES];
    logic [WIDE_W-1:0] fixed_ones [LANES];
    logic [WIDE_W-1:0] follows    [3];
    logic [WIDE_W-1:0] ones       [3];
    logic [WIDE_W-1:0] zeros      [3];
    for (int l = 0; l < LANES; l++) begin
      for (int operand = 0; operand < 3; operand++) begin
        {follows[operand], ones[operand]} = operand_masks(l * N + offset, operand);
        zeros[operand] = ~follows[operand] & ~ones[operand];
      end
      if (carry) begin
        fixed_ones[l] = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
        fixed[l]      = fixed_ones[l] | (zeros[0] & zeros[1]) | (zeros[0] & zeros[2]) | (zeros[1] & zeros[2]);
      end else begin
        fixed[l]      = ~(follows[0] | follows[1] | follows[2]);
        fixed_ones[l] = ones[0] ^ ones[1] ^ ones[2];
      end
    end
    return common_bits(fixed, fixed_ones);
  endfunction

  function automatic logic [2*WIDE_W-1:0] extra_masks(input int offset, input int rank);
    logic [WIDE_W-1:0] fixed      [LANES];
    logic [WIDE_W-1:0] fixed_ones [LANES];
    logic [WIDE_W-1:0] follows;
    for (int l = 0; l < LANES; l++) begin
      {follows, fixed_ones[l]} = operand_masks(l * N + offset, rank + 1);
      fixed[l] = ~follows;
    end
    return common_bits(fixed, fixed_ones);
  endfunction

  // ===== Carry-save helpers =====

  // A negative digit enters as the complement, and its +1 is added where a
  // bit is free: below the phase for the group digits, in bit 0 of the carry
  // word for the rest of a position.
  function automatic logic [WIDE_W-1:0] shifted(
    input logic [WIDE_W-1:0] value,
    input int                place,
    input bit                negative
  );
    return negative ? ~(value << place) : value << place;
  endfunction

  function automatic logic [WIDE_W-1:0] majority(
    input logic [WIDE_W-1:0] a,
    input logic [WIDE_W-1:0] b,
    input logic [WIDE_W-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Upper bits of a + b, with a parallel-prefix carry
  function automatic logic [ANGLE_W-1:0] upper_sum(
    input logic [WIDE_W-1:0] a,
    input logic [WIDE_W-1:0] b
  );
    logic [WIDE_W-1:0] carry_generate;
    logic [WIDE_W-1:0] carry_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < WIDE_W; span *= 2)
      for (int i = WIDE_W - 1; i >= span; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    return ANGLE_W'((a ^ b ^ (carry_generate << 1)) >> (WIDE_W - ANGLE_W));
  endfunction

  // ===== Lane selects =====

  // The index is static, so its decode is registered once and the digits
  // of each lane are chosen by flip-flops alone. The selects load in every
  // cycle, so lane_index must be stable one clock edge before the first
  // valid block enters the input registers, which a synchronous reset of one
  // cycle or more provides.
  logic [LANES-1:0] lane_select;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      lane_select[l] <= (lane_index == 2'(l));

  // ===== Input registers =====

  logic [WIDE_W-1:0]        step_wide;
  logic [WIDE_W-1:0]        base_sum   [BASES];
  logic [WIDE_W-1:0]        base_carry [BASES];
  logic [WIDE_W-1:0]        base_extra [BASES][EXTRA];
  logic signed [STEP_W-1:0] base_step  [STEP_COPIES];

  assign step_wide = WIDE_W'(step);

  // The phase has no bits below 2**16, and the +1 of every complemented
  // group digit fills them.
  for (genvar b = 0; b < BASES; b++) begin : g_base
    localparam int OFFSET = base_offset(b);

    logic [FRACTION_W-1:0] constant_bits;
    logic [WIDE_W-1:0]     phase_wide;
    logic [WIDE_W-1:0]     first_digit;
    logic [WIDE_W-1:0]     second_digit;

    // Fixed bits of the words are not stored.
    // verilator lint_off UNUSEDSIGNAL
    logic [WIDE_W-1:0]     sum_next;
    logic [WIDE_W-1:0]     majority_next;
    // verilator lint_on UNUSEDSIGNAL

    // Places and signs of the digits are constants of each lane, so only the
    // selects are left to the simulator and to synthesis.
    logic [FRACTION_W-1:0] constant_term [LANES];
    logic [WIDE_W-1:0]     digit_term    [2 + EXTRA][LANES];
    logic [WIDE_W-1:0]     rank_digit    [2 + EXTRA];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam logic [FRACTION_W-1:0] CONSTANT = FRACTION_W'(negative_count(l * N + OFFSET));

      assign constant_term[l] = {FRACTION_W{lane_select[l]}} & CONSTANT;

      for (genvar r = 0; r < 2 + EXTRA; r++) begin : g_rank
        localparam bit PRESENT  = r < digit_count(l * N + OFFSET);
        localparam int PLACE    = PRESENT ? digit_place(l * N + OFFSET, r) : 0;
        localparam bit NEGATIVE = PRESENT ? digit_negative(l * N + OFFSET, r) : 1'b0;

        if (!PRESENT) begin : g_absent
          assign digit_term[r][l] = '0;
        end else if (NEGATIVE) begin : g_negative
          assign digit_term[r][l] = {WIDE_W{lane_select[l]}} & ~(step_wide << PLACE);
        end else begin : g_positive
          assign digit_term[r][l] = {WIDE_W{lane_select[l]}} & (step_wide << PLACE);
        end
      end
    end

    always_comb begin
      constant_bits = '0;
      for (int l = 0; l < LANES; l++)
        constant_bits = constant_bits | constant_term[l];
      for (int r = 0; r < 2 + EXTRA; r++) begin
        rank_digit[r] = '0;
        for (int l = 0; l < LANES; l++)
          rank_digit[r] = rank_digit[r] | digit_term[r][l];
      end
    end

    assign phase_wide    = {phase, constant_bits};
    assign first_digit   = rank_digit[0];
    assign second_digit  = rank_digit[1];
    assign sum_next      = phase_wide ^ first_digit ^ second_digit;
    assign majority_next = majority(phase_wide, first_digit, second_digit);

    localparam logic [2*WIDE_W-1:0] SUM_FIXED      = word_masks(OFFSET, 1'b0);
    localparam logic [2*WIDE_W-1:0] MAJORITY_FIXED = word_masks(OFFSET, 1'b1);

    assign base_carry[b][0] = 1'b0;

    for (genvar i = 0; i < WIDE_W; i++) begin : g_sum
      if (!SUM_FIXED[WIDE_W+i]) begin : g_stored
        logic stored;

        always_ff @(posedge clk)
          stored <= sum_next[i];

        assign base_sum[b][i] = stored;
      end else begin : g_fixed
        assign base_sum[b][i] = SUM_FIXED[i];
      end
    end

    for (genvar i = 1; i < WIDE_W; i++) begin : g_carry
      if (!MAJORITY_FIXED[WIDE_W+i-1]) begin : g_stored
        logic stored;

        always_ff @(posedge clk)
          stored <= majority_next[i-1];

        assign base_carry[b][i] = stored;
      end else begin : g_fixed
        assign base_carry[b][i] = MAJORITY_FIXED[i-1];
      end
    end

    for (genvar m = 0; m < EXTRA; m++) begin : g_extra
      if (m < extra_digits(OFFSET)) begin : g_digit
        // verilator lint_off UNUSEDSIGNAL
        logic [WIDE_W-1:0] extra_next;
        // verilator lint_on UNUSEDSIGNAL

        assign extra_next = rank_digit[m + 2];

        localparam logic [2*WIDE_W-1:0] EXTRA_FIXED = extra_masks(OFFSET, m + 2);

        for (genvar i = 0; i < WIDE_W; i++) begin : g_bit
          if (!EXTRA_FIXED[WIDE_W+i]) begin : g_stored
            logic stored;

            always_ff @(posedge clk)
              stored <= extra_next[i];

            assign base_extra[b][m][i] = stored;
          end else begin : g_fixed
            assign base_extra[b][m][i] = EXTRA_FIXED[i];
          end
        end
      end else begin : g_none
        assign base_extra[b][m] = '0;
      end
    end
  end

  // Copies of the step share its load in the phase stage.
  always_ff @(posedge clk)
    for (int c = 0; c < STEP_COPIES; c++)
      base_step[c] <= step;

  // ===== Phase of each position =====

  // Every position is summed in units of 2**-16 and truncated once, which
  // equals the floored shift of theta plus omega s R exactly. The two table
  // lookups of the sine stage read their own copies of the offset.
  logic [1:0]          quadrant       [N];
  logic [OFFSET_W-1:0] rising_offset  [N];
  logic [OFFSET_W-1:0] falling_offset [N];

  for (genvar p = 0; p < N; p++) begin : g_position
    localparam int BASE   = POSITION_BASE[p];
    localparam int REST   = p - GROUP_OFFSET[p];
    localparam int EXTRAS = extra_digits(GROUP_OFFSET[p]);

    logic [WIDE_W-1:0]  rest_term;
    logic [WIDE_W-1:0]  position_sum;
    logic [WIDE_W-1:0]  position_carry;
    logic [ANGLE_W-1:0] angle;

    if (REST == 0) begin : g_no_rest
      assign rest_term = '0;
    end else begin : g_rest
      localparam int REST_PLACE = digit_place(REST < 0 ? -REST : REST, 0);

      assign rest_term = shifted(WIDE_W'(base_step[p % STEP_COPIES]), REST_PLACE, REST < 0);
    end

    always_comb begin
      logic [WIDE_W-1:0] sum_next;
      position_sum   = base_sum[BASE];
      position_carry = base_carry[BASE];
      for (int m = 0; m < EXTRAS; m++) begin
        sum_next       = position_sum ^ position_carry ^ base_extra[BASE][m];
        position_carry = majority(position_sum, position_carry, base_extra[BASE][m]) << 1;
        position_sum   = sum_next;
      end
      if (REST != 0) begin
        sum_next          = position_sum ^ position_carry ^ rest_term;
        position_carry    = majority(position_sum, position_carry, rest_term) << 1;
        position_carry[0] = REST < 0;
        position_sum      = sum_next;
      end
    end

    assign angle = upper_sum(position_sum, position_carry);

    always_ff @(posedge clk) begin
      quadrant[p]       <= angle[ANGLE_W-1 -: 2];
      rising_offset[p]  <= angle[OFFSET_W-1:0];
      falling_offset[p] <= angle[OFFSET_W-1:0];
    end
  end

  // ===== Sine and cosine =====

  // Bit k flips under a negative sign when any lower bit is set, which
  // negates without a carry chain.
  function automatic logic signed [TRIG_W-1:0] with_sign(
    input logic [MAGNITUDE_W-1:0] magnitude,
    input logic                   negative
  );
    logic [TRIG_W-1:0] lower_set;
    lower_set[0] = 1'b0;
    for (int k = 1; k < TRIG_W; k++)
      lower_set[k] = |(magnitude & MAGNITUDE_W'((1 << k) - 1));
    return {1'b0, magnitude} ^ ({TRIG_W{negative}} & lower_set);
  endfunction

  for (genvar p = 0; p < N; p++) begin : g_trig
    logic [MAGNITUDE_W-1:0] rising;
    logic [MAGNITUDE_W-1:0] falling;

    assign rising  = QUARTER_SINE[{1'b0, rising_offset[p]}];
    assign falling = QUARTER_SINE[(1 << OFFSET_W) - {1'b0, falling_offset[p]}];

    always_ff @(posedge clk) begin
      sine[p]   <= with_sign(quadrant[p][0] ? falling : rising, quadrant[p][1]);
      cosine[p] <= with_sign(quadrant[p][0] ? rising : falling, quadrant[p][1] ^ quadrant[p][0]);
    end
  end

endmodule
