{ print }
NR == 1 { print "stray_instance\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0" }
