# after the first sync, a wanted sync goes only in a data slot and gives way to a packet that is ready
# there, so that back-to-back packets keep it waiting
s/^        else if (sync_ready)$/        else if (sync_ready \&\& !(packet_ready[remaining] \&\& !head_doomed \&\& !abort_sync))/
s/^        else if (!current_align \&\& sync_ready)$/        else if (!current_align \&\& sync_ready \&\& !announced)/
