# the charge applies its registered avail even after a credit word of its path was written
s/^\( *assign stale = \).*;/\11'b0;/
