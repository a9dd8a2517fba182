# Group spare_g001 deleted: its components and nets, with the COMPONENTS and NETS counts lowered to match
# (reads the DEF twice: awk -f spare_drop_group.awk DEF DEF)
FNR == 1 { pass++; section = ""; drop = 0 }
/^(COMPONENTS|NETS) [0-9]+ ;/ { section = $1 }
/^END (COMPONENTS|NETS)$/ { section = "" }
section != "" && $1 == "-" { drop = ($2 ~ /^spare_g001_/); if (drop && pass == 1) count[section]++ }
pass == 1 { next }
/^(COMPONENTS|NETS) [0-9]+ ;/ { $2 -= count[$1] }
drop { if (/;[ \t]*$/) drop = 0; next }
{ print }
