# Turn the first value bank that faces east so that its pins face away from the shared channel
0,/fakeram_256x128 + \(PLACED\|FIXED\|FIRM\) ( [0-9-]* [0-9-]* ) FN/s//fakeram_256x128 + \1 ( 0 0 ) N/
