# u_slice2's rst_n left open in the top
/hzc_slice u_slice2 (/,/;/s/\.rst_n([^)]*)/.rst_n()/
