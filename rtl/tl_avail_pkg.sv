// The allocator's credit check of a port output: whether a path's avail, the difference of the egress's
// granted and spent registers, covers the words that a grant needs.
package tl_avail_pkg;

  // Carry into bit 9 of x + y + carry_in, by generate and propagate terms combined in a prefix tree, so
  // that the carry takes four levels after the operands rather than a ripple through nine bits.
  function automatic logic carry_nine(input logic [8:0] x, input logic [8:0] y, input logic carry_in);
    logic [9:0] generate_term;
    logic [9:0] propagate_term;
    generate_term[0] = carry_in;
    propagate_term[0] = 1'b0;
    for (int i = 0; i < 9; i++) begin
      generate_term[i + 1] = x[i] & y[i];
      propagate_term[i + 1] = x[i] | y[i];
    end
    for (int span = 1; span < 10; span = span * 2) begin
      logic [9:0] next_generate;
      logic [9:0] next_propagate;
      next_generate = generate_term;
      next_propagate = propagate_term;
      for (int i = span; i < 10; i++) begin
        next_generate[i] = generate_term[i] | (propagate_term[i] & generate_term[i - span]);
        next_propagate[i] = propagate_term[i] & propagate_term[i - span];
      end
      generate_term = next_generate;
      propagate_term = next_propagate;
    end
    return generate_term[9];
  endfunction

  // A path covers a need of up to 127 words when its avail, granted less spent in ten bits signed, is
  // not negative and avail less the need is not negative. Both signs are bit 9 of a sum: granted plus
  // the complement of spent plus one, and the same plus the complement of the need plus one, whose
  // three operands are first reduced to two.
  function automatic logic covers(input logic [9:0] granted, input logic [9:0] spent, input logic [6:0] need);
    logic [9:0] spent_complement;
    logic [9:0] need_complement;
    logic [9:0] sum_term;
    logic [9:0] carry_term;
    logic       avail_negative;
    logic       short;
    spent_complement = ~spent;
    need_complement = ~{3'b000, need};
    avail_negative = granted[9] ^ spent_complement[9] ^ carry_nine(granted[8:0], spent_complement[8:0], 1'b1);
    sum_term = granted ^ spent_complement ^ need_complement;
    carry_term = {(granted[8:0] & spent_complement[8:0]) | (granted[8:0] & need_complement[8:0])
                  | (spent_complement[8:0] & need_complement[8:0]), 1'b1};
    short = sum_term[9] ^ carry_term[9] ^ carry_nine(sum_term[8:0], carry_term[8:0], 1'b1);
    return !avail_negative & !short;
  endfunction

endpackage
