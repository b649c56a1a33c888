Integration of usb4_tl
======================

usb4_tl is placed in the chip as one hard block of 498.852 x 285.39 um in
ASAP7, with an L-shaped outline. It holds eight copies of the lane partition
tl_lane in a row along its south edge, its own logic and 12 SRAMs in the
west leg above lanes 0 to 3, and leaves the notch above lanes 4 to 7 to the
chip. The PHY ports lie on the south edge, the adapter streams on the two
inner edges of the notch, and the register port, clk_core, cfg_clk, their
resets and the test ports on the north edge of the west leg. Supplies
enter on M7.

Every figure in this document names the run that made it, in the title of
its table or in a column of its own. A figure marked "report" was read in
the reports of that run's build: its sign-off report, the sign-off timing
tables, the layout database and the own checks that ran on its netlists and
parasitics. A figure marked "record" is quoted from the run's record in
runs/, and one with neither mark from the targets table of the project's
README.

Sign-off state
--------------

The closing run is run 052. It built both levels from commit a05952a in a
clean clone, laid out by ``make layout-usb4_tl`` (the top's routed database
through the ECO stage of flow/eco.tcl) and judged by one ``make signoff``
in the same clone, which rebuilt nothing of the layouts and ran both
sign-offs, every own check and the hand-off views (run record Closing run
of the ECO's clock sinks and SRAM pads). Both levels give SIGNOFF PASS, and
every own check passes. The commits after a05952a change documents and run
records only.

Release 1.0 is commit 0874f0c, whose layout is run 046's (run 047, release
runs of both levels). It predates K2's write ports. The hand-off views
below are those of run 052.

.. list-table:: Closing run (run 052, record)
   :header-rows: 1

   * - Figure
     - Limit
     - tl_lane
     - usb4_tl
   * - sign-off
     - every check passes
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - worst setup slack, both modes at SS, TT and FF
     - no negative slack
     - +50.1 ps
     - +7.3 ps
   * - worst hold slack, both modes at SS, TT and FF
     - no negative slack
     - +2.8 ps
     - +4.7 ps
   * - flat timing across the levels, worst setup / hold
     - no negative slack
     -
     - +7.2 ps (func, SS) / +3.5 ps (func and shift, FF)
   * - clock slew at a register's clock pin, TT
     - 60 ps
     - within the limit
     - at most 42.568 ps
   * - clock skew within the level
     - 80 ps
     - at most 23.9 ps, every corner in both modes
     - at most 53.5 ps
   * - clock skew across the levels, SS / TT / FF
     - 100 ps
     -
     - clk_core 50.0 / 41.8 / 48.1 ps, scan_clk 83.5 / 59.2 / 53.8 ps
   * - clock insertion at SS
     - 350 ps lane clocks, 600 ps clk_core
     - from the partition's pins: rx_clk 177.5 ps, tx_clk 183.4 ps,
       clk_core 184.1 ps
     - from the top's ports: lane clocks at most 212.4 ps (tx_clk_7),
       clk_core at most 526.8 ps
   * - least SRAM clock lead, SS / TT / FF
     - 45 ps at FF
     -
     - 77.3 / 59.5 / 46.9 ps (estimate)
   * - hold buffers, share of cell area
     - 8% partition, 9% top
     - 1.06%
     - 4.56%
   * - SLVT share of cells
     - 32%
     - 2.84%
     - 16.03%
   * - Gray pointer spread
     - 300 ps
     - 51.6 ps (SS)
     - 86.4 ps (SS, read flat)
   * - scan chains
     - 1,500 flops a chain
     - 6 chains, the longest 1,177 flops
     - 60 chains, the longest 1,361 flops. Shift of 24,308 bits is clean
       as built and with every synchronizer first stage unknown (211)
   * - reset, floorplan and hand-off SDC load test
     - every check passes
     - pass
     - pass
   * - cells after synthesis (the top's own), buffers and ties aside
     - 54,000 at the top
     - 17,347 (17,355 in all)
     - 53,449 (53,633 in all)
   * - die area
     - 7,000 um2 partition, 143,800 um2 top
     - 6,936 um2
     - 142,370 um2
   * - power on the workload
     -
     - 3.29 mW
     - 127.6 mW (estimate)
   * - static IR drop, sign-off's two supply items
     - 1% partition, 2% top
     - 0.40% / 0.43%
     - 1.06% / 1.08%
   * - bench
     - words_per_cycle 1.0
     - 17 of 17 items
     - 32 of 32 items, words_per_cycle 1, data share 0.6343
   * - gate-level check
     - every item passes
     -
     - 24 of 24 items

Where a figure in this document is not run 052's, the run is named (049,
whose layout had the RTL of 2b6e76e), or it is run 032's, which
built both levels from commit c2f8e35 with both layouts built at 8e638b0,
and was measured on that previous layout and its RTL. Run 032 gives the
outline, regions, macro and pin positions, the top's power breakdown, the
partition's slack by mode and corner and its own clock share, the arrivals
of cfg_clk and the lane clocks, the reference registers and port slacks,
and the details of the Gray pointer spread, the scan chains, the hold
buffers, the reset check and the hand-off SDC load test. Each table says
which run it gives.

Outline and placement
---------------------

