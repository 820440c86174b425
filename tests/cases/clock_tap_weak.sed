# Drive the north slices' clock tap with a weak buffer
s/^ BUFx12f_ASAP7_75t_L clock_north_tap (/ BUFx2_ASAP7_75t_R clock_north_tap (/
