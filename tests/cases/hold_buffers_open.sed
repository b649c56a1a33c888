s/^NETS 10 ;/NETS 9 ;/
/^    - logic_0_held /d
