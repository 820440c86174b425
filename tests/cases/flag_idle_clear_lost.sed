# Lose a CLEAR write in the wrap flag while the spine is idle
s/^\( *if (!rst_n || \)flag_clear) begin$/\1(flag_clear \&\& !idle)) begin/
