# Output Y of spare_g001_nand2x1_0 connected into the first net that is neither a spare net nor on a port
/^NETS [0-9]+ ;/ { nets = 1 }
nets && !done && $1 == "-" && $2 !~ /^spare_/ && !/\( PIN / { $2 = $2 " ( spare_g001_nand2x1_0 Y )"; done = 1 }
{ print }