Coordinates are in um from the block's lower-left corner, in orientation
R0. The outline is the polygon (0, 0), (498.852, 0), (498.852, 174.15),
(249.426, 174.15), (249.426, 285.39), (0, 285.39), which encloses 114,621
um2. The layout's die area is the bounding box (section Sign-off state).
The notch carries a placement blockage and an obstruction on every layer from M1 to
M7, and no cell, wire or supply strap of the block enters it. No wire of the
block lies above M7.

.. list-table:: Regions (layout of run 032, report)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - bounding box
     - 0 to 498.852
     - 0 to 285.39
     - die area of the layout
   * - core
     - 1.08 to 497.772
     - 1.08 to 284.31
     - margins of 1.08
   * - notch
     - 249.426 to 498.852
     - 174.15 to 285.39
     - left to the chip (the display engine in the specification's
       floorplan)
   * - south strip
     - 1.08 to 497.772
     - 1.08 to 9.18
     - PHY port buffers, lane clock muxes
   * - partition row
     - 1.296 to 497.394
     - 9.18 to 139.32
     - u_lane_0 to u_lane_7
   * - bus strip
     - 1.08 to 497.772
     - 139.32 to 174.15
     - lane buses, repeaters of lanes 4 to 7, clk_core trunk. East of
       x = 312.768 the rows end at y = 145.8
   * - west leg
     - 1.08 to 249.426
     - 174.15 to 284.31
     - top logic and the 12 SRAMs

.. list-table:: Macros (layout of run 032, report)
   :header-rows: 1

   * - Instances
     - Lower-left corner
     - Size
     - Orientation
   * - u_lane_0 to u_lane_7 (tl_lane)
     - x = 1.296, 64.368, 127.872, 190.944, 254.448, 317.952, 381.024,
       444.096, at y = 9.18
     - 53.298 x 130.14
     - R0
   * - u_ingress_ram_p.u_macro (fakeram_256x128)
     - x = 3.24 + 36.72 p, y = 196.56
     - 16.72 x 84.0
     - MY
   * - u_credit_ram_p.u_macro (fakeregfile_32x46)
     - x = 3.24 + 36.72 p, y = 174.96
     - 6.08 x 16.8
     - MY
   * - u_path_table_p.u_macro (fakeram_32x46)
     - x = 13.662 + 36.72 p, y = 179.28
     - 6.08 x 11.2
     - MY

The channels between partitions are 9.774 or 10.206 um wide (layout of run
032) and hold no rows. Partitions and SRAMs keep a halo of 2.16 um.

Pins
----

Every signal pin is on M4 or M5. The north and south pins lie on the
block's outline, on M5. The adapter pins lie along the two inner edges of
the notch, on M4 for adapters 0 and 1 and on M5 for adapters 2 and 3.
Positions are pin centres.

.. list-table:: Signal pins (layout of run 032, report)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - phy_rx_data_n, rx_clk_n, rx_rst_n_n
     - south, y = 0.042
     - M5
     - below the west half of partition n (next table)
   * - phy_tx_data_n, tx_clk_n, tx_rst_n_n
     - south, y = 0.042
     - M5
     - below the east half of partition n
   * - ad_in_*_0, ad_out_*_0
     - west edge of the notch, x = 249.138
     - M4
     - y = 231.516 to 283.356
   * - ad_in_*_1, ad_out_*_1
     - west edge of the notch, x = 249.138
     - M4
     - y = 179.292 to 231.132
   * - ad_in_*_2, ad_out_*_2
     - south edge of the notch, y = 173.862
     - M5
     - x = 251.436 to 303.276
   * - ad_in_*_3, ad_out_*_3
     - south edge of the notch, y = 173.862
     - M5
     - x = 303.66 to 355.5
   * - reg_*, cfg_rst_n
     - north, y = 285.348
     - M5
     - x = 2.316 to 133.068
   * - scan_in, scan_out
     - north, y = 285.348
     - M5
     - x = 1.164 to 248.268
   * - core_rst_n, cfg_clk
     - north, y = 285.348
     - M5
     - x = 207.276 and 227.724
   * - scan_clk, clk_core, test_mode, scan_en
     - north, y = 285.348
     - M5
     - x = 237.516, 237.612, 240.204 and 242.028, above the inner corner
       of the L

The adapter pins are 0.384 um deep, stand 0.384 um apart and end 0.096 um
short of the notch's edge, inside the west leg or the bus strip, because
the pin placer takes the notch's obstruction for metal that a pin may not
touch. The chip's wires to them cross that gap and the notch's edge.

.. list-table:: PHY pins by lane, x (layout of run 032, report)
   :header-rows: 1

   * - Lane
     - Receive pins
     - rx_clk_n
     - Transmit pins
     - tx_clk_n
   * - 0
     - 18.924 to 26.796
     - 22.86
     - 28.62 to 35.916
     - 28.62
   * - 1
     - 72.492 to 89.868
     - 72.492
     - 91.596 to 98.988
     - 91.596
   * - 2
     - 136.044 to 153.42
     - 136.044
     - 155.148 to 162.54
     - 155.148
   * - 3
     - 199.212 to 216.492
     - 199.212
     - 218.22 to 225.612
     - 218.22
   * - 4
     - 262.572 to 279.948
     - 262.572
     - 281.772 to 289.068
     - 281.772
   * - 5
     - 326.124 to 343.5
     - 326.124
     - 345.228 to 352.62
     - 345.228
   * - 6
     - 389.196 to 406.572
     - 389.196
     - 408.3 to 415.692
     - 408.3
   * - 7
     - 452.268 to 469.644
     - 452.268
     - 471.18 to 478.764
     - 471.18

