# Leave one register's clock pin open, so that no clock reaches it
s/^\( [A-Za-z0-9_]* \\evt_nonzero\[2\]\$_SDFF_PP0_  (\.CLK(\)[^)]*)/\1)/
