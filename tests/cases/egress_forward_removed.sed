# the spent total registered for the next charge is the one read, also after a charge of its path was written
s/if (charge \&\& charge_hop == avail_hop)/if (1'b0)/