Power
-----

The block has one supply pair, VDD at 0.7 V and VSS. Its supply pins are
the M7 straps that cross the whole L: 92 of each net, 0.288 um wide, every
5.4 um. VDD strap k (k = 0 to 91) lies at x = 2.798 + 5.4 k and VSS strap k
at x = 2.286 + 5.4 k, both measured at the strap's west edge. Straps 0 to
45 run from y = 1.071 to 284.319, and straps 46 to 91 end at y = 174.078,
below the notch. The specification takes the chip's grid to feed the M7
straps from M8 straps.

.. list-table:: Grid (flow settings at 8e638b0, pin shapes of run 032)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - every row
     - rails of the top's cells
   * - M5
     - 0.12
     - 5.4, and 1.08 over the SRAMs
     - top straps. The SRAMs' supply pins are on M4, which the M5 straps
       cross
   * - M6
     - 0.288
     - 5.4
     - top straps
   * - M7
     - 0.288
     - 5.4
     - the block's supply pins, joined to the M6 straps of the top and to
       the partitions' M6 pins
   * - M6, inside tl_lane
     - 0.288
     - 10.8
     - the partition's 12 VDD and 12 VSS pins, from x = 1.08 to 52.218 of
       the partition

The 3% static drop limit is split into 1% inside the partition and 2% in
the top, at the partition's supply pins. Sign-off held each M7 pin shape of
the top, and each M6 pin shape of the partition, at the ideal supply, so
the resistance of the chip's grid and of the M7 straps between the chip's
M8 crossings is not in these figures.

.. list-table:: Static IR drop (run 049, record)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - tl_lane
     - 1%
     - 0.40%
     - 0.43%
   * - usb4_tl
     - 2%
     - 1.10% (estimate)
     - 1.08% (estimate)
   * - sum at a partition's cell, the worst of each level
     - 3%
     - 1.50% (estimate)
     - 1.51% (estimate)

In run 049 the worst drop lay at clkbuf_leaf_3_clk_core (VDD) and at
clkbuf_leaf_4_clk_core (VSS) in the partition, and in the top at the clock
feed pad clock_sram_pad_10_0 (VDD) and at the pins of the register file
u_credit_ram_1 (VSS).

Power and drop rest on the workload of the top testbench (+test=workload,
mode func, corner TT). For each SRAM sign-off adds the specification's
macro power to the power that the SRAM's typical-only Liberty gives on that
workload, and each tl_lane copy counts with the power of the partition's
own sign-off run, drawn at its pins. The top's power and drop are therefore
estimates. The partition's own power was 3.288 mW in run 049, 3.336 mW in runs 044 and 046, and
3.287 mW in runs 032 and 040. The breakdown below is run 032's, on the previous layout, and the
closing run's was not read.

.. list-table:: Power on the workload (mW, run 032, report, estimates)
   :header-rows: 1

   * - Part
     - Copies
     - Liberty, on the workload
     - Added
     - Used per copy
   * - fakeram_256x128
     - 4
     - 3.00
     - 5.0
     - 8.00
   * - fakeram_32x46
     - 4
     - 2.99
     - 1.5
     - 4.49
   * - fakeregfile_32x46
     - 4
     - 5.84
     - 1.5
     - 7.34
   * - tl_lane
     - 8
     - 3.287, the partition's own run
     -
     - 3.29
   * - the top's own cells
     -
     - 20.34
     -
     -
   * - usb4_tl
     -
     -
     -
     - 126.0 in all, 105.6 of it in the macros

The Liberty and cell figures are sign-off's instance powers (its power
check passed in run 032 and again in runs 040 and 044). The total is their sum with
the added macro powers and the partitions' power, which sign-off adds in
the same way.

Clocks
------

Every clock enters at a port of the block and is buffered inside it.
clk_core enters at the north edge of the west leg and runs from its mux
down a trunk of placed buffers to the inner corner of the L, where it splits
west and east along the bus strip, with a tap above each partition's
clk_core pin. Every tap is padded to the delay of the farthest tap. Each
lane clock runs from its south-edge port through its mux straight into the
partition, with no trunk.

In shift every register of both levels takes scan_clk through the clock
muxes. The scan branch that feeds a partition's two lane muxes leaves the
trunk at the tap's input, behind the tap pads, so scan_clk reaches the
partition's rx_clk and tx_clk pins through the same padding as its
clk_core pin. The clk_core pin is padded after them, to 6 ps at SS after
the later lane pin and at most 16 ps after the earlier one, inside the
20 ps window of the partition's shift constraints. The top's own registers
are balanced at FF, where hold is decided, against the partitions'
registers in shift, each counted at the latest latency of its clock pin in
the partition's fast view. The roots of the top's core tree are balanced
at SS and moved together at FF. In func the top's registers are meant to lie
a few ps after the partitions' clk_core registers. The SRAM clock pins hang
on the register tree and are scheduled ahead of the registers that drive
them (Specification of usb4_tl, section Clock trees).

