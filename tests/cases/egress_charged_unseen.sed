# the avail register of the read port keeps the value from before a charge written to its own path
s/if (apply_charge && charge_hop == avail_read_hop)/if (apply_charge \&\& 1'b0)/
