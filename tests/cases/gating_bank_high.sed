# Bank 0's clock gate enabled in every cycle
s/\.enable     (bank_ce\[bank\]),/.enable     (bank == 0 ? 1'b1 : bank_ce[bank]),/