The clock figures of the closing run (section Sign-off state) are register
clock arrivals from the block's port, with the constraints' 5% late
derate, from the own clock tree check, which reads the partitions' netlists
and parasitics rather than their views. Insertion is the latest arrival.
Clock gates and SRAMs are not counted as registers.

The SRAM lead, with the driving flops' clock-to-output, is meant to cover
the SRAMs' 50 ps hold without hold buffers. The 50 ps is a figure of their
typical-only view, so the lead is an estimate.

.. list-table:: cfg_clk and the lane clocks, SS / TT / FF (ps, run 032, previous layout, report)
   :header-rows: 1

   * - Clock
     - Registers
     - Arrival, earliest to latest
     - Skew
   * - cfg_clk
     - 90
     - 460.5-464.4 / 325.9-330.0 / 250.0-254.5
     - 3.9 / 4.1 / 4.5
   * - rx_clk_n
     - 4,174 a lane
     - 190.4-212.6 / 142.0-155.7 / 112.6-126.9 over all lanes
     - 16.8 / 10.0 / 11.2
   * - tx_clk_n
     - 2,129 a lane
     - 190.4-211.3 / 146.9-159.8 / 121.5-132.3 over all lanes
     - 18.2 / 11.0 / 9.4

.. list-table:: Partition's own share at SS, from its pins (run 032, report)
   :header-rows: 1

   * - Figure
     - Target
     - clk_core, rx_clk, tx_clk
   * - insertion
     - counted in the block's insertion
     - 180.2, 180.7 and 185.0 ps
   * - skew
     - 80 ps
     - 18.7, 16.8 and 18.2 ps

The chip meets the clock trees at the block's ports. The port budgets count
from a reference register, the top's register nearest the mean clock
arrival (midway between early and late) in sign-off's session of the top,
and its arrival from the port is the block's clock latency. The chip's
registers on the other side of a port should be clocked at that arrival:

- clk_core: the adapters' registers should see clk_core at the reference.
  An adapter clocked earlier spends hold slack of the adapter inputs and
  setup slack of the adapter outputs, and one clocked later spends the
  setup slack of the inputs and the hold slack of the outputs (section Port
  budgets).
- cfg_clk: the same holds for the register requester, against cfg_clk's
  reference, which is a lockup latch on the cfg_clk tree.
- rx_clk_n and tx_clk_n: the PHY budgets count from the clock port's own
  edge, because the lane clocks reach no register of the top. The lane
  clock insertion is inside the block's share and needs no balancing.
- scan_clk: the tester budgets count from scan_clk's reference register in
  shift.

.. list-table:: Reference register arrival from the port, SS / TT / FF (ps, run 032, previous layout, report)
   :header-rows: 1

   * - Clock
     - Arrival
   * - clk_core
     - 434.2 / 321.7 / 259.7
   * - cfg_clk
     - 437.6 / 311.3 / 240.3
   * - scan_clk, shift
     - 450.4 / 333.5 / 269.2

These arrivals come from sign-off's timing tables of run 032, whose clk_core
tree predates findings D1 and E2, and the closing run's reference arrivals
were not read. The chip
should take the arrivals from the hand-off SDC of the database that it
receives, whose port delays include them (section Hand-off views).

The same latency reaches the paths from the chip's ports into the
partitions. The PHY data ports count from their lane clock ports and do not
see clk_core. The scan inputs of chains 0 to 47 and the scan outputs behind
them count from the top's scan_clk reference, and the partitions' registers
lie within the skew across the levels of it, at most 48.8 ps (SS) in the
closing run against 100 ps. Inside the block the
top's core-side paths to and from the partitions are budgeted for 100 ps of
skew across the levels, half of which the partition's budgets take
(Timing constraints, section Port budgets).

The Gray pointer buses all lie inside the partitions. Their spread, the
latest late arrival of a bus's bits at the first synchronizer stage less the
earliest early one, is held to 300 ps. Read flat behind run 032's clock
tree, the two buses that clk_core launches spread more than in the
partition alone (81.1 to 85.6 ps at SS, against 49.3 to 61.7 ps for the
buses of the lane clocks), because the early and late derates act on the
whole clk_core path of about 500 ps.

.. list-table:: Gray pointer spread, SS / TT / FF (ps, run 032, previous layout, report)
   :header-rows: 1

   * - Buses
     - Spread
   * - the partition's 4 buses, partition alone
     - 57.4 / 38.0 / 28.2
   * - the copies' 32 buses, read flat with the top
     - 85.6 / 59.6 / 46.9
   * - the top's own cells
     - no pointer bus

Resets
------

Every domain has its own active-low reset, asserted asynchronously and
released on the second rising edge of the domain's clock by a reset
synchronizer (core_rst_n and cfg_rst_n in the top, the lane resets and
core_rst_n again inside each partition). All other registers reset
synchronously from the synchronizer's output, so a reset takes effect only
while its clock runs. The specification sets no order between the resets.
A domain in reset is seen by the others only through its ready flags, and
no port takes a transfer while the logic behind it is in reset.

