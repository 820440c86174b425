# Set a wrap term whether or not the counter is enabled
s/^\( *wrap_q <= \)enable & /\1/
