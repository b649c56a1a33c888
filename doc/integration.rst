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

The figures below come from two runs: run 029 of the top (layout of
9aad217, built again with the partition's layout of run 023) and run 023 of
the partition (020ac40). A figure marked "record" is quoted in the run's
record. A figure marked "report" was read in the reports of run 029's
build: its sign-off report, the sign-off timing tables, the layout
database and the own checks that ran on its netlist and parasitics. Each
table names its source, so that a later run can replace a column whole.

The top is not signed off at the current commit. Run 029 reported every
check and failed only on two pending rows that nothing failed under any
more. A run of the same layout with the current configuration (run 030) was
under way when this text was written (section Known limitations).

Outline and placement
---------------------

Coordinates are in um from the block's lower-left corner, in orientation
R0. The outline is the polygon (0, 0), (498.852, 0), (498.852, 174.15),
(249.426, 174.15), (249.426, 285.39), (0, 285.39), which encloses 114,621
um2. The layout's die area is the bounding box (142,367 um2). The notch
carries a placement blockage and an obstruction on every layer from M1 to
M7, and no cell, wire or supply strap of the block enters it. No wire of the
block lies above M7 (run 029, report).

.. list-table:: Regions (run 029, report)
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

.. list-table:: Macros (run 029, report)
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

The channels between partitions are 9.774 or 10.206 um wide (run 029,
report) and hold no rows. Partitions and SRAMs keep a halo of 2.16 um.

Pins
----

Every signal pin is on M4 or M5. The north and south pins lie on the
block's outline, on M5. The adapter pins lie along the two inner edges of
the notch, on M4 for adapters 0 and 1 and on M5 for adapters 2 and 3.
Positions are pin centres (run 029, report).

.. list-table:: Signal pins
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
   * - reg_*, cfg_rst_n, scan_en
     - north, y = 285.348
     - M5
     - x = 2.316 to 127.884
   * - scan_in, scan_out
     - north, y = 285.348
     - M5
     - x = 1.164 to 248.268
   * - cfg_clk, core_rst_n
     - north, y = 285.348
     - M5
     - x = 227.148 and 230.412
   * - clk_core, scan_clk, test_mode
     - north, y = 285.348
     - M5
     - x = 237.612, 237.516 and 243.66, above the inner corner of the L

The adapter pins are 0.384 um deep, stand 0.384 um apart and end 0.096 um
short of the notch's edge, inside the west leg or the bus strip, because
the pin placer takes the notch's obstruction for metal that a pin may not
touch. The chip's wires to them cross that gap and the notch's edge.

.. list-table:: PHY pins by lane, x (run 029, report)
   :header-rows: 1

   * - Lane
     - Receive pins
     - rx_clk_n
     - Transmit pins
     - tx_clk_n
   * - 0
     - 14.124 to 27.66
     - 27.66
     - 29.004 to 37.356
     - 34.956
   * - 1
     - 77.196 to 89.676
     - 84.78
     - 92.076 to 100.428
     - 98.028
   * - 2
     - 140.748 to 153.228
     - 148.236
     - 155.628 to 163.98
     - 161.964
   * - 3
     - 203.82 to 216.3
     - 211.308
     - 218.7 to 227.052
     - 225.036
   * - 4
     - 267.276 to 279.756
     - 274.86
     - 282.156 to 290.508
     - 288.108
   * - 5
     - 330.828 to 343.308
     - 338.316
     - 345.708 to 354.06
     - 352.044
   * - 6
     - 393.9 to 406.38
     - 401.388
     - 408.78 to 417.132
     - 415.116
   * - 7
     - 456.972 to 469.452
     - 464.46
     - 471.18 to 480.204
     - 471.18

Power grid
----------

The block has one supply pair, VDD at 0.7 V and VSS. Its supply pins are
the M7 straps that cross the whole L: 92 of each net, 0.288 um wide, every
5.4 um. VDD strap k (k = 0 to 91) lies at x = 2.798 + 5.4 k and VSS strap k
at x = 2.286 + 5.4 k, both measured at the strap's west edge. Straps 0 to
45 run from y = 1.071 to 284.319, and straps 46 to 91 end at y = 174.078,
below the notch. The specification takes the chip's grid to feed the M7
straps from M8 straps.

.. list-table:: Grid (flow settings at 9aad217, pin shapes of run 029)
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

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Limit
     - Drop
     - Worst place
     - Source
   * - tl_lane
     - 1%
     - 0.60%
     -
     - run 023 (project status)
   * - usb4_tl, VDD
     - 2%
     - 1.075%, 7.53 mV (estimate)
     - clkbuf_leaf_3_clock_srams_net, (48.816, 193.05)
     - run 029, report
   * - usb4_tl, VSS
     - 2%
     - 1.083%, 7.58 mV (estimate)
     - u_credit_ram_1.u_macro, (43, 182.736)
     - run 029, report
   * - sum at a partition's cell
     - 3%
     - 1.68% at most
     -
     - runs 023 and 029

The drop rests on the macro powers below, which sign-off took from the
workload of the top testbench (+test=workload, mode func, corner TT). For
each SRAM it adds the specification's macro power to the power that the
SRAM's typical-only Liberty gives on that workload. Each tl_lane copy counts
with the power of its own sign-off run and draws it at its pins. Power and
drop are therefore estimates, as the sign-off report of run 029 notes.

.. list-table:: Macro powers used by sign-off (run 029, report, estimates)
   :header-rows: 1

   * - Macro
     - Copies
     - Liberty, on the workload (mW)
     - Added (mW)
     - Used per copy (mW)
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
     -
     - 3.327 (run 023)
     - 3.33

The macros take 105.9 mW of the block's 126.5 mW and the top's own cells
20.6 mW (run 029, report).

Clocks
------

Every clock enters at a port of the block and is buffered inside it. The
figures are latest and earliest register clock arrivals from the port, with
the constraints' 5% late derate, from the own clock tree check on run 029's
netlists and parasitics. That check reads the partitions' netlists and
parasitics, not their views. Sign-off's mean arrival at the top's own
registers (midway between early and late) is the edge that the port budgets
count from, and the chip's registers on the other side of a port should be
clocked at it.

.. list-table:: Register clock arrival from the block's port, SS / TT / FF (ps, run 029, report)
   :header-rows: 1

   * - Clock
     - Registers
     - Arrival, earliest to latest
     - Skew
     - Mean at the top's own registers
   * - clk_core
     - 22,493 in the top and the eight copies
     - 446.2-519.3 / 326.8-379.7 / 261.2-311.7
     - 73.1 / 52.9 / 50.6 across the levels, 39.9 / 32.8 / 30.6 within the
       top, 12.1 / 7.5 / 8.7 within each copy
     - 432.9 / 321.2 / 259.8, every port register within 21.8 / 13.1 /
       12.3
   * - cfg_clk
     - 90
     - 474.3-487.2 / 340.8-351.5 / 265.1-275.5
     - 12.9 / 10.6 / 10.5
     - 465.0 / 332.1 / 258.1
   * - rx_clk_n
     - 4,174 a lane
     - 200.0-218.1 / 152.1-165.7 / 125.0-137.8 over all lanes
     - 16.3 / 12.2 / 11.9
     - none (no top register)
   * - tx_clk_n
     - 2,127 a lane
     - 197.7-216.6 / 146.3-159.7 / 115.4-129.1 over all lanes
     - 11.5 / 8.3 / 10.1
     - none (no top register)
   * - scan_clk (shift)
     - not measured by the own check
     -
     -
     - 449.2 / 333.1 / 269.5, every port register within 25.5 / 13.0 /
       12.3

The targets are 600 ps of clk_core insertion, 350 ps of lane clock
insertion, 80 ps of skew within a domain and 100 ps of clk_core skew across
the levels (Specification of usb4_tl, section Clock trees). The chip
balances against the block as follows:

- clk_core: the adapters' registers should see clk_core at the block's mean
  arrival (432.9 ps after the clk_core port at SS). An adapter clocked
  earlier than that spends hold slack of the adapter inputs and setup
  slack of the adapter outputs, and one clocked later spends the setup
  slack of the inputs and the hold slack of the outputs (section Port
  budgets).
- cfg_clk: the same holds for the register requester, against 465.0 ps at
  SS.
- rx_clk_n and tx_clk_n: the PHY budgets count from the clock port's own
  edge, because the lane clocks reach no register of the top. The lane
  clock insertion is inside the block's share and needs no balancing.
- scan_clk: the tester budgets count from the mean arrival at the top's
  registers in shift.

The SRAM clock pins are scheduled ahead of the registers that drive them.
The least lead is 104.3 / 76.1 / 58.9 ps at SS / TT / FF against at least
45 ps at FF (run 029, report). With the driving flops' clock-to-output it
covers the SRAMs' 50 ps hold, a figure of their typical-only view, so the
lead is an estimate.

Inside a partition the own check of run 023 gave 191.8 ps (clk_core),
193.2 ps (rx_clk) and 188.1 ps (tx_clk) of insertion from the partition's
pins at SS, and 16.3 ps of skew at most (run 023, record).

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
       emptied. The partner's paths must then be restarted (section Link
       start and restart)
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
     - lane n's transmit credits clear. Its port sends nothing until both
       lanes are ready, then restarts at a block boundary on both lanes.
       Words of blocks not yet sent are lost and returned by the next
       credit sync

