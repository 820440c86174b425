# Leave the wrap flag out of the CLEAR write
s/^\( *if (!rst_n\) || clear_pulse_q) begin$/\1) begin/
