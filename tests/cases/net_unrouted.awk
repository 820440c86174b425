# Drop the wires of the first routed signal net, leaving its pins unconnected
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && !done && /\+ ROUTED/ { dropping = 1 }
dropping {
    if ($0 ~ /;[ \t]*$/) { print "    ;"; dropping = 0; done = 1 }
    next
}
{ print }