The top testbench brings the block up in this order, which is the order
that was simulated (RTL of 99ce61b): every reset low, with every clock
running, up to the third rising edge of cfg_clk, then cfg_rst_n, core_rst_n
and every tx_rst_n_n released together, then each rx_rst_n_n released once
its lane's incoming stream is running. The own reset check holds every
reset for 100 ns and releases all of them together, and the 17 control
outputs of the top were known at every sample from the release to 600 ns
(run 029, report).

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
a shift period of hold.

.. list-table:: Scan chains (run 029, report, partition chains as in run 023)
   :header-rows: 1

   * - Chains
     - Level
     - Flops each
     - Trees passed
     - Lockup latches
   * - 6n to 6n+5 (n = 0 to 7)
     - u_lane_n
     - 1,173 to 1,175
     - clk_core, rx_clk, tx_clk
     - three a chain, 18 a partition, all DLLx1
   * - 48 to 59
     - top
     - 1,330 to 1,332
     - clk_core, cfg_clk
     - two a chain, 24 in all: 22 DLLx1, and DLLx2 at scan_lockup_5_10 and
       scan_lockup_0_1, which repair upsized in placement and in the clock
       tree stage

All 60 chains shift in parallel, so a load takes 1,332 scan_clk cycles, or
13.32 us at the 10 ns period. The tester changes the inputs 2 to 4 ns after
a scan_clk edge and strobes the outputs 2 ns before the next one. The shift
simulation of run 029's routed netlists moved 22,929 random bits through
all 60 chains without an error, with test_mode and scan_en high, the
functional clocks low and every reset held high. Shift with a reset
asserted was not simulated.

