# Input B of spare_g005_nand2x1_0, which the patch uses, taken off its net and left open
/^NETS [0-9]+ ;/ { nets = 1 }
nets { gsub(/ \( spare_g005_nand2x1_0 B \)/, "") }
{ print }
