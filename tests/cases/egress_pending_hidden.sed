# the allocator is never told that a charge waits, so it bounds a candidate on that path by avail alone
s/^\( *assign charge_pending = \).*;/\11'b0;/
