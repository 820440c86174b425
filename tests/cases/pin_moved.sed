# Move the first ingest data pin off the spine edge onto the south edge
0,/- in_data\[0\] + NET in_data\[0\]/{/- in_data\[0\] + NET in_data\[0\]/{n;n;n;s/( [0-9]* [0-9]* )/( 1000 0 )/}}