.. list-table:: Each reset alone (Interface of usb4_tl, section Reset of one domain at the top)
   :header-rows: 1

   * - Reset
     - Released on
     - Effect
   * - core_rst_n
     - clk_core
     - every port, stream and counter restarts. Path valid bits clear, and
       the credit RAMs and egress credit registers are cleared by a 32-cycle
       sweep. ad_in_dst_ready and ad_out_src_ready stay low until the sweep
       ends. The lanes restart as their partitions state, with both FIFOs
       emptied. Each link partner sees the reset as in section Link start
       and restart
   * - cfg_rst_n
     - cfg_clk
     - the register port's cfg_clk side restarts. A request in flight is
       completed or dropped whole in clk_core. Traffic is not touched
   * - rx_rst_n_n
     - rx_clk_n
     - lane n stops receiving. Its port loses alignment, drops the packet in
       progress (counted as dropped) and aligns again once the lane is back.
       The dropped packet's words that arrived are freed, and the next
       credit sync returns the rest
   * - tx_rst_n_n
     - tx_clk_n
     - lane n's transmit credits clear. The lane finishes the block on the
       line and sends control half blocks of zeros until the first block
       after the reset, and its first frame after the reset as control
       blocks of zero payload. The port sends nothing until both lanes are
       ready, then restarts at a block boundary on both lanes. Words of
       blocks not yet sent are lost and returned by the next credit sync

The top testbench brings the block up in this order, which is the order
that every bench run simulates: every reset low, with every clock running,
up to the third rising edge of cfg_clk, then cfg_rst_n, core_rst_n and
every tx_rst_n_n released together, then each rx_rst_n_n released once its
lane's incoming stream is running. The own reset check holds every reset
for 100 ns and releases all of them together, and the 17 control outputs of
the top must be known at every sample from the release to 600 ns. They were
in run 032's build, on the RTL of c2f8e35 and its synthesized netlist, at
530 samples.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Clocks
     - Held low by the chip or tester
   * - func
     - 0, 0
     - each domain on its own clock
     - scan_clk, scan_in
   * - shift
     - 1, 1
     - every domain on scan_clk through the clock muxes
     - clk_core, cfg_clk, rx_clk_n, tx_clk_n

The clock muxes (u_clock_mux_core, u_clock_mux_cfg and one per lane clock)
are plain AND-OR cells, so test_mode must change only while the functional
clocks and scan_clk are all low. Sign-off holds test_mode and scan_en
constant in each mode, so the capture cycle and the timing of scan_en
between shift and capture are neither signed off nor simulated, and no
pattern tests the functional logic. The layout flow times scan_en against
the shift budget of scan_in.

The block has 60 chains between scan_in[i] and scan_out[i]. Each begins
and ends on a clk_core register, and a DLLx1 or DLLx2 lockup latch stands
wherever a chain passes from one clock tree to another. The latch is
transparent while scan_clk is low and gives the next tree's first flop half
a shift period of hold. Each scan_out[i] leaves the block through an AND2
gate with scan_en (g_scan_gate[i].u_gate), behind the partition's chain end
or the last flop of the top's chain. scan_out is therefore 0 in func,
sign-off times it in shift only, and the chip may leave it unconnected or
unsampled in func. Each gate reaches its port through a buffer, and
sign-off's electrical check passed at both levels in run 049.

.. list-table:: Scan chains (run 032, previous layout, report)
   :header-rows: 1

   * - Chains
     - Level
     - Flops each
     - Trees passed
     - Lockup latches
   * - 6n to 6n+5 (n = 0 to 7)
     - u_lane_n
     - 1,174 to 1,176
     - clk_core, rx_clk, tx_clk
     - three a chain, 18 a partition, all DLLx1
   * - 48 to 59
     - top
     - 1,330 to 1,332
     - clk_core, cfg_clk
     - two a chain, 24 in all: 19 DLLx1 and 5 DLLx2 (scan_lockup_0_1,
       1_2, 5_10, 6_12 and 11_22), which repair upsized

The 60 chains hold 72,371 flops. All of them shift in parallel, so a load
takes as many scan_clk cycles as the longest chain has flops (1,332, or
13.32 us at the 10 ns period). The tester changes the inputs 2 to 4 ns
after a scan_clk edge and strobes the outputs 2 ns before the next one.

