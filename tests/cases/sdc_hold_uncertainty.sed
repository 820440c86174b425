# Raise the hold uncertainty of every clock from 8 to 11 ps
s/^set_clock_uncertainty -hold 8\.0* /set_clock_uncertainty -hold 11 /
