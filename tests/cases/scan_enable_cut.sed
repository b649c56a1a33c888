/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* /,/;/ {
  s/\.SE([^)]*)/.SE(1'b0)/
  t cut
}
b
:cut
n
b cut
