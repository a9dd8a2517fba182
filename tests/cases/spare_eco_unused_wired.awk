# Input A of spare_g005_nand2x1_1, which the patch leaves unused, moved off its tie net onto logic net _05322_
/^NETS [0-9]+ ;/ { nets = 1 }
nets { gsub(/ \( spare_g005_nand2x1_1 A \)/, "") }
nets && $1 == "-" && $2 == "_05322_" { $2 = $2 " ( spare_g005_nand2x1_1 A )" }
{ print }
