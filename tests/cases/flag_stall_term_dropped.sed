# Leave the wrap term of BANK_STALL_2 out of the flag
s/^\( *end else if (\)|wrap) begin$/\1|(wrap \& ~16'h0400)) begin/
