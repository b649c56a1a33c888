/^ *- phy_rx_data\[0\] + NET/,/PLACED/ s/PLACED ( \([0-9]*\) [0-9]* ) N/PLACED ( \1 99999999 ) S/
