# Input A of spare_g001_nand2x1_1 moved off its tie net onto the first net that is neither a spare net nor on a port
/^NETS [0-9]+ ;/ { nets = 1 }
nets { gsub(/ \( spare_g001_nand2x1_1 A \)/, "") }
nets && !done && $1 == "-" && $2 !~ /^spare_/ && !/\( PIN / { $2 = $2 " ( spare_g001_nand2x1_1 A )"; done = 1 }
{ print }
