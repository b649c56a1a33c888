# a charge also writes the partner's granted total of its path, with the last credit word's total
s/\.enable      (sweeping ? sweep_hop == 5'(h) : link_valid \& (link_hop == 5'(h))),/.enable      (sweeping ? sweep_hop == 5'(h) : (link_valid \& (link_hop == 5'(h))) | (charge \& (charge_hop == 5'(h)))),/