The own scan check simulates the shift of the routed netlists twice, with
test_mode and scan_en high, the functional clocks low and every reset held
high. The second run holds the output of every synchronizer first stage
unknown from the first cycle to the last (210 at the top, 26 in each
partition copy and 2 of the top's), and backs the shift hold cut into these
stages (Timing constraints, section Exceptions). On run 032's netlists both
runs moved 22,909 random bits through all 60 chains without an error, and
every chain reached its port through exactly one scan_en gate. Shift with
a reset asserted was not simulated.

Timing
------

Sign-off times each level on its own, the top with the partitions' timing
views. Setup counts recovery and the outputs' budgets in, and hold the
outputs' budgets. In the closing run both levels met setup and hold in
both modes at every corner (section Sign-off state). The closing run's
slack by mode and corner was not read. The partition's worst setup and hold
were the same as in run 032, whose figures by mode and corner are below.

.. list-table:: Worst sign-off slack of tl_lane, setup / hold (ps, run 032, report)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +66.4 / +18.2
     - +121.4 / +10.7
     - +143.8 / +3.3
   * - shift
     - +653.8 / +18.2
     - +716.6 / +10.7
     - +750.3 / +3.1

The own flat timing check times the partitions' netlists and parasitics
with the top's in one session for each mode and corner. There the mean
clock arrival, and with it the register that the port budgets count from,
takes in the partitions' registers as well. In the closing run every
session passed (section Sign-off state).

In run 032 the hold of the PHY receive inputs into the partitions was at
least +165.7 ps in func. The closing run's figure was not read.

Port budgets
------------

The budgets count from the top's register nearest the mean clock arrival
(section Clocks), except the PHY ports, which count from their clock port's
edge. Every input is taken to be driven by a BUFx4_ASAP7_75t_R and every
output to drive 5 fF. A weaker driver or a heavier load needs the budgets
timed again. Their derivation and the budgets of the partition are in
Timing constraints, section Port budgets.

.. list-table:: Top budgets and the worst sign-off slack over SS, TT and FF (ps, run 032, previous layout, report)
   :header-rows: 1

   * - Ports
     - Mode, clock
     - Outside, min / max
     - Worst setup slack
     - Worst hold slack
   * - phy_rx_data_n
     - func, rx_clk_n port edge
     - 0 / 1300 in
     - +1436.3 at SS (estimate)
     - +61.4 at FF (estimate)
   * - phy_tx_data_n
     - func, tx_clk_n port edge
     - 0 / 1300 out
     - +1219.4 at SS (estimate)
     - +210.5 at FF (estimate)
   * - ad_in_valid_a, ad_in_data_a, ad_in_src_ready_a, ad_out_credit_a,
       ad_out_dst_ready_a
     - func, clk_core
     - 0 / 470 in
     - +27.0 at SS (ad_in_data_0[36])
     - +14.0 at FF (ad_in_data_0[4])
   * - ad_in_credit_a, ad_in_dst_ready_a, ad_out_valid_a, ad_out_data_a,
       ad_out_src_ready_a
     - func, clk_core
     - 0 / 470 out
     - +94.2 at SS (ad_out_data_0[34])
     - +45.2 at FF (ad_out_data_2[42])
   * - reg_req, reg_write, reg_addr, reg_wdata
     - func, cfg_clk
     - 0 / 2200 in
     - +2386.8 at SS
     - +14.0 at FF (reg_wdata[21])
   * - reg_ack, reg_rdata
     - func, cfg_clk
     - 0 / 2200 out
     - +2411.7 at SS
     - +55.4 at FF (reg_rdata[28])
   * - phy_rx_data_n, ad_* inputs, reg_* inputs, scan_in
     - shift, scan_clk
     - 2000 / 4000 in
     - +4880.3 at SS (scan_in[44] into u_lane_7, estimate)
     - +1951.6 at SS (scan_in[54])
   * - every output
     - shift, scan_clk
     - 0 / 2000 out
     - +6744.6 at SS (scan_out[47] from u_lane_7, estimate)
     - +38.7 at FF (reg_rdata[28])
   * - core_rst_n, cfg_rst_n, rx_rst_n_n, tx_rst_n_n
     - both, asynchronous
     - 900 ps bound to the reset synchronizers, no removal check
     - +260.7 (func), +243.6 (shift), core_rst_n into u_lane_7, at SS
     -

The paths of the PHY ports and of chains 0 to 47 end or begin inside the
partitions, which sign-off times on their views, so their slacks are
estimates. test_mode is static in both modes. scan_out has a budget in func
as well, but its gate holds it at 0 there, and sign-off timed no func path
to it in run 032. The port slacks were read on run 032's layout and clock
tree, and the closing run's were not read.

Cells and hold buffers
----------------------

The cell counts, die areas, SLVT shares and hold buffer shares of the
closing run are given in section Sign-off state.

Hold repair names every cell that it inserts hold<N>, and the own check
follows each back to its driver and forward to its loads (Own checks,
section Hold buffers).

.. list-table:: Hold buffers by location, count and area in um2 (run 032, previous layout, report)
   :header-rows: 1

   * - Location
     - tl_lane
     - usb4_tl
   * - SRAM pins
     - none
     - 593, 43.46
   * - partition pins
     - none
     - none
   * - ports of the level
     - 466, 42.11
     - 693, 55.48
   * - Gray pointer buses
     - none
     - none
   * - clock-domain crossings
     - 6, 0.44
     - 28, 2.58
   * - scan chain inputs
     - none
     - 9,574, 796.97
   * - elsewhere
     - 4, 0.32
     - 565, 44.94

In tl_lane nearly all hold buffers stand at the partition's pins, 339 of
them on phy_rx_data. At the top 84.5% of their area is on scan inputs, most
of it in the egress and ingress blocks, 4.6% is at the SRAMs (262 buffers
at the first ingress buffer's RAM), and none is at the partition pins or on
a Gray pointer.

Link start and restart
----------------------

After the resets are released, a lane reaches block and frame lock within
30 us of a clean signal, and a port aligns once both its lanes deliver the
same align block. It reports alignment within two align intervals (898 core
cycles) of both lanes delivering blocks. Both ends of a link must send the
align marker (Interface of usb4_tl, section Link blocks), because a port
never aligns to a partner that leaves it out. STATUS (address 0x08) then reads 0x001F_FFFF: every
lane_rx_ready and lane_tx_ready set, the four ports aligned and the credit
RAMs cleared. The top testbench waits for that value before it writes any
path. A path is written as PATH_LOW, PATH_HIGH and PATH_COMMAND with bit 8
set, and the receiving end sends the path's first credit word. An adapter
stream is up while both its src_ready and dst_ready are high. The block
then returns eight credits on ad_in, and an adapter must offer at least 33
credits on ad_out to receive packets of every length (Interface of usb4_tl,
section Adapter streams).

A lane reset alone restarts its port as the reset table states, and the
port aligns again by itself. The lane's control half blocks during a
transmit reset, and the control blocks of its first frame after it, give
the partner's port a sync mismatch against the other lane, so the partner
realigns and drops the packet in progress instead of delivering one with
wrong high-lane words. Packets sent before the partner locks on the
restarted lane again are lost, and their credits come back with the next
credit sync of their path.

When a link partner (router B) resets its core, and this block (router A)
stays up, B sends no abort word. Its lanes keep block and frame lock and
send control blocks of zero payload while its core restarts. A ends the
packet in progress on that port at the first all-zero word in a control
block pair, as an abort word would: the packet is not delivered, its words
that arrived are freed and counted as received, and a credit word returns
them. If B's two lanes stop in different block pairs, A's port can lose
alignment first, and the packet is then dropped and counted as after a
receive reset. Packets that A sends meanwhile reach paths that are invalid
at B, which drops and counts them. B's port restarts with an align block
pair and sends no packet or credit sync before its own receive side is
aligned.

B's path valid bits and totals restarted with its core, and A's did not.
The connection manager restarts the paths between the two routers at both
ends without a core reset of A, in this order (Interface of usb4_tl,
section Reset of a link partner):

#. At A, write invalid the entries of the paths from B to A.
#. Stop every source of A that sends to B on that port (its adapters and
   the paths whose output is the port) and wait 2 us, so that no word of
   these paths is in flight either way.
#. At B, write valid the entries of the paths from A to B.
#. At A, write valid the entries of the paths from B to A.
#. Wait 16 us, one turn of A's credit syncs over the 32 HopIDs and the
   drain time, and then let A's sources send again.

A keeps its spent totals throughout. B takes the total of A's next credit
sync of each HopID as its received total, and its answer gives A exactly
B's allotment, so A's credit is wrong until then and its sources must wait
for it. If A's core was reset as well, its totals restarted at zero and the
wait of step 5 can be left out. A core reset of usb4_tl itself is seen by
each of its partners in the same way, with the roles exchanged.

The bench's run partner_reset plays a partner's core reset inside a
33-word packet on ports 0 and 3, and restarts port 3's cut path in this
order. It passed in the closing run's bench and gate-level checks (section
Sign-off state). The run shows that the order gives matching totals, not the
credit that a sender computes without the wait (Verification of usb4_tl,
section Not covered).

