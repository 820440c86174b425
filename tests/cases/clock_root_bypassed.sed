# Feed the trunk straight from the clk port, past the root delay cells
s/^\( BUFx16f_ASAP7_75t_L clock_trunk_0 (\.A(\)[^)]*)/\1clk)/
