# Fold revision bit 0 into the read logic, leaving its tie cell unread
/^ *wire /b
/\.H(/b
s/\\u_axi_regs\.g_revision\[0\]\.u_revision\.level /1'b1/g
