# The first merge register's clock gate of each column enabled in every cycle
s/\.enable     (merge_enable\[bank\]),/.enable     (bank == 0 ? 1'b1 : merge_enable[bank]),/
