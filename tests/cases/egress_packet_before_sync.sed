# the next packet may start in the first slot after a packet, while a wanted sync has not yet taken the
# read port, which it takes only from the cycle after that slot
s/else if (packet_ready\[remaining\] \&\& !head_doomed \&\& !abort_sync \&\& !sync_wanted)/else if (packet_ready[remaining] \&\& !head_doomed \&\& !abort_sync)/
s/sync_read <= sync_cause \& link_aligned \& lanes_up \& !in_packet_next \& !sweeping/sync_read <= sync_cause \& link_aligned \& lanes_up \& !in_packet \& !sweeping/