Throughput
----------

The top testbench's workload run measures, for each port and direction,
the words moved over the word slots available, and must reach 1.0 at the
lowest of the eight. It also gives the data share, the lowest share of a
port's lane slots that carried data words. The closing run's figures are in
section Sign-off state. The data share is
bounded by the testbench's credit loop rather than by the block
(Verification of usb4_tl, section Throughput figure).

Estimates
---------

These figures rest on the SRAMs' typical-only model or on the partition's
abstract (its LEF and timing views), and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
     - Run
   * - static drop of the top
     - the SRAMs' typical Liberty power plus the specification's macro
       power, and each partition's power from its own run drawn at its pins
     - 045
   * - the top's power
     - the same
     - 044, and 032 for the breakdown
   * - slack of every path into or out of an SRAM, in sign-off and in the
       flat check
     - the SRAMs' typical-only views, derated by 10%
     - 044
   * - SRAM clock lead
     - the SRAMs' 50 ps hold in their typical-only views
     - 044
   * - the top's sign-off slack at the partitions' pins (PHY ports, chains
       0 to 47, the core side) and the minimum period at their clock pins
     - the partition's timing views
     - 044, and 032 for the port slacks
   * - drop at a partition's cell
     - the partition's own drop added to the top's, whose analysis sees the
       partition only as its pins and its power
     - 045
   * - usb4_tl_SS.lib and usb4_tl_FF.lib of the hand-off views
     - the SRAMs' typical-only views
     - 032

The own clock tree, Gray spread and flat timing checks read the partitions'
netlists and parasitics, so their clock figures are not estimates. Their
paths through the SRAMs still are.

Known limitations
-----------------

Open at the closing run:

