usb4_tl first floorplan
=======================

The L outline was built as a bounding box of 488.48 x 271.08 um, with the notch (x from 244.24, y from
159.84) under a placement blockage and obstructions on M1 to M7. The eight partitions stood at a pitch
of 62.046 um, and the ingress buffers along the north edge. The stage ran, but the grid check found
2,244 pieces of VDD and 2,265 of VSS cut off from the grid, with 2,463 cell pins on them, the tap
cells in the notch among them. The messages are kept in ``tools/excerpts.rst``.

The rows had been made over the whole bounding box, so the tap cells in the notch sat on rails that
the obstructions had removed. The top was not placed in this run. Run 009 cuts the rows at the notch.
