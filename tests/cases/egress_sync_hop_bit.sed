# the queued words of the sync's HopID are matched with bit 1 of that HopID held at 0
s/queue_hop\[k\] == sync_hop)/queue_hop[k] == {sync_hop[4:2], 1'b0, sync_hop[0]})/
