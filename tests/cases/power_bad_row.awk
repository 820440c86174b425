BEGIN { FS = OFS = "\t" }
NR == 2 { $3 = "none" }
{ print }
