/^NETS / { nets = 1 }
nets && !done && /\( [^ ]+ [^ ]+ \)/ && !/\( PIN / { sub(/\( [^ ]+ /, "( stray_instance "); done = 1 }
{ print }
