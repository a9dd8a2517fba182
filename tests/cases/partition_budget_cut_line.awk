# Context table with its fortieth line cut short, as by a session that stopped while writing
NR == 40 { print substr($0, 1, 30); next }
{ print }
