# spare_g001_nand2x1_0 moved 2.16 um east after placement
$1 == "-" && $2 == "spare_g001_nand2x1_0" { for (i = 1; i < NF; i++) if ($i == "(") { $(i + 1) += 2160; break } }
{ print }