In func, scan_out only repeats the last register of its chain. Its setup is
timed over four clk_core cycles for the route from the east partitions
(Timing constraints, section Exceptions), which holds only while nothing in
the chip samples scan_out in func.

Port budgets
------------

The budgets count from the top's register nearest the mean clock arrival
(section Clocks), except the PHY ports, which count from their clock port's
edge. Every input is taken to be driven by a BUFx4_ASAP7_75t_R and every
output to drive 5 fF. A weaker driver or a heavier load needs the budgets
timed again. Their derivation and the budgets of the partition are in
Timing constraints, section Port budgets.

.. list-table:: Top budgets and the worst sign-off slack (ps, run 029, report)
   :header-rows: 1

   * - Ports
     - Mode, clock
     - Outside, min / max
     - Worst setup slack (SS)
     - Worst hold slack (FF)
   * - phy_rx_data_n
     - func, rx_clk_n port edge
     - 0 / 1300 in
     - +1390.8 (estimate)
     - +74.8 (estimate)
   * - phy_tx_data_n
     - func, tx_clk_n port edge
     - 0 / 1300 out
     - +1391.6 (estimate)
     - +183.1 (estimate)
   * - ad_in_valid_a, ad_in_data_a, ad_in_src_ready_a, ad_out_credit_a,
       ad_out_dst_ready_a
     - func, clk_core
     - 0 / 470 in
     - +10.8 (ad_in_data_1[2])
     - +12.6 (ad_in_data_0[16])
   * - ad_in_credit_a, ad_in_dst_ready_a, ad_out_valid_a, ad_out_data_a,
       ad_out_src_ready_a
     - func, clk_core
     - 0 / 470 out
     - +90.1 (ad_out_data_1[55])
     - +53.7 (ad_out_src_ready_2)
   * - reg_req, reg_write, reg_addr, reg_wdata
     - func, cfg_clk
     - 0 / 2200 in
     - +2315.0
     - +13.8 (reg_addr[7])
   * - reg_ack, reg_rdata
     - func, cfg_clk
     - 0 / 2200 out
     - +2242.8
     - +105.1
   * - scan_out
     - func, clk_core, setup over four cycles
     - 0 / 470 out
     - +2203.5 (estimate)
     - +70.7
   * - phy_rx_data_n, ad_* inputs, reg_* inputs, scan_in
     - shift, scan_clk
     - 2000 / 4000 in
     - +4744.3 (scan_in[46], estimate)
     - +1999.1 (scan_in[1], estimate)
   * - every output
     - shift, scan_clk
     - 0 / 2000 out
     - +6637.6 (scan_out[42], estimate)
     - +54.5 (ad_out_src_ready_2)
   * - core_rst_n, cfg_rst_n, rx_rst_n_n, tx_rst_n_n
     - both, asynchronous
     - 900 ps bound to the reset synchronizers, no removal check
     - +251.3 (func), +234.9 (shift), core_rst_n into u_lane_0
     -

