# Tighten the configuration input budget of the slice from 400 to 150 ps
s/^set config_in 400$/set config_in 150/
