# Bank 0's clock gate never enabled
s/\.enable     (bank_ce\[bank\]),/.enable     (bank == 0 ? 1'b0 : bank_ce[bank]),/