The paths of the PHY ports and of chains 0 to 47 end or begin inside the
partitions, which sign-off times on their views, so their slacks are
estimates. test_mode is static in both modes.

Two adapter budgets miss in the own flat timing check, which times the
partitions flat with the top: setup -0.7 ps from ad_in_data_1[2] in func at
SS, and hold -2.7 ps at ad_out_src_ready_2 in shift at FF (run 029,
record). In that session the mean arrival also takes in the partitions'
registers and lies later, while sign-off's session of the top passes both
paths (Own checks, section Figures measured).

Link start and restart
----------------------

After the resets are released, a lane reaches block and frame lock within
30 us of a clean signal, and a port aligns once both its lanes deliver the
same align block. STATUS (address 0x08) then reads 0x001F_FFFF: every
lane_rx_ready and lane_tx_ready set, the four ports aligned and the credit
RAMs cleared.
The top testbench waits for that value before it writes any path. A path
is written as PATH_LOW, PATH_HIGH and PATH_COMMAND with bit 8 set, and the
receiving end sends the path's first credit word. An adapter stream is up
while both its src_ready and dst_ready are high. The block then returns
eight credits on ad_in, and an adapter must offer at least 33 credits on
ad_out to receive packets of every length (Interface of usb4_tl, section
Adapter streams).

A core reset of one router leaves its partner's totals behind. At the
current commit the sender's totals for an output HopID are cleared only by
its own core reset, so the paths between the two routers are restarted in
this order (Interface of usb4_tl, section Credits):

