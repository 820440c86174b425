# Lose a CLEAR write in the wrap flag while the spine is idle
s/^\( *if (!rst_n || \)clear_pulse_q) begin$/\1(clear_pulse_q \&\& !idle)) begin/
