s/^      if (take) begin$/      if (take \& (push | !store_empty)) begin/
s/^        end else if (take_here) begin$/        end else if (take_here \& (push | !store_empty)) begin/
s/^    end else if (take) begin$/    end else if (take \& (push | !store_empty)) begin/
