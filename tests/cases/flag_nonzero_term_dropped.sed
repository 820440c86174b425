# Leave the wrap term of NONZERO_2 out of the flag
s/^\( *end else if (\)|wrap) begin$/\1|(wrap \& ~16'h0100)) begin/
