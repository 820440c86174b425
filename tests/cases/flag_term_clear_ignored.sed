# Leave the clear out of the wrap term
/^    \/\/ Register a wrap/,/^    end$/s/if (!rst_n || clear) begin/if (!rst_n) begin/
