# spare_g001_nor2x1_0 made a NAND2x1 of the same Vt, so that group spare_g001 holds 3 NAND2x1 and 1 NOR2x1
$1 == "-" && $2 == "spare_g001_nor2x1_0" { sub(/^NOR2x1_/, "NAND2x1_", $3) }
{ print }
