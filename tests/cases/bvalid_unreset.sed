# Leave the AXI write response valid out of the AXI reset
/if (in_reset) begin/{
n
/^ *bvalid_q <= 1'b0;$/d
}
