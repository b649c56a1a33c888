usb4_tl floorplan on the new L
==============================

The L grows with the lane partition of run 007. Eight partitions of 53.298 x 130.14 um stand at a pitch
of 63.342 um (channels of 10.044), above a south strip of 8.1 um and below a bus strip of 24.03 um; the
west leg is 110.16 um tall. With margins of 1.08 um the bounding box is 498.852 x 274.59 um, and the
notch starts at x = 249.426 (the middle of the channel between lanes 3 and 4) and y = 163.35.

The stage now stops on unconstrained endpoints, on a constraint that matches nothing, on illegal
macros and on a broken supply grid. It failed five times before it passed:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - 24 unconstrained endpoints, ``u_lane_0/core_rst_n`` first
     - The partitions' reset pins carry a setup arc in the timing view and are bounded only by a
       ``set_max_delay`` to the pin, which the constraint check lists as untimed.
     - The flow's own check takes an endpoint as timed when a path with a required time ends
       there, and lists the rest.
   * - adapter pin ``ad_in_credit_0`` too near a routing blockage
     - The pins were centred on the notch edge, so half of each lay in the notch.
     - Each pin ends 0.096 um short of the notch; the floorplan check now fails any pin shape inside
       the notch and any adapter pin more than that from the edge.
   * - pin region of lane 7 past the die
     - The transmit half of each lane's region ran to the next partition pitch.
     - The regions follow the partition's own width.
   * - supply channel under the path table of port 0 that no strap reached
     - The rows west of the credit counter and below the path table formed a pocket closed by two
       halos and the core edge.
     - The taller credit counter stands west and the path table east of it.
   * - 11 taps on the row below the notch cut off from VDD
     - That row's upper rail lies on the notch edge and was cut away with the notch.
     - That row is cut back to the notch's west edge like the rows in the notch.

Macros are now placed at exact positions on the site and row grid and checked (20 legal). The grid
check passes on both supplies with no piece cut off, against 2,244 pieces of VDD and 2,265 of VSS in
run 005.
