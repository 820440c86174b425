# Set the wrap flag on a wrap term while COUNT_EN is 0
s/^\( *end else if (\)count_enable_q && |wrap) begin$/\1|wrap) begin/
