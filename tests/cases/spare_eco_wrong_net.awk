# Input A of spare_g005_nor2x1_1, which the patch puts on _05316_, moved onto _05321_ instead
/^NETS [0-9]+ ;/ { nets = 1 }
nets { gsub(/ \( spare_g005_nor2x1_1 A \)/, "") }
nets && $1 == "-" && $2 == "_05321_" { $2 = $2 " ( spare_g005_nor2x1_1 A )" }
{ print }
