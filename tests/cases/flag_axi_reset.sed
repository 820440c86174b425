# Clear the wrap flag with axi_rst_n as well
s/^\( *if (!rst_n || \)clear_pulse_q) begin$/\1!axi_rst_n || clear_pulse_q) begin/
