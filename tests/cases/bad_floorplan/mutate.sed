# The first placed cell moves into the margin between die and core.
0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 0 0 )/

# The first ring input bit moves from M4 to M2.
/^ *- ring_in_slot\[0\] + NET/,/;$/s/LAYER M4 /LAYER M2 /

# Chain 0 loses its input: the SI pin of its first flop leaves the scan_in[0] net.
s/^\( *- scan_in\[0\] ( PIN scan_in\[0\] )\) ( [^ ]* SI )/\1/
