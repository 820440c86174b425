# Leave the wrap flag out of the CLEAR write
s/^\( *if (!rst_n\) || flag_clear) begin$/\1) begin/
