# The hundredth net of a SPEF taken out, which leaves its driver without parasitics
/^\*D_NET/ { count++ }
count == 100 && !done { if (/^\*END/) done = 1; next }
{ print }
