# Show a pending wrap term in STATUS ahead of the flag
s/core_read = {29'd0, wrapped_q, idle, core_ready};/core_read = {29'd0, wrapped_q | (|wrap), idle, core_ready};/
