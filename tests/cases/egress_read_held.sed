# the read port stays on the path of a waiting charge in the cycle in which that charge is written
s/assign avail_read_hop = charge_busy ? charge_hop : avail_hop;/assign avail_read_hop = charge_now ? charge_hop : avail_hop;/
