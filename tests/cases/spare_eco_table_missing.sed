# Patch table: base cell _08720_ renamed _98720_, which the layout does not have
s/^_08720_\t/_98720_\t/
