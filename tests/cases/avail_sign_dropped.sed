# the check leaves out the sign of avail, so a negative avail whose difference with the need wraps counts as credit
s/return !avail_negative \& !short;/return !short;/