#. write the paths invalid at the partner,
#. let the link drain for 2 us,
#. restart the partner's core (its output totals are cleared only so),
#. write the paths valid at both ends.

Step 3 is a core reset of the partner too, so the paths of its other
neighbours to it need the same restart.

A router that is reset in the middle of a packet sends no abort word for
it, so the partner can take the next header as payload of the unfinished
packet. The design does not handle that case.

A lane reset alone restarts its port as the reset table states, and the
port aligns again by itself. Transmit resets of lanes 2, 3 and 7 together
corrupted the high-lane words of a packet and lost six packets in one
trial, and a transmit reset of lane 3 or 7 alone delivered a packet with
wrong high-lane words (Verification of usb4_tl). Both faults are open.

Estimates
---------

These figures rest on the SRAMs' typical-only model or on the partition's
abstract (its LEF and timing views), and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
     - Run
   * - static drop of the top (1.075% VDD, 1.083% VSS) and its power
       (126.5 mW)
     - the SRAMs' typical Liberty power plus the specification's macro
       power, and each partition's power from its own run drawn at its pins
     - 029
   * - slack of every path into or out of an SRAM, among them the worst
       hold slack of func at SS (+14.8 ps, u_ingress_ram_0 read data)
     - the SRAMs' typical-only views, derated by 10%
     - 029
   * - SRAM clock lead (58.9 ps at FF)
     - the SRAMs' 50 ps hold in their typical-only views
     - 029
   * - the top's sign-off slack at the partitions' pins (PHY ports, chains
       0 to 47, the core side) and the minimum period at their clock pins
     - the partition's timing views
     - 029 (views of the layout of run 023)
   * - drop at a partition's cell (1.68% at most)
     - the partition's own drop added to the top's, whose analysis sees the
       partition only as its pins and its power
     - 023 and 029

The own clock tree and flat timing checks read the partitions' netlists and
parasitics, so their clock figures are not estimates. Their paths through
the SRAMs still are.

Known limitations
-----------------

At the current commit:

- the top is not signed off. Run 029 failed only on two stale pending rows,
  which are removed, and run 030 repeats the run with the current
  configuration
- the own flat timing check misses two adapter budgets by less than 3 ps
  (section Port budgets)
- the partner handling of a core reset is as described in section Link
  start and restart: a one-sided reset in the middle of a packet is not
  handled, and a sender's totals restart only with its core reset
- at adapter 2's output, with its credits returning one a cycle, port
  inputs waited 15 or more grants behind adapter inputs (Verification of
  usb4_tl)
- lane 2 seemed to lose frame lock under check-bit errors just after its
  transmit restart, and the cause is not known (Verification of usb4_tl)
- the func multicycle on scan_out and the shift hold cut into the
  synchronizers' first stages rest on a written argument only (Timing
  constraints, section Exceptions)
- the credit return meets its bound of 8 clk_core cycles with no cycle to
  spare, so any stage added on that path must be taken out elsewhere
- the SRAMs have typical views only and no layout, so DRC and LVS see them
  as their LEF pins. DRC ran on 290 of the die's 1,450 windows, LVS traced
  metal and vias to the cells' pins without device extraction, and at the
  top it traced the partitions to their pins without checking inside them
  (run 029, report)
- the own clock check counts a register that clk_core and another clock
  both reach under the other clock only (Own checks, section Clock trees)
- the equivalence of netlist and RTL was compared with scan_en at 0 and
  without the scan outputs
- the drop analysis is static. The top's own drop analysis that chose the
  grid read about a third higher than sign-off and is not committed

Hand-off views
--------------

``make handoff`` builds the views of each level (LEVEL is tl_lane or usb4_tl)
from its signed-off database and sign-off's parasitics into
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
exceptions, as the sign-off file read with the sign-off helper. A mismatch
fails the step. ``make check-handoff-fails`` shows the test failing on a
partition SDC with one false path taken out. Logs and counts are in
build/handoff/LEVEL/log/.
