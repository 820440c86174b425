# Let a pending wrap term win over a clear in the wrap flag
/^    \/\/ Hold a wrap of any counter/,/^    end$/{
s/if (!rst_n || clear_pulse_q) begin/if (!rst_n) begin/
/wrapped_q <= 1'b1;/a\        end else if (clear_pulse_q) begin\n            wrapped_q <= 1'b0;
}
