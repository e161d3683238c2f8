/^  wire take = !occupied | egr_tready;$/a\
\
  // data bank clock opened a cycle after the first push from idle\
  reg bank_open;\
\
  always @(posedge clock) begin\
    bank_open <= push | !store_empty | occupied;\
  end
s/^        if (take_here) begin$/        if (take_here \& bank_open) begin/
