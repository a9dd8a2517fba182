# The first pin of the first net that is neither a spare net nor on a port also put on spare_g001's low tie net
/^NETS [0-9]+ ;/ { nets = 1 }
nets && pin == "" && $1 == "-" && $2 !~ /^spare_/ && !/\( PIN / && $3 == "(" { pin = "( " $4 " " $5 " )" }
nets && $1 == "-" && $2 == "spare_g001_low" { $2 = $2 " " pin }
{ print }
