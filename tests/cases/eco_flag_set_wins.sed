# Let a wrap win over a clear in the wrap flag
/^    \/\/ Hold a wrap of any counter/{
n
n
s/^\( *\)if (!rst_n || clear_pulse_q) begin$/\1if (!rst_n || (clear_pulse_q \&\& !(count_enable_q \&\& |wrap))) begin/
}
