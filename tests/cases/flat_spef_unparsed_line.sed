0,/^\*CAP$/s/^\*CAP$/*CAP\n*INDUC/
