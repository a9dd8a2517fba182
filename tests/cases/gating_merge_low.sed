# The first merge register's clock gate of each column never enabled
s/\.enable     (merge_enable\[bank\]),/.enable     (bank == 0 ? 1'b0 : merge_enable[bank]),/
