# Leave rst_n out of the wrap flag
s/^\( *if (\)!rst_n || \(clear_pulse_q) begin\)$/\1\2/
