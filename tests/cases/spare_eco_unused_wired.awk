# Input A1 of spare_g005_oai21x1_0, which the patch leaves unused, moved off its tie net onto logic net _05322_
/^NETS [0-9]+ ;/ { nets = 1 }
nets { gsub(/ \( spare_g005_oai21x1_0 A1 \)/, "") }
nets && $1 == "-" && $2 == "_05322_" { $2 = $2 " ( spare_g005_oai21x1_0 A1 )" }
{ print }
