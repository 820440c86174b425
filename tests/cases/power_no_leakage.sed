1s/leakage_w/leak_w/
