# Patch table: the row of spare_g005_nand2x1_0/B with a space for its first tab
/^spare_g005_nand2x1_0\tB\t/s/\t/ /
