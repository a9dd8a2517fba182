# Patch table: base cell hold5338 renamed hold9338, which the layout does not have
s/^hold5338\t/hold9338\t/
