# Clear the wrap flag with axi_rst_n as well
s/^\( *if (!rst_n || \)flag_clear) begin$/\1!axi_rst_n || flag_clear) begin/
