# Leave the AXI handshake outputs ungated while the divider is cleared
/^ *assign axi_\(awready\|wready\|bvalid\|arready\|rvalid\) = /s/ & axi_open;$/;/
