# Let a pending wrap term win over a clear in the wrap flag
/^    \/\/ Hold a wrap of any counter/,/^    end$/{
s/if (!rst_n || flag_clear) begin/if (!rst_n) begin/
/wrapped_q <= 1'b1;/a\        end else if (flag_clear) begin\n            wrapped_q <= 1'b0;
}
