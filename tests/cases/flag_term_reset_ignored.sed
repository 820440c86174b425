# Leave rst_n out of the wrap term
/^    \/\/ Register a wrap/,/^    end$/s/if (!rst_n || clear) begin/if (clear) begin/
