# Plan file: the second group's row with a space for its first tab
3s/\t/ /
