# Leave rst_n out of the wrap flag
s/^\( *if (\)!rst_n || \(flag_clear) begin\)$/\1\2/