- the grant path's slack depends on the draw of the top's synthesis by 16
  to 50 ps (run records Layout trials of the write ports of K2, and Layout
  trials and first closing run of the sync's own read port); run 052's
  setup margin at the top is +7.3 ps in sign-off, after an ECO that swapped
  60 cells to the super-low threshold
- the hold margin is thin: sign-off +4.7 ps at the top, flat timing
  +3.5 ps hold at FF in both modes (run 052, record)
- the SRAM clock lead at FF is 46.9 ps against 45 (run 052). Four SRAMs'
  pads are already on the fastest threshold, and the pad that all SRAMs
  share would cut setup into u_ingress_ram_1 to 7.5 ps, so more lead needs
  a new clock tree
- a partner's total outside -512 to 511 of the spent total reads as the
  difference wrapped to 10 bits (Verification of usb4_tl, section
  Weaknesses seen and not mended)
- a transmit reset of a lane starts its first frame at the first block
  after the reset, so the frame boundary moves and the partner loses frame
  lock (Verification of usb4_tl, section Weaknesses seen and not mended)
- after its own core reset the block takes a partner's credit words as they
  come, so it relies on the restart order of Interface of usb4_tl, section
  Reset of a link partner: if the block's sources send before the
  partner's valid write, it can send the partner up to 511 words on an old
  total (the same section)
- while one path's output is down, a port's other paths of 1-word packets
  keep 0.18 of their 0.215 words a cycle (the same section)
- the position that an egress sends after a transmit lane reset has cut a
  packet is judged by no run (Verification of usb4_tl, section Realignment
  against a busy partner)
- with the high lane of every port 10 blocks late, a receive reset or a
  bring-up can leave the lanes not ready for about 4 us, and no run bounds
  that time (Verification of usb4_tl, section Weaknesses seen and not
  mended)
- the bench's clocks share a 1 ps grid, so where two edges meet, the RTL
  and a netlist may take a synchronizer's new value a cycle apart (the same
  section)
- the bench's simulation time is near sign-off's budget of 40 s
  (Verification of usb4_tl, section Run time)
- a port that has lost alignment resumes at the partner's next packet from
  the position in the align word that confirms its alignment. A link
  partner whose align words give no position (bits 45:40 zero) leaves the
  port waiting for a credit sync, an abort word or an all-zero word in a
  control block pair instead, which has no bound while that partner keeps
  its port busy (Interface of usb4_tl, section Link blocks)
- the credit return meets its bound of 8 clk_core cycles with no cycle to
  spare, so any stage added on that path must be taken out elsewhere
- sign-off's mutant check passed at both levels in run 052, but six
  mutants survive the top's draw, because the test that fails on each lies
  outside the twelve runs of sign-off's bench, which is at its budget. The
  survivors and their tests are listed in Verification of usb4_tl, section
  Mutants
- the capture cycle and the timing of scan_en between shift and capture are
  neither signed off nor simulated, and no pattern tests the functional
  logic
- the SRAMs have typical views only and no layout, so DRC and LVS see them
  as their LEF pins. LVS traced metal and vias to the cells' pins without
  device extraction, and at the top it traced the partitions to their pins
  without checking inside them. DRC ran on a draw of windows, 290 of the
  top's 1,450 and 36 of the partition's 84 in run 052
- the equivalence of netlist and RTL was compared with scan_en at 0 and
  without the scan outputs
- the drop analysis is static. The top's own drop analysis that chose the
  grid read about a third higher than sign-off and is not committed

Hand-off views
--------------

``make handoff`` builds the views of each level (LEVEL is tl_lane or usb4_tl)
from its final database and sign-off's parasitics into
build/handoff/LEVEL/. It also runs at the end of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - LEVEL.gds
     - layout, the top's merged with the partition's
     - copy of the flow's final.gds
   * - tl_lane.lef
     - abstract of the partition, the one that the top's layout reads
     - copy of the partition's view (flow/views.tcl)
   * - usb4_tl.lef
     - abstract of the top: the L outline, the notch blocked on every routing
       and cut layer, the L blocked up to M7, signal pins grouped by edge,
       VDD and VSS on the M7 straps
     - flow/handoff_abstract.tcl
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - timing model of both modes at each corner, one session a corner, from
       the flow SDC without set_driving_cell. usb4_tl_SS.lib and
       usb4_tl_FF.lib are estimates, because the SRAMs have a typical view
       only, and say so in their comment.
     - flow/handoff_views.tcl
   * - LEVEL.v
     - routed netlist with the scan chains
     - copy of the flow's final.v
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - parasitics at each corner
     - copy of sign-off's extraction
   * - LEVEL.func.CORNER.sdc, LEVEL.shift.CORNER.sdc
     - each mode's sign-off constraints as plain SDC, with every port delay
       a number against its clock's edge (the early or late arrival at that
       corner of the register that sign-off takes as the clock's mean
       included) and the exceptions with their comments
     - flow/handoff_sdc.tcl

Each SDC is loaded in a session of its own with the files above alone, and
must constrain as many endpoints for setup and for hold, and hold as many
exceptions, as the sign-off file read by the sign-off command. A mismatch
fails the step. ``make check-handoff-fails`` shows the test failing on a
partition SDC with one false path taken out. Logs and counts are in
build/handoff/LEVEL/log/.

In the closing run ``make signoff`` built the views of both levels from
their signed-off layouts and sign-off parasitics, and every SDC passed its
load test (section Sign-off state). The counts below were read in run 032,
on the previous layout.

.. list-table:: SDC load test, endpoints and exceptions at each corner (run 032, previous layout, report)
   :header-rows: 1

   * - Level, mode
     - Setup endpoints
     - Hold endpoints
     - Exceptions
   * - tl_lane, func
     - 15,077
     - 15,033
     - 37
   * - tl_lane, shift
     - 15,083
     - 15,051
     - 33
   * - usb4_tl, func
     - 35,279
     - 35,225
     - 151
   * - usb4_tl, shift
     - 35,399
     - 35,369
     - 106

The failure case failed as it should, with 36 exceptions against 37.
